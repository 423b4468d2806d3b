// Channel model: decoder, frame timer, de-interlacer

#include "ks_decode.h"
#include "ks_system.h"

#include <algorithm>

namespace ks {
namespace sys {

struct ChannelModel::DecoderHolder {
    decode::Decoder decoder;
};

ChannelModel::ChannelModel(int channel, int active_lines) : channel_(channel), active_(active_lines) {
    deinterlacer_.reset(new Deinterlacer(active_lines));
    reset();
}

ChannelModel::~ChannelModel() {
    while (!recent_.empty()) {
        finish_snapshot(recent_.front());
        if (on_entry)
            on_entry(recent_.front().entry);
        recent_.pop_front();
    }
}

void ChannelModel::reset() {
    // take the snapshots that the old decoder can still give
    for (Pending& pending : recent_)
        finish_snapshot(pending);

    timer_.reset(new FrameTimer(active_));
    decoder_.reset(new DecoderHolder);
    decoder_->decoder.on_tick = [this](const decode::LineTick& tick) {
        handle_tick(uint8_t(tick.kind), tick.locked, tick.sample);
    };
    decoder_->decoder.on_line = [this](const decode::DecodedLine& line) { handle_line(line.y, line.c); };
    write_pending_ = false;

    // the first tick after a reset has no tick before it, so it never sees the store ready
    store_ready_seen_ = false;
}

void ChannelModel::push(uint16_t code) {
    ++samples_;
    decoder_->decoder.push(code);
}

void ChannelModel::handle_tick(uint8_t kind, bool locked, uint64_t sample) {
    TickInput input;
    input.kind = kind;
    input.locked = locked;
    input.store_ready = store_ready && store_ready_seen_;
    input.settings = settings;

    // a blend line issued on one of the two ticks before a store drop may end in black words
    if (!input.store_ready && store_ready_seen_)
        for (auto& pending : recent_)
            if (pending.entry.blend && pending.entry.tick + 2 >= ticks_)
                pending.entry.unpredictable = true;

    store_ready_seen_ = store_ready;
    write_pending_ = false;
    TickOutput out = timer_->tick(input);
    if (out.write) {
        write_pending_ = true;
        write_buffer_ = out.write_buffer;
        write_line_ = out.write_line;
    }
    relocks += out.relock;
    flagged_frames += out.flagged;

    for (const Command& command : out.commands) {
        Pending pending;
        Entry& entry = pending.entry;
        entry.tag = command.tag;
        entry.bytes = deinterlacer_->build(command);
        entry.blend = command.op == Op::blend;
        entry.tick = ticks_;
        entry.sample = sample;
        pending.timer = command.snapshot;
        if (entry.tag.frame_start) {
            int64_t cycle = int64_t(sample + kSnapshotCycles) + cycle_offset;
            entry.tag.stamp = uint16_t(uint64_t(std::max<int64_t>(cycle, 0)) / kStampCycles % kStampLines);
            pending.timer.timestamp = uint32_t(uint64_t(cycle));
        }
        recent_.push_back(std::move(pending));
    }
    if (on_tick)
        on_tick(ticks_, out);
    ++ticks_;

    while (!recent_.empty() && recent_.front().entry.tick + 3 <= ticks_) {
        finish_snapshot(recent_.front());
        if (on_entry)
            on_entry(recent_.front().entry);
        recent_.pop_front();
    }
}

// The decoder part of the snapshot comes from its registers a cycle after the
// RTL's line_tick, which the decoder model reaches only after its own tick.
void ChannelModel::finish_snapshot(Pending& pending) {
    Entry& entry = pending.entry;
    if (!entry.tag.has_embedded || !entry.embedded.empty())
        return;
    uint64_t cycle = entry.sample + kSnapshotCycles;
    const decode::Decoder& decoder = decoder_->decoder;
    if (decoder.samples() <= cycle)
        entry.embedded_unpredictable = true;
    decode::Registers registers = decoder.registers_at(std::min(cycle, decoder.samples() - 1));
    DecoderSnapshot snapshot;
    snapshot.signal = registers.status.signal;
    snapshot.line_lock = registers.status.line_lock;
    snapshot.carrier = registers.status.carrier;
    snapshot.gain = registers.gain;
    snapshot.blank = registers.blank;
    entry.embedded = embedded_payload(snapshot, pending.timer, entry.tag);
}

std::vector<ExpectedPacket> entry_packets(const Entry& entry) {
    std::vector<ExpectedPacket> packets;
    const Tag& tag = entry.tag;
    if (tag.frame_start)
        packets.push_back({0x00, tag.frame_number, {}, false});
    if (tag.flag_start)
        packets.push_back({0x08, tag.reason, {}, false});
    if (tag.has_embedded)
        packets.push_back({kEmbeddedType, 0, entry.embedded, entry.embedded_unpredictable});
    if (tag.has_line)
        packets.push_back({0x1E, 0, entry.bytes, entry.unpredictable});
    if (tag.flag_end)
        packets.push_back({0x08, tag.reason, {}, false});
    if (tag.frame_end)
        packets.push_back({0x01, tag.frame_number, {}, false});
    return packets;
}

int channel_port(const PortSettings& settings, int channel) {
    if (settings.down[0] && settings.down[1])
        return -1;
    if (settings.down[0] != settings.down[1])
        return settings.down[0] ? 1 : 0;
    return settings.map[channel] & 1;
}

bool channel_decimates(const PortSettings& settings, int channel) {
    int port = channel_port(settings, channel);
    if (port < 0)
        return false;
    int sharing = 0;
    for (int other = 0; other < 4; ++other)
        if (settings.channel_enable[other] && channel_port(settings, other) == port)
            ++sharing;
    return sharing > 2;
}

unsigned decimating_channels(const PortSettings& settings) {
    unsigned mask = 0;
    for (int c = 0; c < 4; ++c)
        mask |= unsigned(channel_decimates(settings, c)) << c;
    return mask;
}

int channel_vc(const PortSettings& settings, int channel) {
    uint8_t map = settings.down[0] || settings.down[1] ? settings.vc_map_failover : settings.vc_map;
    return (map >> (2 * channel)) & 3;
}

bool channel_vc_shared(const PortSettings& settings, int channel) {
    int port = channel_port(settings, channel);
    for (int other = 0; other < 4; ++other)
        if (other != channel && settings.channel_enable[other] && port >= 0 &&
            channel_port(settings, other) == port && channel_vc(settings, other) == channel_vc(settings, channel))
            return true;
    return false;
}

int OpenChannels::open(int channel, int port, int vc, Window start, State state) {
    Hold hold;
    hold.channel = channel;
    hold.port = port;
    hold.vc = vc;
    hold.start = start;
    hold.state = state;
    holds_.push_back(hold);
    return int(holds_.size() - 1);
}

void OpenChannels::close(int index, Window end) {
    Hold& hold = holds_[size_t(index)];
    if (!hold.ended) {
        hold.ended = true;
        hold.end = {end.from, end.to + slack};
    }
}

void OpenChannels::end_at(Hold& hold, uint64_t time) {
    if (hold.state == kNone || hold.start.from > time)
        return;
    if (!hold.ended) {
        hold.ended = true;
        hold.end = {time, time};
    } else if (hold.end.to > time) {
        hold.end.to = time;
        hold.end.from = std::min(hold.end.from, time);
    }
}

void OpenChannels::link_down(int port, uint64_t time) {
    for (Hold& hold : holds_)
        if (hold.port == port)
            end_at(hold, time);
}

void OpenChannels::clear(uint64_t time) {
    for (Hold& hold : holds_)
        end_at(hold, time);
}

OpenChannels::Held OpenChannels::held(int channel, int port, int vc, Window window) const {
    Held result = kFree;
    for (const Hold& hold : holds_) {
        if (hold.state == kNone || hold.channel == channel || hold.port != port || hold.vc != vc)
            continue;
        if (hold.start.from > window.to)
            continue;
        if (hold.ended && hold.end.to < window.from)
            continue;

        // taken in either order, or closed near this entry
        Held here = kMaybe;
        bool before = hold.start.to < window.from;
        bool after = !hold.ended || hold.end.from > window.to;
        if (before && after && hold.state == kSure)
            here = kHeld;
        result = std::max(result, here);
    }
    return result;
}

bool OpenChannels::contested(int channel, int port, int vc, Window window) const {
    for (const Hold& hold : holds_)
        if (hold.state != kNone && hold.channel != channel && hold.port == port && hold.vc == vc &&
            (!hold.ended || hold.end.to >= window.from))
            return true;
    return false;
}

void OpenChannels::wait(ChannelOutput* output) {
    if (std::find(waiting_.begin(), waiting_.end(), output) == waiting_.end())
        waiting_.push_back(output);
}

void OpenChannels::decide_waiting(uint64_t time) {
    for (;;) {
        ChannelOutput* first = nullptr;
        for (ChannelOutput* output : waiting_)
            if (output->waiting_before(time) && (!first || output->start_taken_by() < first->start_taken_by()))
                first = output;
        if (!first)
            break;
        first->decide_vc();
    }
}

// A decimated channel sends the frames that the balance chooses.
bool ChannelOutput::decide(const Tag& tag, const PortSettings& settings) const {
    int port = channel_port(settings, channel_);
    if (port < 0 || !settings.enable[port])
        return false;
    return !channel_decimates(settings, channel_) ||
           (balance && balance->wanted(channel_, tag.stamp, decimating_channels(settings),
                                       channel_vc_shared(settings, channel_)));
}

void ChannelOutput::entry(const Entry& entry, const PortSettings& early, const PortSettings& late, Window window) {
    if (open)
        open->decide_waiting(window.from);
    if (entry.tag.frame_start)
        start(entry, early, late, window);
    if (!in_frame_)
        return;
    if (pending_)
        held_back_.push_back(entry);
    else
        release(entry);
    if (entry.tag.frame_end)
        finish(window, true);
}

void ChannelOutput::release(const Entry& entry) {
    if (sending_ && on_sent)
        on_sent(entry, optional_);
}

void ChannelOutput::start(const Entry& entry, const PortSettings& early, const PortSettings& late, Window window) {
    // a frame that never reached its end was cut by a reset of the model
    if (in_frame_)
        finish(window, false);

    const PortSettings* settings[2] = {&early, &late};
    for (int k = 0; k < 2; ++k) {
        Choice& choice = choices_[k];
        choice = Choice();
        choice.want = decide(entry.tag, *settings[k]);
        choice.port = channel_port(*settings[k], channel_);
        choice.vc = channel_vc(*settings[k], channel_);
    }
    if (balance) {
        unsigned decimating = decimating_channels(late);
        bool decimated = (decimating >> channel_) & 1;
        balance->record(channel_, entry.tag.stamp,
                        !decimated || balance->wanted(channel_, entry.tag.stamp, decimating,
                                                      channel_vc_shared(late, channel_)));
    }
    in_frame_ = true;
    start_window_ = window;
    link_cut_ = UINT64_MAX;
    drop_possible_ = false;
    route_ = Route();

    // Another channel that holds this VC or may take it at the same time
    // defers the decision.
    pending_ = false;
    for (int k = 0; k < 2 && open; ++k) {
        const Choice& choice = choices_[k];
        if (!choice.want)
            continue;
        pending_ = pending_ || open->contested(channel_, choice.port, choice.vc, window);
        for (int other = 0; other < 4; ++other)
            pending_ = pending_ || (other != channel_ && channel_port(*settings[k], other) == choice.port &&
                                    channel_vc(*settings[k], other) == choice.vc);
    }

    // one hold for each route the frame may take, the same route held once
    bool same = choices_[0].port == choices_[1].port && choices_[0].vc == choices_[1].vc;
    for (int k = 0; k < 2 && open; ++k) {
        Choice& choice = choices_[k];
        if (!choice.want)
            continue;
        if (k == 1 && same && choices_[0].hold >= 0)
            choice.hold = choices_[0].hold;
        else
            choice.hold = open->open(channel_, choice.port, choice.vc, window, OpenChannels::kPossible);
    }
    if (pending_) {
        open->wait(this);
        return;
    }

    settle({{choices_[0].want, choices_[1].want}}, {{true, true}});
}

// Decide a deferred frame once every frame that could hold its VC is known
void ChannelOutput::resolve() {
    std::array<OpenChannels::Held, 2> held{};
    std::array<bool, 2> free{};
    bool vc_sure = true, vc_possible = false;
    for (int k = 0; k < 2; ++k) {
        const Choice& choice = choices_[k];
        if (!choice.want) {
            vc_sure = false;
            continue;
        }
        held[k] = open->held(channel_, choice.port, choice.vc, start_window_);
        free[k] = held[k] == OpenChannels::kFree;
        vc_possible = vc_possible || held[k] != OpenChannels::kFree;
        vc_sure = vc_sure && held[k] == OpenChannels::kHeld;
    }
    vc_drops += vc_sure;
    vc_drops_possible += vc_possible;

    // Pass a sure drop to the balance, and a possible one once the scheduler
    // has reported it
    drop_possible_ = vc_possible && !vc_sure;
    if (balance && (vc_sure || (drop_possible_ && drop_seen()))) {
        balance->vc_dropped(channel_);
        drop_possible_ = false;
    }

    // a route whose VC may be held is only possible
    std::array<bool, 2> allowed{};
    for (int k = 0; k < 2; ++k)
        allowed[k] = choices_[k].want && held[k] != OpenChannels::kHeld;
    pending_ = false;
    settle(allowed, free);
    for (const Entry& entry : held_back_)
        release(entry);
    held_back_.clear();
}

// Fix the decision from the routes that remain. Under the settings of either
// time a route is sent (allowed and free), may be sent (allowed) or is dropped.
void ChannelOutput::settle(std::array<bool, 2> allowed, std::array<bool, 2> free) {
    bool sent = false, dropped = false;
    for (int k = 0; k < 2; ++k) {
        sent = sent || allowed[k];
        dropped = dropped || !(allowed[k] && free[k]);
    }
    sending_ = sent;
    optional_ = sent && dropped;
    frames_optional += optional_;
    sending_ ? ++frames_sent : ++frames_dropped;

    route_ = Route();
    bool shared = choices_[1].hold >= 0 && choices_[1].hold == choices_[0].hold;
    int routes = int(allowed[0]) + int(allowed[1] && !shared);
    for (int k = 0; k < 2; ++k) {
        Choice& choice = choices_[k];
        if (k == 1 && shared)
            continue;
        if (!allowed[k]) {
            if (choice.hold >= 0)
                open->set_state(choice.hold, OpenChannels::kNone);
            continue;
        }
        route_.ports |= uint8_t(1 << choice.port);
        route_.vcs |= uint8_t(1 << choice.vc);
        if (choice.hold >= 0)
            open->set_state(choice.hold, !optional_ && routes == 1 ? OpenChannels::kSure : OpenChannels::kPossible);
    }
}

// The frame end entry, or the end of a frame that a reset cut
void ChannelOutput::finish(Window window, bool ended) {
    if (pending_)
        resolve();
    for (const Choice& choice : choices_)
        if (choice.hold >= 0)
            open->close(choice.hold, window);
    if (ended) {
        bool cut = link_cut_ != UINT64_MAX;
        bool surely_cut = cut && link_cut_ < window.from;
        ends_dropped += !sending_ || (surely_cut && !optional_);
        ends_dropped_possible += !sending_ || optional_ || cut;
    }
    in_frame_ = false;
    sending_ = false;
    optional_ = false;
    link_cut_ = UINT64_MAX;
}

bool ChannelOutput::drop_seen() const {
    for (uint64_t time : drops_seen_)
        if (time != UINT64_MAX && time >= start_window_.from && time <= start_window_.to)
            return true;
    return false;
}

void ChannelOutput::vc_drop_seen(uint64_t time) {
    std::rotate(drops_seen_.begin(), drops_seen_.begin() + 1, drops_seen_.end());
    drops_seen_.back() = time;
    if (in_frame_ && drop_possible_ && balance && drop_seen()) {
        balance->vc_dropped(channel_);
        drop_possible_ = false;
    }
}

void ChannelOutput::link_down(int port, uint64_t time) {
    if (open)
        open->link_down(port, time);
    if (!in_frame_ || time < start_window_.from)
        return;
    for (const Choice& choice : choices_)
        if (choice.want && choice.port == port)
            link_cut_ = std::min(link_cut_, time);
}

// The model's entries issued before the reset still belong to the frame, so
// only its VC is closed here, and the next frame start ends it.
void ChannelOutput::cut(Window window) {
    if (!in_frame_ || !open)
        return;
    for (const Choice& choice : choices_)
        if (choice.hold >= 0)
            open->close(choice.hold, window);
}

void ChannelOutput::reset(uint64_t time) {
    if (in_frame_)
        finish({time, time}, false);
    if (open)
        open->clear(time);
    if (balance)
        balance->restart();
}

}  // namespace sys
}  // namespace ks
