// Control block testbench

#include <algorithm>
#include <climits>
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

struct Clock {
    uint64_t half_ps;
    uint64_t next_ps;
    bool level = false;
};

enum Domain { kRef, kDec, kMem, kByte, kDomains };

// Register addresses
constexpr uint16_t kChEnable = 0x0020;
constexpr uint16_t kIrqStatus = 0x0040;
constexpr uint16_t kIrqEnable = 0x0041;
constexpr uint16_t kIrqVcStatus = 0x0042;
constexpr uint16_t kIrqVcEnable = 0x0043;
constexpr int kKinds = 7;

// Event inputs: 16 in dec, then 20 in byte, the last four the VC drops
constexpr int kInputs = 36;
constexpr int kDecInputs = 16;

uint16_t channel_counter(int channel, int kind) { return uint16_t(0x0100 + 0x20 * channel + 4 * (kind + 1)); }
uint16_t port_counter(int port, int kind) { return uint16_t(0x0200 + 0x10 * port + 4 * (kind + 1)); }
uint16_t vc_drops(int channel) { return uint16_t(0x0300 + 4 * channel); }

class Bench {
  public:
    explicit Bench(uint32_t seed) : rng_(seed), master_(0x3C, 400e3), stranger_(0x3D, 400e3) {
        top_ = std::make_unique<Vks_control>();
        // nominal clocks with a few hundred ppm of spread
        const double mhz[kDomains] = {27.0, 81.0, 135.0, 74.25};
        std::uniform_real_distribution<double> ppm(-300e-6, 300e-6);
        for (int d = 0; d < kDomains; ++d) {
            clocks_[d].half_ps = uint64_t(1e6 / mhz[d] / 2 * (1 + ppm(rng_)));
            clocks_[d].next_ps = clocks_[d].half_ps + d * 1111;
        }
        top_->i2c_scl = 1;
        top_->i2c_sda_in = 1;
        top_->status_lock = 0x7;
        top_->status_reset = 0;
        set_reset(kRef, true);
        set_reset(kDec, true);
        set_reset(kMem, true);
        set_reset(kByte, true);
        top_->eval();
    }

    uint64_t now() const { return now_; }
    Vks_control& top() { return *top_; }

    void set_reset(Domain d, bool on) {
        reset_[d] = on;
        if (on)
            reset_started_[d] = true;
    }

    // Event generation, counted per input
    int event_period[kInputs] = {};
    bool events_on = false;
    uint64_t events[kInputs] = {};
    bool pulse_first_cycle = false;
    uint32_t dec_status = 0;
    uint32_t byte_status = 0;
    bool sdram_ready = false;

    // Dec timestamp as the top level counts it: 0 in reset and in the first
    // cycle after it, one more every cycle after that
    uint32_t timestamp = 0;

    // count the dec timestamp held at the ref edge that copies the shadow
    uint32_t timestamp_at_copy = 0;
    uint64_t timestamp_copies = 0;

    // Settings monitor: every set seen at a destination must be one the registers held
    std::vector<std::vector<uint64_t>> dec_sets, byte_sets;
    bool monitor_on = false;
    uint64_t monitor_errors = 0, monitor_samples = 0;

    void step() {
        // next edge or bus event
        uint64_t next = UINT64_MAX;
        int which = -1;
        for (int d = 0; d < kDomains; ++d) {
            if (clocks_[d].next_ps < next) {
                next = clocks_[d].next_ps;
                which = d;
            }
        }
        uint64_t bus = std::min({master_.next_event(), stranger_.next_event(), glitch_start_, glitch_end_});
        if (bus < next) {
            now_ = std::max(now_, bus);
            update_bus();
            return;
        }
        now_ = next;
        Clock& clock = clocks_[which];
        clock.level = !clock.level;
        clock.next_ps += clock.half_ps;
        apply_clock(which, clock.level);
        top_->eval();
        if (clock.level)
            after_rise(Domain(which));
        top_->eval();
        update_bus();
    }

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

    // The bus model sleeps once its queue runs empty and does not wake for a
    // new transfer, so each transfer gets a fresh master.
    double bit_rate = 400e3;
    bool glitches_on = false;
    uint64_t glitches = 0;

    void wake(ks::I2cMaster& master, uint8_t device) {
        uint64_t errors = master.error_total();
        master = ks::I2cMaster(device, bit_rate);
        old_errors_ += errors;
    }

