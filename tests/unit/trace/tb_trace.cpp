// ===========================================================================
// tb_trace.cpp : trace unit against its reference, both clocks
// ===========================================================================

#include <algorithm>
#include <cinttypes>
#include <cstdarg>
#include <cstdio>
#include <cstring>
#include <deque>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vtrace_unit.h"
#include "trace_reference.hpp"
#include "verilated.h"

namespace ref = trace_reference;

#ifndef TB_WIDTH
#define TB_WIDTH 128
#endif
#ifndef TB_HEIGHT
#define TB_HEIGHT 64
#endif

namespace {

constexpr int kWidth  = TB_WIDTH;
constexpr int kHeight = TB_HEIGHT;

constexpr uint64_t kSysPs      = 8000;
constexpr uint64_t kCorePs     = 20000;
constexpr uint64_t kCoreOffset = 3000;
constexpr uint64_t kCyclesPerUs = 125;

constexpr uint32_t kMemoryWords = 1u << 24;
constexpr uint32_t kBursts      = kMemoryWords / ref::kBurstWords;
constexpr uint32_t kPoison      = 0xDEADBEEF;

// ---------------------------------------------------------------------------
// Reporting
// ---------------------------------------------------------------------------

int errors = 0;
std::string current_case = "start";

void error(const char *format, ...)
{
    errors++;
    if (errors > 60)
        return;
    va_list args;
    va_start(args, format);
    std::printf("ERROR [%s] ", current_case.c_str());
    std::vprintf(format, args);
    std::printf("\n");
    va_end(args);
    std::fflush(stdout);
}

void note(const char *format, ...)
{
    va_list args;
    va_start(args, format);
    std::printf("%s: ", current_case.c_str());
    std::vprintf(format, args);
    std::printf("\n");
    va_end(args);
    std::fflush(stdout);
}

void expect(bool condition, const char *format, ...)
{
    if (condition)
        return;
    errors++;
    if (errors > 60)
        return;
    va_list args;
    va_start(args, format);
    std::printf("ERROR [%s] ", current_case.c_str());
    std::vprintf(format, args);
    std::printf("\n");
    va_end(args);
    std::fflush(stdout);
}

// ---------------------------------------------------------------------------
// Frame content and core stream timing
// ---------------------------------------------------------------------------

uint32_t mix(uint32_t value)
{
    value ^= value >> 16;
    value *= 0x7feb352d;
    value ^= value >> 15;
    value *= 0x846ca68b;
    value ^= value >> 16;
    return value;
}

ref::Frame make_frame(uint32_t count, uint32_t seed, bool taps = true)
{
    ref::Frame frame;
    frame.count = count;
    const uint32_t base = mix(seed * 0x9E3779B9u + count);
    frame.pixels.resize(size_t(kWidth) * kHeight);
    for (size_t i = 0; i < frame.pixels.size(); ++i)
        frame.pixels[i] = uint16_t(mix(base + uint32_t(i)));
    if (!taps)
        return frame;
    for (int reference = 0; reference < 2; ++reference) {
        const uint32_t salt = base ^ (0x1000000u * (reference + 1));
        frame.coarse[reference].resize(size_t(kWidth / 4) * (kHeight / 4));
        for (size_t i = 0; i < frame.coarse[reference].size(); ++i)
            frame.coarse[reference][i] = uint16_t(mix(salt + 0x100000 + uint32_t(i)) & 0x1FF);
        frame.half[reference].resize(size_t(kWidth / 2) * (kHeight / 2));
        for (size_t i = 0; i < frame.half[reference].size(); ++i)
            frame.half[reference][i] = uint16_t(mix(salt + 0x200000 + uint32_t(i)) & 0x3FF);
        frame.full[reference].resize(size_t(kWidth) * kHeight);
        for (size_t i = 0; i < frame.full[reference].size(); ++i)
            frame.full[reference][i] = uint16_t(mix(salt + 0x300000 + uint32_t(i)) & 0x3FF);
    }
    frame.output.resize(size_t(kWidth) * kHeight);
    for (size_t i = 0; i < frame.output.size(); ++i)
        frame.output[i] = uint16_t(mix(base + 0x400000 + uint32_t(i)));
    return frame;
}

struct Timing {
    int line = 400;              // clk_core cycles per line period
    int periods = kHeight + 28;
    bool taps = true;
    int lag[3] = {70, 80, 140};  // right reference behind the left, coarse, half, full
};

struct CoreInputs {
    bool frame_start = false, frame_abort = false, line_start = false;
    uint32_t frame_count = 0;
    bool pixel_valid = false;
    uint8_t pixel_left = 0, pixel_right = 0;
    bool tap_valid[6] = {};
    uint16_t tap[6] = {};
    bool out_valid = false;
    uint16_t out_word = 0;
    bool out_row_start = false;
    uint16_t out_row = 0;
    bool out_frame_end = false;
};

// Tap streams: 0 coarse left, 1 coarse right, 2 half left, 3 half right,
// 4 full left, 5 full right
class FrameSchedule {
public:
    FrameSchedule(const ref::Frame &frame, const Timing &timing) : frame_(frame), timing_(timing) {}

    uint64_t length() const { return uint64_t(timing_.periods) * timing_.line; }
    const ref::Frame &frame() const { return frame_; }

    uint64_t abort_at = UINT64_MAX;
    ref::Config sampled;         // configuration at in_frame_start
    bool started = false;

    void inputs(uint64_t cycle, CoreInputs &in) const
    {
        in = CoreInputs();
        const int line = timing_.line;
        const int period = int(cycle / line);
        const int position = int(cycle % line);
        in.line_start = position == 0;
        in.frame_start = cycle == 0;
        in.frame_count = frame_.count;
        in.frame_abort = cycle == abort_at;
        if (cycle >= abort_at)
            return;

        if (period < kHeight && position < 5 * (kWidth / 4) && position % 5 != 4) {
            const size_t index = size_t(period) * kWidth + 4 * (position / 5) + position % 5;
            if (index < frame_.pixels.size()) {
                in.pixel_valid = true;
                in.pixel_left = uint8_t(frame_.pixels[index] >> 8);
                in.pixel_right = uint8_t(frame_.pixels[index]);
            }
        }

        if (timing_.taps)
            for (int reference = 0; reference < 2; ++reference) {
                tap(period, position, 16, 4, 26 + reference * timing_.lag[0], 2, kWidth / 4, kHeight / 4,
                    frame_.coarse[reference], in.tap_valid[reference], in.tap[reference]);
                tap(period, position, 21, 2, 14 + reference * timing_.lag[1], 1, kWidth / 2, kHeight / 2,
                    frame_.half[reference], in.tap_valid[2 + reference], in.tap[2 + reference]);
                tap(period, position, 24, 1, 14 + reference * timing_.lag[2], 1, kWidth, kHeight,
                    frame_.full[reference], in.tap_valid[4 + reference], in.tap[4 + reference]);
            }

        int row = 0, column = 0;
        if (timing_.taps &&
            tap_at(period, position, 26, 1, 14, 1, kWidth, kHeight, frame_.output, in.out_valid, in.out_word, &row,
                   &column)) {
            in.out_row_start = column == 0;
            in.out_row = uint16_t(row);
            in.out_frame_end = row == kHeight - 1 && column == kWidth - 1;
        }
    }

