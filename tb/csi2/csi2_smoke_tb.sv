// CSI-2 output smoke test

`timescale 1ps/1ps

module csi2_smoke_tb;

    import ks_csi_pkg::*;

    // Edge clock at 297 MHz, byte clock at exactly a quarter of it
    logic eclk = 1'b0, clk_byte = 1'b0, sclk;
    logic div_rst = 1'b1;

    always #1684 eclk = ~eclk;
    initial begin
        #900;
        forever #6736 clk_byte = ~clk_byte;
    end

    CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(div_rst), .ALIGNWD(1'b0), .CDIVX(sclk));

    // Clock lane clocks a quarter eclk period late, as ks_clocks aligns them
    logic eclk_90, sclk_90;

    assign #842 eclk_90 = eclk;
    assign #842 sclk_90 = sclk;

    logic rst_byte = 1'b1, rst_sclk = 1'b1;
    logic timing_on = 1'b1;

    // Configuration
    logic        cfg_valid = 1'b0;
    logic [3:0]  cfg_ch_enable = 4'b1111;
    logic [1:0]  cfg_port_enable = 2'b11;
    logic [3:0]  cfg_port_map = 4'b1100;
    logic [1:0]  cfg_port_down = 2'b00;
    logic [7:0]  cfg_vc_map = 8'hE4;
    logic [7:0]  cfg_vc_map_failover = 8'hE4;
    logic [15:0] cfg_t_init = 16'd200;
    logic [7:0]  cfg_t_hs_zero = T_HS_ZERO_DEFAULT;
    logic [7:0]  cfg_t_hs_trail = T_HS_TRAIL_DEFAULT;

    // Line SRAM heads
    localparam int SLOTS = 64;
    logic [25:0] tags [4][SLOTS];
    int          line_of [4][SLOTS];
    int          head [4], tail [4], word_index [4];

    logic [3:0]   entry_valid, word_valid, word_ready, entry_done, skipped;
    logic [151:0] entry_tag;
    logic [127:0] word_data;

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            logic [25:0] tag;
            tag = tags[c][head[c] % SLOTS];
            entry_valid[c] = head[c] != tail[c];
            entry_tag[38*c +: 38] = 38'(tag);
            word_valid[c] = entry_valid[c] && tag[25];
            word_data[32*c +: 32] = {2'(c), tag[5:0], 8'(line_of[c][head[c] % SLOTS]), 16'(word_index[c])};
        end
    end

    initial
        for (int c = 0; c < 4; c++) begin
            head[c] = 0;
            tail[c] = 0;
            word_index[c] = 0;
        end

    always @(posedge clk_byte) begin
        for (int c = 0; c < 4; c++) begin
            if (entry_done[c]) begin
                head[c] <= head[c] + 1;
                word_index[c] <= 0;
            end else if (word_ready[c])
                word_index[c] <= word_index[c] + 1;
        end
    end

    // Scheduler and both ports
    logic [1:0]  pkt_valid, pkt_ready, pkt_long, pkt_done, port_word_valid, port_word_ready;
    logic [15:0] pkt_data_id;
    logic [31:0] pkt_field;
    logic [63:0] port_word_data;
    logic [1:0]  port_idle, port_running, underrun, overflow, underflow;

    ks_port_sched sched (
        .clk_byte(clk_byte), .rst_byte(rst_byte),
        .cfg_valid(cfg_valid), .cfg_ch_enable(cfg_ch_enable), .cfg_port_enable(cfg_port_enable),
        .cfg_port_map(cfg_port_map), .cfg_port_down(cfg_port_down), .cfg_vc_map(cfg_vc_map),
        .cfg_vc_map_failover(cfg_vc_map_failover), .port_running(port_running),
        .entry_valid(entry_valid), .entry_tag(entry_tag), .word_valid(word_valid),
        .word_data(word_data), .word_ready(word_ready), .entry_done(entry_done), .crossing_ready(4'hF),
        .pkt_valid(pkt_valid), .pkt_ready(pkt_ready), .pkt_long(pkt_long),
        .pkt_data_id(pkt_data_id), .pkt_field(pkt_field), .pkt_done(pkt_done),
        .port_word_valid(port_word_valid), .port_word_data(port_word_data),
        .port_word_ready(port_word_ready), .status_skipped(skipped)
    );

    for (genvar p = 0; p < 2; p++) begin : g_port
        wire [4:0] hs_pad, lp_p_pad, lp_n_pad;

        ks_csi_port port (
            .clk_byte(clk_byte), .rst_byte(rst_byte), .rst_byte_link(rst_byte), .sclk(sclk), .eclk(eclk), .rst_sclk(rst_sclk),
            .sclk_90(sclk_90), .eclk_90(eclk_90),
            .cfg_valid(cfg_valid), .cfg_port_enable(cfg_port_enable[p]),
            .cfg_t_init(cfg_t_init), .cfg_t_lpx(T_LPX_DEFAULT),
            .cfg_t_hs_prepare(T_HS_PREPARE_DEFAULT), .cfg_t_hs_zero(cfg_t_hs_zero),
            .cfg_t_hs_trail(cfg_t_hs_trail), .cfg_t_hs_exit(T_HS_EXIT_DEFAULT),
            .cfg_t_clk_prepare(T_CLK_PREPARE_DEFAULT), .cfg_t_clk_zero(T_CLK_ZERO_DEFAULT),
            .cfg_t_clk_pre(T_CLK_PRE_DEFAULT), .cfg_t_clk_post(T_CLK_POST_DEFAULT),
            .cfg_t_clk_trail(T_CLK_TRAIL_DEFAULT),
            .pkt_valid(pkt_valid[p]), .pkt_ready(pkt_ready[p]), .pkt_long(pkt_long[p]),
            .pkt_data_id(pkt_data_id[8*p +: 8]), .pkt_field(pkt_field[16*p +: 16]),
            .pkt_done(pkt_done[p]),
            .word_valid(port_word_valid[p]), .word_data(port_word_data[32*p +: 32]),
            .word_ready(port_word_ready[p]),
            .port_idle(port_idle[p]), .port_running(port_running[p]),
            .status_underrun(underrun[p]), .status_overflow(overflow[p]),
            .status_underflow(underflow[p]),
            .hs_pad(hs_pad), .lp_p_pad(lp_p_pad), .lp_n_pad(lp_n_pad)
        );

        // Read the pad enables from the I/O flip-flops, because a two-state
        // simulator shows a released pad as 0.
        logic [4:0] hs_on, lp_p, lp_n;
        assign hs_on = ~{port.phy.clock_off_q, port.phy.hs_off_q};
        assign lp_p = {port.phy.clock_lp_p_q, port.phy.lp_p_q};
        assign lp_n = {port.phy.clock_lp_n_q, port.phy.lp_n_q};

        csi2_smoke_rx #(.PORT(p)) rx (
            .hs_pad(hs_pad), .hs_on(hs_on), .lp_p(lp_p), .lp_n(lp_n), .enable_timing(timing_on)
        );

        csi2_centre_check #(.UI(1684.0), .TOLERANCE(10.0)) centre (.hs_pad(hs_pad), .hs_on(hs_on));
    end

    // A receiver with idle pins that takes a planted stream of packet headers
    csi2_smoke_rx #(.PORT(2)) planted (
        .hs_pad(5'b0), .hs_on(5'b0), .lp_p(5'b11111), .lp_n(5'b11111), .enable_timing(1'b0)
    );

    // Expected packets per virtual channel: data identifier, pattern tag, word count
    logic [39:0] expected [4][$];

    task automatic push(input int c, input logic [25:0] tag, input int line);
        tags[c][tail[c] % SLOTS] = tag;
        line_of[c][tail[c] % SLOTS] = line;
        tail[c] = tail[c] + 1;
    endtask

    task automatic add_frame(input int c, input int frame, input int lines, input bit sent,
                             input bit flag_start, input bit flag_end, input logic [4:0] reason);
        logic [7:0] vc;
        bit first, final_line;
        vc = 8'(c << 6);
        for (int n = 0; n < lines; n++) begin
            first = n == 0;
            final_line = n == lines - 1;
            push(c, {1'b1, first, final_line, first && flag_start, final_line && flag_end,
                     reason, 16'(frame)}, n);
        end
        if (sent) begin
            expected[c].push_back({vc | 8'h00, 16'h0000, 16'(frame)});
            if (flag_start)
                expected[c].push_back({vc | 8'h08, 16'h0000, 16'(reason)});
            for (int n = 0; n < lines; n++)
                expected[c].push_back({vc | 8'h1E, 2'(c), 6'(frame), 8'(n), 16'd2560});
            if (flag_end)
                expected[c].push_back({vc | 8'h08, 16'h0000, 16'(reason)});
            expected[c].push_back({vc | 8'h01, 16'h0000, 16'(frame)});
        end
    endtask

    // Check results
    int fd;
    string result_path = "csi2_smoke.result";

    function automatic void report(input string name, input bit ok, input string note);
        $display("csi2 smoke: %s %s %s", name, ok ? "pass" : "fail", note);
        if (fd != 0)
            $fdisplay(fd, "%s %s %s", name, ok ? "pass" : "fail", note);
    endfunction

    function automatic logic [15:0] crc_bytes(input logic [7:0] bytes [$]);
        logic [15:0] crc;
        crc = 16'hFFFF;
        for (int k = 0; k < bytes.size(); k++)
            for (int i = 0; i < 8; i++)
                crc = (crc[0] ^ bytes[k][i]) ? (crc >> 1) ^ 16'h8408 : crc >> 1;
        return crc;
    endfunction

    // Keep the status pulses
    logic status_seen = 1'b0;
    always @(posedge clk_byte)
        if (!rst_byte && (underrun != 0 || overflow != 0))
            status_seen <= 1'b1;
    always @(posedge sclk)
        if (!rst_sclk && underflow != 0)
            status_seen <= 1'b1;

    task automatic wait_drained(input int limit_us);
        int waited;
        waited = 0;
        while (waited < limit_us * 1000) begin
            bit empty;
            empty = 1'b1;
            for (int c = 0; c < 4; c++)
                if (head[c] != tail[c])
                    empty = 1'b0;
            if (empty && (port_idle | ~cfg_port_enable) == 2'b11)
                break;
            #1ns;
            waited++;
        end
        repeat (40) @(posedge clk_byte);
    endtask

    int prepare_zero_before;
    bit clock_stopped, reset_drained, drained_in_reset, init_lp11, entry_lp11;
    real enable_post, enable_trail, entry_trail, entry_prepare_zero;
    int enable_stops, enable_starts, logged_at_reset, logged_in_reset, logged_before;
    int disabled_frame_packets, decimation_first, decimation_last;
    int starts_before, stops_before, bursts_before;
    int init_starts, entry_starts, entry_stops, entry_bursts;

    function automatic int logged_before_frame();
        return logged_before;
    endfunction
    logic [7:0] vector [$] = '{8'hFF, 8'h00, 8'h00, 8'h02, 8'hB9, 8'hDC, 8'hF3, 8'h72,
                               8'hBB, 8'hD4, 8'hB8, 8'h5A, 8'hC8, 8'h75, 8'hC2, 8'h7C,
                               8'h81, 8'hF8, 8'h05, 8'hDF, 8'hFF, 8'h00, 8'h00, 8'h01};

    initial begin
        void'($value$plusargs("result=%s", result_path));
        fd = $fopen(result_path, "w");

        // Check the checker on the CSI-2 specification's CRC example
        report("csi2-smoke-crc-vector", crc_bytes(vector) == 16'h00F0,
               $sformatf("checker CRC %04h of the 24-byte example", crc_bytes(vector)));

        // Plant a second frame start on an open VC and a line on a VC with no
        // open frame, then a frame cut by a link restart, which is no fault
        planted.track(2'd1, 6'h00);
        planted.track(2'd1, 6'h1E);
        planted.track(2'd1, 6'h00);
        planted.track(2'd2, 6'h1E);
        planted.track(2'd3, 6'h00);
        planted.close_all();
        planted.track(2'd3, 6'h00);
        planted.track(2'd3, 6'h01);
        report("csi2-smoke-vc-order-negative", planted.vc_start_open == 1 && planted.vc_closed == 1,
               $sformatf("planted stream: %0d frame starts on an open VC, %0d packets on a VC with no open frame, 1 of each planted",
                         planted.vc_start_open, planted.vc_closed));

        $display("csi2 smoke: releasing resets");
        repeat (4) @(posedge eclk);
        div_rst = 1'b0;
        repeat (8) @(posedge sclk);
        rst_sclk <= 1'b0;
        @(posedge clk_byte);
        rst_byte <= 1'b0;
        repeat (4) @(posedge clk_byte);
        cfg_valid <= 1'b1;

        // Queue the first frames two edges after both ports run. The entries
        // can be taken at the edge that queues them, and the scheduler sees
        // port_running through a register.
        wait (port_running == 2'b11);
        repeat (2) @(posedge clk_byte);

        // Two channels a port, two frames each
        $display("csi2 smoke: normal traffic");
        add_frame(0, 1, 3, 1, 0, 0, 5'd0);
        add_frame(1, 1, 3, 1, 1, 0, 5'd1);
        add_frame(2, 1, 3, 1, 0, 0, 5'd0);
        add_frame(3, 1, 3, 1, 0, 0, 5'd0);
        add_frame(0, 2, 3, 1, 0, 0, 5'd0);
        add_frame(1, 2, 3, 1, 0, 0, 5'd0);
        add_frame(2, 2, 3, 1, 0, 1, 5'd4);
        add_frame(3, 2, 3, 1, 0, 0, 5'd0);

        // Rewrite two counts in mid-traffic
        repeat (3000) @(posedge clk_byte);
        $display("csi2 smoke: changing HS zero and trail counts during traffic");
        prepare_zero_before = int'(g_port[0].rx.min_prepare_zero);
        cfg_t_hs_zero <= 8'd14;
        cfg_t_hs_trail <= 8'd8;
        wait_drained(400);
        g_port[0].rx.min_prepare_zero = 1.0e9;

        // A frame start taken after its channel was disabled is still sent,
        // because the frame timer applies the enable
        $display("csi2 smoke: channel 3 disabled with a frame queued");
        cfg_ch_enable <= 4'b0111;
        repeat (10) @(posedge clk_byte);
        logged_before = g_port[1].rx.log.size();
        add_frame(3, 3, 2, 1, 0, 0, 5'd0);
        wait_drained(200);
        disabled_frame_packets = g_port[1].rx.log.size() - logged_before;
        cfg_ch_enable <= 4'b1111;

        // Port B reported down: all four channels on port A. Every stamp is
        // zero, so the four frames of a period start together; each channel
        // skips frame 5, which would bunch them, and then alternates, so
        // frames 6 and 9 are sent whatever their numbers.
        $display("csi2 smoke: port B down");
        cfg_port_down <= 2'b10;
        repeat (10) @(posedge clk_byte);
        decimation_first = g_port[0].rx.log.size();
        for (int c = 0; c < 4; c++) begin
            add_frame(c, 5, 2, 0, 0, 0, 5'd0);
            add_frame(c, 6, 2, 1, 0, 0, 5'd0);
            add_frame(c, 7, 1, 0, 0, 0, 5'd0);
            add_frame(c, 9, 1, 1, 0, 0, 5'd0);
            add_frame(c, 10, 1, 0, 0, 0, 5'd0);
        end
        wait_drained(1200);
        decimation_last = g_port[0].rx.log.size();

        // Port A disabled: its clock lane must stop, a frame that starts
        // meanwhile is not sent, and so is one that starts before the clock
        // lane is back in HS
        $display("csi2 smoke: port A disabled and enabled again");
        stops_before = g_port[0].rx.clock_stops;
        cfg_port_enable[0] <= 1'b0;
        repeat (200) @(posedge clk_byte);
        clock_stopped = g_port[0].rx.clock_stops == stops_before + 1 && !port_running[0];
        add_frame(0, 11, 2, 0, 0, 0, 5'd0);
        wait_drained(100);
        cfg_port_enable[0] <= 1'b1;
        repeat (2) @(posedge clk_byte);
        add_frame(0, 13, 2, 0, 0, 0, 5'd0);
        wait (port_running[0]);
        add_frame(0, 15, 2, 1, 0, 0, 5'd0);
        wait_drained(400);
        enable_post = g_port[0].rx.clk_post;
        enable_trail = g_port[0].rx.clk_trail;
        enable_stops = g_port[0].rx.clock_stops - stops_before;
        enable_starts = g_port[0].rx.clock_starts;

        // Clear the enable during t_init, then during the clock lane's HS-0
        $display("csi2 smoke: port A enable cleared during t_init and during the clock entry");
        cfg_port_enable[0] <= 1'b0;
        wait (g_port[0].rx.clock_state == 3'b011);
        repeat (200) @(posedge clk_byte);
        starts_before = g_port[0].rx.clock_starts;
        stops_before = g_port[0].rx.clock_stops;
        bursts_before = g_port[0].rx.bursts;
        cfg_port_enable[0] <= 1'b1;
        repeat (100) @(posedge clk_byte);
        cfg_port_enable[0] <= 1'b0;
        repeat (400) @(posedge clk_byte);
        init_starts = g_port[0].rx.clock_starts - starts_before;
        init_lp11 = g_port[0].lp_p[4] && g_port[0].lp_n[4] && !g_port[0].hs_on[4];
        cfg_port_enable[0] <= 1'b1;
        wait (g_port[0].rx.clock_state == 3'b000);
        repeat (8) @(posedge clk_byte);
        cfg_port_enable[0] <= 1'b0;
        repeat (400) @(posedge clk_byte);
        entry_starts = g_port[0].rx.clock_starts - starts_before;
        entry_stops = g_port[0].rx.clock_stops - stops_before;
        entry_bursts = g_port[0].rx.bursts - bursts_before;
        entry_trail = g_port[0].rx.clk_trail;
        entry_prepare_zero = g_port[0].rx.clk_prepare_zero;
        entry_lp11 = g_port[0].lp_p[4] && g_port[0].lp_n[4] && !g_port[0].hs_on[4];
        cfg_port_enable[0] <= 1'b1;
        wait (port_running[0]);

        // Hold an sclk reset for three line periods from the middle of a
        // line. That line is cut, the rest of its frame and a frame that
        // starts during the hold are dropped at once, so the queue drains,
        // and so is a frame that starts before the clock lane is back.
        $display("csi2 smoke: sclk reset held for three line periods");
        cfg_port_down <= 2'b00;
        repeat (10) @(posedge clk_byte);
        logged_before = g_port[0].rx.log.size();
        add_frame(0, 16, 3, 0, 0, 0, 5'd0);
        expected[0].push_back({8'h00, 16'h0000, 16'd16});
        expected[0].push_back({8'h1E, 2'd0, 6'd16, 8'd0, 16'd2560});
        wait (g_port[0].rx.log.size() == logged_before_frame() + 2);
        wait (g_port[0].port.packetizer.active);
        repeat (100) @(posedge clk_byte);
        timing_on = 1'b0;
        @(posedge sclk);
        rst_sclk <= 1'b1;
        logged_at_reset = g_port[0].rx.log.size();
        repeat (100) @(posedge clk_byte);
        add_frame(0, 17, 2, 0, 0, 0, 5'd0);
        repeat (9800) @(posedge clk_byte);
        drained_in_reset = head[0] == tail[0];
        logged_in_reset = g_port[0].rx.log.size() - logged_at_reset;
        @(posedge sclk);
        rst_sclk <= 1'b0;
        repeat (4) @(posedge clk_byte);
        add_frame(0, 18, 1, 0, 0, 0, 5'd0);
        wait (port_running[0]);
        repeat (10) @(posedge clk_byte);
        timing_on = 1'b1;
        add_frame(0, 19, 2, 1, 0, 0, 5'd0);
        wait_drained(400);
        reset_drained = head[0] == tail[0] && port_idle[0];

        // Compare
        begin
            int ecc, crc, payload, timing, checked, mismatches, total;
            logic [39:0] got [4][$];
            ecc = 0; crc = 0; payload = 0; timing = 0; checked = 0; mismatches = 0; total = 0;
            ecc = g_port[0].rx.ecc_errors + g_port[1].rx.ecc_errors;
            crc = g_port[0].rx.crc_errors + g_port[1].rx.crc_errors;
            payload = g_port[0].rx.payload_errors + g_port[1].rx.payload_errors;
            timing = g_port[0].rx.timing_errors + g_port[1].rx.timing_errors;
            checked = g_port[0].rx.crc_checked + g_port[1].rx.crc_checked;

            // Merge both ports' packets in time order, then sort by channel
            begin
                int a, b;
                a = 0;
                b = 0;
                while (a < g_port[0].rx.log.size() || b < g_port[1].rx.log.size()) begin
                    logic [39:0] entry;
                    if (b >= g_port[1].rx.log.size()
                        || a < g_port[0].rx.log.size() && g_port[0].rx.log_time[a] <= g_port[1].rx.log_time[b]) begin
                        entry = g_port[0].rx.log[a];
                        a++;
                    end else begin
                        entry = g_port[1].rx.log[b];
                        b++;
                    end
                    got[entry[39:38]].push_back(entry);
                end
            end
            for (int c = 0; c < 4; c++) begin
                total += expected[c].size();
                if (got[c].size() != expected[c].size()) begin
                    mismatches++;
                    $display("csi2 smoke: VC %0d has %0d packets, expected %0d", c, got[c].size(),
                             expected[c].size());
                end else
                    for (int i = 0; i < expected[c].size(); i++)
                        if (got[c][i] != expected[c][i]) begin
                            mismatches++;
                            $display("csi2 smoke: VC %0d packet %0d is %h, expected %h", c, i,
                                     got[c][i], expected[c][i]);
                        end
            end
            report("csi2-smoke-ecc", ecc == 0, $sformatf("%0d header ECC errors", ecc));
            report("csi2-smoke-crc", crc == 0 && checked > 0,
                   $sformatf("%0d CRC errors in %0d long packets", crc, checked));
            report("csi2-smoke-payload", payload == 0, $sformatf("%0d broken payloads", payload));
            report("csi2-smoke-order", mismatches == 0,
                   $sformatf("%0d of %0d expected packets out of place, decimation included",
                             mismatches, total));
            report("csi2-smoke-dphy-timing", timing == 0,
                   $sformatf("%0d violations, HS prepare %0.1f to %0.1f ns, trail %0.1f to %0.1f ns, exit from %0.1f ns",
                             timing, g_port[0].rx.min_prepare / 1000.0, g_port[0].rx.max_prepare / 1000.0,
                             g_port[0].rx.min_trail / 1000.0, g_port[0].rx.max_trail / 1000.0,
                             g_port[0].rx.min_exit / 1000.0));
            report("csi2-smoke-clock-entry",
                   g_port[0].rx.clk_prepare_zero >= 300000.0 && g_port[1].rx.clk_prepare_zero >= 300000.0,
                   $sformatf("clock prepare %0.1f ns, prepare and zero %0.1f ns",
                             g_port[0].rx.clk_prepare / 1000.0, g_port[0].rx.clk_prepare_zero / 1000.0));
            report("csi2-smoke-settings", prepare_zero_before > 0
                   && g_port[0].rx.min_prepare_zero > real'(prepare_zero_before) + 30000.0,
                   $sformatf("HS prepare and zero %0.1f ns before, %0.1f ns after the change",
                             prepare_zero_before / 1000.0, g_port[0].rx.min_prepare_zero / 1000.0));
            report("csi2-smoke-port-enable", clock_stopped && enable_stops == 1 && enable_starts == 2,
                   $sformatf("port A clock stopped %0d time after a post of %0.1f ns and a trail of %0.1f ns, started %0d times",
                             enable_stops, enable_post / 1000.0, enable_trail / 1000.0, enable_starts));
            report("csi2-smoke-enable-during-entry", init_starts == 0 && init_lp11
                   && entry_starts == 1 && entry_stops == 1 && entry_bursts == 0 && entry_lp11
                   && entry_prepare_zero >= 300000.0 && entry_trail >= 60000.0
                   && entry_trail <= 105000.0 + 12 * 1684.0,
                   $sformatf("clock starts %0d after a clear in t_init, %0d start and %0d stop after a clear in HS-0 with a trail of %0.1f ns, %0d bursts",
                             init_starts, entry_starts, entry_stops, entry_trail / 1000.0, entry_bursts));
            report("csi2-smoke-channel-enable", disabled_frame_packets == 4,
                   $sformatf("%0d of 4 packets of a frame queued before its channel was disabled",
                             disabled_frame_packets));
            begin
                int starts, others;
                starts = 0;
                others = 0;
                for (int i = decimation_first; i < decimation_last; i++)
                    if (g_port[0].rx.log[i][37:32] == 6'h00) begin
                        starts++;
                        if (g_port[0].rx.log[i][15:0] != 16'd6 && g_port[0].rx.log[i][15:0] != 16'd9)
                            others++;
                    end
                report("csi2-smoke-decimation", starts == 8 && others == 0,
                       $sformatf("%0d frame starts on port A with four channels, %0d of them other than 6 and 9, 8 expected",
                                 starts, others));
            end
            report("csi2-smoke-link-reset", reset_drained && drained_in_reset && logged_in_reset == 0
                   && g_port[0].rx.cut_packets == 1 && g_port[1].rx.cut_packets == 0,
                   $sformatf("%0d line cut on port A, queue drained during the reset: %0d, packets during the reset %0d, drained after it: %0d",
                             g_port[0].rx.cut_packets, drained_in_reset, logged_in_reset, reset_drained));
            report("csi2-smoke-status", !status_seen, "no payload underrun, gearbox overflow or underflow");
            report("csi2-smoke-vc-order",
                   g_port[0].rx.vc_start_open + g_port[1].rx.vc_start_open == 0
                   && g_port[0].rx.vc_closed + g_port[1].rx.vc_closed == 0,
                   $sformatf("%0d frame starts on an open VC, %0d packets on a VC with no open frame, every VC closed at a clock lane stop",
                             g_port[0].rx.vc_start_open + g_port[1].rx.vc_start_open,
                             g_port[0].rx.vc_closed + g_port[1].rx.vc_closed));
            for (int p = 0; p < 2; p++) begin
                int measured, off_centre;
                real earliest, latest;
                measured = p == 0 ? g_port[0].centre.measured : g_port[1].centre.measured;
                off_centre = p == 0 ? g_port[0].centre.off_centre : g_port[1].centre.off_centre;
                earliest = p == 0 ? g_port[0].centre.earliest : g_port[1].centre.earliest;
                latest = p == 0 ? g_port[0].centre.latest : g_port[1].centre.latest;
                report(p == 0 ? "csi2-smoke-centre-a" : "csi2-smoke-centre-b", measured > 1000 && off_centre == 0,
                       $sformatf("%0d data edges, next clock edge %0.1f to %0.1f ps later, %0d off centre",
                                 measured, earliest, latest, off_centre));
            end
        end
        $fclose(fd);
        $finish;
    end

    // Stop a hung run with a failing result
    initial begin
        #5ms;
        $display("csi2 smoke: timed out");
        if (fd != 0)
            $fdisplay(fd, "csi2-smoke-timeout fail simulation hung");
        $finish;
    end

endmodule
