import errno
import fcntl
import math
import select
import socket
import struct
import time
from dataclasses import dataclass

ETHERTYPE = 0x88B5
DEFAULT_BRIDGE_ADDRESS = bytes.fromhex("02004F545534")
SIM_LOCAL_ADDRESS = bytes.fromhex("020000000001")

# opcodes
READ = 0x01
WRITE = 0x02
READ_BURST = 0x03
WRITE_BURST = 0x04
SESSION_OPEN = 0x05
RESPONSE_FLAG = 0x80

OPCODE_NAMES = {
    READ: "READ",
    WRITE: "WRITE",
    READ_BURST: "READ_BURST",
    WRITE_BURST: "WRITE_BURST",
    SESSION_OPEN: "SESSION_OPEN",
}

# statuses
DONE = 0x00
REPLAY = 0x01
CLOSED = 0x02

STATUS_NAMES = {DONE: "DONE", REPLAY: "REPLAY", CLOSED: "CLOSED"}

HEADER_BYTES = 26
MINIMUM_FRAME_BYTES = 60
MAXIMUM_BURST = 256
ADDRESS_LIMIT = 0x100000

_HEADER = struct.Struct(">6s6sHBBHHHI")


class TransportError(OSError):
    pass


# frame helpers

def parse_address(text):
    digits = text.replace(":", "").replace("-", "").replace(".", "")
    if len(digits) != 12:
        raise ValueError("%r is not a MAC address" % text)
    return bytes.fromhex(digits)


def format_address(address):
    return ":".join("%02x" % byte for byte in address)


def pack_frame(destination, source, opcode, status, sequence, epoch, count, address,
               data=(), pad=False):
    if len(destination) != 6 or len(source) != 6:
        raise ValueError("MAC addresses are 6 bytes")
    frame = bytearray(_HEADER.pack(bytes(destination), bytes(source), ETHERTYPE, opcode, status,
                                   sequence & 0xFFFF, epoch & 0xFFFF, count, address))
    for word in data:
        frame += struct.pack(">I", word)
    if pad and len(frame) < MINIMUM_FRAME_BYTES:
        frame += bytes(MINIMUM_FRAME_BYTES - len(frame))
    return bytes(frame)


def build_request(destination, source, opcode, sequence, count, address, data=()):
    return pack_frame(destination, source, opcode, 0, sequence, 0, count, address, data)


@dataclass(frozen=True)
class Frame:
    destination: bytes
    source: bytes
    ethertype: int
    opcode: int
    status: int
    sequence: int
    epoch: int
    count: int
    address: int
    payload: bytes

    @property
    def is_response(self):
        return bool(self.opcode & RESPONSE_FLAG)

    @property
    def carries_data(self):
        operation = self.opcode & ~RESPONSE_FLAG
        if self.is_response:
            return operation in (READ, READ_BURST) and self.status in (DONE, REPLAY)
        return operation in (WRITE, WRITE_BURST)

    def words(self, count=None):
        if count is None:
            count = self.count if self.carries_data else 0
        if len(self.payload) < 4 * count:
            raise ValueError("frame holds %d data bytes, %d words need %d"
                             % (len(self.payload), count, 4 * count))
        return list(struct.unpack(">%dI" % count, self.payload[:4 * count]))

    @property
    def data(self):
        return self.words()


def parse_frame(frame):
    frame = bytes(frame)
    if len(frame) < HEADER_BYTES:
        raise ValueError("frame of %d bytes is shorter than the header" % len(frame))
    fields = _HEADER.unpack_from(frame)
    if fields[2] != ETHERTYPE:
        raise ValueError("EtherType 0x%04x" % fields[2])
    return Frame(*fields, payload=frame[HEADER_BYTES:])


# transports

class Transport:
    local_address = SIM_LOCAL_ADDRESS
    default_timeout = 0.005
    name = "transport"

    def send(self, frame):
        raise NotImplementedError

    def receive(self, deadline):
        raise NotImplementedError

    def now(self):
        raise NotImplementedError

    def close(self):
        pass

    def __enter__(self):
        return self

    def __exit__(self, *exception):
        self.close()


SIOCGIFHWADDR = 0x8927
PACKET_OUTGOING = 4


