// Credit link

module ks_credit_link #(
    parameter int WIDTH = 64,
    parameter int CREDITS = 4
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             store_ready,

    input  logic             in_valid,
    input  logic [WIDTH-1:0] in_data,
    output logic             in_ready,

    output logic             out_valid,
    output logic [WIDTH-1:0] out_data,
    input  logic             out_ready
);

    // A credit is away for four cycles: the take, the word register, the
    // take from the buffer and the credit register. Four credits let a word
    // pass in every cycle, and every net between the two halves starts at a
    // flip-flop.
    localparam int CW = $clog2(CREDITS + 1);
    localparam int IW = CREDITS > 1 ? $clog2(CREDITS) : 1;

    logic flush;

    assign flush = rst || !store_ready;

    // sender
    logic [CW-1:0]    credits, credits_next;
    logic             credit_any, credit_back, take_in;
    logic             word_valid;
    logic [WIDTH-1:0] word;

    assign in_ready = store_ready && credit_any;
    assign take_in = in_valid && in_ready;
    assign credits_next = credits - CW'(take_in) + CW'(credit_back);

    always_ff @(posedge clk) begin
        if (flush) begin
            credits <= CW'(CREDITS);
            credit_any <= 1'b1;
            word_valid <= 1'b0;
        end else begin
            credits <= credits_next;
            credit_any <= credits_next != '0;
            word_valid <= take_in;
        end
        word <= in_data;
    end

    // Keep the buffer in flip-flops. With these buffers in LUT RAM the
    // static placer's legaliser did not finish in 17 minutes.
    logic [CREDITS-1:0][WIDTH-1:0] buffer;
    logic [IW-1:0]    write_index, read_index;
    logic [CW-1:0]    held, held_next;
    logic             take_out;

    function automatic logic [IW-1:0] following(input logic [IW-1:0] index);
        return index == IW'(CREDITS - 1) ? '0 : index + 1'b1;
    endfunction

    assign take_out = out_valid && out_ready;
    assign held_next = held + CW'(word_valid) - CW'(take_out);
    assign out_data = buffer[read_index];

    always_ff @(posedge clk) begin
        for (int i = 0; i < CREDITS; i++)
            if (word_valid && write_index == IW'(i))
                buffer[i] <= word;
    end

    always_ff @(posedge clk) begin
        if (flush) begin
            write_index <= '0;
            read_index <= '0;
            held <= '0;
            out_valid <= 1'b0;
            credit_back <= 1'b0;
        end else begin
            if (word_valid)
                write_index <= following(write_index);
            if (take_out)
                read_index <= following(read_index);
            held <= held_next;
            out_valid <= held_next != '0;
            credit_back <= take_out;
        end
    end

endmodule
