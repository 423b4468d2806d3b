// CSI-2 constants and checks

package ks_csi_pkg;

    // data types
    localparam logic [5:0] DT_FRAME_START = 6'h00;
    localparam logic [5:0] DT_FRAME_END   = 6'h01;
    localparam logic [5:0] DT_GENERIC     = 6'h08;
    localparam logic [5:0] DT_EMBEDDED    = 6'h12;
    localparam logic [5:0] DT_YUV422      = 6'h1E;

    localparam logic [15:0] LINE_BYTES = 16'd2560;
    localparam logic [15:0] EMBEDDED_BYTES = 16'd20;
    localparam logic [7:0]  SYNC_BYTE  = 8'hB8;

    // D-PHY counts in byte cycles (13.468 ns) for 594 Mb/s
    localparam logic [15:0] T_INIT_DEFAULT        = 16'd10000;
    localparam logic [7:0]  T_LPX_DEFAULT         = 8'd5;
    localparam logic [7:0]  T_HS_PREPARE_DEFAULT  = 8'd5;
    localparam logic [7:0]  T_HS_ZERO_DEFAULT     = 8'd11;
    localparam logic [7:0]  T_HS_TRAIL_DEFAULT    = 8'd7;
    localparam logic [7:0]  T_HS_EXIT_DEFAULT     = 8'd10;
    localparam logic [7:0]  T_CLK_PREPARE_DEFAULT = 8'd5;
    localparam logic [7:0]  T_CLK_ZERO_DEFAULT    = 8'd23;
    localparam logic [7:0]  T_CLK_PRE_DEFAULT     = 8'd4;
    localparam logic [7:0]  T_CLK_POST_DEFAULT    = 8'd14;
    localparam logic [7:0]  T_CLK_TRAIL_DEFAULT   = 8'd6;

    // Header ECC over data identifier (bits 7:0) and word count (bits 23:8).
    // Parity bits 7 and 6 are zero.
    function automatic logic [7:0] header_ecc(input logic [23:0] d);
        logic [7:0] p;
        p[0] = d[0] ^ d[1] ^ d[2] ^ d[4] ^ d[5] ^ d[7] ^ d[10] ^ d[11] ^ d[13] ^ d[16]
             ^ d[20] ^ d[21] ^ d[22] ^ d[23];
        p[1] = d[0] ^ d[1] ^ d[3] ^ d[4] ^ d[6] ^ d[8] ^ d[10] ^ d[12] ^ d[14] ^ d[17]
             ^ d[20] ^ d[21] ^ d[22] ^ d[23];
        p[2] = d[0] ^ d[2] ^ d[3] ^ d[5] ^ d[6] ^ d[9] ^ d[11] ^ d[12] ^ d[15] ^ d[18]
             ^ d[20] ^ d[21] ^ d[22];
        p[3] = d[1] ^ d[2] ^ d[3] ^ d[7] ^ d[8] ^ d[9] ^ d[13] ^ d[14] ^ d[15] ^ d[19]
             ^ d[20] ^ d[21] ^ d[23];
        p[4] = d[4] ^ d[5] ^ d[6] ^ d[7] ^ d[8] ^ d[9] ^ d[16] ^ d[17] ^ d[18] ^ d[19]
             ^ d[20] ^ d[22] ^ d[23];
        p[5] = d[10] ^ d[11] ^ d[12] ^ d[13] ^ d[14] ^ d[15] ^ d[16] ^ d[17] ^ d[18] ^ d[19]
             ^ d[21] ^ d[22] ^ d[23];
        p[6] = 1'b0;
        p[7] = 1'b0;
        return p;
    endfunction

    // Payload CRC over four bytes, byte 0 in bits 7:0 first, each byte LSB
    // first. The register shifts right with the reflected polynomial 0x8408.
    function automatic logic [15:0] crc_word(input logic [15:0] crc, input logic [31:0] data);
        logic [15:0] c;
        c = crc;
        for (int i = 0; i < 32; i++) begin
            if (c[0] ^ data[i])
                c = (c >> 1) ^ 16'h8408;
            else
                c = c >> 1;
        end
        return c;
    endfunction

endpackage
