#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pnr_report.py : utilization and clock summary of a nextpnr report
# ----------------------------------------------------------------------------
import argparse
import json
import sys

RESOURCES = [
    ("LUT4", "TRELLIS_COMB"),
    ("Flip-flops", "TRELLIS_FF"),
    ("EBR", "DP16KD"),
    ("DSP 18x18", "MULT18X18D"),
    ("ALU54", "ALU54B"),
    ("PLL", "EHXPLLL"),
    ("I/O", "TRELLIS_IO"),
]


def fail(message):
    print("pnr_report: " + message, file=sys.stderr)
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--clocks", default="", help="net=MHz,... targets that must be met")
    parser.add_argument("--paths", type=int, default=3)
    parser.add_argument("--log", help="nextpnr log; errors and unconstrained clocks count as misses")
    args = parser.parse_args()

    problems = 0
    if args.log:
        try:
            log = open(args.log).read()
        except OSError as error:
            fail("cannot read {}: {}".format(args.log, error))
        for line in log.splitlines():
            if line.startswith("ERROR") or "unconstrained" in line.lower():
                print("log: " + line.strip())
                problems += 1
        if "Program finished normally" not in log:
            print("log: nextpnr did not finish normally")
            problems += 1

    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail("cannot read {}: {}".format(args.report, error))
    for section in ("utilization", "fmax"):
        if section not in report:
            fail("section '{}' missing from {}".format(section, args.report))

    # utilization
    print("| Resource | Used | Available | Share |")
    print("|---|---:|---:|---:|")
    usage = report["utilization"]
    for label, key in RESOURCES:
        if key in usage:
            used, available = usage[key]["used"], usage[key]["available"]
            print("| {} | {:,} | {:,} | {:.1f}% |".format(label, used, available,
                                                        100.0 * used / max(available, 1)))
    print()

    # clocks
    targets = {}
    for item in filter(None, args.clocks.split(",")):
        net, _, mhz = item.partition("=")
        targets[net] = float(mhz)
    print("| Clock net | Achieved MHz | Target MHz | Met |")
    print("|---|---:|---:|---|")
    missed = 0
    seen = set()
    for net, figures in sorted(report["fmax"].items()):
        achieved = figures["achieved"]
        target = targets.get(net, figures.get("constraint", 0.0))
        met = achieved >= target
        missed += 0 if met else 1
        seen.add(net)
        print("| {} | {:.1f} | {:.1f} | {} |".format(net, achieved, target, "yes" if met else "NO"))
    for net in targets:
        if net not in seen:
            print("| {} | not reported | {:.1f} | NO |".format(net, targets[net]))
            missed += 1
    print()

    # worst paths
    paths = report.get("critical_paths", [])
    for path in paths[:args.paths]:
        steps = path.get("path", [])
        delay = sum(step.get("delay", 0.0) for step in steps)
        start = steps[0]["from"]["cell"] if steps else "?"
        end = steps[-1]["to"]["cell"] if steps else "?"
        print("- {} -> {}: {:.2f} ns, {} steps, {} to {}".format(
            path.get("from", "?"), path.get("to", "?"), delay, len(steps), start, end))
    print()
    print("clocks missed: {}, log problems: {}".format(missed, problems))
    return 1 if missed or problems else 0


if __name__ == "__main__":
    sys.exit(main())
