// ===========================================================================
// trace.cpp : trace ring and block read contents against the model
// ===========================================================================

#include <algorithm>
#include <cstdio>
#include <map>
#include <sstream>
#include <string>
#include <unordered_map>
#include <vector>

#include "../unit/trace/trace_reference.hpp"
#include "Vtb_top__Dpi.h"
#include "harness.hpp"

namespace ref = trace_reference;

namespace top {

namespace {

// Capture settings of the frames counted after `after`
struct Setting {
    uint32_t after = 0;
    ref::Config config;
};

// One frame's words of one reference in the ring, from its first row
// marker on. A run of words ahead of every row marker has no frame.
struct Segment {
    bool framed = false;
    uint32_t count = 0;
    std::vector<uint32_t> words;
    std::vector<uint32_t> addresses;
};

struct Event {
    uint32_t address;
    int code;
    uint32_t time;
};

struct TraceState {
    int width = 0;
    int height = 0;
    int coarse_disp = 8;
    uint32_t ring_words = ref::kRingWords;
    std::string perturb;
    Thresholds thresholds;
    PairSource source;
    std::vector<Setting> settings;
    std::map<uint32_t, bool> frames;    // replayed frames by count, true when cut
    std::map<uint32_t, ref::Frame> streams;
    std::unordered_map<uint32_t, uint32_t> memory;    // words read back, by byte address

