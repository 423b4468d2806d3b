// CSI-2 port unit test

#include <algorithm>
#include <array>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <set>
#include <string>
#include <vector>

#include "Vunit_csi_port_top.h"
#include "csi2_packet.h"
#include "csi2_receiver.h"
#include "ks_balance.h"
#include "result_file.h"
#include "verilated.h"

namespace {

const uint64_t kEclkHalfPs = 1684;
const uint64_t kBytePs = 8 * kEclkHalfPs;
const int kLinePeriod = 3300;
const int kFrameLines = 4;
const int kFrameSlot = 6;  // line periods from one frame start to the next
const int kTagBits = 38;
const int kEmbeddedWords = 5;

struct Tag {
    bool has_line = false, frame_start = false, frame_end = false, flag_start = false, flag_end = false;
    bool has_embedded = false;
    uint8_t reason = 0;
    uint16_t number = 0;
    uint16_t stamp = 0;

    uint64_t pack() const {
        return uint64_t(stamp & 0x7FF) << 27 | uint64_t(has_embedded) << 26 | uint64_t(has_line) << 25 |
               uint64_t(frame_start) << 24 | uint64_t(frame_end) << 23 | uint64_t(flag_start) << 22 |
               uint64_t(flag_end) << 21 | uint64_t(reason & 0x1F) << 16 | number;
    }
};

uint32_t line_word(int channel, uint16_t number, int line, int word) {
    uint32_t x = uint32_t(channel) * 0x01000193u ^ uint32_t(number) * 0x9E3779B1u ^ uint32_t(line) * 0x85EBCA77u ^
                 uint32_t(word) * 0xC2B2AE3Du;
    x ^= x >> 15;
    x *= 0x2C1B3C6Du;
    x ^= x >> 12;
    return x;
}

// Snapshot words of a frame start entry, byte 0 in bits 7:0 of word 0
uint32_t embedded_word(int channel, uint16_t number, int word) {
    return line_word(channel, number, 1000 + word, 7) ^ (word == 0 ? 0x02u : 0u);
}

// Words the line SRAM shows for an entry: the snapshot first on a frame start that carries it
uint32_t entry_word(int channel, const Tag& tag, int line, int index) {
    int words = tag.has_embedded ? kEmbeddedWords + 640 : 640;
    index = std::min(index, words - 1);
    if (tag.has_embedded) {
        if (index < kEmbeddedWords)
            return embedded_word(channel, tag.number, index);
        index -= kEmbeddedWords;
    }
    return line_word(channel, tag.number, line, index);
}

struct Entry {
    Tag tag;
    int line = 0;
    uint64_t available = 0;  // byte cycle from which the line SRAM may release it

    // decision of the reference scheduler, taken when the entry is first shown
    bool decided = false;
    bool send = false;
    bool ambiguous = false;
    int port = -1;
    uint64_t drops = 0;  // link drops of the port when shown
};

// Expected packet of one virtual channel
struct Expected {
    uint8_t data_type;
    uint16_t field;
    std::vector<uint8_t> payload;
    uint64_t cycle;  // byte cycle at entry_done
    uint16_t frame;
    bool optional = false;  // entry cut by a byte reset
};

std::string describe(uint8_t type, uint16_t field) {
    char text[40];
    std::snprintf(text, sizeof text, "type 0x%02x field %u", type, field);
    return text;
}

struct Config {
    std::array<bool, 2> port_enable{{false, false}};
    std::array<bool, 2> port_down{{false, false}};
    std::array<int, 4> map{{0, 0, 1, 1}};
    std::array<bool, 4> enable{{true, true, true, true}};
    uint8_t vc_map = 0xE4, vc_map_failover = 0xE4;
    uint16_t t_init = 10000;
    uint8_t lpx = 5, hs_prepare = 5, hs_zero = 11, hs_trail = 7, hs_exit = 10;
    uint8_t clk_prepare = 5, clk_zero = 23, clk_pre = 4, clk_post = 14, clk_trail = 6;
};

struct Received {
    ks::Packet packet;
    uint64_t time;
    int port;
};

class Bench {
  public:
    explicit Bench(std::string result) : results_(std::move(result)) {
        context_.reset(new VerilatedContext);
        context_->randReset(0);
        top_.reset(new Vunit_csi_port_top(context_.get()));
        receivers_[0].reset(new ks::Csi2Receiver("port A"));
        receivers_[1].reset(new ks::Csi2Receiver("port B"));
        for (int p = 0; p < 2; ++p)
            receivers_[p]->on_packet = [this, p](const ks::Packet& packet, uint64_t time) {
                received[packet.virtual_channel].push_back({packet, time, p});
            };
        for (int p = 0; p < 2; ++p)
            receivers_[p]->embedded_expected = [this](int, uint16_t number) {
                return !(embedded_off_every && number % embedded_off_every == 0);
            };
        top_->rst_byte = 1;
        top_->rst_sclk_a = 1;
        top_->rst_sclk_b = 1;
        top_->divider_reset = 1;
        apply_config();
    }

    Config config;
    std::array<std::vector<Received>, 4> received;
    std::array<std::vector<Expected>, 4> expected;
    std::array<std::deque<Entry>, 4> queue;
    std::array<uint64_t, 4> skipped{}, done{};
    std::array<uint64_t, 2> underruns{}, overflows{}, underflows{};
    std::array<int, 4> sending{{-1, -1, -1, -1}};  // port of the frame being sent, -1 dropped
    std::array<uint64_t, 4> frame_drops{};          // link drops of that port at the frame start
    std::array<bool, 4> frame_ambiguous{};
    std::array<uint64_t, 2> link_drops{};
    std::array<bool, 2> link_running{};
    std::array<uint64_t, 2> link_change{};  // byte cycle of the last change of port_running
    std::array<uint64_t, 2> enable_time{};
    std::array<int, 4> words_taken{};  // words of the head entry taken by the scheduler
    std::array<bool, 4> head_embedded{};
    int embedded_off_every = 0;  // frames whose number is a multiple of this carry no snapshot
    std::map<uint16_t, uint16_t> stamps;  // stamp of a frame by number, in place of the byte cycle's

    // The system model's balance, fed every decimated frame start and every
    // open-VC drop, against the scheduler's answers (vc_drop only)
    std::unique_ptr<ks::sys::Balance> balance_model, balance_planted;
    int balance_decisions = 0, balance_mismatches = 0, planted_mismatches = 0;
    std::string first_balance_mismatch;
    bool ready_in_reset = false;
    bool ready_not_running = false;
    uint64_t link_dropped = 0;  // entries the reference drops because their link went down
    std::vector<std::pair<int, uint16_t>> cut_frames;
    uint64_t flipped_at = 0;
    int flip_lane_bit = -1;  // port A data lane whose HS level is inverted for one clock edge in a line burst
    bool first_cycle_pending = false;
    int first_cycle_valid = -1;

    ks::ResultFile& results() { return results_; }
    bool lp11_b() const { return top_->lp_p_b == 0x1F && top_->lp_n_b == 0x1F; }
    bool all_lp11() const {
        return top_->lp_p_a == 0x1F && top_->lp_n_a == 0x1F && top_->lp_p_b == 0x1F && top_->lp_n_b == 0x1F;
    }
    ks::Csi2Receiver& receiver(int port) { return *receivers_[port]; }
    uint64_t now() const { return now_; }
    uint64_t byte_cycle() const { return byte_cycles_; }

    // Reference of the virtual channel rules, taken in the cycle in which
    // the scheduler takes each frame start entry (VC scenarios only)
    struct VcFrame {
        int channel = 0;
        uint16_t number = 0;
        int port = -1;
        int vc = 0;
        bool sent = false;
        bool vc_drop = false;
        bool ambiguous = false;  // a close or another start on its VC within two cycles
        uint64_t decided = 0;
        uint64_t shown = 0;
    };
    bool vc_reference = false;
    std::vector<VcFrame> vc_frames;
    std::array<std::array<int, 4>, 2> vc_open{{{{-1, -1, -1, -1}}, {{-1, -1, -1, -1}}}};
    std::array<std::array<uint64_t, 4>, 2> vc_changed{};
    std::array<std::vector<uint64_t>, 4> vc_drop_pulses, sent_pulses, dropped_pulses;
    std::array<uint64_t, 4> start_shown{};
    std::array<bool, 2> vc_link{};
    std::function<void()> each_cycle;  // runs at every byte cycle before the entries are shown

    // Extra receivers that attach to port B at a given time
    std::vector<std::pair<uint64_t, std::unique_ptr<ks::Csi2Receiver>>> late_b;

    void apply_config() {
        top_->cfg_valid = 1;
        top_->cfg_ch_enable = config.enable[0] | config.enable[1] << 1 | config.enable[2] << 2 | config.enable[3] << 3;
        top_->cfg_port_enable = config.port_enable[0] | config.port_enable[1] << 1;
        top_->cfg_port_map = (config.map[0] & 1) | (config.map[1] & 1) << 1 | (config.map[2] & 1) << 2 |
                             (config.map[3] & 1) << 3;
        top_->cfg_port_down = config.port_down[0] | config.port_down[1] << 1;
        top_->cfg_vc_map = config.vc_map;
        top_->cfg_vc_map_failover = config.vc_map_failover;
        top_->cfg_t_init = config.t_init;
        top_->cfg_t_lpx = config.lpx;
        top_->cfg_t_hs_prepare = config.hs_prepare;
        top_->cfg_t_hs_zero = config.hs_zero;
        top_->cfg_t_hs_trail = config.hs_trail;
        top_->cfg_t_hs_exit = config.hs_exit;
        top_->cfg_t_clk_prepare = config.clk_prepare;
        top_->cfg_t_clk_zero = config.clk_zero;
        top_->cfg_t_clk_pre = config.clk_pre;
        top_->cfg_t_clk_post = config.clk_post;
        top_->cfg_t_clk_trail = config.clk_trail;
    }

    void run_cycles(uint64_t cycles) {
        uint64_t end = byte_cycles_ + cycles;
        while (byte_cycles_ < end)
            step();
    }

    void run_until(const std::function<bool()>& done, uint64_t limit) {
        uint64_t end = byte_cycles_ + limit;
        while (byte_cycles_ < end && !done())
            step();
    }

    void release_resets() { release_pending_ = true; }
    void reset_byte(int cycles, bool watch_first_cycle) {
        for (int c = 0; c < 4; ++c)
            if (!queue[c].empty() && queue[c].front().decided)
                finish_entry(c, queue[c].front(), true);
        byte_reset_cycles_ = cycles;
        top_->rst_byte = 1;
        first_cycle_pending = watch_first_cycle;
        byte_resets.push_back({now_, 0});
    }
    void reset_sclk_a(int cycles) {
        sclk_reset_cycles_ = cycles;
        sclk_reset_request_ = true;
        sclk_resets.push_back({now_, 0});
    }
    std::vector<std::pair<uint64_t, uint64_t>> byte_resets, sclk_resets;  // ps, start and end

    // Channel c produces a frame of kFrameLines lines with the given flags from byte cycle `at`
    void add_frame(int c, uint16_t number, uint64_t at, uint8_t start_reason, uint8_t end_reason, bool bare_end) {
        for (int line = 0; line < kFrameLines; ++line) {
            Entry entry;
            entry.tag.has_line = true;
            entry.tag.number = number;
            entry.tag.frame_start = line == 0;
            entry.tag.has_embedded = line == 0 && !(embedded_off_every && number % embedded_off_every == 0);
            entry.tag.stamp = line == 0 ? uint16_t((at / kLinePeriod) % 1500) : 0;
            if (line == 0 && stamps.count(number))
                entry.tag.stamp = stamps[number];
            entry.tag.flag_start = line == 0 && start_reason;
            entry.tag.frame_end = line == kFrameLines - 1 && !bare_end;
            entry.tag.flag_end = line == kFrameLines - 1 && end_reason && !bare_end;
            entry.tag.reason = line == 0 ? start_reason : line == kFrameLines - 1 && !bare_end ? end_reason : 0;
            entry.line = line;
            entry.available = at + uint64_t(line) * kLinePeriod;
            queue[c].push_back(entry);
        }
        if (bare_end) {
            Entry entry;
            entry.tag.frame_end = true;
            entry.tag.flag_end = end_reason != 0;
            entry.tag.reason = end_reason;
            entry.tag.number = number;
            entry.available = at + uint64_t(kFrameLines - 1) * kLinePeriod + 10;
            queue[c].push_back(entry);
        }
    }

