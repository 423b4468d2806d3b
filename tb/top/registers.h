// Register map as the testbench uses it
#pragma once

#include <array>
#include <cstdint>
#include <map>
#include <vector>

#include "ks_system.h"

namespace ks {

// Addresses and reset values of the interface chapter
namespace reg {
constexpr uint8_t kDevice = 0x3C;
constexpr uint16_t kVersion = 0x0002;   // 0x01, major version
constexpr uint16_t kRevision = 0x0003;  // 0x05, minor version
constexpr uint16_t kStoreState = 0x0013;
constexpr uint16_t kSoftReset = 0x0012;  // dec, mem, byte, sclk_a, sclk_b in bits 0 to 4
constexpr uint16_t kChannelEnable = 0x0020;
constexpr uint16_t kPatternEnable = 0x0021;
constexpr uint16_t kPatternKind = 0x0022;
constexpr uint16_t kPortEnable = 0x0023;
constexpr uint16_t kPortMap = 0x0024;
constexpr uint16_t kPortDown = 0x0025;
constexpr uint16_t kEmbeddedEnable = 0x0026;
constexpr uint16_t kVcMap = 0x0027;          // 2 bits a channel, channel 0 in bits 1:0
constexpr uint16_t kVcMapFailover = 0x0028;  // the same, while a port is reported down
constexpr uint16_t kTimingInit = 0x0030;  // high byte first
constexpr uint16_t kTimingLpx = 0x0032;
constexpr uint16_t kTimingHsPrepare = 0x0033;
constexpr uint16_t kTimingHsZero = 0x0034;
constexpr uint16_t kTimingHsTrail = 0x0035;
constexpr uint16_t kTimingHsExit = 0x0036;
constexpr uint16_t kTimingClkPrepare = 0x0037;
constexpr uint16_t kTimingClkZero = 0x0038;
constexpr uint16_t kTimingClkPre = 0x0039;
constexpr uint16_t kTimingClkPost = 0x003A;
constexpr uint16_t kTimingClkTrail = 0x003B;
constexpr uint16_t kIrqStatus = 0x0040;  // write one to clear
constexpr uint16_t kIrqEnable = 0x0041;
constexpr uint16_t kIrqVcStatus = 0x0042;  // write one to clear
constexpr uint16_t kIrqVcEnable = 0x0043;
constexpr uint16_t kTimestamp = 0x0044;     // bits 31:24 first, read in order for one coherent value
constexpr uint8_t kVcMapReset = 0xE4;

// Limits and reset values of the D-PHY counts from 0x0032 on, in register order; a write
// outside is clamped. t_init is limited to 7426 and above.
constexpr uint16_t kTimingInitMin = 7426;
constexpr uint8_t kTimingMin[10] = {4, 4, 9, 6, 8, 4, 19, 2, 12, 5};
constexpr uint8_t kTimingMax[10] = {55, 6, 55, 8, 55, 6, 255, 255, 255, 9};
constexpr uint8_t kTimingReset[10] = {5, 5, 11, 7, 10, 5, 23, 4, 14, 6};

// channel block at 0x0100 + 0x20 c, 32-bit counters with the high byte first
constexpr uint16_t channel_block(int c) { return uint16_t(0x0100 + 0x20 * c); }
constexpr uint16_t kRelocks = 0x04;
constexpr uint16_t kFlaggedFrames = 0x08;
constexpr uint16_t kOverruns = 0x0C;
constexpr uint16_t kUnderruns = 0x10;
constexpr uint16_t kStoreErrors = 0x14;
constexpr uint16_t kFramesSent = 0x18;
constexpr uint16_t kFramesDropped = 0x1C;

// port block at 0x0200 + 0x10 p
constexpr uint16_t port_block(int p) { return uint16_t(0x0200 + 0x10 * p); }
constexpr uint16_t kPortStatus = 0x00;
constexpr uint16_t kPortErrors = 0x01;  // underrun, gearbox overflow, underflow; write one to clear
constexpr uint16_t kPacketsSent = 0x04;
constexpr uint16_t kPacketsAbandoned = 0x08;

// VC_DROPS of channel c at 0x0300 + 4 c, the last counter of the map
constexpr uint16_t vc_drops(int c) { return uint16_t(0x0300 + 4 * c); }

enum Domain : uint8_t { kDec = 1, kMem = 2, kByte = 4, kSclkA = 8, kSclkB = 16 };
}  // namespace reg

// Register contents as written, with the time of every write
class RegisterShadow {
  public:
    RegisterShadow() {
        values_[reg::kChannelEnable] = 0x0F;
        values_[reg::kPortMap] = 0x0C;
        values_[reg::kEmbeddedEnable] = 0x0F;
        values_[reg::kVcMap] = 0xE4;
        values_[reg::kVcMapFailover] = 0xE4;
    }

