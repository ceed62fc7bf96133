#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reacq_search.py : search bound and record renumbering after long losses
# ----------------------------------------------------------------------------
import argparse
import math
import sys

from orbit_channel import SIDEREAL, figures, held_departure, line_departure
from rate_loop import rho_noise_ns_s
from rst_table import check_tables, simple_table

SAMPLE_RATE = 20e6
SYMBOL = 1152
LARGEST_DELAY_RATE = 270e-9
REACH = 511
OFFSET_LIMIT = 4095 * 1024


# ---- REACQ_RATE and the bound of a span --------------------------------------------
def reacq_rate():
    return int(math.floor(2.0 ** 40 * LARGEST_DELAY_RATE + 0.5))


def bound(span, rate):
    return min(REACH + ((span * rate) >> 40), 2 ** 23 - 1)


def offsets(b):
    out = [0]
    k = 1
    while 1024 * k - 512 <= b and 1024 * k <= OFFSET_LIMIT:
        out += [1024 * k, -1024 * k]
        k += 1
    return out


def step_samples(offset):
    # longest step: boundary to the capture, the capture, the result's
    # delay, its boundary, the grant and the next capture boundary
    capture = max(0, offset + 511) + max(2048, 2561 - offset)
    return SYMBOL + capture + 16384 + SYMBOL + 1


def search_time(b, carriers=1):
    steps = offsets(b)
    longest = max(step_samples(o) for o in steps)
    alone = sum(step_samples(o) for o in steps)
    # every step of the carrier may wait for one step of each other carrier
    return (alone + (carriers - 1) * len(steps) * longest) / SAMPLE_RATE


# ---- outage table -------------------------------------------------------------------
def outage_rows(rate):
    f = figures(5)
    rows = []
    for minutes in (1, 10, 45, 120):
        seconds = minutes * 60.0
        span = int(seconds * SAMPLE_RATE)
        b = bound(span, rate)
        steps = offsets(b)
        reach = max(steps) + 512
        x = SIDEREAL * seconds
        held = held_departure(x) * f["delay_swing"] * SAMPLE_RATE
        line = line_departure(x) * f["delay_swing"] * SAMPLE_RATE
        noise = 3 * rho_noise_ns_s() * 1e-9 * seconds * SAMPLE_RATE
        rows.append(["{} min".format(minutes), "{:,}".format(b), "{}".format(len(steps)),
                     "+-{:,}".format(reach), "{:,.0f}".format(held), "{:,.0f}".format(line + noise),
                     "{:.0f} ms".format(search_time(b) * 1e3), "{:.0f} ms".format(search_time(b, 4) * 1e3)])
    headers = [["Outage"], ["B"], ["Offsets"], ["Reach"], ["Front-end", "change"], ["Index-bus", "error"],
               ["Search,", "alone"], ["Search,", "shared"]]
    return simple_table(headers, rows)


# ---- renumbering table --------------------------------------------------------------
def deviation_symbols(seconds):
    # largest departure of the round trip from the straight line of the
    # tracked rate, worst phase of the orbit at 5 degrees, plus three times
    # the rate noise
    f = figures(5)
    curve = line_departure(SIDEREAL * seconds) * f["delay_swing"] / (SYMBOL / SAMPLE_RATE)
    noise = 3 * rho_noise_ns_s() * 1e-9 * seconds / (SYMBOL / SAMPLE_RATE)
    return curve, noise


def found(seconds, rate, sigmas):
    curve, noise = deviation_symbols(seconds)
    error = curve + noise * sigmas / 3
    reach = (max(offsets(bound(int(seconds * SAMPLE_RATE), rate))) + 512) / SYMBOL
    return (error if error < 127 else 129.0) <= reach


def missed_window(rate, sigmas):
    # losses, in steps of 0.01 hour up to two days, that the search may miss
    missed = [h / 100 for h in range(1, 4801) if not found(h * 36.0, rate, sigmas)]
    return (missed[0], missed[-1]) if missed else None


def renumber_rows(rate):
    rows = []
    for hours in (1, 2, 4, 6, 7, 7.5, 8, 10, 12, 24):
        seconds = hours * 3600.0
        curve, noise = deviation_symbols(seconds)
        error = curve + noise
        b = bound(int(seconds * SAMPLE_RATE), rate)
        reach = (max(offsets(b)) + 512) / SYMBOL
        exact = error < 127
        # a wrong multiple of 256 leaves at most 128 symbols and the stamp
        left = error if exact else 129.0
        ok = left <= reach
        rows.append(["{:g} h".format(hours), "{:.1f}".format(curve), "{:.1f}".format(noise),
                     "yes" if exact else "no", "{:.1f}".format(left), "{:.1f}".format(reach),
                     "yes" if ok else "no"])
    headers = [["Loss"], ["Curvature"], ["Rho noise,", "3 sigma"], ["Renumbering", "always exact"],
               ["Largest", "offset left"], ["Search", "reach"], ["Always", "found"]]
    return simple_table(headers, rows)


def tables():
    rate = reacq_rate()
    return [outage_rows(rate), renumber_rows(rate)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", help="document that must hold every table verbatim")
    args = parser.parse_args()

    rate = reacq_rate()
    print("REACQ_RATE at {:.0f} ns/s: {} = 0x{:08X} ({:.4f} ns/s)".format(
        LARGEST_DELAY_RATE * 1e9, rate, rate, rate / 2.0 ** 40 * 1e9))
    span = int(2700 * SAMPLE_RATE)
    print("45-minute span {:,} samples: (span x REACQ_RATE) >> 40 = {:,}, B = {:,}".format(
        span, (span * rate) >> 40, bound(span, rate)))
    print("position rate noise {:.1f} ns/s rms".format(rho_noise_ns_s()))
    for minutes in (10, 60, 450):
        b = bound(int(minutes * 60 * SAMPLE_RATE), rate)
        print("start {} min after CAR_DELAY: B = {:,}, {} offsets".format(minutes, b, len(offsets(b))))
    for sigmas in (0, 1, 2, 3):
        window = missed_window(rate, sigmas)
        print("index-bus losses the search may miss, rate noise at {} sigma: {}".format(
            sigmas, "none" if window is None else "{:.2f} to {:.2f} h".format(*window)))
    print()
    generated = tables()
    titles = ["Specification 18.5, search after an outage", "Specification 18.6, renumbering after a loss"]
    for title, t in zip(titles, generated):
        print(title)
        print(t)
        print()
    if args.check:
        return 1 if check_tables(args.check, generated) else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
