// Status and event crossing

module ks_stat_sync #(
    parameter int STATUS_WIDTH = 1,
    parameter int EVENTS = 1,
    parameter int POINTER_BITS = 7
) (
    input  logic                           src_clk,
    input  logic                           src_rst,
    input  logic [STATUS_WIDTH-1:0]        src_status,
    input  logic [EVENTS-1:0]              src_event,

    input  logic                           clk_ref,
    input  logic                           rst_ref,
    output logic [STATUS_WIDTH-1:0]        ref_status,
    output logic [EVENTS*POINTER_BITS-1:0] ref_pointer,
    output logic                           ref_up,
    output logic                           src_take,
    output logic                           ref_load
);

    // reset handshake
    logic src_req, src_ack, src_run, src_clear, src_sample, src_ready;
    logic ref_req, ref_ack, ref_run, ref_clear, ref_sample, ref_ready;

    ks_reset_bridge src_bridge (
        .clk(src_clk), .rst(src_rst),
        .peer_req(ref_req), .peer_ack(ref_ack), .peer_run(ref_run),
        .req(src_req), .ack(src_ack), .run(src_run),
        .clear(src_clear), .sample(src_sample), .up(), .ready(src_ready)
    );

    ks_reset_bridge ref_bridge (
        .clk(clk_ref), .rst(rst_ref),
        .peer_req(src_req), .peer_ack(src_ack), .peer_run(src_run),
        .req(ref_req), .ack(ref_ack), .run(ref_run),
        .clear(ref_clear), .sample(ref_sample), .up(ref_up), .ready(ref_ready)
    );

    // status snapshot loop, driven from ref
    logic request, request_at_src, answer, answer_at_ref, busy;
    logic [STATUS_WIDTH-1:0] hold;

    always_ff @(posedge clk_ref) begin
        if (ref_clear) begin
            request <= 1'b0;
            busy <= 1'b0;
        end else if (ref_ready && !busy) begin
            request <= !request;
            busy <= 1'b1;
        end else if (busy && answer_at_ref == request) begin
            busy <= 1'b0;
        end
    end

    always_ff @(posedge clk_ref) begin
        if (!ref_ready)
            ref_status <= '0;
        else if (busy && answer_at_ref == request)
            ref_status <= hold;
    end

    // mark the cycle after a load
    always_ff @(posedge clk_ref)
        ref_load <= ref_ready && busy && answer_at_ref == request;

    ks_sync request_sync (.clk(src_clk), .clear(!src_sample), .d(request), .q(request_at_src));
    ks_sync answer_sync (.clk(clk_ref), .clear(!ref_sample), .d(answer), .q(answer_at_ref));

    assign src_take = src_ready && request_at_src != answer;

    always_ff @(posedge src_clk) begin
        if (src_clear)
            answer <= 1'b0;
        else if (src_take) begin
            hold <= src_status;
            answer <= request_at_src;
        end
    end

    // Each event input steps a free-running Gray pointer. It is never reset,
    // so it never jumps, and a source reset loses no event. Its power-up
    // value comes from the flop initial value. The register file takes the
    // difference between two visits, so the pointer must not wrap in the
    // 37 ref cycles between them.
    for (genvar e = 0; e < EVENTS; e++) begin : event_count
        /* verilator lint_off PROCASSINIT */
        logic [POINTER_BITS-1:0] count = '0;
        logic [POINTER_BITS-1:0] gray = '0;
        /* verilator lint_on PROCASSINIT */

        always_ff @(posedge src_clk) begin
            if (src_event[e]) begin
                count <= count + 1'b1;
                gray <= (count + 1'b1) ^ ((count + 1'b1) >> 1);
            end
        end

        ks_sync #(.WIDTH(POINTER_BITS)) gray_sync (
            .clk(clk_ref), .clear(1'b0), .d(gray), .q(ref_pointer[e*POINTER_BITS +: POINTER_BITS])
        );
    end

endmodule
