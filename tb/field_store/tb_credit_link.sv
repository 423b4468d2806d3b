// Credit link testbench

module tb_credit_link #(
    parameter int CREDITS = 4
);

    logic        clk = 1'b0;
    logic        rst = 1'b1;
    logic        store_ready = 1'b0;
    logic        fifo_valid, fifo_ready, rd_valid, rd_ready;
    logic [63:0] fifo_data, rd_data;

    always #6.17 clk = !clk;

    ks_credit_link #(.WIDTH(64), .CREDITS(CREDITS)) link (
        .clk(clk), .rst(rst), .store_ready(store_ready),
        .in_valid(fifo_valid), .in_data(fifo_data), .in_ready(fifo_ready),
        .out_valid(rd_valid), .out_data(rd_data), .out_ready(rd_ready)
    );

    int checks = 0;
    int failed = 0;

    task automatic check(input string name, input bit ok, input string detail);
        checks++;
        if (!ok)
            failed++;
        $display("credit_link-%s %s %s", name, ok ? "pass" : "fail", detail);
    endtask

    // source: the read FIFO's head word, a sequence number
    int          source_chance = 100;
    int          sink_chance = 100;
    logic [63:0] next_word = 64'd0;
    logic        source_on = 1'b0;

    always @(posedge clk) begin
        if (fifo_valid && fifo_ready)
            next_word <= next_word + 64'd1;
        fifo_valid <= source_on && $urandom_range(99) < source_chance;
        rd_ready <= $urandom_range(99) < sink_chance;
    end

    assign fifo_data = next_word;

    // sink: every word in order, none lost or repeated
    logic [63:0] expected = 64'd0;
    int          taken = 0;
    int          order_errors = 0;
    int          first_error = -1;

    always @(posedge clk) begin
        if (rd_valid && rd_ready) begin
            if (rd_data != expected) begin
                order_errors <= order_errors + 1;
                if (first_error < 0)
                    first_error <= taken;
            end
            expected <= rd_data + 64'd1;
            taken <= taken + 1;
        end
    end

    // count cycles with a word taken while the source and sink are both on
    int busy_cycles = 0;
    int busy_words = 0;
    bit measure = 1'b0;

    always @(posedge clk) begin
        if (measure) begin
            busy_cycles <= busy_cycles + 1;
            if (rd_valid && rd_ready)
                busy_words <= busy_words + 1;
        end
    end

    task automatic cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic measure_rate(input int count);
        @(negedge clk);
        busy_cycles = 0;
        busy_words = 0;
        measure = 1'b1;
        cycles(count);
        @(negedge clk);
        measure = 1'b0;
    endtask

    task automatic restart_order;
        expected = next_word;
        order_errors = 0;
        first_error = -1;
    endtask

    initial begin
        cycles(4);
        rst = 1'b0;
        cycles(3);
        store_ready = 1'b1;

        $display("credit_link: full rate, credits %0d", CREDITS);
        source_on = 1'b1;
        cycles(20);
        measure_rate(1000);
        check("full-rate", busy_words == busy_cycles,
              $sformatf("%0d words in %0d cycles with the source and sink always ready", busy_words, busy_cycles));

        $display("credit_link: random source and sink");
        source_chance = 60;
        sink_chance = 40;
        cycles(20000);
        sink_chance = 100;
        source_on = 1'b0;
        cycles(20);
        check("order", order_errors == 0 && taken > 5000 && expected == next_word,
              order_errors == 0 ? $sformatf("%0d words taken in order, %0d popped", taken, next_word)
                  : $sformatf("%0d words taken, %0d out of order, the first at word %0d", taken,
                              order_errors, first_error));

        $display("credit_link: store_ready falls with words in flight");
        source_on = 1'b1;
        source_chance = 100;
        sink_chance = 0;
        cycles(10);
        @(negedge clk);
        store_ready = 1'b0;
        cycles(8);
        @(negedge clk);
        store_ready = 1'b1;
        restart_order();
        sink_chance = 100;
        cycles(20);
        measure_rate(500);
        check("flush", order_errors == 0,
              $sformatf("no word of before the fall came out after it, %0d out of order", order_errors));
        check("flush-credits", busy_words == busy_cycles,
              $sformatf("%0d words in %0d cycles after the rise", busy_words, busy_cycles));

        $display("credit_link: reset in mid-stream");
        sink_chance = 50;
        cycles(15);
        @(negedge clk);
        rst = 1'b1;
        store_ready = 1'b0;
        cycles(4);
        @(negedge clk);
        rst = 1'b0;
        cycles(3);
        @(negedge clk);
        store_ready = 1'b1;
        restart_order();
        cycles(2000);
        source_on = 1'b0;
        sink_chance = 100;
        cycles(20);
        check("reset", order_errors == 0 && expected == next_word,
              $sformatf("%0d out of order after the reset, %0d left in the link", order_errors, next_word - expected));

        $display("tb_credit_link: %0d checks, %0d failed", checks, failed);
        $finish;
    end

endmodule
