#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# copy_check.py : registered copies kept apart in the netlist
# ----------------------------------------------------------------------------
import argparse
import json
import sys

# Copy groups    nets that must each have a flip-flop of their own
GROUPS = {
    "sample strobe": ["sample_strobe"]
                     + ["g_carrier[{}].strobe_carrier".format(c) for c in range(4)]
                     + ["g_correlator.strobe_corr"],
    "fault level":   ["fault_pass"]
                     + ["g_carrier[{}].fault_carrier".format(c) for c in range(4)],
    "corr owner":    ["g_correlator.u_corr.owner", "g_correlator.u_corr.owner_step"],
    "mem reset":     ["u_clocks.reset_mem.held"]
                     + ["u_clocks.reset_mem.copies.copy[{}].held_copy".format(k) for k in range(4)],
}


def check(module):
    names = module["netnames"]
    driver, loads = {}, {}
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            for bit in bits:
                if cell["port_directions"][port] == "output":
                    driver[bit] = (name, cell["type"])
                else:
                    loads[bit] = loads.get(bit, 0) + 1

    passed = failed = 0
    for group, nets in GROUPS.items():
        seen = {}
        before = failed
        for net in nets:
            problem = None
            if net not in names:
                problem = "not in the netlist"
            else:
                for bit in names[net]["bits"]:
                    cell, kind = driver.get(bit, (None, None))
                    if kind != "TRELLIS_FF":
                        problem = "bit {} not driven by a flip-flop".format(bit)
                    elif cell in seen:
                        problem = "merged with {}".format(seen[cell])
                    elif loads.get(bit, 0) == 0:
                        problem = "bit {} has no load".format(bit)
                    else:
                        seen[cell] = net
                        continue
                    break
            if problem:
                print("FAIL  {}: {} {}".format(group, net, problem))
                failed += 1
            else:
                passed += 1
        if failed == before:
            print("PASS  {}: {} copies, {} flip-flops".format(group, len(nets), len(seen)))
    return passed, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="gy_top")
    parser.add_argument("--merge", metavar="NET",
                        help="alias NET to the first net of its group before the check")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        module = json.load(handle)["modules"][args.top]

    # Negative test: a merged copy shares the bits of its group's first net.
    if args.merge:
        group = [nets for nets in GROUPS.values() if args.merge in nets]
        if not group or args.merge not in module["netnames"]:
            print("copy_check: no copy named {}".format(args.merge))
            print("0 passed, 1 failed")
            return 1
        module["netnames"][args.merge]["bits"] = list(module["netnames"][group[0][0]]["bits"])

    passed, failed = check(module)
    print("{} passed, {} failed".format(passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
