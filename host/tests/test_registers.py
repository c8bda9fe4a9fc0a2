import json
import os
import unittest

try:
    from .fake import WRITE, WRITE_BURST, Bridge, FakeTestCase, FakeTransport
except ImportError:
    from fake import WRITE, WRITE_BURST, Bridge, FakeTestCase, FakeTransport

try:
    from otnctl import registers as registers_module
    from otnctl.registers import ReadbackError, Registers
    from otnctl.session import ProtocolError, Session
    IMPORT_ERROR = None
except Exception as error:
    IMPORT_ERROR = error

ID = 0x00000
SCRATCH = 0x00002
RESET_CTRL = 0x00004
LINE_CTRL = 0x00010
RX_LANE_DELAY = 0x00020
TRACE_CTRL = 0x00100
CORE_STATUS = 0x01001
ALARM_LATCH = 0x01002
OH_TEMPLATE = 0x04000
INJ_CTRL = 0x05000


def span(bits):
    if ":" in bits:
        high, low = bits.split(":")
        return int(high), int(low)
    return int(bits), int(bits)


class RegisterCase(FakeTestCase):
    def setUp(self):
        if IMPORT_ERROR is not None:
            self.fail("otnctl.registers cannot be imported: %r" % IMPORT_ERROR)
        path = os.path.join(os.path.dirname(registers_module.__file__), "regmap.json")
        with open(path) as table:
            self.table = {entry["name"]: entry for entry in json.load(table)["registers"]}
        self.fake = FakeTransport(bridge=Bridge(epoch=1))
        self.file = self.fake.bridge.registers
        self.session = Session(self.fake, tag=0x5EED0001, first_sequence=0x2000)
        self.registers = Registers(self.session)

    def field(self, register, bit):
        self.assertIn(register, self.table, "register missing from the table")
        for entry in self.table[register]["fields"]:
            high, low = span(entry["bits"])
            if low <= bit <= high:
                return entry["name"], entry["class"]
        self.fail("%s has no field at bit %d in the table" % (register, bit))

    def executed_writes(self):
        return self.fake.bridge.executed(WRITE) + self.fake.bridge.executed(WRITE_BURST)


class FieldClassTest(RegisterCase):
    def test_write_one_to_clear_field_clears_only_its_bit(self):
        self.file.set(ALARM_LATCH, 0x7)
        oof_seen, kind = self.field("ALARM_LATCH", 0)
        lof_seen, _ = self.field("ALARM_LATCH", 1)
        self.assertEqual(kind, "w1c")
        self.assertEqual(self.registers.read_field("ALARM_LATCH", lof_seen), 1)

        self.registers.write_field("ALARM_LATCH", oof_seen, 1)
        self.assertEqual(self.file.writes(ALARM_LATCH), [0x1])
        self.check(self.file.peek(ALARM_LATCH), 0x6, "ALARM_LATCH after clearing OOF seen")
        self.assert_protocol(self.fake)

    def test_reset_write_reported_although_it_reads_zero(self):
        core_reset, kind = self.field("RESET_CTRL", 0)
        self.assertEqual(kind, "action")
        self.registers.write("RESET_CTRL", 0x1)

        self.assertEqual(self.file.writes(RESET_CTRL), [0x1])
        self.assertEqual(self.file.actions, [("action", RESET_CTRL, 0x1)])
        self.assertEqual(self.registers.read("RESET_CTRL"), 0)
        # a field write of an action register is one write of that field alone
        self.registers.write_field("RESET_CTRL", core_reset, 1)
        self.check(self.file.writes(RESET_CTRL), [0x1, 0x1], "RESET_CTRL writes")
        self.assert_protocol(self.fake)

    def test_trace_arm_read_back_compares_plain_fields_only(self):
        self.assertEqual(self.field("TRACE_CTRL", 0)[1], "action")
        self.assertEqual(self.field("TRACE_CTRL", 1)[1], "plain")
        self.registers.write("TRACE_CTRL", 0x7)

        self.assertEqual(self.file.writes(TRACE_CTRL), [0x7])
        self.assertEqual(self.file.peek(TRACE_CTRL), 0x6)
        self.check(self.file.actions, [("trace arm", TRACE_CTRL)], "trace arms")
        self.assert_protocol(self.fake)

    def test_inject_control_written_whole_once(self):
        # HP-2: a merged field write with mode 1 set would arm the injector a second time
        self.file.set(INJ_CTRL, 0x001)
        random, kind = self.field("INJ_CTRL", 8)
        self.assertEqual(kind, "action")
        self.assertGreater(len(self.table["INJ_CTRL"]["fields"]), 1)
        self.registers.write_field("INJ_CTRL", random, 1)
        self.assertEqual(self.file.writes(INJ_CTRL), [0x100])
        self.check(self.file.arms, [0x100], "INJ_CTRL arms")

        self.registers.write("INJ_CTRL", 0x013)
        self.assertEqual(self.file.writes(INJ_CTRL), [0x100, 0x013])
        self.assertEqual(self.file.arms, [0x100, 0x013])
        self.assert_protocol(self.fake)

    def test_plain_field_merged_and_read_back(self):
        self.file.set(LINE_CTRL, 0x1)
        self.file.set(RX_LANE_DELAY + 3, 0x0A05)
        tap, kind = self.field("RX_LANE_DELAY", 8)
        self.assertEqual(kind, "plain")
        self.registers.write_field("RX_LANE_DELAY", tap, 0x33, index=3)
        self.assertEqual(self.file.accesses(RX_LANE_DELAY + 3),
                         [("read", 0x0A05), ("write", 0x3305), ("read", 0x3305)])
        self.assertEqual(self.registers.read_field("RX_LANE_DELAY", tap, index=3), 0x33)

        # the arm bit of the same register is written as 0
        self.file.set(TRACE_CTRL, 0x6)
        trigger, _ = self.field("TRACE_CTRL", 1)
        self.registers.write_field("TRACE_CTRL", trigger, 0)
        self.assertEqual(self.file.writes(TRACE_CTRL), [0x4])
        self.assertEqual(self.file.actions, [])
        self.check(self.file.peek(RX_LANE_DELAY + 3), 0x3305, "RX_LANE_DELAY[3] after the merge")
        self.assert_protocol(self.fake)

    def test_wrong_plain_read_back_raises(self):
        self.file.stuck.add(SCRATCH)
        with self.assertRaises(ReadbackError) as caught:
            self.registers.write("SCRATCH", 0x1234)
        self.assertIsInstance(caught.exception, ProtocolError)

        self.file.stuck.add(LINE_CTRL)
        training, _ = self.field("LINE_CTRL", 2)
        with self.assertRaises(ReadbackError):
            self.registers.write_field("LINE_CTRL", training, 1)

        self.registers.write("SCRATCH", 0x99, verify=False)
        self.check(self.file.writes(SCRATCH), [0x1234, 0x99], "SCRATCH writes")
        self.assert_protocol(self.fake)

    def test_read_only_and_live_fields_refused(self):
        identity, kind = self.field("ID", 0)
        self.assertEqual(kind, "read-only")
        in_frame, kind = self.field("CORE_STATUS", 0)
        self.assertEqual(kind, "live")
        with self.assertRaises(ValueError):
            self.registers.write_field("ID", identity, 1)
        with self.assertRaises(ValueError):
            self.registers.write_field("CORE_STATUS", in_frame, 1)
        self.check(self.executed_writes(), 0, "writes executed")
        self.assert_protocol(self.fake)


