// ===========================================================================
// tb_top.cpp : simulation loop and DPI side of the top-level testbench
// ===========================================================================

#include <chrono>
#include <cinttypes>
#include <cstdarg>
#include <cstdio>
#include <memory>
#include <sstream>

#include "Vtb_top.h"
#include "Vtb_top__Dpi.h"
#include "harness.hpp"
#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

namespace top {

// ---------------------------------------------------------------------------
// Reporting
// ---------------------------------------------------------------------------

namespace {

uint64_t current_ps = 0;
int errors = 0;
int model_messages = 0;
int errors_shown = 0;
constexpr int kErrorsShown = 40;

}  // namespace

double now_us() { return double(current_ps) / 1e6; }
void set_time(uint64_t time_ps) { current_ps = time_ps; }
int error_count() { return errors; }

void error(const char *format, ...)
{
    errors++;
    if (++errors_shown > kErrorsShown)
        return;
    va_list args;
    va_start(args, format);
    std::printf("ERROR %10.3f us: ", now_us());
    std::vprintf(format, args);
    std::printf("\n");
    va_end(args);
    std::fflush(stdout);
}

void note(const char *format, ...)
{
    va_list args;
    va_start(args, format);
    std::printf("%10.3f us: ", now_us());
    std::vprintf(format, args);
    std::printf("\n");
    va_end(args);
}

// ---------------------------------------------------------------------------
// Testbench state
// ---------------------------------------------------------------------------

namespace {

struct Trigger {
    uint64_t time_ps;
    uint32_t count;
};

struct State {
    int width = 0;
    int height = 0;
    int coarse_disp = 0;
    PairSource source;
    Ledger ledger;
    Link link;
    uint32_t count = 0;
    uint32_t epoch = 0;
    std::vector<Trigger> triggers;
    std::vector<std::pair<uint64_t, uint64_t>> excused;
    std::vector<uint64_t> restarts;
};

State state;

bool excused(uint64_t time_ps)
{
    for (const auto &window : state.excused)
        if (time_ps >= window.first && time_ps <= window.second)
            return true;
    return false;
}

uint64_t key_of(uint32_t count) { return (uint64_t(state.epoch) << 32) | count; }

// Block read data for +readback_file
FILE *readback = nullptr;
long long readback_words = 0;

// Forwarded frames in order of their end, with the epoch of the sensors'
// frames that they were compared against
struct Forwarded {
    uint32_t count;
    uint64_t key;
};

std::vector<Forwarded> forwarded()
{
    std::vector<Forwarded> list;
    for (const auto &frame : state.link.closed)
        if (frame.forwarded) {
            uint64_t key = 0;
            if (!state.ledger.find(frame.count, frame.end_ps, key))
                key = frame.count;
            list.push_back({frame.count, key});
        }
    return list;
}

// Trigger rate, output frame rate and link load over the forwarded frames
void print_rates()
{
    const auto &triggers = state.triggers;
    if (triggers.size() >= 2) {
        double span = double(triggers.back().time_ps - triggers.front().time_ps);
        double period = span / double(triggers.size() - 1);
        std::printf("input: %zu triggers, mean period %.3f us, %.2f pairs a second, %d pairs sent whole\n",
                    triggers.size(), period / 1e6, 1e12 / period, state.ledger.pairs_whole());
    }
    std::vector<uint64_t> ends;
    for (const auto &frame : state.link.closed)
        if (frame.forwarded)
            ends.push_back(frame.end_ps);
    if (ends.size() < 2)
        return;
    double span = double(ends.back() - ends.front());
    double period = span / double(ends.size() - 1);
    std::printf("output: %zu frames forwarded, mean interval %.3f us, %.2f frames a second\n", ends.size(),
                period / 1e6, 1e12 / period);
    long long bytes = 0;
    for (const auto &packet : state.link.wire)
        if (packet.first > ends.front() && packet.first <= ends.back())
            bytes += packet.second;
    double payload = double(ends.size() - 1) * state.width * state.height * 2 * 8;
    std::printf("link: %.1f Mb/s on the wire, %.1f Mb/s of pixel payload, %.1f%% of 1000 Mb/s\n",
                double(bytes) * 8 / span * 1e6, payload / span * 1e6, double(bytes) * 8 / span * 1e6 / 10);
}

}  // namespace

uint32_t current_epoch() { return state.epoch; }
Link &output_link() { return state.link; }

}  // namespace top

