# Model run: long-rate-delay

## 1 Set-up

The run drives the bit-exact model from the channel generator with the case file `tests/cases/long-rate-delay.cfg` at commit `7dfbe75`. Each carrier runs in its own thread in a canceller of its own, so the correlator is never contended. The parameters per carrier are listed below.

| Carrier | Round trip | Clock offset | Delay rate | Doppler | Far carrier | Noise | w |
|---|---|---|---|---|---|---|---|
| 0 | 250.300 ms | +20.0 ppm | +1.9 ns/s | -1500 Hz | -10 dB | -25 dB | 64 |
| 1 | 262.900 ms | -20.0 ppm | -1.9 ns/s | +1500 Hz | -10 dB | -25 dB | 64 |
| 2 | 271.400 ms | +20.0 ppm | +1.9 ns/s | +0 Hz | -10 dB | -25 dB | 64 |
| 3 | 279.800 ms | -20.0 ppm | -1.9 ns/s | +0 Hz | -10 dB | -25 dB | 64 |

The orbit's motion is added to the delay and the Doppler above. Its figures at the start of the run are listed below, with CAR_RATE and REACQ_RATE.

| Carrier | Range amplitude | Up plus down | Orbit phase | Orbit Doppler | Doppler rate | Orbit delay rate | CAR_RATE |
|---|---|---|---|---|---|---|---|
| 0 | 551.2 km | 26 GHz | 0 deg | -3486 Hz | +0.0000 Hz/s | +268.2 ns/s | 0x000000B1 |
| 1 | 551.2 km | 26 GHz | 180 deg | +3486 Hz | +0.0000 Hz/s | -268.2 ns/s | 0x000000B1 |
| 2 | 410.3 km | 50 GHz | 0 deg | -4991 Hz | +0.0000 Hz/s | +199.6 ns/s | 0x000000B1 |
| 3 | 410.3 km | 50 GHz | 180 deg | +4991 Hz | +0.0000 Hz/s | -199.6 ns/s | 0x000000B1 |

REACQ_RATE is 0x000487A4.

The run takes 100 s of receive samples per carrier, and the registers keep their reset values except CAR_CONTROL, the delay registers and those listed. Suppression is the echo power divided by the power of the echo less the replica, over whole 50 ms blocks in cancel mode that start at least 0.25 s after cancel mode was first entered. The Doppler rate and frequency errors are taken once per symbol from 70 s after that entry, against the channel's true values.

## 2 Results

A carrier passes when it stays in cancel mode from its entry to the end of the run and holds at least 30.0 dB over at least 90.0 s of steady state. The figures per carrier are listed below. The position offset is the mean of P against the main path of the echo, which the gains take up, and the jitter is its standard deviation, both once per symbol over the steady state. The phase error is the RMS phase of the replica against the echo per symbol. The estimate is the echo-suppression estimate of the specification at the end of the run.

| Carrier | Suppression | Worst 50 ms block | Steady state | Cancel entered | Lag found | Position offset, jitter | Phase error | Estimate |
|---|---|---|---|---|---|---|---|---|
| 0 | 36.21 dB | 34.18 dB | 99.10 s | 0.644 s | 241 | -0.0535, 0.0032 samples | 0.0087 rad | 99.0 dB |
| 1 | 35.71 dB | 33.30 dB | 99.05 s | 0.658 s | -200 | -0.0204, 0.0036 samples | 0.0089 rad | 34.5 dB |
| 2 | 35.50 dB | 32.44 dB | 99.05 s | 0.672 s | 368 | +0.0251, 0.0036 samples | 0.0091 rad | 36.1 dB |
| 3 | 35.54 dB | 33.08 dB | 97.15 s | 2.577 s | -360 | +0.0274, 0.0036 samples | 0.0091 rad | 32.9 dB |

The Doppler rate and the frequency of each carrier against the channel are listed below, as the error's mean and standard deviation once per symbol.

| Carrier | Rate at the end | True rate | Rate error | Frequency error | Exits from cancel |
|---|---|---|---|---|---|
| 0 | -0.2857 Hz/s | +0.0019 Hz/s | -0.4490, 0.1240 Hz/s | +0.00, 1.23 Hz | 0 |
| 1 | +0.2794 Hz/s | -0.0019 Hz/s | +0.3795, 0.1099 Hz/s | +0.00, 1.27 Hz | 0 |
| 2 | +0.0210 Hz/s | +0.0027 Hz/s | +0.0635, 0.0481 Hz/s | +0.00, 1.29 Hz | 0 |
| 3 | -1.5887 Hz/s | -0.0027 Hz/s | -2.5840, 0.6764 Hz/s | -0.00, 1.30 Hz | 0 |

