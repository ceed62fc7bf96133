#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ci.py : run make targets, tally results, apply the known-miss list
# ----------------------------------------------------------------------------
import argparse
import concurrent.futures
import os
import subprocess
import sys
import time

import known_misses
from known_misses import CLOSING

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def run_target(target, log_dir, timeout):
    start = time.time()
    log_path = os.path.join(log_dir, target + ".log")
    try:
        result = subprocess.run(["make", "--no-print-directory", target], cwd=ROOT,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                timeout=timeout)
        output = result.stdout.decode(errors="replace")
        code = result.returncode
    except subprocess.TimeoutExpired as error:
        output = (error.stdout or b"").decode(errors="replace") + "\n[timed out]\n"
        code = 124
    open(log_path, "w").write(output)
    return target, code, output, time.time() - start, log_path


def run_chain(chain, log_dir, timeout, keep_going=False):
    results = []
    for target in chain:
        results.append(run_target(target, log_dir, timeout))
        if results[-1][1] != 0 and not keep_going:
            break
    return results


def print_order(args, chains):
    print("first, alone and in order: " + " ".join(args.first))
    for number, chain in enumerate(chains, 1):
        print("chain {}, in order beside the rest: {}".format(number, " -> ".join(chain)))
    print("beside the chains: " + " ".join(args.exit_only + args.targets))
    print("last, alone and in order: " + " ".join(args.last))
    print("at most {} of the chains and other targets at a time, {} s limit per step".format(args.jobs, args.timeout))
    print("judged on their exit status alone: " + " ".join(args.build_steps + args.exit_only))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("targets", nargs="*")
    parser.add_argument("--first", nargs="*", default=[], help="run alone before the rest")
    parser.add_argument("--chain", nargs="*", action="append", default=[],
                        help="run in order, beside the rest; may be given more than once")
    parser.add_argument("--last", nargs="*", default=[], help="run alone, in order, after the rest")
    parser.add_argument("--keep-going", action="store_true",
                        help="run every step of each --chain even after one fails")
    parser.add_argument("--exit-only", nargs="*", default=[], help="judged on their exit code alone")
    parser.add_argument("--build-steps", nargs="*", default=[],
                        help="steps of --first, --chain or --last judged on their exit code alone")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--log-dir", default=os.path.join("build", "ci"))
    parser.add_argument("--dry-run", action="store_true", help="print the order of the steps and run none")
    args = parser.parse_args()
    chains = [chain for chain in args.chain if chain]
    ordered = args.first + [target for chain in chains for target in chain] + args.last

    # An option after "--" would be taken for a target, and a target named
    # twice would run twice at once into one log.
    listed = ordered + args.exit_only + args.targets
    errors = ["not a make target: " + target for target in listed if target.startswith("-")]
    errors += ["listed more than once: " + target for target in sorted(set(listed)) if listed.count(target) > 1]
    if args.dry_run:
        print_order(args, chains)
    if errors:
        print("\n".join("ci: " + error for error in errors))
        print("0 passed, 1 failed")
        return 1
    if args.dry_run:
        return 0

    # A list that does not parse fails the run before any target starts.
    try:
        known = known_misses.load()
    except (OSError, ValueError) as error:
        print("ci: known-miss list: {}".format(error))
        print("0 passed, 1 failed")
        return 1
    log_dir = os.path.join(ROOT, args.log_dir)
    os.makedirs(log_dir, exist_ok=True)
    passed = failed = expected = 0
    rows = []

    # prerequisites, then the chains and every other target side by side, then the closing steps
    results = run_chain(args.first, log_dir, args.timeout)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = []
        for chain in chains:
            futures.append(pool.submit(run_chain, chain, log_dir, args.timeout, args.keep_going))
        for target in args.exit_only + args.targets:
            futures.append(pool.submit(run_chain, [target], log_dir, args.timeout))
        for future in concurrent.futures.as_completed(futures):
            results.extend(future.result())
    results.extend(run_chain(args.last, log_dir, args.timeout, keep_going=True))
    ran = {r[0] for r in results}
    for target in ordered:
        if target not in ran:
            results.append((target, 1, "[not run: an earlier step of its chain failed]\n", 0.0, ""))

    for target, code, output, seconds, log_path in results:
        counts = [CLOSING.match(line.strip()) for line in output.splitlines()]
        counts = [m for m in counts if m]
        inner_failed = sum(int(m.group(2)) for m in counts)
        # build steps pass on their exit code, checks must also print their tally
        ok = code == 0 and inner_failed == 0 and (bool(counts) or target in args.first or target in args.exit_only
                                                       or target in args.build_steps)
        if target in known:
            problems = known_misses.judge(known[target], output, code)
            if problems:
                status = "FAIL ({}, see {})".format("; ".join(problems),
                                                    os.path.relpath(log_path, ROOT) if log_path else "-")
                failed += 1
                sys.stdout.write(output[-3000:])
            else:
                status = "known miss: " + "; ".join(known[target].waived)
                expected += 1
        elif ok:
            status = "pass"
            passed += 1
        else:
            reason = "no closing pass/fail line" if code == 0 and not counts else "exit {}".format(code)
            status = "FAIL ({}, see {})".format(reason, os.path.relpath(log_path, ROOT) if log_path else "-")
            failed += 1
            sys.stdout.write(output[-3000:])
        rows.append((target, seconds, status))
        print("{:<28} {:7.1f} s  {}".format(target, seconds, status), flush=True)

    print()
    print("known misses run and still failing: {}".format(expected))
    print("{} passed, {} failed".format(passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
