// Register file directed tests

#include <algorithm>
#include <array>
#include <map>
#include <cstdint>
#include <cstdio>
#include <random>
#include <string>
#include <vector>

#include "Vks_control.h"
#include "Vks_control___024root.h"
#include "verilated.h"

#include "../bfm/i2c_master.h"
#include "../bfm/result_file.h"

namespace {

enum Clock { kRef, kDec, kMem, kByte, kSclkA, kSclkB, kClocks };
const double kClockMhz[kClocks] = {27.0, 81.0, 135.0, 74.25, 148.5, 148.5};

constexpr uint16_t kStrap = 0x0004;
constexpr uint16_t kIrqStatus = 0x0040;
constexpr uint16_t kIrqEnable = 0x0041;
constexpr uint16_t kIrqVcStatus = 0x0042;
constexpr uint16_t kIrqVcEnable = 0x0043;
constexpr int kVcDropsIndex = 32;  // first VC_DROPS word of the counter RAM
constexpr uint64_t kQuarterPs = 625000;

uint16_t port_register(int port, int offset) { return uint16_t(0x0200 + 0x10 * port + offset); }
uint16_t vc_drops(int channel) { return uint16_t(0x0300 + 4 * channel); }

class Bench {
  public:
    explicit Bench(uint8_t device) : master_(device, 400e3), device_(device) {
        for (int c = 0; c < kClocks; ++c) {
            half_ps_[c] = uint64_t(1e6 / kClockMhz[c] / 2);
            next_ps_[c] = half_ps_[c] + 731 * c;
        }
        top_.i2c_scl = 1;
        top_.i2c_sda_in = 1;
        top_.status_lock = 0x7;
        top_.eval();
    }

    Vks_control& top() { return top_; }
    uint64_t now() const { return now_; }
    uint64_t bus_errors() const { return old_errors_ + master_.error_total(); }

    void release_resets() {
        run_for(1000000);
        resets_ = false;
        run_for(2000000);
    }

    void run_for(uint64_t ps) {
        uint64_t end = now_ + ps;
        while (now_ < end)
            step();
    }

    uint64_t half_ps(int clock) const { return half_ps_[clock]; }
    int sweep() const { return top_.rootp->ks_control__DOT__registers__DOT__sweep; }
    uint8_t irq_vc_status() const { return top_.rootp->ks_control__DOT__registers__DOT__irq_vc_status; }

    // Run to just after the next ref edge at which the condition holds
    template <typename Predicate>
    void run_until_ref(Predicate done) {
        uint64_t cycles = ref_cycles;
        for (int i = 0; i < 200; ++i) {
            while (ref_cycles == cycles)
                step();
            cycles = ref_cycles;
            if (done())
                return;
        }
    }

    bool run_until_irq(uint64_t limit_ps) {
        uint64_t end = now_ + limit_ps;
        while (!top_.irq && now_ < end)
            step();
        return top_.irq;
    }

    // Events of the byte domain: one packet sent on port A in every cycle while
    // packets_on, outside the quiet window, and single pulses on request
    bool packets_on = false;
    uint64_t quiet_from = 0, quiet_to = 0;
    std::vector<uint64_t> packet_times;
    std::array<int, 2> underrun_requests{}, overflow_requests{}, underflow_requests{};

    // VC drop events of the byte domain: pulses on request, one at a set
    // time, or one on every cycle of the channels in vc_drops_every_cycle
    std::array<int, 4> vc_drop_requests{};
    std::array<uint64_t, 4> vc_drop_at{{UINT64_MAX, UINT64_MAX, UINT64_MAX, UINT64_MAX}};
    uint8_t vc_drops_every_cycle = 0;
    std::array<uint64_t, 4> vc_drop_events{};

