import ctypes
import json
import os
import select
import signal
import socket
import subprocess
import sys
import threading
import time
import traceback
import unittest

try:
    from .fake import ETHERTYPE, WRITE, Bridge, FakeTestCase
except ImportError:
    from fake import ETHERTYPE, WRITE, Bridge, FakeTestCase

HOST_SIDE = "otnhost0"
BRIDGE_SIDE = "otnbridge0"
CLONE_NEWNET = 0x40000000
SCRATCH = 0x00002
OH_TEMPLATE = 0x04000
CHILD_SECONDS = 60


class Responder(threading.Thread):
    def __init__(self, interface, bridge, drop=(), stray=False):
        super().__init__(daemon=True)
        self.bridge = bridge
        self.drop = set(drop)
        self.stray = stray
        self.answered = 0
        self.stop = threading.Event()
        self.socket = socket.socket(socket.AF_PACKET, socket.SOCK_RAW, socket.htons(ETHERTYPE))
        self.socket.bind((interface, ETHERTYPE))
        self.socket.settimeout(0.05)

    def run(self):
        while not self.stop.is_set():
            try:
                raw, where = self.socket.recvfrom(4096)
            except socket.timeout:
                continue
            if where[2] == socket.PACKET_OUTGOING:
                continue
            reply = self.bridge.serve(raw, time.monotonic())
            if reply is None:
                continue
            self.answered += 1
            if self.answered in self.drop:
                continue
            if self.stray:
                # another EtherType first, which the transport must never deliver
                self.socket.send(raw[6:12] + reply[6:12] + b"\x08\x00" + bytes(46))
            self.socket.send(reply)
        self.socket.close()


def enter_namespace():
    libc = ctypes.CDLL(None, use_errno=True)
    if libc.unshare(CLONE_NEWNET) != 0:
        error = ctypes.get_errno()
        raise OSError(error, "unshare(CLONE_NEWNET): " + os.strerror(error))


def ip(*arguments):
    return subprocess.run(("ip",) + arguments, check=True, capture_output=True,
                          text=True).stdout


def hardware_address(interface):
    fields = ip("-o", "link", "show", "dev", interface).split()
    return fields[fields.index("link/ether") + 1].replace(":", "") if "link/ether" in fields \
        else fields[fields.index("link/loopback") + 1].replace(":", "")


def exercise():
    # runs in a child process, so that the namespace and the interfaces go with it
    result = {"notes": []}
    try:
        enter_namespace()
        ip("link", "add", HOST_SIDE, "type", "veth", "peer", "name", BRIDGE_SIDE)
        ip("link", "set", HOST_SIDE, "up")
        ip("link", "set", BRIDGE_SIDE, "up")
        interface, peer = HOST_SIDE, BRIDGE_SIDE
        result["link"] = "veth pair in its own network namespace"
    except (OSError, subprocess.CalledProcessError) as error:
        result["notes"].append("veth pair not made (%s), loopback used" % error)
        interface = peer = "lo"
        result["link"] = "loopback"

    from otnctl.session import Session
    from otnctl.transport import RawTransport

    bridge = Bridge(epoch=2)
    # response 2 is that of the first write, so its resend is answered REPLAY
    responder = Responder(peer, bridge, drop={2}, stray=interface != "lo")
    responder.start()
    transport = RawTransport(interface)
    try:
        result["local_address"] = transport.local_address.hex()
        result["interface_address"] = hardware_address(interface)
        result["default_timeout"] = transport.default_timeout

        start = time.monotonic()
        result["idle_receive"] = transport.receive(transport.now() + 0.02)
        result["idle_wait"] = time.monotonic() - start

        session = Session(transport, tag=0x7A11AC75, first_sequence=0xFFF0)
        session.open()
        session.write(SCRATCH, 0x12345678)
        result["scratch"] = session.read(SCRATCH)
        words = [(0x3C000000 + 13 * i) & 0xFFFFFFFF for i in range(600)]
        session.write_burst(OH_TEMPLATE, words)
        result["burst_match"] = session.read_burst(OH_TEMPLATE, 600) == words
        result["replays"] = session.replays
        result["epoch"] = session.epoch
    finally:
        transport.close()
        responder.stop.set()
        responder.join(2.0)

    result["write_outcomes"] = bridge.outcomes(WRITE)
    result["most_executions"] = max(bridge.executions.values())
    result["sources"] = sorted({entry.frame.source.hex() for entry in bridge.served
                                if entry.outcome != "dropped"})
    result["dropped_by_parser"] = bridge.frames_dropped
    return result


def run_child(body, seconds):
    reader, writer = os.pipe()
    pid = os.fork()
    if pid == 0:
        status = 0
        try:
            os.close(reader)
            try:
                result = body()
            except BaseException:
                result = {"error": traceback.format_exc()}
            payload = json.dumps(result).encode()
            while payload:
                payload = payload[os.write(writer, payload):]
        except BaseException:
            status = 1
        finally:
            os._exit(status)
    os.close(writer)
    chunks = []
    deadline = time.monotonic() + seconds
    while True:
        left = deadline - time.monotonic()
        if left <= 0:
            os.kill(pid, signal.SIGKILL)
            os.waitpid(pid, 0)
            os.close(reader)
            return {"error": "raw transport exercise did not finish in %d s" % seconds}
        ready, _, _ = select.select([reader], [], [], left)
        if not ready:
            continue
        chunk = os.read(reader, 65536)
        if not chunk:
            break
        chunks.append(chunk)
    os.close(reader)
    os.waitpid(pid, 0)
    if not chunks:
        return {"error": "raw transport exercise ended without a result"}
    return json.loads(b"".join(chunks).decode())


class RawTransportTest(FakeTestCase):
    def test_session_over_raw_transport(self):
        if os.environ.get("OTN_RAW_TEST") == "skip":
            sys.stderr.write("\nraw transport test NOT RUN (OTN_RAW_TEST=skip)\n")
            self.skipTest("not run, OTN_RAW_TEST=skip")

        result = run_child(exercise, CHILD_SECONDS)
        if "error" in result:
            self.fail("raw transport test could not run or broke off (set OTN_RAW_TEST=skip "
                      "on a machine without CAP_NET_RAW):\n" + result["error"])
        for note in result["notes"]:
            sys.stderr.write("\nraw transport test: %s\n" % note)

        self.assertIsNone(result["idle_receive"])
        self.assertGreaterEqual(result["idle_wait"], 0.019)
        self.assertEqual(result["local_address"], result["interface_address"])
        self.assertEqual(result["sources"], [result["local_address"]])
        self.assertEqual(result["write_outcomes"], ["done", "replay"])
        self.assertEqual(result["most_executions"], 1)
        self.assertEqual(result["replays"], 1)
        self.assertEqual(result["epoch"], 2)
        self.assertTrue(result["burst_match"])
        self.check(result["scratch"], 0x12345678, "SCRATCH read over %s" % result["link"])


if __name__ == "__main__":
    unittest.main()
