// System model: frame timer, de-interlacer, line SRAM entries, port output
#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <memory>
#include <string>
#include <vector>

#include "ks_balance.h"

namespace ks {
namespace sys {

constexpr int kWidth = 1280;
constexpr int kLineBytes = 2 * kWidth;
constexpr int kDelay = 6;

// embedded-data packet
constexpr uint8_t kEmbeddedType = 0x12;
constexpr int kEmbeddedBytes = 20;
constexpr uint8_t kEmbeddedFormat = 0x02;

// The RTL raises line_tick 92 dec cycles after the model's tick sample, and
// the frame timer's slot step follows two cycles later.
constexpr uint64_t kTickCycles = 92;
constexpr uint64_t kSnapshotCycles = kTickCycles + 2;

// dec line-period counter of the stamp
constexpr uint64_t kStampCycles = 3600;
constexpr uint64_t kStampLines = 1500;

enum Reason : uint8_t {
    kNoSignal = 0x01,
    kStoreNotReady = 0x02,
    kReset = 0x04,
    kSramFault = 0x08,
    kCut = 0x10,
};

struct Tag {
    bool has_line = false;
    bool frame_start = false;
    bool frame_end = false;
    bool flag_start = false;
    bool flag_end = false;
    uint8_t reason = 0;
    uint16_t frame_number = 0;
    bool has_embedded = false;
    uint16_t stamp = 0;

    uint64_t pack() const;
    static Tag unpack(uint64_t bits);
};

enum class Op : uint8_t { bare_end = 0, black = 1, pattern = 2, blend = 3, copy = 4 };

struct ChannelSettings {
    bool valid = true;
    bool enable = true;
    bool pattern_enable = false;
    uint8_t pattern_kind = 0;
    bool embedded_enable = true;
};

// What the frame timer sees on one line_tick
struct TickInput {
    uint8_t kind = 3;  // 0 normal, 1 broad top, 2 broad bottom, 3 no sync
    bool locked = false;
    bool store_ready = true;  // high on every cycle since the previous tick
    ChannelSettings settings;
};

// Frame timer's part of the embedded-data snapshot, and the timestamp that
// the channel model adds to it
struct TimerSnapshot {
    bool bottom = false;
    uint8_t state = 0;  // as the frame start tick leaves it
    bool store_ready = false;
    uint32_t field_count = 0;
    uint32_t timestamp = 0;  // dec cycles since the dec reset, in the snapshot cycle
};

struct Command {
    Op op = Op::black;
    int line = 0;  // output line j
    Tag tag;
    uint8_t pattern_kind = 0;
    uint16_t m = 0;  // top field index of the frame
    bool bob = false;
    TimerSnapshot snapshot;  // of a frame start
};

struct TickOutput {
    bool write = false;
    int write_buffer = 0;
    int write_line = 0;
    std::vector<Command> commands;
    int state = 0;  // 0 no signal, 1 acquiring, 2 locked
    bool relock = false;
    bool flagged = false;
};

// Channel frame timer, one call per line_tick
class FrameTimer {
  public:
    explicit FrameTimer(int active_lines);

    TickOutput tick(const TickInput& input);

    int field_lines() const { return field_; }
    int frame_slot() const { return 2 * field_; }
    int frame_position() const { return frame_position_; }
    int field_position() const { return position_; }
    bool camera_locked() const { return signal_ && phase_valid_ && confirmed_; }
    bool top() const { return top_; }
    uint16_t m() const { return m_; }
    uint32_t field_count() const { return field_count_; }

  private:
    int active_;
    int field_;

    // signal
    int unlocked_ticks_ = 8;
    int no_sync_ticks_ = 8;
    bool signal_ = false;

    // broad-line run
    int run_ = 0;
    int run_top_ = 0;
    int run_bottom_ = 0;

    // vertical phase
    int position_ = 0;
    bool phase_valid_ = false;
    bool confirmed_ = false;
    int misses_ = 0;
    int strays_ = 0;
    int stray_position_ = 0;
    int gaps_ = 0;
    bool top_ = true;
    bool field_good_ = false;
    bool previous_top_ = false;
    bool previous_good_ = false;
    uint16_t m_ = 65535;
    std::array<bool, 4> buffer_valid_{};
    std::array<uint16_t, 4> buffer_index_{};

    // frame slot
    int frame_position_ = 0;
    bool in_progress_ = false;
    bool frame_sent_ = false;
    bool frame_live_ = false;
    bool frame_pattern_ = false;
    bool frame_bob_ = false;
    uint8_t frame_pattern_kind_ = 0;
    uint8_t frame_start_reason_ = 0;
    uint16_t frame_m_ = 0;
    bool broken_ = false;
    uint8_t break_reason_ = 0;
    bool timer_locked_ = false;
    uint16_t frame_number_ = 0;
    bool frame_embedded_ = false;
    uint32_t field_count_ = 0;
};

// One channel's field buffers and output line arithmetic
class Deinterlacer {
  public:
    explicit Deinterlacer(int active_lines);

