// Decode model stage dumps
#pragma once

#include <cstdint>
#include <cstdio>
#include <fstream>
#include <sstream>
#include <stdexcept>
#include <string>
#include <vector>

namespace decode_tb {

struct CgsSample {
    int adc = 0;
    int position = 0;
    int track = 0;
    int video = 0;
    bool search = false;  // line lock enters search with this sample
    int length = 3600;    // length of the sample's line
};

struct TiltRecord {
    int start = 0;  // modulo 2^16
    long gain = 0;
    int mean = 0;
};

struct LineRecord {
    uint64_t start = 0;
    long fraction = 0;
    long step = 0;
    int kind = 0;
    int locked = 0;
    int status_line_lock = 0;
    int status_signal = 0;
};

struct EdgeRecord {
    long edge_sum = 0, front_sum = 0, edge_tip_sum = 0, tip_sum = 0, error = 0, length = 0;
};

struct ChromaSample {
    int luma = 0, u = 0, v = 0;
};

struct CarrierRecord {
    long burst_a = 0, burst_b = 0, correction = 0;
    unsigned long increment = 0;
    int status = 0;
};

struct OutputEvent {
    bool tick = false;
    int a = 0;  // kind or pix_y
    int b = 0;  // locked or pix_c
};

struct Dumps {
    std::vector<CgsSample> samples;
    std::vector<TiltRecord> tilts;
    std::vector<LineRecord> records;
    std::vector<EdgeRecord> edges;
    std::vector<uint64_t> flywheels;  // starts of the flywheel ticks of acquisitions
    std::vector<ChromaSample> chroma;
    std::vector<CarrierRecord> carrier;
    std::vector<OutputEvent> outputs;
    // ks_decoder adds the flywheel ticks, each with its start
    std::vector<OutputEvent> decoder_outputs;
    std::vector<uint64_t> tick_starts;
};

inline std::ifstream open_dump(const std::string &path)
{
    std::ifstream file(path);
    if (!file)
        throw std::runtime_error("cannot read dump " + path);
    return file;
}

// read the four dumps of one stream, written by ks_decode --dump with PREFIX
inline Dumps read_dumps(const std::string &prefix)
{
    Dumps dumps;
    std::string line;

    // clamp, gain and sync
    std::ifstream cgs = open_dump(prefix + "_cgs.txt");
    while (std::getline(cgs, line)) {
        std::istringstream fields(line);
        if (line.empty())
            continue;
        if (line[0] == 'Z') {
            if (!dumps.samples.empty())
                dumps.samples.back().search = true;
        } else if (line[0] == 'T') {
            char tag;
            TiltRecord tilt;
            fields >> tag >> tilt.start >> tilt.gain >> tilt.mean;
            dumps.tilts.push_back(tilt);
        } else if (line[0] != 'U') {
            CgsSample sample;
            fields >> sample.adc >> sample.position >> sample.track >> sample.video;
            dumps.samples.push_back(sample);
        }
    }

    // line lengths from the positions
    for (size_t i = 0; i < dumps.samples.size();) {
        size_t end = i + 1;
        while (end < dumps.samples.size() && dumps.samples[end].position != 0)
            end++;
        const int length = end < dumps.samples.size() ? int(end - i) + dumps.samples[i].position : 3600;
        for (size_t k = i; k < end; k++)
            dumps.samples[k].length = length;
        i = end;
    }

    // line lock
    std::ifstream lock = open_dump(prefix + "_line_lock.txt");
    while (std::getline(lock, line)) {
        std::istringstream fields(line);
        char tag = 0;
        fields >> tag;
        if (tag == 'R') {
            LineRecord record;
            fields >> record.start >> record.fraction >> record.step >> record.kind >> record.locked
                >> record.status_line_lock >> record.status_signal;
            dumps.records.push_back(record);
        } else if (tag == 'W') {
            uint64_t start = 0;
            fields >> start;
            dumps.flywheels.push_back(start);
        } else if (tag == 'E') {
            EdgeRecord edge;
            fields >> edge.edge_sum >> edge.front_sum >> edge.edge_tip_sum >> edge.tip_sum >> edge.error >> edge.length;
            dumps.edges.push_back(edge);
        }
    }

    // chroma
    std::ifstream chroma = open_dump(prefix + "_chroma.txt");
    while (std::getline(chroma, line)) {
        std::istringstream fields(line);
        if (line.empty() || line[0] == 'C')
            continue;
        if (line[0] == 'K') {
            char tag;
            CarrierRecord carrier;
            fields >> tag >> carrier.burst_a >> carrier.burst_b >> carrier.correction >> carrier.increment
                >> carrier.status;
            dumps.carrier.push_back(carrier);
        } else {
            ChromaSample sample;
            fields >> sample.luma >> sample.u >> sample.v;
            dumps.chroma.push_back(sample);
        }
    }

    // resampler
    std::ifstream resampler = open_dump(prefix + "_resampler.txt");
    size_t record = 0;
    while (std::getline(resampler, line)) {
        std::istringstream fields(line);
        char tag = 0;
        OutputEvent event;
        fields >> tag;
        if (tag == 'W') {
            uint64_t start = 0;
            fields >> start;
            dumps.decoder_outputs.push_back({true, 3, 0});
            dumps.tick_starts.push_back(start);
            continue;
        }
        fields >> event.a >> event.b;
        event.tick = tag == 'T';
        if (tag != 'T' && tag != 'P')
            continue;
        dumps.outputs.push_back(event);
        dumps.decoder_outputs.push_back(event);
        if (event.tick && record < dumps.records.size())
            dumps.tick_starts.push_back(dumps.records[record++].start);
    }

    if (dumps.samples.empty() || dumps.records.empty() || dumps.chroma.empty() || dumps.outputs.empty())
        throw std::runtime_error("empty dump under " + prefix);
    return dumps;
}

// window sums as ks_cgs holds them when a sample leaves it: the samples before it in its line
struct WindowSums {
    std::vector<long> edge_tip, tip;
    std::vector<int> broad_a, broad_b;
};

inline WindowSums window_sums(const std::vector<CgsSample> &samples)
{
    WindowSums sums;
    long edge_tip = 0, tip = 0, broad_a = 0, broad_b = 0;
    for (const CgsSample &sample : samples) {
        if (sample.position == 0)
            edge_tip = tip = broad_a = broad_b = 0;
        sums.edge_tip.push_back(edge_tip);
        sums.tip.push_back(tip);
        sums.broad_a.push_back((broad_a >> 6) < -176);
        sums.broad_b.push_back((broad_b >> 6) < -176);
        const int n = sample.position;
        if (n >= 17 && n <= 48)
            edge_tip += sample.video;
        if (n >= 40 && n <= 103)
            tip += sample.video;
        if (n >= 1500 && n <= 1563)
            broad_a += sample.video;
        if (n >= 2800 && n <= 2863)
            broad_b += sample.video;
    }
    return sums;
}

// one result line a check, and a count of mismatches with the first one kept
class Check {
public:
    explicit Check(std::string name) : name_(std::move(name)) {}

