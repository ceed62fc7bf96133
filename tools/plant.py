#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# plant.py : planted faults in copies of the design, each caught
# ----------------------------------------------------------------------------
import argparse
import difflib
import os
import random
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "tests", "planted_faults.tsv")
COPIES = os.path.join(ROOT, "build", "planted")

# Files a fault may be drawn in, with the checks that must catch it (make
# targets, the fault caught when any of them fails). A name with #PREFIX
# draws only among the lines of the file that begin with PREFIX.
TARGETS = {
    "flow/constraints/gy_top.lpf": "pins-check",
    "flow/constraints/gy_top.lpf#FREQUENCY": "clock-check",
    "rtl/fft/fft_butterfly.sv": "unit-tb-fft",
    "rtl/host/gy_host_regs.sv": "host-test",
    "rtl/mem/gy_idx_capture.sv": "mem-test",
    "rtl/replica/replica_position.sv": "unit-tb-position",
    "rtl/track/gy_track.sv": "unit-tb-tracker unit-tb-tracker-rate",
    "rtl/track/gy_track_alu.sv": "unit-tb-tracker unit-tb-tracker-rate",
}

# ---- fault operators ---------------------------------------------------------
# Each takes a line and returns the faulty line, or None where it does not apply.


def swap_equality(line):
    if "==" in line:
        return line.replace("==", "!=", 1)
    if "!=" in line:
        return line.replace("!=", "==", 1)
    return None


def swap_logic(line):
    if "&&" in line:
        return line.replace("&&", "||", 1)
    if "||" in line:
        return line.replace("||", "&&", 1)
    return None


def swap_sign(line):
    match = re.search(r"(?<=[\w)\]]) ([+-]) (?=[\w(])", line)
    if not match:
        return None
    other = "-" if match.group(1) == "+" else "+"
    return line[:match.start(1)] + other + line[match.end(1):]


def bump_constant(line):
    match = re.search(r"(?<![\w'.])(\d+)(?![\w'.])", line)
    if not match or "//" in line[:match.start()]:
        return None
    return line[:match.start()] + str(int(match.group(1)) + 1) + line[match.end():]


def invert_condition(line):
    match = re.search(r"\bif \((.*)\)", line)
    if not match:
        return None
    return line[:match.start(1)] + "!(" + match.group(1) + ")" + line[match.end(1):]


def scale_frequency(line):
    match = re.search(r"(FREQUENCY (?:PORT|NET) \S+ )([\d.]+)( MHZ)", line)
    if not match:
        return None
    return line[:match.start(2)] + "{:g}".format(float(match.group(2)) / 2) + line[match.end(2):]


def swap_io_type(line):
    for old, new in (("LVCMOS33", "LVCMOS25"), ("IO_TYPE=LVDS", "IO_TYPE=LVCMOS25")):
        if old in line:
            return line.replace(old, new, 1)
    return None


OPERATORS = {
    "swap_equality": swap_equality,
    "swap_logic": swap_logic,
    "swap_sign": swap_sign,
    "bump_constant": bump_constant,
    "invert_condition": invert_condition,
    "scale_frequency": scale_frequency,
    "swap_io_type": swap_io_type,
}


# ---- table -------------------------------------------------------------------
def read_table():
    rows = []
    if not os.path.exists(TABLE):
        return rows
    for line in open(TABLE):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        rows.append(dict(zip(("id", "file", "operator", "status", "anchor"), fields)))
    return rows


def file_of(target):
    return target.partition("#")[0]


def candidates(path):
    prefix = path.partition("#")[2]
    lines = open(os.path.join(ROOT, file_of(path))).read().split("\n")
    found = []
    for number, text in enumerate(lines):
        stripped = text.strip()
        if not stripped or stripped.startswith("//") or stripped.startswith("#"):
            continue
        if prefix and not stripped.startswith(prefix):
            continue
        for name, operator in OPERATORS.items():
            if operator(text) not in (None, text):
                found.append((number, name))
    return found