class BlockTest(RegisterCase):
    def test_blocks_by_name_in_bursts(self):
        values = [(0x0F000000 + 3 * i) & 0xFFFFFFFF for i in range(300)]
        self.registers.write_block("OH_TEMPLATE", 100, values)
        bursts = [(frame.address, frame.count) for frame in self.fake.sent_frames()
                  if frame.opcode == WRITE_BURST]
        self.assertEqual(bursts, [(OH_TEMPLATE + 100, 256), (OH_TEMPLATE + 356, 44)])
        self.assertEqual([self.file.peek(OH_TEMPLATE + 100 + i) for i in range(300)], values)
        self.check(self.registers.read_block("OH_TEMPLATE", 100, 300), values,
                   "OH_TEMPLATE words 100 to 399")
        self.assert_protocol(self.fake)


if __name__ == "__main__":
    unittest.main()


class CounterMapTest(FakeTestCase):
    # the formulas of "Analyzer counters", "Tandem-connection counters", "Injection
    # accounting" and "BIP-8 accounting", typed from the interface document
    def setUp(self):
        if IMPORT_ERROR is not None:
            self.fail("otnctl.registers cannot be imported: %r" % IMPORT_ERROR)
        self.counters = registers_module.RegisterMap.load().counters

    def test_counter_windows_decoded_by_address(self):
        windows = [(0x02000, 544), (0x02400, 64), (0x02600, 96)]
        words = [address for first, count in windows for address in range(first, first + count)]

        def expected(address):
            return address | ((address + 1) & 0xFFFF) << 32

        values = self.counters.values(words)
        wanted = {
            "total.corrected_symbols": expected(0x02000 + 32 * 16 + 2 * 0),
            "lane3.uncorrectable_codewords": expected(0x02000 + 32 * 3 + 2 * 3),
            "lane15.codewords_with_8_corrected": expected(0x02000 + 32 * 15 + 2 * 12),
            "total.frames": expected(0x02000 + 32 * 16 + 2 * 15),
            "tcm2.remote_bei": expected(0x02600 + 16 * 1 + 2 * 2),
            "tcm6.biae_frames": expected(0x02600 + 16 * 5 + 2 * 3),
            "accounting.pending_symbols": expected(0x02400 + 2 * 6),
            "accounting.mfas_errors": expected(0x02400 + 2 * 11),
            "bip_accounting.injected_bits": expected(0x02420 + 2 * 0),
            "bip_accounting.mismatched_positions": expected(0x02420 + 2 * 5),
        }
        self.assertTrue(set(wanted) <= set(values), "counter names missing: %s"
                        % sorted(set(wanted) - set(values)))
        got = {name: values[name] for name in wanted}
        self.check(got, wanted, "counters decoded from the three windows")

        by_window = {window.name: words[sum(w.words for w in self.counters.windows[:index]):][:window.words]
                     for index, window in enumerate(self.counters.windows)}
        self.assertEqual({name: self.counters.values(by_window)[name] for name in wanted}, wanted)
