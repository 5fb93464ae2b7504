// ===========================================================================
// harness.hpp : replay driver and checkers for the core testbenches
// ===========================================================================
#pragma once

#include <algorithm>
#include <chrono>
#include <climits>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <functional>
#include <map>
#include <random>
#include <set>
#include <stdexcept>
#include <string>
#include <vector>

#include "hussar/model.hpp"

#ifndef TB_WIDTH
#error "TB_WIDTH, TB_HEIGHT and TB_COARSE_DISP must match the RTL parameters"
#endif

namespace tb {

// ---------------------------------------------------------------------------
// Geometry and schedule
// ---------------------------------------------------------------------------

constexpr int kWidth = TB_WIDTH;
constexpr int kHeight = TB_HEIGHT;
constexpr int kCoarseDisp = TB_COARSE_DISP;

// Periods of row 0 of each stream
constexpr int kQuarterOffset = 16;
constexpr int kHalfOffset = 21;
constexpr int kFullOffset = 24;
constexpr int kOutputOffset = 26;

// Transform streams start in the first 64 cycles of their period
constexpr int kStreamStartLimit = 64;

// Level 0 full, 1 half, 2 quarter
inline int level_width(int level) { return kWidth >> level; }
inline int level_height(int level) { return kHeight >> level; }
inline int stream_period(int level, int row)
{
    return level == 0 ? row + kFullOffset : level == 1 ? 2 * row + kHalfOffset : 4 * row + kQuarterOffset;
}

const char *const kLevelName[3] = {"full", "half", "quarter"};
const char *const kEyeName[2] = {"left", "right"};

// ---------------------------------------------------------------------------
// Options
// ---------------------------------------------------------------------------

struct Options {
    std::string scenario = "random";
    int line_cycles = 2000;
    int blank_lines = 33;
    uint64_t seed = 1;
    int max_reports = 12;
    int min_high = 0;                  // least valid output words of disparity 256 or more
    bool jitter = false;
    std::vector<std::string> pairs;    // left, right, left, right ...
    std::string perturb;               // deliberately wrong expectation, for checking the checks
};

inline Options parse_options(int argc, char **argv)
{
    Options options;
    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        auto value = [&]() -> std::string {
            if (i + 1 >= argc)
                throw std::invalid_argument("missing value after " + arg);
            return argv[++i];
        };
        if (arg == "--scenario")
            options.scenario = value();
        else if (arg == "--line-cycles")
            options.line_cycles = std::stoi(value());
        else if (arg == "--blank-lines")
            options.blank_lines = std::stoi(value());
        else if (arg == "--seed")
            options.seed = std::stoull(value());
        else if (arg == "--max-reports")
            options.max_reports = std::stoi(value());
        else if (arg == "--min-high")
            options.min_high = std::stoi(value());
        else if (arg == "--jitter")
            options.jitter = true;
        else if (arg == "--perturb")
            options.perturb = value();
        else if (arg == "--pair") {
            options.pairs.push_back(value());
            options.pairs.push_back(value());
        } else if (arg.rfind("+verilator", 0) == 0)
            continue;
        else
            throw std::invalid_argument("unknown option " + arg);
    }

    // Same cadence as the full line, at least 28 blank periods after the last row
    int last_pixel = 5 * ((kWidth - 1) >> 2) + ((kWidth - 1) & 3);
    if (options.line_cycles <= last_pixel + 1)
        throw std::invalid_argument("line period of " + std::to_string(options.line_cycles) +
                                    " cycles is shorter than the pixel row");
    if (options.blank_lines < 28)
        throw std::invalid_argument("at least 28 blank lines are needed");
    return options;
}

// ---------------------------------------------------------------------------
// Error report
// ---------------------------------------------------------------------------

class Report {
public:
    explicit Report(int max_reports) : max_reports_(max_reports) {}

    void error(uint64_t cycle, const char *format, ...)
    {
        ++errors_;
        if (errors_ > max_reports_)
            return;
        va_list args;
        va_start(args, format);
        char text[512];
        vsnprintf(text, sizeof text, format, args);
        va_end(args);
        std::printf("ERROR cycle %llu: %s\n", (unsigned long long)cycle, text);
        if (errors_ == max_reports_)
            std::printf("further errors are counted only\n");
    }

    // First differing word of a stream, with level, row and column
    void mismatch(uint64_t cycle, int frame, const std::string &stream, int row, int column, uint32_t expected,
                  uint32_t got)
    {
        ++mismatches_;
        if (first_mismatch_.empty()) {
            char text[256];
            std::snprintf(text, sizeof text, "%s row %d column %d expected 0x%x got 0x%x (frame %d, cycle %llu)",
                          stream.c_str(), row, column, expected, got, frame, (unsigned long long)cycle);
            first_mismatch_ = text;
        }
        error(cycle, "mismatch %s frame %d row %d column %d expected 0x%x got 0x%x", stream.c_str(), frame, row,
              column, expected, got);
    }

