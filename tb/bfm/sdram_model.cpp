// SDR SDRAM pair model

#include "sdram_model.h"

#include <algorithm>
#include <cstdio>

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

}  // namespace

SdramModel::SdramModel(SdramTiming timing)
    : timing_(timing), rows_(kBanks * kRows), written_(kBanks * kRows) {}

uint64_t SdramModel::violation_total() const {
    uint64_t total = 0;
    for (const auto& entry : violations_)
        total += entry.second;
    return total;
}

void SdramModel::violation(const std::string& kind, uint64_t time_ps) {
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
    return slot ? slot[column] : 0;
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

void SdramModel::rising_edge(uint64_t time_ps, const SdramPins& pins) {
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
        state.last_write = now;
        ++write_beats;
        if (check_address(burst.row, column, time_ps)) {
            uint64_t mask = lane_mask(pins.dqm);
            uint64_t* data = row_data(burst.bank, burst.row, true);
            data[column] = (data[column] & ~mask) | (pins.dq & mask);
            if (mask == ~0ull)
                written_[burst.bank * kRows + burst.row].set(column);
        }
        if (burst.auto_precharge && edge_ + 1 == burst.end_edge)
            state.close_after = now + timing_.t_wr;
    }

    // read beat for the next edge
    bool drive = false;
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
        if (dqm != 3) {
            drive = true;
            value = peek(burst.bank, burst.row, column);
        }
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
        changes_.push_back({hold, true, ~value});
        changes_.push_back({access, true, value});
    } else if (driving_ || !changes_.empty()) {
        changes_.push_back({hold, false, 0});
    }
}

void SdramModel::advance(uint64_t time_ps) {
    while (!changes_.empty() && changes_.front().time <= time_ps) {
        driving_ = changes_.front().drive;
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
