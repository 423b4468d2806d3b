// Port balance for decimated channels

module ks_port_balance (
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic         clk_byte,
    input  logic         rst_byte,
    input  logic [3:0]   decide,
    input  logic [3:0]   decimate,
    input  logic [43:0]  stamp,
    input  logic [63:0]  number,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [3:0]   send
);

    // Send odd frames. This rule keeps no state and needs neither the clock
    // nor the stamps.
    for (genvar c = 0; c < 4; c++) begin : g_channel
        assign send[c] = number[16*c];
    end

endmodule