    int errors() const { return errors_; }
    int mismatches() const { return mismatches_; }
    const std::string &first_mismatch() const { return first_mismatch_; }

private:
    int max_reports_;
    int errors_ = 0;
    int mismatches_ = 0;
    std::string first_mismatch_;
};

// ---------------------------------------------------------------------------
// Test images
// ---------------------------------------------------------------------------

class Painter {
public:
    explicit Painter(uint64_t seed) : random_(seed) {}

    uint32_t next() { return uint32_t(random_()); }
    int uniform(int low, int high) { return low + int(random_() % uint64_t(high - low + 1)); }

    // Smoothed noise on a strip wide enough for every shift
    hussar::Image texture(int width, int height, int contrast)
    {
        hussar::Image noise(width, height), out(width, height);
        for (auto &pixel : noise.data)
            pixel = uint8_t(random_());
        for (int y = 0; y < height; ++y)
            for (int x = 0; x < width; ++x) {
                int sum = 0;
                for (int dy = -1; dy <= 1; ++dy)
                    for (int dx = -1; dx <= 1; ++dx)
                        sum += noise.at(std::clamp(x + dx, 0, width - 1), std::clamp(y + dy, 0, height - 1));
                int value = 128 + (sum / 9 - 128) * contrast / 16;
                out.at(x, y) = uint8_t(std::clamp(value, 0, 255));
            }
        return out;
    }

    // Right pixel xr shows the strip at xr + d(xr, y), the left pixel x at x, so
    // a surface at disparity d lines up left x with right x - d.
    void shifted_pair(const std::function<int(int, int)> &disparity, int contrast, hussar::Image &left,
                      hussar::Image &right)
    {
        int margin = 4 * kCoarseDisp + 8;
        hussar::Image strip = texture(kWidth + margin, kHeight, contrast);
        left = hussar::Image(kWidth, kHeight);
        right = hussar::Image(kWidth, kHeight);
        for (int y = 0; y < kHeight; ++y)
            for (int x = 0; x < kWidth; ++x) {
                left.at(x, y) = strip.at(x, y);
                right.at(x, y) = strip.at(std::min(x + disparity(x, y), kWidth + margin - 1), y);
            }
    }

    void flat_box(hussar::Image &image, int x0, int y0, int x1, int y1, uint8_t value)
    {
        for (int y = std::max(0, y0); y < std::min(kHeight, y1); ++y)
            for (int x = std::max(0, x0); x < std::min(kWidth, x1); ++x)
                image.at(x, y) = value;
    }

    void noise(hussar::Image &image, bool binary)
    {
        for (auto &pixel : image.data)
            pixel = binary ? uint8_t(random_() & 1 ? 255 : 0) : uint8_t(random_());
    }

private:
    std::mt19937_64 random_;
};

// ---------------------------------------------------------------------------
// Frame plan
// ---------------------------------------------------------------------------

struct Frame {
    std::string name;
    hussar::Image left, right;
    int lr_threshold = 1;
    int median_threshold = 2;
    uint32_t count = 0;
    uint32_t expect_count = 0;

    // Abort or clk_core reset at (period, cycle of the period), -1 for none
    int abort_period = -1, abort_cycle = 0;
    int reset_period = -1, reset_cycle = 0, reset_length = 0;

    int gap_cycles = 0;               // idle cycles after the frame, no line starts
    bool scramble_config = false;     // new threshold values after frame start

    hussar::Result expect;

    // Filled by the schedule
    uint64_t start = 0;       // cycle of in_frame_start
    uint64_t stop = 0;        // cycle of the abort or reset assertion, else the frame end
    uint64_t release = 0;     // first cycle out of reset
    bool aborted() const { return abort_period >= 0; }
    bool reset() const { return reset_period >= 0; }
    bool complete() const { return !aborted() && !reset(); }
};

inline void add_frame(std::vector<Frame> &frames, const std::string &name, const hussar::Image &left,
                      const hussar::Image &right, uint32_t count)
{
    Frame frame;
    frame.name = name;
    frame.left = left;
    frame.right = right;
    frame.count = count;
    frames.push_back(frame);
}

