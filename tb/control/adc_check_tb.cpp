// ADC input check bench

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vadc_check_top.h"
#include "verilated.h"

#include "../bfm/i2c_master.h"
#include "../bfm/result_file.h"

namespace {

constexpr int kChannels = 4;
constexpr uint16_t kCheckBase = 0x0400;
constexpr int kStride = 0x10;
constexpr uint16_t kNormalLow = 0x040;
constexpr uint16_t kNormalHigh = 0x0FF;
constexpr uint16_t kClipHigh = 0x3FF;
constexpr uint16_t kClipLow = 0x000;
// the only code whose bits 8 and 9 differ
constexpr uint16_t kSplit = 0x100;
constexpr int kRareKinds = 3;

// A code reaches the register side's set within this time of reaching
// adc_code: 8 ref periods and 5 dec periods.
constexpr uint64_t kBoundPs = 8 * 37037 + 5 * 12346;

struct Set {
    uint16_t high = 0, low = 0, split = 0, lowest = 0x3FF, highest = 0;

    void add(uint16_t code) {
        high |= code;
        low |= uint16_t(~code & 0x3FF);
        split |= uint16_t(((code >> 1) ^ code) & 0x1FF);
        lowest = std::min(lowest, code);
        highest = std::max(highest, code);
    }
    void merge(const Set& other) {
        high |= other.high;
        low |= other.low;
        split |= other.split;
        lowest = std::min(lowest, other.lowest);
        highest = std::max(highest, other.highest);
    }
    bool operator==(const Set& other) const {
        return high == other.high && low == other.low && split == other.split && lowest == other.lowest &&
               highest == other.highest;
    }
    std::string text() const {
        char buffer[80];
        std::snprintf(buffer, sizeof buffer, "high %03x low %03x split %03x min %03x max %03x", high, low, split,
                      lowest, highest);
        return buffer;
    }
};

// Every code a channel took, with the time it reached adc_code
struct Stream {
    std::vector<uint16_t> code;
    std::vector<uint64_t> time;
    // possible ends of the run of codes that the last read returned
    std::vector<size_t> cuts{0};
    // first code after a dec reset that no read has passed yet
    size_t reset_index = SIZE_MAX;
    uint64_t clip_time[kRareKinds] = {UINT64_MAX, UINT64_MAX, UINT64_MAX};
    // rare codes taken and not yet placed in a read
    std::vector<size_t> clips;
};

class Bench {
  public:
    Bench(uint32_t seed) : rng_(seed) {
        top_ = std::make_unique<Vadc_check_top>();
        std::uniform_real_distribution<double> ppm(-300e-6, 300e-6);
        half_ps_[0] = uint64_t(1e6 / 27.0 / 2 * (1 + ppm(rng_)));
        half_ps_[1] = uint64_t(1e6 / 81.0 / 2 * (1 + ppm(rng_)));
        next_ps_[0] = half_ps_[0];
        next_ps_[1] = half_ps_[1] + 1111;
        top_->i2c_scl = 1;
        top_->i2c_sda_in = 1;
        top_->rst_ref = 1;
        top_->rst_dec = 1;
        top_->eval();
    }

    uint64_t now() const { return now_; }
    Stream& stream(int c) { return streams_[c]; }
    bool dec_reset = true;
    bool ref_reset = true;
    uint64_t strobe_ps[kChannels] = {};
    uint64_t clips_placed = 0;

    void run_for(uint64_t ps) {
        uint64_t end = now_ + ps;
        while (now_ < end)
            step();
    }

    std::vector<uint8_t> read(uint16_t address, size_t length) {
        bool finished = false;
        std::vector<uint8_t> data;
        master_ = ks::I2cMaster(0x3C, 400e3);
        master_.read(address, length, [&](const ks::I2cTransfer& t) {
            finished = true;
            if (t.acknowledged)
                data = t.data;
        });
        uint64_t limit = now_ + 5'000'000'000ull;
        while (!finished && now_ < limit)
            step();
        return data;
    }

