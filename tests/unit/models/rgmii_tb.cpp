// ===========================================================================
// rgmii_tb.cpp : frame capture, FCS and ARP checks of the RGMII bench
// ===========================================================================

#include <cstdio>
#include <vector>

#include "Vrgmii_tb__Dpi.h"
#include "arp.hpp"

namespace {

std::vector<uint8_t> current;
std::vector<std::vector<uint8_t>> frames;

}  // namespace

// ---------------------------------------------------------------------------
// Capture
// ---------------------------------------------------------------------------

void capture_byte(unsigned char value) { current.push_back(value); }

int capture_end()
{
    frames.push_back(current);
    current.clear();
    return int(frames.size()) - 1;
}

// ---------------------------------------------------------------------------
// Checks
// ---------------------------------------------------------------------------

int frame_fcs_ok(int index) { return top::arp_fcs_ok(frames.at(size_t(index))) ? 1 : 0; }

int frame_is_arp(int index) { return top::arp_frame(frames.at(size_t(index))) ? 1 : 0; }

int find_reply(int from) { return top::find_arp_reply(frames, size_t(from)); }

int reply_problems(int index, unsigned long long own_mac, unsigned int own_ip, unsigned long long requester_mac,
                   unsigned int requester_ip)
{
    top::ArpHost own{own_mac, own_ip};
    top::ArpHost requester{requester_mac, requester_ip};
    auto problems = top::arp_reply_problems(frames.at(size_t(index)), own, requester);
    for (const auto &problem : problems)
        std::printf("  frame %d: %s\n", index, problem.c_str());
    return int(problems.size());
}

unsigned int crc_check_value()
{
    const char *text = "123456789";
    return top::arp_crc32(reinterpret_cast<const uint8_t *>(text), 9);
}
