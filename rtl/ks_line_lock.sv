// Line lock

module ks_line_lock
    import ks_dec_pkg::*;
(
    input  logic               clk,
    input  logic               rst,

    input  logic               video_valid,
    input  logic signed [11:0] video,
    output logic [12:0]        line_pos,
    output logic               line_track,
    output logic [12:0]        line_length,
    output logic               search_enter,

    input  logic signed [16:0] edge_tip_sum,
    input  logic signed [17:0] tip_sum,
    input  logic               broad_a,
    input  logic               broad_b,

    output logic [25:0]        line_step,
    output logic               rec_valid,
    output logic [15:0]        rec_start,
    output logic [23:0]        rec_fraction,
    output logic [25:0]        rec_step,
    output logic [1:0]         rec_kind,
    output logic               rec_locked,
    output logic               status_line_lock,
    output logic               status_signal,

    output logic               fly_valid,
    output logic [15:0]        fly_start
);

    // An acquisition line longer than this beyond a nominal line, after a
    // whole search line, keeps the nominal tick of that line.
    localparam int FLYWHEEL_MARGIN = 180;

    // line state
    logic [12:0] length_next, line_last, front_first, edge_first;
    logic [15:0] line_start;
    logic [23:0] fraction, fraction_next;
    logic [25:0] step, step_next;
    logic        tracking, track_next, search_armed;
    logic        sync_found, locked, run_found_last, line_searched;
    logic        first_line, fast_lines;
    logic [4:0]  tracked_lines;
    logic [2:0]  good_lines, bad_lines;
    logic [3:0]  missing_lines, since_sync;

    // decoded positions of the input sample
    logic at_loop, at_record, at_edge_end, at_last;
    logic low;

    assign at_loop = line_pos == 13'(LOOP_POSITION);
    assign at_record = line_pos == 13'(RECORD_POSITION);
    assign at_edge_end = line_pos == 13'(EDGE_HALF);
    assign at_last = line_pos == line_last && !run_found_last;
    assign low = video < 12'(SLICE_LEVEL);

    // ------------------------------------------------------------------
    // edge and front porch sums around H0

    logic               front_window, edge_window;
    logic signed [16:0] front_accumulator, front_sum;
    logic signed [17:0] edge_accumulator, edge_sum;

    always_ff @(posedge clk) begin
        if (rst) begin
            front_window <= 1'b0;
            edge_window <= 1'b0;
            front_sum <= '0;
            edge_sum <= '0;
        end else if (video_valid) begin
            if (line_pos == front_first) begin
                front_window <= 1'b1;
                front_accumulator <= 17'(video);
            end else if (front_window) begin
                front_accumulator <= front_accumulator + 17'(video);
            end
            if (line_pos == edge_first - 1'b1)
                front_window <= 1'b0;

            if (line_pos == edge_first) begin
                edge_window <= 1'b1;
                edge_accumulator <= 18'(video);
            end else if (edge_window) begin
                edge_accumulator <= edge_accumulator + 18'(video);
            end
            if (at_edge_end && edge_window) begin
                edge_window <= 1'b0;
                edge_sum <= edge_accumulator + 18'(video);
                front_sum <= front_accumulator;
            end
        end
    end

    // ------------------------------------------------------------------
    // Loop arithmetic. The stages run every cycle and are read at line
    // position 160. Their inputs hold still from 104 on, when tip_sum is
    // final, so the ten stages have settled by then.

    logic               loop_sync;
    logic signed [18:0] area;
    logic signed [24:0] area_scaled;
    logic signed [17:0] edge_offset;
    logic signed [17:0] scale_operand;
    logic signed [35:0] edge_product;
    logic signed [36:0] error_raw;
    logic signed [29:0] error, error_proportional;
    logic signed [26:0] step_sum;
    logic [25:0]        step_loop;
    logic [35:0]        periods_high, periods_low;
    logic signed [38:0] total;
    logic               error_good, error_bad;
    logic signed [18:0] edge_difference;

    assign edge_difference = 19'(edge_sum) - 19'(area_scaled >>> 6);

    always_ff @(posedge clk) begin
        // area of the ideal step from the front porch and the tip next to the edge
        area <= 19'(front_sum) + 19'(edge_tip_sum);
        loop_sync <= (tip_sum >>> 6) < 18'(SLICE_LEVEL);
        area_scaled <= (25'(area) <<< 5) + 25'(area) + 25'sd32;

        // Saturating the offset leaves the clipped error unchanged.
        if (edge_difference > 19'sd131071)
            edge_offset <= 18'sd131071;
        else if (edge_difference < -19'sd131071)
            edge_offset <= -18'sd131071;
        else
            edge_offset <= edge_difference[17:0];
        scale_operand <= 18'sd47663;
        edge_product <= edge_offset * scale_operand;

        error_raw <= 37'(edge_product) - signed'({13'b0, fraction});
        if (error_raw > 37'sd268435456)
            error <= 30'sd268435456;
        else if (error_raw < -37'sd268435456)
            error <= -30'sd268435456;
        else
            error <= error_raw[29:0];

        // lock quality and the integral path
        error_good <= error < 30'sd16777216 && error > -30'sd16777216;
        error_bad <= error >= 30'sd134217728 || error <= -30'sd134217728;
        if (fast_lines)
            step_sum <= signed'({1'b0, step}) + 27'(error >>> 14);
        else
            step_sum <= signed'({1'b0, step}) + 27'(error >>> 16);

        if (first_line)
            error_proportional <= error;
        else if (fast_lines)
            error_proportional <= error >>> 1;
        else
            error_proportional <= error >>> 2;

        if (!loop_sync || first_line)
            step_loop <= step;
        else if (step_sum < signed'({1'b0, STEP_MIN}))
            step_loop <= STEP_MIN;
        else if (step_sum > signed'({1'b0, STEP_MAX}))
            step_loop <= STEP_MAX;
        else
            step_loop <= step_sum[25:0];

        // f + 1650 step' + the proportional part
        periods_high <= (36'(step_loop) << 10) + (36'(step_loop) << 9) + (36'(step_loop) << 6);
        periods_low <= (36'(step_loop) << 5) + (36'(step_loop) << 4) + (36'(step_loop) << 1);
        total <= signed'({3'b0, periods_high}) + signed'({3'b0, periods_low}) + signed'({15'b0, fraction})
                 + (loop_sync ? 39'(error_proportional) : 39'sd0);
    end

    // ------------------------------------------------------------------
    // line counter, loop update, search and records

    logic [6:0] run;
    logic       run_armed, run_complete, run_found;
    logic       enter_now;
    logic [2:0] good_next, bad_next;
    logic [3:0] missing_next;

    always_comb begin
        good_next = error_good ? (good_lines < 3'(LOCK_LINES) ? good_lines + 1'b1 : good_lines) : 3'd0;
        bad_next = error_bad ? bad_lines + 1'b1 : 3'd0;
        missing_next = missing_lines + 1'b1;
        if (loop_sync)
            enter_now = bad_next >= 3'(LOCK_LINES);
        else
            enter_now = missing_next >= 4'(MISSING_LINES);
    end

    assign search_enter = video_valid && tracking && at_loop && enter_now;
    assign run_complete = low && run_armed && run == 7'(RUN_LENGTH - 1);
    assign run_found = video_valid && !tracking && search_armed && run_complete;

    always_ff @(posedge clk) begin
        if (rst) begin
            run <= '0;
            run_armed <= 1'b0;
        end else if (video_valid) begin
            if (!low) begin
                run <= '0;
                run_armed <= 1'b1;
            end else if (run_armed && run != 7'(RUN_LENGTH)) begin
                run <= run + 1'b1;
            end
        end
    end

    // The line end and the edge windows follow the length one cycle late.
    // Only a run found on the second last sample of a line could meet the
    // stale end, so the end is masked in the cycle after a run is found.
    always_comb begin
        length_next = line_length;
        if (video_valid) begin
            if (tracking && at_loop)
                length_next = enter_now ? 13'(NOMINAL_LENGTH) : 13'(total >>> 24);
            if (run_found)
                length_next = line_pos + 13'(NOMINAL_LENGTH - RUN_LENGTH);
            else if (at_last)
                length_next = 13'(NOMINAL_LENGTH);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            line_length <= 13'(NOMINAL_LENGTH);
            line_last <= 13'(NOMINAL_LENGTH - 1);
            front_first <= 13'(NOMINAL_LENGTH - EDGE_HALF - FRONT_LENGTH);
            edge_first <= 13'(NOMINAL_LENGTH - EDGE_HALF);
            run_found_last <= 1'b0;
        end else begin
            line_length <= length_next;
            line_last <= line_length - 1'b1;
            front_first <= line_length - 13'(EDGE_HALF + FRONT_LENGTH);
            edge_first <= line_length - 13'(EDGE_HALF);
            run_found_last <= run_found;
        end
    end

    always_ff @(posedge clk) begin
        rec_valid <= 1'b0;
        fly_valid <= 1'b0;

        if (rst) begin
            line_pos <= '0;
            line_start <= '0;
            fraction <= '0;
            fraction_next <= '0;
            step <= STEP_NOMINAL;
            step_next <= STEP_NOMINAL;
            tracking <= 1'b0;
            track_next <= 1'b0;
            search_armed <= 1'b1;
            sync_found <= 1'b0;
            locked <= 1'b0;
            first_line <= 1'b0;
            tracked_lines <= '0;
            good_lines <= '0;
            bad_lines <= '0;
            missing_lines <= '0;
            since_sync <= 4'(SIGNAL_LINES);
            line_searched <= 1'b1;
        end else if (video_valid) begin
            line_pos <= line_pos + 1'b1;

            // loop update
            if (tracking && at_loop) begin
                sync_found <= loop_sync;
                first_line <= 1'b0;
                if (fast_lines)
                    tracked_lines <= tracked_lines + 1'b1;
                if (loop_sync) begin
                    step_next <= step_loop;
                    good_lines <= good_next;
                    bad_lines <= bad_next;
                    missing_lines <= '0;
                    since_sync <= '0;
                    if (good_next >= 3'(LOCK_LINES))
                        locked <= 1'b1;
                end else begin
                    step_next <= step;
                    good_lines <= '0;
                    missing_lines <= missing_next;
                end
                fraction_next <= total[23:0];
                if (enter_now) begin
                    tracking <= 1'b0;
                    fraction_next <= '0;
                    step_next <= STEP_NOMINAL;
                    locked <= 1'b0;
                    search_armed <= 1'b1;
                end
            end

            // The first low sample of the run is H0 to within a sample, so
            // the line ends one nominal line after it.
            if (run_found) begin
                fly_valid <= line_searched && since_sync == 4'(SIGNAL_LINES)
                    && line_pos > 13'(RUN_LENGTH + FLYWHEEL_MARGIN);
                fly_start <= line_start + 16'(NOMINAL_LENGTH);
                fraction_next <= 24'h800000;
                step_next <= STEP_NOMINAL;
                track_next <= 1'b1;
                first_line <= 1'b1;
                tracked_lines <= '0;
                search_armed <= 1'b0;
                since_sync <= '0;
                good_lines <= '0;
                bad_lines <= '0;
                missing_lines <= '0;
            end

            // line record
            if (at_record) begin
                rec_valid <= 1'b1;
                rec_start <= line_start;
                rec_fraction <= fraction;
                rec_step <= step;
                rec_locked <= locked;
                if (!tracking || !sync_found)
                    rec_kind <= 2'd3;
                else if (!broad_a)
                    rec_kind <= 2'd0;
                else if (broad_b)
                    rec_kind <= 2'd1;
                else
                    rec_kind <= 2'd2;
            end

            // start the next line, unless a run found on its last sample lengthens it
            if (at_last && !run_found) begin
                line_pos <= '0;
                line_start <= line_start + 16'(line_length);
                sync_found <= 1'b0;
                if (since_sync < 4'(SIGNAL_LINES))
                    since_sync <= since_sync + 1'b1;
                line_searched <= !(tracking || track_next);
                if (tracking || track_next) begin
                    tracking <= 1'b1;
                    track_next <= 1'b0;
                    fraction <= fraction_next;
                    step <= step_next;
                end else begin
                    fraction <= '0;
                    step <= STEP_NOMINAL;
                    search_armed <= 1'b1;
                end
            end
        end
    end

    assign fast_lines = !tracked_lines[4];
    assign line_track = tracking;
    assign line_step = step;
    assign status_line_lock = locked;
    assign status_signal = since_sync < 4'(SIGNAL_LINES);

endmodule
