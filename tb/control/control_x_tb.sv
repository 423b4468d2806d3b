// Control block four-state check

`timescale 1ps/1ps

module control_x_tb;

    logic clk_ref = 0, clk_dec = 0, clk_mem = 0, clk_byte = 0, sclk_a = 0, sclk_b = 0;
    logic rst_ref = 1, rst_dec = 1, rst_mem = 1, rst_byte = 1, rst_sclk = 1;
    logic i2c_sda_drive_low, irq, dec_cfg_valid, byte_cfg_valid;
    logic [4:0] soft_reset;
    logic [3:0] dec_cfg_ch_enable, dec_cfg_pattern_enable, byte_cfg_ch_enable, byte_cfg_port_map;
    logic [7:0] dec_cfg_pattern_kind, byte_cfg_vc_map, byte_cfg_vc_map_failover;
    logic [1:0] byte_cfg_port_enable, byte_cfg_port_down;
    logic [15:0] byte_cfg_t_init;
    logic [7:0] byte_t [10];
    logic [31:0] timestamp = '0;
    int errors = 0;

    always #18519 clk_ref = !clk_ref;
    always #6173 clk_dec = !clk_dec;
    always #3704 clk_mem = !clk_mem;
    always #6734 clk_byte = !clk_byte;
    always #3367 sclk_a = !sclk_a;
    always #3371 sclk_b = !sclk_b;

    always @(posedge clk_dec)
        timestamp <= rst_dec ? '0 : timestamp + 1;

    ks_control dut (
        .clk_ref(clk_ref), .rst_ref(rst_ref), .i2c_scl(1'b1), .i2c_sda_in(1'b1),
        .i2c_sda_drive_low(i2c_sda_drive_low), .irq(irq),
        .status_lock(3'b111), .status_reset(5'b0), .soft_reset(soft_reset),
        .clk_dec(clk_dec), .rst_dec(rst_dec), .timestamp(timestamp),
        .status_line_lock(4'b0), .status_carrier(4'b0), .status_signal(4'b0), .stat_state(8'b0),
        .stat_relock(4'b0), .stat_flagged(4'b0), .stat_overrun(4'b0), .store_error(4'b0),
        .dec_cfg_valid(dec_cfg_valid), .dec_cfg_ch_enable(dec_cfg_ch_enable),
        .dec_cfg_pattern_enable(dec_cfg_pattern_enable), .dec_cfg_pattern_kind(dec_cfg_pattern_kind),
        .clk_mem(clk_mem), .rst_mem(rst_mem), .sdram_ready(1'b0),
        .mem_test_start(), .mem_test_link(), .mem_test_dec_reset(), .mem_test_result(110'd0),
        .clk_byte(clk_byte), .rst_byte(rst_byte),
        .port_running(2'b0), .port_idle(2'b11), .stat_underrun(4'b0), .stat_frame_sent(4'b0),
        .stat_frame_dropped(4'b0), .stat_packet_sent(2'b0), .stat_packet_abandoned(2'b0),
        .stat_port_underrun(2'b0), .stat_gearbox_overflow(2'b0), .stat_vc_dropped(4'b0),
        .byte_cfg_valid(byte_cfg_valid), .byte_cfg_ch_enable(byte_cfg_ch_enable),
        .byte_cfg_port_enable(byte_cfg_port_enable), .byte_cfg_port_map(byte_cfg_port_map),
        .byte_cfg_port_down(byte_cfg_port_down), .byte_cfg_vc_map(byte_cfg_vc_map),
        .byte_cfg_vc_map_failover(byte_cfg_vc_map_failover), .byte_cfg_t_init(byte_cfg_t_init),
        .byte_cfg_t_lpx(byte_t[0]), .byte_cfg_t_hs_prepare(byte_t[1]), .byte_cfg_t_hs_zero(byte_t[2]),
        .byte_cfg_t_hs_trail(byte_t[3]), .byte_cfg_t_hs_exit(byte_t[4]),
        .byte_cfg_t_clk_prepare(byte_t[5]), .byte_cfg_t_clk_zero(byte_t[6]),
        .byte_cfg_t_clk_pre(byte_t[7]), .byte_cfg_t_clk_post(byte_t[8]), .byte_cfg_t_clk_trail(byte_t[9]),
        .sclk_a(sclk_a), .rst_sclk_a(rst_sclk), .sclk_b(sclk_b), .rst_sclk_b(rst_sclk),
        .stat_gearbox_underflow(2'b0)
    );

    // Check a group of outputs for unknown bits.
    task automatic check(string name, logic [127:0] value);
        if ($isunknown(value)) begin
            errors++;
            $display("control_x: ERROR %s unknown: %h", name, value);
        end
    endtask

    initial begin
        $display("control_x: reset all domains for 2 us");
        #2000000;
        rst_mem = 0;
        rst_dec = 0;
        rst_byte = 0;
        rst_sclk = 0;
        #300000;
        rst_ref = 0;

        // Control outputs must be known from the first cycles after reset.
        $display("control_x: checking control outputs");
        check("i2c_sda_drive_low", i2c_sda_drive_low);
        check("irq", irq);
        check("soft_reset", soft_reset);
        check("dec_cfg_valid", dec_cfg_valid);
        check("byte_cfg_valid", byte_cfg_valid);

        // settings, once valid
        #5000000;
        check("dec_cfg_valid", dec_cfg_valid);
        check("dec settings", {dec_cfg_ch_enable, dec_cfg_pattern_enable, dec_cfg_pattern_kind});
        check("byte settings", {byte_cfg_ch_enable, byte_cfg_port_enable, byte_cfg_port_map,
                                byte_cfg_port_down, byte_cfg_vc_map, byte_cfg_vc_map_failover,
                                byte_cfg_t_init});
        for (int i = 0; i < 10; i++)
            check("byte D-PHY count", byte_t[i]);
        if (dec_cfg_valid !== 1'b1 || byte_cfg_valid !== 1'b1) begin
            errors++;
            $display("control_x: ERROR settings never became valid");
        end
        if (errors == 0)
            $display("control_x: PASS");
        else
            $display("control_x: FAIL");
        $finish;
    end

endmodule