    void write(uint16_t address, uint8_t value, uint64_t time_ps) {
        history_.push_back({time_ps, address, values_[address], value});
        values_[address] = value;
        changes_.push_back(time_ps);
    }

    // Time of the last write to one of count addresses from address, 0 if
    // none. With a mask, only a write that sets one of its bits counts.
    uint64_t last_write(uint16_t address, int count = 1, uint8_t mask = 0) const {
        for (auto change = history_.rbegin(); change != history_.rend(); ++change)
            if (change->address >= address && change->address < address + count && (!mask || (change->value & mask)))
                return change->time;
        return 0;
    }
    uint8_t value(uint16_t address) const {
        auto found = values_.find(address);
        return found == values_.end() ? 0 : found->second;
    }

    sys::ChannelSettings channel(int c) const {
        sys::ChannelSettings settings;
        settings.valid = true;
        settings.enable = (value(reg::kChannelEnable) >> c) & 1;
        settings.pattern_enable = (value(reg::kPatternEnable) >> c) & 1;
        settings.pattern_kind = (value(reg::kPatternKind) >> (2 * c)) & 3;
        settings.embedded_enable = (value(reg::kEmbeddedEnable) >> c) & 1;
        return settings;
    }

    // One register as it stood at an earlier time
    uint8_t value_at(uint16_t address, uint64_t time_ps) const {
        uint8_t value = this->value(address);
        for (auto change = history_.rbegin(); change != history_.rend() && change->time > time_ps; ++change)
            if (change->address == address)
                value = change->old_value;
        return value;
    }

    // Port settings as they stood at an earlier time
    sys::PortSettings ports_at(uint64_t time_ps) const {
        RegisterShadow past = *this;
        for (auto change = history_.rbegin(); change != history_.rend() && change->time > time_ps; ++change)
            past.values_[change->address] = change->old_value;
        return past.ports();
    }

    sys::PortSettings ports() const {
        sys::PortSettings settings;
        for (int p = 0; p < 2; ++p) {
            settings.enable[p] = (value(reg::kPortEnable) >> p) & 1;
            settings.down[p] = (value(reg::kPortDown) >> p) & 1;
        }
        for (int c = 0; c < 4; ++c) {
            settings.map[c] = (value(reg::kPortMap) >> c) & 1;
            settings.channel_enable[c] = (value(reg::kChannelEnable) >> c) & 1;
        }
        settings.vc_map = value(reg::kVcMap);
        settings.vc_map_failover = value(reg::kVcMapFailover);
        return settings;
    }

    // A register write within the window of this time makes an outcome depend on latency.
    bool changed_near(uint64_t time_ps, uint64_t before_ps, uint64_t after_ps) const {
        for (uint64_t change : changes_)
            if (change + before_ps >= time_ps && change <= time_ps + after_ps)
                return true;
        return false;
    }

  private:
    struct Change {
        uint64_t time;
        uint16_t address;
        uint8_t old_value;
        uint8_t value;
    };
    std::vector<Change> history_;
    std::map<uint16_t, uint8_t> values_;
    std::vector<uint64_t> changes_;
};

}  // namespace ks
