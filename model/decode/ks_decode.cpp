// Decode chain model
#include "ks_decode.h"

#include <algorithm>
#include <cstdarg>
#include <cstdio>
#include <deque>
#include <stdexcept>
#include <vector>

#include "ks_decode_constants.h"
#include "ks_decode_tables.h"

namespace ks {
namespace decode {

namespace {

int64_t round_shift(int64_t value, int shift) { return (value + (int64_t(1) << (shift - 1))) >> shift; }

int64_t saturate(int64_t value, int bits)
{
    const int64_t high = (int64_t(1) << (bits - 1)) - 1;
    return std::clamp(value, -high - 1, high);
}

int64_t absolute(int64_t value) { return value < 0 ? -value : value; }

// sequence with a fixed history, zero before its first element
class History {
public:
    explicit History(size_t size) : values_(size, 0), mask_(size - 1) {}
    void push(int64_t value) { values_[count_++ & mask_] = value; }
    int64_t at(int64_t index) const { return index < 0 ? 0 : values_[size_t(index) & mask_]; }
    int64_t count() const { return int64_t(count_); }

private:
    std::vector<int64_t> values_;
    size_t mask_;
    uint64_t count_ = 0;
};

struct LineRecord {
    uint64_t start = 0;
    int64_t fraction = 0;
    int64_t step = kStepNominal;
    LineKind kind = LineKind::no_sync;
    bool locked = false;
};

struct TiltRecord {
    uint64_t start = 0;
    int64_t gain = 0;
    int64_t mean = 0;
};

// Cycles from the sample whose push changes a value to the edge at which the
// RTL register shows it
constexpr uint64_t kGainLatency = 1;
constexpr uint64_t kBlankLatency = 1;
constexpr uint64_t kLineLockLatency = 5;
constexpr uint64_t kCarrierLatency = 7;
constexpr uint64_t kSignalLatency = 5;
constexpr uint64_t kRegisterHistory = 65536;

struct RegisterChange {
    uint64_t sample = 0;
    Registers values;
};

}  // namespace

struct Decoder::State {
    const Tables &table = tables();
    uint64_t t = 0;
    int64_t last_tau = -1;
    std::FILE *files[4] = {};

    // line lock
    bool tracking = false;
    bool track_next = false;
    bool first_line = false;
    bool reset_pending = false;
    int tracked_lines = 0;
    int64_t position = 0;
    int64_t length = kNominalLength;
    uint64_t line_start = 0;
    int64_t fraction = 0;
    int64_t step = kStepNominal;
    int64_t fraction_next = 0;
    int64_t step_next = kStepNominal;
    int64_t edge_sum = 0;
    int64_t front_sum = 0;
    bool sync_found = false;
    int good_lines = 0;
    int bad_lines = 0;
    int missing_lines = 0;
    int since_sync = kSignalLines;
    bool locked = false;
    bool search_armed = true;
    bool line_searched = true;
    std::deque<uint64_t> flywheels;
    int run = 0;
    bool run_armed = false;
    History edge_history{128};

    // clamp, gain and sync
    int64_t blank = kBlankReset;
    int64_t gain = kGainReset;
    int acquire_lines = 0;
    int64_t tip_sum = 0;
    int64_t edge_tip_sum = 0;
    int64_t breeze_sum = 0;
    int64_t porch_sum = 0;
    int64_t clamp_sum = 0;
    bool clamp_done = false;

    // tilt estimate
    int64_t tilt_gain = 0;
    int64_t line_raw_sum = 0;
    int64_t tail_raw_sum = 0;
    int64_t front_raw_sum = 0;
    int64_t line_video_sum = 0;
    struct Ended {
        uint64_t start = 0;
        bool clamp_done = false;
        int64_t clamp_sum = 0, line_raw_sum = 0, tail_raw_sum = 0, front_raw_sum = 0, line_video_sum = 0;
    } ended;
    bool ended_valid = false;
    int64_t broad_a_sum = 0;
    int64_t broad_b_sum = 0;

