// Configuration crossings

module ks_cfg_sync (
    input  logic        clk_ref,
    input  logic        rst_ref,
    input  logic [3:0]  reg_ch_enable,
    input  logic [3:0]  reg_pattern_enable,
    input  logic [7:0]  reg_pattern_kind,
    input  logic [3:0]  reg_embedded_enable,
    input  logic [1:0]  reg_port_enable,
    input  logic [3:0]  reg_port_map,
    input  logic [1:0]  reg_port_down,
    input  logic [7:0]  reg_vc_map,
    input  logic [7:0]  reg_vc_map_failover,
    input  logic [15:0] reg_t_init,
    input  logic [7:0]  reg_t_lpx,
    input  logic [7:0]  reg_t_hs_prepare,
    input  logic [7:0]  reg_t_hs_zero,
    input  logic [7:0]  reg_t_hs_trail,
    input  logic [7:0]  reg_t_hs_exit,
    input  logic [7:0]  reg_t_clk_prepare,
    input  logic [7:0]  reg_t_clk_zero,
    input  logic [7:0]  reg_t_clk_pre,
    input  logic [7:0]  reg_t_clk_post,
    input  logic [7:0]  reg_t_clk_trail,

    input  logic        clk_dec,
    input  logic        rst_dec,
    output logic        dec_cfg_valid,
    output logic [3:0]  dec_cfg_ch_enable,
    output logic [3:0]  dec_cfg_pattern_enable,
    output logic [7:0]  dec_cfg_pattern_kind,
    output logic [3:0]  dec_cfg_embedded_enable,

    input  logic        clk_byte,
    input  logic        rst_byte,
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
    output logic [7:0]  byte_cfg_t_clk_trail
);

    localparam int DEC_WIDTH = 20;
    localparam int BYTE_WIDTH = 4 + 2 + 4 + 2 + 8 + 8 + 16 + 10 * 8;
    localparam int WIDTH = BYTE_WIDTH;

    // pack each destination's set
    logic [WIDTH-1:0] ref_set [2];
    logic [WIDTH-1:0] dst_set [2];
    logic [1:0] dst_clk, dst_rst, dst_valid;

    assign ref_set[0] = WIDTH'({reg_ch_enable, reg_pattern_enable, reg_pattern_kind, reg_embedded_enable});
    assign ref_set[1] = {reg_ch_enable, reg_port_enable, reg_port_map, reg_port_down,
                         reg_vc_map, reg_vc_map_failover, reg_t_init,
                         reg_t_lpx, reg_t_hs_prepare, reg_t_hs_zero, reg_t_hs_trail, reg_t_hs_exit,
                         reg_t_clk_prepare, reg_t_clk_zero, reg_t_clk_pre, reg_t_clk_post,
                         reg_t_clk_trail};
    assign dst_clk = {clk_byte, clk_dec};
    assign dst_rst = {rst_byte, rst_dec};

    for (genvar d = 0; d < 2; d++) begin : lane
        logic src_req, src_ack, src_run, src_clear, src_sample, src_ready;
        logic dst_req, dst_ack, dst_run, dst_clear, dst_sample, dst_ready;
        logic [WIDTH-1:0] hold;
        logic request, request_at_dst, answer, answer_at_ref, busy;
        logic [WIDTH-1:0] loaded;
        logic valid;

        ks_reset_bridge src_bridge (
            .clk(clk_ref), .rst(rst_ref),
            .peer_req(dst_req), .peer_ack(dst_ack), .peer_run(dst_run),
            .req(src_req), .ack(src_ack), .run(src_run),
            .clear(src_clear), .sample(src_sample), .up(), .ready(src_ready)
        );

        ks_reset_bridge dst_bridge (
            .clk(dst_clk[d]), .rst(dst_rst[d]),
            .peer_req(src_req), .peer_ack(src_ack), .peer_run(src_run),
            .req(dst_req), .ack(dst_ack), .run(dst_run),
            .clear(dst_clear), .sample(dst_sample), .up(), .ready(dst_ready)
        );

        // Take a fresh copy of every setting for each round. The copy holds
        // still from the request toggle until the answer returns, so the
        // destination may load it whole.
        always_ff @(posedge clk_ref) begin
            if (src_clear) begin
                request <= 1'b0;
                busy <= 1'b0;
            end else if (src_ready && !busy) begin
                hold <= ref_set[d];
                request <= !request;
                busy <= 1'b1;
            end else if (busy && answer_at_ref == request) begin
                busy <= 1'b0;
            end
        end

        ks_sync request_sync (.clk(dst_clk[d]), .clear(!dst_sample), .d(request), .q(request_at_dst));
        ks_sync answer_sync (.clk(clk_ref), .clear(!src_sample), .d(answer), .q(answer_at_ref));

        // load a complete set
        always_ff @(posedge dst_clk[d]) begin
            if (dst_clear)
                answer <= 1'b0;
            else if (dst_ready && request_at_dst != answer)
                answer <= request_at_dst;
        end

        // Drop valid while either side is in reset, but keep the last set,
        // because a port that sees valid fall still runs its exit sequence
        // on these counts.
        always_ff @(posedge dst_clk[d]) begin
            if (dst_rst[d])
                loaded <= '0;
            else if (dst_ready && request_at_dst != answer)
                loaded <= hold;
        end

        always_ff @(posedge dst_clk[d]) begin
            if (dst_rst[d] || dst_clear)
                valid <= 1'b0;
            else if (dst_ready && request_at_dst != answer)
                valid <= 1'b1;
        end

        assign dst_set[d] = loaded;
        assign dst_valid[d] = valid;
    end

    // unpack
    assign dec_cfg_valid = dst_valid[0];
    assign {dec_cfg_ch_enable, dec_cfg_pattern_enable, dec_cfg_pattern_kind, dec_cfg_embedded_enable}
        = dst_set[0][DEC_WIDTH-1:0];

    assign byte_cfg_valid = dst_valid[1];
    assign {byte_cfg_ch_enable, byte_cfg_port_enable, byte_cfg_port_map, byte_cfg_port_down,
            byte_cfg_vc_map, byte_cfg_vc_map_failover, byte_cfg_t_init, byte_cfg_t_lpx,
            byte_cfg_t_hs_prepare, byte_cfg_t_hs_zero, byte_cfg_t_hs_trail, byte_cfg_t_hs_exit,
            byte_cfg_t_clk_prepare, byte_cfg_t_clk_zero, byte_cfg_t_clk_pre, byte_cfg_t_clk_post,
            byte_cfg_t_clk_trail} = dst_set[1];

endmodule
