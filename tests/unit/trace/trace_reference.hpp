// ===========================================================================
// trace_reference.hpp : trace words and ring of the trace unit
// ===========================================================================
#pragma once

#include <cstdint>
#include <cstdio>
#include <functional>
#include <string>
#include <vector>

namespace trace_reference {

// ---------------------------------------------------------------------------
// Ring and word format
// ---------------------------------------------------------------------------

constexpr uint32_t kRingBase   = 0x00600000;   // byte addresses
constexpr uint32_t kRingTop    = 0x04000000;
constexpr uint32_t kRingWords  = (kRingTop - kRingBase) / 4;
constexpr uint32_t kBurstWords = 32;
constexpr uint32_t kBurstBytes = kBurstWords * 4;
constexpr uint32_t kGapLimit   = (1u << 28) - 1;

enum Kind : uint32_t { kData = 0, kRowMarker = 1, kGapMarker = 2, kEvent = 3 };

enum Source : int { kPixels = 0, kCoarse = 1, kHalf = 2, kFull = 3, kOutput = 4 };

constexpr uint32_t kFillWord = uint32_t(kGapMarker) << 30;

inline uint32_t kind_of(uint32_t word) { return word >> 30; }
inline int reference_of(uint32_t word) { return (word >> 28) & 1; }
inline bool is_fill(uint32_t word) { return word == kFillWord; }
inline uint32_t gap_count(uint32_t word) { return word & kGapLimit; }
inline int event_code(uint32_t word) { return (word >> 24) & 0xF; }
inline uint32_t event_time(uint32_t word) { return word & 0xFFFFFF; }

inline uint32_t data_word(int reference, uint32_t value)
{
    return (uint32_t(reference & 1) << 28) | (value & 0xFFFF);
}

inline uint32_t row_marker(bool match, int reference, int row, uint32_t count)
{
    return (uint32_t(kRowMarker) << 30) | (uint32_t(match) << 29) | (uint32_t(reference & 1) << 28) |
           ((uint32_t(row) & 0x3FF) << 16) | (count & 0xFFFF);
}

// Lost words of one reference, the reference in 28 as in a row marker
inline uint32_t gap_marker(int reference, uint64_t count)
{
    return (uint32_t(kGapMarker) << 30) | (uint32_t(reference & 1) << 28) |
           uint32_t(count > kGapLimit ? kGapLimit : count);
}

inline uint32_t event_word(int code, uint32_t microseconds)
{
    return (uint32_t(kEvent) << 30) | ((uint32_t(code) & 0xF) << 24) | (microseconds & 0xFFFFFF);
}

inline uint32_t next_address(uint32_t address)
{
    address += 4;
    return address >= kRingTop ? kRingBase : address;
}

// Words from a to b in ring order, b excluded
inline uint32_t ring_distance(uint32_t from, uint32_t to)
{
    return to >= from ? (to - from) / 4 : (kRingTop - from + to - kRingBase) / 4;
}

inline std::string describe(uint32_t word)
{
    char text[112];
    switch (kind_of(word)) {
    case kData:
        std::snprintf(text, sizeof text, "data ref %d value 0x%04x", reference_of(word), word & 0xFFFF);
        break;
    case kRowMarker:
        std::snprintf(text, sizeof text, "row marker match %u ref %d row %u count 0x%04x", (word >> 29) & 1,
                      reference_of(word), (word >> 16) & 0x3FF, word & 0xFFFF);
        break;
    case kGapMarker:
        if (is_fill(word))
            std::snprintf(text, sizeof text, "fill");
        else
            std::snprintf(text, sizeof text, "gap marker ref %d count %u%s", reference_of(word), gap_count(word),
                          word >> 29 & 1 ? " bit 29 set" : "");
        break;
    default:
        std::snprintf(text, sizeof text, "event code %d time %u", event_code(word), event_time(word));
        break;
    }
    char hex[16];
    std::snprintf(hex, sizeof hex, " (0x%08x)", word);
    return std::string(text) + hex;
}

// ---------------------------------------------------------------------------
// Capture side
// ---------------------------------------------------------------------------

// Capture settings as sampled at in_frame_start
struct Config {
    int width = 1280;
    int height = 800;
    int select = kPixels;
    bool enable = false;
    int x0 = 0, x1 = 1279;
    int y0 = 0, y1 = 799;
    int decimation = 1;        // D, 1 to 16 (TRACE_DECIMATION + 1)
    uint32_t frame = 0;        // TRACE_FRAME
};

// One frame of the core streams, each in raster order of its level. A
// stream shorter than its level's frame was cut by an abort or a reset,
// and its missing values are never offered.
struct Frame {
    uint32_t count = 0;                       // in_frame_count at in_frame_start
    std::vector<uint16_t> pixels;             // left in 15:8, right in 7:0
    std::vector<uint16_t> coarse[2];          // [reference], 9-bit tap values
    std::vector<uint16_t> half[2];            // 10-bit, no-candidate flag in 9
    std::vector<uint16_t> full[2];
    std::vector<uint16_t> output;             // output words
};

inline int level_factor(int select)
{
    return select == kCoarse ? 4 : select == kHalf ? 2 : 1;
}

inline bool two_references(int select) { return select >= kCoarse && select <= kFull; }

// Traced words of one frame, one sequence per reference
struct Capture {
    std::vector<uint32_t> words[2];
    size_t size() const { return words[0].size() + words[1].size(); }
};

inline const std::vector<uint16_t> &stream_of(const Frame &frame, int select, int reference)
{
    switch (select) {
    case kCoarse: return frame.coarse[reference];
    case kHalf:   return frame.half[reference];
    case kFull:   return frame.full[reference];
    case kOutput: return frame.output;
    default:      return frame.pixels;
    }
}

inline Capture capture(const Config &config, const Frame &frame)
{
    Capture result;
    if (!config.enable || config.select > kOutput)
        return result;

    const int factor = level_factor(config.select);
    const int width = config.width / factor;
    const int height = config.height / factor;
    const int step = config.decimation < 1 ? 1 : config.decimation;
    const bool match = frame.count == config.frame;
    const int references = two_references(config.select) ? 2 : 1;
    uint32_t mask = 0xFFFF;
    if (config.select == kCoarse)
        mask = 0x1FF;
    else if (two_references(config.select))
        mask = 0x3FF;

    for (int reference = 0; reference < references; ++reference) {
        const auto &values = stream_of(frame, config.select, reference);
        int marked_row = -1;
        for (size_t index = 0; index < values.size() && index < size_t(width) * height; ++index) {
            const int x = int(index % width);
            const int y = int(index / width);
            if (x < config.x0 || x > config.x1 || y < config.y0 || y > config.y1)
                continue;
            if ((x - config.x0) % step || (y - config.y0) % step)
                continue;
            if (marked_row != y) {
                result.words[reference].push_back(row_marker(match, reference, y, frame.count));
                marked_row = y;
            }
            result.words[reference].push_back(data_word(references == 2 ? reference : 0, values[index] & mask));
        }
    }
    return result;
}

// Both references in one sequence, a row of the left reference ahead of
// the same row of the right one. This is the ring order when the right
// reference's traced words of a row arrive after the left ones and before
// the next left row, as in a stream whose references never overlap in time.
inline std::vector<uint32_t> rows_in_turn(const Capture &words)
{
    std::vector<uint32_t> merged;
    size_t at[2] = {0, 0};
    while (at[0] < words.words[0].size() || at[1] < words.words[1].size()) {
        for (int reference = 0; reference < 2; ++reference) {
            const auto &list = words.words[reference];
            if (at[reference] >= list.size())
                continue;
            merged.push_back(list[at[reference]++]);
            while (at[reference] < list.size() && kind_of(list[at[reference]]) != kRowMarker)
                merged.push_back(list[at[reference]++]);
        }
    }
    return merged;
}

// Check the core words of one reference written to the ring against the
// words offered. Every offered word is either written, in order, or counted
// in a gap marker of that reference between the written words around it.
// Words and markers of the other reference, events and fill words are
// passed over, so a marker that names the wrong reference leaves its count
// with the wrong one. Returns an empty string when the words agree,
// otherwise the first difference.
struct GapResult {
    std::string error;
    uint64_t written = 0;
    uint64_t lost = 0;        // sum of the gap counts
    uint64_t markers = 0;     // gap markers with a non-zero count
};

inline GapResult check_with_gaps(const std::vector<uint32_t> &offered, const std::vector<uint32_t> &ring,
                                 int reference = 0)
{
    GapResult result;
    uint64_t owed = 0;
    size_t next = 0;
    char text[256];
    for (size_t index = 0; index < ring.size(); ++index) {
        const uint32_t word = ring[index];
        if (kind_of(word) == kEvent || is_fill(word))
            continue;
        if (kind_of(word) == kGapMarker && (word >> 29 & 1)) {
            std::snprintf(text, sizeof text, "ring word %zu %s has bit 29 set", index, describe(word).c_str());
            result.error = text;
            return result;
        }
        if (reference_of(word) != reference)
            continue;
        if (kind_of(word) == kGapMarker) {
            owed += gap_count(word);
            result.lost += gap_count(word);
            result.markers += gap_count(word) != 0;
            continue;
        }
        if (next + owed >= offered.size()) {
            std::snprintf(text, sizeof text, "ring word %zu %s is beyond the %zu offered words", index,
                          describe(word).c_str(), offered.size());
            result.error = text;
            return result;
        }
        if (offered[next + owed] != word) {
            std::snprintf(text, sizeof text, "ring word %zu is %s, expected %s (offered word %zu, %llu owed)",
                          index, describe(word).c_str(), describe(offered[next + owed]).c_str(),
                          size_t(next + owed), (unsigned long long)owed);
            result.error = text;
            return result;
        }
        next += owed + 1;
        owed = 0;
        result.written++;
    }
    if (next + owed != offered.size()) {
        std::snprintf(text, sizeof text, "%zu offered words, %llu written and %llu counted in gap markers",
                      offered.size(), (unsigned long long)result.written, (unsigned long long)result.lost);
        result.error = text;
    }
    return result;
}

// ---------------------------------------------------------------------------
// Writer and ring
// ---------------------------------------------------------------------------

// Trigger bits of TRACE_TRIGGER
enum Trigger : int {
    kFrameMatch = 0, kLossLeft = 1, kLossRight = 2, kDrop = 3, kUnderrun = 4, kOverflow = 5
};

struct Status {
    uint32_t start = kRingBase;
    uint32_t trig = kRingBase;
    uint32_t end = kRingBase;
    uint32_t write = kRingBase;
    bool running = false;
    bool triggered = false;
    bool wrapped = false;
};

// The writer in word order. Every call is one step of the writer in the
// order in which the unit takes them; written words go to the sink with
// their byte address.
class Ring {
public:
    using Sink = std::function<void(uint32_t address, uint32_t word)>;

