import os
import time

from .transport import (ADDRESS_LIMIT, CLOSED, DEFAULT_BRIDGE_ADDRESS, DONE, MAXIMUM_BURST,
                        OPCODE_NAMES, READ, READ_BURST, REPLAY, RESPONSE_FLAG, SESSION_OPEN,
                        WRITE, WRITE_BURST, build_request, format_address, parse_frame)

BRIDGE_MAC_HI = 0x040
BRIDGE_MAC_LO = 0x041


class ProtocolError(Exception):
    pass


class NoResponse(ProtocolError):
    pass


class Closed(ProtocolError):
    pass


class BadResponse(ProtocolError):
    pass


def new_tag():
    # seconds in the upper half and the process number in the lower half differ between any
    # two programs that can still have frames in flight
    return (int(time.time()) & 0xFFFF) << 16 | (os.getpid() & 0xFFFF)


def describe(opcode, address, count):
    name = OPCODE_NAMES.get(opcode, "opcode 0x%02x" % opcode)
    if opcode == SESSION_OPEN:
        return "%s with tag 0x%08x" % (name, address)
    if count == 1:
        return "%s at 0x%05x" % (name, address)
    return "%s of %d words at 0x%05x" % (name, count, address)


def check_range(address, count):
    if address < 0 or count < 0 or address + count > ADDRESS_LIMIT:
        raise ValueError("words 0x%x to 0x%x lie outside the 20-bit address space"
                         % (address, address + count - 1))


def check_word(value):
    if not 0 <= value <= 0xFFFFFFFF:
        raise ValueError("0x%x is not a 32-bit word" % value)


def address_words(address):
    return [int.from_bytes(address[0:2], "big"), int.from_bytes(address[2:6], "big")]


