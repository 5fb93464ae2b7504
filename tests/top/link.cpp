// ===========================================================================
// link.cpp : Ethernet packet checker, scoreboard and UDP copy
// ===========================================================================

#include <arpa/inet.h>
#include <netinet/in.h>
#include <sys/socket.h>

#include <cerrno>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <set>
#include <string>
#include <utility>

#include "arp.hpp"
#include "harness.hpp"
#include "verilated.h"

namespace top {

namespace {

uint32_t crc32(const uint8_t *data, size_t length)
{
    static uint32_t table[256];
    static bool ready = false;
    if (!ready) {
        for (uint32_t i = 0; i < 256; i++) {
            uint32_t value = i;
            for (int bit = 0; bit < 8; bit++)
                value = (value & 1) ? (value >> 1) ^ 0xEDB88320u : value >> 1;
            table[i] = value;
        }
        ready = true;
    }
    uint32_t crc = 0xFFFFFFFFu;
    for (size_t i = 0; i < length; i++)
        crc = table[(crc ^ data[i]) & 0xFF] ^ (crc >> 8);
    return ~crc;
}

uint32_t big(const uint8_t *data, int bytes)
{
    uint32_t value = 0;
    for (int i = 0; i < bytes; i++)
        value = (value << 8) | data[i];
    return value;
}

uint64_t big48(const uint8_t *data)
{
    return (uint64_t(big(data, 2)) << 32) | big(data + 2, 4);
}

const char *kind_name(PacketKind kind)
{
    return kind == kData ? "data" : kind == kAbort ? "abort" : "status";
}

// ---------------------------------------------------------------------------
// Capture file of +pcap=<path>
// ---------------------------------------------------------------------------

// libpcap file with nanosecond timestamps (magic 0xa1b23c4d) and
// LINKTYPE_ETHERNET. Each record is one frame from the destination MAC to
// the FCS, which is kept so that a reader can discard a frame cut by a
// transmit reset as a host NIC would.
class PcapFile {
public:
    void write(const std::vector<uint8_t> &bytes, uint64_t start_ps)
    {
        if (!opened_)
            open();
        if (!file_)
            return;
        size_t skip = 0;
        while (skip < bytes.size() && skip < 7 && bytes[skip] == 0x55)
            skip++;
        if (skip < bytes.size() && bytes[skip] == 0xD5)
            skip++;
        else
            skip = 0;
        uint32_t length = uint32_t(bytes.size() - skip);
        uint64_t nanoseconds = start_ps / 1000;
        put32(uint32_t(nanoseconds / 1000000000ull));
        put32(uint32_t(nanoseconds % 1000000000ull));
        put32(length);
        put32(length);
        std::fwrite(bytes.data() + skip, 1, length, file_);
        records_++;
    }

    // A run that sends no frame still leaves a file with its header
    void flush()
    {
        if (!opened_)
            open();
        if (!file_)
            return;
        if (std::fflush(file_) != 0 || std::ferror(file_))
            error("pcap: writing %s failed", path_.c_str());
        else
            note("pcap: %d frames written to %s", records_, path_.c_str());
    }

private:
    void open()
    {
        opened_ = true;
        const char *match = Verilated::threadContextp()->commandArgsPlusMatch("pcap=");
        std::string argument = match ? match : "";
        if (argument.rfind("+pcap=", 0) != 0)
            return;
        path_ = argument.substr(6);
        file_ = std::fopen(path_.c_str(), "wb");
        if (!file_) {
            error("pcap: cannot write %s", path_.c_str());
            return;
        }
        put32(0xA1B23C4Du);
        put32(0x00040002u);
        put32(0);
        put32(0);
        put32(65535);
        put32(1);
    }

    void put32(uint32_t value)
    {
        uint8_t bytes[4] = {uint8_t(value), uint8_t(value >> 8), uint8_t(value >> 16), uint8_t(value >> 24)};
        std::fwrite(bytes, 1, 4, file_);
    }

