// ECP5 pseudo dual-port block RAM model

`timescale 1ns / 1ps
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off WIDTHEXPAND */

module PDPW16KD #(
    parameter DATA_WIDTH_W = 36,
    parameter DATA_WIDTH_R = 36,
    parameter REGMODE = "NOREG",
    parameter RESETMODE = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_W = "0b000",
    parameter CSDECODE_R = "0b000",
    parameter CLKWMUX = "CLKW",
    parameter CLKRMUX = "CLKR",
    parameter GSR = "ENABLED",
    parameter INIT_DATA = "STATIC",
    // initial contents are accepted but not loaded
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
    input  DI0, DI1, DI2, DI3, DI4, DI5, DI6, DI7, DI8, DI9, DI10, DI11,
    input  DI12, DI13, DI14, DI15, DI16, DI17, DI18, DI19, DI20, DI21, DI22, DI23,
    input  DI24, DI25, DI26, DI27, DI28, DI29, DI30, DI31, DI32, DI33, DI34, DI35,
    input  ADW0, ADW1, ADW2, ADW3, ADW4, ADW5, ADW6, ADW7, ADW8,
    input  BE0, BE1, BE2, BE3, CEW, CLKW, CSW0, CSW1, CSW2,
    input  ADR0, ADR1, ADR2, ADR3, ADR4, ADR5, ADR6, ADR7, ADR8, ADR9, ADR10,
    input  ADR11, ADR12, ADR13,
    input  CER, OCER, CLKR, CSR0, CSR1, CSR2, RST,
    output DO0, DO1, DO2, DO3, DO4, DO5, DO6, DO7, DO8, DO9, DO10, DO11,
    output DO12, DO13, DO14, DO15, DO16, DO17, DO18, DO19, DO20, DO21, DO22, DO23,
    output DO24, DO25, DO26, DO27, DO28, DO29, DO30, DO31, DO32, DO33, DO34, DO35
);

    // Only the 512 x 36 shape with the chip selects tied low is modelled,
    // and RST is ignored. A read of a word that the write port writes on the
    // same edge returns unknown, or the inverted old word in a two-state
    // simulator, and is reported.
    reg  [35:0] memory [0:511];
    reg  [35:0] latch, out_reg;
    wire [35:0] data_in, data_out, latch_out;
    wire [8:0]  write_address, read_address;
    wire [3:0]  byte_enable;
    integer     b;

    // gather the pins
    assign data_in = {DI35, DI34, DI33, DI32, DI31, DI30, DI29, DI28, DI27, DI26, DI25, DI24,
                      DI23, DI22, DI21, DI20, DI19, DI18, DI17, DI16, DI15, DI14, DI13, DI12,
                      DI11, DI10, DI9, DI8, DI7, DI6, DI5, DI4, DI3, DI2, DI1, DI0};
    assign write_address = {ADW8, ADW7, ADW6, ADW5, ADW4, ADW3, ADW2, ADW1, ADW0};
    assign read_address = {ADR13, ADR12, ADR11, ADR10, ADR9, ADR8, ADR7, ADR6, ADR5};
    assign byte_enable = {BE3, BE2, BE1, BE0};

    // Accesses of the latest edge of each port. The port whose edge is handled
    // second in a time step finds the collision, whichever that is.
    real        write_time = -1.0, read_time = -1.0, loaded = -2.0;
    real        spoiled_by_write = -3.0, spoiled_by_read = -3.0;
    reg         writes = 1'b0, reads = 1'b0;
    reg  [8:0]  written_address, read_from;
    integer     reports = 0;

    // Note the read of a collision
    task note;
        begin
            reports = reports + 1;
            if (reports <= 4)
                $display("PDPW16KD %m: read at %0t of address %0d, written on the same edge", $time, read_from);
        end
    endtask

    always @(posedge CLKW) begin
        write_time = $realtime;
        writes = CEW && {CSW2, CSW1, CSW0} == 3'b000 && byte_enable != 4'd0;
        written_address = write_address;
        if (read_time == write_time && reads && writes && read_from == written_address) begin
            spoiled_by_write = write_time;
            note;
        end
    end

    always @(posedge CLKR) begin
        read_time = $realtime;
        reads = CER && {CSR2, CSR1, CSR0} == 3'b000;
        read_from = read_address;
        if (write_time == read_time && reads && writes && read_from == written_address) begin
            spoiled_by_read = read_time;
            note;
        end
    end

    // write port, nine bits a byte enable
    always @(posedge CLKW) begin
        if (CEW && {CSW2, CSW1, CSW0} == 3'b000)
            for (b = 0; b < 4; b = b + 1)
                if (byte_enable[b])
                    memory[write_address][9*b +: 9] <= data_in[9*b +: 9];
    end

    // Read latch and output register. With GATE_OUTREG_WITH_CER the output
    // register also needs CER, the stricter reading of the data sheet.
    always @(posedge CLKR) begin
        if (CER && {CSR2, CSR1, CSR0} == 3'b000) begin
            latch <= memory[read_address];
            loaded <= $realtime;
        end
`ifdef GATE_OUTREG_WITH_CER
        if (OCER && CER)
`else
        if (OCER)
`endif
            out_reg <= latch_out;
    end

    // spoil a read of a collision
    assign latch_out = loaded == spoiled_by_write || loaded == spoiled_by_read ?
`ifdef VERILATOR
                       ~latch
`else
                       36'bx
`endif
                       : latch;

    // drive the pins
    assign data_out = REGMODE == "OUTREG" ? out_reg : latch_out;
    assign {DO35, DO34, DO33, DO32, DO31, DO30, DO29, DO28, DO27, DO26, DO25, DO24,
            DO23, DO22, DO21, DO20, DO19, DO18, DO17, DO16, DO15, DO14, DO13, DO12,
            DO11, DO10, DO9, DO8, DO7, DO6, DO5, DO4, DO3, DO2, DO1, DO0} = data_out;

endmodule
