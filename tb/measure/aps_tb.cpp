#include "Vrx_aps.h"
#include "bench.h"
#include "otn_model.h"

#include <array>
#include <deque>
#include <vector>

namespace {

constexpr int period = 1088;

// the registered DEFECTS words reach the live hold inputs two clocks after
// the step or the alarm that changes them
constexpr int live_lag = 2;

struct Decision {
    bool clean = true;
    int level = 0;
    std::uint32_t aps = 0;
    int stat = otn::stat_normal;
};

struct Change {
    std::uint64_t clock = 0;
    std::uint32_t value = 0;
};

struct Bench : Checks {
    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Vrx_aps> top;
    std::mt19937_64 random;
    otn::ApsMonitor model;

    // the defect states as rx_defects has them in the clock, before the
    // registers that the live inputs read
    bool sm_fail = false;
    int pm_accepted = otn::stat_normal;
    int pm_last = otn::stat_normal;
    int pm_run = 0;
    std::deque<std::pair<bool, bool>> live_line;

    bool model_sm = false;
    bool model_pm = false;
    std::uint64_t matched = 0;
    std::array<std::vector<Change>, 8> changes{};

    // the spec's rule kept apart from the model: the last clock that set
    // every run to 0, and the qualifying frames of each level since then
    std::uint64_t restarted = 0;
    bool hold_before = false;
    std::array<std::vector<std::pair<std::uint64_t, std::uint32_t>>, 8> qualified_since{};

    explicit Bench(std::uint64_t seed) : context(new VerilatedContext), random(seed)
    {
        top.reset(new Vrx_aps(context.get()));
        top->clk = 0;
        top->rst_n = 0;
        idle_inputs();
        top->eval();
    }

    void idle_inputs()
    {
        top->frame_decided = 0;
        top->frame_clean = 0;
        top->frame_level = 0;
        top->frame_aps = 0;
        top->frame_pm_stat = 0;
        top->sm_tsf_step = 0;
        top->pm_signal_step = 0;
        top->change_clear = 0;
    }

    static bool signal(int stat) { return stat == otn::stat_ais || stat == otn::stat_oci || stat == otn::stat_lck; }

    void edge()
    {
        top->clk = 1;
        top->eval();
        context->timeInc(1);
        top->clk = 0;
        top->eval();
        context->timeInc(1);
    }

    void reset()
    {
        idle_inputs();
        top->sm_tsf = 0;
        top->pm_signal = 0;
        top->rst_n = 0;
        for (int i = 0; i < 3; ++i)
            edge();
        top->rst_n = 1;
        model.reset();
        sm_fail = false;
        pm_accepted = pm_last = otn::stat_normal;
        pm_run = 0;
        live_line.assign(live_lag, {false, false});
        model_sm = model_pm = false;
        for (auto& list : changes)
            list.clear();
        restarted = clock;
        hold_before = false;
        for (auto& list : qualified_since)
            list.clear();
        check(top->change == 0 && top->status == 0 && top->change_event == 0 && top->accepted[0] == 0 &&
                  top->accepted[7] == 0,
              "reset-values", "APS_CHANGE " + hex(top->change) + " APS_STATUS " + hex(top->status) + " after reset");
    }

    std::array<std::uint32_t, otn::trail_count> words(bool sm, bool pm) const
    {
        std::array<std::uint32_t, otn::trail_count> w{};
        w[otn::sm_trail] = otn::defect_monitored | (sm ? otn::defect_tsf : 0);
        w[otn::pm_trail] = otn::defect_monitored | (pm ? otn::defect_tsf | otn::defect_ais : 0);
        return w;
    }