# Line indices of the file that changed since a commit, for a draw among
# the lines of one change
def changed_lines(path, since):
    diff = subprocess.run(["git", "diff", "-U0", since, "--", file_of(path)], cwd=ROOT, stdout=subprocess.PIPE,
                          check=True).stdout.decode()
    numbers = set()
    for line in diff.split("\n"):
        match = re.match(r"@@ -\S+ \+(\d+)(?:,(\d+))? @@", line)
        if match:
            start = int(match.group(1))
            count = 1 if match.group(2) is None else int(match.group(2))
            numbers.update(range(start - 1, start - 1 + count))
    return numbers


def draw(args):
    rows = read_table()
    taken = {(file_of(row["file"]), row["anchor"]) for row in rows}
    rng = random.Random(args.seed)
    with open(TABLE, "a") as handle:
        if not rows:
            handle.write("# id\tfile\toperator\tstatus\tanchor line (drawn by tools/plant.py draw)\n")
        next_id = len(rows) + 1
        for _ in range(args.count):
            path = rng.choice(sorted(TARGETS)) if not args.file else args.file
            lines = open(os.path.join(ROOT, file_of(path))).read().split("\n")
            # A run finds the line by its text, so a line whose text repeats
            # in the file is never drawn.
            stripped = [line.strip() for line in lines]
            changed = changed_lines(path, args.since) if args.since else None
            choices = [c for c in candidates(path) if (file_of(path), stripped[c[0]]) not in taken
                       and stripped.count(stripped[c[0]]) == 1 and (changed is None or c[0] in changed)]
            if not choices:
                print("plant: no line left to draw in {}".format(path))
                return 1
            number, name = rng.choice(choices)
            anchor = lines[number].strip()
            taken.add((file_of(path), anchor))
            handle.write("P{}\t{}\t{}\tlive\t{}\n".format(next_id, path, name, anchor))
            print("P{} {}:{} {} : {}".format(next_id, path, number + 1, name, anchor))
            next_id += 1
    return 0


# ---- run ---------------------------------------------------------------------
def locate(lines, anchor):
    stripped = [line.strip() for line in lines]
    if anchor in stripped:
        return stripped.index(anchor)
    # the line was rewritten or moved: follow the closest one
    best = difflib.get_close_matches(anchor, stripped, n=1, cutoff=0.75)
    return stripped.index(best[0]) if best else None


