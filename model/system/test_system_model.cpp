// System model unit tests

#include <algorithm>
#include <cstdio>
#include <functional>
#include <memory>
#include <string>
#include <vector>

#include "ks_encoder.h"
#include "ks_picture.h"
#include "ks_system.h"

using namespace ks::sys;

namespace {

int failures = 0;
int checks = 0;
FILE* result_file = nullptr;

void check(const std::string& name, bool passed, const std::string& note = "") {
    ++checks;
    failures += !passed;
    std::printf("%s %s %s\n", passed ? "PASS" : "FAIL", name.c_str(), note.c_str());
    if (result_file)
        std::fprintf(result_file, "%s %s %s\n", name.c_str(), passed ? "pass" : "fail", note.c_str());
}

const int kActive = 8;
const int kField = kActive + 15;

// Camera line kinds: broad lines of a field carry its marker and sit at field positions 370 to 374.
struct Camera {
    long line = 0;  // line within the frame, 0 at the first broad line of the top field
    bool present = true;
    bool swap = false;             // marker of the other field
    std::vector<long> glitch;      // field numbers sent with the opposite marker
    long field_count = 0;

    TickInput next() {
        TickInput input;
        int in_field = int(line % kField);
        bool top = (line / kField) % 2 == 0;
        if (swap)
            top = !top;
        long field = line / kField;
        for (long g : glitch)
            if (g == field)
                top = !top;
        if (!present) {
            input.kind = 3;
            input.locked = false;
        } else {
            input.kind = in_field < 5 ? (top ? 1 : 2) : 0;
            input.locked = true;
        }
        line = line + 1;
        return input;
    }
};

struct Frame {
    uint16_t number = 0;
    long start_tick = 0;
    int lines = 0;
    bool flag_start = false, flag_end = false;
    uint8_t start_reason = 0, end_reason = 0;
    bool bare_end = false;
    std::vector<Op> ops;
    bool has_embedded = false;
    TimerSnapshot snapshot;
};

// Frame timer with a record of frames and their sequence rules
struct Bench {
    FrameTimer timer{kActive};
    Camera camera;
    std::vector<Frame> frames;
    bool open = false;
    long tick_count = 0;
    int errors = 0;
    int relocks = 0;
    std::vector<int> states;
    bool store_ready = true;
    ChannelSettings settings;

    void run(long ticks) {
        for (long i = 0; i < ticks; ++i) {
            TickInput input = camera.next();
            input.store_ready = store_ready;
            input.settings = settings;
            TickOutput out = timer.tick(input);
            relocks += out.relock;
            states.push_back(out.state);
            for (const Command& command : out.commands)
                take(command);
            ++tick_count;
        }
    }

    void take(const Command& command) {
        const Tag& tag = command.tag;
        if (tag.frame_start) {
            if (open)
                ++errors;
            open = true;
            Frame frame;
            frame.number = tag.frame_number;
            frame.start_tick = tick_count;
            frame.has_embedded = tag.has_embedded;
            frame.snapshot = command.snapshot;
            frames.push_back(frame);
        } else if (tag.has_embedded) {
            ++errors;
        }
        if (!open) {
            ++errors;
            return;
        }
        Frame& frame = frames.back();
        if (tag.frame_number != frame.number)
            ++errors;
        if (tag.has_line) {
            ++frame.lines;
            frame.ops.push_back(command.op);
        }
        if (tag.flag_start) {
            frame.flag_start = true;
            frame.start_reason = tag.reason;
        }
        if (tag.flag_end) {
            frame.flag_end = true;
            frame.end_reason = tag.reason;
        }
        if (tag.frame_end) {
            frame.bare_end = !tag.has_line;
            open = false;
        }
    }

    long longest_start_gap() const {
        long gap = 0;
        for (size_t i = 1; i < frames.size(); ++i)
            gap = std::max(gap, frames[i].start_tick - frames[i - 1].start_tick);
        return gap;
    }

    int live_frames() const {
        int count = 0;
        for (const auto& frame : frames)
            count += !frame.flag_start && !frame.flag_end && frame.lines == 2 * kActive;
        return count;
    }

    int short_frames() const {
        int count = 0;
        for (const auto& frame : frames)
            count += frame.lines != 2 * kActive;
        return count;
    }

    bool numbers_increase() const {
        for (size_t i = 1; i < frames.size(); ++i)
            if (frames[i].number != (frames[i - 1].number == 65535 ? 1 : frames[i - 1].number + 1))
                return false;
        return true;
    }

