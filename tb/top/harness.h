// Top-level testbench harness
#pragma once

#include <algorithm>
#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include "../bfm/csi2_receiver.h"
#include "../bfm/i2c_master.h"
#include "../bfm/result_file.h"
#include "../bfm/sdram_model.h"
#include "frame_checker.h"
#include "ks_encoder.h"
#include "ks_system.h"
#include "registers.h"

class Vtb_top;
class VerilatedContext;

namespace ks {

// Faults on the lines between one ADC and the FPGA
struct AdcFault {
    int stuck_bit = -1;
    bool stuck_high = false;
    // two bits shorted together, both reading the AND (or the OR) of what the ADC drives
    int shorted_bits[2] = {-1, -1};
    bool wired_or = false;

    uint16_t apply(uint16_t code) const;
    bool any() const { return stuck_bit >= 0 || shorted_bits[0] >= 0; }
};

// Bits seen high and low, neighbouring bits seen unequal (bit i for bits i
// and i + 1) and the extremes of a run of ADC samples
struct AdcSeen {
    uint16_t high = 0;
    uint16_t low = 0;
    uint16_t split = 0;
    uint16_t lowest = 0x3FF;
    uint16_t highest = 0;
    uint64_t samples = 0;

    void add(uint16_t code) {
        high |= code;
        low |= uint16_t(~code & 0x3FF);
        split |= uint16_t((code ^ code >> 1) & 0x1FF);
        lowest = std::min(lowest, code);
        highest = std::max(highest, code);
        ++samples;
    }
    void merge(const AdcSeen& other) {
        high |= other.high;
        low |= other.low;
        split |= other.split;
        lowest = std::min(lowest, other.lowest);
        highest = std::max(highest, other.highest);
        samples += other.samples;
    }
};

// One sample sent in place of the camera's
struct PlantedSample {
    int channel = 0;
    uint64_t time_ps = 0;
    uint16_t code = 0;
    bool sent = false;
};

struct HarnessConfig {
    std::string name = "smoke";
    std::string result_path;
    int active_lines = 8;
    double ref_ppm = 0;
    double adc_delay_ps = 3000;
    std::array<CameraSettings, 4> cameras{};
    std::array<bool, 4> present{{true, true, true, true}};
    // The decoder's sample 0 is the code in the capture register when rst_dec
    // ends, which the harness drove before the release edge.
    std::vector<int> model_offsets{-1};
    uint64_t reset_release_ps = 500000;
    // Channels whose OVERRUNS and UNDERRUNS the scenario checks itself
    std::array<bool, 4> line_sram_events{};
    // Planted fault for negative runs: the register shadow takes a write when
    // its transfer is done, 2.5 us after the stop, instead of at the commit strobe
    bool writes_at_transfer_end = false;
    std::array<AdcFault, 4> adc_faults{};
    // Extra models of every channel for negative runs of a planned field
    // store loss. They are never taken as the best model, and each loses the
    // store where plant_store_loss says, or else when the SDRAM test's hold
    // rises in its own time.
    int planted_store_models = 0;
};

class Harness {
  public:
    explicit Harness(HarnessConfig config);
    ~Harness();

    uint64_t now() const { return now_; }
    void run_until(uint64_t time_ps);
    void run_for_us(double microseconds) { run_until(now_ + uint64_t(microseconds * 1e6)); }
    double line_us() const { return 1e6 / 22.5e3; }
    void run_lines(double lines) { run_for_us(lines * line_us()); }

    // register access over I2C; blocking forms run the simulation until done
    void write_register(uint16_t address, uint32_t value, int bytes = 1);
    // One write transfer queued now, without waiting. The register shadow takes
    // its bytes at the register file's commit strobe after the stop.
    void write_async(uint16_t address, std::vector<uint8_t> data,
                     std::function<void(const I2cTransfer&)> done = nullptr);
    // stop and commit strobe of every write applied at a strobe
    struct Commit {
        uint64_t stop_ps;
        uint64_t commit_ps;
    };
    const std::vector<Commit>& commits() const { return commits_; }
    uint32_t read_register(uint16_t address, int bytes = 1);
    std::vector<uint8_t> read_bytes(uint16_t address, int count);
    // Hold domains in reset, do while_held (a write that the domain must receive in
    // its first cycles out of reset), then release them. An aimed reset starts
    // its write at once, without waiting for a time away from frame starts.
    void soft_reset(uint8_t domains, std::function<void()> while_held = nullptr, bool aimed = false);

    // camera plug state from now on
    void set_present(int channel, bool present);

