#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# orbit_channel.py : echo Doppler and delay of an inclined orbit
# ----------------------------------------------------------------------------
import argparse
import math
import sys

from rst_table import check_tables, simple_table

LIGHT = 299792458.0
ORBIT_RADIUS = 42164.2e3
SIDEREAL = 7.2921e-5
SIGHT = 0.15
SAMPLE_RATE = 20e6
SYMBOL_S = 1152 / SAMPLE_RATE
BANDS = (("Ku", 26e9), ("Ka", 50e9))
OFFSET_LIMIT = 5000.0
INCLINATION_LIMIT = 5.0


# ---- line of sight --------------------------------------------------------------
def sight_bound():
    # largest component of a north-south displacement along a terminal's line
    # of sight, reached at the edge of coverage
    return 6378.1e3 / ORBIT_RADIUS


def swing(inclination_deg):
    # one-way range along the line of sight, amplitude in metres
    return SIGHT * ORBIT_RADIUS * math.sin(math.radians(inclination_deg))


def figures(inclination_deg):
    amplitude = swing(inclination_deg)
    out = {
        "range": amplitude,
        "speed": amplitude * SIDEREAL,
        "accel": amplitude * SIDEREAL ** 2,
        "delay_swing": 2 * amplitude / LIGHT,
        "delay_rate": 2 * amplitude * SIDEREAL / LIGHT,
        "delay_accel": 2 * amplitude * SIDEREAL ** 2 / LIGHT,
    }
    for name, carrier in BANDS:
        out["doppler_" + name] = carrier * amplitude * SIDEREAL / LIGHT
        out["rate_" + name] = carrier * amplitude * SIDEREAL ** 2 / LIGHT
        out["jerk_" + name] = carrier * amplitude * SIDEREAL ** 3 / LIGHT
    return out


def largest_inclination(carrier, oscillators):
    per_unit = carrier * SIGHT * ORBIT_RADIUS * SIDEREAL / LIGHT
    room = (OFFSET_LIMIT - oscillators) / per_unit
    return min(INCLINATION_LIMIT, math.degrees(math.asin(room)) if room < 1 else 90.0)


# ---- departures of sin(p + x) over the worst phase p ------------------------------
def held_departure(x):
    # from sin(p)
    return 2 * abs(math.sin(x / 2))


def line_departure(x):
    # from the straight line sin(p) + x cos(p)
    return math.hypot(math.cos(x) - 1, math.sin(x) - x)


def parabola_departure(x):
    # from sin(p) + x cos(p) - x^2 sin(p) / 2
    return math.hypot(math.cos(x) - 1 + x * x / 2, math.sin(x) - x)


# ---- tables -----------------------------------------------------------------------
def channel_table():
    inclinations = (1, 2, 3, 4, 5)
    quantities = [
        ("Speed along the line of sight, m/s", "speed", 1.0, "{:.1f}"),
        ("Delay rate, ns/s", "delay_rate", 1e9, "{:.1f}"),
        ("Delay acceleration, ns/s^2", "delay_accel", 1e9, "{:.4f}"),
        ("Round trip, peak to peak, symbols", "delay_swing", 2 / SYMBOL_S, "{:.1f}"),
        ("Ku Doppler, Hz", "doppler_Ku", 1.0, "{:,.0f}"),
        ("Ku Doppler rate, Hz/s", "rate_Ku", 1.0, "{:.3f}"),
        ("Ka Doppler, Hz", "doppler_Ka", 1.0, "{:,.0f}"),
        ("Ka Doppler rate, Hz/s", "rate_Ka", 1.0, "{:.3f}"),
    ]
    headers = [["Inclination"]] + [["{} deg".format(i)] for i in inclinations]
    rows = []
    for label, key, scale, form in quantities:
        rows.append([label] + [form.format(figures(i)[key] * scale) for i in inclinations])
    return simple_table(headers, rows)


def limit_table():
    headers = [["Oscillator offset"], ["Ku, largest", "inclination"], ["Ka, largest", "inclination"]]
    rows = []
    for oscillators in (0, 500, 1000, 1500, 2000, 3000):
        rows.append(["+-{:,} Hz".format(oscillators),
                     "{:.2f} deg".format(largest_inclination(BANDS[0][1], oscillators)),
                     "{:.2f} deg".format(largest_inclination(BANDS[1][1], oscillators))])
    return simple_table(headers, rows)


def tables():
    return [channel_table(), limit_table()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", help="document that must hold every table verbatim")
    args = parser.parse_args()

    f = figures(5)
    print("line-of-sight bound at the edge of coverage: {:.4f} (assumed {})".format(sight_bound(), SIGHT))
    print("at 5 degrees: r sin i {:.1f} km, range swing {:.1f} km, speed {:.2f} m/s, acceleration {:.3f} mm/s^2".format(
        ORBIT_RADIUS * math.sin(math.radians(5)) / 1e3, f["range"] / 1e3, f["speed"], f["accel"] * 1e3))
    print("  round trip +-{:.4f} ms ({:.2f} symbols peak to peak), delay rate {:.2f} ns/s, "
          "acceleration {:.5f} ns/s^2".format(f["delay_swing"] * 1e3, 2 * f["delay_swing"] / SYMBOL_S,
                                               f["delay_rate"] * 1e9, f["delay_accel"] * 1e9))
    for name, _ in BANDS:
        print("  {}: Doppler +-{:.1f} Hz, rate {:.4f} Hz/s, its change {:.3e} Hz/s^2, "
              "oscillator room {:.0f} Hz".format(name, f["doppler_" + name], f["rate_" + name],
                                                  f["jerk_" + name], OFFSET_LIMIT - f["doppler_" + name]))
    # frequency against a straight line over 45 minutes, worst phase of the orbit
    x = SIDEREAL * 2700
    worst, line, hold = parabola_departure(x), line_departure(x), held_departure(x)
    for name, _ in BANDS:
        d = f["doppler_" + name]
        print("  {} over 45 minutes: held frequency off by {:.0f} Hz, straight line by {:.1f} Hz, "
              "parabola by {:.2f} Hz".format(name, d * hold, d * line, d * worst))
    print("  delay over 45 minutes: held off by {:.0f} samples, straight line by {:.0f} samples".format(
        f["delay_swing"] * hold * SAMPLE_RATE, f["delay_swing"] * line * SAMPLE_RATE))
    print()
    generated = tables()
    titles = ["Specification 18.1, channel against inclination",
              "Specification 18.2, largest inclination against oscillator offset"]
    for title, t in zip(titles, generated):
        print(title)
        print(t)
        print()

    if args.check:
        return 1 if check_tables(args.check, generated) else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
