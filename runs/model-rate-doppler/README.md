# Model run: long-rate-doppler

## 1 Set-up

The run drives the bit-exact model from the channel generator with the case file `tests/cases/long-rate-doppler.cfg` at commit `7dfbe75`. Each carrier runs in its own thread in a canceller of its own, so the correlator is never contended. The parameters per carrier are listed below.

| Carrier | Round trip | Clock offset | Delay rate | Doppler | Far carrier | Noise | w |
|---|---|---|---|---|---|---|---|
| 0 | 250.300 ms | +20.0 ppm | +1.9 ns/s | +1500 Hz | -10 dB | -25 dB | 64 |
| 1 | 262.900 ms | -20.0 ppm | -1.9 ns/s | -1500 Hz | -10 dB | -25 dB | 64 |
| 2 | 271.400 ms | +20.0 ppm | +1.9 ns/s | +0 Hz | -10 dB | -25 dB | 64 |
| 3 | 279.800 ms | -20.0 ppm | -1.9 ns/s | +0 Hz | -10 dB | -25 dB | 64 |

The orbit's motion is added to the delay and the Doppler above. Its figures at the start of the run are listed below, with CAR_RATE and REACQ_RATE.

| Carrier | Range amplitude | Up plus down | Orbit phase | Orbit Doppler | Doppler rate | Orbit delay rate | CAR_RATE |
|---|---|---|---|---|---|---|---|
| 0 | 551.2 km | 26 GHz | 90 deg | -0 Hz | +0.2542 Hz/s | +0.0 ns/s | 0x000000B1 |
| 1 | 551.2 km | 26 GHz | 270 deg | +0 Hz | -0.2542 Hz/s | -0.0 ns/s | 0x000000B1 |
| 2 | 410.3 km | 50 GHz | 90 deg | -0 Hz | +0.3639 Hz/s | +0.0 ns/s | 0x000000B1 |
| 3 | 410.3 km | 50 GHz | 270 deg | +0 Hz | -0.3639 Hz/s | -0.0 ns/s | 0x000000B1 |

REACQ_RATE is 0x000487A4.

The run takes 100 s of receive samples per carrier, and the registers keep their reset values except CAR_CONTROL, the delay registers and those listed. Suppression is the echo power divided by the power of the echo less the replica, over whole 50 ms blocks in cancel mode that start at least 0.25 s after cancel mode was first entered. The Doppler rate and frequency errors are taken once per symbol from 70 s after that entry, against the channel's true values.

## 2 Results

A carrier passes when it stays in cancel mode from its entry to the end of the run and holds at least 30.0 dB over at least 90.0 s of steady state. The figures per carrier are listed below. The position offset is the mean of P against the main path of the echo, which the gains take up, and the jitter is its standard deviation, both once per symbol over the steady state. The phase error is the RMS phase of the replica against the echo per symbol. The estimate is the echo-suppression estimate of the specification at the end of the run.

| Carrier | Suppression | Worst 50 ms block | Steady state | Cancel entered | Lag found | Position offset, jitter | Phase error | Estimate |
|---|---|---|---|---|---|---|---|---|
| 0 | 36.54 dB | 34.72 dB | 99.05 s | 0.669 s | 243 | -0.0535, 0.0030 samples | 0.0082 rad | 35.6 dB |
| 1 | 36.03 dB | 33.46 dB | 99.05 s | 0.683 s | -202 | -0.0204, 0.0033 samples | 0.0084 rad | 50.3 dB |
| 2 | 35.86 dB | 33.85 dB | 99.05 s | 0.693 s | 369 | +0.0251, 0.0033 samples | 0.0085 rad | 41.4 dB |
| 3 | 35.91 dB | 33.71 dB | 99.05 s | 0.679 s | -361 | +0.0274, 0.0032 samples | 0.0085 rad | 99.0 dB |

The Doppler rate and the frequency of each carrier against the channel are listed below, as the error's mean and standard deviation once per symbol.

| Carrier | Rate at the end | True rate | Rate error | Frequency error | Exits from cancel |
|---|---|---|---|---|---|
| 0 | -0.0455 Hz/s | +0.2542 Hz/s | -0.5565, 0.1533 Hz/s | +0.00, 1.19 Hz | 0 |
| 1 | +1.0749 Hz/s | -0.2542 Hz/s | +2.3726, 0.6855 Hz/s | +0.00, 1.21 Hz | 0 |
| 2 | +0.2225 Hz/s | +0.3639 Hz/s | -0.1347, 0.0583 Hz/s | +0.00, 1.24 Hz | 0 |
| 3 | -0.3218 Hz/s | -0.3639 Hz/s | +0.0997, 0.0530 Hz/s | +0.00, 1.24 Hz | 0 |

The output of the run is reproduced below.