// Scenarios at the compiled size
inline std::vector<Frame> build_scenario(const Options &options)
{
    Painter painter(options.seed);
    std::vector<Frame> frames;
    hussar::Image left, right;
    const int dmax = 4 * kCoarseDisp;
    const int w = kWidth, h = kHeight;

    auto textured = [&](int disparity) {
        painter.shifted_pair([=](int, int) { return disparity; }, 40, left, right);
    };

    if (options.scenario == "random") {
        textured(kCoarseDisp / 2 + 3);
        add_frame(frames, "texture, disparity N/2+3", left, right, painter.next());

        painter.shifted_pair([=](int x, int y) { return (x > w / 4 && x < 3 * w / 4 && y > h / 4 && y < 3 * h / 4)
                                                            ? dmax - 6 : 5; }, 40, left, right);
        painter.flat_box(left, 0, 0, w / 3, h / 5, 90);
        painter.flat_box(right, 0, 0, w / 3, h / 5, 90);
        painter.flat_box(left, 2 * w / 3, 4 * h / 5, w, h, 200);
        painter.flat_box(right, 2 * w / 3 - 8, 4 * h / 5, w, h, 200);
        add_frame(frames, "near box, flat areas", left, right, painter.next());
        frames.back().lr_threshold = 0;
        frames.back().median_threshold = 0;

        painter.noise(left, false);
        painter.noise(right, false);
        add_frame(frames, "independent noise", left, right, 0xffffffffu);
        frames.back().lr_threshold = 15;
        frames.back().median_threshold = 15;

        left = hussar::Image(w, h, 77);
        right = hussar::Image(w, h, 77);
        add_frame(frames, "flat", left, right, 0);
        frames.back().lr_threshold = 3;
        frames.back().median_threshold = 1;

        painter.shifted_pair([=](int x, int) { return x * (dmax - 1) / (w - 1); }, 60, left, right);
        add_frame(frames, "ramp 0 to 4N-1", left, right, painter.next());
        frames.back().lr_threshold = 2;
        frames.back().median_threshold = 5;
        frames.back().scramble_config = true;

        painter.noise(left, true);
        right = left;
        painter.flat_box(right, 0, 0, w, h / 2, 255);
        add_frame(frames, "binary noise, saturated half", left, right, painter.next());
        frames.back().scramble_config = true;

        // The ramp above is too steep to be matched near 4N-1, so a range
        // that passes 255 also gets a gentle slant from 4N-1 down to 256.
        // Right columns from w/3 on show the strip beyond the left image,
        // which keeps the slant the only match of its left columns.
        if (dmax > 256) {
            auto slant = [=](int x, int) { return x < w / 3 ? dmax - 1 - x * (dmax - 257) / (w / 3) : 256; };
            painter.shifted_pair(slant, 48, left, right);
            add_frame(frames, "slant 4N-1 to 256", left, right, painter.next());
        }
    } else if (options.scenario == "edges") {
        // Design review R9: the largest disparities against both image edges
        painter.shifted_pair([=](int x, int) { return x < w / 3 ? dmax - 1 : x > 2 * w / 3 ? dmax - 3 : kCoarseDisp; },
                             48, left, right);
        add_frame(frames, "4N-1 at the left edge, 4N-3 at the right", left, right, painter.next());
        textured(dmax - 1);
        add_frame(frames, "4N-1 everywhere", left, right, painter.next());
        textured(dmax - 16);
        painter.flat_box(left, 0, 0, 8, h, 0);
        painter.flat_box(right, w - 8, 0, w, h, 255);
        add_frame(frames, "4N-16, flat edge columns", left, right, painter.next());
    } else if (options.scenario == "abort") {
        textured(7);
        add_frame(frames, "aborted before any row out", left, right, painter.next());
        frames.back().abort_period = 10;
        frames.back().abort_cycle = options.line_cycles / 3;
        textured(kCoarseDisp);
        add_frame(frames, "good after an early abort", left, right, painter.next());
        textured(dmax - 5);
        add_frame(frames, "aborted with rows out", left, right, painter.next());
        frames.back().abort_period = kOutputOffset + h / 2;
        frames.back().abort_cycle = 64 + w / 2;
        textured(3);
        add_frame(frames, "good after a late abort", left, right, painter.next());
        textured(11);
        add_frame(frames, "aborted at a line start", left, right, painter.next());
        frames.back().abort_period = kOutputOffset + 4;
        frames.back().abort_cycle = 0;
        frames.back().gap_cycles = 3 * options.line_cycles + 17;
        painter.noise(left, false);
        right = left;
        add_frame(frames, "good after a gap", left, right, painter.next());
    } else if (options.scenario == "reset") {
        textured(kCoarseDisp + 5);
        add_frame(frames, "clk_core reset with rows out", left, right, painter.next());
        frames.back().reset_period = kOutputOffset + h / 3;
        frames.back().reset_cycle = options.line_cycles / 2 + 3;
        frames.back().reset_length = 7;
        textured(2 * kCoarseDisp - 1);
        add_frame(frames, "good, started in the first cycle after reset", left, right, painter.next());
        frames.back().lr_threshold = 4;
        textured(9);
        add_frame(frames, "clk_core reset in the frame's blank lines", left, right, painter.next());
        frames.back().reset_period = h + 20;
        frames.back().reset_cycle = 40;
        frames.back().reset_length = 3;
        textured(dmax - 2);
        add_frame(frames, "good after the second reset", left, right, painter.next());
    } else if (options.scenario == "pairs") {
        if (options.pairs.empty())
            throw std::invalid_argument("scenario pairs needs --pair LEFT RIGHT");
        for (size_t i = 0; i + 1 < options.pairs.size(); i += 2) {
            std::string error;
            if (!hussar::read_pgm(options.pairs[i], left, error) || !hussar::read_pgm(options.pairs[i + 1], right, error))
                throw std::invalid_argument(error);
            if (left.width != kWidth || left.height != kHeight)
                throw std::invalid_argument(options.pairs[i] + " is not " + std::to_string(kWidth) + "x" +
                                            std::to_string(kHeight));
            add_frame(frames, options.pairs[i], left, right, painter.next());
        }
    } else {
        throw std::invalid_argument("unknown scenario " + options.scenario);
    }

    for (auto &frame : frames) {
        hussar::Config config;
        config.coarse_disp = kCoarseDisp;
        config.lr_threshold = frame.lr_threshold;
        config.median_threshold = frame.median_threshold;
        frame.expect = hussar::run(frame.left, frame.right, config);
        frame.expect_count = frame.count;
    }
    return frames;
}

