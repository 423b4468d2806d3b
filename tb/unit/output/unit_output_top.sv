// Output path unit wrapper

module unit_output_top #(
    parameter int ACTIVE_LINES = 8
) (
    input  logic        clk_dec,
    input  logic        rst_dec,
    input  logic        clk_byte,
    input  logic        rst_byte,

    input  logic        line_tick,
    input  logic [1:0]  line_kind,
    input  logic        line_locked,
    input  logic        pix_valid,
    input  logic [7:0]  pix_y,
    input  logic [7:0]  pix_c,
    input  logic        status_signal,
    input  logic        status_line_lock,
    input  logic        status_carrier,
    input  logic [15:0] gain,
    input  logic [11:0] clamp,
    input  logic [10:0] stamp,
    input  logic [31:0] timestamp,

    input  logic        cfg_valid,
    input  logic        cfg_ch_enable,
    input  logic        cfg_embedded_enable,
    input  logic        cfg_pattern_enable,
    input  logic [1:0]  cfg_pattern_kind,

    output logic        wr_start,
    output logic [1:0]  wr_buffer,
    output logic [8:0]  wr_line,
    output logic        wr_valid,
    output logic [63:0] wr_data,
    output logic        rd_req_valid,
    input  logic        rd_req_ready,
    output logic [1:0]  rd_req_buffer,
    output logic [8:0]  rd_req_line,
    output logic        rd_req_half,
    input  logic        rd_valid,
    input  logic [63:0] rd_data,
    output logic        rd_ready,
    input  logic        store_ready,

    output logic        line_start,
    output logic [37:0] line_tag,
    output logic        line_valid,
    output logic [31:0] line_data,
    output logic        line_late,

    output logic        entry_valid,
    output logic [37:0] entry_tag,
    output logic        word_valid,
    output logic [31:0] word_data,
    input  logic        word_ready,
    input  logic        entry_done,
    output logic        crossing_ready,

    output logic [1:0]  stat_state,
    output logic        stat_relock,
    output logic        stat_flagged,
    output logic        stat_overrun,
    output logic        stat_underrun
);

    logic        write_start, cmd_valid, cmd_pair, cmd_bob;
    logic [1:0]  write_buffer, cmd_kind;
    logic [8:0]  write_line;
    logic [2:0]  cmd_op;
    logic [9:0]  cmd_line;
    logic [37:0] cmd_tag;
    logic [159:0] snapshot;
    logic        snapshot_load;

    ks_frame_timer #(
        .ACTIVE_LINES(ACTIVE_LINES)
    ) timer (
        .clk_dec(clk_dec), .rst_dec(rst_dec),
        .line_tick(line_tick), .line_kind(line_kind), .line_locked(line_locked),
        .store_ready(store_ready), .start_taken(line_start && line_tag[24] && line_tag[26]),
        .status_signal(status_signal), .status_line_lock(status_line_lock),
        .status_carrier(status_carrier), .gain(gain), .clamp(clamp), .stamp(stamp),
        .timestamp(timestamp),
        .cfg_valid(cfg_valid), .cfg_ch_enable(cfg_ch_enable), .cfg_embedded_enable(cfg_embedded_enable),
        .cfg_pattern_enable(cfg_pattern_enable), .cfg_pattern_kind(cfg_pattern_kind),
        .write_start(write_start), .write_buffer(write_buffer), .write_line(write_line),
        .cmd_valid(cmd_valid), .cmd_op(cmd_op), .cmd_line(cmd_line), .cmd_tag(cmd_tag),
        .cmd_kind(cmd_kind), .cmd_pair(cmd_pair), .cmd_bob(cmd_bob), .snapshot(snapshot),
        .snapshot_load(snapshot_load), .stat_state(stat_state), .stat_relock(stat_relock), .stat_flagged(stat_flagged)
    );

    ks_deinterlacer deinterlacer (
        .clk_dec(clk_dec), .rst_dec(rst_dec),
        .line_tick(line_tick), .pix_valid(pix_valid), .pix_y(pix_y), .pix_c(pix_c),
        .write_start(write_start), .write_buffer(write_buffer), .write_line(write_line),
        .cmd_valid(cmd_valid), .cmd_op(cmd_op), .cmd_line(cmd_line), .cmd_tag(cmd_tag),
        .cmd_kind(cmd_kind), .cmd_pair(cmd_pair), .cmd_bob(cmd_bob),
        .wr_start(wr_start), .wr_buffer(wr_buffer), .wr_line(wr_line),
        .wr_valid(wr_valid), .wr_data(wr_data),
        .rd_req_valid(rd_req_valid), .rd_req_ready(rd_req_ready),
        .rd_req_buffer(rd_req_buffer), .rd_req_line(rd_req_line), .rd_req_half(rd_req_half),
        .rd_valid(rd_valid), .rd_data(rd_data), .rd_ready(rd_ready),
        .store_ready(store_ready),
        .line_start(line_start), .line_tag(line_tag), .line_valid(line_valid),
        .line_data(line_data), .line_late(line_late)
    );

    ks_line_sram line_sram (
        .clk_dec(clk_dec), .rst_dec(rst_dec),
        .line_start(line_start), .line_tag(line_tag), .line_valid(line_valid),
        .line_data(line_data), .line_late(line_late), .snapshot(snapshot), .snapshot_load(snapshot_load),
        .stat_overrun(stat_overrun),
        .clk_byte(clk_byte), .rst_byte(rst_byte),
        .entry_valid(entry_valid), .entry_tag(entry_tag),
        .word_valid(word_valid), .word_data(word_data), .word_ready(word_ready),
        .entry_done(entry_done), .stat_underrun(stat_underrun), .crossing_ready(crossing_ready)
    );

endmodule
