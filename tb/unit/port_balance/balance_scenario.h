// Frame starts of four cameras on one decimating port
#pragma once

#include <algorithm>
#include <array>
#include <cmath>
#include <cstdint>
#include <functional>
#include <random>
#include <string>
#include <vector>

#include "ks_balance.h"

namespace balance {

constexpr double kFramePeriod = 750.0;  // line periods
constexpr double kFrameLength = 720.0;  // frame start to frame end on the lanes
constexpr int kByteCyclesPerLine = 3300;

struct Relock {
    double at = 0;         // the frame in progress ends here
    double next_start = 0; // first frame of the new phase
};

struct Camera {
    double first_start = 0;
    double ppm = 0;
    std::vector<Relock> relocks;
};

struct Frame {
    int channel = 0;
    double start = 0;
    double end = 0;      // end of the frame if sent
    double decision = 0; // when the scheduler takes the frame start entry
    uint16_t stamp = 0;
    bool after_relock = false; // first frame after a relock
    bool after_reset = false;  // made after a dec reset, its stamp counted from there
    bool sent = false;
    bool extra = false;  // sent right after a sent frame
};

// Every frame start of the four cameras up to the given time, in start order
inline std::vector<Frame> make_frames(const std::array<Camera, 4>& cameras, double until, uint32_t seed) {
    std::mt19937 random(seed);
    std::uniform_real_distribution<double> latency(1.0, 3.0);
    std::vector<Frame> frames;
    for (int c = 0; c < 4; ++c) {
        double period = kFramePeriod / (1.0 + cameras[c].ppm * 1e-6);
        double start = cameras[c].first_start;
        size_t next_relock = 0;
        bool after_relock = false;
        while (start < until) {
            Frame frame;
            frame.channel = c;
            frame.start = start;
            frame.end = start + kFrameLength;
            frame.decision = start + latency(random);
            frame.stamp = uint16_t(int64_t(std::floor(start)) % ks::sys::Balance::kCycle);
            frame.after_relock = after_relock;
            double next = start + period;
            after_relock = false;
            if (next_relock < cameras[c].relocks.size() && cameras[c].relocks[next_relock].at < next &&
                cameras[c].relocks[next_relock].at > start) {
                frame.end = std::min(frame.end, cameras[c].relocks[next_relock].at);
                next = cameras[c].relocks[next_relock].next_start;
                after_relock = true;
                ++next_relock;
            }
            frames.push_back(frame);
            start = next;
        }
    }
    std::stable_sort(frames.begin(), frames.end(), [](const Frame& a, const Frame& b) { return a.start < b.start; });
    return frames;
}

// Decide every frame with the model, in start order. A planted fault can
// turn every extra frame into a skip.
inline void decide_all(std::vector<Frame>& frames, ks::sys::Balance& balance, bool suppress_extra = false) {
    std::array<bool, 4> previous_sent{};
    std::array<bool, 4> seen{};
    for (Frame& frame : frames) {
        frame.sent = balance.wanted(frame.channel, frame.stamp, 0xF);
        if (suppress_extra && seen[frame.channel] && previous_sent[frame.channel])
            frame.sent = false;
        balance.record(frame.channel, frame.stamp, frame.sent);
        frame.extra = frame.sent && seen[frame.channel] && previous_sent[frame.channel];
        previous_sent[frame.channel] = frame.sent;
        seen[frame.channel] = true;
    }
}

struct Figures {
    int most_inside = 0;          // channels inside a sent frame at once
    double four_lines = 0;        // line periods with four inside
    double four_outside_relock = 0; // of them, outside the first sent frame after a relock
    double longest_interval = 0;  // between the starts of two sent frames of a channel, line periods
    double longest_healthy_interval = 0; // of channels that never relock
    int longest_skip_run = 0;
    int extra_frames = 0;
    double shortest_extra_spacing = 1e18; // between two extra frames of the port
    double shortest_channel_extra_spacing = 1e18; // between two extra frames of one channel
    int frames = 0, sent = 0;
    double narrowest = 1e18;     // shortest arc holding every channel's point, once all have decided
};

// Figures of the sent frames that start at or after `from`
inline Figures measure(const std::vector<Frame>& frames, const std::array<Camera, 4>& cameras, double from) {
    Figures figures;
    struct Event {
        double time;
        int step;
        bool relock_frame;
    };
    std::vector<Event> events;
    std::array<double, 4> last_start{};
    std::array<bool, 4> any{}, relocked{};
    std::array<int, 4> skips{};
    double last_extra = -1;
    std::array<double, 4> last_channel_extra{{-1, -1, -1, -1}};
    for (const Frame& frame : frames) {
        relocked[frame.channel] = relocked[frame.channel] || frame.after_relock;
        if (frame.start < from)
            continue;
        ++figures.frames;
        if (!frame.sent) {
            figures.longest_skip_run = std::max(figures.longest_skip_run, ++skips[frame.channel]);
            continue;
        }
        skips[frame.channel] = 0;
        ++figures.sent;
        events.push_back({frame.start, 1, relocked[frame.channel]});
        events.push_back({frame.end, -1, relocked[frame.channel]});
        relocked[frame.channel] = false;
        if (any[frame.channel]) {
            double interval = frame.start - last_start[frame.channel];
            figures.longest_interval = std::max(figures.longest_interval, interval);
            if (cameras[frame.channel].relocks.empty())
                figures.longest_healthy_interval = std::max(figures.longest_healthy_interval, interval);
        }
        any[frame.channel] = true;
        last_start[frame.channel] = frame.start;
        if (frame.extra) {
            ++figures.extra_frames;
            if (last_extra >= 0)
                figures.shortest_extra_spacing = std::min(figures.shortest_extra_spacing, frame.start - last_extra);
            last_extra = frame.start;
            if (last_channel_extra[frame.channel] >= 0)
                figures.shortest_channel_extra_spacing = std::min(figures.shortest_channel_extra_spacing,
                                                                  frame.start - last_channel_extra[frame.channel]);
            last_channel_extra[frame.channel] = frame.start;
        }
    }
    // Points of the channels after each decision, in line periods
    std::array<double, 4> point{};
    std::array<bool, 4> placed{};
    for (const Frame& frame : frames) {
        point[frame.channel] = std::fmod(frame.start + (frame.sent ? 0.0 : kFramePeriod), 2 * kFramePeriod);
        placed[frame.channel] = true;
        if (frame.start < from || !(placed[0] && placed[1] && placed[2] && placed[3]))
            continue;
        std::array<double, 4> sorted = point;
        std::sort(sorted.begin(), sorted.end());
        double widest = sorted[0] + 2 * kFramePeriod - sorted[3];
        for (int k = 1; k < 4; ++k)
            widest = std::max(widest, sorted[k] - sorted[k - 1]);
        figures.narrowest = std::min(figures.narrowest, 2 * kFramePeriod - widest);
    }

    std::sort(events.begin(), events.end(), [](const Event& a, const Event& b) {
        return a.time < b.time || (a.time == b.time && a.step < b.step);
    });
    int inside = 0, relock_inside = 0;
    for (size_t i = 0; i < events.size(); ++i) {
        inside += events[i].step;
        relock_inside += events[i].relock_frame ? events[i].step : 0;
        figures.most_inside = std::max(figures.most_inside, inside);
        if (inside >= 4 && i + 1 < events.size()) {
            double span = events[i + 1].time - events[i].time;
            figures.four_lines += span;
            if (relock_inside == 0)
                figures.four_outside_relock += span;
        }
    }
    return figures;
}

}  // namespace balance
