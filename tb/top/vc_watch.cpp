// Virtual channel watch of both ports

#include "vc_watch.h"

#include <cstdio>

namespace ks {

namespace {

std::string describe_event(const VcEvent& event, const char* what) {
    char text[120];
    std::snprintf(text, sizeof text, "%s on port %c VC%u at %.3f us", what, 'A' + event.port, event.vc,
                  event.time_ps * 1e-6);
    return text;
}

std::string first_of(const std::vector<std::string>& list) { return list.empty() ? "" : ", first " + list.front(); }

}  // namespace

int effective_port(uint8_t port_map, uint8_t port_down, int c) {
    switch (port_down & 3) {
    case 1: return 1;
    case 2: return 0;
    case 3: return -1;
    default: return (port_map >> c) & 1;
    }
}

int frame_vc(uint8_t vc_map, uint8_t vc_map_failover, uint8_t port_down, int c) {
    uint8_t map = (port_down & 3) ? vc_map_failover : vc_map;
    return (map >> (2 * c)) & 3;
}

VcSorting sort_frames(const std::vector<VcEvent>& events) {
    VcSorting result;
    int open[2][4];
    for (auto& port : open)
        for (int& index : port)
            index = -1;

    for (const VcEvent& event : events) {
        if (event.link_down) {
            for (int& index : open[event.port]) {
                if (index < 0)
                    continue;
                result.frames[index].cut = true;
                result.frames[index].end_ps = event.time_ps;
                index = -1;
            }
            continue;
        }
        int& index = open[event.port][event.vc & 3];
        if (event.type == kFrameStart) {
            if (index >= 0) {
                result.reopened.push_back(describe_event(event, "frame start"));
                result.frames[index].end_ps = event.time_ps;
            }
            VcFrame frame;
            frame.port = event.port;
            frame.vc = event.vc & 3;
            frame.number = event.field;
            frame.start_ps = event.time_ps;
            index = int(result.frames.size());
            result.frames.push_back(frame);
            continue;
        }
        if (index < 0) {
            result.outside.push_back(describe_event(event, event.type == kFrameEnd ? "frame end" : "packet"));
            continue;
        }
        VcFrame& frame = result.frames[index];
        if (event.type == kYuv422)
            ++frame.lines;
        if (event.type == kFrameEnd) {
            frame.ended = true;
            frame.end_ps = event.time_ps;
            index = -1;
        }
    }
    return result;
}

VcWatch::VcWatch(Harness& bench) : bench_(bench) {
    auto packet_hook = bench.on_packet;
    bench.on_packet = [this, packet_hook](int port, const Packet& packet, uint64_t time_ps) {
        VcEvent event;
        event.time_ps = time_ps;
        event.port = port;
        event.vc = packet.virtual_channel;
        event.type = packet.data_type;
        event.field = packet.word_count;
        events.push_back(event);
        if (packet_hook)
            packet_hook(port, packet, time_ps);
    };

    auto step_hook = bench.on_step;
    bench.on_step = [this, step_hook] {
        for (int port = 0; port < 2; ++port) {
            bool running = bench_.receiver(port).clock_running();
            if (running_[port] && !running) {
                VcEvent event;
                event.time_ps = bench_.now();
                event.port = port;
                event.link_down = true;
                events.push_back(event);
            }
            running_[port] = running;
        }
        if (step_hook)
            step_hook();
    };

    auto tick_hook = bench.on_model_tick;
    bench.on_model_tick = [this, tick_hook](int c, uint64_t tick, const sys::TickOutput& out) {
        for (const auto& command : out.commands)
            if (command.tag.frame_start)
                ticks[c].push_back({bench_.now(), command.tag.frame_number});
        if (tick_hook)
            tick_hook(c, tick, out);
    };
}

// The scheduler takes a frame start entry 1 to 3 line periods after its tick,
// and the packet can wait behind a few packets of other channels. The
// registers at either end of that window, or when the packet arrived, may
// give the port and VC.
bool VcWatch::fits(int c, uint64_t tick_ps, int port, int vc, uint64_t time_ps, uint8_t planted_vc) const {
    double line_ps = bench_.line_us() * 1e6;
    if (time_ps < tick_ps + uint64_t(0.5 * line_ps) || time_ps > tick_ps + uint64_t(4 * line_ps))
        return false;
    const RegisterShadow& shadow = bench_.shadow();
    for (uint64_t at : {tick_ps + uint64_t(line_ps) - 5000000, tick_ps + uint64_t(3 * line_ps) + 5000000, time_ps}) {
        uint8_t down = shadow.value_at(reg::kPortDown, at);
        int expected_port = effective_port(shadow.value_at(reg::kPortMap, at), down, c);
        int expected_vc = frame_vc(shadow.value_at(reg::kVcMap, at), shadow.value_at(reg::kVcMapFailover, at), down, c);
        if (expected_port == port && (expected_vc ^ (planted_vc & 3)) == vc)
            return true;
    }
    return false;
}

int VcWatch::channel_of(int port, int vc, uint16_t number, uint64_t time_ps, uint8_t planted_vc) const {
    uint64_t window_ps = uint64_t(4 * bench_.line_us() * 1e6);
    int channel = -1;
    for (int c = 0; c < 4; ++c) {
        bool found = false;
        for (auto tick = ticks[c].rbegin(); tick != ticks[c].rend() && !found; ++tick) {
            if (tick->first >= time_ps)
                continue;
            if (tick->first + window_ps < time_ps)
                break;
            found = tick->second == number && fits(c, tick->first, port, vc, time_ps, planted_vc);
        }
        if (found)
            channel = channel == -1 ? c : -2;
    }
    return channel;
}

VcSorting VcWatch::sorted(uint8_t planted_vc) const {
    VcSorting sorting = sort_frames(events);
    for (VcFrame& frame : sorting.frames)
        frame.channel = channel_of(frame.port, frame.vc, frame.number, frame.start_ps, planted_vc);
    return sorting;
}

std::vector<uint64_t> VcWatch::not_sent(const VcSorting& sorting, int c, uint64_t from_ps, uint64_t to_ps) const {
    double line_ps = bench_.line_us() * 1e6;
    std::vector<uint64_t> missing;
    for (const auto& tick : ticks[c]) {
        if (tick.first < from_ps || tick.first >= to_ps)
            continue;
        bool answered = false;
        for (const VcFrame& frame : sorting.frames)
            answered |= frame.channel == c && frame.number == tick.second && frame.start_ps > tick.first &&
                        frame.start_ps < tick.first + uint64_t(4 * line_ps);
        if (!answered)
            missing.push_back(tick.first);
    }
    return missing;
}

bool VcWatch::open_at(const VcSorting& sorting, int c, uint64_t time_ps) const {
    for (const VcFrame& frame : sorting.frames)
        if (frame.channel == c && frame.start_ps <= time_ps && (time_ps < frame.end_ps || frame.end_ps == 0))
            return true;
    return false;
}

void VcWatch::check(const std::string& name, uint64_t stop_ps) {
    ResultFile& results = bench_.results();
    char note[400];

    // one open frame a VC, and every packet inside one
    VcSorting sorting = sorted();
    size_t cut = 0;
    for (const VcFrame& frame : sorting.frames)
        cut += frame.cut;
    std::snprintf(note, sizeof note, "%zu frames on both ports, %zu cut by a link loss, %zu frame starts on an open VC, "
                  "%zu packets outside a frame",
                  sorting.frames.size(), cut, sorting.reopened.size(), sorting.outside.size());
    results.check(name + "_vc_open_once", !sorting.frames.empty() && sorting.reopened.empty() && sorting.outside.empty(),
                  note + first_of(sorting.reopened) + first_of(sorting.outside));

    // Plant a second frame start inside the first whole frame, and a line after its end.
    std::vector<VcEvent> planted = events;
    const VcFrame* whole = nullptr;
    for (const VcFrame& frame : sorting.frames)
        if (frame.ended && frame.lines > 1) {
            whole = &frame;
            break;
        }
    bool reopen_caught = false, outside_caught = false;
    if (whole) {
        VcEvent start;
        start.time_ps = (whole->start_ps + whole->end_ps) / 2;
        start.port = whole->port;
        start.vc = uint8_t(whole->vc);
        start.type = kFrameStart;
        VcEvent line = start;
        line.time_ps = whole->end_ps + 1;
        line.type = kYuv422;
        for (const VcEvent& event : {start, line}) {
            size_t at = 0;
            while (at < planted.size() && planted[at].time_ps <= event.time_ps)
                ++at;
            planted.insert(planted.begin() + long(at), event);
        }
        VcSorting spoiled = sort_frames(planted);
        reopen_caught = spoiled.reopened.size() > sorting.reopened.size();
        outside_caught = spoiled.outside.size() > sorting.outside.size();
    }
    results.check(name + "_vc_open_once_negative", reopen_caught && outside_caught,
                  std::string("a frame start planted inside a whole frame is ") + (reopen_caught ? "rejected" : "accepted") +
                      ", a line after its end " + (outside_caught ? "rejected" : "accepted"));

    // every frame on the port and VC that the registers give one channel
    auto unmatched = [&](const VcSorting& candidate, std::string& listed) {
        size_t count = 0, judged = 0;
        for (const VcFrame& frame : candidate.frames) {
            if (frame.start_ps >= stop_ps)
                continue;
            ++judged;
            if (frame.channel != -1)
                continue;
            if (count++ == 0) {
                std::snprintf(note, sizeof note, ", first frame %u on port %c VC%d at %.3f us", frame.number,
                              'A' + frame.port, frame.vc, frame.start_ps * 1e-6);
                listed = note;
            }
        }
        return judged == 0 ? size_t(1) : count;
    };
    std::string listed, unused;
    size_t misplaced = unmatched(sorting, listed);
    std::array<size_t, 4> by_channel{};
    size_t shared = 0;
    for (const VcFrame& frame : sorting.frames) {
        if (frame.channel >= 0)
            ++by_channel[frame.channel];
        shared += frame.channel == -2;
    }
    std::snprintf(note, sizeof note, "frames of channels 0 to 3: %zu %zu %zu %zu, %zu that two channels could have "
                  "sent, %zu on a port or VC that no channel's map gives",
                  by_channel[0], by_channel[1], by_channel[2], by_channel[3], shared, misplaced);
    results.check(name + "_vc_map", misplaced == 0, note + listed);
    size_t wrong = unmatched(sorted(0xFF), unused);
    results.check(name + "_vc_map_negative", wrong > 0,
                  "the same frames against maps with every VC inverted: " + std::to_string(wrong) + " rejected");
}

std::array<int, 4> VcWatch::first_decisions(const VcSorting& sorting, uint64_t from_ps, uint64_t to_ps,
                                            std::string& listed) const {
    std::array<int, 4> sent{{-1, -1, -1, -1}};
    char text[80];
    for (int c = 0; c < 4; ++c) {
        for (const auto& tick : ticks[c]) {
            if (tick.first < from_ps || tick.first >= to_ps)
                continue;
            sent[c] = not_sent(sorting, c, tick.first, tick.first + 1).empty() ? 1 : 0;
            std::snprintf(text, sizeof text, " vc%d frame %u at %.3f ms %s;", c, tick.second, tick.first * 1e-9,
                          sent[c] ? "sent" : "skipped");
            listed += text;
            break;
        }
    }
    if (!listed.empty())
        listed.pop_back();
    return sent;
}

bool VcWatch::cut_counts_as_sent(const VcSorting& sorting, int port, uint64_t from_ps, uint64_t to_ps,
                                 std::string& listed) const {
    int cut = 0;
    bool rule = true;
    char text[160];
    for (const VcFrame& frame : sorting.frames) {
        if (!frame.cut || frame.port != port || frame.channel < 0 || frame.end_ps < from_ps || frame.end_ps > to_ps)
            continue;
        ++cut;
        int c = frame.channel;
        std::vector<uint64_t> after;
        for (const auto& tick : ticks[c])
            if (tick.first > frame.start_ps && tick.first + uint64_t(4 * bench_.line_us() * 1e6) < to_ps)
                after.push_back(tick.first);
        bool skipped = after.size() >= 2 && !not_sent(sorting, c, after[0], after[0] + 1).empty();
        bool sent = after.size() >= 2 && not_sent(sorting, c, after[1], after[1] + 1).empty();
        rule &= skipped && sent;
        std::snprintf(text, sizeof text, " vc%d frame %u cut at %.3f ms, next frame %s, the one after %s;", c,
                      frame.number, frame.end_ps * 1e-9, after.empty() ? "none" : skipped ? "skipped" : "sent",
                      after.size() < 2 ? "none" : sent ? "sent" : "skipped");
        listed += text;
    }
    if (!listed.empty())
        listed.pop_back();
    return cut > 0 && rule;
}

VcSorting VcWatch::with_frame_after_cut(const VcSorting& sorting, int port, uint64_t from_ps, uint64_t to_ps) const {
    VcSorting planted = sorting;
    for (const VcFrame& frame : sorting.frames) {
        if (!frame.cut || frame.port != port || frame.channel < 0 || frame.end_ps < from_ps || frame.end_ps > to_ps)
            continue;
        for (const auto& tick : ticks[frame.channel])
            if (tick.first > frame.start_ps) {
                VcFrame extra = frame;
                extra.number = tick.second;
                extra.start_ps = tick.first + uint64_t(2 * bench_.line_us() * 1e6);
                extra.cut = false;
                extra.ended = true;
                planted.frames.push_back(extra);
                break;
            }
        break;
    }
    return planted;
}

}  // namespace ks
