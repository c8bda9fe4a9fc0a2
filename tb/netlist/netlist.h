#pragma once

#include "scenarios.h"

#include <map>
#include <vector>

namespace tb {

constexpr std::uint32_t lane_delay_address = 0x020;
constexpr std::uint32_t reset_ctrl_address = 0x004;
constexpr std::uint32_t alarm_latch_address = 0x01002;
constexpr std::uint32_t frame_count_address = 0x01005;
constexpr std::uint32_t rx_mfas_address = 0x01006;
constexpr std::uint32_t overhead_address = 0x01100;
constexpr std::uint32_t inj_status_address = 0x05005;
constexpr std::uint32_t inj_masked_address = 0x05006;
constexpr std::uint32_t inj_symbols_address = 0x05007;

constexpr std::uint32_t status_in_frame = 0x1;
constexpr std::uint32_t status_oof = 0x2;
constexpr std::uint32_t status_line_down = 0x8;

constexpr std::uint64_t row_bits = otn::row_bytes * 8;

extern const char* const counter_names[16];
extern const char* const accounting_names[12];

std::uint32_t wait_status(Harness& h, std::uint32_t mask, std::uint32_t value, double frames, const char* what);
void deskew(Harness& h, int wrong);
void spoil_fas(Harness& h, std::uint64_t frame_serial);
bool decode_sent(Harness& h, std::uint64_t number, otn::RxFrame& frame);

// Without the tap, the model fixes on the line where the receiver is in
// frame. Every FAS outside a window is sent inverted and OOF_THRESHOLD is 1,
// so the receiver is in frame from the frame after the first clean FAS of a
// window to the first spoiled one, or to the row in which the line is lost.
struct FrameWindow {
    std::uint64_t first_clean = 0;
    int frames = 0;
    bool placed = false;
    bool line_errors = false;
    // rows of the last frame counted when the line is lost in it, -1 if it is not
    int cut_row = -1;
    bool ended = false;

    std::uint64_t first() const { return first_clean + 1; }
    std::uint64_t last() const { return first_clean + static_cast<std::uint64_t>(frames); }
    std::uint64_t first_spoiled() const { return last() + 1; }
};

class LineWindows {
public:
    LineWindows(Harness& h, int wrong);
    ~LineWindows();

    // a window of the given frames in frame from the second frame that starts
    // at the pins; line errors go into all of its frames but the first and last
    void open(int frames, bool line_errors);
    void wait_in_frame();
    void wait_closed();
    const FrameWindow& current() const { return windows.back(); }

    // the far end is lost half a row into the given row of the window's last
    // frame and comes back after hold; the receive line is up and out of frame after it
    void pull_in_last_frame(int row, Time hold);

    // a core reset restarts the counts and the frame numbers, and no FAS
    // reaches the receiver until the next window
    void drop_windows();
    // the tap scoreboard of the RTL build counts frames from the reset on
    void core_reset_seen() { tap_frames_base = h.rx.frames_checked(); }
    std::uint64_t last_planned() const { return planned_frame; }
    std::uint64_t frame_serial(std::uint64_t frame) const;

    // a snapshot in traffic matches the model after some row of the current
    // window, or after every row counted when no window is open
    bool check_in_traffic(const char* when);
    // every counter with the receive line held, and the captures of the last frame
    bool check_at_rest(const char* when, std::uint32_t losses);

    int wrong;
    std::uint64_t line_down_guard_hits = 0;

private:
    struct Model {
        Counters48 counters;
        bool complete = true;
        bool have_last = false;
        std::uint64_t last_frame = 0;
        std::uint64_t rows = 0;
        int misplaced = 0;
    };

    void plan(std::uint64_t frame, std::uint64_t serial);
    void place_errors(std::uint64_t serial);
    const otn::RxFrame* decoded(std::uint64_t frame);
    Model model(std::uint64_t tx_rows, std::int64_t rows_of_current);
    bool usable(const Model& m, const char* when);
    int compare(const Counters48& read, const Counters48& want, const char* when, bool report);
    bool take_snapshot(Counters48& values, const char* when);

    Harness& h;
    std::vector<FrameWindow> windows;
    bool open_requested = false;
    FrameWindow requested;
    std::uint64_t planned_frame = 0;
    int restarts_seen = 0;
    std::map<std::uint64_t, std::uint64_t> serials;
    std::map<std::uint64_t, std::array<int, otn::frame_codewords>> injected;
    std::map<std::uint64_t, otn::RxFrame> decodes;
    std::uint64_t tap_frames_base = 0;
};

}