    // The frame as far as it was offered before the given cycle
    ref::Frame offered_before(uint64_t end) const
    {
        ref::Frame cut;
        cut.count = frame_.count;
        CoreInputs in;
        for (uint64_t cycle = 0; cycle < end && cycle < length(); ++cycle) {
            inputs(cycle, in);
            if (in.pixel_valid)
                cut.pixels.push_back(frame_.pixels[cut.pixels.size()]);
            for (int reference = 0; reference < 2; ++reference) {
                if (in.tap_valid[reference])
                    cut.coarse[reference].push_back(frame_.coarse[reference][cut.coarse[reference].size()]);
                if (in.tap_valid[2 + reference])
                    cut.half[reference].push_back(frame_.half[reference][cut.half[reference].size()]);
                if (in.tap_valid[4 + reference])
                    cut.full[reference].push_back(frame_.full[reference][cut.full[reference].size()]);
            }
            if (in.out_valid)
                cut.output.push_back(frame_.output[cut.output.size()]);
        }
        return cut;
    }

private:
    // Row r of a level starts in period first + spacing * r, at cycle start,
    // one word every pitch cycles; a row may run into the next periods
    bool tap_at(int period, int position, int first, int spacing, int start, int pitch, int width, int height,
                const std::vector<uint16_t> &values, bool &valid, uint16_t &value, int *row_out = nullptr,
                int *column_out = nullptr) const
    {
        valid = false;
        for (int back = 0; back <= 2; ++back) {
            const int row_period = period - back;
            if (row_period < first || (row_period - first) % spacing)
                continue;
            const int row = (row_period - first) / spacing;
            if (row >= height)
                continue;
            const int offset = back * timing_.line + position - start;
            if (offset < 0 || offset % pitch || offset / pitch >= width)
                continue;
            const int column = offset / pitch;
            const size_t index = size_t(row) * width + column;
            if (index >= values.size())
                return false;
            valid = true;
            value = values[index];
            if (row_out)
                *row_out = row;
            if (column_out)
                *column_out = column;
            return true;
        }
        return false;
    }

    void tap(int period, int position, int first, int spacing, int start, int pitch, int width, int height,
             const std::vector<uint16_t> &values, bool &valid, uint16_t &value) const
    {
        tap_at(period, position, first, spacing, start, pitch, width, height, values, valid, value);
    }

    ref::Frame frame_;
    Timing timing_;
};

// ---------------------------------------------------------------------------
// Testbench
// ---------------------------------------------------------------------------

struct EventWindow {
    uint32_t low, high;
};

class Bench {
public:
    explicit Bench(uint32_t seed)
        : ring([this](uint32_t address, uint32_t word) { expect_word(address, word); }),
          context_(new VerilatedContext), random_(seed), memory_(kMemoryWords, kPoison),
          image_(kMemoryWords, kPoison), unknown_(kBursts, 0)
    {
        top_.reset(new Vtrace_unit(context_.get()));
        top_->clk_core = 0;
        top_->clk_sys = 0;
        top_->core_rst_n = 0;
        top_->sys_rst_n = 0;
        apply_core_config();
        top_->eval();
        for (int i = 0; i < 40; ++i)
            step();
        top_->core_rst_n = 1;
        top_->sys_rst_n = 1;
        core_reset_held_ = false;
        sys_reset_held_ = false;
        release_cycle_ = sys_cycle_ + 1;
        run_sys(200);
    }

    ~Bench() { top_->final(); }

    // Settings
    ref::Config core_config;     // clk_core register outputs
    uint8_t trigger_mask = 0;
    uint32_t post_count = 0;
    bool events = false;
    int wait_min = 0, wait_max = 202;
    bool block_grants = false;

    bool other_source = false;   // code 3 from the right eye, code 4 from evt_abort

    ref::Ring ring;
    uint64_t arms_issued = 0;

    uint64_t sys_cycle() const { return sys_cycle_; }
    uint64_t core_cycle() const { return core_cycle_; }
    uint64_t words_pulsed() const { return word_pulses_; }
    uint64_t lost_pulsed() const { return lost_pulses_; }
    uint64_t arm_pulses() const { return arm_pulses_; }
    uint64_t pops() const { return pops_total_; }
    bool core_busy() const { return !jobs_.empty(); }
    Vtrace_unit &dut() { return *top_; }

    // Simulation steps
    void step()
    {
        if (next_sys_ps_ <= next_core_ps_)
            sys_edge();
        else
            core_edge();
    }

    void run_sys(uint64_t cycles)
    {
        const uint64_t end = sys_cycle_ + cycles;
        while (sys_cycle_ < end)
            step();
    }

    void run_core(uint64_t cycles)
    {
        const uint64_t end = core_cycle_ + cycles;
        while (core_cycle_ < end)
            step();
    }

    void run_until_core_idle()
    {
        while (!jobs_.empty())
            step();
    }

    // Quiet: the core has no job, and no word was written or popped and no
    // request waited for the last 600 clk_sys cycles
    void settle(uint64_t limit = 2000000)
    {
        run_until_core_idle();
        const uint64_t start = sys_cycle_;
        while (sys_cycle_ - std::max(last_activity_, start) < 600) {
            step();
            if (sys_cycle_ - start > limit) {
                error("the writer did not settle within %llu clk_sys cycles", (unsigned long long)limit);
                return;
            }
        }
    }

    // Core jobs
    std::shared_ptr<FrameSchedule> queue_frame(const ref::Frame &frame, const Timing &timing = Timing(),
                                               uint64_t gap = 50)
    {
        auto schedule = std::make_shared<FrameSchedule>(frame, timing);
        jobs_.push_back({schedule, 0});
        if (gap)
            jobs_.push_back({nullptr, gap});
        return schedule;
    }

    void queue_idle(uint64_t cycles) { jobs_.push_back({nullptr, cycles}); }

    // Runs a frame to its end, lets the writer take every word, then hands
    // the traced words to the reference in their ring order
    ref::Capture run_frame(const ref::Frame &frame, const Timing &timing = Timing())
    {
        auto schedule = queue_frame(frame, timing);
        settle();
        ref::Capture words = ref::capture(schedule->sampled, frame);
        for (uint32_t word : ref::rows_in_turn(words))
            ring.take(word);
        return words;
    }

    // clk_sys commands, one cycle each, then a short wait
    void arm(bool stop = false, bool force = false)
    {
        pulse_.arm = true;
        pulse_.stop = stop;
        pulse_.force = force;
        const uint64_t before = arm_pulses_;
        run_sys(1);
        ring.arm();
        arms_issued++;
        run_sys(300);
        expect(arm_pulses_ == before + 1, "ARM gave %llu trace_arm pulses, expected 1",
               (unsigned long long)(arm_pulses_ - before));
    }

    void stop()
    {
        pulse_.stop = true;
        run_sys(1);
        ring.stop();
    }

    // STOP without the reference, for cases that rebuild it afterwards
    void pulse_stop()
    {
        pulse_.stop = true;
        run_sys(1);
    }

    void force()
    {
        pulse_.force = true;
        run_sys(1);
        ring.force();
    }

    // Event of code 1 to 3 from clk_sys, or 4 from clk_core
    void event(int code, bool both_drops = false)
    {
        uint64_t arrival = sys_cycle_;
        uint64_t latency = 6;
        switch (code) {
        case 1: pulse_.loss_l = true; break;
        case 2: pulse_.loss_r = true; break;
        case 3:
            pulse_.drop_l = !other_source || both_drops;
            pulse_.drop_r = other_source || both_drops;
            break;
        default:
            core_pulse_underrun_ = !other_source;
            core_pulse_abort_ = other_source;
            arrival = sys_cycle_;
            latency = 30;
            break;
        }
        if (code == 4)
            run_core(1);
        else
            run_sys(1);
        model_event(code, arrival, latency);
    }

    void model_event(int code, uint64_t arrival, uint64_t latency)
    {
        const uint32_t at = ring.status().write;
        const uint64_t before = ring.words_written();
        const uint64_t since = arrival >= release_cycle_ ? arrival - release_cycle_ : 0;
        ring.event(code, uint32_t(since / kCyclesPerUs));
        if (ring.words_written() > before && ref::kind_of(image_[at / 4]) == ref::kEvent) {
            const uint64_t low = since >= 4 ? (since - 4) / kCyclesPerUs : 0;
            windows_[at / 4] = {uint32_t(low), uint32_t((since + latency) / kCyclesPerUs)};
        }
    }

