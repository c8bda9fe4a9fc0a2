#include "scenarios.h"

#include "verilated.h"

#include <chrono>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <set>

using namespace tb;

namespace tb {

void require(Harness& h, bool condition, const char* what)
{
    if (!condition)
        h.log.error("%s", what);
}

void slow_wander(Harness& h)
{
    // 2 UI at 250 ppm and 0.6 UI at 150 ppm, at most 400 ppm together
    h.line.wander.push_back({2.0, 2.0 * 2.0 * M_PI / 250e-6, 0.0});
    h.line.wander.push_back({0.6, 0.6 * 2.0 * M_PI / 150e-6, 1.3});
}

void bring_up(Harness& h, bool taps)
{
    h.set_skew(taps);
    h.power_on();
    h.start_line();
    h.run_for(2 * fs_per_us);
    h.program_deskew();
    h.wait_in_frame(14);
}

// symbol errors at chosen places in a frame that has not been sent yet
void place_symbol(Harness& h, std::uint64_t frame_serial, int row, int lane, int symbol, otn::u8 value)
{
    std::uint64_t byte = static_cast<std::uint64_t>(row) * otn::row_bytes + static_cast<std::uint64_t>(symbol) * 16 + lane;
    for (int b = 0; b < 8; ++b)
        if ((value >> (7 - b)) & 1)
            h.line.flip(frame_serial + byte * 8 + b);
}

// a frame mask as the register words of mask A or B, zeros included
std::vector<std::uint32_t> mask_words(const otn::Frame& mask)
{
    std::vector<std::uint32_t> words;
    for (int w = 0; w < otn::frame_words; ++w)
        for (int k = 0; k < 4; ++k) {
            std::uint32_t value = 0;
            for (int b = 0; b < 4; ++b)
                value = value << 8 | mask[w * 16 + 4 * k + b];
            words.push_back(value);
        }
    return words;
}

bool fas_symbol(int row, int lane, int symbol)
{
    return row == 0 && symbol == 0 && lane < 6;
}

// a parity-only error pattern with the given syndromes, by solving the
// Vandermonde system of the 16 parity positions
std::array<otn::u8, otn::rs_n> pattern_for(const otn::Syndromes& target)
{
    const int n = otn::rs_parity;
    otn::u8 matrix[n][n + 1];
    for (int i = 0; i < n; ++i) {
        for (int k = 0; k < n; ++k) {
            int power = otn::rs_n - 1 - (otn::rs_k + k);
            matrix[i][k] = otn::gf_exp(i * power);
        }
        matrix[i][n] = target[i];
    }
    for (int column = 0; column < n; ++column) {
        int pivot = column;
        while (matrix[pivot][column] == 0)
            ++pivot;
        for (int k = 0; k <= n; ++k)
            std::swap(matrix[pivot][k], matrix[column][k]);
        otn::u8 inverse = otn::gf_inv(matrix[column][column]);
        for (int k = 0; k <= n; ++k)
            matrix[column][k] = otn::gf_mul(matrix[column][k], inverse);
        for (int i = 0; i < n; ++i)
            if (i != column && matrix[i][column]) {
                otn::u8 factor = matrix[i][column];
                for (int k = 0; k <= n; ++k)
                    matrix[i][k] ^= otn::gf_mul(factor, matrix[column][k]);
            }
    }
    std::array<otn::u8, otn::rs_n> pattern{};
    for (int k = 0; k < n; ++k)
        pattern[otn::rs_k + k] = matrix[k][n];
    return pattern;
}

}

