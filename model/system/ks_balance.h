// Balanced failover rule
#pragma once

#include <array>
#include <cstdint>

namespace ks {
namespace sys {

// Frame choice of the channels that share a decimating port, decided at each
// frame start entry from the entry's stamp, as ks_port_balance does
class Balance {
  public:
    static constexpr int kCycle = 1500;
    static constexpr int kHalf = kCycle / 2;
    static constexpr int kHysteresis = 8;
    static constexpr int kWindow = 4;

    explicit Balance(int hysteresis = kHysteresis) : span_(kHalf - hysteresis) {}

    // Send decision for a deciding channel on a decimating port, not recorded
    bool wanted(int channel, uint16_t stamp, unsigned decimating) const;

    // Record what the channel's frame start decided
    void record(int channel, uint16_t stamp, bool sent);

    bool decide(int channel, uint16_t stamp, unsigned decimating) {
        bool decimated = (decimating >> channel) & 1;
        bool sent = !decimated || wanted(channel, stamp, decimating);
        record(channel, stamp, sent);
        return sent;
    }

    void reset() {
        state_ = {};
        previous_ = {};
    }

  private:
    struct State {
        bool valid = false;
        bool sent = false;
        int stamp = 0;
        int offset = 0;  // stamp of the channel's next sent frame start, modulo two frames
    };
    int span_;
    std::array<State, 4> state_{};     // latest decision
    std::array<State, 4> previous_{};  // the one before
};

}  // namespace sys
}  // namespace ks
