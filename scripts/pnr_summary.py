#!/usr/bin/env python3
"""Summarize one place-and-route run: clocks, utilization, worst paths, crossings."""
import csv
import json
import os
import re
import sys

# clock-to-q of the source flop and setup of the first synchronizer flop are
# not in the route delay; this allowance is an assumed figure
FLOP_ALLOWANCE_NS = 1.0

# skew between a gated branch and its related clock, both DCCAs fed from the
# same source in the centre mux; an assumed figure, no data sheet value is used
SKEW_ALLOWANCE_NS = 0.5


def fail(message):
    print("pnr_summary: " + message, file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail("usage: pnr_summary.py RUN_DIR")
    run = sys.argv[1]
    report_path = os.path.join(run, "report.json")
    log_path = os.path.join(run, "nextpnr.log")
    for path in (report_path, log_path):
        if not os.path.isfile(path):
            fail("missing " + path)
    report = json.load(open(report_path))
    log = open(log_path).read()
    lines = []

    lines.append("| clock | constraint MHz | achieved MHz | setup slack ns |")
    lines.append("|---|---|---|---|")
    if not report.get("fmax"):
        fail("report has no fmax section")
    met = True
    for clock, figures in sorted(report["fmax"].items()):
        constraint = figures["constraint"]
        achieved = figures["achieved"]
        slack = 1000.0 / constraint - 1000.0 / achieved
        met = met and achieved >= constraint
        lines.append("| %s | %.2f | %.2f | %.3f |" % (clock, constraint, achieved, slack))

    # nextpnr prints hold figures only when a path violates
    if "Slack histogram" not in log:
        fail("the log has no timing section")
    hold = re.findall(r"(?m)^.*Hold/min time violation.*$", log)
    lines.append("")
    lines.append("hold/min time violations reported by nextpnr: %d" % len(hold))
    lines.extend("    " + line.strip() for line in hold[:8])
    met = met and not hold

    lines.append("")
    lines.append("| resource | used | available |")
    lines.append("|---|---|---|")
    for resource in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "PDPW16KD", "DCCA",
                     "EHXPLLL", "ECLKSYNCB", "CLKDIVF", "IOLOGIC", "TRELLIS_IO", "DELAYF"):
        if resource in report["utilization"]:
            figures = report["utilization"][resource]
            lines.append("| %s | %d | %d |" % (resource, figures["used"], figures["available"]))

    lines.append("")
    lines.append("worst paths:")
    for path in report.get("critical_paths", []):
        steps = path.get("path", [])
        total = sum(step.get("delay", 0.0) for step in steps)
        start = steps[0]["from"]["cell"] if steps else "?"
        end = steps[-1]["to"]["cell"] if steps else "?"
        lines.append("    %s -> %s: %.3f ns, %s to %s" % (path["from"], path["to"], total, start, end))

    crossing_path = os.path.join(run, "crossing_delays.csv")
    crossing_list = os.environ.get("CROSSINGS", "fpga/crossings.txt")
    if not os.path.isfile(crossing_list):
        fail("missing " + crossing_list)
    expected = set()
    for text in open(crossing_list):
        text = text.split("#", 1)[0].split()
        if len(text) == 3:
            expected.add(text[0])
        elif text:
            fail("%s: unparsed line: %s" % (crossing_list, " ".join(text)))
    if not expected:
        fail(crossing_list + " lists no crossing")
    if os.path.isfile(crossing_path):
        worst = {}
        missing = []
        for row in csv.DictReader(open(crossing_path)):
            key = row["crossing"]
            if row["route_ns"] == "missing":
                missing.append(row["sink"])
                continue
            delay = float(row["route_ns"])
            if key not in worst or delay > worst[key][0]:
                worst[key] = (delay, float(row["bound_ns"]), row["net"])
        if missing:
            lines.append("")
            lines.append("crossing sinks of the netlist not found after routing: %s" % " ".join(missing))
            met = False
        unmatched = sorted(expected - set(worst))
        if not worst or unmatched:
            lines.append("")
            lines.append("crossings that matched no routed sink: %s" % (" ".join(unmatched) or "all"))
            met = False
        lines.append("")
        lines.append("| crossing | worst route ns | with %.1f ns flop allowance | bound ns | net |"
                     % FLOP_ALLOWANCE_NS)
        lines.append("|---|---|---|---|---|")
        for key, (delay, bound, net) in sorted(worst.items()):
            lines.append("| %s | %.3f | %.3f | %.3f | %s |"
                         % (key, delay, delay + FLOP_ALLOWANCE_NS, bound, net))
            met = met and delay + FLOP_ALLOWANCE_NS <= bound
    else:
        lines.append("")
        lines.append("no crossing_delays.csv: the post-route script did not run")
        met = False

    # gated branches: nextpnr times them as clocks of their own, so the paths
    # to and from the related clock are checked here against its period
    gate_path = os.path.join(run, "gate_paths.csv")
    if not os.path.isfile(gate_path):
        fail("missing " + gate_path + ": the post-route script did not run")
    rows = list(csv.DictReader(open(gate_path)))
    if rows:
        lines.append("")
        lines.append("| gate | direction | longest ns | allowed ns | shortest ns | required ns |")
        lines.append("|---|---|---|---|---|---|")
    for row in rows:
        related, gated = row["related_clock"], row["gated_clock"]
        if row["direction"] not in ("into gate", "out of gate"):
            lines.append("| %s | %s | | | | |" % (row["gate"], row["direction"]))
            met = False
            continue
        first, second = (related, gated) if row["direction"] == "into gate" else (gated, related)
        if related not in report["fmax"]:
            fail("no constraint for %s, the related clock of %s" % (related, row["gate"]))
        allowed = 1000.0 / report["fmax"][related]["constraint"] - SKEW_ALLOWANCE_NS
        longest = None
        for path in report.get("critical_paths", []):
            if path["from"] == "posedge " + first and path["to"] == "posedge " + second:
                longest = sum(step.get("delay", 0.0) for step in path.get("path", []))
        shortest = None if row["shortest_ns"] == "none" else float(row["shortest_ns"])
        if (longest is None) != (shortest is None):
            fail("%s %s: the report and the post-route search disagree on whether a path exists"
                 % (row["gate"], row["direction"]))
        if longest is None:
            lines.append("| %s | %s | no path | | no path | |" % (row["gate"], row["direction"]))
            continue
        lines.append("| %s | %s | %.3f | %.3f | %.3f | %.3f |"
                     % (row["gate"], row["direction"], longest, allowed, shortest, SKEW_ALLOWANCE_NS))
        met = met and longest <= allowed and shortest >= SKEW_ALLOWANCE_NS

    text = "\n".join(lines) + "\n"
    open(os.path.join(run, "summary.md"), "w").write(text)
    print(text)
    return 0 if met else 2


if __name__ == "__main__":
    sys.exit(main())