    bool opened_ = false;
    std::FILE *file_ = nullptr;
    std::string path_;
    int records_ = 0;
};

PcapFile pcap_file;

// ---------------------------------------------------------------------------
// UDP copy of the output stream
// ---------------------------------------------------------------------------

class Forwarder {
public:
    void datagram(const Packet &packet, const uint8_t *payload, size_t size)
    {
        if (!opened_)
            open();
        if (socket_ < 0)
            return;
        long index = next_++;
        if (drops_.count(index)) {
            dropped_++;
            std::printf("link: dropped datagram %ld (%s, %u, %d, %d) at %.3f us\n", index, kind_name(packet.kind),
                        packet.count, packet.row, packet.segment, now_us());
            return;
        }
        ssize_t sent = ::sendto(socket_, payload, size, 0, reinterpret_cast<const sockaddr *>(&to_), sizeof to_);
        if (sent != ssize_t(size)) {
            error("link: datagram %ld not sent to 127.0.0.1:%d: %s", index, port_, std::strerror(errno));
            return;
        }
        sent_++;
    }

    void report()
    {
        if (!opened_)
            open();
        if (socket_ < 0)
            return;
        std::printf("link: %ld datagrams sent to 127.0.0.1:%d, %ld dropped\n", sent_, port_, dropped_);
        for (long index : drops_)
            if (index >= next_)
                error("link: datagram %ld of +link_udp_drop never came, %ld datagrams in all", index, next_);
    }

private:
    void open()
    {
        opened_ = true;
        std::string text = plusarg("link_udp");
        unsigned long long number = 0;
        if (text.empty())
            return;
        if (!decimal(text, number) || number > 65535) {
            error("link: +link_udp=%s is not a port number", text.c_str());
            return;
        }
        if (number == 0)
            return;
        port_ = int(number);

        std::string list = plusarg("link_udp_drop");
        size_t start = 0;
        while (!list.empty() && start <= list.size()) {
            size_t comma = list.find(',', start);
            std::string entry = list.substr(start, comma == std::string::npos ? std::string::npos : comma - start);
            if (!decimal(entry, number)) {
                error("link: +link_udp_drop entry '%s' is not a datagram index", entry.c_str());
                return;
            }
            drops_.insert(long(number));
            if (comma == std::string::npos)
                break;
            start = comma + 1;
        }

        socket_ = ::socket(AF_INET, SOCK_DGRAM, 0);
        if (socket_ < 0) {
            error("link: no UDP socket: %s", std::strerror(errno));
            return;
        }
        int buffer = 4 << 20;
        ::setsockopt(socket_, SOL_SOCKET, SO_SNDBUF, &buffer, sizeof buffer);
        to_.sin_family = AF_INET;
        to_.sin_port = htons(uint16_t(port_));
        to_.sin_addr.s_addr = htonl(INADDR_LOOPBACK);
    }

