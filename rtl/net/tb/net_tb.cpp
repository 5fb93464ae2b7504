// ===========================================================================
// net_tb.cpp : output bridge testbench with a packet checker
// ===========================================================================

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <map>
#include <memory>
#include <set>
#include <string>
#include <vector>

#include "Vnet_tb_top.h"
#include "verilated.h"

namespace {

// ---------------------------------------------------------------------------
// Configuration
// ---------------------------------------------------------------------------

constexpr int WIDTH   = TB_WIDTH;
constexpr int SEGMENT = WIDTH / 2;

constexpr uint64_t SRC_MAC  = 0x02'48'53'00'00'01ULL;
constexpr uint64_t DST_MAC  = 0x02'48'53'00'00'02ULL;
constexpr uint32_t SRC_IP   = 0xC0A8'0A02;
constexpr uint32_t DST_IP   = 0xC0A8'0A01;
constexpr uint16_t SRC_PORT = 0x4853;
constexpr uint16_t DST_PORT = 5000;

// Clock half periods in ps, chosen so that the phases drift
constexpr uint64_t CORE_HALF = 10001;
constexpr uint64_t TX_HALF   = 4000;
constexpr uint64_t SYS_HALF  = 4002;

struct Setup {
    bool     full;
    int      height;
    int      blank_lines;
    int      line_cycles;
    int      frames;
    uint64_t trigger_cycles;
};

Setup reduced_setup() { return {false, 8, 4, 200, 30, 3750}; }
Setup full_setup()    { return {true, 800, 33, 2000, 3, 2083333}; }

uint16_t pixel(uint32_t count, int row, int column) {
    uint32_t h = count * 0x9E3779B1u ^ static_cast<uint32_t>(row) * 0x85EBCA77u ^
                 static_cast<uint32_t>(column) * 0xC2B2AE3Du;
    h ^= h >> 15;
    h *= 0x2C1B3C6Du;
    h ^= h >> 13;
    return static_cast<uint16_t>(h);
}

// Status counter i of a snapshot, both halves changing with the trigger count
uint32_t counter(int i, uint32_t count) {
    const uint32_t factors[7] = {3, 5, 7, 11, 13, 17, 19};
    return count * factors[i] * 0x0001'0001u + factors[i];
}

uint32_t crc32(const std::vector<uint8_t>& bytes, size_t begin, size_t end) {
    uint32_t crc = 0xFFFFFFFFu;
    for (size_t i = begin; i < end; i++) {
        crc ^= bytes[i];
        for (int b = 0; b < 8; b++) crc = (crc >> 1) ^ ((crc & 1) ? 0xEDB88320u : 0u);
    }
    return crc;
}

uint32_t be(const std::vector<uint8_t>& bytes, size_t at, int size) {
    uint32_t value = 0;
    for (int i = 0; i < size; i++) value = (value << 8) | bytes[at + i];
    return value;
}

uint64_t be48(const std::vector<uint8_t>& bytes, size_t at) {
    return (static_cast<uint64_t>(be(bytes, at, 2)) << 32) | be(bytes, at + 2, 4);
}

int failures = 0;

void fail(uint64_t time, const char* format, const std::string& text) {
    failures++;
    if (failures <= 30) std::printf("FAIL at %.3f us: %s %s\n", time / 1e6, format, text.c_str());
}

// ---------------------------------------------------------------------------
// Packet checker
// ---------------------------------------------------------------------------

struct Checker {
    const Setup& setup;
    explicit Checker(const Setup& s) : setup(s) {}

    std::vector<uint8_t> bytes;
    uint64_t packet_start = 0;
    int      idle_run     = 1000;
    bool     expect_restart_id = true;
    uint16_t last_id      = 0;
    bool     in_frame     = false;
    uint32_t open_count   = 0;
    int      next_row     = 0;
    int      next_segment = 0;
    bool     cut_allowed  = false;

