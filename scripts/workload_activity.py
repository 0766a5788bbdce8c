"""Writes the workload's switching activity for the routed netlist, from the RTL testbench's toggle counts.

The testbench's workload test runs on the RTL under Verilator with toggle coverage, which counts every
rise and fall of every register bit and port. Each flop of the netlist that keeps its register's name
gets that register bit's toggles per clock cycle on its output, and each input port its own; the power
analysis propagates them through the logic between.

    python3 scripts/workload_activity.py --netlist NETLIST --work DIR --out ACTIVITY.tcl
"""

import argparse
import json
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

MIN_MATCHED = 0.9
DUT = "anchovy_arc_tb.dut"


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def build_and_run(work, cores):
    design = json.loads(Path("design.json").read_text())
    # the PHY's behavioural model stands in for its ports-only RTL
    rtl = [name for name in design["files"] if name != "rtl/fe_phy.sv"]
    models = sorted(str(path) for path in Path("models").glob("*.v"))
    bench = design["bench"]["files"]
    command = [
        "verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--coverage-toggle",
        "--coverage-max-width", "65536",
        "--Mdir", str(work / "obj"), "--cc", "--main", "--exe", "--top-module", design["bench"]["top"],
        "-o", "bench", "--build", "-j", str(cores), "-Itb", "-Irtl",
        bench[0], *models, "tb/fe_phy_model.sv", *rtl, *bench[1:],
    ]
    with open(work / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"the testbench did not build, see {work / 'build.log'}")
    coverage = work / "coverage.dat"
    coverage.unlink(missing_ok=True)
    with open(work / "run.log", "w") as log:
        result = subprocess.run([str(work / "obj" / "bench"), "+test=workload", "+seed=1"], cwd=work,
                                stdout=log, stderr=subprocess.STDOUT, timeout=600)
    text = (work / "run.log").read_text()
    if result.returncode != 0 or "BENCH PASS" not in text:
        fail(f"the workload test did not pass, see {work / 'run.log'}")
    if not coverage.exists():
        fail(f"the workload test wrote no {coverage}")
    return coverage


def toggle_counts(coverage):
    counts = defaultdict(int)
    pattern = re.compile(r"^C '(.*)' (\d+)$")
    for line in coverage.read_text().splitlines():
        match = pattern.match(line)
        if not match:
            continue
        fields = dict(part.split("\x02", 1) for part in match.group(1).split("\x01") if "\x02" in part)
        if fields.get("t") != "toggle" or "o" not in fields or "h" not in fields:
            continue
        name, _, direction = fields["o"].rpartition(":")
        if direction not in ("0->1", "1->0"):
            continue
        counts[(fields["h"], name)] += int(match.group(2))
    return counts


def netlist_flops(netlist):
    flops = []
    pattern = re.compile(r"^\s*(SDF\w+|DFF\w+|ASYNC_DFF\w+)\s+(\\\S+|\S+)\s*\(")
    for line in Path(netlist).read_text().splitlines():
        match = pattern.match(line)
        if match:
            flops.append(match.group(2).lstrip("\\"))
    return flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cores", type=int, default=4)
    parser.add_argument("--coverage", help="toggle counts of an earlier run, instead of running the testbench")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    coverage = Path(args.coverage) if args.coverage else build_and_run(work, args.cores)
    counts = toggle_counts(coverage)
    cycles = counts.get((DUT, "clk"), 0) / 2
    if cycles < 1000:
        fail(f"{coverage} holds {cycles:.0f} clock cycles of the workload")

    # Verilator merges the counts of a module's instances under one scope with a wildcard, such as
    # u_msg.u_*_skid; each instance then gets an equal share.
    exact = {}
    merged = defaultdict(list)
    for (scope, name), toggles in counts.items():
        if scope != DUT and not scope.startswith(DUT + "."):
            continue
        scope = scope[len(DUT) + 1:]
        if "*" in scope:
            pattern = re.compile(".*".join(re.escape(part) for part in scope.split("*")))
            merged[name].append((pattern, toggles))
        else:
            exact[(scope, name)] = toggles

    flops = netlist_flops(args.netlist)
    if not flops:
        fail(f"no flop in {args.netlist}")
    registers = {}
    for flop in flops:
        scope, _, name = re.sub(r"\$_\w+_$", "", flop).rpartition(".")
        registers[flop] = (scope, name)
    scopes = sorted({scope for scope, _ in registers.values()})
    instances = {}

    def register_toggles(scope, name):
        if (scope, name) in exact:
            return exact[(scope, name)]
        for pattern, toggles in merged.get(name, []):
            if pattern.fullmatch(scope):
                if pattern not in instances:
                    instances[pattern] = sum(1 for other in scopes if pattern.fullmatch(other))
                return toggles / instances[pattern]
        return None

    lines = [f"# generated by scripts/workload_activity.py from the workload test ({cycles:.0f} cycles), do not edit"]
    matched = 0
    total = 0.0
    for flop in flops:
        toggles = register_toggles(*registers[flop])
        if toggles is None:
            continue
        matched += 1
        activity = toggles / cycles
        total += activity
        lines.append(f"set_power_activity -pins [get_pins {{{flop}/QN}}] -activity {activity:.5f} -duty 0.5")
    ports = 0
    for line in Path(args.netlist).read_text().splitlines():
        match = re.match(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
        if not match or match.group(3) == "clk":
            continue
        high, low, name = match.groups()
        bits = [f"{name}[{index}]" for index in range(int(low), int(high) + 1)] if high else [name]
        for bit in bits:
            if (DUT, bit) in counts:
                lines.append(f"set_power_activity -input_ports [get_ports {{{bit}}}] "
                             f"-activity {counts[(DUT, bit)] / cycles:.5f} -duty 0.5")
                ports += 1
    share = matched / len(flops)
    print(f"workload: {cycles:.0f} cycles, {matched} of {len(flops)} flops matched ({100 * share:.1f}%), "
          f"mean flop activity {total / max(matched, 1):.4f}, {ports} input port bits")
    if share < MIN_MATCHED:
        fail(f"only {100 * share:.1f}% of the flops match a register of the RTL, at least {100 * MIN_MATCHED:.0f}% needed")
    Path(args.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
