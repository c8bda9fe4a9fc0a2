#!/usr/bin/env python3

import argparse
import csv
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_JSON = os.path.join(ROOT, "build", "synth", "otn_fpga_top.json")
DEFAULT_PLAN = os.path.join(ROOT, "fpga", "clock_plan.csv")

# clocks that can stop, so their resets must assert without them
STOPPABLE = {"rx_sclk", "rx_eclk", "rgmii_rxc"}

# (kind, name, domains the entry covers or None for every domain, reason)
ALLOWED = [
    ("flop", "power_on.root_reset_n", None,
     "root reset, holds every domain and is released by the reset_sync of each"),
    ("port", "reset_button_n", {"osc_clk"},
     "reset button, the power-on root of the oscillator domain"),
]

# clock buffers and generators: output pin to the input pin traced back
CLOCK_CELLS = {
    "DCCA": ({"CLKO"}, "CLKI"),
    "ECLKSYNCB": ({"ECLKO"}, "ECLKI"),
    "CLKDIVF": ({"CDIVX"}, "CLKI"),
    "EHXPLLL": ({"CLKOP", "CLKOS", "CLKOS2", "CLKOS3"}, "CLKI"),
}
GENERATORS = {"CLKDIVF", "EHXPLLL"}

SRMODES = {"ASYNC", "LSR_OVER_CE", "CE_OVER_LSR"}


class CheckError(Exception):
    pass


def parameter(cell, name, default):
    value = cell.get("parameters", {}).get(name, default)
    if isinstance(value, str):
        # write_json pads a string that would read as bits with one space
        return value[:-1] if value.endswith(" ") else value
    return value


def flop_label(name):
    return re.sub(r"_TRELLIS_FF_(Q|CE)(_\d+)?$", "", name)


def read_plan(path):
    if not os.path.isfile(path):
        raise CheckError(f"clock plan not found: {path}")
    names = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            if not row.get("clock") or not row.get("object"):
                raise CheckError(f"clock plan row without clock or object: {row}")
            names[row["object"]] = row["clock"]
            names.setdefault(row["clock"], row["clock"])
    return names


class Netlist:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise CheckError(f"netlist not found: {path}")
        with open(path) as handle:
            data = json.load(handle)
        modules = data.get("modules", {})
        tops = [name for name, module in modules.items()
                if str(module.get("attributes", {}).get("top", "0")).strip("0") != ""]
        if len(tops) != 1:
            raise CheckError(f"expected one top module in {path}, found {tops}")
        self.top = tops[0]
        module = modules[self.top]
        self.cells = module["cells"]

        # every bit has one driver: a cell pin or a top port
        self.driver = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin) in ("output", "inout"):
                    for bit in bits:
                        if isinstance(bit, int):
                            self.driver[bit] = ("cell", name, pin)
        for name, port in module["ports"].items():
            if port["direction"] in ("input", "inout"):
                for index, bit in enumerate(port["bits"]):
                    if isinstance(bit, int):
                        label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                        self.driver[bit] = ("port", label, None)

        self.names = defaultdict(list)
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.names[bit].append(name if len(net["bits"]) == 1 else f"{name}[{index}]")


def clock_domain(netlist, plan, bit, cache):
    if bit in cache:
        return cache[bit]
    if not isinstance(bit, int):
        raise CheckError(f"clock tied to constant {bit}")

    path = []
    domain = None
    generated = None
    current = bit
    while True:
        if current in path:
            raise CheckError(f"clock path loops at net {netlist.names[current]}")
        path.append(current)
        if domain is None:
            for name in netlist.names[current]:
                if name in plan:
                    domain = plan[name]
                    break
        source = netlist.driver.get(current)
        if source is None:
            raise CheckError(f"clock net {netlist.names[current]} has no driver")
        kind, name, pin = source
        if kind == "port":
            if domain is None and name in plan:
                domain = plan[name]
            root = name
            break
        cell_type = netlist.cells[name]["type"]
        if cell_type not in CLOCK_CELLS or pin not in CLOCK_CELLS[cell_type][0]:
            raise CheckError(f"unknown cell {name} ({cell_type}.{pin}) in clock path of "
                             f"{netlist.names[bit] or bit}")
        if cell_type in GENERATORS and generated is None:
            names = netlist.names[current]
            generated = names[0] if names else f"{name}.{pin}"
        current = netlist.cells[name]["connections"][CLOCK_CELLS[cell_type][1]][0]
        if not isinstance(current, int):
            raise CheckError(f"clock cell {name} has a constant input")

    # unplanned clocks are named after their generator output or port
    cache[bit] = domain or generated or root
    return cache[bit]


