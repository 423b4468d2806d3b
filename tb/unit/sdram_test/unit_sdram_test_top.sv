// SDRAM test unit wrapper

module unit_sdram_test_top #(
    parameter int ACTIVE_LINES = 8
) (
    input  logic          clk_dec,
    input  logic          rst_dec,
    input  logic          clk_mem,
    input  logic          clk_sdram,
    input  logic          rst_mem,

    input  logic          test_start,
    input  logic          test_link,
    input  logic          test_dec_reset,
    output logic [109:0]  test_result,
    output logic [3:0]    store_ready,
    output logic [3:0]    store_error,

    output logic [1:0]    sdram_clk,
    output logic          sdram_cke,
    output logic          sdram_cs_n,
    output logic          sdram_ras_n,
    output logic          sdram_cas_n,
    output logic          sdram_we_n,
    output logic [1:0]    sdram_ba,
    output logic [11:0]   sdram_a,
    output logic [1:0]    sdram_dqm,
    input  logic [63:0]   board_drive,
    input  logic [63:0]   board_dq,
    output logic [63:0]   fpga_drive,
    output logic [63:0]   fpga_dq
);

    logic        cke, cs_n, ras_n, cas_n, we_n, dq_drive;
    logic [1:0]  ba, dqm;
    logic [11:0] a;
    logic [63:0] dq_out, dq_in;

    // The bench resolves the bus itself, so it drives every line that the
    // FPGA leaves free with the level the board holds there.
    wire [63:0] sdram_dq;

    for (genvar i = 0; i < 64; i++) begin : g_bus
        assign sdram_dq[i] = board_drive[i] ? board_dq[i] : 1'bz;
        assign fpga_drive[i] = !io.g_data[i].tristate_q;
        assign fpga_dq[i] = io.g_data[i].data_q;
    end

    ks_field_store #(
        .ACTIVE_LINES(ACTIVE_LINES),
        .READ_CAPTURE(9)
    ) store (
        .clk_dec(clk_dec), .rst_dec(rst_dec), .clk_mem(clk_mem), .rst_mem(rst_mem),
        .wr_start(4'b0), .wr_buffer(8'b0), .wr_line(36'b0), .wr_valid(4'b0), .wr_data(256'b0),
        .rd_req_valid(4'b0), .rd_req_ready(), .rd_req_buffer(8'b0), .rd_req_line(36'b0),
        .rd_req_half(4'b0), .rd_valid(), .rd_data(), .rd_ready(4'hf),
        .store_ready(store_ready), .store_error(store_error), .sdram_ready(),
        .test_start(test_start), .test_link(test_link), .test_dec_reset(test_dec_reset),
        .test_result(test_result),
        .cke(cke), .cs_n(cs_n), .ras_n(ras_n), .cas_n(cas_n), .we_n(we_n),
        .ba(ba), .a(a), .dqm(dqm), .dq_out(dq_out), .dq_drive(dq_drive), .dq_in(dq_in)
    );

    ks_io_sdram io (
        .clk_mem(clk_mem), .clk_sdram(clk_sdram), .cause_mem(rst_mem),
        .cke(cke), .cs_n(cs_n), .ras_n(ras_n), .cas_n(cas_n), .we_n(we_n),
        .ba(ba), .a(a), .dqm(dqm), .dq_out(dq_out), .dq_drive(dq_drive), .dq_in(dq_in),
        .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
        .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
        .sdram_ba(sdram_ba), .sdram_a(sdram_a), .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq)
    );

endmodule
