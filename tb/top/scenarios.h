// Scenario helpers shared by the scenario files

#pragma once

#include <functional>
#include <initializer_list>
#include <map>
#include <string>

#include "harness.h"

namespace ks {

using ScenarioTable = std::map<std::string, std::function<void(HarnessConfig)>>;

// register and status scenarios
extern const ScenarioTable kRegisterScenarios;

// line SRAM counter and frame timer scenarios
extern const ScenarioTable kCounterScenarios;

// I2C transfer scenarios
extern const ScenarioTable kI2cScenarios;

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