def lut_inputs(cell):
    init = parameter(cell, "INIT", None)
    if isinstance(init, int):
        init = format(init, "016b")
    if not isinstance(init, str) or not re.fullmatch(r"[01]{16}", init):
        raise CheckError(f"LUT4 with unparsed INIT {init!r}")
    table = [int(value) for value in reversed(init)]
    used = []
    for index, pin in enumerate("ABCD"):
        if any(table[entry] != table[entry ^ (1 << index)] for entry in range(16)):
            used.append(pin)
    return used


def reset_sources(netlist, bit, cache, trail=()):
    if not isinstance(bit, int):
        return frozenset()
    if bit in cache:
        return cache[bit]
    if bit in trail:
        raise CheckError(f"combinational loop in reset path at {netlist.names[bit]}")
    source = netlist.driver.get(bit)
    if source is None:
        raise CheckError(f"reset net {netlist.names[bit]} has no driver")
    kind, name, pin = source
    if kind == "port":
        result = frozenset({("port", name)})
    else:
        cell = netlist.cells[name]
        cell_type = cell["type"]
        if cell_type == "TRELLIS_FF" and pin == "Q":
            result = frozenset({("flop", name)})
        elif cell_type == "LUT4" and pin == "Z":
            result = frozenset()
            for input_pin in lut_inputs(cell):
                result |= reset_sources(netlist, cell["connections"][input_pin][0], cache,
                                        trail + (bit,))
        elif cell_type in ("$_BUF_", "$_NOT_") and pin == "Y":
            result = reset_sources(netlist, cell["connections"]["A"][0], cache, trail + (bit,))
        elif cell_type == "DCCA" and pin == "CLKO" and cell["connections"].get("CE") == ["1"]:
            # a reset buffer onto a global line passes its input unchanged
            result = reset_sources(netlist, cell["connections"]["CLKI"][0], cache, trail + (bit,))
        else:
            raise CheckError(f"unknown cell {name} ({cell_type}.{pin}) in reset path at "
                             f"{netlist.names[bit] or bit}")
    cache[bit] = result
    return result


def allowed(kind, names, domain):
    for entry_kind, entry_name, domains, _ in ALLOWED:
        if entry_kind == kind and entry_name in names and (domains is None or domain in domains):
            return entry_kind, entry_name
    return None


def check(json_path, plan_path):
    plan = read_plan(plan_path)
    netlist = Netlist(json_path)
    clocks = {}
    resets = {}

    domains = defaultdict(lambda: {"flops": 0, "async": 0, "sync": 0, "sources": defaultdict(int)})
    violations = []
    used_entries = defaultdict(lambda: defaultdict(int))

    for name, cell in sorted(netlist.cells.items()):
        if cell["type"] != "TRELLIS_FF":
            continue
        mode = parameter(cell, "SRMODE", "LSR_OVER_CE")
        if mode not in SRMODES:
            raise CheckError(f"flop {name} has unparsed SRMODE {mode!r}")
        connections = cell["connections"]
        if not connections.get("CLK"):
            raise CheckError(f"flop {name} has no clock connection")
        domain = clock_domain(netlist, plan, connections["CLK"][0], clocks)
        stats = domains[domain]
        stats["flops"] += 1

        lsr = connections.get("LSR", ["0"])[0]
        if not isinstance(lsr, int):
            continue
        if mode != "ASYNC":
            stats["sync"] += 1
            continue
        stats["async"] += 1
        sources = reset_sources(netlist, lsr, resets)
        if not sources:
            raise CheckError(f"flop {name} has an asynchronous reset without a source")

        for kind, source in sorted(sources):
            if kind == "flop":
                label = flop_label(source)
                source_connections = netlist.cells[source]["connections"]
                source_domain = clock_domain(netlist, plan, source_connections["CLK"][0], clocks)
                names = {label} | set(netlist.names[source_connections["Q"][0]])
            else:
                label = source
                source_domain = "port"
                names = {label}
            stats["sources"][(label, source_domain)] += 1

            if domain in STOPPABLE or source_domain == domain:
                continue
            entry = allowed(kind, names, domain)
            if entry:
                used_entries[entry][domain] += 1
                continue
            where = cell.get("attributes", {}).get("src", "").split("|")[0]
            violations.append((flop_label(name), domain, label, source_domain, where))

    return domains, violations, used_entries