using namespace top;

// ---------------------------------------------------------------------------
// DPI: setup
// ---------------------------------------------------------------------------

void tb_setup(int width, int height, int coarse_disp, int seed, const char *pattern, const char *scenes,
              const char *perturb)
{
    state.link.perturb = perturb ? perturb : "";
    state.width = width;
    state.height = height;
    state.coarse_disp = coarse_disp;
    state.source.configure(width, height, coarse_disp, uint32_t(seed));
    state.source.use_pattern(pattern);
    std::stringstream list(scenes ? scenes : "");
    std::string folder;
    while (std::getline(list, folder, ','))
        if (!folder.empty()) {
            std::string message;
            if (!state.source.add_scene(folder, message))
                error("setup: %s", message.c_str());
        }
    state.link.configure(width, height, coarse_disp, &state.source, &state.ledger);
    std::printf("configuration: %dx%d, COARSE_DISP %d, %s\n", width, height, coarse_disp,
                state.source.describe().c_str());
}

void tb_thresholds(int lr, int median)
{
    Thresholds value;
    value.lr = lr;
    value.median = median;
    state.link.set_thresholds(value);
}

// The core samples the thresholds as it starts a frame
void tb_core_start(unsigned long long time_ps, unsigned int count) { state.link.core_start(count, time_ps); }

// ---------------------------------------------------------------------------
// DPI: sensors and triggers
// ---------------------------------------------------------------------------

unsigned long long tb_trigger(unsigned long long time_ps)
{
    state.count++;
    state.triggers.push_back({time_ps, state.count});
    if (state.link.perturb == "count" && state.triggers.size() >= 3)
        return key_of(state.count + 1);
    return key_of(state.count);
}

// The design's count restarts at a clk_sys reset and jumps at a preset.
// A new epoch gives every later pair new content, so a stale frame of the
// old epoch cannot match.
void tb_count_restart(unsigned long long time_ps, unsigned int count)
{
    set_time(time_ps);
    state.epoch++;
    state.count = count;
    state.restarts.push_back(time_ps);
    note("trigger count set to %u, epoch %u", count, state.epoch);
}

unsigned char tb_pixel(int eye, unsigned long long key, int x, int y)
{
    const Pair &pair = state.source.pair(key);
    const hussar::Image &image = eye ? pair.right : pair.left;
    if (x < 0 || y < 0 || x >= image.width || y >= image.height)
        return 0;
    return image.at(x, y);
}

void tb_sensor_frame(int eye, unsigned long long key, int outcome, unsigned long long time_ps)
{
    EyeFrame &frame = state.ledger.eye[eye ? 1 : 0][key];
    if (outcome == kStarted || frame.outcome < 0)
        frame.start_ps = time_ps;
    frame.outcome = outcome;
}

// ---------------------------------------------------------------------------
// DPI: link
// ---------------------------------------------------------------------------

void tb_rgmii_byte(unsigned char value) { state.link.byte(value); }
void tb_rgmii_end(unsigned long long start_ps, int gap) { state.link.end(start_ps, gap); }

void tb_tx_reset(unsigned long long time_ps)
{
    state.link.tx_reset(time_ps);
}

void tb_tx_cut(unsigned long long until_ps) { state.link.expect_cut(until_ps); }

void tb_excuse(unsigned long long from_ps, unsigned long long to_ps)
{
    state.excused.push_back({from_ps, to_ps});
}

// ---------------------------------------------------------------------------
// DPI: messages and queries
// ---------------------------------------------------------------------------

void tb_fail(unsigned long long time_ps, const char *message)
{
    set_time(time_ps);
    error("%s", message);
}

void tb_note(unsigned long long time_ps, const char *message)
{
    set_time(time_ps);
    note("%s", message);
}

