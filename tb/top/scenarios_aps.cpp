#include "measure.h"
#include "scenarios.h"

#include <array>
#include <cstdio>
#include <cstdlib>
#include <string>

using namespace tb;

namespace {

constexpr int pm_status_offset = otn::byte_index(otn::pm_status_row, otn::pm_status_column);

std::string hex(std::uint64_t value)
{
    char text[24];
    std::snprintf(text, sizeof text, "%llx", static_cast<unsigned long long>(value));
    return text;
}

void prepare(Harness& h, const Options& options)
{
    h.rx.wrong_once.enable(options.bad_expectation);
    const char* only = std::getenv("TB_WRONG_CHECK");
    if (options.bad_expectation && only && *only) {
        h.rx.bad_expectation = false;
        h.tx.bad_expectation = false;
    }
}

// the line bits of the PM status byte that descramble to the STAT value
otn::u8 line_status(int stat)
{
    static const otn::u8 mask = [] {
        otn::Frame zero{};
        otn::scramble_frame(zero);
        return zero[static_cast<std::size_t>(pm_status_offset)];
    }();
    return static_cast<otn::u8>((stat ^ mask) & 7);
}

// PM STAT rewritten by the far end in a run of frames, from the first whose
// MFAS is first_mfas once armed
class FarStat {
public:
    explicit FarStat(Harness& harness) : h(harness)
    {
        chained = h.tx.on_frame_start;
        h.tx.on_frame_start = [this](std::uint64_t frame, std::uint64_t serial) {
            if (chained)
                chained(frame, serial);
            frame_start(frame, serial);
        };
    }
    ~FarStat() { h.tx.on_frame_start = chained; }

    void arm(otn::u8 mfas, int frames, int stat)
    {
        first_mfas = mfas;
        left = frames;
        value = line_status(stat);
        armed = true;
    }

    int forced = 0;

private:
    void frame_start(std::uint64_t frame, std::uint64_t serial)
    {
        if (armed && (frame & 0xff) == first_mfas)
            armed = false;
        else if (armed || left == 0)
            return;
        --left;
        ++forced;
        for (int b = 5; b < 8; ++b)
            h.line.rewrite_bit(serial + static_cast<std::uint64_t>(pm_status_offset) * 8 + static_cast<std::uint64_t>(b),
                               (value >> (7 - b)) & 1, parity_bits(serial, pm_status_offset, b), nullptr);
    }

