// CSI-2 logic for out-of-context timing

module csi2_ooc_top (
    input  logic         clk_byte,
    input  logic         rst_byte,
    input  logic         sclk,
    input  logic         rst_sclk,

    input  logic         cfg_valid,
    input  logic [3:0]   cfg_ch_enable,
    input  logic [1:0]   cfg_port_enable,
    input  logic [3:0]   cfg_port_map,
    input  logic [1:0]   cfg_port_down,
    input  logic [7:0]   cfg_vc_map,
    input  logic [7:0]   cfg_vc_map_failover,
    input  logic [15:0]  cfg_t_init,
    input  logic [7:0]   cfg_t_count,

    input  logic [3:0]   entry_valid,
    input  logic [151:0] entry_tag,
    input  logic [3:0]   word_valid,
    input  logic [127:0] word_data,
    output logic [3:0]   word_ready,
    output logic [3:0]   entry_done,
    input  logic [3:0]   crossing_ready,
    output logic [3:0]   skipped,
    output logic [3:0]   vc_dropped,

    output logic [39:0]  hs_bits,
    output logic [9:0]   hs_off,
    output logic [9:0]   lp_p,
    output logic [9:0]   lp_n,
    output logic [9:0]   lp_off,
    output logic [1:0]   port_idle,
    output logic [1:0]   port_running,
    output logic [5:0]   status
);

    logic [1:0]  pkt_valid, pkt_ready, pkt_long, pkt_done, port_word_valid, port_word_ready;
    logic [15:0] pkt_data_id;
    logic [31:0] pkt_field;
    logic [63:0] port_word_data;

    ks_port_sched sched (
        .clk_byte(clk_byte), .rst_byte(rst_byte),
        .cfg_valid(cfg_valid), .cfg_ch_enable(cfg_ch_enable), .cfg_port_enable(cfg_port_enable),
        .cfg_port_map(cfg_port_map), .cfg_port_down(cfg_port_down), .cfg_vc_map(cfg_vc_map),
        .cfg_vc_map_failover(cfg_vc_map_failover), .port_running(port_running),
        .entry_valid(entry_valid), .entry_tag(entry_tag), .word_valid(word_valid),
        .word_data(word_data), .word_ready(word_ready), .entry_done(entry_done), .crossing_ready(crossing_ready),
        .pkt_valid(pkt_valid), .pkt_ready(pkt_ready), .pkt_long(pkt_long),
        .pkt_data_id(pkt_data_id), .pkt_field(pkt_field), .pkt_done(pkt_done),
        .port_word_valid(port_word_valid), .port_word_data(port_word_data),
        .port_word_ready(port_word_ready), .status_skipped(skipped), .status_vc_dropped(vc_dropped)
    );

    // Both ports without their I/O cells, which need pins
    for (genvar p = 0; p < 2; p++) begin : g_port
        logic        link_ready, packet_start, packet_abort, packet_last;
        logic [31:0] packet_bytes;
        logic [3:0]  packet_valid;
        logic [47:0] lane_word;
        logic        held_long;
        logic [7:0]  held_data_id;
        logic [15:0] held_field;

        always_ff @(posedge clk_byte) begin
            if (pkt_ready[p]) begin
                held_long    <= pkt_long[p];
                held_data_id <= pkt_data_id[8*p +: 8];
                held_field   <= pkt_field[16*p +: 16];
            end
        end

        ks_csi_sequencer sequencer (
            .clk(clk_byte), .rst(rst_byte),
            .port_enable(cfg_valid && cfg_port_enable[p]), .link_ready(link_ready),
            .cfg_t_init(cfg_t_init), .cfg_t_lpx(cfg_t_count), .cfg_t_hs_prepare(cfg_t_count),
            .cfg_t_hs_zero(cfg_t_count), .cfg_t_hs_trail(cfg_t_count), .cfg_t_hs_exit(cfg_t_count),
            .cfg_t_clk_prepare(cfg_t_count), .cfg_t_clk_zero(cfg_t_count),
            .cfg_t_clk_pre(cfg_t_count), .cfg_t_clk_post(cfg_t_count), .cfg_t_clk_trail(cfg_t_count),
            .pkt_valid(pkt_valid[p]), .pkt_ready(pkt_ready[p]), .pkt_done(pkt_done[p]),
            .packet_start(packet_start), .packet_abort(packet_abort),
            .packet_bytes(packet_bytes), .packet_valid(packet_valid), .packet_last(packet_last),
            .lane_word(lane_word), .port_idle(port_idle[p]), .port_running(port_running[p])
        );

        ks_csi_packetizer packetizer (
            .clk(clk_byte), .rst(rst_byte),
            .start(packet_start), .cancel(packet_abort),
            .long_packet(held_long), .data_id(held_data_id), .field(held_field),
            .word_valid(port_word_valid[p]), .word_data(port_word_data[32*p +: 32]),
            .word_ready(port_word_ready[p]),
            .lane_bytes(packet_bytes), .lane_valid(packet_valid),
            .last(packet_last), .underrun(status[3*p])
        );

        ks_csi_gearbox gearbox (
            .clk_byte(clk_byte), .rst_byte(rst_byte), .rst_link(rst_byte), .lane_word(lane_word),
            .link_ready(link_ready), .overflow(status[3*p+1]),
            .sclk(sclk), .rst_sclk(rst_sclk),
            .hs_bits(hs_bits[20*p +: 20]), .hs_off(hs_off[5*p +: 5]), .lp_p(lp_p[5*p +: 5]),
            .lp_n(lp_n[5*p +: 5]), .lp_off(lp_off[5*p +: 5]), .underflow(status[3*p+2])
        );
    end

endmodule
