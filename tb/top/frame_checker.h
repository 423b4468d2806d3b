// Per-channel frame comparison against the system model
#pragma once

#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <string>
#include <vector>

#include "../bfm/csi2_packet.h"
#include "ks_system.h"

namespace ks {

struct ExpectedFrame {
    uint16_t number = 0;
    std::vector<sys::ExpectedPacket> packets;
    bool optional = false;  // the specification leaves open whether it is sent
    bool complete = false;
    bool cut = false;  // the model was reset before the frame end
    uint64_t start_tick = 0;
    uint64_t start_time_ps = 0;
    uint64_t end_time_ps = UINT64_MAX;
    sys::ChannelOutput::Route route{0x3, 0xF};  // ports and VCs it may take
};

// Packets of one frame as the receiver sorted them onto its port and VC
struct ReceivedFrame {
    std::vector<Packet> packets;
    uint64_t start_ps = 0;
    uint64_t end_ps = 0;
    int port = -1;
    int vc = 0;
    bool cut_by_link = false;  // the port's link went down before its frame end
};

// Frames of one virtual channel, compared packet for packet in order
class FrameChecker {
  public:
    explicit FrameChecker(int channel) : channel_(channel) {}

    // Expected side, entry by entry as the model releases them
    void expect(const sys::Entry& entry, uint64_t time_ps, bool optional,
                sys::ChannelOutput::Route route = {0x3, 0xF});

    // Received side, every packet of this channel's frames, with the port they came on
    void receive(const Packet& packet, uint64_t time_ps, int port = -1);

    // The link of a port went down. An open frame on it ends there and must be
    // a part of the predicted one, and an expected frame around that time may
    // be missing.
    void link_down(int port, uint64_t time_ps);
    uint64_t link_margin_ps = 0;  // how far from its expected times a link down can touch a frame

    // Frames still expected whose start is older than the given time count as missing.
    void finish(uint64_t before_ps);

    // Whether the model gives this frame an embedded-data packet; true for a
    // frame that it has not predicted
    bool expects_embedded(uint16_t number) const;

    // A reset in this window may cut frames: a frame that touches it may lose packets,
    // end early with a reset flag or lose its end, and frames starting in it may be absent.
    void reset_window(uint64_t from_ps, uint64_t to_ps) { windows_.push_back({from_ps, to_ps}); }
    void close_window(uint64_t to_ps) {
        if (!windows_.empty())
            windows_.back().second = to_ps;
    }
    uint64_t frames_completed = 0;
    uint64_t frames_cut_by_reset = 0;
    uint64_t frames_cut_by_link = 0;

    // frames whose packets did not match, and the errors counted inside them
    uint64_t frames_failed = 0;
    uint64_t errors_in_frames = 0;

    uint64_t frames_matched = 0;
    uint64_t frames_skipped = 0;
    uint64_t lines_compared = 0;
    uint64_t lines_unpredictable = 0;
    uint64_t embedded_compared = 0;

    // every line packet of a compared frame, with the frame's start and the line number
    std::function<void(uint64_t start_ps, int line, const sys::ExpectedPacket& want, const Packet& got)> on_line;
    const std::map<std::string, uint64_t>& errors() const { return errors_; }
    uint64_t error_total() const;
    std::vector<uint16_t> received_numbers;
    std::vector<std::pair<uint64_t, uint64_t>> received_starts;  // time, number

  private:
    void count(const std::string& kind, const std::string& detail);
    void count_in_frame(const std::string& kind, const std::string& detail, bool& failed);
    void match();
    void compare_frame(const ReceivedFrame& received);
    void compare_cut_frame(const ExpectedFrame& frame, const ReceivedFrame& received);
    void compare_embedded(const Packet& got, const sys::ExpectedPacket& want, const std::string& where, bool& failed);
    void compare_route(const ExpectedFrame& frame, const ReceivedFrame& received, bool& failed);
    bool in_window(uint64_t from_ps, uint64_t to_ps) const;
    bool link_cut(const ExpectedFrame& frame) const;

    int channel_;
    std::deque<ExpectedFrame> expected_;
    bool building_ = false;
    ReceivedFrame received_;
    std::deque<ReceivedFrame> received_frames_;
    std::vector<std::pair<uint64_t, uint64_t>> windows_;
    std::vector<std::pair<int, uint64_t>> link_downs_;
    std::map<std::string, uint64_t> errors_;
};

}  // namespace ks
