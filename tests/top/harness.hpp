// ===========================================================================
// harness.hpp : top-level testbench sources, link checker and scoreboard
// ===========================================================================
#pragma once

#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <set>
#include <string>
#include <vector>

#include "hussar/model.hpp"

namespace top {

// ---------------------------------------------------------------------------
// Reporting
// ---------------------------------------------------------------------------

double now_us();
void set_time(uint64_t time_ps);
void error(const char *format, ...) __attribute__((format(printf, 1, 2)));
void note(const char *format, ...) __attribute__((format(printf, 1, 2)));
int error_count();

// Image epoch of the trigger counts since the last count restart
uint32_t current_epoch();

// ---------------------------------------------------------------------------
// Image pairs, one per trigger count
// ---------------------------------------------------------------------------

struct Pair {
    hussar::Image left;
    hussar::Image right;
};

class PairSource {
public:
    void configure(int width, int height, int coarse_disp, uint32_t seed);
    void use_pattern(const std::string &kind);
    bool add_scene(const std::string &folder, std::string &message);
    // A key is the trigger count in bits 31:0 and the epoch above it. The
    // epoch steps whenever the design's count restarts or jumps.
    const Pair &pair(uint64_t key);
    std::string describe() const;

private:
    Pair generate(uint64_t key) const;
    Pair from_scene(uint64_t key) const;

    int width_ = 0;
    int height_ = 0;
    int coarse_disp_ = 8;
    uint32_t seed_ = 1;
    std::string kind_ = "texture";
    std::vector<Pair> scenes_;
    std::map<uint64_t, Pair> cache_;
    std::deque<uint64_t> order_;
};

// ---------------------------------------------------------------------------
// Frames as the sensors sent them
// ---------------------------------------------------------------------------

enum Outcome : int {
    kStarted = 0,
    kGood = 1,
    kMalformed = 2,
    kInterrupted = 3,
    kSkipped = 4,
    kUnplugged = 5,
};

struct EyeFrame {
    int outcome = -1;
    uint64_t start_ps = 0;
};

struct Ledger {
    std::map<uint64_t, EyeFrame> eye[2];
    bool whole(uint64_t key) const;
    int pairs_whole() const;
    // Newest key of that count whose frames started before the time
    bool find(uint32_t count, uint64_t before_ps, uint64_t &key) const;
    const char *outcome_name(uint64_t key, int side) const;
};

// ---------------------------------------------------------------------------
// Link side: Ethernet, IPv4, UDP and the packet header
// ---------------------------------------------------------------------------

struct LinkConfig {
    uint64_t source_mac = 0x020000000001ull;
    uint64_t dest_mac = 0xFFFFFFFFFFFFull;
    uint32_t source_ip = 0xC0A8010Au;
    uint32_t dest_ip = 0xC0A80101u;
    uint16_t source_port = 5000;
    uint16_t dest_port = 5000;
};

enum PacketKind { kData, kAbort, kStatus };

struct StatusFields {
    uint16_t flags = 0;
    uint16_t link = 0;
    uint32_t losses[2] = {0, 0};
    uint32_t drops[2] = {0, 0};
    uint32_t untagged[2] = {0, 0};
    uint32_t pairs_passed = 0;
    uint32_t forwarded = 0;
    uint16_t aborted = 0;
    uint16_t broken = 0;
};

struct Packet {
    uint64_t start_ps = 0;
    PacketKind kind = kData;
    uint16_t id = 0;
    uint8_t flags = 0;
    uint32_t count = 0;
    int row = 0;
    int segment = 0;
    std::vector<uint16_t> words;
    StatusFields status;
};

struct ClosedFrame {
    uint32_t count = 0;
    uint64_t end_ps = 0;
    bool forwarded = false;
    int mismatches = 0;
};

struct ArpReply {
    uint64_t start_ps = 0;
    uint32_t target_ip = 0;
    uint64_t target_mac = 0;
    int problems = 0;
};

struct DataPacket {
    uint64_t start_ps = 0;
    uint32_t count = 0;
    int row = 0;
    int segment = 0;
};

struct Thresholds {
    int lr = 1;
    int median = 2;
};

class Link {
public:
    void configure(int width, int height, int coarse_disp, PairSource *source, Ledger *ledger);
    LinkConfig config;
    Thresholds thresholds;

