// Decode chain model
#pragma once

#include <cstddef>
#include <cstdint>
#include <functional>
#include <memory>
#include <string>

namespace ks {
namespace decode {

// Use: construct a Decoder, set on_tick and on_line, then push every ADC code
// of one channel in order. on_tick fires where ks_decoder asserts line_tick,
// and on_line fires after the 1280th pixel of that line with the same tick. A
// flywheel tick during acquisition has no line.
// Both callbacks run inside push(). status() gives the status outputs after the
// last pushed sample. One Decoder is one channel and holds no global state.

constexpr int kPixels = 1280;

// ADC samples from the start sample of a line to its tick
constexpr uint64_t kTickLatency = 3709;

enum class LineKind : uint8_t { normal = 0, broad_top = 1, broad_bottom = 2, no_sync = 3 };

struct LineTick {
    uint64_t sample = 0;  // line start sample + kTickLatency; the callback comes no later
    LineKind kind = LineKind::no_sync;
    bool locked = false;
    bool flywheel = false;  // no pixels follow this tick
};

struct DecodedLine {
    LineTick tick;
    uint8_t y[kPixels];
    uint8_t c[kPixels];  // Cb on even pixels, Cr on odd pixels
};

struct Status {
    bool line_lock = false;
    bool carrier = false;
    bool signal = false;
};

// Clamp, gain and status registers of ks_decoder as they stand in one dec cycle
struct Registers {
    uint16_t gain = 0;
    uint16_t blank = 0;
    Status status;
};

// stage dumps for the RTL unit tests, formats in the decode chain chapter
enum class Stage { cgs, line_lock, chroma, resampler };

class Decoder {
public:
    Decoder();
    ~Decoder();
    Decoder(const Decoder &) = delete;
    Decoder &operator=(const Decoder &) = delete;

    void push(uint16_t adc_code);
    void push(const uint16_t *codes, size_t count);

    std::function<void(const LineTick &)> on_tick;
    std::function<void(const DecodedLine &)> on_line;

    Status status() const;
    uint64_t samples() const;

    // every line tick up to this sample has been given to on_tick
    uint64_t tick_horizon() const;

    // Register values that logic beside ks_decoder samples at the clock edge of
    // a cycle, where cycle c has sample c at adc_code, as in the decoder unit
    // bench. The cycle must be at most 65536 samples behind the last one pushed
    // and not later than the last sample pushed.
    Registers registers_at(uint64_t cycle) const;

    // write a stage's outputs to a text file from now on
    void dump(Stage stage, const std::string &path);

private:
    struct State;
    std::unique_ptr<State> state_;
};

}  // namespace decode
}  // namespace ks
