#!/usr/bin/env python3
# ============================================================================
# endpoint_report.py : register inputs of a clock beyond its period
# ============================================================================

import argparse
import collections
import json
import re
import sys

CLOCK_PINS = {"CLK", "WCK", "CLKA", "CLKB", "CLK0", "CLK1", "CLK2", "CLK3"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="nextpnr report.json written with --detailed-timing-report")
    parser.add_argument("--clock", default="clk_proc")
    parser.add_argument("--period", type=float, default=12.497, help="ns")
    parser.add_argument("--setup", type=float, default=0.45, help="ns taken for every input")
    parser.add_argument("--depth", type=int, default=4, help="hierarchy levels in the unit name")
    parser.add_argument("--list", type=int, default=10)
    args = parser.parse_args()

    try:
        nets = json.load(open(args.report))["detailed_net_timings"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL  {args.report}: no detailed net timing ({error})")
        return 1

    # Latest arrival at each register input of the clock
    arrival = {}
    for net in nets:
        for end in net["endpoints"]:
            if end["event"] != f"posedge {args.clock}" or end["port"] in CLOCK_PINS:
                continue
            key = (end["cell"], end["port"])
            arrival[key] = max(arrival.get(key, 0.0), max(end["delay"]))
    if not arrival:
        print(f"FAIL  no register input of {args.clock} in {args.report}")
        return 1

    limit = args.period - args.setup
    late = sorted(((delay, cell, port) for (cell, port), delay in arrival.items() if delay > limit), reverse=True)
    units = collections.Counter()
    for _, cell, _ in late:
        unit = re.split(r"_TRELLIS|_LUT4|_CCU2C|\$|\.\d+\.\d+", cell)[0]
        units[".".join(unit.split(".")[:args.depth])] += 1

    print(f"{args.clock}: {len(late)} of {len(arrival)} register inputs arrive later than "
          f"{args.period:.3f} - {args.setup:.2f} ns")
    print()
    print("| Unit | Inputs |")
    print("|---|---:|")
    for unit, count in units.most_common():
        print(f"| {unit} | {count} |")
    print()
    for delay, cell, port in late[:args.list]:
        print(f"{delay:7.2f} ns  {cell}.{port}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
