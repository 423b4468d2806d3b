// Port balance unit bench

#include <cstdio>
#include <memory>
#include <string>
#include <vector>

#include "Vks_port_balance.h"
#include "balance_scenario.h"
#include "result_file.h"
#include "verilated.h"

using namespace balance;

namespace {

constexpr double kLimit = 2 * kFramePeriod * (1 + 100e-6) + 1;

struct Scenario {
    std::string name;
    std::array<Camera, 4> cameras;
    double periods = 400;
    double decimate_from = 0;    // all four decimate from this time on
    double enable_last_from = 0; // channel 3 makes frames from this time on
    bool together = false;       // every decision 2 line periods after its frame start
    bool consecutive = false;    // and channel c's decision c cycles later
    double gather = 0;           // decisions held to the next multiple of this many line periods
    bool forced_four = false;    // four may overlap in a relocked channel's forced first frame
    int most_extra = -1;         // bound on extra frames, or none
    int most_inside = 3;
    double setup_at = 0;         // time at which the channels must send from these stamps
    std::array<int, 4> setup_stamps{{-1, -1, -1, -1}};
    double reset_at = -1;        // a dec reset (restart) or a byte reset at this time
    bool byte_reset = false;
    std::array<double, 4> after_reset{};  // first frame starts after a dec reset, from reset_at
    double sclk_reset_at = -1;   // frames in progress here are cut on the lanes
};

constexpr uint64_t kLongestWait = 40;  // byte cycles from a request to its answer

// Extra frames keep the points SPAN apart at every free decision, and a point
// within WINDOW of a decision is taken as on it, so once settled no arc
// holding all four is shorter than SPAN - WINDOW
constexpr int kMargin = ks::sys::Balance::kHalf - ks::sys::Balance::kHysteresis - ks::sys::Balance::kWindow;

// The module driven as the scheduler drives it: a decimated frame start
// requests and is decided once its answer is valid, any other is decided at
// once. Idle stretches are cut to two cycles, since the module only changes
// on a request or a decision.
class Bench {
  public:
    Bench() : context_(new VerilatedContext), top_(new Vks_port_balance(context_.get())) {
        top_->clk_byte = 0;
        top_->rst_byte = 1;
        top_->restart = 0;
        top_->request = 0;
        top_->decide = 0;
        top_->decimate = 0;
        top_->stamp = 0;
        for (int i = 0; i < 4; ++i)
            clock();
        top_->rst_byte = 0;
        clock();
    }
    ~Bench() { top_->final(); }

    void clock() {
        top_->clk_byte = 1;
        top_->eval();
        top_->clk_byte = 0;
        top_->eval();
    }

    // Skip ahead to a cycle with nothing waiting
    void idle_until(uint64_t cycle) {
        if (cycle <= cycle_)
            return;
        uint64_t idle = cycle > cycle_ + 1 ? 2 : cycle - cycle_ - 1;
        for (uint64_t i = 0; i < idle; ++i)
            clock();
        cycle_ = cycle;
    }

    // Present the waiting frames for one cycle and return the channels
    // decided in it, with their send bits
    unsigned step(const std::vector<const Frame*>& waiting, unsigned decimating, unsigned& send) {
        unsigned request = 0, decide = 0;
        for (const Frame* frame : waiting) {
            unsigned bit = 1u << frame->channel;
            set_stamp(frame->channel, frame->stamp);
            if (!(decimating & bit) || (top_->valid & bit))
                decide |= bit;
            else
                request |= bit;
        }
        top_->request = request | (decide & decimating);
        top_->decide = decide;
        top_->decimate = decimating;
        top_->eval();
        send = top_->send;
        clock();
        top_->decide = 0;
        ++cycle_;
        return decide;
    }

    uint64_t cycle() const { return cycle_; }

    // Hold the restart input, or the byte reset, for a few cycles
    void reset(bool byte) {
        (byte ? top_->rst_byte : top_->restart) = 1;
        top_->request = 0;
        for (int i = 0; i < 20; ++i)
            clock();
        (byte ? top_->rst_byte : top_->restart) = 0;
        clock();
        cycle_ += 21;
    }

