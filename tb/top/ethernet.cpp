#include "harness.h"

#include <algorithm>
#include <cstdio>

namespace tb {

namespace {

constexpr std::uint8_t op_read = 0x01;
constexpr std::uint8_t op_write = 0x02;
constexpr std::uint8_t op_read_burst = 0x03;
constexpr std::uint8_t op_write_burst = 0x04;
constexpr std::uint8_t op_open = 0x05;

constexpr std::uint8_t status_done = 0x00;
constexpr std::uint8_t status_replay = 0x01;
constexpr std::uint8_t status_closed = 0x02;

constexpr std::uint64_t bridge_mac = 0x02004F545534ull;
constexpr std::uint64_t host_mac = 0x020000C0FFEEull;
constexpr int idle = 0x100;

std::uint32_t crc32(const std::vector<std::uint8_t>& bytes, size_t length)
{
    std::uint32_t crc = 0xffffffffu;
    for (size_t i = 0; i < length; ++i) {
        crc ^= bytes[i];
        for (int b = 0; b < 8; ++b)
            crc = (crc >> 1) ^ (0xedb88320u & -(crc & 1u));
    }
    return ~crc;
}

void put(std::vector<std::uint8_t>& frame, std::uint64_t value, int bytes)
{
    for (int i = bytes - 1; i >= 0; --i)
        frame.push_back(static_cast<std::uint8_t>(value >> (8 * i)));
}

std::uint64_t get(const std::vector<std::uint8_t>& frame, size_t offset, int bytes)
{
    std::uint64_t value = 0;
    for (int i = 0; i < bytes; ++i)
        value = value << 8 | frame[offset + i];
    return value;
}

}

EthernetPort::EthernetPort(Harness& harness, std::uint32_t session_tag) : bench(harness), tag(session_tag) {}

void EthernetPort::drive(bool rising, std::uint8_t& rxd, bool& rx_ctl)
{
    // RX_DV in the rising half, RX_DV xor RX_ER in the falling half
    if (rising) {
        current = idle;
        bool held = bench.phy_held();

        // a PHY in reset passes nothing, and the frame that it was passing is lost
        if (held) {
            if (!line.empty()) {
                int value = line.front();
                line.pop_front();
                if (value == idle)
                    discarding = false;
                else if (!discarding) {
                    discarding = true;
                    ++lost_in_phy_reset;
                }
            }
        } else if (discarding) {
            while (!line.empty() && line.front() != idle)
                line.pop_front();
            discarding = false;
        } else if (!line.empty() && (!hold_until || hold_until())) {
            current = line.front();
            line.pop_front();
        }
    }
    if (current == idle) {
        rxd = 0;
        rx_ctl = false;
        return;
    }
    rxd = static_cast<std::uint8_t>(rising ? current & 0xf : (current >> 4) & 0xf);
    rx_ctl = true;
}

void EthernetPort::bad_frame(const char* what, size_t bytes)
{
    if (allowed_cuts > 0) {
        --allowed_cuts;
        ++cuts;
        bench.log.note("bridge frame of %zu bytes cut by a reset (%s), dropped", bytes, what);
        return;
    }
    bench.log.error("bridge frame of %zu bytes %s", bytes, what);
}

void EthernetPort::sample(bool rising, std::uint8_t txd, bool tx_ctl)
{
    if (rising) {
        if (tx_ctl && !enable && on_transmit_start)
            on_transmit_start();
        low_nibble = txd & 0xf;
        enable = tx_ctl;
        return;
    }

    // a PHY in reset sends nothing on to the host, each frame it drops counted once
    if (bench.phy_held()) {
        if ((!incoming.empty() || enable) && !dropping)
            ++dropped_by_phy;
        dropping = enable;
        incoming.clear();
        transmit_error = false;
        return;
    }
    dropping = false;
    bool error = tx_ctl != enable;
    if (enable) {
        incoming.push_back(static_cast<std::uint8_t>((txd & 0xf) << 4 | low_nibble));
        transmit_error |= error;
        return;
    }
    if (incoming.empty())
        return;

    // a frame has ended on TX_EN, so it is checked as a PHY would
    std::vector<std::uint8_t> bytes;
    bytes.swap(incoming);
    bool bad = transmit_error;
    transmit_error = false;
    size_t start = 0;
    while (start < bytes.size() && bytes[start] == 0x55)
        ++start;
    if (start < 7 || start >= bytes.size() || bytes[start] != 0xd5) {
        bad_frame("has no preamble and SFD", bytes.size());
        return;
    }
    std::vector<std::uint8_t> frame(bytes.begin() + static_cast<std::ptrdiff_t>(start) + 1, bytes.end());
    if (bad)
        bench.log.error("bridge frame sent with TX_ER");
    if (frame.size() < 64) {
        bad_frame("is shorter than 64", frame.size());
        return;
    }
    std::uint32_t fcs = static_cast<std::uint32_t>(frame[frame.size() - 4]) |
                        static_cast<std::uint32_t>(frame[frame.size() - 3]) << 8 |
                        static_cast<std::uint32_t>(frame[frame.size() - 2]) << 16 |
                        static_cast<std::uint32_t>(frame[frame.size() - 1]) << 24;
    if (fcs != crc32(frame, frame.size() - 4)) {
        bad_frame("has a wrong frame check sequence", frame.size());
        return;
    }
    frame.resize(frame.size() - 4);
    responses.push_back(std::move(frame));
}

std::vector<std::uint8_t> EthernetPort::request_frame(std::uint8_t opcode, std::uint16_t number, std::uint32_t address,
                                                     int count, const std::vector<std::uint32_t>& data,
                                                     size_t length) const
{
    std::vector<std::uint8_t> frame;
    put(frame, bridge_mac, 6);
    put(frame, host_mac, 6);
    put(frame, 0x88b5, 2);
    put(frame, opcode, 1);
    put(frame, 0, 1);
    put(frame, number, 2);
    put(frame, 0, 2);
    put(frame, static_cast<std::uint64_t>(count), 2);
    put(frame, address, 4);
    for (std::uint32_t word : data)
        put(frame, word, 4);
    while (frame.size() + 4 < std::max<size_t>(length, 64))
        frame.push_back(0);
    std::uint32_t fcs = crc32(frame, frame.size());
    for (int i = 0; i < 4; ++i)
        frame.push_back(static_cast<std::uint8_t>(fcs >> (8 * i)));
    return frame;
}

bool EthernetPort::take_response(std::vector<std::uint8_t>& frame)
{
    if (responses.empty())
        return false;
    frame = std::move(responses.front());
    responses.pop_front();
    return true;
}

void EthernetPort::resend_last()
{
    if (!last_frame.empty())
        queue(last_frame);
}

void EthernetPort::send(const std::vector<std::uint8_t>& frame)
{
    // the host waits for the link, which is down while the PHY is held in reset
    if (!ignore_link && bench.phy_held())
        bench.run_until([this] { return !bench.phy_held(); }, 40000 * fs_per_us, "the PHY to leave reset");
    queue(frame);
}

void EthernetPort::queue(const std::vector<std::uint8_t>& frame)
{
    for (int i = 0; i < 7; ++i)
        line.push_back(0x55);
    line.push_back(0xd5);
    for (std::uint8_t b : frame)
        line.push_back(b);
    for (int i = 0; i < 12; ++i)
        line.push_back(idle);
}

bool EthernetPort::exchange(std::uint8_t opcode, std::uint32_t address, int count,
                            const std::vector<std::uint32_t>& out, std::vector<std::uint32_t>& in)
{
    // a bridge that has failed three requests is not waited for again
    if (failures >= 3)
        return false;

    std::uint16_t number = opcode == op_open ? sequence : ++sequence;
    std::vector<std::uint8_t> frame;
    put(frame, bridge_mac, 6);
    put(frame, host_mac, 6);
    put(frame, 0x88b5, 2);
    put(frame, opcode, 1);
    put(frame, 0, 1);
    put(frame, number, 2);
    put(frame, 0, 2);
    put(frame, static_cast<std::uint64_t>(count), 2);
    put(frame, address, 4);
    for (std::uint32_t word : out)
        put(frame, word, 4);
    while (frame.size() < 60)
        frame.push_back(0);
    std::uint32_t fcs = crc32(frame, frame.size());
    for (int i = 0; i < 4; ++i)
        frame.push_back(static_cast<std::uint8_t>(fcs >> (8 * i)));

    last_frame = frame;
    last_status = 0xff;
    for (int attempt = 0; attempt < 4; ++attempt) {
        if (attempt)
            ++resends;
        send(frame);
        ++requests;
        bool matched = false;
        std::vector<std::uint8_t> answer;
        bench.wait_for([&] {
            while (!responses.empty() && !matched) {
                std::vector<std::uint8_t> response = std::move(responses.front());
                responses.pop_front();
                if (response.size() < 26)
                    continue;
                // a late copy of an earlier response is discarded
                if (get(response, 14, 1) != static_cast<std::uint64_t>(opcode | 0x80) ||
                    get(response, 16, 2) != number || (opcode == op_open && get(response, 22, 4) != address)) {
                    ++late_copies;
                    continue;
                }
                answer = std::move(response);
                matched = true;
            }
            return matched;
        }, 300 * fs_per_us);
        if (!matched)
            continue;

        if (get(answer, 0, 6) != host_mac || get(answer, 6, 6) != bridge_mac || get(answer, 12, 2) != 0x88b5)
            bench.log.error("bridge response to %02x has wrong addresses or EtherType", opcode);
        if (get(answer, 20, 2) != static_cast<std::uint64_t>(count) || get(answer, 22, 4) != address)
            bench.log.error("bridge response to %02x at %05x does not echo count and address", opcode, address);
        std::uint8_t status = static_cast<std::uint8_t>(get(answer, 15, 1));
        last_status = status;
        std::uint16_t response_epoch = static_cast<std::uint16_t>(get(answer, 18, 2));
        if (opcode == op_open)
            epoch = response_epoch;
        else if (response_epoch != epoch)
            bench.log.note("bridge epoch changed from %u to %u", epoch, response_epoch);
        if (status == status_closed) {
            // the bridge was reset, so the host reports it and opens a new session
            opened = false;
            ++closed;
            if (expect_closed)
                bench.log.note("bridge refused %02x at %05x with CLOSED", opcode, address);
            else
                bench.log.error("bridge refused %02x at %05x with CLOSED", opcode, address);
            return false;
        }
        if (status != status_done && status != status_replay) {
            bench.log.error("bridge answered %02x at %05x with status %02x", opcode, address, status);
            return false;
        }
        replays += status == status_replay;
        if (opcode == op_read || opcode == op_read_burst) {
            if (answer.size() < 26 + 4 * static_cast<size_t>(count)) {
                bench.log.error("bridge read response of %zu bytes is short", answer.size());
                return false;
            }
            in.resize(static_cast<size_t>(count));
            for (int i = 0; i < count; ++i)
                in[static_cast<size_t>(i)] = static_cast<std::uint32_t>(get(answer, 26 + 4 * static_cast<size_t>(i), 4));
        }
        return true;
    }
    bench.log.error("no bridge response to %02x at %05x after 4 attempts", opcode, address);
    if (++failures == 3)
        bench.log.error("three requests failed, later register accesses through the bridge are skipped");
    return false;
}

void EthernetPort::open()
{
    std::vector<std::uint32_t> none;
    opened = exchange(op_open, tag, 1, none, none);
}

std::uint32_t EthernetPort::read(std::uint32_t address)
{
    std::vector<std::uint32_t> data;
    read_burst(address, 1, data);
    return data.empty() ? 0 : data[0];
}

void EthernetPort::write(std::uint32_t address, std::uint32_t data)
{
    if (!opened)
        open();
    std::vector<std::uint32_t> in;
    exchange(op_write, address, 1, {data}, in);
}

void EthernetPort::read_burst(std::uint32_t address, int count, std::vector<std::uint32_t>& data)
{
    if (!opened)
        open();
    data.clear();
    for (int done = 0; done < count;) {
        int chunk = std::min(256, count - done);
        std::vector<std::uint32_t> part;
        if (!exchange(chunk == 1 ? op_read : op_read_burst, address + static_cast<std::uint32_t>(done), chunk, {}, part))
            part.assign(static_cast<size_t>(chunk), 0);
        data.insert(data.end(), part.begin(), part.end());
        done += chunk;
    }
}

void EthernetPort::write_burst(std::uint32_t address, const std::vector<std::uint32_t>& data)
{
    if (!opened)
        open();
    for (size_t done = 0; done < data.size();) {
        size_t chunk = std::min<size_t>(256, data.size() - done);
        std::vector<std::uint32_t> part(data.begin() + static_cast<std::ptrdiff_t>(done),
                                        data.begin() + static_cast<std::ptrdiff_t>(done + chunk));
        std::vector<std::uint32_t> in;
        exchange(chunk == 1 ? op_write : op_write_burst, address + static_cast<std::uint32_t>(done),
                 static_cast<int>(chunk), part, in);
        done += chunk;
    }
}

void RegisterPort::read_burst(std::uint32_t address, int count, std::vector<std::uint32_t>& data)
{
    data.clear();
    for (int i = 0; i < count; ++i)
        data.push_back(read(address + static_cast<std::uint32_t>(i)));
}

void RegisterPort::write_burst(std::uint32_t address, const std::vector<std::uint32_t>& data)
{
    for (size_t i = 0; i < data.size(); ++i)
        write(address + static_cast<std::uint32_t>(i), data[i]);
}

}
