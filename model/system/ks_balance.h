// Balanced failover rule
#pragma once

#include <array>
#include <cstdint>

namespace ks {
namespace sys {

// Planted faults of the stress runs
struct BalanceFaults {
    bool same_first = false;    // every first frame sent (step 2 lost)
    bool no_overlap = false;    // no overlap frame (step 5 lost)
    bool drop_as_sent = false;  // an open-VC drop ignored, the rule of release 1.2
};

// Frame choice of the channels that share a decimating port, decided at each
// frame start entry from the entry's stamp, as ks_port_balance does. The
// steps are numbered as in the CSI-2 port chapter.
class Balance {
  public:
    static constexpr int kCycle = 1500;
    static constexpr int kHalf = kCycle / 2;
    static constexpr int kHysteresis = 8;
    static constexpr int kWindow = 4;
    static constexpr int kOverlap = 722;  // four points closer than this put four frames on the lanes

    explicit Balance(int hysteresis = kHysteresis, BalanceFaults faults = BalanceFaults())
        : span_(kHalf - hysteresis), faults_(faults) {}

    // Send decision for a deciding channel on a decimating port, not recorded.
    // Shared: another enabled channel of the port has the channel's VC.
    bool wanted(int channel, uint16_t stamp, unsigned decimating, bool shared = false) const;

    // Record what the channel's frame start decided
    void record(int channel, uint16_t stamp, bool sent);

    // The scheduler dropped the channel's latest frame whole for its open VC.
    // The frame counts as skipped for the other channels' points, and the
    // mark lets the channel's own next decision send it (step 3).
    void vc_dropped(int channel) {
        State& state = state_[channel];
        if (!state.valid || faults_.drop_as_sent)
            return;
        state.dropped = true;
        state.point = (state.stamp + kHalf) % kCycle;
    }

    bool decide(int channel, uint16_t stamp, unsigned decimating) {
        bool decimated = (decimating >> channel) & 1;
        bool sent = !decimated || wanted(channel, stamp, decimating);
        record(channel, stamp, sent);
        return sent;
    }

    // Step 1: a byte reset, or a dec reset seen by the scheduler
    void restart() {
        state_ = {};
        previous_ = {};
    }

  private:
    struct State {
        bool valid = false;
        bool sent = false;
        bool dropped = false;  // dropped for its open VC after the balance chose it
        int stamp = 0;
        int point = 0;  // stamp of the channel's sent frames, modulo two frames
    };
    int span_;
    BalanceFaults faults_;
    std::array<State, 4> state_{};     // latest decision
    std::array<State, 4> previous_{};  // the one before
};

}  // namespace sys
}  // namespace ks
