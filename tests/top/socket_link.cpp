// ===========================================================================
// socket_link.cpp : link mode socket server and host traffic decoder
// ===========================================================================

#include <arpa/inet.h>
#include <fcntl.h>
#include <netinet/in.h>
#include <netinet/tcp.h>
#include <poll.h>
#include <sys/socket.h>
#include <unistd.h>

#include <algorithm>
#include <cerrno>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <string>
#include <utility>
#include <vector>

#include "Vtb_top__Dpi.h"
#include "harness.hpp"
#include "verilated.h"

namespace top {

namespace {

// ---------------------------------------------------------------------------
// Byte order
// ---------------------------------------------------------------------------

uint32_t little32(const uint8_t *data)
{
    return uint32_t(data[0]) | uint32_t(data[1]) << 8 | uint32_t(data[2]) << 16 | uint32_t(data[3]) << 24;
}

uint64_t little64(const uint8_t *data) { return uint64_t(little32(data)) | uint64_t(little32(data + 4)) << 32; }

// ---------------------------------------------------------------------------
// Registers that the decoder follows
// ---------------------------------------------------------------------------

constexpr uint16_t kSysReset      = 0x000C;
constexpr uint16_t kSysControl    = 0x1004;
constexpr uint16_t kTriggerPeriod = 0x1020;
constexpr uint16_t kLatencyLimit  = 0x1024;
constexpr uint16_t kTriggerEnable = 0x1028;
constexpr uint16_t kTriggerPreset = 0x1030;
constexpr uint16_t kThresholds    = 0x3020;
constexpr uint16_t kTxControl     = 0x4004;
constexpr uint16_t kMacLow        = 0x4020;
constexpr uint16_t kMacHigh       = 0x4024;
constexpr uint16_t kIpAddress     = 0x4028;
constexpr uint16_t kUdpPorts      = 0x402C;
constexpr uint16_t kDestIp        = 0x4030;
constexpr uint16_t kDestMacLow    = 0x4034;
constexpr uint16_t kDestMacHigh   = 0x4038;

// Reset values of the clk_sys fields that a clk_sys reset restores
constexpr uint32_t kResetPeriod  = 2083333;
constexpr uint32_t kResetLatency = 1500000;
constexpr uint32_t kLatencyClamp = 1950000;

// Writes that change nothing the checker compares: every SCRATCH, the
// sticky flags, the counter clears of the core, rx and pixel domains, the
// I2C and MDIO masters and the trace settings
bool harmless(uint16_t address)
{
    int domain = address >> 12;
    uint16_t offset = address & 0x0FFF;
    if (address == 0x0008 || address == 0x0014)
        return true;
    if (domain >= 1 && domain <= 7 && (offset == 0x000 || offset == 0x014))
        return true;
    if (offset == 0x004 && (domain == 3 || domain == 5 || domain == 6 || domain == 7))
        return true;
    if ((address >= 0x10C0 && address <= 0x10E4) || (address >= 0x1100 && address <= 0x1128))
        return true;
    return address >= 0x3100 && address <= 0x3110;
}

// Changes of testbench state that the link scenario holds, taken at its
// next poll. The codes are those of scenarios_link.svh.
enum Action : int {
    kPeriodCheck  = 1,
    kLatency      = 2,
    kTriggerCut   = 3,
    kSdramHold    = 4,
    kSdramRelease = 5,
    kPhaseHold    = 6,
    kPhaseRelease = 7,
    kCountersFree = 8,
};

// ---------------------------------------------------------------------------
// Host traffic of the client
// ---------------------------------------------------------------------------

struct Request {
    uint8_t cmd = 0;
    uint8_t tag = 0;
    std::vector<uint8_t> payload;
    uint64_t sent_ps = 0;
    bool may_be_lost = false;

    bool write() const { return cmd == 0x02 && payload.size() == 6; }
    uint16_t address() const { return uint16_t(payload[0] | payload[1] << 8); }
    uint32_t value() const { return little32(payload.data() + 2); }
};

// Both byte streams decoded as the host port frames them. Every write
// answered ok is passed to the checker as the scenarios pass their own.
class Traffic {
public:
    std::deque<std::pair<int, uint32_t>> actions;

