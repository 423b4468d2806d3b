// ADC input check bench top

module adc_check_top (
    input  logic        clk_ref,
    input  logic        rst_ref,
    input  logic        i2c_scl,
    input  logic        i2c_sda_in,
    output logic        i2c_sda_drive_low,
    input  logic        clk_dec,
    input  logic        rst_dec,
    input  logic [39:0] adc_code,
    output logic        read_strobe,
    output logic [15:0] read_address,
    output logic        take
);

    logic [159:0] adc_set;

    for (genvar c = 0; c < 4; c++) begin : g_check
        ks_adc_check check (
            .clk_dec(clk_dec), .rst_dec(rst_dec), .adc_code(adc_code[10*c +: 10]),
            .take(take), .check_set(adc_set[40*c +: 40])
        );
    end

    // Mem, byte and both sclk domains stay in reset with their clocks still.
    ks_control control (
        .clk_ref(clk_ref), .rst_ref(rst_ref), .i2c_scl(i2c_scl), .i2c_sda_in(i2c_sda_in),
        .i2c_sda_drive_low(i2c_sda_drive_low), .irq(),
        .status_lock(3'b111), .status_reset(5'b0), .soft_reset(),
        .clk_dec(clk_dec), .rst_dec(rst_dec), .timestamp(32'd0),
        .status_line_lock(4'b0), .status_carrier(4'b0), .status_signal(4'b0), .stat_state(8'b0),
        .stat_relock(4'b0), .stat_flagged(4'b0), .stat_overrun(4'b0), .store_error(4'b0),
        .adc_set(adc_set), .adc_take(take),
        .dec_cfg_valid(), .dec_cfg_ch_enable(), .dec_cfg_pattern_enable(), .dec_cfg_pattern_kind(),
        .dec_cfg_embedded_enable(),
        .clk_mem(1'b0), .rst_mem(1'b1), .sdram_ready(1'b0),
        .clk_byte(1'b0), .rst_byte(1'b1),
        .port_running(2'b0), .port_idle(2'b11), .stat_underrun(4'b0), .stat_frame_sent(4'b0),
        .stat_frame_dropped(4'b0), .stat_packet_sent(2'b0), .stat_packet_abandoned(2'b0),
        .stat_port_underrun(2'b0), .stat_gearbox_overflow(2'b0), .stat_vc_dropped(4'b0),
        .byte_cfg_valid(), .byte_cfg_ch_enable(), .byte_cfg_port_enable(), .byte_cfg_port_map(),
        .byte_cfg_port_down(), .byte_cfg_vc_map(), .byte_cfg_vc_map_failover(), .byte_cfg_t_init(),
        .byte_cfg_t_lpx(), .byte_cfg_t_hs_prepare(), .byte_cfg_t_hs_zero(), .byte_cfg_t_hs_trail(),
        .byte_cfg_t_hs_exit(), .byte_cfg_t_clk_prepare(), .byte_cfg_t_clk_zero(), .byte_cfg_t_clk_pre(),
        .byte_cfg_t_clk_post(), .byte_cfg_t_clk_trail(),
        .sclk_a(1'b0), .rst_sclk_a(1'b1), .sclk_b(1'b0), .rst_sclk_b(1'b1),
        .stat_gearbox_underflow(2'b0)
    );

    assign read_strobe = control.reg_read;
    assign read_address = control.reg_address;

endmodule
