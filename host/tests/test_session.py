import time
import unittest

try:
    from .fake import (BAD_MARK, CLOSED, DEFAULT_ADDRESS, DONE, HOST_ADDRESS, READ, READ_BURST,
                       REPLAY, RESPONSE, SESSION_OPEN, WRITE, WRITE_BURST, Bridge, FakeTestCase,
                       FakeTransport, Frame, request, response_words, ring_word)
except ImportError:
    from fake import (BAD_MARK, CLOSED, DEFAULT_ADDRESS, DONE, HOST_ADDRESS, READ, READ_BURST,
                      REPLAY, RESPONSE, SESSION_OPEN, WRITE, WRITE_BURST, Bridge, FakeTestCase,
                      FakeTransport, Frame, request, response_words, ring_word)

try:
    from otnctl.session import BadResponse, Closed, NoResponse, ProtocolError, Session
    IMPORT_ERROR = None
except Exception as error:
    IMPORT_ERROR = error

TAG = 0x1234ABCD
FIRST = 0x0100
NEW_ADDRESS = bytes.fromhex("02004F545599")

SCRATCH = 0x00002
TRACE_POST = 0x00102
OH_TEMPLATE = 0x04000
INJ_CTRL = 0x05000
TRACE_RING = 0x80000


class SessionCase(FakeTestCase):
    def setUp(self):
        if IMPORT_ERROR is not None:
            self.fail("otnctl.session cannot be imported: %r" % IMPORT_ERROR)
        self.fake = FakeTransport(bridge=Bridge(epoch=5))
        self.registers = self.fake.bridge.registers

    def session(self, **options):
        options.setdefault("tag", TAG)
        options.setdefault("first_sequence", FIRST)
        return Session(self.fake, **options)

    def opened(self, **options):
        session = self.session(**options)
        session.open()
        return session

    def sent_since(self, start):
        return self.fake.sent_frames()[start:]

    def outcomes(self, opcode):
        return self.fake.bridge.outcomes(opcode)


class OpenTest(SessionCase):
    def test_open_carries_tag_and_is_resent_until_done(self):
        self.fake.requests.lose(1, times=2)
        session = self.session()
        session.open()

        sent = self.fake.sent_frames()
        self.assertEqual(len(sent), 3)
        for frame in sent:
            self.assertEqual((frame.opcode, frame.sequence, frame.address, frame.count),
                             (SESSION_OPEN, FIRST, TAG, 1))
            self.assertEqual(frame.destination, DEFAULT_ADDRESS)
            self.assertEqual(frame.source, self.fake.local_address)
        self.assertTrue(session.is_open)
        self.assertTrue(self.fake.bridge.session_open)
        self.assertEqual(session.open_epoch, 5)
        self.assertEqual(session.resends, 2)
        self.check(self.outcomes(SESSION_OPEN), ["open"], "opens served by the bridge")
        self.assert_protocol(self.fake)

    def test_open_response_lost_and_open_resent(self):
        self.fake.responses.lose(1)
        session = self.session()
        session.open()

        self.assertTrue(session.is_open)
        self.assertEqual(session.resends, 1)
        self.check(self.outcomes(SESSION_OPEN), ["open", "open"], "opens served by the bridge")
        self.assert_protocol(self.fake)

    def test_first_access_opens_the_session(self):
        session = self.session()
        value = session.read(0x00000)

        opcodes = [frame.opcode for frame in self.fake.sent_frames()]
        self.assertEqual(opcodes, [SESSION_OPEN, READ])
        self.assertEqual(session.opens, 1)
        self.check(value, 0x4F545534, "ID read through a new session")
        self.assert_protocol(self.fake)

    def test_late_open_response_of_earlier_program_discarded(self):
        # an earlier program opened with the same sequence number and left a write with the
        # next one in the cache
        bridge = self.fake.bridge
        stale = bridge.serve(request(SESSION_OPEN, FIRST, 0x0BADCAFE))
        bridge.serve(request(WRITE, FIRST + 1, SCRATCH, data=[0xDEAD0001]))
        self.assertEqual(self.registers.peek(SCRATCH), 0xDEAD0001)

        self.fake.requests.lose(1)
        self.fake.inject_response(stale)
        session = self.session()
        session.write(SCRATCH, 0x00C0FFEE)

        opens = [entry.frame for entry in self.fake.served(outcome="open")
                 if entry.frame.address == TAG]
        self.assertEqual(len(opens), 1)
        self.assertGreaterEqual(session.late_discards, 1)
        self.assertEqual(self.outcomes(WRITE), ["done", "done"])
        self.check(self.registers.peek(SCRATCH), 0x00C0FFEE, "SCRATCH after the new write")
        self.assert_protocol(self.fake)


