// CSI-2 port I/O cells

module ks_csi_phy (
    input  logic        sclk,
    input  logic        eclk,
    input  logic        rst_sclk,
    input  logic        sclk_90,
    input  logic        eclk_90,

    input  logic [19:0] hs_bits,
    input  logic [4:0]  hs_off,
    input  logic [4:0]  lp_p,
    input  logic [4:0]  lp_n,
    input  logic [4:0]  lp_off,

    output logic [4:0]  hs_pad,
    output logic [4:0]  lp_p_pad,
    output logic [4:0]  lp_n_pad
);

    // Keep the enables and LP levels in the I/O flip-flops so every lane
    // switches with the same clock-to-pad delay. The keep on each block stops
    // the two LP enables of a lane from merging into one flip-flop, which
    // could then not be placed in both pins.
    // Power the data lanes up in LP-11, as the clock lane does, so that a
    // receiver never sees them leave the stop state before sclk runs.
    (* syn_useioff = 1, ioff_dir = "output" *) logic [3:0] hs_off_q;
    /* verilator lint_off PROCASSINIT */
    (* syn_useioff = 1, ioff_dir = "output" *) logic [3:0] lp_p_q = '1;
    (* syn_useioff = 1, ioff_dir = "output" *) logic [3:0] lp_n_q = '1;
    (* syn_useioff = 1, ioff_dir = "output" *) logic [3:0] lp_p_off_q = '0;
    (* syn_useioff = 1, ioff_dir = "output" *) logic [3:0] lp_n_off_q = '0;
    /* verilator lint_on PROCASSINIT */

    (* keep *) always_ff @(posedge sclk) begin
        if (rst_sclk)
            hs_off_q <= '1;
        else
            hs_off_q <= hs_off[3:0];
    end

    // Leave the LP flip-flops without reset. The two registers of a pin share
    // one reset input, and resets to different values gave them different
    // reset nets, which nextpnr rejects. Their inputs are reset a cycle
    // earlier in the gearbox.
    (* keep *) always_ff @(posedge sclk) lp_p_q <= lp_p[3:0];
    (* keep *) always_ff @(posedge sclk) lp_n_q <= lp_n[3:0];
    (* keep *) always_ff @(posedge sclk) lp_p_off_q <= lp_off[3:0];
    (* keep *) always_ff @(posedge sclk) lp_n_off_q <= lp_off[3:0];

    // Data lanes
    logic [3:0] serial;

    for (genvar lane = 0; lane < 4; lane++) begin : g_data
        ODDRX2F serializer (
            .SCLK(sclk), .ECLK(eclk), .RST(rst_sclk),
            .D0(hs_bits[4*lane]), .D1(hs_bits[4*lane+1]),
            .D2(hs_bits[4*lane+2]), .D3(hs_bits[4*lane+3]),
            .Q(serial[lane])
        );

        OBZ hs_buffer (.I(serial[lane]), .T(hs_off_q[lane]), .O(hs_pad[lane]));
        OBZ lp_p_buffer (.I(lp_p_q[lane]), .T(lp_p_off_q[lane]), .O(lp_p_pad[lane]));
        OBZ lp_n_buffer (.I(lp_n_q[lane]), .T(lp_n_off_q[lane]), .O(lp_n_pad[lane]));
    end

    // Move the clock lane into sclk_90 through falling-edge registers. After
    // ks_eclk_start has aligned the dividers, sclk_90 rises a quarter eclk
    // period after sclk, so a launch on the falling sclk edge leaves 4.2 ns
    // of setup and 2.5 ns of hold at the sclk_90 registers. The whole clock
    // lane, LP levels included, moves together, so its own LP and HS timing
    // is unchanged. The registers power up at their reset values, because the
    // falling-edge stage delays the first reset by a cycle.
    /* verilator lint_off PROCASSINIT */
    logic       clock_reset_rise = 1'b1;
    logic       clock_reset_fall = 1'b1, clock_off_fall = 1'b1, clock_lp_off_fall = 1'b0;
    logic       clock_lp_p_fall = 1'b1, clock_lp_n_fall = 1'b1;
    logic [3:0] clock_bits_fall = 4'b0000;

    // Retime the reset on a rising edge first. The reset comes from the
    // synchronizer beside the control block, and straight into the
    // falling-edge stage that route had only half a period.
    (* keep *) always_ff @(posedge sclk)
        clock_reset_rise <= rst_sclk;

    always_ff @(negedge sclk) begin
        clock_reset_fall  <= clock_reset_rise;
        clock_bits_fall   <= hs_bits[19:16];
        clock_off_fall    <= hs_off[4];
        clock_lp_p_fall   <= lp_p[4];
        clock_lp_n_fall   <= lp_n[4];
        clock_lp_off_fall <= lp_off[4];
    end

    (* syn_useioff = 1, ioff_dir = "output" *) logic clock_off_q = 1'b1;
    (* syn_useioff = 1, ioff_dir = "output" *) logic clock_lp_p_q = 1'b1;
    (* syn_useioff = 1, ioff_dir = "output" *) logic clock_lp_n_q = 1'b1;
    (* syn_useioff = 1, ioff_dir = "output" *) logic clock_lp_p_off_q = 1'b0;
    (* syn_useioff = 1, ioff_dir = "output" *) logic clock_lp_n_off_q = 1'b0;
    /* verilator lint_on PROCASSINIT */

    (* keep *) always_ff @(posedge sclk_90) begin
        if (clock_reset_fall)
            clock_off_q <= 1'b1;
        else
            clock_off_q <= clock_off_fall;
    end

    (* keep *) always_ff @(posedge sclk_90) clock_lp_p_q <= clock_lp_p_fall;
    (* keep *) always_ff @(posedge sclk_90) clock_lp_n_q <= clock_lp_n_fall;
    (* keep *) always_ff @(posedge sclk_90) clock_lp_p_off_q <= clock_lp_off_fall;
    (* keep *) always_ff @(posedge sclk_90) clock_lp_n_off_q <= clock_lp_off_fall;

    // Clock lane
    logic clock_serial;

    ODDRX2F clock_serializer (
        .SCLK(sclk_90), .ECLK(eclk_90), .RST(clock_reset_fall),
        .D0(clock_bits_fall[0]), .D1(clock_bits_fall[1]), .D2(clock_bits_fall[2]), .D3(clock_bits_fall[3]),
        .Q(clock_serial)
    );

    OBZ clock_buffer (.I(clock_serial), .T(clock_off_q), .O(hs_pad[4]));
    OBZ clock_lp_p_buffer (.I(clock_lp_p_q), .T(clock_lp_p_off_q), .O(lp_p_pad[4]));
    OBZ clock_lp_n_buffer (.I(clock_lp_n_q), .T(clock_lp_n_off_q), .O(lp_n_pad[4]));

endmodule
