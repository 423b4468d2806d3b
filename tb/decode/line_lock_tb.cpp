// ks_line_lock against the model
#include <cstdio>
#include <map>
#include <memory>

#include "Vks_line_lock.h"
#include "decode_dumps.h"
#include "verilated.h"

using namespace decode_tb;

namespace {

void run(const Dumps &dumps, Check &position, Check &search, Check &records, Check &status)
{
    auto dut = std::make_unique<Vks_line_lock>();
    const std::vector<CgsSample> &samples = dumps.samples;
    const WindowSums sums = window_sums(samples);
    std::map<uint64_t, long> steps;
    for (const LineRecord &record : dumps.records)
        steps[record.start] = record.step;

    // reset
    dut->rst = 1;
    dut->video_valid = 0;
    for (int i = 0; i < 4; i++) {
        dut->clk = 0;
        dut->eval();
        dut->clk = 1;
        dut->eval();
    }
    dut->rst = 0;

    // one video sample a cycle, with the window sums that ks_cgs holds then
    const size_t count = samples.size();
    size_t record = 0, flywheel = 0;
    uint64_t line_start = 0;
    for (size_t cycle = 0; cycle < count + 4000; cycle++) {
        dut->clk = 0;
        const bool feeding = cycle < count;
        dut->video_valid = feeding;
        if (feeding) {
            const CgsSample &sample = samples[cycle];
            dut->video = narrow(sample.video, 12);
            dut->tip_sum = narrow(sums.tip[cycle], 18);
            dut->edge_tip_sum = narrow(sums.edge_tip[cycle], 17);
            dut->broad_a = sums.broad_a[cycle];
            dut->broad_b = sums.broad_b[cycle];
        }
        dut->eval();

        // position of the sample going in now
        if (feeding) {
            const CgsSample &sample = samples[cycle];
            if (sample.position == 0)
                line_start = cycle;
            position.compare(dut->line_pos == sample.position && dut->line_track == sample.track,
                             describe("line_pos at sample", long(cycle), dut->line_pos, sample.position)
                                 + describe(" line_track", 0, dut->line_track, sample.track));
            search.compare(bool(dut->search_enter) == sample.search,
                           describe("search_enter at sample", long(cycle), dut->search_enter, sample.search));
            if (sample.track && sample.position >= 200)
                position.compare(int(dut->line_length) == sample.length,
                                 describe("line_length at sample", long(cycle), dut->line_length, sample.length));
            if (sample.position == 360 && steps.count(line_start))
                position.compare(long(dut->line_step) == steps[line_start],
                                 describe("line_step at sample", long(cycle), dut->line_step, steps[line_start]));
        }

        // line records in order
        if (dut->rec_valid) {
            if (record >= dumps.records.size()) {
                records.fail("a record beyond the model's");
            } else {
                const LineRecord &expected = dumps.records[record];
                const long index = long(record);
                records.compare(dut->rec_start == (expected.start & 0xffff),
                                describe("rec_start of record", index, dut->rec_start, expected.start & 0xffff));
                records.compare(long(dut->rec_fraction) == expected.fraction,
                                describe("rec_fraction of record", index, dut->rec_fraction, expected.fraction));
                records.compare(long(dut->rec_step) == expected.step,
                                describe("rec_step of record", index, dut->rec_step, expected.step));
                records.compare(dut->rec_kind == expected.kind,
                                describe("rec_kind of record", index, dut->rec_kind, expected.kind));
                records.compare(dut->rec_locked == expected.locked,
                                describe("rec_locked of record", index, dut->rec_locked, expected.locked));
                status.compare(dut->status_line_lock == expected.status_line_lock
                                   && dut->status_signal == expected.status_signal,
                               describe("status_line_lock at record", index, dut->status_line_lock,
                                        expected.status_line_lock)
                                   + describe(" status_signal", 0, dut->status_signal, expected.status_signal));
            }
            record++;
        }

        // flywheel ticks of acquisitions in order
        if (dut->fly_valid) {
            if (flywheel >= dumps.flywheels.size())
                records.fail("a flywheel tick beyond the model's");
            else
                records.compare(dut->fly_start == (dumps.flywheels[flywheel] & 0xffff),
                                describe("fly_start of flywheel", long(flywheel), dut->fly_start,
                                         long(dumps.flywheels[flywheel] & 0xffff)));
            flywheel++;
        }
        dut->clk = 1;
        dut->eval();
    }
    if (record < dumps.records.size())
        records.fail("only " + std::to_string(record) + " of " + std::to_string(dumps.records.size()) + " records came out");
    if (flywheel < dumps.flywheels.size())
        records.fail("only " + std::to_string(flywheel) + " of " + std::to_string(dumps.flywheels.size())
                     + " flywheel ticks came out");
}

}  // namespace

int main(int argc, char **argv)
{
    Verilated::commandArgs(argc, argv);
    Check position("decode-rtl-line-lock-position"), search("decode-rtl-line-lock-search"),
        records("decode-rtl-line-lock-records"), status("decode-rtl-line-lock-status");
    for (int i = 1; i < argc; i++) {
        if (argv[i][0] == '+')
            continue;
        std::fprintf(stderr, "line lock: stream %s\n", argv[i]);
        try {
            run(read_dumps(argv[i]), position, search, records, status);
        } catch (const std::exception &error) {
            records.fail(error.what());
        }
    }
    for (const Check *check : {&position, &search, &records, &status})
        std::printf("%s\n", check->line().c_str());
    return 0;
}