    // Last data checked, in ring order, fill words included
    std::vector<uint32_t> addresses;
    std::vector<uint32_t> words;
    std::vector<Event> events;
    uint64_t gap_total = 0;
    uint64_t gap_markers = 0;
    uint64_t core_written = 0;
    uint64_t core_offered = 0;
    long long first_frame = -1;    // frames of the first and last row markers
    long long last_frame = -1;
};

TraceState trace;

int32_t after(uint32_t a, uint32_t b) { return int32_t(a - b); }

// The ring of the design under test, which a testbench may shorten
uint32_t ring_top() { return ref::kRingBase + 4 * trace.ring_words; }

uint32_t ring_add(uint32_t address, uint64_t words)
{
    uint64_t offset = (uint64_t(address - ref::kRingBase) + 4 * words) % (uint64_t(trace.ring_words) * 4);
    return ref::kRingBase + uint32_t(offset);
}

uint32_t ring_next(uint32_t address) { return address + 4 >= ring_top() ? ref::kRingBase : address + 4; }

uint32_t ring_distance(uint32_t from, uint32_t to)
{
    return to >= from ? (to - from) / 4 : (ring_top() - from + to - ref::kRingBase) / 4;
}

bool in_ring(uint32_t address)
{
    return address >= ref::kRingBase && address < ring_top() && address % 4 == 0;
}

// ---------------------------------------------------------------------------
// Expected words
// ---------------------------------------------------------------------------

// Frames are keyed by their count alone, so a scenario that restarts the
// count cannot use these checks.
const ref::Frame &streams_of(uint32_t count)
{
    auto found = trace.streams.find(count);
    if (found != trace.streams.end())
        return found->second;
    if (trace.streams.size() > 8)
        trace.streams.erase(trace.streams.begin());
    const Pair &pair = trace.source.pair(count);
    hussar::Config config;
    config.coarse_disp = trace.coarse_disp;
    config.lr_threshold = trace.thresholds.lr;
    config.median_threshold = trace.thresholds.median;
    hussar::Result result = hussar::run(pair.left, pair.right, config);
    ref::Frame frame;
    frame.count = count;
    frame.pixels.resize(size_t(trace.width) * trace.height);
    for (int y = 0; y < trace.height; y++)
        for (int x = 0; x < trace.width; x++)
            frame.pixels[size_t(y) * trace.width + x] = uint16_t(pair.left.at(x, y) << 8 | pair.right.at(x, y));
    ref::taps_from_result(result, frame);
    return trace.streams[count] = std::move(frame);
}

ref::Config setting_of(uint32_t count)
{
    ref::Config config;
    config.enable = false;
    for (const auto &setting : trace.settings)
        if (after(count, setting.after) > 0)
            config = setting.config;
    config.width = trace.width;
    config.height = trace.height;
    return config;
}

std::vector<uint32_t> expected_words(uint32_t count, int reference)
{
    const ref::Config config = setting_of(count);
    if (!config.enable)
        return {};
    ref::Capture capture = ref::capture(config, streams_of(count));
    if (trace.perturb == "trace" && capture.words[reference].size() > 5)
        capture.words[reference][5] ^= 1;
    return capture.words[reference];
}

int references_of(uint32_t count) { return ref::two_references(setting_of(count).select) ? 2 : 1; }

// Whether a frame has traced words of the reference, without running the
// model on it
bool traced(uint32_t count, int reference)
{
    const ref::Config config = setting_of(count);
    if (!config.enable || config.select > ref::kOutput || (reference && !ref::two_references(config.select)))
        return false;
    const int factor = ref::level_factor(config.select);
    return config.x0 <= config.x1 && config.y0 <= config.y1 && config.x0 < config.width / factor &&
           config.y0 < config.height / factor;
}

// Replayed frame with those low 16 bits, at or after the given one
bool frame_of_marker(uint32_t word, uint32_t from, bool have_from, uint32_t &count)
{
    for (const auto &frame : trace.frames)
        if ((frame.first & 0xFFFF) == (word & 0xFFFF) && (!have_from || after(frame.first, from) >= 0)) {
            count = frame.first;
            return true;
        }
    return false;
}

// Position of a word in the expected list, or -1
long find_word(const std::vector<uint32_t> &list, uint32_t word)
{
    auto found = std::find(list.begin(), list.end(), word);
    return found == list.end() ? -1 : long(found - list.begin());
}

// ---------------------------------------------------------------------------
// Core words of one reference
// ---------------------------------------------------------------------------

struct Bounds {
    long long first_count;    // -1: the data may start anywhere
    long long last_count;     // -1: the data may end anywhere
    bool gaps;                // gap markers allowed, written words a subsequence
};

int check_reference(const char *label, int reference, const std::vector<Segment> &segments, const Bounds &bounds)
{
    int problems = 0;
    auto fail = [&](const char *format, auto... args) {
        char text[400];
        std::snprintf(text, sizeof text, format, args...);
        if (problems++ < 6)
            error("trace %s: reference %d: %s", label, reference, text);
    };

    bool have_previous = false;
    uint32_t previous = 0;
    for (size_t index = 0; index < segments.size(); index++) {
        const Segment &segment = segments[index];
        if (!segment.framed)
            continue;
        const std::vector<uint32_t> expected = expected_words(segment.count, reference);
        const bool first = !have_previous;
        const bool last = index + 1 == segments.size();
        if (expected.empty()) {
            fail("row marker 0x%08x at 0x%07x of frame %u, which was not traced", segment.words[0],
                 segment.addresses[0], segment.count);
            continue;
        }

        // Frames passed over between two traced ones
        for (const auto &frame : trace.frames) {
            bool between = have_previous ? after(frame.first, previous) > 0 && after(segment.count, frame.first) > 0
                                         : bounds.first_count >= 0 &&
                                               after(frame.first, uint32_t(bounds.first_count)) >= 0 &&
                                               after(segment.count, frame.first) > 0;
            if (between && traced(frame.first, reference))
                fail("frame %u is missing between %s%u and %u", frame.first, have_previous ? "frame " : "the start, ",
                     have_previous ? previous : uint32_t(bounds.first_count), segment.count);
        }

        // Where the segment starts in its frame
        long offset = find_word(expected, segment.words[0]);
        if (offset < 0) {
            fail("row marker %s at 0x%07x is not in the traced words of frame %u",
                 ref::describe(segment.words[0]).c_str(), segment.addresses[0], segment.count);
            have_previous = true;
            previous = segment.count;
            continue;
        }
        if (!first && offset != 0 && !bounds.gaps)
            fail("frame %u starts at its word %ld, %s", segment.count, offset, ref::describe(segment.words[0]).c_str());
        if (first && bounds.first_count >= 0) {
            uint32_t opening = segment.count;
            for (const auto &frame : trace.frames)
                if (after(frame.first, uint32_t(bounds.first_count)) >= 0 && traced(frame.first, reference)) {
                    opening = frame.first;
                    break;
                }
            if (segment.count != opening || offset != 0)
                fail("the data starts in frame %u at its word %ld, expected the first word of frame %u",
                     segment.count, offset, opening);
        }

        // Words ahead of the first row marker belong to the row before it
        if (first && index > 0) {
            const Segment &leading = segments[index - 1];
            std::vector<uint32_t> before;
            uint32_t owner = segment.count;
            if (offset > 0) {
                before.assign(expected.begin(), expected.begin() + offset);
            } else {
                for (const auto &frame : trace.frames)
                    if (after(segment.count, frame.first) > 0 && traced(frame.first, reference))
                        owner = frame.first;
                if (owner != segment.count)
                    before = expected_words(owner, reference);
            }
            if (bounds.first_count >= 0)
                fail("%zu words ahead of the first row marker", leading.words.size());
            else if (leading.words.size() > before.size())
                fail("%zu words ahead of the first row marker, frame %u has only %zu before it",
                     leading.words.size(), owner, before.size());
            else
                for (size_t i = 0; i < leading.words.size(); i++) {
                    uint32_t want = before[before.size() - leading.words.size() + i];
                    if (leading.words[i] != want) {
                        fail("word at 0x%07x ahead of the first row marker is %s, expected %s of frame %u",
                             leading.addresses[i], ref::describe(leading.words[i]).c_str(),
                             ref::describe(want).c_str(), owner);
                        break;
                    }
                }
        }

        // Word by word, or as a subsequence where words may be lost
        size_t compared = 0;
        if (bounds.gaps) {
            size_t next = size_t(offset);
            for (size_t i = 0; i < segment.words.size(); i++) {
                while (next < expected.size() && expected[next] != segment.words[i])
                    next++;
                if (next == expected.size()) {
                    fail("word %s at 0x%07x is not in the offered order of frame %u",
                         ref::describe(segment.words[i]).c_str(), segment.addresses[i], segment.count);
                    break;
                }
                next++;
                compared++;
            }
            trace.core_written += segment.words.size();
        } else {
            int row = -1;
            for (size_t i = 0; i < segment.words.size(); i++) {
                uint32_t got = segment.words[i];
                if (ref::kind_of(got) == ref::kRowMarker)
                    row = int(got >> 16 & 0x3FF);
                if (size_t(offset) + i >= expected.size()) {
                    fail("frame %u has %zu more words than traced, first %s at 0x%07x", segment.count,
                         segment.words.size() - i, ref::describe(got).c_str(), segment.addresses[i]);
                    break;
                }
                uint32_t want = expected[size_t(offset) + i];
                if (got != want) {
                    fail("frame %u row %d word %zu at 0x%07x is %s, expected %s", segment.count, row,
                         size_t(offset) + i, segment.addresses[i], ref::describe(got).c_str(),
                         ref::describe(want).c_str());
                    break;
                }
                compared++;
            }
            trace.core_written += compared;
        }

        // A frame ends whole unless it is the last one or was cut
        bool whole = size_t(offset) + segment.words.size() == expected.size();
        bool cut = trace.frames.count(segment.count) && trace.frames[segment.count];
        if (!bounds.gaps && compared == segment.words.size() && !whole && !cut &&
            (!last || bounds.last_count >= 0))
            fail("frame %u ends after %zu of its %zu words", segment.count, size_t(offset) + segment.words.size(),
                 expected.size());
        if (offset == 0 && (last ? bounds.last_count >= 0 : true))
            trace.core_offered += expected.size();
        have_previous = true;
        previous = segment.count;
    }

    if (!have_previous) {
        if (bounds.first_count >= 0 || bounds.last_count >= 0)
            fail("no row marker in the data");
        return problems;
    }
    if (bounds.last_count >= 0) {
        for (const auto &frame : trace.frames)
            if (after(frame.first, previous) > 0 && after(uint32_t(bounds.last_count), frame.first) >= 0 &&
                traced(frame.first, reference))
                fail("the data ends in frame %u, before frame %u", previous, frame.first);
    }
    return problems;
}

}  // namespace

}  // namespace top

