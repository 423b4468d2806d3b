// Balanced failover frame choice

module ks_port_balance #(
    parameter int CYCLE      = 1500,
    parameter int HYSTERESIS = 8,
    parameter int WINDOW     = 4
) (
    input  logic         clk_byte,
    input  logic         rst_byte,
    input  logic [3:0]   decide,
    input  logic [3:0]   decimate,
    input  logic [43:0]  stamp,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0]  number,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [3:0]   send
);

    localparam int HALF = CYCLE / 2;
    localparam int SPAN = HALF - HYSTERESIS;

    // Distance on the two-frame cycle: bit 10 adds HALF to bits 9:0
    function automatic logic [10:0] distance(input logic [9:0] to_phase, input logic to_half,
                                             input logic [9:0] from_phase, input logic from_half);
        logic [10:0] difference;
        difference = {1'b0, to_phase} - {1'b0, from_phase};
        distance = {to_half ^ from_half ^ difference[10],
                    difference[10] ? 10'(difference + 11'(HALF)) : difference[9:0]};
    endfunction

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
    // into an arc shorter than the span of the relations given. A snapped point sits on the reference or
    // on the opposite point, HALF away. pair_follows holds the arcs between
    // the others' own points.
    function automatic logic bunched(input logic [2:0] valid, input logic [2:0] near,
                                     input logic [2:0] at_opposite,
                                     input logic [2:0] reference_to, input logic [2:0] to_reference,
                                     input logic [2:0] opposite_to, input logic [2:0] to_opposite,
                                     input logic [8:0] pair_follows);
        logic from_reference, start, pair;
        from_reference = 1'b1;
        bunched = 1'b0;
        for (int k = 0; k < 3; k++)
            if (valid[k] && !reference_to[k])
                from_reference = 1'b0;
        for (int k = 0; k < 3; k++) begin
            start = valid[k] && to_reference[k];
            for (int m = 0; m < 3; m++) begin
                if (near[k] && near[m])
                    pair = at_opposite[k] == at_opposite[m];
                else if (near[k])
                    pair = at_opposite[k] ? opposite_to[m] : reference_to[m];
                else if (near[m])
                    pair = at_opposite[m] ? to_opposite[k] : to_reference[k];
                else
                    pair = pair_follows[3*k + m];
                if (m != k && valid[m] && !pair)
                    start = 1'b0;
            end
            bunched = bunched | start;
        end
        bunched = bunched | from_reference;
    endfunction

    // Channel state after its latest decision. The channel's next sent frame
    // is expected at phase + HALF * half on the cycle.
    logic [1:0]  decisions [4];
    logic [3:0]  sent, half;
    logic [9:0]  phase [4];

    // Stamps split into phase and half
    logic [3:0]  own_half;
    logic [9:0]  own_phase [4];

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            own_half[c]  = stamp[11*c +: 11] >= 11'(HALF);
            own_phase[c] = own_half[c] ? 10'(stamp[11*c +: 11] - 11'(HALF)) : stamp[11*c +: 10];
        end
    end

    // Arcs between the channels' next sent frames, shorter than SPAN and
    // shorter than HALF. They are registered, so they lag a decision by one
    // cycle. A channel that decided in the cycle before is always within
    // WINDOW of the deciding one and is then placed on its points, so its
    // stale arcs are never used.
    logic [10:0] apart [4][4];
    logic [3:0]  arcs [4];
    logic [3:0]  arcs_half [4];
    logic [3:0]  follows [4];
    logic [3:0]  follows_half [4];

    always_ff @(posedge clk_byte) begin
        for (int c = 0; c < 4; c++) begin
            follows[c]      <= arcs[c];
            follows_half[c] <= arcs_half[c];
        end
    end

    always_comb begin
        for (int a = 0; a < 4; a++) begin
            arcs[a][a]      = 1'b1;
            arcs_half[a][a] = 1'b1;
            apart[a][a]     = '0;
            for (int b = 0; b < 4; b++) begin
                if (b > a) begin
                    apart[a][b]     = distance(phase[b], half[b], phase[a], half[a]);
                    apart[b][a]     = apart[a][b];
                    arcs[a][b]      = !apart[a][b][10] && below(apart[a][b][9:0], 10'(SPAN));
                    arcs[b][a]      = apart[a][b][10] ? !below(apart[a][b][9:0], 10'(HALF - SPAN + 1))
                                                      : apart[a][b][9:0] == 10'd0;
                    arcs_half[a][b] = !apart[a][b][10];
                    arcs_half[b][a] = apart[a][b][10] ? apart[a][b][9:0] != 10'd0 : apart[a][b][9:0] == 10'd0;
                end
            end
        end
    end

    for (genvar z = 0; z < 4; z++) begin : g_channel
        logic [10:0] gap [3];
        logic [2:0]  low, high, near_zero, near_half, fresh, valid, near;
        logic [8:0]  pair_follows, pair_follows_half;

        // Arc relations seen from the own send point (0) and skip point
        // (HALF), shorter than SPAN and shorter than HALF
        logic [2:0]  own_to_other, other_to_own, skip_to_other, other_to_skip;
        logic [2:0]  own_to_other_half, other_to_own_half, skip_to_other_half, other_to_skip_half;
        logic [2:0]  first_half;
        logic [1:0]  ahead, behind;
        logic        blocked, enough, bunched_send, bunched_skip;

        always_comb begin
            blocked = 1'b0;
            for (int k = 0; k < 3; k++) begin
                gap[k]       = distance(own_phase[z], own_half[z], phase[other(z, k)], half[other(z, k)]);
                low[k]       = below(gap[k][9:0], 10'(WINDOW + 1));
                high[k]      = !below(gap[k][9:0], 10'(HALF - WINDOW));
                near_zero[k] = gap[k][10] ? high[k] : low[k];
                near_half[k] = gap[k][10] ? low[k] : high[k];
                fresh[k]     = sent[other(z, k)] ? near_zero[k] : near_half[k];
                valid[k]     = decimate[other(z, k)] && decisions[other(z, k)] > (fresh[k] ? 2'd1 : 2'd0);
                near[k]      = low[k] || high[k];

                // Snap a channel that starts within WINDOW onto the own points
                if (near[k]) begin
                    own_to_other[k]  = !near_half[k];
                    other_to_own[k]  = !near_half[k];
                    skip_to_other[k] = near_half[k];
                    other_to_skip[k] = near_half[k];
                end else begin
                    own_to_other[k]  = gap[k][10] && !below(gap[k][9:0], 10'(HALF - SPAN + 1));
                    other_to_own[k]  = !gap[k][10] && below(gap[k][9:0], 10'(SPAN));
                    skip_to_other[k] = !gap[k][10] && !below(gap[k][9:0], 10'(HALF - SPAN + 1));
                    other_to_skip[k] = gap[k][10] && below(gap[k][9:0], 10'(SPAN));
                end
                own_to_other_half[k]  = near[k] ? !near_half[k] : gap[k][10];
                other_to_own_half[k]  = near[k] ? !near_half[k] : !gap[k][10];
                skip_to_other_half[k] = near[k] ? near_half[k] : !gap[k][10];
                other_to_skip_half[k] = near[k] ? near_half[k] : gap[k][10];

                // Next sent frame of the other within the coming half cycle
                first_half[k] = near[k] ? !near_half[k] : gap[k][10];

                // Leave an extra frame to the lower of two channels that start together
                if (valid[k] && near[k] && other(z, k) < z)
                    blocked = 1'b1;

                for (int m = 0; m < 3; m++) begin
                    pair_follows[3*k + m]      = follows[other(z, k)][other(z, m)];
                    pair_follows_half[3*k + m] = follows_half[other(z, k)][other(z, m)];
                end
            end
            enough = 2'(valid[0]) + 2'(valid[1]) + 2'(valid[2]) >= 2'd2;
            ahead  = 2'(valid[0] & first_half[0]) + 2'(valid[1] & first_half[1]) + 2'(valid[2] & first_half[2]);
            behind = 2'(valid[0] & !first_half[0]) + 2'(valid[1] & !first_half[1]) + 2'(valid[2] & !first_half[2]);

            // Skipping bunches the frames when they fit into an arc shorter
            // than SPAN, and an extra frame must leave no gap above HALF
            bunched_send = bunched(valid, near, near_half, own_to_other_half, other_to_own_half,
                                   skip_to_other_half, other_to_skip_half, pair_follows_half);
            bunched_skip = bunched(valid, near, ~near_half, skip_to_other, other_to_skip,
                                   own_to_other, other_to_own, pair_follows);

            // Send after a skip, and an extra frame where skipping would
            // bunch the next sent frames and sending spreads them. A first
            // frame after a reset takes the side that is not bunched, or else
            // is sent when more of the others' next sent frames start within
            // the coming half cycle than after it.
            if (decisions[z] != 2'd0 && !sent[z])
                send[z] = 1'b1;
            else if (decisions[z] != 2'd0)
                send[z] = enough && !blocked && bunched_skip && !bunched_send;
            else if (enough && bunched_skip != bunched_send)
                send[z] = bunched_skip;
            else
                send[z] = ahead > behind;
        end
    end

    always_ff @(posedge clk_byte) begin
        if (rst_byte) begin
            sent <= '0;
            half <= '0;
            for (int c = 0; c < 4; c++) begin
                decisions[c] <= '0;
                phase[c]     <= '0;
            end
        end else begin
            for (int c = 0; c < 4; c++) begin
                if (decide[c]) begin
                    decisions[c] <= decisions[c] == 2'd2 ? 2'd2 : decisions[c] + 2'd1;
                    sent[c]      <= !decimate[c] || send[c];
                    half[c]      <= own_half[c] ^ !(!decimate[c] || send[c]);
                    phase[c]     <= own_phase[c];
                end
            end
        end
    end

endmodule