    // one core clock, with a decision or without; the model takes the live
    // defects, then the frame, then the clear of the clock
    void step(const Decision* decision = nullptr, std::uint8_t clear = 0)
    {
        idle_inputs();
        bool pm_signal_step = signal(pm_accepted);
        if (decision) {
            top->frame_decided = 1;
            top->frame_clean = decision->clean;
            top->frame_level = static_cast<std::uint8_t>(decision->level & 7);
            top->frame_aps = decision->aps;
            top->frame_pm_stat = static_cast<std::uint8_t>(decision->stat & 7);
            if (decision->clean) {
                int run = decision->stat == pm_last && pm_run > 0 ? std::min(pm_run + 1, 3) : 1;
                pm_last = decision->stat;
                pm_run = run;
                if (run == 3)
                    pm_accepted = decision->stat;
                pm_signal_step = signal(pm_accepted);
            }
            top->sm_tsf_step = sm_fail;
            top->pm_signal_step = pm_signal_step;
        }
        auto [live_sm, live_pm] = live_line.front();
        top->sm_tsf = live_sm;
        top->pm_signal = live_pm;
        top->change_clear = clear;
        top->eval();

        if (live_sm != model_sm || live_pm != model_pm) {
            model.defects(words(live_sm, live_pm));
            model_sm = live_sm;
            model_pm = live_pm;
        }
        int level = -1;
        if (decision) {
            otn::MeasureFrame f;
            f.in_frame = decision->clean;
            f.mfas = static_cast<otn::u8>(decision->level & 7);
            f.aps = decision->aps;
            f.status[otn::pm_trail] = static_cast<otn::u8>(decision->stat & 7);
            f.defects = words(sm_fail, pm_signal_step);
            level = model.frame(clock, f);
        }
        if (clear)
            model.clear_changes(clock, clear);

        // the rule of the specification, apart from the model
        bool hold_now = live_sm || live_pm;
        if (hold_now && !hold_before)
            restart_all();
        hold_before = hold_now;
        if (decision) {
            bool hold_step = sm_fail || pm_signal_step;
            if (!decision->clean || hold_step)
                restart_all();
            else if (signal(decision->stat & 7))
                qualified_since[static_cast<std::size_t>(decision->level & 7)].clear();
            else
                qualified_since[static_cast<std::size_t>(decision->level & 7)].push_back({clock, decision->aps});
        }

        compare_event(level);
        edge();
        compare();
        ++clock;
        live_line.push_back({sm_fail, signal(pm_accepted)});
        live_line.pop_front();
    }

    void restart_all()
    {
        restarted = clock;
        for (auto& list : qualified_since)
            list.clear();
    }

    // the change pulse and its data in the decision clock
    void compare_event(int level)
    {
        std::uint8_t events = top->change_event;
        std::uint8_t want = level >= 0 ? static_cast<std::uint8_t>(1u << level) : 0;
        bool same = events == want;
        if (same && level >= 0)
            same = top->change_data[level] == model.accepted(level);
        check(same, "change-event",
              "change_event " + hex(events) + ", model " + hex(want) +
                  (level >= 0 ? " with " + hex(top->change_data[level]) + ", model " + hex(model.accepted(level)) : ""));
        for (int l = 0; l < 8; ++l)
            if ((events >> l) & 1)
                changes[static_cast<std::size_t>(l)].push_back({clock, top->change_data[l]});
    }

    void compare()
    {
        bool same = top->change == model.change_flags() && top->status == model.status();
        for (int l = 0; l < 8 && same; ++l)
            same = top->accepted[l] == model.accepted(l);
        if (same && !bad_expectation) {
            ++matched;
            return;
        }
        std::string got = "APS_CHANGE " + hex(top->change) + " APS_STATUS " + hex(top->status) + " APS_RX";
        std::string want = "model " + hex(model.change_flags()) + " " + hex(model.status()) + " APS_RX";
        for (int l = 0; l < 8; ++l) {
            got += " " + hex(top->accepted[l]);
            want += " " + hex(model.accepted(l));
        }
        check(same, "model", got + ", " + want);
    }

    void idle(int clocks)
    {
        for (int i = 0; i < clocks; ++i)
            step();
    }

    // a frame period that ends with its decision
    void period_of(const Decision& decision, int clocks = period)
    {
        idle(clocks - 1);
        step(&decision);
    }
};

// Frames are numbered as the far end sends them, so frame n is of level n mod 8.
struct Far {
    Bench& b;
    std::uint64_t frame = 0;
    std::array<std::uint32_t, 8> value{};

    Decision next(bool clean = true)
    {
        Decision d;
        d.clean = clean;
        d.level = static_cast<int>(frame & 7);
        d.aps = value[frame & 7];
        ++frame;
        return d;
    }

