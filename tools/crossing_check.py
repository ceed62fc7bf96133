#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# crossing_check.py : routed cross-clock paths against the crossing table
# ----------------------------------------------------------------------------
import argparse
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sdf_timing  # noqa: E402
import spec_tables  # noqa: E402

KINDS = ("delay", "skew", "sync", "protocol", "pad")


def read_tsv(path, width):
    rows = []
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise sdf_timing.TimingError("cannot read {}: {}".format(path, error))
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != width:
            raise sdf_timing.TimingError("{}:{}: {} fields, {} expected".format(path, number, len(fields), width))
        rows.append(fields)
    return rows


def read_clocks(path):
    """Clock networks, control pins, and the edge clocks with their budget rows."""
    networks, controls, edges = [], [], {}
    for name, kind, pattern, pins in read_tsv(path, 4):
        if kind in ("network", "edge"):
            networks.append((pattern, name))
            if kind == "edge":
                edges[name] = (pattern, pins)
        elif kind == "control":
            controls.append((pattern, pins, name))
        elif kind != "report":
            raise sdf_timing.TimingError("{}: clock kind '{}' unknown".format(path, kind))
    return networks, controls, edges


def match_table(table_path, spec_rows, problems):
    """Lines of the machine table, each checked against its row of the specification."""
    by_signal = {row["signal"]: row for row in spec_rows}
    entries = []
    for signal, direction, launch, capture, kind, launch_cell, capture_cell in read_tsv(table_path, 7):
        row = by_signal.get(signal)
        if row is None:
            problems.append("table line '{}' names no row of the crossing table".format(signal))
            continue
        pair = (launch, capture) if direction == "forward" else (capture, launch)
        if direction not in ("forward", "back") or not any(
                pair == spec_pair or (spec_pair[1] == "each domain" and pair[0] == spec_pair[0])
                for spec_pair in row["pairs"]):
            problems.append("table line '{}' {} {} -> {} does not fit the row's clocks {}".format(
                signal, direction, launch, capture, row["pairs"]))
        if kind not in KINDS:
            problems.append("table line '{}' has kind '{}'".format(signal, kind))
        if row["limit"] is not None and kind not in ("delay", "skew"):
            problems.append("row '{}' is bounded at {} but its line is checked as {}".format(
                signal, row["bound"], kind))
        if kind in ("delay", "skew") and row["limit"] is None:
            problems.append("row '{}' has no routed bound for its {} line".format(signal, kind))
        if kind == "skew" and not row["skew"]:
            problems.append("row '{}' bounds a delay, not a skew".format(signal))
        if (kind == "pad") != (launch == "pad"):
            problems.append("table line '{}' launches from {} with kind '{}'".format(signal, launch, kind))
        entries.append({"row": row, "direction": direction, "launch": launch, "capture": capture,
                        "kind": kind, "launch_cell": re.compile(launch_cell),
                        "capture_cell": re.compile(capture_cell), "paths": [], "pads": []})
    return entries


def first_flop(design, clocks, cell, label):
    """True when cell is a flop whose output feeds only flops of its own clock, without logic."""
    if design.cell_type.get(cell) != "TRELLIS_FF":
        return False
    sinks = design.fanout.get((cell, "Q"), ())
    if not sinks:
        return False
    for (sink, pin), _, _ in sinks:
        if design.cell_type.get(sink) != "TRELLIS_FF" or pin != "M":
            return False
        if clocks.domain((sink, "CLK")) != label:
            return False
    return True


# A row may state why a first flop that takes several registers through logic
# cannot glitch, as for a gray code.
SAFE_LOGIC = re.compile(r"one bit changes at a time")

# A pad ahead of a first flop counts as a source of its own, like a register
# of another clock, and must be named by a pad line. Its row may state that
# the pad only asserts a request that the capture side holds for many cycles,
# where a glitch can only cut an asserted request short.
SAFE_REQUEST = re.compile(r"a glitch only shortens an asserted request")


def direct(design, path):
    """True when the path runs from its launch output to its capture pin without a cell between."""
    source = design.driver.get((path["capture"], path["capture_pin"]))
    return source is not None and source[0][0] == path["launch"]


def sync_cone(design, clocks, inputs, cell, label):
    """Registers of other clocks, cells and pads ahead of a first flop's inputs."""
    launches, cells, pads = sdf_timing.fan_in(design, inputs.get(cell, ()))
    foreign = sorted(out for out, clock_pin in launches.items() if clocks.domain(clock_pin) != label)
    return foreign, cells, pads


