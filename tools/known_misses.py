#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# known_misses.py : known-miss list and the judge of each listed miss
# ----------------------------------------------------------------------------
import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KNOWN = os.path.join(ROOT, "tests", "known_misses.txt")
CLOSING = re.compile(r"^(?:[\w-]+:\s*)?(\d+) passed, (\d+) failed(?:, \d+ skipped)?\s*$")
CHECK = re.compile(r"^(?:[\w.-]+: )?(PASS|FAIL)  (.+?)(?:  .*)?$")

# Model run lines
CARRIER_ITEM = re.compile(r"^carrier (\d+) (?:(converge)|holds (\d+\.\d+) dB)$")
MODE_LINE = re.compile(r"^carrier (\d+) sample \d+ (\w+) -> (\w+)$")
RATE_LINE = re.compile(r"^carrier (\d+): Doppler rate .*, (\d+) exits from cancel \(\d+ expected\), final mode (\w+)$")
RESULT_LINE = re.compile(r"^carrier (\d+): suppression (-?\d+\.\d+) dB over .* : (pass|FAIL)$")

# Own-echo suppression of the requirements
REQUIRED_DB = 30.0


class Miss:
    def __init__(self, key):
        self.key = key
        self.waived = []
        self.reasons = []


def load(path=KNOWN):
    """Entries by target or target/case. A target may take several lines."""
    misses = {}
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split(" | ")]
        items = [item.strip() for item in fields[1].split(";")] if len(fields) == 3 else []
        if len(fields) != 3 or not fields[0] or " " in fields[0] or not all(items) or not fields[2]:
            raise ValueError("%s:%d: not <target> | <waived> | <reason>" % (path, number))
        kinds = {bool(CARRIER_ITEM.match(item)) for item in items}
        if len(kinds) > 1:
            raise ValueError("%s:%d: model-run and check items mixed" % (path, number))
        miss = misses.setdefault(fields[0], Miss(fields[0]))
        if any(item in miss.waived for item in items):
            raise ValueError("%s:%d: an item is waived twice" % (path, number))
        miss.waived += items
        miss.reasons.append(fields[2])
    for miss in misses.values():
        if len({bool(CARRIER_ITEM.match(item)) for item in miss.waived}) > 1:
            raise ValueError("%s: %s mixes model-run and check items" % (path, miss.key))
    return misses


# ---- judges -------------------------------------------------------------------
def closing_counts(lines):
    counts = [CLOSING.match(line.strip()) for line in lines]
    counts = [match for match in counts if match]
    if not counts:
        return None
    return sum(int(match.group(1)) for match in counts), sum(int(match.group(2)) for match in counts)


def judge_checks(miss, lines):
    """Failed checks against the waived check names, as PASS/FAIL lines."""
    problems = []
    failing, passing = [], set()
    for line in lines:
        match = CHECK.match(line.rstrip())
        if match and match.group(1) == "FAIL":
            failing.append(match.group(2))
        elif match:
            passing.add(match.group(2))
    tally = closing_counts(lines)
    if tally is None:
        return ["no closing pass/fail line"]
    if tally[1] != len(failing):
        problems.append("%d checks failed against %d FAIL lines" % (tally[1], len(failing)))
    for name in sorted(set(failing) - set(miss.waived)):
        problems.append("%s fails, which is not waived" % name)
    for name in miss.waived:
        if name in failing:
            continue
        if name in passing:
            problems.append("%s passes, remove it from tests/known_misses.txt" % name)
        else:
            problems.append("%s was not checked" % name)
    return problems


def judge_model_run(miss, lines):
    """Model run carriers against the waived modes and figures."""
    modes, rates, results = {}, {}, {}
    for line in lines:
        line = line.rstrip()
        for pattern, table in ((MODE_LINE, modes), (RATE_LINE, rates), (RESULT_LINE, results)):
            match = pattern.match(line)
            if match:
                if table is modes:
                    modes.setdefault(int(match.group(1)), []).append((match.group(2), match.group(3)))
                else:
                    if int(match.group(1)) in table:
                        return ["carrier %s reported twice" % match.group(1)]
                    table[int(match.group(1))] = match.groups()[1:]
    tally = closing_counts(lines)
    if tally is None:
        return ["no closing pass/fail line"]
    problems = []
    if set(rates) != set(results):
        problems.append("carriers %s lack one of their two result lines"
                        % sorted(set(rates) ^ set(results)))
    failed = [carrier for carrier, result in results.items() if result[1] == "FAIL"]
    if tally != (len(results) - len(failed), len(failed)):
        problems.append("tally %d passed, %d failed against %d carriers reported, %d failing"
                        % (tally + (len(results), len(failed))))

    converge, holds = set(), {}
    for item in miss.waived:
        carrier, stays, figure = CARRIER_ITEM.match(item).groups()
        if stays:
            converge.add(int(carrier))
        else:
            holds[int(carrier)] = float(figure)
    for carrier in sorted(converge | set(holds)):
        if carrier not in results or carrier not in rates:
            problems.append("carrier %d not reported" % carrier)
    for carrier in sorted(failed):
        if carrier not in converge:
            problems.append("carrier %d fails, which is not waived" % carrier)
    for carrier in sorted(converge & set(results) & set(rates)):
        # stays in converge: one entry into converge mode, no change after it
        steps = modes.get(carrier, [])
        entries = [step for step in steps if step[1] == "converge"]
        exits, final = rates[carrier]
        if results[carrier][1] == "pass":
            problems.append("carrier %d passes, remove it from tests/known_misses.txt" % carrier)
        elif (len(entries) != 1 or steps[-1][1] != "converge" or int(exits) or final != "converge"
              or any("cancel" in step for step in steps)):
            problems.append("carrier %d does not stay in converge mode (%s, final mode %s)"
                            % (carrier, ", ".join("%s -> %s" % step for step in steps) or "no mode change", final))
    for carrier, figure in sorted(holds.items()):
        if carrier not in results:
            continue
        suppression = float(results[carrier][0])
        if results[carrier][1] != "pass":
            problems.append("carrier %d fails its case" % carrier)
        elif suppression < figure:
            problems.append("carrier %d holds %.2f dB, below the listed %.2f dB" % (carrier, suppression, figure))
        elif suppression >= REQUIRED_DB:
            problems.append("carrier %d holds %.2f dB, at least %g dB, remove it from tests/known_misses.txt"
                            % (carrier, suppression, REQUIRED_DB))
    return problems


def judge(miss, output, code=None):
    """The problems that keep an output from being exactly its listed miss."""
    lines = output.splitlines()
    if code == 124:
        return ["timed out"]
    if any(CARRIER_ITEM.match(item) for item in miss.waived):
        problems = judge_model_run(miss, lines)
    else:
        problems = judge_checks(miss, lines)
    tally = closing_counts(lines)
    if code == 0 and not problems and tally and tally[1]:
        problems.append("exit 0 with checks failing")
    return problems


# ---- command line ---------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("key", help="target or target/case in the list")
    parser.add_argument("output", help="the output of its run")
    parser.add_argument("--known", default=KNOWN)
    args = parser.parse_args()

    misses = load(args.known)
    if args.key not in misses:
        print("FAIL  %s: not in %s" % (args.key, os.path.relpath(args.known, ROOT)))
        return 1
    miss = misses[args.key]
    problems = judge(miss, open(args.output, errors="replace").read())
    if problems:
        for problem in problems:
            print("FAIL  %s: %s" % (args.key, problem))
        return 1
    print("known miss  %s: exactly as listed (%s)" % (args.key, "; ".join(miss.waived)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