def copy_tree(dest):
    if os.path.exists(dest):
        shutil.rmtree(dest)
    files = subprocess.run(["git", "ls-files"], cwd=ROOT, stdout=subprocess.PIPE,
                           check=True).stdout.decode().split("\n")
    for name in filter(None, files):
        source = os.path.join(ROOT, name)
        target = os.path.join(dest, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        if os.path.isfile(source):
            shutil.copy2(source, target)


# The fault of one row in a fresh copy of the tree. Returns the line index,
# or None when the line or the operator no longer applies.
def plant(row, dest):
    copy_tree(dest)
    path = os.path.join(dest, file_of(row["file"]))
    lines = open(path).read().split("\n")
    number = locate(lines, row["anchor"])
    faulty = OPERATORS[row["operator"]](lines[number]) if number is not None else None
    if faulty is None or faulty == lines[number]:
        print("{} FAIL: line no longer found or operator no longer applies: {}".format(row["id"], row["anchor"]))
        return None
    lines[number] = faulty
    open(path, "w").write("\n".join(lines))
    return number


def run(args):
    rows = [row for row in read_table() if row["status"] == "live"]
    if len(rows) < 3:
        print("plant: the table holds {} live faults, at least 3 are required".format(len(rows)))
        print("0 passed, 1 failed")
        return 1
    if not any(row["file"].startswith("flow/") for row in rows):
        print("plant: no fault in the constraints or flow settings")
        print("0 passed, 1 failed")
        return 1
    passed = failed = 0
    for row in rows:
        if args.only and row["id"] not in args.only:
            continue
        dest = os.path.join(COPIES, row["id"])
        number = plant(row, dest)
        if number is None:
            failed += 1
            continue
        check = TARGETS[row["file"]]
        result = subprocess.run(["make", "--no-print-directory"] + check.split() + ["BUILD=" + os.path.join(dest, "build")],
                                cwd=dest, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                timeout=args.timeout)
        log = os.path.join(dest, "check.log")
        open(log, "wb").write(result.stdout)
        caught = result.returncode != 0
        print("{} {}:{} {} -> {}: {}".format(row["id"], file_of(row["file"]), number + 1, row["operator"], check,
                                           "caught" if caught else "NOT CAUGHT (see {})".format(log)))
        passed += caught
        failed += not caught
    print("{} passed, {} failed".format(passed, failed))
    return 1 if failed else 0


# ---- equivalence -------------------------------------------------------------
# The unit around each RTL target, for a proof that a fault leaves it
# unchanged at its ports
UNITS = {
    "rtl/replica/replica_position.sv": ("replica_position", ["rtl/replica/replica_position.sv"]),
    "rtl/track/gy_track.sv": ("gy_track", ["rtl/track/gy_track.sv", "rtl/track/gy_track_alu.sv",
                                           "rtl/track/gy_track_nco.sv", "rtl/track/gy_track_mult.sv"]),
    "rtl/track/gy_track_alu.sv": ("gy_track", ["rtl/track/gy_track.sv", "rtl/track/gy_track_alu.sv",
                                               "rtl/track/gy_track_nco.sv", "rtl/track/gy_track_mult.sv"]),
}


def equiv(args):
    rows = {row["id"]: row for row in read_table()}
    proven = unproven = 0
    for name in args.ids:
        row = rows.get(name)
        if row is None or row["file"] not in UNITS:
            print("{} FAIL: no such row, or no unit to prove it in".format(name))
            unproven += 1
            continue
        dest = os.path.join(COPIES, name)
        if plant(row, dest) is None:
            unproven += 1
            continue
        top, files = UNITS[row["file"]]
        status = os.path.join(dest, "equiv_status.txt")
        script = "\n".join([
            "read_slang -DSYNTHESIS {} --top {}".format(" ".join(os.path.join(ROOT, f) for f in files), top),
            "rename {} gold".format(top), "design -stash gold",
            "read_slang -DSYNTHESIS {} --top {}".format(" ".join(os.path.join(dest, f) for f in files), top),
            "rename {} gate".format(top), "design -stash gate",
            "design -copy-from gold -as gold gold", "design -copy-from gate -as gate gate",
            "proc", "memory -nomap", "memory_map", "opt_clean", "async2sync",
            "equiv_make gold gate equiv", "hierarchy -top equiv", "cd equiv"]
            + ["equiv_add -try {}_gold {}".format(*pair.split("=", 1)) for pair in args.pair]
            + ["cd ..",
            "equiv_simple -seq 2", "equiv_induct -seq 2",
            "tee -o {} equiv_status".format(status), "equiv_status -assert", ""])
        open(os.path.join(dest, "equiv.ys"), "w").write(script)
        # The tables are read by relative paths, which the copy shares.
        result = subprocess.run(["yosys", "-q", os.path.join(dest, "equiv.ys")], cwd=ROOT, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, timeout=args.timeout)
        open(os.path.join(dest, "equiv.log"), "wb").write(result.stdout)
        summary = ""
        if os.path.exists(status):
            summary = " ".join(line.strip() for line in open(status) if "cells" in line)
        ok = result.returncode == 0 and "are proven and 0 are unproven" in summary
        print("{} {} {}: {} ({})".format(name, row["file"], row["operator"],
                                         "proven equivalent" if ok else "NOT PROVEN", summary or "no status"))
        proven += ok
        unproven += not ok
    print("{} passed, {} failed".format(proven, unproven))
    return 1 if unproven else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    drawing = sub.add_parser("draw")
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--count", type=int, default=1)
    drawing.add_argument("--file", choices=sorted(TARGETS))
    drawing.add_argument("--since", help="draw only among the lines changed since this commit")
    running = sub.add_parser("run")
    running.add_argument("--only", nargs="*")
    running.add_argument("--timeout", type=int, default=900)
    proving = sub.add_parser("equiv")
    proving.add_argument("ids", nargs="+")
    # A widened register keeps its name in both copies but not its width, so
    # the proof cannot pair it by itself (NAME=GATE_BITS, for example
    # rate_add=rate_add_gate[16:0]).
    proving.add_argument("--pair", action="append", default=[])
    proving.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    return {"draw": draw, "run": run, "equiv": equiv}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
