#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# io_budget_test.py : budget check on the checkout and changed copies
# ----------------------------------------------------------------------------
import argparse
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOOL = os.path.join(ROOT, "tools", "io_budget.py")
COPIED = ["doc", "rtl/mem/gy_idx_capture.sv", "tb/models/sdram_model.sv"]

# File, text, replacement, line that the check must print
CHANGES = [
    ("doc/interface.rst",
     "Setup margin, 7.458 - 4.211 - 1.500       derived              1.747",
     "Setup margin, 7.458 - 4.211 - 1.500       derived              1.847",
     "FAIL  interface 4.3, part setup: 1.747"),
    ("doc/interface.rst",
     "Hold margin, 10.251 - 6.875 - 0.258       derived              3.118",
     "Hold margin, 10.251 - 6.875 - 0.258       derived              3.218",
     "FAIL  interface 3.5, falling hold: 3.118"),
    ("doc/interface.rst",
     "Time for clock-to-output, route and       derived              5.325",
     "Time for clock-to-output, route and       derived              5.825",
     "FAIL  interface 3.5, transfer time: 5.325"),
    ("doc/handoff.rst",
     "interface 3.5                     2.559         3.118",
     "interface 3.5                     3.118         2.559",
     "FAIL  hand-off 6, interface 3.5, falling setup: 2.559"),
    ("doc/interface.rst",
     "R, least, 0.739 + 1.819 + 0.600 + 0.600   derived              4.579",
     "R, least, 0.739 + 1.819 + 0.600 + 0.600   derived              4.759",
     "FAIL  interface 4.3, round trip least: 4.579"),
    ("rtl/mem/gy_idx_capture.sv", "always_ff @(negedge clk)\n        pins_falling <= pins;",
     "always_ff @(posedge clk)\n        pins_falling <= pins;",
     "FAIL  index capture: pin register edges ['posedge'] in rtl/mem/gy_idx_capture.sv, one negedge expected"),
    ("rtl/mem/gy_idx_capture.sv", "    assign pins = {idx_carrier, idx_sor, idx_valid, idx_data};",
     "    DELAYG #(.DEL_MODE(\"SCLK_ZEROHOLD\")) delay (.A(idx_sor), .Z(sor_delayed));\n"
     "    assign pins = {idx_carrier, sor_delayed, idx_valid, idx_data};",
     "FAIL  index capture: input delay cell in rtl/mem/gy_idx_capture.sv"),
    ("tb/models/sdram_model.sv", "T_OH_NS        = 2.7", "T_OH_NS        = 3.0",
     "FAIL  interface 4.3, model window from: 2.0"),
]


def copy_checkout(target):
    shutil.rmtree(target, ignore_errors=True)
    for path in COPIED:
        source, destination = os.path.join(ROOT, path), os.path.join(target, path)
        os.makedirs(os.path.dirname(destination), exist_ok=True)
        if os.path.isdir(source):
            shutil.copytree(source, destination)
        else:
            shutil.copy(source, destination)


def run(root, log):
    with open(log, "w") as stream:
        code = subprocess.run([sys.executable, TOOL, "--root", root], stdout=stream,
                              stderr=subprocess.STDOUT).returncode
    return code, open(log).read().splitlines()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    passed = failed = 0
    code, lines = run(ROOT, os.path.join(args.work, "check.log"))
    if code == 0 and lines and lines[-1].endswith(" 0 failed"):
        print(f"ok    checkout: {lines[-1]}")
        passed += 1
    else:
        print("FAIL  checkout:")
        print("\n".join(line for line in lines if not line.startswith("PASS")))
        failed += 1

    for number, (path, text, replacement, expected) in enumerate(CHANGES, 1):
        copy = os.path.join(args.work, f"change{number}")
        copy_checkout(copy)
        target = os.path.join(copy, path)
        content = open(target).read()
        if content.count(text) != 1:
            print(f"FAIL  change {number}: '{text}' found {content.count(text)} times in {path}")
            failed += 1
            continue
        open(target, "w").write(content.replace(text, replacement))
        code, lines = run(copy, os.path.join(copy, "check.log"))
        if code != 0 and expected in lines:
            print(f"ok    change {number}: {expected}")
            passed += 1
        else:
            print(f"FAIL  change {number} in {path}: exit {code}, no line '{expected}'")
            failed += 1

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
