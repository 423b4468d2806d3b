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

void FrameChecker::expect(const sys::Entry& entry, uint64_t time_ps, bool optional, sys::ChannelOutput::Route route) {
    // a model reset leaves the frame in progress without its end
    if (entry.tag.frame_start && !expected_.empty() && !expected_.back().complete) {
        expected_.back().complete = true;
        expected_.back().cut = true;
        expected_.back().end_time_ps = time_ps;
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
        frame.route = route;
        expected_.push_back(std::move(frame));
    }
    ExpectedFrame& frame = expected_.back();
    for (auto& packet : sys::entry_packets(entry))
        frame.packets.push_back(std::move(packet));
    if (entry.tag.frame_end) {
        frame.complete = true;
        frame.end_time_ps = time_ps;
        match();
    }
}

void FrameChecker::receive(const Packet& packet, uint64_t time_ps, int port) {
    if (packet.data_type == kFrameStart) {
        if (building_) {
            if (in_window(received_.start_ps, time_ps))
                ++frames_cut_by_reset;
            else
                count("frame_start_in_frame", "frame " + std::to_string(packet.word_count));
        }
        building_ = true;
        received_ = ReceivedFrame();
        received_.start_ps = time_ps;
        received_.port = port;
        received_.vc = packet.virtual_channel;
        received_numbers.push_back(packet.word_count);
        received_starts.push_back({time_ps, packet.word_count});
    }
    if (!building_) {
        if (!in_window(time_ps, time_ps))
            count("packet_outside_frame", describe(packet));
        return;
    }
    received_.packets.push_back(packet);
    if (packet.data_type == kFrameEnd) {
        building_ = false;
        ++frames_completed;
        received_.end_ps = time_ps;
        received_frames_.push_back(std::move(received_));
        received_ = ReceivedFrame();
        match();
    }
}

void FrameChecker::link_down(int port, uint64_t time_ps) {
    link_downs_.push_back({port, time_ps});
    if (!building_ || (received_.port >= 0 && received_.port != port))
        return;
    building_ = false;
    received_.end_ps = time_ps;
    received_.cut_by_link = true;
    received_frames_.push_back(std::move(received_));
    received_ = ReceivedFrame();
    match();
}

// A link down on one of the frame's ports from a little before its start to
// a little after its end may have cut it or dropped it whole.
bool FrameChecker::link_cut(const ExpectedFrame& frame) const {
    uint64_t from = frame.start_time_ps > link_margin_ps ? frame.start_time_ps - link_margin_ps : 0;
    uint64_t to = frame.end_time_ps == UINT64_MAX ? UINT64_MAX : frame.end_time_ps + link_margin_ps;
    for (const auto& down : link_downs_)
        if (((frame.route.ports >> down.first) & 1) && down.second >= from && down.second <= to)
            return true;
    return false;
}

// Compare received frames as soon as the model has completed their match
void FrameChecker::match() {
    while (!received_frames_.empty()) {
        const ReceivedFrame& received = received_frames_.front();
        uint16_t number = received.packets.front().word_count;

        // frames the port did not send are passed over, and count as missing unless optional
        while (!expected_.empty() && expected_.front().number != number && expected_.front().complete) {
            const ExpectedFrame& frame = expected_.front();
            if (frame.optional || frame.cut || in_window(frame.start_time_ps, received.end_ps) || link_cut(frame))
                ++frames_skipped;
            else
                count("missing_frame", "frame " + std::to_string(frame.number) + " before " + std::to_string(number));
            expected_.pop_front();
        }
        if (expected_.empty() || !expected_.front().complete)
            return;
        if (expected_.front().cut || received.cut_by_link || in_window(expected_.front().start_time_ps, received.end_ps))
            compare_cut_frame(expected_.front(), received);
        else
            compare_frame(received);
        expected_.pop_front();
        received_frames_.pop_front();
    }
}

// The port and VC of a received frame must be one that the model allows.
void FrameChecker::compare_route(const ExpectedFrame& frame, const ReceivedFrame& received, bool& failed) {
    bool port = received.port < 0 || ((frame.route.ports >> received.port) & 1);
    if (port && ((frame.route.vcs >> received.vc) & 1))
        return;
    char text[120];
    std::snprintf(text, sizeof text, "frame %u on port %c VC %d, expected ports 0x%X and VCs 0x%X", frame.number,
                  received.port < 0 ? '?' : 'A' + received.port, received.vc, frame.route.ports, frame.route.vcs);
    count_in_frame("frame_route", text, failed);
}

