#include "measure.h"

#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <map>
#include <set>

namespace tb {

namespace {

// order of the events of one clock: the value a read or the generator takes
// in a clock comes first, then the frequency step, the new defect words,
// the writes taken, the other events, and last the value after them all,
// which a read of a live register may return instead
constexpr int rank_before = 0;
constexpr int rank_frequency = 1;
constexpr int rank_defects = 2;
constexpr int rank_write = 3;
constexpr int rank_event = 4;
constexpr int rank_after = 9;

const otn::Frame& scramble_mask_frame()
{
    static const otn::Frame mask = [] {
        otn::Frame zero{};
        otn::scramble_frame(zero);
        return zero;
    }();
    return mask;
}

constexpr int dm_offset = otn::byte_index(otn::dm_row, otn::dm_column);
constexpr double clock_fs = 1e15 / 60e6;

bool measure_range(std::uint32_t address)
{
    return address >= 0x01800 && address < 0x01900;
}

bool log_range(std::uint32_t address)
{
    return address >= otn::event_log_address && address < otn::event_log_address + 4 * otn::event_log_entries;
}

// pending source of an entry: trails 0 to 7, levels 8 to 15, start 16, end 17
int entry_source(int type, int source)
{
    if (type == otn::event_defect)
        return source & 7;
    if (type == otn::event_aps)
        return 8 + (source & 7);
    return type == otn::event_disruption_start ? 16 : 17;
}

std::uint8_t override_of(std::uint32_t mode)
{
    std::uint8_t bits = 0;
    for (int t = otn::dm_first_trail; t < otn::trail_count; ++t) {
        std::uint32_t value = (mode >> (2 * t)) & 3;
        if (value == otn::dm_mode_originator || value == otn::dm_mode_responder)
            bits |= static_cast<std::uint8_t>(1u << (t - 1));
    }
    return bits;
}

otn::u8 dm_mask(std::uint8_t trails)
{
    otn::u8 mask = 0;
    for (int t = otn::dm_first_trail; t < otn::trail_count; ++t)
        if ((trails >> (t - 1)) & 1)
            mask = static_cast<otn::u8>(mask | 1u << otn::dm_bit(t));
    return mask;
}

// the PM&TCM byte changed to value in a generated frame, with the parity of
// its codeword and the scrambled frame
void set_dm_byte(otn::TxFrame& frame, otn::u8 value)
{
    otn::u8 delta = static_cast<otn::u8>(frame.plain[dm_offset] ^ value);
    if (!delta)
        return;
    std::array<otn::u8, otn::rs_k> info{};
    int column = dm_offset % otn::row_bytes;
    int row = dm_offset / otn::row_bytes;
    info[static_cast<std::size_t>(column / otn::word_bytes)] = delta;
    otn::Codeword word = otn::rs_encode(info.data());
    for (int k = 0; k < otn::rs_n; ++k) {
        otn::u8 change = word[static_cast<std::size_t>(k)];
        if (!change)
            continue;
        std::size_t at = static_cast<std::size_t>(row * otn::row_bytes + k * otn::word_bytes + column % otn::word_bytes);
        if (k < otn::rs_k)
            frame.plain[at] ^= change;
        frame.encoded[at] ^= change;
        frame.injected[at] ^= change;
        frame.scrambled[at] ^= change;
    }
}

}

void MeasureTiming::from_environment(Log& log)
{
    const char* text = std::getenv("TB_MEASURE_TIMING");
    if (!text || !*text)
        return;
    std::map<std::string, int*> fields = {{"write_lag", &write_lag},       {"read_lag", &read_lag},
                                          {"time_read_lag", &time_read_lag}, {"decision_lag", &decision_lag},
                                          {"step_lag", &step_lag}, {"defect_lag", &defect_lag},     {"source_lag", &source_lag},
                                          {"payload_lock_lag", &payload_lock_lag},
                                          {"payload_error_lag", &payload_error_lag}};
    std::string all(text);
    std::size_t at = 0;
    while (at < all.size()) {
        std::size_t end = all.find(',', at);
        std::string pair = all.substr(at, end == std::string::npos ? std::string::npos : end - at);
        std::size_t equals = pair.find('=');
        auto field = fields.find(pair.substr(0, equals));
        if (equals == std::string::npos || field == fields.end())
            log.error("TB_MEASURE_TIMING: no lag '%s'", pair.c_str());
        else
            *field->second = std::atoi(pair.c_str() + equals + 1);
        if (end == std::string::npos)
            break;
        at = end + 1;
    }
    log.note("measurement lags from TB_MEASURE_TIMING: %s", text);
}

MeasureFollow::MeasureFollow(Harness& harness, PmFollow* pm, const MeasureTiming& given)
    : timing(given), h(harness), pm(pm)
{
    timing.from_environment(h.log);
    chained = h.on_core_sample;
    h.on_core_sample = [this](const CoreSample& sample) {
        if (chained)
            chained(sample);
        clock(sample);
    };
    h.tx.adjust_frame = [this](otn::TxFrame& frame, const otn::Word* pins) { adjust(frame, pins); };
    if (pm)
        pm->on_defects = [this](std::uint64_t cause, bool frame_step,
                                const std::array<std::uint32_t, otn::trail_count>& words) {
            defects_changed(cause, frame_step, words);
        };
    template_byte = [](otn::u8) { return otn::u8{0}; };
    restart();

    // a follower made in traffic counts TIME from the core reset that the harness saw end
    resetting = h.core_in_reset();
    if (!resetting)
        time = timing.first_time + (h.core_clocks() - h.release_clock);
}

MeasureFollow::~MeasureFollow()
{
    h.on_core_sample = chained;
    h.tx.adjust_frame = nullptr;
    if (pm)
        pm->on_defects = nullptr;
}

void MeasureFollow::restart()
{
    model.reset();
    events = {};
    reads.clear();
    stamps.clear();
    sent.clear();
    decided.clear();
    step_words.clear();
    model_entries.clear();
    entries_got.clear();
    hold_starts.clear();
    for (auto& queue : unread)
        queue.clear();
    next_entry = 0;
    open = false;
    reports.clear();
    deciding = nullptr;
    last_sources = 0;
    applied_sources = 0;
    applied_time = 0;
    tsf_level = false;
    mode_now = mode_before = 0;
    have_pins_dm = false;
    otn::DefectMonitor fresh;
    fresh.reset();
    for (int t = 0; t < otn::trail_count; ++t)
        current_defects[t] = fresh.defects(t);
}

bool MeasureFollow::wrong(const char* check)
{
    if (!h.rx.wrong_once.take(check))
        return false;
    wrong_given.insert(check);
    return true;
}

void MeasureFollow::fail(const char* check, const std::string& what)
{
    h.log.error("%s: %s", check, what.c_str());
    if (wrong_given.count(check))
        h.log.note("the check '%s' failed on its wrong expectation", check);
}

bool MeasureFollow::holds(bool condition, const char* check, const std::string& what)
{
    bool bad = wrong(check);
    if (condition == bad)
        fail(check, (bad ? "against a wrong expectation, " : "") + what);
    return condition != bad;
}

void MeasureFollow::queue(std::uint64_t at, int rank, std::function<void()> run)
{
    if (at < applied_time) {
        ++late_events;
        at = applied_time;
    }
    events.push({at, rank, event_order++, std::move(run)});
}

void MeasureFollow::apply_until(std::uint64_t limit)
{
    while (!events.empty() && events.top().time <= limit) {
        Event event = events.top();
        events.pop();
        event_time = event.time;
        applied_time = event.time;
        event.run();
    }
    applied_time = std::max(applied_time, limit);
    model.advance(limit + 1);
    for (const otn::EventEntry& entry : model.log.take_written()) {
        model_entries.push_back(entry);
        unread[static_cast<std::size_t>(entry_source(entry.type, entry.source))].push_back(entry);
    }
}

void MeasureFollow::settle()
{
    h.run_for(static_cast<Time>((horizon + 4) * clock_fs));
}

std::uint8_t MeasureFollow::model_sources() const
{
    return static_cast<std::uint8_t>((applied_sources & 0x0f) | (applied_sources & 0x60 ? 0x10 : 0));
}

// TSF of any trail without its dLOF and dLOM terms
bool MeasureFollow::tsf_source(const std::array<std::uint32_t, otn::trail_count>& words) const
{
    auto tim = [this, &words](int t) {
        std::uint32_t control = pm ? pm->model.defect.tim_ctrl(t) : 0;
        return (words[t] & otn::defect_tim) && (control & 0x10);
    };
    bool sm = (words[otn::sm_trail] & otn::defect_monitored) &&
              ((words[otn::sm_trail] & otn::defect_los) || tim(otn::sm_trail));
    bool any = sm;
    for (int t = otn::pm_trail; t < otn::trail_count; ++t) {
        if (!(words[t] & otn::defect_monitored))
            continue;
        bool held = words[t] & (otn::defect_ais | otn::defect_oci | otn::defect_lck);
        if (t >= otn::tcm_trail(1))
            held = held || (words[t] & otn::defect_ltc);
        any = any || sm || held || tim(t);
    }
    return any;
}

// a change of the defect follower, placed after the clock of its cause; the
// TSF source changes with the defect words, in the same clock
void MeasureFollow::defects_changed(std::uint64_t cause, bool frame_step,
                                    const std::array<std::uint32_t, otn::trail_count>& words)
{
    if (resetting) {
        if (!h.core_in_reset())
            held_changes.push_back({cause, frame_step, words});
        return;
    }
    std::uint64_t at = cause + pm_offset + static_cast<std::uint64_t>(frame_step ? timing.step_lag : timing.defect_lag);
    if (frame_step)
        step_words[cause + pm_offset + static_cast<std::uint64_t>(timing.decision_lag)] = words;
    queue(at, rank_defects, [this, words] {
        if (!otn::aps_hold(current_defects) && otn::aps_hold(words))
            hold_starts.push_back(event_time);
        current_defects = words;
        model.defects(event_time, words);
        bool level = tsf_source(words);
        if (level == tsf_level)
            return;
        tsf_level = level;
        applied_sources = static_cast<std::uint8_t>((applied_sources & ~0x08) | (level ? 0x08 : 0));
        model.sources(event_time, model_sources());
    });
}

void MeasureFollow::clock(const CoreSample& sample)
{
    if (h.core_in_reset()) {
        resetting = true;
        return;
    }
    if (resetting) {
        resetting = false;
        restart();
        time = timing.first_time;
    } else {
        ++time;
    }
    edges[time & (edges.size() - 1)] = h.now();
    if (pm)
        pm_offset = time - pm->clock_now();
    for (const HeldChange& change : held_changes)
        defects_changed(change.cause, change.frame_step, change.words);
    held_changes.clear();
    MeasureSample probes = h.measure_sample();

    // the frequency count, one step a clock
    std::uint8_t gray = probes.rx_clock_gray;
    bool los = sample.line_down;
    queue(time, rank_frequency, [this, gray, los] { model.frequency.clock(gray, los); });

    // LOS, OOF and LOF as levels of this clock, and the payload checker after
    // the tap word of this clock; TSF comes with the defects
    std::uint8_t raw = 0;
    raw |= sample.line_down ? 0x01 : 0;
    raw |= !sample.status_in_frame ? 0x02 : 0;
    raw |= sample.status_lof ? 0x04 : 0;
    raw |= !h.rx.payload_locked() ? 0x20 : 0;
    raw |= h.rx.payload_error() ? 0x40 : 0;
    if (raw != last_sources) {
        std::uint8_t changed = raw ^ last_sources;
        last_sources = raw;
        for (int bit : {0, 1, 2, 5, 6})
            if ((changed >> bit) & 1) {
                std::uint8_t mask = static_cast<std::uint8_t>(1u << bit);
                std::uint8_t level = raw & mask;
                int lag = bit == 5 ? timing.payload_lock_lag : bit == 6 ? timing.payload_error_lag : timing.source_lag;
                queue(time + static_cast<std::uint64_t>(lag), rank_event, [this, mask, level] {
                    applied_sources = static_cast<std::uint8_t>((applied_sources & ~mask) | level);
                    model.sources(event_time, model_sources());
                });
            }
    }

    if (probes.tx_line_break)
        queue(time, rank_event, [this] { model.line_break(event_time); });

    // frames of the generator: controls at word 0, DM bits as it builds word
    // 255, and word 0 leaving it, the transmit stamp of the delay measurement
    if (probes.generator_take) {
        auto entry = std::make_shared<SentDm>();
        entry->take = time;
        entry->mfas = probes.generator_mfas;
        entry->maintenance = probes.generator_maintenance;
        sent.push_back(entry);
        while (sent.size() > 24)
            sent.pop_front();
    }
    if (probes.generator_take_dm && !sent.empty()) {
        std::shared_ptr<SentDm> entry = sent.back();
        queue(time, rank_before, [this, entry] {
            entry->model_override = model.delay.override_bits();
            entry->model_byte = model.delay.sent_byte(template_byte(entry->mfas));
            entry->modeled = true;
            judge_dm(*entry);
        });
    }
    if (probes.generator_word0 && !sent.empty()) {
        std::shared_ptr<SentDm> entry = sent.back();
        entry->time = time;
        bool maintenance = entry->maintenance;
        ++frames_sent;
        queue(entry->time, rank_event, [this, maintenance] { model.tx_frame(event_time, maintenance); });
    }

    if (sample.rep_valid)
        reports.push_back(time);
    if (sample.decoder_input_frame_start)
        stamps.push_back(time);
    if (sample.tap_valid)
        tap(sample);
    core_access(sample);
    if (time > horizon)
        apply_until(time - horizon);
}

// Frame periods at the decoder output. Each row comes with its report, and
// the period is decided in the clock after the report of its last row, from
// the words up to frame word 765; whether it was in frame on all 1,020 words
// is known at the decoder input, and here at its last word, which is still
// within the horizon.
void MeasureFollow::tap(const CoreSample& sample)
{
    bool row_start = sample.tap_side & 1;
    bool frame_start = sample.tap_side & 2;
    bool in_frame = sample.tap_side & 4;
    if (frame_start) {
        open = true;
        word = 0;
        period_row = 0;
        all_in = in_frame;
        have_stamp = !stamps.empty();
        frame_stamp = have_stamp ? stamps.front() : 0;
        if (have_stamp)
            stamps.pop_front();
        else
            h.log.error("testbench: a frame at the tap with no frame start at the decoder input");
    } else if (open) {
        ++word;
        all_in = all_in && in_frame;
    }
    std::uint64_t report = 0;
    bool reported = false;
    if (row_start) {
        if (reports.empty()) {
            h.log.error("testbench: a row at the tap with no report of the decoder bank");
        } else {
            report = reports.front();
            reports.pop_front();
            reported = true;
            if (time - report > 4 && ++late_reports <= 4)
                h.log.error("testbench: a row reached the tap %llu clocks after its report",
                            static_cast<unsigned long long>(time - report));
        }
    }
    if (!open)
        return;
    for (int j = 0; j < otn::word_bytes; ++j)
        frame[static_cast<std::size_t>(word * otn::word_bytes + j)] = sample.tap_data[j];

    if (word == 3 * otn::row_words && reported && have_stamp) {
        std::array<std::uint32_t, otn::trail_count> later{};
        auto measured = std::make_shared<otn::MeasureFrame>(otn::measure_frame(frame, false, frame_stamp, later));
        deciding = measured;
        queue(report + static_cast<std::uint64_t>(timing.decision_lag), rank_event, [this, measured] {
            // the words after the frame's own step, which DEFECTS shows two clocks later
            auto step = step_words.find(event_time);
            measured->defects = step != step_words.end() ? step->second : current_defects;
            step_words.erase(step_words.begin(), step_words.upper_bound(event_time));
            decided.push_back({event_time, *measured});
            while (decided.size() > decided_kept)
                decided.pop_front();
            ++frames_decided;
            model.rx_frame(event_time, *measured);
        });
    }
    if (word == otn::frame_words - 1) {
        open = false;
        if (deciding)
            deciding->in_frame = all_in;
        deciding = nullptr;
    }
}

// requests of the range at the core port: writes reach the model in the
// clock that the unit takes them, and reads are answered from the model there
void MeasureFollow::core_access(const CoreSample& sample)
{
    if (!sample.core_reg_valid)
        return;
    std::uint32_t address = sample.core_reg_addr;
    if (!measure_range(address) && !log_range(address))
        return;
    if (sample.core_reg_write) {
        std::uint32_t value = sample.core_reg_wdata;
        if (address == otn::dm_mode_address) {
            mode_before = mode_now;
            mode_now = value;
            mode_written = time;
        }
        queue(time + static_cast<std::uint64_t>(timing.write_lag), rank_write,
              [this, address, value] { model.write(event_time, address, value); });
        return;
    }
    auto read = std::make_shared<Read>();
    read->address = address;
    read->time = time + static_cast<std::uint64_t>(address == otn::time_low_address ? timing.time_read_lag
                                                                                    : timing.read_lag);
    reads.push_back(read);
    queue(read->time, rank_before, [this, read] { read->model = held_view(read->address, model.read(event_time, read->address)); });
    queue(read->time, rank_after, [this, read] {
        read->model_after = held_view(read->address, model.read(event_time, read->address));
        read->modeled = true;
        judge(*read);
    });
}

// APS_STATUS bits 15:8 are set while SM has TSF or PM has dAIS, dOCI or
// dLCK, a level of the defects and not a state of the last frame decided,
// which is what the model keeps
std::uint32_t MeasureFollow::held_view(std::uint32_t address, std::uint32_t value) const
{
    if (address != otn::aps_status_address)
        return value;
    bool held = (current_defects[otn::sm_trail] & otn::defect_tsf) ||
                (current_defects[otn::pm_trail] & (otn::defect_ais | otn::defect_oci | otn::defect_lck));
    return (value & ~0xff00u) | (held ? 0xff00u : 0u);
}

void MeasureFollow::judge(Read& read)
{
    if (!read.modeled || !read.answered || read.check.empty())
        return;
    ++reads_compared;
    std::uint32_t want = read.model;
    std::uint32_t want_after = read.model_after;
    if (wrong(read.check.c_str())) {
        want += 2 * read.tolerance + 1;
        want_after += 2 * read.tolerance + 1;
    }
    auto distance = [&read](std::uint32_t model) { return read.value > model ? read.value - model : model - read.value; };
    if (distance(want) > read.tolerance && distance(want_after) > read.tolerance) {
        char text[200];
        std::snprintf(text, sizeof text, "register %05x reads %08x at TIME %llu, the model %08x", read.address,
                      read.value, static_cast<unsigned long long>(read.time), want);
        std::string what = text;
        if (want_after != want) {
            std::snprintf(text, sizeof text, " (%08x after that clock's updates)", want_after);
            what += text;
        }
        if (read.tolerance)
            what += " within " + std::to_string(read.tolerance);
        fail(read.check.c_str(), what);
    }
    read.check.clear();
}

std::uint32_t MeasureFollow::read(std::uint32_t address, const char* check, std::uint32_t tolerance)
{
    std::uint32_t value = h.registers().read(address);
    if (reads.empty() || reads.front()->address != address) {
        h.log.error("testbench: the read of %05x was not seen at the core port", address);
        reads.clear();
        return value;
    }
    std::shared_ptr<Read> taken = reads.front();
    reads.pop_front();
    taken->answered = true;
    taken->value = value;

    // log words are compared entry by entry in read_log
    bool exact = !log_range(address) && address != otn::event_status_address;
    if (check && exact) {
        taken->check = check;
        taken->tolerance = tolerance;
    }
    judge(*taken);
    return value;
}

// a burst of reads, each matched with its request at the core port
std::vector<std::uint32_t> MeasureFollow::read_block(std::uint32_t address, int count)
{
    std::vector<std::uint32_t> values;
    h.registers().read_burst(address, count, values);
    for (int i = 0; i < count; ++i) {
        if (reads.empty() || reads.front()->address != address + static_cast<std::uint32_t>(i)) {
            h.log.error("testbench: the read of %05x was not seen at the core port", address + i);
            reads.clear();
            break;
        }
        reads.front()->answered = true;
        reads.pop_front();
    }
    return values;
}

void MeasureFollow::write(std::uint32_t address, std::uint32_t value)
{
    h.registers().write(address, value);
}

std::uint64_t MeasureFollow::read_time()
{
    std::uint32_t low = read(otn::time_low_address, "time-capture");
    std::uint32_t high = read(otn::time_high_address, "time-capture");
    return static_cast<std::uint64_t>(high & 0xffff) << 32 | low;
}

void MeasureFollow::write_aps_tx(int level, std::uint32_t value)
{
    h.write_tx(otn::aps_tx_address + static_cast<std::uint32_t>(level), value, "APS_TX " + std::to_string(level),
               [level, value](otn::TxGenerator& g) { g.config.aps_value[static_cast<std::size_t>(level & 7)] = value; });
}

void MeasureFollow::write_aps_enable(std::uint32_t bits)
{
    h.write_tx(otn::aps_tx_enable_address, bits, "APS_TX_ENABLE",
               [bits](otn::TxGenerator& g) { g.config.aps_enable = static_cast<std::uint8_t>(bits); });
}

// trails whose DM bits the receive side may own now; a DM_MODE change of the
// last three frames leaves both settings possible
std::uint8_t MeasureFollow::owned_trails() const
{
    std::uint8_t owned = override_of(mode_now);
    if (time - mode_written < 3 * 1088)
        owned = static_cast<std::uint8_t>(owned | override_of(mode_before));
    return owned;
}

// The DM bits of the trails that the receive side owns are set in the
// model's frame from the word as sent; the delay model's bits for the frame
// are compared with them once both are known.
void MeasureFollow::adjust(otn::TxFrame& frame, const otn::Word* pins)
{
    std::shared_ptr<SentDm> entry;
    for (const std::shared_ptr<SentDm>& candidate : sent)
        if (candidate->mfas == frame.mfas && !candidate->at_pins)
            entry = candidate;

    // a maintenance signal fills the ODU overhead, DM bits included
    if (frame.maintenance || (entry && entry->maintenance)) {
        if (entry && pins)
            entry->at_pins = true;
        return;
    }
    otn::u8 want = frame.plain[dm_offset];
    otn::u8 byte = want;
    if (pins) {
        byte = static_cast<otn::u8>((*pins)[dm_offset % otn::word_bytes] ^ scramble_mask_frame()[dm_offset]);
        last_pins_dm = byte;
        have_pins_dm = true;
    } else if (have_pins_dm) {
        byte = last_pins_dm;
    }
    otn::u8 mask = dm_mask(owned_trails());
    set_dm_byte(frame, static_cast<otn::u8>((want & ~mask) | (byte & mask)));

    if (!pins || !entry)
        return;
    entry->at_pins = true;
    entry->pins_byte = byte;
    if (const SentFrame* record = h.tx.sent(frame.number))
        entry->serial_start = record->serial_start;
    judge_dm(*entry);
}

void MeasureFollow::judge_dm(SentDm& entry)
{
    if (!entry.modeled || !entry.at_pins || entry.judged || entry.maintenance)
        return;
    entry.judged = true;
    ++dm_frames_checked;
    otn::u8 mask = dm_mask(entry.model_override);
    otn::u8 expected = entry.model_byte;
    if (mask && wrong("dm-bits"))
        expected ^= mask;
    if (((entry.pins_byte ^ expected) & mask) != 0 && ++dm_mismatches <= 8) {
        char text[160];
        std::snprintf(text, sizeof text,
                      "the frame of MFAS %u sent PM&TCM byte %02x, the delay model %02x (trails %02x overridden)",
                      entry.mfas, entry.pins_byte, expected, entry.model_override);
        fail("dm-bits", text);
    }
}

// The host read rule, and each intact entry against the next model entry of
// its own pending source, since entries written in nearby clocks may take
// another order when the defect follower places a change a few clocks off.
void MeasureFollow::read_log(const char* when)
{
    std::uint32_t n1 = read(otn::event_count_address);
    otn::PmReadOutcome plan = otn::event_read_outcome(next_entry, n1, n1);
    std::vector<std::pair<std::uint32_t, std::array<std::uint32_t, 4>>> words;
    for (std::uint32_t k = plan.first; k != n1;) {
        std::uint32_t slot = k % otn::event_log_entries;
        std::uint32_t run = std::min<std::uint32_t>({n1 - k, otn::event_log_entries - slot, 64});
        std::vector<std::uint32_t> block = read_block(otn::event_log_address + 4 * slot, static_cast<int>(4 * run));
        for (std::uint32_t i = 0; i < run && 4 * i + 3 < block.size(); ++i)
            words.emplace_back(k + i, std::array<std::uint32_t, 4>{block[4 * i], block[4 * i + 1], block[4 * i + 2],
                                                                   block[4 * i + 3]});
        k += run;
    }
    std::uint32_t n2 = read(otn::event_count_address, "event-count");
    otn::PmReadOutcome outcome = otn::event_read_outcome(next_entry, n1, n2);
    entries_lost += outcome.lost;
    settle();

    // where the host lost entries, the model's entries stamped before the
    // first one read intact are dropped
    if (outcome.lost) {
        std::uint64_t first_stamp = UINT64_MAX;
        for (const auto& [k, got] : words)
            if (otn::event_entry_intact(k, n2)) {
                first_stamp = static_cast<std::uint64_t>(got[1] & 0xffff) << 32 | got[0];
                break;
            }
        for (auto& queue : unread)
            while (!queue.empty() && queue.front().stamp < first_stamp)
                queue.pop_front();
    }

    bool wrong_given = words.size() > 0 && wrong("event-log");
    for (const auto& [k, got] : words) {
        int type = static_cast<int>((got[1] >> 24) & 0xf);
        int source = static_cast<int>((got[1] >> 16) & 7);
        std::size_t key = static_cast<std::size_t>(entry_source(type, source));
        if (!otn::event_entry_intact(k, n2))
            continue;
        ++entries_read;
        otn::EventEntry got_entry;
        got_entry.stamp = static_cast<std::uint64_t>(got[1] & 0xffff) << 32 | got[0];
        got_entry.type = type;
        got_entry.source = source;
        got_entry.data = got[2];
        got_entry.number = k;
        entries_got.push_back(got_entry);
        if (unread[key].empty()) {
            h.log.error("event-log: %s, entry %u reads %08x %08x %08x %08x, the model has no further entry of that "
                        "source",
                        when, k, got[0], got[1], got[2], got[3]);
            continue;
        }
        const otn::EventEntry want = unread[key].front();
        unread[key].pop_front();
        std::array<std::uint32_t, 4> expected = want.words();
        if (wrong_given) {
            expected[2] ^= 1;
            wrong_given = false;
        }
        std::uint64_t stamp = static_cast<std::uint64_t>(got[1] & 0xffff) << 32 | got[0];
        bool same = stamp == want.stamp && (got[1] & 0xffff0000u) == (expected[1] & 0xffff0000u) && got[2] == expected[2] &&
                    got[3] == 0;
        ++entries_compared;
        if (!same) {
            char text[240];
            std::snprintf(text, sizeof text,
                          "%s, entry %u reads %08x %08x %08x %08x, the model's entry %u of that source %08x %08x %08x "
                          "%08x",
                          when, k, got[0], got[1], got[2], got[3], want.number, expected[0], expected[1], expected[2],
                          expected[3]);
            fail("event-log", text);
        }
    }
    next_entry = n1;
}

void MeasureFollow::finish(const char* when)
{
    settle();
    h.log.note("measure follower (%s): %llu frames sent, %llu decided, %llu DM bytes compared at the pins, %llu "
               "register reads compared, %llu log entries read and %llu compared, %llu lost by the read rule, %zu "
               "written by the model, %llu events placed late",
               when, static_cast<unsigned long long>(frames_sent), static_cast<unsigned long long>(frames_decided),
               static_cast<unsigned long long>(dm_frames_checked), static_cast<unsigned long long>(reads_compared),
               static_cast<unsigned long long>(entries_read), static_cast<unsigned long long>(entries_compared),
               static_cast<unsigned long long>(entries_lost), model_entries.size(),
               static_cast<unsigned long long>(late_events));
    if (late_events)
        h.log.error("testbench: %llu events reached the follower after its horizon of %llu clocks",
                    static_cast<unsigned long long>(late_events), static_cast<unsigned long long>(horizon));
    for (const auto& read : reads)
        if (!read->answered)
            h.log.error("testbench: the read of %05x was never answered", read->address);
}

}
