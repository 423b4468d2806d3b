// Kingsnake top level

module kingsnake_top #(
    parameter int ACTIVE_LINES = 360,
    parameter logic [31:0] SOURCE_ID = 32'h0
) (
    input  logic        clk_ref_27,
    input  logic        rst_n,

    output logic [3:0]  adc_clk,
    input  logic [9:0]  adc0_d,
    input  logic [9:0]  adc1_d,
    input  logic [9:0]  adc2_d,
    input  logic [9:0]  adc3_d,

    output logic [1:0]  sdram_clk,
    output logic        sdram_cke,
    output logic        sdram_cs_n,
    output logic        sdram_ras_n,
    output logic        sdram_cas_n,
    output logic        sdram_we_n,
    output logic [1:0]  sdram_ba,
    output logic [11:0] sdram_a,
    output logic [1:0]  sdram_dqm,
    inout  wire  [63:0] sdram_dq,

    output logic [4:0]  csi_a_hs,
    output logic [4:0]  csi_a_lp_p,
    output logic [4:0]  csi_a_lp_n,
    output logic [4:0]  csi_b_hs,
    output logic [4:0]  csi_b_lp_p,
    output logic [4:0]  csi_b_lp_n,

    input  logic        i2c_scl,
    inout  wire         i2c_sda,
    output logic        irq_n
);

    // Clocks
    logic clk_ref, clk_dec, clk_adc, clk_mem, clk_sdram, clk_byte;
    logic eclk_a, sclk_a, eclk_b, sclk_b, eclk_90_a, sclk_90_a, eclk_90_b, sclk_90_b;
    logic lock_sys, lock_csi_l, lock_csi_r, ready_a, ready_b;
    logic rst_ref, rst_dec, rst_mem, rst_byte, rst_sclk_a, rst_sclk_b, cause_mem;

    assign clk_ref = clk_ref_27;

    ks_clocks clocks (
        .clk_ref(clk_ref), .rst_ref(rst_ref),
        .clk_dec(clk_dec), .clk_adc(clk_adc), .clk_mem(clk_mem), .clk_sdram(clk_sdram),
        .clk_byte(clk_byte), .eclk_a(eclk_a), .sclk_a(sclk_a), .eclk_b(eclk_b), .sclk_b(sclk_b),
        .eclk_90_a(eclk_90_a), .sclk_90_a(sclk_90_a), .eclk_90_b(eclk_90_b), .sclk_90_b(sclk_90_b),
        .lock_sys(lock_sys), .lock_csi_l(lock_csi_l), .lock_csi_r(lock_csi_r),
        .ready_a(ready_a), .ready_b(ready_b)
    );

    // Resets
    logic [4:0] soft_reset;
    logic [2:0] status_lock;
    logic [4:0] status_reset;

    ks_resets resets (
        .rst_n(rst_n),
        .clk_ref(clk_ref), .clk_dec(clk_dec), .clk_mem(clk_mem), .clk_byte(clk_byte),
        .sclk_a(sclk_a), .sclk_b(sclk_b),
        .lock_sys(lock_sys), .lock_csi_l(lock_csi_l), .lock_csi_r(lock_csi_r),
        .ready_a(ready_a), .ready_b(ready_b),
        .soft_rst_dec(soft_reset[0]), .soft_rst_mem(soft_reset[1]), .soft_rst_byte(soft_reset[2]),
        .soft_rst_sclk_a(soft_reset[3]), .soft_rst_sclk_b(soft_reset[4]),
        .rst_ref(rst_ref), .rst_dec(rst_dec), .rst_mem(rst_mem), .rst_byte(rst_byte),
        .rst_sclk_a(rst_sclk_a), .rst_sclk_b(rst_sclk_b), .cause_mem(cause_mem),
        .status_lock(status_lock), .status_reset(status_reset)
    );

    // Local reset copies, one per unit, so no reset net spans the die. The
    // field store's copies go on global lines, because the field store
    // reaches from the channels to pins on three edges. Each port's gearbox
    // has a copy of its own (8 and 9): its link ready, which the scheduler
    // and line SRAMs wait on, is formed beside the lane pins.
    logic [6:0] rst_dec_local;
    logic [1:0] rst_mem_local;
    logic [9:0] rst_byte_local;

    for (genvar i = 0; i < 7; i++) begin : g_rst_dec
        ks_reset_copy #(.GLOBAL(i == 4)) copy (
            .clk(clk_dec), .reset_in(rst_dec), .reset_out(rst_dec_local[i]));
    end

    for (genvar i = 0; i < 2; i++) begin : g_rst_mem
        ks_reset_copy #(.GLOBAL(i == 0)) copy (
            .clk(clk_mem), .reset_in(rst_mem), .reset_out(rst_mem_local[i]));
    end

    for (genvar i = 0; i < 10; i++) begin : g_rst_byte
        ks_reset_copy copy (.clk(clk_byte), .reset_in(rst_byte), .reset_out(rst_byte_local[i]));
    end

    // ADC capture
    logic [39:0] adc_code;

    ks_io_adc io_adc (
        .clk_dec(clk_dec), .clk_adc(clk_adc),
        .adc_pad({adc3_d, adc2_d, adc1_d, adc0_d}),
        .adc_code(adc_code),
        .adc_clk_pad(adc_clk)
    );

    // SDRAM I/O
    logic        mem_cke, mem_cs_n, mem_ras_n, mem_cas_n, mem_we_n, mem_dq_drive;
    logic [1:0]  mem_ba, mem_dqm;
    logic [11:0] mem_a;
    logic [63:0] mem_dq_out, mem_dq_in;

    ks_io_sdram io_sdram (
        .clk_mem(clk_mem), .clk_sdram(clk_sdram), .cause_mem(cause_mem),
        .cke(mem_cke), .cs_n(mem_cs_n), .ras_n(mem_ras_n), .cas_n(mem_cas_n), .we_n(mem_we_n),
        .ba(mem_ba), .a(mem_a), .dqm(mem_dqm),
        .dq_out(mem_dq_out), .dq_drive(mem_dq_drive), .dq_in(mem_dq_in),
        .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
        .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
        .sdram_ba(sdram_ba), .sdram_a(sdram_a), .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq)
    );

    // Line-period count for the frame start stamps, two nominal frames long
    logic [11:0] stamp_cycle;
    logic [10:0] stamp;

    always_ff @(posedge clk_dec) begin
        if (rst_dec_local[6]) begin
            stamp_cycle <= 12'd0;
            stamp <= 11'd0;
        end else if (stamp_cycle == 12'd3599) begin
            stamp_cycle <= 12'd0;
            stamp <= stamp == 11'd1499 ? 11'd0 : stamp + 11'd1;
        end else begin
            stamp_cycle <= stamp_cycle + 12'd1;
        end
    end

    // Dec-cycle timestamp for the snapshots and the TIMESTAMP register
    logic [31:0] timestamp;

    always_ff @(posedge clk_dec) begin
        if (rst_dec_local[6])
            timestamp <= 32'd0;
        else
            timestamp <= timestamp + 32'd1;
    end

    // Settings from the register file, one copy per domain
    logic       dec_cfg_valid;
    logic [3:0] dec_cfg_ch_enable, dec_cfg_pattern_enable, dec_cfg_embedded_enable;
    logic [7:0] dec_cfg_pattern_kind;

    logic        cfg_byte_valid;
    logic [3:0]  cfg_ch_enable, cfg_port_map;
    logic [1:0]  cfg_port_enable, cfg_port_down;
    logic [7:0]  cfg_vc_map, cfg_vc_map_failover;
    logic [15:0] cfg_t_init;
    logic [7:0]  cfg_t_lpx, cfg_t_hs_prepare, cfg_t_hs_zero, cfg_t_hs_trail, cfg_t_hs_exit;
    logic [7:0]  cfg_t_clk_prepare, cfg_t_clk_zero, cfg_t_clk_pre, cfg_t_clk_post, cfg_t_clk_trail;

    // Channels, channel c in slice c of every vector
    logic [3:0]   wr_start, wr_valid, rd_req_valid, rd_req_ready, rd_req_half;
    logic [3:0]   rd_valid, rd_ready, store_ready, store_error;
    logic [3:0]   store_req_valid, store_req_ready, store_req_half, store_rd_valid, store_rd_ready;
    logic [7:0]   store_req_buffer;
    logic [35:0]  store_req_line;
    logic [255:0] store_rd_data;
    logic [7:0]   wr_buffer, rd_req_buffer;
    logic [35:0]  wr_line, rd_req_line;
    logic [255:0] wr_data, rd_data;

    logic [3:0]   entry_valid, word_valid, word_ready, entry_done, crossing_ready;
    logic [151:0] entry_tag;
    logic [127:0] word_data;

    logic [3:0]   status_line_lock, status_carrier, status_signal;
    logic [7:0]   stat_state;
    logic [3:0]   stat_relock, stat_flagged, stat_overrun, stat_underrun;
    logic         adc_take;
    logic [195:0] adc_set;

    for (genvar c = 0; c < 4; c++) begin : g_channel
        ks_channel #(.ACTIVE_LINES(ACTIVE_LINES)) channel (
            .clk_dec(clk_dec), .rst_dec(rst_dec_local[c]),
            .adc_code(adc_code[10*c +: 10]), .stamp(stamp), .timestamp(timestamp),
            .cfg_valid(dec_cfg_valid), .cfg_ch_enable(dec_cfg_ch_enable[c]),
            .cfg_embedded_enable(dec_cfg_embedded_enable[c]),
            .cfg_pattern_enable(dec_cfg_pattern_enable[c]),
            .cfg_pattern_kind(dec_cfg_pattern_kind[2*c +: 2]),
            .wr_start(wr_start[c]), .wr_buffer(wr_buffer[2*c +: 2]), .wr_line(wr_line[9*c +: 9]),
            .wr_valid(wr_valid[c]), .wr_data(wr_data[64*c +: 64]),
            .rd_req_valid(rd_req_valid[c]), .rd_req_ready(rd_req_ready[c]),
            .rd_req_buffer(rd_req_buffer[2*c +: 2]), .rd_req_line(rd_req_line[9*c +: 9]),
            .rd_req_half(rd_req_half[c]),
            .rd_valid(rd_valid[c]), .rd_data(rd_data[64*c +: 64]), .rd_ready(rd_ready[c]),
            .store_ready(store_ready[c]),
            .clk_byte(clk_byte), .rst_byte(rst_byte_local[c]),
            .entry_valid(entry_valid[c]), .entry_tag(entry_tag[38*c +: 38]),
            .word_valid(word_valid[c]), .word_data(word_data[32*c +: 32]),
            .word_ready(word_ready[c]), .entry_done(entry_done[c]), .crossing_ready(crossing_ready[c]),
            .status_line_lock(status_line_lock[c]), .status_carrier(status_carrier[c]),
            .status_signal(status_signal[c]), .stat_state(stat_state[2*c +: 2]),
            .stat_relock(stat_relock[c]), .stat_flagged(stat_flagged[c]),
            .stat_overrun(stat_overrun[c]), .stat_underrun(stat_underrun[c]),
            .adc_take(adc_take), .adc_set(adc_set[49*c +: 49])
        );

        // Pass read requests and words between the channel and the field
        // store with credits, because a handshake between the two would
        // span the die and come back in one cycle
        ks_credit_link #(.WIDTH(12)) request_link (
            .clk(clk_dec), .rst(rst_dec_local[c]), .store_ready(store_ready[c]),
            .in_valid(rd_req_valid[c]),
            .in_data({rd_req_half[c], rd_req_line[9*c +: 9], rd_req_buffer[2*c +: 2]}),
            .in_ready(rd_req_ready[c]),
            .out_valid(store_req_valid[c]),
            .out_data({store_req_half[c], store_req_line[9*c +: 9], store_req_buffer[2*c +: 2]}),
            .out_ready(store_req_ready[c])
        );

        ks_credit_link #(.WIDTH(64)) read_link (
            .clk(clk_dec), .rst(rst_dec_local[c]), .store_ready(store_ready[c]),
            .in_valid(store_rd_valid[c]), .in_data(store_rd_data[64*c +: 64]), .in_ready(store_rd_ready[c]),
            .out_valid(rd_valid[c]), .out_data(rd_data[64*c +: 64]), .out_ready(rd_ready[c])
        );
    end

    // Field store and SDRAM controller. A READ held in the controller's
    // command register in cycle 0 passes two output stages and the I/O
    // register, is taken by the SDRAM at 3.5, and at CAS latency 3 its first
    // word is captured at 7 and reaches dq_in through two input stages at 9.
    logic         sdram_ready, mem_test_start, mem_test_link, mem_test_dec_reset;
    logic [109:0] mem_test_result;

    ks_field_store #(.ACTIVE_LINES(ACTIVE_LINES), .READ_CAPTURE(9)) field_store (
        .clk_dec(clk_dec), .rst_dec(rst_dec_local[4]), .clk_mem(clk_mem), .rst_mem(rst_mem_local[0]),
        .wr_start(wr_start), .wr_buffer(wr_buffer), .wr_line(wr_line),
        .wr_valid(wr_valid), .wr_data(wr_data),
        .rd_req_valid(store_req_valid), .rd_req_ready(store_req_ready),
        .rd_req_buffer(store_req_buffer), .rd_req_line(store_req_line), .rd_req_half(store_req_half),
        .rd_valid(store_rd_valid), .rd_data(store_rd_data), .rd_ready(store_rd_ready),
        .store_ready(store_ready), .store_error(store_error), .sdram_ready(sdram_ready),
        .test_start(mem_test_start), .test_link(mem_test_link),
        .test_dec_reset(mem_test_dec_reset), .test_result(mem_test_result),
        .cke(mem_cke), .cs_n(mem_cs_n), .ras_n(mem_ras_n), .cas_n(mem_cas_n), .we_n(mem_we_n),
        .ba(mem_ba), .a(mem_a), .dqm(mem_dqm),
        .dq_out(mem_dq_out), .dq_drive(mem_dq_drive), .dq_in(mem_dq_in)
    );

    // Port scheduler
    logic [1:0]  pkt_valid, pkt_ready, pkt_long, pkt_done;
    logic [15:0] pkt_data_id;
    logic [31:0] pkt_field;
    logic [1:0]  port_word_valid, port_word_ready;
    logic [63:0] port_word_data;
    logic [3:0]  status_skipped, frame_sent, frame_dropped, vc_dropped;
    logic [1:0]  port_idle, port_running, port_underrun, port_overflow, port_underflow;
    logic [1:0]  packet_sent, packet_abandoned;

    ks_port_sched port_sched (
        .clk_byte(clk_byte), .rst_byte(rst_byte_local[4]),
        .cfg_valid(cfg_byte_valid), .cfg_ch_enable(cfg_ch_enable),
        .cfg_port_enable(cfg_port_enable), .cfg_port_map(cfg_port_map),
        .cfg_port_down(cfg_port_down), .cfg_vc_map(cfg_vc_map),
        .cfg_vc_map_failover(cfg_vc_map_failover),
        .entry_valid(entry_valid), .entry_tag(entry_tag),
        .word_valid(word_valid), .word_data(word_data),
        .word_ready(word_ready), .entry_done(entry_done), .crossing_ready(crossing_ready),
        .pkt_valid(pkt_valid), .pkt_ready(pkt_ready), .pkt_long(pkt_long),
        .pkt_data_id(pkt_data_id), .pkt_field(pkt_field), .pkt_done(pkt_done),
        .port_word_valid(port_word_valid), .port_word_data(port_word_data),
        .port_word_ready(port_word_ready), .port_running(port_running),
        .status_skipped(status_skipped), .status_frame_sent(frame_sent),
        .status_frame_dropped(frame_dropped), .status_vc_dropped(vc_dropped),
        .status_packet_sent(packet_sent), .status_packet_abandoned(packet_abandoned)
    );

    // CSI-2 ports, A on the left edge clocks and B on the right. Each clock
    // lane runs on its side's second edge clock, a quarter period later.

    ks_csi_port port_a (
        .clk_byte(clk_byte), .rst_byte(rst_byte_local[5]), .rst_byte_link(rst_byte_local[8]),
        .sclk(sclk_a), .eclk(eclk_a), .rst_sclk(rst_sclk_a), .sclk_90(sclk_90_a), .eclk_90(eclk_90_a),
        .cfg_valid(cfg_byte_valid), .cfg_port_enable(cfg_port_enable[0]),
        .cfg_t_init(cfg_t_init), .cfg_t_lpx(cfg_t_lpx),
        .cfg_t_hs_prepare(cfg_t_hs_prepare), .cfg_t_hs_zero(cfg_t_hs_zero),
        .cfg_t_hs_trail(cfg_t_hs_trail), .cfg_t_hs_exit(cfg_t_hs_exit),
        .cfg_t_clk_prepare(cfg_t_clk_prepare), .cfg_t_clk_zero(cfg_t_clk_zero),
        .cfg_t_clk_pre(cfg_t_clk_pre), .cfg_t_clk_post(cfg_t_clk_post),
        .cfg_t_clk_trail(cfg_t_clk_trail),
        .pkt_valid(pkt_valid[0]), .pkt_ready(pkt_ready[0]), .pkt_long(pkt_long[0]),
        .pkt_data_id(pkt_data_id[7:0]), .pkt_field(pkt_field[15:0]), .pkt_done(pkt_done[0]),
        .word_valid(port_word_valid[0]), .word_data(port_word_data[31:0]),
        .word_ready(port_word_ready[0]),
        .port_idle(port_idle[0]), .port_running(port_running[0]),
        .status_underrun(port_underrun[0]), .status_overflow(port_overflow[0]),
        .status_underflow(port_underflow[0]),
        .hs_pad(csi_a_hs), .lp_p_pad(csi_a_lp_p), .lp_n_pad(csi_a_lp_n)
    );

    ks_csi_port port_b (
        .clk_byte(clk_byte), .rst_byte(rst_byte_local[6]), .rst_byte_link(rst_byte_local[9]),
        .sclk(sclk_b), .eclk(eclk_b), .rst_sclk(rst_sclk_b), .sclk_90(sclk_90_b), .eclk_90(eclk_90_b),
        .cfg_valid(cfg_byte_valid), .cfg_port_enable(cfg_port_enable[1]),
        .cfg_t_init(cfg_t_init), .cfg_t_lpx(cfg_t_lpx),
        .cfg_t_hs_prepare(cfg_t_hs_prepare), .cfg_t_hs_zero(cfg_t_hs_zero),
        .cfg_t_hs_trail(cfg_t_hs_trail), .cfg_t_hs_exit(cfg_t_hs_exit),
        .cfg_t_clk_prepare(cfg_t_clk_prepare), .cfg_t_clk_zero(cfg_t_clk_zero),
        .cfg_t_clk_pre(cfg_t_clk_pre), .cfg_t_clk_post(cfg_t_clk_post),
        .cfg_t_clk_trail(cfg_t_clk_trail),
        .pkt_valid(pkt_valid[1]), .pkt_ready(pkt_ready[1]), .pkt_long(pkt_long[1]),
        .pkt_data_id(pkt_data_id[15:8]), .pkt_field(pkt_field[31:16]), .pkt_done(pkt_done[1]),
        .word_valid(port_word_valid[1]), .word_data(port_word_data[63:32]),
        .word_ready(port_word_ready[1]),
        .port_idle(port_idle[1]), .port_running(port_running[1]),
        .status_underrun(port_underrun[1]), .status_overflow(port_overflow[1]),
        .status_underflow(port_underflow[1]),
        .hs_pad(csi_b_hs), .lp_p_pad(csi_b_lp_p), .lp_n_pad(csi_b_lp_n)
    );

    // I2C, register file and the configuration and status crossings
    logic i2c_sda_drive_low, irq;

    ks_control #(.SOURCE_ID(SOURCE_ID)) control (
        .clk_ref(clk_ref), .rst_ref(rst_ref),
        .i2c_scl(i2c_scl), .i2c_sda_in(i2c_sda), .i2c_sda_drive_low(i2c_sda_drive_low),
        .irq(irq), .status_lock(status_lock), .status_reset(status_reset),
        .soft_reset(soft_reset),
        .clk_dec(clk_dec), .rst_dec(rst_dec_local[5]), .timestamp(timestamp),
        .status_line_lock(status_line_lock), .status_carrier(status_carrier),
        .status_signal(status_signal), .stat_state(stat_state), .stat_relock(stat_relock),
        .stat_flagged(stat_flagged), .stat_overrun(stat_overrun), .store_error(store_error),
        .adc_set(adc_set), .adc_take(adc_take),
        .dec_cfg_valid(dec_cfg_valid), .dec_cfg_ch_enable(dec_cfg_ch_enable),
        .dec_cfg_pattern_enable(dec_cfg_pattern_enable),
        .dec_cfg_pattern_kind(dec_cfg_pattern_kind),
        .dec_cfg_embedded_enable(dec_cfg_embedded_enable),
        .clk_mem(clk_mem), .rst_mem(rst_mem_local[1]), .sdram_ready(sdram_ready),
        .mem_test_start(mem_test_start), .mem_test_link(mem_test_link),
        .mem_test_dec_reset(mem_test_dec_reset),
        .mem_test_result(mem_test_result),
        .clk_byte(clk_byte), .rst_byte(rst_byte_local[7]),
        .port_running(port_running), .port_idle(port_idle), .stat_underrun(stat_underrun),
        .stat_frame_sent(frame_sent), .stat_frame_dropped(frame_dropped),
        .stat_packet_sent(packet_sent), .stat_packet_abandoned(packet_abandoned),
        .stat_port_underrun(port_underrun), .stat_gearbox_overflow(port_overflow),
        .stat_vc_dropped(vc_dropped), .byte_cfg_valid(cfg_byte_valid), .byte_cfg_ch_enable(cfg_ch_enable),
        .byte_cfg_port_enable(cfg_port_enable), .byte_cfg_port_map(cfg_port_map),
        .byte_cfg_port_down(cfg_port_down), .byte_cfg_vc_map(cfg_vc_map),
        .byte_cfg_vc_map_failover(cfg_vc_map_failover), .byte_cfg_t_init(cfg_t_init),
        .byte_cfg_t_lpx(cfg_t_lpx), .byte_cfg_t_hs_prepare(cfg_t_hs_prepare),
        .byte_cfg_t_hs_zero(cfg_t_hs_zero), .byte_cfg_t_hs_trail(cfg_t_hs_trail),
        .byte_cfg_t_hs_exit(cfg_t_hs_exit), .byte_cfg_t_clk_prepare(cfg_t_clk_prepare),
        .byte_cfg_t_clk_zero(cfg_t_clk_zero), .byte_cfg_t_clk_pre(cfg_t_clk_pre),
        .byte_cfg_t_clk_post(cfg_t_clk_post), .byte_cfg_t_clk_trail(cfg_t_clk_trail),
        .sclk_a(sclk_a), .rst_sclk_a(rst_sclk_a), .sclk_b(sclk_b), .rst_sclk_b(rst_sclk_b),
        .stat_gearbox_underflow(port_underflow)
    );

    assign i2c_sda = i2c_sda_drive_low ? 1'b0 : 1'bz;
    assign irq_n = irq ? 1'b0 : 1'bz;

endmodule
