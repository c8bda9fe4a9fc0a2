import contextlib
import glob
import io
import json
import os
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
HOST = os.path.dirname(HERE)
REPOSITORY = os.path.dirname(HOST)
OTNCTL = os.path.join(HOST, "bin", "otnctl")
SIMULATOR = os.path.join(REPOSITORY, "build", "tb_top", "ethernet", "tb_top_sim")

if HOST not in sys.path:
    sys.path.insert(0, HOST)

from otnctl import cli  # noqa: E402
from otnctl.lock import lock_path  # noqa: E402
from otnctl.registers import RegisterMap, Registers  # noqa: E402
from otnctl.session import Session  # noqa: E402
from otnctl.transport import DEFAULT_BRIDGE_ADDRESS, SimTransport  # noqa: E402

# a frame of 1,088 core clocks at 60 MHz, in simulated seconds
FRAME = 1088 / 60e6
IDENTITY = 0x4F545534
SERVER_START_LIMIT = 120
SERVER_QUIT_LIMIT = 600
COMMAND_LIMIT = 1200


class Fatal(Exception):
    pass


def words_text(words):
    return ",".join("%08x" % word for word in words)


class Server:
    def __init__(self, simulator, directory, seed, skew=False, bad=False):
        self.path = os.path.join(directory, "sim.sock")
        self.log_path = os.path.join(directory, "server.log")
        self.command = [simulator, "server", "--socket", self.path, "--seed", str(seed)]
        if skew:
            self.command.append("--skew")
        if bad:
            self.command.append("--bad-expectation")
        self.process = None
        self.log = None

    def start(self):
        self.log = open(self.log_path, "w")
        self.process = subprocess.Popen(self.command, stdout=self.log, stderr=subprocess.STDOUT,
                                        stdin=subprocess.DEVNULL)
        deadline = time.monotonic() + SERVER_START_LIMIT
        while time.monotonic() < deadline:
            with open(self.log_path) as text:
                if any(line.startswith("server ready ") for line in text):
                    return
            if self.process.poll() is not None:
                raise Fatal("the server ended with status %d before it was ready"
                            % self.process.returncode)
            time.sleep(0.1)
        raise Fatal("the server was not ready within %d s" % SERVER_START_LIMIT)

    def quit(self):
        """The quit reply and the exit status of the server."""
        link = SimTransport(self.path)
        try:
            reply = link.control("quit")
        finally:
            link.close()
        status = self.process.wait(timeout=SERVER_QUIT_LIMIT)
        return reply, status

    def kill(self):
        if self.process is not None and self.process.poll() is None:
            self.process.kill()
            self.process.wait()
        if self.log is not None:
            self.log.close()
            self.log = None

    def tail(self, lines=12):
        try:
            with open(self.log_path) as text:
                return text.read().splitlines()[-lines:]
        except OSError:
            return []


class ScriptedTransport:
    """A simulation transport that runs chosen actions before chosen sends, so that a server
    command (a reset, a fault) falls at a given point of a session."""

    def __init__(self, inner):
        self.inner = inner
        self.name = inner.name
        self.local_address = inner.local_address
        self.default_timeout = inner.default_timeout
        self.sent = []
        self.actions = {}

    def before_send(self, count, action):
        # count 1 is the next frame sent
        self.actions.setdefault(len(self.sent) + count, []).append(action)

    def send(self, frame):
        for action in self.actions.pop(len(self.sent) + 1, []):
            action(self)
        self.sent.append(bytes(frame))
        self.inner.send(frame)

    def receive(self, deadline):
        return self.inner.receive(deadline)

    def now(self):
        return self.inner.now()

    def control(self, command):
        return self.inner.control(command)

    def close(self):
        self.inner.close()


