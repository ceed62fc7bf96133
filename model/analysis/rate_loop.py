#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# rate_loop.py : phase, rate and position loop poles and noise
# ----------------------------------------------------------------------------
import argparse
import functools
import math
import sys
from fractions import Fraction

import numpy as np

from rst_table import check_tables

SYMBOL = 1152
SAMPLE_RATE = 20e6
PERIOD = SYMBOL / SAMPLE_RATE
OUTAGE_S = 2700.0

# reset loop fields and the phase error measured by the long model run
RESET = {"kp_phi": 3, "ki_phi": 7, "kp_tau": 8, "ki_tau": 15, "k_fll": 2,
         "m_conv": 4, "m_track": 9, "k_rate": 12}
MEASURED_PHASE_RAD = 0.009
MEASURED_POSITION = 0.0035


# ---- window centre -----------------------------------------------------------
def centre_fraction(w):
    return Fraction(w + 512, SYMBOL)


WINDOW_ENDS = (16, 128)


# ---- characteristic polynomials, highest power first -------------------------
def poly_mul(p, q):
    out = [Fraction(0)] * (len(p) + len(q) - 1)
    for i, a in enumerate(p):
        for j, b in enumerate(q):
            out[i + j] += a * b
    return out


def poly_add(*polys):
    size = max(len(p) for p in polys)
    out = [Fraction(0)] * size
    for p in polys:
        for i, c in enumerate(p):
            out[size - len(p) + i] += c
    return out


def phase_poly(gain, ki, kr, a):
    # z (z-1)^3 + (a z + 1 - a)(Ki (z-1) + Kr z) + (Kp + mu)(z-1)^2
    cube = poly_mul(poly_mul([1, -1], [1, -1]), [1, -1])
    first = poly_mul([1, 0], cube)
    second = poly_mul([a, 1 - a], [ki + kr, -ki])
    third = poly_mul([gain], poly_mul([1, -1], [1, -1]))
    return [Fraction(c) for c in poly_add(first, second, third)]


def second_order_poly(gain, ki, a):
    # z (z-1)^2 + (a z + 1 - a) Ki + G (z-1)
    first = poly_mul([1, 0], poly_mul([1, -1], [1, -1]))
    return [Fraction(c) for c in poly_add(first, [a * ki, (1 - a) * ki], [gain, -gain])]


def fll_poly(kf, a):
    # z^3 - z^2 + Kf (a z + 1 - a)
    return [Fraction(1), Fraction(-1), kf * a, kf * (1 - a)]


# ---- exact Schur-Cohn test: every root strictly inside the unit circle --------
def schur_stable(poly):
    p = [Fraction(c) for c in poly]
    while p and p[0] == 0:
        p.pop(0)
    while len(p) > 1:
        lead, last = p[0], p[-1]
        if abs(last) >= abs(lead):
            return False
        reverse = p[::-1]
        reduced = [lead * x - last * y for x, y in zip(p, reverse)]
        p = reduced[:-1]
    return True


def radius(poly):
    return max(abs(r) for r in np.roots([float(c) for c in poly]))


# ---- state model for the noise ------------------------------------------------
# x = [psi, F, nu, e1, e2] with psi = theta + gamma, the replica's common phase,
# in turns and per symbol. The split of psi between the NCO and the gains is
# seen by no output and is left out.
def state_model(kp, mu, ki, kr, a):
    a = float(a)
    A = np.zeros((5, 5))
    B = np.zeros((5, 3))
    A[2, 2], A[2, 4] = 1.0, kr
    A[1, 1], A[1, 2], A[1, 4] = 1.0, 1.0, ki + kr
    A[0, 0], A[0, 1], A[0, 2], A[0, 4] = 1.0, 1.0, a, kp + mu + a * (ki + kr)

    # inputs: discriminator noise, rounding of the rate step, rounding of
    # the frequency step
    B[2, 1] = 1.0
    B[1, 1] = B[1, 2] = 1.0
    B[0, 1] = B[0, 2] = a

    # the new error and its delay
    A[3] = -A[0]
    B[3] = -B[0]
    B[3, 0] = 1.0
    A[4, 3] = 1.0
    return A, B