    void write_line(int buffer, int line, const uint8_t* y, const uint8_t* c);

    // 2560 bytes of the line SRAM entry, Cb Y Cr Y
    std::vector<uint8_t> build(const Command& command) const;

  private:
    struct Line {
        std::array<uint8_t, kWidth> y{};
        std::array<uint8_t, kWidth> c{};
    };
    const Line& line(int buffer, int k) const { return buffers_[buffer][k]; }

    int active_;
    std::array<std::vector<Line>, 4> buffers_;
};

std::vector<uint8_t> pattern_line(uint8_t kind, int line, uint16_t frame_number);
std::vector<uint8_t> black_line();

// Line SRAM entry as the byte side releases it
struct Entry {
    Tag tag;
    std::vector<uint8_t> bytes;
    bool unpredictable = false;  // content may end in black words anywhere
    bool blend = false;          // a blend line 2k
    uint64_t tick = 0;           // tick count of the channel when issued
    uint64_t sample = 0;         // ADC sample of that tick
    std::vector<uint8_t> embedded;
    bool embedded_unpredictable = false;  // the decoder was reset before its snapshot
};

// Payload of the embedded-data packet
struct DecoderSnapshot {
    bool signal = false;
    bool line_lock = false;
    bool carrier = false;
    uint16_t gain = 0;
    uint16_t blank = 0;
};
std::vector<uint8_t> embedded_payload(const DecoderSnapshot& decoder, const TimerSnapshot& timer, const Tag& tag);

// Decoder, frame timer and de-interlacer of one channel, fed with ADC codes
class ChannelModel {
  public:
    ChannelModel(int channel, int active_lines);
    ~ChannelModel();

    void push(uint16_t code);

    // settings and field store state as seen from the next tick on
    ChannelSettings settings;
    bool store_ready = true;

    // Restart the decoder and timer as a dec-domain reset does
    void reset();

    // dec cycles that the stamp and timestamp counters have counted when the
    // decoder's sample 0 is at its input. The snapshot cycle of a tick at
    // sample s is then s + kSnapshotCycles + cycle_offset, which is the
    // timestamp, and the stamp is that cycle in line periods. Set it again at
    // every dec reset release.
    int64_t cycle_offset = 0;

    std::function<void(const Entry&)> on_entry;
    std::function<void(uint64_t tick, const TickOutput&)> on_tick;

    uint64_t samples() const { return samples_; }
    uint64_t ticks() const { return ticks_; }
    const FrameTimer& timer() const { return *timer_; }
    int channel() const { return channel_; }
    uint64_t relocks = 0, flagged_frames = 0;

  private:
    struct Pending {
        Entry entry;
        TimerSnapshot timer;
    };
    void handle_tick(uint8_t kind, bool locked, uint64_t sample);
    void handle_line(const uint8_t* y, const uint8_t* c);
    void finish_snapshot(Pending& pending);

    int channel_;
    int active_;
    std::unique_ptr<FrameTimer> timer_;
    std::unique_ptr<Deinterlacer> deinterlacer_;
    struct DecoderHolder;
    std::unique_ptr<DecoderHolder> decoder_;
    uint64_t samples_ = 0;
    uint64_t ticks_ = 0;
    bool write_pending_ = false;
    int write_buffer_ = 0;
    int write_line_ = 0;
    std::deque<Pending> recent_;
    bool store_ready_seen_ = false;
};

// CSI-2 packets of one virtual channel, as the receiver rebuilds them
struct ExpectedPacket {
    uint8_t data_type = 0;
    uint16_t data = 0;
    std::vector<uint8_t> payload;
    bool unpredictable = false;
};

// Packets of one line SRAM entry in sending order
std::vector<ExpectedPacket> entry_packets(const Entry& entry);

// Port settings as the scheduler applies them at a channel's frame start
struct PortSettings {
    std::array<bool, 2> enable{{true, true}};
    std::array<bool, 2> down{{false, false}};
    std::array<uint8_t, 4> map{{0, 0, 1, 1}};
    std::array<bool, 4> channel_enable{{true, true, true, true}};
    uint8_t vc_map = 0xE4;
    uint8_t vc_map_failover = 0xE4;
};

// Port a channel uses (-1 for none) and whether it decimates, under the given settings
int channel_port(const PortSettings& settings, int channel);
bool channel_decimates(const PortSettings& settings, int channel);

// Virtual channel of the channel's frames, from the failover map while a port is down
int channel_vc(const PortSettings& settings, int channel);

// Another enabled channel of the channel's port has the same virtual channel
bool channel_vc_shared(const PortSettings& settings, int channel);

// Times between which the scheduler takes an entry, in a unit that the four
// channels share (ps in the testbench, dec cycles in ks_model)
struct Window {
    uint64_t from = 0;
    uint64_t to = 0;
};

class ChannelOutput;

// Virtual channels held open on the ports by sent frames, shared by the four
// outputs of one model. A frame holds its VC from its start entry to its end
// entry, or until its port's link goes down or the byte domain is reset.
class OpenChannels {
  public:
    enum Held : uint8_t { kFree = 0, kMaybe = 1, kHeld = 2 };
    enum State : uint8_t { kNone, kSure, kPossible };