class Context:
    def __init__(self, name, server, directory, bad):
        self.name = name
        self.server = server
        self.directory = directory
        self.bad = bad
        self.failures = []
        self.wrong_taken = False
        self.wrong_caught = False
        self.link_open = False
        self.started = time.monotonic()
        self.regmap = RegisterMap.load()

    # record

    def log(self, text):
        print("%7.1f s  %s" % (time.monotonic() - self.started, text), flush=True)

    def fail(self, text):
        self.failures.append(text)
        self.log("FAILED: " + text)

    def expect(self, condition, text):
        if not condition:
            self.fail(text)
        return bool(condition)

    def expect_equal(self, what, got, want, wrong=False):
        """With wrong set, a --bad run expects another value here: the test's own wrong
        expectation, which must then be seen failing."""
        if wrong and self.bad:
            self.wrong_taken = True
            want = want + 1 if isinstance(want, int) else "not %s" % (want,)
        if got == want:
            self.log("ok: %s = %s" % (what, show(got)))
            return True
        if wrong and self.bad:
            self.wrong_caught = True
        self.fail("%s is %s, expected %s" % (what, show(got), show(want)))
        return False

    # the program as a user runs it

    def cli(self, *arguments, expect_exit=0, bridge=None, text=False, timeout=COMMAND_LIMIT):
        """Runs otnctl as a process of its own. Returns the JSON document (or the text output
        with text set)."""
        if self.link_open:
            raise Fatal("otnctl started while the test holds the server connection")
        command = [sys.executable, OTNCTL, "--sim", self.server.path]
        if bridge is not None:
            command += ["--bridge", bridge]
        if not text:
            command.append("--json")
        command += [str(argument) for argument in arguments]
        shown = "otnctl " + " ".join(command[4:])
        started = time.monotonic()
        try:
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.PIPE,
                                    text=True, timeout=timeout, cwd=REPOSITORY,
                                    env=program_environment())
        except subprocess.TimeoutExpired:
            raise Fatal("%s did not end within %d s" % (shown, timeout))
        self.log("%s -> exit %d (%.1f s)" % (shown, result.returncode, time.monotonic() - started))
        if result.stderr.strip():
            for line in result.stderr.strip().splitlines()[-5:]:
                self.log("  stderr: " + line)
        self.expect(result.returncode == expect_exit, "%s exited %d, expected %d%s" % (
            shown, result.returncode, expect_exit, error_text(result.stdout)))
        if text:
            return result.stdout
        return self.parse_json(shown, result.stdout, result.returncode)

    def parse_json(self, shown, output, code):
        lines = [line for line in output.splitlines() if line.strip()]
        if len(lines) != 1:
            raise Fatal("%s printed %d lines, not one JSON object" % (shown, len(lines)))
        try:
            document = json.loads(lines[0])
        except ValueError as error:
            raise Fatal("%s printed no JSON: %s" % (shown, error))
        self.expect(document.get("exit") == code and document.get("ok") == (code == 0),
                    "%s: JSON exit %r and ok %r disagree with exit code %d"
                    % (shown, document.get("exit"), document.get("ok"), code))
        return document

    def cli_in_process(self, arguments, script, expect_exit=0):
        """Runs the otnctl command inside this process on a scripted transport, so that server
        commands fall between the frames that it sends. script(transport) arranges them."""
        if self.link_open:
            raise Fatal("otnctl started while the test holds the server connection")
        made = []

        def transport(path):
            scripted = ScriptedTransport(SimTransport(path))
            script(scripted)
            made.append(scripted)
            return scripted

        out = io.StringIO()
        err = io.StringIO()
        original = cli.SimTransport
        cli.SimTransport = transport
        try:
            code = cli.main(["--sim", self.server.path, "--json"] + [str(a) for a in arguments],
                            out=out, err=err)
        finally:
            cli.SimTransport = original
        shown = "otnctl " + " ".join(str(a) for a in arguments) + " (scripted)"
        self.log("%s -> exit %d" % (shown, code))
        self.expect(code == expect_exit, "%s exited %d, expected %d%s"
                    % (shown, code, expect_exit, error_text(out.getvalue())))
        return self.parse_json(shown, out.getvalue(), code)

    # the server

    @contextlib.contextmanager
    def link(self):
        """One connection to the server, for control commands and sessions of the library.
        The simulation stands still while no client is connected."""
        if self.link_open:
            raise Fatal("a second connection to the server from the test")
        transport = SimTransport(self.server.path)
        self.link_open = True
        try:
            yield transport
        finally:
            transport.close()
            self.link_open = False

    def control(self, command):
        with self.link() as link:
            return control(link, command)

    def run(self, seconds):
        self.control("run %d" % round(seconds * 1e9))

    def check(self, name, *arguments):
        """A server check. A failing check is a failure of the test, which goes on."""
        with self.link() as link:
            return self.check_on(link, name, *arguments)

    def check_on(self, link, name, *arguments):
        reply = link.control(" ".join(["check", name] + [str(a) for a in arguments]))
        self.log("check %s -> %s" % (name, reply[:200]))
        self.expect(reply.startswith("ok"), "check %s: %s" % (name, reply[:400]))
        return reply

    def session(self, link, bridge=DEFAULT_BRIDGE_ADDRESS):
        session = Session(link, bridge_address=bridge, tag=int.from_bytes(os.urandom(4), "big"))
        return session, Registers(session, self.regmap)


def control(link, command):
    reply = link.control(command)
    if not reply.startswith("ok"):
        raise Fatal("server command %r answered %r" % (command, reply))
    return reply


def run_on(link, seconds):
    control(link, "run %d" % round(seconds * 1e9))


def wait_on(link, read, done, limit, step, what):
    """Reads until done(value), running the simulation step seconds between reads, for at
    most limit simulated seconds."""
    deadline = link.now() + limit
    while True:
        value = read()
        if done(value):
            return value
        if link.now() >= deadline:
            raise Fatal("%s within %g ms (last value 0x%x)" % (what, limit * 1e3, value))
        run_on(link, step)


def remove_locks(folder):
    """The lock files that otnctl left for the sockets in a folder of the run, once no
    instance can run there."""
    head = lock_path(os.path.join(os.path.realpath(folder), ""), bytes(6)).rsplit("-", 1)[0]
    for path in glob.glob(head + "_*.lock"):
        try:
            os.remove(path)
        except OSError:
            pass


def program_environment():
    environment = dict(os.environ)
    environment.pop("OTNCTL_INTERFACE", None)
    environment.pop("OTNCTL_SIM", None)
    return environment


def error_text(output):
    try:
        document = json.loads(output.strip().splitlines()[-1])
        error = document.get("error")
        return " (%s: %s)" % (error["kind"], error["message"]) if error else ""
    except (ValueError, IndexError, KeyError, TypeError, AttributeError):
        return ""


def show(value):
    if isinstance(value, int) and not isinstance(value, bool) and value > 9:
        return "%d (0x%x)" % (value, value)
    return repr(value)
