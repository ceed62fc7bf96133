<!-- ======================================================================
     README.md : run record of the release 1.0 full-size run
     ====================================================================== -->

# Release 1.0: Run Record

`make release` ran every full-size target on commit 22cbafc from a clean
clone with an empty build folder, started at 23:30 UTC. Synthesis gave
68,386 logic cells (81.8%), 47,236 flip-flops, 149 EBR and 117 multipliers.
The simulations, the model runs, the out-of-context runs and the netlist
smoke run finished. Place and route met the release bar: every clock was met
on the committed seed 1 and on seeds 2 and 4, and seed 3 missed clk_proc at
73.41 MHz. Seed 4 finished after 173 minutes, and the run ended at 02:30 UTC
with 26 targets passed and 10 failed. The first version of this record was
written before seed 4 finished, and section 2 now gives it. In the chain,
signoff-checks failed as its listed miss of that commit, so the chain stopped
and bitstream, placement and flash did not run inside `make release`. They
were run by hand in the same build folder (section 2). The chain now runs
every stage after a failed one (`--keep-going` of `tools/ci.py`).

## 1 Results

The targets of the run are listed below with their tallies. A target marked
"listed" is one of `tests/known_misses.txt`, listed after this run where
named.

| Target | Result |
|---|---|
| synth | 1 passed (68,386 logic cells packed) |
| pnr-seeds | 1 passed: every clock met on the committed seed 1 and on seeds 2 and 4, seed 3 missed clk_proc (section 2) |
| signoff-checks | Listed miss at 22cbafc: the edge clocks' hold not analysed; passes on the same four seeds with the checks of `runs/edge-hold` (section 2) |
| bitstream, placement, flash | Not run in the chain after signoff-checks failed; run by hand (section 2) |
| top-full | 59 passed, 1 failed: 0.9 s of the whole RTL bit for bit with the model, 36.53, 35.61, 35.67 and 36.00 dB from the design's output, 20.000420 MS/s in and out (+21 ppm, the seed's offset), wrapped rows read from 723 to 752 ms, latency 13.978 samples; the failure is the checker's parse of 12 correlator-register lines (listed) |
| top-gate | 51 passed, 5 failed: every netlist trace equals the RTL through 268,739 output words and all four carriers in cancel mode, but the RTL run's replay found no host read of CAR_ACQ and CORR_OWNER at the stop line; with the testbench of f266d8d, which reads them there, 57 passed, 0 failed on the same netlist |
| top-coverage | 1 passed, 97.6% of 4,213 lines |
| top-xcheck | 37 passed |
| top-tb-long | 295 passed, 0 failed, the 302.5 ms index-bus loss included |
| run-30db | 4 passed: 36.25, 35.52, 35.41 and 35.54 dB over 2.15 s |
| run-levels, run-window | 2 and 4 passed |
| model-tests-long, model-tests-break | 6 and 10 passed |
| unit-tb-long, unit-tb-fft-dsp-long | 48 and 53 passed |
| unit-tb-break | 0 passed, 1 failed: the SDRAM bench's mem-reset check did not turn over under +break; fixed in the bench at 7067aa8 (26 of 26 checks fail, as they must) |
| unit-tb-corr-planted, top-golden-faults, host-mutants | 15, 6 and 18 passed |
| unit-tb-sdram-window, unit-tb-tracker-pilots | 4 and 3 passed |
| top-tb-clock-fault, top-tb-entry-break | 1 and 1 passed |
| io-icarus, io-pnr | 65 and 24 passed |
| corr-ooc | 5 passed, 122.9 and 119.4 MHz |
| carrier-ooc | 2 passed, 116.5 and 110.6 MHz |
| fft-ooc | 3 passed, 2 failed: 144.7 and 145.2 MHz, but 5,698 logic cells and 10 EBR against 3,200 and 6 (listed) |
| track-ooc | 4 passed, 1 failed: 111.2 and 111.6 MHz, but 4,647 logic cells against 2,400 (listed) |
| host-pnr, mem-ooc | clocks met (clk_mem 142.5 and 146.8 MHz), judged on exit status since 7067aa8 |

## 2 Place and route

The release flow is nextpnr 0.11.1 with the static placer and router1 and
no option that drops paths. The four seeds ran side by side beside the
simulations. The table gives every clock in MHz against its constraint
(clk_proc and idx_clk 80, clk_mem 100, clk_rx and clk_tx 120, clk_hold 80).

