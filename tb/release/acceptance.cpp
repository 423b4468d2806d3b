// Full-size acceptance scenarios

#include <algorithm>
#include <chrono>
#include <cstdarg>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <functional>
#include <map>
#include <string>
#include <vector>

#include "../top/frame_start_waits.h"
#include "../top/harness.h"
#include "../top/vc_watch.h"
#include "Vtb_top.h"
#include "Vtb_top___024root.h"
#include "ks_coax.h"
#include "ks_decode.h"
#include "verilated.h"

using namespace ks;

namespace {

const int kActiveLines = 360;
const int kField = kActiveLines + 15;
const int kSlot = 2 * kField;
const double kLinePs = 1e12 / 22.5e3;
const double kReferencePpm = 30;
const double kCameraPpm[4] = {100, -100, 50, -20};
const double kLaneBytesPerSecond = 594e6 / 8;
const uint64_t kNcoModulus = uint64_t(3300) << 20;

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

// Frame period of a camera in harness time; the camera's offset is against the ADC clock.
double camera_frame_ps(int channel) {
    return kSlot * kLinePs / (1 + kCameraPpm[channel] * 1e-6) / (1 + kReferencePpm * 1e-6);
}

// The decoder free-runs on 3600-sample lines without a camera.
double flywheel_frame_ps() { return kSlot * 3600 * sample_ps(); }

struct TimerStart {
    int64_t camera_tick = -1;  // -1 for a start on a flywheel step
    uint16_t m = 0;
    uint64_t time_ps = 0;
    uint16_t number = 0;
    bool flagged = false;
    uint8_t reason = 0;
    uint16_t stamp = 0;
};

struct ReceivedFrame {
    int port = 0;
    uint16_t number = 0;
    uint64_t start_ps = 0;
    uint64_t end_ps = 0;
    int lines = 0;
    bool flag_start = false;
    bool flag_end = false;
    uint8_t end_reason = 0;
    bool ended = false;
    int64_t camera_tick = -1;
    uint16_t m = 0;
    int embedded = 0;
    bool embedded_late = false;
    bool cut = false;  // a generic packet with reason bit 4
};

struct ReceivedLine {
    size_t frame = 0;
    int line = 0;
    uint64_t time_ps = 0;
};

struct ChannelRecord {
    // Camera ticks only, because the timer's flywheel steps write no field
    // and issue no line of a live frame.
    std::vector<uint64_t> tick_ps;
    std::vector<int> tick_write;  // buffer * 1024 + line written on that tick, or -1
    std::vector<uint64_t> flywheel_steps;  // flywheel steps before each camera tick
    uint64_t flywheel_count = 0;
    std::vector<TimerStart> timer_starts;
    std::map<uint16_t, size_t> start_by_number;
    std::vector<uint64_t> relock_ps;
    std::vector<ReceivedFrame> frames;
    bool open = false;

    // lines of frames that start live at the timer and unflagged at the port
    std::vector<ReceivedLine> live_lines;

    // line SRAM at NCO ticks inside a frame, and slots in use at any time
    int fill_low = 99;
    int fill_high = -1;
    uint64_t fill_samples = 0;
    int slots_high = 0;
};

// Output line 2k of a live frame is built on T(m) line k and line 2k + 1 is
// B(m) line k. With the frame started on camera tick s, B(m) line k is written
// on camera tick s - D + k and T(m) line k one field earlier. A line whose tick
// wrote another line or buffer has no camera line, and the check refuses it.
struct Latency {
    double worst_ps = 0;
    uint16_t worst_frame = 0;
    int worst_line = -1;
    int64_t worst_tick = -1;
    uint64_t measured = 0;
    uint64_t unpaired = 0;
    std::string unpaired_frames;
};

Latency measure_latency(const ChannelRecord& record, const std::vector<uint64_t>& tick_ps,
                        const std::vector<int>& writes, size_t only_frame = SIZE_MAX) {
    Latency result;
    std::map<size_t, std::vector<int>> unpaired;
    for (const ReceivedLine& line : record.live_lines) {
        const ReceivedFrame& frame = record.frames[line.frame];
        if (frame.flag_end || (only_frame != SIZE_MAX && line.frame != only_frame))
            continue;

        // find the camera tick of the source line
        int k = line.line / 2;
        bool top = line.line % 2 == 0;
        int64_t tick = frame.camera_tick - sys::kDelay + k - (top ? kField : 0);
        int buffer = 2 * (frame.m % 2) + (top ? 0 : 1);
        if (tick < 0 || uint64_t(tick) >= writes.size() || writes[tick] != buffer * 1024 + k) {
            ++result.unpaired;
            unpaired[line.frame].push_back(line.line);
            continue;
        }

        double latency = double(line.time_ps) - (double(tick_ps[tick]) - double(decode::kTickLatency) * sample_ps());
        ++result.measured;
        if (latency > result.worst_ps) {
            result.worst_ps = latency;
            result.worst_frame = frame.number;
            result.worst_line = line.line;
            result.worst_tick = tick;
        }
    }

    // list the unpaired lines by frame
    for (const auto& entry : unpaired) {
        const std::vector<int>& lines = entry.second;
        int top = 0;
        for (int j : lines)
            top += j % 2 == 0;
        result.unpaired_frames += format(" frame %u: %zu lines (%d of T(m), %zu of B(m), lines %d to %d);",
                                         record.frames[entry.first].number, lines.size(), top, lines.size() - top,
                                         lines.front(), lines.back());
    }
    if (!result.unpaired_frames.empty())
        result.unpaired_frames.pop_back();
    return result;
}

struct PortPacket {
    uint64_t time_ps;
    int bytes;
    int channel;
};

// Probes on the line SRAM of each channel inside the Verilator model
struct SramProbe {
    const CData* fill;
    const CData* frame_open;
    const CData* lines_used;
    const QData* phase_sum;
};

#define KS_SRAM(root, c, name) \
    &(root).tb_top__DOT__dut__DOT__g_channel__BRA__##c##__KET____DOT__channel__DOT__line_sram__DOT__##name
#define KS_SRAM_PROBE(root, c) \
    SramProbe { KS_SRAM(root, c, fill), KS_SRAM(root, c, frame_open), KS_SRAM(root, c, lines_used), \
                KS_SRAM(root, c, phase_sum) }

class Recorder {
  public:
    explicit Recorder(Harness& bench) : bench_(bench) {
        Vtb_top___024root& root = *bench.top().rootp;
        probes_[0] = KS_SRAM_PROBE(root, 0);
        probes_[1] = KS_SRAM_PROBE(root, 1);
        probes_[2] = KS_SRAM_PROBE(root, 2);
        probes_[3] = KS_SRAM_PROBE(root, 3);
        stamp_ = &root.tb_top__DOT__dut__DOT__stamp;
        stamp_cycle_ = &root.tb_top__DOT__dut__DOT__stamp_cycle;
        bench.on_step = [this] { sample_sram(); };
        bench.on_model_tick = [this](int c, uint64_t tick, const sys::TickOutput& out) { model_tick(c, tick, out); };
        for (int port = 0; port < 2; ++port) {
            auto previous = bench.receiver(port).on_packet;
            bench.receiver(port).on_packet = [this, previous, port](const Packet& packet, uint64_t time_ps) {
                previous(packet, time_ps);
                receive(port, packet, time_ps);
            };
        }
    }

    ChannelRecord& channel(int c) { return channels_[c]; }

    // Name under which each live frame's latency is reported as it ends, or none
    std::string latency_report;

    // Channel of a frame start on a port; without it the VC is the channel.
    std::function<int(int port, const Packet&, uint64_t)> channel_of;

    // the dec line-period counter of the frame start stamps, with its fraction
    double stamp_now() const { return *stamp_ + *stamp_cycle_ / 3600.0; }
    const std::vector<PortPacket>& port(int p) const { return ports_[p]; }

    // bytes per lane per second of one port over a window, as a share of 594 Mb/s
    double lane_load(int port, uint64_t from_ps, uint64_t to_ps) const {
        uint64_t bytes = 0;
        for (const PortPacket& packet : ports_[port])
            if (packet.time_ps >= from_ps && packet.time_ps < to_ps)
                bytes += packet.bytes;
        return bytes / 4.0 / ((to_ps - from_ps) * 1e-12) / kLaneBytesPerSecond;
    }

  private:
    void sample_sram() {
        for (int c = 0; c < 4; ++c) {
            const SramProbe& probe = probes_[c];
            ChannelRecord& record = channels_[c];
            record.slots_high = std::max<int>(record.slots_high, *probe.lines_used);
            bool tick = *probe.phase_sum >= kNcoModulus && *probe.frame_open;
            if (tick) {
                record.fill_low = std::min<int>(record.fill_low, *probe.fill);
                record.fill_high = std::max<int>(record.fill_high, *probe.fill);
                record.fill_samples += !in_tick_[c];
            }
            in_tick_[c] = tick;
        }
    }

    void model_tick(int c, uint64_t, const sys::TickOutput& out) {
        ChannelRecord& record = channels_[c];
        int64_t camera_tick = -1;
        if (!out.flywheel) {
            camera_tick = int64_t(record.tick_ps.size());
            record.tick_ps.push_back(bench_.now());
            record.tick_write.push_back(out.write ? out.write_buffer * 1024 + out.write_line : -1);
            record.flywheel_steps.push_back(record.flywheel_count);
        } else {
            ++record.flywheel_count;
        }
        if (out.relock)
            record.relock_ps.push_back(bench_.now());
        for (const sys::Command& command : out.commands) {
            if (!command.tag.frame_start)
                continue;
            TimerStart start;
            start.camera_tick = camera_tick;
            start.m = command.m;
            start.time_ps = bench_.now();
            start.number = command.tag.frame_number;
            start.flagged = command.tag.flag_start || command.op == sys::Op::pattern;
            start.reason = command.tag.reason;
            // The model puts the stamp on the entry, not on the command, so it is
            // read from the dec counter, which the model's tick follows within a
            // decoder block.
            start.stamp = uint16_t(stamp_now());
            record.start_by_number[start.number] = record.timer_starts.size();
            record.timer_starts.push_back(start);
        }
    }