    std::set<uint32_t> forwarded;
    std::set<uint32_t> aborted;
    std::set<uint32_t> restart_closed;
    std::set<uint32_t> seen_frames;
    std::set<uint32_t> status_counts;
    int      data_packets   = 0;
    int      abort_packets  = 0;
    int      status_packets = 0;
    int      stale_packets  = 0;
    int      restart_packets = 0;
    int      cut_packets    = 0;
    uint32_t forwarded_since_restart = 0;
    uint32_t aborted_since_restart   = 0;
    uint64_t last_status_time = 0;
    uint64_t longest_status_gap = 0;
    uint64_t gap_window_start = 0;
    uint16_t last_flags = 0;
    uint64_t first_flag_time = 0;
    uint64_t wire_bytes = 0;
    uint64_t first_data_time = 0;
    uint64_t last_data_end = 0;
    uint64_t data_wire_bytes = 0;
    uint64_t payload_bytes_out = 0;

    // Packet in flight, for the scenario
    bool     inflight_data = false;
    uint32_t inflight_count = 0;
    int      inflight_row = 0;

    void cycle(uint64_t time, bool enable, uint8_t byte) {
        if (enable) {
            if (bytes.empty()) {
                if (idle_run < 12) fail(time, "inter-packet gap of", std::to_string(idle_run) + " bytes");
                packet_start = time;
            }
            bytes.push_back(byte);
            if (bytes.size() > 8 + 58 && bytes.size() <= 8 + 58 + 2 * SEGMENT &&
                (bytes[8 + 45] & 0x06) == 0)
                payload_bytes_out++;
            inflight_data = bytes.size() >= 60 && (bytes[8 + 45] & 0x06) == 0;
            if (inflight_data) {
                inflight_count = be(bytes, 8 + 46, 4);
                inflight_row   = static_cast<int>(be(bytes, 8 + 50, 2));
            }
            idle_run = 0;
        } else {
            if (!bytes.empty()) finish(time);
            idle_run++;
        }
    }

    void finish(uint64_t time) {
        wire_bytes += bytes.size() + 12;
        inflight_data = false;
        std::vector<uint8_t> packet;
        packet.swap(bytes);

        bool preamble = packet.size() >= 8 && packet[7] == 0xD5;
        for (int i = 0; preamble && i < 7; i++) preamble = packet[i] == 0x55;
        size_t length = packet.size() - 8;
        bool   crc_ok = preamble && length >= 64 && crc32(packet, 8, packet.size()) == 0xDEBB20E3u;
        if (!crc_ok) {
            if (cut_allowed) {
                cut_packets++;
                cut_allowed = false;
            } else {
                fail(time, "packet with bad preamble, length or FCS, bytes", std::to_string(length));
            }
            return;
        }
        check(time, packet, length - 4);
    }