    explicit Ring(Sink sink = nullptr) : sink_(std::move(sink)) {}

    uint8_t mask = 0;            // TRACE_TRIGGER
    uint32_t post_count = 0;     // TRACE_POST_COUNT, already clamped
    bool events = false;         // TRACE_EVENTS.ENABLE

    // TRACE_TRIG_ADDR follows the write address until a trigger
    Status status() const
    {
        Status status = status_;
        if (!status.triggered)
            status.trig = status.write;
        return status;
    }
    uint64_t words_written() const { return total_; }
    uint64_t words_since_arm() const { return since_arm_; }

    // clk_sys reset
    void reset()
    {
        status_ = Status();
        since_arm_ = 0;
        remaining_ = 0;
    }

    void arm()
    {
        if (status_.running)
            fill();
        status_.start = status_.write;
        status_.running = true;
        status_.triggered = false;
        status_.wrapped = false;
        since_arm_ = 0;
    }

    void stop()
    {
        if (status_.running)
            finish();
    }

    void force() { trigger(false); }

    // Event of code 1 to 4 reaching the writer, with its timestamp
    void event(int code, uint32_t microseconds)
    {
        if (!status_.running)
            return;
        if (mask >> code & 1)
            trigger(false);
        if (events && status_.running)
            write(event_word(code, microseconds));
    }

