// CSI-2 port unit wrapper

module unit_csi_port_top (
    input  logic         clk_byte,
    input  logic         rst_byte,
    input  logic         eclk_a,
    input  logic         eclk_b,
    input  logic         divider_reset,
    output logic         sclk_a,
    output logic         sclk_b,
    input  logic         rst_sclk_a,
    input  logic         rst_sclk_b,

    input  logic         cfg_valid,
    input  logic [3:0]   cfg_ch_enable,
    input  logic [1:0]   cfg_port_enable,
    input  logic [3:0]   cfg_port_map,
    input  logic [1:0]   cfg_port_down,
    input  logic [7:0]   cfg_vc_map,
    input  logic [7:0]   cfg_vc_map_failover,
    input  logic [15:0]  cfg_t_init,
    input  logic [7:0]   cfg_t_lpx,
    input  logic [7:0]   cfg_t_hs_prepare,
    input  logic [7:0]   cfg_t_hs_zero,
    input  logic [7:0]   cfg_t_hs_trail,
    input  logic [7:0]   cfg_t_hs_exit,
    input  logic [7:0]   cfg_t_clk_prepare,
    input  logic [7:0]   cfg_t_clk_zero,
    input  logic [7:0]   cfg_t_clk_pre,
    input  logic [7:0]   cfg_t_clk_post,
    input  logic [7:0]   cfg_t_clk_trail,

    input  logic [3:0]   entry_valid,
    input  logic [151:0] entry_tag,
    input  logic [3:0]   word_valid,
    input  logic [127:0] word_data,
    output logic [3:0]   word_ready,
    output logic [3:0]   entry_done,
    output logic [3:0]   status_skipped,
    output logic [3:0]   status_vc_dropped,
    output logic [3:0]   status_frame_sent,
    output logic [3:0]   status_frame_dropped,
    output logic [3:0]   sched_decide,
    output logic [3:0]   sched_balance_send,

    output logic [1:0]   pkt_valid,
    output logic [1:0]   pkt_ready,
    output logic [1:0]   port_idle,
    output logic [1:0]   port_running,
    output logic [1:0]   status_underrun,
    output logic [1:0]   status_overflow,
    output logic [1:0]   status_underflow,

    output logic [4:0]   hs_a,
    output logic [4:0]   lp_p_a,
    output logic [4:0]   lp_n_a,
    output logic [4:0]   hs_b,
    output logic [4:0]   lp_p_b,
    output logic [4:0]   lp_n_b
);

    logic [1:0]  pkt_long, pkt_done, port_word_valid, port_word_ready;
    logic [15:0] pkt_data_id;
    logic [31:0] pkt_field;
    logic [63:0] port_word_data;

    CLKDIVF #(.DIV("2.0")) divider_a (.CLKI(eclk_a), .RST(divider_reset), .ALIGNWD(1'b0), .CDIVX(sclk_a));
    CLKDIVF #(.DIV("2.0")) divider_b (.CLKI(eclk_b), .RST(divider_reset), .ALIGNWD(1'b0), .CDIVX(sclk_b));

    // Clock lane clocks a quarter eclk period late, as ks_clocks aligns them
    logic eclk_90_a, sclk_90_a, eclk_90_b, sclk_90_b;

    assign #0.842 eclk_90_a = eclk_a;
    assign #0.842 sclk_90_a = sclk_a;
    assign #0.842 eclk_90_b = eclk_b;
    assign #0.842 sclk_90_b = sclk_b;

    ks_port_sched sched (
        .clk_byte(clk_byte), .rst_byte(rst_byte),
        .cfg_valid(cfg_valid), .cfg_ch_enable(cfg_ch_enable), .cfg_port_enable(cfg_port_enable),
        .cfg_port_map(cfg_port_map), .cfg_port_down(cfg_port_down), .cfg_vc_map(cfg_vc_map),
        .cfg_vc_map_failover(cfg_vc_map_failover), .port_running(port_running),
        .entry_valid(entry_valid), .entry_tag(entry_tag),
        .word_valid(word_valid), .word_data(word_data), .word_ready(word_ready), .entry_done(entry_done),
        .crossing_ready(4'hF),
        .pkt_valid(pkt_valid), .pkt_ready(pkt_ready), .pkt_long(pkt_long), .pkt_data_id(pkt_data_id),
        .pkt_field(pkt_field), .pkt_done(pkt_done),
        .port_word_valid(port_word_valid), .port_word_data(port_word_data), .port_word_ready(port_word_ready),
        .status_skipped(status_skipped), .status_vc_dropped(status_vc_dropped),
        .status_frame_sent(status_frame_sent), .status_frame_dropped(status_frame_dropped)
    );

    // Cycle in which the scheduler takes each frame start entry, and the
    // balance answer it takes with it
    assign sched_decide = sched.decide;
    assign sched_balance_send = sched.balance_send;

    ks_csi_port port_a (
        .clk_byte(clk_byte), .rst_byte(rst_byte), .rst_byte_link(rst_byte), .sclk(sclk_a), .eclk(eclk_a), .rst_sclk(rst_sclk_a),
        .sclk_90(sclk_90_a), .eclk_90(eclk_90_a),
        .cfg_valid(cfg_valid), .cfg_port_enable(cfg_port_enable[0]),
        .cfg_t_init(cfg_t_init), .cfg_t_lpx(cfg_t_lpx), .cfg_t_hs_prepare(cfg_t_hs_prepare),
        .cfg_t_hs_zero(cfg_t_hs_zero), .cfg_t_hs_trail(cfg_t_hs_trail), .cfg_t_hs_exit(cfg_t_hs_exit),
        .cfg_t_clk_prepare(cfg_t_clk_prepare), .cfg_t_clk_zero(cfg_t_clk_zero), .cfg_t_clk_pre(cfg_t_clk_pre),
        .cfg_t_clk_post(cfg_t_clk_post), .cfg_t_clk_trail(cfg_t_clk_trail),
        .pkt_valid(pkt_valid[0]), .pkt_ready(pkt_ready[0]), .pkt_long(pkt_long[0]),
        .pkt_data_id(pkt_data_id[7:0]), .pkt_field(pkt_field[15:0]), .pkt_done(pkt_done[0]),
        .word_valid(port_word_valid[0]), .word_data(port_word_data[31:0]), .word_ready(port_word_ready[0]),
        .port_idle(port_idle[0]), .port_running(port_running[0]),
        .status_underrun(status_underrun[0]), .status_overflow(status_overflow[0]),
        .status_underflow(status_underflow[0]),
        .hs_pad(hs_a), .lp_p_pad(lp_p_a), .lp_n_pad(lp_n_a)
    );

    ks_csi_port port_b (
        .clk_byte(clk_byte), .rst_byte(rst_byte), .rst_byte_link(rst_byte), .sclk(sclk_b), .eclk(eclk_b), .rst_sclk(rst_sclk_b),
        .sclk_90(sclk_90_b), .eclk_90(eclk_90_b),
        .cfg_valid(cfg_valid), .cfg_port_enable(cfg_port_enable[1]),
        .cfg_t_init(cfg_t_init), .cfg_t_lpx(cfg_t_lpx), .cfg_t_hs_prepare(cfg_t_hs_prepare),
        .cfg_t_hs_zero(cfg_t_hs_zero), .cfg_t_hs_trail(cfg_t_hs_trail), .cfg_t_hs_exit(cfg_t_hs_exit),
        .cfg_t_clk_prepare(cfg_t_clk_prepare), .cfg_t_clk_zero(cfg_t_clk_zero), .cfg_t_clk_pre(cfg_t_clk_pre),
        .cfg_t_clk_post(cfg_t_clk_post), .cfg_t_clk_trail(cfg_t_clk_trail),
        .pkt_valid(pkt_valid[1]), .pkt_ready(pkt_ready[1]), .pkt_long(pkt_long[1]),
        .pkt_data_id(pkt_data_id[15:8]), .pkt_field(pkt_field[31:16]), .pkt_done(pkt_done[1]),
        .word_valid(port_word_valid[1]), .word_data(port_word_data[63:32]), .word_ready(port_word_ready[1]),
        .port_idle(port_idle[1]), .port_running(port_running[1]),
        .status_underrun(status_underrun[1]), .status_overflow(status_overflow[1]),
        .status_underflow(status_underflow[1]),
        .hs_pad(hs_b), .lp_p_pad(lp_p_b), .lp_n_pad(lp_n_b)
    );

endmodule
