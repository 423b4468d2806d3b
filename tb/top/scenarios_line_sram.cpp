// Line SRAM entries cut by a dec reset

#include <algorithm>
#include <cstdio>
#include <string>
#include <vector>

#include "Vtb_top.h"
#include "scenarios.h"

namespace ks {

namespace {

const size_t kLineBytes = 2560;
const size_t kSnapshotBytes = 20;
const uint8_t kSnapshotFormat = 0x02;
const uint16_t kResetReason = 0x04;
const uint8_t kBlack[4] = {0x80, 0x10, 0x80, 0x10};
const double kDecHz = 81e6;
const double kLinePs = 3600 / kDecHz * 1e12;
const double kHoldUs = 10;

// 75 % bars in BT.709 coding: Y, Cb, Cr
const uint8_t kBars[8][3] = {{180, 128, 128}, {168, 44, 136}, {145, 147, 44}, {133, 63, 52},
                             {63, 193, 204},  {51, 109, 212}, {28, 212, 120}, {16, 128, 128}};

// Every line of a colour bar (kind 0) or flat grey (kind 3) frame
std::vector<uint8_t> pattern_line(int kind) {
    std::vector<uint8_t> line;
    for (int x = 0; x < 1280; x += 2) {
        uint8_t y = 128, cb = 128, cr = 128;
        if (kind == 0) {
            y = kBars[x / 160][0];
            cb = kBars[x / 160][1];
            cr = kBars[x / 160][2];
        }
        line.insert(line.end(), {cb, y, cr, y});
    }
    return line;
}

bool black_word(const std::vector<uint8_t>& bytes, size_t word) {
    return std::equal(kBlack, kBlack + 4, bytes.begin() + 4 * word);
}

uint32_t little_endian(const std::vector<uint8_t>& bytes, size_t at) {
    return uint32_t(bytes[at]) | uint32_t(bytes[at + 1]) << 8 | uint32_t(bytes[at + 2]) << 16 |
           uint32_t(bytes[at + 3]) << 24;
}

std::string hex_bytes(const std::vector<uint8_t>& bytes, size_t from, size_t count) {
    std::string text;
    char item[4];
    for (size_t i = from; i < from + count && i < bytes.size(); ++i) {
        std::snprintf(item, sizeof item, "%02x", bytes[i]);
        text += (text.empty() ? "" : " ") + std::string(item);
    }
    return text;
}

// HS burst of data lane 0 of port A, from the HS request to LP-11
struct Burst {
    uint64_t from_ps = 0;
    uint64_t to_ps = 0;
};

struct Seen {
    uint64_t time_ps = 0;
    Burst burst;
    Packet packet;
};

struct Frame {
    uint16_t number = 0;
    bool ended = false;
    std::vector<Seen> packets;
    uint64_t start_ps() const { return packets.front().burst.from_ps; }
    uint64_t end_ps() const { return packets.back().time_ps; }
};

// Port A traffic with the burst of every packet, and the edges of rst_dec
class Watch {
  public:
    explicit Watch(Harness& bench) : bench_(bench) {
        // The receiver gives each packet at the end of its burst, before the
        // step's sample below sees the lane back in LP-11.
        bench.on_packet = [this](int port, const Packet& packet, uint64_t time) {
            if (port == 0)
                packets.push_back({time, {burst_from_, time}, packet});
        };
        bench.on_step = [this] { sample(); };
    }

    std::vector<Seen> packets;
    std::vector<uint64_t> resets, releases;

    std::vector<Frame> frames(int vc) const {
        std::vector<Frame> list;
        bool open = false;
        for (const Seen& seen : packets) {
            if (seen.packet.virtual_channel != vc)
                continue;
            if (seen.packet.data_type == kFrameStart) {
                list.push_back(Frame());
                list.back().number = seen.packet.word_count;
                open = true;
            }
            if (!open)
                continue;
            list.back().packets.push_back(seen);
            if (seen.packet.data_type == kFrameEnd) {
                list.back().ended = true;
                open = false;
            }
        }
        return list;
    }

