// Frame checker self-test

#include <cstdio>
#include <string>
#include <vector>

#include "../bfm/result_file.h"
#include "../top/frame_checker.h"

using namespace ks;

namespace {

// Entries of one frame of four lines, flagged if a reason is given
std::vector<sys::Entry> frame_entries(uint16_t number, int reason = -1) {
    std::vector<sys::Entry> entries;
    for (int line = 0; line < 4; ++line) {
        sys::Entry entry;
        entry.tag.has_line = true;
        entry.tag.frame_start = line == 0;
        entry.tag.frame_end = line == 3;
        entry.tag.frame_number = number;
        if (line == 0 && reason >= 0) {
            entry.tag.flag_start = true;
            entry.tag.reason = uint8_t(reason);
        }
        entry.bytes = reason >= 0 ? sys::black_line() : sys::pattern_line(uint8_t(line % 4), line, number);
        entries.push_back(entry);
    }
    return entries;
}

// The same frame with its embedded-data packet
std::vector<sys::Entry> with_embedded(std::vector<sys::Entry> entries) {
    sys::DecoderSnapshot decoder;
    decoder.signal = decoder.line_lock = decoder.carrier = true;
    decoder.gain = 0x8010;
    decoder.blank = 0x0384;
    sys::TimerSnapshot timer;
    timer.bottom = timer.store_ready = true;
    timer.state = 2;
    timer.field_count = 77;
    entries[0].tag.has_embedded = true;
    entries[0].embedded = sys::embedded_payload(decoder, timer, entries[0].tag);
    return entries;
}

std::vector<Packet> packets_of(const std::vector<sys::Entry>& entries) {
    std::vector<Packet> packets;
    for (const auto& entry : entries)
        for (const auto& expected : sys::entry_packets(entry)) {
            Packet packet;
            packet.virtual_channel = 2;
            packet.data_type = expected.data_type;
            packet.word_count = expected.data;
            packet.payload = expected.payload;
            packets.push_back(packet);
        }
    return packets;
}

struct Case {
    FrameChecker checker{2};

    void expect(const std::vector<sys::Entry>& entries, bool optional = false) {
        for (const auto& entry : entries)
            checker.expect(entry, 0, optional);
    }
    void receive(const std::vector<Packet>& packets) {
        for (const auto& packet : packets)
            checker.receive(packet, 0);
    }
    uint64_t count(const std::string& kind) const {
        auto found = checker.errors().find(kind);
        return found == checker.errors().end() ? 0 : found->second;
    }
};

}  // namespace

