#include "Vgate_top.h"
#include "verilated.h"

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <random>
#include <string>

namespace {

int model_faults = 0;
const char* run_name = "gate";

enum Register : std::uint32_t {
    TX_CTRL = 0x03000,
    TX_FRAME_COUNT = 0x03002,
    INJ_CTRL = 0x05000,
    INJ_PERIOD = 0x05001,
    INJ_FRAMES = 0x05002,
    INJ_RATE = 0x05003,
    INJ_SEED = 0x05004,
    INJ_STATUS = 0x05005,
    INJ_MASKED = 0x05006,
    INJ_SYMBOLS = 0x05007,
    MASK_A = 0x10000,
    MASK_B = 0x11000,
};

const int MASK_WORDS = 1020;
const std::uint64_t CLOCK_LIMIT = 5000000;

struct Bench {
    Vgate_top top;
    std::mt19937_64 random;
    std::FILE* dump;

    std::uint64_t clocks = 0;
    std::uint64_t frames = 0;
    std::uint64_t valid_words = 0;
    std::uint64_t gate_open = 0;
    std::uint64_t gate_closed_run = 0;
    std::uint64_t longest_closed = 0;
    std::uint64_t accesses = 0;
    std::uint64_t slow_accesses = 0;
    std::uint64_t timeouts = 0;
    std::uint64_t arms = 0;
    std::uint64_t late_arms = 0;
    std::uint64_t reports = 0;
    std::uint64_t reported_symbols = 0;

    // transmit ready: 0 shell pacing, 1 light and 2 heavy random stalls, 3 long stalls
    int stall_style = 0;
    std::uint64_t run_left = 0;
    bool run_ready = true;

    Bench(std::uint64_t seed, std::FILE* file) : random(seed), dump(file) {}

    std::uint64_t draw(std::uint64_t limit) { return random() % limit; }

    bool next_ready()
    {
        switch (stall_style) {
        case 0:
            return clocks % 16 != 15;
        case 1:
            return draw(8) != 0;
        case 2:
            return draw(2) != 0;
        default:
            if (run_left == 0) {
                run_ready = !run_ready;
                run_left = run_ready ? 100 + draw(2900) : 20 + draw(1980);
            }
            --run_left;
            return run_ready;
        }
    }

    void clock()
    {
        // a stream that stops must not hang the run
        if (clocks == CLOCK_LIMIT) {
            std::printf("ERROR no end after %llu clocks\n", static_cast<unsigned long long>(clocks));
            std::printf("FAIL %s\n", run_name);
            std::fflush(dump);
            std::exit(1);
        }

        top.tx_ready = next_ready();
        top.eval();

        top.clk = 1;
        top.eval();

        // every output on every clock, after the rising edge
        std::fprintf(dump, "%llu %d %08x%08x%08x%08x %d %08x %d %02x %02x\n",
                     static_cast<unsigned long long>(clocks), top.tx_valid, top.tx_data[3], top.tx_data[2],
                     top.tx_data[1], top.tx_data[0], top.reg_ready, top.reg_rdata, top.acct_valid,
                     top.acct_index, top.acct_count);

        if (top.acct_valid) {
            ++reports;
            reported_symbols += top.acct_count;
        }
        frames += top.probe_frame_begin;
        late_arms += top.probe_late_arm;
        valid_words += top.tx_valid;
        if (top.probe_gate_enable) {
            ++gate_open;
            gate_closed_run = 0;
        } else if (++gate_closed_run > longest_closed) {
            longest_closed = gate_closed_run;
        }

        top.clk = 0;
        top.eval();
        ++clocks;
    }

    std::uint32_t access(bool write, std::uint32_t address, std::uint32_t data)
    {
        ++accesses;
        top.reg_valid = 1;
        top.reg_write = write;
        top.reg_addr = address;
        top.reg_wdata = data;
        clock();
        top.reg_valid = 0;
        top.reg_write = 0;
        for (int wait = 0; wait < 64; ++wait) {
            if (top.reg_ready) {
                // a write is answered two clocks after it is taken unless it waited for the stream
                slow_accesses += write && wait > 2;
                return top.reg_rdata;
            }
            clock();
        }
        if (++timeouts <= 4)
            std::printf("ERROR register %05x not answered in 64 clocks (clock %llu)\n", address,
                        static_cast<unsigned long long>(clocks));
        return 0;
    }

