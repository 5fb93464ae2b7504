// ===========================================================================
// bench.hpp : slot table ports driven cycle by cycle
// ===========================================================================
#pragma once

#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <memory>
#include <stdexcept>
#include <string>
#include <vector>

#include "Vslot_table.h"
#include "slot_reference.hpp"
#include "verilated.h"

namespace slot {

// Counter events may leave the table later than the answer, so each one is
// matched against the reference within this many cycles of its decision.
constexpr int kEventWindow = 8;

struct Failure : std::runtime_error {
    using std::runtime_error::runtime_error;
};

struct Taken {
    uint64_t cycle;
    Client client;
    Op op;
};

struct AnswerRecord {
    uint64_t cycle;
    Client client;
    Answer answer;
};

class Bench {
public:
    Inputs in;
    uint32_t count = 0;
    int slot = 0;
    uint64_t cycle = 0;
    uint64_t operations = 0;
    Reference ref;

    // What the clients saw in the cycle just stepped
    std::array<bool, 3> taken_now{};
    std::array<Answer, 2> writer_answer_now;
    Answer reader_answer_now;
    bool changed_now = false;

    std::vector<Taken> taken_log;
    std::vector<AnswerRecord> answer_log;
    std::array<uint64_t, COUNTERS> dut_total{};
    std::array<uint64_t, COUNTERS> ref_total{};

    // An assertion of the table fails the test rather than the program
    Bench() : dut(new Vslot_table)
    {
        Verilated::threadContextp()->fatalOnError(false);
        reset();
    }
    ~Bench() { dut->final(); }

    [[noreturn]] void fail(const char *format, ...) __attribute__((format(printf, 2, 3)))
    {
        char text[512];
        va_list args;
        va_start(args, format);
        vsnprintf(text, sizeof text, format, args);
        va_end(args);
        std::string message = "cycle " + std::to_string(cycle) + ": " + text;
        for (const std::string &line : trace) message += "\n    " + line;
        throw Failure(message);
    }

    void check(bool condition, const char *what)
    {
        if (!condition) fail("%s", what);
    }

    // Asynchronous assertion, released between edges
    void reset()
    {
        in = Inputs();
        count = 0;
        slot = 0;
        drive();
        dut->clk = 0;
        dut->rst_n = 0;
        dut->eval();
        for (int i = 0; i < 2; i++) {
            dut->clk = 1;
            dut->eval();
            dut->clk = 0;
            dut->eval();
            cycle++;
        }
        dut->rst_n = 1;
        dut->eval();
        ref.reset();
        history.clear();
        ref_total = dut_total;
    }

    void raise(Client client, Op op, int request_slot = 0, uint32_t request_count = 0, int line = 0)
    {
        Request &request = client == REPLAY ? in.reader : in.writer[client];
        if (request.valid) fail("%s raises %s over a pending %s", client_name(client), op_name(op), op_name(request.op));
        request = Request{true, op, request_slot, request_count, line};
    }

    void trigger() { in.trigger = true; }

    void preset(uint32_t value)
    {
        in.preset = true;
        preset_value = value;
    }

    void step()
    {
        if (in.trigger && in.preset) fail("testbench: trigger and preset load in one cycle");

        drive();
        dut->clk = 0;
        dut->eval();

        Inputs seen = in;
        seen.trigger_count = count;
        seen.trigger_slot = slot;
        ref.decide(seen);
        if (!ref.violation.empty()) fail("testbench sent a request out of protocol: %s", ref.violation.c_str());

        record();
        compare();

        // Edge
        dut->clk = 1;
        dut->eval();
        ref.clock(seen);
        if (Verilated::gotError()) {
            Verilated::threadContextp()->gotError(false);
            Verilated::threadContextp()->gotFinish(false);
            fail("slot_table stopped on one of its own assertions");
        }

        for (int eye = 0; eye < 2; eye++) {
            if (taken_now[eye]) in.writer[eye].valid = false;
        }
        if (taken_now[REPLAY]) in.reader.valid = false;
        if (in.trigger) {
            count++;
            slot = slot == 2 ? 0 : slot + 1;
        }
        if (in.preset) count = preset_value;
        in.trigger = false;
        in.preset = false;
        in.pair_aborted = false;
        cycle++;
    }