    // Core word taken from the FIFO
    void take(uint32_t word)
    {
        if (!status_.running)
            return;
        const bool frame_match = kind_of(word) == kRowMarker && (word >> 29 & 1);
        const bool overflow = kind_of(word) == kGapMarker && gap_count(word) != 0;
        if ((frame_match && (mask >> kFrameMatch & 1)) || (overflow && (mask >> kOverflow & 1)))
            trigger(true);
        write(word);
    }

private:
    void trigger(bool word)
    {
        if (!status_.running || status_.triggered)
            return;
        status_.triggered = true;
        status_.trig = status_.write;
        remaining_ = post_count;
        if (word && remaining_ == 0)
            remaining_ = 1;
        if (remaining_ == 0)
            finish();
    }

    void write(uint32_t word)
    {
        put(word);
        if (status_.triggered && remaining_ && --remaining_ == 0)
            finish();
    }

    void put(uint32_t word)
    {
        if (sink_)
            sink_(status_.write, word);
        status_.write = next_address(status_.write);
        total_++;
        if (++since_arm_ >= kRingWords)
            status_.wrapped = true;
    }

    void fill()
    {
        while ((status_.write - kRingBase) % kBurstBytes)
            put(kFillWord);
    }

    void finish()
    {
        fill();
        status_.end = status_.write;
        status_.running = false;
    }

    Sink sink_;
    Status status_;
    uint64_t since_arm_ = 0;
    uint64_t total_ = 0;
    uint32_t remaining_ = 0;
};

// Level frame from a model result: reference index, level index of the
// model (0 full, 1 half, 2 quarter) with the no-candidate flag in bit 9
template <class Result>
void taps_from_result(const Result &result, Frame &frame)
{
    for (int reference = 0; reference < 2; ++reference) {
        auto copy = [&](int level, std::vector<uint16_t> &out, bool flag) {
            const auto &disp = result.disp[reference][level];
            const auto &none = result.none[reference][level];
            out.resize(disp.data.size());
            for (size_t i = 0; i < disp.data.size(); ++i)
                out[i] = uint16_t(disp.data[i] | (flag && (none.data[i] & 1) ? 0x200 : 0));
        };
        copy(2, frame.coarse[reference], false);
        copy(1, frame.half[reference], true);
        copy(0, frame.full[reference], true);
    }
    frame.output = result.out.data;
}

}  // namespace trace_reference
