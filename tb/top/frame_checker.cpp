// Per-channel frame comparison against the system model

#include "frame_checker.h"

#include <algorithm>
#include <cstdio>
#include <cstdlib>

namespace ks {

uint64_t FrameChecker::error_total() const {
    uint64_t total = 0;
    for (const auto& entry : errors_)
        total += entry.second;
    return total;
}

void FrameChecker::count(const std::string& kind, const std::string& detail) {
    if (errors_[kind]++ < 6)
        std::printf("vc%d: %s: %s\n", channel_, kind.c_str(), detail.c_str());
}

bool FrameChecker::in_window(uint64_t from_ps, uint64_t to_ps) const {
    for (const auto& window : windows_)
        if (from_ps <= window.second && to_ps >= window.first)
            return true;
    return false;
}

void FrameChecker::count_in_frame(const std::string& kind, const std::string& detail, bool& failed) {
    count(kind, detail);
    ++errors_in_frames;
    if (!failed)
        ++frames_failed;
    failed = true;
}

void FrameChecker::expect(const sys::Entry& entry, uint64_t time_ps, bool optional) {
    // a model reset leaves the frame in progress without its end
    if (entry.tag.frame_start && !expected_.empty() && !expected_.back().complete) {
        expected_.back().complete = true;
        expected_.back().cut = true;
    }
    if (entry.tag.frame_start || expected_.empty() || expected_.back().complete) {
        if (!entry.tag.frame_start) {
            count("model_sequence", "entry outside a frame");
            return;
        }
        ExpectedFrame frame;
        frame.number = entry.tag.frame_number;
        frame.optional = optional;
        frame.start_tick = entry.tick;
        frame.start_time_ps = time_ps;
        expected_.push_back(std::move(frame));
    }
    ExpectedFrame& frame = expected_.back();
    for (auto& packet : sys::entry_packets(entry))
        frame.packets.push_back(std::move(packet));
    if (entry.tag.frame_end) {
        frame.complete = true;
        match();
    }
}

void FrameChecker::receive(const Packet& packet, uint64_t time_ps) {
    if (packet.data_type == kFrameStart) {
        if (building_) {
            if (in_window(received_start_, time_ps))
                ++frames_cut_by_reset;
            else
                count("frame_start_in_frame", "frame " + std::to_string(packet.word_count));
        }
        building_ = true;
        received_.clear();
        received_start_ = time_ps;
        received_numbers.push_back(packet.word_count);
        received_starts.push_back({time_ps, packet.word_count});
    }
    if (!building_) {
        if (!in_window(time_ps, time_ps))
            count("packet_outside_frame", describe(packet));
        return;
    }
    received_.push_back(packet);
    if (packet.data_type == kFrameEnd) {
        building_ = false;
        ++frames_completed;
        received_frames_.push_back(std::move(received_));
        received_times_.push_back({received_start_, time_ps});
        received_.clear();
        match();
    }
}

// Compare received frames as soon as the model has completed their match
void FrameChecker::match() {
    while (!received_frames_.empty()) {
        uint16_t number = received_frames_.front().front().word_count;

        // frames the port did not send are passed over, and count as missing unless optional
        while (!expected_.empty() && expected_.front().number != number && expected_.front().complete) {
            if (expected_.front().optional || expected_.front().cut ||
                in_window(expected_.front().start_time_ps, received_times_.front().second))
                ++frames_skipped;
            else
                count("missing_frame", "frame " + std::to_string(expected_.front().number) + " before " +
                                           std::to_string(number));
            expected_.pop_front();
        }
        if (expected_.empty() || !expected_.front().complete)
            return;
        auto times = received_times_.front();
        if (expected_.front().cut || in_window(expected_.front().start_time_ps, times.second)) {
            compare_cut_frame(expected_.front(), received_frames_.front());
            expected_.pop_front();
        } else {
            compare_frame(received_frames_.front());
        }
        received_frames_.pop_front();
        received_times_.pop_front();
    }
}

void FrameChecker::compare_frame(const std::vector<Packet>& received) {
    uint16_t number = received.front().word_count;
    ExpectedFrame frame = std::move(expected_.front());
    expected_.pop_front();
    bool failed = false;
    if (frame.packets.size() != received.size()) {
        count_in_frame("packet_count",
                       "frame " + std::to_string(number) + " has " + std::to_string(received.size()) +
                           " packets, expected " + std::to_string(frame.packets.size()),
                       failed);
    }
    size_t size = std::min(frame.packets.size(), received.size());
    for (size_t i = 0; i < size; ++i) {
        const sys::ExpectedPacket& want = frame.packets[i];
        const Packet& got = received[i];
        std::string where = "frame " + std::to_string(number) + " packet " + std::to_string(i);
        if (got.data_type != want.data_type) {
            char text[64];
            std::snprintf(text, sizeof text, " type 0x%02X, expected 0x%02X", got.data_type, want.data_type);
            count_in_frame("packet_type", where + text, failed);
            return;
        }
        if (!got.is_long()) {
            if (got.word_count != want.data)
                count_in_frame("packet_data",
                               where + " data " + std::to_string(got.word_count) + ", expected " +
                                   std::to_string(want.data),
                               failed);
            continue;
        }
        if (want.unpredictable) {
            ++lines_unpredictable;
            continue;
        }
        if (got.data_type == sys::kEmbeddedType) {
            compare_embedded(got, want, where, failed);
            continue;
        }
        ++lines_compared;
        if (got.payload != want.payload) {
            size_t first = 0;
            while (first < got.payload.size() && first < want.payload.size() && got.payload[first] == want.payload[first])
                ++first;
            size_t differ = 0;
            int largest = 0;
            for (size_t b = 0; b < got.payload.size() && b < want.payload.size(); ++b) {
                int step = std::abs(int(got.payload[b]) - int(want.payload[b]));
                differ += step != 0;
                largest = std::max(largest, step);
            }
            char text[160];
            std::snprintf(text, sizeof text, " differs from byte %zu in %zu bytes by up to %d (got %02X %02X %02X %02X, expected %02X %02X %02X %02X)",
                          first, differ, largest, got.payload[first], got.payload[first + 1], got.payload[first + 2],
                          got.payload[first + 3], want.payload[first], want.payload[first + 1], want.payload[first + 2],
                          want.payload[first + 3]);
            count_in_frame("line_data", where + text, failed);
            if (const char* folder = std::getenv("TB_DUMP_MISMATCH")) {
                std::string base = std::string(folder) + "/vc" + std::to_string(channel_) + "_f" +
                                   std::to_string(number) + "_p" + std::to_string(i);
                if (FILE* file = std::fopen((base + "_got.bin").c_str(), "wb")) {
                    std::fwrite(got.payload.data(), 1, got.payload.size(), file);
                    std::fclose(file);
                }
                if (FILE* file = std::fopen((base + "_expected.bin").c_str(), "wb")) {
                    std::fwrite(want.payload.data(), 1, want.payload.size(), file);
                    std::fclose(file);
                }
            }
        }
    }
    if (!failed)
        ++frames_matched;
}

// Payload as the model predicts it. Against a packet of format 0x02 a model
// of the 16-byte layout gives no timestamp, so its format code is taken as
// 0x02 and bytes 16 to 19 stay unpredicted, which fails every comparison.
namespace {

const size_t kTimestampByte = 16;

std::vector<uint8_t> expected_embedded(const std::vector<uint8_t>& model, const std::vector<uint8_t>& got) {
    std::vector<uint8_t> payload = model;
    if (payload.size() == kTimestampByte && payload[0] == 0x01 && got.size() > kTimestampByte && got[0] == 0x02)
        payload[0] = 0x02;
    return payload;
}

}  // namespace

// Report every byte of the payload that differs, with both values
void FrameChecker::compare_embedded(const Packet& got, const sys::ExpectedPacket& want, const std::string& where,
                                    bool& failed) {
    ++embedded_compared;
    std::vector<uint8_t> expected = expected_embedded(want.payload, got.payload);
    if (got.payload == expected)
        return;
    std::string detail = where + " embedded data";
    if (got.payload.size() != expected.size())
        detail += " of " + std::to_string(got.payload.size()) + " bytes";
    for (size_t b = 0; b < got.payload.size() && b < expected.size(); ++b)
        if (got.payload[b] != expected[b]) {
            char text[48];
            std::snprintf(text, sizeof text, ", byte %zu 0x%02X expected 0x%02X", b, got.payload[b], expected[b]);
            detail += text;
        }
    if (expected.size() == kTimestampByte && got.payload.size() > kTimestampByte)
        detail += ", bytes 16 to 19 (timestamp) not predicted by the model";
    count_in_frame("embedded_data", detail, failed);
}

bool FrameChecker::expects_embedded(uint16_t number) const {
    for (const ExpectedFrame& frame : expected_)
        if (frame.number == number) {
            for (const auto& packet : frame.packets)
                if (packet.data_type == sys::kEmbeddedType)
                    return true;
            return false;
        }
    return true;
}

// A frame near a reset: its packets must be the predicted ones in order with
// gaps, and it may end with the reset flag and frame end in place of the rest.
void FrameChecker::compare_cut_frame(const ExpectedFrame& frame, const std::vector<Packet>& received) {
    ++frames_cut_by_reset;
    std::string where = "frame " + std::to_string(frame.number) + " near a reset";
    size_t size = received.size();
    bool reset_end = size >= 3 && received[size - 2].data_type == kGenericShort1 &&
                     received[size - 2].word_count == sys::kReset && received[size - 1].data_type == kFrameEnd;
    if (reset_end)
        size -= 2;

    size_t next = 0;
    for (size_t i = 0; i < size; ++i) {
        const Packet& got = received[i];
        bool last_line = reset_end && i + 1 == size && got.is_long();
        bool found = false;
        while (next < frame.packets.size() && !found) {
            const sys::ExpectedPacket& want = frame.packets[next++];
            if (want.data_type != got.data_type)
                continue;
            if (!got.is_long())
                found = want.data == got.word_count;
            else
                found = last_line || want.unpredictable ||
                        (got.data_type == sys::kEmbeddedType ? expected_embedded(want.payload, got.payload) : want.payload) ==
                            got.payload;
        }
        if (!found) {
            count("cut_frame", where + ": packet " + std::to_string(i) + " " + describe(got) + " not predicted");
            return;
        }
    }
    ++frames_matched;
}

void FrameChecker::finish(uint64_t before_ps) {
    for (const auto& frame : received_frames_)
        count("unexpected_frame", "frame " + std::to_string(frame.front().word_count) + " was never predicted");
    for (const auto& frame : expected_) {
        if (frame.start_time_ps >= before_ps)
            break;
        if (frame.optional || frame.cut || in_window(frame.start_time_ps, frame.start_time_ps))
            ++frames_skipped;
        else
            count("missing_frame", "frame " + std::to_string(frame.number));
    }
}

}  // namespace ks
