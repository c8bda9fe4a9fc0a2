#include "Vpm_top.h"
#include "verilated.h"

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <map>
#include <memory>
#include <set>
#include <string>

// the PM_PERIOD_LONGEST of pm_top, which the build passes to both
#ifndef PM_PERIOD_LONGEST
#define PM_PERIOD_LONGEST 66845700
#endif

namespace {

constexpr int bit_length(std::uint64_t value) { return value == 0 ? 0 : 1 + bit_length(value >> 1); }

constexpr std::uint32_t period_longest = PM_PERIOD_LONGEST;
constexpr int frame_width = period_longest / 1020 < 65536 ? 16 : bit_length(period_longest / 1020);
constexpr std::uint32_t record_words = frame_width > 16 ? 32 : 16;
constexpr std::uint32_t deg_reset = 7u << frame_width;

constexpr std::uint32_t deg_ctrl_address = 0x01028;
constexpr std::uint32_t pm_period_address = 0x01030;
constexpr std::uint32_t pm_ctrl_address = 0x01031;
constexpr std::uint32_t pm_seconds_address = 0x01032;
constexpr std::uint32_t pm_record_address = 0x01400;

// slots 32 to 63 of 32-word records sit above the measurement registers
constexpr std::uint32_t record_address(std::uint32_t slot, std::uint32_t word)
{
    return (record_words == 32 && slot >= 32 ? 0x01C00 + 32 * (slot - 32) : pm_record_address + record_words * slot) +
           word;
}
constexpr std::uint32_t period_reset = 60000000;

// a PM_CTRL close reaches the period counter 2 clocks after reg_valid
constexpr std::uint64_t close_lag = 2;

struct Answer {
    std::uint32_t value = 0;
    std::uint64_t latency = 0;
    std::uint64_t issued = 0;
};

struct Bench {
    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Vpm_top> top;
    std::uint64_t clock = 0;
    int errors = 0;
    std::map<std::string, int> passed;
    bool bad_expectation = false;
    std::string only;
    std::set<std::string> given;

    Bench() : context(new VerilatedContext)
    {
        const char* name = std::getenv("TB_WRONG_CHECK");
        only = name ? name : "";
        top.reset(new Vpm_top(context.get()));
        top->clk = 0;
        top->rst_n = 0;
        top->reg_valid = 0;
        top->row_valid = 0;
        top->frame_valid = 0;
        top->row_count = 0x1234;
        top->eval();
    }

    bool wrong(const char* check)
    {
        if (!bad_expectation || (!only.empty() && only != check) || !given.insert(check).second)
            return false;
        std::printf("note: wrong expectation given to the check '%s'\n", check);
        return true;
    }

    void check(bool condition, const char* name, const std::string& what)
    {
        if (wrong(name))
            condition = !condition;
        if (condition) {
            ++passed[name];
            return;
        }
        std::printf("ERROR clock %llu: %s: %s\n", static_cast<unsigned long long>(clock), name, what.c_str());
        ++errors;
    }

    void step()
    {
        top->clk = 1;
        top->eval();
        context->timeInc(1);
        top->clk = 0;
        top->eval();
        context->timeInc(1);
        ++clock;
    }

    // a request with reg_valid in clock at, answered in the clock of reg_ready
    Answer request(bool write, std::uint32_t address, std::uint32_t data, std::uint64_t at = 0)
    {
        while (clock < at)
            step();
        Answer answer;
        answer.issued = clock;
        top->reg_valid = 1;
        top->reg_write = write;
        top->reg_addr = address;
        top->reg_wdata = data;
        step();
        top->reg_valid = 0;
        while (!top->reg_ready && clock < answer.issued + 16)
            step();
        answer.latency = clock - answer.issued;
        answer.value = top->reg_rdata;
        if (!top->reg_ready)
            check(false, "answers", "no answer to " + std::to_string(address));
        step();
        return answer;
    }

    std::uint32_t read(std::uint32_t address) { return request(false, address, 0).value; }
    void write(std::uint32_t address, std::uint32_t data) { request(true, address, data); }
};

}

