// Full-size acceptance scenarios of release 1.2

// per-port normal map 0, 1, 0, 1 and failover map 2, 3, 0, 1
const uint8_t kPerPortMap = 0x44;
const uint8_t kFailoverMap = 0x4E;

// Phases of the four cameras' frame starts in line periods, as in the relock scenarios
const double kSpreadPhases[4] = {0, 187, 375, 562};

// Give the recorder each frame's channel from the watch, for maps other than the identity
void sort_by_maps(Recorder& recorder, const VcWatch& watch) {
    recorder.channel_of = [&watch](int port, const Packet& packet, uint64_t time_ps) {
        return watch.channel_of(port, packet.virtual_channel & 3, packet.word_count, time_ps);
    };
}

// Every counted open-VC drop has a frame of another channel open on the same
// port and VC at the dropped frame's start entry. Which of the frames the
// balance skipped anyway cannot be told from the lanes, so a collision without
// a count is allowed.
void check_vc_drops(Harness& bench, const VcWatch& watch, const std::string& name, uint64_t stop_ps) {
    VcSorting sorting = watch.sorted();
    std::vector<uint8_t> drops = bench.read_bytes(reg::vc_drops(0), 16);
    const RegisterShadow& shadow = bench.shadow();
    std::array<size_t, 4> collisions{};
    for (int c = 0; c < 4; ++c) {
        for (uint64_t tick : watch.not_sent(sorting, c, 0, stop_ps)) {
            uint64_t entry = tick + uint64_t(2 * kLinePs);
            uint8_t down = shadow.value_at(reg::kPortDown, entry);
            int port = effective_port(shadow.value_at(reg::kPortMap, entry), down, c);
            int vc = frame_vc(shadow.value_at(reg::kVcMap, entry), shadow.value_at(reg::kVcMapFailover, entry), down, c);
            bool held = false;
            for (const VcFrame& frame : sorting.frames)
                held |= frame.port == port && frame.vc == vc && frame.channel != c && frame.start_ps < entry &&
                        (frame.end_ps == 0 || frame.end_ps > tick);
            collisions[c] += held;
        }
    }
    std::array<uint32_t, 4> counted{};
    for (int c = 0; c < 4 && drops.size() == 16; ++c)
        counted[c] = uint32_t(drops[4 * c]) << 24 | uint32_t(drops[4 * c + 1]) << 16 |
                     uint32_t(drops[4 * c + 2]) << 8 | drops[4 * c + 3];
    auto judge = [&](const std::array<uint32_t, 4>& counts) {
        bool pass = drops.size() == 16;
        for (int c = 0; c < 4; ++c)
            pass &= counts[c] <= collisions[c];
        return pass;
    };
    std::string listed;
    for (int c = 0; c < 4; ++c)
        listed += format(" vc%d VC_DROPS %u, %zu frames not sent while their VC was held;", c, counted[c],
                         collisions[c]);
    listed.pop_back();
    bench.results().check(name + "_vc_drops", judge(counted), "every counted drop had its VC held:" + listed);
    std::array<uint32_t, 4> planted = counted;
    planted[0] = uint32_t(collisions[0] + 1);
    bench.results().check(name + "_vc_drops_negative", !judge(planted),
                          "the same counters with one more drop of vc0 than it had held VCs are rejected");
}

