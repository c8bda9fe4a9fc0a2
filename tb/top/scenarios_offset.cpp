#include "scenarios.h"

#include <chrono>
#include <cmath>
#include <cstdio>
#include <string>
#include <vector>

using namespace tb;

namespace {

constexpr std::uint32_t overflow_count_address = 0x013;
constexpr double frame_ui = frame_bits / static_cast<double>(lanes);
constexpr int word_bits = 128;

// the furthest that a word can sit behind the far end: a full FIFO, the
// gearbox, the deskew and the capture
constexpr std::uint64_t search_bits = 140000;
constexpr int gap_limit = 1100;

// Every word at the core's rx_data port must be the next whole word of the
// line stream, or follow a gap of whole words that the FIFO dropped. The gaps
// go to the receive checker, which then rebuilds the frames as received.
class WordOrder {
public:
    explicit WordOrder(Harness& harness) : h(harness) {}

    void word(const CoreSample& sample)
    {
        if (sample.line_down) {
            locked = false;
            first.clear();
            return;
        }
        if (!sample.rx_valid)
            return;
        ++words;
        if (!locked) {
            first.push_back(sample.rx_data);
            if (first.size() == 4)
                lock();
            return;
        }
        if (matches(next, sample.rx_data)) {
            next += word_bits;
            return;
        }
        for (int gap = 1; gap <= gap_limit; ++gap)
            if (matches(next + static_cast<std::uint64_t>(gap) * word_bits, sample.rx_data)) {
                for (int d = 0; d < gap; ++d)
                    h.rx.word_dropped(next + static_cast<std::uint64_t>(d) * word_bits);
                ++gaps;
                dropped += static_cast<std::uint64_t>(gap);
                next += static_cast<std::uint64_t>(gap + 1) * word_bits;
                return;
            }
        int back = 0;
        for (int d = 1; d <= gap_limit && !back; ++d)
            if (next >= static_cast<std::uint64_t>(d) * word_bits &&
                matches(next - static_cast<std::uint64_t>(d) * word_bits, sample.rx_data))
                back = d;
        if (++faults <= 4) {
            if (back)
                h.log.error("rx_data word %llu repeats the line word %d words before the one due",
                            static_cast<unsigned long long>(words), back);
            else
                h.log.error("rx_data word %llu is no word of the line stream within %d words of the one due",
                            static_cast<unsigned long long>(words), gap_limit);
        }
        locked = false;
        first.clear();
    }

    std::uint64_t words = 0;
    std::uint64_t gaps = 0;
    std::uint64_t dropped = 0;
    std::uint64_t faults = 0;
    std::uint64_t locks = 0;

private:
    bool matches(std::uint64_t serial, const otn::Word& word) const
    {
        for (int i = 0; i < word_bits; ++i) {
            int bit;
            if (!h.line.sent_bit(serial + static_cast<std::uint64_t>(i), bit))
                return false;
            if (bit != ((word[i / 8] >> (7 - i % 8)) & 1))
                return false;
        }
        return true;
    }

    // four words in a row, so that a repeated overhead word cannot pass
    void lock()
    {
        std::uint64_t newest = h.line.sending_serial();
        std::uint64_t oldest = newest > search_bits ? newest - search_bits : 0;
        int found = 0;
        std::uint64_t at = 0;
        for (std::uint64_t serial = oldest; serial <= newest; ++serial) {
            bool all = true;
            for (size_t w = 0; w < first.size() && all; ++w)
                all = matches(serial + w * word_bits, first[w]);
            if (all) {
                ++found;
                at = serial;
            }
        }
        if (found != 1) {
            if (++faults <= 4)
                h.log.error("the first four rx_data words after line up are found %d times in the line stream", found);
            first.clear();
            return;
        }
        locked = true;
        ++locks;
        next = at + first.size() * word_bits;
        first.clear();
    }

