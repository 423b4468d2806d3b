// Comb and chroma demodulator

module ks_chroma #(
    parameter SINE_TABLE = "model/tables/ks_sine.hex",
    parameter CHROMA_TABLE = "model/tables/ks_chroma_fir.hex",
    parameter HALFBAND_TABLE = "model/tables/ks_halfband.hex"
) (
    input  logic               clk,
    input  logic               rst,

    input  logic               video_valid,
    input  logic signed [11:0] video,
    input  logic [12:0]        line_pos,
    input  logic               line_track,
    input  logic [25:0]        line_step,
    input  logic               search_enter,

    output logic               luma_valid,
    output logic signed [13:0] luma,
    output logic signed [13:0] chroma_u,
    output logic signed [13:0] chroma_v,
    output logic               status_carrier
);

    // carrier loop
    localparam logic [31:0]        INCREMENT_NOMINAL = 32'd1166202926;
    localparam logic signed [26:0] STEP_NOMINAL = 27'sd36604835;
    localparam int                 RESET_POSITION = 200;
    localparam int                 BURST_FIRST = 204;
    localparam int                 BURST_LAST = 315;
    localparam int                 CARRIER_POSITION = 360;
    localparam int                 BURST_PRESENT = 12000;
    localparam int                 CARRIER_GOOD = 2240;
    localparam int                 LOCK_LINES = 4;
    localparam int                 CARRIER_LINES = 16;

    // chroma chain
    localparam int BASE_LINE = 450;
    localparam int COMB_MINIMUM = 16;
    localparam int REMODULATION_DELAY = 3662;
    localparam int EVENT_DEPTH = 4;

    // ------------------------------------------------------------------
    // input register

    logic               in_valid, in_track, in_search;
    logic signed [11:0] in_video;
    logic [12:0]        in_pos;
    logic [25:0]        in_step;
    logic [15:0]        in_index;

    always_ff @(posedge clk) begin
        if (rst)
            in_valid <= 1'b0;
        else
            in_valid <= video_valid;
        in_video <= video;
        in_pos <= line_pos;
        in_track <= line_track;
        in_step <= line_step;
        in_search <= search_enter;
    end

    // count samples from the first after reset
    always_ff @(posedge clk) begin
        if (rst)
            in_index <= '0;
        else if (in_valid)
            in_index <= in_index + 1'b1;
    end

    // ------------------------------------------------------------------
    // carrier loop

    // Follow the line step, 2039 = 2048 - 8 - 1. Line lock keeps the step
    // within 36605 of nominal, so the offset fits 17 bits. The rounding 32
    // sits in the empty low bits of the first term.
    logic signed [16:0] step_offset, step_offset_late;
    logic signed [27:0] step_part, step_scaled;
    logic [31:0]        increment_line;

    always_ff @(posedge clk) begin
        step_offset <= 17'(STEP_NOMINAL - signed'({1'b0, in_step}));
        step_part <= 28'(signed'({step_offset, 11'd32})) - (28'(step_offset) <<< 3);
        step_offset_late <= step_offset;
        step_scaled <= step_part - 28'(step_offset_late);
        increment_line <= INCREMENT_NOMINAL + 32'(step_scaled >>> 6);
    end

    // Judge the burst continuously. The sums hold still from a few samples
    // after line position 315 until the next line's burst, so every stage
    // has settled when position 360 uses it.
    logic signed [19:0] burst_a, burst_b;
    logic [19:0]        burst_a_size, burst_b_size;
    logic               burst_a_negative, burst_b_positive;
    logic signed [16:0] burst_b_clipped;
    logic [20:0]        burst_size;
    logic               burst_present, burst_good;
    logic signed [31:0] correction;
    logic [31:0]        increment_kick;

    always_ff @(posedge clk) begin
        burst_a_size <= burst_a[19] ? 20'(-burst_a) : 20'(burst_a);
        burst_b_size <= burst_b[19] ? 20'(-burst_b) : 20'(burst_b);
        burst_a_negative <= burst_a[19];
        burst_b_positive <= !burst_b[19] && burst_b != '0;
        if (burst_b < -20'sd32768)
            burst_b_clipped <= 17'sd32768;
        else if (burst_b > 20'sd32768)
            burst_b_clipped <= -17'sd32768;
        else
            burst_b_clipped <= 17'(-burst_b);

        burst_size <= 21'(burst_a_size) + 21'(burst_b_size);
        burst_good <= burst_a_negative && burst_b_size < 20'(CARRIER_GOOD);

        burst_present <= burst_size >= 21'(BURST_PRESENT);
        if (burst_size < 21'(BURST_PRESENT))
            correction <= '0;
        else if (burst_a_negative)
            correction <= 32'(burst_b_clipped) <<< 14;
        else if (burst_b_positive)
            correction <= -32'sd536870912;
        else
            correction <= 32'sd536870912;

        increment_kick <= increment_line + 32'(correction);
    end

    // update the NCO, the loop and the carrier status
    logic        reset_pending, reset_now, carrier_now;
    logic [31:0] phase, increment, phase_step;
    logic [2:0]  carrier_good;
    logic [4:0]  since_carrier;

    assign reset_now = in_valid && reset_pending && in_pos == 13'(RESET_POSITION);
    assign carrier_now = in_valid && in_track && in_pos == 13'(CARRIER_POSITION);
    assign phase_step = reset_now ? INCREMENT_NOMINAL : carrier_now ? increment_kick : increment;

    always_ff @(posedge clk) begin
        if (rst) begin
            phase <= '0;
            increment <= INCREMENT_NOMINAL;
            reset_pending <= 1'b0;
            carrier_good <= '0;
            since_carrier <= 5'(CARRIER_LINES);
        end else if (in_valid) begin
            phase <= phase + phase_step;
            if (reset_now)
                increment <= INCREMENT_NOMINAL;
            else if (carrier_now)
                increment <= increment_line;

            if (in_search)
                reset_pending <= 1'b1;
            else if (reset_now)
                reset_pending <= 1'b0;

            if (reset_now) begin
                carrier_good <= '0;
                since_carrier <= 5'(CARRIER_LINES);
            end else if (carrier_now && burst_present) begin
                if (!burst_good)
                    carrier_good <= '0;
                else if (carrier_good < 3'(LOCK_LINES))
                    carrier_good <= carrier_good + 1'b1;
                if (burst_good && (carrier_good >= 3'(LOCK_LINES - 1) || since_carrier < 5'(CARRIER_LINES)))
                    since_carrier <= '0;
            end else if (in_pos == '0 && since_carrier < 5'(CARRIER_LINES)) begin
                since_carrier <= since_carrier + 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst)
            status_carrier <= 1'b0;
        else
            status_carrier <= since_carrier < 5'(CARRIER_LINES);
    end

    // ------------------------------------------------------------------
    // loop events for the remodulator NCO

    // Queue every change of the increment with its sample index. The
    // remodulator NCO applies each one when its own index reaches it, so
    // it repeats the phase of every sample without storing it.
    logic [15:0] event_time [EVENT_DEPTH];
    logic [31:0] event_step [EVENT_DEPTH];
    logic [31:0] event_increment [EVENT_DEPTH];
    logic [2:0]  event_write, event_read;
    logic        event_push, event_pop, event_hit;
    logic [15:0] remod_index;
    logic [1:0]  event_slot;

    assign event_push = reset_now || carrier_now;
    assign event_slot = event_read[1:0];
    assign event_hit = event_write != event_read && event_time[event_slot] == remod_index;

    always_ff @(posedge clk) begin
        if (event_push) begin
            event_time[event_write[1:0]] <= in_index;
            event_step[event_write[1:0]] <= reset_now ? INCREMENT_NOMINAL : increment_kick;
            event_increment[event_write[1:0]] <= reset_now ? INCREMENT_NOMINAL : increment_line;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            event_write <= '0;
            event_read <= '0;
        end else begin
            if (event_push)
                event_write <= event_write + 1'b1;
            if (event_pop)
                event_read <= event_read + 1'b1;
        end
    end

    // ------------------------------------------------------------------
    // demodulator

    // mark the burst window and carry it with the sample
    logic [5:1] demod_valid, demod_burst_clear, demod_burst;
    logic signed [11:0] demod_video [1:2];

    always_ff @(posedge clk) begin
        if (rst) begin
            demod_valid <= '0;
        end else begin
            demod_valid <= {demod_valid[4:1], in_valid};
        end
        demod_burst_clear <= {demod_burst_clear[4:1], in_pos == 13'(BURST_FIRST - 1)};
        demod_burst <= {demod_burst[4:1], in_pos >= 13'(BURST_FIRST) && in_pos <= 13'(BURST_LAST)};
        demod_video[1] <= in_video;
        demod_video[2] <= demod_video[1];
    end

    // look up the carrier
    logic signed [15:0] demod_sine, demod_cosine;

    ks_chroma_sine #(.FILE(SINE_TABLE)) demod_table (
        .clk    (clk),
        .phase  (phase[31:22]),
        .sine   (demod_sine),
        .cosine (demod_cosine)
    );

    // multiply with registers on both sides
    logic signed [17:0] mix_video, mix_sine, mix_cosine;
    logic signed [35:0] mix_a, mix_b;
    logic signed [13:0] product_a, product_b;

    always_ff @(posedge clk) begin
        mix_video <= 18'(demod_video[2]);
        mix_sine <= 18'(demod_sine);
        mix_cosine <= 18'(demod_cosine);

        mix_a <= mix_video * mix_sine;
        mix_b <= mix_video * mix_cosine;

        product_a <= 14'((mix_a + 36'sd4096) >>> 13);
        product_b <= 14'((mix_b + 36'sd4096) >>> 13);
    end

    // sum the burst, cleared on the sample before it
    always_ff @(posedge clk) begin
        if (demod_valid[5] && demod_burst_clear[5]) begin
            burst_a <= '0;
            burst_b <= '0;
        end else if (demod_valid[5] && demod_burst[5]) begin
            burst_a <= burst_a + 20'(product_a);
            burst_b <= burst_b + 20'(product_b);
        end
    end

    // ------------------------------------------------------------------
    // CIC decimator by 4

    // Each integrator adds the registered value of the one before, so the
    // third lags the ideal cascade by two samples. d(j) is therefore taken
    // after sample 4j + 5 instead of 4j + 3.
    logic signed [18:0] integrator_a [3], integrator_b [3];
    logic [2:0]         cic_index;
    logic               cic_started, decimate, decimate_odd;

    always_ff @(posedge clk) begin
        if (rst) begin
            for (int i = 0; i < 3; i++) begin
                integrator_a[i] <= '0;
                integrator_b[i] <= '0;
            end
            cic_index <= '0;
            cic_started <= 1'b0;
            decimate <= 1'b0;
            decimate_odd <= 1'b0;
        end else begin
            decimate <= 1'b0;
            if (demod_valid[5]) begin
                integrator_a[0] <= integrator_a[0] + 19'(product_a);
                integrator_a[1] <= integrator_a[1] + integrator_a[0];
                integrator_a[2] <= integrator_a[2] + integrator_a[1];
                integrator_b[0] <= integrator_b[0] + 19'(product_b);
                integrator_b[1] <= integrator_b[1] + integrator_b[0];
                integrator_b[2] <= integrator_b[2] + integrator_b[1];
                cic_index <= cic_index + 1'b1;
                if (cic_index == 3'd4)
                    cic_started <= 1'b1;
                decimate <= cic_started && cic_index[1:0] == 2'd1;
                decimate_odd <= cic_index[2] == 1'b0;
            end
        end
    end

    // run the three combs at the low rate
    logic signed [18:0] comb_a [3], comb_b [3], comb_a_delay [3], comb_b_delay [3];
    logic [3:1]         comb_step, comb_odd;

    always_ff @(posedge clk) begin
        if (rst) begin
            for (int i = 0; i < 3; i++) begin
                comb_a_delay[i] <= '0;
                comb_b_delay[i] <= '0;
            end
            comb_step <= '0;
        end else begin
            comb_step <= {comb_step[2:1], decimate};
            if (decimate) begin
                comb_a[0] <= integrator_a[2] - comb_a_delay[0];
                comb_b[0] <= integrator_b[2] - comb_b_delay[0];
                comb_a_delay[0] <= integrator_a[2];
                comb_b_delay[0] <= integrator_b[2];
            end
            for (int i = 1; i < 3; i++) begin
                if (comb_step[i]) begin
                    comb_a[i] <= comb_a[i-1] - comb_a_delay[i];
                    comb_b[i] <= comb_b[i-1] - comb_b_delay[i];
                    comb_a_delay[i] <= comb_a[i-1];
                    comb_b_delay[i] <= comb_b[i-1];
                end
            end
        end
        comb_odd <= {comb_odd[2:1], decimate_odd};
    end

    // ------------------------------------------------------------------
    // chroma low-pass, 31 taps on every second CIC output

    // Split the taps by parity. The even taps see the odd CIC outputs and
    // the odd taps the even ones, so each branch gains one sample a period
    // and fits a 16-word LUT memory. Both branches are symmetric.
    (* rom_style = "logic" *) logic [17:0] fir_taps [32];

    initial begin
        fir_taps[31] = '0;
        $readmemh(CHROMA_TABLE, fir_taps, 0, 30);
    end

    logic signed [17:0] cic_a, cic_b, staged_a, staged_b;
    logic               fir_load;
    logic [35:0]        even_memory [16], odd_memory [16];
    logic [3:0]         branch_write;
    logic [4:0]         branch_count;

    assign cic_a = 18'(comb_a[2] >>> 2);
    assign cic_b = 18'(comb_b[2] >>> 2);
    assign fir_load = comb_step[3] && comb_odd[3];

    always_ff @(posedge clk) begin
        if (comb_step[3] && !comb_odd[3]) begin
            staged_a <= cic_a;
            staged_b <= cic_b;
        end
        if (fir_load) begin
            even_memory[branch_write] <= {cic_a, cic_b};
            odd_memory[branch_write] <= {staged_a, staged_b};
        end
    end

    // count the stored samples, so older ones read as 0 after reset
    always_ff @(posedge clk) begin
        if (rst) begin
            branch_write <= '0;
            branch_count <= '0;
        end else if (fir_load) begin
            branch_write <= branch_write + 1'b1;
            if (branch_count != 5'd16)
                branch_count <= branch_count + 1'b1;
        end
    end

    // step through eight tap pairs of each branch
    logic [2:0] fir_slot;
    logic       fir_active;

    always_ff @(posedge clk) begin
        if (rst) begin
            fir_active <= 1'b0;
            fir_slot <= '0;
        end else if (fir_load) begin
            fir_active <= 1'b1;
            fir_slot <= '0;
        end else if (fir_active) begin
            fir_slot <= fir_slot + 1'b1;
            if (fir_slot == 3'd7)
                fir_active <= 1'b0;
        end
    end

    // Read tap pair 2c, 30 - 2c of the even branch and 2c + 1, 29 - 2c of
    // the odd one. Tap 15 has no partner.
    logic [3:0]  near_address, even_far_address, odd_far_address;
    logic        near_valid, even_far_valid, odd_far_valid;
    logic [35:0] even_near, even_far, odd_near, odd_far;
    logic [17:0] even_tap, odd_tap;

    assign near_address = branch_write - 4'd1 - 4'(fir_slot);
    assign even_far_address = branch_write + 4'(fir_slot);
    assign odd_far_address = branch_write + 4'd1 + 4'(fir_slot);
    assign near_valid = 5'(fir_slot) < branch_count;
    assign even_far_valid = 6'(branch_count) + 6'(fir_slot) >= 6'd16;
    assign odd_far_valid = 6'(branch_count) + 6'(fir_slot) >= 6'd15 && fir_slot != 3'd7;

    always_ff @(posedge clk) begin
        if (near_valid) begin
            even_near <= even_memory[near_address];
            odd_near <= odd_memory[near_address];
        end else begin
            even_near <= '0;
            odd_near <= '0;
        end
        if (even_far_valid)
            even_far <= even_memory[even_far_address];
        else
            even_far <= '0;
        if (odd_far_valid)
            odd_far <= odd_memory[odd_far_address];
        else
            odd_far <= '0;
        even_tap <= fir_taps[{1'b0, fir_slot, 1'b0}];
        odd_tap <= fir_taps[{1'b0, fir_slot, 1'b1}];
    end

    // Fold the pairs. |d| stays below 49000 for any video, because the NCO
    // moves about 98 degrees a sample, so a pair fits 18 bits.
    logic signed [17:0] fold_even_a, fold_even_b, fold_odd_a, fold_odd_b;
    logic signed [17:0] fold_even_tap, fold_odd_tap;

    always_ff @(posedge clk) begin
        fold_even_a <= signed'(even_near[35:18]) + signed'(even_far[35:18]);
        fold_even_b <= signed'(even_near[17:0]) + signed'(even_far[17:0]);
        fold_odd_a <= signed'(odd_near[35:18]) + signed'(odd_far[35:18]);
        fold_odd_b <= signed'(odd_near[17:0]) + signed'(odd_far[17:0]);
        fold_even_tap <= signed'(even_tap);
        fold_odd_tap <= signed'(odd_tap);
    end

    // control bits: active, first slot, last slot
    logic [2:0] read_control, fold_control, product_control, pair_control;
    logic       sum_last;

    always_ff @(posedge clk) begin
        if (rst) begin
            read_control <= '0;
            fold_control <= '0;
            product_control <= '0;
            pair_control <= '0;
            sum_last <= 1'b0;
        end else begin
            read_control <= {fir_active, fir_slot == 3'd0, fir_slot == 3'd7};
            fold_control <= read_control;
            product_control <= fold_control;
            pair_control <= product_control;
            sum_last <= pair_control[2] && pair_control[0];
        end
    end

    // Multiply, add the branches and accumulate from 2^16, which rounds the
    // sum. A product stays below 2^31 in magnitude and the sum below 2^32,
    // so the top bits of a product only repeat its sign.
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [35:0] product_even_a, product_even_b, product_odd_a, product_odd_b;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [33:0] fir_pair_a, fir_pair_b, fir_sum_a, fir_sum_b;
    logic signed [12:0] base_u, base_v;
    logic               base_valid;

    always_ff @(posedge clk) begin
        product_even_a <= fold_even_a * fold_even_tap;
        product_even_b <= fold_even_b * fold_even_tap;
        product_odd_a <= fold_odd_a * fold_odd_tap;
        product_odd_b <= fold_odd_b * fold_odd_tap;

        fir_pair_a <= 34'(product_even_a) + 34'(product_odd_a);
        fir_pair_b <= 34'(product_even_b) + 34'(product_odd_b);

        if (pair_control[2]) begin
            fir_sum_a <= (pair_control[1] ? 34'sd65536 : fir_sum_a) + fir_pair_a;
            fir_sum_b <= (pair_control[1] ? 34'sd65536 : fir_sum_b) + fir_pair_b;
        end
    end

    always_ff @(posedge clk) begin
        if (rst)
            base_valid <= 1'b0;
        else
            base_valid <= sum_last;
        base_u <= saturate_13(fir_sum_a[33:17]);
        base_v <= saturate_13(fir_sum_b[33:17]);
    end

    function automatic logic signed [12:0] saturate_13(input logic [16:0] value);
        if (value[16:12] == 5'b00000 || value[16:12] == 5'b11111)
            return signed'(value[12:0]);
        else if (value[16])
            return -13'sd4096;
        else
            return 13'sd4095;
    endfunction

    // ------------------------------------------------------------------
    // three-line comb

    // Delay the baseband by one line into C, and the high band of C by one
    // more line into P. The memories are never cleared, so a read whose
    // index would be negative clears the output register instead, from a
    // count of baseband samples. Both outputs hold until the next read.
    // Reads come at least 8 cycles apart and each word is written 1 (C) or
    // 6 (P) cycles after its read, so no read meets the write of its word.
    logic [8:0]         line_address;
    logic [9:0]         base_count;
    logic [25:0]        base_stored, centre_read;
    logic [31:0]        previous_read;
    logic [6:1]         comb_step_line;
    logic               line_clear, comb_exists;
    logic signed [15:0] high_centre, high_centre_u;

    ks_chroma_ram #(.DEPTH(512), .WIDTH(26)) centre_line (
        .clk           (clk),
        .write_enable  (comb_step_line[1]),
        .write_address (line_address),
        .write_data    (base_stored),
        .read_enable   (base_valid),
        .read_clear    (line_clear),
        .read_address  (line_address),
        .read_data     (centre_read)
    );

    ks_chroma_ram #(.DEPTH(512), .WIDTH(32)) previous_line (
        .clk           (clk),
        .write_enable  (comb_step_line[6]),
        .write_address (line_address),
        .write_data    ({high_centre_u, high_centre}),
        .read_enable   (base_valid),
        .read_clear    (line_clear),
        .read_address  (line_address),
        .read_data     (previous_read)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            comb_step_line <= '0;
            line_address <= '0;
            base_count <= '0;
        end else begin
            comb_step_line <= {comb_step_line[5:1], base_valid};
            if (comb_step_line[6]) begin
                line_address <= line_address == 9'(BASE_LINE - 1) ? '0 : line_address + 1'b1;
                if (base_count < 10'(BASE_LINE))
                    base_count <= base_count + 1'b1;
            end
        end
    end

    assign line_clear = base_valid && base_count != 10'(BASE_LINE);

    always_ff @(posedge clk) begin
        if (base_valid) begin
            base_stored <= {base_u, base_v};
            comb_exists <= base_count != '0;
        end
    end

    // Shift U and then V into one window per line, so the even taps hold
    // three samples of U in the first cycle and of V in the second. The
    // rest of the comb runs U and V through the same logic a cycle apart.
    logic signed [12:0] next_window [6], centre_window [6];

    always_ff @(posedge clk) begin
        if (rst) begin
            for (int k = 0; k < 6; k++) begin
                next_window[k] <= '0;
                centre_window[k] <= '0;
            end
        end else if (comb_step_line[2] || comb_step_line[3]) begin
            for (int k = 1; k < 6; k++) begin
                next_window[k] <= next_window[k-1];
                centre_window[k] <= centre_window[k-1];
            end
            next_window[0] <= comb_step_line[3] ? base_stored[12:0] : base_stored[25:13];
            centre_window[0] <= comb_step_line[3] ? centre_read[12:0] : centre_read[25:13];
        end
    end

    // high bands of the middle samples, U then V, as 2 M - N then less O
    logic signed [15:0] twice_next, twice_centre, high_next, high_previous;
    logic signed [12:0] older_next, older_centre;
    logic signed [15:0] previous_early;
    logic signed [12:0] middle [0:4];
    logic [5:0]         comb_stage, comb_stage_v;
    logic               comb_exists_held;

    always_ff @(posedge clk) begin
        if (comb_step_line[3] || comb_step_line[4]) begin
            twice_next <= (16'(next_window[2]) <<< 1) - 16'(next_window[0]);
            twice_centre <= (16'(centre_window[2]) <<< 1) - 16'(centre_window[0]);
            older_next <= next_window[4];
            older_centre <= centre_window[4];
            previous_early <= signed'(comb_step_line[4] ? previous_read[15:0] : previous_read[31:16]);
            middle[0] <= centre_window[2];
        end
        high_next <= twice_next - 16'(older_next);
        high_centre <= twice_centre - 16'(older_centre);
        high_previous <= previous_early;
        if (comb_stage[1] && !comb_stage_v[1])
            high_centre_u <= high_centre;
        if (comb_step_line[3])
            comb_exists_held <= comb_exists;
    end

    // stage bits, and which of them carry V
    always_ff @(posedge clk) begin
        if (rst) begin
            comb_stage <= '0;
            comb_stage_v <= '0;
        end else begin
            comb_stage <= {comb_stage[4:0], comb_step_line[3] || comb_step_line[4]};
            comb_stage_v <= {comb_stage_v[4:0], comb_step_line[4]};
        end
    end

    // test for inverted crosstalk
    logic signed [16:0] outer_sum, outer;
    logic signed [15:0] high;
    logic signed [17:0] mirror, cancel;
    logic [16:0]        high_size, outer_part_size, mirror_part_size;
    logic [16:0]        size_u, outer_size_u, mirror_size_u;
    logic [17:0]        size, outer_size, mirror_size;
    logic signed [16:0] combed, combed_u;
    logic signed [12:0] middle_u, middle_v, saturated_u, saturated_v;

    function automatic logic [16:0] magnitude(input logic signed [17:0] value);
        return value[17] ? 17'(-value) : 17'(value);
    endfunction

    always_ff @(posedge clk) begin
        for (int k = 1; k < 5; k++)
            middle[k] <= middle[k-1];

        outer_sum <= 17'(high_previous) + 17'(high_next);
        outer <= 17'(high_previous) - 17'(high_next);
        high <= high_centre;

        mirror <= (18'(high) <<< 1) + 18'(outer_sum);
        cancel <= (18'(high) <<< 1) - 18'(outer_sum);
        high_size <= magnitude(18'(high));
        outer_part_size <= magnitude(18'(outer));

        // C less the rounded cancel term, as (16 C + 7 - cancel) >> 4
        mirror_part_size <= magnitude(mirror);
        combed <= 17'((18'(signed'({middle[3], 4'd7})) - cancel) >>> 4);
        if (comb_stage[3] && !comb_stage_v[3]) begin
            size_u <= high_size;
            outer_size_u <= outer_part_size;
        end
        if (comb_stage[3] && comb_stage_v[3]) begin
            size <= 18'(size_u) + 18'(high_size);
            outer_size <= 18'(outer_size_u) + 18'(outer_part_size);
        end

        if (comb_stage[4] && !comb_stage_v[4]) begin
            mirror_size_u <= mirror_part_size;
            combed_u <= combed;
            middle_u <= middle[4];
        end
        if (comb_stage[4] && comb_stage_v[4]) begin
            mirror_size <= 18'(mirror_size_u) + 18'(mirror_part_size);
            saturated_u <= saturate_13(combed_u);
            saturated_v <= saturate_13(combed);
            middle_v <= middle[4];
        end
    end

    // cancel the high band where the test holds
    logic               comb_apply, comb_decide;
    logic signed [12:0] comb_u, comb_v;
    logic               comb_valid;

    always_ff @(posedge clk) begin
        if (rst) begin
            comb_decide <= 1'b0;
            comb_valid <= 1'b0;
        end else begin
            comb_decide <= comb_stage[5] && comb_stage_v[5] && comb_exists_held;
            comb_valid <= comb_decide;
        end
        comb_apply <= size >= 18'(COMB_MINIMUM) && mirror_size <= size && {outer_size, 1'b0} <= {1'b0, size};
        comb_u <= comb_apply ? saturated_u : middle_u;
        comb_v <= comb_apply ? saturated_v : middle_v;
    end

    // ------------------------------------------------------------------
    // droop compensator and half-band, one shared multiplier

    (* rom_style = "logic" *) logic [17:0] band_taps [4];

    initial $readmemh(HALFBAND_TABLE, band_taps);

    // Take the sums of compensated samples before this period's sample
    // joins them, so the half-band of sample k = j - 5 reads a still copy.
    logic signed [12:0] combed_u_history [2], combed_v_history [2];
    logic signed [15:0] droop_u, droop_v;
    logic signed [15:0] flat_u [6], flat_v [6];
    logic signed [16:0] band_sum_u [3], band_sum_v [3];
    logic [2:0]         comb_index;
    logic               flat_push, band_make;

    always_ff @(posedge clk) begin
        if (rst) begin
            for (int k = 0; k < 2; k++) begin
                combed_u_history[k] <= '0;
                combed_v_history[k] <= '0;
            end
            comb_index <= '0;
        end else if (comb_valid) begin
            combed_u_history[0] <= comb_u;
            combed_v_history[0] <= comb_v;
            combed_u_history[1] <= combed_u_history[0];
            combed_v_history[1] <= combed_v_history[0];
            if (comb_index != 3'd5)
                comb_index <= comb_index + 1'b1;
        end
    end

    // form 2 UC(j - 1) - UC(j - 2) ahead, then take UC(j) off
    logic signed [15:0] droop_part_u, droop_part_v;

    always_ff @(posedge clk) begin
        droop_part_u <= (16'(combed_u_history[0]) <<< 1) - 16'(combed_u_history[1]);
        droop_part_v <= (16'(combed_v_history[0]) <<< 1) - 16'(combed_v_history[1]);
        if (comb_valid) begin
            droop_u <= droop_part_u - 16'(comb_u);
            droop_v <= droop_part_v - 16'(comb_v);
            for (int k = 0; k < 3; k++) begin
                band_sum_u[k] <= 17'(flat_u[3 + k]) + 17'(flat_u[2 - k]);
                band_sum_v[k] <= 17'(flat_v[3 + k]) + 17'(flat_v[2 - k]);
            end
            flat_push <= comb_index != '0;
            band_make <= comb_index == 3'd5;
        end
    end

    // eight products a period: c, c, q0, q0, q1, q1, q2, q2
    logic [2:0]         band_slot;
    logic               band_active;
    logic signed [17:0] band_tap, band_data;
    logic signed [35:0] band_product;
    logic [5:0]         band_select, product_select;

    always_ff @(posedge clk) begin
        if (rst) begin
            band_active <= 1'b0;
            band_slot <= '0;
        end else if (comb_valid) begin
            band_active <= 1'b1;
            band_slot <= '0;
        end else if (band_active) begin
            band_slot <= band_slot + 1'b1;
            if (band_slot == 3'd7)
                band_active <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        case (band_slot)
            3'd0: band_data <= 18'(droop_u);
            3'd1: band_data <= 18'(droop_v);
            3'd2: band_data <= 18'(band_sum_u[0]);
            3'd3: band_data <= 18'(band_sum_v[0]);
            3'd4: band_data <= 18'(band_sum_u[1]);
            3'd5: band_data <= 18'(band_sum_v[1]);
            3'd6: band_data <= 18'(band_sum_u[2]);
            default: band_data <= 18'(band_sum_v[2]);
        endcase
        band_tap <= signed'(band_taps[band_slot[2:1] == 2'd0 ? 2'd3 : band_slot[2:1] - 2'd1]);

        band_product <= band_tap * band_data;
    end

    // control bits: active, push, make, slot
    always_ff @(posedge clk) begin
        if (rst) begin
            band_select <= '0;
            product_select <= '0;
        end else begin
            band_select <= {band_active, flat_push, band_make, band_slot};
            product_select <= band_select;
        end
    end

    // Add the compensation as (128 UC + 64 + product) >> 7, so one adder
    // both rounds and adds.
    logic signed [25:0] band_sum_odd_u, band_sum_odd_v;
    logic               band_done, band_last;
    logic signed [35:0] flat_sum;
    logic signed [12:0] flat_base;

    assign flat_base = product_select[0] ? combed_v_history[1] : combed_u_history[1];
    assign flat_sum = band_product + 36'(signed'({flat_base, 7'b1000000}));

    always_ff @(posedge clk) begin
        if (rst) begin
            for (int k = 0; k < 6; k++) begin
                flat_u[k] <= '0;
                flat_v[k] <= '0;
            end
            band_done <= 1'b0;
        end else begin
            if (product_select[5] && product_select[4] && product_select[2:0] == 3'd0) begin
                flat_u[0] <= 16'(flat_sum >>> 7);
                for (int k = 1; k < 6; k++)
                    flat_u[k] <= flat_u[k-1];
            end
            if (product_select[5] && product_select[4] && product_select[2:0] == 3'd1) begin
                flat_v[0] <= 16'(flat_sum >>> 7);
                for (int k = 1; k < 6; k++)
                    flat_v[k] <= flat_v[k-1];
            end
            band_done <= product_select[5] && product_select[3] && product_select[2:0] == 3'd7;
        end
        band_last <= product_select[5] && product_select[2:0] == 3'd7;
    end

    // Sum the half-band from 2^11, which rounds it, and start again once
    // the pair has been handed over. A sum stays below 3 x 10^7 in
    // magnitude, so 26 bits hold it.
    logic signed [25:0] band_low;

    assign band_low = 26'(band_product);

    always_ff @(posedge clk) begin
        if (rst || band_last) begin
            band_sum_odd_u <= 26'sd2048;
            band_sum_odd_v <= 26'sd2048;
        end else if (product_select[5] && product_select[2:1] != 2'd0) begin
            if (product_select[0])
                band_sum_odd_v <= band_sum_odd_v + band_low;
            else
                band_sum_odd_u <= band_sum_odd_u + band_low;
        end
    end

    // hand over X(2k) and X(2k + 1)
    logic signed [15:0] even_u, even_v, odd_u, odd_v;
    logic               pair_valid;

    always_ff @(posedge clk) begin
        if (rst)
            pair_valid <= 1'b0;
        else
            pair_valid <= band_done;
        even_u <= flat_u[4];
        even_v <= flat_v[4];
        odd_u <= 16'(band_sum_odd_u >>> 12);
        odd_v <= 16'(band_sum_odd_v >>> 12);
    end

    // ------------------------------------------------------------------
    // CIC interpolator by 4

    // run the three combs on X(2k), then X(2k + 1)
    logic signed [18:0] rise_comb_u [3], rise_comb_v [3], rise_delay_u [3], rise_delay_v [3];
    logic signed [15:0] odd_held_u, odd_held_v;
    logic [3:1]         rise_step;
    logic               rise_odd;

    always_ff @(posedge clk) begin
        if (rst) begin
            for (int i = 0; i < 3; i++) begin
                rise_delay_u[i] <= '0;
                rise_delay_v[i] <= '0;
            end
            rise_step <= '0;
            rise_odd <= 1'b0;
        end else begin
            rise_step <= {rise_step[2:1], pair_valid || rise_odd};
            rise_odd <= pair_valid;
            if (pair_valid || rise_odd) begin
                rise_comb_u[0] <= (rise_odd ? 19'(odd_held_u) : 19'(even_u)) - rise_delay_u[0];
                rise_comb_v[0] <= (rise_odd ? 19'(odd_held_v) : 19'(even_v)) - rise_delay_v[0];
                rise_delay_u[0] <= rise_odd ? 19'(odd_held_u) : 19'(even_u);
                rise_delay_v[0] <= rise_odd ? 19'(odd_held_v) : 19'(even_v);
            end
            for (int i = 1; i < 3; i++) begin
                if (rise_step[i]) begin
                    rise_comb_u[i] <= rise_comb_u[i-1] - rise_delay_u[i];
                    rise_comb_v[i] <= rise_comb_v[i-1] - rise_delay_v[i];
                    rise_delay_u[i] <= rise_comb_u[i-1];
                    rise_delay_v[i] <= rise_comb_v[i-1];
                end
            end
        end
        if (pair_valid) begin
            odd_held_u <= odd_u;
            odd_held_v <= odd_v;
        end
    end

    // keep both comb outputs for the integrators
    logic signed [18:0] stuff_even_u, stuff_even_v, stuff_odd_u, stuff_odd_v;
    logic               stuff_odd_next, rise_start;

    always_ff @(posedge clk) begin
        if (rst) begin
            stuff_odd_next <= 1'b0;
            rise_start <= 1'b0;
        end else begin
            rise_start <= 1'b0;
            if (rise_step[3]) begin
                stuff_odd_next <= !stuff_odd_next;
                rise_start <= !stuff_odd_next;
            end
        end
        if (rise_step[3] && !stuff_odd_next) begin
            stuff_even_u <= rise_comb_u[2];
            stuff_even_v <= rise_comb_v[2];
        end
        if (rise_step[3] && stuff_odd_next) begin
            stuff_odd_u <= rise_comb_u[2];
            stuff_odd_v <= rise_comb_v[2];
        end
    end

    // Integrate eight steps a period, with X at steps 0 and 4 and zeros
    // between, which the first integrator skips. The cascade is registered, so after step n the third
    // integrator holds UR(n - 2). It starts at 8, which rounds every output.
    logic [2:0]         rise_slot;
    logic               rise_active;
    logic signed [18:0] integral_u [3], integral_v [3];
    logic [11:0]        rise_skip;
    logic               remod_valid;
    logic signed [13:0] remod_u, remod_v;

    always_ff @(posedge clk) begin
        if (rst) begin
            rise_active <= 1'b0;
            rise_slot <= '0;
        end else if (rise_start) begin
            rise_active <= 1'b1;
            rise_slot <= '0;
        end else if (rise_active) begin
            rise_slot <= rise_slot + 1'b1;
            if (rise_slot == 3'd7)
                rise_active <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            for (int i = 0; i < 2; i++) begin
                integral_u[i] <= '0;
                integral_v[i] <= '0;
            end
            integral_u[2] <= 19'sd8;
            integral_v[2] <= 19'sd8;
            rise_skip <= 12'(REMODULATION_DELAY + 2);
            remod_valid <= 1'b0;
        end else begin
            remod_valid <= rise_active && rise_skip == '0;
            if (rise_active && rise_slot[1:0] == 2'd0) begin
                integral_u[0] <= integral_u[0] + (rise_slot[2] ? stuff_odd_u : stuff_even_u);
                integral_v[0] <= integral_v[0] + (rise_slot[2] ? stuff_odd_v : stuff_even_v);
            end
            if (rise_active) begin
                integral_u[1] <= integral_u[1] + integral_u[0];
                integral_v[1] <= integral_v[1] + integral_v[0];
                integral_u[2] <= integral_u[2] + integral_u[1];
                integral_v[2] <= integral_v[2] + integral_v[1];
                if (rise_skip != '0)
                    rise_skip <= rise_skip - 1'b1;
            end
        end
    end

    // drop the low bits, the samples ahead of output 0 are already dropped
    assign remod_u = 14'(integral_u[2] >>> 4);
    assign remod_v = 14'(integral_v[2] >>> 4);

    // ------------------------------------------------------------------
    // remodulation and luma

    // step the second NCO once an output sample
    logic [31:0] remod_phase, remod_increment, remod_step;

    assign event_pop = remod_valid && event_hit;
    assign remod_step = event_hit ? event_step[event_slot] : remod_increment;

    always_ff @(posedge clk) begin
        if (rst) begin
            remod_phase <= '0;
            remod_increment <= INCREMENT_NOMINAL;
            remod_index <= '0;
        end else if (remod_valid) begin
            remod_index <= remod_index + 1'b1;
            remod_phase <= remod_phase + remod_step;
            if (event_hit)
                remod_increment <= event_increment[event_slot];
        end
    end

    // Delay the video by about 3770 samples. Read only on a remodulator step,
    // because the read address rests at 0 until the first one, where the
    // first input sample is written.
    logic signed [11:0] delayed_video;

    ks_chroma_ram #(.DEPTH(4096), .WIDTH(12)) video_delay (
        .clk           (clk),
        .write_enable  (in_valid),
        .write_address (in_index[11:0]),
        .write_data    (in_video),
        .read_enable   (remod_valid),
        .read_clear    (1'b0),
        .read_address  (remod_index[11:0]),
        .read_data     (delayed_video)
    );

    logic signed [15:0] remod_sine, remod_cosine;

    ks_chroma_sine #(.FILE(SINE_TABLE)) remod_table (
        .clk    (clk),
        .phase  (remod_phase[31:22]),
        .sine   (remod_sine),
        .cosine (remod_cosine)
    );

    // carry the sample through the multipliers
    logic [7:1]         out_valid;
    logic signed [13:0] out_u [1:7], out_v [1:7];
    logic signed [11:0] out_video [2:7];

    always_ff @(posedge clk) begin
        if (rst)
            out_valid <= '0;
        else
            out_valid <= {out_valid[6:1], remod_valid};
        out_u[1] <= remod_u;
        out_v[1] <= remod_v;
        for (int k = 2; k < 8; k++) begin
            out_u[k] <= out_u[k-1];
            out_v[k] <= out_v[k-1];
        end
        out_video[2] <= delayed_video;
        for (int k = 3; k < 8; k++)
            out_video[k] <= out_video[k-1];
    end

    // multiply with registers on both sides, scale by 3 and round
    logic signed [17:0] lift_u, lift_v, lift_sine, lift_cosine;
    logic signed [35:0] lift_product_u, lift_product_v;
    logic signed [36:0] lift_sum;
    logic signed [38:0] lift_triple;
    logic signed [13:0] lift_chroma;

    always_ff @(posedge clk) begin
        lift_u <= 18'(out_u[2]);
        lift_v <= 18'(out_v[2]);
        lift_sine <= 18'(remod_sine);
        lift_cosine <= 18'(remod_cosine);

        lift_product_u <= lift_u * lift_sine;
        lift_product_v <= lift_v * lift_cosine;

        lift_sum <= 37'(lift_product_u) + 37'(lift_product_v);
        lift_triple <= (39'(lift_sum) <<< 1) + 39'(lift_sum);
        lift_chroma <= 14'((lift_triple + 39'sd131072) >>> 18);
    end

    // subtract the chroma from the video
    always_ff @(posedge clk) begin
        if (rst)
            luma_valid <= 1'b0;
        else
            luma_valid <= out_valid[7];
        luma <= 14'(out_video[7]) - lift_chroma;
        chroma_u <= out_u[7];
        chroma_v <= out_v[7];
    end

endmodule
