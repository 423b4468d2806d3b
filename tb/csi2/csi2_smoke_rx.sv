// CSI-2 smoke test receiver

`timescale 1ps/1ps

module csi2_smoke_rx #(
    parameter int PORT = 0
) (
    input  logic [4:0] hs_pad,
    input  logic [4:0] hs_on,
    input  logic [4:0] lp_p,
    input  logic [4:0] lp_n,
    input  logic       enable_timing
);

    localparam real UI = 1684.0;
    string NAME;

    initial
        NAME = (PORT == 0) ? "port A" : (PORT == 1) ? "port B" : "planted stream";

    // Results read by the testbench
    int packets = 0;
    int bursts = 0;
    int ecc_errors = 0;
    int crc_errors = 0;
    int payload_errors = 0;
    int timing_errors = 0;
    int crc_checked = 0;
    int clock_starts = 0;
    int cut_packets = 0;
    int clock_stops = 0;
    logic [39:0] log [$];
    real         log_time [$];

    // Frames open on each virtual channel, as an SoC receiver sorts them. A
    // frame start on an open VC and any other packet on a VC with no open
    // frame are counted, and the clock lane leaving HS closes every VC.
    int  vc_start_open = 0;
    int  vc_closed = 0;
    bit  vc_open [4];

    function automatic void track(input logic [1:0] vc, input logic [5:0] data_type);
        if (data_type == 6'h00) begin
            if (vc_open[vc]) begin
                vc_start_open++;
                $display("%s: frame start on VC %0d, whose frame is open", NAME, vc);
            end
            vc_open[vc] = 1'b1;
        end else begin
            if (!vc_open[vc]) begin
                vc_closed++;
                $display("%s: packet of type %02h on VC %0d with no open frame", NAME, data_type, vc);
            end
            if (data_type == 6'h01)
                vc_open[vc] = 1'b0;
        end
    endfunction

    function automatic void close_all();
        for (int vc = 0; vc < 4; vc++)
            vc_open[vc] = 1'b0;
    endfunction

    real min_lpx = 1.0e9, min_prepare = 1.0e9, max_prepare = 0.0, min_prepare_zero = 1.0e9;
    real min_trail = 1.0e9, max_trail = 0.0, min_exit = 1.0e9;
    real clk_prepare = 0.0, clk_prepare_zero = 0.0, clk_trail = 0.0, clk_post = 0.0;

    // Header ECC as the syndrome of each set data bit
    function automatic logic [7:0] ecc_of(input logic [23:0] d);
        logic [5:0] column [24] = '{6'h07, 6'h0B, 6'h0D, 6'h0E, 6'h13, 6'h15, 6'h16, 6'h19,
                                    6'h1A, 6'h1C, 6'h23, 6'h25, 6'h26, 6'h29, 6'h2A, 6'h2C,
                                    6'h31, 6'h32, 6'h34, 6'h38, 6'h1F, 6'h2F, 6'h37, 6'h3B};
        logic [5:0] p;
        p = '0;
        for (int i = 0; i < 24; i++)
            if (d[i])
                p = p ^ column[i];
        return {2'b00, p};
    endfunction

    function automatic logic [15:0] crc_of(input logic [7:0] bytes [$], input int first, input int count);
        logic [15:0] crc;
        crc = 16'hFFFF;
        for (int k = 0; k < count; k++) begin
            logic [7:0] b;
            b = bytes[first + k];
            for (int i = 0; i < 8; i++) begin
                logic feedback;
                feedback = crc[0] ^ b[i];
                crc = {1'b0, crc[15:1]};
                if (feedback)
                    crc = crc ^ 16'h8408;
            end
        end
        return crc;
    endfunction

    // Per-lane deserializers on both clock edges
    logic [7:0] shift [4];
    logic       synced [4];
    int         nbits [4];
    logic [7:0] lane_bytes [4][$];
    real        byte_time [4][$];

    initial begin
        for (int lane = 0; lane < 4; lane++) begin
            shift[lane] = '0;
            synced[lane] = 1'b0;
            nbits[lane] = 0;
        end
    end

    // Flip one payload bit on lane 2 in the negative run to prove the checks
    bit negative;
    int flipped = 0;

    initial
        negative = $test$plusargs("negative");

    always @(hs_pad[4]) begin
        if (hs_on[4]) begin
            for (int lane = 0; lane < 4; lane++) begin
                if (hs_on[lane]) begin
                    logic bit_value;
                    bit_value = hs_pad[lane];
                    if (negative && lane == 2 && synced[lane] && lane_bytes[lane].size() == 40
                        && flipped == 0) begin
                        bit_value = !bit_value;
                        flipped = 1;
                    end
                    shift[lane] = {bit_value, shift[lane][7:1]};
                    if (!synced[lane]) begin
                        if (shift[lane] == 8'hB8) begin
                            synced[lane] = 1'b1;
                            nbits[lane] = 0;
                        end
                    end else begin
                        nbits[lane]++;
                        if (nbits[lane] == 8) begin
                            lane_bytes[lane].push_back(shift[lane]);
                            byte_time[lane].push_back($realtime);
                            nbits[lane] = 0;
                        end
                    end
                end
            end
        end
    end

    // LP and HS state times on data lane 0 and on the clock lane
    function automatic void note(input string what, inout real minimum, inout real maximum,
                                 input real value, input real low, input real high);
        if (value < minimum)
            minimum = value;
        if (value > maximum)
            maximum = value;
        if (enable_timing && (value < low || value > high)) begin
            timing_errors++;
            $display("%s: %s %0.1f ns outside %0.1f to %0.1f ns", NAME, what, value / 1000.0,
                     low / 1000.0, high / 1000.0);
        end
    endfunction

    real unused_max = 0.0, unused_min = 1.0e9;
    logic [2:0] data_state = 3'b011;
    logic [2:0] clock_state = 3'b011;
    real data_since = 0.0, clock_since = 0.0, lp00_start = 0.0, clock_lp00_start = 0.0;
    logic clock_waiting = 1'b0;

    always @(hs_on[0] or lp_p[0] or lp_n[0]) begin
        logic [2:0] now;
        real elapsed;
        now = hs_on[0] ? 3'b100 : {1'b0, lp_p[0], lp_n[0]};
        elapsed = $realtime - data_since;
        if (now != data_state) begin
            if (data_state == 3'b001)
                note("LPX", min_lpx, unused_max, elapsed, 50000.0, 1.0e9);
            if (data_state == 3'b011 && now == 3'b001 && bursts > 0)
                note("HS exit", min_exit, unused_max, elapsed, 100000.0, 1.0e9);
            if (now == 3'b000)
                lp00_start = $realtime;
            if (data_state == 3'b000 && now == 3'b100)
                note("HS prepare", min_prepare, max_prepare, elapsed, 40000.0 + 4 * UI,
                     85000.0 + 6 * UI);
            data_state = now;
            data_since = $realtime;
        end
    end

    always @(hs_on[4] or lp_p[4] or lp_n[4]) begin
        logic [2:0] now;
        real elapsed;
        now = hs_on[4] ? 3'b100 : {1'b0, lp_p[4], lp_n[4]};
        elapsed = $realtime - clock_since;
        if (now != clock_state) begin
            if (clock_state == 3'b001)
                note("clock LPX", min_lpx, unused_max, elapsed, 50000.0, 1.0e9);
            if (now == 3'b000)
                clock_lp00_start = $realtime;
            if (clock_state == 3'b100 && now != 3'b100)
                close_all();
            if (clock_state == 3'b100 && now == 3'b011) begin
                clock_stops++;
                clk_trail = $realtime - last_clock_edge;
                clk_post = last_clock_edge - data_stop;
                note("clock trail", unused_min, unused_max, $realtime - last_clock_edge, 60000.0, 105000.0 + 12 * UI);
                note("clock post", unused_min, unused_max, last_clock_edge - data_stop, 60000.0 + 52 * UI, 1.0e9);
            end
            if (clock_state == 3'b000 && now == 3'b100) begin
                clk_prepare = elapsed;
                clock_starts++;
                note("clock prepare", unused_min, unused_max, elapsed, 38000.0, 95000.0);
                clock_waiting = 1'b1;
            end
            clock_state = now;
            clock_since = $realtime;
        end
    end

    real last_clock_edge = 0.0, data_stop = 0.0;

    always @(hs_pad[4])
        if (hs_on[4])
            last_clock_edge = $realtime;

    always @(negedge hs_on[0])
        data_stop = $realtime;

    always @(posedge hs_pad[4]) begin
        if (clock_waiting) begin
            clock_waiting = 1'b0;
            clk_prepare_zero = $realtime - clock_lp00_start;
            note("clock prepare and zero", unused_min, unused_max, clk_prepare_zero, 300000.0, 1.0e9);
        end
    end

    // Close a burst once every data lane has left HS
    logic [3:0] lanes_hs;
    assign lanes_hs = hs_on[3:0];
    always @(negedge lanes_hs[0]) begin
        #1;
        if (lanes_hs == 4'b0000)
            finish_burst($realtime);
    end

    task automatic finish_burst(input real lp_time);
        logic [7:0] stream [$];
        real        stream_time [$];
        int         length, total, words;
        logic [23:0] header;
        logic [15:0] word_count, crc;

        bursts++;
        for (int k = 0; ; k++) begin
            int lane;
            int index;
            lane = k % 4;
            index = k / 4;
            if (index >= lane_bytes[lane].size())
                break;
            stream.push_back(lane_bytes[lane][index]);
            stream_time.push_back(byte_time[lane][index]);
        end

        if (stream.size() >= 4) begin
            header = {stream[2], stream[1], stream[0]};
            word_count = header[23:8];
            if (ecc_of(header) != stream[3]) begin
                ecc_errors++;
                $display("%s: ECC %02h, expected %02h", NAME, stream[3], ecc_of(header));
            end
            length = (header[5:0] >= 6'h10) ? 4 + word_count + 2 : 4;
            packets++;
            track(header[7:6], header[5:0]);

            if (header[5:0] >= 6'h10) begin
                logic [31:0] first_word;
                logic        consistent;
                consistent = 1'b1;
                if (stream.size() < length) begin
                    cut_packets++;
                    $display("%s: long packet cut at %0d of %0d bytes", NAME, stream.size(), length);
                end else begin
                    crc = crc_of(stream, 4, word_count);
                    crc_checked++;
                    if (crc != {stream[length-1], stream[length-2]}) begin
                        crc_errors++;
                        $display("%s: CRC %04h, expected %04h", NAME, {stream[length-1], stream[length-2]}, crc);
                    end
                    words = word_count / 4;
                    first_word = {stream[7], stream[6], stream[5], stream[4]};
                    for (int w = 0; w < words; w++) begin
                        logic [31:0] word;
                        word = {stream[4*w+7], stream[4*w+6], stream[4*w+5], stream[4*w+4]};
                        if (word != {first_word[31:16], 16'(w)})
                            consistent = 1'b0;
                    end
                    if (!consistent || first_word[31:30] != header[7:6]) begin
                        payload_errors++;
                        $display("%s: payload pattern broken in VC %0d", NAME, header[7:6]);
                    end
                end
                if (stream.size() >= length) begin
                    log.push_back({header[7:0], first_word[31:16], 16'(word_count)});
                    log_time.push_back(lp_time);
                end
            end else begin
                log.push_back({header[7:0], 16'h0000, word_count});
                log_time.push_back(lp_time);
            end

            // Trail of each lane from its last packet bit to LP-11
            total = stream.size() < length ? 0 : length;
            for (int lane = 0; lane < 4; lane++) begin
                int last_byte;
                last_byte = -1;
                for (int k = lane; k < total; k += 4)
                    last_byte = k;
                if (last_byte >= 0) begin
                    note("HS trail", min_trail, max_trail, lp_time - stream_time[last_byte] - UI / 2.0,
                         60000.0 + 4 * UI, 105000.0 + 12 * UI);
                end
            end

            // Prepare and zero up to the sync byte on lane 0
            if (lane_bytes[0].size() > 0)
                note("HS prepare and zero", min_prepare_zero, unused_max,
                     byte_time[0][0] - 16 * UI - lp00_start, 145000.0 + 10 * UI, 1.0e9);
        end

        for (int lane = 0; lane < 4; lane++) begin
            lane_bytes[lane].delete();
            byte_time[lane].delete();
            synced[lane] = 1'b0;
            shift[lane] = '0;
            nbits[lane] = 0;
        end
    endtask

endmodule