    Harness& h;
    bool locked = false;
    std::uint64_t next = 0;
    std::vector<otn::Word> first;
};

struct Phase {
    std::string name;
    double ppm = 0.0;
    Time started = 0;
    Time ended = 0;
    std::uint32_t sclk_at = 0;
    std::uint32_t sclk_cycles = 0;
    std::uint32_t dropped_at = 0;
    std::uint32_t dropped = 0;
    std::uint64_t clocks = 0;
    std::uint64_t valid = 0;
    int fifo_low = 1 << 30;
    int fifo_high = -1;
    bool line_down = false;

    double microseconds() const { return static_cast<double>(ended - started) / 1e9; }
    double sclk_mhz() const { return sclk_cycles / microseconds(); }
    double measured_ppm() const { return (sclk_mhz() / 150.0 - 1.0) * 1e6; }
    double valid_fraction() const { return clocks ? static_cast<double>(valid) / static_cast<double>(clocks) : 0.0; }
};

// far-end offset, line rate and FIFO level of each phase, and the word order
class OffsetRun {
public:
    OffsetRun(Harness& harness, bool bad) : h(harness), order(harness), bad(bad)
    {
        h.on_core_clock = [this](const CoreSample& sample, const RateSample& rates) { clock(sample, rates); };
    }
    ~OffsetRun()
    {
        h.on_core_clock = nullptr;
        h.log.note("%d checks of the scenario, %d failed", checks, failed);
    }

    void begin(const std::string& name, double ppm)
    {
        h.line.set_offset(ppm);
        current = Phase();
        current.name = name;
        current.ppm = ppm;
        current.started = h.now();
        current.sclk_at = last.rx_sclk_cycles;
        current.dropped_at = last.rx_dropped_words;
        active = true;
    }

    const Phase& end()
    {
        current.ended = h.now();
        current.sclk_cycles = last.rx_sclk_cycles - current.sclk_at;
        current.dropped = last.rx_dropped_words - current.dropped_at;
        active = false;
        phases.push_back(current);
        const Phase& p = phases.back();
        h.log.note("%s: far end %+.0f ppm, rx_sclk %.6f MHz (%+.1f ppm) over %.1f us, rx_valid on %.6f of core "
                   "clocks, receive FIFO %d to %d words, %u words dropped",
                   p.name.c_str(), p.ppm, p.sclk_mhz(), p.measured_ppm(), p.microseconds(), p.valid_fraction(),
                   p.fifo_low, p.fifo_high, p.dropped);
        return p;
    }

    // a wrong expectation turns the condition around
    void holds(bool condition, const char* what)
    {
        ++checks;
        if (condition == bad) {
            ++failed;
            h.log.error(bad ? "%s, against a wrong expectation" : "not met: %s", what);
        }
    }

    // the line rate follows the far-end clock, and the core takes every word
    // that the line delivers while the FIFO level stays low
    void check_rates(const Phase& p, double fifo_bound)
    {
        // a count at each end, and the wander of up to 2.6 UI at each end
        double tolerance = (2.0 + 1.3) / (p.microseconds() * 150.0) * 1e6;
        double want = bad ? p.ppm + 3.0 * tolerance + 1.0 : p.ppm;
        h.log.note("%s: measured offset %+.1f ppm, specified %+.1f within %.1f", p.name.c_str(), p.measured_ppm(),
                   want, tolerance);
        ++checks;
        if (!(std::fabs(p.measured_ppm() - want) <= tolerance)) {
            ++failed;
            h.log.error("%s: rx_sclk is %+.1f ppm off 150 MHz, the far end %+.1f within %.1f", p.name.c_str(),
                        p.measured_ppm(), want, tolerance);
        }

        double words = 0.9375 * (1.0 + p.ppm * 1e-6);
        double slack = (p.fifo_high - p.fifo_low + 3.0) / static_cast<double>(p.clocks);
        holds(std::fabs(p.valid_fraction() - words) <= slack, (p.name + ": rx_valid follows the far-end word rate").c_str());
        holds(p.fifo_high <= fifo_bound, (p.name + ": receive FIFO level within its bound").c_str());
        holds(p.dropped == 0, (p.name + ": no word dropped").c_str());
        holds(!p.line_down, (p.name + ": line up throughout").c_str());
    }

