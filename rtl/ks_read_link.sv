// Field store read link

module ks_read_link #(
    parameter int CREDITS = 4
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        store_ready,

    input  logic        fifo_valid,
    input  logic [63:0] fifo_data,
    output logic        fifo_ready,

    output logic        rd_valid,
    output logic [63:0] rd_data,
    input  logic        rd_ready
);

    // A credit is away for four cycles: the take, the word register, the
    // channel's take from the buffer and the credit register. Four credits
    // let a word pass in every cycle, and every net between the two halves
    // starts at a flip-flop.
    localparam int CW = $clog2(CREDITS + 1);
    localparam int IW = CREDITS > 1 ? $clog2(CREDITS) : 1;

    logic flush;

    assign flush = rst || !store_ready;

    // sender, beside the field store
    logic [CW-1:0] credits, credits_next;
    logic          credit_any, credit_back, take_store;
    logic          word_valid;
    logic [63:0]   word;

    assign fifo_ready = store_ready && credit_any;
    assign take_store = fifo_valid && fifo_ready;
    assign credits_next = credits - CW'(take_store) + CW'(credit_back);

    always_ff @(posedge clk) begin
        if (flush) begin
            credits <= CW'(CREDITS);
            credit_any <= 1'b1;
            word_valid <= 1'b0;
        end else begin
            credits <= credits_next;
            credit_any <= credits_next != '0;
            word_valid <= take_store;
        end
        word <= fifo_data;
    end

    // receiver, beside the channel
    logic [63:0]   buffer [CREDITS];
    logic [IW-1:0] write_index, read_index;
    logic [CW-1:0] held, held_next;
    logic          take_channel;

    function automatic logic [IW-1:0] following(input logic [IW-1:0] index);
        return index == IW'(CREDITS - 1) ? '0 : index + 1'b1;
    endfunction

    assign take_channel = rd_valid && rd_ready;
    assign held_next = held + CW'(word_valid) - CW'(take_channel);
    assign rd_data = buffer[read_index];

    always_ff @(posedge clk) begin
        if (word_valid)
            buffer[write_index] <= word;
    end

    always_ff @(posedge clk) begin
        if (flush) begin
            write_index <= '0;
            read_index <= '0;
            held <= '0;
            rd_valid <= 1'b0;
            credit_back <= 1'b0;
        end else begin
            if (word_valid)
                write_index <= following(write_index);
            if (take_channel)
                read_index <= following(read_index);
            held <= held_next;
            rd_valid <= held_next != '0;
            credit_back <= take_channel;
        end
    end

endmodule
