// Line SRAM counter and frame timer scenarios

#include <algorithm>
#include <array>
#include <cmath>
#include <cstdio>
#include <map>
#include <string>
#include <vector>

#include "frame_start_waits.h"
#include "scenarios.h"

namespace ks {

namespace {

// Channel 0 is switched off before its camera locks, as in bringup, and on
// again 5.3 frame periods later, then off for one frame period. Camera 0 runs
// 100 ppm fast.
void channel_off(HarnessConfig config) {
    config.cameras[0].ppm = 100;
    Harness bench(config);
    bench.run_for_us(300);
    bench.write_register(reg::kChannelEnable, 0x0);
    uint64_t off = bench.now();
    bring_up(bench, {1, 2, 3}, 1);

    struct Window {
        uint64_t off_ps, on_ps;
    };
    std::vector<Window> windows;
    std::printf("%s: channel 0 off before its camera locks\n", config.name.c_str());
    bench.run_for_us(5.3 * frame_lines(config) * bench.line_us() - (bench.now() - off) * 1e-6);
    bench.write_register(reg::kChannelEnable, 0x0F);
    windows.push_back({off, bench.now()});
    bench.run_lines(2 * frame_lines(config));

    std::printf("%s: channel 0 off for one frame period\n", config.name.c_str());
    bench.write_register(reg::kChannelEnable, 0x0E);
    off = bench.now();
    bench.run_lines(frame_lines(config));
    bench.write_register(reg::kChannelEnable, 0x0F);
    windows.push_back({off, bench.now()});
    bench.run_lines(2 * frame_lines(config));

    // Numbers run on over each off period, and the first frame after it starts
    // within a frame period of the enable.
    const auto& starts = bench.checker(0).received_starts;
    uint64_t frame_ps = uint64_t(frame_lines(config) * bench.line_us() * 1e6);
    auto number_gaps = [](const std::vector<std::pair<uint64_t, uint64_t>>& list) {
        int gaps = 0;
        for (size_t i = 1; i < list.size(); ++i)
            gaps += uint16_t(list[i].second) != uint16_t(list[i - 1].second + 1);
        return gaps;
    };
    int gaps = number_gaps(starts), late = 0;
    for (const Window& window : windows) {
        bool found = false;
        for (const auto& start : starts)
            if (start.first > window.on_ps) {
                found = true;
                late += start.first > window.on_ps + frame_ps + uint64_t(3 * bench.line_us() * 1e6);
                break;
            }
        late += !found;
    }
    bench.results().check(config.name + "_vc0_numbers", gaps == 0 && late == 0 && starts.size() > 3,
                          std::to_string(starts.size()) + " frame starts on channel 0, " + std::to_string(gaps) +
                              " numbers that do not follow the last, " + std::to_string(late) +
                              " off periods with no frame within a frame period of the enable");
    std::vector<std::pair<uint64_t, uint64_t>> missing = starts;
    if (missing.size() > 3)
        missing.erase(missing.begin() + 2);
    bench.results().check(config.name + "_vc0_numbers_negative", number_gaps(missing) > 0,
                          "one frame start taken out is reported");
    bench.finish_checks();
}

uint32_t channel_counter(Harness& bench, int channel, uint16_t offset) {
    return bench.read_register(uint16_t(reg::channel_block(channel) + offset), 4);
}

// Flagged frame ends per channel as the receivers see them, with their reason bits
struct FrameEnds {
    std::array<int, 4> starts{}, ends{}, flagged{}, sram_flagged{}, short_frames{}, lines{};
    std::array<std::vector<uint16_t>, 4> numbers;

    // frame starts at the port, and whether a generic packet of the frame carried reason bit 4
    struct PortStart {
        uint64_t time_ps = 0;
        uint16_t number = 0;
        bool cut = false;
    };
    std::array<std::vector<PortStart>, 4> port_starts;