    void start(uint64_t frame_ps, uint32_t period, uint32_t latency, uint64_t gap_ps)
    {
        const LinkConfig &config = output_link().config;
        gap_ps_ = gap_ps;
        frame_ps_ = frame_ps;
        period_ = period;
        latency_ = latency;
        mac_ = config.source_mac;
        ip_ = config.source_ip;
        dest_mac_ = config.dest_mac;
        dest_ip_ = config.dest_ip;
        ports_ = uint32_t(config.dest_port) << 16 | config.source_port;
    }

    void requested(const uint8_t *data, size_t size, uint64_t time_ps)
    {
        // The host port drops a request whose next byte comes later than its
        // gap limit. The time here is when the bytes reach the bridge model,
        // which is when the FPGA takes them unless bytes queue before them.
        if (!partial_.empty() && gap_ps_ && time_ps > partial_ps_ + gap_ps_) {
            set_time(time_ps);
            note("link: request cut after %zu bytes by a gap of %.3f us, dropped as the host port drops it",
                 partial_.size(), double(time_ps - partial_ps_) / 1e6);
            partial_.clear();
        }
        if (size)
            partial_ps_ = time_ps;
        for (size_t i = 0; i < size; i++) {
            if (partial_.empty() && data[i] != 0xA5)
                continue;
            partial_.push_back(data[i]);
            if (partial_.size() < 4 || partial_.size() != 4 + size_t(partial_[3]))
                continue;
            Request request;
            request.cmd = partial_[1];
            request.tag = partial_[2];
            request.payload.assign(partial_.begin() + 4, partial_.end());
            request.sent_ps = time_ps;
            partial_.clear();
            if (request.write())
                sending(request, time_ps);
            pending_.push_back(std::move(request));
        }
    }

    // A block read response carries its count and, with status ok, its
    // words and trailer after the header
    void answered(uint8_t value, uint64_t time_ps)
    {
        if (header_size_ == 0 && value != 0x5A)
            return;
        if (!in_body_) {
            header_[header_size_++] = value;
            bool block = header_size_ >= 2 && header_[1] == 0x03;
            if (header_size_ < (block ? 6 : 5))
                return;
            body_ = !block ? header_[4] : header_[3] == 0 ? 4 * size_t(header_[4] | header_[5] << 8) + 1 : 0;
            in_body_ = true;
        } else {
            body_--;
        }
        if (body_ != 0)
            return;
        header_size_ = 0;
        in_body_ = false;
        response(header_[1], header_[2], header_[3], time_ps);
    }

    // Requests passed on and not yet answered, a request cut short and a
    // response still arriving
    int open_requests() const
    {
        int number = 0;
        for (const auto &request : pending_)
            number += request.may_be_lost ? 0 : 1;
        return number + (partial_.empty() ? 0 : 1) + (header_size_ ? 1 : 0);
    }

private:
    // Before the write reaches the bridge: the trigger period check pauses,
    // and a domain reset may cut a trigger pulse, an SDRAM refresh or a
    // packet from the moment the write lands
    void sending(const Request &request, uint64_t time_ps)
    {
        (void)time_ps;
        uint32_t value = request.value();
        switch (request.address()) {
        case kTriggerPeriod:
        case kTriggerEnable:
            actions.push_back({kPeriodCheck, 0});
            break;
        case kSysReset: {
            uint32_t held = (value & 1) ? 0 : value & 0xFE;
            uint32_t rising = value & 0xFE & ~sent_reset_;
            if (rising & 0x02) {
                actions.push_back({kSdramHold, 0});
                actions.push_back({kTriggerCut, 0});
            }
            if (rising & 0x10)
                tb_tx_cut(~0ull);
            if (sent_reset_ & 0x04 & ~held)
                actions.push_back({kPhaseRelease, 0});
            sent_reset_ = held;
            break;
        }
        default:
            break;
        }
    }

    // Responses come in request order. Requests sent around a usb reset may
    // be lost and are passed over.
    void response(uint8_t cmd, uint8_t tag, uint8_t status, uint64_t time_ps)
    {
        while (!pending_.empty() && pending_.front().may_be_lost &&
               !(pending_.front().cmd == cmd && pending_.front().tag == tag))
            pending_.pop_front();
        if (pending_.empty() || pending_.front().cmd != cmd || pending_.front().tag != tag) {
            set_time(time_ps);
            if (unmatched_++ < 5)
                note("link: response command 0x%02x tag 0x%02x answers no request of the client, ignored", cmd, tag);
            return;
        }
        Request request = std::move(pending_.front());
        pending_.pop_front();
        if (!request.write())
            return;
        set_time(time_ps);
        if (status == 0)
            written(request, time_ps);
        else
            refused(request, status, time_ps);
    }