  private:
    void step();
    void vc_step();
    void byte_before_edge();
    void byte_after_edge();
    void observe_pins();
    void finish_entry(int c, const Entry& entry, bool optional = false);
    void decide(int c, Entry& entry);

    ks::ResultFile results_;
    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vunit_csi_port_top> top_;
    std::array<std::unique_ptr<ks::Csi2Receiver>, 2> receivers_;
    std::array<ks::DphyPins, 2> last_pins_{};
    uint64_t hs_since_ = 0;
    std::array<bool, 2> seen_{};

    uint64_t now_ = 0;
    uint64_t eclk_a_next_ = kEclkHalfPs, eclk_b_next_ = kEclkHalfPs + 700, byte_next_ = kEclkHalfPs + 5;
    bool byte_level_ = false;
    uint64_t byte_cycles_ = 0;
    bool release_pending_ = false;
    int release_count_ = 0;
    int byte_reset_cycles_ = 0;
    int sclk_reset_cycles_ = 0;
    bool sclk_reset_request_ = false;
    bool sclk_a_level_ = false;

    // line SRAM stand-in
    std::array<int, 4> word_index_{};
    std::array<int, 4> ignore_{};
    std::array<bool, 4> dropping_{};  // after a byte reset, until a line with frame_start
};

void Bench::step() {
    uint64_t next = std::min({eclk_a_next_, eclk_b_next_, byte_next_});
    if (top_->eventsPending())
        next = std::min<uint64_t>(next, top_->nextTimeSlot());
    now_ = next;
    context_->time(now_);

    bool byte_rise = false;
    if (now_ == byte_next_) {
        if (!byte_level_)
            byte_before_edge();
        byte_level_ = !byte_level_;
        top_->clk_byte = byte_level_;
        byte_rise = byte_level_;
        byte_next_ += kBytePs / 2;
    }
    if (now_ == eclk_a_next_) {
        top_->eclk_a = !top_->eclk_a;
        eclk_a_next_ += kEclkHalfPs;
    }
    if (now_ == eclk_b_next_) {
        top_->eclk_b = !top_->eclk_b;
        eclk_b_next_ += kEclkHalfPs;
    }
    top_->eval();

    // sclk reset changes right after an sclk edge
    bool sclk = top_->sclk_a;
    if (sclk && !sclk_a_level_) {
        if (sclk_reset_request_) {
            sclk_reset_request_ = false;
            top_->rst_sclk_a = 1;
            ready_in_reset = false;
        } else if (sclk_reset_cycles_ > 0 && top_->rst_sclk_a) {
            if (--sclk_reset_cycles_ == 0) {
                top_->rst_sclk_a = 0;
                sclk_resets.back().second = now_;
            }
        } else if (release_count_ > 20) {
            top_->rst_sclk_a = 0;
        }
        top_->eval();
    }
    sclk_a_level_ = sclk;
    if (top_->sclk_b && release_count_ > 20 && top_->rst_sclk_b) {
        top_->rst_sclk_b = 0;
        top_->eval();
    }

    if (byte_rise) {
        ++byte_cycles_;
        byte_after_edge();
        top_->eval();
    }
    observe_pins();
}

ks::DphyPins port_pins(uint8_t hs, uint8_t lp_p, uint8_t lp_n) {
    ks::DphyPins pins;
    pins.clock_hs = (hs >> 4) & 1;
    for (int lane = 0; lane < 4; ++lane)
        pins.data_hs[lane] = (hs >> lane) & 1;
    pins.lp_p[0] = (lp_p >> 4) & 1;
    pins.lp_n[0] = (lp_n >> 4) & 1;
    for (int lane = 0; lane < 4; ++lane) {
        pins.lp_p[lane + 1] = (lp_p >> lane) & 1;
        pins.lp_n[lane + 1] = (lp_n >> lane) & 1;
    }
    return pins;
}

bool same(const ks::DphyPins& a, const ks::DphyPins& b) {
    return a.clock_hs == b.clock_hs && a.data_hs == b.data_hs && a.lp_p == b.lp_p && a.lp_n == b.lp_n;
}

// The LP output registers have no reset and power up at 0 in simulation, so
// the receivers attach after the first sclk edges, while the ports are still in reset.
void Bench::observe_pins() {
    if (now_ < 100000)
        return;
    std::array<ks::DphyPins, 2> pins = {port_pins(top_->hs_a, top_->lp_p_a, top_->lp_n_a),
                                        port_pins(top_->hs_b, top_->lp_p_b, top_->lp_n_b)};
    // planted fault: one inverted data bit in the middle of a line burst
    bool lp00 = !pins[0].lp_p[1] && !pins[0].lp_n[1];
    if (!lp00)
        hs_since_ = 0;
    else if (hs_since_ == 0)
        hs_since_ = now_;
    if (flip_lane_bit >= 0 && lp00 && now_ - hs_since_ > 2000000 && pins[0].clock_hs != last_pins_[0].clock_hs) {
        pins[0].data_hs[flip_lane_bit] = !pins[0].data_hs[flip_lane_bit];
        flip_lane_bit = -1;
        flipped_at = now_;
    }
    for (int p = 0; p < 2; ++p) {
        if (seen_[p] && same(pins[p], last_pins_[p]))
            continue;
        seen_[p] = true;
        last_pins_[p] = pins[p];
        receivers_[p]->observe(now_, pins[p]);
        if (p == 1)
            for (auto& late : late_b)
                if (now_ >= late.first)
                    late.second->observe(now_, pins[p]);
    }
    // a late receiver starts with the lines as they stand when it attaches
    for (auto& late : late_b)
        if (now_ >= late.first && late.second->bursts() == 0 && late.second->clock_starts() == 0 &&
            !late.second->errors().size())
            late.second->observe(now_, pins[1]);
}

// The rules of the interface chapter, *Virtual channels*: a frame takes its
// port and virtual channel from the settings of the cycle in which its start
// entry is taken, and is dropped whole if another channel's frame holds that
// virtual channel open on that port. A virtual channel closes at the frame's
// end entry or when the port's link goes down.
void Bench::vc_step() {
    uint64_t cycle = byte_cycles_;
    for (int c = 0; c < 4; ++c) {
        if ((top_->status_vc_dropped >> c) & 1)
            vc_drop_pulses[c].push_back(cycle);
        if ((top_->status_frame_sent >> c) & 1)
            sent_pulses[c].push_back(cycle);
        if ((top_->status_frame_dropped >> c) & 1)
            dropped_pulses[c].push_back(cycle);
    }

    // close the virtual channels of a port whose link went down
    for (int p = 0; p < 2; ++p) {
        bool up = config.port_enable[p] && ((top_->port_running >> p) & 1);
        if (vc_link[p] && !up)
            for (int v = 0; v < 4; ++v)
                if (vc_open[p][v] >= 0) {
                    vc_open[p][v] = -1;
                    vc_changed[p][v] = cycle;
                }
        vc_link[p] = up;
    }

    // close at a frame end entry done in the cycle just ended
    for (int c = 0; c < 4; ++c)
        if (((top_->entry_done >> c) & 1) && !queue[c].empty() && queue[c].front().tag.frame_end)
            for (int p = 0; p < 2; ++p)
                for (int v = 0; v < 4; ++v)
                    if (vc_open[p][v] == c) {
                        vc_open[p][v] = -1;
                        vc_changed[p][v] = cycle;
                    }

    // frame start entries taken in this cycle, lowest channel first
    int port_of[4];
    bool usable[4];
    for (int c = 0; c < 4; ++c) {
        usable[c] = !(config.port_down[0] && config.port_down[1]);
        port_of[c] = config.port_down[0] != config.port_down[1] ? (config.port_down[0] ? 1 : 0) : config.map[c];
    }
    uint8_t map = config.port_down[0] || config.port_down[1] ? config.vc_map_failover : config.vc_map;
    for (int c = 0; c < 4; ++c) {
        if (!((top_->sched_decide >> c) & 1) || queue[c].empty())
            continue;
        int port = port_of[c];
        int load = 0;
        for (int other = 0; other < 4; ++other)
            load += config.enable[other] && usable[other] && port_of[other] == port;
        bool balance = load <= 2 || ((top_->sched_balance_send >> c) & 1);
        if (balance_model && load > 2) {
            unsigned decimating = 0;
            for (int other = 0; other < 4; ++other)
                decimating |= unsigned(config.enable[other] && usable[other] && port_of[other] == port) << other;
            bool shared = false;
            for (int other = 0; other < 4; ++other)
                shared |= other != c && ((decimating >> other) & 1) && ((map >> (2 * other)) & 3) == ((map >> (2 * c)) & 3);
            uint16_t stamp = queue[c].front().tag.stamp;
            bool wanted = balance_model->wanted(c, stamp, decimating, shared);
            balance_model->record(c, stamp, wanted);
            bool planted = balance_planted->wanted(c, stamp, decimating, shared);
            balance_planted->record(c, stamp, planted);
            planted_mismatches += planted != balance;
            ++balance_decisions;
            if (wanted != balance && !balance_mismatches++)
                first_balance_mismatch = "frame " + std::to_string(queue[c].front().tag.number) + " at stamp " +
                                         std::to_string(stamp) + ": model " + (wanted ? "sends" : "skips") +
                                         ", scheduler " + (balance ? "sends" : "skips");
        }
        VcFrame frame;
        frame.channel = c;
        frame.number = queue[c].front().tag.number;
        frame.port = port;
        frame.vc = (map >> (2 * c)) & 3;
        frame.decided = cycle;
        frame.shown = start_shown[c];
        bool would_send = usable[c] && vc_link[port] && balance;
        int holder = vc_open[port][frame.vc];
        frame.ambiguous = cycle <= vc_changed[port][frame.vc] + 2;
        frame.vc_drop = would_send && holder >= 0 && holder != c;
        frame.sent = would_send && !frame.vc_drop;
        if (balance_model && frame.vc_drop && load > 2) {
            balance_model->vc_dropped(c);
            balance_planted->vc_dropped(c);
        }

        // The order of two start entries taken in one cycle on one VC is not
        // specified, so either frame may be the one sent.
        if (frame.vc_drop && vc_changed[port][frame.vc] == cycle) {
            for (auto it = vc_frames.rbegin(); it != vc_frames.rend(); ++it)
                if (it->channel == holder) {
                    it->ambiguous = true;
                    break;
                }
        }
        if (frame.sent) {
            vc_open[port][frame.vc] = c;
            vc_changed[port][frame.vc] = cycle;
        }
        vc_frames.push_back(frame);
    }
}

// Handshakes of the byte cycle that ends at this edge
void Bench::byte_before_edge() {
    top_->eval();
    if (top_->rst_byte) {
        for (int p = 0; p < 2; ++p) {
            link_drops[p] += link_running[p];
            link_running[p] = false;
        }
        return;
    }
    for (int p = 0; p < 2; ++p) {
        bool running = (top_->port_running >> p) & 1;
        if (running != link_running[p]) {
            link_drops[p] += !running;
            link_running[p] = running;
            link_change[p] = byte_cycles_;
        }
        underruns[p] += (top_->status_underrun >> p) & 1;
        overflows[p] += (top_->status_overflow >> p) & 1;
        if (top_->rst_sclk_a && p == 0 && ((top_->pkt_ready >> p) & 1))
            ready_in_reset = true;
        if (((top_->pkt_ready >> p) & 1) && !((top_->port_running >> p) & 1))
            ready_not_running = true;
    }
    if (vc_reference)
        vc_step();
    for (int c = 0; c < 4; ++c) {
        if (((top_->word_ready >> c) & 1))
            ++word_index_[c];
        skipped[c] += (top_->status_skipped >> c) & 1;
        if ((top_->entry_done >> c) & 1) {
            if (!queue[c].empty()) {
                finish_entry(c, queue[c].front());
                queue[c].pop_front();
            }
            word_index_[c] = 0;
            ignore_[c] = 1;
            ++done[c];
        }
    }
}

// Reference scheduler: what the receivers must see for an entry the port side finished
// Reference scheduler. A frame start decides on the port, the load, the odd
// frame number of a decimated channel and the link, and every later entry of
// the frame is dropped once that port's link has gone down since.
void Bench::decide(int c, Entry& entry) {
    entry.decided = true;
    const Tag& tag = entry.tag;
    if (tag.frame_start) {
        int port = -1;
        if (config.port_down[0] != config.port_down[1])
            port = config.port_down[0] ? 1 : 0;
        else if (!config.port_down[0])
            port = config.map[c];
        int load = 0;
        for (int other = 0; other < 4; ++other) {
            int other_port = config.port_down[0] != config.port_down[1] ? port
                             : config.port_down[0]                     ? -1
                                                                       : config.map[other];
            load += config.enable[other] && other_port == port && port >= 0;
        }
        bool running = port >= 0 && link_running[port];
        entry.ambiguous = port >= 0 && byte_cycles_ < link_change[port] + 4;
        entry.send = config.enable[c] && port >= 0 && config.port_enable[port] && running &&
                     (load <= 2 || tag.number % 2 == 1);
        link_dropped += config.enable[c] && port >= 0 && config.port_enable[port] && !running;
        entry.port = port;
        entry.drops = port >= 0 ? link_drops[port] : 0;
        sending[c] = entry.send ? port : -1;
        frame_drops[c] = entry.drops;
        frame_ambiguous[c] = entry.ambiguous;
    } else {
        int port = sending[c];
        entry.port = port;
        entry.send = port >= 0 && link_drops[port] == frame_drops[c];
        entry.ambiguous = frame_ambiguous[c];
        entry.drops = port >= 0 ? link_drops[port] : 0;
        if (port >= 0 && !entry.send) {
            sending[c] = -1;
            ++link_dropped;
            cut_frames.push_back({c, tag.number});
        }
    }
    if (tag.frame_end)
        sending[c] = -1;
}

void Bench::finish_entry(int c, const Entry& entry, bool optional) {
    const Tag& tag = entry.tag;
    if (!entry.decided || !entry.send)
        return;
    // an entry whose link dropped while it was sent is partly on the lanes
    if (link_drops[entry.port] != entry.drops || entry.ambiguous)
        optional = true;
    auto add = [&](uint8_t type, uint16_t field, std::vector<uint8_t> payload) {
        expected[c].push_back({type, field, std::move(payload), byte_cycles_, tag.number, optional});
    };
    if (tag.frame_start)
        add(0x00, tag.number, {});
    if (tag.frame_start && tag.flag_start)
        add(0x08, tag.reason, {});
    if (tag.has_embedded) {
        std::vector<uint8_t> payload(4 * kEmbeddedWords);
        for (int w = 0; w < kEmbeddedWords; ++w)
            for (int b = 0; b < 4; ++b)
                payload[4 * w + b] = uint8_t(embedded_word(c, tag.number, w) >> (8 * b));
        add(0x12, uint16_t(payload.size()), payload);
    }
    if (tag.has_line) {
        std::vector<uint8_t> payload(2560);
        for (int w = 0; w < 640; ++w) {
            uint32_t word = line_word(c, tag.number, entry.line, w);
            for (int b = 0; b < 4; ++b)
                payload[4 * w + b] = uint8_t(word >> (8 * b));
        }
        add(0x1E, 2560, payload);
    }
    if (tag.frame_end && tag.flag_end)
        add(0x08, tag.reason, {});
    if (tag.frame_end)
        add(0x01, tag.number, {});
}

void Bench::byte_after_edge() {
    // reset sequencing
    if (release_pending_) {
        if (++release_count_ > 20) {
            top_->rst_byte = 0;
            top_->divider_reset = 0;
            release_pending_ = false;
        }
        if (release_count_ == 2)
            top_->divider_reset = 0;
    }
    bool was_reset = top_->rst_byte;
    if (byte_reset_cycles_ > 0 && --byte_reset_cycles_ == 0) {
        top_->rst_byte = 0;
        byte_resets.back().second = now_;
    }
    if (top_->rst_byte) {
        // the line SRAM's byte side is reset too: drop until a frame start
        for (int c = 0; c < 4; ++c) {
            dropping_[c] = true;
            word_index_[c] = 0;
            sending[c] = -1;
        }
        top_->entry_valid = 0;
        top_->word_valid = 0;
        return;
    }

    if (each_cycle)
        each_cycle();

    uint64_t tags[4] = {};
    uint32_t valid = 0, words = 0;
    uint32_t* word_data = reinterpret_cast<uint32_t*>(&top_->word_data);
    for (int c = 0; c < 4; ++c) {
        while (dropping_[c] && !queue[c].empty() &&
               !(queue[c].front().tag.has_line && queue[c].front().tag.frame_start))
            queue[c].pop_front();
        if (dropping_[c] && !queue[c].empty())
            dropping_[c] = false;
        if (ignore_[c] > 0) {
            --ignore_[c];
            continue;
        }
        if (queue[c].empty() || queue[c].front().available > byte_cycles_ || dropping_[c])
            continue;
        Entry& head = queue[c].front();
        if (!head.decided) {
            decide(c, head);
            start_shown[c] = byte_cycles_;
        }
        valid |= 1u << c;
        tags[c] = head.tag.pack();
        head_embedded[c] = head.tag.has_embedded;
        words_taken[c] = word_index_[c];
        if (head.tag.has_line) {
            words |= 1u << c;
            word_data[c] = entry_word(c, head.tag, head.line, word_index_[c]);
        }
    }
    top_->entry_valid = valid;
    top_->word_valid = words;
    uint32_t* entry_tag = reinterpret_cast<uint32_t*>(&top_->entry_tag);
    std::fill(entry_tag, entry_tag + (4 * kTagBits + 31) / 32, 0u);
    for (int c = 0; c < 4; ++c)
        for (int bit = 0; bit < kTagBits; ++bit)
            if ((tags[c] >> bit) & 1) {
                int index = kTagBits * c + bit;
                entry_tag[index / 32] |= 1u << (index % 32);
            }
    if (was_reset && first_cycle_pending) {
        first_cycle_pending = false;
        first_cycle_valid = int(valid);
    }
}

// ---------------------------------------------------------------------------
// Comparison per virtual channel

struct Compare {
    int matched = 0, lost = 0;
    std::vector<std::string> errors;
};

// Received packets must be the expected ones in order. Inside a reset window
// packets may be missing; `horizon` excuses expected packets still in flight.
Compare compare(const std::vector<Received>& got, const std::vector<Expected>& want,
                const std::vector<std::pair<uint64_t, uint64_t>>& windows, uint64_t horizon_cycle) {
    Compare result;
    size_t j = 0;
    auto in_window = [&](uint64_t time) {
        for (auto& window : windows)
            if (time + 400000000ull >= window.first && (window.second == 0 || time <= window.second + 400000000ull))
                return true;
        return false;
    };
    for (size_t i = 0; i < want.size(); ++i) {
        const Expected& w = want[i];
        if (j < got.size()) {
            const ks::Packet& g = got[j].packet;
            bool equal = g.data_type == w.data_type && g.word_count == w.field && g.payload == w.payload;
            if (equal) {
                ++result.matched;
                ++j;
                continue;
            }
            if (w.optional)
                continue;
            if (in_window(got[j].time)) {
                ++result.lost;
                continue;
            }
            result.errors.push_back("received " + describe(g.data_type, g.word_count) + " of frame, expected " +
                                    describe(w.data_type, w.field) + " of frame " + std::to_string(w.frame));
            return result;
        }
        if (w.optional)
            continue;
        if (w.cycle < horizon_cycle)
            result.errors.push_back("missing " + describe(w.data_type, w.field) + " of frame " +
                                    std::to_string(w.frame));
        break;
    }
    for (; j < got.size(); ++j)
        result.errors.push_back("unexpected " + describe(got[j].packet.data_type, got[j].packet.word_count));
    return result;
}

std::string error_text(const ks::Csi2Receiver& receiver) {
    std::string text;
    for (auto& entry : receiver.errors())
        text += " " + entry.first + " " + std::to_string(entry.second);
    return text.empty() ? " none" : text;
}


// Frames of every channel, staggered so no two frame starts meet
void schedule(Bench& bench, int frames, uint64_t base, bool flags) {
    for (int c = 0; c < 4; ++c)
        for (int n = 1; n <= frames; ++n) {
            uint64_t at = base + uint64_t(c) * 700 + uint64_t(n - 1) * kFrameSlot * kLinePeriod;
            uint8_t start_reason = flags && n % 4 == 2 ? 0x01 : 0;
            uint8_t end_reason = flags && n % 4 == 3 ? 0x08 : flags && n % 4 == 0 ? 0x10 : 0;
            bench.add_frame(c, uint16_t(n), at, start_reason, end_reason, flags && n % 4 == 0);
        }
}

uint64_t last_available(Bench& bench) {
    uint64_t last = 0;
    for (auto& queue : bench.queue)
        for (auto& entry : queue)
            last = std::max(last, entry.available);
    return last;
}

void drain(Bench& bench) {
    uint64_t last = last_available(bench);
    bench.run_until([&] {
        if (bench.byte_cycle() < last)
            return false;
        for (auto& queue : bench.queue)
            if (!queue.empty())
                return false;
        return true;
    }, last + 40 * kLinePeriod);
    bench.run_cycles(3000);
}

// Per channel comparison and the receivers' counters
void packet_checks(Bench& bench, const std::string& name, bool windows_allowed,
                   const std::set<std::string>& excused_kinds = {}) {
    std::vector<std::pair<uint64_t, uint64_t>> windows;
    if (windows_allowed) {
        for (auto& window : bench.byte_resets)
            windows.push_back(window);
        for (auto& window : bench.sclk_resets)
            windows.push_back(window);
    }
    uint64_t horizon = bench.byte_cycle() > 2000 ? bench.byte_cycle() - 2000 : 0;
    int matched = 0, lost = 0;
    std::string first;
    for (int c = 0; c < 4; ++c) {
        Compare result = compare(bench.received[c], bench.expected[c], windows, horizon);
        matched += result.matched;
        lost += result.lost;
        if (first.empty() && !result.errors.empty())
            first = "virtual channel " + std::to_string(c) + ": " + result.errors[0];
    }
    bench.results().check(name + "-packets", first.empty() && matched > 0,
                          std::to_string(matched) + " packets of four virtual channels in order with their payloads" +
                              (windows_allowed ? ", " + std::to_string(lost) + " lost in reset windows" : "") +
                              (first.empty() ? "" : ", " + first));

    uint64_t receiver_errors = 0;
    std::string kinds;
    for (int p = 0; p < 2; ++p) {
        for (auto& entry : bench.receiver(p).errors()) {
            if (excused_kinds.count(entry.first))
                continue;
            receiver_errors += entry.second;
        }
        kinds += (p ? ", port B:" : "port A:") + error_text(bench.receiver(p));
        receiver_errors += bench.receiver(p).ecc_corrected();
    }
    bench.results().check(name + "-receiver-counters", receiver_errors == 0, kinds);
    uint64_t port_status = bench.underruns[0] + bench.underruns[1] + bench.overflows[0] + bench.overflows[1];
    bench.results().check(name + "-port-status", port_status == 0,
                          std::to_string(port_status) + " underrun or gearbox overflow pulses");
}

void start(Bench& bench) {
    bench.release_resets();
    bench.run_cycles(40);
}

// Four channels over two ports, flags, and port B enabled late
void scenario_traffic(Bench& bench) {
    start(bench);
    bool lp11 = true;
    for (int i = 0; i < 50; ++i) {
        bench.run_cycles(20);
        lp11 = lp11 && bench.all_lp11() && bench.receiver(0).bursts() == 0 && bench.receiver(1).bursts() == 0 &&
               bench.receiver(0).clock_starts() == 0 && bench.receiver(1).clock_starts() == 0;
    }
    uint64_t clock_b = 0, clock_late = 0;
    bench.receiver(1).on_clock_start = [&](uint64_t time) {
        if (!clock_b)
            clock_b = time;
    };
    bench.late_b.push_back({100000000ull, std::make_unique<ks::Csi2Receiver>("port B, late")});
    bench.late_b.back().second->on_clock_start = [&](uint64_t time) {
        if (!clock_late)
            clock_late = time;
    };
    uint64_t late_packets = 0;
    bench.late_b.back().second->on_packet = [&](const ks::Packet&, uint64_t) { ++late_packets; };

    bench.config.port_enable[0] = true;
    bench.apply_config();
    uint64_t enable_a = bench.now();
    schedule(bench, 6, 2000, true);
    bool lp11_b = true;
    while (bench.byte_cycle() < 15000) {
        bench.run_cycles(50);
        lp11_b = lp11_b && bench.lp11_b();
    }
    bool quiet_b = lp11_b && bench.receiver(1).clock_starts() == 0 && bench.receiver(1).bursts() == 0;
    bench.config.port_enable[1] = true;
    bench.apply_config();
    uint64_t enable_b = bench.now();
    bench.late_b.push_back({enable_b + 150000000ull, std::make_unique<ks::Csi2Receiver>("port B, after entry")});
    bool lp11_in_burst_seen = false;
    bench.run_until([&] {
        lp11_in_burst_seen = !bench.all_lp11();
        return lp11_in_burst_seen;
    }, 200000);
    drain(bench);

    bench.results().check("unit_csi_port-reset-lp11-negative", lp11_in_burst_seen,
                          "the LP-11 test applied while port A sends a line reports the lane out of LP-11");
    bench.results().check("unit_csi_port-reset-lp11", lp11 && quiet_b && enable_a > 0,
                          "all lanes of both ports LP-11 with no clock or burst from reset until each port enable");
    uint64_t b_packets = 0;
    for (int c = 0; c < 4; ++c)
        for (auto& packet : bench.received[c])
            b_packets += packet.port == 1 && packet.time >= 100000000ull;
    auto& late = *bench.late_b[0].second;
    bench.results().check("unit_csi_port-late-receiver",
                          clock_b > enable_b && clock_late > enable_b && late.clock_starts() == 1 &&
                              late.error_total() == 0 && late_packets == b_packets && late_packets > 0,
                          "a receiver attached at 100 us sees the clock entry " +
                              std::to_string((clock_late - enable_b) / 1000000) + " us after port B is enabled, " +
                              std::to_string(late_packets) + " packets, errors" + error_text(late));
    auto& after = *bench.late_b[1].second;
    bench.results().check("unit_csi_port-late-receiver-negative", after.clock_starts() == 0 && after.packets() == 0,
                          "a receiver attached after the clock entry is rejected: it sees no clock start and " +
                              std::to_string(after.packets()) + " packets");

    // generic short packets only where a frame is flagged
    uint64_t generic = 0, flagged = 0;
    for (int c = 0; c < 4; ++c) {
        for (auto& packet : bench.received[c])
            generic += packet.packet.data_type == 0x08;
        for (auto& packet : bench.expected[c])
            flagged += packet.data_type == 0x08;
    }
    bench.results().check("unit_csi_port-generic-short-negative", generic != flagged + 1,
                          "one more expected flag than received is rejected");
    bench.results().check("unit_csi_port-generic-short", generic == flagged && generic > 0,
                          std::to_string(generic) + " packets of type 0x08 received, " + std::to_string(flagged) +
                              " flags sent, data type counters" + error_text(bench.receiver(0)));
    packet_checks(bench, "unit_csi_port-traffic", false);
}

// Port A reported down: all four channels on port B at every other frame
void scenario_failover(Bench& bench) {
    start(bench);
    bench.config.port_enable = {{true, true}};
    bench.apply_config();
    schedule(bench, 8, 12000, false);
    bench.run_cycles(12000 + 2 * kFrameSlot * kLinePeriod + 2 * kLinePeriod + 350 - bench.byte_cycle());
    uint64_t down_at = bench.now();
    bench.config.port_down = {{true, false}};
    bench.apply_config();
    drain(bench);

    // frames 4 to 8 start after the switch; with four channels on port B a
    // channel sends its odd-numbered frames, which are 5 and 7
    int a_after = 0;
    std::array<int, 4> b_frames{};
    for (int c = 0; c < 4; ++c)
        for (auto& packet : bench.received[c]) {
            if (packet.packet.data_type != 0x00 || packet.time < down_at)
                continue;
            a_after += packet.port == 0;
            b_frames[c] += packet.port == 1;
        }
    int kept = 0;
    for (int n = 4; n <= 8; ++n)
        kept += (n - 1) % 2 == 0;
    std::string counts;
    bool half = a_after == 0;
    for (int c = 0; c < 4; ++c) {
        counts += (c ? " " : "") + std::to_string(b_frames[c]);
        half = half && b_frames[c] == kept;
    }
    bench.results().check("unit_csi_port-failover-rate", half,
                          std::to_string(a_after) + " frame starts on port A after it was reported down, frames on port B per channel " +
                              counts + ", " + std::to_string(kept) + " of the 5 made have odd numbers");

    // the decimation rule with even frame numbers must not match
    std::array<std::vector<Expected>, 4> wrong;
    for (int c = 0; c < 4; ++c) {
        // shift the kept frames by one
        for (auto& packet : bench.expected[c]) {
            Expected moved = packet;
            if (moved.frame > 2) {
                moved.frame = uint16_t(moved.frame + 1);
                if (moved.data_type == 0x00 || moved.data_type == 0x01)
                    moved.field = moved.frame;
            }
            wrong[c].push_back(moved);
        }
    }
    int mismatched = 0;
    for (int c = 0; c < 4; ++c)
        mismatched += !compare(bench.received[c], wrong[c], {}, bench.byte_cycle() - 2000).errors.empty();
    bench.results().check("unit_csi_port-failover-negative", mismatched == 4,
                          "even-numbered frames kept are rejected on " + std::to_string(mismatched) + " channels");
    packet_checks(bench, "unit_csi_port-failover", false);
}

// D-PHY counts rewritten while bursts are running
void scenario_dphy(Bench& bench) {
    start(bench);
    bench.config.port_enable = {{true, true}};
    bench.apply_config();
    schedule(bench, 5, 12000, true);
    const uint8_t sets[6][6] = {{6, 6, 14, 8, 12, 16}, {5, 5, 11, 7, 10, 14}, {6, 5, 13, 8, 11, 15},
                                {5, 6, 12, 7, 12, 14}, {6, 6, 11, 8, 10, 16}, {5, 5, 11, 7, 10, 14}};
    uint64_t last = last_available(bench);
    int rewrites = 0;
    for (int i = 0; bench.byte_cycle() < last; ++i) {
        bench.run_cycles(7013);
        const uint8_t* set = sets[i % 6];
        bench.config.lpx = set[0];
        bench.config.hs_prepare = set[1];
        bench.config.hs_zero = set[2];
        bench.config.hs_trail = set[3];
        bench.config.hs_exit = set[4];
        bench.config.clk_post = set[5];
        bench.apply_config();
        ++rewrites;
    }
    drain(bench);
    bench.results().check("unit_csi_port-dphy-rewrites", rewrites >= 6,
                          std::to_string(rewrites) + " rewrites of six counts during traffic");
    packet_checks(bench, "unit_csi_port-dphy", false);
}

// An sclk reset of port A and then a byte reset, each in the middle of a line
void scenario_resets(Bench& bench) {
    start(bench);
    bench.config.port_enable = {{true, true}};
    bench.apply_config();
    schedule(bench, 6, 12000, false);

    // sclk reset while port A sends a line of channel 0
    bench.run_until([&] { return bench.byte_cycle() > 12000 + kFrameSlot * kLinePeriod + kLinePeriod; }, 100000);
    bench.run_until([&] { return bench.receiver(0).bursts() > 0 && bench.done[0] > 5; }, 100000);
    uint64_t bursts = bench.receiver(0).bursts();
    bench.run_until([&] { return bench.receiver(0).bursts() > bursts; }, 20000);
    bench.run_cycles(500);
    std::printf("csi port: sclk reset of port A\n");
    bench.reset_sclk_a(8);
    bench.run_cycles(200);
    bool stopped = !bench.receiver(0).clock_running();

    // byte reset, ending just after channel 3 offers the start of its next frame
    uint64_t next_start = 12000 + 3 * 700 + 3 * kFrameSlot * kLinePeriod;
    bench.run_until([&] { return bench.byte_cycle() + 10 >= next_start; }, 200000);
    std::printf("csi port: byte reset\n");
    bench.reset_byte(12, true);
    drain(bench);

    // the first frame that port A starts after its link runs again is whole
    uint64_t sclk_end = bench.sclk_resets.empty() ? 0 : bench.sclk_resets[0].second;
    auto whole = [&](int c, uint16_t number) {
        int got = 0, want = 0;
        for (auto& packet : bench.received[c])
            got += (packet.packet.data_type == 0x00 || packet.packet.data_type == 0x01)
                       ? packet.packet.word_count == number
                       : 0;
        for (auto& packet : bench.expected[c])
            want += packet.frame == number && !packet.optional && (packet.data_type <= 0x01);
        return got == 2 && want == 2;
    };
    uint16_t after_sclk = 0;
    for (auto& packet : bench.received[0])
        if (packet.packet.data_type == 0x00 && packet.time > sclk_end) {
            after_sclk = packet.packet.word_count;
            break;
        }
    bench.results().check("unit_csi_port-sclk-reset",
                          stopped && !bench.ready_in_reset && bench.link_dropped > 0 && after_sclk &&
                              whole(0, after_sclk),
                          std::string("port A clock ") + (stopped ? "stopped" : "still running") +
                              " in the reset, no packet accepted in it, " + std::to_string(bench.link_dropped) +
                              " entries dropped while a link was down, frame " + std::to_string(after_sclk) +
                              " of channel 0 after it " + (whole(0, after_sclk) ? "whole" : "not whole"));
    bool cut_rejected = !bench.cut_frames.empty() && !whole(bench.cut_frames[0].first, bench.cut_frames[0].second);
    bench.results().check("unit_csi_port-sclk-reset-negative", cut_rejected,
                          "the same test on the frame cut by the reset reports it as not whole");
    bench.results().check("unit_csi_port-ready-while-starting", !bench.ready_not_running,
                          "pkt_ready never high while port_running is low");

    // channel 3's frame 4 is offered in the first cycle after the byte reset,
    // while both links are down, so it is dropped and frame 5 is whole
    int frame4 = 0;
    for (auto& packet : bench.received[3])
        frame4 += packet.packet.data_type == 0x00 && packet.packet.word_count == 4;
    bool shown = (bench.first_cycle_valid >> 3) & 1;
    bench.results().check("unit_csi_port-byte-reset-first-cycle", shown && frame4 == 0 && whole(3, 5),
                          std::string("channel 3 offered frame 4 in the first cycle after the byte reset, ") +
                              (frame4 ? "it was sent" : "it was dropped") + ", frame 5 " +
                              (whole(3, 5) ? "whole" : "not whole"));
    bench.results().check("unit_csi_port-byte-reset-first-cycle-negative", !whole(3, 4),
                          "the same test on the dropped frame 4 reports it as not whole");
    packet_checks(bench, "unit_csi_port-resets", false,
                  {"truncated", "lane_trail", "lane_length", "clock_stopped_in_burst", "timing_clk_post",
                   "timing_clk_trail", "timing_hs_trail", "no_sync", "clock_sequence", "data_sequence"});
}

// Faults in the packet order of every received frame: one snapshot packet
// exactly where the frame's start entry carries one, after the frame start
// and start generic packet and before the first line, with its own frame's words
struct Placement {
    int frames = 0, with = 0, faults = 0;
    std::string first;
};

Placement placement(const std::array<std::vector<Received>, 4>& received, const std::set<std::pair<int, int>>& without) {
    Placement result;
    for (int c = 0; c < 4; ++c) {
        const std::vector<Received>& packets = received[c];
        for (size_t i = 0; i < packets.size(); ++i) {
            if (packets[i].packet.data_type != 0x00)
                continue;
            uint16_t number = packets[i].packet.word_count;
            size_t k = i + 1;
            if (k < packets.size() && packets[k].packet.data_type == 0x08)
                ++k;
            bool wanted = !without.count({c, number});
            std::string fault;
            int seen = 0;
            for (size_t j = i + 1; j < packets.size() && packets[j].packet.data_type != 0x00; ++j)
                seen += packets[j].packet.data_type == 0x12;
            if (k >= packets.size() || packets[k].packet.data_type == 0x00) {
                continue;
            } else if (!wanted) {
                if (seen)
                    fault = std::to_string(seen) + " snapshot packets where none is sent";
            } else if (seen != 1 || packets[k].packet.data_type != 0x12) {
                fault = std::to_string(seen) + " snapshot packets, " +
                        describe(packets[k].packet.data_type, packets[k].packet.word_count) + " after the start";
            } else {
                std::vector<uint8_t> own(4 * kEmbeddedWords);
                for (int w = 0; w < kEmbeddedWords; ++w)
                    for (int b = 0; b < 4; ++b)
                        own[4 * w + b] = uint8_t(embedded_word(c, number, w) >> (8 * b));
                if (packets[k].packet.payload != own)
                    fault = "snapshot bytes of another frame";
            }
            ++result.frames;
            result.with += seen > 0;
            if (!fault.empty()) {
                if (result.first.empty())
                    result.first = ", first: virtual channel " + std::to_string(c) + " frame " +
                                   std::to_string(number) + " " + fault;
                ++result.faults;
            }
        }
    }
    return result;
}

// First frame start of a channel received after a time, 0 if none
uint16_t first_after(const Bench& bench, int c, uint64_t time) {
    for (auto& packet : bench.received[c])
        if (packet.packet.data_type == 0x00 && packet.time > time)
            return packet.packet.word_count;
    return 0;
}

// Data types of one received frame in order
std::vector<uint8_t> frame_types(const Bench& bench, int c, uint16_t number) {
    std::vector<uint8_t> types;
    bool inside = false;
    for (auto& packet : bench.received[c]) {
        if (packet.packet.data_type == 0x00)
            inside = packet.packet.word_count == number;
        if (inside)
            types.push_back(packet.packet.data_type);
    }
    return types;
}

// Data types the reference scheduler expects of one frame
std::vector<uint8_t> expected_types(const Bench& bench, int c, uint16_t number) {
    std::vector<uint8_t> types;
    for (auto& packet : bench.expected[c])
        if (packet.frame == number)
            types.push_back(packet.data_type);
    return types;
}

// Snapshot packets on most frames and off on every third, after flagged
// starts, and an sclk reset and a byte reset each in the middle of a
// snapshot burst
void scenario_embedded(Bench& bench) {
    start(bench);
    bench.config.port_enable = {{true, true}};
    bench.apply_config();
    bench.embedded_off_every = 3;
    schedule(bench, 8, 12000, true);
    std::set<std::pair<int, int>> without;
    for (int c = 0; c < 4; ++c)
        for (int n = 3; n <= 8; n += 3)
            without.insert({c, n});

    // sclk reset of port A while channel 0 sends the snapshot of frame 4
    auto in_snapshot = [&](int c, uint16_t number) {
        return bench.head_embedded[c] && bench.words_taken[c] == 2 && !bench.queue[c].empty() &&
               bench.queue[c].front().tag.number == number;
    };
    bench.run_until([&] { return in_snapshot(0, 4); }, 200000);
    bool sclk_hit = in_snapshot(0, 4);
    uint64_t sclk_at = bench.now();
    std::printf("csi port: sclk reset of port A in the snapshot of frame 4, %s\n", sclk_hit ? "hit" : "missed");
    bench.reset_sclk_a(8);

    // byte reset while channel 2 sends the snapshot of frame 7
    bench.run_until([&] { return in_snapshot(2, 7); }, 400000);
    bool byte_hit = in_snapshot(2, 7);
    uint64_t byte_at = bench.now();
    std::printf("csi port: byte reset in the snapshot of frame 7, %s\n", byte_hit ? "hit" : "missed");
    bench.reset_byte(12, false);
    drain(bench);

    // the next frame after each reset is whole with its own snapshot
    auto whole = [&](int c, uint16_t number) {
        std::vector<uint8_t> want = expected_types(bench, c, number);
        bool snapshot = std::count(want.begin(), want.end(), 0x12) == (number % 3 ? 1 : 0);
        return number && snapshot && frame_types(bench, c, number) == want;
    };
    uint16_t after_sclk = first_after(bench, 0, sclk_at);
    uint16_t after_byte = first_after(bench, 2, byte_at);
    std::vector<uint8_t> sclk_types = frame_types(bench, 0, after_sclk);
    std::vector<uint8_t> byte_types = frame_types(bench, 2, after_byte);
    bool sclk_whole = whole(0, after_sclk);
    bool byte_whole = whole(2, after_byte);
    bench.results().check("unit_csi_port-embedded-sclk-reset", sclk_hit && sclk_whole,
                          std::string("reset ") + (sclk_hit ? "inside" : "outside") + " the snapshot burst, frame " +
                              std::to_string(after_sclk) + " of channel 0 after it has " +
                              std::to_string(sclk_types.size()) + " packets" + (sclk_whole ? ", whole" : ", not whole"));
    bench.results().check("unit_csi_port-embedded-byte-reset", byte_hit && byte_whole,
                          std::string("reset ") + (byte_hit ? "inside" : "outside") + " the snapshot burst, frame " +
                              std::to_string(after_byte) + " of channel 2 after it has " +
                              std::to_string(byte_types.size()) + " packets" + (byte_whole ? ", whole" : ", not whole"));
    bench.results().check("unit_csi_port-embedded-reset-negative",
                          !whole(0, 4) && !whole(2, 7),
                          "the same test on the two frames the resets cut reports them as not whole");

    Placement placed = placement(bench.received, without);
    bench.results().check("unit_csi_port-embedded-place", placed.faults == 0 && placed.with >= 18,
                          std::to_string(placed.frames) + " frames, " + std::to_string(placed.with) +
                              " with a snapshot packet, " + std::to_string(placed.faults) + " out of order or with other bytes" +
                              placed.first);

    // plant a moved packet, another frame's bytes and a packet in a frame without one
    int rejected = 0;
    for (int plant = 0; plant < 3; ++plant) {
        std::array<std::vector<Received>, 4> copy = bench.received;
        std::vector<Received>& list = copy[1];
        for (size_t i = 0; i + 2 < list.size(); ++i) {
            if (list[i].packet.data_type != 0x12)
                continue;
            if (plant == 0)
                std::swap(list[i], list[i + 1]);
            else if (plant == 1)
                list[i].packet.payload[0] ^= 0x40;
            else
                without.insert({1, int(list[i - 1].packet.word_count)});
            break;
        }
        rejected += placement(copy, without).faults > 0;
    }
    bench.results().check("unit_csi_port-embedded-place-negative", rejected == 3,
                          std::to_string(rejected) + " of 3 planted faults rejected (packet after the line, other bytes, "
                                                     "packet in a frame without one)");
    packet_checks(bench, "unit_csi_port-embedded", false,
                  {"truncated", "lane_trail", "lane_length", "clock_stopped_in_burst", "timing_clk_post",
                   "timing_clk_trail", "timing_hs_trail", "no_sync", "clock_sequence", "data_sequence"});
}

// Receiver counters and port status of a scenario whose maps move channels
// between virtual channels
void packet_checks_vc(Bench& bench, const std::string& name) {
    uint64_t receiver_errors = 0;
    std::string kinds;
    for (int p = 0; p < 2; ++p) {
        for (auto& entry : bench.receiver(p).errors())
            receiver_errors += entry.second;
        kinds += (p ? ", port B:" : "port A:") + error_text(bench.receiver(p));
        receiver_errors += bench.receiver(p).ecc_corrected();
    }
    bench.results().check(name + "-receiver-counters", receiver_errors == 0, kinds);
    uint64_t port_status = bench.underruns[0] + bench.underruns[1] + bench.overflows[0] + bench.overflows[1];
    bench.results().check(name + "-port-status", port_status == 0,
                          std::to_string(port_status) + " underrun or gearbox overflow pulses");
}

// ---------------------------------------------------------------------------
// Virtual channel maps

// Frame numbers 100 (c + 1) + n keep every frame apart on a shared virtual channel
uint16_t vc_number(int c, int n) { return uint16_t(100 * (c + 1) + n); }
int vc_channel(uint16_t number) { return number / 100 - 1; }

void add_vc_frames(Bench& bench, int c, int frames, uint64_t at) {
    for (int n = 1; n <= frames; ++n)
        bench.add_frame(c, vc_number(c, n), at + uint64_t(n - 1) * kFrameSlot * kLinePeriod, 0, 0, false);
}

uint8_t with_vc(uint8_t map, int c, int vc) { return uint8_t((map & ~(3u << (2 * c))) | (vc << (2 * c))); }

// Whole frames on each virtual channel of each port, and every breach of the
// rule that a virtual channel carries one open frame at a time
struct VcStreams {
    std::map<uint16_t, std::pair<int, int>> whole;  // frame number, port and virtual channel
    int packets = 0, breaches = 0, partial = 0;
    std::string first;
};

VcStreams parse_vc_streams(const std::array<std::vector<Received>, 4>& received) {
    VcStreams result;
    auto breach = [&](const std::string& text) {
        if (result.breaches++ == 0)
            result.first = text;
    };
    for (int p = 0; p < 2; ++p)
        for (int v = 0; v < 4; ++v) {
            bool open = false, intact = false;
            uint16_t number = 0;
            int step = 0;
            std::string where = "port " + std::string(1, char('A' + p)) + " VC " + std::to_string(v);
            for (const Received& item : received[v]) {
                if (item.port != p)
                    continue;
                const ks::Packet& packet = item.packet;
                ++result.packets;
                int c = vc_channel(number);
                switch (packet.data_type) {
                case 0x00:
                    if (open)
                        breach(where + ": frame start " + std::to_string(packet.word_count) + " while frame " +
                               std::to_string(number) + " is open");
                    open = true;
                    intact = true;
                    number = packet.word_count;
                    step = 0;
                    break;
                case 0x01:
                    if (!open) {
                        breach(where + ": frame end " + std::to_string(packet.word_count) + " with no open frame");
                        break;
                    }
                    if (intact && packet.word_count == number && step == 1 + kFrameLines)
                        result.whole[number] = {p, v};
                    else
                        ++result.partial;
                    open = false;
                    break;
                case 0x12: {
                    std::vector<uint8_t> own(4 * kEmbeddedWords);
                    for (int w = 0; w < kEmbeddedWords; ++w)
                        for (int b = 0; b < 4; ++b)
                            own[4 * w + b] = uint8_t(embedded_word(c, number, w) >> (8 * b));
                    if (!open)
                        breach(where + ": embedded data with no open frame");
                    intact = intact && step == 0 && packet.payload == own;
                    step = 1;
                    break;
                }
                case 0x1E: {
                    if (!open) {
                        breach(where + ": line with no open frame");
                        break;
                    }
                    int line = step - 1;
                    bool same = line >= 0 && line < kFrameLines && packet.payload.size() == 2560;
                    for (int w = 0; same && w < 640; ++w) {
                        uint32_t word = line_word(c, number, line, w);
                        for (int b = 0; b < 4; ++b)
                            same = same && packet.payload[4 * w + b] == uint8_t(word >> (8 * b));
                    }
                    intact = intact && same;
                    ++step;
                    break;
                }
                default:
                    intact = false;
                    break;
                }
            }
        }
    return result;
}

// Frames against the reference: a sent frame whole on its own port and
// virtual channel, a dropped one nowhere. A frame marked ambiguous may go
// either way, but not elsewhere.
std::string vc_frame_faults(const std::vector<Bench::VcFrame>& frames, const VcStreams& streams, int& sent,
                            int& dropped) {
    std::string fault;
    sent = dropped = 0;
    std::set<uint16_t> known;
    for (const auto& frame : frames) {
        known.insert(frame.number);
        auto found = streams.whole.find(frame.number);
        bool present = found != streams.whole.end();
        sent += present;
        dropped += frame.vc_drop && !present;
        std::string head = "frame " + std::to_string(frame.number) + " of channel " + std::to_string(frame.channel);
        if (present && found->second != std::make_pair(frame.port, frame.vc) && fault.empty())
            fault = head + " on port " + std::string(1, char('A' + found->second.first)) + " VC " +
                    std::to_string(found->second.second) + ", reference port " +
                    std::string(1, char('A' + frame.port)) + " VC " + std::to_string(frame.vc);
        if (!frame.ambiguous && present != frame.sent && fault.empty())
            fault = head + (present ? " received whole, reference drops it" : " not received whole, reference sends it") +
                    (frame.vc_drop ? " for an open VC" : "");
    }
    for (const auto& entry : streams.whole)
        if (!known.count(entry.first) && fault.empty())
            fault = "frame " + std::to_string(entry.first) + " received but never taken by the scheduler";
    return fault;
}

// Status pulses: status_vc_dropped in the cycle after each dropped frame's
// start entry, and status_frame_sent or status_frame_dropped once per frame
std::string vc_pulse_faults(const Bench& bench, const std::array<std::vector<uint64_t>, 4>& drop_pulses,
                            const VcStreams& streams) {
    for (int c = 0; c < 4; ++c) {
        size_t certain = 0, possible = 0, sent_least = 0, sent_most = 0, frames = 0;
        for (const auto& frame : bench.vc_frames) {
            if (frame.channel != c)
                continue;
            ++frames;
            bool present = streams.whole.count(frame.number);
            sent_least += present;
            sent_most += present;
            if (frame.vc_drop && !frame.ambiguous) {
                ++certain;
                if (!std::count(drop_pulses[c].begin(), drop_pulses[c].end(), frame.decided + 1))
                    return "channel " + std::to_string(c) + ": no status_vc_dropped in the cycle after the start entry of frame " +
                           std::to_string(frame.number);
            }
            possible += frame.ambiguous;
        }
        if (drop_pulses[c].size() < certain || drop_pulses[c].size() > certain + possible)
            return "channel " + std::to_string(c) + ": " + std::to_string(drop_pulses[c].size()) +
                   " status_vc_dropped pulses for " + std::to_string(certain) + " open-VC drops";
        if (bench.sent_pulses[c].size() != sent_least || bench.sent_pulses[c].size() + bench.dropped_pulses[c].size() != frames)
            return "channel " + std::to_string(c) + ": " + std::to_string(bench.sent_pulses[c].size()) + " frames counted sent and " +
                   std::to_string(bench.dropped_pulses[c].size()) + " dropped, " + std::to_string(sent_least) +
                   " received whole of " + std::to_string(frames);
    }
    return "";
}

// Every VC check of a scenario, each with its negative
void vc_checks(Bench& bench, const std::string& name) {
    VcStreams streams = parse_vc_streams(bench.received);
    int sent = 0, dropped = 0;
    std::string frames = vc_frame_faults(bench.vc_frames, streams, sent, dropped);
    int ambiguous = 0, vc_drops = 0;
    for (const auto& frame : bench.vc_frames) {
        ambiguous += frame.ambiguous;
        vc_drops += frame.vc_drop;
    }
    bench.results().check(name + "-vc-open", streams.breaches == 0 && streams.packets > 0,
                          std::to_string(streams.packets) + " packets, " + std::to_string(streams.breaches) +
                              " with a second open frame or no open frame on their VC" +
                              (streams.first.empty() ? "" : ", first: " + streams.first));
    bench.results().check(name + "-vc-frames", frames.empty() && !bench.vc_frames.empty(),
                          std::to_string(bench.vc_frames.size()) + " frame starts taken, " + std::to_string(sent) +
                              " received whole on the reference's port and VC, " + std::to_string(vc_drops) +
                              " dropped for an open VC (" + std::to_string(dropped) + " absent), " +
                              std::to_string(ambiguous) + " within two cycles of a change of their VC" +
                              (frames.empty() ? "" : ", first fault: " + frames));
    std::string pulses = vc_pulse_faults(bench, bench.vc_drop_pulses, streams);
    bench.results().check(name + "-vc-status", pulses.empty(),
                          pulses.empty() ? "status_vc_dropped after every open-VC drop, status_frame_sent or "
                                           "status_frame_dropped once for every frame"
                                         : pulses);

    // negatives: a dropped frame's start inserted into an open frame, a sent
    // frame given another VC, a drop pulse taken away
    int rejected = 0, planted = 0;
    std::string kinds;
    for (const auto& frame : bench.vc_frames) {
        if (!frame.vc_drop || frame.ambiguous)
            continue;
        std::array<std::vector<Received>, 4> copy = bench.received;
        auto& list = copy[frame.vc];
        for (size_t i = 0; i < list.size(); ++i)
            if (list[i].port == frame.port && list[i].packet.data_type == 0x00) {
                Received start = list[i];
                start.packet.word_count = frame.number;
                list.insert(list.begin() + long(i) + 1, start);
                break;
            }
        ++planted;
        rejected += parse_vc_streams(copy).breaches > 0;
        std::array<std::vector<uint64_t>, 4> fewer = bench.vc_drop_pulses;
        fewer[frame.channel].clear();
        ++planted;
        rejected += !vc_pulse_faults(bench, fewer, streams).empty();
        kinds = "a dropped frame's start inside an open frame, its drop pulse taken away";
        break;
    }
    for (const auto& frame : bench.vc_frames) {
        if (!frame.sent || frame.ambiguous)
            continue;
        std::vector<Bench::VcFrame> moved = bench.vc_frames;
        for (auto& other : moved)
            if (other.number == frame.number)
                other.vc ^= 1;
        int unused_sent = 0, unused_dropped = 0;
        ++planted;
        rejected += !vc_frame_faults(moved, streams, unused_sent, unused_dropped).empty();
        kinds += (kinds.empty() ? "" : ", ") + std::string("a sent frame on another VC");
        break;
    }
    bench.results().check(name + "-vc-negative", planted > 0 && rejected == planted,
                          std::to_string(rejected) + " of " + std::to_string(planted) + " planted faults rejected (" +
                              kinds + ")");
}

// A map write one cycle before, in, or one cycle after the cycle in which a
// frame start entry is taken, or in the middle of the channel's frame
struct MapWrite {
    int channel;
    uint16_t number;  // frame whose start entry the write is aimed at
    std::string when;
    int vc;
    int old_vc = -1;
    bool done = false;
};

void aim_map_writes(Bench& bench, std::vector<MapWrite>& writes) {
    bench.each_cycle = [&bench, &writes] {
        for (MapWrite& write : writes) {
            if (write.done || write.when == "mid")
                continue;
            for (const Entry& entry : bench.queue[write.channel]) {
                if (!entry.tag.frame_start || entry.tag.number != write.number)
                    continue;
                uint64_t cycle = entry.available + (write.when == "before" ? -1 : write.when == "at" ? 0 : 1);
                if (bench.byte_cycle() == cycle) {
                    write.old_vc = (bench.config.vc_map >> (2 * write.channel)) & 3;
                    bench.config.vc_map = with_vc(bench.config.vc_map, write.channel, write.vc);
                    bench.apply_config();
                    write.done = true;
                }
                break;
            }
        }
    };
}

// VC of a frame received whole, -1 if none
int received_vc(const VcStreams& streams, uint16_t number) {
    auto found = streams.whole.find(number);
    return found == streams.whole.end() ? -1 : found->second.second;
}

std::string map_write_faults(const Bench& bench, const std::vector<MapWrite>& writes, bool inverted) {
    VcStreams streams = parse_vc_streams(bench.received);
    std::string fault;
    for (const MapWrite& write : writes) {
        bool takes_new = write.when == "before" || write.when == "at";
        if (inverted)
            takes_new = !takes_new;
        int own = received_vc(streams, write.number);
        int next = received_vc(streams, uint16_t(write.number + 1));
        bool ok = write.done && own == (takes_new ? write.vc : write.old_vc) && (takes_new || next == write.vc);
        for (const auto& frame : bench.vc_frames)
            if (frame.number == write.number && write.when != "mid" && frame.decided != frame.shown)
                ok = false;
        if (!ok && fault.empty())
            fault = write.when + ": frame " + std::to_string(write.number) + " on VC " + std::to_string(own) +
                    ", the next on VC " + std::to_string(next) + ", map changed from VC " +
                    std::to_string(write.old_vc) + " to " + std::to_string(write.vc);
    }
    return fault;
}

// Map writes around channel 0's start entries and in the middle of a frame of
// channel 1, then port B reported down with a failover map of its own
void scenario_vc_map(Bench& bench) {
    start(bench);
    bench.vc_reference = true;
    bench.config.port_enable = {{true, true}};
    bench.config.vc_map = 0xE4;
    bench.config.vc_map_failover = 0x1B;
    bench.apply_config();
    const uint64_t base = 12000, slot = uint64_t(kFrameSlot) * kLinePeriod;
    add_vc_frames(bench, 0, 9, base);
    add_vc_frames(bench, 1, 9, base + 3 * kLinePeriod + 200);
    add_vc_frames(bench, 2, 9, base + 700);
    add_vc_frames(bench, 3, 9, base + 3 * kLinePeriod + 900);
    std::vector<MapWrite> writes = {{0, vc_number(0, 2), "before", 2}, {0, vc_number(0, 3), "at", 3},
                                    {0, vc_number(0, 4), "after", 0}, {1, vc_number(1, 3), "mid", 2}};
    aim_map_writes(bench, writes);

    // channel 1's map bits change half way through its frame 3
    bench.run_until([&] { return bench.byte_cycle() >= base + 2 * slot + 3 * kLinePeriod + 200 + kLinePeriod * 3 / 2; },
                    400000);
    std::printf("csi port: VC of channel 1 changed in the middle of its frame 3\n");
    writes[3].old_vc = (bench.config.vc_map >> 2) & 3;
    bench.config.vc_map = with_vc(bench.config.vc_map, 1, 2);
    bench.apply_config();
    writes[3].done = true;

    // port B reported down between the start entries of frame 7
    bench.run_until([&] { return bench.byte_cycle() >= base + 6 * slot + 2 * kLinePeriod; }, 400000);
    std::printf("csi port: port B reported down, failover map 0x1B\n");
    bench.config.port_down = {{false, true}};
    bench.apply_config();
    drain(bench);
    bench.each_cycle = nullptr;

    std::string fault = map_write_faults(bench, writes, false);
    bench.results().check("unit_csi_port-vc-map-timing", fault.empty(),
                          fault.empty() ? "map written one cycle before and in the cycle of a start entry: that frame "
                                          "takes the new VC; one cycle after it or mid-frame: the frame keeps its VC "
                                          "for every packet and the next takes the new one"
                                        : fault);
    int negative = 0;
    for (const MapWrite& write : writes)
        negative += !map_write_faults(bench, {write}, true).empty();
    bench.results().check("unit_csi_port-vc-map-timing-negative", negative == int(writes.size()),
                          "the opposite outcome is rejected for " + std::to_string(negative) + " of " +
                              std::to_string(writes.size()) + " writes");

    // frames decided while port B is down use the failover map
    uint64_t down = base + 6 * slot + 2 * kLinePeriod;
    VcStreams streams = parse_vc_streams(bench.received);
    auto judge_failover = [&](uint8_t map, int& matched, int& other) {
        matched = other = 0;
        for (const auto& frame : bench.vc_frames) {
            if (frame.decided < down || !streams.whole.count(frame.number))
                continue;
            int vc = received_vc(streams, frame.number);
            matched += vc == ((map >> (2 * frame.channel)) & 3) && streams.whole[frame.number].first == 0;
            other += vc != ((map >> (2 * frame.channel)) & 3);
        }
        return matched >= 4 && other == 0;
    };
    int failover = 0, normal = 0;
    bool failover_ok = judge_failover(0x1B, failover, normal);
    bench.results().check("unit_csi_port-vc-map-failover", failover_ok,
                          std::to_string(failover) + " frames taken while port B is down on port A with the VC of "
                                                     "VC_MAP_FAILOVER, " + std::to_string(normal) + " with another");
    int unused = 0, against_normal = 0;
    bool normal_rejected = !judge_failover(bench.config.vc_map, unused, against_normal);
    bench.results().check("unit_csi_port-vc-map-failover-negative", normal_rejected,
                          "the same frames judged against VC_MAP are rejected, " + std::to_string(against_normal) +
                              " on another VC");
    vc_checks(bench, "unit_csi_port-vc-map");
    packet_checks_vc(bench, "unit_csi_port-vc-map");
}

// Two channels of port A swap their VCs mid-frame and swap back, while port B
// carries two channels that the map puts on one VC, the last pair of their
// start entries in one cycle
void scenario_vc_swap(Bench& bench) {
    start(bench);
    bench.vc_reference = true;
    bench.config.port_enable = {{true, true}};
    bench.config.vc_map = 0xA4;
    bench.apply_config();
    const uint64_t base = 12000, slot = uint64_t(kFrameSlot) * kLinePeriod;
    add_vc_frames(bench, 0, 7, base);
    add_vc_frames(bench, 1, 7, base + 3 * kLinePeriod + 200);
    add_vc_frames(bench, 2, 6, base + 700);
    add_vc_frames(bench, 3, 6, base + 3 * kLinePeriod + 900);
    bench.add_frame(2, vc_number(2, 7), base + 700 + 7 * slot, 0, 0, false);
    bench.add_frame(3, vc_number(3, 7), base + 700 + 7 * slot, 0, 0, false);

    bench.run_until([&] { return bench.byte_cycle() >= base + 5 * kLinePeriod; }, 400000);
    std::printf("csi port: VCs of channels 0 and 1 swapped\n");
    bench.config.vc_map = 0xA1;
    bench.apply_config();
    bench.run_until([&] { return bench.byte_cycle() >= base + 2 * slot + 2 * kLinePeriod; }, 400000);
    std::printf("csi port: VCs of channels 0 and 1 swapped back\n");
    bench.config.vc_map = 0xA4;
    bench.apply_config();
    drain(bench);

    // channel 0's frame 2 and channel 1's frame 3 open a VC that the other holds
    VcStreams streams = parse_vc_streams(bench.received);
    std::vector<uint16_t> dropped_whole;
    for (const auto& frame : bench.vc_frames)
        if (frame.vc_drop && frame.port == 0)
            dropped_whole.push_back(frame.number);
    auto judge_swap = [&](const std::vector<uint16_t>& expected, int& parts) {
        parts = 0;
        bool absent = true;
        for (uint16_t number : expected) {
            absent = absent && !streams.whole.count(number);
            for (auto& list : bench.received)
                for (auto& item : list)
                    parts += item.packet.data_type <= 0x01 && item.packet.word_count == number;
        }
        return dropped_whole == expected && absent && parts == 0;
    };
    int parts = 0, unused = 0;
    bool swapped = judge_swap({vc_number(0, 2), vc_number(1, 3)}, parts);
    std::string names;
    for (uint16_t number : dropped_whole)
        names += (names.empty() ? "" : ", ") + std::to_string(number);
    bench.results().check("unit_csi_port-vc-swap-drops", swapped,
                          "port A drops frames " + (names.empty() ? std::string("none") : names) +
                              " for an open VC, " + std::to_string(parts) + " of their frame start or end packets sent");
    bench.results().check("unit_csi_port-vc-swap-drops-negative",
                          !judge_swap({vc_number(0, 3), vc_number(1, 2)}, unused) && !judge_swap({vc_number(0, 2)}, unused),
                          "frames 103 and 202 expected in their place, or frame 102 alone, are rejected");

    // the two start entries taken in one cycle on one VC: one frame sent
    int pair = int(streams.whole.count(vc_number(2, 7)) + streams.whole.count(vc_number(3, 7)));
    bool one_cycle = false;
    for (const auto& a : bench.vc_frames)
        for (const auto& b : bench.vc_frames)
            one_cycle |= a.number == vc_number(2, 7) && b.number == vc_number(3, 7) && a.decided == b.decided;
    bench.results().check("unit_csi_port-vc-same-cycle", one_cycle && pair == 1,
                          std::string("frame 7 of channels 2 and 3 on VC 2 of port B, start entries taken ") +
                              (one_cycle ? "in one cycle" : "in different cycles") + ", " + std::to_string(pair) +
                              " of the two received whole (channel " +
                              (streams.whole.count(vc_number(2, 7)) ? "2" : streams.whole.count(vc_number(3, 7)) ? "3" : "none") +
                              ")");
    VcStreams both = streams;
    both.whole[vc_number(2, 7)] = {1, 2};
    both.whole[vc_number(3, 7)] = {1, 2};
    bench.results().check("unit_csi_port-vc-same-cycle-negative",
                          both.whole.count(vc_number(2, 7)) + both.whole.count(vc_number(3, 7)) != 1,
                          "both frames of the pair counted as received are rejected");
    vc_checks(bench, "unit_csi_port-vc-swap");
    packet_checks_vc(bench, "unit_csi_port-vc-swap");
}

// Failover entry and exit with the normal map 0x44 of a receiver per port
// and the failover map 0xE4, first with four channels and then with channels 0
// and 2 alone, which a port carries without decimation. Each moved channel
// starts while the channel that shares its VC on port B is inside a frame.
void scenario_vc_failover(Bench& bench) {
    start(bench);
    bench.vc_reference = true;
    bench.config.port_enable = {{true, true}};
    bench.config.vc_map = 0x44;
    bench.config.vc_map_failover = 0xE4;
    bench.apply_config();
    const uint64_t slot = uint64_t(kFrameSlot) * kLinePeriod;
    std::vector<std::pair<uint64_t, uint64_t>> changes;  // entry and exit of each round

    for (int round = 0; round < 2; ++round) {
        uint64_t base = round == 0 ? 12000 : bench.byte_cycle() + kLinePeriod;
        int frames = round == 0 ? 11 : 8;
        if (round == 1) {
            bench.config.enable = {{true, false, true, false}};
            bench.apply_config();
        }
        for (int c = 0; c < 4; ++c) {
            if (!bench.config.enable[c])
                continue;
            uint64_t offset = c == 2 ? 0 : c == 0 ? 3 * kLinePeriod + 200 : c == 3 ? kLinePeriod * 3 / 2
                                                                                 : kLinePeriod * 9 / 2 + 200;
            for (int n = 1; n <= frames; ++n)
                bench.add_frame(c, vc_number(c, 20 * round + n), base + offset + uint64_t(n - 1) * slot, 0, 0, false);
        }
        uint64_t entry = base + 2 * slot + 2 * kLinePeriod;
        bench.run_until([&] { return bench.byte_cycle() >= entry; }, 400000);
        std::printf("csi port: port A reported down with %s\n", round == 0 ? "four channels" : "channels 0 and 2");
        bench.config.port_down = {{true, false}};
        bench.apply_config();
        uint64_t exit = base + (round == 0 ? 7 : 5) * slot + 4 * kLinePeriod;
        bench.run_until([&] { return bench.byte_cycle() >= exit; }, 800000);
        std::printf("csi port: port A back\n");
        bench.config.port_down = {{false, false}};
        bench.apply_config();
        drain(bench);
        changes.push_back({entry, exit});
    }

    int drops[2][2] = {}, elsewhere = 0;
    auto count_drops = [&](uint64_t shift) {
        std::fill(&drops[0][0], &drops[0][0] + 4, 0);
        elsewhere = 0;
        for (const auto& frame : bench.vc_frames) {
            if (!frame.vc_drop)
                continue;
            bool counted = false;
            for (int round = 0; round < 2; ++round)
                for (int edge = 0; edge < 2; ++edge) {
                    uint64_t at = (edge ? changes[round].second : changes[round].first) + shift;
                    if (frame.decided >= at && frame.decided < at + slot) {
                        ++drops[round][edge];
                        counted = true;
                    }
                }
            elsewhere += !counted;
        }
        return drops[1][0] > 0 && drops[1][1] > 0 && elsewhere == 0;
    };
    bool shifted_rejected = !count_drops(slot);
    bool drops_ok = count_drops(0);
    char note[240];
    std::snprintf(note, sizeof note,
                  "open-VC drops in the frame period after entry and after exit: %d and %d with four channels, %d and "
                  "%d with channels 0 and 2 alone, %d elsewhere",
                  drops[0][0], drops[0][1], drops[1][0], drops[1][1], elsewhere);
    bench.results().check("unit_csi_port-vc-failover-drops", drops_ok, note);
    bench.results().check("unit_csi_port-vc-failover-drops-negative", shifted_rejected,
                          "the same drops judged against windows a frame period later are rejected");
    vc_checks(bench, "unit_csi_port-vc-failover");
    packet_checks_vc(bench, "unit_csi_port-vc-failover");
}

// Open-VC drops in failover. Port A is down from the start and port B
// decimates all four channels. The frames keep the bench's short slots, but
// each frame start carries the stamp a full-size frame would have, channel c
// a quarter cycle after channel c - 1, so the balance sees spread points.
// Channels 0 and 2 send odd frames and 1 and 3 even ones. Each frame of
// channel 2 starts inside channel 0's, and each of channel 3 inside
// channel 1's.
const uint16_t kDropSwapFrame = 5;       // channel 0's frame open at the swap
const uint16_t kDropDuplicateFrame = 10; // first frame of channel 1 with the duplicate
const int kDropFrames = 16;

uint16_t full_size_stamp(int c, int n) { return uint16_t((750 * n + 375 * c) % 1500); }

// Sent frame numbers of one channel from the received whole frames
std::vector<int> sent_numbers(const VcStreams& streams, int c) {
    std::vector<int> numbers;
    for (const auto& entry : streams.whole)
        if (vc_channel(entry.first) == c)
            numbers.push_back(entry.first % 100);
    return numbers;
}

std::string intervals_text(const std::vector<int>& numbers) {
    std::string text;
    for (size_t k = 1; k < numbers.size(); ++k)
        text += (text.empty() ? "" : " ") + std::to_string(numbers[k] - numbers[k - 1]);
    return text.empty() ? "none" : text;
}

// Interval across the drop of frame dropped: from the last sent frame before
// it to the first one after it, 0 if either is missing
int interval_across(const std::vector<int>& numbers, int dropped) {
    int before = 0, after = 0;
    for (int n : numbers) {
        if (n < dropped)
            before = n;
        if (n > dropped && !after)
            after = n;
    }
    return before && after ? after - before : 0;
}

// Most channels inside sent frames at once, a sent frame taking the 722 of
// its stamp's 1500 that a full-size frame holds
int channels_at_once(const std::array<std::vector<int>, 4>& sent) {
    std::vector<std::pair<int, int>> frames;
    for (int c = 0; c < 4; ++c)
        for (int n : sent[c])
            frames.push_back({750 * n + 375 * c, c});
    int most = 0;
    for (const auto& frame : frames) {
        int inside = 0;
        for (const auto& other : frames)
            inside += other.first <= frame.first && frame.first < other.first + 722;
        most = std::max(most, inside);
    }
    return most;
}

void scenario_vc_drop_rule(Bench& bench) {
    start(bench);
    bench.vc_reference = true;
    bench.balance_model.reset(new ks::sys::Balance());
    ks::sys::BalanceFaults release_1_2;
    release_1_2.drop_as_sent = true;
    bench.balance_planted.reset(new ks::sys::Balance(ks::sys::Balance::kHysteresis, release_1_2));
    bench.config.port_enable = {{true, true}};
    bench.config.port_down = {{true, false}};
    bench.config.vc_map_failover = 0xE4;
    bench.apply_config();
    const uint64_t base = 12000, slot = uint64_t(kFrameSlot) * kLinePeriod;
    const uint64_t offsets[4] = {0, 3 * kLinePeriod, 2 * kLinePeriod, 5 * kLinePeriod};
    for (int c = 0; c < 4; ++c)
        for (int n = 1; n <= kDropFrames; ++n) {
            bench.stamps[vc_number(c, n)] = full_size_stamp(c, n);
            bench.add_frame(c, vc_number(c, n), base + offsets[c] + uint64_t(n - 1) * slot, 0, 0, false);
        }

    // swap the VCs of channels 0 and 2 a line into channel 0's frame
    uint64_t swap = base + (kDropSwapFrame - 1) * slot + kLinePeriod;
    bench.run_until([&] { return bench.byte_cycle() >= swap; }, 800000);
    std::printf("csi port: failover map 0xC6, VCs of channels 0 and 2 swapped inside frame %d of channel 0\n",
                kDropSwapFrame);
    bench.config.vc_map_failover = 0xC6;
    bench.apply_config();

    // channels 1 and 3 on VC 1 from a line before channel 1's frame
    uint64_t duplicate = base + offsets[1] + (kDropDuplicateFrame - 1) * slot - kLinePeriod;
    bench.run_until([&] { return bench.byte_cycle() >= duplicate; }, 800000);
    std::printf("csi port: failover map 0x46, channels 1 and 3 on VC 1 from frame %d of channel 1\n",
                kDropDuplicateFrame);
    bench.config.vc_map_failover = 0x46;
    bench.apply_config();
    drain(bench);

    VcStreams streams = parse_vc_streams(bench.received);
    std::array<std::vector<int>, 4> sent;
    std::string listed;
    for (int c = 0; c < 4; ++c) {
        sent[c] = sent_numbers(streams, c);
        listed += " vc" + std::to_string(c) + " " + intervals_text(sent[c]) + ";";
    }
    listed.pop_back();
    std::string drops;
    for (const auto& frame : bench.vc_frames)
        if (frame.vc_drop)
            drops += " " + std::to_string(frame.number);

    // A channel that had skipped the frame before a drop sends the frame
    // after it, three frame periods after its last sent one.
    auto judge_swap = [&](const std::array<std::vector<int>, 4>& frames, int& interval) {
        interval = interval_across(frames[2], kDropSwapFrame);
        return interval == 3;
    };
    int swap_interval = 0, unused = 0;
    bool swap_ok = judge_swap(sent, swap_interval);
    bench.results().check("unit_csi_port-vc-drop-swap-interval", swap_ok,
                          "channel 2 sends " + std::to_string(swap_interval) +
                              " frame periods apart across its frame " + std::to_string(kDropSwapFrame) +
                              " dropped for VC 0, 3 wanted; open-VC drops:" + (drops.empty() ? " none" : drops) +
                              "; sent intervals:" + listed);
    std::array<std::vector<int>, 4> as_sent = sent;
    for (int& n : as_sent[2])
        if (n == kDropSwapFrame + 1)
            n = kDropSwapFrame + 2;
    bench.results().check("unit_csi_port-vc-drop-swap-interval-negative", !judge_swap(as_sent, unused),
                          "the same frames with the frame after the drop moved to the one after it, as when a drop "
                          "counts as sent, are rejected");

    // With channels 1 and 3 on one VC in phase, channel 3 loses the first
    // clash, sends its next frame, and both then send every other frame.
    auto judge_duplicate = [&](const std::array<std::vector<int>, 4>& frames, std::string& text) {
        bool ok = interval_across(frames[3], kDropDuplicateFrame) == 3;
        for (int c : {1, 3}) {
            int longest = 0, shortest = 99;
            for (size_t k = 1; k < frames[c].size(); ++k)
                if (frames[c][k - 1] > kDropDuplicateFrame) {
                    longest = std::max(longest, frames[c][k] - frames[c][k - 1]);
                    shortest = std::min(shortest, frames[c][k] - frames[c][k - 1]);
                }
            text += " vc" + std::to_string(c) + " " + std::to_string(shortest) + " to " + std::to_string(longest);
            ok = ok && longest == 2 && shortest == 2;
        }
        return ok;
    };
    std::string duplicate_text, unused_text;
    bool duplicate_ok = judge_duplicate(sent, duplicate_text);
    bench.results().check("unit_csi_port-vc-drop-duplicate-intervals", duplicate_ok,
                          "channel 3 sends " + std::to_string(interval_across(sent[3], kDropDuplicateFrame)) +
                              " frame periods apart across its frame " + std::to_string(kDropDuplicateFrame) +
                              ", 3 wanted; intervals after it, 2 wanted:" + duplicate_text);
    std::array<std::vector<int>, 4> starved = sent;
    auto second = std::find_if(starved[3].begin(), starved[3].end(), [](int n) { return n > kDropDuplicateFrame; });
    if (second != starved[3].end() && ++second != starved[3].end())
        starved[3].erase(second);
    bench.results().check("unit_csi_port-vc-drop-duplicate-intervals-negative",
                          !judge_duplicate(starved, unused_text),
                          "the same frames with channel 3's second frame after the drop left out are rejected");

    // Frames 13 of channel 0, 12 of channels 1 and 2 and 11 of channel 3 would
    // all be inside at the start of channel 0's.
    int most = channels_at_once(sent);
    std::array<std::vector<int>, 4> crowded = sent;
    const int crowding[4] = {13, 12, 12, 11};
    for (int c = 0; c < 4; ++c)
        if (!std::count(crowded[c].begin(), crowded[c].end(), crowding[c]))
            crowded[c].push_back(crowding[c]);
    int crowded_most = channels_at_once(crowded);
    bench.results().check("unit_csi_port-vc-drop-channels-at-once", most <= 3 && !sent[0].empty(),
                          std::to_string(most) + " channels at most inside sent frames by their stamps, 3 allowed");
    bench.results().check("unit_csi_port-vc-drop-channels-at-once-negative", crowded_most == 4,
                          "the same frames with frames 13, 12, 12 and 11 of channels 0 to 3 give " +
                              std::to_string(crowded_most));
    bench.results().check("unit_csi_port-vc-drop-model", bench.balance_decisions > 0 && bench.balance_mismatches == 0,
                          std::to_string(bench.balance_decisions) + " decimated frame starts, " +
                              std::to_string(bench.balance_mismatches) + " where the model's balance answers otherwise" +
                              (bench.first_balance_mismatch.empty() ? "" : ", first " + bench.first_balance_mismatch));
    bench.results().check("unit_csi_port-vc-drop-model-negative", bench.planted_mismatches > 0,
                          "the same frame starts against the model with a drop counted as sent: " +
                              std::to_string(bench.planted_mismatches) + " answers differ");
    vc_checks(bench, "unit_csi_port-vc-drop");
    packet_checks_vc(bench, "unit_csi_port-vc-drop");
}

// Planted faults: an inverted lane bit and a trail count of 9
void scenario_negative(Bench& bench) {
    start(bench);
    bench.config.port_enable = {{true, true}};
    bench.apply_config();
    schedule(bench, 2, 12000, false);
    bench.run_cycles(12000 + 2 * kLinePeriod);
    bench.flip_lane_bit = 0;
    bench.run_cycles(2 * kLinePeriod);
    bench.config.hs_trail = 9;
    bench.apply_config();
    drain(bench);
    auto& errors = bench.receiver(0).errors();
    uint64_t crc = errors.count("crc") ? errors.at("crc") : 0;
    uint64_t trail = 0;
    for (int p = 0; p < 2; ++p)
        for (auto& entry : bench.receiver(p).errors())
            if (entry.first.find("hs_trail") != std::string::npos)
                trail += entry.second;
    Compare compared = compare(bench.received[0], bench.expected[0], {}, bench.byte_cycle() - 2000);
    Compare compared1 = compare(bench.received[1], bench.expected[1], {}, bench.byte_cycle() - 2000);
    bench.results().check("unit_csi_port-receiver-counters-negative", crc + bench.receiver(0).ecc_corrected() >= 1,
                          "one inverted lane bit moves the CRC or ECC counter:" + error_text(bench.receiver(0)));
    bench.results().check("unit_csi_port-packets-negative", !compared.errors.empty() || !compared1.errors.empty(),
                          "the damaged line is reported: " +
                              (compared.errors.empty() ? (compared1.errors.empty() ? std::string("none") : compared1.errors[0])
                                                       : compared.errors[0]));
    bench.results().check("unit_csi_port-dphy-negative", trail > 0,
                          std::to_string(trail) + " trail violations with a trail count of 9");
}

}  // namespace