class RetryTest(SessionCase):
    def test_lost_request_resent(self):
        session = self.opened()
        self.registers.set(SCRATCH, 0x11112222)
        self.fake.requests.lose(1)
        value = session.read(SCRATCH)

        self.assertEqual(session.resends, 1)
        self.assertEqual(session.replays, 0)
        self.assertEqual(self.outcomes(READ), ["done"])
        self.check(value, 0x11112222, "read after a lost request")
        self.assert_protocol(self.fake)

    def test_lost_response_answered_replay_and_executed_once(self):
        session = self.opened()
        self.fake.responses.lose(1)
        session.write(INJ_CTRL, 0x101)
        self.assertEqual(self.outcomes(WRITE), ["done", "replay"])
        self.assertEqual(session.replays, 1)

        self.registers.set(SCRATCH, 0x55AA55AA)
        self.fake.responses.lose(1)
        value = session.read(SCRATCH)
        self.assertEqual(value, 0x55AA55AA)
        self.assertEqual(self.outcomes(READ), ["done", "replay"])
        self.assertEqual(session.replays, 2)
        self.assertEqual(session.resends, 2)
        self.check(self.registers.arms, [0x101], "INJ_CTRL arms")
        self.assert_protocol(self.fake)

    def test_duplicated_request_executed_once(self):
        session = self.opened()
        self.fake.requests.duplicate(1)
        session.write(INJ_CTRL, 0x1)
        self.registers.set(SCRATCH, 0x0D0D0D0D)
        value = session.read(SCRATCH)

        self.assertEqual(value, 0x0D0D0D0D)
        self.assertEqual(self.outcomes(WRITE), ["done", "replay"])
        self.assertEqual(session.resends, 0)
        self.assertGreaterEqual(session.late_discards, 1)
        self.check(self.registers.arms, [0x1], "INJ_CTRL arms")
        self.assert_protocol(self.fake)

    def test_duplicated_response_discarded(self):
        session = self.opened()
        self.registers.set(0x04000, 0x01010101)
        self.registers.set(0x04001, 0x02020202)
        self.fake.responses.duplicate(1)
        first = session.read(0x04000)
        second = session.read(0x04001)

        self.assertEqual(first, 0x01010101)
        self.assertGreaterEqual(session.late_discards, 1)
        self.assertEqual(session.resends, 0)
        self.check(second, 0x02020202, "read after a duplicated response")
        self.assert_protocol(self.fake)

    def test_delayed_response_after_resend_and_late_replay_discarded(self):
        session = self.opened()
        self.fake.responses.delay(1, 1.5 * self.fake.default_timeout)
        session.write(INJ_CTRL, 0x2)
        self.registers.set(SCRATCH, 0x77777777)
        value = session.read(SCRATCH)

        self.assertEqual(value, 0x77777777)
        self.assertEqual(self.outcomes(WRITE), ["done", "replay"])
        self.assertEqual(session.resends, 1)
        self.assertEqual(session.replays, 0)
        self.assertGreaterEqual(session.late_discards, 1)
        self.check(self.registers.arms, [0x2], "INJ_CTRL arms")
        self.assert_protocol(self.fake)

    def test_late_copies_of_older_sequences_discarded(self):
        session = self.opened()
        for offset, value in enumerate((0xAAAA0000, 0xBBBB0000, 0xCCCC0000)):
            self.registers.set(OH_TEMPLATE + offset, value)
        session.read(OH_TEMPLATE)
        session.read(OH_TEMPLATE + 1)
        older = [raw for _, raw in self.fake.delivered[-2:]]

        # the next request's sequence number under another opcode
        following = (FIRST + 3) & 0xFFFF
        wrong_opcode = Frame(HOST_ADDRESS, DEFAULT_ADDRESS, WRITE | RESPONSE, following, 1,
                             OH_TEMPLATE + 2, status=DONE, epoch=5).encode()
        wrong_open = Frame(HOST_ADDRESS, DEFAULT_ADDRESS, SESSION_OPEN | RESPONSE, following, 1,
                           TAG, status=DONE, epoch=5).encode()
        for raw in older + [wrong_opcode, wrong_open]:
            self.fake.inject_response(raw)
        value = session.read(OH_TEMPLATE + 2)

        self.assertGreaterEqual(session.late_discards, 4)
        self.assertEqual(session.resends, 0)
        self.check(value, 0xCCCC0000, "read with late copies in front of its response")
        self.assert_protocol(self.fake)

    def test_matched_response_with_wrong_count_is_bad(self):
        session = self.opened()
        self.fake.requests.lose(1)
        wrong = Frame(HOST_ADDRESS, DEFAULT_ADDRESS, READ | RESPONSE, FIRST + 1, 2, SCRATCH,
                      [1, 2], status=DONE, epoch=5).encode()
        self.fake.inject_response(wrong)
        raised = None
        try:
            session.read(SCRATCH)
        except ProtocolError as error:
            raised = error
        self.check(type(raised), BadResponse, "exception for a matched response of 2 words")
        self.assert_protocol(self.fake)


