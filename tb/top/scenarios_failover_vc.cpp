// Open-VC drops in failover

#include <algorithm>
#include <array>
#include <cstdio>
#include <string>
#include <vector>

#include "scenarios.h"
#include "vc_watch.h"

namespace ks {

namespace {

// identity maps, then channels 0 and 2 swapped, then channels 0 and 2 both on VC 0
constexpr uint8_t kSwapZeroTwo = 0xC6;
constexpr uint8_t kDuplicateZeroTwo = 0xC4;

// Longest gap between the sent frames of each channel, in frame numbers,
// from the first frame that starts after a time
std::array<int, 4> longest_intervals(const VcSorting& sorting, uint64_t from_ps, std::string& listed) {
    std::array<int, 4> longest{};
    for (int c = 0; c < 4; ++c) {
        std::vector<int> numbers;
        for (const VcFrame& frame : sorting.frames)
            if (frame.channel == c && frame.ended && !frame.cut && frame.start_ps >= from_ps)
                numbers.push_back(frame.number);
        std::sort(numbers.begin(), numbers.end());
        listed += " vc" + std::to_string(c) + ":";
        for (size_t k = 0; k < numbers.size(); ++k) {
            listed += " " + std::to_string(numbers[k]);
            if (k)
                longest[c] = std::max(longest[c], numbers[k] - numbers[k - 1]);
        }
        listed += ";";
        if (numbers.size() < 2)
            longest[c] = 99;
    }
    return longest;
}

// Most frames of different channels open at once on one port
int channels_at_once(const VcSorting& sorting, int port) {
    int most = 0;
    for (const VcFrame& frame : sorting.frames) {
        if (frame.port != port)
            continue;
        std::array<bool, 4> inside{};
        for (const VcFrame& other : sorting.frames)
            if (other.port == port && other.channel >= 0 && other.start_ps <= frame.start_ps &&
                (!other.ended || other.end_ps > frame.start_ps))
                inside[other.channel] = true;
        most = std::max(most, int(std::count(inside.begin(), inside.end(), true)));
    }
    return most;
}

// Wait for a frame start on a port and VC, at most two frame periods
void wait_frame_start(Harness& bench, const VcWatch& watch, const HarnessConfig& config, int port, int vc) {
    size_t seen = watch.events.size();
    uint64_t limit = bench.now() + uint64_t(2 * frame_lines(config) * bench.line_us() * 1e6);
    while (bench.now() < limit) {
        bench.run_for_us(2);
        for (size_t k = seen; k < watch.events.size(); ++k) {
            const VcEvent& event = watch.events[k];
            if (!event.link_down && event.type == kFrameStart && event.port == port && event.vc == vc)
                return;
        }
        seen = watch.events.size();
    }
}

// Port B carries all four channels, and channels 0 and 2 send the same
// frames, as do 1 and 3. Each frame of channel 0 starts 6 line periods after
// one of channel 2, so a swap of their VCs inside a sent frame of channel 2
// drops channel 0's frame, and with both on one VC they meet in phase. No two
// cameras are within 4 line periods, where the model cannot tell the
// scheduler's order.
void vc_drop_failover(HarnessConfig config) {
    const double lines[4] = {0, 30, 6, 18};
    for (int c = 0; c < 4; ++c)
        config.cameras[c].start_position = lines[c] * kLinePeriods;
    Harness bench(config);
    VcWatch watch(bench);
    const std::string& name = config.name;

    bench.run_for_us(300);
    bench.write_register(reg::kPortDown, 0x01);
    bring_up(bench, {0, 1, 2, 3}, 1);
    bench.run_lines(3 * frame_lines(config));

    // Swap channels 0 and 2 as a frame of channel 2 starts in a period in
    // which channel 0 sends too. The write ends 2.3 line periods later.
    wait_frame_start(bench, watch, config, 1, 0);
    wait_frame_start(bench, watch, config, 1, 2);
    uint64_t swapped = bench.now();
    bench.write_register(reg::kVcMapFailover, kSwapZeroTwo);
    std::printf("%s: VCs of channels 0 and 2 swapped at %.3f ms\n", name.c_str(), bench.now() * 1e-9);
    bench.run_lines(4 * frame_lines(config));

    // channels 0 and 2 on VC 0
    uint64_t duplicated = bench.now();
    bench.write_register(reg::kVcMapFailover, kDuplicateZeroTwo);
    std::printf("%s: channels 0 and 2 on VC 0 from %.3f ms\n", name.c_str(), bench.now() * 1e-9);
    bench.run_lines(8 * frame_lines(config));
    uint64_t stop = bench.now();
    bench.finish_checks();
    watch.check(name, stop);

    // Sent intervals and channels inside sent frames, against the longest
    // interval of CSI-2 ports (4 frame periods) and its three channels
    VcSorting sorting = watch.sorted();
    std::string swap_listed, duplicate_listed, unused;
    std::array<int, 4> after_swap = longest_intervals(sorting, swapped, swap_listed);
    std::array<int, 4> after_duplicate = longest_intervals(sorting, duplicated, duplicate_listed);
    int longest = std::max(*std::max_element(after_swap.begin(), after_swap.end()),
                           *std::max_element(after_duplicate.begin(), after_duplicate.end()));
    bench.results().check(name + "_sent_intervals", longest <= 4,
                          "longest interval " + std::to_string(longest) +
                              " frame periods, 4 allowed; frames sent after the swap:" + swap_listed +
                              " after the duplicate:" + duplicate_listed);
    VcSorting thinned = sorting;
    for (size_t k = 0, kept = 0; k < thinned.frames.size(); ++k)
        if (thinned.frames[k].channel == 1 && thinned.frames[k].start_ps >= duplicated && ++kept >= 2 && kept <= 3)
            thinned.frames[k].channel = -1;
    std::array<int, 4> thinned_longest = longest_intervals(thinned, duplicated, unused);
    bool thinned_caught = *std::max_element(thinned_longest.begin(), thinned_longest.end()) > 4;
    bench.results().check(name + "_sent_intervals_negative", thinned_caught,
                          std::string("the same frames with the second and third frame of channel 1 after the "
                                      "duplicate left out are ") + (thinned_caught ? "rejected" : "accepted"));

    int most = channels_at_once(sorting, 1);
    bench.results().check(name + "_channels_at_once", most <= 3,
                          std::to_string(most) + " channels at most inside sent frames on port B, 3 allowed");
    VcSorting crowded = sorting;
    for (int c = 0; c < 4; ++c) {
        VcFrame held;
        held.port = 1;
        held.channel = c;
        held.start_ps = swapped;
        crowded.frames.push_back(held);
    }
    bool crowded_caught = channels_at_once(crowded, 1) == 4;
    bench.results().check(name + "_channels_at_once_negative", crowded_caught,
                          std::string("the same frames with a frame of every channel left open from the swap are ") +
                              (crowded_caught ? "rejected" : "accepted"));
}

}  // namespace

const ScenarioTable kFailoverVcScenarios = {
    {"vc_drop_failover", vc_drop_failover},
};

}  // namespace ks