    // Ref-side probes: events counted by the bench at the read strobe of
    // copy_address, and the ref cycles of commits and IRQ_VC_STATUS sets
    uint16_t copy_address = 0xFFFF;
    int copy_channel = 0;
    std::vector<uint64_t> copy_events;
    uint64_t ref_cycles = 0;
    std::vector<uint64_t> commit_cycles;
    std::array<std::vector<uint64_t>, 4> vc_set_cycles;
    std::vector<std::pair<uint64_t, uint8_t>> irq_vc_changes;  // ps, IRQ_VC_STATUS

    // Preload a counter word, as if it had counted for years.
    void preload(int index, uint32_t value) {
        top_.rootp->ks_control__DOT__registers__DOT__counter_ram[index] = value;
    }

    // One write transfer; returns the time at which SDA rose for the stop.
    uint64_t write(uint16_t address, std::vector<uint8_t> data) {
        bool done = false;
        uint64_t finished = 0;
        fresh_master();
        master_.write(address, std::move(data), [&](const ks::I2cTransfer& transfer) {
            finished = transfer.finished_ps;
            done = true;
        });
        while (!done && now_ < 1'000'000'000'000ull)
            step();
        return finished - 4 * kQuarterPs;
    }

    std::vector<uint8_t> read(uint16_t address, size_t length) {
        bool done = false;
        std::vector<uint8_t> data;
        fresh_master();
        master_.read(address, length, [&](const ks::I2cTransfer& transfer) {
            if (transfer.acknowledged)
                data = transfer.data;
            done = true;
        });
        while (!done && now_ < 1'000'000'000'000ull)
            step();
        return data;
    }

    uint32_t read_counter(uint16_t address) {
        std::vector<uint8_t> bytes = read(address, 4);
        if (bytes.size() != 4)
            return 0xDEADBEEF;
        return uint32_t(bytes[0]) << 24 | uint32_t(bytes[1]) << 16 | uint32_t(bytes[2]) << 8 | bytes[3];
    }

    // A master that has run empty sleeps, so every transfer gets a new one.
    void fresh_master() {
        old_errors_ += master_.error_total();
        master_ = ks::I2cMaster(device_, 400e3);
    }

  private:
    void step() {
        uint64_t next = master_.next_event();
        int which = -1;
        for (int c = 0; c < kClocks; ++c)
            if (next_ps_[c] < next) {
                next = next_ps_[c];
                which = c;
            }
        now_ = std::max(now_, next);
        if (which >= 0) {
            level_[which] = !level_[which];
            next_ps_[which] += half_ps_[which];
            apply_clock(which);
            top_.eval();
            if (level_[which])
                after_rise(Clock(which));
            top_.eval();
        }
        update_bus();
    }

    void apply_clock(int c) {
        switch (c) {
        case kRef: top_.clk_ref = level_[c]; break;
        case kDec: top_.clk_dec = level_[c]; break;
        case kMem: top_.clk_mem = level_[c]; break;
        case kByte: top_.clk_byte = level_[c]; break;
        case kSclkA: top_.sclk_a = level_[c]; break;
        default: top_.sclk_b = level_[c]; break;
        }
    }

