// Cameras outside the line-lock range at full size

#include <algorithm>
#include <chrono>
#include <cmath>
#include <cstdarg>
#include <cstdio>
#include <cstring>
#include <string>
#include <vector>

#include "../top/frame_start_waits.h"
#include "../top/harness.h"
#include "Vtb_top.h"
#include "Vtb_top___024root.h"
#include "ks_coax.h"
#include "verilated.h"

using namespace ks;

namespace {

const int kActiveLines = 360;
const int kField = kActiveLines + 15;
const int kSlot = 2 * kField;
const int kFrameLines = 2 * kActiveLines;
const double kLinePs = 1e12 / 22.5e3;
const double kReferencePpm = 30;
const double kCameraPpm[4] = {100, -100, 50, -20};
const uint64_t kNcoModulus = uint64_t(3300) << 20;
const int kOdd = 1;
const double kRunFrames = 6;

// Model ticks come within one decoder block of their sample, well under a microsecond.
const double kTimerJitterPs = 0.5e6;

// Frame start waits at the port, at the reset counts
const FrameStartBound kPortBound(dphy_reset_counts(), kTimerJitterPs);

std::string format(const char* pattern, ...) __attribute__((format(printf, 1, 2)));
std::string format(const char* pattern, ...) {
    char text[512];
    va_list args;
    va_start(args, pattern);
    std::vsnprintf(text, sizeof text, pattern, args);
    va_end(args);
    return text;
}

double sample_ps() { return 1e12 / kAdcHz / (1 + kReferencePpm * 1e-6); }
double byte_ps() { return 1e12 / 74.25e6 / (1 + kReferencePpm * 1e-6); }

// Frame period of a camera in harness time; the camera's offset is against the ADC clock.
double camera_frame_ps(double ppm) { return kSlot * kLinePs / (1 + ppm * 1e-6) / (1 + kReferencePpm * 1e-6); }

// 750 flywheel lines of 3600 samples
double flywheel_frame_ps() { return kSlot * 3600 * sample_ps(); }

struct Case {
    std::string name;
    double ppm;
    int drop_period;
    int drop_lines;
    bool off_range() const { return drop_period == 0; }
};

struct TimerStart {
    uint64_t time_ps = 0;
    uint16_t number = 0;
    bool flagged = false;
};

struct ReceivedFrame {
    int port = 0;
    uint16_t number = 0;
    uint64_t start_ps = 0;
    int lines = 0;
    bool flag_start = false;
    uint8_t start_reason = 0;
    bool flag_end = false;
    uint8_t end_reason = 0;
    bool ended = false;
    bool cut = false;     // a generic packet with reason bit 4
    int lock_state = -1;  // byte 1 of the embedded data
};

struct ChannelRecord {
    std::vector<TimerStart> timer_starts;
    std::vector<uint64_t> relock_ps;
    std::vector<ReceivedFrame> frames;
    bool open = false;
};

// NCO ticks of one frame of the odd channel's line SRAM, from the release of
// its frame start to that of its frame end
struct PacedFrame {
    uint16_t number = 0;
    int carried_trim = 0;
    int ticks = 0;
    std::vector<int> underruns;
    bool closed = false;
};

#define KS_SRAM(root, name) (root).tb_top__DOT__dut__DOT__g_channel__BRA__1__KET____DOT__channel__DOT__line_sram__DOT__##name

class Recorder {
  public:
    explicit Recorder(Harness& bench) : bench_(bench) {
        Vtb_top___024root& root = *bench.top().rootp;
        phase_sum_ = &KS_SRAM(root, phase_sum);
        frame_open_ = &KS_SRAM(root, frame_open);
        fill_ = &KS_SRAM(root, fill);
        trim_ = &KS_SRAM(root, trim);
        open_number_ = &KS_SRAM(root, open_number);
        lines_used_ = &KS_SRAM(root, lines_used);
        overrun_ = &root.tb_top__DOT__dut__DOT____Vcellout__g_channel__BRA__1__KET____DOT__channel__stat_overrun;
        bench.on_step = [this] { sample_sram(); };
        bench.on_model_tick = [this](int c, uint64_t, const sys::TickOutput& out) { model_tick(c, out); };
        for (int port = 0; port < 2; ++port) {
            auto previous = bench.receiver(port).on_packet;
            bench.receiver(port).on_packet = [this, previous, port](const Packet& packet, uint64_t time_ps) {
                previous(packet, time_ps);
                receive(port, packet, time_ps);
            };
        }
    }

