// Channel frame timer model

#include "ks_system.h"

#include <algorithm>
#include <stdexcept>

namespace ks {
namespace sys {

uint64_t Tag::pack() const {
    return uint64_t(stamp & 0x7FF) << 27 | uint64_t(has_embedded) << 26 | uint64_t(has_line) << 25 |
           uint64_t(frame_start) << 24 | uint64_t(frame_end) << 23 | uint64_t(flag_start) << 22 |
           uint64_t(flag_end) << 21 | uint64_t(reason & 0x1F) << 16 | frame_number;
}

Tag Tag::unpack(uint64_t bits) {
    Tag tag;
    tag.has_line = (bits >> 25) & 1;
    tag.frame_start = (bits >> 24) & 1;
    tag.frame_end = (bits >> 23) & 1;
    tag.flag_start = (bits >> 22) & 1;
    tag.flag_end = (bits >> 21) & 1;
    tag.reason = (bits >> 16) & 0x1F;
    tag.frame_number = uint16_t(bits);
    tag.has_embedded = (bits >> 26) & 1;
    tag.stamp = (bits >> 27) & 0x7FF;
    return tag;
}

std::vector<uint8_t> embedded_payload(const DecoderSnapshot& decoder, const TimerSnapshot& timer, const Tag& tag) {
    std::vector<uint8_t> bytes(kEmbeddedBytes, 0);
    bytes[0] = kEmbeddedFormat;
    bytes[1] = uint8_t(decoder.signal | decoder.line_lock << 1 | decoder.carrier << 2 | timer.bottom << 3 |
                       (timer.state & 3) << 4 | timer.store_ready << 6);
    bytes[2] = uint8_t(decoder.gain);
    bytes[3] = uint8_t(decoder.gain >> 8);
    bytes[4] = uint8_t(decoder.blank);
    bytes[5] = uint8_t((decoder.blank >> 8) & 0x0F);
    for (int i = 0; i < 4; ++i)
        bytes[6 + i] = uint8_t(timer.field_count >> (8 * i));
    bytes[10] = uint8_t(tag.frame_number);
    bytes[11] = uint8_t(tag.frame_number >> 8);
    bytes[12] = tag.flag_start ? tag.reason : 0;
    for (int i = 0; i < 4; ++i)
        bytes[16 + i] = uint8_t(timer.timestamp >> (8 * i));
    return bytes;
}

void ChannelModel::handle_line(const uint8_t* y, const uint8_t* c) {
    if (write_pending_)
        deinterlacer_->write_line(write_buffer_, write_line_, y, c);
    write_pending_ = false;
}

FrameTimer::FrameTimer(int active_lines)
    : active_(active_lines), field_(active_lines + 15), frame_position_(2 * field_ - 1) {}

TickOutput FrameTimer::tick(const TickInput& input) {
    TickOutput out;
    out.sample = input.sample;
    if (wheel_running_ && !timer_locked_ && wheel_due_ + kWheelLag + 2 < input.sample)
        throw std::logic_error("frame timer model: flywheel steps left before a camera tick");

    // signal counters
    unlocked_ticks_ = input.locked ? 0 : std::min(unlocked_ticks_ + 1, 8);
    no_sync_ticks_ = input.kind == 3 ? std::min(no_sync_ticks_ + 1, 8) : 0;
    signal_ = unlocked_ticks_ < 8 && no_sync_ticks_ < 8;
    if (!signal_) {
        phase_valid_ = false;
        confirmed_ = false;
        misses_ = 0;
    }

    // broad-line run and its VS end
    bool broad = input.kind == 1 || input.kind == 2;
    bool vs_end = false;
    int marker = 0;  // 1 top, 2 bottom, 0 none
    if (broad) {
        run_ = std::min(run_ + 1, 15);
        if (input.kind == 1)
            run_top_ = std::min(run_top_ + 1, 15);
        else
            run_bottom_ = std::min(run_bottom_ + 1, 15);
    } else {
        if (run_ >= 3) {
            vs_end = true;
            marker = run_top_ > run_bottom_ ? 1 : run_bottom_ > run_top_ ? 2 : 0;
        }
        run_ = run_top_ = run_bottom_ = 0;
    }
    vs_end = vs_end && signal_;

    // field position, parity and index
    bool old_top = top_;
    bool old_good = field_good_;
    bool expected = position_ == field_ - 1;
    bool field_start = false;
    bool expected_start = false;
    bool rephase = false;
    bool marker_top = marker != 2;
    bool predicted_top = !top_;
    bool stray_repeat = strays_ != 0 && stray_position_ == position_ + 1;
    if (vs_end && phase_valid_ && confirmed_ && !expected && !(stray_repeat && strays_ == 2)) {
        // a stray VS end is counted and moves nothing
        strays_ = stray_repeat ? strays_ + 1 : 1;
        stray_position_ = position_ + 1;
        position_ = position_ + 1;
    } else if (vs_end) {
        field_start = true;
        ++field_count_;
        if (!phase_valid_) {
            top_ = marker_top;
            phase_valid_ = true;
            confirmed_ = false;
            misses_ = 0;
        } else if (!expected) {
            top_ = marker_top;
            confirmed_ = false;
            misses_ = 0;
        } else {
            expected_start = true;
            strays_ = 0;
            gaps_ = 0;
            bool equal = marker != 0 && marker_top == predicted_top;
            if (!confirmed_) {
                if (equal) {
                    confirmed_ = true;
                    top_ = predicted_top;
                } else {
                    top_ = marker == 0 ? predicted_top : marker_top;
                }
            } else if (marker == 0 || equal) {
                top_ = predicted_top;
                misses_ = 0;
            } else if (++misses_ == 3) {
                top_ = marker_top;
                misses_ = 0;
                rephase = true;
            } else {
                top_ = predicted_top;
            }
        }
        position_ = 0;
    } else if (expected) {
        position_ = 0;
        if (phase_valid_) {
            field_start = true;
            top_ = predicted_top;
            misses_ = 0;
            if (confirmed_ && ++gaps_ == 3)
                confirmed_ = false;
        }
    } else {
        position_ = position_ + 1;
    }
    if (!confirmed_) {
        strays_ = 0;
        gaps_ = 0;
    }

    bool camera_locked = signal_ && phase_valid_ && confirmed_;
    bool writes_enabled = camera_locked && input.store_ready;

    if (!input.store_ready)
        m_ = 65535;
    else if (field_start && top_)
        m_ = uint16_t(m_ + 1);

    // buffer valid bits and good flags
    int buffer = 2 * (m_ % 2) + (top_ ? 0 : 1);
    if (field_start) {
        previous_top_ = old_top;
        previous_good_ = old_good;
        buffer_valid_[buffer] = false;
        // a glitched or missing marker keeps the field while the phase holds
        field_good_ = camera_locked;
    }
    field_good_ = field_good_ && writes_enabled;
    if (!writes_enabled)
        buffer_valid_.fill(false);
    if (position_ == 10 + active_ && field_good_) {
        buffer_valid_[buffer] = true;
        buffer_index_[buffer] = m_;
    }
    if (writes_enabled && position_ >= 10 && position_ < 10 + active_) {
        out.write = true;
        out.write_buffer = buffer;
        out.write_line = position_ - 10;
    }

    // usable frame, then the slot takes this tick, the flywheel's place or nothing
    bool usable = position_ == 10 + kDelay && !top_ && camera_locked && input.store_ready && field_good_ &&
                  previous_top_ && previous_good_;
    store_ok_ = input.store_ready;
    bool take = timer_locked_ || usable || rephase || !wheel_running_;
    bool merged = !take && wheel_running_ && wheel_due_ <= input.sample;
    slot_step(out, input.settings, true, take || merged, usable, rephase);
    if (take) {
        wheel_running_ = true;
        wheel_due_ = input.sample + kWheelPeriod;
    } else if (merged) {
        wheel_due_ += kWheelPeriod;
    }
    return out;
}

std::vector<TickOutput> FrameTimer::flywheel(uint64_t limit, const ChannelSettings& settings) {
    std::vector<TickOutput> steps;
    while (wheel_running_ && wheel_due_ + kWheelLag + 2 < limit) {
        uint64_t due = wheel_due_;
        wheel_due_ += kWheelPeriod;
        if (timer_locked_)
            continue;
        TickOutput out;
        out.flywheel = true;
        out.sample = due + kWheelLag;
        slot_step(out, settings, false, true, false, false);
        steps.push_back(out);
    }
    return steps;
}

void FrameTimer::slot_step(TickOutput& out, const ChannelSettings& settings, bool camera, bool advance, bool usable,
                           bool rephase) {
    const int slot = 2 * field_;
    const int lines = 2 * active_;
    bool camera_locked = this->camera_locked();
    bool store_ready = store_ok_;

    auto bare_end = [&](uint8_t reason) {
        if (in_progress_ && frame_sent_) {
            Command command;
            command.op = Op::bare_end;
            command.tag.frame_end = true;
            command.tag.flag_end = true;
            command.tag.reason = reason;
            command.tag.frame_number = frame_number_;
            out.commands.push_back(command);
        }
        in_progress_ = false;
    };
    bool start = false;
    if (rephase) {
        bare_end(kCut);
        frame_position_ = top_ ? field_ - 17 : slot - 17;
        timer_locked_ = false;
    } else if (usable) {
        if (in_progress_)
            bare_end(kCut);
        frame_position_ = 0;
        start = true;
    } else if (advance) {
        frame_position_ = (frame_position_ + 1) % slot;
        start = frame_position_ == 0;
    }

    // a frame start leaves the timer locked exactly when the frame is live
    TimerSnapshot snapshot;
    snapshot.bottom = !top_;
    snapshot.state = !signal_ ? 0 : usable ? 2 : 1;
    snapshot.store_ready = store_ready;
    snapshot.field_count = field_count_;

    bool was_locked = timer_locked_;
    if (camera && (!camera_locked || !store_ready))
        timer_locked_ = false;
    if (start) {
        in_progress_ = true;
        frame_live_ = usable;
        frame_sent_ = settings.valid && settings.enable;
        frame_pattern_ = settings.pattern_enable;
        frame_pattern_kind_ = settings.pattern_kind;
        frame_embedded_ = settings.embedded_enable;
        broken_ = false;
        break_reason_ = 0;
        frame_m_ = m_;
        if (usable) {
            uint16_t previous = uint16_t(m_ - 1);
            int previous_buffer = 2 * (previous % 2) + 1;
            frame_bob_ = !(buffer_valid_[previous_buffer] && buffer_index_[previous_buffer] == previous);
            timer_locked_ = true;
        } else {
            timer_locked_ = false;
            frame_start_reason_ = uint8_t(((!camera_locked || store_ready) ? kNoSignal : 0) |
                                          (!store_ready ? kStoreNotReady : 0));
        }
        if (frame_sent_) {
            frame_number_ = frame_number_ == 65535 ? 1 : uint16_t(frame_number_ + 1);
            if (!usable && !frame_pattern_)
                out.flagged = true;
        }
    }
    out.relock = timer_locked_ && !was_locked;

    // break of a live frame, its reasons from every step up to line 719
    if (in_progress_ && frame_live_ && !start && (!camera_locked || !store_ready))
        broken_ = true;
    if (in_progress_ && frame_live_ && broken_) {
        if (!camera_locked)
            break_reason_ |= kNoSignal;
        if (!store_ready)
            break_reason_ |= kStoreNotReady;
    }

    // entry for this frame position
    if (advance && in_progress_ && frame_position_ < lines) {
        int line = frame_position_;
        if (frame_sent_) {
            Command command;
            command.line = line;
            command.m = frame_m_;
            command.bob = frame_bob_;
            command.pattern_kind = frame_pattern_kind_;
            Tag& tag = command.tag;
            tag.has_line = true;
            tag.frame_start = line == 0;
            tag.frame_end = line == lines - 1;
            tag.frame_number = frame_number_;
            if (frame_pattern_) {
                command.op = Op::pattern;
            } else if (!frame_live_ || broken_) {
                command.op = Op::black;
            } else {
                command.op = line % 2 == 0 ? Op::blend : Op::copy;
            }
            if (line == 0 && !frame_live_ && !frame_pattern_) {
                tag.flag_start = true;
                tag.reason = frame_start_reason_;
            }
            if (line == 0) {
                tag.has_embedded = frame_embedded_;
                command.snapshot = snapshot;
            }
            if (tag.frame_end && broken_ && !frame_pattern_) {
                tag.flag_end = true;
                tag.reason = break_reason_;
            }
            out.commands.push_back(command);
        }
        if (line == lines - 1)
            in_progress_ = false;
    }

    out.state = !signal_ ? 0 : timer_locked_ ? 2 : 1;
}

}  // namespace sys
}  // namespace ks
