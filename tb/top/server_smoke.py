#!/usr/bin/env python3
import argparse
import os
import socket
import struct
import subprocess
import sys
import tempfile
import time

BRIDGE = bytes.fromhex("02004F545534")
HOST = bytes.fromhex("020000000001")
ETHERTYPE = 0x88B5
OPEN, READ = 0x05, 0x01
DONE, REPLAY = 0x00, 0x01


class Failure(Exception):
    pass


def request(opcode, sequence, address, count=1):
    return BRIDGE + HOST + struct.pack(">HBBHHHI", ETHERTYPE, opcode, 0, sequence, 0, count, address)


def parse(frame):
    if len(frame) < 26:
        raise Failure(f"response of {len(frame)} bytes")
    destination, source = frame[0:6], frame[6:12]
    ethertype, opcode, status, sequence, epoch, count, address = struct.unpack(">HBBHHHI", frame[12:26])
    if destination != HOST or source != BRIDGE or ethertype != ETHERTYPE:
        raise Failure(f"response header {frame[:14].hex()}")
    return opcode, status, sequence, epoch, count, address, frame[26:]


class Server:
    def __init__(self, simulator, path, extra):
        self.path = path
        started = time.monotonic()
        self.process = subprocess.Popen([simulator, "server", "--socket", path] + extra, stdout=subprocess.PIPE,
                                        text=True)
        self.output = []
        for line in self.process.stdout:
            self.output.append(line)
            if line.startswith("server ready"):
                break
        else:
            raise Failure("the server ended before it was ready:\n" + "".join(self.output[-20:]))
        self.ready_seconds = time.monotonic() - started
        self.socket = socket.socket(socket.AF_UNIX, socket.SOCK_STREAM)
        self.socket.connect(path)
        self.reader = self.socket.makefile("r")

    def command(self, line):
        self.socket.sendall((line + "\n").encode())
        reply = self.reader.readline().strip()
        if not reply:
            raise Failure(f"no reply to '{line.split()[0]}'")
        return reply

    def expect_ok(self, line):
        reply = self.command(line)
        if not reply.startswith("ok"):
            raise Failure(f"'{line}' answered '{reply}'")
        return reply

    def exchange(self, frame, timeout_ns=200000):
        self.expect_ok("send " + frame.hex())
        reply = self.command(f"recv {timeout_ns}").split()
        if reply[0] == "timeout":
            return None
        if reply[0] != "frame":
            raise Failure("recv answered " + " ".join(reply))
        return parse(bytes.fromhex(reply[2]))

    def finish(self):
        reply = self.command("quit")
        self.socket.close()
        rest, _ = self.process.communicate(timeout=600)
        self.output.append(rest)
        return reply, self.process.returncode


def smoke(server):
    reply = server.expect_ok("hello").split()
    if reply[1:3] != ["otn-sim", "1"]:
        raise Failure("hello answered " + " ".join(reply))

    tag = 0x51ED0001
    answer = server.exchange(request(OPEN, 0x100, tag))
    if answer is None or answer[:3] != (OPEN | 0x80, DONE, 0x100) or answer[5] != tag:
        raise Failure(f"session open answered {answer}")
    print(f"session open, epoch {answer[3]}")

    answer = server.exchange(request(READ, 0x101, 0x000))
    if answer is None or answer[:3] != (READ | 0x80, DONE, 0x101):
        raise Failure(f"read of ID answered {answer}")
    identity = struct.unpack(">I", answer[6][:4])[0]
    if identity != 0x4F545534:
        raise Failure(f"ID reads {identity:08x}")
    print(f"ID {identity:08x}")

    # the answer to the next read is lost, and the resend is answered from the cache
    server.expect_ok("fault drop-response 1")
    frame = request(READ, 0x102, 0x002)
    if server.exchange(frame) is not None:
        raise Failure("a response arrived that the fault should have dropped")
    answer = server.exchange(frame)
    if answer is None or answer[:3] != (READ | 0x80, REPLAY, 0x102):
        raise Failure(f"the resend answered {answer}")
    print("dropped response, resend answered REPLAY")

    status = server.expect_ok("status")
    if status != "ok errors 0":
        raise Failure("status answered " + status)


def measure(server, milliseconds):
    started = time.monotonic()
    before = int(server.expect_ok("time").split()[1])
    server.expect_ok(f"run {int(milliseconds * 1000000)}")
    after = int(server.expect_ok("time").split()[1])
    seconds = time.monotonic() - started
    return seconds / ((after - before) / 1e6)


def main():
    parser = argparse.ArgumentParser(description="smoke test of the simulation server")
    parser.add_argument("--sim", default=os.path.join(os.path.dirname(__file__), "../../build/tb_top/ethernet/tb_top_sim"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--skew", action="store_true")
    parser.add_argument("--measure", type=float, default=0, help="also run this many simulated ms and time them")
    args = parser.parse_args()

    with tempfile.TemporaryDirectory() as folder:
        extra = ["--seed", str(args.seed)] + (["--skew"] if args.skew else [])
        server = None
        try:
            server = Server(args.sim, os.path.join(folder, "sim.sock"), extra)
            print(f"server ready after {server.ready_seconds:.1f} s")
            smoke(server)
            if args.measure:
                print(f"{measure(server, args.measure):.2f} s a simulated ms over {args.measure} ms")
            reply, code = server.finish()
        except (Failure, OSError, subprocess.TimeoutExpired) as error:
            if server:
                server.process.kill()
                server.process.wait()
                sys.stdout.write("".join(server.output[-30:]))
            print(f"FAIL server smoke: {error}")
            return 1
    if reply != "ok pass" or code != 0:
        sys.stdout.write("".join(server.output[-30:]))
        print(f"FAIL server smoke: quit answered '{reply}', exit {code}")
        return 1
    print("PASS server smoke")
    return 0


if __name__ == "__main__":
    sys.exit(main())
