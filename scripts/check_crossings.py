#!/usr/bin/env python3
"""Find the sink cell of every crossing in fpga/crossings.txt in the netlist."""

import argparse
import csv
import json
import os
import re
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_JSON = os.path.join(ROOT, "build", "synth", "otn_fpga_top.json")
DEFAULT_LIST = os.path.join(ROOT, "fpga", "crossings.txt")

# sink pins whose routed delay is bounded, by cell type: the first driven one
# of a flop (a reset synchronizer has a constant D, so its crossing is the LSR
# pin) or a DCCA, and every driven one of another cell
SINK_PINS = {"TRELLIS_FF": ("DI", "M", "LSR"), "DCCA": ("CE", "CLKI"), "DELAYF": ("LOADN", "MOVE"),
             "ECLKSYNCB": ("STOP",), "CLKDIVF": ("RST",)}


class CheckError(Exception):
    pass


def read_list(path):
    if not os.path.isfile(path):
        raise CheckError(f"crossing list not found: {path}")
    entries = []
    for number, line in enumerate(open(path), 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if len(fields) != 3:
            raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
        name, pattern, bound = fields
        try:
            entries.append((name, re.compile(pattern), float(bound)))
        except (re.error, ValueError) as error:
            raise CheckError(f"{path}:{number}: {error}")
    if not entries:
        raise CheckError(f"{path} lists no crossing")
    return entries


def top_module(netlist):
    for module in netlist["modules"].values():
        if str(module.get("attributes", {}).get("top", "0")).strip("0 ") == "1":
            return module
    raise CheckError("netlist has no top module")


def match(netlist, entries):
    module = top_module(netlist)
    names_of_bit = {}
    nets_of_bit = {}
    for name, net in module["netnames"].items():
        offset = int(net.get("offset", 0))
        for index, bit in enumerate(net["bits"]):
            names_of_bit.setdefault(bit, []).append(name)
            label = name if len(net["bits"]) == 1 else "%s[%d]" % (name, offset + index)
            nets_of_bit.setdefault(bit, []).append(label)

    # a flop is named by the register that its Q drives, a gate by its instance,
    # and a pattern after "<" names the register that drives the flop's D
    rows = []
    for crossing, pattern, bound in entries:
        by_source = pattern.pattern.startswith("<")
        if by_source:
            pattern = re.compile(pattern.pattern[1:])
        found = []
        for cell_name, cell in module["cells"].items():
            pins = SINK_PINS.get(cell["type"])
            if pins is None:
                continue
            connections = cell["connections"]
            pin = next((p for p in pins if connections.get(p, ["x"])[0] not in ("x", "0", "1")), None)
            if by_source:
                if cell["type"] != "TRELLIS_FF" or pin not in ("DI", "M"):
                    continue
                names = names_of_bit.get(connections[pin][0], [])
            elif cell["type"] == "TRELLIS_FF":
                names = names_of_bit.get(connections["Q"][0], [])
            else:
                names = [cell_name]
            if any(pattern.fullmatch(name) for name in names):
                if pin is None:
                    raise CheckError(f"{crossing}: {cell_name} has no driven {'/'.join(pins)} pin")
                if cell["type"] in ("TRELLIS_FF", "DCCA"):
                    # a gate's DCCA is bounded at CE, a reset buffer (CE tied) at CLKI
                    found.append((cell_name, pin, ""))
                else:
                    # a DELAYF is packed into its I/O logic and loses its name, so
                    # the net names let the post-route script find the pin again
                    found.extend((cell_name, p, "|".join(nets_of_bit.get(connections[p][0], [])))
                                 for p in pins if connections.get(p, ["x"])[0] not in ("x", "0", "1"))
        if not found:
            raise CheckError(f"{crossing}: pattern {pattern.pattern} matches no flop or gate")
        rows.extend((crossing, cell_name, pin, bound, nets) for cell_name, pin, nets in sorted(found))
    return rows


def run(json_path, list_path, out_path):
    if not os.path.isfile(json_path):
        raise CheckError(f"netlist not found: {json_path}")
    entries = read_list(list_path)
    rows = match(json.load(open(json_path)), entries)
    with open(out_path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["crossing", "cell", "pin", "bound_ns", "nets"])
        writer.writerows(rows)
    counts = {}
    for crossing, _, _, _, _ in rows:
        counts[crossing] = counts.get(crossing, 0) + 1
    for crossing, _, bound in entries:
        print(f"{crossing:26s} {counts[crossing]:4d} sink cells, bound {bound} ns")
    print(f"crossings: {len(entries)} crossings, {len(rows)} sink cells, list in {out_path}")


def self_test():
    netlist = {"modules": {"top": {
        "attributes": {"top": "00000000000000000000000000000001"},
        "netnames": {"sync.meta": {"bits": [3]}, "d": {"bits": [2]}, "other": {"bits": [4]}},
        "cells": {
            "sync.meta_TRELLIS_FF_Q": {"type": "TRELLIS_FF", "connections": {"Q": [3], "DI": [2]}},
            "sync.meta_TRELLIS_FF_Q_LUT4_Z_TRELLIS_FF_Q": {"type": "TRELLIS_FF",
                                                          "connections": {"Q": [4], "DI": [3]}},
        }}}}
    with tempfile.TemporaryDirectory() as folder:
        good = os.path.join(folder, "good.txt")
        open(good, "w").write("sync sync\\.meta 6.67\n")
        rows = match(netlist, read_list(good))
        if rows != [("sync", "sync.meta_TRELLIS_FF_Q", "DI", 6.67, "")]:
            raise CheckError(f"self-test: wrong sink cells {rows}")
        for text, why in (("sync sync\\.wrong 6.67\n", "a pattern that matches nothing"),
                          ("sync sync\\.meta\n", "a line without a bound"),
                          ("# nothing\n", "an empty list")):
            bad = os.path.join(folder, "bad.txt")
            open(bad, "w").write(text)
            try:
                match(netlist, read_list(bad))
            except CheckError:
                continue
            raise CheckError(f"self-test: {why} was accepted")
    print("crossings self-test: the check fails on a pattern that matches nothing, "
          "a line without a bound and an empty list")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", default=DEFAULT_JSON)
    parser.add_argument("--list", default=DEFAULT_LIST)
    parser.add_argument("--out")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    try:
        if args.self_test:
            self_test()
        else:
            out = args.out or os.path.join(os.path.dirname(args.json), "crossing_cells.csv")
            run(args.json, args.list, out)
    except CheckError as error:
        print(f"crossings: FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
