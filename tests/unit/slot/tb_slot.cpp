// ===========================================================================
// tb_slot.cpp : slot table against its reference, cycle by cycle
// ===========================================================================

#include <cstring>
#include <functional>
#include <string>
#include <vector>

#include "bench.hpp"
#include "random_traffic.hpp"

using namespace slot;

namespace {

// ---------------------------------------------------------------------------
// Client steps
// ---------------------------------------------------------------------------

class Script {
public:
    Script(Bench &bench, int lines) : b(bench), lines(lines) {}

    uint64_t wait_taken(Client client, int limit = 64)
    {
        for (int i = 0; i < limit; i++) {
            b.step();
            if (b.taken_now[client]) return b.cycle - 1;
        }
        b.fail("%s request never taken", client_name(client));
    }

    Answer wait_answer(Client client, int limit = 8)
    {
        for (int i = 0; i < limit; i++) {
            b.step();
            const Answer &a = client == REPLAY ? b.reader_answer_now : b.writer_answer_now[client];
            if (a.valid) return a;
        }
        b.fail("%s answer never came", client_name(client));
    }

    // Trigger, then the cycles in which the table takes it
    void trigger()
    {
        b.trigger();
        b.run(6);
    }

    // START of a frame with the latest count, or of an older one
    void start(Client eye)
    {
        start(eye, b.slot, b.count);
    }

    void start(Client eye, int slot, uint32_t count)
    {
        frame_slot[eye] = slot;
        frame_count[eye] = count;
        b.raise(eye, OP_START, slot, count, 0);
    }

    void guard(Client eye, int line)
    {
        b.raise(eye, OP_GUARD, frame_slot[eye], frame_count[eye], line);
    }

    void end_request(Client eye, Op op)
    {
        b.raise(eye, op, frame_slot[eye], frame_count[eye], lines - 1);
    }

    // Lines first to last, START for line 0, false at the first denial
    bool write(Client eye, int first, int last)
    {
        for (int line = first; line <= last; line++) {
            if (line == 0) start(eye);
            else           guard(eye, line);
            wait_taken(eye);
            if (!wait_answer(eye).grant) return false;
        }
        return true;
    }

    // Returns once the entry is written
    void end(Client eye, Op op)
    {
        end_request(eye, op);
        wait_taken(eye);
        b.step();
    }

    void frame(Client eye)
    {
        b.check(write(eye, 0, lines - 1), "setup frame denied");
        end(eye, OP_END_GOOD);
    }

    void pair()
    {
        frame(LEFT);
        frame(RIGHT);
    }

    Answer select()
    {
        b.raise(REPLAY, OP_SELECT);
        wait_taken(REPLAY);
        return wait_answer(REPLAY);
    }

    // A line read takes a few cycles in the SDRAM at the least
    void read(int first, int last)
    {
        for (int line = first; line <= last; line++) {
            b.step();
            b.raise(REPLAY, OP_LINE_DONE, 0, 0, line);
            wait_taken(REPLAY);
        }
        b.step();
    }

    void release(bool aborted)
    {
        b.raise(REPLAY, OP_RELEASE);
        b.in.pair_aborted = aborted;
        wait_taken(REPLAY);
        b.step();
    }

    // Pair 1 and pair 2 completed, pair 2 replayed, so last is 2
    void replay_two()
    {
        trigger();
        pair();
        trigger();
        pair();
        expect_pair(select(), 2, 2);
        read(0, lines - 1);
        release(false);
    }

    void expect_pair(const Answer &a, uint32_t count, int slot)
    {
        if (!a.found || a.count != count || a.slot != slot) {
            if (a.found) b.fail("SELECT took pair %u in slot %d, expected pair %u in slot %d", a.count, a.slot, count, slot);
            b.fail("SELECT found no pair, expected pair %u in slot %d", count, slot);
        }
    }

