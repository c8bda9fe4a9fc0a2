#include "scenarios.h"

#include <cstdio>

using namespace tb;

namespace {

constexpr std::uint32_t id_address = 0x000;
constexpr std::uint32_t scratch_address = 0x002;
constexpr std::uint32_t bridge_frames_address = 0x043;
constexpr std::uint32_t bridge_drops_address = 0x044;
constexpr std::uint32_t core_ctrl_address = 0x01000;
constexpr std::uint32_t frame_count_address = 0x01005;
constexpr std::uint32_t counter_address = 0x02000;
constexpr std::uint32_t accounting_address = 0x02400;
constexpr std::uint32_t template_address = 0x04000;

constexpr std::uint8_t op_read = 0x01;
constexpr std::uint8_t op_write = 0x02;
constexpr std::uint8_t op_read_burst = 0x03;
constexpr std::uint8_t op_write_burst = 0x04;
constexpr std::uint8_t op_open = 0x05;

constexpr std::uint8_t status_done = 0x00;
constexpr std::uint8_t status_replay = 0x01;
constexpr std::uint8_t status_closed = 0x02;

constexpr Time us = fs_per_us;

// the host's own timeout before it resends, as in EthernetPort
constexpr Time host_timeout = 300 * us;

// packet FIFO of the receive MAC, each frame behind a two-byte length
constexpr int fifo_bytes = 2048;
constexpr int length_bytes = 2;
constexpr int shortest_frame = 64;
constexpr int longest_frame = 1518;

struct Answer {
    bool arrived = false;
    std::uint8_t opcode = 0;
    std::uint8_t status = 0xff;
    std::uint16_t sequence = 0;
    std::uint16_t epoch = 0;
    std::uint16_t count = 0;
    std::uint32_t address = 0;
    std::vector<std::uint32_t> data;
    size_t length = 0;
};

std::uint32_t field(const std::vector<std::uint8_t>& frame, size_t offset, int bytes)
{
    std::uint32_t value = 0;
    for (int i = 0; i < bytes; ++i)
        value = value << 8 | frame[offset + static_cast<size_t>(i)];
    return value;
}

Answer parse(const std::vector<std::uint8_t>& frame)
{
    Answer answer;
    answer.arrived = true;
    answer.length = frame.size();
    if (frame.size() < 26)
        return answer;
    answer.opcode = static_cast<std::uint8_t>(frame[14]);
    answer.status = static_cast<std::uint8_t>(frame[15]);
    answer.sequence = static_cast<std::uint16_t>(field(frame, 16, 2));
    answer.epoch = static_cast<std::uint16_t>(field(frame, 18, 2));
    answer.count = static_cast<std::uint16_t>(field(frame, 20, 2));
    answer.address = field(frame, 22, 4);
    for (size_t at = 26; at + 4 <= frame.size(); at += 4)
        answer.data.push_back(field(frame, at, 4));
    return answer;
}

// the next response, or none within the host's timeout
Answer receive(Harness& h, Time limit = host_timeout)
{
    std::vector<std::uint8_t> frame;
    if (!h.wait_for([&] { return h.ethernet.take_response(frame); }, limit))
        return Answer();
    return parse(frame);
}

Answer transact(Harness& h, const std::vector<std::uint8_t>& frame)
{
    h.ethernet.send_frame(frame);
    return receive(h);
}

void expect_answer(Harness& h, const Answer& answer, std::uint8_t opcode, std::uint16_t number, std::uint8_t status,
                   const char* what)
{
    if (!answer.arrived) {
        h.log.error("%s: no response", what);
        return;
    }
    if (answer.opcode != (opcode | 0x80) || answer.sequence != number || answer.status != status)
        h.log.error("%s: response opcode %02x, sequence %04x, status %02x, expected %02x, %04x, %02x", what,
                    answer.opcode, answer.sequence, answer.status, opcode | 0x80, number, status);
}

// a replay repeats the cached answer in every field but the status
void expect_replay(Harness& h, const Answer& first, const Answer& again, int words, const char* what)
{
    if (!first.arrived || !again.arrived) {
        h.log.error("%s: %s response missing", what, first.arrived ? "replayed" : "first");
        return;
    }
    if (first.status != status_done || again.status != status_replay)
        h.log.error("%s: statuses %02x then %02x, DONE then REPLAY expected", what, first.status, again.status);
    if (again.epoch != first.epoch || again.epoch != h.ethernet.epoch)
        h.log.error("%s: epoch %u in the replay, %u in the first answer, session epoch %u", what, again.epoch,
                    first.epoch, h.ethernet.epoch);
    if (again.opcode != first.opcode || again.sequence != first.sequence || again.count != first.count ||
        again.address != first.address || again.length != first.length)
        h.log.error("%s: replay header %02x %04x %u %05x (%zu bytes), first answer %02x %04x %u %05x (%zu bytes)",
                    what, again.opcode, again.sequence, again.count, again.address, again.length, first.opcode,
                    first.sequence, first.count, first.address, first.length);
    for (int i = 0; i < words; ++i) {
        size_t at = static_cast<size_t>(i);
        if (at >= again.data.size() || at >= first.data.size() || again.data[at] != first.data[at]) {
            h.log.error("%s: replayed word %d differs from the first answer", what, i);
            break;
        }
    }
}

void wait_command(Harness& h, const char* what)
{
    Time limit = h.now() + 100 * us;
    while (h.registers().read(0x01001) & 0x10)
        if (h.now() > limit) {
            h.log.error("%s: CORE_STATUS bit 4 stays set for 100 us", what);
            return;
        }
}

// the counters latched by the last snapshot, read without a new command
void read_snapshot(Harness& h, Counters48& values)
{
    std::vector<std::uint32_t> words;
    h.registers().read_burst(counter_address, 32 * 17, words);
    for (int lane = 0; lane <= 16; ++lane)
        for (int c = 0; c < 16; ++c) {
            size_t at = static_cast<size_t>(32 * lane + 2 * c);
            values.lane[lane][c] = words[at] | static_cast<std::uint64_t>(words[at + 1] & 0xffff) << 32;
        }
    h.registers().read_burst(accounting_address, 26, words);
    for (int a = 0; a < 12; ++a)
        values.accounting[a] = words[2 * a] | static_cast<std::uint64_t>(words[2 * a + 1] & 0xffff) << 32;
    values.rx_rows = words[24];
    values.tx_rows = words[25];
}

// a snapshot answered, the answer lost and the frame sent again after the
// host's timeout; a second execution would stamp about 66 row reports later
void retried_snapshot(Harness& h)
{
    std::uint16_t number = h.ethernet.next_sequence();
    std::vector<std::uint8_t> frame = h.ethernet.request_frame(op_write, number, core_ctrl_address, 1, {1});
    h.request_low = h.rx.position();
    Answer first = transact(h, frame);
    h.run_for(20 * us);
    h.request_high = h.rx.position();
    h.run_for(host_timeout);
    Answer again = transact(h, frame);
    expect_replay(h, first, again, 0, "retried snapshot");

    wait_command(h, "retried snapshot");
    Counters48 values;
    read_snapshot(h, values);
    if (values.rx_rows > static_cast<std::uint32_t>(h.request_high.rx_rows))
        h.log.error("retried snapshot: SNAP_RX_ROWS %u, later than row report %llu that follows the first answer, "
                    "so the retry took a second snapshot",
                    values.rx_rows, static_cast<unsigned long long>(h.request_high.rx_rows));
    h.check_counters_exact(values, "snapshot with its request retried", true);
}

// a counter clear retried the same way, which the exact check must place
// between the first request and 20 us after its answer
void retried_clear(Harness& h)
{
    std::uint16_t number = h.ethernet.next_sequence();
    std::vector<std::uint8_t> frame = h.ethernet.request_frame(op_write, number, core_ctrl_address, 1, {2});
    std::uint64_t first_clock = h.rx.clock();
    Answer first = transact(h, frame);
    h.run_for(20 * us);
    std::uint64_t last_clock = h.rx.clock();
    h.run_for(host_timeout);
    Answer again = transact(h, frame);
    expect_replay(h, first, again, 0, "retried clear");
    wait_command(h, "retried clear");
    h.run_frames(1);
    h.clear_written(first_clock, last_clock);
    h.check_counters_running("after a clear with its request retried");
}

// a read of live counters retried after they have moved on, then a repeat of
// its sequence number that asks for something else
void retried_read(Harness& h)
{
    h.registers().write(scratch_address, 0x5ca1ab1e);
    std::uint16_t number = h.ethernet.next_sequence();
    std::vector<std::uint8_t> frame = h.ethernet.request_frame(op_read_burst, number, frame_count_address - 1, 2, {});
    Answer first = transact(h, frame);
    expect_answer(h, first, op_read_burst, number, status_done, "read burst of OOF_COUNT and FRAME_COUNT");
    h.run_for(host_timeout);
    Answer again = transact(h, frame);
    expect_replay(h, first, again, 2, "retried read");

    // a replay carries the cached request's fields whatever the repeat holds
    std::vector<std::uint8_t> other = h.ethernet.request_frame(op_write, number, scratch_address, 1, {0x0badcafe});
    Answer odd = transact(h, other);
    expect_replay(h, first, odd, 2, "write repeating the sequence number of a cached read");

    std::uint32_t frames = h.registers().read(frame_count_address);
    std::uint32_t scratch = h.registers().read(scratch_address);
    h.log.note("FRAME_COUNT %u in the first answer and the replays, %u read after them",
               first.data.size() > 1 ? first.data[1] : 0, frames);
    if (first.data.size() > 1 && frames == first.data[1])
        h.log.error("FRAME_COUNT did not move during the retries, so the replay check shows nothing");
    if (scratch != 0x5ca1ab1e)
        h.log.error("SCRATCH reads %08x, the repeated sequence number executed its write", scratch);
}

// a snapshot whose answer is lost, then a mac_clk reset of the bridge: the
// retry is refused, and in a new session the same frame executes again
void retry_after_reset(Harness& h)
{
    std::uint16_t epoch = h.ethernet.epoch;
    std::uint16_t number = h.ethernet.next_sequence();
    std::vector<std::uint8_t> frame = h.ethernet.request_frame(op_write, number, core_ctrl_address, 1, {1});
    Answer first = transact(h, frame);
    expect_answer(h, first, op_write, number, status_done, "snapshot before the bridge reset");
    h.run_for(20 * us);

    h.hold_mac_reset(true);
    h.run_for(1 * us);
    h.hold_mac_reset(false);
    Answer refused = transact(h, frame);
    expect_answer(h, refused, op_write, number, status_closed, "retried snapshot after a mac_clk reset");
    if (refused.arrived && refused.epoch != static_cast<std::uint16_t>(epoch + 1))
        h.log.error("retry after the reset: epoch %u, %u expected", refused.epoch, epoch + 1);

    std::vector<std::uint8_t> open =
        h.ethernet.request_frame(op_open, number, h.ethernet.session_tag() + 1, 1, {});
    Answer opened = transact(h, open);
    expect_answer(h, opened, op_open, number, status_done, "session open after the reset");
    h.ethernet.epoch = opened.epoch;

    h.request_low = h.rx.position();
    Answer again = transact(h, frame);
    expect_answer(h, again, op_write, number, status_done, "the same snapshot in the new session");
    if (again.arrived && again.epoch != static_cast<std::uint16_t>(epoch + 1))
        h.log.error("the same snapshot in the new session: epoch %u, %u expected", again.epoch, epoch + 1);
    h.run_for(20 * us);
    h.request_high = h.rx.position();

    wait_command(h, "snapshot in the new session");
    Counters48 values;
    read_snapshot(h, values);
    if (values.rx_rows < static_cast<std::uint32_t>(h.request_low.rx_rows))
        h.log.error("SNAP_RX_ROWS %u, earlier than row report %llu of the request in the new session, so it "
                    "was not executed again",
                    values.rx_rows, static_cast<unsigned long long>(h.request_low.rx_rows));
    h.check_counters_exact(values, "snapshot executed again in the new session", true);
}

void bridge_replay(Harness& h, const Options&)
{
    if (h.router_build())
        h.log.error("bridge_replay needs the build without TB_ROUTER_PORT");
    bring_up(h, true);
    h.run_frames(1.5);
    require(h, h.registers().read(id_address) == 0x4F545534, "ID does not read through the bridge");

    retried_snapshot(h);
    retried_clear(h);
    retried_read(h);
    retry_after_reset(h);

    h.run_frames(2);
    require(h, h.core_resets == 0 && h.rx.lof_tags() == 0 && h.tx.restarts() == 0,
            "the core or the line was disturbed by the bridge tests");
    h.check_counters_quiet("at the end", true);
}

// Frames back to back behind a 256-word read fill the packet FIFO to its last
// byte or one byte beyond, and a short frame follows. The read's 52 us of
// service keep the parser from releasing anything while they arrive, so the
// free space that the MAC sees is known exactly.
void fill_round(Harness& h, int beyond)
{
    const int head_length = shortest_frame;
    const int long_length = longest_frame;
    const int last_length = fifo_bytes - 3 * length_bytes - head_length - long_length + beyond;
    const int long_words = 256;
    const int last_words = 100;
    const std::uint32_t long_address = template_address + 256 * static_cast<std::uint32_t>(1 + beyond);
    const std::uint32_t last_address = template_address + 1024 + 128 * static_cast<std::uint32_t>(beyond);
    const std::uint32_t marker = 0xf1f0f1f0u + static_cast<std::uint32_t>(beyond);
    char what[96];
    std::snprintf(what, sizeof what, "FIFO filled to %d bytes", fifo_bytes + beyond);

    std::vector<std::uint32_t> long_data;
    std::vector<std::uint32_t> last_data;
    std::uint32_t round = static_cast<std::uint32_t>(beyond);
    for (std::uint32_t i = 0; i < static_cast<std::uint32_t>(long_words); ++i)
        long_data.push_back(0x10000000u * (round + 1) + 0x00010001u * i);
    for (std::uint32_t i = 0; i < static_cast<std::uint32_t>(last_words); ++i)
        last_data.push_back(0xa0000000u + 0x01000000u * round + i);

    h.registers().write(scratch_address, 0);
    std::vector<std::uint32_t> zeros(static_cast<size_t>(long_words), 0);
    h.registers().write_burst(long_address, zeros);
    h.registers().write_burst(last_address, std::vector<std::uint32_t>(static_cast<size_t>(last_words), 0));
    std::uint32_t drops = h.registers().read(bridge_drops_address);
    std::uint32_t answered = h.registers().read(bridge_frames_address);

    std::uint16_t head_number = h.ethernet.next_sequence();
    std::uint16_t long_number = h.ethernet.next_sequence();
    std::uint16_t last_number = h.ethernet.next_sequence();
    std::uint16_t short_number = h.ethernet.next_sequence();
    std::vector<std::vector<std::uint8_t>> frames = {
        h.ethernet.request_frame(op_read_burst, head_number, template_address, 256, {},
                                 static_cast<size_t>(head_length)),
        h.ethernet.request_frame(op_write_burst, long_number, long_address, long_words, long_data,
                                 static_cast<size_t>(long_length)),
        h.ethernet.request_frame(op_write_burst, last_number, last_address, last_words, last_data,
                                 static_cast<size_t>(last_length)),
        h.ethernet.request_frame(op_write, short_number, scratch_address, 1, {marker}),
    };
    for (const auto& frame : frames)
        h.ethernet.send_frame(frame);
    require(h, frames[0].size() == static_cast<size_t>(head_length) &&
                   frames[1].size() == static_cast<size_t>(long_length) &&
                   frames[2].size() == static_cast<size_t>(last_length),
            "fill frames are not of the planned lengths");

    Answer head = receive(h);
    expect_answer(h, head, op_read_burst, head_number, status_done, what);
    Answer longer = receive(h);
    expect_answer(h, longer, op_write_burst, long_number, status_done, what);
    // with the FIFO full the short frame finds no room, and after the drop
    // it finds the room that the dropped frame did not take
    Answer last = receive(h);
    if (beyond == 0) {
        expect_answer(h, last, op_write_burst, last_number, status_done, "frame that fills the FIFO exactly");
    } else {
        if (last.arrived && last.sequence == last_number)
            h.log.error("%s: the frame one byte too long for the FIFO was answered", what);
        if (last.arrived && last.sequence != short_number)
            last = receive(h);
        expect_answer(h, last, op_write, short_number, status_done, "short frame behind the dropped one");
    }
    Answer extra = receive(h, 100 * us);
    if (extra.arrived)
        h.log.error("%s: response %02x %04x %s", what, extra.opcode, extra.sequence,
                    extra.sequence == short_number ? "to the short frame behind a full FIFO" : "beyond the frames sent");

    // the accepted frames executed intact, the dropped one not at all
    std::vector<std::uint32_t> back;
    h.registers().read_burst(long_address, long_words, back);
    if (back != long_data)
        h.log.error("%s: the 1,518-byte write burst did not land intact", what);
    h.registers().read_burst(last_address, last_words, back);
    bool landed = back == last_data;
    bool untouched = back == std::vector<std::uint32_t>(static_cast<size_t>(last_words), 0);
    if (beyond == 0 && !landed)
        h.log.error("%s: the write burst that fills the FIFO did not land intact", what);
    if (beyond != 0 && !untouched)
        h.log.error("%s: the dropped write burst changed the template", what);
    std::uint32_t scratch = h.registers().read(scratch_address);
    if (scratch != (beyond == 0 ? 0 : marker))
        h.log.error("%s: SCRATCH reads %08x, the short frame behind the fill %s", what, scratch,
                    beyond == 0 ? "was executed" : "was not");

    // drops by the MAC are not counted, and every frame parsed was answered
    std::uint32_t drops_after = h.registers().read(bridge_drops_address);
    std::uint32_t answered_after = h.registers().read(bridge_frames_address);
    std::uint32_t expected_answers = 3;

    // the first read of BRIDGE_FRAMES, two read-backs and two single reads
    // were answered between the two reads as well
    std::uint32_t between = 5;
    h.log.note("%s: BRIDGE_DROPS %u to %u, BRIDGE_FRAMES %u to %u", what, drops, drops_after, answered,
               answered_after);
    if (drops_after != drops)
        h.log.error("%s: BRIDGE_DROPS rose from %u to %u", what, drops, drops_after);
    if (answered_after - answered != expected_answers + between)
        h.log.error("%s: BRIDGE_FRAMES rose by %u, %u expected", what, answered_after - answered,
                    expected_answers + between);
}

void bridge_fifo_full(Harness& h, const Options&)
{
    if (h.router_build())
        h.log.error("bridge_fifo_full needs the build without TB_ROUTER_PORT");

    // without a line the core declares LOF 3 ms after reset, which a slow bridge can outlast
    h.rx.expected_lof_changes = -1;
    h.power_on();
    require(h, h.registers().read(id_address) == 0x4F545534, "ID does not read through the bridge");
    fill_round(h, 0);
    fill_round(h, 1);
    if (h.ethernet.resends || h.ethernet.late_copies)
        h.log.error("%d resends and %d late copies in the host's own requests", h.ethernet.resends,
                    h.ethernet.late_copies);
}

ScenarioRegistration registered_bridge_replay("bridge_replay", bridge_replay);
ScenarioRegistration registered_bridge_fifo_full("bridge_fifo_full", bridge_fifo_full);

}
