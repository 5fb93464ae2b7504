// ===========================================================================
// random_traffic.hpp : random clients of the slot table
// ===========================================================================
#pragma once

#include <random>

#include "bench.hpp"

namespace slot {

constexpr int kMaxLines = 8;
constexpr uint64_t kNever = ~0ull;

struct RandomOptions {
    uint64_t seed = 1;
    uint64_t operations = 4000;
    uint64_t cycle_limit = 400000;
};

struct RandomStats {
    uint64_t cycles = 0;
    uint64_t triggers = 0;
    uint64_t presets = 0;
    uint64_t resets = 0;
    uint64_t frames = 0;
    uint64_t denied = 0;
    uint64_t stale = 0;
    uint64_t bad_ends = 0;
    uint64_t pairs = 0;
    uint64_t empty_selects = 0;
    uint64_t aborts = 0;
    std::array<uint64_t, COUNTERS> events{};
};

class RandomTraffic {
public:
    RandomTraffic(Bench &bench, const RandomOptions &options, RandomStats &stats)
        : b(bench), options(options), random(options.seed), stats(stats)
    {
        lines = pick(2, 6);
        write_time = pick(1, 3) == 1 ? 1 : pick(2, 6);
        read_time = std::array<int, 4>{1, 3, 10, 40}[pick(0, 3)];
        period_min = 12 + lines * write_time;
        period_max = period_min + pick(4, 3 * lines * write_time + 20);
        for (auto &slot : memory) {
            for (auto &eye : slot) eye.fill(-1);
        }
        restart();
    }

    void run()
    {
        while (b.operations < options.operations) {
            if (stats.cycles >= options.cycle_limit) b.fail("random traffic stalled at %llu operations",
                                                            (unsigned long long)b.operations);
            if (reset_at == stats.cycles) {
                stats.resets++;
                b.reset();
                restart();
            }
            drive();
            b.step();
            observe();
            stats.cycles++;
        }
        b.drain();
        stats.events = b.dut_total;
    }

private:
    enum WriterPhase { W_IDLE, W_HANDED, W_REQUEST, W_ANSWER, W_WRITE, W_STALE_END, W_DISCARD };
    enum ReaderPhase { R_IDLE, R_REQUEST, R_ANSWER, R_READ, R_DRAINED };

    struct Frame {
        Client eye;
        uint32_t count;
        int slot;
        uint64_t window;
        uint64_t tagged;
        int bad_line;
        uint64_t preset_load = kNever;
        bool open = true;
        bool good = false;
        bool denied = false;
        bool stale = false;
        bool replayed = false;
    };

    struct Writer {
        WriterPhase phase = W_IDLE;
        int frame = -1;
        int head = -1;
        int line = 0;
        int timer = 0;
        Op op = OP_NONE;
    };

    struct Reader {
        ReaderPhase phase = R_IDLE;
        Op op = OP_NONE;
        int timer = 0;
        int slot = 0;
        uint32_t count = 0;
        int line = 0;
        int frame[2] = {-1, -1};
    };

    Bench &b;
    RandomOptions options;
    std::mt19937_64 random;
    RandomStats &stats;

    int lines, write_time, read_time, period_min, period_max;

    // Trigger generator and intake
    uint64_t windows = 0;
    bool window_open = false;
    uint64_t tag_at[2] = {kNever, kNever};
    uint64_t next_trigger = 0;
    bool load_due = false;
    uint64_t last_command = 0;
    uint64_t command_at = kNever;
    uint64_t reset_at = kNever;

    std::vector<Frame> frames;
    Writer writer[2];
    Reader reader;
    int entry_frame[kSlots][2];
    std::array<std::array<std::array<int, kMaxLines>, 2>, kSlots> memory;

    int pick(int low, int high) { return std::uniform_int_distribution<int>(low, high)(random); }
    bool chance(double p) { return std::uniform_real_distribution<double>(0, 1)(random) < p; }

    void restart()
    {
        for (Frame &f : frames) f.open = false;
        windows = 0;
        window_open = false;
        tag_at[0] = tag_at[1] = kNever;
        next_trigger = b.cycle + pick(3, period_max);
        load_due = false;
        writer[0] = writer[1] = Writer();
        reader = Reader();
        reader.timer = pick(0, 20);
        for (auto &slot : entry_frame) slot[0] = slot[1] = -1;
        if (stats.resets == 0 && chance(0.5)) reset_at = stats.cycles + pick(2000, 8000);
    }

    // ---------------------------------------------------------------------
    // Trigger generator and intake
    // ---------------------------------------------------------------------

    // A frame ends before the second trigger after its own
    bool trigger_allowed() const
    {
        for (const Frame &f : frames) {
            if (f.open && f.window + 1 < windows + 1) return false;
        }
        return true;
    }