    // A frame end packet leaves up to this long after its entry's window.
    uint64_t slack = 0;

    int open(int channel, int port, int vc, Window start, State state);
    void set_state(int hold, State state) { holds_[size_t(hold)].state = state; }
    void close(int hold, Window end);
    void link_down(int port, uint64_t time);
    void clear(uint64_t time);

    // Whether another channel's frame holds the VC on the port when an entry
    // is taken in the window. A holder whose end is not known yet is taken to
    // be open, so ask only once the entry's own frame has ended.
    Held held(int channel, int port, int vc, Window window) const;

    // Whether another channel's frame may still hold the VC from before the window
    bool contested(int channel, int port, int vc, Window window) const;

    // Outputs whose frame waits for its VC to be decided. Before an entry
    // whose window opens at the given time, every wait whose start window has
    // closed is decided, earliest first, so that the balance learns a drop
    // before the next frame start that it can affect.
    void wait(ChannelOutput* output);
    void decide_waiting(uint64_t time);

  private:
    struct Hold {
        int channel = 0;
        int port = 0;
        int vc = 0;
        Window start;
        Window end;
        bool ended = false;
        State state = kNone;
    };
    void end_at(Hold& hold, uint64_t time);

    std::vector<Hold> holds_;
    std::vector<ChannelOutput*> waiting_;
};

// Frame filter of the port scheduler for one channel. The enable of a port
// means its link is up: enabled and its clock lane running.
class ChannelOutput {
  public:
    explicit ChannelOutput(int channel) : channel_(channel) {}

    // Frame choice of decimated channels, shared by the four outputs
    Balance* balance = nullptr;

    // Open virtual channels, shared by the four outputs
    OpenChannels* open = nullptr;

    bool decide(const Tag& tag, const PortSettings& settings) const;

    // Entries in order. The scheduler takes a frame start between two times
    // whose settings are given, and where they decide differently the frame
    // is optional. A frame whose VC another channel's frame may hold is decided
    // only at its own frame end, so its entries are held back until then.
    void entry(const Entry& entry, const PortSettings& early, const PortSettings& late, Window window);
    void entry(const Entry& entry, const PortSettings& settings, Window window) {
        this->entry(entry, settings, settings, window);
    }

    // Ports and VCs on which the frame in progress may be sent, as bit masks
    struct Route {
        uint8_t ports = 0;
        uint8_t vcs = 0;
    };
    const Route& route() const { return route_; }

    std::function<void(const Entry&, bool optional)> on_sent;

    // Frame starts by decision, and frame end entries by how the scheduler counts them
    uint64_t frames_sent = 0, frames_dropped = 0, frames_optional = 0;
    uint64_t vc_drops = 0, vc_drops_possible = 0;
    uint64_t ends_dropped = 0, ends_dropped_possible = 0;

    // VC drops so far at most, a frame still undecided included
    uint64_t vc_drops_bound() const { return vc_drops_possible + pending_; }

    // The frame waits for its VC although its start entry is taken before the time
    bool waiting_before(uint64_t time) const { return pending_ && start_window_.to < time; }
    uint64_t start_taken_by() const { return start_window_.to; }
    void decide_vc() {
        if (pending_)
            resolve();
    }

    // The scheduler reported a frame start dropped for its VC at this time.
    // Where the model only knows that its frame may be dropped, a report
    // inside the window of its start entry decides the balance, because either
    // order of two close frame starts is allowed. The report can come before
    // the model releases the entry.
    void vc_drop_seen(uint64_t time);

    // The port's link went down: the frame in progress loses the rest of its packets.
    void link_down(int port, uint64_t time);

    // A dec reset: the byte side ends the frame in progress within the window,
    // which frees its VC.
    void cut(Window window);

    // A byte-domain reset drops the frame in progress, closes every VC and
    // clears the balance.
    void reset(uint64_t time);

  private:
    struct Choice {
        bool want = false;
        int port = -1;
        int vc = 0;
        int hold = -1;
    };
    void start(const Entry& entry, const PortSettings& early, const PortSettings& late, Window window);
    void resolve();
    void settle(std::array<bool, 2> allowed, std::array<bool, 2> free);
    void finish(Window window, bool ended);
    void release(const Entry& entry);

    int channel_;
    bool in_frame_ = false;
    bool sending_ = false;
    bool optional_ = false;
    bool pending_ = false;
    bool drop_possible_ = false;  // decided as possibly dropped, not yet passed to the balance
    std::array<uint64_t, 4> drops_seen_{{UINT64_MAX, UINT64_MAX, UINT64_MAX, UINT64_MAX}};
    bool drop_seen() const;
    Window start_window_;
    std::array<Choice, 2> choices_{};
    std::vector<Entry> held_back_;
    Route route_;
    uint64_t link_cut_ = UINT64_MAX;
};

}  // namespace sys
}  // namespace ks