// Planted faults in the expectation, to see every check fail once
inline void perturb(std::vector<Frame> &frames, const std::string &what)
{
    if (what.empty())
        return;
    auto &result = frames.back().expect;
    int x = kWidth / 2 + 1, y = kHeight / 2;
    if (what == "output")
        result.out.at(x, y) ^= 0x0004;
    else if (what == "tap")
        result.disp[1][1].at(x / 2, y / 2) ^= 0x0001;
    else if (what == "flag")
        result.none[0][0].at(x, y) ^= 0x01;
    else if (what == "transform")
        result.transform[1][2].at(x / 4, y / 4) ^= 0x01000000;
    else if (what == "schedule")
        return;
    else if (what == "count")
        frames.back().expect_count ^= 0x80000000u;
    else
        throw std::invalid_argument("unknown perturbation " + what);
}

// ---------------------------------------------------------------------------
// Replay stream
// ---------------------------------------------------------------------------

struct Inputs {
    bool rst_n = false;
    bool line_start = false;
    bool frame_start = false;
    bool frame_abort = false;
    bool pixel_valid = false;
    uint8_t pixel_left = 0;
    uint8_t pixel_right = 0;
    uint32_t frame_count = 0;
    uint8_t lr_threshold = 1;
    uint8_t median_threshold = 2;
    // Period bookkeeping for drivers of the inner ports
    int frame = -1;           // frame whose period is running, -1 outside
    int period = -1;
    int offset = -1;          // cycle within the period
};

// Pixel i of a row is presented in cycle 5 * (i >> 2) + (i & 3)
inline int pixel_of_cycle(int offset)
{
    if (offset % 5 == 4)
        return -1;
    int pixel = 4 * (offset / 5) + offset % 5;
    return pixel < kWidth ? pixel : -1;
}

class Replay {
public:
    Replay(std::vector<Frame> &frames, const Options &options, uint64_t seed)
        : frames_(frames), options_(options), random_(seed ^ 0x5eed)
    {
        schedule();
    }

    uint64_t end() const { return end_; }

    // Inputs of cycle t, t increasing by one per call
    Inputs at(uint64_t t)
    {
        Inputs in;
        in.rst_n = t >= kInitialReset;
        in.frame_count = uint32_t(random_());
        in.pixel_left = uint8_t(random_());
        in.pixel_right = uint8_t(random_());
        in.lr_threshold = lr_;
        in.median_threshold = median_;

        for (size_t k = 0; k < frames_.size(); ++k) {
            const Frame &frame = frames_[k];
            if (frame.reset() && t >= frame.stop && t < frame.release)
                in.rst_n = false;
        }

        // Thresholds of the next frame are set one period before its start
        int next = next_frame(t);
        if (next >= 0 && t + options_.line_cycles >= frames_[next].start) {
            lr_ = uint8_t(frames_[next].lr_threshold);
            median_ = uint8_t(frames_[next].median_threshold);
        }

        int k = frame_at(t);
        if (k < 0 || !in.rst_n) {
            in.lr_threshold = lr_;
            in.median_threshold = median_;
            return in;
        }

        const Frame &frame = frames_[k];
        uint64_t since = t - frame.start;
        int period = int(since / options_.line_cycles);
        int offset = int(since % options_.line_cycles);
        in.frame = int(k);
        in.period = period;
        in.offset = offset;

        if (frame.aborted() && t == frame.stop) {
            in.frame_abort = true;
            in.lr_threshold = lr_;
            in.median_threshold = median_;
            return in;
        }

        in.line_start = offset == 0;
        in.frame_start = since == 0;
        if (in.frame_start)
            in.frame_count = frame.count;
        if (period < kHeight) {
            int pixel = pixel_of_cycle(offset);
            if (pixel >= 0) {
                in.pixel_valid = true;
                in.pixel_left = frame.left.at(pixel, period);
                in.pixel_right = frame.right.at(pixel, period);
            }
        }
        if (frame.scramble_config && since > 0 && since % 97 == 0) {
            lr_ = uint8_t(random_() & 15);
            median_ = uint8_t(random_() & 15);
        }
        in.lr_threshold = lr_;
        in.median_threshold = median_;
        return in;
    }

