// Encoder and scene checks

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <fstream>
#include <functional>
#include <string>
#include <vector>

#include "ks_adc_stream.h"
#include "ks_encoder.h"
#include "ks_frame.h"
#include "ks_psnr.h"
#include "ks_scene.h"

using namespace ks;

namespace {

constexpr int kShortLines = 8;
constexpr double kSamplesPerPeriod = kAdcHz / kPixelHz;

std::string scene_folder = "tests/cases/scenes";
int failures = 0;

struct Result {
    bool ok;
    std::string note;
};

std::string format(const char *pattern, double a, double b = 0.0, double c = 0.0)
{
    char text[200];
    std::snprintf(text, sizeof text, pattern, a, b, c);
    return text;
}

void report(const std::string &name, const Result &result)
{
    std::printf("%s %s %s\n", name.c_str(), result.ok ? "pass" : "fail", result.note.c_str());
    std::fflush(stdout);
    failures += !result.ok;
}

// the check must reject a bad input
void report_rejects(const std::string &name, const Result &on_bad_input)
{
    report(name, {!on_bad_input.ok, (on_bad_input.ok ? "accepted: " : "rejected: ") + on_bad_input.note});
}

Scene scene(const std::string &name)
{
    return Scene::load(scene_folder + "/" + name + ".scene");
}

CameraSettings short_camera()
{
    CameraSettings settings;
    settings.active_lines = kShortLines;
    return settings;
}

std::vector<uint16_t> encode(const CameraSettings &settings, const Scene &source, size_t count)
{
    Camera camera(settings, [&source](long frame, double time, int rows) {
        return source.render(frame, time, rows);
    });
    std::vector<uint16_t> codes(count);
    for (auto &code : codes)
        code = camera.next_sample();
    return codes;
}

size_t frames_of_samples(double frames)
{
    return size_t(frames * frame_lines(kShortLines) * kSamplesPerLine);
}

// falling sync edges: a crossing of the middle level followed by a sync tip
std::vector<double> sync_edges(const std::vector<uint16_t> &codes, double middle)
{
    std::vector<double> edges;
    for (size_t n = 1; n + 120 < codes.size(); n++) {
        if (!(codes[n - 1] >= middle && codes[n] < middle))
            continue;
        int below = 0;
        for (size_t k = n + 10; k < n + 120; k++)
            below += codes[k] < middle;
        if (below < 100)
            continue;
        edges.push_back(n - 1 + (codes[n - 1] - middle) / double(codes[n - 1] - codes[n]));
        n += 120;
    }
    return edges;
}

// next rising crossing of the middle level after a sample
double rising_after(const std::vector<uint16_t> &codes, double start, double middle)
{
    for (size_t n = size_t(start) + 2; n < codes.size(); n++)
        if (codes[n - 1] < middle && codes[n] >= middle)
            return n - 1 + (middle - codes[n - 1]) / double(codes[n] - codes[n - 1]);
    return -1.0;
}

double mean_between(const std::vector<uint16_t> &codes, double edge, double from, double to)
{
    double sum = 0.0;
    int count = 0;
    for (size_t n = size_t(edge + from); n < size_t(edge + to) && n < codes.size(); n++, count++)
        sum += codes[n];
    return count ? sum / count : 0.0;
}

// slope of a least-squares line through the edges
double edge_period(const std::vector<double> &edges)
{
    const double count = double(edges.size());
    double sum_x = 0, sum_y = 0, sum_xx = 0, sum_xy = 0;
    for (size_t i = 0; i < edges.size(); i++) {
        sum_x += double(i);
        sum_y += edges[i];
        sum_xx += double(i) * double(i);
        sum_xy += double(i) * edges[i];
    }
    return (count * sum_xy - sum_x * sum_y) / (count * sum_xx - sum_x * sum_x);
}

// ---- checks on a stream

Result check_line_period(const std::vector<uint16_t> &codes, double ppm)
{
    const auto edges = sync_edges(codes, 136.0);
    if (edges.size() < 20)
        return {false, format("only %.0f sync edges", double(edges.size()))};
    const double period = edge_period(edges);
    const double expected = kSamplesPerLine / (1.0 + ppm * 1e-6);
    return {std::fabs(period - expected) < 0.005,
            format("%.4f samples, expected %.4f", period, expected)};
}

struct Levels {
    double tip, blank, white;
};

Levels measure_levels(const std::vector<uint16_t> &codes, double middle)
{
    const auto edges = sync_edges(codes, middle);
    Levels sum{0, 0, 0};
    int lines = 0, white_lines = 0;
    for (double edge : edges) {
        if (rising_after(codes, edge, middle) - edge > 200)
            continue;
        sum.tip += mean_between(codes, edge, 20, 115);
        sum.blank += mean_between(codes, edge, 390, 655);
        lines++;
        const double white = mean_between(codes, edge, 800, 990);
        if (std::fabs(white - sum.blank / lines) > 100) {
            sum.white += white;
            white_lines++;
        }
    }
    return {sum.tip / std::max(lines, 1), sum.blank / std::max(lines, 1),
            sum.white / std::max(white_lines, 1)};
}

Result check_levels(const std::vector<uint16_t> &codes, double gain, double offset)
{
    const double blank = kBlankLevel + offset;
    const double tip = blank + gain * (kSyncLevel - kBlankLevel);
    const double white = blank + gain * (kWhiteLevel - kBlankLevel);
    const Levels levels = measure_levels(codes, 0.5 * (blank + tip));
    const bool ok = std::fabs(levels.tip - tip) < 0.3 && std::fabs(levels.blank - blank) < 0.3
                    && std::fabs(levels.white - white) < 0.5;
    return {ok, format("sync %.2f blanking %.2f white %.2f", levels.tip, levels.blank, levels.white)};
}

Result check_gain(const std::vector<uint16_t> &codes, double gain, double offset)
{
    const double blank = kBlankLevel + offset;
    const double tip = blank + gain * (kSyncLevel - kBlankLevel);
    const Levels levels = measure_levels(codes, 0.5 * (blank + tip));
    const double measured_gain = (levels.blank - levels.tip) / (kBlankLevel - kSyncLevel);
    const double measured_offset = levels.blank - kBlankLevel;
    const bool ok = std::fabs(measured_gain - gain) < 0.003 && std::fabs(measured_offset - offset) < 0.3;
    return {ok, format("gain %.4f offset %.2f, expected %.3f", measured_gain, measured_offset, gain)};
}

struct Burst {
    double frequency, amplitude, phase;
    bool present;
};

Burst measure_burst(const std::vector<uint16_t> &codes, double edge, double blank)
{
    // burst plateau, 95 P to 145 P
    const size_t first = size_t(edge + 95 * kSamplesPerPeriod);
    const size_t last = size_t(edge + 145 * kSamplesPerPeriod);
    std::vector<double> crossings;
    double in_phase = 0, quadrature = 0;
    const double step = 2.0 * M_PI * kCyclesPerPeriod / kSamplesPerPeriod;
    for (size_t n = first; n <= last && n < codes.size(); n++) {
        const double value = codes[n] - blank;
        const double previous = codes[n - 1] - blank;
        if ((previous < 0) != (value < 0) && n > first)
            crossings.push_back(n - 1 + previous / (previous - value));
        in_phase += value * std::sin(step * (n - edge));
        quadrature += value * std::cos(step * (n - edge));
    }
    Burst burst{0, 0, 0, false};
    const double count = double(last - first + 1);
    burst.amplitude = 2.0 * std::hypot(in_phase, quadrature) / count;
    burst.phase = std::atan2(quadrature, in_phase);
    burst.present = burst.amplitude > 40 && crossings.size() > 20;
    if (burst.present)
        burst.frequency = kAdcHz / (2.0 * edge_period(crossings));
    return burst;
}

// the subcarrier runs on through the frame, so its phase against sample time
// turns by the frequency error from one line to the next
Result check_burst_frequency(const std::vector<uint16_t> &codes, double ppm)
{
    const auto edges = sync_edges(codes, 136.0);
    const double nominal = kCyclesPerLine * kLineHz;
    const double step = 2.0 * M_PI * nominal / kAdcHz;
    double previous_phase = 0, previous_time = -1, rate = 0, amplitude = 0;
    int pairs = 0, lines = 0;
    for (size_t i = 0; i < edges.size(); i++) {
        if (!measure_burst(codes, edges[i], kBlankLevel).present) {
            previous_time = -1;
            continue;
        }

        // Hann-weighted demodulation at the nominal frequency
        const size_t first = size_t(edges[i] + 95 * kSamplesPerPeriod);
        const size_t last = size_t(edges[i] + 145 * kSamplesPerPeriod);
        double in_phase = 0, quadrature = 0, weights = 0;
        for (size_t n = first; n <= last; n++) {
            const double weight = 0.5 - 0.5 * std::cos(2.0 * M_PI * (n - first) / (last - first));
            const double value = weight * (codes[n] - kBlankLevel);
            in_phase += value * std::cos(step * double(n));
            quadrature -= value * std::sin(step * double(n));
            weights += weight;
        }
        const double phase = std::atan2(quadrature, in_phase);
        const double time = 0.5 * (first + last) / kAdcHz;
        amplitude += 2.0 * std::hypot(in_phase, quadrature) / weights;
        lines++;
        if (previous_time >= 0) {
            rate += std::remainder(phase - previous_phase, 2.0 * M_PI) / (time - previous_time);
            pairs++;
        }
        previous_phase = phase;
        previous_time = time;
    }
    if (pairs < 10)
        return {false, format("burst found on %.0f line pairs", double(pairs))};
    const double frequency = nominal + rate / pairs / (2.0 * M_PI);
    amplitude /= lines;
    const double expected = nominal * (1.0 + ppm * 1e-6);
    const bool ok = std::fabs(frequency - expected) < 100.0 && std::fabs(amplitude - kBurstAmplitude) < 1.0;
    return {ok, format("%.1f Hz, expected %.1f, amplitude %.2f", frequency, expected, amplitude)};
}

Result check_burst_inversion(const std::vector<uint16_t> &codes)
{
    const auto edges = sync_edges(codes, 136.0);
    double worst = 0;
    int pairs = 0;
    for (size_t i = 1; i < edges.size(); i++) {
        const Burst before = measure_burst(codes, edges[i - 1], kBlankLevel);
        const Burst after = measure_burst(codes, edges[i], kBlankLevel);
        if (!before.present || !after.present)
            continue;
        double step = std::remainder(after.phase - before.phase, 2.0 * M_PI);
        worst = std::max(worst, std::fabs(std::fabs(step) - M_PI) * 180.0 / M_PI);
        pairs++;
    }
    if (pairs < 10)
        return {false, format("%.0f line pairs with burst", pairs)};
    return {worst < 2.0, format("worst step off 180 degrees by %.3f degrees over %.0f pairs", worst, pairs)};
}

// demodulate a bar against the line's own burst; the burst is -80 sin(phi)
Result check_chroma_phase(const std::vector<uint16_t> &codes, int pixel, int cb, int cr)
{
    const auto edges = sync_edges(codes, 136.0);
    const double step = 2.0 * M_PI * kCyclesPerPeriod / kSamplesPerPeriod;
    double worst = 0, cb_found = 0, cr_found = 0;
    int lines = 0;
    for (double edge : edges) {
        if (!measure_burst(codes, edge, kBlankLevel).present)
            continue;
        const double centre = edge + (kActiveStart + pixel) * kSamplesPerPeriod;
        if (std::fabs(mean_between(codes, centre, -100, 100) - kBlankLevel) < 10)
            continue;

        double burst_sine = 0, burst_cosine = 0;
        for (size_t n = size_t(edge + 95 * kSamplesPerPeriod); n < size_t(edge + 145 * kSamplesPerPeriod); n++) {
            burst_sine += (codes[n] - kBlankLevel) * std::sin(step * (n - edge));
            burst_cosine += (codes[n] - kBlankLevel) * std::cos(step * (n - edge));
        }
        const double start = std::atan2(-burst_cosine, -burst_sine);

        const double luma = mean_between(codes, centre, -100, 100);
        double along_sine = 0, along_cosine = 0;
        int count = 0;
        for (size_t n = size_t(centre - 100); n < size_t(centre + 100); n++, count++) {
            along_sine += (codes[n] - luma) * std::sin(step * (n - edge) + start);
            along_cosine += (codes[n] - luma) * std::cos(step * (n - edge) + start);
        }
        cb_found = 128 + 2.0 * along_sine / count / kChromaGain;
        cr_found = 128 + 2.0 * along_cosine / count / kChromaGain;
        worst = std::max({worst, std::fabs(cb_found - cb), std::fabs(cr_found - cr)});
        lines++;
    }
    if (lines < 4)
        return {false, format("bar found on %.0f lines", lines)};
    return {worst < 2.0, format("Cb %.2f Cr %.2f at pixel %.0f", cb_found, cr_found, pixel)};
}

Result check_broad_pulses(const std::vector<uint16_t> &codes)
{
    const auto edges = sync_edges(codes, 136.0);
    const int field = field_lines(kShortLines);
    if (int(edges.size()) < 2 * field)
        return {false, "stream too short"};
    const double top_length = kBroadEndTop * kSamplesPerPeriod;
    const double bottom_length = kBroadEndBottom * kSamplesPerPeriod;
    double worst = 0, first_measured = 0, second_measured = 0;
    for (int line = 0; line < kBroadLines; line++) {
        first_measured = rising_after(codes, edges[line], 136.0) - edges[line];
        second_measured = rising_after(codes, edges[field + line], 136.0) - edges[field + line];
        worst = std::max({worst, std::fabs(first_measured - top_length),
                          std::fabs(second_measured - bottom_length)});
    }
    const double sync = rising_after(codes, edges[kBroadLines], 136.0) - edges[kBroadLines];
    worst = std::max(worst, std::fabs(sync - kSyncEnd * kSamplesPerPeriod));
    return {worst < 0.05, format("top %.3f bottom %.3f sync %.3f samples", first_measured,
                                 second_measured, sync)};
}

Result check_noise(const std::vector<uint16_t> &codes, double sigma)
{
    double sum = 0, squares = 0;
    for (uint16_t code : codes) {
        sum += code;
        squares += double(code) * code;
    }
    const double mean = sum / codes.size();
    const double measured = std::sqrt(squares / codes.size() - mean * mean);
    const double expected = std::sqrt(sigma * sigma + 1.0 / 12.0);
    const bool ok = std::fabs(measured - expected) < 0.05 && std::fabs(mean - kBlankLevel) < 0.05;
    return {ok, format("sigma %.4f mean %.3f, expected %.4f", measured, mean, expected)};
}

Result check_exact(const CameraSettings &settings, const Scene &source, double shift)
{
    auto render = [&source](long frame, double time, int rows) { return source.render(frame, time, rows); };
    Camera streaming(settings, render);
    Camera exact(settings, render);
    double worst = 0;
    const size_t count = frames_of_samples(1.0);
    for (size_t n = 0; n < count; n++) {
        const uint16_t code = streaming.next_sample();
        if (n % 5)
            continue;
        const double value = exact.exact_signal(streaming.position(n) + shift);
        worst = std::max(worst, std::fabs(code - std::clamp(value, 0.0, 1023.0)));
    }
    return {worst < 0.6, format("largest difference from the direct waveform %.3f codes", worst)};
}

Result check_range(const std::vector<uint16_t> &codes)
{
    const auto [low, high] = std::minmax_element(codes.begin(), codes.end());
    return {*low >= 8 && *high <= 1015, format("codes %.0f to %.0f", *low, *high)};
}

Result check_tilt(const std::vector<uint16_t> &codes)
{
    const auto edges = sync_edges(codes, 136.0);
    double worst = 0;
    for (double edge : edges)
        if (rising_after(codes, edge, 136.0) - edge < 200)
            worst = std::max(worst, std::fabs(mean_between(codes, edge, 390, 655) - kBlankLevel));
    return {worst > 1.0 && worst < 40.0, format("blanking moves up to %.2f codes", worst)};
}

Result check_replug(const std::vector<uint16_t> &codes, uint64_t from, uint64_t to,
                    const std::vector<uint16_t> &reference)
{
    for (uint64_t n = from; n < to; n++)
        if (codes[n] != kBlankLevel)
            return {false, format("code %.0f at sample %.0f while unplugged", codes[n], double(n))};

    // sync edges after the replug must sit on the line grid of the reference stream
    const auto edges = sync_edges(codes, 136.0);
    const auto grid = sync_edges(reference, 136.0);
    double worst = 0;
    int count = 0;
    for (double edge : edges) {
        if (edge < to + kSamplesPerLine)
            continue;
        const auto nearest = std::min_element(grid.begin(), grid.end(), [edge](double a, double b) {
            return std::fabs(a - edge) < std::fabs(b - edge);
        });
        worst = std::max(worst, std::fabs(*nearest - edge));
        count++;
    }
    if (count < 5)
        return {false, "no sync after the replug"};
    return {worst < 0.05, format("%.0f edges after the replug, off the line grid by %.4f samples", count, worst)};
}

// Edges up to the stretched line stay on the reference grid and later ones
// move by the stretch. The held porch is exactly at blanking.
Result check_stretch(const std::vector<uint16_t> &codes, long line, double periods,
                     const std::vector<uint16_t> &reference)
{
    const double sync = double(line + 1) * kSamplesPerLine;
    const double shift = periods * kSamplesPerPeriod;
    for (size_t n = size_t(sync - 40); n < size_t(sync + shift - 50); n++)
        if (codes[n] != kBlankLevel)
            return {false, format("code %.0f at sample %.0f of the held porch", codes[n], double(n))};

    const auto edges = sync_edges(codes, 136.0);
    const auto grid = sync_edges(reference, 136.0);
    double worst = 0;
    int before = 0, after = 0;
    for (double edge : edges) {
        const bool moved = edge > sync;
        const double expected = moved ? edge - shift : edge;
        const auto nearest = std::min_element(grid.begin(), grid.end(), [expected](double a, double b) {
            return std::fabs(a - expected) < std::fabs(b - expected);
        });
        worst = std::max(worst, std::fabs(*nearest - expected));
        (moved ? after : before)++;
    }
    if (before < 5 || after < 5)
        return {false, format("%.0f edges before and %.0f after the stretch", before, after)};
    return {worst < 0.05, format("%.0f edges before and %.0f after the stretch, off the grid by %.4f samples", before,
                                 after, worst)};
}

// A line whose sync is left out has no falling edge at its start, every other
// line keeps its edge, and no sample changes outside the left-out pulses.
Result check_sync_drops(const std::vector<uint16_t> &codes, int period, int dropped,
                        const std::vector<uint16_t> &reference)
{
    const auto edges = sync_edges(codes, 136.0);
    const long lines = long(codes.size() / kSamplesPerLine);
    int wrong = 0, kept = 0;
    for (long line = 1; line + 1 < lines; line++) {
        const double start = double(line) * kSamplesPerLine;
        const bool edge = std::any_of(edges.begin(), edges.end(),
                                      [start](double e) { return std::fabs(e - start) < 2.0; });
        wrong += edge != (line % period >= dropped);
        kept += edge;
    }

    // compare with the reference away from the left-out pulses and their leading edges
    double changed = 0;
    for (size_t n = 0; n < codes.size(); n++) {
        const double position = double(n) / kSamplesPerPeriod;
        const long line = long(position / kLinePeriods);
        const bool next_dropped = (line + 1) % period < dropped
                                  && position - double(line) * kLinePeriods > kLinePeriods - 4.0;
        if (line % period >= dropped && !next_dropped)
            changed += codes[n] != reference[n];
    }
    return {wrong == 0 && changed == 0,
            format("%.0f lines on the wrong side of the pattern, %.0f edges kept, %.0f samples changed elsewhere",
                   wrong, kept, changed)};
}

// ---- scenes and shared formats

Result check_scenes_load()
{
    const char *names[] = {"bars_100", "bars_75", "ramp_luma", "ramp_cb", "ramp_cr",
                           "zone_plate", "moving", "text"};
    for (const char *name : names) {
        const Scene loaded = scene(name);
        for (int rows : {2 * kShortLines, 2 * kActiveLines}) {
            const Frame frame = loaded.render(3, 0.0, rows);
            const bool uniform = std::all_of(frame.data.begin(), frame.data.end(),
                                             [&](uint8_t v) { return v == frame.data[1] || v == frame.data[0]; });
            if (frame.lines != rows || uniform)
                return {false, std::string(name) + " renders an empty picture"};
        }
    }
    return {true, "8 scenes render at 16 and 720 rows"};
}

Result check_bad_scene(const std::string &folder)
{
    const std::string path = folder + "/bad.scene";
    std::ofstream(path) << "name bad\nkind checkerboard\n";
    try {
        Scene::load(path);
    } catch (const std::exception &error) {
        std::remove(path.c_str());
        return {false, error.what()};
    }
    std::remove(path.c_str());
    return {true, "loaded"};
}

Result check_fields_differ(const Scene &source)
{
    const Frame top = source.render(5, 0.0, 2 * kActiveLines);
    const Frame bottom = source.render(5, 0.5, 2 * kActiveLines);
    const bool differ = top.data != bottom.data;
    return {differ, source.name + (differ ? " moves between fields" : " is the same in both fields")};
}

Result check_bars(const Scene &source)
{
    const Frame frame = source.render(0, 0.0, 2 * kShortLines);
    const int expected[3][4] = {{80, 235, 128, 128}, {240, 219, 16, 138}, {1040, 32, 240, 118}};
    for (const auto &pixel : expected) {
        const int x = pixel[0];
        if (frame.y(x, 3) != pixel[1] || frame.cb(x, 3) != pixel[2] || frame.cr(x, 3) != pixel[3])
            return {false, format("pixel %.0f is Y %.0f Cb %.0f", x, frame.y(x, 3), frame.cb(x, 3))};
    }
    return {true, "white, yellow and blue bars match BT.709"};
}

Result check_psnr(int error)
{
    Frame reference(4), test(4);
    reference.fill(100, 128, 128);
    test.fill(uint8_t(100 + error), 128, 129);
    const double y = psnr_y(reference, test);
    const double c = psnr_c(reference, test);
    const double expected = 10.0 * std::log10(255.0 * 255.0);
    const double expected_c = 10.0 * std::log10(255.0 * 255.0 * 2.0);
    const bool ok = std::fabs(y - expected) < 0.01 && std::fabs(c - expected_c) < 0.01
                    && psnr_y(reference, reference) == 99.0;
    return {ok, format("Y %.2f dB, C %.2f dB", y, c)};
}

Result check_files(const std::string &folder)
{
    Frame frame(2 * kShortLines);
    for (size_t i = 0; i < frame.data.size(); i++)
        frame.data[i] = uint8_t(i * 7);
    const std::string frame_path = folder + "/roundtrip.uyvy";
    save_frame(frame_path, frame);
    const Frame loaded = load_frame(frame_path, 2 * kShortLines);

    std::vector<uint16_t> codes;
    for (int i = 0; i < 5000; i++)
        codes.push_back(uint16_t((i * 37) % 1024));
    const std::string adc_path = folder + "/roundtrip.adc";
    save_adc(adc_path, codes);
    const bool ok = loaded.data == frame.data && load_adc(adc_path) == codes;
    return {ok, ok ? "UYVY frame and ADC stream read back unchanged" : "read back differs"};
}

}  // namespace

