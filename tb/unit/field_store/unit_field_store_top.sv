// Field store unit wrapper

module unit_field_store_top #(
    parameter int ACTIVE_LINES = 8
) (
    input  logic         clk_dec,
    input  logic         rst_dec,
    input  logic         clk_mem,
    input  logic         clk_sdram,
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

    output logic [1:0]   sdram_clk,
    output logic         sdram_cke,
    output logic         sdram_cs_n,
    output logic         sdram_ras_n,
    output logic         sdram_cas_n,
    output logic         sdram_we_n,
    output logic [1:0]   sdram_ba,
    output logic [11:0]  sdram_a,
    output logic [1:0]   sdram_dqm,
    input  logic         memory_drive,
    input  logic [63:0]  memory_dq,
    output logic [63:0]  sdram_dq_seen
);

    logic        cke, cs_n, ras_n, cas_n, we_n, dq_drive;
    logic [1:0]  ba, dqm;
    logic [11:0] a;
    logic [63:0] dq_out, dq_in;

    // Data bus, driven by the memory model or the I/O cells
    wire [63:0] sdram_dq;
    assign sdram_dq = memory_drive ? memory_dq : 64'bz;
    assign sdram_dq_seen = sdram_dq;

    ks_field_store #(
        .ACTIVE_LINES(ACTIVE_LINES),
        .READ_CAPTURE(9)
    ) store (
        .clk_dec(clk_dec), .rst_dec(rst_dec), .clk_mem(clk_mem), .rst_mem(rst_mem),
        .wr_start(wr_start), .wr_buffer(wr_buffer), .wr_line(wr_line),
        .wr_valid(wr_valid), .wr_data(wr_data),
        .rd_req_valid(rd_req_valid), .rd_req_ready(rd_req_ready),
        .rd_req_buffer(rd_req_buffer), .rd_req_line(rd_req_line), .rd_req_half(rd_req_half),
        .rd_valid(rd_valid), .rd_data(rd_data), .rd_ready(rd_ready),
        .store_ready(store_ready), .store_error(store_error), .sdram_ready(),
        .test_start(1'b0), .test_link(1'b0), .test_dec_reset(1'b0), .test_result(),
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