class Session:
    def __init__(self, transport, bridge_address=DEFAULT_BRIDGE_ADDRESS, timeout=None,
                 attempts=8, tag=None, first_sequence=None):
        if attempts < 1:
            raise ValueError("attempts must be at least 1")
        self.transport = transport
        self.bridge_address = bytes(bridge_address)
        if len(self.bridge_address) != 6:
            raise ValueError("a bridge address is 6 bytes")
        self.timeout = transport.default_timeout if timeout is None else float(timeout)
        self.attempts = attempts
        self.tag = (new_tag() if tag is None else tag) & 0xFFFFFFFF
        if first_sequence is None:
            first_sequence = int.from_bytes(os.urandom(2), "big")
        self.sequence = (first_sequence - 1) & 0xFFFF

        self.is_open = False
        self.epoch = None
        self.open_epoch = None
        self.epoch_changes = []

        # statistics
        self.resends = 0
        self.replays = 0
        self.closed_count = 0
        self.opens = 0
        self.late_discards = 0
        self.fallbacks = 0

    # register access

    def open(self):
        self.is_open = False
        self._request(SESSION_OPEN, self.tag, 1)

    def read(self, address):
        check_range(address, 1)
        return self._request(READ, address, 1).words(1)[0]

    def write(self, address, value):
        check_range(address, 1)
        check_word(value)

        # a single word would move the bridge before the other half is written
        if address in (BRIDGE_MAC_HI, BRIDGE_MAC_LO):
            words = address_words(self.bridge_address)
            words[address - BRIDGE_MAC_HI] = value
            self.set_bridge_address((words[0] & 0xFFFF).to_bytes(2, "big")
                                    + words[1].to_bytes(4, "big"))
            return
        self._request(WRITE, address, 1, [value])

    def read_burst(self, address, count):
        check_range(address, count)
        words = []
        for first in range(address, address + count, MAXIMUM_BURST):
            size = min(MAXIMUM_BURST, address + count - first)
            words += self._request(READ_BURST, first, size).words(size)
        return words

    def write_burst(self, address, values):
        values = list(values)
        check_range(address, len(values))
        for value in values:
            check_word(value)

        if address <= BRIDGE_MAC_LO and address + len(values) > BRIDGE_MAC_HI:
            if address != BRIDGE_MAC_HI or len(values) != 2:
                raise ValueError("BRIDGE_MAC_HI and BRIDGE_MAC_LO are written together by "
                                 "one two-word burst (set_bridge_address)")
            self.set_bridge_address((values[0] & 0xFFFF).to_bytes(2, "big")
                                    + values[1].to_bytes(4, "big"))
            return

        for first in range(address, address + len(values), MAXIMUM_BURST):
            chunk = values[first - address:first - address + MAXIMUM_BURST]
            self._request(WRITE_BURST, first, len(chunk), chunk)

    def set_bridge_address(self, address):
        """The bridge answers this write from the new address, and every later frame must go
        there. If the answer is lost, resends to the old address are dropped, so the session
        gives up and finds the bridge with an open at the new address."""
        address = bytes(address)
        if len(address) != 6:
            raise ValueError("a bridge address is 6 bytes")
        if address[0] & 1:
            raise ValueError("%s is a group address, which the bridge never accepts"
                             % format_address(address))
        response = self._request(WRITE_BURST, BRIDGE_MAC_HI, 2, address_words(address),
                                 moving_to=address)
        self.bridge_address = response.source

    # exchange

    def _next_sequence(self):
        self.sequence = (self.sequence + 1) & 0xFFFF
        return self.sequence

    def _request(self, opcode, address, count, data=(), moving_to=None):
        if opcode != SESSION_OPEN and not self.is_open:
            self.open()

        sources = {self.bridge_address}
        if moving_to is not None:
            sources.add(moving_to)
        response = self._exchange(self.bridge_address, sources, opcode, address, count, data)
        if response is None:
            return self._give_up(opcode, address, count, moving_to)
        if opcode == SESSION_OPEN:
            self._opened(response)
        else:
            self._completed(response, opcode, address, count)
        return response

    def _exchange(self, destination, sources, opcode, address, count, data=()):
        sequence = self._next_sequence()
        frame = build_request(destination, self.transport.local_address, opcode, sequence,
                              count, address, data)
        for attempt in range(self.attempts):
            if attempt:
                self.resends += 1
            self.transport.send(frame)
            deadline = self.transport.now() + self.timeout
            while True:
                received = self.transport.receive(deadline)
                if received is None:
                    break
                response = self._match(received, sources, opcode, sequence, address)
                if response is not None:
                    return response
        return None

    def _match(self, received, sources, opcode, sequence, address):
        try:
            response = parse_frame(received)
        except ValueError:
            return None
        if response.destination != self.transport.local_address or response.source not in sources:
            return None
        if (response.opcode != opcode | RESPONSE_FLAG or response.sequence != sequence
                or (opcode == SESSION_OPEN
                    and (response.address != address or response.status != DONE))):
            self.late_discards += 1
            return None
        return response

    def _opened(self, response):
        self.epoch = response.epoch
        if response.count != 1:
            raise BadResponse("session open answered with count %d" % response.count)
        self.open_epoch = response.epoch
        self.is_open = True
        self.opens += 1

    def _completed(self, response, opcode, address, count):
        self.epoch = response.epoch
        request = describe(opcode, address, count)

        if response.status == CLOSED:
            self.is_open = False
            self.closed_count += 1
            raise Closed("%s refused (CLOSED): the bridge was reset while it was outstanding, "
                         "so it executed once or not at all" % request)
        if response.status not in (DONE, REPLAY):
            self.is_open = False
            raise BadResponse("%s answered with status 0x%02x" % (request, response.status))
        if response.count != count or response.address != address:
            self.is_open = False
            raise BadResponse("%s answered for %d words at 0x%05x"
                              % (request, response.count, response.address))
        if opcode in (READ, READ_BURST) and len(response.payload) < 4 * count:
            self.is_open = False
            raise BadResponse("%s answered with %d data bytes"
                              % (request, len(response.payload)))

        if response.status == REPLAY:
            self.replays += 1

        # a late copy of this program's own open has reopened the session after a reset
        if response.epoch != self.open_epoch:
            self.epoch_changes.append((self.open_epoch, response.epoch))
            self.open_epoch = response.epoch

    def _give_up(self, opcode, address, count, moving_to):
        """Before giving up, look for the bridge with an open at the address that it is moving
        to, then at the default address, which a bridge reset restores. An open answered at
        the default address means that the request executed once or not at all."""
        self.is_open = False
        silent = self.bridge_address
        request = describe(opcode, address, count)

        candidates = []
        for candidate in (moving_to, DEFAULT_BRIDGE_ADDRESS):
            if candidate is not None and candidate != silent and candidate not in candidates:
                candidates.append(candidate)
        for candidate in candidates:
            response = self._exchange(candidate, {candidate}, SESSION_OPEN, self.tag, 1)
            if response is None:
                continue
            self.fallbacks += 1
            self.bridge_address = candidate
            self._opened(response)
            if opcode == SESSION_OPEN or candidate == moving_to:
                return response
            self.closed_count += 1
            raise Closed("%s got no answer from %s, and the bridge now answers at its default "
                         "address %s after a reset, so the request executed once or not at all"
                         % (request, format_address(silent), format_address(candidate)))

        raise NoResponse("%s got no answer from %s after %d attempts"
                         % (request, format_address(silent), self.attempts))
