// SDRAM model self-test

#include <cstdio>
#include <functional>
#include <string>
#include <vector>

#include "../bfm/result_file.h"
#include "../bfm/sdram_model.h"

using namespace ks;

namespace {

const uint64_t kPeriod = 7407;

// One command per edge at 135 MHz, read data taken just before each edge
struct Controller {
    explicit Controller(SdramTiming timing = {}) : model(timing) {}

    SdramModel model;
    uint64_t time = 0;
    std::vector<std::pair<uint64_t, uint64_t>> captured;
    uint64_t edge = 0;

    // The bus passes through the board, whose keeper holds the last level
    // driven, so write data update it too.
    void edge_with(const SdramPins& pins, bool drive = false) {
        model.advance(time - 1);
        SdramPins board = pins;
        board.dq = model.at_fpga(pins.dq, drive ? ~0ull : 0);
        if (model.driving())
            captured.push_back({edge, board.dq});
        model.rising_edge(time, board);
        time += kPeriod;
        ++edge;
    }

    SdramPins pins(int ras, int cas, int we, int bank = 0, int address = 0) {
        SdramPins p;
        p.cke = true;
        p.cs_n = false;
        p.ras_n = ras;
        p.cas_n = cas;
        p.we_n = we;
        p.ba = bank;
        p.a = address;
        return p;
    }

    void nop(int count = 1) {
        SdramPins p;
        p.cke = true;
        for (int i = 0; i < count; ++i)
            edge_with(p);
    }
    void active(int bank, int row) { edge_with(pins(0, 1, 1, bank, row)); }
    void read(int bank, int column, bool auto_precharge = false) {
        edge_with(pins(1, 0, 1, bank, column | (auto_precharge << 10)));
    }
    void write(int bank, int column, uint64_t data, uint8_t dqm = 0) {
        SdramPins p = pins(1, 0, 0, bank, column);
        p.dq = data;
        p.dqm = dqm;
        edge_with(p, true);
    }
    void data(uint64_t value, uint8_t dqm = 0) {
        SdramPins p;
        p.cke = true;
        p.dq = value;
        p.dqm = dqm;
        edge_with(p, true);
    }
    void precharge(int bank, bool all = false) { edge_with(pins(0, 1, 0, bank, all << 10)); }
    void refresh() { edge_with(pins(0, 0, 1)); }
    void mode(int value) { edge_with(pins(0, 0, 0, 0, value)); }
    void terminate() { edge_with(pins(1, 1, 0)); }

    // power-up wait, precharge all, two refreshes, mode register
    void initialize(int mode_value = 0x037) {
        nop(int(100e6 / kPeriod) + 2);
        precharge(0, true);
        nop(2);
        refresh();
        nop(8);
        refresh();
        nop(8);
        mode(mode_value);
        nop(2);
    }

    uint64_t count(const std::string& kind) const {
        auto found = model.violations().find(kind);
        return found == model.violations().end() ? 0 : found->second;
    }

