// I2C transfer scenarios

#include <cstdio>
#include <string>
#include <vector>

#include "Vtb_top.h"
#include "scenarios.h"
#include "vc_watch.h"

namespace ks {

namespace {

constexpr uint16_t kIrqStatus = reg::kIrqStatus;
constexpr uint16_t kIrqEnable = reg::kIrqEnable;
constexpr uint16_t kClockZero = reg::kTimingClkZero;
constexpr uint16_t kClockPre = reg::kTimingClkPre;
constexpr uint16_t kClockPost = reg::kTimingClkPost;

// last byte of VC_DROPS of channel 3, the end of the register map
constexpr uint16_t kLastRegister = 0x0439;

// writes take effect at most 8 reference cycles after SDA rises for the stop
constexpr uint64_t kStopToEffectPs = 300000;

I2cSegment to_bridge(uint16_t address, std::vector<uint8_t> data = {}) {
    return I2cSegment::write(reg::kDevice, address, std::move(data));
}

I2cSegment from_bridge(size_t length) { return I2cSegment::receive(reg::kDevice, length); }

std::string hex(const std::vector<uint8_t>& bytes) {
    std::string text;
    char item[4];
    for (uint8_t byte : bytes) {
        std::snprintf(item, sizeof item, "%02X", byte);
        text += (text.empty() ? "" : " ") + std::string(item);
    }
    return text.empty() ? "nothing" : text;
}

// Run one transfer to its end and return it with its results.
I2cTransfer run_transfer(Harness& bench, std::vector<I2cSegment> segments, const char* what) {
    bool done = false;
    I2cTransfer result;
    bench.i2c().transfer(std::move(segments), [&](const I2cTransfer& transfer) {
        result = transfer;
        done = true;
    });
    while (!done)
        bench.run_for_us(1);
    std::printf("i2c: %s, %zu segments, stop at %.3f us\n", what, result.segments.size(),
                result.stop_ps * 1e-6);
    return result;
}

// Read after setting the address, in one transfer with a repeated start
std::vector<uint8_t> soc_read(Harness& bench, uint16_t address, size_t length) {
    I2cTransfer done = run_transfer(bench, {to_bridge(address), from_bridge(length)}, "register read");
    return done.segments[1].data;
}

// Read from the address where the last transfer left off
std::vector<uint8_t> current_read(Harness& bench, size_t length) {
    I2cTransfer done = run_transfer(bench, {from_bridge(length)}, "read at the current address");
    return done.segments[0].data;
}

// Times at which irq_n changed, seen after every evaluation
class IrqWatch {
  public:
    explicit IrqWatch(Harness& bench) : bench_(bench) {
        auto step_hook = bench.on_step;
        bench.on_step = [this, step_hook] {
            bool low = !bench_.top().irq_n_seen;
            if (low != low_) {
                low_ = low;
                (low ? falls : rises).push_back(bench_.now());
            }
            if (step_hook)
                step_hook();
        };
    }

    bool low() const { return low_; }

    size_t falls_between(uint64_t from, uint64_t to) const {
        size_t total = 0;
        for (uint64_t fall : falls)
            total += fall >= from && fall < to;
        return total;
    }

    std::vector<uint64_t> falls, rises;