  private:
    void sample() {
        Vtb_top& top = bench_.top();
        bool idle = (top.csi_a_lp_p & 1) && (top.csi_a_lp_n & 1);
        if (!idle && !in_burst_)
            burst_from_ = bench_.now();
        in_burst_ = !idle;
        bool reset = top.probe_rst_dec;
        if (reset != reset_) {
            (reset ? resets : releases).push_back(bench_.now());
            reset_ = reset;
        }
    }

    Harness& bench_;
    bool in_burst_ = false;
    bool reset_ = true;
    uint64_t burst_from_ = 0;
};

// One dec reset aimed into a burst of channel 0
struct Cut {
    std::string aim;  // the burst or gap that rst_dec should rise in
    std::string landed;
    double into_us = 0;  // rst_dec rise after the start of the aimed burst
    bool late = false;   // the write could not start in time
    uint64_t stop_ps = 0;
    uint64_t reset_ps = 0;
    uint64_t release_ps = 0;
};

// Aims, frame timing and settings of one scenario
class Cutter {
  public:
    Cutter(Harness& bench, Watch& watch, const HarnessConfig& config)
        : bench_(bench), watch_(watch), name_(config.name), frame_ps_(frame_lines(config) * kLinePs) {}

    // Measure one write transfer of a byte from its start to its stop, and
    // from its stop to the commit strobe
    void write_measured(uint16_t address, uint8_t value) {
        uint64_t start = bench_.now();
        bool done = false;
        bench_.write_async(address, {value}, [&done](const I2cTransfer&) { done = true; });
        while (!done)
            bench_.run_for_us(1);
        const Harness::Commit& commit = bench_.commits().back();
        write_ps_ = commit.stop_ps - start;
        commit_ps_ = commit.commit_ps - commit.stop_ps;
        std::printf("%s: a one-byte write takes %.3f us to its stop, commit %.0f ns later\n", name_.c_str(),
                    write_ps_ * 1e-6, commit_ps_ * 1e-3);
    }

    // Burst start of a packet of channel 0's frame f after the last dec
    // release, from its place in the frame that `seen` belongs to. Frames
    // without a camera run on the flywheel, so they keep their phase to the
    // release.
    uint64_t predict(const Seen& seen, int frame) const {
        uint64_t seen_release = 0;
        for (uint64_t release : watch_.releases)
            if (release < seen.time_ps)
                seen_release = release;
        double phase = double(seen.burst.from_ps - seen_release);
        while (phase >= frame_ps_)
            phase -= frame_ps_;
        return watch_.releases.back() + uint64_t(phase + (frame - 1) * frame_ps_);
    }

    // Hold dec in reset for 10 us with rst_dec rising `into_us` after `burst_ps`
    Cut cut(const std::string& aim, uint64_t burst_ps, double into_us) {
        Cut cut;
        cut.aim = aim;
        uint64_t rise = burst_ps + uint64_t(into_us * 1e6);
        uint64_t start = rise - commit_ps_ - write_ps_;
        cut.late = bench_.now() > start;
        if (!cut.late)
            bench_.run_until(start);
        std::printf("%s: dec reset aimed %.2f us after a burst start, into %s\n", name_.c_str(), into_us, aim.c_str());
        bench_.soft_reset(reg::kDec, [&] { bench_.run_for_us(kHoldUs); }, true);
        const std::vector<Harness::Commit>& commits = bench_.commits();
        cut.stop_ps = commits.size() >= 2 ? commits[commits.size() - 2].stop_ps : 0;
        cut.reset_ps = watch_.resets.back();
        cut.release_ps = watch_.releases.back();
        cuts.push_back(cut);
        return cut;
    }

    std::vector<Cut> cuts;
    double frame_ps() const { return frame_ps_; }