    void run(int cycles)
    {
        for (int i = 0; i < cycles; i++) step();
    }

    // Idle cycles until every counter event has left the table
    void drain()
    {
        run(kEventWindow + 1);
        for (int counter = 0; counter < COUNTERS; counter++) {
            if (dut_total[counter] != ref_total[counter])
                fail("%s counted %llu times, expected %llu", counter_name(counter),
                     (unsigned long long)dut_total[counter], (unsigned long long)ref_total[counter]);
        }
    }

    uint64_t total(Counter counter) const { return dut_total[counter]; }

    const Taken *taken(Client client, uint64_t from) const
    {
        for (const Taken &t : taken_log) {
            if (t.client == client && t.cycle >= from) return &t;
        }
        return nullptr;
    }

    const AnswerRecord *answer(Client client, uint64_t from) const
    {
        for (const AnswerRecord &a : answer_log) {
            if (a.client == client && a.cycle >= from) return &a;
        }
        return nullptr;
    }

private:
    std::unique_ptr<Vslot_table> dut;

    void drive()
    {
        dut->trigger = in.trigger;
        dut->preset = in.preset;
        dut->trigger_count = count;
        dut->trigger_slot = slot;
        dut->writer_req = (in.writer[LEFT].valid ? 1 : 0) | (in.writer[RIGHT].valid ? 2 : 0);
        for (int eye = 0; eye < 2; eye++) {
            const Request &request = in.writer[eye];
            dut->writer_op[eye] = request.valid ? request.op : OP_NONE;
            dut->writer_slot[eye] = request.slot;
            dut->writer_count[eye] = request.count;
            dut->writer_next[eye] = request.count + 1;
            dut->writer_line[eye] = request.line;
        }
        dut->reader_req = in.reader.valid;
        dut->reader_op = in.reader.valid ? in.reader.op : OP_NONE;
        dut->reader_line = in.reader.line;
        dut->pair_aborted = in.pair_aborted;
    }
    std::deque<std::string> trace;

    // The last cycles before a failure, as the reference sees them
    void record()
    {
        char text[400];
        int used = snprintf(text, sizeof text, "%6llu count %u slot %d%s%s | decided %s %s", (unsigned long long)cycle,
                            count, slot, in.trigger ? " trigger" : "", in.preset ? " preset" : "",
                            client_name(ref.decided.client), op_name(ref.decided.op));
        for (int client = LEFT; client <= REPLAY; client++) {
            const Request &r = client == REPLAY ? in.reader : in.writer[client];
            if (r.valid)
                used += snprintf(text + used, sizeof text - used, " | %s %s %u/%d/%d", client_name(Client(client)),
                                 op_name(r.op), r.count, r.slot, r.line);
        }
        used += snprintf(text + used, sizeof text - used, " | entries");
        for (int s = 0; s < kSlots; s++) {
            for (int e = 0; e < 2; e++)
                used += snprintf(text + used, sizeof text - used, " %c%u", "FWCB"[ref.entry[s][e].state],
                                 ref.entry[s][e].count);
        }
        snprintf(text + used, sizeof text - used, " | replay %d/%d/%d last %d/%u changed %d", ref.replay_active,
                 ref.replay_slot, ref.replay_lines, ref.last_valid, ref.last, ref.changed);
        trace.push_back(text);
        if (trace.size() > 14) trace.pop_front();
    }

    uint32_t preset_value = 0;
    std::deque<std::array<uint64_t, COUNTERS>> history;