class ResetTest(SessionCase):
    def test_epoch_change_recorded(self):
        # a late copy of the program's own open reopens the session after a core reset
        self.fake.requests.duplicate(1, delay=self.fake.default_timeout / 2)
        self.fake.reset_on_request(1, "core", "after")
        session = self.session()
        session.open()
        self.assertEqual(session.open_epoch, 5)

        self.registers.set(SCRATCH, 0x0000600D)
        first = session.read(SCRATCH)
        second = session.read(0x00000)

        self.assertEqual((first, second), (0x0000600D, 0x4F545534))
        self.assertEqual(self.outcomes(SESSION_OPEN), ["open", "open"])
        self.assertEqual(self.outcomes(READ), ["done", "done"])
        self.assertEqual(self.fake.bridge.epoch, 6)
        self.assertEqual(session.epoch, 6)
        self.assertEqual(session.closed_count, 0)
        self.assertTrue(session.is_open)
        self.check(session.epoch_changes, [(5, 6)], "epoch changes")
        self.assert_protocol(self.fake)

    def closed_case(self, side, phase, epoch_after):
        session = self.opened()
        if phase == "refused":
            self.fake.answer_closed(1)
        else:
            self.fake.reset_on_request(1, side, phase)
        with self.assertRaises(Closed):
            session.write(INJ_CTRL, 0x3)
        self.assertFalse(session.is_open)
        self.assertEqual(session.closed_count, 1)
        self.assertIn("closed", self.outcomes(WRITE))

        start = len(self.fake.sent)
        self.registers.set(SCRATCH, 0x0C105ED0)
        value = session.read(SCRATCH)
        after = self.sent_since(start)
        self.assertEqual([frame.opcode for frame in after], [SESSION_OPEN, READ])
        self.assertEqual(value, 0x0C105ED0)
        self.assertTrue(session.is_open)
        self.assertEqual(session.opens, 2)
        self.assertEqual(session.open_epoch, epoch_after)
        self.assertEqual(self.fake.bridge.epoch, epoch_after)
        return session

    def test_closed_after_core_reset_with_request_executed(self):
        self.closed_case("core", "executed", 6)
        self.check(self.registers.arms, [0x3], "INJ_CTRL arms")
        self.assert_protocol(self.fake)

    def test_closed_after_core_reset_with_request_dropped(self):
        self.closed_case("core", "dropped", 6)
        self.check(self.registers.arms, [], "INJ_CTRL arms")
        self.assert_protocol(self.fake)

    def test_closed_after_mac_reset_with_request_executed(self):
        self.closed_case("mac", "executed", 6)
        self.check(self.registers.arms, [0x3], "INJ_CTRL arms")
        self.assert_protocol(self.fake)

    def test_closed_after_mac_reset_with_frame_lost(self):
        self.closed_case("mac", "before", 6)
        self.check(self.registers.arms, [], "INJ_CTRL arms")
        self.assert_protocol(self.fake)

    def test_closed_after_reset_of_both_sides(self):
        session = self.closed_case("both", "executed", 0)
        self.check(session.open_epoch, 0, "epoch after a reset of both sides")
        self.assert_protocol(self.fake)

    def test_closed_answered_at_once(self):
        session = self.closed_case("core", "refused", 6)
        self.assertEqual(self.registers.arms, [])
        self.check(session.resends, 0, "resends before CLOSED")
        self.assert_protocol(self.fake)

    def test_give_up_raises_no_response_and_next_access_reopens(self):
        session = self.opened(attempts=3)
        self.fake.responses.lose(1, times=3)
        with self.assertRaises(NoResponse):
            session.write(INJ_CTRL, 0x1)
        copies = [frame for frame in self.fake.sent_frames() if frame.opcode == WRITE]
        self.assertEqual(len(copies), 3)
        self.assertEqual(self.outcomes(WRITE), ["done", "replay", "replay"])
        self.assertFalse(session.is_open)

        start = len(self.fake.sent)
        self.registers.set(SCRATCH, 0x600D600D)
        value = session.read(SCRATCH)
        after = self.sent_since(start)
        self.assertEqual([frame.opcode for frame in after], [SESSION_OPEN, READ])
        self.assertEqual(value, 0x600D600D)
        self.assertEqual(session.opens, 2)
        self.check(self.registers.arms, [0x1], "INJ_CTRL arms")
        self.assert_protocol(self.fake)

    def test_abandoned_request_executes_at_most_once(self):
        # every copy of the write is still on the link when the program gives up
        session = self.opened(attempts=3)
        self.fake.requests.delay(1, 3.5 * self.fake.default_timeout)
        with self.assertRaises(NoResponse):
            session.write(INJ_CTRL, 0x2)
        self.registers.set(SCRATCH, 0x0000ABCD)
        value = session.read(SCRATCH)
        self.fake.drain()

        self.assertEqual(value, 0x0000ABCD)
        self.assertEqual(self.outcomes(WRITE), ["done", "replay", "replay"])
        self.assertEqual(self.outcomes(SESSION_OPEN), ["open", "open"])
        self.check(self.registers.arms, [0x2], "INJ_CTRL arms")
        self.assert_protocol(self.fake)


