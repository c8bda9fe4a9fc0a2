#include "netlist.h"

#include <cstdio>
#include <map>

using namespace tb;

namespace {

// the receiver can align only on frames whose FAS reaches it intact, so the
// FAS of every frame outside the window is inverted on the line. with an OOF
// threshold of 1 the first spoiled frame after the window is out of frame
// from its first word, and the window's frames are exactly those counted.
struct Window {
    bool open_requested = false;
    bool close_requested = false;
    bool opened = false;
    bool closed = false;
    std::uint64_t first_clean = 0;
    std::uint64_t first_spoiled = 0;
    std::map<std::uint64_t, otn::RxFrame> decoded;
};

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
        return set.sm_bip;
    case 14:
        return set.pm_bip;
    case 15:
        return set.frames;
    default:
        return counters.by_count[counter - 4];
    }
}

// analyzer counters over the frames of the window, as the model decodes them
bool window_counters(Harness& h, const Window& window, CounterSet& set)
{
    otn::BipMonitor bip;
    bip.reset();
    for (std::uint64_t number = window.first_clean + 1; number < window.first_spoiled; ++number) {
        auto found = window.decoded.find(number);
        if (found == window.decoded.end()) {
            h.log.error("the model has no decoded frame %llu of the window", static_cast<unsigned long long>(number));
            return false;
        }
        const otn::RxFrame& frame = found->second;
        const SentFrame* sent = h.tx.sent(number);
        for (int row = 1; row <= otn::frame_rows; ++row)
            for (int lane = 0; lane < otn::word_bytes; ++lane) {
                const otn::CodewordReport& report = frame.report[otn::codeword_index(row, lane)];
                for (otn::LaneCounters* counters : {&set.lane[lane], &set.lane[16]}) {
                    if (report.uncorrectable) {
                        ++counters->uncorrectable;
                        continue;
                    }
                    counters->corrected_symbols += report.corrected;
                    counters->ones += report.ones;
                    counters->zeros += report.zeros;
                    ++counters->by_count[report.corrected];
                }
                int injected = sent ? sent->injected[otn::codeword_index(row, lane)] : 0;
                switch (otn::classify(injected, report)) {
                case otn::Outcome::matched:
                    set.accounting[1] += injected;
                    break;
                case otn::Outcome::expected_uncorrectable:
                    set.accounting[2] += injected;
                    break;
                default:
                    set.accounting[3] += injected;
                    ++set.accounting[5];
                    break;
                }
            }
        otn::BipCheck check = bip.push(frame.corrected);
        if (check.valid) {
            set.sm_bip += check.sm_errors;
            set.pm_bip += check.pm_errors;
        }
        ++set.frames;
    }
    return true;
}

// in traffic the snapshot falls on some row boundary, so a clean window
// gives equal codeword counts on every lane and no errors
void check_running(Harness& h, int wrong)
{
    Counters48 values;
    if (!h.snapshot(values, true))
        return;
    h.check_accounting_balance(values, "in traffic");
    std::uint64_t rows = values.lane[0][4];
    if (rows == 0)
        h.log.error("in traffic: no codeword counted");
    for (int lane = 0; lane <= 16; ++lane)
        for (int c = 0; c < (lane == 16 ? 15 : 13); ++c) {
            std::uint64_t want = c != 4 ? 0 : lane == 16 ? 16 * rows + wrong : rows;
            if (values.lane[lane][c] != want)
                h.log.error("in traffic: lane %d %s is %llu, %llu expected in a clean loop", lane, counter_names[c],
                            static_cast<unsigned long long>(values.lane[lane][c]),
                            static_cast<unsigned long long>(want));
        }
}

// counters, captures and frame counts with the receive line held in reset
void check_quiet(Harness& h, const Window& window, int wrong)
{
    h.hold_rx_reset(true);
    h.run_for(30 * fs_per_us);

    CounterSet model;
    if (!window_counters(h, window, model))
        return;
    model.lane[3].by_count[0] += wrong;
    model.accounting[1] += wrong;
    Counters48 values;
    if (!h.snapshot(values, true))
        return;

    for (int lane = 0; lane <= 16; ++lane)
        for (int c = 0; c < (lane == 16 ? 16 : 13); ++c)
            if (values.lane[lane][c] != model_counter(model, lane, c))
                h.log.error("at rest: lane %d %s is %llu, model %llu", lane, counter_names[c],
                            static_cast<unsigned long long>(values.lane[lane][c]),
                            static_cast<unsigned long long>(model_counter(model, lane, c)));
    for (int a : {1, 2, 3, 5})
        if (values.accounting[a] != model.accounting[a])
            h.log.error("at rest: accounting counter %d is %llu, model %llu", a,
                        static_cast<unsigned long long>(values.accounting[a]),
                        static_cast<unsigned long long>(model.accounting[a]));
    h.check_accounting_balance(values, "at rest");
    std::uint64_t injected = h.tx.injected_total() + wrong;
    if (values.accounting[0] != injected || values.accounting[6] != 0)
        h.log.error("at rest: %llu symbols injected and %llu pending, model %llu and 0",
                    static_cast<unsigned long long>(values.accounting[0]),
                    static_cast<unsigned long long>(values.accounting[6]), static_cast<unsigned long long>(injected));

    // captures of the last frame of the window
    std::uint64_t last = window.first_spoiled - 1;
    auto found = window.decoded.find(last);
    if (found == window.decoded.end())
        return;
    const otn::RxFrame& frame = found->second;
    std::vector<std::uint32_t> words;
    h.registers().read_burst(overhead_address, 32, words);
    for (int w = 0; w < 32; ++w) {
        const otn::Frame& bytes = w < 16 ? frame.received : frame.corrected;
        std::uint32_t want = 0;
        for (int b = 0; b < 4; ++b) {
            int index = 4 * (w % 16) + b;
            want = want << 8 | bytes[otn::byte_index(index / 16 + 1, index % 16 + 1)];
        }
        if (w == 21)
            want ^= static_cast<std::uint32_t>(wrong);
        if (words[w] != want)
            h.log.error("at rest: %s word %d is %08x, model %08x (frame %llu)", w < 16 ? "OH_PRE" : "OH_POST",
                        w % 16, words[w], want, static_cast<unsigned long long>(last));
    }
    std::uint32_t mfas = h.registers().read(rx_mfas_address);
    if (mfas != frame.mfas + static_cast<std::uint32_t>(wrong))
        h.log.error("at rest: RX_MFAS %02x, model %02x", mfas, frame.mfas + wrong);
    std::uint32_t frames = h.registers().read(frame_count_address);
    if (frames != model.frames + wrong)
        h.log.error("at rest: FRAME_COUNT %u, model %llu", frames, static_cast<unsigned long long>(model.frames + wrong));
    std::uint32_t losses = h.registers().read(oof_count_address);
    if (losses != 1u + wrong)
        h.log.error("at rest: OOF_COUNT %u, %d expected from the one spoiled FAS in frame", losses, 1 + wrong);
    std::printf("  window: frames %llu to %llu in frame, %llu codewords per lane\n",
                static_cast<unsigned long long>(window.first_clean + 1), static_cast<unsigned long long>(last),
                static_cast<unsigned long long>(model.lane[0].by_count[0]));
}