int main(int argc, char** argv) {
    std::string scenario = "traffic", result;
    for (int i = 1; i + 1 < argc; i += 2) {
        std::string key = argv[i];
        if (key == "--scenario")
            scenario = argv[i + 1];
        else if (key == "--result")
            result = argv[i + 1];
    }
    Verilated::commandArgs(argc, argv);
    std::printf("unit_csi_port: scenario %s\n", scenario.c_str());
    Bench bench(result);
    if (scenario == "traffic")
        scenario_traffic(bench);
    else if (scenario == "failover")
        scenario_failover(bench);
    else if (scenario == "dphy")
        scenario_dphy(bench);
    else if (scenario == "resets")
        scenario_resets(bench);
    else if (scenario == "negative")
        scenario_negative(bench);
    else if (scenario == "embedded")
        scenario_embedded(bench);
    else if (scenario == "vc_map")
        scenario_vc_map(bench);
    else if (scenario == "vc_swap")
        scenario_vc_swap(bench);
    else if (scenario == "vc_failover")
        scenario_vc_failover(bench);
    else if (scenario == "vc_drop")
        scenario_vc_drop_rule(bench);
    else
        bench.results().check("unit_csi_port-" + scenario, false, "unknown scenario");
    std::printf("unit_csi_port: %s done at %.1f us, entries done %llu %llu %llu %llu, skipped %llu %llu %llu %llu, link drops %llu %llu\n", scenario.c_str(), bench.now() * 1e-6, (unsigned long long)bench.done[0], (unsigned long long)bench.done[1], (unsigned long long)bench.done[2], (unsigned long long)bench.done[3], (unsigned long long)bench.skipped[0], (unsigned long long)bench.skipped[1], (unsigned long long)bench.skipped[2], (unsigned long long)bench.skipped[3], (unsigned long long)bench.link_drops[0], (unsigned long long)bench.link_drops[1]);
    return 0;
}