    // A change made while frames flow takes effect somewhere between the
    // request and its response, so a packet or core frame that starts in
    // that window may follow either side of it. A change without a window
    // replaces the history.
    void change_window(uint64_t from_ps, uint64_t to_ps);
    void set_config(const LinkConfig &value);
    void set_thresholds(const Thresholds &value);
    void core_start(uint32_t count, uint64_t time_ps);

    // Byte stream from the PHY model
    void byte(uint8_t value);
    void end(uint64_t end_ps, int gap);
    void start(uint64_t start_ps);

    // Domain events announced by the scenario
    void tx_reset(uint64_t time_ps);
    void expect_cut(uint64_t until_ps);

    // Planted faults of the testbench's own checks
    std::string perturb;

    // ARP requesters that the scenario has sent, by sender IP
    std::map<uint32_t, uint64_t> arp_requesters;

    // Results
    std::vector<Packet> status_packets;
    std::vector<ArpReply> arp_replies;
    std::vector<DataPacket> data_starts;
    std::vector<std::pair<uint64_t, int>> wire;    // start and bytes of every packet, gap included
    std::vector<ClosedFrame> closed;
    std::vector<uint32_t> abort_counts;
    int packets = 0;
    int data_packets = 0;
    int words_compared = 0;
    int frames_mismatching = 0;
    bool frame_open() const { return open_; }
    uint32_t open_count() const { return open_count_; }
    int open_row() const { return next_row_; }
    void finish(uint64_t time_ps);

    // Called by the final checks with the error count, so that the link
    // mode can answer its client's end message
    std::function<void(int)> finish_hook;

private:
    template <typename T>
    struct Change {
        uint64_t from_ps = 0;
        uint64_t to_ps = 0;
        T value;
    };

    template <typename T>
    std::vector<T> candidates(const std::vector<Change<T>> &changes, uint64_t time_ps, uint64_t margin_ps) const;
    bool addresses_match(const uint8_t *frame, const LinkConfig &expected) const;
    bool parse(const std::vector<uint8_t> &bytes, uint64_t start_ps, Packet &packet);
    void arp(std::vector<uint8_t> &bytes, uint64_t start_ps);
    void order(const Packet &packet);
    void close_open(uint64_t time_ps, const char *how);
    uint64_t key_of(uint32_t count, uint64_t time_ps) const;
    void compare(uint32_t count, uint64_t time_ps);

    int width_ = 0;
    int height_ = 0;
    int coarse_disp_ = 8;
    PairSource *source_ = nullptr;
    Ledger *ledger_ = nullptr;

    std::vector<uint8_t> bytes_;
    uint64_t start_ps_ = 0;
    bool have_id_ = false;
    uint16_t next_id_ = 0;
    bool after_tx_reset_ = true;
    uint64_t cut_until_ps_ = 0;

    bool open_ = false;
    uint32_t open_count_ = 0;
    int next_row_ = 0;
    int next_segment_ = 0;
    hussar::Plane<uint16_t> frame_;
    std::set<uint64_t> closed_keys_;

    bool window_open_ = false;
    uint64_t window_from_ps_ = 0;
    uint64_t window_to_ps_ = 0;
    std::vector<Change<LinkConfig>> config_changes_;
    std::vector<Change<Thresholds>> threshold_changes_;
    std::vector<std::pair<uint64_t, uint32_t>> core_starts_;
};

// ---------------------------------------------------------------------------
// Link mode
// ---------------------------------------------------------------------------

Link &output_link();

// Value of +name=value, or empty, and a decimal number
std::string plusarg(const std::string &name);
bool decimal(const std::string &text, unsigned long long &value);

}  // namespace top
