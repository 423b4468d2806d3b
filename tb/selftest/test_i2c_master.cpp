// I2C master self-test

#include <algorithm>
#include <cstdio>
#include <string>
#include <vector>

#include "../bfm/i2c_master.h"
#include "../bfm/result_file.h"

using namespace ks;

namespace {

// Register slave with 16-bit addresses and auto increment
struct Slave {
    enum State { kIdle, kReceive, kSend, kSendAck };

    uint8_t device = 0x3C;
    std::vector<uint8_t> memory = std::vector<uint8_t>(65536, 0);
    bool stretch = false;
    bool glitch = false;
    bool grab_after_stop = false;

    bool sda_low = false;
    bool scl_low = false;
    bool last_scl = true, last_sda = true;
    State state = kIdle;
    int field = 0;  // 0 device, 1 address high, 2 address low, 3 data
    uint8_t shift = 0;
    int count = 0;
    uint16_t address = 0;
    bool slave_ack = false;
    bool send_after_ack = false;
    uint8_t send_byte = 0;
    int send_bit = 0;
    bool master_acked = false;
    bool ack_sampled = false;
    bool glitched = false;
    uint64_t stretch_until = 0;
    uint64_t glitch_at = 0;

    // conditions seen, with their times and the bits clocked into the byte they cut
    std::vector<uint64_t> starts, stops;
    int condition_bits = 0;
    // SDA moved in the step in which SCL rose, with no setup time
    int setup_violations = 0;

    void start_send() {
        state = kSend;
        send_byte = memory[address++];
        sda_low = !((send_byte >> 7) & 1);
        send_bit = 1;
    }

    void byte_received() {
        bool ack = true;
        if (field == 0) {
            ack = (shift >> 1) == device;
            send_after_ack = ack && (shift & 1);
            if (!ack)
                state = kIdle;
        } else if (field == 1) {
            address = uint16_t(shift << 8);
        } else if (field == 2) {
            address |= shift;
        } else {
            memory[address++] = shift;
        }
        field = std::min(field + 1, 3);
        if (ack) {
            slave_ack = true;
            sda_low = true;
        }
    }

    void step(uint64_t now, bool scl, bool sda) {
        scl_low = stretch_until > now;
        if (glitch_at && now >= glitch_at) {
            sda_low = !sda_low;
            glitch_at = 0;
        }
        bool rise = scl && !last_scl, fall = !scl && last_scl;
        if (rise && sda != last_sda)
            ++setup_violations;

        if (scl && last_scl && sda != last_sda && !sda_low) {
            // start or stop
            (sda ? stops : starts).push_back(now);
            condition_bits = state == kReceive ? count : 0;
            state = sda ? kIdle : kReceive;
            field = 0;
            shift = 0;
            count = 0;
            slave_ack = false;
            sda_low = sda && grab_after_stop;
        } else if (rise) {
            if (state == kReceive && !slave_ack) {
                shift = uint8_t(shift << 1 | sda);
                ++count;
            } else if (state == kSendAck) {
                master_acked = !sda;
                ack_sampled = true;
            } else if (state == kSend && glitch && send_bit == 4 && !glitched) {
                glitch_at = now + 300000;
                glitched = true;
            }
        } else if (fall) {
            if (slave_ack) {
                slave_ack = false;
                sda_low = false;
                if (stretch)
                    stretch_until = now + 3000000;
                if (send_after_ack) {
                    send_after_ack = false;
                    start_send();
                }
            } else if (state == kReceive && count == 8) {
                count = 0;
                byte_received();
                shift = 0;
            } else if (state == kSend) {
                if (send_bit < 8) {
                    sda_low = !((send_byte >> (7 - send_bit)) & 1);
                    ++send_bit;
                } else {
                    sda_low = false;
                    state = kSendAck;
                    ack_sampled = false;
                }
            } else if (state == kSendAck && ack_sampled) {
                if (master_acked)
                    start_send();
                else
                    state = kIdle;
            }
        }
        last_scl = scl;
        last_sda = sda;
    }
};

struct Bench {
    I2cMaster master;
    Slave slave;
    uint64_t now = 0;

    void run_until_idle() {
        uint64_t limit = now + 20000000000ull;
        while ((!master.idle()) && now < limit) {
            bool scl = !(master.scl_low() || slave.scl_low);
            bool sda = !(master.sda_low() || slave.sda_low);
            master.step(now, scl, sda);
            scl = !(master.scl_low() || slave.scl_low);
            sda = !(master.sda_low() || slave.sda_low);
            slave.step(now, scl, sda);
            now += 50000;
        }
    }