def pad_lines(entry, pad_entries, pad, flop):
    """Pad lines that name pad ahead of first flop flop of a sync line."""
    return [line for line in pad_entries
            if line["capture"] == entry["capture"] and line["launch_cell"].search(pad)
            and line["capture_cell"].search(flop)]


def logic_note(design, clocks, inputs, entry, found, pad_entries):
    """(ok, note, summary) of the first flops of a sync line and the logic ahead of them.

    Every first flop's inputs are traced back to registers and pads, so a flop
    that takes registers of another clock on two pins without a cell between
    counts as well, since its own enable or reset then acts as the logic. A
    pad counts as a source, and each pad met is recorded on its pad line.
    """
    through = [path for path in found if not direct(design, path)]
    cones = {flop: sync_cone(design, clocks, inputs, flop, entry["capture"])
             for flop in sorted({path["capture"] for path in found})}
    sources = {flop: len(cone[0]) + len(cone[2]) for flop, cone in cones.items()}
    most = max(sources.values())
    unlisted, unsafe = [], []
    for flop, cone in cones.items():
        for pad in cone[2]:
            lines = pad_lines(entry, pad_entries, pad, flop)
            for line in lines:
                line["pads"].append((pad, flop))
            if not lines:
                unlisted.append((pad, flop))
            elif not any(SAFE_REQUEST.search(line["row"]["type"]) for line in lines):
                unsafe.append((pad, flop))
    if not through and most < 2:
        return True, "", None
    flops = sorted({path["capture"] for path in through} | {flop for flop in cones if sources[flop] > 1})
    summary = {"paths": len(through), "count": len(found), "flops": len(flops), "sources": most,
               "cells": sorted({cell for flop in flops for cell in cones[flop][1]}),
               "pads": sorted({pad for flop in flops for pad in cones[flop][2]})}
    text = "{} of {} paths pass through logic".format(len(through), len(found))
    if unlisted:
        return False, "{}, pad {} ahead of first flop {} is named by no pad line".format(
            text, unlisted[0][0], unlisted[0][1]), summary
    if most < 2:
        return True, "{}, one source register".format(text), summary
    if SAFE_LOGIC.search(entry["row"]["type"]):
        return True, "{}, {} sources, one bit changes at a time".format(text, most), summary
    registers = max(len(cone[0]) for cone in cones.values())
    if registers < 2 and not unsafe:
        return True, "{}, one source register and {} listed, a glitch only shortens an asserted request".format(
            text, " and ".join("pad " + pad for pad in summary["pads"])), summary
    many = [flop for flop in flops if sources[flop] > 1]
    return False, "{}, {} sources meet ahead of {} first flop{}, {} from {}".format(
        text, most, len(many), "" if len(many) == 1 else "s", many[0],
        " and ".join([cell for cell, _ in cones[many[0]][0]] + ["pad " + pad for pad in sorted(cones[many[0]][2])])), summary