    void check(uint64_t time, const std::vector<uint8_t>& p, size_t frame_length) {
        const size_t e = 8;
        const size_t ip = e + 14;
        const size_t udp = ip + 20;
        const size_t head = udp + 8;
        const size_t body = head + 16;

        // Ethernet, IPv4 and UDP
        if (be48(p, e) != DST_MAC || be48(p, e + 6) != SRC_MAC || be(p, e + 12, 2) != 0x0800)
            fail(time, "Ethernet header", "");
        if (p[ip] != 0x45 || p[ip + 1] != 0 || be(p, ip + 6, 2) != 0x4000 || p[ip + 8] != 64 || p[ip + 9] != 17)
            fail(time, "IPv4 constant fields", "");
        if (be(p, ip + 12, 4) != SRC_IP || be(p, ip + 16, 4) != DST_IP) fail(time, "IPv4 addresses", "");
        uint32_t sum = 0;
        for (int i = 0; i < 10; i++) sum += be(p, ip + 2 * i, 2);
        while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
        if (sum != 0xFFFF) fail(time, "IPv4 header checksum", "");
        uint32_t ip_length = be(p, ip + 2, 2);
        uint32_t udp_length = be(p, udp + 4, 2);
        if (udp_length + 20 != ip_length) fail(time, "UDP length against IPv4 length", "");
        if (be(p, udp, 2) != SRC_PORT || be(p, udp + 2, 2) != DST_PORT || be(p, udp + 6, 2) != 0)
            fail(time, "UDP ports or checksum", "");
        size_t payload = ip_length - 44;
        size_t expected_frame = std::max<size_t>(60, 58 + payload);
        if (frame_length != expected_frame)
            fail(time, "frame length", std::to_string(frame_length) + " for payload " + std::to_string(payload));
        for (size_t i = 58 + payload; i < frame_length; i++)
            if (p[e + i] != 0) fail(time, "padding byte not zero", "");

        // Identification
        uint16_t id = static_cast<uint16_t>(be(p, ip + 4, 2));
        if (expect_restart_id ? id != 0 : id != static_cast<uint16_t>(last_id + 1))
            fail(time, "identification", std::to_string(id));
        last_id = id;

        // Packet header
        if (be(p, head, 2) != 0x4853 || p[head + 2] != 2 || p[head + 11] != 0)
            fail(time, "packet header magic, version or reserved", "");
        uint8_t  flags   = p[head + 3];
        uint32_t count   = be(p, head + 4, 4);
        int      row     = static_cast<int>(be(p, head + 8, 2));
        int      segment = p[head + 10];
        uint32_t column  = be(p, head + 12, 2);
        uint32_t pixels  = be(p, head + 14, 2);

        if (flags & 0x04) {
            status(time, p, body, flags, count, row, segment, column, pixels, payload);
        } else if (expect_restart_id) {
            fail(time, "first packet after clk_tx reset is not a status packet", "");
        } else if (flags & 0x02) {
            abort_packets++;
            aborted_since_restart++;
            if (flags != 0x02 || payload != 0 || row != 0 || segment != 0 || column != 0 || pixels != 0)
                fail(time, "abort packet fields", "");
            if (in_frame && count == open_count) {
                aborted.insert(count);
                in_frame = false;
            } else if (in_frame) {
                fail(time, "abort packet for another frame than the open one", std::to_string(count));
            } else if (seen_frames.count(count) && !aborted.count(count)) {
                fail(time, "abort packet for a closed frame", std::to_string(count));
            }
        } else {
            data(time, p, body, flags, count, row, segment, column, pixels, payload);
        }
        expect_restart_id = false;
    }

    void data(uint64_t time, const std::vector<uint8_t>& p, size_t body, uint8_t flags, uint32_t count,
              int row, int segment, uint32_t column, uint32_t pixels, size_t payload) {
        data_packets++;
        if (!first_data_time) first_data_time = packet_start;
        last_data_end = time;
        data_wire_bytes += p.size() + 12;
        if (payload != 2u * SEGMENT || pixels != SEGMENT || column != static_cast<uint32_t>(segment * SEGMENT))
            fail(time, "data packet sizes", "");
        if (flags & ~0x01) fail(time, "data packet flags", "");
        if (!in_frame) {
            if (row != 0 || segment != 0) {
                fail(time, "frame does not start at row 0", std::to_string(count));
                return;
            }
            in_frame = true;
            open_count = count;
            next_row = 0;
            next_segment = 0;
            seen_frames.insert(count);
        }
        if (count != open_count || row != next_row || segment != next_segment) {
            fail(time, "data packet out of order",
                 std::to_string(count) + " row " + std::to_string(row) + " segment " + std::to_string(segment));
            return;
        }
        for (int i = 0; i < SEGMENT; i++) {
            uint16_t expected = pixel(count, row, segment * SEGMENT + i);
            if (be(p, body + 2 * i, 2) != expected) {
                fail(time, "pixel mismatch in frame", std::to_string(count) + " row " + std::to_string(row));
                break;
            }
        }
        bool last = row == setup.height - 1 && segment == 1;
        if (static_cast<bool>(flags & 0x01) != last) fail(time, "end-of-frame flag", std::to_string(row));
        next_segment ^= 1;
        if (next_segment == 0) next_row++;
        if (last) {
            forwarded.insert(count);
            forwarded_since_restart++;
            in_frame = false;
        }
    }

