#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# record_compare.py : model run records against the committed ones
# ----------------------------------------------------------------------------
import argparse
import difflib
import os
import re
import sys

COMMIT = re.compile(r"at commit `([0-9a-f]+|unknown)`")
RUN_TIME = re.compile(r"^run time \d+ s with \d+ threads?$")
NUMBER = re.compile(r"^[-+]?\d")
MAX_LINES = 20


def load(path):
    """Masked lines of a record, their line numbers and the commit it names."""
    text = open(path).read()
    commit = COMMIT.search(text)
    if not commit or "\n## 2 Results\n" not in text or "\n| Carrier |" not in text:
        raise ValueError("{} is not a model run record (no commit, results section or results table)".format(path))
    lines = []
    for number, line in enumerate(text.splitlines(), 1):
        # The commit and the run time change from run to run, the figures must not.
        if RUN_TIME.match(line):
            continue
        lines.append((number, COMMIT.sub("at commit `-`", line)))
    return lines, commit.group(1)


def cells(line):
    return [cell.strip() for cell in line.strip().strip("|").split("|")]


def context(lines, index):
    """Section title and table header above a line."""
    section = "heading"
    for number, line in lines[:index + 1]:
        if line.startswith("## "):
            title = line[3:].split()
            section = "section " + title[0] if title[0].isdigit() else " ".join(title)
    header = None
    start = index
    while start > 0 and lines[start - 1][1].startswith("|"):
        start -= 1
    if lines[start][1].startswith("|"):
        header = cells(lines[start][1])
    return section, header


def describe(name, record, build, i, j):
    """One message per changed figure of a line that exists on both sides."""
    number, old = record[i]
    new = build[j][1]
    section, header = context(record, i)
    where = "{} line {}, {}".format(name, number, section)
    if old.startswith("|") and new.startswith("|") and header:
        old_cells, new_cells = cells(old), cells(new)
        if len(old_cells) == len(new_cells) == len(header):
            return ["{}, {} {}, {}: {} in the record, {} in the build".format(
                        where, header[0], old_cells[0], header[column], old_cells[column], new_cells[column])
                    for column in range(len(header)) if old_cells[column] != new_cells[column]]
    old_words, new_words = old.split(), new.split()
    if len(old_words) == len(new_words):
        messages = []
        for position, (a, b) in enumerate(zip(old_words, new_words)):
            if a != b:
                label = next((w for w in reversed(old_words[:position]) if not NUMBER.match(w)), "")
                messages.append("{}: {} {} in the record, {} in the build".format(where, label, a, b))
        return messages
    return ["{}: record has '{}'".format(where, old), "{}: build has  '{}'".format(where, new)]


def compare(name, record, build):
    differences = []
    matcher = difflib.SequenceMatcher(None, [l for _, l in record], [l for _, l in build], autojunk=False)
    for tag, i1, i2, j1, j2 in matcher.get_opcodes():
        if tag == "equal":
            continue
        pairs = min(i2 - i1, j2 - j1) if tag == "replace" else 0
        for k in range(pairs):
            differences.extend(describe(name, record, build, i1 + k, j1 + k))
        for i in range(i1 + pairs, i2):
            differences.append("{} line {}: only in the record: '{}'".format(name, record[i][0], record[i][1]))
        for j in range(j1 + pairs, j2):
            differences.append("{} build line {}: only in the build: '{}'".format(name, build[j][0], build[j][1]))
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="+", help="record folders, such as model-30db")
    parser.add_argument("--build", required=True, help="folder of the records a run wrote")
    parser.add_argument("--records", required=True, help="folder of the committed records")
    args = parser.parse_args()

    passed = failed = 0
    for name in args.names:
        record_path = os.path.join(args.records, name, "README.md")
        build_path = os.path.join(args.build, name, "README.md")
        try:
            if not os.path.isfile(build_path):
                raise ValueError("no record at {}, run its model target first".format(build_path))
            record, record_commit = load(record_path)
            build, build_commit = load(build_path)
        except (OSError, ValueError) as error:
            failed += 1
            print("FAIL  {}: {}".format(name, error))
            continue

        differences = compare(name, record, build)
        if differences:
            failed += 1
            print("FAIL  {}: {} difference(s) from {} (record at {}, build at {})".format(
                name, len(differences), record_path, record_commit, build_commit))
            for line in differences[:MAX_LINES]:
                print("    " + line)
            if len(differences) > MAX_LINES:
                print("    and {} more".format(len(differences) - MAX_LINES))
        else:
            passed += 1
            print("PASS  {}: every figure equals {} (record at {}, build at {})".format(
                name, record_path, record_commit, build_commit))

    print("{} passed, {} failed".format(passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
