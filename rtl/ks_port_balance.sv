// Balanced failover frame choice

module ks_port_balance #(
    parameter int CYCLE      = 1500,
    parameter int HYSTERESIS = 8,
    parameter int WINDOW     = 4
) (
    input  logic         clk_byte,
    input  logic         rst_byte,
    input  logic [3:0]   request,
    input  logic [3:0]   decide,
    input  logic [3:0]   decimate,
    input  logic [43:0]  stamp,
    output logic [3:0]   valid,
    output logic [3:0]   send
);

    localparam int HALF = CYCLE / 2;
    localparam int SPAN = HALF - HYSTERESIS;
    localparam int LAST = 9;

    // The k-th channel other than z
    function automatic int other(input int z, input int k);
        other = k < z ? k : k + 1;
    endfunction

    // Comparison with a constant, written out so that it maps to LUTs
    // rather than to a carry chain
    function automatic logic below(input logic [9:0] value, input logic [9:0] bound);
        logic equal;
        below = 1'b0;
        equal = 1'b1;
        for (int i = 9; i >= 0; i--) begin
            below = below | (equal & !value[i] & bound[i]);
            equal = equal & (value[i] == bound[i]);
        end
    endfunction

    // The reference point (own send or skip point) and the valid others fit
    // into an arc shorter than the span of the relations given. A snapped
    // point sits on the reference or on the opposite point, HALF away.
    // pair_follows holds the arcs between the others' own points.
    function automatic logic bunched(input logic [2:0] present, input logic [2:0] near,
                                     input logic [2:0] at_opposite,
                                     input logic [2:0] reference_to, input logic [2:0] to_reference,
                                     input logic [2:0] opposite_to, input logic [2:0] to_opposite,
                                     input logic [8:0] pair_follows);
        logic from_reference, start, pair;
        from_reference = 1'b1;
        bunched = 1'b0;
        for (int k = 0; k < 3; k++)
            if (present[k] && !reference_to[k])
                from_reference = 1'b0;
        for (int k = 0; k < 3; k++) begin
            start = present[k] && to_reference[k];
            for (int m = 0; m < 3; m++) begin
                if (near[k] && near[m])
                    pair = at_opposite[k] == at_opposite[m];
                else if (near[k])
                    pair = at_opposite[k] ? opposite_to[m] : reference_to[m];
                else if (near[m])
                    pair = at_opposite[m] ? to_opposite[k] : to_reference[k];
                else
                    pair = pair_follows[3*k + m];
                if (m != k && present[m] && !pair)
                    start = 1'b0;
            end
            bunched = bunched | start;
        end
        bunched = bunched | from_reference;
    endfunction

    // Channel state after its latest decision. The next sent frame of a
    // channel is expected at its stamp, or HALF later after a skip.
    logic [1:0]  decisions [4];
    logic [3:0]  sent;
    logic [10:0] last [4];

    // Serve the lowest requesting channel
    logic [3:0]  first;
    logic [1:0]  deciding;
    logic [3:0]  count;
    logic        busy, start, abort;

    assign first = request & -request;
    assign start = !busy && valid == '0 && request != '0;
    assign abort = decide != '0 || !request[deciding];

    // Pick the operands: three pairs of the others, then the deciding
    // stamp against each other channel. The choice is registered, so each
    // step reaches the subtractor one count later.
    logic [1:0] to_channel, from_channel;

    always_ff @(posedge clk_byte) begin
        case (count)
            4'd0:    begin to_channel <= 2'(other(32'(deciding), 1)); from_channel <= 2'(other(32'(deciding), 0)); end
            4'd1:    begin to_channel <= 2'(other(32'(deciding), 2)); from_channel <= 2'(other(32'(deciding), 0)); end
            4'd2:    begin to_channel <= 2'(other(32'(deciding), 2)); from_channel <= 2'(other(32'(deciding), 1)); end
            4'd3:    begin to_channel <= deciding; from_channel <= 2'(other(32'(deciding), 0)); end
            4'd4:    begin to_channel <= deciding; from_channel <= 2'(other(32'(deciding), 1)); end
            default: begin to_channel <= deciding; from_channel <= 2'(other(32'(deciding), 2)); end
        endcase
    end

    // Split the stamp distance into half and phase over three stages
    logic [11:0] difference;
    logic [10:0] offset;
    logic [9:0]  phase;
    logic        far_half;

    always_ff @(posedge clk_byte) begin
        difference <= {1'b0, last[to_channel]} - {1'b0, last[from_channel]};
        offset     <= 11'(difference + (difference[11] ? 12'(HALF) : -12'(HALF)));
    end

    assign far_half = !offset[10];
    assign phase    = offset[9:0] + (offset[10] ? 10'(HALF) : 10'd0);

    // Shift the relations of each step along, so that the oldest step
    // is in slot 5 when the count reaches LAST
    localparam int FAR_HALF = 5, LOW = 4, HIGH = 3, IN_SPAN = 2, PAST_REST = 1, ZERO = 0;

    logic [5:0] slot [6];

    always_ff @(posedge clk_byte) begin
        slot[0] <= {far_half, below(phase, 10'(WINDOW + 1)), !below(phase, 10'(HALF - WINDOW)),
                    below(phase, 10'(SPAN)), !below(phase, 10'(HALF - SPAN + 1)), phase == 10'd0};
        for (int s = 1; s < 6; s++)
            slot[s] <= slot[s-1];
    end

    // Apply the skip points of the other channels
    logic [2:0]  other_sent, other_decimate;
    logic [1:0]  other_decisions [3];
    logic [2:0]  gap_half, low, high;
    logic [2:0]  near_zero, near_half, fresh, other_valid, near;
    logic [8:0]  pair_follows, pair_follows_half;
    logic [5:0]  pair [3];
    logic [5:0]  gap [3];
    logic [2:0]  pair_half;

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            other_sent[k]      = sent[other(32'(deciding), k)];
            other_decimate[k]  = decimate[other(32'(deciding), k)];
            other_decisions[k] = decisions[other(32'(deciding), k)];
            pair[k]            = slot[5 - k];
            gap[k]             = slot[2 - k];
        end
        pair_half[0] = pair[0][FAR_HALF] ^ other_sent[0] ^ other_sent[1];
        pair_half[1] = pair[1][FAR_HALF] ^ other_sent[0] ^ other_sent[2];
        pair_half[2] = pair[2][FAR_HALF] ^ other_sent[1] ^ other_sent[2];

        // Arcs between the others' points, for k before m and m before k
        pair_follows      = '1;
        pair_follows_half = '1;
        for (int k = 0; k < 3; k++) begin
            for (int m = k + 1; m < 3; m++) begin
                pair_follows[3*k + m]      = !pair_half[k + m - 1] && pair[k + m - 1][IN_SPAN];
                pair_follows[3*m + k]      = pair_half[k + m - 1] ? pair[k + m - 1][PAST_REST] : pair[k + m - 1][ZERO];
                pair_follows_half[3*k + m] = !pair_half[k + m - 1];
                pair_follows_half[3*m + k] = pair_half[k + m - 1] ^ pair[k + m - 1][ZERO];
            end
        end
    end

    // Decide from the stored relations
    logic [2:0]  own_to_other, other_to_own, skip_to_other, other_to_skip;
    logic [2:0]  own_to_other_half, other_to_own_half, skip_to_other_half, other_to_skip_half;
    logic [2:0]  first_half;
    logic [1:0]  ahead, behind;
    logic        blocked, enough, bunched_send, bunched_skip, choice;

    always_comb begin
        blocked = 1'b0;
        for (int k = 0; k < 3; k++) begin
            gap_half[k]    = gap[k][FAR_HALF] ^ !other_sent[k];
            low[k]         = gap[k][LOW];
            high[k]        = gap[k][HIGH];
            near_zero[k]   = gap_half[k] ? high[k] : low[k];
            near_half[k]   = gap_half[k] ? low[k] : high[k];
            fresh[k]       = other_sent[k] ? near_zero[k] : near_half[k];
            other_valid[k] = other_decimate[k] && other_decisions[k] > (fresh[k] ? 2'd1 : 2'd0);
            near[k]        = low[k] || high[k];

            // Snap a channel that starts in_span WINDOW onto the own points
            if (near[k]) begin
                own_to_other[k]  = !near_half[k];
                other_to_own[k]  = !near_half[k];
                skip_to_other[k] = near_half[k];
                other_to_skip[k] = near_half[k];
            end else begin
                own_to_other[k]  = gap_half[k] && gap[k][PAST_REST];
                other_to_own[k]  = !gap_half[k] && gap[k][IN_SPAN];
                skip_to_other[k] = !gap_half[k] && gap[k][PAST_REST];
                other_to_skip[k] = gap_half[k] && gap[k][IN_SPAN];
            end
            own_to_other_half[k]  = near[k] ? !near_half[k] : gap_half[k];
            other_to_own_half[k]  = near[k] ? !near_half[k] : !gap_half[k];
            skip_to_other_half[k] = near[k] ? near_half[k] : !gap_half[k];
            other_to_skip_half[k] = near[k] ? near_half[k] : gap_half[k];
            first_half[k]         = near[k] ? !near_half[k] : gap_half[k];

            // Leave an extra frame to the lower of two channels that start together
            if (other_valid[k] && near[k] && k < 32'(deciding))
                blocked = 1'b1;
        end
        enough = 2'(other_valid[0]) + 2'(other_valid[1]) + 2'(other_valid[2]) >= 2'd2;
        ahead  = 2'(other_valid[0] & first_half[0]) + 2'(other_valid[1] & first_half[1])
               + 2'(other_valid[2] & first_half[2]);
        behind = 2'(other_valid[0] & !first_half[0]) + 2'(other_valid[1] & !first_half[1])
               + 2'(other_valid[2] & !first_half[2]);

        // Skipping bunches the frames when they fit into an arc shorter
        // than SPAN, and an extra frame must leave no gap above HALF
        bunched_send = bunched(other_valid, near, near_half, own_to_other_half, other_to_own_half,
                               skip_to_other_half, other_to_skip_half, pair_follows_half);
        bunched_skip = bunched(other_valid, near, ~near_half, skip_to_other, other_to_skip,
                               own_to_other, other_to_own, pair_follows);

        // Send after a skip, and an extra frame where skipping would bunch
        // the next sent frames and sending spreads them. A first frame after
        // a reset takes the side that is not bunched, or else is sent when
        // more of the others' next sent frames start in_span the coming half
        // cycle than after it.
        if (decisions[deciding] != 2'd0 && !sent[deciding])
            choice = 1'b1;
        else if (decisions[deciding] != 2'd0)
            choice = enough && !blocked && bunched_skip && !bunched_send;
        else if (enough && bunched_skip != bunched_send)
            choice = bunched_skip;
        else
            choice = ahead > behind;
    end

    // Run one decision at a time and hold the answer until it is taken.
    // Any decision of another channel restarts the steps, so an answer
    // always rests on the state of its own cycle.
    always_ff @(posedge clk_byte) begin
        if (rst_byte) begin
            busy  <= 1'b0;
            count <= '0;
            valid <= '0;
            send  <= '0;
        end else if (start) begin
            busy     <= 1'b1;
            count    <= '0;
            deciding <= 2'(first[1] | first[3]) | {first[2] | first[3], 1'b0};
        end else if (busy) begin
            count <= count + 4'd1;
            if (abort) begin
                busy <= 1'b0;
            end else if (count == 4'(LAST)) begin
                busy            <= 1'b0;
                valid[deciding] <= 1'b1;
                send[deciding]  <= choice;
            end
        end else if (valid != '0 && (decide[deciding] || !request[deciding])) begin
            valid <= '0;
            send  <= '0;
        end
    end

    // Record every decision. The deciding stamp is stored at the start so
    // that the steps can read it from the same place as the others.
    always_ff @(posedge clk_byte) begin
        if (rst_byte) begin
            sent <= '0;
            for (int c = 0; c < 4; c++) begin
                decisions[c] <= '0;
                last[c]      <= '0;
            end
        end else begin
            for (int c = 0; c < 4; c++) begin
                if (decide[c] || (start && first[c]))
                    last[c] <= stamp[11*c +: 11];
                if (decide[c]) begin
                    decisions[c] <= decisions[c] == 2'd2 ? 2'd2 : decisions[c] + 2'd1;
                    sent[c]      <= !decimate[c] || send[c];
                end
            end
        end
    end

endmodule
