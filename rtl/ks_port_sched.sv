// CSI-2 port scheduler

module ks_port_sched
    import ks_csi_pkg::*;
(
    input  logic         clk_byte,
    input  logic         rst_byte,

    input  logic         cfg_valid,
    input  logic [3:0]   cfg_ch_enable,
    input  logic [1:0]   cfg_port_enable,
    input  logic [3:0]   cfg_port_map,
    input  logic [1:0]   cfg_port_down,
    input  logic [7:0]   cfg_vc_map,
    input  logic [7:0]   cfg_vc_map_failover,
    input  logic [1:0]   port_running,

    input  logic [3:0]   entry_valid,
    input  logic [151:0] entry_tag,
    input  logic [3:0]   word_valid,
    input  logic [127:0] word_data,
    output logic [3:0]   word_ready,
    output logic [3:0]   entry_done,
    input  logic [3:0]   crossing_ready,

    output logic [1:0]   pkt_valid,
    input  logic [1:0]   pkt_ready,
    output logic [1:0]   pkt_long,
    output logic [15:0]  pkt_data_id,
    output logic [31:0]  pkt_field,
    input  logic [1:0]   pkt_done,
    output logic [1:0]   port_word_valid,
    output logic [63:0]  port_word_data,
    input  logic [1:0]   port_word_ready,

    output logic [3:0]   status_skipped,
    output logic [3:0]   status_frame_sent,
    output logic [3:0]   status_frame_dropped,
    output logic [3:0]   status_vc_dropped,
    output logic [1:0]   status_packet_sent,
    output logic [1:0]   status_packet_abandoned
);

    // Tag fields of each head entry
    logic [3:0]  has_embedded, has_line, frame_start, frame_end, flag_start, flag_end;
    logic [4:0]  reason [4];
    logic [15:0] frame_number [4];
    logic [43:0] stamp;

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            has_embedded[c] = entry_tag[38*c+26];
            has_line[c]     = entry_tag[38*c+25];
            frame_start[c]  = entry_tag[38*c+24];
            frame_end[c]    = entry_tag[38*c+23];
            flag_start[c]   = entry_tag[38*c+22];
            flag_end[c]     = entry_tag[38*c+21];
            reason[c]       = entry_tag[38*c+16 +: 5];
            frame_number[c] = entry_tag[38*c +: 16];
            stamp[11*c +: 11] = entry_tag[38*c+27 +: 11];
        end
    end

    // Pick the effective port and virtual channel of each channel and count
    // enabled channels per port
    logic [3:0] port_of, port_usable;
    logic [1:0] vc_of [4];
    logic [2:0] load [2];
    logic [1:0] link_up;

    assign link_up = cfg_port_enable & port_running;

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            case (cfg_port_down)
                2'b01:   begin port_of[c] = 1'b1; port_usable[c] = 1'b1; end
                2'b10:   begin port_of[c] = 1'b0; port_usable[c] = 1'b1; end
                2'b11:   begin port_of[c] = 1'b0; port_usable[c] = 1'b0; end
                default: begin port_of[c] = cfg_port_map[c]; port_usable[c] = 1'b1; end
            endcase
            vc_of[c] = cfg_port_down != 2'b00 ? cfg_vc_map_failover[2*c +: 2] : cfg_vc_map[2*c +: 2];
        end
        for (int p = 0; p < 2; p++) begin
            load[p] = '0;
            for (int c = 0; c < 4; c++)
                if (cfg_ch_enable[c] && port_usable[c] && port_of[c] == p[0])
                    load[p] = load[p] + 1'b1;
        end
    end

    // Per-channel frame state, fixed at each frame start. A frame holds its
    // virtual channel open on its port while frame_send is set.
    logic [3:0] decided, frame_send, frame_port;
    logic [1:0] frame_vc [4];
    logic [3:0] done_q, done_d, blank, ready, send, drop, granted, finish, cut;
    logic [3:0] closed_sent, decide, decimate, balance_request, balance_valid, balance_send;
    logic [3:0] would_send, vc_taken, opening, vc_shared, vc_shared_q;

    assign blank = done_q | done_d;
    assign entry_done = done_q;

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            ready[c] = cfg_valid && entry_valid[c] && !blank[c]
                    && (decided[c] || !frame_start[c]);
            send[c]  = ready[c] && frame_send[c] && link_up[frame_port[c]];
            drop[c]  = ready[c] && !send[c] && !granted[c];
            decimate[c] = load[port_of[c]] > 3'd2;
            balance_request[c] = cfg_valid && entry_valid[c] && !blank[c] && frame_start[c] && !decided[c]
                              && decimate[c];
            decide[c] = cfg_valid && entry_valid[c] && !blank[c] && frame_start[c] && !decided[c]
                     && (!decimate[c] || balance_valid[c]);
        end
    end

    // Pick the frames of a port that carries more than two channels. A
    // decimated frame start waits about twelve cycles for the registered
    // answer.
    ks_port_balance balance (
        .clk_byte(clk_byte),
        .rst_byte(rst_byte),
        .restart(crossing_ready != 4'hF),
        .request(balance_request),
        .decide(decide),
        .decimate(decimate),
        .stamp(stamp),
        .vc_dropped(status_vc_dropped),
        .vc_shared(vc_shared_q),
        .valid(balance_valid),
        .send(balance_send)
    );

    // Drop a frame whose virtual channel another channel's frame holds open
    // on the same port. Frame starts decided in the same cycle are taken
    // lowest channel first.
    always_comb begin
        opening   = '0;
        vc_shared = '0;
        for (int c = 0; c < 4; c++) begin
            would_send[c] = port_usable[c] && link_up[port_of[c]] && (!decimate[c] || balance_send[c]);
            vc_taken[c] = 1'b0;
            for (int k = 0; k < 4; k++) begin
                if (k != c && frame_send[k] && frame_port[k] == port_of[c] && frame_vc[k] == vc_of[c])
                    vc_taken[c] = 1'b1;
                if (k < c && opening[k] && port_of[k] == port_of[c] && vc_of[k] == vc_of[c])
                    vc_taken[c] = 1'b1;
            end
            opening[c] = decide[c] && would_send[c] && !vc_taken[c];

            // Mark a channel whose VC another enabled channel of its port shares
            for (int k = 0; k < 4; k++)
                if (k != c && cfg_ch_enable[k] && port_usable[k] && port_of[k] == port_of[c] && vc_of[k] == vc_of[c])
                    vc_shared[c] = 1'b1;
        end
    end

    always_ff @(posedge clk_byte)
        vc_shared_q <= vc_shared;

    always_ff @(posedge clk_byte) begin
        if (rst_byte) begin
            decided        <= '0;
            frame_send     <= '0;
            frame_port     <= '0;
            done_q         <= '0;
            done_d         <= '0;
            status_skipped <= '0;
            status_frame_sent <= '0;
            status_frame_dropped <= '0;
            status_vc_dropped <= '0;
            for (int c = 0; c < 4; c++)
                frame_vc[c] <= '0;
        end else begin
            done_d <= done_q;
            for (int c = 0; c < 4; c++) begin
                done_q[c]         <= drop[c] || finish[c];
                status_skipped[c] <= drop[c];
                status_vc_dropped[c] <= decide[c] && would_send[c] && vc_taken[c];

                // Give up the frame when its link goes down
                if (!link_up[frame_port[c]])
                    frame_send[c] <= 1'b0;

                // Decide a frame at its start entry, sent or not. The timer
                // has already applied the channel enable, so a frame in the
                // queue is sent even if the enable was cleared since.
                if (decide[c]) begin
                    decided[c]    <= 1'b1;
                    frame_port[c] <= port_of[c];
                    frame_vc[c]   <= vc_of[c];
                    frame_send[c] <= opening[c];
                end

                // Close the frame after its end entry, or for good once
                // one of its entries is dropped or cut
                if (drop[c] || finish[c]) begin
                    decided[c] <= 1'b0;
                    if (drop[c] || frame_end[c] || cut[c])
                        frame_send[c] <= 1'b0;
                end

                // Count a frame once, when its frame end entry is done
                status_frame_sent[c]    <= finish[c] && frame_end[c] && closed_sent[c];
                status_frame_dropped[c] <= frame_end[c] && (drop[c] || (finish[c] && !closed_sent[c]));
            end
        end
    end

    // Port engines: one whole entry at a time, round robin over channels
    logic [1:0] channel [2];
    logic [1:0] next_first [2];
    logic [1:0] busy, waiting, end_sent;
    logic [5:0] todo [2];
    logic [3:0] request [2];

    always_comb begin
        granted = '0;
        finish  = '0;
        cut     = '0;
        closed_sent = '0;
        for (int p = 0; p < 2; p++) begin
            if (busy[p]) begin
                granted[channel[p]] = 1'b1;
                closed_sent[channel[p]] = end_sent[p];
            end
            if (busy[p] && todo[p] == 0 && !waiting[p])
                finish[channel[p]] = 1'b1;
            if (busy[p] && !link_up[p])
                cut[channel[p]] = 1'b1;
            for (int c = 0; c < 4; c++)
                request[p][c] = send[c] && frame_port[c] == p[0] && !granted[c];
        end
    end

    for (genvar p = 0; p < 2; p++) begin : g_port
        logic [1:0] pick;
        logic       found;
        logic [5:0] first_todo;

        assign first_todo = todo[p] & -todo[p];

        always_comb begin
            found = 1'b0;
            pick  = next_first[p];
            for (int k = 0; k < 4; k++) begin
                if (!found && request[p][2'(next_first[p] + k)]) begin
                    found = 1'b1;
                    pick  = 2'(next_first[p] + k);
                end
            end
        end

        // A packet is whole when the port still runs in the cycle of its
        // pkt_done, the first cycle of its trail. A packet cut by the link
        // gets its pkt_done with the sequencer already off.
        always_ff @(posedge clk_byte) begin
            if (rst_byte) begin
                status_packet_sent[p]      <= 1'b0;
                status_packet_abandoned[p] <= 1'b0;
            end else begin
                status_packet_sent[p]      <= waiting[p] && pkt_done[p] && port_running[p];
                status_packet_abandoned[p] <= waiting[p] && pkt_done[p] && !port_running[p];
            end
        end

        always_ff @(posedge clk_byte) begin
            if (rst_byte) begin
                busy[p]       <= 1'b0;
                waiting[p]    <= 1'b0;
                end_sent[p]   <= 1'b0;
                todo[p]       <= '0;
                channel[p]    <= '0;
                next_first[p] <= '0;
            end else if (!busy[p]) begin
                end_sent[p] <= 1'b0;
                if (found) begin
                    busy[p]    <= 1'b1;
                    channel[p] <= pick;
                    todo[p]    <= {frame_end[pick], frame_end[pick] && flag_end[pick],
                                   has_line[pick], has_embedded[pick],
                                   frame_start[pick] && flag_start[pick], frame_start[pick]};
                end
            end else if (waiting[p]) begin
                if (pkt_done[p]) begin
                    waiting[p] <= 1'b0;
                    todo[p]    <= todo[p] & ~first_todo;
                    if (first_todo[5] && port_running[p])
                        end_sent[p] <= 1'b1;
                end
            end else if (todo[p] == 0) begin
                busy[p]       <= 1'b0;
                next_first[p] <= channel[p] + 1'b1;
            end else if (pkt_ready[p]) begin
                waiting[p] <= 1'b1;
            end else if (!link_up[p]) begin
                todo[p] <= '0;
            end
        end

        // Present the next packet of the entry
        logic [5:0]  data_type;
        logic [15:0] field;

        always_comb begin
            data_type = DT_FRAME_START;
            field     = frame_number[channel[p]];
            case (1'b1)
                first_todo[1], first_todo[4]: begin
                    data_type = DT_GENERIC;
                    field     = {11'd0, reason[channel[p]]};
                end
                first_todo[2]: begin
                    data_type = DT_EMBEDDED;
                    field     = EMBEDDED_BYTES;
                end
                first_todo[3]: begin
                    data_type = DT_YUV422;
                    field     = LINE_BYTES;
                end
                first_todo[5]:
                    data_type = DT_FRAME_END;
                default: ;
            endcase
        end

        assign pkt_valid[p]             = busy[p] && !waiting[p] && todo[p] != 0;
        assign pkt_long[p]              = first_todo[2] || first_todo[3];
        assign pkt_data_id[8*p +: 8]    = {frame_vc[channel[p]], data_type};
        assign pkt_field[16*p +: 16]    = field;
        assign port_word_valid[p]       = busy[p] && word_valid[channel[p]];
        assign port_word_data[32*p +: 32] = word_data[32*channel[p] +: 32];
    end

    always_comb begin
        word_ready = '0;
        for (int p = 0; p < 2; p++)
            if (busy[p])
                word_ready[channel[p]] = word_ready[channel[p]] | port_word_ready[p];
    end

endmodule
