#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# signoff_faults.py : signoff checks on small routed cases and bad inputs
# ----------------------------------------------------------------------------
import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "signoff")
DEVICE = ["--85k", "--package", "CABGA381", "--speed", "8"]


def run(command, log=None):
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
    text = result.stdout.decode(errors="replace")
    if log:
        open(log, "w").write(text)
    return result.returncode, text


def build(case, lpf, folder, extra=()):
    """Synthesize and place and route one case; nextpnr may exit 1 on its own hold check."""
    os.makedirs(folder, exist_ok=True)
    netlist = os.path.join(folder, case + ".json")
    code, text = run(["yosys", "-q", "-l", os.path.join(folder, "yosys.log"), "-p",
                      "read_slang {}/{}.sv --top {}; synth_ecp5 -top {} -json {}".format(
                          CASES, case, case, case, netlist)])
    if code != 0:
        return "yosys failed: " + text[-400:]
    for name in ("gy_top.sdf", "report.json", "pnr.log"):
        if os.path.exists(os.path.join(folder, name)):
            os.remove(os.path.join(folder, name))
    run(["nextpnr-ecp5"] + DEVICE + ["--json", netlist, "--lpf", os.path.join(CASES, lpf),
                                     "--detailed-timing-report", "--sdf", os.path.join(folder, "gy_top.sdf"),
                                     "--report", os.path.join(folder, "report.json"),
                                     "--log", os.path.join(folder, "pnr.log")] + list(extra))
    log = open(os.path.join(folder, "pnr.log")).read() if os.path.exists(os.path.join(folder, "pnr.log")) else ""
    if "Program finished normally" not in log:
        return "nextpnr did not finish"
    return None


