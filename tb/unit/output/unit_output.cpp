// Output path unit test

#include <algorithm>
#include <cmath>
#include <climits>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <map>
#include <set>
#include <memory>
#include <string>
#include <vector>

#include "Vunit_output_top.h"
#include "ks_system.h"
#include "result_file.h"
#include "verilated.h"

using namespace ks::sys;

namespace {

const int kActive = ACTIVE_LINES;
const int kField = kActive + 15;
const int kSlot = 2 * kField;
const int kLines = 2 * kActive;
const int kLinePeriod = 3600;
const double kDecPs = 1e12 / 81e6;
const double kBytePs = 1e12 / 74.25e6;

const uint64_t kTagLow = 0x3FFFFFF;
const int kSnapshotWords = 5;
const int kPayloadBytes = 4 * kSnapshotWords;
using Payload = std::array<uint8_t, kPayloadBytes>;
bool tag_embedded(uint64_t raw) { return (raw >> 26) & 1; }
int tag_stamp(uint64_t raw) { return int((raw >> 27) & 0x7FF); }

uint32_t pack_word(const uint8_t* bytes) {
    return uint32_t(bytes[0]) | uint32_t(bytes[1]) << 8 | uint32_t(bytes[2]) << 16 | uint32_t(bytes[3]) << 24;
}

std::string tag_text(const Tag& tag) {
    char text[96];
    std::snprintf(text, sizeof text, "fn %u%s%s%s%s%s reason 0x%02x", tag.frame_number, tag.has_line ? " line" : " bare",
                  tag.frame_start ? " FS" : "", tag.frame_end ? " FE" : "", tag.flag_start ? " flagS" : "",
                  tag.flag_end ? " flagE" : "", tag.reason);
    return text;
}

bool same_tag(const Tag& a, const Tag& b) { return (a.pack() & kTagLow) == (b.pack() & kTagLow); }

// The snapshot bit and stamp are checked apart from the model's tag.
bool same_tag(const Tag& got, const Tag& want, bool first_after_reset) {
    uint64_t mask = first_after_reset && want.flag_start ? kTagLow & ~(uint64_t(kStoreNotReady) << 16) : kTagLow;
    return (got.pack() & mask) == (want.pack() & mask);
}

// Embedded-data payload as the interface chapter defines it, from the bench's own inputs
struct Snapshot {
    uint64_t tick = 0;
    uint64_t cycle = 0;
    uint16_t number = 0;
    bool wanted = false;
    Payload bytes{};
    std::array<int, 2> stamps{};  // line counts driven from the tick to the snapshot cycle
    bool pattern = false;
    bool first_after_reset = false;  // its store bit and reason bit 1 are not fixed by the documents
    Payload model_bytes{};
};

Payload payload_bytes(const std::vector<uint32_t>& words) {
    Payload bytes{};
    for (size_t w = 0; w < kSnapshotWords && w < words.size(); ++w)
        for (int b = 0; b < 4; ++b)
            bytes[4 * w + b] = uint8_t(words[w] >> (8 * b));
    return bytes;
}

std::string bytes_text(const Payload& bytes) {
    std::string text;
    char item[4];
    for (uint8_t byte : bytes) {
        std::snprintf(item, sizeof item, "%02x", byte);
        text += item;
    }
    return text;
}

// Entry as issued by the model or released by the line SRAM
struct Record {
    Tag tag;
    std::vector<uint32_t> words;
    bool unpredictable = false;
    bool first_after_reset = false;  // reason bit 1 of its flag_start is not fixed by the documents
    uint64_t cycle = 0;  // dec cycle of issue, or byte cycle of release
    uint64_t tick = 0;
    uint64_t taken_byte = 0, first_word_byte = 0, done_byte = 0;  // port side, byte cycles
    uint64_t raw_tag = 0;
    std::vector<uint32_t> embedded;  // snapshot words ahead of the line
};

struct FrameRecord {
    std::vector<Record> entries;
    bool cut_allowed = false;
    bool optional = false;
    uint64_t first_cycle = 0, last_cycle = 0;
};

// Camera pixels: the left half is still, the right half moves every field.
uint8_t camera_y(long field, int line, int x) {
    if (x < 640)
        return uint8_t(16 + (x * 3 + line * 29 + (field & 1) * 7) % 220);
    return uint8_t(16 + (x * 5 + line * 13 + field * 37) % 220);
}

uint8_t camera_c(long field, int line, int x) {
    if (x < 640)
        return uint8_t(16 + (x * 7 + line * 11) % 225);
    return uint8_t(16 + (x * 3 + line * 17 + field * 23) % 225);
}

// Comparison of received frames against the model, frame by frame
struct Comparison {
    int frames_matched = 0, frames_cut = 0, frames_skipped = 0, lines_unpredictable = 0;
    std::vector<std::string> errors;

    static std::vector<FrameRecord> split(const std::vector<Record>& records) {
        std::vector<FrameRecord> frames;
        bool open = false;
        for (const Record& record : records) {
            if (record.tag.frame_start || !open) {
                frames.emplace_back();
                frames.back().first_cycle = record.cycle;
                open = true;
            }
            frames.back().entries.push_back(record);
            frames.back().last_cycle = record.cycle;
            if (record.tag.frame_end)
                open = false;
        }
        return frames;
    }

    static bool black_tail(const std::vector<uint32_t>& got, const std::vector<uint32_t>& want) {
        const uint32_t black = 0x10801080;
        size_t i = 0;
        while (i < got.size() && i < want.size() && got[i] == want[i])
            ++i;
        for (; i < got.size(); ++i)
            if (got[i] != black)
                return false;
        return got.size() == want.size();
    }

    bool same_entry(const Record& got, const Record& want, bool allow_black_tail) {
        if (!same_tag(got.tag, want.tag, want.first_after_reset))
            return false;
        if (want.unpredictable) {
            ++lines_unpredictable;
            return got.words.size() == want.words.size();
        }
        if (got.words == want.words)
            return true;
        return allow_black_tail && black_tail(got.words, want.words);
    }

    std::string exact(const FrameRecord& got, const FrameRecord& want) {
        if (got.entries.size() != want.entries.size())
            return "frame " + std::to_string(want.entries[0].tag.frame_number) + " has " +
                   std::to_string(got.entries.size()) + " entries, model " + std::to_string(want.entries.size());
        for (size_t i = 0; i < got.entries.size(); ++i) {
            const Record& g = got.entries[i];
            const Record& w = want.entries[i];
            if (!same_tag(g.tag, w.tag, w.first_after_reset))
                return "entry " + std::to_string(i) + " tag " + tag_text(g.tag) + ", model " + tag_text(w.tag);
            if (!same_entry(g, w, false)) {
                size_t word = 0;
                while (word < g.words.size() && word < w.words.size() && g.words[word] == w.words[word])
                    ++word;
                char text[160];
                std::snprintf(text, sizeof text, "entry %zu (%s) word %zu is %08x, model %08x", i,
                              tag_text(w.tag).c_str(), word, word < g.words.size() ? g.words[word] : 0,
                              word < w.words.size() ? w.words[word] : 0);
                return text;
            }
        }
        return "";
    }

    // Received entries are an ordered subset of the model frame, and the frame
    // may end with a bare frame end of reason 0x04 or have no end at all.
    std::string cut(const FrameRecord& got, const FrameRecord& want) {
        size_t w = 0;
        for (size_t i = 0; i < got.entries.size(); ++i) {
            const Record& g = got.entries[i];
            if (!g.tag.has_line && g.tag.frame_end && g.tag.flag_end && g.tag.reason == kReset &&
                i + 1 == got.entries.size())
                return g.tag.frame_number == want.entries[0].tag.frame_number ? "" : "reset frame end number";
            while (w < want.entries.size() && !same_entry(g, want.entries[w], true))
                ++w;
            if (w == want.entries.size())
                return "cut frame entry " + std::to_string(i) + " (" + tag_text(g.tag) + ") not in the model frame";
            ++w;
        }
        return "";
    }

    bool number_matches(const FrameRecord& got, const FrameRecord& want) {
        return got.entries[0].tag.frame_number == want.entries[0].tag.frame_number &&
               got.entries[0].tag.frame_start == want.entries[0].tag.frame_start;
    }

    // Model frames that start after `horizon` may still be in flight.
    void run(const std::vector<FrameRecord>& got, const std::vector<FrameRecord>& want, uint64_t horizon) {
        size_t j = 0;
        for (size_t i = 0; i < want.size(); ++i) {
            const FrameRecord& w = want[i];
            if (j < got.size() && number_matches(got[j], w)) {
                FrameRecord trimmed = w;
                bool in_flight = j + 1 == got.size() && !got[j].entries.back().tag.frame_end &&
                                 got[j].entries.size() < w.entries.size();
                if (in_flight)
                    trimmed.entries.resize(got[j].entries.size());
                std::string error = exact(got[j], trimmed);
                if (!error.empty() && w.cut_allowed) {
                    error = cut(got[j], w);
                    if (error.empty())
                        ++frames_cut;
                } else if (error.empty()) {
                    ++frames_matched;
                }
                if (!error.empty())
                    errors.push_back(error);
                ++j;
            } else if (w.optional || w.cut_allowed || w.first_cycle >= horizon) {
                ++frames_skipped;
            } else {
                errors.push_back("model frame " + std::to_string(w.entries[0].tag.frame_number) + " (" +
                                 tag_text(w.entries[0].tag) + ") missing, next received " +
                                 (j < got.size() ? tag_text(got[j].entries[0].tag) : std::string("none")));
            }
        }
        for (; j < got.size(); ++j)
            errors.push_back("received frame " + tag_text(got[j].entries[0].tag) + " not in the model");
    }
};

// Every frame start is closed by one frame end before the next frame start.
int pairing_errors(const std::vector<Record>& records, const std::vector<std::pair<uint64_t, uint64_t>>& excused) {
    int errors = 0;
    bool open = false;
    for (const Record& record : records) {
        bool excuse = false;
        for (auto& window : excused)
            excuse |= record.cycle >= window.first && record.cycle <= window.second;
        if (record.tag.frame_start) {
            if (open && !excuse)
                ++errors;
            open = true;
        } else if (!open && !excuse) {
            ++errors;
        }
        if (record.tag.frame_end)
            open = false;
    }
    return errors;
}

struct Options {
    std::string scenario = "lock";
    std::string result;
    bool negative = false;
};

class Bench {
  public:
    explicit Bench(const Options& options) : options_(options), results_(options.result) {
        context_.reset(new VerilatedContext);
        context_->randReset(0);
        top_.reset(new Vunit_output_top(context_.get()));
        model_.reset(new FrameTimer(kActive));
        deinterlacer_.reset(new Deinterlacer(kActive));
        store_.assign(4 * kActive * 320, 0);
        top_->cfg_valid = 1;
        top_->cfg_ch_enable = 1;
        top_->rst_dec = 1;
        top_->rst_byte = 1;
        top_->line_kind = 3;
    }

    // camera state
    bool present = false;
    double ppm = 0;
    long camera_line = 0;        // line since the camera's first top field
    long swap_from_field = -1;   // real re-phase: every field from here has the other parity
    std::vector<long> glitch_fields;
    int late_sample_position = -1;  // camera field position whose line ends one sample late
    int period_override = 0;
    bool store_ready = true;
    std::vector<long> noise_bursts;  // camera lines that begin three broad lines of noise
    std::vector<long> missing_vs_fields;  // camera fields whose broad lines come as blank lines
    bool camera_stopped = false;     // no line ticks and no pixels while set
    bool line_lock_off = false;      // ticks with syncs but line_locked low, as beyond the lock range
    double phase_shift = 0;          // cycles by which the next camera tick comes late, once
    uint64_t read_latency = 200;     // dec cycles from a read grant to its first word

    // channel settings seen by both the RTL and the model
    ChannelSettings settings;
    bool embedded_enable = true;

    // Decoder status, gain and clamp at the timer's inputs, stepped half a line after every tick
    bool decoder_steps = false;

    // Gain driven on every dec cycle from the timestamp of that cycle, so a
    // payload shows whether its gain and timestamp come from one cycle
    bool gain_from_timestamp = false;
    static uint16_t gain_of(uint32_t timestamp) { return uint16_t(timestamp * 0x9E37u + 0x5A5Au); }
    bool status_signal = false, status_line_lock = false, status_carrier = false;
    uint16_t gain = 0x8000, clamp = 896;

    // called on a tick before the RTL and the model see it
    std::function<void()> before_tick;

    // camera tick on the next dec cycle, whatever the line phase
    void force_tick() { force_tick_ = true; }

    int frame_start_ahead() const { return model_->frame_slot() - model_->frame_position(); }

    // reference payloads of every frame start, the stamp counter and the timestamp
    std::vector<Snapshot> snapshots;
    uint32_t fields_from_vs = 0;
    int stamp_cycle = 0, stamp_line = 0;
    uint32_t timestamp = 0;
    double cycles_to_tick() const { return line_length_ * (1.0 + ppm * 1e-6) - line_phase_; }
    int consumer_words_left() const { return consumer_ == Consumer::words ? words_left_ : -1; }
    bool consumer_embedded() const { return tag_embedded(current_.raw_tag); }

    FrameTimer& model() { return *model_; }
    ks::ResultFile& results() { return results_; }
    uint64_t ticks() const { return tick_count_; }
    uint64_t dec_cycle() const { return dec_cycles_; }
    uint64_t byte_cycle() const { return byte_cycles_; }

    // Run until the given number of camera line periods has passed
    void run_lines(double lines) {
        uint64_t end = dec_cycles_ + uint64_t(lines * kLinePeriod);
        while (dec_cycles_ < end)
            step();
    }

    void run_until(const std::function<bool()>& done, double limit_lines) {
        uint64_t end = dec_cycles_ + uint64_t(limit_lines * kLinePeriod);
        while (dec_cycles_ < end && !done())
            step();
    }

    void release_resets() {
        dec_reset_pending_ = 1;
        byte_reset_pending_ = 1;
    }

    // Reset one domain for the given number of its cycles; the other keeps running.
    void reset_dec(int cycles, bool tick_first_cycle) {
        top_->rst_dec = 1;
        dec_reset_cycles_ = cycles;
        tick_after_reset_ = tick_first_cycle;
        reset_windows_.push_back({dec_cycles_, 0});
        dec_reset_windows_.push_back(dec_cycles_);
        std::printf("%s: dec reset at tick %llu\n", options_.scenario.c_str(), (unsigned long long)tick_count_);
    }

    void reset_byte(int cycles, bool access_first_cycle) {
        byte_reset_cycles_ = cycles;
        access_after_reset_ = access_first_cycle;
        top_->rst_byte = 1;
        reset_windows_.push_back({dec_cycles_, 0});
        byte_reset_window_start_.push_back(byte_cycles_);
        std::printf("%s: byte reset at tick %llu\n", options_.scenario.c_str(), (unsigned long long)tick_count_);
    }

    // Results
    void finish();

    std::vector<Record> expected;
    std::vector<Record> received;
    std::vector<std::pair<uint64_t, Tag>> written_starts;  // tick, tag at the line SRAM write port
    uint64_t relocks_rtl = 0, relocks_model = 0, flagged_rtl = 0, flagged_model = 0;
    uint64_t overruns = 0, underruns = 0, line_lates = 0;
    int write_errors = 0;
    uint64_t writes_checked = 0;
    bool planted_write_rejected = false;
    int consumer_stall = 0;
    int word_valid_gaps = 0;
    int first_cycle_entry_valid = -1;
    bool first_entry_after_byte_reset_checked = false;
    bool first_entry_after_byte_reset_ok = false;
    std::vector<std::pair<uint64_t, uint64_t>> reset_windows_;  // dec cycles
    std::vector<uint64_t> dec_reset_windows_;
    std::vector<uint64_t> byte_reset_window_start_;
    std::vector<uint64_t> optional_after_;  // dec cycle of a dec reset release
    std::vector<long> live_start_ticks;
    std::vector<long> cut_end_ticks;
    std::vector<long> rephase_end_ticks;

    // field store traffic by camera field
    struct FieldWrite {
        uint64_t tick;
        long field;
        int row, buffer, line;
    };
    struct ReadRequest {
        uint64_t tick;
        int buffer, line, half;
        long held;  // camera field last written to that buffer line
        long field;
        int position;
    };
    std::vector<FieldWrite> field_writes;
    std::vector<ReadRequest> read_requests;
    std::map<uint16_t, long> frame_fields;  // frame number to the camera field of its frame start
    struct FrameStart {
        uint64_t tick;
        Tag tag;
        long field;
        int position;
    };
    std::vector<FrameStart> frame_starts;  // at the line SRAM write port, with the camera's position
    std::vector<uint64_t> relock_ticks;
    std::vector<std::pair<uint64_t, int>> state_changes;  // tick, new stat_state

    // m by the rule of Field writes after every tick, and at the start of each camera field
    std::vector<uint16_t> rule_m{65535};
    std::map<long, uint16_t> rule_field_m;

    // line SRAM traffic: entries at the write port, releases and pulses in byte cycles
    struct Written {
        Record record;
        uint64_t start_byte = 0;  // byte cycle count at line_start
        uint64_t push_byte = 0;   // byte cycle count when the tag is pushed, 0 before
    };
    struct Release {
        uint64_t byte;
        Tag tag;
    };
    std::vector<Written> written;
    std::vector<Release> releases;
    std::vector<uint64_t> done_bytes, overrun_bytes, underrun_bytes;
    std::vector<uint64_t> crossing_falls;  // first byte cycle of each crossing_ready low
    std::vector<uint64_t> overrun_cycles;  // dec cycles of the stat_overrun pulses

  private:
    void step();
    void dec_edge();
    void byte_edge();
    void camera_tick_inputs(uint8_t& kind, bool& locked);
    void model_tick(uint8_t kind, bool locked);
    void model_flywheel();
    void model_step(const TickOutput& out, bool store_ready_now);
    void flush_pending();
    void store_side();
    void write_side_observe();
    void byte_consumer();

    Options options_;
    ks::ResultFile results_;
    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vunit_output_top> top_;
    std::unique_ptr<FrameTimer> model_;
    std::unique_ptr<Deinterlacer> deinterlacer_;
    bool model_store_ready_ = false;

    double dec_time_ = kDecPs / 2, byte_time_ = kBytePs / 3;
    uint64_t dec_cycles_ = 0, byte_cycles_ = 0;
    int dec_reset_pending_ = 0, byte_reset_pending_ = 0;
    int dec_reset_cycles_ = 0, byte_reset_cycles_ = 0;
    bool tick_after_reset_ = false, access_after_reset_ = false;
    bool dec_running_ = false, byte_running_ = false;
    bool crossing_was_ready_ = false;

    // camera timing
    double line_phase_ = 0;
    int cycle_in_line_ = 0;
    int line_length_ = kLinePeriod;
    bool force_tick_ = false;
    long field_of_line_ = 0;
    int row_of_line_ = -1;
    int pixel_ = 1280;
    int pixel_wait_ = 0;
    uint64_t tick_count_ = 0;
    uint64_t ticks_since_reset_ = 0;
    bool ready_since_tick_ = true;
    std::vector<long> store_fields_ = std::vector<long>(4 * kActive, -1);
    bool release_seen_ = false;
    int release_wait_ = 0;
    bool decoder_stepped_ = false;
    uint32_t decoder_epoch_ = 0;
    int rule_unlocked_ = 8, rule_no_sync_ = 8, rule_broad_run_ = 0;
    bool rule_phase_valid_ = false;
    uint16_t rule_m_ = 65535;

    // model write capture
    bool model_write_ = false;
    int model_buffer_ = 0, model_line_ = 0;
    std::vector<uint8_t> line_y_, line_c_;
    std::deque<Record> pending_;

    // RTL field writes against the model's
    struct WriteCheck {
        int buffer, line;
        long field;
        int row;
        bool present;
    };
    std::deque<WriteCheck> write_expect_;
    bool rtl_writing_ = false;
    int rtl_buffer_ = 0, rtl_line_ = 0, rtl_words_ = 0;
    WriteCheck rtl_check_{};

    // field store stand-in
    std::vector<uint64_t> store_;
    struct Request {
        int buffer, line, half;
        uint64_t ready_cycle;
    };
    std::deque<Request> requests_;
    std::deque<uint64_t> read_words_;
    int request_words_left_ = 0;