The output of the run is reproduced below.

```
carrier 0 sample 30000 pass -> acquire
carrier 0 sample 5027043 acquire -> converge
carrier 0 sample 12872919 converge -> cancel
carrier 0: Doppler rate -0.2857 Hz/s at the end (true +0.0019), error -0.4490 +- 0.1240 Hz/s, frequency error +0.00 +- 1.23 Hz, 0 exits from cancel (0 expected), final mode cancel
carrier 0: suppression 36.21 dB over 99.10 s (worst 50 ms block 34.18 dB), cancel at 0.644 s, lag 241, position error -0.0535 +- 0.0032 samples, phase error 0.0087 rad rms, rho 21694346 (true 21693294), freq -1070759 (true -1070750), estimate 99.0 dB : pass
carrier 1 sample 30000 pass -> acquire
carrier 1 sample 5278599 acquire -> converge
carrier 1 sample 13156331 converge -> cancel
carrier 1: Doppler rate +0.2794 Hz/s at the end (true -0.0019), error +0.3795 +- 0.1099 Hz/s, frequency error +0.00 +- 1.27 Hz, 0 exits from cancel (0 expected), final mode cancel
carrier 1: suppression 35.71 dB over 99.05 s (worst 50 ms block 33.30 dB), cancel at 0.658 s, lag -200, position error -0.0204 +- 0.0036 samples, phase error 0.0089 rad rms, rho -21673602 (true -21693305), freq 1071011 (true 1070750), estimate 34.5 dB : pass
carrier 2 sample 30000 pass -> acquire
carrier 2 sample 5449169 acquire -> converge
carrier 2 sample 13437763 converge -> cancel
carrier 2: Doppler rate +0.0210 Hz/s at the end (true +0.0027), error +0.0635 +- 0.0481 Hz/s, frequency error +0.00 +- 1.29 Hz, 0 exits from cancel (0 expected), final mode cancel
carrier 2: suppression 35.50 dB over 99.05 s (worst 50 ms block 32.44 dB), cancel at 0.672 s, lag 368, position error 0.0251 +- 0.0036 samples, phase error 0.0091 rad rms, rho 21770528 (true 21768651), freq -1071660 (true -1071720), estimate 36.1 dB : pass
carrier 3 sample 30000 pass -> acquire
carrier 3 sample 5616439 acquire -> converge
carrier 3 sample 43365131 converge -> acquire
carrier 3 sample 43385867 acquire -> converge
carrier 3 sample 51539885 converge -> cancel
carrier 3: Doppler rate -1.5887 Hz/s at the end (true -0.0027), error -2.5840 +- 0.6764 Hz/s, frequency error -0.00 +- 1.30 Hz, 0 exits from cancel (0 expected), final mode cancel
carrier 3: suppression 35.54 dB over 97.15 s (worst 50 ms block 33.08 dB), cancel at 2.577 s, lag -360, position error 0.0274 +- 0.0036 samples, phase error 0.0091 rad rms, rho -21756376 (true -21768660), freq 1071597 (true 1071720), estimate 32.9 dB : pass
run time 6212 s with 3 threads
4 passed, 0 failed
```

## 3 Notes

Every carrier holds more than 30 dB for at least 97 s at the largest delay rate, with the echo within 15 Hz of the 5 kHz limit, and the worst 50 ms block at 32.44 dB.

Carrier 3 (Ka, +4,991 Hz) did not reach cancel mode from its first converge entry. Its frequency-locked part ran the frequency to the alias at half the symbol rate (about 8.69 kHz of residual), where the gains cannot converge, and the converge timeout returned it to acquire mode at 2.17 s. The second attempt entered cancel mode at 2.577 s. The same carrier with CAR_RATE bit 0 clear (rate off, release 1.0's arithmetic) ran the same way in a 1.5 s run, and the channel with the orbit replaced by a fixed 4,991 Hz and -200 ns/s did not, so this is a weakness of release 1.0's frequency-locked part near the 5 kHz limit and not of the rate term. It is listed as a known issue.

The Doppler-rate estimate had not settled at the end of the run. Its mean error over the last 30 s was -0.449, +0.380, +0.064 and -2.584 Hz/s on carriers 0 to 3, against true rates within 0.003 Hz/s of zero, because of the kick that every converge entry gives nu (run record model-rate-doppler, section 3). Carrier 3 had its kick latest.

This run used the case at 100 s and CAR_RATE 0x000000B1 (k_rate 11), the reset value of the specification at commit 7dfbe75. The specification then moved the reset value to 0x000000C1 (k_rate 12, 60.4 s), and the case to 200 s, which has not been run.