    // The planted fault leaves out the first call to the checker
    bool skip()
    {
        if (output_link().perturb != "link_write" || skipped_)
            return false;
        skipped_ = true;
        return true;
    }

    void written(const Request &request, uint64_t time_ps)
    {
        uint16_t address = request.address();
        uint32_t value = request.value();
        uint64_t from = request.sent_ps;
        double sent_us = double(from) / 1e6;
        switch (address) {
        case kSysReset:
            reset_written(value, from, time_ps);
            return;
        case kSysControl:
            if (value & 2) {
                note("link: CONTROL.TRIGGER_PRESET answered ok, sent at %.3f us, count preset to %u", sent_us,
                     preset_);
                if (!skip())
                    tb_count_restart(time_ps, preset_);
            }
            return;
        case kTriggerPeriod:
            period_ = value;
            note("link: TRIGGER_PERIOD %u answered ok, sent at %.3f us", value, sent_us);
            actions.push_back({kPeriodCheck, enable_ ? period_ : 0});
            return;
        case kTriggerEnable:
            enable_ = value & 1;
            note("link: TRIGGER_ENABLE %u answered ok, sent at %.3f us", value & 1, sent_us);
            actions.push_back({kPeriodCheck, enable_ ? period_ : 0});
            return;
        case kLatencyLimit:
            latency_ = std::min(value, kLatencyClamp);
            note("link: LATENCY_LIMIT %u answered ok, sent at %.3f us", latency_, sent_us);
            actions.push_back({kLatency, latency_});
            return;
        case kTriggerPreset:
            preset_ = value;
            return;
        case kThresholds:
            lr_ = int(value & 0xF);
            median_ = int(value >> 8 & 0xF);
            note("link: THRESHOLDS LR %d median %d answered ok, sent at %.3f us", lr_, median_, sent_us);
            thresholds(from, time_ps);
            return;
        case kTxControl:
            if (value & 1) {
                note("link: transmit CONTROL.CLEAR_COUNTERS answered ok, the final counter check is left out");
                actions.push_back({kCountersFree, 0});
            }
            return;
        case kMacLow:
            mac_ = (mac_ & 0xFFFF00000000ull) | value;
            break;
        case kMacHigh:
            mac_ = (mac_ & 0xFFFFFFFFull) | uint64_t(value & 0xFFFF) << 32;
            break;
        case kIpAddress:
            ip_ = value;
            break;
        case kUdpPorts:
            ports_ = value;
            break;
        case kDestIp:
            dest_ip_ = value;
            break;
        case kDestMacLow:
            dest_mac_ = (dest_mac_ & 0xFFFF00000000ull) | value;
            break;
        case kDestMacHigh:
            dest_mac_ = (dest_mac_ & 0xFFFFFFFFull) | uint64_t(value & 0xFFFF) << 32;
            break;
        default:
            if (!harmless(address))
                note("link: write of 0x%08x to 0x%04x answered ok, sent at %.3f us, its effect is not modeled", value,
                     address, sent_us);
            return;
        }
        note("link: write of 0x%08x to 0x%04x answered ok, sent at %.3f us, source %012llx %08x port %u, "
             "destination %012llx %08x port %u",
             value, address, sent_us, (unsigned long long)mac_, ip_, ports_ & 0xFFFF, (unsigned long long)dest_mac_,
             dest_ip_, ports_ >> 16);
        addresses(from, time_ps);
    }

    void refused(const Request &request, uint8_t status, uint64_t time_ps)
    {
        uint32_t value = request.value();
        switch (request.address()) {
        case kTriggerPeriod:
        case kTriggerEnable:
            actions.push_back({kPeriodCheck, enable_ ? period_ : 0});
            break;
        case kSysReset:
            if (value & 0x02 & ~reset_)
                actions.push_back({kSdramRelease, 0});
            if (value & 0x10 & ~reset_)
                tb_tx_cut(time_ps + 40000000ull);
            sent_reset_ = reset_;
            break;
        default:
            break;
        }
        (void)status;
    }

    void thresholds(uint64_t from, uint64_t time_ps)
    {
        if (skip())
            return;
        output_link().change_window(from, time_ps);
        tb_thresholds(lr_, median_);
    }