  private:
    Harness& bench_;
    bool low_ = false;
};

// Reads and writes joined by repeated starts, as an SoC driver makes them. The
// PLL lock bit of IRQ_STATUS must still be set from power-up, with IRQ_ENABLE
// clear.
void repeated_start_part(Harness& bench, IrqWatch& irq, const std::string& name, uint8_t port_enable) {
    ResultFile& results = bench.results();
    char note[240];
    uint64_t begin = bench.now();

    // identification and a written setting
    std::printf("%s: register reads\n", name.c_str());
    std::vector<uint8_t> identification = soc_read(bench, 0x0000, 5);
    run_transfer(bench, {to_bridge(reg::kPatternKind, {0x1B})}, "pattern kind 0x1B");
    std::vector<uint8_t> settings = soc_read(bench, reg::kChannelEnable, 5);
    std::snprintf(note, sizeof note, "0x0000 to 0x0004 read %s, 0x0020 to 0x0024 read %s after writing 1B",
                  hex(identification).c_str(), hex(settings).c_str());
    results.check(name + "_soc_read",
                  identification == std::vector<uint8_t>({0x4B, 0x53, 0x01, 0x05, 0x00}) &&
                      settings == std::vector<uint8_t>({0x0F, 0x00, 0x1B, port_enable, 0x0C}),
                  note);

    // The PLL lock bit of IRQ_STATUS is set after power-up. Enable it before a
    // repeated start and write another setting after it, so irq_n must fall
    // only at the stop.
    std::printf("%s: interrupt enable before a repeated start\n", name.c_str());
    std::vector<uint8_t> status = soc_read(bench, kIrqStatus, 1);
    bool pll_bit = (status[0] & 0x01) != 0;
    I2cTransfer enable = run_transfer(bench, {to_bridge(kIrqEnable, {0x01}), to_bridge(reg::kPatternKind, {0x2D})},
                                      "interrupt enable, repeated start, pattern kind");
    bench.run_for_us(5);
    uint64_t fall = 0;
    for (uint64_t time : irq.falls)
        if (time >= begin && !fall)
            fall = time;
    size_t falls = irq.falls_between(begin, bench.now());
    double after_stop_us = (double(fall) - double(enable.stop_ps)) * 1e-6;
    std::snprintf(note, sizeof note, "IRQ_STATUS 0x%02X, irq_n fell %.3f us after the stop, %zu falls in all",
                  status[0], fall ? after_stop_us : -1.0, falls);
    results.check(name + "_irq_at_stop",
                  pll_bit && falls == 1 && fall > enable.stop_ps && fall < enable.stop_ps + kStopToEffectPs, note);
}

void check_bus(Harness& bench, const std::string& name) {
    bench.results().check(name + "_bus", bench.i2c().error_total() == 0,
                          std::to_string(bench.i2c().transfers_done) + " transfers, every acknowledge as expected");
}

void repeated_start(HarnessConfig config) {
    Harness bench(config);
    IrqWatch irq(bench);
    bench.run_for_us(50);
    repeated_start_part(bench, irq, config.name, 0x00);
    check_bus(bench, config.name);
}

// Writes on both sides of repeated starts, and a read between them. The enable
// and the clear of the same IRQ_STATUS bit must take effect in one cycle, so
// irq_n stays high.
void sr_writes_part(Harness& bench, IrqWatch& irq, const std::string& name) {
    ResultFile& results = bench.results();
    char note[240];

    std::vector<uint8_t> status = soc_read(bench, kIrqStatus, 1);
    run_transfer(bench, {to_bridge(reg::kPatternKind, {0x2D})}, "pattern kind 0x2D");

    std::printf("%s: writes on both sides of repeated starts\n", name.c_str());
    uint64_t begin = bench.now();
    I2cTransfer mixed = run_transfer(bench,
                                     {to_bridge(reg::kPatternKind, {0xE4}), to_bridge(kIrqEnable, {0x01}),
                                      to_bridge(reg::kPatternKind), from_bridge(1), to_bridge(kIrqStatus, {0x01})},
                                     "five segments");
    bench.run_for_us(20);
    std::vector<uint8_t> between = mixed.segments[3].data;
    std::snprintf(note, sizeof note, "PATTERN_KIND read %s after two repeated starts, 2D before the transfer",
                  hex(between).c_str());
    results.check(name + "_read_after_sr", mixed.acknowledged && between == std::vector<uint8_t>({0x2D}), note);

    // check the values in use after the stop
    std::vector<uint8_t> interrupt = soc_read(bench, kIrqStatus, 2);
    std::vector<uint8_t> kind = soc_read(bench, reg::kPatternKind, 1);
    size_t glitches = irq.falls_between(begin, bench.now());
    std::snprintf(note, sizeof note,
                  "IRQ_STATUS 0x%02X before, IRQ_STATUS and IRQ_ENABLE read %s and PATTERN_KIND %s after the stop, "
                  "irq_n fell %zu times",
                  status[0], hex(interrupt).c_str(), hex(kind).c_str(), glitches);
    results.check(name + "_writes_across_sr",
                  (status[0] & 0x01) && glitches == 0 && interrupt.size() == 2 && (interrupt[0] & 0x01) == 0 &&
                      interrupt[1] == 0x01 && kind == std::vector<uint8_t>({0xE4}),
                  note);
}

void sr_writes(HarnessConfig config) {
    Harness bench(config);
    IrqWatch irq(bench);
    bench.run_for_us(50);
    sr_writes_part(bench, irq, config.name);
    check_bus(bench, config.name);
}

// Stops and starts inside bytes, other device addresses, and reads past the
// end of the register map
void bus_errors_part(Harness& bench, const std::string& name) {
    ResultFile& results = bench.results();
    char note[240];

    // Each part writes the counts it expects, so a part that fails leaves the
    // next ones their own outcome.

    // stop after k bits of a byte
    for (int bits : {3, 7}) {
        std::printf("%s: stop after %d bits of a byte\n", name.c_str(), bits);
        I2cSegment cut = to_bridge(kClockPre, {0xAB});
        cut.last_bits = bits;
        run_transfer(bench, {to_bridge(kClockZero, {uint8_t(0x20 + bits), 0x10, 0x30}), cut},
                     "counts, repeated start, write cut by a stop");
        std::vector<uint8_t> next = current_read(bench, 2);
        std::vector<uint8_t> first = soc_read(bench, kClockZero, 1);
        std::snprintf(note, sizeof note, "T_CLK_ZERO %s, then from the current address %s, 10 30 expected",
                      hex(first).c_str(), hex(next).c_str());
        results.check(name + "_stop_in_byte_" + std::to_string(bits),
                      first == std::vector<uint8_t>({uint8_t(0x20 + bits)}) &&
                          next == std::vector<uint8_t>({0x10, 0x30}),
                      note);
    }

    // start after 7 bits of a byte
    std::printf("%s: start after 7 bits of a byte\n", name.c_str());
    I2cSegment cut = to_bridge(kClockPre, {0xAB});
    cut.last_bits = 7;
    run_transfer(bench, {to_bridge(kClockZero, {0x28, 0x10, 0x30}), cut, to_bridge(kClockPost, {0x31})},
                 "counts, write cut by a start, then a write");
    std::vector<uint8_t> counts = soc_read(bench, kClockZero, 3);
    std::snprintf(note, sizeof note, "T_CLK_ZERO to T_CLK_POST read %s, 28 10 31 expected", hex(counts).c_str());
    results.check(name + "_start_in_byte", counts == std::vector<uint8_t>({0x28, 0x10, 0x31}), note);

    // stops inside the device byte and both address bytes
    std::printf("%s: stop inside the device byte and the address\n", name.c_str());
    run_transfer(bench, {to_bridge(kClockZero, {0x28, 0x10})}, "counts");
    I2cSegment device;
    device.device = reg::kDevice;
    device.last_bits = 7;
    run_transfer(bench, {device}, "device byte cut by a stop");
    I2cSegment high = device;
    high.data = {0x02};
    run_transfer(bench, {high}, "high address byte cut by a stop");
    I2cSegment low = to_bridge(reg::kPatternKind);
    low.last_bits = 7;
    run_transfer(bench, {low}, "low address byte cut by a stop");
    std::vector<uint8_t> kept = current_read(bench, 1);
    std::snprintf(note, sizeof note, "the current address reads %s, T_CLK_POST is 31", hex(kept).c_str());
    results.check(name + "_stop_in_address", kept == std::vector<uint8_t>({0x31}), note);

    // Stop after the first bit of ID_HIGH (0x4B), whose second bit leaves SDA
    // free for the master.
    std::printf("%s: stop and start inside a read byte\n", name.c_str());
    I2cSegment read = from_bridge(1);
    read.last_bits = 1;
    I2cTransfer stopped = run_transfer(bench, {to_bridge(0x0000), read}, "read cut by a stop");
    std::vector<uint8_t> again = current_read(bench, 2);
    std::snprintf(note, sizeof note, "%zu bits before the stop, then %s from the current address, 4B 53 expected",
                  stopped.segments[1].cut_bits.size(), hex(again).c_str());
    results.check(name + "_stop_in_read", again == std::vector<uint8_t>({0x4B, 0x53}), note);

    // the same with a repeated start after the first bit of ID_LOW (0x53)
    I2cTransfer started = run_transfer(bench, {to_bridge(0x0001), read, to_bridge(kClockZero), from_bridge(2)},
                                       "read cut by a start, then a read");
    std::snprintf(note, sizeof note, "T_CLK_ZERO and T_CLK_PRE read %s after the cut read, 28 10 expected",
                  hex(started.segments[3].data).c_str());
    results.check(name + "_start_in_read",
                  started.segments[3].data == std::vector<uint8_t>({0x28, 0x10}), note);

    // Other device addresses between and inside the bridge's transfers. The
    // master goes on clocking after the missing acknowledge, as if another
    // device had taken the transfer.
    std::printf("%s: other device addresses\n", name.c_str());
    I2cSegment other = I2cSegment::write(0x3D, kClockZero, {0x55, 0x66});
    other.expect_nack = true;
    I2cTransfer foreign = run_transfer(bench, {other}, "write to device 0x3D");
    I2cSegment other_read = I2cSegment::receive(0x1C, 2);
    other_read.expect_nack = true;
    I2cTransfer foreign_read = run_transfer(bench, {other_read}, "read from device 0x1C");
    std::vector<uint8_t> untouched = soc_read(bench, kClockZero, 2);
    std::snprintf(note, sizeof note,
                  "%zu acknowledge slots of the write to 0x3D, read from 0x1C gave %s, T_CLK_ZERO and T_CLK_PRE "
                  "read %s",
                  foreign.segments[0].acks.size(), hex(foreign_read.segments[0].data).c_str(), hex(untouched).c_str());
    results.check(name + "_other_device",
                  !foreign.segments[0].acks.empty() && foreign_read.segments[0].data.size() == 2 &&
                      foreign_read.segments[0].data == std::vector<uint8_t>({0xFF, 0xFF}) &&
                      untouched == std::vector<uint8_t>({0x28, 0x10}),
                  note);

    // a write to the bridge, then a repeated start to another device
    other = I2cSegment::write(0x3D, kClockPre, {0x77});
    other.expect_nack = true;
    run_transfer(bench, {to_bridge(kClockZero, {0x29}), other}, "write, repeated start to device 0x3D");
    counts = soc_read(bench, kClockZero, 3);
    std::snprintf(note, sizeof note, "T_CLK_ZERO to T_CLK_POST read %s, 29 10 31 expected", hex(counts).c_str());
    results.check(name + "_other_device_after_sr", counts == std::vector<uint8_t>({0x29, 0x10, 0x31}), note);

    // reads past the end of the map and across the wrap
    std::printf("%s: reads past the end of the map\n", name.c_str());
    std::vector<uint8_t> tail = soc_read(bench, kLastRegister + 1, 4);
    std::vector<uint8_t> wrap = soc_read(bench, 0xFFFE, 4);
    std::vector<uint8_t> after = current_read(bench, 1);
    std::snprintf(note, sizeof note, "0x%04X on read %s, 0xFFFE on read %s, then %s from the current address",
                  kLastRegister + 1, hex(tail).c_str(), hex(wrap).c_str(), hex(after).c_str());
    results.check(name + "_read_past_end",
                  tail == std::vector<uint8_t>({0x00, 0x00, 0x00, 0x00}) &&
                      wrap == std::vector<uint8_t>({0x00, 0x00, 0x4B, 0x53}) &&
                      after == std::vector<uint8_t>({0x01}),
                  note);
}

void bus_errors(HarnessConfig config) {
    Harness bench(config);
    bench.run_for_us(50);
    bus_errors_part(bench, config.name);
    check_bus(bench, config.name);
}

// The three transfer scenarios in turn while all four cameras stream on both
// ports, the cameras 5 line periods apart. IRQ_ENABLE is cleared between the
// first two, so that the second again starts from the PLL lock bit alone.
void streaming(HarnessConfig config) {
    for (int c = 0; c < 4; ++c)
        config.cameras[c].start_position = 5.0 * c * kLinePeriods;
    Harness bench(config);
    IrqWatch irq(bench);
    VcWatch watch(bench);
    const std::string& name = config.name;

    bench.run_for_us(300);
    bring_up(bench, {0, 1, 2, 3}, 1);
    bench.run_lines(frame_lines(config));

    repeated_start_part(bench, irq, name + "_repeated_start", 0x03);
    run_transfer(bench, {to_bridge(kIrqEnable, {0x00})}, "interrupt enable cleared");
    sr_writes_part(bench, irq, name + "_sr_writes");
    bus_errors_part(bench, name + "_bus_errors");
    check_bus(bench, name);

    bench.run_lines(frame_lines(config));
    uint64_t stop = bench.now();
    bench.finish_checks();
    watch.check(name, stop);
}

}  // namespace

const ScenarioTable kI2cScenarios = {
    {"i2c_repeated_start", repeated_start},
    {"i2c_sr_writes", sr_writes},
    {"i2c_bus_errors", bus_errors},
    {"i2c_streaming", streaming},
};

}  // namespace ks
