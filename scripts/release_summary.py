#!/usr/bin/env python3
"""Release record: every stage's exit and time, and the release bars from the reports."""
import os
import re
import sys

SEEDS = (1, 2, 3, 4)
COMMITTED_SEED = 2


def fail(message):
    print("release_summary: " + message, file=sys.stderr)
    sys.exit(1)


def read_stages(folder):
    path = os.path.join(folder, "stages.tsv")
    if not os.path.isfile(path):
        fail("missing " + path)
    stages = []
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3:
            fail("unparsed line in %s: %r" % (path, line))
        stages.append((fields[0], int(fields[1]), int(fields[2])))
    return stages


def read_seed(seed):
    run = "build/pnr-%d" % seed
    summary = os.path.join(run, "summary.md")
    status = os.path.join(run, "status.txt")
    if not os.path.isfile(summary) or not os.path.isfile(status):
        return None
    text = open(summary).read()
    clocks = []
    for match in re.finditer(r"(?m)^\| (\S+) \| ([\d.]+) \| ([\d.]+) \| (-?[\d.]+) \|$", text):
        clocks.append((match.group(1), float(match.group(2)), float(match.group(3)), float(match.group(4))))
    hold = re.search(r"hold/min time violations reported by nextpnr: (\d+)", text)
    if not clocks or hold is None:
        fail("%s has no clock table or hold line" % summary)
    crossings = []
    for match in re.finditer(r"(?m)^\| (\w+) \| ([\d.]+) \| ([\d.]+) \| ([\d.]+) \| \S+ \|$", text):
        crossings.append((match.group(1), float(match.group(3)), float(match.group(4))))
    gates = re.findall(r"(?m)^\| \S+ \S+ \| \S+ \S+ \| ([\d.]+) \| ([\d.]+) \| \| \|$", text)
    gate_holds = re.findall(r"(?m)^\| \S+ \| \S+ \| \| \| ([\d.]+) \| ([\d.]+) \|$", text)
    problems = re.findall(r"(?m)^(crossing sinks .*|crossings that matched .*|clock gate .*)$", text)
    status_text = open(status).read()
    packed = "ecppack wrote" in status_text
    exit_line = re.search(r"nextpnr exit (\d+)", status_text)
    if exit_line is None:
        fail("%s has no nextpnr exit line" % status)
    return {
        "clocks": clocks,
        "hold": int(hold.group(1)),
        "crossings": crossings,
        "gates": [(float(a), float(b)) for a, b in gates],
        "gate_holds": [(float(a), float(b)) for a, b in gate_holds],
        "problems": problems,
        "packed": packed,
        "nextpnr_exit": int(exit_line.group(1)),
    }


def seed_met(figures):
    return (all(achieved > constraint for _, constraint, achieved, _ in figures["clocks"])
            and figures["nextpnr_exit"] == 0
            and figures["hold"] == 0
            and all(total <= bound for _, total, bound in figures["crossings"])
            and bool(figures["crossings"])
            and all(longest <= allowed for longest, allowed in figures["gates"])
            and all(shortest >= required for shortest, required in figures["gate_holds"])
            and not figures["problems"] and figures["packed"])


def main():
    if len(sys.argv) != 2:
        fail("usage: release_summary.py RELEASE_DIR")
    folder = sys.argv[1]
    commit = open(os.path.join(folder, "commit.txt")).read().strip()
    changes = open(os.path.join(folder, "changes.txt")).read().strip()
    stages = read_stages(folder)
    lines = ["release run at commit %s%s" % (commit, " with local changes" if changes else ""), ""]
    lines.append("| stage | result | seconds |")
    lines.append("|---|---|---|")
    passed = True
    for name, status, seconds in stages:
        lines.append("| %s | %s | %d |" % (name, "pass" if status == 0 else "FAIL (exit %d)" % status, seconds))
        passed = passed and status == 0
    for wanted in ("synth", "pnr-seeds", "netlist", "coverage", "unit-stat", "host-e2e-all", "long"):
        if wanted not in [name for name, _, _ in stages]:
            lines.append("| %s | NOT RUN | |" % wanted)
            passed = False

    lines.append("")
    lines.append("| seed | every clock, hold, crossings, gate checks and ecppack | worst setup slack ns (clock) |")
    lines.append("|---|---|---|")
    met_seeds = []
    for seed in SEEDS:
        figures = read_seed(seed)
        if figures is None:
            lines.append("| %d | NOT REPORTED | |" % seed)
            passed = False
            continue
        met = seed_met(figures)
        if met:
            met_seeds.append(seed)
        worst = min(figures["clocks"], key=lambda clock: clock[3])
        lines.append("| %d | %s | %.3f (%s) |" % (seed, "met" if met else "NOT MET", worst[3], worst[0]))
    bar = COMMITTED_SEED in met_seeds and any(seed != COMMITTED_SEED for seed in met_seeds)
    lines.append("")
    lines.append("closure bar (committed seed %d and one of the others): %s"
                 % (COMMITTED_SEED, "met" if bar else "NOT MET"))
    passed = passed and bar

    coverage = os.path.join(folder, "coverage.log")
    total = None
    if os.path.isfile(coverage):
        match = re.search(r"(?m)^coverage: ([\d.]+) % of \d+ lines", open(coverage).read())
        total = float(match.group(1)) if match else None
    lines.append("line coverage: %s" % ("%.1f %%" % total if total is not None else "NO FIGURE"))
    passed = passed and total is not None and total >= 90.0

    text = "\n".join(lines) + "\n"
    open(os.path.join(folder, "summary.md"), "w").write(text)
    print(text)
    print("release: %s" % ("every bar met" if passed else "a bar is not met or a stage failed"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
