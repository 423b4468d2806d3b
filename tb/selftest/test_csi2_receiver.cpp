// CSI-2 receiver self-test

#include <algorithm>
#include <cstdio>
#include <functional>
#include <string>

#include "../bfm/csi2_receiver.h"
#include "../bfm/result_file.h"
#include "dphy_transmitter.h"

using namespace ks;

namespace {

Packet short_packet(uint8_t channel, uint8_t type, uint16_t data) {
    Packet packet;
    packet.virtual_channel = channel;
    packet.data_type = type;
    packet.word_count = data;
    return packet;
}

Packet line_packet(uint8_t channel, int seed, size_t size = 2560) {
    Packet packet;
    packet.virtual_channel = channel;
    packet.data_type = kYuv422;
    packet.payload.resize(size);
    for (size_t i = 0; i < size; ++i)
        packet.payload[i] = uint8_t(i * 7 + seed * 13 + (i >> 8));
    return packet;
}

struct Bench {
    Csi2Receiver receiver{"rx"};
    DphyTransmitter transmitter{receiver};
    std::vector<Packet> received;

    Bench() {
        receiver.on_packet = [this](const Packet& packet, uint64_t) { received.push_back(packet); };
    }

    void start() {
        transmitter.idle(transmitter.timing().init + 1e6);
        transmitter.start_clock();
    }

    uint64_t errors(const std::string& kind) const {
        auto found = receiver.errors().find(kind);
        return found == receiver.errors().end() ? 0 : found->second;
    }

    std::string summary() const {
        std::string text;
        for (const auto& entry : receiver.errors())
            text += entry.first + "=" + std::to_string(entry.second) + " ";
        return text.empty() ? "no errors" : text;
    }
};

Packet embedded_packet(uint8_t channel, uint16_t number, size_t size = 20) {
    Packet packet;
    packet.virtual_channel = channel;
    packet.data_type = kEmbedded8;
    packet.payload.assign(size, 0);
    packet.payload[0] = 0x02;
    packet.payload[10] = uint8_t(number);
    packet.payload[11] = uint8_t(number >> 8);
    return packet;
}

// A flagged frame of two lines in the order of the output chapter
std::vector<Packet> embedded_frame(uint8_t channel, uint16_t number) {
    return {short_packet(channel, kFrameStart, number), short_packet(channel, kGenericShort1, 0x01),
            embedded_packet(channel, number), line_packet(channel, 1), line_packet(channel, 2),
            short_packet(channel, kFrameEnd, number)};
}

bool same(const Packet& a, const Packet& b) {
    return a.virtual_channel == b.virtual_channel && a.data_type == b.data_type &&
           (a.is_long() ? a.payload == b.payload : a.word_count == b.word_count);
}

// Send one packet with its bytes altered and expect exactly one counter to move.
void corrupted(ResultFile& results, const std::string& name, const std::string& kind,
               std::function<void(std::vector<uint8_t>&)> alter, const Packet& packet) {
    Bench bench;
    bench.start();
    auto bytes = encode_packet(packet);
    alter(bytes);
    bench.transmitter.send_bytes(bytes);
    bool moved = bench.errors(kind) == 1 && bench.receiver.error_total() == 1;
    results.check(name, moved, bench.summary());
}

}  // namespace