    void addresses(uint64_t from, uint64_t time_ps)
    {
        if (skip())
            return;
        output_link().change_window(from, time_ps);
        tb_link_addresses(mac_, ip_, dest_mac_, dest_ip_, ports_);
    }

    // A usb reset clears SYS_RESET with every usb register, so it releases
    // the domains that it held
    void reset_written(uint32_t value, uint64_t from, uint64_t time_ps)
    {
        uint32_t held = (value & 1) ? 0 : value & 0xFE;
        uint32_t asserted = value & 0xFE & ~reset_;
        uint32_t released = (reset_ | asserted) & ~held;
        note("link: SYS_RESET 0x%02x answered ok, sent at %.3f us, domains held 0x%02x", value, double(from) / 1e6,
             held);
        for (int domain = 1; domain < 8; domain++)
            if (asserted >> domain & 1)
                domain_reset(domain, from, time_ps);
        if (value & 1)
            for (auto &request : pending_)
                request.may_be_lost = true;
        for (int domain = 1; domain < 8; domain++)
            if (released >> domain & 1)
                domain_release(domain, time_ps);
        reset_ = held;
        sent_reset_ = held;
    }

    void domain_reset(int domain, uint64_t from, uint64_t time_ps)
    {
        reset_from_[domain] = from;
        switch (domain) {
        case 1:
            period_ = kResetPeriod;
            latency_ = kResetLatency;
            enable_ = true;
            preset_ = 0;
            if (!skip())
                tb_excuse(from, time_ps + 3 * frame_ps_);
            if (!skip())
                tb_count_restart(time_ps, 0);
            actions.push_back({kPeriodCheck, period_});
            actions.push_back({kLatency, latency_});
            break;
        case 2:
            actions.push_back({kPhaseHold, 0});
            break;
        case 3:
            lr_ = 1;
            median_ = 2;
            thresholds(from, time_ps);
            break;
        case 4: {
            LinkConfig reset;
            mac_ = reset.source_mac;
            ip_ = reset.source_ip;
            dest_mac_ = reset.dest_mac;
            dest_ip_ = reset.dest_ip;
            ports_ = uint32_t(reset.dest_port) << 16 | reset.source_port;
            if (!skip())
                tb_excuse(from, time_ps + 3 * frame_ps_);
            if (!skip())
                tb_tx_reset(time_ps);
            addresses(from, time_ps);
            actions.push_back({kCountersFree, 0});
            break;
        }
        default:
            break;
        }
    }

    // The status packets of the triggers up to three frame times after the
    // release are excused, as after a reset of the scenarios' length
    void domain_release(int domain, uint64_t time_ps)
    {
        if (domain == 1)
            actions.push_back({kSdramRelease, 0});
        if (domain == 1 || domain == 4)
            tb_excuse(reset_from_[domain], time_ps + 3 * frame_ps_);
    }

    std::vector<uint8_t> partial_;
    uint64_t partial_ps_ = 0;
    uint64_t gap_ps_ = 0;
    std::deque<Request> pending_;
    uint8_t header_[6] = {};
    int header_size_ = 0;
    bool in_body_ = false;
    size_t body_ = 0;
    int unmatched_ = 0;
    bool skipped_ = false;

    uint64_t frame_ps_ = 0;
    uint32_t sent_reset_ = 0;
    uint32_t reset_ = 0;
    uint64_t reset_from_[8] = {};
    uint32_t period_ = 0;
    uint32_t latency_ = 0;
    bool enable_ = true;
    uint32_t preset_ = 0;
    int lr_ = 1;
    int median_ = 2;
    uint64_t mac_ = 0;
    uint64_t dest_mac_ = 0;
    uint32_t ip_ = 0;
    uint32_t dest_ip_ = 0;
    uint32_t ports_ = 0;
};

// ---------------------------------------------------------------------------
// Socket server
// ---------------------------------------------------------------------------

constexpr uint8_t kBytesIn  = 0x01;
constexpr uint8_t kWait     = 0x02;
constexpr uint8_t kEnd      = 0x03;
constexpr uint8_t kBytesOut = 0x81;
constexpr uint8_t kWaited   = 0x82;
constexpr uint8_t kEnded    = 0x83;

// One client on 127.0.0.1. Its messages are taken in order, and a wait
// holds back the messages behind it until the simulated time has come.
class Server {
public:
    std::deque<uint8_t> bridge;
    Traffic traffic;

