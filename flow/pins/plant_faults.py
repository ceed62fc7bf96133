#!/usr/bin/env python3
# ============================================================================
# plant_faults.py : bad pin tables that the checker must reject
# ============================================================================

import os
import subprocess
import sys

FAULTS = [
    ("wrong bank", "fe_frame_p", "H4", "A12"),
    ("complement leg", "dm_data_p[1]", "C20", "D19"),
    ("C/D pair for an output", "dm_data_p[2]", "K16", "E16"),
    ("duplicate ball", "sdram_dq[3]", "E15", "D15"),
    ("ball on a used complement", "idx_valid", "C9", "F3"),
    ("PLL input wrong", "osc_25m", "A6", "B6"),
    ("fe_clk_p off its PCLK pair", "fe_clk_p", "G3", "E4"),
    ("idx_clk off a PCLK pin", "idx_clk", "B11", "C11"),
]

# Faults in the termination column
TERMINATION_FAULTS = [
    ("front-end data pair unterminated", "fe_data_p[2]", "100", "-"),
    ("front-end clock pair unterminated", "fe_clk_p", "100", "-"),
    ("output pair terminated", "dm_clk_p", "-", "100"),
]

# Faults in the I/O standard column, which the generator must refuse as well
STANDARD_FAULTS = [
    ("2.5 V port in a 3.3 V bank", "sdram_a[0]", "LVCMOS33", "LVDS"),
]


def main():
    table, pll_source, workdir = sys.argv[1], sys.argv[2], sys.argv[3]
    here = os.path.dirname(os.path.abspath(__file__))
    lines = open(table).read().splitlines()
    os.makedirs(workdir, exist_ok=True)
    passed = failed = 0
    faults = ([(f, 4) for f in FAULTS] + [(f, 2) for f in STANDARD_FAULTS]
              + [(f, 5) for f in TERMINATION_FAULTS])
    for number, ((name, port, old, new), column) in enumerate(faults):
        changed = []
        hits = 0
        for line in lines:
            fields = line.split("\t")
            if len(fields) == 6 and fields[0] == port and fields[column] == old:
                fields[column] = new
                hits += 1
            changed.append("\t".join(fields))
        if hits != 1:
            print(f"FAIL  {name}: fault site {port} {old} not found")
            failed += 1
            continue
        bad = os.path.join(workdir, f"fault{number}.tsv")
        open(bad, "w").write("\n".join(changed) + "\n")
        run = subprocess.run([sys.executable, os.path.join(here, "check_pins.py"), bad,
                              "--pll-source", pll_source], capture_output=True, text=True)
        caught = run.returncode != 0 and " 0 failed" not in run.stdout
        reasons = [l for l in run.stdout.splitlines() if l.startswith("FAIL")]
        if column == 2:
            out = os.path.join(workdir, f"fault{number}")
            generated = subprocess.run([sys.executable, os.path.join(here, "gen_pins.py"), bad,
                                        "--lpf", out + ".lpf", "--rst", out + ".rst",
                                        "--banks", out + "_banks.rst"], capture_output=True, text=True)
            caught = caught and generated.returncode != 0
            reasons += [l for l in generated.stderr.splitlines() if l.startswith("gen_pins")]
        print(f"{'PASS' if caught else 'FAIL'}  {name} ({port} {old} -> {new})"
              + (f": {reasons[0]}" if reasons else ""))
        passed += caught
        failed += not caught
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
