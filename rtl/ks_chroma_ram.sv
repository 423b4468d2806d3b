// Chroma line and video memory

module ks_chroma_ram #(
    parameter int DEPTH = 512,
    parameter int WIDTH = 36,
    parameter int ADDRESS_WIDTH = $clog2(DEPTH)
) (
    input  logic                     clk,
    input  logic                     write_enable,
    input  logic [ADDRESS_WIDTH-1:0] write_address,
    input  logic [WIDTH-1:0]         write_data,
    input  logic                     read_enable,
    input  logic                     read_clear,
    input  logic [ADDRESS_WIDTH-1:0] read_address,
    output logic [WIDTH-1:0]         read_data
);

    // The block leaves a read of the word that the other port writes on the
    // same edge undefined. The users never do that, so collisions are marked
    // as don't care and yosys maps the array straight onto the block instead
    // of delaying the write behind a bypass.
    (* no_rw_check *) logic [WIDTH-1:0] memory [DEPTH];

    // The clear acts without the enable, as the block RAM output reset does.
    always_ff @(posedge clk) begin
        if (write_enable)
            memory[write_address] <= write_data;
        if (read_clear)
            read_data <= '0;
        else if (read_enable)
            read_data <= memory[read_address];
    end

`ifndef SYNTHESIS
    // Stop on a read of the word being written
    always_ff @(posedge clk) begin
        if (write_enable && read_enable && !read_clear && write_address == read_address)
            $error("%m: address %0d read and written on one edge", read_address);
    end
`endif

endmodule
