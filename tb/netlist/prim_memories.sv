// Block RAM shapes of the design

module prim_memories (
    input  logic        clk,
    input  logic        clk_read,
    input  logic        clk_byte,
    input  logic        rst,
    input  logic        rst_read,

    input  logic        line_write,
    input  logic [8:0]  line_write_address,
    input  logic [25:0] line_write_data,
    input  logic        line_read,
    input  logic        line_clear,
    input  logic [8:0]  line_read_address,
    output logic [25:0] line_data,

    input  logic        bank_write,
    input  logic [10:0] bank_write_address,
    input  logic [31:0] bank_write_data,
    input  logic        bank_read,
    input  logic [10:0] bank_read_address,
    output logic [31:0] bank_data,

    input  logic        delay_write,
    input  logic [11:0] delay_write_address,
    input  logic [11:0] delay_write_data,
    input  logic [11:0] delay_read_address,
    output logic [11:0] delay_data,

    input  logic [9:0]  phase,
    output logic [15:0] sine,
    output logic [15:0] cosine,

    input  logic [9:0]  luma_address_a,
    input  logic [9:0]  luma_address_b,
    output logic [17:0] luma_a,
    output logic [17:0] luma_b,

    input  logic        fifo_push,
    input  logic [63:0] fifo_write_data,
    input  logic        fifo_pop,
    output logic [63:0] fifo_data,
    output logic        fifo_empty,
    output logic [9:0]  fifo_free,

    input  logic        staged_push,
    input  logic [63:0] staged_write_data,
    input  logic        staged_pop,
    output logic [63:0] staged_data,
    output logic        staged_empty,
    output logic [9:0]  staged_free
);

    // comb line store, 36-bit shape with read enable and clear
    ks_chroma_ram #(.DEPTH(512), .WIDTH(26)) line_store (
        .clk(clk), .write_enable(line_write), .write_address(line_write_address),
        .write_data(line_write_data), .read_enable(line_read), .read_clear(line_clear),
        .read_address(line_read_address), .read_data(line_data)
    );

    // line SRAM bank, 9-bit shape on two clocks
    logic [31:0] bank_words [1932];

    always_ff @(posedge clk)
        if (bank_write)
            bank_words[bank_write_address] <= bank_write_data;

    always_ff @(posedge clk_byte)
        if (bank_read)
            bank_data <= bank_words[bank_read_address];

    // video delay, 4-bit shape
    ks_chroma_ram #(.DEPTH(4096), .WIDTH(12)) video_delay (
        .clk(clk), .write_enable(delay_write), .write_address(delay_write_address),
        .write_data(delay_write_data), .read_enable(1'b1), .read_clear(1'b0),
        .read_address(delay_read_address), .read_data(delay_data)
    );

    // sine table, 18-bit shape with initial contents
    ks_chroma_sine #(.FILE("model/tables/ks_sine.hex")) sine_table (
        .clk(clk), .phase(phase), .sine(sine), .cosine(cosine)
    );

    // resampler phase table, 768 words
    ks_dec_rom #(.FILE("model/tables/ks_luma_phase.hex"), .DEPTH(768), .WIDTH(18), .ADDRESS_WIDTH(10)) luma_rom (
        .clk(clk), .address_a(luma_address_a), .address_b(luma_address_b), .data_a(luma_a), .data_b(luma_b)
    );

    // two-clock FIFO on an inferred 36-bit pair
    ks_cdc_fifo #(.WIDTH(64), .DEPTH_LOG2(9)) fifo (
        .wr_clk(clk), .wr_rst(rst), .wr_en(fifo_push), .wr_data(fifo_write_data), .wr_full(),
        .wr_free(fifo_free), .wr_ready(),
        .rd_clk(clk_read), .rd_rst(rst_read), .rd_en(fifo_pop), .rd_data(fifo_data),
        .rd_empty(fifo_empty), .rd_count(), .rd_ready()
    );

    // two-clock FIFO on PDPW16KD with its output register
    ks_cdc_fifo #(.WIDTH(64), .DEPTH_LOG2(9), .OUTPUT_REGISTER(1)) staged_fifo (
        .wr_clk(clk), .wr_rst(rst), .wr_en(staged_push), .wr_data(staged_write_data), .wr_full(),
        .wr_free(staged_free), .wr_ready(),
        .rd_clk(clk_read), .rd_rst(rst_read), .rd_en(staged_pop), .rd_data(staged_data),
        .rd_empty(staged_empty), .rd_count(), .rd_ready()
    );

endmodule
