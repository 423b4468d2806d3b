// Scenario helpers shared by the scenario files

#pragma once

#include <array>
#include <functional>
#include <initializer_list>
#include <map>
#include <string>
#include <vector>

#include "harness.h"

namespace ks {

using ScenarioTable = std::map<std::string, std::function<void(HarnessConfig)>>;

// register and status scenarios
extern const ScenarioTable kRegisterScenarios;

// line SRAM counter and frame timer scenarios
extern const ScenarioTable kCounterScenarios;

// I2C transfer scenarios
extern const ScenarioTable kI2cScenarios;

// embedded-data packet scenarios
extern const ScenarioTable kEmbeddedScenarios;

// virtual channel map, timestamp and reset-in-failover scenarios
extern const ScenarioTable kModeScenarios;

// SDRAM test scenarios
extern const ScenarioTable kMemTestScenarios;
// cameras without lock on the flywheel
extern const ScenarioTable kFlywheelScenarios;
// ADC input check and build identity scenarios
extern const ScenarioTable kAdcScenarios;

// open-VC drop scenarios in failover
extern const ScenarioTable kFailoverVcScenarios;

// line SRAM entries cut by a dec reset
extern const ScenarioTable kLineSramScenarios;

constexpr uint16_t kEmbeddedEnableRegister = 0x0026;
constexpr uint8_t kEmbeddedData = 0x12;

// Embedded-data packets of one received frame
struct EmbeddedFrame {
    uint64_t start_ps = 0;
    uint16_t number = 0;
    uint8_t start_reason = 0;
    int packets = 0;
    int misplaced = 0;
    int lines = 0;
    bool ended = false;
    std::vector<uint8_t> payload;
};

// Frames of every virtual channel as the receivers deliver them
struct EmbeddedWatch {
    std::array<std::vector<EmbeddedFrame>, 4> frames;
    void packet(const Packet& packet, uint64_t time_ps);
};

// Faults of one frame's packet against the interface chapter, empty if none
std::string embedded_fault(const EmbeddedFrame& frame, bool packet_wanted);

inline double frame_lines(const HarnessConfig& config) { return 2.0 * (config.active_lines + 15); }

inline uint64_t samples_at_ms(double ms) { return uint64_t(ms * 81e3); }

// Ports on, both ports as mapped at reset, then the channels in the given order
inline void bring_up(Harness& bench, std::initializer_list<int> channels, double lines_between) {
    bench.write_register(reg::kPortMap, 0x0C);
    bench.write_register(reg::kPortEnable, 0x03);
    uint8_t enabled = 0;
    for (int c : channels) {
        enabled |= uint8_t(1 << c);
        bench.write_register(reg::kChannelEnable, enabled);
        bench.run_lines(lines_between);
    }
}

}  // namespace ks
