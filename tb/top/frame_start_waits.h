// Frame start waits at a CSI-2 port
#pragma once

#include <algorithm>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <string>
#include <vector>

#include "registers.h"

namespace ks {

// Data lane counts that set the length of a burst
struct DphyCounts {
    int lpx = 0;
    int hs_prepare = 0;
    int hs_zero = 0;
    int hs_trail = 0;
    int hs_exit = 0;

    // counts in register order from T_LPX on
    static DphyCounts from_registers(const uint8_t* counts) {
        return {counts[0], counts[1], counts[2], counts[3], counts[4]};
    }
};

inline DphyCounts dphy_reset_counts() { return DphyCounts::from_registers(reg::kTimingReset); }
inline DphyCounts dphy_maximum_counts() { return DphyCounts::from_registers(reg::kTimingMax); }

constexpr double kByteCyclePs = 1e12 / 74.25e6;

// Bursts and entries in byte cycles, and the waits they give a frame start
// with a number of channels on the port
struct FrameStartWaits {
    int overhead;        // o
    int short_burst;     // S
    int embedded_burst;  // E
    int line_burst;      // B
    int entry_gap;       // g
    int longest_entry;   // L

    explicit FrameStartWaits(const DphyCounts& counts = dphy_reset_counts())
        : overhead(2 + counts.lpx + counts.hs_prepare + counts.hs_zero + counts.hs_trail + counts.hs_exit),
          short_burst(overhead + 1),
          embedded_burst(overhead + 7),
          line_burst(overhead + 642),
          entry_gap(4),
          longest_entry(2 * short_burst + embedded_burst + line_burst + entry_gap) {}

    // W_s
    int steady(int channels) const { return (channels - 1) * longest_entry; }

    // W_r, the first frame start after a relock cut or a parity re-phase
    int after_relock(int channels) const {
        return line_burst + entry_gap + 2 * short_burst + entry_gap + 3 * (channels - 1) * longest_entry;
    }

    double steady_ps(int channels) const { return steady(channels) * kByteCyclePs; }
    double after_relock_ps(int channels) const { return after_relock(channels) * kByteCyclePs; }
    double wait_ps(int channels, bool after_relock_start) const {
        return after_relock_start ? after_relock_ps(channels) : steady_ps(channels);
    }
};

// One interval between two frame starts of a channel at the port, with what
// the timer gives for it
struct PortInterval {
    double port_ps = 0;
    double expected_ps = 0;
    int channels = 2;
    bool after_relock = false;  // begins at the first frame after a cut or closed frame
    std::string label;
};

// An interval may be W_s longer than expected, and W_s shorter or W_r
// shorter after a relock, each with the tolerance of the timer's intervals.
class FrameStartBound {
  public:
    FrameStartBound(const DphyCounts& counts, double timer_ps) : waits(counts), timer_ps(timer_ps) {}

    double longer_ps(const PortInterval& interval) const { return waits.steady_ps(interval.channels) + timer_ps; }
    double shorter_ps(const PortInterval& interval) const {
        return waits.wait_ps(interval.channels, interval.after_relock) + timer_ps;
    }
    bool holds(const PortInterval& interval) const {
        double off = interval.port_ps - interval.expected_ps;
        return off <= longer_ps(interval) && -off <= shorter_ps(interval);
    }
    bool all_hold(const std::vector<PortInterval>& intervals) const {
        return std::all_of(intervals.begin(), intervals.end(),
                           [this](const PortInterval& interval) { return holds(interval); });
    }

    // Judged intervals with the worst steady and post-relock deviations against their bounds
    std::string summary(const std::vector<PortInterval>& intervals) const {
        int steady = 0, relock = 0, outside = 0;
        double steady_worst = 0, steady_bound = 0, relock_worst = 0, relock_bound = 0;
        std::string outside_listed;
        for (const PortInterval& interval : intervals) {
            double off = interval.port_ps - interval.expected_ps;
            if (interval.after_relock) {
                if (!relock++ || off < relock_worst) {
                    relock_worst = off;
                    relock_bound = shorter_ps(interval);
                }
            } else {
                ++steady;
                if (std::fabs(off) >= steady_worst) {
                    steady_worst = std::fabs(off);
                    steady_bound = longer_ps(interval);
                }
            }
            if (!holds(interval)) {
                ++outside;
                outside_listed += text(" %s %+.3f us,", interval.label.c_str(), off * 1e-6);
            }
        }
        std::string result = text("%d steady intervals", steady);
        if (steady)
            result += text(", worst %.3f us off against %.3f us", steady_worst * 1e-6, steady_bound * 1e-6);
        result += text("; %d after a relock, ", relock);
        result += relock ? text("worst %+.3f us against %.3f us short", relock_worst * 1e-6, relock_bound * 1e-6)
                         : std::string("none");
        result += text("; %d outside", outside);
        if (outside) {
            outside_listed.pop_back();
            result += ":" + outside_listed;
        }
        return result;
    }

    // The same intervals with one moved just beyond a bound: a steady one 1 us
    // past W_s longer, or one after a relock 1 us past W_r shorter. Without an
    // interval after a relock, a steady one is taken as one. Empty if there is
    // no interval to move.
    std::vector<PortInterval> planted(const std::vector<PortInterval>& intervals, bool after_relock,
                                      std::string& note) const {
        std::vector<PortInterval> result = intervals;
        auto kind = std::find_if(result.begin(), result.end(),
                                 [&](const PortInterval& interval) { return interval.after_relock == after_relock; });
        if (kind == result.end() && after_relock)
            kind = result.begin();
        if (kind == result.end()) {
            note = "no interval to plant in";
            return {};
        }
        bool marked = !kind->after_relock && after_relock;
        kind->after_relock = after_relock;
        kind->port_ps = after_relock ? kind->expected_ps - shorter_ps(*kind) - 1e6
                                     : kind->expected_ps + longer_ps(*kind) + 1e6;
        note = text("%s interval %s set %.3f us %s against %.3f us%s", after_relock ? "post-relock" : "steady",
                    kind->label.c_str(), std::fabs(kind->port_ps - kind->expected_ps) * 1e-6,
                    after_relock ? "short" : "long", (after_relock ? shorter_ps(*kind) : longer_ps(*kind)) * 1e-6,
                    marked ? " (a steady interval taken as one after a relock, since the run has none)" : "");
        return result;
    }

    const FrameStartWaits waits;
    const double timer_ps;

  private:
    template <typename... Args>
    static std::string text(const char* pattern, Args... args) {
        char buffer[320];
        std::snprintf(buffer, sizeof buffer, pattern, args...);
        return buffer;
    }
};

}  // namespace ks
