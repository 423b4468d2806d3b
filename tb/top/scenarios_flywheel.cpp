// Flywheel scenarios for cameras without lock

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <string>
#include <vector>

#include "frame_start_waits.h"
#include "scenarios.h"

namespace ks {

namespace {

// A model tick lies within a decoder block of its sample, and a frame start
// at the port waits as the CSI-2 ports chapter derives it at the reset counts.
const double kTimerJitterPs = 0.5e6;
const FrameStartBound kPortBound(dphy_reset_counts(), kTimerJitterPs);

struct TimerStart {
    uint64_t time_ps = 0;
    uint16_t number = 0;
    bool flagged = false;
};

struct PortFrame {
    uint64_t start_ps = 0;
    uint16_t number = 0;
    bool flag_start = false;
    uint8_t end_reason = 0;
    int lines = 0;
    bool ended = false;
};

// Frame starts of every channel at the model's timer and at the ports. The
// maps stay at their reset values, so a frame's VC is its channel.
class FrameRecord {
  public:
    explicit FrameRecord(Harness& bench) : bench_(bench) {
        auto tick_hook = bench.on_model_tick;
        bench.on_model_tick = [this, tick_hook](int c, uint64_t tick, const sys::TickOutput& out) {
            for (const sys::Command& command : out.commands)
                if (command.tag.frame_start)
                    timer[c].push_back({bench_.now(), command.tag.frame_number,
                                        command.tag.flag_start || command.op == sys::Op::pattern});
            if (tick_hook)
                tick_hook(c, tick, out);
        };
        auto packet_hook = bench.on_packet;
        bench.on_packet = [this, packet_hook](int port, const Packet& packet, uint64_t time_ps) {
            receive(packet, time_ps);
            if (packet_hook)
                packet_hook(port, packet, time_ps);
        };
    }

    std::array<std::vector<TimerStart>, 4> timer;
    std::array<std::vector<PortFrame>, 4> port;

  private:
    void receive(const Packet& packet, uint64_t time_ps) {
        std::vector<PortFrame>& frames = port[packet.virtual_channel & 3];
        if (packet.data_type == kFrameStart) {
            PortFrame frame;
            frame.start_ps = time_ps;
            frame.number = packet.word_count;
            frames.push_back(frame);
            return;
        }
        if (frames.empty() || frames.back().ended)
            return;
        PortFrame& frame = frames.back();
        if (packet.data_type == kGenericShort1) {
            if (frame.lines == 0)
                frame.flag_start = true;
            else
                frame.end_reason = uint8_t(packet.word_count);
        } else if (packet.data_type == kYuv422) {
            ++frame.lines;
        } else if (packet.data_type == kFrameEnd) {
            frame.ended = true;
        }
    }

    Harness& bench_;
};

// Intervals between consecutive flagged frame starts inside a time range,
// where neither frame was cut at a relock
struct Spacing {
    std::vector<double> timer;
    std::vector<PortInterval> port;
    double worst_timer = 0;

    std::vector<PortInterval> expecting(double period_ps) const {
        std::vector<PortInterval> result = port;
        for (PortInterval& interval : result)
            interval.expected_ps = period_ps;
        return result;
    }

    bool nominal(double period_ps, size_t least) const {
        bool passed = timer.size() >= least && port.size() >= least;
        for (double value : timer)
            passed &= std::fabs(value - period_ps) < kTimerJitterPs;
        return passed && kPortBound.all_hold(expecting(period_ps));
    }