def analyse(seed, sdf_path, report_path, networks, controls, entries, problems):
    design = sdf_timing.Design(sdf_path)
    clocks = sdf_timing.Clocks(design, networks, controls)
    paths = sdf_timing.crossings(design, clocks)
    if clocks.unknown:
        for text in sorted(clocks.unknown):
            problems.append("seed {}: clock network driven by {} is not in the clock table".format(seed, text))
    inputs = defaultdict(list)
    for cell, pin in design.checks:
        inputs[cell].append((cell, pin))
    unmatched = defaultdict(list)
    for path in paths:
        # Clocks of one source have a fixed phase, so the difference of their
        # arrivals is part of the path. Between sources it has no meaning.
        path["related"] = clocks.source(path["launch_pin"]) == clocks.source(path["reference"])
        early, late = clocks.skew(path["launch_pin"], path["reference"]) if path["related"] else (0.0, 0.0)
        path["figure"] = path["max"] + late
        path["early"] = path["min"] + early
        path["skew"] = late
        hits = [entry for entry in entries
                if entry["kind"] != "pad" and entry["launch"] == path["launch_clock"] and entry["capture"] == path["capture_clock"]
                and entry["launch_cell"].search(path["launch"]) and entry["capture_cell"].search(path["capture"])]
        if len(hits) != 1:
            key = (path["launch_clock"], path["capture_clock"], stem(path["launch"]),
                   "{}.{}".format(stem(path["capture"]), path["capture_pin"]))
            unmatched[key].append(path)
            continue
        hits[0]["paths"].append(path)
    results = []
    pad_entries = [entry for entry in entries if entry["kind"] == "pad"]
    for entry in entries:
        found = entry["paths"]
        row = entry["row"]
        if entry["kind"] == "pad":
            continue
        result = {"seed": seed, "entry": entry, "count": len(found), "figure": None, "ok": True, "note": ""}
        if found:
            if entry["kind"] == "skew":
                result["figure"] = max(p["figure"] for p in found) - min(p["early"] for p in found)
            else:
                result["figure"] = max(p["figure"] for p in found)
            worst = max(found, key=lambda p: p["figure"])
            result["data"] = worst["max"]
            result["skew"] = worst["skew"] if worst["related"] else None
        if not found:
            result["ok"] = False
            result["note"] = "no path found"
        elif entry["kind"] in ("delay", "skew"):
            result["ok"] = result["figure"] <= row["limit"]
            if not result["ok"]:
                result["note"] = "beyond the bound"
        elif entry["kind"] == "sync":
            bad = sorted({p["capture"] for p in found if not first_flop(design, clocks, p["capture"], p["capture_clock"])})
            if bad:
                result["ok"] = False
                result["note"] = "ends on {} flops that are not a synchronizer's first flop ({})".format(
                    len(bad), bad[0])
            ok, note, result["logic"] = logic_note(design, clocks, inputs, entry, found, pad_entries)
            if result["ok"]:
                result["ok"], result["note"] = ok, note
        results.append(result)

    # pad lines, after every sync line has recorded the pads it met
    for entry in pad_entries:
        met = sorted(set(entry["pads"]))
        result = {"seed": seed, "entry": entry, "count": len(met), "figure": None, "ok": bool(met),
                  "note": "" if met else "no pad found ahead of a first flop"}
        if met:
            result["note"] = "{} ahead of {}".format(met[0][0], ", ".join(flop for _, flop in met))
        results.append(result)
    coverage = check_coverage(seed, report_path, paths, problems)
    io_paths = sum(1 for path in paths if design.cell_type.get(path["launch"]) in sdf_timing.IO_CELLS)
    return results, unmatched, coverage, clocks.unmodelled, io_paths


def stem(cell):
    cell = re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", cell)
    return re.sub(r"\[\d+\]", "[*]", cell)