    void status(uint64_t time, const std::vector<uint8_t>& p, size_t body, uint8_t flags, uint32_t count,
                int row, int segment, uint32_t column, uint32_t pixels, size_t payload) {
        status_packets++;
        if (flags != 0x04 || payload != 40 || row != 0 || segment != 0 || column != 0 || pixels != 0)
            fail(time, "status packet fields", "");
        uint16_t status_flags = static_cast<uint16_t>(be(p, body, 2));
        uint16_t link         = static_cast<uint16_t>(be(p, body + 2, 2));
        bool     restart      = link & 1;
        bool     stale        = link & 2;
        if (link & ~3u) fail(time, "link flags", "");
        if (restart != expect_restart_id) fail(time, "restart flag", std::to_string(restart));
        if (restart) {
            restart_packets++;
            if (in_frame) restart_closed.insert(open_count);
            in_frame = false;
            forwarded_since_restart = 0;
            aborted_since_restart = 0;
        }
        if (stale) stale_packets++;
        else status_counts.insert(count);

        // Counters of one snapshot belong to its trigger count
        if (!stale) {
            for (int i = 0; i < 7; i++)
                if (be(p, body + 4 + 4 * i, 4) != counter(i, count))
                    fail(time, "status snapshot torn at trigger count", std::to_string(count));
        }
        if (be(p, body + 32, 4) != forwarded_since_restart || be(p, body + 36, 2) != (aborted_since_restart & 0xFFFF))
            fail(time, "status frame counters", std::to_string(be(p, body + 32, 4)));
        if (status_flags != last_flags && !first_flag_time) first_flag_time = packet_start;
        last_flags = status_flags;

        if (last_status_time && packet_start > gap_window_start)
            longest_status_gap = std::max(longest_status_gap, packet_start - last_status_time);
        last_status_time = packet_start;
    }
};

// ---------------------------------------------------------------------------
// Clocks and stimulus
// ---------------------------------------------------------------------------

struct Clock {
    uint64_t half;
    uint64_t next;
    bool     level;
};

}  // namespace