    bool open()
    {
        unsigned long long port = 0;
        std::string text = plusarg("link_port");
        if (!text.empty() && (!decimal(text, port) || port > 65535)) {
            error("link: +link_port=%s is not a port number", text.c_str());
            return false;
        }
        listen_ = ::socket(AF_INET, SOCK_STREAM, 0);
        int on = 1;
        ::setsockopt(listen_, SOL_SOCKET, SO_REUSEADDR, &on, sizeof on);
        sockaddr_in address{};
        address.sin_family = AF_INET;
        address.sin_port = htons(uint16_t(port));
        address.sin_addr.s_addr = htonl(INADDR_LOOPBACK);
        socklen_t size = sizeof address;
        if (listen_ < 0 || ::bind(listen_, reinterpret_cast<sockaddr *>(&address), sizeof address) != 0 ||
            ::listen(listen_, 1) != 0 || ::getsockname(listen_, reinterpret_cast<sockaddr *>(&address), &size) != 0) {
            error("link: cannot listen on 127.0.0.1:%llu: %s", port, std::strerror(errno));
            return false;
        }
        int bound = ntohs(address.sin_port);
        std::printf("link: listening on 127.0.0.1:%d\n", bound);

        // Renamed into place, so that a reader never sees half a line
        std::string path = plusarg("link_port_file");
        if (!path.empty()) {
            std::string temporary = path + ".tmp";
            FILE *file = std::fopen(temporary.c_str(), "w");
            bool written = file && std::fprintf(file, "%d\n", bound) > 0;
            if (file && std::fclose(file) != 0)
                written = false;
            if (!written || std::rename(temporary.c_str(), path.c_str()) != 0) {
                error("link: cannot write the port file %s", path.c_str());
                return false;
            }
        }
        return true;
    }

    bool accept(int seconds)
    {
        pollfd entry{listen_, POLLIN, 0};
        if (::poll(&entry, 1, seconds * 1000) != 1) {
            error("link: no client connected within %d s", seconds);
            return false;
        }
        client_ = ::accept(listen_, nullptr, nullptr);
        ::close(listen_);
        listen_ = -1;
        if (client_ < 0) {
            error("link: accept failed: %s", std::strerror(errno));
            return false;
        }
        int on = 1;
        ::setsockopt(client_, IPPROTO_TCP, TCP_NODELAY, &on, sizeof on);
        ::fcntl(client_, F_SETFL, ::fcntl(client_, F_GETFL) | O_NONBLOCK);
        note("link: client connected");
        return true;
    }

    // 0 while the client runs, 1 once it has sent the end message, 2 when
    // the connection is gone without one
    int poll(uint64_t time_ps)
    {
        if (client_ < 0)
            return ended_ ? 1 : 2;
        receive();
        if (!from_fpga_.empty()) {
            queue(kBytesOut, from_fpga_.data(), from_fpga_.size());
            from_fpga_.clear();
        }
        if (!failed_)
            process(time_ps);
        if (!failed_)
            flush(0);
        if (ended_)
            return 1;
        if (failed_ || peer_closed_) {
            set_time(time_ps);
            if (!failed_)
                error("link: the client closed the connection without the end message");
            close_client();
            return 2;
        }
        return 0;
    }

    void fpga_byte(uint64_t time_ps, uint8_t value)
    {
        if (client_ >= 0)
            from_fpga_.push_back(value);
        traffic.answered(value, time_ps);
    }

    void finish(int errors)
    {
        if (listen_ >= 0) {
            ::close(listen_);
            listen_ = -1;
        }
        if (client_ < 0)
            return;
        if (ended_) {
            if (!from_fpga_.empty())
                queue(kBytesOut, from_fpga_.data(), from_fpga_.size());
            uint8_t count[4] = {uint8_t(errors), uint8_t(errors >> 8), uint8_t(errors >> 16), uint8_t(errors >> 24)};
            queue(kEnded, count, 4);
            if (flush(10000))
                std::printf("link: end message answered, %d errors\n", errors);
            else
                std::printf("link: the answer to the end message could not be sent\n");
        }
        close_client();
    }

private:
    void receive()
    {
        uint8_t buffer[65536];
        for (;;) {
            ssize_t size = ::recv(client_, buffer, sizeof buffer, 0);
            if (size > 0) {
                input_.insert(input_.end(), buffer, buffer + size);
                continue;
            }
            if (size < 0 && (errno == EAGAIN || errno == EWOULDBLOCK || errno == EINTR))
                return;
            peer_closed_ = true;
            return;
        }
    }