    void generator()
    {
        uint64_t now = b.cycle;
        bool fire = now >= next_trigger && trigger_allowed();

        if (load_due) {
            if (fire) {
                // The trigger keeps its step and opens no window, the load follows
                b.trigger();
                windows++;
                stats.triggers++;
                next_trigger = now + pick(period_min, period_max);
            } else {
                b.preset(preset_value());
                load_due = false;
                preset_loaded(now);
            }
            return;
        }

        if (fire) {
            b.trigger();
            windows++;
            stats.triggers++;
            next_trigger = now + pick(period_min, period_max);
            window_open = true;
            for (int eye = 0; eye < 2; eye++) {
                int latency = chance(0.3) ? pick(0, 2) : pick(0, period_min / 2);
                tag_at[eye] = chance(0.08) ? kNever : now + 1 + latency;
            }
            if (chance(0.04)) command_at = now + pick(0, 4);
        }

        for (int eye = 0; eye < 2; eye++) {
            if (window_open && now >= tag_at[eye] && writer[eye].head < 0) tag(Client(eye));
        }

        // Some presets fall in the cycles around a trigger and its first frame starts
        if (!fire && now > last_command + 24 && (now == command_at || chance(1.0 / 700))) {
            last_command = now;
            window_open = false;
            load_due = true;
            stats.presets++;
        }
    }

    uint32_t preset_value()
    {
        switch (pick(0, 3)) {
        case 0: return 0xFFFFFFFFu - pick(0, 3);
        case 1: return b.count + kSerialHalf + pick(-3, 3);
        case 2: return b.count + pick(-2, 2);
        default: return uint32_t(random());
        }
    }

    void tag(Client eye)
    {
        tag_at[eye] = kNever;
        Frame f{eye, b.count, b.slot, windows, b.cycle, chance(0.1) ? pick(0, lines - 1) : -1};
        frames.push_back(f);
        writer[eye].head = int(frames.size()) - 1;
        stats.frames++;
    }

    // Every frame tagged so far is dropped, a frame start still at the head
    // of the intake as untagged
    void preset_loaded(uint64_t now)
    {
        for (Frame &f : frames) {
            if (f.preset_load == kNever) f.preset_load = now;
        }
        for (int eye = 0; eye < 2; eye++) {
            if (writer[eye].head >= 0) {
                frames[writer[eye].head].open = false;
                writer[eye].head = -1;
            }
        }
    }

    // ---------------------------------------------------------------------
    // Frame writers
    // ---------------------------------------------------------------------

    void writer_drive(Client eye)
    {
        Writer &w = writer[eye];
        switch (w.phase) {
        case W_IDLE:
            if (w.head >= 0 && b.cycle > frames[w.head].tagged) {
                w.frame = w.head;
                w.head = -1;
                w.phase = W_HANDED;
            }
            break;
        case W_HANDED:
            w.line = 0;
            request(eye, OP_START);
            break;
        case W_WRITE:
            if (--w.timer > 0) break;
            {
                Frame &f = frames[w.frame];
                memory[f.slot][eye][w.line] = w.frame;
                if (f.bad_line == w.line) {
                    request(eye, OP_END_BAD);
                    stats.bad_ends++;
                } else if (w.line + 1 < lines) {
                    w.line++;
                    request(eye, OP_GUARD);
                } else {
                    request(eye, OP_END_GOOD);
                }
            }
            break;
        case W_STALE_END:
            request(eye, OP_END_BAD);
            break;
        case W_DISCARD:
            if (--w.timer <= 0) {
                w.phase = W_IDLE;
                w.frame = -1;
            }
            break;
        default:
            break;
        }
    }

    void request(Client eye, Op op)
    {
        Writer &w = writer[eye];
        const Frame &f = frames[w.frame];
        b.raise(eye, op, f.slot, f.count, w.line);
        w.op = op;
        w.phase = W_REQUEST;
    }

    void writer_observe(Client eye)
    {
        Writer &w = writer[eye];

        if (w.phase == W_REQUEST && b.taken_now[eye]) {
            Frame &f = frames[w.frame];
            if (w.op == OP_START) {
                entry_frame[f.slot][eye] = w.frame;
                if (f.preset_load != kNever && b.cycle - 1 > f.preset_load) {
                    f.stale = true;
                    stats.stale++;
                }
            }
            if (w.op == OP_START || w.op == OP_GUARD) {
                w.phase = W_ANSWER;
            } else {
                f.good = w.op == OP_END_GOOD;
                f.open = false;
                w.phase = W_IDLE;
                w.frame = -1;
            }
        } else if (w.phase == W_ANSWER && b.writer_answer_now[eye].valid) {
            Frame &f = frames[w.frame];
            if (!b.writer_answer_now[eye].grant) {
                f.denied = true;
                f.open = false;
                stats.denied++;
                w.phase = W_DISCARD;
                w.timer = (lines - w.line) * write_time;
            } else if (f.stale) {
                w.phase = W_STALE_END;
            } else {
                w.phase = W_WRITE;
                w.timer = pick(1, write_time);
            }
        }
    }