    // byte-side consumer
    enum class Consumer { idle, lead, words, trail };
    Consumer consumer_ = Consumer::idle;
    int consumer_wait_ = 0;
    int words_left_ = 0;
    int ignore_valid_ = 0;
    Record current_;
    bool done_pulse_ = false;
};

void Bench::step() {
    if (dec_time_ <= byte_time_) {
        context_->time(uint64_t(dec_time_));
        dec_edge();
        dec_time_ += kDecPs;
    } else {
        context_->time(uint64_t(byte_time_));
        byte_edge();
        byte_time_ += kBytePs;
    }
}

void Bench::camera_tick_inputs(uint8_t& kind, bool& locked) {
    long field = camera_line / kField;
    int position = int(camera_line % kField);
    long marked_field = position >= kActive + 10 ? field + 1 : field;
    bool top = marked_field % 2 == 0;
    if (swap_from_field >= 0 && marked_field >= swap_from_field)
        top = !top;
    for (long g : glitch_fields)
        if (g == marked_field)
            top = !top;
    bool noise = false;
    for (long burst : noise_bursts)
        noise |= camera_line >= burst && camera_line < burst + 3;
    if (!present) {
        kind = 3;
        locked = false;
    } else if (noise) {
        kind = top ? 2 : 1;
        locked = true;
    } else {
        bool missing = std::find(missing_vs_fields.begin(), missing_vs_fields.end(), marked_field) !=
                       missing_vs_fields.end();
        kind = position >= kActive + 10 && !missing ? (top ? 1 : 2) : 0;
        locked = !line_lock_off;
    }
    field_of_line_ = field;
    row_of_line_ = position >= 10 && position < 10 + kActive ? position - 10 : -1;
}

// Flywheel steps of the model that no camera tick from this cycle on can replace
void Bench::model_flywheel() {
    ChannelSettings now = settings;
    now.embedded_enable = embedded_enable;
    for (const TickOutput& out : model_->flywheel(dec_cycles_, now))
        model_step(out, false);
    flush_pending();
}

void Bench::model_tick(uint8_t kind, bool locked) {
    TickInput input;
    input.kind = kind;
    input.locked = locked;
    input.store_ready = ready_since_tick_;
    input.settings = settings;
    input.settings.embedded_enable = embedded_enable;
    input.sample = dec_cycles_;
    model_flywheel();

    // a line being built when the store drops may end in black words
    if (!input.store_ready)
        for (auto& record : pending_)
            if (record.tag.has_line && record.tick + 3 > tick_count_)
                record.unpredictable = true;

    // follow m by the rule, apart from the model
    bool broad = kind == 1 || kind == 2;
    rule_unlocked_ = locked ? 0 : std::min(rule_unlocked_ + 1, 8);
    rule_no_sync_ = kind == 3 ? std::min(rule_no_sync_ + 1, 8) : 0;
    bool signal = rule_unlocked_ < 8 && rule_no_sync_ < 8;
    if (!signal)
        rule_phase_valid_ = false;
    bool vs_end = signal && !broad && rule_broad_run_ >= 3;
    rule_broad_run_ = broad ? rule_broad_run_ + 1 : 0;
    bool field_start = vs_end || (rule_phase_valid_ && camera_line % kField == 0);
    rule_phase_valid_ |= vs_end;
    if (!input.store_ready)
        rule_m_ = 65535;
    else if (field_start && field_of_line_ % 2 == 0)
        ++rule_m_;
    if (field_start)
        rule_field_m[field_of_line_] = rule_m_;
    rule_m.push_back(rule_m_);

    TickOutput out = model_->tick(input);
    fields_from_vs += vs_end && model_->field_position() == 0;
    model_step(out, input.store_ready);
}

// Snapshots and records of one step of the model, a camera tick or the flywheel
void Bench::model_step(const TickOutput& out, bool store_ready_now) {
    // a flywheel step came this many cycles ago
    uint64_t behind = dec_cycles_ - out.sample;
    bool store_bit = out.flywheel ? model_store_ready_ : store_ready_now;
    if (!out.flywheel)
        model_store_ready_ = store_ready_now;

    // reference snapshot of a frame start, by the interface chapter
    for (const Command& command : out.commands) {
        if (!command.tag.frame_start)
            continue;
        Snapshot snapshot;
        snapshot.tick = tick_count_;
        snapshot.cycle = dec_cycles_ - behind;
        snapshot.number = command.tag.frame_number;
        snapshot.wanted = settings.valid && settings.enable && embedded_enable;
        int state = out.state;
        Payload& bytes = snapshot.bytes;
        bytes[0] = 0x02;
        bytes[1] = uint8_t(status_signal | status_line_lock << 1 | status_carrier << 2 | !model_->top() << 3 |
                           state << 4 | store_bit << 6);
        uint16_t snapshot_gain = gain_from_timestamp ? gain_of(timestamp + 3) : gain;
        bytes[2] = uint8_t(snapshot_gain);
        bytes[3] = uint8_t(snapshot_gain >> 8);
        bytes[4] = uint8_t(clamp);
        bytes[5] = uint8_t(clamp >> 8);
        for (int b = 0; b < 4; ++b)
            bytes[6 + b] = uint8_t(fields_from_vs >> (8 * b));
        bytes[10] = uint8_t(command.tag.frame_number);
        bytes[11] = uint8_t(command.tag.frame_number >> 8);
        bytes[12] = command.tag.flag_start ? command.tag.reason : 0;

        // The timer takes the snapshot two cycles after the cycle that sees
        // the tick, and the timestamp driven then is three steps on.
        uint32_t at_snapshot = timestamp + 3 - uint32_t(behind);
        for (int b = 0; b < 4; ++b)
            bytes[16 + b] = uint8_t(at_snapshot >> (8 * b));
        long stamp_at = long(stamp_line) * kLinePeriod + stamp_cycle - long(behind);
        stamp_at = (stamp_at % (1500L * kLinePeriod) + 1500L * kLinePeriod) % (1500L * kLinePeriod);
        int line_at = int(stamp_at / kLinePeriod), cycle_at = int(stamp_at % kLinePeriod);
        snapshot.stamps = {line_at, cycle_at + 3 >= kLinePeriod ? (line_at + 1) % 1500 : line_at};
        snapshot.pattern = settings.pattern_enable;
        snapshot.first_after_reset = ticks_since_reset_ == 0;
        // The channel model adds the timestamp to the timer's snapshot, so
        // the bench gives it the count of the snapshot cycle.
        DecoderSnapshot decoder{status_signal, status_line_lock, status_carrier, snapshot_gain, clamp};
        TimerSnapshot timer = command.snapshot;
        timer.timestamp = at_snapshot;
        std::vector<uint8_t> model_bytes = embedded_payload(decoder, timer, command.tag);
        for (size_t b = 0; b < model_bytes.size() && b < kPayloadBytes; ++b)
            snapshot.model_bytes[b] = model_bytes[b];
        snapshots.push_back(snapshot);
    }
    if (!out.flywheel) {
        model_write_ = out.write;
        model_buffer_ = out.write_buffer;
        model_line_ = out.write_line;
        if (out.write)
            write_expect_.push_back({out.write_buffer, out.write_line, field_of_line_, row_of_line_, present});
    }
    relocks_model += out.relock;
    flagged_model += out.flagged;
    for (const Command& command : out.commands) {
        Record record;
        record.tag = command.tag;
        std::vector<uint8_t> bytes = deinterlacer_->build(command);
        for (size_t i = 0; i + 3 < bytes.size(); i += 4)
            record.words.push_back(pack_word(&bytes[i]));
        record.cycle = dec_cycles_ - behind;
        record.tick = tick_count_;
        record.first_after_reset = ticks_since_reset_ == 0;
        if (command.op == Op::bare_end && command.tag.reason == kCut)
            (model_->frame_position() == 0 ? cut_end_ticks : rephase_end_ticks).push_back(long(tick_count_));
        if (command.tag.frame_start && !command.tag.flag_start && command.op != Op::pattern)
            live_start_ticks.push_back(long(tick_count_));
        pending_.push_back(record);
    }
    flush_pending();
}

// Records leave three ticks later, or three line periods later while the camera is stopped
void Bench::flush_pending() {
    while (!pending_.empty() && (pending_.front().tick + 3 <= tick_count_ ||
                                 pending_.front().cycle + 3 * kLinePeriod <= dec_cycles_)) {
        expected.push_back(pending_.front());
        pending_.pop_front();
    }
}

void Bench::dec_edge() {
    top_->clk_dec = 0;
    top_->eval();
    top_->clk_dec = 1;
    top_->eval();
    ++dec_cycles_;

    // reset sequencing
    if (dec_reset_cycles_ > 0) {
        if (--dec_reset_cycles_ == 0) {
            top_->rst_dec = 0;
            dec_running_ = false;
            dec_reset_pending_ = -1;
        }
    } else if (dec_reset_pending_ > 0) {
        if (++dec_reset_pending_ > 20) {
            top_->rst_dec = 0;
            dec_reset_pending_ = -1;
        }
    }

    bool in_reset = top_->rst_dec;
    bool just_released = !in_reset && !dec_running_;
    if (just_released) {
        dec_running_ = true;
        for (auto& window : reset_windows_)
            if (window.second == 0)
                window.second = dec_cycles_ + 4 * kLinePeriod;
        if (!dec_reset_windows_.empty() && tick_count_ > 0) {
            // the timer restarts; entries still pending belong to the old run
            while (!pending_.empty()) {
                expected.push_back(pending_.front());
                pending_.pop_front();
            }
            optional_after_.push_back(dec_cycles_);
            model_.reset(new FrameTimer(kActive));
            fields_from_vs = 0;
            ticks_since_reset_ = 0;
            write_expect_.clear();
            rtl_writing_ = false;
            requests_.clear();
            read_words_.clear();
            request_words_left_ = 0;
        }
        ready_since_tick_ = store_ready;
        stamp_cycle = 0;
        stamp_line = 0;
        timestamp = 0;
        if (tick_after_reset_) {
            force_tick_ = true;
            tick_after_reset_ = false;
        }
    }

    // field store side, acting on the cycle just ended
    if (dec_running_) {
        write_side_observe();
        store_side();
    }

    // camera line timing
    top_->line_tick = 0;
    top_->pix_valid = 0;
    if (cycle_in_line_ == 0)
        line_length_ = period_override ? period_override : kLinePeriod;
    bool tick = false;
    if (camera_stopped) {
        // hold the line phase, and let the pixels of the last line run out
    } else if (force_tick_) {
        force_tick_ = false;
        tick = true;
        line_phase_ = 0;
    } else {
        line_phase_ += 1.0 - phase_shift;
        phase_shift = 0;
        double length = line_length_ * (1.0 + ppm * 1e-6);
        if (late_sample_position >= 0 && int(camera_line % kField) == late_sample_position)
            length += 1.0;
        if (line_phase_ >= length) {
            line_phase_ -= length;
            tick = true;
        }
    }
    ready_since_tick_ = ready_since_tick_ && store_ready;
    top_->store_ready = store_ready && !in_reset;
    if (dec_running_ && !tick)
        model_flywheel();
    if (tick) {
        ++camera_line;
        uint8_t kind;
        bool locked;
        camera_tick_inputs(kind, locked);
        if (dec_running_) {
            if (before_tick)
                before_tick();
            top_->line_tick = 1;
            top_->line_kind = kind;
            top_->line_locked = locked;
            model_tick(kind, locked);
            ++tick_count_;
            ++ticks_since_reset_;
            ready_since_tick_ = store_ready;
        }
        line_y_.assign(1280, 0);
        line_c_.assign(1280, 0);
        for (int x = 0; x < 1280; ++x) {
            line_y_[x] = present ? camera_y(field_of_line_, row_of_line_ < 0 ? 0 : row_of_line_, x) : 16;
            line_c_[x] = present ? camera_c(field_of_line_, row_of_line_ < 0 ? 0 : row_of_line_, x) : 128;
        }
        if (model_write_) {
            deinterlacer_->write_line(model_buffer_, model_line_, line_y_.data(), line_c_.data());
            model_write_ = false;
        }
        pixel_ = 0;
        pixel_wait_ = 6;
    } else if (pixel_ < 1280) {
        if (pixel_wait_ > 0) {
            --pixel_wait_;
        } else {
            top_->pix_valid = 1;
            top_->pix_y = line_y_[pixel_];
            top_->pix_c = line_c_[pixel_];
            ++pixel_;
            pixel_wait_ = pixel_ % 64 == 0 ? 2 : 1;
        }
    }
    top_->cfg_valid = settings.valid;
    top_->cfg_ch_enable = settings.enable;
    top_->cfg_pattern_enable = settings.pattern_enable;
    top_->cfg_pattern_kind = settings.pattern_kind;
    top_->cfg_embedded_enable = embedded_enable;

    // step the decoder values half a line after a tick
    if (tick) {
        decoder_stepped_ = false;
    } else if (decoder_steps && !decoder_stepped_ && line_phase_ >= kLinePeriod / 2) {
        decoder_stepped_ = true;
        ++decoder_epoch_;
        uint32_t mix = decoder_epoch_ * 0x9E3779B1u;
        status_signal = (mix >> 7) & 1;
        status_line_lock = (mix >> 13) & 1;
        status_carrier = (mix >> 21) & 1;
        gain = uint16_t(0x4000 + (mix >> 9) % 0x8000);
        clamp = uint16_t((mix >> 17) & 0xFFF);
    }
    top_->status_signal = status_signal;
    top_->status_line_lock = status_line_lock;
    top_->status_carrier = status_carrier;
    top_->gain = gain;
    top_->clamp = clamp;

    // line-period counter common to the channels, from the first cycle out of reset
    if (dec_running_ && !just_released) {
        ++timestamp;
        if (++stamp_cycle == kLinePeriod) {
            stamp_cycle = 0;
            stamp_line = (stamp_line + 1) % 1500;
        }
    }
    top_->stamp = uint16_t(stamp_line);
    top_->timestamp = timestamp;
    if (gain_from_timestamp) {
        gain = gain_of(timestamp);
        top_->gain = gain;
    }
    top_->eval();

    // dec-side status
    if (dec_running_) {
        relocks_rtl += top_->stat_relock;
        if (top_->stat_relock)
            relock_ticks.push_back(tick_count_);
        if (state_changes.empty() || state_changes.back().second != top_->stat_state)
            state_changes.push_back({tick_count_, int(top_->stat_state)});
        flagged_rtl += top_->stat_flagged;
        overruns += top_->stat_overrun;
        line_lates += top_->line_late && top_->line_start == 0 ? 0 : 0;
        if (top_->line_start) {
            Tag tag = Tag::unpack(uint32_t(uint64_t(top_->line_tag) & kTagLow));
            written_starts.push_back({tick_count_, tag});
            Written entry;
            entry.record.tag = tag;
            entry.record.cycle = dec_cycles_;
            entry.record.tick = tick_count_;
            entry.start_byte = byte_cycles_;
            if (!tag.has_line)
                entry.push_byte = byte_cycles_;
            written.push_back(entry);
            if (tag.frame_start) {
                frame_fields[tag.frame_number] = field_of_line_;
                frame_starts.push_back({tick_count_, tag, field_of_line_, int(camera_line % kField)});
            }
        }
        if (top_->line_valid && !written.empty()) {
            Written& entry = written.back();
            entry.record.words.push_back(top_->line_data);
            if (entry.record.words.size() == 640)
                entry.push_byte = byte_cycles_;
        }
        if (top_->stat_overrun) {
            overrun_bytes.push_back(byte_cycles_);
            overrun_cycles.push_back(dec_cycles_);
        }
    }
    top_->clk_dec = 0;
    top_->eval();
}

// Field writes of the RTL against the model's, word by word
void Bench::write_side_observe() {
    if (top_->wr_start) {
        if (rtl_writing_ && rtl_words_ != 320)
            ++write_errors;
        rtl_writing_ = true;
        rtl_buffer_ = top_->wr_buffer;
        rtl_line_ = top_->wr_line;
        rtl_words_ = 0;
        field_writes.push_back({tick_count_, field_of_line_, row_of_line_, rtl_buffer_, rtl_line_});
        if (rtl_line_ < kActive)
            store_fields_[rtl_buffer_ * kActive + rtl_line_] = field_of_line_;
        if (write_expect_.empty()) {
            ++write_errors;
            rtl_check_ = {-1, -1, 0, -1, false};
        } else {
            rtl_check_ = write_expect_.front();
            write_expect_.pop_front();
            if (rtl_check_.buffer != rtl_buffer_ || rtl_check_.line != rtl_line_)
                ++write_errors;
        }
    }
    if (top_->wr_valid) {
        if (!rtl_writing_ || rtl_words_ >= 320) {
            ++write_errors;
        } else {
            uint64_t word = 0;
            const uint64_t* data = reinterpret_cast<const uint64_t*>(&top_->wr_data);
            word = data[0];
            int x = rtl_words_ * 4;
            uint64_t want = 0;
            for (int p = 0; p < 4; ++p) {
                int row = rtl_check_.row < 0 ? 0 : rtl_check_.row;
                uint8_t c = rtl_check_.present ? camera_c(rtl_check_.field, row, x + p) : 128;
                uint8_t y = rtl_check_.present ? camera_y(rtl_check_.field, row, x + p) : 16;
                want |= uint64_t(c) << (16 * p) | uint64_t(y) << (16 * p + 8);
            }
            if (word != want)
                ++write_errors;
            if (writes_checked == 1000)
                planted_write_rejected = word != (want ^ 0x100);
            ++writes_checked;
            store_[(rtl_buffer_ * kActive + rtl_line_) * 320 + rtl_words_] = word;
            ++rtl_words_;
        }
    }
}

// Field store stand-in: a fixed latency, then one word a cycle while rd_ready
void Bench::store_side() {
    // words taken at the edge just passed
    if (top_->rd_valid && top_->rd_ready && !read_words_.empty())
        read_words_.pop_front();

    // Empty the read path while the store is down. The field store resets its
    // request and read data crossings whenever store_ready is low, and the
    // de-interlacer counts no word of an earlier request after the fall.
    if (!store_ready) {
        requests_.clear();
        read_words_.clear();
    }

    if (top_->rd_req_valid && top_->rd_req_ready) {
        requests_.push_back({top_->rd_req_buffer, top_->rd_req_line, top_->rd_req_half, dec_cycles_ + read_latency});
        long held = top_->rd_req_line < kActive ? store_fields_[top_->rd_req_buffer * kActive + top_->rd_req_line] : -1;
        read_requests.push_back({tick_count_, top_->rd_req_buffer, top_->rd_req_line, top_->rd_req_half, held,
                                 field_of_line_, int(camera_line % kField)});
    }
    while (!requests_.empty() && requests_.front().ready_cycle <= dec_cycles_ && read_words_.size() < 480) {
        const Request& request = requests_.front();
        for (int w = 0; w < 160; ++w)
            read_words_.push_back(store_[(request.buffer * kActive + request.line) * 320 + request.half * 160 + w]);
        requests_.pop_front();
    }
    top_->rd_req_ready = store_ready && requests_.size() < 16;
    top_->rd_valid = !read_words_.empty();
    uint64_t word = read_words_.empty() ? 0 : read_words_.front();
    uint64_t* data = reinterpret_cast<uint64_t*>(&top_->rd_data);
    data[0] = word;
}

void Bench::byte_edge() {
    top_->clk_byte = 0;
    top_->eval();
    top_->clk_byte = 1;
    top_->eval();
    ++byte_cycles_;

    if (byte_reset_cycles_ > 0) {
        if (--byte_reset_cycles_ == 0) {
            top_->rst_byte = 0;
            byte_running_ = false;
        }
    } else if (byte_reset_pending_ > 0 && dec_reset_pending_ < 0) {
        if (++byte_reset_pending_ > 10) {
            top_->rst_byte = 0;
            byte_reset_pending_ = -1;
        }
    }

    if (crossing_was_ready_ && !top_->crossing_ready)
        crossing_falls.push_back(byte_cycles_);
    crossing_was_ready_ = top_->crossing_ready;

    if (top_->rst_byte) {
        consumer_ = Consumer::idle;
        top_->word_ready = 0;
        top_->entry_done = 0;
        top_->eval();
    } else {
        bool first = !byte_running_;
        byte_running_ = true;
        if (first && access_after_reset_) {
            // the scheduler looks at the head entry in the first cycle out of reset
            first_cycle_entry_valid = top_->entry_valid;
            ignore_valid_ = 0;
        }
        byte_consumer();
        underruns += top_->stat_underrun;
        if (top_->stat_underrun)
            underrun_bytes.push_back(byte_cycles_);
        // The head shown in the cycle after entry_done can still be the popped
        // entry, so a release is taken from the second cycle on, as the scheduler does.
        if (release_wait_ > 0)
            --release_wait_;
        if (top_->entry_done) {
            done_bytes.push_back(byte_cycles_);
            release_seen_ = false;
            release_wait_ = 2;
        } else if (top_->entry_valid && !release_seen_ && release_wait_ == 0) {
            release_seen_ = true;
            releases.push_back({byte_cycles_, Tag::unpack(uint32_t(uint64_t(top_->entry_tag) & kTagLow))});
        }
    }
    top_->clk_byte = 0;
    top_->eval();
}

// Port scheduler stand-in: HS entry, one word a cycle through a line, then entry_done
void Bench::byte_consumer() {
    top_->entry_done = 0;
    top_->word_ready = 0;
    if (ignore_valid_ > 0)
        --ignore_valid_;
    switch (consumer_) {
    case Consumer::idle:
        top_->eval();
        if (consumer_stall > 0) {
            --consumer_stall;
            break;
        }
        if (top_->entry_valid && ignore_valid_ == 0) {
            current_ = Record();
            current_.raw_tag = top_->entry_tag;
            current_.tag = Tag::unpack(uint32_t(current_.raw_tag & kTagLow));
            current_.cycle = dec_cycles_;
            current_.taken_byte = byte_cycles_;
            if (access_after_reset_ && !first_entry_after_byte_reset_checked) {
                first_entry_after_byte_reset_checked = true;
                first_entry_after_byte_reset_ok = current_.tag.has_line && current_.tag.frame_start;
                access_after_reset_ = false;
            }
            consumer_ = Consumer::lead;
            consumer_wait_ = current_.tag.has_line ? 22 : 40;
        }
        break;
    case Consumer::lead:
        if (--consumer_wait_ <= 0) {
            if (current_.tag.has_line) {
                consumer_ = Consumer::words;
                words_left_ = tag_embedded(current_.raw_tag) ? 640 + kSnapshotWords : 640;
            } else {
                consumer_ = Consumer::trail;
                consumer_wait_ = 1;
            }
        }
        break;
    case Consumer::words:
        top_->word_ready = 1;
        top_->eval();
        if (!top_->word_valid)
            ++word_valid_gaps;
        if (current_.embedded.empty() && current_.words.empty())
            current_.first_word_byte = byte_cycles_;
        if (tag_embedded(current_.raw_tag) && current_.embedded.size() < kSnapshotWords)
            current_.embedded.push_back(top_->word_data);
        else
            current_.words.push_back(top_->word_data);
        if (--words_left_ == 0) {
            consumer_ = Consumer::trail;
            consumer_wait_ = 18;
        }
        break;
    case Consumer::trail:
        if (--consumer_wait_ <= 0) {
            top_->entry_done = 1;
            current_.done_byte = byte_cycles_;
            received.push_back(current_);
            consumer_ = Consumer::idle;
            ignore_valid_ = 2;
        }
        break;
    }
    top_->eval();
}

void Bench::finish() {
    while (!pending_.empty()) {
        expected.push_back(pending_.front());
        pending_.pop_front();
    }
}

// ---------------------------------------------------------------------------
// Checks shared by the scenarios

std::vector<FrameRecord> mark_frames(Bench& bench, const std::vector<Record>& records) {
    std::vector<FrameRecord> frames = Comparison::split(records);
    for (FrameRecord& frame : frames) {
        for (auto& window : bench.reset_windows_) {
            uint64_t end = window.second ? window.second : UINT64_MAX;
            uint64_t margin = 4 * kLinePeriod;
            if (frame.first_cycle <= end && frame.last_cycle + margin >= window.first)
                frame.cut_allowed = true;
            if (!frame.entries.back().tag.frame_end && frame.last_cycle + margin >= window.first)
                frame.cut_allowed = true;
        }
        // the first frame after a dec reset may find the crossing not yet released
        for (uint64_t release : bench.optional_after_)
            if (frame.first_cycle >= release && frame.first_cycle < release + uint64_t(kSlot + 2) * kLinePeriod)
                frame.optional = true;
    }
    return frames;
}

void compare_entries(Bench& bench, const std::string& name) {
    std::vector<FrameRecord> want = mark_frames(bench, bench.expected);
    std::vector<FrameRecord> got = Comparison::split(bench.received);
    Comparison comparison;
    uint64_t horizon = bench.dec_cycle() > uint64_t(2 * kSlot) * kLinePeriod
                           ? bench.dec_cycle() - uint64_t(2 * kSlot) * kLinePeriod
                           : 0;
    comparison.run(got, want, horizon);
    char note[256];
    std::snprintf(note, sizeof note, "%d frames equal entry by entry, %d cut at a reset, %d skipped, %zu entries%s%s",
                  comparison.frames_matched, comparison.frames_cut, comparison.frames_skipped, bench.received.size(),
                  comparison.errors.empty() ? "" : ", first error: ",
                  comparison.errors.empty() ? "" : comparison.errors[0].c_str());
    bench.results().check(name + "-entries", comparison.errors.empty() && comparison.frames_matched > 0, note);

    // negative: one word of one line changed must be found
    if (!bench.received.empty()) {
        std::vector<Record> corrupt = bench.received;
        for (Record& record : corrupt)
            if (record.tag.has_line && !record.words.empty()) {
                record.words[record.words.size() / 2] ^= 0x00000100;
                break;
            }
        Comparison negative;
        negative.run(Comparison::split(corrupt), want, horizon);
        bench.results().check(name + "-entries-negative", !negative.errors.empty(),
                              negative.errors.empty() ? "a changed word was not found"
                                                      : "a changed word is rejected: " + negative.errors[0]);
    }
}

void check_pairing(Bench& bench, const std::string& name, bool excuse_resets) {
    std::vector<std::pair<uint64_t, uint64_t>> excused;
    if (excuse_resets)
        for (auto& window : bench.reset_windows_)
            excused.push_back({window.first, window.second ? window.second : UINT64_MAX});
    int errors = pairing_errors(bench.received, excused);
    int starts = 0;
    for (auto& record : bench.received)
        starts += record.tag.frame_start;
    bench.results().check(name + "-pairing", errors == 0 && starts > 0,
                          std::to_string(starts) + " frame starts, " + std::to_string(errors) +
                              " frame start without frame end or frame end without start");
    std::vector<Record> bad = bench.received;
    for (size_t i = 0; i < bad.size(); ++i)
        if (bad[i].tag.frame_start && i + 1 < bad.size()) {
            Record extra = bad[i];
            bad.insert(bad.begin() + long(i) + 1, extra);
            break;
        }
    bench.results().check(name + "-pairing-negative", pairing_errors(bad, excused) > 0,
                          "a doubled frame start is reported");
}

void check_writes(Bench& bench, const std::string& name) {
    bench.results().check(name + "-field-writes", bench.write_errors == 0 && bench.writes_checked > 0,
                          std::to_string(bench.writes_checked) + " words against the model's buffer, line and pixels, " +
                              std::to_string(bench.write_errors) + " wrong");
    bench.results().check(name + "-field-writes-negative", bench.planted_write_rejected,
                          "a model word with one bit changed is rejected");
}

void check_counters(Bench& bench, const std::string& name, bool underruns_allowed) {
    bench.results().check(name + "-relocks", bench.relocks_rtl == bench.relocks_model,
                          "stat_relock " + std::to_string(bench.relocks_rtl) + ", model " +
                              std::to_string(bench.relocks_model));
    bench.results().check(name + "-relocks-negative", bench.relocks_rtl != bench.relocks_model + 1,
                          "a model count one higher is rejected");
    bench.results().check(name + "-flagged", bench.flagged_rtl == bench.flagged_model,
                          "stat_flagged " + std::to_string(bench.flagged_rtl) + ", model " +
                              std::to_string(bench.flagged_model));
    bench.results().check(name + "-flagged-negative", bench.flagged_rtl != bench.flagged_model + 1,
                          "a model count one higher is rejected");
    if (!underruns_allowed)
        bench.results().check(name + "-sram", bench.overruns == 0 && bench.underruns == 0 && bench.word_valid_gaps == 0,
                              std::to_string(bench.overruns) + " overruns, " + std::to_string(bench.underruns) +
                                  " underruns, " + std::to_string(bench.word_valid_gaps) +
                                  " words taken without word_valid");
}

// Frame start spacing at the line SRAM write port, in ticks
long largest_start_gap(const std::vector<std::pair<uint64_t, Tag>>& starts, uint64_t from, uint64_t to) {
    long largest = 0;
    long last = -1;
    for (auto& start : starts) {
        if (!start.second.frame_start || start.first < from || start.first > to)
            continue;
        if (last >= 0)
            largest = std::max(largest, long(start.first) - last);
        last = long(start.first);
    }
    return largest;
}

void standard_checks(Bench& bench, const std::string& name, bool excuse_resets = false) {
    bench.finish();
    compare_entries(bench, name);
    check_pairing(bench, name, excuse_resets);
    check_writes(bench, name);
    check_counters(bench, name, false);
}

// ---------------------------------------------------------------------------
// Scenarios

void start(Bench& bench) {
    bench.release_resets();
    bench.run_lines(0.05);
}

// Lock from no signal, then a live run
void scenario_lock(Bench& bench) {
    start(bench);
    bench.run_lines(2 * kSlot + 7);
    long plug = long(bench.ticks());
    bench.present = true;
    bench.camera_line = 3;
    bench.run_lines(8 * kSlot);
    long first_live = bench.live_start_ticks.empty() ? -1 : bench.live_start_ticks.front();
    long fields = first_live < 0 ? -1 : (first_live - plug + kField - 1) / kField;
    bench.results().check("unit_output-lock-time", first_live >= 0 && first_live - plug <= 10 * kField,
                          "first live frame " + std::to_string(first_live - plug) + " ticks (" +
                              std::to_string(fields) + " fields) after the camera appeared, limit ten fields");
    bench.results().check("unit_output-lock-time-negative", !(first_live >= 0 && first_live - plug <= 2 * kField),
                          "the same run is rejected against a limit of two fields");
    standard_checks(bench, "unit_output-lock");
}

// Camera lost in the middle of a live frame
void scenario_lost(Bench& bench) {
    start(bench);
    bench.present = true;
    bench.run_lines(6 * kSlot);
    // lose the camera at output line 5 of a live frame
    bench.run_until([&] { return !bench.live_start_ticks.empty() && long(bench.ticks()) == bench.live_start_ticks.back() + 5; },
                    3 * kSlot);
    bench.present = false;
    bench.run_lines(3 * kSlot);
    standard_checks(bench, "unit_output-lost");

    // the broken frame keeps all its lines and ends with reason bit 0
    auto count = [](const std::vector<Record>& records, int& full_flagged, int& short_frames) {
    int lines = 0;
    bool open = false;
    full_flagged = short_frames = 0;
    for (const Record& record : records) {
        if (record.tag.frame_start) {
            open = true;
            lines = 0;
        }
        if (open && record.tag.has_line)
            ++lines;
        if (open && record.tag.frame_end) {
            if (record.tag.flag_end && record.tag.reason == kNoSignal && lines == kLines)
                ++full_flagged;
            if (lines != kLines)
                ++short_frames;
            open = false;
        }
    }
    };
    int full_flagged = 0, short_frames = 0;
    count(bench.received, full_flagged, short_frames);
    std::vector<Record> bad = bench.received;
    for (Record& record : bad)
        if (record.tag.flag_end && record.tag.reason == kNoSignal)
            record.tag.reason = 0;
    int bad_flagged = 0, bad_short = 0;
    count(bad, bad_flagged, bad_short);
    bench.results().check("unit_output-lost-flag-end-negative", bad_flagged != 1,
                          "the same frame end without reason bit 0 is rejected");
    bench.results().check("unit_output-lost-flag-end", full_flagged == 1 && short_frames == 0,
                          std::to_string(full_flagged) + " frame of " + std::to_string(kLines) +
                              " lines with flag_end reason 0x01, " + std::to_string(short_frames) + " short frames");
}


// Count bare frame ends with reason 0x10 received in each window
std::vector<int> cut_ends(const Bench& bench, const std::vector<uint64_t>& bounds) {
    std::vector<int> counts(bounds.size(), 0);
    for (const Record& record : bench.received) {
        if (record.tag.has_line || !record.tag.flag_end || record.tag.reason != kCut)
            continue;
        for (size_t i = 0; i < bounds.size(); ++i) {
            uint64_t end = i + 1 < bounds.size() ? bounds[i + 1] : UINT64_MAX;
            if (record.cycle >= bounds[i] && record.cycle < end)
                ++counts[i];
        }
    }
    return counts;
}

// Replug at chosen phases of the flywheel. A camera shifted by s ticks against
// the flywheel it left relocks at frame position 45 - s, so these cover a
// relock right after a flagged frame start, inside its lines, just after its
// last line, in the idle slots and just before the next start.
void scenario_relock(Bench& bench) {
    const std::vector<int> targets = {0, 1, 2, 3, 8, 14, 15, 16, 17, 23, 30, 38, 44, 45};
    const int phases = int(targets.size());
    start(bench);
    bench.present = true;
    bench.run_lines(5 * kSlot);
    std::vector<uint64_t> plugs;
    std::vector<long> plug_ticks;
    std::vector<long> relock_ticks;
    std::vector<int> cut_lengths;
    for (int phase = 0; phase < phases; ++phase) {
        bench.present = false;
        bench.run_lines(kSlot + 11 + 5 * phase);
        plugs.push_back(bench.dec_cycle());
        plug_ticks.push_back(long(bench.ticks()));
        size_t lives = bench.live_start_ticks.size();
        int position = -1;
        bench.camera_line += (45 - targets[phase] + kSlot) % kSlot;
        bench.present = true;
        bench.run_until([&] {
            if (bench.live_start_ticks.size() == lives)
                position = bench.model().frame_position();
            return bench.live_start_ticks.size() > lives;
        }, 12 * kField);
        relock_ticks.push_back(bench.live_start_ticks.size() > lives ? bench.live_start_ticks.back() - plug_ticks.back()
                                                                      : 100000);
        cut_lengths.push_back(position);
        bench.run_lines(kSlot + 20);
        std::printf("relock: phase %d, flywheel position %d before the live start\n", phase, position);
    }

    // the camera returns on the tick after B(m) + D, so its first usable tick is a frame later
    bench.present = false;
    bench.run_lines(kSlot + 5);
    bench.run_until([&] { return bench.camera_line % kField == 10 + kDelay && (bench.camera_line / kField) % 2 == 1; },
                    3 * kSlot);
    plugs.push_back(bench.dec_cycle());
    plug_ticks.push_back(long(bench.ticks()));
    size_t lives = bench.live_start_ticks.size();
    bench.present = true;
    bench.run_until([&] { return bench.live_start_ticks.size() > lives; }, 12 * kField);
    relock_ticks.push_back(bench.live_start_ticks.size() > lives ? bench.live_start_ticks.back() - plug_ticks.back()
                                                                  : 100000);
    std::printf("relock: after B(m) + D, live start %ld ticks after the camera returned\n", relock_ticks.back());
    bench.run_lines(kSlot);

    long worst_relock = *std::max_element(relock_ticks.begin(), relock_ticks.end());
    bench.results().check("unit_output-relock-time-negative", worst_relock > 2 * kField,
                          "the same replugs are rejected against a limit of two fields");
    long best_relock = *std::min_element(relock_ticks.begin(), relock_ticks.end());
    bench.results().check("unit_output-relock-time", worst_relock <= 10 * kField,
                          "relock in " + std::to_string(best_relock) + " to " + std::to_string(worst_relock) +
                              " ticks over " + std::to_string(phases + 1) + " replugs, the last one on the tick after B(m) + D, limit " +
                              std::to_string(10 * kField));

    long gap = largest_start_gap(bench.written_starts, 0, UINT64_MAX);
    bench.results().check("unit_output-relock-start-gap", gap <= kSlot,
                          "largest frame start spacing " + std::to_string(gap) + " ticks at the line SRAM, limit " +
                              std::to_string(kSlot));
    std::vector<std::pair<uint64_t, Tag>> thinned;
    bool skipped = false;
    for (auto& start : bench.written_starts) {
        if (start.second.frame_start && !skipped && start.first > uint64_t(3 * kSlot)) {
            skipped = true;
            continue;
        }
        thinned.push_back(start);
    }
    bench.results().check("unit_output-relock-start-gap-negative", largest_start_gap(thinned, 0, UINT64_MAX) > kSlot,
                          "one frame start removed is reported");

    std::vector<int> cuts = cut_ends(bench, plugs);
    int worst_cuts = *std::max_element(cuts.begin(), cuts.end());
    std::string lengths;
    for (int length : cut_lengths)
        lengths += (lengths.empty() ? "" : " ") + std::to_string(length);
    bench.results().check("unit_output-relock-one-cut", worst_cuts <= 1,
                          "at most " + std::to_string(worst_cuts) +
                              " cut frame per relock, flywheel positions at the live start: " + lengths);
    std::vector<int> doubled = cuts;
    doubled[0] += 1;
    bench.results().check("unit_output-relock-one-cut-negative",
                          *std::max_element(doubled.begin(), doubled.end()) > 1 || cuts[0] == 0,
                          "a second cut frame in one relock is reported");

    // the cut frame is the only short one
    auto short_frames_in = [](const std::vector<Record>& records) {
        int lines = 0, short_frames = 0;
        bool open = false;
        for (const Record& record : records) {
            if (record.tag.frame_start) {
                open = true;
                lines = 0;
            }
            lines += open && record.tag.has_line;
            if (open && record.tag.frame_end) {
                bool cut = !record.tag.has_line && record.tag.reason == kCut;
                short_frames += lines != kLines && !cut;
                open = false;
            }
        }
        return short_frames;
    };
    int short_frames = short_frames_in(bench.received);
    bench.results().check("unit_output-relock-short", short_frames == 0,
                          std::to_string(short_frames) + " short frames other than cut ones");
    std::vector<Record> shortened = bench.received;
    for (size_t i = 1; i < shortened.size(); ++i)
        if (shortened[i].tag.has_line && !shortened[i].tag.frame_start && !shortened[i].tag.frame_end) {
            shortened.erase(shortened.begin() + long(i));
            break;
        }
    bench.results().check("unit_output-relock-short-negative", short_frames_in(shortened) > 0,
                          "a frame with one line removed is reported");
    standard_checks(bench, "unit_output-relock");
}

// One field with the wrong marker, then a real change of parity phase
void scenario_parity(Bench& bench) {
    start(bench);
    bench.present = true;
    bench.run_lines(6 * kSlot);
    uint64_t glitch_at = bench.dec_cycle();
    long field = bench.camera_line / kField;
    bench.glitch_fields.push_back(field + 2);
    bench.run_lines(4 * kSlot);
    uint64_t rephase_at = bench.dec_cycle();
    field = bench.camera_line / kField;
    bench.swap_from_field = field + 2;
    size_t lives = bench.live_start_ticks.size();
    bench.run_lines(6 * kSlot);

    std::vector<int> cuts = cut_ends(bench, {glitch_at, rephase_at});
    int flagged_in_glitch = 0;
    std::string first_flag;
    for (const Record& record : bench.received)
        if (record.cycle >= glitch_at && record.cycle < rephase_at && (record.tag.flag_start || record.tag.flag_end)) {
            ++flagged_in_glitch;
            if (first_flag.empty())
                first_flag = ", first: " + tag_text(record.tag);
        }
    bench.results().check("unit_output-parity-glitch-negative", cuts[1] != 0,
                          "the glitch rule applied to the re-phase window reports its closed frame");
    bench.results().check("unit_output-parity-glitch", cuts[0] == 0 && flagged_in_glitch == 0,
                          std::to_string(cuts[0]) + " frames closed and " + std::to_string(flagged_in_glitch) +
                              " flags raised by a single wrong marker" + first_flag);
    std::vector<Record> saved = bench.received;
    Record extra;
    extra.tag.frame_end = true;
    extra.tag.flag_end = true;
    extra.tag.reason = kCut;
    extra.cycle = rephase_at + 1;
    bench.received.push_back(extra);
    std::vector<int> doubled = cut_ends(bench, {glitch_at, rephase_at});
    bench.received = saved;
    bench.results().check("unit_output-parity-rephase-negative", doubled[1] > 1,
                          "a second closing frame end at the re-phase is reported");
    bench.results().check("unit_output-parity-rephase",
                          cuts[1] <= 1 && bench.rephase_end_ticks.size() <= 1 && bench.live_start_ticks.size() > lives,
                          std::to_string(cuts[1]) + " frame closed at the re-phase, live frames resume");
    standard_checks(bench, "unit_output-parity");
}

// Test pattern without and with a camera
void scenario_pattern(Bench& bench) {
    start(bench);
    bench.settings.pattern_enable = true;
    std::map<std::string, int> frames;
    auto count = [&](const std::string& key, size_t from) {
        for (size_t i = from; i < bench.received.size(); ++i)
            frames[key] += bench.received[i].tag.frame_start && !bench.received[i].tag.flag_start;
    };
    for (int kind = 0; kind < 4; ++kind) {
        bench.settings.pattern_kind = uint8_t(kind);
        size_t from = bench.received.size();
        bench.run_lines(2 * kSlot);
        count("absent", from);
    }
    bench.present = true;
    for (int kind = 0; kind < 4; ++kind) {
        bench.settings.pattern_kind = uint8_t(3 - kind);
        size_t from = bench.received.size();
        bench.run_lines(2 * kSlot);
        count("present", from);
    }
    bench.settings.pattern_enable = false;
    bench.run_lines(4 * kSlot);
    auto flagged_patterns = [](const std::vector<Record>& records) {
        int count = 0;
        for (const Record& record : records)
            count += record.tag.frame_start && record.tag.flag_start && record.words.size() == 640 &&
                     record.words[0] != 0x10801080u;
        return count;
    };
    int flagged_pattern = flagged_patterns(bench.received);
    std::vector<Record> flagged_copy = bench.received;
    for (Record& record : flagged_copy)
        if (record.tag.frame_start && !record.tag.flag_start && record.words.size() == 640 &&
            record.words[0] != 0x10801080u) {
            record.tag.flag_start = true;
            break;
        }
    bench.results().check("unit_output-pattern-flags-negative", flagged_patterns(flagged_copy) > 0,
                          "a pattern frame start given flag_start is reported");
    bench.results().check("unit_output-pattern-frames-negative", frames["absent"] < 100,
                          "a requirement of 100 pattern frames without a camera is rejected");
    bench.results().check("unit_output-pattern-flags", flagged_pattern == 0,
                          std::to_string(flagged_pattern) + " frames with flag_start and a non-black first line");
    bench.results().check("unit_output-pattern-frames", frames["absent"] >= 4 && frames["present"] >= 4,
                          std::to_string(frames["absent"]) + " pattern frames without a camera, " +
                              std::to_string(frames["present"]) + " with one, four kinds each");
    standard_checks(bench, "unit_output-pattern");
}

// Frame-start hold: late lines after the frame gap and a slow camera
void scenario_hold(Bench& bench) {
    start(bench);
    bench.present = true;
    bench.run_lines(5 * kSlot);
    uint64_t before = bench.underruns;

    // lines 0 to 2 of every frame one sample late
    bench.late_sample_position = 16;
    bench.run_lines(3 * kSlot);
    bench.late_sample_position = -1;

    // every line one sample long, beyond the trim range
    bench.period_override = kLinePeriod + 1;
    bench.run_lines(4 * kSlot);
    bench.period_override = 0;
    bench.ppm = 100;
    bench.run_lines(3 * kSlot);
    bench.ppm = -100;
    bench.run_lines(3 * kSlot);
    bench.results().check("unit_output-hold-underrun", bench.underruns == before && before == 0,
                          std::to_string(bench.underruns) + " underruns with late lines after the frame gap, " +
                              "3601-sample lines and +-100 ppm");
    standard_checks(bench, "unit_output-hold");
}

// A camera far too slow must run the line SRAM dry and count it.
void scenario_starved(Bench& bench) {
    start(bench);
    bench.present = true;
    bench.run_lines(5 * kSlot);
    bench.period_override = 4000;
    bench.run_lines(3 * kSlot);
    bench.results().check("unit_output-hold-underrun-negative", bench.underruns > 0,
                          std::to_string(bench.underruns) + " underruns counted with 4000-sample lines");
    bench.period_override = 0;
    bench.run_lines(2 * kSlot);
    bench.consumer_stall = 50 * 3300;
    bench.run_lines(45);
    bench.results().check("unit_output-sram-overrun-negative", bench.overruns > 0,
                          std::to_string(bench.overruns) + " overruns counted with the port side stopped for 40 line periods");
}

// A dec reset and a byte reset of the line SRAM crossing in mid-traffic
void scenario_resets(Bench& bench) {
    start(bench);
    bench.present = true;
    bench.run_lines(6 * kSlot);

    // dec reset in the middle of a live line, a tick in the first cycle after it
    bench.run_until([&] { return !bench.live_start_ticks.empty() && long(bench.ticks()) == bench.live_start_ticks.back() + 6; },
                    3 * kSlot);
    bench.run_lines(0.4);
    uint16_t frame_in_progress = 0;
    for (auto it = bench.received.rbegin(); it != bench.received.rend(); ++it)
        if (it->tag.frame_start) {
            frame_in_progress = it->tag.frame_number;
            break;
        }
    size_t before_dec = bench.received.size();
    bench.store_ready = false;
    bench.reset_dec(40, true);
    bench.run_lines(0.02);
    bench.store_ready = true;
    bench.run_lines(10 * kSlot);

    bool reset_end = false;
    uint16_t first_number = 0;
    for (size_t i = before_dec; i < bench.received.size(); ++i) {
        const Tag& tag = bench.received[i].tag;
        if (!tag.has_line && tag.frame_end && tag.flag_end && tag.reason == kReset && tag.frame_number == frame_in_progress)
            reset_end = true;
        if (tag.frame_start && first_number == 0)
            first_number = tag.frame_number;
    }
    bool wrong_number = false;
    for (size_t i = before_dec; i < bench.received.size(); ++i) {
        const Tag& tag = bench.received[i].tag;
        wrong_number |= !tag.has_line && tag.reason == kReset && tag.frame_number == uint16_t(frame_in_progress + 1);
    }
    bench.results().check("unit_output-dec-reset-end-negative", !wrong_number,
                          "a search for the next frame number finds no reset frame end");
    bench.results().check("unit_output-dec-reset-end", reset_end,
                          "frame " + std::to_string(frame_in_progress) + " closed with a bare frame end, reason 0x04");
    // the first tick comes in the first cycle after the reset, so frame 1 meets
    // the crossing still in its handshake and frame 2 is the first one sent
    bench.results().check("unit_output-dec-reset-restart-negative", frame_in_progress != 2,
                          "the rule applied to frame " + std::to_string(frame_in_progress) +
                              " before the reset rejects it");
    bench.results().check("unit_output-dec-reset-restart", first_number == 2,
                          "first frame start after the dec reset has number " + std::to_string(first_number));

    // byte reset in the middle of a line, the head looked at in the first cycle after it
    bench.run_until([&] { return !bench.live_start_ticks.empty() && long(bench.ticks()) == bench.live_start_ticks.back() + 7; },
                    3 * kSlot);
    bench.run_lines(0.3);
    bench.reset_byte(30, true);
    bench.run_lines(6 * kSlot);
    bench.results().check("unit_output-byte-reset-first-cycle",
                          bench.first_cycle_entry_valid == 0 && bench.first_entry_after_byte_reset_checked &&
                              bench.first_entry_after_byte_reset_ok,
                          std::string("entry_valid ") + std::to_string(bench.first_cycle_entry_valid) +
                              " in the first cycle, first entry released " +
                              (bench.first_entry_after_byte_reset_ok ? "is a line with frame_start" : "is not a frame start"));
    bool middle_rejected = false;
    for (const Record& record : bench.received)
        if (record.tag.has_line && !record.tag.frame_start) {
            middle_rejected = !(record.tag.has_line && record.tag.frame_start);
            break;
        }
    bench.results().check("unit_output-byte-reset-first-cycle-negative", middle_rejected,
                          "a middle line as the first entry after the reset is rejected");
    standard_checks(bench, "unit_output-resets", true);
}

// ---------------------------------------------------------------------------
// Expectations taken from the output chapter's rules, apart from the system model

// Line SRAM words of camera field `field`, line k, unchanged
std::vector<uint32_t> camera_words(long field, int k) {
    std::vector<uint32_t> words(640);
    for (int w = 0; w < 640; ++w) {
        int x = 2 * w;
        words[w] = uint32_t(camera_c(field, k, x)) | uint32_t(camera_y(field, k, x)) << 8 |
                   uint32_t(camera_c(field, k, x + 1)) << 16 | uint32_t(camera_y(field, k, x + 1)) << 24;
    }
    return words;
}

// Output line j of a live frame whose B(m) is camera field `bottom`. T(m) is the
// field before it and B(m - 1) the bottom field before that.
std::vector<uint32_t> spec_line(long bottom, int j, bool bob) {
    int k = j / 2;
    if (j % 2)
        return camera_words(bottom, k);
    int above = std::max(k - 1, 0);
    long top = bottom - 1, previous = bottom - 2;
    std::vector<int> difference(kWidth), alpha(kWidth);
    for (int x = 0; x < kWidth; ++x)
        difference[x] = std::abs(camera_y(bottom, above, x) - camera_y(previous, above, x)) +
                        std::abs(camera_y(bottom, k, x) - camera_y(previous, k, x));
    for (int x = 0; x < kWidth; ++x) {
        int largest = 0;
        for (int i = std::max(x - 2, 0); i <= std::min(x + 2, kWidth - 1); ++i)
            largest = std::max(largest, difference[i]);
        alpha[x] = bob ? 256 : std::min(std::max((largest - 8) * 16, 0), 256);
    }
    auto out = [&](int t, int a, int b, int weight) {
        int average = (a + b + 1) >> 1;
        return uint32_t((256 * t + (average - t) * weight + 128) >> 8);
    };
    std::vector<uint32_t> words(640);
    for (int w = 0; w < 640; ++w) {
        uint32_t word = 0;
        for (int p = 0; p < 2; ++p) {
            int x = 2 * w + p;
            uint32_t c = out(camera_c(top, k, x), camera_c(bottom, above, x), camera_c(bottom, k, x), alpha[x]);
            uint32_t y = out(camera_y(top, k, x), camera_y(bottom, above, x), camera_y(bottom, k, x), alpha[x]);
            word |= (c | y << 8) << (16 * p);
        }
        words[w] = word;
    }
    return words;
}

// Buffer of camera field g for index m under the rule of Field writes
int spec_buffer(long g, uint16_t m) { return 2 * (m % 2) + int(g % 2); }

// Slot position of the camera's last line, for a camera that has not moved
// since it appeared: live frames start at position 16 of odd camera fields.
int slot_position(const Bench& bench) {
    return int(((bench.camera_line - kField - 10 - kDelay) % kSlot + kSlot) % kSlot);
}

// Run to half a line after the tick at the given slot position, so that
// a setting changed there is never sampled on the tick it changed.
void run_to_slot(Bench& bench, int position) {
    bench.run_lines(1);
    bench.run_until([&] { return slot_position(bench) == position; }, 2 * kSlot);
    bench.run_lines(0.5);
}

void run_ticks(Bench& bench, uint64_t ticks) {
    uint64_t end = bench.ticks() + ticks;
    bench.run_until([&] { return bench.ticks() >= end; }, double(ticks) + 2);
}

std::function<bool(long)> whole_fields(const Bench& bench);

// Every field write goes to the buffer of the rule, and every read of a fetch
// names the buffer that holds the field its role needs.
struct RotationResult {
    int writes = 0, write_errors = 0, fetches = 0, bob_fetches = 0, read_errors = 0;
    std::string first_write_error, first_read_error;
};

// A wrong rule is tried with m moved by `offset`.
RotationResult check_rotation(const Bench& bench, int offset, uint64_t from_tick,
                              const std::function<bool(long)>& whole) {
    auto field_buffer = [&](long g) {
        auto found = bench.rule_field_m.find(g);
        return found == bench.rule_field_m.end() ? -1 : spec_buffer(g, uint16_t(found->second + offset));
    };
    RotationResult result;
    for (const auto& write : bench.field_writes) {
        if (write.tick < from_tick)
            continue;
        ++result.writes;
        int want = spec_buffer(write.field, uint16_t(bench.rule_m[write.tick] + offset));
        if (write.buffer != want || write.line != write.row) {
            ++result.write_errors;
            if (result.first_write_error.empty())
                result.first_write_error = ("camera field " + std::to_string(write.field) + " line " + std::to_string(write.row) +
                         " written to buffer " + std::to_string(write.buffer) + " line " + std::to_string(write.line) +
                         ", rule buffer " + std::to_string(want));
        }
    }

    auto read_error = [&](const std::string& text) {
        if (result.first_read_error.empty())
            result.first_read_error = text;
    };
    long bottom = -1;
    const auto& reads = bench.read_requests;
    for (size_t i = 0; i < reads.size();) {
        size_t n = 1;
        while (i + n < reads.size() && n < 6 && reads[i + n].line == reads[i].line &&
               reads[i + n].tick <= reads[i].tick + 1)
            ++n;
        const auto& head = reads[i];
        if (head.line == 0)
            bottom = head.field;
        if (head.tick >= from_tick && bottom >= 0) {
            ++result.fetches;
            result.bob_fetches += n == 4;
            std::vector<long> roles;
            size_t want_size = whole(bottom - 2) && whole(bottom - 1) ? 6 : 4;
            if (n == 6)
                roles = {bottom, bottom, bottom - 2, bottom - 2, bottom - 1, bottom - 1};
            else if (n == 4)
                roles = {bottom, bottom, bottom - 1, bottom - 1};
            if (n != want_size) {
                ++result.read_errors;
                read_error("fetch of pair " + std::to_string(head.line) + " for camera field " +
                             std::to_string(bottom) + (want_size == 6 ? " left out B(m - 1), which is present"
                                                                      : " read B(m - 1), which is not present"));
            }
            if (head.line == 0 && bottom % 2 == 0) {
                ++result.read_errors;
                read_error("fetch of pair 0 in camera field " + std::to_string(bottom) + ", a top field");
            }
            if (roles.empty()) {
                ++result.read_errors;
                read_error("fetch of pair " + std::to_string(head.line) + " at tick " + std::to_string(head.tick) +
                             " has " + std::to_string(n) + " requests");
            }
            for (size_t r = 0; r < roles.size(); ++r) {
                const auto& read = reads[i + r];
                int want = field_buffer(roles[r]);
                if (read.half != int(r % 2) || read.buffer != want || read.held != roles[r]) {
                    ++result.read_errors;
                    read_error("tick " + std::to_string(read.tick) + " pair " + std::to_string(read.line) +
                                 " request " + std::to_string(r) + " reads buffer " + std::to_string(read.buffer) +
                                 " holding camera field " + std::to_string(read.held) + ", rule: buffer " +
                                 std::to_string(want) + " with field " + std::to_string(roles[r]));
                }
            }
        }
        i += n;
    }
    return result;
}

// Live frames against the rule, line by line. B(m - 1) is present when the
// two fields before B(m) were written whole (`whole` says which were).
struct ContentResult {
    int frames = 0, lines = 0, bob_frames = 0;
    std::vector<std::string> errors;
};

ContentResult check_content(const Bench& bench, const std::vector<Record>& received, uint64_t from_cycle,
                            const std::function<bool(long)>& whole) {
    ContentResult result;
    std::vector<FrameRecord> frames = Comparison::split(received);
    for (const FrameRecord& frame : frames) {
        const Record& first = frame.entries[0];
        if (first.cycle < from_cycle || !first.tag.frame_start || first.tag.flag_start || !first.tag.has_line ||
            !frame.entries.back().tag.frame_end || frame.entries.back().tag.flag_end)
            continue;
        auto found = bench.frame_fields.find(first.tag.frame_number);
        if (found == bench.frame_fields.end())
            continue;
        long bottom = found->second;
        bool bob = !(whole(bottom - 2) && whole(bottom - 1));
        ++result.frames;
        result.bob_frames += bob;
        if (bottom % 2 == 0)
            result.errors.push_back("frame " + std::to_string(first.tag.frame_number) + " starts in camera field " +
                                    std::to_string(bottom) + ", a top field");
        int j = 0;
        for (const Record& entry : frame.entries) {
            if (!entry.tag.has_line)
                continue;
            std::vector<uint32_t> want = spec_line(bottom, j, bob);
            ++result.lines;
            if (entry.words != want) {
                size_t w = 0;
                while (w < want.size() && w < entry.words.size() && entry.words[w] == want[w])
                    ++w;
                char text[200];
                std::snprintf(text, sizeof text, "frame %u (B(m) camera field %ld%s) line %d word %zu is %08x, rule %08x",
                              first.tag.frame_number, bottom, bob ? ", bob only" : "", j, w,
                              w < entry.words.size() ? entry.words[w] : 0, w < want.size() ? want[w] : 0);
                result.errors.push_back(text);
            }
            ++j;
        }
        if (j != kLines)
            result.errors.push_back("frame " + std::to_string(first.tag.frame_number) + " has " + std::to_string(j) +
                                    " lines");
    }
    return result;
}

// Fields written whole: every active line of the field went to the field store.
std::function<bool(long)> whole_fields(const Bench& bench) {
    auto counts = std::make_shared<std::map<long, int>>();
    for (const auto& write : bench.field_writes)
        ++(*counts)[write.field];
    return [counts](long field) {
        auto found = counts->find(field);
        return found != counts->end() && found->second == kActive;
    };
}

void content_checks(Bench& bench, const std::string& name, uint64_t from_cycle) {
    auto whole = whole_fields(bench);
    ContentResult result = check_content(bench, bench.received, from_cycle, whole);
    bench.results().check(name + "-rule-content", result.errors.empty() && result.frames > 0,
                          std::to_string(result.frames) + " live frames (" + std::to_string(result.bob_frames) +
                              " bob only), " + std::to_string(result.lines) + " lines against the blend rule" +
                              (result.errors.empty() ? "" : ", first error: " + result.errors[0]));
    std::vector<Record> changed = bench.received;
    for (Record& record : changed)
        if (record.cycle >= from_cycle && record.tag.has_line && record.tag.frame_start && !record.tag.flag_start) {
            record.words[300] ^= 0x00010000;
            break;
        }
    bench.results().check(name + "-rule-content-negative",
                          !check_content(bench, changed, from_cycle, whole).errors.empty(),
                          "one chroma bit changed in a live line is found");
}

// ---------------------------------------------------------------------------
// Channel switched off and on again

// The channel first sends flagged frames without a camera and is switched off
// before the camera appears, so that it locks, fills every buffer and reaches its
// first usable frame while the channel is off. It is switched on 5.3 slots later.
// After a field store outage it is switched off for 2, 4, 10, 12, 5 and 9 fields,
// from half a line after slot position 23, which skips 1, 2, 5, 6, 3 and 5 frame
// starts.
void scenario_rotation(Bench& bench) {
    start(bench);
    bench.run_until([&] { return bench.ticks() == uint64_t(kSlot + 20); }, 2 * kSlot);
    bench.run_lines(0.5);
    bench.settings.enable = false;
    bench.present = true;
    bench.camera_line = 3;
    std::printf("rotation: channel off before the camera appears at tick %llu\n", (unsigned long long)bench.ticks());
    bench.run_lines(5.3 * kSlot);
    bench.settings.enable = true;
    std::printf("rotation: channel on at tick %llu\n", (unsigned long long)bench.ticks());
    bench.run_lines(3 * kSlot);

    // Take the field store away after active line 3 of a bottom field has been
    // written, until half a line before a top field starts, so that field starts
    // on a tick that is not ready and keeps m at 65535.
    bench.run_until([&] { return bench.camera_line % kField == 13 && (bench.camera_line / kField) % 2 == 1; },
                    3 * kSlot);
    bench.run_lines(0.9);
    long lost_field = bench.camera_line / kField;
    bench.store_ready = false;
    bench.run_until([&] { return bench.camera_line % kField == kField - 1 && bench.camera_line / kField == lost_field + 2; },
                    3 * kSlot);
    bench.run_lines(0.5);
    bench.store_ready = true;
    std::printf("rotation: field store ready again before camera field %ld, a top field\n", lost_field + 3);
    bench.run_lines(5 * kSlot);

    struct Window {
        uint64_t off_tick, on_tick;
        int skipped;
        size_t frames_before;
    };
    std::vector<Window> windows;
    const int idle_position = kLines + 7;
    for (int fields : {2, 4, 10, 12, 5, 9}) {
        run_to_slot(bench, idle_position);
        Window window{bench.ticks(), 0, 0, bench.received.size()};
        bench.settings.enable = false;
        run_ticks(bench, uint64_t(fields) * kField);
        bench.run_lines(0.5);
        bench.settings.enable = true;
        window.on_tick = bench.ticks();
        window.skipped = (fields * kField + idle_position) / kSlot;
        windows.push_back(window);
        std::printf("rotation: channel off for %d fields from tick %llu, %d frame starts skipped\n", fields,
                    (unsigned long long)window.off_tick, window.skipped);
        bench.run_lines(3 * kSlot);
    }
    uint64_t from_tick = windows.front().off_tick;

    // frames sent: numbers run on, and starts are one slot apart except across the off periods
    std::vector<std::pair<uint64_t, uint16_t>> starts;
    for (auto& start : bench.written_starts)
        if (start.second.frame_start && start.first >= from_tick - kSlot)
            starts.push_back({start.first, start.second.frame_number});
    auto spacing_errors = [&](const std::vector<std::pair<uint64_t, uint16_t>>& list) {
        int errors = 0;
        for (size_t i = 1; i < list.size(); ++i) {
            uint64_t gap = list[i].first - list[i - 1].first;
            uint64_t want = kSlot;
            for (const Window& window : windows)
                if (list[i - 1].first < window.off_tick && list[i].first > window.off_tick)
                    want = uint64_t(window.skipped + 1) * kSlot;
            errors += gap != want || list[i].second != uint16_t(list[i - 1].second + 1);
        }
        return errors;
    };
    int spacing = spacing_errors(starts);
    bench.results().check("unit_output-rotation-frames", spacing == 0 && starts.size() > 10,
                          std::to_string(starts.size()) + " frame starts, " + std::to_string(spacing) +
                              " with a number that does not follow or a spacing other than one slot plus the skipped ones");
    std::vector<std::pair<uint64_t, uint16_t>> missing = starts;
    if (missing.size() > 4)
        missing.erase(missing.begin() + 3);
    bench.results().check("unit_output-rotation-frames-negative", spacing_errors(missing) > 0,
                          "one frame start removed is reported");

    int flagged = 0;
    for (size_t i = windows.front().frames_before; i < bench.received.size(); ++i)
        flagged += bench.received[i].tag.flag_start || bench.received[i].tag.flag_end;
    bench.results().check("unit_output-rotation-flags", flagged == 0,
                          std::to_string(flagged) + " flagged entries after the channel first went off");

    auto whole = whole_fields(bench);
    RotationResult rotation = check_rotation(bench, 0, 0, whole);
    bench.results().check("unit_output-rotation-writes", rotation.write_errors == 0 && rotation.writes > 0,
                          std::to_string(rotation.writes) + " line writes against the buffer rule, " +
                              std::to_string(rotation.write_errors) + " wrong" +
                              (rotation.write_errors ? ", first error: " + rotation.first_write_error : ""));
    bench.results().check("unit_output-rotation-reads", rotation.read_errors == 0 && rotation.fetches > 0,
                          std::to_string(rotation.fetches) + " fetches, " + std::to_string(rotation.bob_fetches) +
                              " bob only, " + std::to_string(rotation.read_errors) + " reads of the wrong buffer or field" +
                              (rotation.read_errors ? ", first error: " + rotation.first_read_error : ""));
    RotationResult shifted = check_rotation(bench, 1, 0, whole);
    bench.results().check("unit_output-rotation-negative", shifted.write_errors > 0 && shifted.read_errors > 0,
                          "the rule with m one higher finds " + std::to_string(shifted.write_errors) + " writes and " +
                              std::to_string(shifted.read_errors) + " reads wrong");

    content_checks(bench, "unit_output-rotation", 0);
    standard_checks(bench, "unit_output-rotation");
}

// ---------------------------------------------------------------------------
// Noise in mid-field, then a real change of vertical phase

struct WindowEvents {
    int flags = 0, cuts = 0, spacing_errors = 0, starts = 0;
    uint64_t relocks = 0;
};

WindowEvents window_events(const Bench& bench, uint64_t from_tick, uint64_t to_tick) {
    WindowEvents events;
    uint64_t last = 0;
    for (const auto& start : bench.frame_starts) {
        if (start.tick < from_tick || start.tick >= to_tick)
            continue;
        ++events.starts;
        events.flags += start.tag.flag_start;
        if (last && start.tick - last != uint64_t(kSlot))
            ++events.spacing_errors;
        last = start.tick;
    }
    for (const auto& entry : bench.written) {
        if (entry.record.tick < from_tick || entry.record.tick >= to_tick)
            continue;
        events.flags += entry.record.tag.flag_end;
        events.cuts += !entry.record.tag.has_line && entry.record.tag.reason == kCut;
    }
    for (uint64_t tick : bench.relock_ticks)
        events.relocks += tick >= from_tick && tick < to_tick;
    return events;
}

std::string events_text(const WindowEvents& events) {
    return std::to_string(events.starts) + " frame starts, " + std::to_string(events.spacing_errors) +
           " not one slot after the last, " + std::to_string(events.flags) + " flags, " +
           std::to_string(events.cuts) + " frames closed early, " + std::to_string(events.relocks) + " relocks";
}

bool costs_nothing(const WindowEvents& events) {
    return events.flags == 0 && events.cuts == 0 && events.spacing_errors == 0 && events.relocks == 0 &&
           events.starts >= 3;
}

void scenario_glitch(Bench& bench) {
    start(bench);
    bench.present = true;
    bench.camera_line = 3;
    bench.run_lines(6 * kSlot);

    // three broad lines over active lines 2 to 4 of a top field, then of a bottom
    // field, then in two fields in a row at the same position
    uint64_t burst_tick = 0;
    uint64_t burst_cycle = bench.dec_cycle();
    for (int parity : {0, 1, 0}) {
        long line = bench.camera_line + 2;
        while (line % kField != 12 || (line / kField) % 2 != parity)
            ++line;
        bench.noise_bursts.push_back(line);
        if (!burst_tick)
            burst_tick = bench.ticks() + uint64_t(line - bench.camera_line);
        std::printf("glitch: three broad lines from camera field %ld position 12\n", line / kField);
        if (bench.noise_bursts.size() == 3) {
            bench.noise_bursts.push_back(line + kField);
            std::printf("glitch: and again in camera field %ld\n", line / kField + 1);
        }
        bench.run_lines(4 * kSlot);
    }
    uint64_t shift_tick = bench.ticks();
    WindowEvents noise = window_events(bench, burst_tick, shift_tick);
    bench.results().check("unit_output-glitch-noise", costs_nothing(noise),
                          "after a spurious VS end in a top field, in a bottom field and in two fields in a row: " +
                              events_text(noise));
    content_checks(bench, "unit_output-glitch", burst_cycle);

    // the camera's vertical phase moves by 7 lines for good
    bench.camera_line += 7;
    std::printf("glitch: camera moved by 7 lines at tick %llu\n", (unsigned long long)shift_tick);
    bench.run_lines(14 * kField);
    WindowEvents moved = window_events(bench, shift_tick, bench.ticks());
    bench.results().check("unit_output-glitch-noise-negative", !costs_nothing(moved),
                          "the same rule over the real phase change reports it: " + events_text(moved));

    // the first live start on the new phase, and every start after it on the same phase
    long relock_tick = -1;
    int off_phase_after = 0;
    for (const auto& start : bench.frame_starts) {
        if (start.tick <= shift_tick || start.tag.flag_start)
            continue;
        bool aligned = start.position == 10 + kDelay && start.field % 2 == 1;
        if (relock_tick < 0 && aligned)
            relock_tick = long(start.tick);
        else if (relock_tick >= 0 && !aligned)
            ++off_phase_after;
    }
    long ticks = relock_tick < 0 ? -1 : relock_tick - long(shift_tick);
    long fields = ticks < 0 ? -1 : (ticks + kField - 1) / kField;
    bench.results().check("unit_output-glitch-rephase-time",
                          relock_tick >= 0 && ticks <= 10 * kField && off_phase_after == 0 && moved.relocks <= 1,
                          "first live frame on the new phase " + std::to_string(ticks) + " ticks (" +
                              std::to_string(fields) + " fields) after the move, limit ten fields (" +
                              std::to_string(10 * kField) + " ticks), " + std::to_string(moved.relocks) + " relocks, " +
                              std::to_string(off_phase_after) + " live starts off the phase after it");
    bench.results().check("unit_output-glitch-rephase-time-negative", !(relock_tick >= 0 && ticks <= kField),
                          "the same move is rejected against a limit of one field");
    bench.results().check("unit_output-glitch-rephase-bound", relock_tick >= 0 && ticks <= 6 * kField + 16,
                          std::to_string(ticks) + " ticks from the move to the live start, bound of the relock time 6F + 16 = " +
                              std::to_string(6 * kField + 16));
    bench.results().check("unit_output-glitch-rephase-bound-negative", !(relock_tick >= 0 && ticks <= 3 * kField + 16),
                          "the same move is rejected against a returning camera's bound 3F + 16 = " +
                              std::to_string(3 * kField + 16));
    standard_checks(bench, "unit_output-glitch");
}

// ---------------------------------------------------------------------------
// Stray VS ends and gaps while the phase is confirmed

// Tick index of a camera line, for a camera that has not moved since `bench`
// last changed its line count
uint64_t tick_of_line(const Bench& bench, long line) {
    return uint64_t(long(bench.ticks()) + line - bench.camera_line);
}

// First tick from `from` on at which the timer leaves Locked
long first_unlock(const Bench& bench, uint64_t from) {
    int last = -1;
    for (const auto& change : bench.state_changes) {
        if (change.first >= from && last == 2 && change.second != 2)
            return long(change.first);
        last = change.second;
    }
    return -1;
}

long first_live_start(const Bench& bench, uint64_t from) {
    for (const auto& start : bench.frame_starts)
        if (start.tick > from && !start.tag.flag_start)
            return long(start.tick);
    return -1;
}

// Usable tick after a VS end that confirms the phase: position 16 of the first
// bottom field whose top field before it was good whole
uint64_t rule_live_start(uint64_t confirm_tick, bool confirm_top) {
    return confirm_tick + uint64_t((confirm_top ? 1 : 2) * kField + 10 + kDelay);
}

long next_field(const Bench& bench, int parity) {
    long field = bench.camera_line / kField + 2;
    while (field % 2 != parity)
        ++field;
    return field;
}

void scenario_strays(Bench& bench) {
    start(bench);
    bench.present = true;
    bench.camera_line = 3;
    bench.run_lines(6 * kSlot);

    // miss two VS ends, keep one, then miss one more
    long field = next_field(bench, 0);
    bench.missing_vs_fields = {field, field + 1, field + 3};
    uint64_t gaps_from = tick_of_line(bench, field * kField);
    std::printf("strays: no VS end in camera fields %ld, %ld and %ld\n", field, field + 1, field + 3);
    bench.run_lines(4 * kSlot);
    uint64_t gaps_to = bench.ticks();
    WindowEvents gaps = window_events(bench, gaps_from, gaps_to);
    long gaps_unlock = first_unlock(bench, gaps_from);
    bench.results().check("unit_output-strays-two-gaps", costs_nothing(gaps) && gaps_unlock < 0,
                          "two fields on the flywheel, an expected VS end, then one more: " + events_text(gaps) +
                              (gaps_unlock < 0 ? ", never left Locked" : ", left Locked at tick " + std::to_string(gaps_unlock)));

    // stray, gap, stray at the same position, an expected VS end, then a third stray there
    field = next_field(bench, 1);
    bench.noise_bursts.push_back(field * kField + 12);
    bench.missing_vs_fields.push_back(field + 1);
    bench.noise_bursts.push_back((field + 1) * kField + 12);
    bench.noise_bursts.push_back((field + 2) * kField + 12);
    uint64_t strays_from = tick_of_line(bench, field * kField + 12);
    std::printf("strays: broad noise at position 12 of camera fields %ld to %ld, no VS end in field %ld\n", field,
                field + 2, field + 1);
    bench.run_lines(4 * kSlot);
    uint64_t strays_to = bench.ticks();
    WindowEvents strays = window_events(bench, strays_from, strays_to);
    long strays_unlock = first_unlock(bench, strays_from);
    bench.results().check("unit_output-strays-cleared", costs_nothing(strays) && strays_unlock < 0,
                          "two strays in a row, an expected VS end, then a third stray at the same position: " +
                              events_text(strays) +
                              (strays_unlock < 0 ? ", never left Locked" : ", left Locked at tick " + std::to_string(strays_unlock)));

    // three VS ends missing in a row
    field = next_field(bench, 0);
    for (long f = field; f < field + 3; ++f)
        bench.missing_vs_fields.push_back(f);
    uint64_t first_gap = tick_of_line(bench, field * kField);
    uint64_t third_gap = first_gap + 2 * kField;
    uint64_t back = first_gap + 3 * kField;
    bool back_top = (field + 3) % 2 == 0;
    std::printf("strays: no VS end in camera fields %ld to %ld\n", field, field + 2);
    bench.run_lines(6 * kSlot);
    uint64_t third_to = bench.ticks();
    long gap_unlock = first_unlock(bench, first_gap);
    long gap_live = first_live_start(bench, third_gap);
    uint64_t gap_rule_live = rule_live_start(back, back_top);
    long gap_relock = gap_live < 0 ? -1 : gap_live - long(first_gap);
    bench.results().check("unit_output-strays-third-gap", gap_unlock == long(third_gap),
                          "left Locked at tick " + std::to_string(gap_unlock) + ", the third field on the flywheel starts at " +
                              std::to_string(third_gap));
    bench.results().check("unit_output-strays-third-gap-negative", gap_unlock != long(third_gap - kField),
                          "a drop at the second gap (tick " + std::to_string(third_gap - kField) + ") is rejected");
    bench.results().check("unit_output-strays-gap-relock",
                          gap_live == long(gap_rule_live) && gap_relock <= 6 * kField + 16,
                          "live start at tick " + std::to_string(gap_live) + ", rule " + std::to_string(gap_rule_live) +
                              " (VS end back at " + std::to_string(back) + (back_top ? ", top" : ", bottom") + "), " +
                              std::to_string(gap_relock) + " ticks after the first gap, bound 6F + 16 = " +
                              std::to_string(6 * kField + 16));
    bench.results().check("unit_output-strays-gap-relock-negative", gap_live != long(rule_live_start(back, !back_top)),
                          "the rule with the parity of the returning field swapped is rejected");
    WindowEvents dropped = window_events(bench, first_gap, third_to);
    bench.results().check("unit_output-strays-cleared-negative", !costs_nothing(dropped),
                          "the rule of the cleared counts reports the three gaps: " + events_text(dropped));

    // the camera's VS moves 7 lines later for good, from position 12 of a field
    bench.run_until([&] { return bench.camera_line % kField == 12; }, kField + 2);
    bench.run_lines(0.5);
    uint64_t move = bench.ticks();
    uint64_t last_vs = move - 12;
    bench.camera_line -= 7;
    long move_line = bench.camera_line;
    std::printf("strays: camera moved 7 lines later at tick %llu\n", (unsigned long long)move);
    bench.run_lines(14 * kField);
    uint64_t drop = last_vs + 3 * kField;
    uint64_t resync = drop + 7;
    uint64_t confirm = resync + kField;
    long confirm_field = (move_line + long(confirm - move)) / kField;
    bool confirm_top = confirm_field % 2 == 0;
    uint64_t later_rule_live = rule_live_start(confirm, confirm_top);
    long later_unlock = first_unlock(bench, move);
    long later_live = first_live_start(bench, drop);
    long later_relock = later_live < 0 ? -1 : later_live - long(move);
    bench.results().check("unit_output-strays-later-drop", later_unlock == long(drop),
                          "left Locked at tick " + std::to_string(later_unlock) + ", third gap at " + std::to_string(drop) +
                              ", 7 ticks before the third VS end at the new position");
    bench.results().check("unit_output-strays-later-drop-negative", later_unlock != long(resync),
                          "a drop at the third stray (tick " + std::to_string(resync) + ") is rejected");
    bench.results().check("unit_output-strays-later-relock",
                          later_live == long(later_rule_live) && later_relock <= 6 * kField + 16 &&
                              later_relock <= 10 * kField,
                          "live start at tick " + std::to_string(later_live) + ", rule " + std::to_string(later_rule_live) +
                              ", " + std::to_string(later_relock) + " ticks after the move, bound 6F + 16 = " +
                              std::to_string(6 * kField + 16) + ", limit ten fields");
    bench.results().check("unit_output-strays-later-relock-negative",
                          !(later_live >= 0 && later_relock <= 3 * kField + 16),
                          "the same move is rejected against a returning camera's bound 3F + 16 = " +
                              std::to_string(3 * kField + 16));
    standard_checks(bench, "unit_output-strays");
}

// ---------------------------------------------------------------------------
// Line SRAM overruns and underruns

// Written entries matched in order to released ones. A written entry that
// matches none was dropped, and a dropped line with frame_end can return as
// a bare frame end.
struct SramAccount {
    std::vector<int> released_as;  // index of the released entry, -1 dropped, -2 not released yet
    std::vector<int> bare;         // for a dropped line whose frame end went out bare, that release
    int dropped = 0;
    std::vector<std::string> errors;
};

SramAccount account_entries(const std::vector<Bench::Written>& written, const std::vector<Record>& received) {
    SramAccount account;
    account.released_as.assign(written.size(), -2);
    account.bare.assign(written.size(), -1);
    size_t w = 0;
    for (size_t r = 0; r < received.size(); ++r) {
        const Record& got = received[r];

        // find the written entry, by its words, or for a damaged line by its first word
        auto find = [&](bool exact) {
            size_t at = w;
            while (at < written.size()) {
                const Record& put = written[at].record;
                bool same = put.tag.frame_number == got.tag.frame_number &&
                            (got.tag.has_line ? put.tag.has_line && !put.words.empty() && !got.words.empty() &&
                                                    (exact ? put.words == got.words : put.words[0] == got.words[0])
                                              : put.tag.frame_end);
                if (same)
                    break;
                ++at;
            }
            return at;
        };
        size_t at = find(true);
        if (at == written.size() && got.tag.has_line) {
            at = find(false);
            if (at < written.size()) {
                size_t word = 0;
                while (word < got.words.size() && got.words[word] == written[at].record.words[word])
                    ++word;
                char text[160];
                std::snprintf(text, sizeof text, "released entry %zu (%s) differs from written entry %zu from word %zu on",
                              r, tag_text(got.tag).c_str(), at, word);
                account.errors.push_back(text);
            }
        }
        if (at == written.size()) {
            account.errors.push_back("released entry " + std::to_string(r) + " (" + tag_text(got.tag) +
                                     ") is no entry written after entry " + std::to_string(w));
            continue;
        }
        for (size_t d = w; d < at; ++d) {
            account.released_as[d] = -1;
            ++account.dropped;
        }
        if (!got.tag.has_line && written[at].record.tag.has_line) {
            account.released_as[at] = -1;
            account.bare[at] = int(r);
            ++account.dropped;
        } else {
            account.released_as[at] = int(r);
        }
        w = at + 1;
    }
    return account;
}

// Byte-side frames in progress, from the release of a frame start to the release of its frame end
int frame_at(const Bench& bench, uint64_t byte, uint16_t& number) {
    bool open = false;
    for (const auto& release : bench.releases) {
        if (release.byte > byte)
            break;
        if (release.tag.frame_start) {
            open = true;
            number = release.tag.frame_number;
        }
        if (release.tag.frame_end && release.byte < byte)
            open = false;
    }
    return open;
}

// The pacing NCO of the output chapter, run on the recorded pushes and releases.
// A tag pushed at byte cycle p is seen by the byte side between p + kSeenEarly
// and p + kSeenLate, so a tick can be certain or only possible.
const int kSeenEarly = 1, kSeenLate = 8;

struct NcoPrediction {
    std::map<uint16_t, std::pair<int, int>> frames;  // certain and possible underruns
    std::vector<uint64_t> possible_ticks;
    int ticks = 0;
};

NcoPrediction predict_underruns(const Bench& bench, const SramAccount& account) {
    NcoPrediction prediction;
    std::vector<uint64_t> pushes;
    for (size_t i = 0; i < bench.written.size(); ++i) {
        if (account.bare[i] >= 0)
            pushes.push_back(bench.written[i].start_byte);
        else if (account.released_as[i] != -1 && bench.written[i].push_byte)
            pushes.push_back(bench.written[i].push_byte);
    }
    std::sort(pushes.begin(), pushes.end());
    if (bench.releases.empty())
        return prediction;

    const int64_t step = int64_t(1) << 20, modulus = int64_t(3300) << 20;
    int64_t phase = 0, trim = 0;
    bool frame_open = false, trim_held = false;
    uint16_t frame = 0;
    size_t release = 0, seen_early = 0, seen_late = 0;
    for (uint64_t cycle = bench.releases.front().byte; cycle <= bench.byte_cycle(); ++cycle) {
        phase += step + trim;
        if (phase >= modulus) {
            phase -= modulus;
            ++prediction.ticks;
            while (seen_early < pushes.size() && pushes[seen_early] + kSeenEarly <= cycle)
                ++seen_early;
            while (seen_late < pushes.size() && pushes[seen_late] + kSeenLate <= cycle)
                ++seen_late;
            // a release recorded in this cycle or the next can already be in the count
            size_t released_by = release;
            while (released_by < bench.releases.size() && bench.releases[released_by].byte <= cycle + 1)
                ++released_by;
            int most = int(seen_early) - int(release), least = int(seen_late) - int(released_by);
            if (frame_open) {
                auto& counts = prediction.frames[frame];
                counts.first += most <= 0;
                counts.second += least <= 0;
                if (least <= 0)
                    prediction.possible_ticks.push_back(cycle);
            }
            if (!trim_held)
                trim = std::min(std::max(105 * (most - 2), -209), 209);
        }
        while (release < bench.releases.size() && bench.releases[release].byte == cycle) {
            const Tag& tag = bench.releases[release].tag;
            if (tag.frame_start) {
                phase = 0;
                frame_open = true;
                trim_held = false;
                frame = tag.frame_number;
            }
            if (tag.frame_end) {
                frame_open = false;
                trim_held = true;
            }
            ++release;
        }
    }
    return prediction;
}

struct SramResult {
    int dropped = 0, overruns = 0, underruns = 0, unexplained_underruns = 0, ambiguous_starts = 0;
    int slot_errors = 0, tag_errors = 0, frames_lost_lines = 0, frames_underrun = 0, carried_starts = 0, bare_ends = 0;
    int bare_starts = 0;
    std::vector<std::string> errors;
};

SramResult check_sram(const Bench& bench, const std::vector<Record>& received, uint64_t overruns) {
    SramResult result;
    SramAccount account = account_entries(bench.written, received);
    result.errors = account.errors;
    result.dropped = account.dropped;
    result.overruns = int(overruns);
    if (uint64_t(account.dropped) != overruns)
        result.errors.push_back(std::to_string(account.dropped) + " entries dropped, stat_overrun pulsed " +
                                std::to_string(overruns) + " times");

    // a slot must be free at the start of every line kept, and none free at one dropped
    std::vector<uint64_t> line_pops;
    for (size_t r = 0; r < received.size() && r < bench.done_bytes.size(); ++r)
        if (received[r].tag.has_line)
            line_pops.push_back(bench.done_bytes[r]);
    int kept_lines = 0;
    for (size_t i = 0; i < bench.written.size(); ++i) {
        const auto& entry = bench.written[i];
        if (!entry.record.tag.has_line || account.released_as[i] == -2)
            continue;
        int popped_late = 0, popped_early = 0;
        for (uint64_t pop : line_pops) {
            popped_early += pop + kSeenEarly <= entry.start_byte;
            popped_late += pop + kSeenLate <= entry.start_byte;
        }
        bool dropped = account.released_as[i] == -1;
        int busy_least = kept_lines - popped_early, busy_most = kept_lines - popped_late;
        bool must_drop = busy_least >= 6, must_keep = busy_most < 6;
        result.ambiguous_starts += !must_drop && !must_keep;
        if ((dropped && must_keep) || (!dropped && must_drop)) {
            ++result.slot_errors;
            result.errors.push_back("entry " + std::to_string(i) + " (" + tag_text(entry.record.tag) + ") " +
                                    (dropped ? "dropped" : "kept") + " with " + std::to_string(busy_least) + " to " +
                                    std::to_string(busy_most) + " slots in use");
        }
        kept_lines += !dropped;
    }

    // underruns against the NCO, and the frames they fall in
    NcoPrediction prediction = predict_underruns(bench, account);
    std::map<uint16_t, int> underrun_frames;
    for (uint64_t pulse : bench.underrun_bytes) {
        ++result.underruns;
        uint16_t number = 0;
        if (!frame_at(bench, pulse, number)) {
            result.errors.push_back("underrun at byte cycle " + std::to_string(pulse) + " outside a frame in progress");
            continue;
        }
        ++underrun_frames[number];
        bool near = false;
        for (uint64_t tick : prediction.possible_ticks)
            near |= tick + 10 >= pulse && tick <= pulse + 10;
        result.unexplained_underruns += !near;
    }
    if (result.unexplained_underruns)
        result.errors.push_back(std::to_string(result.unexplained_underruns) +
                                " underruns at no NCO tick that can see an empty FIFO");
    for (const auto& frame : prediction.frames) {
        int counted = underrun_frames.count(frame.first) ? underrun_frames[frame.first] : 0;
        if (counted < frame.second.first || counted > frame.second.second)
            result.errors.push_back("frame " + std::to_string(frame.first) + " counted " + std::to_string(counted) +
                                    " underruns, the NCO gives " + std::to_string(frame.second.first) + " to " +
                                    std::to_string(frame.second.second));
    }
    result.frames_underrun = int(underrun_frames.size());

    // tags of the released entries: carried frame starts and flagged frame ends
    std::map<uint16_t, bool> lost;
    bool carrying = false;
    Tag carried;
    for (size_t i = 0; i < bench.written.size(); ++i) {
        const auto& entry = bench.written[i];
        Tag want = entry.record.tag;
        if (account.released_as[i] == -2)
            break;
        if (account.released_as[i] == -1) {
            lost[want.frame_number] = true;
            if (want.frame_start) {
                carrying = true;
                carried = want;
            }
            if (account.bare[i] < 0)
                continue;
            want.has_line = false;
            want.frame_start = false;
            want.flag_start = false;
            ++result.bare_ends;
        }
        if (carrying && entry.record.tag.frame_number == carried.frame_number) {
            want.frame_start = true;
            want.flag_start = carried.flag_start;
            want.reason |= carried.reason;
            carrying = false;
            ++result.carried_starts;
            result.bare_starts += !want.has_line;
        }
        if (want.frame_end && (lost[want.frame_number] || underrun_frames.count(want.frame_number))) {
            want.flag_end = true;
            want.reason |= kSramFault;
        }
        const Tag& got = received[size_t(account.bare[i] >= 0 ? account.bare[i] : account.released_as[i])].tag;
        if (got.pack() != want.pack()) {
            ++result.tag_errors;
            result.errors.push_back("written entry " + std::to_string(i) + " released as " + tag_text(got) +
                                    ", rule " + tag_text(want));
        }
    }
    for (const auto& frame : lost)
        result.frames_lost_lines += frame.second;
    return result;
}

std::string sram_text(const SramResult& result) {
    return std::to_string(result.dropped) + " entries dropped, " + std::to_string(result.overruns) + " overruns, " +
           std::to_string(result.underruns) + " underruns in " + std::to_string(result.frames_underrun) + " frames, " +
           std::to_string(result.frames_lost_lines) + " frames lost lines, " + std::to_string(result.carried_starts) +
           " frame starts carried (" + std::to_string(result.bare_starts) + " onto a bare entry), " +
           std::to_string(result.bare_ends) + " frame ends sent bare, " +
           std::to_string(result.ambiguous_starts) + " line starts too close to a pop to call" +
           (result.errors.empty() ? "" : ", first error: " + result.errors[0]);
}

void sram_checks(Bench& bench, const std::string& name, int want_dropped, int want_underruns) {
    bench.finish();
    SramResult result = check_sram(bench, bench.received, bench.overruns);
    bench.results().check(name + "-sram-rules",
                          result.errors.empty() && result.dropped >= want_dropped && result.underruns >= want_underruns,
                          sram_text(result));

    // one released line taken out must show as a drop that nobody counted
    std::vector<Record> fewer = bench.received;
    for (size_t i = fewer.size() / 2; i < fewer.size(); ++i)
        if (fewer[i].tag.has_line && !fewer[i].tag.frame_start && !fewer[i].tag.frame_end) {
            fewer.erase(fewer.begin() + long(i));
            break;
        }
    SramResult missing = check_sram(bench, fewer, bench.overruns);
    bench.results().check(name + "-sram-rules-negative", !missing.errors.empty(),
                          "a released line taken out is reported: " +
                              (missing.errors.empty() ? std::string("nothing") : missing.errors[0]));
    check_pairing(bench, name, false);
}

void snapshot_checks(Bench& bench, const std::string& name, const std::vector<std::string>& kinds_wanted);

// A frame start that an overrun moved onto a bare entry goes out without the
// snapshot words, and the overrun that dropped its start line is counted.
struct BareStartResult {
    int starts = 0, bare = 0, counted = 0, with_words = 0;
    std::string first;
};

BareStartResult check_bare_starts(const Bench& bench, const std::vector<Record>& received,
                                  const std::vector<uint64_t>& overrun_cycles) {
    BareStartResult result;
    for (const Record& record : received) {
        if (!record.tag.frame_start)
            continue;
        ++result.starts;
        if (record.tag.has_line)
            continue;
        ++result.bare;
        uint16_t number = record.tag.frame_number;
        if (tag_embedded(record.raw_tag) || !record.embedded.empty()) {
            ++result.with_words;
            if (result.first.empty())
                result.first = "frame " + std::to_string(number) + " has the snapshot on its bare entry";
        }
        bool counted = false;
        for (const auto& entry : bench.written) {
            if (!(entry.record.tag.frame_start && entry.record.tag.has_line && entry.record.tag.frame_number == number))
                continue;
            for (uint64_t pulse : overrun_cycles)
                counted |= pulse >= entry.record.cycle && pulse <= entry.record.cycle + 2;
        }
        result.counted += counted;
        if (!counted && result.first.empty())
            result.first = "frame " + std::to_string(number) + " moved onto a bare entry with no overrun at its start line";
    }
    return result;
}

void bare_start_checks(Bench& bench, const std::string& name) {
    BareStartResult result = check_bare_starts(bench, bench.received, bench.overrun_cycles);
    bench.results().check(name + "-bare-start",
                          result.bare > 0 && result.counted == result.bare && result.with_words == 0,
                          std::to_string(result.starts) + " frame starts, " + std::to_string(result.bare) +
                              " moved onto a bare entry without the snapshot, " + std::to_string(result.counted) +
                              " of them with the overrun of their start line counted" +
                              (result.first.empty() ? "" : ", first fault " + result.first));

    // the snapshot bit planted on a bare start, and the overrun pulses taken away
    std::vector<Record> planted = bench.received;
    for (Record& record : planted)
        if (record.tag.frame_start && !record.tag.has_line) {
            record.raw_tag |= uint64_t(1) << 26;
            break;
        }
    BareStartResult with_bit = check_bare_starts(bench, planted, bench.overrun_cycles);
    BareStartResult uncounted = check_bare_starts(bench, bench.received, {});
    bool rejected = with_bit.with_words > 0 && uncounted.counted < uncounted.bare;
    bench.results().check(name + "-bare-start-negative", rejected && result.bare > 0,
                          std::string("a snapshot bit on a bare start ") + (with_bit.with_words ? "is" : "is not") +
                              " rejected, and so " + (uncounted.counted < uncounted.bare ? "is" : "is not") +
                              " a bare start without its overrun");
}

// Packet side held: inside a frame, then over a frame end and the next frame
// start, and last over the whole of the next frame, whose start then goes out
// on its bare frame end
void scenario_overrun(Bench& bench) {
    start(bench);
    bench.present = true;
    bench.camera_line = 3;
    bench.run_lines(6 * kSlot);

    run_to_slot(bench, 2);
    std::printf("overrun: packet side held for 12 line periods from output line 2\n");
    bench.consumer_stall = 12 * 3300;
    bench.run_lines(3 * kSlot);

    run_to_slot(bench, 4);
    std::printf("overrun: packet side held for 50 line periods from output line 4\n");
    bench.consumer_stall = 50 * 3300;
    bench.run_lines(4 * kSlot);

    run_to_slot(bench, kLines - 4);
    std::printf("overrun: packet side held for 9 line periods from output line %d\n", kLines - 4);
    bench.consumer_stall = 9 * 3300;
    bench.run_lines(4 * kSlot);

    run_to_slot(bench, 4);
    std::printf("overrun: packet side held for %d line periods from output line 4\n", kSlot + kLines + 8);
    bench.consumer_stall = (kSlot + kLines + 8) * 3300;
    bench.run_lines(4 * kSlot);
    sram_checks(bench, "unit_output-overrun", 12, 0);
    snapshot_checks(bench, "unit_output-overrun", {"live"});
    bare_start_checks(bench, "unit_output-overrun");
}

// Decode side starved: lines stop inside a frame, lines stop between frames,
// and lines come late
void scenario_underrun(Bench& bench) {
    start(bench);
    bench.present = true;
    bench.camera_line = 3;
    bench.run_lines(6 * kSlot);

    run_to_slot(bench, 5);
    std::printf("underrun: camera lines stop for 6 line periods after output line 5\n");
    bench.camera_stopped = true;
    bench.run_lines(6);
    bench.camera_stopped = false;
    bench.run_lines(3 * kSlot);
    uint64_t inside = bench.underruns;

    run_to_slot(bench, kLines + 8);
    std::printf("underrun: camera lines stop for 20 line periods between frames\n");
    uint64_t before_gap = bench.underruns;
    bench.camera_stopped = true;
    bench.run_lines(20);
    bench.camera_stopped = false;
    bench.run_lines(3 * kSlot);
    uint64_t between = bench.underruns - before_gap;

    std::printf("underrun: 4000-sample lines for two frame slots\n");
    bench.period_override = 4000;
    bench.run_lines(2 * kSlot);
    bench.period_override = 0;
    bench.run_lines(3 * kSlot);
    bench.results().check("unit_output-underrun-gaps-negative", inside != 0,
                          "the rule for the gap between frames rejects the gap inside a frame");
    bench.results().check("unit_output-underrun-gaps", inside >= 3 && between == 0,
                          std::to_string(inside) + " underruns with lines stopped for 6 periods inside a frame, " +
                              std::to_string(between) + " with lines stopped for 20 periods between frames");
    sram_checks(bench, "unit_output-underrun", 0, 4);
}

// ---------------------------------------------------------------------------
// Embedded-data snapshot

std::string snapshot_kind(const Snapshot& snapshot) {
    int state = (snapshot.bytes[1] >> 4) & 3;
    uint8_t reason = snapshot.bytes[12];
    if (snapshot.pattern)
        return "pattern";
    if (reason & kStoreNotReady)
        return "store not ready";
    if (reason == kNoSignal)
        return state == 0 ? "no signal" : "acquiring";
    if (reason == 0 && state == 2)
        return "live";
    return "other";
}

// Every received frame start against the reference of its own tick
struct SnapshotResult {
    int starts = 0, with = 0, faults = 0, bare_starts = 0;
    std::map<std::string, int> kinds;
    std::string first;
};

const Snapshot* find_snapshot(const std::vector<Snapshot>& snapshots, uint16_t number) {
    for (auto it = snapshots.rbegin(); it != snapshots.rend(); ++it)
        if (it->number == number)
            return &*it;
    return nullptr;
}

// The store bit of byte 1 and reason bit 1 in byte 12 say the same thing on a flagged frame.
bool store_bits_agree(const Payload& bytes) {
    return bytes[12] == 0 || bool(bytes[1] & 0x40) != bool(bytes[12] & kStoreNotReady);
}

bool same_payload(const Payload& got, const Payload& want, bool first_after_reset) {
    Payload a = got, b = want;
    if (first_after_reset) {
        a[1] &= 0xBF;
        b[1] &= 0xBF;
        a[12] &= ~kStoreNotReady;
        b[12] &= ~kStoreNotReady;
    }
    return a == b;
}

SnapshotResult check_snapshots(const std::vector<Record>& received, const std::vector<Snapshot>& snapshots,
                               bool model = false, bool verbose = false) {
    SnapshotResult result;
    auto fault = [&](const std::string& text) {
        if (result.first.empty())
            result.first = text;
        if (++result.faults <= 12 && verbose)
            std::printf("snapshot: %s\n", text.c_str());
    };
    for (const Record& record : received) {
        bool embedded = tag_embedded(record.raw_tag);
        std::string head = "frame " + std::to_string(record.tag.frame_number) + ": ";
        // A frame start moved onto a bare entry keeps its stamp but has no slot for the words.
        if (record.tag.frame_start && !record.tag.has_line) {
            ++result.bare_starts;
            const Snapshot* snapshot = find_snapshot(snapshots, record.tag.frame_number);
            int stamp = tag_stamp(record.raw_tag);
            if (embedded || !record.embedded.empty())
                fault(head + "snapshot bit or words on a frame start moved onto a bare entry");
            else if (snapshot && stamp != snapshot->stamps[0] && stamp != snapshot->stamps[1])
                fault(head + "bare frame start with stamp " + std::to_string(stamp) + ", line count at its tick " +
                      std::to_string(snapshot->stamps[0]));
            continue;
        }
        if (!record.tag.frame_start) {
            if (embedded || tag_stamp(record.raw_tag) || !record.embedded.empty())
                fault(head + "snapshot bit or stamp on an entry that is not a frame start (" + tag_text(record.tag) + ")");
            continue;
        }
        ++result.starts;
        const Snapshot* snapshot = find_snapshot(snapshots, record.tag.frame_number);
        if (!snapshot) {
            fault(head + "no frame start tick in the reference");
            continue;
        }
        if (embedded != snapshot->wanted) {
            fault(head + "has_embedded " + std::to_string(embedded) + ", enable at its tick " +
                  std::to_string(snapshot->wanted));
            continue;
        }
        int stamp = tag_stamp(record.raw_tag);
        if (stamp != snapshot->stamps[0] && stamp != snapshot->stamps[1])
            fault(head + "stamp " + std::to_string(stamp) + ", line count at its tick " +
                  std::to_string(snapshot->stamps[0]));
        if (!embedded)
            continue;
        ++result.with;
        Payload bytes = payload_bytes(record.embedded);
        if (record.embedded.size() != kSnapshotWords || record.words.size() != 640)
            fault(head + std::to_string(record.embedded.size()) + " snapshot words and " +
                  std::to_string(record.words.size()) + " line words");
        else if (!same_payload(bytes, model ? snapshot->model_bytes : snapshot->bytes, snapshot->first_after_reset))
            fault(head + "payload " + bytes_text(bytes) + ", " + (model ? "model " : "reference ") +
                  bytes_text(model ? snapshot->model_bytes : snapshot->bytes) + " (" + snapshot_kind(*snapshot) + ")");
        else if (!store_bits_agree(bytes))
            fault(head + "payload " + bytes_text(bytes) + " has a store bit that contradicts reason bit 1");
        else
            ++result.kinds[snapshot_kind(*snapshot)];
    }
    return result;
}

std::string kinds_text(const SnapshotResult& result) {
    std::string text;
    for (auto& kind : result.kinds)
        text += (text.empty() ? "" : ", ") + std::to_string(kind.second) + " " + kind.first;
    return text;
}

void snapshot_checks(Bench& bench, const std::string& name, const std::vector<std::string>& kinds_wanted) {
    SnapshotResult result = check_snapshots(bench.received, bench.snapshots, false, true);
    std::string missing;
    for (const std::string& kind : kinds_wanted)
        if (!result.kinds.count(kind))
            missing += (missing.empty() ? ", no " : " or ") + kind + " frame";
    bench.results().check(name + "-snapshot", result.faults == 0 && missing.empty() && result.with > 0,
                          std::to_string(result.starts) + " frame starts, " + std::to_string(result.with) +
                              " with a snapshot equal to the reference: " + kinds_text(result) + missing +
                              (result.first.empty() ? "" : ", first fault " + result.first));

    // plant a changed status bit and another frame's bytes in copies of the reference
    int rejected = 0;
    for (int plant = 0; plant < 2; ++plant) {
        std::vector<Snapshot> copy = bench.snapshots;
        for (size_t i = copy.size() / 2; i + 1 < copy.size(); ++i) {
            if (!copy[i].wanted || !copy[i + 1].wanted)
                continue;
            if (plant == 0)
                copy[i].bytes[1] ^= 0x40;
            else
                std::swap(copy[i].bytes, copy[i + 1].bytes);
            break;
        }
        rejected += check_snapshots(bench.received, copy).faults > 0;
    }
    SnapshotResult model = check_snapshots(bench.received, bench.snapshots, true, true);
    bench.results().check(name + "-snapshot-model", model.faults == 0 && model.with > 0,
                          std::to_string(model.with) + " snapshots against the system model's payload" +
                              (model.first.empty() ? "" : ", first fault " + model.first));
    bench.results().check(name + "-snapshot-negative", rejected == 2,
                          std::to_string(rejected) + " of 2 planted reference faults rejected (store bit, bytes of the next frame)");
}

// Smallest time from a start entry at the line SRAM's write port to the next
// frame start tick, in dec cycles. The timer holds one snapshot, so a start
// entry taken after the next tick would carry the next frame's bytes.
long start_entry_margin(const std::vector<Bench::Written>& written, const std::vector<Snapshot>& snapshots,
                        int& entries) {
    long margin = LONG_MAX;
    entries = 0;
    for (const auto& entry : written) {
        if (!entry.record.tag.frame_start || !entry.record.tag.has_line)
            continue;
        const Snapshot* own = find_snapshot(snapshots, entry.record.tag.frame_number);
        if (!own)
            continue;
        for (const Snapshot& next : snapshots)
            if (next.cycle > own->cycle) {
                margin = std::min(margin, long(next.cycle) - long(entry.record.cycle));
                ++entries;
                break;
            }
    }
    return margin;
}

void margin_checks(Bench& bench, const std::string& name) {
    int entries = 0;
    long margin = start_entry_margin(bench.written, bench.snapshots, entries);
    bench.results().check(name + "-start-entry", entries > 0 && margin > 0,
                          std::to_string(entries) + " start entries written before the next frame start tick, " +
                              std::to_string(margin) + " dec cycles ahead of it at the least");
    std::vector<Bench::Written> late = bench.written;
    for (auto& entry : late)
        if (entry.record.tag.frame_start && entry.record.tag.has_line && entry.record.tag.frame_number > 3) {
            entry.record.cycle += uint64_t(kSlot) * kLinePeriod;
            break;
        }
    int ignored = 0;
    bench.results().check(name + "-start-entry-negative", start_entry_margin(late, bench.snapshots, ignored) <= 0,
                          "a start entry moved one frame slot later is reported");
}

// Run to the given fraction of a line before or after a frame start tick
void run_near_start(Bench& bench, double lines) {
    if (lines < 0) {
        bench.run_until([&] { return bench.frame_start_ahead() == 2 && bench.cycles_to_tick() < 100; }, 3 * kSlot);
        bench.run_lines(1 + lines);
    } else {
        bench.run_until([&] { return bench.frame_start_ahead() == 1 && bench.cycles_to_tick() < 100; }, 3 * kSlot);
        bench.run_lines(0.1 + lines);
    }
}

// The enable switched one line before, on, and one line after a frame start
// tick. The frame takes the setting it sees on its own tick, whole.
struct Toggle {
    std::string when;
    uint64_t tick;
    bool value;
};

std::string toggle_fault(const Bench& bench, const Toggle& toggle, bool value_on_or_after) {
    const Snapshot* frame = nullptr;
    for (const Snapshot& snapshot : bench.snapshots) {
        bool started_after = toggle.when == "after" ? snapshot.tick > toggle.tick : snapshot.tick >= toggle.tick;
        if (started_after) {
            frame = &snapshot;
            break;
        }
    }
    if (!frame)
        return toggle.when + ": no frame start after the change";
    for (const Record& record : bench.received)
        if (record.tag.frame_start && record.tag.has_line && record.tag.frame_number == frame->number) {
            bool embedded = tag_embedded(record.raw_tag);
            if (embedded != value_on_or_after || record.embedded.size() != (embedded ? size_t(kSnapshotWords) : 0u))
                return toggle.when + ": frame " + std::to_string(frame->number) + " has_embedded " +
                       std::to_string(embedded) + " with " + std::to_string(record.embedded.size()) + " words";
            return "";
        }
    return toggle.when + ": frame " + std::to_string(frame->number) + " not received";
}

void scenario_embedded(Bench& bench) {
    start(bench);
    bench.decoder_steps = true;
    std::printf("embedded: no camera\n");
    bench.run_lines(2 * kSlot);
    std::printf("embedded: camera appears\n");
    bench.present = true;
    bench.camera_line = 3;
    bench.run_lines(6 * kSlot);

    // A camera shifted by s ticks against the flywheel relocks at frame
    // position 45 - s, here inside the lines of a flagged frame and then one
    // tick after its start, the closest two frame starts can come.
    for (int target : {8, 0}) {
        std::printf("embedded: camera lost, then back at flywheel position %d\n", target);
        bench.present = false;
        bench.run_lines(kSlot + 11);
        bench.camera_line += (45 - target + kSlot) % kSlot;
        bench.present = true;
        bench.run_lines(7 * kSlot);
    }

    std::printf("embedded: test pattern\n");
    bench.settings.pattern_enable = true;
    bench.run_lines(2 * kSlot);
    bench.settings.pattern_enable = false;
    bench.run_lines(3 * kSlot);

    std::vector<Toggle> toggles;
    std::printf("embedded: enable cleared one line before a frame start tick\n");
    run_near_start(bench, -1);
    bench.embedded_enable = false;
    toggles.push_back({"before", bench.ticks(), false});
    bench.run_lines(kSlot);

    std::printf("embedded: enable set on a frame start tick\n");
    bench.before_tick = [&] {
        if (bench.model().frame_position() != kSlot - 1)
            return;
        bench.embedded_enable = true;
        toggles.push_back({"at", bench.ticks(), true});
        bench.before_tick = nullptr;
    };
    bench.run_lines(2 * kSlot);

    std::printf("embedded: enable cleared one line after a frame start tick\n");
    run_near_start(bench, 1);
    bench.embedded_enable = false;
    toggles.push_back({"after", bench.ticks(), false});
    bench.run_lines(2 * kSlot);
    run_near_start(bench, -1);
    bench.embedded_enable = true;
    toggles.push_back({"before", bench.ticks(), true});
    bench.run_lines(2 * kSlot);

    // the frame after an "after" change keeps the old setting
    std::string faults, negative;
    for (const Toggle& toggle : toggles) {
        std::string fault = toggle_fault(bench, toggle, toggle.value);
        std::string opposite = toggle_fault(bench, toggle, !toggle.value);
        if (toggle.when == "after") {
            // the frame in progress kept the old value
            Toggle previous = toggle;
            previous.when = "before";
            previous.tick = 0;
            for (const Snapshot& snapshot : bench.snapshots)
                if (snapshot.tick < toggle.tick)
                    previous.tick = snapshot.tick;
            std::string kept = toggle_fault(bench, previous, !toggle.value);
            if (!kept.empty())
                fault += (fault.empty() ? "" : "; ") + std::string("frame in progress: ") + kept;
        }
        if (!fault.empty())
            faults += (faults.empty() ? "" : "; ") + fault;
        if (opposite.empty())
            negative += (negative.empty() ? "" : "; ") + toggle.when;
    }
    bench.results().check("unit_output-embedded-enable", faults.empty() && toggles.size() == 4,
                          std::to_string(toggles.size()) + " changes of the enable (before, on, after and before a frame start tick)" +
                              (faults.empty() ? ", every frame follows the value at its own tick" : ": " + faults));
    bench.results().check("unit_output-embedded-enable-negative", negative.empty() && toggles.size() == 4,
                          negative.empty() ? "the opposite value is rejected at every change"
                                           : "the opposite value passes at " + negative);
    snapshot_checks(bench, "unit_output-embedded", {"live", "no signal", "acquiring", "pattern"});
    margin_checks(bench, "unit_output-embedded");

    // a relock cut frame must have been received
    int cut = 0;
    for (const Record& record : bench.received)
        cut += !record.tag.has_line && record.tag.frame_end && record.tag.reason == kCut;
    bench.results().check("unit_output-embedded-relock-cut", cut >= 2,
                          std::to_string(cut) + " frames cut at the relock, their snapshots taken at their start");
    standard_checks(bench, "unit_output-embedded");
}

// Bytes 16 to 19 of every received payload against the timestamp of its
// own snapshot cycle, with the gain bytes from the same cycle, by kind of frame
struct TimestampResult {
    std::map<std::string, int> kinds;
    int frames = 0, faults = 0;
    std::string first;
};

uint32_t payload_timestamp(const Payload& bytes, bool big_endian = false) {
    uint32_t value = 0;
    for (int b = 0; b < 4; ++b)
        value |= uint32_t(bytes[16 + (big_endian ? 3 - b : b)]) << (8 * b);
    return value;
}

TimestampResult check_timestamps(const Bench& bench, int shift, bool big_endian) {
    TimestampResult result;
    std::set<int> cut;
    for (const Record& record : bench.received)
        if (!record.tag.has_line && record.tag.frame_end && record.tag.reason == kCut)
            cut.insert(record.tag.frame_number);
    for (const Record& record : bench.received) {
        if (!record.tag.frame_start || !tag_embedded(record.raw_tag))
            continue;
        const Snapshot* snapshot = find_snapshot(bench.snapshots, record.tag.frame_number);
        Payload bytes = payload_bytes(record.embedded);
        ++result.frames;
        std::string kind = cut.count(record.tag.frame_number) ? "relock cut" : snapshot ? snapshot_kind(*snapshot) : "unknown";
        uint32_t got = payload_timestamp(bytes, big_endian);
        uint32_t want = snapshot ? payload_timestamp(snapshot->bytes) + uint32_t(shift) : 0;
        uint16_t gain = uint16_t(bytes[2] | bytes[3] << 8);
        bool ok = snapshot && record.embedded.size() == kSnapshotWords && got == want && gain == Bench::gain_of(got);
        if (ok) {
            ++result.kinds[kind];
        } else if (result.faults++ == 0) {
            char text[160];
            std::snprintf(text, sizeof text, "frame %u (%s): timestamp 0x%08X, reference 0x%08X, gain 0x%04X of cycle 0x%08X",
                          record.tag.frame_number, kind.c_str(), got, want, gain, Bench::gain_of(got));
            result.first = text;
        }
    }
    return result;
}

// Every kind of frame with its timestamp: no signal, acquiring, live, a
// flagged frame cut at a relock, the field store not ready, the test pattern
// A camera that line lock tracks without lock, 0.3 % slow, sends its flagged
// frames on the flywheel, then comes into range and relocks
void scenario_flywheel(Bench& bench) {
    start(bench);
    bench.present = true;
    bench.line_lock_off = true;
    bench.ppm = 3000;
    bench.run_lines(6 * kSlot);

    // timestamps of the flagged frame starts, from bytes 16 to 19 of their snapshots
    std::vector<uint32_t> starts;
    for (const Record& record : bench.received)
        if (record.tag.frame_start && record.tag.flag_start && record.embedded.size() == kSnapshotWords)
            starts.push_back(record.embedded[4]);
    auto worst_off = [&](double line) {
        double worst = 0;
        for (size_t k = 1; k < starts.size(); ++k)
            worst = std::max(worst, std::fabs(double(starts[k] - starts[k - 1]) - kSlot * line));
        return worst;
    };
    double off = worst_off(kLinePeriod);
    bench.results().check("unit_output-flywheel-rate", starts.size() >= 4 && off <= 18,
                          std::to_string(starts.size()) + " flagged starts, intervals at most " +
                              std::to_string(int(off)) + " cycles from " + std::to_string(kSlot) +
                              " lines of 3600, limit 18");
    double camera_line = kLinePeriod * 1.003;
    bench.results().check("unit_output-flywheel-rate-negative", !(starts.size() >= 4 && worst_off(camera_line) <= 18),
                          "the same starts are rejected against the camera's own lines of 3610.8 cycles");

    // back in range
    long back = long(bench.ticks());
    bench.ppm = 0;
    bench.line_lock_off = false;
    bench.run_lines(8 * kSlot);
    long first_live = -1;
    for (long tick : bench.live_start_ticks)
        if (tick >= back && first_live < 0)
            first_live = tick;
    bench.results().check("unit_output-flywheel-relock", first_live >= 0 && first_live - back <= 10 * kField,
                          "first live frame " + std::to_string(first_live - back) +
                              " ticks after the camera came into range, limit ten fields");

    // Replug with the camera's ticks 900 cycles behind the flywheel's, at
    // field phases that put the live start just after a flagged frame start.
    // Reads 3000 cycles late keep the fetch of pair 0 running past the
    // flywheel's frame start, so its start entry waits behind the fetch.
    std::vector<int> cut_lines;
    bench.read_latency = 3000;
    for (int target : {44, 45, 0, 1}) {
        bench.present = false;
        bench.run_lines(kSlot + 11);
        bench.phase_shift = 900;
        bench.camera_line += (45 - target + kSlot) % kSlot;
        bench.present = true;
        size_t lives = bench.live_start_ticks.size();
        size_t seen = bench.received.size();
        bench.run_until([&] { return bench.live_start_ticks.size() > lives; }, 12 * kField);
        bench.run_lines(kSlot + 20);

        // lines of the frame that the relock cut
        int lines = -1, open_lines = 0;
        for (size_t k = seen; k < bench.received.size(); ++k) {
            const Record& record = bench.received[k];
            if (record.tag.frame_start)
                open_lines = 0;
            open_lines += record.tag.has_line;
            if (record.tag.frame_end && record.tag.flag_end && record.tag.reason == kCut && lines < 0)
                lines = open_lines;
        }
        cut_lines.push_back(lines);
        std::printf("flywheel: replug for position %d, cut frame of %d lines\n", target, lines);
    }
    auto shortest = [](const std::vector<int>& lines) {
        int best = INT_MAX;
        for (int value : lines)
            if (value >= 0)
                best = std::min(best, value);
        return best;
    };
    std::string listed;
    for (int value : cut_lines)
        listed += (listed.empty() ? "" : " ") + std::to_string(value);
    bench.results().check("unit_output-flywheel-short-cut", shortest(cut_lines) <= 1,
                          "cut frames of " + listed + " lines, one of at most its line 0 needed");
    std::vector<int> longer = cut_lines;
    for (int& value : longer)
        value = value >= 0 ? value + 2 : value;
    bench.results().check("unit_output-flywheel-short-cut-negative", !(shortest(longer) <= 1),
                          "the same cuts two lines longer are rejected");
    standard_checks(bench, "unit_output-flywheel");
    snapshot_checks(bench, "unit_output-flywheel", {"live", "no signal", "acquiring"});
}

void scenario_timestamp(Bench& bench) {
    start(bench);
    bench.gain_from_timestamp = true;
    std::printf("timestamp: no camera\n");
    bench.run_lines(2 * kSlot);
    std::printf("timestamp: camera appears\n");
    bench.present = true;
    bench.camera_line = 3;
    bench.run_lines(6 * kSlot);
    std::printf("timestamp: camera lost, then back inside a flagged frame\n");
    bench.present = false;
    bench.run_lines(kSlot + 11);
    bench.camera_line += (45 - 8 + kSlot) % kSlot;
    bench.present = true;
    bench.run_lines(7 * kSlot);
    std::printf("timestamp: field store drops in the line before a frame start tick\n");
    run_near_start(bench, -0.08);
    bench.store_ready = false;
    bench.run_lines(0.04);
    bench.store_ready = true;
    bench.run_lines(3 * kSlot);
    std::printf("timestamp: test pattern\n");
    bench.settings.pattern_enable = true;
    bench.run_lines(2 * kSlot);
    bench.settings.pattern_enable = false;
    bench.run_lines(2 * kSlot);

    TimestampResult result = check_timestamps(bench, 0, false);
    std::string kinds, missing;
    for (const char* kind : {"no signal", "acquiring", "live", "relock cut", "store not ready", "pattern"}) {
        int count = result.kinds.count(kind) ? result.kinds[kind] : 0;
        kinds += (kinds.empty() ? "" : ", ") + std::to_string(count) + " " + kind;
        if (!count)
            missing += (missing.empty() ? ", none " : " or ") + std::string(kind);
    }
    bench.results().check("unit_output-timestamp-kinds", result.faults == 0 && missing.empty(),
                          std::to_string(result.frames) + " payloads, bytes 16 to 19 the timestamp of the snapshot "
                          "cycle and bytes 2 and 3 the gain of that cycle: " + kinds + missing +
                              (result.first.empty() ? "" : ", first fault " + result.first));
    int early = check_timestamps(bench, -1, false).faults, late = check_timestamps(bench, 1, false).faults;
    int swapped = check_timestamps(bench, 0, true).faults;
    bench.results().check("unit_output-timestamp-kinds-negative",
                          result.frames > 0 && early == result.frames && late == result.frames && swapped == result.frames,
                          "a reference one cycle early rejects " + std::to_string(early) + ", one cycle late " +
                              std::to_string(late) + ", bytes read most significant first " + std::to_string(swapped) +
                              " of " + std::to_string(result.frames) + " payloads");
    snapshot_checks(bench, "unit_output-timestamp", {"live", "no signal", "acquiring", "store not ready", "pattern"});
    standard_checks(bench, "unit_output-timestamp");
}

// The store drops for 144 cycles after the field write of the line before a
// frame start, so that tick has store_ok low although the store is ready
// again on it. The next live frame has lost its previous bottom field.
void scenario_embedded_store(Bench& bench) {
    start(bench);
    bench.decoder_steps = true;
    bench.present = true;
    bench.camera_line = 3;
    bench.run_lines(7 * kSlot);
    std::printf("embedded_store: field store drops in the line before a frame start tick\n");
    run_near_start(bench, -0.08);
    bench.store_ready = false;
    bench.run_lines(0.04);
    bench.store_ready = true;
    bench.run_lines(5 * kSlot);
    snapshot_checks(bench, "unit_output-embedded_store", {"live", "store not ready"});
    margin_checks(bench, "unit_output-embedded_store");
    content_checks(bench, "unit_output-embedded_store", 0);
    standard_checks(bench, "unit_output-embedded_store");
}

// A byte reset over a frame start tick, released at three points before the
// line SRAM takes the start entry, and one in the middle of the snapshot words
void scenario_embedded_resets(Bench& bench) {
    start(bench);
    bench.decoder_steps = true;
    bench.present = true;
    bench.camera_line = 3;
    bench.run_lines(7 * kSlot);

    // tick to the line SRAM's start entry, and on to the push of its tag
    long gap = -1;
    uint64_t push = 0;
    for (const auto& entry : bench.written)
        if (entry.record.tag.frame_start && entry.push_byte > entry.start_byte) {
            const Snapshot* snapshot = find_snapshot(bench.snapshots, entry.record.tag.frame_number);
            if (snapshot)
                gap = long(entry.record.cycle) - long(snapshot->cycle);
            push = entry.push_byte - entry.start_byte;
        }
    std::printf("embedded_resets: start entry %ld dec cycles after its tick, its tag pushed %llu byte cycles later\n",
                gap, (unsigned long long)push);

    // Hold byte in reset from `from` to `to` dec cycles about a frame start
    // tick. The releases step across the start entry's line_start, so the
    // crossing's handshake ends before, inside and after the short gap between
    // the snapshot and the entry, and once while the entry's words are written.
    struct Hit {
        long from, to;
        uint64_t release;
        uint16_t frame;
    };
    std::vector<Hit> hits;
    for (long to : {-40L, -25L, -15L, -8L, -3L, 0L, 3L, 6L, 10L, 20L})
        hits.push_back({-200, to, 0, 0});
    hits.push_back({200, 500, 0, 0});
    for (Hit& hit : hits) {
        bench.run_until([&] { return bench.frame_start_ahead() == 1 && bench.cycles_to_tick() < 400; }, 3 * kSlot);
        uint64_t ticks = bench.ticks();
        if (hit.from < 0) {
            bench.run_until([&] { return bench.cycles_to_tick() < -hit.from; }, 1);
        } else {
            bench.run_until([&] { return bench.ticks() > ticks; }, 1);
            bench.run_lines(double(hit.from) / kLinePeriod);
        }
        bench.reset_byte(int(double(hit.to - hit.from) * 74.25 / 81), false);
        bench.run_lines(double(hit.to - hit.from + 30) / kLinePeriod);
        hit.release = bench.dec_cycle();
        hit.frame = bench.snapshots.empty() ? 0 : bench.snapshots.back().number;
        std::printf("embedded_resets: byte reset from %ld to %ld dec cycles about the tick of frame %u\n", hit.from,
                    hit.to, hit.frame);
        bench.run_lines(2 * kSlot);
    }

    std::printf("embedded_resets: byte reset in the middle of the snapshot words\n");
    bench.run_until([&] { return bench.consumer_embedded() && bench.consumer_words_left() == 643; }, 3 * kSlot);
    bool inside = bench.consumer_embedded() && bench.consumer_words_left() == 643;
    uint16_t cut_frame = bench.snapshots.empty() ? 0 : bench.snapshots.back().number;
    bench.reset_byte(30, false);
    uint64_t burst_reset = bench.dec_cycle();
    bench.run_lines(3 * kSlot);

    // the next frame after each reset carries its own bytes
    auto next_own = [&](uint64_t after, const std::vector<Snapshot>& snapshots, std::string& note) {
        for (const Record& record : bench.received) {
            if (!(record.tag.frame_start && record.tag.has_line) || record.cycle < after)
                continue;
            const Snapshot* snapshot = find_snapshot(snapshots, record.tag.frame_number);
            bool own = snapshot && tag_embedded(record.raw_tag) && record.embedded.size() == kSnapshotWords &&
                       payload_bytes(record.embedded) == snapshot->bytes;
            note += " " + std::to_string(record.tag.frame_number) + (own ? " own" : " not own");
            return own;
        }
        note += " none";
        return false;
    };
    std::string note;
    int own = 0;
    for (const Hit& hit : hits) {
        bool sent = false;
        for (const Record& record : bench.received)
            sent |= record.tag.frame_start && record.tag.frame_number == hit.frame;
        note += " frame " + std::to_string(hit.frame) + (sent ? " sent," : " dropped,") + " next";
        own += next_own(hit.release, bench.snapshots, note);
        note += ";";
    }
    bench.results().check("unit_output-embedded-reset-gap", own == int(hits.size()) && gap >= 0 && push > 0,
                          "start entry " + std::to_string(gap) + " dec cycles after its tick, its tag pushed " +
                              std::to_string(push) + " byte cycles later;" + note);
    std::string burst_note;
    bool burst_own = next_own(burst_reset, bench.snapshots, burst_note);
    bench.results().check("unit_output-embedded-reset-burst", inside && burst_own,
                          std::string("reset ") + (inside ? "inside" : "outside") + " the snapshot words of frame " +
                              std::to_string(cut_frame) + ", next frame" + burst_note);

    // another frame's bytes in the reference must be refused
    std::vector<Snapshot> shifted = bench.snapshots;
    for (size_t i = 0; i + 1 < shifted.size(); ++i)
        shifted[i].bytes = shifted[i + 1].bytes;
    std::string shifted_note;
    bench.results().check("unit_output-embedded-reset-negative", !next_own(hits.empty() ? 0 : hits[0].release, shifted, shifted_note),
                          "the next frame's bytes as the reference are rejected:" + shifted_note);
    snapshot_checks(bench, "unit_output-embedded-resets", {"live"});
    margin_checks(bench, "unit_output-embedded-resets");
    standard_checks(bench, "unit_output-embedded-resets", true);
}

// ---------------------------------------------------------------------------
// Dec resets swept across the entries of the line SRAM's port side

const uint32_t kBlackWord = 0x10801080;

// Colour bars, the same 640 words on every pattern line
std::vector<uint32_t> colour_bar_words() {
    static const uint8_t bars[8][3] = {{180, 128, 128}, {168, 44, 136}, {145, 147, 44}, {133, 63, 52},
                                       {63, 193, 204},  {51, 109, 212}, {28, 212, 120}, {16, 128, 128}};
    std::vector<uint32_t> words(640);
    for (int w = 0; w < 640; ++w) {
        const uint8_t* bar = bars[2 * w / 160];
        words[w] = uint32_t(bar[1]) | uint32_t(bar[0]) << 8 | uint32_t(bar[2]) << 16 | uint32_t(bar[0]) << 24;
    }
    return words;
}

// One dec reset. Its frame started on `tick`, the reset came `offset` dec
// cycles later and the port side saw crossing_ready fall in byte cycle `fall`.
struct Cut {
    uint64_t tick = 0, tick_byte = 0;
    long offset = 0;
    uint64_t fall = 0;
    bool follower = false;  // only restarts the frame after an early reset
};

// Byte cycles from a frame's tick to the port-side events of its first lines
struct CutTimes {
    long push = 0;                   // start entry's tag pushed on the write side
    long start_taken = 0, start_done = 0;
    long line_taken = 0, line_done = 0;  // line 1
    long next_taken = 0;             // line 2
};

// Hold dec in reset, then tick on the first dec cycle at least kCutLead after
// the release whose number is a multiple of 12. Twelve dec cycles are exactly
// eleven byte cycles, so every frame meets the byte clock at the same phase and
// a reset moved by one dec cycle moves the fall by at most one byte cycle.
const int kCutReset = 24, kCutLead = 100;

void reset_then_tick(Bench& bench, Cut& next) {
    bench.reset_dec(kCutReset, false);
    uint64_t target = bench.dec_cycle() + kCutReset + kCutLead;
    target += (12 - target % 12) % 12;
    bench.run_until([&] { return bench.dec_cycle() + 1 >= target; }, 2);
    bench.force_tick();
    uint64_t ticks = bench.ticks();
    bench.run_until([&] { return bench.ticks() > ticks; }, 1);
    next.tick = bench.dec_cycle();
    next.tick_byte = bench.byte_cycle();
}

void cut_frame(Bench& bench, Cut& cut, Cut& next) {
    bench.run_until([&] { return bench.dec_cycle() >= cut.tick + uint64_t(cut.offset); },
                    double(cut.offset) / kLinePeriod + 2);
    size_t falls = bench.crossing_falls.size();
    reset_then_tick(bench, next);
    cut.fall = falls < bench.crossing_falls.size() ? bench.crossing_falls[falls] : 0;
}

// Port-side events of the frame started on `cut.tick`, from its own entries
bool frame_times(const Bench& bench, const Cut& cut, CutTimes& times) {
    int found = 0;
    for (const auto& entry : bench.written)
        if (entry.record.cycle >= cut.tick && entry.record.tag.frame_start && entry.push_byte &&
            entry.push_byte <= cut.fall) {
            times.push = long(entry.push_byte) - long(cut.tick_byte);
            ++found;
            break;
        }
    int line = 0;
    for (const Record& record : bench.received) {
        if (record.taken_byte <= cut.tick_byte || !record.tag.has_line)
            continue;
        if (record.taken_byte > cut.fall)
            break;
        long taken = long(record.taken_byte - cut.tick_byte), done = long(record.done_byte - cut.tick_byte);
        if (line == 0) {
            times.start_taken = taken;
            times.start_done = done;
        } else if (line == 1) {
            times.line_taken = taken;
            times.line_done = done;
        } else {
            times.next_taken = taken;
            break;
        }
        ++line;
    }
    return found && line == 2;
}

// Snapshot reference of the frame whose tick was on dec cycle `tick`
const Snapshot* tick_snapshot(const std::vector<Snapshot>& snapshots, uint64_t tick) {
    for (const Snapshot& snapshot : snapshots)
        if (snapshot.cycle >= tick && snapshot.cycle < tick + 100)
            return &snapshot;
    return nullptr;
}

// Words that an entry of these frames must carry
std::vector<uint32_t> reference_words(const Snapshot* snapshot, bool embedded) {
    std::vector<uint32_t> words;
    if (embedded) {
        Payload bytes = snapshot ? snapshot->bytes : Payload{};
        for (int w = 0; w < kSnapshotWords; ++w)
            words.push_back(pack_word(&bytes[4 * w]));
    }
    std::vector<uint32_t> bars = colour_bar_words();
    words.insert(words.end(), bars.begin(), bars.end());
    return words;
}

// Every frame here is the first after a dec reset, so the store bit of byte 1
// and reason bit 1 of byte 12 are left out, as in same_payload.
uint32_t word_mask(size_t index, bool embedded) {
    if (!embedded)
        return 0xFFFFFFFF;
    if (index == 0)
        return ~(uint32_t(0x40) << 8);
    if (index == 3)
        return ~uint32_t(kStoreNotReady);
    return 0xFFFFFFFF;
}

std::vector<uint32_t> all_words(const Record& record) {
    std::vector<uint32_t> words = record.embedded;
    words.insert(words.end(), record.words.begin(), record.words.end());
    return words;
}

// From the fall on, an entry may carry at most `allowance` more reference
// words, then only black words.
bool black_rest(const std::vector<uint32_t>& got, const std::vector<uint32_t>& want, bool embedded, size_t before,
                size_t allowance, size_t& real_after) {
    if (got.size() != want.size())
        return false;
    auto same = [&](size_t i) { return (got[i] & word_mask(i, embedded)) == (want[i] & word_mask(i, embedded)); };
    before = std::min(before, got.size());
    for (size_t end = before; end <= std::min(got.size(), before + allowance); ++end) {
        if (end > before && !same(end - 1))
            return false;
        bool black = true;
        for (size_t i = end; i < got.size() && black; ++i)
            black = got[i] == kBlackWord;
        if (black) {
            real_after = end - before;
            return true;
        }
    }
    return false;
}

bool exact_words(const std::vector<uint32_t>& got, const std::vector<uint32_t>& want, bool embedded,
                 size_t& first_wrong) {
    if (got.size() != want.size()) {
        first_wrong = std::min(got.size(), want.size());
        return false;
    }
    for (size_t i = 0; i < got.size(); ++i)
        if ((got[i] & word_mask(i, embedded)) != (want[i] & word_mask(i, embedded))) {
            first_wrong = i;
            return false;
        }
    return true;
}

// Judgement of every cut against the entries received around it
struct CutResult {
    int cuts = 0, frames_open = 0, ends = 0, ends_wrong = 0, tails = 0, tails_wrong = 0;
    int starts = 0, starts_wrong = 0, lines = 0, lines_wrong = 0, left_over = 0;
    size_t most_real_after = 0;
    std::vector<bool> whole_start;  // by frame: its start entry taken whole and equal to the reference
    std::vector<bool> cut_inside;   // by frame: an entry in progress at its fall
    std::string first_end, first_tail, first_start, first_line;
};

// Words already fetched when the crossing drops may still go out as written.
const size_t kRealAfterFall = 2;

// The last element of `frames` is the frame after the last cut, with no fall.
CutResult judge_cuts(const Bench& bench, const std::vector<Record>& received, const std::vector<Cut>& frames,
                     bool embedded) {
    CutResult result;
    auto note = [](std::string& first, const std::string& text) {
        if (first.empty())
            first = text;
    };
    size_t next = 0;
    while (next < received.size() && received[next].taken_byte <= frames[0].tick_byte)
        ++next;

    result.whole_start.assign(frames.size(), false);
    result.cut_inside.assign(frames.size(), false);
    bool open = false;
    for (size_t c = 0; c < frames.size(); ++c) {
        const Cut& frame = frames[c];
        bool last = c + 1 == frames.size();
        uint64_t fall = last ? UINT64_MAX : frame.fall;
        std::string head = c == 0 ? std::string("timed frame: ")
                                  : "frame " + std::to_string(c) + ", after a reset " +
                                        std::to_string(frames[c - 1].offset) + " dec cycles into the frame before: ";
        std::vector<const Record*> segment;
        while (next < received.size() && received[next].taken_byte <= fall)
            segment.push_back(&received[next++]);
        size_t i = 0;

        // bare frame end of the frame cut before
        if (open) {
            const Record* end = segment.empty() ? nullptr : segment[0];
            ++result.ends;
            if (!end || end->tag.has_line || !end->tag.frame_end || !end->tag.flag_end || end->tag.reason != kReset ||
                end->tag.frame_number != 1) {
                ++result.ends_wrong;
                note(result.first_end, head + "first entry " + (end ? tag_text(end->tag) : std::string("none")) +
                                           ", not the bare frame end of frame 1 with reason 0x04");
            } else {
                ++i;
            }
        }

        // lines of the frame started on this tick, the last one maybe cut
        const Snapshot* snapshot = tick_snapshot(bench.snapshots, frame.tick);
        bool started = false;
        for (int line = 0; i < segment.size(); ++i, ++line) {
            const Record& record = *segment[i];
            bool start = line == 0;
            bool packet = start && embedded;
            int& count = start ? result.starts : result.lines;
            int& wrong = start ? result.starts_wrong : result.lines_wrong;
            std::string& first = start ? result.first_start : result.first_line;
            ++count;
            started |= start;
            bool tag_ok = record.tag.has_line && record.tag.frame_start == start && !record.tag.frame_end &&
                          !record.tag.flag_start && !record.tag.flag_end && record.tag.frame_number == 1 &&
                          tag_embedded(record.raw_tag) == packet;
            if (!tag_ok || (packet && !snapshot)) {
                ++wrong;
                note(first, head + "entry " + tag_text(record.tag) + (packet && !snapshot ? " without a reference snapshot" : "") +
                                ", line " + std::to_string(line) + " of frame 1 wanted");
                continue;
            }
            std::vector<uint32_t> want = reference_words(snapshot, packet);
            std::vector<uint32_t> got = all_words(record);
            bool cut = !last && record.done_byte >= fall;
            size_t before = got.size();
            if (cut)
                before = std::min(got.size(), fall > record.first_word_byte ? size_t(fall - record.first_word_byte) : 0);

            // words taken before the fall, or every word of an entry not cut
            std::vector<uint32_t> taken(got.begin(), got.begin() + long(before));
            std::vector<uint32_t> owed(want.begin(), want.begin() + long(std::min(before, want.size())));
            size_t mismatch = 0;
            char text[200];
            bool own = got.size() == want.size() && exact_words(taken, owed, packet, mismatch);
            if (!own) {
                ++wrong;
                std::snprintf(text, sizeof text, "line %d word %zu of %zu is %08x, reference %08x%s", line, mismatch,
                              got.size(), mismatch < got.size() ? got[mismatch] : 0,
                              mismatch < want.size() ? want[mismatch] : 0, packet ? " (snapshot words first)" : "");
                note(first, head + text);
            }
            if (start && !cut)
                result.whole_start[c] = own;

            // the rest of the entry in progress at the fall
            if (cut) {
                size_t real_after = 0;
                ++result.tails;
                result.cut_inside[c] = true;
                if (!black_rest(got, want, packet, before, kRealAfterFall, real_after)) {
                    ++result.tails_wrong;
                    size_t word = before;
                    while (word < got.size() && word < want.size() && got[word] == want[word])
                        ++word;
                    std::snprintf(text, sizeof text,
                                  "line %d, cut %ld dec cycles after its tick and %zu words in, is not the "
                                  "reference then black: word %zu is %08x, reference %08x",
                                  line, frame.offset, before, word, word < got.size() ? got[word] : 0,
                                  word < want.size() ? want[word] : 0);
                    note(result.first_tail, head + text);
                }
                result.most_real_after = std::max(result.most_real_after, real_after);
            }
        }

        // the frame was in progress at the fall once its start entry was released
        if (!last) {
            ++result.cuts;
            open = started;
            result.frames_open += open;
        }
    }
    result.left_over = int(received.size() - next);
    return result;
}

std::string cut_place(const Cut& cut, const CutTimes& times) {
    long fall = long(cut.fall - cut.tick_byte);
    if (fall <= times.push)
        return "before the start entry's tag is pushed";
    if (fall < times.start_taken)
        return "start entry held";
    if (fall <= times.start_done)
        return "start entry in progress";
    if (fall < times.line_taken)
        return "line 1 fetched and waiting";
    if (fall <= times.line_done)
        return "line 1 in progress";
    return "after line 1";
}

// Byte-cycle offsets from the tick that no fall hit, inside the windows
std::vector<long> cut_holes(const std::vector<Cut>& cuts, const std::vector<std::pair<long, long>>& windows) {
    std::set<long> hit;
    for (const Cut& cut : cuts)
        if (cut.fall)
            hit.insert(long(cut.fall - cut.tick_byte));
    std::vector<long> holes;
    for (auto& window : windows)
        for (long offset = window.first; offset <= window.second; ++offset)
            if (!hit.count(offset))
                holes.push_back(offset);
    return holes;
}

// Model frames against received frames, paired by the dec cycle of their
// start, because every frame of a sweep has frame number 1
std::vector<std::string> cut_frame_errors(const std::vector<FrameRecord>& got, const std::vector<FrameRecord>& want,
                                          Comparison& comparison) {
    std::vector<std::string> errors;
    size_t j = 0;
    for (size_t i = 0; i < want.size(); ++i) {
        const FrameRecord& w = want[i];
        uint64_t limit = i + 1 < want.size() ? want[i + 1].first_cycle : UINT64_MAX;
        for (; j < got.size() && got[j].first_cycle < w.first_cycle; ++j)
            errors.push_back("received frame " + tag_text(got[j].entries[0].tag) + " before any model frame");
        if (j == got.size() || got[j].first_cycle >= limit) {
            if (w.cut_allowed || w.optional)
                ++comparison.frames_skipped;
            else
                errors.push_back("model frame of dec cycle " + std::to_string(w.first_cycle) + " missing");
            continue;
        }
        FrameRecord trimmed = w;
        if (j + 1 == got.size() && !got[j].entries.back().tag.frame_end && got[j].entries.size() < w.entries.size())
            trimmed.entries.resize(got[j].entries.size());
        std::string error = comparison.exact(got[j], trimmed);
        if (error.empty()) {
            ++comparison.frames_matched;
        } else if (w.cut_allowed) {
            error = comparison.cut(got[j], w);
            comparison.frames_cut += error.empty();
        }
        if (!error.empty())
            errors.push_back("frame of dec cycle " + std::to_string(w.first_cycle) + ": " + error);
        ++j;
    }
    for (; j < got.size(); ++j)
        errors.push_back("received frame " + tag_text(got[j].entries[0].tag) + " not in the model");
    return errors;
}

void compare_cut_frames(Bench& bench, const std::string& name) {
    std::vector<FrameRecord> want = mark_frames(bench, bench.expected);
    Comparison comparison;
    std::vector<std::string> errors = cut_frame_errors(Comparison::split(bench.received), want, comparison);
    char note[300];
    std::snprintf(note, sizeof note, "%d frames equal entry by entry, %d cut at a reset, %d skipped, %zu entries%s%s",
                  comparison.frames_matched, comparison.frames_cut, comparison.frames_skipped, bench.received.size(),
                  errors.empty() ? "" : ", first error: ", errors.empty() ? "" : errors[0].c_str());
    bench.results().check(name + "-entries", errors.empty() && comparison.frames_matched > 0, note);

    // one word of a line taken before its fall changed
    std::vector<Record> corrupt = bench.received;
    for (Record& record : corrupt)
        if (record.tag.has_line && record.words.size() == 640 && record.words[100] != kBlackWord) {
            record.words[100] ^= 0x00000100;
            break;
        }
    Comparison negative;
    std::vector<std::string> found = cut_frame_errors(Comparison::split(corrupt), want, negative);
    bench.results().check(name + "-entries-negative", !found.empty(),
                          found.empty() ? "a changed word was not found" : "a changed word is rejected: " + found[0]);
}

// Dec resets at every dec cycle that moves the fall of crossing_ready across
// the window of byte cycles after the frame's tick. Each reset cuts the frame
// started after the reset before, so every frame is frame 1 of its run.
void sweep_cuts(Bench& bench, const std::string& name, bool embedded,
                const std::function<std::pair<long, long>(const CutTimes&)>& window_of) {
    bench.settings.pattern_enable = true;
    bench.settings.pattern_kind = 0;
    bench.embedded_enable = embedded;
    bench.period_override = 1 << 30;
    start(bench);

    // time the port side on one whole frame, then cut it late
    std::vector<Cut> frames(1);
    reset_then_tick(bench, frames[0]);
    frames[0].offset = 4 * kLinePeriod;
    frames[0].follower = true;
    Cut next;
    cut_frame(bench, frames[0], next);
    CutTimes times;
    bool timed = frame_times(bench, frames[0], times);
    std::printf("%s: tag pushed %ld, start entry taken %ld and done %ld, line 1 taken %ld and done %ld, line 2 taken "
                "%ld byte cycles after the tick\n",
                name.c_str(), times.push, times.start_taken, times.start_done, times.line_taken, times.line_done,
                times.next_taken);

    // Plan in dec cycles from the fall of the timed frame. A frame is judged on
    // the first entry of the frame after it, so a reset whose successor would
    // fall before that entry is done gets a follower reset just after it.
    long latency = long(frames[0].fall - frames[0].tick_byte) - frames[0].offset * 11 / 12;
    auto offset_of = [&](long fall) { return (fall - latency) * 12 / 11; };
    auto fall_of = [&](long offset) { return offset * 11 / 12 + latency; };
    std::vector<std::pair<long, long>> windows{window_of(times)};
    long follower = offset_of(times.start_done + 20);
    std::vector<Cut> plan;
    for (long offset = offset_of(windows[0].first) - 2; offset <= offset_of(windows[0].second) + 2; ++offset) {
        Cut cut;
        cut.offset = offset;
        if (fall_of(offset) <= times.start_done + 2)
            plan.push_back(cut);
    }
    size_t early = plan.size();
    for (size_t i = 0; i < early; ++i) {
        Cut cut;
        cut.offset = follower;
        cut.follower = true;
        plan.insert(plan.begin() + long(2 * i + 1), cut);
    }
    for (long offset = offset_of(windows[0].first) - 2; offset <= offset_of(windows[0].second) + 2; ++offset) {
        Cut cut;
        cut.offset = offset;
        if (fall_of(offset) > times.start_done + 2)
            plan.push_back(cut);
    }
    std::printf("%s: %zu dec resets planned, %zu of them followers\n", name.c_str(), plan.size(), early);

    // sweep
    for (size_t i = 0; i < plan.size(); ++i) {
        Cut cut = next;
        cut.offset = plan[i].offset;
        cut.follower = plan[i].follower;
        cut_frame(bench, cut, next);
        frames.push_back(cut);
        if (i % 500 == 499)
            std::printf("%s: %zu of %zu resets done\n", name.c_str(), i + 1, plan.size());
    }
    bench.run_lines(4);
    frames.push_back(next);
    std::vector<Cut> cuts(frames.begin(), frames.end() - 1);

    // every byte cycle of the windows hit, and where the falls were
    std::vector<long> holes = cut_holes(cuts, windows);
    int missed = 0, followers = 0, inside = 0;
    int started = 2;
    std::set<long> start_times, line_times;
    std::map<std::string, int> places;
    for (size_t c = 1; c < cuts.size(); ++c) {
        missed += cuts[c].fall == 0;
        started += long(cuts[c].fall - cuts[c].tick_byte) >= times.start_taken;
        followers += cuts[c].follower;
        std::string place = cut_place(cuts[c], times);
        inside += place.find("in progress") != std::string::npos;
        if (!cuts[c].follower)
            ++places[place];
        CutTimes own;
        frame_times(bench, cuts[c], own);
        if (own.start_taken)
            start_times.insert(own.start_taken);
        if (own.line_taken)
            line_times.insert(own.line_taken);
    }
    std::string coverage;
    for (auto& window : windows)
        coverage += (coverage.empty() ? "" : ", ") + std::to_string(window.first) + " to " + std::to_string(window.second);
    std::string spread;
    for (auto& place : places)
        spread += (spread.empty() ? "" : ", ") + std::to_string(place.second) + " " + place.first;

    // every frame must meet the byte clock as the timed one did
    auto only = [](const std::set<long>& seen, long value) {
        return seen.empty() || (seen.size() == 1 && *seen.begin() == value);
    };
    auto range = [](const std::set<long>& seen) {
        return seen.empty() ? std::string("none") : std::to_string(*seen.begin()) + " to " + std::to_string(*seen.rbegin());
    };
    bool steady = only(start_times, times.start_taken) && only(line_times, times.line_taken);
    bench.results().check(name + "-coverage", timed && steady && holes.empty() && missed == 0,
                          std::to_string(cuts.size() - 1 - followers) + " dec resets and " +
                              std::to_string(followers) + " followers, crossing_ready fell in every byte cycle " +
                              coverage + " after the tick" +
                              (holes.empty() ? "" : " except " + std::to_string(holes.size()) + " from " +
                                                        std::to_string(holes.front())) +
                              ", " + std::to_string(missed) + " without a fall; " + spread +
                              "; start entries taken " + range(start_times) + " and line 1 " + range(line_times) +
                              " byte cycles after their tick");
    std::vector<Cut> thinned;
    for (const Cut& cut : cuts)
        if (long(cut.fall - cut.tick_byte) != windows.back().first + 1)
            thinned.push_back(cut);
    bench.results().check(name + "-coverage-negative", !cut_holes(thinned, windows).empty(),
                          "the same resets without those that fell in one byte cycle leave a hole");

    // the cut entries, the frame ends and the entries after every reset
    CutResult result = judge_cuts(bench, bench.received, frames, embedded);
    char text[700];
    std::snprintf(text, sizeof text,
                  "%d entries in progress at the fall ended in black words after at most %zu more reference words, "
                  "%d did not%s%s",
                  result.tails, result.most_real_after, result.tails_wrong, result.first_tail.empty() ? "" : ", first: ",
                  result.first_tail.c_str());
    // The judgement must agree with the timed frame, except at a fall in the
    // cycle of a release or of entry_done, where either outcome is legal.
    std::string disagree;
    int edges = 0;
    for (size_t c = 1; c < cuts.size(); ++c) {
        long fall = long(cuts[c].fall - cuts[c].tick_byte);
        bool timed_inside = cut_place(cuts[c], times).find("in progress") != std::string::npos;
        if (result.cut_inside[c] == timed_inside)
            continue;
        bool edge = false;
        for (long event : {times.start_taken, times.start_done, times.line_taken, times.line_done})
            edge |= std::labs(fall - event) <= 1;
        edges += edge;
        if (!edge && disagree.empty())
            disagree = ", reset " + std::to_string(c) + " at fall " + std::to_string(fall) + " " +
                       (result.cut_inside[c] ? "cut an entry" : "cut no entry") + " against its timing";
    }
    bench.results().check(name + "-black-rest",
                          result.tails + edges >= inside && result.tails_wrong == 0 && disagree.empty() &&
                              bench.word_valid_gaps == 0,
                          std::string(text) + ", " + std::to_string(inside) + " falls inside an entry by its timing, " +
                              std::to_string(edges) + " at a release or entry_done judged the other way, " +
                              std::to_string(bench.word_valid_gaps) + " words taken without word_valid" + disagree);
    std::snprintf(text, sizeof text,
                  "%d of %d cuts inside a frame closed by a bare frame end with reason 0x04, %d not%s%s", result.ends -
                  result.ends_wrong, result.frames_open, result.ends_wrong, result.first_end.empty() ? "" : ", first: ",
                  result.first_end.c_str());
    bench.results().check(name + "-frame-end", result.ends > 0 && result.ends_wrong == 0, text);
    int judged = 0, whole = 0;
    for (size_t c = 1; c < cuts.size(); ++c)
        if (!cuts[c].follower) {
            ++judged;
            whole += result.whole_start[c + 1];
        }
    std::snprintf(text, sizeof text,
                  "%d of %d resets followed by a whole first entry equal to the reference%s; %d of %d frame starts "
                  "received, %d wrong; %d later lines, %d wrong; %d entries left over%s%s",
                  whole, judged, embedded ? " (format 0x02 and own snapshot, then the colour bars)" : " (colour bars from word 0)",
                  result.starts, started, result.starts_wrong, result.lines, result.lines_wrong, result.left_over,
                  result.first_start.empty() && result.first_line.empty() ? "" : ", first: ",
                  (result.first_start.empty() ? result.first_line : result.first_start).c_str());
    bench.results().check(name + "-next-entries",
                          whole == judged && result.starts == started && result.starts_wrong == 0 &&
                              result.lines_wrong == 0 && result.left_over == 0,
                          text);

    // plant the faults of a cut: words 0 and 1 of a next entry black, a cut
    // line finished with its own words, and a frame end with reason 0x10
    std::vector<Record> planted = bench.received;
    bool blackened = false, finished = false, reason = false;
    for (size_t c = 1; c + 1 < frames.size(); ++c) {
        for (Record& record : planted) {
            if (record.taken_byte <= frames[c].tick_byte || record.taken_byte > frames[c].fall)
                continue;
            if (!blackened && record.tag.frame_start && record.done_byte < frames[c].fall) {
                std::vector<uint32_t>& words = embedded ? record.embedded : record.words;
                words[0] = words[1] = kBlackWord;
                blackened = true;
            } else if (!finished && record.first_word_byte + 20 < frames[c].fall &&
                       record.first_word_byte + 500 > frames[c].fall) {
                std::vector<uint32_t> want = reference_words(tick_snapshot(bench.snapshots, frames[c].tick),
                                                             record.tag.frame_start && embedded);
                record.embedded.assign(want.begin(), want.begin() + long(record.embedded.size()));
                record.words.assign(want.begin() + long(record.embedded.size()), want.end());
                finished = true;
            }
        }
    }
    for (Record& record : planted)
        if (!reason && !record.tag.has_line && record.tag.reason == kReset) {
            record.tag.reason = kCut;
            reason = true;
        }
    CutResult faults = judge_cuts(bench, planted, frames, embedded);
    bench.results().check(name + "-negative",
                          blackened && reason && faults.starts_wrong > 0 && faults.ends_wrong > 0 &&
                              (inside == 0 || (finished && faults.tails_wrong > 0)),
                          std::to_string(faults.starts_wrong) + " frame start with words 0 and 1 black, " +
                              (inside ? std::to_string(faults.tails_wrong) + " cut line sent whole" : "no cut line to plant") +
                              " and " +
                              std::to_string(faults.ends_wrong) + " frame end with reason 0x10 rejected");
    bench.finish();
    compare_cut_frames(bench, name);
    check_pairing(bench, name, false);
}

// A start entry with the embedded-data packet from its tag push through the
// hold. The hold is split from its end to share the run time.
void scenario_reset_cut_hold(Bench& bench) {
    sweep_cuts(bench, "unit_output-reset-cut-hold", true, [](const CutTimes& times) {
        return std::make_pair(times.push - 16, times.start_taken - 801);
    });
}

// The same start entry from the end of its hold through its release and words
// to the fetch of line 1
void scenario_reset_cut_start(Bench& bench) {
    sweep_cuts(bench, "unit_output-reset-cut-start", true, [](const CutTimes& times) {
        return std::make_pair(times.start_taken - 800, times.start_done + 40);
    });
}

// A start entry without the packet, then line 1 fetched and waiting for its
// credit, as far as half way to its release
void scenario_reset_cut_wait(Bench& bench) {
    sweep_cuts(bench, "unit_output-reset-cut-wait", false, [](const CutTimes& times) {
        return std::make_pair(times.start_taken - 24, (times.start_done + times.line_taken) / 2);
    });
}

// Line 1 waiting from half way, then its release and words to the fetch of line 2
void scenario_reset_cut_line(Bench& bench) {
    sweep_cuts(bench, "unit_output-reset-cut-line", false, [](const CutTimes& times) {
        return std::make_pair((times.start_done + times.line_taken) / 2 + 1, times.line_done + 40);
    });
}

}  // namespace