def report(domains, violations, used_entries, verbose=True):
    print(f"{'domain':<12} {'kind':<9} {'flops':>7} {'async':>7} {'sync':>6} {'sources':>8}")
    for domain in sorted(domains):
        stats = domains[domain]
        kind = "stoppable" if domain in STOPPABLE else "running"
        print(f"{domain:<12} {kind:<9} {stats['flops']:>7} {stats['async']:>7} "
              f"{stats['sync']:>6} {len(stats['sources']):>8}")
    if verbose:
        print()
        print("asynchronous reset sources")
        for domain in sorted(domains):
            for (label, source_domain), count in sorted(domains[domain]["sources"].items()):
                print(f"  {domain:<12} {count:>6} flops from {label} ({source_domain})")
    print()
    for entry_kind, entry_name, _, reason in ALLOWED:
        uses = used_entries.get((entry_kind, entry_name))
        if uses:
            into = ", ".join(f"{domain} {count}" for domain, count in sorted(uses.items()))
            print(f"allowed: {entry_kind} {entry_name} into {into} flops, {reason}")
        else:
            print(f"note: allow-list entry {entry_kind} {entry_name} matched nothing")
    for flop, domain, source, source_domain, where in violations:
        print(f"violation: {flop} ({domain}, {where or 'no source line'}) takes an "
              f"asynchronous reset from {source} ({source_domain})")


def run(json_path, plan_path, verbose=True):
    try:
        domains, violations, used_entries = check(json_path, plan_path)
    except CheckError as error:
        print(f"resets: error: {error}")
        return 1
    report(domains, violations, used_entries, verbose)
    total = sum(stats["flops"] for stats in domains.values())
    if violations:
        print(f"resets: {len(violations)} violations in {total} flops")
        return 1
    print(f"resets: {total} flops, every asynchronous reset into a running domain "
          f"comes from that domain or the allow-list")
    return 0


