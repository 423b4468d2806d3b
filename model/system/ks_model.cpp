// Expected packet streams of the four virtual channels

#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <stdexcept>
#include <string>
#include <vector>

#include "ks_adc_stream.h"
#include "ks_encoder.h"
#include "ks_picture.h"
#include "ks_system.h"

using namespace ks;
using namespace ks::sys;

namespace {

struct Options {
    int active_lines = kActiveLines;
    double frames = 4;
    std::string out = ".";
    std::string adc[4];
    CameraSettings camera[4];
    bool present[4] = {true, true, true, true};
    ChannelSettings channel[4];
    PortSettings ports;
    long store_ready_tick = 0;
};

void usage() {
    std::fprintf(stderr,
                 "usage: ks_model [options]\n"
                 "  --active-lines A      active lines of a field (360)\n"
                 "  --frames N            frame periods to run (4)\n"
                 "  --out DIR             output folder\n"
                 "  --adc C=FILE          ADC stream of camera C instead of the encoder\n"
                 "  --ppm C=X             camera crystal offset\n"
                 "  --noise C=SIGMA       noise in ADC codes\n"
                 "  --seed C=N            noise seed\n"
                 "  --absent C            no camera on channel C\n"
                 "  --unplug C=FROM:TO    camera C unplugged over ADC samples [FROM, TO)\n"
                 "  --glitch C=FIELD      field sent with the wrong parity marker\n"
                 "  --pattern C=KIND      test pattern on channel C\n"
                 "  --disable C           channel C off\n"
                 "  --no-embedded C       channel C sends no embedded-data packet\n"
                 "  --port-map C=P        port of channel C, 0 for A\n"
                 "  --port-down P         port P reported down\n"
                 "  --vc-map M            VC_MAP, VC of channel c in bits 2c+1:2c (0xE4)\n"
                 "  --vc-map-failover M   VC_MAP_FAILOVER (0xE4)\n"
                 "  --store-ready-tick T  field store ready from tick T on\n");
    std::exit(2);
}

// Split "C=VALUE" into the channel and the value
int channel_of(const char* text, std::string& value) {
    const char* equal = std::strchr(text, '=');
    int channel = std::atoi(text);
    if (channel < 0 || channel > 3)
        usage();
    value = equal ? equal + 1 : "";
    return channel;
}

Options parse(int argc, char** argv) {
    Options options;
    for (int i = 1; i < argc; ++i) {
        std::string flag = argv[i];
        auto next = [&]() -> const char* {
            if (++i >= argc)
                usage();
            return argv[i];
        };
        std::string value;
        if (flag == "--active-lines") {
            options.active_lines = std::atoi(next());
        } else if (flag == "--frames") {
            options.frames = std::atof(next());
        } else if (flag == "--out") {
            options.out = next();
        } else if (flag == "--adc") {
            int c = channel_of(next(), value);
            options.adc[c] = value;
        } else if (flag == "--ppm") {
            int c = channel_of(next(), value);
            options.camera[c].ppm = std::atof(value.c_str());
        } else if (flag == "--noise") {
            int c = channel_of(next(), value);
            options.camera[c].noise_sigma = std::atof(value.c_str());
        } else if (flag == "--seed") {
            int c = channel_of(next(), value);
            options.camera[c].seed = std::strtoull(value.c_str(), nullptr, 0);
        } else if (flag == "--absent") {
            options.present[std::atoi(next()) & 3] = false;
        } else if (flag == "--unplug") {
            int c = channel_of(next(), value);
            uint64_t from = std::strtoull(value.c_str(), nullptr, 0);
            uint64_t to = std::strtoull(value.substr(value.find(':') + 1).c_str(), nullptr, 0);
            options.camera[c].unplugged.push_back({from, to});
        } else if (flag == "--glitch") {
            int c = channel_of(next(), value);
            options.camera[c].parity_glitches.push_back(std::atol(value.c_str()));
        } else if (flag == "--pattern") {
            int c = channel_of(next(), value);
            options.channel[c].pattern_enable = true;
            options.channel[c].pattern_kind = uint8_t(std::atoi(value.c_str()) & 3);
        } else if (flag == "--disable") {
            int c = std::atoi(next()) & 3;
            options.channel[c].enable = false;
            options.ports.channel_enable[c] = false;
        } else if (flag == "--no-embedded") {
            options.channel[std::atoi(next()) & 3].embedded_enable = false;
        } else if (flag == "--port-map") {
            int c = channel_of(next(), value);
            options.ports.map[c] = uint8_t(std::atoi(value.c_str()) & 1);
        } else if (flag == "--port-down") {
            options.ports.down[std::atoi(next()) & 1] = true;
        } else if (flag == "--vc-map") {
            options.ports.vc_map = uint8_t(std::strtoul(next(), nullptr, 0));
        } else if (flag == "--vc-map-failover") {
            options.ports.vc_map_failover = uint8_t(std::strtoul(next(), nullptr, 0));
        } else if (flag == "--store-ready-tick") {
            options.store_ready_tick = std::atol(next());
        } else {
            usage();
        }
    }
    return options;
}

// The scheduler takes an entry one to three line periods after its tick, in dec cycles.
Window entry_window(const Entry& entry) {
    return {entry.sample + kSamplesPerLine - 405, entry.sample + 3 * kSamplesPerLine + 405};
}

uint32_t crc32(const uint8_t* data, size_t size, uint32_t crc = 0) {
    crc = ~crc;
    for (size_t i = 0; i < size; ++i) {
        crc ^= data[i];
        for (int bit = 0; bit < 8; ++bit)
            crc = (crc >> 1) ^ (0xEDB88320u & (0u - (crc & 1)));
    }
    return ~crc;
}

// Writes one virtual channel: a binary packet file and a frame summary
class ChannelWriter {
  public:
    ChannelWriter(const std::string& folder, int channel) {
        std::string base = folder + "/vc" + std::to_string(channel);
        packets_ = std::fopen((base + ".pkt").c_str(), "wb");
        summary_ = std::fopen((base + ".txt").c_str(), "w");
        if (!packets_ || !summary_)
            throw std::runtime_error("cannot write " + base);
    }
    ~ChannelWriter() {
        std::fclose(packets_);
        std::fclose(summary_);
    }

