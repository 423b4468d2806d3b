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
    logic [WIDTH-1:0] word;

    // The clear acts without the enable, as the block RAM output reset does.
    always_ff @(posedge clk) begin
        if (write_enable)
            memory[write_address] <= write_data;
        if (read_clear)
            word <= '0;
        else if (read_enable)
            word <= memory[read_address];
    end

`ifdef SYNTHESIS
    assign read_data = word;
`else
    // Report a read of the word being written
    logic collision;

    assign collision = write_enable && read_enable && !read_clear && write_address == read_address;

    always @(posedge clk)
        if (collision)
            $error("%m: address %0d read and written on one edge", read_address);

`ifdef VERILATOR
    assign read_data = word;
`else
    // Hold that read as unknown until the next one
    logic spoiled = 1'b0;

    always @(posedge clk)
        if (read_clear || read_enable)
            spoiled <= collision;

    assign read_data = spoiled ? 'x : word;
`endif
`endif

endmodule
