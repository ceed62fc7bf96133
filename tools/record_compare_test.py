#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# record_compare_test.py : record comparison on changed copies
# ----------------------------------------------------------------------------
import argparse
import os
import re
import shutil
import subprocess
import sys

TOOL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "record_compare.py")


def bump(figure):
    """The figure with its last digit changed"""
    last = figure[-1]
    return figure[:-1] + ("0" if last == "9" else str(int(last) + 1))


def first_result_row(text):
    rows = text.split("\n## 2 Results\n", 1)[1].split("\n")
    return next(row for row in rows if re.match(r"^\| \d+ \|", row))


def changed_result(text):
    row = first_result_row(text)
    cells = row.split("|")
    cells[2] = re.sub(r"[\d.]+", lambda m: bump(m.group(0)), cells[2], count=1)
    return text.replace(row, "|".join(cells), 1)


def changed_output(text):
    line = re.search(r"(?m)^carrier \d+: suppression [\d.]+ dB", text).group(0)
    return text.replace(line, re.sub(r"[\d.]+(?= dB$)", lambda m: bump(m.group(0)), line), 1)


def other_commit(text):
    text = re.sub(r"at commit `[0-9a-f]+`", "at commit `0000000`", text, count=1)
    return re.sub(r"(?m)^run time \d+ s with \d+ threads$", "run time 1 s with 1 threads", text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="+")
    parser.add_argument("--records", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    shutil.rmtree(args.work, ignore_errors=True)

    first = args.names[0]
    source = {name: open(os.path.join(args.records, name, "README.md")).read() for name in args.names}

    # Each case: name, record folder, build text (None for no file), exit status, a line the output must hold
    cases = [("{} at another commit and run time".format(name), name, other_commit(source[name]), 0,
              "PASS  {}".format(name)) for name in args.names]
    cases += [
        ("a suppression figure of the results table changed", first, changed_result(source[first]), 1,
         "Carrier 0, Suppression"),
        ("a suppression figure of the run output changed", first, other_commit(changed_output(source[first])), 1,
         ": suppression "),
        ("a carrier's results row missing", first, source[first].replace(first_result_row(source[first]) + "\n", "", 1),
         1, "only in the record: '| 0 |"),
        ("no build record", first, None, 1, "no record at"),
        ("a file that is no run record", first, "# Model run\n\nNo figures.\n", 1, "is not a model run record"),
    ]

    passed = failed = 0
    for number, (case, name, text, status, expected) in enumerate(cases):
        build = os.path.join(args.work, "case{}".format(number))
        os.makedirs(os.path.join(build, name))
        if text is not None:
            open(os.path.join(build, name, "README.md"), "w").write(text)
        result = subprocess.run([sys.executable, TOOL, "--build", build, "--records", args.records, name],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, universal_newlines=True)
        open(os.path.join(build, "compare.log"), "w").write(result.stdout)
        if result.returncode == status and expected in result.stdout:
            passed += 1
            print("PASS  {}".format(case))
        else:
            failed += 1
            print("FAIL  {}: exit {} (expected {}), '{}' {}".format(
                case, result.returncode, status, expected, "found" if expected in result.stdout else "missing"))
            print(result.stdout)

    print("{} passed, {} failed".format(passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
