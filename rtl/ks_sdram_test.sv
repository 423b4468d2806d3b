// SDRAM test engine

module ks_sdram_test #(
    parameter int ACTIVE_LINES = 360
) (
    input  logic         clk,
    input  logic         rst,

    input  logic         start,
    input  logic         link,
    input  logic         dec_reset,

    output logic         hold,
    output logic         owner,
    input  logic         ctrl_idle,

    output logic         req_valid,
    input  logic         req_ready,
    output logic         req_write,
    output logic [1:0]   req_bank,
    output logic [11:0]  req_row,
    output logic [11:0]  req_tag,

    input  logic         wr_take,
    input  logic         wr_first,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0]  wr_tag,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [63:0]  wr_data,
    output logic [1:0]   wr_mask,

    input  logic         rd_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0]  rd_tag,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [63:0]  rd_data,

    output logic [109:0] result
);

    localparam int BURST = 160;
    localparam int ROWS = 32 * ((ACTIVE_LINES + 3) / 4);
    localparam logic [63:0] SEED = 64'h9E37_79B9_7F4A_7C15;

    localparam logic [2:0] S_IDLE = 3'd0;
    localparam logic [2:0] S_TAKE = 3'd1;
    localparam logic [2:0] S_RUN = 3'd2;
    localparam logic [2:0] S_DRAIN = 3'd3;
    localparam logic [2:0] S_STOP = 3'd4;
    localparam logic [2:0] S_GIVE = 3'd5;

    // burst kinds of the address phase, in tag bits 11:10
    localparam logic [1:0] K_FILL = 2'd0;
    localparam logic [1:0] K_CHANGE = 2'd1;
    localparam logic [1:0] K_READ = 2'd2;
    localparam logic [1:0] K_RESTORE = 2'd3;

    function automatic logic [63:0] xorshift(input logic [63:0] x);
        logic [63:0] s;
        s = x ^ (x << 13);
        s = s ^ (s >> 7);
        return s ^ (s << 17);
    endfunction

    // walking one for n < 64, walking zero above
    function automatic logic [63:0] walking(input logic [6:0] n);
        logic [63:0] one;
        one = 64'd1 << n[5:0];
        return n[6] ? ~one : one;
    endfunction

    // address-phase value of the word at address w
    function automatic logic [63:0] set_value(input logic [21:0] address);
        return {10'h296, address, 10'h169, address};
    endfunction

    // bank and row of test row t
    function automatic logic [13:0] test_row(input logic [3:0] t);
        if (t == 4'd13)
            return {2'd1, 12'd0};
        else if (t == 4'd14)
            return {2'd2, 12'd0};
        else if (t == 4'd0)
            return 14'd0;
        else
            return {2'd0, 12'd1 << (t - 4'd1)};
    endfunction

    // test row of test-set index j
    function automatic logic [3:0] row_of_index(input logic [4:0] index);
        return index <= 5'd8 ? 4'd0 : 4'(index - 5'd8);
    endfunction

    // column of test-set index j within its row
    function automatic logic [7:0] column_of_index(input logic [4:0] index);
        return (index == 5'd0 || index > 5'd8) ? 8'd0 : 8'd1 << (index - 5'd1);
    endfunction

    // control
    logic [2:0]  state;
    logic [2:0]  phase;
    logic        busy, done, pass, ended, valid;
    logic        idle_q, stop, drained, clear_results;
    logic [1:0]  guard;

    // issue position
    logic [7:0]  step;
    logic [1:0]  kind;
    logic [4:0]  index;
    logic [3:0]  t;
    logic        device;
    logic [1:0]  pass_number, bank;
    logic [11:0] row;
    logic        last, penultimate;

    // compare results
    logic [15:0] errors;
    logic        failed;
    logic [21:0] first_address;
    logic [63:0] fail_mask;
    logic        pipe_busy;

    always_ff @(posedge clk)
        idle_q <= ctrl_idle;

    // Register the end causes. A test that is already idle ignores one
    // that is a cycle late.
    logic stop_cause;

    always_ff @(posedge clk) begin
        if (rst)
            stop_cause <= 1'b0;
        else
            stop_cause <= busy && (start || !link || dec_reset);
    end

    assign stop = stop_cause && busy;

    // Next burst of each phase, loaded into the request registers. Whether
    // a burst ends its phase is decided when the burst before it is loaded,
    // to keep the position decode off the state and guard logic.
    logic        next_write;
    logic [1:0]  next_bank;
    logic [11:0] next_row;
    logic [11:0] next_tag;

    always_comb begin
        next_write = 1'b0;
        next_bank = 2'd0;
        next_row = 12'd0;
        next_tag = 12'd0;
        penultimate = 1'b0;
        case (phase)
            3'd1: begin
                next_write = !step[0];
                next_tag = {5'd0, step[7:1]};
                penultimate = step == 8'd254;
            end
            3'd2: begin
                next_write = kind != K_READ;
                next_tag = {kind, 1'b0, index, t};
                {next_bank, next_row} = test_row(t);
                penultimate = kind == K_READ && t == 4'd14 && index == 5'd22;
            end
            3'd3: begin
                next_write = kind != K_READ;
                next_tag = {kind, 7'd0, device, 2'd0};
                penultimate = kind == K_CHANGE && device;
            end
            default: begin
                next_write = !pass_number[0];
                next_bank = bank;
                next_row = row;
                next_tag = {11'd0, pass_number[1]};
                penultimate = pass_number == 2'd3 && bank == 2'd2 && row == 12'(ROWS - 1);
            end
        endcase
    end

    // position after this burst
    logic [7:0]  after_step;
    logic [1:0]  after_kind;
    logic [4:0]  after_index;
    logic [3:0]  after_t;
    logic        after_device;
    logic [1:0]  after_pass, after_bank;
    logic [11:0] after_row;

    always_comb begin
        after_step = step;
        after_kind = kind;
        after_index = index;
        after_t = t;
        after_device = device;
        after_pass = pass_number;
        after_bank = bank;
        after_row = row;
        case (phase)
            3'd1: after_step = step + 1'b1;
            3'd2: begin
                if (kind == K_FILL) begin
                    after_t = t + 1'b1;
                    if (t == 4'd14) begin
                        after_kind = K_CHANGE;
                        after_t = 4'd0;
                    end
                end else if (kind == K_CHANGE) begin
                    after_kind = K_READ;
                    after_t = 4'd0;
                end else if (kind == K_READ) begin
                    after_t = t + 1'b1;
                    if (t == 4'd14) begin
                        after_kind = K_RESTORE;
                        after_t = row_of_index(index);
                    end
                end else begin
                    after_kind = K_CHANGE;
                    after_index = index + 1'b1;
                    after_t = row_of_index(index + 1'b1);
                end
            end
            3'd3: begin
                if (kind == K_READ) begin
                    after_kind = K_FILL;
                    after_device = 1'b1;
                end else begin
                    after_kind = kind == K_FILL ? K_CHANGE : K_READ;
                end
            end
            default: begin
                after_bank = bank + 1'b1;
                if (bank == 2'd3) begin
                    after_row = row + 1'b1;
                    if (row == 12'(ROWS - 1)) begin
                        after_row = 12'd0;
                        after_pass = pass_number + 1'b1;
                    end
                end
            end
        endcase
    end

    // The generators restart a cycle after the first burst of each array
    // pass is loaded. The previous pass is of the other kind, so none of
    // its words are in flight.
    logic write_restart, read_restart;

    always_ff @(posedge clk) begin
        if (rst) begin
            write_restart <= 1'b0;
            read_restart <= 1'b0;
        end else begin
            write_restart <= state == S_RUN && phase == 3'd4 && bank == 2'd0 && row == 12'd0
                             && !pass_number[0] && !req_valid;
            read_restart <= state == S_RUN && phase == 3'd4 && bank == 2'd0 && row == 12'd0
                            && pass_number[0] && !req_valid;
        end
    end

    // Burst position and request words. They load on the sequence's own
    // conditions but without the end causes, which the sequence alone obeys:
    // after an end the test runs phase 1 again, which uses none of them, and
    // the request words count only while req_valid is high. This keeps the
    // stop decode off their enables.
    always_ff @(posedge clk) begin
        if (rst) begin
            req_write <= 1'b0;
            req_bank <= '0;
            req_row <= '0;
            req_tag <= '0;
            kind <= K_FILL;
            index <= '0;
            t <= '0;
            device <= 1'b0;
            pass_number <= '0;
            bank <= '0;
            row <= '0;
        end else if (state == S_RUN && !req_valid) begin
            req_write <= next_write;
            req_bank <= next_bank;
            req_row <= next_row;
            req_tag <= next_tag;
            kind <= after_kind;
            index <= after_index;
            t <= after_t;
            device <= after_device;
            pass_number <= after_pass;
            bank <= after_bank;
            row <= after_row;
        end else if (state == S_DRAIN && drained && !failed && phase != 3'd4) begin
            kind <= K_FILL;
            index <= '0;
            t <= '0;
            device <= 1'b0;
            pass_number <= '0;
            bank <= '0;
            row <= '0;
        end
    end

    // sequence
    always_ff @(posedge clk) begin
        if (rst) begin
            state <= S_IDLE;
            phase <= 3'd0;
            busy <= 1'b0;
            done <= 1'b0;
            pass <= 1'b0;
            ended <= 1'b0;
            valid <= 1'b0;
            hold <= 1'b0;
            owner <= 1'b0;
            guard <= '0;
            req_valid <= 1'b0;
            step <= '0;
            last <= 1'b0;
        end else begin
            if (guard != 2'd0)
                guard <= guard - 1'b1;
            if (!link)
                valid <= 1'b0;

            // a start while idle begins a test
            if (state == S_IDLE && start) begin
                state <= S_TAKE;
                phase <= 3'd0;
                busy <= 1'b1;
                done <= 1'b0;
                pass <= 1'b0;
                ended <= 1'b0;
                valid <= 1'b1;
                hold <= 1'b1;
                guard <= 2'd3;
            end

            // a second start, a link loss or a dec reset ends it
            if (stop && state == S_GIVE) begin
                ended <= 1'b1;
                pass <= 1'b0;
            end
            if (stop && state != S_STOP && state != S_GIVE) begin
                state <= S_STOP;
                ended <= 1'b1;
                req_valid <= 1'b0;
                guard <= 2'd3;
            end else begin
                case (state)
                    // wait for the bursts that the controller holds
                    S_TAKE: begin
                        if (guard == 2'd0 && idle_q) begin
                            state <= S_RUN;
                            owner <= 1'b1;
                            phase <= 3'd1;
                            step <= '0;
                            last <= 1'b0;
                        end
                    end

                    // Load the next burst only while the request register is
                    // empty, so the controller's ready does not reach the
                    // position counters in one mem cycle. A burst lasts 160
                    // cycles, so the cycle lost between bursts is hidden.
                    S_RUN: begin
                        if (req_valid && req_ready)
                            req_valid <= 1'b0;
                        if (!req_valid) begin
                            req_valid <= 1'b1;
                            step <= after_step;
                            last <= penultimate;
                            if (last) begin
                                state <= S_DRAIN;
                                guard <= 2'd3;
                            end
                        end
                    end

                    // wait for the last burst and its compares, then judge
                    S_DRAIN: begin
                        if (req_valid && req_ready) begin
                            req_valid <= 1'b0;
                            guard <= 2'd3;
                        end
                        if (drained) begin
                            if (failed) begin
                                state <= S_GIVE;
                            end else if (phase == 3'd4) begin
                                state <= S_GIVE;
                                pass <= 1'b1;
                                phase <= 3'd0;
                            end else begin
                                state <= S_RUN;
                                phase <= phase + 1'b1;
                                last <= 1'b0;
                            end
                        end
                    end

                    // nothing was issued before the port was taken
                    S_STOP: begin
                        if (!owner || (guard == 2'd0 && idle_q))
                            state <= S_GIVE;
                    end

                    // hand the port back, then release the store
                    S_GIVE: begin
                        if (owner) begin
                            owner <= 1'b0;
                        end else begin
                            state <= S_IDLE;
                            hold <= 1'b0;
                            busy <= 1'b0;
                            done <= 1'b1;
                        end
                    end

                    default: ;
                endcase
            end
        end
    end

    // Write words. A take and its burst's constants are registered first,
    // with no more than a multiplexer behind the controller's flip-flops,
    // and the word is made from those registers in the next cycle, two
    // cycles after the take as the controller expects.
    logic [63:0] write_random, take_random, take_walking;
    logic        take_q, take_change, take_fill, take_device, take_complement, take_select;
    logic [7:0]  take_column, next_column, take_column_j;
    logic [13:0] take_place;
    logic [7:0]  column_of_take;
    logic [2:0]  take_phase;

    assign column_of_take = wr_first ? 8'd0 : next_column;

    always_ff @(posedge clk) begin
        if (rst) begin
            take_q <= 1'b0;
            next_column <= '0;
            write_random <= SEED;
        end else begin
            take_q <= wr_take && owner;
            if (wr_take)
                next_column <= column_of_take + 1'b1;
            if (write_restart)
                write_random <= SEED;
            else if (wr_take && owner && phase == 3'd4)
                write_random <= xorshift(write_random);
        end
        take_column <= column_of_take;
        take_random <= write_random;

        // Copy the phase beside each word stage to keep the state registers'
        // fan-out short. The phase changes only while no word is in flight.
        take_phase <= phase;

        // Complement every phase 1 word after word 0, so the last level
        // driven before the read is not the expected one and an undriven
        // device fails.
        take_walking <= walking(wr_tag[6:0]) ^ {64{!wr_first}};

        take_place <= test_row(wr_tag[3:0]);
        take_column_j <= column_of_index(wr_tag[8:4]);
        take_change <= wr_tag[11:10] == K_CHANGE;

        // The word to complement is found from the previous take's registers
        // after the first word of a burst, to keep the compare off the
        // controller's flip-flops.
        if (wr_first)
            take_select <= wr_tag[11:10] == K_CHANGE && (wr_tag[8:4] == 5'd0 || wr_tag[8:4] > 5'd8);
        else
            take_select <= take_change && next_column == take_column_j;
        take_fill <= wr_tag[11:10] == K_FILL;
        take_device <= wr_tag[2];
        take_complement <= wr_tag[0];
    end

    // word of each phase
    always_ff @(posedge clk) begin
        if (rst) begin
            wr_data <= '0;
            wr_mask <= 2'b11;
        end else if (take_q) begin
            case (take_phase)
                3'd1: begin
                    wr_data <= take_walking;
                    wr_mask <= 2'b00;
                end
                3'd2: begin
                    wr_data <= set_value({take_place, take_column}) ^ {64{take_select}};
                    wr_mask <= 2'b00;
                end
                3'd3: begin
                    if (take_fill) begin
                        wr_data <= 64'd0;
                        wr_mask <= 2'b00;
                    end else begin
                        wr_data <= '1;
                        wr_mask <= take_column != 8'd0 ? 2'b11 : (take_device ? 2'b10 : 2'b01);
                    end
                end
                default: begin
                    wr_data <= take_random ^ {64{take_complement}};
                    wr_mask <= 2'b00;
                end
            endcase
        end
    end

    // Read words: registered as they arrive, then placed by local counters
    logic        read_q, place_q;
    logic [2:0]  place_phase;
    logic [7:0]  column_count, place_column;
    logic [6:0]  read_tag;
    logic [3:0]  read_row_j;
    logic [7:0]  read_column_j;
    logic [11:0] array_row, place_row;
    logic [1:0]  array_bank, place_bank;
    logic [63:0] read_word, place_word, place_random, read_sequence;
    logic [13:0] place_test_row;
    logic        place_in_row, place_flip, place_device, place_complement;
    logic        place_column_zero, place_column_power;
    logic [63:0] place_walking;

    always_ff @(posedge clk) begin
        if (rst)
            read_q <= 1'b0;
        else
            read_q <= rd_valid && owner;
        read_tag <= rd_tag[6:0];
        read_row_j <= row_of_index(rd_tag[8:4]);
        read_column_j <= column_of_index(rd_tag[8:4]);
        read_word <= rd_data;
    end

    always_ff @(posedge clk) begin
        if (rst || state == S_TAKE) begin
            place_q <= 1'b0;
            column_count <= '0;
            array_bank <= '0;
            array_row <= '0;
            read_sequence <= SEED;
        end else begin
            place_q <= read_q;
            if (read_q) begin
                column_count <= column_count == 8'(BURST - 1) ? 8'd0 : column_count + 1'b1;
                if (phase == 3'd4 && column_count == 8'(BURST - 1)) begin
                    array_bank <= array_bank + 1'b1;
                    if (array_bank == 2'd3)
                        array_row <= array_row + 1'b1;
                end
            end
            if (read_restart) begin
                array_bank <= '0;
                array_row <= '0;
                read_sequence <= SEED;
            end else if (read_q && phase == 3'd4) begin
                read_sequence <= xorshift(read_sequence);
            end
        end
        place_phase <= phase;
        place_column <= column_count;
        place_word <= read_word;
        place_random <= read_sequence;
        place_bank <= array_bank;
        place_row <= array_row;
        place_test_row <= test_row(read_tag[3:0]);
        place_column_zero <= column_count == 8'd0;
        place_column_power <= (column_count & (column_count - 8'd1)) == 8'd0;
        place_flip <= read_tag[3:0] == read_row_j && column_count == read_column_j;
        place_in_row <= read_tag[3:0] == 4'd0;
        place_walking <= walking(read_tag[6:0]);
        place_device <= read_tag[2];
        place_complement <= read_tag[0];
    end

    // expected word, compare enable and word address
    logic        check_q;
    logic [63:0] check_word, check_expected;
    logic [21:0] check_address;

    always_ff @(posedge clk) begin
        if (rst) begin
            check_q <= 1'b0;
        end else begin
            case (place_phase)
                3'd1: check_q <= place_q && place_column_zero;
                3'd2: check_q <= place_q && (place_column_zero || (place_in_row && place_column_power));
                3'd3: check_q <= place_q && place_column_zero;
                default: check_q <= place_q;
            endcase
        end
        check_word <= place_word;
        case (place_phase)
            3'd1: begin
                check_expected <= place_walking;
                check_address <= '0;
            end
            3'd2: begin
                check_expected <= set_value({place_test_row, place_column}) ^ {64{place_flip}};
                check_address <= {place_test_row, place_column};
            end
            3'd3: begin
                check_expected <= place_device ? 64'h0000_0000_FFFF_FFFF : 64'hFFFF_FFFF_0000_0000;
                check_address <= '0;
            end
            default: begin
                check_expected <= place_random ^ {64{place_complement}};
                check_address <= {place_bank, place_row, place_column};
            end
        endcase
    end

    // difference, then its OR in two registered steps
    logic        differ_q, reduce_q, fail_q;
    logic [63:0] difference, reduce_difference, fail_difference;
    logic [21:0] differ_address, reduce_address, fail_address;
    logic [15:0] partial;

    always_ff @(posedge clk) begin
        if (rst) begin
            differ_q <= 1'b0;
            reduce_q <= 1'b0;
            fail_q <= 1'b0;
        end else begin
            differ_q <= check_q;
            reduce_q <= differ_q;
            fail_q <= reduce_q && partial != 16'd0;
        end
        difference <= check_word ^ check_expected;
        differ_address <= check_address;
        for (int i = 0; i < 16; i++)
            partial[i] <= |difference[4*i +: 4];
        reduce_difference <= difference;
        reduce_address <= differ_address;
        fail_difference <= reduce_difference;
        fail_address <= reduce_address;
    end

    assign pipe_busy = read_q || place_q || check_q || differ_q || reduce_q || fail_q;

    // The drain conditions hold once reached, so they are judged a cycle
    // late from a register. A stale value after leaving S_DRAIN is never
    // used, because the next S_DRAIN starts after at least one S_RUN cycle.
    always_ff @(posedge clk) begin
        if (rst)
            drained <= 1'b0;
        else
            drained <= state == S_DRAIN && !req_valid && guard == 2'd0 && idle_q && !pipe_busy;
    end

    // clear the phase results a cycle after a start or a phase change
    always_ff @(posedge clk) begin
        if (rst)
            clear_results <= 1'b1;
        else
            clear_results <= (state == S_IDLE && start)
                             || (state == S_DRAIN && drained && !stop && !failed && phase != 3'd4);
    end

    // count, first address and mask of the phase, frozen once a test ends
    always_ff @(posedge clk) begin
        if (rst || clear_results) begin
            errors <= '0;
            failed <= 1'b0;
            first_address <= '0;
            fail_mask <= '0;
        end else if (fail_q && busy && !ended && !stop) begin
            if (errors != 16'hFFFF)
                errors <= errors + 1'b1;
            failed <= 1'b1;
            if (!failed)
                first_address <= fail_address;
            fail_mask <= fail_mask | fail_difference;
        end
    end

    assign result = {valid, phase, ended, pass, done, busy, errors, first_address, fail_mask};

endmodule
