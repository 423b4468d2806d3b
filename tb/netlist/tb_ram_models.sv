// Block RAM model collisions

`timescale 1ns / 1ps

module tb_ram_models;

    logic clk = 1'b0;
    always #5.0 clk = ~clk;

    int checks = 0, failures = 0;

    task automatic check(input bit ok, input string what);
        checks++;
        if (ok) begin
            $display("ram_models: pass %s", what);
        end else begin
            failures++;
            $display("ram_models: FAIL %s", what);
        end
    endtask

    // Test for a spoiled read: unknown in a four-state simulator and the
    // inverted old word in Verilator. The negative build expects the old word.
    function automatic bit spoiled(input logic [35:0] word, input logic [35:0] old, input int width);
        for (int i = 0; i < width; i++) begin
`ifdef RAM_MODELS_NEGATIVE
            if (word[i] !== old[i])
                return 1'b0;
`elsif VERILATOR
            if (word[i] !== !old[i])
                return 1'b0;
`else
            if (word[i] !== 1'bx)
                return 1'b0;
`endif
        end
        return 1'b1;
    endfunction

    // Wait for the next edge and let its outputs settle
    task automatic step;
        @(posedge clk);
        #1;
    endtask

    // 36-bit pair, port A writes and port B reads
    logic        pair_write = 0, pair_read = 0;
    logic [13:0] pair_write_address = 0, pair_read_address = 0;
    logic [35:0] pair_data = 0, pair_out;

    ram_dual #(.WIDTH_A(36), .WIDTH_B(36)) pair (
        .clk, .enable_a(pair_write), .write_a(pair_write), .enable_b(pair_read), .write_b(1'b0),
        .address_a(pair_write_address), .address_b(pair_read_address),
        .data_a(pair_data[17:0]), .data_b(pair_data[35:18]), .out_a(pair_out[17:0]), .out_b(pair_out[35:18])
    );

    // 18-bit true dual port, read-before-write on A and write-through on B
    logic        wide_enable_a = 0, wide_write_a = 0, wide_enable_b = 0, wide_write_b = 0;
    logic [13:0] wide_address_a = 0, wide_address_b = 0;
    logic [17:0] wide_data_a = 0, wide_data_b = 0, wide_out_a, wide_out_b;

    ram_dual #(.WIDTH_A(18), .WIDTH_B(18), .MODE_A("READBEFOREWRITE"), .MODE_B("WRITETHROUGH")) wide (
        .clk, .enable_a(wide_enable_a), .write_a(wide_write_a), .enable_b(wide_enable_b), .write_b(wide_write_b),
        .address_a(wide_address_a), .address_b(wide_address_b), .data_a(wide_data_a), .data_b(wide_data_b),
        .out_a(wide_out_a), .out_b(wide_out_b)
    );

    // 4-bit true dual port in normal mode
    logic        narrow_enable_a = 0, narrow_write_a = 0, narrow_enable_b = 0;
    logic [13:0] narrow_address_a = 0, narrow_address_b = 0;
    logic [17:0] narrow_data_a = 0, narrow_out_a, narrow_out_b;

    ram_dual #(.WIDTH_A(4), .WIDTH_B(4)) narrow (
        .clk, .enable_a(narrow_enable_a), .write_a(narrow_write_a), .enable_b(narrow_enable_b), .write_b(1'b0),
        .address_a(narrow_address_a), .address_b(narrow_address_b), .data_a(narrow_data_a), .data_b(18'd0),
        .out_a(narrow_out_a), .out_b(narrow_out_b)
    );

    // pseudo dual port, with and without the output register
    logic        simple_write = 0, simple_read = 0;
    logic [8:0]  simple_write_address = 0, simple_read_address = 0;
    logic [3:0]  simple_enable = 4'hF;
    logic [35:0] simple_data = 0, simple_out, staged_out;

    ram_simple simple (
        .clk, .write(simple_write), .read(simple_read), .output_enable(1'b1),
        .write_address(simple_write_address), .read_address(simple_read_address), .byte_enable(simple_enable),
        .data(simple_data), .out(simple_out)
    );

    ram_simple #(.REGMODE("OUTREG")) staged (
        .clk, .write(simple_write), .read(simple_read), .output_enable(1'b1),
        .write_address(simple_write_address), .read_address(simple_read_address), .byte_enable(simple_enable),
        .data(simple_data), .out(staged_out)
    );

    localparam logic [35:0] FIRST = 36'h9_1234_5678, SECOND = 36'h6_0F0F_A5C3, THIRD = 36'hA_BCDE_F012;

    initial begin
        #2;

        // Fill the pair's word 5 and read it back
        $display("ram_models: 36-bit pair");
        pair_write = 1; pair_write_address = {9'd5, 5'b01111}; pair_data = FIRST;
        step;
        pair_write = 0; pair_read = 1; pair_read_address = {9'd5, 5'd0};
        step;
        check(pair_out === FIRST, "pair reads the word written on an earlier edge");

        // Write and read word 5 on one edge, then hold the output
        pair_write = 1; pair_data = SECOND;
        step;
        check(spoiled(pair_out, FIRST, 36), "pair read of the word written on the same edge is spoiled");
        pair_write = 0; pair_read = 0;
        step;
        check(spoiled(pair_out, FIRST, 36), "pair holds a spoiled read while the read port is idle");
        pair_read = 1;
        step;
        check(pair_out === SECOND, "pair reads the new word on the next edge");

        // Write word 6 while reading word 5, then one byte of word 5
        pair_write = 1; pair_write_address = {9'd6, 5'b01111}; pair_data = THIRD;
        step;
        check(pair_out === SECOND, "pair read of another word on the edge of a write is clean");
        pair_write_address = {9'd5, 5'b00001};
        step;
        check(spoiled(pair_out, SECOND, 36), "pair read of a word with one byte written on that edge is spoiled");
        pair_write = 0;
        step;
        check(pair_out === {SECOND[35:9], THIRD[8:0]}, "pair byte enable writes one byte");
        pair_read = 0;

        // 18-bit: fill word 16 and 17 from port A
        $display("ram_models: 18-bit true dual port");
        wide_enable_a = 1; wide_write_a = 1; wide_address_a = {10'd16, 4'b0011}; wide_data_a = FIRST[17:0];
        step;
        wide_address_a = {10'd17, 4'b0011}; wide_data_a = FIRST[35:18];
        step;

        // A writes word 16 read-before-write while B reads it
        wide_address_a = {10'd16, 4'b0011}; wide_data_a = SECOND[17:0];
        wide_enable_b = 1; wide_address_b = {10'd16, 4'b0000};
        step;
        check(wide_out_a === FIRST[17:0], "read-before-write port returns the old word of its own write");
        check(spoiled(36'(wide_out_b), 36'(FIRST[17:0]), 18), "other port read of that word is spoiled");

        // B writes word 16 through while A reads it
        wide_write_a = 0;
        wide_write_b = 1; wide_address_b = {10'd16, 4'b0011}; wide_data_b = THIRD[17:0];
        step;
        check(wide_out_b === THIRD[17:0], "write-through port returns the new word of its own write");
        check(spoiled(36'(wide_out_a), 36'(SECOND[17:0]), 18), "read-before-write port read of the other port's write is spoiled");

        // B writes word 16 while A reads word 17
        wide_address_a = {10'd17, 4'b0000}; wide_data_b = SECOND[17:0];
        step;
        check(wide_out_a === FIRST[35:18], "read of the next word on the edge of a write is clean");
        wide_write_b = 0; wide_enable_b = 0;
        wide_address_a = {10'd16, 4'b0000};
        step;
        check(wide_out_a === SECOND[17:0], "18-bit word holds the write-through data");
        wide_enable_a = 0;

        // 4-bit: nibbles 0 and 1 of slot 40
        $display("ram_models: 4-bit true dual port");
        narrow_enable_a = 1; narrow_write_a = 1; narrow_address_a = {11'd40, 1'b0, 2'b00}; narrow_data_a = 18'h5;
        step;
        narrow_address_a = {11'd40, 1'b1, 2'b00}; narrow_data_a = 18'hA;
        step;

        // A reads nibble 1 so that its output is known, then writes nibble 0
        narrow_write_a = 0;
        step;
        check(narrow_out_a[3:0] === 4'hA, "4-bit port reads its nibble");
        narrow_write_a = 1; narrow_address_a = {11'd40, 1'b0, 2'b00}; narrow_data_a = 18'h3;
        narrow_enable_b = 1; narrow_address_b = {11'd40, 1'b1, 2'b00};
        step;
        check(narrow_out_a[3:0] === 4'hA, "normal-mode port keeps its output during its own write");
        check(narrow_out_b[3:0] === 4'hA, "read of the other nibble of the slot being written is clean");
        narrow_data_a = 18'h6; narrow_address_b = {11'd40, 1'b0, 2'b00};
        step;
        check(spoiled(36'(narrow_out_b[3:0]), 36'h3, 4), "read of the nibble being written is spoiled");
        narrow_write_a = 0; narrow_enable_a = 0;
        step;
        check(narrow_out_b[3:0] === 4'h6, "4-bit nibble holds the last write");
        narrow_enable_b = 0;

        // pseudo dual port, word 3
        $display("ram_models: pseudo dual port");
        simple_write = 1; simple_write_address = 9'd3; simple_data = FIRST;
        step;
        simple_write = 0; simple_read = 1; simple_read_address = 9'd3;
        step;
        check(simple_out === FIRST, "pseudo dual port reads an earlier write");
        simple_write = 1; simple_data = SECOND;
        step;
        check(spoiled(simple_out, FIRST, 36), "pseudo dual port read of the word written on that edge is spoiled");
        simple_write_address = 9'd4; simple_data = THIRD;
        step;
        check(spoiled(staged_out, FIRST, 36), "output register carries the spoiled read");
        check(simple_out === SECOND, "pseudo dual port read beside a write is clean");
        simple_write = 0;
        step;
        check(staged_out === SECOND, "output register follows the clean read");
        simple_read = 0;

        $display("ram_models: %0d checks, %0d failed", checks, failures);
        $finish;
    end

endmodule
