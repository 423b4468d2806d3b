// ADC input check and build identity scenarios

#include <algorithm>
#include <array>
#include <cstdio>
#include <functional>
#include <string>
#include <utility>
#include <vector>

#include "Vtb_top.h"
#include "scenarios.h"

namespace ks {

namespace {

// Channel c's set at 0x0400 + 0x10 c, ten bytes and six that read 0
constexpr int kSetStride = 0x10;
constexpr int kSetBytes = 10;
constexpr uint16_t adc_set(int c) { return uint16_t(0x0400 + kSetStride * c); }

constexpr double kQuarterPs = 1e12 / 400e3 / 4;
constexpr double kSamplePs = 1e12 / 81e6;

// A read moves the set of offset 0x00 after the read's device byte and before
// the first data bit goes out. Each further data byte takes 36 quarter periods,
// and the slave may fetch a byte while the one before it goes out.
constexpr double kMoveEarliestQuarters = 32;
constexpr double kMoveLatestQuarters = 40;
constexpr double kByteQuarters = 36;

// A sample reaches the register side's set at most 0.36 us after it is at
// adc_code, and the input registers at the pins add a few dec cycles.
constexpr uint64_t kSampleToSetPs = 400000;

// One channel's set as a read returned it, with the span in which the read moved it
struct AdcRead {
    int channel = 0;
    uint16_t high = 0;
    uint16_t low = 0;
    uint16_t split = 0;
    uint16_t lowest = 0;
    uint16_t highest = 0;
    uint8_t unused_bits = 0;
    bool complete = false;
    uint64_t earliest = 0;
    uint64_t latest = 0;
};

// Times at which the harness saw rst_dec rise and fall
struct DecResets {
    std::vector<std::pair<uint64_t, uint64_t>> spans;

    explicit DecResets(Harness& bench) : bench_(bench) {
        auto step_hook = bench.on_step;
        bench.on_step = [this, step_hook] {
            bool reset = bench_.top().probe_rst_dec;
            if (reset && !in_reset_)
                spans.push_back({bench_.now(), UINT64_MAX});
            if (!reset && in_reset_) {
                if (spans.empty())
                    spans.push_back({0, 0});
                spans.back().second = bench_.now();
            }
            in_reset_ = reset;
            if (step_hook)
                step_hook();
        };
    }