  private:
    void set_stamp(int channel, uint16_t stamp) {
        uint64_t value = top_->stamp;
        value &= ~(uint64_t(0x7FF) << (11 * channel));
        value |= uint64_t(stamp & 0x7FF) << (11 * channel);
        top_->stamp = value;
    }

    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vks_port_balance> top_;
    uint64_t cycle_ = 0;
};

unsigned decimating_at(const Scenario& scenario, double time) {
    if (time < scenario.decimate_from)
        return 0;
    return time < scenario.enable_last_from ? 0x7 : 0xF;
}

void run(const Scenario& scenario, ks::ResultFile& results, uint32_t seed) {
    std::printf("unit_port_balance: %s, %.0f frame periods\n", scenario.name.c_str(), scenario.periods);
    std::vector<Frame> frames = make_frames(scenario.cameras, scenario.periods * kFramePeriod, seed);
    frames.erase(std::remove_if(frames.begin(), frames.end(),
                                [&](const Frame& frame) {
                                    return frame.channel == 3 && frame.start < scenario.enable_last_from;
                                }),
                 frames.end());

    // A dec reset stops every channel and restarts the stamp count, and the
    // cameras lock again together
    bool dec_reset = scenario.reset_at >= 0 && !scenario.byte_reset;
    if (dec_reset) {
        frames.erase(std::remove_if(frames.begin(), frames.end(),
                                    [&](const Frame& frame) { return frame.start >= scenario.reset_at - 10; }),
                     frames.end());
        std::array<Camera, 4> after;
        for (int c = 0; c < 4; ++c)
            after[c].first_start = scenario.after_reset[c];
        for (Frame frame : make_frames(after, scenario.periods * kFramePeriod - scenario.reset_at, seed + 1000)) {
            frame.start += scenario.reset_at;
            frame.end += scenario.reset_at;
            frame.decision += scenario.reset_at;
            frame.after_reset = true;
            frames.push_back(frame);
        }
    }
    if (scenario.sclk_reset_at >= 0)
        for (Frame& frame : frames)
            if (frame.start < scenario.sclk_reset_at && frame.end > scenario.sclk_reset_at)
                frame.end = scenario.sclk_reset_at;
    if (scenario.together)
        for (Frame& frame : frames)
            frame.decision = frame.start + 2.0 +
                             (scenario.consecutive ? (frame.channel + 0.5) / kByteCyclesPerLine : 0.0);
    if (scenario.gather > 0)
        for (Frame& frame : frames)
            frame.decision = std::ceil((frame.start + 1.0) / scenario.gather) * scenario.gather;

    // Model decisions in frame start order
    ks::sys::Balance model;
    std::vector<bool> expected;
    bool restarted = false;
    for (const Frame& frame : frames) {
        if (scenario.reset_at >= 0 && !restarted && frame.start >= scenario.reset_at) {
            model.restart();
            restarted = true;
        }
        expected.push_back(model.decide(frame.channel, frame.stamp, decimating_at(scenario, frame.decision)));
    }

    // RTL decisions in the scheduler's order, one waiting frame start per
    // channel at a time
    std::vector<size_t> order(frames.size());
    for (size_t i = 0; i < order.size(); ++i)
        order[i] = i;
    std::stable_sort(order.begin(), order.end(),
                     [&](size_t a, size_t b) { return frames[a].decision < frames[b].decision; });
    auto cycle_of = [&](size_t index) { return uint64_t(frames[index].decision * kByteCyclesPerLine); };
    Bench bench;
    int mismatches = 0, together = 0, unanswered = 0;
    uint64_t longest_wait = 0;
    std::string first_mismatch;
    std::vector<size_t> waiting;
    std::vector<uint64_t> posted;
    bool reset_done = scenario.reset_at < 0;
    for (size_t i = 0; i < order.size() || !waiting.empty();) {
        if (waiting.empty() && !reset_done && frames[order[i]].decision >= scenario.reset_at) {
            bench.idle_until(uint64_t(scenario.reset_at * kByteCyclesPerLine));
            bench.reset(scenario.byte_reset);
            reset_done = true;
        }
        if (waiting.empty())
            bench.idle_until(cycle_of(order[i]));

        // Post the frame starts that have reached the head
        size_t before = waiting.size();
        while (i < order.size() && cycle_of(order[i]) <= bench.cycle()) {
            waiting.push_back(order[i]);
            posted.push_back(bench.cycle());
            ++i;
        }
        together += before == 0 && waiting.size() > 1;

        std::vector<const Frame*> group;
        for (size_t index : waiting)
            group.push_back(&frames[index]);
        unsigned decimating = decimating_at(scenario, frames[waiting[0]].decision);
        unsigned send = 0;
        uint64_t now = bench.cycle();
        unsigned decided = bench.step(group, decimating, send);

        // Compare each decided frame with the model
        for (size_t k = waiting.size(); k-- > 0;) {
            Frame& frame = frames[waiting[k]];
            bool late = now - posted[k] > kLongestWait;
            if (!((decided >> frame.channel) & 1) && !late)
                continue;
            longest_wait = std::max(longest_wait, now - posted[k]);
            frame.sent = !((decimating >> frame.channel) & 1) || ((send >> frame.channel) & 1);
            if (late)
                ++unanswered;
            if ((late || frame.sent != expected[waiting[k]]) && mismatches++ == 0)
                first_mismatch = ", first vc" + std::to_string(frame.channel) + " at " +
                                 std::to_string(frame.start) + " stamp " + std::to_string(frame.stamp);
            waiting.erase(waiting.begin() + k);
            posted.erase(posted.begin() + k);
        }
    }

    // Mark extra frames from the RTL's own choices
    std::array<bool, 4> previous{}, seen{};
    for (Frame& frame : frames) {
        bool decimated = (decimating_at(scenario, frame.decision) >> frame.channel) & 1;
        frame.extra = decimated && frame.sent && seen[frame.channel] && previous[frame.channel];
        previous[frame.channel] = frame.sent;
        seen[frame.channel] = true;
    }

    std::string name = "unit_port_balance-" + scenario.name;
    double enabled = scenario.enable_last_from < scenario.periods * kFramePeriod ? scenario.enable_last_from : 0;
    double from = std::max(scenario.decimate_from, enabled) + 2 * kFramePeriod;
    if (scenario.reset_at >= 0)
        from = scenario.reset_at;
    Figures figures = measure(frames, scenario.cameras, from);
    Figures settled = measure(frames, scenario.cameras, from + 10 * kFramePeriod);
    std::printf("unit_port_balance: %s: %d frames, %d sent, %d extra, most inside %d, four for %.0f line periods, "
                "longest interval %.2f, narrowest arc %.2f once settled, %d frame starts posted together, longest "
                "wait %d cycles\n",
                scenario.name.c_str(), figures.frames, figures.sent, figures.extra_frames, figures.most_inside,
                figures.four_lines, figures.longest_interval, settled.narrowest, together, int(longest_wait));

    results.check(name + "-answer", unanswered == 0 && longest_wait <= kLongestWait,
                  "longest wait for an answer " + std::to_string(longest_wait) + " cycles, " +
                      std::to_string(unanswered) + " frame starts without an answer within " +
                      std::to_string(kLongestWait));
    results.check(name + "-model", mismatches == 0,
                  std::to_string(mismatches) + " of " + std::to_string(frames.size()) +
                      " decisions differ from the model" + first_mismatch);
    if (scenario.forced_four)
        results.check(name + "-four", figures.four_outside_relock == 0,
                      "four channels inside a sent frame for " + std::to_string(int(figures.four_lines)) +
                          " line periods, " + std::to_string(int(figures.four_outside_relock)) +
                          " of them outside the relocked channel's first sent frame");
    else
        results.check(name + "-most-inside", figures.most_inside <= scenario.most_inside,
                      std::to_string(figures.most_inside) + " channels inside a sent frame at most");
    bool relocks = false;
    for (const Camera& camera : scenario.cameras)
        relocks = relocks || !camera.relocks.empty();
    if (!relocks) {
        char note[120];
        std::snprintf(note, sizeof note, "narrowest arc holding the four points %.2f line periods once settled, "
                      "limit %d", settled.narrowest, kMargin);
        results.check(name + "-margin", settled.narrowest >= kMargin, note);
    }
    results.check(name + "-skip-run", figures.longest_skip_run <= 1,
                  std::to_string(figures.longest_skip_run) + " frames skipped in a row at most");
    results.check(name + "-interval", figures.longest_healthy_interval <= kLimit,
                  "longest interval of a channel that does not relock " +
                      std::to_string(figures.longest_healthy_interval) + " line periods");
    if (scenario.setup_at > 0) {
        std::array<int, 4> last{{-1, -1, -1, -1}};
        for (const Frame& frame : frames)
            if (frame.sent && frame.start < scenario.setup_at)
                last[frame.channel] = frame.stamp;
        bool same = true;
        std::string found;
        for (int c = 0; c < 4; ++c) {
            same = same && (scenario.setup_stamps[c] < 0 || scenario.setup_stamps[c] == last[c]);
            found += (c ? " " : "") + std::to_string(last[c]);
        }
        results.check(name + "-setup", same, "last sent stamps before the event " + found);
    }
    // After a reset the first frames are split by channel number
    if (scenario.reset_at >= 0) {
        std::array<int, 4> first{{-1, -1, -1, -1}};
        for (const Frame& frame : frames)
            if (frame.start >= scenario.reset_at && first[frame.channel] < 0)
                first[frame.channel] = frame.sent;
        std::string found;
        for (int c = 0; c < 4; ++c)
            found += first[c] < 0 ? "?" : first[c] ? "s" : "-";
        results.check(name + "-first", found == "s-s-",
                      "first frames of vc0 to vc3 after the reset " + found + " (s sent), s-s- expected");
    }

    // A frame cut by an sclk reset counts as sent, so its channel skips the
    // next one, and its whole frames are two cycles apart
    if (scenario.sclk_reset_at >= 0) {
        int cut = 0;
        double longest = 0;
        bool skipped_next = true;
        for (size_t i = 0; i < frames.size(); ++i) {
            const Frame& frame = frames[i];
            if (!frame.sent || frame.end != scenario.sclk_reset_at)
                continue;
            ++cut;
            double whole_before = -1, whole_after = -1;
            for (const Frame& other : frames)
                if (other.channel == frame.channel && other.sent && other.start < frame.start)
                    whole_before = other.start;
            for (const Frame& other : frames)
                if (other.channel == frame.channel && other.sent && other.start > frame.start) {
                    whole_after = other.start;
                    break;
                }
            skipped_next = skipped_next && whole_before >= 0 && whole_after - frame.start > 1.5 * kFramePeriod;
            longest = std::max(longest, whole_after - whole_before);
        }
        char note[160];
        std::snprintf(note, sizeof note,
                      "%d frames cut, each channel's next frame skipped: %s, whole frames %.2f line periods apart "
                      "at most",
                      cut, skipped_next ? "yes" : "no", longest);
        results.check(name + "-cut", cut == 2 && skipped_next, note);
    }
    if (scenario.most_extra >= 0)
        results.check(name + "-extra", figures.extra_frames <= scenario.most_extra,
                      std::to_string(figures.extra_frames) + " extra frames, at most " +
                          std::to_string(scenario.most_extra) + " allowed");
}

std::vector<Scenario> scenarios() {
    std::vector<Scenario> list;
    auto fixed = [](const std::string& name, std::array<double, 4> starts) {
        Scenario scenario;
        scenario.name = name;
        for (int c = 0; c < 4; ++c)
            scenario.cameras[c].first_start = starts[c];
        return scenario;
    };

    // Frame starts around a frame period boundary, and evenly spread
    list.push_back(fixed("r12_boundary", {740, 745, 750, 755}));
    list.push_back(fixed("r12_spread", {0, 187, 375, 562}));

    // vc0, vc2 and vc3 send from 0, 375 and 1312, vc1 relocks at 450 or 1200
    for (double relock : {450.0, 1200.0}) {
        Scenario scenario = fixed(relock < 750 ? "r13_450" : "r13_1200", {0, 150, 375, 562});
        double at = 10 * 1500 + relock;
        scenario.cameras[1].relocks.push_back({at, at});
        scenario.forced_four = true;
        scenario.setup_at = at;
        scenario.setup_stamps = {{0, -1, 375, 1312}};
        list.push_back(scenario);
    }

    // vc0, vc2 and vc3 send from 1275, 1375 and 435, and vc1 relocks at
    // 1200 from a frame it sent. Skipping puts all four inside from 1950, and
    // sending the frame (step 5) avoids that.
    Scenario overlap = fixed("relock_overlap", {1275, 150, 1375, 1185});
    double overlap_at = 10 * 1500 + 1200;
    overlap.cameras[1].relocks.push_back({overlap_at, overlap_at});
    overlap.setup_at = overlap_at;
    overlap.setup_stamps = {{1275, 900, 1375, 435}};
    list.push_back(overlap);

    // Points at 0, 750, 375 and 1125, and an sclk reset at stamp 500 cuts
    // the sent frames of vc0 and vc2
    Scenario sclk = fixed("r19_sclk", {0, 0, 375, 375});
    sclk.sclk_reset_at = 10 * 1500 + 500;
    sclk.setup_at = sclk.sclk_reset_at;
    sclk.setup_stamps = {{0, 750, 375, 1125}};
    list.push_back(sclk);

    // A dec reset, after which the four cameras lock together and their
    // first frames start within 0.06 line periods of one stamp
    Scenario dec = fixed("r19_dec_reset", {100, 480, 900, 1300});
    dec.reset_at = 10 * 1500 + 40;
    dec.after_reset = {{300.00, 300.02, 300.04, 300.06}};
    dec.most_inside = 2;
    list.push_back(dec);

    // A byte reset with four first frames 5 line periods apart
    Scenario byte = fixed("r19_byte_reset", {740, 745, 750, 755});
    byte.reset_at = 10 * 1500 + 100;
    byte.byte_reset = true;
    byte.most_inside = 2;
    list.push_back(byte);

    // Two cameras one line period apart, 1 ppm apart, for about 13 minutes
    Scenario close = fixed("r16", {100, 101, 400, 600});
    close.cameras[1].ppm = 1.0;
    close.periods = 24000;
    close.most_extra = 2;
    list.push_back(close);

    // Two cameras on the same line, decided in the same cycle
    Scenario same = fixed("together", {300, 300, 700, 1100});
    same.together = true;
    list.push_back(same);

    // The same, decided in consecutive cycles
    Scenario next = same;
    next.name = "consecutive";
    next.consecutive = true;
    list.push_back(next);

    // vc1 one line period ahead of vc0, both waiting together, so that the
    // module serves them against their start order
    Scenario reversed = fixed("reversed", {301, 300, 700, 1100});
    reversed.gather = 4;
    list.push_back(reversed);

    // Three channels on the port
    Scenario three = fixed("three", {200, 260, 1210, 0});
    three.cameras[1].ppm = -60;
    three.cameras[2].ppm = 40;
    three.periods = 4000;
    three.enable_last_from = 1e12;
    three.most_inside = 2;
    list.push_back(three);

    // Failover entered with every channel sending, and a fourth channel enabled later
    Scenario entry = fixed("entry", {100, 480, 900, 1300});
    entry.decimate_from = 3000;
    entry.enable_last_from = 12000;
    list.push_back(entry);

    // Failover entered with vc0 one line period behind vc1, where the
    // balance needs an extra frame of one of the two, each frame start
    // decided two line periods after it
    Scenario close_entry = fixed("entry_close", {1395, 1394, 394, 1126});
    close_entry.decimate_from = 2686;
    close_entry.together = true;
    list.push_back(close_entry);

    // Random phases and drifts up to 100 ppm
    for (int k = 0; k < 4; ++k) {
        std::mt19937 random(100 + k);
        std::uniform_real_distribution<double> phase(0, 1500), ppm(-100, 100);
        Scenario drift;
        drift.name = "drift" + std::to_string(k);
        drift.periods = 4000;
        for (auto& camera : drift.cameras) {
            camera.first_start = phase(random);
            camera.ppm = ppm(random);
        }
        list.push_back(drift);
    }
    return list;
}

}  // namespace

int main(int argc, char** argv) {
    std::string result;
    std::string only;
    for (int i = 1; i + 1 < argc; i += 2) {
        std::string flag = argv[i];
        if (flag == "--result")
            result = argv[i + 1];
        else if (flag == "--scenario")
            only = argv[i + 1];
    }
    ks::ResultFile results(result);
    uint32_t seed = 1;
    for (const Scenario& scenario : scenarios())
        if (only.empty() || only == scenario.name)
            run(scenario, results, seed++);
    return 0;
}
