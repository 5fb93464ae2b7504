// ===========================================================================
// slot_reference.hpp : slot table reference, decide and update stages
// ===========================================================================
#pragma once

#include <array>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <string>

namespace slot {

// ---------------------------------------------------------------------------
// Requests and fields
// ---------------------------------------------------------------------------

// Same encoding as table_op_t
enum Op : uint8_t {
    OP_NONE, OP_TRIGGER, OP_START, OP_GUARD, OP_END_GOOD, OP_END_BAD,
    OP_SELECT, OP_LINE_DONE, OP_RELEASE, OP_PRESET
};

enum EntryState : uint8_t { FREE, WRITING, COMPLETE, BAD };

enum Client : uint8_t { LEFT, RIGHT, REPLAY, GENERATOR, NOBODY };

enum Counter : uint8_t {
    FRAME_L, FRAME_R, DROP_L, DROP_R, UNPAIRED_L, UNPAIRED_R, PAIR_PASSED, COUNTERS
};

constexpr int kSlots = 3;
constexpr uint32_t kLastAge = 4;
constexpr uint32_t kSerialHalf = 0x80000000u;

inline const char *op_name(Op op)
{
    static const char *const names[] = {"NONE", "TRIGGER", "START", "GUARD", "END_GOOD",
                                        "END_BAD", "SELECT", "LINE_DONE", "RELEASE", "PRESET"};
    return op <= OP_PRESET ? names[op] : "?";
}

inline const char *client_name(Client client)
{
    static const char *const names[] = {"left", "right", "replay", "generator", "none"};
    return names[client];
}

inline const char *counter_name(int counter)
{
    static const char *const names[] = {"FRAMES_L", "FRAMES_R", "DROPS_L", "DROPS_R",
                                        "UNPAIRED_L", "UNPAIRED_R", "PAIRS_PASSED"};
    return names[counter];
}

// a newer than b
inline bool newer(uint32_t a, uint32_t b)
{
    uint32_t distance = a - b;
    return distance >= 1 && distance < kSerialHalf;
}

struct Request {
    bool valid = false;
    Op op = OP_NONE;
    int slot = 0;
    uint32_t count = 0;
    int line = 0;
};

struct Inputs {
    bool trigger = false;
    bool preset = false;
    uint32_t trigger_count = 0;
    int trigger_slot = 0;
    std::array<Request, 2> writer;
    Request reader;
    bool pair_aborted = false;
};

struct Answer {
    bool valid = false;
    bool grant = false;
    bool found = false;
    int slot = 0;
    uint32_t count = 0;
};

struct Entry {
    EntryState state = FREE;
    uint32_t count = 0;
};

// Outcome registered in the decide cycle and written in the update cycle
struct Decision {
    Op op = OP_NONE;
    Client client = NOBODY;
    int slot = 0;
    uint32_t count = 0;
    int line = 0;
    bool grant = false;
    bool found = false;
    EntryState write = FREE;
    std::array<bool, 2> retire{};
    std::array<bool, 2> drop{};
    bool age = false;
    bool good_end = false;
};

// ---------------------------------------------------------------------------
// Reference
// ---------------------------------------------------------------------------

class Reference {
public:
    // Fields
    Entry entry[kSlots][2];
    bool replay_active = false;
    int replay_slot = 0;
    int replay_lines = 0;
    uint32_t last = 0;
    bool last_valid = false;

    // A reset counts as a change, so the replay selects once after it
    bool changed = true;

    // Stages and waits
    Decision update;
    Decision decided;
    bool trigger_wait = false;
    bool preset_wait = false;
    bool count_moved = true;

    // Outputs of the current cycle
    std::array<Answer, 2> writer_answer;
    Answer reader_answer;
    std::array<int, COUNTERS> events{};

    // First request that a correct client would not have sent
    std::string violation;

    void reset() { *this = Reference(); }

