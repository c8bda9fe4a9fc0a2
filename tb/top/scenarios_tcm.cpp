#include "scenarios.h"

#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <functional>
#include <map>
#include <set>

using namespace tb;

namespace {

constexpr std::uint32_t reset_ctrl_address = 0x004;
constexpr std::uint32_t core_ctrl_address = 0x01000;
constexpr std::uint32_t rx_tcm_select_address = 0x01007;
constexpr std::uint32_t tcm_status_address = 0x01008;
constexpr std::uint32_t tx_tcm_select_address = 0x03003;
constexpr std::uint32_t tx_tcm_mask_low_address = 0x03004;
constexpr std::uint32_t tx_tcm_mask_high_address = 0x03005;
constexpr std::uint32_t tx_bip_ctrl_address = 0x03006;
constexpr std::uint32_t tx_bip_frames_address = 0x03007;
constexpr std::uint32_t tx_bip_left_address = 0x03008;

// SM, PM and TCM1 to TCM6 in the order of the BIP-8 positions
using Masks = std::array<otn::u8, otn::bip_positions>;

// a different weight at every position, so that no two positions can stand in for each other
const Masks distinct_masks = {0x01, 0x03, 0x07, 0x0f, 0x1f, 0x3f, 0x7f, 0xff};

int mask_bits(const Masks& masks, std::uint8_t select)
{
    int bits = 0;
    for (int position = 0; position < otn::bip_positions; ++position)
        if (position < 2 || ((select >> (position - 2)) & 1))
            bits += __builtin_popcount(masks[position]);
    return bits;
}

// a wrong expectation turns a condition around
void holds(Harness& h, bool condition, const char* check, const std::string& what)
{
    bool bad = h.rx.wrong_once.take(check);
    if (condition == bad)
        h.log.error(bad ? "%s, against a wrong expectation" : "not met: %s", what.c_str());
}

// a count against its expected value, which a wrong expectation moves by one
bool expect_count(Harness& h, std::uint64_t value, std::uint64_t want, const char* check, const std::string& what)
{
    if (h.rx.wrong_once.take(check))
        ++want;
    if (value == want)
        return true;
    h.log.error("%s is %llu, expected %llu", what.c_str(), static_cast<unsigned long long>(value),
                static_cast<unsigned long long>(want));
    return false;
}

void prepare(Harness& h, const Options& options)
{
    h.rx.wrong_once.enable(options.bad_expectation);
    const char* only = std::getenv("TB_WRONG_CHECK");
    if (options.bad_expectation && only && *only) {
        h.rx.bad_expectation = false;
        h.tx.bad_expectation = false;
    }

    // the model's positions and status rules against the specification's table
    int moved = h.rx.wrong_once.take("model-positions") ? 1 : 0;
    for (int position = 0; position < otn::bip_positions; ++position) {
        int model = otn::byte_index(otn::bip_position_row(position), otn::bip_position_column(position)) + moved;
        moved = 0;
        if (model != bip_byte_offset(position))
            h.log.error("model places BIP-8 position %d at frame byte %d, the specification at %d", position, model,
                        bip_byte_offset(position));
    }
    for (int level = 1; level <= otn::tcm_levels; ++level) {
        int model = otn::byte_index(otn::bip_position_row(level + 1), otn::tcm_status_column(level));
        if (model != tcm_status_offset(level))
            h.log.error("model places the TCM%d status at frame byte %d, the specification at %d", level, model,
                        tcm_status_offset(level));
    }
    for (int status = 0; status < 256; ++status) {
        int value = status >> 4;
        int bei = value >= 1 && value <= 8 ? value : 0;
        if (otn::bei_value(static_cast<otn::u8>(status)) != bei || otn::biae(static_cast<otn::u8>(status)) != (value == 11))
            h.log.error("model reads status byte %02x as BEI %d BIAE %d", status,
                        otn::bei_value(static_cast<otn::u8>(status)), otn::biae(static_cast<otn::u8>(status)));
    }
}

void write_masks(Harness& h, const Masks& m)
{
    h.write_tx(tx_bip_mask_address, static_cast<std::uint32_t>(m[0] | m[1] << 8), "TX_BIP_MASK",
               [m](otn::TxGenerator& g) {
                   g.config.sm_bip_mask = m[0];
                   g.config.pm_bip_mask = m[1];
               });
    std::uint32_t low = static_cast<std::uint32_t>(m[2] | m[3] << 8 | m[4] << 16) | static_cast<std::uint32_t>(m[5]) << 24;
    h.write_tx(tx_tcm_mask_low_address, low, "TX_TCM_MASK_LOW", [m](otn::TxGenerator& g) {
        for (int level = 1; level <= 4; ++level)
            g.config.tcm_bip_mask[level - 1] = m[level + 1];
    });
    h.write_tx(tx_tcm_mask_high_address, static_cast<std::uint32_t>(m[6] | m[7] << 8), "TX_TCM_MASK_HIGH",
               [m](otn::TxGenerator& g) {
                   g.config.tcm_bip_mask[4] = m[6];
                   g.config.tcm_bip_mask[5] = m[7];
               });
}

void write_tx_select(Harness& h, std::uint8_t select)
{
    h.write_tx(tx_tcm_select_address, select, "TX_TCM_SELECT",
               [select](otn::TxGenerator& g) { g.config.tcm_select = select; });
}

void write_counted(Harness& h, bool counted)
{
    h.write_tx(tx_bip_ctrl_address, counted, "TX_BIP_CTRL", [counted](otn::TxGenerator& g) { g.config.bip_counted = counted; });
}

void start_run(Harness& h, std::uint32_t frames)
{
    h.write_tx(tx_bip_frames_address, frames, "TX_BIP_FRAMES", [frames](otn::TxGenerator& g) { g.start_bip_run(frames); });
}

void expect_register(Harness& h, std::uint32_t address, std::uint32_t want, const char* name, const char* when)
{
    std::uint32_t value = h.registers().read(address);
    if (h.rx.wrong_once.take("register-read"))
        want ^= 1;
    if (value != want)
        h.log.error("%s: %s reads %08x, expected %08x", when, name, value, want);
}

void expect_left(Harness& h, std::uint32_t low, std::uint32_t high, const char* when)
{
    std::uint32_t left = h.registers().read(tx_bip_left_address);
    if (h.rx.wrong_once.take("tx-bip-left"))
        low = high + 1;
    if (left < low || left > high)
        h.log.error("%s: TX_BIP_LEFT reads %u, expected %u to %u", when, left, low, high);
}

// both selects on every level, and the masks
void generate_and_monitor(Harness& h, const Masks& masks)
{
    h.registers().write(rx_tcm_select_address, 0x3f);
    write_tx_select(h, 0x3f);
    write_masks(h, masks);
}

// the BIP-8 accounting counters after a clear with nothing pending
void expect_run(Harness& h, const Counters48& values, std::uint64_t injected, const char* when)
{
    expect_count(h, values.bip[0], injected, "run-total", std::string(when) + ": BIP-8 bits injected");
    expect_count(h, values.bip[4], 0, "run-total", std::string(when) + ": BIP-8 bits pending");
}

void note_bip(Harness& h, const Counters48& values, const char* when)
{
    const auto& b = values.bip;
    h.log.note("%s: BIP-8 bits injected %llu, matched %llu, mismatched %llu, not compared %llu, pending %llu, "
               "%llu mismatched positions",
               when, static_cast<unsigned long long>(b[0]), static_cast<unsigned long long>(b[1]),
               static_cast<unsigned long long>(b[2]), static_cast<unsigned long long>(b[3]),
               static_cast<unsigned long long>(b[4]), static_cast<unsigned long long>(b[5]));
}

std::vector<std::uint32_t> template_words(const std::vector<std::array<otn::u8, otn::overhead_bytes>>& overhead)
{
    std::vector<std::uint32_t> words;
    for (int m = 0; m < 256; ++m)
        for (int w = 0; w < 16; ++w) {
            std::uint32_t value = 0;
            for (int b = 0; b < 4; ++b)
                value = value << 8 | overhead[m][4 * w + b];
            words.push_back(value);
        }
    return words;
}

// overhead byte of a frame byte offset in rows 1 to 4, columns 1 to 16
int overhead_byte(int offset)
{
    return offset / otn::row_bytes * otn::overhead_columns + offset % otn::row_bytes;
}

void use_template(Harness& h, const std::vector<std::array<otn::u8, otn::overhead_bytes>>& overhead)
{
    h.registers().write_burst(0x04000, template_words(overhead));
    h.write_tx(tx_ctrl_address, 0x7, "TX_CTRL template", [overhead](otn::TxGenerator& g) {
        g.overhead_template = overhead;
        g.config.use_template = true;
    });
}

// scenarios

void tcm_clean(Harness& h, const Options& options)
{
    prepare(h, options);
    bring_up(h, true);
    generate_and_monitor(h, Masks{});
    expect_register(h, rx_tcm_select_address, 0x3f, "RX_TCM_SELECT", "after the write");
    expect_register(h, tx_tcm_select_address, 0x3f, "TX_TCM_SELECT", "after the write");
    expect_register(h, tx_bip_ctrl_address, 0, "TX_BIP_CTRL", "after reset");
    expect_register(h, tx_tcm_mask_low_address, 0, "TX_TCM_MASK_LOW", "after reset");
    expect_register(h, tx_tcm_mask_high_address, 0, "TX_TCM_MASK_HIGH", "after reset");
    expect_register(h, tcm_status_address, 0, "TCM_STATUS", "with the template off");
    expect_left(h, 0, 0, "after reset");

    double frames = options.frames > 0 ? options.frames : 8;
    h.run_frames(frames);
    Counters48 values;
    h.snapshot(values, true);
    h.check_counters_exact(values, "in traffic", true);
    for (int level = 0; level < otn::tcm_levels; ++level)
        for (int q = 0; q < 4; ++q)
            expect_count(h, values.tcm[level][q], 0, "clean-counters",
                         "TCM" + std::to_string(level + 1) + " counter " + std::to_string(q) + " in a clean loop");
    for (int b = 0; b < 6; ++b)
        expect_count(h, values.bip[b], 0, "clean-counters",
                     "BIP-8 accounting counter " + std::to_string(b) + " with no mask");
    holds(h, values.lane[16][15] + 3 >= static_cast<std::uint64_t>(frames), "frames-counted",
          "frames counted with the levels monitored");
    holds(h, h.rx.tcm_frames_compared() >= 4, "levels-compared", "four frames or more compared on the levels");
    h.check_counters_quiet("at the end", true);
    note_bip(h, h.last_counters, "at the end");
}

void tcm_masks(Harness& h, const Options& options)
{
    prepare(h, options);
    bring_up(h, true);
    generate_and_monitor(h, distinct_masks);
    expect_register(h, tx_tcm_mask_low_address, 0x3f1f0f07, "TX_TCM_MASK_LOW", "after the write");
    expect_register(h, tx_tcm_mask_high_address, 0xff7f, "TX_TCM_MASK_HIGH", "after the write");
    h.run_frames(5);
    h.check_counters_running("continuous masks");

    // counted, with no run the masks stop, and the entries drain
    write_counted(h, true);
    h.run_frames(6);
    Counters48 before;
    h.snapshot_and_clear(before, "before the run");
    holds(h, before.bip[4] == 0, "drained", "no BIP-8 bit pending six frames after the masks stopped");

    const std::uint32_t run = 3;
    start_run(h, run);
    expect_left(h, run - 1, run, "after the run starts");
    h.run_frames(2);
    h.check_counters_running("in the run");
    h.run_frames(5);
    expect_left(h, 0, 0, "after the run");

    Counters48 after;
    h.snapshot(after, true);
    h.check_counters_exact(after, "after the run", true);
    int bits = mask_bits(distinct_masks, 0x3f);
    expect_run(h, after, run * static_cast<std::uint64_t>(bits), "after the run");
    holds(h, after.bip[1] == run * static_cast<std::uint64_t>(bits), "run-matched", "every bit of the run matched");
    expect_count(h, after.lane[16][13], run * 1u, "run-levels", "SM BIP-8 errors of the run");
    expect_count(h, after.lane[16][14], run * 2u, "run-levels", "PM BIP-8 errors of the run");
    for (int level = 1; level <= otn::tcm_levels; ++level) {
        std::uint64_t want = run * static_cast<std::uint64_t>(__builtin_popcount(distinct_masks[level + 1]));
        expect_count(h, after.tcm[level - 1][0], want, "run-levels", "TCM" + std::to_string(level) + " BIP-8 errors of the run");
        expect_count(h, after.tcm[level - 1][1], run, "run-levels", "TCM" + std::to_string(level) + " errored frames of the run");
    }

    write_counted(h, false);
    write_masks(h, Masks{});
    h.run_frames(6);
    h.check_counters_quiet("at the end", true);
    note_bip(h, h.last_counters, "at the end");
}

// TCM2 monitored but not generated, TCM5 generated but not monitored
void tcm_not_generated(Harness& h, const Options& options)
{
    prepare(h, options);
    bring_up(h, true);
    std::vector<std::array<otn::u8, otn::overhead_bytes>> overhead(256);
    for (int m = 0; m < 256; ++m) {
        overhead[m][overhead_byte(bip_byte_offset(3))] = 0xa5;
        overhead[m][overhead_byte(bip_byte_offset(6))] = 0x5a;
    }
    use_template(h, overhead);
    Masks masks{};
    masks[2] = 0x01;
    masks[3] = 0x0f;
    masks[6] = 0x3c;
    write_masks(h, masks);
    write_tx_select(h, 0x3d);
    h.registers().write(rx_tcm_select_address, 0x2f);
    h.run_frames(8);

    Counters48 values;
    h.snapshot(values, true);
    h.check_counters_exact(values, "TCM2 not generated", true);
    holds(h, values.tcm[1][0] > 0 && values.tcm[1][1] > 0, "template-byte",
          "TCM2 counts the errors of its template byte");
    holds(h, values.tcm[4][0] == 0 && values.tcm[4][1] == 0, "not-monitored", "TCM5 counts nothing unmonitored");
    holds(h, values.bip[3] > 0, "not-compared", "the TCM5 mask is counted as not compared");

    h.registers().write(rx_tcm_select_address, 0x3f);
    h.run_frames(4);
    h.snapshot(values, true);
    h.check_counters_exact(values, "TCM5 monitored", true);
    holds(h, values.tcm[4][0] > 0, "monitored", "TCM5 counts its mask once monitored");
    h.check_counters_quiet("at the end", false);
    note_bip(h, h.last_counters, "at the end");
}

// BEI/BIAE values 0 to 15, BDI and STAT from the template, every level at its own phase
void tcm_status(Harness& h, const Options& options)
{
    prepare(h, options);
    bring_up(h, true);
    std::vector<std::array<otn::u8, otn::overhead_bytes>> overhead(256);
    for (int m = 0; m < 256; ++m)
        for (int level = 1; level <= otn::tcm_levels; ++level) {
            int value = (m + 5 * level) & 15;
            int bdi = (m >> (level - 1)) & 1;
            int stat = (m + level) & 7;
            overhead[m][overhead_byte(tcm_status_offset(level))] = static_cast<otn::u8>(value << 4 | bdi << 3 | stat);
            overhead[m][overhead_byte(tcm_status_offset(level) - 2)] = static_cast<otn::u8>(m ^ (level << 5));
        }
    use_template(h, overhead);
    generate_and_monitor(h, Masks{});
    h.run_frames(options.frames > 0 ? options.frames : 18);
    Counters48 values;
    h.snapshot(values, true);
    h.check_counters_exact(values, "status patterns", true);
    for (int level = 1; level <= otn::tcm_levels; ++level)
        holds(h, values.tcm[level - 1][2] > 0 && values.tcm[level - 1][3] > 0, "status-counts",
              "TCM" + std::to_string(level) + " counts BEI and BIAE over 16 frames of every value");
    h.check_counters_quiet("all levels monitored", true);
    holds(h, h.rx.tcm_status() != 0, "status-seen", "a TCM_STATUS with BDI or STAT set");

    // status is kept for levels that count nothing
    h.registers().write(rx_tcm_select_address, 0x15);
    h.run_frames(5);
    h.check_counters_quiet("TCM2, TCM4 and TCM6 not monitored", true);
}

// a counted run cut by a core reset, and a run of 2 frames right after it
void tcm_counted_reset(Harness& h, const Options& options)
{
    prepare(h, options);
    require(h, h.router_build(), "tcm_counted_reset places its requests at the router port");
    bring_up(h, true);
    generate_and_monitor(h, distinct_masks);
    write_counted(h, true);
    start_run(h, 1000);
    h.run_frames(2.3);
    h.check_counters_running("in a long run");

    h.tx.restart(true);
    h.registers().write(reset_ctrl_address, 0x1);
    h.tx.change("TX_BIP_CTRL", [](otn::TxGenerator& g) { g.config.bip_counted = true; });
    h.router.at_reset_release(true, tx_bip_ctrl_address, 1);
    h.router.write(tx_bip_ctrl_address, 1);
    holds(h, h.issue_clock == h.release_clock, "reset-release", "TX_BIP_CTRL written in the first clock after the core reset");
    expect_left(h, 0, 0, "after the core reset");
    expect_register(h, tx_tcm_select_address, 0, "TX_TCM_SELECT", "after the core reset");
    expect_register(h, tx_tcm_mask_low_address, 0, "TX_TCM_MASK_LOW", "after the core reset");
    expect_register(h, rx_tcm_select_address, 0, "RX_TCM_SELECT", "after the core reset");
    generate_and_monitor(h, distinct_masks);
    start_run(h, 2);

    h.run_until([&h] { return h.tx.restarts() == 1; }, 40 * fs_per_us, "the transmit stream to restart");
    Counters48 values;
    h.snapshot(values, true);
    h.check_counters_exact(values, "right after the core reset", true);
    h.wait_in_frame(14);
    h.check_counters_running("in frame again");
    h.run_frames(6);
    h.check_counters_quiet("at the end", true);
    int bits = mask_bits(distinct_masks, 0x3f);
    expect_run(h, h.last_counters, 2u * static_cast<std::uint64_t>(bits), "after the run of 2 frames");
    holds(h, h.last_counters.bip[3] == 2u * static_cast<std::uint64_t>(bits), "reset-not-compared",
          "the 2 frames sent before the receiver was in frame were not compared");
}

void tcm_cable_pull(Harness& h, const Options& options)
{
    prepare(h, options);
    slow_wander(h);
    bring_up(h, true);
    generate_and_monitor(h, distinct_masks);
    write_counted(h, true);
    h.run_frames(5);
    Counters48 values;
    h.snapshot_and_clear(values, "before the run");

    const std::uint32_t run = 10;
    start_run(h, run);
    h.run_frames(2.3);
    h.pull_cable();
    h.run_for(8 * fs_per_us);
    h.check_counters_running("with the cable pulled");
    h.restore_cable();
    h.run_until([&h] { return !h.line_down(); }, 150 * fs_per_us, "LOS to clear after the clock returns");

    // a second run across the return to frame, whose first frames in frame are not compared
    start_run(h, run);
    h.check_counters_running("line up again");
    h.wait_in_frame(12);
    h.run_frames(1.5);
    h.check_counters_running("in frame again");
    h.run_frames(6);
    expect_left(h, 0, 0, "after the run");
    h.check_counters_quiet("at the end", true);

    const Counters48& last = h.last_counters;
    int bits = mask_bits(distinct_masks, 0x3f);
    expect_run(h, last, 2 * run * static_cast<std::uint64_t>(bits), "after the runs");
    holds(h, last.bip[1] > 0 && last.bip[3] > 0, "pull-outcomes", "bits of the run matched and not compared");
    holds(h, last.bip[2] == 0 && last.bip[5] == 0, "no-mismatch", "no BIP-8 mismatch across the pull");
    require(h, h.core_resets == 0, "the core was reset during the pull");
}

void tcm_clear(Harness& h, const Options& options)
{
    prepare(h, options);
    bring_up(h, true);
    generate_and_monitor(h, distinct_masks);
    h.run_frames(3);
    h.check_counters_running("before the clears");
    h.run_frames(0.4);

    Counters48 at_clear;
    h.snapshot_and_clear(at_clear, "snapshot and clear");
    StreamPosition clear_position = h.last_position;
    holds(h, at_clear.bip[4] > 0, "pending-at-clear", "BIP-8 bits pending at the clear");
    h.run_frames(1.3);
    Counters48 after;
    h.snapshot(after, true);
    h.check_counters_exact(after, "after the clear", true);

    // the injected bits restart at the bits that the copy showed pending
    const InjectorTotals* rows_then = h.rx.injector_at(clear_position.tx_rows);
    const InjectorTotals* rows_now = h.rx.injector_at(h.last_position.tx_rows);
    if (rows_then && rows_now) {
        std::uint64_t since = rows_now->bip_injected - rows_then->bip_injected;
        std::uint64_t want = at_clear.bip[4] + since;
        expect_count(h, after.bip[0], want, "clear-restart",
                     "BIP-8 bits injected after the clear, " + std::to_string(at_clear.bip[4]) + " pending at it and " +
                         std::to_string(since) + " injected since,");
    } else {
        h.log.error("the clear position is outside the model's history");
    }

    h.run_frames(0.7);
    h.clear_counters("clear alone");
    h.run_frames(1.5);
    Counters48 later;
    h.snapshot(later, true);
    h.check_counters_exact(later, "after the clear alone", true);
    holds(h, h.clear_base.cleared && h.clear_base.bip_pending > 0, "clear-placed",
          "the clear alone placed with BIP-8 bits pending");

    write_masks(h, Masks{});
    h.run_frames(6);
    h.check_counters_quiet("at the end", true);
    holds(h, h.last_counters.bip[4] == 0, "drained", "no BIP-8 bit pending with the masks off");
}

// snapshot boundaries in rows 1 to 3 of frames that carry masks, placed from the router port
void tcm_snapshot_rows(Harness& h, const Options& options)
{
    prepare(h, options);
    require(h, h.router_build(), "tcm_snapshot_rows places its requests at the router port");
    bring_up(h, true);
    generate_and_monitor(h, distinct_masks);
    h.run_frames(3);

    std::set<int> rows;
    const int delays[2] = {20, 150};
    for (int i = 0; i < 8; ++i) {
        int residue = i % 4;
        std::uint64_t delay = static_cast<std::uint64_t>(delays[i / 4]);
        std::uint64_t start = h.rx.position().tx_rows;
        std::uint64_t seen = 0;
        h.router.when([&h, start, residue, delay, &seen] {
            StreamPosition here = h.rx.position();
            if (!seen && here.tx_rows > start && here.tx_rows % 4 == static_cast<std::uint64_t>(residue))
                seen = h.core_clocks();
            if (!seen || h.core_clocks() < seen + delay)
                return false;
            h.request_low = here;
            return true;
        }, true, core_ctrl_address, 1);
        h.router.write(core_ctrl_address, 1);
        Counters48 values;
        if (!h.collect_snapshot(values, true))
            break;
        h.check_counters_exact(values, "snapshot placed in a row", true);
        int row = static_cast<int>(h.last_position.tx_rows % 4) + 1;
        h.log.note("boundary in transmit row %d, %llu BIP-8 bits pending", row,
                   static_cast<unsigned long long>(values.bip[4]));
        rows.insert(row);
        h.run_frames(0.37);
    }
    for (int row = 1; row <= 3; ++row)
        holds(h, rows.count(row) == 1, "boundary-rows",
              "a snapshot boundary in transmit row " + std::to_string(row) + " of a masked frame");
    write_masks(h, Masks{});
    h.run_frames(6);
    h.check_counters_quiet("at the end", true);
    note_bip(h, h.last_counters, "at the end");
}

// 9 symbols of a weight-17 codeword, which the decoder completes to that codeword
void tcm_miscorrection(Harness& h, const Options& options)
{
    prepare(h, options);
    const int symbol = 100;
    const int lane = 5;
    const int row = 1;
    std::array<otn::u8, otn::rs_k> information{};
    information[symbol] = 0x5c;
    otn::Codeword near = otn::rs_encode(information.data());
    otn::Codeword error{};
    error[symbol] = near[symbol];
    int parity_taken = 0;
    int weight = 0;
    for (int s = 0; s < otn::rs_n; ++s) {
        weight += near[s] != 0;
        if (s >= otn::rs_k && near[s] && parity_taken < 8) {
            error[s] = near[s];
            ++parity_taken;
        }
    }
    otn::DecodeResult decoded = otn::rs_decode(error);
    h.log.note("codeword of weight %d, 9 of its symbols decode as %s with %d corrections", weight,
               decoded.uncorrectable ? "uncorrectable" : decoded.word == near ? "that codeword" : "another word",
               decoded.corrected);
    holds(h, weight == 17 && parity_taken == 8 && !decoded.uncorrectable && decoded.corrected == 8 && decoded.word == near,
          "model-miscorrection", "the model miscorrects the 9 symbols into the weight-17 codeword");

    bring_up(h, true);
    generate_and_monitor(h, distinct_masks);
    h.run_frames(3);
    Counters48 before;
    h.snapshot_and_clear(before, "before the miscorrection");

    otn::Frame mask{};
    for (int s = 0; s < otn::rs_n; ++s)
        if (error[s])
            mask[(row * otn::row_words + s) * otn::word_bytes + lane] = error[s];
    h.registers().write_burst(0x10000, mask_words(mask));
    otn::InjectConfig config;
    config.mode = otn::InjectMode::once;
    h.write_tx(inj_ctrl_address, 0x1, "INJ_CTRL once", [config, mask](otn::TxGenerator& g) {
        g.injector.mask_a = mask;
        g.injector.arm(config);
    });
    h.run_frames(6);
    Counters48 after;
    h.snapshot(after, true);
    h.check_counters_exact(after, "after the miscorrection", true);

    // the one frame shows at every compared position, each with its mask's bits
    int bits = mask_bits(distinct_masks, 0x3f);
    expect_count(h, after.accounting[5], 1, "miscorrected-codeword", "mismatched codewords");
    expect_count(h, after.accounting[3], 9, "miscorrected-codeword", "mismatched symbols");
    expect_count(h, after.bip[5], otn::bip_positions, "bip-mismatch", "mismatched BIP-8 positions");
    expect_count(h, after.bip[2], static_cast<std::uint64_t>(bits), "bip-mismatch", "mismatched BIP-8 bits");
    h.run_frames(2);
    h.check_counters_quiet("at the end", false);
    note_bip(h, h.last_counters, "at the end");
}

// TX_TCM_SELECT and TX_BIP_FRAMES written 8 and 7 clocks before word 0 on
// tx_data. tx_valid follows tx_ready by 6 clocks, so word 0 is known 6 clocks
// ahead, and 3 clocks more when tx_ready stays high for the last 3 words.
void transmit_edges(Harness& h, std::uint64_t latency)
{
    struct Watch {
        std::uint64_t predicted = 0;
        std::uint64_t write_clock = 0;
        bool after_write = false;
        std::uint64_t start_clock = 0;
        std::uint64_t start_frame = 0;
    } watch;
    h.on_core_clock = [&h, &watch](const CoreSample& sample, const RateSample&) {
        std::uint64_t now = h.core_clocks();
        if (sample.tx_ready && (h.rx.tx_ready_clocks() - 1) % otn::frame_words == otn::frame_words - 3)
            watch.predicted = now + 6 + 3;
        if (sample.core_reg_valid && sample.core_reg_write && (sample.core_reg_addr & ~0xffu) == 0x03000) {
            watch.write_clock = now;
            watch.after_write = true;
        }
        if (sample.tx_valid && (h.rx.tx_words() - 1) % otn::frame_words == 0 && watch.after_write) {
            watch.after_write = false;
            watch.start_clock = now;
            watch.start_frame = (h.rx.tx_words() - 1) / otn::frame_words;
        }
    };
    std::map<std::string, std::uint64_t> taken;
    h.tx.on_change_taken = [&taken](const std::string& what, std::uint64_t frame) { taken[what] = frame; };

    struct Edge {
        std::string what;
        long long offset;
        std::uint64_t frame;
    };
    std::vector<Edge> edges;
    std::set<std::pair<int, long long>> hit;
    std::uint8_t select = 0x2b;
    for (int kind = 0; kind < 2; ++kind) {
        if (kind == 1) {
            write_counted(h, true);
            h.run_frames(1.5);
        }
        for (int attempt = 0; attempt < 12 && (hit.count({kind, 8}) == 0 || hit.count({kind, 7}) == 0); ++attempt) {
            long long target = hit.count({kind, 8}) ? 7 : 8;
            std::string what = (kind ? "TX_BIP_FRAMES edge " : "TX_TCM_SELECT edge ") + std::to_string(attempt);
            std::uint64_t after = h.core_clocks();
            h.router.when([&h, &watch, after, target, latency] {
                return watch.predicted > after &&
                       h.core_clocks() + latency + static_cast<std::uint64_t>(target) == watch.predicted;
            }, true, kind ? tx_bip_frames_address : tx_tcm_select_address, kind ? 1 : select ^ 1u);
            if (kind) {
                h.write_tx(tx_bip_frames_address, 1, what, [](otn::TxGenerator& g) { g.start_bip_run(1); });
            } else {
                select ^= 1;
                std::uint8_t value = select;
                h.write_tx(tx_tcm_select_address, value, what, [value](otn::TxGenerator& g) { g.config.tcm_select = value; });
            }
            h.run_until([&watch] { return !watch.after_write; }, 40 * fs_per_us, "word 0 after a transmit write");
            long long offset = static_cast<long long>(watch.start_clock) - static_cast<long long>(watch.write_clock);
            edges.push_back({what, offset, watch.start_frame});
            hit.insert({kind, offset});
            h.run_frames(2.6);
        }
    }
    h.run_frames(2);
    h.on_core_clock = nullptr;
    h.tx.on_change_taken = nullptr;

    // the frame that took each write, by the rule of 8 clocks
    for (const Edge& edge : edges) {
        auto found = taken.find(edge.what);
        std::uint64_t want = edge.offset >= 8 ? edge.frame : edge.frame + 1;
        if (h.rx.wrong_once.take("tx-write-edge"))
            ++want;
        h.log.note("%s: reg_valid %lld clocks before word 0 of frame %llu, taken by frame %lld", edge.what.c_str(),
                   edge.offset, static_cast<unsigned long long>(edge.frame),
                   found == taken.end() ? -1ll : static_cast<long long>(found->second));
        if (found == taken.end())
            h.log.error("%s was never seen at the pins", edge.what.c_str());
        else if (found->second != want)
            h.log.error("%s, %lld clocks before word 0 of frame %llu, took effect in frame %llu, not %llu",
                        edge.what.c_str(), edge.offset, static_cast<unsigned long long>(edge.frame),
                        static_cast<unsigned long long>(found->second), static_cast<unsigned long long>(want));
    }
    for (int kind = 0; kind < 2; ++kind)
        for (long long offset : {8ll, 7ll})
            holds(h, hit.count({kind, offset}) == 1, "tx-edge-hit",
                  std::string(kind ? "TX_BIP_FRAMES" : "TX_TCM_SELECT") + " written " + std::to_string(offset) +
                      " clocks before word 0 on tx_data");
}

// RX_TCM_SELECT written in every row of frames, and in the clocks around a frame's
// word 0 at the decoder bank output, with masks on every level
void tcm_select_change(Harness& h, const Options& options)
{
    prepare(h, options);
    require(h, h.router_build(), "tcm_select_change places its requests at the router port");
    bring_up(h, true);
    generate_and_monitor(h, distinct_masks);
    h.run_frames(3);

    const std::uint8_t values[12] = {0x15, 0x2a, 0x3f, 0x00, 0x33, 0x0c, 0x21, 0x1e, 0x3f, 0x07, 0x38, 0x2d};
    std::uint64_t writes_before = h.rx.select_writes();
    for (int i = 0; i < 12; ++i) {
        std::uint64_t start = h.rx.position().rx_rows;
        std::uint64_t delay = static_cast<std::uint64_t>(17 + 41 * i % 220);
        std::uint64_t seen = 0;
        h.router.when([&h, start, delay, &seen] {
            if (!seen && h.rx.position().rx_rows > start)
                seen = h.core_clocks();
            return seen && h.core_clocks() >= seen + delay;
        }, true, rx_tcm_select_address, values[i]);
        h.router.write(rx_tcm_select_address, values[i]);
    }
    holds(h, h.rx.select_writes() == writes_before + 12, "select-writes", "12 select writes seen at the core port");
    h.run_frames(3);
    h.check_counters_running("select in every row");

    // decoder bank: a word leaves 3 clocks after the input valid 765 words later
    struct Watch {
        bool counting = false;
        int words = 0;
        std::uint64_t predicted = 0;
        std::uint64_t output_start = 0;
        std::uint64_t write_clock = 0;
        int lead = 0;
    } watch;
    h.on_core_clock = [&h, &watch](const CoreSample& sample, const RateSample&) {
        if (sample.decoder_input_frame_start) {
            watch.counting = true;
            watch.words = 0;
        } else if (watch.counting && sample.decoder_input_valid && ++watch.words == 765 - watch.lead) {
            watch.predicted = h.core_clocks() + static_cast<std::uint64_t>(watch.lead) + 3;
            watch.counting = false;
        }
        if (sample.decoder_frame_start)
            watch.output_start = h.core_clocks();
        if (sample.core_reg_valid && sample.core_reg_write && sample.core_reg_addr == rx_tcm_select_address)
            watch.write_clock = h.core_clocks();
    };

    // the router's delay to the core port
    h.registers().write(rx_tcm_select_address, 0x3f);
    std::uint64_t latency = watch.write_clock - h.issue_clock;
    h.log.note("RX_TCM_SELECT reaches the core port %llu clocks after the router request",
               static_cast<unsigned long long>(latency));

    // a longer delay is met by predicting from an earlier input word, which
    // holds when the words before it come on consecutive clocks
    watch.lead = std::max(0, static_cast<int>(latency) - 2);

    std::set<int> offsets;
    for (int attempt = 0; attempt < 12 && (offsets.count(0) == 0 || offsets.count(-1) == 0); ++attempt) {
        int offset = offsets.count(0) ? -1 : 0;
        std::uint64_t after = h.core_clocks();
        h.router.when([&h, &watch, after, offset, latency] {
            if (watch.predicted <= after)
                return false;
            return h.core_clocks() + latency == watch.predicted + static_cast<std::uint64_t>(static_cast<std::int64_t>(offset));
        }, true, rx_tcm_select_address, 0x00);
        h.router.write(rx_tcm_select_address, 0x00);
        h.run_for(2 * fs_per_us);
        long long actual = static_cast<long long>(watch.write_clock) - static_cast<long long>(watch.output_start);
        h.log.note("select write %lld clocks from word 0 at the decoder bank output", actual);
        if (actual == 0 || actual == -1)
            offsets.insert(static_cast<int>(actual));
        h.run_frames(0.5);
        h.registers().write(rx_tcm_select_address, 0x3f);
        h.run_frames(0.6);
    }
    h.on_core_clock = nullptr;
    holds(h, offsets.count(0) && offsets.count(-1), "select-edge",
          "select writes in the clock of word 0 at the decoder bank output and in the clock before");
    h.run_frames(2);
    h.check_counters_running("select at the frame edge");

    // a transmit select and masks written in mid-frame
    Masks other = {0x80, 0x40, 0x21, 0x12, 0x0c, 0x03, 0x50, 0x0a};
    write_tx_select(h, 0x2b);
    write_masks(h, other);
    h.run_frames(4);
    h.check_counters_running("transmit select and masks changed");
    transmit_edges(h, latency);
    h.check_counters_running("transmit writes at word 0");
    write_counted(h, false);
    write_masks(h, Masks{});
    h.run_frames(6);
    h.check_counters_quiet("at the end", true);
    note_bip(h, h.last_counters, "at the end");
}

// TCM_STATUS reads at the core port, each compared with the model after the
// row reports before the read's clock. A report in that clock itself may fall
// on either side, as the interfaces manual leaves the order free.
class StatusReads {
public:
    explicit StatusReads(Harness& harness) : h(harness), previous(harness.on_core_clock)
    {
        h.on_core_clock = [this](const CoreSample& sample, const RateSample& rates) {
            if (previous)
                previous(sample, rates);
            watch(sample);
        };
    }
    ~StatusReads() { h.on_core_clock = previous; }

