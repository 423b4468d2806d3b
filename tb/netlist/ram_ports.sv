// Block RAM models with vector ports

module ram_dual #(
    parameter WIDTH_A = 18,
    parameter WIDTH_B = 18,
    parameter MODE_A = "NORMAL",
    parameter MODE_B = "NORMAL"
) (
    input         clk,
    input         enable_a, write_a, enable_b, write_b,
    input  [13:0] address_a, address_b,
    input  [17:0] data_a, data_b,
    output [17:0] out_a, out_b
);

    DP16KD #(
        .DATA_WIDTH_A(WIDTH_A), .DATA_WIDTH_B(WIDTH_B), .WRITEMODE_A(MODE_A), .WRITEMODE_B(MODE_B),
        .RESETMODE("SYNC"), .GSR("DISABLED")
    ) ram (
        .CLKA(clk), .CEA(enable_a), .OCEA(1'b1), .WEA(write_a), .RSTA(1'b0),
        .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
        .CLKB(clk), .CEB(enable_b), .OCEB(1'b1), .WEB(write_b), .RSTB(1'b0),
        .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
        .ADA0(address_a[0]), .ADA1(address_a[1]), .ADA2(address_a[2]), .ADA3(address_a[3]), .ADA4(address_a[4]), .ADA5(address_a[5]),
        .ADA6(address_a[6]), .ADA7(address_a[7]), .ADA8(address_a[8]), .ADA9(address_a[9]), .ADA10(address_a[10]), .ADA11(address_a[11]),
        .ADA12(address_a[12]), .ADA13(address_a[13]),
        .ADB0(address_b[0]), .ADB1(address_b[1]), .ADB2(address_b[2]), .ADB3(address_b[3]), .ADB4(address_b[4]), .ADB5(address_b[5]),
        .ADB6(address_b[6]), .ADB7(address_b[7]), .ADB8(address_b[8]), .ADB9(address_b[9]), .ADB10(address_b[10]), .ADB11(address_b[11]),
        .ADB12(address_b[12]), .ADB13(address_b[13]),
        .DIA0(data_a[0]), .DIA1(data_a[1]), .DIA2(data_a[2]), .DIA3(data_a[3]), .DIA4(data_a[4]), .DIA5(data_a[5]),
        .DIA6(data_a[6]), .DIA7(data_a[7]), .DIA8(data_a[8]), .DIA9(data_a[9]), .DIA10(data_a[10]), .DIA11(data_a[11]),
        .DIA12(data_a[12]), .DIA13(data_a[13]), .DIA14(data_a[14]), .DIA15(data_a[15]), .DIA16(data_a[16]), .DIA17(data_a[17]),
        .DIB0(data_b[0]), .DIB1(data_b[1]), .DIB2(data_b[2]), .DIB3(data_b[3]), .DIB4(data_b[4]), .DIB5(data_b[5]),
        .DIB6(data_b[6]), .DIB7(data_b[7]), .DIB8(data_b[8]), .DIB9(data_b[9]), .DIB10(data_b[10]), .DIB11(data_b[11]),
        .DIB12(data_b[12]), .DIB13(data_b[13]), .DIB14(data_b[14]), .DIB15(data_b[15]), .DIB16(data_b[16]), .DIB17(data_b[17]),
        .DOA0(out_a[0]), .DOA1(out_a[1]), .DOA2(out_a[2]), .DOA3(out_a[3]), .DOA4(out_a[4]), .DOA5(out_a[5]),
        .DOA6(out_a[6]), .DOA7(out_a[7]), .DOA8(out_a[8]), .DOA9(out_a[9]), .DOA10(out_a[10]), .DOA11(out_a[11]),
        .DOA12(out_a[12]), .DOA13(out_a[13]), .DOA14(out_a[14]), .DOA15(out_a[15]), .DOA16(out_a[16]), .DOA17(out_a[17]),
        .DOB0(out_b[0]), .DOB1(out_b[1]), .DOB2(out_b[2]), .DOB3(out_b[3]), .DOB4(out_b[4]), .DOB5(out_b[5]),
        .DOB6(out_b[6]), .DOB7(out_b[7]), .DOB8(out_b[8]), .DOB9(out_b[9]), .DOB10(out_b[10]), .DOB11(out_b[11]),
        .DOB12(out_b[12]), .DOB13(out_b[13]), .DOB14(out_b[14]), .DOB15(out_b[15]), .DOB16(out_b[16]), .DOB17(out_b[17])
    );

