// SDRAM test scenarios

#include <algorithm>
#include <array>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <functional>
#include <string>
#include <vector>

#include "Vtb_top.h"
#include "scenarios.h"

namespace ks {

namespace {

constexpr uint16_t kMemTestStart = 0x0050;
constexpr uint16_t kMemTestStatus = 0x0051;

// per-port normal map 0, 1, 0, 1 and failover map 2, 3, 0, 1
constexpr uint8_t kPerPortMap = 0x44;
constexpr uint8_t kFailoverMap = 0x4E;

// Generic short packet after a frame start, reason bit 1: field store not ready
constexpr uint8_t kGenericShort = 0x08;
constexpr uint8_t kStoreNotReady = 0x02;

// The specification's duration at ACTIVE_LINES 8 (R = 64), in mem cycles
double spec_cycles(int active_lines) {
    int rows = 32 * ((active_lines + 3) / 4);
    double phases = 256 * 167 + 67802 + 6 * 167 + 16.0 * rows * 160;
    return phases * 1701.0 / 1685.0;
}

struct MemTestResult {
    bool read = false;
    bool busy = false, done = false, pass = false, ended = false;
    int phase = 0;
    unsigned count = 0;
    uint32_t address = 0;
    uint64_t mask = 0;
};

std::string describe(const MemTestResult& result) {
    if (!result.read)
        return "no result read";
    char text[160];
    std::snprintf(text, sizeof text, "busy %d done %d pass %d ended %d phase %d count %u address 0x%06X mask 0x%016llX",
                  result.busy, result.done, result.pass, result.ended, result.phase, result.count, result.address,
                  (unsigned long long)result.mask);
    return text;
}

bool same(const MemTestResult& a, const MemTestResult& b) {
    return a.read && b.read && a.busy == b.busy && a.done == b.done && a.pass == b.pass && a.ended == b.ended &&
           a.phase == b.phase && a.count == b.count && a.address == b.address && a.mask == b.mask;
}

// Read 0x0051 to 0x005F in one transfer, one coherent result
MemTestResult read_result(Harness& bench) {
    std::vector<uint8_t> bytes = bench.read_bytes(kMemTestStatus, 15);
    MemTestResult result;
    result.read = bytes.size() == 15;
    if (!result.read)
        return result;
    result.busy = bytes[0] & 1;
    result.done = bytes[0] >> 1 & 1;
    result.pass = bytes[0] >> 2 & 1;
    result.ended = bytes[0] >> 3 & 1;
    result.phase = bytes[0] >> 4 & 7;
    result.count = unsigned(bytes[1]) << 8 | bytes[2];
    for (int i = 3; i < 7; ++i)
        result.address = result.address << 8 | bytes[i];
    for (int i = 7; i < 15; ++i)
        result.mask = result.mask << 8 | bytes[i];
    std::printf("%s: MEM_TEST read at %.3f us: %s\n", "memtest", bench.now() * 1e-6, describe(result).c_str());
    return result;
}

MemTestResult expected(bool pass, bool ended, int phase) {
    MemTestResult result;
    result.read = true;
    result.done = true;
    result.pass = pass;
    result.ended = ended;
    result.phase = phase;
    return result;
}

// Compare with the interface table's outcome, and show that the comparison
// refuses the same result with pass and ended swapped
void check_outcome(Harness& bench, const std::string& name, const MemTestResult& seen, const MemTestResult& want,
                   const std::string& why) {
    bench.results().check(name, same(seen, want), describe(seen) + " against " + describe(want) + " (" + why + ")");
    MemTestResult wrong = want;
    wrong.pass = !want.pass;
    wrong.ended = !want.ended;
    bench.results().check(name + "_negative", !same(seen, wrong), "the same read against " + describe(wrong) + " is refused");
}

// Frames of every channel as the ports deliver them, with the reason bits of
// the generic packet that follows each frame start
struct Frame {
    uint64_t start_ps = 0;
    int port = 0, vc = 0;
    uint8_t reason = 0;
    bool reason_seen = false;
    bool ended = false;
};

class FrameLog {
  public:
    explicit FrameLog(Harness& bench) : bench_(bench) {
        auto hook = bench.on_packet;
        bench.on_packet = [this, hook](int port, const Packet& packet, uint64_t time_ps) {
            take(port, packet, time_ps);
            if (hook)
                hook(port, packet, time_ps);
        };
    }

    std::array<std::vector<Frame>, 4> frames;

  private:
    void take(int port, const Packet& packet, uint64_t time_ps) {
        int vc = packet.virtual_channel & 3;
        if (packet.data_type == kFrameStart) {
            int c = bench_.channel_on(port, vc);
            open_[port][vc] = c;
            if (c >= 0)
                frames[c].push_back({time_ps, port, vc, 0, false, false});
            return;
        }
        int c = open_[port][vc];
        if (c < 0 || frames[c].empty())
            return;
        Frame& frame = frames[c].back();
        if (packet.data_type == kGenericShort && !frame.reason_seen && frame.port == port) {
            frame.reason = uint8_t(packet.word_count);
            frame.reason_seen = true;
        }
        if (packet.data_type == kFrameEnd && frame.port == port) {
            frame.ended = true;
            open_[port][vc] = -1;
        }
    }

    Harness& bench_;
    std::array<std::array<int, 4>, 2> open_{{{{-1, -1, -1, -1}}, {{-1, -1, -1, -1}}}};
};

// Store lost and back as the RTL's own store_ready shows it
struct StoreWatch {
    explicit StoreWatch(Harness& bench) {
        auto hook = bench.on_step;
        bench.on_step = [this, &bench, hook] {
            bool none = bench.top().probe_store_ready == 0, all = bench.top().probe_store_ready == 0xF;
            if (none && was_all)
                lost.push_back(bench.now());
            if (all && !was_all)
                back.push_back(bench.now());
            if (all || none)
                was_all = all;
            if (hook)
                hook();
        };
    }
    bool was_all = false;
    std::vector<uint64_t> lost, back;
};

// Last line tick of each channel's model
struct TickWatch {
    explicit TickWatch(Harness& bench) {
        auto hook = bench.on_model_tick;
        bench.on_model_tick = [this, &bench, hook](int c, uint64_t tick, const sys::TickOutput& out) {
            last[c] = bench.now();
            if (hook)
                hook(c, tick, out);
        };
    }
    std::array<uint64_t, 4> last{};

