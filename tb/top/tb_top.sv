// Testbench wrapper of kingsnake_top

`timescale 1ns / 1ps

module tb_top #(
    parameter int ACTIVE_LINES = 8,
    parameter logic [31:0] SOURCE_ID = 32'h0
) (
    input  logic        clk_ref_27,
    input  logic        rst_n,

    output logic [3:0]  adc_clk,
    input  logic [9:0]  adc0_d,
    input  logic [9:0]  adc1_d,
    input  logic [9:0]  adc2_d,
    input  logic [9:0]  adc3_d,

    output logic [1:0]  sdram_clk,
    output logic        sdram_cke,
    output logic        sdram_cs_n,
    output logic        sdram_ras_n,
    output logic        sdram_cas_n,
    output logic        sdram_we_n,
    output logic [1:0]  sdram_ba,
    output logic [11:0] sdram_a,
    output logic [1:0]  sdram_dqm,
    input  logic        memory_drive,
    input  logic [63:0] memory_dq,
    output logic [63:0] sdram_dq_seen,

    output logic [4:0]  csi_a_hs,
    output logic [4:0]  csi_a_lp_p,
    output logic [4:0]  csi_a_lp_n,
    output logic [4:0]  csi_b_hs,
    output logic [4:0]  csi_b_lp_p,
    output logic [4:0]  csi_b_lp_n,

    input  logic        i2c_scl,
    input  logic        master_sda_low,
    output logic        i2c_sda_seen,
    output logic        irq_n_seen,

    output logic        probe_rst_dec,
    output logic [3:0]  probe_vc_dropped,
    output logic        probe_test_hold,
    output logic [3:0]  probe_store_ready,
    output logic [3:0]  probe_requests_queued,
    output logic [63:0] probe_words_owed,
    output logic        probe_commit_present,
    output logic        probe_reg_commit,
    output logic [3:0]  probe_line_tick
);

    // SDRAM data bus, driven by the memory model or the bridge
    wire [63:0] sdram_dq;
    assign sdram_dq = memory_drive ? memory_dq : 64'bz;
    assign sdram_dq_seen = sdram_dq;

    // Open-drain lines with the board pull-ups
    wire i2c_sda;
    wire irq_n;
    pullup (i2c_sda);
    pullup (irq_n);
    assign i2c_sda = master_sda_low ? 1'b0 : 1'bz;
    assign i2c_sda_seen = i2c_sda;
    assign irq_n_seen = irq_n;

    // The netlist has its field length fixed at synthesis.
`ifdef TB_NETLIST
    kingsnake_top dut (
`else
    kingsnake_top #(
        .ACTIVE_LINES(ACTIVE_LINES),
        .SOURCE_ID(SOURCE_ID)
    ) dut (
`endif
        .clk_ref_27(clk_ref_27), .rst_n(rst_n),
        .adc_clk(adc_clk), .adc0_d(adc0_d), .adc1_d(adc1_d), .adc2_d(adc2_d), .adc3_d(adc3_d),
        .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
        .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
        .sdram_ba(sdram_ba), .sdram_a(sdram_a), .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq),
        .csi_a_hs(csi_a_hs), .csi_a_lp_p(csi_a_lp_p), .csi_a_lp_n(csi_a_lp_n),
        .csi_b_hs(csi_b_hs), .csi_b_lp_p(csi_b_lp_p), .csi_b_lp_n(csi_b_lp_n),
        .i2c_scl(i2c_scl), .i2c_sda(i2c_sda), .irq_n(irq_n)
    );

    // The model's decoder starts on the first sample after this reset ends.
    assign probe_rst_dec = dut.rst_dec;

    // Frames dropped for an open VC, which decide the model's balance where
    // two frame starts may be taken in either order. The netlist has no such
    // net, so its models decide only the sure drops.
`ifdef TB_NETLIST
    assign probe_vc_dropped = '0;
`else
    assign probe_vc_dropped = dut.vc_dropped;
`endif

    // SDRAM test: the engine's hold, the store's own readiness, the read
    // requests waiting in each channel's request FIFO, and the words each
    // channel is owed as its read ports show them (16 bits a channel). The
    // flat netlist keeps none of these names, and its smoke run starts no test.
`ifdef TB_NETLIST
    assign probe_test_hold = 1'b0;
    assign probe_store_ready = '0;
    assign probe_requests_queued = '0;
    assign probe_words_owed = '0;
`else
    assign probe_test_hold = dut.field_store.test.hold;
    assign probe_store_ready = dut.field_store.store_ready;

    for (genvar c = 0; c < 4; c++) begin : g_probe
        logic [15:0] owed = '0;

        assign probe_requests_queued[c] = dut.field_store.g_channel[c].request_fifo.rd_count != 0;
        assign probe_words_owed[16*c +: 16] = owed;

        // count 160 words for each request taken and one for each word given
        always_ff @(posedge dut.clk_dec)
            if (!dut.field_store.store_ready[c])
                owed <= '0;
            else
                owed <= owed + (dut.field_store.rd_req_valid[c] && dut.field_store.rd_req_ready[c] ? 16'd160 : 16'd0)
                        - 16'(dut.field_store.rd_valid[c] && dut.field_store.rd_ready[c]);
    end
`endif

    // Settings written over I2C take effect in the ref cycle after the commit
    // strobe, and each frame timer sees the field store state on its ticks. The
    // mapped netlist keeps none of these nets, so the harness times writes from
    // the stop there and the field store probes read low.
`ifdef TB_NETLIST
    assign probe_commit_present = 1'b0;
    assign probe_reg_commit = 1'b0;
    assign probe_line_tick = '0;
`else
    assign probe_commit_present = 1'b1;
    assign probe_reg_commit = dut.control.reg_commit;
    assign probe_line_tick = {dut.g_channel[3].channel.line_tick, dut.g_channel[2].channel.line_tick,
                              dut.g_channel[1].channel.line_tick, dut.g_channel[0].channel.line_tick};
`endif

endmodule
