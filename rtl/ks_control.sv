// Control block

module ks_control #(
    parameter logic [1:0] ADDRESS_STRAP = 2'b00,
    parameter logic [31:0] SOURCE_ID = 32'h0
) (
    input  logic        clk_ref,
    input  logic        rst_ref,
    input  logic        i2c_scl,
    input  logic        i2c_sda_in,
    output logic        i2c_sda_drive_low,
    output logic        irq,
    input  logic [2:0]  status_lock,
    input  logic [4:0]  status_reset,
    output logic [4:0]  soft_reset,

    input  logic        clk_dec,
    input  logic        rst_dec,
    input  logic [31:0] timestamp,
    input  logic [3:0]  status_line_lock,
    input  logic [3:0]  status_carrier,
    input  logic [3:0]  status_signal,
    input  logic [7:0]  stat_state,
    input  logic [3:0]  stat_relock,
    input  logic [3:0]  stat_flagged,
    input  logic [3:0]  stat_overrun,
    input  logic [3:0]  store_error,
    input  logic [159:0] adc_set,
    output logic        adc_take,
    output logic        dec_cfg_valid,
    output logic [3:0]  dec_cfg_ch_enable,
    output logic [3:0]  dec_cfg_pattern_enable,
    output logic [7:0]  dec_cfg_pattern_kind,
    output logic [3:0]  dec_cfg_embedded_enable,

    input  logic        clk_mem,
    input  logic        rst_mem,
    input  logic        sdram_ready,

    input  logic        clk_byte,
    input  logic        rst_byte,
    input  logic [1:0]  port_running,
    input  logic [1:0]  port_idle,
    input  logic [3:0]  stat_underrun,
    input  logic [3:0]  stat_frame_sent,
    input  logic [3:0]  stat_frame_dropped,
    input  logic [1:0]  stat_packet_sent,
    input  logic [1:0]  stat_packet_abandoned,
    input  logic [1:0]  stat_port_underrun,
    input  logic [1:0]  stat_gearbox_overflow,
    input  logic [3:0]  stat_vc_dropped,
    output logic        byte_cfg_valid,
    output logic [3:0]  byte_cfg_ch_enable,
    output logic [1:0]  byte_cfg_port_enable,
    output logic [3:0]  byte_cfg_port_map,
    output logic [1:0]  byte_cfg_port_down,
    output logic [7:0]  byte_cfg_vc_map,
    output logic [7:0]  byte_cfg_vc_map_failover,
    output logic [15:0] byte_cfg_t_init,
    output logic [7:0]  byte_cfg_t_lpx,
    output logic [7:0]  byte_cfg_t_hs_prepare,
    output logic [7:0]  byte_cfg_t_hs_zero,
    output logic [7:0]  byte_cfg_t_hs_trail,
    output logic [7:0]  byte_cfg_t_hs_exit,
    output logic [7:0]  byte_cfg_t_clk_prepare,
    output logic [7:0]  byte_cfg_t_clk_zero,
    output logic [7:0]  byte_cfg_t_clk_pre,
    output logic [7:0]  byte_cfg_t_clk_post,
    output logic [7:0]  byte_cfg_t_clk_trail,

    input  logic        sclk_a,
    input  logic        rst_sclk_a,
    input  logic        sclk_b,
    input  logic        rst_sclk_b,
    input  logic [1:0]  stat_gearbox_underflow
);

    localparam int PTR = 7;

    // bus
    logic reg_write, reg_commit, reg_read;
    logic [15:0] reg_address;
    logic [7:0] reg_write_data, reg_read_data;

    ks_i2c_slave #(.ADDRESS_STRAP(ADDRESS_STRAP)) i2c (
        .clk_ref(clk_ref), .rst_ref(rst_ref),
        .scl_in(i2c_scl), .sda_in(i2c_sda_in), .sda_drive_low(i2c_sda_drive_low),
        .reg_write(reg_write), .reg_commit(reg_commit), .reg_read(reg_read), .reg_address(reg_address),
        .reg_write_data(reg_write_data), .reg_read_data(reg_read_data)
    );

    // status and events into ref
    logic [19:0] dec_status;
    logic [16*PTR-1:0] dec_pointer;
    logic mem_status;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [PTR-1:0] mem_pointer;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [3:0] byte_status;
    logic [24*PTR-1:0] byte_pointer;
    logic [1:0][PTR-1:0] sclk_pointer;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [1:0] sclk_status;
    /* verilator lint_on UNUSEDSIGNAL */

    ks_stat_sync #(.STATUS_WIDTH(20), .EVENTS(16), .POINTER_BITS(PTR)) dec_stat (
        .src_clk(clk_dec), .src_rst(rst_dec),
        .src_status({stat_state, status_signal, status_carrier, status_line_lock}),
        .src_event({store_error, stat_overrun, stat_flagged, stat_relock}),
        .clk_ref(clk_ref), .rst_ref(rst_ref),
        .ref_status(dec_status), .ref_pointer(dec_pointer), .ref_up(),
        .src_take(), .ref_load()
    );

    // The timestamp takes a loop of its own, so its word is refreshed
    // without waiting for the status word.
    logic [31:0] timestamp_word;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [PTR-1:0] timestamp_pointer;
    /* verilator lint_on UNUSEDSIGNAL */

    ks_stat_sync #(.STATUS_WIDTH(32), .EVENTS(1), .POINTER_BITS(PTR)) timestamp_stat (
        .src_clk(clk_dec), .src_rst(rst_dec),
        .src_status(timestamp), .src_event(1'b0),
        .clk_ref(clk_ref), .rst_ref(rst_ref),
        .ref_status(timestamp_word), .ref_pointer(timestamp_pointer), .ref_up(),
        .src_take(), .ref_load()
    );

    // ADC input check sets. The channels start new sets in the dec cycle
    // that copies them, and the register file merges every loaded round.
    logic [159:0] adc_word;
    logic adc_load;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [PTR-1:0] adc_pointer;
    /* verilator lint_on UNUSEDSIGNAL */

    ks_stat_sync #(.STATUS_WIDTH(160), .EVENTS(1), .POINTER_BITS(PTR)) adc_stat (
        .src_clk(clk_dec), .src_rst(rst_dec),
        .src_status(adc_set), .src_event(1'b0),
        .clk_ref(clk_ref), .rst_ref(rst_ref),
        .ref_status(adc_word), .ref_pointer(adc_pointer), .ref_up(),
        .src_take(adc_take), .ref_load(adc_load)
    );

    ks_stat_sync #(.STATUS_WIDTH(1), .EVENTS(1), .POINTER_BITS(PTR)) mem_stat (
        .src_clk(clk_mem), .src_rst(rst_mem),
        .src_status(sdram_ready), .src_event(1'b0),
        .clk_ref(clk_ref), .rst_ref(rst_ref),
        .ref_status(mem_status), .ref_pointer(mem_pointer), .ref_up(),
        .src_take(), .ref_load()
    );

    ks_stat_sync #(.STATUS_WIDTH(4), .EVENTS(24), .POINTER_BITS(PTR)) byte_stat (
        .src_clk(clk_byte), .src_rst(rst_byte),
        .src_status({port_idle, port_running}),
        .src_event({stat_vc_dropped, stat_gearbox_overflow, stat_port_underrun, stat_packet_abandoned,
                    stat_packet_sent, stat_frame_dropped, stat_frame_sent, stat_underrun}),
        .clk_ref(clk_ref), .rst_ref(rst_ref),
        .ref_status(byte_status), .ref_pointer(byte_pointer), .ref_up(),
        .src_take(), .ref_load()
    );

    // The gearbox underflow pulse exists only in each port's sclk
    ks_stat_sync #(.STATUS_WIDTH(1), .EVENTS(1), .POINTER_BITS(PTR)) sclk_a_stat (
        .src_clk(sclk_a), .src_rst(rst_sclk_a),
        .src_status(1'b0), .src_event(stat_gearbox_underflow[0]),
        .clk_ref(clk_ref), .rst_ref(rst_ref),
        .ref_status(sclk_status[0]), .ref_pointer(sclk_pointer[0]), .ref_up(),
        .src_take(), .ref_load()
    );

    ks_stat_sync #(.STATUS_WIDTH(1), .EVENTS(1), .POINTER_BITS(PTR)) sclk_b_stat (
        .src_clk(sclk_b), .src_rst(rst_sclk_b),
        .src_status(1'b0), .src_event(stat_gearbox_underflow[1]),
        .clk_ref(clk_ref), .rst_ref(rst_ref),
        .ref_status(sclk_status[1]), .ref_pointer(sclk_pointer[1]), .ref_up(),
        .src_take(), .ref_load()
    );

    // registers
    logic [3:0] cfg_ch_enable, cfg_pattern_enable, cfg_embedded_enable, cfg_port_map;
    logic [7:0] cfg_pattern_kind;
    logic [1:0] cfg_port_enable, cfg_port_down;
    logic [7:0] cfg_vc_map, cfg_vc_map_failover;
    logic [15:0] cfg_t_init;
    logic [7:0] cfg_t_lpx, cfg_t_hs_prepare, cfg_t_hs_zero, cfg_t_hs_trail, cfg_t_hs_exit;
    logic [7:0] cfg_t_clk_prepare, cfg_t_clk_zero, cfg_t_clk_pre, cfg_t_clk_post, cfg_t_clk_trail;

    ks_regfile #(.ADDRESS_STRAP(ADDRESS_STRAP), .POINTER_BITS(PTR), .SOURCE_ID(SOURCE_ID)) registers (
        .clk_ref(clk_ref), .rst_ref(rst_ref),
        .reg_write(reg_write), .reg_commit(reg_commit), .reg_read(reg_read), .reg_address(reg_address),
        .reg_write_data(reg_write_data), .reg_read_data(reg_read_data),
        .status_lock(status_lock), .status_reset(status_reset), .status_sdram_ready(mem_status),
        .status_line_lock(dec_status[3:0]), .status_carrier(dec_status[7:4]),
        .status_signal(dec_status[11:8]), .status_state(dec_status[19:12]),
        .status_port_running(byte_status[1:0]), .status_port_idle(byte_status[3:2]),
        .timestamp(timestamp_word), .adc_word(adc_word), .adc_load(adc_load),
        .event_relock(dec_pointer[0 +: 4*PTR]), .event_no_signal(dec_pointer[4*PTR +: 4*PTR]),
        .event_overrun(dec_pointer[8*PTR +: 4*PTR]), .event_store_error(dec_pointer[12*PTR +: 4*PTR]),
        .event_underrun(byte_pointer[0 +: 4*PTR]), .event_frame_sent(byte_pointer[4*PTR +: 4*PTR]),
        .event_frame_dropped(byte_pointer[8*PTR +: 4*PTR]),
        .event_packet_sent(byte_pointer[12*PTR +: 2*PTR]), .event_packet_abandoned(byte_pointer[14*PTR +: 2*PTR]),
        .event_port_underrun(byte_pointer[16*PTR +: 2*PTR]), .event_gearbox_overflow(byte_pointer[18*PTR +: 2*PTR]),
        .event_gearbox_underflow(sclk_pointer), .event_vc_drop(byte_pointer[20*PTR +: 4*PTR]),
        .soft_reset(soft_reset),
        .cfg_ch_enable(cfg_ch_enable), .cfg_pattern_enable(cfg_pattern_enable),
        .cfg_pattern_kind(cfg_pattern_kind), .cfg_embedded_enable(cfg_embedded_enable),
        .cfg_port_enable(cfg_port_enable),
        .cfg_port_map(cfg_port_map), .cfg_port_down(cfg_port_down),
        .cfg_vc_map(cfg_vc_map), .cfg_vc_map_failover(cfg_vc_map_failover), .cfg_t_init(cfg_t_init),
        .cfg_t_lpx(cfg_t_lpx), .cfg_t_hs_prepare(cfg_t_hs_prepare), .cfg_t_hs_zero(cfg_t_hs_zero),
        .cfg_t_hs_trail(cfg_t_hs_trail), .cfg_t_hs_exit(cfg_t_hs_exit),
        .cfg_t_clk_prepare(cfg_t_clk_prepare), .cfg_t_clk_zero(cfg_t_clk_zero),
        .cfg_t_clk_pre(cfg_t_clk_pre), .cfg_t_clk_post(cfg_t_clk_post),
        .cfg_t_clk_trail(cfg_t_clk_trail),
        .irq(irq)
    );

    // settings out of ref
    ks_cfg_sync settings (
        .clk_ref(clk_ref), .rst_ref(rst_ref),
        .reg_ch_enable(cfg_ch_enable), .reg_pattern_enable(cfg_pattern_enable),
        .reg_pattern_kind(cfg_pattern_kind), .reg_embedded_enable(cfg_embedded_enable),
        .reg_port_enable(cfg_port_enable),
        .reg_port_map(cfg_port_map), .reg_port_down(cfg_port_down),
        .reg_vc_map(cfg_vc_map), .reg_vc_map_failover(cfg_vc_map_failover), .reg_t_init(cfg_t_init),
        .reg_t_lpx(cfg_t_lpx), .reg_t_hs_prepare(cfg_t_hs_prepare), .reg_t_hs_zero(cfg_t_hs_zero),
        .reg_t_hs_trail(cfg_t_hs_trail), .reg_t_hs_exit(cfg_t_hs_exit),
        .reg_t_clk_prepare(cfg_t_clk_prepare), .reg_t_clk_zero(cfg_t_clk_zero),
        .reg_t_clk_pre(cfg_t_clk_pre), .reg_t_clk_post(cfg_t_clk_post),
        .reg_t_clk_trail(cfg_t_clk_trail),
        .clk_dec(clk_dec), .rst_dec(rst_dec),
        .dec_cfg_valid(dec_cfg_valid), .dec_cfg_ch_enable(dec_cfg_ch_enable),
        .dec_cfg_pattern_enable(dec_cfg_pattern_enable), .dec_cfg_pattern_kind(dec_cfg_pattern_kind),
        .dec_cfg_embedded_enable(dec_cfg_embedded_enable),
        .clk_byte(clk_byte), .rst_byte(rst_byte),
        .byte_cfg_valid(byte_cfg_valid), .byte_cfg_ch_enable(byte_cfg_ch_enable),
        .byte_cfg_port_enable(byte_cfg_port_enable), .byte_cfg_port_map(byte_cfg_port_map),
        .byte_cfg_port_down(byte_cfg_port_down), .byte_cfg_vc_map(byte_cfg_vc_map),
        .byte_cfg_vc_map_failover(byte_cfg_vc_map_failover), .byte_cfg_t_init(byte_cfg_t_init),
        .byte_cfg_t_lpx(byte_cfg_t_lpx), .byte_cfg_t_hs_prepare(byte_cfg_t_hs_prepare),
        .byte_cfg_t_hs_zero(byte_cfg_t_hs_zero), .byte_cfg_t_hs_trail(byte_cfg_t_hs_trail),
        .byte_cfg_t_hs_exit(byte_cfg_t_hs_exit), .byte_cfg_t_clk_prepare(byte_cfg_t_clk_prepare),
        .byte_cfg_t_clk_zero(byte_cfg_t_clk_zero), .byte_cfg_t_clk_pre(byte_cfg_t_clk_pre),
        .byte_cfg_t_clk_post(byte_cfg_t_clk_post), .byte_cfg_t_clk_trail(byte_cfg_t_clk_trail)
    );

endmodule