    void set_window(uint32_t address, uint64_t first, uint64_t last)
    {
        const uint64_t low = first > release_cycle_ + 4 ? first - release_cycle_ - 4 : 0;
        windows_[address / 4] = {uint32_t(low / kCyclesPerUs), uint32_t((last - release_cycle_ + 40) / kCyclesPerUs)};
    }

    // Direct pulses without the reference, for cases that place the event
    // word themselves
    void raw_pulse(bool loss_l, bool loss_r, bool drop_l, bool drop_r)
    {
        pulse_.loss_l = loss_l;
        pulse_.loss_r = loss_r;
        pulse_.drop_l = drop_l;
        pulse_.drop_r = drop_r;
        run_sys(1);
    }

    void raw_core_events(bool underrun, bool abort)
    {
        core_pulse_underrun_ = underrun;
        core_pulse_abort_ = abort;
        run_core(1);
    }

    // Resets, asserted for the given cycles of their own clock
    void sys_reset(uint64_t cycles)
    {
        sys_reset_held_ = true;
        top_->sys_rst_n = 0;
        top_->eval();
        run_sys(cycles);
        sys_reset_held_ = false;
        release_cycle_ = sys_cycle_ + 1;
        // The open burst, the staged bursts, a burst cut in its words and
        // bursts of a frame that the reference has not taken yet hold
        // whatever the unit left there
        uint32_t from = burst_floor(ring.status().write);
        uint32_t to = dut_next_burst_ * ref::kBurstBytes;
        if (ref::ring_distance(from, to) > ref::kRingWords / 2)
            std::swap(from, to);
        for (int extra = 0; extra < 4; ++extra)
            to = to + ref::kBurstBytes >= ref::kRingTop ? ref::kRingBase : to + ref::kBurstBytes;
        for (uint32_t address = from; address != to;
             address = address + ref::kBurstBytes >= ref::kRingTop ? ref::kRingBase : address + ref::kBurstBytes)
            unknown_[address / ref::kBurstBytes] = 1;
        unplaced_words_ = word_pulses_ - ring.words_written();
        ring.reset();
        expected_next_burst_ = ref::kRingBase / ref::kBurstBytes;
        granted_next_ = expected_next_burst_;
        dut_next_burst_ = expected_next_burst_;
    }

    void core_reset(uint64_t cycles)
    {
        core_reset_held_ = true;
        top_->core_rst_n = 0;
        top_->eval();
        run_core(cycles);
        core_reset_held_ = false;
    }

    // Checks
    void check_status(const char *label)
    {
        const ref::Status status = ring.status();
        auto &dut = *top_;
        struct Field {
            const char *name;
            uint32_t got, want;
        } fields[] = {
            {"TRACE_START_ADDR", dut.trace_start_addr, status.start},
            {"TRACE_TRIG_ADDR", dut.trace_trig_addr, status.trig},
            {"TRACE_END_ADDR", dut.trace_end_addr, status.end},
            {"TRACE_WRITE_ADDR", dut.trace_write_addr, status.write},
            {"RUNNING", dut.trace_running, status.running},
            {"TRIGGERED", dut.trace_triggered, status.triggered},
            {"WRAPPED", dut.trace_wrapped, status.wrapped},
        };
        for (const auto &field : fields)
            expect(field.got == field.want, "%s: %s is 0x%x, expected 0x%x", label, field.name, field.got,
                   field.want);
        expect(word_pulses_ == ring.words_written() + unplaced_words_,
               "%s: %llu evt_trace_word pulses, %llu words written", label, (unsigned long long)word_pulses_,
               (unsigned long long)(ring.words_written() + unplaced_words_));
        expect(arm_pulses_ == arms_issued, "%s: %llu trace_arm pulses for %llu ARM commands", label,
               (unsigned long long)arm_pulses_, (unsigned long long)arms_issued);
    }

    // Every ring word against the reference image
    void check_memory(const char *label)
    {
        int shown = 0;
        uint64_t wrong = 0;
        for (uint32_t index = ref::kRingBase / 4; index < ref::kRingTop / 4; ++index) {
            if (unknown_[index / ref::kBurstWords])
                continue;
            const uint32_t got = memory_[index];
            const uint32_t want = image_[index];
            bool good = got == want;
            auto window = windows_.find(index);
            if (window != windows_.end() && ref::kind_of(want) == ref::kEvent) {
                const uint32_t time = ref::event_time(got);
                good = (got >> 24) == (want >> 24) && time >= window->second.low && time <= window->second.high;
            }
            if (good)
                continue;
            wrong++;
            if (shown++ < 6)
                error("%s: word at 0x%07x (ring word %u) is %s, expected %s", label, index * 4,
                      ref::ring_distance(ref::kRingBase, index * 4), ref::describe(got).c_str(),
                      ref::describe(want).c_str());
        }
        if (wrong)
            error("%s: %llu ring words differ", label, (unsigned long long)wrong);
    }

    // Words of the ring from one address to another, ring order
    std::vector<uint32_t> read_ring(uint32_t from, uint32_t to) const
    {
        std::vector<uint32_t> words;
        for (uint32_t address = from; address != to; address = ref::next_address(address))
            words.push_back(memory_[address / 4]);
        return words;
    }

    // Replace the reference image of a range by what the unit wrote, for
    // words that the reference cannot place (losses, a cut frame)
    void accept_range(uint32_t from, uint32_t to)
    {
        for (uint32_t address = from; address != to; address = ref::next_address(address))
            image_[address / 4] = memory_[address / 4];
    }


private:
    static uint32_t next_burst(uint32_t burst)
    {
        return burst + 1 >= ref::kRingTop / ref::kBurstBytes ? ref::kRingBase / ref::kBurstBytes : burst + 1;
    }

    static uint32_t burst_floor(uint32_t address)
    {
        return address - (address - ref::kRingBase) % ref::kBurstBytes;
    }

    void expect_word(uint32_t address, uint32_t word)
    {
        image_[address / 4] = word;
        windows_.erase(address / 4);
        unknown_[address / ref::kBurstBytes] = 0;
    }

    void apply_core_config()
    {
        top_->cfg_trace_select = core_config.select & 7;
        top_->cfg_trace_enable = core_config.enable;
        top_->cfg_trace_x0 = core_config.x0 & 0x7FF;
        top_->cfg_trace_x1 = core_config.x1 & 0x7FF;
        top_->cfg_trace_y0 = core_config.y0 & 0x3FF;
        top_->cfg_trace_y1 = core_config.y1 & 0x3FF;
        top_->cfg_trace_decimation = (core_config.decimation - 1) & 0xF;
        top_->cfg_trace_frame = core_config.frame;
    }