    std::string summary() const {
        std::string text;
        for (const auto& entry : model.violations())
            text += entry.first + "=" + std::to_string(entry.second) + " ";
        return text.empty() ? "no violations" : text;
    }
};

uint64_t pattern(int index) { return 0x0123456789ABCDEFull * (index + 1) ^ (uint64_t(index) << 40); }

// Single-word accesses with BL 1, each opening and closing its row
void write_word(Controller& c, int bank, int row, int column, uint64_t value, uint8_t dqm = 0) {
    c.active(bank, row);
    c.nop(2);
    c.write(bank, column, value, dqm);
    c.nop(2);
    c.precharge(bank);
    c.nop(3);
}

uint64_t read_word(Controller& c, int bank, int row, int column, uint8_t dqm = 0) {
    c.active(bank, row);
    c.nop(2);
    c.captured.clear();
    SdramPins read = c.pins(1, 0, 1, bank, column);
    read.dqm = dqm;
    c.edge_with(read);
    SdramPins hold;
    hold.cke = true;
    hold.dqm = dqm;
    c.edge_with(hold);
    c.nop(4);
    c.precharge(bank);
    c.nop(3);
    return c.captured.empty() ? 0xDEADDEADDEADDEADull : c.captured.front().second;
}

std::string hex(uint64_t value) {
    char text[24];
    std::snprintf(text, sizeof text, "%016llx", (unsigned long long)value);
    return text;
}

// Run the same steps on a board with the fault and on a clean one, both with
// BL 1 and CL 3. The steps return true where the board shows the fault, which
// the faulty board must do and the clean one must not.
void fault_check(ResultFile& results, const std::string& name, const std::string& fault_text,
                 std::function<bool(Controller&, std::string&)> shows_fault) {
    BoardFault fault;
    bool parsed = parse_fault(fault_text, fault);
    Controller faulty, clean;
    faulty.model.set_fault(fault);
    faulty.initialize(0x030);
    clean.initialize(0x030);
    std::string faulty_note, clean_note;
    bool seen = shows_fault(faulty, faulty_note);
    bool seen_clean = shows_fault(clean, clean_note);
    results.check(name, parsed && fault.kind != BoardFault::Kind::none && seen,
                  fault_name(fault) + ": " + faulty_note);
    results.check(name + "-negative", !seen_clean && clean.model.violation_total() == 0,
                  "clean board: " + clean_note + ", " + clean.summary());
}

// Run a legal initialization, then the bad step, and expect one kind to move.
void negative(ResultFile& results, const std::string& name, const std::string& kind,
              std::function<void(Controller&)> steps) {
    Controller controller;
    controller.initialize();
    steps(controller);
    results.check(name, controller.count(kind) >= 1 && controller.model.violation_total() == controller.count(kind),
                  controller.summary());
}

}  // namespace

