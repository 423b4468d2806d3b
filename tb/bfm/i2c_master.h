// I2C master
#pragma once

#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <string>
#include <vector>

namespace ks {

// Part of a transfer from a start or repeated start up to the next start or the stop
struct I2cSegment {
    uint8_t device = 0;
    bool read = false;
    // bytes written after the device byte, or bytes read back
    std::vector<uint8_t> data;
    size_t read_length = 0;
    // Bits of the segment's last byte that go out before the next start or the
    // stop. Below 8 the byte is cut and has no acknowledge slot.
    int last_bits = 8;
    // no device answers this address, so every acknowledge slot must stay high
    bool expect_nack = false;

    // results: each acknowledge slot, device byte first, and read bits of a cut byte
    std::vector<bool> acks;
    std::vector<int> cut_bits;
    bool acknowledged = false;

    static I2cSegment write(uint8_t device, uint16_t address, std::vector<uint8_t> data = {});
    static I2cSegment receive(uint8_t device, size_t length);
};

struct I2cTransfer {
    bool read = false;
    uint16_t address = 0;
    std::vector<uint8_t> data;  // bytes to write, or bytes read back
    size_t read_length = 0;
    // Segments joined by repeated starts, used instead of the fields above when not empty
    std::vector<I2cSegment> segments;
    bool acknowledged = false;
    uint64_t finished_ps = 0;
    // times at which SDA rose for the stop and fell for each start
    uint64_t stop_ps = 0;
    std::vector<uint64_t> start_ps;
    std::function<void(const I2cTransfer&)> done;
    // Called as SDA rises for the stop, with stop_ps set and acknowledged
    // telling whether every acknowledge slot so far was answered
    std::function<void(const I2cTransfer&)> stopped;
};

// Open-drain master: it only pulls low or releases, and waits while the slave
// holds SCL low.
class I2cMaster {
  public:
    explicit I2cMaster(uint8_t device = 0x3C, double bit_rate = 400e3);

    void write(uint16_t address, std::vector<uint8_t> data,
               std::function<void(const I2cTransfer&)> done = nullptr,
               std::function<void(const I2cTransfer&)> stopped = nullptr);
    void read(uint16_t address, size_t length, std::function<void(const I2cTransfer&)> done = nullptr);
    void transfer(std::vector<I2cSegment> segments, std::function<void(const I2cTransfer&)> done = nullptr);
    bool idle() const { return ops_.empty() && queue_.empty(); }
    size_t pending() const { return queue_.size() + (ops_.empty() ? 0 : 1); }
    uint8_t device() const { return device_; }

    // Call at next_event() and whenever SCL or SDA changes, with the wired-AND levels.
    void step(uint64_t time_ps, bool scl, bool sda);
    uint64_t next_event() const { return next_; }
    bool scl_low() const { return scl_low_; }
    bool sda_low() const { return sda_low_; }

    const std::map<std::string, uint64_t>& errors() const { return errors_; }
    uint64_t error_total() const;
    uint64_t transfers_done = 0;

    // Quarter periods that SCL stays low after every acknowledge, a master that stalls
    int stall_quarters = 0;

    // While this returns true the master keeps SCL low ahead of the stop, so
    // a write takes effect at a moment the caller chooses.
    std::function<bool()> hold_stop;

  private:
    enum OpKind { kSda, kScl, kWait, kHold, kSample, kStartBit, kStopBit, kSegment, kEnd };
    struct Op {
        OpKind kind;
        int value = 0;
    };

    struct Collected {
        std::vector<int> bits;
        std::vector<bool> acks;
    };

    void wake();
    void load(I2cTransfer& transfer);
    void add_byte(uint8_t value, int bits);
    void add_read_byte(bool ack, int bits);
    void add_start(bool repeated);
    void add_stop();
    void finish(uint64_t time_ps, bool scl, bool sda);
    bool answered() const;
    void count(const std::string& kind, uint64_t time_ps);

    uint8_t device_;
    uint64_t quarter_ps_;
    std::deque<I2cTransfer> queue_;
    std::deque<Op> ops_;
    uint64_t next_ = 0;
    bool scl_low_ = false;
    bool sda_low_ = false;
    bool scl_seen_ = true;
    bool sda_seen_ = true;
    bool slave_drives_ = false;
    size_t segment_ = 0;
    std::vector<Collected> collected_;
    uint64_t stop_ps_ = 0;
    std::vector<uint64_t> start_ps_;
    std::map<std::string, uint64_t> errors_;
};

}  // namespace ks
