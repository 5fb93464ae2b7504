// ===========================================================================
// arp.hpp : ARP reply recognition and field check
// ===========================================================================
#pragma once

#include <cstddef>
#include <cstdint>
#include <cstdio>
#include <string>
#include <vector>

namespace top {

struct ArpHost {
    uint64_t mac = 0;
    uint32_t ip = 0;
};

// ---------------------------------------------------------------------------
// Frame access
// ---------------------------------------------------------------------------

// Table-driven IEEE CRC-32, kept apart from the frame source's bitwise one
inline uint32_t arp_crc32(const uint8_t *data, size_t length)
{
    static uint32_t table[256];
    static bool ready = false;
    if (!ready) {
        for (uint32_t i = 0; i < 256; i++) {
            uint32_t value = i;
            for (int bit = 0; bit < 8; bit++)
                value = (value >> 1) ^ (0xEDB88320u & (0u - (value & 1u)));
            table[i] = value;
        }
        ready = true;
    }
    uint32_t crc = 0xFFFFFFFFu;
    for (size_t i = 0; i < length; i++)
        crc = (crc >> 8) ^ table[(crc ^ data[i]) & 0xFFu];
    return crc ^ 0xFFFFFFFFu;
}

// Offset of the destination MAC: 8 behind a preamble and SFD, else 0
inline size_t arp_frame_offset(const std::vector<uint8_t> &wire)
{
    if (wire.size() < 8)
        return 0;
    for (size_t i = 0; i < 7; i++)
        if (wire[i] != 0x55)
            return 0;
    return wire[7] == 0xD5 ? 8 : 0;
}

inline uint64_t arp_field(const std::vector<uint8_t> &wire, size_t at, int bytes)
{
    uint64_t value = 0;
    for (int i = 0; i < bytes; i++)
        value = (value << 8) | wire[at + size_t(i)];
    return value;
}

// FCS in the last four bytes, least significant byte first
inline bool arp_fcs_ok(const std::vector<uint8_t> &wire)
{
    size_t start = arp_frame_offset(wire);
    if (wire.size() < start + 4)
        return false;
    size_t length = wire.size() - start - 4;
    uint32_t crc = arp_crc32(wire.data() + start, length);
    uint32_t sent = 0;
    for (int i = 0; i < 4; i++)
        sent |= uint32_t(wire[start + length + size_t(i)]) << (8 * i);
    return crc == sent;
}

// ---------------------------------------------------------------------------
// Recognition
// ---------------------------------------------------------------------------

inline bool arp_frame(const std::vector<uint8_t> &wire)
{
    size_t start = arp_frame_offset(wire);
    return wire.size() >= start + 14 && arp_field(wire, start + 12, 2) == 0x0806;
}

inline bool arp_reply(const std::vector<uint8_t> &wire)
{
    size_t start = arp_frame_offset(wire);
    return arp_frame(wire) && wire.size() >= start + 22 && arp_field(wire, start + 20, 2) == 2;
}

// Index of the first ARP reply at or after from, or -1
inline int find_arp_reply(const std::vector<std::vector<uint8_t>> &frames, size_t from = 0)
{
    for (size_t i = from; i < frames.size(); i++)
        if (arp_reply(frames[i]))
            return int(i);
    return -1;
}

// ---------------------------------------------------------------------------
// Field check
// ---------------------------------------------------------------------------

// Every difference from the reply that own should send to requester, one
// line each, empty for a good reply. The padding up to 60 bytes must be
// zero, so that no stale buffer contents leave on the wire.
inline std::vector<std::string> arp_reply_problems(const std::vector<uint8_t> &wire, const ArpHost &own,
                                                   const ArpHost &requester)
{
    std::vector<std::string> problems;
    char line[160];
    auto report = [&](const char *name, uint64_t value, uint64_t expected, int digits) {
        if (value == expected)
            return;
        std::snprintf(line, sizeof line, "ARP reply: %s 0x%0*llx, expected 0x%0*llx", name, digits,
                      (unsigned long long)value, digits, (unsigned long long)expected);
        problems.push_back(line);
    };

    if (wire.size() >= 8 && wire[0] == 0x55 && arp_frame_offset(wire) == 0)
        problems.push_back("ARP reply: preamble or SFD malformed");
    size_t start = arp_frame_offset(wire);
    size_t length = wire.size() - start;
    if (length != 64) {
        std::snprintf(line, sizeof line, "ARP reply: %zu bytes with the FCS, expected 64", length);
        problems.push_back(line);
    }
    if (length < 42 + 4) {
        problems.push_back("ARP reply: too short to hold the ARP fields");
        return problems;
    }
    if (!arp_fcs_ok(wire))
        problems.push_back("ARP reply: FCS does not match");

    report("destination MAC", arp_field(wire, start + 0, 6), requester.mac, 12);
    report("source MAC", arp_field(wire, start + 6, 6), own.mac, 12);
    report("ethertype", arp_field(wire, start + 12, 2), 0x0806, 4);
    report("hardware type", arp_field(wire, start + 14, 2), 1, 4);
    report("protocol type", arp_field(wire, start + 16, 2), 0x0800, 4);
    report("hardware length", arp_field(wire, start + 18, 1), 6, 2);
    report("protocol length", arp_field(wire, start + 19, 1), 4, 2);
    report("operation", arp_field(wire, start + 20, 2), 2, 4);
    report("sender MAC", arp_field(wire, start + 22, 6), own.mac, 12);
    report("sender IP", arp_field(wire, start + 28, 4), own.ip, 8);
    report("target MAC", arp_field(wire, start + 32, 6), requester.mac, 12);
    report("target IP", arp_field(wire, start + 38, 4), requester.ip, 8);
    for (size_t i = start + 42; i + 4 < wire.size() && i < start + 60; i++)
        if (wire[i] != 0) {
            std::snprintf(line, sizeof line, "ARP reply: padding byte %zu is 0x%02x", i - start, wire[i]);
            problems.push_back(line);
            break;
        }
    return problems;
}

}  // namespace top