// Port A down, up, then port B down, with the per-port normal map and the
// failover map. No two frames may be open on one VC of a port at any switch.
void failover_vcmap(const std::string& result_path) {
    auto wall_start = std::chrono::steady_clock::now();
    std::string name = "tb_acceptance_failover_vcmap";
    Harness bench(drifting(name, result_path));
    Recorder recorder(bench);
    VcWatch watch(bench);
    sort_by_maps(recorder, watch);
    double frame_ps = kSlot * kLinePs;

    bench.run_for_us(300);
    bench.write_register(reg::kVcMap, kPerPortMap);
    bench.write_register(reg::kVcMapFailover, kFailoverMap);
    ports_up(bench);
    bench.write_register(reg::kChannelEnable, 0x0F);
    bench.run_lines(1.6 * kSlot);

    // each switch in the middle of a channel 0 frame
    struct Phase {
        uint8_t down;
        uint64_t written;
    };
    std::vector<Phase> phases;
    const double lengths[3] = {2.1, 0.6, 1.3};
    int index = 0;
    for (uint8_t down : {0x01, 0x00, 0x02}) {
        uint64_t last = 0;
        for (const TimerStart& start : recorder.channel(0).timer_starts)
            last = start.time_ps;
        uint64_t middle = last + uint64_t(kActiveLines * kLinePs);
        while (middle < bench.now())
            middle += uint64_t(frame_ps);
        bench.run_until(middle);
        bench.write_register(reg::kPortDown, down);
        phases.push_back({down, bench.now()});
        std::printf("%s: PORT_DOWN 0x%02X at %.3f ms\n", name.c_str(), down, bench.now() * 1e-9);
        bench.run_lines(lengths[index++] * kSlot);
    }
    uint64_t stop = bench.now();
    bench.finish_checks();
    watch.check(name, stop);
    check_vc_drops(bench, watch, name, stop - uint64_t(frame_ps));

    // frames open on each port and VC around every switch
    VcSorting sorting = watch.sorted();
    std::string listed;
    for (const Phase& phase : phases) {
        listed += format(" PORT_DOWN 0x%02X:", phase.down);
        for (const VcFrame& frame : sorting.frames)
            if (frame.start_ps < phase.written && (frame.end_ps == 0 || frame.end_ps > phase.written))
                listed += format(" vc%d on %c VC%d", frame.channel, 'A' + frame.port, frame.vc);
        listed += ";";
    }
    listed.pop_back();
    std::printf("%s: frames open at the switches:%s\n", name.c_str(), listed.c_str());

    BalanceSettings settings;
    for (size_t p = 0; p < phases.size(); ++p) {
        if (!phases[p].down)
            continue;
        uint64_t end = p + 1 < phases.size() ? phases[p + 1].written : stop;
        settings.windows.push_back({phases[p].written + uint64_t(3 * kLinePs), end, phases[p].down == 0x01 ? 1 : 0});
        settings.events.push_back({phases[p].written, 2, format("PORT_DOWN 0x%02X", phases[p].down)});
    }
    for (int c = 0; c < 4; ++c)
        for (uint64_t time : recorder.channel(c).relock_ps)
            settings.events.push_back({time, 1, format("the lock of vc%d at %.3f ms", c, time * 1e-9)});
    for (const OrderEvent& event : order_changes(recorder, 0))
        settings.events.push_back(event);
    settings.stop = stop;
    check_balance(bench, recorder, name, settings);
    check_embedded(bench, recorder, name, stop - uint64_t(frame_ps));
    std::printf("%s: %s\n", name.c_str(), run_time(wall_start, bench).c_str());
}

// The recorder with every timer start and received frame before a time left out
Recorder recorder_after(const Recorder& recorder, uint64_t from_ps) {
    Recorder copy = recorder;
    for (int c = 0; c < 4; ++c) {
        ChannelRecord& record = copy.channel(c);
        auto early = [from_ps](const auto& item) { return item.time_ps < from_ps; };
        record.timer_starts.erase(std::remove_if(record.timer_starts.begin(), record.timer_starts.end(), early),
                                  record.timer_starts.end());
        record.start_by_number.clear();
        for (size_t k = 0; k < record.timer_starts.size(); ++k)
            record.start_by_number[record.timer_starts[k].number] = k;
        record.frames.erase(std::remove_if(record.frames.begin(), record.frames.end(),
                                           [from_ps](const ReceivedFrame& frame) { return frame.start_ps < from_ps; }),
                            record.frames.end());
        record.relock_ps.erase(std::remove_if(record.relock_ps.begin(), record.relock_ps.end(),
                                              [from_ps](uint64_t time) { return time < from_ps; }),
                               record.relock_ps.end());
    }
    return copy;
}

// Give every frame that a link loss cut its end at the loss
void end_cut_frames(Recorder& recorder, const VcSorting& sorting) {
    for (const VcFrame& cut : sorting.frames) {
        if (!cut.cut || cut.channel < 0)
            continue;
        for (ReceivedFrame& frame : recorder.channel(cut.channel).frames)
            if (frame.start_ps == cut.start_ps && !frame.ended) {
                frame.ended = true;
                frame.end_ps = cut.end_ps;
            }
    }
}

// Gap between the whole frames of a channel around a frame that an sclk reset
// cuts, in line periods of its camera (CSI-2 ports, Balanced failover)
const int kCutGapLines = 3000;

