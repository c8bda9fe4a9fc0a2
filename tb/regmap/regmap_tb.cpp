#include "Votn_core.h"
#include "verilated.h"

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <map>
#include <memory>
#include <set>
#include <sstream>
#include <string>
#include <vector>

// the core parameters of the build
#ifndef PM_PERIOD_LONGEST
#define PM_PERIOD_LONGEST 66845700
#endif
#ifndef PM_PERIOD_RESET
#define PM_PERIOD_RESET 60000000
#endif

namespace {

constexpr int bit_length(std::uint64_t value) { return value == 0 ? 0 : 1 + bit_length(value >> 1); }

constexpr std::uint32_t period_longest = PM_PERIOD_LONGEST;
constexpr std::uint32_t period_reset = PM_PERIOD_RESET;
constexpr int period_width = bit_length(period_longest);
constexpr int frame_width = period_longest / 1020 < 65536 ? 16 : bit_length(period_longest / 1020);
constexpr bool long_records = frame_width > 16;
constexpr std::uint32_t record_words = long_records ? 32 : 16;

constexpr std::uint32_t core_first = 0x01000;
constexpr std::uint32_t core_last = 0x3FFFF;
constexpr std::uint32_t pm_ctrl_address = 0x01031;
constexpr std::uint32_t pm_seconds_address = 0x01032;
constexpr std::uint32_t time_low_address = 0x01800;
constexpr std::uint32_t time_high_address = 0x01801;

// slots 32 to 63 of the 32-word ring skip the measurement registers
std::uint32_t record_address(std::uint32_t slot, std::uint32_t word)
{
    if (long_records && slot >= 32)
        return 0x01C00 + record_words * (slot - 32) + word;
    return 0x01400 + record_words * slot + word;
}

// the unit that answers an address, by its latency in the interface manual
enum class Path { local, trace, expected_trace, ring, measure, counter, transmit, memory };

const char* path_name(Path path)
{
    switch (path) {
    case Path::local: return "local";
    case Path::trace: return "trace";
    case Path::expected_trace: return "expected trace";
    case Path::ring: return "ring";
    case Path::measure: return "measurement";
    case Path::counter: return "counter";
    case Path::transmit: return "transmit";
    case Path::memory: return "template or mask";
    }
    return "?";
}

std::set<std::uint64_t> latencies(Path path)
{
    switch (path) {
    case Path::local: return {2};
    case Path::trace: return {8};
    case Path::expected_trace: return {4};
    case Path::ring: return {3, 4};
    case Path::measure: return {4};
    case Path::counter: return {5, 6};
    case Path::transmit: return {3};
    case Path::memory: return {5};
    }
    return {};
}

struct Window {
    std::uint32_t first;
    std::uint32_t last;
    Path path;
};

// every decoded window of the layout, the rest of the core's range answered
// by the receive registers. The transmit registers answer the whole of 0x03000
// to 0x05FFF outside the template, unmapped words included.
std::vector<Window> decode_windows()
{
    std::vector<Window> list = {
        {0x01200, 0x0121F, Path::trace},
        {0x01240, 0x0129F, Path::trace},
        {0x01300, 0x0137F, Path::expected_trace},
        {0x01400, 0x017FF, Path::ring},
        {0x01800, 0x018FF, Path::measure},
        {0x02200, 0x0221F, Path::counter},
        {0x02400, 0x02419, Path::counter},
        {0x02420, 0x0242B, Path::counter},
        {0x02800, 0x02FFF, Path::measure},
        {0x03000, 0x03FFF, Path::transmit},
        {0x04000, 0x04FFF, Path::memory},
        {0x05000, 0x05FFF, Path::transmit},
        {0x10000, 0x10FEF, Path::memory},
        {0x10FF0, 0x10FFF, Path::transmit},
        {0x11000, 0x11FEF, Path::memory},
        {0x11FF0, 0x11FFF, Path::transmit},
    };
    if (long_records)
        list.push_back({0x01C00, 0x01FFF, Path::ring});
    for (std::uint32_t lane = 0; lane < 16; ++lane)
        list.push_back({0x02000 + 32 * lane, 0x02000 + 32 * lane + 25, Path::counter});
    for (std::uint32_t level = 1; level <= 6; ++level)
        list.push_back({0x02600 + 16 * (level - 1), 0x02600 + 16 * (level - 1) + 7, Path::counter});
    return list;
}

struct Register {
    std::string name;
    std::uint32_t address = 0;
    std::uint32_t count = 1;
    std::string access;
    bool undefined = false;
    std::uint32_t reset = 0;
    bool live = false;
    std::uint32_t plain = 0;
};

// live registers 1,000 clocks after a core reset with the line down, where
// they differ from the reset value of the table. The event log holds the
// defect changes of SM and PM and the start of a disruption.
const std::map<std::string, std::vector<std::uint32_t>> idle_values = {
    {"CORE_STATUS", {0x2A}},
    {"ALARM_LATCH", {0x4}},
    {"DEFECTS", {0x80000401, 0x80010001, 0x10000, 0x10000, 0x10000, 0x10000, 0x10000, 0x10000}},
    {"DEFECT_LATCH", {0x401, 0x1, 0, 0, 0, 0, 0, 0}},
    {"SDT_STATUS", {0x301}},
    {"APS_STATUS", {0xFF00}},
    {"EVENT_COUNT", {3}},
};

struct Answer {
    std::uint32_t value = 0;
    std::uint64_t latency = 0;
    bool answered = false;
};

struct Bench {
    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Votn_core> core;
    std::uint64_t clock = 0;
    int errors = 0;
    std::map<std::string, int> passed;
    std::map<std::string, int> failed;
    bool bad_expectation = false;
    std::string only;
    std::set<std::string> given;