namespace {



// scenarios

void clean_loop(Harness& h, const Options& options)
{
    bring_up(h, true);
    h.run_frames(options.frames > 0 ? options.frames : 20);
    h.check_counters_running("in traffic");
    std::uint32_t sent = h.registers().read(tx_frame_count_address);
    if (sent < h.tx.frames_checked() || sent > h.tx.frames_checked() + 2)
        h.log.error("TX_FRAME_COUNT %u with %llu frames seen at the pins", sent,
                    static_cast<unsigned long long>(h.tx.frames_checked()));
    h.run_frames(2);
    require(h, h.rx.frames_checked() >= 6, "fewer than 6 frames checked at the tap");
    require(h, h.line.metastable() == h.guard_hits_at_deskew, "samples fell in the guard band after deskew");
    require(h, h.rx.lof_tags() == 0, "frame lost in a clean loop");
    h.check_counters_quiet("at the end", true);
}

void drift_stalls(Harness& h, const Options& options)
{
    slow_wander(h);
    h.line.bit_error_rate(3e-5);
    bring_up(h, true);
    double frames = options.frames > 0 ? options.frames : 20;
    std::uniform_int_distribution<int> size(2, 9);
    for (int i = 0; i < static_cast<int>(frames * 2); ++i) {
        h.line.stall(size(h.random), 2000.0);
        h.run_frames(0.5);
    }
    h.check_counters_running("in traffic");
    require(h, h.line.wander_ppm() >= 200.0, "far-end clock wandered less than 200 ppm");
    require(h, h.rx.lof_tags() == 0, "frame lost under drift and stalls");
    require(h, h.rx.frames_checked() >= frames - 2, "too few frames checked");
    h.check_counters_quiet("at the end", true);
}

void codeword_errors(Harness& h, const Options& options)
{
    bring_up(h, true);

    // counts 0 to 8, then 9, 12 and 17 beyond correction
    const int counts[12] = {0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 12, 17};
    std::uint64_t first = h.tx.next_word() / otn::frame_words + 3;
    h.plan_errors([&h, first, counts](std::uint64_t frame, std::uint64_t serial) {
        std::uint64_t target = frame + 2;
        if (target < first)
            return;
        std::uint64_t start = serial + 2 * frame_bits;
        for (int row = 0; row < otn::frame_rows; ++row)
            for (int lane = 0; lane < otn::word_bytes; ++lane) {
                int k = counts[(target * 5 + row * 16 + lane) % 12];
                std::set<int> used;
                std::uniform_int_distribution<int> symbol(0, otn::rs_n - 1);
                std::uniform_int_distribution<int> value(1, 255);
                while (static_cast<int>(used.size()) < k) {
                    int s = symbol(h.random);
                    if (!fas_symbol(row, lane, s))
                        used.insert(s);
                }
                for (int s : used)
                    place_symbol(h, start, row, lane, s, static_cast<otn::u8>(value(h.random)));
            }
    });
    double frames = options.frames > 0 ? options.frames : 16;
    h.run_frames(frames / 2);
    h.check_counters_running("with codeword errors");
    h.run_frames(frames / 2);
    h.plan_errors(nullptr);
    h.run_frames(3);
    h.check_counters_quiet("at the end", true);

    auto histogram = h.rx.count_histogram();
    for (int k = 0; k <= 9; ++k)
        if (histogram[k] == 0)
            h.log.error("no codeword with %d corrected symbols was checked%s", k, k == 9 ? " (9 = uncorrectable)" : "");
}

void dr3_syndrome(Harness& h, const Options&)
{
    const otn::Syndromes target = {199, 92, 136, 174, 251, 69, 159, 249, 35, 161, 181, 80, 62, 199, 57, 86};
    std::array<otn::u8, otn::rs_n> pattern = pattern_for(target);

    // the model must see the case of the review
    otn::Codeword received{};
    for (int s = 0; s < otn::rs_n; ++s)
        received[s] = pattern[s];
    if (otn::rs_syndromes(received) != target)
        h.log.error("the parity pattern does not give the DR-3 syndromes");
    otn::DecodeResult decoded = otn::rs_decode(received);
    h.log.note("DR-3 word: model L %d, locator degree %d, %d roots, %s", decoded.length, decoded.locator_degree,
               decoded.roots, decoded.uncorrectable ? "uncorrectable" : "corrected");
    if (!decoded.uncorrectable || decoded.length != 8 || decoded.locator_degree != 7 || decoded.roots != 7)
        h.log.error("model does not reproduce DR-3 (L 8, degree 7, 7 roots, uncorrectable)");

    bring_up(h, true);
    std::uint64_t first = h.tx.next_word() / otn::frame_words + 3;
    h.plan_errors([&h, first, pattern](std::uint64_t frame, std::uint64_t serial) {
        std::uint64_t target_frame = frame + 2;
        if (target_frame < first || target_frame > first + 2)
            return;
        std::uint64_t start = serial + 2 * frame_bits;
        int row = static_cast<int>(target_frame % 4);
        int lane = static_cast<int>((target_frame * 7 + 3) % 16);
        for (int s = 0; s < otn::rs_n; ++s)
            if (pattern[s])
                place_symbol(h, start, row, lane, s, pattern[s]);
    });
    h.run_frames(7);
    h.plan_errors(nullptr);
    h.check_counters_quiet("at the end", true);
    require(h, h.rx.count_histogram()[9] >= 3, "fewer than 3 DR-3 codewords reached the tap in frame");
}

void cable_pull(Harness& h, const Options&)
{
    slow_wander(h);
    bring_up(h, true);
    h.run_frames(2);
    std::uint32_t oof_before = h.registers().read(oof_count_address);
    std::uniform_real_distribution<double> where(0.1, 0.9);
    for (int pull = 0; pull < 3; ++pull) {
        h.run_frames(where(h.random));
        h.log.note("cable pulled");
        h.pull_cable();
        h.run_for(8 * fs_per_us);
        std::uint32_t status = h.registers().read(line_status_address);
        require(h, status & 1, "LINE_STATUS shows no LOS with the cable pulled");
        require(h, h.line_down(), "rx_line_down is low with the cable pulled");
        h.restore_cable();
        h.log.note("cable restored");
        h.run_until([&h] { return !h.line_down(); }, 150 * fs_per_us, "LOS to clear after the clock returns");
        h.wait_in_frame(12);
        h.run_frames(1.5);
        h.check_counters_running("after a restore");
    }
    std::uint32_t los = h.registers().read(los_count_address);
    std::uint32_t oof = h.registers().read(oof_count_address);
    if (los != 3)
        h.log.error("LOS_COUNT is %u after three pulls", los);
    if (oof != oof_before + 3)
        h.log.error("OOF_COUNT went from %u to %u over three pulls", oof_before, oof);
    require(h, h.core_resets == 0, "the core was reset during the pulls");

    // OOF and line down seen, no LOF, and a write of ones clears them
    std::uint32_t alarms = h.registers().read(0x01002);
    if ((alarms & 0x7) != 0x5)
        h.log.error("ALARM_LATCH %08x after the pulls, expected OOF and line down seen", alarms);
    h.registers().write(0x01002, 0x7);
    alarms = h.registers().read(0x01002);
    if (alarms & 0x7)
        h.log.error("ALARM_LATCH %08x after a write of 7", alarms);
    h.check_counters_quiet("at the end", true);
}

void drain(Harness& h, const Options&)
{
    bring_up(h, true);

    // random errors run through the pull, so stale reports would meet reused accounting entries
    std::uint32_t rate = static_cast<std::uint32_t>(2.0 / 255.0 / 255.0 * 4294967296.0);
    otn::InjectConfig config;
    config.random_enable = true;
    config.random_threshold = rate;
    config.random_seed = 0x2468ace;
    h.registers().write(inj_rate_address, rate);
    h.registers().write(inj_seed_address, config.random_seed);
    h.write_tx(inj_ctrl_address, 0x100, "INJ_CTRL random", [config](otn::TxGenerator& g) { g.injector.arm(config); });
    h.run_frames(2);
    h.registers().write(trace_ctrl_address, 0x3);
    h.run_frames(0.6);
    std::uint32_t armed = h.registers().read(trace_status_address);
    if ((armed & 0x7) != 0x1)
        h.log.error("TRACE_STATUS %08x after the arm, writing expected", armed);

    h.pull_cable();
    h.run_until([&h] { return h.line_down(); }, 10 * fs_per_us, "LOS after the pull");
    std::uint64_t taps_before = h.rx.word_total();
    std::uint64_t clocks_before = h.core_clocks();
    h.run_for(60 * fs_per_us);

    // every unit keeps moving at 15 words in 16 clocks
    double pace = static_cast<double>(h.rx.word_total() - taps_before) /
                  static_cast<double>(h.core_clocks() - clocks_before);
    h.log.note("tap pace during LOS %.4f words a clock", pace);
    if (std::fabs(pace - 15.0 / 16.0) > 0.01)
        h.log.error("tap words came at %.4f a clock during LOS, not 15 in 16", pace);
    require(h, h.rx.fill_words_checked() > 1000, "fewer than 1000 fill words checked during LOS");

    // the ring runs 3,060 words past the trigger word, which is 765 words behind the aligner
    h.run_until([&h] { return (h.registers().read(trace_status_address) & 0x4) != 0; }, 100 * fs_per_us,
                "the trace to stop");

    std::uint32_t status = h.registers().read(trace_status_address);
    std::uint32_t trigger = h.registers().read(trace_trigger_address) & 0x1fff;
    h.log.note("TRACE_STATUS %08x, TRACE_TRIGGER %u", status, trigger);
    if (!(status & 0x4) || !(status & 0x10))
        h.log.error("trace is not stopped on a loss-of-frame trigger (TRACE_STATUS %08x)", status);
    else {
        // the entries before the trigger hold the last words received in frame
        const auto& recent = h.rx.recent_words;
        std::uint64_t tag = h.rx.last_tag_index();
        int compared = 0;
        int differ = 0;
        // one burst for the 48 entries, which lie in consecutive addresses
        std::uint32_t first_entry = (trigger + 6144 - 48) % 6144;
        std::vector<std::uint32_t> words;
        if (first_entry + 48 <= 6144)
            h.registers().read_burst(0x80000 + 8 * first_entry, 8 * 48, words);
        std::uint64_t total = h.rx.word_total();
        for (int back = 1; back <= 48 && words.size() == 8 * 48 && tag >= static_cast<std::uint64_t>(back); ++back) {
            std::uint32_t entry = (trigger + 6144 - back) % 6144;
            otn::Word got{};
            for (int k = 0; k < 4; ++k)
                for (int b = 0; b < 4; ++b)
                    got[4 * k + b] = static_cast<otn::u8>(words[8 * (48 - back) + k] >> (24 - 8 * b));
            std::uint64_t index = tag - back;
            if (index + recent.size() < total)
                break;
            const auto& want = recent[recent.size() - (total - index)];
            std::uint32_t flags = words[8 * (48 - back) + 4];
            if ((got != want.first || flags != want.second) && ++differ <= 4)
                h.log.error("trace entry %u (%d before the trigger) is %s flags %04x, tap word %s flags %04x", entry,
                            back, otn::word_to_hex(got).c_str(), flags, otn::word_to_hex(want.first).c_str(),
                            want.second);
            ++compared;
        }
        if (compared != 48)
            h.log.error("%d of 48 trace entries compared (tag word %llu, %llu tap words, %zu read)", compared,
                        static_cast<unsigned long long>(tag), static_cast<unsigned long long>(h.rx.word_total()),
                        words.size());
    }

    h.restore_cable();
    h.run_until([&h] { return !h.line_down(); }, 150 * fs_per_us, "LOS to clear");
    h.wait_in_frame(12);
    h.run_frames(2);
    h.check_counters_running("after the restore");
    otn::InjectConfig off;
    h.write_tx(inj_ctrl_address, 0, "INJ_CTRL off", [off](otn::TxGenerator& g) { g.injector.arm(off); });
    h.run_frames(6);
    h.check_counters_quiet("after the restore", true);
    require(h, h.last_counters.accounting[4] > 0, "no accounting entry was left unread by the pull");
}

void rx_line_reset(Harness& h, const Options&)
{
    slow_wander(h);
    bring_up(h, true);
    h.run_frames(1.37);
    h.hold_rx_reset(true);
    h.run_for(3 * fs_per_us);
    require(h, h.line_down(), "rx_line_down is low while the host holds the line reset");

    // read in the first core clock after rx_line_down falls
    h.hold_rx_reset(false);
    bool seen_down = h.line_down();
    require(h, seen_down, "rx_line_down fell before the access could be armed");
    h.router.when([&h, &seen_down] {
        bool fall = seen_down && !h.line_down();
        seen_down = h.line_down();
        return fall;
    }, false, core_status_address, 0);
    std::uint32_t status = h.router.read(core_status_address);
    if (status & 0x8)
        h.log.error("CORE_STATUS %08x read in the first clock after line down still shows line down", status);
    h.wait_in_frame(12);
    h.run_frames(3);
    h.check_counters_quiet("at the end", true);
    require(h, h.rx.lof_tags() >= 1, "no loss of frame seen for the line reset");
}

void tx_line_reset(Harness& h, const Options&)
{
    bring_up(h, true);
    h.run_frames(1.61);
    h.hold_tx_reset(true);
    h.run_for(3 * fs_per_us);
    require(h, h.tx_line_in_reset(), "the transmit line is not in reset while the host holds it");
    require(h, h.registers().read(line_status_address) & 0x8,
            "LINE_STATUS bit 3 is clear while the host holds the transmit line");

    // read in the first core clock after the transmit line reset ends on the core side
    h.hold_tx_reset(false);
    bool seen_reset = h.tx_line_in_reset();
    require(h, seen_reset, "the transmit line left reset before the access could be armed");
    h.router.when([&h, &seen_reset] {
        bool end = seen_reset && !h.tx_line_in_reset();
        seen_reset = h.tx_line_in_reset();
        return end;
    }, false, tx_ctrl_address, 0);
    std::uint32_t control = h.router.read(tx_ctrl_address);
    if (control != 0x3)
        h.log.error("TX_CTRL reads %08x in the first clock after the transmit line reset", control);
    h.run_until([&h] { return h.tx.restarts() == 1; }, 20 * fs_per_us, "the transmit stream to restart");
    h.log.note("%llu words lost in the transmit FIFO", static_cast<unsigned long long>(h.tx.lost_words()));
    if (h.tx.lost_words() > 600)
        h.log.error("%llu words lost, more than the FIFO and gearbox hold",
                    static_cast<unsigned long long>(h.tx.lost_words()));
    h.run_until([&h] { return h.rx.lof_tags() >= 1; }, static_cast<Time>(8 * frame_fs), "the far end to lose frame");
    h.wait_in_frame(12);
    h.run_frames(3);
    h.check_counters_quiet("at the end", true);
}

// deskew from the training results, as the host does it
void lane_training(Harness& h, const Options&)
{
    h.set_skew(true);
    h.power_on();
    h.start_line();
    h.run_for(2 * fs_per_us);

    auto program = [&h](const std::array<int, lanes>& delay) {
        h.hold_rx_reset(true);
        for (int lane = 0; lane < lanes; ++lane)
            h.registers().write(0x020 + lane, static_cast<std::uint32_t>(delay[lane] | h.planned_tap[lane] << 8));
        h.hold_rx_reset(false);
        h.run_until([&h] { return !h.line_down(); }, 200 * fs_per_us, "the receive line to come up");
        h.run_for(10 * fs_per_us);
    };
    auto results = [&h](std::array<int, lanes>& offset, bool settled) {
        for (int lane = 0; lane < lanes; ++lane) {
            std::uint32_t value = h.registers().read(0x030 + lane);
            offset[lane] = static_cast<int>((value >> 24) & 0xf);
            if (offset[lane] >= 8)
                offset[lane] -= 16;
            if (!(value & 0x80000000u) || !(value & 0x200000u))
                h.log.error("TRAIN_RESULT %d is %08x, not locked with its offset found", lane, value);
            else if (settled && (value & 0xffff))
                h.log.error("TRAIN_RESULT %d counts %u errors after deskew", lane, value & 0xffff);
        }
    };

    // lane 0 is delayed by 4 UI, so lanes up to 7 UI behind it show in the signed offset
    h.tx.restart();
    h.line_ctrl |= 0xc;
    std::array<int, lanes> delay{};
    delay[0] = 4;
    program(delay);
    std::array<int, lanes> offset{};
    results(offset, false);

    int high = 0;
    for (int lane = 0; lane < lanes; ++lane) {
        int behind = lane == 0 ? 0 : offset[lane] + 4;
        int known = h.line.ui_delay(lane) - h.line.ui_delay(0);
        if (behind != known)
            h.log.error("lane %d trains %d UI behind lane 0, the line has it %d UI behind", lane, behind, known);
        high = std::max(high, behind);
        delay[lane] = behind;
    }
    for (int lane = 0; lane < lanes; ++lane) {
        delay[lane] = high - delay[lane];
        if (delay[lane] != h.planned_delay[lane])
            h.log.error("training gives lane %d a delay of %d UI, the line needs %d", lane, delay[lane],
                        h.planned_delay[lane]);
    }
    program(delay);
    results(offset, true);
    for (int lane = 0; lane < lanes; ++lane)
        if (offset[lane] != 0)
            h.log.error("lane %d is %d UI off lane 0 after deskew", lane, offset[lane]);

    // back to frames
    h.line_ctrl &= ~0xcu;
    h.registers().write(0x010, h.line_ctrl);
    h.run_until([&h] { return h.tx.restarts() == 1; }, 100 * fs_per_us, "frames on the transmit line again");
    h.wait_in_frame(14);
    h.run_frames(3);
    h.check_counters_quiet("at the end", true);
}

// RESET_CTRL bit 0 resets the core alone in traffic
void core_reset(Harness& h, const Options&)
{
    bring_up(h, true);
    h.registers().write(oof_threshold_address, 9);
    h.run_frames(1.45);

    // the transmit chain starts again at MFAS 0, behind the words still in the FIFO
    h.tx.restart(true);
    h.registers().write(0x004, 0x1);
    h.router.at_reset_release(false, oof_threshold_address, 0);
    std::uint32_t threshold = h.router.read(oof_threshold_address);
    if (h.core_resets != 1)
        h.log.error("%d core resets seen, 1 expected", h.core_resets);
    if (h.issue_clock != h.release_clock)
        h.log.error("request went out %lld clocks after the core reset ended",
                    static_cast<long long>(h.issue_clock - h.release_clock));
    if (threshold != 5)
        h.log.error("OOF_THRESHOLD reads %u in the first clock after the core reset, reset value 5", threshold);
    std::uint32_t control = h.registers().read(tx_ctrl_address);
    if (control != 0x3)
        h.log.error("TX_CTRL reads %08x after the core reset", control);

    h.run_until([&h] { return h.tx.restarts() == 1; }, 40 * fs_per_us, "the transmit stream to restart at MFAS 0");
    h.wait_in_frame(14);
    h.run_frames(3);
    h.check_counters_quiet("at the end", true);
}

void first_clock_access(Harness& h, const Options&)
{
    h.set_skew(true);
    h.router.at_reset_release(false, oof_threshold_address, 0);
    h.power_on();
    std::uint32_t value = h.router.read(oof_threshold_address);
    if (h.issue_clock != h.release_clock)
        h.log.error("request went out %lld clocks after the reset ended",
                    static_cast<long long>(h.issue_clock - h.release_clock));
    if (value != 5)
        h.log.error("OOF_THRESHOLD reads %u in the first clock after reset, reset value 5", value);
    require(h, h.registers().read(tx_ctrl_address) == 0x3, "TX_CTRL is not 3 after reset");
    h.registers().write(oof_threshold_address, 7);
    require(h, h.registers().read(oof_threshold_address) == 7, "OOF_THRESHOLD does not read back 7");
    h.registers().write(oof_threshold_address, 0);
    require(h, h.registers().read(oof_threshold_address) == 7, "a write of 0 to OOF_THRESHOLD was not ignored");
    h.registers().write(oof_threshold_address, 5);
    h.start_line();
    h.program_deskew();
    h.wait_in_frame(14);
    h.run_frames(2);
}

void host_reset_los(Harness& h, const Options&)
{
    bring_up(h, true);
    h.run_frames(1.2);
    std::uint32_t los_before = h.registers().read(los_count_address);
    h.hold_rx_reset(true);
    h.run_until([&h] { return h.line_down(); }, 10 * fs_per_us, "line down after the host hold");
    std::uint64_t taps = h.rx.word_total();
    std::uint64_t clocks = h.core_clocks();

    // the far-end clock also goes, which must not count as LOS while the host holds the reset
    h.pull_cable();
    h.run_for(25 * fs_per_us);
    std::uint32_t status = h.registers().read(line_status_address);
    require(h, status & 2, "LINE_STATUS shows the receive line out of reset while the host holds it");
    require(h, !(status & 1), "LOS declared while the host holds the receive line reset");
    double pace = static_cast<double>(h.rx.word_total() - taps) / static_cast<double>(h.core_clocks() - clocks);
    if (std::fabs(pace - 15.0 / 16.0) > 0.01)
        h.log.error("tap words came at %.4f a clock with the line held, not 15 in 16", pace);
    require(h, !h.rx.in_frame(), "still in frame with the receive line held in reset");
    h.restore_cable();
    h.run_for(5 * fs_per_us);
    h.hold_rx_reset(false);
    h.wait_in_frame(12);
    h.run_frames(2);
    std::uint32_t los_after = h.registers().read(los_count_address);
    if (los_after != los_before)
        h.log.error("LOS_COUNT went from %u to %u while the host held the line", los_before, los_after);
    h.check_counters_quiet("at the end", true);
}

void injection(Harness& h, const Options& options)
{
    bring_up(h, true);

    // mask A: a burst over eleven codewords of row 2, and FAS left alone
    otn::Frame mask{};
    for (int w = 40; w < 52; ++w)
        for (int j = 2; j < 13; ++j)
            mask[(2 * otn::row_words + w) * 16 + j] = static_cast<otn::u8>(0x11 * ((w + j) % 15 + 1));
    h.registers().write_burst(0x10000, mask_words(mask));

    // four random symbols a codeword, with mask A every third frame
    std::uint32_t rate = static_cast<std::uint32_t>(4.0 / 255.0 / 255.0 * 4294967296.0);
    otn::InjectConfig config;
    config.mode = otn::InjectMode::every_nth;
    config.period = 3;
    config.random_enable = true;
    config.random_threshold = rate;
    config.random_seed = 0x5eed1234;
    h.registers().write(0x05001, 3);
    h.registers().write(inj_rate_address, rate);
    h.registers().write(inj_seed_address, config.random_seed);
    h.write_tx(inj_ctrl_address, 0x102, "INJ_CTRL every third frame with random errors",
               [config, mask](otn::TxGenerator& g) {
                   g.injector.mask_a = mask;
                   g.injector.arm(config);
               });
    double frames = options.frames > 0 ? options.frames : 9;
    h.run_frames(frames / 2);
    h.check_counters_running("with injection");
    h.run_frames(frames / 2);
    h.check_counters_running("with injection");

    otn::InjectConfig off;
    h.write_tx(inj_ctrl_address, 0, "INJ_CTRL off", [off](otn::TxGenerator& g) { g.injector.arm(off); });
    h.run_frames(6);
    require(h, h.rx.lof_tags() == 0, "random injection at 4 a codeword cost frame alignment");
    h.check_counters_quiet("after injection", true);
    require(h, h.tx.injected_total() > 1000, "fewer than 1000 symbols injected");

    // injector status, every frame since the change off has gone out clean
    std::uint32_t symbols = h.registers().read(0x05007);
    std::uint32_t masked = h.registers().read(0x05006);
    std::uint32_t status = h.registers().read(0x05005);
    if (symbols != h.tx.injected_total())
        h.log.error("INJ_SYMBOLS %u, model %llu", symbols, static_cast<unsigned long long>(h.tx.injected_total()));
    if (masked != h.tx.masked_total())
        h.log.error("INJ_MASKED %u, model %llu", masked, static_cast<unsigned long long>(h.tx.masked_total()));
    if (status & 0x3)
        h.log.error("INJ_STATUS %08x with injection off", status);
}

void oof_threshold(Harness& h, const Options&)
{
    bring_up(h, true);

    // mask B corrupts the FAS only
    otn::Frame mask{};
    for (int b = 0; b < 6; ++b)
        mask[b] = 0x5a;
    h.registers().write_burst(0x11000, mask_words(mask));

    auto burst = [&](int frames) {
        otn::InjectConfig config;
        config.mode = otn::InjectMode::for_m;
        config.use_mask_b = true;
        config.frames = frames;
        h.registers().write(inj_frames_address, frames);
        h.write_tx(inj_ctrl_address, 0x13, "INJ_CTRL FAS burst", [config, mask](otn::TxGenerator& g) {
            g.injector.mask_b = mask;
            g.injector.arm(config);
        });
        h.run_frames(frames + 2);
    };

    burst(4);
    require(h, h.rx.lof_tags() == 0, "four missed FAS lost the frame with the threshold at 5");
    h.run_frames(3);
    burst(5);
    h.run_frames(2);
    require(h, h.rx.lof_tags() == 1, "five missed FAS did not lose the frame");
    h.wait_in_frame(10);

    h.registers().write(oof_threshold_address, 2);
    h.rx.set_threshold(2);
    h.run_frames(2);
    burst(2);
    h.run_frames(2);
    require(h, h.rx.lof_tags() == 2, "two missed FAS did not lose the frame with the threshold at 2");
    h.wait_in_frame(10);
    h.run_frames(2);
    h.check_counters_quiet("at the end", false);
}

void bip_mask(Harness& h, const Options&)
{
    bring_up(h, true);
    // one bit on SM and three on PM, so the two counts cannot stand in for each other
    h.write_tx(tx_bip_mask_address, 0x7001, "TX_BIP_MASK", [](otn::TxGenerator& g) {
        g.config.sm_bip_mask = 0x01;
        g.config.pm_bip_mask = 0x70;
    });
    h.run_frames(4);
    h.write_tx(tx_bip_mask_address, 0, "TX_BIP_MASK off", [](otn::TxGenerator& g) {
        g.config.sm_bip_mask = 0;
        g.config.pm_bip_mask = 0;
    });
    h.run_frames(3);
    h.check_counters_quiet("at the end", true);
    require(h, h.rx.current().sm_bip >= 2 && h.rx.current().pm_bip >= 6,
            "too few BIP-8 errors expected for the check to see");
}

void overhead_template(Harness& h, const Options&)
{
    bring_up(h, true);

    // every template frame differs, so a wrong MFAS index shows
    std::vector<std::array<otn::u8, otn::overhead_bytes>> overhead(256);
    for (int m = 0; m < 256; ++m)
        for (int b = 0; b < otn::overhead_bytes; ++b)
            overhead[m][b] = static_cast<otn::u8>((m * 37 + b * 11 + 5) ^ (b << 3));
    std::vector<std::uint32_t> words;
    for (int m = 0; m < 256; ++m)
        for (int w = 0; w < 16; ++w) {
            std::uint32_t value = 0;
            for (int b = 0; b < 4; ++b)
                value = value << 8 | overhead[m][4 * w + b];
            words.push_back(value);
        }
    h.registers().write_burst(0x04000, words);
    for (int m : {0, 77, 255})
        for (int w : {0, 9, 15}) {
            std::uint32_t value = h.registers().read(0x04000 + 16 * m + w);
            std::uint32_t expected = 0;
            for (int b = 0; b < 4; ++b)
                expected = expected << 8 | overhead[m][4 * w + b];
            if (value != expected)
                h.log.error("OH_TEMPLATE frame %d word %d reads %08x, written %08x", m, w, value, expected);
        }
    h.write_tx(tx_ctrl_address, 0x7, "TX_CTRL template", [overhead](otn::TxGenerator& g) {
        g.overhead_template = overhead;
        g.config.use_template = true;
    });
    h.run_frames(6);
    h.check_counters_quiet("at the end", true);
    require(h, h.rx.overhead_valid, "no complete frame for the overhead check");
}

// the host protocol end to end, through the RGMII pins
void ethernet_registers(Harness& h, const Options&)
{
    if (h.router_build())
        h.log.error("ethernet_registers needs the build without TB_ROUTER_PORT");

    // without a line the core declares LOF 3 ms after reset, which a slow bridge can outlast
    h.rx.expected_lof_changes = -1;
    h.power_on();
    std::uint32_t id = h.registers().read(0x000);
    if (id != 0x4F545534)
        h.log.error("ID reads %08x through the bridge", id);
    h.registers().write(0x002, 0x5ca1ab1e);
    std::uint32_t scratch = h.registers().read(0x002);
    if (scratch != 0x5ca1ab1e)
        h.log.error("SCRATCH reads %08x after a write of 5ca1ab1e", scratch);
    std::uint32_t status = h.registers().read(0x042);
    if (!(status & 0x10000) || (status & 0xffff) != h.ethernet.epoch)
        h.log.error("BRIDGE_STATUS %08x, session open with epoch %u expected", status, h.ethernet.epoch);

    // bursts both ways through a RAM behind the core
    std::vector<std::uint32_t> words;
    for (int i = 0; i < 300; ++i)
        words.push_back(0x01010101u * static_cast<std::uint32_t>(i) ^ 0xa5000000u);
    h.registers().write_burst(0x04000 + 16 * 7, words);
    std::vector<std::uint32_t> back;
    h.registers().read_burst(0x04000 + 16 * 7, 300, back);
    for (int i = 0; i < 300; ++i)
        if (back[i] != words[i]) {
            h.log.error("OH_TEMPLATE word %d reads %08x through a burst, written %08x", i, back[i], words[i]);
            break;
        }
    std::uint32_t drops = h.registers().read(0x044);
    if (drops)
        h.log.error("BRIDGE_DROPS %u with only well-formed requests", drops);
    h.log.note("%llu requests, %d resends, %d replays", static_cast<unsigned long long>(h.ethernet.requests),
               h.ethernet.resends, h.ethernet.replays);
    if (h.ethernet.resends || h.ethernet.replays)
        h.log.error("requests needed %d resends and got %d replays on a clean link", h.ethernet.resends,
                    h.ethernet.replays);
}

// a reset of the bridge alone in traffic, asked for through the bridge itself
void bridge_reset(Harness& h, const Options&)
{
    bring_up(h, true);
    h.run_frames(1.5);
    std::uint32_t before = h.registers().read(0x042);
    std::uint16_t epoch = h.ethernet.epoch;
    h.registers().write(0x004, 0x2);

    // the reset starts 65,536 core clocks after the write
    h.run_for(1300 * fs_per_us);
    h.ethernet.expect_closed = true;
    h.registers().read(0x000);
    h.ethernet.expect_closed = false;
    if (h.ethernet.closed != 1)
        h.log.error("%d requests refused with CLOSED after the bridge reset, 1 expected", h.ethernet.closed);
    std::uint32_t id = h.registers().read(0x000);
    std::uint32_t after = h.registers().read(0x042);
    h.log.note("BRIDGE_STATUS %08x before the reset, %08x after, session epochs %u and %u", before, after, epoch,
               h.ethernet.epoch);
    if (id != 0x4F545534)
        h.log.error("ID reads %08x in the new session", id);
    if (!(after & 0x10000) || (after & 0xffff) != h.ethernet.epoch)
        h.log.error("BRIDGE_STATUS %08x does not show the new session of epoch %u", after, h.ethernet.epoch);

    // the line and the core never noticed
    h.run_frames(2);
    require(h, h.rx.lof_tags() == 0, "frame lost over a bridge reset");
    require(h, h.core_resets == 0, "the core was reset with the bridge");
    h.check_counters_running("after the bridge reset");
    h.check_counters_quiet("at the end", true);
}

void soak(Harness& h, const Options& options)
{
    slow_wander(h);
    h.line.bit_error_rate(1e-5);
    bring_up(h, true);
    std::uint32_t rate = static_cast<std::uint32_t>(4.0 / 255.0 / 255.0 * 4294967296.0);
    otn::InjectConfig config;
    config.random_enable = true;
    config.random_threshold = rate;
    config.random_seed = 77;
    h.registers().write(inj_rate_address, rate);
    h.registers().write(inj_seed_address, config.random_seed);
    h.write_tx(inj_ctrl_address, 0x100, "INJ_CTRL random",
               [config](otn::TxGenerator& g) { g.injector.arm(config); });
    double frames = options.frames > 0 ? options.frames : 1100;
    std::uniform_int_distribution<int> size(2, 9);
    auto started = std::chrono::steady_clock::now();
    for (int block = 0; block * 50 < frames; ++block) {
        for (int i = 0; i < 25; ++i) {
            h.line.stall(size(h.random), 2000.0);
            h.run_frames(2);
        }
        h.check_counters_running("in the soak");
        double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count();
        h.log.note("%llu frames checked at the tap, %.0f s", static_cast<unsigned long long>(h.rx.frames_checked()),
                   seconds);
    }
    otn::InjectConfig off;
    h.write_tx(inj_ctrl_address, 0, "INJ_CTRL off", [off](otn::TxGenerator& g) { g.injector.arm(off); });
    h.run_frames(6);
    require(h, h.rx.lof_tags() == 0, "frame lost in the soak");
    require(h, h.rx.frames_checked() >= 1000, "fewer than 1000 frames checked");
    h.check_counters_quiet("at the end", true);
}

void lof_alarm(Harness& h, const Options&)
{
    h.rx.expected_lof_changes = 2;
    bring_up(h, true);
    h.run_frames(1);
    h.pull_cable();
    h.run_for(2900 * fs_per_us);
    require(h, !(h.registers().read(core_status_address) & 0x4), "LOF before 3 ms of OOF");
    h.run_for(200 * fs_per_us);
    require(h, h.registers().read(core_status_address) & 0x4, "no LOF after 3.1 ms of OOF");
    h.restore_cable();
    h.wait_in_frame(14);
    h.run_for(2800 * fs_per_us);
    require(h, h.registers().read(core_status_address) & 0x4, "LOF cleared before 3 ms in frame");
    h.run_for(400 * fs_per_us);
    require(h, !(h.registers().read(core_status_address) & 0x4), "LOF still set after 3.2 ms in frame");
    h.check_counters_quiet("at the end", true);
}

const Scenario scenarios[] = {
    {"clean_loop", clean_loop},
    {"drift_stalls", drift_stalls},
    {"codeword_errors", codeword_errors},
    {"dr3_syndrome", dr3_syndrome},
    {"dr1_cable_pull", cable_pull},
    {"dr4_drain", drain},
    {"dr5_rx_line_reset", rx_line_reset},
    {"dr5_tx_line_reset", tx_line_reset},
    {"first_clock_access", first_clock_access},
    {"core_reset", core_reset},
    {"lane_training", lane_training},
    {"host_reset_los", host_reset_los},
    {"injection_accounting", injection},
    {"oof_threshold", oof_threshold},
    {"bip_mask", bip_mask},
    {"overhead_template", overhead_template},
    {"soak", soak},
    {"lof_alarm", lof_alarm},
    {"ethernet_registers", ethernet_registers},
    {"bridge_reset", bridge_reset},
};

}

