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
        if (entry.tag.frame_start) {
            int64_t cycle = int64_t(sample + kSnapshotCycles) + stamp_offset;
            entry.tag.stamp = uint16_t(uint64_t(std::max<int64_t>(cycle, 0)) / kStampCycles % kStampLines);
        }
        pending.timer = command.snapshot;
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

// A decimated channel sends the frames that the balance chooses.
bool ChannelOutput::decide(const Tag& tag, const PortSettings& settings) const {
    int port = channel_port(settings, channel_);
    if (port < 0 || !settings.enable[port])
        return false;
    return !channel_decimates(settings, channel_) ||
           (balance && balance->wanted(channel_, tag.stamp, decimating_channels(settings)));
}

void ChannelOutput::entry(const Entry& entry, const PortSettings& early, const PortSettings& late) {
    if (entry.tag.frame_start) {
        bool first = decide(entry.tag, early), second = decide(entry.tag, late);
        if (balance) {
            unsigned decimating = decimating_channels(late);
            bool decimated = (decimating >> channel_) & 1;
            balance->record(channel_, entry.tag.stamp,
                            !decimated || balance->wanted(channel_, entry.tag.stamp, decimating));
        }
        sending_ = first || second;
        optional_ = first != second;
        frames_optional += optional_;
        sending_ ? ++frames_sent : ++frames_dropped;
    }
    if (sending_ && on_sent)
        on_sent(entry, optional_);
    if (entry.tag.frame_end)
        sending_ = false;
}

}  // namespace sys
}  // namespace ks
