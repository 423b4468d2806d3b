// Camera-side coax encoder
#pragma once

#include <cstdint>
#include <functional>
#include <utility>
#include <vector>

#include "ks_coax.h"
#include "ks_frame.h"
#include "ks_random.h"

namespace ks {

// picture of a frame at a field time in frames (0 top, 0.5 bottom)
using PictureSource = std::function<Frame(long frame, double field_time, int rows)>;

struct CameraSettings {
    double ppm = 0.0;
    double gain = 1.0;
    double offset = 0.0;
    double noise_sigma = 0.0;
    uint64_t seed = 1;
    double tilt_hz = 0.0;
    int active_lines = kActiveLines;
    double start_position = 0.0;                           // P from H0 of frame line 0
    std::vector<long> parity_glitches;                     // fields, 2 * frame + bottom
    std::vector<std::pair<uint64_t, uint64_t>> unplugged;  // ADC sample ranges [from, to)
    std::vector<std::pair<long, double>> stretched_lines;   // absolute line, P of blanking added to its porch
    int sync_drop_period = 0;                              // absolute lines, 0 keeps every sync
    int sync_drop_lines = 0;                               // lines without sync at the start of each period
    double ppm_to = 0.0;                                   // offset at the end of a linear ramp
    uint64_t ramp_from = 0;                                // ADC sample where the ramp starts
    uint64_t ramp_samples = 0;                             // ramp length, 0 keeps ppm throughout
};

class Camera {
public:
    Camera(const CameraSettings &settings, PictureSource source);

    uint16_t next_sample()
    {
        if (code_index_ >= codes_.size())
            render_line();
        sample_++;
        return codes_[code_index_++];
    }

    // the same stream as next_sample, a block at a time
    void next_samples(uint16_t *codes, size_t count);

    uint64_t sample_index() const { return sample_; }
    long frame() const { return frame_; }
    const Frame &source_frame() const { return source_; }
    int frame_lines() const { return frame_lines_; }
    double position(uint64_t sample) const;

    // ideal signal at a camera position, computed directly and slowly, for checking
    double exact_signal(double position);

private:
    enum LineKind { broad_top, broad_bottom, blank_even, blank_odd, active_even, active_odd };

    void enter_line(long absolute_line);
    void enter_frame(long frame);
    void build_active(int row);
    void render_line();
    double signal_in_line(double p) const;
    bool sync_dropped(long absolute_line) const;

    // a front porch held at blanking, at a camera position
    struct Stretch {
        double position;
        double periods;
    };
    double locate(uint64_t sample, const Stretch **held) const;
    const Stretch *stretch_at(uint64_t sample) const;

    CameraSettings settings_;
    PictureSource picture_source_;
    Random random_;
    int field_lines_;
    int frame_lines_;
    double periods_per_sample_;
    double periods_per_sample_to_;
    double rate_at(uint64_t sample) const;
    double advance(uint64_t sample) const;
    double tilt_alpha_;

    // per line
    uint64_t sample_ = 0;
    long frame_ = -1;
    long line_ = -1;
    double line_start_ = 0.0;
    double next_line_start_ = 0.0;
    int frame_line_ = 0;
    LineKind kind_ = blank_even;
    Frame source_;

    // pixel grid and quarter-pixel grid of the current line
    std::vector<float> luma_;
    std::vector<float> cb_;
    std::vector<float> cr_;
    std::vector<float> cb_pairs_;
    std::vector<float> cr_pairs_;
    std::vector<float> grid_;

    // tilt
    double droop_ = 0.0;

    size_t unplug_index_ = 0;
    std::vector<Stretch> stretches_;

    std::vector<float> values_;
    std::vector<uint8_t> unplugged_;
    uint64_t noise_bits_ = 0;
    std::vector<uint16_t> codes_;
    size_t code_index_ = 0;
};

}  // namespace ks
