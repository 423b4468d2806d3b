// CSI-2 byte to sclk gearbox

module ks_csi_gearbox (
    input  logic        clk_byte,
    input  logic        rst_byte,
    input  logic        rst_link,
    input  logic [47:0] lane_word,
    output logic        link_ready,
    output logic        overflow,

    input  logic        sclk,
    input  logic        rst_sclk,
    output logic [19:0] hs_bits,
    output logic [4:0]  hs_off,
    output logic [4:0]  lp_p,
    output logic [4:0]  lp_n,
    output logic [4:0]  lp_off,
    output logic        underflow
);

    localparam logic [4:0] START_FILL = 5'd6;
    localparam logic [4:0] LOW_FILL = 5'd2;

    function automatic logic [4:0] to_gray(input logic [4:0] value);
        return value ^ (value >> 1);
    endfunction

    function automatic logic [4:0] from_gray(input logic [4:0] gray);
        logic [4:0] value;
        value[4] = gray[4];
        for (int i = 3; i >= 0; i--)
            value[i] = value[i+1] ^ gray[i];
        return value;
    endfunction

    // Reset both sides as a unit. Bridge outputs other than the ones below
    // are left open. The bridge takes the link's own copy of the byte reset,
    // which holds the port's value in every cycle, so that the link ready
    // starts beside the gearbox. The full flag clears on the port's copy, to
    // share its reset net with the sequencer's.
    logic wr_req, wr_ack, wr_run, wr_clear, wr_sample, wr_ready_now;
    logic rd_req, rd_ack, rd_run, rd_clear, rd_sample, rd_ready;

    /* verilator lint_off PINMISSING */
    ks_reset_bridge wr_bridge (
        .clk(clk_byte), .rst(rst_link),
        .peer_req(rd_req), .peer_ack(rd_ack), .peer_run(rd_run),
        .req(wr_req), .ack(wr_ack), .run(wr_run),
        .clear(wr_clear), .sample(wr_sample), .ready(wr_ready_now)
    );

    ks_reset_bridge rd_bridge (
        .clk(sclk), .rst(rst_sclk),
        .peer_req(wr_req), .peer_ack(wr_ack), .peer_run(wr_run),
        .req(rd_req), .ack(rd_ack), .run(rd_run),
        .clear(rd_clear), .sample(rd_sample), .ready(rd_ready)
    );
    /* verilator lint_on PINMISSING */

    logic [47:0] memory [16];

    // Write one word every byte cycle once both sides are out of reset
    logic [4:0] wr_ptr, wr_gray, rd_gray, rd_gray_at_wr, rd_ptr_at_wr, wr_used;

    // The write side and the port take the bridge's ready through one
    // register, so both still see it in the same cycle, one byte cycle after
    // the bridge forms it. The ready is a level that the handshake raises
    // some cycles after both resets end, and a reset that drops it holds for
    // at least two cycles, so the extra cycle only lengthens the handshake.
    // Without the register, the route from the bridge to the ready gate and
    // the route on from the gate to the port's logic both fell inside the
    // byte cycle of the port's longest cone (sequencer, scheduler, line SRAM
    // read issue). Every ECP5 flip-flop holds 0 after configuration, and the
    // state below says so, as the bridge's do.
    /* verilator lint_off PROCASSINIT */
    logic wr_ready = 1'b0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge clk_byte)
        wr_ready <= wr_ready_now;

    assign link_ready = wr_ready;

    always_ff @(posedge clk_byte) begin
        if (wr_ready)
            memory[wr_ptr[3:0]] <= lane_word;
    end

    always_ff @(posedge clk_byte) begin
        if (wr_clear) begin
            wr_ptr <= '0;
            wr_gray <= '0;
        end else if (wr_ready) begin
            wr_ptr <= wr_ptr + 1'b1;
            wr_gray <= to_gray(wr_ptr + 1'b1);
        end
    end

    ks_sync #(.WIDTH(5)) rd_gray_sync (
        .clk(clk_byte), .clear(!wr_sample), .d(rd_gray), .q(rd_gray_at_wr)
    );

    // Flag a full FIFO a few cycles late, which is enough for a word count
    // that never moves while the clocks hold their ratio.
    always_ff @(posedge clk_byte) begin
        if (rst_byte || !wr_ready) begin
            rd_ptr_at_wr <= '0;
            wr_used <= '0;
            overflow <= 1'b0;
        end else begin
            rd_ptr_at_wr <= from_gray(rd_gray_at_wr);
            wr_used <= wr_ptr - rd_ptr_at_wr;
            overflow <= wr_used >= 5'd16;
        end
    end

    // Measure the fill over two pipeline stages
    logic [4:0] rd_ptr, wr_gray_at_rd, wr_ptr_at_rd, fill;

    ks_sync #(.WIDTH(5)) wr_gray_sync (
        .clk(sclk), .clear(!rd_sample), .d(wr_gray), .q(wr_gray_at_rd)
    );

    always_ff @(posedge sclk) begin
        if (rst_sclk || !rd_ready) begin
            wr_ptr_at_rd <= '0;
            fill <= '0;
        end else begin
            wr_ptr_at_rd <= from_gray(wr_gray_at_rd);
            fill <= wr_ptr_at_rd - rd_ptr;
        end
    end

    // Read one word every second sclk cycle once six words are in. Both
    // clocks come from the same crystal at exactly two to one, so the fill
    // stays put and a stale fill is good enough to catch an underflow.
    logic running, half, rd_en;
    logic [47:0] word;

    assign rd_en = running && !half;

    always_ff @(posedge sclk) begin
        if (rd_clear) begin
            rd_ptr <= '0;
            rd_gray <= '0;
        end else if (rd_en) begin
            rd_ptr <= rd_ptr + 1'b1;
            rd_gray <= to_gray(rd_ptr + 1'b1);
        end
    end

    always_ff @(posedge sclk) begin
        if (rst_sclk || !rd_ready) begin
            running   <= 1'b0;
            half      <= 1'b0;
            underflow <= 1'b0;
        end else begin
            underflow <= running && fill < LOW_FILL;
            if (!running) begin
                running <= fill >= START_FILL;
                half    <= 1'b0;
            end else if (fill < LOW_FILL) begin
                running <= 1'b0;
                half    <= 1'b0;
            end else
                half <= !half;
        end
    end

    // Hold the word for both halves, LP-11 while stopped
    always_ff @(posedge sclk) begin
        if (rst_sclk || !rd_ready)
            word <= {4'b1100, {4{3'b110, 8'h00}}};
        else if (rd_en)
            word <= memory[rd_ptr[3:0]];
        else if (!running)
            word <= {4'b1100, {4{3'b110, 8'h00}}};
    end

    // Send the low nibble first, bit 0 on D0
    logic fresh;

    // Power up in LP-11 on every lane. The I/O cell registers behind these
    // have no reset and take their first value at the first sclk edge, before
    // the reset below has acted.
    initial begin
        lp_p = '1;
        lp_n = '1;
        lp_off = '0;
    end

    always_ff @(posedge sclk) begin
        if (rst_sclk) begin
            fresh   <= 1'b0;
            hs_bits <= '0;
            hs_off  <= '1;
            lp_p    <= '1;
            lp_n    <= '1;
            lp_off  <= '0;
        end else begin
            fresh <= rd_en;
            for (int lane = 0; lane < 4; lane++) begin
                hs_bits[4*lane +: 4] <= fresh ? word[11*lane +: 4] : word[11*lane+4 +: 4];
                hs_off[lane] <= !word[11*lane+8];
                lp_off[lane] <= word[11*lane+8];
                lp_p[lane]   <= word[11*lane+9];
                lp_n[lane]   <= word[11*lane+10];
            end
            hs_bits[19:16] <= word[45] ? 4'b0101 : 4'b0000;
            hs_off[4] <= !word[44];
            lp_off[4] <= word[44];
            lp_p[4]   <= word[46];
            lp_n[4]   <= word[47];
        end
    end

endmodule