    // A replugged camera starts on its own phase, set by start_position.
    void replace_camera(int channel, CameraSettings settings);
    // position of the camera's next sample, in pixel periods
    double camera_position(int channel) const;

    // Flip one HS bit of a data lane, 1 us into the next line burst after now
    void inject_lane_error(int port, int lane) { injection_ = {port, lane, true}; }
    uint64_t injected_at() const { return injected_at_; }

    // ADC lines from now on, and samples sent in place of the camera's at the
    // first ADC edge at or after a time. Plant each channel's samples in time
    // order, because only the oldest waiting one is compared with the time.
    void set_adc_fault(int channel, const AdcFault& fault) { config_.adc_faults[channel] = fault; }
    size_t plant_sample(int channel, uint64_t time_ps, uint16_t code);
    const std::vector<PlantedSample>& planted() const { return planted_; }

    // Samples sent on a channel between two times, taken a microsecond at a
    // time: every microsecond that touches the span, or only those inside it.
    // With camera set, the camera's codes before the faults and planted samples.
    AdcSeen adc_sent(int channel, uint64_t from_ps, uint64_t to_ps, bool inside, bool camera = false) const;

    // checks
    ResultFile& results() { return results_; }
    void finish_checks(const std::vector<std::string>& allowed_errors = {}, uint64_t frames_lost = 0);

    Csi2Receiver& receiver(int port) { return *receivers_[port]; }

    // Channel whose frame is open on a port's virtual channel, -1 for none
    int channel_on(int port, int virtual_channel) const { return routes_[port][virtual_channel & 3]; }
    SdramModel& sdram() { return sdram_; }
    FrameChecker& checker(int channel) { return *best(channel).checker; }
    sys::ChannelModel& model(int channel) { return *best(channel).model; }
    RegisterShadow& shadow() { return shadow_; }
    I2cMaster& i2c() { return i2c_; }
    uint64_t ambiguous_events() const { return ambiguous_; }

    // Each channel's models lose the field store at an instant of the RTL's
    // store_ready fall, less the lead of their ticks, until the SDRAM test
    // releases the store. Plan it before the write that causes the fall,
    // because the models see every tick before the RTL's timer does.
    void plan_store_loss(const std::array<uint64_t, 4>& fall_ps);
    void plant_store_loss(size_t planted, const std::array<uint64_t, 4>& fall_ps);
    FrameChecker& planted_checker(size_t planted, int channel);
    uint64_t lead_of(int channel) const { return model_lead(channel); }

    // Times at which the SDRAM test's engine took and released the field store
    const std::vector<uint64_t>& test_holds() const { return test_holds_; }
    const std::vector<uint64_t>& test_releases() const { return test_releases_; }
    // Field store state on every line tick of a channel since the last dec
    // reset release, as the RTL's frame timer and the channel's first model
    // saw it. The model runs on each sample as it leaves the ADC, so its ticks
    // come about 1.2 us ahead of the RTL's.
    struct TickStore {
        uint64_t time = 0;
        bool ready = false;
    };
    const std::vector<TickStore>& rtl_ticks(int channel) const { return rtl_ticks_[channel]; }
    const std::vector<TickStore>& model_ticks(int channel) const { return model_ticks_[channel]; }

    // probes for measurements: the top level after every evaluation, and every
    // tick of each channel's first model with the time the model saw it
    Vtb_top& top() { return *top_; }
    std::function<void()> on_step;
    std::function<void(int channel, uint64_t tick, const sys::TickOutput&)> on_model_tick;
    std::function<void(int port, const Packet&, uint64_t time_ps)> on_packet;

  private:
    // One model per candidate start sample of the decoder after rst_dec
    struct Candidate {
        int offset = 0;
        int skip = 0;
        bool planted = false;
        uint64_t loss_ps = 0;  // planted store loss in model time, 0 for none
        std::unique_ptr<sys::ChannelModel> model;
        std::unique_ptr<sys::ChannelOutput> output;
        std::shared_ptr<sys::Balance> balance;  // shared by the same candidate of the four channels
        std::shared_ptr<sys::OpenChannels> open;  // the same
        std::unique_ptr<FrameChecker> checker;
        std::vector<uint64_t> tick_times;

        // the output's drop counts after each entry, lower and upper bounds
        struct Counts {
            uint64_t time = 0;
            uint64_t vc_drops = 0, vc_drops_bound = 0;
            uint64_t ends_dropped = 0, ends_dropped_bound = 0;
        };
        std::vector<Counts> counts;
        Counts counts_at(uint64_t time_ps) const;
    };

