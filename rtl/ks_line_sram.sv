// Line SRAM and pacing

module ks_line_sram (
    input  logic        clk_dec,
    input  logic        rst_dec,
    input  logic        line_start,
    input  logic [37:0] line_tag,
    input  logic        line_valid,
    input  logic [31:0] line_data,
    input  logic        line_late,
    input  logic [159:0] snapshot,
    input  logic        snapshot_load,
    output logic        stat_overrun,

    input  logic        clk_byte,
    input  logic        rst_byte,
    output logic        entry_valid,
    output logic [37:0] entry_tag,
    output logic        word_valid,
    output logic [31:0] word_data,
    input  logic        word_ready,
    input  logic        entry_done,
    output logic        stat_underrun,
    output logic        crossing_ready
);

    localparam int SLOTS = 6;
    localparam int WORDS = 640;
    localparam int SNAPSHOT_WORDS = 5;
    localparam int SNAPSHOT_STRIDE = (SNAPSHOT_WORDS + 1) / 2;
    localparam int BANK_WORDS = SLOTS * WORDS / 2 + SNAPSHOT_STRIDE * SLOTS;
    localparam logic [10:0] EMBEDDED_BASE = 11'(SLOTS * WORDS / 2);
    localparam logic [31:0] BLACK = 32'h1080_1080;

    // tag fields
    localparam int HAS_LINE = 25;
    localparam int FRAME_START = 24;
    localparam int FRAME_END = 23;
    localparam int FLAG_START = 22;
    localparam int FLAG_END = 21;
    localparam int REASON_LSB = 16;
    localparam int HAS_EMBEDDED = 26;
    localparam int STAMP_LSB = 27;

    // pacing
    localparam logic [32:0] NCO_MODULUS = 33'd3300 << 20;
    localparam logic [32:0] NCO_STEP = 33'd1 << 20;
    localparam int TARGET_FILL = 2;

    // Slot s keeps its snapshot words from EMBEDDED_BASE + 3 s in each bank.
    // The product is written as a shift and an add, because synthesis put
    // each one on a multiplier block.
    function automatic logic [10:0] snapshot_base(input logic [2:0] slot);
        return EMBEDDED_BASE + {7'd0, slot, 1'b0} + {8'd0, slot};
    endfunction

    // tag crossing
    logic        fifo_push, fifo_pop;
    logic [40:0] fifo_in, fifo_out;
    logic        fifo_full, fifo_empty, fifo_wr_ready, fifo_rd_ready;
    logic [3:0]  fifo_free, fifo_count;

    ks_cdc_fifo #(.WIDTH(41), .DEPTH_LOG2(3)) tags (
        .wr_clk(clk_dec), .wr_rst(rst_dec), .wr_en(fifo_push), .wr_data(fifo_in),
        .wr_full(fifo_full), .wr_free(fifo_free), .wr_ready(fifo_wr_ready),
        .rd_clk(clk_byte), .rd_rst(rst_byte), .rd_en(fifo_pop), .rd_data(fifo_out),
        .rd_empty(fifo_empty), .rd_count(fifo_count), .rd_ready(fifo_rd_ready)
    );

    // write side

    logic [2:0]  write_slot, entry_slot;
    logic [2:0]  lines_used;
    logic [3:0]  pushed, retired, fetched;

    // Up to ten entries wait to be retired (eight in the FIFO, the head in
    // its output register and the one popped before it), so the line flags
    // are indexed by the whole four-bit count.
    logic [15:0] shadow_line;
    logic        entry_open;
    logic [37:0] entry_held;
    logic [9:0]  word_count;
    logic        pending_start, pending_flag, pending_embedded;
    logic [4:0]  pending_reason;
    logic [10:0] pending_stamp;
    logic        damaged;
    logic        retire_step, retire_line, accept_line, room_line, room_tag;
    logic [37:0] merged;
    logic        line_write;
    logic [10:0] line_address;
    logic [10:0] embedded_base;

    always_comb begin
        // the registered push is not yet in the FIFO's count
        fetched = pushed - 4'(fifo_push) - (4'd8 - fifo_free);

        // The FIFO reads its head into the output register before the byte
        // side pops it, so its read pointer passes an entry that is still
        // being sent. Retire an entry only once the entry behind it has been
        // read, which cannot happen before the pop.
        retire_step = fetched - retired >= 4'd2;
        retire_line = retire_step && shadow_line[retired];
        room_tag = !fifo_full;
        room_line = room_tag && lines_used != 3'(SLOTS);

        // carry a lost frame start into this entry
        merged = line_tag;
        if (pending_start) begin
            merged[FRAME_START] = 1'b1;
            merged[FLAG_START] = line_tag[FLAG_START] | pending_flag;
            merged[REASON_LSB +: 5] = line_tag[REASON_LSB +: 5] | pending_reason;
            if (!line_tag[FRAME_START]) begin
                merged[HAS_EMBEDDED] = pending_embedded;
                merged[STAMP_LSB +: 11] = pending_stamp;
            end
        end

        accept_line = line_start && line_tag[HAS_LINE] && room_line;
        line_write = entry_open && line_valid && word_count != 10'(WORDS);
        line_address = {entry_slot, 8'd0} + {2'd0, entry_slot, 6'd0} + 11'(word_count[9:1]);
    end

    // Word w of a slot is kept in bank w[0], so a line word leaves the other
    // bank free. The five snapshot words of a start entry go into those free
    // cycles, words 0, 2 and 4 into bank 0 and words 1 and 3 into bank 1, all
    // within six cycles of the entry opening.
    logic [10:0] read_index;
    logic        issue_read;

    for (genvar b = 0; b < 2; b++) begin : g_bank
        localparam logic [1:0] FIRST = 2'((SNAPSHOT_WORDS + 1 - b) / 2);

        logic [31:0] words [BANK_WORDS];
        logic [31:0] read_data;
        logic [1:0]  due, index;
        logic        snapshot_write;
        logic [10:0] snapshot_address;
        logic [31:0] snapshot_word;

        always_comb begin
            index = FIRST - due;
            snapshot_write = due != 2'd0 && !(line_write && word_count[0] == 1'(b));
            snapshot_address = embedded_base + 11'(index);
            case (index)
                2'd0: snapshot_word = snapshot[32*b +: 32];
                2'd1: snapshot_word = snapshot[64 + 32*b +: 32];
                default: snapshot_word = snapshot[128 +: 32];
            endcase
        end

        always_ff @(posedge clk_dec) begin
            if (line_write && word_count[0] == 1'(b))
                words[line_address] <= line_data;
            else if (snapshot_write)
                words[snapshot_address] <= snapshot_word;
        end

        always_ff @(posedge clk_dec) begin
            if (snapshot_write)
                due <= due - 2'd1;
            if (accept_line && merged[HAS_EMBEDDED])
                due <= FIRST;
            if (rst_dec || !fifo_wr_ready)
                due <= 2'd0;
        end

        // Read only for a word being fetched. An idle read could rest on the
        // address that the dec side is writing, which a block RAM leaves
        // undefined.
        always_ff @(posedge clk_byte)
            if (issue_read)
                read_data <= words[read_index];
    end

    always_ff @(posedge clk_dec) begin
        fifo_push <= 1'b0;
        stat_overrun <= 1'b0;

        // free the slots the byte side has finished
        if (retire_step)
            retired <= retired + 4'd1;
        lines_used <= lines_used - 3'(retire_line) + 3'(accept_line);

        if (line_late) begin
            damaged <= 1'b1;
            stat_overrun <= 1'b1;
        end

        // write one word of the open entry
        if (entry_open && line_valid && word_count != 10'(WORDS)) begin
            word_count <= word_count + 10'd1;
            if (word_count == 10'(WORDS - 1)) begin
                logic [37:0] done_tag;
                done_tag = entry_held;
                if (entry_held[FRAME_END] && (damaged || line_late)) begin
                    done_tag[FLAG_END] = 1'b1;
                    done_tag[REASON_LSB + 3] = 1'b1;
                end
                if (entry_held[FRAME_END])
                    damaged <= 1'b0;
                fifo_push <= 1'b1;
                fifo_in <= {done_tag, entry_slot};
                shadow_line[pushed] <= 1'b1;
                pushed <= pushed + 4'd1;
                entry_open <= 1'b0;
            end
        end

        // open a new entry
        if (line_start) begin
            entry_open <= 1'b0;
            if (!fifo_wr_ready) begin
                pending_start <= 1'b0;
            end else if (accept_line) begin
                entry_open <= 1'b1;
                entry_held <= merged;
                entry_slot <= write_slot;
                embedded_base <= snapshot_base(write_slot);
                write_slot <= write_slot == 3'(SLOTS - 1) ? 3'd0 : write_slot + 3'd1;
                word_count <= 10'd0;
                pending_start <= 1'b0;
            end else if (line_tag[HAS_LINE] || !room_tag) begin
                logic [37:0] bare;
                stat_overrun <= 1'b1;
                damaged <= 1'b1;
                if (line_tag[FRAME_START] && !line_tag[FRAME_END]) begin
                    pending_start <= 1'b1;
                    pending_flag <= line_tag[FLAG_START];
                    pending_reason <= line_tag[REASON_LSB +: 5];
                    pending_embedded <= line_tag[HAS_EMBEDDED];
                    pending_stamp <= line_tag[STAMP_LSB +: 11];
                end

                // A lost frame end still goes out bare. A bare entry has no
                // slot, so it never carries the snapshot.
                bare = merged;
                bare[HAS_LINE] = 1'b0;
                bare[HAS_EMBEDDED] = 1'b0;
                bare[FLAG_END] = 1'b1;
                bare[REASON_LSB + 3] = 1'b1;
                if (line_tag[FRAME_END] && room_tag) begin
                    fifo_push <= 1'b1;
                    fifo_in <= {bare, 3'd0};
                    shadow_line[pushed] <= 1'b0;
                    pushed <= pushed + 4'd1;
                    pending_start <= 1'b0;
                    damaged <= 1'b0;
                end
            end else begin
                logic [37:0] bare;
                bare = merged;
                bare[HAS_EMBEDDED] = 1'b0;
                if (damaged) begin
                    bare[FLAG_END] = 1'b1;
                    bare[REASON_LSB + 3] = 1'b1;
                end
                fifo_push <= 1'b1;
                fifo_in <= {bare, 3'd0};
                shadow_line[pushed] <= 1'b0;
                pushed <= pushed + 4'd1;
                pending_start <= 1'b0;
                damaged <= 1'b0;
            end
        end

        if (rst_dec || !fifo_wr_ready) begin
            write_slot <= 3'd0;
            lines_used <= 3'd0;
            pushed <= 4'd0;
            retired <= 4'd0;
            entry_open <= 1'b0;
            pending_start <= 1'b0;
            damaged <= 1'b0;
            fifo_push <= 1'b0;
        end
        if (rst_dec)
            stat_overrun <= 1'b0;
    end

`ifndef SYNTHESIS
    // Check the snapshot hold. The frame timer reloads the snapshot at the
    // next frame start that carries one, so the start entry must reach this
    // port and have its words written before then. A start carried into a
    // later entry by an overrun must still find its own snapshot.
    logic        snapshot_owed;
    logic [15:0] snapshot_frame;

    always @(posedge clk_dec) begin
        if (snapshot_load && (snapshot_owed || g_bank[0].due != 2'd0 || g_bank[1].due != 2'd0))
            $error("%m: snapshot of frame %0d reloaded before its start entry was written", snapshot_frame);
        if (accept_line && merged[HAS_EMBEDDED] && !line_tag[FRAME_START] && snapshot_owed)
            $error("%m: carried start of frame %0d found the snapshot of a later frame", merged[15:0]);

        if (line_start && line_tag[FRAME_START] && line_tag[HAS_EMBEDDED])
            snapshot_owed <= 1'b0;
        if (snapshot_load) begin
            snapshot_owed <= 1'b1;
            snapshot_frame <= snapshot[95:80];
        end
        if (rst_dec)
            snapshot_owed <= 1'b0;
    end
`endif

    // read side

    logic        head_valid, released, from_fifo, loaded, invalid;
    logic        close_pending, dropping;
    logic        frame_open, frozen, underrun_seen;
    logic [15:0] open_number;
    logic [37:0] head_tag;
    logic [2:0]  read_slot;
    logic [9:0]  issued;
    logic        in_flight, pop_word, load;
    logic        read_embedded, read_bank, read_odd;
    logic [31:0] read_word;
    logic [31:0] buffer_word [2];
    logic        buffer_head, buffer_tail;
    logic [1:0]  buffer_count;
    logic [32:0] phase, phase_sum;
    logic signed [9:0] trim;
    logic signed [9:0] trim_step;
    logic [1:0]  credit;
    logic        nco_tick;
    logic [3:0]  fill;
    logic        release_now, use_credit, restart, drop_head, unload;

    always_comb begin
        head_valid = fifo_rd_ready && !fifo_empty;
        head_tag = fifo_out[40:3];

        // advance the NCO
        phase_sum = phase + NCO_STEP + 33'(signed'(trim));
        nco_tick = phase_sum >= NCO_MODULUS;
        fill = fifo_count - 4'(released && from_fifo);
        case (fill)
            4'd0: trim_step = -10'sd209;
            4'd1: trim_step = -10'sd105;
            4'd2: trim_step = 10'sd0;
            4'd3: trim_step = 10'sd105;
            default: trim_step = 10'sd209;
        endcase

        // A line is fetched ahead of its release, so word_valid is high from
        // the first cycle the entry is shown.
        drop_head = dropping && head_valid && !head_tag[FRAME_START] && !released;
        load = !loaded && !released && !dropping && head_valid && head_tag[HAS_LINE];

        release_now = 1'b0;
        use_credit = 1'b0;
        restart = 1'b0;
        if (!released && !close_pending && !dropping && head_valid) begin
            if (!head_tag[HAS_LINE]) begin
                release_now = 1'b1;
            end else if (loaded && buffer_count == 2'd2) begin
                if (head_tag[FRAME_START]) begin
                    release_now = fifo_count >= 4'(TARGET_FILL);
                    restart = release_now;
                end else if (credit != 2'd0) begin
                    release_now = 1'b1;
                    use_credit = 1'b1;
                end
            end
        end

        // show words from the buffer
        word_valid = released && from_fifo && buffer_count != 2'd0;
        word_data = buffer_word[buffer_head];
        pop_word = word_valid && word_ready;
        issue_read = loaded && issued != (read_embedded ? 10'(WORDS + SNAPSHOT_WORDS) : 10'(WORDS))
            && (2'(buffer_count) + 2'(in_flight) - 2'(pop_word)) < 2'd2;
        read_word = read_odd ? g_bank[1].read_data : g_bank[0].read_data;

        fifo_pop = (released && from_fifo && !invalid && entry_done && head_valid) || drop_head;
        unload = (released && entry_done) || (loaded && !released && !fifo_rd_ready);
    end

    // Read the snapshot words, then the line. The line starts again in bank
    // 0 after the fifth snapshot word, which was read from bank 0 too.
    always_ff @(posedge clk_byte) begin
        read_odd <= read_bank;
        if (load) begin
            read_embedded <= head_tag[HAS_EMBEDDED];
            read_bank <= 1'b0;
            if (head_tag[HAS_EMBEDDED])
                read_index <= snapshot_base(fifo_out[2:0]);
            else
                read_index <= {fifo_out[2:0], 8'd0} + {2'd0, fifo_out[2:0], 6'd0};
        end else if (issue_read) begin
            read_bank <= !read_bank;
            if (read_embedded && issued == 10'(SNAPSHOT_WORDS - 1)) begin
                read_bank <= 1'b0;
                read_index <= {read_slot, 8'd0} + {2'd0, read_slot, 6'd0};
            end else if (read_bank) begin
                read_index <= read_index + 11'd1;
            end
        end
        if (rst_byte)
            read_bank <= 1'b0;
    end

    always_ff @(posedge clk_byte) begin
        stat_underrun <= 1'b0;

        // step the NCO phase, trim and credit
        phase <= nco_tick ? phase_sum - NCO_MODULUS : phase_sum;
        if (nco_tick) begin
            if (!frozen)
                trim <= trim_step;
            if (frame_open && fill == 4'd0) begin
                stat_underrun <= 1'b1;
                underrun_seen <= 1'b1;
            end
        end
        credit <= credit - 2'(use_credit) + 2'(nco_tick && credit - 2'(use_credit) != 2'd2);
        if (restart) begin
            phase <= 33'd0;
            credit <= 2'd0;
        end

        // Fetch the head line. Only the entry in progress when the crossing
        // dropped is finished in black; an entry loaded after it is fetched
        // as written, from its first word.
        if (load) begin
            loaded <= 1'b1;
            invalid <= 1'b0;
            read_slot <= fifo_out[2:0];
            issued <= 10'd0;
        end
        in_flight <= issue_read;
        if (issue_read)
            issued <= issued + 10'd1;
        if (in_flight) begin
            buffer_word[buffer_tail] <= invalid ? BLACK : read_word;
            buffer_tail <= !buffer_tail;
        end
        if (pop_word)
            buffer_head <= !buffer_head;
        buffer_count <= buffer_count + 2'(in_flight) - 2'(pop_word);

        // release the head entry
        if (release_now) begin
            released <= 1'b1;
            from_fifo <= 1'b1;
            invalid <= 1'b0;
            entry_tag <= head_tag;
            if (head_tag[FRAME_START]) begin
                frame_open <= 1'b1;
                open_number <= head_tag[15:0];
                underrun_seen <= 1'b0;
                frozen <= 1'b0;
            end
            if (head_tag[FRAME_END]) begin
                frame_open <= 1'b0;
                frozen <= 1'b1;
                if (underrun_seen && !head_tag[FRAME_START]) begin
                    entry_tag[FLAG_END] <= 1'b1;
                    entry_tag[REASON_LSB + 3] <= 1'b1;
                end
            end
        end

        // stop dropping at a frame start
        if (dropping && head_valid && head_tag[FRAME_START])
            dropping <= 1'b0;

        // close a frame that a reset cut
        if (close_pending && !released) begin
            released <= 1'b1;
            from_fifo <= 1'b0;
            entry_tag <= {11'd0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 5'b00100, open_number};
            close_pending <= 1'b0;
            frame_open <= 1'b0;
            frozen <= 1'b1;
        end

        // finish or lose the entry
        if (released && entry_done)
            released <= 1'b0;
        if (unload) begin
            loaded <= 1'b0;
            issued <= 10'd0;
            in_flight <= 1'b0;
            buffer_count <= 2'd0;
            buffer_head <= 1'b0;
            buffer_tail <= 1'b0;
        end

        // finish the line in black and close the frame when the crossing drops
        if (!fifo_rd_ready) begin
            dropping <= 1'b1;
            if (released && from_fifo)
                invalid <= 1'b1;
            if (frame_open)
                close_pending <= 1'b1;
            frame_open <= 1'b0;
        end

        if (rst_byte) begin
            released <= 1'b0;
            from_fifo <= 1'b0;
            loaded <= 1'b0;
            invalid <= 1'b0;
            close_pending <= 1'b0;
            dropping <= 1'b1;
            frame_open <= 1'b0;
            frozen <= 1'b1;
            underrun_seen <= 1'b0;
            phase <= 33'd0;
            trim <= 10'sd0;
            credit <= 2'd0;
            issued <= 10'd0;
            in_flight <= 1'b0;
            buffer_count <= 2'd0;
            buffer_head <= 1'b0;
            buffer_tail <= 1'b0;
            stat_underrun <= 1'b0;
        end
    end

    assign entry_valid = released;
    assign crossing_ready = fifo_rd_ready;

endmodule
