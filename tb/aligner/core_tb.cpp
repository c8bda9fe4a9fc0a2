#include "Votn_core.h"
#include "verilated.h"

#include "otn_model.h"

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <random>
#include <string>
#include <vector>

using namespace otn;

namespace {

constexpr int pool_frames = 16;
constexpr int before_first = 0;
constexpr int after_first = 8;
constexpr int after_frames = 6;
constexpr int drain_clocks = 3000;

struct Case {
    std::string name;
    int before_offset = 42;
    int last_frame = 3;
    int words_after_fas = 0;
    int down_clocks = 200;
    int idle_clocks = 0;
    int after_offset = 53;
    int skipped_words = 300;
};

// first frame of the new stream whose whole fas is received
int first_fas_frame(const Case& c)
{
    return after_first + (c.skipped_words > 0 ? 1 : 0);
}

int first_fas_word(const Case& c)
{
    return c.skipped_words > 0 ? frame_words - c.skipped_words : 0;
}

std::vector<Word> stream(const std::vector<TxFrame>& pool, int first, int count, int offset)
{
    std::vector<Word> words;
    for (int f = first; f < first + count; ++f)
        for (int w = 0; w < frame_words; ++w)
            words.push_back(frame_word(pool[f].scrambled, w));
    return shift_stream(words, offset, Word{});
}

struct Bench {
    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Votn_core> core;
    std::mt19937 rng;
    std::uint64_t clock = 0;
    int errors = 0;

    // tap watch of one case
    bool down_seen = false;
    bool out_seen = false;
    bool rise_seen = false;
    int rise_mfas = -1;
    bool rise_at_start = false;

    explicit Bench(int seed) : context(new VerilatedContext), rng(static_cast<unsigned>(seed))
    {
        core.reset(new Votn_core(context.get()));
        core->core_clk = 0;
        core->core_rst_n = 0;
        core->rx_valid = 0;
        core->rx_line_down = 0;
        core->rx_clock_gray = 0;
        core->tx_ready = 0;
        core->tx_line_break = 0;
        core->reg_valid = 0;
        core->reg_write = 0;
        core->eval();
    }

    void error(const std::string& text)
    {
        std::printf("ERROR %s\n", text.c_str());
        ++errors;
    }

    void observe_tap()
    {
        if (!core->tap_valid || !down_seen || rise_seen)
            return;
        bool frame_start = core->tap_side & 2;
        bool in_frame = core->tap_side & 4;
        if (!in_frame) {
            out_seen = true;
            return;
        }
        if (!out_seen)
            return;
        rise_seen = true;
        rise_at_start = frame_start;
        int j = mfas_column - 1;
        rise_mfas = static_cast<u8>(core->tap_data[(15 - j) / 4] >> (8 * ((15 - j) % 4)));
    }

    void step(bool valid, const Word& word, bool line_down)
    {
        core->rx_valid = valid;
        core->rx_line_down = line_down;
        for (int part = 0; part < 4; ++part) {
            std::uint32_t value = 0;
            for (int k = 0; k < 4; ++k)
                value = value << 8 | word[4 * (3 - part) + k];
            core->rx_data[part] = value;
        }
        core->core_clk = 1;
        core->eval();
        context->timeInc(1);
        core->core_clk = 0;
        core->eval();
        context->timeInc(1);
        ++clock;
        observe_tap();
    }

    // rx_valid on 15 clocks of 16, the last 4 words back to back so that
    // the line down meets the aligner pipeline at a known place
    void send(const std::vector<Word>& words, size_t first, size_t last)
    {
        for (size_t w = first; w <= last;) {
            bool valid = clock % 16 != 15 || last - w < 4;
            step(valid, valid ? words[w] : Word{}, false);
            w += valid;
        }
    }

    Word noise()
    {
        Word word;
        for (auto& byte : word)
            byte = static_cast<u8>(rng());
        return word;
    }

    void reset()
    {
        core->core_rst_n = 0;
        for (int i = 0; i < 8; ++i)
            step(false, Word{}, false);
        core->core_rst_n = 1;
        for (int i = 0; i < 8; ++i)
            step(false, Word{}, false);
    }