    static constexpr uint64_t kInitialReset = 4;

private:
    void schedule()
    {
        uint64_t t = kInitialReset + 9;
        uint64_t last_line_start = 0;
        bool line_rule = false;
        const uint64_t period = uint64_t(options_.line_cycles);
        const uint64_t frame_periods = uint64_t(kHeight + options_.blank_lines);
        for (auto &frame : frames_) {
            // At least one line period between line starts, except after a reset
            if (line_rule && t < last_line_start + period)
                t = last_line_start + period;
            frame.start = t;
            line_rule = true;
            if (frame.aborted()) {
                frame.stop = t + uint64_t(frame.abort_period) * period + uint64_t(frame.abort_cycle);
                last_line_start = t + uint64_t(frame.abort_period) * period;
                if (frame.abort_cycle == 0)
                    last_line_start -= period;
                t = frame.stop + 1;
            } else if (frame.reset()) {
                frame.stop = t + uint64_t(frame.reset_period) * period + uint64_t(frame.reset_cycle);
                frame.release = frame.stop + uint64_t(frame.reset_length);
                t = frame.release;
                line_rule = false;
            } else {
                frame.stop = t + frame_periods * period;
                last_line_start = frame.stop - period;
                t = frame.stop;
            }
            t += uint64_t(frame.gap_cycles);
        }
        end_ = t + 4 * period;
    }

    int frame_at(uint64_t t) const
    {
        for (size_t k = 0; k < frames_.size(); ++k) {
            const Frame &frame = frames_[k];
            bool ends_at = frame.aborted() || frame.reset();
            if (t >= frame.start && (ends_at ? t <= frame.stop : t < frame.stop))
                return int(k);
        }
        return -1;
    }

    int next_frame(uint64_t t) const
    {
        for (size_t k = 0; k < frames_.size(); ++k)
            if (frames_[k].start >= t)
                return int(k);
        return -1;
    }

    std::vector<Frame> &frames_;
    const Options &options_;
    std::mt19937_64 random_;
    uint64_t end_ = 0;
    uint8_t lr_ = 1;
    uint8_t median_ = 2;
};

// ---------------------------------------------------------------------------
// Row stream checker
// ---------------------------------------------------------------------------

// One stream of rows, each row in its own line period on consecutive cycles
// of the stream (clk_core cycles, or divided cycles for the quarter stream).
// Output cycles count from in_line_start, which is cycle 0 of a period.
struct RowRule {
    std::string name;
    int width = 0;
    int rows = 0;
    std::function<int(int)> period;          // period of a row
    int start_limit = 0;                     // row start before this cycle of the period
    int end_limit = 0;                       // last word before this cycle
    bool frame_end = false;                  // out_frame_end with the last word
    bool frame_count = false;
};

struct RowSample {
    bool row_start = false;
    int row = 0;
    bool valid = false;
    bool frame_end = false;
    uint32_t frame_count = 0;
};

class RowChecker {
public:
    using Compare = std::function<void(const Frame &, int frame, int row, int column, uint64_t cycle)>;

    RowChecker(RowRule rule, std::vector<Frame> &frames, const Options &options, Report &report, Compare compare)
        : rule_(std::move(rule)), frames_(frames), options_(options), report_(report), compare_(std::move(compare)),
          next_row_(frames.size(), 0), rows_seen_(frames.size(), 0)
    {
    }