int main(int argc, char** argv) {
    ResultFile results(argc > 1 ? argv[1] : "");

    {
        Case c;
        c.expect(frame_entries(1, 1));
        c.expect(frame_entries(2));
        c.receive(packets_of(frame_entries(1, 1)));
        c.receive(packets_of(frame_entries(2)));
        c.checker.finish(1);
        results.check("checker_match", c.checker.error_total() == 0 && c.checker.frames_matched == 2,
                      std::to_string(c.checker.lines_compared) + " lines");
    }

    // the receiver may finish a frame before the model has released its end
    {
        Case c;
        auto entries = frame_entries(1);
        c.expect({entries[0], entries[1], entries[2]});
        c.receive(packets_of(entries));
        bool waited = c.checker.frames_matched == 0;
        c.expect({entries[3]});
        results.check("checker_waits_for_model", waited && c.checker.frames_matched == 1 && c.checker.error_total() == 0);
    }

    {
        Case c;
        c.expect(frame_entries(1));
        auto packets = packets_of(frame_entries(1));
        packets[2].payload[700] ^= 1;
        c.receive(packets);
        results.check("checker_line_data_negative", c.count("line_data") == 1);
    }

    {
        Case c;
        c.expect(frame_entries(1));
        c.expect(frame_entries(2));
        c.receive(packets_of(frame_entries(2)));
        results.check("checker_missing_frame_negative", c.count("missing_frame") == 1 && c.checker.frames_matched == 1);
    }

    {
        Case c;
        c.expect(frame_entries(1), true);
        c.expect(frame_entries(2));
        c.receive(packets_of(frame_entries(2)));
        results.check("checker_optional_frame", c.checker.error_total() == 0 && c.checker.frames_skipped == 1);
    }

    {
        Case c;
        c.expect(frame_entries(1));
        c.receive(packets_of(frame_entries(1, 1)));
        results.check("checker_flag_negative", c.checker.error_total() >= 1, "flagged frame against a live one");
    }

    {
        Case c;
        c.expect(frame_entries(1));
        auto packets = packets_of(frame_entries(1));
        packets.erase(packets.begin() + 2);
        c.receive(packets);
        results.check("checker_packet_count_negative", c.count("packet_count") == 1);
    }

    {
        Case c;
        c.expect(frame_entries(1));
        c.expect(frame_entries(2));
        c.receive(packets_of(frame_entries(1)));
        c.checker.finish(1);
        results.check("checker_finish_negative", c.count("missing_frame") == 1);
    }

    {
        Case c;
        auto packets = packets_of(frame_entries(1));
        packets.erase(packets.begin());
        c.receive(packets);
        results.check("checker_outside_frame_negative", c.count("packet_outside_frame") >= 1);
    }

    // embedded-data packets compared byte by byte
    {
        std::printf("embedded-data packets\n");
        Case c;
        auto entries = with_embedded(frame_entries(1));
        c.expect(entries);
        c.receive(packets_of(entries));
        c.checker.finish(1);
        results.check("checker_embedded_match",
                      c.checker.error_total() == 0 && c.checker.embedded_compared == 1 && c.checker.frames_matched == 1 &&
                          c.checker.expects_embedded(1) && packets_of(entries)[1].data_type == kEmbedded8,
                      std::to_string(c.checker.embedded_compared) + " compared");

        Case plain;
        plain.expect(frame_entries(4));
        results.check("checker_embedded_not_expected", !plain.checker.expects_embedded(4) &&
                                                           plain.checker.expects_embedded(5));
    }
    {
        Case c;
        auto entries = with_embedded(frame_entries(1));
        c.expect(entries);
        auto packets = packets_of(entries);
        packets[1].payload[6] ^= 0x01;
        c.receive(packets);
        results.check("checker_embedded_byte_negative", c.count("embedded_data") == 1 && c.checker.error_total() == 1,
                      "field count byte changed");
    }
    {
        Case c;
        auto entries = with_embedded(frame_entries(1));
        c.expect(entries);
        auto packets = packets_of(entries);
        packets.erase(packets.begin() + 1);
        c.receive(packets);
        results.check("checker_embedded_missing_negative", c.count("packet_count") == 1 && c.count("packet_type") == 1);
    }

    // format 0x02 against a model of the 16-byte layout: only the timestamp is unpredicted
    {
        std::printf("embedded-data payload of format 0x02\n");
        auto entries = with_embedded(frame_entries(1));
        std::vector<uint8_t> layout = entries[0].embedded;
        layout.resize(20, 0x00);
        layout[0] = 0x02;
        for (int b = 0; b < 4; ++b)
            layout[16 + b] = uint8_t(0x12345678 >> (8 * b));
        entries[0].embedded = layout;
        auto packets = packets_of(entries);
        Case full;
        full.expect(entries);
        full.receive(packets);
        full.checker.finish(1);
        results.check("checker_embedded_format_2", full.checker.error_total() == 0 && full.checker.embedded_compared == 1,
                      "20 bytes of format 0x02 equal to a model of the same layout");

        Case old;
        auto short_entries = entries;
        short_entries[0].embedded.resize(16);
        short_entries[0].embedded[0] = 0x01;
        old.expect(short_entries);
        old.receive(packets);
        old.checker.finish(1);
        results.check("checker_embedded_format_2_negative", old.count("embedded_data") == 1 && old.checker.error_total() == 1,
                      "a model of the 16-byte layout leaves bytes 16 to 19 unpredicted and the packet is reported");
    }

    // a reset cuts frame 1 after its second line
    {
        Case c;
        c.checker.reset_window(0, 10);
        c.expect(frame_entries(1));
        auto packets = packets_of(frame_entries(1));
        packets.resize(3);
        Packet flag, end;
        flag.virtual_channel = end.virtual_channel = 2;
        flag.data_type = kGenericShort1;
        flag.word_count = sys::kReset;
        end.data_type = kFrameEnd;
        end.word_count = 1;
        packets.push_back(flag);
        packets.push_back(end);
        c.receive(packets);
        results.check("checker_reset_cut", c.checker.error_total() == 0 && c.checker.frames_cut_by_reset == 1);

        Case wrong;
        wrong.checker.reset_window(0, 10);
        wrong.expect(frame_entries(1));
        packets[1].payload[5] ^= 0x40;
        wrong.receive(packets);
        results.check("checker_reset_cut_negative", wrong.count("cut_frame") == 1);
    }

    std::printf("%s\n", results.failed() ? "frame checker self-test failed" : "frame checker self-test passed");
    return 0;
}
