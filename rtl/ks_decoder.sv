// One channel's decode chain

module ks_decoder #(
    parameter LUMA_TABLE = "model/tables/ks_luma_phase.hex"
) (
    input  logic       clk_dec,
    input  logic       rst_dec,

    input  logic [9:0] adc_code,

    output logic       line_tick,
    output logic [1:0] line_kind,
    output logic       line_locked,
    output logic       pix_valid,
    output logic [7:0] pix_y,
    output logic [7:0] pix_c,

    output logic       status_line_lock,
    output logic       status_carrier,
    output logic       status_signal,
    output logic [15:0] gain,
    output logic [11:0] clamp
);

    // Register the code once more in the fabric, because the I/O register
    // sits at the pad, far from the multipliers. The chain leaves reset one
    // cycle later than this register, so that its sample 0 is the first
    // code after rst_dec.
    logic [9:0] adc_capture;
    logic       rst_chain;

    always_ff @(posedge clk_dec) begin
        adc_capture <= adc_code;
        rst_chain <= rst_dec;
    end

    // clamp, gain and sync
    logic               video_valid, line_track, search_enter;
    logic signed [11:0] video;
    logic [12:0]        line_pos, line_length;
    logic signed [16:0] edge_tip_sum;
    logic signed [17:0] tip_sum;
    logic               broad_a, broad_b;
    logic               tilt_valid;
    logic [15:0]        tilt_start;
    logic [16:0]        tilt_gain;
    logic signed [11:0] tilt_mean;

    ks_cgs cgs (
        .clk(clk_dec),
        .rst(rst_chain),
        .adc_code(adc_capture),
        .video_valid(video_valid),
        .video(video),
        .line_pos(line_pos),
        .line_track(line_track),
        .line_length(line_length),
        .search_enter(search_enter),
        .edge_tip_sum(edge_tip_sum),
        .tip_sum(tip_sum),
        .broad_a(broad_a),
        .broad_b(broad_b),
        .tilt_valid(tilt_valid),
        .tilt_start(tilt_start),
        .tilt_gain(tilt_gain),
        .tilt_mean(tilt_mean),
        .blank(clamp),
        .gain(gain)
    );

    // line lock
    logic [25:0] line_step, rec_step;
    logic        rec_valid, rec_locked;
    logic [15:0] rec_start;
    logic [23:0] rec_fraction;
    logic [1:0]  rec_kind;
    logic        fly_valid;
    logic [15:0] fly_start;

    ks_line_lock line_lock (
        .clk(clk_dec),
        .rst(rst_chain),
        .video_valid(video_valid),
        .video(video),
        .line_pos(line_pos),
        .line_track(line_track),
        .line_length(line_length),
        .search_enter(search_enter),
        .edge_tip_sum(edge_tip_sum),
        .tip_sum(tip_sum),
        .broad_a(broad_a),
        .broad_b(broad_b),
        .line_step(line_step),
        .rec_valid(rec_valid),
        .rec_start(rec_start),
        .rec_fraction(rec_fraction),
        .rec_step(rec_step),
        .rec_kind(rec_kind),
        .rec_locked(rec_locked),
        .status_line_lock(status_line_lock),
        .status_signal(status_signal),
        .fly_valid(fly_valid),
        .fly_start(fly_start)
    );

    // comb and chroma demodulator
    logic               luma_valid;
    logic signed [13:0] luma, chroma_u, chroma_v;

    ks_chroma chroma (
        .clk(clk_dec),
        .rst(rst_chain),
        .video_valid(video_valid),
        .video(video),
        .line_pos(line_pos),
        .line_track(line_track),
        .line_step(line_step),
        .search_enter(search_enter),
        .luma_valid(luma_valid),
        .luma(luma),
        .chroma_u(chroma_u),
        .chroma_v(chroma_v),
        .status_carrier(status_carrier)
    );

    // resampler
    logic       resampler_tick, resampler_locked, resampler_tick_due, resampler_locked_due;
    logic [1:0] resampler_kind, resampler_kind_due;

    ks_resampler #(.LUMA_TABLE(LUMA_TABLE)) resampler (
        .clk(clk_dec),
        .rst(rst_chain),
        .luma_valid(luma_valid),
        .luma(luma),
        .chroma_u(chroma_u),
        .chroma_v(chroma_v),
        .rec_valid(rec_valid),
        .rec_start(rec_start),
        .rec_fraction(rec_fraction),
        .rec_step(rec_step),
        .rec_kind(rec_kind),
        .rec_locked(rec_locked),
        .tilt_valid(tilt_valid),
        .tilt_start(tilt_start),
        .tilt_gain(tilt_gain),
        .tilt_mean(tilt_mean),
        .line_tick(resampler_tick),
        .line_kind(resampler_kind),
        .line_locked(resampler_locked),
        .line_tick_due(resampler_tick_due),
        .line_kind_due(resampler_kind_due),
        .line_locked_due(resampler_locked_due),
        .pix_valid(pix_valid),
        .pix_y(pix_y),
        .pix_c(pix_c)
    );

    // Count the resampler's input samples as it does and give the flywheel
    // tick at its start sample, delayed about as much as the resampler's own
    // ticks. The acquisition line's last pixel leaves some 80 samples before.
    localparam int FLY_DELAY = 13;
    logic                 fly_pending, fly_sample_valid;
    logic [15:0]          fly_at, fly_sample;
    logic [FLY_DELAY-1:0] fly_stage;

    always_ff @(posedge clk_dec) begin
        if (rst_chain) begin
            fly_pending <= 1'b0;
            fly_sample_valid <= 1'b0;
            fly_sample <= '0;
            fly_stage <= '0;
        end else begin
            fly_sample_valid <= luma_valid;
            fly_stage <= {fly_stage[FLY_DELAY-2:0], 1'b0};
            if (fly_sample_valid) begin
                fly_sample <= fly_sample + 1'b1;
                if (fly_pending && fly_sample == fly_at) begin
                    fly_pending <= 1'b0;
                    fly_stage[0] <= 1'b1;
                end
            end
            if (fly_valid) begin
                fly_pending <= 1'b1;
                fly_at <= fly_start;
            end
        end
    end

    // Register the line outputs from the next values of the resampler's and
    // the flywheel's registers. The frame timer's logic behind the tick is
    // nine LUTs deep, and an OR of two far registers in front of it cost
    // 1.8 ns of the dec cycle.
    logic fly_tick_due;

    assign fly_tick_due = !rst_chain && fly_stage[FLY_DELAY-2];

    always_ff @(posedge clk_dec) begin
        line_tick <= resampler_tick_due || fly_tick_due;
        line_kind <= fly_tick_due ? 2'd3 : resampler_kind_due;
        line_locked <= resampler_locked_due && !fly_tick_due;
    end

`ifndef SYNTHESIS
    // Stop on a line output that differs from the resampler's and the
    // flywheel's registers, in any cycle after the first reset.
    /* verilator lint_off PROCASSINIT */
    logic reset_seen = 1'b0;
    /* verilator lint_on PROCASSINIT */

    always @(posedge clk_dec) begin
        if (rst_chain)
            reset_seen <= 1'b1;
        if (reset_seen && (line_tick !== (resampler_tick || fly_stage[FLY_DELAY-1])
                           || line_kind !== (fly_stage[FLY_DELAY-1] ? 2'd3 : resampler_kind)
                           || line_locked !== (resampler_locked && !fly_stage[FLY_DELAY-1])))
            $fatal(1, "%m: line outputs %b %0d %b differ from the resampler and flywheel", line_tick, line_kind, line_locked);
    end
`endif

endmodule
