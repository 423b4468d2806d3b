// Field store

module ks_field_store #(
    parameter int ACTIVE_LINES = 360,
    parameter int INIT_CYCLES = 27000,
    parameter int REFRESH_INTERVAL = 1700,
    parameter int READ_CAPTURE = 5
) (
    input  logic         clk_dec,
    input  logic         rst_dec,
    input  logic         clk_mem,
    input  logic         rst_mem,

    input  logic [3:0]   wr_start,
    input  logic [7:0]   wr_buffer,
    input  logic [35:0]  wr_line,
    input  logic [3:0]   wr_valid,
    input  logic [255:0] wr_data,

    input  logic [3:0]   rd_req_valid,
    output logic [3:0]   rd_req_ready,
    input  logic [7:0]   rd_req_buffer,
    input  logic [35:0]  rd_req_line,
    input  logic [3:0]   rd_req_half,
    output logic [3:0]   rd_valid,
    output logic [255:0] rd_data,
    input  logic [3:0]   rd_ready,

    output logic [3:0]   store_ready,
    output logic [3:0]   store_error,
    output logic         sdram_ready,

    input  logic         test_start,
    input  logic         test_link,
    input  logic         test_dec_reset,
    output logic [109:0] test_result,

    output logic         cke,
    output logic         cs_n,
    output logic         ras_n,
    output logic         cas_n,
    output logic         we_n,
    output logic [1:0]   ba,
    output logic [11:0]  a,
    output logic [1:0]   dqm,
    output logic [63:0]  dq_out,
    output logic         dq_drive,
    input  logic [63:0]  dq_in
);

    localparam int BURST = 160;
    localparam int LINE_WORDS = 2 * BURST;
    localparam int ROWS_PER_QUARTER = (ACTIVE_LINES + 3) / 4;

    // burst tag: epoch, word count, channel
    localparam int TAG_WIDTH = 12;

    // write descriptor: count, half, line, buffer
    localparam int DESC_WIDTH = 20;

    // SDRAM controller and its ready level in dec
    logic                 ctrl_ready, ctrl_ready_dec, ctrl_idle;
    logic                 req_valid, req_ready, req_write;
    logic [1:0]           req_bank;
    logic [11:0]          req_row;
    logic [TAG_WIDTH-1:0] req_tag;
    logic                 wr_take, wr_first;
    logic [1:0]           wr_mask;
    logic [TAG_WIDTH-1:0] wr_tag;
    logic [TAG_WIDTH-1:0] rd_tag;
    logic [63:0]          take_data, return_data;
    logic                 return_valid;

    ks_sdram_ctrl #(
        .BURST(BURST),
        .INIT_CYCLES(INIT_CYCLES),
        .REFRESH_INTERVAL(REFRESH_INTERVAL),
        .READ_CAPTURE(READ_CAPTURE),
        .TAG_WIDTH(TAG_WIDTH)
    ) ctrl (
        .clk(clk_mem), .rst(rst_mem), .ready(ctrl_ready), .idle(ctrl_idle),
        .req_valid(req_valid), .req_ready(req_ready), .req_write(req_write),
        .req_bank(req_bank), .req_row(req_row), .req_tag(req_tag),
        .wr_take(wr_take), .wr_tag(wr_tag), .wr_first(wr_first),
        .wr_data(take_data), .wr_mask(wr_mask),
        .rd_valid(return_valid), .rd_tag(rd_tag), .rd_data(return_data),
        .cke(cke), .cs_n(cs_n), .ras_n(ras_n), .cas_n(cas_n), .we_n(we_n),
        .ba(ba), .a(a), .dqm(dqm), .dq_out(dq_out), .dq_drive(dq_drive), .dq_in(dq_in)
    );

    // SDRAM test engine
    logic                 test_hold, test_owner;
    logic                 test_req_valid, test_req_write;
    logic [1:0]           test_req_bank, test_wr_mask;
    logic [11:0]          test_req_row;
    logic [TAG_WIDTH-1:0] test_req_tag;
    logic [63:0]          test_wr_data;

    ks_sdram_test #(.ACTIVE_LINES(ACTIVE_LINES)) test (
        .clk(clk_mem), .rst(rst_mem),
        .start(test_start), .link(test_link), .dec_reset(test_dec_reset),
        .hold(test_hold), .owner(test_owner), .ctrl_idle(ctrl_idle),
        .req_valid(test_req_valid), .req_ready(req_ready), .req_write(test_req_write),
        .req_bank(test_req_bank), .req_row(test_req_row), .req_tag(test_req_tag),
        .wr_take(wr_take), .wr_first(wr_first), .wr_tag(wr_tag),
        .wr_data(test_wr_data), .wr_mask(test_wr_mask),
        .rd_valid(return_valid), .rd_tag(rd_tag), .rd_data(return_data),
        .result(test_result)
    );

    // A test holds the mem side of every crossing and the arbiter in reset,
    // as a mem reset does, but leaves the controller running. The held reset
    // reaches each crossing's ready logic in the same cycle, so every crossing
    // and the arbiter get a flip-flop copy of their own, placed beside them.
    // One copy for all took up to 2.3 ns of routing out of context, and a
    // global buffer made nextpnr stop while routing.
    logic [16:0] store_reset;

    for (genvar i = 0; i < 17; i++) begin : g_store_reset
        (* keep *) always_ff @(posedge clk_mem)
            store_reset[i] <= rst_mem || test_hold;
    end

    // command port: the engine while it owns it, else the arbiter
    logic                 arb_req_valid, arb_req_write;
    logic [1:0]           arb_req_bank;
    logic [11:0]          arb_req_row;
    logic [TAG_WIDTH-1:0] arb_req_tag;
    logic [63:0]          arb_wr_data;
    logic                 arb_wr_mask;

    assign req_valid = test_owner ? test_req_valid : arb_req_valid;
    assign req_write = test_owner ? test_req_write : arb_req_write;
    assign req_bank = test_owner ? test_req_bank : arb_req_bank;
    assign req_row = test_owner ? test_req_row : arb_req_row;
    assign req_tag = test_owner ? test_req_tag : arb_req_tag;
    assign take_data = test_owner ? test_wr_data : arb_wr_data;
    assign wr_mask = test_owner ? test_wr_mask : {2{arb_wr_mask}};

    // read words enter the read FIFOs a cycle after dq_in
    logic [63:0] return_word;

    always_ff @(posedge clk_mem)
        return_word <= return_data;

    ks_sync ready_sync (.clk(clk_dec), .clear(rst_dec), .d(ctrl_ready), .q(ctrl_ready_dec));

    // initialization status for the register file, in mem
    assign sdram_ready = ctrl_ready;

    // row of half line h of line k in buffer b of channel c
    function automatic logic [11:0] row_of(input logic [1:0] channel, input logic [1:0] buffer,
                                           input logic [6:0] quarter, input logic half);
        logic [11:0] base, group;
        group = {8'd0, channel, buffer};
        base = '0;
        for (int i = 0; i < 12; i++)
            if (ROWS_PER_QUARTER[i])
                base = base + (group << i);
        return {base[10:0], 1'b0} + {4'd0, quarter, 1'b0} + 12'(half);
    endfunction

    // mem side views of each channel
    logic [3:0]            up, up_q, write_elig, read_elig;
    logic [1:0]            epoch [4];
    logic [9:0]            write_reserved [4], read_owed [4];
    logic [3:0]            write_pop, desc_pop, request_pop, return_push;
    logic [63:0]           write_head [4];
    logic [DESC_WIDTH-1:0] desc_head [4];
    logic [11:0]           request_head [4];
    logic [9:0]            write_count [4], return_free [4];
    logic [3:0]            desc_empty, request_empty;
    logic [3:0]            write_ready_mem, desc_ready_mem, request_ready_mem, return_ready_mem;
    logic [1:0]            write_bank [4], read_bank [4];
    logic [11:0]           write_row [4], read_row [4];
    logic [7:0]            write_words [4];
    logic [3:0]            write_granted, read_granted;
    logic [3:0]            write_history [1], read_history [1];

    for (genvar c = 0; c < 4; c++) begin : g_channel

        // dec side crossings
        logic                  data_push, desc_push, request_push;
        logic [63:0]           data_in;
        logic [DESC_WIDTH-1:0] desc_in;
        logic [9:0]            data_free;
        logic                  data_ready, desc_full, desc_ready, request_full, request_ready;
        logic                  return_empty, return_ready, return_pop;

        ks_cdc_fifo #(.WIDTH(64), .DEPTH_LOG2(9), .OUTPUT_REGISTER(1)) write_fifo (
            .wr_clk(clk_dec), .wr_rst(rst_dec), .wr_en(data_push), .wr_data(data_in),
            .wr_full(), .wr_free(data_free), .wr_ready(data_ready),
            .rd_clk(clk_mem), .rd_rst(store_reset[4*c]), .rd_en(write_pop[c]), .rd_data(write_head[c]),
            .rd_empty(), .rd_count(write_count[c]), .rd_ready(write_ready_mem[c])
        );

        ks_cdc_fifo #(.WIDTH(DESC_WIDTH), .DEPTH_LOG2(4)) desc_fifo (
            .wr_clk(clk_dec), .wr_rst(rst_dec), .wr_en(desc_push), .wr_data(desc_in),
            .wr_full(desc_full), .wr_free(), .wr_ready(desc_ready),
            .rd_clk(clk_mem), .rd_rst(store_reset[4*c+1]), .rd_en(desc_pop[c]), .rd_data(desc_head[c]),
            .rd_empty(desc_empty[c]), .rd_count(), .rd_ready(desc_ready_mem[c])
        );

        ks_cdc_fifo #(.WIDTH(12), .DEPTH_LOG2(4)) request_fifo (
            .wr_clk(clk_dec), .wr_rst(rst_dec), .wr_en(request_push),
            .wr_data({rd_req_half[c], rd_req_line[9*c +: 9], rd_req_buffer[2*c +: 2]}),
            .wr_full(request_full), .wr_free(), .wr_ready(request_ready),
            .rd_clk(clk_mem), .rd_rst(store_reset[4*c+2]), .rd_en(request_pop[c]), .rd_data(request_head[c]),
            .rd_empty(request_empty[c]), .rd_count(), .rd_ready(request_ready_mem[c])
        );

        ks_cdc_fifo #(.WIDTH(64), .DEPTH_LOG2(9), .OUTPUT_REGISTER(1)) read_fifo (
            .wr_clk(clk_mem), .wr_rst(store_reset[4*c+3]), .wr_en(return_push[c]), .wr_data(return_word),
            .wr_full(), .wr_free(return_free[c]), .wr_ready(return_ready_mem[c]),
            .rd_clk(clk_dec), .rd_rst(rst_dec), .rd_en(return_pop), .rd_data(rd_data[64*c +: 64]),
            .rd_empty(return_empty), .rd_count(), .rd_ready(return_ready)
        );

        // ready when every crossing is released and the SDRAM initialized
        logic ready_dec;

        always_ff @(posedge clk_dec) begin
            if (rst_dec)
                ready_dec <= 1'b0;
            else
                ready_dec <= data_ready && desc_ready && request_ready && return_ready
                             && ctrl_ready_dec;
        end

        assign store_ready[c] = ready_dec;

        // read requests and words
        assign rd_req_ready[c] = ready_dec && !request_full;
        assign request_push = rd_req_valid[c] && rd_req_ready[c];
        assign rd_valid[c] = !return_empty;
        assign return_pop = rd_valid[c] && rd_ready[c];

        // write side: split each line into half lines
        logic        line_open, half_open;
        logic [8:0]  word_index;
        logic [7:0]  half_words;
        logic [1:0]  line_buffer;
        logic [8:0]  line_number;
        logic        word_in, half_first, accept, half_done, cut, data_room;

        assign word_in = wr_valid[c] && ready_dec;
        assign half_first = word_index == 9'd0 || word_index == 9'(BURST);
        assign accept = word_in && !wr_start[c] && line_open && word_index != 9'(LINE_WORDS)
                        && (half_first ? data_room && !desc_full : half_open);
        assign half_done = accept && (word_index == 9'(BURST - 1) || word_index == 9'(LINE_WORDS - 1));
        assign cut = wr_start[c] && ready_dec && line_open && half_open && !half_done
                     && half_words != 8'd0;

        assign data_push = accept;
        assign data_in = wr_data[64*c +: 64];
        assign desc_push = half_done || cut;
        assign desc_in = {half_done ? 8'(BURST) : half_words, word_index >= 9'(BURST),
                          line_number, line_buffer};

        // Room for a half line is judged from the free count of the cycle
        // before with one word to spare, because at most one word can have
        // been pushed since.
        always_ff @(posedge clk_dec)
            data_room <= data_free >= 10'(BURST + 1);

        always_ff @(posedge clk_dec) begin
            if (rst_dec || !ready_dec) begin
                line_open <= 1'b0;
                half_open <= 1'b0;
                word_index <= '0;
                half_words <= '0;
                line_buffer <= '0;
                line_number <= '0;
                store_error[c] <= 1'b0;
            end else begin
                store_error[c] <= word_in && !accept;

                // a new line starts and a cut half line closes
                if (wr_start[c]) begin
                    line_open <= 1'b1;
                    half_open <= 1'b0;
                    word_index <= '0;
                    half_words <= '0;
                    line_buffer <= wr_buffer[2*c +: 2];
                    line_number <= wr_line[9*c +: 9];
                end else if (word_in && line_open && word_index != 9'(LINE_WORDS)) begin
                    word_index <= word_index + 1'b1;
                    if (half_first) begin
                        half_open <= accept;
                        half_words <= 8'(accept);
                    end else if (accept) begin
                        half_words <= half_words + 1'b1;
                    end
                    if (half_done)
                        half_open <= 1'b0;
                end
            end
        end

        // mem side: a channel is up when all four crossings are released
        assign up[c] = write_ready_mem[c] && desc_ready_mem[c] && request_ready_mem[c]
                       && return_ready_mem[c];

        always_ff @(posedge clk_mem) begin
            if (rst_mem) begin
                up_q[c] <= 1'b0;
                epoch[c] <= '0;
            end else begin
                up_q[c] <= up[c];
                if (up_q[c] && !up[c])
                    epoch[c] <= epoch[c] + 1'b1;
            end
        end

        // words reserved by granted writes and owed by granted reads
        logic return_here;

        assign return_here = return_valid && rd_tag[1:0] == 2'(c) && rd_tag[11:10] == epoch[c];

        always_ff @(posedge clk_mem)
            if (rst_mem)
                return_push[c] <= 1'b0;
            else
                return_push[c] <= return_here && up[c];

        // Clear the counters from a register, because up carries the domain
        // reset through the crossings' logic and a direct clear reached
        // twenty flip-flops in the same mem cycle. The clear lags up by one
        // cycle. No grant, pop or push of the channel falls in the first
        // cycle after up rises, and whatever is counted after up falls is
        // cleared a cycle later.
        logic credit_clear;

        always_ff @(posedge clk_mem)
            credit_clear <= rst_mem || !up[c];

        always_ff @(posedge clk_mem) begin
            if (credit_clear) begin
                write_reserved[c] <= '0;
                read_owed[c] <= '0;
            end else begin
                write_reserved[c] <= write_reserved[c]
                                     + (write_granted[c] ? 10'(write_words[c]) : 10'd0)
                                     - 10'(write_pop[c]);
                read_owed[c] <= read_owed[c] + (read_granted[c] ? 10'(BURST) : 10'd0)
                                - 10'(return_push[c]);
            end
        end

        // Eligibility takes two registered stages: a snapshot of the FIFO
        // fills and counters, then the compare. Each snapshot is a lower
        // bound of the room until this channel is granted again.
        logic [9:0] write_have, write_need, read_free, read_need;
        logic       write_pending, read_pending;

        always_ff @(posedge clk_mem) begin
            write_have <= write_count[c];
            write_need <= write_reserved[c] + 10'(desc_head[c][19:12]);
            write_pending <= up[c] && !desc_empty[c];
            read_free <= return_free[c];
            read_need <= read_owed[c] + 10'(BURST);
            read_pending <= up[c] && !request_empty[c];
            // Eligible: room enough, and not granted in the last two
            // cycles (the grant and the first history stage of this cycle,
            // unless the arbiter is held in reset).
            write_elig[c] <= write_pending && write_have >= write_need
                             && (store_reset[16] || !(write_granted[c] || write_history[0][c]));
            read_elig[c] <= read_pending && read_free >= read_need
                            && (store_reset[16] || !(read_granted[c] || read_history[0][c]));

            write_bank[c] <= desc_head[c][3:2] + desc_head[c][1:0];
            write_row[c] <= row_of(2'(c), desc_head[c][1:0], desc_head[c][10:4], desc_head[c][11]);
            write_words[c] <= desc_head[c][19:12];
            read_bank[c] <= request_head[c][3:2] + request_head[c][1:0];
            read_row[c] <= row_of(2'(c), request_head[c][1:0], request_head[c][10:4],
                                  request_head[c][11]);
        end

        assign desc_pop[c] = write_granted[c];
        assign request_pop[c] = read_granted[c];
    end

    // arbiter: writes first, round robin within each kind
    logic [1:0] last_write, last_read;
    logic       pick_write, pick_read;
    logic [1:0] write_choice, read_choice;

    always_comb begin
        pick_write = 1'b0;
        pick_read = 1'b0;
        write_choice = last_write;
        read_choice = last_read;
        for (int step = 4; step >= 1; step--) begin
            if (write_elig[2'(last_write + step)]) begin
                pick_write = 1'b1;
                write_choice = 2'(last_write + step);
            end
            if (read_elig[2'(last_read + step)]) begin
                pick_read = 1'b1;
                read_choice = 2'(last_read + step);
            end
        end
    end

    // A choice is registered, then pops its FIFO and fills the request in
    // the next cycle. One burst is chosen at a time, since a burst lasts 160
    // cycles. The popped channel's eligibility is two cycles old until the
    // head and counters have moved, so it sits out two more cycles: its
    // eligibility register is loaded low in the cycle of the grant and in the
    // cycle after it (the first history stage), which gives the same cycles
    // as a block formed from two history stages after the register, with the
    // round robin starting from flip-flops.
    logic       choice_valid, choice_write;
    logic [1:0] choice_channel;

    always_comb begin
        write_granted = '0;
        read_granted = '0;
        if (choice_valid && choice_write)
            write_granted[choice_channel] = 1'b1;
        if (choice_valid && !choice_write)
            read_granted[choice_channel] = 1'b1;
    end

    always_ff @(posedge clk_mem) begin
        if (store_reset[16]) begin
            choice_valid <= 1'b0;
            choice_write <= 1'b0;
            choice_channel <= '0;
            arb_req_valid <= 1'b0;
            arb_req_write <= 1'b0;
            arb_req_bank <= '0;
            arb_req_row <= '0;
            arb_req_tag <= '0;
            last_write <= 2'd3;
            last_read <= 2'd3;
            write_history[0] <= '0;
            read_history[0] <= '0;
        end else begin
            write_history[0] <= write_granted;
            read_history[0] <= read_granted;

            // choose
            choice_valid <= 1'b0;
            if (!choice_valid && !arb_req_valid && (pick_write || pick_read)) begin
                choice_valid <= 1'b1;
                choice_write <= pick_write;
                choice_channel <= pick_write ? write_choice : read_choice;
                if (pick_write)
                    last_write <= write_choice;
                else
                    last_read <= read_choice;
            end

            // hand the chosen burst to the controller
            if (arb_req_valid && req_ready)
                arb_req_valid <= 1'b0;
            if (choice_valid) begin
                arb_req_valid <= 1'b1;
                arb_req_write <= choice_write;
                if (choice_write) begin
                    arb_req_bank <= write_bank[choice_channel];
                    arb_req_row <= write_row[choice_channel];
                    arb_req_tag <= {epoch[choice_channel], write_words[choice_channel], choice_channel};
                end else begin
                    arb_req_bank <= read_bank[choice_channel];
                    arb_req_row <= read_row[choice_channel];
                    arb_req_tag <= {epoch[choice_channel], 8'(BURST), choice_channel};
                end
            end
        end
    end

    // write words: a burst takes its descriptor's words and masks the rest
    logic [7:0]  take_index;
    logic        take_more, take_keep, take_live, take_skip;
    logic [1:0]  take_channel;
    logic        take_q, skip_q, skip_qq;
    logic [1:0]  channel_q, channel_qq;
    logic [63:0] head_q [4];

    assign take_channel = wr_tag[1:0];
    assign take_live = up_q[take_channel] && wr_tag[11:10] == epoch[take_channel];
    assign take_skip = !(take_live && (wr_first || (take_keep && take_more)));

    // Word 0 is always inside the descriptor, so the count compare for the
    // next word is made a cycle ahead.
    always_ff @(posedge clk_mem) begin
        if (rst_mem) begin
            take_index <= '0;
            take_more <= 1'b0;
            take_keep <= 1'b0;
        end else if (wr_take) begin
            if (wr_first) begin
                take_index <= 8'd1;
                take_more <= wr_tag[9:2] > 8'd1;
                take_keep <= take_live;
            end else begin
                take_index <= take_index + 1'b1;
                take_more <= wr_tag[9:2] > take_index + 8'd1;
                take_keep <= take_keep && take_live;
            end
        end
    end

    // A take is decided in its cycle, pops the FIFO in the next, and the
    // word goes out registered in the one after, so the channel multiplexer
    // starts from flip-flops.
    always_ff @(posedge clk_mem) begin
        if (rst_mem) begin
            take_q <= 1'b0;
            skip_q <= 1'b1;
            skip_qq <= 1'b1;
        end else begin
            take_q <= wr_take;
            skip_q <= take_skip;
            skip_qq <= skip_q;
        end
        channel_q <= take_channel;
        channel_qq <= channel_q;
        for (int i = 0; i < 4; i++)
            head_q[i] <= write_head[i];
    end

    always_comb begin
        write_pop = '0;
        if (take_q && !skip_q)
            write_pop[channel_q] = 1'b1;
    end

    assign arb_wr_data = head_q[channel_qq];
    assign arb_wr_mask = skip_qq;

endmodule
