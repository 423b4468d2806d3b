// ECP5 dual-port block RAM model

`timescale 1ns / 1ps
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off MULTIDRIVEN */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */

// Written from the DP16KD entry of the FPGA Libraries Reference Guide and the
// true dual-port RAM and write mode sections of the ECP5 and ECP5-5G Memory
// Usage Guide. Neither defines a read on one port of a word that the other
// port writes on the same edge, so such a read returns unknown here, or the
// inverted old word in a two-state simulator, and is reported.
module DP16KD #(
    parameter DATA_WIDTH_A = 18,
    parameter DATA_WIDTH_B = 18,
    parameter REGMODE_A = "NOREG",
    parameter REGMODE_B = "NOREG",
    parameter RESETMODE = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A = "0b000",
    parameter CSDECODE_B = "0b000",
    parameter WRITEMODE_A = "NORMAL",
    parameter WRITEMODE_B = "NORMAL",
    parameter CLKAMUX = "CLKA",
    parameter CLKBMUX = "CLKB",
    parameter GSR = "ENABLED",
    parameter INIT_DATA = "STATIC",
    parameter [319:0] INITVAL_00 = 320'h0, parameter [319:0] INITVAL_01 = 320'h0,
    parameter [319:0] INITVAL_02 = 320'h0, parameter [319:0] INITVAL_03 = 320'h0,
    parameter [319:0] INITVAL_04 = 320'h0, parameter [319:0] INITVAL_05 = 320'h0,
    parameter [319:0] INITVAL_06 = 320'h0, parameter [319:0] INITVAL_07 = 320'h0,
    parameter [319:0] INITVAL_08 = 320'h0, parameter [319:0] INITVAL_09 = 320'h0,
    parameter [319:0] INITVAL_0A = 320'h0, parameter [319:0] INITVAL_0B = 320'h0,
    parameter [319:0] INITVAL_0C = 320'h0, parameter [319:0] INITVAL_0D = 320'h0,
    parameter [319:0] INITVAL_0E = 320'h0, parameter [319:0] INITVAL_0F = 320'h0,
    parameter [319:0] INITVAL_10 = 320'h0, parameter [319:0] INITVAL_11 = 320'h0,
    parameter [319:0] INITVAL_12 = 320'h0, parameter [319:0] INITVAL_13 = 320'h0,
    parameter [319:0] INITVAL_14 = 320'h0, parameter [319:0] INITVAL_15 = 320'h0,
    parameter [319:0] INITVAL_16 = 320'h0, parameter [319:0] INITVAL_17 = 320'h0,
    parameter [319:0] INITVAL_18 = 320'h0, parameter [319:0] INITVAL_19 = 320'h0,
    parameter [319:0] INITVAL_1A = 320'h0, parameter [319:0] INITVAL_1B = 320'h0,
    parameter [319:0] INITVAL_1C = 320'h0, parameter [319:0] INITVAL_1D = 320'h0,
    parameter [319:0] INITVAL_1E = 320'h0, parameter [319:0] INITVAL_1F = 320'h0,
    parameter [319:0] INITVAL_20 = 320'h0, parameter [319:0] INITVAL_21 = 320'h0,
    parameter [319:0] INITVAL_22 = 320'h0, parameter [319:0] INITVAL_23 = 320'h0,
    parameter [319:0] INITVAL_24 = 320'h0, parameter [319:0] INITVAL_25 = 320'h0,
    parameter [319:0] INITVAL_26 = 320'h0, parameter [319:0] INITVAL_27 = 320'h0,
    parameter [319:0] INITVAL_28 = 320'h0, parameter [319:0] INITVAL_29 = 320'h0,
    parameter [319:0] INITVAL_2A = 320'h0, parameter [319:0] INITVAL_2B = 320'h0,
    parameter [319:0] INITVAL_2C = 320'h0, parameter [319:0] INITVAL_2D = 320'h0,
    parameter [319:0] INITVAL_2E = 320'h0, parameter [319:0] INITVAL_2F = 320'h0,
    parameter [319:0] INITVAL_30 = 320'h0, parameter [319:0] INITVAL_31 = 320'h0,
    parameter [319:0] INITVAL_32 = 320'h0, parameter [319:0] INITVAL_33 = 320'h0,
    parameter [319:0] INITVAL_34 = 320'h0, parameter [319:0] INITVAL_35 = 320'h0,
    parameter [319:0] INITVAL_36 = 320'h0, parameter [319:0] INITVAL_37 = 320'h0,
    parameter [319:0] INITVAL_38 = 320'h0, parameter [319:0] INITVAL_39 = 320'h0,
    parameter [319:0] INITVAL_3A = 320'h0, parameter [319:0] INITVAL_3B = 320'h0,
    parameter [319:0] INITVAL_3C = 320'h0, parameter [319:0] INITVAL_3D = 320'h0,
    parameter [319:0] INITVAL_3E = 320'h0, parameter [319:0] INITVAL_3F = 320'h0
) (
    input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
    output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    localparam [20479:0] INIT_ALL = {INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B,
        INITVAL_3A, INITVAL_39, INITVAL_38, INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34,
        INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30, INITVAL_2F, INITVAL_2E, INITVAL_2D,
        INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28, INITVAL_27, INITVAL_26,
        INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20, INITVAL_1F,
        INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
        INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11,
        INITVAL_10, INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A,
        INITVAL_09, INITVAL_08, INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03,
        INITVAL_02, INITVAL_01, INITVAL_00};

    // In the 36-bit shape port A writes with four byte enables and port B
    // reads, as in PDPW16KD.
    localparam PAIRED = DATA_WIDTH_A == 36;
    localparam NARROW_A = DATA_WIDTH_A < 9;
    localparam NARROW_B = DATA_WIDTH_B < 9;

    // The array is 2048 bytes of nine bits. A narrow port uses the low eight
    // bits of each byte.
    reg  [8:0]  memory [0:2047];
    reg  [17:0] latch_a;
    reg  [35:0] latch_b;
    integer     i;

    // Gather the pins
    wire [17:0] data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

    // Decode the chip selects, "0bXYZ" being CS2, CS1, CS0
    function [2:0] decode;
        input [39:0] text;
        decode = {text[16], text[8], text[0]};
    endfunction

    wire clock_a = CLKAMUX == "INV" ? ~CLKA : CLKA;
    wire clock_b = CLKBMUX == "INV" ? ~CLKB : CLKB;
    wire enable_a = CEA && {CSA2, CSA1, CSA0} == decode(CSDECODE_A);
    wire enable_b = CEB && {CSB2, CSB1, CSB0} == decode(CSDECODE_B);
    wire clear_a = RESETMODE == "ASYNC" && RSTA;
    wire clear_b = RESETMODE == "ASYNC" && RSTB;
    wire sync_reset_a = RESETMODE == "SYNC" && RSTA;
    wire sync_reset_b = RESETMODE == "SYNC" && RSTB;

    // Read a word of the port width
    function [35:0] read_word;
        input integer width;
        input [13:0] address;
        reg [8:0] slot;
        begin
            slot = memory[address[13:3]];
            case (width)
                36: read_word = {memory[{address[13:5], 2'd3}], memory[{address[13:5], 2'd2}],
                                 memory[{address[13:5], 2'd1}], memory[{address[13:5], 2'd0}]};
                18: read_word = {memory[{address[13:4], 1'b1}], memory[{address[13:4], 1'b0}]};
                9: read_word = slot;
                4: read_word = slot[4 * address[2] +: 4];
                2: read_word = slot[2 * address[2:1] +: 2];
                default: read_word = slot[address[2:0]];
            endcase
        end
    endfunction

    // Merge write data into the old word, for write-through
    function [35:0] merge_word;
        input integer width;
        input [35:0] old_word;
        input [35:0] data;
        input [3:0] byte_enable;
        integer b;
        begin
            merge_word = data;
            if (width >= 18)
                for (b = 0; b < 4; b = b + 1)
                    if (!byte_enable[b])
                        merge_word[9 * b +: 9] = old_word[9 * b +: 9];
        end
    endfunction

    // Write a word of the port width
    task write_word;
        input integer width;
        input [13:0] address;
        input [35:0] data;
        integer b;
        begin
            case (width)
                36: for (b = 0; b < 4; b = b + 1)
                        if (address[b])
                            memory[{address[13:5], b[1:0]}] <= data[9 * b +: 9];
                18: for (b = 0; b < 2; b = b + 1)
                        if (address[b])
                            memory[{address[13:4], b[0]}] <= data[9 * b +: 9];
                9: memory[address[13:3]] <= data[8:0];
                4: memory[address[13:3]][4 * address[2] +: 4] <= data[3:0];
                2: memory[address[13:3]][2 * address[2:1] +: 2] <= data[1:0];
                default: memory[address[13:3]][address[2:0]] <= data[0];
            endcase
        end
    endtask

    // Bit range of a word in the array, nine bits a byte
    function integer word_low;
        input integer width;
        input [13:0] address;
        case (width)
            36: word_low = 36 * address[13:5];
            18: word_low = 18 * address[13:4];
            9: word_low = 9 * address[13:3];
            4: word_low = 9 * address[13:3] + 4 * address[2];
            2: word_low = 9 * address[13:3] + 2 * address[2:1];
            default: word_low = 9 * address[13:3] + address[2:0];
        endcase
    endfunction

    // Byte lanes that a write changes
    function [3:0] write_lanes;
        input integer width;
        input [13:0] address;
        case (width)
            36: write_lanes = address[3:0];
            18: write_lanes = {2'b00, address[1:0]};
            default: write_lanes = 4'b0001;
        endcase
    endfunction

    // Test a read of one width against a write of another
    function collides;
        input integer read_width;
        input [13:0] read_address;
        input integer write_width;
        input [13:0] write_address;
        integer lane, span, low, read_start;
        begin
            collides = 1'b0;
            span = write_width >= 18 ? 9 : write_width;
            low = word_low(write_width, write_address);
            read_start = word_low(read_width, read_address);
            for (lane = 0; lane < 4; lane = lane + 1)
                if (write_lanes(write_width, write_address) >> lane & 1)
                    if (low + span * lane < read_start + read_width && read_start < low + span * (lane + 1))
                        collides = 1'b1;
        end
    endfunction

    // Spoil a word read during a collision
    function [35:0] spoil;
        input [35:0] word;
`ifdef VERILATOR
        spoil = ~word;