  private:
    Harness& bench_;
    bool in_reset_ = true;
};

// Read the sets of count channels from first in one transfer
std::vector<AdcRead> read_sets(Harness& bench, const std::string& name, int first, int count) {
    size_t length = size_t(kSetStride * (count - 1) + kSetBytes);
    std::vector<I2cSegment> segments = {I2cSegment::write(reg::kDevice, adc_set(first)),
                                        I2cSegment::receive(reg::kDevice, length)};
    bool done = false;
    uint64_t repeated = 0;
    std::vector<uint8_t> bytes;
    bench.i2c().transfer(segments, [&](const I2cTransfer& transfer) {
        if (transfer.start_ps.size() >= 2)
            repeated = transfer.start_ps[1];
        if (transfer.segments.size() >= 2)
            bytes = transfer.segments[1].data;
        done = true;
    });
    while (!done)
        bench.run_for_us(1);

    std::vector<AdcRead> reads;
    for (int i = 0; i < count; ++i) {
        AdcRead read;
        read.channel = first + i;
        double byte_quarters = kSetStride * i * kByteQuarters;
        read.earliest = repeated + uint64_t((kMoveEarliestQuarters + byte_quarters - (i ? kByteQuarters : 0)) * kQuarterPs);
        read.latest = repeated + uint64_t((kMoveLatestQuarters + byte_quarters) * kQuarterPs);
        size_t at = size_t(kSetStride * i);
        read.complete = repeated && bytes.size() >= std::min(length, at + kSetStride);
        if (read.complete) {
            const uint8_t* b = &bytes[at];
            read.high = uint16_t((b[0] & 3) << 8 | b[1]);
            read.low = uint16_t((b[2] & 3) << 8 | b[3]);
            read.lowest = uint16_t((b[4] & 3) << 8 | b[5]);
            read.highest = uint16_t((b[6] & 3) << 8 | b[7]);
            read.split = uint16_t((b[8] & 1) << 8 | b[9]);
            read.unused_bits = uint8_t((b[0] | b[2] | b[4] | b[6]) & 0xFC) | uint8_t(b[8] & 0xFE);
            for (size_t k = at + kSetBytes; k < std::min(length, at + kSetStride); ++k)
                read.unused_bits |= bytes[k];
        }
        reads.push_back(read);
    }
    std::printf("%s: ADC sets of channels %d to %d read, repeated start at %.3f us\n", name.c_str(), first,
                first + count - 1, repeated * 1e-6);
    return reads;
}

std::string describe(uint16_t high, uint16_t low, uint16_t split, uint16_t lowest, uint16_t highest) {
    char text[120];
    std::snprintf(text, sizeof text, "high 0x%03X low 0x%03X split 0x%03X lowest %u highest %u", high, low, split,
                  lowest, highest);
    return text;
}

std::string describe(const AdcRead& read) {
    return describe(read.high, read.low, read.split, read.lowest, read.highest);
}

std::string describe(const AdcSeen& seen) {
    return describe(seen.high, seen.low, seen.split, seen.lowest, seen.highest);
}

// Every read of each channel in order, judged against the samples the harness sent
class AdcLedger {
  public:
    AdcLedger(Harness& bench, const DecResets& resets) : bench_(bench), resets_(resets) {}

    void add(const std::vector<AdcRead>& reads) {
        for (const AdcRead& read : reads)
            reads_[read.channel].push_back(read);
    }
    const std::vector<AdcRead>& reads(int c) const { return reads_[c]; }

    // Samples surely in read k and samples that may be in it. A sample held in
    // dec when its reset starts may be lost, and none is taken in reset.
    void bounds(int c, size_t k, AdcSeen& sure, AdcSeen& possible, bool camera = false) const {
        const AdcRead& read = reads_[c][k];
        uint64_t after_earliest = k ? reads_[c][k - 1].earliest : 0;
        uint64_t after_latest = k ? reads_[c][k - 1].latest : 0;
        uint64_t delay = kSampleToSetPs;
        std::vector<std::pair<uint64_t, uint64_t>> sure_spans = {
            {after_latest, read.earliest > delay ? read.earliest - delay : 0}};
        std::vector<std::pair<uint64_t, uint64_t>> possible_spans = {
            {after_earliest > delay ? after_earliest - delay : 0, read.latest}};
        for (const auto& span : resets_.spans) {
            uint64_t release = span.second == UINT64_MAX ? UINT64_MAX : span.second;
            cut(sure_spans, span.first > delay ? span.first - delay : 0,
                release == UINT64_MAX ? UINT64_MAX : release + delay);
            cut(possible_spans, span.first + uint64_t(kSamplePs), release);
        }
        sure = AdcSeen();
        possible = AdcSeen();
        for (const auto& span : sure_spans)
            sure.merge(bench_.adc_sent(c, span.first, span.second, true, camera));
        for (const auto& span : possible_spans)
            possible.merge(bench_.adc_sent(c, span.first, span.second, false, camera));
    }