    std::uint32_t mask_value()
    {
        switch (draw(8)) {
        case 0:
            return static_cast<std::uint32_t>(random());
        case 1:
        case 2:
            return 1u << draw(32);
        case 3:
            return (1u << draw(32)) | (1u << draw(32));
        default:
            return 0;
        }
    }

    std::uint32_t mask_address(bool mask_b, int word, int column)
    {
        return (mask_b ? MASK_B : MASK_A) + 4 * word + column;
    }

    // host traffic beside the stream: status reads, mask reads and mask writes
    void host_activity()
    {
        switch (draw(6)) {
        case 0:
            access(false, INJ_STATUS, 0);
            break;
        case 1:
            access(false, draw(2) ? INJ_SYMBOLS : INJ_MASKED, 0);
            break;
        case 2:
            access(false, TX_FRAME_COUNT, 0);
            break;
        case 3:
            access(false, mask_address(draw(2), draw(MASK_WORDS), draw(4)), 0);
            break;
        default: {
            // near the word on the stream, so that some writes meet the hardware read
            int word = (top.probe_row * 255 + top.probe_word + static_cast<int>(draw(5))) % MASK_WORDS;
            access(true, mask_address(draw(2), word, draw(4)), mask_value());
            break;
        }
        }
    }

    void run_frames(std::uint64_t count, int host_rate)
    {
        std::uint64_t until = frames + count;
        while (frames < until) {
            if (host_rate && draw(host_rate) == 0)
                host_activity();
            else
                clock();
        }
    }

    // a few words before the end of a frame, so that arms meet the frame start
    void wait_frame_end(int words_before)
    {
        std::uint64_t start = frames;
        while (frames == start)
            clock();
        while (!(top.probe_row == 3 && top.probe_word >= 254 - words_before))
            clock();
    }

    void reset(int length)
    {
        top.rst_n = 0;
        top.eval();
        for (int i = 0; i < length; ++i)
            clock();
        top.rst_n = 1;
    }
};

const std::uint32_t THRESHOLDS[] = {0, 1, 4096, 65536, 131072, 1u << 20, 1u << 23, (1u << 24) - 1};

}

extern "C" void tb_model_fault(const char* where, const char* what)
{
    ++model_faults;
    std::printf("ERROR %s: %s\n", where, what);
}

