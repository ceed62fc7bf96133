#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_spec_tables.py : inclined-orbit tables of the specification
# ----------------------------------------------------------------------------
import argparse
import os
import sys

import orbit_channel
import rate_loop
import reacq_search
from rst_table import check_tables

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def claims(interface):
    # figures that the text states once and the programs decide
    smallest, rate_need = rate_loop.phase_region()
    rate = reacq_search.reacq_rate()
    row = "REACQ_RATE      RW      0x{:08X}".format(rate)
    return [
        ("k_rate from which every stable setting stays stable is 9", max(rate_need.values()) == 9),
        ("every setting stable at w = 16 and 128 is stable between", rate_loop.interior_check(smallest) == 0),
        ("REACQ_RATE resets to 0x{:08X}".format(rate), row in open(interface).read()),
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spec", default=os.path.join(ROOT, "doc", "spec.rst"))
    parser.add_argument("--interface", default=os.path.join(ROOT, "doc", "interface.rst"))
    args = parser.parse_args()

    failed = 0
    for name, ok in claims(args.interface):
        print("{} {}".format("ok  " if ok else "FAIL", name))
        failed += 0 if ok else 1

    generated = orbit_channel.tables() + rate_loop.tables() + reacq_search.tables()
    failed += check_tables(args.spec, generated, closing=False)
    print("{} passed, {} failed".format(3 + len(generated) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