    void compare(bool equal, const std::string &what)
    {
        count_++;
        if (!equal) {
            if (errors_ == 0)
                first_ = what;
            errors_++;
        }
    }

    void fail(const std::string &why)
    {
        errors_++;
        if (first_.empty())
            first_ = why;
    }

    int errors() const { return errors_; }

    std::string line() const
    {
        if (count_ == 0 && errors_ == 0)
            return name_ + " fail nothing was compared";
        if (errors_ == 0)
            return name_ + " pass " + std::to_string(count_) + " values equal to the model";
        return name_ + " fail " + std::to_string(errors_) + " of " + std::to_string(count_) + " differ, first: " + first_;
    }

private:
    std::string name_;
    std::string first_;
    long count_ = 0;
    long errors_ = 0;
};

// Verilator keeps a signed port as its raw bits: widen outputs, mask inputs
inline long widen(uint64_t raw, int width)
{
    const uint64_t sign = uint64_t(1) << (width - 1);
    raw &= (sign << 1) - 1;
    return long(raw ^ sign) - long(sign);
}

inline uint32_t narrow(long value, int width) { return uint32_t(value) & ((uint32_t(1) << width) - 1); }

inline std::string describe(const char *what, long index, long got, long expected)
{
    return std::string(what) + " " + std::to_string(index) + " is " + std::to_string(got) + ", model "
           + std::to_string(expected);
}

}  // namespace decode_tb