    Harness& h;
    WordOrder order;
    bool bad;
    std::vector<Phase> phases;
    RateSample last;
    int checks = 0;
    int failed = 0;

private:
    void clock(const CoreSample& sample, const RateSample& rates)
    {
        last = rates;
        order.word(sample);
        if (!active)
            return;
        ++current.clocks;
        if (sample.line_down) {
            current.line_down = true;
            return;
        }
        current.valid += sample.rx_valid;
        current.fifo_low = std::min(current.fifo_low, rates.rx_fifo_words);
        current.fifo_high = std::max(current.fifo_high, rates.rx_fifo_words);
    }

    Phase current;
    bool active = false;
};

// the far end starts with a lead of transmitted UI, which a fast far end uses up
void bring_up_at(Harness& h, double ppm, double lead_frames)
{
    h.line.latency = 24 + static_cast<int>(lead_frames * frame_ui);
    h.line.set_offset(ppm);
    h.set_skew(true);
    h.power_on();
    h.run_until([&h] { return h.line.produced_count() > static_cast<std::uint64_t>(h.line.latency) + 64; },
                static_cast<Time>((lead_frames + 2.0) * frame_fs), "the far end's lead");
    h.start_line();
    h.run_for(2 * fs_per_us);
    h.program_deskew();
    h.wait_in_frame(14);
}

// the end of a run: words in order, every gap seen by the checker and by the
// FIFO's write side, the counters at rest
void finish(Harness& h, OffsetRun& run, std::uint32_t dropped_at_start)
{
    std::uint32_t dropped = run.last.rx_dropped_words - dropped_at_start;
    h.log.note("rx_data: %llu words, %llu gaps of %llu words in all, %u words dropped at the FIFO write side, "
               "%llu locks",
               static_cast<unsigned long long>(run.order.words), static_cast<unsigned long long>(run.order.gaps),
               static_cast<unsigned long long>(run.order.dropped), dropped,
               static_cast<unsigned long long>(run.order.locks));
    run.holds(run.order.faults == 0, "every rx_data word in line order");
    run.holds(run.order.dropped == dropped, "each dropped word found as a gap at rx_data");
    run.holds(run.order.dropped == h.rx.dropped_words(), "each gap given to the receive checker");
    run.holds(h.core_resets == 0, "no core reset");
}

// random injection of the soak, 4 symbols a codeword
void random_injection(Harness& h, bool on)
{
    std::uint32_t rate = static_cast<std::uint32_t>(4.0 / 255.0 / 255.0 * 4294967296.0);
    otn::InjectConfig config;
    config.random_enable = on;
    config.random_threshold = rate;
    config.random_seed = 91;
    if (on) {
        h.registers().write(inj_rate_address, rate);
        h.registers().write(inj_seed_address, config.random_seed);
    }
    h.write_tx(inj_ctrl_address, on ? 0x100 : 0, on ? "INJ_CTRL random" : "INJ_CTRL off",
               [config](otn::TxGenerator& g) { g.injector.arm(config); });
}

void steady_offset(Harness& h, const Options& options, double frames, int snapshots)
{
    bool bad = options.bad_expectation;
    slow_wander(h);
    double lead = 0.0002 * (2.0 * frames + 60.0) + 0.05;
    bring_up_at(h, 200.0, lead);

    random_injection(h, true);

    OffsetRun run(h, bad);
    h.run_frames(1);
    std::uint32_t dropped_at_start = run.last.rx_dropped_words;
    std::uint32_t los_at_start = h.registers().read(los_count_address);

    for (double ppm : {200.0, -200.0}) {
        run.begin(ppm > 0 ? "fast far end" : "slow far end", ppm);
        for (int s = 0; s < snapshots; ++s) {
            h.run_frames(frames / snapshots);
            h.check_counters_running(ppm > 0 ? "200 ppm fast" : "200 ppm slow");
        }
        run.check_rates(run.end(), 8.0);
    }
    random_injection(h, false);
    h.run_frames(6);

    run.holds(h.rx.lof_tags() == 0, "no frame lost at 200 ppm either way");
    run.holds(h.rx.frames_checked() >= 2.0 * frames, "every frame checked at the tap");
    run.holds(h.registers().read(los_count_address) == los_at_start, "no LOS");
    std::uint32_t status = h.registers().read(line_status_address);
    run.holds(!(status & 0x10), "no receive FIFO overflow in LINE_STATUS");
    run.holds(h.registers().read(overflow_count_address) == 0, "RX_OVERFLOW 0");
    finish(h, run, dropped_at_start);
    h.log.note("far-end buffer %d to %d UI", h.line.fill_low(), h.line.fill_high());
    h.check_counters_quiet("at the end", true);
}

void offset_200ppm(Harness& h, const Options& options)
{
    steady_offset(h, options, options.frames > 0 ? options.frames : 24, 2);
}

void offset_200ppm_long(Harness& h, const Options& options)
{
    steady_offset(h, options, options.frames > 0 ? options.frames : 1000, 10);
}

// A cable pull with the far end 200 ppm fast, then one 200 ppm slow. The far
// end comes back at its offset with its lead, and the receiver finds the
// frame again without a reset.
void offset_cable_pull(Harness& h, const Options& options)
{
    bool bad = options.bad_expectation;
    double frames = options.frames > 0 ? options.frames : 12;
    slow_wander(h);
    bring_up_at(h, 200.0, 0.0002 * (4.0 * frames + 60.0) + 0.05);
    random_injection(h, true);

    OffsetRun run(h, bad);
    h.run_frames(1);
    std::uint32_t dropped_at_start = run.last.rx_dropped_words;
    std::uint32_t los_at_start = h.registers().read(los_count_address);

    int pulls = 0;
    for (double ppm : {200.0, -200.0}) {
        std::string name = ppm > 0 ? "200 ppm fast" : "200 ppm slow";
        run.begin(name + ", before the pull", ppm);
        h.run_frames(4);
        h.check_counters_running((name + ", before the pull").c_str());
        run.check_rates(run.end(), 8.0);

        std::uint64_t losses = h.rx.lof_tags();
        h.pull_cable();
        ++pulls;
        h.run_for(8 * fs_per_us);
        run.holds(h.line_down(), (name + ": line down with the cable pulled").c_str());
        h.check_counters_running((name + ", cable pulled").c_str());

        h.restore_cable();
        Time restored = h.now();
        h.run_until([&h] { return !h.line_down(); }, 150 * fs_per_us, "LOS to clear after the clock returns");
        Time line_up = h.now();
        h.wait_in_frame(12);
        h.log.note("%s: line up %.1f us and in frame at the tap %.1f us after the clock returned", name.c_str(),
                   static_cast<double>(line_up - restored) / 1e9, static_cast<double>(h.now() - restored) / 1e9);
        run.holds(h.rx.lof_tags() == losses + 1, (name + ": one frame loss for the pull").c_str());
        run.holds(h.registers().read(los_count_address) == los_at_start + static_cast<std::uint32_t>(pulls),
                  (name + ": one LOS for the pull").c_str());

        // the counters exact once the frame is found again, and the rate back at the offset
        run.begin(name + ", after re-acquisition", ppm);
        h.run_frames(2);
        h.check_counters_running((name + ", in frame again").c_str());
        h.run_frames(frames - 2);
        h.check_counters_running((name + ", after re-acquisition").c_str());
        const Phase& again = run.end();
        run.check_rates(again, 8.0);
        run.holds(h.rx.lof_tags() == losses + 1, (name + ": no frame lost after re-acquisition").c_str());
    }
    random_injection(h, false);
    h.run_frames(6);

    std::uint32_t status = h.registers().read(line_status_address);
    run.holds(!(status & 0x10), "no receive FIFO overflow in LINE_STATUS");
    run.holds(h.registers().read(overflow_count_address) == 0, "RX_OVERFLOW 0");
    finish(h, run, dropped_at_start);
    run.holds(run.order.locks == 1 + static_cast<std::uint64_t>(pulls), "the word order found again after each pull");
    h.log.note("far-end buffer %d to %d UI", h.line.fill_low(), h.line.fill_high());
    h.check_counters_quiet("at the end", true);
}

// just inside the margin that the specification gives, 6.67 %
void offset_fast_limit(Harness& h, const Options& options)
{
    bool bad = options.bad_expectation;
    double frames = options.frames > 0 ? options.frames : 30;
    slow_wander(h);
    bring_up_at(h, 65000.0, 0.065 * (frames + 60.0));
    OffsetRun run(h, bad);
    h.run_frames(1);
    std::uint32_t dropped_at_start = run.last.rx_dropped_words;

    run.begin("6.5 % fast", 65000.0);
    h.run_frames(frames / 2);
    h.check_counters_running("6.5 % fast");
    h.run_frames(frames / 2);
    h.check_counters_running("6.5 % fast");
    run.check_rates(run.end(), 16.0);

    run.holds(h.rx.lof_tags() == 0, "no frame lost at 6.5 % fast");
    run.holds(h.rx.frames_checked() >= frames, "every frame checked at the tap");
    run.holds(!(h.registers().read(line_status_address) & 0x10), "no receive FIFO overflow in LINE_STATUS");
    run.holds(h.registers().read(overflow_count_address) == 0, "RX_OVERFLOW 0");
    finish(h, run, dropped_at_start);
    h.log.note("far-end buffer %d to %d UI", h.line.fill_low(), h.line.fill_high());
    h.check_counters_quiet("at the end", true);
}

// Beyond the margin the FIFO fills and drops words. The core loses frame,
// the host sees the overflow, and the link comes back in frame without a
// reset once the rate is inside again. Twice, so that the second event shows.
// a level 16 words below full, two gearbox bursts and the pointer synchronizers
constexpr int drained_level = 512 - 16;

void offset_beyond_margin(Harness& h, const Options& options)
{
    bool bad = options.bad_expectation;
    slow_wander(h);
    bring_up_at(h, 65000.0, 14.0);
    OffsetRun run(h, bad);
    h.run_frames(1);
    std::uint32_t dropped_at_start = run.last.rx_dropped_words;
    std::uint32_t los_at_start = h.registers().read(los_count_address);

    run.begin("6.5 % fast", 65000.0);
    h.run_frames(10);
    h.check_counters_running("6.5 % fast");
    run.check_rates(run.end(), 16.0);
    run.holds(h.registers().read(overflow_count_address) == 0, "RX_OVERFLOW 0 inside the margin");

    std::uint32_t events = 0;
    for (int episode = 1; episode <= 2; ++episode) {
        std::string name = "8 % fast, episode " + std::to_string(episode);
        std::uint64_t tags = h.rx.lof_tags();
        run.begin(name, 80000.0);
        std::uint32_t dropped_before = run.last.rx_dropped_words;
        Time switched = h.now();
        h.wait_for([&run, dropped_before] { return run.last.rx_dropped_words != dropped_before; },
                   static_cast<Time>(60 * frame_fs));
        h.log.note("%s: first word dropped %.1f us after the far end went beyond the margin", name.c_str(),
                   static_cast<double>(h.now() - switched) / 1e9);
        h.run_frames(8);
        h.check_counters_running((name + ", words dropped").c_str());
        std::uint32_t status = h.registers().read(line_status_address);
        std::uint32_t count = h.registers().read(overflow_count_address);
        h.run_frames(4);
        Phase beyond = run.end();
        run.holds(beyond.dropped > 0, (name + ": words dropped").c_str());
        run.holds(beyond.fifo_high >= 508, (name + ": receive FIFO full").c_str());
        run.holds(h.rx.lof_tags() > tags, (name + ": frame lost").c_str());
        run.holds(status & 0x10, (name + ": LINE_STATUS bit 4").c_str());
        run.holds(count > events && count - events <= beyond.dropped,
                  (name + ": RX_OVERFLOW rises, by at most the words dropped").c_str());
        h.log.note("%s: RX_OVERFLOW %u, %u words dropped, %llu lof_tag", name.c_str(), count, beyond.dropped,
                   static_cast<unsigned long long>(h.rx.lof_tags() - tags));

        // back inside, the FIFO drains slowly, and while it is within a
        // gearbox burst of full a word can still meet a full FIFO
        std::string back = "6.5 % fast after episode " + std::to_string(episode);
        std::string draining = back + ", draining";
        run.begin(draining, 65000.0);
        Time inside_from = h.now();
        h.wait_for([&run] { return run.last.rx_fifo_words < drained_level; }, static_cast<Time>(40 * frame_fs));
        Phase drain = run.end();
        run.holds(drain.fifo_low < drained_level, (draining + ": receive FIFO 16 words below full").c_str());
        h.log.note("%s: %u words dropped in %.1f us before the FIFO was 16 words below full", draining.c_str(),
                   drain.dropped, drain.microseconds());

        run.begin(back, 65000.0);
        h.wait_for([&h] { return h.rx.in_frame(); }, static_cast<Time>(10 * frame_fs));
        h.log.note("%s: in frame at the tap %.1f us after the far end came back inside", back.c_str(),
                   static_cast<double>(h.now() - inside_from) / 1e9);
        h.run_frames(1);
        events = h.registers().read(overflow_count_address);
        run.holds(h.rx.in_frame(), (back + ": in frame again").c_str());
        h.run_frames(10);
        h.check_counters_running(back.c_str());
        Phase inside = run.end();
        run.holds(h.rx.in_frame(), (back + ": still in frame").c_str());
        run.holds(inside.dropped == 0, (back + ": no word dropped").c_str());
        run.holds(h.registers().read(overflow_count_address) == events, (back + ": no further overflow event").c_str());
        run.holds(!inside.line_down, (back + ": line up throughout").c_str());
    }

    // nominal rate drains the FIFO
    run.begin("nominal", 0.0);
    h.run_frames(12);
    h.check_counters_running("nominal");
    Phase nominal = run.end();
    run.holds(nominal.dropped == 0, "nominal: no word dropped");

    std::uint32_t count = h.registers().read(overflow_count_address);
    run.holds(count == events && events >= 2, "RX_OVERFLOW counts both episodes");
    run.holds(h.registers().read(los_count_address) == los_at_start, "no LOS");
    finish(h, run, dropped_at_start);
    h.log.note("far-end buffer %d to %d UI", h.line.fill_low(), h.line.fill_high());

    // a receive line reset clears the flag, the count stays
    h.check_counters_quiet("at the end", true);
    h.wait_in_frame(14);
    run.holds(!(h.registers().read(line_status_address) & 0x10), "LINE_STATUS bit 4 cleared by the line reset");
    run.holds(h.registers().read(overflow_count_address) == count, "RX_OVERFLOW kept over the line reset");
}

ScenarioRegistration registration_200ppm("offset_200ppm", offset_200ppm);
ScenarioRegistration registration_200ppm_long("offset_200ppm_long", offset_200ppm_long);
ScenarioRegistration registration_fast_limit("offset_fast_limit", offset_fast_limit);
ScenarioRegistration registration_beyond_margin("offset_beyond_margin", offset_beyond_margin);
ScenarioRegistration registration_cable_pull("offset_cable_pull", offset_cable_pull);

}
