// Line SRAM snapshot words and hold check

`timescale 1ps/1ps

module tb_snapshot_hold;

    localparam int FRAMES = 6;
    localparam int LINES = 3;
    localparam int LINE_PERIOD = 3600;

    // run settings
    int plant_frame;

    initial begin
        if (!$value$plusargs("plant=%d", plant_frame))
            plant_frame = 0;
    end

    // clocks and resets
    logic clk_dec = 1'b0, clk_byte = 1'b0;
    logic rst_dec = 1'b1, rst_byte = 1'b1;

    always #6173 clk_dec = !clk_dec;
    always #6734 clk_byte = !clk_byte;

    // device under test
    logic        line_start = 1'b0, line_valid = 1'b0, line_late = 1'b0;
    logic [37:0] line_tag = '0;
    logic [31:0] line_data = '0;
    logic [159:0] snapshot = '0;
    logic        snapshot_load = 1'b0;
    logic        stat_overrun, stat_underrun;
    logic        entry_valid, word_valid, word_ready, entry_done, crossing_ready;
    logic [37:0] entry_tag;
    logic [31:0] word_data;

    ks_line_sram line_sram (.*);

    // Snapshot of frame n: distinct words, with the frame number where the
    // frame timer puts it
    function automatic logic [159:0] snapshot_of(int n);
        logic [159:0] value;
        for (int w = 0; w < 5; w++)
            value[32*w +: 32] = 32'h5A00_0000 ^ (32'(n) << 12) ^ 32'(w * 7919);
        value[95:80] = 16'(n);
        return value;
    endfunction

    function automatic logic [31:0] line_word(int n, int line, int w);
        return {8'(n), 8'(line), 16'(w)};
    endfunction

    // one line entry, two dec cycles a word as the de-interlacer writes
    task automatic write_line(int n, int line);
        logic [37:0] tag;
        tag = '0;
        tag[15:0] = 16'(n);
        tag[25] = 1'b1;
        tag[24] = line == 0;
        tag[23] = line == LINES - 1;
        tag[26] = line == 0;
        tag[37:27] = line == 0 ? 11'(n) : 11'd0;
        @(posedge clk_dec);
        line_start <= 1'b1;
        line_tag <= tag;
        @(posedge clk_dec);
        line_start <= 1'b0;
        for (int w = 0; w < 640; w++) begin
            line_valid <= 1'b1;
            line_data <= line_word(n, line, w);
            @(posedge clk_dec);
            line_valid <= 1'b0;
            @(posedge clk_dec);
        end
    endtask

    task automatic load_snapshot(int n);
        @(posedge clk_dec);
        snapshot <= snapshot_of(n);
        snapshot_load <= 1'b1;
        @(posedge clk_dec);
        snapshot_load <= 1'b0;
    endtask

    // byte side: take every entry whole, as the port scheduler does
    logic        taking = 1'b0;
    int          words_taken, words_wanted, wait_cycles;
    logic [31:0] received [FRAMES + 1][LINES][645];
    int          received_words [FRAMES + 1][LINES];
    int          entries = 0;

    assign word_ready = taking && wait_cycles == 0;

    always @(posedge clk_byte) begin
        entry_done <= 1'b0;
        if (rst_byte) begin
            taking <= 1'b0;
            wait_cycles <= 0;
        end else if (wait_cycles > 0) begin
            wait_cycles <= wait_cycles - 1;
        end else if (!taking && entry_valid && !entry_done) begin
            taking <= 1'b1;
            words_taken = 0;
            words_wanted = entry_tag[25] ? (entry_tag[26] ? 645 : 640) : 0;
            wait_cycles <= 20;
        end else if (taking) begin
            if (word_valid && words_taken < words_wanted) begin
                int n, line;
                n = int'(entry_tag[15:0]);
                line = entry_tag[24] ? 0 : (entry_tag[23] ? LINES - 1 : 1);
                if (n <= FRAMES) begin
                    received[n][line][words_taken] = word_data;
                    received_words[n][line] = words_taken + 1;
                end
                words_taken++;
            end
            if (words_taken == words_wanted) begin
                taking <= 1'b0;
                entry_done <= 1'b1;
                entries++;
                wait_cycles <= 3;
            end
        end
    end

    // frames, one snapshot load ahead of each start entry
    int faults = 0, negative_faults = 0;
    string first_fault = "";

    initial begin
        repeat (20) @(posedge clk_dec);
        rst_dec <= 1'b0;
        repeat (20) @(posedge clk_byte);
        rst_byte <= 1'b0;
        repeat (100) @(posedge clk_dec);
        $display("snapshot_hold: %0d frames of %0d lines%s", FRAMES, LINES,
                 plant_frame > 0 ? $sformatf(", start entry of frame %0d planted late", plant_frame) : "");

        for (int n = 1; n <= FRAMES; n++) begin
            load_snapshot(n);

            // The planted fault reloads the snapshot for the next frame
            // before this frame's start entry reaches the line SRAM.
            if (n == plant_frame) begin
                repeat (200) @(posedge clk_dec);
                $display("snapshot_hold: next snapshot loaded ahead of the start entry of frame %0d", n);
                load_snapshot(n + 1);
            end
            repeat (300) @(posedge clk_dec);
            for (int line = 0; line < LINES; line++) begin
                write_line(n, line);
                repeat (LINE_PERIOD - 1282) @(posedge clk_dec);
            end
            $display("snapshot_hold: frame %0d written", n);
        end
        repeat (8 * LINE_PERIOD) @(posedge clk_dec);

        // every start entry carries the five words of its own frame, then its line
        for (int n = 1; n <= FRAMES; n++) begin
            logic [159:0] own, next;
            own = snapshot_of(n);
            next = snapshot_of(n + 1);
            for (int line = 0; line < LINES; line++) begin
                int offset;
                offset = line == 0 ? 5 : 0;
                if (received_words[n][line] != 640 + offset) begin
                    faults++;
                    if (first_fault == "")
                        first_fault = $sformatf("frame %0d line %0d has %0d words", n, line, received_words[n][line]);
                    continue;
                end
                for (int w = 0; w < offset; w++) begin
                    if (received[n][line][w] !== own[32*w +: 32]) begin
                        faults++;
                        if (first_fault == "")
                            first_fault = $sformatf("frame %0d snapshot word %0d is %08h, own %08h", n, w,
                                                    received[n][line][w], own[32*w +: 32]);
                    end
                    if (received[n][line][w] !== next[32*w +: 32])
                        negative_faults++;
                end
                for (int w = 0; w < 640; w++)
                    if (received[n][line][offset + w] !== line_word(n, line, w)) begin
                        faults++;
                        if (first_fault == "")
                            first_fault = $sformatf("frame %0d line %0d word %0d is %08h", n, line, w,
                                                    received[n][line][offset + w]);
                    end
            end
        end

        $display("snapshot_hold: %0d entries taken, %0d faults, %0d against the next frame's snapshot",
                 entries, faults, negative_faults);
        if (faults == 0 && entries == FRAMES * LINES)
            $display("output-snapshot-words pass %0d start entries carry the five words of their own snapshot ahead of their line, %0d entries in all",
                     FRAMES, entries);
        else
            $display("output-snapshot-words fail %0d entries, first fault: %s", entries, first_fault);
        if (negative_faults >= FRAMES)
            $display("output-snapshot-words-negative pass the next frame's snapshot as the reference is rejected in %0d words",
                     negative_faults);
        else
            $display("output-snapshot-words-negative fail the next frame's snapshot matched");
        $finish;
    end

endmodule
