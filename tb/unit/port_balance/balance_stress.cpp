// Balanced failover rule over long random drifts

#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string>

#include "balance_scenario.h"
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
                 "  --plant no-extra  planted fault: every extra frame skipped\n"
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
        else if (flag == "--name")
            options.name = value;
        else if (flag == "--result")
            options.result = value;
        else
            usage();
    }
    return options;
}

}  // namespace

int main(int argc, char** argv) {
    Options options = parse(argc, argv);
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
        ks::sys::Balance model(options.hysteresis);
        decide_all(list, model, options.suppress_extra);

        std::vector<size_t> order(list.size());
        for (size_t i = 0; i < order.size(); ++i)
            order[i] = i;
        std::stable_sort(order.begin(), order.end(),
                         [&](size_t a, size_t b) { return list[a].decision < list[b].decision; });
        ks::sys::Balance scheduler(options.hysteresis);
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
                "longest skip run %d, order mismatches %d in %d runs\n",
                worst.longest_interval, worst.longest_healthy_interval, worst.longest_skip_run, order_mismatches,
                mismatched_runs);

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
