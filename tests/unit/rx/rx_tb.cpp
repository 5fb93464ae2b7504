// ===========================================================================
// rx_tb.cpp : transmit capture, ARP reply and packet comparison
// ===========================================================================

#include <cstdint>
#include <cstdio>
#include <deque>
#include <vector>

#include "Vrx_tb__Dpi.h"
#include "arp.hpp"

namespace {

constexpr int      DUT       = 0;
constexpr int      REFERENCE = 1;
constexpr uint64_t BYTE_PS   = 8000;
constexpr uint64_t REPLY_PS  = 84 * BYTE_PS;

struct Frame {
    std::vector<uint8_t> bytes;
    uint64_t start = 0;
    bool strict = false;
};

Frame current[2];
std::deque<Frame> pending[2];
std::deque<top::ArpHost> expected_replies;
top::ArpHost own;
bool strict_timing = false;

int failures = 0;
int replies = 0;
int compared = 0;
int delayed = 0;
uint64_t longest_delay = 0;

void fail(uint64_t time, const char *text)
{
    failures++;
    if (failures <= 40)
        std::printf("ERROR %llu ps: %s\n", (unsigned long long)time, text);
}

// ---------------------------------------------------------------------------
// Pairing of the unit's packets with the reference
// ---------------------------------------------------------------------------

void check_reply(const Frame &frame)
{
    char line[200];

    replies++;
    if (expected_replies.empty()) {
        std::snprintf(line, sizeof line, "ARP reply %d sent without a request to answer", replies);
        fail(frame.start, line);
        return;
    }
    top::ArpHost requester = expected_replies.front();
    expected_replies.pop_front();
    for (const auto &problem : top::arp_reply_problems(frame.bytes, own, requester)) {
        std::snprintf(line, sizeof line, "reply %d to %012llx: %s", replies, (unsigned long long)requester.mac,
                      problem.c_str());
        fail(frame.start, line);
    }
}

void pair_frames()
{
    char line[200];

    while (!pending[DUT].empty() && !pending[REFERENCE].empty()) {
        Frame unit = pending[DUT].front();
        Frame reference = pending[REFERENCE].front();
        pending[DUT].pop_front();
        pending[REFERENCE].pop_front();
        compared++;

        if (unit.bytes != reference.bytes) {
            size_t at = 0;
            while (at < unit.bytes.size() && at < reference.bytes.size() && unit.bytes[at] == reference.bytes[at])
                at++;
            std::snprintf(line, sizeof line,
                          "packet %d differs from the reference at byte %zu (%zu and %zu bytes)", compared, at,
                          unit.bytes.size(), reference.bytes.size());
            fail(unit.start, line);
        }
        if (unit.start < reference.start) {
            std::snprintf(line, sizeof line, "packet %d starts %llu ps before the reference", compared,
                          (unsigned long long)(reference.start - unit.start));
            fail(unit.start, line);
            continue;
        }
        uint64_t delay = unit.start - reference.start;
        if (delay > longest_delay)
            longest_delay = delay;
        if (delay > 0)
            delayed++;
        if (delay > REPLY_PS) {
            std::snprintf(line, sizeof line, "packet %d delayed by %llu byte times, more than one reply (84)",
                          compared, (unsigned long long)(delay / BYTE_PS));
            fail(unit.start, line);
        }
        if (unit.strict && delay != 0) {
            std::snprintf(line, sizeof line, "packet %d delayed by %llu byte times while no reply was due",
                          compared, (unsigned long long)(delay / BYTE_PS));
            fail(unit.start, line);
        }
    }
}

}  // namespace

// ---------------------------------------------------------------------------
// Calls from the testbench
// ---------------------------------------------------------------------------

void wire_byte(int port, unsigned char value, long long time)
{
    Frame &frame = current[port];
    if (frame.bytes.empty()) {
        frame.start = uint64_t(time);
        frame.strict = strict_timing;
    }
    frame.bytes.push_back(value);
}

void wire_end(int port)
{
    Frame frame;
    std::swap(frame, current[port]);
    if (frame.bytes.empty())
        return;

    if (port == DUT && top::arp_frame(frame.bytes)) {
        if (top::arp_reply(frame.bytes))
            check_reply(frame);
        else
            fail(frame.start, "ARP frame on the wire that is not a reply");
        return;
    }
    if (port == REFERENCE && top::arp_frame(frame.bytes))
        fail(frame.start, "ARP frame from the reference unit, which receives nothing");
    pending[port].push_back(frame);
    pair_frames();
}

void set_own(long long mac, int ip)
{
    own.mac = uint64_t(mac);
    own.ip = uint32_t(ip);
}

void expect_reply(long long mac, int ip) { expected_replies.push_back({uint64_t(mac), uint32_t(ip)}); }

void set_strict(int on) { strict_timing = on != 0; }

int replies_seen() { return replies; }

int packets_delayed() { return delayed; }

int wire_failures() { return failures; }

// Leftovers at the end, and the summary
int wire_close()
{
    char line[200];

    for (int port : {DUT, REFERENCE})
        if (!pending[port].empty()) {
            std::snprintf(line, sizeof line, "%zu packets of the %s without a partner", pending[port].size(),
                          port == DUT ? "unit" : "reference");
            fail(0, line);
        }
    if (!expected_replies.empty()) {
        std::snprintf(line, sizeof line, "%zu ARP replies never sent", expected_replies.size());
        fail(0, line);
    }
    std::printf("wire: %d packets compared with the reference, %d delayed, longest delay %llu byte times, "
                "%d ARP replies\n",
                compared, delayed, (unsigned long long)(longest_delay / BYTE_PS), replies);
    return failures;
}