    void decide(const Inputs &in)
    {
        decided = Decision();
        events.fill(0);

        if (trigger_wait || preset_wait) {
            if (update.op == OP_NONE && !count_moved) {
                if (trigger_wait) decide_trigger(in);
                else              decide_preset();
            }
        } else if (update.op == OP_TRIGGER || update.op == OP_PRESET) {
            // hold
        } else if (in.reader.valid) {
            decide_reader(in.reader);
        } else if (in.writer[LEFT].valid) {
            decide_writer(LEFT, in.writer[LEFT]);
        } else if (in.writer[RIGHT].valid) {
            decide_writer(RIGHT, in.writer[RIGHT]);
        }

        if (in.pair_aborted) events[PAIR_PASSED]++;
    }

    void clock(const Inputs &in)
    {
        bool set_changed = write(update);

        writer_answer = {};
        reader_answer = Answer();
        if (update.client == LEFT || update.client == RIGHT) {
            if (update.op == OP_START || update.op == OP_GUARD) {
                writer_answer[update.client].valid = true;
                writer_answer[update.client].grant = update.grant;
            }
        } else if (update.client == REPLAY && update.op == OP_SELECT) {
            reader_answer.valid = true;
            reader_answer.found = update.found;
            reader_answer.slot = update.slot;
            reader_answer.count = update.count;
        }

        changed = set_changed || (changed && decided.op != OP_SELECT);
        trigger_wait = (trigger_wait && decided.op != OP_TRIGGER) || in.trigger;
        preset_wait = (preset_wait && decided.op != OP_PRESET) || in.preset;
        count_moved = in.trigger || in.preset;
        update = decided;
    }

private:
    void fail(const char *format, ...) __attribute__((format(printf, 2, 3)))
    {
        if (!violation.empty()) return;
        char text[256];
        va_list args;
        va_start(args, format);
        vsnprintf(text, sizeof text, format, args);
        va_end(args);
        violation = text;
    }

    // Fields as the pending update leaves them, for the request conditions
    Reference projected() const
    {
        Reference copy = *this;
        copy.write(update);
        return copy;
    }

    bool qualifies(int slot) const
    {
        const Entry &left = entry[slot][LEFT];
        const Entry &right = entry[slot][RIGHT];
        if (left.state != COMPLETE || right.state != COMPLETE || left.count != right.count) return false;
        uint32_t distance = left.count - last;
        return !last_valid || (distance >= 2 && distance < kSerialHalf);
    }

    bool guard_hit(int slot, int line) const
    {
        return replay_active && replay_slot == slot && replay_lines <= line;
    }

    void decide_trigger(const Inputs &in)
    {
        decided.op = OP_TRIGGER;
        decided.client = GENERATOR;
        decided.slot = in.trigger_slot;
        decided.count = in.trigger_count;
        for (int eye = 0; eye < 2; eye++) {
            const Entry &own = entry[in.trigger_slot][eye];
            const Entry &other = entry[in.trigger_slot][1 - eye];
            if (own.state == WRITING)
                fail("TRIGGER %u reaches entry %d/%d while WRITING", in.trigger_count, in.trigger_slot, eye);
            decided.retire[eye] = own.state == COMPLETE || own.state == BAD;
            if (own.state == COMPLETE && !(other.state == COMPLETE && other.count == own.count))
                events[eye == LEFT ? UNPAIRED_L : UNPAIRED_R]++;
        }
        decided.age = last_valid && in.trigger_count - last >= kLastAge;
    }

    void decide_preset()
    {
        decided.op = OP_PRESET;
        decided.client = GENERATOR;
        for (int slot = 0; slot < kSlots; slot++) {
            for (int eye = 0; eye < 2; eye++) {
                if (entry[slot][eye].state == WRITING) events[eye == LEFT ? DROP_L : DROP_R]++;
            }
        }
    }

