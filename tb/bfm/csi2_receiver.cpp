// CSI-2 port receiver

#include "csi2_receiver.h"

#include <algorithm>
#include <cstdio>

namespace ks {

namespace {

enum LpCode { kLp00 = 0, kLp01 = 1, kLp10 = 2, kLp11 = 3 };

const char* kLaneName[4] = {"data0", "data1", "data2", "data3"};

bool allowed_type(uint8_t type) {
    return type == kFrameStart || type == kFrameEnd || type == kGenericShort1 || type == kEmbedded8 ||
           type == kYuv422;
}

}  // namespace

Csi2Receiver::Csi2Receiver(std::string name, DphyLimits limits)
    : name_(std::move(name)), limits_(limits) {}

uint64_t Csi2Receiver::error_total() const {
    uint64_t total = 0;
    for (const auto& entry : errors_)
        total += entry.second;
    return total;
}

void Csi2Receiver::count(const std::string& kind, uint64_t time_ps) {
    if (on_error)
        on_error(kind, time_ps);
    if (errors_[kind]++ < 4)
        std::printf("%s: %s at %.3f us\n", name_.c_str(), kind.c_str(), time_ps * 1e-6);
}

void Csi2Receiver::check_minimum(const std::string& kind, double value, double limit,
                                 uint64_t time_ps) {
    auto found = timing_min_.find(kind);
    if (found == timing_min_.end() || value < found->second)
        timing_min_[kind] = value;
    if (value < limit) {
        if (on_error)
            on_error("timing_" + kind, time_ps);
        if (errors_["timing_" + kind]++ < 4)
            std::printf("%s: %s %.1f ns below %.1f ns at %.3f us\n", name_.c_str(), kind.c_str(),
                        value * 1e-3, limit * 1e-3, time_ps * 1e-6);
    }
}

void Csi2Receiver::check_maximum(const std::string& kind, double value, double limit,
                                 uint64_t time_ps) {
    auto found = timing_max_.find(kind);
    if (found == timing_max_.end() || value > found->second)
        timing_max_[kind] = value;
    if (value > limit) {
        if (on_error)
            on_error("timing_" + kind + "_max", time_ps);
        if (errors_["timing_" + kind + "_max"]++ < 4)
            std::printf("%s: %s %.1f ns above %.1f ns at %.3f us\n", name_.c_str(), kind.c_str(),
                        value * 1e-3, limit * 1e-3, time_ps * 1e-6);
    }
}

void Csi2Receiver::observe(uint64_t time_ps, const DphyPins& pins) {
    if (first_) {
        first_ = false;
        for (int lane = 0; lane < 5; ++lane) {
            lp_code_[lane] = pins.lp_p[lane] * 2 + pins.lp_n[lane];
            lp_since_[lane] = time_ps;
        }
        clock_level_ = pins.clock_hs;
        for (auto& lane : lanes_)
            lane.stop_since = time_ps;
        return;
    }

    // apply LP changes before sampling, so a lane that leaves HS takes no bit from that edge
    for (int lane = 0; lane < 5; ++lane) {
        int code = pins.lp_p[lane] * 2 + pins.lp_n[lane];
        if (code == lp_code_[lane])
            continue;
        if (lane == 0)
            clock_lp_change(time_ps, code);
        else
            data_lp_change(lane - 1, time_ps, code);
        lp_code_[lane] = code;
        lp_since_[lane] = time_ps;
    }

    if (pins.clock_hs != clock_level_) {
        clock_level_ = pins.clock_hs;
        if (clock_state_ == kClockPrepare && clock_level_) {
            check_minimum("clk_prepare_zero", double(time_ps - clock_since_),
                          limits_.clk_prepare_zero, time_ps);
            clock_state_ = kClockHs;
            clock_hs_start_ = time_ps;
            clock_pre_checked_ = false;
            last_edge_ = time_ps;
            ++clock_starts_;
            if (on_clock_start)
                on_clock_start(time_ps);
        } else if (clock_state_ == kClockHs) {
            double period = double(time_ps - last_edge_);
            if (period > 0.5 * ui_ps_ && period < 2.0 * ui_ps_)
                ui_ps_ += (period - ui_ps_) / 64.0;
            last_edge_ = time_ps;
            sample(time_ps, pins);
        }
    }

    if (burst_open_ &&
        std::all_of(lanes_.begin(), lanes_.end(), [](const Lane& lane) { return lane.state == kLaneStop; }))
        merge_burst(time_ps);
}

void Csi2Receiver::clock_lp_change(uint64_t time_ps, int code) {
    uint64_t held = time_ps - lp_since_[0];
    switch (clock_state_) {
    case kClockIdle:
        if (code == kLp01) {
            check_minimum("init", double(held), limits_.init, time_ps);
            clock_state_ = kClockRequest;
        } else if (code != kLp11) {
            count("clock_sequence", time_ps);
        }
        break;
    case kClockRequest:
        if (code == kLp00) {
            check_minimum("clk_lpx", double(held), limits_.lpx, time_ps);
            clock_state_ = kClockPrepare;
            clock_since_ = time_ps;
        } else {
            count("clock_sequence", time_ps);
            clock_state_ = kClockIdle;
        }
        break;
    case kClockPrepare:
        count("clock_sequence", time_ps);
        clock_state_ = kClockIdle;
        break;
    case kClockHs:
        if (code == kLp11) {
            check_minimum("clk_trail", double(time_ps - last_edge_), limits_.clk_trail, time_ps);

            // the clock runs on after the last burst, from the end of its trail
            if (last_burst_end_ > clock_hs_start_)
                check_minimum("clk_post", double(last_edge_) - double(last_burst_end_),
                              limits_.clk_post + limits_.clk_post_ui * ui_ps_, time_ps);
            for (auto& lane : lanes_)
                if (lane.state != kLaneStop) {
                    count("clock_stopped_in_burst", time_ps);
                    break;
                }
        } else {
            count("clock_sequence", time_ps);
        }
        clock_state_ = kClockIdle;
        break;
    }
}

void Csi2Receiver::data_lp_change(int index, uint64_t time_ps, int code) {
    Lane& lane = lanes_[index];
    std::string prefix = kLaneName[index];
    uint64_t held = time_ps - lp_since_[index + 1];
    switch (lane.state) {
    case kLaneStop:
        if (code != kLp01) {
            count("data_sequence", time_ps);
            break;
        }
        check_minimum("hs_exit", double(held), limits_.hs_exit, time_ps);
        lane.clocked = clock_state_ == kClockHs;
        if (!lane.clocked && !burst_open_)
            count("burst_without_clock", time_ps);
        if (!clock_pre_checked_ && clock_state_ == kClockHs) {
            check_minimum("clk_pre", double(time_ps - clock_hs_start_),
                          limits_.clk_pre_ui * ui_ps_, time_ps);
            clock_pre_checked_ = true;
        }
        lane.state = kLaneRequest;
        burst_open_ = true;
        break;
    case kLaneRequest:
        if (code == kLp00) {
            check_minimum("lpx", double(held), limits_.lpx, time_ps);
            lane.state = kLaneSearch;
            lane.state_since = time_ps;
            lane.shift = 0;
            lane.searched = 0;
            lane.bits.clear();
            lane.bit_times.clear();
        } else {
            count("data_sequence", time_ps);
            lane.state = kLaneStop;
        }
        break;
    case kLaneSearch:
        if (code != kLp11)
            count("data_sequence", time_ps);
        else if (lane.clocked)
            count("no_sync", time_ps);
        lane.bytes.clear();
        lane.state = kLaneStop;
        break;
    case kLaneData:
        if (code != kLp11)
            count("data_sequence", time_ps);
        finish_lane(index, time_ps);
        lane.state = kLaneStop;
        break;
    }
}

void Csi2Receiver::sample(uint64_t time_ps, const DphyPins& pins) {
    for (int index = 0; index < 4; ++index) {
        Lane& lane = lanes_[index];
        bool bit = pins.data_hs[index];
        if (lane.state == kLaneSearch) {
            lane.shift = uint8_t((lane.shift >> 1) | (bit << 7));
            lane.bit_times.push_back(time_ps);
            ++lane.searched;
            if (lane.searched >= 8 && lane.shift == 0xB8) {
                uint64_t first_bit = lane.bit_times[lane.bit_times.size() - 8];
                double settle = double(first_bit - lane.state_since) - 0.5 * ui_ps_;
                check_minimum("hs_prepare_zero", settle,
                              limits_.hs_prepare_zero + limits_.hs_prepare_zero_ui * ui_ps_,
                              time_ps);
                lane.state = kLaneData;
                lane.sync_time = first_bit;
                lane.bits.clear();
                lane.bit_times.clear();
            } else if (lane.bit_times.size() > 64) {
                lane.bit_times.erase(lane.bit_times.begin(), lane.bit_times.begin() + 32);
            }
        } else if (lane.state == kLaneData) {
            lane.bits.push_back(bit);
            lane.bit_times.push_back(time_ps);
        }
    }
}

void Csi2Receiver::finish_lane(int index, uint64_t time_ps) {
    Lane& lane = lanes_[index];
    lane.bytes.clear();
    if (lane.bits.empty()) {
        count("lane_trail", time_ps);
        return;
    }

    // the trail repeats the complement of the last data bit up to LP-11
    uint8_t trail = lane.bits.back();
    size_t end = lane.bits.size();
    while (end > 0 && lane.bits[end - 1] == trail)
        --end;
    if (end < lane.bits.size()) {
        double trail_time = double(time_ps - lane.bit_times[end]) + 0.5 * ui_ps_;
        double limit = std::max(limits_.hs_trail_min_ui * ui_ps_,
                                limits_.hs_trail + limits_.hs_trail_ui * ui_ps_);
        check_minimum("hs_trail", trail_time, limit, time_ps);
        check_maximum("hs_trail", trail_time, limits_.hs_trail_max + limits_.hs_trail_max_ui * ui_ps_, time_ps);
    }
    last_burst_end_ = std::max(last_burst_end_, time_ps);
    if (end % 8 != 0)
        count("lane_trail", time_ps);

    for (size_t bit = 0; bit + 8 <= end; bit += 8) {
        uint8_t value = 0;
        for (int i = 0; i < 8; ++i)
            value |= lane.bits[bit + i] << i;
        lane.bytes.push_back(value);
    }
}

void Csi2Receiver::merge_burst(uint64_t time_ps) {
    burst_open_ = false;
    ++bursts_;

    // check lane skew against the earliest sync
    uint64_t first_sync = UINT64_MAX, last_sync = 0;
    size_t total = 0;
    for (auto& lane : lanes_) {
        total += lane.bytes.size();
        if (lane.bytes.empty())
            continue;
        first_sync = std::min(first_sync, lane.sync_time);
        last_sync = std::max(last_sync, lane.sync_time);
    }
    if (total > 0 && double(last_sync - first_sync) > 8 * ui_ps_)
        count("lane_skew", time_ps);

    std::vector<uint8_t> stream;
    stream.reserve(total);
    for (size_t i = 0;; ++i) {
        const auto& bytes = lanes_[i % 4].bytes;
        if (i / 4 >= bytes.size())
            break;
        stream.push_back(bytes[i / 4]);
    }
    if (stream.size() != total)
        count("lane_length", time_ps);
    for (auto& lane : lanes_)
        lane.bytes.clear();
    parse_packets(stream, time_ps);
}

void Csi2Receiver::parse_packets(const std::vector<uint8_t>& stream, uint64_t time_ps) {
    size_t offset = 0;
    while (offset + 4 <= stream.size()) {
        uint32_t header = stream[offset] | (stream[offset + 1] << 8) | (stream[offset + 2] << 16);
        int result = correct_header(header, stream[offset + 3]);
        if (result == 2) {
            count("ecc_uncorrectable", time_ps);
            return;
        }
        if (result == 1) {
            ++ecc_corrected_;
            count("ecc_corrected", time_ps);
        }

        Packet packet;
        packet.virtual_channel = uint8_t(header >> 6) & 3;
        packet.data_type = header & 0x3F;
        packet.word_count = uint16_t(header >> 8);
        if (!allowed_type(packet.data_type))
            count("data_type", time_ps);
        offset += 4;

        if (packet.is_long()) {
            size_t size = packet.word_count;
            if (offset + size + 2 > stream.size()) {
                count("truncated", time_ps);
                return;
            }
            packet.payload.assign(stream.begin() + offset, stream.begin() + offset + size);
            uint16_t crc = stream[offset + size] | (stream[offset + size + 1] << 8);
            offset += size + 2;
            if (crc != payload_crc(packet.payload.data(), size)) {
                count("crc", time_ps);
                continue;
            }
            if ((packet.data_type == kYuv422 && size != 2560) || (packet.data_type == kEmbedded8 && size != 20))
                count("word_count", time_ps);
        }
        track_frame(packet, time_ps);
        ++packets_;
        if (on_packet)
            on_packet(packet, time_ps);
    }
    if (offset != stream.size())
        count("lane_length", time_ps);
}

// One embedded-data packet between the frame start (and its generic packet)
// and the first line. An out-of-place packet still counts as the frame's own,
// so one fault moves one counter.
void Csi2Receiver::track_frame(const Packet& packet, uint64_t time_ps) {
    ChannelFrame& frame = frames_[packet.virtual_channel & 3];
    switch (packet.data_type) {
    case kFrameStart:
        frame = ChannelFrame();
        frame.open = true;
        frame.number = packet.word_count;
        break;
    case kGenericShort1:
        if (frame.open && !frame.line_seen && frame.embedded > 0)
            count("embedded_misplaced", time_ps);
        break;
    case kEmbedded8:
        if (!frame.open || frame.line_seen)
            count("embedded_misplaced", time_ps);
        else if (frame.embedded > 0)
            count("embedded_repeated", time_ps);
        ++frame.embedded;
        break;
    case kYuv422:
        frame.line_seen = true;
        break;
    case kFrameEnd:
        if (frame.open) {
            bool expected = !embedded_expected || embedded_expected(packet.virtual_channel, frame.number);
            if (expected && frame.embedded == 0)
                count("embedded_missing", time_ps);
            else if (!expected && frame.embedded > 0)
                count("embedded_unexpected", time_ps);
        }
        frame = ChannelFrame();
        break;
    default:
        break;
    }
}

}  // namespace ks
