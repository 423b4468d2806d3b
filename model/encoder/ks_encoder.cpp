// Camera-side coax encoder

#include "ks_encoder.h"

#include <algorithm>
#include <cmath>

#if defined(__SSE2__)
#include <emmintrin.h>
#endif

namespace ks {

namespace {

constexpr double kEdgeWidth = 6.8;
constexpr double kActiveRise = 326.0;
constexpr double kActiveFall = 1614.0;

// A stretched line holds its front porch from here, which is flat blanking
// between the end of the active video and the next sync edge.
constexpr double kStretchPoint = 1630.0;

constexpr int kLumaTaps = 24;
constexpr int kLumaHalf = kLumaTaps / 2;
constexpr int kChromaHalf = 20;
constexpr int kChromaTaps = kChromaHalf + 1;
constexpr double kChromaCutoffHz = 2.5e6;
constexpr double kChromaBeta = 5.0;

// pixels kept either side of the line for the kernels and the envelope
constexpr int kPad = 40;
constexpr int kPixelArray = kWidth + 2 * kPad + 64;
constexpr int kPairPad = kPad / 2 + kChromaTaps;

// quarter-pixel grid of a line, and the pixels whose grid points the envelope covers
constexpr int kGridScale = 4;
constexpr int kGridPad = 16;
constexpr int kGridSize = kGridScale * kLinePeriods + 2 * kGridPad;
constexpr int kEnvelopeFirst = 322 - kActiveStart;
constexpr int kEnvelopeLast = 1618 - kActiveStart;
constexpr int kEnvelopePixels = (kEnvelopeLast - kEnvelopeFirst + 16) / 16 * 16;

// order-7 Lagrange interpolator from the grid to the ADC samples
constexpr int kFinalTaps = 8;
constexpr int kFinalPhases = 1024;

constexpr int kNoiseBits = 12;
constexpr int kNoiseSize = 1 << kNoiseBits;

double blackman(double x, double half_width)
{
    const double angle = M_PI * x / half_width;
    return 0.42 + 0.5 * std::cos(angle) + 0.08 * std::cos(2.0 * angle);
}

double kaiser(double x, double half_width, double beta)
{
    const auto bessel = [](double z) {
        double sum = 1.0, term = 1.0;
        for (int k = 1; k < 40; k++) {
            term *= (z / (2.0 * k)) * (z / (2.0 * k));
            sum += term;
        }
        return sum;
    };
    const double ratio = x / half_width;
    return bessel(beta * std::sqrt(std::max(0.0, 1.0 - ratio * ratio))) / bessel(beta);
}

double sinc(double x)
{
    return x == 0.0 ? 1.0 : std::sin(M_PI * x) / (M_PI * x);
}

double luma_kernel(double x)
{
    return std::fabs(x) >= kLumaHalf ? 0.0 : sinc(x) * blackman(x, kLumaHalf);
}

double normal_quantile(double probability)
{
    double low = -9.0, high = 9.0;
    for (int i = 0; i < 80; i++) {
        const double middle = 0.5 * (low + high);
        if (0.5 * std::erfc(-middle / std::sqrt(2.0)) < probability)
            low = middle;
        else
            high = middle;
    }
    return 0.5 * (low + high);
}

// raised-cosine edge, 0 to 1 around its 50 % point
double edge(double offset)
{
    if (offset <= -kEdgeWidth / 2)
        return 0.0;
    if (offset >= kEdgeWidth / 2)
        return 1.0;
    return 0.5 + 0.5 * std::sin(M_PI * offset / kEdgeWidth);
}

double envelope(double p)
{
    return edge(p - kActiveRise) - edge(p - kActiveFall);
}

// sync, blanking and burst of a line kind; odd frame lines start half a cycle on
double blanking_signal(int kind, double p)
{
    double sync_end = kSyncEnd;
    if (kind == 0)
        sync_end = kBroadEndTop;
    else if (kind == 1)
        sync_end = kBroadEndBottom;
    const double sync = edge(p) - edge(p - sync_end) + edge(p - kLinePeriods);
    double value = kBlankLevel - (kBlankLevel - kSyncLevel) * sync;
    if (kind >= 2) {
        const double cycles = (kind == 3 ? 0.5 : 0.0) + kCyclesPerPeriod * p;
        value -= kBurstAmplitude * std::sin(2.0 * M_PI * cycles)
                 * (edge(p - kBurstStart) - edge(p - kBurstEnd));
    }
    return value;
}

struct Tables {
    float luma_quarter[kGridScale][kLumaTaps];  // tap t weighs pixel m - 11 + t
    float chroma[2][kChromaTaps];               // [output parity][tap]
    float cubic_quarter[kGridScale][4];
    std::vector<float> final_weights;           // [phase][tap], taps at base - 3 to base + 4
    std::vector<float> blanking[4];             // grid of broad top, broad bottom, blank even, odd
    std::vector<float> window[kGridScale];      // active envelope, [phase][pixel]
    std::vector<float> sine[2][kGridScale];     // subcarrier, [odd line][phase][pixel]
    std::vector<float> cosine[2][kGridScale];
    float quantile[kNoiseSize + 1];
    float luma_code[256];
    float chroma_code[256];