    // first tick index at which the state is locked
    long first_locked() const {
        for (size_t i = 0; i < states.size(); ++i)
            if (states[i] == 2)
                return long(i);
        return -1;
    }
};

std::string describe(const Bench& bench) {
    char text[160];
    std::snprintf(text, sizeof text, "%zu frames, %d live, %d short, %d sequence errors, gap %ld",
                  bench.frames.size(), bench.live_frames(), bench.short_frames(), bench.errors,
                  bench.longest_start_gap());
    return text;
}


// Frames of several channels through the port filter, in time units of a
// hundredth of a line period. Entries are taken one to three lines after
// their tick, and a frame end leaves up to a line later. Events are run in
// time order, as the model releases entries.
struct PortBench {
    static constexpr uint64_t kLine = 100;
    static constexpr int kLines = 4;

    OpenChannels open;
    Balance balance;
    std::vector<std::unique_ptr<ChannelOutput>> outputs;
    PortSettings settings;

    struct Sent {
        int channel;
        uint16_t number;
        bool optional;
        uint8_t vcs;
        uint64_t packets = 0;
        uint64_t vc_drops_before = 0;
    };
    std::vector<Sent> sent;
    std::vector<std::pair<uint64_t, std::function<void()>>> events;

    explicit PortBench(bool with_open = true, bool with_balance = false) {
        open.slack = kLine;
        for (int c = 0; c < 4; ++c) {
            outputs.emplace_back(new ChannelOutput(c));
            ChannelOutput& output = *outputs.back();
            output.open = with_open ? &open : nullptr;
            output.balance = with_balance ? &balance : nullptr;
            output.on_sent = [this, c, &output](const Entry& entry, bool optional) {
                if (entry.tag.frame_start)
                    sent.push_back({c, entry.tag.frame_number, optional, output.route().vcs});
                for (auto it = sent.rbegin(); it != sent.rend(); ++it)
                    if (it->channel == c) {
                        ++it->packets;
                        break;
                    }
            };
        }
    }

    static Window window(uint64_t tick) { return {tick + kLine, tick + 3 * kLine}; }

    // one frame of kLines line entries from the tick at time t, spread over the given line periods
    void frame(int c, uint16_t number, uint64_t t, uint16_t stamp = 0, int lines = 30) {
        for (int line = 0; line < kLines; ++line) {
            Entry entry;
            entry.tag.has_line = true;
            entry.tag.frame_start = line == 0;
            entry.tag.frame_end = line == kLines - 1;
            entry.tag.frame_number = number;
            entry.tag.stamp = stamp;
            uint64_t tick = t + uint64_t(line * lines / (kLines - 1)) * kLine;
            events.push_back({tick, [this, c, entry, tick] { outputs[size_t(c)]->entry(entry, settings, window(tick)); }});
        }
    }

    // a register write or another event at time t
    void at(uint64_t t, std::function<void()> action) { events.push_back({t, action}); }

    void run() {
        std::stable_sort(events.begin(), events.end(),
                         [](const auto& a, const auto& b) { return a.first < b.first; });
        for (auto& event : events)
            event.second();
        events.clear();
    }

