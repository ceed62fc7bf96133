# Model run: long-rate-edges

## 1 Set-up

The run drives the bit-exact model from the channel generator with the case file `tests/cases/long-rate-edges.cfg` at commit `10eb90c`. Each carrier runs in its own thread in a canceller of its own, so the correlator is never contended. The parameters per carrier are listed below.

| Carrier | Round trip | Clock offset | Delay rate | Doppler | Far carrier | Noise | w |
|---|---|---|---|---|---|---|---|
| 0 | 250.300 ms | +20.0 ppm | +1.9 ns/s | +1500 Hz | -10 dB | -25 dB | 64 |
| 1 | 262.900 ms | -20.0 ppm | +1.9 ns/s | -1500 Hz | -10 dB | -25 dB | 64 |
| 2 | 271.400 ms | +20.0 ppm | +1.9 ns/s | +1500 Hz | -10 dB | -25 dB | 64 |
| 3 | 279.800 ms | -20.0 ppm | +1.9 ns/s | -1500 Hz | -10 dB | -25 dB | 64 |

The orbit's motion is added to the delay and the Doppler above. Its figures at the start of the run are listed below, with CAR_RATE and REACQ_RATE.

| Carrier | Range amplitude | Up plus down | Orbit phase | Orbit Doppler | Doppler rate | Orbit delay rate | CAR_RATE |
|---|---|---|---|---|---|---|---|
| 0 | 551.2 km | 26 GHz | 90 deg | -0 Hz | +0.2542 Hz/s | +0.0 ns/s | 0x00000091 |
| 1 | 551.2 km | 26 GHz | 270 deg | +0 Hz | -0.2542 Hz/s | -0.0 ns/s | 0x00000091 |
| 2 | 551.2 km | 26 GHz | 90 deg | -0 Hz | +0.2542 Hz/s | +0.0 ns/s | 0x00000091 |
| 3 | 551.2 km | 26 GHz | 270 deg | +0 Hz | -0.2542 Hz/s | -0.0 ns/s | 0x00000091 |

REACQ_RATE is 0x000487A4.

The run takes 10 s of receive samples per carrier, and the registers keep their reset values except CAR_CONTROL, the delay registers and those listed. Suppression is the echo power divided by the power of the echo less the replica, over whole 50 ms blocks in cancel mode that start at least 0.25 s after cancel mode was first entered. The Doppler rate and frequency errors are taken once per symbol from 0.25 s after that entry, against the channel's true values.

## 2 Results

A carrier passes when it stays in cancel mode from its entry to the end of the run and holds at least 0.0 dB over at least 5.0 s of steady state. The figures per carrier are listed below. The position offset is the mean of P against the main path of the echo, which the gains take up, and the jitter is its standard deviation, both once per symbol over the steady state. The phase error is the RMS phase of the replica against the echo per symbol. The estimate is the echo-suppression estimate of the specification at the end of the run.

| Carrier | Suppression | Worst 50 ms block | Steady state | Cancel entered | Lag found | Position offset, jitter | Phase error | Estimate |
|---|---|---|---|---|---|---|---|---|
| 0 | 0.00 dB | 0.00 dB | 0.00 s | -0.000 s | 143 | +0.0000, 0.0000 samples | 0.0000 rad | 19.9 dB |
| 1 | 29.51 dB | 27.40 dB | 9.20 s | 0.527 s | -97 | -0.0202, 0.0033 samples | 0.0306 rad | 29.7 dB |
| 2 | 0.00 dB | 0.00 dB | 0.00 s | -0.000 s | 261 | +0.0000, 0.0000 samples | 0.0000 rad | 13.8 dB |
| 3 | 0.00 dB | 0.00 dB | 0.00 s | -0.000 s | -250 | +0.0000, 0.0000 samples | 0.0000 rad | 23.2 dB |

The Doppler rate and the frequency of each carrier against the channel are listed below, as the error's mean and standard deviation once per symbol.

| Carrier | Rate at the end | True rate | Rate error | Frequency error | Exits from cancel |
|---|---|---|---|---|---|
| 0 | +1.8400 Hz/s | +0.2542 Hz/s | +0.0000, 0.0000 Hz/s | +0.00, 0.00 Hz | 0 |
| 1 | +0.9361 Hz/s | -0.2542 Hz/s | -2.0394, 2.7187 Hz/s | +0.00, 19.79 Hz | 0 |
| 2 | +0.7500 Hz/s | +0.2542 Hz/s | +0.0000, 0.0000 Hz/s | +0.00, 0.00 Hz | 0 |
| 3 | -5.2127 Hz/s | -0.2542 Hz/s | +0.0000, 0.0000 Hz/s | +0.00, 0.00 Hz | 0 |

