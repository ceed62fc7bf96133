#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# known_misses_test.py : known-miss judge on held and planted outputs
# ----------------------------------------------------------------------------
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import known_misses  # noqa: E402
from known_misses import CARRIER_ITEM, REQUIRED_DB  # noqa: E402

passed = failed = 0


def expect(name, miss, output, code, held):
    global passed, failed
    problems = known_misses.judge(miss, output, code)
    ok = (not problems) == held
    passed, failed = passed + ok, failed + (not ok)
    verdict = "held" if not problems else "; ".join(problems)
    print("%s  %s %s  %s" % ("PASS" if ok else "FAIL", miss.key, name, verdict))


# ---- check names -----------------------------------------------------------------
def check_output(passing, failing, extra_failed=0, closing=True):
    lines = ["PASS  %s  figures" % name for name in passing]
    lines += ["FAIL  %s  figures" % name for name in failing]
    if closing:
        lines.append("%d passed, %d failed" % (len(passing), len(failing) + extra_failed))
    return "\n".join(lines) + "\n"


def check_plants(miss):
    waived = miss.waived
    other = "a check the list does not name"
    expect("as listed", miss, check_output([other], waived), 1, True)
    expect("one more check fails", miss, check_output([], waived + [other]), 1, False)
    expect("a waived check passes", miss, check_output([other, waived[0]], waived[1:]), 1, False)
    expect("a waived check not reported", miss, check_output([other], waived[1:]), 1, False)
    expect("a failure without its line", miss, check_output([other], waived, extra_failed=1), 1, False)
    expect("no closing line", miss, check_output([other], waived, closing=False), 1, False)
    expect("exit 0", miss, check_output([other], waived), 0, False)
    expect("timed out", miss, check_output([other], waived), 124, False)


# ---- model run -------------------------------------------------------------------
def carrier_lines(carrier, mode, suppression, steps=None, exits=0):
    steps = steps or {"converge": ["pass", "acquire", "converge"],
                      "cancel": ["pass", "acquire", "converge", "cancel"]}[mode]
    lines = ["carrier %d sample %d %s -> %s" % (carrier, 30000 * (index + 1), before, after)
             for index, (before, after) in enumerate(zip(steps, steps[1:]))]
    ok = mode == "cancel" and not exits
    lines.append("carrier %d: Doppler rate +0.2542 Hz/s at the end (true +0.2542), error +0.0000 +- 0.0000 Hz/s, "
                 "frequency error +0.00 +- 0.00 Hz, %d exits from cancel (0 expected), final mode %s"
                 % (carrier, exits, steps[-1]))
    lines.append("carrier %d: suppression %.2f dB over %.2f s (worst 50 ms block %.2f dB), cancel at %.3f s, "
                 "lag 0, position error 0.0000 +- 0.0000 samples, phase error 0.0000 rad rms, rho 0 (true 0), "
                 "freq 0 (true 0), estimate 20.0 dB : %s"
                 % (carrier, suppression, 9.2 if ok else 0.0, suppression, 0.5 if ok else -0.0, "pass" if ok else "FAIL"))
    return lines


def model_output(carriers, drop=None, tally=None):
    lines = []
    for carrier in sorted(carriers):
        lines += [line for line in carrier_lines(carrier, *carriers[carrier]) if line != drop]
    failing = sum(1 for line in lines if line.endswith(": FAIL"))
    lines.append("run time 444 s with 3 threads")
    lines.append(tally or "%d passed, %d failed" % (len(carriers) - failing, failing))
    return "\n".join(lines) + "\n"


def replaced(listed, carrier, result):
    plant = dict(listed)
    plant[carrier] = result
    return plant


def model_plants(miss):
    converge, holds = [], {}
    for item in miss.waived:
        carrier, stays, figure = CARRIER_ITEM.match(item).groups()
        if stays:
            converge.append(int(carrier))
        else:
            holds[int(carrier)] = float(figure)
    listed = {carrier: ("converge", 0.0) for carrier in converge}
    listed.update({carrier: ("cancel", figure) for carrier, figure in holds.items()})

    expect("as listed", miss, model_output(listed), 1, True)
    for carrier in converge:
        plant = replaced(listed, carrier, ("cancel", REQUIRED_DB))
        expect("carrier %d reaches cancel mode" % carrier, miss, model_output(plant), 1, False)
        plant = replaced(listed, carrier, ("converge", 0.0, ["pass", "acquire", "converge", "acquire", "converge"]))
        expect("carrier %d restarts from converge mode" % carrier, miss, model_output(plant), 1, False)
        plant = replaced(listed, carrier, ("converge", 0.0, ["pass", "acquire", "converge", "cancel", "converge"], 1))
        expect("carrier %d enters and leaves cancel mode" % carrier, miss, model_output(plant), 1, False)
        plant = replaced(listed, carrier, ("converge", 0.0, ["pass", "acquire"]))
        expect("carrier %d stays in acquire mode" % carrier, miss, model_output(plant), 1, False)
    for carrier, figure in holds.items():
        plant = replaced(listed, carrier, ("cancel", figure - 0.01))
        expect("carrier %d at %.2f dB" % (carrier, figure - 0.01), miss, model_output(plant), 1, False)
        plant = replaced(listed, carrier, ("cancel", REQUIRED_DB))
        expect("carrier %d at %.2f dB" % (carrier, REQUIRED_DB), miss, model_output(plant), 1, False)
        plant = replaced(listed, carrier, ("converge", 0.0))
        expect("carrier %d stays in converge mode" % carrier, miss, model_output(plant), 1, False)
        plant = replaced(listed, carrier, ("cancel", figure, None, 1))
        expect("carrier %d leaves cancel mode" % carrier, miss, model_output(plant), 1, False)
    first = min(listed)
    expect("carrier %d result missing" % first, miss,
           model_output(listed, drop=carrier_lines(first, *listed[first])[-1]), 1, False)
    expect("tally off by one", miss, model_output(listed, tally="0 passed, %d failed" % (len(listed) + 1)), 1, False)
    expect("no closing line", miss, model_output(listed, tally="run ended"), 1, False)
    if converge:
        expect("exit 0", miss, model_output(listed), 0, False)
    unlisted = max(listed) + 1
    plant = replaced(listed, unlisted, ("converge", 0.0))
    expect("unlisted carrier %d fails" % unlisted, miss, model_output(plant), 1, False)


def main():
    misses = known_misses.load()
    for miss in misses.values():
        if any(CARRIER_ITEM.match(item) for item in miss.waived):
            model_plants(miss)
        else:
            check_plants(miss)

    # a list that does not parse
    broken = os.path.join(os.environ.get("TMPDIR", "/tmp"), "known_misses_test.txt")
    for text in ("track-ooc TRELLIS_COMB at most 2400 reason\n", "track-ooc | | reason\n",
                 "run-rate-edges | carrier 0 converge; some check | reason\n",
                 "fft-ooc | DP16KD at most 6 | one\nfft-ooc | DP16KD at most 6 | two\n"):
        open(broken, "w").write(text)
        try:
            known_misses.load(broken)
            ok = False
        except ValueError:
            ok = True
        global passed, failed
        passed, failed = passed + ok, failed + (not ok)
        print("%s  list %r refused" % ("PASS" if ok else "FAIL", text.splitlines()[0]))
    os.remove(broken)

    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