    // Inputs of a domain change just after its rising edge, for its next cycle.
    void after_rise(Clock c) {
        switch (c) {
        case kRef: {
            top_.rst_ref = resets_;
            ++ref_cycles;
            auto* root = top_.rootp;
            if (root->ks_control__DOT__reg_read && root->ks_control__DOT__reg_address == copy_address)
                copy_events.push_back(vc_drop_events[copy_channel]);
            if (root->ks_control__DOT__reg_commit)
                commit_cycles.push_back(ref_cycles);
            for (int c = 0; c < 4; ++c)
                if ((root->ks_control__DOT__registers__DOT__irq_vc_set >> c) & 1)
                    vc_set_cycles[c].push_back(ref_cycles);
            uint8_t status = root->ks_control__DOT__registers__DOT__irq_vc_status;
            if (irq_vc_changes.empty() || irq_vc_changes.back().second != status)
                irq_vc_changes.push_back({now_, status});
            break;
        }
        case kDec: top_.rst_dec = resets_; break;
        case kMem: top_.rst_mem = resets_; break;
        case kSclkA:
        case kSclkB: {
            int port = c == kSclkA ? 0 : 1;
            if (port == 0)
                top_.rst_sclk_a = resets_;
            else
                top_.rst_sclk_b = resets_;
            uint8_t underflow = top_.stat_gearbox_underflow & ~(1u << port);
            if (underflow_requests[port] > 0) {
                --underflow_requests[port];
                underflow |= uint8_t(1u << port);
            }
            top_.stat_gearbox_underflow = underflow;
            break;
        }
        case kByte: {
            top_.rst_byte = resets_;
            top_.port_running = 3;
            top_.port_idle = 3;
            bool packet = packets_on && !resets_ && (now_ < quiet_from || now_ >= quiet_to);
            if (packet)
                packet_times.push_back(now_);
            top_.stat_packet_sent = packet ? 1 : 0;
            uint8_t underrun = 0, overflow = 0;
            for (int port = 0; port < 2; ++port) {
                if (underrun_requests[port] > 0) {
                    --underrun_requests[port];
                    underrun |= uint8_t(1u << port);
                }
                if (overflow_requests[port] > 0) {
                    --overflow_requests[port];
                    overflow |= uint8_t(1u << port);
                }
            }
            top_.stat_port_underrun = underrun;
            top_.stat_gearbox_overflow = overflow;
            uint8_t dropped = resets_ ? 0 : vc_drops_every_cycle;
            for (int c = 0; c < 4; ++c) {
                if (!resets_ && vc_drop_requests[c] > 0) {
                    --vc_drop_requests[c];
                    dropped |= uint8_t(1u << c);
                }
                if (!resets_ && now_ >= vc_drop_at[c]) {
                    vc_drop_at[c] = UINT64_MAX;
                    dropped |= uint8_t(1u << c);
                }
                vc_drop_events[c] += (dropped >> c) & 1;
            }
            top_.stat_vc_dropped = dropped;
            break;
        }
        default: break;
        }
    }

    void update_bus() {
        bool scl = !master_.scl_low();
        bool sda = !(master_.sda_low() || top_.i2c_sda_drive_low);
        if (scl != scl_seen_ || sda != sda_seen_ || now_ >= master_.next_event()) {
            master_.step(now_, scl, sda);
            scl = !master_.scl_low();
            sda = !(master_.sda_low() || top_.i2c_sda_drive_low);
        }
        scl_seen_ = scl;
        sda_seen_ = sda;
        top_.i2c_scl = scl;
        top_.i2c_sda_in = sda;
    }

