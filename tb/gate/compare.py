#!/usr/bin/env python3
"""Compare per-clock output dumps of the gate builds, every pair of them.

  compare.py DUMP DUMP...    each DUMP is BUILD/VARIANT/dump.txt

Exit 0 when all dumps are identical, 1 when any two differ, 2 when a dump is
missing, truncated or has a line that does not parse.
"""
import os
import re
import sys

FIELDS = ["clock", "tx_valid", "tx_data", "reg_ready", "reg_rdata", "acct_valid", "acct_index", "acct_count"]
LINE = re.compile(r"^\d+ [01] [0-9a-f]{32} [01] [0-9a-f]{8} [01] [0-9a-f]{2} [0-9a-f]{2}$")


class DumpError(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise DumpError("missing " + path)
    lines = open(path).read().splitlines()
    if not lines or not re.fullmatch(r"end \d+", lines[-1]):
        raise DumpError(path + " has no end line, so the run did not finish")
    clocks = lines[:-1]
    if int(lines[-1].split()[1]) != len(clocks) or not clocks:
        raise DumpError(path + " ends after %s clocks but holds %d" % (lines[-1].split()[1], len(clocks)))
    for number, text in enumerate(clocks):
        if not LINE.match(text) or int(text.split()[0]) != number:
            raise DumpError("%s line %d does not parse: %s" % (path, number + 1, text))
    return clocks


def variant(path):
    return os.path.basename(os.path.dirname(os.path.abspath(path)))


def compare(first, second, names):
    differing = [n for n in range(min(len(first), len(second))) if first[n] != second[n]]
    if len(first) != len(second):
        differing.append(min(len(first), len(second)))
    if not differing:
        print("compare: %s and %s identical over %d clocks" % (names[0], names[1], len(first)))
        return True
    clock = differing[0]
    if clock >= min(len(first), len(second)):
        print("compare: %s and %s differ in length, %d and %d clocks"
              % (names[0], names[1], len(first), len(second)))
        return False
    fields = [name for name, a, b in zip(FIELDS, first[clock].split(), second[clock].split()) if a != b]
    print("compare: %s and %s differ on %d clocks, first at clock %d in %s"
          % (names[0], names[1], len(differing), clock, " ".join(fields)))
    print("    %s: %s" % (names[0], first[clock]))
    print("    %s: %s" % (names[1], second[clock]))
    return False


def main():
    if len(sys.argv) < 3:
        print("usage: compare.py DUMP DUMP...", file=sys.stderr)
        return 2
    try:
        dumps = [(variant(path), read(path)) for path in sys.argv[1:]]
    except (DumpError, ValueError) as error:
        print("compare: %s" % error)
        return 2
    same = True
    for i in range(len(dumps)):
        for j in range(i + 1, len(dumps)):
            same = compare(dumps[i][1], dumps[j][1], (dumps[i][0], dumps[j][0])) and same
    return 0 if same else 1


if __name__ == "__main__":
    sys.exit(main())