| Seed | Result | Minutes | clk_proc | clk_mem | idx_clk | clk_rx | clk_tx | clk_hold |
|---|---|---:|---:|---:|---:|---:|---:|---:|
| 1 (committed) | Every clock met | 139 | 85.30 | 120.92 | 112.74 | 127.10 | 125.30 | 199.92 |
| 2 | Every clock met | 110 | 84.29 | 116.73 | 105.94 | 152.74 | 151.35 | 185.39 |
| 3 | clk_proc missed | 44 | 73.41 | 113.90 | 111.52 | 139.63 | 130.50 | 209.29 |
| 4 | Every clock met | 173 | 87.48 | 113.97 | 96.80 | 146.18 | 139.10 | 191.06 |

On seed 3 the worst clk_proc path starts at the write pointer of carrier 3's
residual feed and runs through a LUT that the placer put 58 columns away, so
two nets take 4.30 and 4.09 ns (13.62 ns in all, 11.20 ns routing). On seed 2
it runs from a stage-7 constant of the replica IFFT of pair 0 to its
multiplier, 64 columns away, and back (11.86 ns). On seed 4 it runs from
a register of carrier 2's tracker to the multiplier that it feeds, 71 columns
away, and back (11.43 ns, 7.97 ns routing). Router1 took 44 minutes on seed 3,
110 on seed 2, 139 on seed 1 and 154 on seed 4 (9,239 s of its 173 minutes),
against 40 to 64 minutes for the netlist of f85ec40 without the I/O registers
(runs/timing-closure).

The same netlist was routed by router2 on the same four seeds from a clean
clone of 22cbafc (`make pnr-seeds PNR_FLAGS="--router router2"`). The
overuse fell from about 118,000 arcs to between 11,000 and 15,000 by the
ninth to twelfth iteration and then rose on every seed, so the runs were
stopped after 16 to 21 iterations. Router2 is not used.

Hold and crossings were checked by `make signoff-checks`. On all four seeds
every fabric clock holds (worst 0.317 ns on clk_proc, 112,160 inputs), every
timed crossing holds, and each of 558 cross-clock register inputs maps to
a row of specification 12.4 within its bound, with none that nextpnr times
missed. At 22cbafc the check failed only on the edge clocks, whose gearing
cells carry no hold check in the SDF. With the checks of `runs/edge-hold`
(0a0dc05 and after) the I/O register outputs launch at 0 ns, the
edge clocks are shown to load only the gearing and the dividers, and the
check passes on the four seeds (hold 74 passed, crossings 296 passed, worst
hold 0.309 ns from the receive gearing of seed 1). Some figures of seed 2 are
given below.

| Crossing | Routed ns | Bound ns |
|---|---:|---:|
| Receive mark, rx to tx | 1.503 | 4.17 |
| Sample strobe toggle, rx to proc | 1.709 | 4.17 |
| Transmit phase toggle, tx to proc | 1.308 | 4.17 |
| Edge-clock stop, proc to tx edge | 5.970 | 12.50 |
| DCSC MODESEL, hold to proc clock | 1.963 | 4.00 |
| Bridge steps, hold to tx edge | 5.302 | 12.50 |
| Status words, proc to mem | 4.818 | 40.00 |
| CORR_OWNER skew, proc to mem | 0.377 | 10.00 |

The placement picture of the committed seed 1,
`placement-22cbafc-seed1.png`, was drawn from its routed design by
`tools/placement_png.py`, as `make placement` does. The bitstream of seed 1
packs (1,733,713 bytes), and `make flash` built the
flash image of it and the golden bitstream and passed its check, 22 of 22.


## 3 Not run or not met

- Seed 3 missed clk_proc at 73.41 MHz. The bar of the committed seed and
  two of the other three is met by seeds 2 and 4, with 5.3% and 9.3% margin
  on clk_proc, so the Doppler-rate release has little room on this netlist.
- bitstream, placement and flash did not run inside `make release`, because
  signoff-checks failed first in the chain. They were run by hand as section
  2 says. The chain no longer stops at a failure, but no release run has
  shown that yet.
- The commits after 22cbafc change testbenches, make files, documents and
  run records only. top-gate was repeated on their testbench (57 passed),
  and make ci ran on main as the README states.