def covariance(A, B, input_var):
    # Without the rate term nu reads zero and is left out of the solve.
    keep = [i for i in range(A.shape[0]) if i != 2 or A[2, 4] != 0]
    full = A.shape[0]
    A, B = A[np.ix_(keep, keep)], B[keep]
    n = A.shape[0]
    Q = B @ np.diag(input_var) @ B.T
    M = np.eye(n * n) - np.kron(A, A)
    P = np.linalg.solve(M, Q.reshape(-1)).reshape(n, n)
    out = np.zeros((full, full))
    out[np.ix_(keep, keep)] = (P + P.T) / 2
    return out


def phase_noise_per_unit(kp, mu, ki, kr, a):
    A, B = state_model(kp, mu, ki, kr, a)
    return float(covariance(A, B, [1.0, 0.0, 0.0])[0, 0])


def gains(fields, m_g):
    kp = 2.0 ** -fields["kp_phi"]
    mu = 2.0 ** -m_g
    ki = 2.0 ** -fields["ki_phi"]
    kr = ki * 2.0 ** -(fields["k_rate"] + 8) if fields.get("k_rate") is not None else 0.0
    return kp, mu, ki, kr


# ---- table: rate noise and time constant against k_rate ------------------------
def noise_table():
    a = centre_fraction(64)
    kp, mu, ki, _ = gains(RESET, RESET["m_track"])
    unit = phase_noise_per_unit(kp, mu, ki, 0.0, a)
    sigma_n = MEASURED_PHASE_RAD / (2 * math.pi) / math.sqrt(unit)
    pilot_far = 0.1 / 2.65 + 10 ** -2.5 / 2.65
    sigma_snr = math.sqrt(pilot_far / (2 * 70)) / (2 * math.pi)
    lines = []
    lines.append("discriminator noise from the measured phase error: {:.5f} turn ({:.4f} rad) "
                 "per window".format(sigma_n, sigma_n * 2 * math.pi))
    lines.append("discriminator noise from the pilot SNR (far carrier -10 dB, noise -25 dB): "
                 "{:.5f} turn ({:.4f} rad)".format(sigma_snr, sigma_snr * 2 * math.pi))
    rows = []
    for k_rate in range(6, 16):
        fields = dict(RESET, k_rate=k_rate)
        kp, mu, ki, kr = gains(fields, RESET["m_track"])
        poly = phase_poly(Fraction(kp) + Fraction(mu), Fraction(ki), Fraction(kr), a)
        roots = np.roots([float(c) for c in poly])
        slow = max(abs(r) for r in roots)
        tau_symbols = -1.0 / math.log(slow)
        A, B = state_model(kp, mu, ki, kr, a)
        # both steps are rounded to their LSB, 2^-56 and 2^-32 turn per
        # sample, which is white noise of a twelfth of the LSB squared
        rate_rounding = (2.0 ** -56 * SYMBOL) ** 2 / 12
        frequency_rounding = (2.0 ** -32 * SYMBOL) ** 2 / 12
        P = covariance(A, B, [sigma_n ** 2, rate_rounding, frequency_rounding])
        to_hz = 1.0 / PERIOD
        to_hz_s = 1.0 / PERIOD ** 2
        sd = math.sqrt(P[2, 2]) * to_hz_s
        sf = math.sqrt(P[1, 1]) * to_hz
        cov = P[1, 2] * to_hz * to_hz_s
        predicted = math.sqrt(sf ** 2 + (sd * OUTAGE_S) ** 2 + 2 * OUTAGE_S * cov)
        jitter = math.sqrt(P[0, 0]) * 2 * math.pi
        rows.append((k_rate, 2 ** (k_rate + 8), tau_symbols * PERIOD, sd, predicted, jitter))
    return sigma_n, lines, rows