    Tables() : final_weights(size_t(kFinalPhases + 1) * kFinalTaps)
    {
        // luma at quarter-pixel phases
        for (int r = 0; r < kGridScale; r++) {
            double weights[kLumaTaps];
            double sum = 0.0;
            for (int t = 0; t < kLumaTaps; t++) {
                weights[t] = luma_kernel(double(r) / kGridScale - (t - (kLumaHalf - 1)));
                sum += weights[t];
            }
            for (int t = 0; t < kLumaTaps; t++)
                luma_quarter[r][t] = float(weights[t] / sum);
        }

        // chroma low-pass on the pixel grid; tap k weighs the pair at pixel j - parity - 20 + 2k
        const double cutoff = 2.0 * kChromaCutoffHz / kPixelHz;
        for (int parity = 0; parity < 2; parity++) {
            double weights[kChromaTaps];
            double sum = 0.0;
            for (int k = 0; k < kChromaTaps; k++) {
                const double x = parity + kChromaHalf - 2 * k;
                weights[k] = std::fabs(x) > kChromaHalf
                                 ? 0.0
                                 : sinc(cutoff * x) * kaiser(x, kChromaHalf, kChromaBeta);
                sum += weights[k];
            }
            for (int k = 0; k < kChromaTaps; k++)
                chroma[parity][k] = float(weights[k] / sum);
        }

        // Catmull-Rom between filtered chroma pixels
        for (int r = 0; r < kGridScale; r++) {
            const float t = float(r) / kGridScale;
            cubic_quarter[r][0] = t * (-0.5f + t * (1.0f - 0.5f * t));
            cubic_quarter[r][1] = 1.0f + t * t * (-2.5f + 1.5f * t);
            cubic_quarter[r][2] = t * (0.5f + t * (2.0f - 1.5f * t));
            cubic_quarter[r][3] = t * t * (-0.5f + 0.5f * t);
        }

        for (int phase = 0; phase <= kFinalPhases; phase++) {
            const double fraction = double(phase) / kFinalPhases;
            for (int k = 0; k < kFinalTaps; k++) {
                double weight = 1.0;
                for (int m = 0; m < kFinalTaps; m++)
                    if (m != k)
                        weight *= (fraction - (m - 3)) / double(k - m);
                final_weights[size_t(phase) * kFinalTaps + k] = float(weight);
            }
        }

        // line templates on the grid
        for (auto &grid : blanking) {
            grid.resize(kGridSize);
            for (int g = 0; g < kGridSize; g++)
                grid[g] = float(blanking_signal(int(&grid - blanking), double(g - kGridPad) / kGridScale));
        }

        // envelope and subcarrier for the active pixels, one quarter-pixel phase at a time
        for (int r = 0; r < kGridScale; r++) {
            window[r].resize(kEnvelopePixels);
            for (int odd = 0; odd < 2; odd++) {
                sine[odd][r].resize(kEnvelopePixels);
                cosine[odd][r].resize(kEnvelopePixels);
            }
            for (int m = 0; m < kEnvelopePixels; m++) {
                const double p = kActiveStart + kEnvelopeFirst + m + double(r) / kGridScale;
                window[r][m] = float(envelope(p));
                for (int odd = 0; odd < 2; odd++) {
                    const double angle = 2.0 * M_PI * (0.5 * odd + kCyclesPerPeriod * p);
                    sine[odd][r][m] = float(std::sin(angle));
                    cosine[odd][r][m] = float(std::cos(angle));
                }
            }
        }

        for (int value = 0; value < 256; value++) {
            luma_code[value] = float((value - 16.0) * kLumaGain);
            chroma_code[value] = float((value - 128.0) * kChromaGain);
        }

        // inverse normal CDF at bucket edges, the outer buckets end at 4.5 sigma
        for (int i = 1; i < kNoiseSize; i++)
            quantile[i] = float(normal_quantile(double(i) / kNoiseSize));
        quantile[0] = -4.5f;
        quantile[kNoiseSize] = 4.5f;
    }
};

const Tables &tables()
{
    static const Tables instance;
    return instance;
}

// out[m] = sum of weights[k] in[m + k], sixteen outputs at a time
void convolve(const float *in, const float *weights, int taps, float *out, int count)
{
#if defined(__SSE2__)
    for (int m = 0; m < count; m += 16) {
        __m128 sum0 = _mm_setzero_ps(), sum1 = _mm_setzero_ps();
        __m128 sum2 = _mm_setzero_ps(), sum3 = _mm_setzero_ps();
        for (int k = 0; k < taps; k++) {
            const __m128 weight = _mm_set1_ps(weights[k]);
            const float *at = in + m + k;
            sum0 = _mm_add_ps(sum0, _mm_mul_ps(weight, _mm_loadu_ps(at)));
            sum1 = _mm_add_ps(sum1, _mm_mul_ps(weight, _mm_loadu_ps(at + 4)));
            sum2 = _mm_add_ps(sum2, _mm_mul_ps(weight, _mm_loadu_ps(at + 8)));
            sum3 = _mm_add_ps(sum3, _mm_mul_ps(weight, _mm_loadu_ps(at + 12)));
        }
        _mm_storeu_ps(out + m, sum0);
        _mm_storeu_ps(out + m + 4, sum1);
        _mm_storeu_ps(out + m + 8, sum2);
        _mm_storeu_ps(out + m + 12, sum3);
    }
#else
    for (int m = 0; m < count; m++) {
        float sum = 0.0f;
        for (int k = 0; k < taps; k++)
            sum += weights[k] * in[m + k];
        out[m] = sum;
    }
#endif
}

}  // namespace

Camera::Camera(const CameraSettings &settings, PictureSource source)
    : settings_(settings),
      picture_source_(std::move(source)),
      random_(settings.seed),
      field_lines_(ks::field_lines(settings.active_lines)),
      frame_lines_(ks::frame_lines(settings.active_lines)),
      periods_per_sample_(kPixelHz / kAdcHz * (1.0 + settings.ppm * 1e-6)),
      periods_per_sample_to_(kPixelHz / kAdcHz * (1.0 + settings.ppm_to * 1e-6)),
      tilt_alpha_(1.0 - std::exp(-2.0 * M_PI * settings.tilt_hz / kAdcHz)),
      luma_(kPixelArray),
      cb_(kPixelArray),
      cr_(kPixelArray),
      cb_pairs_(kWidth / 2 + 2 * kPairPad),
      cr_pairs_(kWidth / 2 + 2 * kPairPad),
      grid_(kGridSize)
{
    tables();
    std::sort(settings_.parity_glitches.begin(), settings_.parity_glitches.end());
    std::sort(settings_.unplugged.begin(), settings_.unplugged.end());

    // keep the stretches ahead of the start, in order
    std::sort(settings_.stretched_lines.begin(), settings_.stretched_lines.end());
    for (const auto &line : settings_.stretched_lines) {
        const double point = double(line.first) * kLinePeriods + kStretchPoint;
        if (point > settings_.start_position && line.second > 0.0)
            stretches_.push_back({point, line.second});
    }
}

// pixel periods a sample at this point, moving linearly along the ramp
double Camera::rate_at(uint64_t sample) const
{
    if (settings_.ramp_samples == 0 || sample <= settings_.ramp_from)
        return periods_per_sample_;
    const double along = std::min(1.0, double(sample - settings_.ramp_from) / double(settings_.ramp_samples));
    return periods_per_sample_ + along * (periods_per_sample_to_ - periods_per_sample_);
}

// pixel periods from sample 0 to this sample, the integral of the rate
double Camera::advance(uint64_t sample) const
{
    double periods = double(sample) * periods_per_sample_;
    if (settings_.ramp_samples == 0 || sample <= settings_.ramp_from)
        return periods;
    const double length = double(settings_.ramp_samples);
    const double within = std::min(double(sample - settings_.ramp_from), length);
    const double after = double(sample - settings_.ramp_from) - within;
    return periods + (periods_per_sample_to_ - periods_per_sample_) * (within * within / (2.0 * length) + after);
}

// position of a sample, and the stretch that holds it if any
double Camera::locate(uint64_t sample, const Stretch **held) const
{
    double position = settings_.start_position + advance(sample);
    *held = nullptr;
    for (const Stretch &stretch : stretches_) {
        if (position <= stretch.position)
            break;
        if (position < stretch.position + stretch.periods) {
            *held = &stretch;
            return stretch.position;
        }
        position -= stretch.periods;
    }
    return position;
}

double Camera::position(uint64_t sample) const
{
    const Stretch *held;
    return locate(sample, &held);
}

const Camera::Stretch *Camera::stretch_at(uint64_t sample) const
{
    const Stretch *held;
    locate(sample, &held);
    return held;
}

void Camera::enter_frame(long frame)
{
    frame_ = frame;
    const int rows = 2 * settings_.active_lines;
    source_ = Frame(rows);
    if (!picture_source_) {
        source_.fill(16, 128, 128);
        return;
    }

    // take even rows from the top-field time and odd rows from the bottom-field time
    const Frame top = picture_source_(frame, 0.0, rows);
    const Frame bottom = picture_source_(frame, 0.5, rows);
    for (int row = 0; row < rows; row++) {
        const Frame &picture = row % 2 ? bottom : top;
        std::copy(picture.row(row), picture.row(row) + Frame::kLineBytes, source_.row(row));
    }
}

void Camera::enter_line(long absolute_line)
{
    line_ = absolute_line;
    line_start_ = double(absolute_line) * kLinePeriods;
    next_line_start_ = line_start_ + kLinePeriods;
    const long frame = absolute_line / frame_lines_;
    frame_line_ = int(absolute_line % frame_lines_);
    if (frame != frame_)
        enter_frame(frame);

    const int bottom = frame_line_ >= field_lines_;
    const int field_line = frame_line_ - bottom * field_lines_ + 1;
    const int odd = frame_line_ & 1;
    if (field_line <= kBroadLines) {
        const long field = 2 * frame + bottom;
        const bool glitch = std::binary_search(settings_.parity_glitches.begin(),
                                               settings_.parity_glitches.end(), field);
        kind_ = (bottom != glitch) ? broad_bottom : broad_top;
    } else if (field_line <= kBlankingLines) {
        kind_ = odd ? blank_odd : blank_even;
    } else {
        kind_ = odd ? active_odd : active_even;
        build_active(2 * (field_line - kBlankingLines - 1) + bottom);
    }
}

void Camera::build_active(int row)
{
    const Tables &table = tables();
    const uint8_t *bytes = source_.row(row);

    // luma relative to blanking and chroma pairs, edge values repeated
    for (int j = 0; j < kPixelArray; j++)
        luma_[j] = table.luma_code[bytes[2 * std::clamp(j - kPad, 0, kWidth - 1) + 1]];
    const int pairs = kWidth / 2;
    for (int j = 0; j < pairs + 2 * kPairPad; j++) {
        const int pair = std::clamp(j - kPairPad, 0, pairs - 1);
        cb_pairs_[j] = table.chroma_code[bytes[4 * pair]];
        cr_pairs_[j] = table.chroma_code[bytes[4 * pair + 2]];
    }

    // filter chroma onto the pixel grid, even and odd pixels apart
    constexpr int outputs = (kWidth / 2 + kPad + 15) / 16 * 16;
    const int source = kPairPad - kPad / 2 - kChromaHalf / 2;
    for (int parity = 0; parity < 2; parity++) {
        float cb_sum[outputs];
        float cr_sum[outputs];
        convolve(&cb_pairs_[source], table.chroma[parity], kChromaTaps, cb_sum, outputs);
        convolve(&cr_pairs_[source], table.chroma[parity], kChromaTaps, cr_sum, outputs);
        for (int m = 0; m < outputs; m++) {
            cb_[2 * m + parity] = cb_sum[m];
            cr_[2 * m + parity] = cr_sum[m];
        }
    }

    // build the quarter-pixel grid one phase at a time; phase 0 of the luma kernel is a copy
    const int odd = kind_ == active_odd;
    const std::vector<float> &blank = table.blanking[2 + odd];
    std::copy(blank.begin(), blank.end(), grid_.begin());
    for (int r = 0; r < kGridScale; r++) {
        float luma[kEnvelopePixels];
        const float *pixels = &luma_[kEnvelopeFirst + kPad - (kLumaHalf - 1)];
        if (r == 0)
            std::copy(pixels + kLumaHalf - 1, pixels + kLumaHalf - 1 + kEnvelopePixels, luma);
        else
            convolve(pixels, table.luma_quarter[r], kLumaTaps, luma, kEnvelopePixels);

        const float *weights = table.cubic_quarter[r];
        const float *cb = &cb_[kEnvelopeFirst + kPad - 1];
        const float *cr = &cr_[kEnvelopeFirst + kPad - 1];
        const float *sine = table.sine[odd][r].data();
        const float *cosine = table.cosine[odd][r].data();
        const float *window = table.window[r].data();
        float video[kEnvelopePixels];
        for (int m = 0; m < kEnvelopePixels; m++) {
            const float cb_value = weights[0] * cb[m] + weights[1] * cb[m + 1]
                                   + weights[2] * cb[m + 2] + weights[3] * cb[m + 3];
            const float cr_value = weights[0] * cr[m] + weights[1] * cr[m + 1]
                                   + weights[2] * cr[m + 2] + weights[3] * cr[m + 3];
            video[m] = window[m] * (luma[m] + cb_value * sine[m] + cr_value * cosine[m]);
        }

        float *grid = &grid_[kGridScale * (kEnvelopeFirst + kActiveStart) + r + kGridPad];
        for (int m = 0; m < kEnvelopePixels; m++)
            grid[kGridScale * m] += video[m];
    }
}

double Camera::signal_in_line(double p) const
{
    const int odd = frame_line_ & 1;
    const int kind = kind_ == broad_top ? 0 : kind_ == broad_bottom ? 1 : 2 + odd;
    double value = blanking_signal(kind, p);
    if (kind_ != active_even && kind_ != active_odd)
        return value;
    const double weight = envelope(p);
    if (weight == 0.0)
        return value;

    // luma straight from the kernel
    const double pixel = p - kActiveStart;
    const int base = int(std::floor(pixel));
    double luma = 0.0;
    for (int t = -(kLumaHalf - 1); t <= kLumaHalf; t++)
        luma += luma_kernel(pixel - (base + t)) * luma_[base + t + kPad];

    // chroma by Catmull-Rom on the filtered pixels
    const double fraction = pixel - base;
    const float *cb = &cb_[base + kPad - 1];
    const float *cr = &cr_[base + kPad - 1];
    const double w0 = fraction * (-0.5 + fraction * (1.0 - 0.5 * fraction));
    const double w1 = 1.0 + fraction * fraction * (-2.5 + 1.5 * fraction);
    const double w2 = fraction * (0.5 + fraction * (2.0 - 1.5 * fraction));
    const double w3 = fraction * fraction * (-0.5 + 0.5 * fraction);
    const double cb_value = w0 * cb[0] + w1 * cb[1] + w2 * cb[2] + w3 * cb[3];
    const double cr_value = w0 * cr[0] + w1 * cr[1] + w2 * cr[2] + w3 * cr[3];
    const double angle = 2.0 * M_PI * (0.5 * odd + kCyclesPerPeriod * p);
    const double chroma = cb_value * std::sin(angle) + cr_value * std::cos(angle);
    return value + weight * (luma + chroma);
}

bool Camera::sync_dropped(long absolute_line) const
{
    return absolute_line >= 0 && absolute_line % settings_.sync_drop_period < settings_.sync_drop_lines;
}

double Camera::exact_signal(double position)
{
    const long absolute_line = long(std::floor(position / kLinePeriods));
    if (absolute_line != line_)
        enter_line(absolute_line);
    return signal_in_line(position - line_start_);
}

// inverse CDF by table; 12 bits pick the bucket and 20 bits place the value in it
static float gaussian(const Tables &table, uint32_t bits)
{
    const int bucket = int(bits >> (32 - kNoiseBits));
    const float fraction = float(bits & ((1u << (32 - kNoiseBits)) - 1)) * 0x1.0p-20f;
    const float low = table.quantile[bucket];
    return low + fraction * (table.quantile[bucket + 1] - low);
}

void Camera::render_line()
{
    const Tables &table = tables();
    const uint64_t first = sample_;
    const double first_position = position(first);
    const double step = rate_at(first);
    const long absolute_line = long(std::floor(first_position / kLinePeriods));
    if (absolute_line != line_)
        enter_line(absolute_line);
    if (kind_ != active_even && kind_ != active_odd) {
        const int kind = kind_ == broad_top ? 0 : kind_ == broad_bottom ? 1 : 2 + (frame_line_ & 1);
        std::copy(table.blanking[kind].begin(), table.blanking[kind].end(), grid_.begin());
    }

    // find the first sample of the next line, or of a held porch in this one
    const Stretch *held = stretch_at(first);
    double limit = next_line_start_;
    for (const Stretch &stretch : stretches_)
        if (stretch.position >= first_position && stretch.position < limit) {
            limit = stretch.position;
            break;
        }
    uint64_t end = first + 1;
    if (held) {
        while (stretch_at(end) == held)
            end++;
    } else {
        end = first + uint64_t((limit - first_position) / step);
        while (end > first && position(end - 1) >= limit)
            end--;
        while (position(end) < limit)
            end++;
        end = std::max(end, first + 1);
    }
    const size_t count = end - first;
    codes_.resize(count);

    // find the unplugged samples
    const auto &ranges = settings_.unplugged;
    while (unplug_index_ < ranges.size() && ranges[unplug_index_].second <= first)
        unplug_index_++;
    const bool any_unplugged = unplug_index_ < ranges.size() && ranges[unplug_index_].first < end;
    if (any_unplugged) {
        unplugged_.assign(count, 0);
        for (size_t k = unplug_index_; k < ranges.size() && ranges[k].first < end; k++) {
            const uint64_t from = std::max(ranges[k].first, first) - first;
            const uint64_t to = std::min(ranges[k].second, end) - first;
            std::fill(unplugged_.begin() + from, unplugged_.begin() + to, 1);
        }
    }

    // interpolate the grid at the sample times
    values_.resize(count);
    // grid position in 32.32 fixed point, so the phase is a shift and a mask
    const double grid_first = (first_position - line_start_) * kGridScale + kGridPad;
    const double grid_step = step * kGridScale;
    uint64_t position_fixed = uint64_t(grid_first * 0x1.0p32);
    const uint64_t step_fixed = uint64_t(grid_step * 0x1.0p32 + 0.5);
    constexpr int kPhaseShift = 32 - 10;
    static_assert(kFinalPhases == 1 << 10, "phase bits");
    for (size_t i = 0; i < count && held; i++)
        values_[i] = float(kBlankLevel);
    for (size_t i = 0; i < count && !held; i++, position_fixed += step_fixed) {
        const int base = int(position_fixed >> 32);
        const int phase = int(((position_fixed & 0xffffffffu) + (1u << (kPhaseShift - 1))) >> kPhaseShift);
        const float *weights = &table.final_weights[size_t(phase) * kFinalTaps];
        const float *grid = &grid_[base - 3];
#if defined(__SSE2__)
        __m128 product = _mm_add_ps(_mm_mul_ps(_mm_loadu_ps(weights), _mm_loadu_ps(grid)),
                                    _mm_mul_ps(_mm_loadu_ps(weights + 4), _mm_loadu_ps(grid + 4)));
        product = _mm_add_ps(product, _mm_movehl_ps(product, product));
        product = _mm_add_ss(product, _mm_shuffle_ps(product, product, 1));
        values_[i] = _mm_cvtss_f32(product);
#else
        float value = 0.0f;
        for (int k = 0; k < kFinalTaps; k++)
            value += weights[k] * grid[k];
        values_[i] = value;
#endif
    }
    // hold blanking where a dropped line's sync would be, from the end of the line before
    if (settings_.sync_drop_period > 0 && !held) {
        const double sync_end = kind_ == broad_top      ? kBroadEndTop
                                : kind_ == broad_bottom ? kBroadEndBottom
                                                        : kSyncEnd;
        const bool this_line = sync_dropped(line_);
        const bool next_line = sync_dropped(line_ + 1);
        double p = first_position - line_start_;
        for (size_t i = 0; i < count; i++, p += step)
            if ((this_line && p < sync_end + kEdgeWidth / 2) || (next_line && p > kLinePeriods - kEdgeWidth / 2))
                values_[i] = float(kBlankLevel);
    }
    if (any_unplugged)
        for (size_t i = 0; i < count; i++)
            if (unplugged_[i])
                values_[i] = float(kBlankLevel);

    // tilt against the mean of this line
    float droop = float(droop_);
    float partial[4] = {};
    for (size_t i = 0; i < count; i++)
        partial[i & 3] += values_[i];
    const double mean = (double(partial[0]) + partial[1] + partial[2] + partial[3]) / count;
    if (tilt_alpha_ > 0.0) {
        const float alpha = float(tilt_alpha_);
        const float decay = 1.0f - alpha;
        const float reference = float(mean);
        for (size_t i = 0; i < count; i++) {
            droop = decay * droop + alpha * (values_[i] - reference);
            values_[i] -= droop;
        }
    }
    droop_ = droop;

    // gain, offset, noise and quantization
    const float gain = float(settings_.gain);
    const float level = float(kBlankLevel + settings_.offset - settings_.gain * kBlankLevel);
    const float sigma = float(settings_.noise_sigma);
    for (size_t i = 0; i < count; i++) {
        const bool blank = any_unplugged && unplugged_[i];
        float code = blank ? float(kBlankLevel) : level + gain * values_[i];
        if (sigma > 0.0f) {
            // two noise values from each draw
            if ((i & 1) == 0)
                noise_bits_ = random_.next();
            code += sigma * gaussian(table, uint32_t(noise_bits_ >> (32 * (i & 1))));
        }
        codes_[i] = uint16_t(std::clamp(code, 0.0f, 1023.0f) + 0.5f);
    }
    code_index_ = 0;
}

void Camera::next_samples(uint16_t *codes, size_t count)
{
    while (count > 0) {
        if (code_index_ >= codes_.size())
            render_line();
        const size_t block = std::min(count, codes_.size() - code_index_);
        std::copy(codes_.begin() + code_index_, codes_.begin() + code_index_ + block, codes);
        code_index_ += block;
        sample_ += block;
        codes += block;
        count -= block;
    }
}

}  // namespace ks