    void decide_writer(Client eye, const Request &request)
    {
        decided.op = request.op;
        decided.client = eye;
        decided.slot = request.slot;
        decided.count = request.count;
        decided.line = request.line;

        Reference after = projected();
        const Entry &seen = entry[request.slot][eye];
        const Entry &expected = after.entry[request.slot][eye];
        bool hit = guard_hit(request.slot, request.line);
        int drop = eye == LEFT ? DROP_L : DROP_R;

        switch (request.op) {
        case OP_START:
            if (expected.state == WRITING || request.line != 0)
                fail("START %u on entry %d/%d that is WRITING", request.count, request.slot, eye);
            decided.grant = !hit;
            decided.write = hit ? BAD : WRITING;
            if (hit) events[drop]++;
            break;
        case OP_GUARD:
        case OP_END_GOOD:
        case OP_END_BAD:
            if (!(expected.state == BAD || (expected.state == WRITING && expected.count == request.count)))
                fail("%s %u on entry %d/%d that is neither BAD nor WRITING with its count",
                     op_name(request.op), request.count, request.slot, eye);
            if (request.op == OP_GUARD) {
                decided.grant = seen.state == WRITING && !hit;
                decided.write = decided.grant ? WRITING : BAD;
                if (seen.state == WRITING && hit) events[drop]++;
            } else if (request.op == OP_END_GOOD) {
                // Any good frame end marks the table changed, even on a BAD entry
                decided.write = seen.state == WRITING ? COMPLETE : BAD;
                decided.good_end = true;
                if (seen.state == WRITING) events[eye == LEFT ? FRAME_L : FRAME_R]++;
            } else {
                decided.write = BAD;
            }
            break;
        default:
            fail("writer request %s", op_name(request.op));
        }
    }

    void decide_reader(const Request &request)
    {
        decided.op = request.op;
        decided.client = REPLAY;
        decided.line = request.line;
        Reference after = projected();

        switch (request.op) {
        case OP_SELECT: {
            if (after.replay_active) fail("SELECT while the replay holds a pair");
            int qualifying = 0;
            for (int slot = 0; slot < kSlots; slot++) {
                if (!qualifies(slot)) continue;
                qualifying++;
                uint32_t count = entry[slot][LEFT].count;
                if (!decided.found || newer(count, decided.count)) {
                    decided.found = true;
                    decided.slot = slot;
                    decided.count = count;
                }
            }
            if (qualifying > 1) events[PAIR_PASSED] += qualifying - 1;
            break;
        }
        case OP_LINE_DONE:
            if (!after.replay_active || after.replay_lines != request.line)
                fail("LINE_DONE %d with %d lines read", request.line, after.replay_lines);
            break;
        case OP_RELEASE:
            if (!after.replay_active) fail("RELEASE while no pair is held");
            break;
        default:
            fail("replay request %s", op_name(request.op));
        }
    }

    // Writes of the update cycle, true when the table changed for a select
    bool write(const Decision &u)
    {
        switch (u.op) {
        case OP_TRIGGER:
            for (int eye = 0; eye < 2; eye++) {
                if (u.retire[eye]) entry[u.slot][eye].state = FREE;
            }
            if (u.age) last_valid = false;
            return true;
        case OP_PRESET:
            for (auto &slot : entry) {
                for (auto &x : slot) x.state = x.state == WRITING ? BAD : FREE;
            }
            last_valid = false;
            return false;
        case OP_START:
            entry[u.slot][u.client].state = u.write;
            entry[u.slot][u.client].count = u.count;
            return false;
        case OP_GUARD:
        case OP_END_GOOD:
        case OP_END_BAD:
            entry[u.slot][u.client].state = u.write;
            return u.good_end;
        case OP_SELECT:
            if (u.found) {
                replay_active = true;
                replay_slot = u.slot;
                replay_lines = 0;
                last = u.count;
                last_valid = true;
            }
            return false;
        case OP_LINE_DONE:
            replay_lines = u.line + 1;
            return false;
        case OP_RELEASE:
            replay_active = false;
            return false;
        default:
            return false;
        }
    }
};

}  // namespace slot
