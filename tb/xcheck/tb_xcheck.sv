// Four-state reset run of the top level

`timescale 1ns / 1ps

module tb_xcheck;

    // Reference, reset and quiet inputs
    logic clk_ref_27 = 1'b0;
    logic rst_n = 1'b0;
    logic i2c_scl = 1'b1;

    always #18.519 clk_ref_27 = !clk_ref_27;

    logic [3:0]  adc_clk;
    logic [1:0]  sdram_clk;
    logic        sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    logic [1:0]  sdram_ba, sdram_dqm;
    logic [11:0] sdram_a;
    wire  [4:0]  csi_a_hs, csi_a_lp_p, csi_a_lp_n, csi_b_hs, csi_b_lp_p, csi_b_lp_n;
    wire  [63:0] sdram_dq;
    wire         i2c_sda, irq_n;

    // Board pulls. irq_n is a variable port and cannot take a second driver,
    // so its z is accepted by the check instead.
    assign (weak0, weak1) sdram_dq = '0;
    pullup (i2c_sda);

    logic sda_low = 1'b0;
    assign i2c_sda = sda_low ? 1'b0 : 1'bz;

    kingsnake_top #(.ACTIVE_LINES(8)) dut (
        .clk_ref_27(clk_ref_27), .rst_n(rst_n),
        .adc_clk(adc_clk), .adc0_d(10'd240), .adc1_d(10'd240), .adc2_d(10'd240), .adc3_d(10'd240),
        .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
        .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
        .sdram_ba(sdram_ba), .sdram_a(sdram_a), .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq),
        .csi_a_hs(csi_a_hs), .csi_a_lp_p(csi_a_lp_p), .csi_a_lp_n(csi_a_lp_n),
        .csi_b_hs(csi_b_hs), .csi_b_lp_p(csi_b_lp_p), .csi_b_lp_n(csi_b_lp_n),
        .i2c_scl(i2c_scl), .i2c_sda(i2c_sda), .irq_n(irq_n)
    );

    // Shorten the SDRAM power-up wait from 200 us to 3.7 us so that the
    // field store reaches store_ready within the run.
    defparam dut.field_store.INIT_CYCLES = 500;

    // Domain release, armed 16 cycles after each reset falls
    logic ref_armed = 1'b0, dec_armed = 1'b0, mem_armed = 1'b0;
    logic byte_armed = 1'b0, sclk_a_armed = 1'b0, sclk_b_armed = 1'b0;

    initial begin
        wait (dut.rst_ref === 1'b1);
        wait (dut.rst_ref === 1'b0);
        repeat (16) @(posedge dut.clk_ref);
        ref_armed = 1'b1;
        $display("tb_xcheck: ref domain checked from %t", $realtime);
    end

    initial begin
        wait (dut.rst_dec === 1'b1);
        wait (dut.rst_dec === 1'b0);
        repeat (16) @(posedge dut.clk_dec);
        dec_armed = 1'b1;
        $display("tb_xcheck: dec domain checked from %t", $realtime);
    end

    initial begin
        wait (dut.rst_mem === 1'b1);
        wait (dut.rst_mem === 1'b0);
        repeat (16) @(posedge dut.clk_mem);
        mem_armed = 1'b1;
        $display("tb_xcheck: mem domain checked from %t", $realtime);
    end

    initial begin
        wait (dut.rst_byte === 1'b1);
        wait (dut.rst_byte === 1'b0);
        repeat (16) @(posedge dut.clk_byte);
        byte_armed = 1'b1;
        $display("tb_xcheck: byte domain checked from %t", $realtime);
    end

    initial begin
        wait (dut.rst_sclk_a === 1'b1);
        wait (dut.rst_sclk_a === 1'b0);
        repeat (16) @(posedge dut.sclk_a);
        sclk_a_armed = 1'b1;
        $display("tb_xcheck: sclk_a domain checked from %t", $realtime);
    end

    initial begin
        wait (dut.rst_sclk_b === 1'b1);
        wait (dut.rst_sclk_b === 1'b0);
        repeat (16) @(posedge dut.sclk_b);
        sclk_b_armed = 1'b1;
        $display("tb_xcheck: sclk_b domain checked from %t", $realtime);
    end

    // Checks, with the first and last unknown of every named group
    int checks = 0, unknowns = 0;
    string names[$];
    int counts[$];
    realtime first_seen[$], last_seen[$];

    // A tri-stated pad reads z, which is known; only a driven x counts.
    function automatic logic driven(input logic [63:0] value);
        for (int i = 0; i < 64; i++)
            if (value[i] === 1'bx)
                return 1'bx;
        return 1'b0;
    endfunction

    task automatic sample(input logic value, input string name);
        int index;
        checks++;
        if (value !== 1'bx)
            return;
        unknowns++;
        index = -1;
        foreach (names[i])
            if (names[i] == name)
                index = i;
        if (index < 0) begin
            names.push_back(name);
            counts.push_back(0);
            first_seen.push_back($realtime);
            last_seen.push_back($realtime);
            index = names.size() - 1;
            $display("tb_xcheck: unknown %s at %t", name, $realtime);
        end
        counts[index]++;
        last_seen[index] = $realtime;
    endtask

    // ref domain
    always @(posedge dut.clk_ref)
        if (ref_armed) begin
            sample(driven(i2c_sda), "i2c_sda");
            sample(driven(irq_n), "irq_n");
            sample(^dut.soft_reset, "soft_reset");
            sample(^{dut.status_lock, dut.status_reset}, "status_lock or status_reset");
            sample(^{dut.control.i2c.reg_write, dut.control.i2c.reg_read}, "i2c reg_write or reg_read");
            sample(^{dut.control.i2c.reading, dut.control.i2c.acking}, "i2c reading or acking");
        end

    // dec domain
    always @(posedge dut.clk_dec)
        if (dec_armed) begin
            sample(^adc_clk, "adc_clk");
            sample(^{dut.dec_cfg_valid, dut.dec_cfg_ch_enable, dut.dec_cfg_pattern_enable}, "dec cfg_valid");
            sample(^{dut.wr_start, dut.wr_valid}, "wr_start or wr_valid");
            sample(^{dut.rd_req_valid, dut.rd_req_ready, dut.rd_valid, dut.rd_ready}, "field store read handshake");
            sample(^dut.store_ready, "store_ready");
            sample(^dut.store_error, "store_error");
            sample(^dut.stat_state, "timer stat_state");
            sample(^{dut.status_line_lock, dut.status_carrier, dut.status_signal}, "channel status");
            sample(^{dut.stat_relock, dut.stat_flagged, dut.stat_overrun}, "channel events");
        end

    for (genvar c = 0; c < 4; c++) begin : g_channel
        always @(posedge dut.clk_dec)
            if (dec_armed) begin
                sample(^{dut.g_channel[c].channel.timer.cmd_valid, dut.g_channel[c].channel.timer.frame_active,
                         dut.g_channel[c].channel.timer.locked}, $sformatf("channel %0d timer", c));
                sample(^dut.g_channel[c].channel.deinterlacer.queue_count,
                       $sformatf("channel %0d de-interlacer queue_count", c));
                sample(^{dut.g_channel[c].channel.deinterlacer.line_valid,
                         dut.g_channel[c].channel.deinterlacer.line_start},
                       $sformatf("channel %0d line_valid", c));
            end
    end

    // mem domain
    always @(posedge dut.clk_mem)
        if (mem_armed) begin
            sample(^sdram_clk, "sdram_clk");
            sample(^{sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n}, "SDRAM command");
            sample(^{sdram_ba, sdram_a, sdram_dqm}, "SDRAM address or dqm");
            sample(driven(sdram_dq), "sdram_dq");
            sample(^dut.mem_dq_drive, "dq_drive");
            sample(^dut.field_store.ctrl.state, "SDRAM controller state");
            sample(^{dut.field_store.ctrl.ready, dut.field_store.req_valid}, "SDRAM controller ready or req_valid");
        end

    // byte domain
    always @(posedge dut.clk_byte)
        if (byte_armed) begin
            sample(^{dut.cfg_byte_valid, dut.cfg_ch_enable, dut.cfg_port_enable, dut.cfg_port_map,
                     dut.cfg_port_down, dut.cfg_vc_map, dut.cfg_vc_map_failover}, "byte cfg_valid");
            sample(^{dut.entry_valid, dut.word_valid, dut.word_ready, dut.entry_done}, "line SRAM handshake");
            sample(^{dut.pkt_valid, dut.pkt_ready, dut.pkt_done}, "packet handshake");
            sample(^{dut.port_word_valid, dut.port_word_ready}, "port word handshake");
            sample(^dut.port_running, "port_running");
            sample(^dut.port_idle, "port_idle");
            sample(^dut.port_underrun, "port underrun");
            sample(^dut.port_overflow, "port overflow");
            sample(^{dut.status_skipped, dut.frame_sent, dut.frame_dropped, dut.vc_dropped}, "frame events");
            sample(^dut.port_a.sequencer.state, "port A sequencer state");
            sample(^dut.port_b.sequencer.state, "port B sequencer state");
        end

    // lane clock domains
    always @(posedge dut.sclk_a)
        if (sclk_a_armed) begin
            sample(driven(csi_a_hs), "port A lane HS outputs");
            sample(dut.port_underflow[0], "port A underflow");
            sample(driven({csi_a_lp_p, csi_a_lp_n}), "port A lane LP outputs");
            sample(^{dut.port_a.phy.hs_off_q, dut.port_a.phy.lp_p_off_q, dut.port_a.phy.lp_n_off_q},
                   "port A pad enables");
        end

    always @(posedge dut.sclk_b)
        if (sclk_b_armed) begin
            sample(driven(csi_b_hs), "port B lane HS outputs");
            sample(dut.port_underflow[1], "port B underflow");
            sample(driven({csi_b_lp_p, csi_b_lp_n}), "port B lane LP outputs");
            sample(^{dut.port_b.phy.hs_off_q, dut.port_b.phy.lp_p_off_q, dut.port_b.phy.lp_n_off_q},
                   "port B pad enables");
        end

    // Pad timing of both ports
    xcheck_lane_timing port_a_pads (.hs(csi_a_hs), .lp_p(csi_a_lp_p), .lp_n(csi_a_lp_n));
    xcheck_lane_timing port_b_pads (.hs(csi_b_hs), .lp_p(csi_b_lp_p), .lp_n(csi_b_lp_n));

    // I2C writes at 400 kHz
    localparam realtime QUARTER = 625.0;
    int nacks = 0;

    task automatic i2c_bit(input logic value);
        sda_low = !value;
        #(QUARTER) i2c_scl = 1'b1;
        #(2 * QUARTER) i2c_scl = 1'b0;
        #(QUARTER);
    endtask

    task automatic i2c_byte(input logic [7:0] value);
        for (int i = 7; i >= 0; i--)
            i2c_bit(value[i]);
        sda_low = 1'b0;
        #(QUARTER) i2c_scl = 1'b1;
        #(QUARTER) if (i2c_sda !== 1'b0) nacks++;
        #(QUARTER) i2c_scl = 1'b0;
        #(QUARTER);
    endtask

    task automatic write_register(input logic [15:0] address, input logic [7:0] value);
        sda_low = 1'b1;
        #(QUARTER) i2c_scl = 1'b0;
        #(QUARTER);
        i2c_byte(8'h78);
        i2c_byte(address[15:8]);
        i2c_byte(address[7:0]);
        i2c_byte(value);
        sda_low = 1'b1;
        #(QUARTER) i2c_scl = 1'b1;
        #(QUARTER) sda_low = 1'b0;
        #(2 * QUARTER);
        $display("tb_xcheck: wrote 0x%02h to 0x%04h at %t", value, address, $realtime);
    endtask

    // Ports on with dec held in reset, so that the first frame start of every
    // channel comes after both clock lanes run. The timers start their first
    // frame on the first line tick after a dec reset, which would otherwise
    // fall inside t_init and be dropped.
    logic lanes_done = 1'b0;

    initial begin
        if ($test$plusargs("no_lanes")) begin
            lanes_done = 1'b1;
        end else begin
            wait (ref_armed);
            write_register(16'h0012, 8'h01);
            write_register(16'h0023, 8'h03);
            fork
                wait (dut.port_running === 2'b11);
                #400000;
            join_any
            disable fork;
            $display("tb_xcheck: port_running %b at %t", dut.port_running, $realtime);
            write_register(16'h0012, 8'h00);
            fork
                wait (port_a_pads.complete && port_b_pads.complete);
                #400000;
            join_any
            disable fork;
            lanes_done = 1'b1;
        end
    end

    // Prepare checks over every lane of both ports
    function automatic string span(input realtime low_a, input realtime high_a,
                                   input realtime low_b, input realtime high_b);
        return $sformatf("port A %0.1f to %0.1f ns, port B %0.1f to %0.1f ns", low_a, high_a, low_b, high_b);
    endfunction

    task automatic prepare_results(input int file);
        realtime ui, hs_low, hs_high, hs_zero_low, clk_low, clk_high, clk_zero_low;
        logic measured;
        string lanes;

        ui = port_a_pads.ui > port_b_pads.ui ? port_a_pads.ui : port_b_pads.ui;
        measured = port_a_pads.complete && port_b_pads.complete && nacks == 0 && port_a_pads.faults == 0
                   && port_b_pads.faults == 0;
        lanes = $sformatf("%0d and %0d bursts on ports A and B, UI %0.4f and %0.4f ns", port_a_pads.bursts,
                          port_b_pads.bursts, port_a_pads.ui, port_b_pads.ui);
        if (!measured)
            lanes = $sformatf("%s, not every lane measured (%0d unacknowledged bytes, %0d and %0d pad faults)",
                              lanes, nacks, port_a_pads.faults, port_b_pads.faults);
        hs_low = port_a_pads.hs_prepare_min < port_b_pads.hs_prepare_min ? port_a_pads.hs_prepare_min
                                                                        : port_b_pads.hs_prepare_min;
        hs_high = port_a_pads.hs_prepare_max > port_b_pads.hs_prepare_max ? port_a_pads.hs_prepare_max
                                                                         : port_b_pads.hs_prepare_max;
        hs_zero_low = port_a_pads.hs_zero_min < port_b_pads.hs_zero_min ? port_a_pads.hs_zero_min
                                                                       : port_b_pads.hs_zero_min;
        clk_low = port_a_pads.clk_prepare_min < port_b_pads.clk_prepare_min ? port_a_pads.clk_prepare_min
                                                                           : port_b_pads.clk_prepare_min;
        clk_high = port_a_pads.clk_prepare_max > port_b_pads.clk_prepare_max ? port_a_pads.clk_prepare_max
                                                                            : port_b_pads.clk_prepare_max;
        clk_zero_low = port_a_pads.clk_zero_min < port_b_pads.clk_zero_min ? port_a_pads.clk_zero_min
                                                                          : port_b_pads.clk_zero_min;

        $fdisplay(file, "tb_xcheck_hs_prepare %s T_HS-PREPARE at the data lane pads %s, limit %0.1f to %0.1f ns; %s",
                  measured && hs_low >= 40.0 + 4 * ui && hs_high <= 85.0 + 6 * ui ? "pass" : "fail",
                  span(port_a_pads.hs_prepare_min, port_a_pads.hs_prepare_max, port_b_pads.hs_prepare_min,
                       port_b_pads.hs_prepare_max), 40.0 + 4 * ui, 85.0 + 6 * ui, lanes);
        $fdisplay(file, "tb_xcheck_hs_prepare_zero %s T_HS-PREPARE + T_HS-ZERO at the data lane pads from %0.1f ns (port A) and %0.1f ns (port B), limit %0.1f ns; %s",
                  measured && hs_zero_low >= 145.0 + 10 * ui ? "pass" : "fail", port_a_pads.hs_zero_min,
                  port_b_pads.hs_zero_min, 145.0 + 10 * ui, lanes);
        $fdisplay(file, "tb_xcheck_clk_prepare %s T_CLK-PREPARE at the clock lane pads %s, limit 38.0 to 95.0 ns; %s",
                  measured && clk_low >= 38.0 && clk_high <= 95.0 ? "pass" : "fail",
                  span(port_a_pads.clk_prepare_min, port_a_pads.clk_prepare_max, port_b_pads.clk_prepare_min,
                       port_b_pads.clk_prepare_max), lanes);
        $fdisplay(file, "tb_xcheck_clk_prepare_zero %s T_CLK-PREPARE + T_CLK-ZERO at the clock lane pads from %0.1f ns (port A) and %0.1f ns (port B), limit 300.0 ns; %s",
                  measured && clk_zero_low >= 300.0 ? "pass" : "fail", port_a_pads.clk_zero_min,
                  port_b_pads.clk_zero_min, lanes);
    endtask

    // Release the reset, wait for every domain and store_ready, then run on
    logic store_ready_seen = 1'b0;

    always @(posedge dut.clk_dec)
        if (dut.store_ready === 4'hf)
            store_ready_seen <= 1'b1;

    initial begin
        $timeformat(-9, 1, " ns", 10);
        $display("tb_xcheck: reset held");
        #2000 rst_n = 1'b1;
        $display("tb_xcheck: reset released");
        fork
            wait (ref_armed && dec_armed && mem_armed && byte_armed && sclk_a_armed && sclk_b_armed
                  && store_ready_seen);
            #100000;
        join_any
        disable fork;
        $display("tb_xcheck: every domain out of reset, store_ready %b at %t", dut.store_ready, $realtime);

        // Run on for two line periods, so the flywheel line ticks reach the timers
        #100000;
        wait (lanes_done);
        if (!(ref_armed && dec_armed && mem_armed && byte_armed && sclk_a_armed && sclk_b_armed)) begin
            unknowns++;
            $display("tb_xcheck: a domain never left reset (ref %b dec %b mem %b byte %b sclk_a %b sclk_b %b)",
                     ref_armed, dec_armed, mem_armed, byte_armed, sclk_a_armed, sclk_b_armed);
        end
        if (!store_ready_seen) begin
            unknowns++;
            $display("tb_xcheck: store_ready never rose");
        end
        foreach (names[i])
            $display("tb_xcheck: %s unknown %0d times from %t to %t", names[i], counts[i], first_seen[i],
                     last_seen[i]);
        $display("tb_xcheck: %0d checks, %0d failed", checks, unknowns);

        // Write the prepare checks
        if (!$test$plusargs("no_lanes")) begin
            string path;
            int file;
            prepare_results(1);
            if ($value$plusargs("prepare_result=%s", path)) begin
                file = $fopen(path, "w");
                prepare_results(file);
                $fclose(file);
            end
        end
        $finish;
    end

endmodule

// LP-00 to HS-0 and to the first edge of every lane of one port at its pads.
// In four states a released HS output reads z, so the start of HS-0 is the
// first driven 0 after LP-00. A data lane is sampled on every clock lane edge,
// which falls in the middle of its bit, and its zero ends half a UI before
// the sample of the first bit of the sync byte 0xB8.
module xcheck_lane_timing (
    input wire [4:0] hs,
    input wire [4:0] lp_p,
    input wire [4:0] lp_n
);

    realtime ui = 0.0;
    realtime hs_prepare_min = 1.0e9, hs_prepare_max = 0.0, hs_zero_min = 1.0e9;
    realtime clk_prepare_min = 1.0e9, clk_prepare_max = 0.0, clk_zero_min = 1.0e9;
    int bursts = 0, faults = 0;
    logic [4:0] measured = '0;
    logic complete;

    assign complete = &measured;

    // UI from the running clock lane
    realtime clock_edge = 0.0;

    always @(hs[4])
        if (hs[4] === 1'b0 || hs[4] === 1'b1) begin
            if (clock_edge > 0.0 && $realtime - clock_edge < 3.0)
                ui = $realtime - clock_edge;
            clock_edge = $realtime;
        end else
            clock_edge = 0.0;

    for (genvar lane = 0; lane < 5; lane++) begin : g_lane
        logic [1:0] lp_was = 2'b11;
        logic armed = 1'b0, driving = 1'b0;
        logic [7:0] shift = '0;
        realtime lp00_at = 0.0;
        realtime sampled [8];

        // Arm on LP-01 to LP-00
        always @(lp_p[lane] or lp_n[lane]) begin
            if (lp_was === 2'b01 && lp_p[lane] === 1'b0 && lp_n[lane] === 1'b0) begin
                lp00_at = $realtime;
                armed = 1'b1;
                driving = 1'b0;
                shift = '0;
            end
            lp_was = {lp_p[lane], lp_n[lane]};
        end

        // Prepare ends at the first driven level, which must be HS-0
        always @(hs[lane]) begin
            realtime elapsed;
            elapsed = $realtime - lp00_at;
            if (armed && !driving && hs[lane] !== 1'bz) begin
                driving = 1'b1;
                if (hs[lane] !== 1'b0) begin
                    faults++;
                    armed = 1'b0;
                    $display("xcheck_lane_timing: %m lane %0d left LP-00 at %b, not HS-0", lane, hs[lane]);
                end else if (lane == 4) begin
                    if (elapsed < clk_prepare_min) clk_prepare_min = elapsed;
                    if (elapsed > clk_prepare_max) clk_prepare_max = elapsed;
                end else begin
                    if (elapsed < hs_prepare_min) hs_prepare_min = elapsed;
                    if (elapsed > hs_prepare_max) hs_prepare_max = elapsed;
                end

            // The clock lane's zero ends at its first edge
            end else if (lane == 4 && armed && driving && hs[lane] === 1'b1) begin
                if (elapsed < clk_zero_min) clk_zero_min = elapsed;
                measured[lane] = 1'b1;
                armed = 1'b0;
            end
        end

        // Find the sync byte least significant bit first, as the receiver does
        if (lane < 4) begin : g_data
            always @(hs[4])
                if (armed && driving && (hs[4] === 1'b0 || hs[4] === 1'b1)) begin
                    realtime sync_start;
                    shift = {hs[lane] === 1'b1, shift[7:1]};
                    for (int k = 0; k < 7; k++)
                        sampled[k] = sampled[k + 1];
                    sampled[7] = $realtime;
                    if (shift == 8'hB8) begin
                        armed = 1'b0;
                        sync_start = sampled[0] - ui / 2.0;
                        if (sync_start - lp00_at < hs_zero_min) hs_zero_min = sync_start - lp00_at;
                        measured[lane] = 1'b1;
                        if (lane == 0) bursts++;
                    end else if ($realtime - lp00_at > 2000.0) begin
                        armed = 1'b0;
                        faults++;
                        $display("xcheck_lane_timing: %m lane %0d no sync byte within 2 us of LP-00", lane);
                    end
                end
        end
    end

endmodule
