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

// Whether the own point at 0 and the counted points fit into an arc shorter
// than the span. Positions are taken from the own point.
bool bunched(const int position[3], const bool counted[3], int span) {
    bool from_own = true;
    for (int k = 0; k < 3; ++k)
        if (counted[k] && !follows(0, position[k], span))
            from_own = false;
    if (from_own)
        return true;

    for (int k = 0; k < 3; ++k) {
        if (!counted[k] || !follows(position[k], 0, span))
            continue;
        bool all = true;
        for (int m = 0; m < 3; ++m)
            if (m != k && counted[m] && !follows(position[k], position[m], span))
                all = false;
        if (all)
            return true;
    }
    return false;
}

}  // namespace

bool Balance::wanted(int channel, uint16_t stamp, unsigned decimating, bool shared) const {
    const State& own = state_[channel];

    // Step 2, first frame: channels 0 and 2 send, 1 and 3 skip
    if (!own.valid)
        return faults_.same_first || channel % 2 == 0;

    // Step 3, send after a skip
    if (!own.sent)
        return true;

    // Place the other channels' points. A channel whose latest decision lies
    // within kWindow of this stamp is taken at the decision before it, because
    // the scheduler may take the two frame starts in either order. A point
    // within kWindow of this stamp or of the point half a cycle later is
    // placed exactly there, and of two such channels only the lower one may
    // send an extra frame.
    int send_position[3], skip_position[3];
    bool counted[3];
    bool blocked = false;
    int others = 0;
    for (int k = 0; k < 3; ++k) {
        int other = k < channel ? k : k + 1;
        int since = wrap(int(stamp) - state_[other].stamp);
        bool fresh = since <= kWindow || since >= kCycle - kWindow;
        const State& state = fresh ? previous_[other] : state_[other];
        counted[k] = ((decimating >> other) & 1) && state.valid;
        int gap = wrap(int(stamp) - state.point);
        int phase = gap % kHalf;
        bool near = phase <= kWindow || phase >= kHalf - kWindow;
        if (near)
            send_position[k] = gap > kHalf / 2 && gap < kCycle - kHalf / 2 ? kHalf : 0;
        else
            send_position[k] = wrap(-gap);
        skip_position[k] = wrap(send_position[k] + kHalf);
        blocked = blocked || (counted[k] && near && other < channel);
        others += counted[k];
    }
    bool enough = others >= 2;
    bool free_choice = enough && !blocked && !shared;

    // Step 3, send after an open-VC drop unless the points bunch within
    // kOverlap. A channel that shares its VC can never be the fourth inside.
    if (own.dropped && (shared || !(enough && bunched(send_position, counted, kOverlap))))
        return true;

    // Step 4, extra frame: skipping bunches the points within span_ and
    // sending leaves no gap above half the cycle
    if (free_choice && bunched(skip_position, counted, span_) && !bunched(send_position, counted, kHalf))
        return true;

    // Step 5, overlap frame: skipping puts the points within kOverlap and
    // sending does not
    if (!faults_.no_overlap && free_choice && bunched(skip_position, counted, kOverlap) &&
        !bunched(send_position, counted, kOverlap))
        return true;

    return false;
}

void Balance::record(int channel, uint16_t stamp, bool sent) {
    State& state = state_[channel];
    previous_[channel] = state;
    state.valid = true;
    state.sent = sent;
    state.dropped = false;
    state.stamp = stamp % kCycle;
    state.point = sent ? state.stamp : wrap(state.stamp + kHalf);
}

}  // namespace sys
}  // namespace ks