    // Sample in output cycle s, taken after the clock edge of cycle s - 1
    void sample(uint64_t s, const RowSample &in)
    {
        int k = owner(s);
        check_missing(s);

        if (in.row_start) {
            if (in_row_)
                report_.error(s, "%s: row start after %d of %d words of row %d", rule_.name.c_str(), column_,
                              rule_.width, row_);
            in_row_ = false;
            if (k < 0) {
                report_.error(s, "%s: row start outside any frame", rule_.name.c_str());
                return;
            }
            Frame &frame = frames_[k];
            if (!frame.complete() && s > frame.stop + 1) {
                report_.error(s, "%s: row %d of frame %d starts after its %s", rule_.name.c_str(), in.row, k,
                              frame.aborted() ? "abort" : "reset");
                return;
            }
            int expected = next_row_[k];
            if (in.row != expected)
                report_.error(s, "%s: frame %d row %d starts where row %d was due", rule_.name.c_str(), k, in.row,
                              expected);
            if (expected >= rule_.rows) {
                report_.error(s, "%s: frame %d has more than %d rows", rule_.name.c_str(), k, rule_.rows);
                return;
            }
            check_time(s, k, expected, "starts", rule_.start_limit);
            if (rule_.frame_count && in.frame_count != frame.expect_count)
                report_.error(s, "%s: frame %d row %d carries count 0x%08x, expected 0x%08x", rule_.name.c_str(), k,
                              expected, in.frame_count, frame.expect_count);
            if (!in.valid)
                report_.error(s, "%s: row start without a word", rule_.name.c_str());
            in_row_ = true;
            frame_ = k;
            row_ = expected;
            column_ = 0;
            next_row_[k] = expected + 1;
            ++rows_seen_[k];
        }

        // A frame that ends early may cut its row, and nothing of it follows
        if (in_row_ && !in.valid) {
            const Frame &frame = frames_[frame_];
            if (frame.complete() || s <= frame.stop)
                report_.error(s, "%s: frame %d row %d stops after %d of %d words", rule_.name.c_str(), frame_, row_,
                              column_, rule_.width);
            in_row_ = false;
        }

        if (in.valid && !in_row_) {
            if (k >= 0 && !frames_[k].complete() && s > frames_[k].stop)
                ++late_words_;
            else
                report_.error(s, "%s: word outside a row", rule_.name.c_str());
        } else if (in.valid) {
            const Frame &frame = frames_[frame_];
            if (!frame.complete() && s > frame.stop + 1)
                ++late_words_;
            compare_(frame, frame_, row_, column_, s);
            bool last = row_ == rule_.rows - 1 && column_ == rule_.width - 1;
            if (rule_.frame_end && in.frame_end != last)
                report_.error(s, "%s: out_frame_end %d at row %d column %d", rule_.name.c_str(), int(in.frame_end),
                              row_, column_);
            ++words_;
            if (++column_ == rule_.width) {
                check_time(s, frame_, row_, "ends", rule_.end_limit);
                in_row_ = false;
            }
        }
        if (rule_.frame_end && in.frame_end && !in.valid)
            report_.error(s, "%s: out_frame_end without a word", rule_.name.c_str());
    }

    void finish(uint64_t s)
    {
        check_missing(UINT64_MAX);
        if (in_row_)
            report_.error(s, "%s: simulation ends inside row %d", rule_.name.c_str(), row_);
    }

    uint64_t words() const { return words_; }
    uint64_t late_words() const { return late_words_; }
    int rows_seen(size_t k) const { return rows_seen_[k]; }

    // Cycles of the period in which rows started and ended
    void print_timing() const
    {
        if (start_range_.first <= start_range_.second)
            std::printf("%s rows start in cycles %lld to %lld and end in cycles %lld to %lld of their periods\n",
                        rule_.name.c_str(), start_range_.first, start_range_.second, end_range_.first,
                        end_range_.second);
    }

private:
    // The frame whose rows can appear at s is the last one started before s
    int owner(uint64_t s) const
    {
        int k = -1;
        for (size_t i = 0; i < frames_.size(); ++i)
            if (frames_[i].start < s)
                k = int(i);
        return k;
    }

    uint64_t period_start(int k, int period) const
    {
        return frames_[k].start + uint64_t(period) * uint64_t(options_.line_cycles);
    }

    void check_time(uint64_t s, int k, int row, const char *what, int limit)
    {
        int period = rule_.period(row);
        uint64_t begin = period_start(k, period);
        long long cycle_of_period = (long long)s - (long long)begin;
        auto &range = what[0] == 's' ? start_range_ : end_range_;
        range.first = std::min(range.first, cycle_of_period);
        range.second = std::max(range.second, cycle_of_period);
        if (s < begin || s >= begin + uint64_t(limit)) {
            long long offset = (long long)s - (long long)begin;
            report_.error(s, "%s: frame %d row %d %s in cycle %lld of period %d, allowed 0 to %d",
                          rule_.name.c_str(), k, row, what, offset, period, limit - 1);
        }
    }

    // A row of a complete frame that has not started by the end of its period
    void check_missing(uint64_t s)
    {
        for (size_t k = 0; k < frames_.size(); ++k) {
            const Frame &frame = frames_[k];
            while (next_row_[k] < rule_.rows) {
                int row = next_row_[k];
                uint64_t due = period_start(int(k), rule_.period(row) + 1);
                bool required = frame.complete() || due <= frame.stop;
                if (!required || s < due)
                    break;
                report_.error(std::min(s, due), "%s: frame %d row %d missing in period %d", rule_.name.c_str(),
                              int(k), row, rule_.period(row));
                next_row_[k] = row + 1;
            }
        }
    }

    RowRule rule_;
    std::vector<Frame> &frames_;
    const Options &options_;
    Report &report_;
    Compare compare_;
    std::vector<int> next_row_;
    std::vector<int> rows_seen_;
    bool in_row_ = false;
    int frame_ = 0, row_ = 0, column_ = 0;
    uint64_t words_ = 0;
    uint64_t late_words_ = 0;
    std::pair<long long, long long> start_range_{LLONG_MAX, LLONG_MIN};
    std::pair<long long, long long> end_range_{LLONG_MAX, LLONG_MIN};
};

// ---------------------------------------------------------------------------
// Output stream
// ---------------------------------------------------------------------------