The output of the run is reproduced below.

```
carrier 0 sample 30000 pass -> acquire
carrier 0 sample 5026943 acquire -> converge
carrier 0: Doppler rate +1.8400 Hz/s at the end (true +0.2542), error +0.0000 +- 0.0000 Hz/s, frequency error +0.00 +- 0.00 Hz, 0 exits from cancel (0 expected), final mode converge
carrier 0: suppression 0.00 dB over 0.00 s (worst 50 ms block 0.00 dB), cancel at -0.000 s, lag 143, position error 0.0000 +- 0.0000 samples, phase error 0.0000 rad rms, rho 21761363 (true 21988143), freq 331167 (true 322123), estimate 19.9 dB : FAIL
carrier 1 sample 30000 pass -> acquire
carrier 1 sample 5278704 acquire -> converge
carrier 1 sample 10548154 converge -> cancel
carrier 1: Doppler rate +0.9361 Hz/s at the end (true -0.2542), error -2.0394 +- 2.7187 Hz/s, frequency error +0.00 +- 19.79 Hz, 0 exits from cancel (0 expected), final mode cancel
carrier 1: suppression 29.51 dB over 9.20 s (worst 50 ms block 27.40 dB), cancel at 0.527 s, lag -97, position error -0.0202 +- 0.0033 samples, phase error 0.0306 rad rms, rho -22006161 (true -21992322), freq -319044 (true -322123), estimate 29.7 dB : pass
carrier 2 sample 30000 pass -> acquire
carrier 2 sample 5449061 acquire -> converge
carrier 2: Doppler rate +0.7500 Hz/s at the end (true +0.2542), error +0.0000 +- 0.0000 Hz/s, frequency error +0.00 +- 0.00 Hz, 0 exits from cancel (0 expected), final mode converge
carrier 2: suppression 0.00 dB over 0.00 s (worst 50 ms block 0.00 dB), cancel at -0.000 s, lag 261, position error 0.0000 +- 0.0000 samples, phase error 0.0000 rad rms, rho 21984339 (true 21988143), freq 323543 (true 322123), estimate 13.8 dB : FAIL
carrier 3 sample 30000 pass -> acquire
carrier 3 sample 5616551 acquire -> converge
carrier 3: Doppler rate -5.2127 Hz/s at the end (true -0.2542), error +0.0000 +- 0.0000 Hz/s, frequency error +0.00 +- 0.00 Hz, 0 exits from cancel (0 expected), final mode converge
carrier 3: suppression 0.00 dB over 0.00 s (worst 50 ms block 0.00 dB), cancel at -0.000 s, lag -250, position error 0.0000 +- 0.0000 samples, phase error 0.0000 rad rms, rho -11755360 (true -21992322), freq -326323 (true -322123), estimate 23.2 dB : FAIL
run time 444 s with 3 threads
1 passed, 3 failed
```

## 3 Notes

Only carrier 1, the reset gains with the least ki_phi of 4 and k_rate 9, reached cancel mode, and it held 29.51 dB with a phase error of 0.0306 rad against 0.009 at the reset values. The fast corner (carrier 0) and the fast gain LMS (carrier 3) stayed in converge mode with the estimate at 19.9 and 23.2 dB, below the entry threshold of 30.1 dB, and carrier 3's rho ended 9.3 ppm from the channel's, so its position loop, at the least ki_tau of 4 for kp_tau 3, did not settle. The slow corner (carrier 2) reached an estimate of 13.8 dB in 10 s, and 10 s is too short to show whether it converges. None diverged in the 10 s, but the supported region of specification 18.4 comes from a linear model without noise, and these figures show that a setting inside it need not reach cancel mode. Whether these settings are stable is not decided by this run.

An earlier run of this case with the converge timeout at its reset value (CAR_THRESH 0x2000080A) gave the same verdicts, with carriers 0, 2 and 3 restarted from acquire mode every 1.89 s by the timeout. The timeout is off in this case, so that the slow loops are not restarted. The edges of converge mode alone (m_conv after the gear shift with cancel mode never entered) and longer runs of the slow corner are not run.