    bool run(const Case& c, const std::vector<TxFrame>& pool)
    {
        char text[256];
        reset();
        down_seen = out_seen = rise_seen = rise_at_start = false;
        rise_mfas = -1;

        // in frame on the old stream, the last word sent holds the fas of
        // last_frame when words_after_fas is 0
        std::vector<Word> before = stream(pool, before_first, c.last_frame + 1, c.before_offset);
        size_t last = static_cast<size_t>(c.last_frame) * frame_words + c.words_after_fas;
        send(before, 0, last);
        if (!core->status_in_frame) {
            std::snprintf(text, sizeof text, "%s: not in frame on the old stream before the line down",
                          c.name.c_str());
            error(text);
            return false;
        }

        // line down from the next clock, with noise on rx_valid
        down_seen = true;
        for (int i = 0; i < c.down_clocks; ++i)
            step(rng() & 1, noise(), true);
        for (int i = 0; i < c.idle_clocks; ++i)
            step(false, Word{}, false);

        std::vector<Word> after = stream(pool, after_first, after_frames, c.after_offset);
        send(after, static_cast<size_t>(c.skipped_words), after.size() - 2);
        for (int i = 0; i < drain_clocks && !rise_seen; ++i)
            step(false, Word{}, false);

        int expected = first_fas_frame(c) + 1;
        u8 expected_mfas = pool[expected].mfas;
        if (!rise_seen) {
            std::snprintf(text, sizeof text, "%s: no frame in frame on the tap after the line down", c.name.c_str());
            error(text);
            return false;
        }
        if (!rise_at_start || rise_mfas != expected_mfas) {
            int found = -1;
            for (int f = 0; f < pool_frames; ++f)
                if (pool[f].mfas == rise_mfas)
                    found = f;
            std::snprintf(text, sizeof text,
                          "%s: first frame in frame after the line down is frame %d%s, expected %d "
                          "(new stream fas first in frame %d at word %d)",
                          c.name.c_str(), found, rise_at_start ? "" : " (not on a frame start)", expected,
                          first_fas_frame(c), first_fas_word(c));
            error(text);
            return false;
        }
        std::printf("  %-28s in frame from frame %d\n", c.name.c_str(), expected);
        return true;
    }
};

}

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    int seed = 1;
    for (int i = 1; i < argc; ++i)
        if (std::strncmp(argv[i], "+seed=", 6) == 0)
            seed = std::atoi(argv[i] + 6);

    TxGenerator tx;
    std::vector<TxFrame> pool;
    for (int f = 0; f < pool_frames; ++f)
        pool.push_back(tx.next());

    std::vector<Case> cases;
    auto add = [&cases](const std::string& name, int before_offset, int words_after_fas, int down_clocks,
                        int after_offset, int skipped_words) {
        Case c;
        c.name = name;
        c.before_offset = before_offset;
        c.words_after_fas = words_after_fas;
        c.down_clocks = down_clocks;
        c.after_offset = after_offset;
        c.skipped_words = skipped_words;
        cases.push_back(c);
    };

    // the fas word last before the line down
    add("fas 42, new 53", 42, 0, 200, 53, 300);
    add("fas 0, new fas first word", 0, 0, 50, 100, 0);
    add("fas 80, down 450", 80, 0, 450, 17, 1019);
    add("fas 21, new 127", 21, 0, 333, 127, 700);

    // the new stream has a fas at the old offset 1,020 words on
    add("old offset 1020 on, 0", 0, 0, 50, 0, 1);
    add("old offset 1020 on, 42", 42, 0, 200, 42, 1);
    add("old offset 1020 on, 80", 80, 0, 450, 80, 1);

    // line down of 1 and 2 clocks with words of the old stream in the pipeline
    add("down 1, fas word last", 42, 0, 1, 53, 300);
    add("down 1, fas word 1 back", 42, 1, 1, 53, 300);
    add("down 2, fas word 1 back", 100, 1, 2, 7, 500);
    add("down 1, fas word 2 back", 42, 2, 1, 53, 300);
    add("down 2, fas word 2 back", 60, 2, 2, 60, 1);

    // line down away from the fas, and an old fas that needs the lost word
    add("down 500 words after fas", 42, 500, 100, 53, 300);
    add("fas 100 cut by the line down", 100, 0, 150, 53, 300);

    std::mt19937 rng(static_cast<unsigned>(seed));
    for (int i = 0; i < 12; ++i) {
        int before_offset = static_cast<int>(rng() % 81);
        bool same = i % 4 == 3;
        add("random " + std::to_string(i), before_offset, 0, 50 + static_cast<int>(rng() % 401),
            same ? before_offset : static_cast<int>(rng() % 128), same ? 1 : static_cast<int>(rng() % 1020));
        cases.back().idle_clocks = static_cast<int>(rng() % 40);
    }

    Bench bench(seed);
    int passed = 0;
    int failed = 0;
    for (const Case& c : cases) {
        if (bench.run(c, pool))
            ++passed;
        else
            ++failed;
    }
    std::printf("aligner seed %d: %llu clocks, %zu cases\n", seed, static_cast<unsigned long long>(bench.clock),
                cases.size());
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
