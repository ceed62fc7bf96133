# ============================================================================
# pinlib.py : pin table reader and package database access
# ============================================================================

import json
import os
import re

IODB = os.environ.get(
    "TRELLIS_IODB",
    "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
PACKAGE = "CABGA381"
DIFFERENTIAL = {"LVDS"}
VCCIO = {"LVDS": 2.5, "LVCMOS33": 3.3}

# On-die differential termination, the LPF's DIFFRESISTOR, in ohms
TERMINATION = {"-": None, "100": 100}


class TableError(Exception):
    pass


def read_table(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if not text.strip() or text.lstrip().startswith("#"):
                continue
            fields = text.split("\t")
            if len(fields) != 6:
                raise TableError(f"{path}:{number}: expected 6 tab-separated fields, got {len(fields)}")
            port, direction, standard, bank, ball, termination = (f.strip() for f in fields)
            if direction not in ("in", "out", "inout"):
                raise TableError(f"{path}:{number}: bad direction '{direction}'")
            if not re.fullmatch(r"[a-z][a-z0-9_]*(\[\d+\])?", port):
                raise TableError(f"{path}:{number}: bad port name '{port}'")
            if not bank.isdigit():
                raise TableError(f"{path}:{number}: bad bank '{bank}'")
            if termination not in TERMINATION:
                raise TableError(f"{path}:{number}: bad termination '{termination}'")
            rows.append({"port": port, "dir": direction, "standard": standard,
                         "bank": int(bank), "ball": ball, "termination": termination,
                         "line": number})
    if not rows:
        raise TableError(f"{path}: no pins")
    return rows


class Package:
    def __init__(self, path=IODB, package=PACKAGE):
        with open(path) as handle:
            database = json.load(handle)
        self.balls = database["packages"][package]
        self.meta = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
        self.by_site = {(v["row"], v["col"], v["pio"]): ball for ball, v in self.balls.items()}
        self.last_row = max(v["row"] for v in self.balls.values())

    def site(self, ball):
        entry = self.balls[ball]
        return entry["row"], entry["col"], entry["pio"]

    def bank(self, ball):
        return self.meta[self.site(ball)]["bank"]

    def function(self, ball):
        return self.meta[self.site(ball)].get("function", "")

    def leg(self, ball):
        return self.site(ball)[2]

    def side(self, ball):
        row, col, _ = self.site(ball)
        if row == 0:
            return "top"
        if col == 0:
            return "left"
        if row == self.last_row:
            return "bottom"
        return "right"

    def bonded(self, bank):
        return sum(1 for ball in self.balls if self.site(ball) in self.meta
                   and self.meta[self.site(ball)]["bank"] == bank)

    def complement(self, ball):
        row, col, pio = self.site(ball)
        partner = {"A": "B", "C": "D"}.get(pio)
        if partner is None:
            return None
        return self.by_site.get((row, col, partner))
