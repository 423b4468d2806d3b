// ADC input check

module ks_adc_check (
    input  logic        clk_dec,
    input  logic        rst_dec,
    input  logic [9:0]  adc_code,
    input  logic        take,
    output logic [39:0] check_set
);

    logic [9:0] code, seen_high, seen_low, lowest, highest;
    logic code_valid;

    // Take the code through a register of its own, so the check adds no load
    // to the decoder's input path. The first code after a reset is sample 0.
    always_ff @(posedge clk_dec) begin
        code <= adc_code;
        code_valid <= !rst_dec;
    end

    // Start a new set with this cycle's code when the status loop copies the
    // set, so each code travels in exactly one round.
    always_ff @(posedge clk_dec) begin
        if (rst_dec || !code_valid) begin
            seen_high <= '0;
            seen_low <= '0;
            lowest <= 10'h3FF;
            highest <= '0;
        end else if (take) begin
            seen_high <= code;
            seen_low <= ~code;
            lowest <= code;
            highest <= code;
        end else begin
            seen_high <= seen_high | code;
            seen_low <= seen_low | ~code;
            if (code < lowest)
                lowest <= code;
            if (code > highest)
                highest <= code;
        end
    end

    assign check_set = {seen_high, seen_low, lowest, highest};

endmodule
