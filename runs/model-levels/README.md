# Model run: long-levels

## 1 Set-up

The run drives the bit-exact model from the channel generator with the case file `tests/cases/long-levels.cfg` at commit `1c4054a`. Each carrier runs in its own thread in a canceller of its own, so the correlator is never contended. The parameters per carrier are listed below.

The levels change during the run as listed below, each reached linearly in dB over its ramp.

| Sample | Time | Signal | Level | Ramp |
|---|---|---|---|---|
| 18000000 | 0.90 s | far carrier | +3.0 dB | 0.00 s |
| 26000000 | 1.30 s | far carrier | +0.0 dB | 0.00 s |
| 26000000 | 1.30 s | echo | -5.0 dB | 1.00 s |

| Carrier | Round trip | Clock offset | Delay rate | Doppler | Far carrier | Noise | w |
|---|---|---|---|---|---|---|---|
| 0 | 250.300 ms | +20.0 ppm | +10.0 ns/s | +5000 Hz | -10 dB | -25 dB | 64 |
| 1 | 271.400 ms | -20.0 ppm | -10.0 ns/s | -5000 Hz | -10 dB | -25 dB | 64 |

The run takes 2.6 s of receive samples per carrier, and the registers keep their reset values except CAR_CONTROL and the delay registers. Suppression is the echo power divided by the power of the echo less the replica, over whole 50 ms blocks in cancel mode that start at least 0.25 s after cancel mode was entered.

## 2 Results

A carrier passes when it stays in cancel mode from its entry to the end of the run and holds at least 0.0 dB over at least 1.5 s of steady state. The figures per carrier are listed below. The position offset is the mean of P against the main path of the echo, which the gains take up, and the jitter is its standard deviation, both once per symbol over the steady state. The phase error is the RMS phase of the replica against the echo per symbol. The estimate is the echo-suppression estimate of the specification at the end of the run.

| Carrier | Suppression | Worst 50 ms block | Steady state | Cancel entered | Lag found | Position offset, jitter | Phase error | Estimate |
|---|---|---|---|---|---|---|---|---|
| 0 | 32.35 dB | 29.71 dB | 1.70 s | 0.648 s | 220 | -0.0542, 0.0058 samples | 0.0129 rad | 34.5 dB |
| 1 | 32.13 dB | 29.23 dB | 1.65 s | 0.684 s | -185 | -0.0200, 0.0059 samples | 0.0128 rad | 31.6 dB |

The output of the run is reproduced below.

```
carrier 0 sample 30000 pass -> acquire
carrier 0 sample 5027021 acquire -> converge
carrier 0 sample 12962769 converge -> cancel
carrier 0: suppression 32.35 dB over 1.70 s (worst 50 ms block 29.71 dB), cancel at 0.648 s, lag 220, position error -0.0542 +- 0.0058 samples, phase error 0.0129 rad rms, rho 21985825 (true 21979237), freq 1072836 (true 1073742), estimate 34.5 dB : pass
carrier 1 sample 30000 pass -> acquire
carrier 1 sample 5448616 acquire -> converge
carrier 1 sample 13682310 converge -> cancel
carrier 1: suppression 32.13 dB over 1.65 s (worst 50 ms block 29.23 dB), cancel at 0.684 s, lag -185, position error -0.0200 +- 0.0059 samples, phase error 0.0128 rad rms, rho -22002225 (true -21979238), freq -1073066 (true -1073742), estimate 31.6 dB : pass
run time 48 s with 2 threads
2 passed, 0 failed
```

## 3 Runs that decided the case

The first two versions of this case failed, and both failures are the intended
behaviour of the mode machine rather than faults.

| Run | Echo change | Carrier 0 | Carrier 1 |
|---|---|---|---|
| A | 5 dB step down, then back up | left cancel 31 symbols after each step | same |
| B | 5 dB in 0.25 s (20 dB/s), then back | left cancel 0.19 s into each fade, worst block 21.8 dB | same, worst block 21.5 dB |
| C | 5 dB in 1 s (5 dB/s) | stayed in cancel, 32.34 dB | stayed in cancel, 32.13 dB |

The gain LMS at m_track = 9 follows a level change with a time constant of 512
symbols (29.5 ms). After a 5 dB step the replica is 5 dB too strong until the
gains catch up, and at 20 dB/s the gains lag by about 0.6 dB, which leaves about
-23 dB of echo. In both cases the estimate correctly fails the exit threshold and
the output returns to pass-through until the gains have caught up. At 5 dB/s the
lag costs about -35 dB, and the carrier stays in cancel mode. The far carrier
step of +3 dB never disturbed cancel mode.

## 4 Not covered

The case does not run the far carrier up and the echo down at the same time,
and it does not try fades faster than 5 dB/s against the exit threshold, other
than the two failing versions above.
