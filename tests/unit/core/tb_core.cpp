// ===========================================================================
// tb_core.cpp : depth_core against the model, output and trace taps
// ===========================================================================

#include <memory>

#include "Vtb_core.h"
#include "harness.hpp"
#include "verilated.h"

using namespace tb;

int main(int argc, char **argv)
{
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);

    Options options;
    std::vector<Frame> frames;
    try {
        options = parse_options(argc, argv);
        frames = build_scenario(options);
        perturb(frames, options.perturb);
    } catch (const std::exception &error) {
        std::printf("tb_core: %s\nFAIL: the testbench could not start\n", error.what());
        return 2;
    }
    Replay replay(frames, options, options.seed);
    print_plan(frames, options);

    auto top = std::make_unique<Vtb_core>(context.get());
    Report report(options.max_reports);
    OutputChecker output(frames, options, report);
    TapChecker taps[6] = {
        {"coarse left", 2, 0, frames, report}, {"coarse right", 2, 1, frames, report},
        {"half left", 1, 0, frames, report},   {"half right", 1, 1, frames, report},
        {"full left", 0, 0, frames, report},   {"full right", 0, 1, frames, report},
    };

    auto wall = std::chrono::steady_clock::now();
    // Reset asserts with a falling edge, as it does from an unknown level.
    // The SRAM models may report their random initial stamps at time 0, so
    // only later reports count.
    top->clk_core = 0;
    top->core_rst_n = 1;
    top->eval();
    top->core_rst_n = 0;
    top->eval();
    const uint32_t sram_errors_at_start = top->sram_errors;
    uint64_t cycle = 0;
    for (; cycle < replay.end(); ++cycle) {
        // Inputs change while the clock is low, reset asserts asynchronously
        Inputs in = replay.at(cycle);
        top->core_rst_n = in.rst_n;
        top->in_line_start = in.line_start;
        top->in_frame_start = in.frame_start;
        top->in_frame_count = in.frame_count;
        top->in_frame_abort = in.frame_abort;
        top->in_pixel_valid = in.pixel_valid;
        top->in_pixel_left = in.pixel_left;
        top->in_pixel_right = in.pixel_right;
        top->cfg_lr_threshold = in.lr_threshold;
        top->cfg_median_threshold = in.median_threshold;
        top->eval();
        context->timeInc(5);

        top->clk_core = 1;
        top->eval();

        // Outputs of cycle + 1
        uint64_t s = cycle + 1;
        OutputSample sample;
        sample.valid = top->out_valid;
        sample.word = top->out_word;
        sample.row_start = top->out_row_start;
        sample.row = top->out_row;
        sample.frame_end = top->out_frame_end;
        sample.frame_count = top->out_frame_count;
        sample.frame_abort = top->out_frame_abort;
        output.sample(s, sample, !in.rst_n);
        taps[0].sample(s, top->tap_coarse_left_valid, top->tap_coarse_left);
        taps[1].sample(s, top->tap_coarse_right_valid, top->tap_coarse_right);
        taps[2].sample(s, top->tap_half_left_valid, top->tap_half_left);
        taps[3].sample(s, top->tap_half_right_valid, top->tap_half_right);
        taps[4].sample(s, top->tap_full_left_valid, top->tap_full_left);
        taps[5].sample(s, top->tap_full_right_valid, top->tap_full_right);

        context->timeInc(5);
        top->clk_core = 0;
        top->eval();
    }
    output.finish(cycle);
    for (auto &tap : taps)
        tap.close(cycle);
    if (top->sram_errors != sram_errors_at_start)
        report.error(cycle, "%u SRAM model errors (same-edge read and write, or address beyond the last word)",
                     top->sram_errors - sram_errors_at_start);
    top->final();

    // Per frame
    for (size_t k = 0; k < frames.size(); ++k)
        std::printf("frame %zu  %d of %d output rows, %d out_frame_abort\n", k, output.rows_seen(k), kHeight,
                    output.abort_pulses(k));
    output.print_timing();
    std::printf("output words %llu, after an abort %llu\n", (unsigned long long)output.words(),
                (unsigned long long)output.late_words());
    std::printf("output words of disparity 256 or more %llu, valid %llu, largest disparity %d\n",
                (unsigned long long)output.high_words(), (unsigned long long)output.valid_high_words(),
                output.largest());
    if (output.valid_high_words() < uint64_t(options.min_high))
        report.error(cycle, "%llu valid output words of disparity 256 or more, at least %d required",
                     (unsigned long long)output.valid_high_words(), options.min_high);
    for (auto &tap : taps)
        if (tap.ignored())
            std::printf("tap words after an abort or reset, not checked: %llu\n", (unsigned long long)tap.ignored());
    std::printf("tap words %llu %llu %llu %llu %llu %llu\n", (unsigned long long)taps[0].words(),
                (unsigned long long)taps[1].words(), (unsigned long long)taps[2].words(),
                (unsigned long long)taps[3].words(), (unsigned long long)taps[4].words(),
                (unsigned long long)taps[5].words());

    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall).count();
    return finish_report(report, cycle, seconds);
}