    struct Read {
        std::string when;
        std::uint64_t clock = 0;
        std::uint64_t reports = 0;
        bool report_in_clock = false;
        std::uint32_t value = 0;
        // clocks after the nearest report that changed the model's TCM_STATUS, within one clock
        int edge = no_edge;
        std::uint32_t model = 0;
    };
    static constexpr int no_edge = 99;

    // a read now, compared at once
    Read compare(const char* when)
    {
        std::size_t before = done.size();
        read(when);
        evaluate();
        return done.size() > before ? done.back() : Read();
    }

    // a read now, compared by the next evaluate
    void read(const char* when)
    {
        seen = false;
        std::uint32_t value = h.registers().read(tcm_status_address);
        if (!seen) {
            h.log.error("%s: the read of TCM_STATUS never reached the core port", when);
            return;
        }
        Read entry;
        entry.when = when;
        entry.clock = read_clock;
        entry.reports = read_reports;
        entry.report_in_clock = report_in_clock;
        entry.value = value;
        latency = read_clock - h.issue_clock;
        waiting.push_back(entry);
    }

    void evaluate()
    {
        if (waiting.empty())
            return;
        std::uint64_t last = waiting.back().reports + 1;
        h.run_until([this, last] { return h.rx.settled({last, 0}); }, 100 * fs_per_us,
                    "the model to reach the row of a TCM_STATUS read");
        for (Read& entry : waiting) {
            const CounterSet* after = h.rx.counters_at(entry.reports);
            const CounterSet* before = entry.report_in_clock ? h.rx.counters_at(entry.reports - 1) : after;
            if (!after || !before) {
                h.log.error("%s: TCM_STATUS read at row report %llu, outside the model's history", entry.when.c_str(),
                            static_cast<unsigned long long>(entry.reports));
                continue;
            }
            std::uint32_t want_after = after->tcm_status;
            std::uint32_t want_before = before->tcm_status;
            if (h.rx.wrong_once.take("status-at-row")) {
                want_after ^= 1u << 25;
                want_before ^= 1u << 25;
            }
            entry.model = want_before;
            if (entry.value != want_after && entry.value != want_before)
                h.log.error("%s: TCM_STATUS %08x read in the clock after row report %llu, model %08x%s", entry.when.c_str(),
                            entry.value, static_cast<unsigned long long>(entry.reports - entry.report_in_clock),
                            want_before,
                            want_before != want_after ? (" or " + hex(want_after) + " with the report of that clock").c_str()
                                                      : "");
            for (std::uint64_t k = entry.reports ? entry.reports - 1 : 0; k <= entry.reports + 1; ++k) {
                auto found = report_clocks.find(k);
                const CounterSet* with = h.rx.counters_at(k);
                const CounterSet* without = k ? h.rx.counters_at(k - 1) : nullptr;
                if (found == report_clocks.end() || !with || !without || with->tcm_status == without->tcm_status)
                    continue;
                long long edge = static_cast<long long>(entry.clock) - static_cast<long long>(found->second);
                if (edge >= -1 && edge <= 1)
                    entry.edge = static_cast<int>(edge);
            }
            values.insert(entry.value);
            done.push_back(entry);
        }
        waiting.clear();
    }