`else
        spoil = 36'bx;
`endif
    endfunction

    // Load the initial contents, eighteen bits in every twenty
    initial begin
        for (i = 0; i < 1024; i = i + 1)
            {memory[2 * i + 1], memory[2 * i]} = INIT_ALL[20 * i +: 18];
        latch_a = 18'd0;
        latch_b = 36'd0;
    end

    // Stop on a shape the model does not cover
    initial begin
        if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
            $fatal(1, "DP16KD %m: REGMODE OUTREG is not modelled");
        if ((DATA_WIDTH_A == 36) != (DATA_WIDTH_B == 36) || NARROW_A != NARROW_B)
            $fatal(1, "DP16KD %m: widths %0d and %0d are not modelled together", DATA_WIDTH_A, DATA_WIDTH_B);
        if (NARROW_A && INIT_ALL != 0)
            $fatal(1, "DP16KD %m: initial contents of a narrow port are not modelled");
        if (RESETMODE != "SYNC" && RESETMODE != "ASYNC")
            $fatal(1, "DP16KD %m: RESETMODE %s", RESETMODE);
    end

    // Accesses of the latest edge of each port. The port whose edge is handled
    // second in a time step finds the collision, whichever that is.
    real    edge_time_a = -1.0, edge_time_b = -1.0;
    real    loaded_a = -2.0, loaded_b = -2.0;
    real    spoiled_a_by_a = -3.0, spoiled_a_by_b = -3.0, spoiled_b_by_a = -3.0, spoiled_b_by_b = -3.0;
    reg     reads_a = 1'b0, reads_b = 1'b0, writes_a = 1'b0, writes_b = 1'b0;
    reg     [13:0] access_a, access_b;
    integer reports = 0;

    // Note the read of a collision
    task note;
        input [7:0] port;
        begin
            reports = reports + 1;
            if (reports <= 4)
                $display("DP16KD %m: port %s reads at %0t a word that the other port writes on the same edge",
                         port, $time);
        end
    endtask

    always @(posedge clock_a) begin
        edge_time_a = $realtime;
        access_a = address_a;
        writes_a = enable_a && WEA;
        reads_a = enable_a && !PAIRED && !RSTA && (!WEA || WRITEMODE_A != "NORMAL");
        if (edge_time_b == edge_time_a) begin
            if (reads_a && writes_b && collides(DATA_WIDTH_A, access_a, DATA_WIDTH_B, access_b)) begin
                spoiled_a_by_a = edge_time_a;
                note("A");
            end
            if (reads_b && writes_a && collides(DATA_WIDTH_B, access_b, DATA_WIDTH_A, access_a)) begin
                spoiled_b_by_a = edge_time_a;
                note("B");
            end
        end
    end

    always @(posedge clock_b) begin
        edge_time_b = $realtime;
        access_b = address_b;
        writes_b = enable_b && WEB && !PAIRED;
        reads_b = enable_b && !RSTB && (!WEB || PAIRED || WRITEMODE_B != "NORMAL");
        if (edge_time_a == edge_time_b) begin
            if (reads_b && writes_a && collides(DATA_WIDTH_B, access_b, DATA_WIDTH_A, access_a)) begin
                spoiled_b_by_b = edge_time_b;
                note("B");
            end
            if (reads_a && writes_b && collides(DATA_WIDTH_A, access_a, DATA_WIDTH_B, access_b)) begin
                spoiled_a_by_b = edge_time_b;
                note("A");
            end
        end
    end

    // Port A writes
    always @(posedge clock_a)
        if (enable_a && WEA)
            write_word(DATA_WIDTH_A, address_a, PAIRED ? {data_in_b, data_in_a} : data_in_a);

    // Port A output, unused in the 36-bit shape
    always @(posedge clock_a or posedge clear_a) begin
        if (clear_a || sync_reset_a || enable_a && !PAIRED && (!WEA || WRITEMODE_A != "NORMAL"))
            loaded_a <= $realtime;
        if (clear_a || sync_reset_a)
            latch_a <= 18'd0;
        else if (enable_a && !PAIRED) begin
            if (!WEA)
                latch_a <= read_word(DATA_WIDTH_A, address_a);
            else if (WRITEMODE_A == "READBEFOREWRITE")
                latch_a <= read_word(DATA_WIDTH_A, address_a);
            else if (WRITEMODE_A == "WRITETHROUGH")
                latch_a <= merge_word(DATA_WIDTH_A, read_word(DATA_WIDTH_A, address_a), data_in_a,
                                      address_a[3:0]);
        end
    end

    // Port B writes, never in the 36-bit shape
    always @(posedge clock_b)
        if (enable_b && WEB && !PAIRED)
            write_word(DATA_WIDTH_B, address_b, data_in_b);

    // Port B output
    always @(posedge clock_b or posedge clear_b) begin
        if (clear_b || sync_reset_b || enable_b && (!WEB || PAIRED || WRITEMODE_B != "NORMAL"))
            loaded_b <= $realtime;
        if (clear_b || sync_reset_b)
            latch_b <= 36'd0;
        else if (enable_b) begin
            if (!WEB || PAIRED)
                latch_b <= read_word(DATA_WIDTH_B, address_b);
            else if (WRITEMODE_B == "READBEFOREWRITE")
                latch_b <= read_word(DATA_WIDTH_B, address_b);
            else if (WRITEMODE_B == "WRITETHROUGH")
                latch_b <= merge_word(DATA_WIDTH_B, read_word(DATA_WIDTH_B, address_b), data_in_b,
                                      address_b[3:0]);
        end
    end

    // Drive the pins
    wire [17:0] out_a = loaded_a == spoiled_a_by_a || loaded_a == spoiled_a_by_b ? spoil(latch_a) : latch_a;
    wire [35:0] out_b = loaded_b == spoiled_b_by_a || loaded_b == spoiled_b_by_b ? spoil(latch_b) : latch_b;

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = PAIRED ? out_b[17:0] : out_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = PAIRED ? out_b[35:18] : out_b[17:0];

endmodule