```
carrier 0 sample 30000 pass -> acquire
carrier 0 sample 5027043 acquire -> converge
carrier 0 sample 13372873 converge -> cancel
carrier 0: Doppler rate -0.0455 Hz/s at the end (true +0.2542), error -0.5565 +- 0.1533 Hz/s, frequency error +0.00 +- 1.19 Hz, 0 exits from cancel (0 expected), final mode cancel
carrier 0: suppression 36.54 dB over 99.05 s (worst 50 ms block 34.72 dB), cancel at 0.669 s, lag 243, position error -0.0535 +- 0.0030 samples, phase error 0.0082 rad rms, rho 22004183 (true 21988143), freq 327803 (true 322123), estimate 35.6 dB : pass
carrier 1 sample 30000 pass -> acquire
carrier 1 sample 5278599 acquire -> converge
carrier 1 sample 13651704 converge -> cancel
carrier 1: Doppler rate +1.0749 Hz/s at the end (true -0.2542), error +2.3726 +- 0.6855 Hz/s, frequency error +0.00 +- 1.21 Hz, 0 exits from cancel (0 expected), final mode cancel
carrier 1: suppression 36.03 dB over 99.05 s (worst 50 ms block 33.46 dB), cancel at 0.683 s, lag -202, position error -0.0204 +- 0.0033 samples, phase error 0.0084 rad rms, rho -21993836 (true -21988144), freq -327971 (true -322123), estimate 50.3 dB : pass
carrier 2 sample 30000 pass -> acquire
carrier 2 sample 5449169 acquire -> converge
carrier 2 sample 13866296 converge -> cancel
carrier 2: Doppler rate +0.2225 Hz/s at the end (true +0.3639), error -0.1347 +- 0.0583 Hz/s, frequency error +0.00 +- 1.24 Hz, 0 exits from cancel (0 expected), final mode cancel
carrier 2: suppression 35.86 dB over 99.05 s (worst 50 ms block 33.85 dB), cancel at 0.693 s, lag 369, position error 0.0251 +- 0.0033 samples, phase error 0.0085 rad rms, rho 21979829 (true 21988143), freq 7375 (true 0), estimate 41.4 dB : pass
carrier 3 sample 30000 pass -> acquire
carrier 3 sample 5616439 acquire -> converge
carrier 3 sample 13571520 converge -> cancel
carrier 3: Doppler rate -0.3218 Hz/s at the end (true -0.3639), error +0.0997 +- 0.0530 Hz/s, frequency error +0.00 +- 1.24 Hz, 0 exits from cancel (0 expected), final mode cancel
carrier 3: suppression 35.91 dB over 99.05 s (worst 50 ms block 33.71 dB), cancel at 0.679 s, lag -361, position error 0.0274 +- 0.0032 samples, phase error 0.0085 rad rms, rho -21997658 (true -21988144), freq -7776 (true 0), estimate 99.0 dB : pass
run time 6212 s with 3 threads
4 passed, 0 failed
```

## 3 Notes

Every carrier holds more than 30 dB for 99 s at the largest Doppler rate of both bands, with the worst 50 ms block at 33.46 dB. The phase error of 0.0082 to 0.0085 rad matches the 0.009 rad of the long run of release 1.0, so the rate term adds no visible phase noise.

The Doppler-rate estimate had not settled at the end of the run, against the 70 s in which the specification (section 18.3) has it come within a tenth of a steady rate. Its error over the last 30 s is listed below.

| Carrier | Band | True rate | Rate error, mean | Rate error, standard deviation |
|---|---|---|---|---|
| 0 | Ku | +0.254 Hz/s | -0.557 Hz/s | 0.153 Hz/s |
| 1 | Ku | -0.254 Hz/s | +2.373 Hz/s | 0.686 Hz/s |
| 2 | Ka | +0.364 Hz/s | -0.135 Hz/s | 0.058 Hz/s |
| 3 | Ka | -0.364 Hz/s | +0.100 Hz/s | 0.053 Hz/s |

The cause is the phase pull-in at the start of converge mode. nu is updated from the first window after the frequency-locked part, while the phase and the gains are still being pulled in, and the integral of that phase error gives nu a kick of several to tens of Hz/s, which then decays with about the time constant of nu. A trace of the same channel as carrier 1 (gy_model run with --trace, not kept) read nu at +40.3 Hz/s at symbol 4,999, just after converge entry, and +36.6 Hz/s 45,000 symbols later, a decay time of about 27 s. The standard deviations above are mostly that decay, not the steady noise of 0.043 Hz/s of the specification, which this run does not reach. The kick follows every entry into converge mode, so it also follows each re-entry after a fault.

This run used the case at 100 s and CAR_RATE 0x000000B1 (k_rate 11), the reset value of the specification at commit 7dfbe75. The specification then moved the reset value to 0x000000C1 (k_rate 12, 60.4 s), and the case to 200 s, which has not been run.