    // the clock of the next last-row report at the decoder bank output, known
    // 3 clocks ahead: it follows the input valid of word 510 of the next frame
    std::uint64_t predicted = 0;
    std::uint64_t latency = 0;
    std::vector<Read> done;
    std::set<std::uint32_t> values;

private:
    static std::string hex(std::uint32_t value)
    {
        char text[16];
        std::snprintf(text, sizeof text, "%08x", value);
        return text;
    }

    void watch(const CoreSample& sample)
    {
        std::uint64_t now = h.core_clocks();
        if (sample.rep_valid) {
            report_clocks[h.rx.position().rx_rows] = now;
            while (report_clocks.size() > 8192)
                report_clocks.erase(report_clocks.begin());
        }
        if (sample.core_reg_valid && !sample.core_reg_write && sample.core_reg_addr == tcm_status_address) {
            seen = true;
            read_clock = now;
            read_reports = h.rx.position().rx_rows;
            report_in_clock = sample.rep_valid;
        }
        if (sample.decoder_input_frame_start)
            input_words = 0;
        else if (input_words >= 0 && sample.decoder_input_valid && ++input_words == 510)
            predicted = now + 3;
    }

    Harness& h;
    std::function<void(const CoreSample&, const RateSample&)> previous;
    bool seen = false;
    std::uint64_t read_clock = 0;
    std::uint64_t read_reports = 0;
    bool report_in_clock = false;
    int input_words = -1;
    std::map<std::uint64_t, std::uint64_t> report_clocks;
    std::vector<Read> waiting;
};

using Overhead = std::vector<std::array<otn::u8, otn::overhead_bytes>>;

// TCM_STATUS that template frame m gives with a pattern: STAT of TCM1 to TCM3
// spell m, so that every frame of a pattern differs, and STAT of TCM4 names
// the pattern
std::uint32_t pattern_status(int m, int pattern)
{
    int stat[otn::tcm_levels] = {m & 7, (m >> 3) & 7, m >> 6 | (pattern == 0 ? 4 : 0), pattern & 7, (5 * m + pattern) & 7,
                                 7 - (m & 7)};
    std::uint32_t value = 0;
    for (int level = 1; level <= otn::tcm_levels; ++level) {
        value |= static_cast<std::uint32_t>(((m >> level) ^ pattern ^ level) & 1) << (level - 1);
        value |= static_cast<std::uint32_t>(stat[level - 1]) << (3 * level + 5);
    }
    return value;
}

// the status bytes of template frame m: BEI/BIAE over all 16 values, and BDI and STAT as pattern_status gives them
void set_status(std::array<otn::u8, otn::overhead_bytes>& frame, int m, int pattern)
{
    std::uint32_t status = pattern_status(m, pattern);
    for (int level = 1; level <= otn::tcm_levels; ++level) {
        int value = (m + 5 * level + 3 * pattern) & 15;
        int bdi = (status >> (level - 1)) & 1;
        int stat = (status >> (3 * level + 5)) & 7;
        frame[overhead_byte(tcm_status_offset(level))] = static_cast<otn::u8>(value << 4 | bdi << 3 | stat);
    }
}

// status patterns, and a BIP-8 byte for a level that is not generated
Overhead status_template(int pattern)
{
    Overhead overhead(256);
    for (int m = 0; m < 256; ++m) {
        set_status(overhead[m], m, pattern);
        for (int level = 1; level <= otn::tcm_levels; ++level)
            overhead[m][overhead_byte(bip_byte_offset(level + 1))] = static_cast<otn::u8>(m ^ 0x35 * level);
    }
    return overhead;
}

// Template words 5 to 10 of a frame hold the fields of TCM6 to TCM1. The
// frames rewritten lie at least two frames ahead of the one on tx_data, so
// no frame is sent while its words are written.
void rewrite_status(Harness& h, Overhead& overhead, int pattern, int count)
{
    int first = static_cast<int>(h.rx.tx_words() / otn::frame_words) + 2;
    for (int i = 0; i < count; ++i) {
        int m = (first + i) & 255;
        set_status(overhead[m], m, pattern);
        std::vector<std::uint32_t> words;
        for (int w = 5; w <= 10; ++w) {
            std::uint32_t value = 0;
            for (int b = 0; b < 4; ++b)
                value = value << 8 | overhead[m][4 * w + b];
            words.push_back(value);
        }
        std::array<otn::u8, otn::overhead_bytes> frame = overhead[m];
        h.tx.change("OH_TEMPLATE frame " + std::to_string(m),
                    [m, frame](otn::TxGenerator& g) { g.overhead_template[m] = frame; });
        h.registers().write_burst(0x04000 + 16 * static_cast<std::uint32_t>(m) + 5, words);
    }
}

// TCM_STATUS across a cable pull: held with the line down and while the
// receiver finds the frame again, then renewed by the first frame counted
void tcm_status_pull(Harness& h, const Options& options)
{
    prepare(h, options);
    slow_wander(h);
    bring_up(h, true);
    Overhead overhead = status_template(0);
    use_template(h, overhead);
    generate_and_monitor(h, distinct_masks);
    h.run_frames(3);
    StatusReads reads(h);
    for (int i = 0; i < 6; ++i) {
        reads.compare("in traffic");
        h.run_frames(0.37);
    }
    h.check_counters_running("before the pull");

    // the decoders drain 13.6 us after LOS, then nothing more is counted
    h.pull_cable();
    h.run_for(30 * fs_per_us);
    std::uint32_t held = h.rx.current().tcm_status;
    StatusReads::Read first = reads.compare("with the cable pulled");
    h.check_counters_running("with the cable pulled");
    h.run_for(20 * fs_per_us);
    StatusReads::Read second = reads.compare("with the cable pulled");
    holds(h, first.value == held && second.value == held && held != 0, "status-pulled",
          "TCM_STATUS holds the last frame counted before the pull while the cable is out");

    h.restore_cable();
    h.run_until([&h] { return !h.line_down(); }, 150 * fs_per_us, "LOS to clear after the clock returns");
    std::uint64_t losses = h.rx.lof_tags();
    int held_reads = 0;
    int renewed_reads = 0;
    bool in_frame_seen = false;
    Time limit = h.now() + static_cast<Time>(14 * frame_fs);
    while (h.now() < limit && renewed_reads < 8) {
        StatusReads::Read read = reads.compare(h.rx.in_frame() ? "in frame again" : "line up again");
        in_frame_seen |= h.rx.in_frame();
        if (read.value == held && read.model == held)
            ++held_reads;
        else if (read.model != held)
            ++renewed_reads;
        h.run_for(3 * fs_per_us);
    }
    h.log.note("after the pull: %d reads of the held TCM_STATUS %08x, %d of frames counted since", held_reads, held,
               renewed_reads);
    holds(h, in_frame_seen && held_reads >= 2, "status-held",
          "TCM_STATUS held at the value before the pull after the line came up again");
    holds(h, renewed_reads >= 8, "status-renewed", "TCM_STATUS renewed by the frames counted after re-acquisition");
    require(h, h.rx.lof_tags() == losses, "frame lost again after re-acquisition");

    h.check_counters_running("in frame again");
    h.run_frames(3);
    h.check_counters_quiet("at the end", true);
    h.log.note("%zu TCM_STATUS reads compared, %zu values", reads.done.size(), reads.values.size());
    holds(h, reads.values.size() >= 8, "status-reads", "8 or more TCM_STATUS values read and compared");
    require(h, h.core_resets == 0, "the core was reset during the pull");
}

// Reads of TCM_STATUS placed in the clock before a last-row report, in its
// clock and in the clock after it, until each has met a report that changed
// the model's TCM_STATUS
void edge_reads(Harness& h, StatusReads& reads, const char* when, std::set<int>& edges)
{
    for (int attempt = 0; attempt < 12; ++attempt) {
        int edge = !edges.count(-1) ? -1 : !edges.count(0) ? 0 : !edges.count(1) ? 1 : 2;
        if (edge == 2)
            break;
        std::uint64_t after = h.core_clocks();
        std::uint64_t latency = reads.latency;
        h.router.when([&h, &reads, after, edge, latency] {
            return reads.predicted > after &&
                   static_cast<long long>(h.core_clocks() + latency) == static_cast<long long>(reads.predicted) + edge;
        }, false, tcm_status_address, 0);
        StatusReads::Read read = reads.compare(when);
        if (read.edge != StatusReads::no_edge)
            edges.insert(read.edge);
        h.run_frames(0.3);
    }
}

// reads one after another for about a frame
void sweep_reads(Harness& h, StatusReads& reads, const char* when)
{
    Time end = h.now() + static_cast<Time>(frame_fs);
    while (h.now() < end)
        reads.read(when);
    reads.evaluate();
}

// RX_TCM_SELECT, TX_TCM_SELECT and the template's status bytes changed in
// traffic, with TCM_STATUS read around the last-row reports and the counters
// compared at every snapshot
void tcm_live_changes(Harness& h, const Options& options)
{
    prepare(h, options);
    require(h, h.router_build(), "tcm_live_changes places its reads at the router port");
    bring_up(h, true);
    Overhead overhead = status_template(0);
    use_template(h, overhead);
    generate_and_monitor(h, distinct_masks);
    h.run_frames(3);
    StatusReads reads(h);
    reads.compare("router latency");
    h.log.note("TCM_STATUS read reaches the core port %llu clocks after the router request",
               static_cast<unsigned long long>(reads.latency));

    struct Step {
        const char* name;
        int rx_select;
        int tx_select;
        int pattern;
    };
    const Step steps[] = {
        {"RX_TCM_SELECT 0x15", 0x15, -1, -1},
        {"TX_TCM_SELECT 0x2a", -1, 0x2a, -1},
        {"status bytes of pattern 1", -1, -1, 1},
        {"RX_TCM_SELECT 0x3e, TX_TCM_SELECT 0x0f, pattern 2", 0x3e, 0x0f, 2},
        {"RX_TCM_SELECT 0x3f, TX_TCM_SELECT 0x3f, pattern 0", 0x3f, 0x3f, 0},
    };
    std::set<int> edges;
    std::map<std::uint32_t, int> rewritten;
    int rewrite_frames = 12;
    for (const Step& step : steps) {
        h.run_frames(0.29);
        if (step.rx_select >= 0)
            h.registers().write(rx_tcm_select_address, static_cast<std::uint32_t>(step.rx_select));
        if (step.tx_select >= 0)
            write_tx_select(h, static_cast<std::uint8_t>(step.tx_select));
        if (step.pattern >= 0) {
            int first = static_cast<int>(h.rx.tx_words() / otn::frame_words) + 2;
            rewrite_status(h, overhead, step.pattern, rewrite_frames);
            if (step.pattern != 0)
                for (int i = 0; i < rewrite_frames; ++i)
                    rewritten[pattern_status((first + i) & 255, step.pattern)] = step.pattern;
        }
        // rewritten frames reach the analyzer about four frames after the write
        h.run_frames(step.pattern >= 0 ? 3.3 : 1.1);
        edge_reads(h, reads, step.name, edges);
        sweep_reads(h, reads, step.name);
        h.check_counters_running(step.name);
    }
    reads.evaluate();

    std::map<int, int> by_pattern;
    for (std::uint32_t value : reads.values)
        if (rewritten.count(value))
            ++by_pattern[rewritten[value]];
    std::map<int, int> by_edge;
    for (const StatusReads::Read& read : reads.done)
        ++by_edge[read.edge];
    h.log.note("%zu TCM_STATUS reads compared, %zu values, %d of template frames rewritten with pattern 1 and %d with "
               "pattern 2, %d reads in the clock before a change, %d in its clock, %d in the clock after",
               reads.done.size(), reads.values.size(), by_pattern[1], by_pattern[2], by_edge[-1], by_edge[0],
               by_edge[1]);
    holds(h, edges.count(-1) && edges.count(0) && edges.count(1), "status-edges",
          "TCM_STATUS read in the clock before, in and after a last-row report that changed it");
    holds(h, by_pattern[1] > 0 && by_pattern[2] > 0, "status-rewritten",
          "TCM_STATUS of template frames rewritten in traffic read back, with either pattern");
    holds(h, reads.done.size() >= 400, "live-reads", "400 or more TCM_STATUS reads compared in traffic");

    write_masks(h, Masks{});
    h.run_frames(6);
    h.check_counters_quiet("at the end", true);
    note_bip(h, h.last_counters, "at the end");
}

// the codeword of each TCM BIP-8 byte, and the byte's place in it
struct BipTarget {
    int level;
    int row;
    int lane;
    int symbol;
};

std::array<BipTarget, otn::tcm_levels> bip_targets()
{
    std::array<BipTarget, otn::tcm_levels> targets{};
    for (int level = 1; level <= otn::tcm_levels; ++level) {
        int offset = bip_byte_offset(level + 1);
        int column = offset % otn::row_bytes;
        targets[level - 1] = {level, offset / otn::row_bytes, column % otn::word_bytes, column / otn::word_bytes};
    }
    return targets;
}

// symbols of a mask: the BIP-8 byte, then payload words in the BIP-8 area or
// parity words outside it
struct MaskPlan {
    otn::Frame mask{};
    std::array<int, otn::tcm_levels> symbols{};
    std::uint64_t total = 0;
};

MaskPlan plan_mask(const std::array<BipTarget, otn::tcm_levels>& targets, const Masks& bip_bytes, bool beyond)
{
    MaskPlan plan;
    for (const BipTarget& target : targets) {
        int count = beyond ? 8 + target.level : 2 + target.level;
        std::vector<int> words = {target.symbol};
        for (int k = 1; k < count; ++k)
            words.push_back(beyond || k % 2 ? otn::rs_k + k - 1 : 13 * k + target.level);
        for (size_t k = 0; k < words.size(); ++k) {
            otn::u8 value = k == 0 ? bip_bytes[target.level + 1] : static_cast<otn::u8>(0x11 * ((k + target.level) % 15 + 1));
            plan.mask[(target.row * otn::row_words + words[k]) * otn::word_bytes + target.lane] = value;
        }
        plan.symbols[target.level - 1] = count;
        plan.total += static_cast<std::uint64_t>(count);
    }
    return plan;
}

// the codeword of the mask at a target, as the decoder sees it on a codeword that was sent clean
otn::Codeword target_error(const MaskPlan& plan, const BipTarget& target)
{
    otn::Codeword error{};
    for (int s = 0; s < otn::rs_n; ++s)
        error[s] = plan.mask[(target.row * otn::row_words + s) * otn::word_bytes + target.lane];
    return error;
}

// mask A within the correction capability at the six TCM BIP-8 bytes, mask B beyond it
void tcm_injector_masks(Harness& h, const Options& options)
{
    prepare(h, options);
    std::array<BipTarget, otn::tcm_levels> targets = bip_targets();

    // row 2 columns 6, 9, 12 and row 3 columns 2, 5, 8 for TCM6 to TCM1
    const int columns[otn::tcm_levels] = {8, 5, 2, 12, 9, 6};
    bool moved = h.rx.wrong_once.take("target-positions");
    for (const BipTarget& target : targets) {
        int row = target.level <= 3 ? 3 : 2;
        int column = columns[target.level - 1] + (moved ? 1 : 0);
        if (target.row + 1 != row || target.symbol != 0 || target.lane + 1 != column)
            h.log.error("TCM%d BIP-8 aimed at row %d column %d of word %d, the specification gives row %d column %d",
                        target.level, target.row + 1, target.lane + 1, target.symbol, row, column);
    }

    const Masks injected = {0, 0, 0x81, 0x42, 0x24, 0x18, 0xc3, 0x3c};
    MaskPlan within = plan_mask(targets, injected, false);
    MaskPlan beyond = plan_mask(targets, injected, true);
    int decoded_as_planned = 0;
    for (const BipTarget& target : targets) {
        otn::DecodeResult a = otn::rs_decode(target_error(within, target));
        otn::DecodeResult b = otn::rs_decode(target_error(beyond, target));
        decoded_as_planned += !a.uncorrectable && a.corrected == within.symbols[target.level - 1] &&
                              a.word == otn::Codeword{};
        decoded_as_planned += b.uncorrectable;
    }
    holds(h, decoded_as_planned == 2 * otn::tcm_levels, "model-decodes",
          "the model corrects mask A at every target and finds mask B uncorrectable at every one");

    bring_up(h, true);
    generate_and_monitor(h, distinct_masks);
    h.registers().write_burst(0x10000, mask_words(within.mask));
    h.registers().write_burst(0x11000, mask_words(beyond.mask));
    h.run_frames(3);

    int all_bits = mask_bits(distinct_masks, 0x3f);
    for (int phase = 0; phase < 2; ++phase) {
        bool b = phase == 1;
        const MaskPlan& plan = b ? beyond : within;
        const char* name = b ? "mask B beyond the correction capability" : "mask A within the correction capability";
        Counters48 before;
        h.snapshot_and_clear(before, (std::string("before ") + name).c_str());

        otn::InjectConfig config;
        config.mode = otn::InjectMode::once;
        config.use_mask_b = b;
        otn::Frame mask = plan.mask;
        h.write_tx(inj_ctrl_address, b ? 0x11 : 0x01, b ? "INJ_CTRL once, mask B" : "INJ_CTRL once, mask A",
                   [config, mask, b](otn::TxGenerator& g) {
                       (b ? g.injector.mask_b : g.injector.mask_a) = mask;
                       g.injector.arm(config);
                   });
        h.run_frames(6);
        Counters48 after;
        h.snapshot(after, true);
        h.check_counters_exact(after, name, true);

        // frames compared since the clear, from the SM mask of one bit
        std::uint64_t frames = after.lane[16][13];
        holds(h, frames >= 4 && after.lane[16][14] == 2 * frames, "frames-compared",
              std::string(name) + ": four or more frames compared on SM and PM");
        const auto& a = after.accounting;
        std::string what(name);
        if (!b) {
            expect_count(h, a[0], plan.total, "inject-corrected", what + ": symbols injected");
            expect_count(h, a[1], plan.total, "inject-corrected", what + ": matched symbols");
            expect_count(h, a[2] + a[3] + a[5] + a[8], 0, "inject-corrected",
                         what + ": uncorrectable and mismatched symbols and codewords");
            expect_count(h, after.lane[16][0], plan.total, "inject-corrected", what + ": corrected symbols");
            for (const BipTarget& target : targets)
                expect_count(h, after.lane[target.lane][0], static_cast<std::uint64_t>(plan.symbols[target.level - 1]),
                             "inject-corrected", what + ": corrected symbols of lane " + std::to_string(target.lane));
            for (int level = 1; level <= otn::tcm_levels; ++level) {
                std::uint64_t bits = static_cast<std::uint64_t>(__builtin_popcount(distinct_masks[level + 1]));
                expect_count(h, after.tcm[level - 1][0], frames * bits, "tcm-unchanged",
                             what + ": TCM" + std::to_string(level) + " BIP-8 errors");
                expect_count(h, after.tcm[level - 1][1], frames, "tcm-unchanged",
                             what + ": TCM" + std::to_string(level) + " errored frames");
            }
            expect_count(h, after.bip[1], frames * static_cast<std::uint64_t>(all_bits), "tcm-unchanged",
                         what + ": matched BIP-8 bits");
            expect_count(h, after.bip[2] + after.bip[5], 0, "tcm-unchanged", what + ": BIP-8 mismatches");
        } else {
            expect_count(h, a[0], plan.total, "inject-uncorrectable", what + ": symbols injected");
            expect_count(h, a[2], plan.total, "inject-uncorrectable", what + ": expected-uncorrectable symbols");
            expect_count(h, a[8], otn::tcm_levels, "inject-uncorrectable", what + ": expected-uncorrectable codewords");
            expect_count(h, a[1] + a[3] + a[5], 0, "inject-uncorrectable",
                         what + ": matched and mismatched symbols and mismatched codewords");
            expect_count(h, after.lane[16][0], 0, "inject-uncorrectable", what + ": corrected symbols");
            expect_count(h, after.lane[16][3], otn::tcm_levels, "inject-uncorrectable", what + ": uncorrectable codewords");
            for (const BipTarget& target : targets)
                expect_count(h, after.lane[target.lane][3], 1, "inject-uncorrectable",
                             what + ": uncorrectable codewords of lane " + std::to_string(target.lane));

            // the hit frame carries the BIP-8 byte with both masks, and its difference is their XOR
            std::uint64_t mismatched_bits = 0;
            for (int level = 1; level <= otn::tcm_levels; ++level) {
                otn::u8 sent = distinct_masks[level + 1];
                std::uint64_t bits = static_cast<std::uint64_t>(__builtin_popcount(sent));
                std::uint64_t hit = static_cast<std::uint64_t>(__builtin_popcount(sent ^ injected[level + 1]));
                expect_count(h, after.tcm[level - 1][0], (frames - 1) * bits + hit, "tcm-mismatch",
                             what + ": TCM" + std::to_string(level) + " BIP-8 errors");
                expect_count(h, after.tcm[level - 1][1], frames, "tcm-mismatch",
                             what + ": TCM" + std::to_string(level) + " errored frames");
                mismatched_bits += bits;
            }
            expect_count(h, after.bip[5], otn::tcm_levels, "tcm-mismatch", what + ": mismatched BIP-8 positions");
            expect_count(h, after.bip[2], mismatched_bits, "tcm-mismatch", what + ": mismatched BIP-8 bits");
            expect_count(h, after.bip[1], frames * static_cast<std::uint64_t>(all_bits) - mismatched_bits, "tcm-mismatch",
                         what + ": matched BIP-8 bits");
        }
        note_bip(h, after, name);
    }

    write_masks(h, Masks{});
    h.run_frames(6);
    h.check_counters_quiet("at the end", true);
}

ScenarioRegistration clean("tcm_clean", tcm_clean);
ScenarioRegistration masks("tcm_masks", tcm_masks);
ScenarioRegistration not_generated("tcm_not_generated", tcm_not_generated);
ScenarioRegistration status("tcm_status", tcm_status);
ScenarioRegistration counted_reset("tcm_counted_reset", tcm_counted_reset);
ScenarioRegistration cable_pull("tcm_cable_pull", tcm_cable_pull);
ScenarioRegistration clear("tcm_clear", tcm_clear);
ScenarioRegistration snapshot_rows("tcm_snapshot_rows", tcm_snapshot_rows);
ScenarioRegistration miscorrection("tcm_miscorrection", tcm_miscorrection);
ScenarioRegistration select_change("tcm_select_change", tcm_select_change);
ScenarioRegistration status_pull("tcm_status_pull", tcm_status_pull);
ScenarioRegistration live_changes("tcm_live_changes", tcm_live_changes);
ScenarioRegistration injector_masks("tcm_injector_masks", tcm_injector_masks);

}
