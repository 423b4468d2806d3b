// Decode model tests
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <functional>
#include <map>
#include <sstream>
#include <string>
#include <vector>

#include "ks_decode.h"
#include "ks_encoder.h"
#include "ks_psnr.h"
#include "ks_scene.h"

namespace {

using ks::decode::LineKind;

constexpr int kShortLines = 8;
constexpr double kTiltLimit = 37.0;

struct Tick {
    uint64_t sample;
    int kind;
    bool locked;
    ks::decode::Status status;
    bool flywheel;
};

struct Run {
    std::vector<Tick> ticks;
    std::vector<ks::decode::DecodedLine> lines;
    std::map<long, ks::Frame> sources;
    double periods_per_sample = 0;
    double start = 0;
    int frame_lines = 0;
};

// optional change of each ADC code by sample index
using Damage = std::function<uint16_t(uint64_t sample, uint16_t code)>;

Run run_camera(const ks::CameraSettings &settings, const ks::Scene &scene, uint64_t samples, Damage damage = nullptr)
{
    ks::Camera camera(settings, [&scene](long frame, double field_time, int rows) {
        return scene.render(frame, field_time, rows);
    });
    Run run;
    run.frame_lines = camera.frame_lines();
    ks::decode::Decoder decoder;
    decoder.on_tick = [&](const ks::decode::LineTick &tick) {
        run.ticks.push_back({tick.sample, int(tick.kind), tick.locked, decoder.status(), tick.flywheel});
    };
    decoder.on_line = [&](const ks::decode::DecodedLine &line) { run.lines.push_back(line); };
    for (uint64_t i = 0; i < samples; i++) {
        uint16_t code = camera.next_sample();
        if (damage)
            code = damage(i, code);
        decoder.push(code);
        if (!run.sources.count(camera.frame()))
            run.sources[camera.frame()] = camera.source_frame();
    }
    return run;
}

struct Place {
    long frame;
    int field;
    int field_line;
};

Place place_of(const ks::CameraSettings &settings, int frame_lines, uint64_t tick_sample)
{
    const double periods = (double(tick_sample) - double(ks::decode::kTickLatency)) * ks::kPixelHz / ks::kAdcHz
                           * (1.0 + settings.ppm * 1e-6) + settings.start_position + ks::kLinePeriods / 2.0;
    const long line = long(std::floor(periods / ks::kLinePeriods));
    const int frame_line = int(line % frame_lines);
    return {line / frame_lines, frame_line / (frame_lines / 2), frame_line % (frame_lines / 2)};
}

// one result line a check
struct Report {
    int failures = 0;
    void line(const std::string &name, bool pass, const std::string &note)
    {
        std::printf("%s %s %s\n", name.c_str(), pass ? "pass" : "fail", note.c_str());
        std::fflush(stdout);
        if (!pass)
            failures++;
    }
};

std::string format(const char *pattern, double a, double b = 0, double c = 0)
{
    char text[200];
    std::snprintf(text, sizeof text, pattern, a, b, c);
    return text;
}

uint64_t field_samples(int fields) { return uint64_t(fields) * (15 + kShortLines) * ks::kSamplesPerLine; }

ks::CameraSettings short_camera()
{
    ks::CameraSettings settings;
    settings.active_lines = kShortLines;
    settings.noise_sigma = 2.0;
    settings.seed = 11;
    return settings;
}

// first tick with line lock, and whether it held to the end
struct Lock {
    int first = -1;
    bool held = false;
};

Lock lock_of(const Run &run, bool carrier)
{
    Lock lock;
    for (size_t i = 0; i < run.ticks.size(); i++) {
        const bool on = carrier ? run.ticks[i].status.carrier : run.ticks[i].status.line_lock;
        if (on && lock.first < 0) {
            lock.first = int(i);
            lock.held = true;
        } else if (!on && lock.first >= 0) {
            lock.held = false;
        }
    }
    return lock;
}

// status up within the limit and never lost after it
bool check_lock(const Run &run, bool carrier, int limit, std::string &note)
{
    const Lock lock = lock_of(run, carrier);
    note = format("first at tick %.0f of %.0f, held %.0f", lock.first, double(run.ticks.size()), lock.held);
    return lock.first >= 0 && lock.first <= limit && lock.held;
}

struct Quality {
    double psnr_y = 0, psnr_c = 0;
    int lines = 0;
};

Quality quality_of(const Run &run, const ks::CameraSettings &settings, const ks::Scene *reference)
{
    double y_error = 0, c_error = 0, count = 0;
    Quality quality;
    for (const ks::decode::DecodedLine &line : run.lines) {
        const Place place = place_of(settings, run.frame_lines, line.tick.sample);
        if (place.frame < 1 || place.field_line < ks::kBlankingLines || !line.tick.locked)
            continue;
        const ks::Frame source = reference ? reference->render(place.frame, 0.0, 2 * kShortLines)
                                           : run.sources.at(place.frame);
        const int row = 2 * (place.field_line - ks::kBlankingLines) + place.field;
        for (int x = 0; x < ks::decode::kPixels; x++) {
            const double dy = double(line.y[x]) - source.y(x, row);
            const double dc = double(line.c[x]) - ((x & 1) ? source.cr(x, row) : source.cb(x, row));
            y_error += dy * dy;
            c_error += dc * dc;
        }
        count += ks::decode::kPixels;
        quality.lines++;
    }
    if (count > 0) {
        quality.psnr_y = ks::psnr_from_mse(y_error, count);
        quality.psnr_c = ks::psnr_from_mse(c_error, count);
    }
    return quality;
}

// expected kind of every locked tick from the camera's own line
bool check_kinds(const Run &run, const ks::CameraSettings &settings, const std::vector<long> &glitches,
                 std::string &note)
{
    int checked = 0, wrong = 0;
    for (const Tick &tick : run.ticks) {
        if (!tick.locked)
            continue;
        const Place place = place_of(settings, run.frame_lines, tick.sample);
        int expected = 0;
        if (place.field_line < ks::kBroadLines) {
            const long field = 2 * place.frame + place.field;
            bool flipped = false;
            for (long glitch : glitches)
                flipped = flipped || glitch == field;
            expected = 1 + (place.field ^ (flipped ? 1 : 0));
        }
        checked++;
        wrong += tick.kind != expected;
    }
    note = format("%.0f of %.0f locked ticks with the wrong kind", wrong, checked);
    return checked > 40 && wrong == 0;
}

// no-signal ticks: exactly 3600 apart, kind 3, everything low after 8 lines
bool check_flywheel(const Run &run, std::string &note)
{
    int wrong = 0;
    for (size_t i = 1; i < run.ticks.size(); i++) {
        const Tick &tick = run.ticks[i];
        const bool status_low = i < 9 || (!tick.status.line_lock && !tick.status.carrier && !tick.status.signal);
        if (tick.sample - run.ticks[i - 1].sample != 3600 || tick.kind != 3 || tick.locked || !status_low)
            wrong++;
    }
    note = format("%.0f of %.0f ticks off the 3600-sample flywheel or not flagged", wrong, double(run.ticks.size()));
    return run.ticks.size() > 20 && wrong == 0;
}

// every tick followed by exactly one line
bool check_lines(const Run &run, std::string &note)
{
    size_t flywheels = 0;
    for (const Tick &tick : run.ticks)
        flywheels += tick.flywheel;
    const size_t ticks = run.ticks.size() - flywheels;
    const bool pass = run.lines.size() + 1 >= ticks && run.lines.size() <= ticks;
    note = format("%.0f ticks, %.0f of them flywheel ticks, %.0f lines", double(run.ticks.size()), double(flywheels),
                  double(run.lines.size()));
    return pass;
}

// no tick interval longer than a nominal line and the flywheel margin, and one flywheel tick at least
bool check_tick_spacing(const Run &run, std::string &note)
{
    constexpr uint64_t kLongest = ks::kSamplesPerLine + 180;
    uint64_t longest = 0;
    int flywheels = 0;
    for (size_t i = 1; i < run.ticks.size(); i++) {
        longest = std::max(longest, run.ticks[i].sample - run.ticks[i - 1].sample);
        flywheels += run.ticks[i].flywheel;
    }
    note = format("longest tick interval %.0f samples, %.0f flywheel ticks", double(longest), flywheels);
    return longest <= kLongest && flywheels >= 1;
}

// ticks from the replug to line lock, and the tick at which the signal was lost
struct Relock {
    int lost = -1;
    int delay = -1;
};

Relock relock_of(const Run &run, uint64_t unplug, uint64_t replug)
{
    Relock relock;
    int first_after = -1;
    for (size_t i = 0; i < run.ticks.size(); i++) {
        const Tick &tick = run.ticks[i];
        if (tick.sample > unplug + ks::decode::kTickLatency && relock.lost < 0 && !tick.status.signal)
            relock.lost = int(i);
        if (tick.sample > replug + ks::decode::kTickLatency && first_after < 0)
            first_after = int(i);
        if (first_after >= 0 && relock.delay < 0 && tick.status.line_lock)
            relock.delay = int(i) - first_after;
    }
    return relock;
}

std::map<std::string, std::pair<double, double>> read_thresholds(const std::string &path)
{
    std::map<std::string, std::pair<double, double>> thresholds;
    std::ifstream file(path);
    std::string line;
    while (std::getline(file, line)) {
        if (line.empty() || line[0] == '#')
            continue;
        std::istringstream fields(line);
        std::string scene;
        double y, c;
        if (fields >> scene >> y >> c)
            thresholds[scene] = {y, c};
    }
    return thresholds;
}

}  // namespace

