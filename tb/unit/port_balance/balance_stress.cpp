// Balanced failover rule over long random drifts

#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string>

#include <thread>

#include "balance_scenario.h"
#include "balance_sweep.h"
#include "result_file.h"

using namespace balance;

namespace {

struct Options {
    int runs = 40;
    double periods = 4000;
    int relocks = 0;
    uint32_t seed = 1;
    int hysteresis = ks::sys::Balance::kHysteresis;
    bool suppress_extra = false;
    ks::sys::BalanceFaults faults;
    int sweep = 0;
    bool cases = false;
    int bound = 720;
    std::string name = "balance_stress";
    std::string result;
};

void usage() {
    std::fprintf(stderr,
                 "usage: balance_stress [options]\n"
                 "  --runs N          random camera sets (40)\n"
                 "  --periods P       frame periods a run (4000)\n"
                 "  --relocks K       relocks a run at random times and phases (0)\n"
                 "  --seed S          first seed (1)\n"
                 "  --hysteresis H    line periods of the rule (8)\n"
                 "  --plant NAME      planted fault: no-extra (every extra frame skipped),\n"
                 "                    same-first (every first frame sent), no-overlap (no overlap frame)\n"
                 "  --cases review    the review cases of resets and relocks\n"
                 "  --sweep STEP      relock phase sweep in steps of STEP line periods\n"
                 "  --bound B         line periods of four channels inside sent frames allowed by the sweep (720)\n"
                 "  --name NAME       check name prefix\n"
                 "  --result FILE     result lines\n");
    std::exit(2);
}

Options parse(int argc, char** argv) {
    Options options;
    for (int i = 1; i < argc; ++i) {
        std::string flag = argv[i];
        if (i + 1 >= argc)
            usage();
        const char* value = argv[++i];
        if (flag == "--runs")
            options.runs = std::atoi(value);
        else if (flag == "--periods")
            options.periods = std::atof(value);
        else if (flag == "--relocks")
            options.relocks = std::atoi(value);
        else if (flag == "--seed")
            options.seed = uint32_t(std::strtoul(value, nullptr, 0));
        else if (flag == "--hysteresis")
            options.hysteresis = std::atoi(value);
        else if (flag == "--plant" && std::string(value) == "no-extra")
            options.suppress_extra = true;
        else if (flag == "--plant" && std::string(value) == "same-first")
            options.faults.same_first = true;
        else if (flag == "--plant" && std::string(value) == "no-overlap")
            options.faults.no_overlap = true;
        else if (flag == "--cases")
            options.cases = std::string(value) == "review";
        else if (flag == "--sweep")
            options.sweep = std::atoi(value);
        else if (flag == "--bound")
            options.bound = std::atoi(value);
        else if (flag == "--name")
            options.name = value;
        else if (flag == "--result")
            options.result = value;
        else
            usage();
    }
    return options;
}

// Every relock phase against every set of healthy points, in steps of the
// given size: the three healthy points, the age of the relocked channel's cut
// frame and whether it was sent. Sets whose points already lie within
// kOverlap before the relock are left out, since the rule never reaches them.
struct SweepFigures {
    long runs = 0, overlapping = 0, overlapping_outside = 0;
    int four = 0, four_outside = 0, longest_healthy = 0, skip_run = 0, most_wait = 0;
    std::array<int, 4> worst{}, worst_outside{};
    int worst_age = 0, worst_outside_age = 0;
    bool worst_sent = false, worst_outside_sent = false;
    std::array<long, 8> bins{};  // runs by four-channel line periods: 0, 1-50, 51-100, ... above 300
};

SweepFigures sweep_relocked(const Options& options, int relocked) {
    SweepFigures figures;
    const int at = 20 * kCycle;
    const int step = options.sweep;
    std::array<int, 4> points{};
    std::array<int, 3> others{};
    for (int k = 0, c = 0; c < 4; ++c)
        if (c != relocked)
            others[k++] = c;
    for (int a = 0; a < kCycle; a += step)
        for (int b = 0; b < kCycle; b += step)
            for (int d = 0; d < kCycle; d += step)
                for (int age = step; age <= kHalf; age += step)
                    for (int sent = 0; sent < 2; ++sent) {
                        points[others[0]] = a;
                        points[others[1]] = b;
                        points[others[2]] = d;
                        points[relocked] = relocked_point(at, age, sent);
                        if (arc(points) < ks::sys::Balance::kOverlap)
                            continue;
                        ks::sys::Balance model(options.hysteresis, options.faults);
                        RunFigures run = play(relock_run(points, relocked, at, age, sent, 8), model);
                        ++figures.runs;
                        figures.overlapping += run.four > 0;
                        figures.overlapping_outside += run.four_outside > 0;
                        figures.bins[run.four == 0 ? 0 : std::min(7, 1 + (run.four - 1) / 50)]++;
                        if (run.four > figures.four) {
                            figures.four = run.four;
                            figures.worst = points;
                            figures.worst_age = age;
                            figures.worst_sent = sent;
                        }
                        if (run.four_outside > figures.four_outside) {
                            figures.four_outside = run.four_outside;
                            figures.worst_outside = points;
                            figures.worst_outside_age = age;
                            figures.worst_outside_sent = sent;
                        }
                        figures.longest_healthy = std::max(figures.longest_healthy, run.longest_healthy);
                        figures.skip_run = std::max(figures.skip_run, run.skip_run);
                        figures.most_wait = std::max(figures.most_wait, run.relocked_wait);
                    }
    return figures;
}

// Every set of first frame starts after a restart, in steps of the given
// size within the frame period that follows the restart
struct RestartFigures {
    long runs = 0, overlapping = 0;
    int four = 0, last_four = 0, skip_run = 0, longest = 0;
    std::array<int, 4> worst{};
};

RestartFigures sweep_restart(const Options& options, int first_of_vc0) {
    RestartFigures figures;
    const int at = 20 * kCycle;
    for (int b = 0; b < kHalf; b += options.sweep)
        for (int c = 0; c < kHalf; c += options.sweep)
            for (int d = 0; d < kHalf; d += options.sweep) {
                Run run;
                run.restart = true;
                run.from = at;
                run.until = at + 8 * kHalf;
                run.first = {{at + first_of_vc0, at + b, at + c, at + d}};
                ks::sys::Balance model(options.hysteresis, options.faults);
                RunFigures result = play(run, model);
                ++figures.runs;
                figures.overlapping += result.four > 0;
                if (result.four > figures.four) {
                    figures.four = result.four;
                    figures.worst = {{first_of_vc0, b, c, d}};
                }
                figures.last_four = std::max(figures.last_four, result.four_until);
                figures.skip_run = std::max(figures.skip_run, result.skip_run);
                figures.longest = std::max(figures.longest, result.longest_healthy);
            }
    return figures;
}

int sweep(const Options& options) {
    std::array<SweepFigures, 4> parts;
    std::vector<std::thread> threads;
    std::printf("%s: relock sweep in steps of %d line periods, four relocked channels in parallel\n",
                options.name.c_str(), options.sweep);
    for (int c = 0; c < 4; ++c)
        threads.emplace_back([&, c] { parts[c] = sweep_relocked(options, c); });
    for (std::thread& thread : threads)
        thread.join();

    SweepFigures all;
    for (int c = 0; c < 4; ++c) {
        const SweepFigures& part = parts[c];
        std::printf("  vc%d relocks: %ld runs, %ld with four inside (%ld outside its first sent frame), at most %d "
                    "line periods (points %d %d %d %d, cut frame %d old, %s), %d outside (points %d %d %d %d, cut "
                    "frame %d old, %s)\n",
                    c, part.runs, part.overlapping, part.overlapping_outside, part.four, part.worst[0],
                    part.worst[1], part.worst[2], part.worst[3], part.worst_age, part.worst_sent ? "sent" : "skipped",
                    part.four_outside, part.worst_outside[0], part.worst_outside[1], part.worst_outside[2],
                    part.worst_outside[3], part.worst_outside_age, part.worst_outside_sent ? "sent" : "skipped");
        all.runs += part.runs;
        all.overlapping += part.overlapping;
        all.overlapping_outside += part.overlapping_outside;
        all.four = std::max(all.four, part.four);
        all.four_outside = std::max(all.four_outside, part.four_outside);
        all.longest_healthy = std::max(all.longest_healthy, part.longest_healthy);
        all.skip_run = std::max(all.skip_run, part.skip_run);
        all.most_wait = std::max(all.most_wait, part.most_wait);
        for (size_t k = 0; k < all.bins.size(); ++k)
            all.bins[k] += part.bins[k];
    }
    std::printf("%s: %ld runs, %ld with four channels inside sent frames (%.2f %%), at most %d line periods, %ld "
                "with four outside the relocked channel's first sent frame, at most %d\n",
                options.name.c_str(), all.runs, all.overlapping, 100.0 * all.overlapping / all.runs, all.four,
                all.overlapping_outside, all.four_outside);
    std::printf("  runs by line periods of four inside: 0: %ld", all.bins[0]);
    for (size_t k = 1; k < all.bins.size(); ++k)
        std::printf(", %s%zu: %ld", k == 7 ? "above " : "up to ", k == 7 ? 300 : 50 * k, all.bins[k]);
    std::printf("\n  longest interval of a healthy channel %d line periods, longest skip run %d, relocked channel's "
                "first sent frame at most %d line periods after its relock\n",
                all.longest_healthy, all.skip_run, all.most_wait);

    // Restarts, vc0's first frame start in four parts run side by side
    std::array<RestartFigures, 4> restarts;
    threads.clear();
    for (int part = 0; part < 4; ++part)
        threads.emplace_back([&, part] {
            for (int first = part * options.sweep; first < kHalf; first += 4 * options.sweep) {
                RestartFigures figures = sweep_restart(options, first);
                RestartFigures& total = restarts[part];
                total.runs += figures.runs;
                total.overlapping += figures.overlapping;
                if (figures.four > total.four) {
                    total.four = figures.four;
                    total.worst = figures.worst;
                }
                total.last_four = std::max(total.last_four, figures.last_four);
                total.skip_run = std::max(total.skip_run, figures.skip_run);
                total.longest = std::max(total.longest, figures.longest);
            }
        });
    for (std::thread& thread : threads)
        thread.join();
    RestartFigures restart;
    for (const RestartFigures& part : restarts) {
        restart.runs += part.runs;
        restart.overlapping += part.overlapping;
        if (part.four > restart.four) {
            restart.four = part.four;
            restart.worst = part.worst;
        }
        restart.last_four = std::max(restart.last_four, part.last_four);
        restart.skip_run = std::max(restart.skip_run, part.skip_run);
        restart.longest = std::max(restart.longest, part.longest);
    }
    std::printf("%s: restart, %ld sets of first frame starts, %ld with four channels inside sent frames (%.2f %%), "
                "at most %d line periods (first frames at %d %d %d %d), none after %d line periods, longest skip run %d, "
                "longest interval %d\n",
                options.name.c_str(), restart.runs, restart.overlapping, 100.0 * restart.overlapping / restart.runs,
                restart.four, restart.worst[0], restart.worst[1], restart.worst[2], restart.worst[3],
                restart.last_four, restart.skip_run, restart.longest);

    if (!options.result.empty()) {
        ks::ResultFile results(options.result);
        results.check(options.name + "-restart-skip-run", restart.skip_run <= 1 && restart.longest <= kCycle,
                      "after a restart " + std::to_string(restart.skip_run) + " frames skipped in a row at most, "
                      "longest interval " + std::to_string(restart.longest) + " line periods");
        results.check(options.name + "-healthy-interval", all.longest_healthy <= kCycle,
                      "longest interval of a channel that does not relock " + std::to_string(all.longest_healthy) +
                          " line periods");
        results.check(options.name + "-skip-run", all.skip_run <= 1,
                      std::to_string(all.skip_run) + " frames skipped in a row at most");
        results.check(options.name + "-relock-wait", all.most_wait <= kHalf,
                      "relocked channel's first sent frame at most " + std::to_string(all.most_wait) +
                          " line periods after its relock");
        results.check(options.name + "-outside", all.four_outside == 0,
                      std::to_string(all.overlapping_outside) + " runs with four channels inside sent frames outside "
                      "the relocked channel's first sent frame, at most " + std::to_string(all.four_outside) +
                          " line periods");
        results.check(options.name + "-bound", all.four <= options.bound,
                      "four channels inside sent frames for at most " + std::to_string(all.four) +
                          " line periods after a relock, bound " + std::to_string(options.bound));
    }
    return 0;
}

}  // namespace