def format_noise(rows):
    out = ["======  ==========  ==========  ===========  ===============  ============",
           "k_rate  2^(k+8)     Time        Rate noise   Frequency after  Phase error",
           "        symbols     constant    rms          45 min, rms      rms",
           "======  ==========  ==========  ===========  ===============  ============"]
    for k, n, tau, sd, pred, jit in rows:
        out.append("{:<6}  {:<10}  {:<10}  {:<11}  {:<15}  {:<12}".format(
            k, "{:,}".format(n), "{:.1f} s".format(tau), "{:.3f} Hz/s".format(sd),
            "{:,.0f} Hz".format(pred), "{:.4f} rad".format(jit)))
    out.append(out[0])
    return "\n".join(out)


# ---- position rate noise ------------------------------------------------------
def rho_noise_ns_s(kp_tau=RESET["kp_tau"], ki_tau=RESET["ki_tau"]):
    # the position loop is the phase loop without the gain path or the rate
    # term, in samples; rho is F per sample
    a = centre_fraction(64)
    A, B = state_model(2.0 ** -kp_tau, 0.0, 2.0 ** -ki_tau, 0.0, a)
    P = covariance(A, B, [1.0, 0.0, 0.0])
    sigma_n = MEASURED_POSITION / math.sqrt(P[0, 0])
    return math.sqrt(P[1, 1]) * sigma_n / SYMBOL * 1e9


# ---- table: stable region of the phase loop -----------------------------------
def stable_at_ends(poly_of_a):
    return all(schur_stable(poly_of_a(centre_fraction(w))) for w in WINDOW_ENDS)


def interior_check(smallest):
    # The region is judged at w = 16 and 128, and a setting stable at both
    # must be stable at every w between, without the rate term and with it
    # at k_rate 9.
    bad = 0
    for kp_phi in range(16):
        for m_g in range(16):
            gain = Fraction(1, 2 ** kp_phi) + Fraction(1, 2 ** m_g)
            for ki_phi in range(16):
                ki = Fraction(1, 2 ** ki_phi)
                expected = smallest[kp_phi, m_g] is not None and ki_phi >= smallest[kp_phi, m_g]
                if not expected:
                    continue
                for w in range(17, 128):
                    a = centre_fraction(w)
                    if not schur_stable(second_order_poly(gain, ki, a)):
                        bad += 1
                    elif w % 8 == 0 and not schur_stable(phase_poly(gain, ki, ki / 2 ** 17, a)):
                        bad += 1
    return bad


@functools.lru_cache(maxsize=None)
def phase_region():
    # smallest stable ki_phi per (kp_phi, m_g) without the rate term, and the
    # smallest k_rate that keeps every such ki_phi stable with it
    smallest, rate_need = {}, {}
    for kp_phi in range(16):
        for m_g in range(16):
            gain = Fraction(1, 2 ** kp_phi) + Fraction(1, 2 ** m_g)
            stable = []
            need = -1
            for ki_phi in range(16):
                ki = Fraction(1, 2 ** ki_phi)
                ok = stable_at_ends(lambda a: second_order_poly(gain, ki, a))
                stable.append(ok)
                if not ok:
                    continue
                first = None
                for k_rate in range(16):
                    kr = ki / 2 ** (k_rate + 8)
                    with_rate = stable_at_ends(lambda a: phase_poly(gain, ki, kr, a))
                    if with_rate and first is None:
                        first = k_rate
                    if first is not None and not with_rate:
                        raise SystemExit("rate term not monotonic at {} {} {}".format(kp_phi, m_g, ki_phi))
                if first is None:
                    raise SystemExit("no stable k_rate at {} {} {}".format(kp_phi, m_g, ki_phi))
                need = max(need, first)
            low = next((k for k in range(16) if stable[k]), None)
            if low is not None and not all(stable[low:]):
                raise SystemExit("stable ki_phi of kp_phi {} m_g {} is not one run".format(kp_phi, m_g))
            smallest[kp_phi, m_g] = low
            rate_need[kp_phi, m_g] = need
    return smallest, rate_need


