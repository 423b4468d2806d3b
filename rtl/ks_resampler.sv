// Line-locked resampler

module ks_resampler
    import ks_dec_pkg::*;
#(
    parameter LUMA_TABLE = "model/tables/ks_luma_phase.hex"
) (
    input  logic               clk,
    input  logic               rst,

    input  logic               luma_valid,
    input  logic signed [13:0] luma,
    input  logic signed [13:0] chroma_u,
    input  logic signed [13:0] chroma_v,

    input  logic               rec_valid,
    input  logic [15:0]        rec_start,
    input  logic [23:0]        rec_fraction,
    input  logic [25:0]        rec_step,
    input  logic [1:0]         rec_kind,
    input  logic               rec_locked,

    input  logic               tilt_valid,
    input  logic [15:0]        tilt_start,
    input  logic [16:0]        tilt_gain,
    input  logic signed [11:0] tilt_mean,

    output logic               line_tick,
    output logic [1:0]         line_kind,
    output logic               line_locked,
    output logic               line_tick_due,
    output logic [1:0]         line_kind_due,
    output logic               line_locked_due,
    output logic               pix_valid,
    output logic [7:0]         pix_y,
    output logic [7:0]         pix_c
);

    // fire to output registers
    localparam int LATENCY = 8;

    // ------------------------------------------------------------------
    // record queue

    // Start each record's position accumulator at f + 330 step, with the
    // rounding to 1/64 sample folded in.
    logic        intake_valid, entry_valid;
    logic [15:0] intake_start, entry_start;
    logic [25:0] intake_step, entry_step;
    logic [1:0]  intake_kind, entry_kind;
    logic        intake_locked, entry_locked;
    logic [35:0] intake_high, intake_low, entry_position;

    always_ff @(posedge clk) begin
        if (rst) begin
            intake_valid <= 1'b0;
            entry_valid <= 1'b0;
        end else begin
            intake_valid <= rec_valid;
            entry_valid <= intake_valid;
        end

        intake_start <= rec_start;
        intake_step <= rec_step;
        intake_kind <= rec_kind;
        intake_locked <= rec_locked;
        intake_high <= (36'(rec_step) << 8) + (36'(rec_step) << 6);
        intake_low <= (36'(rec_step) << 3) + (36'(rec_step) << 1) + 36'(rec_fraction) + 36'h20000;

        entry_start <= intake_start;
        entry_step <= intake_step;
        entry_kind <= intake_kind;
        entry_locked <= intake_locked;
        entry_position <= intake_high + intake_low;
    end

    logic [1:0]  queue_valid;
    logic [15:0] queue_start [2];
    logic [35:0] queue_position [2];
    logic [25:0] queue_step [2];
    logic [1:0]  queue_kind [2];
    logic        queue_locked [2];

    // ------------------------------------------------------------------
    // line starts and tilt correction, ahead of the pixel stage

    // register the input, which comes from the far end of ks_chroma
    logic               in_valid;
    logic signed [13:0] in_luma, in_u, in_v;

    always_ff @(posedge clk) begin
        if (rst)
            in_valid <= 1'b0;
        else
            in_valid <= luma_valid;
        in_luma <= luma;
        in_u <= chroma_u;
        in_v <= chroma_v;
    end

    logic [15:0] sample, sample_plus;
    logic        tick;
    logic        line_seen;
    logic [15:0] line_start;
    logic        line_locked_front;
    logic [35:0] line_position;
    logic [25:0] line_step;
    logic [1:0]  line_kind_front;
    logic [12:0] front_relative;

    // The tick, the tilt take and the tilt queue pop are one or two LUTs
    // from flags that hold the comparisons for the queue heads and counters
    // of this cycle, each computed in the cycle before from what every
    // candidate register will hold:
    //   tick_ready    queue_valid[0] && queue_start[0] == sample
    //   take_ready    line_seen && line_locked_front && front_relative == TILT_FIRST
    //   head_current  tilt_queue_valid[0] && tilt_queue_start[0] == line_start
    //   head_older    line_seen && tilt_queue_valid[0] && tilt_queue_start[0] - line_start < 0
    // (starts modulo 2^16). resampler-flags-proof proves the four equal.
    logic        tick_ready, take_ready, head_current, head_older;
    logic        entry_to_head;

    assign sample_plus = sample + 1'b1;
    assign tick = in_valid && tick_ready;
    // the record behind the head, or an empty queue, takes the new entry
    assign entry_to_head = entry_valid && (tick ? !queue_valid[1] : !queue_valid[0]);

    always_ff @(posedge clk) begin
        if (rst) begin
            queue_valid <= '0;
        end else begin
            // pop the head at its tick, then append behind what is left
            if (tick) begin
                queue_valid <= {1'b0, queue_valid[1]};
                queue_start[0] <= queue_start[1];
                queue_position[0] <= queue_position[1];
                queue_step[0] <= queue_step[1];
                queue_kind[0] <= queue_kind[1];
                queue_locked[0] <= queue_locked[1];
            end
            if (entry_valid) begin
                if (entry_to_head) begin
                    queue_valid[0] <= 1'b1;
                    queue_start[0] <= entry_start;
                    queue_position[0] <= entry_position;
                    queue_step[0] <= entry_step;
                    queue_kind[0] <= entry_kind;
                    queue_locked[0] <= entry_locked;
                end else begin
                    queue_valid[1] <= 1'b1;
                    queue_start[1] <= entry_start;
                    queue_position[1] <= entry_position;
                    queue_step[1] <= entry_step;
                    queue_kind[1] <= entry_kind;
                    queue_locked[1] <= entry_locked;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            sample <= '0;
            line_seen <= 1'b0;
        end else if (in_valid) begin
            sample <= sample_plus;
            front_relative <= front_relative + 1'b1;
            if (tick) begin
                line_seen <= 1'b1;
                line_start <= queue_start[0];
                line_locked_front <= queue_locked[0];
                line_position <= queue_position[0];
                line_step <= queue_step[0];
                line_kind_front <= queue_kind[0];
                front_relative <= 13'd1;
            end
        end
    end

    // next head against next sample: a new head from the entry, the second
    // record at a tick, or the same head
    always_ff @(posedge clk) begin
        if (rst)
            tick_ready <= 1'b0;
        else if (entry_to_head)
            tick_ready <= in_valid ? entry_start == sample_plus : entry_start == sample;
        else if (tick)
            tick_ready <= queue_valid[1] && queue_start[1] == sample_plus;
        else if (in_valid)
            tick_ready <= queue_valid[0] && queue_start[0] == sample_plus;
    end

    // a tick restarts the count at 1, short of TILT_FIRST
    always_ff @(posedge clk) begin
        if (rst)
            take_ready <= 1'b0;
        else if (in_valid)
            take_ready <= !tick && line_seen && line_locked_front && front_relative == 13'(TILT_FIRST - 1);
    end

    // Queue the tilt records and drop every one older than the current
    // line, one a cycle.
    logic [1:0]         tilt_queue_valid;
    logic [15:0]        tilt_queue_start [2];
    logic [16:0]        tilt_queue_gain [2];
    logic signed [11:0] tilt_queue_mean [2];
    logic               tilt_take, tilt_pop, tilt_to_head;
    logic               tilt_active;
    logic [16:0]        active_gain;
    logic signed [11:0] active_mean;

    assign tilt_take = in_valid && take_ready && !tick_ready;
    assign tilt_pop = head_older || (tilt_take && head_current);
    assign tilt_to_head = tilt_valid && (tilt_pop ? !tilt_queue_valid[1] : !tilt_queue_valid[0]);

    always_ff @(posedge clk) begin
        if (rst) begin
            tilt_queue_valid <= '0;
        end else begin
            if (tilt_pop) begin
                tilt_queue_valid <= {1'b0, tilt_queue_valid[1]};
                tilt_queue_start[0] <= tilt_queue_start[1];
                tilt_queue_gain[0] <= tilt_queue_gain[1];
                tilt_queue_mean[0] <= tilt_queue_mean[1];
            end
            if (tilt_valid) begin
                if (tilt_to_head) begin
                    tilt_queue_valid[0] <= 1'b1;
                    tilt_queue_start[0] <= tilt_start;
                    tilt_queue_gain[0] <= tilt_gain;
                    tilt_queue_mean[0] <= tilt_mean;
                end else begin
                    tilt_queue_valid[1] <= 1'b1;
                    tilt_queue_start[1] <= tilt_start;
                    tilt_queue_gain[1] <= tilt_gain;
                    tilt_queue_mean[1] <= tilt_mean;
                end
            end
        end
    end

    // Next tilt head (the new record, the second record at a pop, or the
    // same head) against the next line start (the record head's start at a
    // tick, or the same start). Each pair is compared on its own and the
    // events choose among the results.
    function automatic logic behind(input logic [15:0] start, input logic [15:0] line);
        return 1'((start - line) >> 15);
    endfunction

    always_ff @(posedge clk) begin
        if (rst) begin
            head_current <= 1'b0;
            head_older <= 1'b0;
        end else if (tilt_to_head) begin
            head_current <= tick ? tilt_start == queue_start[0] : tilt_start == line_start;
            head_older <= tick ? behind(tilt_start, queue_start[0]) : line_seen && behind(tilt_start, line_start);
        end else if (tilt_pop) begin
            head_current <= tilt_queue_valid[1]
                            && (tick ? tilt_queue_start[1] == queue_start[0] : tilt_queue_start[1] == line_start);
            head_older <= tilt_queue_valid[1]
                          && (tick ? behind(tilt_queue_start[1], queue_start[0])
                                   : line_seen && behind(tilt_queue_start[1], line_start));
        end else if (tick) begin
            head_current <= tilt_queue_valid[0] && tilt_queue_start[0] == queue_start[0];
            head_older <= tilt_queue_valid[0] && behind(tilt_queue_start[0], queue_start[0]);
        end
    end

`ifdef FORMAL
    // The four flags equal the comparisons they stand for in every cycle
    // after the first reset.
    logic reset_seen;
    initial reset_seen = 1'b0;
    logic signed [15:0] head_offset;

    assign head_offset = tilt_queue_start[0] - line_start;

    always @(posedge clk) begin
        if (rst)
            reset_seen <= 1'b1;
        if (reset_seen) begin
            assert (tick_ready == (queue_valid[0] && queue_start[0] == sample));
            assert (take_ready == (line_seen && line_locked_front && front_relative == 13'(TILT_FIRST)));
            assert (head_current == (tilt_queue_valid[0] && tilt_queue_start[0] == line_start));
            assert (head_older == (line_seen && tilt_queue_valid[0] && head_offset < 0));
        end
    end
`endif

    // Sum the luma less the line's mean from position 528 of a locked line,
    // and add the droop it predicts back to the luma. The correction runs
    // on until the next tick, which the model also corrects.
    logic signed [31:0] tilt_sum;
    logic signed [14:0] head_offset_luma, active_offset_luma;

    assign head_offset_luma = 15'(in_luma) - 15'(tilt_queue_mean[0]);
    assign active_offset_luma = 15'(in_luma) - 15'(active_mean);

    always_ff @(posedge clk) begin
        if (rst) begin
            tilt_active <= 1'b0;
        end else if (in_valid) begin
            if (tilt_take) begin
                tilt_active <= head_current;
                active_gain <= tilt_queue_gain[0];
                active_mean <= tilt_queue_mean[0];
                tilt_sum <= 32'(head_offset_luma);
            end else if (tilt_active) begin
                tilt_sum <= tilt_sum + 32'(active_offset_luma);
            end
            if (tick)
                tilt_active <= 1'b0;
        end
    end

    logic               corrected_valid [4];
    logic               corrected_tick [4];
    logic               corrected_active;
    logic signed [13:0] corrected_luma [4];
    logic signed [13:0] corrected_u [4];
    logic signed [13:0] corrected_v [4];
    logic signed [17:0] tilt_operand, tilt_gain_operand;
    logic signed [34:0] tilt_product;
    logic signed [25:0] tilt_scaled;
    logic signed [14:0] luma_corrected;

    assign tilt_scaled = 26'(tilt_sum >>> 6);
    assign luma_corrected = 15'(corrected_luma[2]) + 15'((tilt_product + 35'sd8388608) >>> 24);

    always_ff @(posedge clk) begin
        if (rst) begin
            for (int i = 0; i < 4; i++) begin
                corrected_valid[i] <= 1'b0;
                corrected_tick[i] <= 1'b0;
            end
        end else begin
            corrected_valid[0] <= in_valid;
            corrected_tick[0] <= tick;
            for (int i = 1; i < 4; i++) begin
                corrected_valid[i] <= corrected_valid[i-1];
                corrected_tick[i] <= corrected_tick[i-1];
            end
        end

        corrected_luma[0] <= in_luma;
        corrected_u[0] <= in_u;
        corrected_v[0] <= in_v;
        for (int i = 1; i < 4; i++) begin
            corrected_luma[i] <= corrected_luma[i-1];
            corrected_u[i] <= corrected_u[i-1];
            corrected_v[i] <= corrected_v[i-1];
        end
        if (in_valid)
            corrected_active <= (tilt_take && head_current) || tilt_active;

        // the multiplier sees zeros outside a corrected line
        if (!corrected_active)
            tilt_operand <= '0;
        else if (tilt_scaled > 26'sd131071)
            tilt_operand <= 18'sd131071;
        else if (tilt_scaled < -26'sd131072)
            tilt_operand <= -18'sd131072;
        else
            tilt_operand <= tilt_scaled[17:0];
        tilt_gain_operand <= corrected_active ? signed'({1'b0, active_gain}) : 18'sd0;
        tilt_product <= tilt_operand * tilt_gain_operand;

        if (luma_corrected > 15'sd8191)
            corrected_luma[3] <= 14'sd8191;
        else if (luma_corrected < -15'sd8192)
            corrected_luma[3] <= -14'sd8192;
        else
            corrected_luma[3] <= luma_corrected[13:0];
    end

    logic               pixel_valid_in, pixel_tick;
    logic signed [13:0] pixel_luma, pixel_u, pixel_v;

    assign pixel_valid_in = corrected_valid[3];
    assign pixel_tick = corrected_tick[3];
    assign pixel_luma = corrected_luma[3];
    assign pixel_u = corrected_u[3];
    assign pixel_v = corrected_v[3];

    // ------------------------------------------------------------------
    // input history and pixel positions

    logic signed [13:0] luma_window [LUMA_TAPS];
    logic signed [13:0] u_window [6];
    logic signed [13:0] v_window [6];

    always_ff @(posedge clk) begin
        if (pixel_valid_in) begin
            for (int i = 0; i < LUMA_TAPS - 1; i++)
                luma_window[i] <= luma_window[i+1];
            luma_window[LUMA_TAPS-1] <= pixel_luma;
            for (int i = 0; i < 5; i++) begin
                u_window[i] <= u_window[i+1];
                v_window[i] <= v_window[i+1];
            end
            u_window[5] <= pixel_u;
            v_window[5] <= pixel_v;
        end
    end

    // The position accumulator carries A(x) + 2^17, so its bits 35:24 are
    // the offset m and bits 23:18 the phase. The counter runs six samples
    // behind the line start, so a pixel fires when it equals m.
    logic        line_active;
    logic [10:0] pixel;
    logic [35:0] position;
    logic [25:0] step;
    logic [12:0] relative;
    logic [1:0]  tick_kind;
    logic        tick_locked;
    logic        fire;
    logic [5:0]  phase;

    assign phase = position[23:18];
    assign fire = pixel_valid_in && line_active && relative == {1'b0, position[35:24]};

    always_ff @(posedge clk) begin
        if (rst) begin
            line_active <= 1'b0;
        end else if (pixel_valid_in) begin
            relative <= relative + 1'b1;
            if (pixel_tick) begin
                line_active <= 1'b1;
                pixel <= '0;
                position <= line_position;
                step <= line_step;
                relative <= 13'h1FFB;
            end else if (fire) begin
                pixel <= pixel + 1'b1;
                position <= position + 36'(step);
                if (pixel == 11'(PIXELS - 1))
                    line_active <= 1'b0;
            end
        end
        if (pixel_tick) begin
            tick_kind <= line_kind_front;
            tick_locked <= line_locked_front;
        end
    end

    // ------------------------------------------------------------------
    // pixel job

    // Load the job registers on every cycle and read the first six taps
    // straight from the window, which holds them in the cycle after the
    // fire. Loading on the fire gave it some 240 enables beside the
    // multipliers, which pulled it away from the position accumulator.
    logic signed [13:0] job_luma [LUMA_TAPS - 6];
    logic signed [13:0] job_u0, job_u1, job_v0, job_v1;
    logic signed [14:0] job_v_difference;
    logic [5:0]         job_phase;
    logic [LATENCY-1:0] fire_stage, tick_stage;
    logic [LATENCY-1:0] even_stage;

    always_ff @(posedge clk) begin
        for (int i = 0; i < LUMA_TAPS - 6; i++)
            job_luma[i] <= luma_window[i+6];
        job_u0 <= u_window[0];
        job_u1 <= u_window[1];
        job_v0 <= v_window[0];
        job_v1 <= v_window[1];
        job_v_difference <= 15'(job_v1) - 15'(job_v0);
        job_phase <= phase;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            fire_stage <= '0;
            tick_stage <= '0;
        end else begin
            fire_stage <= {fire_stage[LATENCY-2:0], fire && !pixel_tick};
            tick_stage <= {tick_stage[LATENCY-2:0], pixel_tick && pixel_valid_in};
        end
        even_stage <= {even_stage[LATENCY-2:0], !pixel[0]};
    end

`ifndef SYNTHESIS
    // Stop on two fires in consecutive cycles. The ROMs serve a fire only
    // every other cycle, and nothing but the minimum step of line lock
    // (2.18 samples) keeps the fires that far apart.
    always @(posedge clk) begin
        if (!rst && fire_stage[0] && fire && !pixel_tick)
            $fatal(1, "%m: pixel %0d fired in the cycle after pixel %0d, step %0d", pixel, pixel - 11'd1, step);
    end
`endif

    // ------------------------------------------------------------------
    // Luma taps. Three ROM copies give six weights a cycle, taps 0 to 5 in
    // the cycle after the fire and taps 6 to 11 in the next. The ROMs read
    // the waiting pixel's taps 0 to 5 on every other cycle, so the fire
    // never reaches a ROM address.

    logic [9:0]  phase_address, job_address;
    logic [9:0]  weight_address [6];
    logic [17:0] weight [6];

    always_ff @(posedge clk) begin
        phase_address <= (10'(phase) << 3) + (10'(phase) << 2);
        job_address <= phase_address + 10'd6;
    end

    for (genvar i = 0; i < 3; i++) begin : g_rom
        assign weight_address[2*i] = (fire_stage[0] ? job_address : phase_address) + 10'(2 * i);
        assign weight_address[2*i+1] = (fire_stage[0] ? job_address : phase_address) + 10'(2 * i + 1);

        ks_dec_rom #(.FILE(LUMA_TABLE), .DEPTH(768), .WIDTH(18), .ADDRESS_WIDTH(10)) luma_rom (
            .clk(clk),
            .address_a(weight_address[2*i]),
            .address_b(weight_address[2*i+1]),
            .data_a(weight[2*i]),
            .data_b(weight[2*i+1])
        );
    end

    // six multipliers, two passes a pixel
    logic signed [17:0] weight_operand [6];
    logic signed [13:0] luma_operand [6];
    logic signed [31:0] luma_product [6];
    logic signed [32:0] pair_sum [3];
    logic signed [33:0] quad_sum, pair_last;
    logic signed [34:0] six_sum, six_first;
    logic signed [35:0] luma_sum;

    always_ff @(posedge clk) begin
        for (int i = 0; i < 6; i++) begin
            weight_operand[i] <= weight[i];
            luma_operand[i] <= fire_stage[0] ? luma_window[i] : job_luma[i];
            luma_product[i] <= weight_operand[i] * luma_operand[i];
        end
        for (int i = 0; i < 3; i++)
            pair_sum[i] <= 33'(luma_product[2*i]) + 33'(luma_product[2*i+1]);
        quad_sum <= 34'(pair_sum[0]) + 34'(pair_sum[1]);
        pair_last <= 34'(pair_sum[2]);
        six_sum <= 35'(quad_sum) + 35'(pair_last);
        six_first <= six_sum;
        luma_sum <= 36'(six_first) + 36'(six_sum);
    end

    // ------------------------------------------------------------------
    // chroma of the pair, Cb then Cr through one multiplier

    logic signed [6:0]  chroma_phase;
    logic signed [14:0] chroma_difference;
    logic signed [21:0] chroma_product;
    logic signed [13:0] u_base, v_base;
    logic signed [14:0] cb_interpolated, cr_interpolated;
    logic [7:0]         cb_value, cr_value, cr_pending;

    function automatic logic [7:0] chroma_level(input logic signed [14:0] value);
        logic signed [11:0] level;
        level = 12'sd128 + 12'((value + 15'sd8) >>> 4);
        if (level < 12'sd16)
            return 8'd16;
        else if (level > 12'sd240)
            return 8'd240;
        else
            return level[7:0];
    endfunction

    always_ff @(posedge clk) begin
        if (fire_stage[0] && even_stage[0]) begin
            chroma_phase <= signed'({1'b0, job_phase});
            chroma_difference <= 15'(job_u1) - 15'(job_u0);
            u_base <= job_u0;
            v_base <= job_v0;
        end else if (fire_stage[1] && even_stage[1]) begin
            chroma_difference <= job_v_difference;
        end
        chroma_product <= chroma_phase * chroma_difference;

        if (fire_stage[2] && even_stage[2])
            cb_interpolated <= 15'(u_base) + 15'((chroma_product + 22'sd32) >>> 6);
        if (fire_stage[3] && even_stage[3]) begin
            cr_interpolated <= 15'(v_base) + 15'((chroma_product + 22'sd32) >>> 6);
            cb_value <= chroma_level(cb_interpolated);
        end
        if (fire_stage[4] && even_stage[4])
            cr_value <= chroma_level(cr_interpolated);
    end

    // ------------------------------------------------------------------
    // output

    logic signed [18:0] luma_rounded;

    // the line outputs of the next cycle, for a user that registers them
    assign line_tick_due = !rst && tick_stage[LATENCY-1];
    assign line_kind_due = tick_kind;
    assign line_locked_due = tick_locked;

    assign luma_rounded = 19'((luma_sum + 36'sd65536) >>> 17) + 19'sd16;

    always_ff @(posedge clk) begin
        if (rst) begin
            pix_valid <= 1'b0;
            line_tick <= 1'b0;
        end else begin
            pix_valid <= fire_stage[LATENCY-1];
            line_tick <= tick_stage[LATENCY-1];
        end

        if (luma_rounded < 19'sd16)
            pix_y <= 8'd16;
        else if (luma_rounded > 19'sd235)
            pix_y <= 8'd235;
        else
            pix_y <= luma_rounded[7:0];

        if (even_stage[LATENCY-1]) begin
            pix_c <= cb_value;
            cr_pending <= cr_value;
        end else begin
            pix_c <= cr_pending;
        end

        line_kind <= tick_kind;
        line_locked <= tick_locked;
    end

endmodule