def edited(source, target, old, new):
    text = open(source).read()
    if old not in text:
        raise SystemExit("signoff-faults: '{}' not found in {}".format(old, source))
    open(target, "w").write(text.replace(old, new, 1))
    return target


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build")
    args = parser.parse_args()
    work = os.path.abspath(args.build)
    if os.path.exists(work):
        shutil.rmtree(work)
    os.makedirs(work)

    results = []

    def expect(name, command, code, pattern):
        found, text = run(command, os.path.join(work, re.sub(r"\W+", "_", name) + ".log"))
        ok = (found == 0) == (code == 0) and re.search(pattern, text, re.M) is not None
        results.append(ok)
        print("{}  {}".format("PASS" if ok else "FAIL", name))
        if not ok:
            print("      exit {}, expected {}, pattern '{}'".format(found, code, pattern))
            print("      " + "\n      ".join(text.strip().split("\n")[-6:]))

    python = sys.executable
    crossing = [python, "tools/crossing_check.py"]
    hold = [python, "tools/hold_check.py"]
    clock = [python, "tools/clock_check.py"]
    spec = os.path.join(CASES, "crossings_spec.rst")
    table = os.path.join(CASES, "crossings.tsv")
    clocks = os.path.join(CASES, "clocks.tsv")
    hold_options = ["--spec", spec, "--table", os.path.join(CASES, "hold_crossings.tsv"),
                    "--clocks", os.path.join(CASES, "hold_clocks.tsv")]

    # ---- routed cases ------------------------------------------------------
    folders = {}
    for case, lpf in (("crossings", "crossings.lpf"), ("hold_late_capture", "hold_case.lpf"),
                      ("hold_late_launch", "hold_case.lpf")):
        folders[case] = os.path.join(work, case)
        problem = build(case, lpf, folders[case])
        results.append(problem is None)
        print("{}  {} placed and routed{}".format("PASS" if problem is None else "FAIL", case,
                                                 "" if problem is None else ": " + problem))
    seed = "1=" + folders["crossings"]

    # ---- crossing check ----------------------------------------------------
    options = ["--spec", spec, "--table", table, "--clocks", clocks]
    expect("crossing case passes", crossing + options + [seed], 0, r"^8 passed, 0 failed")
    expect("crossing case: every endpoint nextpnr times is seen", crossing + options + [seed], 0,
           r"from another clock, (\d+) seen here, 0 missed")
    bad = edited(spec, os.path.join(work, "row_removed.rst"),
                 "a, b                word                             quasi-static                  stable 50 ns\n", "")
    expect("row removed from the crossing table", crossing + ["--spec", bad, "--table", table, "--clocks", clocks, seed],
           1, r"names no row")
    bad = edited(spec, os.path.join(work, "bound_tightened.rst"), "8.0 ns", "0.2 ns")
    expect("timed bound tightened", crossing + ["--spec", bad, "--table", table, "--clocks", clocks, seed],
           1, r"\| mark \| delay .*FAIL \(beyond the bound\)")
    bad = edited(spec, os.path.join(work, "skew_tightened.rst"), "samples agree      10 ns", "samples agree      0.01 ns")
    expect("skew bound tightened", crossing + ["--spec", bad, "--table", table, "--clocks", clocks, seed],
           1, r"\| owner bits \| skew .*FAIL")
    bad = edited(table, os.path.join(work, "line_removed.tsv"), "owner bits\tforward\ta\tb\tskew\t^owner_a_\t^owner_meta_\n", "")
    expect("table line removed", crossing + ["--spec", spec, "--table", bad, "--clocks", clocks, seed],
           1, r"^no row: a -> b: owner_a")
    bad = edited(table, os.path.join(work, "kind_changed.tsv"), "owner bits\tforward\ta\tb\tskew", "owner bits\tforward\ta\tb\tsync")
    expect("bounded row checked as a synchronizer", crossing + ["--spec", spec, "--table", bad, "--clocks", clocks, seed],
           1, r"is bounded at .* but its line is checked as sync")
    bad = edited(clocks, os.path.join(work, "clock_removed.tsv"), "late\tnetwork\t^delay/F$\t-\n", "")
    expect("clock missing from the clock table", crossing + ["--spec", spec, "--table", table, "--clocks", bad, seed],
           1, r"clock network driven by delay/F is not in the clock table")
    expect("one register of another clock through a LUT", crossing + options + [seed], 0,
           r"\| gated toggle \| sync \|.*\| ok \(1 of 1 paths pass through logic, one source register\) \|$")
    expect("two registers through a LUT, one bit changing at a time", crossing + options + [seed], 0,
           r"\| gray parity \| sync \|.*\| ok \(2 of 2 paths pass through logic, 2 sources, "
           r"one bit changes at a time\) \|$")
    bad = edited(spec, os.path.join(work, "gray_unstated.rst"),
                 "                                                     one bit changes at a time\n", "")
    expect("two registers through a LUT without a stated reason",
           crossing + ["--spec", bad, "--table", table, "--clocks", clocks, seed], 1,
           r"\| gray parity \| sync \|.*FAIL \(2 of 2 paths pass through logic, 2 sources "
           r"meet ahead of 1 first flop, parity_meta_TRELLIS_FF_Q from gray_TRELLIS_FF_Q(_1)? and gray_")
    expect("pad and one register through a LUT, the pad named by its line", crossing + options + [seed], 0,
           r"\| hold request \| sync \|.*\| ok \(1 of 1 paths pass through logic, one source register and pad "
           r"rst_n\S* listed, a glitch only shortens an asserted request\) \|$")
    expect("pad line finds its pad", crossing + options + [seed], 0,
           r"\| pad -> b \| reset pad \| pad \| 1 \|.*\| ok \(rst_n\S* ahead of request_meta")
    bad = edited(table, os.path.join(work, "pad_line_removed.tsv"), "reset pad\tforward\tpad\tb\tpad\t^rst_n(\\$tr_io)?$\t^request_meta_\n", "")
    expect("pad ahead of a first flop without its line", crossing + ["--spec", spec, "--table", bad, "--clocks", clocks, seed],
           1, r"\| hold request \| sync \|.*FAIL \(1 of 1 paths pass through logic, pad rst_n\S* ahead of first flop "
              r"request_meta\S* is named by no pad line\)")
    bad = edited(spec, os.path.join(work, "pad_unstated.rst"), "shortens an asserted request", "changes")
    expect("pad and a register without a stated reason",
           crossing + ["--spec", bad, "--table", table, "--clocks", clocks, seed], 1,
           r"\| hold request \| sync \|.*FAIL \(1 of 1 paths pass through logic, 2 sources meet ahead of 1 first "
           r"flop, request_meta\S* from hold_a\S* and pad rst_n\S*\)")
    expect("crossing check without a seed", crossing + options, 1, r"no seed given")
    expect("design table against the specification", crossing + ["--table-only"], 0, r"^1 passed, 0 failed")

    # ---- hold check --------------------------------------------------------
    expect("crossing case holds", hold + options + [seed], 0, r"^\d+ passed, 0 failed")
    expect("late capture clock: nextpnr reports no hold violation", ["grep", "-c", "Hold/min",
                                                                     os.path.join(folders["hold_late_capture"], "pnr.log")],
           1, r"^0$")
    expect("late capture clock fails the hold check", hold + hold_options + ["1=" + folders["hold_late_capture"]],
           1, r"clock clk misses hold by")
    expect("late launch clock: nextpnr reports a hold violation", hold + hold_options + ["1=" + folders["hold_late_launch"]],
           1, r"nextpnr reports 1 hold/min time violations")
    expect("late launch clock holds in the routed delays", hold + hold_options + ["1=" + folders["hold_late_launch"]],
           1, r"^\| 1 \| clk \| 1 \| [0-9.]+ \|.*\| ok \|$")
    empty = os.path.join(work, "no_sdf")
    os.makedirs(empty)
    shutil.copy(os.path.join(folders["crossings"], "pnr.log"), empty)
    expect("hold check without an SDF", hold + options + ["1=" + empty], 1, r"cannot read .*gy_top.sdf")
    cut = os.path.join(work, "cut_sdf")
    os.makedirs(cut)
    shutil.copy(os.path.join(folders["crossings"], "pnr.log"), cut)
    text = open(os.path.join(folders["crossings"], "gy_top.sdf")).read()
    open(os.path.join(cut, "gy_top.sdf"), "w").write(text[:len(text) * 2 // 3].rsplit("\n", 1)[0] + "\n")
    expect("hold check on an SDF cut short", hold + options + ["1=" + cut], 1, r"cut short")
    log = os.path.join(work, "unfinished")
    os.makedirs(log)
    shutil.copy(os.path.join(folders["crossings"], "gy_top.sdf"), log)
    open(os.path.join(log, "pnr.log"), "w").write(
        open(os.path.join(folders["crossings"], "pnr.log")).read().replace("Program finished normally", ""))
    expect("hold check on an unfinished run", hold + options + ["1=" + log], 1, r"did not finish normally")

    # ---- I/O registers and edge clocks --------------------------------------
    # The gearing case is an SDF written by hand in nextpnr's form, because a
    # routed case with LVDS gearing needs the pins and banks of the design.
    gearing = ["--spec", spec, "--table", os.path.join(CASES, "hold_crossings.tsv"),
               "--clocks", os.path.join(CASES, "gearing_clocks.tsv")]
    sdf = os.path.join(CASES, "gearing.sdf")

    def gearing_case(folder, old=None, new=None):
        folder = os.path.join(work, folder)
        os.makedirs(folder)
        open(os.path.join(folder, "pnr.log"), "w").write("Info: Program finished normally.\n")
        if old is None:
            shutil.copy(sdf, os.path.join(folder, "gy_top.sdf"))
        else:
            edited(sdf, os.path.join(folder, "gy_top.sdf"), old, new)
        return "1=" + folder

    good = gearing_case("gearing")
    expect("gearing case holds, edge clock loads only gearing", hold + gearing + [good], 0,
           r"^\| 1 \| rx edge \| 1 \| 1 \| 0 \| 0 \| ok \|$")
    expect("gearing case: I/O register launch at zero clock-to-output", hold + gearing + [good], 0,
           r"^\| 1 \| rx \| 4 \| 2 \| 0\.268 \| fe_data\$tr_io\$IOL \| word_TRELLIS_FF_Q\.DI \| ok \|$")
    expect("gearing case: INDD left to the interface budgets", hold + gearing + [good], 0,
           r"1 I/O cell outputs that bypass the register")
    bad = gearing_case("edge_fabric_load", r"\$gbuf\$clk_rx/CLKO held_TRELLIS_FF_Q/CLK",
                       r"clk_rx_edge\$eclk7_0\$buffer/ECLKO held_TRELLIS_FF_Q/CLK")
    expect("edge clock with a fabric register load", hold + gearing + [bad], 1,
           r"edge clock rx edge loads TRELLIS_FF held_TRELLIS_FF_Q\.CLK")
    bad = gearing_case("io_register_hold", "RXDATA0 word_TRELLIS_FF_Q/DI (600:620:640) (600:620:640)",
                       "RXDATA0 word_TRELLIS_FF_Q/DI (50:70:90) (50:70:90)")
    expect("I/O register output with a hold violation", hold + gearing + [bad], 1,
           r"I/O register path of clock rx misses hold by 0\.282 ns at word_TRELLIS_FF_Q\.DI")
    budget = os.path.join(work, "budget.txt")
    run([python, "tools/io_budget.py"], budget)
    missing = edited(budget, os.path.join(work, "budget_missing.txt"), "PASS  interface 2.1, input margin:",
                     "PASS  interface 2.1, input slack:")
    expect("edge clock budget row missing", hold + gearing + ["--budget-log", missing, good], 1,
           r"budget row 'interface 2.1, input margin' not found")
    negative = os.path.join(work, "budget_negative.txt")
    open(negative, "w").write(re.sub(r"(?m)^PASS  interface 2\.1, input margin: [\d.]+$",
                                     "PASS  interface 2.1, input margin: -0.100", open(budget).read()))
    expect("edge clock budget row negative", hold + gearing + ["--budget-log", negative, good], 1,
           r"budget row 'interface 2\.1, input margin' is negative")
    bad = edited(os.path.join(CASES, "gearing_clocks.tsv"), os.path.join(work, "edge_unmarked.tsv"),
                 "rx edge\tedge\t", "rx edge\tnetwork\t")
    expect("edge clock not marked in the clock table", hold + gearing[:4] + ["--clocks", bad, good], 1,
           r"no register input of clock rx edge was analysed")
    bad = edited(os.path.join(CASES, "gearing_clocks.tsv"), os.path.join(work, "io_unclocked.tsv"),
                 "idx\tnetwork\t^\\$gbuf\\$idx_clk/CLKO$\t-\n", "")
    expect("I/O register on a clock outside the table", hold + gearing[:4] + ["--clocks", bad, good], 1,
           r"1 I/O registers have a CLK on no clock of the table, first idx_data\$tr_io\$IOL")

    # ---- half-cycle transfers ----------------------------------------------
    half = [python, "tools/half_cycle_check.py", "--clocks", os.path.join(CASES, "gearing_clocks.tsv")]
    half_table = os.path.join(CASES, "half_cycle.tsv")
    expect("half-cycle transfer within its time", half + ["--table", half_table, good], 0,
           r"^\| 1 \| index bus \| 1 \| 1 \| 1\.040 \| 0\.000 \| -0\.050 \| 5\.325 \| 4\.335 \| "
           r"idx_data\$tr_io\$IOL -> idx_word_TRELLIS_FF_Q\.DI \| ok \|$")
    bad = gearing_case("half_cycle_long", "INFF idx_word_TRELLIS_FF_Q/DI (500:520:540) (500:520:540)",
                       "INFF idx_word_TRELLIS_FF_Q/DI (4800:4850:4900) (4800:4850:4900)")
    expect("half-cycle route beyond its time", half + ["--table", half_table, bad], 1,
           r"idx_data\$tr_io\$IOL to idx_word_TRELLIS_FF_Q\.DI misses its time by 0\.025 ns")
    bad = gearing_case("half_cycle_open", "        (INTERCONNECT idx_data\\$tr_io\\$IOL/INFF idx_word_TRELLIS_FF_Q/DI "
                       "(500:520:540) (500:520:540))\n", "")
    expect("falling-edge register read by no register", half + ["--table", half_table, bad], 1,
           r"idx_data\$tr_io\$IOL reaches no register input of idx")
    bad = edited(half_table, os.path.join(work, "half_cycle_count.tsv"), "$\t1\t", "$\t2\t")
    expect("falling-edge register missing", half + ["--table", bad, good], 1, r"1 launch cells, 2 expected")
    missing = edited(budget, os.path.join(work, "budget_no_transfer.txt"), "PASS  interface 3.5, transfer time:",
                     "PASS  interface 3.5, transfer slack:")
    expect("half-cycle budget row missing", half + ["--table", half_table, "--budget-log", missing, good], 1,
           r"budget row 'interface 3\.5, transfer time' not found")
    expect("design half-cycle table read", half + [good], 1, r"1 launch cells, 12 expected")

    # ---- on-die termination of the front-end pairs --------------------------
    # The case takes the front-end lines of the design's own constraints, so
    # the routed configuration shows what the design's bitstream carries.
    pins = os.path.join(ROOT, "flow", "pins", "pins.tsv")
    front = [l for l in open(os.path.join(ROOT, "flow", "constraints", "gy_top.lpf")).read().splitlines()
             if '"fe_' in l]
    terminated = os.path.join(work, "lvds_inputs.lpf")
    open(terminated, "w").write("\n".join(front) + "\n")
    open_pair = edited(terminated, os.path.join(work, "lvds_open.lpf"),
                       'IOBUF PORT "fe_data_p[1]" IO_TYPE=LVDS DIFFRESISTOR=100;',
                       'IOBUF PORT "fe_data_p[1]" IO_TYPE=LVDS;')
    for case, lpf in (("lvds_terminated", terminated), ("lvds_open", open_pair)):
        folder = os.path.join(work, case)
        problem = build("lvds_inputs", lpf, folder, ["--lpf-allow-unconstrained",
                                                   "--textcfg", os.path.join(folder, "gy_top.config")])
        results.append(problem is None)
        print("{}  {} placed and routed{}".format("PASS" if problem is None else "FAIL", case,
                                                 "" if problem is None else ": " + problem))
    term = [python, "tools/termination_check.py", pins]
    expect("every front-end pair terminated in the configuration",
           term + ["1=" + os.path.join(work, "lvds_terminated", "gy_top.config")], 0,
           r"^\| 1 \| 6 \| 6 of 6 \| 0 \| PASS \|$")
    expect("one front-end pair left open",
           term + ["1=" + os.path.join(work, "lvds_open", "gy_top.config")], 1,
           r"^\| 1 \| 6 \| 5 of 6 \| 0 \| FAIL fe_data_p\[1\] \|$")
    expect("configuration missing", term + ["1=" + os.path.join(work, "none", "gy_top.config")], 1,
           r"FAIL .*No such file")

    # ---- clock constraints and flow settings -------------------------------
    lpf = os.path.join(ROOT, "flow", "constraints", "gy_top.lpf")
    flow = os.path.join(ROOT, "mk", "flow.mk")
    expect("design constraints and flow", clock, 0, r"^\d+ passed, 0 failed")
    bad = edited(lpf, os.path.join(work, "halved.lpf"), 'FREQUENCY PORT "fe_clk_p"   240 MHZ;',
                 'FREQUENCY PORT "fe_clk_p"   120 MHZ;')
    expect("front-end clock constrained to half", clock + ["--lpf", bad], 1, r"FAIL  fe_clk_p constrained to 120 MHz")
    bad = edited(lpf, os.path.join(work, "dropped.lpf"), 'FREQUENCY PORT "idx_clk"    80 MHZ;\n', "")
    expect("index clock constraint dropped", clock + ["--lpf", bad], 1, r"clock pin idx_clk has no FREQUENCY")
    bad = edited(flow, os.path.join(work, "speed.mk"), "--speed 8", "--speed 6")
    expect("flow on another speed grade", clock + ["--flow", bad], 1, r"FAIL  flow device")
    bad = edited(flow, os.path.join(work, "allow.mk"), "--placer $(PNR_PLACER)", "--placer $(PNR_PLACER) --timing-allow-fail")
    expect("allow-fail in the place-and-route command", clock + ["--flow", bad], 1, r"carries --timing-allow-fail")
    report = os.path.join(work, "report.json")
    text = open(os.path.join(folders["crossings"], "report.json")).read()
    open(report, "w").write(text)
    expect("report of a clock outside the specification", clock + ["--report", report], 1,
           r"matches 0 clocks of the table")

    passed = sum(results)
    print("{} passed, {} failed".format(passed, len(results) - passed))
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