def format_region(smallest):
    rule = "======  " + "  ".join("==" for _ in range(16))
    out = [rule, "kp_phi  " + "  ".join("{:<2}".format(m) for m in range(16)), rule]
    for kp_phi in range(16):
        cells = ["-" if smallest[kp_phi, m] is None else str(smallest[kp_phi, m]) for m in range(16)]
        out.append("{:<6}  ".format(kp_phi) + "  ".join("{:<2}".format(c) for c in cells))
    out.append(rule)
    return "\n".join(out)


def position_and_fll():
    # position loop: the phase loop's polynomial with kp_tau and no gain path
    smallest_tau = []
    for kp_tau in range(16):
        ok = [all(schur_stable(second_order_poly(Fraction(1, 2 ** kp_tau), Fraction(1, 2 ** ki_tau),
                                                 centre_fraction(w))) for w in range(16, 129))
              for ki_tau in range(16)]
        low = next((k for k in range(16) if ok[k]), None)
        if low is not None and not all(ok[low:]):
            raise SystemExit("stable ki_tau of kp_tau {} is not one run".format(kp_tau))
        smallest_tau.append(low)
    fll = [all(schur_stable(fll_poly(Fraction(1, 2 ** k), centre_fraction(w))) for w in range(16, 129))
           for k in range(16)]
    rule = "=============  " + "  ".join("==" for _ in range(16))
    out = [rule, "kp_tau, k_fll  " + "  ".join("{:<2}".format(k) for k in range(16)), rule]
    out.append("ki_tau, least  " + "  ".join(
        "{:<2}".format("-" if v is None else v) for v in smallest_tau))
    out.append("k_fll stable   " + "  ".join("{:<2}".format("ok" if v else "no") for v in fll))
    out.append(rule)
    return "\n".join(out), fll


# ---- named points ---------------------------------------------------------------
def named_points():
    points = [
        ("reset, cancel (m_g 9)", 3, 9, 7),
        ("reset, gear (m_g 4)", 3, 4, 7),
        ("kp_phi 0", 0, 9, 7),
        ("kp_phi 3, ki_phi 3", 3, 9, 3),
        ("kp_phi 3, ki_phi 4", 3, 9, 4),
        ("m_g 0", 3, 0, 7),
        ("m_g 1", 3, 1, 7),
    ]
    out = []
    for name, kp_phi, m_g, ki_phi in points:
        gain = Fraction(1, 2 ** kp_phi) + Fraction(1, 2 ** m_g)
        ki = Fraction(1, 2 ** ki_phi)
        r2 = max(radius(second_order_poly(gain, ki, centre_fraction(w))) for w in (16, 64, 128))
        kr = ki / 2 ** (RESET["k_rate"] + 8)
        stable = all(schur_stable(phase_poly(gain, ki, kr, centre_fraction(w))) for w in WINDOW_ENDS)
        out.append((name, kp_phi, ki_phi, m_g, r2, stable))
    return out


# ---- fixed-point cross-check ------------------------------------------------------
def rnd_array(x, shift):
    return x if shift == 0 else (x + (1 << (shift - 1))) >> shift


