#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# half_cycle_check.py : falling-edge transfers against their budget
# ----------------------------------------------------------------------------
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import crossing_check  # noqa: E402
import hold_check  # noqa: E402
import sdf_timing  # noqa: E402


def read_table(path):
    rows = []
    for name, clock, pattern, count, budget in crossing_check.read_tsv(path, 5):
        try:
            rows.append({"name": name, "clock": clock, "cells": re.compile(pattern), "count": int(count),
                         "budget": budget})
        except (re.error, ValueError) as error:
            raise sdf_timing.TimingError("{}: line '{}': {}".format(path, name, error))
    if not rows:
        raise sdf_timing.TimingError("{} lists no transfer".format(path))
    return rows


def latest_arrivals(design, starts):
    """Latest arrival at each register input reached from starts: {pin: (ns, start)}."""
    late = {pin: (arrival, pin) for pin, arrival in starts.items()}
    for pin in sdf_timing.topological(design, starts):
        if pin not in late:
            continue
        arrival, start = late[pin]
        arcs = [(sink, high) for sink, _, high in design.fanout.get(pin, ())]
        arcs += [((pin[0], out), high) for out, _, high in design.comb.get(pin, ())]
        for target, high in arcs:
            if target in starts:
                continue
            if target not in late or arrival + high > late[target][0]:
                late[target] = (arrival + high, start)
    return {pin: value for pin, value in late.items() if pin in design.checks}


def transfers(design, clocks, row):
    """Launch cells of one row and the latest path of each to a register of its clock.

    Returns ({launch cell: (slack less the allowed time, end, arrival, setup, skew)}, end count).
    """
    launches = sorted({cell for cell, _ in design.io_outputs if row["cells"].search(cell)})
    worst, ends = {}, 0
    for cell in launches:
        arcs = design.launch.get((cell, "CLK"), [])
        starts = {(cell, out): high for out, _, high in arcs}
        for (end_cell, pin), (arrival, _) in latest_arrivals(design, starts).items():
            clock_pin, _, setup, _ = design.checks[(end_cell, pin)]
            if clocks.domain((end_cell, clock_pin)) != row["clock"]:
                continue
            ends += 1
            skew = clocks.skew((cell, "CLK"), (end_cell, clock_pin))[1]
            need = arrival + setup + skew
            if cell not in worst or need > worst[cell][0]:
                worst[cell] = (need, "{}.{}".format(end_cell, pin), arrival, setup, skew)
    return launches, worst, ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("seeds", nargs="+", help="seed=folder holding gy_top.sdf")
    parser.add_argument("--table", default="flow/signoff/half_cycle.tsv")
    parser.add_argument("--clocks", default="flow/signoff/clocks.tsv")
    parser.add_argument("--sdf-name", default="gy_top.sdf")
    parser.add_argument("--budget-log", help="output of io_budget.py, run here when not given")
    args = parser.parse_args()

    problems = []
    try:
        rows = read_table(args.table)
        networks, controls, _ = crossing_check.read_clocks(args.clocks)
    except sdf_timing.TimingError as error:
        print("half-cycle-check: {}".format(error))
        print("0 passed, 1 failed")
        return 1
    names = {name for _, name in networks}

    # allowed time of each row, from its interface budget
    budgets = hold_check.budget_rows(args.budget_log, problems)
    allowed = {}
    for row in rows:
        if row["clock"] not in names:
            problems.append("transfer {}: clock {} is not in the clock table".format(row["name"], row["clock"]))
        status, value = budgets.get(row["budget"], (None, None))
        if status is None:
            problems.append("transfer {}: budget row '{}' not found".format(row["name"], row["budget"]))
        elif status != "PASS":
            problems.append("transfer {}: budget row '{}' does not match its document".format(
                row["name"], row["budget"]))
        elif value <= 0:
            problems.append("transfer {}: budget row '{}' leaves no time ({:.3f} ns)".format(
                row["name"], row["budget"], value))
        else:
            allowed[row["name"]] = value

    lines = []
    passed = 0
    for item in args.seeds:
        seed, _, folder = item.partition("=")
        try:
            design = sdf_timing.Design(os.path.join(folder, args.sdf_name))
            clocks = sdf_timing.Clocks(design, networks, controls)
        except sdf_timing.TimingError as error:
            problems.append("seed {}: {}".format(seed, error))
            continue
        for row in rows:
            try:
                launches, worst, ends = transfers(design, clocks, row)
            except sdf_timing.TimingError as error:
                problems.append("seed {}: transfer {}: {}".format(seed, row["name"], error))
                continue
            faults = []
            if len(launches) != row["count"]:
                faults.append("{} launch cells, {} expected".format(len(launches), row["count"]))
            for cell in launches:
                if cell not in worst:
                    faults.append("{} reaches no register input of {}".format(cell, row["clock"]))
            time = allowed.get(row["name"])
            slack = None
            if worst:
                cell = max(worst, key=lambda name: worst[name][0])
                need, end, arrival, setup, skew = worst[cell]
                if time is not None:
                    slack = time - need
                    if slack < 0:
                        faults.append("{} to {} misses its time by {:.3f} ns".format(cell, end, -slack))
            else:
                cell, need, end, arrival, setup, skew = "-", 0.0, "-", 0.0, 0.0, 0.0
            ok = not faults and slack is not None
            passed += ok
            problems += ["seed {}: transfer {}: {}".format(seed, row["name"], fault) for fault in faults]
            lines.append("| {} | {} | {} | {} | {:.3f} | {:.3f} | {:.3f} | {} | {} | {} | {} |".format(
                seed, row["name"], len(launches), ends, arrival, setup, skew,
                "-" if time is None else "{:.3f}".format(time),
                "-" if slack is None else "{:.3f}".format(slack), "{} -> {}".format(cell, end),
                "ok" if ok else "FAIL"))

    print("Transfers from a falling-edge register to the rising edge of the same clock, each launch to its")
    print("latest register input, with the clock-to-output of the SDF and the routed skew:")
    print()
    print("| Seed | Transfer | Launch cells | Paths | Arrival ns | Setup ns | Skew ns | Time ns | Slack ns "
          "| Worst path | Result |")
    print("|---|---|---:|---:|---:|---:|---:|---:|---:|---|---|")
    print("\n".join(lines))
    print()
    for problem in problems:
        print("error: {}".format(problem))
    failed = len(args.seeds) * len(rows) - passed
    if problems and not failed:
        failed = 1
    print("{} passed, {} failed".format(passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
