<!-- ======================================================================
     README.md : run record of the release 1.0 full-size run
     ====================================================================== -->

# Release 1.0: Run Record

`make release` ran every full-size target on commit 9d8132e from a clean
clone with an empty build folder, from 03:21 to 05:51 UTC. Synthesis gave
68,356 logic cells (81.7%), 47,168 flip-flops, 149 EBR and 117 multipliers.
Every clock was met on all four seeds, signoff-checks passed on all four, the
bitstream of the committed seed 1 packs and its flash image passed its check.
The run ended with 34 targets passed, fft-ooc and track-ooc failing as their
listed misses, and one failure counted for signoff-checks, which passed where
the commit still listed it as a miss.

9d8132e is the second release run. The first, on 22cbafc, met every clock on
seeds 1, 2 and 4 and missed clk_proc on seed 3 (section 3). Its seeds then
failed the crossing check's new rule for logic ahead of a synchronizer, which
found the gray FIFOs' flush requests decoded from two state bits
(`runs/sync-logic`). 9d8132e sends each request from a register (708a6df) and
carries the log parser shared by the full-length check and the replay
(`tests/known_misses.txt` then listed signoff-checks, which is why the run
counts its pass as unexpected).

## 1 Results

The targets of the run are listed below with their tallies. fft-ooc and
track-ooc are listed misses of `tests/known_misses.txt`.

| Target | Result |
|---|---|
| synth | 1 passed |
| pnr-seeds | 1 passed: every clock met on the committed seed 1 and on seeds 2, 3 and 4 (section 2) |
| signoff-checks | clocks 36, hold 74 and crossings 296 passed, 0 failed, on the four seeds; reported as an unexpected pass, because the commit still listed the check as a miss of 22cbafc |
| bitstream, placement, flash | Built and checked in the chain: 1,727,782 bytes, the placement picture, flash 22 passed |
| top-full | 76 passed (16 in the testbench, 60 in the full-length check), 0 failed: 0.9 s of the whole RTL bit for bit with the model, 36.53, 35.61, 35.67 and 36.00 dB from the design's output, 20.000420 MS/s in and out (+21 ppm, the seed's offset), index bytes 14.581 to 14.585 MB/s, SDRAM 29.445 M words/s written and 29.446 M read, 8,205.5 refreshes per 64 ms, wrapped rows read from 723 to 752 ms, smallest prefetch lead 22.62 us, latency 13.978 samples, 8,400 s wall time on one thread |
| top-gate | 57 passed: every netlist trace equals the RTL through 268,739 output words, all four carriers in cancel mode |
| top-coverage | 1 passed, 97.6% of 4,226 lines |
| top-xcheck | 37 passed |
| top-tb-long | 295 passed, 0 failed, the 302.5 ms index-bus loss included |
| run-30db | 4 passed: 36.25, 35.52, 35.41 and 35.54 dB over 2.15 s |
| run-levels, run-window | 2 and 4 passed |
| model-tests-long, model-tests-break | 6 and 10 passed |
| unit-tb-long, unit-tb-fft-dsp-long | 48 and 53 passed |
| unit-tb-break | 1 passed |
| unit-tb-corr-planted, top-golden-faults, host-mutants | 15, 6 and 18 passed |
| unit-tb-sdram-window, unit-tb-tracker-pilots | 4 and 3 passed |
| top-tb-clock-fault, top-tb-entry-break | 1 and 1 passed |
| io-icarus, io-pnr | 65 and 24 passed |
| corr-ooc | 5 passed, 122.9 and 119.4 MHz |
| carrier-ooc | 2 passed, 116.5 and 110.6 MHz |
| fft-ooc | 3 passed, 2 failed: 144.7 and 145.2 MHz, but 5,698 logic cells and 10 EBR against 3,200 and 6 (listed) |
| track-ooc | 4 passed, 1 failed: 111.2 and 111.6 MHz, but 4,647 logic cells against 2,400 (listed) |
| host-pnr, mem-ooc | clocks met (clk_mem 142.5 and 143.2 MHz), judged on exit status |

## 2 Place and route

The release flow is nextpnr 0.11.1 with the static placer and router1 and no
option that drops paths. The four seeds ran side by side beside the
simulations. The table gives every clock in MHz against its constraint
(clk_proc and idx_clk 80, clk_mem 100, clk_rx and clk_tx 120, clk_hold 80)
for this run and for the run on 22cbafc.