using namespace top;

// ---------------------------------------------------------------------------
// DPI: setup
// ---------------------------------------------------------------------------

void tb_trace_setup(int width, int height, int coarse_disp, int ring_words, int seed, const char *pattern,
                    const char *scenes, int lr, int median, const char *perturb)
{
    trace.perturb = perturb ? perturb : "";
    if (ring_words < 64 || ring_words % ref::kBurstWords || uint32_t(ring_words) > ref::kRingWords)
        error("trace setup: a ring of %d words", ring_words);
    else
        trace.ring_words = uint32_t(ring_words);
    trace.width = width;
    trace.height = height;
    trace.coarse_disp = coarse_disp;
    trace.thresholds.lr = lr;
    trace.thresholds.median = median;
    trace.source.configure(width, height, coarse_disp, uint32_t(seed));
    trace.source.use_pattern(pattern ? pattern : "texture");
    std::stringstream list(scenes ? scenes : "");
    std::string folder;
    while (std::getline(list, folder, ','))
        if (!folder.empty()) {
            std::string message;
            if (!trace.source.add_scene(folder, message))
                error("trace setup: %s", message.c_str());
        }
}

// Capture settings for the frames counted after `after_count`
void tb_trace_config(unsigned int after_count, int select, int enable, int x0, int x1, int y0, int y1,
                     int decimation, unsigned int frame)
{
    Setting setting;
    setting.after = after_count;
    setting.config.select = select;
    setting.config.enable = enable != 0;
    setting.config.x0 = x0;
    setting.config.x1 = x1;
    setting.config.y0 = y0;
    setting.config.y1 = y1;
    setting.config.decimation = decimation;
    setting.config.frame = frame;
    trace.settings.push_back(setting);
}

