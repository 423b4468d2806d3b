// ks_decoder against the model
#include <cstdio>
#include <memory>

#include "Vks_decoder.h"
#include "decode_dumps.h"
#include "verilated.h"

using namespace decode_tb;

namespace {

constexpr long kTickLatency = 3709;
constexpr long kLatencyAllowance = 300;

void run(const Dumps &dumps, Check &events, Check &latency)
{
    auto dut = std::make_unique<Vks_decoder>();

    // reset
    dut->rst_dec = 1;
    for (int i = 0; i < 4; i++) {
        dut->clk_dec = 0;
        dut->eval();
        dut->clk_dec = 1;
        dut->eval();
    }
    dut->rst_dec = 0;

    // ADC codes from the dump, one a cycle; cycle 0 takes sample 0
    const size_t count = dumps.samples.size();
    size_t event = 0, tick = 0;
    for (size_t cycle = 0; cycle < count + 4000; cycle++) {
        dut->clk_dec = 0;
        dut->adc_code = dumps.samples[std::min(cycle, count - 1)].adc;
        dut->eval();

        // events in order, ticks no later than the model allows
        const bool is_tick = dut->line_tick, is_pixel = dut->pix_valid;
        for (int part = 0; part < 2; part++) {
            const bool tick_part = part == 0;
            if (!(tick_part ? is_tick : is_pixel))
                continue;
            if (event < dumps.decoder_outputs.size()) {
                const OutputEvent &model = dumps.decoder_outputs[event];
                const int a = tick_part ? int(dut->line_kind) : int(dut->pix_y);
                const int b = tick_part ? int(dut->line_locked) : int(dut->pix_c);
                events.compare(model.tick == tick_part && a == model.a && b == model.b,
                               std::string(tick_part ? "tick" : "pixel") + describe(" at event", long(event), a, model.a)
                                   + describe(" and", 0, b, model.b));
            }
            event++;
            if (tick_part && tick < dumps.tick_starts.size()) {
                const long due = long(dumps.tick_starts[tick++]) + kTickLatency;
                latency.compare(long(cycle) <= due + kLatencyAllowance,
                                describe("tick", long(tick - 1), long(cycle), due) + " (allowed 300 later)");
            }
        }
        dut->clk_dec = 1;
        dut->eval();
    }
    if (event + 1280 < dumps.decoder_outputs.size())
        events.fail("only " + std::to_string(event) + " of " + std::to_string(dumps.decoder_outputs.size())
                    + " events came out");
}

}  // namespace

int main(int argc, char **argv)
{
    Verilated::commandArgs(argc, argv);
    Check events("decode-rtl-decoder-events"), latency("decode-rtl-decoder-latency");
    for (int i = 1; i < argc; i++) {
        if (argv[i][0] == '+')
            continue;
        std::fprintf(stderr, "decoder: stream %s\n", argv[i]);
        try {
            run(read_dumps(argv[i]), events, latency);
        } catch (const std::exception &error) {
            events.fail(error.what());
        }
    }
    for (const Check *check : {&events, &latency})
        std::printf("%s\n", check->line().c_str());
    return 0;
}