    void receive(int port, const Packet& packet, uint64_t time_ps) {
        int c = packet.virtual_channel & 3;
        if (channel_of) {
            int& open = open_channel_[port][c];
            if (packet.data_type == kFrameStart)
                open = channel_of(port, packet, time_ps);
            if (open < 0)
                return;
            c = open;
        }
        ChannelRecord& record = channels_[c];
        int bytes = int(encode_packet(packet).size());
        ports_[port].push_back({time_ps, bytes, c});

        if (packet.data_type == kFrameStart) {
            ReceivedFrame frame;
            frame.port = port;
            frame.number = packet.word_count;
            frame.start_ps = time_ps;
            auto found = record.start_by_number.find(frame.number);
            if (found != record.start_by_number.end() && !record.timer_starts[found->second].flagged) {
                frame.camera_tick = record.timer_starts[found->second].camera_tick;
                frame.m = record.timer_starts[found->second].m;
            }
            record.frames.push_back(frame);
            record.open = true;
            return;
        }
        if (!record.open)
            return;
        ReceivedFrame& frame = record.frames.back();
        if (packet.data_type == kEmbedded8) {
            ++frame.embedded;
            frame.embedded_late |= frame.lines > 0;
        } else if (packet.data_type == kGenericShort1) {
            frame.cut |= (packet.word_count & sys::kCut) != 0;
            if (frame.lines == 0) {
                frame.flag_start = true;
            } else {
                frame.flag_end = true;
                frame.end_reason = uint8_t(packet.word_count);
            }
        } else if (packet.data_type == kYuv422) {
            int j = frame.lines++;
            if (frame.camera_tick >= 0 && !frame.flag_start)
                record.live_lines.push_back({record.frames.size() - 1, j, time_ps});
        } else if (packet.data_type == kFrameEnd) {
            frame.ended = true;
            frame.end_ps = time_ps;
            record.open = false;
            if (frame.camera_tick >= 0 && !frame.flag_start && !latency_report.empty())
                report_live_frame(c, record.frames.size() - 1);
        }
    }

    // Report a live frame as it ends, with the flywheel steps that came among
    // the camera ticks of its two fields
    void report_live_frame(int c, size_t index) {
        const ChannelRecord& record = channels_[c];
        const ReceivedFrame& frame = record.frames[index];
        Latency latency = measure_latency(record, record.tick_ps, record.tick_write, index);
        int64_t first = std::max<int64_t>(frame.camera_tick - sys::kDelay - kField, 0);
        uint64_t steps = record.flywheel_steps[frame.camera_tick] - record.flywheel_steps[first];
        std::printf("%s: vc%d live frame %u%s, %d lines, %llu with their camera line, longest %.2f line periods at "
                    "line %d; %llu flywheel steps among the camera ticks of its fields\n",
                    latency_report.c_str(), c, frame.number, frame.flag_end ? " flagged at its end" : "",
                    frame.lines, (unsigned long long)latency.measured, latency.worst_ps / kLinePs, latency.worst_line,
                    (unsigned long long)steps);
        if (latency.unpaired)
            std::printf("%s: vc%d without their camera line:%s\n", latency_report.c_str(), c,
                        latency.unpaired_frames.c_str());
    }

