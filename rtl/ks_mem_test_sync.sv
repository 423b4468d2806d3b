// SDRAM test crossing

module ks_mem_test_sync (
    input  logic         clk_ref,
    input  logic         rst_ref,
    input  logic         ref_start,
    output logic [108:0] ref_result,

    input  logic         clk_mem,
    input  logic         rst_mem,
    output logic         mem_start,
    output logic         mem_link,
    input  logic         dec_reset,
    output logic         mem_dec_reset,
    input  logic [109:0] mem_result
);

    // reset handshake
    logic mem_req, mem_ack, mem_run, mem_clear, mem_sample, mem_ready;
    logic ref_req, ref_ack, ref_run, ref_clear, ref_sample, ref_ready, ref_up;

    ks_reset_bridge mem_bridge (
        .clk(clk_mem), .rst(rst_mem),
        .peer_req(ref_req), .peer_ack(ref_ack), .peer_run(ref_run),
        .req(mem_req), .ack(mem_ack), .run(mem_run),
        .clear(mem_clear), .sample(mem_sample), .up(), .ready(mem_ready)
    );

    ks_reset_bridge ref_bridge (
        .clk(clk_ref), .rst(rst_ref),
        .peer_req(mem_req), .peer_ack(mem_ack), .peer_run(mem_run),
        .req(ref_req), .ack(ref_ack), .run(ref_run),
        .clear(ref_clear), .sample(ref_sample), .up(ref_up), .ready(ref_ready)
    );

    assign mem_link = mem_ready;

    // Bring the dec reset into mem from a copy without a global buffer, so
    // the synchronizer is fed straight from a flip-flop.
    ks_sync dec_reset_sync (.clk(clk_mem), .clear(1'b0), .d(dec_reset), .q(mem_dec_reset));

    // Start request toggle and its answer. A start waits in ref until the
    // crossing is up and the previous start has been answered, so two
    // starts never merge into no change.
    logic start_pending, start_request, start_answer, request_at_mem, answer_at_ref, send;

    assign send = ref_ready && start_pending && answer_at_ref == start_request;

    always_ff @(posedge clk_ref) begin
        if (rst_ref)
            start_pending <= 1'b0;
        else
            start_pending <= ref_start || (start_pending && !send);
    end

    always_ff @(posedge clk_ref) begin
        if (ref_clear)
            start_request <= 1'b0;
        else if (send)
            start_request <= !start_request;
    end

    ks_sync request_sync (.clk(clk_mem), .clear(!mem_sample), .d(start_request), .q(request_at_mem));
    ks_sync answer_sync (.clk(clk_ref), .clear(!ref_sample), .d(start_answer), .q(answer_at_ref));

    always_ff @(posedge clk_mem) begin
        if (mem_clear)
            start_answer <= 1'b0;
        else if (mem_ready && request_at_mem != start_answer)
            start_answer <= request_at_mem;
    end

    always_ff @(posedge clk_mem) begin
        if (rst_mem)
            mem_start <= 1'b0;
        else
            mem_start <= !mem_clear && mem_ready && request_at_mem != start_answer;
    end

    // Delay the answer that travels with the result by three cycles, so a
    // result carrying it already shows the engine's response to the start.
    logic [2:0] answer_delay;

    always_ff @(posedge clk_mem) begin
        if (mem_clear)
            answer_delay <= '0;
        else
            answer_delay <= {answer_delay[1:0], start_answer};
    end

    // result snapshot loop, driven from ref
    logic         round_request, round_request_at_mem, round_answer, round_answer_at_ref;
    logic         round_busy, round_done;
    logic [110:0] hold;

    assign round_done = round_busy && round_answer_at_ref == round_request;

    always_ff @(posedge clk_ref) begin
        if (ref_clear) begin
            round_request <= 1'b0;
            round_busy <= 1'b0;
        end else if (ref_ready && !round_busy) begin
            round_request <= !round_request;
            round_busy <= 1'b1;
        end else if (round_done) begin
            round_busy <= 1'b0;
        end
    end

    ks_sync round_request_sync (.clk(clk_mem), .clear(!mem_sample), .d(round_request),
                                .q(round_request_at_mem));
    ks_sync round_answer_sync (.clk(clk_ref), .clear(!ref_sample), .d(round_answer),
                               .q(round_answer_at_ref));

    // A round is taken in two steps: a registered take, then the load of the
    // held word and the answer together. The 111 enables of the held word
    // are spread between the engine and the register side, so they start
    // from the take flip-flop rather than from the synchronizer's compare.
    // The answer still leaves with the word, and the ref side copies the
    // word only after it sees the answer.
    logic round_take;

    always_ff @(posedge clk_mem) begin
        if (mem_clear)
            round_take <= 1'b0;
        else
            round_take <= mem_ready && round_request_at_mem != round_answer && !round_take;
    end

    always_ff @(posedge clk_mem) begin
        if (mem_clear)
            round_answer <= 1'b0;
        else if (round_take)
            round_answer <= round_request_at_mem;
    end

    always_ff @(posedge clk_mem) begin
        if (round_take)
            hold <= {answer_delay[2], mem_result};
    end

    // Copy each round as it arrives, then judge it in ref
    logic [110:0] snapshot;
    logic         snapshot_new, link_was;

    always_ff @(posedge clk_ref) begin
        if (round_done)
            snapshot <= hold;
    end

    always_ff @(posedge clk_ref) begin
        if (rst_ref) begin
            snapshot_new <= 1'b0;
            link_was <= 1'b0;
        end else begin
            snapshot_new <= round_done && ref_ready;
            link_was <= ref_up;
        end
    end

    // Take a round only while the link is up, and only if mem has answered
    // the last start sent and has run a test since its own reset. A mem
    // reset clears the answer of a round in flight, which can complete that
    // round with a word held before the reset, so the link test is needed. A start shows busy at once, and a lost
    // link turns a busy result into one that ended before it finished.
    always_ff @(posedge clk_ref) begin
        if (rst_ref) begin
            ref_result <= '0;
        end else if (ref_start) begin
            if (!ref_result[102])
                ref_result <= {7'b000_0001, 102'd0};
        end else if (snapshot_new && ref_up && snapshot[109] && snapshot[110] == start_request
                     && !start_pending) begin
            ref_result <= snapshot[108:0];
        end else if (link_was && !ref_up && ref_result[102]) begin
            ref_result[105:102] <= 4'b1010;
        end
    end

endmodule