int main(int argc, char** argv)
{
    Bench b;
    b.context->commandArgs(argc, argv);
    for (int i = 1; i < argc; ++i)
        if (std::string(argv[i]) == "--bad-expectation")
            b.bad_expectation = true;

    // a read in the first clock after the reset
    for (int i = 0; i < 3; ++i)
        b.step();
    b.top->rst_n = 1;
    b.top->eval();
    b.clock = 0;
    Answer first = b.request(false, pm_period_address, 0);
    b.check(first.issued == 0 && first.value == period_reset && first.latency == 2, "first-clock",
            "PM_PERIOD reads " + std::to_string(first.value) + " after " + std::to_string(first.latency) +
                " clocks in the first clock after the reset");
    for (std::uint32_t t = 0; t < 8; ++t) {
        std::uint32_t deg = b.read(deg_ctrl_address + t);
        b.check(deg == deg_reset, "reset-values", "DEG_CTRL of trail " + std::to_string(t) + " reads " + std::to_string(deg));
    }
    b.check(b.read(pm_seconds_address) == 0, "reset-values", "PM_SECONDS after the reset");

    // the range rule on the whole word, each write read back
    const std::uint32_t writes[] = {1023, 1024, period_longest, period_longest + 1, 0, 0xffffffff,
                                    0x04000400, 0x80000800, 2000};
    std::uint32_t held = period_reset;
    for (std::uint32_t written : writes) {
        b.write(pm_period_address, written);
        std::uint32_t value = b.read(pm_period_address);
        if (written >= 1024 && written <= period_longest)
            held = written;
        std::uint32_t want = held;
        if (b.wrong("range-rule"))
            ++want;
        b.check(value == want, "range-rule",
                "PM_PERIOD reads " + std::to_string(value) + " after a write of " + std::to_string(written) +
                    ", expected " + std::to_string(want));
    }

    // DEGM 0 ignored, DEGTHR alone kept with a DEGM
    b.write(deg_ctrl_address + 3, 0x0000000a);
    std::uint32_t ignored = b.read(deg_ctrl_address + 3);
    const std::uint32_t deg_written = ~0u << (frame_width + 4) | 3u << frame_width | 0xa;
    b.write(deg_ctrl_address + 3, deg_written);
    std::uint32_t taken = b.read(deg_ctrl_address + 3);
    b.check(ignored == deg_reset && taken == (3u << frame_width | 0xa), "deg-write",
            "DEG_CTRL reads " + std::to_string(ignored) + " after a write with DEGM 0 and " + std::to_string(taken) +
                " after " + std::to_string(deg_written));

    // PM_CTRL closes: PM_SECONDS counts a close in clock c once the record is
    // written (c + 17 with 16-word records), and the interval after the second
    // takes the PM_PERIOD of 2,000
    b.write(pm_ctrl_address, 0);
    std::uint64_t w = b.clock + 10;
    b.request(true, pm_ctrl_address, 1, w);
    std::uint64_t c = w + close_lag;
    Answer before = b.request(false, pm_seconds_address, 0, c + record_words);
    w = c + 500;
    b.request(true, pm_ctrl_address, 1, w);
    c = w + close_lag;
    Answer after = b.request(false, pm_seconds_address, 0, c + record_words + 1);
    std::uint32_t want = b.wrong("close-clock") ? 3 : 2;
    b.check(before.value == 0 && after.value == want, "close-clock",
            "PM_SECONDS reads " + std::to_string(before.value) + " in clock c + " + std::to_string(record_words) +
                " of the first PM_CTRL close and " + std::to_string(after.value) + " in clock c + " +
                std::to_string(record_words + 1) + " of the second");
    Answer next_before = b.request(false, pm_seconds_address, 0, c + 2000 + record_words);
    Answer next_after = b.request(false, pm_seconds_address, 0, c + 4000 + record_words + 1);
    want = b.wrong("period-taken") ? 5 : 4;
    b.check(next_before.value == 2 && next_after.value == want, "period-taken",
            "PM_SECONDS reads " + std::to_string(next_before.value) + " and " + std::to_string(next_after.value) +
                " in clocks c + 2,000 + " + std::to_string(record_words) + " and c + 4,000 + " +
                std::to_string(record_words + 1) + " after a PM_CTRL close with PM_PERIOD 2,000");

    // records through the register port: 3 clocks, 4 on the word being written
    Answer interval = b.request(false, record_address(1, 0), 0);
    Answer stamp = b.request(false, record_address(1, 1), 0);
    b.check(interval.value == 1 && stamp.value == 0x1234 && interval.latency == 3 && stamp.latency == 3, "record-read",
            "record 1 words 0 and 1 read " + std::to_string(interval.value) + " and " + std::to_string(stamp.value) +
                " after " + std::to_string(interval.latency) + " clocks");
    for (std::uint32_t word = 0; word < 2; ++word) {
        // record 4 + w closes in clock c + 2,000 (3 + w) and writes its word w
        // in the clock after reg_valid
        std::uint32_t record = 4 + word;
        Answer on = b.request(false, record_address(record, word), 0, c + 2000 * (3 + word) + word);
        std::uint32_t expected = word == 0 ? record : 0x1234;
        b.check(on.value == expected && on.latency == 4, "record-read",
                "record " + std::to_string(record) + " word " + std::to_string(word) + " read as it is written reads " +
                    std::to_string(on.value) + " after " + std::to_string(on.latency) + " clocks");
    }

    // the last slot of the ring, record 63 closed in clock c + 124,000
    Answer last = b.request(false, record_address(63, 0), 0, c + 2000 * 62 + 100);
    Answer last_stamp = b.request(false, record_address(63, 1), 0);
    b.check(last.value == 63 && last_stamp.value == 0x1234, "record-read",
            "record 63 words 0 and 1 read " + std::to_string(last.value) + " and " + std::to_string(last_stamp.value));

    for (const auto& [name, count] : b.passed)
        std::printf("  %-14s %d\n", name.c_str(), count);
    std::printf("%d passed, %d failed\n", b.errors == 0 ? 1 : 0, b.errors == 0 ? 0 : 1);
    return b.errors == 0 ? 0 : 1;
}
