#!/usr/bin/env python3
"""Resource table from a yosys stat, with sanity checks.

  check_synth.py STAT [TOP]                  hierarchical stat: a row per unit
  check_synth.py --flat STAT --json NETLIST [--log LOG]
                                             flattened stat of the whole design
  check_synth.py --log LOG                   tool failures in a yosys log
  check_synth.py --self-test                 the log check on tests/cases/synth_log
"""
import os
import json
import re
import sys

COUNTED = ["LUT4", "CCU2C", "TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD", "PDPW16KD"]
EXPECTED = {"rs_decoder_lane": 16}


def parse(text):
    modules = {}
    current = None
    in_submodules = False
    for line in text.splitlines():
        header = re.match(r"^=== (.+?) ===$", line.strip())
        if header:
            current = None if header.group(1) == "design hierarchy" else header.group(1)
            if current:
                modules[current] = {"cells": {}, "children": {}}
            in_submodules = False
            continue
        if current is None:
            continue
        entry = re.match(r"^\s+(\d+)\s+(submodules|\S+)\s*$", line)
        if entry:
            count, name = int(entry.group(1)), entry.group(2)
            if name == "submodules":
                in_submodules = True
                continue
            indented = re.match(r"^\s+\d+\s{3,}\S", line)
            if in_submodules and indented:
                modules[current]["children"][name] = count
            elif indented:
                modules[current]["cells"][name] = count
    return modules


def totals(modules, name, memo):
    if name in memo:
        return memo[name]
    if name not in modules:
        return {}
    result = dict(modules[name]["cells"])
    for child, count in modules[name]["children"].items():
        for cell, number in totals(modules, child, memo).items():
            result[cell] = result.get(cell, 0) + count * number
    memo[name] = result
    return result


def instances(modules, top, wanted):
    if top == wanted:
        return 1
    return sum(count * instances(modules, child, wanted)
               for child, count in modules.get(top, {}).get("children", {}).items())


def check_flat(stat_path, netlist_path, top="otn_fpga_top"):
    modules = parse(open(stat_path).read())
    if top not in modules:
        sys.exit("check_synth: %s is not in %s" % (top, stat_path))
    cells = modules[top]["cells"]
    if "LUT4" not in cells or "TRELLIS_FF" not in cells:
        sys.exit("check_synth: %s has no LUT4 or TRELLIS_FF count" % stat_path)
    netlist = json.load(open(netlist_path))
    names = netlist["modules"][top]["netnames"]
    status = 0
    # every lane must survive flattening with its own registers
    for lane in range(16):
        prefix = "core.decoder.g_lane[%d].lane." % lane
        if not any(name.startswith(prefix) for name in names):
            print("check_synth: no net of decoder lane %d in the netlist" % lane)
            status = 1
    ebr = cells.get("DP16KD", 0) + cells.get("PDPW16KD", 0)
    luts = cells["LUT4"] + 2 * cells.get("CCU2C", 0) + 4 * cells.get("TRELLIS_DPR16X4", 0)
    for name in COUNTED:
        print("%-16s %8d" % (name, cells.get(name, 0)))
    print("whole design: about %d LUTs (LUT4 + 2 per CCU2C + 4 per DPR16X4), %d FFs, %d EBRs"
          % (luts, cells["TRELLIS_FF"], ebr))
    if luts > 83640 or ebr > 208:
        print("check_synth: the design does not fit the LFE5U-85F")
        status = 1
    return status


# A crash of ABC inside synth_ecp5 is only a warning to yosys, which then
# reads whatever mapping ABC wrote before it died, so the log is searched.
FAILURES = [
    r"ABC: Aborted",
    r"failed: return code",
    r"Assertion .* failed",
    r"Segmentation fault",
    r"^ERROR",
]


def check_log(log_path):
    if not os.path.exists(log_path):
        print("check_synth: log %s not found" % log_path)
        return 1
    status = 0
    for number, line in enumerate(open(log_path, errors="replace"), 1):
        for pattern in FAILURES:
            if re.search(pattern, line):
                print("check_synth: %s:%d: %s" % (log_path, number, line.rstrip()))
                status = 1
                break
    if status:
        print("check_synth: a tool failed during synthesis, so its netlist is not used")
    return status


def self_test():
    folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "synth_log")
    cases = sorted(name for name in os.listdir(folder) if name.endswith(".log"))
    if not cases:
        print("check_synth: no self-test logs in %s" % folder)
        return 1
    status = 0
    for name in cases:
        wanted = 0 if name.startswith("good") else 1
        got = 1 if check_log(os.path.join(folder, name)) else 0
        print("self-test: %s %s" % (name, "behaved as expected" if got == wanted else "WRONG"))
        if got != wanted:
            status = 1
    if os.path.exists(os.path.join(folder, "absent.log")) or check_log(os.path.join(folder, "absent.log")) == 0:
        print("self-test: a missing log was not refused")
        status = 1
    return status


def main():
    if len(sys.argv) == 2 and sys.argv[1] == "--self-test":
        return self_test()
    if len(sys.argv) == 3 and sys.argv[1] == "--log":
        return check_log(sys.argv[2])
    if len(sys.argv) in (5, 7) and sys.argv[1] == "--flat" and sys.argv[3] == "--json":
        status = check_flat(sys.argv[2], sys.argv[4])
        if len(sys.argv) == 7:
            if sys.argv[5] != "--log":
                sys.exit(__doc__)
            status |= check_log(sys.argv[6])
        return status
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    top = sys.argv[2] if len(sys.argv) == 3 else "otn_fpga_top"
    text = open(sys.argv[1]).read()
    modules = parse(text)
    if top not in modules:
        sys.exit("check_synth: %s is not in %s" % (top, sys.argv[1]))
    memo = {}
    print("%-28s %6s %8s %6s %6s %6s %6s %6s" % ("module", "inst", "LUT4", "CCU2C", "FF", "DPR16", "DP16KD", "PDPW"))
    for name in sorted(modules):
        count = instances(modules, top, name)
        if count == 0:
            continue
        cells = totals(modules, name, memo)
        print("%-28s %6d %8d %6d %6d %6d %6d %6d" % ((name[:28], count) + tuple(cells.get(c, 0) for c in COUNTED)))
    status = 0
    for name, wanted in EXPECTED.items():
        found = instances(modules, top, name)
        if found != wanted:
            print("check_synth: %d instances of %s, expected %d" % (found, name, wanted))
            status = 1
    whole = totals(modules, top, memo)
    ebr = whole.get("DP16KD", 0) + whole.get("PDPW16KD", 0)
    luts = whole.get("LUT4", 0) + 2 * whole.get("CCU2C", 0) + 4 * whole.get("TRELLIS_DPR16X4", 0)
    print("whole design: about %d LUTs (LUT4 + 2 per CCU2C + 4 per DPR16X4), %d FFs, %d EBRs"
          % (luts, whole.get("TRELLIS_FF", 0), ebr))
    if luts > 83640 or ebr > 208:
        print("check_synth: the design does not fit the LFE5U-85F")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