    // The store changes hands about a microsecond after a write's stop, and the
    // models cannot tell on which side of that change a tick falls, so a stop
    // is let go only between 4 and 30 us after every channel's last tick.
    bool quiet(uint64_t now) const {
        for (uint64_t tick : last)
            if (tick == 0 || now < tick + 4000000 || now > tick + 30000000)
                return false;
        return true;
    }
};

// Hold the stop of the next write until the condition holds, for at most
// 10 ms, and report whether it held
bool write_when(Harness& bench, uint16_t address, uint8_t value, std::function<bool()> condition) {
    uint64_t limit = bench.now() + 10000000000ull;
    bool held = false;
    bench.i2c().hold_stop = [&] {
        held = condition();
        return !held && bench.now() < limit;
    };
    bench.write_register(address, value);
    bench.i2c().hold_stop = nullptr;
    if (!held)
        std::printf("the stop of the write of 0x%04X waited 10 ms for its moment in vain\n", address);
    return held;
}

uint64_t first_after(const std::vector<uint64_t>& times, uint64_t from) {
    for (uint64_t time : times)
        if (time >= from)
            return time;
    return 0;
}

struct Setup {
    bool failover = false;
};

// All four cameras streaming: on both ports, or on port B alone with its
// decimation and the per-port maps
void stream(Harness& bench, const HarnessConfig& config, const Setup& setup) {
    bench.run_for_us(300);
    if (setup.failover) {
        std::printf("%s: port A reported down, maps 0x%02X and 0x%02X\n", config.name.c_str(), kPerPortMap, kFailoverMap);
        bench.write_register(reg::kVcMap, kPerPortMap);
        bench.write_register(reg::kVcMapFailover, kFailoverMap);
        bench.write_register(reg::kPortDown, 0x01);
        bench.write_register(reg::kPortMap, 0x0C);
        bench.write_register(reg::kPortEnable, 0x03);
    } else {
        bring_up(bench, {0, 1, 2, 3}, 1);
    }
    bench.run_lines(3 * frame_lines(config));
}

// Poll the status byte until the phase is reached or the test ends
int wait_for_phase(Harness& bench, int phase, double limit_us) {
    uint64_t end = bench.now() + uint64_t(limit_us * 1e6);
    while (bench.now() < end) {
        uint8_t status = uint8_t(bench.read_register(kMemTestStatus));
        if (!(status & 1))
            return -1;
        if ((status >> 4 & 7) == phase)
            return phase;
        bench.run_for_us(20);
    }
    return -1;
}

MemTestResult wait_for_end(Harness& bench, double limit_us) {
    uint64_t end = bench.now() + uint64_t(limit_us * 1e6);
    MemTestResult result;
    while (bench.now() < end) {
        uint8_t status = uint8_t(bench.read_register(kMemTestStatus));
        if (!(status & 1))
            return read_result(bench);
        bench.run_for_us(100);
    }
    return result;
}

// Frames of each channel started while the test held the store carry the
// store-not-ready reason, and frame starts keep the nominal period (or up to
// two of them on a decimating port).
void check_frames(Harness& bench, const HarnessConfig& config, const FrameLog& log, uint64_t hold, uint64_t release,
                  bool failover) {
    const std::string& name = config.name;
    double line = bench.line_us() * 1e6;
    double period = frame_lines(config) * line;
    auto flagged = [&](int c, uint64_t from, uint64_t to, std::string& list) {
        bool all = true;
        int count = 0;
        char item[48];
        for (const Frame& frame : log.frames[c])
            if (frame.start_ps >= from && frame.start_ps <= to) {
                ++count;
                all &= frame.reason_seen && (frame.reason & kStoreNotReady);
                std::snprintf(item, sizeof item, " %.3f ms 0x%02X", frame.start_ps * 1e-9,
                              frame.reason_seen ? frame.reason : 0);
                list += item;
            }
        return all && count > 0;
    };
    // A decimating port may skip a channel's one frame inside the test, so in
    // failover two channels with a frame there are enough.
    std::string text, before_text;
    bool all_flagged = true, before_flagged = false;
    int with_frames = 0;
    for (int c = 0; c < 4; ++c) {
        std::string during, before;
        bool ok = flagged(c, hold + uint64_t(4 * line), release, during);
        with_frames += !during.empty();
        all_flagged &= ok || (failover && during.empty());
        before_flagged |= flagged(c, hold - uint64_t(2 * period), hold, before);
        text += ", vc" + std::to_string(c) + during;
        before_text += ", vc" + std::to_string(c) + before;
    }
    all_flagged &= with_frames >= (failover ? 2 : 4);
    bench.results().check(name + "_flagged_during_test", all_flagged,
                          "frames started while the test held the store, all with reason bit 1" + text);
    bench.results().check(name + "_flagged_during_test_negative", !before_flagged,
                          "the same check on the frames of the two periods before the start refuses them" +
                              before_text);

    // frame start intervals from two periods before the start to two after the release
    auto intervals = [&](double nominal, std::string& worst) {
        bool ok = true;
        double far = 0;
        for (int c = 0; c < 4; ++c) {
            const Frame* last = nullptr;
            for (const Frame& frame : log.frames[c]) {
                if (frame.start_ps + uint64_t(2 * period) < hold || frame.start_ps > release + uint64_t(2 * period))
                    continue;
                if (last) {
                    double gap = double(frame.start_ps - last->start_ps);
                    double periods = std::round(gap / nominal);
                    double off = std::abs(gap - periods * nominal);
                    far = std::max(far, off);
                    ok &= off <= line && periods >= 1 && periods <= (failover ? 2 : 1);
                }
                last = &frame;
            }
        }
        char note[120];
        std::snprintf(note, sizeof note, "largest distance from a whole period %.2f us", far * 1e-6);
        worst = note;
        return ok;
    };
    std::string worst, planted;
    bool rate = intervals(period, worst);
    bool planted_refused = !intervals(period + 3 * line, planted);
    bench.results().check(name + "_nominal_rate", rate,
                          std::string(failover ? "one or two" : "one") + " frame period of " +
                              std::to_string(period * 1e-6) + " us between frame starts around the test, " + worst);
    bench.results().check(name + "_nominal_rate_negative", planted_refused,
                          "the same frame starts against a period three line periods longer are refused, " + planted);
}

// Each channel's frames after the store is back end live again.
void check_back(Harness& bench, const HarnessConfig& config, const FrameLog& log, uint64_t release) {
    std::string text;
    bool live = true;
    for (int c = 0; c < 4; ++c) {
        const Frame* last = nullptr;
        for (const Frame& frame : log.frames[c])
            if (frame.ended && frame.start_ps > release)
                last = &frame;
        bool ok = last && !(last->reason_seen && (last->reason & kStoreNotReady));
        live &= ok;
        text += " vc" + std::to_string(c) + (ok ? " live" : " flagged or none");
    }
    bench.results().check(config.name + "_store_back_live", live, "last whole frame of each channel:" + text);

    // the first frame after the release is still flagged in every case here
    bool first_live = true;
    for (int c = 0; c < 4; ++c)
        for (const Frame& frame : log.frames[c])
            if (frame.start_ps > release) {
                first_live &= !(frame.reason_seen && frame.reason);
                break;
            }
    bench.results().check(config.name + "_store_back_live_negative", !first_live,
                          "the same check on each channel's first frame after the release refuses it");
}

// The start taken, busy at once, the store handed over and back, frames
// flagged during the test and the result read at its end
// With the cameras 2 line periods apart all four channels fetch their pairs
// on the same ticks and read during 10 common line periods of each short
// frame, which R22 needs. Their identity maps still tell their frames apart.
void memtest_run(HarnessConfig config, const Setup& setup, bool queued_reads) {
    for (int c = 0; c < 4; ++c)
        config.cameras[c].start_position = (queued_reads ? 2.0 : 5.0) * c * kLinePeriods;
    Harness bench(config);
    FrameLog log(bench);
    StoreWatch store(bench);
    TickWatch ticks(bench);
    const std::string& name = config.name;
    stream(bench, config, setup);

    // R22: the start's stop also waits until every channel owes words and has reads queued
    auto every_channel_reads = [&] {
        for (int c = 0; c < 4; ++c)
            if (!((bench.top().probe_requests_queued >> c) & 1) ||
                ((bench.top().probe_words_owed >> (16 * c)) & 0xFFFF) == 0)
                return false;
        return true;
    };
    if (queued_reads)
        std::printf("%s: the start's stop waits until every channel has reads queued and words owed\n", name.c_str());

    std::array<uint64_t, 4> owed_at_hold{}, owed_at_release{};
    std::array<bool, 4> queued_at_hold{}, queued_at_release{};
    bool taken = false, given = false;
    size_t holds = bench.test_holds().size();
    auto step_hook = bench.on_step;
    bench.on_step = [&, step_hook] {
        auto sample = [&](std::array<uint64_t, 4>& owed, std::array<bool, 4>& queued) {
            for (int c = 0; c < 4; ++c) {
                owed[c] = (bench.top().probe_words_owed >> (16 * c)) & 0xFFFF;
                queued[c] = (bench.top().probe_requests_queued >> c) & 1;
            }
        };
        if (bench.test_holds().size() > holds && !taken) {
            taken = true;
            sample(owed_at_hold, queued_at_hold);
        }
        if (bench.test_releases().size() > holds && !given) {
            given = true;
            sample(owed_at_release, queued_at_release);
        }
        if (step_hook)
            step_hook();
    };

    std::printf("%s: starting the SDRAM test\n", name.c_str());
    uint64_t asked = bench.now();
    bool condition_at_stop = write_when(bench, kMemTestStart, 1, [&] {
        return (!queued_reads || every_channel_reads()) && ticks.quiet(bench.now());
    });
    uint64_t written = bench.now();
    MemTestResult at_once = read_result(bench);
    bench.run_for_us(400);
    MemTestResult during = read_result(bench);
    MemTestResult end = wait_for_end(bench, 3 * spec_cycles(config.active_lines) / 135.0);
    uint64_t hold = bench.test_holds().size() > holds ? bench.test_holds()[holds] : 0;
    uint64_t release = bench.test_releases().size() > holds ? bench.test_releases()[holds] : 0;

    // A read while the test runs shows busy, the phase in progress and nothing found.
    auto running = [](const MemTestResult& read) {
        return read.read && read.busy && !read.done && !read.pass && !read.ended && read.count == 0 &&
               read.address == 0 && read.mask == 0;
    };
    bench.results().check(name + "_busy_at_once", running(at_once), "read straight after the start: " + describe(at_once));
    bench.results().check(name + "_busy_at_once_negative", !running(end),
                          "the same check on the read after the end refuses it");
    bench.results().check(name + "_read_during_run", running(during) && during.phase >= 1 && during.phase <= 4,
                          "read 400 us into the test: " + describe(during));
    MemTestResult idle_phase = during;
    idle_phase.phase = 0;
    bench.results().check(name + "_read_during_run_negative", !(running(idle_phase) && idle_phase.phase >= 1),
                          "the same read with phase 0 is refused");
    check_outcome(bench, name + "_result", end, expected(true, false, 0), "a good SDRAM passes every phase");

    // hand-over at both ends as the RTL's store_ready shows it
    uint64_t lost = first_after(store.lost, asked), back = release ? first_after(store.back, release) : 0;
    char note[300];
    std::snprintf(note, sizeof note,
                  "write started at %.3f us and done at %.3f us, engine holds the store at %.3f us, store_ready low "
                  "on every channel at %.3f us, released at %.3f us, store_ready back at %.3f us",
                  asked * 1e-6, written * 1e-6, hold * 1e-6, lost * 1e-6, release * 1e-6, back * 1e-6);
    auto handed = [&](uint64_t taken, uint64_t given) {
        return taken >= asked && taken <= written + 2000000 && lost >= taken && lost <= taken + 2000000 &&
               given > taken && back >= given && back <= given + 10000000;
    };
    bench.results().check(name + "_hand_over", handed(hold, release), note);
    bench.results().check(name + "_hand_over_negative", !handed(hold, back + 1),
                          "the same times with the release after store_ready's return are refused");

    double cycles = release > hold ? (release - hold) * 135e6 * 1e-12 : 0;
    double spec = spec_cycles(config.active_lines), longer = spec_cycles(2 * config.active_lines);
    std::snprintf(note, sizeof note, "the engine held the store %.0f mem cycles (%.3f ms), the specification gives about "
                  "%.0f, within 3 %%", cycles, cycles / 135e3, spec);
    bench.results().check(name + "_duration", std::abs(cycles - spec) <= 0.03 * spec, note);
    bench.results().check(name + "_duration_negative", !(std::abs(cycles - longer) <= 0.03 * longer),
                          "the same duration against the figure for twice the lines is refused");

    if (queued_reads) {
        std::string text;
        bool every = true;
        for (int c = 0; c < 4; ++c) {
            every &= queued_at_hold[c] && owed_at_hold[c] > 0;
            text += " vc" + std::to_string(c) + " " + std::to_string(owed_at_hold[c]) + " words" +
                    (queued_at_hold[c] ? " queued" : "");
        }
        bench.results().check(name + "_reads_at_start", condition_at_stop && every,
                              std::string(condition_at_stop ? "" : "no moment found for the stop, ") +
                                  "at the hold every channel has reads queued and words owed:" + text);
        bool every_at_release = true;
        for (int c = 0; c < 4; ++c)
            every_at_release &= queued_at_release[c] && owed_at_release[c] > 0;
        bench.results().check(name + "_reads_at_start_negative", !every_at_release,
                              "the same check at the release, with the store held, refuses it");
    }

    bench.run_lines(4 * frame_lines(config));
    check_frames(bench, config, log, hold, release, setup.failover);
    check_back(bench, config, log, release);
    bench.finish_checks();
}

void memtest_streaming(HarnessConfig config) { memtest_run(config, {false}, false); }
void memtest_failover(HarnessConfig config) { memtest_run(config, {true}, false); }
void memtest_queued_reads(HarnessConfig config) { memtest_run(config, {false}, true); }

// A test ended in its array phase by a second start, a mem reset or a dec
// reset: the interface table's result, no new test, the store back afterwards
void memtest_end(HarnessConfig config, const std::string& how) {
    for (int c = 0; c < 4; ++c)
        config.cameras[c].start_position = 5.0 * c * kLinePeriods;
    Harness bench(config);
    FrameLog log(bench);
    const std::string& name = config.name;
    stream(bench, config, {false});

    std::printf("%s: starting the SDRAM test, then a %s in phase 4\n", name.c_str(), how.c_str());
    TickWatch ticks(bench);
    auto quiet = [&] { return ticks.quiet(bench.now()); };
    size_t holds = bench.test_holds().size();
    write_when(bench, kMemTestStart, 1, quiet);
    int phase = wait_for_phase(bench, 4, 3 * spec_cycles(config.active_lines) / 135.0);
    uint64_t asked = bench.now();
    if (how == "second start")
        write_when(bench, kMemTestStart, 1, quiet);
    else if (how == "mem reset")
        bench.soft_reset(reg::kMem);
    else
        bench.soft_reset(reg::kDec);
    uint64_t ended_at = bench.now();
    bench.run_for_us(50);
    MemTestResult result = read_result(bench);
    check_outcome(bench, name + "_result", result, expected(false, true, 4),
                  how + " while the status read phase " + std::to_string(phase));

    // no test starts again
    bench.run_for_us(1000);
    MemTestResult later = read_result(bench);
    size_t holds_after = bench.test_holds().size();
    bench.results().check(name + "_no_new_test", same(later, result) && holds_after == holds + 1 &&
                                                     bench.test_releases().size() == holds + 1,
                          "1 ms later " + describe(later) + ", " + std::to_string(holds_after - holds) +
                              " hold of the store in all");
    uint64_t release = bench.test_releases().size() > holds ? bench.test_releases()[holds] : 0;
    // A one-byte write lasts about 100 us up to its stop.
    bench.results().check(name + "_no_new_test_negative", !same(later, expected(true, false, 0)),
                          "the same read against a test that passed is refused");
    bench.results().check(name + "_released_negative", !(release > asked && release <= asked + 50000000),
                          "the same release against the first 50 us of the transfer, before its stop, is refused");
    bench.results().check(name + "_released", release > asked && release <= asked + 150000000,
                          "the engine released the store " +
                              std::to_string(release ? (double(release) - double(asked)) * 1e-6 : -1.0) +
                              " us after the " + how + " transfer began");

    // A start after a test that ended early begins a new test with the rest of
    // the result cleared, and that test runs to its end.
    uint64_t back_from = std::max(release, ended_at);
    if (how == "second start") {
        write_when(bench, kMemTestStart, 1, quiet);
        MemTestResult fresh = read_result(bench);
        MemTestResult end = wait_for_end(bench, 3 * spec_cycles(config.active_lines) / 135.0);
        bool cleared = fresh.read && fresh.busy && !fresh.done && !fresh.ended && fresh.count == 0;
        bench.results().check(name + "_start_after_end", cleared && same(end, expected(true, false, 0)),
                              "a third start reads " + describe(fresh) + " at once and " + describe(end) + " at its end");
        bench.results().check(name + "_start_after_end_negative", !(later.busy && !later.ended),
                              "the same check on the read before the third start refuses it");
        if (bench.test_releases().size() > holds + 1)
            back_from = bench.test_releases()[holds + 1];
    }

    bench.run_lines(4 * frame_lines(config));
    check_back(bench, config, log, back_from);
    bench.finish_checks();
}

// A start written while mem is held in reset is taken once mem is released
// and the crossing is up, and the test waits for the SDRAM's initialization.
void memtest_start_in_mem_reset(HarnessConfig config) {
    for (int c = 0; c < 4; ++c)
        config.cameras[c].start_position = 5.0 * c * kLinePeriods;
    Harness bench(config);
    FrameLog log(bench);
    const std::string& name = config.name;
    stream(bench, config, {false});

    std::printf("%s: the SDRAM test started while mem is held in reset\n", name.c_str());
    size_t holds = bench.test_holds().size();
    MemTestResult in_reset;
    uint64_t releasing = 0;
    bench.soft_reset(reg::kMem, [&] {
        bench.write_register(kMemTestStart, 1);
        in_reset = read_result(bench);
        releasing = bench.now();
    });
    uint64_t released = bench.now();
    MemTestResult end = wait_for_end(bench, 3 * spec_cycles(config.active_lines) / 135.0 + 400);
    uint64_t hold = bench.test_holds().size() > holds ? bench.test_holds()[holds] : 0;
    uint64_t release = bench.test_releases().size() > holds ? bench.test_releases()[holds] : 0;

    bool busy = in_reset.read && in_reset.busy && !in_reset.done && in_reset.count == 0;
    bench.results().check(name + "_busy_in_reset", busy, "read with mem held in reset: " + describe(in_reset));
    bench.results().check(name + "_busy_in_reset_negative", !(end.busy && !end.done),
                          "the same check on the read after the end refuses it");
    check_outcome(bench, name + "_result", end, expected(true, false, 0), "a start written during a mem reset");
    char note[200];
    std::snprintf(note, sizeof note, "the write that releases mem began at %.3f us and ended at %.3f us, the engine "
                  "held the store from %.3f to %.3f us", releasing * 1e-6, released * 1e-6, hold * 1e-6, release * 1e-6);
    bench.results().check(name + "_taken_after_release", hold > releasing && release > hold, note);
    bench.results().check(name + "_taken_after_release_negative", !(hold > 0 && hold <= releasing),
                          "the same hold against a start taken while mem was still held is refused");

    bench.run_lines(4 * frame_lines(config));
    check_back(bench, config, log, release);
    bench.finish_checks();
}

// Duration of a one-byte write from its start to SDA rising for the stop,
// with a sixteenth of a quarter period at each of the 37 SCL rises
constexpr double kQuarterPs = 1e12 / 400e3 / 4;
constexpr double kWriteToStopPs = (5 + 4 * 36 + 3) * kQuarterPs + 37 * kQuarterPs / 16;

// Each channel's store_ready falls as the RTL shows them
struct ReadyFalls {
    explicit ReadyFalls(Harness& bench) {
        auto hook = bench.on_step;
        bench.on_step = [this, &bench, hook] {
            for (int c = 0; c < 4; ++c) {
                bool ready = (bench.top().probe_store_ready >> c) & 1;
                if (!ready && was[c])
                    falls[c].push_back(bench.now());
                was[c] = ready;
            }
            if (hook)
                hook();
        };
    }
    std::array<std::vector<uint64_t>, 4> falls;
    std::array<bool, 4> was{};
};

// One line packet as a checker compared it
struct SeenLine {
    int channel = 0;
    uint64_t frame_ps = 0;
    int line = 0;
    std::vector<uint8_t> want, got;
};

// A tick of one channel near a test start, with the field store state that
// the RTL's timer and the model saw on it
struct StartTick {
    int channel = -1;
    uint64_t time = 0;
    int position = -1;
    bool rtl_ready = false, model_ready = false;
    bool copy() const { return position >= 3 && position <= 13 && position % 2 == 1; }
    bool blend() const { return position >= 2 && position <= 12 && position % 2 == 0; }
};

bool black(const std::vector<uint8_t>& bytes, size_t from) {
    for (size_t i = from; i < bytes.size(); ++i)
        if (bytes[i] != (i % 2 ? 16 : 128))
            return false;
    return true;
}

// Line ticks inside the window between the engine's hold and the fall of
// store_ready at a test start, with the models losing the store at the
// instant the RTL's store fell. A first test measures the delays, then a
// start is aimed so that a copy line falls in the window, with a blend line
// of another channel there and a copy line just after the fall if the ticks
// allow.
void memtest_start_tick(HarnessConfig config) {
    for (int c = 0; c < 4; ++c)
        config.cameras[c].start_position = c * (5 * kLinePeriods + 1.0);
    config.planted_store_models = 2;
    const size_t kEarly = 0, kLate = 1;
    Harness bench(config);
    std::printf("%s: two planted models a channel lose the store at the hold, in the RTL's time and in their own, "
                "and their line mismatches are printed too\n", config.name.c_str());
    ReadyFalls falls(bench);
    TickWatch ticks(bench);
    ResultFile& results = bench.results();
    const std::string& name = config.name;
    double dec_ps = 1e12 / 81e6 * (1 - config.ref_ppm * 1e-6);
    double ref_ps = 3 * dec_ps;
    stream(bench, config, {false});

    // record every line that the checkers compare, the planted models' too
    std::vector<SeenLine> lines, early_lines, late_lines;
    auto record = [](std::vector<SeenLine>& into, int c) {
        return [&into, c](uint64_t start, int line, const sys::ExpectedPacket& want, const Packet& got) {
            into.push_back({c, start, line, want.payload, got.payload});
        };
    };
    for (int c = 0; c < 4; ++c) {
        bench.checker(c).on_line = record(lines, c);
        bench.planted_checker(kEarly, c).on_line = record(early_lines, c);
        bench.planted_checker(kLate, c).on_line = record(late_lines, c);
    }

    // measure the delays on a first test started at a quiet moment
    std::printf("%s: first test, delays from the stop to each store_ready fall\n", name.c_str());
    size_t commits = bench.commits().size(), holds = bench.test_holds().size();
    write_when(bench, kMemTestStart, 1, [&] { return ticks.quiet(bench.now()); });
    bool measured = bench.commits().size() > commits && bench.test_holds().size() > holds;
    Harness::Commit first = measured ? bench.commits()[commits] : Harness::Commit{};
    uint64_t first_hold = measured ? bench.test_holds()[holds] : 0;
    double stop_to_commit = double(first.commit_ps) - double(first.stop_ps);
    double commit_to_hold = double(first_hold) - double(first.commit_ps);
    std::array<double, 4> window{};
    for (int c = 0; c < 4; ++c) {
        uint64_t fall = first_after(falls.falls[c], first_hold);
        measured &= fall > 0;
        window[c] = double(fall) - double(first_hold);
    }
    std::printf("%s: stop to commit %.1f ns, commit to hold %.1f ns, hold to store_ready low %.1f %.1f %.1f %.1f ns\n",
                name.c_str(), stop_to_commit * 1e-3, commit_to_hold * 1e-3, window[0] * 1e-3, window[1] * 1e-3,
                window[2] * 1e-3, window[3] * 1e-3);
    MemTestResult first_end = wait_for_end(bench, 3 * spec_cycles(config.active_lines) / 135.0);
    bench.run_lines(3 * frame_lines(config));

    // Aim a start so that the store falls around a cluster of ticks 30 to 60
    // line periods ahead, away from every frame start: a copy line inside the
    // window is needed, a blend line of another channel inside it and a copy
    // line after the fall but within the models' lead count too.
    struct Aim {
        double score = -1, margin = 0;
        uint64_t commit = 0;
        std::array<StartTick, 4> ticks{};
    };
    // Take each channel's line period from its last 20 ticks, because the
    // cameras keep their own rate when the reference is detuned.
    auto period = [&](int channel) {
        const auto& own = bench.rtl_ticks(channel);
        if (own.size() < 21)
            return 3600 * dec_ps;
        return (double(own.back().time) - double(own[own.size() - 21].time)) / 20;
    };
    double line_ps = 3600 * dec_ps;
    auto position = [&](int channel, double at) {
        int slot = bench.model(channel).timer().frame_slot();
        const auto& own = bench.rtl_ticks(channel);
        long steps = std::lround((at - double(own.back().time)) / period(channel));
        long index = long(own.size()) - 1 + steps;
        long known = long(bench.model_ticks(channel).size()) - 1;
        return int(((bench.model(channel).timer().frame_position() + index - known) % slot + slot) % slot);
    };
    auto find_aim = [&](bool want_blend, bool want_after) {
        Aim best;
        for (int ahead = 30; ahead < 60; ++ahead)
            for (int a = 0; a < 4; ++a) {
                double tick = double(bench.rtl_ticks(a).back().time) + ahead * period(a);
                double grid = double(first.commit_ps) +
                              std::floor((tick - commit_to_hold - double(first.commit_ps)) / ref_ps) * ref_ps;
                double hold = grid + commit_to_hold;
                Aim aim;
                aim.commit = uint64_t(grid);
                bool copy_in = false, blend_in = false, copy_after = false, clear = true;
                double margin = 1e18;
                for (int c = 0; c < 4; ++c) {
                    const auto& own = bench.rtl_ticks(c);
                    double at = double(own.back().time) +
                                std::round((tick - double(own.back().time)) / period(c)) * period(c);
                    StartTick& seen = aim.ticks[c];
                    seen.channel = c;
                    seen.time = uint64_t(at);
                    seen.position = position(c, at);
                    clear &= seen.position != 0;
                    bool inside = at >= hold && at < hold + window[c];
                    bool after = at >= hold + window[c] && at < hold + double(bench.lead_of(c));
                    copy_in |= inside && seen.copy();
                    blend_in |= inside && seen.blend();
                    copy_after |= after && seen.copy();
                    if (inside)
                        margin = std::min({margin, at - hold, hold + window[c] - at});
                }
                if (!clear || !copy_in || (want_blend && !blend_in) || (want_after && !copy_after))
                    continue;
                aim.score = blend_in + copy_after;
                aim.margin = margin;
                if (aim.score > best.score || (aim.score == best.score && margin > best.margin))
                    best = aim;
            }
        return best;
    };

    struct Shot {
        bool taken = false;
        uint64_t stop_aim = 0, stop = 0, hold_aim = 0, hold = 0;
        std::array<uint64_t, 4> fall_aim{}, loss{}, fall{};
        std::vector<StartTick> near;
        MemTestResult end;
    };
    std::vector<Shot> shots;
    double correction = 0;
    auto shoot = [&](const Aim& aim) {
        Shot shot;
        shot.stop_aim = uint64_t(double(aim.commit) - stop_to_commit);
        shot.hold_aim = uint64_t(double(aim.commit) + commit_to_hold);
        // Plan the loss half a dec cycle ahead of the predicted fall. The
        // timer sees store_ready only on dec edges, and the hold moves by up
        // to a mem cycle against the aim with the phase of the clocks.
        for (int c = 0; c < 4; ++c) {
            shot.fall_aim[c] = uint64_t(double(shot.hold_aim) + window[c]);
            shot.loss[c] = uint64_t(double(shot.fall_aim[c]) - dec_ps / 2);
        }
        std::printf("%s: start aimed at hold %.4f us, ticks", name.c_str(), shot.hold_aim * 1e-6);
        for (const StartTick& tick : aim.ticks)
            std::printf(" vc%d %+.1f ns at position %d;", tick.channel,
                        (double(tick.time) - double(shot.hold_aim)) * 1e-3, tick.position);
        std::printf("\n");

        // tell the models the planned falls, the early planted model the hold
        bench.run_until(uint64_t(double(shot.stop_aim) - kWriteToStopPs - correction));
        bench.plan_store_loss(shot.loss);
        bench.plant_store_loss(kEarly, {shot.hold_aim, shot.hold_aim, shot.hold_aim, shot.hold_aim});
        size_t holds_before = bench.test_holds().size();
        bool done = false;
        bench.write_async(kMemTestStart, {1}, [&](const I2cTransfer& transfer) {
            shot.stop = transfer.stop_ps;
            done = true;
        });
        while (!done)
            bench.run_for_us(1);
        correction += double(shot.stop) - double(shot.stop_aim);
        shot.taken = bench.test_holds().size() > holds_before;
        shot.hold = shot.taken ? bench.test_holds()[holds_before] : 0;
        for (int c = 0; c < 4; ++c)
            shot.fall[c] = first_after(falls.falls[c], shot.hold);
        bench.run_for_us(5);

        // every tick from the hold to the models' lead after it
        for (int c = 0; c < 4; ++c) {
            const auto& rtl = bench.rtl_ticks(c);
            const auto& model = bench.model_ticks(c);
            for (size_t k = 0; k < rtl.size() && k < model.size(); ++k)
                if (rtl[k].time + 100000 >= shot.hold && rtl[k].time < shot.hold + bench.lead_of(c) + 100000) {
                    StartTick tick;
                    tick.channel = c;
                    tick.time = rtl[k].time;
                    tick.position = aim.ticks[c].position;
                    tick.rtl_ready = rtl[k].ready;
                    tick.model_ready = model[k].ready;
                    shot.near.push_back(tick);
                }
        }
        std::printf("%s: stop %.1f ns off the aim, hold %.1f ns off, store_ready falls %.1f %.1f %.1f %.1f ns off\n",
                    name.c_str(), (double(shot.stop) - double(shot.stop_aim)) * 1e-3,
                    (double(shot.hold) - double(shot.hold_aim)) * 1e-3,
                    (double(shot.fall[0]) - double(shot.fall_aim[0])) * 1e-3,
                    (double(shot.fall[1]) - double(shot.fall_aim[1])) * 1e-3,
                    (double(shot.fall[2]) - double(shot.fall_aim[2])) * 1e-3,
                    (double(shot.fall[3]) - double(shot.fall_aim[3])) * 1e-3);
        for (const StartTick& tick : shot.near)
            std::printf("%s: vc%d tick %+.1f ns from the hold at position %d, ready %d at the RTL's timer and %d at "
                        "the model\n", name.c_str(), tick.channel, (double(tick.time) - double(shot.hold)) * 1e-3,
                        tick.position, tick.rtl_ready, tick.model_ready);
        shot.end = wait_for_end(bench, 3 * spec_cycles(config.active_lines) / 135.0);
        bench.run_lines(3 * frame_lines(config));
        shots.push_back(shot);
    };

    // A second start takes what the first could not.
    Aim aim = measured ? find_aim(false, false) : Aim{};
    if (aim.score >= 0)
        shoot(aim);
    if (measured && aim.score >= 0 && aim.score < 2) {
        bool blend = false, after = false;
        for (const StartTick& tick : aim.ticks) {
            double hold = double(aim.commit) + commit_to_hold;
            blend |= tick.blend() && tick.time >= hold && tick.time < hold + window[tick.channel];
            after |= tick.copy() && tick.time >= hold + window[tick.channel];
        }
        std::printf("%s: a second start aims at a copy line%s%s\n", name.c_str(),
                    blend ? "" : " and a blend line in the window", after ? "" : " and a copy line after the fall");
        Aim second = find_aim(!blend, !after);
        if (second.score >= 0)
            shoot(second);
    }
    bench.run_lines(frame_lines(config));
    bench.finish_checks();

    // the window at each start
    char note[400];
    std::string text;
    auto windows = [&](double earlier) {
        bool inside = measured && !shots.empty();
        for (const Shot& shot : shots)
            for (int c = 0; c < 4; ++c) {
                double span = double(shot.fall[c]) - (double(shot.hold) - earlier);
                inside &= shot.taken && span > 0 && span < 8 * dec_ps;
            }
        return inside;
    };
    for (const Shot& shot : shots)
        for (int c = 0; c < 4; ++c) {
            double span = double(shot.fall[c]) - double(shot.hold);
            std::snprintf(note, sizeof note, " vc%d %.1f ns (%.1f dec cycles);", c, span * 1e-3, span / dec_ps);
            text += note;
        }
    results.check(name + "_window", windows(0),
                  "hold rise to store_ready fall at the aimed starts:" + text + " first test " +
                      describe(first_end));
    results.check(name + "_window_negative", !windows(8 * dec_ps),
                  "the same falls against a hold 8 dec cycles earlier are refused");

    // The models lost the store in the dec cycle that ends at the RTL's fall.
    auto same_cycle = [&](uint64_t planned, uint64_t fall) {
        return fall > 0 && planned <= fall && double(planned) > double(fall) - dec_ps;
    };
    bool exact = !shots.empty(), early_exact = !shots.empty();
    text.clear();
    for (const Shot& shot : shots) {
        for (int c = 0; c < 4; ++c) {
            exact &= same_cycle(shot.loss[c], shot.fall[c]);
            early_exact &= same_cycle(shot.hold_aim, shot.fall[c]);
        }
        std::snprintf(note, sizeof note, " stop %.1f ns and hold %.1f ns off the aim, loss %.1f %.1f %.1f %.1f ns "
                      "before the fall;", (double(shot.stop) - double(shot.stop_aim)) * 1e-3,
                      (double(shot.hold) - double(shot.hold_aim)) * 1e-3,
                      (double(shot.fall[0]) - double(shot.loss[0])) * 1e-3,
                      (double(shot.fall[1]) - double(shot.loss[1])) * 1e-3,
                      (double(shot.fall[2]) - double(shot.loss[2])) * 1e-3,
                      (double(shot.fall[3]) - double(shot.loss[3])) * 1e-3);
        text += note;
    }
    results.check(name + "_loss_at_fall", exact,
                  "every model's planned loss in the dec cycle that ends at its channel's store_ready fall:" + text);
    results.check(name + "_loss_at_fall_negative", !early_exact,
                  "the same falls against a loss planned at the hold rise are refused");

    // the line of a tick in a window, as received and as a model predicted it
    auto line_of = [&](const std::vector<SeenLine>& seen, const StartTick& tick) -> const SeenLine* {
        for (const SeenLine& line : seen)
            if (line.channel == tick.channel && line.line == tick.position &&
                double(line.frame_ps) > double(tick.time) - (tick.position + 4) * line_ps &&
                double(line.frame_ps) < double(tick.time) + 4 * line_ps)
                return &line;
        return nullptr;
    };
    auto inside = [&](const Shot& shot, const StartTick& tick) {
        return tick.time >= shot.hold && tick.time < shot.fall[tick.channel];
    };

    // copy lines in a window go out whole, as the model predicts
    bool copy_found = false, copy_whole = true, copy_early_refused = true;
    text.clear();
    for (const Shot& shot : shots)
        for (const StartTick& tick : shot.near) {
            if (!inside(shot, tick) || !tick.copy())
                continue;
            copy_found = true;
            const SeenLine* line = line_of(lines, tick);
            const SeenLine* early = line_of(early_lines, tick);
            bool whole = line && line->got == line->want && !black(line->want, 0);
            copy_whole &= tick.rtl_ready && tick.model_ready && whole;
            copy_early_refused &= early && early->got != early->want;
            std::snprintf(note, sizeof note,
                          " vc%d line %d, tick %.1f ns after the hold and %.1f ns before its fall, ready %d/%d, %s;",
                          tick.channel, tick.position, (double(tick.time) - double(shot.hold)) * 1e-3,
                          (double(shot.fall[tick.channel]) - double(tick.time)) * 1e-3, tick.rtl_ready,
                          tick.model_ready,
                          !line ? "line not compared" : whole ? "whole and as predicted" : "not as predicted");
            text += note;
        }
    results.check(name + "_copy_in_window", copy_found && copy_whole,
                  "copy lines whose tick lies in the window, ready at the RTL's timer and the model:" + text);
    results.check(name + "_copy_in_window_negative", copy_found && copy_early_refused,
                  "the same lines against a model that loses the store at the hold rise in the RTL's time are refused");

    // A blend line in a window carries the model's words up to the fall and
    // black words after, at most one line word (4 bytes) a dec cycle.
    bool blend_found = false, blend_bound = true, whole_refused = true;
    text.clear();
    auto fits = [&](const std::vector<uint8_t>& got, const std::vector<uint8_t>& want, size_t most) {
        size_t prefix = 0;
        while (prefix < got.size() && prefix < want.size() && got[prefix] == want[prefix])
            ++prefix;
        for (size_t start = 0; start <= std::min(prefix, most); start += 4)
            if (got.size() == want.size() && black(got, start))
                return true;
        return false;
    };
    for (const Shot& shot : shots)
        for (const StartTick& tick : shot.near) {
            if (!inside(shot, tick) || !tick.blend())
                continue;
            blend_found = true;
            const SeenLine* line = line_of(lines, tick);
            size_t most = 4 * size_t(std::ceil((double(shot.fall[tick.channel]) - double(tick.time)) / dec_ps));
            bool fit = line && fits(line->got, line->want, most) && !black(line->want, 0);
            blend_bound &= tick.rtl_ready && tick.model_ready && fit;
            whole_refused &= line && !fits(line->want, line->want, most);
            size_t prefix = 0;
            while (line && prefix < line->got.size() && line->got[prefix] == line->want[prefix])
                ++prefix;
            std::snprintf(note, sizeof note,
                          " vc%d line %d, tick %.1f ns after the hold and %.1f ns before its fall, ready %d/%d, %s, "
                          "first %zu bytes as predicted, at most %zu allowed;",
                          tick.channel, tick.position, (double(tick.time) - double(shot.hold)) * 1e-3,
                          (double(shot.fall[tick.channel]) - double(tick.time)) * 1e-3, tick.rtl_ready,
                          tick.model_ready, !line ? "line not compared" : fit ? "black after them" : "not black after them",
                          prefix, most);
            text += note;
        }
    results.check(name + "_blend_in_window", blend_found && blend_bound,
                  "blend lines whose tick lies in the window:" + text);
    results.check(name + "_blend_in_window_negative", blend_found && whole_refused,
                  "the model's whole line in place of the received one is refused");

    // Ticks after the fall but inside the models' lead are not ready at both.
    // A model that loses the store at the hold in its own time sends a copy
    // line whole where the RTL sends it black.
    bool after_found = false, after_agree = true, late_refused = false, late_copy = false;
    text.clear();
    for (const Shot& shot : shots)
        for (const StartTick& tick : shot.near) {
            if (tick.time < shot.fall[tick.channel] || tick.time >= shot.hold + bench.lead_of(tick.channel))
                continue;
            after_found = true;
            after_agree &= !tick.rtl_ready && !tick.model_ready;
            if (tick.copy()) {
                late_copy = true;
                const SeenLine* late = line_of(late_lines, tick);
                late_refused |= late && late->got != late->want;
            }
            std::snprintf(note, sizeof note, " vc%d %.1f ns after the hold, ready %d/%d;", tick.channel,
                          (double(tick.time) - double(shot.hold)) * 1e-3, tick.rtl_ready, tick.model_ready);
            text += note;
        }
    results.check(name + "_ticks_after_fall", after_found && after_agree,
                  "ticks after the store_ready fall and within the models' lead after the hold, ready at the RTL's "
                  "timer and the model:" + text);
    results.check(name + "_ticks_after_fall_negative", late_copy && late_refused,
                  "the copy lines among them against a model that loses the store at the hold in its own time are "
                  "refused");
}

void memtest_second_start(HarnessConfig config) { memtest_end(config, "second start"); }
void memtest_reset_mem(HarnessConfig config) { memtest_end(config, "mem reset"); }
void memtest_reset_dec(HarnessConfig config) { memtest_end(config, "dec reset"); }

}  // namespace

const ScenarioTable kMemTestScenarios = {
    {"memtest_streaming", memtest_streaming},     {"memtest_failover", memtest_failover},
    {"memtest_queued_reads", memtest_queued_reads}, {"memtest_second_start", memtest_second_start},
    {"memtest_reset_mem", memtest_reset_mem},     {"memtest_reset_dec", memtest_reset_dec},
    {"memtest_start_in_mem_reset", memtest_start_in_mem_reset},
    {"memtest_start_tick", memtest_start_tick},
};

}  // namespace ks
