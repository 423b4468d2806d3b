// Register and status scenarios

#include <algorithm>
#include <array>
#include <cmath>
#include <cstdio>
#include <string>
#include <vector>

#include "Vtb_top.h"
#include "scenarios.h"

namespace ks {

namespace {

constexpr uint16_t kIdentification = 0x0000;

constexpr double kByteCycleNs = 1e3 / 74.25;
// The I2C master takes 36 quarter periods for a byte with its acknowledge, and
// waits a sixteenth of a quarter at every SCL rise until it sees the line high.
constexpr double kQuarterPs = 1e12 / 400e3 / 4;

// D-PHY counts from T_INIT to T_CLK_TRAIL, T_INIT as one 16-bit value
constexpr int kCounts = 11;
const char* const kCountNames[kCounts] = {"T_INIT",        "T_LPX",      "T_HS_PREPARE", "T_HS_ZERO",
                                          "T_HS_TRAIL",    "T_HS_EXIT",  "T_CLK_PREPARE", "T_CLK_ZERO",
                                          "T_CLK_PRE",     "T_CLK_POST", "T_CLK_TRAIL"};
const std::array<int, kCounts> kCountReset = {10000, 5, 5, 11, 7, 10, 5, 23, 4, 14, 6};
const std::array<int, kCounts> kCountMinimum = {7426, 4, 4, 9, 6, 8, 4, 19, 2, 12, 5};
const std::array<int, kCounts> kCountMaximum = {65535, 55, 6, 55, 8, 55, 6, 255, 255, 255, 9};

// D-PHY maximum from the start of a trail to LP-11 at 594 Mb/s
constexpr double kTrailToStopMaxNs = 105 + 12 * 1e3 / 594;

// 75 % bars in BT.709 coding: Y, Cb, Cr
const uint8_t kBars[8][3] = {{180, 128, 128}, {168, 44, 136}, {145, 147, 44}, {133, 63, 52},
                             {63, 193, 204},  {51, 109, 212}, {28, 212, 120}, {16, 128, 128}};

std::vector<uint8_t> count_bytes(const std::array<int, kCounts>& counts) {
    std::vector<uint8_t> bytes = {uint8_t(counts[0] >> 8), uint8_t(counts[0])};
    for (int i = 1; i < kCounts; ++i)
        bytes.push_back(uint8_t(counts[i]));
    return bytes;
}

std::string hex(const std::vector<uint8_t>& bytes) {
    std::string text;
    char item[4];
    for (uint8_t byte : bytes) {
        std::snprintf(item, sizeof item, "%02X", byte);
        text += (text.empty() ? "" : " ") + std::string(item);
    }
    return text;
}

uint32_t big_endian(const std::vector<uint8_t>& bytes, size_t at) {
    return uint32_t(bytes[at]) << 24 | uint32_t(bytes[at + 1]) << 16 | uint32_t(bytes[at + 2]) << 8 | bytes[at + 3];
}

// One write transfer, run to its end. With model set, the harness's register
// shadow takes the bytes at the commit strobe, as write_register does.
// Returns the time at which SDA rose for the stop.
uint64_t write_bytes(Harness& bench, uint16_t address, const std::vector<uint8_t>& data, bool model = false) {
    bool done = false;
    uint64_t finished = 0;
    auto end = [&](const I2cTransfer& transfer) {
        finished = transfer.finished_ps;
        done = true;
    };
    if (model)
        bench.write_async(address, data, end);
    else
        bench.i2c().write(address, data, end);
    while (!done)
        bench.run_for_us(1);
    uint64_t stop = finished - uint64_t(4 * kQuarterPs);
    std::printf("wrote %s at 0x%04X, stop at %.3f us\n", hex(data).c_str(), address, stop * 1e-6);
    return stop;
}

// Lane levels at the pads of both ports, seen after every evaluation
class PadMonitor {
  public:
    struct Port {
        int clock_code = 3;
        int data_code = 3;
        bool clock_level = false;
        bool toggled = false;
        uint64_t last_toggle = 0;
        uint64_t burst_start = 0;
        bool in_burst = false;
        std::vector<uint64_t> clock_requests;
        std::vector<std::pair<uint64_t, uint64_t>> bursts;
        // clock lane stopped without a trail, and how long a data burst had run then
        std::vector<std::pair<uint64_t, uint64_t>> clock_cuts;
        double clock_trail_min_ns = 1e9;
        double clock_trail_max_ns = 0;
    };

    explicit PadMonitor(Harness& bench) : bench_(bench) {
        bench.on_step = [this] { sample(); };
    }

    Port& port(int p) { return ports_[p]; }

    // first time the clock lane left LP-11 after the given time
    uint64_t clock_request_after(int p, uint64_t time) const {
        for (uint64_t request : ports_[p].clock_requests)
            if (request > time)
                return request;
        return 0;
    }