void tb_trace_frame(unsigned int count, int cut) { trace.frames[count] = cut != 0; }

void tb_trace_word(unsigned int address, unsigned int word) { trace.memory[address] = word; }

void tb_trace_forget() { trace.memory.clear(); }

// ---------------------------------------------------------------------------
// DPI: valid data of the last capture
// ---------------------------------------------------------------------------

// Checks the words read back from `from` to TRACE_END_ADDR by the rules of
// the ring, then the core words of every reference against the model.
// status holds TRACE_STATUS, post the expected words from TRACE_TRIG_ADDR
// to the end or -1. Returns the number of problems found.
int tb_trace_check(const char *label, unsigned int start, unsigned int trig, unsigned int end, int status,
                   unsigned int from, long long post, long long first_count, long long last_count, int gaps)
{
    int problems = 0;
    auto fail = [&](const char *format, auto... args) {
        char text[400];
        std::snprintf(text, sizeof text, format, args...);
        if (problems++ < 8)
            error("trace %s: %s", label, text);
    };
    const bool triggered = status & 2;
    const bool wrapped = status & 4;
    if (status & 1)
        fail("TRACE_STATUS.RUNNING is still set");

    // Addresses
    for (uint32_t address : {start, trig, end, from})
        if (!in_ring(address))
            fail("address 0x%08x is outside the ring", address);
    if ((start - ref::kRingBase) % ref::kBurstBytes || (end - ref::kRingBase) % ref::kBurstBytes)
        fail("TRACE_START_ADDR 0x%07x or TRACE_END_ADDR 0x%07x is not a multiple of 128 bytes", start, end);
    if (problems)
        return problems;
    const uint32_t oldest = wrapped ? end : start;
    const uint64_t valid = wrapped ? trace.ring_words : ring_distance(oldest, end);
    const uint64_t skipped = ring_distance(oldest, from);
    if (skipped > valid)
        fail("0x%07x lies outside the valid data from 0x%07x to 0x%07x", from, oldest, end);
    if (triggered && ring_distance(oldest, trig) >= valid)
        fail("TRACE_TRIG_ADDR 0x%07x lies outside the valid data from 0x%07x to 0x%07x", trig, oldest, end);
    if (problems)
        return problems;

    // The words read back, in ring order
    trace.addresses.clear();
    trace.words.clear();
    trace.events.clear();
    trace.gap_total = trace.gap_markers = trace.core_written = trace.core_offered = 0;
    trace.first_frame = trace.last_frame = -1;
    uint64_t missing = 0;
    uint32_t address = from;
    for (uint64_t i = skipped; i < valid; i++, address = ring_next(address)) {
        auto found = trace.memory.find(address);
        if (found == trace.memory.end()) {
            if (missing++ == 0)
                fail("word at 0x%07x was not read back", address);
            continue;
        }
        trace.addresses.push_back(address);
        trace.words.push_back(found->second);
    }
    if (missing)
        return problems;

    // Fill words close the capture and nothing else
    size_t closing = trace.words.size();
    while (closing > 0 && ref::is_fill(trace.words[closing - 1]))
        closing--;
    if (trace.words.size() - closing >= ref::kBurstWords)
        fail("%zu fill words at the end", trace.words.size() - closing);
    for (size_t i = 0; i < closing; i++)
        if (ref::is_fill(trace.words[i])) {
            fail("fill word at 0x%07x, before the last word 0x%07x", trace.addresses[i], trace.addresses[closing - 1]);
            break;
        }

    // Post-trigger depth: the words from TRACE_TRIG_ADDR on, then fill
    // words up to the burst boundary
    if (triggered && post >= 0) {
        uint32_t last = ring_add(trig, uint64_t(post));
        uint32_t rounded = ring_add(last, (ref::kBurstBytes - (last - ref::kRingBase) % ref::kBurstBytes) %
                                              ref::kBurstBytes / 4);
        if (rounded != end)
            fail("TRACE_END_ADDR 0x%07x, expected 0x%07x for %lld words from TRACE_TRIG_ADDR 0x%07x", end, rounded,
                 post, trig);
        else if (closing < trace.words.size() && trace.addresses[closing] != last)
            fail("fill words start at 0x%07x, expected 0x%07x", trace.addresses[closing], last);
    }

    // Kinds
    std::vector<Segment> segments[2];
    bool have_frame[2] = {false, false};
    uint32_t frame[2] = {0, 0};
    int references = 1;
    uint32_t event_time = 0;
    uint64_t gap_of[2] = {0, 0};
    for (size_t i = 0; i < closing; i++) {
        const uint32_t word = trace.words[i];
        switch (ref::kind_of(word)) {
        case ref::kEvent: {
            Event event{trace.addresses[i], ref::event_code(word), ref::event_time(word)};
            if (event.code < 1 || event.code > 5)
                fail("event word %s at 0x%07x has no such code", ref::describe(word).c_str(), event.address);
            if (!trace.events.empty() && event.time < event_time)
                fail("event word %s at 0x%07x is older than the one before (%u us)", ref::describe(word).c_str(),
                     event.address, event_time);
            event_time = event.time;
            trace.events.push_back(event);
            break;
        }
        case ref::kGapMarker:
            trace.gap_total += ref::gap_count(word);
            trace.gap_markers++;
            if (!gaps && trace.gap_markers <= 3)
                fail("gap marker %s at 0x%07x", ref::describe(word).c_str(), trace.addresses[i]);
            if (word >> 29 & 1)
                fail("gap marker %s at 0x%07x has bit 29 set", ref::describe(word).c_str(), trace.addresses[i]);
            gap_of[ref::reference_of(word)] += ref::gap_count(word);
            break;
        default: {
            const int reference = ref::reference_of(word);
            auto &list = segments[reference];
            if (ref::kind_of(word) == ref::kRowMarker) {
                uint32_t count = 0;
                if (!frame_of_marker(word, frame[reference], have_frame[reference], count)) {
                    fail("row marker %s at 0x%07x names no replayed frame at or after %u",
                         ref::describe(word).c_str(), trace.addresses[i], frame[reference]);
                    return problems;
                }
                if (trace.first_frame < 0)
                    trace.first_frame = count;
                trace.last_frame = count;
                if (!have_frame[reference] || count != frame[reference]) {
                    list.push_back(Segment{true, count, {}, {}});
                    have_frame[reference] = true;
                    frame[reference] = count;
                    references = std::max(references, references_of(count));
                }
            } else if (list.empty()) {
                list.push_back(Segment{});
            }
            list.back().words.push_back(word);
            list.back().addresses.push_back(trace.addresses[i]);
            break;
        }
        }
    }
    if (!segments[1].empty())
        references = 2;

    // The words each reference lost are counted in its own gap markers
    Bounds bounds{first_count, last_count, gaps != 0};
    if (gap_of[1] && references < 2)
        fail("gap markers of reference 1 count %llu words in a stream of one reference",
             (unsigned long long)gap_of[1]);
    for (int reference = 0; reference < references; reference++) {
        const uint64_t written_before = trace.core_written;
        const uint64_t offered_before = trace.core_offered;
        problems += check_reference(label, reference, segments[reference], bounds);
        const uint64_t written = trace.core_written - written_before;
        const uint64_t offered = trace.core_offered - offered_before;
        if (gaps && offered && written + gap_of[reference] != offered)
            fail("reference %d: %llu words written and %llu in its gap markers, %llu offered", reference,
                 (unsigned long long)written, (unsigned long long)gap_of[reference], (unsigned long long)offered);
    }

    size_t counted[6] = {0, 0, 0, 0, 0, 0};
    for (const auto &event : trace.events)
        counted[event.code >= 0 && event.code <= 5 ? event.code : 0]++;
    note("trace %s: %zu words from 0x%07x to 0x%07x, %zu fill, %llu core words in %zu and %zu frame runs, "
         "events %zu %zu %zu %zu, %llu gap markers of %llu words",
         label, trace.words.size(), from, end, trace.words.size() - closing,
         (unsigned long long)trace.core_written, segments[0].size(), segments[1].size(), counted[1], counted[2],
         counted[3], counted[4], (unsigned long long)trace.gap_markers, (unsigned long long)trace.gap_total);
    return problems;
}