    const Sent* find(int c, uint16_t number) const {
        for (const Sent& frame : sent)
            if (frame.channel == c && frame.number == number)
                return &frame;
        return nullptr;
    }
};

// A frame of channel 0 that takes VC1 while channel 1's frame holds it must
// be dropped whole and counted.
bool swap_dropped(PortBench& bench, std::string& note) {
    bench.frame(1, 7, 0);
    bench.at(400, [&bench] { bench.settings.vc_map = 0xE1; });
    bench.frame(0, 3, 500);
    bench.run();
    const ChannelOutput& output = *bench.outputs[0];
    note = std::to_string(output.vc_drops) + " VC drops, " + std::to_string(output.ends_dropped) +
           " frame ends dropped, frame 3 " + (bench.find(0, 3) ? "sent" : "not sent");
    return !bench.find(0, 3) && output.vc_drops == 1 && output.vc_drops_possible == 1 && output.ends_dropped == 1 &&
           output.frames_dropped == 1 && bench.find(1, 7) && !bench.find(1, 7)->optional;
}

void port_tests() {
    std::printf("port filter\n");

    // VC maps
    {
        PortSettings settings;
        settings.vc_map = 0x1B;
        settings.vc_map_failover = 0x44;
        bool normal = channel_vc(settings, 0) == 3 && channel_vc(settings, 1) == 2 && channel_vc(settings, 3) == 0;
        settings.down[1] = true;
        bool failover = channel_vc(settings, 0) == 0 && channel_vc(settings, 1) == 1 && channel_vc(settings, 2) == 0;
        PortSettings reset;
        bool identity = true;
        for (int c = 0; c < 4; ++c)
            identity = identity && channel_vc(reset, c) == c;
        check("vc_map_channels", normal && failover && identity);
    }

    // distinct VCs: every frame sent whole on its own VC
    {
        PortBench bench;
        bench.settings.vc_map = 0x1B;
        for (int c = 0; c < 4; ++c)
            bench.frame(c, 1, 0);
        bench.run();
        bool all = bench.sent.size() == 4;
        for (const auto& frame : bench.sent)
            all = all && !frame.optional && frame.packets == PortBench::kLines && frame.vcs == 1 << (3 - frame.channel);
        check("vc_distinct_sent", all, std::to_string(bench.sent.size()) + " frames");
    }

    // a swap while channel 1's frame runs drops channel 0's next frame whole
    {
        PortBench bench;
        std::string note;
        bool dropped = swap_dropped(bench, note);
        bench.frame(1, 8, 5000);
        bench.frame(0, 4, 5200);
        bench.run();
        const PortBench::Sent* after = bench.find(0, 4);
        const PortBench::Sent* other = bench.find(1, 8);
        check("vc_swap_dropped", dropped && after && !after->optional && after->vcs == 2 && after->packets == 4 &&
                                     other && other->vcs == 1,
              note);

        PortBench planted(false);
        bool caught = !swap_dropped(planted, note);
        check("vc_swap_dropped_negative", caught, "without the open VC state: " + note);
    }

    // entries taken in either order near the end of the holding frame make the frame optional
    {
        PortBench bench;
        bench.frame(1, 7, 0);
        bench.at(400, [&bench] { bench.settings.vc_map = 0xE1; });
        bench.frame(0, 3, 3050);
        bench.run();
        const PortBench::Sent* frame = bench.find(0, 3);
        const ChannelOutput& output = *bench.outputs[0];
        check("vc_near_end_optional", frame && frame->optional && output.vc_drops == 0 &&
                                          output.vc_drops_possible == 1 && output.ends_dropped == 0 &&
                                          output.ends_dropped_possible == 1,
              std::to_string(output.vc_drops_possible) + " possible VC drops");
    }

    // two channels that take one VC at the same time: either may win
    {
        PortBench bench;
        bench.settings.down[0] = true;
        bench.settings.channel_enable = {{true, true, false, false}};
        bench.settings.vc_map_failover = 0xE0;
        bench.frame(0, 5, 0);
        bench.frame(1, 9, 40);
        bench.run();
        const PortBench::Sent* first = bench.find(0, 5);
        const PortBench::Sent* second = bench.find(1, 9);
        check("vc_same_time_both_optional", first && second && first->optional && second->optional,
              std::to_string(bench.sent.size()) + " frames");
    }

    // the link going down or a byte reset closes the VC
    {
        PortBench bench;
        bench.frame(1, 7, 0);
        bench.at(400, [&bench] { bench.settings.vc_map = 0xE1; });
        bench.at(1200, [&bench] {
            for (auto& output : bench.outputs)
                output->link_down(0, 1200);
        });
        bench.frame(0, 3, 1500);
        bench.run();
        check("vc_closed_by_link_down",
              bench.find(0, 3) && !bench.find(0, 3)->optional && bench.outputs[1]->ends_dropped == 1,
              std::to_string(bench.outputs[1]->ends_dropped) + " frame ends of channel 1 dropped");

        PortBench reset;
        reset.frame(1, 7, 0);
        reset.at(400, [&reset] { reset.settings.vc_map = 0xE1; });
        reset.at(1200, [&reset] {
            for (auto& output : reset.outputs)
                output->reset(1200);
        });
        reset.frame(0, 3, 1500);
        reset.run();
        check("vc_closed_by_byte_reset", reset.find(0, 3) && !reset.find(0, 3)->optional);

        // a dec reset frees the VC, while the entries issued before it still belong to the frame
        PortBench dec;
        dec.frame(1, 7, 0);
        dec.at(400, [&dec] { dec.settings.vc_map = 0xE1; });
        dec.at(1200, [&dec] {
            for (auto& output : dec.outputs)
                output->cut({1200, 1400});
        });
        dec.frame(0, 3, 1500);
        dec.run();
        check("vc_closed_by_dec_reset", dec.find(0, 3) && !dec.find(0, 3)->optional && dec.find(1, 7) &&
                                            dec.find(1, 7)->packets == PortBench::kLines,
              dec.find(1, 7) ? std::to_string(dec.find(1, 7)->packets) + " entries of the cut frame" : "cut frame not sent");
    }

    // the failover map applies while a port is down
    {
        PortBench bench;
        bench.settings.vc_map_failover = 0x1B;
        bench.settings.down[0] = true;
        bench.settings.channel_enable = {{false, false, true, true}};
        bench.frame(2, 1, 0);
        bench.run();
        check("vc_failover_map", bench.find(2, 1) && bench.find(2, 1)->vcs == 2);
    }

    // In balanced failover a channel whose frame is dropped for its VC sends
    // its next frame. Channels 0 and 1 share VC0 and start 187 line periods
    // apart, so their frames clash.
    {
        struct Outcome {
            std::string decisions;
            uint64_t drops = 0;
            int followed = 0;
            int longest = 0;  // frame periods between sent frames of channels 0 and 1
            int fewest = 0;   // frames sent by channel 0 or 1, whichever sent fewer
        };
        constexpr int periods = 100;
        auto run = [](uint8_t failover_map, BalanceFaults faults) {
            PortBench bench(true, true);
            bench.balance = Balance(Balance::kHysteresis, faults);
            bench.settings.down[0] = true;
            bench.settings.vc_map_failover = failover_map;
            std::array<std::array<uint64_t, periods>, 4> drops_after{};
            for (int period = 0; period < periods; ++period)
                for (int c = 0; c < 4; ++c) {
                    uint64_t line = uint64_t(period) * 750 + uint64_t(c) * 187;
                    bench.frame(c, uint16_t(period + 1), line * PortBench::kLine, uint16_t(line % 1500), 700);
                    bench.at((line + 701) * PortBench::kLine, [&bench, &drops_after, c, period] {
                        drops_after[size_t(c)][size_t(period)] = bench.outputs[size_t(c)]->vc_drops;
                    });
                }
            bench.run();

            Outcome outcome;
            outcome.fewest = periods;
            for (int c = 0; c < 4; ++c) {
                int last = -1, count = 0;
                for (int period = 0; period < periods; ++period) {
                    bool sent = bench.find(c, uint16_t(period + 1)) != nullptr;
                    count += sent;
                    if (period < 24)
                        outcome.decisions += sent ? "S" : "-";
                    if (sent && last >= 0 && c < 2)
                        outcome.longest = std::max(outcome.longest, period - last);
                    last = sent ? period : last;
                    uint64_t before = period > 0 ? drops_after[size_t(c)][size_t(period - 1)] : 0;
                    bool dropped = drops_after[size_t(c)][size_t(period)] > before;
                    if (dropped && period + 1 < periods)
                        outcome.followed += bench.find(c, uint16_t(period + 2)) != nullptr ? 1 : -100;
                }
                outcome.decisions += c < 3 ? " " : "";
                outcome.drops += bench.outputs[size_t(c)]->vc_drops;
                if (c < 2)
                    outcome.fewest = std::min(outcome.fewest, count);
            }
            return outcome;
        };
        auto judge = [](const Outcome& clash) {
            return clash.drops >= 2 && clash.followed > 0 && clash.longest <= 3 && clash.fewest >= periods / 3 - 1;
        };
        auto describe = [](const Outcome& outcome) {
            return "first 24 frame periods " + outcome.decisions + ", " + std::to_string(outcome.drops) +
                   " VC drops in " + std::to_string(periods) + ", vc0 and vc1 at least " +
                   std::to_string(outcome.fewest) + " frames each, at most " + std::to_string(outcome.longest) +
                   " frame periods apart";
        };
        Outcome plain = run(0xE4, BalanceFaults());
        Outcome clash = run(0xE0, BalanceFaults());
        BalanceFaults old_rule;
        old_rule.drop_as_sent = true;
        Outcome clash_old = run(0xE0, old_rule);
        check("vc_drop_next_sent", plain.drops == 0 && judge(clash),
              "own VCs " + plain.decisions + "; channels 0 and 1 on VC0 " + describe(clash));
        check("vc_drop_next_sent_negative", !judge(clash_old), "a drop counted as sent: " + describe(clash_old));
}
}

// Frame start entries of one channel model fed by a camera, with the
// timestamps that their payloads carry
struct StampedStart {
    uint64_t tick;
    uint64_t sample;
    uint32_t timestamp;
    uint16_t stamp;
};

std::vector<StampedStart> stamped_starts(ChannelModel& model, ks::Camera& camera, uint64_t samples) {
    std::vector<StampedStart> starts;
    model.on_entry = [&starts](const Entry& entry) {
        if (!entry.tag.frame_start || entry.embedded.size() != size_t(kEmbeddedBytes))
            return;
        const uint8_t* bytes = &entry.embedded[16];
        uint32_t timestamp = uint32_t(bytes[0]) | uint32_t(bytes[1]) << 8 | uint32_t(bytes[2]) << 16 |
                             uint32_t(bytes[3]) << 24;
        starts.push_back({entry.tick, entry.sample, timestamp, entry.tag.stamp});
    };
    for (uint64_t i = 0; i < samples; ++i)
        model.push(camera.next_sample());
    model.on_entry = nullptr;
    return starts;
}

// The timestamp of a frame is the snapshot cycle counted from the dec reset,
// and a dec reset restarts it.
void timestamp_tests() {
    std::printf("timestamp\n");
    ks::CameraSettings settings;
    settings.active_lines = kActive;
    ks::Camera camera(settings, [](long frame, double field_time, int rows) {
        return moving_picture(0, frame, field_time, rows);
    });
    ChannelModel model(0, kActive);
    const uint64_t frame_samples = 2 * kField * 3600;
    model.cycle_offset = 1000000;
    std::vector<StampedStart> starts = stamped_starts(model, camera, 4 * frame_samples);
    uint64_t reset_tick = model.ticks();
    model.reset();
    model.cycle_offset = 2;
    std::vector<StampedStart> more = stamped_starts(model, camera, 4 * frame_samples);
    starts.insert(starts.end(), more.begin(), more.end());

    // entries issued before the reset leave the model after it
    std::vector<StampedStart> before, after;
    for (const StampedStart& start : starts)
        (start.tick < reset_tick ? before : after).push_back(start);

    auto wrong = [](const std::vector<StampedStart>& starts, int64_t offset) {
        int count = 0;
        for (const StampedStart& start : starts) {
            uint64_t cycle = uint64_t(int64_t(start.sample + kSnapshotCycles) + offset);
            count += start.timestamp != uint32_t(cycle) || start.stamp != cycle / kStampCycles % kStampLines;
        }
        return count;
    };
    bool restarted = !after.empty() && after.front().timestamp < frame_samples + kSnapshotCycles + 2;
    check("timestamp_snapshot_cycle",
          before.size() >= 2 && after.size() >= 2 && wrong(before, 1000000) == 0 && wrong(after, 2) == 0 && restarted,
          std::to_string(before.size()) + " frames before the reset, " + std::to_string(after.size()) +
              " after, first after the reset at " + (after.empty() ? "none" : std::to_string(after.front().timestamp)));
    check("timestamp_snapshot_cycle_negative", wrong(before, 1000001) == int(before.size()) && !before.empty(),
          "a count one cycle late is reported in every frame");
}
}  // namespace

