// Crossing reset handshake

module ks_reset_bridge (
    input  logic clk,
    input  logic rst,
    input  logic peer_req,
    input  logic peer_ack,
    input  logic peer_run,
    output logic req,
    output logic ack,
    output logic run,
    output logic clear,
    output logic sample,
    output logic up,
    output logic ready
);

    logic peer_req_s, peer_ack_s, peer_run_s;

    // Every ECP5 flip-flop holds 0 after configuration, and the states below
    // say so: the peer may leave its reset while this side's clock has not
    // yet run, and then sees these flip-flops as configuration left them. A
    // four-state simulation would otherwise carry X from the waiting side
    // into the peer's pointers.
    /* verilator lint_off PROCASSINIT */
    logic req_q = 1'b0, ack_q = 1'b0, run_q = 1'b0, waiting = 1'b0, restarted = 1'b0;
    /* verilator lint_on PROCASSINIT */

    assign req = req_q;
    assign ack = ack_q;
    assign run = run_q;

    // bring the peer's levels into this clock
    ks_sync #(.WIDTH(3)) peer_sync (
        .clk(clk),
        .clear(1'b0),
        .d({peer_req, peer_ack, peer_run}),
        .q({peer_req_s, peer_ack_s, peer_run_s})
    );

    // The acknowledge echoes the peer's request in reset too. It is only
    // raised together with clear, so it always means our pointers are zero.
    always_ff @(posedge clk)
        ack_q <= peer_req_s;

    // A reset freezes our pointers instead of zeroing them, because the peer
    // may still be sampling them. They are zeroed once the peer acknowledges.
    // Form the next states as plain logic, so synthesis gives these
    // flip-flops no enable or reset of their own. With a control set each,
    // the placer's legaliser put them across the die from their logic.
    logic starting;
    logic req_next, waiting_next, run_next, restarted_next;

    assign starting = !req && !waiting && !ack && (restarted || peer_run_s);
    assign req_next = rst || (req && !peer_ack_s);
    assign waiting_next = !rst && peer_ack_s && (req || waiting);
    assign run_next = !rst && !peer_req_s && (run || starting);
    assign restarted_next = rst || (restarted && (peer_req_s || !starting));

    always_ff @(posedge clk) begin
        req_q <= req_next;
        waiting <= waiting_next;
        run_q <= run_next;
        restarted <= restarted_next;
    end

    assign clear = peer_req_s || (req && peer_ack_s);
    assign sample = run;
    assign up = run && peer_run_s && !peer_req_s;
    assign ready = up && !rst;

endmodule