    Bench() : context(new VerilatedContext)
    {
        const char* name = std::getenv("TB_WRONG_CHECK");
        only = name ? name : "";
    }

    void start(int argc, char** argv)
    {
        context->commandArgs(argc, argv);
        core.reset(new Votn_core(context.get()));
        core->core_clk = 0;
        core->core_rst_n = 1;
        core->rx_valid = 0;
        core->rx_line_down = 1;
        core->rx_clock_gray = 0;
        core->tx_ready = 0;
        core->tx_line_break = 0;
        core->reg_valid = 0;
        core->reg_write = 0;
        core->reg_addr = 0;
        core->reg_wdata = 0;
        for (int word = 0; word < 4; ++word)
            core->rx_data[word] = 0;
        core->eval();

        // a falling edge, because the flops on gated clocks see no clock in reset
        core->core_rst_n = 0;
        core->eval();
        for (int i = 0; i < 4; ++i)
            step();
        core->core_rst_n = 1;
        core->eval();
    }

    bool wrong(const char* check)
    {
        if (!bad_expectation || (!only.empty() && only != check) || !given.insert(check).second)
            return false;
        std::printf("note: wrong expectation given to the check '%s'\n", check);
        return true;
    }

    // the first ten misses of a check are printed, the rest counted
    void check(bool condition, const char* name, const std::string& what)
    {
        if (wrong(name))
            condition = !condition;
        if (condition) {
            ++passed[name];
            return;
        }
        if (++failed[name] <= 10)
            std::printf("ERROR clock %llu: %s: %s\n", static_cast<unsigned long long>(clock), name, what.c_str());
        ++errors;
    }

    void step()
    {
        core->core_clk = 1;
        core->eval();
        context->timeInc(1);
        core->core_clk = 0;
        core->eval();
        context->timeInc(1);
        ++clock;
    }

    Answer request(bool write, std::uint32_t address, std::uint32_t data)
    {
        std::uint64_t issued = clock;
        core->reg_valid = 1;
        core->reg_write = write;
        core->reg_addr = address;
        core->reg_wdata = data;
        step();
        core->reg_valid = 0;
        while (!core->reg_ready && clock < issued + 16)
            step();
        Answer answer;
        answer.answered = core->reg_ready;
        answer.latency = clock - issued;
        answer.value = core->reg_rdata;
        step();
        return answer;
    }

    Answer read(std::uint32_t address) { return request(false, address, 0); }

    void write(std::uint32_t address, std::uint32_t data)
    {
        Answer answer = request(true, address, data);
        check(answer.answered, "answers", "no answer to a write of " + hex(address));
    }

    static std::string hex(std::uint32_t value)
    {
        char text[16];
        std::snprintf(text, sizeof text, "0x%05X", value);
        return text;
    }
};

std::vector<Register> load_table(const std::string& path)
{
    std::vector<Register> table;
    std::ifstream source(path);
    std::string line;
    while (std::getline(source, line)) {
        std::istringstream fields(line);
        Register entry;
        std::string address, reset, plain;
        int live = 0;
        if (!(fields >> entry.name >> address >> entry.count >> entry.access >> reset >> live >> plain)) {
            std::printf("ERROR: register table line not understood: %s\n", line.c_str());
            std::exit(1);
        }
        entry.address = std::stoul(address, nullptr, 16);
        entry.undefined = reset == "X";
        entry.reset = entry.undefined ? 0 : std::stoul(reset, nullptr, 16);
        entry.live = live != 0;
        entry.plain = std::stoul(plain, nullptr, 16);
        table.push_back(entry);
    }
    if (table.empty()) {
        std::printf("ERROR: no register table in %s\n", path.c_str());
        std::exit(1);
    }
    return table;
}

// the entries that follow PM_PERIOD_LONGEST and PM_PERIOD_RESET
void apply_layout(std::vector<Register>& table)
{
    for (Register& entry : table) {
        if (entry.name == "PM_PERIOD") {
            entry.reset = period_reset;
            entry.plain = (1u << period_width) - 1;
        } else if (entry.name == "DEG_CTRL") {
            entry.reset = 7u << frame_width;
            entry.plain = (1u << (frame_width + 4)) - 1;
        } else if (entry.name == "PM_RECORD") {
            entry.count = 64 * record_words;
        }
    }
}

// what each address of the core reads, X where the table leaves it undefined
struct Expectation {
    bool known = true;
    std::uint32_t value = 0;
    const Register* entry = nullptr;
};

struct AddressMap {
    std::map<std::uint32_t, Expectation> listed;