    // clk_core: inputs change after the rising edge
    void core_edge()
    {
        context_->time(next_core_ps_);
        next_core_ps_ += kCorePs;
        top_->clk_core = 1;
        top_->eval();
        core_cycle_++;

        CoreInputs in;
        while (!jobs_.empty()) {
            Job &job = jobs_.front();
            if (job.schedule) {
                if (job.cycle >= job.schedule->length()) {
                    jobs_.pop_front();
                    continue;
                }
                if (job.cycle == 0) {
                    job.schedule->sampled = core_config;
                    job.schedule->sampled.width = kWidth;
                    job.schedule->sampled.height = kHeight;
                    job.schedule->started = true;
                }
                job.schedule->inputs(job.cycle, in);
                job.cycle++;
                break;
            }
            if (job.cycle >= job.idle) {
                jobs_.pop_front();
                continue;
            }
            job.cycle++;
            break;
        }

        apply_core_config();
        top_->in_frame_start = in.frame_start;
        top_->in_frame_abort = in.frame_abort;
        top_->in_line_start = in.line_start;
        top_->in_frame_count = in.frame_count;
        top_->in_pixel_valid = in.pixel_valid;
        top_->in_pixel_left = in.pixel_left;
        top_->in_pixel_right = in.pixel_right;
        top_->tap_coarse_left_valid = in.tap_valid[0];
        top_->tap_coarse_left = in.tap[0];
        top_->tap_coarse_right_valid = in.tap_valid[1];
        top_->tap_coarse_right = in.tap[1];
        top_->tap_half_left_valid = in.tap_valid[2];
        top_->tap_half_left = in.tap[2];
        top_->tap_half_right_valid = in.tap_valid[3];
        top_->tap_half_right = in.tap[3];
        top_->tap_full_left_valid = in.tap_valid[4];
        top_->tap_full_left = in.tap[4];
        top_->tap_full_right_valid = in.tap_valid[5];
        top_->tap_full_right = in.tap[5];
        top_->out_valid = in.out_valid;
        top_->out_word = in.out_word;
        top_->out_row_start = in.out_row_start;
        top_->out_row = in.out_row;
        top_->out_frame_end = in.out_frame_end;
        top_->evt_underrun = core_pulse_underrun_;
        top_->evt_abort = core_pulse_abort_;
        core_pulse_underrun_ = false;
        core_pulse_abort_ = false;
        top_->core_rst_n = !core_reset_held_;
        top_->clk_core = 0;
        top_->eval();
        lost_pulses_ += top_->evt_trace_lost;
    }

    // clk_sys: the SDRAM client decides on what the unit shows after the
    // rising edge, then the inputs of the cycle are applied
    void sys_edge()
    {
        context_->time(next_sys_ps_);
        next_sys_ps_ += kSysPs;
        top_->clk_sys = 1;
        top_->eval();
        sys_cycle_++;

        top_->cmd_trace_arm = pulse_.arm;
        top_->cmd_trace_stop = pulse_.stop;
        top_->cmd_trace_force = pulse_.force;
        top_->evt_loss_l = pulse_.loss_l;
        top_->evt_loss_r = pulse_.loss_r;
        top_->evt_drop_l = pulse_.drop_l;
        top_->evt_drop_r = pulse_.drop_r;
        pulse_ = Pulses();
        top_->cfg_trace_trigger = trigger_mask;
        top_->cfg_trace_post_count = post_count;
        top_->cfg_trace_events = events;
        top_->sys_rst_n = !sys_reset_held_;

        bool ready = false;
        bool pop = false;
        if (sys_reset_held_) {
            waiting_ = false;
            pops_left_ = 0;
        } else {
            sdram_cycle(ready, pop);
        }
        top_->req_ready = ready;
        top_->wr_pop = pop;
        top_->clk_sys = 0;
        top_->eval();

        if (ready && !top_->req_valid)
            error("req_valid fell in the cycle of its req_ready");
        if (pop) {
            const uint32_t index = pop_burst_ * ref::kBurstWords + (ref::kBurstWords - pops_left_);
            memory_[index] = top_->wr_data;
            pops_total_++;
            if (--pops_left_ == 0)
                dut_next_burst_ = next_burst(pop_burst_);
            last_activity_ = sys_cycle_;
        }
        if (sys_reset_held_) {
            if (sys_cycle_ > reset_entry_ + 2 && top_->req_valid)
                error("req_valid high in clk_sys reset");
        } else {
            reset_entry_ = sys_cycle_;
        }
        if (top_->evt_trace_word) {
            word_pulses_++;
            last_activity_ = sys_cycle_;
        }
        arm_pulses_ += top_->trace_arm;
        if (top_->req_valid)
            last_activity_ = sys_cycle_;

        // RUNNING falls only once the last burst has been granted
        if (was_running_ && !top_->trace_running && !sys_reset_held_ && top_->sys_rst_n) {
            const uint32_t end_burst = top_->trace_end_addr / ref::kBurstBytes;
            expect(granted_next_ == end_burst,
                   "RUNNING fell with the next burst to grant at 0x%07x, TRACE_END_ADDR 0x%07x",
                   granted_next_ * ref::kBurstBytes, top_->trace_end_addr);
        }
        was_running_ = top_->trace_running;
    }

    void sdram_cycle(bool &ready, bool &pop)
    {
        // Words of a granted burst, 3 to 34 cycles after the grant
        if (pops_left_ && sys_cycle_ >= grant_cycle_ + 3)
            pop = true;

        if (!top_->req_valid) {
            if (waiting_)
                error("req_valid fell without req_ready");
            waiting_ = false;
            return;
        }
        if (!waiting_) {
            waiting_ = true;
            wait_start_ = sys_cycle_;
            wait_target_ = wait_min + int(random_() % uint32_t(wait_max - wait_min + 1));
            request_addr_ = top_->req_addr;
        } else if (top_->req_addr != request_addr_) {
            error("req_addr changed from 0x%05x to 0x%05x while waiting", request_addr_, top_->req_addr);
            request_addr_ = top_->req_addr;
        }
        if (block_grants || sys_cycle_ < wait_start_ + wait_target_ || pops_left_ ||
            (grant_cycle_ && sys_cycle_ < grant_cycle_ + 39 && have_granted_))
            return;

        ready = true;
        waiting_ = false;
        have_granted_ = true;
        grant_cycle_ = sys_cycle_;
        pop_burst_ = request_addr_;
        pops_left_ = ref::kBurstWords;
        if (request_addr_ != expected_next_burst_)
            error("burst request at 0x%07x, expected 0x%07x next", request_addr_ * ref::kBurstBytes,
                  expected_next_burst_ * ref::kBurstBytes);
        if (request_addr_ < ref::kRingBase / ref::kBurstBytes)
            error("burst request at 0x%07x below the ring", request_addr_ * ref::kBurstBytes);
        expected_next_burst_ = next_burst(request_addr_);
        granted_next_ = expected_next_burst_;
    }

    struct Job {
        std::shared_ptr<FrameSchedule> schedule;
        uint64_t idle = 0;
        uint64_t cycle = 0;
    };

    struct Pulses {
        bool arm = false, stop = false, force = false;
        bool loss_l = false, loss_r = false, drop_l = false, drop_r = false;
    };

    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vtrace_unit> top_;
    std::mt19937 random_;

    uint64_t next_sys_ps_ = 0, next_core_ps_ = kCoreOffset;
    uint64_t sys_cycle_ = 0, core_cycle_ = 0;
    uint64_t release_cycle_ = 0;
    uint64_t reset_entry_ = 0;
    bool sys_reset_held_ = true, core_reset_held_ = true;

    std::deque<Job> jobs_;
    Pulses pulse_;
    bool core_pulse_underrun_ = false, core_pulse_abort_ = false;

    // SDRAM client 3
    bool waiting_ = false;
    uint64_t wait_start_ = 0;
    int wait_target_ = 0;
    uint32_t request_addr_ = 0;
    bool have_granted_ = false;
    uint64_t grant_cycle_ = 0;
    uint32_t pop_burst_ = 0;
    uint32_t pops_left_ = 0;
    uint32_t expected_next_burst_ = ref::kRingBase / ref::kBurstBytes;
    uint32_t granted_next_ = ref::kRingBase / ref::kBurstBytes;
    uint32_t dut_next_burst_ = ref::kRingBase / ref::kBurstBytes;
    bool was_running_ = false;

    std::vector<uint32_t> memory_;
    std::vector<uint32_t> image_;
    std::vector<uint8_t> unknown_;
    std::map<uint32_t, EventWindow> windows_;

