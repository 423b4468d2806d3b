// SDR SDRAM pair model

#include "sdram_model.h"

#include <algorithm>
#include <cstdio>
#include <cstdlib>

namespace ks {

namespace {

enum Command { kNop, kActive, kRead, kWrite, kPrecharge, kRefresh, kMode, kTerminate, kInhibit };

Command decode(const SdramPins& pins) {
    if (pins.cs_n)
        return kInhibit;
    switch (pins.ras_n * 4 + pins.cas_n * 2 + pins.we_n) {
    case 0b011: return kActive;
    case 0b101: return kRead;
    case 0b100: return kWrite;
    case 0b010: return kPrecharge;
    case 0b001: return kRefresh;
    case 0b000: return kMode;
    case 0b110: return kTerminate;
    default: return kNop;
    }
}

uint64_t lane_mask(uint8_t dqm) {
    uint64_t mask = 0;
    if (!(dqm & 1))
        mask |= 0x00000000FFFFFFFFull;
    if (!(dqm & 2))
        mask |= 0xFFFFFFFF00000000ull;
    return mask;
}

uint64_t set_bit(uint64_t value, int bit, bool level) {
    return level ? value | (1ull << bit) : value & ~(1ull << bit);
}

// Both lines of a short take the AND of their two levels
uint64_t short_bits(uint64_t value, int first, int second) {
    bool level = (value >> first & 1) && (value >> second & 1);
    return set_bit(set_bit(value, first, level), second, level);
}

bool take_line(const std::string& text, const std::string& prefix, size_t& at, int& line) {
    if (text.compare(at, prefix.size(), prefix) != 0)
        return false;
    at += prefix.size();
    char* end = nullptr;
    long value = std::strtol(text.c_str() + at, &end, 10);
    if (end == text.c_str() + at)
        return false;
    at = size_t(end - text.c_str());
    line = int(value);
    return true;
}

}  // namespace

bool parse_fault(const std::string& text, BoardFault& fault) {
    using Kind = BoardFault::Kind;
    fault = BoardFault();
    if (text.empty() || text == "none")
        return true;

    // one bad cell: bank, row, column and data bit
    if (text.compare(0, 5, "cell:") == 0) {
        int bank, row, column, bit, level;
        if (std::sscanf(text.c_str(), "cell:%d:%d:%d:%d=%d", &bank, &row, &column, &bit, &level) != 5)
            return false;
        fault.kind = Kind::bad_cell;
        fault.bank = bank;
        fault.row = row;
        fault.column = column;
        fault.line = bit;
        fault.level = level != 0;
        return bank >= 0 && bank < 4 && row >= 0 && row < SdramModel::kRows && column >= 0 &&
               column < SdramModel::kColumns && bit >= 0 && bit < 64 && level >= 0 && level <= 1;
    }

    // every cell of one bank stuck
    if (text.compare(0, 4, "bank") == 0) {
        int bank, level;
        char tail;
        if (std::sscanf(text.c_str(), "bank%d=%d%c", &bank, &level, &tail) != 2 || bank < 0 || bank > 3 || level < 0 ||
            level > 1)
            return false;
        fault.kind = Kind::bad_bank;
        fault.bank = bank;
        fault.level = level != 0;
        return true;
    }

    // one pin stuck or two pins shorted
    struct Pins {
        const char* prefix;
        int count;
        Kind stuck, shorted;
    };
    static const Pins kPins[] = {{"dqm", 2, Kind::mask_stuck, Kind::none},
                                 {"dq", 64, Kind::data_stuck, Kind::data_short},
                                 {"ba", 2, Kind::bank_stuck, Kind::none},
                                 {"a", 12, Kind::address_stuck, Kind::address_short}};
    for (const Pins& pins : kPins) {
        size_t at = 0;
        int line;
        if (!take_line(text, pins.prefix, at, line) || line < 0 || line >= pins.count)
            continue;
        fault.line = line;
        if (text.compare(at, 1, "=") == 0 && at + 2 == text.size() && (text[at + 1] == '0' || text[at + 1] == '1')) {
            fault.kind = pins.stuck;
            fault.level = text[at + 1] == '1';
            return true;
        }
        int other;
        if (pins.shorted != Kind::none && text.compare(at, 1, "+") == 0 && take_line(text, pins.prefix, ++at, other) &&
            at == text.size() && other >= 0 && other < pins.count && other != line) {
            fault.kind = pins.shorted;
            fault.other = other;
            return true;
        }
        return false;
    }
    return false;
}

std::string fault_name(const BoardFault& fault) {
    using Kind = BoardFault::Kind;
    std::string level = fault.level ? "1" : "0";
    switch (fault.kind) {
    case Kind::data_stuck: return "dq" + std::to_string(fault.line) + "=" + level;
    case Kind::data_short: return "dq" + std::to_string(fault.line) + "+dq" + std::to_string(fault.other);
    case Kind::address_stuck: return "a" + std::to_string(fault.line) + "=" + level;
    case Kind::address_short: return "a" + std::to_string(fault.line) + "+a" + std::to_string(fault.other);
    case Kind::bank_stuck: return "ba" + std::to_string(fault.line) + "=" + level;
    case Kind::mask_stuck: return "dqm" + std::to_string(fault.line) + "=" + level;
    case Kind::bad_cell:
        return "cell:" + std::to_string(fault.bank) + ":" + std::to_string(fault.row) + ":" +
               std::to_string(fault.column) + ":" + std::to_string(fault.line) + "=" + level;
    case Kind::bad_bank: return "bank" + std::to_string(fault.bank) + "=" + level;
    default: return "none";
    }
}

uint64_t SdramModel::data_fault(uint64_t value) const {
    using Kind = BoardFault::Kind;
    if (fault_.kind == Kind::data_stuck)
        return set_bit(value, fault_.line, fault_.level);
    if (fault_.kind == Kind::data_short)
        return short_bits(value, fault_.line, fault_.other);
    return value;
}

uint64_t SdramModel::cell_fault(int bank, int row, int column, uint64_t value) const {
    if (fault_.kind == BoardFault::Kind::bad_cell && bank == fault_.bank && row == fault_.row &&
        column == fault_.column)
        return set_bit(value, fault_.line, fault_.level);
    if (fault_.kind == BoardFault::Kind::bad_bank && bank == fault_.bank)
        return fault_.level ? ~0ull : 0;
    return value;
}

SdramPins SdramModel::at_sdram(const SdramPins& pins) const {
    using Kind = BoardFault::Kind;
    SdramPins seen = pins;
    switch (fault_.kind) {
    case Kind::address_stuck:
        seen.a = uint16_t(set_bit(pins.a, fault_.line, fault_.level));
        break;
    case Kind::address_short:
        seen.a = uint16_t(short_bits(pins.a, fault_.line, fault_.other));
        break;
    case Kind::bank_stuck:
        seen.ba = uint8_t(set_bit(pins.ba, fault_.line, fault_.level));
        break;
    case Kind::mask_stuck:
        seen.dqm = uint8_t(set_bit(pins.dqm, fault_.line, fault_.level));
        break;
    default:
        break;
    }
    seen.dq = data_fault(pins.dq);
    return seen;
}

uint64_t SdramModel::at_fpga(uint64_t fpga_value, uint64_t fpga_drive) {
    uint64_t kept = bus_keeps ? bus_kept_ : bus_pulls_high ? ~0ull : 0;
    uint64_t bus = (fpga_value & fpga_drive) | (dq_out_ & drive_mask_ & ~fpga_drive) | (kept & ~fpga_drive & ~drive_mask_);
    bus = data_fault(bus);
    bus_kept_ = bus;
    return bus;
}

SdramModel::SdramModel(SdramTiming timing)
    : timing_(timing), rows_(kBanks * kRows), written_(kBanks * kRows) {}

uint64_t SdramModel::violation_total() const {
    uint64_t total = 0;
    for (const auto& entry : violations_)
        total += entry.second;
    return total;
}

void SdramModel::violation(const std::string& kind, uint64_t time_ps) {
    // A burst past the half line and a row open past tRAS max are excused from
    // a controller reset to the end of its initialization, as CKE low and the
    // refresh interval are.
    if (restarting_ && (kind == "address_map" || kind == "tRAS_max"))
        return;
    if (violations_[kind]++ < 4)
        std::printf("sdram: %s at %.3f us\n", kind.c_str(), time_ps * 1e-6);
}

void SdramModel::since(const std::string& kind, double now, double then, double limit) {
    if (now - then < limit)
        violation(kind, uint64_t(now));
}

uint64_t* SdramModel::row_data(int bank, int row, bool create) {
    auto& slot = rows_[bank * kRows + row];
    if (!slot && create) {
        slot.reset(new uint64_t[kColumns]);
        std::fill(slot.get(), slot.get() + kColumns, 0);
    }
    return slot.get();
}

uint64_t SdramModel::peek(int bank, int row, int column) const {
    const auto& slot = rows_[bank * kRows + row];
    return cell_fault(bank, row, column, slot ? slot[column] : 0);
}

void SdramModel::poke(int bank, int row, int column, uint64_t value) {
    row_data(bank, row, true)[column] = value;
    written_[bank * kRows + row].set(column);
}

bool SdramModel::check_address(int row, int column, uint64_t time_ps) {
    if (row >= row_limit || column >= column_limit) {
        violation("address_map", time_ps);
        return false;
    }
    return true;
}

void SdramModel::close_bank(int bank, double time) {
    banks_[bank].open = false;
    banks_[bank].precharged = time;
}

void SdramModel::end_bursts(uint64_t edge, bool reads, bool writes, int bank) {
    for (auto& burst : bursts_) {
        if (bank >= 0 && burst.bank != bank)
            continue;
        if (burst.write && writes)
            burst.end_edge = std::min(burst.end_edge, edge);
        if (!burst.write && reads)
            burst.end_edge = std::min(burst.end_edge, edge + timing_.cas_latency);
    }
}

void SdramModel::expect_restart() {
    // A mem reset can cut a burst and leave rows open until the next
    // initialization precharges them. The contents are lost anyway, so the
    // model drops the bursts and the open rows with their timing.
    bursts_.clear();
    for (Bank& bank : banks_)
        bank = Bank();
    restarting_ = true;
    precharged_all_ = false;
    mode_set_ = false;
    init_refresh_count_ = 0;
}

void SdramModel::rising_edge(uint64_t time_ps, const SdramPins& board_pins) {
    const SdramPins pins = at_sdram(board_pins);
    double now = double(time_ps);
    if (first_edge_time_ < 0)
        first_edge_time_ = now;
    else
        period_ += (now - last_edge_time_ - period_) / 16.0;
    last_edge_time_ = now;
    ++edge_;
    ++edges;

    // close banks whose auto precharge has run
    for (int bank = 0; bank < kBanks; ++bank)
        if (banks_[bank].open && banks_[bank].close_after > -1e17 && now >= banks_[bank].close_after) {
            close_bank(bank, banks_[bank].close_after);
            banks_[bank].close_after = -1e18;
        }

    if (!pins.cke) {
        if (init_done_ && !restarting_)
            violation("cke_low", time_ps);
    } else {
        command(time_ps, pins);
    }
    dqm_history_.push_back(pins.dqm);
    if (dqm_history_.size() > 4)
        dqm_history_.pop_front();
    data_phase(time_ps, pins);
}

void SdramModel::command(uint64_t time_ps, const SdramPins& pins) {
    double now = double(time_ps);
    Command kind = decode(pins);
    if (kind == kNop || kind == kInhibit)
        return;

    if (now < first_edge_time_ + timing_.power_up) {
        violation("power_up_wait", time_ps);
        return;
    }
    if (double(edge_) - last_mode_edge_ < timing_.t_mrd_clocks)
        violation("tMRD", time_ps);

    int bank = pins.ba & 3;
    Bank& state = banks_[bank];
    int column = pins.a & 0xFF;
    bool auto_precharge = (pins.a >> 10) & 1;

    switch (kind) {
    case kActive: {
        ++activates;
        if (!init_done_ || restarting_)
            violation("before_init", time_ps);
        if (state.open)
            violation("active_open_bank", time_ps);
        since("tRP", now, state.precharged, timing_.t_rp);
        since("tRC", now, state.activated, timing_.t_rc);
        since("tRRD", now, last_active_any_, timing_.t_rrd);
        since("tRFC", now, refreshed_, timing_.t_rfc);
        int row = pins.a & 0xFFF;
        if (row >= row_limit)
            violation("address_map", time_ps);
        state.open = true;
        state.row = row;
        state.activated = now;
        last_active_any_ = now;
        break;
    }
    case kRead:
    case kWrite: {
        bool write = kind == kWrite;
        write ? ++writes : ++reads;
        if (!state.open) {
            violation("access_closed_bank", time_ps);
            break;
        }
        since("tRCD", now, state.activated, timing_.t_rcd);
        check_address(state.row, column, time_ps);

        // a new access ends every burst in flight
        if (write) {
            for (auto& burst : bursts_) {
                if (burst.write || burst.end_edge <= edge_)
                    continue;
                bool masked = dqm_history_.size() >= 2 && dqm_history_[dqm_history_.size() - 2] == 3;
                if (burst.first_edge <= edge_ && !masked)
                    violation("read_write_contention", time_ps);
                burst.end_edge = std::min(burst.end_edge, edge_);
            }
            end_bursts(edge_, false, true, -1);
        } else {
            end_bursts(edge_, true, true, -1);
        }

        Burst burst;
        burst.write = write;
        burst.bank = bank;
        burst.row = state.row;
        burst.column = column;
        burst.first_edge = write ? edge_ : edge_ + timing_.cas_latency;
        int length = (write && single_write_) ? 1 : burst_length_;
        burst.end_edge = length >= kColumns ? UINT64_MAX : burst.first_edge + length;
        burst.auto_precharge = auto_precharge;
        if (auto_precharge && length >= kColumns)
            violation("mode_value", time_ps);
        bursts_.push_back(burst);
        break;
    }
    case kPrecharge: {
        ++precharges;
        bool all = auto_precharge;
        for (int index = 0; index < kBanks; ++index) {
            if (!all && index != bank)
                continue;
            Bank& target = banks_[index];
            if (target.open) {
                since("tRAS", now, target.activated, timing_.t_ras);
                if (now - target.activated > timing_.t_ras_max)
                    violation("tRAS_max", time_ps);
                since("tWR", now, target.last_write, timing_.t_wr);
                close_bank(index, now);
            }
            end_bursts(edge_, true, true, index);
        }
        if (all && (!init_done_ || restarting_))
            precharged_all_ = true;
        break;
    }
    case kRefresh: {
        ++refreshes;
        for (const auto& target : banks_) {
            if (target.open)
                violation("refresh_open_bank", time_ps);
            since("tRP", now, target.precharged, timing_.t_rp);
        }
        since("tRFC", now, refreshed_, timing_.t_rfc);
        if (init_done_ && !restarting_ && now - interval_from_ > (timing_.refresh_postpone + 1) * timing_.t_refi)
            violation("refresh_interval", time_ps);
        refreshed_ = now;
        interval_from_ = now;
        if (precharged_all_ && (!init_done_ || restarting_))
            ++init_refresh_count_;
        break;
    }
    case kMode: {
        ++modes;
        for (const auto& target : banks_) {
            if (target.open)
                violation("mode_open_bank", time_ps);
            since("tRP", now, target.precharged, timing_.t_rp);
        }
        int length_code = pins.a & 7;
        int latency = (pins.a >> 4) & 7;
        static const int kLength[8] = {1, 2, 4, 8, 0, 0, 0, kColumns};
        if (kLength[length_code] == 0 || latency != timing_.cas_latency ||
            ((pins.a >> 3) & 1 && length_code != 0) || ((pins.a >> 7) & 3) != 0 || pins.ba != 0)
            violation("mode_value", time_ps);
        burst_length_ = kLength[length_code] ? kLength[length_code] : 1;
        single_write_ = (pins.a >> 9) & 1;
        last_mode_edge_ = double(edge_);
        if (precharged_all_ && (!init_done_ || restarting_))
            mode_set_ = true;
        break;
    }
    case kTerminate:
        end_bursts(edge_, true, true, -1);
        break;
    default:
        break;
    }

    if (restarting_ && precharged_all_ && mode_set_ && init_refresh_count_ >= timing_.init_refreshes) {
        restarting_ = false;
        interval_from_ = now;
    }
    if (!init_done_ && precharged_all_ && mode_set_ && init_refresh_count_ >= timing_.init_refreshes) {
        init_done_ = true;
        init_end_ = now;
        interval_from_ = now;
    }
}

void SdramModel::data_phase(uint64_t time_ps, const SdramPins& pins) {
    double now = double(time_ps);

    // write beats at this edge
    for (auto& burst : bursts_) {
        if (!burst.write || edge_ < burst.first_edge || edge_ >= burst.end_edge)
            continue;
        int column = int((burst.column + (edge_ - burst.first_edge)) % kColumns);
        Bank& state = banks_[burst.bank];
        uint64_t mask = lane_mask(pins.dqm);
        if (mask)
            state.last_write = now;
        ++write_beats;
        if (check_address(burst.row, column, time_ps)) {
            uint64_t* data = row_data(burst.bank, burst.row, true);
            data[column] = cell_fault(burst.bank, burst.row, column, (data[column] & ~mask) | (pins.dq & mask));
            if (mask == ~0ull)
                written_[burst.bank * kRows + burst.row].set(column);
        }
        if (burst.auto_precharge && edge_ + 1 == burst.end_edge)
            state.close_after = now + timing_.t_wr;
    }

    // read beat for the next edge, each device driving unless its DQM was high
    uint64_t drive = 0;
    uint64_t value = 0;
    uint64_t next = edge_ + 1;
    for (auto& burst : bursts_) {
        if (burst.write || next < burst.first_edge || next >= burst.end_edge)
            continue;
        int column = int((burst.column + (next - burst.first_edge)) % kColumns);
        uint8_t dqm = dqm_history_.size() >= 2 ? dqm_history_[dqm_history_.size() - 2] : 0;
        ++read_beats;
        if (!check_address(burst.row, column, time_ps))
            continue;
        if (!written_[burst.bank * kRows + burst.row].test(column))
            ++read_unwritten;
        drive = lane_mask(dqm);
        if (drive)
            value = peek(burst.bank, burst.row, column);
        if (burst.auto_precharge && next + 1 == burst.end_edge)
            banks_[burst.bank].close_after = now + period_;
    }

    // drop finished bursts
    while (!bursts_.empty() && bursts_.front().end_edge <= edge_ + 1)
        bursts_.pop_front();

    // the bus turns over between the hold time and the access time
    uint64_t hold = time_ps + uint64_t(timing_.t_oh);
    uint64_t access = time_ps + uint64_t(timing_.t_ac);
    if (drive) {
        changes_.push_back({hold, drive, ~value});
        changes_.push_back({access, drive, value});
    } else if (drive_mask_ || !changes_.empty()) {
        changes_.push_back({hold, 0, 0});
    }
}

void SdramModel::advance(uint64_t time_ps) {
    while (!changes_.empty() && changes_.front().time <= time_ps) {
        drive_mask_ = changes_.front().drive;
        dq_out_ = changes_.front().value;
        changes_.pop_front();
    }
}

void SdramModel::finish(uint64_t time_ps) {
    double now = double(time_ps);
    if (init_done_ && !restarting_ && now - interval_from_ > (timing_.refresh_postpone + 1) * timing_.t_refi)
        violation("refresh_interval", time_ps);
    for (const auto& state : banks_)
        if (state.open && now - state.activated > timing_.t_ras_max)
            violation("tRAS_max", time_ps);
}

}  // namespace ks