# self-test designs, built from the shell's own synchronizers
TEST_DESIGN = """
module reset_test (
    input        osc_25m,
    input        reset_button_n,
    input        clk_a,
    input        clk_b,
    input        rgmii_rxc,
    input        request,
    input        lock,
    output [7:0] total
);

    wire root_rst_n;
    wire a_rst_n;
    wire b_root_rst_n;
    wire b_rst_n;
    wire slow_root_rst_n;
    wire slow_rst_n;

    /* verilator lint_off PINCONNECTEMPTY */
    power_on_reset #(.COUNT_BITS(3)) power_on (
        .osc_clk(osc_25m), .button_n(reset_button_n), .pll0_lock(lock), .pll1_lock(lock),
        .pll_reset(), .root_rst_n(root_rst_n));
    /* verilator lint_on PINCONNECTEMPTY */

    reset_sync a_sync (.clk(clk_a), .async_rst_n(root_rst_n), .rst_n(a_rst_n));
    reset_sync b_sync (.clk(clk_b), .async_rst_n(root_rst_n), .rst_n(b_root_rst_n));
    reset_sync slow_sync (.clk(rgmii_rxc), .async_rst_n(root_rst_n), .rst_n(slow_root_rst_n));

    reset_crossing #(.ASYNC_ASSERT(B_ASYNC)) b_crossing (
        .source_clk(clk_a), .source_root_rst_n(a_rst_n), .request(request),
        .source_rst_n(), .target_in_reset(),
        .target_clk(clk_b), .target_root_rst_n(b_root_rst_n), .target_rst_n(b_rst_n));

    reset_crossing #(.ASYNC_ASSERT(1)) slow_crossing (
        .source_clk(clk_a), .source_root_rst_n(a_rst_n), .request(request),
        .source_rst_n(), .target_in_reset(),
        .target_clk(rgmii_rxc), .target_root_rst_n(slow_root_rst_n), .target_rst_n(slow_rst_n));

    reg [7:0] a_count;
    reg [7:0] b_count;
    reg [7:0] b_direct_count;
    reg [7:0] slow_count;

    always @(posedge clk_a or negedge a_rst_n)
        if (!a_rst_n)
            a_count <= 8'd0;
        else
            a_count <= a_count + 1'b1;

    always @(posedge clk_b or negedge b_rst_n)
        if (!b_rst_n)
            b_count <= 8'd0;
        else
            b_count <= b_count + 8'd3;

    always @(posedge clk_b or negedge B_DIRECT)
        if (!B_DIRECT)
            b_direct_count <= 8'd0;
        else
            b_direct_count <= b_direct_count + 8'd7;

    always @(posedge rgmii_rxc or negedge slow_rst_n)
        if (!slow_rst_n)
            slow_count <= 8'd0;
        else
            slow_count <= slow_count + 8'd5;

    assign total = a_count ^ b_count ^ b_direct_count ^ slow_count;

endmodule
"""

RIPPLE_DESIGN = """
module reset_test (
    input        clk_a,
    input        rst_n,
    output reg   q
);

    reg divided;

    always @(posedge clk_a or negedge rst_n)
        if (!rst_n)
            divided <= 1'b0;
        else
            divided <= !divided;

    always @(posedge divided or negedge rst_n)
        if (!rst_n)
            q <= 1'b0;
        else
            q <= !q;

endmodule
"""

# a reset passed through a DCCA whose CE is logic, which only a tied CE may be
GATED_RESET_DESIGN = """
module reset_test (
    input        clk_a,
    input        rst_n,
    input        enable,
    output reg   q
);

    reg enable_q;
    wire reset_line;

    always @(posedge clk_a)
        enable_q <= enable;

    DCCA buffer (.CLKI(!rst_n), .CE(enable_q), .CLKO(reset_line));

    always @(posedge clk_a or posedge reset_line)
        if (reset_line)
            q <= 1'b0;
        else
            q <= !q;

endmodule
"""

SHELL_SOURCES = ["power_on_reset.v", "reset_sync.v", "sync_bit.v", "reset_crossing.v"]


def synthesize(folder, name, text):
    design = os.path.join(folder, name)
    os.makedirs(design)
    source = os.path.join(design, "reset_test.v")
    with open(source, "w") as handle:
        handle.write(text)
    files = [source] + [os.path.join(ROOT, "rtl", "shell", file) for file in SHELL_SOURCES]

    # the project's own synthesis script, so that names come out as in the real netlist
    environment = dict(os.environ, TMPDIR=os.environ.get("TMPDIR", "/tmp"),
                       RTL_FILES=" ".join(files), TOP="reset_test", OUT=design)
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(design, "yosys.log"),
                             "-c", os.path.join(ROOT, "fpga", "synth.tcl")],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            env=environment)
    if result.returncode != 0:
        raise CheckError(f"yosys failed on {name}:\n{result.stdout}")
    return os.path.join(design, "reset_test.json")