int main(int argc, char** argv) {
    ResultFile results(argc > 1 ? argv[1] : "");

    // clean traffic on four channels
    {
        std::printf("clean traffic\n");
        Bench bench;
        bench.transmitter.lane_delay_ui = {0, 3, 1, 5};
        bench.start();
        std::vector<Packet> sent;
        for (uint8_t channel = 0; channel < 4; ++channel) {
            sent.push_back(short_packet(channel, kFrameStart, 1 + channel));
            sent.push_back(short_packet(channel, kGenericShort1, 0x01));
            sent.push_back(embedded_packet(channel, 1 + channel));
            for (int line = 0; line < 3; ++line)
                sent.push_back(line_packet(channel, line));
            sent.push_back(short_packet(channel, kFrameEnd, 1 + channel));
        }
        for (const auto& packet : sent)
            bench.transmitter.send({packet});
        bool equal = bench.received.size() == sent.size();
        for (size_t i = 0; equal && i < sent.size(); ++i)
            equal = same(bench.received[i], sent[i]);
        results.check("csi2_clean_traffic", equal && bench.receiver.error_total() == 0,
                      std::to_string(bench.received.size()) + " of " + std::to_string(sent.size()) +
                          " packets, " + bench.summary());
        results.check("csi2_clock_start", bench.receiver.clock_starts() == 1,
                      std::to_string(bench.receiver.clock_starts()) + " clock starts");
    }

    // two packets in one burst
    {
        Bench bench;
        bench.start();
        bench.transmitter.send({short_packet(2, kFrameStart, 7), line_packet(2, 9)});
        bool equal = bench.received.size() == 2 && bench.receiver.error_total() == 0;
        results.check("csi2_two_packets_one_burst", equal, bench.summary());
    }

    // counters seen to move on bad input
    Packet line = line_packet(1, 4);
    Packet start = short_packet(1, kFrameStart, 3);
    corrupted(results, "csi2_crc_counter", "crc", [](auto& bytes) { bytes[100] ^= 0x10; }, line);
    corrupted(results, "csi2_crc_counter_footer", "crc", [](auto& bytes) { bytes.back() ^= 0x80; }, line);
    corrupted(results, "csi2_ecc_corrected_counter", "ecc_corrected", [](auto& bytes) { bytes[1] ^= 0x04; }, line);
    corrupted(results, "csi2_ecc_parity_corrected", "ecc_corrected", [](auto& bytes) { bytes[3] ^= 0x02; }, start);
    corrupted(results, "csi2_ecc_uncorrectable_counter", "ecc_uncorrectable",
              [](auto& bytes) { bytes[0] ^= 0x21; }, start);
    corrupted(results, "csi2_data_type_counter", "data_type",
              [](auto& bytes) {
                  bytes[0] = (bytes[0] & 0xC0) | 0x0C;
                  uint32_t header = bytes[0] | bytes[1] << 8 | bytes[2] << 16;
                  bytes[3] = header_ecc(header);
              },
              start);
    corrupted(results, "csi2_word_count_counter", "word_count", [](auto&) {}, line_packet(0, 1, 2400));
    corrupted(results, "csi2_lane_length_counter", "lane_length", [](auto& bytes) { bytes.push_back(0x5A); }, start);
    corrupted(results, "csi2_truncated_counter", "truncated", [](auto& bytes) { bytes.resize(bytes.size() - 9); }, line);

    // embedded-data packet in its place, then each fault of its placement
    {
        std::printf("embedded-data packets\n");
        Bench bench;
        bench.start();
        for (uint8_t channel = 0; channel < 4; ++channel)
            for (const Packet& packet : embedded_frame(channel, 5))
                bench.transmitter.send({packet});
        results.check("csi2_embedded_clean", bench.received.size() == 24 && bench.receiver.error_total() == 0,
                      std::to_string(bench.received.size()) + " packets, " + bench.summary());
    }
    auto planted = [&](const std::string& name, const std::string& kind, std::vector<Packet> frame,
                       bool wanted = true) {
        Bench bench;
        bench.receiver.embedded_expected = [wanted](int, uint16_t) { return wanted; };
        bench.start();
        for (const Packet& packet : frame)
            bench.transmitter.send({packet});
        bool moved = bench.errors(kind) == 1 && bench.receiver.error_total() == 1;
        results.check(name, moved, bench.summary());
    };
    {
        auto frame = embedded_frame(3, 9);
        frame.erase(frame.begin() + 2);
        planted("csi2_embedded_missing_counter", "embedded_missing", frame);
    }
    {
        auto frame = embedded_frame(3, 9);
        frame.insert(frame.begin() + 2, embedded_packet(3, 9));
        planted("csi2_embedded_repeated_counter", "embedded_repeated", frame);
    }
    {
        auto frame = embedded_frame(3, 9);
        std::swap(frame[2], frame[3]);
        planted("csi2_embedded_after_line_counter", "embedded_misplaced", frame);
    }
    {
        auto frame = embedded_frame(3, 9);
        std::swap(frame[1], frame[2]);
        planted("csi2_embedded_before_generic_counter", "embedded_misplaced", frame);
    }
    {
        auto frame = embedded_frame(3, 9);
        frame.push_back(embedded_packet(3, 9));
        planted("csi2_embedded_outside_frame_counter", "embedded_misplaced", frame);
    }
    planted("csi2_embedded_unexpected_counter", "embedded_unexpected", embedded_frame(3, 9), false);
    {
        auto frame = embedded_frame(3, 9);
        frame.erase(frame.begin() + 2);
        Bench bench;
        bench.receiver.embedded_expected = [](int, uint16_t) { return false; };
        bench.start();
        for (const Packet& packet : frame)
            bench.transmitter.send({packet});
        results.check("csi2_embedded_not_wanted_clean", bench.receiver.error_total() == 0, bench.summary());
    }
    {
        auto frame = embedded_frame(3, 9);
        frame[2] = embedded_packet(3, 9, 12);
        planted("csi2_embedded_word_count_counter", "word_count", frame);
    }

    // a single corrected header is still delivered
    {
        Bench bench;
        bench.start();
        auto bytes = encode_packet(line);
        bytes[2] ^= 0x01;
        bench.transmitter.send_bytes(bytes);
        results.check("csi2_ecc_corrected_delivered", bench.received.size() == 1 && same(bench.received[0], line),
                      bench.summary());
    }

    // D-PHY timing
    {
        Bench bench;
        bench.transmitter.timing().hs_zero = 40e3;
        bench.start();
        bench.transmitter.send({start});
        results.check("csi2_hs_zero_too_short", bench.errors("timing_hs_prepare_zero") >= 1, bench.summary());
    }
    {
        Bench bench;
        bench.transmitter.timing().hs_trail = 20e3;
        bench.start();
        bench.transmitter.send({start});
        results.check("csi2_hs_trail_too_short", bench.errors("timing_hs_trail") >= 1, bench.summary());
    }
    {
        Bench bench;
        bench.transmitter.timing().hs_trail = 150e3;
        bench.start();
        bench.transmitter.send({start});
        results.check("csi2_hs_trail_too_long", bench.errors("timing_hs_trail_max") >= 1, bench.summary());
    }
    {
        Bench bench;
        bench.start();
        bench.transmitter.send({start});
        bench.transmitter.stop_clock();
        results.check("csi2_clk_post_too_short", bench.errors("timing_clk_post") == 1, bench.summary());
    }
    {
        Bench bench;
        bench.start();
        bench.transmitter.send({start});
        bench.transmitter.idle(200e3);
        bench.transmitter.stop_clock();
        bench.transmitter.idle(200e6);
        bench.transmitter.start_clock();
        bench.transmitter.send({start});
        results.check("csi2_clock_stop_and_restart",
                      bench.receiver.error_total() == 0 && bench.receiver.clock_starts() == 2 && bench.received.size() == 2,
                      bench.summary());
    }
    {
        Bench bench;
        bench.transmitter.timing().lpx = 30e3;
        bench.start();
        bench.transmitter.send({start});
        results.check("csi2_lpx_too_short", bench.errors("timing_lpx") >= 1 && bench.errors("timing_clk_lpx") == 1,
                      bench.summary());
    }
    {
        Bench bench;
        bench.transmitter.timing().clk_zero = 100e3;
        bench.start();
        results.check("csi2_clk_zero_too_short", bench.errors("timing_clk_prepare_zero") == 1, bench.summary());
    }
    {
        Bench bench;
        bench.transmitter.idle(20e6);
        bench.transmitter.start_clock();
        results.check("csi2_init_too_short", bench.errors("timing_init") == 1, bench.summary());
    }
    {
        Bench bench;
        bench.start();
        bench.transmitter.timing().hs_exit = 40e3;
        bench.transmitter.send({start});
        bench.transmitter.send({start});
        results.check("csi2_hs_exit_too_short", bench.errors("timing_hs_exit") >= 1, bench.summary());
    }

    // a trail that does not invert the last bit shifts the lane end
    {
        Bench bench;
        bench.transmitter.invert_trail = false;
        bench.start();
        bench.transmitter.send({short_packet(0, kFrameEnd, 0x0100)});
        results.check("csi2_trail_counter", bench.errors("lane_trail") >= 1, bench.summary());
    }

    // lanes further apart than a byte
    {
        Bench bench;
        bench.transmitter.lane_delay_ui = {0, 0, 12, 0};
        bench.start();
        bench.transmitter.send({start});
        results.check("csi2_lane_skew_counter", bench.errors("lane_skew") == 1, bench.summary());
    }

    // a burst before the clock lane has made its HS entry is not received
    {
        Bench bench;
        bench.transmitter.idle(200e6);
        bench.transmitter.send({start});
        bool ignored = bench.errors("burst_without_clock") == 1 && bench.received.empty();
        bench.transmitter.start_clock();
        bench.transmitter.send({start});
        results.check("csi2_no_clock_no_packet", ignored && bench.received.size() == 1, bench.summary());
    }

    std::printf("%s\n", results.failed() ? "csi2 receiver self-test failed" : "csi2 receiver self-test passed");
    return 0;
}
