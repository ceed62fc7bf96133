#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_check.py : hold of every clock and timed crossing per seed
# ----------------------------------------------------------------------------
import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import crossing_check  # noqa: E402
import sdf_timing  # noqa: E402
import spec_tables  # noqa: E402

VIOLATIONS = re.compile(r"(\d+) Hold/min time violations")
BUDGET_LINE = re.compile(r"^(PASS|FAIL)  (.+): (-?\d+(?:\.\d+)?)$")
GEARING = {"IOLOGIC", "SIOLOGIC"}
DIVIDERS = {"CLKDIVF"}


def tool_report(seed, log_path, problems):
    """nextpnr's own hold count: it prints a section only when it finds a violation."""
    try:
        log = open(log_path).read()
    except OSError as error:
        problems.append("seed {}: cannot read {}: {}".format(seed, log_path, error))
        return None
    if "Program finished normally" not in log:
        problems.append("seed {}: nextpnr did not finish normally".format(seed))
        return None
    counts = [int(count) for count in VIOLATIONS.findall(log)]
    if counts:
        problems.append("seed {}: nextpnr reports {} hold/min time violations".format(seed, counts[-1]))
    return counts[-1] if counts else 0


def budget_rows(log_path, problems):
    """Rows of the interface budgets: {"interface 2.1, input margin": (status, ns)}."""
    try:
        if log_path:
            text = open(log_path).read()
        else:
            tool = os.path.join(os.path.dirname(os.path.abspath(__file__)), "io_budget.py")
            text = subprocess.run([sys.executable, tool], stdout=subprocess.PIPE,
                                  stderr=subprocess.STDOUT).stdout.decode(errors="replace")
    except OSError as error:
        problems.append("cannot read the interface budgets: {}".format(error))
        return {}
    rows = {}
    for line in text.split("\n"):
        match = BUDGET_LINE.match(line)
        if match:
            rows[match.group(2)] = (match.group(1), float(match.group(3)))
    return rows


