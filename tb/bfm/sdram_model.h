// SDR SDRAM pair model
#pragma once

#include <array>
#include <bitset>
#include <cstdint>
#include <deque>
#include <map>
#include <memory>
#include <string>
#include <vector>

namespace ks {

// Figures in ps unless named in clocks
struct SdramTiming {
    double t_rcd = 18e3;
    double t_rp = 18e3;
    double t_ras = 42e3;
    double t_ras_max = 100e6;
    double t_rc = 60e3;
    double t_rfc = 60e3;
    double t_wr = 12e3;
    double t_rrd = 12e3;
    int t_mrd_clocks = 2;
    double t_refi = 15.625e3 * 1000;
    int refresh_postpone = 0;
    double power_up = 100e6;
    int init_refreshes = 2;
    int cas_latency = 3;
    double t_ac = 5.4e3;
    double t_oh = 2.5e3;
};

// Pins as they were set up ahead of a rising edge of the forwarded clock
struct SdramPins {
    bool cke = false;
    bool cs_n = true;
    bool ras_n = true;
    bool cas_n = true;
    bool we_n = true;
    uint8_t ba = 0;
    uint16_t a = 0;
    uint8_t dqm = 0;
    uint64_t dq = 0;
};

// A fault of the board between the FPGA's pads and the two SDRAMs, or one
// bad cell inside them. A short is modelled as wired AND, the stronger low
// driver winning.
struct BoardFault {
    enum class Kind {
        none,
        data_stuck,
        data_short,
        address_stuck,
        address_short,
        bank_stuck,
        mask_stuck,
        bad_cell,
        bad_bank
    };
    Kind kind = Kind::none;
    int line = 0;
    int other = 0;
    bool level = false;
    int bank = 0, row = 0, column = 0;
};

// Names as "dq3=0", "dq5+dq9", "a11=0", "a8+a9", "ba1=1", "dqm0=1",
// "cell:3:2879:159:37=0" and "bank3=0", a bank whose every cell is stuck;
// an empty text or "none" is a clean board.
bool parse_fault(const std::string& text, BoardFault& fault);
std::string fault_name(const BoardFault& fault);

class SdramModel {
  public:
    static constexpr int kBanks = 4;
    static constexpr int kRows = 4096;
    static constexpr int kColumns = 256;

    explicit SdramModel(SdramTiming timing = {});

    void rising_edge(uint64_t time_ps, const SdramPins& pins);

    // Bus drive from the model: apply at next_change(), in time order.
    uint64_t next_change() const { return changes_.empty() ? UINT64_MAX : changes_.front().time; }
    void advance(uint64_t time_ps);
    bool driving() const { return drive_mask_ != 0; }
    uint64_t drive_mask() const { return drive_mask_; }
    uint64_t dq() const { return dq_out_; }

    // Board fault, applied to every command, to write data as the SDRAMs
    // sample it and to the bus as the FPGA sees it
    void set_fault(const BoardFault& fault) { fault_ = fault; }
    const BoardFault& fault() const { return fault_; }
    SdramPins at_sdram(const SdramPins& pins) const;

    // Data bus at the FPGA's pads from the FPGA's own drive and this model's.
    // No pull is fitted, so a line that nobody drives keeps the last level
    // driven onto it. With bus_keeps cleared it reads as if weakly pulled,
    // low or, with bus_pulls_high, high.
    uint64_t at_fpga(uint64_t fpga_value, uint64_t fpga_drive);
    bool bus_keeps = true;
    bool bus_pulls_high = false;

    // Field-store address rules from the specification
    int column_limit = 160;
    int row_limit = 2880;

    // A controller reset is coming: CKE may fall and refresh may stop until the
    // next complete initialization, and the stored data may be lost.
    void expect_restart();

    uint64_t peek(int bank, int row, int column) const;
    void poke(int bank, int row, int column, uint64_t value);

    const std::map<std::string, uint64_t>& violations() const { return violations_; }
    uint64_t violation_total() const;
    void finish(uint64_t time_ps);

    uint64_t activates = 0, reads = 0, writes = 0, refreshes = 0, precharges = 0, modes = 0;
    uint64_t read_beats = 0, write_beats = 0, read_unwritten = 0, edges = 0;
    bool initialized() const { return init_done_; }
    int burst_length() const { return burst_length_; }

  private:
    struct Bank {
        bool open = false;
        int row = 0;
        double activated = -1e18;
        double precharged = -1e18;
        double last_write = -1e18;
        double close_after = -1e18;
    };

    struct Burst {
        bool write = false;
        int bank = 0;
        int row = 0;
        int column = 0;
        uint64_t first_edge = 0;
        uint64_t end_edge = UINT64_MAX;
        bool auto_precharge = false;
    };

    struct Change {
        uint64_t time;
        uint64_t drive;
        uint64_t value;
    };

    void violation(const std::string& kind, uint64_t time_ps);
    uint64_t data_fault(uint64_t value) const;
    uint64_t cell_fault(int bank, int row, int column, uint64_t value) const;
    void since(const std::string& kind, double now, double then, double limit);
    void command(uint64_t time_ps, const SdramPins& pins);
    void data_phase(uint64_t time_ps, const SdramPins& pins);
    void end_bursts(uint64_t edge, bool reads, bool writes, int bank);
    void close_bank(int bank, double time);
    uint64_t* row_data(int bank, int row, bool create);
    bool check_address(int row, int column, uint64_t time_ps);

    SdramTiming timing_;
    std::array<Bank, kBanks> banks_{};
    std::vector<std::unique_ptr<uint64_t[]>> rows_;
    std::vector<std::bitset<kColumns>> written_;
    std::deque<Burst> bursts_;
    std::deque<Change> changes_;
    std::deque<uint8_t> dqm_history_;

    uint64_t edge_ = 0;
    double first_edge_time_ = -1;
    double last_edge_time_ = 0;
    double period_ = 7407;
    double refreshed_ = -1e18;
    double interval_from_ = -1e18;
    double last_mode_edge_ = -1e18;
    double init_end_ = 0;
    double last_active_any_ = -1e18;
    bool precharged_all_ = false;
    int init_refresh_count_ = 0;
    bool mode_set_ = false;
    bool init_done_ = false;
    bool restarting_ = false;
    int burst_length_ = 1;
    bool single_write_ = false;
    uint64_t drive_mask_ = 0;
    uint64_t dq_out_ = 0;
    uint64_t bus_kept_ = 0;
    BoardFault fault_;
    std::map<std::string, uint64_t> violations_;
};

}  // namespace ks