    bool write(uint16_t address, std::vector<uint8_t> data, bool as_stranger = false) {
        ks::I2cMaster* master = as_stranger ? &stranger_ : &master_;
        wake(*master, as_stranger ? 0x3D : 0x3C);
        bool finished = false, acked = false;
        master->write(address, std::move(data), [&](const ks::I2cTransfer& t) {
            finished = true;
            acked = t.acknowledged;
        });
        run_until([&] { return finished; }, 5'000'000'000ull);
        if (as_stranger)
            stranger_errors_ = stranger_.error_total();
        return finished && acked;
    }

    std::vector<uint8_t> read(uint16_t address, size_t length) {
        bool finished = false;
        std::vector<uint8_t> data;
        wake(master_, 0x3C);
        master_.read(address, length, [&](const ks::I2cTransfer& t) {
            finished = true;
            if (t.acknowledged)
                data = t.data;
        });
        run_until([&] { return finished; }, 5'000'000'000ull);
        return data;
    }

    uint32_t read_counter(uint16_t address) {
        auto bytes = read(address, 4);
        if (bytes.size() != 4)
            return 0xDEADBEEF;
        return uint32_t(bytes[0]) << 24 | uint32_t(bytes[1]) << 16 | uint32_t(bytes[2]) << 8 | bytes[3];
    }

    // Preload a counter word, as if it had counted for years.
    void preload(int index, uint32_t value) {
        top_->rootp->ks_control__DOT__registers__DOT__counter_ram[index] = value;
    }

    uint64_t bus_errors() const { return old_errors_ + master_.error_total(); }
    uint64_t stranger_errors() const { return stranger_errors_; }

    std::vector<uint64_t> dec_settings() const {
        return {top_->dec_cfg_ch_enable, top_->dec_cfg_pattern_enable, top_->dec_cfg_pattern_kind};
    }

    std::vector<uint64_t> byte_settings() const {
        return {top_->byte_cfg_ch_enable, top_->byte_cfg_port_enable, top_->byte_cfg_port_map,
                top_->byte_cfg_port_down, top_->byte_cfg_vc_map, top_->byte_cfg_vc_map_failover,
                top_->byte_cfg_t_init, top_->byte_cfg_t_lpx,
                top_->byte_cfg_t_hs_prepare, top_->byte_cfg_t_hs_zero, top_->byte_cfg_t_hs_trail,
                top_->byte_cfg_t_hs_exit, top_->byte_cfg_t_clk_prepare, top_->byte_cfg_t_clk_zero,
                top_->byte_cfg_t_clk_pre, top_->byte_cfg_t_clk_post, top_->byte_cfg_t_clk_trail};
    }

  private:
    void apply_clock(int d, bool level) {
        switch (d) {
        case kRef: top_->clk_ref = level; break;
        case kDec: top_->clk_dec = level; break;
        case kMem: top_->clk_mem = level; break;
        default: top_->clk_byte = level; break;
        }
    }

    // Drive a domain's inputs for its next cycle, after its rising edge.
    void after_rise(Domain d) {
        bool reset_now = reset_[d];
        bool first_after = reset_was_[d] && !reset_now;
        bool first_in = reset_now && !reset_was_[d];
        reset_was_[d] = reset_now;
        if (d == kRef) {
            top_->rst_ref = reset_now;

            // A read strobe of 0x0044 seen after this edge copies at the next one.
            if (copy_next_) {
                timestamp_at_copy = timestamp;
                ++timestamp_copies;
            }
            copy_next_ = top_->rootp->ks_control__DOT__reg_read && top_->rootp->ks_control__DOT__reg_address == 0x0044;
            return;
        }
        if (d == kMem) {
            top_->rst_mem = reset_now;
            top_->sdram_ready = sdram_ready;
            return;
        }
        if (d == kDec) {
            top_->rst_dec = reset_now;
            timestamp = reset_now || first_after ? 0 : timestamp + 1;
            top_->timestamp = timestamp;
            top_->status_line_lock = dec_status & 0xF;
            top_->status_carrier = (dec_status >> 4) & 0xF;
            top_->status_signal = (dec_status >> 8) & 0xF;
            top_->stat_state = (dec_status >> 12) & 0xFF;
            if (monitor_on && top_->dec_cfg_valid)
                check_set(dec_settings(), dec_sets);
        } else {
            top_->rst_byte = reset_now;
            top_->port_running = byte_status & 3;
            top_->port_idle = (byte_status >> 2) & 3;
            if (monitor_on && top_->byte_cfg_valid)
                check_set(byte_settings(), byte_sets);
        }

        // Units raise events while out of reset. With pulse_first_cycle they
        // also raise one in the first cycle of a reset and in the first cycle
        // after it, both of which must be counted.
        int first = d == kDec ? 0 : kDecInputs;
        int last = d == kDec ? kDecInputs : kInputs;
        uint32_t lines = 0;
        for (int i = first; i < last; ++i) {
            bool fire = false;
            if (pulse_first_cycle && (first_in || first_after))
                fire = true;
            else if (events_on && !reset_now && event_period[i] > 0)
                fire = rng_() % uint32_t(event_period[i]) == 0;
            if (fire) {
                lines |= 1u << (i - first);
                ++events[i];
            }
        }
        if (d == kDec) {
            top_->stat_relock = lines & 0xF;
            top_->stat_flagged = (lines >> 4) & 0xF;
            top_->stat_overrun = (lines >> 8) & 0xF;
            top_->store_error = (lines >> 12) & 0xF;
        } else {
            top_->stat_underrun = lines & 0xF;
            top_->stat_frame_sent = (lines >> 4) & 0xF;
            top_->stat_frame_dropped = (lines >> 8) & 0xF;
            top_->stat_packet_sent = (lines >> 12) & 0x3;
            top_->stat_packet_abandoned = (lines >> 14) & 0x3;
            top_->stat_vc_dropped = (lines >> 16) & 0xF;
        }
    }

    void check_set(const std::vector<uint64_t>& seen, const std::vector<std::vector<uint64_t>>& allowed) {
        ++monitor_samples;
        for (const auto& set : allowed)
            if (set == seen)
                return;
        if (monitor_errors++ < 4) {
            std::printf("control: mixed settings at %.3f us:", now_ * 1e-6);
            for (uint64_t v : seen)
                std::printf(" %llx", (unsigned long long)v);
            std::printf("\n");
        }
    }

    // The masters see the clean bus. The slave sees it with 60 ns low
    // spikes on a high line, which its filter must ignore.
    void update_bus() {
        if (now_ >= glitch_end_) {
            glitch_end_ = UINT64_MAX;
            glitch_line_ = -1;
        }
        if (now_ >= glitch_start_) {
            glitch_start_ = UINT64_MAX;
            glitch_line_ = int(rng_() % 2);
            glitch_end_ = now_ + 60'000;
            ++glitches;
        }
        if (glitches_on && glitch_start_ == UINT64_MAX && glitch_line_ < 0)
            glitch_start_ = now_ + 2'000'000 + rng_() % 10'000'000;
        bool scl = !(master_.scl_low() || stranger_.scl_low());
        bool sda = !(master_.sda_low() || stranger_.sda_low() || top_->i2c_sda_drive_low);
        if (scl != scl_seen_ || sda != sda_seen_ || now_ >= master_.next_event() ||
            now_ >= stranger_.next_event()) {
            master_.step(now_, scl, sda);
            stranger_.step(now_, scl, sda);
            scl = !(master_.scl_low() || stranger_.scl_low());
            sda = !(master_.sda_low() || stranger_.sda_low() || top_->i2c_sda_drive_low);
        }
        scl_seen_ = scl;
        sda_seen_ = sda;
        top_->i2c_scl = glitch_line_ == 0 ? false : scl;
        top_->i2c_sda_in = glitch_line_ == 1 ? false : sda;
    }

    std::mt19937 rng_;
    std::unique_ptr<Vks_control> top_;
    ks::I2cMaster master_;
    ks::I2cMaster stranger_;
    Clock clocks_[kDomains];
    bool reset_[kDomains] = {};
    bool reset_was_[kDomains] = {true, true, true, true};
    bool reset_started_[kDomains] = {};
    uint64_t now_ = 0;
    uint64_t old_errors_ = 0;
    uint64_t glitch_start_ = UINT64_MAX;
    uint64_t glitch_end_ = UINT64_MAX;
    int glitch_line_ = -1;
    bool scl_seen_ = true;
    bool sda_seen_ = true;
    uint64_t stranger_errors_ = 0;
    bool copy_next_ = false;
};

// Register model of the settings, for the monitor. The D-PHY counts are
// clamped to the limits of the CSI-2 port chapter.
constexpr uint8_t kCountMin[10] = {4, 4, 9, 6, 8, 4, 19, 2, 12, 5};
constexpr uint8_t kCountMax[10] = {55, 6, 55, 8, 55, 6, 255, 255, 255, 9};

struct Settings {
    uint8_t ch_enable = 0x0F, pattern_enable = 0, pattern_kind = 0;
    uint8_t port_enable = 0, port_map = 0x0C, port_down = 0;
    uint8_t embedded_enable = 0x0F, vc_map = 0xE4, vc_map_failover = 0xE4;
    uint16_t t_init = 10000;
    uint8_t t[10] = {5, 5, 11, 7, 10, 5, 23, 4, 14, 6};

    void set_counts(uint16_t init, const uint8_t* counts) {
        t_init = std::max<uint16_t>(init, 7426);
        for (int i = 0; i < 10; ++i)
            t[i] = std::min(std::max(counts[i], kCountMin[i]), kCountMax[i]);
    }

    std::vector<uint64_t> dec() const { return {ch_enable, pattern_enable, pattern_kind}; }
    std::vector<uint64_t> byte() const {
        std::vector<uint64_t> v = {ch_enable, port_enable, port_map, port_down, vc_map, vc_map_failover, t_init};
        for (uint8_t x : t)
            v.push_back(x);
        return v;
    }
};

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    std::string result_path = argc > 1 ? argv[1] : "";
    uint32_t seed = argc > 2 ? uint32_t(std::stoul(argv[2])) : 1;
    ks::ResultFile result(result_path);
    Bench bench(seed);
    std::mt19937 rng(seed * 7 + 1);

    // come out of reset
    std::printf("control: reset\n");
    bench.run_for(2'000'000);
    bench.set_reset(Domain(kMem), false);
    bench.set_reset(Domain(kDec), false);
    bench.set_reset(Domain(kByte), false);
    bench.run_for(300'000);
    bench.set_reset(Domain(kRef), false);

    // An access starts in the first ref cycle after the reset ends.
    std::printf("control: identification and reset values\n");
    auto ident = bench.read(0x0000, 5);
    result.check("control_ident", ident == std::vector<uint8_t>{0x4B, 0x53, 0x01, 0x05, 0x00},
                 "ID 4B 53, version 1.5, strap 0, read from the first cycle after reset");
    const std::vector<uint8_t> kSettingsReset = {0x0F, 0x00, 0x00, 0x00, 0x0C, 0x00, 0x0F, 0xE4, 0xE4};
    auto defaults = bench.read(kChEnable, 9);
    auto dphy = bench.read(0x0030, 12);
    auto interrupts = bench.read(kIrqVcStatus, 2);
    result.check("control_reset_values",
                 defaults == kSettingsReset &&
                 dphy == std::vector<uint8_t>{0x27, 0x10, 5, 5, 11, 7, 10, 5, 23, 4, 14, 6} &&
                 interrupts == std::vector<uint8_t>{0x00, 0x00},
                 "settings with both VC maps at 0xE4, D-PHY counts, IRQ_VC_STATUS and IRQ_VC_ENABLE");

    // other device addresses are ignored
    bool stranger_acked = bench.write(kChEnable, {0x00}, true);
    auto still = bench.read(kChEnable, 1);
    result.check("control_device_address", !stranger_acked && still == std::vector<uint8_t>{0x0F},
                 "0x3D is not acknowledged and writes nothing");

    // write and read back with auto-increment
    std::printf("control: write and read back\n");
    Settings model;
    bench.dec_sets.push_back(model.dec());
    bench.byte_sets.push_back(model.byte());
    bench.monitor_on = true;
    constexpr int kFields = 9;
    const uint8_t values[kFields] = {0x05, 0x0A, 0x1B, 0x03, 0x09, 0x01, 0x0F, 0x1B, 0x4E};
    uint8_t* fields[kFields] = {&model.ch_enable, &model.pattern_enable, &model.pattern_kind,
                                &model.port_enable, &model.port_map, &model.port_down,
                                &model.embedded_enable, &model.vc_map, &model.vc_map_failover};
    for (int i = 0; i < kFields; ++i)
        *fields[i] = values[i];
    bench.dec_sets.push_back(model.dec());
    bench.byte_sets.push_back(model.byte());
    bool written = bench.write(kChEnable, std::vector<uint8_t>(values, values + kFields));
    auto back = bench.read(kChEnable, kFields);
    result.check("control_write_read", written && back == std::vector<uint8_t>(values, values + kFields),
                 "nine registers, 0x0020 to 0x0028, in one transfer");

    // settings reach both domains as whole sets
    std::printf("control: settings crossing\n");
    for (int round = 0; round < 12; ++round) {
        std::vector<uint8_t> data;
        for (int i = 0; i < kFields; ++i) {
            uint8_t value = uint8_t(rng());
            data.push_back(value);
        }
        data[0] &= 0x0F; data[1] &= 0x0F; data[3] &= 0x03; data[4] &= 0x0F; data[5] &= 0x03; data[6] &= 0x0F;
        for (int i = 0; i < kFields; ++i)
            *fields[i] = data[i];
        bench.dec_sets.push_back(model.dec());
        bench.byte_sets.push_back(model.byte());
        bench.write(kChEnable, data);
        // D-PHY counts, clamped to their limits at the stop
        std::vector<uint8_t> counts;
        uint16_t t_init = uint16_t(rng());
        counts.push_back(uint8_t(t_init >> 8));
        counts.push_back(uint8_t(t_init));
        for (int i = 0; i < 10; ++i)
            counts.push_back(uint8_t(rng() % 256));
        model.set_counts(t_init, counts.data() + 2);
        bench.byte_sets.push_back(model.byte());
        bench.write(0x0030, counts);
    }
    bench.run_for(5'000'000);
    result.check("control_settings_whole",
                 bench.monitor_errors == 0 && bench.monitor_samples > 100000,
                 std::to_string(bench.monitor_samples) + " destination cycles, " +
                 std::to_string(bench.monitor_errors) + " mixed");
    result.check("control_settings_arrive",
                 bench.dec_settings() == model.dec() && bench.byte_settings() == model.byte() &&
                 bench.top().dec_cfg_valid && bench.top().byte_cfg_valid,
                 "dec and byte hold the registers");

    // a destination reset alone gets the current contents again
    std::printf("control: destination resets\n");
    bool valid_dropped = true, arrived = true, first_ok = true;
    for (Domain d : {kDec, kByte}) {
        bench.set_reset(d, true);
        bench.run_for(200'000);
        bool valid = d == kDec ? bench.top().dec_cfg_valid : bench.top().byte_cfg_valid;
        valid_dropped &= !valid;
        bench.set_reset(d, false);
        bool came = bench.run_until([&] {
            return d == kDec ? bench.top().dec_cfg_valid : bench.top().byte_cfg_valid;
        }, 5'000'000);
        arrived &= came;
        first_ok &= d == kDec ? bench.dec_settings() == model.dec() : bench.byte_settings() == model.byte();
    }
    result.check("control_cfg_valid_after_reset", valid_dropped && arrived && first_ok,
                 "cfg_valid low in reset, then the current settings whole");

    // a ref reset returns registers and destinations to the defaults
    std::printf("control: ref reset\n");
    bench.monitor_on = false;
    bench.set_reset(kRef, true);
    bench.run_for(500'000);
    bool dropped_valid = !bench.top().dec_cfg_valid && !bench.top().byte_cfg_valid;
    bench.set_reset(kRef, false);
    bench.run_for(3'000'000);
    Settings defaults_model;
    auto after_ref = bench.read(kChEnable, kFields);
    result.check("control_ref_reset",
                 dropped_valid && bench.top().dec_cfg_valid && bench.top().byte_cfg_valid &&
                 after_ref == kSettingsReset &&
                 bench.dec_settings() == defaults_model.dec() &&
                 bench.byte_settings() == defaults_model.byte(),
                 "cfg_valid low in the reset, then registers read defaults and both domains follow");
    model = defaults_model;

    // counters under random traffic
    std::printf("control: counters\n");
    for (int i = 0; i < kInputs; ++i)
        bench.event_period[i] = 3 + int(rng() % 400);
    bench.event_period[12] = 1;  // field-store errors of channel 0 on every dec cycle
    bench.events_on = true;
    for (int i = 0; i < kInputs; ++i)
        bench.events[i] = 0;
    bench.run_for(200'000'000);

    // Read a fast counter while it runs. The random gap moves each read to a
    // new phase of the counter sweep, so some reads land next to the sweep's
    // own visit of that counter and use the RAM forwarding path.
    uint32_t last = 0;
    bool coherent = true;
    uint16_t fast = channel_counter(0, 4);
    for (int i = 0; i < 100; ++i) {
        bench.run_for(rng() % 3'000'000);
        uint64_t before = bench.events[12];
        uint32_t value = bench.read_counter(fast);
        uint64_t after = bench.events[12];
        if (value < last || value < before - 40 || value > after)
            coherent = false;
        last = value;
    }
    result.check("control_counter_coherent", coherent, "100 four-byte reads of a counter that moves every cycle");

    // stop and compare every counter
    auto compare_all = [&](const std::string& name, const std::string& note) {
        bench.events_on = false;
        bench.run_for(3'000'000);
        int wrong = 0;
        std::string first;
        for (int i = 0; i < kInputs; ++i) {
            uint16_t address;
            if (i < 16)
                address = channel_counter(i % 4, i / 4 == 0 ? 0 : i / 4 == 1 ? 1 : i / 4 == 2 ? 2 : 4);
            else if (i < 28)
                address = channel_counter((i - 16) % 4, (i - 16) / 4 == 0 ? 3 : (i - 16) / 4 == 1 ? 5 : 6);
            else if (i < 32)
                address = port_counter((i - 28) % 2, (i - 28) / 2);
            else
                address = vc_drops(i - 32);
            uint32_t value = bench.read_counter(address);
            if (value != bench.events[i]) {
                if (wrong++ == 0)
                    first = "input " + std::to_string(i) + " read " + std::to_string(value) +
                            " counted " + std::to_string(bench.events[i]);
            }
        }
        result.check(name, wrong == 0, wrong ? first : note);
    };
    compare_all("control_counters_exact", "36 counters equal the events raised");

    // clear by write, then count again
    bench.write(channel_counter(1, 0), {0x00});
    uint32_t cleared = bench.read_counter(channel_counter(1, 0));
    bench.events[1] = 0;
    result.check("control_counter_clear", cleared == 0, "a write clears the whole counter");

    // resets of each source domain in mid-traffic, with events in the first
    // cycle of each reset and the first cycle after it
    std::printf("control: source resets\n");
    bench.events_on = true;
    bench.pulse_first_cycle = true;
    for (int round = 0; round < 6; ++round) {
        Domain d = round % 2 ? kByte : kDec;
        bench.run_for(20'000'000 + rng() % 5'000'000);
        bench.set_reset(d, true);
        bench.run_for(100'000 + rng() % 1'000'000);
        bench.set_reset(d, false);
    }
    bench.run_for(20'000'000);
    bench.pulse_first_cycle = false;
    compare_all("control_counters_source_reset", "dec and byte reset three times each, no event lost or doubled");

    // A ref reset clears the counters, and events raised after it are counted.
    std::printf("control: ref reset with events\n");
    bench.events_on = false;
    bench.set_reset(kRef, true);
    bench.run_for(300'000);
    for (int i = 0; i < kInputs; ++i)
        bench.events[i] = 0;
    bench.set_reset(kRef, false);
    bench.events_on = true;
    bench.run_for(20'000'000);
    compare_all("control_counters_ref_reset", "cleared by the ref reset, later events all counted");

    // status snapshot
    std::printf("control: status and interrupt\n");
    bench.dec_status = 0x6A5C3;
    bench.byte_status = 0x9;
    bench.sdram_ready = true;
    bench.run_for(2'000'000);
    bool status_ok = true;
    for (int c = 0; c < 4; ++c) {
        auto value = bench.read(uint16_t(0x0100 + 0x20 * c), 1);
        uint32_t s = bench.dec_status;
        uint8_t expect = uint8_t(((s >> (12 + 2 * c)) & 3) << 4 | ((s >> (8 + c)) & 1) << 2 |
                                 ((s >> (4 + c)) & 1) << 1 | ((s >> c) & 1));
        status_ok &= value.size() == 1 && value[0] == expect;
    }
    auto port_a = bench.read(0x0200, 1);
    auto port_b = bench.read(0x0210, 1);
    auto sdram = bench.read(0x0013, 1);
    status_ok &= port_a == std::vector<uint8_t>{0x1} && port_b == std::vector<uint8_t>{0x2} &&
                 sdram == std::vector<uint8_t>{0x1};
    bench.set_reset(kDec, true);
    bench.run_for(1'000'000);
    auto in_reset = bench.read(0x0100, 1);
    bench.set_reset(kDec, false);
    result.check("control_status", status_ok && in_reset == std::vector<uint8_t>{0x00},
                 "channel, port and SDRAM status, zero while dec is in reset");

    // The timestamp word is 6 to 24 dec cycles older than the count at the
    // ref edge that copies it, from the held-word loop of the crossings
    // chapter. One more cycle is allowed for the clock spread of the bench.
    std::printf("control: timestamp\n");
    const int64_t kAgeLeast = 6, kAgeMost = 25;
    auto timestamp_of = [](const std::vector<uint8_t>& bytes) {
        return bytes.size() == 4 ? uint32_t(bytes[0]) << 24 | uint32_t(bytes[1]) << 16 | uint32_t(bytes[2]) << 8 | bytes[3]
                                 : 0xDEADBEEFu;
    };
    auto age_of = [&](uint32_t value) { return int64_t(bench.timestamp_at_copy) - int64_t(value); };
    int64_t youngest = INT64_MAX, oldest = INT64_MIN;
    int reads = 0;
    for (int i = 0; i < 24; ++i) {
        bench.run_for(rng() % 2'000'000);
        uint64_t copies = bench.timestamp_copies;
        int64_t age = age_of(timestamp_of(bench.read(0x0044, 4)));
        if (bench.timestamp_copies != copies + 1)
            age = INT64_MAX;
        youngest = std::min(youngest, age);
        oldest = std::max(oldest, age);
        ++reads;
    }
    result.check("control_timestamp_age", youngest >= kAgeLeast && oldest <= kAgeMost,
                 std::to_string(reads) + " four-byte reads, each copied once, the word " + std::to_string(youngest) +
                     " to " + std::to_string(oldest) + " dec cycles older than the count at the copy");
    result.check("control_timestamp_age_negative", oldest > kAgeLeast + 3,
                 "the same reads are rejected against a bound of three ref periods");

    // The lower bytes come from the shadow, also after a counter read between them.
    auto top_byte = [](const std::vector<uint8_t>& bytes) { return bytes.size() == 1 ? uint32_t(bytes[0]) << 24 : 0xFFu; };
    auto lower_bytes = [](uint32_t high, const std::vector<uint8_t>& low) {
        return low.size() == 3 ? high | uint32_t(low[0]) << 16 | uint32_t(low[1]) << 8 | low[2] : 0xDEADBEEFu;
    };
    uint32_t high = top_byte(bench.read(0x0044, 1));
    bench.run_for(3'000'000);
    int64_t later_age = age_of(lower_bytes(high, bench.read(0x0045, 3)));
    high = top_byte(bench.read(0x0044, 1));
    bench.read_counter(channel_counter(2, 1));
    int64_t across_age = age_of(lower_bytes(high, bench.read(0x0045, 3)));
    result.check("control_timestamp_shadow",
                 later_age >= kAgeLeast && later_age <= kAgeMost && across_age >= kAgeLeast && across_age <= kAgeMost,
                 "bytes 1 to 3 read 3 us after byte 0, and after a counter read, give the word copied with byte 0 (" +
                     std::to_string(later_age) + " and " + std::to_string(across_age) + " cycles old)");

    // A dec reset: 0 while it lasts, an earlier shadow kept, then a count from 0
    high = top_byte(bench.read(0x0044, 1));
    uint32_t before_copy = bench.timestamp_at_copy;
    bench.set_reset(kDec, true);
    bench.run_for(1'000'000);
    int64_t kept_age = int64_t(before_copy) - int64_t(lower_bytes(high, bench.read(0x0045, 3)));
    uint32_t held_in_reset = timestamp_of(bench.read(0x0044, 4));
    bench.set_reset(kDec, false);
    bench.run_for(1'000'000);
    uint32_t restarted = timestamp_of(bench.read(0x0044, 4));
    int64_t restarted_age = age_of(restarted);
    result.check("control_timestamp_dec_reset",
                 kept_age >= kAgeLeast && kept_age <= kAgeMost && held_in_reset == 0 && restarted_age >= kAgeLeast &&
                     restarted_age <= kAgeMost && bench.timestamp_at_copy < 200'000,
                 "shadow of before the reset kept (" + std::to_string(kept_age) + " cycles old), " +
                     std::to_string(held_in_reset) + " read in the reset, " +
                     std::to_string(restarted) + " from the count restarted at the release");

    // Carries into bits 31:24 and the wrap, which the top level reaches only
    // after 207 ms and 53 s: the bench's count is preset so that the carry
    // falls between the copy of the word and the read of its last byte. The
    // first read measures how many dec cycles pass from the start of a read
    // to the copy.
    std::printf("control: timestamp carries\n");
    uint32_t start_count = bench.timestamp;
    bench.read(0x0044, 4);
    int64_t to_copy = int64_t(bench.timestamp_at_copy) - int64_t(start_count);
    struct Carry {
        const char* name;
        uint64_t boundary;
        uint32_t value = 0;
        int64_t age = 0;
        uint32_t after = 0;
        uint32_t copied = 0;
    };
    std::vector<Carry> carries = {{"24", 0x01000000ull}, {"32", 0x100000000ull}};
    for (Carry& carry : carries) {
        bench.timestamp = uint32_t(carry.boundary - uint64_t(to_copy) - 1000);
        carry.value = timestamp_of(bench.read(0x0044, 4));
        carry.copied = bench.timestamp_at_copy;
        carry.age = int64_t(uint32_t(carry.copied - carry.value));
        carry.after = bench.timestamp;
    }
    auto carried = [&](const Carry& carry, uint32_t value) {
        int64_t age = int64_t(uint32_t(carry.copied - value));
        bool crossed = carry.boundary == 0x100000000ull
                           ? carry.after < carry.copied
                           : carry.copied < carry.boundary && carry.after >= carry.boundary;
        return crossed && age >= kAgeLeast && age <= kAgeMost;
    };
    std::string carry_note;
    bool carries_ok = true, torn_caught = true;
    for (const Carry& carry : carries) {
        carries_ok &= carried(carry, carry.value);
        torn_caught &= !carried(carry, (carry.value & 0xFFFF0000u) | (carry.after & 0xFFFFu));
        char text[160];
        std::snprintf(text, sizeof text, "%s0x%08X copied at 0x%08X (%lld cycles old), count 0x%08X after the read",
                      carry_note.empty() ? "" : "; ", carry.value, carry.copied, (long long)carry.age, carry.after);
        carry_note += text;
    }
    result.check("control_timestamp_carry", carries_ok,
                 "reads across the carry into bits 31:24 and across the wrap, each one word: " + carry_note);
    result.check("control_timestamp_carry_negative", torn_caught,
                 "the same reads with bytes 2 and 3 taken from the count after the read are rejected");

    // interrupt from an overrun, cleared by writing one
    bench.write(kIrqStatus, {0xFF});
    bench.write(kIrqEnable, {0x08});
    bool quiet = bench.top().irq == 0;
    bench.event_period[8] = 1;
    bench.events_on = true;
    bench.run_for(100'000);
    bench.events_on = false;

    // Wait past the 1.4 us in which the counter sweep sets bit 3. With 1 us
    // the bit was still clear at one phase of the sweep.
    bench.run_for(2'000'000);
    bool raised = bench.top().irq == 1;
    bench.write(kIrqStatus, {0x08});
    bool cleared_irq = bench.top().irq == 0;
    result.check("control_irq", quiet && raised && cleared_irq, "overrun raises irq, write one clears it");

    // VC drops set IRQ_VC_STATUS, and irq follows the enabled bits of that pair alone
    std::printf("control: VC drop interrupt\n");
    for (int i = 0; i < kInputs; ++i)
        bench.event_period[i] = 0;
    bench.write(kIrqStatus, {0xFF});
    bench.write(kIrqEnable, {0x00});
    bench.write(kIrqVcStatus, {0x0F});
    bench.write(kIrqVcEnable, {0x04});
    bool vc_quiet = bench.top().irq == 0;
    auto fire = [&](int input) {
        bench.event_period[input] = 1;
        bench.events_on = true;
        bench.run_for(100'000);
        bench.events_on = false;
        bench.event_period[input] = 0;
        bench.run_for(2'000'000);
    };
    fire(32 + 1);
    bool masked = bench.top().irq == 0;
    auto status_masked = bench.read(kIrqVcStatus, 2);
    fire(32 + 2);
    bool vc_raised = bench.top().irq == 1;
    auto status_raised = bench.read(kIrqVcStatus, 1);
    auto other_bits = bench.read(kIrqStatus, 1);
    bench.write(kIrqVcStatus, {0x04});
    bool vc_cleared = bench.top().irq == 0;
    auto status_left = bench.read(kIrqVcStatus, 1);
    char vc_note[200];
    std::snprintf(vc_note, sizeof vc_note,
                  "irq %d/%d/%d/%d, IRQ_VC_STATUS 0x%02X, 0x%02X, 0x%02X after clearing bit 2, "
                  "IRQ_VC_ENABLE 0x%02X, IRQ_STATUS 0x%02X",
                  vc_quiet, masked, vc_raised, vc_cleared, status_masked.size() == 2 ? status_masked[0] : 0xFF,
                  status_raised.empty() ? 0xFF : status_raised[0], status_left.empty() ? 0xFF : status_left[0],
                  status_masked.size() == 2 ? status_masked[1] : 0xFF, other_bits.empty() ? 0xFF : other_bits[0]);
    result.check("control_irq_vc",
                 vc_quiet && masked && vc_raised && vc_cleared &&
                     status_masked == std::vector<uint8_t>{0x02, 0x04} &&
                     status_raised == std::vector<uint8_t>{0x06} && status_left == std::vector<uint8_t>{0x02} &&
                     other_bits.size() == 1 && (other_bits[0] & 0x38) == 0,
                 vc_note);
    bench.write(kIrqVcEnable, {0x00});

    // saturation, from a preloaded word near the top
    std::printf("control: saturation\n");
    bool preloaded = false;
    for (int attempt = 0; attempt < 5 && !preloaded; ++attempt) {
        bench.preload(0, 0xFFFFFF00u);
        bench.run_for(2'000'000);
        uint32_t value = bench.read_counter(channel_counter(0, 0));
        preloaded = value >= 0xFFFFFF00u;
    }
    for (int i = 0; i < kInputs; ++i)
        bench.event_period[i] = 0;
    bench.event_period[0] = 2;
    bench.events_on = true;
    bench.run_for(20'000'000);
    bench.events_on = false;
    bench.run_for(1'000'000);
    uint32_t top = bench.read_counter(channel_counter(0, 0));
    result.check("control_counter_saturates", preloaded && top == 0xFFFFFFFFu,
                 "0xFFFFFF00 plus about 800 000 events reads 0xFFFFFFFF");

    // standard mode, and spikes on both lines in fast mode
    std::printf("control: standard mode and spikes\n");
    bench.bit_rate = 100e3;
    bool standard = bench.write(kChEnable, {0x0A, 0x05}) &&
                    bench.read(kChEnable, 2) == std::vector<uint8_t>{0x0A, 0x05};
    result.check("control_i2c_standard", standard, "write and read back at 100 kHz");
    bench.bit_rate = 400e3;
    bench.glitches_on = true;
    bool clean = true;
    for (int round = 0; round < 20; ++round) {
        std::vector<uint8_t> data = {uint8_t(rng() & 0x0F), uint8_t(rng() & 0x0F), uint8_t(rng())};
        clean &= bench.write(kChEnable, data);
        clean &= bench.read(kChEnable, 3) == data;
    }
    bench.glitches_on = false;
    result.check("control_i2c_spikes", clean && bench.glitches > 100,
                 std::to_string(bench.glitches) + " spikes of 60 ns, every transfer intact");

    result.check("control_bus_protocol", bench.bus_errors() == 0 && bench.stranger_errors() == 1,
                 "no bus error, and the one NACK is the one expected for 0x3D");
    std::printf("control: done at %.1f us\n", bench.now() * 1e-6);
    return result.failed() ? 1 : 0;
}
