// Channel frame timer

module ks_frame_timer #(
    parameter int ACTIVE_LINES = 360
) (
    input  logic        clk_dec,
    input  logic        rst_dec,

    input  logic        line_tick,
    input  logic [1:0]  line_kind,
    input  logic        line_locked,
    input  logic        store_ready,
    input  logic        start_taken,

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

    output logic        write_start,
    output logic [1:0]  write_buffer,
    output logic [8:0]  write_line,

    output logic        cmd_valid,
    output logic [2:0]  cmd_op,
    output logic [9:0]  cmd_line,
    output logic [37:0] cmd_tag,
    output logic [1:0]  cmd_kind,
    output logic        cmd_pair,
    output logic        cmd_bob,

    output logic [159:0] snapshot,
    output logic        snapshot_load,

    output logic [1:0]  stat_state,
    output logic        stat_relock,
    output logic        stat_flagged
);

    localparam int FIELD = ACTIVE_LINES + 15;
    localparam int SLOT = 2 * FIELD;
    localparam int LINES = 2 * ACTIVE_LINES;
    localparam int DELAY = 6;
    localparam int LIVE_POSITION = 10 + DELAY;
    localparam int PW = $clog2(SLOT);
    localparam logic [11:0] WHEEL_PERIOD = 12'd3600;
    localparam logic [4:0] WHEEL_LAG = 5'd16;
    localparam logic [3:0] TAKE_DELAY = 4'd8;

    localparam logic [2:0] OP_BARE = 3'd0;
    localparam logic [2:0] OP_BLACK = 3'd1;
    localparam logic [2:0] OP_PATTERN = 3'd2;
    localparam logic [2:0] OP_BLEND = 3'd3;
    localparam logic [2:0] OP_COPY = 3'd4;
    localparam logic [2:0] OP_FETCH = 3'd5;

    localparam logic [1:0] MARK_TOP = 2'd0;
    localparam logic [1:0] MARK_BOTTOM = 2'd1;
    localparam logic [1:0] MARK_NONE = 2'd2;

    // registered state
    logic [3:0]  lock_miss, sync_miss;
    logic [3:0]  run_length, top_marks, bottom_marks;
    logic        phase_valid, confirmed;
    logic [1:0]  miss_count;
    logic [1:0]  stray_count, gap_count;
    logic [8:0]  stray_position;
    logic [8:0]  field_position;
    logic        parity, previous_parity;
    logic        field_good, previous_good;
    logic [15:0] pair_index;
    logic [3:0]  buffer_valid;
    logic [15:0] buffer_index [4];
    logic        store_dropped;
    logic [31:0] field_count;

    logic [PW-1:0] slot_position;
    logic        frame_active, frame_sent, frame_live, frame_pattern;
    logic        frame_broken, frame_bob, frame_pair;
    logic [1:0]  frame_kind;
    logic [4:0]  end_reason;
    logic [15:0] frame_number;
    logic        locked;

    // pending entries of one tick
    logic        bare_pending, line_pending, fetch_pending;
    logic [9:0]  fetch_line;
    logic        fetch_pair, fetch_bob;
    logic [37:0] bare_tag;
    logic [2:0]  line_op;
    logic [9:0]  line_index;
    logic [37:0] line_tag;

    // tick evaluation
    logic [3:0]  next_lock_miss, next_sync_miss;
    logic        signal, broad, vs_end;
    logic [1:0]  marker;
    logic        store_ok;

    logic        n_phase_valid, n_confirmed;
    logic [1:0]  n_miss_count;
    logic [1:0]  n_stray_count, n_gap_count;
    logic [8:0]  n_stray_position;
    logic        stray_repeat;
    logic [8:0]  n_field_position;
    logic        n_parity;
    logic        field_start, accept_phase;
    logic        camera_locked, writes_enabled;
    logic        accept_q, locked_q, store_q;
    logic        n_field_good, n_previous_good, n_previous_parity;
    logic [15:0] n_pair_index;
    logic [1:0]  field_buffer;
    logic [3:0]  n_buffer_valid;
    logic        set_valid;

    always_comb begin
        // count missed lock and sync
        next_lock_miss = line_locked ? 4'd0 : (lock_miss == 4'd8 ? 4'd8 : lock_miss + 4'd1);
        next_sync_miss = line_kind != 2'd3 ? 4'd0 : (sync_miss == 4'd8 ? 4'd8 : sync_miss + 4'd1);
        signal = next_lock_miss != 4'd8 && next_sync_miss != 4'd8;
        store_ok = store_ready && !store_dropped;

        // find the end of a broad run
        broad = line_kind == 2'd1 || line_kind == 2'd2;
        vs_end = !broad && run_length >= 4'd3;
        if (top_marks > bottom_marks)
            marker = MARK_TOP;
        else if (bottom_marks > top_marks)
            marker = MARK_BOTTOM;
        else
            marker = MARK_NONE;

        // track field position and parity
        n_phase_valid = phase_valid;
        n_confirmed = confirmed;
        n_miss_count = miss_count;
        n_field_position = field_position == 9'(FIELD - 1) ? 9'd0 : field_position + 9'd1;
        n_parity = parity;
        n_stray_count = stray_count;
        n_stray_position = stray_position;
        n_gap_count = gap_count;
        stray_repeat = stray_count != 2'd0 && stray_position == n_field_position;
        field_start = 1'b0;
        accept_phase = 1'b0;

        if (!signal) begin
            n_phase_valid = 1'b0;
            n_confirmed = 1'b0;
            n_miss_count = 2'd0;
        end else if (vs_end && phase_valid && confirmed && field_position != 9'(FIELD - 1)
                && !(stray_repeat && stray_count == 2'd2)) begin
            // count a stray VS end and keep the phase
            n_stray_count = stray_repeat ? stray_count + 2'd1 : 2'd1;
            n_stray_position = n_field_position;
        end else if (vs_end && (!phase_valid || field_position != 9'(FIELD - 1))) begin
            n_phase_valid = 1'b1;
            n_confirmed = 1'b0;
            n_miss_count = 2'd0;
            n_field_position = 9'd0;
            n_parity = marker == MARK_BOTTOM;
            field_start = 1'b1;
        end else if (vs_end) begin
            field_start = 1'b1;
            n_parity = !parity;
            n_stray_count = 2'd0;
            n_gap_count = 2'd0;
            if (!confirmed) begin
                if (marker == MARK_NONE)
                    n_parity = !parity;
                else if (marker[0] == !parity)
                    n_confirmed = 1'b1;
                else
                    n_parity = marker[0];
            end else if (marker == MARK_NONE || marker[0] == !parity) begin
                n_miss_count = 2'd0;
            end else if (miss_count == 2'd2) begin
                n_parity = marker[0];
                n_miss_count = 2'd0;
                accept_phase = 1'b1;
            end else begin
                n_miss_count = miss_count + 2'd1;
            end
        end else if (phase_valid && field_position == 9'(FIELD - 1)) begin
            field_start = 1'b1;
            n_parity = !parity;
            n_miss_count = 2'd0;
            n_gap_count = gap_count + 2'd1;
            if (gap_count == 2'd2)
                n_confirmed = 1'b0;
        end
        if (!n_confirmed) begin
            n_stray_count = 2'd0;
            n_gap_count = 2'd0;
        end

        camera_locked = signal && n_confirmed;
    end

    // The field step runs a cycle after the tick, on the registered phase,
    // and the frame step a cycle after that. Splitting the tick evaluation
    // keeps its path short at 81 MHz, and ticks are thousands of cycles apart.
    logic          field_step, field_start_q, parity_before;

    always_comb begin
        writes_enabled = locked_q && store_q;

        // index m restarts at 65535 while the store is down
        n_pair_index = store_q ? pair_index : 16'hffff;
        if (store_q && field_start_q && !parity)
            n_pair_index = n_pair_index + 16'd1;
        field_buffer = {n_pair_index[0], parity};

        // judge the fields
        // A wrong marker or a missed VS end leaves the field good while the
        // phase stays confirmed, because one glitch must not cost a frame.
        n_previous_good = previous_good;
        n_previous_parity = previous_parity;
        if (!phase_valid) begin
            n_field_good = 1'b0;
            n_previous_good = 1'b0;
        end else if (field_start_q) begin
            n_previous_good = field_good;
            n_previous_parity = parity_before;
            n_field_good = writes_enabled;
        end else begin
            n_field_good = field_good && writes_enabled;
        end

        // mark complete buffers
        n_buffer_valid = buffer_valid;
        if (field_start_q)
            n_buffer_valid[field_buffer] = 1'b0;
        set_valid = phase_valid && n_field_good && field_position == 9'(10 + ACTIVE_LINES);
        if (set_valid)
            n_buffer_valid[field_buffer] = 1'b1;
        if (!writes_enabled)
            n_buffer_valid = 4'd0;
    end

    always_ff @(posedge clk_dec) begin
        if (!store_ready)
            store_dropped <= 1'b1;
        else if (line_tick)
            store_dropped <= 1'b0;
        if (rst_dec)
            store_dropped <= 1'b1;
    end

    logic          camera_step, slot_step;
    logic          usable, upcoming, bottom_present;
    logic [1:0]    previous_bottom;

    always_ff @(posedge clk_dec) begin
        field_step <= line_tick && !rst_dec;
        camera_step <= field_step && !rst_dec;
        if (line_tick) begin
            accept_q <= accept_phase;
            locked_q <= camera_locked;
            store_q <= store_ok;
            field_start_q <= field_start;
            parity_before <= parity;
        end
    end

    // Judge usable and upcoming in the field step from the field state that
    // the step stores, so the camera step starts from two flip-flops. Every
    // other input is loaded on the tick and holds until the camera step.
    always_ff @(posedge clk_dec) begin
        if (field_step) begin
            usable <= locked_q && store_q && phase_valid
                && field_position == 9'(LIVE_POSITION)
                && parity && n_field_good
                && !n_previous_parity && n_previous_good;
            upcoming <= locked_q && store_q && phase_valid
                && field_position == 9'(LIVE_POSITION - 1)
                && parity && n_field_good
                && !n_previous_parity && n_previous_good;
        end
        if (rst_dec) begin
            usable <= 1'b0;
            upcoming <= 1'b0;
        end
    end

    always_comb begin
        previous_bottom = {!pair_index[0], 1'b1};
        bottom_present = buffer_valid[previous_bottom]
            && buffer_index[previous_bottom] == pair_index - 16'd1;
    end

    // flywheel
    // A flywheel tick waits WHEEL_LAG cycles after it falls due, and a camera
    // step inside that wait takes its place, so two slot steps are never
    // closer than three cycles and the entries of one have left first.
    logic [11:0]   wheel_count;
    logic [4:0]    wheel_wait;
    logic          wheel_running, wheel_pending;
    logic          wheel_end, wheel_due, wheel_step, wheel_merge, take, advance;

    always_comb begin
        wheel_due = wheel_pending || wheel_end;
        take = camera_step && (locked || usable || accept_q || !wheel_running);
        wheel_merge = camera_step && wheel_due && !locked && !take;
        wheel_step = wheel_pending && wheel_wait == WHEEL_LAG && !locked
            && !line_tick && !field_step && !camera_step;
        advance = take || wheel_merge || wheel_step;
        slot_step = camera_step || wheel_step;
    end

    // The period end is registered from the cycle before to keep the count
    // compare off the slot path. A take restarts the count, so it clears it too.
    always_ff @(posedge clk_dec) begin
        wheel_end <= wheel_running && !take && !rst_dec && wheel_count == WHEEL_PERIOD - 12'd2;
        wheel_count <= wheel_end ? 12'd0 : wheel_count + 12'd1;
        if (wheel_end) begin
            wheel_pending <= 1'b1;
            wheel_wait <= 5'd1;
        end else if (wheel_pending && wheel_wait != WHEEL_LAG) begin
            wheel_wait <= wheel_wait + 5'd1;
        end
        if (wheel_step || wheel_merge)
            wheel_pending <= 1'b0;

        // restart at every camera tick that the slot takes
        if (take) begin
            wheel_count <= 12'd0;
            wheel_running <= 1'b1;
            wheel_pending <= 1'b0;
        end

        if (rst_dec) begin
            wheel_count <= 12'd0;
            wheel_running <= 1'b0;
            wheel_pending <= 1'b0;
        end
    end

    // frame slot
    logic [PW-1:0] slot_next;
    logic          starting, live_start, closing, send_now, issue;
    logic          sent, live, pattern, broken, flagged, embedded;
    logic [15:0]   number;
    logic [1:0]    state_after;
    logic [4:0]    reason_start, reason_end;
    logic [2:0]    op;
    logic          first_line, last_line;
    logic [159:0]  snapshot_now, snapshot_next;
    logic          snapshot_owed, snapshot_waiting, release_now, snapshot_busy;
    logic [3:0]    take_count;

    // Derive the position compares and the next frame number a cycle ahead
    // of any step. They lag a step by one cycle, which is safe because slot
    // steps are at least three cycles apart. The check below stops any RTL
    // run in which a step uses a stale value.
    localparam logic [PW-1:0] CUT_TOP = PW'(SLOT - LIVE_POSITION - 1);
    localparam logic [PW-1:0] CUT_BOTTOM = PW'(FIELD - LIVE_POSITION - 1);

    logic [PW-1:0] slot_following;
    logic          slot_wraps, following_last, following_in_frame;
    logic          position_zero, position_last, position_in_frame;
    logic [15:0]   number_following;
    logic          in_frame;

    always_ff @(posedge clk_dec) begin
        slot_wraps <= slot_position == PW'(SLOT - 1);
        slot_following <= slot_position == PW'(SLOT - 1) ? '0 : slot_position + 1'b1;
        following_last <= slot_position == PW'(LINES - 2);
        following_in_frame <= slot_position == PW'(SLOT - 1) || slot_position < PW'(LINES - 1);
        position_zero <= slot_position == '0;
        position_last <= slot_position == PW'(LINES - 1);
        position_in_frame <= slot_position < PW'(LINES);
        number_following <= frame_number == 16'hffff ? 16'd1 : frame_number + 16'd1;
    end

    always_comb begin
        slot_next = slot_following;
        first_line = slot_wraps;
        last_line = following_last;
        in_frame = following_in_frame;
        starting = 1'b0;
        live_start = 1'b0;
        closing = 1'b0;
        if (camera_step && usable) begin
            closing = frame_active;
            slot_next = '0;
            first_line = 1'b1;
            last_line = LINES == 1;
            in_frame = 1'b1;
            starting = 1'b1;
            live_start = 1'b1;
        end else if (camera_step && accept_q) begin
            closing = frame_active;
            slot_next = parity ? CUT_TOP : CUT_BOTTOM;
            first_line = parity ? CUT_TOP == '0 : CUT_BOTTOM == '0;
            last_line = parity ? CUT_TOP == PW'(LINES - 1) : CUT_BOTTOM == PW'(LINES - 1);
            in_frame = parity ? CUT_TOP < PW'(LINES) : CUT_BOTTOM < PW'(LINES);
        end else if (!advance) begin
            slot_next = slot_position;
            first_line = position_zero;
            last_line = position_last;
            in_frame = position_in_frame;
        end else if (slot_wraps) begin
            starting = 1'b1;
        end

        send_now = cfg_valid && cfg_ch_enable;
        embedded = send_now && cfg_embedded_enable;
        number = starting && send_now ? number_following : frame_number;

        issue = advance && (starting || (frame_active && !closing)) && in_frame;
        sent = starting ? send_now : frame_sent;
        live = starting ? live_start : frame_live;
        pattern = starting ? cfg_pattern_enable : frame_pattern;
        broken = !starting && frame_live && (frame_broken || !locked_q || !store_q);
        flagged = !live && !pattern;
        reason_start = {3'b000, !store_q, !locked_q || store_q};
        reason_end = end_reason | {3'b000, !store_q, !locked_q};
        state_after = !(lock_miss != 4'd8 && sync_miss != 4'd8) ? 2'd0 : (live_start ? 2'd2 : 2'd1);

        if (pattern)
            op = OP_PATTERN;
        else if (live && !broken)
            op = slot_next[0] ? OP_COPY : OP_BLEND;
        else
            op = OP_BLACK;

        release_now = take_count == 4'd1;
        snapshot_busy = (snapshot_owed && !release_now) || snapshot_waiting;
        snapshot_now = {timestamp, 27'd0, flagged ? reason_start : 5'd0, number, field_count,
                        4'd0, clamp, gain,
                        1'b0, store_q, state_after, parity,
                        status_carrier, status_line_lock, status_signal, 8'h02};
    end

    always_ff @(posedge clk_dec) begin
        write_start <= 1'b0;
        stat_relock <= 1'b0;
        stat_flagged <= 1'b0;
        snapshot_load <= 1'b0;

        // load a waiting snapshot once the line SRAM has written the last one
        if (start_taken && snapshot_owed) begin
            take_count <= TAKE_DELAY;
        end else if (take_count != 4'd0) begin
            take_count <= take_count - 4'd1;
            if (release_now) begin
                snapshot_owed <= snapshot_waiting;
                snapshot_waiting <= 1'b0;
                if (snapshot_waiting) begin
                    snapshot <= snapshot_next;
                    snapshot_load <= 1'b1;
                end
            end
        end

        if (line_tick) begin
            // update the signal and broad-run counters
            lock_miss <= next_lock_miss;
            sync_miss <= next_sync_miss;
            if (broad) begin
                run_length <= run_length == 4'd15 ? 4'd15 : run_length + 4'd1;
                if (line_kind == 2'd1 && top_marks != 4'd15)
                    top_marks <= top_marks + 4'd1;
                if (line_kind == 2'd2 && bottom_marks != 4'd15)
                    bottom_marks <= bottom_marks + 4'd1;
            end else begin
                run_length <= 4'd0;
                top_marks <= 4'd0;
                bottom_marks <= 4'd0;
            end

            // store the field state
            phase_valid <= n_phase_valid;
            confirmed <= n_confirmed;
            miss_count <= n_miss_count;
            stray_count <= n_stray_count;
            stray_position <= n_stray_position;
            gap_count <= n_gap_count;
            field_position <= n_field_position;
            parity <= n_parity;
            if (field_start && vs_end)
                field_count <= field_count + 32'd1;
        end

        if (field_step) begin
            previous_parity <= n_previous_parity;
            field_good <= n_field_good;
            previous_good <= n_previous_good;
            pair_index <= n_pair_index;
            buffer_valid <= n_buffer_valid;
            if (set_valid)
                buffer_index[field_buffer] <= n_pair_index;

            // write this tick's line to the field store
            if (phase_valid && writes_enabled
                    && field_position >= 9'd10 && field_position < 9'(10 + ACTIVE_LINES)) begin
                write_start <= 1'b1;
                write_buffer <= field_buffer;
                write_line <= field_position - 9'd10;
            end
        end

        if (slot_step) begin
            // close or cut the frame in progress
            bare_pending <= closing && frame_sent;
            bare_tag <= {11'd0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 5'b10000, frame_number};
            if (closing)
                frame_active <= 1'b0;
            if (camera_step && (!locked_q || !store_q || accept_q))
                locked <= 1'b0;
            if (starting && !live_start)
                locked <= 1'b0;

            // collect the reasons of a broken live frame on every step
            if (frame_active && !closing && !starting && broken) begin
                frame_broken <= 1'b1;
                end_reason <= reason_end;
            end

            // start a frame with its settings
            if (starting) begin
                frame_active <= 1'b1;
                frame_sent <= send_now;
                frame_pattern <= cfg_pattern_enable;
                frame_kind <= cfg_pattern_kind;
                frame_live <= live_start;
                frame_broken <= 1'b0;
                frame_pair <= pair_index[0];
                frame_bob <= !bottom_present;
                end_reason <= 5'd0;
                frame_number <= number;
                stat_flagged <= send_now && !live_start && !cfg_pattern_enable;

                // A start cut off by a relock can still wait in the
                // de-interlacer's queue, so a second snapshot waits until the
                // line SRAM has taken the first.
                if (embedded) begin
                    if (snapshot_busy) begin
                        snapshot_next <= snapshot_now;
                        snapshot_waiting <= 1'b1;
                    end else begin
                        snapshot <= snapshot_now;
                        snapshot_load <= 1'b1;
                        snapshot_owed <= 1'b1;
                    end
                end
                if (live_start) begin
                    locked <= 1'b1;
                    stat_relock <= !locked;
                end
            end
            slot_position <= slot_next;

            // issue this tick's line
            line_pending <= issue && sent;
            if (issue && last_line)
                frame_active <= 1'b0;
            line_op <= op;
            line_index <= 10'(slot_next);
            line_tag <= {first_line ? stamp : 11'd0, first_line && embedded,
                         1'b1, first_line, last_line,
                         first_line && flagged,
                         last_line && broken && !pattern,
                         first_line && flagged ? reason_start
                             : (last_line && broken && !pattern ? reason_end : 5'd0),
                         number};

            // fetch the next pair ahead of its blend line
            fetch_pending <= 1'b0;
            if (issue && sent && op == OP_COPY && !last_line) begin
                fetch_pending <= 1'b1;
                fetch_line <= 10'(slot_next) + 10'd1;
                fetch_pair <= frame_pair;
                fetch_bob <= frame_bob;
            end else if (camera_step && upcoming) begin
                fetch_pending <= 1'b1;
                fetch_line <= 10'd0;
                fetch_pair <= pair_index[0];
                fetch_bob <= !bottom_present;
            end
        end else begin
            // drain the later entries of a step
            if (bare_pending)
                bare_pending <= 1'b0;
            else if (line_pending)
                line_pending <= 1'b0;
            else
                fetch_pending <= 1'b0;
        end

        if (rst_dec) begin
            lock_miss <= 4'd8;
            sync_miss <= 4'd8;
            run_length <= 4'd0;
            top_marks <= 4'd0;
            bottom_marks <= 4'd0;
            phase_valid <= 1'b0;
            confirmed <= 1'b0;
            miss_count <= 2'd0;
            stray_count <= 2'd0;
            stray_position <= 9'd0;
            gap_count <= 2'd0;
            field_position <= 9'd0;
            parity <= 1'b0;
            previous_parity <= 1'b0;
            field_good <= 1'b0;
            previous_good <= 1'b0;
            pair_index <= 16'hffff;
            buffer_valid <= 4'd0;
            field_count <= 32'd0;
            slot_position <= PW'(SLOT - 1);
            frame_active <= 1'b0;
            frame_sent <= 1'b0;
            frame_live <= 1'b0;
            frame_broken <= 1'b0;
            frame_number <= 16'd0;
            locked <= 1'b0;
            bare_pending <= 1'b0;
            line_pending <= 1'b0;
            fetch_pending <= 1'b0;
            write_start <= 1'b0;
            stat_relock <= 1'b0;
            stat_flagged <= 1'b0;
            snapshot_load <= 1'b0;
            snapshot_owed <= 1'b0;
            snapshot_waiting <= 1'b0;
            take_count <= 4'd0;
        end
    end

    // send entries one a cycle, bare frame end first, then line, then fetch
    always_ff @(posedge clk_dec) begin
        cmd_valid <= 1'b0;
        if (!slot_step && (bare_pending || line_pending || fetch_pending)) begin
            cmd_valid <= 1'b1;
            cmd_op <= bare_pending ? OP_BARE : (line_pending ? line_op : OP_FETCH);
            cmd_line <= line_pending && !bare_pending ? line_index : fetch_line;
            cmd_tag <= bare_pending ? bare_tag : line_tag;
            cmd_kind <= frame_kind;
            cmd_pair <= bare_pending || line_pending ? frame_pair : fetch_pair;
            cmd_bob <= bare_pending || line_pending ? frame_bob : fetch_bob;
        end
        if (rst_dec)
            cmd_valid <= 1'b0;
    end

    assign stat_state = !(lock_miss != 4'd8 && sync_miss != 4'd8) ? 2'd0 : (locked ? 2'd2 : 2'd1);

`ifndef SYNTHESIS
    // stop on a step that used a value derived ahead and not yet current
    always_ff @(posedge clk_dec) begin
        if (!rst_dec && slot_step) begin
            if (advance && !(camera_step && (usable || accept_q))
                    && (slot_next != (slot_position == PW'(SLOT - 1) ? '0 : slot_position + 1'b1)
                        || starting != (slot_next == '0)))
                $fatal(1, "ks_frame_timer: slot step at position %0d used a stale next position", slot_position);
            if (first_line != (slot_next == '0) || last_line != (slot_next == PW'(LINES - 1))
                    || in_frame != (slot_next < PW'(LINES)))
                $fatal(1, "ks_frame_timer: slot step at position %0d used stale line compares", slot_position);
            if (number_following != (frame_number == 16'hffff ? 16'd1 : frame_number + 16'd1))
                $fatal(1, "ks_frame_timer: slot step used a stale frame number %0d", frame_number);
        end
        if (!rst_dec && camera_step && (usable != (locked_q && store_q && phase_valid
                && field_position == 9'(LIVE_POSITION) && parity && field_good
                && !previous_parity && previous_good)
                || upcoming != (locked_q && store_q && phase_valid
                && field_position == 9'(LIVE_POSITION - 1) && parity && field_good
                && !previous_parity && previous_good)))
            $fatal(1, "ks_frame_timer: camera step at field position %0d judged the field state early", field_position);
    end
`endif

endmodule
