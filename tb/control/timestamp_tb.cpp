// Timestamp crossing testbench

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vks_control.h"
#include "Vks_control___024root.h"
#include "verilated.h"

#include "../bfm/i2c_master.h"
#include "../bfm/result_file.h"

namespace {

enum Domain { kRef, kDec, kMem, kByte, kDomains };

constexpr uint16_t kTimestamp = 0x0044;

// The interface promises the count as dec held it at most about 1 us before
// the read of 0x0044, which is 81 dec cycles.
constexpr int64_t kAgeMost = 81;

// One read of 0x0044: the held word in the cycle of the read strobe, which the
// shadow must copy, and the bench's count at the copy edge
struct Copy {
    uint32_t held = 0;
    uint32_t count = 0;
    uint64_t dec_cycle = 0;
};

class Bench {
  public:
    explicit Bench(uint32_t seed) : rng_(seed), master_(0x3C, 400e3) {
        top_ = std::make_unique<Vks_control>();
        const double mhz[kDomains] = {27.0, 81.0, 135.0, 74.25};
        std::uniform_real_distribution<double> ppm(-300e-6, 300e-6);
        for (int d = 0; d < kDomains; ++d) {
            clocks_[d].half_ps = uint64_t(1e6 / mhz[d] / 2 * (1 + ppm(rng_)));
            clocks_[d].next_ps = clocks_[d].half_ps + d * 1111;
        }
        top_->i2c_scl = 1;
        top_->i2c_sda_in = 1;
        top_->status_lock = 0x7;
        for (int d = 0; d < kDomains; ++d)
            reset_[d] = true;
        top_->eval();
    }

    Vks_control& top() { return *top_; }
    uint64_t now() const { return now_; }
    uint64_t dec_cycles() const { return dec_cycles_; }
    uint32_t count() const { return count_; }
    uint32_t held() const { return top_->rootp->ks_control__DOT__timestamp_word; }
    uint64_t bus_errors() const { return old_errors_ + master_.error_total(); }
    bool in_reset(Domain d) const { return reset_[d]; }

    void set_reset(Domain d, bool on) { reset_[d] = on; }

    // The dec counter takes this value in its next cycle and counts on from it.
    void load(uint32_t value) {
        load_value_ = value;
        load_pending_ = true;
    }

    std::vector<Copy> copies;

    // Held word seen at every ref edge, for the dec reset checks
    struct Sample {
        uint64_t ps;
        uint32_t word;
        uint32_t count;
        bool dec_reset;
    };
    std::vector<Sample> samples;
    bool sampling = false;

    void run_for(uint64_t ps) {
        uint64_t end = now_ + ps;
        while (now_ < end)
            step();
    }

    template <typename Predicate>
    bool run_until(Predicate done, uint64_t limit_ps) {
        uint64_t end = now_ + limit_ps;
        while (!done() && now_ < end)
            step();
        return done();
    }