int main(int argc, char** argv)
{
    const char* dump_path = nullptr;
    std::uint64_t seed = 1;
    int phases = 48;
    for (int i = 1; i < argc; ++i) {
        std::string option = argv[i];
        if (option == "--seed" && i + 1 < argc)
            seed = std::strtoull(argv[++i], nullptr, 0);
        else if (option == "--dump" && i + 1 < argc)
            dump_path = argv[++i];
        else if (option == "--name" && i + 1 < argc)
            run_name = argv[++i];
        else if (option == "--phases" && i + 1 < argc)
            phases = std::atoi(argv[++i]);
        else if (option.rfind("+verilator", 0) != 0) {
            std::printf("usage: %s --dump FILE [--seed N] [--phases N] [--name NAME]\n", argv[0]);
            return 2;
        }
    }
    if (!dump_path) {
        std::printf("FAIL %s: no --dump file given\n", run_name);
        return 2;
    }
    std::FILE* dump = std::fopen(dump_path, "w");
    if (!dump) {
        std::printf("FAIL %s: cannot write %s\n", run_name, dump_path);
        return 2;
    }
    static char buffer[1 << 20];
    std::setvbuf(dump, buffer, _IOFBF, sizeof buffer);

    Verilated::commandArgs(argc, argv);
    Bench bench(seed, dump);
    bench.top.clk = 0;
    bench.reset(4);

    // both masks in full, with the stream running and the gate mostly closed
    for (int mask = 0; mask < 2; ++mask)
        for (int word = 0; word < MASK_WORDS; ++word)
            for (int column = 0; column < 4; ++column)
                bench.access(true, bench.mask_address(mask, word, column), bench.mask_value());

    std::uint64_t modes_armed[4][2] = {};
    int reset_phase = phases / 2;
    for (int phase = 0; phase < phases; ++phase) {
        int mode = phase % 4;
        int random_on = (phase / 4) % 2;
        int mask_b = (phase / 8) % 2;
        bench.stall_style = static_cast<int>(bench.draw(4));

        if (bench.draw(3) == 0)
            bench.access(true, TX_CTRL, static_cast<std::uint32_t>(bench.draw(4)));
        bench.access(true, INJ_PERIOD, static_cast<std::uint32_t>(bench.draw(6)));
        bench.access(true, INJ_FRAMES, static_cast<std::uint32_t>(bench.draw(5)));
        bench.access(true, INJ_RATE, THRESHOLDS[bench.draw(8)]);
        bench.access(true, INJ_SEED, bench.draw(8) == 0 ? 0 : static_cast<std::uint32_t>(bench.random()));

        std::uint32_t control = static_cast<std::uint32_t>(mode | mask_b << 4 | random_on << 8);
        if (bench.draw(3) != 0)
            bench.wait_frame_end(static_cast<int>(bench.draw(8)));
        else
            for (int i = static_cast<int>(bench.draw(1500)); i > 0; --i)
                bench.clock();
        bench.access(true, INJ_CTRL, control);
        ++bench.arms;
        ++modes_armed[mode][random_on];

        // now and then a second arm within the same frame, with other settings
        if (bench.draw(4) == 0) {
            for (int i = static_cast<int>(bench.draw(400)); i > 0; --i)
                bench.clock();
            bench.access(true, INJ_RATE, THRESHOLDS[bench.draw(8)]);
            bench.access(true, INJ_CTRL, control ^ 0x10);
            ++bench.arms;
        }

        if (phase == reset_phase) {
            bench.run_frames(1, 16);
            for (int i = static_cast<int>(bench.draw(1000)); i > 0; --i)
                bench.clock();
            bench.reset(3 + static_cast<int>(bench.draw(8)));
            continue;
        }
        bench.run_frames(1 + bench.draw(4), 1 + static_cast<int>(bench.draw(3)) * 16);
    }

    // injection off, then the totals
    bench.stall_style = 0;
    bench.access(true, INJ_CTRL, 0);
    bench.run_frames(2, 0);
    std::uint32_t masked = bench.access(false, INJ_MASKED, 0);
    std::uint32_t symbols = bench.access(false, INJ_SYMBOLS, 0);
    std::fprintf(dump, "end %llu\n", static_cast<unsigned long long>(bench.clocks));
    bool written = std::fflush(dump) == 0 && std::ferror(dump) == 0;
    std::fclose(dump);

    double open = 100.0 * static_cast<double>(bench.gate_open) / static_cast<double>(bench.clocks);
    std::printf("%s: %llu clocks, %llu frames, %llu valid words, gate open on %.1f %% of clocks, "
                "longest closed %llu clocks\n",
                run_name, static_cast<unsigned long long>(bench.clocks), static_cast<unsigned long long>(bench.frames),
                static_cast<unsigned long long>(bench.valid_words), open,
                static_cast<unsigned long long>(bench.longest_closed));
    std::printf("%s: %llu register accesses (%llu delayed), %llu arms (%llu too late for the next frame), "
                "%llu accounting reports with %llu symbols, INJ_MASKED %u and INJ_SYMBOLS %u since the last reset\n",
                run_name, static_cast<unsigned long long>(bench.accesses),
                static_cast<unsigned long long>(bench.slow_accesses), static_cast<unsigned long long>(bench.arms),
                static_cast<unsigned long long>(bench.late_arms),
                static_cast<unsigned long long>(bench.reports),
                static_cast<unsigned long long>(bench.reported_symbols), masked, symbols);

    // the stimulus itself must have done what the comparison relies on
    int errors = 0;
    for (int mode = 0; mode < 4; ++mode)
        for (int random_on = 0; random_on < 2; ++random_on)
            if (modes_armed[mode][random_on] == 0) {
                std::printf("ERROR mode %d with random %d never armed\n", mode, random_on);
                ++errors;
            }
    if (open < 5.0 || open > 95.0) {
        std::printf("ERROR the gate was open on %.1f %% of clocks, so it was hardly exercised\n", open);
        ++errors;
    }
    if (masked == 0 || symbols == 0 || bench.reported_symbols == 0) {
        std::printf("ERROR nothing was injected\n");
        ++errors;
    }
    if (bench.late_arms == 0) {
        std::printf("ERROR no arm fell on the clock before a frame start\n");
        ++errors;
    }
    if (bench.slow_accesses == 0) {
        std::printf("ERROR no mask write met the hardware read\n");
        ++errors;
    }
    if (!written) {
        std::printf("ERROR the dump could not be written\n");
        ++errors;
    }

    bool pass = errors == 0 && bench.timeouts == 0 && model_faults == 0;
    std::printf("%s %s\n", pass ? "PASS" : "FAIL", run_name);
    return pass ? 0 : 1;
}
