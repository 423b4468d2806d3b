// SDRAM test unit test

#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <functional>
#include <memory>
#include <string>
#include <vector>

#include "Vunit_sdram_test_top.h"
#include "result_file.h"
#include "sdram_model.h"
#include "verilated.h"

// The reduced and the full array build this bench under their own names.
#define KS_TEXT(name) #name
#define KS_NAME(name) KS_TEXT(name)

namespace {

const std::string kBench = KS_NAME(BENCH_NAME);
const int kActive = ACTIVE_LINES;
const int kUsedRows = 32 * ((kActive + 3) / 4);
const int kBurst = 160;
const double kDecPs = 1e12 / 81e6;
const double kMemPs = 1e12 / 135e6;
const double kSdramPhasePs = 617;  // CLKOS3 two fine-phase steps after CLKOS

// Mid values of the assumed I/O register to pad delay and board trace
const double kToSdramPs = 1750 + 375;
const double kFromSdramPs = 375;

// 15.625 us between refreshes, and the controller's own bound
const uint64_t kRefreshLimit = 2109;
const uint64_t kRefreshBound = 2028;

std::string hex(uint64_t value, int digits = 16) {
    char text[24];
    std::snprintf(text, sizeof text, "%0*llx", digits, (unsigned long long)value);
    return text;
}

// ---------------------------------------------------------------------------
// Result vector of the engine

struct Result {
    bool valid = false, busy = false, done = false, pass = false, ended = false;
    int phase = 0;
    unsigned count = 0;
    uint32_t address = 0;
    uint64_t mask = 0;
};

uint64_t field(const VlWide<4>& bits, int low, int width) {
    uint64_t value = 0;
    for (int i = 0; i < width; ++i)
        value |= uint64_t((bits[(low + i) / 32] >> ((low + i) % 32)) & 1) << i;
    return value;
}

Result decode(const VlWide<4>& bits) {
    Result result;
    result.mask = field(bits, 0, 64);
    result.address = uint32_t(field(bits, 64, 22));
    result.count = unsigned(field(bits, 86, 16));
    result.busy = field(bits, 102, 1);
    result.done = field(bits, 103, 1);
    result.pass = field(bits, 104, 1);
    result.ended = field(bits, 105, 1);
    result.phase = int(field(bits, 106, 3));
    result.valid = field(bits, 109, 1);
    return result;
}

std::string describe(const Result& result) {
    std::string text = std::string(result.busy ? "busy" : "idle") + (result.done ? " done" : "") +
                       (result.pass ? " pass" : "") + (result.ended ? " ended" : "") + " phase " +
                       std::to_string(result.phase) + " count " + std::to_string(result.count) + " address " +
                       hex(result.address, 6) + " mask " + hex(result.mask);
    return text;
}

std::string address_text(uint32_t address) {
    return "bank " + std::to_string(address >> 20) + " row " + std::to_string((address >> 8) & 0xFFF) + " column " +
           std::to_string(address & 0xFF);
}

// ---------------------------------------------------------------------------
// Word-level model of the specification's four phases on a board with one
// fault. It is exact where the outcome does not hang on the data that the
// engine drives in masked words or on bank conflicts at the SDRAM.

class Reference {
  public:
    Reference(const ks::BoardFault& fault, bool keeps, bool pulls_high, int rows)
        : rows_(rows), keeps_(keeps), floating_(pulls_high ? ~0ull : 0) {
        memory_.set_fault(fault);
        memory_.row_limit = ks::SdramModel::kRows;
        memory_.column_limit = ks::SdramModel::kColumns;
        using Kind = ks::BoardFault::Kind;
        ks::SdramPins mode;
        mode.a = 0x037;
        ks::SdramPins seen = memory_.at_sdram(mode);
        exact = seen.a == mode.a && seen.ba == 0 && !(pins_at(0).a & 0x400) && fault.kind != Kind::bank_stuck &&
                !(fault.kind == Kind::mask_stuck && (!fault.level || keeps));
        if (fault.kind == Kind::address_stuck || fault.kind == Kind::address_short)
            exact = exact && fault.line != 10 && !(fault.kind == Kind::address_short && fault.other == 10);
    }

    bool exact = false;
    Result result;

    void run() {
        result = Result();
        result.done = true;
        if (phase_data() || phase_address() || phase_masks() || phase_array())
            return;
        result.pass = true;
        result.phase = 0;
        result.count = 0;
        result.address = 0;
        result.mask = 0;
    }

