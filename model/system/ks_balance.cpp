// Balanced failover rule

#include "ks_balance.h"

namespace ks {
namespace sys {

namespace {

int wrap(int value) {
    value %= Balance::kCycle;
    return value < 0 ? value + Balance::kCycle : value;
}

bool follows(int from, int to, int span) { return wrap(to - from) < span; }

// Whether the own point at 0 and the valid points fit into an arc shorter
// than the span. Positions are taken from the own point.
bool bunched(const int position[3], const bool valid[3], int span) {
    bool from_own = true;
    for (int k = 0; k < 3; ++k)
        if (valid[k] && !follows(0, position[k], span))
            from_own = false;
    if (from_own)
        return true;

    for (int k = 0; k < 3; ++k) {
        if (!valid[k] || !follows(position[k], 0, span))
            continue;
        bool all = true;
        for (int m = 0; m < 3; ++m)
            if (m != k && valid[m] && !follows(position[k], position[m], span))
                all = false;
        if (all)
            return true;
    }
    return false;
}

}  // namespace

bool Balance::wanted(int channel, uint16_t stamp, unsigned decimating) const {
    const State& own = state_[channel];
    if (own.valid && !own.sent)
        return true;

    // The scheduler may take two frame starts within kWindow of each other in
    // either order, so another channel's latest decision counts only if its
    // stamp lies further away, and the one before it counts otherwise. A
    // channel starting within kWindow of this frame or of the point half a
    // cycle later is placed exactly there, and of two such channels only the
    // lower one takes an extra frame. At 720 active lines this gives the
    // scheduler's decisions in any order, as ks_port_balance takes them from
    // its latest decisions only.
    int position[3], skip_position[3];
    bool valid[3];
    bool blocked = false;
    int points = 1;
    for (int k = 0; k < 3; ++k) {
        int other = k < channel ? k : k + 1;
        int since = wrap(int(stamp) - state_[other].stamp);
        bool fresh = since <= kWindow || since >= kCycle - kWindow;
        const State& state = fresh ? previous_[other] : state_[other];
        valid[k] = ((decimating >> other) & 1) && state.valid;
        int gap = wrap(int(stamp) - state.offset);
        int phase = gap % kHalf;
        bool near = phase <= kWindow || phase >= kHalf - kWindow;
        if (near)
            position[k] = gap > kHalf / 2 && gap < kCycle - kHalf / 2 ? kHalf : 0;
        else
            position[k] = wrap(-gap);
        skip_position[k] = wrap(position[k] + kHalf);
        blocked = blocked || (valid[k] && near && other < channel);
        points += valid[k];
    }
    // Skipping bunches the frames when they fit into an arc shorter than
    // span_, and an extra frame must leave no gap above half the cycle.
    bool enough = points >= 3;
    bool bunched_skip = enough && bunched(skip_position, valid, span_);
    bool bunched_send = enough && bunched(position, valid, kHalf);

    // A first frame after a reset takes the side that is not bunched, or
    // else is sent when more of the others' next sent frames start within
    // the coming half cycle than after it
    if (!own.valid) {
        if (bunched_skip != bunched_send)
            return bunched_skip;
        int balance = 0;
        for (int k = 0; k < 3; ++k)
            if (valid[k])
                balance += position[k] < kHalf ? 1 : -1;
        return balance > 0;
    }
    return !blocked && bunched_skip && !bunched_send;
}

void Balance::record(int channel, uint16_t stamp, bool sent) {
    State& state = state_[channel];
    previous_[channel] = state;
    state.valid = true;
    state.sent = sent;
    state.stamp = stamp % kCycle;
    state.offset = sent ? state.stamp : wrap(state.stamp + kHalf);
}

}  // namespace sys
}  // namespace ks
