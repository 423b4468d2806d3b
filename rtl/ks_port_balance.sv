// Balanced failover frame choice

module ks_port_balance #(
    parameter int CYCLE      = 1500,
    parameter int HYSTERESIS = 8,
    parameter int WINDOW     = 4,
    parameter int OVERLAP    = 722
) (
    input  logic         clk_byte,
    input  logic         rst_byte,
    input  logic         restart,
    input  logic [3:0]   request,
    input  logic [3:0]   decide,
    input  logic [3:0]   decimate,
    input  logic [43:0]  stamp,
    input  logic [3:0]   vc_dropped,
    input  logic [3:0]   vc_shared,
    output logic [3:0]   valid,
    output logic [3:0]   send
);

    localparam int HALF = CYCLE / 2;
    localparam int SPAN = HALF - HYSTERESIS;

    // A distance along the stamp cycle, kept as its half and what the rule
    // asks of its phase within that half
    typedef struct packed {
        logic second_half;    // HALF or more
        logic zero;           // phase 0
        logic below_span;     // phase below SPAN
        logic above_span;     // phase above HALF - SPAN
        logic below_overlap;  // phase below OVERLAP
        logic above_overlap;  // phase above HALF - OVERLAP
    } distance_t;

    // Exactly zero and exactly half a cycle, fields in the order above
    localparam distance_t NONE     = 6'b011010;
    localparam distance_t OPPOSITE = 6'b111010;

    // The distance taken the other way round
    function automatic distance_t reversed(input distance_t d);
        reversed.second_half   = d.zero ? d.second_half : !d.second_half;
        reversed.zero          = d.zero;
        reversed.below_span    = d.above_span || d.zero;
        reversed.above_span    = d.below_span && !d.zero;
        reversed.below_overlap = d.above_overlap || d.zero;
        reversed.above_overlap = d.below_overlap && !d.zero;
    endfunction

    // Move the far end of the distance by half a cycle
    function automatic distance_t turned(input distance_t d, input logic turn);
        turned = d;
        turned.second_half = d.second_half ^ turn;
    endfunction

    // The distance is shorter than the limit
    typedef enum logic [1:0] {LIMIT_HALF, LIMIT_SPAN, LIMIT_OVERLAP} limit_t;

    /* verilator lint_off UNUSEDSIGNAL */
    function automatic logic shorter(input distance_t d, input limit_t limit);
        case (limit)
            LIMIT_SPAN:    shorter = !d.second_half && d.below_span;
            LIMIT_OVERLAP: shorter = !d.second_half && d.below_overlap;
            default:       shorter = !d.second_half;
        endcase
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // Comparison with a constant, written out so that it maps to LUTs
    function automatic logic below(input logic [9:0] value, input logic [9:0] bound);
        logic equal;
        below = 1'b0;
        equal = 1'b1;
        for (int i = 9; i >= 0; i--) begin
            below = below | (equal & !value[i] & bound[i]);
            equal = equal & (value[i] == bound[i]);
        end
    endfunction

    // The k-th channel other than the deciding one
    function automatic logic [1:0] other(input logic [1:0] deciding, input int k);
        other = 2'(k) < deciding ? 2'(k) : 2'(k + 1);
    endfunction

    // Channel state after its latest decision
    logic [1:0]  decisions [4];
    logic [3:0]  sent, dropped;
    logic [10:0] last [4];

    // Serve one requesting channel at a time, the lowest first
    localparam int HOLD_0 = 0, PAIR_01 = 1, PAIR_02 = 2, GAP_0 = 3, HOLD_1 = 4, GAP_1 = 5, PAIR_12 = 6, GAP_2 = 7;
    localparam int SEND_HALF = 11, SKIP_SPAN = 12, SEND_OVERLAP = 13, SKIP_OVERLAP = 14, ANSWER = 15;

    logic [3:0] lowest;
    logic [1:0] deciding;
    logic [3:0] step;
    logic       busy, start, interrupted;

    assign lowest      = request & -request;
    assign start       = !busy && valid == '0 && request != '0;
    assign interrupted = decide != '0;

    // Measure six distances with one subtractor, reading one stamp a cycle
    // and taking the distance from a held stamp to it: between the other
    // channels' latest stamps, and from each of them to the deciding stamp.
    // Three of the reads replace the held stamp.
    logic [1:0]  read_channel;
    logic        hold_read;
    logic [3:0]  measured [3];
    logic [10:0] held;

    always_ff @(posedge clk_byte) begin
        case (32'(step))
            HOLD_0:  read_channel <= other(deciding, 0);
            PAIR_01: read_channel <= other(deciding, 1);
            PAIR_02: read_channel <= other(deciding, 2);
            HOLD_1:  read_channel <= other(deciding, 1);
            PAIR_12: read_channel <= other(deciding, 2);
            default: read_channel <= deciding;
        endcase
        hold_read   <= 32'(step) == HOLD_0 || 32'(step) == HOLD_1 || 32'(step) == PAIR_12;
        measured[0] <= step;
        measured[1] <= measured[0];
        measured[2] <= measured[1];
    end

    // Split the difference into its half and phase
    logic [11:0] difference;
    logic [10:0] offset;
    logic [9:0]  phase;
    distance_t   result;
    logic        result_low, result_high, result_fresh;

    always_ff @(posedge clk_byte) begin
        difference <= {1'b0, last[read_channel]} - {1'b0, held};
        if (hold_read)
            held <= last[read_channel];
        offset <= 11'(difference + (difference[11] ? 12'(HALF) : -12'(HALF)));
    end

    assign phase = offset[9:0] + (offset[10] ? 10'(HALF) : 10'd0);

    always_comb begin
        result.second_half   = !offset[10];
        result.zero          = phase == 10'd0;
        result.below_span    = below(phase, 10'(SPAN));
        result.above_span    = !below(phase, 10'(HALF - SPAN + 1));
        result.below_overlap = below(phase, 10'(OVERLAP));
        result.above_overlap = !below(phase, 10'(HALF - OVERLAP + 1));
        result_low           = below(phase, 10'(WINDOW + 1));
        result_high          = !below(phase, 10'(HALF - WINDOW));

        // The other channel's latest stamp lies within WINDOW of the deciding one
        result_fresh         = result.second_half ? result_high : result_low;
    end

    // Keep each distance under the name of its step. between[] holds the
    // pairs 01, 02 and 12, each from the latest stamp of the lower other
    // channel to that of the higher one, and gap[k] runs from other k's
    // latest stamp to the deciding stamp.
    distance_t  between [3];
    distance_t  gap [3];
    logic [2:0] gap_low, gap_high, gap_fresh;

    always_ff @(posedge clk_byte) begin
        case (32'(measured[2]))
            PAIR_01: between[0] <= result;
            PAIR_02: between[1] <= result;
            PAIR_12: between[2] <= result;
            GAP_0:   {gap[0], gap_low[0], gap_high[0], gap_fresh[0]} <= {result, result_low, result_high, result_fresh};
            GAP_1:   {gap[1], gap_low[1], gap_high[1], gap_fresh[1]} <= {result, result_low, result_high, result_fresh};
            GAP_2:   {gap[2], gap_low[2], gap_high[2], gap_fresh[2]} <= {result, result_low, result_high, result_fresh};
            default: ;
        endcase
    end

    // The place in between[] of the pair of other channels k and m
    function automatic int pair(input int k, input int m);
        if (k + m == 1)
            pair = 0;
        else if (k + m == 2)
            pair = 1;
        else
            pair = 2;
    endfunction

    // Place the other channels' points, their next sent frame starts. A
    // skipped frame puts the point half a cycle after its stamp.
    localparam int OWN = 3;

    logic [2:0] other_sent, near, opposite, fresh, counted, placed;
    distance_t  apart [4][4];
    distance_t  to_own;

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            // A point within WINDOW of the deciding stamp or of the skip
            // point is taken as exactly there
            near[k] = gap_low[k] || gap_high[k];

            // Count a channel that decided within WINDOW only by its decision before
            fresh[k]      = gap_fresh[k];
            counted[k]    = decimate[other(deciding, k)] && decisions[other(deciding, k)] > (fresh[k] ? 2'd1 : 2'd0);
            placed[k]     = counted[k] && !near[k];

            // Move the point of an open-VC drop half a cycle on, but not
            // within WINDOW, where the scheduler may have taken either start first
            other_sent[k] = sent[other(deciding, k)] && !(dropped[other(deciding, k)] && !fresh[k]);
            to_own        = turned(gap[k], !other_sent[k]);
            opposite[k]   = to_own.second_half ? gap_low[k] : gap_high[k];
            apart[k][OWN] = to_own;
            apart[OWN][k] = reversed(to_own);
        end

        for (int k = 0; k < 3; k++)
            for (int m = 0; m < 3; m++)
                if (k < m)
                    apart[k][m] = turned(between[pair(k, m)], other_sent[k] ^ other_sent[m]);
                else if (k > m)
                    apart[k][m] = reversed(turned(between[pair(k, m)], other_sent[k] ^ other_sent[m]));
                else
                    apart[k][m] = NONE;
        apart[OWN][OWN] = NONE;
    end

    // Test one arc a cycle: the own point and the counted points fit into
    // an arc shorter than the limit, with the own point at the deciding stamp
    // (send) or half a cycle later (skip). A point taken as exactly on the
    // own point changes nothing, and one exactly opposite leaves no such
    // arc. Each of the other points is tried as the start of the arc.
    logic   skip, bunched, fits, from_first;
    limit_t limit;
    logic   send_bunched_half, skip_bunched_span, send_bunched_overlap, skip_bunched_overlap;

    always_comb begin
        case (32'(step))
            SEND_HALF:    begin skip = 1'b0; limit = LIMIT_HALF; end
            SKIP_SPAN:    begin skip = 1'b1; limit = LIMIT_SPAN; end
            SEND_OVERLAP: begin skip = 1'b0; limit = LIMIT_OVERLAP; end
            default:      begin skip = 1'b1; limit = LIMIT_OVERLAP; end
        endcase

        bunched = 1'b1;
        for (int k = 0; k < 3; k++)
            if (counted[k] && near[k] && opposite[k] != skip)
                bunched = 1'b0;
        fits = 1'b0;
        for (int first = 0; first < 4; first++) begin
            from_first = first == OWN || placed[first];
            for (int point = 0; point < 4; point++)
                if (point != first && (point == OWN || placed[point])
                    && !shorter(turned(apart[first][point], skip && (first == OWN || point == OWN)), limit))
                    from_first = 1'b0;
            fits = fits || from_first;
        end
        bunched = bunched && fits;
    end

    always_ff @(posedge clk_byte) begin
        case (32'(step))
            SEND_HALF:    send_bunched_half <= bunched;
            SKIP_SPAN:    skip_bunched_span <= bunched;
            SEND_OVERLAP: send_bunched_overlap <= bunched;
            SKIP_OVERLAP: skip_bunched_overlap <= bunched;
            default: ;
        endcase
    end

    // Decide by the numbered steps of the rule
    logic first_frame, after_skip, after_drop, enough, free_choice, extra_frame, overlap_frame, blocked, choice;

    always_comb begin
        // Step 2, first frame: channels 0 and 2 send, 1 and 3 skip
        first_frame = decisions[deciding] == 2'd0;

        // Step 3, send after a skip
        after_skip = !sent[deciding];

        // Leave an extra frame to the lowest of channels that start together
        blocked = 1'b0;
        for (int k = 0; k < 3; k++)
            if (counted[k] && near[k] && other(deciding, k) < deciding)
                blocked = 1'b1;
        enough      = counted[0] && (counted[1] || counted[2]) || counted[1] && counted[2];
        free_choice = enough && !blocked && !vc_shared[deciding];

        // Step 3, send after an open-VC drop unless the points bunch within
        // OVERLAP. A channel that shares its VC is never the fourth inside,
        // and it sends no extra or overlap frame, which would keep the other
        // channel on its VC off.
        after_drop = dropped[deciding] && (vc_shared[deciding] || !(enough && send_bunched_overlap));

        // Step 4, extra frame: skipping bunches the points within SPAN and
        // sending leaves no gap above HALF
        extra_frame = free_choice && skip_bunched_span && !send_bunched_half;

        // Step 5, overlap frame: skipping puts the points within OVERLAP and
        // sending does not
        overlap_frame = free_choice && skip_bunched_overlap && !send_bunched_overlap;

        // Step 6, skip: when no step above sends
        if (first_frame)
            choice = !deciding[0];
        else
            choice = after_skip || after_drop || extra_frame || overlap_frame;
    end

    // Run the measurements and hold the answer until it is taken. Another
    // channel's decision restarts the steps of the same channel, because the
    // deciding stamp already stands in its place of last[].
    always_ff @(posedge clk_byte) begin
        if (rst_byte) begin
            busy  <= 1'b0;
            step  <= '0;
            valid <= '0;
            send  <= '0;
        end else if (start) begin
            busy     <= 1'b1;
            step     <= '0;
            deciding <= 2'(lowest[1] | lowest[3]) | {lowest[2] | lowest[3], 1'b0};
        end else if (busy) begin
            step <= interrupted ? '0 : step + 4'd1;
            if (!request[deciding]) begin
                busy <= 1'b0;
            end else if (step == 4'(ANSWER) && !interrupted) begin
                busy            <= 1'b0;
                valid[deciding] <= 1'b1;
                send[deciding]  <= choice;
            end
        end else if (valid != '0 && (decide[deciding] || !request[deciding])) begin
            valid <= '0;
            send  <= '0;
        end
    end

    // Record every decision. Step 1, restart: a dec reset seen on the line
    // SRAM crossings forgets every decision, as a byte reset does, and a
    // decision taken meanwhile is not kept.
    always_ff @(posedge clk_byte) begin
        for (int c = 0; c < 4; c++) begin
            if (decide[c] || (start && lowest[c]))
                last[c] <= stamp[11*c +: 11];
            if (decide[c]) begin
                decisions[c] <= decisions[c] == 2'd2 ? 2'd2 : decisions[c] + 2'd1;
                sent[c]      <= !decimate[c] || send[c];
                dropped[c]   <= 1'b0;
            end

            // Mark an open-VC drop one cycle after its decision
            if (vc_dropped[c])
                dropped[c] <= 1'b1;
        end
        if (rst_byte || restart) begin
            sent    <= '0;
            dropped <= '0;
            for (int c = 0; c < 4; c++)
                decisions[c] <= '0;
        end
        if (rst_byte)
            for (int c = 0; c < 4; c++)
                last[c] <= '0;
    end

endmodule