    void watch(Harness& bench) {
        bench.on_packet = [this](int, const Packet& packet, uint64_t time) {
            int c = packet.virtual_channel;
            embedded.packet(packet, time);
            if (packet.data_type == kFrameStart) {
                ++starts[c];
                numbers[c].push_back(packet.word_count);
                port_starts[c].push_back({time, packet.word_count, false});
                lines[c] = 0;
                reason_[c] = 0;
            } else if (packet.data_type == kYuv422) {
                ++lines[c];
            } else if (packet.data_type == kGenericShort1) {
                reason_[c] = packet.word_count;
                if ((packet.word_count & sys::kCut) && !port_starts[c].empty())
                    port_starts[c].back().cut = true;
            } else if (packet.data_type == kFrameEnd) {
                ++ends[c];
                flagged[c] += reason_[c] != 0;
                sram_flagged[c] += (reason_[c] & sys::kSramFault) != 0;
                short_frames[c] += lines[c] != 0 && lines[c] != 2 * active_lines && !(reason_[c] & sys::kCut);
            }
        };
    }
    int active_lines = 8;
    EmbeddedWatch embedded;

  private:
    std::array<uint16_t, 4> reason_{};
};

// Frame starts of every channel at the first model's timer, by frame number
struct TimerStarts {
    std::array<std::map<uint16_t, uint64_t>, 4> at;
    std::array<std::map<uint16_t, bool>, 4> flagged;

