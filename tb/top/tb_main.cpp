// Top-level scenarios

#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <functional>
#include <map>
#include <string>

#include "harness.h"
#include "scenarios.h"
#include "verilated.h"

using namespace ks;

namespace {

void smoke(HarnessConfig config) {
    Harness bench(config);

    // identification, PLL lock and resets are readable early
    bench.run_for_us(150);
    uint32_t id = bench.read_register(0x0000, 2);
    uint32_t locks = bench.read_register(0x0010);
    uint32_t resets = bench.read_register(0x0011);
    char note[80];
    std::snprintf(note, sizeof note, "id 0x%04X, locks 0x%02X, resets 0x%02X", id, locks, resets);
    bench.results().check(config.name + "_identification", id == 0x4B53 && locks == 0x07 && resets == 0, note);
    if (std::getenv("TB_SPEED")) {
        for (int i = 1; i <= 10; ++i) {
            bench.run_for_us(20);
            std::printf("%d us\n", 20 * i);
        }
        return;
    }
    bench.run_for_us(300);
    bring_up(bench, {0, 1, 2, 3}, 3);
    bench.run_lines(5 * frame_lines(config));

    // every channel's timer is locked and the SDRAM is up
    uint32_t store = bench.read_register(reg::kStoreState);
    bool locked = store == 1;
    std::string states;
    for (int c = 0; c < 4; ++c) {
        uint32_t status = bench.read_register(reg::channel_block(c));
        locked &= ((status >> 4) & 3) == 2;
        states += " " + std::to_string(status);
    }
    bench.results().check(config.name + "_status", locked,
                          "store state " + std::to_string(store) + ", channel status" + states);
    bench.finish_checks();
}

// One at a time, then together, with the reference and cameras drifting
void bringup(HarnessConfig config) {
    config.ref_ppm = 30;
    config.cameras[0].ppm = 100;
    config.cameras[1].ppm = -100;
    config.cameras[2].ppm = 50;
    config.cameras[3].ppm = -20;
    config.cameras[3].noise_sigma = 2;
    Harness bench(config);

    // the SoC stalls the I2C clock for 10 us after every byte
    bench.i2c().stall_quarters = 16;
    bench.run_for_us(300);
    bench.write_register(reg::kChannelEnable, 0x0);
    bring_up(bench, {0}, 1.5 * frame_lines(config));
    bench.write_register(reg::kChannelEnable, 0x0);
    bring_up(bench, {1}, 1.5 * frame_lines(config));
    bench.write_register(reg::kChannelEnable, 0x0);
    bring_up(bench, {2}, 1.5 * frame_lines(config));
    bench.write_register(reg::kChannelEnable, 0x0);
    bring_up(bench, {3}, 1.5 * frame_lines(config));
    bench.write_register(reg::kChannelEnable, 0xF);
    bench.run_lines(3 * frame_lines(config));
    bench.finish_checks();
}

// Camera 1 unplugged in mid-frame for a few fields, the others untouched
void unplug(HarnessConfig config) {
    config.cameras[1].unplugged.push_back({samples_at_ms(9.3), samples_at_ms(14.0)});
    Harness bench(config);
    bench.run_for_us(300);
    bring_up(bench, {0, 1, 2, 3}, 1);
    bench.run_lines(12 * frame_lines(config));
    bench.finish_checks();
}

void parity(HarnessConfig config) {
    config.cameras[2].parity_glitches = {9, 14};
    Harness bench(config);
    bench.run_for_us(300);
    bring_up(bench, {0, 1, 2, 3}, 1);
    bench.run_lines(8 * frame_lines(config));
    bench.finish_checks();
}

// Port A reported down: all four channels on port B at half rate
void failover(HarnessConfig config) {
    Harness bench(config);
    bench.run_for_us(300);
    bring_up(bench, {0, 1, 2, 3}, 1);
    bench.run_lines(3 * frame_lines(config));
    bench.write_register(reg::kPortDown, 0x01);
    bench.run_lines(5 * frame_lines(config));
    bench.finish_checks();
}

// Port B enabled only after traffic runs on A; its receiver is present from time zero
void late_port(HarnessConfig config) {
    Harness bench(config);
    bench.run_for_us(300);
    bench.write_register(reg::kPortEnable, 0x01);
    bench.write_register(reg::kChannelEnable, 0x0F);
    bench.run_lines(3 * frame_lines(config));
    bool silent = bench.receiver(1).clock_starts() == 0 && bench.receiver(1).bursts() == 0;
    bench.write_register(reg::kPortEnable, 0x03);
    bench.run_lines(3 * frame_lines(config));
    bench.results().check(config.name + "_port_b_silent_until_enabled", silent);
    bench.results().check(config.name + "_port_b_clock_start", bench.receiver(1).clock_starts() == 1,
                          std::to_string(bench.receiver(1).clock_starts()) + " clock lane starts");
    bench.finish_checks();
}

// One domain reset alone in mid-traffic. A setting written while the domain is
// held must arrive with its first settings after the release, and a register
// read follows the release at once.
void reset_alone(HarnessConfig config, uint8_t domain, uint16_t address, uint8_t value) {
    Harness bench(config);
    bench.run_for_us(300);
    bring_up(bench, {0, 1, 2, 3}, 1);
    bench.run_lines(3 * frame_lines(config) + 11);
    bench.soft_reset(domain, [&] { bench.write_register(address, value); });
    uint32_t enabled = bench.read_register(reg::kChannelEnable);
    bench.results().check(config.name + "_access_after_reset", enabled == 0x0F,
                          "channel enable reads " + std::to_string(enabled));
    bench.run_lines(4 * frame_lines(config));
    bench.finish_checks();
}

void reset_dec(HarnessConfig config) { reset_alone(config, reg::kDec, reg::kPatternEnable, 0x02); }
void reset_mem(HarnessConfig config) { reset_alone(config, reg::kMem, reg::kPatternEnable, 0x08); }
void reset_byte(HarnessConfig config) { reset_alone(config, reg::kByte, reg::kPortMap, 0x0A); }
void reset_sclk_a(HarnessConfig config) { reset_alone(config, reg::kSclkA, reg::kTimingHsZero, 14); }
void reset_sclk_b(HarnessConfig config) { reset_alone(config, reg::kSclkB, reg::kTimingHsZero, 12); }

// D-PHY counts rewritten while both ports carry traffic
void dphy_timing(HarnessConfig config) {
    Harness bench(config);
    bench.run_for_us(300);
    bring_up(bench, {0, 1, 2, 3}, 1);
    bench.run_lines(3 * frame_lines(config));
    // every value keeps to the D-PHY limits, and the trail stays at 8 or below
    for (int round = 0; round < 6; ++round) {
        bench.write_register(reg::kTimingHsZero, 11 + 3 * round);
        bench.write_register(reg::kTimingHsTrail, 7 + round % 2);
        bench.write_register(reg::kTimingLpx, 5 + round % 3);
        bench.write_register(reg::kTimingHsExit, 10 + round);
        bench.run_lines(7);
    }
    bench.run_lines(2 * frame_lines(config));
    bench.finish_checks();
}

// Test pattern on every channel, cameras 1 and 3 absent
void pattern(HarnessConfig config) {
    config.present[1] = false;
    config.present[3] = false;
    Harness bench(config);
    bench.run_for_us(300);
    bench.write_register(reg::kPatternKind, 0xE4);
    bench.write_register(reg::kPatternEnable, 0x0F);
    bring_up(bench, {0, 1, 2, 3}, 1);
    bench.run_lines(3 * frame_lines(config));
    bench.write_register(reg::kPatternEnable, 0x00);
    bench.run_lines(3 * frame_lines(config));
    bench.finish_checks();
}

// One inverted lane bit must move a receiver counter and cost exactly one line.
void lane_error(HarnessConfig config) {
    Harness bench(config);
    bench.run_for_us(300);
    bring_up(bench, {0, 1, 2, 3}, 1);
    bench.run_lines(2 * frame_lines(config));
    bench.inject_lane_error(0, 1);
    bench.run_lines(2 * frame_lines(config));
    const auto& errors = bench.receiver(0).errors();
    uint64_t moved = 0;
    for (const char* kind : {"crc", "ecc_corrected", "ecc_uncorrectable"}) {
        auto found = errors.find(kind);
        moved += found == errors.end() ? 0 : found->second;
    }
    bench.results().check(config.name + "_injected", bench.injected_at() != 0 && moved == 1,
                          std::to_string(moved) + " packet errors counted");
    bench.finish_checks({"crc", "ecc_corrected", "ecc_uncorrectable"}, 1);
}

const ScenarioTable kScenarios = {
    {"smoke", smoke},         {"bringup", bringup}, {"unplug", unplug},       {"parity", parity},
    {"failover", failover},   {"late_port", late_port}, {"reset_dec", reset_dec}, {"reset_mem", reset_mem},
    {"reset_byte", reset_byte}, {"reset_sclk_a", reset_sclk_a}, {"reset_sclk_b", reset_sclk_b},
    {"dphy_timing", dphy_timing},
    {"pattern", pattern},     {"lane_error", lane_error},
};

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    std::setvbuf(stdout, nullptr, _IOLBF, 0);
    HarnessConfig config;
    std::string scenario = "smoke";
    for (int i = 1; i + 1 < argc; ++i) {
        if (!std::strcmp(argv[i], "--scenario"))
            scenario = argv[++i];
        else if (!std::strcmp(argv[i], "--result"))
            config.result_path = argv[++i];
        else if (!std::strcmp(argv[i], "--model-offset"))
            config.model_offsets = {std::atoi(argv[++i])};
        else if (!std::strcmp(argv[i], "--ref-ppm"))
            config.ref_ppm = std::atof(argv[++i]);
    }
    ScenarioTable table = kScenarios;
    for (const ScenarioTable* extra : {&kRegisterScenarios, &kCounterScenarios, &kI2cScenarios, &kEmbeddedScenarios,
                                      &kModeScenarios, &kMemTestScenarios, &kFlywheelScenarios,
                                      &kAdcScenarios, &kFailoverVcScenarios, &kLineSramScenarios})
        table.insert(extra->begin(), extra->end());
    auto found = table.find(scenario);
    if (found == table.end()) {
        std::fprintf(stderr, "unknown scenario %s\n", scenario.c_str());
        return 2;
    }
    config.name = "tb_" + scenario;
    found->second(config);
    return 0;
}