    Harness& h;
    std::function<void(std::uint64_t, std::uint64_t)> chained;
    bool armed = false;
    otn::u8 first_mfas = 0;
    int left = 0;
    int value = 0;
};

bool generator_took(Harness& h, otn::u8 mfas)
{
    MeasureSample probes = h.measure_sample();
    return probes.generator_take && probes.generator_mfas == mfas;
}

// New values at every level in one burst, written once the generator has
// taken a frame of level 7, so that frame f0, the next one and a multiple
// of 8, is the first to carry them. Returns the MFAS of f0.
otn::u8 write_values(Harness& h, const std::array<std::uint32_t, otn::aps_levels>& values)
{
    h.run_until(
        [&h] {
            MeasureSample probes = h.measure_sample();
            return probes.generator_take && (probes.generator_mfas & 7) == 7;
        },
        static_cast<Time>(10 * frame_fs), "the generator to take a frame of level 7");
    otn::u8 f0 = static_cast<otn::u8>(h.measure_sample().generator_mfas + 1);
    for (int level = 0; level < otn::aps_levels; ++level) {
        std::uint32_t value = values[static_cast<std::size_t>(level)];
        h.tx.change("APS_TX " + std::to_string(level),
                    [level, value](otn::TxGenerator& g) { g.config.aps_value[static_cast<std::size_t>(level)] = value; });
    }
    h.registers().write_burst(otn::aps_tx_address, std::vector<std::uint32_t>(values.begin(), values.end()));
    return f0;
}

struct Expected {
    bool found = false;
    std::uint64_t time = 0;
    otn::u8 mfas = 0;
};

// The specification's rule, kept apart from the model: from the clock
// since, the start of a hold and a decided frame out of frame or in a hold
// restart the run of every level, a frame whose own PM STAT is a
// maintenance signal that of its level, and each level accepts its new
// value at the third qualifying frame in its run.
std::array<Expected, otn::aps_levels> third_frames(const MeasureFollow& follow, std::uint64_t since,
                                                   const std::array<std::uint32_t, otn::aps_levels>& values)
{
    std::array<Expected, otn::aps_levels> at{};
    std::array<int, otn::aps_levels> run{};
    auto start = follow.hold_starts.begin();
    for (const MeasureFollow::Decided& d : follow.decided) {
        if (d.time < since)
            continue;
        for (; start != follow.hold_starts.end() && *start <= d.time; ++start)
            if (*start >= since)
                run.fill(0);
        const otn::MeasureFrame& f = d.frame;
        std::size_t level = f.mfas & 7;
        if (!f.in_frame || otn::aps_hold(f.defects)) {
            run.fill(0);
            continue;
        }
        if (otn::maintenance_stat(otn::pm_trail, f.status[otn::pm_trail])) {
            run[level] = 0;
            continue;
        }
        if (f.aps != values[level]) {
            run[level] = 0;
            continue;
        }
        if (++run[level] == 3 && !at[level].found)
            at[level] = {true, d.time, f.mfas};
    }
    return at;
}

// every level's first APS/PCC entry since the clock since, as read from the
// core, against its third qualifying frame
void expect_thirds(Harness& h, MeasureFollow& follow, std::uint64_t since, std::uint64_t hold,
                   const std::array<std::uint32_t, otn::aps_levels>& values, const std::string& name)
{
    std::array<Expected, otn::aps_levels> want = third_frames(follow, since, values);
    int after = 0;
    for (int level = 0; level < otn::aps_levels; ++level) {
        const otn::EventEntry* first = nullptr;
        for (const otn::EventEntry& entry : follow.entries_got)
            if (entry.type == otn::event_aps && entry.source == level && entry.stamp >= since) {
                first = &entry;
                break;
            }
        const Expected& third = want[static_cast<std::size_t>(level)];
        if (!third.found) {
            h.log.error("testbench: %s, level %d has no third qualifying frame among the %zu frames kept", name.c_str(),
                        level, follow.decided.size());
            continue;
        }
        after += third.time > hold;
        std::uint64_t stamp = third.time;
        if (follow.wrong("aps-after-hold"))
            stamp += 1088;
        follow.holds(first && first->stamp == stamp && first->data == values[static_cast<std::size_t>(level)],
                     "aps-after-hold",
                     name + ": level " + std::to_string(level) + " accepted " +
                         (first ? hex(first->data) + " in clock " + std::to_string(first->stamp) : std::string("nothing")) +
                         ", its third qualifying frame (MFAS " + std::to_string(third.mfas) + ") is in clock " +
                         std::to_string(stamp));
    }
    h.log.note("%s: %d levels took their third frame after the hold began", name.c_str(), after);
    if (after == 0)
        h.log.error("testbench: %s, no level took its third frame after the hold began", name.c_str());
}

// the first frame that carried each new value had the MFAS of its level from f0
void expect_start(Harness& h, const MeasureFollow& follow, std::uint64_t since, otn::u8 f0,
                  const std::array<std::uint32_t, otn::aps_levels>& values)
{
    for (int level = 0; level < otn::aps_levels; ++level) {
        for (const MeasureFollow::Decided& d : follow.decided)
            if (d.time >= since && d.frame.in_frame && d.frame.aps == values[static_cast<std::size_t>(level)]) {
                if (d.frame.mfas != static_cast<otn::u8>(f0 + level))
                    h.log.error("testbench: the value of level %d first arrived in the frame of MFAS %u, not %u", level,
                                d.frame.mfas, static_cast<otn::u8>(f0 + level));
                break;
            }
    }
}

void read_registers(MeasureFollow& follow)
{
    for (int level = 0; level < otn::aps_levels; ++level)
        follow.read(otn::aps_rx_address + static_cast<std::uint32_t>(level), "aps-registers");
    follow.read(otn::aps_change_address, "aps-registers");
    follow.read(otn::aps_status_address, "aps-registers");
}

std::array<std::uint32_t, otn::aps_levels> values_of(std::uint32_t tag)
{
    std::array<std::uint32_t, otn::aps_levels> values{};
    for (int level = 0; level < otn::aps_levels; ++level)
        values[static_cast<std::size_t>(level)] = 0x5b000000u | tag << 8 | static_cast<std::uint32_t>(level);
    return values;
}

// accepted values at every level, APS_CHANGE cleared
void start_levels(Harness& h, MeasureFollow& follow)
{
    bring_up(h, true);
    write_values(h, values_of(0));
    follow.write_aps_enable(0xff);
    h.run_frames(28);
    follow.write(otn::aps_change_address, 0xff);
}

// Two frames of a new value at every level, then a cable pull that takes
// the line down once frame f0 + 15 + s has been generated. The line comes
// back at another bit offset with the same values, and each level must
// accept at its third qualifying frame after the hold. A pull of 150 us
// keeps the line down for about 16,100 clocks, and a pull that ends once LOS
// is declared gives the shortest line down of the shell, about 7,300 clocks.
void aps_line_down(Harness& h, const Options& options)
{
    prepare(h, options);
    PmFollow pm(h);
    MeasureFollow follow(h, &pm);
    follow.decided_kept = 512;
    start_levels(h, follow);

    struct Pull {
        int s;
        double us;
    };
    const Pull pulls[] = {{0, 150.0}, {3, 0.0}, {6, 150.0}, {1, 0.0}, {7, 0.0}};
    std::uint32_t tag = 0;
    for (const Pull& pull : pulls) {
        std::string name = "line down after frame f0 + " + std::to_string(15 + pull.s) +
                           (pull.us > 0 ? ", pull of " + std::to_string(static_cast<int>(pull.us)) + " us" : ", pull until LOS");
        std::array<std::uint32_t, otn::aps_levels> values = values_of(++tag);
        std::uint64_t since = follow.time_now();
        otn::u8 f0 = write_values(h, values);
        otn::u8 last = static_cast<otn::u8>(f0 + 16 + pull.s);
        h.run_until([&h, last] { return generator_took(h, last); }, static_cast<Time>(30 * frame_fs),
                    "the generator to take frame f0 + 16 + s");
        h.pull_cable();
        std::uint64_t hold = follow.time_now();
        if (pull.us > 0)
            h.run_for(static_cast<Time>(pull.us * fs_per_us));
        else
            h.run_until([&h] { return h.line_down(); }, 20 * fs_per_us, "LOS");
        h.restore_cable();
        h.run_until([&h] { return !h.line_down(); }, 300 * fs_per_us, "LOS to clear");
        std::uint64_t up = follow.time_now();
        h.wait_in_frame(14);
        h.run_frames(30);
        follow.read_log(name.c_str());
        read_registers(follow);
        follow.settle();
        h.log.note("%s: line down for about %llu clocks", name.c_str(), static_cast<unsigned long long>(up - hold));
        expect_start(h, follow, since, f0, values);
        expect_thirds(h, follow, since, hold, values, name);
        follow.write(otn::aps_change_address, 0xff);
    }
    follow.read_log("at the end");
    follow.finish("at the end");
    pm.finish("at the end");
}

// the same with a hold by PM dAIS, from three frames of STAT 111 that the far
// end writes into f0 + 8 to f0 + 10 and that leave three levels untouched
void aps_ais_hold(Harness& h, const Options& options)
{
    prepare(h, options);
    PmFollow pm(h);
    MeasureFollow follow(h, &pm);
    follow.decided_kept = 512;
    FarStat far(h);
    start_levels(h, follow);

    std::uint32_t tag = 0;
    for (int frames : {3, 4}) {
        std::string name = "PM dAIS from " + std::to_string(frames) + " frames of STAT 111";
        std::array<std::uint32_t, otn::aps_levels> values = values_of(++tag);
        std::uint64_t since = follow.time_now();
        otn::u8 f0 = write_values(h, values);
        far.arm(static_cast<otn::u8>(f0 + 8), frames, otn::stat_ais);
        h.run_until([&h, f0] { return generator_took(h, static_cast<otn::u8>(f0 + 8)); },
                    static_cast<Time>(12 * frame_fs), "the generator to take frame f0 + 8");
        std::uint64_t hold = follow.time_now();
        h.run_frames(44);
        follow.read_log(name.c_str());
        read_registers(follow);
        follow.settle();
        expect_start(h, follow, since, f0, values);
        expect_thirds(h, follow, since, hold, values, name);
        follow.write(otn::aps_change_address, 0xff);
    }
    if (far.forced != 7)
        h.log.error("testbench: the far end wrote STAT 111 into %d frames, not 7", far.forced);
    follow.read_log("at the end");
    follow.finish("at the end");
    pm.finish("at the end");
}

ScenarioRegistration registration_line_down("aps_line_down", aps_line_down);
ScenarioRegistration registration_ais_hold("aps_ais_hold", aps_ais_hold);

}