    void compare()
    {
        // Requests taken
        taken_now = {(dut->writer_taken & 1) != 0, (dut->writer_taken & 2) != 0, dut->reader_taken != 0};
        for (int client = LEFT; client <= REPLAY; client++) {
            bool expected = ref.decided.client == client;
            const Request &request = client == REPLAY ? in.reader : in.writer[client];
            if (taken_now[client] && !request.valid)
                fail("%s taken without a request", client_name(Client(client)));
            if (taken_now[client] != expected)
                fail("%s %s %s, the reference %s %s", client_name(Client(client)), op_name(request.op),
                     taken_now[client] ? "taken" : "not taken",
                     ref.decided.op == OP_NONE ? "decides nothing" : "decides",
                     ref.decided.op == OP_NONE ? "" : op_name(ref.decided.op));
            if (taken_now[client]) {
                taken_log.push_back({cycle, Client(client), request.op});
                operations++;
            }
        }
        if (ref.decided.client == GENERATOR) operations++;

        // Answers
        for (int eye = 0; eye < 2; eye++) {
            Answer &seen = writer_answer_now[eye];
            seen = Answer();
            seen.valid = (dut->writer_answer >> eye) & 1;
            seen.grant = (dut->writer_grant >> eye) & 1;
            const Answer &expected = ref.writer_answer[eye];
            if (seen.valid != expected.valid)
                fail("%s answer %s, expected %s", client_name(Client(eye)), seen.valid ? "given" : "missing",
                     expected.valid ? "one" : "none");
            if (seen.valid && seen.grant != expected.grant)
                fail("%s line %s, expected %s", client_name(Client(eye)), seen.grant ? "granted" : "denied",
                     expected.grant ? "granted" : "denied");
            if (seen.valid) answer_log.push_back({cycle, Client(eye), seen});
        }
        Answer &seen = reader_answer_now;
        seen = Answer();
        seen.valid = dut->reader_answer;
        seen.found = dut->reader_found;
        seen.slot = dut->reader_slot;
        seen.count = dut->reader_count;
        const Answer &expected = ref.reader_answer;
        if (seen.valid != expected.valid)
            fail("replay answer %s, expected %s", seen.valid ? "given" : "missing", expected.valid ? "one" : "none");
        if (seen.valid && (seen.found != expected.found ||
                           (seen.found && (seen.slot != expected.slot || seen.count != expected.count)))) {
            char got[64], want[64];
            snprintf(got, sizeof got, seen.found ? "pair %u in slot %d" : "no pair", seen.count, seen.slot);
            snprintf(want, sizeof want, expected.found ? "pair %u in slot %d" : "no pair", expected.count,
                     expected.slot);
            fail("SELECT answered %s, expected %s", got, want);
        }
        if (seen.valid) answer_log.push_back({cycle, REPLAY, seen});

        changed_now = dut->changed;
        if (changed_now != ref.changed)
            fail("changed is %d, expected %d", changed_now, ref.changed);

        // Counter events
        const uint8_t pulses[COUNTERS] = {dut->evt_frame_l,    dut->evt_frame_r,    dut->evt_drop_l,
                                          dut->evt_drop_r,     dut->evt_unpaired_l, dut->evt_unpaired_r,
                                          dut->evt_pair_passed};
        for (int counter = 0; counter < COUNTERS; counter++) {
            dut_total[counter] += pulses[counter];
            ref_total[counter] += ref.events[counter];
            if (dut_total[counter] > ref_total[counter])
                fail("%s event with no cause (%llu seen, %llu expected)", counter_name(counter),
                     (unsigned long long)dut_total[counter], (unsigned long long)ref_total[counter]);
        }
        history.push_back(ref_total);
        if (history.size() > kEventWindow) {
            for (int counter = 0; counter < COUNTERS; counter++) {
                if (dut_total[counter] < history.front()[counter])
                    fail("%s event missing for %d cycles (%llu seen, %llu expected)", counter_name(counter),
                         kEventWindow, (unsigned long long)dut_total[counter],
                         (unsigned long long)history.front()[counter]);
            }
            history.pop_front();
        }
    }
};

}  // namespace slot