    // ---------------------------------------------------------------------
    // Replay
    // ---------------------------------------------------------------------

    void reader_drive()
    {
        Reader &r = reader;
        switch (r.phase) {
        case R_IDLE:
            if (--r.timer > 0) break;
            if (b.changed_now || chance(0.05)) {
                b.raise(REPLAY, OP_SELECT);
                r.op = OP_SELECT;
                r.phase = R_REQUEST;
            }
            break;
        case R_READ:
            if (chance(1.0 / 300)) {
                abort_pair();
                break;
            }
            if (--r.timer > 0) break;
            check_line();
            b.raise(REPLAY, OP_LINE_DONE, 0, 0, r.line);
            r.op = OP_LINE_DONE;
            r.phase = R_REQUEST;
            break;
        case R_DRAINED:
            if (--r.timer > 0) break;
            b.raise(REPLAY, OP_RELEASE);
            r.op = OP_RELEASE;
            r.phase = R_REQUEST;
            break;
        default:
            break;
        }
    }

    // The clk_core side gave up on the pair
    void abort_pair()
    {
        b.raise(REPLAY, OP_RELEASE);
        b.in.pair_aborted = true;
        reader.op = OP_RELEASE;
        reader.phase = R_REQUEST;
        stats.aborts++;
    }

    void reader_observe()
    {
        Reader &r = reader;
        if (r.phase == R_REQUEST && b.taken_now[REPLAY]) {
            switch (r.op) {
            case OP_SELECT:
                select_cycle = b.cycle - 1;
                for (int slot = 0; slot < kSlots; slot++) {
                    selected_frames[slot][0] = entry_frame[slot][0];
                    selected_frames[slot][1] = entry_frame[slot][1];
                }
                r.phase = R_ANSWER;
                break;
            case OP_LINE_DONE:
                r.line++;
                if (r.line < lines) {
                    r.phase = R_READ;
                    r.timer = pick(2, read_time + 1);
                } else {
                    r.phase = R_DRAINED;
                    r.timer = pick(1, 4);
                }
                break;
            default:
                r.phase = R_IDLE;
                r.timer = pick(2, 3 * read_time + 1);
                break;
            }
        } else if (r.phase == R_ANSWER && b.reader_answer_now.valid) {
            const Answer &a = b.reader_answer_now;
            if (a.found) {
                check_pair(a);
                r.phase = R_READ;
                r.slot = a.slot;
                r.count = a.count;
                r.line = 0;
                r.timer = pick(1, read_time);
                stats.pairs++;
            } else {
                r.phase = R_IDLE;
                r.timer = pick(1, 10);
                stats.empty_selects++;
            }
        }
    }

    // ---------------------------------------------------------------------
    // Pairs and lines, independent of the reference
    // ---------------------------------------------------------------------

    uint64_t select_cycle = 0;
    int selected_frames[kSlots][2];

    void check_pair(const Answer &a)
    {
        for (int eye = 0; eye < 2; eye++) {
            int id = selected_frames[a.slot][eye];
            if (id < 0) b.fail("pair %u taken from slot %d with no frame started there", a.count, a.slot);
            Frame &f = frames[id];
            if (f.count != a.count || !f.good || f.denied || f.stale)
                b.fail("pair %u taken with %s frame %d of count %u that is not good", a.count,
                       client_name(Client(eye)), id, f.count);
            if (f.preset_load != kNever && select_cycle > f.preset_load)
                b.fail("pair %u from before the preset of cycle %llu taken after it", a.count,
                       (unsigned long long)f.preset_load);
            if (f.replayed) b.fail("pair %u taken twice", a.count);
            f.replayed = true;
            reader.frame[eye] = id;
        }
    }

    void check_line()
    {
        for (int eye = 0; eye < 2; eye++) {
            int held = memory[reader.slot][eye][reader.line];
            if (held != reader.frame[eye])
                b.fail("line %d of pair %u in slot %d, %s eye, holds frame %d instead of %d", reader.line,
                       reader.count, reader.slot, client_name(Client(eye)), held, reader.frame[eye]);
        }
    }

    void drive()
    {
        generator();
        writer_drive(LEFT);
        writer_drive(RIGHT);
        reader_drive();
    }

    void observe()
    {
        writer_observe(LEFT);
        writer_observe(RIGHT);
        reader_observe();
    }
};

}  // namespace slot