    Expectation at(std::uint32_t address) const
    {
        auto found = listed.find(address);
        return found == listed.end() ? Expectation{} : found->second;
    }
};

AddressMap expected_after_reset(const std::vector<Register>& table)
{
    AddressMap map;
    for (const Register& entry : table) {
        if (entry.address < core_first || entry.address > core_last)
            continue;
        for (std::uint32_t index = 0; index < entry.count; ++index) {
            Expectation expectation;
            expectation.entry = &entry;
            if (entry.undefined || entry.name == "TIME_LOW") {
                expectation.known = false;
            } else if (entry.live && idle_values.count(entry.name)) {
                expectation.value = idle_values.at(entry.name).at(index);
            } else {
                expectation.value = entry.reset;
            }
            std::uint32_t address = entry.address + index;
            if (entry.name == "PM_RECORD")
                address = record_address(index / record_words, index % record_words);
            map.listed[address] = expectation;
        }
    }
    return map;
}

Path path_of(const std::vector<Window>& windows, std::uint32_t address)
{
    for (const Window& window : windows)
        if (address >= window.first && address <= window.last)
            return window.path;
    return Path::local;
}

// reads every address of the core from 0x01000 to 0x11FFF and one in 1,024
// above, comparing the value and the latency of each answer
void sweep(Bench& b, const AddressMap& map, const std::vector<Window>& windows, const char* when)
{
    std::vector<std::uint32_t> addresses;
    for (std::uint32_t address = core_first; address < 0x12000; ++address)
        addresses.push_back(address);
    for (std::uint32_t address = 0x12000; address <= core_last; address += 0x400)
        addresses.push_back(address);
    addresses.push_back(core_last);

    for (std::uint32_t address : addresses) {
        Answer answer = b.read(address);
        if (!answer.answered) {
            b.check(false, "answers", std::string(when) + ": no answer to a read of " + Bench::hex(address));
            continue;
        }
        Path path = path_of(windows, address);
        std::set<std::uint64_t> allowed = latencies(path);
        b.check(allowed.count(answer.latency) == 1, "latency",
                std::string(when) + ": " + Bench::hex(address) + " answered after " + std::to_string(answer.latency) +
                    " clocks, where the " + path_name(path) + " decode answers");

        Expectation expectation = map.at(address);
        if (!expectation.known)
            continue;
        std::string name = expectation.entry ? expectation.entry->name : "unmapped";
        const char* check = !expectation.entry ? "unmapped" : expectation.entry->live ? "live-values" : "stored-values";
        b.check(answer.value == expectation.value, check,
                std::string(when) + ": " + name + " at " + Bench::hex(address) + " reads " + Bench::hex(answer.value) +
                    ", expected " + Bench::hex(expectation.value));
    }
}

// a legal value of a plain register, different from its reset value
std::uint32_t pattern(const Register& entry, std::uint32_t index)
{
    std::uint32_t address = entry.address + index;
    std::uint32_t value = (address * 0x9E3779B1u) ^ 0xA5C35A3Cu;
    value &= entry.plain;
    if (entry.name == "OOF_THRESHOLD")
        return 9;
    if (entry.name == "DEG_CTRL")
        return (value & ((1u << frame_width) - 1)) | (1 + index % 15) << frame_width;
    if (entry.name == "PM_PERIOD")
        return period_longest - 1;
    if (entry.name == "DM_TIMEOUT")
        return value == 0 ? 1 : value;
    if (entry.name == "SDT_SEPARATION")
        return value | 1;
    if (entry.name == "FREQ_GATE")
        return 10 + value % 21;
    if (value == entry.reset)
        value ^= entry.plain & (entry.plain ^ (entry.plain - 1));
    return value;
}

}