    // Place one rare code of each kind near the time that a read strobe is expected.
    void place_clips(int c, uint64_t expected_ps) {
        std::uniform_int_distribution<int64_t> offset(-600'000, 150'000);
        for (int kind = 0; kind < kRareKinds; ++kind) {
            streams_[c].clip_time[kind] = uint64_t(int64_t(expected_ps) + offset(rng_));
            ++clips_placed;
        }
    }

  private:
    void step() {
        uint64_t next = std::min(next_ps_[0], next_ps_[1]);
        uint64_t bus = master_.next_event();
        if (bus < next) {
            now_ = std::max(now_, bus);
            update_bus();
            return;
        }
        int which = next_ps_[0] <= next_ps_[1] ? 0 : 1;
        now_ = next;
        level_[which] = !level_[which];
        next_ps_[which] += half_ps_[which];
        if (which == 0)
            top_->clk_ref = level_[0];
        else
            top_->clk_dec = level_[1];
        top_->eval();
        if (level_[which]) {
            if (which == 0)
                after_ref();
            else
                after_dec();
            top_->eval();
        }
        update_bus();
    }

    void after_ref() {
        top_->rst_ref = ref_reset;
        if (top_->read_strobe && (top_->read_address & 0xFFCF) == kCheckBase)
            strobe_ps[(top_->read_address >> 4) & 3] = now_;
    }

    // Drive the next codes. The codes of the cycle just ended count if the
    // reset was low in that cycle.
    void after_dec() {
        for (int c = 0; c < kChannels; ++c) {
            Stream& s = streams_[c];
            if (!top_->rst_dec) {
                if (driven_[c] == kClipHigh || driven_[c] == kClipLow || driven_[c] == kSplit)
                    s.clips.push_back(s.code.size());
                s.code.push_back(driven_[c]);
                s.time.push_back(driven_ps_);
            }
            uint16_t code = uint16_t(std::uniform_int_distribution<int>(kNormalLow, kNormalHigh)(rng_));
            if (dec_reset)
                code = kClipHigh;
            for (int kind = 0; kind < kRareKinds; ++kind) {
                if (now_ >= s.clip_time[kind]) {
                    code = kind == 0 ? kClipHigh : kind == 1 ? kClipLow : kSplit;
                    s.clip_time[kind] = UINT64_MAX;
                    break;
                }
            }
            driven_[c] = code;
        }
        uint64_t codes = 0;
        for (int c = 0; c < kChannels; ++c)
            codes |= uint64_t(driven_[c]) << (10 * c);
        top_->adc_code = codes;
        driven_ps_ = now_;
        if (dec_reset && !top_->rst_dec) {
            for (int c = 0; c < kChannels; ++c)
                streams_[c].reset_index = streams_[c].code.size();
        }
        top_->rst_dec = dec_reset;
    }

    void update_bus() {
        bool scl = !master_.scl_low();
        bool sda = !(master_.sda_low() || top_->i2c_sda_drive_low);
        if (scl != scl_seen_ || sda != sda_seen_ || now_ >= master_.next_event()) {
            master_.step(now_, scl, sda);
            scl = !master_.scl_low();
            sda = !(master_.sda_low() || top_->i2c_sda_drive_low);
        }
        scl_seen_ = scl;
        sda_seen_ = sda;
        top_->i2c_scl = scl;
        top_->i2c_sda_in = sda;
    }

