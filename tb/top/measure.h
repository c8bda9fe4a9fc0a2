#pragma once

#include "harness.h"

#include <map>
#include <memory>
#include <queue>
#include <set>
#include <string>

namespace tb {

// Clocks between the signals that the testbench sees and the clock in which
// the measurement unit takes them. A request with reg_valid in clock q is
// taken in q + 1, and a read returns the value of clock q + 2, TIME_LOW that
// of q + 1. A frame is decided in the clock after the report of its last row.
struct MeasureTiming {
    // TIME in the first clock after the core reset
    std::uint64_t first_time = 0;
    int write_lag = 1;
    int read_lag = 2;
    int time_read_lag = 1;
    int decision_lag = 1;
    // the DEFECTS words change 3 clocks after the report of a frame's last
    // row, as a DEFECTS read with reg_valid 2 clocks after it first shows the
    // frame's step, and in the clock after an alarm change or a write
    int step_lag = 3;
    int defect_lag = 1;
    // the LOS, OOF and LOF sources after rx_line_down and the aligner state
    int source_lag = 0;
    // the payload source after the tap word that leaves the checker out of
    // lock or in lock, and after the tap word with a bit error
    int payload_lock_lag = 0;
    int payload_error_lag = 1;

    // TB_MEASURE_TIMING, as name=value pairs separated by commas, replaces
    // any of these, to try another reading of a lag
    void from_environment(Log& log);
};

// The measurement registers and the event log followed by the model's
// MeasureMonitor in the core's clock order. Every input event is queued with
// the TIME of the clock in which the unit takes it and applied a horizon of
// clocks later, so that the defect changes, which the defect follower learns
// once a row has left the tap, can be placed at their own clock. Reads of the
// range are compared with the model as it stood in the clock that the unit
// takes them, once the model has reached that clock.
class MeasureFollow {
public:
    MeasureFollow(Harness& harness, PmFollow* pm, const MeasureTiming& timing = MeasureTiming());
    ~MeasureFollow();

    otn::MeasureMonitor model;
    MeasureTiming timing;
    std::uint64_t horizon = 2000;

    // TIME of the current core clock, valid out of reset, and the harness
    // time of the clock edge of a recent TIME
    std::uint64_t time_now() const { return time; }
    Time edge_of(std::uint64_t at) const { return edges[at & (edges.size() - 1)]; }

    // accesses through the harness's port; a read with a check name is
    // compared with the model, within tolerance where the check allows it
    std::uint32_t read(std::uint32_t address, const char* check = nullptr, std::uint32_t tolerance = 0);
    std::vector<std::uint32_t> read_block(std::uint32_t address, int count);
    void write(std::uint32_t address, std::uint32_t value);

    // TIME_LOW then TIME_HIGH, the two halves of one capture
    std::uint64_t read_time();

    // transmit registers that the generator samples at a frame start
    void write_aps_tx(int level, std::uint32_t value);
    void write_aps_enable(std::uint32_t bits);

    // the PM&TCM byte of the template of the frame with this MFAS, as the scenario wrote it
    std::function<otn::u8(otn::u8 mfas)> template_byte;

    // frames of the transmit side: the clock the generator took their
    // controls and DM bits, word 0 leaving it, and the DM bits at the pins
    struct SentDm {
        std::uint64_t take = 0;
        std::uint64_t time = 0;
        otn::u8 mfas = 0;
        bool maintenance = false;
        bool at_pins = false;
        otn::u8 pins_byte = 0;
        std::uint64_t serial_start = 0;
        bool modeled = false;
        bool judged = false;
        std::uint8_t model_override = 0;
        otn::u8 model_byte = 0;
    };
    std::deque<std::shared_ptr<SentDm>> sent;

    // received frame periods at their decision
    struct Decided {
        std::uint64_t time = 0;
        otn::MeasureFrame frame;
    };
    std::deque<Decided> decided;
    std::size_t decided_kept = 64;
    std::uint64_t frames_decided = 0;
    std::uint64_t frames_sent = 0;

    std::uint64_t dm_frames_checked = 0;
    std::uint64_t dm_mismatches = 0;

