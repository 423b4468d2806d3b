// I2C master

#include "i2c_master.h"

#include <cstdio>

namespace ks {

namespace {

// Op values for kSample: what the sampled bit is
enum SampleKind { kAckFromSlave = 0, kDataBit = 1 };

}  // namespace

I2cSegment I2cSegment::write(uint8_t device, uint16_t address, std::vector<uint8_t> data) {
    I2cSegment segment;
    segment.device = device;
    segment.data = {uint8_t(address >> 8), uint8_t(address)};
    segment.data.insert(segment.data.end(), data.begin(), data.end());
    return segment;
}

I2cSegment I2cSegment::receive(uint8_t device, size_t length) {
    I2cSegment segment;
    segment.device = device;
    segment.read = true;
    segment.read_length = length;
    return segment;
}

I2cMaster::I2cMaster(uint8_t device, double bit_rate)
    : device_(device), quarter_ps_(uint64_t(1e12 / bit_rate / 4)) {}

uint64_t I2cMaster::error_total() const {
    uint64_t total = 0;
    for (const auto& entry : errors_)
        total += entry.second;
    return total;
}

void I2cMaster::count(const std::string& kind, uint64_t time_ps) {
    if (errors_[kind]++ < 4)
        std::printf("i2c: %s at %.3f us\n", kind.c_str(), time_ps * 1e-6);
}

void I2cMaster::write(uint16_t address, std::vector<uint8_t> data,
                      std::function<void(const I2cTransfer&)> done,
                      std::function<void(const I2cTransfer&)> stopped) {
    I2cTransfer transfer;
    transfer.address = address;
    transfer.data = std::move(data);
    transfer.done = std::move(done);
    transfer.stopped = std::move(stopped);
    queue_.push_back(std::move(transfer));
    wake();
}

void I2cMaster::read(uint16_t address, size_t length, std::function<void(const I2cTransfer&)> done) {
    I2cTransfer transfer;
    transfer.read = true;
    transfer.address = address;
    transfer.read_length = length;
    transfer.done = std::move(done);
    queue_.push_back(std::move(transfer));
    wake();
}

void I2cMaster::transfer(std::vector<I2cSegment> segments, std::function<void(const I2cTransfer&)> done) {
    I2cTransfer transfer;
    transfer.segments = std::move(segments);
    transfer.done = std::move(done);
    queue_.push_back(std::move(transfer));
    wake();
}

// An idle master sleeps; new work makes it step at the next call.
void I2cMaster::wake() {
    if (next_ == UINT64_MAX)
        next_ = 0;
}

void I2cMaster::add_start(bool repeated) {
    // SDA falls while SCL is high, then SCL falls
    ops_.push_back({kSda, 1});
    // Give SDA its setup time before SCL rises, or the slave takes the two
    // rising edges for a stop.
    if (repeated)
        ops_.push_back({kWait, 1});
    ops_.push_back({kScl, 1});
    ops_.push_back({kWait, 2});
    ops_.push_back({kStartBit});
    ops_.push_back({kSda, 0});
    ops_.push_back({kWait, 2});
    ops_.push_back({kScl, 0});
    ops_.push_back({kWait, 1});
}

void I2cMaster::add_stop() {
    ops_.push_back({kSda, 0});
    ops_.push_back({kHold});
    ops_.push_back({kWait, 1});
    ops_.push_back({kScl, 1});
    ops_.push_back({kWait, 2});
    ops_.push_back({kSda, 1});
    ops_.push_back({kStopBit});
    ops_.push_back({kWait, 4});
}

// Each bit: SDA set a quarter into SCL low, SCL high for two quarters
void I2cMaster::add_byte(uint8_t value, int bits) {
    for (int bit = 7; bit >= 8 - bits; --bit) {
        ops_.push_back({kSda, (value >> bit) & 1});
        ops_.push_back({kWait, 1});
        ops_.push_back({kScl, 1});
        ops_.push_back({kWait, 2});
        ops_.push_back({kScl, 0});
        ops_.push_back({kWait, 1});
    }
    if (bits < 8)
        return;
    ops_.push_back({kSda, 1});
    ops_.push_back({kWait, 1});
    ops_.push_back({kScl, 1});
    ops_.push_back({kWait, 1});
    ops_.push_back({kSample, kAckFromSlave});
    ops_.push_back({kWait, 1});
    ops_.push_back({kScl, 0});
    ops_.push_back({kWait, 1 + stall_quarters});
}

void I2cMaster::add_read_byte(bool ack, int bits) {
    for (int bit = 7; bit >= 8 - bits; --bit) {
        ops_.push_back({kSda, 1});
        ops_.push_back({kWait, 1});
        ops_.push_back({kScl, 1});
        ops_.push_back({kWait, 1});
        ops_.push_back({kSample, kDataBit});
        ops_.push_back({kWait, 1});
        ops_.push_back({kScl, 0});
        ops_.push_back({kWait, 1});
    }
    if (bits < 8)
        return;
    ops_.push_back({kSda, ack ? 0 : 1});
    ops_.push_back({kWait, 1});
    ops_.push_back({kScl, 1});
    ops_.push_back({kWait, 2});
    ops_.push_back({kScl, 0});
    ops_.push_back({kWait, 1});
}

void I2cMaster::load(I2cTransfer& transfer) {
    // plain writes and reads as segments: a read sets the address, then reads after a repeated start
    if (transfer.segments.empty()) {
        if (!transfer.read) {
            transfer.segments.push_back(I2cSegment::write(device_, transfer.address, transfer.data));
        } else {
            transfer.segments.push_back(I2cSegment::write(device_, transfer.address));
            transfer.segments.push_back(I2cSegment::receive(device_, transfer.read_length));
        }
    }

    collected_.assign(transfer.segments.size(), Collected());
    start_ps_.clear();
    stop_ps_ = 0;
    for (size_t index = 0; index < transfer.segments.size(); ++index) {
        const I2cSegment& segment = transfer.segments[index];
        ops_.push_back({kSegment, int(index)});
        add_start(index > 0);

        // cut the last byte of the segment, the device byte if nothing follows it
        bool reads = segment.read && segment.read_length > 0;
        size_t written = segment.read ? 0 : segment.data.size();
        int device_bits = !reads && written == 0 ? segment.last_bits : 8;
        add_byte(uint8_t(segment.device << 1 | (segment.read ? 1 : 0)), device_bits);
        for (size_t i = 0; i < written; ++i)
            add_byte(segment.data[i], i + 1 == written ? segment.last_bits : 8);
        if (segment.read)
            for (size_t i = 0; i < segment.read_length; ++i)
                add_read_byte(i + 1 < segment.read_length, i + 1 == segment.read_length ? segment.last_bits : 8);
    }
    add_stop();
    ops_.push_back({kEnd});
}

// Every acknowledge slot so far answered, in segments that expect an answer
bool I2cMaster::answered() const {
    const I2cTransfer& transfer = queue_.front();
    for (size_t index = 0; index < transfer.segments.size() && index < collected_.size(); ++index) {
        if (transfer.segments[index].expect_nack)
            continue;
        for (bool ack : collected_[index].acks)
            if (!ack)
                return false;
    }
    return true;
}

// Sort the sampled bits into each segment's results and hand the transfer back.
void I2cMaster::finish(uint64_t time_ps, bool scl, bool sda) {
    I2cTransfer transfer = std::move(queue_.front());
    queue_.pop_front();

    // every device must have let go of both lines after the stop
    if (!scl || !sda)
        count("bus_held_after_stop", time_ps);

    transfer.acknowledged = true;
    std::vector<uint8_t> read_bytes;
    for (size_t index = 0; index < transfer.segments.size(); ++index) {
        I2cSegment& segment = transfer.segments[index];
        const Collected& got = collected_[index];
        // a segment cut inside its device byte has no acknowledge slot to miss
        segment.acks = got.acks;
        segment.acknowledged = true;
        bool any_ack = false;
        for (bool ack : got.acks) {
            segment.acknowledged &= ack;
            any_ack |= ack;
        }
        if (segment.expect_nack && any_ack)
            count("unexpected_ack", time_ps);
        if (!segment.expect_nack && !segment.acknowledged) {
            transfer.acknowledged = false;
            count("nack", time_ps);
        }

        if (segment.read) {
            segment.data.clear();
            int value = 0;
            size_t whole = got.bits.size() / 8 * 8;
            for (size_t i = 0; i < whole; ++i) {
                value = value << 1 | got.bits[i];
                if (i % 8 == 7) {
                    segment.data.push_back(uint8_t(value));
                    value = 0;
                }
            }
            segment.cut_bits.assign(got.bits.begin() + whole, got.bits.end());
            read_bytes.insert(read_bytes.end(), segment.data.begin(), segment.data.end());
        }
    }
    if (transfer.read)
        transfer.data = read_bytes;

    transfer.finished_ps = time_ps;
    transfer.stop_ps = stop_ps_;
    transfer.start_ps = start_ps_;
    ++transfers_done;
    if (transfer.done)
        transfer.done(transfer);
}

void I2cMaster::step(uint64_t time_ps, bool scl, bool sda) {
    // SDA from the slave may move only while SCL is low
    if (sda != sda_seen_ && scl && scl_seen_ && slave_drives_)
        count("sda_change_scl_high", time_ps);
    scl_seen_ = scl;
    sda_seen_ = sda;

    while (time_ps >= next_) {
        if (ops_.empty()) {
            if (queue_.empty()) {
                next_ = UINT64_MAX;
                return;
            }
            load(queue_.front());
        }
        Op op = ops_.front();
        switch (op.kind) {
        case kSda:
            sda_low_ = op.value == 0;
            slave_drives_ = op.value == 1;
            ops_.pop_front();
            break;
        case kScl:
            scl_low_ = op.value == 0;
            // the slave may stretch the clock
            if (op.value == 1 && !scl) {
                next_ = time_ps + quarter_ps_ / 16;
                return;
            }
            ops_.pop_front();
            break;
        case kWait:
            next_ = time_ps + op.value * quarter_ps_;
            ops_.pop_front();
            return;
        case kHold:
            if (hold_stop && hold_stop()) {
                next_ = time_ps + quarter_ps_ / 4;
                return;
            }
            ops_.pop_front();
            break;
        case kSample:
            if (op.value == kAckFromSlave)
                collected_[segment_].acks.push_back(!sda);
            else
                collected_[segment_].bits.push_back(sda);
            ops_.pop_front();
            break;
        case kStartBit:
            slave_drives_ = false;
            if (!sda || !scl)
                count("bus_busy", time_ps);
            start_ps_.push_back(time_ps);
            ops_.pop_front();
            break;
        case kStopBit:
            slave_drives_ = false;
            stop_ps_ = time_ps;
            ops_.pop_front();
            if (queue_.front().stopped) {
                I2cTransfer& transfer = queue_.front();
                transfer.stop_ps = time_ps;
                transfer.acknowledged = answered();
                transfer.stopped(transfer);
            }
            break;
        case kSegment:
            segment_ = size_t(op.value);
            ops_.pop_front();
            break;
        case kEnd:
            ops_.pop_front();
            finish(time_ps, scl, sda);
            break;
        }
    }
}

}  // namespace ks