| Seed | Netlist | Result | Minutes | clk_proc | clk_mem | idx_clk | clk_rx | clk_tx | clk_hold |
|---|---|---|---:|---:|---:|---:|---:|---:|---:|
| 1 (committed) | 22cbafc | Every clock met | 139 | 85.30 | 120.92 | 112.74 | 127.10 | 125.30 | 199.92 |
| 1 (committed) | 9d8132e | Every clock met | 56 | 83.34 | 108.15 | 102.27 | 169.15 | 144.74 | 152.02 |
| 2 | 22cbafc | Every clock met | 110 | 84.29 | 116.73 | 105.94 | 152.74 | 151.35 | 185.39 |
| 2 | 9d8132e | Every clock met | 66 | 84.45 | 107.50 | 105.34 | 150.69 | 146.82 | 136.31 |
| 3 | 22cbafc | clk_proc missed | 44 | 73.41 | 113.90 | 111.52 | 139.63 | 130.50 | 209.29 |
| 3 | 9d8132e | Every clock met | 50 | 89.70 | 108.74 | 102.68 | 160.69 | 133.14 | 193.42 |
| 4 | 22cbafc | Every clock met | 173 | 87.48 | 113.97 | 96.80 | 146.18 | 139.10 | 191.06 |
| 4 | 9d8132e | Every clock met | 64 | 85.75 | 109.28 | 99.07 | 148.39 | 137.53 | 135.46 |

The worst clk_proc paths are long hops inside one carrier. On seed 1 the
path runs from carrier 2's copy of the sample strobe, placed 34 columns from
its loads, through its replica buffer (12.00 ns, 9.88 ns of it routing). On
seed 2 it runs from carrier 1's tracker to the multiplier that it feeds, 88
columns away, and back (11.84 ns, 8.38 ns routing). clk_mem kept 7.5% to
9.3% against 14% to 21% on 22cbafc, and its worst paths were not traced.
The seeds took 50 to 66 minutes in all on this netlist (router1 36 to 52)
against 44 to 173 on 22cbafc. The two netlists differ by the 14 request
registers and their decode LUTs, and no cause of the faster routing was
shown.

```
PASS  every clock met on the committed seed 1 and on 3 other seeds
```

signoff-checks gave, on the four seeds, every fabric clock, I/O register path
and timed crossing holding (worst 0.250 ns on seed 1, from the receive
gearing's fe_data_p[1] register to u_io.rx.data_now[1] with the gearing's
clock-to-output taken as 0 ns), the edge clocks loading 5 and 6 gearing pins
and one divider each, and each of 558 cross-clock register inputs on a row of
specification 12.4 within its bound, with one register of the other clock
ahead of every synchronizer. nextpnr timed 531 of them, none missed. Some
figures of seed 2 are given below, and `doc/handoff.rst` section 5 gives
every row on the four seeds.

| Crossing | Routed ns | Bound ns |
|---|---:|---:|
| Receive mark, rx to tx | 1.144 | 4.17 |
| Sample strobe toggle, rx to proc | 1.454 | 4.17 |
| Transmit phase toggle, tx to proc | 1.178 | 4.17 |
| Edge-clock stop, proc to tx edge | 6.409 | 12.50 |
| DCSC MODESEL, hold to proc clock | 2.699 | 4.00 |
| Bridge steps, hold to tx edge | 5.358 | 12.50 |
| Status words, proc to mem | 4.692 | 40.00 |
| CORR_OWNER skew, proc to mem | 0.218 | 10.00 |

The placement picture of the committed seed 1 is
`placement-9d8132e-seed1.png`, drawn by `make placement`.

## 3 The run on 22cbafc

`make release` ran on 22cbafc from 23:30 to 02:30 UTC. Place and route met
the bar on seeds 1, 2 and 4, and seed 3 missed clk_proc at 73.41 MHz on a
path of carrier 3's residual feed through a LUT placed 58 columns away. Its
signoff-checks failed as the listed miss of that commit, because the edge
clocks' hold was not analysed, and the chain stopped there, so bitstream,
placement and flash were run by hand (bitstream 1,733,713 bytes, flash 22
passed). With the checks of `runs/edge-hold` its four seeds passed hold, and
with those of `runs/sync-logic` they failed the 8 rows of the flush requests.
Its top-full passed 59 of 60, the failure being the full-length check's parse
of 12 correlator-register lines. Rerun on that run's saved log, the check of
fcae356 passed 60 of 60 with the same figures. Its top-gate passed 57 of 57
with the testbench of f266d8d. The chain now runs every stage after a failed
one (`--keep-going` of `tools/ci.py`).

Router2 was tried on the 22cbafc netlist on the same four seeds. The overuse
fell from about 118,000 arcs to between 11,000 and 15,000 by the ninth to
twelfth iteration and then rose on every seed, so the runs were stopped after
16 to 21 iterations. Router2 is not used.

## 4 Not run or not met

- The commits after 9d8132e change the model, testbenches, make files,
  documents and run records only. The model's start rule after a processing
  reset changed (specification 10.2), and no case of this run has a
  processing reset, so no figure above depends on it. make ci and top-tb-long
  were run on main after it (README).
- The top-full planted-fault test (`make top-full-check-test`) is in neither
  make ci nor the release, because it reads the log that top-full writes.
  It was run on the saved log of the 22cbafc run (28 passed).
- clk_proc keeps 4.2% to 12.1% margin, so the Doppler-rate release will need
  to close again on this device.
