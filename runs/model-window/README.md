# Model run: long-window

## 1 Set-up

The run drives the bit-exact model from the channel generator with the case file `tests/cases/long-window.cfg` at commit `1c4054a`. Each carrier runs in its own thread in a canceller of its own, so the correlator is never contended. The parameters per carrier are listed below.

| Carrier | Round trip | Clock offset | Delay rate | Doppler | Far carrier | Noise | w |
|---|---|---|---|---|---|---|---|
| 0 | 250.300 ms | +20.0 ppm | +10.0 ns/s | +5000 Hz | -10 dB | -25 dB | 16 |
| 1 | 262.900 ms | -20.0 ppm | -10.0 ns/s | -5000 Hz | -10 dB | -25 dB | 16 |
| 2 | 271.400 ms | +20.0 ppm | -10.0 ns/s | -5000 Hz | -10 dB | -25 dB | 128 |
| 3 | 279.800 ms | -20.0 ppm | +10.0 ns/s | +5000 Hz | -10 dB | -25 dB | 128 |

The run takes 3.1 s of receive samples per carrier, and the registers keep their reset values except CAR_CONTROL and the delay registers. Suppression is the echo power divided by the power of the echo less the replica, over whole 50 ms blocks in cancel mode that start at least 0.25 s after cancel mode was entered.

## 2 Results

A carrier passes when it stays in cancel mode from its entry to the end of the run and holds at least 30.0 dB over at least 2.0 s of steady state. The figures per carrier are listed below. The position offset is the mean of P against the main path of the echo, which the gains take up, and the jitter is its standard deviation, both once per symbol over the steady state. The phase error is the RMS phase of the replica against the echo per symbol. The estimate is the echo-suppression estimate of the specification at the end of the run.

| Carrier | Suppression | Worst 50 ms block | Steady state | Cancel entered | Lag found | Position offset, jitter | Phase error | Estimate |
|---|---|---|---|---|---|---|---|---|
| 0 | 36.08 dB | 34.19 dB | 2.20 s | 0.645 s | 242 | -0.0535, 0.0036 samples | 0.0087 rad | 38.6 dB |
| 1 | 35.64 dB | 34.54 dB | 2.15 s | 0.681 s | -202 | -0.0203, 0.0034 samples | 0.0091 rad | 40.5 dB |
| 2 | 35.43 dB | 34.32 dB | 2.15 s | 0.689 s | 369 | +0.0249, 0.0035 samples | 0.0093 rad | 99.0 dB |
| 3 | 35.42 dB | 34.28 dB | 2.15 s | 0.678 s | -361 | +0.0277, 0.0039 samples | 0.0092 rad | 99.0 dB |

The output of the run is reproduced below.

```
carrier 0 sample 30000 pass -> acquire
carrier 0 sample 5027043 acquire -> converge
carrier 0 sample 12906323 converge -> cancel
carrier 0: suppression 36.08 dB over 2.20 s (worst 50 ms block 34.19 dB), cancel at 0.645 s, lag 242, position error -0.0535 +- 0.0036 samples, phase error 0.0087 rad rms, rho 21950411 (true 21979237), freq 1073976 (true 1073742), estimate 38.6 dB : pass
carrier 1 sample 30000 pass -> acquire
carrier 1 sample 5278599 acquire -> converge
carrier 1 sample 13615992 converge -> cancel
carrier 1: suppression 35.64 dB over 2.15 s (worst 50 ms block 34.54 dB), cancel at 0.681 s, lag -202, position error -0.0203 +- 0.0034 samples, phase error 0.0091 rad rms, rho -21988265 (true -21979238), freq -1073970 (true -1073742), estimate 40.5 dB : pass
carrier 2 sample 30000 pass -> acquire
carrier 2 sample 5449170 acquire -> converge
carrier 2 sample 13782201 converge -> cancel
carrier 2: suppression 35.43 dB over 2.15 s (worst 50 ms block 34.32 dB), cancel at 0.689 s, lag 369, position error 0.0249 +- 0.0035 samples, phase error 0.0093 rad rms, rho 22007058 (true 22001228), freq -1074009 (true -1073742), estimate 99.0 dB : pass
carrier 3 sample 30000 pass -> acquire
carrier 3 sample 5616439 acquire -> converge
carrier 3 sample 13556544 converge -> cancel
carrier 3: suppression 35.42 dB over 2.15 s (worst 50 ms block 34.28 dB), cancel at 0.678 s, lag -361, position error 0.0277 +- 0.0039 samples, phase error 0.0092 rad rms, rho -22006843 (true -22001227), freq 1073802 (true 1073742), estimate 99.0 dB : pass
run time 114 s with 3 threads
4 passed, 0 failed
```