int main(int argc, char** argv)
{
    Bench b;
    std::string table_path;
    for (int i = 1; i < argc; ++i) {
        std::string argument = argv[i];
        if (argument == "--bad-expectation")
            b.bad_expectation = true;
        else if (argument.rfind("--table=", 0) == 0)
            table_path = argument.substr(8);
    }
    if (table_path.empty()) {
        std::printf("ERROR: no register table given (--table=FILE)\n");
        return 1;
    }
    std::vector<Register> table = load_table(table_path);
    apply_layout(table);
    std::vector<Window> windows = decode_windows();
    std::printf("PM_PERIOD_LONGEST %u, PM_PERIOD_RESET %u: %u-word records, %zu decode windows\n", period_longest,
                period_reset, record_words, windows.size());

    // the window table itself, one owner an address
    for (std::size_t i = 0; i < windows.size(); ++i)
        for (std::size_t j = i + 1; j < windows.size(); ++j) {
            bool apart = windows[i].last < windows[j].first || windows[j].last < windows[i].first;
            b.check(apart, "windows",
                    std::string("the ") + path_name(windows[i].path) + " window " + Bench::hex(windows[i].first) +
                        " to " + Bench::hex(windows[i].last) + " meets the " + path_name(windows[j].path) +
                        " window " + Bench::hex(windows[j].first) + " to " + Bench::hex(windows[j].last));
        }

    // every listed register against the window of its unit
    for (const Register& entry : table) {
        if (entry.address < core_first || entry.address > core_last || entry.name == "PM_RECORD")
            continue;
        Path path = path_of(windows, entry.address);
        bool ring = path == Path::ring || path_of(windows, entry.address + entry.count - 1) == Path::ring;
        b.check(!ring, "windows", entry.name + " at " + Bench::hex(entry.address) + " falls in the ring");
    }

    // reset values, after the counter memories are zeroed
    b.start(argc, argv);
    for (int i = 0; i < 1000; ++i)
        b.step();
    AddressMap map = expected_after_reset(table);
    Answer time_first = b.read(time_low_address);
    Answer time_high = b.read(time_high_address);
    Answer time_second = b.read(time_low_address);
    b.check(time_high.value == 0 && time_second.value > time_first.value && time_first.value >= 1000,
            "time-counting",
            "TIME_LOW reads " + std::to_string(time_first.value) + " and " + std::to_string(time_second.value) +
                ", TIME_HIGH " + std::to_string(time_high.value));
    sweep(b, map, windows, "after reset");

    // each plain register written with its own value, then every address again
    for (const Register& entry : table) {
        if (entry.address < core_first || entry.address > core_last || entry.access != "RW" || entry.plain == 0)
            continue;
        for (std::uint32_t index = 0; index < entry.count; ++index) {
            std::uint32_t value = pattern(entry, index);
            b.write(entry.address + index, value);
            Expectation& expectation = map.listed[entry.address + index];
            expectation.known = true;
            expectation.value = value;
        }
    }
    for (auto& [address, expectation] : map.listed)
        if (expectation.entry && expectation.entry->live)
            expectation.known = false;
    sweep(b, map, windows, "after the writes");

    // records 0 to 69 by host closes, each slot read whole
    std::uint32_t closes = 70;
    for (std::uint32_t n = 0; n < closes; ++n) {
        b.write(pm_ctrl_address, 1);
        for (std::uint32_t i = 0; i < record_words + 8; ++i)
            b.step();
    }
    Answer seconds = b.read(pm_seconds_address);
    b.check(seconds.value == closes, "ring", "PM_SECONDS reads " + std::to_string(seconds.value) + " after " +
                                                 std::to_string(closes) + " closes");
    for (std::uint32_t slot = 0; slot < 64; ++slot) {
        std::uint32_t record = slot + 64 < closes ? slot + 64 : slot;
        for (std::uint32_t word = 0; word < record_words; ++word) {
            std::uint32_t address = record_address(slot, word);
            Answer answer = b.read(address);
            Expectation& expectation = map.listed[address];
            expectation.known = word == 0 || word == 2 || word >= 24;
            expectation.value = word == 0 ? record : word == 2 ? 1u << frame_width : 0;
            if (!expectation.known)
                continue;
            b.check(answer.value == expectation.value, "ring",
                    "slot " + std::to_string(slot) + " word " + std::to_string(word) + " at " + Bench::hex(address) +
                        " reads " + Bench::hex(answer.value) + ", expected " + Bench::hex(expectation.value));
        }
    }
    sweep(b, map, windows, "after the records");

    for (const auto& [name, count] : b.passed)
        std::printf("  %-14s %d passed\n", name.c_str(), count);
    for (const auto& [name, count] : b.failed)
        std::printf("  %-14s %d failed\n", name.c_str(), count);
    std::printf("%llu clocks\n", static_cast<unsigned long long>(b.clock));
    std::printf("%d passed, %d failed\n", b.errors == 0 ? 1 : 0, b.errors == 0 ? 0 : 1);
    return b.errors == 0 ? 0 : 1;
}