    Harness& bench_;
    SramProbe probes_[4];
    bool in_tick_[4] = {};
    const SData* stamp_;
    const SData* stamp_cycle_;
    ChannelRecord channels_[4];
    std::vector<PortPacket> ports_[2];
    int open_channel_[2][4] = {{-1, -1, -1, -1}, {-1, -1, -1, -1}};
};

HarnessConfig drifting(const std::string& name, const std::string& result_path) {
    HarnessConfig config;
    config.name = name;
    config.result_path = result_path;
    config.active_lines = kActiveLines;
    config.ref_ppm = kReferencePpm;
    for (int c = 0; c < 4; ++c)
        config.cameras[c].ppm = kCameraPpm[c];
    return config;
}

void ports_up(Harness& bench) {
    bench.write_register(reg::kPortMap, 0x0C);
    bench.write_register(reg::kPortEnable, 0x03);
}

std::string channel_name(const std::string& name, int c) { return name + "_vc" + std::to_string(c); }

struct Intervals {
    std::vector<double> values;
    double worst = 0;
    double mean = 0;
    std::string listed;
};

// Intervals between starts with consecutive frame numbers, against an expected period
Intervals intervals(const std::vector<std::pair<uint64_t, uint16_t>>& starts, double expected_ps) {
    Intervals result;
    for (size_t k = 1; k < starts.size(); ++k) {
        if (uint16_t(starts[k - 1].second + 1) != starts[k].second)
            continue;
        double interval = double(starts[k].first - starts[k - 1].first);
        result.values.push_back(interval);
        result.worst = std::max(result.worst, std::fabs(interval - expected_ps));
        result.mean += interval;
        result.listed += format(" %.5f", interval * 1e-9);
    }
    if (!result.values.empty())
        result.mean /= result.values.size();
    return result;
}

double ppm_from_nominal(double interval_ps) { return interval_ps > 0 ? (kSlot * kLinePs / interval_ps - 1) * 1e6 : 0; }

// The received frame at index k is the first after a frame cut at a relock or closed at a parity re-phase
bool after_cut(const std::vector<ReceivedFrame>& frames, size_t k) { return k >= 1 && frames[k - 1].cut; }

// Port intervals between live frame starts with consecutive numbers inside a window
std::vector<PortInterval> live_port_intervals(const std::vector<ReceivedFrame>& frames, int c, uint64_t from_ps,
                                              uint64_t to_ps, double expected_ps) {
    std::vector<PortInterval> result;
    for (size_t k = 1; k < frames.size(); ++k) {
        const ReceivedFrame& before = frames[k - 1];
        const ReceivedFrame& frame = frames[k];
        if (before.flag_start || frame.flag_start || before.start_ps < from_ps || frame.start_ps >= to_ps ||
            uint16_t(before.number + 1) != frame.number)
            continue;
        result.push_back({double(frame.start_ps) - double(before.start_ps), expected_ps, 2, after_cut(frames, k - 1),
                          format("vc%d %u-%u", c, before.number, frame.number)});
    }
    return result;
}

// Live frame starts of one channel in a window, at its frame timer against the
// camera's period and at its port against the frame start bounds. Returns the
// port intervals judged.
std::vector<PortInterval> check_rate(Harness& bench, Recorder& recorder, const std::string& name, int c,
                                     uint64_t from_ps, uint64_t to_ps, size_t needed) {
    const ChannelRecord& record = recorder.channel(c);
    double expected = camera_frame_ps(c);
    std::vector<std::pair<uint64_t, uint16_t>> timer, port;
    for (const TimerStart& start : record.timer_starts)
        if (!start.flagged && start.time_ps >= from_ps && start.time_ps < to_ps)
            timer.push_back({start.time_ps, start.number});
    for (const ReceivedFrame& frame : record.frames)
        if (!frame.flag_start && frame.start_ps >= from_ps && frame.start_ps < to_ps)
            port.push_back({frame.start_ps, frame.number});
    std::vector<PortInterval> judged = live_port_intervals(record.frames, c, from_ps, to_ps, expected);
    auto timer_within = [&](double period_ps) {
        Intervals at_timer = intervals(timer, period_ps);
        return at_timer.values.size() >= needed && at_timer.worst < kTimerJitterPs;
    };
    Intervals at_timer = intervals(timer, expected), at_port = intervals(port, expected);
    bool passed = timer_within(expected) && judged.size() >= needed && kPortBound.all_hold(judged);
    bench.results().check(
        channel_name(name, c) + "_frame_interval", passed,
        format("camera %+.0f ppm, expected %.5f ms (%+.1f ppm from 33.33333 ms); timer %zu intervals, mean %.5f ms "
               "(%+.1f ppm), worst %.3f us off; port %zu intervals, mean %.5f ms (%+.1f ppm), ",
               kCameraPpm[c], expected * 1e-9, ppm_from_nominal(expected), at_timer.values.size(), at_timer.mean * 1e-9,
               ppm_from_nominal(at_timer.mean), at_timer.worst * 1e-6, at_port.values.size(), at_port.mean * 1e-9,
               ppm_from_nominal(at_port.mean)) +
            kPortBound.summary(judged) + "; intervals" + at_port.listed + " ms");
    int other = (c + 1) % 4;
    bench.results().check(channel_name(name, c) + "_frame_interval_negative", !timer_within(camera_frame_ps(other)),
                          format("the same timer intervals are rejected against camera %d at %+.0f ppm", other,
                                 kCameraPpm[other]));
    return judged;
}

// One port interval just beyond each bound, steady and after a relock, must be refused.
void check_port_plants(Harness& bench, const std::string& name, const std::vector<PortInterval>& judged) {
    for (bool after_relock : {false, true}) {
        std::string note;
        std::vector<PortInterval> planted = kPortBound.planted(judged, after_relock, note);
        bool refused = !planted.empty() && !kPortBound.all_hold(planted);
        bench.results().check(name + (after_relock ? "_port_relock_interval_negative" : "_port_interval_negative"),
                              refused, note + (planted.empty() ? "" : refused ? ", refused" : ", accepted"));
    }
}

void check_latency(Harness& bench, Recorder& recorder, const std::string& name, int c) {
    const ChannelRecord& record = recorder.channel(c);
    Latency latency = measure_latency(record, record.tick_ps, record.tick_write);
    auto passes = [](const Latency& result) {
        return result.measured > 0 && result.unpaired == 0 && result.worst_ps / kLinePs < 2 * kField;
    };
    double lines = latency.worst_ps / kLinePs;
    bench.results().check(
        channel_name(name, c) + "_latency", passes(latency),
        format("longest %.2f line periods (%.1f us) from the line start at the ADC to the packet end, output line %d of "
               "frame %u, limit %d; %llu lines of live frames measured, %llu without their camera line",
               lines, latency.worst_ps * 1e-6, latency.worst_line, latency.worst_frame, 2 * kField,
               (unsigned long long)latency.measured, (unsigned long long)latency.unpaired) +
            (latency.unpaired ? ":" + latency.unpaired_frames : std::string()));
    bench.results().check(channel_name(name, c) + "_latency_negative", !(lines + kField < 2 * kField),
                          "the same lines sent one field later are rejected");

    // plant a lost field write, then a flywheel step counted as a camera tick
    std::vector<uint64_t> times = record.tick_ps;
    std::vector<int> writes = record.tick_write;
    Latency lost, counted;
    if (latency.worst_tick >= 0) {
        writes[latency.worst_tick] = -1;
        lost = measure_latency(record, times, writes);
        writes = record.tick_write;
        times.insert(times.begin() + latency.worst_tick, times[latency.worst_tick]);
        writes.insert(writes.begin() + latency.worst_tick, -1);
        counted = measure_latency(record, times, writes);
    }
    bench.results().check(
        channel_name(name, c) + "_latency_pairing_negative",
        latency.worst_tick >= 0 && lost.unpaired == 1 && !passes(lost) && counted.unpaired > 0 && !passes(counted),
        format("the same lines with the write behind line %d of frame %u taken out leave %llu without their camera "
               "line, and with a flywheel step counted before that write %llu; %s",
               latency.worst_line, latency.worst_frame, (unsigned long long)lost.unpaired,
               (unsigned long long)counted.unpaired,
               !passes(lost) && !passes(counted) ? "both rejected" : "not both rejected"));
}

// The fill is that of the pacing loop at each NCO tick of a frame in progress, so 0
// is an underrun; six slots in use would leave no room for the next line.
void check_fill(Harness& bench, Recorder& recorder, const std::string& name, int c) {
    const ChannelRecord& record = recorder.channel(c);
    bench.results().check(channel_name(name, c) + "_line_sram_fill",
                          record.fill_samples > 0 && record.fill_low >= 1 && record.slots_high < 6,
                          format("fill at NCO ticks inside frames %d to %d (target 2) over %llu ticks, at most %d of "
                                 "6 line slots in use",
                                 record.fill_low, record.fill_high, (unsigned long long)record.fill_samples,
                                 record.slots_high));
    bench.results().check(channel_name(name, c) + "_line_sram_fill_negative",
                          !(record.fill_samples > 0 && std::min(record.fill_low, 0) >= 1 && record.slots_high < 6),
                          "one NCO tick at fill 0 added to the same ticks is rejected");
}

bool cut_at_relock(const ReceivedFrame& frame) { return frame.ended && frame.flag_end && (frame.end_reason & sys::kCut); }

// Received frames that lost packets: no frame end or fewer than 720 lines. A frame
// cut at a relock is short by design.
int frames_short(const ChannelRecord& record, uint64_t before_ps, std::string& listed) {
    int lost = 0;
    for (const ReceivedFrame& frame : record.frames) {
        if (frame.start_ps >= before_ps || (frame.ended && frame.lines == 2 * kActiveLines) || cut_at_relock(frame))
            continue;
        ++lost;
        listed += format(" %u (%d lines%s)", frame.number, frame.lines, frame.ended ? "" : ", no end");
    }
    return lost;
}

// Frame numbers that the port never delivered, between the first and last received
int numbers_missing(const ChannelRecord& record) {
    int missing = 0;
    for (size_t k = 1; k < record.frames.size(); ++k)
        missing += uint16_t(record.frames[k].number - record.frames[k - 1].number - 1);
    return missing;
}

std::string run_time(const std::chrono::steady_clock::time_point& wall_start, const Harness& bench) {
    double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
    return format("%.1f ms simulated in %.1f min of wall time", bench.now() * 1e-9, wall / 60);
}

// Every frame sent before the given time carries one embedded-data packet ahead
// of its lines, and the frame checker found every payload equal to the model's.
void check_embedded(Harness& bench, Recorder& recorder, const std::string& name, uint64_t before_ps) {
    struct Count {
        size_t frames = 0, without = 0, repeated = 0, late = 0;
        uint64_t compared = 0, differing = 0;
    };
    auto count = [&](int c, const std::vector<ReceivedFrame>& frames, uint64_t differing) {
        Count result;
        for (const ReceivedFrame& frame : frames) {
            if (frame.start_ps >= before_ps)
                continue;
            ++result.frames;
            result.without += frame.embedded == 0;
            result.repeated += frame.embedded > 1;
            result.late += frame.embedded_late;
        }
        result.compared = bench.checker(c).embedded_compared;
        result.differing = differing;
        return result;
    };
    auto whole = [](const Count& result) {
        return result.frames > 0 && result.compared > 0 && result.without == 0 && result.repeated == 0 &&
               result.late == 0 && result.differing == 0;
    };

    // count the payload mismatches of each channel
    Count counts[4];
    bool passed = true;
    std::string listed;
    for (int c = 0; c < 4; ++c) {
        auto found = bench.checker(c).errors().find("embedded_data");
        uint64_t differing = found == bench.checker(c).errors().end() ? 0 : found->second;
        counts[c] = count(c, recorder.channel(c).frames, differing);
        passed &= whole(counts[c]);
        listed += format(" vc%d %zu frames, %zu without, %zu repeated, %zu after a line, %llu payloads compared, %llu "
                         "differ;",
                         c, counts[c].frames, counts[c].without, counts[c].repeated, counts[c].late,
                         (unsigned long long)counts[c].compared, (unsigned long long)counts[c].differing);
    }
    listed.pop_back();
    bench.results().check(name + "_embedded", passed, "one embedded-data packet a frame ahead of its lines:" + listed);

    // drop the packet of one frame of vc0, then count one payload of vc0 as differing
    std::vector<ReceivedFrame> stripped = recorder.channel(0).frames;
    for (ReceivedFrame& frame : stripped)
        if (frame.start_ps < before_ps && frame.embedded == 1) {
            frame.embedded = 0;
            break;
        }
    bool missing_caught = !whole(count(0, stripped, counts[0].differing));
    bool payload_caught = !whole(count(0, recorder.channel(0).frames, counts[0].differing + 1));
    bench.results().check(name + "_embedded_negative", missing_caught && payload_caught,
                          format("vc0 with one packet removed is %s, with one payload differing %s",
                                 missing_caught ? "rejected" : "accepted", payload_caught ? "rejected" : "accepted"));
}

double wrapped(double value, double cycle) {
    value = std::fmod(value, cycle);
    return value < 0 ? value + cycle : value;
}

// A camera's frame start tick comes 397.1 of its lines after its frame line 0,
// the figure of the unplug run, where the camera came back at line 385 and the
// live start followed 1512.1 line periods later.
const double kStartTickLine = 397.1;

// The live start of a camera put back at line kField + 10 of its frame
const int kReplugLine = kField + 10;
const double kReplugToLive = 1512.1;

// Put each chosen camera on a new phase so that its frame start ticks fall on
// the given stamps modulo one frame period. Done before the decoders lock.
void place_cameras(Harness& bench, Recorder& recorder, HarnessConfig& config, const double stamps[4], unsigned which) {
    double now = recorder.stamp_now();
    for (int c = 0; c < 4; ++c) {
        if (!(which >> c & 1))
            continue;
        config.cameras[c].start_position = wrapped(kStartTickLine + now - stamps[c], kSlot) * kLinePeriods;
        bench.replace_camera(c, config.cameras[c]);
        std::printf("%s: camera %d placed for frame starts at stamp %.0f, line %.1f at stamp %.2f\n",
                    config.name.c_str(), c, stamps[c], config.cameras[c].start_position / kLinePeriods, now);
    }
}

// Stamp of the timer start of a received frame, or -1
int frame_stamp(const ChannelRecord& record, const ReceivedFrame& frame) {
    auto found = record.start_by_number.find(frame.number);
    return found == record.start_by_number.end() ? -1 : record.timer_starts[found->second].stamp;
}

// A port carrying more than two channels, from three line periods after the write
struct Decimating {
    uint64_t from = 0;
    uint64_t to = 0;
    int port = 0;
};

// What may make the balance send an extra frame: a switch, a relock or two
// cameras changing order. Each explains as many extra frames as its capacity.
struct OrderEvent {
    uint64_t time_ps = 0;
    int capacity = 1;
    std::string label;
};

struct SentFrame {
    int channel = 0;
    uint16_t number = 0;
    uint64_t start_ps = 0;
    uint64_t end_ps = 0;
};

struct Busiest {
    int channels = 0;
    int port = 0;
    uint64_t at_ps = 0;
    unsigned inside = 0;
};

Busiest busiest(const std::vector<SentFrame> frames[2]) {
    Busiest result;
    for (int port = 0; port < 2; ++port) {
        std::vector<std::pair<uint64_t, int>> steps;
        for (const SentFrame& frame : frames[port]) {
            steps.push_back({frame.start_ps, frame.channel + 1});
            steps.push_back({frame.end_ps, -(frame.channel + 1)});
        }
        std::sort(steps.begin(), steps.end());
        int open[4] = {};
        for (const auto& step : steps) {
            int c = std::abs(step.second) - 1;
            open[c] += step.second > 0 ? 1 : -1;
            int channels = 0;
            unsigned inside = 0;
            for (int k = 0; k < 4; ++k)
                if (open[k] > 0) {
                    ++channels;
                    inside |= 1u << k;
                }
            if (channels > result.channels)
                result = {channels, port, step.first, inside};
        }
    }
    return result;
}

// Crossings of two live cameras' frame starts, modulo one frame period
std::vector<OrderEvent> order_changes(Recorder& recorder, uint64_t from_ps) {
    std::vector<OrderEvent> events;
    for (int a = 0; a < 4; ++a)
        for (int b = a + 1; b < 4; ++b) {
            double previous = -1;
            for (const TimerStart& start : recorder.channel(b).timer_starts) {
                if (start.flagged || start.time_ps < from_ps)
                    continue;
                const TimerStart* latest = nullptr;
                for (const TimerStart& other : recorder.channel(a).timer_starts)
                    if (!other.flagged && other.time_ps <= start.time_ps &&
                        start.time_ps - other.time_ps < uint64_t(1.5 * kSlot * kLinePs))
                        latest = &other;
                if (!latest) {
                    previous = -1;
                    continue;
                }
                double lines = wrapped(double(start.time_ps - latest->time_ps) / kLinePs, kSlot);
                if (previous >= 0 && std::fabs(lines - previous) > kSlot / 2)
                    events.push_back({start.time_ps, 1,
                                      format("vc%d and vc%d change order at %.3f ms", a, b, start.time_ps * 1e-9)});
                previous = lines;
            }
        }
    return events;
}

struct ExtraFrame {
    int channel = 0;
    uint16_t number = 0;
    uint64_t start_ps = 0;
};

// Frames sent on a decimating port right after the channel's previous frame,
// both decided inside the same decimating window
std::vector<ExtraFrame> extra_frames(Recorder& recorder, const std::vector<Decimating>& windows) {
    std::vector<ExtraFrame> extra;
    for (int c = 0; c < 4; ++c) {
        const std::vector<ReceivedFrame>& frames = recorder.channel(c).frames;
        for (size_t k = 1; k < frames.size(); ++k) {
            const ReceivedFrame& before = frames[k - 1];
            const ReceivedFrame& frame = frames[k];
            if (uint16_t(before.number + 1) != frame.number)
                continue;
            for (const Decimating& window : windows)
                if (before.start_ps >= window.from && frame.start_ps < window.to && before.port == window.port &&
                    frame.port == window.port)
                    extra.push_back({c, frame.number, frame.start_ps});
        }
    }
    std::sort(extra.begin(), extra.end(),
              [](const ExtraFrame& a, const ExtraFrame& b) { return a.start_ps < b.start_ps; });
    return extra;
}

// Give each extra frame the latest earlier event with capacity left
int unexplained(std::vector<OrderEvent> events, const std::vector<ExtraFrame>& extra, std::string& listed) {
    std::sort(events.begin(), events.end(),
              [](const OrderEvent& a, const OrderEvent& b) { return a.time_ps < b.time_ps; });
    int missing = 0;
    for (const ExtraFrame& frame : extra) {
        OrderEvent* cause = nullptr;
        for (OrderEvent& event : events)
            if (event.time_ps <= frame.start_ps && event.capacity > 0)
                cause = &event;
        listed += format(" vc%d frame %u at %.3f ms", frame.channel, frame.number, frame.start_ps * 1e-9);
        if (cause) {
            --cause->capacity;
            listed += " after " + cause->label + ";";
        } else {
            ++missing;
            listed += " with no change of order before it;";
        }
    }
    if (!listed.empty())
        listed.pop_back();
    return missing;
}

struct BalanceSettings {
    std::vector<Decimating> windows;
    std::vector<OrderEvent> events;
    uint64_t stop = 0;
    unsigned healthy = 0x0F;
    uint64_t load_from = 0;  // no two-frame load check when zero
};

// Interval limit between sent frames: two of the camera's frame periods, the
// frame start wait of the later frame on its port and the timer's tolerance
double sent_interval_limit(int c, int channels, bool after_relock) {
    return 2 * camera_frame_ps(c) + kPortBound.waits.wait_ps(channels, after_relock) + kTimerJitterPs;
}

// The checks of a decimating port: channels inside a sent frame at once, lane
// load over line periods and over two frame periods, intervals between sent
// frames and the extra frames
void check_balance(Harness& bench, Recorder& recorder, const std::string& name, const BalanceSettings& settings) {
    double frame_ps = kSlot * kLinePs;
    uint64_t stop = settings.stop;

    // channels inside a sent frame at once on either port
    std::vector<SentFrame> by_port[2];
    for (int c = 0; c < 4; ++c)
        for (const ReceivedFrame& frame : recorder.channel(c).frames)
            if (frame.start_ps < stop)
                by_port[frame.port].push_back(
                    {c, frame.number, frame.start_ps, frame.ended ? std::min(frame.end_ps, stop) : stop});
    Busiest most = busiest(by_port);
    std::string inside;
    for (int c = 0; c < 4; ++c)
        if (most.inside >> c & 1)
            inside += format(" vc%d", c);
    bench.results().check(name + "_channels_at_once", most.channels > 0 && most.channels <= 3,
                          format("at most %d channels inside a sent frame at once, limit 3, first at %.3f ms on port "
                                 "%c:",
                                 most.channels, most.at_ps * 1e-9, 'A' + most.port) +
                              inside);
    std::vector<SentFrame> crowded[2] = {by_port[0], by_port[1]};
    for (int c = 0; c < 4; ++c)
        if (!(most.inside >> c & 1))
            crowded[most.port].push_back({c, 0, most.at_ps - 1, most.at_ps + 1});
    int planted = busiest(crowded).channels;
    bench.results().check(name + "_channels_at_once_negative", planted > 3,
                          format("the same frames with every channel inside at %.3f ms are rejected (%d at once)",
                                 most.at_ps * 1e-9, planted));

    // Lane load over four line periods, so that a line packet that waited
    // behind the others counts a quarter. Three channels give 58.3 %, four 77.8 %.
    const double line_limit = 0.64;
    const uint64_t span = uint64_t(4 * kLinePs);
    auto busiest_lines = [&](const std::vector<PortPacket>& packets, uint64_t from, uint64_t to, uint64_t& at) {
        std::vector<PortPacket> inside;
        for (const PortPacket& packet : packets)
            if (packet.time_ps >= from && packet.time_ps < to)
                inside.push_back(packet);
        double largest = 0;
        size_t end = 0;
        uint64_t bytes = 0;
        for (size_t k = 0; k < inside.size() && inside[k].time_ps + span <= to; ++k) {
            while (end < inside.size() && inside[end].time_ps < inside[k].time_ps + span)
                bytes += inside[end++].bytes;
            double load = bytes / 4.0 / (span * 1e-12) / kLaneBytesPerSecond;
            if (load > largest) {
                largest = load;
                at = inside[k].time_ps;
            }
            bytes -= inside[k].bytes;
        }
        return largest;
    };
    double line_load = 0;
    uint64_t line_at = 0;
    int line_port = 0;
    std::string line_listed;
    for (const Decimating& window : settings.windows) {
        uint64_t at = 0;
        double load = busiest_lines(recorder.port(window.port), window.from, std::min(window.to, stop), at);
        line_listed += format(" port %c from %.3f ms: %.2f %% at %.3f ms;", 'A' + window.port, window.from * 1e-9,
                              100 * load, at * 1e-9);
        if (load > line_load) {
            line_load = load;
            line_at = at;
            line_port = window.port;
        }
    }
    if (!line_listed.empty())
        line_listed.pop_back();
    bench.results().check(name + "_line_load", line_load > 0 && line_load <= line_limit,
                          format("largest lane load over four line periods %.2f %% of 594 Mb/s, limit %.0f %%, three "
                                 "channels give 58.3 %% and four 77.8 %%;",
                                 100 * line_load, 100 * line_limit) +
                              line_listed);

    // fill the busiest window with the line packets of the channels absent from it
    std::vector<PortPacket> filled;
    unsigned present = 0;
    for (const PortPacket& packet : recorder.port(line_port))
        if (packet.time_ps >= line_at && packet.time_ps < line_at + span && packet.bytes > 2000)
            present |= 1u << packet.channel;
    for (const PortPacket& packet : recorder.port(line_port)) {
        filled.push_back(packet);
        if (packet.time_ps < line_at || packet.time_ps >= line_at + span || packet.bytes < 2000 ||
            packet.channel != __builtin_ctz(present ? present : 1))
            continue;
        for (int c = 0; c < 4; ++c)
            if (!(present >> c & 1))
                filled.push_back({packet.time_ps, packet.bytes, c});
    }
    std::sort(filled.begin(), filled.end(),
              [](const PortPacket& a, const PortPacket& b) { return a.time_ps < b.time_ps; });
    uint64_t unused_at = 0;
    double filled_load = busiest_lines(filled, line_at, line_at + span, unused_at);
    bench.results().check(name + "_line_load_negative", present && !(filled_load <= line_limit),
                          format("the busiest four line periods with every channel's lines are rejected (%.2f %%)",
                                 100 * filled_load));

    // Extra frames, each after a switch, a relock or a change of camera order
    std::vector<ExtraFrame> extra = extra_frames(recorder, settings.windows);
    std::string extra_listed;
    int missing = unexplained(settings.events, extra, extra_listed);
    bench.results().check(name + "_extra_frames", missing == 0,
                          format("%zu extra frames, %d without a change of order before them%s", extra.size(), missing,
                                 extra.empty() ? "" : ":") +
                              extra_listed);
    int capacity = 0;
    for (const OrderEvent& event : settings.events)
        capacity += event.capacity;
    std::vector<ExtraFrame> planted_extra = extra;
    for (int k = int(extra.size()); k <= capacity; ++k)
        planted_extra.push_back({0, 0, stop});
    std::string unused;
    bench.results().check(name + "_extra_frames_negative", unexplained(settings.events, planted_extra, unused) > 0,
                          format("the same extra frames and more at the end, %zu in all against %d switches, relocks "
                                 "and crossings, are rejected",
                                 planted_extra.size(), capacity));

    // Lane load of every two frame periods without an extra frame in it,
    // against two cameras at 30 frames per second
    double frame_bytes = 2.0 * kActiveLines * (2560 + 6) + 2 * 4 + sys::kEmbeddedBytes + 6;
    double two_cameras = 2 * frame_bytes / 4 / (frame_ps * 1e-12) / kLaneBytesPerSecond;
    if (settings.load_from) {
        double low = 1, high = 0, all_high = 0;
        int windows = 0, with_extra = 0;
        for (const Decimating& window : settings.windows) {
            uint64_t step = uint64_t(10 * kLinePs), length = uint64_t(2 * frame_ps);
            for (uint64_t from = std::max(window.from + uint64_t(frame_ps), settings.load_from);
                 from + length <= std::min(window.to, stop); from += step) {
                double load = recorder.lane_load(window.port, from, from + length);
                all_high = std::max(all_high, load);
                bool spoiled = false;
                for (const ExtraFrame& frame : extra)
                    spoiled |= frame.start_ps < from + length && frame.start_ps + uint64_t(frame_ps) > from;
                if (spoiled) {
                    ++with_extra;
                    continue;
                }
                ++windows;
                low = std::min(low, load);
                high = std::max(high, load);
            }
        }
        auto within = [&](double scale) {
            return windows > 0 && std::fabs(scale * low / two_cameras - 1) < 0.02 &&
                   std::fabs(scale * high / two_cameras - 1) < 0.02;
        };
        bench.results().check(name + "_two_frame_load", within(1),
                              format("%d windows of two frame periods, 10 line periods apart: %.2f to %.2f %% per "
                                     "lane, two cameras at 30 frames/s give %.2f %%, tolerance 2 %%; %d windows with "
                                     "an extra frame left out, up to %.2f %%",
                                     windows, 100 * (windows ? low : 0), 100 * high, 100 * two_cameras, with_extra,
                                     100 * all_high));
        bench.results().check(name + "_two_frame_load_negative", !within(2),
                              "the same windows with every frame sent, as without decimation, are rejected");
    }

    // Channels on a port at a frame start: four on a carrying port from its
    // port-down write until a frame period after the next write, because the
    // frames under way at that write finish there, and two otherwise
    auto channels_at = [&](int port, uint64_t time_ps) {
        for (const Decimating& window : settings.windows)
            if (port == window.port && time_ps + uint64_t(3 * kLinePs) >= window.from &&
                time_ps < window.to + uint64_t(frame_ps + 3 * kLinePs))
                return 4;
        return 2;
    };

    // Intervals between sent frames of each channel up to and from its first
    // live frame. A frame that starts no later than the one before it, or whose
    // number does not advance, is out of order and gives no interval.
    struct SentSteps {
        double worst = -1;
        int counted = 0;
        int beyond = 0;
        double over[2] = {-1e18, -1e18};  // most over two frame periods, steady and after a relock
        double over_bound[2] = {0, 0};
        std::string worst_at;
        std::string disorder;
    };
    auto first_live = [&](int c) -> uint64_t {
        for (const TimerStart& start : recorder.channel(c).timer_starts)
            if (!start.flagged)
                return start.time_ps;
        return UINT64_MAX;
    };
    auto sent_steps = [&](int c, const std::vector<ReceivedFrame>& frames) {
        uint64_t live = first_live(c);
        SentSteps steps;
        for (size_t k = 1; k < frames.size(); ++k) {
            const ReceivedFrame& before = frames[k - 1];
            const ReceivedFrame& frame = frames[k];
            if (frame.start_ps >= stop)
                continue;
            uint16_t advance = uint16_t(frame.number - before.number);
            if (frame.start_ps <= before.start_ps || advance == 0 || advance >= 0x8000) {
                steps.disorder += format(" vc%d frame %u at %.3f ms after frame %u at %.3f ms;", c, frame.number,
                                         frame.start_ps * 1e-9, before.number, before.start_ps * 1e-9);
                continue;
            }
            if (frame.start_ps < live)
                continue;
            double interval = double(frame.start_ps) - double(before.start_ps);
            bool after_relock = after_cut(frames, k);
            int channels = channels_at(frame.port, frame.start_ps);
            double limit = sent_interval_limit(c, channels, after_relock);
            ++steps.counted;
            steps.beyond += interval > limit;
            double over = interval - 2 * camera_frame_ps(c);
            if (over > steps.over[after_relock]) {
                steps.over[after_relock] = over;
                steps.over_bound[after_relock] = limit - 2 * camera_frame_ps(c);
            }
            if (interval > steps.worst) {
                steps.worst = interval;
                steps.worst_at = format("%.5f ms before frame %u (limit %.5f ms, %d channels on port %c%s)",
                                        interval * 1e-9, frame.number, limit * 1e-9, channels, 'A' + frame.port,
                                        after_relock ? ", after a relock" : "");
            }
        }
        return steps;
    };
    auto over_text = [](const SentSteps& steps) {
        std::string text;
        for (int kind : {0, 1})
            text += steps.over[kind] > -1e17 ? format(", %s %+.3f us over two periods against %.3f us",
                                                      kind ? "after a relock" : "steady", steps.over[kind] * 1e-6,
                                                      steps.over_bound[kind] * 1e-6)
                                             : format(", none %s", kind ? "after a relock" : "steady");
        return text;
    };

    // every healthy channel within the limit over at least three intervals
    const int needed_intervals = 3;
    bool intervals_pass = true;
    std::string interval_listed, disorder;
    for (int c = 0; c < 4; ++c) {
        SentSteps steps = sent_steps(c, recorder.channel(c).frames);
        bool healthy = settings.healthy >> c & 1;
        if (healthy)
            intervals_pass &= steps.counted >= needed_intervals && steps.beyond == 0;
        interval_listed += format(" vc%d%s %d intervals, %d beyond their limit, longest %s", c,
                                  healthy ? "" : " (relocking, not judged)", steps.counted, steps.beyond,
                                  steps.counted ? steps.worst_at.c_str() : "none") +
                           (steps.counted ? over_text(steps) : std::string()) + ";";
        disorder += steps.disorder;
    }
    interval_listed.pop_back();
    bench.results().check(name + "_sent_intervals", intervals_pass,
                          format("between sent frames from each channel's first live frame, at least %d, limit two of "
                                 "its camera's frame periods, the frame start wait of the later frame and %.1f us:",
                                 needed_intervals, kTimerJitterPs * 1e-6) +
                              interval_listed);

    // Take out the judged frame of the healthy channel with the most intervals
    // that leaves the longest gap, so that one planted interval must be rejected.
    int victim = -1, victim_intervals = -1;
    for (int c = 0; c < 4; ++c) {
        int counted = sent_steps(c, recorder.channel(c).frames).counted;
        if ((settings.healthy >> c & 1) && counted > victim_intervals) {
            victim = c;
            victim_intervals = counted;
        }
    }
    std::vector<ReceivedFrame> thinned = victim < 0 ? std::vector<ReceivedFrame>() : recorder.channel(victim).frames;
    uint64_t victim_live = victim < 0 ? UINT64_MAX : first_live(victim);
    size_t removed = 0;
    double planted_interval = 0;
    for (size_t k = 1; k + 1 < thinned.size() && thinned[k + 1].start_ps < stop; ++k) {
        double gap = double(thinned[k + 1].start_ps) - double(thinned[k - 1].start_ps);
        if (thinned[k + 1].start_ps >= victim_live && gap > planted_interval) {
            planted_interval = gap;
            removed = k;
        }
    }
    std::string removed_text = "no frame to take out";
    SentSteps thinned_steps;
    if (removed) {
        removed_text = format("frame %u", thinned[removed].number);
        thinned.erase(thinned.begin() + long(removed));
        thinned_steps = sent_steps(victim, thinned);
    }
    bool rejected_for_plant = removed && thinned_steps.disorder.empty() && thinned_steps.worst == planted_interval &&
                              thinned_steps.beyond > 0;
    bench.results().check(name + "_sent_intervals_negative", rejected_for_plant,
                          format("vc%d without %s is rejected for the planted interval of %.5f ms, longest %s",
                                 victim, removed_text.c_str(), planted_interval * 1e-9,
                                 thinned_steps.counted ? thinned_steps.worst_at.c_str() : "none"));

    // Move the victim's last judged frame of each kind, steady and after a
    // relock, so that its interval is 1 us past its limit, with every later
    // frame. Without a frame after a relock, the frame before a steady one is
    // taken as cut.
    for (bool after_relock : {false, true}) {
        std::vector<ReceivedFrame> moved = victim < 0 ? std::vector<ReceivedFrame>() : recorder.channel(victim).frames;
        auto limit_of = [&](size_t k) {
            return sent_interval_limit(victim, channels_at(moved[k].port, moved[k].start_ps), after_relock);
        };
        size_t chosen = 0, fallback = 0;
        for (size_t k = 1; k < moved.size() && moved[k].start_ps < stop; ++k)
            if (moved[k].start_ps >= victim_live && moved[k].start_ps > moved[k - 1].start_ps &&
                double(moved[k - 1].start_ps) + sent_interval_limit(victim, 4, after_relock) + 1e6 < double(stop)) {
                fallback = k;
                if (after_cut(moved, k) == after_relock)
                    chosen = k;
            }
        bool marked = !chosen && after_relock && fallback;
        if (marked) {
            chosen = fallback;
            moved[chosen - 1].cut = true;
        }
        std::string note = "no judged interval to move";
        SentSteps moved_steps;
        if (chosen) {
            // The move can take the frame onto a port with more channels, so
            // the limit is the larger of the two places.
            double limit = limit_of(chosen);
            double target = double(moved[chosen - 1].start_ps) + limit + 1e6;
            int64_t shift = int64_t(target) - int64_t(moved[chosen].start_ps);
            double moved_limit = sent_interval_limit(
                victim, channels_at(moved[chosen].port, uint64_t(int64_t(moved[chosen].start_ps) + shift)),
                after_relock);
            if (moved_limit > limit) {
                limit = moved_limit;
                target = double(moved[chosen - 1].start_ps) + limit + 1e6;
                shift = int64_t(target) - int64_t(moved[chosen].start_ps);
            }
            for (size_t k = chosen; k < moved.size(); ++k) {
                moved[k].start_ps = uint64_t(int64_t(moved[k].start_ps) + shift);
                moved[k].end_ps = uint64_t(int64_t(moved[k].end_ps) + shift);
            }
            moved_steps = sent_steps(victim, moved);
            note = format("vc%d frame %u moved to %.5f ms after the frame before it, limit %.5f ms%s, is ", victim,
                          moved[chosen].number, (target - double(moved[chosen - 1].start_ps)) * 1e-9, limit * 1e-9,
                          marked ? " (a steady interval taken as one after a relock, since the run has none)" : "");
            note += moved_steps.beyond > 0 ? "rejected" : "accepted";
        }
        bench.results().check(name + (after_relock ? "_sent_intervals_relock_bound_negative"
                                                   : "_sent_intervals_bound_negative"),
                              chosen && moved_steps.beyond > 0, note);
    }

    // every channel's frames in start and number order
    bench.results().check(name + "_sent_order", disorder.empty(),
                          disorder.empty() ? std::string("every channel's sent frames start in number order")
                                           : "frames out of order:" + disorder.substr(0, disorder.size() - 1));
    std::vector<ReceivedFrame> swapped = victim < 0 ? std::vector<ReceivedFrame>() : recorder.channel(victim).frames;
    size_t last = 0;
    for (size_t k = 1; k < swapped.size(); ++k)
        if (swapped[k].start_ps < stop)
            last = k;
    std::string swapped_disorder;
    if (last >= 2) {
        swapped[last - 1].start_ps = swapped[last - 2].start_ps - uint64_t(kLinePs);
        swapped_disorder = sent_steps(victim, swapped).disorder;
        if (!swapped_disorder.empty())
            swapped_disorder.pop_back();
    }
    bench.results().check(name + "_sent_order_negative", !swapped_disorder.empty(),
                          last >= 2 ? format("vc%d with frame %u moved one line period ahead of frame %u is ", victim,
                                             swapped[last - 1].number, swapped[last - 2].number) +
                                          (swapped_disorder.empty() ? "accepted" : "rejected:" + swapped_disorder)
                                    : std::string("no two sent frames to swap"));
}

// Channels on one at a time, then all four together
void bringup(const std::string& result_path) {
    auto wall_start = std::chrono::steady_clock::now();
    std::string name = "tb_acceptance_bringup";
    Harness bench(drifting(name, result_path));
    Recorder recorder(bench);
    recorder.latency_report = name;

    bench.run_for_us(300);
    ports_up(bench);

    // each channel alone, the first one long enough to lock
    std::vector<std::pair<uint64_t, uint64_t>> alone(4);
    for (int c = 0; c < 4; ++c) {
        bench.write_register(reg::kChannelEnable, uint8_t(1 << c));
        alone[c].first = bench.now();
        std::printf("%s: channel %d alone from %.3f ms\n", name.c_str(), c, bench.now() * 1e-9);
        bench.run_lines((c == 0 ? 1.6 : 1.1) * kSlot);
        alone[c].second = bench.now();
    }

    // all four together
    bench.write_register(reg::kChannelEnable, 0x0F);
    uint64_t together = bench.now();
    std::printf("%s: all four channels from %.3f ms\n", name.c_str(), together * 1e-9);
    bench.run_lines(5.0 * kSlot);
    uint64_t stop = bench.now();
    bench.finish_checks();

    // A frame start entry is taken up to three line periods after its tick, so each
    // window is moved by four.
    uint64_t shift = uint64_t(4 * kLinePs);
    auto alone_only = [&](const std::vector<std::pair<uint64_t, uint64_t>>& windows, std::string& listed) {
        bool only = true;
        for (int c = 0; c < 4; ++c) {
            uint64_t from = windows[c].first + shift, to = windows[c].second + shift;
            listed += format(" vc%d alone:", c);
            for (int other = 0; other < 4; ++other) {
                int count = 0;
                for (const ReceivedFrame& frame : recorder.channel(other).frames)
                    count += frame.start_ps >= from && frame.start_ps < to;
                if (count)
                    listed += format(" vc%d %d frames", other, count);
                only &= other == c ? count > 0 : count == 0;
            }
        }
        return only;
    };
    std::string listed, unused;
    bool only = alone_only(alone, listed);
    bench.results().check(name + "_one_at_a_time", only, "frame starts while each channel is enabled alone:" + listed);
    std::vector<std::pair<uint64_t, uint64_t>> stretched = alone;
    stretched[3].second = stop;
    bench.results().check(name + "_one_at_a_time_negative", !alone_only(stretched, unused),
                          "the last window stretched over the four channels together is rejected");

    std::vector<PortInterval> judged;
    for (int c = 0; c < 4; ++c) {
        std::vector<PortInterval> rate = check_rate(bench, recorder, name, c, together, stop, 4);
        judged.insert(judged.end(), rate.begin(), rate.end());
        check_latency(bench, recorder, name, c);
        check_fill(bench, recorder, name, c);
    }
    check_port_plants(bench, name, judged);
    check_embedded(bench, recorder, name, stop - uint64_t(kSlot * kLinePs));
    std::printf("%s: %s\n", name.c_str(), run_time(wall_start, bench).c_str());
}

// Camera 1 lost in mid-frame and back at the phase of the longest relock
void unplug(const std::string& result_path) {
    auto wall_start = std::chrono::steady_clock::now();
    std::string name = "tb_acceptance_unplug";
    HarnessConfig config = drifting(name, result_path);
    Harness bench(config);
    Recorder recorder(bench);
    const int c = 1;
    ChannelRecord& record = recorder.channel(c);

    bench.run_for_us(300);
    ports_up(bench);
    bench.write_register(reg::kChannelEnable, 0x0F);
    bench.run_lines(1.8 * kSlot);

    // unplug in the middle of a live frame
    uint64_t live = 0;
    for (const TimerStart& start : record.timer_starts)
        if (!start.flagged)
            live = start.time_ps;
    if (!live) {
        bench.results().check(name + "_vc1_locked_before_unplug", false, "no live frame in 1.8 frame periods");
        bench.finish_checks();
        return;
    }
    uint64_t unplugged_at = std::max(bench.now(), live + uint64_t(kActiveLines * kLinePs));
    bench.run_until(unplugged_at);
    CameraSettings absent = config.cameras[c];
    absent.unplugged.push_back({0, UINT64_MAX});
    bench.replace_camera(c, absent);

    // wait for the first no-signal frame on the flywheel
    uint64_t flywheel_start = 0;
    for (int step = 0; step < 2 * kSlot && !flywheel_start; ++step) {
        bench.run_lines(1);
        for (const TimerStart& start : record.timer_starts)
            if (start.time_ps > unplugged_at && start.flagged)
                flywheel_start = start.time_ps;
    }

    // A camera that returns five lines after a bottom field's VS end misses it and
    // relocks on the next top field after 1511 lines, the slowest case of the output
    // unit test. Place the return so that two no-signal frames pass whole and its
    // live start falls 2.5 lines into the fifth flywheel frame from this one, cutting
    // that flagged frame after its second line.
    const int back_line = kField + 10;
    const int live_line = 2 * kSlot + kField + 5 + 10 + sys::kDelay;
    const int lines_to_live = live_line - back_line;
    double camera_line_ps = camera_frame_ps(c) / kSlot;
    double flywheel_line_ps = flywheel_frame_ps() / kSlot;
    double target = double(flywheel_start) + 5 * flywheel_frame_ps() + 2.5 * flywheel_line_ps;
    uint64_t replug_at = uint64_t(target - lines_to_live * camera_line_ps - decode::kTickLatency * sample_ps());
    if (!flywheel_start || replug_at <= bench.now()) {
        bench.results().check(name + "_vc1_flywheel", false, "no flagged frame start after the unplug to place the replug");
        bench.finish_checks();
        return;
    }
    bench.run_until(replug_at);
    CameraSettings back = config.cameras[c];
    back.start_position = double(back_line) * kLinePeriods;
    bench.replace_camera(c, back);
    std::printf("%s: camera 1 unplugged at %.3f ms and back at %.3f ms, 5 lines after a bottom VS end\n",
                name.c_str(), unplugged_at * 1e-9, replug_at * 1e-9);

    // run to the live start and on to the next frame start
    uint64_t relocked = 0;
    for (int step = 0; step < 12 * kField && !relocked; ++step) {
        bench.run_lines(1);
        for (uint64_t time : record.relock_ps)
            if (time > replug_at)
                relocked = time;
    }
    bench.run_lines(1.1 * kSlot);
    uint64_t stop = bench.now();
    bench.finish_checks();

    // relock time from the replug to the live frame start
    double fields = relocked ? (relocked - replug_at) / (kField * kLinePs) : 0;
    bench.results().check(name + "_vc1_relock", relocked && fields <= 10,
                          relocked ? format("live frame start %.1f line periods (%.2f fields) after the camera "
                                            "returned, limit 10 fields; expected %d lines plus the tick latency",
                                            fields * kField, fields, lines_to_live)
                                   : std::string("no live frame start after the replug"));
    bench.results().check(name + "_vc1_relock_negative", !(relocked && fields <= 2),
                          "the same relock is rejected against a limit of two fields");

    // Every frame start interval of the channel from its last live frame before the
    // unplug. A no-signal interval lies wholly inside the camera's absence. The
    // frame in which it returns holds the decoder's long acquisition line, which
    // keeps a flywheel tick at the nominal line end and so ends the frame early.
    // The longest interval may exceed the longer of the camera's and the
    // flywheel's frame periods by the frame start wait of its later frame.
    struct Spacing {
        std::string listed;
        std::vector<PortInterval> port;
        std::vector<double> timer;
        std::vector<std::pair<double, double>> limited;
        double longest = 0;
        double longest_limit = 0;
        bool timer_nominal(double period_ps) const {
            bool passed = port.size() >= 2 && port.size() == timer.size();
            for (double value : timer)
                passed &= std::fabs(value - period_ps) < kTimerJitterPs;
            return passed;
        }
        bool nominal(double period_ps) const {
            std::vector<PortInterval> expected = port;
            for (PortInterval& interval : expected)
                interval.expected_ps = period_ps;
            return timer_nominal(period_ps) && kPortBound.all_hold(expected);
        }
        bool bounded() const {
            bool passed = !limited.empty();
            for (const auto& interval : limited)
                passed &= interval.first <= interval.second;
            return passed;
        }
    };
    double slot_ps = std::max(camera_frame_ps(c), flywheel_frame_ps());
    auto spacing = [&](const std::vector<ReceivedFrame>& frames) {
        Spacing result;
        for (size_t k = 1; k < frames.size(); ++k) {
            const ReceivedFrame& before = frames[k - 1];
            if (frames[k].start_ps < live || frames[k].start_ps >= stop)
                continue;
            double interval = double(frames[k].start_ps) - double(before.start_ps);
            double limit = slot_ps + kPortBound.waits.wait_ps(2, after_cut(frames, k)) + kTimerJitterPs;
            result.limited.push_back({interval, limit});
            if (interval > result.longest) {
                result.longest = interval;
                result.longest_limit = limit;
            }
            bool absent = before.start_ps > unplugged_at && frames[k].start_ps < replug_at;
            const char* kind = cut_at_relock(before) ? "cut"
                               : absent              ? "no signal"
                               : before.flag_start   ? "acquiring"
                               : before.flag_end     ? "broken"
                                                     : "live";
            result.listed += format(" %.5f %s,", interval * 1e-9, kind);
            if (!absent)
                continue;
            result.port.push_back({interval, flywheel_frame_ps(), 2, after_cut(frames, k - 1),
                                   format("vc1 %u-%u", before.number, frames[k].number)});
            auto previous = record.start_by_number.find(before.number);
            auto next = record.start_by_number.find(frames[k].number);
            if (previous != record.start_by_number.end() && next != record.start_by_number.end())
                result.timer.push_back(double(record.timer_starts[next->second].time_ps -
                                              record.timer_starts[previous->second].time_ps));
        }
        if (!result.listed.empty())
            result.listed.pop_back();
        return result;
    };
    Spacing seen = spacing(record.frames);
    double worst_timer = 0;
    for (double interval : seen.timer)
        worst_timer = std::max(worst_timer, std::fabs(interval - flywheel_frame_ps()));
    bench.results().check(name + "_vc1_no_signal_rate", seen.nominal(flywheel_frame_ps()),
                          format("%zu intervals between no-signal frames, nominal %.5f ms, worst %.3f us off at the "
                                 "timer; port ",
                                 seen.port.size(), flywheel_frame_ps() * 1e-9, worst_timer * 1e-6) +
                              kPortBound.summary(seen.port) + "; every interval in ms:" + seen.listed);
    bench.results().check(name + "_vc1_no_signal_rate_negative", !seen.timer_nominal(camera_frame_ps(c)),
                          "the same timer intervals are rejected against the camera's own rate");
    bench.results().check(name + "_vc1_longest_interval", seen.bounded(),
                          format("longest frame start interval %.5f ms (%.2f line periods), limit %.5f ms: the longer "
                                 "of the camera's and the flywheel's frame periods (%.5f ms) and the frame start wait "
                                 "of the later frame",
                                 seen.longest * 1e-9, seen.longest / kLinePs, seen.longest_limit * 1e-9,
                                 slot_ps * 1e-9));

    // drop the second no-signal frame start, as a timer that skipped a slot would
    std::vector<ReceivedFrame> skipped = record.frames;
    int flagged_seen = 0;
    for (size_t k = 0; k < skipped.size(); ++k)
        if (skipped[k].flag_start && skipped[k].start_ps > unplugged_at && ++flagged_seen == 2) {
            skipped.erase(skipped.begin() + long(k));
            break;
        }
    bench.results().check(name + "_vc1_longest_interval_negative", flagged_seen == 2 && !spacing(skipped).bounded(),
                          "the same starts without the second no-signal frame are rejected");
    std::vector<PortInterval> judged = check_rate(bench, recorder, name, c, relocked, stop, 1);
    judged.insert(judged.end(), seen.port.begin(), seen.port.end());
    check_port_plants(bench, name, judged);

    // the other three channels lose nothing
    uint64_t settled = stop - uint64_t(kSlot * kLinePs);
    std::string lost_listed;
    int lost = 0, missing = 0;
    for (int other : {0, 2, 3}) {
        std::string frames_listed;
        int short_frames = frames_short(recorder.channel(other), settled, frames_listed);
        int gaps = numbers_missing(recorder.channel(other));
        lost += short_frames;
        missing += gaps;
        lost_listed += format(" vc%d %zu frames, %d short, %d numbers missing%s;", other,
                              recorder.channel(other).frames.size(), short_frames, gaps, frames_listed.c_str());
    }
    lost_listed.pop_back();
    bench.results().check(name + "_others_no_packet_lost", lost == 0 && missing == 0, lost_listed);
    // Spoil only a frame that the check above judged whole. A frame cut at a
    // relock or started after the settled time is left out by the check, so a
    // line taken from it proves nothing.
    ChannelRecord damaged = recorder.channel(0);
    ReceivedFrame* spoiled = nullptr;
    for (ReceivedFrame& frame : damaged.frames)
        if (frame.start_ps < settled && frame.ended && !cut_at_relock(frame) && frame.lines == 2 * kActiveLines) {
            spoiled = &frame;
            break;
        }
    std::string unused;
    if (spoiled)
        --spoiled->lines;
    bench.results().check(name + "_others_no_packet_lost_negative", spoiled && frames_short(damaged, settled, unused) > 0,
                          spoiled ? format("whole frame %u of vc0 with one line removed is rejected", spoiled->number)
                                  : std::string("no whole frame of vc0 before the settled time to spoil"));
    check_embedded(bench, recorder, name, settled);
    std::printf("%s: %s\n", name.c_str(), run_time(wall_start, bench).c_str());
}

// Port A reported down, then up, then port B down
void failover(const std::string& result_path) {
    auto wall_start = std::chrono::steady_clock::now();
    std::string name = "tb_acceptance_failover";
    Harness bench(drifting(name, result_path));
    Recorder recorder(bench);
    double frame_ps = kSlot * kLinePs;

    bench.run_for_us(300);
    ports_up(bench);
    bench.write_register(reg::kChannelEnable, 0x0F);
    bench.run_lines(1.6 * kSlot);

    // report port A down in the middle of a channel 0 frame, once the cameras are locked
    uint64_t last = 0;
    for (const TimerStart& start : recorder.channel(0).timer_starts)
        last = start.time_ps;
    uint64_t middle = last + uint64_t(kActiveLines * kLinePs);
    while (middle < bench.now())
        middle += uint64_t(frame_ps);
    bench.run_until(middle);

    struct Phase {
        uint8_t down;
        uint64_t written;
    };
    std::vector<Phase> phases;
    // Each port carries all four for 3.1 frame periods, enough for a two-frame
    // load window after the frames in progress at the switch have ended.
    const double lengths[3] = {3.1, 1.0, 3.1};
    int index = 0;
    for (uint8_t down : {0x01, 0x00, 0x02}) {
        bench.write_register(reg::kPortDown, down);
        phases.push_back({down, bench.now()});
        std::printf("%s: PORT_DOWN 0x%02X at %.3f ms\n", name.c_str(), down, bench.now() * 1e-9);
        bench.run_lines(lengths[index++] * kSlot);
    }
    uint64_t stop = bench.now();
    bench.finish_checks();

    // Lane load of the carrying port over two frame periods, once the frames in
    // progress at the switch have ended, against two cameras at 30 frames per second.
    // A decimated channel sends exactly one frame in any two frame periods.
    double frame_bytes = 2.0 * kActiveLines * (2560 + 6) + 2 * 4;
    double two_cameras = 2 * frame_bytes / 4 / (frame_ps * 1e-12) / kLaneBytesPerSecond;
    uint64_t before = phases[0].written;
    double normal[2] = {recorder.lane_load(0, before - uint64_t(frame_ps), before),
                        recorder.lane_load(1, before - uint64_t(frame_ps), before)};
    for (size_t p = 0; p < phases.size(); ++p) {
        const Phase& phase = phases[p];
        uint64_t end = p + 1 < phases.size() ? phases[p + 1].written : stop;
        if (!phase.down || end < phase.written + uint64_t(3 * frame_ps))
            continue;
        int carrying = phase.down == 0x01 ? 1 : 0;
        uint64_t from = phase.written + uint64_t(frame_ps), to = from + uint64_t(2 * frame_ps);
        double load = recorder.lane_load(carrying, from, to);
        double idle = recorder.lane_load(1 - carrying, from, to);
        bench.results().check(
            name + "_port_" + std::string(1, char('a' + carrying)) + "_carrying_load",
            std::fabs(load / two_cameras - 1) < 0.02 && idle == 0,
            format("%.2f %% of 594 Mb/s per lane with all four channels, two cameras at 30 frames/s give %.2f %% "
                   "(%.2f %% measured on this port before the first switch); port %c carries %.2f %%",
                   100 * load, 100 * two_cameras, 100 * normal[carrying], 'A' + (1 - carrying), 100 * idle));
        bench.results().check(name + "_port_" + std::string(1, char('a' + carrying)) + "_carrying_load_negative",
                              !(std::fabs(2 * load / two_cameras - 1) < 0.02),
                              "the same window with every frame sent, as without decimation, is rejected");
    }

    // Frame numbers by port. From three line periods after a write the scheduler has
    // applied it, so every frame started later is on the carrying port.
    auto numbers_follow = [&](bool plant, std::string& listed) {
        bool rule = true, planted = false;
        for (int c = 0; c < 4; ++c) {
            listed += format(" vc%d:", c);
            size_t phase_index = 0;
            for (const ReceivedFrame& received : recorder.channel(c).frames) {
                ReceivedFrame frame = received;
                while (phase_index < phases.size() && frame.start_ps > phases[phase_index].written) {
                    listed += " |";
                    ++phase_index;
                }
                listed += format(" %u%c", frame.number, 'A' + frame.port);
                if (phase_index == 0 || frame.start_ps >= stop)
                    continue;
                const Phase& phase = phases[phase_index - 1];
                if (frame.start_ps < phase.written + uint64_t(3 * kLinePs))
                    continue;
                if (plant && phase.down && !planted) {
                    frame.port = 1 - frame.port;
                    planted = true;
                }
                int expected_port = phase.down == 0x01 ? 1 : phase.down == 0x02 ? 0 : (c < 2 ? 0 : 1);
                rule &= frame.port == expected_port;
            }
            listed += ";";
        }
        listed.pop_back();
        return rule && planted == plant;
    };
    std::string listed, unused;
    bool follow = numbers_follow(false, listed);
    bench.results().check(name + "_frame_numbers", follow,
                          "frame numbers and ports, | at each PORT_DOWN write (0x01, 0x00, 0x02):" + listed);
    bench.results().check(name + "_frame_numbers_negative", !numbers_follow(true, unused),
                          "the same frames with one of them on the other port are rejected");

    // No packet may be lost at a switch: a frame under way finishes on its port, and
    // a decimated frame leaves no packet at all. Which frames a decimating port
    // leaves out is judged by the sent intervals below.
    std::string lost_listed;
    int lost = 0, missing = 0;
    for (int c = 0; c < 4; ++c) {
        std::string frames_listed;
        int short_frames = frames_short(recorder.channel(c), stop - uint64_t(frame_ps), frames_listed);
        int timer_missing = 0;
        std::string numbers;
        for (const TimerStart& start : recorder.channel(c).timer_starts) {
            if (start.time_ps >= stop - uint64_t(frame_ps))
                continue;
            bool decimated = false;
            uint64_t window = uint64_t(3 * kLinePs);
            for (size_t p = 0; p < phases.size(); ++p) {
                uint64_t end = p + 1 < phases.size() ? phases[p + 1].written + window : UINT64_MAX;
                if (phases[p].down && start.time_ps + window > phases[p].written && start.time_ps < end)
                    decimated = true;
            }
            bool received = false;
            for (const ReceivedFrame& frame : recorder.channel(c).frames)
                received |= frame.number == start.number;
            if (!received && !decimated && start.time_ps > phases[0].written - uint64_t(frame_ps)) {
                ++timer_missing;
                numbers += format(" %u", start.number);
            }
        }
        lost += short_frames;
        missing += timer_missing;
        lost_listed += format(" vc%d %d short%s, %d not sent%s;", c, short_frames, frames_listed.c_str(), timer_missing,
                              numbers.c_str());
    }
    lost_listed.pop_back();
    bench.results().check(name + "_switch_packets_lost", lost == 0 && missing == 0,
                          "frames short or not sent apart from decimation, none allowed:" + lost_listed);
    ChannelRecord cut = recorder.channel(0);
    for (ReceivedFrame& frame : cut.frames)
        if (frame.start_ps > phases[0].written) {
            frame.ended = false;
            break;
        }
    bench.results().check(name + "_switch_packets_lost_negative", frames_short(cut, stop - uint64_t(frame_ps), unused) > 0,
                          "the same frames of vc0 with the frame end after the first switch removed are rejected");

    // balance of the carrying port in both port-down phases
    BalanceSettings settings;
    for (size_t p = 0; p < phases.size(); ++p) {
        if (!phases[p].down)
            continue;
        uint64_t end = p + 1 < phases.size() ? phases[p + 1].written : stop;
        settings.windows.push_back({phases[p].written + uint64_t(3 * kLinePs), end, phases[p].down == 0x01 ? 1 : 0});
        settings.events.push_back({phases[p].written, 2, format("PORT_DOWN 0x%02X", phases[p].down)});
    }
    for (int c = 0; c < 4; ++c)
        for (uint64_t time : recorder.channel(c).relock_ps)
            settings.events.push_back({time, 1, format("the lock of vc%d at %.3f ms", c, time * 1e-9)});
    for (const OrderEvent& event : order_changes(recorder, 0))
        settings.events.push_back(event);
    settings.stop = stop;
    settings.load_from = phases[0].written;
    check_balance(bench, recorder, name, settings);
    check_embedded(bench, recorder, name, stop - uint64_t(frame_ps));
    std::printf("%s: %s\n", name.c_str(), run_time(wall_start, bench).c_str());
}

void check_port_relock(Harness& bench, Recorder& recorder, const std::string& name, uint64_t returned_ps);

// Port A down from the start, vc0, vc2 and vc3 on stamps 0, 375 and 562.
// Camera 1 comes back so that it relocks on the given stamp, past three frame periods.
void failover_relock(const std::string& result_path, int offset) {
    auto wall_start = std::chrono::steady_clock::now();
    std::string name = "tb_acceptance_failover_relock_" + std::to_string(offset);
    HarnessConfig config = drifting(name, result_path);
    config.cameras[1].unplugged.push_back({0, UINT64_MAX});
    Harness bench(config);
    Recorder recorder(bench);
    double frame_ps = kSlot * kLinePs;
    double dec_line_ps = 3600 * sample_ps();

    // place vc0, vc2 and vc3, then send everything on port B
    bench.run_for_us(300);
    const double phases[4] = {0, 187, 375, 562};
    place_cameras(bench, recorder, config, phases, 0x0D);
    double target = 3 * kSlot + wrapped(offset - 3 * kSlot, 2 * kSlot);
    uint64_t replug_at = bench.now() + uint64_t((target - recorder.stamp_now() - kReplugToLive) * dec_line_ps);
    ports_up(bench);
    bench.write_register(reg::kPortDown, 0x01);
    uint64_t down_at = bench.now();
    bench.write_register(reg::kChannelEnable, 0x0F);

    // put camera 1 back so that its live start falls on the target stamp
    bench.run_until(replug_at);
    CameraSettings back = config.cameras[1];
    back.unplugged.clear();
    back.start_position = double(kReplugLine) * kLinePeriods;
    bench.replace_camera(1, back);
    std::printf("%s: camera 1 back at %.3f ms for a live start at stamp %d\n", name.c_str(), replug_at * 1e-9, offset);

    // run to the relock and 1.6 frame periods on
    uint64_t relocked = 0;
    for (int step = 0; step < 12 * kField && !relocked; ++step) {
        bench.run_lines(1);
        for (uint64_t time : recorder.channel(1).relock_ps)
            if (time > replug_at)
                relocked = time;
    }
    bench.run_lines(1.6 * kSlot);

    // run on until vc0, vc2 and vc3 each have three sent intervals that end after the relock
    auto intervals_after = [&](int c) {
        int frames = 0;
        for (const ReceivedFrame& frame : recorder.channel(c).frames)
            frames += !frame.flag_start && relocked && frame.start_ps > relocked;
        return frames;
    };
    for (int step = 0; step < 80 && std::min({intervals_after(0), intervals_after(2), intervals_after(3)}) < 3; ++step)
        bench.run_lines(0.1 * kSlot);
    std::printf("%s: vc0, vc2 and vc3 sent %d, %d and %d live frames after the relock at %.3f ms, stop at %.3f ms\n",
                name.c_str(), intervals_after(0), intervals_after(2), intervals_after(3), relocked * 1e-9,
                bench.now() * 1e-9);
    uint64_t stop = bench.now();
    bench.finish_checks();

    // Phases as placed: the live stamps of vc0, vc2 and vc3 modulo a frame
    // period, and the relock of vc1 after the last frame that vc0 sent before it
    auto placed = [&](double shift, std::string& listed) {
        bool near = relocked > 0;
        for (int c : {0, 2, 3}) {
            int stamp = -1;
            for (const TimerStart& start : recorder.channel(c).timer_starts)
                if (!start.flagged && start.time_ps < relocked)
                    stamp = start.stamp;
            double off = wrapped(stamp - phases[c] - shift + kSlot / 2, kSlot) - kSlot / 2;
            near &= stamp >= 0 && std::fabs(off) <= 6;
            listed += format(" vc%d live at stamp %d (%+.0f);", c, stamp, off);
        }
        int relock_stamp = -1, vc0_stamp = -1;
        for (const TimerStart& start : recorder.channel(1).timer_starts)
            if (start.time_ps == relocked)
                relock_stamp = start.stamp;
        for (const ReceivedFrame& frame : recorder.channel(0).frames)
            if (frame.start_ps < relocked && frame.port == 1 && !frame.flag_start)
                vc0_stamp = frame_stamp(recorder.channel(0), frame);
        double after = wrapped(relock_stamp - vc0_stamp, 2 * kSlot);
        near &= relock_stamp >= 0 && std::fabs(wrapped(relock_stamp - offset - shift + kSlot, 2 * kSlot) - kSlot) <= 10;
        listed += format(" vc1 relocked at stamp %d, %.0f lines after the frame start that vc0 sent at stamp %d",
                         relock_stamp, after, vc0_stamp);
        return near;
    };
    std::string listed, unused;
    bool near = placed(0, listed);
    bench.results().check(name + "_phases", near,
                          format("target 0, 375 and 562 modulo 750 within 6 lines and the relock at stamp %d within "
                                 "10:",
                                 offset) +
                              listed);
    bench.results().check(name + "_phases_negative", !placed(20, unused),
                          "the same stamps against targets 20 lines later are rejected");

    BalanceSettings settings;
    settings.windows.push_back({down_at + uint64_t(3 * kLinePs), stop, 1});
    settings.stop = stop;
    settings.healthy = 0x0D;
    check_port_relock(bench, recorder, name, replug_at);
    settings.events.push_back({down_at, 4, "the port-down write"});
    for (int c = 0; c < 4; ++c)
        for (uint64_t time : recorder.channel(c).relock_ps)
            settings.events.push_back({time, 1, format("the relock of vc%d at %.3f ms", c, time * 1e-9)});
    for (const OrderEvent& event : order_changes(recorder, 0))
        settings.events.push_back(event);
    check_balance(bench, recorder, name, settings);
    check_embedded(bench, recorder, name, stop - uint64_t(frame_ps));
    std::printf("%s: %s\n", name.c_str(), run_time(wall_start, bench).c_str());
}

// Port A down from the start, vc3 one line period behind vc2 and 330 ppm
// faster, so that it passes vc2 once in about four frame periods
void failover_drift(const std::string& result_path) {
    auto wall_start = std::chrono::steady_clock::now();
    std::string name = "tb_acceptance_failover_drift";
    HarnessConfig config = drifting(name, result_path);
    config.cameras[3].ppm = kCameraPpm[2] + 330;
    Harness bench(config);
    Recorder recorder(bench);
    double frame_ps = kSlot * kLinePs;

    bench.run_for_us(300);
    const double phases[4] = {0, 187, 375, 376};
    place_cameras(bench, recorder, config, phases, 0x0F);
    ports_up(bench);
    bench.write_register(reg::kPortDown, 0x01);
    uint64_t down_at = bench.now();
    bench.write_register(reg::kChannelEnable, 0x0F);
    bench.run_lines(8.0 * kSlot);
    uint64_t stop = bench.now();
    bench.finish_checks();

    // settled two frame periods after the last lock
    uint64_t settled = 0;
    for (int c = 0; c < 4; ++c)
        for (uint64_t time : recorder.channel(c).relock_ps)
            settled = std::max(settled, time + uint64_t(2 * frame_ps));

    BalanceSettings settings;
    settings.windows.push_back({down_at + uint64_t(3 * kLinePs), stop, 1});
    settings.stop = stop;
    settings.load_from = settled;
    settings.events.push_back({down_at, 4, "the port-down write"});
    for (int c = 0; c < 4; ++c)
        for (uint64_t time : recorder.channel(c).relock_ps)
            settings.events.push_back({time, 1, format("the lock of vc%d at %.3f ms", c, time * 1e-9)});
    std::vector<OrderEvent> crossings = order_changes(recorder, 0);
    for (const OrderEvent& event : crossings)
        settings.events.push_back(event);
    check_balance(bench, recorder, name, settings);

    // The stamps of vc2 and vc3 and the time between their frame starts
    std::string stamps;
    for (const TimerStart& start : recorder.channel(3).timer_starts) {
        if (start.flagged)
            continue;
        for (const TimerStart& other : recorder.channel(2).timer_starts)
            if (!other.flagged && std::fabs(double(start.time_ps) - double(other.time_ps)) < 20 * kLinePs)
                stamps += format(" %d/%d %+.2f;", other.stamp, start.stamp,
                                 (double(start.time_ps) - double(other.time_ps)) / kLinePs);
    }
    if (!stamps.empty())
        stamps.pop_back();

    // At most one extra frame per real change of order once the cameras are locked
    auto steady = [&](const std::vector<ExtraFrame>& extra, std::string& listed) {
        int late = 0, changes = 0;
        for (const ExtraFrame& frame : extra)
            if (frame.start_ps >= settled) {
                ++late;
                listed += format(" vc%d frame %u;", frame.channel, frame.number);
            }
        for (const OrderEvent& event : crossings)
            changes += event.time_ps >= settled;
        listed = format("%d extra frames from %.3f ms, %d real changes of order (", late, settled * 1e-9, changes) +
                 listed + ")";
        return late <= changes;
    };
    std::vector<ExtraFrame> extra = extra_frames(recorder, settings.windows);
    std::string listed, unused;
    bool steady_order = steady(extra, listed);
    bench.results().check(name + "_order_steady", settled > 0 && steady_order,
                          listed + "; stamps of vc2/vc3 and vc3 behind vc2 in line periods:" + stamps);
    std::vector<ExtraFrame> flipping = extra;
    for (size_t k = 0; k <= crossings.size(); ++k)
        flipping.push_back({2 + int(k % 2), 0, settled + uint64_t(k * frame_ps)});
    bench.results().check(name + "_order_steady_negative", !steady(flipping, unused),
                          "the same run with vc2 and vc3 each sending an extra frame in turn is rejected");
    check_embedded(bench, recorder, name, stop - uint64_t(frame_ps));
    std::printf("%s: %s\n", name.c_str(), run_time(wall_start, bench).c_str());
}

// Scenarios of release 1.2, compiled as part of this file so that they share
// the recorder and the balance checks
#include "acceptance_12.cpp"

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
    if (scenario == "bringup")
        bringup(result_path);
    else if (scenario == "unplug")
        unplug(result_path);
    else if (scenario == "failover")
        failover(result_path);
    else if (scenario == "failover_relock_450")
        failover_relock(result_path, 450);
    else if (scenario == "failover_relock_1200")
        failover_relock(result_path, 1200);
    else if (scenario == "failover_drift")
        failover_drift(result_path);
    else if (release_12_scenario(scenario, result_path)) {
    } else {
        std::fprintf(stderr, "unknown scenario %s\n", scenario.c_str());
        return 2;
    }
    return 0;
}