int main(int argc, char** argv) {
    bool full = false;
    bool corrupt = false;
    for (int i = 1; i < argc; i++) {
        if (!std::strcmp(argv[i], "--full")) full = true;
        else if (!std::strcmp(argv[i], "--corrupt")) corrupt = true;
    }
    const Setup setup = full ? full_setup() : reduced_setup();
    if (full && WIDTH != 1280) {
        std::printf("FAIL: the full run needs WIDTH 1280, built with %d\n", WIDTH);
        return 1;
    }

    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    auto top = std::make_unique<Vnet_tb_top>(context.get());
    Checker checker(setup);

    top->core_rst_n = 0;
    top->sys_rst_n = 0;
    top->tx_rst_n = 0;
    top->cfg_enable = 1;
    top->cfg_mac = SRC_MAC;
    top->cfg_dest_mac = DST_MAC;
    top->cfg_ip = SRC_IP;
    top->cfg_dest_ip = DST_IP;
    top->cfg_udp_source = SRC_PORT;
    top->cfg_udp_dest = DST_PORT;
    top->eval();

    Clock core{CORE_HALF, CORE_HALF, false};
    Clock tx{TX_HALF, TX_HALF, false};
    Clock sys{SYS_HALF, SYS_HALF + 1500, false};

    // Frame plan: which frames are disturbed and how
    const int frames = setup.frames;
    enum Event { NONE, CORE_ABORT, CORE_RESET, FIRST_CYCLE, TX_RESET, DISABLED, DISABLE_MID, FLAG, SKIP_ROW,
                 SLOW_LINK };
    std::vector<Event> plan(frames, NONE);
    std::set<uint32_t> expect_lost;
    std::set<uint32_t> dont_care;
    if (!full) {
        plan[3] = CORE_ABORT;
        plan[5] = CORE_RESET;
        plan[6] = FIRST_CYCLE;  // row 0 in the first cycle after the clk_core reset
        plan[8] = TX_RESET;
        plan[18] = DISABLED;
        plan[19] = DISABLE_MID;
        plan[20] = FLAG;
        plan[21] = SKIP_ROW;
        for (int f : {3, 5, 6, 8, 18, 21}) expect_lost.insert(100 + 2 * f);
        for (int f = 22; f < 28; f++) {
            plan[f] = f < 27 ? SLOW_LINK : NONE;
            dont_care.insert(100 + 2 * f);
        }
    }

    // Core stream state
    int      frame = 0;
    int      line = 0;
    int      line_cycle = -1;
    int      rows_to_send = setup.height;
    int      core_reset_cycles = 0;
    bool     generator_done = false;
    int      lines_per_frame = setup.height + setup.blank_lines;

    // Other domains
    uint64_t sys_cycle = 0;
    uint32_t trigger_count = 0;
    int      tx_reset_cycles = 0;
    bool     tx_reset_done = false;
    uint64_t sys_reset_from = 0;
    uint64_t sys_reset_until = 0;
    uint64_t flag_time = 0;
    uint32_t first_trigger = 0;
    uint64_t time = 0;
    uint64_t end_time = 0;
    bool     corrupted = false;
    uint64_t core_bytes_in = 0;
    uint32_t forwarded_events = 0;
    uint32_t overrun_events = 0;
    uint32_t abort_events = 0;
    uint64_t peak_waiting = 0;

    auto drive_counters = [&]() {
        top->sys_trigger_count = trigger_count;
        top->sys_losses_left    = counter(0, trigger_count);
        top->sys_losses_right   = counter(1, trigger_count);
        top->sys_drops_left     = counter(2, trigger_count);
        top->sys_drops_right    = counter(3, trigger_count);
        top->sys_untagged_left  = counter(4, trigger_count);
        top->sys_untagged_right = counter(5, trigger_count);
        top->sys_pairs_passed   = counter(6, trigger_count);
    };
    drive_counters();

    const uint64_t limit = full ? 120'000'000'000ULL : 3'000'000'000ULL;
    while (time < limit) {
        Clock* next = &core;
        if (tx.next < next->next) next = &tx;
        if (sys.next < next->next) next = &sys;
        time = next->next;
        tx.half = (frame < frames && plan[frame] == SLOW_LINK) ? 10 * TX_HALF : TX_HALF;
        if (tx.half != TX_HALF) checker.gap_window_start = time + 100'000'000;
        next->next += next->half;
        next->level = !next->level;
        top->clk_core = core.level;
        top->clk_tx = tx.level;
        top->clk_sys = sys.level;
        context->time(time);
        top->eval();
        if (!next->level) continue;

        // -------------------------------------------------------------------
        // clk_tx: checker, enable and reset
        // -------------------------------------------------------------------
        if (next == &tx) {
            if (time > 1'000'000) top->tx_rst_n = tx_reset_cycles == 0;
            if (tx_reset_cycles > 0) tx_reset_cycles--;

            uint8_t byte = static_cast<uint8_t>(top->txd_rise | (top->txd_fall << 4));
            if (top->txctl_fall != top->txctl_rise) fail(time, "TX_ER asserted", "");
            if (corrupt && !corrupted && top->txctl_rise && checker.bytes.size() == 100) {
                byte ^= 0x10;
                corrupted = true;
            }
            checker.cycle(time, top->txctl_rise, byte);
            if (!top->tx_rst_n) forwarded_events = 0;
            forwarded_events += top->evt_pair_forwarded;
            overrun_events += top->evt_overrun;
            abort_events += top->evt_abort_sent;
            if (core_bytes_in > checker.payload_bytes_out)
                peak_waiting = std::max(peak_waiting, core_bytes_in - checker.payload_bytes_out);

            uint32_t count = 100 + 2 * frame;
            if (frame < frames && plan[frame] == TX_RESET && !tx_reset_done && checker.inflight_data &&
                checker.inflight_count == count && checker.inflight_row >= 2 && checker.bytes.size() > 80) {
                top->tx_rst_n = 0;
                tx_reset_cycles = 20;
                tx_reset_done = true;
                checker.cut_allowed = true;
                checker.expect_restart_id = true;
                checker.gap_window_start = time + 100'000'000;
            }
            // Cleared for one frame, and from row 3 of the next
            bool enable = true;
            if (frame < frames && plan[frame] == DISABLED) enable = false;
            if (frame < frames && plan[frame] == DISABLE_MID && line >= 3) enable = false;
            if (!enable || !top->cfg_enable) checker.gap_window_start = time + 40'000'000;
            top->cfg_enable = enable;

            top->eval();
        }

        // -------------------------------------------------------------------
        // clk_sys: triggers, counters, flags and reset
        // -------------------------------------------------------------------
        if (next == &sys) {
            sys_cycle++;
            bool in_reset = time < 1'500'000 || (time >= sys_reset_from && time < sys_reset_until);
            bool first_cycle = !in_reset && !top->sys_rst_n && sys_reset_until && !first_trigger;
            top->sys_rst_n = !in_reset;
            top->sys_trigger = 0;
            if (first_cycle || (!in_reset && sys_cycle % setup.trigger_cycles == 0)) {
                if (first_cycle) first_trigger = trigger_count + 1;
                top->sys_trigger = 1;
                trigger_count++;
                drive_counters();
            }
            if (frame < frames && plan[frame] == FLAG && line == 2 && !flag_time) {
                top->sys_status_flags = 0x0008;
                flag_time = time;
            }
            top->eval();
        }

        // -------------------------------------------------------------------
        // clk_core: output stream of the core
        // -------------------------------------------------------------------
        if (next == &core) {
            top->core_valid = 0;
            top->core_row_start = 0;
            top->core_frame_end = 0;
            top->core_frame_abort = 0;
            if (core_reset_cycles > 0) {
                if (--core_reset_cycles == 0) {
                    // Released after this edge, and row 0 of the next frame
                    // is presented in the first cycle out of reset
                    top->core_rst_n = 1;
                    frame++;
                    line = 0;
                    line_cycle = -1;
                    rows_to_send = setup.height;
                } else {
                    top->eval();
                    continue;
                }
            }
            top->core_rst_n = time >= 2'000'000;
            if (time < 10'000'000 || generator_done) {
                top->eval();
                continue;
            }
            if (++line_cycle == setup.line_cycles) {
                line_cycle = 0;
                if (++line == lines_per_frame) {
                    line = 0;
                    rows_to_send = setup.height;
                    if (++frame == frames) {
                        generator_done = true;
                        end_time = time + 200'000'000;
                        top->eval();
                        continue;
                    }
                }
            }
            if (line_cycle < 0) line_cycle = 0;
            uint32_t count = 100 + 2 * frame;
            if (line == 0 && line_cycle == 0 && plan[frame] == NONE && frame == 10 && !full) {
                sys_reset_from = time;
                sys_reset_until = time + 7ULL * lines_per_frame * setup.line_cycles * 2 * CORE_HALF;
                checker.gap_window_start = sys_reset_until + 60'000'000;
            }
            top->core_frame_count = count;
            if (line < rows_to_send && line_cycle < WIDTH) {
                top->core_valid = 1;
                core_bytes_in += 2;
                top->core_word = pixel(count, line, line_cycle);
                top->core_row_start = line_cycle == 0;
                top->core_row = static_cast<uint16_t>(line);
                top->core_frame_end = line == setup.height - 1 && line_cycle == WIDTH - 1;
            }
            // A core reset in the middle of segment 1, while segment 0 is on
            // the wire
            if (plan[frame] == CORE_RESET && line == 2 && line_cycle == WIDTH - 6) {
                if (checker.bytes.size() < 9) fail(time, "no packet in flight at the core reset", "");
                top->core_rst_n = 0;
                core_reset_cycles = 50;
                top->core_valid = 0;
            }
            if (plan[frame] == SKIP_ROW && line == 4) top->core_valid = 0;
            if (plan[frame] == CORE_ABORT && line == 3 && line_cycle == WIDTH + 10) {
                top->core_frame_abort = 1;
                rows_to_send = 4;
            }
            top->eval();
        }

        if (end_time && time >= end_time) break;
    }
    top->final();

    // -----------------------------------------------------------------------
    // Results
    // -----------------------------------------------------------------------
    const Checker& c = checker;
    std::printf("data %d, abort %d, status %d (stale %d, restart %d), cut %d packets\n", c.data_packets,
                c.abort_packets, c.status_packets, c.stale_packets, c.restart_packets, c.cut_packets);
    std::printf("frames forwarded %zu, aborted %zu, closed by restart %zu\n", c.forwarded.size(),
                c.aborted.size(), c.restart_closed.size());

    std::string closed;
    for (uint32_t count : c.aborted) closed += " " + std::to_string(count);
    std::printf("aborted frames:%s\n", closed.c_str());
    if (!end_time) fail(time, "stream did not finish within the time limit", "");
    for (int f = 0; f < frames; f++) {
        uint32_t count = 100 + 2 * f;
        bool lost = expect_lost.count(count) > 0;
        if (dont_care.count(count)) continue;
        if (c.forwarded.count(count) == lost)
            fail(time, lost ? "disturbed frame forwarded" : "frame not forwarded", std::to_string(count));
    }
    if (top->sram_errors != 0) fail(time, "SRAM model errors", std::to_string(top->sram_errors));
    if (forwarded_events != c.forwarded_since_restart)
        fail(time, "forwarded frame events", std::to_string(forwarded_events));
    if (abort_events != static_cast<uint32_t>(c.abort_packets))
        fail(time, "abort events", std::to_string(abort_events));

    uint64_t trigger_ps = setup.trigger_cycles * 2 * SYS_HALF;
    if (c.longest_status_gap > trigger_ps + 12'000'000)
        fail(time, "status gap in us", std::to_string(c.longest_status_gap / 1e6));
    std::printf("longest status gap %.1f us, trigger period %.1f us\n", c.longest_status_gap / 1e6,
                trigger_ps / 1e6);

    if (!full) {
        if (!c.aborted.count(106) || !c.aborted.count(110) || !c.aborted.count(142))
            fail(time, "missing abort packet", "");
        if (overrun_events < 2) fail(time, "broken row events", std::to_string(overrun_events));
        int slow_lost = 0;
        for (uint32_t count : dont_care) slow_lost += c.forwarded.count(count) == 0;
        if (slow_lost == 0) fail(time, "no frame lost on the slow link", "");
        if (!c.restart_closed.count(116)) fail(time, "frame in flight not closed by restart", "");
        if (c.seen_frames.count(112) || c.seen_frames.count(136)) fail(time, "packets of a frame never opened", "");
        if (c.cut_packets != 1) fail(time, "cut packets", std::to_string(c.cut_packets));
        if (c.restart_packets != 2) fail(time, "restart packets", std::to_string(c.restart_packets));
        if (c.stale_packets < 3) fail(time, "stale packets during clk_sys reset", std::to_string(c.stale_packets));
        if (!first_trigger || !c.status_counts.count(first_trigger))
            fail(time, "no status packet for the trigger in the first cycle after the clk_sys reset", "");
        uint64_t latency = c.first_flag_time - flag_time;
        std::printf("flag to status packet %.2f us\n", latency / 1e6);
        if (!flag_time || !c.first_flag_time || latency > 12'000'000) fail(time, "flag latency", "");
    } else {
        double frame_us = lines_per_frame * setup.line_cycles * 2 * CORE_HALF / 1e6;
        double per_packet = 1.0 * c.data_wire_bytes / c.data_packets;
        std::printf("data packet %.1f wire bytes, %.3f us\n", per_packet, per_packet * 8e-3);
        std::printf("frame period %.1f us, payload %.1f Mb/s, data on the wire %.1f Mb/s\n", frame_us,
                    2.0 * WIDTH * setup.height * 8 / frame_us, 1.0 * c.data_wire_bytes / frames * 8 / frame_us);
        std::printf("bytes waiting to be sent, peak %llu\n", static_cast<unsigned long long>(peak_waiting));
        if (c.data_packets != 2 * setup.height * frames) fail(time, "data packet count", "");
        if (per_packet != 1362.0) fail(time, "wire bytes per data packet", std::to_string(per_packet));
    }

    std::printf("%s\n", failures ? "FAILED" : "PASSED");
    return failures ? 1 : 0;
}
