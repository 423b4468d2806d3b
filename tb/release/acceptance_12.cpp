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

// Gap between the whole frames of a channel around a frame that an sclk reset
// cuts, in line periods of its camera (CSI-2 ports, Balanced failover)
const int kCutGapLines = 3000;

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
    bench.run_lines((domain == reg::kDec ? 5.2 : 3.2) * kSlot);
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
                within &= starts <= kCutGapLines * camera_frame_ps(cut.channel) / kSlot + kPortJitterPs;
                text += format(" vc%d whole frames %.2f line periods apart start to start, %.2f end to start;",
                               cut.channel, starts / kLinePs, idle / kLinePs);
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
        for (VcFrame& frame : longer.frames)
            if (frame.cut && frame.port == 1 && frame.channel >= 0 && frame.end_ps >= reset_at) {
                for (VcFrame& other : longer.frames)
                    if (other.channel == frame.channel && other.start_ps > frame.start_ps && other.ended && !other.cut) {
                        other.ended = false;
                        break;
                    }
                break;
            }
        bench.results().check(name + "_cut_gap_negative", !gaps(longer, unused),
                              "the same frames with the first whole frame after a cut removed are rejected");

        unsigned healthy = 0x0F;
        for (const VcFrame& frame : sorting.frames)
            if (frame.cut && frame.port == 1 && frame.channel >= 0 && frame.end_ps >= reset_at && frame.end_ps <= stop)
                healthy &= ~(1u << frame.channel);
        settings.healthy = healthy;
        Recorder fresh = recorder_after(recorder, settled);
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

bool release_12_scenario(const std::string& scenario, const std::string& result_path) {
    if (scenario == "failover_vcmap")
        failover_vcmap(result_path);
    else if (scenario == "failover_reset_dec")
        failover_reset(result_path, reg::kDec);
    else if (scenario == "failover_reset_sclk")
        failover_reset(result_path, reg::kSclkB);
    else
        return false;
    return true;
}
