// SDRAM controller

module ks_sdram_ctrl #(
    parameter int BURST = 160,
    parameter int INIT_CYCLES = 27000,
    parameter int REFRESH_INTERVAL = 1700,
    parameter int READ_CAPTURE = 5,
    parameter int READ_TO_WRITE = 5,
    parameter int TAG_WIDTH = 2
) (
    input  logic                 clk,
    input  logic                 rst,
    output logic                 ready,
    output logic                 idle,

    input  logic                 req_valid,
    output logic                 req_ready,
    input  logic                 req_write,
    input  logic [1:0]           req_bank,
    input  logic [11:0]          req_row,
    input  logic [TAG_WIDTH-1:0] req_tag,

    output logic                 wr_take,
    output logic [TAG_WIDTH-1:0] wr_tag,
    output logic                 wr_first,
    input  logic [63:0]          wr_data,
    input  logic [1:0]           wr_mask,

    output logic                 rd_valid,
    output logic [TAG_WIDTH-1:0] rd_tag,
    output logic [63:0]          rd_data,

    output logic                 cke,
    output logic                 cs_n,
    output logic                 ras_n,
    output logic                 cas_n,
    output logic                 we_n,
    output logic [1:0]           ba,
    output logic [11:0]          a,
    output logic [1:0]           dqm,
    output logic [63:0]          dq_out,
    output logic                 dq_drive,
    input  logic [63:0]          dq_in
);

    // device timing in cycles
    localparam int T_RCD = 3;
    localparam int T_RP = 3;
    localparam int T_RC = 9;
    localparam int T_RFC = 9;
    localparam int T_RRD = 2;
    localparam int T_MRD = 2;
    localparam logic [11:0] MODE = 12'h037;

    // commands as {cs_n, ras_n, cas_n, we_n}
    localparam logic [3:0] C_NOP = 4'b0111;
    localparam logic [3:0] C_ACT = 4'b0011;
    localparam logic [3:0] C_READ = 4'b0101;
    localparam logic [3:0] C_WRITE = 4'b0100;
    localparam logic [3:0] C_BST = 4'b0110;
    localparam logic [3:0] C_PRE = 4'b0010;
    localparam logic [3:0] C_REF = 4'b0001;
    localparam logic [3:0] C_MODE = 4'b0000;
    localparam logic [3:0] C_INHIBIT = 4'b1111;

    localparam logic [2:0] S_WAIT = 3'd0;
    localparam logic [2:0] S_PRECHARGE = 3'd1;
    localparam logic [2:0] S_REFRESH_1 = 3'd2;
    localparam logic [2:0] S_REFRESH_2 = 3'd3;
    localparam logic [2:0] S_MODE = 3'd4;
    localparam logic [2:0] S_RUN = 3'd5;

    localparam int COUNT_BITS = $clog2(BURST + 1);
    localparam int INIT_BITS = $clog2(INIT_CYCLES + 1);
    localparam int REFRESH_BITS = $clog2(REFRESH_INTERVAL + 1);
    localparam int TURN_BITS = $clog2(READ_TO_WRITE + 1);
    localparam int CAPTURE_DELAY = READ_CAPTURE + 1;

    // initialization
    logic [2:0]           state;
    logic [INIT_BITS-1:0] init_count;
    logic                 init_zero;

    // bank table
    logic [3:0] open;
    logic [3:0] since_act [4];
    logic [1:0] since_pre [4];
    logic [1:0] since_any_act;
    logic [3:0] since_ref;
    logic [3:0] bank_idle;
    logic       activate_gap, refresh_gap, activate_ok;

    // burst in transfer, next burst, bank to close
    logic                  current_valid, current_write;
    logic [1:0]            current_bank;
    logic [TAG_WIDTH-1:0]  current_tag;
    logic [COUNT_BITS-1:0] current_count;
    logic                  next_valid, next_write, next_open;
    logic [1:0]            next_bank;
    logic [11:0]           next_row;
    logic [TAG_WIDTH-1:0]  next_tag;
    logic                  close_valid;
    logic [1:0]            close_bank;
    logic [TURN_BITS-1:0]  since_read_end;

    // refresh
    logic [REFRESH_BITS-1:0] refresh_timer;
    logic                    refresh_due;

    // decision of this cycle
    logic [3:0]           command;
    logic [1:0]           command_bank;
    logic [11:0]          command_address;
    logic                 end_slot, next_ready, start, any_open, all_precharged;
    logic                 do_precharge, do_activate, do_refresh;
    logic                 write_word, read_word;
    logic [TAG_WIDTH-1:0] word_tag;
    logic [1:0]           next_wait;

    assign req_ready = ready && !next_valid;

    // The end slot and the next burst's tRCD come from registers set a
    // cycle ahead, so the command choice starts from flip-flops.
    assign next_ready = next_open && next_wait == 2'd0;

    always_comb begin
        any_open = |open;
        all_precharged = 1'b1;
        for (int b = 0; b < 4; b++)
            if (since_pre[b] != 2'(T_RP))
                all_precharged = 1'b0;

        // pick this cycle's command, in priority order: end slot, PRECHARGE,
        // column command, ACTIVE, AUTO REFRESH
        start = 1'b0;
        do_precharge = 1'b0;
        do_activate = 1'b0;
        do_refresh = 1'b0;
        if (ready && end_slot) begin
            start = next_ready && !(!current_write && next_write);
        end else if (ready && close_valid) begin
            // tRAS holds: the ACTIVE came at least tRCD + BURST + 1 cycles ago
            do_precharge = 1'b1;
        end else if (ready) begin
            // An ACTIVE needs next_open low and a refresh every bank closed,
            // so at most one of these three holds.
            start = next_ready && !current_valid
                    && (!next_write || since_read_end == TURN_BITS'(READ_TO_WRITE));
            do_activate = activate_ok && !next_open && !refresh_due && activate_gap && refresh_gap;
            do_refresh = refresh_due && !current_valid && !any_open
                         && since_ref == 4'(T_RFC) && all_precharged;
        end

        // encode it, the next burst's column command ending the one before
        command = C_NOP;
        command_bank = 2'd0;
        command_address = 12'd0;
        if (!ready) begin
            if (state == S_WAIT) begin
                command = C_INHIBIT;
            end else if (init_zero && state != S_RUN) begin
                case (state)
                    S_PRECHARGE: begin
                        command = C_PRE;
                        command_address = 12'h400;
                    end
                    S_REFRESH_1, S_REFRESH_2: command = C_REF;
                    default: begin
                        command = C_MODE;
                        command_address = MODE;
                    end
                endcase
            end
        end else if (start) begin
            command = next_write ? C_WRITE : C_READ;
            command_bank = next_bank;
        end else if (end_slot) begin
            command = C_BST;
        end else if (do_precharge) begin
            command = C_PRE;
            command_bank = close_bank;
        end else if (do_activate) begin
            command = C_ACT;
            command_bank = next_bank;
        end else if (do_refresh) begin
            command = C_REF;
        end

        // An ACTIVE needs next_open low and a column command needs it high, so
        // the row is chosen without waiting for the column decision.
        if (ready && do_activate)
            command_address = next_row;

        // words of this cycle
        if (start) begin
            write_word = next_write;
            read_word = !next_write;
            word_tag = next_tag;
        end else begin
            write_word = current_valid && !end_slot && current_write;
            read_word = current_valid && !end_slot && !current_write;
            word_tag = current_tag;
        end
    end

    // initialization sequence
    always_ff @(posedge clk) begin
        if (rst) begin
            state <= S_WAIT;
            init_count <= INIT_BITS'(INIT_CYCLES);
            init_zero <= INIT_CYCLES == 0;
            ready <= 1'b0;
        end else begin
            // track the zero count a cycle ahead, the reloads being nonzero
            init_zero <= init_count == INIT_BITS'(1)
                         || (init_zero && (state == S_WAIT || state == S_RUN));
            if (init_count != '0)
                init_count <= init_count - 1'b1;
            if (init_zero) begin
                case (state)
                    S_WAIT: begin
                        state <= S_PRECHARGE;
                    end
                    S_PRECHARGE: begin
                        state <= S_REFRESH_1;
                        init_count <= INIT_BITS'(T_RP - 1);
                    end
                    S_REFRESH_1: begin
                        state <= S_REFRESH_2;
                        init_count <= INIT_BITS'(T_RFC - 1);
                    end
                    S_REFRESH_2: begin
                        state <= S_MODE;
                        init_count <= INIT_BITS'(T_RFC - 1);
                    end
                    S_MODE: begin
                        state <= S_RUN;
                        init_count <= INIT_BITS'(T_MRD - 1);
                    end
                    default: begin
                        ready <= 1'b1;
                    end
                endcase
            end
        end
    end

    // bank table and timers
    logic       init_precharge, init_refresh;
    logic [3:0] activate_bank, precharge_bank;

    assign init_precharge = !ready && state == S_PRECHARGE && init_zero;
    assign init_refresh = !ready && (state == S_REFRESH_1 || state == S_REFRESH_2)
                          && init_zero;

    always_comb begin
        activate_bank = '0;
        precharge_bank = '0;
        if (do_activate)
            activate_bank[next_bank] = 1'b1;
        if (do_precharge)
            precharge_bank[close_bank] = 1'b1;
        if (init_precharge)
            precharge_bank = 4'hf;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            open <= '0;
            for (int b = 0; b < 4; b++) begin
                since_act[b] <= 4'(T_RC);
                since_pre[b] <= 2'(T_RP);
            end
            since_any_act <= 2'(T_RRD);
            since_ref <= 4'(T_RFC);
        end else begin
            for (int b = 0; b < 4; b++) begin
                if (activate_bank[b]) begin
                    open[b] <= 1'b1;
                    since_act[b] <= 4'd1;
                end else if (since_act[b] != 4'(T_RC)) begin
                    since_act[b] <= since_act[b] + 1'b1;
                end
                if (precharge_bank[b]) begin
                    open[b] <= 1'b0;
                    since_pre[b] <= 2'd1;
                end else if (since_pre[b] != 2'(T_RP)) begin
                    since_pre[b] <= since_pre[b] + 1'b1;
                end
            end
            if (do_activate)
                since_any_act <= 2'd1;
            else if (since_any_act != 2'(T_RRD))
                since_any_act <= since_any_act + 1'b1;
            if (do_refresh || init_refresh)
                since_ref <= 4'd1;
            else if (since_ref != 4'(T_RFC))
                since_ref <= since_ref + 1'b1;
        end
    end

    // The ACTIVE conditions are registered from the next values of the
    // bank table and timers, so they are exact and the bank choice starts
    // from flip-flops.
    always_ff @(posedge clk) begin
        if (rst) begin
            bank_idle <= '1;
            activate_gap <= 1'b1;
            refresh_gap <= 1'b1;
            activate_ok <= 1'b0;
        end else begin
            for (int b = 0; b < 4; b++)
                bank_idle[b] <= !activate_bank[b] && !precharge_bank[b] && !open[b]
                                && since_pre[b] >= 2'(T_RP - 1) && since_act[b] >= 4'(T_RC - 1);
            activate_gap <= !do_activate && since_any_act >= 2'(T_RRD - 1);
            refresh_gap <= !(do_refresh || init_refresh) && since_ref >= 4'(T_RFC - 1);

            // Select the next burst's bank a cycle early, so the ACTIVE
            // decision and the command address start from flip-flops. The
            // late view can only be wrong in the cycle after its own ACTIVE,
            // which next_open masks, and it delays an ACTIVE by one cycle.
            activate_ok <= next_valid && !next_open && bank_idle[next_bank];
        end
    end

    // bursts
    always_ff @(posedge clk) begin
        if (rst) begin
            current_valid <= 1'b0;
            current_write <= 1'b0;
            current_bank <= '0;
            current_tag <= '0;
            current_count <= '0;
            end_slot <= 1'b0;
            next_valid <= 1'b0;
            next_write <= 1'b0;
            next_open <= 1'b0;
            next_wait <= '0;
            next_bank <= '0;
            next_row <= '0;
            next_tag <= '0;
            close_valid <= 1'b0;
            close_bank <= '0;
            since_read_end <= TURN_BITS'(READ_TO_WRITE);
        end else begin
            if (since_read_end != TURN_BITS'(READ_TO_WRITE))
                since_read_end <= since_read_end + 1'b1;
            if (next_wait != 2'd0)
                next_wait <= next_wait - 1'b1;

            // finish the burst in transfer
            end_slot <= current_valid && !end_slot && !start
                        && current_count == COUNT_BITS'(BURST - 1);
            if (end_slot) begin
                current_valid <= 1'b0;
                close_valid <= 1'b1;
                close_bank <= current_bank;
                if (!current_write)
                    since_read_end <= TURN_BITS'(1);
            end else if (current_valid) begin
                current_count <= current_count + 1'b1;
            end
            if (do_precharge)
                close_valid <= 1'b0;

            // move the next burst into transfer
            if (start) begin
                current_valid <= 1'b1;
                current_write <= next_write;
                current_bank <= next_bank;
                current_tag <= next_tag;
                current_count <= COUNT_BITS'(1);
                end_slot <= BURST == 1;
                next_valid <= 1'b0;
                next_open <= 1'b0;
            end
            if (do_activate) begin
                next_open <= 1'b1;
                next_wait <= 2'(T_RCD - 1);
            end

            // take a new burst into the next slot
            if (req_valid && req_ready) begin
                next_valid <= 1'b1;
                next_write <= req_write;
                next_bank <= req_bank;
                next_row <= req_row;
                next_tag <= req_tag;
                next_open <= 1'b0;
            end
        end
    end

    // refresh timer
    always_ff @(posedge clk) begin
        if (rst || !ready || do_refresh)
            refresh_timer <= '0;
        else if (refresh_timer != REFRESH_BITS'(REFRESH_INTERVAL))
            refresh_timer <= refresh_timer + 1'b1;
    end

    // The refresh request is formed as plain logic, so that its flip-flop
    // takes its data from a LUT and is packed with it beside the command
    // choice. Written with the timer's enable and reset, it had a constant
    // data input, was packed alone, and the placer put it across the die
    // from the command choice that reads it.
    logic refresh_due_next;

    assign refresh_due_next = !rst && ready && !do_refresh
                              && (refresh_due || refresh_timer == REFRESH_BITS'(REFRESH_INTERVAL));

    always_ff @(posedge clk)
        refresh_due <= refresh_due_next;

    // Three stage registers before the outputs: a write word is taken in
    // the first and arrives from the field store, registered, in the third.
    logic [3:0]           command_s [3];
    logic [1:0]           bank_s [3];
    logic [11:0]          address_s [3];
    logic [2:0]           write_s, read_s, masked_s;
    logic                 first_s;
    logic [TAG_WIDTH-1:0] tag_s [3];

    always_ff @(posedge clk) begin
        if (rst) begin
            for (int i = 0; i < 3; i++) begin
                command_s[i] <= C_INHIBIT;
                bank_s[i] <= '0;
                address_s[i] <= '0;
                tag_s[i] <= '0;
            end
            write_s <= '0;
            read_s <= '0;
            masked_s <= '1;
            first_s <= 1'b0;
        end else begin
            command_s[0] <= command;
            bank_s[0] <= command_bank;
            address_s[0] <= command_address;
            tag_s[0] <= word_tag;
            for (int i = 1; i < 3; i++) begin
                command_s[i] <= command_s[i-1];
                bank_s[i] <= bank_s[i-1];
                address_s[i] <= address_s[i-1];
                tag_s[i] <= tag_s[i-1];
            end
            write_s <= {write_s[1:0], write_word};
            read_s <= {read_s[1:0], read_word};
            masked_s <= {masked_s[1:0], !ready};
            first_s <= start;
        end
    end

    assign wr_take = write_s[0];
    assign wr_first = first_s;
    assign wr_tag = tag_s[0];

    // output registers
    always_ff @(posedge clk) begin
        if (rst) begin
            cke <= 1'b0;
            {cs_n, ras_n, cas_n, we_n} <= C_INHIBIT;
            ba <= '0;
            a <= '0;
            dqm <= 2'b11;
            dq_drive <= 1'b0;
        end else begin
            cke <= 1'b1;
            {cs_n, ras_n, cas_n, we_n} <= command_s[2];
            ba <= bank_s[2];
            a <= address_s[2];
            dqm <= {2{masked_s[2]}} | (write_s[2] ? wr_mask : 2'b00);
            dq_drive <= write_s[2];
        end
    end

    always_ff @(posedge clk)
        if (write_s[2])
            dq_out <= wr_data;

    // read words reach dq_in READ_CAPTURE cycles after the output register
    logic [CAPTURE_DELAY-1:0] capture_valid;
    logic [TAG_WIDTH-1:0]     capture_tag [CAPTURE_DELAY];

    always_ff @(posedge clk) begin
        if (rst)
            capture_valid <= '0;
        else
            capture_valid <= {capture_valid[CAPTURE_DELAY-2:0], read_s[2]};
        capture_tag[0] <= tag_s[2];
        for (int i = 1; i < CAPTURE_DELAY; i++)
            capture_tag[i] <= capture_tag[i-1];
    end

    assign rd_valid = capture_valid[CAPTURE_DELAY-1];

    // nothing held and no word left in flight
    assign idle = ready && !next_valid && !current_valid && write_s == '0 && read_s == '0
                  && capture_valid == '0;
    assign rd_tag = capture_tag[CAPTURE_DELAY-1];
    assign rd_data = dq_in;

endmodule