// Review cases of resets and relocks, each against the point of the rule that
// it needs. A case that shows a failing alternative must see it fail.
int cases(const Options& options) {
    ks::ResultFile results(options.result);
    const std::string name = options.name;
    const int at = 20 * kCycle;
    auto model = [&] { return ks::sys::Balance(options.hysteresis, options.faults); };
    auto report = [&](const std::string& label, const RunFigures& run) {
        std::printf("%s: %s: at most %d inside, four for %d line periods (%d outside the relocked channel's first "
                    "sent frame), %d extra frames, longest healthy interval %d\n",
                    name.c_str(), label.c_str(), run.most_inside, run.four, run.four_outside, run.extra,
                    run.longest_healthy);
    };

    // R20: healthy points at 0, 375 and 1312, each after a skip, and vc1
    // relocking at 1200 from the frame it sent at 750. The rule skips. The
    // send is shown by making vc1 skip the frame its relock cut.
    for (bool cut_sent : {true, false}) {
        std::array<int, 4> points{{at, relocked_point(at + 1200, 450, cut_sent), at + 375, at + 1312}};
        ks::sys::Balance balance = model();
        RunFigures run = play(relock_run(points, 1, at + 1200, 450, cut_sent, 8), balance);
        std::string label = cut_sent ? "r20" : "r20_send";
        report(label, run);
        int expected = cut_sent ? 82 : 45;
        results.check(name + "-" + label,
                      run.four == expected && run.four_outside == 0 && run.skip_run <= 1 &&
                          run.longest_healthy <= kCycle,
                      "vc1 " + std::string(cut_sent ? "skips" : "sends") + " its first frame after the relock, four "
                      "inside for " + std::to_string(run.four) + " line periods (" + std::to_string(expected) +
                          " expected), " + std::to_string(run.four_outside) + " outside its first sent frame");
    }

    // Step 5: vc1 relocks from a frame it sent, with the healthy points 75,
    // 175 and 735 line periods after its new start, each after a skip.
    // Skipping would put four inside from 750 to 795, sending does not.
    {
        std::array<int, 4> points{{at + 75, relocked_point(at, 300, true), at + 175, at + 735}};
        ks::sys::Balance balance = model();
        RunFigures run = play(relock_run(points, 1, at, 300, true, 8), balance);
        report("relock_overlap", run);
        results.check(name + "-relock_overlap", run.four == 0 && run.relocked_wait == 0,
                      "vc1 sends its first frame after the relock " + std::to_string(run.relocked_wait) +
                          " line periods after it, four inside for " + std::to_string(run.four) + " line periods");
    }

    // R19, sclk reset: points at 0, 375, 750 and 1125, and the frames at 0 and
    // 375 cut at stamp 500. They count as sent; counted as skipped, they would
    // move their channels onto the other two.
    for (bool counted_sent : {true, false}) {
        Run run;
        run.from = at + 500;
        run.until = at + 500 + 8 * kHalf;
        const int starts[4] = {0, 375, 0, 375};
        for (int c = 0; c < 4; ++c) {
            bool cut = c < 2;
            run.before[c] = {at + starts[c], cut ? counted_sent : false, at + 500};
            run.first[c] = at + starts[c] + kHalf;
        }
        ks::sys::Balance balance = model();
        RunFigures figures = play(run, balance);
        std::string label = counted_sent ? "r19_sclk" : "r19_sclk_negative";
        report(label, figures);
        int whole = figures.sent[0].empty() ? 0 : figures.sent[0][0] - (at - kCycle);
        if (counted_sent)
            results.check(name + "-" + label, figures.most_inside <= 3 && figures.skip_run <= 1 && whole == 2 * kCycle,
                          std::to_string(figures.most_inside) + " inside at most with the cut frames counted as "
                          "sent, vc0's next whole frame " + std::to_string(whole) + " line periods after the start "
                          "of its last whole one (" + std::to_string(whole - int(kFrameLength)) + " after its end)");
        else
            results.check(name + "-" + label, figures.four > 0,
                          "with the cut frames counted as skipped four are inside for " +
                              std::to_string(figures.four) + " line periods");
    }

    // R19, dec reset: the four cameras lock together and their first frames
    // start within a line period of one stamp, and after a byte reset four
    // first frames start 5 line periods apart
    const std::array<std::array<int, 4>, 2> firsts{{{{300, 300, 301, 300}}, {{740, 745, 750, 755}}}};
    for (int k = 0; k < 2; ++k) {
        Run run;
        run.restart = true;
        run.from = at;
        run.until = at + 8 * kHalf;
        for (int c = 0; c < 4; ++c)
            run.first[c] = at + firsts[k][c];
        ks::sys::Balance balance = model();
        RunFigures figures = play(run, balance);
        std::string label = k == 0 ? "r19_dec_reset" : "r19_byte_reset";
        report(label, figures);
        std::string sent_first;
        for (int c = 0; c < 4; ++c)
            sent_first += !figures.sent[c].empty() && figures.sent[c][0] == run.first[c] ? "s" : "-";
        results.check(name + "-" + label,
                      figures.most_inside <= 2 && figures.skip_run <= 1 && sent_first == "s-s-",
                      std::to_string(figures.most_inside) + " inside at most, first frames of vc0 to vc3 " +
                          sent_first + " (s sent)");
    }
    return 0;
}