def simulate(k_rate, windows, realizations=256, seed=1):
    # The window arithmetic of sections 7.5 and 7.9 on integers, with the
    # gains' common phase as a float and the discriminator noise drawn per
    # window. Every window is valid, w = 64, and the echo's phase is fixed.
    rng = np.random.default_rng(seed)
    kp_phi, ki_phi, m_g = RESET["kp_phi"], RESET["ki_phi"], RESET["m_track"]
    sigma_n = noise_table()[0]
    centre = 64 + 512
    theta = np.zeros(realizations, np.int64)
    freq = np.zeros(realizations, np.int64)
    nu = np.zeros(realizations, np.int64)
    gamma = np.zeros(realizations)
    pending = []
    tail = []
    for k in range(windows):
        # boundary of window k: the steps of window k - 2, then the rate
        old_int = freq >> 16
        if len(pending) == 2:
            dtheta, df, dnu, dgamma = pending.pop(0)
            nu = np.clip(nu + dnu, -2 ** 23, 2 ** 23 - 1)
            freq = (np.clip(old_int + df, -2 ** 31, 2 ** 31 - 1) << 16) + (freq & 0xFFFF)
            theta = theta + dtheta
            gamma = gamma + dgamma
        freq = freq + rnd_array(nu, 8)
        theta = (theta + (SYMBOL - centre) * old_int + centre * (freq >> 16)) & 0xFFFFFFFF

        # window k
        phase = theta.astype(np.float64) / 2.0 ** 32 + gamma
        error = -phase + rng.normal(0.0, sigma_n, realizations)
        eps = np.rint(error * 2 ** 24).astype(np.int64)
        eps = ((eps + 2 ** 23) & 0xFFFFFF) - 2 ** 23
        product = eps * 14564
        pending.append((rnd_array(eps << 8, kp_phi), rnd_array(product, 16 + ki_phi),
                        np.clip(rnd_array(product, ki_phi + k_rate), -2 ** 23, 2 ** 23 - 1),
                        eps / 2.0 ** 24 * 2.0 ** -m_g))
        if k >= windows // 2 and k % 64 == 0:
            tail.append(nu.astype(np.float64))
    values = np.concatenate(tail) * SAMPLE_RATE / 2.0 ** 56 / PERIOD
    return float(np.sqrt(np.mean(values ** 2)))


def strip(table):
    return "\n".join(line.rstrip() for line in table.split("\n"))


def tables():
    _, _, rows = noise_table()
    smallest, _ = phase_region()
    other, _ = position_and_fll()
    return [strip(format_noise(rows)), strip(format_region(smallest)), strip(other)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", help="document that must hold every table verbatim")
    parser.add_argument("--simulate", type=int, metavar="K_RATE",
                        help="run the fixed-point loop at this k_rate for 16 time constants")
    args = parser.parse_args()

    if args.simulate is not None:
        k = args.simulate
        windows = 16 * 2 ** (k + 8)
        model = dict((row[0], row[3]) for row in noise_table()[2])
        print("k_rate {}: {} windows, nu {:.4f} Hz/s rms in the second half, model {:.4f} Hz/s".format(
            k, windows, simulate(k, windows), model.get(k, float("nan"))))
        return 0

    sigma_n, lines, rows = noise_table()
    tables = []
    print("\n".join(lines))
    print()
    print("Specification 18.3, rate estimate against k_rate, reset loop fields, cancel mode, w = 64")
    noise = strip(format_noise(rows))
    tables.append(noise)
    print(noise)
    print()

    print("position rate noise at the reset kp_tau, ki_tau: {:.1f} ns/s rms".format(rho_noise_ns_s()))
    print()
    print("Specification 18.4, smallest stable ki_phi per kp_phi (rows) and m_g (columns)")
    smallest, rate_need = phase_region()
    print("stable settings unstable at a w from 17 to 127: {}".format(interior_check(smallest)))
    region = strip(format_region(smallest))
    tables.append(region)
    print(region)
    print("smallest k_rate that keeps every stable setting stable: {}".format(max(rate_need.values())))
    print()

    print("Named points: largest pole radius over w = 16, 64, 128 without the rate term, and "
          "stability with k_rate {}".format(RESET["k_rate"]))
    for name, kp_phi, ki_phi, m_g, r2, stable in named_points():
        print("  {:<24} kp_phi {:>2} ki_phi {:>2} m_g {:>2}  radius {:.4f}  with rate {}".format(
            name, kp_phi, ki_phi, m_g, r2, "stable" if stable else "unstable"))
    print()

    print("Specification 18.4, position loop and frequency-locked part, every w from 16 to 128")
    other, fll = position_and_fll()
    other = strip(other)
    tables.append(other)
    print(other)
    for k_fll in range(16):
        r = max(radius(fll_poly(Fraction(1, 2 ** k_fll), centre_fraction(w))) for w in WINDOW_ENDS)
        print("  k_fll {:>2}: radius {:.4f}".format(k_fll, r))

    if args.check:
        return 1 if check_tables(args.check, tables) else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