def self_test(plan_path):
    if shutil.which("yosys") is None:
        print("self-test: FAIL yosys is not on PATH")
        return 1
    base = os.path.join(ROOT, "build", "resets")
    os.makedirs(base, exist_ok=True)
    folder = tempfile.mkdtemp(prefix="self-test-", dir=base)
    failures = 0

    try:
        legal = synthesize(folder, "legal", TEST_DESIGN.replace("B_ASYNC", "0")
                           .replace("B_DIRECT", "b_rst_n"))
        crossed = synthesize(folder, "crossed", TEST_DESIGN.replace("B_ASYNC", "1")
                             .replace("B_DIRECT", "a_rst_n"))
        ripple = synthesize(folder, "ripple", RIPPLE_DESIGN)
        gated = synthesize(folder, "gated", GATED_RESET_DESIGN)
    except CheckError as error:
        print(f"self-test: FAIL {error}")
        return 1

    # legal: passes, and every domain has asynchronous resets to check
    try:
        domains, violations, _ = check(legal, plan_path)
        expected = {"osc_clk", "clk_a", "clk_b", "rgmii_rxc"}
        short = [domain for domain in expected if domains.get(domain, {"async": 0})["async"] < 2]
        if violations or short or set(domains) != expected:
            print(f"self-test: FAIL legal design: domains {sorted(domains)}, "
                  f"violations {violations}, domains without resets {short}")
            failures += 1
        else:
            print("self-test: legal design passes")
    except CheckError as error:
        print(f"self-test: FAIL legal design: {error}")
        failures += 1

    # crossed: a clk_a reset reaches clk_b flops directly and through an asynchronous reset_sync
    try:
        domains, violations, _ = check(crossed, plan_path)
        # flattening renames the sources, so the test counts by sink and domain
        crossing = [v for v in violations if v[1] == "clk_b" and v[3] == "clk_a"]
        synchronizer = [v for v in crossing if v[0].startswith("b_crossing.")]
        direct = [v for v in crossing if not v[0].startswith("b_crossing.")]
        if not direct or not synchronizer or len(crossing) != len(violations):
            print(f"self-test: FAIL crossed design: violations {violations}")
            failures += 1
        else:
            print(f"self-test: crossed design fails with {len(violations)} violations as expected")
    except CheckError as error:
        print(f"self-test: FAIL crossed design: {error}")
        failures += 1

    # gated: a reset through a DCCA with a CE that is not tied high
    try:
        check(gated, plan_path)
        print("self-test: FAIL reset through a gated DCCA was not refused")
        failures += 1
    except CheckError as error:
        if "reset path" in str(error):
            print("self-test: reset through a gated DCCA refused")
        else:
            print(f"self-test: FAIL gated reset design: {error}")
            failures += 1

    # ripple: a flop in the clock path is not a known clock cell
    try:
        check(ripple, plan_path)
        print("self-test: FAIL ripple clock design was not refused")
        failures += 1
    except CheckError as error:
        if "clock path" in str(error):
            print("self-test: ripple clock refused")
        else:
            print(f"self-test: FAIL ripple clock design: {error}")
            failures += 1

    # missing file
    status = run(os.path.join(folder, "missing.json"), plan_path, verbose=False)
    if status == 1:
        print("self-test: missing netlist refused")
    else:
        print("self-test: FAIL missing netlist passed")
        failures += 1

    if failures:
        print(f"self-test: {failures} failures, files kept in {folder}")
        return 1
    shutil.rmtree(folder)
    print("self-test: every case behaved as expected")
    return 0


def main():
    parser = argparse.ArgumentParser(
        description="check that asynchronous resets into running clock domains come from that domain")
    parser.add_argument("--json", default=DEFAULT_JSON, help="flattened synthesized netlist")
    parser.add_argument("--plan", default=DEFAULT_PLAN, help="clock plan CSV")
    parser.add_argument("--self-test", action="store_true",
                        help="synthesize small legal and illegal designs and check them")
    parser.add_argument("--quiet", action="store_true", help="omit the list of reset sources")
    args = parser.parse_args()
    if args.self_test:
        sys.exit(self_test(args.plan))
    sys.exit(run(args.json, args.plan, verbose=not args.quiet))


if __name__ == "__main__":
    main()