    // carrier loop
    uint32_t phase = 0;
    uint32_t increment = kIncrementNominal;
    int64_t burst_a = 0;
    int64_t burst_b = 0;
    int carrier_good = 0;
    int since_carrier = kCarrierLines;
    History video{8192};
    History phases{8192};

    // demodulator, comb and remodulator
    History demod_u{16};
    History demod_v{16};
    History cic_u{64};
    History cic_v{64};
    History base_u{1024};
    History base_v{1024};
    History comb_u_stream{8};
    History comb_v_stream{8};
    History comp_u{8};
    History comp_v{8};
    History half_u{8};
    History half_v{8};

    // resampler
    std::deque<LineRecord> records;
    std::deque<TiltRecord> tilts;
    bool tilt_active = false;
    TiltRecord tilt;
    int64_t tilt_sum = 0;
    bool line_active = false;
    LineRecord current;
    int pixel = 0;
    int64_t pixel_accumulator = 0;
    History luma{32};
    History chroma_u{32};
    History chroma_v{32};
    DecodedLine line;
    int pending_cr = 128;

    // register values after each sample that changed one of them
    std::deque<RegisterChange> register_log;
    bool register_log_cut = false;
    void log_registers();

    void comb_and_remodulate(Decoder &decoder);
    void remodulate(Decoder &decoder, int64_t q);
    void resample(Decoder &decoder, int64_t tau, int64_t luma_value, int64_t u, int64_t v);

