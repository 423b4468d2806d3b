// Top-level testbench harness

#include "harness.h"

#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <fstream>

#include "Vtb_top.h"
#include "ks_picture.h"
#include "verilated.h"

namespace ks {

namespace {

const uint64_t kWindowPs = 5000000;

// Stop to commit strobe in the RTL: two synchronizer stages, the three-cycle
// filter and the stop detector, seven or eight ref cycles
const uint64_t kCommitAfterStopPs = 280000;

// A soft reset write from its start to the stop (152 quarter periods of SCL
// at 400 kHz and a sixteenth at each of 37 SCL rises), and from the stop to
// the fall of store_ready: the commit strobe, 37 ns to the CKE fall and about
// 31 ns more through the field store's crossings.
const uint64_t kResetWriteToStopPs = 152 * 625000 + 37 * 625000 / 16;
const uint64_t kStopToStoreLossPs = 240000 + 37000 + 31000;

// The model's ticks come this much before the RTL's where no probe tells.
const uint64_t kModelLeadPs = 1199400;

// A setting reaches the scheduler up to 0.30 us after its commit (*Crossings*),
// and a frame start packet that leaves on an idle port at the reset D-PHY
// counts ends at the receiver at least 0.30 us after the decision (LP-01,
// LP-00 and HS-zero take 21 byte cycles, then the sync byte and header).
const uint64_t kDecisionToPacketPs = 600000;

// Mid values of the assumed I/O register to pad delay and board trace. The
// clock, command and data all reach the SDRAM this much after the FPGA's
// register, and read data take one more trace back. Without them the capture
// edge falls after tOH and reads the next word.
const uint64_t kToSdramPs = 1750 + 375;
const uint64_t kFromSdramPs = 375;

DphyPins port_pins(uint8_t hs, uint8_t lp_p, uint8_t lp_n) {
    DphyPins pins;
    pins.clock_hs = (hs >> 4) & 1;
    for (int lane = 0; lane < 4; ++lane)
        pins.data_hs[lane] = (hs >> lane) & 1;

    // receiver lane 0 is the clock lane, pad index 4
    pins.lp_p[0] = (lp_p >> 4) & 1;
    pins.lp_n[0] = (lp_n >> 4) & 1;
    for (int lane = 0; lane < 4; ++lane) {
        pins.lp_p[lane + 1] = (lp_p >> lane) & 1;
        pins.lp_n[lane + 1] = (lp_n >> lane) & 1;
    }
    return pins;
}

bool same(const DphyPins& a, const DphyPins& b) {
    return a.clock_hs == b.clock_hs && a.data_hs == b.data_hs && a.lp_p == b.lp_p && a.lp_n == b.lp_n;
}

}  // namespace

Harness::Harness(HarnessConfig config)
    : config_(std::move(config)), results_(config_.result_path), i2c_(reg::kDevice) {
    // The RTL reads its ROM tables with $readmemh relative to the working
    // folder, and Verilator only warns when a file is missing, so a run from
    // another folder would send wrong pictures. Stop it instead.
    if (!std::ifstream("model/tables/ks_sine.hex")) {
        std::fprintf(stderr, "%s: model/tables not found, run from the top of the checkout\n",
                     config_.name.c_str());
        std::exit(3);
    }

    context_.reset(new VerilatedContext);
    context_->debug(0);
    context_->randReset(0);
    top_.reset(new Vtb_top(context_.get()));

    ref_half_ps_ = 1e12 / 27e6 / 2 * (1 - config_.ref_ppm * 1e-6);

    // rows in use follow from the field length
    sdram_.row_limit = 16 * ((config_.active_lines + 3) / 4) * 2;
    next_ref_ = ref_half_ps_;

    for (int c = 0; c < 4; ++c) {
        CameraSettings settings = config_.cameras[c];
        settings.active_lines = config_.active_lines;
        if (!config_.present[c])
            settings.unplugged.push_back({0, UINT64_MAX});
        cameras_[c].reset(new Camera(settings, [c](long frame, double field_time, int rows) {
            return sys::moving_picture(c, frame, field_time, rows);
        }));
        present_[c] = config_.present[c];

        size_t offsets = config_.model_offsets.size();
        candidates_[c].resize(offsets + size_t(std::max(config_.planted_store_models, 0)));
        for (size_t k = 0; k < candidates_[c].size(); ++k) {
            Candidate& candidate = candidates_[c][k];
            candidate.planted = k >= offsets;
            candidate.offset = config_.model_offsets[candidate.planted ? 0 : k];
            candidate.model.reset(new sys::ChannelModel(c, config_.active_lines));
            candidate.output.reset(new sys::ChannelOutput(c));
            candidate.balance = c == 0 ? std::make_shared<sys::Balance>() : candidates_[0][k].balance;
            candidate.open = c == 0 ? std::make_shared<sys::OpenChannels>() : candidates_[0][k].open;
            candidate.open->slack = uint64_t(line_us() * 1e6);
            candidate.output->balance = candidate.balance.get();
            candidate.output->open = candidate.open.get();
            candidate.checker.reset(new FrameChecker(c));
            candidate.checker->link_margin_ps = uint64_t(3 * line_us() * 1e6) + kWindowPs;
            candidate.model->on_entry = [this, &candidate](const sys::Entry& entry) {
                model_entry(candidate, entry);
            };
            candidate.model->on_tick = [this, &candidate](uint64_t tick, const sys::TickOutput&) {
                candidate.tick_times.resize(tick + 1, now_);
            };

            // A frame held back until its VC is decided keeps the times at which
            // the model released its entries, three ticks after each one's own.
            candidate.output->on_sent = [this, &candidate](const sys::Entry& entry, bool optional) {
                uint64_t released = entry.tick + 3 < candidate.tick_times.size() ? candidate.tick_times[entry.tick + 3] : now_;
                candidate.checker->expect(entry, released, optional, candidate.output->route());
            };
        }
        Candidate& first = candidates_[c][0];
        first.model->on_tick = [this, c, &first](uint64_t tick, const sys::TickOutput& out) {
            first.tick_times.resize(tick + 1, now_);
            if (!out.flywheel) {
                model_ticks_[c].push_back({now_, first.model->store_ready});
                compare_store(c, false);
            }
            // store_ready reaches dec a few cycles after the SDRAM's initialization ends
            if (!out.flywheel && store_ready_since_ && now_ < store_ready_since_ + 2000000) {
                ++ambiguous_;
                std::printf("%s: channel %d tick within 2 us of the field store becoming ready\n",
                            config_.name.c_str(), c);
            }
            if (!loss_planned_ && !test_holds_.empty() && now_ < test_holds_.back() + 2000000) {
                ++ambiguous_;
                std::printf("%s: channel %d tick within 2 us of the SDRAM test taking the field store\n",
                            config_.name.c_str(), c);
            }
            for (const auto& command : out.commands) {
                if (!command.tag.frame_start)
                    continue;
                frame_starts_[c].push_back({now_, command.tag.frame_number});
                if (frame_starts_[c].size() > 8)
                    frame_starts_[c].pop_front();
                if (!finishing_ && shadow_.changed_near(now_, kWindowPs, kWindowPs)) {
                    ++ambiguous_;
                    std::printf("%s: channel %d frame start within %.0f us of a register write\n",
                                config_.name.c_str(), c, kWindowPs * 1e-6);
                }
            }
            if (on_model_tick)
                on_model_tick(c, tick, out);
        };
    }

    for (int port = 0; port < 2; ++port) {
        receivers_[port].reset(new Csi2Receiver(port == 0 ? "port_a" : "port_b"));
        receivers_[port]->on_packet = [this, port](const Packet& packet, uint64_t time) {
            receive(port, packet, time);
        };
        receivers_[port]->embedded_expected = [this, port](int vc, uint16_t number) {
            int c = routes_[port][vc & 3];
            return c < 0 || best(c).checker->expects_embedded(number);
        };
        receivers_[port]->on_link_down = [this, port](uint64_t time) { link_down(port, time); };

        // A port reset stops a burst without its trail and the clock without
        // its exit, and a byte reset ends a frame without its frame end.
        receivers_[port]->on_error = [this, port](const std::string& kind, uint64_t time) {
            static const char* kCutByReset[] = {"lane_trail",       "lane_length",         "truncated",
                                                "no_sync",          "clock_stopped_in_burst", "timing_clk_trail",
                                                "timing_clk_post",  "timing_hs_trail",     "frame_start_on_open_vc",
                                                "packet_on_closed_vc"};
            if (!in_reset_window(time))
                return;
            for (const char* allowed : kCutByReset)
                if (kind == allowed)
                    ++window_errors_[port][kind];
        };
    }

    top_->clk_ref_27 = 0;
    top_->rst_n = 0;
    top_->i2c_scl = 1;
    top_->master_sda_low = 0;
    top_->memory_drive = 0;
    top_->eval();
    std::printf("%s: testbench up, %d active lines, reference %+.1f ppm\n", config_.name.c_str(),
                config_.active_lines, config_.ref_ppm);
}

Harness::~Harness() {
    // detach the models first, because a model hands its held entries to its
    // output when it is destroyed, and the output goes before it
    for (auto& channel : candidates_)
        for (auto& candidate : channel)
            if (candidate.model)
                candidate.model->on_entry = nullptr;

    top_->final();
#if VM_COVERAGE
    if (const char* path = std::getenv("TB_COVERAGE_FILE"))
        context_->coveragep()->write(path);
#endif
}

void Harness::run_until(uint64_t end) {
    while (now_ < end && !context_->gotFinish()) {
        if (now_ >= next_report_) {
            next_report_ += 1000000000ull;
            std::printf("%s: %.1f ms, %llu and %llu packets on ports A and B\n", config_.name.c_str(), now_ * 1e-9,
                        (unsigned long long)receivers_[0]->packets(), (unsigned long long)receivers_[1]->packets());
        }
        uint64_t next = end;
        if (top_->eventsPending())
            next = std::min<uint64_t>(next, top_->nextTimeSlot());
        next = std::min<uint64_t>(next, uint64_t(next_ref_));
        for (int c = 0; c < 4; ++c)
            if (adc_pending_[c])
                next = std::min(next, adc_time_[c]);
        next = std::min(next, sdram_edge_due_);
        if (sdram_.next_change() != UINT64_MAX)
            next = std::min(next, sdram_.next_change() + kFromSdramPs);
        next = std::min(next, i2c_.next_event());
        now_ = std::max(now_, next);
        context_->time(now_);
        step();
    }
}

void Harness::step() {
    if (now_ >= uint64_t(next_ref_)) {
        ref_level_ = !ref_level_;
        top_->clk_ref_27 = ref_level_;
        next_ref_ += ref_half_ps_;
    }
    top_->rst_n = now_ >= config_.reset_release_ps;

    // ADC outputs after their delay
    for (int c = 0; c < 4; ++c) {
        if (!adc_pending_[c] || now_ < adc_time_[c])
            continue;
        adc_pending_[c] = false;
        switch (c) {
        case 0: top_->adc0_d = adc_value_[c]; break;
        case 1: top_->adc1_d = adc_value_[c]; break;
        case 2: top_->adc2_d = adc_value_[c]; break;
        default: top_->adc3_d = adc_value_[c]; break;
        }
    }

    if (now_ >= sdram_edge_due_) {
        sdram_.rising_edge(sdram_edge_due_, sdram_edge_pins_);
        sdram_edge_due_ = UINT64_MAX;
    }
    sdram_.advance(now_ > kFromSdramPs ? now_ - kFromSdramPs : 0);
    top_->memory_drive = sdram_.driving();
    top_->memory_dq = sdram_.dq();

    if (now_ >= i2c_.next_event())
        i2c_.step(now_, !i2c_.scl_low(), sda_seen_);
    top_->i2c_scl = !i2c_.scl_low();
    top_->master_sda_low = i2c_.sda_low();

    top_->eval();
    observe();
    if (on_step)
        on_step();
}

void Harness::observe() {
    for (int c = 0; c < 4; ++c) {
        bool level = (top_->adc_clk >> c) & 1;
        if (level && !adc_clock_[c])
            on_adc_edge(c);
        adc_clock_[c] = level;
    }

    // the memory takes the pins as they were set up before its clock edge
    bool clock = top_->sdram_clk & 1;
    if (clock && !sdram_clock_) {
        sdram_edge_pins_ = sdram_before_;
        sdram_edge_due_ = now_ + kToSdramPs;
    }
    sdram_clock_ = clock;
    sdram_before_.cke = top_->sdram_cke;
    sdram_before_.cs_n = top_->sdram_cs_n;
    sdram_before_.ras_n = top_->sdram_ras_n;
    sdram_before_.cas_n = top_->sdram_cas_n;
    sdram_before_.we_n = top_->sdram_we_n;
    sdram_before_.ba = top_->sdram_ba;
    sdram_before_.a = top_->sdram_a;
    sdram_before_.dqm = top_->sdram_dqm;
    sdram_before_.dq = top_->sdram_dq_seen;

    // The memory expects its new initialization, and the models lose the
    // field store, from the first edge with CKE low after a mem reset was
    // asked for, because the controller runs on until the write's stop.
    if (mem_restart_armed_ && !top_->sdram_cke)
        restart_memory();

    // The SDRAM test takes the field store from the models while its engine
    // holds the store's crossings, and its address phase opens rows beyond
    // those the store uses.
    bool hold = top_->probe_test_hold;
    if (hold != test_hold_) {
        test_hold_ = hold;
        (hold ? test_holds_ : test_releases_).push_back(now_);
        if (!hold && loss_planned_)
            clear_store_loss();
        sdram_.row_limit = hold ? SdramModel::kRows : 16 * ((config_.active_lines + 3) / 4) * 2;
        std::printf("%s: SDRAM test %s the field store at %.3f us\n", config_.name.c_str(), hold ? "holds" : "releases",
                    now_ * 1e-6);
    }

    DphyPins a = port_pins(top_->csi_a_hs, top_->csi_a_lp_p, top_->csi_a_lp_n);
    DphyPins b = port_pins(top_->csi_b_hs, top_->csi_b_lp_p, top_->csi_b_lp_n);
    if (injection_.armed)
        inject(injection_.port, injection_.port == 0 ? a : b);
    if (!same(a, dphy_last_[0])) {
        receivers_[0]->observe(now_, a);
        dphy_last_[0] = a;
    }
    if (!same(b, dphy_last_[1])) {
        receivers_[1]->observe(now_, b);
        dphy_last_[1] = b;
    }

    // link state of each port as its clock lane shows it
    for (int port = 0; port < 2; ++port) {
        bool running = receivers_[port]->clock_running();
        if (link_changes_[port].empty() || link_changes_[port].back().second != running)
            link_changes_[port].push_back({now_, running});
    }

    uint8_t line_ticks = top_->probe_line_tick;
    for (int c = 0; c < 4; ++c)
        if (((line_ticks & ~line_tick_level_) >> c) & 1) {
            rtl_ticks_[c].push_back({now_, bool((top_->probe_store_ready >> c) & 1)});
            compare_store(c, true);
        }
    line_tick_level_ = line_ticks;

    bool commit_level = top_->probe_reg_commit;
    if (commit_level && !commit_level_)
        commit(now_);
    commit_level_ = commit_level;

    bool sda = top_->i2c_sda_seen;
    if (sda != sda_seen_) {
        sda_seen_ = sda;
        i2c_.step(now_, !i2c_.scl_low(), sda);
    }

    // Pass the scheduler's open-VC drops to the models
    uint8_t dropped = top_->probe_vc_dropped;
    for (int c = 0; c < 4; ++c)
        if ((dropped >> c) & ~(vc_dropped_ >> c) & 1)
            for (Candidate& candidate : candidates_[c])
                candidate.output->vc_drop_seen(now_);
    vc_dropped_ = dropped;

    bool reset = top_->probe_rst_dec;
    if (reset != dec_reset_) {
        dec_reset_ = reset;
        if (!reset) {
            for (int c = 0; c < 4; ++c) {
                rtl_ticks_[c].clear();
                model_ticks_[c].clear();
            }
            start_models();
        } else {
            // The byte side ends each frame in progress soon after the
            // crossing drops, and the scheduler forgets the balance then.
            std::printf("%s: dec reset at %.3f us\n", config_.name.c_str(), now_ * 1e-6);
            sys::Window end{now_, now_ + uint64_t(2 * line_us() * 1e6)};
            for (auto& channel : candidates_)
                for (Candidate& candidate : channel)
                    candidate.output->cut(end);
            for (Candidate& candidate : candidates_[0])
                candidate.balance->restart();
        }
    }
}

// Wait until the lane has been in LP-00 for 1 us, which only a line burst reaches, then
// invert its bit for one clock edge.
void Harness::inject(int port, DphyPins& pins) {
    int lane = injection_.lane + 1;
    bool hs = !pins.lp_p[lane] && !pins.lp_n[lane];
    if (!hs) {
        lane_hs_since_ = 0;
        return;
    }
    if (lane_hs_since_ == 0)
        lane_hs_since_ = now_;
    if (now_ - lane_hs_since_ < 1000000 || pins.clock_hs == dphy_last_[port].clock_hs)
        return;
    pins.data_hs[injection_.lane] = !pins.data_hs[injection_.lane];
    injection_.armed = false;
    injected_at_ = now_;
    std::printf("%s: lane %d of port %c inverted at %.3f us\n", config_.name.c_str(), injection_.lane,
                'A' + port, now_ * 1e-6);
}

// The model's tick k and the RTL's tick k since the release of rst_dec must
// see the same field store state where the RTL saw it ready on tick k - 1. A
// disagreement counts as an ambiguous event. Rises are left to the 2 us rule
// on the model's ticks after the store becomes ready.
void Harness::compare_store(int c, bool rtl_side) {
    const std::vector<TickStore>& rtl = rtl_ticks_[c];
    const std::vector<TickStore>& model = model_ticks_[c];
    size_t k = rtl_side ? rtl.size() : model.size();
    if (k == 0 || k > (rtl_side ? model.size() : rtl.size()))
        return;
    --k;
    if (k == 0 || !rtl[k - 1].ready || rtl[k].ready == model[k].ready)
        return;
    ++ambiguous_;
    if (store_disagreements_++ < 6)
        std::printf("%s: channel %d tick %zu at %.3f us, field store ready %d at the RTL's timer, %d at the model\n",
                    config_.name.c_str(), c, k, rtl[k].time * 1e-6, rtl[k].ready, model[k].ready);
}

uint16_t AdcFault::apply(uint16_t code) const {
    if (shorted_bits[0] >= 0) {
        int first = (code >> shorted_bits[0]) & 1, second = (code >> shorted_bits[1]) & 1;
        int wired = wired_or ? first | second : first & second;
        code = uint16_t(code & ~(1 << shorted_bits[0]) & ~(1 << shorted_bits[1]));
        code = uint16_t(code | wired << shorted_bits[0] | wired << shorted_bits[1]);
    }
    if (stuck_bit >= 0)
        code = uint16_t(stuck_high ? code | 1 << stuck_bit : code & ~(1 << stuck_bit));
    return code;
}

size_t Harness::plant_sample(int channel, uint64_t time_ps, uint16_t code) {
    planted_.push_back({channel, time_ps, uint16_t(code & 0x3FF), false});
    planted_queue_[channel].push_back(planted_.size() - 1);
    return planted_.size() - 1;
}

AdcSeen Harness::adc_sent(int c, uint64_t from_ps, uint64_t to_ps, bool inside, bool camera) const {
    const std::vector<AdcSeen>& record = camera ? adc_camera_[c] : adc_sent_[c];
    AdcSeen seen;
    if (to_ps < from_ps)
        return seen;
    uint64_t first = inside ? (from_ps + 999999) / 1000000 : from_ps / 1000000;
    uint64_t end = inside ? to_ps / 1000000 : to_ps / 1000000 + 1;
    for (uint64_t us = first; us < end && us < record.size(); ++us)
        seen.merge(record[us]);
    return seen;
}

void Harness::on_adc_edge(int c) {
    uint16_t camera = cameras_[c]->next_sample() & 0x3FF;
    uint16_t code = camera;
    if (!planted_queue_[c].empty() && planted_[planted_queue_[c].front()].time_ps <= now_) {
        PlantedSample& planted = planted_[planted_queue_[c].front()];
        planted_queue_[c].pop_front();
        code = planted.code;
        planted.sent = true;
        planted.time_ps = now_;
    }
    code = config_.adc_faults[c].apply(code);

    // record both codes a microsecond at a time
    size_t us = size_t(now_ / 1000000);
    if (adc_sent_[c].size() <= us) {
        adc_sent_[c].resize(us + 1);
        adc_camera_[c].resize(us + 1);
    }
    adc_sent_[c][us].add(code);
    adc_camera_[c][us].add(camera);

    adc_value_[c] = code;
    adc_time_[c] = now_ + uint64_t(config_.adc_delay_ps);
    adc_pending_[c] = true;
    model_sample(c, code);
}

void Harness::model_sample(int c, uint16_t code) {
    adc_history_[c].push_back(code);
    if (adc_history_[c].size() > 16)
        adc_history_[c].pop_front();
    bool ready = store_ready_model();
    if (ready && !store_ready_seen_)
        store_ready_since_ = now_;
    store_ready_seen_ = ready;

    // each channel's model loses the store ahead of the RTL's store_ready fall
    // at a mem reset or a planned SDRAM test start
    bool unplanned = ready;
    ready = ready && !(store_loss_ps_[c] && now_ >= store_loss_ps_[c]);
    if (dec_reset_)
        return;
    for (Candidate& candidate : candidates_[c]) {
        if (candidate.skip > 0) {
            --candidate.skip;
            continue;
        }
        candidate.model->settings = shadow_.channel(c);
        candidate.model->store_ready =
            candidate.planted ? unplanned && !(candidate.loss_ps && now_ >= candidate.loss_ps) : ready;
        candidate.model->push(code);
    }
}

// The candidate with the fewest errors, then the most frames, then the smallest offset
const Harness::Candidate& Harness::best(int c) const {
    const Candidate* chosen = &candidates_[c][0];
    for (const Candidate& candidate : candidates_[c]) {
        if (candidate.planted)
            continue;
        uint64_t errors = candidate.checker->error_total(), chosen_errors = chosen->checker->error_total();
        if (errors < chosen_errors ||
            (errors == chosen_errors && candidate.checker->frames_matched > chosen->checker->frames_matched) ||
            (errors == chosen_errors && candidate.checker->frames_matched == chosen->checker->frames_matched &&
             std::abs(candidate.offset) < std::abs(chosen->offset)))
            chosen = &candidate;
    }
    return *chosen;
}

void Harness::restart_memory() {
    mem_restart_armed_ = false;
    clear_store_loss();
    mem_reset_pending_ = true;
    modes_at_mem_reset_ = sdram_.modes;
    sdram_.expect_restart();
    std::printf("%s: mem reset reaches the SDRAM at %.3f us\n", config_.name.c_str(), now_ * 1e-6);
}

void Harness::plan_store_loss(const std::array<uint64_t, 4>& fall_ps) {
    for (int c = 0; c < 4; ++c)
        store_loss_ps_[c] = fall_ps[c] - model_lead(c);
    loss_planned_ = true;
    std::printf("%s: models lose the field store at %.4f, %.4f, %.4f and %.4f us of the RTL's time\n",
                config_.name.c_str(), fall_ps[0] * 1e-6, fall_ps[1] * 1e-6, fall_ps[2] * 1e-6, fall_ps[3] * 1e-6);
}

void Harness::plant_store_loss(size_t planted, const std::array<uint64_t, 4>& fall_ps) {
    size_t index = config_.model_offsets.size() + planted;
    for (int c = 0; c < 4; ++c)
        if (index < candidates_[c].size())
            candidates_[c][index].loss_ps = fall_ps[c] - model_lead(c);
}

FrameChecker& Harness::planted_checker(size_t planted, int channel) {
    return *candidates_[channel].at(config_.model_offsets.size() + planted).checker;
}

void Harness::clear_store_loss() {
    store_loss_ps_.fill(0);
    loss_planned_ = false;
    for (auto& channel : candidates_)
        for (Candidate& candidate : channel)
            candidate.loss_ps = 0;
}

// Lead of a channel's model ticks over the RTL's, from the last tick that both
// have seen. The netlist has no tick probe and takes the figure of the RTL runs.
uint64_t Harness::model_lead(int c) const {
    size_t both = std::min(rtl_ticks_[c].size(), model_ticks_[c].size());
    if (both && rtl_ticks_[c][both - 1].time > model_ticks_[c][both - 1].time)
        return rtl_ticks_[c][both - 1].time - model_ticks_[c][both - 1].time;
    return kModelLeadPs;
}

// The field store is ready once the SDRAM has been initialized since the last
// mem reset and while no SDRAM test holds it.
bool Harness::store_ready_model() const {
    if (test_hold_)
        return false;
    if (mem_reset_pending_)
        return sdram_.modes > modes_at_mem_reset_;
    return sdram_.initialized();
}

bool Harness::in_reset_window(uint64_t time_ps) const {
    for (const auto& window : reset_windows_)
        if (time_ps >= window.first && time_ps <= window.second)
            return true;
    return false;
}

// The decoder starts on the sample after the dec reset ends, moved by the configured offset.
void Harness::start_models() {
    std::printf("%s: dec reset released at %.3f us\n", config_.name.c_str(), now_ * 1e-6);
    for (int c = 0; c < 4; ++c) {
        for (Candidate& candidate : candidates_[c]) {
            candidate.model->reset();
            candidate.model->cycle_offset = candidate.offset + 1;
            candidate.skip = std::max(candidate.offset, 0);
            int replay = std::min<int>(-std::min(candidate.offset, 0), int(adc_history_[c].size()));
            for (int i = int(adc_history_[c].size()) - replay; i < int(adc_history_[c].size()); ++i) {
                candidate.model->settings = shadow_.channel(c);
                candidate.model->store_ready = store_ready_model();
                candidate.model->push(adc_history_[c][i]);
            }
        }
    }
}

// The scheduler takes a frame start entry 1 to 3 line periods after the timer's
// tick, with the port settings and link state of that moment. Where they change
// inside the window, either decision is allowed and the frame becomes optional.
void Harness::model_entry(Candidate& candidate, const sys::Entry& entry) {
    uint64_t tick_time = entry.tick < candidate.tick_times.size() ? candidate.tick_times[entry.tick] : now_;
    double line = line_us() * 1e6;
    uint64_t early = tick_time + uint64_t(line) - kWindowPs;
    uint64_t late = tick_time + uint64_t(3 * line) + kWindowPs;
    candidate.output->entry(entry, port_settings_at(early), port_settings_at(late), {early, late});
    const sys::ChannelOutput& output = *candidate.output;
    Candidate::Counts counts{now_, output.vc_drops, output.vc_drops_bound(), output.ends_dropped,
                             output.ends_dropped_possible};
    if (candidate.counts.empty() || candidate.counts.back().vc_drops != counts.vc_drops ||
        candidate.counts.back().vc_drops_bound != counts.vc_drops_bound ||
        candidate.counts.back().ends_dropped != counts.ends_dropped ||
        candidate.counts.back().ends_dropped_bound != counts.ends_dropped_bound)
        candidate.counts.push_back(counts);
}

Harness::Candidate::Counts Harness::Candidate::counts_at(uint64_t time_ps) const {
    Counts found;
    for (const Counts& entry : counts) {
        if (entry.time > time_ps)
            break;
        found = entry;
    }
    return found;
}

sys::PortSettings Harness::port_settings_at(uint64_t time_ps) const {
    sys::PortSettings settings = shadow_.ports_at(time_ps);
    for (int port = 0; port < 2; ++port) {
        bool running = false;
        for (const auto& change : link_changes_[port])
            if (change.first <= time_ps)
                running = change.second;
        settings.enable[port] = settings.enable[port] && running;
    }
    return settings;
}

int Harness::entry_channel(const Candidate& candidate) const {
    return candidate.model->channel();
}

// Packets of a port are sorted by VC, and a frame start gives its VC on that
// port to the channel whose frame it begins until the frame end or a link down.
void Harness::receive(int port, const Packet& packet, uint64_t time_ps) {
    int vc = packet.virtual_channel & 3;
    if (packet.data_type == kFrameStart) {
        routes_[port][vc] = start_channel(port, packet, time_ps);
        route_numbers_[port][vc] = packet.word_count;
    }
    int c = routes_[port][vc];
    if (c >= 0)
        for (Candidate& candidate : candidates_[c])
            candidate.checker->receive(packet, time_ps, port);
    if (packet.data_type == kFrameEnd)
        routes_[port][vc] = -1;
    if (on_packet)
        on_packet(port, packet, time_ps);
}

// The channel that had a frame start tick with this frame number shortly
// before, preferably one whose port and VC are these under the settings that
// its start entry may have taken. Cameras in phase give their frames equal
// numbers and ticks, so the settings that the scheduler can last have seen
// count double: those of kDecisionToPacketPs before the packet's arrival. A
// channel whose frame of this number is already open on the port is passed
// over. A channel that fits by number and time alone is taken too, and the
// frame checker then judges the frame's port and VC against the model.
int Harness::start_channel(int port, const Packet& packet, uint64_t time_ps) {
    double line = line_us() * 1e6;
    int vc = packet.virtual_channel & 3;
    int chosen = -1, chosen_fit = -1, fitting = 0;
    double chosen_distance = 0;
    for (int c = 0; c < 4; ++c)
        for (const auto& start : frame_starts_[c]) {
            if (start.second != packet.word_count || start.first > time_ps || start.first + uint64_t(6 * line) < time_ps)
                continue;

            // a frame already started on another VC of this port
            bool started = false;
            for (int other = 0; other < 4; ++other)
                started |= other != vc && routes_[port][other] == c && route_numbers_[port][other] == packet.word_count;
            if (started)
                continue;

            auto fits_at = [&](uint64_t at) {
                sys::PortSettings settings = shadow_.ports_at(at);
                return sys::channel_port(settings, c) == port && sys::channel_vc(settings, c) == vc;
            };
            uint64_t late = std::min(time_ps - kDecisionToPacketPs, start.first + uint64_t(3 * line) + kWindowPs);
            int fit = fits_at(start.first + uint64_t(line) - kWindowPs) + 2 * fits_at(late);
            fitting += fit > 0;
            double distance = std::abs(double(time_ps - start.first) - 2 * line);
            if (fit > chosen_fit || (fit == chosen_fit && distance < chosen_distance)) {
                chosen = c;
                chosen_fit = fit;
                chosen_distance = distance;
            }
        }
    if (chosen < 0) {
        if (unrouted_++ < 6)
            std::printf("%s: frame %u on port %c VC %d at %.3f us follows no frame start tick\n", config_.name.c_str(),
                        packet.word_count, 'A' + port, vc, time_ps * 1e-6);
        return -2;
    }
    if (fitting != 1) {
        ++routes_in_doubt_;
        std::printf("%s: frame %u on port %c VC %d fits the settings of %d channels, taken as channel %d\n",
                    config_.name.c_str(), packet.word_count, 'A' + port, vc, fitting, chosen);
    }
    ++routed_;
    return chosen;
}

// The receiver closed every frame of the port.
void Harness::link_down(int port, uint64_t time_ps) {
    for (int& route : routes_[port])
        route = -1;
    for (auto& channel : candidates_)
        for (Candidate& candidate : channel) {
            candidate.checker->link_down(port, time_ps);
            candidate.output->link_down(port, time_ps);
        }
}

// Delay a write whose end would fall near a frame start of any channel, where the
// frame it applies to would depend on latencies the documents leave open.
void Harness::wait_for_quiet(double write_us) {
    double line = line_us() * 1e6;
    for (int attempt = 0; attempt < 8; ++attempt) {
        uint64_t end = now_ + uint64_t(write_us * 1e6);
        uint64_t wait_until = 0;
        for (int c = 0; c < 4; ++c) {
            const Candidate& first = candidates_[c][0];
            if (first.tick_times.empty() || dec_reset_)
                continue;
            const sys::FrameTimer& timer = first.model->timer();
            int ticks = timer.frame_slot() - timer.frame_position();
            uint64_t start = first.tick_times.back() + uint64_t(ticks * line);
            if (end + 10000000 > start && end < start + uint64_t(2.5 * line))
                wait_until = std::max(wait_until, start + uint64_t(2.5 * line));
        }
        if (!wait_until)
            return;
        run_until(wait_until - std::min<uint64_t>(wait_until, uint64_t(write_us * 1e6)) + 10000000);
    }
}

// Multi-byte values go high byte first, at the lowest address.
void Harness::write_register(uint16_t address, uint32_t value, int bytes) {
    if (!finishing_ && !holding_)
        wait_for_quiet(25.0 * (4 + bytes));
    std::vector<uint8_t> data;
    for (int i = bytes - 1; i >= 0; --i)
        data.push_back(uint8_t(value >> (8 * i)));
    bool done = false;
    write_async(address, data, [&done](const I2cTransfer&) { done = true; });
    while (!done && !context_->gotFinish())
        run_for_us(1);
    std::printf("%s: wrote 0x%04X = 0x%X at %.3f us\n", config_.name.c_str(), address, value, now_ * 1e-6);
}

void Harness::write_async(uint16_t address, std::vector<uint8_t> data, std::function<void(const I2cTransfer&)> done) {
    auto stopped = [this, address, data](const I2cTransfer& transfer) {
        if (!transfer.acknowledged || config_.writes_at_transfer_end)
            return;
        // The netlist has no strobe, and its commit follows the stop by the slave's fixed delay.
        if (!top_->probe_commit_present) {
            for (size_t i = 0; i < data.size(); ++i)
                shadow_.write(uint16_t(address + i), data[i], transfer.stop_ps + kCommitAfterStopPs);
            return;
        }
        stopped_writes_.push_back({address, data, transfer.stop_ps});
    };
    auto finished = [this, address, data, done](const I2cTransfer& transfer) {
        if (transfer.acknowledged && config_.writes_at_transfer_end)
            for (size_t i = 0; i < data.size(); ++i)
                shadow_.write(uint16_t(address + i), data[i], transfer.finished_ps);

        // a write that no strobe applied still reaches the shadow, and fails the I2C check
        while (!stopped_writes_.empty() && stopped_writes_.front().stop_ps <= transfer.stop_ps) {
            const StoppedWrite& write = stopped_writes_.front();
            ++writes_without_commit_;
            std::printf("%s: no commit strobe after the stop at %.3f us of the write to 0x%04X\n",
                        config_.name.c_str(), write.stop_ps * 1e-6, write.address);
            for (size_t i = 0; i < write.data.size(); ++i)
                shadow_.write(uint16_t(write.address + i), write.data[i], transfer.finished_ps);
            stopped_writes_.pop_front();
        }
        if (done)
            done(transfer);
    };
    i2c_.write(address, std::move(data), finished, stopped);
}

// The register file applies every write held since the stop.
void Harness::commit(uint64_t time_ps) {
    for (const StoppedWrite& write : stopped_writes_) {
        for (size_t i = 0; i < write.data.size(); ++i)
            shadow_.write(uint16_t(write.address + i), write.data[i], time_ps);
        commits_.push_back({write.stop_ps, time_ps});
        if (commits_.size() == 1)
            std::printf("%s: first commit strobe %.0f ns after its stop\n", config_.name.c_str(),
                        (time_ps - write.stop_ps) * 1e-3);
    }
    stopped_writes_.clear();
}

uint32_t Harness::read_register(uint16_t address, int bytes) {
    uint32_t value = 0;
    for (uint8_t byte : read_bytes(address, bytes))
        value = value << 8 | byte;
    return value;
}

std::vector<uint8_t> Harness::read_bytes(uint16_t address, int count) {
    std::vector<uint8_t> data;
    bool done = false;
    i2c_.read(address, count, [&](const I2cTransfer& transfer) {
        data = transfer.data;
        done = true;
    });
    while (!done && !context_->gotFinish())
        run_for_us(1);
    data.resize(count);
    return data;
}

// Frames that a reset touches may be cut; the window covers the restart that follows.
void Harness::soft_reset(uint8_t domains, std::function<void()> while_held, bool aimed) {
    double frame_us = 2 * (config_.active_lines + 15) * line_us();
    double restart_us = (domains & (reg::kByte | reg::kSclkA | reg::kSclkB)) ? frame_us + 150 : 2 * line_us();
    if (domains & reg::kDec)
        restart_us = std::max(restart_us, frame_us);
    uint64_t from = now_;
    std::printf("%s: soft reset 0x%02X asked for at %.3f us\n", config_.name.c_str(), domains, from * 1e-6);
    reset_windows_.push_back({from, UINT64_MAX});
    for (auto& channel : candidates_)
        for (Candidate& candidate : channel)
            candidate.checker->reset_window(from, UINT64_MAX);
    if (domains & reg::kMem) {
        mem_restart_armed_ = true;
        if (!aimed)
            wait_for_quiet(25.0 * 5);

        // The RTL's timer loses the store kStopToStoreLossPs after the stop,
        // and the model sees each tick before the RTL's timer does, so the
        // model loses it that much earlier, before the stop.
        for (int c = 0; c < 4; ++c)
            store_loss_ps_[c] = now_ + kResetWriteToStopPs + kStopToStoreLossPs - model_lead(c);
        std::printf("%s: models lead the RTL's ticks by %.1f, %.1f, %.1f and %.1f ns\n", config_.name.c_str(),
                    model_lead(0) * 1e-3, model_lead(1) * 1e-3, model_lead(2) * 1e-3, model_lead(3) * 1e-3);
    }
    holding_ = aimed || (domains & reg::kMem);
    write_register(reg::kSoftReset, domains);
    holding_ = false;

    // A controller that kept CKE high through the reset must still initialize again.
    if (mem_restart_armed_)
        restart_memory();
    if (domains & reg::kByte)
        for (auto& channel : candidates_)
            for (Candidate& candidate : channel)
                candidate.output->reset(now_);
    if (while_held) {
        holding_ = true;
        while_held();
        holding_ = false;
    }
    write_register(reg::kSoftReset, 0);
    uint64_t to = now_ + uint64_t(restart_us * 1e6);
    reset_windows_.back().second = to;
    for (auto& channel : candidates_)
        for (Candidate& candidate : channel)
            candidate.checker->close_window(to);
    std::printf("%s: soft reset 0x%02X, frames may be cut until %.3f ms\n", config_.name.c_str(), domains, to * 1e-9);
}

void Harness::set_present(int channel, bool present) {
    present_[channel] = present;
}

void Harness::replace_camera(int channel, CameraSettings settings) {
    settings.active_lines = config_.active_lines;
    cameras_[channel].reset(new Camera(settings, [channel](long frame, double field_time, int rows) {
        return sys::moving_picture(channel, frame, field_time, rows);
    }));
    std::printf("%s: camera %d replaced at %.3f ms\n", config_.name.c_str(), channel, now_ * 1e-9);
}

double Harness::camera_position(int channel) const {
    return cameras_[channel]->position(cameras_[channel]->sample_index());
}

// Counters of the register file against the model and the receivers. An event
// counter may move while it is read, so it must lie between the model's counts
// before and after the read.
void Harness::check_counters() {
    const std::string& name = config_.name;
    bool resets = !reset_windows_.empty();
    std::array<uint32_t, 4> dropped{};
    std::array<uint64_t, 4> read_from{}, read_to{};
    for (int c = 0; c < 4; ++c) {
        const sys::ChannelModel& model = *best(c).model;
        uint64_t relocks_before = model.relocks, flagged_before = model.flagged_frames;
        read_from[c] = now_;
        std::vector<uint8_t> bytes = read_bytes(uint16_t(reg::channel_block(c) + reg::kRelocks), 28);
        read_to[c] = now_;
        auto counter = [&](uint16_t offset) {
            size_t at = offset - reg::kRelocks;
            return uint32_t(bytes[at]) << 24 | uint32_t(bytes[at + 1]) << 16 | uint32_t(bytes[at + 2]) << 8 |
                   bytes[at + 3];
        };
        const sys::ChannelModel& after = *best(c).model;
        uint32_t relocks = counter(reg::kRelocks), flagged = counter(reg::kFlaggedFrames);
        uint32_t overruns = counter(reg::kOverruns), underruns = counter(reg::kUnderruns);
        uint32_t store_errors = counter(reg::kStoreErrors), sent = counter(reg::kFramesSent);
        dropped[c] = counter(reg::kFramesDropped);
        bool relocks_ok = relocks >= relocks_before && relocks <= after.relocks;
        bool flagged_ok = flagged >= flagged_before && flagged <= after.flagged_frames;
        bool sram_ok = config_.line_sram_events[c] || (overruns == 0 && underruns == 0);
        char note[200];
        std::snprintf(note, sizeof note,
                      "relocks %u (model %llu), flagged %u (model %llu), overruns %u, underruns %u, store errors %u",
                      relocks, (unsigned long long)after.relocks, flagged, (unsigned long long)after.flagged_frames,
                      overruns, underruns, store_errors);
        results_.check(name + "_vc" + std::to_string(c) + "_counters",
                       relocks_ok && flagged_ok && sram_ok && store_errors == 0, note);

        // every frame the scheduler counts as sent reached the receiver; the frame cut
        // by stopping the ports may count either way
        if (!resets) {
            size_t started = best(c).checker->received_numbers.size();
            size_t completed = best(c).checker->frames_completed;
            results_.check(name + "_vc" + std::to_string(c) + "_frames_sent", sent >= completed && sent <= started,
                           std::to_string(sent) + " counted, " + std::to_string(completed) + " received whole, " +
                               std::to_string(started) + " started");
        }
    }

    // open-VC drops and their interrupt bits, judged once the model has
    // released the entries that the scheduler took before the reads
    uint64_t vc_from = now_;
    std::vector<uint8_t> vc_bytes = read_bytes(reg::vc_drops(0), 16);
    uint8_t irq = uint8_t(read_register(reg::kIrqVcStatus));
    uint64_t vc_to = now_;
    run_lines(4);
    uint64_t line = uint64_t(line_us() * 1e6);
    // Counts of the events after a clear, from the model's counts with the
    // scheduler up to a line period ahead and up to three behind
    auto since = [&](const Candidate& candidate, uint64_t clear, uint64_t from, uint64_t to, bool vc, uint64_t& low,
                     uint64_t& high) {
        auto sure = [vc](const Candidate::Counts& counts) { return vc ? counts.vc_drops : counts.ends_dropped; };
        auto bound = [vc](const Candidate::Counts& counts) {
            return vc ? counts.vc_drops_bound : counts.ends_dropped_bound;
        };
        uint64_t cleared_low = clear ? bound(candidate.counts_at(clear + 3 * line)) : 0;
        uint64_t cleared_high = clear ? sure(candidate.counts_at(clear - std::min(clear, line))) : 0;
        uint64_t before = sure(candidate.counts_at(from - std::min(from, line)));
        uint64_t after = bound(candidate.counts_at(to + 3 * line));
        low = before > cleared_low ? before - cleared_low : 0;
        high = after > cleared_high ? after - cleared_high : 0;
    };
    for (int c = 0; c < 4; ++c) {
        const Candidate& candidate = best(c);
        uint32_t drops = uint32_t(vc_bytes[4 * c]) << 24 | uint32_t(vc_bytes[4 * c + 1]) << 16 |
                         uint32_t(vc_bytes[4 * c + 2]) << 8 | vc_bytes[4 * c + 3];
        uint64_t low = 0, high = 0, irq_low = 0, irq_high = 0, ends_low = 0, ends_high = 0;
        since(candidate, shadow_.last_write(reg::vc_drops(c), 4), vc_from, vc_to, true, low, high);
        since(candidate, shadow_.last_write(reg::kIrqVcStatus, 1, uint8_t(1 << c)), vc_from, vc_to, true, irq_low,
              irq_high);
        since(candidate, shadow_.last_write(uint16_t(reg::channel_block(c) + reg::kFramesDropped), 4), read_from[c],
              read_to[c], false, ends_low, ends_high);

        // frames near a reset may be counted either way
        if (resets)
            low = irq_low = 0;
        bool bit = (irq >> c) & 1;
        bool vc_ok = drops >= low && drops <= high && (bit || irq_low == 0) && (!bit || irq_high > 0);
        bool ends_ok = resets || (dropped[c] >= ends_low && dropped[c] <= ends_high);
        char note[240];
        std::snprintf(note, sizeof note,
                      "VC_DROPS %u (model %llu to %llu), IRQ_VC_STATUS bit %d (model %llu to %llu drops since its "
                      "clear), FRAMES_DROPPED %u (model %llu to %llu%s)",
                      drops, (unsigned long long)low, (unsigned long long)high, bit, (unsigned long long)irq_low,
                      (unsigned long long)irq_high, dropped[c], (unsigned long long)ends_low,
                      (unsigned long long)ends_high, resets ? ", not judged after a reset" : "");
        results_.check(name + "_vc" + std::to_string(c) + "_drops", vc_ok && ends_ok, note);
    }
    if (resets)
        return;
    for (int port = 0; port < 2; ++port) {
        const Csi2Receiver& rx = *receivers_[port];
        uint64_t dropped_packets = 0;
        for (const char* kind : {"crc", "ecc_uncorrectable"}) {
            auto found = rx.errors().find(kind);
            dropped_packets += found == rx.errors().end() ? 0 : found->second;
        }
        uint32_t sent = read_register(uint16_t(reg::port_block(port) + reg::kPacketsSent), 4);
        results_.check(name + "_" + rx.name() + "_packets_sent", sent == rx.packets() + dropped_packets,
                       std::to_string(sent) + " counted, " + std::to_string(rx.packets()) + " received, " +
                           std::to_string(dropped_packets) + " dropped by the receiver");
    }
}

void Harness::finish_checks(const std::vector<std::string>& allowed, uint64_t frames_lost) {
    const std::string& name = config_.name;

    // stop both ports so that the packet and frame counters hold still
    finishing_ = true;
    uint64_t stop = now_;
    write_register(reg::kPortEnable, 0);
    run_lines(3);
    check_counters();

    auto allowed_kind = [&](const std::string& kind) {
        return std::find(allowed.begin(), allowed.end(), kind) != allowed.end();
    };

    // receivers: every counter zero
    for (int port = 0; port < 2; ++port) {
        Csi2Receiver& rx = *receivers_[port];
        std::string errors;
        uint64_t total = 0;
        uint64_t in_windows = 0;
        for (const auto& entry : rx.errors()) {
            if (allowed_kind(entry.first))
                continue;
            auto window = window_errors_[port].find(entry.first);
            uint64_t excused = window == window_errors_[port].end() ? 0 : window->second;
            in_windows += excused;
            if (entry.second <= excused)
                continue;
            errors += entry.first + "=" + std::to_string(entry.second - excused) + " ";
            total += entry.second - excused;
        }
        if (in_windows)
            errors += std::to_string(in_windows) + " errors inside reset windows ";
        results_.check(name + "_" + rx.name() + "_counters", total == 0,
                       std::to_string(rx.packets()) + " packets in " + std::to_string(rx.bursts()) + " bursts, " +
                           std::to_string(rx.clock_starts()) + " clock starts" + (errors.empty() ? "" : ", " + errors));
    }

    // frames against the model; frames started in the last two frame periods may still be in flight
    uint64_t frame_ps = uint64_t(2 * (config_.active_lines + 15) * line_us() * 1e6);
    uint64_t settle = stop > frame_ps ? stop - frame_ps : 0;
    uint64_t failed_frames = 0;
    for (int c = 0; c < 4; ++c) {
        for (Candidate& candidate : candidates_[c])
            candidate.checker->finish(settle);
        const Candidate& chosen = best(c);
        const FrameChecker& checker = *chosen.checker;
        std::string errors;
        for (const auto& entry : checker.errors())
            errors += entry.first + "=" + std::to_string(entry.second) + " ";
        // frames the scenario damages on purpose are counted below, not here
        uint64_t excused = frames_lost ? checker.errors_in_frames : 0;
        failed_frames += checker.frames_failed;
        results_.check(name + "_vc" + std::to_string(c) + "_frames", checker.error_total() == excused,
                       std::to_string(checker.frames_matched) + " frames, " +
                           std::to_string(checker.lines_compared) + " lines and " +
                           std::to_string(checker.embedded_compared) + " embedded packets matched, " +
                           std::to_string(checker.frames_cut_by_link) + " frames cut by a link down, decoder start " +
                           std::to_string(chosen.offset) + " samples" +
                           (errors.empty() ? "" : ", " + errors));
    }

    if (frames_lost)
        results_.check(name + "_frames_lost", failed_frames == frames_lost,
                       std::to_string(failed_frames) + " frames differ, " + std::to_string(frames_lost) + " expected");

    std::string violations;
    for (const auto& entry : sdram_.violations())
        violations += entry.first + "=" + std::to_string(entry.second) + " ";
    results_.check(name + "_sdram_rules", sdram_.violation_total() == 0,
                   std::to_string(sdram_.activates) + " activates, " + std::to_string(sdram_.refreshes) +
                       " refreshes" + (violations.empty() ? "" : ", " + violations));
    results_.check(name + "_i2c", i2c_.error_total() == 0 && writes_without_commit_ == 0,
                   std::to_string(i2c_.transfers_done) + " transfers, " + std::to_string(writes_without_commit_) +
                       " writes without a commit strobe");
    results_.check(name + "_timing_unambiguous", ambiguous_ == 0,
                   std::to_string(ambiguous_) + " frame starts near a register write, ticks near store ready or "
                   "ticks with a field store state other than the RTL's (" + std::to_string(store_disagreements_) +
                   " of these)");
    results_.check(name + "_vc_routing", unrouted_ == 0,
                   std::to_string(routed_) + " frame starts taken to a channel, " + std::to_string(unrouted_) +
                       " after no frame start tick with their number, " + std::to_string(routes_in_doubt_) +
                       " whose port and VC fit the settings of no channel or of several");
    std::printf("%s: finished at %.3f ms\n", name.c_str(), now_ * 1e-9);
}

}  // namespace ks