    void expect_none(const Answer &a, const char *why)
    {
        if (a.found) b.fail("SELECT took pair %u in slot %d, but %s", a.count, a.slot, why);
    }

    void expect_taken(Client client, uint64_t from, uint64_t at, const char *what)
    {
        const Taken *t = b.taken(client, from);
        if (!t) b.fail("%s never taken, expected in cycle t + %llu", what, (unsigned long long)(at - from));
        if (t->cycle != at)
            b.fail("%s taken in cycle t + %lld, expected t + %llu", what, (long long)(t->cycle - from),
                   (unsigned long long)(at - from));
    }

    Answer replay_answer(uint64_t from)
    {
        const AnswerRecord *a = b.answer(REPLAY, from);
        if (!a) b.fail("SELECT never answered");
        return a->answer;
    }

    bool answer_at(Client client, uint64_t cycle, bool grant)
    {
        const AnswerRecord *a = b.answer(client, cycle);
        return a && a->cycle == cycle && a->answer.grant == grant;
    }

    Bench &b;
    int lines;
    int frame_slot[2] = {0, 0};
    uint32_t frame_count[2] = {0, 0};
};

// ---------------------------------------------------------------------------
// Directed tests
// ---------------------------------------------------------------------------

// Trigger 6 four counts past last alone, then trigger 7 with a preset in the
// next cycle. The drop of last at four counts leaves every held pair
// eligible either way, so the ports show only that last is kept at three.
void trigger_wait(Bench &b)
{
    Script s(b, 4);
    s.replay_two();
    s.trigger();
    s.pair();
    s.trigger();
    s.frame(LEFT);
    s.trigger();
    s.expect_none(s.select(), "pair 3 is one count after last, which a trigger three counts on keeps");

    // Trigger 6 with a START of count 6 from each eye, the right one raised
    // before any writer could
    uint64_t t = b.cycle;
    b.trigger();
    b.step();
    b.raise(REPLAY, OP_SELECT);
    s.start(RIGHT, 0, 6);
    b.step();
    b.step();
    s.start(LEFT, 0, 6);
    b.run(6);
    s.expect_taken(REPLAY, t, t + 4, "SELECT raised at t + 1");
    s.expect_taken(LEFT, t, t + 5, "START 6 of the left eye raised at t + 3");
    s.expect_taken(RIGHT, t, t + 6, "START 6 of the right eye raised at t + 1");
    s.expect_none(s.replay_answer(t), "pair 3 was retired by trigger 6");
    b.check(s.answer_at(LEFT, t + 7, true) && s.answer_at(RIGHT, t + 8, true), "START 6 not granted");
    b.check(s.write(LEFT, 1, 3) && s.write(RIGHT, 1, 3), "frame 6 denied");
    s.end(LEFT, OP_END_GOOD);
    s.end(RIGHT, OP_END_GOOD);
    b.drain();

    // Trigger 7 retires the lone left frame 4, and the preset frees pair 6
    uint64_t unpaired = b.total(UNPAIRED_L);
    t = b.cycle;
    b.trigger();
    b.step();
    b.preset(0xFFFFFFFEu);
    b.raise(REPLAY, OP_SELECT);
    b.step();
    b.step();
    s.start(LEFT, 1, 7);
    b.run(8);
    s.expect_taken(REPLAY, t, t + 7, "SELECT raised at t + 1, after TRIGGER at t + 3 and PRESET at t + 5");
    s.expect_taken(LEFT, t, t + 8, "START 7 raised at t + 3");
    s.expect_none(s.replay_answer(t), "the preset freed pair 6");
    b.drain();
    if (b.total(UNPAIRED_L) != unpaired + 1) b.fail("TRIGGER 7 not decided ahead of PRESET, frame 4 not unpaired");

    // The START of count 7 came too late and is ended at once
    b.check(s.answer_at(LEFT, t + 10, true), "stale START 7 not granted");
    s.end(LEFT, OP_END_BAD);
    s.trigger();
    b.check(b.count == 0xFFFFFFFFu, "generator count");
    s.pair();
    s.expect_pair(s.select(), 0xFFFFFFFFu, 2);
    b.drain();
}

// The replay asks in the cycle of the TRIGGER decision, and pair n - 3 is
// the only one that qualifies
void trigger_hold(Bench &b)
{
    Script s(b, 3);
    s.trigger();
    s.pair();
    s.trigger();
    s.frame(LEFT);
    s.trigger();

    uint64_t t = b.cycle;
    b.trigger();
    b.step();
    b.step();
    b.raise(REPLAY, OP_SELECT);
    b.step();
    s.start(LEFT, 1, 4);
    s.start(RIGHT, 1, 4);
    b.run(6);
    s.expect_taken(REPLAY, t, t + 4, "SELECT raised at t + 2");
    s.expect_taken(LEFT, t, t + 5, "START 4 of the left eye");
    s.expect_taken(RIGHT, t, t + 6, "START 4 of the right eye");
    s.expect_none(s.replay_answer(t), "pair 1 was retired by trigger 4");
    b.check(s.answer_at(LEFT, t + 7, true) && s.answer_at(RIGHT, t + 8, true), "line 0 of slot 1 denied");

    b.check(s.write(LEFT, 1, 2) && s.write(RIGHT, 1, 2), "frame 4 denied");
    s.end(LEFT, OP_END_GOOD);
    s.end(RIGHT, OP_END_GOOD);
    s.expect_pair(s.select(), 4, 1);
    b.drain();
}

// Preset while both eyes write, a complete pair is held and another pair is
// replayed
void preset_drop(Bench &b)
{
    Script s(b, 4);
    s.trigger();
    s.pair();
    s.trigger();
    s.pair();
    s.expect_pair(s.select(), 2, 2);
    s.read(0, 0);
    s.trigger();
    s.pair();
    s.trigger();
    b.check(s.write(LEFT, 0, 1) && s.write(RIGHT, 0, 3), "frame 4 denied before the preset");
    b.drain();
    uint64_t drops_left = b.total(DROP_L);
    uint64_t drops_right = b.total(DROP_R);
    uint64_t frames_right = b.total(FRAME_R);

    uint32_t preset = 0x80000004u;
    b.preset(preset);
    b.run(6);
    b.check(!s.write(LEFT, 2, 2), "GUARD after the preset granted");
    s.end(RIGHT, OP_END_GOOD);
    b.drain();
    b.check(b.total(DROP_L) == drops_left + 1 && b.total(DROP_R) == drops_right + 1,
            "preset drops not counted once in each eye");
    b.check(b.total(FRAME_R) == frames_right, "dropped right frame counted as written");

    s.read(1, 3);
    s.release(false);
    s.expect_none(s.select(), "the preset freed pair 3");
    s.trigger();
    s.pair();
    s.expect_pair(s.select(), preset + 1, 2);
    s.read(0, 3);
    s.release(false);

    // Preset just below last, so that no trigger ages it. Pair P + 1 equals
    // the last count from before the preset and is still taken.
    b.preset(preset);
    b.run(6);
    s.trigger();
    s.pair();
    s.expect_pair(s.select(), preset + 1, 0);
    b.drain();
}

// A writer raises GUARD in the cycle of the PRESET decision
void preset_hold(Bench &b)
{
    Script s(b, 4);
    s.trigger();
    b.check(s.write(LEFT, 0, 1) && s.write(RIGHT, 0, 3), "frame 1 denied before the preset");
    b.drain();
    uint64_t frames_right = b.total(FRAME_R);

    uint64_t p = b.cycle;
    b.preset(100);
    b.step();
    b.step();
    s.guard(LEFT, 2);
    s.end_request(RIGHT, OP_END_GOOD);
    b.run(8);
    s.expect_taken(LEFT, p, p + 4, "GUARD raised at p + 2");
    s.expect_taken(RIGHT, p, p + 5, "END_GOOD raised at p + 2");
    b.check(s.answer_at(LEFT, p + 6, false), "GUARD after PRESET granted");
    b.drain();
    b.check(b.total(FRAME_R) == frames_right, "frame dropped by the preset completed");

    // A GUARD decided in the load cycle comes before PRESET
    s.trigger();
    b.check(s.write(LEFT, 0, 0) && s.write(RIGHT, 0, 0), "frame 101 denied before the preset");
    p = b.cycle;
    b.preset(200);
    s.guard(LEFT, 1);
    b.run(6);
    s.expect_taken(LEFT, p, p, "GUARD raised in the load cycle");
    b.check(s.answer_at(LEFT, p + 2, true), "GUARD decided before PRESET denied");
    b.check(!s.write(LEFT, 2, 2), "GUARD after PRESET granted");
    s.end(RIGHT, OP_END_BAD);
    s.expect_none(s.select(), "every frame was dropped by a preset");
    b.drain();
}

// Preset in the cycle after frame starts are tagged, then a START that
// reaches the table while PRESET waits
void preset_in_flight(Bench &b)
{
    Script s(b, 3);
    uint64_t t = b.cycle;
    b.trigger();
    b.run(6);
    uint64_t drops = b.total(DROP_L) + b.total(DROP_R);

    // Tagged at t + 5, they reach the writers in the load cycle and are
    // dropped there
    b.preset(0x7FFFFFFFu);
    b.step();
    b.raise(REPLAY, OP_SELECT);
    b.run(6);
    s.expect_taken(REPLAY, t, t + 10, "SELECT raised at t + 7, after PRESET at t + 8");
    b.check(!b.taken(LEFT, t) && !b.taken(RIGHT, t), "writer request taken");
    s.expect_none(s.replay_answer(t), "no frame was written");

    // Tagged at t + 1 and preset at t + 2, the START waits behind PRESET
    t = b.cycle;
    b.trigger();
    b.step();
    b.step();
    b.preset(0xFFFFFFFFu);
    b.step();
    s.start(RIGHT, 2, 0x80000000u);
    b.run(6);
    s.expect_taken(RIGHT, t, t + 6, "START raised at t + 3, after TRIGGER at t + 2 and PRESET at t + 4");
    b.check(s.answer_at(RIGHT, t + 8, true), "late START denied");
    s.end(RIGHT, OP_END_BAD);
    b.drain();
    b.check(b.total(DROP_L) + b.total(DROP_R) == drops, "table counted a drop that the writers own");

    s.trigger();
    b.check(b.count == 0, "generator count");
    s.pair();
    s.expect_pair(s.select(), 0, 0);
    b.drain();
}

// Pair last + 1 is the only complete pair when trigger last + 4 retires
// it, and the replay asks in the cycles around that trigger
void trigger_retire(Bench &b, int offset)
{
    Script s(b, 3);
    s.replay_two();
    s.trigger();
    s.pair();
    s.trigger();
    s.frame(LEFT);
    s.trigger();
    s.frame(LEFT);

    uint64_t t = b.cycle + 4;
    while (b.cycle <= t + 8) {
        if (b.cycle == t + offset) b.raise(REPLAY, OP_SELECT);
        if (b.cycle == t) b.trigger();
        b.step();
    }
    uint64_t at = offset <= 0 ? t + offset : offset <= 4 ? t + 4 : t + offset;
    s.expect_taken(REPLAY, t + offset, at, "SELECT");
    s.expect_none(s.replay_answer(at), "pair 3 is one count after last");
    b.drain();
}

// Pair n is taken just before trigger n + 2, four counts past the old
// last, and aborted during line 0
void trigger_after_select(Bench &b, int offset)
{
    Script s(b, 3);
    s.replay_two();
    s.trigger();
    s.frame(LEFT);
    s.trigger();
    s.pair();
    s.trigger();
    s.frame(LEFT);

    uint64_t t = b.cycle + 4;
    while (b.cycle <= t + 8) {
        if (b.cycle == t + offset) b.raise(REPLAY, OP_SELECT);
        if (b.cycle == t) b.trigger();
        b.step();
    }
    uint64_t at = offset <= 0 ? t + offset : t + 4;
    s.expect_taken(REPLAY, t + offset, at, "SELECT");
    s.expect_pair(s.replay_answer(at), 4, 1);
    uint64_t passed = b.total(PAIR_PASSED);
    s.release(true);
    s.expect_none(s.select(), "pair 4 was aborted and is last");
    s.pair();
    s.expect_pair(s.select(), 6, 0);
    b.drain();
    b.check(b.total(PAIR_PASSED) == passed + 1, "aborted pair not counted in PAIRS_PASSED");
}

// Line k of the held slot is denied while replay_lines <= k
void guard(Bench &b)
{
    Script s(b, 6);
    s.trigger();
    s.pair();
    s.expect_pair(s.select(), 1, 1);
    s.trigger();
    s.trigger();
    s.trigger();
    b.drain();
    uint64_t drops_left = b.total(DROP_L);
    uint64_t drops_right = b.total(DROP_R);

    // Frame 4 in the held slot
    b.check(!s.write(RIGHT, 0, 0), "line 0 granted with no line read");
    s.read(0, 0);
    b.check(s.write(LEFT, 0, 0), "line 0 denied with one line read");
    s.read(1, 1);
    b.check(s.write(LEFT, 1, 1), "line 1 denied with two lines read");
    s.read(2, 2);
    b.check(s.write(LEFT, 2, 2), "line 2 denied with three lines read");
    b.check(!s.write(LEFT, 3, 3), "line 3 granted with three lines read");
    b.drain();
    b.check(b.total(DROP_L) == drops_left + 1 && b.total(DROP_R) == drops_right + 1,
            "guard denials not counted once in each eye");

    // Frame 5 in another slot
    s.trigger();
    s.frame(LEFT);
    s.trigger();
    s.trigger();

    // Frame 7: a GUARD decided in the update cycle of LINE_DONE sees the
    // lines before it
    b.check(s.write(LEFT, 0, 2), "frame 7 denied below the lines read");
    uint64_t c = b.cycle;
    b.raise(REPLAY, OP_LINE_DONE, 0, 0, 3);
    s.guard(LEFT, 3);
    b.run(5);
    s.expect_taken(REPLAY, c, c, "LINE_DONE 3");
    s.expect_taken(LEFT, c, c + 1, "GUARD 3");
    b.check(s.answer_at(LEFT, c + 3, false), "GUARD 3 in the update cycle of LINE_DONE 3 granted");

    // A GUARD decided in the update cycle of RELEASE sees the slot held
    b.check(s.write(RIGHT, 0, 3), "frame 7 denied below the lines read");
    c = b.cycle;
    b.raise(REPLAY, OP_RELEASE);
    s.guard(RIGHT, 4);
    b.run(5);
    s.expect_taken(REPLAY, c, c, "RELEASE");
    s.expect_taken(RIGHT, c, c + 1, "GUARD 4");
    b.check(s.answer_at(RIGHT, c + 3, false), "GUARD 4 in the update cycle of RELEASE granted");

    // Released, the slot takes every line
    s.trigger();
    s.trigger();
    s.trigger();
    s.pair();
    s.expect_pair(s.select(), 10, 1);
    b.drain();
}

// ---------------------------------------------------------------------------
// Runs
// ---------------------------------------------------------------------------

struct Test {
    std::string name;
    std::function<void(Bench &)> body;
};

std::vector<Test> directed_tests()
{
    std::vector<Test> tests = {
        {"tb_slot_trigger_wait", trigger_wait},
        {"tb_slot_trigger_hold", trigger_hold},
        {"tb_slot_preset_drop", preset_drop},
        {"tb_slot_preset_hold", preset_hold},
        {"tb_slot_preset_in_flight", preset_in_flight},
        {"tb_slot_guard", guard},
    };
    for (int offset = -2; offset <= 5; offset++) {
        tests.push_back({"tb_slot_trigger_retire/t" + std::string(offset < 0 ? "" : "+") + std::to_string(offset),
                         [offset](Bench &b) { trigger_retire(b, offset); }});
    }
    for (int offset = -3; offset <= 1; offset++) {
        tests.push_back({"tb_slot_trigger_after_select/t" + std::string(offset < 0 ? "" : "+") +
                             std::to_string(offset),
                         [offset](Bench &b) { trigger_after_select(b, offset); }});
    }
    return tests;
}

bool report(const std::string &name, const std::function<void(Bench &)> &body)
{
    Bench bench;
    try {
        body(bench);
    } catch (const Failure &failure) {
        printf("FAIL %s: %s\n", name.c_str(), failure.what());
        return false;
    }
    printf("PASS %s (%llu cycles, %llu operations)\n", name.c_str(), (unsigned long long)bench.cycle,
           (unsigned long long)bench.operations);
    return true;
}

const char *option(int argc, char **argv, const char *name)
{
    size_t length = strlen(name);
    for (int i = 1; i < argc; i++) {
        if (argv[i][0] == '+' && strncmp(argv[i] + 1, name, length) == 0 && argv[i][length + 1] == '=')
            return argv[i] + length + 2;
    }
    return nullptr;
}

}  // namespace