    void step();
    void observe();
    void on_adc_edge(int channel);
    void model_sample(int channel, uint16_t code);
    void start_models();
    void receive(int port, const Packet& packet, uint64_t time_ps);
    int start_channel(int port, const Packet& packet, uint64_t time_ps);
    void link_down(int port, uint64_t time_ps);
    bool check_drops(int channel, uint64_t read_from, uint64_t read_to);
    void model_entry(Candidate& candidate, const sys::Entry& entry);
    int entry_channel(const Candidate& candidate) const;
    sys::PortSettings port_settings_at(uint64_t time_ps) const;
    std::array<std::vector<std::pair<uint64_t, bool>>, 2> link_changes_;
    bool store_ready_model() const;
    void restart_memory();
    bool in_reset_window(uint64_t time_ps) const;

    HarnessConfig config_;
    ResultFile results_;
    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vtb_top> top_;
    uint64_t now_ = 0;
    uint64_t next_report_ = 0;

    // reference clock
    double ref_half_ps_;
    double next_ref_ = 0;
    bool ref_level_ = false;

    // cameras
    std::array<std::unique_ptr<Camera>, 4> cameras_;
    std::array<bool, 4> present_{};
    std::array<bool, 4> adc_clock_{};
    std::array<bool, 4> adc_pending_{};
    std::array<uint64_t, 4> adc_time_{};
    std::array<uint16_t, 4> adc_value_{};
    std::array<std::deque<uint16_t>, 4> adc_history_;
    std::array<std::vector<AdcSeen>, 4> adc_sent_;
    std::array<std::vector<AdcSeen>, 4> adc_camera_;
    std::vector<PlantedSample> planted_;
    std::array<std::deque<size_t>, 4> planted_queue_;

    // memory
    SdramModel sdram_;
    SdramPins sdram_before_;
    SdramPins sdram_edge_pins_;
    uint64_t sdram_edge_due_ = UINT64_MAX;
    bool sdram_clock_ = false;

    // ports, and the channel of the frame open on each port and VC as the
    // receivers sort them (-2 for a frame that no channel predicts)
    std::array<std::unique_ptr<Csi2Receiver>, 2> receivers_;
    std::array<DphyPins, 2> dphy_last_{};
    std::array<std::array<int, 4>, 2> routes_{{{{-1, -1, -1, -1}}, {{-1, -1, -1, -1}}}};
    std::array<std::array<uint16_t, 4>, 2> route_numbers_{};
    std::array<std::deque<std::pair<uint64_t, uint16_t>>, 4> frame_starts_;  // tick time, frame number
    uint64_t routed_ = 0;
    uint64_t unrouted_ = 0;
    uint64_t routes_in_doubt_ = 0;

    // control
    I2cMaster i2c_;
    bool sda_seen_ = true;
    RegisterShadow shadow_;
    struct StoppedWrite {
        uint16_t address;
        std::vector<uint8_t> data;
        uint64_t stop_ps;
    };
    std::deque<StoppedWrite> stopped_writes_;
    std::vector<Commit> commits_;
    bool commit_level_ = false;
    uint64_t writes_without_commit_ = 0;
    void commit(uint64_t time_ps);

    // model
    bool dec_reset_ = true;
    uint8_t vc_dropped_ = 0;
    uint64_t ambiguous_ = 0;
    bool finishing_ = false;
    bool holding_ = false;
    void wait_for_quiet(double write_us);
    void check_counters();

    // one corrupted lane bit
    struct Injection {
        int port = 0;
        int lane = 0;
        bool armed = false;
    } injection_;
    uint64_t lane_hs_since_ = 0;
    uint64_t injected_at_ = 0;
    void inject(int port, DphyPins& pins);
    const Candidate& best(int channel) const;
    std::array<std::vector<Candidate>, 4> candidates_;

    // field store state at the ticks, and ticks at which the model and the RTL disagree
    std::array<std::vector<TickStore>, 4> rtl_ticks_, model_ticks_;
    uint8_t line_tick_level_ = 0;
    uint64_t store_disagreements_ = 0;
    void compare_store(int channel, bool rtl_side);
    uint64_t model_lead(int channel) const;
    std::array<uint64_t, 4> store_loss_ps_{};
    bool loss_planned_ = false;
    void clear_store_loss();

    // resets
    std::vector<std::pair<uint64_t, uint64_t>> reset_windows_;
    uint64_t modes_at_mem_reset_ = 0;
    uint64_t store_ready_since_ = 0;
    bool store_ready_seen_ = false;
    bool mem_reset_pending_ = false;
    bool mem_restart_armed_ = false;
    bool test_hold_ = false;
    std::vector<uint64_t> test_holds_, test_releases_;
    std::array<std::map<std::string, uint64_t>, 2> window_errors_;
};

}  // namespace ks
