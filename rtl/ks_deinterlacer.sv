// Motion-adaptive de-interlacer

module ks_deinterlacer (
    input  logic        clk_dec,
    input  logic        rst_dec,

    input  logic        line_tick,
    input  logic        pix_valid,
    input  logic [7:0]  pix_y,
    input  logic [7:0]  pix_c,

    input  logic        write_start,
    input  logic [1:0]  write_buffer,
    input  logic [8:0]  write_line,

    input  logic        cmd_valid,
    input  logic [2:0]  cmd_op,
    input  logic [9:0]  cmd_line,
    input  logic [37:0] cmd_tag,
    input  logic [1:0]  cmd_kind,
    input  logic        cmd_pair,
    input  logic        cmd_bob,

    output logic        wr_start,
    output logic [1:0]  wr_buffer,
    output logic [8:0]  wr_line,
    output logic        wr_valid,
    output logic [63:0] wr_data,
    output logic        rd_req_valid,
    input  logic        rd_req_ready,
    output logic [1:0]  rd_req_buffer,
    output logic [8:0]  rd_req_line,
    output logic        rd_req_half,
    input  logic        rd_valid,
    input  logic [63:0] rd_data,
    output logic        rd_ready,
    input  logic        store_ready,

    output logic        line_start,
    output logic [37:0] line_tag,
    output logic        line_valid,
    output logic [31:0] line_data,
    output logic        line_late
);

    localparam logic [2:0] OP_BARE = 3'd0;
    localparam logic [2:0] OP_BLACK = 3'd1;
    localparam logic [2:0] OP_PATTERN = 3'd2;
    localparam logic [2:0] OP_BLEND = 3'd3;
    localparam logic [2:0] OP_COPY = 3'd4;
    localparam logic [2:0] OP_FETCH = 3'd5;
    localparam logic [31:0] BLACK = 32'h1080_1080;
    localparam int CMD_WIDTH = 3 + 10 + 38 + 2 + 1 + 1;

    // field writes

    logic [1:0]  pixel_slot;
    logic [47:0] packed_pixels;
    logic        write_active;
    logic [8:0]  words_written;

    always_ff @(posedge clk_dec) begin
        wr_start <= 1'b0;
        wr_valid <= 1'b0;

        if (write_start && store_ready) begin
            wr_start <= 1'b1;
            wr_buffer <= write_buffer;
            wr_line <= write_line;
            write_active <= 1'b1;
            words_written <= 9'd0;
        end

        // pack four pixels a word
        if (line_tick) begin
            pixel_slot <= 2'd0;
        end else if (pix_valid) begin
            pixel_slot <= pixel_slot + 2'd1;
            packed_pixels[16*pixel_slot[1:0] +: 16] <= {pix_y, pix_c};
            if (pixel_slot == 2'd3 && write_active) begin
                wr_valid <= store_ready;
                wr_data <= {pix_y, pix_c, packed_pixels};
                words_written <= words_written + 9'd1;
                if (words_written == 9'd319)
                    write_active <= 1'b0;
            end
        end

        if (!store_ready)
            write_active <= 1'b0;

        if (rst_dec) begin
            pixel_slot <= 2'd0;
            write_active <= 1'b0;
            wr_start <= 1'b0;
            wr_valid <= 1'b0;
        end
    end

    // command queue

    logic [CMD_WIDTH-1:0] queue [8];
    logic [2:0]  queue_head, queue_tail;
    logic [3:0]  queue_count, plain_count;
    logic        queue_pop, plain_push, plain_pop;
    logic [CMD_WIDTH-1:0] head;

    assign head = queue[queue_head];

    // count black and pattern lines, which wait without reading the store
    assign plain_push = cmd_valid && queue_count != 4'd8 && (cmd_op == OP_BLACK || cmd_op == OP_PATTERN);
    assign plain_pop = queue_pop && (head[CMD_WIDTH-1 -: 3] == OP_BLACK || head[CMD_WIDTH-1 -: 3] == OP_PATTERN);

    always_ff @(posedge clk_dec) begin
        if (cmd_valid && queue_count != 4'd8) begin
            queue[queue_tail] <= {cmd_op, cmd_line, cmd_tag, cmd_kind, cmd_pair, cmd_bob};
            queue_tail <= queue_tail + 3'd1;
        end
        if (queue_pop)
            queue_head <= queue_head + 3'd1;
        queue_count <= queue_count + 4'(cmd_valid && queue_count != 4'd8) - 4'(queue_pop);
        plain_count <= plain_count + 4'(plain_push) - 4'(plain_pop);
        if (rst_dec) begin
            queue_head <= 3'd0;
            queue_tail <= 3'd0;
            queue_count <= 4'd0;
            plain_count <= 4'd0;
        end
    end

    // local line buffers

    logic [63:0] bottom0 [320];
    logic [63:0] bottom1 [320];
    logic [31:0] luma0 [320];
    logic [31:0] luma1 [320];
    logic [35:0] alpha_store [320];

    logic [1:0]  bottom_write;
    logic [8:0]  bottom_write_address;
    logic [63:0] bottom_write_data;
    logic [8:0]  bottom_read_address;
    logic [63:0] bottom_out0, bottom_out1;

    logic [1:0]  luma_write;
    logic [8:0]  luma_address;
    logic [31:0] luma_write_data;
    logic [31:0] luma_out0, luma_out1;

    logic        alpha_write;
    logic [8:0]  alpha_write_address, alpha_read_address;
    logic [35:0] alpha_write_data, alpha_out;

    always_ff @(posedge clk_dec) begin
        if (bottom_write[0])
            bottom0[bottom_write_address] <= bottom_write_data;
        bottom_out0 <= bottom0[bottom_read_address];
    end

    always_ff @(posedge clk_dec) begin
        if (bottom_write[1])
            bottom1[bottom_write_address] <= bottom_write_data;
        bottom_out1 <= bottom1[bottom_read_address];
    end

    always_ff @(posedge clk_dec) begin
        if (luma_write[0])
            luma0[luma_address] <= luma_write_data;
        luma_out0 <= luma0[luma_address];
    end

    always_ff @(posedge clk_dec) begin
        if (luma_write[1])
            luma1[luma_address] <= luma_write_data;
        luma_out1 <= luma1[luma_address];
    end

    always_ff @(posedge clk_dec) begin
        if (alpha_write)
            alpha_store[alpha_write_address] <= alpha_write_data;
        alpha_out <= alpha_store[alpha_read_address];
    end

    // command sequencing

    localparam int BOB_BIT = 0;
    localparam int PAIR_BIT = 1;
    localparam int KIND_LSB = 2;
    localparam int TAG_LSB = 4;
    localparam int LINE_LSB = 42;
    localparam int OP_LSB = 52;

    typedef enum logic [1:0] {IDLE, SIMPLE, FETCH, BLEND} state_t;
    state_t      state;
    logic [2:0]  op, head_op;
    logic [8:0]  line_pair, head_pair;
    logic        slot_b, slot_a, first_pair, pair, bob;
    logic [9:0]  out_count;
    logic        aborted, fetched, head_matches, store_lost;

    assign head_op = head[OP_LSB +: 3];
    assign head_pair = head[LINE_LSB + 1 +: 9];
    assign head_matches = fetched && head_pair == line_pair;
    assign queue_pop = state == IDLE && queue_count != 4'd0;

    // pair reads
    logic        fetching;
    logic [2:0]  request_index;
    logic [9:0]  receive_count, fetch_total, receive_total;
    logic [10:0] words_owed, stale_words, owed_next, stale_next;
    logic        stale_any, hand_over, discard;
    logic        grant, take_word, take_current, t_gap;
    logic        phase_bottom, phase_luma, phase_top;
    logic [8:0]  word_index;
    logic        abort_store, abort_late;

    always_comb begin
        fetch_total = bob ? 10'd320 : 10'd640;
        receive_total = fetch_total + 10'd320;
        phase_bottom = receive_count < 10'd320;
        phase_luma = !bob && receive_count >= 10'd320 && receive_count < 10'd640;
        phase_top = !phase_bottom && !phase_luma && receive_count < receive_total;
        if (phase_bottom)
            word_index = receive_count[8:0];
        else if (phase_luma || bob)
            word_index = 9'(receive_count - 10'd320);
        else
            word_index = 9'(receive_count - 10'd640);

        abort_store = (state == FETCH || state == BLEND) && !aborted && !store_ready;
        abort_late = (state == FETCH || state == BLEND) && !aborted && queue_count - plain_count >= 4'd3;

        // request half lines in consumption order
        rd_req_valid = fetching && store_ready && request_index < 3'd6;
        rd_req_line = line_pair;
        rd_req_half = request_index[0];
        case (request_index[2:1])
            2'd0: rd_req_buffer = {pair, 1'b1};
            2'd1: rd_req_buffer = {!pair, 1'b1};
            default: rd_req_buffer = {pair, 1'b0};
        endcase
        grant = rd_req_valid && rd_req_ready;

        // words owed to an abandoned pair are discarded first
        take_current = !aborted && !stale_any && !hand_over && !(phase_top && t_gap)
            && ((state == FETCH && receive_count < fetch_total)
                || (state == BLEND && receive_count < receive_total));
        rd_ready = stale_any || take_current;
        take_word = rd_valid && rd_ready;

        // what an abandoned pair is still owed moves to the stale count a cycle later
        owed_next = (hand_over ? 11'd0 : words_owed) + (grant ? 11'd160 : 11'd0)
            - 11'(take_word && take_current);
        stale_next = stale_words - 11'(take_word && !take_current) + (hand_over ? words_owed : 11'd0);
        if (!store_ready) begin
            owed_next = 11'd0;
            stale_next = 11'd0;
        end

        // a blend, copy or fetch other than the blend of the fetched pair abandons it
        discard = queue_pop && fetched && head_op != OP_BARE && head_op != OP_BLACK && head_op != OP_PATTERN
            && !(head_op == OP_BLEND && head_matches);
    end

    always_ff @(posedge clk_dec) begin
        line_start <= 1'b0;
        line_late <= 1'b0;

        case (state)
            IDLE: if (queue_pop) begin
                op <= head_op;
                t_gap <= 1'b0;
                if (head_op == OP_BLEND || discard) begin
                    fetching <= 1'b0;
                    fetched <= 1'b0;
                end
                if (head_op != OP_FETCH) begin
                    line_start <= 1'b1;
                    line_tag <= head[TAG_LSB +: 38];
                end

                // A blend without its fetched pair goes out black. It counts as
                // late only when the field store did not take the pair away.
                if (head_op == OP_BLEND) begin
                    state <= BLEND;
                    aborted <= !head_matches;
                    line_late <= !head_matches && !store_lost;
                end else if (head_op == OP_FETCH) begin
                    state <= FETCH;
                    aborted <= 1'b0;
                    fetching <= 1'b1;
                    fetched <= 1'b1;
                    line_pair <= head_pair;
                    slot_b <= head_pair[0];
                    first_pair <= head_pair == 9'd0;
                    pair <= head[PAIR_BIT];
                    bob <= head[BOB_BIT];
                    request_index <= 3'd0;
                    receive_count <= 10'd0;
                end else if (head_op != OP_BARE) begin
                    state <= SIMPLE;
                end
            end
            FETCH: if (aborted || receive_count == fetch_total)
                state <= IDLE;
            default: if (out_count == 10'd640)
                state <= IDLE;
        endcase

        if (grant)
            request_index <= request_index == 3'd1 && bob ? 3'd4 : request_index + 3'd1;

        words_owed <= owed_next;
        stale_words <= stale_next;
        stale_any <= stale_next != 11'd0;
        hand_over <= abort_late || discard;
        t_gap <= 1'b0;
        if (take_word && take_current) begin
            receive_count <= receive_count + 10'd1;
            t_gap <= phase_top;
        end

        if (abort_store || abort_late) begin
            aborted <= 1'b1;
            fetching <= 1'b0;
            fetched <= 1'b0;
            line_late <= abort_late && state == BLEND;
        end
        if (queue_pop && head_op == OP_FETCH)
            store_lost <= 1'b0;
        if (!store_ready) begin
            fetching <= 1'b0;
            fetched <= 1'b0;
            store_lost <= 1'b1;
        end

        if (rst_dec) begin
            state <= IDLE;
            store_lost <= 1'b0;
            fetching <= 1'b0;
            fetched <= 1'b0;
            words_owed <= 11'd0;
            stale_words <= 11'd0;
            stale_any <= 1'b0;
            hand_over <= 1'b0;
            line_start <= 1'b0;
            line_late <= 1'b0;
        end
    end

    always_comb slot_a = first_pair ? slot_b : !slot_b;

    // local buffer addressing

    logic [9:0]  source_count;
    logic        source_run;

    always_comb begin
        source_run = state == SIMPLE && source_count < 10'd640;

        bottom_write = 2'b00;
        bottom_write_address = word_index;
        bottom_write_data = rd_data;
        if (take_word && take_current && phase_bottom)
            bottom_write[slot_b] = 1'b1;
        bottom_read_address = state == SIMPLE ? source_count[9:1] : word_index;

        luma_write = 2'b00;
        luma_address = word_index;
        luma_write_data = {rd_data[63:56], rd_data[47:40], rd_data[31:24], rd_data[15:8]};
        if (take_word && take_current && phase_luma)
            luma_write[slot_b] = 1'b1;

        alpha_read_address = word_index;
    end

    // copy, black and pattern lines

    logic        source_valid, source_half;
    logic [31:0] pattern_word, pattern_held, pattern_late, copy_word;
    logic        simple_valid;

    ks_test_pattern pattern_source (
        .clk_dec(clk_dec),
        .start(queue_pop),
        .kind(head[KIND_LSB +: 2]),
        .row_odd(head[LINE_LSB + 6]),
        .frame_odd(head[TAG_LSB]),
        .advance(source_run),
        .word(pattern_word)
    );

    always_ff @(posedge clk_dec) begin
        source_valid <= source_run;
        source_half <= source_count[0];
        pattern_held <= pattern_word;

        // the buffer output is late, so only the half is picked in this cycle
        simple_valid <= source_valid;
        copy_word <= source_half ? (slot_b ? bottom_out1[63:32] : bottom_out0[63:32])
                                 : (slot_b ? bottom_out1[31:0] : bottom_out0[31:0]);
        pattern_late <= pattern_held;

        if (source_run)
            source_count <= source_count + 10'd1;
        if (state == IDLE)
            source_count <= 10'd0;
        if (rst_dec) begin
            source_valid <= 1'b0;
            simple_valid <= 1'b0;
        end
    end

    // motion measure while B(m - 1) streams in

    logic        luma_valid;
    logic [8:0]  luma_index;
    logic [31:0] luma_incoming;
    logic [31:0] a_luma, b_luma, ap_luma;
    logic        read_valid;
    logic [8:0]  read_index;
    logic [31:0] a_held, b_held, ap_held, bp_held;
    logic        difference_valid;
    logic [8:0]  difference_index;
    logic [8:0]  difference [4];
    logic [8:0]  history [12];
    logic        window_valid, flush_pending;
    logic [8:0]  window_index;
    logic        pairs_valid;
    logic [8:0]  pairs_index;
    logic [8:0]  pair_max [6];
    logic [8:0]  single [4];
    logic [8:0]  motion [4];
    logic        motion_valid;
    logic [8:0]  motion_index;

    function automatic logic [31:0] lumas(input logic [63:0] word);
        logic [31:0] result;
        for (int i = 0; i < 4; i++)
            result[8*i +: 8] = word[16*i + 8 +: 8];
        return result;
    endfunction

    function automatic logic [8:0] absolute_difference(input logic [7:0] x, input logic [7:0] y);
        return x > y ? 9'(x - y) : 9'(y - x);
    endfunction

    function automatic logic [8:0] larger(input logic [8:0] x, input logic [8:0] y);
        return x > y ? x : y;
    endfunction

    function automatic logic [8:0] to_alpha(input logic [8:0] level);
        if (level <= 9'd8)
            return 9'd0;
        else if (level >= 9'd24)
            return 9'd256;
        else
            return 9'((level - 9'd8) << 4);
    endfunction

    always_comb begin
        a_luma = lumas(slot_a ? bottom_out1 : bottom_out0);
        b_luma = lumas(slot_b ? bottom_out1 : bottom_out0);
        ap_luma = first_pair ? luma_incoming : (slot_a ? luma_out1 : luma_out0);
    end

    always_ff @(posedge clk_dec) begin
        // read the local buffers
        luma_valid <= take_word && take_current && phase_luma;
        luma_index <= word_index;
        luma_incoming <= luma_write_data;

        // register the buffer outputs, which arrive late in the cycle
        read_valid <= luma_valid;
        read_index <= luma_index;
        a_held <= a_luma;
        b_held <= b_luma;
        ap_held <= ap_luma;
        bp_held <= luma_incoming;

        // take the differences of one word
        difference_valid <= read_valid;
        difference_index <= read_index;
        for (int i = 0; i < 4; i++)
            difference[i] <= absolute_difference(a_held[8*i +: 8], ap_held[8*i +: 8])
                + absolute_difference(b_held[8*i +: 8], bp_held[8*i +: 8]);

        // shift in word w behind w - 2 and w - 1, zeros beyond the line
        window_valid <= 1'b0;
        flush_pending <= 1'b0;
        if (difference_valid || flush_pending) begin
            for (int i = 0; i < 8; i++)
                history[i] <= history[i+4];
            for (int i = 0; i < 4; i++)
                history[8+i] <= flush_pending ? 9'd0 : difference[i];
            window_valid <= flush_pending || difference_index != 9'd0;
            window_index <= flush_pending ? 9'd319 : difference_index - 9'd1;
            flush_pending <= difference_valid && difference_index == 9'd319;
        end
        if (queue_pop && head_op == OP_FETCH) begin
            for (int i = 0; i < 12; i++)
                history[i] <= 9'd0;
        end

        // take maxima over five pixels of word w - 1, in two steps
        pairs_valid <= window_valid;
        pairs_index <= window_index;
        for (int i = 0; i < 6; i++)
            pair_max[i] <= larger(history[2+i], history[3+i]);
        for (int i = 0; i < 4; i++)
            single[i] <= history[6+i];

        motion_valid <= pairs_valid;
        motion_index <= pairs_index;
        for (int i = 0; i < 4; i++)
            motion[i] <= larger(larger(pair_max[i], pair_max[i+2]), single[i]);

        // write alpha into its buffer
        alpha_write <= motion_valid;
        alpha_write_address <= motion_index;
        alpha_write_data <= {to_alpha(motion[3]), to_alpha(motion[2]), to_alpha(motion[1]), to_alpha(motion[0])};

        if (rst_dec) begin
            luma_valid <= 1'b0;
            read_valid <= 1'b0;
            difference_valid <= 1'b0;
            window_valid <= 1'b0;
            flush_pending <= 1'b0;
            pairs_valid <= 1'b0;
            motion_valid <= 1'b0;
            alpha_write <= 1'b0;
        end
    end

    // blend while T(m) streams in, one pixel pair a cycle

    logic        top_valid, second_half, beat_valid;
    logic [63:0] top_word;
    logic [31:0] beat_t, beat_a, beat_b;
    logic [31:0] held_t, held_a, held_b;
    logic [17:0] beat_alpha, held_alpha;
    logic [63:0] a_word, b_word;
    logic [35:0] alpha_word;

    always_comb begin
        a_word = slot_a ? bottom_out1 : bottom_out0;
        b_word = slot_b ? bottom_out1 : bottom_out0;
        alpha_word = bob ? {4{9'd256}} : alpha_out;
    end

    always_ff @(posedge clk_dec) begin
        top_valid <= take_word && take_current && phase_top;
        top_word <= rd_data;

        // split a word into two pixel pairs
        beat_valid <= 1'b0;
        second_half <= 1'b0;
        if (top_valid) begin
            beat_valid <= 1'b1;
            beat_t <= top_word[31:0];
            beat_a <= a_word[31:0];
            beat_b <= b_word[31:0];
            beat_alpha <= alpha_word[17:0];
            held_t <= top_word[63:32];
            held_a <= a_word[63:32];
            held_b <= b_word[63:32];
            held_alpha <= alpha_word[35:18];
            second_half <= 1'b1;
        end else if (second_half) begin
            beat_valid <= 1'b1;
            beat_t <= held_t;
            beat_a <= held_a;
            beat_b <= held_b;
            beat_alpha <= held_alpha;
        end

        if (rst_dec) begin
            top_valid <= 1'b0;
            beat_valid <= 1'b0;
            second_half <= 1'b0;
        end
    end

    // Lanes are Cb, Y0, Cr and Y1. Each chroma lane takes the alpha of its own pixel.
    logic              blend_valid [4];
    logic [7:0]        bob_value [4], top_value [4], top_delay [4], top_late [4];
    logic [8:0]        lane_alpha [4], factor [4];
    logic signed [9:0] change [4];
    logic signed [19:0] product [4];
    logic [31:0]       result_word;
    logic              result_valid;

    always_ff @(posedge clk_dec) begin
        for (int i = 0; i < 4; i++) begin
            // form bob and keep the weave input
            bob_value[i] <= 8'(({1'b0, beat_a[8*i +: 8]} + {1'b0, beat_b[8*i +: 8]} + 9'd1) >> 1);
            top_value[i] <= beat_t[8*i +: 8];
            lane_alpha[i] <= i < 2 ? beat_alpha[8:0] : beat_alpha[17:9];

            // register the multiplier inputs
            change[i] <= $signed({2'b00, bob_value[i]}) - $signed({2'b00, top_value[i]});
            factor[i] <= lane_alpha[i];
            top_delay[i] <= top_value[i];

            // register the product
            product[i] <= change[i] * $signed({1'b0, factor[i]});
            top_late[i] <= top_delay[i];

            // round and drop the fraction
            result_word[8*i +: 8] <= 8'(($signed({4'b0000, top_late[i], 8'd0}) + product[i] + 20'sd128) >>> 8);
        end

        blend_valid[0] <= beat_valid;
        blend_valid[1] <= blend_valid[0];
        blend_valid[2] <= blend_valid[1];
        result_valid <= blend_valid[2];
        if (rst_dec) begin
            for (int i = 0; i < 3; i++)
                blend_valid[i] <= 1'b0;
            result_valid <= 1'b0;
        end
    end

    // line SRAM words

    logic [10:0] emitted;

    assign emitted = 11'(out_count) + 11'(line_valid);

    always_ff @(posedge clk_dec) begin
        line_valid <= 1'b0;
        if (state == SIMPLE && simple_valid) begin
            line_valid <= 1'b1;
            if (op == OP_COPY)
                line_data <= copy_word;
            else if (op == OP_PATTERN)
                line_data <= pattern_late;
            else
                line_data <= BLACK;
        end else if (state == BLEND && !aborted && result_valid) begin
            line_valid <= 1'b1;
            line_data <= result_word;
        end else if (state == BLEND && aborted && emitted < 11'd640) begin
            line_valid <= 1'b1;
            line_data <= BLACK;
        end

        if (state == IDLE)
            out_count <= 10'd0;
        else if (line_valid)
            out_count <= out_count + 10'd1;

        if (rst_dec) begin
            line_valid <= 1'b0;
            out_count <= 10'd0;
        end
    end

endmodule