// Byte address of the first word of a kind in the data last checked, or
// -1: 0 a row marker with the frame match bit, 1 to 5 an event of that
// code, 6 a gap marker with a non-zero count
long long tb_trace_first(int what)
{
    for (size_t i = 0; i < trace.words.size(); i++) {
        const uint32_t word = trace.words[i];
        bool hit = false;
        if (what == 0)
            hit = ref::kind_of(word) == ref::kRowMarker && (word >> 29 & 1);
        else if (what <= 5)
            hit = ref::kind_of(word) == ref::kEvent && ref::event_code(word) == what;
        else
            hit = ref::kind_of(word) == ref::kGapMarker && ref::gap_count(word) != 0;
        if (hit)
            return (long long)trace.addresses[i];
    }
    return -1;
}

// Frame of the first (0) or last (1) row marker in the data last checked,
// or -1
long long tb_trace_frame_seen(int last) { return last ? trace.last_frame : trace.first_frame; }

int tb_trace_events(int code)
{
    int number = 0;
    for (const auto &event : trace.events)
        number += event.code == code ? 1 : 0;
    return number;
}

long long tb_trace_gap_total() { return (long long)trace.gap_total; }
long long tb_trace_gap_markers() { return (long long)trace.gap_markers; }
long long tb_trace_core_written() { return (long long)trace.core_written; }
long long tb_trace_core_offered() { return (long long)trace.core_offered; }