    std::vector<uint8_t> read(uint16_t address, size_t length) {
        bool finished = false;
        std::vector<uint8_t> data;
        old_errors_ += master_.error_total();
        master_ = ks::I2cMaster(0x3C, 400e3);
        master_.read(address, length, [&](const ks::I2cTransfer& t) {
            finished = true;
            if (t.acknowledged)
                data = t.data;
        });
        run_until([&] { return finished; }, 5'000'000'000ull);
        return data;
    }

  private:
    struct Clock {
        uint64_t half_ps;
        uint64_t next_ps;
        bool level = false;
    };

    void step() {
        uint64_t next = UINT64_MAX;
        int which = -1;
        for (int d = 0; d < kDomains; ++d)
            if (clocks_[d].next_ps < next) {
                next = clocks_[d].next_ps;
                which = d;
            }
        if (master_.next_event() < next) {
            now_ = std::max(now_, master_.next_event());
            update_bus();
            return;
        }
        now_ = next;
        Clock& clock = clocks_[which];
        clock.level = !clock.level;
        clock.next_ps += clock.half_ps;
        switch (which) {
        case kRef: top_->clk_ref = clock.level; break;
        case kDec: top_->clk_dec = clock.level; break;
        case kMem: top_->clk_mem = clock.level; break;
        default: top_->clk_byte = clock.level; break;
        }
        top_->eval();
        if (clock.level)
            after_rise(Domain(which));
        top_->eval();
        update_bus();
    }

    void after_rise(Domain d) {
        switch (d) {
        case kRef: {
            top_->rst_ref = reset_[kRef];
            if (copy_next_) {
                copies.back().count = count_;
                copies.back().dec_cycle = dec_cycles_;
            }

            // A strobe seen after this edge copies at the next one, from the word held until then.
            copy_next_ = top_->rootp->ks_control__DOT__reg_read && top_->rootp->ks_control__DOT__reg_address == kTimestamp;
            if (copy_next_)
                copies.push_back({held(), 0, 0});
            if (sampling)
                samples.push_back({now_, held(), count_, reset_[kDec]});
            break;
        }
        case kDec: {
            // Count as the top level does: 0 in reset and in the first cycle after it
            bool first_after = dec_was_reset_ && !reset_[kDec];
            dec_was_reset_ = reset_[kDec];
            top_->rst_dec = reset_[kDec];
            ++dec_cycles_;
            if (reset_[kDec] || first_after)
                count_ = 0;
            else if (load_pending_)
                count_ = load_value_;
            else
                ++count_;
            load_pending_ = false;
            top_->timestamp = count_;
            break;
        }
        case kMem:
            top_->rst_mem = reset_[kMem];
            break;
        default:
            top_->rst_byte = reset_[kByte];
            break;
        }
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
    std::unique_ptr<Vks_control> top_;
    ks::I2cMaster master_;
    Clock clocks_[kDomains];
    bool reset_[kDomains] = {};
    bool dec_was_reset_ = true;
    uint64_t now_ = 0;
    uint64_t dec_cycles_ = 0;
    uint32_t count_ = 0;
    uint32_t load_value_ = 0;
    bool load_pending_ = false;
    bool copy_next_ = false;
    uint64_t old_errors_ = 0;
    bool scl_seen_ = true;
    bool sda_seen_ = true;
};

uint32_t word_of(const std::vector<uint8_t>& bytes) {
    if (bytes.size() != 4)
        return 0xDEADBEEFu;
    return uint32_t(bytes[0]) << 24 | uint32_t(bytes[1]) << 16 | uint32_t(bytes[2]) << 8 | bytes[3];
}

std::string hex(uint32_t value) {
    char text[12];
    std::snprintf(text, sizeof text, "0x%08X", value);
    return text;
}

// A read is one word: exactly the held word of its 0x0044 strobe, no newer
// than the count at the copy and at most kAgeMost cycles older
std::string read_fault(uint32_t value, const Copy& copy) {
    int64_t age = int64_t(int32_t(copy.count - value));
    if (value != copy.held)
        return "read " + hex(value) + ", held word at the copy " + hex(copy.held);
    if (age < 0 || age > kAgeMost)
        return "read " + hex(value) + " is " + std::to_string(age) + " dec cycles old at the copy";
    return "";
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    std::string result_path = argc > 1 ? argv[1] : "";
    uint32_t seed = argc > 2 ? uint32_t(std::stoul(argv[2])) : 1;
    ks::ResultFile result(result_path);
    Bench bench(seed);

    // come out of reset
    std::printf("timestamp: reset\n");
    bench.run_for(2'000'000);
    for (Domain d : {kDec, kMem, kByte})
        bench.set_reset(d, false);
    bench.run_for(300'000);
    bench.set_reset(kRef, false);
    bench.run_for(5'000'000);

    // Measure the dec cycles from the start of a read to its copy, so that
    // each carry below can be aimed at a chosen cycle around the copy.
    uint64_t start = bench.dec_cycles();
    bench.read(kTimestamp, 4);
    int64_t lead = bench.copies.empty() ? 0 : int64_t(bench.copies.back().dec_cycle - start);
    std::printf("timestamp: copy %lld dec cycles after the start of a read\n", (long long)lead);

    // Carries of every byte and the wrap. Each read loads the bench's counter
    // so that the carry falls between 40 cycles before and 12 after its copy,
    // four cycles apart, which puts it inside the held-word loop of some reads.
    // Reads then return words from either side of the carry.
    struct Carry {
        const char* name;
        uint32_t point;
    };
    const Carry carries[] = {{"7_0", 0x00000100u}, {"15_8", 0x00010000u}, {"23_16", 0x01000000u},
                             {"wrap", 0x00000000u}};
    std::vector<uint32_t> before_23_16, after_23_16;
    Copy copy_23_16{};
    for (const Carry& carry : carries) {
        std::printf("timestamp: carry into %s\n", carry.name);
        int before = 0, after = 0, reads = 0;
        int64_t youngest = INT64_MAX, oldest = INT64_MIN;
        std::string fault;
        for (int delta = -40; delta <= 12; delta += 4) {
            bench.load(carry.point - uint32_t(lead) - uint32_t(delta));
            size_t copies = bench.copies.size();
            uint32_t value = word_of(bench.read(kTimestamp, 4));
            ++reads;
            if (bench.copies.size() != copies + 1) {
                if (fault.empty())
                    fault = "a read that copied " + std::to_string(bench.copies.size() - copies) + " times";
                continue;
            }
            const Copy& copy = bench.copies.back();
            std::string problem = read_fault(value, copy);
            if (!problem.empty() && fault.empty())
                fault = problem;
            int64_t age = int64_t(int32_t(copy.count - value));
            youngest = std::min(youngest, age);
            oldest = std::max(oldest, age);
            bool below = int32_t(value - carry.point) < 0;
            before += below;
            after += !below;
            if (carry.point == 0x01000000u) {
                (below ? before_23_16 : after_23_16).push_back(value);
                copy_23_16 = copy;
            }
        }
        result.check(std::string("control_timestamp_carry_") + carry.name,
                     fault.empty() && before > 0 && after > 0,
                     std::to_string(reads) + " four-byte reads around the carry, " + std::to_string(before) +
                         " before it and " + std::to_string(after) + " after, each the held word of its copy, " +
                         std::to_string(youngest) + " to " + std::to_string(oldest) + " dec cycles old" +
                         (fault.empty() ? "" : ", first fault: " + fault));
    }

    // A value whose top byte comes from before the carry into bits 31:24 and
    // whose lower bytes come from after it must be rejected.
    bool torn_rejected = false;
    if (!before_23_16.empty() && !after_23_16.empty()) {
        uint32_t torn = (before_23_16.back() & 0xFF000000u) | (after_23_16.front() & 0x00FFFFFFu);
        Copy fake = copy_23_16;
        fake.held = after_23_16.front();
        torn_rejected = !read_fault(torn, fake).empty();
    }
    result.check("control_timestamp_carry_negative", torn_rejected,
                 "a word with bits 31:24 from before the carry and 23:0 from after it is rejected");

    // The shadow keeps its bytes across a carry of bits 23:16 into 31:24
    // between the read of 0x0044 and the reads of 0x0045 to 0x0047.
    std::printf("timestamp: shadow across a carry\n");
    bench.load(0x01000000u - uint32_t(lead) - 400);
    auto top = bench.read(kTimestamp, 1);
    Copy shadow_copy = bench.copies.empty() ? Copy{} : bench.copies.back();
    bench.run_for(20'000'000);
    uint32_t live_top = bench.held() >> 24;
    auto lower = bench.read(kTimestamp + 1, 3);
    uint32_t joined = top.size() == 1 && lower.size() == 3
                          ? uint32_t(top[0]) << 24 | uint32_t(lower[0]) << 16 | uint32_t(lower[1]) << 8 | lower[2]
                          : 0xDEADBEEFu;
    std::string shadow_fault = read_fault(joined, shadow_copy);
    result.check("control_timestamp_shadow_carry",
                 shadow_fault.empty() && (shadow_copy.held >> 24) == 0x00 && live_top == 0x01,
                 "0x0044 read at " + hex(shadow_copy.held) + ", bits 31:24 of the held word " +
                     std::to_string(live_top) + " when 0x0045 to 0x0047 follow 20 us later, joined value " +
                     hex(joined) + (shadow_fault.empty() ? "" : ": " + shadow_fault));

    // Dec reset from a count far from 0, so that an old word cannot pass for a new one
    std::printf("timestamp: dec reset\n");
    bench.load(0xA5C3E100u);
    bench.run_for(5'000'000);
    auto kept_top = bench.read(kTimestamp, 1);
    Copy kept_copy = bench.copies.empty() ? Copy{} : bench.copies.back();
    bench.samples.clear();
    bench.sampling = true;
    uint64_t reset_begin = bench.now();
    bench.set_reset(kDec, true);
    bench.run_for(2'000'000);
    auto kept_lower = bench.read(kTimestamp + 1, 3);
    uint32_t in_reset = word_of(bench.read(kTimestamp, 4));
    bool copied_in_reset = bench.in_reset(kDec);
    uint64_t release = bench.now();
    bench.set_reset(kDec, false);
    bench.run_for(5'000'000);
    bench.sampling = false;

    // Held word: 0 from at most 0.2 us after the reset begins until the first
    // word after the release, then words of the restarted count only
    const uint64_t kZeroWithinPs = 200'000;
    uint64_t first_zero = 0;
    bool stray_in_reset = false, stale_after = false, counted = false;
    uint32_t first_word = 0;
    int64_t worst_age = 0;
    for (const auto& sample : bench.samples) {
        if (sample.ps < release) {
            if (sample.word == 0 && !first_zero)
                first_zero = sample.ps;
            if (sample.ps >= reset_begin + kZeroWithinPs && sample.word != 0)
                stray_in_reset = true;
            continue;
        }
        if (sample.word == 0 && !counted)
            continue;
        if (!counted)
            first_word = sample.word;
        counted = true;
        int64_t age = int64_t(sample.count) - int64_t(sample.word);
        worst_age = std::max(worst_age, age);
        if (age < 0 || age > kAgeMost)
            stale_after = true;
    }
    uint64_t zero_after = first_zero ? first_zero - reset_begin : UINT64_MAX;
    result.check("control_timestamp_reset_zero",
                 first_zero && zero_after <= kZeroWithinPs && !stray_in_reset && copied_in_reset && in_reset == 0,
                 "held word 0 from " + std::to_string(zero_after / 1000) + " ns after the dec reset began" +
                     (stray_in_reset ? ", but not on every ref cycle to the release" : " to the release") +
                     ", a four-byte read in the reset returns " + hex(in_reset));
    result.check("control_timestamp_reset_restart", counted && !stale_after && first_word < 2000,
                 "first held word after the release " + hex(first_word) + ", every later word at most " +
                     std::to_string(worst_age) + " dec cycles behind the restarted count" +
                     (stale_after ? ", but a word off the restarted count was held" : ""));
    uint32_t kept = kept_top.size() == 1 && kept_lower.size() == 3
                        ? uint32_t(kept_top[0]) << 24 | uint32_t(kept_lower[0]) << 16 | uint32_t(kept_lower[1]) << 8 |
                              kept_lower[2]
                        : 0xDEADBEEFu;
    std::string kept_fault = read_fault(kept, kept_copy);
    result.check("control_timestamp_reset_shadow", kept_fault.empty() && (kept >> 24) == 0xA5,
                 "0x0044 read before the reset at " + hex(kept_copy.held) + ", 0x0045 to 0x0047 read in it give " +
                     hex(kept) + (kept_fault.empty() ? "" : ": " + kept_fault));

    // the restart judgement must reject the pre-reset word held after the release
    bool stale_rejected = false;
    for (const auto& sample : bench.samples)
        if (sample.ps >= release + 2'000'000) {
            int64_t age = int64_t(sample.count) - int64_t(kept_copy.held);
            stale_rejected = age < 0 || age > kAgeMost;
            break;
        }
    result.check("control_timestamp_reset_restart_negative", stale_rejected,
                 "the word of before the reset, held after the release, is rejected");

    result.check("control_timestamp_bus", bench.bus_errors() == 0, "no NACK or bus error on any transfer");
    std::printf("timestamp: done at %.1f us\n", bench.now() * 1e-6);
    return result.failed() ? 1 : 0;
}