    void print(Stage stage, const char *format, ...) __attribute__((format(printf, 3, 4)));
    bool dumping(Stage stage) const { return files[int(stage)] != nullptr; }
};

void Decoder::State::print(Stage stage, const char *format, ...)
{
    va_list arguments;
    va_start(arguments, format);
    std::vfprintf(files[int(stage)], format, arguments);
    va_end(arguments);
}

Decoder::Decoder() : state_(new State) {}

Decoder::~Decoder()
{
    for (std::FILE *file : state_->files)
        if (file)
            std::fclose(file);
}

namespace {

const int64_t kCicTaps[10] = {1, 3, 6, 10, 12, 12, 10, 6, 3, 1};

}  // namespace

void Decoder::push(uint16_t adc_code)
{
    State &s = *state_;
    const Tables &table = s.table;
    const int64_t n = s.position;
    const bool track = s.tracking;

    // reset the loops of clamp, gain and carrier after a search entry
    if (s.reset_pending && n == kResetPosition) {
        s.reset_pending = false;
        s.blank = kBlankReset;
        s.gain = kGainReset;
        s.acquire_lines = 0;
        s.increment = kIncrementNominal;
        s.carrier_good = 0;
        s.since_carrier = kCarrierLines;
    }

    // apply the clamp and gain measured on this line
    if (track && n == kApplyPosition) {
        const int64_t porch_mean = s.porch_sum >> 8;
        if (s.sync_found && porch_mean > kSliceLevel) {
            const int64_t amplitude = (s.breeze_sum >> 5) - (s.tip_sum >> 6);
            s.blank = s.clamp_sum >> 6;
            const int shift = s.acquire_lines < kAcquireLines ? kGainShiftFast : kGainShiftSlow;
            s.gain = std::clamp(s.gain + (kSyncAmplitude - amplitude) * (int64_t(1) << shift), kGainMin, kGainMax);
            s.acquire_lines = std::min(s.acquire_lines + 1, kAcquireLines);
            s.clamp_done = true;
            if (s.dumping(Stage::cgs))
                s.print(Stage::cgs, "U %lld %lld\n", (long long)s.blank, (long long)s.gain);
        }
    }

    // clamp and gain
    const int64_t difference = (int64_t(adc_code) << 2) - s.blank;
    const int64_t video = saturate(round_shift(difference * s.gain, 16), 12);
    s.video.push(video);
    s.edge_history.push(video);
    if (s.dumping(Stage::cgs))
        s.print(Stage::cgs, "%u %lld %d %lld\n", adc_code, (long long)n, track ? 1 : 0, (long long)video);

    // line windows
    if (n >= kTipFirst && n <= kTipLast)
        s.tip_sum += video;
    if (n >= kEdgeTipFirst && n < kEdgeTipFirst + 32)
        s.edge_tip_sum += video;
    if (n >= kBreezeFirst && n < kBreezeFirst + 32)
        s.breeze_sum += video;
    s.line_raw_sum += adc_code;
    s.line_video_sum += video;
    if (n >= kTiltFirst)
        s.tail_raw_sum += adc_code;
    if (n >= s.length - 48 && n < s.length - 16)
        s.front_raw_sum += adc_code;
    if (n >= kPorchFirst && n <= kPorchLast) {
        s.porch_sum += video;
        s.clamp_sum += adc_code;
    }
    if (n >= kBroadAFirst && n < kBroadAFirst + 64)
        s.broad_a_sum += video;
    if (n >= kBroadBFirst && n < kBroadBFirst + 64)
        s.broad_b_sum += video;

    // edge area around H0 and the front porch ahead of it
    if (track && n == kEdgeHalf) {
        int64_t sum = 0, front = 0;
        for (int k = 0; k < 2 * kEdgeHalf + 1; k++)
            sum += s.edge_history.at(s.edge_history.count() - 1 - k);
        for (int k = 0; k < kFrontLength; k++)
            front += s.edge_history.at(s.edge_history.count() - 1 - 2 * kEdgeHalf - 1 - k);
        s.edge_sum = sum;
        s.front_sum = front;
    }

    // line loop
    bool enter_search = false;
    if (track && n == kLoopPosition) {
        const int64_t tip_mean = s.tip_sum >> 6;
        s.sync_found = tip_mean < kSliceLevel;
        int64_t total;
        int64_t error = 0;
        if (s.sync_found) {
            const int64_t middle = round_shift((2 * kEdgeHalf + 1) * (s.front_sum + s.edge_tip_sum), 6);
            error = std::clamp((s.edge_sum - middle) * kEdgeScale - s.fraction, -kErrorLimit, kErrorLimit);
            if (s.first_line) {
                s.step_next = s.step;
                total = s.fraction + kPeriodsPerLine * s.step + error;
            } else {
                const bool fast = s.tracked_lines < kFastLines;
                const int integral = fast ? kIntegralShiftFast : kIntegralShift;
                const int proportional = fast ? kProportionalShiftFast : kProportionalShift;
                s.step_next = std::clamp(s.step + (error >> integral), kStepMin, kStepMax);
                total = s.fraction + kPeriodsPerLine * s.step_next + (error >> proportional);
            }
            s.missing_lines = 0;
            s.since_sync = 0;
            s.good_lines = absolute(error) < kGoodError ? std::min(s.good_lines + 1, kLockLines) : 0;
            s.bad_lines = absolute(error) >= kBadError ? s.bad_lines + 1 : 0;
            if (s.good_lines >= kLockLines)
                s.locked = true;
            enter_search = s.bad_lines >= kLockLines;
        } else {
            s.step_next = s.step;
            total = s.fraction + kPeriodsPerLine * s.step;
            s.good_lines = 0;
            s.missing_lines++;
            enter_search = s.missing_lines >= kMissingLines;
        }
        s.first_line = false;
        s.tracked_lines = std::min(s.tracked_lines + 1, kFastLines);
        s.length = total >> 24;
        s.fraction_next = total & kFractionMask;
        if (s.dumping(Stage::line_lock))
            s.print(Stage::line_lock, "E %lld %lld %lld %lld %lld %lld\n", (long long)s.edge_sum,
                    (long long)s.front_sum, (long long)s.edge_tip_sum, (long long)s.tip_sum, (long long)error,
                    (long long)s.length);
        if (enter_search) {
            s.tracking = false;
            s.length = kNominalLength;
            s.fraction_next = 0;
            s.step_next = kStepNominal;
            s.locked = false;
            s.search_armed = true;
            s.reset_pending = true;
            if (s.dumping(Stage::cgs))
                s.print(Stage::cgs, "Z\n");
        }
    }

    // sync search on the 64th low sample after a high one
    bool run_complete = false;
    if (video < kSliceLevel) {
        if (s.run_armed && s.run < kRunLength) {
            s.run++;
            run_complete = s.run == kRunLength;
        }
    } else {
        s.run = 0;
        s.run_armed = true;
    }
    if (!s.tracking && !enter_search && s.search_armed && run_complete) {
        const int64_t run_start = n - (kRunLength - 1);
        s.length = run_start - 1 + kNominalLength;

        // keep the nominal tick of a search line that the acquisition stretches
        if (s.line_searched && s.since_sync >= kSignalLines && s.length > kNominalLength + kFlywheelMargin) {
            s.flywheels.push_back(s.line_start + kNominalLength);
            if (s.dumping(Stage::line_lock))
                s.print(Stage::line_lock, "W %llu\n", (unsigned long long)(s.line_start + kNominalLength));
        }
        s.fraction_next = int64_t(1) << 23;
        s.step_next = kStepNominal;
        s.track_next = true;
        s.first_line = true;
        s.tracked_lines = 0;
        s.search_armed = false;
        s.since_sync = 0;
        s.good_lines = s.bad_lines = s.missing_lines = 0;
        if (s.dumping(Stage::line_lock))
            s.print(Stage::line_lock, "F %lld %lld\n", (long long)n, (long long)s.length);
    }

    // tilt estimate from the line before
    if (n == kTiltPosition && s.ended_valid) {
        s.ended_valid = false;
        const State::Ended &e = s.ended;
        if (e.clamp_done) {
            const int64_t sum = e.tail_raw_sum - round_shift(e.line_raw_sum * kTiltShare, 16);
            const int64_t droop = (e.clamp_sum >> 6) - (e.front_raw_sum >> 3);
            const int64_t predicted = round_shift(s.tilt_gain * sum, 28);
            if (absolute(sum) >= kTiltMinimum && droop != predicted) {
                const int64_t step = (sum > 0) == (droop > predicted) ? kTiltStep : -kTiltStep;
                s.tilt_gain = std::clamp<int64_t>(s.tilt_gain + step, 0, kTiltMax);
            }
        }
        TiltRecord tilt;
        tilt.start = e.start;
        tilt.gain = s.tilt_gain;
        tilt.mean = round_shift(e.line_video_sum * kMeanScale, 22);
        s.tilts.push_back(tilt);
        if (s.dumping(Stage::cgs))
            s.print(Stage::cgs, "T %llu %lld %lld\n", (unsigned long long)(e.start & 0xffff), (long long)tilt.gain,
                    (long long)tilt.mean);
    }

    // line record
    if (n == kRecordPosition) {
        LineRecord record;
        record.start = s.line_start;
        record.fraction = s.fraction;
        record.step = s.step;
        record.locked = s.locked;
        record.kind = LineKind::no_sync;
        if (track && s.tracking && s.sync_found) {
            const bool broad_a = (s.broad_a_sum >> 6) < kSliceLevel;
            const bool broad_b = (s.broad_b_sum >> 6) < kSliceLevel;
            record.kind = !broad_a ? LineKind::normal : broad_b ? LineKind::broad_top : LineKind::broad_bottom;
        }
        s.records.push_back(record);
        if (s.dumping(Stage::line_lock))
            s.print(Stage::line_lock, "R %llu %lld %lld %d %d %d %d\n", (unsigned long long)record.start,
                    (long long)record.fraction, (long long)record.step, int(record.kind), record.locked ? 1 : 0,
                    s.locked ? 1 : 0, s.since_sync < kSignalLines ? 1 : 0);
    }

    // carrier loop update after the burst
    int64_t kick = 0;
    if (track && s.tracking && n == kCarrierPosition) {
        const int64_t a = s.burst_a, b = s.burst_b;
        if (absolute(a) + absolute(b) >= kBurstPresent) {
            if (a < 0)
                kick = std::clamp(-b * (int64_t(1) << kCarrierShift), -kCarrierKickLimit, kCarrierKickLimit);
            else
                kick = b > 0 ? -kCarrierKickLimit : kCarrierKickLimit;
            const bool good = a < 0 && absolute(b) < kCarrierGoodError;
            s.carrier_good = good ? std::min(s.carrier_good + 1, kLockLines) : 0;
            if (good && (s.carrier_good >= kLockLines || s.since_carrier < kCarrierLines))
                s.since_carrier = 0;
        }
        s.increment = uint32_t(kIncrementNominal + round_shift((kStepNominal - s.step) * kIncrementScale, 6));
        if (s.dumping(Stage::chroma))
            s.print(Stage::chroma, "K %lld %lld %lld %u %d\n", (long long)a, (long long)b, (long long)kick,
                    s.increment, s.since_carrier < kCarrierLines ? 1 : 0);
    }

    // NCO and demodulator
    s.phase += s.increment + uint32_t(int32_t(kick));
    s.phases.push(s.phase);
    const int index = int(s.phase >> 22);
    const int64_t sine = table.sine[index];
    const int64_t cosine = table.sine[(index + kSineEntries / 4) & (kSineEntries - 1)];
    const int64_t product_u = round_shift(video * sine, 13);
    const int64_t product_v = round_shift(video * cosine, 13);
    s.demod_u.push(product_u);
    s.demod_v.push(product_v);
    if (n >= kBurstFirst && n <= kBurstLast) {
        s.burst_a += product_u;
        s.burst_b += product_v;
    }

    // order-3 CIC by 4, then the low-pass by 2
    if ((s.t & 3) == 3) {
        int64_t sum_u = 0, sum_v = 0;
        for (int l = 0; l < 10; l++) {
            sum_u += kCicTaps[l] * s.demod_u.at(s.demod_u.count() - 1 - l);
            sum_v += kCicTaps[l] * s.demod_v.at(s.demod_v.count() - 1 - l);
        }
        s.cic_u.push(sum_u >> 2);
        s.cic_v.push(sum_v >> 2);

        if ((s.cic_u.count() & 1) == 0) {
            const int64_t j = s.cic_u.count() - 1;
            int64_t fir_u = 0, fir_v = 0;
            for (int k = 0; k < kChromaTaps; k++) {
                fir_u += table.chroma[k] * s.cic_u.at(j - k);
                fir_v += table.chroma[k] * s.cic_v.at(j - k);
            }
            s.base_u.push(saturate(round_shift(fir_u, 17), 13));
            s.base_v.push(saturate(round_shift(fir_v, 17), 13));
            s.comb_and_remodulate(*this);
        }
    }

    // line bookkeeping
    s.t++;
    s.position++;
    if (s.position >= s.length) {
        s.ended.start = s.line_start;
        s.ended.clamp_done = s.clamp_done;
        s.ended.clamp_sum = s.clamp_sum;
        s.ended.line_raw_sum = s.line_raw_sum;
        s.ended.tail_raw_sum = s.tail_raw_sum;
        s.ended.front_raw_sum = s.front_raw_sum;
        s.ended.line_video_sum = s.line_video_sum;
        s.ended_valid = true;
        s.line_start += uint64_t(s.length);
        s.position = 0;
        s.since_sync = std::min(s.since_sync + 1, kSignalLines);
        s.since_carrier = std::min(s.since_carrier + 1, kCarrierLines);
        s.line_searched = !(s.tracking || s.track_next);
        if (s.tracking || s.track_next) {
            s.tracking = true;
            s.track_next = false;
            s.fraction = s.fraction_next;
            s.step = s.step_next;
        } else {
            s.fraction = 0;
            s.step = kStepNominal;
            s.search_armed = true;
        }
        s.length = kNominalLength;
        s.sync_found = false;
        s.tip_sum = s.porch_sum = s.clamp_sum = s.broad_a_sum = s.broad_b_sum = 0;
        s.edge_tip_sum = s.breeze_sum = 0;
        s.line_raw_sum = s.tail_raw_sum = s.front_raw_sum = s.line_video_sum = 0;
        s.clamp_done = false;
        s.burst_a = s.burst_b = 0;
    }
    s.log_registers();
}

void Decoder::State::log_registers()
{
    Registers now;
    now.gain = uint16_t(gain);
    now.blank = uint16_t(blank);
    now.status.line_lock = locked;
    now.status.carrier = since_carrier < kCarrierLines;
    now.status.signal = since_sync < kSignalLines;
    if (!register_log.empty()) {
        const Registers &last = register_log.back().values;
        if (last.gain == now.gain && last.blank == now.blank && last.status.line_lock == now.status.line_lock
            && last.status.carrier == now.status.carrier && last.status.signal == now.status.signal)
            return;
    }
    register_log.push_back({t - 1, now});
    while (register_log.size() > 1 && register_log[1].sample + kRegisterHistory < t) {
        register_log.pop_front();
        register_log_cut = true;
    }
}

// three-line comb on the newest baseband sample, then the droop compensator and half-band
void Decoder::State::comb_and_remodulate(Decoder &decoder)
{
    // the comb works on the sample before the newest, so its neighbours exist
    const int64_t i = base_u.count() - 2;
    if (i < 0)
        return;
    auto high = [](const History &line, int64_t index) {
        return 2 * line.at(index) - line.at(index - 1) - line.at(index + 1);
    };
    const int64_t centre_u = base_u.at(i - kBaseLine), centre_v = base_v.at(i - kBaseLine);
    const int64_t centre_high_u = high(base_u, i - kBaseLine), centre_high_v = high(base_v, i - kBaseLine);
    const int64_t previous_high_u = high(base_u, i - 2 * kBaseLine), previous_high_v = high(base_v, i - 2 * kBaseLine);
    const int64_t next_high_u = high(base_u, i), next_high_v = high(base_v, i);
    const int64_t outer_u = previous_high_u + next_high_u, outer_v = previous_high_v + next_high_v;

    // comb the high band only where the centre line is the outer lines' crosstalk inverted
    const int64_t size = absolute(centre_high_u) + absolute(centre_high_v);
    const int64_t mirror = absolute(2 * centre_high_u + outer_u) + absolute(2 * centre_high_v + outer_v);
    const int64_t outer_difference = absolute(previous_high_u - next_high_u) + absolute(previous_high_v - next_high_v);
    int64_t comb_u = centre_u, comb_v = centre_v;
    if (size >= kCombMinimum && mirror <= size && 2 * outer_difference <= size) {
        comb_u = saturate(centre_u - round_shift(2 * centre_high_u - outer_u, 4), 13);
        comb_v = saturate(centre_v - round_shift(2 * centre_high_v - outer_v, 4), 13);
    }
    comb_u_stream.push(comb_u);
    comb_v_stream.push(comb_v);
    if (dumping(Stage::chroma))
        print(Stage::chroma, "C %lld %lld\n", (long long)comb_u, (long long)comb_v);

    // droop compensator on the combed sample before last
    if (i < 1)
        return;
    const int64_t c = table.compensator;
    const int64_t w_u = comb_u_stream.at(i - 1)
                        + round_shift(c * (2 * comb_u_stream.at(i - 1) - comb_u_stream.at(i - 2) - comb_u_stream.at(i)), 7);
    const int64_t w_v = comb_v_stream.at(i - 1)
                        + round_shift(c * (2 * comb_v_stream.at(i - 1) - comb_v_stream.at(i - 2) - comb_v_stream.at(i)), 7);
    comp_u.push(w_u);
    comp_v.push(w_v);

    // half-band to 20.25 MHz, three compensated samples behind
    const int64_t k = i - 4;
    if (k < 0)
        return;
    int64_t odd_u = 0, odd_v = 0;
    for (int j = 0; j < kHalfbandTaps; j++) {
        odd_u += table.halfband[j] * (comp_u.at(k - j) + comp_u.at(k + 1 + j));
        odd_v += table.halfband[j] * (comp_v.at(k - j) + comp_v.at(k + 1 + j));
    }
    half_u.push(comp_u.at(k));
    half_v.push(comp_v.at(k));
    remodulate(decoder, half_u.count() - 1);
    half_u.push(round_shift(odd_u, 12));
    half_v.push(round_shift(odd_v, 12));
    remodulate(decoder, half_u.count() - 1);
}

// order-3 CIC interpolator by 4, then luma as video minus remodulated chroma
void Decoder::State::remodulate(Decoder &decoder, int64_t q)
{
    for (int r = 0; r < 4; r++) {
        int64_t up_u = 0, up_v = 0;
        for (int l = r; l < 10; l += 4) {
            up_u += kCicTaps[l] * half_u.at(q - (l - r) / 4);
            up_v += kCicTaps[l] * half_v.at(q - (l - r) / 4);
        }
        up_u = round_shift(up_u, 4);
        up_v = round_shift(up_v, 4);
        const int64_t m = 4 * q + r;
        const int64_t tau = m - kRemodulationDelay;
        if (tau < 0)
            continue;
        const int index = int(uint32_t(phases.at(tau)) >> 22);
        const int64_t sine = table.sine[index];
        const int64_t cosine = table.sine[(index + kSineEntries / 4) & (kSineEntries - 1)];
        const int64_t chroma = round_shift(3 * (up_u * sine + up_v * cosine), 18);
        const int64_t luma_value = video.at(tau) - chroma;
        if (dumping(Stage::chroma))
            print(Stage::chroma, "%lld %lld %lld\n", (long long)luma_value, (long long)up_u, (long long)up_v);
        resample(decoder, tau, luma_value, up_u, up_v);
    }
}

// polyphase luma and linear chroma on the line-locked pixel grid
void Decoder::State::resample(Decoder &decoder, int64_t tau, int64_t luma_value, int64_t u, int64_t v)
{
    // tilt correction of a locked line from position 528 on
    if (line_active && current.locked && tau - int64_t(current.start) == kTiltFirst) {
        while (!tilts.empty() && tilts.front().start < current.start)
            tilts.pop_front();
        tilt_active = !tilts.empty() && tilts.front().start == current.start;
        if (tilt_active) {
            tilt = tilts.front();
            tilts.pop_front();
        }
        tilt_sum = 0;
    }
    if (tilt_active) {
        tilt_sum += luma_value - tilt.mean;
        const int64_t correction = round_shift(tilt.gain * saturate(tilt_sum >> 6, 18), 24);
        luma_value = saturate(luma_value + correction, 14);
    }
    luma.push(luma_value);
    chroma_u.push(u);
    chroma_v.push(v);
    last_tau = tau;

    // flywheel tick with no pixels
    if (!flywheels.empty() && flywheels.front() == uint64_t(tau)) {
        flywheels.pop_front();
        if (line_active)
            throw std::logic_error("decode model: flywheel tick before the last pixel of the line");
        LineTick flywheel;
        flywheel.sample = uint64_t(tau) + kTickLatency;
        flywheel.flywheel = true;
        if (dumping(Stage::resampler))
            print(Stage::resampler, "W %llu\n", (unsigned long long)tau);
        if (decoder.on_tick)
            decoder.on_tick(flywheel);
    }

    // line tick at the start sample of the head record
    if (!records.empty() && records.front().start == uint64_t(tau)) {
        if (line_active)
            throw std::logic_error("decode model: line tick before the last pixel of the line");
        current = records.front();
        records.pop_front();
        line_active = true;
        tilt_active = false;
        while (!tilts.empty() && tilts.front().start < current.start)
            tilts.pop_front();
        pixel = 0;
        pixel_accumulator = current.fraction + kActiveStartPeriods * current.step;
        line.tick.sample = current.start + kTickLatency;
        if (this->t > line.tick.sample)
            throw std::logic_error("decode model: line tick later than its stated latency");
        line.tick.kind = current.kind;
        line.tick.locked = current.locked;
        if (dumping(Stage::resampler))
            print(Stage::resampler, "T %d %d\n", int(current.kind), current.locked ? 1 : 0);
        if (decoder.on_tick)
            decoder.on_tick(line.tick);
    }
    if (!line_active)
        return;

    const int64_t grid = (pixel_accumulator + (1 << 17)) >> 18;
    const int64_t offset = grid >> 6;
    if (int64_t(current.start) + offset + kLumaTaps / 2 != tau)
        return;
    const int phase = int(grid & (kLumaPhases - 1));

    // luma taps from offset - 5 to offset + 6
    const int32_t *weights = &table.luma[size_t(phase) * kLumaTaps];
    int64_t sum = 0;
    for (int k = 0; k < kLumaTaps; k++)
        sum += weights[k] * luma.at(luma.count() - kLumaTaps + k);
    const int64_t y = std::clamp<int64_t>(16 + round_shift(sum, 17), 16, 235);

    // chroma of the pair from the even pixel
    int64_t c;
    if ((pixel & 1) == 0) {
        const int64_t base = chroma_u.count() - 1 - kLumaTaps / 2;
        const int64_t u0 = chroma_u.at(base), u1 = chroma_u.at(base + 1);
        const int64_t v0 = chroma_v.at(base), v1 = chroma_v.at(base + 1);
        const int64_t cb = u0 + round_shift(phase * (u1 - u0), 6);
        const int64_t cr = v0 + round_shift(phase * (v1 - v0), 6);
        c = std::clamp<int64_t>(128 + round_shift(cb, 4), 16, 240);
        pending_cr = int(std::clamp<int64_t>(128 + round_shift(cr, 4), 16, 240));
    } else {
        c = pending_cr;
    }
    line.y[pixel] = uint8_t(y);
    line.c[pixel] = uint8_t(c);
    if (dumping(Stage::resampler))
        print(Stage::resampler, "P %lld %lld\n", (long long)y, (long long)c);

    pixel++;
    pixel_accumulator += current.step;
    if (pixel == kPixels) {
        line_active = false;
        if (decoder.on_line)
            decoder.on_line(line);
    }
}

void Decoder::push(const uint16_t *codes, size_t count)
{
    for (size_t i = 0; i < count; i++)
        push(codes[i]);
}

Status Decoder::status() const
{
    Status status;
    status.line_lock = state_->locked;
    status.carrier = state_->since_carrier < kCarrierLines;
    status.signal = state_->since_sync < kSignalLines;
    return status;
}

uint64_t Decoder::samples() const { return state_->t; }

uint64_t Decoder::tick_horizon() const
{
    return state_->last_tau < 0 ? 0 : uint64_t(state_->last_tau) + kTickLatency;
}

Registers Decoder::registers_at(uint64_t cycle) const
{
    const std::deque<RegisterChange> &log = state_->register_log;

    // find the newest change that the register shows at this cycle
    auto value_at = [&](uint64_t latency) -> const Registers & {
        static const Registers reset_values = [] {
            Registers values;
            values.gain = uint16_t(kGainReset);
            values.blank = uint16_t(kBlankReset);
            return values;
        }();
        for (auto change = log.rbegin(); change != log.rend(); ++change)
            if (change->sample + latency <= cycle)
                return change->values;
        if (state_->register_log_cut)
            throw std::logic_error("decode model: register history no longer holds that cycle");
        return reset_values;
    };

    Registers registers;
    registers.gain = value_at(kGainLatency).gain;
    registers.blank = value_at(kBlankLatency).blank;
    registers.status.line_lock = value_at(kLineLockLatency).status.line_lock;
    registers.status.carrier = value_at(kCarrierLatency).status.carrier;
    registers.status.signal = value_at(kSignalLatency).status.signal;
    return registers;
}

void Decoder::dump(Stage stage, const std::string &path)
{
    std::FILE *&file = state_->files[int(stage)];
    if (file)
        std::fclose(file);
    file = std::fopen(path.c_str(), "w");
    if (!file)
        throw std::runtime_error("cannot write " + path);
}

}  // namespace decode
}  // namespace ks