// ---------------------------------------------------------------------------
// DPI: pair slot
// ---------------------------------------------------------------------------

// Every whole line read back from an eye of a pair slot must be that line
// of the eye's image of one of the counts up to `newest`, in the image
// epoch of the sensors. The capture packs pixel x of a line into byte x mod
// 4 of word x / 4.
int tb_slot_check(unsigned int base, int words, int eye, unsigned int newest)
{
    const int line_words = trace.width / 4;
    const int lines = words / line_words;
    std::map<uint32_t, int> sources;
    int problems = 0;
    for (int line = 0; line < lines && line < trace.height; line++) {
        bool matched = false;
        for (uint32_t back = 0; back < 8 && !matched; back++) {
            uint32_t count = newest - back;
            if (after(count, 1) < 0)
                break;
            const Pair &pair = trace.source.pair(uint64_t(current_epoch()) << 32 | count);
            const hussar::Image &image = eye ? pair.right : pair.left;
            bool equal = true;
            for (int word = 0; word < line_words && equal; word++) {
                auto found = trace.memory.find(base + uint32_t(line * trace.width + 4 * word));
                if (found == trace.memory.end()) {
                    equal = false;
                    break;
                }
                for (int byte = 0; byte < 4; byte++)
                    if ((found->second >> (8 * byte) & 0xFF) != image.at(4 * word + byte, line))
                        equal = false;
            }
            if (equal) {
                matched = true;
                sources[count]++;
            }
        }
        if (!matched && problems++ < 3) {
            auto found = trace.memory.find(base + uint32_t(line * trace.width));
            error("slot 0x%07x: line %d of eye %d is no frame up to count %u, first word 0x%08x", base, line, eye,
                  newest, found == trace.memory.end() ? 0u : found->second);
        }
    }
    std::string list;
    for (const auto &source : sources)
        list += " " + std::to_string(source.first) + ":" + std::to_string(source.second);
    note("slot 0x%07x: %d lines of eye %d read back, lines by frame%s", base, lines, eye, list.c_str());
    return problems;
}