class SequenceTest(SessionCase):
    def test_sequence_wraps_after_65535(self):
        session = self.session(first_sequence=65533)
        # responses: 1 open, 2 and 3 the reads at 65534 and 65535, 4 the read at 0
        self.fake.responses.duplicate(3)
        self.fake.responses.lose(4)
        values = [session.read(TRACE_RING + i) for i in range(5)]

        self.assertEqual(values, [ring_word(TRACE_RING + i) for i in range(5)])
        self.assertEqual(session.replays, 1)
        self.assertGreaterEqual(session.late_discards, 1)
        sequences = []
        for number in self.fake.sequences():
            if not sequences or sequences[-1] != number:
                sequences.append(number)
        self.check(sequences, [65533, 65534, 65535, 0, 1, 2], "sequence numbers sent")
        self.assert_protocol(self.fake)

    def test_bursts_split_at_256_words(self):
        session = self.opened()
        values = [(0x5A000000 + 7 * i) & 0xFFFFFFFF for i in range(600)]
        self.fake.responses.lose(2)
        session.write_burst(OH_TEMPLATE, values)
        writes = [(frame.address, frame.count) for frame in self.fake.sent_frames()
                  if frame.opcode == WRITE_BURST]
        self.assertEqual(sorted(set(writes)), [(0x04000, 256), (0x04100, 256), (0x04200, 88)])
        self.assertEqual([self.registers.peek(OH_TEMPLATE + i) for i in range(600)], values)
        self.assertEqual(self.outcomes(WRITE_BURST), ["done", "done", "replay", "done"])

        start = len(self.fake.sent)
        self.fake.responses.lose(2)
        words = session.read_burst(TRACE_RING + 5, 600)
        reads = [(frame.address, frame.count) for frame in self.sent_since(start)]
        self.assertEqual(reads, [(0x80005, 256), (0x80105, 256), (0x80105, 256), (0x80205, 88)])
        self.assertEqual(self.outcomes(READ_BURST), ["done", "done", "replay", "done"])
        self.check(words, [ring_word(TRACE_RING + 5 + i) for i in range(600)],
                   "600 words read in three bursts")
        self.assert_protocol(self.fake)

    def test_timeouts_on_transport_clock(self):
        # the fake clock starts far from any wall clock and moves only while receive waits
        self.fake = FakeTransport(bridge=Bridge(epoch=5), start=50000.0, default_timeout=0.4)
        self.registers = self.fake.bridge.registers
        wall = time.monotonic()
        session = self.opened(attempts=4)

        self.fake.responses.delay(1, 0.3)
        session.write(SCRATCH, 0x1)
        self.assertEqual(session.resends, 0)

        self.fake.responses.lose(1, times=4)
        with self.assertRaises(NoResponse):
            session.read(SCRATCH)
        sends = [moment for moment, raw in self.fake.sent
                 if Frame.decode(raw).opcode == READ]
        self.assertEqual(len(sends), 4)
        for earlier, later in zip(sends, sends[1:]):
            self.assertAlmostEqual(later - earlier, 0.4, delta=1e-6)
        self.assertAlmostEqual(self.fake.now() - sends[-1], 0.4, delta=1e-6)
        self.assertLess(time.monotonic() - wall, 1.0)

        explicit = FakeTransport(bridge=Bridge(epoch=5), start=50000.0, default_timeout=0.4)
        explicit.responses.lose(1)
        Session(explicit, timeout=0.05, tag=TAG, first_sequence=FIRST).open()
        gap = explicit.sent[1][0] - explicit.sent[0][0]
        self.check(round(gap, 6), 0.05, "resend interval with an explicit timeout")
        self.assert_protocol(self.fake)
        self.assert_protocol(explicit)


