#!/usr/bin/env python3
# ============================================================================
# check_pins.py : pin table against the package and bank plan
# ============================================================================

import argparse
import re
import sys

from pinlib import VCCIO, Package, TableError, read_table


def bus(name, width):
    return [f"{name}[{i}]" for i in range(width)]


EXPECTED = (["fe_clk_p", "fe_frame_p"] + bus("fe_data_p", 4)
            + ["dm_clk_p", "dm_frame_p"] + bus("dm_data_p", 4)
            + ["sdram_clk", "sdram_cke", "sdram_cs_n", "sdram_ras_n", "sdram_cas_n", "sdram_we_n"]
            + bus("sdram_ba", 2) + bus("sdram_a", 13) + bus("sdram_dq", 16) + bus("sdram_dqm", 2)
            + ["idx_clk"] + bus("idx_data", 8) + ["idx_valid", "idx_sor"] + bus("idx_carrier", 2)
            + ["spi_sck", "spi_cs_n", "spi_mosi", "spi_miso", "osc_25m", "irq_n", "rst_n"])
TOTAL_BALLS = 83


def pll_corner(source):
    text = open(source).read()
    found = re.search(r'PLL_L_BEL\s*=\s*"X\d+/Y\d+/EHXPLL_(UL|UR|LL|LR)"', text)
    if not found:
        raise TableError(f"{source}: no PLL_L_BEL placement found")
    return found.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--pll-source", required=True)
    args = parser.parse_args()

    results = []

    def check(name, ok, detail=""):
        results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'}  {name}{'' if ok else '  ' + detail}")

    try:
        rows = read_table(args.table)
        package = Package()
        corner = pll_corner(args.pll_source)
    except (TableError, OSError, KeyError) as error:
        print(f"FAIL  table readable  {error}")
        print("0 passed, 1 failed")
        return 1
    check("table readable", True)

    ports = [r["port"] for r in rows]
    duplicates = sorted({p for p in ports if ports.count(p) > 1})
    missing = sorted(set(EXPECTED) - set(ports))
    extra = sorted(set(ports) - set(EXPECTED))
    check("every top-level port once", not (duplicates or missing or extra),
          f"duplicate {duplicates} missing {missing} unknown {extra}")

    unknown = [r["ball"] for r in rows if r["ball"] not in package.balls]
    check("balls exist in CABGA381", not unknown, f"{unknown}")
    rows = [r for r in rows if r["ball"] in package.balls]

    wrong_bank = [f'{r["port"]}:{r["ball"]} table {r["bank"]} package {package.bank(r["ball"])}'
                  for r in rows if package.bank(r["ball"]) != r["bank"]]
    check("bank column matches the package", not wrong_bank, "; ".join(wrong_bank))

    used = {}
    for r in rows:
        used.setdefault(r["ball"], []).append(r["port"])
        if r["standard"] in ("LVDS",):
            partner = package.complement(r["ball"])
            if partner:
                used.setdefault(partner, []).append(r["port"] + " (complement)")
    clashes = {b: p for b, p in used.items() if len(p) > 1}
    check("no ball used twice, complements included", not clashes, f"{clashes}")
    check(f"{TOTAL_BALLS} balls in use", len(used) == TOTAL_BALLS, f"{len(used)} in use")

    bad_std = [r["port"] for r in rows if r["standard"] not in VCCIO]
    check("known I/O standards", not bad_std, f"{bad_std}")

    plan = []
    for r in rows:
        port, bank, std = r["port"], package.bank(r["ball"]), r["standard"]
        if port.startswith("fe_"):
            good = bank == 7 and std == "LVDS" and r["dir"] == "in"
        elif port.startswith("dm_"):
            good = bank == 2 and std == "LVDS" and r["dir"] == "out"
        else:
            good = bank in (0, 1) and std == "LVCMOS33"
        if not good:
            plan.append(f"{port}:{r['ball']} bank {bank} {std} {r['dir']}")
    check("bank plan (fe 7, dm 2, rest 0 and 1)", not plan, "; ".join(plan))

    mixed = []
    for bank in sorted({package.bank(r["ball"]) for r in rows}):
        volts = {VCCIO.get(r["standard"]) for r in rows if package.bank(r["ball"]) == bank}
        if len(volts) > 1:
            mixed.append(f"bank {bank} {sorted(volts)}")
    check("one VCCIO per bank", not mixed, "; ".join(mixed))

    legs = [f'{r["port"]}:{r["ball"]} leg {package.leg(r["ball"])}'
            for r in rows if r["standard"] == "LVDS"
            and (package.leg(r["ball"]) not in ("A", "C") or package.complement(r["ball"]) is None)]
    check("LVDS ports on a pair's true leg", not legs, "; ".join(legs))

    drivers = [f'{r["port"]}:{r["ball"]}' for r in rows
               if r["standard"] == "LVDS" and r["dir"] == "out"
               and (package.leg(r["ball"]) != "A" or package.bank(r["ball"]) not in (2, 3, 6, 7))]
    check("LVDS outputs on A/B pairs of a side bank", not drivers, "; ".join(drivers))

    open_inputs = [r["port"] for r in rows if r["standard"] == "LVDS" and r["dir"] == "in"
                   and r["termination"] != "100"]
    check("LVDS inputs terminated by 100 ohm on die", not open_inputs, f"{open_inputs}")
    stray = [r["port"] for r in rows if r["termination"] != "-"
             and not (r["standard"] == "LVDS" and r["dir"] == "in")]
    check("termination on LVDS inputs only", not stray, f"{stray}")

    by_port = {r["port"]: r for r in rows}

    def function(port):
        return package.function(by_port[port]["ball"]) if port in by_port else ""

    check("fe_clk_p on a bank 7 PCLK true pin", function("fe_clk_p").startswith("PCLKT7_"),
          f"function '{function('fe_clk_p')}'")
    check("idx_clk on a bank 0/1 PCLK true pin", re.fullmatch(r"PCLKT[01]_\d", function("idx_clk")) is not None,
          f"function '{function('idx_clk')}'")
    check(f"osc_25m on an input pin of the {corner} PLL (PLL_L)",
          re.fullmatch(rf"{corner}C_GPLL\dT_IN", function("osc_25m")) is not None,
          f"function '{function('osc_25m')}'")

    passed = sum(results)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
