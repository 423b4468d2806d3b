// Field store unit testbench

`timescale 1ns/1ps

module tb_field_store;

`ifndef MODEL_CAPTURE
`define MODEL_CAPTURE 5
`endif

    localparam int LINES = 8;
    localparam int BURST = 160;
    localparam int READ_CAPTURE = 5;
    localparam int MODEL_CAPTURE = `MODEL_CAPTURE;
    localparam int INIT_CYCLES = 400;
    localparam int REFRESH_LIMIT = 2109;

    logic clk_dec = 1'b0, clk_mem = 1'b0;
    logic rst_dec = 1'b1, rst_mem = 1'b1;

    always #6.173 clk_dec = !clk_dec;
    always #3.7037 clk_mem = !clk_mem;

    logic [3:0]   wr_start = '0, wr_valid = '0;
    logic [7:0]   wr_buffer = '0;
    logic [35:0]  wr_line = '0;
    logic [255:0] wr_data = '0;
    logic [3:0]   rd_req_valid = '0, rd_req_ready, rd_req_half = '0;
    logic [7:0]   rd_req_buffer = '0;
    logic [35:0]  rd_req_line = '0;
    logic [3:0]   rd_valid, rd_ready = '0;
    logic [255:0] rd_data;
    logic [3:0]   store_ready, store_error;

    logic        cke, cs_n, ras_n, cas_n, we_n, dq_drive;
    logic [1:0]  ba, dqm;
    logic [11:0] a;
    logic [63:0] dq_out, dq_in;

    // The netlist run takes a netlist synthesized with these parameters.
`ifdef FS_NETLIST
    ks_field_store dut (
`else
    ks_field_store #(
        .ACTIVE_LINES(LINES),
        .INIT_CYCLES(INIT_CYCLES),
        .READ_CAPTURE(READ_CAPTURE)
    ) dut (
`endif
        .clk_dec(clk_dec), .rst_dec(rst_dec), .clk_mem(clk_mem), .rst_mem(rst_mem),
        .wr_start(wr_start), .wr_buffer(wr_buffer), .wr_line(wr_line), .wr_valid(wr_valid),
        .wr_data(wr_data),
        .rd_req_valid(rd_req_valid), .rd_req_ready(rd_req_ready), .rd_req_buffer(rd_req_buffer),
        .rd_req_line(rd_req_line), .rd_req_half(rd_req_half),
        .rd_valid(rd_valid), .rd_data(rd_data), .rd_ready(rd_ready),
        .store_ready(store_ready), .store_error(store_error), .sdram_ready(),
        .test_start(1'b0), .test_link(1'b0), .test_dec_reset(1'b0), .test_result(),
        .cke(cke), .cs_n(cs_n), .ras_n(ras_n), .cas_n(cas_n), .we_n(we_n),
        .ba(ba), .a(a), .dqm(dqm), .dq_out(dq_out), .dq_drive(dq_drive), .dq_in(dq_in)
    );

    int errors = 0;
    int checks = 0;

    task automatic note(input string message);
        $display("tb_field_store: %0.1f us: %s", $realtime / 1000.0, message);
    endtask

    task automatic fail(input string message);
        errors++;
        if (errors <= 20)
            $display("tb_field_store: ERROR at %0.3f us: %s", $realtime / 1000.0, message);
    endtask

    // ------------------------------------------------------------------
    // SDRAM model, in cycles of the controller's output registers

    logic [63:0] memory [logic [25:0]];
    longint      cycle = 0;
    longint      act_at [4], pre_at [4], write_at [4];
    logic [3:0]  bank_open = '0;
    logic [11:0] bank_row [4];
    longint      last_act = -100, last_ref = -100, last_run_ref = -1, read_end = -100;
    longint      max_ref_gap = 0, refreshes = 0, bursts = 0, data_cycles = 0;
    longint      first_data = -1, last_data = 0;
    logic        burst_on = 1'b0, burst_write = 1'b0;
    logic [1:0]  burst_bank;
    int          burst_column = 0;
    logic        initialized = 1'b0;
    logic [63:0] read_pipe [longint];

    initial
        for (int b = 0; b < 4; b++) begin
            act_at[b] = -100;
            pre_at[b] = -100;
            write_at[b] = -100;
        end

    function automatic logic [25:0] address(input logic [1:0] bank, input logic [11:0] row,
                                            input int column);
        return {bank, row, 12'(column)};
    endfunction

    task automatic end_burst();
        if (burst_on && burst_column != BURST)
            fail($sformatf("burst of %0d words", burst_column));
        if (burst_on && !burst_write)
            read_end = cycle;
        burst_on = 1'b0;
    endtask

    always @(negedge clk_mem) begin
        logic [3:0] command;
        command = {cs_n, ras_n, cas_n, we_n};
        if (rst_mem) begin
            burst_on = 1'b0;
            last_run_ref = -1;
        end else if (!cs_n) begin
            case (command)
                4'b0011: begin
                    if (bank_open[ba]) fail("ACTIVE to an open bank");
                    if (cycle - pre_at[ba] < 3) fail("tRP");
                    if (cycle - act_at[ba] < 9) fail("tRC");
                    if (cycle - last_act < 2) fail("tRRD");
                    if (cycle - last_ref < 9) fail("tRFC");
                    bank_open[ba] = 1'b1;
                    bank_row[ba] = a;
                    act_at[ba] = cycle;
                    last_act = cycle;
                end
                4'b0101, 4'b0100: begin
                    if (!bank_open[ba]) fail("column command to a closed bank");
                    if (cycle - act_at[ba] < 3) fail("tRCD");
                    if (a != 12'd0) fail("burst does not start at column 0");
                    end_burst();
                    burst_on = 1'b1;
                    burst_write = !we_n;
                    burst_bank = ba;
                    burst_column = 0;
                    bursts++;
                end
                4'b0110: begin
                    if (!burst_on) fail("BURST TERMINATE with no burst");
                    end_burst();
                end
                4'b0010: begin
                    for (int b = 0; b < 4; b++) begin
                        if (a[10] || ba == 2'(b)) begin
                            if (burst_on && burst_bank == 2'(b)) fail("PRECHARGE during its burst");
                            if (bank_open[b] && cycle - act_at[b] < 6) fail("tRAS");
                            if (cycle - write_at[b] < 2) fail("tWR");
                            if (!a[10] && !bank_open[b]) fail("PRECHARGE to a closed bank");
                            bank_open[b] = 1'b0;
                            pre_at[b] = cycle;
                        end
                    end
                    if (a[10]) burst_on = 1'b0;
                end
                4'b0001: begin
                    if (bank_open != 0) fail("AUTO REFRESH with a bank open");
                    for (int b = 0; b < 4; b++)
                        if (cycle - pre_at[b] < 3) fail("tRP before AUTO REFRESH");
                    if (cycle - last_ref < 9) fail("tRFC between refreshes");
                    if (initialized) begin
                        if (last_run_ref >= 0 && cycle - last_run_ref > max_ref_gap)
                            max_ref_gap = cycle - last_run_ref;
                        last_run_ref = cycle;
                        refreshes++;
                    end
                    last_ref = cycle;
                end
                4'b0000: begin
                    if (bank_open != 0) fail("LOAD MODE with a bank open");
                    if (a != 12'h037) fail("mode register value");
                    initialized = 1'b1;
                end
                default: ;
            endcase
        end

        // move data for the running burst
        if (burst_on && (command != 4'b0110 || cs_n)) begin
            if (burst_column >= BURST) begin
                fail("burst ran past its length");
                burst_on = 1'b0;
            end else if (burst_write) begin
                if (!dq_drive) fail("write word not driven");
                if (dqm == 2'b00)
                    memory[address(burst_bank, bank_row[burst_bank], burst_column)] = dq_out;
                write_at[burst_bank] = cycle;
                burst_column++;
            end else begin
                logic [25:0] key;
                key = address(burst_bank, bank_row[burst_bank], burst_column);
                read_pipe[cycle + MODEL_CAPTURE] = memory.exists(key) ? memory[key] : 64'hdead_0000_0000_dead;
                burst_column++;
            end
            data_cycles++;
            if (first_data < 0) first_data = cycle;
            last_data = cycle;
        end
        if (dq_drive && cycle - read_end < 5)
            fail("write word driven too soon after a read");
        if (initialized && last_run_ref >= 0 && cycle - last_run_ref > REFRESH_LIMIT) begin
            fail("refresh late");
            last_run_ref = cycle;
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

    // ------------------------------------------------------------------
    // channel drivers

    int generation [4][4][LINES];

    function automatic logic [63:0] word_of(input int channel, input int buffer, input int line,
                                            input int word, input int gen);
        logic [63:0] value;
        value = {8'ha5, 8'(gen), 4'(channel), 4'(buffer), 12'(line), 12'(word), 16'h0};
        value[15:0] = value[63:48] ^ value[47:32] ^ value[31:16] ^ 16'h3c5a;
        return value;
    endfunction

    task automatic write_line(input int channel, input int buffer, input int line,
                              input int gen, input int gap, input int words = 320);
        @(posedge clk_dec);
        wr_start[channel] <= 1'b1;
        wr_buffer[2*channel +: 2] <= 2'(buffer);
        wr_line[9*channel +: 9] <= 9'(line);
        @(posedge clk_dec);
        wr_start[channel] <= 1'b0;
        for (int w = 0; w < words; w++) begin
            repeat ($urandom_range(1, gap)) @(posedge clk_dec);
            wr_valid[channel] <= 1'b1;
            wr_data[64*channel +: 64] <= word_of(channel, buffer, line, w, gen);
            @(posedge clk_dec);
            wr_valid[channel] <= 1'b0;
        end
        if (words == 320)
            generation[channel][buffer][line] = gen;
    endtask

    // expected words of each channel's outstanding requests
    logic [63:0] expected [4][$];
    int          received [4];

    task automatic request(input int channel, input int buffer, input int line, input int half);
        int gen;
        gen = generation[channel][buffer][line];
        rd_req_valid[channel] <= 1'b1;
        rd_req_buffer[2*channel +: 2] <= 2'(buffer);
        rd_req_line[9*channel +: 9] <= 9'(line);
        rd_req_half[channel] <= 1'(half);
        @(posedge clk_dec);
        while (!rd_req_ready[channel]) @(posedge clk_dec);
        rd_req_valid[channel] <= 1'b0;
        for (int w = 0; w < BURST; w++)
            expected[channel].push_back(word_of(channel, buffer, line, BURST * half + w, gen));
    endtask

    // take read words, with stalls set per channel
    int         stall_percent [4];
    logic [3:0] allow_error = '0;
    int         error_pulses [4];

    for (genvar c = 0; c < 4; c++) begin : g_reader
        always @(posedge clk_dec) begin
            if (rd_valid[c] && rd_ready[c]) begin
                checks++;
                received[c]++;
                if (expected[c].size() == 0)
                    fail($sformatf("channel %0d: word with no request", c));
                else if (rd_data[64*c +: 64] !== expected[c][0])
                    fail($sformatf("channel %0d: read %h, expected %h", c, rd_data[64*c +: 64],
                                   expected[c][0]));
                if (expected[c].size() != 0)
                    void'(expected[c].pop_front());
            end
            rd_ready[c] <= $urandom_range(0, 99) >= stall_percent[c];
        end

        always @(posedge clk_dec)
            if (store_error[c] && !allow_error[c])
                fail($sformatf("channel %0d: store_error", c));
    end

    always @(posedge clk_dec)
        for (int c = 0; c < 4; c++)
            if (store_error[c]) error_pulses[c]++;

    task automatic drain(input int channel);
        int timeout;
        timeout = 0;
        while (expected[channel].size() != 0 && timeout < 200000) begin
            @(posedge clk_dec);
            timeout++;
        end
        if (expected[channel].size() != 0)
            fail($sformatf("channel %0d: %0d words never came", channel, expected[channel].size()));
    endtask

    // ------------------------------------------------------------------
    // tests

    int fill_done, read_done;

    task automatic fill_all(input int gen, input int gap, input logic [3:0] buffers = 4'hf);
        fill_done = 0;
        for (int c = 0; c < 4; c++) begin
            fork
                automatic int ch = c;
                begin
                    for (int b = 0; b < 4; b++)
                        if (buffers[b])
                            for (int k = 0; k < LINES; k++)
                                write_line(ch, b, k, gen, gap);
                    fill_done++;
                end
            join_none
        end
        wait (fill_done == 4);
        repeat (4000) @(posedge clk_dec);
    endtask

    task automatic read_all(input int stall);
        read_done = 0;
        for (int c = 0; c < 4; c++)
            stall_percent[c] = stall;
        for (int c = 0; c < 4; c++) begin
            fork
                automatic int ch = c;
                begin
                    for (int k = 0; k < LINES; k++)
                        for (int s = 0; s < 3; s++)
                            for (int h = 0; h < 2; h++)
                                request(ch, (s == 0) ? 1 : (s == 1) ? 3 : 0, k, h);
                    drain(ch);
                    read_done++;
                end
            join_none
        end
        wait (read_done == 4);
    endtask

    initial begin
        for (int c = 0; c < 4; c++) begin
            stall_percent[c] = 0;
            received[c] = 0;
            error_pulses[c] = 0;
        end

        // release resets
        repeat (10) @(posedge clk_mem);
        rst_mem <= 1'b0;
        repeat (5) @(posedge clk_dec);
        rst_dec <= 1'b0;
        note("waiting for store_ready");
        wait (store_ready == 4'hf);
        @(posedge clk_dec);

        note("writing every buffer of every channel");
        fill_all(1, 10);

        note("reading three streams a channel, no stalls");
        begin
            longint cycles_before, data_before, bursts_before;
            cycles_before = cycle;
            data_before = data_cycles;
            bursts_before = bursts;
            read_all(0);
            note($sformatf("%0d bursts in %0d cycles, data on %0.1f percent of them",
                           bursts - bursts_before, cycle - cycles_before,
                           100.0 * real'(data_cycles - data_before) / real'(cycle - cycles_before)));
        end

        note("reading with the reader stalled 90 percent of the time");
        read_all(90);

        note("writes at full rate into buffer 2 while the others are read");
        fork
            fill_all(2, 16, 4'b0100);
            read_all(30);
        join
        repeat (4000) @(posedge clk_dec);
        read_all(0);
        for (int c = 0; c < 4; c++)
            for (int k = 0; k < LINES; k++) begin
                request(c, 2, k, 0);
                request(c, 2, k, 1);
                drain(c);
            end

        note("read back one line period after its last word");
        for (int c = 0; c < 4; c++)
            if (c != 2)
                fork
                    automatic int ch = c;
                    for (int k = 0; k < LINES; k++) request(ch, 0, k, 0);
                join_none
        write_line(2, 1, 3, 7, 8);
        repeat (3600) @(posedge clk_dec);
        request(2, 1, 3, 0);
        request(2, 1, 3, 1);
        for (int c = 0; c < 4; c++) drain(c);

        note("short line keeps the rest of its half");
        write_line(1, 2, 5, 9, 2, 200);
        write_line(1, 2, 6, 9, 2);
        repeat (4000) @(posedge clk_dec);
        generation[1][2][6] = 9;
        request(1, 2, 6, 0);
        request(1, 2, 6, 1);
        drain(1);
        begin
            int gen_old;
            gen_old = generation[1][2][5];
            rd_req_valid[1] <= 1'b1;
            rd_req_buffer[3:2] <= 2'd2;
            rd_req_line[17:9] <= 9'd5;
            rd_req_half[1] <= 1'b1;
            @(posedge clk_dec);
            while (!rd_req_ready[1]) @(posedge clk_dec);
            rd_req_valid[1] <= 1'b0;
            for (int w = 0; w < BURST; w++)
                expected[1].push_back(w < 40 ? word_of(1, 2, 5, BURST + w, 9)
                                             : word_of(1, 2, 5, BURST + w, gen_old));
            drain(1);
        end

        note("mem reset alone in mid traffic");
        fork
            write_line(0, 0, 1, 11, 2);
            begin
                repeat (1500) @(posedge clk_dec);
                @(posedge clk_mem) rst_mem <= 1'b1;
                repeat (20) @(posedge clk_mem);
                rst_mem <= 1'b0;
            end
        join
        allow_error = 4'hf;
        for (int c = 0; c < 4; c++) expected[c].delete();
        if (store_ready != 0)
            fail("store_ready high after a mem reset");
        wait (store_ready == 4'hf);
        allow_error = 4'h0;
        @(posedge clk_dec);
        write_line(0, 0, 1, 12, 3);
        repeat (4000) @(posedge clk_dec);
        request(0, 0, 1, 0);
        request(0, 0, 1, 1);
        drain(0);

        note("dec reset alone in mid traffic");
        stall_percent[3] = 50;
        for (int k = 0; k < 3; k++) begin
            request(3, 1, k, 0);
            request(3, 1, k, 1);
        end
        repeat (200) @(posedge clk_dec);
        rst_dec <= 1'b1;
        repeat (3) @(posedge clk_dec);
        for (int c = 0; c < 4; c++) expected[c].delete();
        repeat (7) @(posedge clk_dec);
        rst_dec <= 1'b0;
        wait (store_ready == 4'hf);
        @(posedge clk_dec);
        fork
            write_line(3, 2, 4, 13, 4);
            request(3, 3, 2, 1);
        join
        repeat (4000) @(posedge clk_dec);
        request(3, 2, 4, 0);
        request(3, 2, 4, 1);
        drain(3);

        // report
        $display("tb_field_store: %0d bursts, %0d refreshes, widest refresh gap %0d cycles",
                 bursts, refreshes, max_ref_gap);
        $display("tb_field_store: %0d read words checked, %0d store_error pulses",
                 checks, error_pulses[0] + error_pulses[1] + error_pulses[2] + error_pulses[3]);
        if (refreshes == 0) fail("no refresh seen");
        $display("tb_field_store: %0d checks, %0d failed", checks, errors);
        $finish;
    end

    initial begin
        #20ms;
        fail("time-out");
        $display("tb_field_store: %0d checks, %0d failed", checks, errors);
        $finish;
    end

endmodule
