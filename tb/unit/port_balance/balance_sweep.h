// Relocks and resets of one decimating port, started from given points
#pragma once

#include <algorithm>
#include <array>
#include <vector>

#include "balance_scenario.h"

namespace balance {

constexpr int kCycle = ks::sys::Balance::kCycle;
constexpr int kHalf = ks::sys::Balance::kHalf;

inline int wrap(int value) {
    value %= kCycle;
    return value < 0 ? value + kCycle : value;
}

// Shortest arc of the stamp cycle that holds every point
inline int arc(const std::array<int, 4>& points) {
    std::array<int, 4> sorted = points;
    for (int& point : sorted)
        point = wrap(point);
    std::sort(sorted.begin(), sorted.end());
    int widest = sorted[0] + kCycle - sorted[3];
    for (int k = 1; k < 4; ++k)
        widest = std::max(widest, sorted[k] - sorted[k - 1]);
    return kCycle - widest;
}

// One channel's history before the run: its latest frame start, whether it
// was sent, and where a sent frame ends (a cut frame ends early)
struct Before {
    int start = 0;
    bool sent = false;
    int end = 0;
};

// Frames of the run: each channel starts at `first` and repeats every frame
// period. Times are line periods and the stamp is the time modulo the cycle.
struct Run {
    std::array<Before, 4> before{};
    std::array<int, 4> first{};
    int from = 0;            // figures are taken from here
    int until = 0;
    int relocked = -1;       // channel whose first frame of the run follows a relock
    bool restart = false;    // the run begins with a restart, so no channel has decided
};

struct RunFigures {
    int most_inside = 0;
    int four = 0;            // line periods with four channels inside sent frames
    int four_outside = 0;    // of them outside the relocked channel's first sent frame
    int four_until = 0;      // end of the last of them, from the start of the run
    int longest_healthy = 0; // between sent frame starts of a channel that does not relock
    int skip_run = 0;
    int extra = 0;
    int relocked_wait = -1;  // from the relock to the relocked channel's first sent frame
    std::array<std::vector<int>, 4> sent;  // sent frame starts from the run's start
};

inline RunFigures play(const Run& run, ks::sys::Balance& model) {
    RunFigures figures;
    struct Interval {
        int from, to;
        bool first_relocked;
    };
    std::vector<Interval> intervals;
    std::array<int, 4> last_sent{}, skips{};
    std::array<bool, 4> previous_sent{}, any_sent{};

    // Record the history, the decision before the latest one taken as the opposite
    if (run.restart)
        model.restart();
    for (int c = 0; c < 4; ++c) {
        const Before& before = run.before[c];
        if (run.restart)
            continue;
        model.record(c, uint16_t(wrap(before.start - kHalf)), !before.sent);
        model.record(c, uint16_t(wrap(before.start)), before.sent);
        if (before.sent && before.end > run.from)
            intervals.push_back({before.start, before.end, false});
        last_sent[c] = before.sent ? before.start : before.start - kHalf;
        any_sent[c] = true;
        previous_sent[c] = before.sent;
        skips[c] = before.sent ? 0 : 1;
    }

    // Decide every frame start in time order, the lower channel first on a tie
    std::vector<std::pair<int, int>> starts;
    for (int c = 0; c < 4; ++c)
        for (int start = run.first[c]; start < run.until; start += kHalf)
            starts.push_back({start, c});
    std::sort(starts.begin(), starts.end());
    std::array<bool, 4> seen{};
    for (const auto& [start, c] : starts) {
        bool sent = model.decide(c, uint16_t(wrap(start)), 0xF);
        bool first_of_run = !seen[c];
        seen[c] = true;
        if (!sent) {
            figures.skip_run = std::max(figures.skip_run, ++skips[c]);
            previous_sent[c] = false;
            continue;
        }
        bool first_relocked = c == run.relocked && figures.relocked_wait < 0;
        if (first_relocked)
            figures.relocked_wait = start - run.first[c];
        figures.extra += previous_sent[c] && !(first_of_run && run.restart);
        if (c != run.relocked && any_sent[c])
            figures.longest_healthy = std::max(figures.longest_healthy, start - last_sent[c]);
        last_sent[c] = start;
        any_sent[c] = true;
        previous_sent[c] = true;
        skips[c] = 0;
        figures.sent[c].push_back(start);
        intervals.push_back({start, start + int(kFrameLength), first_relocked});
    }

    // Count the channels inside sent frames from the start of the run
    std::vector<std::pair<int, int>> steps;
    for (const Interval& interval : intervals) {
        steps.push_back({std::max(interval.from, run.from), 1});
        steps.push_back({std::max(interval.to, run.from), -1});
    }
    std::sort(steps.begin(), steps.end());
    int inside = 0;
    for (size_t k = 0; k + 1 < steps.size(); ++k) {
        inside += steps[k].second;
        figures.most_inside = std::max(figures.most_inside, inside);
        if (inside < 4)
            continue;
        int from = steps[k].first, to = steps[k + 1].first;
        int within = 0;
        for (const Interval& interval : intervals)
            if (interval.first_relocked)
                within = std::max(0, std::min(to, interval.to) - std::max(from, interval.from));
        figures.four += to - from;
        figures.four_until = to - run.from;
        figures.four_outside += to - from - within;
    }
    return figures;
}

// A relock at time `at` of one channel: the other three hold their points
// and the relocked channel's frame that started `cut_age` earlier is cut at
// `at`, where its first frame of the new phase starts
inline Run relock_run(const std::array<int, 4>& points, int relocked, int at, int cut_age, bool cut_sent,
                      double periods) {
    Run run;
    run.from = at;
    run.until = at + int(periods * kHalf);
    run.relocked = relocked;
    for (int c = 0; c < 4; ++c) {
        Before& before = run.before[c];
        if (c == relocked) {
            before.start = at - cut_age;
            before.sent = cut_sent;
            before.end = at;
            run.first[c] = at;
            continue;
        }
        int phase = points[c] % kHalf;
        before.start = at - 1 - wrap(at - 1 - phase) % kHalf;
        before.sent = wrap(before.start) == wrap(points[c]);
        before.end = before.start + int(kFrameLength);
        run.first[c] = before.start + kHalf;
    }
    return run;
}

// The point that a relocked channel had before its relock
inline int relocked_point(int at, int cut_age, bool cut_sent) { return wrap(at - cut_age + (cut_sent ? 0 : kHalf)); }

}  // namespace balance
