// Virtual channel map, timestamp and reset scenarios

#include <algorithm>
#include <array>
#include <cmath>
#include <cstdio>
#include <functional>
#include <string>
#include <vector>

#include "Vtb_top.h"
#include "scenarios.h"
#include "vc_watch.h"

namespace ks {

namespace {

// per-port normal map 0, 1, 0, 1 and failover map 2, 3, 0, 1
constexpr uint8_t kPerPortMap = 0x44;
constexpr uint8_t kFailoverMap = 0x4E;

// failover map 1, 0, 3, 2 and the normal map with channels 0 and 1 swapped
constexpr uint8_t kFailoverSwapped = 0xB1;
constexpr uint8_t kSwapZeroOne = 0xE1;

// The I2C master takes 36 quarter periods for a byte with its acknowledge.
constexpr double kQuarterPs = 1e12 / 400e3 / 4;

// A read of TIMESTAMP may return the dec counter up to this long before the
// read of 0x0044.
constexpr double kTimestampAgeUs = 1.0;

std::string hex(const std::vector<uint8_t>& bytes) {
    std::string text;
    char item[4];
    for (uint8_t byte : bytes) {
        std::snprintf(item, sizeof item, "%02X", byte);
        text += (text.empty() ? "" : " ") + std::string(item);
    }
    return text.empty() ? "nothing" : text;
}

uint32_t big_endian(const std::vector<uint8_t>& bytes, size_t at = 0) {
    return uint32_t(bytes[at]) << 24 | uint32_t(bytes[at + 1]) << 16 | uint32_t(bytes[at + 2]) << 8 | bytes[at + 3];
}

// Put camera c 5c line periods ahead, so that the frame start ticks of the
// channels lie apart and the watch can tell each frame's channel by its time
// as well as its VC. Frames after a dec reset still start together.
void stagger(HarnessConfig& config) {
    for (int c = 0; c < 4; ++c)
        config.cameras[c].start_position = 5.0 * c * kLinePeriods;
}

// Maps and port-down bits first, then both ports with the reset port map
void start_streaming(Harness& bench, uint8_t vc_map, uint8_t failover_map, uint8_t port_down) {
    bench.write_register(reg::kVcMap, vc_map);
    bench.write_register(reg::kVcMapFailover, failover_map);
    bench.write_register(reg::kPortDown, port_down);
    bench.write_register(reg::kPortMap, 0x0C);
    bench.write_register(reg::kPortEnable, 0x03);
}

// Run until a frame start arrives on this port and VC (any VC for -1), at most
// two frame periods
uint64_t next_frame_start(Harness& bench, const VcWatch& watch, const HarnessConfig& config, int port, int vc) {
    size_t seen = watch.events.size();
    uint64_t limit = bench.now() + uint64_t(2 * frame_lines(config) * bench.line_us() * 1e6);
    while (bench.now() < limit) {
        bench.run_for_us(2);
        for (size_t k = seen; k < watch.events.size(); ++k) {
            const VcEvent& event = watch.events[k];
            if (!event.link_down && event.type == kFrameStart && event.port == port && (vc < 0 || event.vc == vc))
                return event.time_ps;
        }
        seen = watch.events.size();
    }
    return 0;
}

// One write transfer started now, with the harness's register shadow taking
// the byte at the commit strobe as write_register does, but without waiting
// for a quiet time. Returns the time at which SDA rose for the stop.
uint64_t write_now(Harness& bench, uint16_t address, uint8_t value) {
    bool done = false;
    uint64_t stop = 0;
    bench.write_async(address, {value}, [&](const I2cTransfer& transfer) {
        stop = transfer.stop_ps;
        done = true;
    });
    while (!done)
        bench.run_for_us(1);
    std::printf("wrote 0x%02X to 0x%04X, stop at %.3f us\n", value, address, stop * 1e-6);
    return stop;
}

// Duration of a one-byte write from its start to SDA rising for the stop. The
// master waits a sixteenth of a quarter period at each of the 37 SCL rises
// before the stop, where it sees its own SCL still low.
constexpr double kWriteToStopPs = (5 + 4 * 36 + 3) * kQuarterPs + 37 * kQuarterPs / 16;

// Releases of rst_dec as the top level shows them
class DecReleases {
  public:
    explicit DecReleases(Harness& bench) : bench_(bench) {
        auto step_hook = bench.on_step;
        bench.on_step = [this, step_hook] {
            bool reset = bench_.top().probe_rst_dec;
            if (in_reset_ && !reset)
                times.push_back(bench_.now());
            in_reset_ = reset;
            if (step_hook)
                step_hook();
        };
    }

    // dec cycles since the last release before the given time, -1 before the first
    double cycles_at(uint64_t time_ps, double reference_ppm) const {
        double period_ps = 1e12 / 81e6 * (1 - reference_ppm * 1e-6);
        uint64_t release = 0;
        for (uint64_t release_ps : times)
            if (release_ps <= time_ps)
                release = release_ps;
        return release ? (time_ps - release) / period_ps : -1;
    }

    std::vector<uint64_t> times;