class RawTransport(Transport):
    default_timeout = 0.005

    def __init__(self, interface, local_address=None):
        self.name = interface
        try:
            self.socket = socket.socket(socket.AF_PACKET, socket.SOCK_RAW,
                                        socket.htons(ETHERTYPE))
        except PermissionError as error:
            raise TransportError(
                errno.EPERM, "a raw socket on %s needs CAP_NET_RAW (run as root, or grant "
                "cap_net_raw to the Python interpreter)" % interface) from error
        except OSError as error:
            raise TransportError(error.errno, "cannot open a raw socket: %s"
                                 % error.strerror) from error

        try:
            self.socket.bind((interface, ETHERTYPE))
            self.local_address = (bytes(local_address) if local_address is not None
                                  else self._hardware_address(interface))
        except OSError as error:
            self.socket.close()
            raise TransportError(error.errno, "cannot use interface %s: %s"
                                 % (interface, error.strerror)) from error
        if len(self.local_address) != 6:
            self.socket.close()
            raise TransportError(errno.EINVAL, "interface %s has no Ethernet address" % interface)

    def _hardware_address(self, interface):
        try:
            with open("/sys/class/net/%s/address" % interface) as file:
                return parse_address(file.read().strip())
        except (OSError, ValueError):
            pass
        request = struct.pack("256s", interface.encode()[:15])
        answer = fcntl.ioctl(self.socket.fileno(), SIOCGIFHWADDR, request)
        return answer[18:24]

    def send(self, frame):
        # pad here rather than trust every driver to do it
        if len(frame) < MINIMUM_FRAME_BYTES:
            frame = bytes(frame) + bytes(MINIMUM_FRAME_BYTES - len(frame))
        self.socket.send(frame)

    def receive(self, deadline):
        while True:
            remaining = deadline - self.now()
            if remaining <= 0:
                return None
            readable, _, _ = select.select([self.socket], [], [], remaining)
            if not readable:
                return None
            frame, address = self.socket.recvfrom(2048)

            # a packet socket also sees the frames that this host sends
            if address[2] == PACKET_OUTGOING:
                continue
            if len(frame) >= 14 and frame[12:14] == b"\x88\xb5":
                return frame

    def now(self):
        return time.monotonic()

    def close(self):
        self.socket.close()


class SimTransport(Transport):
    default_timeout = 0.0002
    PROTOCOL_VERSION = "1"

    def __init__(self, socket_path, local_address=None):
        self.name = socket_path
        self.local_address = (bytes(local_address) if local_address is not None
                              else SIM_LOCAL_ADDRESS)
        self._time_ns = 0
        try:
            self.socket = socket.socket(socket.AF_UNIX, socket.SOCK_STREAM)
            self.socket.connect(socket_path)
        except OSError as error:
            raise TransportError(error.errno, "cannot connect to the simulation server at %s: %s"
                                 % (socket_path, error.strerror)) from error
        self._reader = self.socket.makefile("rb")

        try:
            reply = self._command("hello").split()
        except TransportError:
            self.close()
            raise
        if reply[:3] != ["ok", "otn-sim", self.PROTOCOL_VERSION] or len(reply) != 4:
            self.close()
            raise TransportError(errno.EPROTO, "simulation server at %s answered hello with %r"
                                 % (socket_path, " ".join(reply)))
        self._set_time(reply[3])

    def _command(self, line):
        try:
            self.socket.sendall(line.encode("ascii") + b"\n")
            reply = self._reader.readline()
        except OSError as error:
            raise TransportError(error.errno, "simulation server connection failed: %s"
                                 % error.strerror) from error
        if not reply.endswith(b"\n"):
            raise TransportError(errno.ECONNRESET, "simulation server closed the connection "
                                 "after %r" % line[:40])
        return reply.decode("ascii").strip()

    def _set_time(self, text):
        try:
            self._time_ns = max(self._time_ns, int(text))
        except ValueError:
            raise TransportError(errno.EPROTO, "simulation server sent time %r" % text) from None

    def _expect_ok(self, line):
        reply = self._command(line)
        words = reply.split()
        if len(words) != 2 or words[0] != "ok":
            raise TransportError(errno.EPROTO, "simulation server answered %r with %r"
                                 % (line[:40], reply))
        self._set_time(words[1])

    def send(self, frame):
        self._expect_ok("send " + bytes(frame).hex())

    def receive(self, deadline):
        if self.now() >= deadline:
            return None

        # a deadline a rounding error past the server's time still needs the clock to move,
        # or a caller that waits for the deadline never gets there
        remaining_ns = max(1, math.ceil(round((deadline - self.now()) * 1e9, 3)))
        line = "recv %d" % remaining_ns
        reply = self._command(line)
        words = reply.split()
        if len(words) == 3 and words[0] == "frame":
            self._set_time(words[1])
            try:
                return bytes.fromhex(words[2])
            except ValueError:
                raise TransportError(errno.EPROTO, "simulation server sent frame %r"
                                     % words[2][:40]) from None
        if len(words) == 2 and words[0] == "timeout":
            self._set_time(words[1])
            return None
        raise TransportError(errno.EPROTO, "simulation server answered %r with %r"
                             % (line, reply))

    def now(self):
        return self._time_ns / 1e9

    def control(self, command):
        """Send one server command and return its reply line as it came, errors included."""
        reply = self._command(command)
        words = reply.split()
        timed = command.split()[:1] in (["time"], ["run"], ["fault"], ["reset"], ["line"])
        if timed and len(words) == 2 and words[0] == "ok" and words[1].isdigit():
            self._set_time(words[1])
        return reply

    def close(self):
        try:
            self._reader.close()
        except (OSError, AttributeError):
            pass
        self.socket.close()