int main(int argc, char** argv) {
    Options options = parse(argc, argv);
    if (options.sweep > 0)
        return sweep(options);
    if (options.cases)
        return cases(options);
    double until = options.periods * kFramePeriod;
    double warm_up = 3 * kFramePeriod;

    Figures worst;
    worst.shortest_extra_spacing = 1e18;
    worst.shortest_channel_extra_spacing = 1e18;
    int order_mismatches = 0, mismatched_runs = 0, worst_run = -1;
    uint64_t frames = 0, sent = 0, extras = 0;
    double relock_four = 0;
    int startup_four_runs = 0;
    double startup_four = 0;

    for (int run = 0; run < options.runs; ++run) {
        uint32_t seed = options.seed + uint32_t(run);
        std::mt19937 random(seed);
        std::uniform_real_distribution<double> phase(0, 2 * kFramePeriod), ppm(-100, 100), unit(0, 1);

        // Every third run puts two cameras one line period apart, 1 ppm apart
        std::array<Camera, 4> cameras;
        for (auto& camera : cameras) {
            camera.first_start = phase(random);
            camera.ppm = ppm(random);
        }
        if (run % 3 == 0) {
            cameras[1].first_start = cameras[0].first_start + 1.0;
            cameras[1].ppm = cameras[0].ppm + 1.0;
        }
        for (int k = 0; k < options.relocks; ++k) {
            int channel = int(unit(random) * 4) & 3;
            double at = warm_up + unit(random) * (until - 2 * warm_up);
            cameras[channel].relocks.push_back({at, at + unit(random) * kFramePeriod});
        }
        for (auto& camera : cameras)
            std::sort(camera.relocks.begin(), camera.relocks.end(),
                      [](const Relock& a, const Relock& b) { return a.at < b.at; });

        // Decide in start order, and again in the scheduler's order
        std::vector<Frame> list = make_frames(cameras, until, seed);
        ks::sys::Balance model(options.hysteresis, options.faults);
        decide_all(list, model, options.suppress_extra);

        std::vector<size_t> order(list.size());
        for (size_t i = 0; i < order.size(); ++i)
            order[i] = i;
        std::stable_sort(order.begin(), order.end(),
                         [&](size_t a, size_t b) { return list[a].decision < list[b].decision; });
        ks::sys::Balance scheduler(options.hysteresis, options.faults);
        int mismatches = 0;
        for (size_t i : order)
            mismatches += scheduler.decide(list[i].channel, list[i].stamp, 0xF) != list[i].sent;
        order_mismatches += mismatches;
        mismatched_runs += mismatches > 0;

        Figures figures = measure(list, cameras, warm_up);
        Figures startup = measure(list, cameras, 0);
        startup_four_runs += startup.four_lines > figures.four_lines;
        startup_four = std::max(startup_four, startup.four_lines - figures.four_lines);
        frames += figures.frames;
        sent += figures.sent;
        extras += figures.extra_frames;
        relock_four += figures.four_lines;
        if (figures.most_inside > worst.most_inside)
            worst_run = run;
        worst.most_inside = std::max(worst.most_inside, figures.most_inside);
        worst.four_lines = std::max(worst.four_lines, figures.four_lines);
        worst.four_outside_relock = std::max(worst.four_outside_relock, figures.four_outside_relock);
        worst.longest_interval = std::max(worst.longest_interval, figures.longest_interval);
        worst.longest_healthy_interval = std::max(worst.longest_healthy_interval, figures.longest_healthy_interval);
        worst.longest_skip_run = std::max(worst.longest_skip_run, figures.longest_skip_run);
        worst.narrowest = std::min(worst.narrowest, figures.narrowest);
        worst.extra_frames = std::max(worst.extra_frames, figures.extra_frames);
        worst.shortest_extra_spacing = std::min(worst.shortest_extra_spacing, figures.shortest_extra_spacing);
        worst.shortest_channel_extra_spacing =
            std::min(worst.shortest_channel_extra_spacing, figures.shortest_channel_extra_spacing);

        if ((run + 1) % 10 == 0 || run + 1 == options.runs)
            std::printf("%s: %d of %d runs, most inside %d, longest interval %.2f, extra frames %llu\n",
                        options.name.c_str(), run + 1, options.runs, worst.most_inside, worst.longest_interval,
                        (unsigned long long)extras);
    }

    double hours = options.runs * options.periods * kFramePeriod / 22500.0 / 3600.0;
    double limit = 2 * kFramePeriod * (1 + 100e-6) + 1;
    std::printf("%s: %d runs of %.0f frame periods (%.1f h of traffic), %d relocks a run\n", options.name.c_str(),
                options.runs, options.periods, hours, options.relocks);
    std::printf("  frames %llu, sent %llu (%.4f), extra frames %llu (%.1f an hour), closest extra frames %.0f line "
                "periods apart, %.0f on one channel\n",
                (unsigned long long)frames, (unsigned long long)sent, double(sent) / double(frames),
                (unsigned long long)extras, double(extras) / hours, worst.shortest_extra_spacing,
                worst.shortest_channel_extra_spacing);
    std::printf("  most channels inside a sent frame %d (run %d), four inside %.0f line periods at most in a run, "
                "%.0f of them outside a first frame after a relock\n",
                worst.most_inside, worst_run, worst.four_lines, worst.four_outside_relock);
    std::printf("  from the reset, %d runs with four channels inside a sent frame in the first %.0f frame periods, "
                "for %.0f line periods at most\n",
                startup_four_runs, warm_up / kFramePeriod, startup_four);
    std::printf("  longest interval between sent frames %.2f line periods, %.2f on channels that never relock, "
                "longest skip run %d, order mismatches %d in %d runs, narrowest arc of the points %.2f\n",
                worst.longest_interval, worst.longest_healthy_interval, worst.longest_skip_run, order_mismatches,
                mismatched_runs, worst.narrowest);

    if (!options.result.empty()) {
        ks::ResultFile results(options.result);
        std::string name = options.name;
        if (options.relocks == 0) {
            results.check(name + "-most-inside", worst.most_inside <= 3,
                          std::to_string(worst.most_inside) + " channels inside a sent frame at most");
            results.check(name + "-interval", worst.longest_interval <= limit,
                          "longest interval " + std::to_string(worst.longest_interval) + " line periods");
        } else {
            results.check(name + "-healthy-interval", worst.longest_healthy_interval <= limit,
                          "longest interval of a channel that never relocks " +
                              std::to_string(worst.longest_healthy_interval) + " line periods");
        }
        results.check(name + "-skip-run", worst.longest_skip_run <= 1,
                      std::to_string(worst.longest_skip_run) + " frames skipped in a row at most");
        results.check(name + "-order", order_mismatches == 0,
                      std::to_string(order_mismatches) + " decisions change when taken in the scheduler's order");
    }
    return 0;
}