int tb_errors() { return error_count(); }
int tb_forwarded() { return int(forwarded().size()); }

unsigned int tb_forwarded_count(int index)
{
    auto list = forwarded();
    return index >= 0 && index < int(list.size()) ? list[size_t(index)].count : 0;
}

int tb_aborts() { return int(state.link.abort_counts.size()); }

unsigned int tb_abort_count(int index)
{
    const auto &list = state.link.abort_counts;
    return index >= 0 && index < int(list.size()) ? list[size_t(index)] : 0;
}

int tb_pairs_whole() { return state.ledger.pairs_whole(); }
int tb_status_packets() { return int(state.link.status_packets.size()); }
int tb_frame_open() { return state.link.frame_open() ? 1 : 0; }
unsigned int tb_count() { return state.count; }
int tb_open_row() { return state.link.frame_open() ? state.link.open_row() : -1; }
unsigned int tb_open_count() { return state.link.open_count(); }

// Start of the first status packet at or after from_ps whose flags hold
// every bit of the mask, or -1
long long tb_status_after(unsigned long long from_ps, int mask)
{
    for (const auto &packet : state.link.status_packets)
        if (packet.start_ps >= from_ps && (packet.status.flags & mask) == mask)
            return (long long)packet.start_ps;
    return -1;
}

// Field of the last status packet: 0 flags, 1 link flags, 2 and 3 losses,
// 4 and 5 drops, 6 and 7 untagged, 8 pairs passed, 9 forwarded, 10 aborted,
// 11 broken rows, 12 trigger count
long long tb_status_field(int field)
{
    if (state.link.status_packets.empty())
        return -1;
    const Packet &packet = state.link.status_packets.back();
    const StatusFields &fields = packet.status;
    switch (field) {
    case 0: return fields.flags;
    case 1: return fields.link;
    case 2: case 3: return fields.losses[field - 2];
    case 4: case 5: return fields.drops[field - 4];
    case 6: case 7: return fields.untagged[field - 6];
    case 8: return fields.pairs_passed;
    case 9: return fields.forwarded;
    case 10: return fields.aborted;
    case 11: return fields.broken;
    default: return packet.count;
    }
}

// ---------------------------------------------------------------------------
// DPI: device models and ARP
// ---------------------------------------------------------------------------

// $error messages printed by the device models, which the scenario has
// already judged
void tb_model_messages(int count) { model_messages += count; }

void tb_arp_expect(unsigned long long mac, unsigned int ip) { state.link.arp_requesters[ip] = mac; }

// Addresses that the scenario has written to the clk_tx registers while
// the link was idle. Every later packet and ARP reply must carry them.
void tb_link_addresses(unsigned long long mac, unsigned int ip, unsigned long long dest_mac, unsigned int dest_ip,
                       unsigned int ports)
{
    LinkConfig config;
    config.source_mac = mac & 0xFFFFFFFFFFFFull;
    config.source_ip = ip;
    config.dest_mac = dest_mac & 0xFFFFFFFFFFFFull;
    config.dest_ip = dest_ip;
    config.source_port = uint16_t(ports);
    config.dest_port = uint16_t(ports >> 16);
    state.link.set_config(config);
}

int tb_arp_replies() { return int(state.link.arp_replies.size()); }

// Start of the first reply to that requester, or -1. A second reply to the
// same request is an error.
long long tb_arp_answered(unsigned int ip)
{
    long long first = -1;
    int replies = 0;
    for (const auto &reply : state.link.arp_replies)
        if (reply.target_ip == ip) {
            if (first < 0)
                first = (long long)reply.start_ps;
            replies++;
        }
    if (replies > 1)
        error("arp: %d replies to %08x", replies, ip);
    return first;
}

// Packets of every kind that started on the wire within the window
int tb_packets_between(unsigned long long from_ps, unsigned long long to_ps)
{
    int number = 0;
    for (const auto &packet : state.link.wire)
        if (packet.first >= from_ps && packet.first < to_ps)
            number++;
    return number;
}