// The same gap at the port, with the frame start wait of the next whole frame
// among the four channels of the carrying port
double cut_gap_limit(int c) {
    return kCutGapLines * camera_frame_ps(c) / kSlot + kPortBound.waits.steady_ps(4) + kTimerJitterPs;
}

// A dec reset or an sclk reset of the carrying port while port B carries all
// four channels at spread phases, a frame period after the last camera locked
void failover_reset(const std::string& result_path, uint8_t domain) {
    auto wall_start = std::chrono::steady_clock::now();
    std::string name = std::string("tb_acceptance_failover_reset_") + (domain == reg::kDec ? "dec" : "sclk");
    HarnessConfig config = drifting(name, result_path);
    Harness bench(config);
    Recorder recorder(bench);
    VcWatch watch(bench);
    double frame_ps = kSlot * kLinePs;

    bench.run_for_us(300);
    place_cameras(bench, recorder, config, kSpreadPhases, 0x0F);
    ports_up(bench);
    bench.write_register(reg::kPortDown, 0x01);
    uint64_t down_at = bench.now();
    bench.write_register(reg::kChannelEnable, 0x0F);
    bench.run_lines(3.2 * kSlot);

    // Balance is judged from a frame period after the last lock, because four
    // channels can be inside frames at once while the cameras lock.
    uint64_t settled = 0;
    for (int c = 0; c < 4; ++c)
        for (uint64_t time : recorder.channel(c).relock_ps)
            settled = std::max(settled, time + uint64_t(frame_ps));

    // an sclk reset goes 100 line periods into a frame that port B sends
    if (domain == reg::kSclkB) {
        size_t seen = watch.events.size();
        bool started = false;
        for (int step = 0; step < kSlot && !started; ++step) {
            bench.run_lines(1);
            for (size_t k = seen; k < watch.events.size(); ++k)
                started |= !watch.events[k].link_down && watch.events[k].port == 1 &&
                           watch.events[k].type == kFrameStart;
            seen = watch.events.size();
        }
        bench.run_lines(100);
    }
    uint64_t reset_at = bench.now();
    std::printf("%s: %s reset at %.3f ms\n", name.c_str(), domain == reg::kDec ? "dec" : "sclk_b", reset_at * 1e-9);
    bench.soft_reset(domain);
    uint64_t released = bench.now();

    // run on for three sent intervals of every channel after the reset
    bench.run_lines((domain == reg::kDec ? 8.5 : 7.5) * kSlot);
    uint64_t stop = bench.now();
    bench.finish_checks();
    watch.check(name, stop);
    VcSorting sorting = watch.sorted();

    BalanceSettings settings;
    settings.stop = stop;
    settings.events.push_back({down_at, 4, "the port-down write"});
    settings.events.push_back({reset_at, 4, "the reset"});
    if (domain == reg::kDec) {
        // Channels split by number on their first frame after the release.
        std::string decisions;
        std::array<int, 4> sent = watch.first_decisions(sorting, released, stop - uint64_t(frame_ps), decisions);
        bench.results().check(name + "_split_after_reset", split_by_number(sent),
                              "first frame start of each channel after the release:" + decisions);
        std::array<int, 4> planted = sent;
        planted[1] = 1;
        bench.results().check(name + "_split_after_reset_negative", !split_by_number(planted),
                              "the same decisions with channel 1 sending its first frame are rejected");

        // balance of what follows the release, every channel relocking
        Recorder fresh = recorder_after(recorder, released);
        end_cut_frames(fresh, sorting);
        settings.windows.push_back({released, stop, 1});
        for (int c = 0; c < 4; ++c)
            for (uint64_t time : fresh.channel(c).relock_ps)
                settings.events.push_back({time, 1, format("the relock of vc%d at %.3f ms", c, time * 1e-9)});
        for (const OrderEvent& event : order_changes(fresh, released))
            settings.events.push_back(event);
        check_balance(bench, fresh, name, settings);
    } else {
        // The cut frames count as sent. Their channels' intervals are judged
        // here, the others' by the balance checks.
        std::string listed, unused;
        bool rule = watch.cut_counts_as_sent(sorting, 1, reset_at, stop, listed);
        bench.results().check(name + "_cut_counts_as_sent", rule,
                              "frames cut on port B by its sclk reset:" + (listed.empty() ? std::string(" none") : listed));
        VcSorting planted = watch.with_frame_after_cut(sorting, 1, reset_at, stop);
        bench.results().check(name + "_cut_counts_as_sent_negative",
                              !watch.cut_counts_as_sent(planted, 1, reset_at, stop, unused),
                              "the same frames with the next frame of the first cut channel sent are rejected");

        // The gap a cut leaves between the channel's whole frames, from the
        // start of the last one before the cut to the start of the next
        auto gaps = [&](const VcSorting& frames, std::string& text) {
            bool within = true;
            int judged = 0;
            for (const VcFrame& cut : frames.frames) {
                if (!cut.cut || cut.port != 1 || cut.channel < 0 || cut.end_ps < reset_at || cut.end_ps > stop)
                    continue;
                const VcFrame* before = nullptr;
                const VcFrame* next = nullptr;
                for (const VcFrame& frame : frames.frames) {
                    if (frame.channel != cut.channel || !frame.ended || frame.cut)
                        continue;
                    if (frame.start_ps < cut.start_ps)
                        before = &frame;
                    else if (!next && frame.start_ps > cut.start_ps)
                        next = &frame;
                }
                if (!before || !next) {
                    text += format(" vc%d not judged, no whole frame %s the cut;", cut.channel, before ? "after" : "before");
                    continue;
                }
                ++judged;
                double starts = double(next->start_ps - before->start_ps);
                double idle = double(next->start_ps - before->end_ps);
                within &= starts <= cut_gap_limit(cut.channel);
                text += format(" vc%d whole frames %.2f line periods apart start to start (%.3f us over %d of its "
                               "camera's, limit %.3f us over), %.2f end to start;",
                               cut.channel, starts / kLinePs,
                               (starts - kCutGapLines * camera_frame_ps(cut.channel) / kSlot) * 1e-6, kCutGapLines,
                               (cut_gap_limit(cut.channel) - kCutGapLines * camera_frame_ps(cut.channel) / kSlot) *
                                   1e-6,
                               idle / kLinePs);
            }
            if (!text.empty())
                text.pop_back();
            return judged > 0 && within;
        };
        std::string gap_text;
        bool gap_ok = gaps(sorting, gap_text);
        bench.results().check(name + "_cut_gap", gap_ok,
                              format("limit %d line periods of the camera from start to start:", kCutGapLines) +
                                  gap_text);
        VcSorting longer = sorting;
        for (const VcFrame& frame : sorting.frames) {
            if (!frame.cut || frame.port != 1 || frame.channel < 0 || frame.end_ps < reset_at || frame.end_ps > stop)
                continue;
            for (VcFrame& other : longer.frames)
                if (other.channel == frame.channel && other.start_ps > frame.start_ps && other.ended && !other.cut) {
                    other.start_ps += uint64_t(frame_ps);
                    other.end_ps += uint64_t(frame_ps);
                    break;
                }
        }
        bench.results().check(name + "_cut_gap_negative", !gaps(longer, unused),
                              "the same frames with the first whole frame after each cut a frame period later are "
                              "rejected");

        // the first whole frame after each cut 1 us past the limit
        VcSorting beyond = sorting;
        int moved = 0;
        for (const VcFrame& cut : sorting.frames) {
            if (!cut.cut || cut.port != 1 || cut.channel < 0 || cut.end_ps < reset_at || cut.end_ps > stop)
                continue;
            const VcFrame* before = nullptr;
            VcFrame* next = nullptr;
            for (VcFrame& frame : beyond.frames) {
                if (frame.channel != cut.channel || !frame.ended || frame.cut)
                    continue;
                if (frame.start_ps < cut.start_ps)
                    before = &frame;
                else if (!next && frame.start_ps > cut.start_ps)
                    next = &frame;
            }
            if (!before || !next)
                continue;
            uint64_t target = before->start_ps + uint64_t(cut_gap_limit(cut.channel) + 1e6);
            next->end_ps = next->end_ps - next->start_ps + target;
            next->start_ps = target;
            ++moved;
        }
        bench.results().check(name + "_cut_gap_bound_negative", moved > 0 && !gaps(beyond, unused),
                              format("the same frames with the first whole frame after each of %d cuts 1 us past the "
                                     "limit are ",
                                     moved) +
                                  (gaps(beyond, unused) ? "accepted" : "rejected"));

        // A cut frame ends at the link loss. The recorder, which sees no
        // frame end, would keep it inside until the stop.
        unsigned healthy = 0x0F;
        for (const VcFrame& frame : sorting.frames)
            if (frame.cut && frame.port == 1 && frame.channel >= 0 && frame.end_ps >= reset_at && frame.end_ps <= stop)
                healthy &= ~(1u << frame.channel);
        settings.healthy = healthy;
        Recorder fresh = recorder_after(recorder, settled);
        end_cut_frames(fresh, sorting);
        settings.windows.push_back({settled, stop, 1});
        for (const OrderEvent& event : order_changes(fresh, settled))
            settings.events.push_back(event);
        check_balance(bench, fresh, name, settings);
    }
    check_embedded(bench, recorder, name, stop - uint64_t(frame_ps));
    std::printf("%s: %s\n", name.c_str(), run_time(wall_start, bench).c_str());
}