    void frames(int count)
    {
        for (int i = 0; i < count; ++i)
            b.period_of(next());
    }

    // a period out of frame, decided at the level of its fill words or of
    // whatever the stream carries, its frame lost
    Decision lost(int level)
    {
        Decision d;
        d.clean = false;
        d.level = level;
        d.aps = 0xffffffffu;
        ++frame;
        return d;
    }
};

// Each level must accept its new value at the third qualifying frame of its
// level after the last restart, and at no other frame.
void expect_thirds(Bench& b, const std::array<std::uint32_t, 8>& value, std::uint64_t since,
                   const std::array<std::uint64_t, 8>& third, const std::string& name)
{
    for (int l = 0; l < 8; ++l) {
        const std::vector<Change>& list = b.changes[static_cast<std::size_t>(l)];
        const Change* first = nullptr;
        for (const Change& c : list)
            if (c.clock >= since) {
                first = &c;
                break;
            }
        std::uint64_t want = third[static_cast<std::size_t>(l)];
        if (b.wrong("after-hold"))
            want += period;
        b.check(first && first->clock == want && first->value == value[static_cast<std::size_t>(l)], "after-hold",
                name + ": level " + std::to_string(l) + " accepted " +
                    (first ? hex(first->value) + " in clock " + std::to_string(first->clock)
                           : std::string("nothing")) +
                    ", its third frame after the hold is in clock " + std::to_string(want));
    }
}

// the clocks of each level's third qualifying frame since the last restart,
// once the frames have been run
std::array<std::uint64_t, 8> thirds(const Bench& b)
{
    std::array<std::uint64_t, 8> at{};
    for (int l = 0; l < 8; ++l) {
        const auto& list = b.qualified_since[static_cast<std::size_t>(l)];
        at[static_cast<std::size_t>(l)] = list.size() >= 3 ? list[2].first : 0;
    }
    return at;
}

// the old values accepted, then two frames of a new value at every level
// from frame f0, a multiple of 8
std::uint64_t prepare(Bench& b, Far& far, std::uint32_t tag)
{
    b.reset();
    far.frame = 8 * (b.random() % 32);
    for (int l = 0; l < 8; ++l)
        far.value[static_cast<std::size_t>(l)] = 0x0a000000u | tag << 8 | static_cast<std::uint32_t>(l);
    far.frames(24);
    b.idle(100);
    b.step(nullptr, 0xff);
    for (int l = 0; l < 8; ++l)
        far.value[static_cast<std::size_t>(l)] = 0x5b000000u | tag << 8 | static_cast<std::uint32_t>(l);
    std::uint64_t since = b.clock;
    far.frames(16);
    return since;
}

void finish_episode(Bench& b, Far& far, std::uint64_t since, const std::string& name)
{
    std::uint64_t resumed = b.clock;
    far.frames(24);
    std::array<std::uint64_t, 8> third = thirds(b);
    for (int l = 0; l < 8; ++l)
        if (b.qualified_since[static_cast<std::size_t>(l)].empty() ||
            b.qualified_since[static_cast<std::size_t>(l)].front().first < resumed)
            b.check(false, "testbench", name + ": level " + std::to_string(l) + " restarted before the hold ended");
    expect_thirds(b, far.value, since, third, name);
}

// The input: line down once frame f0 + 15 + s has been sent, the
// frames f0 + 16 to f0 + 15 + s still in the receive path and decided with
// SM TSF, the line-down periods decided at level 7, then periods out of
// frame while the aligner re-acquires at another bit offset.
void holds_part(Bench& b)
{
    Far far{b};
    std::uint32_t tag = 0;
    for (int down : {650, 15066, 9 * period + 300}) {
        for (int s = 0; s < 8; ++s) {
            std::uint64_t since = prepare(b, far, ++tag);
            int before = static_cast<int>(b.random() % 200) + 20;
            b.idle(before);
            int to_decision = period - before;
            int down_left = down;
            int pipeline = s;
            int out_of_frame = 1 + static_cast<int>(b.random() % 3);
            b.sm_fail = true;
            while (true) {
                if (down_left == 0)
                    b.sm_fail = false;
                if (--to_decision > 0) {
                    b.step();
                } else if (pipeline > 0) {
                    --pipeline;
                    Decision d = far.next();
                    b.step(&d);
                } else if (b.sm_fail) {
                    Decision d = far.lost(7);
                    b.step(&d);
                } else if (out_of_frame > 0) {
                    --out_of_frame;
                    Decision d = far.lost(static_cast<int>(b.random() % 8));
                    b.step(&d);
                } else {
                    ++far.frame;
                    break;
                }
                if (to_decision == 0)
                    to_decision = period;
                if (down_left > 0)
                    --down_left;
            }
            finish_episode(b, far, since, "line down of " + std::to_string(down) + " clocks, s " + std::to_string(s));
        }
    }

    // SM TSF in frame (a TIM action) over one to three frames
    for (int frames = 1; frames <= 3; ++frames) {
        std::uint64_t since = prepare(b, far, ++tag);
        b.idle(300);
        b.sm_fail = true;
        far.frames(frames);
        b.idle(300);
        b.sm_fail = false;
        finish_episode(b, far, since, "sm tsf over " + std::to_string(frames) + " frames");
    }

    // SM TSF that rises and falls between two decisions
    {
        std::uint64_t since = prepare(b, far, ++tag);
        b.idle(300);
        b.sm_fail = true;
        b.idle(40);
        b.sm_fail = false;
        finish_episode(b, far, since, "sm tsf between two decisions");
    }

    // PM dAIS from three or four frames of STAT 111, cleared by three of 001
    for (int frames = 3; frames <= 4; ++frames) {
        std::uint64_t since = prepare(b, far, ++tag);
        for (int k = 0; k < frames; ++k) {
            Decision d = far.next();
            d.stat = otn::stat_ais;
            d.aps = 0xffffffffu;
            b.period_of(d);
        }
        far.frames(2);
        finish_episode(b, far, since, "pm dAIS from " + std::to_string(frames) + " frames");
    }
}

// random frames, holds, clears and levels against the model in every clock
void random_part(Bench& b)
{
    b.reset();
    Far far{b};
    std::array<std::uint32_t, 4> values = {0x11111111u, 0x22222222u, 0x33333333u, 0x44444444u};
    for (int l = 0; l < 8; ++l)
        far.value[static_cast<std::size_t>(l)] = values[0];
    for (int n = 0; n < 6000; ++n) {
        std::uint64_t draw = b.random() % 100;
        if (draw < 6)
            far.value[b.random() % 8] = values[b.random() % 4];
        if (draw >= 10 && draw < 13)
            b.sm_fail = !b.sm_fail;
        int clocks = 8 + static_cast<int>(b.random() % 40);
        std::uint8_t clear = draw % 7 == 0 ? static_cast<std::uint8_t>(b.random()) : 0;
        b.idle(clocks - 1);
        Decision d = far.next(b.random() % 16 != 0);
        if (b.random() % 12 == 0)
            d.stat = static_cast<int>(b.random() % 8);
        if (b.random() % 20 == 0)
            d.level = static_cast<int>(b.random() % 8);
        b.step(&d, clear);
    }
    b.idle(50);
}

}

int main(int argc, char** argv)
{
    std::uint64_t seed = 1;
    std::string only_part;
    bool bad = false;
    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        if (arg.rfind("+seed=", 0) == 0)
            seed = std::strtoull(arg.c_str() + 6, nullptr, 0);
        else if (arg == "--bad-expectation")
            bad = true;
        else if (arg.rfind("--part=", 0) == 0)
            only_part = arg.substr(7);
    }
    std::setvbuf(stdout, nullptr, _IOLBF, 0);
    auto started = std::chrono::steady_clock::now();
    Bench b(seed);
    b.context->commandArgs(argc, argv);
    b.bad_expectation = bad;

    struct Part {
        const char* name;
        void (*run)(Bench&);
    };
    const Part parts[] = {{"holds", holds_part}, {"random", random_part}};
    for (const Part& part : parts) {
        if (!only_part.empty() && only_part != part.name)
            continue;
        part.run(b);
        std::printf("  %s done, %d errors\n", part.name, b.errors);
    }
    if (b.matched)
        b.passed["model"] += b.matched;
    if (only_part.empty())
        b.require_ran({"reset-values", "model", "change-event", "after-hold"});
    return b.finish(started);
}
