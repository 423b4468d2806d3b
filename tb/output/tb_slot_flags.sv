// Frame timer step check bench

module tb_slot_flags;

    logic clk = 1'b0;
    logic rst = 1'b1;
    logic line_tick = 1'b0;

    always #6.17 clk = !clk;

    ks_frame_timer #(.ACTIVE_LINES(8)) timer (
        .clk_dec(clk), .rst_dec(rst),
        .line_tick(line_tick), .line_kind(2'd0), .line_locked(1'b1), .store_ready(1'b1),
        .start_taken(1'b0),
        .status_signal(1'b1), .status_line_lock(1'b1), .status_carrier(1'b1),
        .gain(16'd0), .clamp(12'd0), .stamp(11'd0), .timestamp(32'd0),
        .cfg_valid(1'b1), .cfg_ch_enable(1'b1), .cfg_embedded_enable(1'b0),
        .cfg_pattern_enable(1'b0), .cfg_pattern_kind(2'd0),
        .write_start(), .write_buffer(), .write_line(),
        .cmd_valid(), .cmd_op(), .cmd_line(), .cmd_tag(), .cmd_kind(), .cmd_pair(), .cmd_bob(),
        .snapshot(), .snapshot_load(),
        .stat_state(), .stat_relock(), .stat_flagged()
    );

    task automatic tick;
        @(negedge clk);
        line_tick = 1'b1;
        @(negedge clk);
        line_tick = 1'b0;
    endtask

    // Ticks a line apart run the slot on camera and flywheel steps. The
    // planted run puts two ticks in consecutive cycles, so the second step
    // comes before the values derived from the first are current.
    initial begin
        repeat (4) @(posedge clk);
        rst = 1'b0;
        repeat (3) @(posedge clk);
        if ($test$plusargs("plant")) begin
            $display("slot_flags: two ticks one cycle apart");
            @(negedge clk);
            line_tick = 1'b1;
            @(negedge clk);
            @(negedge clk);
            line_tick = 1'b0;
            repeat (20) @(posedge clk);
        end
        for (int line = 0; line < 40; line++) begin
            tick();
            repeat (3598) @(posedge clk);
            if (line % 10 == 9)
                $display("slot_flags: %0d lines", line + 1);
        end
        $display("tb_slot_flags: 40 lines, no step check stopped the run");
        $finish;
    end

endmodule