  private:
    Harness& bench_;
    bool in_reset_ = true;
};

// One TIMESTAMP read: the address phase, a repeated start and four bytes.
// The held word is copied when the slave loads the first data byte, after the
// acknowledge of the read's device byte and before the master's next SCL rise,
// 40 quarter periods after the repeated start at the latest.
struct TimestampRead {
    uint64_t repeated_start = 0;
    uint64_t loaded = 0;
    std::vector<uint8_t> bytes;
    uint32_t value() const { return bytes.size() == 4 ? big_endian(bytes) : 0xFFFFFFFF; }
};

TimestampRead read_timestamp(Harness& bench, uint16_t address = reg::kTimestamp, size_t count = 4) {
    TimestampRead read;
    bool done = false;
    std::vector<I2cSegment> segments = {I2cSegment::write(reg::kDevice, address), I2cSegment::receive(reg::kDevice, count)};
    bench.i2c().transfer(segments, [&](const I2cTransfer& transfer) {
        if (transfer.start_ps.size() >= 2)
            read.repeated_start = transfer.start_ps[1];
        if (transfer.segments.size() >= 2)
            read.bytes = transfer.segments[1].data;
        done = true;
    });
    while (!done)
        bench.run_for_us(1);
    read.loaded = read.repeated_start + uint64_t(40 * kQuarterPs);
    return read;
}

// The value lies between the dec count at the age bound before the repeated
// start and the count when the first byte was loaded.
bool timestamp_fits(const DecReleases& dec, const TimestampRead& read, double reference_ppm, uint32_t value,
                    std::string& note) {
    double low = dec.cycles_at(read.repeated_start, reference_ppm) - kTimestampAgeUs * 81;
    double high = dec.cycles_at(read.loaded, reference_ppm) + 1;
    double seen = value;
    char text[160];
    std::snprintf(text, sizeof text, "0x%08X against %.0f to %.0f dec cycles", value, std::max(low, 0.0), high);
    note = text;
    return !read.bytes.empty() && high > 0 && seen >= std::max(low, 0.0) && seen <= high;
}

// One reset alone while port B carries all four channels with the per-port
// normal map and the failover map. A setting written while the domain is held
// must arrive with its first settings after the release, and the settings are
// read back at once.
void reset_failover(HarnessConfig config, uint8_t domain, uint16_t address, uint8_t value) {
    stagger(config);
    Harness bench(config);
    DecReleases dec(bench);
    VcWatch watch(bench);
    ResultFile& results = bench.results();
    const std::string& name = config.name;
    double frame_ps = frame_lines(config) * bench.line_us() * 1e6;
    char note[300];

    bench.run_for_us(300);
    std::printf("%s: port A reported down, maps 0x%02X and 0x%02X\n", name.c_str(), kPerPortMap, kFailoverMap);
    start_streaming(bench, kPerPortMap, kFailoverMap, 0x01);
    bench.run_lines(1.5 * frame_lines(config) + 11);

    // aim an sclk reset of the carrying port into a frame that it sends
    if (domain == reg::kSclkB) {
        int vc = 0;
        for (const VcEvent& event : watch.events)
            if (!event.link_down && event.type == kFrameStart && event.port == 1)
                vc = event.vc;
        next_frame_start(bench, watch, config, 1, vc);
        bench.run_lines(3);
    }

    // a TIMESTAMP read whose shadow must outlive a dec reset
    TimestampRead before_reset;
    if (domain == reg::kDec)
        before_reset = read_timestamp(bench, reg::kTimestamp, 1);

    uint64_t held_from = bench.now();
    TimestampRead shadow_in_reset, live_in_reset;
    bench.soft_reset(domain, [&] {
        bench.write_register(address, value);
        if (domain == reg::kDec) {
            shadow_in_reset = read_timestamp(bench, uint16_t(reg::kTimestamp + 1), 3);
            live_in_reset = read_timestamp(bench, reg::kTimestamp, 4);
        }
    });
    uint64_t released = bench.now();

    // the first TIMESTAMP read after a dec reset counts from the release
    TimestampRead after_reset;
    if (domain == reg::kDec)
        after_reset = read_timestamp(bench);

    // settings read back in the first transfer after the release
    std::vector<uint16_t> addresses;
    for (uint16_t at = reg::kChannelEnable; at <= reg::kVcMapFailover; ++at)
        addresses.push_back(at);
    if (address > reg::kVcMapFailover)
        addresses.push_back(address);
    std::vector<uint8_t> read = bench.read_bytes(reg::kChannelEnable, 9);
    if (address > reg::kVcMapFailover)
        read.push_back(uint8_t(bench.read_register(address)));
    auto settings_match = [&](uint64_t at, std::string& listed) {
        bool match = read.size() == addresses.size();
        for (size_t k = 0; k < addresses.size() && k < read.size(); ++k) {
            uint8_t expected = at ? bench.shadow().value_at(addresses[k], at) : bench.shadow().value(addresses[k]);
            match &= read[k] == expected;
            std::snprintf(note, sizeof note, "%s0x%04X %02X (%02X)", k ? ", " : "", addresses[k], read[k], expected);
            listed += note;
        }
        return match;
    };
    std::string listed, unused;
    bool settings_ok = settings_match(0, listed);
    results.check(name + "_access_after_reset", settings_ok, "read (written): " + listed);
    results.check(name + "_access_after_reset_negative", !settings_match(held_from, unused),
                  "the same bytes against the settings before the write made in reset are rejected");

    bench.run_lines(3 * frame_lines(config));
    TimestampRead settled;
    if (domain == reg::kDec)
        settled = read_timestamp(bench);
    uint64_t stop = bench.now();
    bench.finish_checks();
    watch.check(name, stop);
    VcSorting sorting = watch.sorted();

    // Channels with no decision since a dec or byte reset are split by number.
    // After a byte reset the port runs t_init first, so the judged frame start
    // is the first that comes 4 line periods after the release, when the link
    // is surely up again.
    if (domain == reg::kDec || domain == reg::kByte) {
        std::string decisions;
        uint64_t from = released + (domain == reg::kByte ? uint64_t(bench.line_us() * 4e6) : 0);
        std::array<int, 4> sent = watch.first_decisions(sorting, from, stop - uint64_t(frame_ps), decisions);
        results.check(name + "_split_after_reset", split_by_number(sent),
                      "first frame start of each channel after the release:" + decisions);
        std::array<int, 4> planted = sent;
        planted[1] = 1;
        results.check(name + "_split_after_reset_negative", !split_by_number(planted),
                      "the same decisions with channel 1 sending its first frame are rejected");
    }

    // A frame that the sclk reset cuts counts as sent, so the channel skips its
    // next frame and sends the one after.
    if (domain == reg::kSclkB) {
        std::string text, unused_text;
        bool rule = watch.cut_counts_as_sent(sorting, 1, held_from, stop, text);
        results.check(name + "_cut_counts_as_sent", rule,
                      "frames cut on port B by its sclk reset:" + (text.empty() ? std::string(" none") : text));
        VcSorting planted = watch.with_frame_after_cut(sorting, 1, held_from, stop);
        results.check(name + "_cut_counts_as_sent_negative", !watch.cut_counts_as_sent(planted, 1, held_from, stop, unused_text),
                      "the same frames with the next frame of the first cut channel sent are rejected");
    }

    // TIMESTAMP: a shadow copied before the reset keeps its bytes, the held
    // word reads 0 in reset, and the counter restarts from 0
    if (domain == reg::kDec) {
        std::string shadow_note, after_note, settled_note, unused_note;
        bool after_fits = timestamp_fits(dec, after_reset, config.ref_ppm, after_reset.value(), after_note);
        bool settled_fits = timestamp_fits(dec, settled, config.ref_ppm, settled.value(), settled_note);
        auto judge = [&](const std::vector<uint8_t>& shadow, const std::vector<uint8_t>& in_reset, std::string& text) {
            bool complete = before_reset.bytes.size() == 1 && shadow.size() == 3 && in_reset.size() == 4;
            uint32_t kept = complete ? uint32_t(before_reset.bytes[0]) << 24 | uint32_t(shadow[0]) << 16 |
                                           uint32_t(shadow[1]) << 8 | shadow[2]
                                     : 0;
            bool shadow_fits = complete && timestamp_fits(dec, before_reset, config.ref_ppm, kept, text);
            return shadow_fits && std::all_of(in_reset.begin(), in_reset.end(), [](uint8_t b) { return b == 0; }) &&
                   after_fits && settled_fits;
        };
        bool passed = judge(shadow_in_reset.bytes, live_in_reset.bytes, shadow_note);
        std::snprintf(note, sizeof note, "in reset 0x0045 to 0x0047 read %s and 0x0044 to 0x0047 %s; ",
                      hex(shadow_in_reset.bytes).c_str(), hex(live_in_reset.bytes).c_str());
        results.check(name + "_timestamp_across_reset", passed,
                      "the word of the read before the reset " + shadow_note + "; " + note + "after the release " +
                          after_note + "; three frame periods later " + settled_note);
        std::vector<uint8_t> running = live_in_reset.bytes;
        if (!running.empty())
            running.back() |= 1;
        std::vector<uint8_t> emptied(3, 0);
        bool running_caught = !judge(shadow_in_reset.bytes, running, unused_note);
        bool emptied_caught = !judge(emptied, live_in_reset.bytes, unused_note);
        results.check(name + "_timestamp_across_reset_negative", running_caught && emptied_caught,
                      std::string("the same reads with a counter still running in reset are ") +
                          (running_caught ? "rejected" : "accepted") + ", with the shadow emptied by the reset " +
                          (emptied_caught ? "rejected" : "accepted"));
    }
}

void reset_dec_failover(HarnessConfig config) { reset_failover(config, reg::kDec, reg::kEmbeddedEnable, 0x0B); }
void reset_mem_failover(HarnessConfig config) { reset_failover(config, reg::kMem, reg::kPatternEnable, 0x08); }
void reset_byte_failover(HarnessConfig config) { reset_failover(config, reg::kByte, reg::kVcMapFailover, kFailoverSwapped); }
void reset_sclk_a_failover(HarnessConfig config) { reset_failover(config, reg::kSclkA, reg::kTimingHsZero, 14); }
void reset_sclk_b_failover(HarnessConfig config) { reset_failover(config, reg::kSclkB, reg::kTimingHsZero, 12); }

// Channels 0 and 1 swap their VCs on port A while channel 1's frame is open and
// before channel 0's frame start. Channel 0 then takes VC1, which channel 1's
// frame still holds, so that frame of channel 0 is dropped whole, once.
void vc_swap(HarnessConfig config) {
    const double ahead_lines[4] = {0, 10, 20, 30};
    for (int c = 0; c < 4; ++c)
        config.cameras[c].start_position = ahead_lines[c] * kLinePeriods;
    Harness bench(config);
    VcWatch watch(bench);
    ResultFile& results = bench.results();
    const std::string& name = config.name;
    double frame_ps = frame_lines(config) * bench.line_us() * 1e6;
    char note[400];

    bench.run_for_us(300);
    bench.write_register(reg::kIrqVcEnable, 0x0F);
    start_streaming(bench, reg::kVcMapReset, reg::kVcMapReset, 0x00);
    bench.run_lines(1.5 * frame_lines(config));
    uint32_t dropped_before = bench.read_register(uint16_t(reg::channel_block(0) + reg::kFramesDropped), 4);
    std::vector<uint8_t> status_before = bench.read_bytes(reg::kIrqVcStatus, 1);
    bool quiet_before = bench.top().irq_n_seen;

    // swap once channel 1's frame has started on VC1
    uint64_t start = next_frame_start(bench, watch, config, 0, 1);
    uint64_t written = write_now(bench, reg::kVcMap, kSwapZeroOne);
    bool open_one = watch.open_at(watch.sorted(), 1, written);
    std::printf("%s: channel 1 frame start at %.3f us, swap written at %.3f us\n", name.c_str(), start * 1e-6,
                written * 1e-6);
    bench.run_lines(2.2 * frame_lines(config));

    // the drop in VC_DROPS, FRAMES_DROPPED and IRQ_VC_STATUS
    std::vector<uint8_t> drops = bench.read_bytes(reg::vc_drops(0), 16);
    uint32_t dropped_after = bench.read_register(uint16_t(reg::channel_block(0) + reg::kFramesDropped), 4);
    std::vector<uint8_t> status = bench.read_bytes(reg::kIrqVcStatus, 2);
    bool raised = !bench.top().irq_n_seen;
    bench.write_register(reg::kIrqVcStatus, 0x0F);
    std::vector<uint8_t> cleared = bench.read_bytes(reg::kIrqVcStatus, 1);
    bool released = bench.top().irq_n_seen;

    bench.run_lines(0.5 * frame_lines(config));
    uint64_t stop = bench.now();
    bench.finish_checks();
    watch.check(name, stop);

    // frames of each channel that no received frame answers after the swap
    VcSorting sorting = watch.sorted();
    std::array<size_t, 4> missing{};
    for (int c = 0; c < 4; ++c)
        missing[c] = watch.not_sent(sorting, c, written, stop - uint64_t(frame_ps)).size();
    auto judge = [&](const std::array<size_t, 4>& observed) {
        bool pass = open_one && status_before.size() == 1 && status_before[0] == 0 && quiet_before &&
                    drops.size() == 16 && status.size() == 2 && cleared.size() == 1;
        uint8_t expected_bits = 0;
        for (int c = 0; c < 4 && pass; ++c) {
            pass &= big_endian(drops, 4 * c) == observed[c];
            expected_bits |= uint8_t(observed[c] ? 1 << c : 0);
        }
        return pass && observed[0] == 1 && dropped_after - dropped_before == observed[0] && status[0] == expected_bits &&
               status[1] == 0x0F && raised && cleared[0] == 0 && released;
    };
    std::snprintf(note, sizeof note,
                  "channel 1 frame open at the swap %d; VC_DROPS %u %u %u %u, frames not sent %zu %zu %zu %zu; vc0 "
                  "FRAMES_DROPPED %u to %u; IRQ_VC_STATUS 0x%02X before, 0x%02X after with IRQ_VC_ENABLE 0x%02X, "
                  "irq_n low %d, 0x%02X and irq_n high %d after writing ones",
                  open_one, drops.size() == 16 ? big_endian(drops, 0) : 0, drops.size() == 16 ? big_endian(drops, 4) : 0,
                  drops.size() == 16 ? big_endian(drops, 8) : 0, drops.size() == 16 ? big_endian(drops, 12) : 0,
                  missing[0], missing[1], missing[2], missing[3], dropped_before, dropped_after,
                  status_before.empty() ? 0 : status_before[0], status.empty() ? 0 : status[0],
                  status.size() < 2 ? 0 : status[1], raised, cleared.empty() ? 0 : cleared[0], released);
    results.check(name + "_vc_drop", judge(missing), note);
    std::array<size_t, 4> moved = missing;
    moved[1] += 1;
    results.check(name + "_vc_drop_negative", !judge(moved),
                  "the same registers against a dropped frame of channel 1 as well are rejected");
}

// Channel 0's VC written half a frame before a frame start, at its start
// entry and just after it. The first applies at that frame, the second at that
// frame or the next, the third at the next, and a started frame keeps its VC.
void vc_timing(HarnessConfig config) {
    stagger(config);
    Harness bench(config);
    VcWatch watch(bench);
    ResultFile& results = bench.results();
    const std::string& name = config.name;
    double line_ps = bench.line_us() * 1e6;
    double frame_ps = frame_lines(config) * line_ps;
    char note[300];

    bench.run_for_us(300);
    start_streaming(bench, reg::kVcMapReset, reg::kVcMapReset, 0x00);
    bench.run_lines(1.5 * frame_lines(config));

    struct Step {
        uint8_t map;
        uint64_t stop = 0;
        uint64_t frame_start = 0;  // channel 0's frame start packet that the write aims at
    };
    std::vector<Step> steps = {{0xE6}, {0xE7}, {0xE4}};

    // before: the stop half a frame period ahead of a frame start of channel 0
    uint64_t start = next_frame_start(bench, watch, config, 0, 0);
    bench.run_until(start + uint64_t(frame_ps / 2) - uint64_t(kWriteToStopPs));
    steps[0].stop = write_now(bench, reg::kVcMap, steps[0].map);
    steps[0].frame_start = next_frame_start(bench, watch, config, 0, 2);

    // at: the stop 2 us ahead of where the next frame start packet will be
    uint64_t target = steps[0].frame_start + uint64_t(frame_ps) - 2000000;
    bench.run_until(target - uint64_t(kWriteToStopPs));
    steps[1].stop = write_now(bench, reg::kVcMap, steps[1].map);
    bench.run_lines(4);

    // after: once the frame on VC3 has started, which may be one frame later
    steps[2].frame_start = next_frame_start(bench, watch, config, 0, 3);
    steps[2].stop = write_now(bench, reg::kVcMap, steps[2].map);
    bench.run_lines(2.2 * frame_lines(config));
    uint64_t stop = bench.now();
    bench.finish_checks();
    watch.check(name, stop);

    // VC of each frame of channel 0 after the first write, with its tick
    VcSorting sorting = watch.sorted();
    struct Seen {
        const VcFrame* frame;
        uint64_t tick;
    };
    std::vector<Seen> frames;
    std::string listed;
    for (const VcFrame& frame : sorting.frames) {
        if (frame.channel != 0 || frame.start_ps <= steps[0].stop || frame.start_ps >= stop - uint64_t(frame_ps))
            continue;
        uint64_t tick = 0;
        for (const auto& candidate : watch.ticks[0])
            if (candidate.second == frame.number && candidate.first < frame.start_ps &&
                candidate.first + uint64_t(4 * line_ps) > frame.start_ps)
                tick = candidate.first;
        frames.push_back({&frame, tick});
        std::snprintf(note, sizeof note, " %u VC%d%s;", frame.number, frame.vc, frame.ended ? "" : " unended");
        listed += note;
    }

    // A write before the tick applies to the frame, one between the tick and
    // the frame start packet to this frame or the next, a later one to the next.
    auto judge = [&](const std::vector<Step>& plan) {
        bool pass = !frames.empty() && frames.back().frame->start_ps > plan.back().stop;
        for (const Seen& seen : frames) {
            int strict = 0, either = 0;
            for (const Step& step : plan) {
                strict = step.stop < seen.tick ? step.map & 3 : strict;
                either = step.stop < seen.frame->start_ps ? step.map & 3 : either;
            }
            pass &= seen.tick && seen.frame->ended && (seen.frame->vc == strict || seen.frame->vc == either);
        }
        return pass;
    };
    std::snprintf(note, sizeof note, "stops before %.3f ms, at %.3f ms (%.1f us ahead of one period after the frame "
                  "start before), after %.3f ms; channel 0 frames:",
                  steps[0].stop * 1e-9, steps[1].stop * 1e-9,
                  (double(steps[0].frame_start) + frame_ps - double(steps[1].stop)) * 1e-6, steps[2].stop * 1e-9);
    results.check(name + "_vc_at_write", judge(steps), note + listed);
    std::vector<Step> early = steps;
    for (Step& step : early)
        step.stop += uint64_t(frame_ps);
    results.check(name + "_vc_at_write_negative", !judge(early),
                  "the same frames against writes one frame period later are rejected");
}

// A register write aimed 4 line periods after a frame start on a port and VC,
// or right after the write before it when the port is -1
struct MidFrameWrite {
    uint16_t address;
    uint8_t value;
    int port;
    int vc;
    uint64_t stop = 0;
};

void write_mid_frame(Harness& bench, const VcWatch& watch, const HarnessConfig& config, MidFrameWrite& write) {
    if (write.port >= 0) {
        next_frame_start(bench, watch, config, write.port, write.vc);
        bench.run_lines(4);
    }
    bench.write_register(write.address, write.value);
    write.stop = bench.now();
}

// A frame is open at each write, and every frame open at a write ends whole
// on its port and VC.
void check_mid_frame(Harness& bench, const VcWatch& watch, const std::string& name,
                     const std::vector<MidFrameWrite>& writes) {
    char note[120];
    auto judge = [&](const VcSorting& sorting, std::string& listed) {
        bool all = true;
        for (const MidFrameWrite& write : writes) {
            int open = 0;
            std::snprintf(note, sizeof note, " 0x%04X = 0x%02X at %.3f ms:", write.address, write.value,
                          write.stop * 1e-9);
            listed += note;
            for (const VcFrame& frame : sorting.frames) {
                if (frame.channel < 0 || frame.start_ps > write.stop || (frame.end_ps && frame.end_ps <= write.stop))
                    continue;
                ++open;
                all &= frame.ended && !frame.cut;
                std::snprintf(note, sizeof note, " vc%d frame %u%s", frame.channel, frame.number,
                              frame.ended && !frame.cut ? "" : " not ended");
                listed += note;
            }
            listed += ";";
            all &= open >= 1;
        }
        if (!listed.empty())
            listed.pop_back();
        return all;
    };
    VcSorting sorting = watch.sorted();
    std::string listed, unused;
    bool open = judge(sorting, listed);
    bench.results().check(name + "_written_mid_frame", open, "frames open at each write, each ending whole:" + listed);
    for (VcFrame& frame : sorting.frames)
        if (frame.channel >= 0 && frame.start_ps < writes.front().stop && frame.end_ps > writes.front().stop) {
            frame.ended = false;
            break;
        }
    bench.results().check(name + "_written_mid_frame_negative", !judge(sorting, unused),
                          "the same frames with the frame end of one frame open at the first write removed are rejected");
}

// Every channel and port register but PORT_DOWN written in the middle of
// frames of channel 0
void settings_mid_frame(HarnessConfig config) {
    stagger(config);
    Harness bench(config);
    VcWatch watch(bench);
    const std::string& name = config.name;

    bench.run_for_us(300);
    start_streaming(bench, reg::kVcMapReset, reg::kVcMapReset, 0x00);
    bench.run_lines(1.5 * frame_lines(config));

    // Two writes a frame. PORT_MAP 0x09 moves channel 0 to port B, where it keeps VC0.
    std::vector<MidFrameWrite> writes = {
        {reg::kVcMap, kPerPortMap, 0, 0},          {reg::kChannelEnable, 0x0D, -1, 0},
        {reg::kEmbeddedEnable, 0x0B, 0, 0},        {reg::kPortMap, 0x09, -1, 0},
        {reg::kChannelEnable, 0x0F, 1, 0},         {reg::kEmbeddedEnable, 0x0F, -1, 0},
        {reg::kVcMapFailover, kFailoverMap, 1, 0}, {reg::kVcMap, reg::kVcMapReset, -1, 0},
    };
    for (MidFrameWrite& write : writes) {
        std::printf("%s: 0x%04X = 0x%02X in a frame\n", name.c_str(), write.address, write.value);
        write_mid_frame(bench, watch, config, write);
    }
    bench.run_lines(1.2 * frame_lines(config));
    uint64_t stop = bench.now();
    bench.finish_checks();
    watch.check(name, stop);
    check_mid_frame(bench, watch, name, writes);
}

// Failover entry and exit with the per-port normal map and the failover map,
// every switch and a failover map change written in the middle of frames
void vc_failover(HarnessConfig config) {
    stagger(config);
    Harness bench(config);
    VcWatch watch(bench);
    const std::string& name = config.name;

    bench.run_for_us(300);
    start_streaming(bench, kPerPortMap, kFailoverMap, 0x00);
    bench.run_lines(1.5 * frame_lines(config));

    // port A down, the failover map changed, port A up, port B down
    std::vector<MidFrameWrite> writes = {
        {reg::kPortDown, 0x01, 0, 0},
        {reg::kVcMapFailover, kFailoverSwapped, 1, -1},
        {reg::kPortDown, 0x00, 1, -1},
        {reg::kPortDown, 0x02, 0, 0},
    };
    for (MidFrameWrite& write : writes) {
        std::printf("%s: 0x%04X = 0x%02X in a frame\n", name.c_str(), write.address, write.value);
        write_mid_frame(bench, watch, config, write);
        bench.run_lines(frame_lines(config));
    }
    uint64_t stop = bench.now();
    bench.finish_checks();
    watch.check(name, stop);
    check_mid_frame(bench, watch, name, writes);
}

// One run of the in-phase map writes
struct InPhaseRun {
    int rounds = 0;
    int between = 0;  // rounds with a frame start packet between the stop and the end of the transfer
    uint64_t frame_errors = 0;  // of channels 0 and 1
    std::string listed;
};

// Cameras in phase give channels 0 and 1 equal frame numbers and ticks. Each
// round swaps their VCs on port A with the stop 0.8 to 2.0 us ahead of the
// next frame start packet of port A, so that the packet leaves between the
// stop and the end of the transfer, and the scheduler takes the written map
// or the one before depending on the lead.
InPhaseRun write_in_phase(HarnessConfig config, std::function<void(Harness&, const InPhaseRun&)> judge = nullptr) {
    Harness bench(config);
    VcWatch watch(bench);
    const std::string& name = config.name;
    double frame_ps = frame_lines(config) * bench.line_us() * 1e6;
    char note[200];

    struct Start {
        uint64_t time_ps;
        int vc;
        int channel;
        uint16_t number;
    };
    std::vector<Start> starts;
    auto packet_hook = bench.on_packet;
    bench.on_packet = [&](int port, const Packet& packet, uint64_t time_ps) {
        if (packet_hook)
            packet_hook(port, packet, time_ps);
        if (port == 0 && packet.data_type == kFrameStart)
            starts.push_back({time_ps, packet.virtual_channel & 3, bench.channel_on(0, packet.virtual_channel),
                              packet.word_count});
    };

    bench.run_for_us(300);
    start_streaming(bench, reg::kVcMapReset, reg::kVcMapReset, 0x00);
    bench.run_lines(1.5 * frame_lines(config));

    // one round a frame period, from the first frame start after streaming
    InPhaseRun run;
    const double leads_us[] = {0.8, 1.2, 1.6, 2.0};
    uint8_t map = reg::kVcMapReset;
    uint64_t first = next_frame_start(bench, watch, config, 0, -1);
    for (double lead : leads_us) {
        ++run.rounds;
        uint64_t expected = first + uint64_t(run.rounds * frame_ps);
        map = map == reg::kVcMapReset ? kSwapZeroOne : reg::kVcMapReset;
        bench.run_until(expected - uint64_t(lead * 1e6) - uint64_t(kWriteToStopPs));
        uint64_t stop = 0, end = 0;
        bench.write_async(reg::kVcMap, {map}, [&](const I2cTransfer& transfer) {
            stop = transfer.stop_ps;
            end = transfer.finished_ps;
        });
        while (!end)
            bench.run_for_us(1);
        bench.run_lines(1);

        // the first frame start packet of port A after the stop
        std::snprintf(note, sizeof note, " map 0x%02X stop %.3f us, no frame start before the end;", map, stop * 1e-6);
        for (const Start& start : starts) {
            if (start.time_ps <= stop || start.time_ps >= end)
                continue;
            int written = start.vc == (map & 3) ? 0 : start.vc == ((map >> 2) & 3) ? 1 : -1;
            std::snprintf(note, sizeof note, " map 0x%02X stop %.3f us, frame %u on VC%d %.3f us later taken as "
                          "channel %d (%d by the written map);", map, stop * 1e-6, start.number, start.vc,
                          (start.time_ps - stop) * 1e-6, start.channel, written);
            ++run.between;
            break;
        }
        run.listed += note;
        std::printf("%s: round %d,%s\n", name.c_str(), run.rounds, note);
    }
    bench.run_lines(frame_lines(config));
    uint64_t stop = bench.now();
    bench.finish_checks();
    watch.check(name, stop);
    run.frame_errors = bench.checker(0).error_total() + bench.checker(1).error_total();
    if (!run.listed.empty())
        run.listed.pop_back();
    if (judge)
        judge(bench, run);
    return run;
}

void vc_in_phase(HarnessConfig config) {
    // the same rounds with the planted write timing, on a bench of their own
    HarnessConfig planted = config;
    planted.name = config.name + "_planted";
    planted.result_path.clear();
    planted.writes_at_transfer_end = true;
    std::printf("%s: planted run, writes taken at the end of their transfers\n", config.name.c_str());
    InPhaseRun old_timing = write_in_phase(planted);

    std::printf("%s: run with writes taken at the commit strobe\n", config.name.c_str());
    write_in_phase(config, [&](Harness& bench, const InPhaseRun& run) {
        ResultFile& results = bench.results();
        results.check(config.name + "_write_before_packet", run.between == run.rounds && run.frame_errors == 0,
                      std::to_string(run.between) + " of " + std::to_string(run.rounds) +
                          " rounds with a frame start packet of port A between the stop and the end of the transfer, " +
                          std::to_string(run.frame_errors) + " frame comparison errors of vc0 and vc1:" + run.listed);
        results.check(config.name + "_write_before_packet_negative",
                      old_timing.between == old_timing.rounds && old_timing.frame_errors > 0,
                      "the same rounds with the writes taken at the end of their transfers: " +
                          std::to_string(old_timing.frame_errors) + " frame comparison errors of vc0 and vc1:" +
                          old_timing.listed);
    });
}

// Line ticks, SDRAM clock enable and store_ready at the top level
class StoreWatch {
  public:
    explicit StoreWatch(Harness& bench) : bench_(bench) {
        auto step_hook = bench.on_step;
        bench.on_step = [this, step_hook] {
            sample();
            if (step_hook)
                step_hook();
        };
    }