int main(int argc, char **argv)
{
    Verilated::commandArgs(argc, argv);
    setvbuf(stdout, nullptr, _IOLBF, 0);
    const char *only = option(argc, argv, "test");
    const char *seeds = option(argc, argv, "seeds");
    const char *operations = option(argc, argv, "operations");

    int failed = 0;
    int run = 0;
    for (const Test &test : directed_tests()) {
        if (only && test.name.rfind(only, 0) != 0) continue;
        run++;
        failed += !report(test.name, test.body);
    }

    // Random traffic, seeds first to last
    int first = 1, last = 0;
    if (seeds && sscanf(seeds, "%d-%d", &first, &last) < 2) last = first;
    for (int seed = first; seed <= last; seed++) {
        RandomOptions options;
        options.seed = seed;
        if (operations) options.operations = strtoull(operations, nullptr, 10);
        std::string name = "tb_slot_random/seed" + std::to_string(seed);
        RandomStats stats;
        run++;
        bool passed = report(name, [&](Bench &b) { RandomTraffic(b, options, stats).run(); });
        failed += !passed;
        printf("  %llu cycles, %llu triggers, %llu presets, %llu resets, %llu frames, %llu denied, "
               "%llu late starts, %llu bad ends, %llu pairs, %llu empty selects, %llu aborts\n",
               (unsigned long long)stats.cycles, (unsigned long long)stats.triggers,
               (unsigned long long)stats.presets, (unsigned long long)stats.resets,
               (unsigned long long)stats.frames, (unsigned long long)stats.denied,
               (unsigned long long)stats.stale, (unsigned long long)stats.bad_ends,
               (unsigned long long)stats.pairs, (unsigned long long)stats.empty_selects,
               (unsigned long long)stats.aborts);
        if (passed) {
            printf("  events:");
            for (int counter = 0; counter < COUNTERS; counter++)
                printf(" %s %llu", counter_name(counter), (unsigned long long)stats.events[counter]);
            printf("\n");
        }
    }

    if (run == 0) {
        printf("FAIL no test selected\n");
        return 1;
    }
    printf("%s %d of %d\n", failed ? "FAIL" : "PASS", run - failed, run);
    return failed ? 1 : 0;
}