int main(int argc, char **argv)
{
    const std::string folder = argc > 1 ? argv[1] : ".";
    if (argc > 2)
        scene_folder = argv[2];

    try {
        const Scene bars = scene("bars_100");
        const Scene zone = scene("zone_plate");
        const size_t two_frames = frames_of_samples(2.0);

        std::fprintf(stderr, "encoder_test: line period\n");
        for (double ppm : {0.0, 100.0, -100.0, 1500.0, -1500.0, 3000.0, -3000.0}) {
            CameraSettings settings = short_camera();
            settings.ppm = ppm;
            settings.start_position = 777.0;
            report(format("encoder_line_period_%+.0fppm", ppm),
                   check_line_period(encode(settings, bars, two_frames), ppm));
        }
        {
            CameraSettings settings = short_camera();
            settings.ppm = 150.0;
            report_rejects("encoder_line_period_rejects", check_line_period(encode(settings, bars, two_frames), 100.0));
        }

        std::fprintf(stderr, "encoder_test: levels and gain\n");
        const auto nominal = encode(short_camera(), bars, two_frames);
        report("encoder_levels", check_levels(nominal, 1.0, 0.0));
        {
            CameraSettings settings = short_camera();
            settings.offset = 3.0;
            report_rejects("encoder_levels_rejects", check_levels(encode(settings, bars, two_frames), 1.0, 0.0));
        }
        {
            CameraSettings settings = short_camera();
            settings.gain = 0.8;
            settings.offset = 10.0;
            report("encoder_gain", check_gain(encode(settings, bars, two_frames), 0.8, 10.0));
            settings.gain = 0.81;
            report_rejects("encoder_gain_rejects", check_gain(encode(settings, bars, two_frames), 0.8, 10.0));
        }

        std::fprintf(stderr, "encoder_test: burst\n");
        report("encoder_burst_frequency", check_burst_frequency(nominal, 0.0));
        {
            CameraSettings settings = short_camera();
            settings.ppm = 100.0;
            const auto fast = encode(settings, bars, two_frames);
            report("encoder_burst_frequency_+100ppm", check_burst_frequency(fast, 100.0));
            report_rejects("encoder_burst_frequency_rejects", check_burst_frequency(fast, 0.0));
        }
        report("encoder_burst_inversion", check_burst_inversion(nominal));
        {
            // repeat one line, so the burst keeps its phase from line to line
            std::vector<uint16_t> repeated(nominal.size());
            for (size_t n = 0; n < nominal.size(); n++)
                repeated[n] = nominal[20 * kSamplesPerLine + n % kSamplesPerLine];
            report_rejects("encoder_burst_inversion_rejects", check_burst_inversion(repeated));
        }

        std::fprintf(stderr, "encoder_test: chroma against the burst\n");
        report("encoder_chroma_phase_blue", check_chroma_phase(nominal, 1040, 240, 118));
        report("encoder_chroma_phase_red", check_chroma_phase(nominal, 880, 102, 240));
        report_rejects("encoder_chroma_phase_rejects", check_chroma_phase(nominal, 880, 240, 118));

        std::fprintf(stderr, "encoder_test: broad pulses\n");
        report("encoder_broad_pulses", check_broad_pulses(nominal));
        {
            CameraSettings settings = short_camera();
            settings.parity_glitches = {0};
            report_rejects("encoder_broad_pulses_rejects", check_broad_pulses(encode(settings, bars, two_frames)));
        }

        std::fprintf(stderr, "encoder_test: noise\n");
        {
            CameraSettings settings = short_camera();
            settings.noise_sigma = 4.0;
            settings.unplugged = {{0, 400000}};
            report("encoder_noise", check_noise(encode(settings, bars, 400000), 4.0));
            settings.noise_sigma = 3.8;
            report_rejects("encoder_noise_rejects", check_noise(encode(settings, bars, 400000), 4.0));
        }

        std::fprintf(stderr, "encoder_test: waveform against the direct computation\n");
        {
            CameraSettings settings = short_camera();
            settings.ppm = 37.0;
            report("encoder_waveform", check_exact(settings, zone, 0.0));
            report_rejects("encoder_waveform_rejects", check_exact(settings, zone, 0.05));
        }

        std::fprintf(stderr, "encoder_test: level range over gain, offset and tilt\n");
        {
            std::vector<uint16_t> all;
            for (double gain : {0.7, 1.1})
                for (double offset : {-16.0, 16.0}) {
                    CameraSettings settings = short_camera();
                    settings.gain = gain;
                    settings.offset = offset;
                    settings.tilt_hz = 1000.0;
                    const auto codes = encode(settings, bars, two_frames);
                    all.insert(all.end(), codes.begin(), codes.end());
                }
            report("encoder_level_range", check_range(all));
            CameraSettings settings = short_camera();
            settings.gain = 1.3;
            report_rejects("encoder_level_range_rejects", check_range(encode(settings, bars, two_frames)));
        }

        std::fprintf(stderr, "encoder_test: tilt\n");
        {
            CameraSettings settings = short_camera();
            settings.tilt_hz = 1000.0;
            report("encoder_tilt", check_tilt(encode(settings, bars, two_frames)));
            report_rejects("encoder_tilt_rejects", check_tilt(nominal));
        }

        std::fprintf(stderr, "encoder_test: unplug and replug\n");
        {
            CameraSettings settings = short_camera();
            settings.ppm = -60.0;
            const auto reference = encode(settings, bars, two_frames);
            settings.unplugged = {{100000, 171234}};
            const auto replugged = encode(settings, bars, two_frames);
            report("encoder_replug", check_replug(replugged, 100000, 171234, reference));
            settings.start_position = 1.0;
            report_rejects("encoder_replug_rejects", check_replug(replugged, 100000, 171234,
                                                                   encode(settings, bars, two_frames)));
        }

        std::fprintf(stderr, "encoder_test: stretched lines\n");
        {
            CameraSettings settings = short_camera();
            const auto reference = encode(settings, bars, two_frames);
            settings.stretched_lines = {{20, 0.9 * kLinePeriods}, {31, 0.3 * kLinePeriods}};
            const auto stretched = encode(settings, bars, two_frames);
            settings.stretched_lines = {{20, 0.9 * kLinePeriods}};
            report("encoder_stretch", check_stretch(encode(settings, bars, two_frames), 20, 0.9 * kLinePeriods,
                                                   reference));
            report_rejects("encoder_stretch_rejects", check_stretch(stretched, 20, 0.9 * kLinePeriods, reference));
        }

        std::fprintf(stderr, "encoder_test: sync left out\n");
        {
            CameraSettings settings = short_camera();
            const auto reference = encode(settings, bars, two_frames);
            settings.sync_drop_period = 7;
            settings.sync_drop_lines = 2;
            const auto dropped = encode(settings, bars, two_frames);
            report("encoder_sync_drop", check_sync_drops(dropped, 7, 2, reference));
            report_rejects("encoder_sync_drop_rejects", check_sync_drops(reference, 7, 2, reference));
        }

        std::fprintf(stderr, "encoder_test: determinism\n");
        {
            CameraSettings settings = short_camera();
            settings.noise_sigma = 2.0;
            settings.seed = 7;
            const auto first = encode(settings, zone, 200000);
            const auto second = encode(settings, zone, 200000);
            settings.seed = 8;
            const auto other = encode(settings, zone, 200000);
            report("encoder_seed_repeats", {first == second, "same seed, same stream"});

            // blocks of an awkward size give the same stream
            Camera camera(settings, [&zone](long frame, double time, int rows) {
                return zone.render(frame, time, rows);
            });
            std::vector<uint16_t> blocks(200000);
            for (size_t n = 0; n < blocks.size(); n += 777)
                camera.next_samples(&blocks[n], std::min<size_t>(777, blocks.size() - n));
            report("encoder_block_api", {blocks == other, "blocks of 777 samples match single samples"});
            report_rejects("encoder_block_api_rejects", {blocks == first, "blocks against another seed's stream"});
            report_rejects("encoder_seed_repeats_rejects", {first == other, "another seed gives another stream"});
        }

        std::fprintf(stderr, "encoder_test: scenes and files\n");
        report("scenes_load", check_scenes_load());
        report_rejects("scenes_load_rejects", check_bad_scene(folder));
        report("scenes_fields_differ", check_fields_differ(scene("moving")));
        report_rejects("scenes_fields_differ_rejects", check_fields_differ(bars));
        report("scenes_bars", check_bars(bars));
        report_rejects("scenes_bars_rejects", check_bars(scene("bars_75")));
        report("common_psnr", check_psnr(1));
        report_rejects("common_psnr_rejects", check_psnr(2));
        report("common_files", check_files(folder));
    } catch (const std::exception &error) {
        std::printf("encoder_test fail %s\n", error.what());
        return 1;
    }
    std::fprintf(stderr, "encoder_test: %d failed\n", failures);
    return 0;
}