struct OutputSample {
    bool valid = false;
    uint16_t word = 0;
    bool row_start = false;
    int row = 0;
    bool frame_end = false;
    uint32_t frame_count = 0;
    bool frame_abort = false;
};

class OutputChecker {
public:
    OutputChecker(std::vector<Frame> &frames, const Options &options, Report &report)
        : frames_(frames), options_(options), report_(report), abort_pulses_(frames.size(), 0),
          rows_before_abort_(frames.size(), -1),
          rows_(make_rule(options), frames, options, report,
                [this](const Frame &frame, int k, int row, int column, uint64_t s) {
                    uint32_t expected = frame.expect.out.at(column, row);
                    if (word_ != expected)
                        report_.mismatch(s, k, "output", row, column, expected, word_);
                    if ((word_ & 0x1FF) >= 256) {
                        ++high_words_;
                        valid_high_words_ += word_ >> 15;
                    }
                    largest_ = std::max(largest_, word_ & 0x1FF);
                })
    {
    }

    static RowRule make_rule(const Options &options)
    {
        RowRule rule;
        rule.name = "output";
        rule.width = kWidth;
        rule.rows = kHeight;
        int offset = kOutputOffset + (options.perturb == "schedule" ? 1 : 0);
        rule.period = [offset](int row) { return row + offset; };
        rule.start_limit = options.line_cycles;
        rule.end_limit = options.line_cycles;
        rule.frame_end = true;
        rule.frame_count = true;
        return rule;
    }

    void sample(uint64_t s, const OutputSample &in, bool in_reset)
    {
        // Rows out at the abort decide whether out_frame_abort is owed
        for (size_t k = 0; k < frames_.size(); ++k)
            if (frames_[k].aborted() && s == frames_[k].stop + 1)
                rows_before_abort_[k] = rows_.rows_seen(k);

        if (in_reset && (in.valid || in.row_start || in.frame_end || in.frame_abort))
            report_.error(s, "output active in clk_core reset");

        if (in.frame_abort) {
            int k = last_aborted(s);
            if (k < 0)
                report_.error(s, "out_frame_abort with no frame aborted");
            else if (++abort_pulses_[k] > 1)
                report_.error(s, "second out_frame_abort for frame %d", k);
            else if (rows_before_abort_[k] == 0)
                report_.error(s, "out_frame_abort for frame %d, which had no rows out", k);
            if (k >= 0)
                abort_seen_[k] = s;
        }
        for (const auto &[k, when] : abort_seen_)
            if (in.valid && s > when && (size_t(k) + 1 >= frames_.size() || s <= frames_[k + 1].start))
                report_.error(s, "output word after out_frame_abort of frame %d", k);

        word_ = in.word;
        RowSample row;
        row.row_start = in.row_start;
        row.row = in.row;
        row.valid = in.valid;
        row.frame_end = in.frame_end;
        row.frame_count = in.frame_count;
        rows_.sample(s, row);

        // An owed out_frame_abort comes before the next frame's first row
        for (size_t k = 0; k < frames_.size(); ++k) {
            if (!frames_[k].aborted() || rows_before_abort_[k] <= 0 || abort_pulses_[k] > 0 || owed_reported_.count(k))
                continue;
            uint64_t limit = k + 1 < frames_.size()
                                 ? frames_[k + 1].start + uint64_t(kOutputOffset) * uint64_t(options_.line_cycles)
                                 : UINT64_MAX;
            if (s >= limit) {
                report_.error(s, "no out_frame_abort for frame %d, aborted with %d rows out", int(k),
                              rows_before_abort_[k]);
                owed_reported_.insert(k);
            }
        }
    }

    void finish(uint64_t s)
    {
        rows_.finish(s);
        for (size_t k = 0; k < frames_.size(); ++k)
            if (frames_[k].aborted() && rows_before_abort_[k] > 0 && abort_pulses_[k] == 0 && !owed_reported_.count(k))
                report_.error(s, "no out_frame_abort for frame %d, aborted with %d rows out", int(k),
                              rows_before_abort_[k]);
    }

    uint64_t words() const { return rows_.words(); }
    uint64_t late_words() const { return rows_.late_words(); }
    uint64_t high_words() const { return high_words_; }
    uint64_t valid_high_words() const { return valid_high_words_; }
    int largest() const { return largest_; }
    int rows_seen(size_t k) const { return rows_.rows_seen(k); }
    int abort_pulses(size_t k) const { return abort_pulses_[k]; }
    void print_timing() const { rows_.print_timing(); }

private:
    int last_aborted(uint64_t s) const
    {
        int k = -1;
        for (size_t i = 0; i < frames_.size(); ++i)
            if (frames_[i].aborted() && frames_[i].stop < s)
                k = int(i);
        return k;
    }