    ChannelRecord& channel(int c) { return channels_[c]; }
    const std::vector<PacedFrame>& paced() const { return paced_; }
    uint64_t underruns() const { return underruns_; }
    uint64_t overruns() const { return overruns_; }
    int slots_high() const { return slots_high_; }

  private:
    void sample_sram() {
        slots_high_ = std::max<int>(slots_high_, *lines_used_);
        bool overrun = *overrun_;
        overruns_ += overrun && !overrun_seen_;
        overrun_seen_ = overrun;

        // a frame opens at the release of its frame start, with the trim it carries
        bool open = *frame_open_;
        if (open && !open_seen_) {
            PacedFrame frame;
            frame.number = *open_number_;
            frame.carried_trim = int16_t(uint16_t(*trim_ << 6)) >> 6;
            paced_.push_back(frame);
        } else if (!open && open_seen_ && !paced_.empty()) {
            paced_.back().closed = true;
        }
        open_seen_ = open;

        bool tick = *phase_sum_ >= kNcoModulus && open;
        if (tick && !in_tick_ && !paced_.empty()) {
            PacedFrame& frame = paced_.back();
            ++frame.ticks;
            if (*fill_ == 0) {
                frame.underruns.push_back(frame.ticks);
                ++underruns_;
            }
        }
        in_tick_ = tick;
    }

    void model_tick(int c, const sys::TickOutput& out) {
        ChannelRecord& record = channels_[c];
        if (out.relock)
            record.relock_ps.push_back(bench_.now());
        for (const sys::Command& command : out.commands)
            if (command.tag.frame_start)
                record.timer_starts.push_back(
                    {bench_.now(), command.tag.frame_number, command.tag.flag_start || command.op == sys::Op::pattern});
    }

    void receive(int port, const Packet& packet, uint64_t time_ps) {
        ChannelRecord& record = channels_[packet.virtual_channel & 3];
        if (packet.data_type == kFrameStart) {
            ReceivedFrame frame;
            frame.port = port;
            frame.number = packet.word_count;
            frame.start_ps = time_ps;
            record.frames.push_back(frame);
            record.open = true;
            return;
        }
        if (!record.open)
            return;
        ReceivedFrame& frame = record.frames.back();
        if (packet.data_type == kEmbedded8 && packet.payload.size() > 1) {
            frame.lock_state = packet.payload[1];
        } else if (packet.data_type == kGenericShort1) {
            frame.cut |= (packet.word_count & sys::kCut) != 0;
            if (frame.lines == 0) {
                frame.flag_start = true;
                frame.start_reason = uint8_t(packet.word_count);
            } else {
                frame.flag_end = true;
                frame.end_reason = uint8_t(packet.word_count);
            }
        } else if (packet.data_type == kYuv422) {
            ++frame.lines;
        } else if (packet.data_type == kFrameEnd) {
            frame.ended = true;
            record.open = false;
        }
    }

