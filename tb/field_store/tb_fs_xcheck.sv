// Field store four-state reset check

`timescale 1ns/1ps

module tb_fs_xcheck;

    logic clk_dec = 1'b0, clk_mem = 1'b0;
    logic rst_dec = 1'b1, rst_mem = 1'b1;

    always #6.173 clk_dec = !clk_dec;
    always #3.7037 clk_mem = !clk_mem;

`ifdef XCHECK_PLANT
    logic [3:0] wr_valid = 4'bx;
`else
    logic [3:0] wr_valid = '0;
`endif
    logic [3:0]   rd_req_valid = '0, rd_ready = '1;
    logic [3:0]   rd_req_ready, rd_valid, store_ready, store_error;
    logic [255:0] rd_data;
    logic         cke, cs_n, ras_n, cas_n, we_n, dq_drive;
    logic [1:0]   ba, dqm;
    logic [11:0]  a;
    logic [63:0]  dq_out;

    ks_field_store #(.ACTIVE_LINES(8), .INIT_CYCLES(100)) dut (
        .clk_dec(clk_dec), .rst_dec(rst_dec), .clk_mem(clk_mem), .rst_mem(rst_mem),
        .wr_start('0), .wr_buffer('0), .wr_line('0), .wr_valid(wr_valid), .wr_data('0),
        .rd_req_valid(rd_req_valid), .rd_req_ready(rd_req_ready), .rd_req_buffer('0),
        .rd_req_line('0), .rd_req_half('0),
        .rd_valid(rd_valid), .rd_data(rd_data), .rd_ready(rd_ready),
        .store_ready(store_ready), .store_error(store_error), .sdram_ready(),
        .test_start(1'b0), .test_link(1'b0), .test_dec_reset(1'b0), .test_result(),
        .cke(cke), .cs_n(cs_n), .ras_n(ras_n), .cas_n(cas_n), .we_n(we_n),
        .ba(ba), .a(a), .dqm(dqm), .dq_out(dq_out), .dq_drive(dq_drive), .dq_in(64'h0)
    );

    int   checks = 0, errors = 0;
    logic checks_on = 1'b0;

    // sample every control output on both clocks once the resets are applied
    always @(posedge clk_mem)
        if (checks_on) begin
            checks++;
            if ((^{cke, cs_n, ras_n, cas_n, we_n, ba, a, dqm, dq_drive}) === 1'bx) begin
                errors++;
                if (errors < 5) $display("tb_fs_xcheck: unknown SDRAM control at %0t", $time);
            end
        end

    always @(posedge clk_dec)
        if (checks_on) begin
            checks++;
            if ((^{rd_req_ready, rd_valid, store_ready, store_error}) === 1'bx) begin
                errors++;
                if (errors < 5) $display("tb_fs_xcheck: unknown channel output at %0t", $time);
            end
        end

    initial begin
        $display("tb_fs_xcheck: resets held");
        repeat (4) @(posedge clk_mem);
        checks_on = 1'b1;
        repeat (20) @(posedge clk_mem);
        rst_mem <= 1'b0;
        repeat (3) @(posedge clk_dec);
        rst_dec <= 1'b0;
        $display("tb_fs_xcheck: resets released, waiting for store_ready");
        repeat (3000) @(posedge clk_mem);
        if (store_ready !== 4'hf) begin
            errors++;
            $display("tb_fs_xcheck: store_ready is %b", store_ready);
        end
        $display("tb_fs_xcheck: %0d checks, %0d failed", checks, errors);
        $finish;
    end

endmodule
