// SDRAM I/O cells

module ks_io_sdram (
    input  logic        clk_mem,
    input  logic        clk_sdram,
    input  logic        cause_mem,

    input  logic        cke,
    input  logic        cs_n,
    input  logic        ras_n,
    input  logic        cas_n,
    input  logic        we_n,
    input  logic [1:0]  ba,
    input  logic [11:0] a,
    input  logic [1:0]  dqm,
    input  logic [63:0] dq_out,
    input  logic        dq_drive,
    output logic [63:0] dq_in,

    output logic [1:0]  sdram_clk,
    output logic        sdram_cke,
    output logic        sdram_cs_n,
    output logic        sdram_ras_n,
    output logic        sdram_cas_n,
    output logic        sdram_we_n,
    output logic [1:0]  sdram_ba,
    output logic [11:0] sdram_a,
    output logic [1:0]  sdram_dqm,
    inout  wire  [63:0] sdram_dq
);

    // Register every output twice in the fabric before its I/O register.
    // The pins sit on three edges of the die, with bank 8 in the bottom
    // corner opposite the field store, and one stage still left 5.6 ns of
    // route on the way there. The stages add two cycles to commands and
    // write data alike.
    logic [20:0] command_early, command_q;

    always_ff @(posedge clk_mem) begin
        command_early <= {cke, cs_n, ras_n, cas_n, we_n, ba, dqm, a};
        command_q <= command_early;
    end

    // Command and address registers. Reset leaves the bus deselected with
    // CKE low and every byte masked. Every pin has its own reset
    // synchronizer, set straight from the cause of the mem reset, because a
    // single reset net to pins on three edges missed the mem cycle.
    logic [20:0] command_reset, command_pins;

    for (genvar i = 0; i < 21; i++) begin : g_command_reset
        ks_reset_sync pin_reset (.clk(clk_mem), .reset_in(cause_mem), .reset_out(command_reset[i]));
    end

    assign {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
            sdram_ba, sdram_dqm, sdram_a} = command_pins;

    // Preset the active-low strobes and the masks, clear the rest
    localparam logic [20:0] PRESET = {1'b0, 4'b1111, 2'b00, 2'b11, 12'd0};

    for (genvar i = 0; i < 21; i++) begin : g_command
        if (PRESET[i]) begin : g_set
            OFS1P3BX pin_reg (.PD(command_reset[i]), .D(command_q[i]), .SP(1'b1),
                              .SCLK(clk_mem), .Q(command_pins[i]));
        end else begin : g_clear
            OFS1P3DX pin_reg (.CD(command_reset[i]), .D(command_q[i]), .SP(1'b1),
                              .SCLK(clk_mem), .Q(command_pins[i]));
        end
    end

    // Forward clk_sdram inverted, so the SDRAM samples about the middle of
    // the FPGA's output cycle
    for (genvar i = 0; i < 2; i++) begin : g_clock
        ODDRX1F forward (.SCLK(clk_sdram), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sdram_clk[i]));
    end

    // Data pins. The three registers of a pin sit in one I/O cell and must
    // share its reset. Each pin has its own reset synchronizer and its own
    // two fabric stages on both sides. The keep on the block stops synthesis
    // from merging the 64 drive enable stages, which share their input, into
    // one chain whose last stage drives every pin across the die (a keep on
    // the signal alone does not). The enable is inverted between the two
    // stages, so that the first stages load dq_drive with nothing but a
    // route and the last stage reaches its pin through a route alone.
    for (genvar i = 0; i < 64; i++) begin : g_data
        logic tristate_q, data_q, pad_in, capture_q, pin_rst;
        logic [1:0] data_stage, release_stage, capture_stage;

        (* keep *) always_ff @(posedge clk_mem) begin
            data_stage <= {data_stage[0], dq_out[i]};
            release_stage <= {!release_stage[0], dq_drive};
            capture_stage <= {capture_stage[0], capture_q};
        end

        ks_reset_sync pin_reset (.clk(clk_mem), .reset_in(cause_mem), .reset_out(pin_rst));

        OFS1P3DX data_reg (
            .CD(pin_rst), .D(data_stage[1]), .SP(1'b1), .SCLK(clk_mem), .Q(data_q));
        OFS1P3BX tristate_reg (
            .PD(pin_rst), .D(release_stage[1]), .SP(1'b1), .SCLK(clk_mem), .Q(tristate_q));
        BB pad (.I(data_q), .T(tristate_q), .O(pad_in), .B(sdram_dq[i]));

        // Capture read data on the rising edge half a cycle after the SDRAM
        // edge at which the word is valid. The falling edge before it leaves
        // no setup margin once the output, board and input delays are added.
        IFS1P3DX capture_reg (
            .CD(pin_rst), .D(pad_in), .SP(1'b1), .SCLK(clk_mem), .Q(capture_q));

        assign dq_in[i] = capture_stage[1];
    end

endmodule