  private:
    Harness& bench_;
    Watch& watch_;
    std::string name_;
    double frame_ps_;
    uint64_t write_ps_ = 0;
    uint64_t commit_ps_ = 0;
};

// What a channel must send, from the specification
struct Expected {
    int pattern_kind = 0;
    bool embedded = false;
    int lines = 0;
};

// Snapshot of a pattern frame without a camera: no lock, timer state 0 (no
// signal), gain 32768, clamp 896, no field counted, no reason bits. The store
// ready bit may be clear in the first frame after a dec reset, because
// store_ready stays low until the crossings are released. The parity bit is
// left to the comparison between frames.
std::string snapshot_fault(const std::vector<uint8_t>& bytes, uint16_t number, bool first) {
    if (bytes.size() != kSnapshotBytes)
        return std::to_string(bytes.size()) + " payload bytes";
    std::string fault;
    char text[96];
    if (bytes[0] != kSnapshotFormat) {
        std::snprintf(text, sizeof text, "format 0x%02x; ", bytes[0]);
        fault += text;
    }
    if ((bytes[1] & 0xB7) != 0 || (!first && !(bytes[1] & 0x40))) {
        std::snprintf(text, sizeof text, "lock state 0x%02x; ", bytes[1]);
        fault += text;
    }
    uint32_t gain = bytes[2] | bytes[3] << 8, clamp = bytes[4] | bytes[5] << 8;
    if (gain != 32768 || clamp != 896) {
        std::snprintf(text, sizeof text, "gain %u, clamp %u; ", gain, clamp);
        fault += text;
    }
    if (little_endian(bytes, 6) != 0)
        fault += "field count " + std::to_string(little_endian(bytes, 6)) + "; ";
    uint16_t carried = uint16_t(bytes[10] | bytes[11] << 8);
    if (carried != number || bytes[12] || bytes[13] || bytes[14] || bytes[15]) {
        std::snprintf(text, sizeof text, "number %u in frame %u, reason 0x%02x; ", carried, number, bytes[12]);
        fault += text;
    }
    return fault.empty() ? "" : fault + "payload " + hex_bytes(bytes, 0, kSnapshotBytes);
}

// A whole frame: frame start, the embedded-data packet if enabled, every line
// of the pattern, the frame end, and nothing else
std::string whole_fault(const Frame& frame, const Expected& expected, bool first) {
    std::string head = "frame " + std::to_string(frame.number) + ": ";
    const std::vector<uint8_t> line = pattern_line(expected.pattern_kind);
    size_t at = 1;
    if (!frame.ended)
        return head + "no frame end";
    if (expected.embedded) {
        if (frame.packets.size() < 2 || frame.packets[1].packet.data_type != kEmbedded8)
            return head + "no embedded-data packet after the frame start";
        std::string fault = snapshot_fault(frame.packets[1].packet.payload, frame.number, first);
        if (!fault.empty())
            return head + fault;
        ++at;
    }
    int lines = 0;
    for (; at + 1 < frame.packets.size(); ++at) {
        const Packet& packet = frame.packets[at].packet;
        if (packet.data_type != kYuv422)
            return head + describe(packet) + " in place of line " + std::to_string(lines);
        if (packet.payload != line) {
            size_t byte = 0;
            while (byte < line.size() && byte < packet.payload.size() && packet.payload[byte] == line[byte])
                ++byte;
            return head + "line " + std::to_string(lines) + " differs from byte " + std::to_string(byte) + ": " +
                   hex_bytes(packet.payload, byte & ~size_t(3), 12);
        }
        ++lines;
    }
    if (lines != expected.lines)
        return head + std::to_string(lines) + " lines";
    if (frame.packets.back().packet.word_count != frame.number)
        return head + "frame end " + std::to_string(frame.packets.back().packet.word_count);
    return "";
}

// The frame in progress when the crossing dropped. Its packets come as in a
// whole frame until the drop. From there the rest of the entry in progress
// may be black, a word at a time and black to its end, and no other entry
// follows. Then a generic short packet with reason 0x04 and the frame end.
std::string cut_fault(const Frame& frame, const Expected& expected, uint64_t reset_ps, int& black_words) {
    std::string head = "frame " + std::to_string(frame.number) + ": ";
    const std::vector<uint8_t> line = pattern_line(expected.pattern_kind);
    size_t count = frame.packets.size();
    black_words = 0;
    if (!frame.ended || count < 3)
        return head + "no frame end";
    const Packet& reason = frame.packets[count - 2].packet;
    if (reason.data_type != kGenericShort1 || reason.word_count != kResetReason)
        return head + describe(reason) + " before the frame end, not reason 0x04";
    if (frame.packets.back().packet.word_count != frame.number)
        return head + "frame end " + std::to_string(frame.packets.back().packet.word_count);
    bool black = false;
    int lines = 0, lines_after = 0;
    for (size_t at = 1; at + 2 < count; ++at) {
        const Seen& seen = frame.packets[at];
        const Packet& packet = seen.packet;
        std::vector<uint8_t> want;
        if (packet.data_type == kEmbedded8 && expected.embedded && at == 1 && !lines) {
            want = packet.payload;
            if (want.size() == kSnapshotBytes) {
                // Compare only the bytes the snapshot rules fix, so that a
                // black word shows where it replaced one.
                for (size_t byte = 0; byte < 16; ++byte)
                    want[byte] = 0;
                want[0] = kSnapshotFormat;
                want[1] = packet.payload[1] & 0x48;
                want[2] = 0x00, want[3] = 0x80, want[4] = 0x80, want[5] = 0x03;
                want[10] = uint8_t(frame.number), want[11] = uint8_t(frame.number >> 8);
            }
        } else if (packet.data_type == kYuv422) {
            want = line;
            ++lines;
            lines_after += seen.burst.from_ps > reset_ps;
        } else {
            return head + describe(packet) + " inside the frame";
        }
        if (packet.payload.size() != want.size())
            return head + describe(packet) + " of the wrong length";
        for (size_t word = 0; word < want.size() / 4; ++word) {
            bool same = std::equal(want.begin() + 4 * word, want.begin() + 4 * word + 4, packet.payload.begin() + 4 * word);
            if (same && !black)
                continue;
            if (!black_word(packet.payload, word))
                return head + (black ? "a word after a black word in " : "wrong word in ") + describe(packet) +
                       ", word " + std::to_string(word) + ": " + hex_bytes(packet.payload, 4 * word, 8);
            if (!black && seen.time_ps < reset_ps)
                return head + "black word in " + describe(packet) + ", sent before the reset";
            black = true;
            ++black_words;
        }
    }
    if (lines_after > 1 || lines > expected.lines)
        return head + std::to_string(lines_after) + " lines begun after the reset, " + std::to_string(lines) + " in all";
    return "";
}

// Place of rst_dec's rise among channel 0's bursts of the cut frame
std::string landed(const Frame& frame, uint64_t reset_ps, double& into_us) {
    int line = 0;
    bool long_after = false;
    const Seen* before = nullptr;
    for (const Seen& seen : frame.packets) {
        std::string name = seen.packet.data_type == kFrameStart  ? "the frame start burst"
                           : seen.packet.data_type == kEmbedded8 ? "the embedded-data burst"
                                                                 : "line " + std::to_string(line) + "'s burst";
        if (reset_ps >= seen.burst.from_ps && reset_ps <= seen.burst.to_ps) {
            into_us = (reset_ps - seen.burst.from_ps) * 1e-6;
            return name;
        }
        long_after |= seen.packet.is_long() && seen.burst.from_ps > reset_ps;
        if (seen.burst.to_ps < reset_ps)
            before = &seen;
        line += seen.packet.data_type == kYuv422;
    }
    into_us = before ? (reset_ps - before->burst.to_ps) * 1e-6 : 0;
    return long_after ? "a gap inside an entry" : "between entries";
}

// Judge every frame of one channel on port A
struct Judgement {
    int first = 0, whole = 0, cut = 0, black_words = 0;
    std::vector<std::string> first_faults, whole_faults, cut_faults;
};

Judgement judge(const Watch& watch, int vc, const Expected& expected, double frame_ps, bool planted_black = false,
                bool planted_cut = false, bool planted_line = false) {
    Judgement result;
    std::vector<Frame> frames = watch.frames(vc);
    const std::vector<uint64_t>& resets = watch.resets;
    const std::vector<uint64_t>& releases = watch.releases;
    uint32_t last_stamp = 0;
    uint16_t last_number = 0;
    uint64_t last_start = 0;
    int last_parity = -1;
    for (size_t i = 0; i < frames.size(); ++i) {
        Frame& frame = frames[i];
        if (!frame.ended)
            continue;

        // Place the frame against the dec resets. A frame that starts between
        // a reset and its release comes from an entry released before the
        // drop, so that reset cuts it too.
        uint64_t cut_by = 0, released = 0;
        for (size_t r = 0; r < resets.size(); ++r) {
            uint64_t end = r + 1 < releases.size() ? releases[r + 1] : UINT64_MAX;
            if (frame.start_ps() < end && frame.end_ps() > resets[r])
                cut_by = resets[r];
        }
        for (uint64_t release : releases)
            if (release < frame.start_ps())
                released = release;
        bool first = released > 0 && (i == 0 || frames[i - 1].start_ps() < released) && released > releases.front();
        std::string tag = "vc" + std::to_string(vc) + " ";

        // plant the bug's signature, a wrong last word or one changed pixel for the negative line
        if (planted_black && first && frame.packets.size() > 2)
            std::copy(kBlack, kBlack + 4, frame.packets[1].packet.payload.begin() + 4);
        if (planted_cut && cut_by && result.cut == 0 && frame.packets.size() > 3) {
            std::vector<uint8_t>& payload = frame.packets[frame.packets.size() - 3].packet.payload;
            payload[payload.size() - 4] ^= 0x01;
        }

        // A first frame that the next reset cut is judged by the rules of
        // both kinds, so that words sent before that reset are still its own.
        if (cut_by) {
            int black = 0;
            std::string fault = cut_fault(frame, expected, cut_by, black);
            result.black_words += black;
            ++result.cut;
            result.first += first;
            if (!fault.empty())
                result.cut_faults.push_back(tag + fault);
            if (!fault.empty() && first)
                result.first_faults.push_back(tag + fault);
            last_number = 0;
            continue;
        }
        if (planted_line && !first && frame.packets.size() > 3)
            frame.packets[frame.packets.size() - 2].packet.payload[100] ^= 0x04;

        std::string fault = whole_fault(frame, expected, first);
        if (fault.empty() && first && frame.number != 1)
            fault = "frame " + std::to_string(frame.number) + " is the first after the release";
        if (fault.empty() && !first && last_number && frame.number != uint16_t(last_number + 1))
            fault = "frame " + std::to_string(frame.number) + " follows frame " + std::to_string(last_number);

        // The timestamp counts dec cycles from the release and steps by the
        // frame slot between flywheel frames.
        if (fault.empty() && expected.embedded) {
            const std::vector<uint8_t>& bytes = frame.packets[1].packet.payload;
            uint32_t stamp = little_endian(bytes, 16);
            int parity = (bytes[1] >> 3) & 1;
            uint64_t bound = uint64_t((frame.start_ps() - released) * 1e-12 * kDecHz);
            uint32_t slot = uint32_t(frame_ps * 1e-12 * kDecHz + 0.5);
            char text[120];
            if (first && stamp > bound) {
                std::snprintf(text, sizeof text, "frame %u: timestamp %u, its start packet %llu cycles after the release",
                              frame.number, stamp, (unsigned long long)bound);
                fault = text;
            } else if (!first && last_number && last_start &&
                       stamp - last_stamp != uint32_t(frame.number - last_number) * slot) {
                std::snprintf(text, sizeof text, "frame %u: timestamp %u cycles after frame %u's, slot %u", frame.number,
                              stamp - last_stamp, last_number, slot);
                fault = text;
            } else if (last_parity >= 0 && parity != last_parity) {
                fault = "frame " + std::to_string(frame.number) + ": parity bit " + std::to_string(parity);
            }
            last_stamp = stamp;
            last_parity = parity;
        }
        if (first) {
            ++result.first;
            if (!fault.empty())
                result.first_faults.push_back(tag + fault);
        } else {
            ++result.whole;
            if (!fault.empty())
                result.whole_faults.push_back(tag + fault);
        }
        last_number = frame.number;
        last_start = frame.start_ps();
    }
    return result;
}

std::string first_of(const std::vector<std::string>& faults) {
    return faults.empty() ? "" : ", first " + faults.front();
}

// Cuts, then frame checks of channels 0 and 1 against the specification and
// against the system model
void report(Harness& bench, const HarnessConfig& config, Watch& watch, Cutter& cutter,
            const std::vector<Expected>& expected) {
    const std::string& name = config.name;
    ResultFile& results = bench.results();

    // where each dec reset rose
    bool aims = true;
    std::string note;
    std::vector<Frame> frames = watch.frames(0);
    for (Cut& cut : cutter.cuts) {
        const Frame* cut_frame = nullptr;
        for (const Frame& frame : frames)
            if (frame.start_ps() < cut.reset_ps && frame.ended && frame.end_ps() > cut.reset_ps)
                cut_frame = &frame;
        cut.landed = cut_frame ? landed(*cut_frame, cut.reset_ps, cut.into_us) : "no frame of channel 0";
        bool hit = !cut.late && cut.landed == cut.aim;
        aims &= hit;
        char text[200];
        std::snprintf(text, sizeof text, "%s%s %.2f us %s (stop %.2f us before), frame %u", note.empty() ? "" : "; ",
                      cut.landed.c_str(), cut.into_us,
                      cut.landed == "between entries" ? "after the last burst" : "into it",
                      (cut.reset_ps - cut.stop_ps) * 1e-6, cut_frame ? cut_frame->number : 0);
        note += text;
        std::printf("%s: dec reset at %.3f us in %s, %.3f us into it, aimed at %s%s\n", name.c_str(),
                    cut.reset_ps * 1e-6, cut.landed.c_str(), cut.into_us, cut.aim.c_str(), cut.late ? ", late" : "");
    }
    results.check(name + "_aims", aims && !cutter.cuts.empty(),
                  std::to_string(cutter.cuts.size()) + " dec resets, rst_dec rose in " + note);

    int first = 0, whole = 0, cut = 0, black = 0;
    std::vector<std::string> first_faults, whole_faults, cut_faults;
    for (int vc = 0; vc < 2; ++vc) {
        Judgement judgement = judge(watch, vc, expected[vc], cutter.frame_ps());
        first += judgement.first;
        whole += judgement.whole;
        cut += judgement.cut;
        black += judgement.black_words;
        for (auto* list : {&first_faults, &whole_faults, &cut_faults}) {
            const std::vector<std::string>& from = list == &first_faults   ? judgement.first_faults
                                                   : list == &whole_faults ? judgement.whole_faults
                                                                           : judgement.cut_faults;
            list->insert(list->end(), from.begin(), from.end());
        }
    }
    int cuts = int(cutter.cuts.size());
    results.check(name + "_first_frames", first == 2 * cuts && first_faults.empty(),
                  std::to_string(first) + " first frames after a release on VC 0 and 1, " +
                      std::to_string(first_faults.size()) + " at fault" + first_of(first_faults));
    results.check(name + "_cut_frames", cut == 2 * cuts && cut_faults.empty(),
                  std::to_string(cut) + " frames in progress at a drop, " + std::to_string(black) +
                      " black words in them, " + std::to_string(cut_faults.size()) + " at fault" +
                      first_of(cut_faults));
    results.check(name + "_later_frames", whole >= 2 && whole_faults.empty(),
                  std::to_string(whole) + " other whole frames, " + std::to_string(whole_faults.size()) +
                      " at fault" + first_of(whole_faults));

    // the same rules on copies with planted faults
    Judgement planted_black = judge(watch, 0, expected[0], cutter.frame_ps(), true);
    Judgement planted_cut = judge(watch, 0, expected[0], cutter.frame_ps(), false, true);
    Judgement planted_line = judge(watch, 0, expected[0], cutter.frame_ps(), false, false, true);
    results.check(name + "_negative",
                  planted_black.first_faults.size() == size_t(planted_black.first) && planted_black.first > 0 &&
                      !planted_cut.cut_faults.empty() && !planted_line.whole_faults.empty(),
                  "word 1 made black in " + std::to_string(planted_black.first_faults.size()) + " of " +
                      std::to_string(planted_black.first) + " first frames of VC 0 is rejected, " +
                      std::to_string(planted_cut.cut_faults.size()) + " cut frame with its last word changed, " +
                      std::to_string(planted_line.whole_faults.size()) + " later frames with a pixel changed");

    // receiver and model
    uint64_t errors = 0;
    std::string kinds;
    for (const auto& entry : bench.receiver(0).errors()) {
        errors += entry.second;
        kinds += " " + entry.first + "=" + std::to_string(entry.second);
    }
    results.check(name + "_port_a_counters", errors == 0,
                  std::to_string(bench.receiver(0).packets()) + " packets in " +
                      std::to_string(bench.receiver(0).bursts()) + " bursts" + kinds);
    uint64_t settle = bench.now() - uint64_t(cutter.frame_ps());
    for (int c = 0; c < 2; ++c) {
        FrameChecker& checker = bench.checker(c);
        checker.finish(settle);
        std::string listed;
        for (const auto& entry : checker.errors())
            listed += " " + entry.first + "=" + std::to_string(entry.second);
        results.check(name + "_vc" + std::to_string(c) + "_model", checker.error_total() == 0,
                      std::to_string(checker.frames_matched) + " frames, " + std::to_string(checker.lines_compared) +
                          " lines and " + std::to_string(checker.embedded_compared) +
                          " embedded packets matched against the system model" + listed);
    }
    std::printf("%s: finished at %.3f ms\n", name.c_str(), bench.now() * 1e-9);
}

// Wait for the first packet of channel 0 that matches
const Seen* wait_for(Harness& bench, Watch& watch, uint64_t after_ps, uint8_t type, int line = -1) {
    for (int lines = 0; lines < 600; ++lines) {
        int count = 0;
        for (const Seen& seen : watch.packets) {
            if (seen.packet.virtual_channel != 0 || seen.time_ps < after_ps)
                continue;
            if (seen.packet.data_type == kFrameStart)
                count = 0;
            if (seen.packet.data_type != type)
                continue;
            if (line < 0 || count++ == line)
                return &seen;
        }
        bench.run_lines(0.25);
    }
    return nullptr;
}

// Pattern on every channel and no camera, port A on
void start(Harness& bench, Cutter& cutter, uint8_t kinds, uint8_t embedded) {
    bench.run_for_us(300);
    bench.write_register(reg::kPatternEnable, 0x0F00 | kinds, 2);
    if (embedded != 0x0F)
        bench.write_register(reg::kEmbeddedEnable, embedded);
    cutter.write_measured(reg::kPortEnable, 0x01);
}

// Dec resets into the start entry of channel 0, which carries the
// embedded-data packet, then into line 0 and between entries. A reset that
// cuts the snapshot words of a first frame would hide that frame's own
// snapshot, so the first two resets fall on frames that are not the first
// after a release, and each later one falls after the snapshot has been sent.
void dec_cut_embedded(HarnessConfig config) {
    for (bool& present : config.present)
        present = false;
    Harness bench(config);
    Watch watch(bench);
    Cutter cutter(bench, watch, config);
    start(bench, cutter, 0x00, 0x0F);

    const Seen* start_packet = wait_for(bench, watch, 0, kFrameStart);
    if (!start_packet) {
        bench.results().check(config.name + "_aims", false, "no frame start of channel 0 on port A");
        return;
    }
    Seen reference = *start_packet;
    std::printf("%s: frame start of channel 0 at %.3f us\n", config.name.c_str(), reference.burst.from_ps * 1e-6);
    const std::string frame_start = "the frame start burst", embedded = "the embedded-data burst",
                      line_zero = "line 0's burst", between = "between entries";

    // offsets from the start of the frame start burst
    cutter.cut(frame_start, cutter.predict(reference, 3), 0.2);
    cutter.cut(embedded, cutter.predict(reference, 2), 0.8);
    cutter.cut(line_zero, cutter.predict(reference, 1), 3.0);
    cutter.cut(line_zero, cutter.predict(reference, 1), 9.8);
    cutter.cut(between, cutter.predict(reference, 1), 25.0);

    // the last first frame and the whole frame after it
    std::printf("%s: frames after the last reset\n", config.name.c_str());
    if (!wait_for(bench, watch, watch.releases.back() + uint64_t(cutter.frame_ps()), kFrameEnd))
        std::printf("%s: no frame end after the last reset\n", config.name.c_str());
    bench.run_lines(1);
    report(bench, config, watch, cutter, {{0, true, 2 * config.active_lines}, {0, true, 2 * config.active_lines}});
}

// Dec resets while a line burst of channel 0 is on the lanes, at its start,
// middle and end, and once between entries. Each later reset falls on line 1
// of the first frame after the one before, when line 0 has been sent whole.
void dec_cut_line(HarnessConfig config) {
    for (bool& present : config.present)
        present = false;
    Harness bench(config);
    Watch watch(bench);
    Cutter cutter(bench, watch, config);
    start(bench, cutter, 0x0C, 0x00);

    const Seen* line_one = wait_for(bench, watch, 0, kYuv422, 1);
    if (!line_one) {
        bench.results().check(config.name + "_aims", false, "no line 1 of channel 0 on port A");
        return;
    }
    Seen reference = *line_one;
    std::printf("%s: line 1 of channel 0 at %.3f us\n", config.name.c_str(), reference.burst.from_ps * 1e-6);
    uint64_t line_six = cutter.predict(reference, 2) + uint64_t(5 * kLinePs);

    // offsets from the start of the line burst
    cutter.cut("line 6's burst", line_six, 0.5);
    cutter.cut("line 1's burst", cutter.predict(reference, 1), 4.5);
    cutter.cut("line 1's burst", cutter.predict(reference, 1), 8.6);
    cutter.cut("between entries", cutter.predict(reference, 1), 22.0);

    std::printf("%s: frames after the last reset\n", config.name.c_str());
    if (!wait_for(bench, watch, watch.releases.back() + uint64_t(cutter.frame_ps()), kFrameEnd))
        std::printf("%s: no frame end after the last reset\n", config.name.c_str());
    bench.run_lines(1);
    report(bench, config, watch, cutter, {{0, false, 2 * config.active_lines}, {3, false, 2 * config.active_lines}});
}

}  // namespace

const ScenarioTable kLineSramScenarios = {
    {"dec_cut_embedded", dec_cut_embedded},
    {"dec_cut_line", dec_cut_line},
};

}  // namespace ks