int main(int argc, char** argv) {
    if (argc > 1)
        result_file = std::fopen(argv[1], "w");

    // camera present from reset, mid-field
    {
        std::printf("startup\n");
        Bench bench;
        bench.camera.line = 100;
        bench.run(40 * kField);
        const Frame& first = bench.frames.front();
        check("timer_first_frame_flagged", first.number == 1 && first.flag_start && first.start_reason == kNoSignal &&
                                               first.start_tick == 0,
              describe(bench));
        long locked = bench.first_locked();
        check("timer_locks_within_ten_fields", locked >= 0 && locked < 10 * kField,
              "locked at tick " + std::to_string(locked));
        check("timer_frames_paired", bench.errors == 0 && bench.numbers_increase(), describe(bench));
        check("timer_start_gap", bench.longest_start_gap() <= 2 * kField, describe(bench));
        check("timer_one_short_frame", bench.short_frames() <= 1, describe(bench));
        check("timer_relock_pulse", bench.relocks == 1, std::to_string(bench.relocks) + " relocks");

        // live lines alternate blend and copy
        const Frame& last = bench.frames[bench.frames.size() - 2];
        bool alternate = last.lines == 2 * kActive;
        for (int j = 0; alternate && j < last.lines; ++j)
            alternate = last.ops[j] == (j % 2 ? Op::copy : Op::blend);
        check("timer_live_lines", alternate, describe(bench));

        // live frames start on B(m) position 16
        Bench again;
        again.camera.line = 100;
        again.run(30 * kField);
        long phase = (again.frames.back().start_tick + 100) % (2 * kField);
        check("timer_live_phase", phase == kField + 5 + 10 + kDelay,
              "frame start at camera line " + std::to_string(phase));
    }

    // camera lost mid-frame, then back
    {
        std::printf("unplug and replug\n");
        Bench bench;
        bench.run(20 * kField);
        while (bench.timer.frame_position() != 0)
            bench.run(1);
        size_t before = bench.frames.size() - 1;
        bench.run(2);
        bench.camera.present = false;
        bench.run(5 * kField);
        bench.camera.present = true;
        bench.run(20 * kField);
        const Frame& broken = bench.frames[before];
        check("timer_unplug_flag_end", broken.flag_end && broken.end_reason == kNoSignal && broken.lines == 2 * kActive &&
                                           broken.ops[2] != Op::black && broken.ops.back() == Op::black,
              describe(bench));
        check("timer_unplug_nominal_rate", bench.longest_start_gap() <= 2 * kField, describe(bench));
        check("timer_unplug_paired", bench.errors == 0 && bench.numbers_increase(), describe(bench));
        check("timer_replug_relocks", bench.relocks == 2, describe(bench));

        // replug at every phase of the frame slot
        int cuts = 0, bad = 0;
        for (int shift = 0; shift < 2 * kField; ++shift) {
            Bench phase;
            phase.run(20 * kField);
            phase.camera.present = false;
            phase.run(5 * kField);
            phase.camera.present = true;
            phase.camera.line += shift;
            phase.run(14 * kField);
            int cut_here = 0;
            for (const auto& frame : phase.frames)
                cut_here += frame.bare_end && frame.end_reason == kCut && frame.lines < 2 * kActive;
            cuts += cut_here;
            bad += phase.errors != 0 || !phase.numbers_increase() || phase.longest_start_gap() > 2 * kField ||
                   phase.relocks != 2 || cut_here > 1 || phase.states.back() != 2;
        }
        check("timer_replug_every_phase", bad == 0 && cuts > 0,
              std::to_string(cuts) + " cut frames, " + std::to_string(bad) + " bad phases of " +
                  std::to_string(2 * kField));
    }

    // one field with the wrong marker
    {
        std::printf("parity glitch\n");
        Bench bench;
        bench.camera.glitch = {25};
        bench.run(40 * kField);
        check("timer_parity_glitch_paired", bench.errors == 0 && bench.numbers_increase(), describe(bench));

        // one glitched marker costs no frame and no relock while the phase holds
        int flagged_after_lock = 0;
        for (size_t i = 3; i < bench.frames.size(); ++i)
            flagged_after_lock += bench.frames[i].flag_start;
        check("timer_parity_glitch_unflagged", bench.relocks == 1 && flagged_after_lock == 0, describe(bench));
        check("timer_parity_glitch_no_cut", bench.short_frames() <= 1, describe(bench));
    }

    // a lasting change of field order is accepted after three fields
    {
        std::printf("parity re-phase\n");
        Bench bench;
        bench.run(20 * kField);
        bench.camera.swap = true;
        bench.run(30 * kField);
        bool closed = false;
        for (const auto& frame : bench.frames)
            closed |= frame.bare_end && frame.end_reason == kCut;
        check("timer_rephase_closes_frame", closed && bench.errors == 0 && bench.numbers_increase(), describe(bench));
        check("timer_rephase_relocks", bench.relocks == 2 && bench.states.back() == 2, describe(bench));
    }

    // field store not ready
    {
        Bench bench;
        bench.store_ready = false;
        bench.run(6 * kField);
        bool reasons = !bench.frames.empty();
        for (const auto& frame : bench.frames)
            reasons &= frame.flag_start && (frame.start_reason & kStoreNotReady);
        reasons &= bench.frames.front().start_reason == (kNoSignal | kStoreNotReady);
        check("timer_store_not_ready_reason", reasons && bench.relocks == 0 && bench.timer.m() == 65535,
              describe(bench));
        bench.store_ready = true;
        bench.run(20 * kField);
        check("timer_store_ready_locks", bench.relocks == 1, describe(bench));
    }

    // disabled channel sends nothing and keeps numbering from the next sent frame
    {
        Bench bench;
        bench.settings.enable = false;
        bench.run(10 * kField);
        bool none = bench.frames.empty();
        bench.settings.enable = true;
        bench.run(10 * kField);
        check("timer_disabled_channel", none && !bench.frames.empty() && bench.frames.front().number == 1,
              describe(bench));
    }

    // pattern frames have no flags
    {
        Bench bench;
        bench.settings.pattern_enable = true;
        bench.camera.present = false;
        bench.run(10 * kField);
        bool clean = !bench.frames.empty();
        for (const auto& frame : bench.frames)
            clean &= !frame.flag_start && !frame.flag_end && frame.ops.front() == Op::pattern;
        check("timer_pattern_no_camera", clean, describe(bench));
    }

    // frame numbers wrap from 65535 to 1
    {
        Bench bench;
        bench.run(65537L * 2 * kField);
        bool wrapped = bench.frames.size() > 65536 && bench.frames[65535].number == 1 && bench.numbers_increase();
        check("timer_number_wrap", wrapped, std::to_string(bench.frames[65535].number));
    }

    // the sequence rules catch a doubled frame start
    {
        Bench bench;
        Command command;
        command.tag.has_line = true;
        command.tag.frame_start = true;
        bench.take(command);
        bench.take(command);
        check("timer_sequence_check_negative", bench.errors == 1, "doubled frame start counted");
    }

    // embedded snapshot of live frames: locked, bottom field, two fields a frame
    {
        std::printf("embedded snapshot\n");
        Bench bench;
        bench.camera.line = 100;
        bench.run(40 * kField);
        int live = 0, first_live_state = -1, wrong = 0;
        std::string note;
        for (size_t i = 0; i < bench.frames.size(); ++i) {
            const Frame& frame = bench.frames[i];
            bool is_live = !frame.flag_start && frame.lines == 2 * kActive;
            if (!frame.has_embedded)
                ++wrong;
            if (!is_live)
                continue;
            if (live++ == 0) {
                first_live_state = frame.snapshot.state;
                continue;
            }
            uint32_t step = frame.snapshot.field_count - bench.frames[i - 1].snapshot.field_count;
            if (frame.snapshot.state != 2 || !frame.snapshot.bottom || !frame.snapshot.store_ready || step != 2) {
                if (!wrong)
                    note = ", frame " + std::to_string(frame.number) + " state " + std::to_string(frame.snapshot.state) +
                           " fields " + std::to_string(step);
                ++wrong;
            }
        }
        check("embedded_live_snapshot", live >= 5 && first_live_state == 2 && wrong == 0 && bench.errors == 0,
              std::to_string(live) + " live frames, first in state " + std::to_string(first_live_state) + note);

        // a lost camera stops the count and the state falls to no signal
        bench.camera.present = false;
        uint32_t before = bench.timer.field_count();
        size_t from = bench.frames.size();
        bench.run(10 * kField);
        bool still = bench.frames.size() > from + 2;
        for (size_t i = from + 2; i < bench.frames.size(); ++i)
            still &= bench.frames[i].snapshot.field_count == before && bench.frames[i].snapshot.state == 0;
        check("embedded_count_without_camera", still, std::to_string(before) + " fields");
    }

    // the enable is taken at the frame start
    {
        Bench bench;
        bench.camera.line = 100;
        bench.run(10 * kField + 5);
        bench.settings.embedded_enable = false;
        size_t switched = bench.frames.size();
        bench.run(6 * kField);
        bool kept = bench.frames[switched - 1].has_embedded;
        bool off = bench.frames.size() > switched;
        for (size_t i = switched; i < bench.frames.size(); ++i)
            off &= !bench.frames[i].has_embedded;
        check("embedded_enable_at_frame_start", kept && off && bench.errors == 0, describe(bench));
    }

    // payload bytes and the 38-bit tag
    {
        DecoderSnapshot decoder;
        decoder.signal = true;
        decoder.carrier = true;
        decoder.gain = 0x8123;
        decoder.blank = 0x0ABC;
        TimerSnapshot timer;
        timer.bottom = true;
        timer.state = 1;
        timer.store_ready = false;
        timer.field_count = 0x01020304;
        timer.timestamp = 0xA1B2C3D4;
        Tag tag;
        tag.frame_start = true;
        tag.flag_start = true;
        tag.reason = kNoSignal | kStoreNotReady;
        tag.frame_number = 0x1234;
        std::vector<uint8_t> want = {0x02, 0x1D, 0x23, 0x81, 0xBC, 0x0A, 0x04, 0x03, 0x02, 0x01,
                                     0x34, 0x12, 0x03, 0x00, 0x00, 0x00, 0xD4, 0xC3, 0xB2, 0xA1};
        check("embedded_payload_layout", embedded_payload(decoder, timer, tag) == want);
        tag.flag_start = false;
        check("embedded_payload_reason_unflagged", embedded_payload(decoder, timer, tag)[12] == 0);

        tag.has_embedded = true;
        tag.stamp = 0x5A5;
        uint64_t bits = tag.pack();
        Tag back = Tag::unpack(bits);
        check("tag_38_bits", bits >> 26 == (0x5A5u << 1 | 1) && back.stamp == 0x5A5 && back.has_embedded &&
                                 back.frame_number == 0x1234 && back.reason == 3 && (bits & 0x3FFFFFF) == (Tag{tag}.pack() & 0x3FFFFFF),
              std::to_string(bits));
    }

    // blend arithmetic
    {
        Deinterlacer deinterlacer(kActive);
        std::vector<uint8_t> y(kWidth, 100), c(kWidth, 128), moved(kWidth, 100), top(kWidth, 60);
        moved[640] = 200;
        for (int line = 0; line < kActive; ++line) {
            deinterlacer.write_line(0, line, top.data(), c.data());
            deinterlacer.write_line(1, line, y.data(), c.data());
            deinterlacer.write_line(3, line, line == 3 ? moved.data() : y.data(), c.data());
        }
        Command command;
        command.op = Op::blend;
        command.m = 0;
        command.line = 2;
        auto still = deinterlacer.build(command);
        command.line = 6;
        auto moving = deinterlacer.build(command);
        command.bob = true;
        auto bob = deinterlacer.build(command);
        command.op = Op::copy;
        command.line = 7;
        auto copy = deinterlacer.build(command);

        // B(m) 100, B(m - 1) 200 at x 640 of line 3: d = 100, alpha 256 from x 638 to 642
        check("deinterlace_weave_still", still[2 * 100 + 1] == 60 && still[2 * 640 + 1] == 60);
        check("deinterlace_bob_moving", moving[2 * 640 + 1] == 100 && moving[2 * 642 + 1] == 100 &&
                                            moving[2 * 643 + 1] == 60,
              std::to_string(moving[2 * 643 + 1]));
        check("deinterlace_bob_only", bob[2 * 10 + 1] == 100);
        check("deinterlace_copy", copy[2 * 5 + 1] == 100 && copy[2 * 5] == 128);
    }

    // a small motion gives a partial blend: d 10 gives alpha 32
    {
        Deinterlacer deinterlacer(kActive);
        std::vector<uint8_t> c(kWidth, 128), bottom(kWidth, 100), previous(kWidth, 95), top(kWidth, 60);
        for (int line = 0; line < kActive; ++line) {
            deinterlacer.write_line(0, line, top.data(), c.data());
            deinterlacer.write_line(1, line, bottom.data(), c.data());
            deinterlacer.write_line(3, line, previous.data(), c.data());
        }
        Command command;
        command.op = Op::blend;
        command.line = 4;
        auto out = deinterlacer.build(command);
        // (256 * 60 + (100 - 60) * 32 + 128) >> 8 = 65
        check("deinterlace_partial_blend", out[1] == 65, std::to_string(out[1]));
    }

    // test pattern values
    {
        auto bars = pattern_line(0, 0, 1);
        check("pattern_bars", bars[0] == 128 && bars[1] == 180 && bars[4 * 80] == 44 && bars[4 * 80 + 1] == 168 &&
                                  bars[4 * 560 + 3] == 16);
        auto ramp = pattern_line(1, 0, 1);
        check("pattern_ramp", ramp[1] == 16 && ramp[2 * 1279 + 1] == 235);
        auto board = pattern_line(2, 0, 2);
        auto next = pattern_line(2, 0, 3);
        check("pattern_checkerboard", board[1] == 235 && next[1] == 16 && board[2 * 64 + 1] == 16);
    }

    port_tests();
    timestamp_tests();

    std::printf("%d checks, %d failed\n", checks, failures);
    if (result_file)
        std::fclose(result_file);
    return 0;
}