int main(int argc, char** argv) {
    Options options;
    for (int i = 1; i + 1 < argc; i += 2) {
        std::string key = argv[i];
        if (key == "--scenario")
            options.scenario = argv[i + 1];
        else if (key == "--result")
            options.result = argv[i + 1];
    }
    Verilated::commandArgs(argc, argv);
    std::printf("unit_output: scenario %s, ACTIVE_LINES %d\n", options.scenario.c_str(), kActive);

    Bench bench(options);
    if (options.scenario == "lock")
        scenario_lock(bench);
    else if (options.scenario == "lost")
        scenario_lost(bench);
    else if (options.scenario == "relock")
        scenario_relock(bench);
    else if (options.scenario == "parity")
        scenario_parity(bench);
    else if (options.scenario == "pattern")
        scenario_pattern(bench);
    else if (options.scenario == "hold")
        scenario_hold(bench);
    else if (options.scenario == "starved")
        scenario_starved(bench);
    else if (options.scenario == "resets")
        scenario_resets(bench);
    else if (options.scenario == "rotation")
        scenario_rotation(bench);
    else if (options.scenario == "glitch")
        scenario_glitch(bench);
    else if (options.scenario == "strays")
        scenario_strays(bench);
    else if (options.scenario == "overrun")
        scenario_overrun(bench);
    else if (options.scenario == "underrun")
        scenario_underrun(bench);
    else if (options.scenario == "embedded")
        scenario_embedded(bench);
    else if (options.scenario == "embedded_store")
        scenario_embedded_store(bench);
    else if (options.scenario == "embedded_resets")
        scenario_embedded_resets(bench);
    else if (options.scenario == "timestamp")
        scenario_timestamp(bench);
    else if (options.scenario == "flywheel")
        scenario_flywheel(bench);
    else if (options.scenario == "reset_cut_hold")
        scenario_reset_cut_hold(bench);
    else if (options.scenario == "reset_cut_start")
        scenario_reset_cut_start(bench);
    else if (options.scenario == "reset_cut_wait")
        scenario_reset_cut_wait(bench);
    else if (options.scenario == "reset_cut_line")
        scenario_reset_cut_line(bench);
    else
        bench.results().check("unit_output-" + options.scenario, false, "unknown scenario");
    std::printf("unit_output: %s done after %llu ticks\n", options.scenario.c_str(),
                (unsigned long long)bench.ticks());
    return 0;
}