// Every data packet that starts within the window is compared with the
// packet of the same row and segment of the reference frame, each timed
// from the trigger of its own count. The replay paces every frame alike,
// so the difference is the delay that other traffic on the link added.
int tb_data_delay_check(unsigned int reference, unsigned long long from_ps, unsigned long long to_ps,
                        long long allowance_ps)
{
    auto trigger_of = [](uint32_t count, uint64_t before_ps, uint64_t &time_ps) {
        bool found = false;
        for (const auto &trigger : state.triggers)
            if (trigger.count == count && trigger.time_ps <= before_ps) {
                time_ps = trigger.time_ps;
                found = true;
            }
        return found;
    };
    std::map<std::pair<int, int>, long long> offsets;
    for (const auto &packet : state.link.data_starts) {
        uint64_t trigger = 0;
        if (packet.count == reference && trigger_of(packet.count, packet.start_ps, trigger))
            offsets[{packet.row, packet.segment}] = (long long)(packet.start_ps - trigger);
    }
    if (offsets.size() != size_t(state.height * 2)) {
        error("timing: reference frame %u has %zu data packets on the link, expected %d", reference, offsets.size(),
              state.height * 2);
        return -1;
    }
    int checked = 0, late = 0;
    long long earliest = 0, latest = 0;
    for (const auto &packet : state.link.data_starts) {
        if (packet.start_ps < from_ps || packet.start_ps >= to_ps || packet.count == reference)
            continue;
        uint64_t trigger = 0;
        if (!trigger_of(packet.count, packet.start_ps, trigger))
            continue;
        long long delay = (long long)(packet.start_ps - trigger) - offsets[{packet.row, packet.segment}];
        if (checked == 0 || delay < earliest)
            earliest = delay;
        if (checked == 0 || delay > latest)
            latest = delay;
        checked++;
        if (delay > allowance_ps && late++ < 5)
            error("timing: frame %u row %d segment %d starts %.3f us later than in frame %u, at most %.3f us allowed",
                  packet.count, packet.row, packet.segment, double(delay) / 1e6, reference,
                  double(allowance_ps) / 1e6);
    }
    set_time(to_ps);
    note("timing: %d data packets against frame %u, delay %.3f to %.3f us, %d over %.3f us", checked, reference,
         double(earliest) / 1e6, double(latest) / 1e6, late, double(allowance_ps) / 1e6);
    if (checked == 0)
        error("timing: no data packet between %.3f and %.3f us to time", double(from_ps) / 1e6, double(to_ps) / 1e6);
    return checked == 0 ? -1 : late;
}

// ---------------------------------------------------------------------------
// DPI: block read data
// ---------------------------------------------------------------------------

void tb_readback_open(const char *path)
{
    readback = std::fopen(path, "wb");
    if (!readback)
        error("readback: cannot open %s", path);
}

// Little-endian, as the word came over the bridge
void tb_readback_word(unsigned int word)
{
    if (!readback)
        return;
    const unsigned char bytes[4] = {uint8_t(word), uint8_t(word >> 8), uint8_t(word >> 16), uint8_t(word >> 24)};
    if (std::fwrite(bytes, 1, 4, readback) != 4)
        error("readback: write failed after %lld words", readback_words);
    readback_words++;
}

// ---------------------------------------------------------------------------
// DPI: final checks
// ---------------------------------------------------------------------------