    std::string note(double period_ps) const {
        char text[160];
        std::snprintf(text, sizeof text, "%zu intervals at the timer, worst %.3f us off a period of %.3f us; port ",
                      timer.size(), worst_timer * 1e-6, period_ps * 1e-6);
        return text + kPortBound.summary(expecting(period_ps));
    }
};

Spacing flagged_spacing(const FrameRecord& record, int c, uint64_t from_ps, uint64_t to_ps, double period_ps) {
    Spacing spacing;
    const auto& timer = record.timer[c];
    for (size_t k = 1; k < timer.size(); ++k)
        if (timer[k - 1].time_ps >= from_ps && timer[k].time_ps < to_ps && timer[k - 1].flagged && timer[k].flagged &&
            uint16_t(timer[k - 1].number + 1) == timer[k].number)
            spacing.timer.push_back(double(timer[k].time_ps - timer[k - 1].time_ps));
    const auto& port = record.port[c];
    for (size_t k = 1; k < port.size(); ++k)
        if (port[k - 1].start_ps >= from_ps && port[k].start_ps < to_ps && port[k - 1].flag_start &&
            port[k].flag_start && !(port[k - 1].end_reason & sys::kCut) &&
            uint16_t(port[k - 1].number + 1) == port[k].number)
            spacing.port.push_back({double(port[k].start_ps) - double(port[k - 1].start_ps), period_ps, 2,
                                    k >= 2 && (port[k - 2].end_reason & sys::kCut),
                                    std::to_string(port[k - 1].number) + "-" + std::to_string(port[k].number)});
    for (double value : spacing.timer)
        spacing.worst_timer = std::max(spacing.worst_timer, std::fabs(value - period_ps));
    return spacing;
}

// Frames of the other channels that lost a packet: no frame end, too few
// lines, or a frame number left out
int packets_lost(const FrameRecord& record, int skip, int lines, uint64_t before_ps, std::string& listed) {
    int lost = 0;
    char text[120];
    for (int c = 0; c < 4; ++c) {
        if (c == skip)
            continue;
        const auto& frames = record.port[c];
        int short_frames = 0, gaps = 0;
        for (size_t k = 0; k < frames.size(); ++k) {
            if (frames[k].start_ps >= before_ps)
                continue;
            short_frames += !frames[k].ended || frames[k].lines != lines;
            if (k > 0)
                gaps += uint16_t(frames[k].number - frames[k - 1].number - 1);
        }
        lost += short_frames + gaps + (frames.size() < 3);
        std::snprintf(text, sizeof text, " vc%d %zu frames, %d short, %d numbers left out;", c, frames.size(),
                      short_frames, gaps);
        listed += text;
    }
    if (!listed.empty())
        listed.pop_back();
    return lost;
}

// The spacing at the flywheel's rate, the same with one frame start a line
// period late rejected, and one port interval just beyond each frame start
// bound refused
void check_nominal(Harness& bench, const std::string& check, const Spacing& spacing, double period_ps, size_t least,
                   const std::string& note) {
    bench.results().check(check, spacing.nominal(period_ps, least), note + spacing.note(period_ps));
    Spacing slipped = spacing;
    if (!slipped.timer.empty() && !slipped.port.empty()) {
        slipped.timer[0] += bench.line_us() * 1e6;
        slipped.port[0].port_ps += bench.line_us() * 1e6;
    }
    bench.results().check(check + "_negative", !slipped.nominal(period_ps, least),
                          "the same intervals with one frame start a line period late are rejected");
    for (bool after_relock : {false, true}) {
        std::string planted_note;
        std::vector<PortInterval> planted =
            kPortBound.planted(spacing.expecting(period_ps), after_relock, planted_note);
        bool refused = !planted.empty() && !kPortBound.all_hold(planted);
        bench.results().check(check + (after_relock ? "_port_relock_negative" : "_port_negative"), refused,
                              planted_note + (planted.empty() ? "" : refused ? ", refused" : ", accepted"));
    }
}

double flywheel_frame_ps(const HarnessConfig& config) {
    return frame_lines(config) * 3600 * 1e12 / 81e6 * (1 - config.ref_ppm * 1e-6);
}

// Camera 1 leaves out its sync on 10 lines of every 40, two more than line
// lock's count of missing lines allows, so it loses lock every 40 lines and
// its flagged frames run on the flywheel. It runs 0.1 % fast, so that frames
// on its own lines would come 2 us early at these short fields.
void flywheel_sync_loss(HarnessConfig config) {
    config.cameras[1].ppm = 1000;
    config.cameras[1].sync_drop_period = 40;
    config.cameras[1].sync_drop_lines = 10;
    Harness bench(config);
    FrameRecord record(bench);
    const std::string& name = config.name;
    double period_ps = flywheel_frame_ps(config);

    bench.run_for_us(300);
    bring_up(bench, {0, 1, 2, 3}, 1);
    for (int frame = 1; frame <= 10; ++frame) {
        bench.run_lines(frame_lines(config));
        std::printf("%s: frame period %d, %zu frames of vc1 at the port\n", name.c_str(), frame, record.port[1].size());
    }
    uint64_t stop = bench.now();
    uint64_t settled = stop - uint64_t(period_ps);
    uint32_t overruns = bench.read_register(uint16_t(reg::channel_block(1) + reg::kOverruns), 4);
    bench.finish_checks();
    ResultFile& results = bench.results();

    // flagged frames at the flywheel's rate, every one whole
    Spacing spacing = flagged_spacing(record, 1, 0, settled, period_ps);
    size_t flagged = 0, broken = 0;
    for (const PortFrame& frame : record.port[1]) {
        if (frame.start_ps >= settled)
            continue;
        flagged += frame.flag_start;
        broken += !frame.ended || (frame.lines != 2 * config.active_lines && !(frame.end_reason & sys::kCut));
    }
    check_nominal(bench, name + "_vc1_nominal_rate", spacing, period_ps, 4,
                  std::to_string(flagged) + " flagged frames, ");

    auto no_overrun = [&](uint32_t counted, size_t short_frames) { return counted == 0 && short_frames == 0; };
    results.check(name + "_vc1_no_overrun", no_overrun(overruns, broken),
                  "OVERRUNS " + std::to_string(overruns) + ", " + std::to_string(broken) +
                      " frames of vc1 short or without an end");
    results.check(name + "_vc1_no_overrun_negative", !no_overrun(overruns + 1, broken),
                  "the same run with one overrun counted is rejected");
}

// Camera 1 starts 0.3 % fast and moves to 0.03 % over 12 ms. It must lock and
// send its first live frame within ten fields of coming within the 0.1 % of
// line lock, while the other channels lose no packet.
void flywheel_drift_in(HarnessConfig config) {
    const double from_ppm = 3000, to_ppm = 300, range_ppm = 1000;
    const double ramp_from_ms = 4, ramp_ms = 12;
    config.cameras[1].ppm = from_ppm;
    config.cameras[1].ppm_to = to_ppm;
    config.cameras[1].ramp_from = samples_at_ms(ramp_from_ms);
    config.cameras[1].ramp_samples = samples_at_ms(ramp_ms);
    Harness bench(config);
    FrameRecord record(bench);
    const std::string& name = config.name;
    double period_ps = flywheel_frame_ps(config);
    double field_ps = (config.active_lines + 15) * bench.line_us() * 1e6;

    // the ADC sample at which the offset passes the lock range, in harness time
    double entering_ms = ramp_from_ms + ramp_ms * (from_ppm - range_ppm) / (from_ppm - to_ppm);
    uint64_t entered = uint64_t(entering_ms * 1e9 * (1 - config.ref_ppm * 1e-6)) + config.reset_release_ps;
    std::printf("%s: camera 1 from %+.0f to %+.0f ppm, within %.0f ppm from %.3f ms\n", name.c_str(), from_ppm,
                to_ppm, range_ppm, entered * 1e-9);

    bench.run_for_us(300);
    bring_up(bench, {0, 1, 2, 3}, 1);
    while (bench.now() < entered + uint64_t(12 * field_ps)) {
        bench.run_lines(frame_lines(config));
        std::printf("%s: %zu frames of vc1 at the port, the last %s\n", name.c_str(), record.port[1].size(),
                    record.port[1].empty() || record.port[1].back().flag_start ? "flagged" : "live");
    }
    bench.run_lines(frame_lines(config));
    uint64_t stop = bench.now();
    uint64_t settled = stop - uint64_t(period_ps);
    bench.finish_checks();
    ResultFile& results = bench.results();

    // flagged frames on the flywheel before the camera comes into range
    Spacing spacing = flagged_spacing(record, 1, 0, entered, period_ps);
    check_nominal(bench, name + "_vc1_nominal_rate", spacing, period_ps, 3, "before the range, ");

    // the first live frame at the port
    uint64_t live = 0;
    for (const PortFrame& frame : record.port[1])
        if (!frame.flag_start && frame.start_ps > entered) {
            live = frame.start_ps;
            break;
        }
    auto relocked = [&](double limit_fields) {
        return live && double(live - entered) <= limit_fields * field_ps;
    };
    char note[200];
    std::snprintf(note, sizeof note, "first live frame %.3f ms after the camera came within %.0f ppm (%.2f fields), "
                  "limit 10 fields", live ? (live - entered) * 1e-9 : 0.0, range_ppm,
                  live ? (live - entered) / field_ps : 0.0);
    results.check(name + "_vc1_relock", relocked(10), live ? note : "no live frame after the camera came into range");
    results.check(name + "_vc1_relock_negative", !relocked(2), "the same start against a limit of two fields is rejected");

    // the other channels whole
    std::string listed, unused;
    int lost = packets_lost(record, 1, 2 * config.active_lines, settled, listed);
    results.check(name + "_others_no_packet_lost", lost == 0, listed);
    FrameRecord& damaged = record;
    PortFrame* victim = nullptr;
    for (PortFrame& frame : damaged.port[0])
        if (frame.ended && frame.start_ps < settled) {
            victim = &frame;
            break;
        }
    if (victim)
        --victim->lines;
    results.check(name + "_others_no_packet_lost_negative", victim && packets_lost(damaged, 1, 2 * config.active_lines, settled, unused) > 0,
                  "a whole frame of vc0 with one line removed is rejected");
}

}  // namespace

const ScenarioTable kFlywheelScenarios = {
    {"flywheel_sync_loss", flywheel_sync_loss},
    {"flywheel_drift_in", flywheel_drift_in},
};

}  // namespace ks
