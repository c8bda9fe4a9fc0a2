#include "harness.h"

#include "Vtb_top.h"

#include <algorithm>
#include <cmath>
#include <cstdio>

namespace tb {

namespace {

constexpr std::uint32_t line_ctrl_address = 0x010;
constexpr std::uint32_t core_ctrl_address = 0x01000;
constexpr std::uint32_t core_status_address = 0x01001;

const char* counter_names[16] = {"corrected symbols", "corrected ones", "corrected zeros", "uncorrectable",
                                 "0 corrected", "1 corrected", "2 corrected", "3 corrected",
                                 "4 corrected", "5 corrected", "6 corrected", "7 corrected",
                                 "8 corrected", "SM BIP-8 errors", "PM BIP-8 errors", "frames"};

const char* accounting_names[12] = {"injected symbols", "matched symbols", "expected-uncorrectable symbols",
                                    "mismatched symbols", "not-accounted symbols", "mismatched codewords",
                                    "pending symbols", "matched codewords", "expected-uncorrectable codewords",
                                    "not-accounted codewords", "payload bit errors", "MFAS sequence errors"};

const char* tcm_counter_names[4] = {"BIP-8 errors", "errored frames", "BEI", "BIAE frames"};

const char* bip_names[6] = {"injected bits", "matched bits", "mismatched bits", "not-compared bits", "pending bits",
                            "mismatched positions"};

std::uint64_t model_counter(const CounterSet& set, int lane, int counter)
{
    const otn::LaneCounters& counters = set.lane[lane];
    switch (counter) {
    case 0:
        return counters.corrected_symbols;
    case 1:
        return counters.ones;
    case 2:
        return counters.zeros;
    case 3:
        return counters.uncorrectable;
    case 13:
        return lane == 16 ? set.sm_bip : 0;
    case 14:
        return lane == 16 ? set.pm_bip : 0;
    case 15:
        return lane == 16 ? set.frames : 0;
    default:
        return counters.by_count[counter - 4];
    }
}

std::uint64_t resolved_symbols(const CounterSet& set)
{
    return set.accounting[1] + set.accounting[2] + set.accounting[3];
}

// symbols in table entries still pending after the reports and rows of a position
std::uint64_t pending_symbols(const CounterSet& rx, const InjectorTotals& tx)
{
    return tx.injected - resolved_symbols(rx) - tx.lost_symbols;
}

// BIP-8 bits in entries still pending after the reports and rows of a position
std::uint64_t pending_bits(const CounterSet& rx, const InjectorTotals& tx)
{
    return tx.bip_injected - rx.bip[0] - rx.bip[1] - rx.bip[2] - tx.bip_overwritten;
}

ClearBase base_at(const CounterSet& rx, const InjectorTotals& tx)
{
    ClearBase base;
    base.rx = rx;
    base.tx = tx;
    base.pending = pending_symbols(rx, tx);
    base.bip_pending = pending_bits(rx, tx);
    base.cleared = true;
    return base;
}

// The counters of a snapshot at a position, from the last clear on. Counter 0
// starts at the symbols pending at the clear, counter 6 is the table as it is.
Counters48 expected_counters(const ClearBase& base, const CounterSet& rx, const InjectorTotals& tx)
{
    Counters48 want;
    for (int lane = 0; lane <= 16; ++lane)
        for (int c = 0; c < 16; ++c)
            want.lane[lane][c] = model_counter(rx, lane, c) - model_counter(base.rx, lane, c);
    for (int a : {1, 2, 3, 5, 7, 8, 10, 11})
        want.accounting[a] = rx.accounting[a] - base.rx.accounting[a];
    want.accounting[0] = base.pending + tx.injected - base.tx.injected;
    want.accounting[4] = tx.lost_symbols - base.tx.lost_symbols;
    want.accounting[9] = tx.lost_codewords - base.tx.lost_codewords;
    want.accounting[6] = pending_symbols(rx, tx);

    // tandem-connection counters, and the BIP-8 accounting like the symbols
    for (int level = 0; level < otn::tcm_levels; ++level)
        for (int q = 0; q < 4; ++q)
            want.tcm[level][q] = rx.tcm[level][q] - base.rx.tcm[level][q];
    want.bip[0] = base.bip_pending + tx.bip_injected - base.tx.bip_injected;
    want.bip[1] = rx.bip[0] - base.rx.bip[0];
    want.bip[2] = rx.bip[1] - base.rx.bip[1];
    want.bip[3] = rx.bip[2] - base.rx.bip[2] + tx.bip_overwritten - base.tx.bip_overwritten;
    want.bip[4] = pending_bits(rx, tx);
    want.bip[5] = rx.bip[3] - base.rx.bip[3];
    return want;
}

// the six levels' counters and BIP-8 accounting counters 0 to 5
int compare_tcm(const Counters48& read, const Counters48& want, std::vector<std::string>* lines)
{
    int differ = 0;
    char text[200];
    for (int level = 0; level < otn::tcm_levels; ++level)
        for (int q = 0; q < 4; ++q)
            if (read.tcm[level][q] != want.tcm[level][q]) {
                ++differ;
                if (lines) {
                    std::snprintf(text, sizeof text, "TCM%d %s is %llu, model %llu", level + 1, tcm_counter_names[q],
                                  static_cast<unsigned long long>(read.tcm[level][q]),
                                  static_cast<unsigned long long>(want.tcm[level][q]));
                    lines->push_back(text);
                }
            }
    for (int b = 0; b < 6; ++b)
        if (read.bip[b] != want.bip[b]) {
            ++differ;
            if (lines) {
                std::snprintf(text, sizeof text, "BIP-8 accounting %s is %llu, model %llu", bip_names[b],
                              static_cast<unsigned long long>(read.bip[b]),
                              static_cast<unsigned long long>(want.bip[b]));
                lines->push_back(text);
            }
        }
    return differ;
}

// every counter of every lane and the totals, whose lane addresses of
// counters 13 to 15 read 0, and every accounting counter
int compare_counters(const Counters48& read, const Counters48& want, bool all_lanes, std::vector<std::string>* lines)
{
    int differ = 0;
    char text[200];
    for (int lane = all_lanes ? 0 : 16; lane <= 16; ++lane)
        for (int c = 0; c < 16; ++c)
            if (read.lane[lane][c] != want.lane[lane][c]) {
                ++differ;
                if (lines) {
                    std::snprintf(text, sizeof text, "%s %s is %llu, model %llu",
                                  lane == 16 ? "total" : ("lane " + std::to_string(lane)).c_str(), counter_names[c],
                                  static_cast<unsigned long long>(read.lane[lane][c]),
                                  static_cast<unsigned long long>(want.lane[lane][c]));
                    lines->push_back(text);
                }
            }
    for (int a = 0; a < 12; ++a)
        if (read.accounting[a] != want.accounting[a]) {
            ++differ;
            if (lines) {
                std::snprintf(text, sizeof text, "accounting %s is %llu, model %llu", accounting_names[a],
                              static_cast<unsigned long long>(read.accounting[a]),
                              static_cast<unsigned long long>(want.accounting[a]));
                lines->push_back(text);
            }
        }
    return differ;
}

// a 32-bit stamp as a count at or above a known lower bound
std::uint64_t unwrap(std::uint32_t stamp, std::uint64_t low)
{
    return low + static_cast<std::uint32_t>(stamp - static_cast<std::uint32_t>(low));
}

}

void Harness::set_skew(bool with_taps)
{
    std::uniform_int_distribution<int> whole(0, 7);
    std::uniform_real_distribution<double> fraction(0.0, with_taps ? 0.45 : 0.25);
    for (int lane = 0; lane < lanes; ++lane) {
        line.skew[lane].whole = whole(random);
        line.skew[lane].fraction = fraction(random);
    }
    // lane 0 untapped at the near end of the range, one lane at the far end
    line.skew[0].whole = 0;
    line.skew[0].fraction = 0.0;
    line.skew[lanes - 1].whole = 7;

    // a tap of (1 - f) UI centres the sample in the UI before
    for (int lane = 0; lane < lanes; ++lane) {
        double f = line.skew[lane].fraction;
        long centred = std::lround((1.0 - f) * unit_interval_fs / line.tap_fs);
        planned_tap[lane] = with_taps && f > 0.05 ? static_cast<int>(centred) : 0;
    }

    // lags of 0 to 7 UI after the taps, so that a deskew of 0 to 7 UI covers them
    std::array<int, lanes> lag{};
    for (;;) {
        int low = 99;
        int high = -99;
        for (int lane = 0; lane < lanes; ++lane) {
            double position = 0.5 - line.skew[lane].fraction - planned_tap[lane] * line.tap_fs / unit_interval_fs;
            lag[lane] = line.skew[lane].whole - static_cast<int>(std::floor(position));
            low = std::min(low, lag[lane]);
            high = std::max(high, lag[lane]);
        }
        if (high - low <= 7)
            break;
        for (int lane = 0; lane < lanes; ++lane)
            if (lag[lane] == high && line.skew[lane].whole > 0)
                --line.skew[lane].whole;
    }
    int high = *std::max_element(lag.begin(), lag.end());
    for (int lane = 0; lane < lanes; ++lane)
        planned_delay[lane] = high - lag[lane];
}

void Harness::program_deskew()
{
    hold_rx_reset(true);
    for (int lane = 0; lane < lanes; ++lane)
        registers().write(0x020 + lane, static_cast<std::uint32_t>(planned_delay[lane] | planned_tap[lane] << 8));
    for (int lane = 0; lane < lanes; ++lane) {
        std::uint32_t value = registers().read(0x020 + lane);
        if (value != static_cast<std::uint32_t>(planned_delay[lane] | planned_tap[lane] << 8))
            log.error("RX_LANE_DELAY %d reads %08x after a write of %08x", lane, value,
                      planned_delay[lane] | planned_tap[lane] << 8);
    }
    run_for(2 * fs_per_us);
    hold_rx_reset(false);

    // taps are loaded, and the edge clocks synchronized, before the line comes up
    run_until([this] { return !line_down(); }, 200 * fs_per_us, "the receive line to come up after deskew");
    for (int lane = 0; lane < lanes; ++lane)
        if (reported_tap[lane] != planned_tap[lane])
            log.error("DELAYF of lane %d is at tap %d, RX_LANE_DELAY asks for %d", lane, reported_tap[lane],
                      planned_tap[lane]);
    guard_hits_at_deskew = line.metastable();
}

void Harness::start_line()
{
    run_until([this] { return line.produced_count() > static_cast<std::uint64_t>(line.latency) + 64; },
              20 * fs_per_us, "transmit symbols for the far end");
    std::uniform_real_distribution<double> phase(0.0, 1.0);
    line.start(time, phase(random), 0);
}

void Harness::pull_cable()
{
    line.stop();
    top->rx_clk = 0;
    top->rx_data = 0;
}

void Harness::restore_cable()
{
    std::uniform_real_distribution<double> phase(0.0, 1.0);
    std::uniform_int_distribution<int> offset(0, 47);
    line.start(time, phase(random), offset(random));
}

void Harness::hold_rx_reset(bool hold)
{
    line_ctrl = hold ? line_ctrl | 1u : line_ctrl & ~1u;
    registers().write(line_ctrl_address, line_ctrl);
}

void Harness::hold_tx_reset(bool hold)
{
    if (hold)
        tx.restart();
    line_ctrl = hold ? line_ctrl | 2u : line_ctrl & ~2u;
    registers().write(line_ctrl_address, line_ctrl);
}

void Harness::wait_in_frame(double frames_limit)
{
    run_until([this] { return rx.in_frame(); }, static_cast<Time>(frames_limit * frame_fs), "in frame at the tap");
}

void Harness::write_tx(std::uint32_t address, std::uint32_t data, const std::string& what,
                       std::function<void(otn::TxGenerator&)> apply)
{
    tx.change(what, std::move(apply));
    registers().write(address, data);
}

bool Harness::snapshot(Counters48& values, bool all_lanes, std::uint32_t command)
{
    request_low = rx.position();
    registers().write(core_ctrl_address, command);
    return collect_snapshot(values, all_lanes);
}

// the copy of a snapshot already requested, once CORE_STATUS bit 4 has fallen
bool Harness::collect_snapshot(Counters48& values, bool all_lanes)
{
    Time limit = time + 100 * fs_per_us;
    while (registers().read(core_status_address) & 0x10) {
        if (time > limit) {
            log.error("CORE_STATUS bit 4 stays set for 100 us after a snapshot");
            return false;
        }
    }
    request_high = rx.position();
    int first = all_lanes ? 0 : 16;
    std::vector<std::uint32_t> words;
    registers().read_burst(0x02000 + 32 * first, 32 * (17 - first), words);
    for (int lane = first; lane <= 16; ++lane)
        for (int c = 0; c < 16; ++c) {
            size_t at = static_cast<size_t>(32 * (lane - first) + 2 * c);
            values.lane[lane][c] = words[at] | static_cast<std::uint64_t>(words[at + 1] & 0xffff) << 32;
        }
    registers().read_burst(0x02400, 26, words);
    for (int a = 0; a < 12; ++a)
        values.accounting[a] = words[2 * a] | static_cast<std::uint64_t>(words[2 * a + 1] & 0xffff) << 32;
    values.rx_rows = words[24];
    values.tx_rows = words[25];

    registers().read_burst(0x02420, 12, words);
    for (int b = 0; b < 6; ++b)
        values.bip[b] = words[2 * b] | static_cast<std::uint64_t>(words[2 * b + 1] & 0xffff) << 32;
    registers().read_burst(0x02600, 16 * otn::tcm_levels, words);
    for (int level = 0; level < otn::tcm_levels; ++level)
        for (int q = 0; q < 4; ++q) {
            size_t at = static_cast<size_t>(16 * level + 2 * q);
            values.tcm[level][q] = words[at] | static_cast<std::uint64_t>(words[at + 1] & 0xffff) << 32;
        }
    std::uint32_t unused = rx.wrong_once.take("unused-addresses") ? 1 : 0;
    for (int level = 0; level < otn::tcm_levels; ++level)
        for (int at = 8; at < 16; ++at, unused = 0)
            if (words[static_cast<size_t>(16 * level + at)] != unused)
                log.error("TCM%d counter word %05x reads %08x, unused addresses read 0", level + 1,
                          0x02600 + 16 * level + at, words[static_cast<size_t>(16 * level + at)]);
    return true;
}

// BIP-8 injected bits against the outcomes and the pending bits
bool Harness::check_bip_balance(const Counters48& values, const char* when)
{
    const auto& b = values.bip;
    std::uint64_t injected = b[0];
    if (rx.wrong_once.take("bip-balance"))
        ++injected;
    if (injected != b[1] + b[2] + b[3] + b[4]) {
        log.error("%s: BIP-8 accounting does not balance, injected %llu against %llu + %llu + %llu + %llu", when,
                  static_cast<unsigned long long>(injected), static_cast<unsigned long long>(b[1]),
                  static_cast<unsigned long long>(b[2]), static_cast<unsigned long long>(b[3]),
                  static_cast<unsigned long long>(b[4]));
        return false;
    }
    std::uint64_t limit = b[4] && rx.wrong_once.take("bip-pending-limit") ? b[4] - 1 : 256;
    if (b[4] > limit) {
        log.error("%s: %llu BIP-8 bits pending, more than 32 entries hold", when, static_cast<unsigned long long>(b[4]));
        return false;
    }
    return true;
}

// the live TCM_STATUS against the last frame counted, with the stream held
bool Harness::check_tcm_status(const char* when)
{
    std::uint32_t status = registers().read(0x01008);
    std::uint32_t want = rx.tcm_status();
    if (rx.wrong_once.take("tcm-status"))
        want ^= 1u << 25;
    if (status != want) {
        log.error("%s: TCM_STATUS %08x, model %08x from the last frame counted", when, status, want);
        return false;
    }
    return true;
}

bool Harness::check_accounting_balance(const Counters48& values, const char* when)
{
    const auto& a = values.accounting;
    if (a[0] != a[1] + a[2] + a[3] + a[4] + a[6]) {
        log.error("%s: accounting does not balance, injected %llu against %llu + %llu + %llu + %llu + %llu", when,
                  static_cast<unsigned long long>(a[0]), static_cast<unsigned long long>(a[1]),
                  static_cast<unsigned long long>(a[2]), static_cast<unsigned long long>(a[3]),
                  static_cast<unsigned long long>(a[4]), static_cast<unsigned long long>(a[6]));
        return false;
    }
    return true;
}

// every counter of a snapshot against the model at the position it names
bool Harness::check_counters_exact(const Counters48& values, const char* when, bool all_lanes)
{
    int errors = log.errors();
    StreamPosition at{unwrap(values.rx_rows, request_low.rx_rows), unwrap(values.tx_rows, request_low.tx_rows)};
    last_position = at;
    log.note("%s: snapshot at row report %llu and injector row %llu, %llu payload bit errors, %llu MFAS errors", when,
             static_cast<unsigned long long>(at.rx_rows), static_cast<unsigned long long>(at.tx_rows),
             static_cast<unsigned long long>(values.accounting[10]),
             static_cast<unsigned long long>(values.accounting[11]));

    // the boundary follows the request and comes before the end of the command
    if (at.rx_rows > request_high.rx_rows || at.tx_rows > request_high.tx_rows) {
        log.error("%s: SNAP_RX_ROWS %u and SNAP_TX_ROWS %u lie outside the %llu to %llu row reports and %llu to %llu "
                  "injector rows of the request",
                  when, values.rx_rows, values.tx_rows, static_cast<unsigned long long>(request_low.rx_rows),
                  static_cast<unsigned long long>(request_high.rx_rows),
                  static_cast<unsigned long long>(request_low.tx_rows),
                  static_cast<unsigned long long>(request_high.tx_rows));
        return false;
    }
    run_until([this, at] { return rx.settled(at); }, 100 * fs_per_us, "the model to reach the snapshot position");
    const CounterSet* rx_model = rx.counters_at(at.rx_rows);
    const InjectorTotals* tx_model = rx.injector_at(at.tx_rows);
    if (!rx_model || !tx_model) {
        log.error("%s: the snapshot position is outside the model's history", when);
        return false;
    }

    // a clear written alone took effect at one of the positions of its window
    if (clear_unplaced) {
        clear_unplaced = false;
        std::vector<StreamPosition> window = rx.positions_between(clear_first_clock, clear_last_clock);
        bool placed = false;
        for (const StreamPosition& candidate : window) {
            const CounterSet* rx_clear = rx.counters_at(candidate.rx_rows);
            const InjectorTotals* tx_clear = rx.injector_at(candidate.tx_rows);
            if (!rx_clear || !tx_clear)
                continue;
            ClearBase base = base_at(*rx_clear, *tx_clear);
            Counters48 placed_want = expected_counters(base, *rx_model, *tx_model);
            if (compare_counters(values, placed_want, all_lanes, nullptr) + compare_tcm(values, placed_want, nullptr) ==
                0) {
                log.note("%s: the clear took effect at row report %llu and injector row %llu", when,
                         static_cast<unsigned long long>(candidate.rx_rows),
                         static_cast<unsigned long long>(candidate.tx_rows));
                clear_base = base;
                placed = true;
                break;
            }
        }
        if (!placed) {
            log.error("%s: no position of the clear's window (%zu positions) gives the counters", when, window.size());
            if (!window.empty() && rx.counters_at(window.front().rx_rows) && rx.injector_at(window.front().tx_rows))
                clear_base = base_at(*rx.counters_at(window.front().rx_rows), *rx.injector_at(window.front().tx_rows));
        }
    }

    Counters48 want = expected_counters(clear_base, *rx_model, *tx_model);
    if (all_lanes && rx.wrong("lane totals"))
        want.lane[5][14] = 1;
    if (rx.wrong_once.take("counters"))
        ++want.lane[16][15];
    if (rx.wrong_once.take("tcm-counters"))
        ++want.tcm[otn::tcm_levels - 1][0];
    if (rx.wrong_once.take("bip-accounting"))
        ++want.bip[1];
    std::vector<std::string> lines;
    int differ = compare_counters(values, want, all_lanes, &lines);
    differ += compare_tcm(values, want, &lines);
    for (size_t i = 0; i < lines.size() && i < 8; ++i)
        log.error("%s: %s", when, lines[i].c_str());
    if (differ > 8)
        log.error("%s: %d counters differ from the model in all", when, differ);
    check_accounting_balance(values, when);
    check_bip_balance(values, when);
    return log.errors() == errors;
}

bool Harness::check_counters_running(const char* when)
{
    Counters48 values;
    if (!snapshot(values, true))
        return false;
    return check_counters_exact(values, when, true);
}

// CORE_CTRL bits 0 and 1 in one write, which places the clear
bool Harness::snapshot_and_clear(Counters48& values, const char* when)
{
    if (!snapshot(values, true, 3))
        return false;
    bool good = check_counters_exact(values, when, true);
    const CounterSet* rx_model = rx.counters_at(last_position.rx_rows);
    const InjectorTotals* tx_model = rx.injector_at(last_position.tx_rows);
    if (rx_model && tx_model)
        clear_base = base_at(*rx_model, *tx_model);
    return good;
}

void Harness::clear_at(const StreamPosition& at)
{
    const CounterSet* rx_model = rx.counters_at(at.rx_rows);
    const InjectorTotals* tx_model = rx.injector_at(at.tx_rows);
    if (rx_model && tx_model)
        clear_base = base_at(*rx_model, *tx_model);
    else
        log.error("a clear at row report %llu and injector row %llu is outside the model's history",
                  static_cast<unsigned long long>(at.rx_rows), static_cast<unsigned long long>(at.tx_rows));
}

// CORE_CTRL bit 1 alone, which latches no position
bool Harness::clear_counters(const char* when)
{
    int errors = log.errors();
    clear_first_clock = rx.clock();
    registers().write(core_ctrl_address, 2);
    Time limit = time + 100 * fs_per_us;
    while (registers().read(core_status_address) & 0x10) {
        if (time > limit) {
            log.error("%s: CORE_STATUS bit 4 stays set for 100 us after a clear", when);
            return false;
        }
    }
    clear_last_clock = rx.clock();
    clear_unplaced = true;

    // the copy reads 0 and the position of the last snapshot is kept
    std::vector<std::uint32_t> words;
    registers().read_burst(0x02000, 32 * 17, words);
    int nonzero = 0;
    for (size_t i = 0; i < words.size(); ++i)
        if (words[i] && ++nonzero <= 4)
            log.error("%s: counter word %05zx reads %08x after the clear", when, 0x02000 + i, words[i]);
    registers().read_burst(0x02400, 26, words);
    for (int i = 0; i < 24; ++i)
        if (words[static_cast<size_t>(i)] && ++nonzero <= 4)
            log.error("%s: accounting word %05x reads %08x after the clear", when, 0x02400 + i,
                      words[static_cast<size_t>(i)]);
    if (words[24] != static_cast<std::uint32_t>(last_position.rx_rows) ||
        words[25] != static_cast<std::uint32_t>(last_position.tx_rows))
        log.error("%s: SNAP_RX_ROWS %u and SNAP_TX_ROWS %u after the clear, the last snapshot gave %llu and %llu", when,
                  words[24], words[25], static_cast<unsigned long long>(last_position.rx_rows),
                  static_cast<unsigned long long>(last_position.tx_rows));
    registers().read_burst(0x02420, 12, words);
    if (rx.wrong_once.take("cleared-copy"))
        words[0] ^= 1;
    for (int i = 0; i < 12; ++i)
        if (words[static_cast<size_t>(i)] && ++nonzero <= 4)
            log.error("%s: BIP-8 accounting word %05x reads %08x after the clear", when, 0x02420 + i,
                      words[static_cast<size_t>(i)]);
    registers().read_burst(0x02600, 16 * otn::tcm_levels, words);
    for (size_t i = 0; i < words.size(); ++i)
        if (words[i] && ++nonzero <= 4)
            log.error("%s: TCM counter word %05zx reads %08x after the clear", when, 0x02600 + i, words[i]);
    return log.errors() == errors;
}

bool Harness::check_counters_quiet(const char* when, bool injection_idle)
{
    int errors = log.errors();
    hold_rx_reset(true);

    // decoders drain 765 words, then nothing more is counted
    run_for(30 * fs_per_us);
    Counters48 values;
    if (!snapshot(values, true))
        return false;
    check_counters_exact(values, when, true);
    if (injection_idle) {
        if (values.accounting[6] != 0)
            log.error("%s: %llu symbols still pending with injection idle", when,
                      static_cast<unsigned long long>(values.accounting[6]));
        if (!clear_base.cleared && values.accounting[0] != tx.injected_total())
            log.error("%s: %llu symbols injected, model %llu", when,
                      static_cast<unsigned long long>(values.accounting[0]),
                      static_cast<unsigned long long>(tx.injected_total()));
    }

    // overhead captures, frame count and losses, latched with the counters or kept since
    if (rx.overhead_valid) {
        std::vector<std::uint32_t> words;
        registers().read_burst(0x01100, 32, words);
        for (int w = 0; w < 32; ++w) {
            const auto& want = w < 16 ? rx.overhead_pre : rx.overhead_post;
            std::uint32_t expected = 0;
            for (int b = 0; b < 4; ++b)
                expected = expected << 8 | want[4 * (w % 16) + b];
            if (words[w] != expected)
                log.error("%s: %s word %d is %08x, model %08x", when, w < 16 ? "OH_PRE" : "OH_POST", w % 16,
                          words[w], expected);
        }
    }
    std::uint32_t frames = registers().read(0x01005);
    if (frames != rx.current().frames)
        log.error("%s: FRAME_COUNT %u, model %llu", when, frames, static_cast<unsigned long long>(rx.current().frames));
    std::uint32_t losses = registers().read(0x01004);
    if (losses != rx.losses_since_reset())
        log.error("%s: OOF_COUNT %u, %llu lof_tag words at the tap", when, losses,
                  static_cast<unsigned long long>(rx.losses_since_reset()));
    if (core_probes)
        check_tcm_status(when);

    last_counters = values;
    hold_rx_reset(false);
    return log.errors() == errors;
}

void Harness::summary()
{
    if (summarized)
        return;
    summarized = true;
    rx.finish(time);
    timing.report(core_probes);
    auto histogram = rx.count_histogram();
    std::printf("  transmit: %llu frames, %llu words checked at the pins, %llu words unlike the model, "
                "%llu lost in restarts\n",
                static_cast<unsigned long long>(tx.frames_checked()),
                static_cast<unsigned long long>(tx.words_checked()),
                static_cast<unsigned long long>(tx.mismatched_words()),
                static_cast<unsigned long long>(tx.lost_words()));
    std::printf("  receive: %llu frames and %llu rows in frame, %llu words compared, %llu in-frame rises, %llu lof_tag\n",
                static_cast<unsigned long long>(rx.frames_checked()),
                static_cast<unsigned long long>(rx.rows_checked()),
                static_cast<unsigned long long>(rx.words_checked()),
                static_cast<unsigned long long>(rx.in_frame_rises()),
                static_cast<unsigned long long>(rx.lof_tags()));
    std::printf("  codewords by corrected count 0..8:");
    for (int k = 0; k < 9; ++k)
        std::printf(" %llu", static_cast<unsigned long long>(histogram[k]));
    std::printf(", uncorrectable %llu\n", static_cast<unsigned long long>(histogram[9]));
    std::printf("  line: wander peak %.0f ppm, with stalls %.0f ppm, buffer fill %d to %d UI, %llu line bit errors, "
                "%llu samples in the guard band after deskew\n",
                line.wander_ppm(), line.peak_ppm(), std::min(line.fill_low(), line.fill_high()), line.fill_high(),
                static_cast<unsigned long long>(line.flips().size()),
                static_cast<unsigned long long>(line.metastable() - guard_hits_at_deskew));
    std::printf("  %.1f us simulated, %llu core clocks, forwarded clock paused for %llu UI during transmit sync\n",
                time / 1e9, static_cast<unsigned long long>(core_count),
                static_cast<unsigned long long>(tx_clock_pauses));
}

}