    void process(uint64_t time_ps)
    {
        size_t at = 0;
        while (!ended_) {
            if (waiting_) {
                if (time_ps < wait_until_)
                    break;
                uint8_t now[8];
                for (int i = 0; i < 8; i++)
                    now[i] = uint8_t(time_ps >> (8 * i));
                queue(kWaited, now, 8);
                waiting_ = false;
            }
            if (input_.size() - at < 5)
                break;
            uint8_t type = input_[at];
            uint32_t length = little32(input_.data() + at + 1);
            bool known = (type == kBytesIn) || (type == kWait && length == 8) || (type == kEnd && length == 0);
            if (!known || length > (64u << 20)) {
                set_time(time_ps);
                error("link: message type 0x%02x with %u payload bytes is not in the protocol", type, length);
                failed_ = true;
                break;
            }
            if (input_.size() - at - 5 < length)
                break;
            const uint8_t *payload = input_.data() + at + 5;
            at += 5 + length;
            if (type == kBytesIn) {
                traffic.requested(payload, length, time_ps);
                bridge.insert(bridge.end(), payload, payload + length);
            } else if (type == kWait) {
                wait_until_ = time_ps + little64(payload);
                waiting_ = true;
            } else {
                set_time(time_ps);
                note("link: end message from the client");
                ended_ = true;
            }
        }
        input_.erase(input_.begin(), input_.begin() + long(at));
    }

    void queue(uint8_t type, const uint8_t *data, size_t size)
    {
        output_.push_back(type);
        for (int i = 0; i < 4; i++)
            output_.push_back(uint8_t(size >> (8 * i)));
        output_.insert(output_.end(), data, data + size);
    }

    // Sends what it can, waiting up to the time given for a slow reader
    bool flush(int timeout_ms)
    {
        size_t at = 0;
        while (at < output_.size()) {
            ssize_t size = ::send(client_, output_.data() + at, output_.size() - at, MSG_NOSIGNAL | MSG_DONTWAIT);
            if (size > 0) {
                at += size_t(size);
                continue;
            }
            if (size < 0 && (errno == EAGAIN || errno == EWOULDBLOCK || errno == EINTR)) {
                pollfd entry{client_, POLLOUT, 0};
                if (timeout_ms > 0 && ::poll(&entry, 1, timeout_ms) == 1)
                    continue;
                break;
            }
            peer_closed_ = true;
            output_.clear();
            return false;
        }
        output_.erase(output_.begin(), output_.begin() + long(at));
        return output_.empty();
    }

    void close_client()
    {
        if (client_ >= 0)
            ::close(client_);
        client_ = -1;
    }

    int listen_ = -1;
    int client_ = -1;
    std::vector<uint8_t> input_;
    std::vector<uint8_t> output_;
    std::vector<uint8_t> from_fpga_;
    bool waiting_ = false;
    uint64_t wait_until_ = 0;
    bool ended_ = false;
    bool peer_closed_ = false;
    bool failed_ = false;
};

Server server;

}  // namespace

}  // namespace top

using namespace top;

// ---------------------------------------------------------------------------
// DPI: link scenario
// ---------------------------------------------------------------------------

int tb_link_open()
{
    output_link().finish_hook = [](int errors) { server.finish(errors); };
    return server.open() ? 1 : 0;
}

int tb_link_accept(unsigned long long time_ps, unsigned long long frame_ps, unsigned int period,
                   unsigned int latency, unsigned long long gap_ps)
{
    set_time(time_ps);
    server.traffic.start(frame_ps, period, latency, gap_ps);
    return server.accept(60) ? 1 : 0;
}

int tb_link_poll(unsigned long long time_ps) { return server.poll(time_ps); }

int tb_link_byte(unsigned char *value)
{
    if (server.bridge.empty())
        return 0;
    *value = server.bridge.front();
    server.bridge.pop_front();
    return 1;
}

int tb_link_action(int *kind, unsigned int *value)
{
    auto &actions = server.traffic.actions;
    if (actions.empty())
        return 0;
    *kind = actions.front().first;
    *value = actions.front().second;
    actions.pop_front();
    return 1;
}

int tb_link_open_requests() { return server.traffic.open_requests(); }

void tb_link_fpga_byte(unsigned long long time_ps, unsigned char value) { server.fpga_byte(time_ps, value); }