int main(int argc, char** argv)
{
    Options options;
    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        if (arg == "--seed" && i + 1 < argc)
            options.seed = std::strtoull(argv[++i], nullptr, 0);
        else if (arg == "--frames" && i + 1 < argc)
            options.frames = std::atof(argv[++i]);
        else if (arg == "--bad-expectation")
            options.bad_expectation = true;
        else if (arg == "--socket" && i + 1 < argc)
            options.socket = argv[++i];
        else if (arg == "--skew")
            options.skew = true;
        else if (arg[0] != '+')
            options.scenario = arg;
    }

    const Scenario* chosen = nullptr;
    for (const Scenario& s : scenarios)
        if (options.scenario == s.name)
            chosen = &s;
    for (const Scenario& s : registered_scenarios())
        if (options.scenario == s.name)
            chosen = &s;
    if (!chosen) {
        std::printf("unknown scenario '%s', choose one of:", options.scenario.c_str());
        for (const Scenario& s : scenarios)
            std::printf(" %s", s.name);
        for (const Scenario& s : registered_scenarios())
            std::printf(" %s", s.name);
        std::printf("\nFAIL %s\n", options.scenario.c_str());
        return 2;
    }

    auto started = std::chrono::steady_clock::now();
    Harness::command_line(argc, argv);
    Harness harness(options.seed);
    harness.rx.bad_expectation = options.bad_expectation;
    harness.tx.bad_expectation = harness.rx.wrong("transmit words");
    chosen->run(harness, options);
    harness.summary();
    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count();
    bool pass = harness.log.errors() == 0;
    std::printf("  %d errors, %.1f s\n", harness.log.errors(), seconds);
    std::printf("%s %s\n", pass ? "PASS" : "FAIL", chosen->name);
    return pass ? 0 : 1;
}

namespace tb {

std::vector<Scenario>& registered_scenarios()
{
    static std::vector<Scenario> list;
    return list;
}

ScenarioRegistration::ScenarioRegistration(const char* name, void (*run)(Harness&, const Options&))
{
    registered_scenarios().push_back({name, run});
}

}
