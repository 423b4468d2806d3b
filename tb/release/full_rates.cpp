// Full-size rate run

#include <algorithm>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <string>
#include <vector>

#include "../top/frame_start_waits.h"
#include "../top/harness.h"
#include "Vtb_top.h"
#include "Vtb_top___024root.h"
#include "verilated.h"

using namespace ks;

namespace {

const double kLinePs = 1e12 / 22.5e3;
const double kLaneBytesPerSecond = 594e6 / 8;
// Frame start bounds at the port, two channels on each at the reset counts,
// with the tolerance of a frame interval at the timer as in the acceptance runs
const double kTimerPs = 0.5e6;
const FrameStartWaits kWaits;
const double kSteadyBoundPs = kWaits.steady_ps(2) + kTimerPs;
const double kRelockBoundPs = kWaits.after_relock_ps(2) + kTimerPs;

struct ChannelRecord {
    std::vector<uint64_t> starts;
    std::vector<bool> flagged;
    std::vector<bool> cut;
    bool open_cut = false;
    std::vector<int> lines;
    bool open = false;
    int open_lines = 0;
    bool open_flagged = false;
    uint64_t line_gap_min = UINT64_MAX;
    uint64_t line_gap_max = 0;
    uint64_t last_line = 0;
    uint64_t first_line = 0;
    std::vector<double> in_frame_rates;
};

struct PortRecord {
    uint64_t first_ps = 0;
    uint64_t last_ps = 0;
    uint64_t bytes = 0;
    uint64_t packets = 0;
};

// Line SRAM of one channel: the last line complete and the release of a
// frame start entry, to show what a frame start waited for
struct SramTrace {
    const CData* push;
    const CData* released;
    const QData* head_tag;
    bool was_push = false, was_released = false;
    uint64_t push_ps = 0, line1_ps = 0, release_ps = 0;
};

#define KS_SRAM(root, c, name) \
    &(root).tb_top__DOT__dut__DOT__g_channel__BRA__##c##__KET____DOT__channel__DOT__line_sram__DOT__##name
#define KS_SRAM_TRACE(root, c) \
    SramTrace { KS_SRAM(root, c, fifo_push), KS_SRAM(root, c, released), KS_SRAM(root, c, head_tag) }

struct PortEvent {
    uint64_t time_ps;
    int channel;
    uint8_t data_type;
};

const char* packet_name(uint8_t data_type) {
    switch (data_type) {
    case kFrameStart: return "frame start";
    case kFrameEnd: return "frame end";
    case kGenericShort1: return "generic";
    case kEmbedded8: return "embedded";
    case kYuv422: return "line";
    default: return "other";
    }
}

struct Judged {
    int intervals = 0;
    int after_relock = 0;
    double worst = 0;
    double worst_after_relock = 0;
    double mean = 0;
    bool passed = false;
    std::string listed;
};

// Intervals between unflagged frame starts against the camera's frame period.
// An interval that begins at the first frame after a cut or closed frame
// (reason bit 4) may be short by the relock wait.
Judged judge(const ChannelRecord& channel, const std::vector<uint64_t>& starts, double expected) {
    Judged result;
    result.passed = true;
    for (size_t k = 1; k < channel.flagged.size() && k < starts.size(); ++k) {
        if (channel.flagged[k - 1] || channel.flagged[k])
            continue;
        bool after_relock = k >= 2 && channel.cut[k - 2];
        double off = double(starts[k] - starts[k - 1]) - expected;
        result.passed &= off < kSteadyBoundPs && -off < (after_relock ? kRelockBoundPs : kSteadyBoundPs);
        double& worst = after_relock ? result.worst_after_relock : result.worst;
        worst = std::max(worst, std::fabs(off));
        result.mean += double(starts[k] - starts[k - 1]);
        ++result.intervals;
        result.after_relock += after_relock;
        char text[48];
        std::snprintf(text, sizeof text, " %.4f%s", (expected + off) * 1e-9, after_relock ? " (relock)" : "");
        result.listed += text;
    }
    result.passed &= result.intervals > 0;
    if (result.intervals)
        result.mean /= result.intervals;
    return result;
}

std::string format(const char* pattern, double a, double b = 0, double c = 0, double d = 0) {
    char text[256];
    std::snprintf(text, sizeof text, pattern, a, b, c, d);
    return text;
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    std::setvbuf(stdout, nullptr, _IOLBF, 0);

    HarnessConfig config;
    config.name = "tb_full";
    config.active_lines = 360;
    int frames = 4;
    for (int i = 1; i + 1 < argc; ++i) {
        if (!std::strcmp(argv[i], "--result"))
            config.result_path = argv[++i];
        else if (!std::strcmp(argv[i], "--frames"))
            frames = std::atoi(argv[++i]);
        else if (!std::strcmp(argv[i], "--active-lines"))
            config.active_lines = std::atoi(argv[++i]);
        else if (!std::strcmp(argv[i], "--model-offset"))
            config.model_offsets = {std::atoi(argv[++i])};
    }

    // Give every camera and the reference its own offset so that each
    // channel's frame interval can be told apart from the nominal one.
    config.ref_ppm = 30;
    const double camera_ppm[4] = {100, -100, 50, -20};
    for (int c = 0; c < 4; ++c)
        config.cameras[c].ppm = camera_ppm[c];

    auto wall_start = std::chrono::steady_clock::now();
    Harness bench(config);

    // follow the line SRAMs
    Vtb_top___024root& root = *bench.top().rootp;
    SramTrace traces[4] = {KS_SRAM_TRACE(root, 0), KS_SRAM_TRACE(root, 1), KS_SRAM_TRACE(root, 2),
                           KS_SRAM_TRACE(root, 3)};
    bench.on_step = [&] {
        for (SramTrace& trace : traces) {
            if (*trace.push && !trace.was_push)
                trace.push_ps = bench.now();
            trace.was_push = *trace.push;
            if (*trace.released && !trace.was_released && (*trace.head_tag >> 24 & 1)) {
                trace.line1_ps = trace.push_ps;
                trace.release_ps = bench.now();
            }
            trace.was_released = *trace.released;
        }
    };

    // hook the receivers behind the harness
    ChannelRecord channels[4];
    PortRecord ports[2];
    std::deque<PortEvent> port_events[2];
    for (int port = 0; port < 2; ++port) {
        auto previous = bench.receiver(port).on_packet;
        bench.receiver(port).on_packet = [&, previous, port](const Packet& packet, uint64_t time_ps) {
            previous(packet, time_ps);
            PortRecord& record = ports[port];
            if (!record.first_ps)
                record.first_ps = time_ps;
            record.last_ps = time_ps;
            record.bytes += encode_packet(packet).size();
            ++record.packets;

            int c = packet.virtual_channel & 3;
            ChannelRecord& channel = channels[c];
            if (packet.data_type == kFrameStart) {
                // show what the frame start waited for since its line 1 was complete
                const SramTrace& trace = traces[c];
                std::string waited;
                for (const PortEvent& event : port_events[port])
                    if (event.time_ps > trace.line1_ps)
                        waited += format(", vc%.0f ", event.channel) + packet_name(event.data_type) +
                                  format(" %.3f", event.time_ps * 1e-6);
                std::printf("tb_full: vc%d frame %u starts at %.3f us on port %c, line 1 complete at %.3f us, "
                            "entry released at %.3f us%s\n",
                            c, packet.word_count, time_ps * 1e-6, 'A' + port, trace.line1_ps * 1e-6,
                            trace.release_ps * 1e-6, waited.c_str());
                channel.open = true;
                channel.open_lines = 0;
                channel.open_flagged = false;
                channel.open_cut = false;
                channel.starts.push_back(time_ps);
            } else if (packet.data_type == kGenericShort1) {
                channel.open_flagged = true;
                channel.open_cut |= (packet.word_count >> 4 & 1) != 0;
            } else if (packet.data_type == kYuv422) {
                ++channel.open_lines;
                if (channel.open_lines == 1)
                    channel.first_line = time_ps;
                if (channel.open_lines > 1) {
                    uint64_t gap = time_ps - channel.last_line;
                    channel.line_gap_min = std::min(channel.line_gap_min, gap);
                    channel.line_gap_max = std::max(channel.line_gap_max, gap);
                }
                channel.last_line = time_ps;
            }
            port_events[port].push_back({time_ps, c, packet.data_type});
            if (port_events[port].size() > 8)
                port_events[port].pop_front();
            if (packet.data_type == kFrameEnd && channel.open) {
                channel.open = false;
                channel.flagged.push_back(channel.open_flagged);
                channel.cut.push_back(channel.open_cut);
                channel.lines.push_back(channel.open_lines);
                if (!channel.open_flagged && channel.open_lines > 1)
                    channel.in_frame_rates.push_back((channel.open_lines - 1) /
                                                     ((channel.last_line - channel.first_line) * 1e-12));
                std::printf("tb_full: vc%d frame end at %.3f ms, %d lines%s\n", packet.virtual_channel & 3,
                            time_ps * 1e-9, channel.open_lines, channel.open_flagged ? ", flagged" : "");
            }
        };
    }

    // bring both ports and every channel up
    bench.run_for_us(300);
    bench.write_register(reg::kPortMap, 0x0C);
    bench.write_register(reg::kPortEnable, 0x03);
    bench.write_register(reg::kChannelEnable, 0x0F);

    // run the frames, then read the lock state
    double frame_lines = 2.0 * (config.active_lines + 15);
    bench.run_lines(frames * frame_lines);
    std::string states;
    bool locked = true;
    for (int c = 0; c < 4; ++c) {
        uint32_t status = bench.read_register(reg::channel_block(c));
        locked &= ((status >> 4) & 3) == 2;
        states += " " + std::to_string(status);
    }
    bench.results().check("tb_full_locked", locked, "channel status" + states);
    uint32_t store = bench.read_register(reg::kStoreState);
    bench.results().check("tb_full_store_state", store == 1, "STORE_STATE reads " + std::to_string(store));
    bench.finish_checks();

    // Frame start interval over unflagged frames, against the camera's rate.
    // A run with --frames 1 ends before the first locked frame, and the
    // interval, lines and rate checks below must then fail.
    std::printf("tb_full: frame start bounds %.3f us, %.3f us short after a relock\n", kSteadyBoundPs * 1e-6,
                kRelockBoundPs * 1e-6);
    double expected_ps[4];
    for (int c = 0; c < 4; ++c) {
        ChannelRecord& channel = channels[c];
        double expected = 750 * kLinePs / (1 + camera_ppm[c] * 1e-6) / (1 + config.ref_ppm * 1e-6);
        expected_ps[c] = expected;
        Judged judged = judge(channel, channel.starts, expected);
        double mean = judged.mean;
        bench.results().check(
            "tb_full_vc" + std::to_string(c) + "_frame_interval", judged.passed,
            std::to_string(judged.intervals) + " intervals (" + std::to_string(judged.after_relock) +
                " after a relock), mean " +
                format("%.4f ms (%+.1f ppm from 33.3333 ms), ", mean * 1e-9, (33.3333333e9 / mean - 1) * 1e6) +
                format("expected %.4f ms, worst %.3f us off against %.3f us, ", expected * 1e-9, judged.worst * 1e-6,
                       kSteadyBoundPs * 1e-6) +
                format("after a relock %.3f us off against %.3f us short, intervals", judged.worst_after_relock * 1e-6,
                       kRelockBoundPs * 1e-6) +
                judged.listed + " ms");

        // lines per frame and line packet rate inside unflagged frames
        int full = 0, short_frames = 0;
        for (size_t k = 0; k < channel.lines.size(); ++k) {
            if (channel.flagged[k])
                continue;
            channel.lines[k] == 720 ? ++full : ++short_frames;
        }
        bench.results().check("tb_full_vc" + std::to_string(c) + "_lines_per_frame", full > 0 && short_frames == 0,
                              std::to_string(full) + " unflagged frames of 720 lines, " +
                                  std::to_string(short_frames) + " of another length");
        double in_frame = 0;
        for (double rate : channel.in_frame_rates)
            in_frame += rate / channel.in_frame_rates.size();
        double over_frames = mean > 0 ? 720 / (mean * 1e-12) : 0;
        bench.results().check("tb_full_vc" + std::to_string(c) + "_line_rate",
                              std::fabs(in_frame / 22.5e3 - 1) < 1e-3,
                              format("%.1f line packets/s inside frames, %.1f /s over frames, spacing %.3f to "
                                     "%.3f us",
                                     in_frame, over_frames, channel.line_gap_min * 1e-6,
                                     channel.line_gap_max * 1e-6));
    }

    // Plant a bad interval of each kind on the first channel that has one: a
    // frame start just past the bound in a steady interval and in one after a
    // relock, which the same judge must refuse.
    bool steady_planted = false, relock_planted = false, steady_refused = true, relock_refused = true;
    for (int c = 0; c < 4; ++c) {
        const ChannelRecord& channel = channels[c];
        for (size_t k = 1; k < channel.flagged.size() && k < channel.starts.size(); ++k) {
            if (channel.flagged[k - 1] || channel.flagged[k])
                continue;
            bool after_relock = k >= 2 && channel.cut[k - 2];
            if (after_relock ? relock_planted : steady_planted)
                continue;
            std::vector<uint64_t> planted = channel.starts;
            if (after_relock)
                planted[k - 1] += uint64_t(kRelockBoundPs + 1e6);
            else
                for (size_t later = k; later < planted.size(); ++later)
                    planted[later] += uint64_t(kSteadyBoundPs + 1e6);
            bool refused = !judge(channel, planted, expected_ps[c]).passed;
            (after_relock ? relock_refused : steady_refused) = refused;
            (after_relock ? relock_planted : steady_planted) = true;
        }
    }
    bench.results().check("tb_full_frame_interval_negative", steady_planted && steady_refused,
                          steady_planted ? format("a steady interval %.3f us longer than the camera's is ", (kSteadyBoundPs + 1e6) * 1e-6) +
                                               (steady_refused ? "refused" : "accepted")
                                         : std::string("no steady interval to plant in"));
    bench.results().check("tb_full_relock_interval_negative", relock_planted && relock_refused,
                          relock_planted
                              ? format("an interval after a relock %.3f us short is ", (kRelockBoundPs + 1e6) * 1e-6) +
                                    (relock_refused ? "refused" : "accepted")
                              : std::string("no interval after a relock to plant in"));

    // lane load as bytes on the lanes, without HS entry and exit
    for (int port = 0; port < 2; ++port) {
        const PortRecord& record = ports[port];
        double span = (record.last_ps - record.first_ps) * 1e-12;
        double per_lane = span > 0 ? record.bytes / 4.0 / span : 0;
        double load = per_lane / kLaneBytesPerSecond;
        bench.results().check(std::string("tb_full_") + bench.receiver(port).name() + "_lane_load",
                              load > 0.30 && load < 0.50,
                              format("%.1f %% of 594 Mb/s per lane, %.2f MB/s per lane, ", 100 * load,
                                     per_lane * 1e-6) +
                                  std::to_string(record.packets) + " packets");
    }

    double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
    std::printf("tb_full: %d frames requested, %.1f ms simulated in %.1f min of wall time\n", frames,
                bench.now() * 1e-9, wall / 60);

    // Leave without destructors. A channel model that still holds entries
    // hands them to its output while the harness tears down, after the output
    // is gone. The result file is already complete.
    std::fflush(stdout);
    std::_Exit(0);
}
