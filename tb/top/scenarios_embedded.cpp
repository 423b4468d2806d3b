// Embedded-data packet scenarios

#include <array>
#include <cstdio>
#include <string>
#include <vector>

#include "scenarios.h"

namespace ks {

namespace {

const size_t kPayloadBytes = 20;
const uint8_t kFormat = 0x02;

}  // namespace

void EmbeddedWatch::packet(const Packet& packet, uint64_t time_ps) {
    std::vector<EmbeddedFrame>& list = frames[packet.virtual_channel];
    if (packet.data_type == kFrameStart) {
        EmbeddedFrame frame;
        frame.start_ps = time_ps;
        frame.number = packet.word_count;
        list.push_back(frame);
        return;
    }
    if (list.empty() || list.back().ended)
        return;
    EmbeddedFrame& frame = list.back();
    if (packet.data_type == kEmbeddedData) {
        ++frame.packets;
        frame.misplaced += frame.lines > 0;
        if (frame.packets == 1)
            frame.payload = packet.payload;
    } else if (packet.data_type == kGenericShort1 && frame.lines == 0) {
        // a start generic packet behind the embedded packet puts that one out of place
        frame.start_reason = uint8_t(packet.word_count);
        frame.misplaced += frame.packets > 0;
    } else if (packet.data_type == kYuv422) {
        ++frame.lines;
    } else if (packet.data_type == kFrameEnd) {
        frame.ended = true;
    }
}

std::string embedded_fault(const EmbeddedFrame& frame, bool packet_wanted) {
    std::string head = "frame " + std::to_string(frame.number) + ": ";
    if (!packet_wanted)
        return frame.packets == 0 ? "" : head + std::to_string(frame.packets) + " embedded packets, none wanted";
    if (frame.packets != 1)
        return head + std::to_string(frame.packets) + " embedded packets";
    if (frame.misplaced)
        return head + "embedded packet out of place";
    const std::vector<uint8_t>& bytes = frame.payload;
    if (bytes.size() != kPayloadBytes)
        return head + std::to_string(bytes.size()) + " payload bytes";
    char text[96];
    uint16_t number = uint16_t(bytes[10] | bytes[11] << 8);
    if (bytes[0] != kFormat || (bytes[1] & 0x80)) {
        std::snprintf(text, sizeof text, "format 0x%02X, status 0x%02X", bytes[0], bytes[1]);
        return head + text;
    }
    if (number != frame.number || bytes[12] != frame.start_reason) {
        std::snprintf(text, sizeof text, "number %u, reason 0x%02X, start generic 0x%02X", number, bytes[12],
                      frame.start_reason);
        return head + text;
    }
    if (bytes[13] || bytes[14] || bytes[15])
        return head + "bytes 13 to 15 not zero";
    return "";
}

namespace {

uint32_t field_count(const EmbeddedFrame& frame) {
    const std::vector<uint8_t>& bytes = frame.payload;
    return uint32_t(bytes[6]) | uint32_t(bytes[7]) << 8 | uint32_t(bytes[8]) << 16 | uint32_t(bytes[9]) << 24;
}

uint32_t timestamp(const EmbeddedFrame& frame) {
    const std::vector<uint8_t>& bytes = frame.payload;
    return uint32_t(bytes[16]) | uint32_t(bytes[17]) << 8 | uint32_t(bytes[18]) << 16 | uint32_t(bytes[19]) << 24;
}

bool live(const EmbeddedFrame& frame) {
    return frame.packets == 1 && frame.payload.size() == kPayloadBytes && ((frame.payload[1] >> 4) & 3) == 2 &&
           frame.start_reason == 0;
}

// Two fields from a VS end in every frame period between two live frames
int count_steps_wrong(const std::vector<EmbeddedFrame>& frames, std::string& first) {
    int wrong = 0;
    for (size_t i = 1; i < frames.size(); ++i) {
        const EmbeddedFrame& before = frames[i - 1];
        const EmbeddedFrame& after = frames[i];
        uint16_t step = uint16_t(after.number - before.number);
        if (!live(before) || !live(after) || step == 0 || step > 2)
            continue;
        uint32_t fields = field_count(after) - field_count(before);
        if (fields != 2u * step) {
            if (!wrong)
                first = "frames " + std::to_string(before.number) + " to " + std::to_string(after.number) + " count " +
                        std::to_string(fields) + " fields";
            ++wrong;
        }
    }
    return wrong;
}

// Between two live frames of one channel the timestamp steps by the frame
// slots between them in dec cycles. The tick of a line may come anywhere in a
// window of 300 samples (*Decode chain*, *Latency*), and a camera 100 ppm off
// moves a 46-line slot by 17 samples, so 320 cycles either way are allowed.
const int64_t kTimestampSlack = 320;

int count_timestamps_wrong(const std::vector<EmbeddedFrame>& frames, int64_t slot_cycles, int& pairs,
                           std::string& first) {
    int wrong = 0;
    for (size_t i = 1; i < frames.size(); ++i) {
        const EmbeddedFrame& before = frames[i - 1];
        const EmbeddedFrame& after = frames[i];
        uint16_t step = uint16_t(after.number - before.number);
        if (!live(before) || !live(after) || step == 0 || step > 2)
            continue;
        ++pairs;
        int64_t cycles = int64_t(uint32_t(timestamp(after) - timestamp(before)));
        int64_t off = cycles - int64_t(step) * slot_cycles;
        if (off < -kTimestampSlack || off > kTimestampSlack) {
            if (!wrong)
                first = "frames " + std::to_string(before.number) + " to " + std::to_string(after.number) + " " +
                        std::to_string(cycles) + " cycles apart";
            ++wrong;
        }
    }
    return wrong;
}

// Every frame of channel 1 started while the enable was clear carries no
// packet, and every other frame carries exactly one.
struct Judgement {
    int with = 0, without = 0, faults = 0;
    std::string first;
};

Judgement judge(const std::vector<EmbeddedFrame>& frames, const std::vector<std::pair<uint64_t, uint64_t>>& off,
                uint64_t margin_ps) {
    Judgement result;
    for (const EmbeddedFrame& frame : frames) {
        bool inside = false, near = false;
        for (auto& window : off) {
            inside |= frame.start_ps > window.first + margin_ps && frame.start_ps < window.second;
            near |= frame.start_ps + margin_ps >= window.first && frame.start_ps <= window.first + margin_ps;
            near |= frame.start_ps >= window.second && frame.start_ps <= window.second + margin_ps;
        }
        std::string fault;
        if (inside)
            fault = embedded_fault(frame, false);
        else if (near)
            fault = frame.packets == 0 ? "" : embedded_fault(frame, true);
        else
            fault = embedded_fault(frame, true);
        result.with += frame.packets == 1;
        result.without += frame.packets == 0;
        if (!fault.empty() && frame.ended) {
            if (result.first.empty())
                result.first = ", first " + fault;
            ++result.faults;
        }
    }
    return result;
}

std::string summary(const Judgement& judgement) {
    return std::to_string(judgement.with) + " frames with the packet, " + std::to_string(judgement.without) +
           " without, " + std::to_string(judgement.faults) + " faults" + judgement.first;
}

// The embedded packet switched off on channel 1 for three frame periods while
// the others keep it. The writes land away from every frame start tick, so
// each frame takes the setting of its own tick.
void embedded_off(HarnessConfig config) {
    Harness bench(config);
    EmbeddedWatch watch;
    bench.on_packet = [&watch](int, const Packet& packet, uint64_t time) { watch.packet(packet, time); };
    bench.run_for_us(300);
    uint32_t reset_value = bench.read_register(kEmbeddedEnableRegister);
    bring_up(bench, {0, 1, 2, 3}, 1);
    bench.run_lines(2 * frame_lines(config));

    std::printf("%s: embedded packet off on channel 1\n", config.name.c_str());
    uint64_t off = bench.now();
    bench.write_register(kEmbeddedEnableRegister, 0x0D);
    uint32_t written = bench.read_register(kEmbeddedEnableRegister);
    bench.run_lines(3 * frame_lines(config));

    std::printf("%s: embedded packet on again\n", config.name.c_str());
    uint64_t on = bench.now();
    bench.write_register(kEmbeddedEnableRegister, 0x0F);
    bench.run_lines(2 * frame_lines(config));

    bench.results().check(config.name + "_register", reset_value == 0x0F && written == 0x0D,
                          "EMBEDDED_ENABLE reads " + std::to_string(reset_value) + " after reset and " +
                              std::to_string(written) + " after writing 13");

    // The frame start packet leaves up to three line periods after its tick,
    // and a write lasts about 150 us, so frames that start near a write may go either way.
    uint64_t margin = uint64_t((4 * bench.line_us() + 200) * 1e6);
    std::vector<std::pair<uint64_t, uint64_t>> windows = {{off, on}};
    Judgement vc1 = judge(watch.frames[1], windows, margin);
    bench.results().check(config.name + "_vc1", vc1.faults == 0 && vc1.without >= 2 && vc1.with >= 3,
                          summary(vc1));
    Judgement vc0_as_off = judge(watch.frames[0], windows, margin);
    bench.results().check(config.name + "_vc1_negative", vc0_as_off.faults > 0,
                          "the rule of channel 1 applied to channel 0 finds " + std::to_string(vc0_as_off.faults) +
                              " frames at fault");

    std::string note;
    int faults = 0, frames = 0;
    for (int c : {0, 2, 3}) {
        Judgement judgement = judge(watch.frames[c], {}, margin);
        faults += judgement.faults;
        frames += judgement.with;
        note += "vc" + std::to_string(c) + " " + std::to_string(judgement.with) + " of " +
                std::to_string(watch.frames[c].size()) + judgement.first + ", ";
    }
    bench.results().check(config.name + "_others", faults == 0 && frames >= 18,
                          note + "frames with exactly one packet in place");

    // plant a repeated, a misplaced, a missing packet and a wrong number in copies of channel 2
    int rejected = 0;
    for (int plant = 0; plant < 4; ++plant) {
        std::vector<EmbeddedFrame> copy = watch.frames[2];
        if (copy.size() < 3)
            break;
        EmbeddedFrame& frame = copy[copy.size() / 2];
        if (plant == 0)
            frame.packets = 2;
        else if (plant == 1)
            frame.misplaced = 1;
        else if (plant == 2)
            frame.packets = 0;
        else if (frame.payload.size() == kPayloadBytes)
            frame.payload[10] ^= 0x01;
        rejected += judge(copy, {}, margin).faults > 0;
    }
    bench.results().check(config.name + "_others_negative", rejected == 4,
                          std::to_string(rejected) + " of 4 planted faults rejected (repeated, misplaced, missing, number)");

    std::string first;
    int wrong = 0, steps = 0;
    for (int c = 0; c < 4; ++c) {
        wrong += count_steps_wrong(watch.frames[c], first);
        for (size_t i = 1; i < watch.frames[c].size(); ++i)
            steps += live(watch.frames[c][i - 1]) && live(watch.frames[c][i]);
    }
    bench.results().check(config.name + "_field_count", wrong == 0 && steps >= 10,
                          std::to_string(steps) + " pairs of live frames, " + std::to_string(wrong) +
                              " with a field count step other than two a frame" + (first.empty() ? "" : ", " + first));
    std::vector<EmbeddedFrame> bumped = watch.frames[0];
    for (size_t i = bumped.size() / 2; i < bumped.size(); ++i)
        if (bumped[i].payload.size() == kPayloadBytes)
            ++bumped[i].payload[6];
    std::string ignored;
    bench.results().check(config.name + "_field_count_negative", count_steps_wrong(bumped, ignored) > 0,
                          "one field added to the count from the middle of channel 0 is reported");

    int64_t slot_cycles = int64_t(frame_lines(config)) * 3600;
    int pairs = 0;
    wrong = 0;
    first.clear();
    for (int c = 0; c < 4; ++c)
        wrong += count_timestamps_wrong(watch.frames[c], slot_cycles, pairs, first);
    bench.results().check(config.name + "_timestamp", wrong == 0 && pairs >= 10,
                          std::to_string(pairs) + " pairs of live frames, " + std::to_string(wrong) +
                              " whose timestamps differ by more than " + std::to_string(kTimestampSlack) +
                              " cycles from " + std::to_string(slot_cycles) + " a frame" +
                              (first.empty() ? "" : ", " + first));
    std::vector<EmbeddedFrame> moved = watch.frames[0];
    for (size_t i = moved.size() / 2; i < moved.size(); ++i)
        if (moved[i].payload.size() == kPayloadBytes) {
            uint32_t later = timestamp(moved[i]) + 3600;
            for (int b = 0; b < 4; ++b)
                moved[i].payload[16 + b] = uint8_t(later >> (8 * b));
            break;
        }
    int ignored_pairs = 0;
    bench.results().check(config.name + "_timestamp_negative",
                          count_timestamps_wrong(moved, slot_cycles, ignored_pairs, ignored) > 0,
                          "one frame of channel 0 moved by a line period is reported");
    bench.finish_checks();
}

}  // namespace

const ScenarioTable kEmbeddedScenarios = {
    {"embedded_off", embedded_off},
};

}  // namespace ks