// Live frame of camera 1 at the port within ten fields of its return
void check_port_relock(Harness& bench, Recorder& recorder, const std::string& name, uint64_t returned_ps) {
    auto first_live = [&](const std::vector<ReceivedFrame>& frames) {
        for (const ReceivedFrame& frame : frames)
            if (frame.start_ps > returned_ps && !frame.flag_start)
                return frame.start_ps;
        return uint64_t(0);
    };
    uint64_t live = first_live(recorder.channel(1).frames);
    double fields = live ? (live - returned_ps) / (kField * kLinePs) : 0;
    bench.results().check(name + "_vc1_relock_at_port", live && fields <= 10,
                          live ? format("first live frame of vc1 on the port %.2f fields after camera 1 returned, limit "
                                        "10",
                                        fields)
                               : std::string("no live frame of vc1 on the port after camera 1 returned"));
    std::vector<ReceivedFrame> skipped = recorder.channel(1).frames;
    for (ReceivedFrame& frame : skipped)
        if (frame.start_ps > returned_ps && !frame.flag_start) {
            frame.start_ps += uint64_t(10 * kField * kLinePs);
            break;
        }
    uint64_t late = first_live(skipped);
    bench.results().check(name + "_vc1_relock_at_port_negative",
                          live && late && (late - returned_ps) / (kField * kLinePs) > 10,
                          "the same frames with the first live one ten fields later are rejected");
}

