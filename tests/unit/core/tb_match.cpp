// ===========================================================================
// tb_match.cpp : depth_match fed with the model's transform streams
// ===========================================================================

#include <deque>
#include <memory>

#include "Vtb_match.h"
#include "harness.hpp"
#include "verilated.h"

using namespace tb;

namespace {

// period_start follows in_line_start by the front end's delay
constexpr int kPeriodDelay = 1;

// Stream start cycles of the period when not jittered
constexpr int kFullStart = 6;
constexpr int kHalfStart = 9;
constexpr int kQuarterStart = 12;

// One transform stream driven from the model
class StreamDriver {
public:
    StreamDriver(int level, bool jitter, uint64_t seed) : level_(level), jitter_(jitter), random_(seed) {}

    struct Word {
        bool row_start = false;
        int row = 0;
        bool valid = false;
        uint32_t left = 0;
        uint32_t right = 0;
    };

    // Called once per stream cycle (a clk_core cycle, or a divided cycle for
    // the quarter stream) with the period and cycle of the period
    Word next(const std::vector<Frame> &frames, const Inputs &in, bool stopped)
    {
        Word word;
        word.row = int(random_() & 1023);
        word.left = uint32_t(random_()) & 0x3fffffff;
        word.right = uint32_t(random_()) & 0x3fffffff;
        if (stopped || in.frame < 0) {
            column_ = -1;
            return word;
        }

        if (in.period != period_) {
            period_ = in.period;
            column_ = -1;
            row_ = row_of_period(in.period);
            // A quarter word shows one cycle after its divided edge
            int latest = kStreamStartLimit - (level_ == 2 ? 4 : 1);
            start_ = jitter_ ? int(random_() % uint64_t(latest + 1))
                             : level_ == 0 ? kFullStart : level_ == 1 ? kHalfStart : kQuarterStart;
        }
        if (row_ < 0)
            return word;
        if (column_ < 0 && in.offset >= start_)
            column_ = 0;
        if (column_ < 0 || column_ >= level_width(level_))
            return word;

        const Frame &frame = frames[in.frame];
        word.row_start = column_ == 0;
        word.row = column_ == 0 ? row_ : word.row;
        word.valid = true;
        word.left = frame.expect.transform[0][level_].at(column_, row_);
        word.right = frame.expect.transform[1][level_].at(column_, row_);
        ++column_;
        return word;
    }

private:
    int row_of_period(int period) const
    {
        int step = level_ == 0 ? 1 : level_ == 1 ? 2 : 4;
        int first = stream_period(level_, 0);
        if (period < first || (period - first) % step)
            return -1;
        int row = (period - first) / step;
        return row < level_height(level_) ? row : -1;
    }

    int level_;
    bool jitter_;
    std::mt19937_64 random_;
    int period_ = -1;
    int row_ = -1;
    int start_ = 0;
    int column_ = -1;
};

}  // namespace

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
        std::printf("tb_match: %s\nFAIL: the testbench could not start\n", error.what());
        return 2;
    }
    Replay replay(frames, options, options.seed);
    print_plan(frames, options);
    std::printf("streams %s, period_start %d cycle after in_line_start\n",
                options.jitter ? "start anywhere in the first 64 cycles" : "start at fixed cycles", kPeriodDelay);

    auto top = std::make_unique<Vtb_match>(context.get());
    Report report(options.max_reports);
    OutputChecker output(frames, options, report);
    TapChecker taps[6] = {
        {"coarse left", 2, 0, frames, report}, {"coarse right", 2, 1, frames, report},
        {"half left", 1, 0, frames, report},   {"half right", 1, 1, frames, report},
        {"full left", 0, 0, frames, report},   {"full right", 0, 1, frames, report},
    };
    StreamDriver full(0, options.jitter, options.seed * 3 + 1);
    StreamDriver half(1, options.jitter, options.seed * 3 + 2);
    StreamDriver quarter(2, options.jitter, options.seed * 3 + 3);

    // Periods as the front end passes them on
    std::deque<Inputs> history;
    const uint64_t frame_periods = uint64_t(kHeight + kOutputOffset + 2);
    bool frame_active = false;
    int period_index = 0;

    auto wall = std::chrono::steady_clock::now();
    // Reset asserts with a falling edge, as it does from an unknown level.
    // The SRAM models may report their random initial stamps at time 0, so
    // only later reports count.
    top->clk_core = 0;
    top->rst_n = 1;
    top->eval();
    top->rst_n = 0;
    top->eval();
    const uint32_t sram_errors_at_start = top->sram_errors;
    uint64_t cycle = 0;
    for (; cycle < replay.end(); ++cycle) {
        Inputs in = replay.at(cycle);
        history.push_back(in);
        if (history.size() > size_t(kPeriodDelay) + 1)
            history.pop_front();
        const Inputs &delayed = history.front();

        // A frame ends at the abort, or at the end of its last scheduled period
        bool stopped = !in.rst_n || in.frame < 0 || (frames[in.frame].aborted() && cycle >= frames[in.frame].stop);
        bool period_start = in.rst_n && delayed.rst_n && delayed.line_start && history.size() > size_t(kPeriodDelay);
        if (!in.rst_n) {
            frame_active = false;
        } else if (period_start) {
            frame_active = delayed.frame >= 0 && uint64_t(delayed.period) < frame_periods;
            period_index = delayed.period;
        }
        if (in.rst_n && history.size() > 1 && history[history.size() - 2].frame_abort)
            frame_active = false;

        top->rst_n = in.rst_n;
        top->in_frame_start = in.frame_start;
        top->in_frame_count = in.frame_count;
        top->in_frame_abort = in.frame_abort;
        top->cfg_lr_threshold = in.lr_threshold;
        top->cfg_median_threshold = in.median_threshold;
        top->period_start = period_start;
        top->period_index = uint16_t(period_index & 1023);
        top->frame_active = frame_active;

        auto word = full.next(frames, in, stopped);
        top->full_row_start = word.row_start;
        top->full_row = uint16_t(word.row);
        top->full_valid = word.valid;
        top->full_left = word.left;
        top->full_right = word.right;
        word = half.next(frames, in, stopped);
        top->half_row_start = word.row_start;
        top->half_row = uint16_t(word.row);
        top->half_valid = word.valid;
        top->half_left = word.left;
        top->half_right = word.right;

        // The wrapper takes the quarter word on the divided edge of this cycle
        if (!top->clk_div) {
            word = quarter.next(frames, in, stopped);
            top->quarter_next_row_start = word.row_start;
            top->quarter_next_row = uint16_t(word.row);
            top->quarter_next_valid = word.valid;
            top->quarter_next_left = word.left;
            top->quarter_next_right = word.right;
        }
        top->eval();
        context->timeInc(5);

        top->clk_core = 1;
        top->eval();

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

    for (size_t k = 0; k < frames.size(); ++k)
        std::printf("frame %zu  %d of %d output rows, %d out_frame_abort\n", k, output.rows_seen(k), kHeight,
                    output.abort_pulses(k));
    output.print_timing();
    std::printf("output words %llu, tap words %llu %llu %llu %llu %llu %llu\n", (unsigned long long)output.words(),
                (unsigned long long)taps[0].words(), (unsigned long long)taps[1].words(),
                (unsigned long long)taps[2].words(), (unsigned long long)taps[3].words(),
                (unsigned long long)taps[4].words(), (unsigned long long)taps[5].words());

    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall).count();
    return finish_report(report, cycle, seconds);
}