    // model entries of the log, in order of writing, and those not yet
    // matched with an entry read, by pending source
    std::vector<otn::EventEntry> model_entries;
    std::array<std::deque<otn::EventEntry>, otn::event_sources> unread;
    std::uint64_t entries_read = 0;
    std::uint64_t entries_compared = 0;
    std::uint64_t entries_lost = 0;
    std::uint32_t next_entry = 0;
    // every intact entry that read_log took from the core, in ring order
    std::vector<otn::EventEntry> entries_got;
    // TIME of each clock in which the APS/PCC hold starts in the defect words
    std::vector<std::uint64_t> hold_starts;

    // runs the harness until the model has reached the current clock
    void settle();
    // reads the log by the host read rule and compares every intact entry
    void read_log(const char* when);
    void finish(const char* when);

    // a named check, which a wrong expectation turns around
    bool holds(bool condition, const char* check, const std::string& what);
    // whether a check is given its wrong expectation, and the error of a
    // check, which notes when that expectation made it fail
    bool wrong(const char* check);
    void fail(const char* check, const std::string& what);

    std::uint64_t reads_compared = 0;
    std::set<std::string> wrong_given;
    std::uint64_t late_events = 0;
    std::uint64_t late_reports = 0;

private:
    struct Event {
        std::uint64_t time = 0;
        int rank = 0;
        std::uint64_t order = 0;
        std::function<void()> run;
        bool operator<(const Event& other) const
        {
            if (time != other.time)
                return time > other.time;
            if (rank != other.rank)
                return rank > other.rank;
            return order > other.order;
        }
    };

    struct Read {
        std::uint32_t address = 0;
        std::uint64_t time = 0;
        std::uint32_t model = 0;
        // the value after the updates of the read's own clock, which the
        // specification allows for a live register
        std::uint32_t model_after = 0;
        bool modeled = false;
        bool answered = false;
        std::uint32_t value = 0;
        std::string check;
        std::uint32_t tolerance = 0;
    };

    void clock(const CoreSample& sample);
    void core_access(const CoreSample& sample);
    void tap(const CoreSample& sample);
    void queue(std::uint64_t at, int rank, std::function<void()> run);
    void apply_until(std::uint64_t limit);
    void restart();
    void adjust(otn::TxFrame& frame, const otn::Word* pins);
    void judge(Read& read);
    std::uint32_t held_view(std::uint32_t address, std::uint32_t value) const;
    void judge_dm(SentDm& entry);
    void defects_changed(std::uint64_t cause, bool frame_step, const std::array<std::uint32_t, otn::trail_count>& words);
    bool tsf_source(const std::array<std::uint32_t, otn::trail_count>& words) const;
    std::uint8_t owned_trails() const;

    Harness& h;
    PmFollow* pm;
    std::function<void(const CoreSample&)> chained;
    std::priority_queue<Event> events;
    std::uint64_t event_order = 0;
    std::uint64_t time = 0;
    std::uint64_t event_time = 0;
    std::uint64_t applied_time = 0;
    bool resetting = true;
    std::deque<std::shared_ptr<Read>> reads;
    std::deque<std::uint64_t> stamps;
    // the defect words after each frame step, by the clock of the frame's decision
    std::map<std::uint64_t, std::array<std::uint32_t, otn::trail_count>> step_words;
    std::array<Time, 1 << 16> edges{};
    std::uint64_t pm_offset = 0;

    // the frame period at the tap
    bool open = false;
    int word = 0;
    bool all_in = false;
    otn::Frame frame{};
    std::uint64_t frame_stamp = 0;
    bool have_stamp = false;

    // reports of the decoder bank not yet matched with a row at the tap, and the rows of the period
    std::deque<std::uint64_t> reports;
    int period_row = 0;
    std::shared_ptr<otn::MeasureFrame> deciding;

    // the sources with the payload in two parts, out of lock (bit 5) and a
    // bit error (bit 6), which reach the unit in different clocks
    std::uint8_t last_sources = 0;
    std::uint8_t applied_sources = 0;
    std::uint8_t model_sources() const;
    std::array<std::uint32_t, otn::trail_count> current_defects{};
    bool tsf_level = false;
    // changes that the defect follower gave in the first clock after a reset, before this follower's own clock
    struct HeldChange {
        std::uint64_t cause;
        bool frame_step;
        std::array<std::uint32_t, otn::trail_count> words;
    };
    std::vector<HeldChange> held_changes;

    // DM_MODE as written, for the trails whose DM bits the receive side owns
    std::uint32_t mode_now = 0;
    std::uint32_t mode_before = 0;
    std::uint64_t mode_written = 0;
    otn::u8 last_pins_dm = 0;
    bool have_pins_dm = false;
};

}
