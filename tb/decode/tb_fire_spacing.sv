// Resampler fire spacing bench

module tb_fire_spacing;

    // Minimum step of line lock, 2.18 samples in Q2.24. A run with
    // +step=N replaces it.
    localparam logic [25:0] MINIMUM_STEP = 26'd36568230;

    logic clk = 1'b0;
    logic rst = 1'b1;
    logic rec_valid = 1'b0;
    logic [25:0] step = MINIMUM_STEP;
    logic line_tick, line_locked, pix_valid;
    logic [1:0] line_kind;
    logic [7:0] pix_y, pix_c;
    int pixels = 0;

    always #6 clk = !clk;

    ks_resampler resampler (
        .clk(clk), .rst(rst),
        .luma_valid(1'b1), .luma(14'sd0), .chroma_u(14'sd0), .chroma_v(14'sd0),
        .rec_valid(rec_valid), .rec_start(16'd200), .rec_fraction(24'd0), .rec_step(step),
        .rec_kind(2'd0), .rec_locked(1'b1),
        .tilt_valid(1'b0), .tilt_start(16'd0), .tilt_gain(17'd0), .tilt_mean(12'sd0),
        .line_tick(line_tick), .line_kind(line_kind), .line_locked(line_locked),
        .pix_valid(pix_valid), .pix_y(pix_y), .pix_c(pix_c)
    );

    always @(posedge clk)
        if (pix_valid)
            pixels <= pixels + 1;

    initial begin
        int value;

        if ($value$plusargs("step=%d", value))
            step = 26'(value);
        $display("fire_spacing: one line at step %0d", step);

        // Queue one line record after reset
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        @(posedge clk);
        rec_valid <= 1'b1;
        @(posedge clk);
        rec_valid <= 1'b0;

        // Run past the last pixel of the line
        repeat (4000) @(posedge clk);
        $display("fire_spacing: %0d pixels, no two fires in consecutive cycles", pixels);
        $finish;
    end

endmodule
