// ===========================================================================
// tb_front.cpp : depth_front transform streams against the model
// ===========================================================================

#include <deque>
#include <memory>

#include "Vtb_front.h"
#include "harness.hpp"
#include "verilated.h"

using namespace tb;

namespace {

struct StreamWords {
    uint32_t left = 0;
    uint32_t right = 0;
};

RowRule stream_rule(int level)
{
    RowRule rule;
    rule.name = std::string(kLevelName[level]) + " stream";
    rule.width = level_width(level);
    rule.rows = level_height(level);
    rule.period = [level](int row) { return stream_period(level, row); };
    rule.start_limit = kStreamStartLimit;
    rule.end_limit = kStreamStartLimit + (level == 2 ? 2 : 1) * level_width(level);
    return rule;
}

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
        std::printf("tb_front: %s\nFAIL: the testbench could not start\n", error.what());
        return 2;
    }
    Replay replay(frames, options, options.seed);
    print_plan(frames, options);

    auto top = std::make_unique<Vtb_front>(context.get());
    Report report(options.max_reports);

    // Transform streams
    StreamWords words[3];
    std::vector<std::unique_ptr<RowChecker>> streams;
    for (int level = 0; level < 3; ++level)
        streams.push_back(std::make_unique<RowChecker>(
            stream_rule(level), frames, options, report,
            [&words, level, &report](const Frame &frame, int k, int row, int column, uint64_t s) {
                for (int eye = 0; eye < 2; ++eye) {
                    uint32_t expected = frame.expect.transform[eye][level].at(column, row);
                    uint32_t got = eye ? words[level].right : words[level].left;
                    if (got != expected)
                        report.mismatch(s, k, std::string(kLevelName[level]) + " transform " + kEyeName[eye], row,
                                        column, expected, got);
                }
            }));

    // Line periods
    std::deque<std::pair<uint64_t, Inputs>> line_starts;
    int period_delay = -1;
    uint64_t periods = 0;
    uint64_t quarter_state = 0;
    bool quarter_known = false;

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
        top->rst_n = in.rst_n;
        top->in_line_start = in.line_start;
        top->in_frame_start = in.frame_start;
        top->in_frame_abort = in.frame_abort;
        top->in_pixel_valid = in.pixel_valid;
        top->in_pixel_left = in.pixel_left;
        top->in_pixel_right = in.pixel_right;
        top->eval();
        context->timeInc(5);

        bool divided_low = !top->clk_div;
        top->clk_core = 1;
        top->eval();
        bool divided_edge = divided_low && top->clk_div;
        uint64_t s = cycle + 1;

        if (!in.rst_n)
            line_starts.clear();
        else if (in.line_start)
            line_starts.emplace_back(cycle, in);

        // period_start follows every in_line_start after one fixed delay
        if (top->period_start) {
            if (line_starts.empty()) {
                report.error(s, "period_start without in_line_start");
            } else {
                auto [start, line] = line_starts.front();
                line_starts.pop_front();
                int delay = int(s - start);
                if (period_delay < 0) {
                    period_delay = delay;
                    std::printf("period_start follows in_line_start by %d cycles\n", delay);
                } else if (delay != period_delay) {
                    report.error(s, "period_start %d cycles after in_line_start, earlier %d", delay, period_delay);
                }
                // The schedule needs periods up to two beyond the last output row
                if (line.period <= kHeight + kOutputOffset + 1 && top->period_index != line.period)
                    report.error(s, "period_index %d in period %d of frame %d", top->period_index, line.period,
                                 line.frame);
                if (line.period <= kHeight + kOutputOffset - 1 && !top->frame_active)
                    report.error(s, "frame_active low in period %d of frame %d", line.period, line.frame);
                ++periods;
            }
        }
        if (!line_starts.empty() && s > line_starts.front().first + kStreamStartLimit) {
            report.error(s, "no period_start for the line start of cycle %llu",
                         (unsigned long long)line_starts.front().first);
            line_starts.pop_front();
        }

        // Full and half streams in clk_core
        RowSample row;
        row.row_start = top->full_row_start;
        row.row = top->full_row;
        row.valid = top->full_valid;
        words[0] = {top->full_left, top->full_right};
        streams[0]->sample(s, row);
        row.row_start = top->half_row_start;
        row.row = top->half_row;
        row.valid = top->half_valid;
        words[1] = {top->half_left, top->half_right};
        streams[1]->sample(s, row);

        // Quarter stream, one word per divided cycle, changing only on divided edges
        uint64_t quarter = uint64_t(top->quarter_row_start) | uint64_t(top->quarter_valid) << 1 |
                           uint64_t(top->quarter_row) << 2 | uint64_t(top->quarter_left) << 12;
        quarter ^= uint64_t(top->quarter_right) << 34;
        if (quarter_known && quarter != quarter_state && !divided_edge && in.rst_n)
            report.error(s, "quarter stream changes on a clk_core edge where clk_div does not rise");
        quarter_state = quarter;
        quarter_known = true;
        if (divided_edge) {
            row.row_start = top->quarter_row_start;
            row.row = top->quarter_row;
            row.valid = top->quarter_valid;
            words[2] = {top->quarter_left, top->quarter_right};
            streams[2]->sample(s, row);
        }

        context->timeInc(5);
        top->clk_core = 0;
        top->eval();
    }
    for (auto &stream : streams)
        stream->finish(cycle);
    if (top->sram_errors != sram_errors_at_start)
        report.error(cycle, "%u SRAM model errors (same-edge read and write, or address beyond the last word)",
                     top->sram_errors - sram_errors_at_start);
    top->final();

    for (size_t k = 0; k < frames.size(); ++k)
        std::printf("frame %zu  rows full %d of %d, half %d of %d, quarter %d of %d\n", k, streams[0]->rows_seen(k),
                    kHeight, streams[1]->rows_seen(k), kHeight / 2, streams[2]->rows_seen(k), kHeight / 4);
    for (auto &stream : streams)
        stream->print_timing();
    std::printf("periods %llu, words full %llu half %llu quarter %llu\n", (unsigned long long)periods,
                (unsigned long long)streams[0]->words(), (unsigned long long)streams[1]->words(),
                (unsigned long long)streams[2]->words());

    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall).count();
    return finish_report(report, cycle, seconds);
}