    // Faults of one read against the samples, empty if it fits
    std::string judge(int c, size_t k, bool camera = false, int extremes_moved = 0) const {
        const AdcRead& read = reads_[c][k];
        if (!read.complete)
            return "read not complete";
        AdcSeen sure, possible;
        bounds(c, k, sure, possible, camera);
        if (sure.samples) {
            sure.lowest = uint16_t(std::clamp(sure.lowest + extremes_moved, 0, 0x3FF));
            sure.highest = uint16_t(std::clamp(sure.highest - extremes_moved, 0, 0x3FF));
        }
        if (possible.samples) {
            possible.lowest = uint16_t(std::clamp(possible.lowest + extremes_moved, 0, 0x3FF));
            possible.highest = uint16_t(std::clamp(possible.highest - extremes_moved, 0, 0x3FF));
        }
        std::string faults;
        if (read.unused_bits)
            faults += "unused bits set beside a mask, ";
        if ((read.high & sure.high) != sure.high || (read.high & ~possible.high))
            faults += "seen-high mask, ";
        if ((read.low & sure.low) != sure.low || (read.low & ~possible.low))
            faults += "seen-low mask, ";
        if ((read.split & sure.split) != sure.split || (read.split & ~possible.split))
            faults += "split mask, ";
        if (read.lowest < possible.lowest || read.lowest > sure.lowest)
            faults += "lowest, ";
        if (read.highest > possible.highest || read.highest < sure.highest)
            faults += "highest, ";
        if (faults.empty())
            return faults;
        return faults + describe(read) + " against sure " + describe(sure) + " and possible " + describe(possible);
    }

    // Reads that do not fit, for one aspect, with the first fault for the note
    size_t misfits(const std::string& aspect, std::string& first, bool camera = false, int extremes_moved = 0) const {
        size_t count = 0;
        for (int c = 0; c < 4; ++c)
            for (size_t k = 0; k < reads_[c].size(); ++k) {
                std::string faults = judge(c, k, camera, extremes_moved);
                if (faults.empty() || faults.find(aspect) == std::string::npos)
                    continue;
                if (!count++)
                    first = "channel " + std::to_string(c) + " read " + std::to_string(k) + ": " + faults;
            }
        return count;
    }

    size_t total() const { return reads_[0].size() + reads_[1].size() + reads_[2].size() + reads_[3].size(); }

  private:
    static void cut(std::vector<std::pair<uint64_t, uint64_t>>& spans, uint64_t from, uint64_t to) {
        std::vector<std::pair<uint64_t, uint64_t>> kept;
        for (const auto& span : spans) {
            if (to <= span.first || from >= span.second) {
                kept.push_back(span);
                continue;
            }
            if (span.first < from)
                kept.push_back({span.first, from});
            if (to < span.second)
                kept.push_back({to, span.second});
        }
        spans = kept;
    }

