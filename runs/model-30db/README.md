# Model run: long-30db

## 1 Set-up

The run drives the bit-exact model from the channel generator with the case file `tests/cases/long-30db.cfg` at commit `76e9b90`. Each carrier runs in its own thread in a canceller of its own, so the correlator is never contended. The parameters per carrier are listed below.

| Carrier | Round trip | Clock offset | Delay rate | Doppler | Far carrier | Noise | w |
|---|---|---|---|---|---|---|---|
| 0 | 250.300 ms | +20.0 ppm | +10.0 ns/s | +5000 Hz | -10 dB | -25 dB | 64 |
| 1 | 262.900 ms | -20.0 ppm | -10.0 ns/s | -5000 Hz | -10 dB | -25 dB | 64 |
| 2 | 271.400 ms | +20.0 ppm | -10.0 ns/s | -5000 Hz | -10 dB | -25 dB | 64 |
| 3 | 279.800 ms | -20.0 ppm | +10.0 ns/s | +5000 Hz | -10 dB | -25 dB | 64 |

The run takes 3.1 s of receive samples per carrier, and the registers keep their reset values except CAR_CONTROL and the delay registers. Suppression is the echo power divided by the power of the echo less the replica, over whole 50 ms blocks in cancel mode that start at least 0.25 s after cancel mode was entered.

## 2 Results

A carrier passes when it stays in cancel mode from its entry to the end of the run and holds at least 30.0 dB over at least 2.0 s of steady state. The figures per carrier are listed below. The position offset is the mean of P against the main path of the echo, which the gains take up, and the jitter is its standard deviation, both once per symbol over the steady state. The phase error is the RMS phase of the replica against the echo per symbol. The estimate is the echo-suppression estimate of the specification at the end of the run.

| Carrier | Suppression | Worst 50 ms block | Steady state | Cancel entered | Lag found | Position offset, jitter | Phase error | Estimate |
|---|---|---|---|---|---|---|---|---|
| 0 | 36.25 dB | 35.17 dB | 2.15 s | 0.666 s | 243 | -0.0535, 0.0031 samples | 0.0086 rad | 54.2 dB |
| 1 | 35.52 dB | 34.33 dB | 2.15 s | 0.674 s | -202 | -0.0206, 0.0041 samples | 0.0091 rad | 43.4 dB |
| 2 | 35.41 dB | 34.22 dB | 2.15 s | 0.681 s | 369 | +0.0253, 0.0039 samples | 0.0092 rad | 43.1 dB |
| 3 | 35.54 dB | 34.60 dB | 2.15 s | 0.692 s | -361 | +0.0271, 0.0035 samples | 0.0090 rad | 50.7 dB |

The output of the run is reproduced below.

```
carrier 0 sample 30000 pass -> acquire
carrier 0 sample 5027043 acquire -> converge
carrier 0 sample 13312970 converge -> cancel
carrier 0: suppression 36.25 dB over 2.15 s (worst 50 ms block 35.17 dB), cancel at 0.666 s, lag 243, position error -0.0535 +- 0.0031 samples, phase error 0.0086 rad rms, rho 21982907 (true 21979237), freq 1073473 (true 1073742), estimate 54.2 dB : pass
carrier 1 sample 30000 pass -> acquire
carrier 1 sample 5278599 acquire -> converge
carrier 1 sample 13474293 converge -> cancel
carrier 1: suppression 35.52 dB over 2.15 s (worst 50 ms block 34.33 dB), cancel at 0.674 s, lag -202, position error -0.0206 +- 0.0041 samples, phase error 0.0091 rad rms, rho -21986798 (true -21979238), freq -1073649 (true -1073742), estimate 43.4 dB : pass
carrier 2 sample 30000 pass -> acquire
carrier 2 sample 5449170 acquire -> converge
carrier 2 sample 13622077 converge -> cancel
carrier 2: suppression 35.41 dB over 2.15 s (worst 50 ms block 34.22 dB), cancel at 0.681 s, lag 369, position error 0.0253 +- 0.0039 samples, phase error 0.0092 rad rms, rho 22010248 (true 22001228), freq -1073465 (true -1073742), estimate 43.1 dB : pass
carrier 3 sample 30000 pass -> acquire
carrier 3 sample 5616439 acquire -> converge
carrier 3 sample 13849158 converge -> cancel
carrier 3: suppression 35.54 dB over 2.15 s (worst 50 ms block 34.60 dB), cancel at 0.692 s, lag -361, position error 0.0271 +- 0.0035 samples, phase error 0.0090 rad rms, rho -22019696 (true -22001227), freq 1073666 (true 1073742), estimate 50.7 dB : pass
run time 122 s with 3 threads
4 passed, 0 failed
```