void FrameChecker::compare_frame(const ReceivedFrame& frame_received) {
    const std::vector<Packet>& received = frame_received.packets;
    uint16_t number = received.front().word_count;
    const ExpectedFrame& frame = expected_.front();
    bool failed = false;
    compare_route(frame, frame_received, failed);
    if (frame.packets.size() != received.size()) {
        count_in_frame("packet_count",
                       "frame " + std::to_string(number) + " has " + std::to_string(received.size()) +
                           " packets, expected " + std::to_string(frame.packets.size()),
                       failed);
    }
    size_t size = std::min(frame.packets.size(), received.size());
    int line = 0;
    for (size_t i = 0; i < size; ++i) {
        const sys::ExpectedPacket& want = frame.packets[i];
        const Packet& got = received[i];
        if (on_line && got.is_long() && got.data_type == want.data_type && got.data_type != sys::kEmbeddedType)
            on_line(frame_received.start_ps, line++, want, got);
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

// Report every byte of the payload that differs, with both values
void FrameChecker::compare_embedded(const Packet& got, const sys::ExpectedPacket& want, const std::string& where,
                                    bool& failed) {
    ++embedded_compared;
    if (got.payload == want.payload)
        return;
    std::string detail = where + " embedded data";
    if (got.payload.size() != want.payload.size())
        detail += " of " + std::to_string(got.payload.size()) + " bytes";
    for (size_t b = 0; b < got.payload.size() && b < want.payload.size(); ++b)
        if (got.payload[b] != want.payload[b]) {
            char text[48];
            std::snprintf(text, sizeof text, ", byte %zu 0x%02X expected 0x%02X", b, got.payload[b], want.payload[b]);
            detail += text;
        }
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

namespace {

// Predicted words up to some word and black words from there to the end,
// as the rest of a line SRAM entry in progress when the crossing dropped
bool black_after_drop(const std::vector<uint8_t>& got, const std::vector<uint8_t>& want) {
    static const uint8_t kBlack[4] = {0x80, 0x10, 0x80, 0x10};
    if (got.size() != want.size() || got.size() % 4)
        return false;
    size_t word = 0;
    while (word < got.size() / 4 && std::equal(got.begin() + 4 * word, got.begin() + 4 * word + 4, want.begin() + 4 * word))
        ++word;
    for (; word < got.size() / 4; ++word)
        if (!std::equal(kBlack, kBlack + 4, got.begin() + 4 * word))
            return false;
    return true;
}

}  // namespace

// A frame near a reset: its packets must be the predicted ones in order with
// gaps, and it may end with the reset flag and frame end in place of the rest.
// A frame that a link down cut ends anywhere.
void FrameChecker::compare_cut_frame(const ExpectedFrame& frame, const ReceivedFrame& frame_received) {
    const std::vector<Packet>& received = frame_received.packets;
    bool failed = false;
    compare_route(frame, frame_received, failed);
    if (failed)
        return;
    if (frame_received.cut_by_link && !frame.cut && !in_window(frame.start_time_ps, frame_received.end_ps))
        ++frames_cut_by_link;
    else
        ++frames_cut_by_reset;
    std::string where = "frame " + std::to_string(frame.number) + (frame_received.cut_by_link ? " cut by a link down" : " near a reset");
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
                found = last_line || want.unpredictable || want.payload == got.payload ||
                        (reset_end && black_after_drop(got.payload, want.payload));
        }
        if (!found) {
            count("cut_frame", where + ": packet " + std::to_string(i) + " " + describe(got) + " not predicted");
            return;
        }
    }
    ++frames_matched;
}

void FrameChecker::finish(uint64_t before_ps) {
    // a frame cut by the last link down may still be waiting for its prediction
    for (const auto& frame : received_frames_)
        if (!frame.cut_by_link || frame.start_ps < before_ps)
            count("unexpected_frame", "frame " + std::to_string(frame.packets.front().word_count) +
                                          " was never predicted");
    for (const auto& frame : expected_) {
        if (frame.start_time_ps >= before_ps)
            break;
        if (frame.optional || frame.cut || in_window(frame.start_time_ps, frame.start_time_ps) || link_cut(frame))
            ++frames_skipped;
        else
            count("missing_frame", "frame " + std::to_string(frame.number));
    }
}

}  // namespace ks