  private:
    void sample() {
        Vtb_top& top = bench_.top();
        uint64_t now = bench_.now();
        const uint8_t hs[2] = {top.csi_a_hs, top.csi_b_hs};
        const uint8_t lp_p[2] = {top.csi_a_lp_p, top.csi_b_lp_p};
        const uint8_t lp_n[2] = {top.csi_a_lp_n, top.csi_b_lp_n};
        for (int p = 0; p < 2; ++p) {
            Port& state = ports_[p];

            // clock lane: requests, and the trail from its last edge to LP-11
            int clock = ((lp_p[p] >> 4) & 1) * 2 + ((lp_n[p] >> 4) & 1);
            bool level = (hs[p] >> 4) & 1;
            if (clock == 0 && level != state.clock_level) {
                state.last_toggle = now;
                state.toggled = true;
            }
            state.clock_level = level;
            if (clock != state.clock_code) {
                if (state.clock_code == 3 && clock == 1) {
                    state.clock_requests.push_back(now);
                    state.toggled = false;
                }
                if (state.clock_code == 0 && clock == 3 && state.toggled) {
                    double trail = (now - state.last_toggle) * 1e-3;
                    if (trail < 30) {
                        // the data lanes can fall back to LP-11 an edge before the clock lane
                        uint64_t age = state.in_burst ? now - state.burst_start : 0;
                        if (!state.in_burst && !state.bursts.empty() && now - state.bursts.back().second < 20000)
                            age = state.bursts.back().second - state.bursts.back().first;
                        state.clock_cuts.push_back({now, age});
                    } else {
                        state.clock_trail_min_ns = std::min(state.clock_trail_min_ns, trail);
                        state.clock_trail_max_ns = std::max(state.clock_trail_max_ns, trail);
                    }
                    state.toggled = false;
                }
                state.clock_code = clock;
            }

            // data lane 0: bursts from LP-01 to LP-11
            int data = (lp_p[p] & 1) * 2 + (lp_n[p] & 1);
            if (data != state.data_code) {
                if (state.data_code == 3 && data == 1) {
                    state.in_burst = true;
                    state.burst_start = now;
                } else if (data == 3 && state.in_burst) {
                    state.bursts.push_back({state.burst_start, now});
                    state.in_burst = false;
                }
                state.data_code = data;
            }
        }
    }

    Harness& bench_;
    std::array<Port, 2> ports_;
};

// Packets of both receivers with their port and time, and the frame ends that
// each channel's model issued
class PacketLog {
  public:
    struct Record {
        int port;
        uint8_t channel;
        uint8_t type;
        uint16_t field;
        uint64_t time;
    };

    explicit PacketLog(Harness& bench) {
        for (int p = 0; p < 2; ++p) {
            auto forward = bench.receiver(p).on_packet;
            bench.receiver(p).on_packet = [this, p, forward](const Packet& packet, uint64_t time) {
                records.push_back({p, packet.virtual_channel, packet.data_type, packet.word_count, time});
                if (on_line && packet.data_type == kYuv422)
                    on_line(p, packet, time);
                forward(packet, time);
            };
        }
        bench.on_model_tick = [this, &bench](int channel, uint64_t, const sys::TickOutput& out) {
            for (const auto& command : out.commands)
                if (command.tag.frame_end)
                    frame_ends[channel].push_back(bench.now());
        };
    }

    size_t count(int port, int channel, int type, uint64_t from, uint64_t to) const {
        size_t total = 0;
        for (const Record& record : records)
            if ((port < 0 || record.port == port) && (channel < 0 || record.channel == channel) &&
                (type < 0 || record.type == type) && record.time >= from && record.time < to)
                ++total;
        return total;
    }

    uint64_t last(int port, int channel, int type) const {
        for (auto record = records.rbegin(); record != records.rend(); ++record)
            if (record->port == port && record->channel == channel && record->type == type)
                return record->time;
        return 0;
    }

    size_t frame_ends_before(int channel, uint64_t time) const {
        size_t total = 0;
        for (uint64_t end : frame_ends[channel])
            total += end < time;
        return total;
    }