## 3 Runs that decided the loop

Six runs of this case led to the figures above. The first two were stopped as
soon as the cause was clear. The suppression of each carrier over its steady
state is listed below, with the worst 50 ms block in parentheses.

| Run | Change against the previous run | Carrier 0 | Carrier 1 | Carrier 2 | Carrier 3 |
|---|---|---|---|---|---|
| A | CAR_LOOP 0xA842F762, Q_tau from U | no detection | no detection | no detection | no detection |
| B | Delay buffer of 8,192 symbols in the model | 15.8 dB at 2.5 s, stopped | not reached | not reached | not reached |
| C | Q_tau from the observed gains V | 33.22 (31.05) | 32.29 (29.90) | 32.13 (29.03) | 32.10 (29.02) |
| D | CAR_LOOP 0xA942F873 | 34.61 (31.69) | 33.66 (30.53) | 33.34 (30.81) | 32.62 (28.17) |
| E | Q_tau over four pilot spacings | 36.25 (35.16) | 35.52 (34.33) | 35.41 (34.22) | 35.54 (34.59) |
| F | As E at the old CAR_LOOP reset value 0xA8426262 | 29.26 (27.97) | 28.00 (26.34) | 27.73 (26.40) | 28.04 (26.39) |

Before run A, short runs at the interface reset value of CAR_LOOP (0xA8426262,
kp_tau 2, ki_tau 6) gave 22 to 23 dB. The position error swung by 0.05 to 0.1
samples, which alone costs about 22.6 dB, so the position loop was slowed to
kp_tau 7, ki_tau 15.

Run A found no correlator peak on any carrier. The model kept only 64 records,
while a 250 ms round trip needs about 4,340, so no replica was ever built. This
was a model fault, not a loop setting.

In run B the carriers entered cancel mode but settled near 16 dB, with the
position 12.2 samples off the echo (`pos_err -12.2336`). The slope discriminator
took U, the error against the gains, so the gain LMS absorbed the drift of 20 ppm
as a phase slope between pilots, and the position loop saw no error. Forming
Q_tau from V (spec 7.3) fixed it.

Run C passed on every carrier, but the worst blocks fell just below 30 dB. The
per-symbol numbers showed position jitter of 0.009 to 0.011 samples (about -35.7
dB) and phase jitter of 0.0127 rad (-38 dB) as the largest terms. Run D slowed
the phase loop and the gain LMS (kp_phi 3, ki_phi 7, kp_tau 8, m_track 9). The
phase error fell to 0.009 rad, but the position jitter did not move, which
pointed at the discriminator rather than the loop. The noise of adjacent-pilot
products dominates it, and run E pairs pilots four spacings apart (spec 7.3).
Position jitter fell to 0.0035 samples.

The final run above adds the power-meter guard of spec 7.6 to run E and gives
the same figures to the last digit, because the meters settle long before the
estimate passes.

The run was repeated at 76e9b90, whose model adds the anchor after a front-end
outage and the new search bound of spec 9.3 and 10.3 to 10.6. Every figure and
mode change above is the same as at 9645a8d, because a start at sample 30,000
searches O = 0 alone under both rules and no fault occurs.

Run F repeats run E with the loop registers at the interface's old reset value.
Every carrier fails (position jitter 0.020 to 0.023 samples), so the check of
this run fails on a bad setting, and the new reset value 0xA942F873 is needed.

## 4 Not covered

The run gives each carrier its own canceller, so the correlator is never
contended here. The short cases cover the shared correlator. The run uses w = 64
only. The same channel at w = 16 and w = 128 is the subject of the run record
"Model run: long-window" (35.4 to 36.1 dB), and the far carrier 3 dB up and the
echo fading by 5 dB are the subject of "Model run: long-levels". The
interpolator phase is not swept on purpose, because the 20 ppm drift moves it
through all 128 phases every 2.5 ms.