def check_coverage(seed, report_path, paths, problems):
    """Every register input that nextpnr timed from another clock must be among the paths."""
    try:
        report = json.load(open(report_path))
    except (OSError, ValueError) as error:
        problems.append("seed {}: cannot read {}: {}".format(seed, report_path, error))
        return None
    timings = report.get("detailed_net_timings")
    if timings is None:
        problems.append("seed {}: {} has no per-endpoint timing (--detailed-timing-report), "
                        "so coverage is not shown".format(seed, report_path))
        return None
    theirs = set()
    for net in timings:
        launch = net.get("event", "")
        if launch.startswith("<async>"):
            continue
        for endpoint in net.get("endpoints", []):
            capture = endpoint.get("event", "")
            if capture.startswith("<async>") or capture.split()[-1] == launch.split()[-1]:
                continue
            theirs.add((endpoint["cell"], endpoint["port"]))
    ours = {(p["capture"], p["capture_pin"]) for p in paths}
    missing = sorted(theirs - ours)
    for cell, port in missing[:10]:
        problems.append("seed {}: nextpnr times {}.{} from another clock, the check did not see it".format(
            seed, cell, port))
    if len(missing) > 10:
        problems.append("seed {}: {} more endpoints missed".format(seed, len(missing) - 10))
    return len(theirs), len(ours), len(missing)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("seeds", nargs="*", help="seed=folder holding gy_top.sdf and report.json")
    parser.add_argument("--table-only", action="store_true", help="compare the table with the spec only")
    parser.add_argument("--spec", default="doc/spec.rst")
    parser.add_argument("--table", default="flow/signoff/crossings.tsv")
    parser.add_argument("--clocks", default="flow/signoff/clocks.tsv")
    parser.add_argument("--sdf-name", default="gy_top.sdf")
    args = parser.parse_args()

    problems = []
    try:
        spec_rows, notes = spec_tables.crossing_rows(args.spec)
        networks, controls, _ = read_clocks(args.clocks)
        entries = match_table(args.table, spec_rows, problems)
    except (spec_tables.SpecError, sdf_timing.TimingError) as error:
        print("crossing-check: {}".format(error))
        print("0 passed, 1 failed")
        return 1
    for note in notes:
        print("note: specification {}".format(note))
    if args.table_only or not args.seeds:
        if not args.table_only:
            problems.append("no seed given")
        for problem in problems:
            print("error: {}".format(problem))
        print("{} table lines against {} rows of the specification".format(len(entries), len(spec_rows)))
        print("{} passed, {} failed".format(0 if problems else 1, len(problems)))
        return 1 if problems else 0
    listed = {entry["row"]["signal"] for entry in entries}
    for row in spec_rows:
        if row["signal"] not in listed:
            print("row without a routed path: {} ({}, bound {})".format(
                row["signal"], row["type"], row["bound"] or "none"))

    all_results = []
    all_unmatched = {}
    for item in args.seeds:
        seed, _, folder = item.partition("=")
        try:
            results, unmatched, coverage, unmodelled, io_paths = analyse(
                seed, os.path.join(folder, args.sdf_name), os.path.join(folder, "report.json"),
                networks, controls, [dict(entry, paths=[], pads=[]) for entry in entries], problems)
        except sdf_timing.TimingError as error:
            problems.append("seed {}: {}".format(seed, error))
            continue
        all_results += results
        for key, found in unmatched.items():
            all_unmatched.setdefault(key, []).append((seed, len(found), max(p["figure"] for p in found)))
        if coverage:
            print("seed {}: nextpnr times {} register inputs from another clock, {} seen here, {} missed".format(
                seed, coverage[0], coverage[1], coverage[2]))
        if unmodelled:
            print("seed {}: clock cells without a delay in the SDF: {}".format(seed, ", ".join(sorted(unmodelled))))
        print("seed {}: {} cross-clock paths start at I/O registers".format(seed, io_paths))

    print()
    print("| Seed | Clocks | Signal | Kind | Paths | Path ns | Skew ns | Routed ns | Bound ns | Result |")
    print("|---|---|---|---|---:|---:|---:|---:|---:|---|")
    for result in all_results:
        entry = result["entry"]
        row = entry["row"]
        figure = "-" if result["figure"] is None else "{:.3f}".format(result["figure"])
        data = "{:.3f}".format(result["data"]) if "data" in result else "-"
        skew = "-" if "data" not in result else (
            "unrelated" if result["skew"] is None else "{:.3f}".format(result["skew"]))
        bound = "{:.2f}".format(row["limit"]) if row["limit"] is not None else (row["bound"] or "-")
        pair = "{} -> {}".format(entry["launch"], entry["capture"])
        verdict = "ok" if result["ok"] else "FAIL"
        if result["note"]:
            verdict += " ({})".format(result["note"])
        print("| {} | {} | {} | {} | {} | {} | {} | {} | {} | {} |".format(
            result["seed"], pair, row["signal"], entry["kind"], result["count"], data, skew, figure, bound, verdict))
    print()
    logic = [result for result in all_results if result.get("logic")]
    if logic:
        print("| Seed | Clocks | Signal | Paths through logic | First flops | Sources per cone | Cells | Result |")
        print("|---|---|---|---:|---:|---:|---|---|")
    for result in logic:
        entry, summary = result["entry"], result["logic"]
        cells = summary["cells"][:3] + (["{} more".format(len(summary["cells"]) - 3)] if len(summary["cells"]) > 3 else [])
        cells += ["pad {}".format(pad) for pad in summary["pads"]]
        print("| {} | {} -> {} | {} | {} of {} | {} | {} | {} | {} |".format(
            result["seed"], entry["launch"], entry["capture"], entry["row"]["signal"], summary["paths"],
            summary["count"], summary["flops"], summary["sources"], ", ".join(cells) or "-",
            "ok" if result["ok"] else "FAIL"))
    if logic:
        print()
    for (launch, capture, start, end), seen in sorted(all_unmatched.items()):
        seeds = ", ".join("{} ({} paths, {:.3f} ns)".format(*item) for item in seen)
        print("no row: {} -> {}: {} -> {} on seed {}".format(launch, capture, start, end, seeds))
    for problem in problems:
        print("error: {}".format(problem))

    failed = sum(1 for result in all_results if not result["ok"]) + len(all_unmatched) + len(problems)
    passed = sum(1 for result in all_results if result["ok"])
    print("{} passed, {} failed".format(passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
