// Register file

module ks_regfile
    import ks_csi_pkg::*;
#(
    parameter logic [1:0] ADDRESS_STRAP = 2'b00,
    parameter int POINTER_BITS = 7,
    parameter logic [31:0] SOURCE_ID = 32'h0
) (
    input  logic        clk_ref,
    input  logic        rst_ref,

    input  logic        reg_write,
    input  logic        reg_commit,
    input  logic        reg_read,
    input  logic [15:0] reg_address,
    input  logic [7:0]  reg_write_data,
    output logic [7:0]  reg_read_data,

    input  logic [2:0]  status_lock,
    input  logic [4:0]  status_reset,
    input  logic        status_sdram_ready,
    input  logic [3:0]  status_line_lock,
    input  logic [3:0]  status_carrier,
    input  logic [3:0]  status_signal,
    input  logic [7:0]  status_state,
    input  logic [1:0]  status_port_running,
    input  logic [1:0]  status_port_idle,
    input  logic [31:0] timestamp,
    output logic        mem_test_start,
    input  logic [108:0] mem_test_result,
    input  logic [195:0] adc_word,
    input  logic        adc_load,

    input  logic [4*POINTER_BITS-1:0]   event_relock,
    input  logic [4*POINTER_BITS-1:0]   event_no_signal,
    input  logic [4*POINTER_BITS-1:0]   event_overrun,
    input  logic [4*POINTER_BITS-1:0]   event_underrun,
    input  logic [4*POINTER_BITS-1:0]   event_store_error,
    input  logic [4*POINTER_BITS-1:0]   event_frame_sent,
    input  logic [4*POINTER_BITS-1:0]   event_frame_dropped,
    input  logic [2*POINTER_BITS-1:0]   event_packet_sent,
    input  logic [2*POINTER_BITS-1:0]   event_packet_abandoned,
    input  logic [2*POINTER_BITS-1:0]   event_port_underrun,
    input  logic [2*POINTER_BITS-1:0]   event_gearbox_overflow,
    input  logic [2*POINTER_BITS-1:0]   event_gearbox_underflow,
    input  logic [4*POINTER_BITS-1:0]   event_vc_drop,

    output logic [4:0]  soft_reset,
    output logic [3:0]  cfg_ch_enable,
    output logic [3:0]  cfg_pattern_enable,
    output logic [7:0]  cfg_pattern_kind,
    output logic [3:0]  cfg_embedded_enable,
    output logic [1:0]  cfg_port_enable,
    output logic [3:0]  cfg_port_map,
    output logic [1:0]  cfg_port_down,
    output logic [7:0]  cfg_vc_map,
    output logic [7:0]  cfg_vc_map_failover,
    output logic [15:0] cfg_t_init,
    output logic [7:0]  cfg_t_lpx,
    output logic [7:0]  cfg_t_hs_prepare,
    output logic [7:0]  cfg_t_hs_zero,
    output logic [7:0]  cfg_t_hs_trail,
    output logic [7:0]  cfg_t_hs_exit,
    output logic [7:0]  cfg_t_clk_prepare,
    output logic [7:0]  cfg_t_clk_zero,
    output logic [7:0]  cfg_t_clk_pre,
    output logic [7:0]  cfg_t_clk_post,
    output logic [7:0]  cfg_t_clk_trail,
    output logic        irq
);

    localparam int KINDS = 7;
    localparam int VC_DROPS = 4 * KINDS + 4;
    localparam int COUNTERS = VC_DROPS + 4;

    // Gather the Gray event pointers: channel counters kind by kind, then
    // the port counters and the VC drops. Each comes from the status
    // crossing, already synchronized to ref.
    logic [COUNTERS-1:0][POINTER_BITS-1:0] pointer;
    logic [COUNTERS-1:0] fill_kind, store_kind, drop_kind;

    always_comb begin
        fill_kind = '0;
        store_kind = '0;
        drop_kind = '0;
        for (int c = 0; c < 4; c++) begin
            pointer[c*KINDS + 0] = event_relock[c*POINTER_BITS +: POINTER_BITS];
            pointer[c*KINDS + 1] = event_no_signal[c*POINTER_BITS +: POINTER_BITS];
            pointer[c*KINDS + 2] = event_overrun[c*POINTER_BITS +: POINTER_BITS];
            pointer[c*KINDS + 3] = event_underrun[c*POINTER_BITS +: POINTER_BITS];
            pointer[c*KINDS + 4] = event_store_error[c*POINTER_BITS +: POINTER_BITS];
            pointer[c*KINDS + 5] = event_frame_sent[c*POINTER_BITS +: POINTER_BITS];
            pointer[c*KINDS + 6] = event_frame_dropped[c*POINTER_BITS +: POINTER_BITS];
            fill_kind[c*KINDS + 2] = 1'b1;
            fill_kind[c*KINDS + 3] = 1'b1;
            store_kind[c*KINDS + 4] = 1'b1;
            drop_kind[c*KINDS + 6] = 1'b1;
        end
        for (int p = 0; p < 2; p++) begin
            pointer[4*KINDS + p] = event_packet_sent[p*POINTER_BITS +: POINTER_BITS];
            pointer[4*KINDS + 2 + p] = event_packet_abandoned[p*POINTER_BITS +: POINTER_BITS];
        end
        for (int c = 0; c < 4; c++)
            pointer[VC_DROPS + c] = event_vc_drop[c*POINTER_BITS +: POINTER_BITS];
    end

    function automatic logic [POINTER_BITS-1:0] from_gray(input logic [POINTER_BITS-1:0] gray);
        logic [POINTER_BITS-1:0] value;
        value[POINTER_BITS-1] = gray[POINTER_BITS-1];
        for (int i = POINTER_BITS - 2; i >= 0; i--)
            value[i] = value[i+1] ^ gray[i];
        return value;
    endfunction

    // decode the counter address: 0x0100 + 0x20 c + 4 (k + 1), 0x0200 + 0x10 p + 4 (k + 1), 0x0300 + 4 c
    logic counter_hit;
    logic [5:0] counter_index;
    logic [1:0] counter_byte;

    always_comb begin
        counter_hit = 1'b0;
        counter_index = '0;
        counter_byte = reg_address[1:0];
        if (reg_address[15:7] == 9'h002 && reg_address[4:2] != 3'd0) begin
            counter_hit = 1'b1;
            counter_index = {1'b0, reg_address[6:5], 3'b000} - 6'(reg_address[6:5]) + 6'(reg_address[4:2]) - 6'd1;
        end else if (reg_address[15:5] == 11'h010 && (reg_address[3:2] == 2'd1 || reg_address[3:2] == 2'd2)) begin
            counter_hit = 1'b1;
            counter_index = 6'(4 * KINDS) + {4'b0000, reg_address[3], reg_address[4]};
        end else if (reg_address[15:4] == 12'h030) begin
            counter_hit = 1'b1;
            counter_index = 6'(VC_DROPS) + {4'b0000, reg_address[3:2]};
        end
    end

    // Counters live in a RAM that a sweep visits one entry per cycle. A
    // visit adds the steps that the counter's event pointer has made since
    // the pointer value kept at its last visit. A register read takes the
    // next visit slot, so the value read is exact. The testbench preloads
    // this RAM to reach saturation, hence the Verilator access pragma.
    logic [31:0] counter_ram [COUNTERS] /*verilator public_flat_rw*/;
    logic [31:0] ram_q, old_value, new_value, last_new;
    // Packed, so that synthesis keeps them as registers and does not build a
    // RAM with a write port per counter.
    logic [COUNTERS-1:0][POINTER_BITS-1:0] seen;
    logic [POINTER_BITS-1:0] b_now, b_seen, delta;
    logic [COUNTERS-1:0] clear_flag;
    logic [5:0] sweep, visit_index, b_index;
    logic b_clear, b_forward, b_fetch;
    logic fetch_now;
    logic [COUNTERS-1:0] clear_pending, clear_now;
    logic [32:0] sum;

    // shadow for coherent multi-byte reads
    logic [31:0] shadow;
    logic [5:0] shadow_index;
    logic shadow_valid;

    // Hold counter clears until the stop
    always_ff @(posedge clk_ref) begin
        if (rst_ref || reg_commit)
            clear_pending <= '0;
        else if (reg_write && counter_hit)
            clear_pending[counter_index] <= 1'b1;
    end

    assign clear_now = reg_commit ? clear_pending : '0;

    // pick the visit
    assign fetch_now = reg_read && counter_hit &&
                       (counter_byte == 2'd0 || !shadow_valid || shadow_index != counter_index);
    assign visit_index = fetch_now ? counter_index : sweep;

    always_ff @(posedge clk_ref) begin
        if (rst_ref)
            sweep <= '0;
        else if (!fetch_now)
            sweep <= (sweep == 6'(COUNTERS - 1)) ? 6'd0 : sweep + 6'd1;
    end

    // Keep each pointer as of the last visit or clear. During a ref reset
    // the pointers are followed on every cycle, so counting starts exactly
    // at the end of the reset.
    always_ff @(posedge clk_ref) begin
        for (int i = 0; i < COUNTERS; i++) begin
            if (rst_ref || visit_index == 6'(i) || clear_now[i])
                seen[i] <= pointer[i];
        end
    end

    // Every counter starts with its clear flag set, so the RAM needs no reset.
    always_ff @(posedge clk_ref) begin
        for (int i = 0; i < COUNTERS; i++) begin
            if (rst_ref)
                clear_flag[i] <= 1'b1;
            else if (clear_now[i])
                clear_flag[i] <= visit_index != 6'(i);
            else if (visit_index == 6'(i))
                clear_flag[i] <= 1'b0;
        end
    end

    // Forward the value written in this cycle when the next visit reads the
    // same entry, because the RAM returns the old word on such a collision.
    always_ff @(posedge clk_ref) begin
        ram_q <= counter_ram[visit_index];
        b_index <= visit_index;
        b_forward <= visit_index == b_index;
        b_fetch <= fetch_now && !rst_ref;
        b_now <= pointer[visit_index];
        if (clear_now[visit_index]) begin
            b_seen <= pointer[visit_index];
            b_clear <= 1'b1;
        end else begin
            b_seen <= seen[visit_index];
            b_clear <= clear_flag[visit_index];
        end
    end

    assign delta = from_gray(b_now) - from_gray(b_seen);
    assign old_value = b_forward ? last_new : ram_q;
    assign sum = {1'b0, old_value} + 33'(delta);
    assign new_value = b_clear ? 32'(delta) : (sum[32] ? 32'hFFFF_FFFF : sum[31:0]);

    always_ff @(posedge clk_ref) begin
        counter_ram[b_index] <= new_value;
        last_new <= new_value;
    end

    always_ff @(posedge clk_ref) begin
        if (rst_ref) begin
            shadow <= '0;
            shadow_index <= '0;
            shadow_valid <= 1'b0;
        end else if (clear_now[shadow_index]) begin
            shadow_valid <= 1'b0;
        end else if (b_fetch) begin
            shadow <= new_value;
            shadow_index <= b_index;
            shadow_valid <= 1'b1;
        end
    end

    // Timestamp shadow, copied by a read of 0x0044 only. That read returns
    // the top byte straight from the held word, so the shadow keeps the rest.
    logic [23:0] timestamp_shadow;

    always_ff @(posedge clk_ref) begin
        if (rst_ref)
            timestamp_shadow <= '0;
        else if (reg_read && reg_address == 16'h0044)
            timestamp_shadow <= timestamp[23:0];
    end

    // SDRAM test start, sent at the stop of its transfer
    logic test_start_pending;

    always_ff @(posedge clk_ref) begin
        if (rst_ref || reg_commit)
            test_start_pending <= 1'b0;
        else if (reg_write && reg_address == 16'h0050 && reg_write_data[0])
            test_start_pending <= 1'b1;
    end

    always_ff @(posedge clk_ref) begin
        if (rst_ref)
            mem_test_start <= 1'b0;
        else
            mem_test_start <= reg_commit && test_start_pending;
    end

    // SDRAM test result shadow, copied by a read of 0x0051, which returns
    // the status byte itself
    logic [101:0] test_shadow;
    logic [7:0]   test_byte [16];

    always_ff @(posedge clk_ref) begin
        if (rst_ref)
            test_shadow <= '0;
        else if (reg_read && reg_address == 16'h0051)
            test_shadow <= mem_test_result[101:0];
    end

    always_comb begin
        test_byte[0] = 8'h00;
        test_byte[1] = {1'b0, mem_test_result[108:102]};
        test_byte[2] = test_shadow[101:94];
        test_byte[3] = test_shadow[93:86];
        test_byte[4] = 8'h00;
        test_byte[5] = {2'b00, test_shadow[85:80]};
        test_byte[6] = test_shadow[79:72];
        test_byte[7] = test_shadow[71:64];
        for (int i = 0; i < 8; i++)
            test_byte[8 + i] = test_shadow[63 - 8*i -: 8];
    end
    // ADC input check sets, channel c at 0x0400 + 0x10 c
    localparam logic [48:0] ADC_EMPTY = {9'h000, 10'h000, 10'h000, 10'h3FF, 10'h000};

    function automatic logic [48:0] adc_merge(input logic [48:0] a, input logic [48:0] b);
        adc_merge[48:40] = a[48:40] | b[48:40];
        adc_merge[39:30] = a[39:30] | b[39:30];
        adc_merge[29:20] = a[29:20] | b[29:20];
        adc_merge[19:10] = a[19:10] < b[19:10] ? a[19:10] : b[19:10];
        adc_merge[9:0] = a[9:0] > b[9:0] ? a[9:0] : b[9:0];
    endfunction

    logic [48:0] adc_set [4], adc_shadow [4];
    logic adc_hit;
    logic [1:0] adc_channel;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [48:0] adc_read_set, adc_read_shadow;
    /* verilator lint_on UNUSEDSIGNAL */

    assign adc_hit = reg_address[15:6] == 10'h010;
    assign adc_channel = reg_address[5:4];
    assign adc_read_set = adc_set[adc_channel];
    assign adc_read_shadow = adc_shadow[adc_channel];

    // Move the set at a read of offset 0x00. A round loaded in the same
    // cycle starts the new set, so it is in the next read and no other.
    always_ff @(posedge clk_ref) begin
        for (int c = 0; c < 4; c++) begin
            if (rst_ref) begin
                adc_set[c] <= ADC_EMPTY;
                adc_shadow[c] <= ADC_EMPTY;
            end else if (reg_read && adc_hit && reg_address[3:0] == 4'd0 && adc_channel == 2'(c)) begin
                adc_shadow[c] <= adc_set[c];
                adc_set[c] <= adc_load ? adc_word[49*c +: 49] : ADC_EMPTY;
            end else if (adc_load) begin
                adc_set[c] <= adc_merge(adc_set[c], adc_word[49*c +: 49]);
            end
        end
    end

    // Keep the build's identity as a named wire, so the flow can read it
    // back from the netlist.
    (* keep *) logic [31:0] source_id_word;

    assign source_id_word = SOURCE_ID;

    // D-PHY count limits, byte i for register 0x0032 + i. They are flat
    // vectors because Icarus takes no packed array parameters.
    localparam int COUNTS = 10;
    localparam logic [15:0] T_INIT_MIN = 16'd7426;
    localparam logic [8*COUNTS-1:0] COUNT_MIN = {
        8'd5, 8'd12, 8'd2, 8'd19, 8'd4, 8'd8, 8'd6, 8'd9, 8'd4, 8'd4};
    localparam logic [8*COUNTS-1:0] COUNT_MAX = {
        8'd9, 8'd255, 8'd255, 8'd255, 8'd6, 8'd55, 8'd8, 8'd55, 8'd6, 8'd55};
    localparam logic [8*COUNTS-1:0] COUNT_DEFAULT = {
        T_CLK_TRAIL_DEFAULT, T_CLK_POST_DEFAULT, T_CLK_PRE_DEFAULT, T_CLK_ZERO_DEFAULT,
        T_CLK_PREPARE_DEFAULT, T_HS_EXIT_DEFAULT, T_HS_TRAIL_DEFAULT, T_HS_ZERO_DEFAULT,
        T_HS_PREPARE_DEFAULT, T_LPX_DEFAULT};

    // Settings are written into a pending copy and all take effect at the
    // stop, so no unit ever sees part of one transfer.
    logic [4:0]  pending_soft_reset;
    logic [3:0]  pending_ch_enable, pending_pattern_enable, pending_port_map;
    logic [3:0]  pending_embedded_enable;
    logic [7:0]  pending_pattern_kind, pending_irq_enable;
    logic [7:0]  pending_vc_map, pending_vc_map_failover;
    logic [3:0]  pending_irq_vc_enable, irq_vc_status, irq_vc_enable, irq_vc_clear;
    logic [1:0]  pending_port_enable, pending_port_down;
    logic [15:0] pending_t_init, limited_t_init;
    logic [COUNTS-1:0][7:0] pending_count, limited_count, count;
    logic [7:0]  irq_status, irq_enable, irq_clear;
    logic [5:0]  port_errors, errors_clear;
    logic [2:0]  lock_was;
    logic [3:0]  line_lock_was, signal_was;
    logic        count_hit;
    logic [3:0]  count_index;

    assign count_hit = reg_address[15:4] == 12'h003 && reg_address[3:0] >= 4'h2 && reg_address[3:0] <= 4'hB;
    assign count_index = reg_address[3:0] - 4'd2;

    // clamp the counts
    always_comb begin
        limited_t_init = pending_t_init < T_INIT_MIN ? T_INIT_MIN : pending_t_init;
        for (int i = 0; i < COUNTS; i++) begin
            if (pending_count[i] < COUNT_MIN[8*i +: 8])
                limited_count[i] = COUNT_MIN[8*i +: 8];
            else if (pending_count[i] > COUNT_MAX[8*i +: 8])
                limited_count[i] = COUNT_MAX[8*i +: 8];
            else
                limited_count[i] = pending_count[i];
        end
    end

    // collect the writes of a transfer
    always_ff @(posedge clk_ref) begin
        if (rst_ref) begin
            pending_soft_reset <= '0;
            pending_ch_enable <= 4'hF;
            pending_pattern_enable <= '0;
            pending_pattern_kind <= '0;
            pending_embedded_enable <= 4'hF;
            pending_port_enable <= '0;
            pending_port_map <= 4'b1100;
            pending_port_down <= '0;
            pending_vc_map <= 8'hE4;
            pending_vc_map_failover <= 8'hE4;
            pending_t_init <= T_INIT_DEFAULT;
            pending_count <= COUNT_DEFAULT;
            pending_irq_enable <= '0;
            pending_irq_vc_enable <= '0;
            irq_clear <= '0;
            irq_vc_clear <= '0;
            errors_clear <= '0;
        end else if (reg_write) begin
            case (reg_address)
                16'h0012: pending_soft_reset <= reg_write_data[4:0];
                16'h0020: pending_ch_enable <= reg_write_data[3:0];
                16'h0021: pending_pattern_enable <= reg_write_data[3:0];
                16'h0022: pending_pattern_kind <= reg_write_data;
                16'h0023: pending_port_enable <= reg_write_data[1:0];
                16'h0024: pending_port_map <= reg_write_data[3:0];
                16'h0025: pending_port_down <= reg_write_data[1:0];
                16'h0026: pending_embedded_enable <= reg_write_data[3:0];
                16'h0027: pending_vc_map <= reg_write_data;
                16'h0028: pending_vc_map_failover <= reg_write_data;
                16'h0030: pending_t_init[15:8] <= reg_write_data;
                16'h0031: pending_t_init[7:0] <= reg_write_data;
                16'h0040: irq_clear <= irq_clear | reg_write_data;
                16'h0041: pending_irq_enable <= reg_write_data;
                16'h0042: irq_vc_clear <= irq_vc_clear | reg_write_data[3:0];
                16'h0043: pending_irq_vc_enable <= reg_write_data[3:0];
                16'h0201: errors_clear[2:0] <= errors_clear[2:0] | reg_write_data[2:0];
                16'h0211: errors_clear[5:3] <= errors_clear[5:3] | reg_write_data[2:0];
                default: ;
            endcase
            if (count_hit)
                pending_count[count_index] <= reg_write_data;
        end else if (reg_commit) begin
            // Keep the pending copy equal to the values in use, so a
            // transfer that writes one byte of t_init keeps the other.
            pending_t_init <= limited_t_init;
            pending_count <= limited_count;
            irq_clear <= '0;
            irq_vc_clear <= '0;
            errors_clear <= '0;
        end
    end

    // apply them at the stop
    always_ff @(posedge clk_ref) begin
        if (rst_ref) begin
            soft_reset <= '0;
            cfg_ch_enable <= 4'hF;
            cfg_pattern_enable <= '0;
            cfg_pattern_kind <= '0;
            cfg_embedded_enable <= 4'hF;
            cfg_port_enable <= '0;
            cfg_port_map <= 4'b1100;
            cfg_port_down <= '0;
            cfg_vc_map <= 8'hE4;
            cfg_vc_map_failover <= 8'hE4;
            cfg_t_init <= T_INIT_DEFAULT;
            count <= COUNT_DEFAULT;
            irq_enable <= '0;
            irq_vc_enable <= '0;
        end else if (reg_commit) begin
            soft_reset <= pending_soft_reset;
            cfg_ch_enable <= pending_ch_enable;
            cfg_pattern_enable <= pending_pattern_enable;
            cfg_pattern_kind <= pending_pattern_kind;
            cfg_embedded_enable <= pending_embedded_enable;
            cfg_port_enable <= pending_port_enable;
            cfg_port_map <= pending_port_map;
            cfg_port_down <= pending_port_down;
            cfg_vc_map <= pending_vc_map;
            cfg_vc_map_failover <= pending_vc_map_failover;
            cfg_t_init <= limited_t_init;
            count <= limited_count;
            irq_enable <= pending_irq_enable;
            irq_vc_enable <= pending_irq_vc_enable;
        end
    end

    assign cfg_t_lpx = count[0];
    assign cfg_t_hs_prepare = count[1];
    assign cfg_t_hs_zero = count[2];
    assign cfg_t_hs_trail = count[3];
    assign cfg_t_hs_exit = count[4];
    assign cfg_t_clk_prepare = count[5];
    assign cfg_t_clk_zero = count[6];
    assign cfg_t_clk_pre = count[7];
    assign cfg_t_clk_post = count[8];
    assign cfg_t_clk_trail = count[9];

    // Port error events step Gray pointers like the counters do, and any
    // step seen in a ref cycle sets the sticky bit.
    logic [6*POINTER_BITS-1:0] error_pointer, error_pointer_was;
    logic [5:0] error_step, error_set;

    assign error_pointer = {event_gearbox_underflow, event_gearbox_overflow, event_port_underrun};

    always_ff @(posedge clk_ref)
        error_pointer_was <= error_pointer;

    always_comb begin
        for (int i = 0; i < 6; i++)
            error_step[i] = error_pointer[i*POINTER_BITS +: POINTER_BITS]
                         != error_pointer_was[i*POINTER_BITS +: POINTER_BITS];
    end

    // bits 2:0 port A, 5:3 port B, each underrun, overflow, underflow
    assign error_set = {error_step[5], error_step[3], error_step[1], error_step[4], error_step[2], error_step[0]};

    always_ff @(posedge clk_ref) begin
        if (rst_ref)
            port_errors <= '0;
        else if (reg_commit)
            port_errors <= (port_errors & ~errors_clear) | error_set;
        else
            port_errors <= port_errors | error_set;
    end

    // interrupt sources
    logic [7:0] irq_set;
    logic [3:0] irq_vc_set;

    always_comb begin
        irq_set = '0;
        irq_set[0] = status_lock != lock_was;
        irq_set[1] = status_line_lock != line_lock_was;
        irq_set[2] = status_signal != signal_was;
        irq_set[3] = delta != 0 && fill_kind[b_index];
        irq_set[4] = delta != 0 && store_kind[b_index];
        irq_set[5] = delta != 0 && drop_kind[b_index];
        irq_set[6] = |error_set[2:0];
        irq_set[7] = |error_set[5:3];
        for (int c = 0; c < 4; c++)
            irq_vc_set[c] = delta != 0 && b_index == 6'(VC_DROPS + c);
    end

    // A source that fires in the cycle of a clearing stop stays set, so no
    // event is lost.
    always_ff @(posedge clk_ref) begin
        if (rst_ref) begin
            irq_status <= '0;
            irq_vc_status <= '0;
            lock_was <= '0;
            line_lock_was <= '0;
            signal_was <= '0;
        end else begin
            lock_was <= status_lock;
            line_lock_was <= status_line_lock;
            signal_was <= status_signal;
            if (reg_commit) begin
                irq_status <= (irq_status & ~irq_clear) | irq_set;
                irq_vc_status <= (irq_vc_status & ~irq_vc_clear) | irq_vc_set;
            end else begin
                irq_status <= irq_status | irq_set;
                irq_vc_status <= irq_vc_status | irq_vc_set;
            end
        end
    end

    assign irq = |(irq_status & irq_enable) || |(irq_vc_status & irq_vc_enable);

    // read data, two cycles after the strobe
    logic [7:0] read_value, staged_value;
    logic staged_valid, staged_counter, staged_fetch;
    logic [1:0] staged_byte;
    logic [31:0] counter_word;

    logic [1:0] channel;
    logic [7:0] channel_status [4];

    assign channel = reg_address[6:5];

    always_comb begin
        for (int c = 0; c < 4; c++)
            channel_status[c] = {2'b00, status_state[2*c+1], status_state[2*c], 1'b0,
                                 status_signal[c], status_carrier[c], status_line_lock[c]};
    end

    always_comb begin
        read_value = 8'h00;
        if (reg_address[15:7] == 9'h002 && reg_address[4:0] == 5'd0) begin
            read_value = channel_status[channel];
        end else if (reg_address[15:5] == 11'h010 && reg_address[3:0] == 4'd0) begin
            read_value = {6'b0, status_port_idle[reg_address[4]], status_port_running[reg_address[4]]};
        end else if (reg_address[15:5] == 11'h010 && reg_address[3:0] == 4'd1) begin
            read_value = {5'b0, reg_address[4] ? port_errors[5:3] : port_errors[2:0]};
        end else if (reg_address[15:4] == 12'h005) begin
            read_value = test_byte[reg_address[3:0]];
        end else begin
            case (reg_address)
                16'h0000: read_value = 8'h4B;
                16'h0001: read_value = 8'h53;
                16'h0002: read_value = 8'h01;
                16'h0003: read_value = 8'h05;
                16'h0004: read_value = {6'b0, ADDRESS_STRAP};
                16'h0005: read_value = source_id_word[31:24];
                16'h0006: read_value = source_id_word[23:16];
                16'h0007: read_value = source_id_word[15:8];
                16'h0008: read_value = source_id_word[7:0];
                16'h0010: read_value = {5'b0, status_lock};
                16'h0011: read_value = {3'b0, status_reset};
                16'h0012: read_value = {3'b0, soft_reset};
                16'h0013: read_value = {7'b0, status_sdram_ready};
                16'h0020: read_value = {4'b0, cfg_ch_enable};
                16'h0021: read_value = {4'b0, cfg_pattern_enable};
                // Keep 0x0026 beside the channel bits. After 0x0025 it made
                // the LUT mapping of the control block 1,100 LUT4 larger.
                16'h0026: read_value = {4'b0, cfg_embedded_enable};
                16'h0022: read_value = cfg_pattern_kind;
                16'h0023: read_value = {6'b0, cfg_port_enable};
                16'h0024: read_value = {4'b0, cfg_port_map};
                16'h0025: read_value = {6'b0, cfg_port_down};
                16'h0027: read_value = cfg_vc_map;
                16'h0028: read_value = cfg_vc_map_failover;
                16'h0030: read_value = cfg_t_init[15:8];
                16'h0031: read_value = cfg_t_init[7:0];
                16'h0032: read_value = cfg_t_lpx;
                16'h0033: read_value = cfg_t_hs_prepare;
                16'h0034: read_value = cfg_t_hs_zero;
                16'h0035: read_value = cfg_t_hs_trail;
                16'h0036: read_value = cfg_t_hs_exit;
                16'h0037: read_value = cfg_t_clk_prepare;
                16'h0038: read_value = cfg_t_clk_zero;
                16'h0039: read_value = cfg_t_clk_pre;
                16'h003A: read_value = cfg_t_clk_post;
                16'h003B: read_value = cfg_t_clk_trail;
                16'h0040: read_value = irq_status;
                16'h0041: read_value = irq_enable;
                16'h0042: read_value = {4'b0, irq_vc_status};
                16'h0043: read_value = {4'b0, irq_vc_enable};
                16'h0044: read_value = timestamp[31:24];
                16'h0045: read_value = timestamp_shadow[23:16];
                16'h0046: read_value = timestamp_shadow[15:8];
                16'h0047: read_value = timestamp_shadow[7:0];
                default: read_value = 8'h00;
            endcase
        end
    end

    // Select the ADC check bytes apart from the other registers. As a branch
    // of the read chain they made the control block about 850 LUT4 larger.
    logic [7:0] adc_value;

    always_comb begin
        case (reg_address[3:0])
            4'h0: adc_value = {6'b0, adc_read_set[39:38]};
            4'h1: adc_value = adc_read_shadow[37:30];
            4'h2: adc_value = {6'b0, adc_read_shadow[29:28]};
            4'h3: adc_value = adc_read_shadow[27:20];
            4'h4: adc_value = {6'b0, adc_read_shadow[19:18]};
            4'h5: adc_value = adc_read_shadow[17:10];
            4'h6: adc_value = {6'b0, adc_read_shadow[9:8]};
            4'h7: adc_value = adc_read_shadow[7:0];
            4'h8: adc_value = {7'b0, adc_read_shadow[48]};
            4'h9: adc_value = adc_read_shadow[47:40];
            default: adc_value = 8'h00;
        endcase
    end

    always_ff @(posedge clk_ref) begin
        if (rst_ref) begin
            staged_value <= '0;
            staged_valid <= 1'b0;
            staged_counter <= 1'b0;
            staged_fetch <= 1'b0;
            staged_byte <= '0;
        end else begin
            staged_valid <= reg_read;
            staged_value <= adc_hit ? adc_value : read_value;
            staged_counter <= counter_hit;
            staged_fetch <= fetch_now;
            staged_byte <= counter_byte;
        end
    end

    logic [7:0] counter_byte_value;

    assign counter_word = staged_fetch ? new_value : shadow;

    always_comb begin
        case (staged_byte)
            2'd0: counter_byte_value = counter_word[31:24];
            2'd1: counter_byte_value = counter_word[23:16];
            2'd2: counter_byte_value = counter_word[15:8];
            default: counter_byte_value = counter_word[7:0];
        endcase
    end

    always_ff @(posedge clk_ref) begin
        if (rst_ref)
            reg_read_data <= '0;
        else if (staged_valid)
            reg_read_data <= staged_counter ? counter_byte_value : staged_value;
    end

endmodule