endmodule

module ram_simple #(
    parameter REGMODE = "NOREG"
) (
    input         clk,
    input         write, read, output_enable,
    input  [8:0]  write_address, read_address,
    input  [3:0]  byte_enable,
    input  [35:0] data,
    output [35:0] out
);

    PDPW16KD #(.REGMODE(REGMODE), .RESETMODE("SYNC"), .GSR("DISABLED")) ram (
        .CLKW(clk), .CEW(write), .CSW2(1'b0), .CSW1(1'b0), .CSW0(1'b0),
        .BE0(byte_enable[0]), .BE1(byte_enable[1]), .BE2(byte_enable[2]), .BE3(byte_enable[3]),
        .CLKR(clk), .CER(read), .OCER(output_enable), .RST(1'b0), .CSR2(1'b0), .CSR1(1'b0), .CSR0(1'b0),
        .ADW0(write_address[0]), .ADW1(write_address[1]), .ADW2(write_address[2]), .ADW3(write_address[3]), .ADW4(write_address[4]), .ADW5(write_address[5]),
        .ADW6(write_address[6]), .ADW7(write_address[7]), .ADW8(write_address[8]),
        .ADR0(1'b0), .ADR1(1'b0), .ADR2(1'b0), .ADR3(1'b0), .ADR4(1'b0), .ADR5(read_address[0]),
        .ADR6(read_address[1]), .ADR7(read_address[2]), .ADR8(read_address[3]), .ADR9(read_address[4]), .ADR10(read_address[5]), .ADR11(read_address[6]),
        .ADR12(read_address[7]), .ADR13(read_address[8]),
        .DI0(data[0]), .DI1(data[1]), .DI2(data[2]), .DI3(data[3]), .DI4(data[4]), .DI5(data[5]),
        .DI6(data[6]), .DI7(data[7]), .DI8(data[8]), .DI9(data[9]), .DI10(data[10]), .DI11(data[11]),
        .DI12(data[12]), .DI13(data[13]), .DI14(data[14]), .DI15(data[15]), .DI16(data[16]), .DI17(data[17]),
        .DI18(data[18]), .DI19(data[19]), .DI20(data[20]), .DI21(data[21]), .DI22(data[22]), .DI23(data[23]),
        .DI24(data[24]), .DI25(data[25]), .DI26(data[26]), .DI27(data[27]), .DI28(data[28]), .DI29(data[29]),
        .DI30(data[30]), .DI31(data[31]), .DI32(data[32]), .DI33(data[33]), .DI34(data[34]), .DI35(data[35]),
        .DO0(out[0]), .DO1(out[1]), .DO2(out[2]), .DO3(out[3]), .DO4(out[4]), .DO5(out[5]),
        .DO6(out[6]), .DO7(out[7]), .DO8(out[8]), .DO9(out[9]), .DO10(out[10]), .DO11(out[11]),
        .DO12(out[12]), .DO13(out[13]), .DO14(out[14]), .DO15(out[15]), .DO16(out[16]), .DO17(out[17]),
        .DO18(out[18]), .DO19(out[19]), .DO20(out[20]), .DO21(out[21]), .DO22(out[22]), .DO23(out[23]),
        .DO24(out[24]), .DO25(out[25]), .DO26(out[26]), .DO27(out[27]), .DO28(out[28]), .DO29(out[29]),
        .DO30(out[30]), .DO31(out[31]), .DO32(out[32]), .DO33(out[33]), .DO34(out[34]), .DO35(out[35])
    );

endmodule