def edge_check(seed, design, name, pattern, problems):
    """Loads of one edge clock: (gearing pins, dividers, other clock cells, bad loads)."""
    drivers, loads = sdf_timing.edge_network(design, pattern)
    counts = {"gearing": 0, "divider": 0, "clock": 0}
    bad = []
    for cell, pin in sorted(loads):
        kind = design.cell_type.get(cell, "?")
        if pin not in sdf_timing.EDGE_LOADS.get(kind, ()):
            bad.append("{} {}.{}".format(kind, cell, pin))
        elif kind in GEARING:
            counts["gearing"] += 1
        elif kind in DIVIDERS:
            counts["divider"] += 1
        else:
            counts["clock"] += 1
    if not drivers:
        problems.append("seed {}: no network driver of edge clock {} matches {}".format(seed, name, pattern))
    elif not counts["gearing"]:
        problems.append("seed {}: edge clock {} reaches no I/O gearing".format(seed, name))
    for load in bad[:10]:
        problems.append("seed {}: edge clock {} loads {}, which is not gearing or a clock divider".format(
            seed, name, load))
    if len(bad) > 10:
        problems.append("seed {}: edge clock {} has {} more such loads".format(seed, name, len(bad) - 10))
    return counts, bad, bool(drivers)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("seeds", nargs="+", help="seed=folder holding gy_top.sdf and pnr.log")
    parser.add_argument("--spec", default="doc/spec.rst")
    parser.add_argument("--table", default="flow/signoff/crossings.tsv")
    parser.add_argument("--clocks", default="flow/signoff/clocks.tsv")
    parser.add_argument("--sdf-name", default="gy_top.sdf")
    parser.add_argument("--budget-log", help="output of io_budget.py, run here when not given")
    args = parser.parse_args()

    problems = []
    try:
        spec_rows, _ = spec_tables.crossing_rows(args.spec)
        networks, controls, edges = crossing_check.read_clocks(args.clocks)
        entries = crossing_check.match_table(args.table, spec_rows, problems)
    except (spec_tables.SpecError, sdf_timing.TimingError) as error:
        print("hold-check: {}".format(error))
        print("0 passed, 1 failed")
        return 1
    timed = [entry for entry in entries if "timed" in entry["row"]["type"]]
    names = sorted({name for _, name in networks})

    clock_lines, crossing_lines, io_lines, edge_lines = [], [], [], []
    gearing_counts = {name: [] for name in edges}
    passed = 0

    # pin side of the gearing, from the interface budgets
    budget_lines = []
    if edges:
        budgets = budget_rows(args.budget_log, problems)
        for name, (_, row) in sorted(edges.items()):
            status, value = budgets.get(row, (None, None))
            if status is None:
                problems.append("edge clock {}: budget row '{}' not found".format(name, row))
            elif status != "PASS":
                problems.append("edge clock {}: budget row '{}' does not match its document".format(name, row))
            elif value < 0:
                problems.append("edge clock {}: budget row '{}' is negative ({:.3f} ns)".format(name, row, value))
            ok = status == "PASS" and value >= 0
            passed += ok
            budget_lines.append("| {} | {} | {} | {} |".format(
                name, row, "-" if value is None else "{:.3f}".format(value), "ok" if ok else "FAIL"))
    for item in args.seeds:
        seed, _, folder = item.partition("=")
        count = tool_report(seed, os.path.join(folder, "pnr.log"), problems)
        if count is not None:
            print("seed {}: nextpnr hold/min time violations: {}".format(seed, count))
        try:
            design = sdf_timing.Design(os.path.join(folder, args.sdf_name))
            clocks = sdf_timing.Clocks(design, networks, controls)
            worst, checked = sdf_timing.same_clock_hold(design, clocks)
            io_worst, io_checked = sdf_timing.same_clock_hold(design, clocks, only=design.io_outputs)
            paths = sdf_timing.crossings(design, clocks)
        except sdf_timing.TimingError as error:
            problems.append("seed {}: {}".format(seed, error))
            continue

        # edge clocks: loads of the network
        for name, (pattern, _) in sorted(edges.items()):
            counts, bad, found = edge_check(seed, design, name, pattern, problems)
            ok = found and counts["gearing"] > 0 and not bad
            passed += ok
            gearing_counts[name].append("{} on seed {}".format(counts["gearing"], seed))
            edge_lines.append("| {} | {} | {} | {} | {} | {} | {} |".format(
                seed, name, counts["gearing"], counts["divider"], counts["clock"], len(bad), "ok" if ok else "FAIL"))

        # paths launched at I/O registers
        io_clocks = {}
        for cell, pin in design.io_outputs:
            label = clocks.domain((cell, "CLK"))
            io_clocks.setdefault(label or "no clock", []).append(cell)
        for name in sorted(io_clocks):
            registers = len(io_clocks[name])
            if name == "no clock":
                problems.append("seed {}: {} I/O registers have a CLK on no clock of the table, first {}".format(
                    seed, registers, io_clocks[name][0]))
            if name not in io_worst:
                io_lines.append("| {} | {} | {} | 0 | - | - | - | no register input reached |".format(
                    seed, name, registers))
                continue
            slack, launch, end = io_worst[name]
            ok = slack >= 0
            if not ok:
                problems.append("seed {}: I/O register path of clock {} misses hold by {:.3f} ns at {}".format(
                    seed, name, -slack, end))
            io_lines.append("| {} | {} | {} | {} | {:.3f} | {} | {} | {} |".format(
                seed, name, registers, io_checked[name], slack, launch, end, "ok" if ok else "FAIL"))
        if design.pad_outputs:
            print("seed {}: {} I/O cell outputs that bypass the register (INDD) are left to the interface "
                  "budgets".format(seed, len(design.pad_outputs)))
        if design.io_without_arc:
            print("seed {}: {} I/O register outputs have no delay in the SDF and are taken at 0 ns both ways".format(
                seed, len(design.io_without_arc)))

        # every clock over its own paths
        for name in names:
            if name not in worst:
                if name not in edges:
                    problems.append("seed {}: no register input of clock {} was analysed".format(seed, name))
                continue
            slack, launch, end = worst[name]
            ok = slack >= 0
            passed += ok
            if not ok:
                problems.append("seed {}: clock {} misses hold by {:.3f} ns at {}".format(seed, name, -slack, end))
            clock_lines.append("| {} | {} | {} | {:.3f} | {} | {} | {} |".format(
                seed, name, checked[name], slack, launch, end, "ok" if ok else "FAIL"))

        # timed crossings at their common edge
        for entry in timed:
            found = [path for path in paths
                     if path["launch_clock"] == entry["launch"] and path["capture_clock"] == entry["capture"]
                     and entry["launch_cell"].search(path["launch"])
                     and entry["capture_cell"].search(path["capture"])]
            if not found:
                problems.append("seed {}: no path of the timed crossing '{}' {} -> {}".format(
                    seed, entry["row"]["signal"], entry["launch"], entry["capture"]))
                continue
            rows = []
            for path in found:
                related = clocks.source(path["launch_pin"]) == clocks.source(path["reference"])
                early = clocks.skew(path["launch_pin"], path["reference"])[0] if related else 0.0
                rows.append((path["min"] + early - path["hold"], path, early, related))
            slack, path, early, related = min(rows, key=lambda row: row[0])
            ok = slack >= 0
            passed += ok
            if not ok:
                problems.append("seed {}: timed crossing '{}' misses hold by {:.3f} ns".format(
                    seed, entry["row"]["signal"], -slack))
            crossing_lines.append("| {} | {} -> {} | {} | {} | {:.3f} | {:.3f} | {} | {:.3f} | {} |".format(
                seed, entry["launch"], entry["capture"], entry["row"]["signal"], len(found), path["min"],
                path["hold"], "{:.3f}".format(early) if related else "unrelated", slack, "ok" if ok else "FAIL"))

    print()
    print("| Seed | Clock | Inputs | Worst hold slack ns | Launch | Endpoint | Result |")
    print("|---|---|---:|---:|---|---|---|")
    print("\n".join(clock_lines))
    print()
    print("Paths launched at I/O registers, whose clock-to-output is taken as {:g} ns (assumed, "
          "specification 16):".format(sdf_timing.IO_CLOCK_TO_OUT))
    print()
    print("| Seed | Clock | I/O register outputs | Inputs reached | Worst hold slack ns | Launch | Endpoint | Result |")
    print("|---|---|---:|---:|---:|---|---|---|")
    print("\n".join(io_lines))
    print()
    print("| Seed | Clocks | Signal | Paths | Shortest ns | Hold ns | Skew ns | Slack ns | Result |")
    print("|---|---|---|---:|---:|---:|---:|---:|---|")
    print("\n".join(crossing_lines))
    if edges:
        print()
        print("| Seed | Edge clock | Gearing ECLK pins | Dividers | Other clock cells | Other loads | Result |")
        print("|---|---|---:|---:|---:|---:|---|")
        print("\n".join(edge_lines))
        print()
        print("| Edge clock | Budget row | Margin ns | Result |")
        print("|---|---|---:|---|")
        print("\n".join(budget_lines))
        print()
        for name in sorted(edges):
            print("{}: the transfer between the edge clock and its divided clock inside the gearing is timed by "
                  "the device, not by a routed path, and rests on the CLKDIVF and ECLKSYNCB behaviour of "
                  "specification 12.2.4 (assumed); gearing ECLK pins {}".format(
                      name, ", ".join(gearing_counts[name]) or "not counted"))
    print()
    for problem in problems:
        print("error: {}".format(problem))
    print("{} passed, {} failed".format(passed, len(problems)))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