int main(int argc, char **argv)
{
    if (argc != 3) {
        std::fprintf(stderr, "usage: ks_decode_test SCENE_FOLDER THRESHOLDS\n");
        return 2;
    }
    const std::string folder = argv[1];
    Report report;
    std::string note;

    try {
        const ks::Scene bars = ks::Scene::load(folder + "/bars_100.scene");
        const ks::Scene bars_75 = ks::Scene::load(folder + "/bars_75.scene");
        const auto thresholds = read_thresholds(argv[2]);

        // line lock and carrier over the corners of the tolerances
        std::fprintf(stderr, "decode test: acquisition at the tolerance corners\n");
        const double corners[4][4] = {{100, 0.7, 16, 4}, {-100, 1.1, -16, 4}, {-100, 0.7, -16, 2}, {100, 1.1, 16, 2}};
        bool lock_pass = true, carrier_pass = true;
        std::string lock_notes, carrier_notes;
        for (int i = 0; i < 4; i++) {
            ks::CameraSettings settings = short_camera();
            settings.ppm = corners[i][0];
            settings.gain = corners[i][1];
            settings.offset = corners[i][2];
            settings.noise_sigma = corners[i][3];
            settings.start_position = 377.0 + 9001.0 * i;
            const Run run = run_camera(settings, bars, field_samples(8));
            lock_pass = check_lock(run, false, 10, note) && lock_pass;
            lock_notes += (i ? "; " : "") + note;
            carrier_pass = check_lock(run, true, 40, note) && carrier_pass;
            carrier_notes += (i ? "; " : "") + note;
        }
        report.line("decode-line-lock", lock_pass, lock_notes);
        report.line("decode-carrier", carrier_pass, carrier_notes);

        // no sync at all must fail the lock check
        ks::CameraSettings settings = short_camera();
        settings.unplugged = {{0, field_samples(8)}};
        Run run = run_camera(settings, bars, field_samples(8));
        bool pass = !check_lock(run, false, 10, note);
        report.line("decode-line-lock-negative", pass, "rejects no sync: " + note);

        // bursts blanked must fail the carrier check
        settings = short_camera();
        run = run_camera(settings, bars, field_samples(8), [](uint64_t sample, uint16_t code) {
            const uint64_t position = sample % ks::kSamplesPerLine;
            return position >= 180 && position < 340 ? uint16_t(224) : code;
        });
        pass = !check_lock(run, true, 40, note);
        report.line("decode-carrier-negative", pass, "rejects blanked bursts: " + note);

        // colour bars on short fields against the committed thresholds
        std::fprintf(stderr, "decode test: colour bars on short fields\n");
        const auto limit = thresholds.count("bars_100") ? thresholds.at("bars_100") : std::make_pair(99.0, 99.0);
        settings = short_camera();
        run = run_camera(settings, bars, field_samples(8));
        Quality quality = quality_of(run, settings, nullptr);
        report.line("decode-bars", quality.lines > 20 && quality.psnr_y >= limit.first && quality.psnr_c >= limit.second,
                    format("Y %.2f C %.2f dB over %.0f lines", quality.psnr_y, quality.psnr_c, quality.lines)
                        + format(" against %.1f and %.1f", limit.first, limit.second));
        quality = quality_of(run, settings, &bars_75);
        report.line("decode-bars-negative", !(quality.psnr_y >= limit.first && quality.psnr_c >= limit.second),
                    format("75 %% bars as reference give Y %.2f C %.2f dB", quality.psnr_y, quality.psnr_c));
        pass = check_lines(run, note);
        report.line("decode-lines", pass, note);

        // tilt: the estimate settles within 700 lines, so measure the last frames of 16
        std::fprintf(stderr, "decode test: cable tilt\n");
        const auto tilt_quality = [&](double corner) {
            ks::CameraSettings tilted = short_camera();
            tilted.tilt_hz = corner;
            const Run tilt_run = run_camera(tilted, bars, field_samples(32));
            Run late = tilt_run;
            late.lines.clear();
            for (const ks::decode::DecodedLine &line : tilt_run.lines)
                if (place_of(tilted, tilt_run.frame_lines, line.tick.sample).frame >= 12)
                    late.lines.push_back(line);
            return quality_of(late, tilted, nullptr);
        };
        quality = tilt_quality(1000.0);
        pass = quality.lines > 50 && quality.psnr_y >= kTiltLimit;
        report.line("decode-tilt", pass, format("1 kHz tilt, Y %.2f dB over %.0f lines against %.1f", quality.psnr_y,
                                                quality.lines, kTiltLimit));
        quality = tilt_quality(4000.0);
        pass = !(quality.psnr_y >= kTiltLimit);
        report.line("decode-tilt-negative", pass, format("4 kHz tilt, beyond the range, gives Y %.2f dB", quality.psnr_y));

        // field markers, with one field sent with the other marker
        std::fprintf(stderr, "decode test: field markers and a parity glitch\n");
        settings = short_camera();
        settings.parity_glitches = {5};
        run = run_camera(settings, bars, field_samples(10));
        pass = check_kinds(run, settings, settings.parity_glitches, note);
        report.line("decode-kinds", pass, note);
        pass = !check_kinds(run, settings, {}, note);
        report.line("decode-kinds-negative", pass, "glitch not expected: " + note);

        // no signal: flywheel at exactly 3600 samples
        std::fprintf(stderr, "decode test: no signal and a replug\n");
        settings = short_camera();
        settings.unplugged = {{0, field_samples(4)}};
        run = run_camera(settings, bars, field_samples(4));
        pass = check_flywheel(run, note);
        report.line("decode-flywheel", pass, note);
        settings.unplugged.clear();
        run = run_camera(settings, bars, field_samples(4));
        pass = !check_flywheel(run, note);
        report.line("decode-flywheel-negative", pass, "camera present: " + note);

        // replug at another phase after losing the camera for two fields
        settings = short_camera();
        settings.ppm = 100;
        const uint64_t unplug = field_samples(3) + 1234, replug = field_samples(5) + 777;
        settings.unplugged = {{unplug, replug}};
        run = run_camera(settings, bars, field_samples(8));
        run = run_camera(settings, bars, field_samples(8));
        const Relock relock = relock_of(run, unplug, replug);
        report.line("decode-relock", relock.lost >= 0 && relock.delay >= 0 && relock.delay <= 10,
                    format("signal lost at tick %.0f, line lock again %.0f ticks after the replug", relock.lost,
                           relock.delay));
        settings.unplugged = {{unplug, field_samples(8)}};
        run = run_camera(settings, bars, field_samples(8));
        report.line("decode-relock-negative", relock_of(run, unplug, replug).delay < 0, "no replug gives no relock");

        // A camera that returns 0.45 of a line off its old phase needs a long
        // acquisition line, which must keep a flywheel tick so that no tick
        // interval exceeds a nominal line and the margin.
        std::fprintf(stderr, "decode test: ticks through an acquisition\n");
        settings = short_camera();
        settings.unplugged = {{field_samples(4), field_samples(8)}};
        settings.stretched_lines = {{6 * (15 + kShortLines), 0.45 * ks::kLinePeriods}};
        run = run_camera(settings, bars, field_samples(12));
        pass = check_tick_spacing(run, note);
        report.line("decode-flywheel-tick", pass, note);
        settings.unplugged.clear();
        settings.stretched_lines = {{3 * (15 + kShortLines), 0.45 * ks::kLinePeriods}};
        run = run_camera(settings, bars, field_samples(8));
        pass = !check_tick_spacing(run, note);
        report.line("decode-flywheel-tick-negative", pass, "camera moved while tracked: " + note);
    } catch (const std::exception &error) {
        report.line("decode-model", false, std::string("exception: ") + error.what());
    }
    std::fprintf(stderr, "decode test: %d failed\n", report.failures);
    return report.failures ? 1 : 0;
}
