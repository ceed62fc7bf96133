#!/usr/bin/env python3
# ============================================================================
# termination_check.py : on-die LVDS termination in the routed configuration
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "pins"))
from pinlib import Package, TableError, read_table  # noqa: E402


def resistors(config_path):
    """Return {(row, col, leg): value} of every DIFFRESISTOR setting in a textcfg."""
    found = {}
    tile = None
    with open(config_path) as handle:
        for line in handle:
            head = re.match(r"\.tile MIB_R(\d+)C(\d+):(\S+)", line)
            if head:
                tile = head.groups()
                continue
            setting = re.match(r"enum: PIO([A-D])\.DIFFRESISTOR (\S+)", line)
            if setting and tile is not None:
                found[(int(tile[0]), int(tile[1]), setting.group(1))] = (tile[2], setting.group(2))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("configs", nargs="+", help="seed=path of a routed textcfg")
    args = parser.parse_args()

    try:
        rows = read_table(args.table)
        package = Package()
    except (TableError, OSError, KeyError) as error:
        print(f"FAIL  pin table readable  {error}")
        print("0 passed, 1 failed")
        return 1

    # The resistor of the pair at PIC row r is set in the PIC tile of row
    # r + 1, for both the A and the C leg.
    wanted = {}
    for r in rows:
        if r["standard"] == "LVDS" and r["dir"] == "in":
            row, col, leg = package.site(r["ball"])
            wanted[(row + 1, col, leg)] = (r["port"], None if r["termination"] == "-" else r["termination"])

    passed = failed = 0
    print("| Seed | LVDS inputs | As the pin table | Other resistors | Result |")
    print("|---|---:|---:|---:|---|")
    for item in args.configs:
        seed, _, path = item.partition("=")
        try:
            found = resistors(path)
        except OSError as error:
            print(f"| {seed} | | | | FAIL {error} |")
            failed += 1
            continue
        wrong = [port for site, (port, value) in wanted.items()
                 if (found.get(site, (None, None))[1]) != value]
        stray = [site for site in found if site not in wanted]
        ok = not wrong and not stray
        print(f"| {seed} | {len(wanted)} | {len(wanted) - len(wrong)} of {len(wanted)} | {len(stray)} | "
              f"{'PASS' if ok else 'FAIL ' + ', '.join(wrong)} |")
        passed += ok
        failed += not ok
    print()
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
