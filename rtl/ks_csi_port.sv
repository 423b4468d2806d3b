// CSI-2 output port

module ks_csi_port (
    input  logic        clk_byte,
    input  logic        rst_byte,
    input  logic        rst_byte_link,
    input  logic        sclk,
    input  logic        eclk,
    input  logic        rst_sclk,
    input  logic        sclk_90,
    input  logic        eclk_90,

    input  logic        cfg_valid,
    input  logic        cfg_port_enable,
    input  logic [15:0] cfg_t_init,
    input  logic [7:0]  cfg_t_lpx,
    input  logic [7:0]  cfg_t_hs_prepare,
    input  logic [7:0]  cfg_t_hs_zero,
    input  logic [7:0]  cfg_t_hs_trail,
    input  logic [7:0]  cfg_t_hs_exit,
    input  logic [7:0]  cfg_t_clk_prepare,
    input  logic [7:0]  cfg_t_clk_zero,
    input  logic [7:0]  cfg_t_clk_pre,
    input  logic [7:0]  cfg_t_clk_post,
    input  logic [7:0]  cfg_t_clk_trail,

    input  logic        pkt_valid,
    output logic        pkt_ready,
    input  logic        pkt_long,
    input  logic [7:0]  pkt_data_id,
    input  logic [15:0] pkt_field,
    output logic        pkt_done,

    input  logic        word_valid,
    input  logic [31:0] word_data,
    output logic        word_ready,

    output logic        port_idle,
    output logic        port_running,
    output logic        status_underrun,
    output logic        status_overflow,
    output logic        status_underflow,

    output logic [4:0]  hs_pad,
    output logic [4:0]  lp_p_pad,
    output logic [4:0]  lp_n_pad
);

    logic        link_ready;
    logic        packet_start, packet_abort, packet_last;
    logic [31:0] packet_bytes;
    logic [3:0]  packet_valid;
    logic [47:0] lane_word;

    // Hold the accepted packet until the sync byte has gone out
    logic        held_long;
    logic [7:0]  held_data_id;
    logic [15:0] held_field;

    always_ff @(posedge clk_byte) begin
        if (pkt_ready) begin
            held_long    <= pkt_long;
            held_data_id <= pkt_data_id;
            held_field   <= pkt_field;
        end
    end

    ks_csi_sequencer sequencer (
        .clk(clk_byte), .rst(rst_byte),
        .port_enable(cfg_valid && cfg_port_enable), .link_ready(link_ready),
        .cfg_t_init(cfg_t_init), .cfg_t_lpx(cfg_t_lpx),
        .cfg_t_hs_prepare(cfg_t_hs_prepare), .cfg_t_hs_zero(cfg_t_hs_zero),
        .cfg_t_hs_trail(cfg_t_hs_trail), .cfg_t_hs_exit(cfg_t_hs_exit),
        .cfg_t_clk_prepare(cfg_t_clk_prepare), .cfg_t_clk_zero(cfg_t_clk_zero),
        .cfg_t_clk_pre(cfg_t_clk_pre), .cfg_t_clk_post(cfg_t_clk_post),
        .cfg_t_clk_trail(cfg_t_clk_trail),
        .pkt_valid(pkt_valid), .pkt_ready(pkt_ready), .pkt_done(pkt_done),
        .packet_start(packet_start), .packet_abort(packet_abort),
        .packet_bytes(packet_bytes), .packet_valid(packet_valid), .packet_last(packet_last),
        .lane_word(lane_word), .port_idle(port_idle), .port_running(port_running)
    );

    ks_csi_packetizer packetizer (
        .clk(clk_byte), .rst(rst_byte),
        .start(packet_start), .cancel(packet_abort),
        .long_packet(held_long), .data_id(held_data_id), .field(held_field),
        .word_valid(word_valid), .word_data(word_data), .word_ready(word_ready),
        .lane_bytes(packet_bytes), .lane_valid(packet_valid),
        .last(packet_last), .underrun(status_underrun)
    );

    logic [19:0] hs_bits;
    logic [4:0]  hs_off, lp_p, lp_n, lp_off;

    ks_csi_gearbox gearbox (
        .clk_byte(clk_byte), .rst_byte(rst_byte), .rst_link(rst_byte_link), .lane_word(lane_word),
        .link_ready(link_ready), .overflow(status_overflow),
        .sclk(sclk), .rst_sclk(rst_sclk),
        .hs_bits(hs_bits), .hs_off(hs_off), .lp_p(lp_p), .lp_n(lp_n), .lp_off(lp_off),
        .underflow(status_underflow)
    );

    ks_csi_phy phy (
        .sclk(sclk), .eclk(eclk), .rst_sclk(rst_sclk), .sclk_90(sclk_90), .eclk_90(eclk_90),
        .hs_bits(hs_bits), .hs_off(hs_off), .lp_p(lp_p), .lp_n(lp_n), .lp_off(lp_off),
        .hs_pad(hs_pad), .lp_p_pad(lp_p_pad), .lp_n_pad(lp_n_pad)
    );

endmodule