    std::vector<Frame> &frames_;
    const Options &options_;
    Report &report_;
    std::vector<int> abort_pulses_;
    std::vector<int> rows_before_abort_;
    std::map<int, uint64_t> abort_seen_;
    std::set<size_t> owed_reported_;
    uint16_t word_ = 0;
    uint64_t high_words_ = 0;
    uint64_t valid_high_words_ = 0;
    int largest_ = 0;
    RowChecker rows_;
};

// ---------------------------------------------------------------------------
// Trace taps
// ---------------------------------------------------------------------------

// Taps carry no row number, so their words are taken in raster order from
// the start of each frame.
class TapChecker {
public:
    TapChecker(std::string name, int level, int reference, std::vector<Frame> &frames, Report &report)
        : name_(std::move(name)), level_(level), reference_(reference), frames_(frames), report_(report)
    {
    }

    void sample(uint64_t s, bool valid, uint32_t value)
    {
        int k = -1;
        for (size_t i = 0; i < frames_.size(); ++i)
            if (frames_[i].start < s)
                k = int(i);
        if (k != frame_) {
            close(s);
            frame_ = k;
            count_ = 0;
        }
        if (!valid)
            return;
        if (k < 0) {
            report_.error(s, "tap %s: word outside any frame", name_.c_str());
            return;
        }
        const Frame &frame = frames_[k];
        if (!frame.complete() && s > frame.stop + 1) {
            ++ignored_;
            return;
        }
        int width = level_width(level_), height = level_height(level_);
        if (count_ >= width * height) {
            report_.error(s, "tap %s: frame %d has more than %d words", name_.c_str(), k, width * height);
            return;
        }
        int x = count_ % width, y = count_ / width;
        uint32_t expected = frame.expect.disp[reference_][level_].at(x, y);
        if (level_ < 2)
            expected |= uint32_t(frame.expect.none[reference_][level_].at(x, y) & 1) << 9;
        if (value != expected)
            report_.mismatch(s, k, name_, y, x, expected, value);
        ++count_;
        ++words_;
    }

    void close(uint64_t s)
    {
        if (frame_ >= 0 && frames_[frame_].complete() && count_ != level_width(level_) * level_height(level_))
            report_.error(s, "tap %s: frame %d has %d of %d words", name_.c_str(), frame_, count_,
                          level_width(level_) * level_height(level_));
        frame_ = -1;
    }

    uint64_t words() const { return words_; }
    uint64_t ignored() const { return ignored_; }

private:
    std::string name_;
    int level_, reference_;
    std::vector<Frame> &frames_;
    Report &report_;
    int frame_ = -1;
    int count_ = 0;
    uint64_t words_ = 0;
    uint64_t ignored_ = 0;
};

// ---------------------------------------------------------------------------
// Summary
// ---------------------------------------------------------------------------

inline void print_plan(const std::vector<Frame> &frames, const Options &options)
{
    std::printf("configuration %dx%d, COARSE_DISP %d, %d-cycle lines, %d blank lines, scenario %s, seed %llu\n",
                kWidth, kHeight, kCoarseDisp, options.line_cycles, options.blank_lines, options.scenario.c_str(),
                (unsigned long long)options.seed);
    for (size_t k = 0; k < frames.size(); ++k) {
        const Frame &frame = frames[k];
        std::printf("frame %zu  start %-9llu count 0x%08x  lr %2d  median %2d  %s", k,
                    (unsigned long long)frame.start, frame.count, frame.lr_threshold, frame.median_threshold,
                    frame.name.c_str());
        if (frame.aborted())
            std::printf(", abort in period %d cycle %d", frame.abort_period, frame.abort_cycle);
        if (frame.reset())
            std::printf(", reset in period %d cycle %d for %d cycles", frame.reset_period, frame.reset_cycle,
                        frame.reset_length);
        std::printf("\n");

        // Reason codes of the expected output, and windows without a candidate
        int reasons[8] = {};
        for (uint16_t word : frame.expect.out.data)
            ++reasons[(word >> 12) & 7];
        int none = 0;
        for (int level = 0; level < 2; ++level)
            for (int reference = 0; reference < 2; ++reference)
                for (uint8_t flag : frame.expect.none[reference][level].data)
                    none += flag & 1;
        std::printf("frame %zu  reasons valid %d, no candidate %d, out of view %d, left-right %d, median %d; "
                    "windows without a candidate %d\n",
                    k, reasons[0], reasons[1], reasons[2], reasons[3], reasons[4], none);
    }
}

inline int finish_report(const Report &report, uint64_t cycles, double seconds)
{
    std::printf("simulated %llu cycles in %.1f s (%.0f cycles/s)\n", (unsigned long long)cycles, seconds,
                seconds > 0 ? double(cycles) / seconds : 0.0);
    if (!report.first_mismatch().empty())
        std::printf("first mismatch: %s\n", report.first_mismatch().c_str());
    std::printf("%s: %d errors, %d mismatching words\n", report.errors() ? "FAIL" : "PASS", report.errors(),
                report.mismatches());
    return report.errors() ? 1 : 0;
}

}  // namespace tb