    bool opened_ = false;
    int socket_ = -1;
    int port_ = 0;
    sockaddr_in to_{};
    std::set<long> drops_;
    long next_ = 0;
    long sent_ = 0;
    long dropped_ = 0;
};

Forwarder forwarder;

}  // namespace

// ---------------------------------------------------------------------------
// Plusargs
// ---------------------------------------------------------------------------

std::string plusarg(const std::string &name)
{
    const char *match = Verilated::threadContextp()->commandArgsPlusMatch((name + "=").c_str());
    std::string argument = match ? match : "";
    std::string prefix = "+" + name + "=";
    return argument.rfind(prefix, 0) == 0 ? argument.substr(prefix.size()) : "";
}

bool decimal(const std::string &text, unsigned long long &value)
{
    if (text.empty() || text.size() > 18 || text.find_first_not_of("0123456789") != std::string::npos)
        return false;
    value = std::strtoull(text.c_str(), nullptr, 10);
    return true;
}

// ---------------------------------------------------------------------------
// Setup and domain events
// ---------------------------------------------------------------------------

void Link::configure(int width, int height, int coarse_disp, PairSource *source, Ledger *ledger)
{
    width_ = width;
    height_ = height;
    coarse_disp_ = coarse_disp;
    source_ = source;
    ledger_ = ledger;
    frame_ = hussar::Plane<uint16_t>(width, height);
}

void Link::tx_reset(uint64_t time_ps)
{
    after_tx_reset_ = true;
    cut_until_ps_ = time_ps + 20000000ull;
}

void Link::expect_cut(uint64_t until_ps) { cut_until_ps_ = until_ps; }

void Link::byte(uint8_t value) { bytes_.push_back(value); }

// ---------------------------------------------------------------------------
// Changes while frames flow
// ---------------------------------------------------------------------------

void Link::change_window(uint64_t from_ps, uint64_t to_ps)
{
    window_open_ = true;
    window_from_ps_ = from_ps;
    window_to_ps_ = to_ps;
}

void Link::set_config(const LinkConfig &value)
{
    if (!window_open_) {
        config_changes_.clear();
    } else {
        if (config_changes_.empty())
            config_changes_.push_back({0, 0, config});
        config_changes_.push_back({window_from_ps_, window_to_ps_, value});
    }
    window_open_ = false;
    config = value;
}

void Link::set_thresholds(const Thresholds &value)
{
    if (!window_open_) {
        threshold_changes_.clear();
    } else {
        if (threshold_changes_.empty())
            threshold_changes_.push_back({0, 0, thresholds});
        threshold_changes_.push_back({window_from_ps_, window_to_ps_, value});
    }
    window_open_ = false;
    thresholds = value;
}

void Link::core_start(uint32_t count, uint64_t time_ps) { core_starts_.push_back({time_ps, count}); }

// The value in force at the time first, then those of the changes whose
// window holds it
template <typename T>
std::vector<T> Link::candidates(const std::vector<Change<T>> &changes, uint64_t time_ps, uint64_t margin_ps) const
{
    std::vector<T> list;
    size_t definite = 0;
    for (size_t i = 1; i < changes.size(); i++)
        if (changes[i].to_ps + margin_ps <= time_ps)
            definite = i;
    list.push_back(changes[definite].value);
    for (size_t i = 1; i < changes.size(); i++)
        if (i != definite && changes[i].from_ps <= time_ps && time_ps < changes[i].to_ps + margin_ps)
            list.push_back(changes[i].value);
    return list;
}

bool Link::addresses_match(const uint8_t *frame, const LinkConfig &expected) const
{
    const uint8_t *ip = frame + 14;
    const uint8_t *udp = ip + 20;
    return big48(frame) == expected.dest_mac && big48(frame + 6) == expected.source_mac &&
           big(ip + 12, 4) == expected.source_ip && big(ip + 16, 4) == expected.dest_ip &&
           big(udp, 2) == expected.source_port && big(udp + 2, 2) == expected.dest_port;
}

// ---------------------------------------------------------------------------
// One frame off the wire
// ---------------------------------------------------------------------------

void Link::end(uint64_t start_ps, int gap)
{
    std::vector<uint8_t> bytes;
    bytes.swap(bytes_);
    set_time(start_ps);
    pcap_file.write(bytes, start_ps);
    wire.push_back({start_ps, int(bytes.size()) + 12});
    if (perturb == "fcs" && wire.size() == 1 && bytes.size() > 30)
        bytes[30] ^= 0x10;
    if (perturb == "checksum" && wire.size() == 1 && bytes.size() > 72) {
        bytes[8 + 25] ^= 0x01;
        uint32_t crc = crc32(bytes.data() + 8, bytes.size() - 12);
        for (int i = 0; i < 4; i++)
            bytes[bytes.size() - 4 + size_t(i)] = uint8_t(crc >> (8 * i));
    }
    if (gap >= 0 && gap < 12)
        error("link: %d idle cycles before the packet, at least 12 are required", gap);
    if (arp_frame(bytes)) {
        arp(bytes, start_ps);
        return;
    }
    Packet packet;
    if (!parse(bytes, start_ps, packet))
        return;
    size_t total = size_t(big(bytes.data() + 8 + 16, 2));
    forwarder.datagram(packet, bytes.data() + 8 + 14 + 28, total - 28);
    packets++;
    if (packet.kind == kStatus)
        status_packets.push_back(packet);
    order(packet);
}

bool Link::parse(const std::vector<uint8_t> &bytes, uint64_t start_ps, Packet &packet)
{
    packet.start_ps = start_ps;
    size_t size = bytes.size();
    if (size < 8 + 64) {
        if (start_ps < cut_until_ps_) {
            note("link: frame of %zu bytes cut by the transmit reset, discarded", size);
            return false;
        }
        error("link: frame of %zu bytes on the wire, shorter than preamble and 64 bytes", size);
        return false;
    }
    for (int i = 0; i < 7; i++)
        if (bytes[size_t(i)] != 0x55) {
            error("link: preamble byte %d is 0x%02x", i, bytes[size_t(i)]);
            return false;
        }
    if (bytes[7] != 0xD5) {
        error("link: start frame delimiter is 0x%02x", bytes[7]);
        return false;
    }
    const uint8_t *frame = bytes.data() + 8;
    size_t length = size - 8;
    uint32_t fcs = uint32_t(frame[length - 4]) | uint32_t(frame[length - 3]) << 8 |
                   uint32_t(frame[length - 2]) << 16 | uint32_t(frame[length - 1]) << 24;
    if (crc32(frame, length - 4) != fcs) {
        if (start_ps < cut_until_ps_) {
            note("link: frame of %zu bytes with a bad FCS after the transmit reset, discarded", length);
            return false;
        }
        error("link: FCS 0x%08x, expected 0x%08x (frame of %zu bytes)", fcs, crc32(frame, length - 4), length);
        return false;
    }

    // Ethernet and IPv4, against the addresses of the time or of a write
    // still in flight then
    LinkConfig expected = config;
    if (!config_changes_.empty()) {
        auto list = candidates(config_changes_, start_ps, 1000000ull);
        expected = list.front();
        for (const auto &entry : list)
            if (addresses_match(frame, entry)) {
                expected = entry;
                break;
            }
    }
    int failures = error_count();
    if (big48(frame) != expected.dest_mac)
        error("link: destination MAC %012llx", (unsigned long long)big48(frame));
    if (big48(frame + 6) != expected.source_mac)
        error("link: source MAC %012llx", (unsigned long long)big48(frame + 6));
    if (big(frame + 12, 2) != 0x0800)
        error("link: EtherType 0x%04x", big(frame + 12, 2));
    const uint8_t *ip = frame + 14;
    uint32_t total = big(ip + 2, 2);
    if (ip[0] != 0x45 || ip[1] != 0 || big(ip + 6, 2) != 0x4000 || ip[8] != 64 || ip[9] != 17)
        error("link: IPv4 fixed fields %02x %02x %04x ttl %d protocol %d", ip[0], ip[1], big(ip + 6, 2), ip[8],
              ip[9]);
    uint32_t sum = 0;
    for (int i = 0; i < 20; i += 2)
        sum += big(ip + i, 2);
    while (sum >> 16)
        sum = (sum & 0xFFFF) + (sum >> 16);
    if (sum != 0xFFFF)
        error("link: IPv4 header checksum 0x%04x does not sum to 0xffff (sum 0x%04x)", big(ip + 10, 2), sum);
    if (big(ip + 12, 4) != expected.source_ip || big(ip + 16, 4) != expected.dest_ip)
        error("link: IPv4 addresses %08x to %08x", big(ip + 12, 4), big(ip + 16, 4));
    packet.id = uint16_t(big(ip + 4, 2));
    if (perturb == "id" && packets == 1)
        packet.id++;

    // UDP and padding
    const uint8_t *udp = ip + 20;
    if (big(udp, 2) != expected.source_port || big(udp + 2, 2) != expected.dest_port)
        error("link: UDP ports %u to %u", big(udp, 2), big(udp + 2, 2));
    if (big(udp + 4, 2) != total - 20)
        error("link: UDP length %u with IPv4 total length %u", big(udp + 4, 2), total);
    if (big(udp + 6, 2) != 0)
        error("link: UDP checksum 0x%04x, expected zero", big(udp + 6, 2));
    size_t content = 14 + size_t(total);
    size_t padded = content < 60 ? 60 : content;
    if (length - 4 != padded) {
        error("link: frame of %zu bytes before the FCS, IPv4 total length %u gives %zu", length - 4, total, padded);
        return false;
    }
    for (size_t i = content; i < padded; i++)
        if (frame[i] != 0)
            error("link: padding byte %zu is 0x%02x", i, frame[i]);
    if (total < 44) {
        error("link: IPv4 total length %u leaves no packet header", total);
        return false;
    }

    // Packet header
    const uint8_t *header = udp + 8;
    const uint8_t *payload = header + 16;
    size_t payload_bytes = total - 44;
    packet.flags = header[3];
    packet.count = big(header + 4, 4);
    packet.row = int(big(header + 8, 2));
    packet.segment = header[10];
    uint32_t first = big(header + 12, 2), pixels = big(header + 14, 2);
    if (big(header, 2) != 0x4853 || header[2] != 2 || header[11] != 0 || (packet.flags & 0xF8))
        error("link: packet header magic %04x version %d reserved %d flags 0x%02x", big(header, 2), header[2],
              header[11], packet.flags);
    bool abort = packet.flags & 2, status = packet.flags & 4, end_of_frame = packet.flags & 1;
    if (abort && status)
        error("link: packet flags 0x%02x set both abort and status", packet.flags);
    packet.kind = status ? kStatus : abort ? kAbort : kData;
    if (packet.kind == kData) {
        int half = width_ / 2;
        if (payload_bytes != size_t(2 * half) || pixels != uint32_t(half) ||
            first != uint32_t(packet.segment * half) || packet.segment > 1 || packet.row >= height_)
            error("link: data packet row %d segment %d, first column %u, %u pixels, %zu payload bytes",
                  packet.row, packet.segment, first, pixels, payload_bytes);
        bool last = packet.row == height_ - 1 && packet.segment == 1;
        if (end_of_frame != last)
            error("link: end-of-frame flag %d in row %d segment %d", end_of_frame, packet.row, packet.segment);
        for (size_t i = 0; i + 1 < payload_bytes; i += 2)
            packet.words.push_back(uint16_t(big(payload + i, 2)));
    } else {
        if (end_of_frame || packet.row != 0 || packet.segment != 0 || first != 0 || pixels != 0)
            error("link: %s packet with end of frame %d, row %d, segment %d, first column %u, %u pixels",
                  kind_name(packet.kind), end_of_frame, packet.row, packet.segment, first, pixels);
        size_t expected = packet.kind == kStatus ? 40 : 0;
        if (payload_bytes != expected)
            error("link: %s packet with %zu payload bytes, expected %zu", kind_name(packet.kind), payload_bytes,
                  expected);
        if (packet.kind == kStatus && payload_bytes == 40) {
            StatusFields &fields = packet.status;
            fields.flags = uint16_t(big(payload, 2));
            fields.link = uint16_t(big(payload + 2, 2));
            for (int side = 0; side < 2; side++) {
                fields.losses[side] = big(payload + 4 + 4 * side, 4);
                fields.drops[side] = big(payload + 12 + 4 * side, 4);
                fields.untagged[side] = big(payload + 20 + 4 * side, 4);
            }
            fields.pairs_passed = big(payload + 28, 4);
            fields.forwarded = big(payload + 32, 4);
            fields.aborted = uint16_t(big(payload + 36, 2));
            fields.broken = uint16_t(big(payload + 38, 2));
            if (fields.link & 0xFFFC)
                error("link: status packet link flags 0x%04x", fields.link);
        }
    }

    // Identification and the first packet after a transmit reset
    bool restart = packet.kind == kStatus && (packet.status.link & 1);
    if (after_tx_reset_) {
        if (!restart || packet.id != 0)
            error("link: first packet after the transmit reset is a %s packet with identification %u and "
                  "restart flag %d",
                  kind_name(packet.kind), packet.id, restart);
        after_tx_reset_ = false;
    } else {
        if (packet.id != next_id_)
            error("link: identification %u, expected %u", packet.id, next_id_);
        if (restart)
            error("link: restart flag in a status packet that is not the first after a transmit reset");
    }
    next_id_ = uint16_t(packet.id + 1);
    return error_count() == failures || packet.kind != kData;
}

// An ARP reply is checked field by field against the own addresses and the
// requester named by its target IP. It carries no IPv4 identification, so
// the packet sequence goes on around it.
void Link::arp(std::vector<uint8_t> &bytes, uint64_t start_ps)
{
    if (start_ps < cut_until_ps_ && !arp_fcs_ok(bytes)) {
        note("link: ARP frame of %zu bytes cut by the transmit reset, discarded", bytes.size());
        return;
    }
    if (!arp_reply(bytes)) {
        error("link: ARP frame of %zu bytes that is not a reply", bytes.size());
        return;
    }
    if (perturb == "arp" && arp_replies.empty() && bytes.size() == 72) {
        bytes[8 + 31] ^= 0x01;
        uint32_t crc = crc32(bytes.data() + 8, bytes.size() - 12);
        for (int i = 0; i < 4; i++)
            bytes[bytes.size() - 4 + size_t(i)] = uint8_t(crc >> (8 * i));
    }
    ArpReply reply;
    reply.start_ps = start_ps;
    size_t start = arp_frame_offset(bytes);
    if (bytes.size() >= start + 42) {
        reply.target_mac = arp_field(bytes, start + 32, 6);
        reply.target_ip = uint32_t(arp_field(bytes, start + 38, 4));
    }
    if (after_tx_reset_)
        error("link: ARP reply to %08x is the first packet after the transmit reset", reply.target_ip);
    auto requester = arp_requesters.find(reply.target_ip);
    if (requester == arp_requesters.end()) {
        error("link: ARP reply to %08x, which sent no request", reply.target_ip);
        reply.problems++;
    } else {
        ArpHost own{config.source_mac, config.source_ip};
        ArpHost asked{requester->second, requester->first};
        for (const auto &problem : arp_reply_problems(bytes, own, asked)) {
            error("link: %s (reply to %08x)", problem.c_str(), reply.target_ip);
            reply.problems++;
        }
    }
    note("link: ARP reply to %08x", reply.target_ip);
    arp_replies.push_back(reply);
}

// ---------------------------------------------------------------------------
// Frame rules on the wire
// ---------------------------------------------------------------------------

void Link::order(const Packet &packet)
{
    if (packet.kind == kStatus) {
        if ((packet.status.link & 1) && open_)
            close_open(packet.start_ps, "closed by the restart status packet");
        return;
    }

    if (packet.kind == kAbort) {
        abort_counts.push_back(packet.count);
        if (open_ && packet.count != open_count_) {
            error("link: abort packet names frame %u while frame %u is open", packet.count, open_count_);
            return;
        }
        if (open_) {
            close_open(packet.start_ps, "aborted");
            return;
        }
        if (closed_keys_.count(key_of(packet.count, packet.start_ps)))
            error("link: abort packet names frame %u, which was closed before", packet.count);
        else
            note("link: abort packet for frame %u, which sent no data packet", packet.count);
        return;
    }

    data_packets++;
    if (perturb == "row" && data_packets == 10)
        return;
    data_starts.push_back({packet.start_ps, packet.count, packet.row, packet.segment});
    if (open_ && packet.count != open_count_) {
        error("link: data packet of frame %u row %d while frame %u is open at row %d, no abort between",
              packet.count, packet.row, open_count_, next_row_);
        close_open(packet.start_ps, "interrupted");
    }
    if (!open_) {
        if (packet.row != 0 || packet.segment != 0) {
            error("link: frame %u starts at row %d segment %d", packet.count, packet.row, packet.segment);
            return;
        }
        if (closed_keys_.count(key_of(packet.count, packet.start_ps)))
            error("link: frame %u sent again after it was closed", packet.count);
        open_ = true;
        open_count_ = packet.count;
        next_row_ = 0;
        next_segment_ = 0;
        std::fill(frame_.data.begin(), frame_.data.end(), uint16_t(0xFFFF));
    }
    if (packet.row != next_row_ || packet.segment != next_segment_) {
        error("link: frame %u sent row %d segment %d, expected row %d segment %d", packet.count, packet.row,
              packet.segment, next_row_, next_segment_);
        close_open(packet.start_ps, "out of order");
        return;
    }
    int half = width_ / 2;
    for (int i = 0; i < half && i < int(packet.words.size()); i++)
        frame_.at(packet.segment * half + i, packet.row) = packet.words[size_t(i)];
    next_segment_ ^= 1;
    if (next_segment_ == 0)
        next_row_++;
    if (packet.flags & 1) {
        open_ = false;
        closed_keys_.insert(key_of(packet.count, packet.start_ps));
        compare(packet.count, packet.start_ps);
    }
}

void Link::close_open(uint64_t time_ps, const char *how)
{
    note("link: frame %u %s after %d rows", open_count_, how, next_row_);
    ClosedFrame frame;
    frame.count = open_count_;
    frame.end_ps = time_ps;
    closed.push_back(frame);
    closed_keys_.insert(key_of(open_count_, time_ps));
    open_ = false;
}

// The sensors' frame that a count on the link stands for, so that a count
// reused after a clk_sys reset or a preset is a new frame
uint64_t Link::key_of(uint32_t count, uint64_t time_ps) const
{
    uint64_t key = count;
    ledger_->find(count, time_ps, key);
    return key;
}

// Every word of a forwarded frame against the model run on the pair that
// the sensors sent for that count
void Link::compare(uint32_t count, uint64_t time_ps)
{
    ClosedFrame frame;
    frame.count = count;
    frame.end_ps = time_ps;
    frame.forwarded = true;

    uint64_t key = 0;
    if (!ledger_->find(count, time_ps, key)) {
        error("link: frame %u forwarded, but no sensor sent a frame with that trigger count", count);
        closed.push_back(frame);
        frames_mismatching++;
        return;
    }
    if (!ledger_->whole(key))
        error("link: frame %u forwarded, but the sensors did not send both eyes whole (%s, %s)", count,
              ledger_->outcome_name(key, 0), ledger_->outcome_name(key, 1));

    // The thresholds that the core sampled at the frame's start, or either
    // value of a write in flight then
    std::vector<Thresholds> choices{thresholds};
    if (!threshold_changes_.empty())
        for (auto start = core_starts_.rbegin(); start != core_starts_.rend(); ++start)
            if (start->second == count && start->first <= time_ps) {
                choices = candidates(threshold_changes_, start->first, 0);
                break;
            }

    const Pair &pair = source_->pair(key);
    hussar::Result result;
    for (size_t choice = 0; choice < choices.size(); choice++) {
        hussar::Config config;
        config.coarse_disp = coarse_disp_;
        config.lr_threshold = choices[choice].lr;
        config.median_threshold = choices[choice].median;
        hussar::Result attempt = hussar::run(pair.left, pair.right, config);
        if (perturb == "word" && closed.size() == 1)
            attempt.out.at(width_ / 2 + 1, height_ / 2) ^= 1;
        bool equal = attempt.out.data == frame_.data;
        if (choice == 0 || equal)
            result = std::move(attempt);
        if (equal) {
            if (choice > 0)
                note("link: frame %u started in the core while THRESHOLDS changed, equal with LR %d and median %d",
                     count, choices[choice].lr, choices[choice].median);
            break;
        }
    }
    for (int y = 0; y < height_; y++)
        for (int x = 0; x < width_; x++) {
            uint16_t got = frame_.at(x, y), expected = result.out.at(x, y);
            if (got == expected)
                continue;
            if (frame.mismatches < 5)
                error("link: frame %u row %d column %d word 0x%04x, model 0x%04x", count, y, x, got, expected);
            frame.mismatches++;
        }
    words_compared += width_ * height_;
    if (frame.mismatches) {
        frames_mismatching++;
        error("link: frame %u has %d mismatching words of %d", count, frame.mismatches, width_ * height_);
    } else {
        note("link: frame %u forwarded, %d words equal to the model", count, width_ * height_);
    }
    closed.push_back(frame);
}

void Link::finish(uint64_t time_ps)
{
    set_time(time_ps);
    pcap_file.flush();
    forwarder.report();
    if (!bytes_.empty())
        note("link: %zu bytes of a packet still on the wire at the end", bytes_.size());
    if (open_)
        note("link: frame %u still open at the end, at row %d", open_count_, next_row_);
}

}  // namespace top