// step is the distance expected between the counts of consecutive
// forwarded frames of one epoch, or 0 where faults make it free.
int tb_finish(unsigned long long time_ps, const char *scenario, int min_forwarded, int step)
{
    set_time(time_ps);
    state.link.finish(time_ps);

    // Every pair taken by the replay, forwarded or cut, at least two counts
    // after the one before within an epoch, and the forwarded ones at the
    // scenario's step
    auto list = forwarded();
    std::string counts;
    for (const auto &entry : list)
        counts += " " + std::to_string(entry.count);
    bool have = false;
    uint64_t before = 0;
    for (const auto &frame : state.link.closed) {
        uint64_t key = 0;
        if (!state.ledger.find(frame.count, frame.end_ps, key))
            continue;
        if (have && uint32_t(key >> 32) == uint32_t(before >> 32)) {
            int32_t distance = int32_t(uint32_t(key) - uint32_t(before));
            if (distance < 2)
                error("finish: pair %u taken after pair %u, at least two counts later are required",
                      uint32_t(key), uint32_t(before));
        }
        before = key;
        have = true;
    }
    for (size_t i = 1; i < list.size(); i++) {
        uint64_t previous = list[i - 1].key, next = list[i].key;
        int32_t distance = int32_t(uint32_t(next) - uint32_t(previous));
        if (step && uint32_t(next >> 32) == uint32_t(previous >> 32) && distance != step)
            error("finish: frame %u forwarded after frame %u, expected every %d pairs", list[i].count,
                  list[i - 1].count, step);
    }
    if (int(list.size()) < min_forwarded)
        error("finish: %zu frames forwarded, expected at least %d", list.size(), min_forwarded);

    // A status packet with the count of every trigger within 12 us
    int late = 0;
    for (const auto &trigger : state.triggers) {
        if (excused(trigger.time_ps) || trigger.time_ps + 12000000ull > time_ps)
            continue;
        bool seen = false;
        for (const auto &packet : state.link.status_packets)
            if (packet.count == trigger.count && packet.start_ps >= trigger.time_ps &&
                packet.start_ps <= trigger.time_ps + 12000000ull)
                seen = true;
        if (!seen && late++ < 3)
            error("finish: no status packet with trigger count %u within 12 us of its trigger at %.3f us",
                  trigger.count, double(trigger.time_ps) / 1e6);
    }
    if (late > 3)
        error("finish: %d triggers in all without their status packet", late);

    int aborted = 0;
    for (const auto &frame : state.link.closed)
        aborted += frame.forwarded ? 0 : 1;
    std::printf("scenario %s: %zu triggers, %d pairs sent whole, %zu frames forwarded (counts%s), %d closed "
                "without end of frame, %zu abort packets, %zu status packets, %d packets in all\n",
                scenario, state.triggers.size(), state.ledger.pairs_whole(), list.size(), counts.c_str(), aborted,
                state.link.abort_counts.size(), state.link.status_packets.size(), state.link.packets);
    std::printf("compared %d words in %zu forwarded frames, %d frames with mismatches\n",
                state.link.words_compared, list.size(), state.link.frames_mismatching);
    print_rates();
    if (state.link.finish_hook)
        state.link.finish_hook(error_count());
    return error_count();
}

// ---------------------------------------------------------------------------
// Simulation loop
// ---------------------------------------------------------------------------

int main(int argc, char **argv)
{
    std::setvbuf(stdout, nullptr, _IOLBF, 0);
    auto context = std::make_unique<VerilatedContext>();
    // The device models report each violation with $error, which the
    // scenario judges, so those messages must not stop the run. Every other
    // $error still fails it below.
    context->errorLimit(1 << 30);
    context->commandArgs(argc, argv);
    context->fatalOnError(false);
    auto top_level = std::make_unique<Vtb_top>(context.get());

    auto wall = std::chrono::steady_clock::now();
    while (!context->gotFinish()) {
        top_level->eval();
        if (!top_level->eventsPending())
            break;
        context->time(top_level->nextTimeSlot());
    }
    top_level->final();
    if (readback) {
        if (std::fclose(readback) != 0)
            error("readback: the file could not be closed");
        std::printf("readback: %lld words of block read data written\n", readback_words);
    }
#if VM_COVERAGE
    // Written to +verilator+coverage+file+<name>, coverage.dat by default
    context->coveragep()->write();
#endif
    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall).count();
    std::printf("simulated %.3f us in %.1f s\n", double(context->time()) / 1e6, seconds);
    if (!context->gotFinish()) {
        std::printf("FAIL: the simulation stopped with no event pending\n");
        return 1;
    }
    int stray = int(context->errorCount()) - model_messages;
    if (stray > 0) {
        std::printf("FAIL: %d $error messages of the design or testbench outside the model checks\n", stray);
        return 1;
    }
    std::fflush(stdout);
    return error_count() ? 1 : 0;
}