    Harness& bench_;
    const QData* phase_sum_;
    const CData* frame_open_;
    const CData* fill_;
    const SData* trim_;
    const SData* open_number_;
    const CData* lines_used_;
    const CData* overrun_;
    bool in_tick_ = false;
    bool open_seen_ = false;
    bool overrun_seen_ = false;
    int slots_high_ = 0;
    uint64_t underruns_ = 0;
    uint64_t overruns_ = 0;
    std::vector<PacedFrame> paced_;
    ChannelRecord channels_[4];
};

std::string channel_name(const std::string& name, int c) { return name + "_vc" + std::to_string(c); }

// Underruns of one frame by the pacing rules of the output path. Line 1 is
// complete when the frame start is released and the NCO restarts, line k is
// complete k - 1 camera lines later, a line leaves on a credit once complete,
// and every NCO tick sets the trim from the fill and counts an underrun at fill 0
// until the last line has left.
struct Forecast {
    int first = 0;
    int count = 0;
    int fill_high = 0;
};

Forecast forecast(double line_cycles, int carried_trim) {
    auto period = [](int trim) { return 3300.0 * 1048576 / (1048576 + trim); };
    auto trim_of = [](int fill) { return fill == 0 ? -209 : fill == 1 ? -105 : fill == 2 ? 0 : fill == 3 ? 105 : 209; };
    auto complete = [&](int line) { return (line - 1) * line_cycles; };
    Forecast result;
    int released = 0, credit = 0, trim = carried_trim;
    double tick = period(trim);
    for (int index = 1; released < kFrameLines - 1 && index < 4 * kFrameLines; ++index) {
        while (credit > 0 && released < kFrameLines - 1 && complete(released + 1) <= tick) {
            ++released;
            --credit;
        }
        if (released == kFrameLines - 1)
            break;
        int fill = 0;
        while (released + fill + 1 < kFrameLines && complete(released + fill + 1) <= tick)
            ++fill;
        result.fill_high = std::max(result.fill_high, fill);
        if (fill == 0) {
            result.first = result.first ? result.first : index;
            ++result.count;
        }
        trim = trim_of(fill);
        credit = std::min(credit + 1, 2);
        if (complete(released + 1) <= tick) {
            ++released;
            --credit;
        }
        tick += period(trim);
    }
    return result;
}

// Frames of the odd channel whose pacing is judged: closed, with the camera's
// line period known from the timer starts of the frame and the next
struct PacingJudgement {
    int frames = 0;
    int wrong = 0;
    int fill_high = 0;
    uint64_t forecast_total = 0;
    std::string listed;
};

PacingJudgement judge_pacing(const std::vector<PacedFrame>& paced, const ChannelRecord& record) {
    PacingJudgement result;
    for (size_t k = 1; k < paced.size(); ++k) {
        const PacedFrame& frame = paced[k];
        if (!frame.closed)
            continue;
        const TimerStart* start = nullptr;
        const TimerStart* next = nullptr;
        for (size_t s = 0; s + 1 < record.timer_starts.size(); ++s)
            if (record.timer_starts[s].number == frame.number) {
                start = &record.timer_starts[s];
                next = &record.timer_starts[s + 1];
            }
        if (!start || uint16_t(start->number + 1) != next->number)
            continue;

        // a frame cut at a relock gives no line period
        double interval = double(next->time_ps - start->time_ps);
        if (std::fabs(interval / flywheel_frame_ps() - 1) > 0.01)
            continue;
        double line_cycles = interval / kSlot / byte_ps();
        Forecast expected = forecast(line_cycles, frame.carried_trim);
        int seen = int(frame.underruns.size());
        int skipped = seen ? frame.underruns.back() - frame.underruns.front() + 1 - seen : 0;
        bool near = expected.count == 0 ? seen == 0
                                        : seen > 0 && std::abs(frame.underruns.front() - expected.first) <= 1 &&
                                              std::abs(seen - expected.count) <= 1;
        ++result.frames;
        result.wrong += !near;
        result.fill_high = std::max(result.fill_high, expected.fill_high);
        result.forecast_total += expected.count;
        result.listed += format(" frame %u: line %.2f cycles, trim %d, %d ticks, underruns %d from tick %d "
                                "(forecast %d from %d)%s;",
                                frame.number, line_cycles, frame.carried_trim, frame.ticks, seen,
                                seen ? frame.underruns.front() : 0, expected.count, expected.first,
                                skipped ? format(", %d of its ticks after the first without one", skipped).c_str() : "");
    }
    if (!result.listed.empty())
        result.listed.pop_back();
    return result;
}

// Intervals between timer starts and port starts of consecutive frames. A port
// interval that begins at the first frame after a cut or closed frame is
// marked as one after a relock.
struct Intervals {
    std::vector<double> timer;
    std::vector<PortInterval> port;
    double timer_mean = 0, port_mean = 0;
};

Intervals intervals(const ChannelRecord& record, uint64_t from_ps, uint64_t to_ps, bool live_only) {
    Intervals result;
    for (size_t k = 1; k < record.timer_starts.size(); ++k) {
        const TimerStart& before = record.timer_starts[k - 1];
        const TimerStart& start = record.timer_starts[k];
        if (before.time_ps < from_ps || start.time_ps >= to_ps || uint16_t(before.number + 1) != start.number ||
            (live_only && (before.flagged || start.flagged)))
            continue;
        result.timer.push_back(double(start.time_ps - before.time_ps));
    }
    for (size_t k = 1; k < record.frames.size(); ++k) {
        const ReceivedFrame& before = record.frames[k - 1];
        const ReceivedFrame& frame = record.frames[k];
        if (before.start_ps < from_ps || frame.start_ps >= to_ps || uint16_t(before.number + 1) != frame.number ||
            (live_only && (before.flag_start || frame.flag_start)))
            continue;
        result.port.push_back({double(frame.start_ps) - double(before.start_ps), 0, 2,
                               k >= 2 && record.frames[k - 2].cut, format("%u-%u", before.number, frame.number)});
    }
    for (double value : result.timer)
        result.timer_mean += value / result.timer.size();
    for (const PortInterval& interval : result.port)
        result.port_mean += interval.port_ps / result.port.size();
    return result;
}

std::vector<PortInterval> expecting(const Intervals& measured, double period_ps) {
    std::vector<PortInterval> port = measured.port;
    for (PortInterval& interval : port)
        interval.expected_ps = period_ps;
    return port;
}

bool timer_within(const Intervals& measured, double period_ps) {
    bool passed = measured.timer.size() >= 3;
    for (double value : measured.timer)
        passed &= std::fabs(value - period_ps) < kTimerJitterPs;
    return passed;
}

bool within(const Intervals& measured, double period_ps, std::string* listed = nullptr) {
    std::vector<PortInterval> port = expecting(measured, period_ps);
    bool passed = timer_within(measured, period_ps) && port.size() >= 3 && kPortBound.all_hold(port);
    double worst_timer = 0;
    for (double value : measured.timer)
        worst_timer = std::max(worst_timer, std::fabs(value - period_ps));
    if (listed)
        *listed = format("expected %.5f ms (%+.0f ppm from 33.33333 ms); timer %zu intervals, mean %.5f ms, worst "
                         "%.3f us off; port %zu intervals, mean %.5f ms, ",
                         period_ps * 1e-9, (kSlot * kLinePs / period_ps - 1) * 1e6, measured.timer.size(),
                         measured.timer_mean * 1e-9, worst_timer * 1e-6, port.size(), measured.port_mean * 1e-9) +
                  kPortBound.summary(port);
    return passed;
}

bool cut_at_relock(const ReceivedFrame& frame) { return frame.ended && frame.flag_end && (frame.end_reason & sys::kCut); }

// Received frames that lost packets: no frame end or fewer than 720 lines. A
// frame cut at a relock is short by design.
int frames_short(const ChannelRecord& record, uint64_t before_ps, std::string& listed) {
    int lost = 0;
    for (const ReceivedFrame& frame : record.frames) {
        if (frame.start_ps >= before_ps || (frame.ended && frame.lines == kFrameLines) || cut_at_relock(frame))
            continue;
        ++lost;
        listed += format(" %u (%d lines%s)", frame.number, frame.lines, frame.ended ? "" : ", no end");
    }
    return lost;
}

int numbers_missing(const ChannelRecord& record) {
    int missing = 0;
    for (size_t k = 1; k < record.frames.size(); ++k)
        missing += uint16_t(record.frames[k].number - record.frames[k - 1].number - 1);
    return missing;
}

// Frames of the odd channel as the output path specifies them for the case
struct FlagJudgement {
    int frames = 0;
    int wrong = 0;
    std::string listed;
};

FlagJudgement judge_flags(const Case& test, const std::vector<ReceivedFrame>& frames,
                          const std::vector<PacedFrame>& paced, size_t relocks, uint64_t before_ps) {
    FlagJudgement result;
    bool live_seen = false;
    for (const ReceivedFrame& frame : frames) {
        if (frame.start_ps >= before_ps)
            continue;
        bool underran = false;
        for (const PacedFrame& pace : paced)
            underran |= pace.number == frame.number && !pace.underruns.empty();
        bool line_lock = frame.lock_state >= 0 && (frame.lock_state >> 1 & 1);
        int state = frame.lock_state >= 0 ? frame.lock_state >> 4 & 3 : -1;
        bool right = frame.ended && frame.lines == kFrameLines;
        if (test.off_range()) {
            // no signal from the first frame on, an end flag only for an underrun
            right &= frame.flag_start && frame.start_reason == sys::kNoSignal && !line_lock && state == 0;
            right &= frame.flag_end == underran && (!frame.flag_end || frame.end_reason == sys::kSramFault);
        } else {
            // live and whole from the first live frame on
            live_seen |= !frame.flag_start;
            if (!live_seen)
                continue;
            right &= !frame.flag_start && !frame.flag_end && line_lock && state == 2;
        }
        ++result.frames;
        result.wrong += !right;
        if (!right || result.listed.size() < 400)
            result.listed += format(" %u%s%s%s", frame.number, frame.flag_start ? " flagged" : " live",
                                    frame.flag_end ? format(" end 0x%02X", frame.end_reason).c_str() : "",
                                    right ? "" : " (wrong)");
    }
    size_t relocks_expected = test.off_range() ? 0 : 1;
    if (relocks != relocks_expected)
        ++result.wrong;
    result.listed = format("%d frames judged, %d wrong, %zu relocks (%zu expected):", result.frames, result.wrong,
                           relocks, relocks_expected) +
                    result.listed;
    if (result.frames < 3)
        ++result.wrong;
    return result;
}

// Read a counter of the odd channel while the probe counts the same events
void read_counter(Harness& bench, uint16_t offset, const uint64_t& events, uint32_t& value, uint64_t& before,
                  uint64_t& after) {
    before = events;
    value = bench.read_register(uint16_t(reg::channel_block(kOdd) + offset), 4);
    after = events;
}

void run(const Case& test, const std::string& result_path) {
    auto wall_start = std::chrono::steady_clock::now();
    std::string name = "tb_off_range_" + test.name;
    HarnessConfig config;
    config.name = name;
    config.result_path = result_path;
    config.active_lines = kActiveLines;
    config.ref_ppm = kReferencePpm;
    for (int c = 0; c < 4; ++c)
        config.cameras[c].ppm = kCameraPpm[c];
    config.cameras[kOdd].ppm = test.ppm;
    config.cameras[kOdd].sync_drop_period = test.drop_period;
    config.cameras[kOdd].sync_drop_lines = test.drop_lines;
    config.line_sram_events[kOdd] = true;
    Harness bench(config);
    Recorder recorder(bench);
    std::printf("%s: camera %d at %+.0f ppm, sync left out on %d lines of every %d\n", name.c_str(), kOdd, test.ppm,
                test.drop_lines, test.drop_period);

    // all four channels on both ports
    bench.run_for_us(300);
    bench.write_register(reg::kPortMap, 0x0C);
    bench.write_register(reg::kPortEnable, 0x03);
    bench.write_register(reg::kChannelEnable, 0x0F);
    for (int period = 1; period <= int(kRunFrames + 0.5); ++period) {
        bench.run_lines(std::min(1.0, kRunFrames - (period - 1)) * kSlot);
        std::printf("%s: frame period %d done, %zu frames of vc1, %llu underruns and %llu overruns so far\n",
                    name.c_str(), period, recorder.channel(kOdd).frames.size(),
                    (unsigned long long)recorder.underruns(), (unsigned long long)recorder.overruns());
    }
    uint64_t stop = bench.now();
    uint64_t settled = stop - uint64_t(kSlot * kLinePs);

    // counters through the registers, each between the probe's counts around the read
    uint32_t underruns = 0, overruns = 0;
    uint64_t underruns_before = 0, underruns_after = 0, overruns_before = 0, overruns_after = 0;
    read_counter(bench, reg::kUnderruns, recorder.underruns(), underruns, underruns_before, underruns_after);
    read_counter(bench, reg::kOverruns, recorder.overruns(), overruns, overruns_before, overruns_after);

    // The model leaves out the line SRAM, so a frame end that an underrun flags differs from it.
    uint64_t flagged_ends = 0;
    for (const ReceivedFrame& frame : recorder.channel(kOdd).frames)
        flagged_ends += frame.ended && frame.flag_end && (frame.end_reason & sys::kSramFault);
    bench.finish_checks({}, flagged_ends);

    // frames of the odd channel flagged or live as specified
    ChannelRecord& odd = recorder.channel(kOdd);
    FlagJudgement flags = judge_flags(test, odd.frames, recorder.paced(), odd.relock_ps.size(), settled);
    bench.results().check(channel_name(name, kOdd) + "_flags", flags.wrong == 0, flags.listed);
    std::vector<ReceivedFrame> spoiled = odd.frames;
    ReceivedFrame* last = nullptr;
    for (ReceivedFrame& frame : spoiled)
        if (frame.start_ps < settled)
            last = &frame;
    if (last) {
        last->flag_start = !test.off_range();
        last->start_reason = sys::kNoSignal;
    }
    FlagJudgement spoiled_flags = judge_flags(test, spoiled, recorder.paced(), odd.relock_ps.size(), settled);
    bench.results().check(channel_name(name, kOdd) + "_flags_negative", last && spoiled_flags.wrong > 0,
                          test.off_range() ? "the same frames with the last judged one live are rejected"
                                           : "the same frames with the last judged one flagged are rejected");

    // frame starts at the camera's rate, live or not
    uint64_t first_live = 0;
    for (const TimerStart& start : odd.timer_starts)
        if (!start.flagged) {
            first_live = start.time_ps;
            break;
        }
    // live frames at the camera's rate, no-signal frames at the flywheel's
    uint64_t from = test.off_range() ? 0 : first_live;
    Intervals measured = intervals(odd, from, stop, !test.off_range());
    std::string listed;
    double expected_ps = test.off_range() ? flywheel_frame_ps() : camera_frame_ps(test.ppm);
    bool right_rate = (test.off_range() || first_live) && within(measured, expected_ps, &listed);
    bench.results().check(channel_name(name, kOdd) + "_frame_interval", right_rate,
                          format("camera %+.0f ppm, %s frames: ", test.ppm, test.off_range() ? "no-signal" : "live") +
                              listed);
    double further = test.ppm + (test.ppm < 0 ? -100 : 100);
    double wrong_ps = test.off_range() ? camera_frame_ps(test.ppm) : camera_frame_ps(further);
    bench.results().check(channel_name(name, kOdd) + "_frame_interval_negative", !timer_within(measured, wrong_ps),
                          test.off_range()
                              ? format("the same timer intervals are rejected against the camera's own %+.0f ppm",
                                       test.ppm)
                              : format("the same timer intervals are rejected against a camera at %+.0f ppm", further));

    // one port interval just beyond each bound, steady and after a relock
    for (bool after_relock : {false, true}) {
        std::string note;
        std::vector<PortInterval> planted = kPortBound.planted(expecting(measured, expected_ps), after_relock, note);
        bool refused = !planted.empty() && !kPortBound.all_hold(planted);
        bench.results().check(channel_name(name, kOdd) +
                                  (after_relock ? "_port_relock_interval_negative" : "_port_interval_negative"),
                              refused, note + (planted.empty() ? "" : refused ? ", refused" : ", accepted"));
    }

    // no-signal frames against the nominal rate of the flywheel
    if (test.off_range()) {
        bool nominal = within(measured, flywheel_frame_ps(), &listed);
        bench.results().check(channel_name(name, kOdd) + "_nominal_rate", nominal, "no-signal frames: " + listed);
        Intervals slipped = measured;
        slipped.timer.assign(measured.timer.size(), flywheel_frame_ps());
        for (PortInterval& interval : slipped.port)
            interval.port_ps = flywheel_frame_ps();
        if (!slipped.timer.empty() && !slipped.port.empty()) {
            slipped.timer[0] += kLinePs;
            slipped.port[0].port_ps += kLinePs;
        }
        bench.results().check(channel_name(name, kOdd) + "_nominal_rate_negative", !within(slipped, flywheel_frame_ps()),
                              "nominal intervals with one frame start a line period late are rejected");
    }

    // underruns frame by frame against the pacing rules, and the counter
    PacingJudgement pacing = judge_pacing(recorder.paced(), odd);
    bool counted = underruns >= underruns_before && underruns <= underruns_after;
    bench.results().check(channel_name(name, kOdd) + "_underruns", pacing.frames >= 3 && pacing.wrong == 0 && counted,
                          format("UNDERRUNS %u, %llu to %llu seen around the read; %d frames judged, %d off the "
                                 "forecast, %llu forecast in them:",
                                 underruns, (unsigned long long)underruns_before, (unsigned long long)underruns_after,
                                 pacing.frames, pacing.wrong, (unsigned long long)pacing.forecast_total) +
                              pacing.listed);
    // plant into a whole frame, since a frame cut at a relock is not judged
    std::vector<PacedFrame> planted = recorder.paced();
    for (size_t k = 1; k < planted.size(); ++k)
        if (planted[k].closed && planted[k].ticks >= kFrameLines - 2) {
            planted[k].underruns.insert(planted[k].underruns.begin(), 100);
            break;
        }
    PacingJudgement planted_pacing = judge_pacing(planted, odd);
    bench.results().check(channel_name(name, kOdd) + "_underruns_negative", planted_pacing.wrong > 0,
                          "the same frames with one more underrun at NCO tick 100 of the first whole frame are "
                          "rejected");

    // no overrun while the forecast fill stays below the five lines that take every slot
    auto no_overrun = [&](uint64_t counted, uint64_t seen) {
        return counted == 0 && seen == 0 && pacing.frames >= 3 && pacing.fill_high <= 4;
    };
    bench.results().check(channel_name(name, kOdd) + "_overruns", no_overrun(overruns, overruns_after),
                          format("OVERRUNS %u, %llu seen, forecast fill at most %d lines, at most %d of 6 slots in use",
                                 overruns, (unsigned long long)overruns_after, pacing.fill_high,
                                 recorder.slots_high()));
    bench.results().check(channel_name(name, kOdd) + "_overruns_negative", !no_overrun(overruns + 1, overruns_after + 1),
                          "the same run with one overrun counted and seen is rejected");

    // the other three channels lose nothing
    std::string lost_listed;
    int lost = 0, missing = 0, few = 0;
    for (int other : {0, 2, 3}) {
        std::string frames_listed;
        const ChannelRecord& record = recorder.channel(other);
        int short_frames = frames_short(record, settled, frames_listed);
        int gaps = numbers_missing(record);
        lost += short_frames;
        missing += gaps;
        few += record.frames.size() < 3;
        lost_listed += format(" vc%d %zu frames, %d short, %d numbers missing%s;", other, record.frames.size(),
                              short_frames, gaps, frames_listed.c_str());
    }
    lost_listed.pop_back();
    bench.results().check(name + "_others_no_packet_lost", lost == 0 && missing == 0 && few == 0, lost_listed);
    ChannelRecord damaged = recorder.channel(0);
    ReceivedFrame* victim = nullptr;
    for (ReceivedFrame& frame : damaged.frames)
        if (frame.start_ps < settled && frame.ended && frame.lines == kFrameLines && !cut_at_relock(frame)) {
            victim = &frame;
            break;
        }
    std::string unused;
    if (victim)
        --victim->lines;
    bench.results().check(name + "_others_no_packet_lost_negative", victim && frames_short(damaged, settled, unused) > 0,
                          victim ? format("whole frame %u of vc0 with one line removed is rejected", victim->number)
                                 : std::string("no whole frame of vc0 to spoil"));

    double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
    std::printf("%s: %.1f ms simulated in %.1f min of wall time\n", name.c_str(), bench.now() * 1e-9, wall / 60);
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    std::setvbuf(stdout, nullptr, _IOLBF, 0);
    std::string scenario, result_path;
    for (int i = 1; i + 1 < argc; ++i) {
        if (!std::strcmp(argv[i], "--scenario"))
            scenario = argv[++i];
        else if (!std::strcmp(argv[i], "--result"))
            result_path = argv[++i];
    }

    // Beyond the 0.1 % of line lock, and a camera that leaves out 3 syncs in every 40 lines
    const Case cases[] = {
        {"minus_1500ppm", -1500, 0, 0},
        {"plus_3000ppm", 3000, 0, 0},
        {"minus_3000ppm", -3000, 0, 0},
        {"sync_drop", kCameraPpm[kOdd], 40, 3},
    };
    for (const Case& test : cases)
        if (test.name == scenario) {
            run(test, result_path);
            return 0;
        }
    std::fprintf(stderr, "unknown scenario %s\n", scenario.c_str());
    return 2;
}