  private:
    ks::SdramPins pins_at(int address, int bank = 0) const {
        ks::SdramPins pins;
        pins.a = uint16_t(address);
        pins.ba = uint8_t(bank);
        return memory_.at_sdram(pins);
    }

    uint64_t data(uint64_t value) const {
        ks::SdramPins pins;
        pins.dq = value;
        return memory_.at_sdram(pins).dq;
    }

    static uint64_t lanes(uint8_t dqm) {
        return (dqm & 1 ? 0 : 0xFFFFFFFFull) | (dqm & 2 ? 0 : 0xFFFFFFFF00000000ull);
    }

    // One burst at column 0 of a row, as the SDRAM takes it
    void write(int bank, int row, const std::vector<uint64_t>& words, const std::vector<uint8_t>& masks) {
        int seen_bank = pins_at(0, bank).ba, seen_row = pins_at(row).a & 0xFFF, start = pins_at(0).a & 0xFF;
        for (int c = 0; c < kBurst; ++c) {
            uint64_t bus = data(words[c]);
            bus_ = bus;
            uint64_t enabled = lanes(pins_mask(masks[c]));
            int column = (start + c) % ks::SdramModel::kColumns;
            uint64_t old = memory_.peek(seen_bank, seen_row, column);
            memory_.poke(seen_bank, seen_row, column, (old & ~enabled) | (bus & enabled));
        }
    }

    std::vector<uint64_t> read(int bank, int row) {
        int seen_bank = pins_at(0, bank).ba, seen_row = pins_at(row).a & 0xFFF, start = pins_at(0).a & 0xFF;
        uint64_t driven = lanes(pins_mask(0));
        std::vector<uint64_t> words(kBurst);
        for (int c = 0; c < kBurst; ++c) {
            uint64_t value = memory_.peek(seen_bank, seen_row, (start + c) % ks::SdramModel::kColumns);
            uint64_t bus = (value & driven) | ((keeps_ ? bus_ : floating_) & ~driven);
            bus_ = data(bus);
            words[c] = bus_;
        }
        return words;
    }

    uint8_t pins_mask(uint8_t dqm) const {
        ks::SdramPins pins;
        pins.dqm = dqm;
        return memory_.at_sdram(pins).dqm;
    }

    void compare(uint32_t address, uint64_t seen, uint64_t expected) {
        if (seen == expected)
            return;
        if (result.count == 0)
            result.address = address;
        if (result.count < 0xFFFF)
            ++result.count;
        result.mask |= seen ^ expected;
    }

    bool end_phase(int phase) {
        if (result.count == 0)
            return false;
        result.phase = phase;
        return true;
    }

    void begin_phase() {
        result.count = 0;
        result.address = 0;
        result.mask = 0;
    }

    bool phase_data() {
        begin_phase();
        std::vector<uint8_t> open(kBurst, 0);
        for (int n = 0; n < 128; ++n) {
            uint64_t pattern = n < 64 ? 1ull << n : ~(1ull << (n - 64));
            std::vector<uint64_t> words(kBurst, ~pattern);
            words[0] = pattern;
            write(0, 0, words, open);
            compare(0, read(0, 0)[0], pattern);
        }
        return end_phase(1);
    }

    // Every word of the phase holds V(w) of its own word address w.
    static uint64_t address_value(uint32_t w) {
        uint64_t low = w & 0x3FFFFF;
        return 0x296ull << 54 | low << 32 | 0x169ull << 22 | low;
    }

    bool phase_address() {
        begin_phase();
        std::vector<uint32_t> set;
        for (int i = 0; i < 23; ++i)
            set.push_back(i == 0 ? 0 : 1u << (i - 1));
        std::vector<std::pair<int, int>> rows = {{0, 0}};
        for (int bit = 0; bit < 12; ++bit)
            rows.push_back({0, 1 << bit});
        rows.push_back({1, 0});
        rows.push_back({2, 0});

        std::vector<uint8_t> open(kBurst, 0);
        auto fill = [&](int bank, int row, int flipped) {
            std::vector<uint64_t> words(kBurst);
            for (int c = 0; c < kBurst; ++c) {
                uint32_t w = uint32_t(bank << 20 | row << 8 | c);
                words[c] = flipped >= 0 && set[flipped] == w ? ~address_value(w) : address_value(w);
            }
            write(bank, row, words, open);
        };
        auto row_of = [](uint32_t w) { return std::make_pair(int(w >> 20), int((w >> 8) & 0xFFF)); };
        for (auto& row : rows)
            fill(row.first, row.second, -1);
        for (int j = 0; j < 23; ++j) {
            auto target = row_of(set[j]);
            fill(target.first, target.second, j);
            for (auto& row : rows) {
                std::vector<uint64_t> seen = read(row.first, row.second);
                for (int column = 0; column < kBurst; ++column)
                    for (int i = 0; i < 23; ++i)
                        if (set[i] == uint32_t(row.first << 20 | row.second << 8 | column))
                            compare(set[i], seen[column], i == j ? ~address_value(set[i]) : address_value(set[i]));
            }
            fill(target.first, target.second, -1);
        }
        return end_phase(2);
    }