// Worst phase of the relock sweep (CSI-2 ports, Balanced failover, Relocks):
// the three healthy points coincide, the relocked channel's old point lies
// opposite them, and its relock puts the new phase on theirs after a skipped
// frame. Four channels may then be inside sent frames, only within the
// relocked channel's first sent frame and for at most 720 line periods.
const int kOverlapLines = 720;

void failover_relock_worst(const std::string& result_path) {
    auto wall_start = std::chrono::steady_clock::now();
    std::string name = "tb_acceptance_failover_relock_worst";
    HarnessConfig config = drifting(name, result_path);
    Harness bench(config);
    Recorder recorder(bench);
    double frame_ps = kSlot * kLinePs;
    double dec_line_ps = 3600 * sample_ps();

    // healthy cameras on one stamp, camera 1 opposite, port B carrying all four
    bench.run_for_us(300);
    const double phases[4] = {0, 375, 0, 0};
    place_cameras(bench, recorder, config, phases, 0x0F);
    ports_up(bench);
    bench.write_register(reg::kPortDown, 0x01);
    uint64_t down_at = bench.now();
    bench.write_register(reg::kChannelEnable, 0x0F);
    bench.run_lines(3.5 * kSlot);

    // camera 1 lost, its timer flywheels on the old phase
    CameraSettings absent = config.cameras[1];
    absent.unplugged.push_back({0, UINT64_MAX});
    bench.replace_camera(1, absent);
    bench.run_lines(1.2 * kSlot);

    // The latest frame of vc1 with a known decision, and the healthy phase
    const ChannelRecord& one = recorder.channel(1);
    const TimerStart* last = nullptr;
    for (const TimerStart& start : one.timer_starts)
        if (start.time_ps + uint64_t(4 * kLinePs) < bench.now())
            last = &start;
    int healthy_stamp = -1;
    for (const TimerStart& start : recorder.channel(0).timer_starts)
        if (!start.flagged)
            healthy_stamp = start.stamp;
    if (!last || healthy_stamp < 0) {
        bench.results().check(name + "_worst_phase", false, "no decided frame of vc1 or no live frame of vc0 to aim at");
        bench.finish_checks();
        return;
    }
    bool last_sent = false;
    for (const ReceivedFrame& frame : one.frames)
        last_sent |= frame.number == last->number;

    // Pick the first flywheel frame of vc1 that alternation skips and that
    // leaves time for the replug, and put the live start on the healthy phase
    // inside it.
    double now_stamp = recorder.stamp_now();
    double last_at = now_stamp - wrapped(now_stamp - last->stamp, 2 * kSlot);
    double target = 0;
    for (int k = 1; k < 8 && !target; ++k) {
        bool sent = k % 2 ? !last_sent : last_sent;
        double cut_start = last_at + k * kSlot;
        double live = cut_start + 1 + wrapped(healthy_stamp - (cut_start + 1), kSlot);
        if (!sent && live - now_stamp > kReplugToLive + 5)
            target = live;
    }
    uint64_t replug_at = bench.now() + uint64_t((target - now_stamp - kReplugToLive) * dec_line_ps);
    bench.run_until(replug_at);
    CameraSettings back = config.cameras[1];
    back.start_position = double(kReplugLine) * kLinePeriods;
    bench.replace_camera(1, back);
    std::printf("%s: camera 1 back at %.3f ms for a live start at stamp %.0f, healthy stamp %d\n", name.c_str(),
                replug_at * 1e-9, wrapped(target, 2 * kSlot), healthy_stamp);

    // run to the relock and 2.2 frame periods on
    uint64_t relocked = 0;
    for (int step = 0; step < 12 * kField && !relocked; ++step) {
        bench.run_lines(1);
        for (uint64_t time : one.relock_ps)
            if (time > replug_at)
                relocked = time;
    }
    bench.run_lines(2.2 * kSlot);
    uint64_t stop = bench.now();
    bench.finish_checks();
    check_port_relock(bench, recorder, name, replug_at);

    // the phases reached: healthy live stamps together, vc1's last sent stamp
    // before the relock opposite them, its cut frame skipped, its live start on theirs
    auto reached = [&](double shift, std::string& listed) {
        int stamps[4] = {-1, -1, -1, -1};
        for (int c : {0, 2, 3})
            for (const TimerStart& start : recorder.channel(c).timer_starts)
                if (!start.flagged && start.time_ps < relocked)
                    stamps[c] = start.stamp;
        int old_sent = -1, cut = -1, live = -1;
        bool cut_skipped = false;
        for (const ReceivedFrame& frame : one.frames)
            if (frame.start_ps < relocked)
                old_sent = frame_stamp(one, frame);
        for (const TimerStart& start : one.timer_starts) {
            if (start.time_ps < relocked) {
                cut = start.stamp;
                cut_skipped = true;
                for (const ReceivedFrame& frame : one.frames)
                    cut_skipped &= frame.number != start.number;
            } else if (live < 0) {
                live = start.stamp;
            }
        }
        auto off = [](double a, double b) { return std::fabs(wrapped(a - b + kSlot / 2, kSlot) - kSlot / 2); };
        double healthy = stamps[0] + shift;
        bool near = stamps[0] >= 0 && stamps[2] >= 0 && stamps[3] >= 0 && old_sent >= 0 && live >= 0 &&
                    off(stamps[2], healthy) <= 6 && off(stamps[3], healthy) <= 6 &&
                    off(old_sent, healthy + kSlot / 2) <= 30 && off(live, healthy) <= 10 && cut_skipped;
        listed = format(" healthy vc0, vc2, vc3 live at stamps %d, %d, %d; vc1 sent last at %d before the relock, its "
                        "cut frame at %d %s, its live start at %d",
                        stamps[0], stamps[2], stamps[3], old_sent, cut, cut_skipped ? "skipped" : "sent", live);
        return near;
    };
    std::string listed, unused;
    bool near = reached(0, listed);
    bench.results().check(name + "_worst_phase", near,
                          "healthy points within 6 lines, vc1's last sent point within 30 of opposite, its live start "
                          "within 10 of theirs after a skipped frame:" +
                              listed);
    bench.results().check(name + "_worst_phase_negative", !reached(20, unused),
                          "the same stamps against a healthy phase 20 lines later are rejected");

    // Four channels inside sent frames only within vc1's first sent frame
    // after the relock, and for at most 720 line periods
    const ReceivedFrame* first = nullptr;
    for (const ReceivedFrame& frame : one.frames)
        if (!first && frame.start_ps >= relocked && !frame.flag_start)
            first = &frame;
    auto overlap = [&](const std::vector<ReceivedFrame> frames[4], uint64_t from, uint64_t to, std::string& text) {
        std::vector<std::pair<uint64_t, int>> steps;
        for (int c = 0; c < 4; ++c)
            for (const ReceivedFrame& frame : frames[c])
                if (frame.port == 1 && frame.start_ps < stop) {
                    steps.push_back({frame.start_ps, 1});
                    steps.push_back({frame.ended ? std::min(frame.end_ps, stop) : stop, -1});
                }
        std::sort(steps.begin(), steps.end());
        int inside = 0;
        uint64_t since = 0, outside = 0;
        double total = 0;
        for (const auto& step : steps) {
            if (inside == 4) {
                uint64_t a = std::max(since, from), b = std::min(step.first, to);
                total += double(step.first - since);
                outside += (step.first - since) - (b > a ? b - a : 0);
            }
            inside += step.second;
            since = step.first;
        }
        text = format(" %.1f line periods with four inside, %.1f of them outside vc1's first sent frame after the "
                      "relock",
                      total / kLinePs, outside / kLinePs);
        return outside < uint64_t(2 * kLinePs) && total <= (kOverlapLines + 2) * kLinePs;
    };
    std::vector<ReceivedFrame> frames[4];
    for (int c = 0; c < 4; ++c)
        frames[c] = recorder.channel(c).frames;
    uint64_t first_from = first ? first->start_ps : 0, first_to = first ? first->end_ps : 0;
    std::string overlap_text;
    bool bounded = first && overlap(frames, first_from, first_to, overlap_text);
    bench.results().check(name + "_overlap", bounded,
                          format("limit %d line periods, only within vc1's first sent frame", kOverlapLines) +
                              overlap_text);
    std::vector<ReceivedFrame> planted[4] = {frames[0], frames[1], frames[2], frames[3]};
    for (int c : {0, 2, 3})
        planted[c].push_back({1, 0, first_to, first_to + uint64_t(100 * kLinePs), 0, false, false, 0, true});
    planted[1].push_back({1, 0, first_to, first_to + uint64_t(100 * kLinePs), 0, false, false, 0, true});
    bench.results().check(name + "_overlap_negative", !(first && overlap(planted, first_from, first_to, unused)),
                          "the same frames with all four inside for 100 line periods after vc1's first frame are "
                          "rejected");

    // the balance checks on every other frame
    Recorder rest = recorder;
    if (first) {
        std::vector<ReceivedFrame>& kept = rest.channel(1).frames;
        kept.erase(std::remove_if(kept.begin(), kept.end(),
                                  [&](const ReceivedFrame& frame) { return frame.start_ps == first_from; }),
                   kept.end());
    }
    BalanceSettings settings;
    settings.windows.push_back({down_at + uint64_t(3 * kLinePs), stop, 1});
    settings.stop = stop;
    settings.healthy = 0x0D;
    settings.events.push_back({down_at, 4, "the port-down write"});
    for (int c = 0; c < 4; ++c)
        for (uint64_t time : recorder.channel(c).relock_ps)
            settings.events.push_back({time, 1, format("the lock of vc%d at %.3f ms", c, time * 1e-9)});
    for (const OrderEvent& event : order_changes(recorder, 0))
        settings.events.push_back(event);
    check_balance(bench, rest, name, settings);
    check_embedded(bench, recorder, name, stop - uint64_t(frame_ps));
    std::printf("%s: %s\n", name.c_str(), run_time(wall_start, bench).c_str());
}

bool release_12_scenario(const std::string& scenario, const std::string& result_path) {
    if (scenario == "failover_vcmap")
        failover_vcmap(result_path);
    else if (scenario == "failover_reset_dec")
        failover_reset(result_path, reg::kDec);
    else if (scenario == "failover_reset_sclk")
        failover_reset(result_path, reg::kSclkB);
    else if (scenario == "failover_relock_worst")
        failover_relock_worst(result_path);
    else
        return false;
    return true;
}
