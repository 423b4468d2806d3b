// Primitive models against the RTL they were mapped from

`timescale 1ns / 1ps

module tb_prim_check;

    localparam int CYCLES = 200000;
    localparam int FILL = 4100;
    localparam int BANK_WORDS = 1932;

    // clk_byte shares every fifth edge with clk to bring the line SRAM bank
    // under the same-edge rule of the block RAM model
    logic clk = 1'b0, clk_read = 1'b0, clk_byte = 1'b0;
    always #5.0 clk = ~clk;
    always #3.7 clk_read = ~clk_read;
    always #3.0 clk_byte = ~clk_byte;

    int cycle = 0, read_cycle = 0;
    int checks [4] = '{0, 0, 0, 0};
    int failures [4] = '{0, 0, 0, 0};
    string names [4] = '{"dp16kd", "pdpw16kd", "mult18x18d", "dp16kd_9bit"};

    // Count a comparison and report the first mismatches of each model
    task automatic compare(input int model, input string what, input logic [63:0] rtl_value,
                           input logic [63:0] mapped_value);
        checks[model]++;
        if (rtl_value !== mapped_value) begin
            failures[model]++;
            if (failures[model] <= 5)
                $display("prim_check: %s %s differs at %0t ns, rtl %h, mapped %h", names[model], what,
                         $realtime, rtl_value, mapped_value);
        end
    endtask

    // Stimulus
    logic        rst = 1'b1, rst_read = 1'b1;
    logic        line_write = 0, line_read = 0, line_clear = 1;
    logic [8:0]  line_write_address = 0, line_read_address = 0;
    logic [25:0] line_write_data = 0;
    logic        bank_write = 0, bank_read = 0, bank_loaded = 0;
    logic [10:0] bank_write_address = 0, bank_read_address = 0, bank_last_address = 0;
    logic [31:0] bank_write_data = 0;
    logic        delay_write = 0;
    logic [11:0] delay_write_address = 0, delay_read_address = 0, delay_write_data = 0;
    logic [9:0]  phase = 0, luma_address_a = 0, luma_address_b = 0;
    logic        fifo_push = 0, fifo_pop = 0, staged_push = 0, staged_pop = 0;
    logic [63:0] fifo_write_data = 0, staged_write_data = 0;
    logic signed [17:0] a = 0, b = 0;
    logic signed [24:0] wide = 0;
    logic signed [9:0]  change = 0;
    logic        [8:0]  factor = 0;

    // Outputs of both sides
    logic [25:0] line_data [2];
    logic [31:0] bank_data [2];
    logic [11:0] delay_data [2];
    logic [15:0] sine [2], cosine [2];
    logic [17:0] luma_a [2], luma_b [2];
    logic [63:0] fifo_data [2], staged_data [2];
    logic        fifo_empty [2], staged_empty [2];
    logic [9:0]  fifo_free [2], staged_free [2];
    logic signed [35:0] product [2];
    logic signed [42:0] wide_product [2];
    logic signed [19:0] small_product [2];

    prim_memories rtl_memories (
        .clk, .clk_read, .rst, .rst_read,
        .line_write, .line_write_address, .line_write_data, .line_read, .line_clear, .line_read_address,
        .line_data(line_data[0]),
        .clk_byte, .bank_write, .bank_write_address, .bank_write_data, .bank_read, .bank_read_address,
        .bank_data(bank_data[0]),
        .delay_write, .delay_write_address, .delay_write_data, .delay_read_address, .delay_data(delay_data[0]),
        .phase, .sine(sine[0]), .cosine(cosine[0]),
        .luma_address_a, .luma_address_b, .luma_a(luma_a[0]), .luma_b(luma_b[0]),
        .fifo_push, .fifo_write_data, .fifo_pop, .fifo_data(fifo_data[0]), .fifo_empty(fifo_empty[0]),
        .fifo_free(fifo_free[0]),
        .staged_push, .staged_write_data, .staged_pop, .staged_data(staged_data[0]),
        .staged_empty(staged_empty[0]), .staged_free(staged_free[0])
    );

    prim_memories_mapped mapped_memories (
        .clk, .clk_read, .rst, .rst_read,
        .line_write, .line_write_address, .line_write_data, .line_read, .line_clear, .line_read_address,
        .line_data(line_data[1]),
        .clk_byte, .bank_write, .bank_write_address, .bank_write_data, .bank_read, .bank_read_address,
        .bank_data(bank_data[1]),
        .delay_write, .delay_write_address, .delay_write_data, .delay_read_address, .delay_data(delay_data[1]),
        .phase, .sine(sine[1]), .cosine(cosine[1]),
        .luma_address_a, .luma_address_b, .luma_a(luma_a[1]), .luma_b(luma_b[1]),
        .fifo_push, .fifo_write_data, .fifo_pop, .fifo_data(fifo_data[1]), .fifo_empty(fifo_empty[1]),
        .fifo_free(fifo_free[1]),
        .staged_push, .staged_write_data, .staged_pop, .staged_data(staged_data[1]),
        .staged_empty(staged_empty[1]), .staged_free(staged_free[1])
    );

    prim_multipliers rtl_multipliers (
        .clk, .a, .b, .wide, .change, .factor,
        .product(product[0]), .wide_product(wide_product[0]), .small_product(small_product[0])
    );

    prim_multipliers_mapped mapped_multipliers (
        .clk, .a, .b, .wide, .change, .factor,
        .product(product[1]), .wide_product(wide_product[1]), .small_product(small_product[1])
    );

    // Pick an operand, often at the ends of its range
    function automatic logic [31:0] operand(input int width);
        int pick = $urandom_range(0, 9);
        logic [31:0] value = $urandom;
        case (pick)
            0: value = 32'(1) << (width - 1);
            1: value = (32'(1) << (width - 1)) - 1;
            2: value = '1;
            3: value = 0;
            default: ;
        endcase
        return value;
    endfunction

    // Pick the address of the edge before in a quarter of the cycles
    function automatic bit pick_old();
        return $urandom_range(0, 3) == 0;
    endfunction

`ifdef PRIM_COLLIDE
    localparam bit COLLIDE = 1'b1;
