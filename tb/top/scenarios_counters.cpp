#include "scenarios.h"

using namespace tb;

namespace {

// CORE_CTRL clears while random injection runs, one placed by a snapshot in the
// same write and one alone
void clear_in_injection(Harness& h, const Options& options)
{
    h.line.bit_error_rate(1e-5);
    bring_up(h, true);
    std::uint32_t rate = static_cast<std::uint32_t>(4.0 / 255.0 / 255.0 * 4294967296.0);
    otn::InjectConfig config;
    config.random_enable = true;
    config.random_threshold = rate;
    config.random_seed = 0x13579bdf;
    h.registers().write(inj_rate_address, rate);
    h.registers().write(inj_seed_address, config.random_seed);
    h.write_tx(inj_ctrl_address, 0x100, "INJ_CTRL random", [config](otn::TxGenerator& g) { g.injector.arm(config); });
    double frames = options.frames > 0 ? options.frames : 2;
    h.run_frames(frames + 1);
    h.check_counters_running("before the clears");
    h.run_frames(frames * 0.65);

    // snapshot and clear in one write
    Counters48 at_clear;
    h.snapshot_and_clear(at_clear, "snapshot and clear");
    StreamPosition clear_position = h.last_position;
    if (at_clear.accounting[6] == 0)
        h.log.error("no symbols pending at the clear, so the restart of counter 0 is not seen");
    h.run_frames(frames * 1.1);
    Counters48 after;
    h.snapshot(after, true);
    h.check_counters_exact(after, "after the clear", true);

    // counter 0 restarts at the symbols that the copy showed pending at the clear
    const InjectorTotals* rows_then = h.rx.injector_at(clear_position.tx_rows);
    const InjectorTotals* rows_now = h.rx.injector_at(h.last_position.tx_rows);
    if (rows_then && rows_now) {
        std::uint64_t since = rows_now->injected - rows_then->injected;
        if (after.accounting[0] != at_clear.accounting[6] + since)
            h.log.error("injected symbols %llu after the clear, %llu pending at it and %llu injected since",
                        static_cast<unsigned long long>(after.accounting[0]),
                        static_cast<unsigned long long>(at_clear.accounting[6]),
                        static_cast<unsigned long long>(since));
    } else {
        h.log.error("the clear position is outside the model's history");
    }
    if (after.accounting[0] >= at_clear.accounting[0])
        h.log.error("injected symbols did not restart at the clear (%llu before, %llu after)",
                    static_cast<unsigned long long>(at_clear.accounting[0]),
                    static_cast<unsigned long long>(after.accounting[0]));
    h.run_frames(frames * 0.85);

    // a clear alone, whose boundary the next snapshot must find in the clear's window
    h.clear_counters("clear alone");
    h.run_frames(frames);
    Counters48 later;
    h.snapshot(later, true);
    h.check_counters_exact(later, "after the clear alone", true);
    if (!h.clear_base.cleared || h.clear_base.pending == 0)
        h.log.error("the clear alone was not placed with symbols pending");

    otn::InjectConfig off;
    h.write_tx(inj_ctrl_address, 0, "INJ_CTRL off", [off](otn::TxGenerator& g) { g.injector.arm(off); });
    h.run_frames(6);
    require(h, h.rx.lof_tags() == 0, "frame lost with random injection at 4 a codeword");
    h.check_counters_quiet("at the end", true);
}

// CORE_STATUS bit 6 or 7 against the model's lock, when the lock held through the read
void check_lock_bit(Harness& h, int bit, bool want, const char* what)
{
    auto model = [&h, bit] { return bit == 6 ? h.rx.payload_locked() : h.rx.multiframe_in_lock(); };
    bool before = model();
    std::uint32_t status = h.registers().read(core_status_address);
    bool after = model();
    bool expected = want != h.rx.wrong("lock bits");
    if (before != want || after != want)
        h.log.error("%s: the model's %s is %d before and %d after the read, %d intended", what,
                    bit == 6 ? "payload lock" : "multiframe lock", before, after, want);
    else if (((status >> bit) & 1) != static_cast<std::uint32_t>(expected))
        h.log.error("%s: CORE_STATUS %08x, bit %d should be %d", what, status, bit, expected);
}

void arm_mask(Harness& h, bool mask_b, const otn::Frame& mask, otn::InjectMode mode, std::uint32_t frames,
              const char* what)
{
    h.registers().write_burst(mask_b ? 0x11000 : 0x10000, mask_words(mask));
    h.registers().write(inj_frames_address, frames);
    otn::InjectConfig config;
    config.mode = mode;
    config.use_mask_b = mask_b;
    config.frames = frames;
    std::uint32_t control = static_cast<std::uint32_t>(mode) | (mask_b ? 0x10u : 0u);
    h.write_tx(inj_ctrl_address, control, what, [config, mask, mask_b](otn::TxGenerator& g) {
        (mask_b ? g.injector.mask_b : g.injector.mask_a) = mask;
        g.injector.arm(config);
    });
}

// Uncorrectable codewords in the payload and frames of zero payload. A run of
// 20 bad payload words takes the PRBS-31 checker out of lock after the 16th,
// which is still counted, and it locks again on the first good word.
void payload_errors(Harness& h, const Options&)
{
    bring_up(h, true);

    // the checker locks on the second payload word in frame
    h.run_frames(1);
    check_lock_bit(h, 6, true, "in traffic");

    otn::Frame mask{};
    auto hit = [&mask](int row, int word, int lane, otn::u8 value) {
        mask[(row * otn::row_words + word) * otn::word_bytes + lane] = value;
    };
    std::uint64_t counted = 0;
    for (int w = 10; w < 30; ++w) {
        otn::u8 value = static_cast<otn::u8>(w * 37 + 1);
        hit(1, w, 3, value);
        if (w < 26)
            counted += static_cast<std::uint64_t>(__builtin_popcount(value));
    }
    for (int w = 100; w <= 116; w += 2) {
        hit(3, w, 12, 0x3c);
        counted += 4;
    }

    // corrected symbols never reach the checker
    for (int w = 50; w < 54; ++w)
        hit(0, w, 13, 0xff);

    std::uint64_t before = h.rx.current().accounting[10];
    std::uint64_t uncorrectable = h.rx.count_histogram()[9];
    arm_mask(h, false, mask, otn::InjectMode::once, 1, "INJ_CTRL once with mask A");
    h.run_frames(4);
    bool wrong = h.rx.wrong("payload plan");
    counted += wrong ? 1 : 0;
    std::uint64_t seen = h.rx.current().accounting[10] - before;
    if (seen != counted)
        h.log.error("mask frame: the model counts %llu payload bit errors, the first 16 bad words of the run and "
                    "the 9 single words carry %llu", static_cast<unsigned long long>(seen),
                    static_cast<unsigned long long>(counted));
    if (h.rx.count_histogram()[9] != uncorrectable + (wrong ? 3 : 2))
        h.log.error("mask frame: %llu uncorrectable codewords at the tap, %d expected",
                    static_cast<unsigned long long>(h.rx.count_histogram()[9] - uncorrectable), wrong ? 3 : 2);
    h.check_counters_running("after the mask frame");

    // zero payload: 16 words counted in lock, then no lock while the payload stays zero
    before = h.rx.current().accounting[10];
    h.write_tx(tx_ctrl_address, 0x2, "TX_CTRL zero payload", [](otn::TxGenerator& g) { g.config.prbs_payload = false; });
    h.run_until([&h] { return !h.rx.payload_locked(); }, static_cast<Time>(4 * frame_fs),
                "the payload checker to leave lock on zero payload");
    h.run_frames(0.5);
    check_lock_bit(h, 6, false, "zero payload");
    h.check_counters_running("with zero payload");
    seen = h.rx.current().accounting[10] - before;
    if (seen < (wrong ? 16 * 89 : 16 * 40) || seen > 16 * 88)
        h.log.error("zero payload: %llu payload bit errors, about 16 words of 64 expected",
                    static_cast<unsigned long long>(seen));
    h.write_tx(tx_ctrl_address, 0x3, "TX_CTRL PRBS-31 payload", [](otn::TxGenerator& g) { g.config.prbs_payload = true; });
    h.run_until([&h] { return h.rx.payload_locked(); }, static_cast<Time>(4 * frame_fs),
                "the payload checker to lock again");
    h.run_frames(0.5);
    check_lock_bit(h, 6, true, "PRBS-31 payload again");
    h.run_frames(2);
    h.check_counters_quiet("at the end", true);
}

// The MFAS byte and the first 8 payload symbols of its codeword (row 0, lane
// 6), so the decoded MFAS keeps the error. An XOR of 0x80 moves the MFAS on
// by 128 for the masked frames, a restart of the far-end MFAS into them and out.
void mfas_errors(Harness& h, const Options&)
{
    bring_up(h, true);

    // the counter locks on the second frame in frame
    h.run_frames(2);
    check_lock_bit(h, 7, true, "in traffic");

    struct Case {
        otn::u8 mfas_xor;
        std::uint32_t frames;
        std::uint64_t errors;
        const char* name;
    };
    const Case cases[] = {
        {0x15, 1, 1, "one wrong MFAS"},
        {0x15, 2, 3, "two wrong MFAS in a row"},
        {0x80, 6, 4, "MFAS restart into 6 frames and out"},
    };
    bool wrong = h.rx.wrong("MFAS plan");
    for (const Case& test : cases) {
        otn::Frame mask{};
        mask[6] = test.mfas_xor;
        for (int w = 1; w <= 8; ++w)
            mask[w * otn::word_bytes + 6] = 0x5a;
        std::uint64_t before = h.rx.current().accounting[11];
        std::uint64_t uncorrectable = h.rx.count_histogram()[9];
        arm_mask(h, true, mask, otn::InjectMode::for_m, test.frames, test.name);
        h.run_frames(test.frames + 4.0);
        std::uint64_t seen = h.rx.current().accounting[11] - before;
        std::uint64_t errors = test.errors + (wrong ? 1 : 0);
        std::uint32_t frames = test.frames + (wrong ? 1 : 0);
        wrong = false;
        if (seen != errors)
            h.log.error("%s: the model counts %llu MFAS errors, the multiframe counter's rules give %llu", test.name,
                        static_cast<unsigned long long>(seen), static_cast<unsigned long long>(errors));
        if (h.rx.count_histogram()[9] != uncorrectable + frames)
            h.log.error("%s: %llu uncorrectable codewords at the tap, %u expected", test.name,
                        static_cast<unsigned long long>(h.rx.count_histogram()[9] - uncorrectable), frames);
        check_lock_bit(h, 7, true, test.name);
        h.check_counters_running(test.name);
    }
    require(h, h.rx.lof_tags() == 0, "frame lost over the MFAS errors");
    h.check_counters_quiet("at the end", true);
}

// counters 13 to 15 exist as totals only, so their lane addresses answer like
// an unmapped address, in 3 clocks fewer than a counter
void lane_total_addresses(Harness& h, const Options&)
{
    if (!h.router_build()) {
        h.log.error("lane_total_addresses needs the build with TB_ROUTER_PORT");
        return;
    }
    bring_up(h, true);
    h.write_tx(tx_bip_mask_address, 0x0101, "TX_BIP_MASK", [](otn::TxGenerator& g) {
        g.config.sm_bip_mask = 0x01;
        g.config.pm_bip_mask = 0x01;
    });
    h.run_frames(3);
    h.write_tx(tx_bip_mask_address, 0, "TX_BIP_MASK off", [](otn::TxGenerator& g) {
        g.config.sm_bip_mask = 0;
        g.config.pm_bip_mask = 0;
    });
    h.run_frames(2);
    Counters48 totals;
    if (h.snapshot(totals, true))
        h.check_counters_exact(totals, "with BIP-8 errors", true);

    // a wrong expectation of the totals, of a counter's time and of a lane word's value and time
    bool wrong = h.rx.wrong("lane total addresses");
    bool above = totals.lane[16][13] > 0 && totals.lane[16][14] > 0 && totals.lane[16][15] > 0;
    if (above == wrong)
        h.log.error("the SM, PM and frame totals read %llu, %llu and %llu, all above 0 %s",
                    static_cast<unsigned long long>(totals.lane[16][13]),
                    static_cast<unsigned long long>(totals.lane[16][14]),
                    static_cast<unsigned long long>(totals.lane[16][15]), wrong ? "not expected" : "expected");

    auto clocks = [&h](std::uint32_t address, std::uint32_t& value) {
        value = h.registers().read(address);
        return h.request.clocks;
    };
    std::uint32_t value = 0;
    int unmapped = clocks(0x01007, value);
    int counter = clocks(0x02000 + 32 * 16 + 2 * 15, value);
    if (value == 0)
        h.log.error("total frames counter reads 0 after traffic");
    int more = wrong ? 4 : 3;
    if (counter != unmapped + more)
        h.log.error("a counter read takes %d clocks at the router port and an unmapped read %d, %d more expected",
                    counter, unmapped, more);

    int differ = 0;
    for (int lane = 0; lane < 16; ++lane)
        for (int c = 13; c <= 15; ++c)
            for (int half = 0; half < 2; ++half) {
                std::uint32_t address = 0x02000 + 32 * lane + 2 * c + half;
                std::uint32_t want = wrong && lane == 0 && c == 13 && half == 0 ? 1 : 0;
                int want_clocks = unmapped + (wrong && lane == 15 && c == 15 && half == 1 ? 1 : 0);
                int taken = clocks(address, value);
                if ((value != want || taken != want_clocks) && ++differ <= 4)
                    h.log.error("lane %d counter %d word %d at %05x reads %08x in %d clocks, %u in %d expected", lane,
                                c, half, address, value, taken, want, want_clocks);
            }
    h.check_counters_quiet("at the end", true);
}

ScenarioRegistration registration("clear_in_injection", clear_in_injection);
ScenarioRegistration payload_registration("payload_errors", payload_errors);
ScenarioRegistration mfas_registration("mfas_errors", mfas_errors);
ScenarioRegistration lane_total_registration("lane_total_addresses", lane_total_addresses);

}