    I2cTransfer run(std::vector<I2cSegment> segments) {
        I2cTransfer result;
        master.transfer(std::move(segments), [&](const I2cTransfer& transfer) { result = transfer; });
        run_until_idle();
        return result;
    }
};

std::string hex(const std::vector<uint8_t>& bytes) {
    std::string text;
    char item[4];
    for (uint8_t byte : bytes) {
        std::snprintf(item, sizeof item, "%02X", byte);
        text += (text.empty() ? "" : " ") + std::string(item);
    }
    return text.empty() ? "nothing" : text;
}

}  // namespace

int main(int argc, char** argv) {
    ResultFile results(argc > 1 ? argv[1] : "");

    {
        std::printf("write then read back\n");
        Bench bench;
        std::vector<uint8_t> got;
        bool write_acked = false;
        uint64_t write_done = 0;
        bench.master.write(0x1234, {0xA5, 0x5A, 0x3C}, [&](const I2cTransfer& t) {
            write_acked = t.acknowledged;
            write_done = t.finished_ps;
        });
        bench.master.read(0x1234, 3, [&](const I2cTransfer& t) { got = t.data; });
        bench.run_until_idle();
        bool ok = write_acked && got == std::vector<uint8_t>({0xA5, 0x5A, 0x3C}) &&
                  bench.slave.memory[0x1235] == 0x5A && bench.master.error_total() == 0;
        results.check("i2c_write_read", ok, "got " + std::to_string(got.size()) + " bytes");

        // 6 bytes of 9 clocks each at 400 kHz
        double write_us = write_done * 1e-6;
        results.check("i2c_bit_rate", write_us > 6 * 9 * 2.5 && write_us < 6 * 9 * 2.5 + 15,
                      std::to_string(write_us) + " us for a 3-byte write");
    }

    {
        Bench bench;
        bench.slave.stretch = true;
        std::vector<uint8_t> got;
        bench.master.write(0x0010, {1, 2, 3, 4});
        bench.master.read(0x0010, 4, [&](const I2cTransfer& t) { got = t.data; });
        bench.run_until_idle();
        results.check("i2c_clock_stretch", got == std::vector<uint8_t>({1, 2, 3, 4}) && bench.master.error_total() == 0);
    }

    // a master that holds SCL low after every byte still transfers the same data
    {
        Bench bench;
        bench.master.stall_quarters = 40;
        std::vector<uint8_t> got;
        bench.master.write(0x0100, {9, 8, 7});
        bench.master.read(0x0100, 3, [&](const I2cTransfer& t) { got = t.data; });
        bench.run_until_idle();
        results.check("i2c_master_stall", got == std::vector<uint8_t>({9, 8, 7}) && bench.now > 400000000ull,
                      std::to_string(bench.now * 1e-6) + " us");
    }

    // wrong device address is not acknowledged
    {
        Bench bench;
        bench.slave.device = 0x3D;
        bool acked = true;
        bench.master.write(0x0000, {7}, [&](const I2cTransfer& t) { acked = t.acknowledged; });
        bench.run_until_idle();
        results.check("i2c_nack_detected", !acked && bench.master.errors().count("nack") == 1);
    }

    // a slave that moves SDA while SCL is high
    {
        Bench bench;
        bench.slave.glitch = true;
        bench.slave.memory[0x20] = 0xF0;
        bench.master.read(0x0020, 1);
        bench.run_until_idle();
        results.check("i2c_sda_glitch_detected", bench.master.errors().count("sda_change_scl_high") == 1);
    }

    // writes on both sides of repeated starts, then a read of what they wrote
    {
        std::printf("repeated starts\n");
        Bench bench;
        I2cTransfer done = bench.run({I2cSegment::write(0x3C, 0x0100, {1, 2}), I2cSegment::write(0x3C, 0x0200, {3}),
                                      I2cSegment::write(0x3C, 0x0100), I2cSegment::receive(0x3C, 2)});
        const std::vector<uint8_t>& got = done.segments[3].data;
        bool ok = done.acknowledged && got == std::vector<uint8_t>({1, 2}) && bench.slave.memory[0x0200] == 3 &&
                  bench.slave.starts.size() == 4 && bench.slave.stops.size() == 1 && bench.slave.setup_violations == 0 &&
                  bench.master.error_total() == 0;
        results.check("i2c_repeated_start", ok,
                      "read " + hex(got) + ", " + std::to_string(bench.slave.starts.size()) + " starts and " +
                          std::to_string(bench.slave.stops.size()) + " stop");

        // the master's start and stop times are those the slave saw, within one bench step
        bool times = done.start_ps.size() == bench.slave.starts.size() && bench.slave.stops.size() == 1 &&
                     bench.slave.stops[0] >= done.stop_ps && bench.slave.stops[0] <= done.stop_ps + 50000;
        for (size_t i = 0; times && i < done.start_ps.size(); ++i)
            times = bench.slave.starts[i] >= done.start_ps[i] && bench.slave.starts[i] <= done.start_ps[i] + 50000;
        results.check("i2c_condition_times", times, "stop at " + std::to_string(done.stop_ps * 1e-6) + " us");
    }

    // a read with no address phase continues where the last transfer ended
    {
        Bench bench;
        bench.slave.memory[0x0302] = 0x55;
        bench.run({I2cSegment::write(0x3C, 0x0300, {7, 8})});
        I2cTransfer done = bench.run({I2cSegment::receive(0x3C, 1)});
        results.check("i2c_current_address_read",
                      done.acknowledged && done.segments[0].data == std::vector<uint8_t>({0x55}) &&
                          bench.master.error_total() == 0,
                      "read " + hex(done.segments[0].data));
    }

    // a stop or a start after k bits of a byte: the slave sees exactly k bits and
    // one more clock, and keeps only the whole bytes
    {
        std::printf("cut bytes\n");
        bool ok = true;
        std::string note;
        for (int bits = 1; bits <= 7; ++bits) {
            Bench bench;
            I2cSegment cut = I2cSegment::write(0x3C, 0x0400, {0xAA, 0xFF});
            cut.last_bits = bits;
            bench.run({cut});
            bool stop_ok = bench.slave.memory[0x0400] == 0xAA && bench.slave.memory[0x0401] == 0 &&
                           bench.slave.stops.size() == 1 && bench.slave.condition_bits == bits + 1 &&
                           bench.master.error_total() == 0;

            Bench again;
            cut = I2cSegment::write(0x3C, 0x0500, {0x11, 0xF0});
            cut.last_bits = bits;
            again.run({cut, I2cSegment::write(0x3C, 0x0600, {0x22})});
            bool start_ok = again.slave.memory[0x0500] == 0x11 && again.slave.memory[0x0501] == 0 &&
                            again.slave.memory[0x0600] == 0x22 && again.slave.starts.size() == 2 &&
                            again.slave.setup_violations == 0 && again.master.error_total() == 0;
            if (!stop_ok || !start_ok)
                note += " " + std::to_string(bits) + (stop_ok ? "" : " (stop)") + (start_ok ? "" : " (start)");
            ok &= stop_ok && start_ok;
        }
        results.check("i2c_cut_write_byte", ok, ok ? "stop and start after 1 to 7 bits" : "failed after" + note);

        // a device byte cut short has no acknowledge slot, so nothing is missing
        Bench device;
        I2cSegment cut_device;
        cut_device.device = 0x3C;
        cut_device.last_bits = 4;
        I2cTransfer cut_done = device.run({cut_device});
        results.check("i2c_cut_device_byte",
                      cut_done.acknowledged && cut_done.segments[0].acks.empty() && device.slave.stops.size() == 1 &&
                          device.slave.condition_bits == 5 && device.master.error_total() == 0,
                      std::to_string(device.slave.condition_bits) + " clocks before the stop");

        // the slave sends 0xB7, so its fourth bit leaves SDA free for the stop
        Bench bench;
        bench.slave.memory[0x0700] = 0x5A;
        bench.slave.memory[0x0701] = 0xB7;
        I2cSegment read = I2cSegment::receive(0x3C, 2);
        read.last_bits = 3;
        I2cTransfer done = bench.run({I2cSegment::write(0x3C, 0x0700), read});
        const I2cSegment& got = done.segments[1];
        bool read_ok = got.data == std::vector<uint8_t>({0x5A}) && got.cut_bits == std::vector<int>({1, 0, 1}) &&
                       bench.slave.stops.size() == 1 && bench.slave.state == Slave::kIdle &&
                       bench.master.error_total() == 0;
        results.check("i2c_cut_read_byte", read_ok,
                      "read " + hex(got.data) + " and " + std::to_string(got.cut_bits.size()) + " bits");
    }

    // another device's address: no acknowledge is expected, and an acknowledge is an error
    {
        Bench bench;
        I2cSegment other = I2cSegment::write(0x3D, 0x0000, {9});
        other.expect_nack = true;
        I2cTransfer done = bench.run({other});
        bool quiet = bench.master.error_total() == 0 && done.segments[0].acks.size() == 4 && !done.segments[0].acks[0];
        results.check("i2c_expected_nack", quiet && bench.slave.memory[0] == 0,
                      std::to_string(done.segments[0].acks.size()) + " acknowledge slots, none taken");

        Bench wrong;
        other.device = 0x3C;
        wrong.run({other});
        results.check("i2c_unexpected_ack_detected", wrong.master.errors().count("unexpected_ack") == 1);
    }

    // a slave that pulls SDA low after the stop
    {
        Bench bench;
        bench.slave.grab_after_stop = true;
        bench.run({I2cSegment::write(0x3C, 0x0010, {1})});
        results.check("i2c_bus_held_detected", bench.master.errors().count("bus_held_after_stop") == 1);
    }

    std::printf("%s\n", results.failed() ? "i2c master self-test failed" : "i2c master self-test passed");
    return 0;
}
