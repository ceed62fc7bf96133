#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ooc_check.py : out-of-context clock and resource check of nextpnr reports
# ----------------------------------------------------------------------------
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--clock", required=True, help="clock net in the report")
    parser.add_argument("--mhz", type=float, required=True)
    parser.add_argument("--limit", action="append", default=[], help="CELL=COUNT, judged on the first report")
    args = parser.parse_args()

    limits = [(cell, int(count)) for cell, _, count in (item.partition("=") for item in args.limit)]
    passed = failed = 0

    # Each check is named by its limit, without the seed or the figure, so
    # the known-miss list can waive one limit on every seed and no other.
    def report(ok, name, detail):
        nonlocal passed, failed
        print("%s  %s  %s" % ("PASS" if ok else "FAIL", name, detail))
        passed, failed = passed + ok, failed + (not ok)

    for index, path in enumerate(args.reports):
        try:
            with open(path) as handle:
                data = json.load(handle)
            achieved = data["fmax"][args.clock]["achieved"]
            usage = data["utilization"]
        except (OSError, ValueError, KeyError) as error:
            report(False, "report readable", "%s (%s)" % (path, error))
            continue
        report(achieved >= args.mhz, "%s at %g MHz" % (args.clock, args.mhz), "%.1f MHz, %s" % (achieved, path))
        if index == 0:
            for cell, limit in limits:
                used = usage.get(cell, {}).get("used", 0)
                report(used <= limit, "%s at most %d" % (cell, limit), "%d used, %s" % (used, path))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