    std::mt19937 rng_;
    std::unique_ptr<Vadc_check_top> top_;
    ks::I2cMaster master_{0x3C, 400e3};
    uint64_t half_ps_[2], next_ps_[2];
    bool level_[2] = {};
    uint64_t now_ = 0;
    bool scl_seen_ = true, sda_seen_ = true;
    Stream streams_[kChannels];
    uint16_t driven_[kChannels] = {};
    uint64_t driven_ps_ = 0;
};

Set decode(const std::vector<uint8_t>& bytes, int c) {
    const uint8_t* b = &bytes[kStride * c];
    Set set;
    set.high = uint16_t((b[0] & 3) << 8 | b[1]);
    set.low = uint16_t((b[2] & 3) << 8 | b[3]);
    set.lowest = uint16_t((b[4] & 3) << 8 | b[5]);
    set.highest = uint16_t((b[6] & 3) << 8 | b[7]);
    set.split = uint16_t((b[8] & 1) << 8 | b[9]);
    return set;
}

struct Judgement {
    bool matched = false;
    // clips before the strobe, in this read or left to the next
    int in_read = 0, deferred = 0;
    uint64_t youngest_in_ps = UINT64_MAX, oldest_deferred_ps = 0;
};

// The read must be the set of one run of codes that starts at a possible end
// of the last read's run. Every code that reached adc_code at least the bound
// before the strobe must be in it, and no code after the strobe. Just after a
// dec reset, the run is a run of codes before the reset merged with a run from
// the reset on, because the codes that dec held at the reset are lost.
Judgement judge(Stream& s, const Set& read, uint64_t strobe_ps) {
    size_t newest = std::lower_bound(s.time.begin(), s.time.end(), strobe_ps) - s.time.begin();
    size_t oldest = std::lower_bound(s.time.begin(), s.time.end(), strobe_ps > kBoundPs ? strobe_ps - kBoundPs : 0) -
                    s.time.begin();
    Judgement judgement;
    std::vector<size_t> cuts;

    if (s.reset_index == SIZE_MAX || s.reset_index > newest) {
        for (size_t start : s.cuts) {
            Set run;
            for (size_t k = start; k <= newest; ++k) {
                if (k >= oldest && run == read)
                    cuts.push_back(k);
                if (k < newest)
                    run.add(s.code[k]);
            }
        }
    } else {
        size_t boundary = s.reset_index;
        std::vector<std::pair<size_t, Set>> after;
        Set run;
        for (size_t k = boundary; k <= newest; ++k) {
            if (k >= oldest)
                after.push_back({k, run});
            if (k < newest)
                run.add(s.code[k]);
        }
        std::vector<bool> taken(after.size(), false);
        for (size_t start : s.cuts) {
            Set before;
            for (size_t j = start; j <= boundary && j <= s.code.size(); ++j) {
                for (size_t i = 0; i < after.size(); ++i) {
                    Set both = before;
                    both.merge(after[i].second);
                    if (!taken[i] && both == read) {
                        taken[i] = true;
                        cuts.push_back(after[i].first);
                    }
                }
                if (j < boundary)
                    before.add(s.code[j]);
            }
        }
        s.reset_index = SIZE_MAX;
    }
    std::sort(cuts.begin(), cuts.end());
    cuts.erase(std::unique(cuts.begin(), cuts.end()), cuts.end());
    judgement.matched = !cuts.empty();
    if (!judgement.matched)
        return judgement;
    s.cuts = cuts;

    // sort the clips by the side of the cut they fell on
    std::vector<size_t> open;
    for (size_t clip : s.clips) {
        uint64_t age = strobe_ps - std::min(strobe_ps, s.time[clip]);
        if (clip < cuts.front()) {
            ++judgement.in_read;
            judgement.youngest_in_ps = std::min(judgement.youngest_in_ps, age);
        } else if (clip >= cuts.back() && s.time[clip] < strobe_ps) {
            ++judgement.deferred;
            judgement.oldest_deferred_ps = std::max(judgement.oldest_deferred_ps, age);
            open.push_back(clip);
        } else {
            open.push_back(clip);
        }
    }
    s.clips = open;
    return judgement;
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    std::string result_path = argc > 1 ? argv[1] : "";
    uint32_t seed = argc > 2 ? uint32_t(std::stoul(argv[2])) : 1;
    int reads = argc > 3 ? std::stoi(argv[3]) : 60;
    ks::ResultFile result(result_path);
    Bench bench(seed);
    std::mt19937 rng(seed * 5 + 3);

    // come out of reset, dec first, and let the status loop start
    std::printf("adc_check: reset\n");
    bench.run_for(2'000'000);
    bench.dec_reset = false;
    bench.run_for(300'000);
    bench.ref_reset = false;
    bench.run_for(5'000'000);

    // Learn when each channel's strobe comes in a 32-byte read, then place
    // the rare codes of every channel around it in each later read.
    uint64_t failures = 0, judged = 0, stray_bits = 0;
    uint64_t youngest_in = UINT64_MAX, oldest_deferred = 0;
    int in_read = 0, deferred = 0;
    uint64_t delay_ps[kChannels] = {};
    bool reset_judged = false;
    std::string first_failure;
    for (int r = 0; r <= reads; ++r) {
        uint64_t start = bench.now();
        if (r > 0) {
            for (int c = 0; c < kChannels; ++c)
                bench.place_clips(c, start + delay_ps[c]);
        }
        if (r % 10 == 0)
            std::printf("adc_check: read %d of %d\n", r, reads);
        auto bytes = bench.read(kCheckBase, kStride * kChannels);
        if (bytes.size() != kStride * kChannels) {
            result.check("adc_check_read", false, "read " + std::to_string(r) + " was not acknowledged");
            return 1;
        }
        for (int c = 0; c < kChannels; ++c) {
            // unused bits and offsets 0x0A to 0x0F read 0
            const uint8_t* b = &bytes[kStride * c];
            stray_bits += (b[0] >> 2) + (b[2] >> 2) + (b[4] >> 2) + (b[6] >> 2) + (b[8] >> 1);
            for (int offset = 10; offset < kStride; ++offset)
                stray_bits += b[offset];
            if (r == 0)
                delay_ps[c] = bench.strobe_ps[c] - start;
            Judgement judgement = judge(bench.stream(c), decode(bytes, c), bench.strobe_ps[c]);
            ++judged;
            if (!judgement.matched) {
                if (failures++ == 0)
                    first_failure = "read " + std::to_string(r) + " channel " + std::to_string(c) + ": " +
                                    decode(bytes, c).text() + " is no run of codes ending in the bound";
                continue;
            }
            in_read += judgement.in_read;
            deferred += judgement.deferred;
            youngest_in = std::min(youngest_in, judgement.youngest_in_ps);
            oldest_deferred = std::max(oldest_deferred, judgement.oldest_deferred_ps);
        }

        // Stop at the first set that matches no run. Later reads would be
        // judged from stale cut points, which grows the search with every read.
        if (failures) {
            std::printf("adc_check: stopped after read %d, %s\n", r, first_failure.c_str());
            break;
        }

        // a dec reset halfway, between two reads
        if (r == reads / 2) {
            std::printf("adc_check: dec reset\n");
            bench.run_for(std::uniform_int_distribution<uint64_t>(0, 2'000'000)(rng));
            bench.dec_reset = true;
            bench.run_for(1'000'000);
            bench.dec_reset = false;
            bench.run_for(3'000'000);
            reset_judged = true;
        }
        bench.run_for(std::uniform_int_distribution<uint64_t>(0, 20'000'000)(rng));
    }

    char note[320];
    std::snprintf(note, sizeof note,
                  "%llu sets of %d reads each one run of codes with a dec reset between two reads, "
                  "%llu single-sample clips and splits of bits 8 and 9 placed within 0.6 us of a strobe, none lost",
                  (unsigned long long)(judged - failures), reads + 1, (unsigned long long)bench.clips_placed);
    result.check("adc_check_every_code_once", failures == 0 && judged > 0 && reset_judged,
                 failures == 0 ? std::string(note) : first_failure);

    // Clips on both sides of the strobe show the phases met, and the oldest
    // clip left to the next read shows the delay against the bound.
    std::snprintf(note, sizeof note,
                  "%d of them read, the youngest %.0f ns before its strobe; %d left to the read after the "
                  "first strobe that followed them, the oldest %.0f ns before it (bound %.0f ns)",
                  in_read, youngest_in == UINT64_MAX ? 0.0 : youngest_in * 1e-3, deferred, oldest_deferred * 1e-3,
                  kBoundPs * 1e-3);
    result.check("adc_check_unused_zero", stray_bits == 0,
                 "unused bits of offsets 0x00 to 0x09 and offsets 0x0A to 0x0F read 0 in every read");
    result.check("adc_check_delay_bound", failures == 0 && in_read > 0 && deferred > 0 &&
                 oldest_deferred < kBoundPs, note);
    return result.failed() ? 1 : 0;
}
