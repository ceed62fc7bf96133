<!-- ======================================================================
     README.md : run record of the recovery tests
     ====================================================================== -->

# Recovery after Front-End Outages and Late Starts: Run Record

## 1 Cause and tests

Release 1.0 advanced P by 1 + rho per slot through a front-end outage, while
the slots ran on the local oscillator, so P left the echo by the oscillator's
offset times the outage (design review DR-11). A start from the records
searched around CAR_DELAY alone, so a start long after ranging missed an echo
that had moved by more than the lag window (DR-13). The specification now
anchors P on the held delay after a front-end loss (section 10.3) and gives a
start the age of CAR_DELAY times REACQ_RATE as its span (sections 9.3 and
10.5).

The tests were written from those sections and the model's interface, before
the RTL followed them. The model tests are dr11_frontend_anchor and
dr13_stale_delay (model-tests). The top-level cases are frontend-anchor-s21
(top-tb-frontend, oscillator 200 ppm fast), frontend-anchor-low-s23
(top-tb-long, 300 ppm slow) and stale-delay-s22 (top-tb). The anchor cases
probe P at every entry and compare it with the channel's position at the same
sample, with the tolerance of 4 samples derived in specification 17.2.2. The
testbench sets the oscillator and the index bus against the front end with
+lo_ppm and +asic_ppm, and +keep_delay leaves CAR_DELAY at its set-up value.

## 2 Runs

The runs used Verilator 5.046 and g++ beside other work on the machine. The
release 1.0 RTL is that of main at 1c4054a, run with this testbench and the
model of main. The merged runs take recmodel at 83454c2 and recrtl at
1c37e79.

| Command | RTL | Result | Time |
|---|---|---|---|
| frontend-anchor-s21, +lo_ppm=200 +asic_ppm=20 +anchor=4 | release 1.0 | 45 passed, 1 failed: re-entries 38.45 to 39.04 samples from the channel | 208 s |
| stale-delay-s22, +keep_delay, 520,000 samples | release 1.0 | 38 passed, 2 failed: 8 steps at O = 0 without a peak, not in cancel mode | 219 s |
| frontend-anchor-s21 | merged | 46 passed, 0 failed: re-entries -0.72 to -1.06 samples | 225 s |
| frontend-anchor-low-s23, +lo_ppm=-300 | merged | 46 passed, 0 failed: re-entries -1.01 to -1.06 samples | 216 s |
| stale-delay-s22, 520,000 samples | merged | 40 passed, 0 failed: found at O = +2,048 on the fourth step | 236 s |
| `make top-tb TOP_JOBS=3`, 20 cases, stale-delay-s22 at 560,000 samples | merged | 808 passed, 0 failed, no known miss; stale-delay-s22 40 passed, 56,307 samples in cancel mode | 767 s |
| `make top-tb-frontend TOP_JOBS=3`, 4 cases | merged | 171 passed, 0 failed, no known miss; frontend-anchor-s21 largest difference 1.059 samples | 337 s |
| `make top-replay-log-test` | merged | 5 passed, 0 failed | 18 s |
| `make model-tests` | merged model | 114 passed, 0 failed in 13 programs | 153 s |
| `make -j2 model-vectors` | merged model | 204 passed, 0 failed | 35 s |
| dr11_frontend_anchor | merged model | 15 passed, 0 failed | 37 s |
| dr11_frontend_anchor --long | merged model | 33 passed, 0 failed | 79 s |
| dr13_stale_delay | merged model | 5 passed, 0 failed | 7 s |
| model-tests-break, the two tests | merged model | 15 of 15 and 5 of 5 checks fail | 56 s |

The positions of carrier 0 in frontend-anchor-s21 are listed below, from the
testbench's lines.

```
release 1.0:
carrier 0 re-entry into acquire after a front-end relock at sample 283876 (line 276740):
  P 564480.322, channel 564441.412, difference 38.910 samples; delay 7102.678, channel 7141.588
merged:
carrier 0 re-entry into acquire after a front-end relock at sample 283916 (line 276780):
  P 564480.354, channel 564481.413, difference -1.059 samples; delay 7142.646, channel 7141.587
```

The model tests give the figures below at the corners of specification
section 16. The error is the echo's position less P at the re-entry.

| Outage | ASIC, oscillator | B | Error | Release 1.0's error |
|---|---|---|---|---|
| 1 s | +20, +50 ppm | 511 | -0.18 | -1,000 |
| 1 s | -20, -50 ppm | 511 | +0.20 | +1,001 |
| 60 s | +20, +50 ppm | 523 | +12.01 | -60,009 |
| 45 min | -20, -50 ppm | 1,050 | -540.01 | +2,701,362 |
| 45 min | +20, +50 ppm | 1,051 | +540.03 | -2,700,422 |

## 3 Notes

The start check of the probe failed 0 of 4 in the first run, because its
reference added CAR_DELAY_FRAC instead of subtracting it. A copy of
stale-delay-s22 with a CAR_DELAY write planted at line 100,000 and stopped at
line 120,000 failed the check that CAR_DELAY is not written after the set-up
(1 written), as it must, beside three checks that a run stopped before its
carrier starts cannot pass. The copy was not committed. The re-entries of
the merged RTL leave P about one sample behind the channel in every
carrier and at both offsets, inside the tolerance, and the cause was not
analysed. stale-delay-s22 was lengthened to 560,000 samples after its single
runs, because its carrier reached cancel mode only about 16,000 samples before
the end. frontend-anchor-low-s23 was not run against the release 1.0 RTL.
