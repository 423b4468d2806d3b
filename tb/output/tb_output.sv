// Output path testbench

`timescale 1ps/1ps

module tb_output #(
    parameter int ACTIVE_LINES = 8
);
    localparam int FIELD = ACTIVE_LINES + 15;
    localparam int STORE_WORDS = 4 * ACTIVE_LINES * 320;

    // run settings
    string  scenario;
    string  log_name;
    integer log_file;
    int     frames;
    int     ppm;
    int     read_latency;
    int     camera_start;

    initial begin
        if (!$value$plusargs("scenario=%s", scenario))
            scenario = "live";
        if (!$value$plusargs("log=%s", log_name))
            log_name = "output.log";
        if (!$value$plusargs("frames=%d", frames))
            frames = 12;
        if (!$value$plusargs("ppm=%d", ppm))
            ppm = 0;
        if (!$value$plusargs("latency=%d", read_latency))
            read_latency = 300;
        if (!$value$plusargs("start=%d", camera_start))
            camera_start = 200;
        log_file = $fopen(log_name, "w");
        $fdisplay(log_file, "A %0d", ACTIVE_LINES);
    end

    // ------------------------------------------------------------------
    // clocks and resets

    logic clk_dec = 1'b0, clk_byte = 1'b0;
    logic rst_dec = 1'b1, rst_byte = 1'b1;

    always #6173 clk_dec = !clk_dec;
    always #6734 clk_byte = !clk_byte;

    // ------------------------------------------------------------------
    // device under test

    logic        line_tick = 1'b0, line_locked = 1'b0, pix_valid = 1'b0;
    logic [1:0]  line_kind = 2'd3;
    logic [7:0]  pix_y = 8'd16, pix_c = 8'd128;
    logic        store_ready = 1'b0;
    logic        status_signal = 1'b0, status_line_lock = 1'b0, status_carrier = 1'b0;
    logic [15:0] gain = 16'd0;
    logic [11:0] clamp = 12'd0;
    logic [10:0] stamp = 11'd0;
    logic        cfg_valid = 1'b0, cfg_ch_enable = 1'b1, cfg_pattern_enable = 1'b0;
    logic        cfg_embedded_enable = 1'b0;
    logic [1:0]  cfg_pattern_kind = 2'd0;

    logic        write_start, cmd_valid, cmd_pair, cmd_bob;
    logic [1:0]  write_buffer, cmd_kind;
    logic [8:0]  write_line;
    logic [2:0]  cmd_op;
    logic [9:0]  cmd_line;
    logic [37:0] cmd_tag;
    logic [159:0] snapshot;
    logic        snapshot_load;
    logic [31:0] timestamp = '0;
    logic [1:0]  stat_state;
    logic        stat_relock, stat_flagged, stat_overrun, stat_underrun;

    logic        wr_start, wr_valid, rd_req_valid, rd_req_ready, rd_req_half;
    logic        rd_valid, rd_ready;
    logic [1:0]  wr_buffer, rd_req_buffer;
    logic [8:0]  wr_line, rd_req_line;
    logic [63:0] wr_data, rd_data;

    logic        line_start, line_valid, line_late;
    logic [37:0] line_tag;
    logic [31:0] line_data;
    logic        start_taken;

    assign start_taken = line_start && line_tag[24] && line_tag[26];

    logic        entry_valid, word_valid, word_ready, entry_done, crossing_ready;
    logic [37:0] entry_tag;
    logic [31:0] word_data;

    always @(posedge clk_dec)
        timestamp <= rst_dec ? '0 : timestamp + 1;

    ks_frame_timer #(.ACTIVE_LINES(ACTIVE_LINES)) timer (.*);

    ks_deinterlacer deinterlacer (.*);

    ks_line_sram line_sram (.*);

    // ------------------------------------------------------------------
    // camera

    int     camera_line;
    bit     plugged = 1'b1;
    int     glitch_field = -1;
    int     tie_field = -1;
    int     short_field = -1;
    int     invert_from = -1;
    int     tick_count = 0;
    int     tick_gap = 3600;
    int     drift = 0;
    bit     store_dropped = 1'b1;

    function automatic logic [7:0] pixel_y(int field, int line, int x);
        int value;
        value = x * 3 + line * 17;
        if (x >= 640)
            value += field * 29;
        if ((x / 16) % 3 == 0)
            value += field * 5;
        if (x >= 320 && x < 640)
            value += field * ((x / 8) % 5);
        return 8'(16 + value % 220);
    endfunction

    function automatic logic [7:0] pixel_c(int field, int line, int x);
        int value;
        value = x * 7 + line * 11;
        if (x >= 320)
            value += field * 3;
        return 8'(16 + value % 225);
    endfunction

    // record store_ready as the timer samples it
    always @(posedge clk_dec) begin
        if (!store_ready)
            store_dropped <= 1'b1;
        else if (line_tick)
            store_dropped <= 1'b0;
    end

    task automatic camera_line_event();
        int field, field_line, kind, active, parity, marker;
        field = camera_line / FIELD;
        field_line = camera_line % FIELD + 1;
        parity = field % 2;
        marker = parity;
        if (field == glitch_field)
            marker = 1 - marker;
        if (invert_from >= 0 && field >= invert_from)
            marker = 1 - marker;
        kind = field_line <= 5 ? 1 + marker : 0;

        // a run of four broad lines with a tie, and a run too short to count
        if (field == tie_field)
            kind = field_line == 1 || field_line > 5 ? 0 : 1 + field_line % 2;
        if (field == short_field && field_line <= 3)
            kind = 0;
        active = field_line >= 16 && plugged ? field_line - 16 : -1;

        @(posedge clk_dec);
        line_tick <= 1'b1;
        line_kind <= plugged ? 2'(kind) : 2'd3;
        line_locked <= plugged;
        $fdisplay(log_file, "T %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0t",
                  tick_count, plugged ? kind : 3, plugged, field, active,
                  store_ready && !store_dropped, cfg_valid, cfg_ch_enable,
                  cfg_pattern_enable, cfg_pattern_kind, $time);
        @(posedge clk_dec);
        line_tick <= 1'b0;
        tick_count++;
        camera_line++;

        // pixels after the tick
        repeat (6) @(posedge clk_dec);
        for (int x = 0; x < 1280; x++) begin
            pix_valid <= 1'b1;
            pix_y <= active >= 0 ? pixel_y(field, active, x) : 8'd16;
            pix_c <= active >= 0 ? pixel_c(field, active, x) : 8'd128;
            @(posedge clk_dec);
            pix_valid <= 1'b0;
            @(posedge clk_dec);
        end

        // the camera line length, with drift in ppm
        drift += ppm * 36;
        repeat (tick_gap - 2 - 6 - 2560 - 1 + drift / 10000) @(posedge clk_dec);
        drift = drift % 10000;
    endtask

    // ------------------------------------------------------------------
    // field store

    logic [63:0] store [STORE_WORDS];
    int          write_base, write_count;
    int          request_base [$];
    int          request_time [$];
    int          words_granted = 0;
    int          word_position = 0;
    longint      now = 0;
    int          stall_reads = 0;

    always @(posedge clk_dec) begin
        now++;
        if (wr_start) begin
            write_base = (wr_buffer * ACTIVE_LINES + wr_line) * 320;
            write_count = 0;
        end
        if (wr_valid) begin
            store[write_base + write_count] = wr_data;
            write_count++;
        end
        if (rd_req_valid && rd_req_ready) begin
            request_base.push_back((rd_req_buffer * ACTIVE_LINES + rd_req_line) * 320 + rd_req_half * 160);
            request_time.push_back(int'(now) + read_latency);
            words_granted += 160;
        end
        if (rd_valid && rd_ready) begin
            word_position++;
            words_granted--;
            if (word_position == 160) begin
                word_position = 0;
                void'(request_base.pop_front());
                void'(request_time.pop_front());
            end
        end
        if (!store_ready) begin
            request_base.delete();
            request_time.delete();
            words_granted = 0;
            word_position = 0;
        end
    end

    always_comb begin
        rd_req_ready = store_ready && words_granted + 160 <= 512;
        rd_valid = store_ready && request_base.size() != 0 && int'(now) >= request_time[0]
            && stall_reads == 0;
        rd_data = rd_valid ? store[request_base[0] + word_position] : 64'd0;
    end

    // ------------------------------------------------------------------
    // packet side

    longint byte_cycle = 0;
    bit     taking = 1'b0;
    int     words_taken = 0;
    int     word_gaps = 0;
    int     hold_entries = 0;
    string  words_text;
    int     relocks = 0, flagged = 0, overruns = 0, underruns = 0;

    // control outputs must never be unknown once out of reset
    int unknowns = 0;

    always @(posedge clk_dec) begin
        if (!rst_dec && ^{write_start, cmd_valid, wr_start, wr_valid, rd_req_valid, rd_ready,
                                     line_start, line_valid, line_late, stat_state, stat_relock,
                                     stat_flagged, stat_overrun} === 1'bx)
            unknowns++;
    end

    always @(posedge clk_byte) begin
        if (!rst_byte && ^{entry_valid, word_valid, stat_underrun} === 1'bx)
            unknowns++;
    end

    // highest fill of the de-interlacer's command queue
    int queue_peak = 0;

    always @(posedge clk_dec) begin
        if (!rst_dec && int'(deinterlacer.queue_count) > queue_peak)
            queue_peak = int'(deinterlacer.queue_count);
    end

    always @(posedge clk_dec) begin
        relocks += int'(stat_relock);
        flagged += int'(stat_flagged);
        overruns += int'(stat_overrun);
    end

    assign word_ready = taking && entry_tag[25];

    always @(posedge clk_byte) begin
        byte_cycle++;
        underruns += int'(stat_underrun);
        if (stat_underrun)
            $fdisplay(log_file, "U %0d", byte_cycle);
        entry_done <= 1'b0;
        if (hold_entries > 0)
            hold_entries--;
        if (entry_valid && !taking && !entry_done && hold_entries == 0) begin
            taking <= 1'b1;
            words_taken = 0;
            words_text = "";
            if (!entry_tag[25]) begin
                $fdisplay(log_file, "E %0d %07x", byte_cycle, entry_tag);
                taking <= 1'b0;
                entry_done <= 1'b1;
            end
        end else if (taking && entry_tag[25]) begin
            if (word_valid) begin
                words_text = {words_text, $sformatf(" %08x", word_data)};
                words_taken++;
                if (words_taken == 640) begin
                    $fdisplay(log_file, "E %0d %07x%s", byte_cycle, entry_tag, words_text);
                    taking <= 1'b0;
                    entry_done <= 1'b1;
                end
            end else begin
                word_gaps++;
            end
        end
    end

    // ------------------------------------------------------------------
    // scenarios

    task automatic run_lines(int count);
        repeat (count) camera_line_event();
    endtask

    // wait for a slot position of a live frame, then some cycles into that line
    task automatic at_position(int position, int cycles);
        wait (timer.frame_live && timer.frame_active && timer.slot_position == 7'(position));
        repeat (cycles) @(posedge clk_dec);
    endtask

    initial begin
        camera_line = camera_start;
        repeat (20) @(posedge clk_dec);
        rst_dec <= 1'b0;
        repeat (20) @(posedge clk_byte);
        rst_byte <= 1'b0;
        repeat (50) @(posedge clk_dec);
        store_ready <= 1'b1;
        cfg_valid <= 1'b1;
        $display("output: scenario %s, %0d frames", scenario, frames);

        if (scenario == "live") begin
            run_lines(frames * 2 * FIELD);
        end else if (scenario == "pattern") begin
            // no camera for the first half, then a camera; the channel is
            // disabled for one frame slot
            for (int i = 0; i < frames; i++) begin
                plugged = i >= frames / 2;
                cfg_pattern_enable <= i % 5 != 4;
                cfg_pattern_kind <= 2'(i % 4);
                cfg_ch_enable <= i != 3;
                run_lines(2 * FIELD);
            end
        end else if (scenario == "drift") begin
            ppm = -100;
            run_lines(frames / 2 * 2 * FIELD);
            ppm = 100;
            run_lines(frames / 2 * 2 * FIELD);
        end else if (scenario == "unplug") begin
            fork
                begin
                    repeat (5 * 2 * FIELD * 3600) @(posedge clk_dec);
                    at_position(5, 100);
                    $display("output: camera unplugged at tick %0d", tick_count);
                    plugged = 1'b0;
                    repeat ((2 * FIELD + 7) * 3600) @(posedge clk_dec);
                    $display("output: camera replugged at tick %0d", tick_count);
                    plugged = 1'b1;
                    camera_line += 131;
                end
            join_none
            run_lines(frames * 2 * FIELD);
        end else if (scenario == "parity") begin
            tie_field = camera_start / FIELD + 5;
            short_field = camera_start / FIELD + 7;
            glitch_field = camera_start / FIELD + 9;
            invert_from = camera_start / FIELD + 16;
            $fdisplay(log_file, "W %0d %0d", tie_field, invert_from - 1);
            run_lines(frames * 2 * FIELD);
        end else if (scenario == "store") begin
            fork
                begin
                    repeat (5 * 2 * FIELD * 3600) @(posedge clk_dec);
                    at_position(6, 200);
                    $display("output: field store down at tick %0d", tick_count);
                    store_ready <= 1'b0;
                    repeat (30 * 3600) @(posedge clk_dec);
                    store_ready <= 1'b1;
                end
            join_none
            run_lines(frames * 2 * FIELD);
        end else if (scenario == "store_busy") begin
            // slow reads keep the fetch running after its blend line is
            // queued, and the store drops in that gap
            read_latency = 2500;
            fork
                begin
                    repeat (5 * 2 * FIELD * 3600) @(posedge clk_dec);
                    at_position(6, 100);
                    $display("output: field store down behind a queued blend line at tick %0d", tick_count);
                    store_ready <= 1'b0;
                    repeat (30 * 3600) @(posedge clk_dec);
                    store_ready <= 1'b1;
                end
            join_none
            run_lines(frames * 2 * FIELD);
        end else if (scenario == "reset" || scenario == "reset_edge") begin
            // reset_edge releases the reset in the cycle of a line tick
            fork
                begin
                    repeat (5 * 2 * FIELD * 3600) @(posedge clk_dec);
                    at_position(7, scenario == "reset" ? 900 : 3567);
                    $display("output: dec reset at tick %0d", tick_count);
                    $fdisplay(log_file, "X %0d", tick_count);
                    rst_dec <= 1'b1;
                    store_ready <= 1'b0;
                    repeat (30) @(posedge clk_dec);
                    rst_dec <= 1'b0;
                    @(posedge clk_dec);
                    if (line_tick)
                        $display("output: line tick in the first cycle after the reset");
                    repeat (39) @(posedge clk_dec);
                    store_ready <= 1'b1;
                end
            join_none
            run_lines(frames * 2 * FIELD);
        end else if (scenario == "byte_reset") begin
            fork
                begin
                    repeat (5 * 2 * FIELD * 3600) @(posedge clk_dec);
                    at_position(5, 1500);
                    $display("output: byte reset at tick %0d", tick_count);
                    @(posedge clk_byte);
                    $fdisplay(log_file, "R %0d", byte_cycle);
                    rst_byte <= 1'b1;
                    repeat (25) @(posedge clk_byte);
                    rst_byte <= 1'b0;
                end
            join_none
            run_lines(frames * 2 * FIELD);
        end else if (scenario == "busy") begin
            read_latency = 2000;
            run_lines(frames * 2 * FIELD);
        end else if (scenario == "late") begin
            fork
                begin
                    repeat (5 * 2 * FIELD * 3600) @(posedge clk_dec);
                    at_position(0, 100);
                    $display("output: field store reads slow down at tick %0d", tick_count);
                    read_latency = 3000;
                    repeat (2 * FIELD * 3600) @(posedge clk_dec);
                    read_latency = 300;
                end
            join_none
            run_lines(frames * 2 * FIELD);
        end else if (scenario == "stall" || scenario == "stall_long") begin
            // the long stall also covers a frame end and the next frame start
            fork
                begin
                    repeat (5 * 2 * FIELD * 3600) @(posedge clk_dec);
                    at_position(2, 100);
                    $display("output: packet side stalls at tick %0d", tick_count);
                    @(posedge clk_byte);
                    hold_entries = (scenario == "stall" ? 12 : 2 * FIELD + 8) * 3300;
                end
            join_none
            run_lines(frames * 2 * FIELD);
        end else begin
            $display("output: unknown scenario %s", scenario);
        end

        // finish the frame in progress and let the line SRAM drain
        while (timer.frame_active)
            camera_line_event();
        repeat (4 * 3600) @(posedge clk_dec);
        $fdisplay(log_file, "S %0d %0d %0d %0d %0d %0d %0d", relocks, flagged, overruns, underruns, word_gaps,
                  unknowns, queue_peak);
        $fclose(log_file);
        $display("output: %0d ticks, relock %0d, flagged %0d, overrun %0d, underrun %0d, word gaps %0d, unknown %0d, queue peak %0d",
                 tick_count, relocks, flagged, overruns, underruns, word_gaps, unknowns, queue_peak);
        $finish;
    end

endmodule