    bool phase_masks() {
        begin_phase();
        for (int device = 0; device < 2; ++device) {
            write(0, 0, std::vector<uint64_t>(kBurst, 0), std::vector<uint8_t>(kBurst, 0));
            std::vector<uint8_t> masks(kBurst, 3);
            masks[0] = uint8_t(1 << device);
            std::vector<uint64_t> words(kBurst, 0);
            words[0] = ~0ull;
            write(0, 0, words, masks);
            compare(0, read(0, 0)[0], device == 0 ? 0xFFFFFFFF00000000ull : 0x00000000FFFFFFFFull);
        }
        return end_phase(3);
    }

    bool phase_array() {
        begin_phase();
        for (int pass = 0; pass < 4; ++pass) {
            bool complement = pass >= 2, reading = pass % 2 == 1;
            uint64_t x = 0x9E3779B97F4A7C15ull;
            std::vector<uint8_t> open(kBurst, 0);
            for (int row = 0; row < rows_; ++row)
                for (int bank = 0; bank < 4; ++bank) {
                    std::vector<uint64_t> words(kBurst);
                    for (int c = 0; c < kBurst; ++c) {
                        words[c] = complement ? ~x : x;
                        x ^= x << 13;
                        x ^= x >> 7;
                        x ^= x << 17;
                    }
                    if (!reading) {
                        write(bank, row, words, open);
                        continue;
                    }
                    std::vector<uint64_t> seen = read(bank, row);
                    for (int c = 0; c < kBurst; ++c)
                        compare(uint32_t(bank << 20 | row << 8 | c), seen[c], words[c]);
                }
        }
        return end_phase(4);
    }

    ks::SdramModel memory_;
    int rows_;
    bool keeps_;
    uint64_t floating_;
    uint64_t bus_ = 0;
};

// ---------------------------------------------------------------------------
// Bench

struct Options {
    std::string scenario = "clean";
    std::string result;
};

class Bench {
  public:
    Bench(const Options& options, const ks::BoardFault& fault, bool keeps, bool pulls_high)
        : results_(options.result), name_(kBench + "-" + options.scenario) {
        context_.reset(new VerilatedContext);
        context_->randReset(0);
        top_.reset(new Vunit_sdram_test_top(context_.get()));
        chip_.set_fault(fault);
        chip_.bus_keeps = keeps;
        chip_.bus_pulls_high = pulls_high;
        chip_.row_limit = ks::SdramModel::kRows;
        chip_.column_limit = ks::SdramModel::kColumns;
        checker_.row_limit = ks::SdramModel::kRows;
        top_->rst_dec = 1;
        top_->rst_mem = 1;
        top_->test_link = 1;
        top_->test_dec_reset = 1;
    }

    ks::ResultFile& results() { return results_; }
    const std::string& name() const { return name_; }
    ks::SdramModel& chip() { return chip_; }
    ks::SdramModel& checker() { return checker_; }
    uint64_t mem_cycle() const { return mem_cycles_; }
    Result result() const { return decode(top_->test_result); }
    bool store_ready_all() const { return top_->store_ready == 0xF; }
    bool store_ready_none() const { return top_->store_ready == 0; }

    // The engine sees the dec reset as a mem level, which the field store's
    // own ports leave to the bench.
    void set_dec_reset(bool level) {
        top_->rst_dec = level;
        dec_reset_request_ = level ? 1 : 0;
    }
    void set_mem_reset(bool level) { top_->rst_mem = level; }
    void set_link(bool level) { link_request_ = level ? 1 : 0; }
    void start() { start_request_ = true; }
    uint64_t start_cycle() const { return start_cycle_; }