class AddressTest(SessionCase):
    def test_address_change_then_reads(self):
        session = self.opened()
        session.set_bridge_address(NEW_ADDRESS)

        changes = [frame for frame in self.fake.sent_frames() if frame.opcode == WRITE_BURST]
        self.assertEqual(len({frame.sequence for frame in changes}), 1)
        frame = changes[0]
        self.assertEqual((frame.address, frame.count, frame.data[:2]),
                         (0x040, 2, [0x00000200, 0x4F545599]))
        self.assertEqual(frame.destination, DEFAULT_ADDRESS)
        self.assertEqual(self.fake.bridge.address, NEW_ADDRESS)
        answer = self.fake.delivered_frames()[-1]
        self.assertEqual((answer.opcode, answer.source), (WRITE_BURST | RESPONSE, NEW_ADDRESS))
        self.assertEqual(session.bridge_address, NEW_ADDRESS)

        start = len(self.fake.sent)
        self.registers.set(SCRATCH, 0x00ADD2E5)
        first = session.read(SCRATCH)
        self.fake.responses.lose(1)
        second = session.read(0x00000)
        after = self.sent_since(start)
        self.assertTrue(all(frame.destination == NEW_ADDRESS for frame in after))
        self.assertEqual(self.outcomes(READ), ["done", "done", "replay"])
        self.assertEqual(first, 0x00ADD2E5)
        self.check(second, 0x4F545534, "ID read at the new address")
        self.assert_protocol(self.fake)

    def test_address_change_with_answer_lost_executes_once(self):
        # resends to the old address are dropped by the bridge, so the session cannot tell
        # whether the change took effect
        session = self.opened(attempts=3)
        self.fake.responses.lose(1)
        try:
            session.set_bridge_address(NEW_ADDRESS)
            moved = True
        except ProtocolError:
            moved = False
        self.assertEqual(self.fake.bridge.address, NEW_ADDRESS)
        if moved:
            self.assertEqual(session.bridge_address, NEW_ADDRESS)
            self.assertEqual(session.read(0x00000), 0x4F545534)
        self.check(self.fake.bridge.executed(WRITE_BURST, 0x040), 1, "address changes executed")
        self.assert_protocol(self.fake)

    def reset_after_change(self, side, phase):
        session = self.opened()
        session.set_bridge_address(NEW_ADDRESS)
        self.registers.set(SCRATCH, 0x11110000)
        self.assertEqual(session.read(SCRATCH), 0x11110000)

        self.mark = len(self.fake.bridge.served)
        if phase is None:
            self.fake.reset_bridge(side)
        else:
            self.fake.reset_on_request(1, side, phase)
        with self.assertRaises((NoResponse, Closed)):
            session.write(INJ_CTRL, 0x1)

        start = len(self.fake.sent)
        self.registers.set(SCRATCH, 0x22220000)
        value = session.read(SCRATCH)
        self.assertEqual(value, 0x22220000)
        return session, self.sent_since(start)

    def opens_served_at(self, address):
        return [entry for entry in self.fake.bridge.served[self.mark:]
                if entry.outcome == "open" and entry.response.source == address]

    def test_bridge_reset_after_address_change_answered_at_default(self):
        session, after = self.reset_after_change("mac", None)
        self.assertEqual(self.fake.bridge.address, DEFAULT_ADDRESS)
        self.assertGreaterEqual(len(self.opens_served_at(DEFAULT_ADDRESS)), 1)
        self.assertEqual(after[-1].opcode, READ)
        self.assertEqual(after[-1].destination, DEFAULT_ADDRESS)
        self.assertEqual(self.registers.arms, [])
        self.check(session.bridge_address, DEFAULT_ADDRESS, "session address after the reset")
        self.assert_protocol(self.fake)

    def test_bridge_reset_mid_request_after_address_change(self):
        session, after = self.reset_after_change("mac", "executed")
        self.assertGreaterEqual(len(self.opens_served_at(DEFAULT_ADDRESS)), 1)
        self.assertEqual(session.bridge_address, DEFAULT_ADDRESS)
        self.assertEqual(after[-1].destination, DEFAULT_ADDRESS)
        self.check(self.registers.arms, [0x1], "INJ_CTRL arms")
        self.assert_protocol(self.fake)

    def test_core_reset_after_address_change_keeps_address(self):
        session, after = self.reset_after_change("core", "executed")
        self.assertEqual(self.fake.bridge.address, NEW_ADDRESS)
        self.assertEqual(session.closed_count, 1)
        self.assertEqual([frame.opcode for frame in after], [SESSION_OPEN, READ])
        self.assertTrue(all(frame.destination == NEW_ADDRESS for frame in after))
        self.assertEqual(self.registers.arms, [0x1])
        self.check(session.bridge_address, NEW_ADDRESS, "session address after a core reset")
        self.assert_protocol(self.fake)


