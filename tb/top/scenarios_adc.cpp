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

// The slave must have a read byte before the master clocks its first bit.
// It may fetch the byte from the acknowledge of the byte before, or from the
// R/W bit for the first, and a move can take one ref edge after the strobe.
constexpr uint64_t kMoveAfterBitPs = 100000;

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
    uint64_t queued = 0;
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

// Read the sets of count channels from first in one transfer. SCL rises
// after the repeated start give each set's move window: rise 8 is the R/W bit,
// and data byte j begins with rise 10 + 9 j.
std::vector<AdcRead> read_sets(Harness& bench, const std::string& name, int first, int count) {
    size_t length = size_t(kSetStride * (count - 1) + kSetBytes);
    std::vector<I2cSegment> segments = {I2cSegment::write(reg::kDevice, adc_set(first)),
                                        I2cSegment::receive(reg::kDevice, length)};
    std::vector<uint64_t> rises;
    bool scl = true;
    auto hook = bench.on_step;
    bench.on_step = [&] {
        bool level = bench.top().i2c_scl;
        if (level && !scl)
            rises.push_back(bench.now());
        scl = level;
        if (hook)
            hook();
    };

    bool done = false;
    uint64_t queued = bench.now();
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
    bench.on_step = hook;

    std::vector<uint64_t> after;
    for (uint64_t rise : rises)
        if (rise > repeated)
            after.push_back(rise);
    std::vector<AdcRead> reads;
    for (int i = 0; i < count; ++i) {
        AdcRead read;
        read.channel = first + i;
        read.queued = queued;
        size_t byte = size_t(kSetStride * i);
        size_t from = byte ? 10 + 9 * (byte - 1) : 8;
        size_t to = 10 + 9 * byte;
        read.complete = repeated && after.size() >= to && bytes.size() >= std::min(length, byte + kSetStride);
        if (!read.complete) {
            reads.push_back(read);
            continue;
        }
        read.earliest = after[from - 1];
        read.latest = after[to - 1] + kMoveAfterBitPs;
        const uint8_t* b = &bytes[byte];
        read.high = uint16_t((b[0] & 3) << 8 | b[1]);
        read.low = uint16_t((b[2] & 3) << 8 | b[3]);
        read.lowest = uint16_t((b[4] & 3) << 8 | b[5]);
        read.highest = uint16_t((b[6] & 3) << 8 | b[7]);
        read.split = uint16_t((b[8] & 1) << 8 | b[9]);
        read.unused_bits = uint8_t((b[0] | b[2] | b[4] | b[6]) & 0xFC) | uint8_t(b[8] & 0xFE);
        for (size_t k = byte + kSetBytes; k < std::min(length, byte + kSetStride); ++k)
            read.unused_bits |= bytes[k];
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
            uint64_t release = span.second;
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

    // Faults of one read against the samples, empty if it fits, with the
    // kinds of fault before the bar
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
        return faults + "| " + describe(read) + " against sure " + describe(sure) + " and possible " +
               describe(possible);
    }

    // Reads that do not fit, for one aspect, with the first fault for the note
    size_t misfits(const std::string& aspect, std::string& first, bool camera = false, int extremes_moved = 0) const {
        size_t count = 0;
        for (int c = 0; c < 4; ++c)
            for (size_t k = 0; k < reads_[c].size(); ++k) {
                std::string faults = judge(c, k, camera, extremes_moved);
                bool incomplete = !reads_[c][k].complete;
                if (faults.empty() || (!incomplete && faults.substr(0, faults.find('|')).find(aspect) == std::string::npos))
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
    results.check(name + "_adc_masks", ledger.total() > 0 && masks == 0,
                  std::to_string(ledger.total()) + " reads, " + std::to_string(masks) +
                      " with a mask outside the samples sent" + (first.empty() ? "" : ", " + first));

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
// Channel c takes the offsets from the found move that leave c in steps of 4.
constexpr int kRoundTransfers = 10;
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

    // Find where each read moves its set: a ramp of one code every four
    // samples on each unplugged channel across its move window of the read
    // before, then a read that takes the rest of the ramps.
    std::vector<AdcRead> cleared = read_sets(bench, name, 0, 4);
    ledger.add(cleared);
    bench.run_lines(1);
    std::array<double, 4> move{};
    for (int c = 0; c < 4; ++c)
        move[c] = (cleared[c].earliest + cleared[c].latest) / 2.0 - double(cleared[c].queued);
    const int codes = 768;
    const int first_code = 256;
    const int step = 4;
    uint64_t queued = bench.now();
    std::array<std::vector<size_t>, 4> ramps;
    for (int c : {0, 2}) {
        uint64_t from = queued + uint64_t(std::max(0.0, move[c] - codes * step / 2 * kSamplePs));
        for (int n = 0; n < codes * step; ++n)
            ramps[c].push_back(bench.plant_sample(c, from, uint16_t(first_code + n / step)));
    }
    std::vector<AdcRead> found = read_sets(bench, name, 0, 4);
    ledger.add(found);
    bool calibrated = true;
    std::string calibration_note;
    for (int c : {0, 2}) {
        int last = int(found[c].highest) - first_code;
        bool inside = found[c].complete && last >= 0 && last < codes - 1;
        calibrated &= inside;
        double window = move[c];
        if (inside)
            move[c] = double(bench.planted()[ramps[c][size_t(last * step + step - 1)]].time_ps - queued);
        char text[160];
        std::snprintf(text, sizeof text, "%schannel %d code %u, last sample %.3f us after the transfer was queued "
                      "(window middle %.3f us)", c ? "; " : "", c, found[c].highest, move[c] * 1e-6, window * 1e-6);
        calibration_note += text;
    }
    double window_1 = (cleared[1].earliest + cleared[1].latest) / 2.0 - double(cleared[1].queued);
    double window_3 = (cleared[3].earliest + cleared[3].latest) / 2.0 - double(cleared[3].queued);
    move[1] = move[0] + window_1 - (cleared[0].earliest + cleared[0].latest) / 2.0 + double(cleared[0].queued);
    move[3] = move[2] + window_3 - (cleared[2].earliest + cleared[2].latest) / 2.0 + double(cleared[2].queued);
    results.check(name + "_adc_move_found", calibrated, calibration_note);
    bench.run_lines(1);
    ledger.add(read_sets(bench, name, 0, 4));

    // Markers from 32 samples before the found move to 7 after
    std::vector<Marker> markers;
    for (int transfer = 0; calibrated && transfer < kRoundTransfers; ++transfer) {
        bench.run_lines(1);
        uint64_t queued = bench.now();
        for (int c = 0; c < 4; ++c) {
            int offset = kRoundFirstOffset + 4 * transfer + c;
            uint64_t at = queued + uint64_t(move[c] + offset * kSamplePs);
            markers.push_back({transfer, c, offset, bench.plant_sample(c, at, marker_code(c, transfer))});
        }
        ledger.add(read_sets(bench, name, 0, 4));
    }
    bench.run_lines(1);
    ledger.add(read_sets(bench, name, 0, 4));
    bench.finish_checks();
    check_ledger(bench, name, ledger, false);

    // reads from the one after the ramps on, so that transfer t's read is t + 1
    std::array<std::vector<AdcRead>, 4> reads;
    for (int c = 0; c < 4; ++c)
        reads[c].assign(ledger.reads(c).begin() + 2, ledger.reads(c).end());
    std::string first;
    std::array<int, 2> where{};
    size_t wrong = markers_lost_or_doubled(markers, reads, first, where);
    char note[200];
    std::snprintf(note, sizeof note,
                  "%zu markers at offsets %d to %d samples from the found move, %d in their own read, %d in the next",
                  markers.size(), kRoundFirstOffset, kRoundFirstOffset + 4 * kRoundTransfers - 1, where[0], where[1]);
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

// A clip on each side of a mem reset and of a byte reset must reach the read
// after it. A clip before a dec reset must reach the read made in the reset,
// and a clip sent in the reset must not be taken.
void plant_clips(Harness& bench, int c, std::function<void()> between) {
    bench.plant_sample(c, bench.now() + 20000000, 0x3FF);
    bench.run_for_us(40);
    between();
    bench.plant_sample(c, bench.now() + 20000000, 0x000);
    bench.run_for_us(40);
}

bool clips_in(const AdcRead& read, bool high, bool low) {
    return read.complete && (read.highest == 0x3FF) == high && (read.lowest == 0) == low;
}

void adc_resets(HarnessConfig config) {
    Harness bench(config);
    DecResets resets(bench);
    AdcLedger ledger(bench, resets);
    ResultFile& results = bench.results();
    const std::string& name = config.name;
    start(bench, config);
    ledger.add(read_sets(bench, name, 0, 4));

    // byte reset on channel 2, mem reset on channel 1
    std::array<std::vector<AdcRead>, 2> after;
    const std::array<uint8_t, 2> domains = {reg::kByte, reg::kMem};
    const std::array<int, 2> channels = {2, 1};
    for (int i = 0; i < 2; ++i) {
        std::printf("%s: clips on channel %d before and after a soft reset 0x%02X\n", name.c_str(), channels[i],
                    domains[i]);
        plant_clips(bench, channels[i], [&] { bench.soft_reset(domains[i]); });
        bench.run_lines(frame_lines(config) / 2);
        after[i] = read_sets(bench, name, 0, 4);
        ledger.add(after[i]);

        // The harness judges the frames near a reset on their own only if its
        // window has closed before the next reset opens one.
        bench.run_lines(frame_lines(config));
    }
    results.check(name + "_adc_across_byte_reset", clips_in(after[0][2], true, true),
                  "channel 2 read after the reset: " + describe(after[0][2]));
    results.check(name + "_adc_across_mem_reset", clips_in(after[1][1], true, true),
                  "channel 1 read after the reset: " + describe(after[1][1]));

    // dec reset on channel 3, with a read while dec is held
    size_t before = bench.plant_sample(3, bench.now() + 20000000, 0x3FF);
    bench.run_for_us(40);
    size_t inside = 0;
    std::vector<AdcRead> held;
    bench.soft_reset(reg::kDec, [&] {
        inside = bench.plant_sample(3, bench.now() + 20000000, 0x000);
        bench.run_for_us(60);
        held = read_sets(bench, name, 0, 4);
    });
    ledger.add(held);
    bench.run_lines(frame_lines(config) / 2);
    std::vector<AdcRead> released = read_sets(bench, name, 0, 4);
    ledger.add(released);
    bench.finish_checks();
    check_ledger(bench, name, ledger, false);

    uint64_t low_at = bench.planted()[inside].time_ps;
    bool low_in_reset = false;
    for (const auto& span : resets.spans)
        low_in_reset |= low_at > span.first && low_at < span.second;
    auto dec_fits = [&](const AdcRead& in_reset, const AdcRead& after) {
        return low_in_reset && clips_in(in_reset, true, false) && clips_in(after, false, false);
    };
    char note[300];
    std::snprintf(note, sizeof note,
                  "high clip at %.3f us before the reset, low clip at %.3f us %s; channel 3 read in the reset: %s; "
                  "after the release: %s",
                  bench.planted()[before].time_ps * 1e-6, low_at * 1e-6, low_in_reset ? "in it" : "not in it",
                  describe(held[3]).c_str(), describe(released[3]).c_str());
    results.check(name + "_adc_across_dec_reset", dec_fits(held[3], released[3]), note);

    // the same reads as if a mem reset emptied the set and a dec reset kept the codes sent in it
    bool mem_caught = !clips_in(after[1][1], false, false);
    AdcRead kept = released[3];
    kept.lowest = 0;
    bool dec_caught = !dec_fits(held[3], kept);
    results.check(name + "_adc_across_reset_negative", mem_caught && dec_caught,
                  std::string("the mem read against an emptied set is ") + (mem_caught ? "rejected" : "accepted") +
                      ", the read after the dec release with the low clip kept " +
                      (dec_caught ? "rejected" : "accepted"));
}

// SOURCE_ID read over I2C equals the value the testbench build was given
void source_id(HarnessConfig config) {
    Harness bench(config);
    ResultFile& results = bench.results();
    const std::string& name = config.name;
    bench.run_for_us(150);
    std::vector<uint8_t> first = bench.read_bytes(0x0005, 4);
    bench.soft_reset(reg::kDec | reg::kMem | reg::kByte | reg::kSclkA | reg::kSclkB);
    std::vector<uint8_t> again = bench.read_bytes(0x0000, 9);
    auto value = [](const uint8_t* b) {
        return uint32_t(b[0]) << 24 | uint32_t(b[1]) << 16 | uint32_t(b[2]) << 8 | b[3];
    };
    auto fits = [&](uint32_t expected) {
        return first.size() == 4 && again.size() == 9 && value(first.data()) == expected &&
               value(&again[5]) == expected;
    };
    char note[160];
    std::snprintf(note, sizeof note, "0x%08X, 0x%08X after a soft reset of every domain, build given 0x%08X",
                  first.size() == 4 ? value(first.data()) : 0, again.size() == 9 ? value(&again[5]) : 0,
                  uint32_t(TB_SOURCE_ID));
    results.check(name + "_source_id", fits(uint32_t(TB_SOURCE_ID)), note);
    uint32_t reversed = __builtin_bswap32(uint32_t(TB_SOURCE_ID));
    bool zero_caught = !fits(0), reversed_caught = !fits(reversed);
    results.check(name + "_source_id_negative", zero_caught && reversed_caught,
                  std::string("the same reads against 0, the value of a build without the parameter, are ") +
                      (zero_caught ? "rejected" : "accepted") + ", against the bytes in reverse order " +
                      (reversed_caught ? "rejected" : "accepted"));
    bench.finish_checks();
}

}  // namespace

const ScenarioTable kAdcScenarios = {
    {"adc_faults", adc_faults},
    {"adc_round", adc_round},
    {"adc_resets", adc_resets},
    {"source_id", source_id},
};

}  // namespace ks