    uint64_t word_pulses_ = 0, lost_pulses_ = 0, arm_pulses_ = 0, pops_total_ = 0;
    uint64_t last_activity_ = 0;
    uint64_t unplaced_words_ = 0;     // taken from a frame that a clk_sys reset cut

};

// ---------------------------------------------------------------------------
// Cases
// ---------------------------------------------------------------------------

ref::Config window_for(int select, int decimation)
{
    const int factor = ref::level_factor(select);
    const int width = kWidth / factor;
    const int height = kHeight / factor;
    ref::Config config;
    config.width = kWidth;
    config.height = kHeight;
    config.select = select;
    config.enable = true;
    config.decimation = decimation;
    // With every row traced, the full-level windows keep within the rate
    // rule, which allows 100 words in a line period of 400 cycles
    if (decimation == 1) {
        config.x0 = 2;
        config.x1 = select == ref::kFull ? 43 : factor == 1 ? 85 : width - 5;
        config.y0 = 1;
        config.y1 = height - 3;
    } else {
        config.x0 = 5;
        config.x1 = 2047;
        config.y0 = 0;
        config.y1 = height - 2;
    }
    return config;
}

uint32_t frame_counter = 0x00012340;

ref::Frame next_frame(uint32_t seed, bool taps = true) { return make_frame(++frame_counter, seed, taps); }

// Each source through a window with D = 1 and D = 3, two frames per
// capture; the setting changes in the middle of the first frame and the
// second frame takes it
void case_sources(Bench &bench)
{
    for (int select = ref::kPixels; select <= ref::kOutput; ++select)
        for (int decimation : {1, 3}) {
            char label[64];
            std::snprintf(label, sizeof label, "select %d D %d", select, decimation);
            current_case = std::string("sources ") + label;

            const ref::Frame first = next_frame(uint32_t(select * 16 + decimation));
            const ref::Frame second = next_frame(uint32_t(select * 16 + decimation + 100));
            ref::Config config = window_for(select, decimation);
            // Low 16 bits equal, high bits not: no match
            config.frame = first.count ^ 0x00010000;
            bench.core_config = config;
            bench.arm();

            auto schedule = bench.queue_frame(first);
            bench.run_core(schedule->length() / 3);
            bench.core_config.frame = second.count;
            bench.run_until_core_idle();
            bench.settle();
            const ref::Capture one = ref::capture(schedule->sampled, first);
            for (uint32_t word : ref::rows_in_turn(one))
                bench.ring.take(word);
            const ref::Capture two = bench.run_frame(second);

            expect(one.size() > 10 && two.size() > 10, "%s: too few traced words (%zu, %zu)", label, one.size(),
                   two.size());
            expect(schedule->sampled.frame != second.count, "%s: TRACE_FRAME change reached the first frame", label);
            bench.check_status(label);
            bench.stop();
            bench.settle();
            bench.check_status(label);
            bench.check_memory(label);
            note("%zu + %zu words, end 0x%07x", one.size(), two.size(), bench.ring.status().end);
        }

    // ENABLE cleared in the middle of a frame stops the trace at the next one
    current_case = "sources enable";
    bench.core_config = window_for(ref::kPixels, 2);
    bench.arm();
    const ref::Frame last = next_frame(77);
    auto schedule = bench.queue_frame(last);
    bench.run_core(schedule->length() / 2);
    bench.core_config.enable = false;
    bench.settle();
    for (uint32_t word : ref::rows_in_turn(ref::capture(schedule->sampled, last)))
        bench.ring.take(word);
    const ref::Capture none = bench.run_frame(next_frame(78));
    expect(none.size() == 0, "a frame after ENABLE was cleared has %zu traced words", none.size());
    bench.stop();
    bench.settle();
    bench.check_status("enable");
    bench.check_memory("enable");
}

// One capture with trigger source bit, post count, events on or off
void trigger_capture(Bench &bench, int bit, uint32_t post, bool events, bool other_source = false)
{
    char label[64];
    std::snprintf(label, sizeof label, "bit %d post %u events %d%s", bit, post, int(events),
                  other_source ? " other source" : "");
    bench.other_source = other_source;
    current_case = std::string("triggers ") + label;

    bench.trigger_mask = uint8_t(1u << bit);
    bench.post_count = post;
    bench.events = events;
    bench.ring.mask = bench.trigger_mask;
    bench.ring.post_count = post;
    bench.ring.events = events;
    bench.core_config = window_for(ref::kPixels, 3);
    bench.run_sys(4);

    ref::Frame first = next_frame(200 + bit);
    ref::Frame second = next_frame(300 + bit);
    bench.core_config.frame = bit == ref::kFrameMatch ? second.count : 0xFFFFFFFF;
    bench.arm();
    bench.run_frame(first);

    // Sources outside the mask do nothing but their event words
    for (int other = 1; other <= 4; ++other)
        if (other != bit)
            bench.event(other);
    bench.settle();
    expect(!bench.dut().trace_triggered, "%s: a source outside the mask triggered", label);

    if (bit >= 1 && bit <= 4) {
        bench.event(bit);
        bench.settle();
        const uint32_t trig = bench.ring.status().trig;
        bench.check_status(label);
        // A second trigger changes nothing
        bench.event(bit);
        bench.force();
        bench.settle();
        expect(bench.dut().trace_trig_addr == trig, "%s: a second trigger moved TRACE_TRIG_ADDR", label);
    }
    bench.run_frame(second);
    bench.settle();
    bench.check_status(label);
    if (bench.ring.status().running) {
        bench.stop();
        bench.settle();
    }
    expect(bench.ring.status().triggered, "%s: the reference did not trigger", label);
    bench.check_status(label);
    bench.check_memory(label);

    // Triggers and STOP after the end change nothing
    if (bit >= 1 && bit <= 4)
        bench.event(bit);
    bench.force();
    bench.stop();
    bench.settle();
    bench.check_status(label);
    note("start 0x%07x trig 0x%07x end 0x%07x", bench.ring.status().start, bench.ring.status().trig,
         bench.ring.status().end);
}

void case_triggers(Bench &bench)
{
    trigger_capture(bench, ref::kFrameMatch, 100, false);
    trigger_capture(bench, ref::kLossLeft, 45, true);
    trigger_capture(bench, ref::kLossRight, 77, false);
    trigger_capture(bench, ref::kDrop, 64, true);
    trigger_capture(bench, ref::kUnderrun, 33, true);
    trigger_capture(bench, ref::kUnderrun, 90, false);
    trigger_capture(bench, ref::kFrameMatch, 0, false);
    trigger_capture(bench, ref::kDrop, 20, true, true);
    trigger_capture(bench, ref::kUnderrun, 52, true, true);
    bench.other_source = false;

    // FORCE with core quiet, post count reached, fill to the burst
    current_case = "triggers force";
    bench.trigger_mask = 0;
    bench.post_count = 150;
    bench.events = false;
    bench.ring.mask = 0;
    bench.ring.post_count = 150;
    bench.ring.events = false;
    bench.core_config = window_for(ref::kHalf, 3);
    bench.arm();
    bench.run_frame(next_frame(400));
    bench.force();
    bench.run_frame(next_frame(401));
    bench.settle();
    bench.check_status("force");
    bench.check_memory("force");

    // FORCE with post count 0 ends at once
    current_case = "triggers force post 0";
    bench.post_count = 0;
    bench.ring.post_count = 0;
    bench.arm();
    bench.run_frame(next_frame(402));
    bench.force();
    bench.settle();
    bench.check_status("force post 0");
    bench.run_frame(next_frame(403));
    bench.check_status("force post 0, frame after the end");
    bench.check_memory("force post 0");

    // STOP without a trigger
    current_case = "triggers stop";
    bench.post_count = 1000;
    bench.ring.post_count = 1000;
    bench.arm();
    bench.run_frame(next_frame(404));
    bench.stop();
    bench.settle();
    bench.check_status("stop");
    bench.check_memory("stop");
    expect(!bench.dut().trace_triggered, "STOP set TRIGGERED");

    // ARM together with STOP or FORCE ignores them
    current_case = "triggers arm with stop, force";
    bench.arm(true, false);
    bench.settle();
    bench.check_status("arm with stop");
    bench.arm(false, true);
    bench.settle();
    bench.check_status("arm with force");
    bench.run_frame(next_frame(405));
    bench.stop();
    bench.settle();
    bench.check_status("arm with force, stopped");
    bench.check_memory("arm with stop, force");
}

// ARM while a capture runs: the open burst is filled, TRACE_END_ADDR stays
void case_rearm(Bench &bench)
{
    current_case = "rearm";
    bench.trigger_mask = 0;
    bench.post_count = 5000;
    bench.ring.mask = 0;
    bench.ring.post_count = 5000;
    bench.core_config = window_for(ref::kFull, 3);
    bench.arm();
    bench.run_frame(next_frame(500));
    bench.force();
    bench.settle();
    expect(bench.dut().trace_triggered, "FORCE did not trigger");
    expect((bench.ring.status().write - ref::kRingBase) % ref::kBurstBytes != 0,
           "the stimulus left the write address on a burst boundary");
    bench.arm();
    bench.settle();
    bench.check_status("arm while running");
    bench.run_frame(next_frame(501));
    bench.arm();
    bench.settle();
    bench.check_status("second arm while running");
    bench.run_frame(next_frame(502));
    bench.stop();
    bench.settle();
    bench.check_status("rearm stopped");
    bench.check_memory("rearm");
}

// Event ordering, merging and timestamps
void case_events(Bench &bench)
{
    current_case = "events";
    bench.trigger_mask = 0;
    bench.post_count = 0;
    bench.events = true;
    bench.ring.mask = 0;
    bench.ring.post_count = 0;
    bench.ring.events = true;
    bench.core_config = window_for(ref::kPixels, 4);

    // Not running: no word
    bench.event(1);
    bench.event(4);
    bench.settle();
    bench.check_status("events before ARM");

    // One event each microsecond, then at uneven spacing
    bench.arm();
    for (int i = 0; i < 8; ++i) {
        bench.event(1 + i % 4);
        bench.run_sys(kCyclesPerUs - 1 - (i % 4 == 3 ? 2 : 0));
    }
    for (int gap : {3, 250, 126, 1000, 7}) {
        bench.event(2);
        bench.run_sys(gap);
    }
    bench.settle();
    bench.check_status("spaced events");

    // Drops of both eyes in one cycle give one word
    bench.event(3, true);
    bench.settle();
    bench.check_status("both drops");

    // Underrun and abort in one clk_core cycle give one word
    {
        const uint64_t arrival = bench.sys_cycle();
        bench.raw_core_events(true, true);
        bench.model_event(4, arrival, 30);
        bench.settle();
        bench.check_status("underrun and abort");
    }

    // Abort alone
    {
        const uint64_t arrival = bench.sys_cycle();
        bench.raw_core_events(false, true);
        bench.model_event(4, arrival, 30);
        bench.settle();
        bench.check_status("abort event");
    }

    // Simultaneous events are written lowest code first
    {
        const uint64_t arrival = bench.sys_cycle();
        bench.raw_pulse(true, true, true, false);
        bench.model_event(1, arrival, 6);
        bench.model_event(2, arrival, 6);
        bench.model_event(3, arrival, 6);
        bench.settle();
        bench.check_status("simultaneous events");
    }

    // Events while the writer holds two full bursts and the FIFO a backlog:
    // they wait, a repeated code merges, the lowest code goes first, and
    // all of them go ahead of the core words that wait
    {
        bench.block_grants = true;
        bench.core_config = window_for(ref::kPixels, 1);
        bench.core_config.y1 = 4;
        const uint32_t origin = bench.ring.status().write;
        const uint64_t pops_before = bench.pops();
        const uint64_t lost_before = bench.lost_pulsed();
        const ref::Frame frame = next_frame(600);
        auto schedule = bench.queue_frame(frame);
        bench.run_core(6 * 400);
        bench.run_sys(2000);
        const uint64_t taken = bench.words_pulsed();
        const uint64_t popped = bench.pops() - pops_before;
        const uint64_t first = bench.sys_cycle();
        bench.raw_pulse(false, false, true, false);
        bench.run_sys(30);
        bench.raw_pulse(false, true, false, false);
        bench.run_sys(30);
        bench.raw_pulse(true, false, false, false);
        bench.run_sys(30);
        bench.raw_pulse(false, true, false, false);
        const uint64_t last = bench.sys_cycle();
        bench.run_sys(30);
        expect(bench.words_pulsed() == taken, "the writer took %llu words with both bursts full",
               (unsigned long long)(bench.words_pulsed() - taken));
        bench.block_grants = false;
        bench.settle();
        expect(bench.lost_pulsed() == lost_before, "%llu words lost in the backlog",
               (unsigned long long)(bench.lost_pulsed() - lost_before));

        // The events sit between a prefix of the frame's words and the rest
        const std::vector<uint32_t> core = ref::rows_in_turn(ref::capture(schedule->sampled, frame));
        const std::vector<uint32_t> ring = bench.read_ring(origin, bench.dut().trace_write_addr);
        size_t at = 0;
        while (at < ring.size() && ref::kind_of(ring[at]) != ref::kEvent)
            at++;
        expect(at + 3 <= ring.size() && at <= core.size(), "no event words behind the backlog");
        if (at + 3 <= ring.size() && at <= core.size()) {
            for (int code = 1; code <= 3; ++code)
                expect(ref::kind_of(ring[at + code - 1]) == ref::kEvent && ref::event_code(ring[at + code - 1]) == code,
                       "event word %d behind the backlog is %s", code, ref::describe(ring[at + code - 1]).c_str());
            expect(at <= popped + 2 * ref::kBurstWords + 2,
                   "the events follow %zu core words, %llu had gone to the SDRAM: core words went first", at,
                   (unsigned long long)popped);
            expect(core.size() > at + 200, "no backlog behind the events (%zu of %zu words ahead)", at, core.size());
            note("events after %zu of %zu core words, %llu popped at the time", at, core.size(),
                 (unsigned long long)popped);
        }
        const size_t split = std::min(at, core.size());
        for (size_t index = 0; index < split; ++index)
            bench.ring.take(core[index]);
        for (int code = 1; code <= 3; ++code) {
            const uint32_t address = bench.ring.status().write;
            bench.ring.event(code, 0);
            bench.set_window(address, code == 3 ? first : code == 2 ? first + 31 : first + 62, last);
        }
        for (size_t index = split; index < core.size(); ++index)
            bench.ring.take(core[index]);
        bench.check_status("events behind full bursts");
    }

    // Events disabled: triggers still act, no words
    bench.events = false;
    bench.ring.events = false;
    bench.run_sys(4);
    bench.event(2);
    bench.event(4);
    bench.settle();
    bench.check_status("events disabled");
    bench.stop();
    bench.settle();
    bench.check_status("events stopped");
    bench.check_memory("events");

    // Every event word of the capture has a time no earlier than the one
    // before it
    const auto words = bench.read_ring(bench.ring.status().start, bench.ring.status().end);
    uint32_t previous = 0;
    int count = 0;
    for (uint32_t word : words)
        if (ref::kind_of(word) == ref::kEvent) {
            expect(ref::event_time(word) >= previous, "event time %u after %u", ref::event_time(word), previous);
            previous = ref::event_time(word);
            count++;
        }
    note("%d event words", count);
    expect(count >= 20, "only %d event words in the capture", count);
}

// Too wide a window with slow grants: losses, gap markers, lost count
void case_overflow(Bench &bench)
{
    for (int select : {ref::kPixels, ref::kFull}) {
        for (bool trigger : {false, true}) {
            char label[64];
            std::snprintf(label, sizeof label, "select %d%s", select, trigger ? " overflow trigger" : "");
            current_case = std::string("overflow ") + label;
            bench.wait_min = 180;
            bench.wait_max = 202;
            bench.events = false;
            bench.ring.events = false;
            bench.trigger_mask = trigger ? uint8_t(1u << ref::kOverflow) : 0;
            bench.ring.mask = bench.trigger_mask;
            bench.post_count = 300;
            bench.ring.post_count = 300;

            ref::Config config = window_for(select, 1);
            config.x0 = 0;
            config.x1 = kWidth - 1;
            config.y0 = 0;
            config.y1 = kHeight - 1;
            bench.core_config = config;
            Timing timing;
            timing.line = 200;
            bench.arm();
            const uint32_t start = bench.ring.status().write;
            const uint64_t lost_before = bench.lost_pulsed();

            std::vector<uint32_t> offered[2];
            for (int frame_index = 0; frame_index < 2; ++frame_index) {
                const ref::Frame frame = next_frame(700 + frame_index + 10 * select);
                auto schedule = bench.queue_frame(frame, timing);
                bench.settle();
                const ref::Capture words = ref::capture(schedule->sampled, frame);
                for (int reference = 0; reference < 2; ++reference)
                    offered[reference].insert(offered[reference].end(), words.words[reference].begin(),
                                              words.words[reference].end());
            }
            bench.wait_min = 0;
            bench.wait_max = 20;
            bench.settle();
            bench.run_core(20000);
            if (bench.dut().trace_running) {
                bench.pulse_stop();
                bench.settle();
            }
            const uint32_t end = bench.dut().trace_end_addr;
            const std::vector<uint32_t> ring = bench.read_ring(start, end);

            // Replay what the unit wrote through the reference ring, all but
            // the closing fill words
            size_t closing = ring.size();
            while (closing > 0 && ref::is_fill(ring[closing - 1]))
                closing--;
            for (size_t index = 0; index < closing; ++index)
                bench.ring.take(ring[index]);
            bench.ring.stop();
            bench.check_status(label);
            bench.accept_range(start, end);

            const uint64_t offered_words = offered[0].size() + offered[1].size();
            const uint64_t lost = bench.lost_pulsed() - lost_before;
            const int references = ref::two_references(select) ? 2 : 1;
            uint64_t gaps = 0, markers = 0, written = 0;
            uint64_t markers_of[2] = {0, 0};
            for (size_t index = 0; index < ring.size(); ++index) {
                const uint32_t word = ring[index];
                if (ref::kind_of(word) == ref::kGapMarker) {
                    gaps += ref::gap_count(word);
                    markers += ref::gap_count(word) != 0;
                    if (ref::is_fill(word))
                        continue;
                    // Bit 29 is zero and bit 28 names a reference of the stream
                    expect(!(word >> 29 & 1) && ref::reference_of(word) < references,
                           "%s: ring word %zu %s names no reference of the stream", label, index,
                           ref::describe(word).c_str());
                    markers_of[ref::reference_of(word)] += ref::gap_count(word) != 0;
                } else if (ref::kind_of(word) != ref::kEvent) {
                    written++;
                }
            }
            if (trigger) {
                // The capture ends 300 words after the first gap marker
                size_t first = 0;
                while (first < ring.size() && !(ref::kind_of(ring[first]) == ref::kGapMarker && ring[first] != ref::kFillWord))
                    first++;
                expect(first < ring.size(), "%s: no gap marker", label);
                expect(bench.dut().trace_trig_addr ==
                           (start + 4 * first >= ref::kRingTop ? start + 4 * first - (ref::kRingTop - ref::kRingBase)
                                                              : start + 4 * first),
                       "%s: TRACE_TRIG_ADDR 0x%07x is not the first gap marker", label, bench.dut().trace_trig_addr);
                note("%zu words, trigger at word %zu", ring.size(), first);
                continue;
            }

            // Each reference on its own: its words in order, its losses in
            // its own gap markers. Both references must lose words, so that
            // a marker naming the other one shows.
            for (int reference = 0; reference < references; ++reference) {
                const ref::GapResult result = ref::check_with_gaps(offered[reference], ring, reference);
                expect(result.error.empty(), "%s: reference %d: %s", label, reference, result.error.c_str());
                expect(markers_of[reference] > 0, "%s: no gap marker of reference %d", label, reference);
                note("reference %d: %llu offered, %llu written, %llu lost in %llu gap markers", reference,
                     (unsigned long long)offered[reference].size(), (unsigned long long)result.written,
                     (unsigned long long)result.lost, (unsigned long long)result.markers);
            }
            expect(markers > 0, "%s: no gap marker", label);
            expect(written + gaps == offered_words, "%s: %llu written and %llu in gap markers for %llu offered",
                   label, (unsigned long long)written, (unsigned long long)gaps,
                   (unsigned long long)offered_words);
            expect(lost == offered_words - written, "%s: evt_trace_lost counted %llu, %llu offered and %llu written",
                   label, (unsigned long long)lost, (unsigned long long)offered_words, (unsigned long long)written);
            note("%llu offered, %llu written, %llu lost in %llu gap markers, %llu evt_trace_lost",
                 (unsigned long long)offered_words, (unsigned long long)written, (unsigned long long)gaps,
                 (unsigned long long)markers, (unsigned long long)lost);
        }
    }
    bench.wait_min = 0;
    bench.wait_max = 202;
    bench.check_memory("overflow");
}

// clk_core reset in the middle of a frame: the words before it are written
// as they were offered, the rest of that frame is not traced, and the
// writer runs on
void case_core_reset(Bench &bench)
{
    current_case = "core reset";
    bench.trigger_mask = 0;
    bench.ring.mask = 0;
    bench.events = false;
    bench.ring.events = false;
    bench.core_config = window_for(ref::kFull, 1);
    bench.arm();
    bench.run_frame(next_frame(800));
    const uint32_t start = bench.ring.status().write;

    // Grants stop four lines before the reset, so the FIFO holds a backlog
    // that the reset must flush
    const ref::Frame cut = next_frame(801);
    const uint64_t pulses_before = bench.words_pulsed();
    auto schedule = bench.queue_frame(cut);
    bench.run_core(36 * 400);
    bench.block_grants = true;
    bench.run_core(4 * 400 + 100);
    const uint64_t reset_cycle = 40 * 400 + 100;
    const uint64_t taken = bench.words_pulsed() - pulses_before;
    const uint32_t start_addr = bench.dut().trace_start_addr;
    bench.core_reset(3);
    bench.run_core(300);
    bench.block_grants = false;
    bench.run_until_core_idle();
    bench.settle();
    expect(bench.dut().trace_running, "RUNNING fell with the clk_core reset");
    expect(bench.dut().trace_start_addr == start_addr, "TRACE_START_ADDR moved with the clk_core reset");

    const ref::Frame after = next_frame(802);
    auto next_schedule = bench.queue_frame(after);
    bench.settle();
    bench.pulse_stop();
    bench.settle();

    // The written words are a prefix of the cut frame, then the next frame
    const std::vector<uint32_t> full = ref::rows_in_turn(ref::capture(schedule->sampled, cut));
    const std::vector<uint32_t> next = ref::rows_in_turn(ref::capture(next_schedule->sampled, after));
    const std::vector<uint32_t> ring = bench.read_ring(start, bench.dut().trace_end_addr);
    size_t prefix = 0;
    while (prefix < full.size() && prefix < ring.size() && ring[prefix] == full[prefix])
        prefix++;
    bool found = false;
    for (size_t length = prefix + 1; length-- > 0;) {
        bool good = length + next.size() <= ring.size();
        for (size_t i = 0; good && i < next.size(); ++i)
            good = ring[length + i] == next[i];
        for (size_t i = length + next.size(); good && i < ring.size(); ++i)
            good = ref::is_fill(ring[i]);
        if (good) {
            prefix = length;
            found = true;
            break;
        }
    }
    expect(found, "after the clk_core reset the ring is not a prefix of the cut frame and then the next frame");
    expect(prefix < full.size(), "the cut frame was traced whole (%zu words)", full.size());
    expect(prefix > 0, "no word of the cut frame was written before the reset");
    const size_t offered = ref::rows_in_turn(ref::capture(schedule->sampled, schedule->offered_before(reset_cycle))).size();
    // Up to three words may already have left the FIFO for the writer's
    // read register and its two slots, which the pointer reset does not
    // reach
    expect(prefix <= taken + 3, "%zu words of the cut frame written, the writer had taken %llu at the reset: "
           "the FIFO was not flushed", prefix, (unsigned long long)taken);
    expect(offered >= prefix + 100, "no backlog at the reset (%zu offered, %zu written)", offered, prefix);
    note("%zu of %zu words of the cut frame written, %zu offered and %llu taken before the reset", prefix,
         full.size(), offered, (unsigned long long)taken);

    for (size_t i = 0; i < prefix; ++i)
        bench.ring.take(full[i]);
    for (uint32_t word : next)
        bench.ring.take(word);
    bench.ring.stop();
    bench.check_status("core reset");
    bench.check_memory("core reset");
}

// clk_sys reset in the middle of a capture
void case_sys_reset(Bench &bench)
{
    current_case = "sys reset";
    bench.trigger_mask = 0;
    bench.ring.mask = 0;
    bench.events = false;
    bench.ring.events = false;
    bench.core_config = window_for(ref::kPixels, 1);
    bench.run_frame(next_frame(900));
    bench.arm();
    bench.run_frame(next_frame(901));
    bench.check_status("before the reset");

    auto schedule = bench.queue_frame(next_frame(902));
    bench.run_core(20 * 400 + 37);
    const uint64_t lost_before = bench.lost_pulsed();
    bench.sys_reset(23);
    const auto &dut = bench.dut();
    expect(dut.trace_write_addr == ref::kRingBase && dut.trace_start_addr == ref::kRingBase &&
               dut.trace_trig_addr == ref::kRingBase && dut.trace_end_addr == ref::kRingBase,
           "addresses after the clk_sys reset: write 0x%07x start 0x%07x trig 0x%07x end 0x%07x",
           dut.trace_write_addr, dut.trace_start_addr, dut.trace_trig_addr, dut.trace_end_addr);
    expect(!dut.trace_running && !dut.trace_triggered && !dut.trace_wrapped, "TRACE_STATUS not clear after the reset");
    bench.run_until_core_idle();
    bench.settle();
    note("%llu words lost around the clk_sys reset", (unsigned long long)(bench.lost_pulsed() - lost_before));
    expect(bench.lost_pulsed() > lost_before, "no word counted lost while the FIFO pointers were reset");
    bench.check_status("after the reset");

    bench.arm();
    bench.run_frame(next_frame(903));
    bench.stop();
    bench.settle();
    bench.check_status("capture after the reset");
    bench.check_memory("capture after the reset");
}

// A first capture that wraps, then an early trigger on the second: the
// valid data holds only the second capture
void case_wrap(Bench &bench)
{
    current_case = "wrap";
    bench.trigger_mask = 0;
    bench.ring.mask = 0;
    bench.events = false;
    bench.ring.events = false;
    bench.wait_min = 0;
    bench.wait_max = 40;
    ref::Config config = window_for(ref::kPixels, 1);
    config.x0 = 0;
    config.x1 = kWidth - 1;
    config.y0 = 0;
    config.y1 = kHeight - 1;
    bench.core_config = config;
    Timing timing;
    timing.line = 200;
    timing.periods = kHeight + 2;
    timing.taps = false;

    bench.arm();
    const uint64_t armed_words = bench.words_pulsed();
    uint64_t wrapped_at = 0;
    int frames = 0;
    while (bench.ring.words_since_arm() < ref::kRingWords + 20000) {
        const ref::Frame frame = make_frame(++frame_counter, 1000 + frames, false);
        auto schedule = bench.queue_frame(frame, timing, 4);
        while (bench.core_busy()) {
            bench.step();
            if (!wrapped_at && bench.dut().trace_wrapped)
                wrapped_at = bench.words_pulsed() - armed_words;
        }
        const ref::Capture words = ref::capture(schedule->sampled, frame);
        for (uint32_t word : words.words[0])
            bench.ring.take(word);
        if (++frames % 200 == 0)
            note("%d frames, %llu words", frames, (unsigned long long)bench.ring.words_since_arm());
    }
    bench.settle();
    expect(wrapped_at >= ref::kRingWords && wrapped_at <= ref::kRingWords + 3,
           "WRAPPED rose after %llu words, the ring holds %u", (unsigned long long)wrapped_at, ref::kRingWords);
    bench.check_status("first capture");
    bench.stop();
    bench.settle();
    bench.check_status("first capture stopped");
    bench.check_memory("first capture");

    current_case = "wrap second capture";
    bench.post_count = 3000;
    bench.ring.post_count = 3000;
    bench.arm();
    expect(!bench.dut().trace_wrapped, "ARM left WRAPPED set");
    bench.run_frame(make_frame(++frame_counter, 5000, false), timing);
    bench.force();
    for (int i = 0; i < 3; ++i)
        bench.run_frame(make_frame(++frame_counter, 5001 + i, false), timing);
    bench.settle();
    bench.check_status("second capture");
    bench.check_memory("second capture");
    const ref::Status status = bench.ring.status();
    expect(!bench.dut().trace_running && bench.dut().trace_triggered && !bench.dut().trace_wrapped,
           "second capture status running %d triggered %d wrapped %d", bench.dut().trace_running,
           bench.dut().trace_triggered, bench.dut().trace_wrapped);
    note("valid data 0x%07x to 0x%07x, %u words, trigger at 0x%07x", status.start, status.end,
         ref::ring_distance(status.start, status.end), status.trig);
}

// Frame aborted by in_frame_abort: the rest of it is not traced
void case_abort(Bench &bench)
{
    current_case = "abort";
    bench.trigger_mask = 0;
    bench.ring.mask = 0;
    bench.core_config = window_for(ref::kHalf, 1);
    bench.arm();
    const ref::Frame frame = next_frame(1100);
    const uint64_t abort = 30 * 400 + 40;
    auto queued = bench.queue_frame(frame);
    queued->abort_at = abort;
    bench.settle();
    const ref::Frame cut = queued->offered_before(abort);
    for (uint32_t word : ref::rows_in_turn(ref::capture(queued->sampled, cut)))
        bench.ring.take(word);
    bench.run_frame(next_frame(1101));
    bench.stop();
    bench.settle();
    bench.check_status("abort");
    bench.check_memory("abort");
}

}  // namespace