class FakeBridgeTest(FakeTestCase):
    # the fake itself against the host protocol

    def serve(self, bridge, raw):
        reply = bridge.serve(raw)
        if reply is None:
            return None
        frame = Frame.decode(reply)
        frame.data = frame.data[:response_words(frame)]
        return frame

    def test_closed_until_open_and_replay_of_cached_request(self):
        bridge = Bridge(epoch=9)
        refused = self.serve(bridge, request(WRITE, 7, SCRATCH, data=[5]))
        self.assertEqual((refused.status, refused.opcode), (CLOSED, WRITE | RESPONSE))
        self.assertEqual(bridge.registers.peek(SCRATCH), 0)

        opened = self.serve(bridge, request(SESSION_OPEN, 7, 0xFEEDF00D))
        self.assertEqual((opened.status, opened.address, opened.epoch), (DONE, 0xFEEDF00D, 9))
        self.assertEqual(len(opened.encode(pad=False)), 26)

        read = self.serve(bridge, request(READ_BURST, 8, 0x00000, count=3))
        self.assertEqual(read.data, [0x4F545534, 0, 0])
        replay = self.serve(bridge, request(WRITE, 8, SCRATCH, data=[6]))
        self.assertEqual((replay.status, replay.opcode, replay.count, replay.address),
                         (REPLAY, READ_BURST | RESPONSE, 3, 0x00000))
        self.assertEqual(bridge.registers.peek(SCRATCH), 0)
        self.check(replay.data, [0x4F545534, 0, 0], "data of the replay")

    def test_epoch_rules_and_address_change(self):
        bridge = Bridge(epoch=3)
        self.serve(bridge, request(SESSION_OPEN, 1, 1))
        moved = self.serve(bridge, request(WRITE_BURST, 2, 0x040, count=2,
                                           data=[0x0200, 0x4F545599]))
        self.assertEqual(moved.source, NEW_ADDRESS)
        self.assertIsNone(self.serve(bridge, request(READ, 3, 0x042)))
        status = self.serve(bridge, request(READ, 3, 0x042, destination=NEW_ADDRESS))
        self.assertEqual(status.data, [(1 << 16) | 3])

        bridge.reset("core")
        self.assertEqual((bridge.epoch, bridge.address, bridge.session_open),
                         (4, NEW_ADDRESS, False))
        bridge.reset("mac")
        self.assertEqual((bridge.epoch, bridge.address), (5, DEFAULT_ADDRESS))
        bridge.reset("both")
        self.check(bridge.epoch, 0, "epoch after a reset of both sides")

    def test_links_keep_order(self):
        fake = FakeTransport()
        fake.requests.delay(1, 0.5)
        fake.send(request(SESSION_OPEN, 1, 1))
        fake.send(request(READ, 2, 0x00000))
        fake.send(request(READ, 3, 0x00000))
        answers = [fake.receive(fake.now() + 1.0) for _ in range(3)]
        sequences = [Frame.decode(raw).sequence for raw in answers]
        self.assertIsNone(fake.receive(fake.now() + 1.0))
        self.check(sequences, [1, 2, 3], "responses in order behind a delayed frame")


if __name__ == "__main__":
    unittest.main()
