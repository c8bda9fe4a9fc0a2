#!/usr/bin/env python3
"""Resources of every unit, submodules included, from the stat of a synthesis that keeps the hierarchy."""

import argparse
import re
import sys

COUNTED = ("LUT4", "CCU2C", "TRELLIS_FF", "DP16KD", "PDPW16KD")


def parse(path):
    text = open(path).read()
    parts = re.split(r"\n=== (.*?) ===\n", text)
    if len(parts) < 3:
        raise SystemExit(f"unit_table: no module statistics in {path}")
    modules = {}
    for index in range(1, len(parts), 2):
        name = parts[index]
        if name == "design hierarchy":
            continue
        cells, children, in_children = {}, {}, False
        for line in parts[index + 1].splitlines():
            if re.match(r"^\s+\d+ submodules$", line):
                in_children = True
                continue
            found = re.match(r"^\s+(\d+)\s+(\S+)$", line)
            if found:
                (children if in_children else cells)[found.group(2)] = int(found.group(1))
        modules[name] = (cells, children)
    return modules


def totals(modules, name, memo):
    if name not in memo:
        cells, children = modules.get(name, ({}, {}))
        result = {kind: cells.get(kind, 0) for kind in COUNTED}
        for child, count in children.items():
            for kind, value in totals(modules, child, memo).items():
                result[kind] += count * value
        memo[name] = result
    return memo[name]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stat")
    parser.add_argument("units", nargs="+", help="module names, a trailing * for a prefix")
    args = parser.parse_args()
    modules = parse(args.stat)
    memo = {}
    print("| unit | LUT4 | CCU2C | FF | EBR |")
    print("|---|---|---|---|---|")
    for pattern in args.units:
        names = [name for name in modules
                 if name == pattern or (pattern.endswith("*") and pattern[:-1] in name)]
        if not names:
            print(f"unit_table: no module {pattern}", file=sys.stderr)
            return 1
        for name in names:
            figures = totals(modules, name, memo)
            if name.startswith("$paramod\\"):
                label = name.split("\\")[1]
            else:
                label = name.split("\\")[-1]
            print(f"| {label} | {figures['LUT4']:,} | {figures['CCU2C']:,} | {figures['TRELLIS_FF']:,} "
                  f"| {figures['DP16KD'] + figures['PDPW16KD']} |")
    return 0


if __name__ == "__main__":
    sys.exit(main())