    std::vector<Record> records;
    std::array<std::vector<uint64_t>, 4> frame_ends;
    std::function<void(int, const Packet&, uint64_t)> on_line;
};

// Compare a line packet with the bar table: pixel pair p is Cb Y Cr Y in bytes 4p to 4p + 3.
bool colour_bar_line(const Packet& packet, std::string& mismatch) {
    if (packet.payload.size() != 2560) {
        mismatch = "line of " + std::to_string(packet.payload.size()) + " bytes";
        return false;
    }
    for (int pair = 0; pair < 640; ++pair) {
        const uint8_t* bar = kBars[(2 * pair) / 160];
        const uint8_t* bytes = &packet.payload[4 * pair];
        if (bytes[0] != bar[1] || bytes[1] != bar[0] || bytes[2] != bar[2] || bytes[3] != bar[0]) {
            char text[120];
            std::snprintf(text, sizeof text, "pixel %d reads Cb %u Y %u Cr %u Y %u, bar %d is Y %u Cb %u Cr %u",
                          2 * pair, bytes[0], bytes[1], bytes[2], bytes[3], (2 * pair) / 160, bar[0], bar[1], bar[2]);
            mismatch = text;
            return false;
        }
    }
    return true;
}

// Reset values, read-back, T_INIT at a port start, port status and the colour bars
void register_file(HarnessConfig config) {
    Harness bench(config);
    PadMonitor pads(bench);
    PacketLog log(bench);
    ResultFile& results = bench.results();
    const std::string& name = config.name;

    // identification, strap and an empty address
    bench.run_for_us(150);
    std::printf("%s: identification and reset values\n", name.c_str());
    std::vector<uint8_t> ident = bench.read_bytes(kIdentification, 6);
    results.check(name + "_identification",
                  ident == std::vector<uint8_t>{0x4B, 0x53, 0x01, 0x05, 0x00, uint8_t(uint32_t(TB_SOURCE_ID) >> 24)},
                  "0x0000 to 0x0005 read " + hex(ident) + ", strap 0 for device 0x3C");

    // reset values of the soft resets, settings, D-PHY counts and interrupt enable
    std::vector<uint8_t> settings = bench.read_bytes(reg::kSoftReset, 1);
    std::vector<uint8_t> rest = bench.read_bytes(0x0014, 21);
    settings.insert(settings.end(), rest.begin(), rest.end());
    std::vector<uint8_t> expected(22, 0);
    expected[0x20 - 0x13] = 0x0F;
    expected[0x24 - 0x13] = 0x0C;
    expected[0x26 - 0x13] = 0x0F;
    expected[0x27 - 0x13] = 0xE4;
    expected[0x28 - 0x13] = 0xE4;
    std::vector<uint8_t> counts = bench.read_bytes(reg::kTimingInit, 12);
    std::vector<uint8_t> irq_enable = bench.read_bytes(reg::kIrqEnable, 3);
    results.check(name + "_reset_values",
                  settings == expected && counts == count_bytes(kCountReset) &&
                      irq_enable == std::vector<uint8_t>{0x00, 0x00, 0x00},
                  "0x0012 and 0x0014 to 0x0028 read " + hex(settings) + ", D-PHY counts " + hex(counts) +
                      ", IRQ_ENABLE to IRQ_VC_ENABLE " + hex(irq_enable));

    // both port blocks: not running, no errors, counters at 0
    std::string port_note;
    bool ports_clear = true;
    for (int p = 0; p < 2; ++p) {
        std::vector<uint8_t> block = bench.read_bytes(reg::port_block(p), 12);
        ports_clear &= (block[0] & 1) == 0 && std::all_of(block.begin() + 1, block.end(), [](uint8_t b) { return b == 0; });
        port_note += std::string(p ? ", port B " : "port A ") + hex(block);
    }
    results.check(name + "_port_reset_values", ports_clear, port_note);

    // interrupt status after power-up, and write one to clear
    std::printf("%s: interrupt status\n", name.c_str());
    uint8_t status_up = bench.read_bytes(reg::kIrqStatus, 1)[0];
    write_bytes(bench, reg::kIrqStatus, {0x01});
    uint8_t status_cleared = bench.read_bytes(reg::kIrqStatus, 1)[0];
    bool irq_high = bench.top().irq_n_seen;
    char note[200];
    std::snprintf(note, sizeof note, "0x%02X after power-up, 0x%02X after writing 0x01, irq_n %d", status_up,
                  status_cleared, irq_high);
    results.check(name + "_irq_status_w1c",
                  (status_up & 1) && !(status_cleared & 1) && irq_high,
                  note);

    // D-PHY counts inside their limits read back as written
    std::printf("%s: D-PHY counts\n", name.c_str());
    const std::array<int, kCounts> in_range = {8000, 6, 6, 12, 8, 11, 6, 24, 5, 15, 7};
    write_bytes(bench, reg::kTimingInit, count_bytes(in_range));
    std::vector<uint8_t> back = bench.read_bytes(reg::kTimingInit, 12);
    results.check(name + "_dphy_read_back", back == count_bytes(in_range),
                  "wrote " + hex(count_bytes(in_range)) + ", read " + hex(back));

    // colour bars on channel 0, from the next frame start on
    uint64_t pattern_from = write_bytes(bench, reg::kPatternEnable, {0x01}, true) + uint64_t(4 * bench.line_us() * 1e6);
    uint64_t bar_lines = 0, bar_wrong = 0;
    std::string first_mismatch;
    log.on_line = [&](int, const Packet& packet, uint64_t time) {
        uint64_t frame_start = log.last(0, 0, kFrameStart);
        if (packet.virtual_channel != 0 || frame_start < pattern_from || time < frame_start)
            return;
        std::string mismatch;
        ++bar_lines;
        if (!colour_bar_line(packet, mismatch) && bar_wrong++ == 0)
            first_mismatch = mismatch;
    };

    // port start with T_INIT at 8000 cycles
    std::printf("%s: port start\n", name.c_str());
    uint64_t enable_stop = write_bytes(bench, reg::kPortEnable, {0x03}, true);
    bench.run_for_us(120);
    double t_init_ns = in_range[0] * kByteCycleNs;
    std::string init_note;
    bool init_ok = true;
    for (int p = 0; p < 2; ++p) {
        uint64_t request = pads.clock_request_after(p, enable_stop);
        double measured = request ? (request - enable_stop) * 1e-3 : 0;
        init_ok &= request && measured >= t_init_ns && measured <= t_init_ns + 1500;
        std::snprintf(note, sizeof note, "%sport %c %.1f ns", p ? ", " : "", 'A' + p, measured);
        init_note += note;
    }
    std::snprintf(note, sizeof note, " from the stop to the clock lane's LP-01, T_INIT 8000 is %.1f ns", t_init_ns);
    results.check(name + "_t_init", init_ok, init_note + note);

    // running ports report it
    std::vector<uint8_t> status_a = bench.read_bytes(reg::port_block(0), 1);
    std::vector<uint8_t> status_b = bench.read_bytes(reg::port_block(1), 1);
    results.check(name + "_port_running", (status_a[0] & 1) && (status_b[0] & 1),
                  "PORT_STATUS A " + hex(status_a) + ", B " + hex(status_b));

    bench.run_lines(3 * frame_lines(config));
    results.check(name + "_colour_bars", bar_lines >= 16 && bar_wrong == 0,
                  std::to_string(bar_lines) + " lines of channel 0 against the bar table, " +
                      std::to_string(bar_wrong) + " differ" + (first_mismatch.empty() ? "" : ", " + first_mismatch));

    bench.finish_checks();

    // stopped ports report it once their clock lanes are back in LP-11
    status_a = bench.read_bytes(reg::port_block(0), 1);
    status_b = bench.read_bytes(reg::port_block(1), 1);
    results.check(name + "_port_stopped", !(status_a[0] & 1) && !(status_b[0] & 1),
                  "PORT_STATUS A " + hex(status_a) + ", B " + hex(status_b) + " after PORT_ENABLE 0");
}

// A frame start and a port start inside one transfer see none of it until its stop
void write_together(HarnessConfig config) {
    Harness bench(config);
    PadMonitor pads(bench);
    PacketLog log(bench);
    ResultFile& results = bench.results();
    const std::string& name = config.name;
    double quarter_us = kQuarterPs * 1e-6;
    char note[240];

    // Enable both ports in the transfer that also sets T_INIT to 12000. The
    // bytes between them clear EMBEDDED_ENABLE, keep both VC maps at their
    // reset value and go on through the empty addresses 0x0029 to 0x002F.
    bench.run_for_us(300);
    std::printf("%s: port start inside a transfer\n", name.c_str());
    std::vector<uint8_t> start = {0x03, 0x0C, 0x00, 0x00, 0xE4, 0xE4};
    start.resize(13, 0x00);
    start.push_back(0x2E);
    start.push_back(0xE0);
    uint64_t begin = bench.now();
    uint64_t stop = write_bytes(bench, reg::kPortEnable, start, true);
    bench.run_for_us(200);
    double t_init_ns = 12000 * kByteCycleNs;
    bool started_ok = true;
    std::string start_note;
    for (int p = 0; p < 2; ++p) {
        uint64_t request = pads.clock_request_after(p, begin);
        double after_stop = (double(request) - double(stop)) * 1e-3;
        started_ok &= request > stop && after_stop >= t_init_ns && after_stop <= t_init_ns + 1500;
        std::snprintf(note, sizeof note, "%sport %c clock LP-01 %.1f ns after the stop", p ? ", " : "", 'A' + p,
                      after_stop);
        start_note += note;
    }
    std::snprintf(note, sizeof note, ", T_INIT 12000 is %.1f ns, enable acknowledged %.1f us before the stop",
                  t_init_ns, 14 * 36 * quarter_us);
    results.check(name + "_port_start", started_ok, start_note + note);

    // Move channels 0 and 1 to port B and report port A down in one transfer,
    // stalled after every byte so that a frame start of every channel falls
    // between the two data bytes. Channels 2 and 3 never belong on port A, but
    // with the map alone in effect they would go there.
    bench.run_lines(2 * frame_lines(config));
    std::printf("%s: frame start inside a transfer\n", name.c_str());
    const int stall = 800;
    double byte_us = (36 + stall) * quarter_us;
    uint64_t frame_start = log.last(1, 2, kFrameStart);
    double frame_us = frame_lines(config) * bench.line_us();
    uint64_t next_start = frame_start + uint64_t(frame_us * 1e6);
    while (next_start < bench.now() + uint64_t((5 + 4 * byte_us + 200) * 1e6))
        next_start += uint64_t(frame_us * 1e6);

    // first data byte acknowledged half a stall before the frame start
    double first_ack_us = 5 * quarter_us + 3 * byte_us + 34 * quarter_us;
    bench.run_until(next_start - uint64_t((first_ack_us + stall * quarter_us / 2) * 1e6));
    uint64_t transfer_begin = bench.now();
    uint64_t first_ack = transfer_begin + uint64_t(first_ack_us * 1e6);
    bench.i2c().stall_quarters = stall;
    stop = write_bytes(bench, reg::kPortMap, {0x03, 0x01}, true);
    bench.i2c().stall_quarters = 0;
    size_t starts_inside = log.count(-1, 2, kFrameStart, first_ack, stop) + log.count(-1, 3, kFrameStart, first_ack, stop);
    bench.run_lines(2 * frame_lines(config));
    size_t misplaced = log.count(0, 2, -1, transfer_begin, bench.now()) + log.count(0, 3, -1, transfer_begin, bench.now());
    size_t on_b = log.count(1, -1, kFrameStart, stop, bench.now());
    std::snprintf(note, sizeof note,
                  "%zu frame starts of channels 2 and 3 between the first data byte and the stop, %zu of their "
                  "packets on port A, %zu frame starts on port B after the stop",
                  starts_inside, misplaced, on_b);
    results.check(name + "_frame_start", starts_inside > 0 && misplaced == 0 && on_b > 0, note);

    bench.finish_checks();
}

// D-PHY counts written outside their limits are clamped, read back clamped,
// and keep the lanes inside the D-PHY limits.
void dphy_limits(HarnessConfig config) {
    Harness bench(config);
    PadMonitor pads(bench);
    ResultFile& results = bench.results();
    const std::string& name = config.name;
    char note[240];

    auto check_counts = [&](const std::string& check, const std::array<int, kCounts>& written,
                            const std::array<int, kCounts>& expected) {
        write_bytes(bench, reg::kTimingInit, count_bytes(written));
        std::vector<uint8_t> back = bench.read_bytes(reg::kTimingInit, 12);
        std::string wrong;
        std::vector<uint8_t> want = count_bytes(expected);
        for (int i = 0; i < kCounts; ++i) {
            int at = i == 0 ? 0 : i + 1;
            int value = i == 0 ? back[0] << 8 | back[1] : back[at];
            int wanted = i == 0 ? want[0] << 8 | want[1] : want[at];
            if (value != wanted)
                wrong += std::string(wrong.empty() ? "" : ", ") + kCountNames[i] + " wrote " +
                         std::to_string(written[i]) + " read " + std::to_string(value) + " limit " +
                         std::to_string(wanted);
        }
        results.check(name + "_" + check, wrong.empty(), wrong.empty() ? "read " + hex(back) : wrong);
    };

    auto check_start = [&](const std::string& check, std::vector<int> ports, uint64_t stop, int t_init) {
        bench.run_for_us(t_init * kByteCycleNs * 1e-3 + 20);
        double wanted = t_init * kByteCycleNs;
        bool started = true;
        std::string starts;
        for (int port : ports) {
            uint64_t request = pads.clock_request_after(port, stop);
            double measured = request ? (request - stop) * 1e-3 : 0;
            started &= request && measured >= 100000 && measured >= wanted && measured <= wanted + 1500;
            std::snprintf(note, sizeof note, "port %c clock LP-01 %.1f ns after the stop, ", 'A' + port, measured);
            starts += note;
        }
        std::snprintf(note, sizeof note, "T_INIT %d is %.1f ns", t_init, wanted);
        results.check(name + "_" + check, started, starts + note);
    };

    // one below each minimum, then zero
    bench.run_for_us(150);
    std::printf("%s: counts below the minimum\n", name.c_str());
    std::array<int, kCounts> below;
    for (int i = 0; i < kCounts; ++i)
        below[i] = kCountMinimum[i] - 1;
    check_counts("below_minimum", below, kCountMinimum);
    check_counts("zero", std::array<int, kCounts>{}, kCountMinimum);

    // start both ports and send at the minimum counts
    uint64_t stop = write_bytes(bench, reg::kPortEnable, {0x03}, true);
    check_start("t_init_minimum", {0, 1}, stop, kCountMinimum[0]);
    bench.run_lines(1.5 * frame_lines(config));

    // the shortest LP-01 and LP-11 of the data lanes show the clamped counts in use
    std::string shortest;
    bool in_use = true;
    for (int p = 0; p < 2; ++p) {
        const auto& minimum = bench.receiver(p).timing_minimum();
        auto lpx = minimum.find("lpx"), exit = minimum.find("hs_exit");
        double lpx_ns = lpx == minimum.end() ? 0 : lpx->second * 1e-3;
        double exit_ns = exit == minimum.end() ? 0 : exit->second * 1e-3;
        in_use &= std::abs(lpx_ns - kCountMinimum[1] * kByteCycleNs) < 4 &&
                  exit_ns > kCountMinimum[5] * kByteCycleNs - 4 && exit_ns < (kCountMinimum[5] + 2) * kByteCycleNs + 4;
        std::snprintf(note, sizeof note, "%sport %c LP-01 %.1f ns, LP-11 %.1f ns", p ? ", " : "", 'A' + p, lpx_ns,
                      exit_ns);
        shortest += note;
    }
    std::snprintf(note, sizeof note, ", T_LPX 4 is %.1f ns and T_HS_EXIT 8 is %.1f ns", 4 * kByteCycleNs,
                  8 * kByteCycleNs);
    results.check(name + "_minimum_in_use", in_use, shortest + note);

    // one above each maximum where the register holds it, then all ones
    std::printf("%s: counts above the maximum\n", name.c_str());
    std::array<int, kCounts> above;
    for (int i = 0; i < kCounts; ++i)
        above[i] = std::min(kCountMaximum[i] + 1, i == 0 ? 65535 : 255);
    check_counts("above_maximum", above, kCountMaximum);
    bench.run_lines(frame_lines(config));

    // T_HS_TRAIL 9 would hold a short lane's trail for 134.7 ns
    double trail_ns[2];
    for (int p = 0; p < 2; ++p) {
        const auto& maximum = bench.receiver(p).timing_maximum();
        auto trail = maximum.find("hs_trail");
        trail_ns[p] = trail == maximum.end() ? 0 : trail->second * 1e-3;
    }
    std::snprintf(note, sizeof note, "longest HS trail to LP-11 so far port A %.1f ns, port B %.1f ns, limit %.1f ns",
                  trail_ns[0], trail_ns[1], kTrailToStopMaxNs);
    results.check(name + "_hs_trail_above_maximum",
                  trail_ns[0] > 0 && trail_ns[0] <= kTrailToStopMaxNs && trail_ns[1] > 0 &&
                      trail_ns[1] <= kTrailToStopMaxNs,
                  note);
    std::array<int, kCounts> ones;
    ones.fill(255);
    ones[0] = 65535;
    check_counts("all_ones", ones, kCountMaximum);

    // T_INIT written one byte at a time combines with the byte in use, then is clamped
    write_bytes(bench, uint16_t(reg::kTimingInit + 1), {0x00});
    uint32_t low_only = bench.read_register(reg::kTimingInit, 2);
    write_bytes(bench, reg::kTimingInit, {0x00});
    uint32_t high_only = bench.read_register(reg::kTimingInit, 2);
    std::snprintf(note, sizeof note, "0xFFFF then low byte 0x00 reads 0x%04X, then high byte 0x00 reads 0x%04X",
                  low_only, high_only);
    results.check(name + "_t_init_one_byte", low_only == 0xFF00 && high_only == uint32_t(kCountMinimum[0]), note);

    // restart port B on the maximum clock lane counts and T_INIT at its minimum
    std::printf("%s: port B restart at the maximum counts\n", name.c_str());
    bench.run_lines(frame_lines(config));
    bench.write_register(reg::kPortEnable, 0x01);
    bench.run_for_us(40);
    stop = write_bytes(bench, reg::kPortEnable, {0x03}, true);
    check_start("t_init_restart", {1}, stop, kCountMinimum[0]);
    bench.run_lines(1.5 * frame_lines(config));

    // back to the reset counts, then stop the ports for the final checks
    write_bytes(bench, reg::kTimingInit, count_bytes(kCountReset));
    bench.run_lines(2);

    // Only port B has stopped its clock so far, at T_CLK_TRAIL 9.
    std::string timing;
    bool trails_ok = true;
    for (int p = 0; p < 2; ++p) {
        const auto& maximum = bench.receiver(p).timing_maximum();
        auto trail = maximum.find("hs_trail");
        double hs_trail = trail == maximum.end() ? 0 : trail->second * 1e-3;
        double clock_trail = pads.port(p).clock_trail_max_ns;
        trails_ok &= hs_trail > 0 && hs_trail <= kTrailToStopMaxNs && clock_trail <= kTrailToStopMaxNs;
        if (p == 1)
            trails_ok &= clock_trail > 0;
        std::snprintf(note, sizeof note, "%sport %c HS trail up to %.1f ns, clock trail up to %.1f ns", p ? ", " : "",
                      'A' + p, hs_trail, clock_trail);
        timing += note;
    }
    std::snprintf(note, sizeof note, ", limit %.1f ns", kTrailToStopMaxNs);
    results.check(name + "_trail_maximum", trails_ok, timing + note);

    bench.finish_checks();
}

// Port errors, packets sent and abandoned, frames sent and dropped, and their interrupts
void port_counters(HarnessConfig config) {
    Harness bench(config);
    PadMonitor pads(bench);
    PacketLog log(bench);
    ResultFile& results = bench.results();
    const std::string& name = config.name;
    char note[300];

    // interrupts of frame drops and both ports' errors, from a clean status
    bench.run_for_us(300);
    write_bytes(bench, reg::kIrqStatus, {0xFF});
    write_bytes(bench, reg::kIrqEnable, {0xE0});
    bring_up(bench, {0, 1, 2, 3}, 1);
    bench.run_lines(2 * frame_lines(config));

    // a normal run sets no port error and abandons nothing
    std::printf("%s: normal run\n", name.c_str());
    std::vector<uint8_t> block_a = bench.read_bytes(reg::port_block(0), 12);
    std::vector<uint8_t> block_b = bench.read_bytes(reg::port_block(1), 12);
    uint8_t irq = bench.read_bytes(reg::kIrqStatus, 1)[0];
    std::snprintf(note, sizeof note, "PORT_ERRORS A 0x%02X B 0x%02X, PACKETS_ABANDONED A %u B %u, IRQ_STATUS 0x%02X",
                  block_a[1], block_b[1], big_endian(block_a, 8), big_endian(block_b, 8), irq);
    results.check(name + "_normal_run", block_a[1] == 0 && block_b[1] == 0 && big_endian(block_a, 8) == 0 &&
                                            big_endian(block_b, 8) == 0 && !(irq & 0xC0),
                  note);

    // clear the frame-drop bit of the start-up, then drop frames with both ports reported down
    std::printf("%s: frames dropped with both ports down\n", name.c_str());
    write_bytes(bench, reg::kIrqStatus, {0x20});
    bool quiet = bench.top().irq_n_seen;
    uint32_t dropped_before = bench.read_register(uint16_t(reg::channel_block(2) + reg::kFramesDropped), 4);
    bench.write_register(reg::kPortDown, 0x03);
    bench.run_lines(1.2 * frame_lines(config));
    bench.write_register(reg::kPortDown, 0x00);
    uint32_t dropped_after = bench.read_register(uint16_t(reg::channel_block(2) + reg::kFramesDropped), 4);
    irq = bench.read_bytes(reg::kIrqStatus, 1)[0];
    bool raised = !bench.top().irq_n_seen;
    write_bytes(bench, reg::kIrqEnable, {0xC0});
    bool masked = bench.top().irq_n_seen;
    std::snprintf(note, sizeof note,
                  "irq_n %d after the clear, channel 2 FRAMES_DROPPED %u to %u, IRQ_STATUS 0x%02X, irq_n low %d, "
                  "high %d with bit 5 masked",
                  quiet, dropped_before, dropped_after, irq, raised, masked);
    results.check(name + "_frame_drop_irq", quiet && dropped_after > dropped_before && (irq & 0x20) && raised && masked,
                  note);
    bench.run_lines(frame_lines(config));

    // Clear PACKETS_SENT of port A at many phases of the counter sweep. Each
    // read must hold exactly the packets that ended after the clear, except
    // those that ended within 1.5 us of the stop or of the read.
    std::printf("%s: clears against the counter sweep\n", name.c_str());
    const uint16_t sent_a = uint16_t(reg::port_block(0) + reg::kPacketsSent);
    double margin_ps = 1.5e6;
    double read_delay_ps = (5 + 3 * 36 + 5 + 36) * kQuarterPs + 38 * kQuarterPs / 16;
    const int rounds = 6;
    int exact = 0, wrong = 0;
    std::string first_wrong;
    uint64_t last_clear = 0;
    for (int round = 0; round < rounds; ++round) {
        bench.run_for_us(7 + 3.3 * round);
        uint64_t clear = write_bytes(bench, uint16_t(sent_a + round % 4), {0x00});
        last_clear = clear;
        bench.run_for_us(30 + 5.1 * round);
        uint64_t read_start = bench.now();
        uint32_t value = bench.read_register(sent_a, 4);
        uint64_t snapshot = read_start + uint64_t(read_delay_ps);
        size_t low = log.count(0, -1, -1, clear + uint64_t(margin_ps), snapshot - uint64_t(margin_ps));
        size_t high = log.count(0, -1, -1, clear - uint64_t(margin_ps), snapshot + uint64_t(margin_ps));
        exact += low == high;
        if (value < low || value > high) {
            if (wrong++ == 0) {
                std::snprintf(note, sizeof note, "round %d read %u, %zu to %zu packets ended after the clear", round,
                              value, low, high);
                first_wrong = note;
            }
        }
    }
    std::snprintf(note, sizeof note, "%d clears, %d reads exact and %d outside the range of the receiver", rounds, exact,
                  wrong);
    results.check(name + "_clear_against_sweep", wrong == 0, note + (first_wrong.empty() ? "" : ", " + first_wrong));

    // An sclk reset of port A aimed at the middle of a line burst abandons that packet.
    // Lines repeat at the frame period, so a line burst one frame earlier shows where.
    std::printf("%s: sclk reset of port A in a line burst\n", name.c_str());
    bench.run_lines(5);
    double write_ps = (5 + 4 * 36 + 3) * kQuarterPs + 38 * kQuarterPs / 16;
    double line_ps = bench.line_us() * 1e6;
    uint64_t frame_ps = uint64_t(frame_lines(config) * line_ps);
    // The harness holds back a write that ends near a frame start, so the
    // burst is taken from the middle of a frame.
    uint64_t target = UINT64_MAX;
    for (const auto& burst : pads.port(0).bursts) {
        uint64_t frame_start = 0;
        for (const auto& record : log.records)
            if (record.type == kFrameStart && record.time < burst.first)
                frame_start = record.time;
        uint64_t phase = burst.first - frame_start;
        if (burst.second - burst.first > 8000000 && frame_start && phase > 3 * line_ps &&
            phase < frame_ps - 4 * line_ps && burst.first + frame_ps > bench.now() + uint64_t(write_ps) + 5000000)
            target = std::min(target, burst.first + frame_ps + 3000000);
    }
    bench.run_until(target - uint64_t(write_ps));
    std::printf("%s: aiming the stop at %.3f us\n", name.c_str(), target * 1e-6);
    bench.soft_reset(reg::kSclkA);

    // Let the frame after the cut one end, so that the frame checker can pass over the cut one.
    bench.run_lines(1.5 * frame_lines(config));
    uint64_t cut_at = 0, cut_age = 0;
    for (const auto& cut : pads.port(0).clock_cuts)
        if (cut.first > target - 20000000 && cut.first < target + 20000000) {
            cut_at = cut.first;
            cut_age = cut.second;
        }
    bool line_cut = cut_age > 1000000 && cut_age < 8500000;

    // stop both ports, so that every counter holds still, and compare
    bench.write_register(reg::kPortEnable, 0x00);
    bench.run_lines(3);
    std::printf("%s: counters against the receivers\n", name.c_str());
    block_a = bench.read_bytes(reg::port_block(0), 12);
    block_b = bench.read_bytes(reg::port_block(1), 12);
    uint64_t now = bench.now();
    size_t whole_a = log.count(0, -1, -1, last_clear + uint64_t(margin_ps), now);
    size_t whole_a_high = log.count(0, -1, -1, last_clear - uint64_t(margin_ps), now);
    size_t whole_b = log.count(1, -1, -1, 0, now);
    uint32_t packets_a = big_endian(block_a, 4), abandoned_a = big_endian(block_a, 8);
    uint32_t packets_b = big_endian(block_b, 4), abandoned_b = big_endian(block_b, 8);
    std::snprintf(note, sizeof note,
                  "clock lane cut at %.3f us, %.2f us into a burst; port A sent %u (receiver %zu to %zu since the "
                  "last clear), abandoned %u; port B sent %u (receiver %zu), abandoned %u",
                  cut_at * 1e-6, cut_age * 1e-6, packets_a, whole_a, whole_a_high, abandoned_a, packets_b, whole_b, abandoned_b);
    results.check(name + "_packets", line_cut && packets_a >= whole_a && packets_a <= whole_a_high && abandoned_a == 1 &&
                                         packets_b == whole_b && abandoned_b == 0,
                  note);

    // port errors: only the underflow bit of port A may be set around its sclk reset
    irq = bench.read_bytes(reg::kIrqStatus, 1)[0];
    std::snprintf(note, sizeof note, "PORT_ERRORS A 0x%02X B 0x%02X, IRQ_STATUS 0x%02X", block_a[1], block_b[1], irq);
    results.check(name + "_port_errors", (block_a[1] & 0xFB) == 0 && block_b[1] == 0 && !(irq & 0x80) &&
                                             bool(irq & 0x40) == bool(block_a[1] & 0x04),
                  note);
    write_bytes(bench, uint16_t(reg::port_block(0) + reg::kPortErrors), {0x07});
    write_bytes(bench, reg::kIrqStatus, {0xC0});
    uint8_t errors_cleared = bench.read_bytes(uint16_t(reg::port_block(0) + reg::kPortErrors), 1)[0];
    uint8_t irq_cleared = bench.read_bytes(reg::kIrqStatus, 1)[0];
    std::snprintf(note, sizeof note, "PORT_ERRORS A 0x%02X and IRQ_STATUS 0x%02X after writing ones", errors_cleared,
                  irq_cleared);
    results.check(name + "_port_errors_clear", errors_cleared == 0 && !(irq_cleared & 0xC0), note);

    // every frame end counted once, as sent when its frame end packet arrived whole
    std::string frames;
    bool frames_ok = true;
    for (int c = 0; c < 4; ++c) {
        uint64_t read_start = bench.now();
        std::vector<uint8_t> counters = bench.read_bytes(uint16_t(reg::channel_block(c) + reg::kFramesSent), 8);
        uint32_t sent = big_endian(counters, 0), dropped = big_endian(counters, 4);
        size_t ends_received = log.count(-1, c, kFrameEnd, 0, read_start);
        size_t ends_low = log.frame_ends_before(c, read_start - uint64_t(3 * line_ps));
        size_t ends_high = log.frame_ends_before(c, read_start);
        frames_ok &= sent == ends_received && sent + dropped >= ends_low && sent + dropped <= ends_high;
        std::snprintf(note, sizeof note, "%svc%d sent %u (frame ends received %zu), dropped %u (%zu to %zu issued)",
                      c ? ", " : "", c, sent, ends_received, dropped, ends_low, ends_high);
        frames += note;
    }
    results.check(name + "_frames", frames_ok, frames);
    for (int c = 0; c < 4; ++c) {
        std::string ends;
        for (uint64_t end : log.frame_ends[c])
            ends += " " + std::to_string(end / 1000000);
        std::printf("%s: channel %d frame ends issued at (us)%s\n", name.c_str(), c, ends.c_str());
        ends.clear();
        for (const auto& record : log.records)
            if (record.channel == c && (record.type == kFrameStart || record.type == kFrameEnd))
                ends += std::string(record.type == kFrameStart ? " S" : " E") + std::to_string(record.time / 1000000);
        std::printf("%s: channel %d frame starts and ends received at (us)%s\n", name.c_str(), c, ends.c_str());
    }

    bench.finish_checks();
}

}  // namespace

const ScenarioTable kRegisterScenarios = {
    {"register_file", register_file},
    {"write_together", write_together},
    {"dphy_limits", dphy_limits},
    {"port_counters", port_counters},
};

}  // namespace ks