    std::array<std::vector<uint64_t>, 4> ticks, ready_falls;
    std::vector<uint64_t> cke_falls;

    // first time in a list at or after a time, 0 if none
    static uint64_t after(const std::vector<uint64_t>& times, uint64_t from) {
        for (uint64_t time : times)
            if (time >= from)
                return time;
        return 0;
    }

  private:
    void sample() {
        Vtb_top& top = bench_.top();
        for (int c = 0; c < 4; ++c) {
            bool tick = (top.probe_line_tick >> c) & 1;
            bool ready = (top.probe_store_ready >> c) & 1;
            if (tick && !tick_[c])
                ticks[c].push_back(bench_.now());
            if (!ready && ready_[c])
                ready_falls[c].push_back(bench_.now());
            tick_[c] = tick;
            ready_[c] = ready;
        }
        bool cke = top.sdram_cke;
        if (!cke && cke_)
            cke_falls.push_back(bench_.now());
        cke_ = cke;
    }

    Harness& bench_;
    std::array<bool, 4> tick_{}, ready_{};
    bool cke_ = false;
};

// A line tick placed between the first edge with sdram_cke low and the fall
// of store_ready, found from a first mem reset that measures the delays
struct TickWindow {
    int channel = -1;
    uint64_t tick = 0, cke = 0, ready_fall = 0;
    int position = 0;
    bool rtl_ready = false, model_ready = false;
    bool inside() const { return channel >= 0 && cke <= tick && tick < ready_fall; }
};

std::string window_note(const TickWindow& window) {
    char text[240];
    std::snprintf(text, sizeof text, "channel %d tick at frame position %d, %.1f ns after the CKE fall and %.1f ns "
                  "before store_ready falls, field store ready %d at the RTL's timer and %d at the model",
                  window.channel, window.position, (double(window.tick) - double(window.cke)) * 1e-3,
                  (double(window.ready_fall) - double(window.tick)) * 1e-3, window.rtl_ready, window.model_ready);
    return text;
}

void mem_reset_tick(HarnessConfig config) {
    // Put the channels' ticks on different dec cycles of the ref period and
    // within 75 ns of each other, so that the ticks of the other channels come
    // after the fall of store_ready but well inside the model's lead.
    for (int c = 0; c < 4; ++c)
        config.cameras[c].start_position = c * (5 * kLinePeriods + 1.0);
    Harness bench(config);
    StoreWatch store(bench);
    ResultFile& results = bench.results();
    const std::string& name = config.name;
    double dec_ps = 1e12 / 81e6 * (1 - config.ref_ppm * 1e-6);
    double ref_ps = 3 * dec_ps;

    bench.run_for_us(300);
    bring_up(bench, {0, 1, 2, 3}, 1);
    bench.run_lines(2.5 * frame_lines(config));

    // measure on a first reset: stop to commit, commit to CKE, CKE to each store_ready
    size_t before = bench.commits().size();
    bench.soft_reset(reg::kMem);
    Harness::Commit calibration = bench.commits()[before];
    uint64_t cke = StoreWatch::after(store.cke_falls, calibration.commit_ps);
    std::array<double, 4> ready_after{};
    for (int c = 0; c < 4; ++c)
        ready_after[c] = double(StoreWatch::after(store.ready_falls[c], cke)) - double(cke);
    double commit_to_cke = double(cke) - double(calibration.commit_ps);
    double stop_to_commit = double(calibration.commit_ps) - double(calibration.stop_ps);
    std::printf("%s: stop to commit %.1f ns, commit to CKE low %.1f ns, CKE low to store_ready low %.1f %.1f %.1f "
                "%.1f ns\n", name.c_str(), stop_to_commit * 1e-3, commit_to_cke * 1e-3, ready_after[0] * 1e-3,
                ready_after[1] * 1e-3, ready_after[2] * 1e-3, ready_after[3] * 1e-3);

    // Aim at a tick that issues a line, 30 to 60 line periods ahead, away from
    // every frame start, whose dec cycle falls inside the window of a commit on
    // the ref grid. The window moves by a dec cycle with the clock phases, so
    // up to three attempts are made.
    TickWindow hit;
    double correction = 0;
    struct AfterFall {
        int channel;
        bool rtl_ready, model_ready, before_cke;
    };
    std::vector<AfterFall> after_fall;
    for (int attempt = 0; attempt < 3 && !hit.inside(); ++attempt) {
        bench.run_lines(3 * frame_lines(config));
        double line_ps = 3600 * dec_ps;
        int slot = bench.model(0).timer().frame_slot();
        TickWindow aim;
        double commit_at = 0, best = 1e18;
        for (int ahead = 30; ahead < 60; ++ahead)
            for (int c = 0; c < 4; ++c) {
                const auto& ticks = bench.rtl_ticks(c);
                double tick = double(ticks.back().time) + ahead * line_ps;
                auto position = [&](int channel, double at) {
                    const auto& own = bench.rtl_ticks(channel);
                    long steps = std::lround((at - double(own.back().time)) / line_ps);
                    long index = long(own.size()) - 1 + steps;
                    long known = long(bench.model_ticks(channel).size()) - 1;
                    return int(((bench.model(channel).timer().frame_position() + index - known) % slot + slot) % slot);
                };
                // a copy line, which the model predicts whole
                int own = position(c, tick);
                if (own < 2 || own > 13 || own % 2 == 0)
                    continue;
                bool clear = true;
                for (int other = 0; other < 4; ++other)
                    for (int step = -1; step <= 1; ++step)
                        clear &= position(other, tick + step * 10e6) != 0;
                double grid = double(calibration.commit_ps) +
                              std::floor((tick - commit_to_cke - double(calibration.commit_ps)) / ref_ps) * ref_ps;
                // the tick about one dec cycle after the CKE fall
                double into = tick - grid - commit_to_cke;
                if (!clear || into >= ready_after[c] || std::fabs(into - dec_ps) >= best)
                    continue;
                best = std::fabs(into - dec_ps);
                aim.channel = c;
                aim.tick = uint64_t(tick);
                aim.position = own;
                commit_at = grid;
            }
        if (aim.channel < 0)
            break;
        uint64_t stop_aim = uint64_t(commit_at - stop_to_commit);
        std::printf("%s: attempt %d aims at channel %d's tick at %.4f us, frame position %d, stop at %.4f us\n",
                    name.c_str(), attempt + 1, aim.channel, aim.tick * 1e-6, aim.position, stop_aim * 1e-6);
        bench.run_until(stop_aim - uint64_t(kWriteToStopPs + correction));
        // Hold the reset 20 us, which takes the restart away from the ticks.
        before = bench.commits().size();
        bench.soft_reset(reg::kMem, [&] { bench.run_for_us(20); }, true);
        Harness::Commit aimed = bench.commits()[before];
        correction += double(aimed.stop_ps) - double(stop_aim);

        // the RTL's tick nearest the aim, and the model's tick of the same index
        aim.cke = StoreWatch::after(store.cke_falls, aimed.commit_ps);
        aim.ready_fall = StoreWatch::after(store.ready_falls[aim.channel], aim.cke);
        const auto& rtl = bench.rtl_ticks(aim.channel);
        const auto& model = bench.model_ticks(aim.channel);
        uint64_t aimed_tick = aim.tick;
        for (size_t k = 0; k < rtl.size(); ++k)
            if (std::fabs(double(rtl[k].time) - double(aim.tick)) < line_ps / 2) {
                aim.tick = rtl[k].time;
                aim.rtl_ready = rtl[k].ready;
                aim.model_ready = k < model.size() && model[k].ready;
            }
        // ticks of every channel from its store_ready fall to the model's lead after the CKE fall
        after_fall.clear();
        for (int c = 0; c < 4; ++c) {
            uint64_t fall = StoreWatch::after(store.ready_falls[c], aim.cke);
            const auto& ticks = bench.rtl_ticks(c);
            const auto& seen = bench.model_ticks(c);
            for (size_t k = 0; k < ticks.size() && k < seen.size(); ++k)
                if (ticks[k].time >= fall && ticks[k].time < aim.cke + (ticks[k].time - seen[k].time))
                    after_fall.push_back({c, ticks[k].ready, seen[k].ready, seen[k].time < aim.cke});
        }
        std::printf("%s: stop %.1f ns and tick %.1f ns off the aim, commit %.1f ns after the stop, %s\n", name.c_str(),
                    (double(aimed.stop_ps) - double(stop_aim)) * 1e-3, (double(aim.tick) - double(aimed_tick)) * 1e-3,
                    (double(aimed.commit_ps) - double(aimed.stop_ps)) * 1e-3, window_note(aim).c_str());
        hit = aim;
    }
    bench.run_lines(3 * frame_lines(config));
    bench.finish_checks();

    // The tick lies in the window, and the RTL's timer and the model both saw the store ready on it.
    auto judge = [](const TickWindow& window) { return window.inside() && window.rtl_ready && window.model_ready; };
    results.check(name + "_tick_in_window", judge(hit), window_note(hit));
    TickWindow planted = hit;
    planted.model_ready = planted.tick < planted.cke;
    results.check(name + "_tick_in_window_negative", !judge(planted),
                  "the same tick against a model that loses the field store at the CKE fall in the RTL's time is "
                  "rejected");

    // Ticks after the fall but inside the model's lead are not ready at both.
    auto agree = [](const std::vector<AfterFall>& ticks, bool earlier_harness) {
        bool passed = !ticks.empty();
        for (const AfterFall& tick : ticks)
            passed &= !tick.rtl_ready && (earlier_harness ? !tick.before_cke : !tick.model_ready);
        return passed;
    };
    std::string listed;
    for (const AfterFall& tick : after_fall)
        listed += " vc" + std::to_string(tick.channel) + " " + std::to_string(tick.rtl_ready) + "/" +
                  std::to_string(tick.model_ready) + ";";
    results.check(name + "_ticks_after_fall", agree(after_fall, false),
                  std::to_string(after_fall.size()) + " ticks after the store_ready fall and within the model's lead "
                  "after the CKE fall, ready at the RTL's timer and the model:" + listed);
    results.check(name + "_ticks_after_fall_negative", !agree(after_fall, true),
                  "the same ticks against a model that loses the field store at the CKE fall in its own time, as "
                  "before, are rejected");
}

// Live TIMESTAMP reads with the ports off: one coherent value within the age
// bound, also when the carry into bits 23:16 falls inside the transfer
void timestamp(HarnessConfig config) {
    Harness bench(config);
    DecReleases dec(bench);
    ResultFile& results = bench.results();
    const std::string& name = config.name;
    char note[300];

    bench.run_for_us(200);
    TimestampRead first = read_timestamp(bench);
    std::string first_note;
    bool first_fits = timestamp_fits(dec, first, config.ref_ppm, first.value(), first_note);

    // A read whose first byte is loaded 20 us before the count reaches
    // 0x10000, 809 us after the release, so that the carry into bits 23:16
    // falls between its first and last byte. The higher carries come after
    // 207 ms and 53 s and are left to the control bench.
    double period_ps = 1e12 / 81e6 * (1 - config.ref_ppm * 1e-6);
    double to_load_ps = (5 + 3 * 36 + 5 + 40) * kQuarterPs;
    const double boundary = 65536;
    if (!dec.times.empty())
        bench.run_until(dec.times.back() + uint64_t(boundary * period_ps - to_load_ps - 20e6));
    std::printf("%s: carry into bit 16\n", name.c_str());
    TimestampRead across = read_timestamp(bench);
    TimestampRead after = read_timestamp(bench);

    bench.run_lines(2);
    bench.finish_checks();

    results.check(name + "_timestamp_live", first_fits, first_note);
    std::string unused;
    results.check(name + "_timestamp_live_negative",
                  !timestamp_fits(dec, first, config.ref_ppm, first.value() + 81000, unused),
                  "the same value from a counter started 1 ms before the release is rejected");

    // The carry read holds one value and the read after it shows the carry.
    // Bytes 0x0046 and 0x0047 taken from the live counter when they are sent
    // would not fit.
    std::string across_note, after_note;
    bool fits = timestamp_fits(dec, across, config.ref_ppm, across.value(), across_note) &&
                timestamp_fits(dec, after, config.ref_ppm, after.value(), after_note);
    uint64_t last_byte = across.loaded + uint64_t(3 * 36 * kQuarterPs);
    bool spans = dec.cycles_at(across.loaded, config.ref_ppm) < boundary &&
                 dec.cycles_at(last_byte, config.ref_ppm) > boundary;
    std::snprintf(note, sizeof note, "%s, the count passes 0x10000 %s; the next read %s", across_note.c_str(),
                  spans ? "between the first and last byte" : "outside the transfer", after_note.c_str());
    results.check(name + "_timestamp_carry", fits && spans, note);
    auto live_byte = [&](uint64_t time) { return uint32_t(dec.cycles_at(time, config.ref_ppm)); };
    uint32_t torn = (across.value() & 0xFFFF0000) | (live_byte(across.loaded + uint64_t(2 * 36 * kQuarterPs)) & 0xFF00) |
                    (live_byte(last_byte) & 0xFF);
    bool torn_caught = !timestamp_fits(dec, across, config.ref_ppm, torn, unused);
    std::snprintf(note, sizeof note, "0x%08X, the low bytes read from the counter as they are sent, is %s", torn,
                  torn_caught ? "rejected" : "accepted");
    results.check(name + "_timestamp_carry_negative", spans && torn_caught, note);
}

}  // namespace

const ScenarioTable kModeScenarios = {
    {"reset_dec_failover", reset_dec_failover},
    {"reset_mem_failover", reset_mem_failover},
    {"reset_byte_failover", reset_byte_failover},
    {"reset_sclk_a_failover", reset_sclk_a_failover},
    {"reset_sclk_b_failover", reset_sclk_b_failover},
    {"vc_swap", vc_swap},
    {"vc_timing", vc_timing},
    {"settings_mid_frame", settings_mid_frame},
    {"vc_failover", vc_failover},
    {"vc_in_phase", vc_in_phase},
    {"mem_reset_tick", mem_reset_tick},
    {"timestamp", timestamp},
};

}  // namespace ks
