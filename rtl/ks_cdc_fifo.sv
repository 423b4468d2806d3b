// Dual-clock FIFO

module ks_cdc_fifo #(
    parameter int WIDTH = 32,
    parameter int DEPTH_LOG2 = 9,
    parameter bit OUTPUT_REGISTER = 0
) (
    input  logic                  wr_clk,
    input  logic                  wr_rst,
    input  logic                  wr_en,
    input  logic [WIDTH-1:0]      wr_data,
    output logic                  wr_full,
    output logic [DEPTH_LOG2:0]   wr_free,
    output logic                  wr_ready,

    input  logic                  rd_clk,
    input  logic                  rd_rst,
    input  logic                  rd_en,
    output logic [WIDTH-1:0]      rd_data,
    output logic                  rd_empty,
    output logic [DEPTH_LOG2:0]   rd_count,
    output logic                  rd_ready
);

    localparam int DEPTH = 1 << DEPTH_LOG2;

    function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] value);
        return value ^ (value >> 1);
    endfunction

    // Each bit is the parity of the gray bits at and above it, written as a
    // reduction of its own so that synthesis builds a tree for every bit. The
    // running form (each bit from the one above) was mapped as a chain of ten
    // LUTs on the 512-word FIFOs' mem side.
    function automatic logic [DEPTH_LOG2:0] from_gray(input logic [DEPTH_LOG2:0] gray);
        logic [DEPTH_LOG2:0] value;
        for (int i = 0; i <= DEPTH_LOG2; i++)
            value[i] = ^(gray >> i);
        return value;
    endfunction

    // reset handshake
    logic wr_req, wr_ack, wr_run, wr_clear, wr_sample;
    logic rd_req, rd_ack, rd_run, rd_clear, rd_sample;

    ks_reset_bridge wr_bridge (
        .clk(wr_clk), .rst(wr_rst),
        .peer_req(rd_req), .peer_ack(rd_ack), .peer_run(rd_run),
        .req(wr_req), .ack(wr_ack), .run(wr_run),
        .clear(wr_clear), .sample(wr_sample), .up(), .ready(wr_ready)
    );

    ks_reset_bridge rd_bridge (
        .clk(rd_clk), .rst(rd_rst),
        .peer_req(wr_req), .peer_ack(wr_ack), .peer_run(wr_run),
        .req(rd_req), .ack(rd_ack), .run(rd_run),
        .clear(rd_clear), .sample(rd_sample), .up(), .ready(rd_ready)
    );

    // storage and pointers
    logic [WIDTH-1:0] memory [DEPTH];
    logic [DEPTH_LOG2:0] wr_ptr, wr_gray, rd_gray_at_wr, rd_ptr_at_wr, wr_used;
    logic [DEPTH_LOG2:0] rd_ptr, rd_gray, wr_gray_at_rd, wr_ptr_at_rd, rd_stored;
    logic wr_accept, rd_valid, rd_fetch;

    // write side

    // The full test is an equality, not a subtraction, to keep it short at
    // the faster clocks.
    assign wr_used = wr_ptr - rd_ptr_at_wr;
    assign wr_full = !wr_ready ||
                     wr_ptr == {!rd_ptr_at_wr[DEPTH_LOG2], rd_ptr_at_wr[DEPTH_LOG2-1:0]};
    assign wr_free = wr_ready ? (DEPTH_LOG2+1)'(DEPTH) - wr_used : '0;
    assign wr_accept = wr_en && !wr_full;

    always_ff @(posedge wr_clk) begin
        if (wr_accept)
            memory[wr_ptr[DEPTH_LOG2-1:0]] <= wr_data;
    end

    always_ff @(posedge wr_clk) begin
        if (wr_clear) begin
            wr_ptr <= '0;
            wr_gray <= '0;
        end else if (wr_accept) begin
            wr_ptr <= wr_ptr + 1'b1;
            wr_gray <= to_gray(wr_ptr + 1'b1);
        end
    end

    ks_sync #(.WIDTH(DEPTH_LOG2+1)) rd_gray_sync (
        .clk(wr_clk), .clear(!wr_sample), .d(rd_gray), .q(rd_gray_at_wr)
    );

    always_ff @(posedge wr_clk) begin
        if (!wr_sample)
            rd_ptr_at_wr <= '0;
        else
            rd_ptr_at_wr <= from_gray(rd_gray_at_wr);
    end

    // read side, first word shown ahead in an output register
    assign rd_stored = wr_ptr_at_rd - rd_ptr;
    assign rd_empty = !rd_ready || !rd_valid;

    if (!OUTPUT_REGISTER) begin : g_direct
        assign rd_fetch = rd_ready && wr_ptr_at_rd != rd_ptr && (!rd_valid || rd_en);
        assign rd_count = rd_ready ? rd_stored + rd_valid : '0;

        always_ff @(posedge rd_clk) begin
            if (rd_fetch)
                rd_data <= memory[rd_ptr[DEPTH_LOG2-1:0]];
        end

        always_ff @(posedge rd_clk) begin
            if (rd_clear)
                rd_valid <= 1'b0;
            else if (rd_fetch)
                rd_valid <= 1'b1;
            else if (rd_en && rd_ready)
                rd_valid <= 1'b0;
        end
    end else begin : g_registered
        // The block RAM read stage and its output register form a two-stage
        // pipeline that stalls as a whole, so the head word still shows
        // ahead and a word can leave in every cycle.
        logic                ram_valid, advance, stored_any;
        logic [DEPTH_LOG2:0] rd_ptr_plus;

        assign advance = ram_valid && (!rd_valid || (rd_en && rd_ready));
        assign rd_fetch = rd_ready && stored_any && (!ram_valid || advance);
        assign rd_count = rd_ready ? rd_stored + ram_valid + rd_valid : '0;

        // Decide a cycle ahead whether a word is stored, for both outcomes
        // of this cycle's fetch, to keep the pointer compare off the enable
        // path. The write pointer seen here is a cycle old, which is safe
        // because it only moves forward.
        always_ff @(posedge rd_clk) begin
            if (rd_clear)
                rd_ptr_plus <= (DEPTH_LOG2+1)'(1);
            else if (rd_fetch)
                rd_ptr_plus <= rd_ptr_plus + 1'b1;
            if (rd_clear || !rd_sample)
                stored_any <= 1'b0;
            else
                stored_any <= rd_fetch ? wr_ptr_at_rd != rd_ptr_plus : wr_ptr_at_rd != rd_ptr;
        end