int main(int argc, char **argv)
{
    Verilated::commandArgs(argc, argv);
    std::string test = "sources";
    uint32_t seed = 1;
    for (int i = 1; i < argc; ++i) {
        if (!std::strncmp(argv[i], "+test=", 6))
            test = argv[i] + 6;
        else if (!std::strncmp(argv[i], "+seed=", 6))
            seed = uint32_t(std::strtoul(argv[i] + 6, nullptr, 0));
    }
    std::printf("tb_trace: test %s, seed %u, %dx%d\n", test.c_str(), seed, kWidth, kHeight);

    Bench bench(seed);
    current_case = test;
    bench.check_status("after reset");
    if (test == "sources")
        case_sources(bench);
    else if (test == "triggers")
        case_triggers(bench);
    else if (test == "rearm")
        case_rearm(bench);
    else if (test == "events")
        case_events(bench);
    else if (test == "overflow")
        case_overflow(bench);
    else if (test == "core_reset")
        case_core_reset(bench);
    else if (test == "sys_reset")
        case_sys_reset(bench);
    else if (test == "wrap")
        case_wrap(bench);
    else if (test == "abort")
        case_abort(bench);
    else
        error("unknown test %s", test.c_str());

    std::printf("%llu clk_sys cycles, %llu words written, %llu lost\n", (unsigned long long)bench.sys_cycle(),
                (unsigned long long)bench.words_pulsed(), (unsigned long long)bench.lost_pulsed());
    if (errors) {
        std::printf("FAIL %s: %d errors\n", test.c_str(), errors);
        return 1;
    }
    std::printf("PASS %s\n", test.c_str());
    return 0;
}