    void watch(Harness& bench) {
        bench.on_model_tick = [this, &bench](int c, uint64_t, const sys::TickOutput& out) {
            for (const sys::Command& command : out.commands)
                if (command.tag.frame_start) {
                    at[c][command.tag.frame_number] = bench.now();
                    flagged[c][command.tag.frame_number] = command.tag.flag_start;
                }
        };
    }
};

// All four channels on port A with every D-PHY count written to its maximum
// while frames run. The CSI-2 ports chapter gives 823 byte cycles a line burst
// at the maxima, so four lines take 3292 of the 3299.3 cycles of the shortest
// paced line period, and the line SRAMs must not overrun.
void port_full(HarnessConfig config) {
    Harness bench(config);
    FrameEnds ends;
    ends.active_lines = config.active_lines;
    ends.watch(bench);
    TimerStarts timer;
    timer.watch(bench);
    bench.run_for_us(300);

    std::printf("%s: all four channels on port A\n", config.name.c_str());
    bench.write_register(reg::kPortMap, 0x00);
    bench.write_register(reg::kPortEnable, 0x01);
    bench.run_lines(3 * frame_lines(config));
    bench.write_register(reg::kIrqStatus, 0xFF);

    std::printf("%s: D-PHY counts to their maxima\n", config.name.c_str());
    bench.write_register(reg::kTimingLpx, 0xFFFFFFFF, 4);
    bench.write_register(reg::kTimingHsExit, 0xFFFFFFFF, 4);
    bench.write_register(reg::kTimingClkPost, 0xFFFF, 2);
    std::vector<uint8_t> counts = bench.read_bytes(reg::kTimingLpx, 10);
    int clamped = 0;
    for (int i = 0; i < 10; ++i)
        clamped += counts[i] == reg::kTimingMax[i];
    bench.results().check(config.name + "_counts_at_maxima", clamped == 10,
                          std::to_string(clamped) + " of 10 counts read back at the maximum of the limits table");
    int starts_before = ends.starts[0] + ends.starts[1] + ends.starts[2] + ends.starts[3];
    uint64_t maxima_from = bench.now();
    uint32_t embedded_enable = bench.read_register(kEmbeddedEnableRegister);
    bench.run_lines(4 * frame_lines(config));

    std::string note;
    bool quiet = true;
    for (int c = 0; c < 4; ++c) {
        uint32_t overruns = channel_counter(bench, c, reg::kOverruns);
        uint32_t underruns = channel_counter(bench, c, reg::kUnderruns);
        quiet &= overruns == 0 && underruns == 0 && ends.sram_flagged[c] == 0 && ends.short_frames[c] == 0;
        note += "vc" + std::to_string(c) + " " + std::to_string(overruns) + "/" + std::to_string(underruns) + "/" +
                std::to_string(ends.sram_flagged[c]) + "/" + std::to_string(ends.short_frames[c]) + " ";
    }
    uint32_t irq = bench.read_register(reg::kIrqStatus);
    uint32_t port_errors = bench.read_register(uint16_t(reg::port_block(0) + reg::kPortErrors));
    int starts_after = ends.starts[0] + ends.starts[1] + ends.starts[2] + ends.starts[3];
    bench.results().check(config.name + "_no_overrun",
                          quiet && !(irq & 0x08) && port_errors == 0 && starts_after - starts_before >= 8,
                          "overruns/underruns/frame ends with reason bit 3/short frames: " + note + "IRQ_STATUS bit 3 " +
                              std::to_string((irq >> 3) & 1) + ", port A errors " + std::to_string(port_errors) + ", " +
                              std::to_string(starts_after - starts_before) + " frame starts at the maxima");

    // Port intervals between frames sent one after the other at the maxima,
    // against the same pairs at the timer, four channels on the port. The port
    // decimates, so such frames are two numbers apart, and the bound holds for
    // any pair because it bounds each frame start's own wait.
    FrameStartBound bound(DphyCounts::from_registers(counts.data()), 0.5e6);
    std::vector<PortInterval> judged;
    std::vector<double> delays;
    int untimed = 0;
    for (int c = 0; c < 4; ++c) {
        const auto& starts = ends.port_starts[c];
        for (size_t k = 0; k < starts.size(); ++k) {
            if (starts[k].time_ps < maxima_from)
                continue;
            auto at = timer.at[c].find(starts[k].number);
            if (at == timer.at[c].end()) {
                ++untimed;
                continue;
            }
            bool after_relock = k >= 1 && starts[k - 1].cut;
            double delay = double(starts[k].time_ps) - double(at->second);
            if (!after_relock)
                delays.push_back(delay);
            std::printf("%s: vc%d frame %u starts %.3f us after its timer start%s\n", config.name.c_str(), c,
                        starts[k].number, delay * 1e-6, after_relock ? ", the first after a cut" : "");
            if (k == 0 || starts[k - 1].time_ps < maxima_from)
                continue;
            auto before = timer.at[c].find(starts[k - 1].number);
            if (before == timer.at[c].end())
                continue;
            judged.push_back({double(starts[k].time_ps) - double(starts[k - 1].time_ps),
                              double(at->second) - double(before->second), 4, k >= 2 && starts[k - 2].cut,
                              "vc" + std::to_string(c) + " " + std::to_string(starts[k - 1].number) + "-" +
                                  std::to_string(starts[k].number)});
        }
    }
    char waits[160];
    std::snprintf(waits, sizeof waits, "W_s %d and W_r %d byte cycles (%.3f and %.3f us) with 0.5 us at the timer; ",
                  bound.waits.steady(4), bound.waits.after_relock(4), bound.waits.steady_ps(4) * 1e-6,
                  bound.waits.after_relock_ps(4) * 1e-6);
    bench.results().check(config.name + "_frame_start_wait",
                          judged.size() >= 4 && untimed == 0 && bound.all_hold(judged), std::string(waits) + std::to_string(untimed) + " frame starts without their timer start; " +
                              bound.summary(judged));
    for (bool after_relock : {false, true}) {
        std::string note;
        std::vector<PortInterval> planted = bound.planted(judged, after_relock, note);
        bool refused = !planted.empty() && !bound.all_hold(planted);
        bench.results().check(config.name + (after_relock ? "_frame_start_wait_relock_negative"
                                                          : "_frame_start_wait_negative"),
                              refused, note + (planted.empty() ? "" : refused ? ", refused" : ", accepted"));
    }

    // The cameras run in phase, so every interval repeats exactly. Each frame
    // start's delay after its timer start shows the wait itself, and the delays
    // of all four channels share one fixed point.
    double spread_bound = bound.waits.steady_ps(4) + bound.timer_ps;
    auto spread = [](const std::vector<double>& values) {
        return values.empty() ? 0.0
                              : *std::max_element(values.begin(), values.end()) -
                                    *std::min_element(values.begin(), values.end());
    };
    char spread_text[200];
    std::snprintf(spread_text, sizeof spread_text,
                  "%zu steady frame starts at the maxima, %.3f to %.3f us after their timer starts, spread %.3f us "
                  "against %.3f us",
                  delays.size(), delays.empty() ? 0.0 : *std::min_element(delays.begin(), delays.end()) * 1e-6,
                  delays.empty() ? 0.0 : *std::max_element(delays.begin(), delays.end()) * 1e-6,
                  spread(delays) * 1e-6, spread_bound * 1e-6);
    bench.results().check(config.name + "_frame_start_spread", delays.size() >= 8 && spread(delays) <= spread_bound,
                          spread_text);
    std::vector<double> widened = delays;
    if (!widened.empty())
        widened.front() = *std::max_element(delays.begin(), delays.end()) - spread_bound - 1e6;
    bench.results().check(config.name + "_frame_start_spread_negative",
                          !widened.empty() && spread(widened) > spread_bound,
                          "the same delays with one 1 us beyond the spread bound are rejected");

    // every frame at the maxima carries its embedded packet in place
    auto embedded_faults = [&](const std::array<std::vector<EmbeddedFrame>, 4>& frames, std::string& first) {
        int faults = 0, checked = 0;
        for (int c = 0; c < 4; ++c)
            for (const EmbeddedFrame& frame : frames[c]) {
                if (frame.start_ps < maxima_from || !frame.ended)
                    continue;
                ++checked;
                std::string fault = embedded_fault(frame, true);
                if (!fault.empty() && first.empty())
                    first = ", vc" + std::to_string(c) + " " + fault;
                faults += !fault.empty();
            }
        return std::make_pair(faults, checked);
    };
    std::string first;
    auto [faults, checked] = embedded_faults(ends.embedded.frames, first);
    bench.results().check(config.name + "_embedded", embedded_enable == 0x0F && faults == 0 && checked >= 8,
                          "EMBEDDED_ENABLE " + std::to_string(embedded_enable) + ", " + std::to_string(checked) +
                              " frames at the maxima, " + std::to_string(faults) + " without exactly one embedded packet in place" +
                              first);
    std::array<std::vector<EmbeddedFrame>, 4> dropped = ends.embedded.frames;
    for (auto& frame : dropped[1])
        if (frame.start_ps >= maxima_from) {
            frame.packets = 0;
            break;
        }
    std::string ignored;
    bench.results().check(config.name + "_embedded_negative", embedded_faults(dropped, ignored).first > 0,
                          "one embedded packet taken out of channel 1 is reported");

    // four channels on one port skip frames, never two in a row
    int skipped = 0, runs = 0, total = 0;
    for (int c = 0; c < 4; ++c)
        for (size_t i = 0; i < ends.numbers[c].size(); ++i) {
            ++total;
            if (i == 0)
                continue;
            int step = uint16_t(ends.numbers[c][i] - ends.numbers[c][i - 1]);
            skipped += step == 2;
            runs += step > 2;
        }
    bench.results().check(config.name + "_decimation", skipped > 0 && runs == 0 && total > 0,
                          std::to_string(total) + " frame starts on port A, " + std::to_string(skipped) +
                              " after one skipped frame, " + std::to_string(runs) + " after more");
    bench.finish_checks();
}

// Two channels on each port in the normal map, with every D-PHY count written
// to its maximum before the cameras lock. The cameras run at distinct rates
// within the 100 ppm of the plan, so that the two channels of a port slide
// against each other by 0.35 to 0.41 us a frame, and their start phases are
// chosen in periods of 26.94 ns. On port A camera 1 leads camera 0 by about
// 0.9 us when the frames turn live, so channel 0's frame start waits behind
// channel 1's start entry until it passes it between frames 5 and 6. On port
// B channel 3's frame start lands about 1 us into one of channel 2's line
// entries and passes its beginning at the same time. The flagged frames
// before the lock start together on the flywheel, so one channel of each
// port waits for the other's whole start entry.
void port_maxima_two(HarnessConfig config) {
    const std::array<double, 4> ppm{{100, -100, -90, 80}};
    const std::array<double, 4> start{{0, 60, 3600, 237}};
    for (int c = 0; c < 4; ++c) {
        config.cameras[c].ppm = ppm[c];
        config.cameras[c].start_position = start[c];
    }
    Harness bench(config);
    FrameEnds ends;
    ends.active_lines = config.active_lines;
    ends.watch(bench);
    TimerStarts timer;
    timer.watch(bench);
    bench.run_for_us(300);

    std::printf("%s: D-PHY counts to their maxima\n", config.name.c_str());
    bench.write_register(reg::kTimingLpx, 0xFFFFFFFF, 4);
    bench.write_register(reg::kTimingHsExit, 0xFFFFFFFF, 4);
    bench.write_register(reg::kTimingClkPost, 0xFFFF, 2);
    std::vector<uint8_t> counts = bench.read_bytes(reg::kTimingLpx, 10);
    int clamped = 0;
    for (int i = 0; i < 10; ++i)
        clamped += counts[i] == reg::kTimingMax[i];
    bench.results().check(config.name + "_counts_at_maxima", clamped == 10,
                          std::to_string(clamped) + " of 10 counts read back at the maximum of the limits table");
    uint64_t maxima_from = bench.now();

    std::printf("%s: two channels on each port\n", config.name.c_str());
    bring_up(bench, {0, 1, 2, 3}, 1);
    for (int frame = 1; frame <= 6; ++frame) {
        bench.run_lines(frame_lines(config));
        std::printf("%s: frame period %d at the maxima\n", config.name.c_str(), frame);
    }

    std::string note;
    bool quiet = true;
    int starts = 0;
    for (int c = 0; c < 4; ++c) {
        uint32_t overruns = channel_counter(bench, c, reg::kOverruns);
        uint32_t underruns = channel_counter(bench, c, reg::kUnderruns);
        quiet &= overruns == 0 && underruns == 0 && ends.sram_flagged[c] == 0 && ends.short_frames[c] == 0;
        note += "vc" + std::to_string(c) + " " + std::to_string(overruns) + "/" + std::to_string(underruns) + "/" +
                std::to_string(ends.sram_flagged[c]) + "/" + std::to_string(ends.short_frames[c]) + " ";
        starts += ends.starts[c];
    }
    uint32_t irq = bench.read_register(reg::kIrqStatus);
    uint32_t errors_a = bench.read_register(uint16_t(reg::port_block(0) + reg::kPortErrors));
    uint32_t errors_b = bench.read_register(uint16_t(reg::port_block(1) + reg::kPortErrors));
    bench.results().check(config.name + "_no_overrun",
                          quiet && !(irq & 0x08) && errors_a == 0 && errors_b == 0 && starts >= 24,
                          "overruns/underruns/frame ends with reason bit 3/short frames: " + note + "IRQ_STATUS bit 3 " +
                              std::to_string((irq >> 3) & 1) + ", port errors " + std::to_string(errors_a) + " and " +
                              std::to_string(errors_b) + ", " + std::to_string(starts) + " frame starts at the maxima");

    // Intervals between consecutive frame starts of each channel at the port,
    // against the same pairs at the timer, with two channels on either port.
    // A frame start's delay after its timer start less the least delay of the
    // run is its wait.
    FrameStartBound bound(DphyCounts::from_registers(counts.data()), 0.5e6);
    std::vector<PortInterval> judged;
    std::vector<bool> live;
    std::vector<int> ports;
    std::vector<double> delays;
    int untimed = 0;
    for (int c = 0; c < 4; ++c) {
        const auto& port = ends.port_starts[c];
        for (size_t k = 0; k < port.size(); ++k) {
            if (port[k].time_ps < maxima_from)
                continue;
            auto at = timer.at[c].find(port[k].number);
            if (at == timer.at[c].end()) {
                ++untimed;
                continue;
            }
            delays.push_back(double(port[k].time_ps) - double(at->second));
            if (k == 0 || port[k - 1].time_ps < maxima_from)
                continue;
            auto before = timer.at[c].find(port[k - 1].number);
            if (before == timer.at[c].end())
                continue;
            judged.push_back({double(port[k].time_ps) - double(port[k - 1].time_ps),
                              double(at->second) - double(before->second), 2, k >= 2 && port[k - 2].cut,
                              "vc" + std::to_string(c) + " " + std::to_string(port[k - 1].number) + "-" +
                                  std::to_string(port[k].number)});
            live.push_back(!timer.flagged[c][port[k - 1].number] && !timer.flagged[c][port[k].number]);
            ports.push_back(c / 2);
        }
    }
    double least = delays.empty() ? 0.0 : *std::min_element(delays.begin(), delays.end());
    double most = delays.empty() ? 0.0 : *std::max_element(delays.begin(), delays.end());
    for (size_t i = 0; i < judged.size(); ++i)
        std::printf("%s: %s %s interval %+.3f us off its timer interval%s\n", config.name.c_str(),
                    judged[i].label.c_str(), live[i] ? "live" : "flagged", (judged[i].port_ps - judged[i].expected_ps) * 1e-6,
                    judged[i].after_relock ? ", the first after a cut" : "");

    char waits[240];
    std::snprintf(waits, sizeof waits,
                  "W_s %d and W_r %d byte cycles (%.3f and %.3f us) with 0.5 us at the timer; %zu frame starts "
                  "%.3f to %.3f us after their timer starts, %d without one; ",
                  bound.waits.steady(2), bound.waits.after_relock(2), bound.waits.steady_ps(2) * 1e-6,
                  bound.waits.after_relock_ps(2) * 1e-6, delays.size(), least * 1e-6, most * 1e-6, untimed);
    bench.results().check(config.name + "_frame_start_wait",
                          judged.size() >= 16 && untimed == 0 && bound.all_hold(judged),
                          std::string(waits) + bound.summary(judged));
    for (bool after_relock : {false, true}) {
        std::string planted_note;
        std::vector<PortInterval> planted = bound.planted(judged, after_relock, planted_note);
        bool refused = !planted.empty() && !bound.all_hold(planted);
        bench.results().check(config.name + (after_relock ? "_frame_start_wait_relock_negative"
                                                          : "_frame_start_wait_negative"),
                              refused, planted_note + (planted.empty() ? "" : refused ? ", refused" : ", accepted"));
    }

    // The run shows real waits only if on each port a live frame start has
    // passed the other channel's entry, so that an interval between two live
    // frames is off by more than half of W_s.
    auto largest_live = [&](const std::vector<PortInterval>& intervals, int port) {
        double largest = 0;
        for (size_t i = 0; i < intervals.size(); ++i)
            if (live[i] && ports[i] == port)
                largest = std::max(largest, std::fabs(intervals[i].port_ps - intervals[i].expected_ps));
        return largest;
    };
    double half = bound.waits.steady_ps(2) / 2;
    auto slides = [&](const std::vector<PortInterval>& intervals) {
        return largest_live(intervals, 0) > half && largest_live(intervals, 1) > half;
    };
    char slide_text[200];
    std::snprintf(slide_text, sizeof slide_text,
                  "largest live interval off its timer interval %.3f us on port A and %.3f us on port B, against "
                  "half of W_s %.3f us",
                  largest_live(judged, 0) * 1e-6, largest_live(judged, 1) * 1e-6, half * 1e-6);
    bench.results().check(config.name + "_frame_start_slide", slides(judged), slide_text);
    std::vector<PortInterval> steady = judged;
    for (PortInterval& interval : steady)
        interval.port_ps = interval.expected_ps;
    bench.results().check(config.name + "_frame_start_slide_negative", !slides(steady),
                          "the same intervals each at its timer interval are rejected");
    bench.finish_checks();
}

// Camera 1 stretches the front porch of two lines by 0.9 of a line each. Line
// lock then misses eight syncs and takes one acquisition line of 1.9 periods,
// so every later tick comes 0.9 of a period late. The frame start hold leaves
// about one period in hand, so one stretch cannot empty the line SRAM and both
// acquisitions must fall inside one frame after its line 1. A broad line among
// the eight missed syncs would show a sync and restart the count. The first
// stretch is therefore eight ticks ahead of a frame start and the second on the
// last broad line, which makes line 2 0.9 and the frame end 1.8 periods late.
void late_lines(HarnessConfig config) {
    config.line_sram_events[1] = true;
    Harness bench(config);
    FrameEnds ends;
    ends.active_lines = config.active_lines;
    ends.watch(bench);
    bench.run_for_us(300);
    bring_up(bench, {0, 1, 2, 3}, 1);
    bench.run_lines(3 * frame_lines(config));
    bench.write_register(reg::kIrqStatus, 0xFF);
    uint32_t irq_before = bench.read_register(reg::kIrqStatus);
    std::array<uint32_t, 4> underruns_before{}, overruns_before{};
    for (int c = 0; c < 4; ++c) {
        underruns_before[c] = channel_counter(bench, c, reg::kUnderruns);
        overruns_before[c] = channel_counter(bench, c, reg::kOverruns);
    }
    std::array<int, 4> flagged_before = ends.sram_flagged;

    // wait for the tick eight before a frame start of channel 1
    const sys::FrameTimer& timer = bench.model(1).timer();
    while (timer.frame_slot() - timer.frame_position() != 8)
        bench.run_for_us(5);

    // stretch the line now running and the last broad line of the frame
    CameraSettings settings = config.cameras[1];
    settings.start_position = bench.camera_position(1);
    const long line = long(settings.start_position / kLinePeriods);
    const double stretch = 0.9 * kLinePeriods;
    settings.stretched_lines = {{line, stretch}, {line + config.active_lines + 5, stretch}};
    bench.replace_camera(1, settings);
    std::printf("%s: camera 1 stretches lines %ld and %ld by %.0f P\n", config.name.c_str(), line,
                line + config.active_lines + 5, stretch);
    bench.run_lines(4 * frame_lines(config));

    std::array<uint32_t, 4> underruns{}, overruns{};
    std::string note;
    bool others_clean = true;
    for (int c = 0; c < 4; ++c) {
        underruns[c] = channel_counter(bench, c, reg::kUnderruns) - underruns_before[c];
        overruns[c] = channel_counter(bench, c, reg::kOverruns) - overruns_before[c];
        if (c != 1)
            others_clean &= underruns[c] == 0 && overruns[c] == 0 && ends.sram_flagged[c] == flagged_before[c];
        note += "vc" + std::to_string(c) + " " + std::to_string(underruns[c]) + "/" + std::to_string(overruns[c]) + "/" +
                std::to_string(ends.sram_flagged[c] - flagged_before[c]) + " ";
    }
    uint32_t irq = bench.read_register(reg::kIrqStatus);
    int sram_frames = ends.sram_flagged[1] - flagged_before[1];
    bench.results().check(config.name + "_underruns",
                          underruns[1] >= 1 && sram_frames >= 1 && int(underruns[1]) >= sram_frames && overruns[1] == 0,
                          "underruns/overruns/frame ends with reason bit 3 since the jumps: " + note);
    bench.results().check(config.name + "_underruns_negative", !(underruns[0] >= 1 && ends.sram_flagged[0] >= 1),
                          "the same rule rejects channel 0, which ran undisturbed");
    bench.results().check(config.name + "_irq", !(irq_before & 0x08) && (irq & 0x08),
                          "IRQ_STATUS bit 3 " + std::to_string((irq_before >> 3) & 1) + " after the clear, " +
                              std::to_string((irq >> 3) & 1) + " after the jumps");
    bench.results().check(config.name + "_others_clean", others_clean, note);

    // every frame start has its frame end, and no frame of channel 1 lost a line
    bool paired = true;
    for (int c = 0; c < 4; ++c)
        paired &= ends.starts[c] - ends.ends[c] <= 1;
    // a frame cut at the relock is short by the rule, and is left out of the count
    bench.results().check(config.name + "_vc1_rules", paired && ends.short_frames[1] == 0,
                          std::to_string(ends.starts[1]) + " frame starts and " + std::to_string(ends.ends[1]) +
                              " ends on channel 1, " + std::to_string(ends.short_frames[1]) +
                              " frames with a line count other than " + std::to_string(2 * config.active_lines));

    // The model does not model the line SRAM, so the frame that carries reason
    // bit 3 differs from it in that bit only, and is counted here instead.
    bench.finish_checks({}, uint64_t(sram_frames));
}

}  // namespace

const ScenarioTable kCounterScenarios = {
    {"channel_off", channel_off},
    {"port_full", port_full},
    {"port_maxima_two", port_maxima_two},
    {"late_lines", late_lines},
};

}  // namespace ks