`ifdef SYNTHESIS
        // Instantiate the block RAM for its output register, because yosys
        // does not absorb a register behind a read port. The read stage is
        // enabled whenever the output register loads, so the output is right
        // whether or not CER also gates the output register.
        localparam int TILES = (WIDTH + 35) / 36;

        logic [36*TILES-1:0] write_word, read_word;
        logic [8:0]          write_address, read_address;

        assign write_word = (36*TILES)'(wr_data);
        assign write_address = 9'(wr_ptr[DEPTH_LOG2-1:0]);
        assign read_address = 9'(rd_ptr[DEPTH_LOG2-1:0]);
        assign rd_data = read_word[WIDTH-1:0];

        if (DEPTH_LOG2 > 9)
            $error("ks_cdc_fifo: OUTPUT_REGISTER needs DEPTH_LOG2 of 9 or less");

        for (genvar t = 0; t < TILES; t++) begin : g_tile
            logic [35:0] tile_in, tile_out;

            assign tile_in = write_word[36*t +: 36];
            assign read_word[36*t +: 36] = tile_out;

            PDPW16KD #(
                .DATA_WIDTH_W(36), .DATA_WIDTH_R(36), .REGMODE("OUTREG"),
                .RESETMODE("SYNC"), .GSR("DISABLED")
            ) ram (
                .CLKW(wr_clk), .CEW(wr_accept), .CSW0(1'b0), .CSW1(1'b0), .CSW2(1'b0),
                .BE0(1'b1), .BE1(1'b1), .BE2(1'b1), .BE3(1'b1),
                .ADW0(write_address[0]), .ADW1(write_address[1]), .ADW2(write_address[2]), .ADW3(write_address[3]),
                .ADW4(write_address[4]), .ADW5(write_address[5]), .ADW6(write_address[6]), .ADW7(write_address[7]),
                .ADW8(write_address[8]),
                .DI0(tile_in[0]), .DI1(tile_in[1]), .DI2(tile_in[2]), .DI3(tile_in[3]),
                .DI4(tile_in[4]), .DI5(tile_in[5]), .DI6(tile_in[6]), .DI7(tile_in[7]),
                .DI8(tile_in[8]), .DI9(tile_in[9]), .DI10(tile_in[10]), .DI11(tile_in[11]),
                .DI12(tile_in[12]), .DI13(tile_in[13]), .DI14(tile_in[14]), .DI15(tile_in[15]),
                .DI16(tile_in[16]), .DI17(tile_in[17]), .DI18(tile_in[18]), .DI19(tile_in[19]),
                .DI20(tile_in[20]), .DI21(tile_in[21]), .DI22(tile_in[22]), .DI23(tile_in[23]),
                .DI24(tile_in[24]), .DI25(tile_in[25]), .DI26(tile_in[26]), .DI27(tile_in[27]),
                .DI28(tile_in[28]), .DI29(tile_in[29]), .DI30(tile_in[30]), .DI31(tile_in[31]),
                .DI32(tile_in[32]), .DI33(tile_in[33]), .DI34(tile_in[34]), .DI35(tile_in[35]),
                .CLKR(rd_clk), .CER(rd_fetch || advance), .OCER(advance), .RST(1'b0),
                .CSR0(1'b0), .CSR1(1'b0), .CSR2(1'b0),
                .ADR0(1'b0), .ADR1(1'b0), .ADR2(1'b0), .ADR3(1'b0),
                .ADR4(1'b0), .ADR5(read_address[0]), .ADR6(read_address[1]), .ADR7(read_address[2]),
                .ADR8(read_address[3]), .ADR9(read_address[4]), .ADR10(read_address[5]), .ADR11(read_address[6]),
                .ADR12(read_address[7]), .ADR13(read_address[8]),
                .DO0(tile_out[0]), .DO1(tile_out[1]), .DO2(tile_out[2]), .DO3(tile_out[3]),
                .DO4(tile_out[4]), .DO5(tile_out[5]), .DO6(tile_out[6]), .DO7(tile_out[7]),
                .DO8(tile_out[8]), .DO9(tile_out[9]), .DO10(tile_out[10]), .DO11(tile_out[11]),
                .DO12(tile_out[12]), .DO13(tile_out[13]), .DO14(tile_out[14]), .DO15(tile_out[15]),
                .DO16(tile_out[16]), .DO17(tile_out[17]), .DO18(tile_out[18]), .DO19(tile_out[19]),
                .DO20(tile_out[20]), .DO21(tile_out[21]), .DO22(tile_out[22]), .DO23(tile_out[23]),
                .DO24(tile_out[24]), .DO25(tile_out[25]), .DO26(tile_out[26]), .DO27(tile_out[27]),
                .DO28(tile_out[28]), .DO29(tile_out[29]), .DO30(tile_out[30]), .DO31(tile_out[31]),
                .DO32(tile_out[32]), .DO33(tile_out[33]), .DO34(tile_out[34]), .DO35(tile_out[35])
            );
        end
`else
        logic [WIDTH-1:0] ram_word;

        always_ff @(posedge rd_clk) begin
            if (rd_fetch)
                ram_word <= memory[rd_ptr[DEPTH_LOG2-1:0]];
        end

        always_ff @(posedge rd_clk) begin
            if (advance)
                rd_data <= ram_word;
        end
`endif

        always_ff @(posedge rd_clk) begin
            if (rd_clear) begin
                ram_valid <= 1'b0;
                rd_valid <= 1'b0;
            end else begin
                if (rd_fetch)
                    ram_valid <= 1'b1;
                else if (advance)
                    ram_valid <= 1'b0;
                if (advance)
                    rd_valid <= 1'b1;
                else if (rd_en && rd_ready)
                    rd_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge rd_clk) begin
        if (rd_clear) begin
            rd_ptr <= '0;
            rd_gray <= '0;
        end else if (rd_fetch) begin
            rd_ptr <= rd_ptr + 1'b1;
            rd_gray <= to_gray(rd_ptr + 1'b1);
        end
    end

    ks_sync #(.WIDTH(DEPTH_LOG2+1)) wr_gray_sync (
        .clk(rd_clk), .clear(!rd_sample), .d(wr_gray), .q(wr_gray_at_rd)
    );

    always_ff @(posedge rd_clk) begin
        if (!rd_sample)
            wr_ptr_at_rd <= '0;
        else
            wr_ptr_at_rd <= from_gray(wr_gray_at_rd);
    end

endmodule