    Harness& bench_;
    const DecResets& resets_;
    std::array<std::vector<AdcRead>, 4> reads_;
};

// Masks and extremes of every read against the stimulus, each with its negative
void check_ledger(Harness& bench, const std::string& name, const AdcLedger& ledger, bool faults_planted) {
    ResultFile& results = bench.results();
    std::string first;
    size_t masks = ledger.misfits("mask", first);
    std::string masks_note = std::to_string(ledger.total()) + " reads, " + std::to_string(masks) + " with a mask outside the samples sent";
    results.check(name + "_adc_masks", ledger.total() > 0 && masks == 0, masks_note + (first.empty() ? "" : ", " + first));

    first.clear();
    size_t extremes = ledger.misfits("est", first);
    results.check(name + "_adc_extremes", ledger.total() > 0 && extremes == 0,
                  std::to_string(ledger.total()) + " reads, " + std::to_string(extremes) +
                      " with an extreme outside the samples sent" + (first.empty() ? "" : ", " + first));

    // The camera's own codes differ from those sent only where a fault is planted.
    if (faults_planted) {
        std::string unused;
        size_t caught = ledger.misfits("mask", unused, true);
        results.check(name + "_adc_masks_negative", caught > 0,
                      "the same reads against the camera's codes before the faults: " + std::to_string(caught) +
                          " rejected");
    }
    std::string unused;
    size_t caught = ledger.misfits("est", unused, false, 1);
    results.check(name + "_adc_extremes_negative", caught > 0,
                  "the same reads against the extremes moved inward by one code: " + std::to_string(caught) +
                      " rejected");
}

// Ports and channels on, cameras as the configuration gives them
void start(Harness& bench, const HarnessConfig& config) {
    bench.run_for_us(300);
    bring_up(bench, {0, 1, 2, 3}, 1);
    bench.run_lines(frame_lines(config));
}

// A stuck bit and a shorted pair on camera 2's lines, the other channels clean
constexpr int kFaultChannel = 2;
constexpr int kStuckBit = 1;
constexpr int kShorted[2] = {2, 3};

void adc_faults(HarnessConfig config) {
    AdcFault fault;
    fault.stuck_bit = kStuckBit;
    fault.stuck_high = false;
    fault.shorted_bits[0] = kShorted[0];
    fault.shorted_bits[1] = kShorted[1];
    fault.wired_or = false;
    config.adc_faults[kFaultChannel] = fault;
    Harness bench(config);
    DecResets resets(bench);
    AdcLedger ledger(bench, resets);
    const std::string& name = config.name;
    std::printf("%s: ADC bit %d of channel %d stuck at 0, bits %d and %d wired-AND\n", name.c_str(), kStuckBit,
                kFaultChannel, kShorted[0], kShorted[1]);

    start(bench, config);
    for (int round = 0; round < 4; ++round) {
        ledger.add(read_sets(bench, name, 0, 4));
        bench.run_lines(frame_lines(config) / 2);
    }
    bench.finish_checks();
    check_ledger(bench, name, ledger, true);

    // Every read after the first covers several lines of a camera, so every
    // clean bit must have been seen both ways and every clean neighbouring
    // pair unequal. A shorted pair leaves its bit out of the split mask.
    auto shown = [&](int faulty, uint16_t stuck_low, uint16_t pair, std::string& text) {
        bool ok = true;
        for (int c = 0; c < 4; ++c)
            for (size_t k = 1; k < ledger.reads(c).size(); ++k) {
                const AdcRead& read = ledger.reads(c)[k];
                uint16_t want_high = c == faulty ? uint16_t(0x3FF & ~stuck_low) : 0x3FF;
                uint16_t want_split = c == faulty ? uint16_t(0x1FF & ~pair) : 0x1FF;
                bool fits = read.complete && read.high == want_high && read.low == 0x3FF && read.split == want_split;
                if (!fits && ok)
                    text = "channel " + std::to_string(c) + " read " + std::to_string(k) + ": " + describe(read);
                ok &= fits;
            }
        return ok;
    };
    uint16_t stuck = uint16_t(1 << kStuckBit);
    uint16_t pair = uint16_t(1 << std::min(kShorted[0], kShorted[1]));
    std::string text, unused;
    bool faults_shown = shown(kFaultChannel, stuck, pair, text);
    AdcSeen sent = bench.adc_sent(kFaultChannel, 0, bench.now(), false);
    bench.results().check(name + "_adc_faults_shown", faults_shown,
                          "channel " + std::to_string(kFaultChannel) + " without bit " + std::to_string(kStuckBit) +
                              " in the seen-high mask and pair " + std::to_string(kShorted[0]) + "-" +
                              std::to_string(kShorted[1]) + " in the split mask, every other channel full in every "
                              "read after the first; all samples sent to the channel: " + describe(sent) +
                              (text.empty() ? "" : ", not so in " + text));
    bool elsewhere_caught = !shown(1, stuck, pair, unused);
    bool short_missed_caught = !shown(kFaultChannel, stuck, 0, unused);
    bench.results().check(name + "_adc_faults_shown_negative", elsewhere_caught && short_missed_caught,
                          std::string("the same reads with the faults expected on channel 1 are ") +
                              (elsewhere_caught ? "rejected" : "accepted") + ", with the short not expected " +
                              (short_missed_caught ? "rejected" : "accepted"));
}

// Cameras 0 and 2 unplugged, so that their ADCs give code 224 and never
// bits 8 and 9. Each transfer reads all four sets, and before it one sample of
// each channel is planted near the moment its read moves the set: a high bit 9
// or bit 8 on channels 0 and 2, a high or low clip on 1 and 3. The marker
// alternates, so that a read can hold its own marker and the one before.
// Channels 0 and 1 take the even offsets from the found move, 2 and 3 the odd.
constexpr int kRoundTransfers = 20;
constexpr int kRoundFirstOffset = -32;
constexpr uint16_t kUnpluggedCode = 224;

struct Marker {
    int transfer = 0;
    int channel = 0;
    int offset = 0;
    size_t planted = 0;
};

bool shows(const AdcRead& read, int channel, int transfer) {
    if (!read.complete)
        return false;
    if (channel % 2 == 0)
        return (read.high >> (transfer % 2 ? 8 : 9)) & 1;
    return transfer % 2 ? read.lowest == 0 : read.highest == 0x3FF;
}

uint16_t marker_code(int channel, int transfer) {
    if (channel % 2 == 0)
        return uint16_t(kUnpluggedCode | (transfer % 2 ? 0x100 : 0x200));
    return transfer % 2 ? 0x000 : 0x3FF;
}

// Each marker must show in the read of its transfer or in the next, never in both.
size_t markers_lost_or_doubled(const std::vector<Marker>& markers,
                               const std::array<std::vector<AdcRead>, 4>& reads, std::string& first,
                               std::array<int, 2>& where) {
    size_t wrong = 0;
    where = {0, 0};
    for (const Marker& marker : markers) {
        const std::vector<AdcRead>& own = reads[marker.channel];
        size_t k = size_t(marker.transfer) + 1;
        bool in_own = k < own.size() && shows(own[k], marker.channel, marker.transfer);
        bool in_next = k + 1 < own.size() && shows(own[k + 1], marker.channel, marker.transfer);
        where[0] += in_own && !in_next;
        where[1] += in_next && !in_own;
        if (in_own == in_next && !wrong++)
            first = "channel " + std::to_string(marker.channel) + " transfer " + std::to_string(marker.transfer) +
                    " offset " + std::to_string(marker.offset) + (in_own ? " in both reads" : " in neither read");
    }
    return wrong;
}

void adc_round(HarnessConfig config) {
    config.present[0] = false;
    config.present[2] = false;
    Harness bench(config);
    DecResets resets(bench);
    AdcLedger ledger(bench, resets);
    ResultFile& results = bench.results();
    const std::string& name = config.name;
    start(bench, config);
    ledger.add(read_sets(bench, name, 0, 4));
    bench.run_lines(1);

    // Find where each read moves its set: a ramp on each unplugged channel
    // around the estimated move, first one code every 8 samples, then one
    // code a sample around the first result.
    std::array<double, 4> move{};
    for (int c : {0, 2})
        move[c] = (116 + (kMoveEarliestQuarters + kMoveLatestQuarters) / 2 + kSetStride * c * kByteQuarters) * kQuarterPs;
    bool calibrated = true;
    std::string calibration_note;
    for (int step : {8, 1}) {
        const int codes = 768;
        const int first_code = 256;
        uint64_t queued = bench.now();
        std::array<std::vector<size_t>, 4> ramps;
        for (int c : {0, 2}) {
            uint64_t from = queued + uint64_t(std::max(0.0, move[c] - codes * step / 2 * kSamplePs));
            for (int n = 0; n < codes * step; ++n)
                ramps[c].push_back(bench.plant_sample(c, from, uint16_t(first_code + n / step)));
        }
        std::vector<AdcRead> found = read_sets(bench, name, 0, 4);
        ledger.add(found);
        for (int c : {0, 2}) {
            int last = int(found[c].highest) - first_code;
            bool inside = found[c].complete && last >= 0 && last < codes - 1;
            calibrated &= inside;
            if (inside)
                move[c] = double(bench.planted()[ramps[c][size_t(last * step + step / 2)]].time_ps - queued);
            char text[140];
            std::snprintf(text, sizeof text, "%sstep %d channel %d code %u, %.3f us after the transfer was queued",
                          calibration_note.empty() ? "" : "; ", step, c, found[c].highest, move[c] * 1e-6);
            calibration_note += text;
        }
        bench.run_lines(1);
    }
    move[1] = (move[0] + move[2]) / 2;
    move[3] = move[2] + (move[2] - move[0]) / 2;
    results.check(name + "_adc_move_found", calibrated, calibration_note);

    // Markers from 32 samples before the found move to 7 after
    std::vector<Marker> markers;
    for (int transfer = 0; calibrated && transfer < kRoundTransfers; ++transfer) {
        bench.run_lines(1);
        uint64_t queued = bench.now();
        for (int c = 0; c < 4; ++c) {
            int offset = kRoundFirstOffset + 2 * transfer + c / 2;
            uint64_t at = queued + uint64_t(move[c] + offset * kSamplePs);
            markers.push_back({transfer, c, offset, bench.plant_sample(c, at, marker_code(c, transfer))});
        }
        ledger.add(read_sets(bench, name, 0, 4));
    }
    bench.run_lines(1);
    ledger.add(read_sets(bench, name, 0, 4));
    bench.finish_checks();
    check_ledger(bench, name, ledger, false);

    // reads from the last calibration on, so that transfer t's read is t + 1
    std::array<std::vector<AdcRead>, 4> reads;
    for (int c = 0; c < 4; ++c)
        reads[c].assign(ledger.reads(c).begin() + 2, ledger.reads(c).end());
    std::string first;
    std::array<int, 2> where{};
    size_t wrong = markers_lost_or_doubled(markers, reads, first, where);
    char note[200];
    std::snprintf(note, sizeof note,
                  "%zu markers at offsets %d to %d samples from the found move, %d in their own read, %d in the next",
                  markers.size(), kRoundFirstOffset, kRoundFirstOffset + 2 * kRoundTransfers - 1, where[0], where[1]);
    results.check(name + "_adc_markers_once", calibrated && !markers.empty() && wrong == 0,
                  note + (first.empty() ? std::string() : ", " + first));

    // the same reads with one marker removed and one shown twice
    std::array<std::vector<AdcRead>, 4> lost = reads, doubled = reads;
    std::array<int, 2> unused_where{};
    std::string unused;
    bool lost_caught = false, doubled_caught = false;
    if (!markers.empty()) {
        const Marker& marker = markers[markers.size() / 2];
        for (size_t k : {size_t(marker.transfer) + 1, size_t(marker.transfer) + 2}) {
            AdcRead& read = lost[marker.channel][k];
            if (marker.channel % 2 == 0)
                read.high = uint16_t(read.high & ~(marker.transfer % 2 ? 0x100 : 0x200));
            else if (marker.transfer % 2)
                read.lowest = 48;
            else
                read.highest = 905;
            AdcRead& twice = doubled[marker.channel][k];
            if (marker.channel % 2 == 0)
                twice.high = uint16_t(twice.high | (marker.transfer % 2 ? 0x100 : 0x200));
            else if (marker.transfer % 2)
                twice.lowest = 0;
            else
                twice.highest = 0x3FF;
        }
        lost_caught = markers_lost_or_doubled(markers, lost, unused, unused_where) > 0;
        doubled_caught = markers_lost_or_doubled(markers, doubled, unused, unused_where) > 0;
    }
    results.check(name + "_adc_markers_once_negative", lost_caught && doubled_caught,
                  std::string("the same reads with one marker taken out are ") + (lost_caught ? "rejected" : "accepted") +
                      ", with it in both reads " + (doubled_caught ? "rejected" : "accepted"));
}

}  // namespace

const ScenarioTable kAdcScenarios = {
    {"adc_faults", adc_faults},
    {"adc_round", adc_round},
};

}  // namespace ks
