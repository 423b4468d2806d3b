// I2C slave and register file for out-of-context timing

module ooc_registers (
    input  logic        clk_ref,
    input  logic        rst_ref,
    input  logic        scl_in,
    input  logic        sda_in,
    output logic        sda_drive_low,

    input  logic [2:0]  status_lock,
    input  logic [4:0]  status_reset,
    input  logic        status_sdram_ready,
    input  logic [3:0]  status_line_lock,
    input  logic [3:0]  status_carrier,
    input  logic [3:0]  status_signal,
    input  logic [7:0]  status_state,
    input  logic [1:0]  status_port_running,
    input  logic [1:0]  status_port_idle,
    input  logic [31:0] timestamp,
    input  logic [159:0] adc_word,
    input  logic        adc_load,
    input  logic [27:0] event_relock,
    input  logic [27:0] event_no_signal,
    input  logic [27:0] event_overrun,
    input  logic [27:0] event_underrun,
    input  logic [27:0] event_store_error,
    input  logic [27:0] event_frame_sent,
    input  logic [27:0] event_frame_dropped,
    input  logic [13:0] event_packet_sent,
    input  logic [13:0] event_packet_abandoned,
    input  logic [13:0] event_port_underrun,
    input  logic [13:0] event_gearbox_overflow,
    input  logic [13:0] event_gearbox_underflow,
    input  logic [27:0] event_vc_drop,

    output logic [4:0]  soft_reset,
    output logic [133:0] settings,
    output logic        irq
);

    logic reg_write, reg_commit, reg_read;
    logic [15:0] reg_address;
    logic [7:0] reg_write_data, reg_read_data;

    ks_i2c_slave i2c (
        .clk_ref(clk_ref), .rst_ref(rst_ref),
        .scl_in(scl_in), .sda_in(sda_in), .sda_drive_low(sda_drive_low),
        .reg_write(reg_write), .reg_commit(reg_commit), .reg_read(reg_read), .reg_address(reg_address),
        .reg_write_data(reg_write_data), .reg_read_data(reg_read_data)
    );

    ks_regfile registers (
        .clk_ref(clk_ref), .rst_ref(rst_ref),
        .reg_write(reg_write), .reg_commit(reg_commit), .reg_read(reg_read), .reg_address(reg_address),
        .reg_write_data(reg_write_data), .reg_read_data(reg_read_data),
        .status_lock(status_lock), .status_reset(status_reset),
        .status_sdram_ready(status_sdram_ready), .status_line_lock(status_line_lock),
        .status_carrier(status_carrier), .status_signal(status_signal),
        .status_state(status_state), .status_port_running(status_port_running),
        .status_port_idle(status_port_idle), .timestamp(timestamp),
        .adc_word(adc_word), .adc_load(adc_load),
        .event_relock(event_relock), .event_no_signal(event_no_signal), .event_overrun(event_overrun),
        .event_underrun(event_underrun), .event_store_error(event_store_error),
        .event_frame_sent(event_frame_sent), .event_frame_dropped(event_frame_dropped),
        .event_packet_sent(event_packet_sent), .event_packet_abandoned(event_packet_abandoned),
        .event_port_underrun(event_port_underrun), .event_gearbox_overflow(event_gearbox_overflow),
        .event_gearbox_underflow(event_gearbox_underflow), .event_vc_drop(event_vc_drop),
        .soft_reset(soft_reset),
        .cfg_ch_enable(settings[3:0]), .cfg_pattern_enable(settings[7:4]),
        .cfg_pattern_kind(settings[15:8]), .cfg_port_enable(settings[17:16]),
        .cfg_port_map(settings[21:18]), .cfg_port_down(settings[23:22]),
        .cfg_t_init(settings[39:24]), .cfg_t_lpx(settings[47:40]),
        .cfg_t_hs_prepare(settings[55:48]), .cfg_t_hs_zero(settings[63:56]),
        .cfg_t_hs_trail(settings[71:64]), .cfg_t_hs_exit(settings[79:72]),
        .cfg_t_clk_prepare(settings[87:80]), .cfg_t_clk_zero(settings[95:88]),
        .cfg_t_clk_pre(settings[103:96]), .cfg_t_clk_post(settings[111:104]),
        .cfg_t_clk_trail(settings[117:112]), .cfg_vc_map(settings[125:118]),
        .cfg_vc_map_failover(settings[133:126]),
        .irq(irq)
    );

endmodule