void netlist_smoke(Harness& h, const Options& options)
{
    // a wrong expectation moves every expected value of the checks below by one
    const int wrong = options.bad_expectation ? 1 : 0;
    Window window;

    // the planner runs at each frame start at the pins and places line
    // errors two frames ahead, which the far end has not sent yet
    h.plan_errors([&h, &window](std::uint64_t frame, std::uint64_t serial) {
        if (window.opened && frame >= 1 && !window.decoded.count(frame - 1)) {
            otn::RxFrame decoded;
            if (decode_sent(h, frame - 1, decoded))
                window.decoded[frame - 1] = decoded;
        }
        std::uint64_t target = frame + 2;
        std::uint64_t start = serial + 2 * frame_bits;
        if (!window.opened && window.open_requested) {
            window.opened = true;
            window.first_clean = target;
        }
        if (window.opened && !window.closed && window.close_requested) {
            window.closed = true;
            window.first_spoiled = target;
        }
        if (!window.opened || window.closed)
            spoil_fas(h, start);
    });

    h.set_skew(true);
    h.power_on();
    h.start_line();
    h.run_for(2 * fs_per_us);
    deskew(h, wrong);

    h.registers().write(oof_threshold_address, 1);
    h.rx.set_threshold(1);
    std::uint32_t threshold = h.registers().read(oof_threshold_address) & 0xf;
    if (threshold != 1u + wrong)
        h.log.error("OOF_THRESHOLD reads %u after a write of 1, %d expected", threshold, 1 + wrong);

    window.open_requested = true;
    h.run_until([&window] { return window.opened; }, static_cast<Time>(2 * frame_fs), "the window to open");
    wait_status(h, status_in_frame, status_in_frame, 6, "in frame");

    h.run_frames(options.frames > 0 ? options.frames : 20);
    std::uint32_t status = h.registers().read(core_status_address) & (status_in_frame | status_oof | status_line_down);
    if (status != (wrong ? 0 : status_in_frame))
        h.log.error("in traffic: CORE_STATUS bits 3:0 are %x, in frame alone expected", status);
    check_running(h, wrong);
    std::uint32_t sent = h.registers().read(tx_frame_count_address);
    std::uint64_t seen = h.tx.frames_checked() + 3 * wrong;
    if (sent < seen || sent > seen + 2)
        h.log.error("TX_FRAME_COUNT %u with %llu frames seen at the pins", sent, static_cast<unsigned long long>(seen));

    h.run_frames(2);
    if (h.line.metastable() != h.guard_hits_at_deskew + wrong)
        h.log.error("%llu samples fell in the guard band after deskew, %d expected",
                    static_cast<unsigned long long>(h.line.metastable() - h.guard_hits_at_deskew), wrong);
    std::uint32_t losses = h.registers().read(oof_count_address);
    if (losses != static_cast<std::uint32_t>(wrong))
        h.log.error("in traffic: OOF_COUNT %u in a clean loop", losses);

    window.close_requested = true;
    h.run_until([&window] { return window.closed; }, static_cast<Time>(2 * frame_fs), "the window to close");
    wait_status(h, status_in_frame | status_oof, status_oof, 5, "out of frame after the window");
    if (wrong)
        wait_status(h, 0x4, 0x4, 0.5, "LOF, which needs 3 ms out of frame");

    check_quiet(h, window, wrong);

    // the RTL build has the probes, and its tap scoreboard must agree
    if (h.core_probes) {
        h.check_counters_quiet("tap scoreboard", true);
        std::uint64_t frames = window.first_spoiled - window.first_clean - 1 + wrong;
        if (h.rx.frames_checked() != frames)
            h.log.error("%llu frames checked at the tap, %llu in the window",
                        static_cast<unsigned long long>(h.rx.frames_checked()), static_cast<unsigned long long>(frames));
    } else {
        std::printf("  no core probes in this build, so the receive scoreboard is off\n");
    }
    h.plan_errors(nullptr);
}

ScenarioRegistration registration("netlist_smoke", netlist_smoke);

}