    void entry(const Entry& entry, const ChannelOutput::Route& route) {
        for (const ExpectedPacket& packet : entry_packets(entry)) {
            uint8_t header[6] = {packet.data_type, uint8_t(packet.data), uint8_t(packet.data >> 8),
                                 uint8_t(packet.payload.size()), uint8_t(packet.payload.size() >> 8),
                                 uint8_t(packet.unpredictable)};
            std::fwrite(header, 1, sizeof header, packets_);
            std::fwrite(packet.payload.data(), 1, packet.payload.size(), packets_);
            crc_ = crc32(packet.payload.data(), packet.payload.size(), crc_);
        }
        const Tag& tag = entry.tag;
        if (tag.frame_start) {
            lines_ = 0;
            crc_ = 0;
            route_ = route;
            start_reason_ = tag.flag_start ? int(tag.reason) : -1;
            start_tick_ = entry.tick;
        }
        lines_ += tag.has_line;
        if (tag.frame_end) {
            std::fprintf(summary_, "frame %5u tick %8llu lines %4d flag_start %2d flag_end %2d crc %08x ports %x vcs %x\n",
                         tag.frame_number, (unsigned long long)start_tick_, lines_, start_reason_,
                         tag.flag_end ? int(tag.reason) : -1, crc_, route_.ports, route_.vcs);
            ++frames;
        }
    }

    int frames = 0;

  private:
    std::FILE* packets_;
    std::FILE* summary_;
    int lines_ = 0;
    int start_reason_ = -1;
    uint64_t start_tick_ = 0;
    uint32_t crc_ = 0;
    ChannelOutput::Route route_;
};

}  // namespace

int main(int argc, char** argv) {
    Options options = parse(argc, argv);
    uint64_t samples = uint64_t(options.frames * frame_lines(options.active_lines) * kSamplesPerLine);

    std::vector<std::unique_ptr<ChannelModel>> channels;
    std::vector<std::unique_ptr<ChannelOutput>> outputs;
    std::vector<std::unique_ptr<ChannelWriter>> writers;
    std::vector<std::unique_ptr<Camera>> cameras;
    std::vector<std::unique_ptr<AdcReader>> readers;
    Balance balance;
    OpenChannels open;
    open.slack = kSamplesPerLine;
    for (int c = 0; c < 4; ++c) {
        channels.emplace_back(new ChannelModel(c, options.active_lines));
        outputs.emplace_back(new ChannelOutput(c));
        outputs.back()->balance = &balance;
        outputs.back()->open = &open;
        writers.emplace_back(new ChannelWriter(options.out, c));
        ChannelModel& channel = *channels.back();
        ChannelOutput& output = *outputs.back();
        ChannelWriter& writer = *writers.back();
        channel.settings = options.channel[c];
        channel.on_entry = [&output, &options](const Entry& entry) {
            output.entry(entry, options.ports, entry_window(entry));
        };
        output.on_sent = [&writer, &output](const Entry& entry, bool) { writer.entry(entry, output.route()); };

        CameraSettings settings = options.camera[c];
        settings.active_lines = options.active_lines;
        if (!options.present[c])
            settings.unplugged.push_back({0, UINT64_MAX});
        if (!options.adc[c].empty())
            readers.emplace_back(new AdcReader(options.adc[c]));
        else
            readers.emplace_back(nullptr);
        cameras.emplace_back(new Camera(settings, [c](long frame, double field_time, int rows) {
            return moving_picture(c, frame, field_time, rows);
        }));
    }

    std::printf("ks_model: %llu samples a channel, %d active lines\n", (unsigned long long)samples,
                options.active_lines);
    for (uint64_t sample = 0; sample < samples; ++sample) {
        for (int c = 0; c < 4; ++c) {
            ChannelModel& channel = *channels[c];
            channel.store_ready = long(channel.ticks()) >= options.store_ready_tick;
            uint16_t code = 0;
            if (readers[c]) {
                if (!readers[c]->get(code))
                    code = 0;
            } else {
                code = cameras[c]->next_sample();
            }
            channel.push(code);
        }
        if (sample % (uint64_t(kSamplesPerLine) * 1000) == 0 && sample > 0)
            std::printf("ks_model: %llu lines\n", (unsigned long long)(sample / kSamplesPerLine));
    }
    channels.clear();
    for (int c = 0; c < 4; ++c)
        std::printf("ks_model: vc%d %d frames sent, %llu dropped, %llu for an open VC\n", c, writers[c]->frames,
                    (unsigned long long)outputs[c]->frames_dropped, (unsigned long long)outputs[c]->vc_drops);
    return 0;
}
