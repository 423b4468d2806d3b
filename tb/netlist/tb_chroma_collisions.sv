// Chroma memory collisions over two resets

`timescale 1ns / 1ps

module tb_chroma_collisions;

    localparam int CYCLES = 24000;
    localparam int SECOND_RESET = 11111;

    logic clk = 1'b0;
    always #6.173 clk = ~clk;

    logic               rst = 1'b1;
    logic signed [11:0] video = '0;
    logic [12:0]        line_pos = '0;
    logic               luma_valid, status_carrier;
    logic signed [13:0] luma, chroma_u, chroma_v;

    ks_chroma dut (
        .clk, .rst, .video_valid(!rst), .video, .line_pos, .line_track(1'b1), .line_step(26'd36604835),
        .search_enter(1'b0), .luma_valid, .luma, .chroma_u, .chroma_v, .status_carrier
    );

    int cycle = 0, samples = 0, unknown = 0;

    // Drive a line-locked noisy input and reset twice
    always @(negedge clk) begin
        cycle++;
        rst <= cycle < 8 || (cycle >= SECOND_RESET && cycle < SECOND_RESET + 5);
        video <= 12'($urandom_range(0, 1023)) - 12'sd512;
        line_pos <= line_pos == 13'd3599 ? 13'd0 : line_pos + 13'd1;
        if (cycle % 4000 == 0)
            $display("chroma_collisions: cycle %0d", cycle);
    end

    // Count output samples that carry an unknown
    always @(posedge clk) begin
        if (luma_valid === 1'b1) begin
            samples++;
            if ((^{luma, chroma_u, chroma_v}) === 1'bx)
                unknown++;
        end
    end

    initial begin
        wait (cycle == CYCLES);
        $display("chroma_collisions: %0d cycles, %0d output samples, %0d unknown", cycle, samples, unknown);
        $finish;
    end

endmodule