    Vks_control top_;
    ks::I2cMaster master_;
    uint8_t device_;
    uint64_t half_ps_[kClocks];
    uint64_t next_ps_[kClocks];
    bool level_[kClocks] = {};
    bool resets_ = true;
    uint64_t now_ = 0;
    uint64_t old_errors_ = 0;
    bool scl_seen_ = true;
    bool sda_seen_ = true;
};

std::string hex(const std::vector<uint8_t>& bytes) {
    std::string text;
    char item[4];
    for (uint8_t byte : bytes) {
        std::snprintf(item, sizeof item, "%02X", byte);
        text += (text.empty() ? "" : " ") + std::string(item);
    }
    return text;
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    std::string result_path = argc > 1 ? argv[1] : "";
    int strap = argc > 2 ? std::stoi(argv[2]) : 0;
    uint32_t seed = argc > 3 ? uint32_t(std::stoul(argv[3])) : 1;
    ks::ResultFile result(result_path);
    uint8_t device = uint8_t(0x3C | strap);
    Bench bench(device);
    std::mt19937 rng(seed);
    char note[200];

    // strap: the device answers at 0x3C plus the strap, and reports it
    std::printf("registers: strap %d\n", strap);
    bench.release_resets();
    std::vector<uint8_t> strap_read = bench.read(kStrap, 1);
    result.check("control_registers_strap", strap_read == std::vector<uint8_t>{uint8_t(strap)},
                 "device " + hex({device}) + " read STRAP " + hex(strap_read));

    // VC_DROPS and the VC interrupt registers at their reset values, and the
    // bytes after the last register
    std::vector<uint8_t> drops_reset = bench.read(vc_drops(0), 20);
    std::vector<uint8_t> irq_vc_reset = bench.read(kIrqVcStatus, 2);
    result.check("control_registers_vc_drops_reset",
                 drops_reset == std::vector<uint8_t>(20, 0) && irq_vc_reset == std::vector<uint8_t>{0, 0},
                 "0x0300 to 0x0313: " + hex(drops_reset) + ", IRQ_VC_STATUS and IRQ_VC_ENABLE " + hex(irq_vc_reset));

    // every port error bit: set by its pulse, held, cleared by writing one
    std::printf("registers: port errors\n");
    bench.write(kIrqStatus, {0xFF});
    bench.write(kIrqEnable, {0xC0});
    bool errors_ok = true;
    std::string errors_note;
    for (int port = 0; port < 2; ++port) {
        for (int bit = 0; bit < 3; ++bit) {
            uint8_t irq_bit = uint8_t(0x40 << port);
            bool quiet = !bench.top().irq;
            if (bit == 0)
                bench.underrun_requests[port] = 1;
            else if (bit == 1)
                bench.overflow_requests[port] = 1;
            else
                bench.underflow_requests[port] = 1;
            bench.run_for(200000);
            bool raised = bench.top().irq;
            uint8_t errors = bench.read(port_register(port, 0x01), 1).at(0);
            uint8_t irq = bench.read(kIrqStatus, 1).at(0);
            uint8_t other = bench.read(port_register(1 - port, 0x01), 1).at(0);

            // a second pulse sets the interrupt again while the error bit is still set
            bench.write(kIrqStatus, {irq_bit});
            bool cleared_irq = !bench.top().irq;
            if (bit == 0)
                bench.underrun_requests[port] = 1;
            else if (bit == 1)
                bench.overflow_requests[port] = 1;
            else
                bench.underflow_requests[port] = 1;
            bench.run_for(200000);
            bool again = bench.top().irq;
            uint8_t held = bench.read(port_register(port, 0x01), 1).at(0);

            // writing the other bits leaves it, writing its own one clears it
            bench.write(port_register(port, 0x01), {uint8_t(0x07 & ~(1u << bit))});
            uint8_t kept = bench.read(port_register(port, 0x01), 1).at(0);
            bench.write(port_register(port, 0x01), {uint8_t(1u << bit)});
            bench.write(kIrqStatus, {irq_bit});
            uint8_t after = bench.read(port_register(port, 0x01), 1).at(0);
            bool ok = quiet && raised && errors == (1u << bit) && (irq & 0xC0) == irq_bit && other == 0 &&
                      cleared_irq && again && held == (1u << bit) && kept == (1u << bit) && after == 0 &&
                      !bench.top().irq;
            errors_ok &= ok;
            if (!ok) {
                std::snprintf(note, sizeof note,
                              "%sport %c bit %d: irq %d/%d/%d/%d, PORT_ERRORS 0x%02X held 0x%02X kept 0x%02X "
                              "after 0x%02X, IRQ_STATUS 0x%02X, other port 0x%02X",
                              errors_note.empty() ? "" : "; ", 'A' + port, bit, quiet, raised, cleared_irq, again,
                              errors, held, kept, after, irq, other);
                errors_note += note;
            }
        }
    }
    result.check("control_registers_port_errors", errors_ok,
                 errors_ok ? "underrun, gearbox overflow and underflow of both ports set their bit within 0.2 us, "
                             "raise IRQ bit 6 or 7 on every pulse and clear by writing one"
                           : errors_note);

    // Clear PACKETS_SENT of port A while it counts on every byte cycle, with a
    // quiet window from 0.4 us before the stop to 0.7 us after it, then read
    // it with the events stopped: exactly the events after the stop remain.
    std::printf("registers: clears against the counter sweep\n");
    const uint16_t sent_a = port_register(0, 0x04);
    uint64_t begin = bench.now();
    uint64_t write_ps = bench.write(sent_a, {0x00}) - begin;
    int wrong = 0;
    std::string first_wrong;
    const int rounds = 120;
    for (int round = 0; round < rounds; ++round) {
        bench.packets_on = true;
        bench.run_for(3000000 + rng() % 10000000);
        uint64_t start = bench.now();
        uint64_t stop_expected = start + write_ps;
        bench.quiet_from = stop_expected - 400000;
        bench.quiet_to = stop_expected + 700000;
        uint64_t stop = bench.write(uint16_t(sent_a + round % 4), {0x00});
        bench.run_for(1000000 + rng() % 20000000);
        bench.packets_on = false;
        bench.run_for(1000000);
        uint64_t after = 0;
        for (uint64_t time : bench.packet_times)
            after += time > stop;
        uint32_t value = bench.read_counter(sent_a);
        bool aimed = stop > bench.quiet_from && stop < bench.quiet_to;
        if (value != after || !aimed) {
            if (wrong++ == 0) {
                std::snprintf(note, sizeof note, ", first in round %d: read %u, %llu events after the stop%s", round,
                              value, (unsigned long long)after, aimed ? "" : ", stop outside the quiet window");
                first_wrong = note;
            }
        }
        bench.packet_times.clear();
    }
    std::snprintf(note, sizeof note, "%d clears at random phases, %d reads differ from the events after the stop",
                  rounds, wrong);
    result.check("control_registers_clear_against_sweep", wrong == 0, note + first_wrong);

    // VC drops of each channel count in their own counter, set their own
    // IRQ_VC_STATUS bit and nothing else
    std::printf("registers: VC drops\n");
    bench.write(kIrqVcStatus, {0x0F});
    const int kPulses[4] = {3, 5, 7, 9};
    for (int c = 0; c < 4; ++c)
        bench.vc_drop_requests[c] = kPulses[c];
    bench.run_for(3000000);
    std::vector<uint8_t> drop_bytes = bench.read(vc_drops(0), 16);
    std::vector<uint8_t> irq_vc = bench.read(kIrqVcStatus, 1);
    std::vector<uint8_t> irq_other = bench.read(kIrqStatus, 1);
    std::vector<uint32_t> drop_counts;
    for (size_t i = 0; i + 3 < drop_bytes.size(); i += 4)
        drop_counts.push_back(uint32_t(drop_bytes[i]) << 24 | uint32_t(drop_bytes[i + 1]) << 16 |
                              uint32_t(drop_bytes[i + 2]) << 8 | drop_bytes[i + 3]);
    uint32_t frames_dropped = 0;
    for (int c = 0; c < 4; ++c)
        frames_dropped += bench.read_counter(uint16_t(0x011C + 0x20 * c));
    std::snprintf(note, sizeof note, "3, 5, 7 and 9 pulses read %s, IRQ_VC_STATUS %s, IRQ_STATUS bit 5 %d, FRAMES_DROPPED %u",
                  hex(drop_bytes).c_str(), hex(irq_vc).c_str(), irq_other.empty() ? -1 : (irq_other[0] >> 5) & 1,
                  frames_dropped);
    result.check("control_registers_vc_drops_count",
                 drop_counts == std::vector<uint32_t>{3, 5, 7, 9} && irq_vc == std::vector<uint8_t>{0x0F} &&
                     irq_other.size() == 1 && !(irq_other[0] & 0x20) && frames_dropped == 0,
                 note);

    // A write of any value to any byte clears that counter alone.
    std::printf("registers: VC drop clears\n");
    std::string clear_note;
    bool clears_ok = true;
    for (int c = 0; c < 4; ++c) {
        bench.write(uint16_t(vc_drops(c) + c), {uint8_t(0x5A ^ c)});
        for (int other = 0; other < 4; ++other) {
            uint32_t value = bench.read_counter(vc_drops(other));
            uint32_t want = other <= c ? 0u : uint32_t(kPulses[other]);
            if (value != want && clears_ok) {
                clears_ok = false;
                std::snprintf(note, sizeof note, ", after a write to byte %d of channel %d, channel %d reads %u", c, c,
                              other, value);
                clear_note = note;
            }
        }
    }
    bench.vc_drop_requests[1] = 4;
    bench.run_for(3000000);
    uint32_t recount = bench.read_counter(vc_drops(1));
    result.check("control_registers_vc_drops_clear", clears_ok && recount == 4,
                 "byte 0 of channel 0 to byte 3 of channel 3 written in turn, each clears its own counter only, "
                 "then channel 1 counts 4 again (" + std::to_string(recount) + ")" + clear_note);

    // saturation at 0xFFFFFFFF, from a preloaded word near the top
    std::printf("registers: VC drop saturation\n");
    bool preloaded = false;
    for (int attempt = 0; attempt < 5 && !preloaded; ++attempt) {
        bench.preload(kVcDropsIndex + 3, 0xFFFFFFF0u);
        bench.run_for(2000000);
        preloaded = bench.read_counter(vc_drops(3)) >= 0xFFFFFFF0u;
    }
    bench.vc_drop_requests[3] = 40;
    bench.run_for(3000000);
    uint32_t top = bench.read_counter(vc_drops(3));
    bench.vc_drop_requests[3] = 200;
    bench.run_for(6000000);
    uint32_t held = bench.read_counter(vc_drops(3));
    bench.write(uint16_t(vc_drops(3) + 2), {0x00});
    bench.vc_drop_requests[3] = 5;
    bench.run_for(3000000);
    uint32_t fresh = bench.read_counter(vc_drops(3));
    std::snprintf(note, sizeof note, "0xFFFFFFF0 plus 40 events reads 0x%08X, 200 more 0x%08X, after a clear 5 events read %u",
                  top, held, fresh);
    result.check("control_registers_vc_drops_saturate", preloaded && top == 0xFFFFFFFFu && held == 0xFFFFFFFFu && fresh == 5,
                 note);

    // Four-byte reads of a counter that steps on every byte cycle: each value
    // is the count at its byte 0 read, so no byte comes from another moment.
    // The reads include every event more than 4 ref cycles old (11 byte
    // cycles) and none after the read strobe, with 3 byte cycles for the
    // phase of the two clocks.
    std::printf("registers: coherent VC drop reads\n");
    bench.copy_address = vc_drops(2);
    bench.copy_channel = 2;
    bench.copy_events.clear();
    bench.vc_drops_every_cycle = 0x04;
    auto judge = [&](uint32_t value, uint64_t at_strobe) {
        return int64_t(value) >= int64_t(at_strobe) - 12 && int64_t(value) <= int64_t(at_strobe) + 3;
    };
    int incoherent = 0, reads = 0;
    int64_t lowest = INT64_MAX, highest = INT64_MIN;
    for (int round = 0; round < 30; ++round) {
        bench.run_for(rng() % 5000000);
        size_t strobes = bench.copy_events.size();
        uint32_t value = bench.read_counter(vc_drops(2));
        ++reads;
        if (bench.copy_events.size() != strobes + 1) {
            ++incoherent;
            continue;
        }
        int64_t offset = int64_t(value) - int64_t(bench.copy_events.back());
        lowest = std::min(lowest, offset);
        highest = std::max(highest, offset);
        incoherent += !judge(value, bench.copy_events.back());
    }

    // byte 0 in one transfer, bytes 1 to 3 in the next, 50 us later
    std::vector<uint8_t> first = bench.read(vc_drops(2), 1);
    uint64_t split_strobe = bench.copy_events.empty() ? 0 : bench.copy_events.back();
    bench.run_for(50000000);
    std::vector<uint8_t> rest = bench.read(uint16_t(vc_drops(2) + 1), 3);
    bench.vc_drops_every_cycle = 0;
    bench.copy_address = 0xFFFF;
    uint32_t split = first.size() == 1 && rest.size() == 3
                         ? uint32_t(first[0]) << 24 | uint32_t(rest[0]) << 16 | uint32_t(rest[1]) << 8 | rest[2]
                         : 0xDEADBEEFu;
    bool split_ok = judge(split, split_strobe);
    std::snprintf(note, sizeof note,
                  "%d four-byte reads of VC_DROPS of channel 2 while it counts every byte cycle, %d outside the count at "
                  "their byte 0 read (%lld to %+lld events), byte 0 and bytes 1 to 3 read 50 us apart give %u against %llu",
                  reads, incoherent, (long long)lowest, (long long)highest, split, (unsigned long long)split_strobe);
    result.check("control_registers_vc_drops_coherent", incoherent == 0 && split_ok, note);
    bool torn_rejected = !judge(uint32_t(split_strobe) ^ 0x100u, split_strobe);
    result.check("control_registers_vc_drops_coherent_negative", torn_rejected,
                 "the same count with a byte 1 from 256 events away is rejected");

    // IRQ_VC_STATUS bits: set within 1.4 us of a drop, kept by a write of
    // zero or of other bits, cleared by writing one, and irq follows
    std::printf("registers: VC interrupt bits\n");
    bench.write(kIrqStatus, {0xFF});
    bench.write(kIrqEnable, {0x00});
    bench.write(kIrqVcStatus, {0x0F});
    bench.write(kIrqVcEnable, {0x0F});
    bool bits_ok = true;
    std::string bits_note;
    uint64_t slowest = 0;
    for (int c = 0; c < 4; ++c) {
        bool quiet = !bench.top().irq;
        bench.vc_drop_requests[c] = 1;
        uint64_t fired = bench.now();
        bool raised = bench.run_until_irq(5000000);
        uint64_t latency = bench.now() - fired;
        slowest = std::max(slowest, latency);
        std::vector<uint8_t> status = bench.read(kIrqVcStatus, 1);
        bench.write(kIrqVcStatus, {0x00});
        bench.write(kIrqVcStatus, {uint8_t(0x0F & ~(1u << c))});
        std::vector<uint8_t> kept = bench.read(kIrqVcStatus, 1);
        bool still = bench.top().irq;
        bench.write(kIrqVcStatus, {uint8_t(1u << c)});
        std::vector<uint8_t> after = bench.read(kIrqVcStatus, 1);
        bool ok = quiet && raised && latency <= 1400000 && status == std::vector<uint8_t>{uint8_t(1u << c)} &&
                  kept == status && still && after == std::vector<uint8_t>{0} && !bench.top().irq;
        if (!ok && bits_ok) {
            std::snprintf(note, sizeof note, ", channel %d: irq %d/%d/%d/%d after %.2f us, status %s kept %s after %s", c,
                          quiet, raised, still, bench.top().irq, latency * 1e-6, hex(status).c_str(),
                          hex(kept).c_str(), hex(after).c_str());
            bits_note = note;
        }
        bits_ok &= ok;
    }
    std::snprintf(note, sizeof note, "each channel's drop sets its bit alone and irq within %.2f us (limit 1.4), a write of "
                                     "zero or of the other bits keeps it, a write of one clears it",
                  slowest * 1e-6);
    result.check("control_registers_irq_vc_bits", bits_ok, note + bits_note);

    // irq is the OR of both enabled pairs
    std::printf("registers: both interrupt pairs\n");
    bench.write(kIrqEnable, {0x40});
    bench.write(kIrqVcEnable, {0x02});
    bench.underrun_requests[0] = 1;
    bench.vc_drop_requests[1] = 1;
    bench.run_for(3000000);
    bool both = bench.top().irq;
    bench.write(kIrqStatus, {0x40});
    bool vc_alone = bench.top().irq;
    bench.write(kIrqVcEnable, {0x00});
    bool masked = !bench.top().irq;
    bench.write(kIrqVcEnable, {0x01});
    bool other_bit = !bench.top().irq;
    bench.write(kIrqVcEnable, {0x02});
    bool unmasked = bench.top().irq;
    bench.write(kIrqVcStatus, {0x02});
    bool released = !bench.top().irq;
    bench.underrun_requests[0] = 1;
    bench.run_for(3000000);
    bool status_alone = bench.top().irq;
    bench.write(kIrqStatus, {0x40});
    bench.write(uint16_t(port_register(0, 0x01)), {0x07});
    bool idle = !bench.top().irq;
    std::snprintf(note, sizeof note,
                  "irq with both pairs %d, VC pair alone %d, its enable cleared %d, another bit enabled %d, enabled "
                  "again %d, cleared %d, IRQ_STATUS pair alone %d, all clear %d",
                  both, vc_alone, masked, other_bit, unmasked, released, status_alone, idle);
    result.check("control_registers_irq_pairs",
                 both && vc_alone && masked && other_bit && unmasked && released && status_alone && idle, note);

    // A clear of IRQ_VC_STATUS that takes effect in the cycle in which a
    // drop's counter update sets the bit leaves it set. No register is read
    // during a write transfer, so the sweep steps on every ref cycle, and the
    // write is started at the sweep phase that puts the update of channel 1
    // one cycle before, in, or one cycle after the commit. The outcome is
    // judged from the cycles of the commit and of the update.
    std::printf("registers: VC interrupt clears against drops\n");
    bench.write(kIrqVcEnable, {0x00});
    const uint64_t ref_ps = 2 * bench.half_ps(kRef);
    auto at_sweep = [&](int phase) {
        bench.run_until_ref([&] { return bench.sweep() == phase; });
    };
    at_sweep(0);
    uint64_t write_cycle = bench.ref_cycles;
    bench.commit_cycles.clear();
    bench.write(kIrqVcStatus, {0x02});
    int64_t commit_lead = bench.commit_cycles.empty() ? 0 : int64_t(bench.commit_cycles.front() - write_cycle);
    int same_cycle = 0, mismatched = 0, trials = 0;
    std::map<int64_t, int> offsets;
    std::string first_mismatch;
    for (; trials < 9; ++trials) {
        int64_t target = trials % 3 - 1;
        bench.vc_drop_requests[1] = 1;
        bench.run_for(3000000);
        at_sweep(int(((kVcDropsIndex + 2 - commit_lead - target) % 36 + 36) % 36));
        bench.vc_drop_at[1] = bench.now() + uint64_t(commit_lead - 15) * ref_ps;
        bench.commit_cycles.clear();
        bench.vc_set_cycles[1].clear();
        bench.write(kIrqVcStatus, {0x02});
        bench.run_for(2000000);
        bool set = (bench.irq_vc_status() >> 1) & 1;
        if (bench.commit_cycles.empty() || bench.vc_set_cycles[1].size() != 1) {
            ++mismatched;
            continue;
        }
        int64_t offset = int64_t(bench.vc_set_cycles[1].front()) - int64_t(bench.commit_cycles.front());
        ++offsets[offset];
        same_cycle += offset == 0;
        if (set != (offset >= 0)) {
            if (mismatched++ == 0) {
                std::snprintf(note, sizeof note, ", first in trial %d: bit %d with the update %lld cycles from the commit",
                              trials, set, (long long)offset);
                first_mismatch = note;
            }
        }
    }
    std::string spread;
    for (auto& entry : offsets)
        spread += (spread.empty() ? "" : ", ") + std::to_string(entry.second) + " at " + std::to_string(entry.first);
    std::snprintf(note, sizeof note,
                  "%d clears of bit 1 against one drop each, updates %s cycles from the commit, %d with the bit "
                  "not set exactly when the update came in or after the commit cycle",
                  trials, spread.c_str(), mismatched);
    result.check("control_registers_irq_vc_clear_meets_set", mismatched == 0 && same_cycle > 0 &&
                 offsets.count(-1) && offsets.count(1), note + first_mismatch);

    result.check("control_registers_bus", bench.bus_errors() == 0, "no NACK or bus error on any transfer");
    std::printf("registers: done at %.1f us\n", bench.now() * 1e-6);
    return result.failed() ? 1 : 0;
}