int main(int argc, char** argv) {
    ResultFile results(argc > 1 ? argv[1] : "");

    // half-line write and read with full-page bursts ended by burst terminate
    {
        std::printf("full-page half-line write and read\n");
        Controller c;
        c.initialize();
        c.active(2, 1234);
        c.nop(2);
        c.write(2, 0, pattern(0));
        for (int i = 1; i < 160; ++i)
            c.data(pattern(i));
        c.terminate();
        c.nop(1);
        uint64_t read_edge = c.edge;
        c.read(2, 0);
        c.nop(159);
        c.terminate();
        c.nop(4);
        c.precharge(2);
        c.nop(4);

        bool equal = c.captured.size() == 160;
        for (size_t i = 0; equal && i < c.captured.size(); ++i)
            equal = c.captured[i].second == pattern(int(i)) && c.captured[i].first == read_edge + 3 + i;
        results.check("sdram_full_page_write_read", equal && c.model.violation_total() == 0,
                      std::to_string(c.captured.size()) + " words, " + c.summary());
        results.check("sdram_store_peek", c.model.peek(2, 1234, 159) == pattern(159));
    }

    // bursts of 8 with a byte-lane mask and auto precharge
    {
        std::printf("bursts of 8\n");
        Controller c;
        c.initialize(0x033);
        c.active(1, 7);
        c.nop(2);
        c.write(1, 8, pattern(0));
        for (int i = 1; i < 8; ++i)
            c.data(pattern(i), i == 3 ? 2 : 0);
        c.nop(2);
        c.read(1, 8, true);
        c.nop(12);
        c.active(1, 7);
        c.nop(6);
        c.precharge(1);
        c.nop(3);
        bool equal = c.captured.size() == 8;
        for (int i = 0; equal && i < 8; ++i) {
            uint64_t expect = i == 3 ? (pattern(3) & 0xFFFFFFFFull) : pattern(i);
            equal = c.captured[i].second == expect;
        }
        results.check("sdram_burst8_mask_autoprecharge", equal && c.model.violation_total() == 0,
                      std::to_string(c.captured.size()) + " words, " + c.summary());
    }

    // a read masked by DQM leaves the bus to the write
    {
        Controller c;
        c.initialize(0x033);
        c.active(0, 3);
        c.nop(2);
        c.read(0, 0);
        SdramPins masked;
        masked.cke = true;
        masked.dqm = 3;
        c.edge_with(masked);
        c.edge_with(masked);
        c.write(0, 16, pattern(1));
        c.nop(10);
        results.check("sdram_read_to_write_masked", c.model.violation_total() == 0, c.summary());
    }

    // each rule seen to fire on a bad command sequence
    negative(results, "sdram_tRCD", "tRCD", [](Controller& c) { c.active(0, 1); c.read(0, 0); c.nop(12); });
    negative(results, "sdram_tRP", "tRP", [](Controller& c) {
        c.active(0, 1); c.nop(8); c.precharge(0); c.active(0, 2); c.nop(8); });
    negative(results, "sdram_tRAS", "tRAS", [](Controller& c) { c.active(0, 1); c.nop(2); c.precharge(0); c.nop(4); });

    // tRAS and tRP cover tRC at 135 MHz, so the rule is shown with a longer tRC
    {
        SdramTiming timing;
        timing.t_rc = 70e3;
        Controller c(timing);
        c.initialize();
        c.active(0, 1); c.nop(5); c.precharge(0); c.nop(2); c.active(0, 1); c.nop(8);
        results.check("sdram_tRC", c.count("tRC") == 1 && c.model.violation_total() == 1, c.summary());
    }
    negative(results, "sdram_tRRD", "tRRD", [](Controller& c) { c.active(0, 1); c.active(1, 1); c.nop(8); });
    negative(results, "sdram_tWR", "tWR", [](Controller& c) {
        c.active(0, 1); c.nop(6); c.write(0, 0, 1); c.precharge(0); c.nop(4); });
    negative(results, "sdram_tRFC", "tRFC", [](Controller& c) { c.refresh(); c.nop(2); c.active(0, 1); c.nop(8); });
    negative(results, "sdram_tMRD", "tMRD", [](Controller& c) { c.mode(0x037); c.active(0, 1); c.nop(8); });
    negative(results, "sdram_active_open_bank", "active_open_bank", [](Controller& c) {
        c.active(3, 1); c.nop(8); c.active(3, 2); c.nop(8); });
    negative(results, "sdram_access_closed_bank", "access_closed_bank", [](Controller& c) { c.read(0, 0); c.nop(8); });
    negative(results, "sdram_refresh_open_bank", "refresh_open_bank", [](Controller& c) {
        c.active(0, 1); c.nop(8); c.refresh(); c.nop(8); });
    negative(results, "sdram_mode_open_bank", "mode_open_bank", [](Controller& c) {
        c.active(0, 1); c.nop(8); c.mode(0x037); c.nop(8); });
    negative(results, "sdram_mode_value", "mode_value", [](Controller& c) { c.mode(0x027); c.nop(4); });
    negative(results, "sdram_address_map", "address_map", [](Controller& c) {
        c.active(0, 1); c.nop(3); c.write(0, 200, 1); c.terminate(); c.nop(8); });
    negative(results, "sdram_read_write_contention", "read_write_contention", [](Controller& c) {
        c.active(0, 1); c.nop(3); c.read(0, 0); c.nop(2); c.write(0, 8, 1); c.terminate(); c.nop(8); });
    negative(results, "sdram_refresh_interval", "refresh_interval", [](Controller& c) {
        c.nop(int(160e6 / kPeriod)); c.refresh(); c.nop(8); });
    {
        Controller c;
        c.nop(10);
        c.precharge(0, true);
        c.nop(4);
        results.check("sdram_power_up_wait", c.count("power_up_wait") == 1, c.summary());
    }
    {
        Controller c;
        c.nop(int(100e6 / kPeriod) + 2);
        c.precharge(0, true);
        c.nop(3);
        c.refresh();
        c.nop(10);
        c.mode(0x037);
        c.nop(3);
        c.active(0, 1);
        c.nop(6);
        results.check("sdram_before_init", c.count("before_init") == 1 && !c.model.initialized(), c.summary());
    }

    // a controller reset: CKE low and no refresh, then a new initialization
    {
        Controller c;
        c.initialize();
        c.active(1, 5);
        c.nop(8);
        c.precharge(1);
        c.model.expect_restart();
        SdramPins low;
        for (int i = 0; i < int(200e6 / kPeriod); ++i)
            c.edge_with(low);
        c.initialize();
        c.active(1, 5);
        c.nop(8);
        c.precharge(1);
        c.nop(4);
        results.check("sdram_restart", c.model.violation_total() == 0, c.summary());

        Controller early;
        early.initialize();
        early.model.expect_restart();
        early.nop(int(120e6 / kPeriod));
        early.active(0, 1);
        early.nop(4);
        results.check("sdram_restart_before_init", early.count("before_init") == 1, early.summary());
    }

    // A reset cuts a full-page write burst: it runs past the half line with
    // its row open until the next initialization, which only an announced
    // restart excuses.
    for (bool announced : {true, false}) {
        Controller c;
        c.initialize();
        c.active(2, 9);
        c.nop(2);
        c.write(2, 0, pattern(0));
        for (int i = 1; i < 20; ++i)
            c.data(pattern(i));
        if (announced)
            c.model.expect_restart();
        SdramPins low;
        low.dqm = 3;
        for (int i = 0; i < int(120e6 / kPeriod); ++i)
            c.edge_with(low);

        // initialize again with every word masked until PRECHARGE ALL, as the controller does
        low.cke = true;
        for (int i = 0; i < int(100e6 / kPeriod) + 2; ++i)
            c.edge_with(low);
        c.precharge(0, true);
        c.nop(2);
        c.refresh();
        c.nop(8);
        c.refresh();
        c.nop(8);
        c.mode(0x037);
        c.nop(4);
        bool cut = c.count("address_map") > 0 && c.count("tRAS_max") > 0;
        if (announced)
            results.check("sdram_restart_excuses", c.model.violation_total() == 0,
                          "a write burst cut by an announced reset, " + c.summary());
        else
            results.check("sdram_restart_excuses-negative", cut,
                          "the same burst without the announcement counts " + c.summary());
    }

    // tWR runs from the last word written, and a masked word writes nothing.
    {
        Controller c;
        c.initialize();
        c.active(0, 1);
        c.nop(6);
        c.write(0, 0, 1, 3);
        c.precharge(0);
        c.nop(4);
        results.check("sdram_tWR_masked", c.model.violation_total() == 0, "a masked word before PRECHARGE, " + c.summary());
    }

    // board faults, each against a clean board
    std::printf("board faults\n");
    fault_check(results, "sdram_fault_dq_stuck_low", "dq17=0", [](Controller& c, std::string& note) {
        write_word(c, 0, 5, 3, ~0ull);
        uint64_t read = read_word(c, 0, 5, 3);
        note = "ones written, " + hex(read) + " read, " + hex(c.model.peek(0, 5, 3)) + " stored";
        return read == ~(1ull << 17) && c.model.peek(0, 5, 3) == ~(1ull << 17);
    });
    fault_check(results, "sdram_fault_dq_stuck_high", "dq40=1", [](Controller& c, std::string& note) {
        write_word(c, 0, 5, 3, 0);
        uint64_t read = read_word(c, 0, 5, 3);
        note = "zero written, " + hex(read) + " read";
        return read == 1ull << 40;
    });
    fault_check(results, "sdram_fault_dq_short", "dq5+dq9", [](Controller& c, std::string& note) {
        write_word(c, 1, 6, 7, 1ull << 5);
        uint64_t one = read_word(c, 1, 6, 7);
        write_word(c, 1, 6, 7, 1ull << 5 | 1ull << 9);
        uint64_t both = read_word(c, 1, 6, 7);
        note = "dq5 alone reads " + hex(one) + ", both read " + hex(both);
        return one == 0 && both == (1ull << 5 | 1ull << 9);
    });
    fault_check(results, "sdram_fault_row_stuck", "a11=0", [](Controller& c, std::string& note) {
        write_word(c, 0, 2048 + 7, 3, pattern(1));
        write_word(c, 0, 7, 3, pattern(2));
        uint64_t read = read_word(c, 0, 2048 + 7, 3);
        note = "row 2055 reads " + hex(read) + " after row 7 was written";
        return read == pattern(2);
    });
    fault_check(results, "sdram_fault_column_stuck", "a3=1", [](Controller& c, std::string& note) {
        write_word(c, 1, 0, 0, pattern(3));
        uint64_t read = read_word(c, 1, 8, 8);
        note = "row 8 column 8 reads " + hex(read) + " after row 0 column 0 was written";
        return read == pattern(3);
    });
    fault_check(results, "sdram_fault_address_short", "a8+a9", [](Controller& c, std::string& note) {
        write_word(c, 2, 0x100, 1, pattern(4));
        uint64_t read = read_word(c, 2, 0, 1);
        note = "row 0 reads " + hex(read) + " after row 256 was written";
        return read == pattern(4);
    });
    fault_check(results, "sdram_fault_bank_stuck_low", "ba1=0", [](Controller& c, std::string& note) {
        write_word(c, 2, 9, 4, pattern(5));
        uint64_t read = read_word(c, 0, 9, 4);
        note = "bank 0 reads " + hex(read) + " after bank 2 was written";
        return read == pattern(5);
    });
    fault_check(results, "sdram_fault_bank_stuck_high", "ba0=1", [](Controller& c, std::string& note) {
        write_word(c, 0, 9, 4, pattern(6));
        uint64_t read = read_word(c, 1, 9, 4);
        note = "bank 1 reads " + hex(read) + " after bank 0 was written";
        return read == pattern(6);
    });

    // The masked device neither stores nor drives, so its lanes read what the
    // board's lines last held, here the other word just written.
    fault_check(results, "sdram_fault_mask_stuck_high", "dqm0=1", [](Controller& c, std::string& note) {
        write_word(c, 3, 1, 2, pattern(7));
        write_word(c, 3, 2, 2, pattern(8));
        uint64_t read = read_word(c, 3, 1, 2);
        uint64_t stored = c.model.peek(3, 1, 2);
        note = "read " + hex(read) + ", stored " + hex(stored);
        return (read & 0xFFFFFFFFull) == (pattern(8) & 0xFFFFFFFFull) && (read >> 32) == (pattern(7) >> 32) &&
               (stored & 0xFFFFFFFFull) == 0;
    });
    fault_check(results, "sdram_fault_mask_stuck_low", "dqm1=0", [](Controller& c, std::string& note) {
        write_word(c, 0, 3, 3, pattern(9));
        write_word(c, 0, 3, 3, pattern(10), 2);
        uint64_t stored = c.model.peek(0, 3, 3);
        uint64_t masked_read = read_word(c, 0, 3, 3, 3);
        note = "upper lanes written through the mask, " + hex(stored) + " stored, a read with both masks high gives " +
               hex(masked_read);
        return stored == pattern(10) && (masked_read >> 32) == (pattern(10) >> 32);
    });
    fault_check(results, "sdram_fault_cell_low", "cell:3:2879:159:37=0", [](Controller& c, std::string& note) {
        write_word(c, 3, 2879, 159, ~0ull);
        write_word(c, 3, 2879, 158, ~0ull);
        uint64_t bad = read_word(c, 3, 2879, 159), next = read_word(c, 3, 2879, 158);
        note = "ones written, column 159 reads " + hex(bad) + ", column 158 " + hex(next);
        return bad == ~(1ull << 37) && next == ~0ull;
    });
    fault_check(results, "sdram_fault_cell_high", "cell:3:2879:159:37=1", [](Controller& c, std::string& note) {
        write_word(c, 3, 2879, 159, 0);
        uint64_t bad = read_word(c, 3, 2879, 159);
        note = "zero written, " + hex(bad) + " read";
        return bad == 1ull << 37;
    });

    fault_check(results, "sdram_fault_bank_dead", "bank3=0", [](Controller& c, std::string& note) {
        write_word(c, 3, 100, 7, pattern(11));
        write_word(c, 2, 100, 7, pattern(12));
        uint64_t dead = read_word(c, 3, 100, 7), live = read_word(c, 2, 100, 7);
        note = "bank 3 reads " + hex(dead) + ", bank 2 " + hex(live);
        return dead == 0 && live == pattern(12);
    });

    // fault names
    {
        const char* good[] = {"dq0=0", "dq63=1", "dq5+dq9", "a11=0", "a8+a9", "ba1=1", "dqm0=1", "cell:3:2879:159:37=0",
                              "bank3=0"};
        const char* bad[] = {"dq64=0", "a3+a3", "ba0+ba1", "dqm0+dqm1", "a12=1", "cell:4:0:0:0=0", "dq3=2", "dq3=0x",
                             "xyz", "dq5+a9", "bank4=0", "bank3=1x"};
        std::string wrong;
        for (const char* text : good) {
            BoardFault fault;
            if (!parse_fault(text, fault) || fault_name(fault) != text)
                wrong += std::string(" ") + text;
        }
        int refused = 0;
        for (const char* text : bad) {
            BoardFault fault;
            refused += !parse_fault(text, fault);
        }
        results.check("sdram_fault_names", wrong.empty(), "9 names read back" + (wrong.empty() ? "" : ", wrong:" + wrong));
        results.check("sdram_fault_names-negative", refused == 12, std::to_string(refused) + " of 12 bad names refused");
    }

    std::printf("%s\n", results.failed() ? "sdram model self-test failed" : "sdram model self-test passed");
    return 0;
}
