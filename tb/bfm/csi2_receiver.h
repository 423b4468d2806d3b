// CSI-2 port receiver
#pragma once

#include <array>
#include <cstdint>
#include <functional>
#include <map>
#include <string>
#include <vector>

#include "csi2_packet.h"

namespace ks {

// Lane 0 is the clock lane, lanes 1 to 4 carry data lanes 0 to 3.
struct DphyPins {
    bool clock_hs = false;
    std::array<bool, 4> data_hs{};
    std::array<bool, 5> lp_p{};
    std::array<bool, 5> lp_n{};
};

// D-PHY minimums in ps, with a UI term where the D-PHY specification has one
struct DphyLimits {
    double lpx = 50e3;
    double hs_prepare_zero = 145e3;
    double hs_prepare_zero_ui = 10;
    double hs_trail = 60e3;
    double hs_trail_ui = 4;
    double hs_trail_min_ui = 8;
    double hs_trail_max = 105e3;
    double hs_trail_max_ui = 12;
    double hs_exit = 100e3;
    double clk_prepare_zero = 300e3;
    double clk_prepare_min = 38e3;
    double clk_prepare_max = 95e3;
    double clk_pre_ui = 8;
    double clk_trail = 60e3;
    double clk_post = 60e3;
    double clk_post_ui = 52;
    double init = 100e6;
};

class Csi2Receiver {
  public:
    explicit Csi2Receiver(std::string name, DphyLimits limits = {});

    // Call after every change of any pin, in time order.
    void observe(uint64_t time_ps, const DphyPins& pins);

    std::function<void(const Packet&, uint64_t)> on_packet;
    std::function<void(uint64_t)> on_clock_start;
    std::function<void(const std::string&, uint64_t)> on_error;

    // Whether a frame must carry one embedded-data packet, asked at its frame
    // end before the packet is handed on; every frame must when it is not set.
    std::function<bool(int virtual_channel, uint16_t frame_number)> embedded_expected;

    // The clock lane left HS, and every open frame of the port was closed.
    std::function<void(uint64_t)> on_link_down;

    // Whether a frame is open on the virtual channel
    bool frame_open(int virtual_channel) const { return frames_[virtual_channel & 3].open; }

    // Error counters by kind; a kind is listed only once it has moved.
    const std::map<std::string, uint64_t>& errors() const { return errors_; }
    uint64_t error_total() const;
    uint64_t ecc_corrected() const { return ecc_corrected_; }
    uint64_t packets() const { return packets_; }
    uint64_t bursts() const { return bursts_; }
    uint64_t clock_starts() const { return clock_starts_; }
    bool clock_running() const { return clock_state_ == kClockHs; }
    double unit_interval_ps() const { return ui_ps_; }
    const std::string& name() const { return name_; }

    // Smallest and largest value seen of each timing, in ps
    const std::map<std::string, double>& timing_minimum() const { return timing_min_; }
    const std::map<std::string, double>& timing_maximum() const { return timing_max_; }

  private:
    enum ClockState { kClockIdle, kClockRequest, kClockPrepare, kClockHs };
    enum LaneState { kLaneStop, kLaneRequest, kLaneSearch, kLaneData };

    struct Lane {
        LaneState state = kLaneStop;
        uint64_t state_since = 0;
        uint64_t stop_since = 0;
        uint8_t shift = 0;
        int searched = 0;
        uint64_t sync_time = 0;
        std::vector<uint8_t> bits;
        std::vector<uint64_t> bit_times;
        std::vector<uint8_t> bytes;
        bool clocked = true;
    };

    void count(const std::string& kind, uint64_t time_ps);
    void check_minimum(const std::string& kind, double value, double limit, uint64_t time_ps);
    void check_maximum(const std::string& kind, double value, double limit, uint64_t time_ps);
    void clock_lp_change(uint64_t time_ps, int code);
    void data_lp_change(int index, uint64_t time_ps, int code);
    void sample(uint64_t time_ps, const DphyPins& pins);
    void finish_lane(int index, uint64_t time_ps);
    void merge_burst(uint64_t time_ps);
    void parse_packets(const std::vector<uint8_t>& stream, uint64_t time_ps);
    void track_frame(const Packet& packet, uint64_t time_ps);
    void close_frames(uint64_t time_ps);

    std::string name_;
    DphyLimits limits_;
    bool first_ = true;
    std::array<int, 5> lp_code_{};
    std::array<uint64_t, 5> lp_since_{};

    ClockState clock_state_ = kClockIdle;
    uint64_t clock_since_ = 0;
    uint64_t clock_hs_start_ = 0;
    uint64_t last_edge_ = 0;
    bool clock_level_ = false;
    bool clock_pre_checked_ = false;
    uint64_t last_burst_end_ = 0;
    double ui_ps_ = 1e6 / 594.0;

    std::array<Lane, 4> lanes_{};
    bool burst_open_ = false;

    // frame open on each virtual channel
    struct ChannelFrame {
        bool open = false;
        uint16_t number = 0;
        int embedded = 0;
        bool line_seen = false;
    };
    std::array<ChannelFrame, 4> frames_{};

    std::map<std::string, uint64_t> errors_;
    std::map<std::string, double> timing_min_;
    std::map<std::string, double> timing_max_;
    uint64_t ecc_corrected_ = 0;
    uint64_t packets_ = 0;
    uint64_t bursts_ = 0;
    uint64_t clock_starts_ = 0;
};

}  // namespace ks
