// SDRAM test engine self-check

`timescale 1ns/1ps

module tb_sdram_test;

`ifndef TEST_LINES
`define TEST_LINES 8
`endif

    localparam int LINES = `TEST_LINES;
    localparam int BURST = 160;
    localparam int INIT_CYCLES = 400;

    logic clk_dec = 1'b0, clk_mem = 1'b0;
    logic rst_dec = 1'b1, rst_mem = 1'b1;

    always #6.173 clk_dec = !clk_dec;
    always #3.7037 clk_mem = !clk_mem;

    logic [3:0]   rd_req_ready, rd_valid, store_ready, store_error;
    logic [255:0] rd_data;
    logic         test_start = 1'b0, test_link = 1'b0;
    logic [109:0] test_result;
    logic         dec_reset_mem;

    ks_sync dec_reset_sync (.clk(clk_mem), .clear(1'b0), .d(rst_dec), .q(dec_reset_mem));

    logic        cke, cs_n, ras_n, cas_n, we_n, dq_drive;
    logic [1:0]  ba, dqm;
    logic [11:0] a;
    logic [63:0] dq_out, dq_in;

    ks_field_store #(.ACTIVE_LINES(LINES), .INIT_CYCLES(INIT_CYCLES)) dut (
        .clk_dec(clk_dec), .rst_dec(rst_dec), .clk_mem(clk_mem), .rst_mem(rst_mem),
        .wr_start('0), .wr_buffer('0), .wr_line('0), .wr_valid('0), .wr_data('0),
        .rd_req_valid('0), .rd_req_ready(rd_req_ready), .rd_req_buffer('0), .rd_req_line('0),
        .rd_req_half('0), .rd_valid(rd_valid), .rd_data(rd_data), .rd_ready('1),
        .store_ready(store_ready), .store_error(store_error), .sdram_ready(),
        .test_start(test_start), .test_link(test_link), .test_dec_reset(dec_reset_mem),
        .test_result(test_result),
        .cke(cke), .cs_n(cs_n), .ras_n(ras_n), .cas_n(cas_n), .we_n(we_n),
        .ba(ba), .a(a), .dqm(dqm), .dq_out(dq_out), .dq_drive(dq_drive), .dq_in(dq_in)
    );

    int errors = 0;
    int checks = 0;

    task automatic check(input bit ok, input string message);
        checks++;
        if (!ok) begin
            errors++;
            $display("tb_sdram_test: ERROR at %0.3f us: %s", $realtime / 1000.0, message);
        end
    endtask

    // SDRAM with a byte mask per device, optionally with data line 17 stuck
    // low (+dq17) or the DQM line of device 1 stuck low (+dqm1)
    bit fault_dq17, fault_dqm1;
    string expect_outcome;

    initial begin
        fault_dq17 = $test$plusargs("dq17");
        fault_dqm1 = $test$plusargs("dqm1");
        if (!$value$plusargs("expect=%s", expect_outcome))
            expect_outcome = "pass";
    end

    logic [63:0] memory [logic [25:0]];
    logic [11:0] bank_row [4];
    logic        burst_on = 1'b0, burst_write = 1'b0;
    logic [1:0]  burst_bank;
    int          burst_column = 0;
    longint      cycle = 0;
    logic [63:0] read_pipe [longint];

    always @(negedge clk_mem) begin
        logic [1:0]  mask;
        logic [63:0] keep, value;
        logic [25:0] key;
        if (rst_mem) begin
            burst_on = 1'b0;
        end else if (!cs_n) begin
            case ({ras_n, cas_n, we_n})
                3'b011: bank_row[ba] = a;
                3'b101, 3'b100: begin
                    burst_on = 1'b1;
                    burst_write = !we_n;
                    burst_bank = ba;
                    burst_column = 0;
                end
                3'b110: burst_on = 1'b0;
                3'b010: if (a[10]) burst_on = 1'b0;
                default: ;
            endcase
        end
        if (burst_on && !(!cs_n && {ras_n, cas_n, we_n} == 3'b110)) begin
            key = {burst_bank, bank_row[burst_bank], 12'(burst_column)};
            if (burst_write) begin
                mask = dqm;
                if (fault_dqm1)
                    mask[1] = 1'b0;
                keep = {{32{mask[1]}}, {32{mask[0]}}};
                value = memory.exists(key) ? memory[key] : 64'd0;
                memory[key] = (value & keep) | (dq_out & ~keep);
            end else begin
                value = memory.exists(key) ? memory[key] : 64'd0;
                if (fault_dq17)
                    value[17] = 1'b0;
                read_pipe[cycle + 5] = value;
            end
            burst_column++;
        end
    end

    always @(posedge clk_mem) begin
        cycle <= cycle + 1;
        if (read_pipe.exists(cycle + 1)) begin
            dq_in <= read_pipe[cycle + 1];
            read_pipe.delete(cycle + 1);
        end else begin
            dq_in <= 64'hx;
        end
    end

    // result fields
    logic        busy, done, pass, ended;
    logic [2:0]  phase;
    logic [15:0] count;
    logic [21:0] address;
    logic [63:0] mask;

    assign {phase, ended, pass, done, busy} = test_result[108:102];
    assign count = test_result[101:86];
    assign address = test_result[85:64];
    assign mask = test_result[63:0];

    longint started, finished;
    bit     store_fell;

    always @(posedge clk_dec)
        if (busy && !store_ready[0])
            store_fell = 1'b1;

    initial begin
        $display("tb_sdram_test: reset, then wait for the store");
        repeat (20) @(posedge clk_mem);
        rst_mem = 1'b0;
        rst_dec = 1'b0;
        test_link = 1'b1;
        wait (store_ready == 4'hF);

        $display("tb_sdram_test: start the test");
        @(posedge clk_mem);
        test_start <= 1'b1;
        started = cycle;
        @(posedge clk_mem);
        test_start <= 1'b0;
        @(posedge clk_mem);
        check(busy && !done, "busy after the start");
        wait (!busy);
        finished = cycle;
        $display("tb_sdram_test: ended after %0d mem cycles: status %b, count %0d, address %h, mask %h",
                 finished - started, test_result[108:102], count, address, mask);

        if (expect_outcome == "dq17") begin
            check(done && !pass && phase == 3'd1, "stuck data line fails phase 1");
            check(count == 16'd64 && mask == 64'h2_0000 && address == 22'd0, "stuck data line count and mask");
        end else if (expect_outcome == "dqm1") begin
            check(done && !pass && phase == 3'd3, "stuck DQM line fails phase 3");
            check(count == 16'd1 && mask == 64'hFFFF_FFFF_0000_0000, "stuck DQM line count and mask");
        end else begin
            check(done && pass && !ended && phase == 3'd0 && count == 16'd0 && mask == 64'd0,
                  "a good memory passes");
        end
        check(store_fell, "store_ready low during the test");
        wait (store_ready == 4'hF);
        $display("tb_sdram_test: store ready again %0d mem cycles after the end", cycle - finished);

        $display("tb_sdram_test: start, then end it with a second start");
        @(posedge clk_mem);
        test_start <= 1'b1;
        @(posedge clk_mem);
        test_start <= 1'b0;
        repeat (5000) @(posedge clk_mem);
        test_start <= 1'b1;
        @(posedge clk_mem);
        test_start <= 1'b0;
        wait (!busy);
        check(done && !pass && ended && phase == 3'd1, "second start ends the test in phase 1");
        wait (store_ready == 4'hF);

        $display("tb_sdram_test: %0d checks, %0d failed", checks, errors);
        $finish;
    end

    initial begin
        #100ms;
        $display("tb_sdram_test: time-out");
        $display("tb_sdram_test: %0d checks, %0d failed", checks, errors + 1);
        $finish;
    end

endmodule