`else
    localparam bit COLLIDE = 1'b0;
`endif
    logic [8:0]  next_line_write, next_line_read;
    logic [11:0] next_delay_write, next_delay_read;

    // Write clock side: compare, then drive the next cycle
    always @(negedge clk) begin
        if (cycle > FILL + 2) begin
            compare(0, "line_data", 64'(line_data[0]), 64'(line_data[1]));
            compare(0, "delay_data", 64'(delay_data[0]), 64'(delay_data[1]));
        end
        if (cycle > 2) begin
            compare(0, "sine", 64'(sine[0]), 64'(sine[1]));
            compare(0, "cosine", 64'(cosine[0]), 64'(cosine[1]));
            compare(0, "luma_a", 64'(luma_a[0]), 64'(luma_a[1]));
            compare(0, "luma_b", 64'(luma_b[0]), 64'(luma_b[1]));
            compare(0, "fifo_free", 64'(fifo_free[0]), 64'(fifo_free[1]));
            compare(1, "staged_free", 64'(staged_free[0]), 64'(staged_free[1]));
            compare(2, "product", 64'(product[0]), 64'(product[1]));
            compare(2, "wide_product", 64'(wide_product[0]), 64'(wide_product[1]));
            compare(2, "small_product", 64'(small_product[0]), 64'(small_product[1]));
        end

        // Fill every word first, then write and read at random
        cycle++;
        rst <= cycle < 10;
        line_clear <= cycle < FILL ? 1'b1 : $urandom_range(0, 19) == 0;
        line_read <= cycle >= FILL && $urandom_range(0, 3) != 0;
        line_write <= cycle < FILL || $urandom_range(0, 1) == 0;
        line_write_data <= 26'($urandom);
        delay_write <= cycle < FILL || $urandom_range(0, 1) == 0;
        delay_write_data <= 12'($urandom);
        bank_write <= cycle < FILL || $urandom_range(0, 1) == 0;
        bank_write_data <= $urandom;
        bank_last_address <= bank_write_address;
        bank_write_address <= cycle < FILL ? 11'(cycle % BANK_WORDS) : 11'($urandom_range(0, BANK_WORDS - 1));

        // Pick addresses, often the one the other port used on the edge before.
        // The chroma memories never read the word being written, which the
        // block leaves undefined, so only PRIM_COLLIDE asks for that.
        next_line_write = cycle < FILL ? 9'(cycle) : pick_old() ? line_read_address : 9'($urandom);
        next_line_read = pick_old() ? (cycle < FILL ? 9'(cycle) : line_write_address) : 9'($urandom);
        next_delay_write = cycle < FILL ? 12'(cycle) : pick_old() ? delay_read_address : 12'($urandom);
        next_delay_read = pick_old() ? delay_write_address : 12'($urandom);
`ifdef PRIM_COLLIDE
        if (cycle >= FILL && pick_old()) begin
            next_line_read = next_line_write;
            next_delay_read = next_delay_write;
        end
`endif
        if (next_line_read == next_line_write && !COLLIDE)
            next_line_read = next_line_read + 9'd1;
        if (next_delay_read == next_delay_write && !COLLIDE)
            next_delay_read = next_delay_read + 12'd1;
        line_write_address <= next_line_write;
        line_read_address <= next_line_read;
        delay_write_address <= next_delay_write;
        delay_read_address <= next_delay_read;
        phase <= 10'($urandom);
        luma_address_a <= 10'($urandom_range(0, 767));
        luma_address_b <= 10'($urandom_range(0, 767));
        fifo_push <= $urandom_range(0, 2) != 0;
        fifo_write_data <= {$urandom, $urandom};
        staged_push <= $urandom_range(0, 2) != 0;
        staged_write_data <= {$urandom, $urandom};
        a <= 18'(operand(18));
        b <= 18'(operand(18));
        wide <= 25'(operand(25));
        change <= 10'(operand(10));
        factor <= 9'(operand(9));
    end

    // Read clock side of the FIFOs
    always @(negedge clk_read) begin
        if (read_cycle > 2) begin
            compare(0, "fifo_empty", 64'(fifo_empty[0]), 64'(fifo_empty[1]));
            compare(1, "staged_empty", 64'(staged_empty[0]), 64'(staged_empty[1]));
            if (!fifo_empty[0])
                compare(0, "fifo_data", fifo_data[0], fifo_data[1]);
            if (!staged_empty[0])
                compare(1, "staged_data", staged_data[0], staged_data[1]);
        end
        read_cycle++;
        rst_read <= read_cycle < 14;
        fifo_pop <= $urandom_range(0, 3) != 0;
        staged_pop <= $urandom_range(0, 3) != 0;
    end

    // Line SRAM bank read side: compare, then pick the next read
    logic [10:0] next_bank_read;
    longint      next_edge;
    bit          shared_edge;

    always @(negedge clk_byte) begin
        if (bank_read)
            bank_loaded = 1'b1;
        if (bank_loaded)
            compare(3, "bank_data", 64'(bank_data[0]), 64'(bank_data[1]));

        // Read the word written on the edge before, the word about to be
        // written, or any word. A read on an edge that clk shares must not
        // hit the word written there unless PRIM_COLLIDE asks for it. The
        // write side drives the address of a shared edge 2 ns earlier.
        next_edge = longint'($realtime * 1000.0) + 3000;
        shared_edge = next_edge % 10000 == 5000;
        case ($urandom_range(0, 3))
            0: next_bank_read = bank_last_address;
            1: next_bank_read = bank_write_address;
            default: next_bank_read = 11'($urandom_range(0, BANK_WORDS - 1));
        endcase
`ifdef PRIM_COLLIDE
        if (shared_edge && pick_old())
            next_bank_read = bank_write_address;
`endif
        if (shared_edge && bank_write && next_bank_read == bank_write_address && !COLLIDE)
            next_bank_read = next_bank_read == 11'(BANK_WORDS - 1) ? 11'd0 : next_bank_read + 11'd1;
        bank_read_address <= next_bank_read;
        bank_read <= cycle >= FILL && $urandom_range(0, 3) != 0;
    end

    // Report each model
    initial begin
        wait (cycle == CYCLES);
        for (int m = 0; m < 4; m++)
            $display("prim_check: %s %0d checks, %0d failed", names[m], checks[m], failures[m]);
        $finish;
    end

endmodule