    void run_mem(uint64_t cycles) {
        uint64_t end = mem_cycles_ + cycles;
        while (mem_cycles_ < end)
            step();
    }

    bool run_until(const std::function<bool()>& done, uint64_t limit_mem) {
        uint64_t end = mem_cycles_ + limit_mem;
        while (mem_cycles_ < end) {
            if (done())
                return true;
            step();
        }
        return done();
    }

    // Refresh gaps in SDRAM clocks from the first LOAD MODE on
    uint64_t refresh_gap_max = 0, refreshes = 0;

    void finish() {
        chip_.finish(uint64_t(now_));
        checker_.finish(uint64_t(now_));
    }

  private:
    void step();
    void sdram_edge();

    ks::ResultFile results_;
    std::string name_;
    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vunit_sdram_test_top> top_;

    // The chip model carries the board fault and drives the bus, and the
    // checker sees the FPGA's own pins for the timing rules.
    ks::SdramModel chip_, checker_;

    double now_ = 0;
    double dec_next_ = kDecPs / 2, mem_next_ = kMemPs / 3;
    bool mem_level_ = false, sdram_level_ = false, sdram_clock_ = false;
    double sdram_toggle_ = 1e30;
    uint64_t mem_cycles_ = 0;
    bool start_request_ = false;
    int start_phase_ = 0;
    uint64_t start_cycle_ = 0;
    int link_request_ = -1;
    int dec_reset_request_ = -1;
    ks::SdramPins before_{}, raw_before_{};
    ks::SdramPins edge_pins_{}, raw_edge_pins_{};
    double edge_due_ = 1e30;
    uint64_t edges_ = 0, refresh_last_ = 0;
    bool mode_seen_ = false;
};

void Bench::step() {
    double change = chip_.next_change() == UINT64_MAX ? 1e30 : double(chip_.next_change()) + kFromSdramPs;
    double next = std::min({dec_next_, mem_next_, sdram_toggle_, change, edge_due_});
    now_ = next;
    context_->time(uint64_t(now_));
    if (now_ >= edge_due_) {
        sdram_edge();
        edge_due_ = 1e30;
    }
    chip_.advance(uint64_t(now_ - kFromSdramPs));

    if (now_ >= mem_next_) {
        mem_level_ = !mem_level_;
        top_->clk_mem = mem_level_;
        sdram_toggle_ = now_ + kSdramPhasePs;
        mem_next_ += kMemPs / 2;
        if (mem_level_) {
            ++mem_cycles_;
        } else {
            // change the mem inputs at a falling edge, a pulse lasting one cycle
            if (start_phase_ == 1) {
                top_->test_start = 0;
                start_phase_ = 0;
            }
            if (start_request_) {
                top_->test_start = 1;
                start_request_ = false;
                start_phase_ = 1;
                start_cycle_ = mem_cycles_ + 1;
            }
            if (link_request_ >= 0) {
                top_->test_link = link_request_;
                link_request_ = -1;
            }
            if (dec_reset_request_ >= 0) {
                top_->test_dec_reset = dec_reset_request_;
                dec_reset_request_ = -1;
            }
        }
    }
    if (now_ >= sdram_toggle_) {
        sdram_level_ = !sdram_level_;
        top_->clk_sdram = sdram_level_;
        sdram_toggle_ = 1e30;
    }
    if (now_ >= dec_next_) {
        top_->clk_dec = !top_->clk_dec;
        dec_next_ += kDecPs / 2;
    }
    top_->eval();

    // Resolve the bus: the board drives every line the FPGA leaves free.
    uint64_t fpga_drive = top_->fpga_drive, fpga_value = top_->fpga_dq;
    uint64_t bus = chip_.at_fpga(fpga_value, fpga_drive);
    if (top_->board_drive != ~fpga_drive || top_->board_dq != bus) {
        top_->board_drive = ~fpga_drive;
        top_->board_dq = bus;
        top_->eval();
    }

    bool clock = top_->sdram_clk & 1;
    if (clock && !sdram_clock_) {
        edge_pins_ = before_;
        raw_edge_pins_ = raw_before_;
        edge_due_ = now_ + kToSdramPs;
    }
    sdram_clock_ = clock;
    before_.cke = top_->sdram_cke;
    before_.cs_n = top_->sdram_cs_n;
    before_.ras_n = top_->sdram_ras_n;
    before_.cas_n = top_->sdram_cas_n;
    before_.we_n = top_->sdram_we_n;
    before_.ba = top_->sdram_ba;
    before_.a = top_->sdram_a;
    before_.dqm = top_->sdram_dqm;
    before_.dq = bus;
    raw_before_ = before_;
    raw_before_.dq = fpga_value;
}

void Bench::sdram_edge() {
    chip_.rising_edge(uint64_t(now_), edge_pins_);
    checker_.rising_edge(uint64_t(now_), raw_edge_pins_);
    ++edges_;
    const ks::SdramPins& pins = raw_edge_pins_;
    if (!pins.cke || pins.cs_n)
        return;
    int code = pins.ras_n * 4 + pins.cas_n * 2 + pins.we_n;
    if (code == 0b000)
        mode_seen_ = true;
    if (code == 0b001) {
        if (mode_seen_ && refresh_last_) {
            refresh_gap_max = std::max(refresh_gap_max, edges_ - refresh_last_);
            ++refreshes;
        }
        refresh_last_ = edges_;
    }
}

// ---------------------------------------------------------------------------
// Helpers

void bring_up(Bench& bench) {
    bench.run_mem(20);
    bench.set_mem_reset(false);
    bench.run_mem(10);
    bench.set_dec_reset(false);
    std::printf("%s: waiting for store_ready\n", bench.name().c_str());
    bench.run_until([&] { return bench.store_ready_all(); }, 40000);
}

// The specification's duration in mem cycles: phases 1 to 3 at 167 cycles a
// burst, 160 a burst in the array phase, 16 cycles of refresh in every 1701
double spec_cycles() {
    double phases = 256 * 167 + 67802 + 6 * 167 + 16.0 * kUsedRows * 160;
    return phases * 1701.0 / 1685.0;
}

uint64_t test_limit() { return uint64_t(spec_cycles() * 1.5) + 60000; }

bool wait_done(Bench& bench) {
    return bench.run_until([&] { return bench.result().done && !bench.result().busy; }, test_limit());
}

bool same(const Result& a, const Result& b) {
    return a.done == b.done && a.busy == b.busy && a.pass == b.pass && a.ended == b.ended && a.phase == b.phase &&
           a.count == b.count && a.address == b.address && a.mask == b.mask;
}

// Timing rules, refresh gaps and the store's return after the test
void common_checks(Bench& bench, bool returns = true) {
    bench.finish();
    std::string kinds;
    for (auto& entry : bench.checker().violations())
        kinds += " " + entry.first + " " + std::to_string(entry.second);
    bench.results().check(bench.name() + "-sdram-rules", kinds.empty(),
                          "SDRAM rules at the FPGA's pins:" + (kinds.empty() ? std::string(" no violation") : kinds));
    bench.results().check(bench.name() + "-refresh",
                          bench.refreshes > 0 && bench.refresh_gap_max <= kRefreshLimit,
                          std::to_string(bench.refreshes) + " refreshes, widest gap " +
                              std::to_string(bench.refresh_gap_max) + " cycles against " +
                              std::to_string(kRefreshLimit) + " (controller bound " + std::to_string(kRefreshBound) +
                              ")");
    if (returns) {
        bool back = bench.run_until([&] { return bench.store_ready_all(); }, 20000);
        bench.results().check(bench.name() + "-store-back", back, "store_ready high again on every channel after the test");
    }
}

// Compare with the expected result, and show that a result one bit off is refused
void check_result(Bench& bench, const std::string& suffix, const Result& seen, const Result& expected,
                  const std::string& why) {
    bench.results().check(bench.name() + suffix, same(seen, expected),
                          describe(seen) + ", expected " + describe(expected) + " (" + why + ")");
    Result wrong = expected;
    wrong.mask ^= expected.mask ? expected.mask & (~expected.mask + 1) : 1;
    bench.results().check(bench.name() + suffix + "-negative", !same(seen, wrong),
                          "the same result against a mask of " + hex(wrong.mask) + " is refused");
}

Result finished(int phase, unsigned count, uint32_t address, uint64_t mask) {
    Result result;
    result.done = true;
    result.pass = phase == 0;
    result.phase = phase;
    result.count = count;
    result.address = address;
    result.mask = mask;
    return result;
}

// ---------------------------------------------------------------------------
// Scenarios

// A clean board passes every phase, and the array holds the complement of
// the sequence in every word the field store can use.
void scenario_clean(Bench& bench) {
    bring_up(bench);
    std::printf("%s: start, %d rows a bank\n", bench.name().c_str(), kUsedRows);
    bench.start();
    bench.run_mem(4);
    uint64_t start = bench.start_cycle();
    bool busy_seen = bench.run_until([&] { return bench.result().busy; }, 200);
    bool store_low = bench.run_until([&] { return bench.store_ready_none(); }, 200);
    int phase = 0;
    uint64_t last_report = start;
    bool done = bench.run_until(
        [&] {
            Result now = bench.result();
            if (now.phase != phase || bench.mem_cycle() - last_report >= 500000) {
                phase = now.phase;
                last_report = bench.mem_cycle();
                std::printf("%s: %.2f ms, phase %d\n", bench.name().c_str(), (bench.mem_cycle() - start) * kMemPs * 1e-9,
                            phase);
            }
            return now.done && !now.busy;
        },
        test_limit());
    uint64_t cycles = bench.mem_cycle() - start;
    Result seen = bench.result();

    bench.results().check(bench.name() + "-busy", busy_seen && store_low,
                          "busy set and store_ready low on every channel after the start");
    check_result(bench, "-result", seen, finished(0, 0, 0, 0), "every phase passes");
    bench.results().check(bench.name() + "-valid", seen.valid, "valid set after the first start");

    double spec = spec_cycles();
    bool close = done && std::abs(double(cycles) - spec) <= 0.02 * spec;
    bench.results().check(bench.name() + "-duration", close,
                          std::to_string(cycles) + " mem cycles (" + std::to_string(cycles * kMemPs * 1e-9) +
                              " ms) from the start to done, the specification gives about " +
                              std::to_string(uint64_t(spec)) + " with " + std::to_string(kUsedRows) +
                              " rows a bank, within 2 %");
    bench.results().check(bench.name() + "-duration-negative", !(std::abs(double(cycles) - spec / 2) <= 0.01 * spec),
                          "the same duration against half the figure is refused");

    // every word of rows 0 to R - 1 holds the complement of its sequence value
    uint64_t x = 0x9E3779B97F4A7C15ull, matching = 0, words = 0;
    for (int row = 0; row < kUsedRows; ++row)
        for (int bank = 0; bank < 4; ++bank)
            for (int c = 0; c < kBurst; ++c) {
                matching += bench.chip().peek(bank, row, c) == ~x;
                ++words;
                x ^= x << 13;
                x ^= x >> 7;
                x ^= x << 17;
            }
    bench.results().check(bench.name() + "-array", matching == words,
                          std::to_string(matching) + " of " + std::to_string(words) +
                              " words of the field store's rows hold the complement of the sequence");
    uint64_t plain = 0;
    x = 0x9E3779B97F4A7C15ull;
    for (uint64_t n = 0; n < 4 * kBurst; ++n) {
        plain += bench.chip().peek(int(n / kBurst) % 4, 0, int(n % kBurst)) == x;
        x ^= x << 13;
        x ^= x >> 7;
        x ^= x << 17;
    }
    bench.results().check(bench.name() + "-array-negative", plain == 0,
                          "the same rows against the sequence itself give " + std::to_string(plain) + " matching words");
    common_checks(bench);
}

// One planted fault: the expectations of the specification's fault table,
// and the exact result of the word-level model where it is exact
struct Planted {
    std::string fault;
    bool keeps;
    int phase;
    int count;           // -1 where the table gives none
    int64_t address;     // -1 where the table gives none
    uint64_t mask;       // 0 where the table gives none
    std::string why;
    bool pulls_high = false;  // undriven lines read high where they are not kept
};

bool in_test_set(uint32_t address) {
    int bank = address >> 20, row = (address >> 8) & 0xFFF, column = address & 0xFF;
    if (bank == 0 && row == 0)
        return column == 0 || (column & (column - 1)) == 0;
    if (bank == 0 && column == 0)
        return (row & (row - 1)) == 0;
    return row == 0 && column == 0 && (bank == 1 || bank == 2);
}

void scenario_planted(Bench& bench, const Planted& planted) {
    ks::BoardFault fault;
    ks::parse_fault(planted.fault, fault);
    bring_up(bench);
    std::printf("%s: start with %s on the board\n", bench.name().c_str(), ks::fault_name(fault).c_str());
    bench.start();

    // keep the first result seen while busy with a failure found
    Result partial;
    bool done = bench.run_until(
        [&] {
            Result now = bench.result();
            if (now.busy && now.count > 0 && partial.count == 0)
                partial = now;
            return now.done && !now.busy;
        },
        test_limit());
    Result seen = bench.result();
    std::printf("%s: %s\n", bench.name().c_str(), describe(seen).c_str());

    // A read during the failing phase gives the count, address and mask so far.
    if (seen.count > 1) {
        bool so_far = partial.busy && partial.phase == seen.phase && partial.count < seen.count &&
                      partial.address == seen.address && (partial.mask & ~seen.mask) == 0;
        bench.results().check(bench.name() + "-so-far", so_far,
                              "first result while busy after a miscompare " + describe(partial) +
                                  ", below the final count with the final first address");
        bench.results().check(bench.name() + "-so-far-negative", !(partial.busy && partial.phase == seen.phase + 1),
                              "the same result against the next phase is refused");
    }

    bool table = done && seen.done && !seen.pass && seen.phase == planted.phase &&
                 (planted.count < 0 ? seen.count > 0 : seen.count == unsigned(planted.count)) &&
                 (planted.address < 0 ? in_test_set(seen.address) || planted.phase != 2 : seen.address == planted.address) &&
                 (planted.mask == 0 ? seen.mask != 0 : seen.mask == planted.mask);
    std::string wanted = "phase " + std::to_string(planted.phase) +
                         (planted.count < 0 ? ", count above 0" : ", count " + std::to_string(planted.count)) +
                         (planted.address < 0 ? ", first address in the test set" : ", address " + hex(planted.address, 6)) +
                         (planted.mask ? ", mask " + hex(planted.mask) : ", mask not 0");
    bench.results().check(bench.name() + "-table", table, describe(seen) + " against " + wanted + " (" + planted.why + ")");

    Reference reference(fault, planted.keeps, planted.pulls_high, kUsedRows);
    if (reference.exact) {
        reference.run();
        check_result(bench, "-exact", seen, reference.result,
                     "word-level model of the four phases, first address " + address_text(reference.result.address));
    } else {
        Result clean = finished(0, 0, 0, 0);
        bench.results().check(bench.name() + "-exact-negative", !same(seen, clean),
                              "the result differs from a clean board's; no exact figure, because the outcome hangs on "
                              "bank conflicts or on the data of masked words");
    }
    common_checks(bench);
}

// A test ended early reports busy 0, done 1, pass 0, ended and the phase in progress.
Result ended(int phase) {
    Result result;
    result.done = true;
    result.ended = true;
    result.phase = phase;
    return result;
}

void run_to_phase(Bench& bench, int phase) {
    bench.start();
    bench.run_until([&] { return bench.result().busy && bench.result().phase == phase; }, test_limit());
    bench.run_mem(2000);
}

void scenario_end(Bench& bench, const std::string& how) {
    bring_up(bench);
    std::printf("%s: start, then %s in the array phase\n", bench.name().c_str(), how.c_str());
    run_to_phase(bench, 4);
    Result during = bench.result();
    bench.results().check(bench.name() + "-during", during.busy && !during.done && during.phase == 4 && during.count == 0 &&
                                                        bench.store_ready_none(),
                          describe(during) + " read during the array phase, store_ready low");

    if (how == "second start") {
        bench.start();
    } else if (how == "dec reset") {
        bench.set_dec_reset(true);
        bench.run_mem(40);
        bench.set_dec_reset(false);
    } else {
        bench.set_link(false);
        bench.run_mem(40);
        bench.set_link(true);
    }
    bool done = bench.run_until([&] { return bench.result().done; }, 5000);
    bench.run_mem(3000);
    Result seen = bench.result();
    check_result(bench, "-result", seen, ended(4), how + " in phase 4, seen " + (done ? "at once" : "late"));
    bench.results().check(bench.name() + "-no-restart", !bench.result().busy,
                          "no new test runs 3000 cycles after the " + how);
    common_checks(bench);
}

// A start while dec is in reset ends at once with phase 0.
void scenario_start_in_dec_reset(Bench& bench) {
    bring_up(bench);
    bench.set_dec_reset(true);
    bench.run_mem(100);
    bench.start();
    bool done = bench.run_until([&] { return bench.result().done; }, 20000);
    bench.set_dec_reset(false);
    check_result(bench, "-result", bench.result(), ended(0), done ? "ended" : "not ended within 20000 cycles");

    // run on for a few refresh intervals to measure their gaps
    bench.run_mem(3 * kRefreshLimit);
    common_checks(bench);
}

// A start before the SDRAM is initialized waits for it, then passes.
void scenario_start_before_init(Bench& bench) {
    bench.run_mem(20);
    bench.set_mem_reset(false);
    bench.run_mem(10);
    bench.set_dec_reset(false);
    bench.run_mem(400);
    bench.start();
    bool done = wait_done(bench);
    check_result(bench, "-result", bench.result(), finished(0, 0, 0, 0),
                 done ? "started before initialization" : "not finished");
    common_checks(bench);
}

}  // namespace

int main(int argc, char** argv) {
    Options options;
    for (int i = 1; i + 1 < argc; i += 2) {
        std::string key = argv[i];
        if (key == "--scenario")
            options.scenario = argv[i + 1];
        else if (key == "--result")
            options.result = argv[i + 1];
    }
    Verilated::commandArgs(argc, argv);

    // Each planted fault with its row of the specification's fault table
    const uint64_t device0 = 0x00000000FFFFFFFFull, device1 = 0xFFFFFFFF00000000ull;
    const std::string top_cell = "cell:3:" + std::to_string(kUsedRows - 1) + ":150:37=0";
    const uint32_t top_address = uint32_t(3 << 20 | (kUsedRows - 1) << 8 | 150);
    struct Entry {
        std::string scenario;
        Planted planted;
    };
    const std::vector<Entry> faults = {
        {"dq17_low", {"dq17=0", true, 1, 64, 0, 1ull << 17, "data line stuck low"}},
        {"dq40_high", {"dq40=1", true, 1, 64, 0, 1ull << 40, "data line stuck high"}},
        {"dq_short", {"dq5+dq9", true, 1, -1, 0, 1ull << 5 | 1ull << 9, "two data lines shorted"}},
        {"a3_low", {"a3=0", true, 2, -1, -1, 0, "address line stuck"}},
        {"a_short", {"a8+a9", true, 2, -1, -1, 0, "two address lines shorted"}},
        {"ba1_low", {"ba1=0", true, 2, -1, -1, 0, "bank line stuck"}},
        {"dqm0_low", {"dqm0=0", true, 3, 1, 0, device0, "DQM of device 0 stuck low"}},
        {"dqm1_high", {"dqm1=1", true, 1, 128, 0, device1, "DQM of device 1 stuck high, lines keep their level"}},
        {"dqm1_high_pulled", {"dqm1=1", false, 1, 96, 0, device1, "DQM of device 1 stuck high, lines read low"}},
        {"dqm1_high_pullup",
         {"dqm1=1", false, 1, 96, 0, device1, "DQM of device 1 stuck high, lines read high", true}},
        {"cell", {top_cell, true, 4, 1, top_address, 1ull << 37, "bad cell near the top of the array"}},
        {"bank3_dead",
         {"bank3=0", true, 4, 2 * kUsedRows * kBurst > 0xFFFF ? 0xFFFF : -1, 3 << 20, 0,
          "every cell of bank 3 stuck low, the count stopping at 65,535 at the full array"}},
    };

    std::printf("%s: scenario %s, ACTIVE_LINES %d, %d rows a bank\n", kBench.c_str(), options.scenario.c_str(), kActive,
                kUsedRows);
    ks::BoardFault fault;
    bool keeps = true, pulls_high = false;
    const Planted* planted = nullptr;
    for (auto& entry : faults)
        if (entry.scenario == options.scenario) {
            planted = &entry.planted;
            ks::parse_fault(planted->fault, fault);
            keeps = planted->keeps;
            pulls_high = planted->pulls_high;
        }
    Bench bench(options, fault, keeps, pulls_high);
    if (planted)
        scenario_planted(bench, *planted);
    else if (options.scenario == "clean")
        scenario_clean(bench);
    else if (options.scenario == "second_start")
        scenario_end(bench, "second start");
    else if (options.scenario == "dec_reset")
        scenario_end(bench, "dec reset");
    else if (options.scenario == "link_down")
        scenario_end(bench, "link down");
    else if (options.scenario == "start_in_dec_reset")
        scenario_start_in_dec_reset(bench);
    else if (options.scenario == "start_before_init")
        scenario_start_before_init(bench);
    else
        bench.results().check(kBench + "-" + options.scenario, false, "unknown scenario");
    std::printf("%s: %s done after %llu mem cycles\n", kBench.c_str(), options.scenario.c_str(),
                (unsigned long long)bench.mem_cycle());
    return 0;
}
