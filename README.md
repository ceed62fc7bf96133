# gayageum-pcma 1.0

Shipping image of a four-carrier echo canceller for satellite terminals, on one
LFE5U-85F-8BG381. Each terminal hears its own transmission come back one round
trip later under the far terminal's carrier. The canceller keeps the transmitted
constellation indices of every carrier in an SDR SDRAM, rebuilds each echo symbol
in frequency with adapted per-subcarrier gains, places it in time with a
fractional-delay interpolator and an NCO, and subtracts it from the received
samples. The design is described in `doc/spec.rst`, its ports and registers in
`doc/interface.rst`, the review findings with their checks in
`doc/design_review.rst`, the pins, clocks, resets, floorplan and interface
timing in `doc/handoff.rst`, and the release in `doc/release_notes.rst`.

## Build and test

The test command is

    make ci

which `.ci/run` calls after installing what it needs. It lints, checks the
generated tables and the documents, runs the model tests, the unit testbenches
and the self-checking top-level testbench, and synthesizes and packs the whole
design, in about twenty minutes. Checks that are known to fail are listed in
`tests/known_misses.txt`, each line with the target or top-level case, what it
waives and the reason. They still run. A listed target or case counts as a
known miss only while exactly its waived checks fail, so `make ci` and
`make release` fail if any other of its checks fails, if a waived check passes
or is not reported, or if its tally does not match its failed checks. The list
waives the logic-cell limits of fft-ooc, track-ooc and corr-ooc and the EBR
limit of fft-ooc, while their clock and multiplier limits still count. It also
waives four checks of carrier 3 in the top-level case idxclock-near-s20, and in
run-rate-edges three settings that stay in converge mode and a fourth that
holds at least 29.51 dB, short of 30 dB. `make known-misses-test` shows the
judge failing planted outputs of every listed miss.

The main targets are listed below.

| Target | What it does |
|---|---|
| `make model` | Builds the bit-exact C++ model `build/model/gy_model` |
| `make model-tests` | Model tests written from the specification |
| `make analysis-tables` | The inclined-orbit tables of specification section 18 against the analysis programs in `model/analysis` that generate them, and the figures those programs decide (in `make ci`, about 40 s) |
| `make run-30db` | The 30 dB run: four carriers, 250 to 280 ms round trips, 2 s of steady state, its record written to `build/model/runs/model-30db` (`run-levels` and `run-window` likewise) |
| `make run-records-check` | The figures of the model runs' records in `build/model/runs` against those committed in `runs/`, each difference named |
| `make run-records-update` | Copies the model runs' records from `build/model/runs` into `runs/`, only when a changed figure is to be committed |
| `make model-rate-off` | Every short case with the Doppler rate off and REACQ_RATE at 0x00002AF3, each vector file against the model of release 1.0 with the recovery rules (commit abc9364, in `make ci`); `model-rate-off-break` shows it fail with the rate on |
| `make run-rate-30db` | 200 s on four carriers at the point of largest Doppler rate and on four at the point of largest delay rate, Ku at 5 degrees and Ka at 3.72 degrees (about three and a half hours on three threads) |
| `make run-rate-noise` | The Doppler-rate estimate's noise and lag against the channel's rate over 250 s at Ka, and release 1.0's loop on the same channel |
| `make run-rate-outage` | 45-minute and 1-minute front-end outages and index-bus losses at the worst points of the orbit, fast-forwarded, against release 1.0's loop and search |
| `make run-rate-edges` | The loop gains at the edges of the supported region of specification 18.4, 10 s |
| `make top-tb` | Top-level testbench, bit for bit against the model on short frames |
| `make top-tb-frontend` | Front-end outages through running carriers, restarted through the correlator |
| `make top-tb-long` | Longer top-level runs on more clock seeds, and an index-bus loss of 302.5 ms that simulates for about 40 minutes (in `make full`) |
| `make unit-tb-corr` | Correlator unit testbench against the model's correlation and the rules of specification section 9 |
| `make unit-tb-tracker-rate` | The tracker's Doppler-rate step against its formula for every pair of ki_phi and k_rate (specification 7.9) |
| `make unit-tb-position` | The rotator's Doppler rate, frequency and NCO phase at every sample against the boundary steps and mode changes of specification 7.9; `unit-tb-position-break` and `unit-tb-position-faults` show it failing on wrong rules |
| `make corr-ooc` | The correlator placed and routed alone on seeds 1 and 2 |
| `make synth pack` | Whole-design synthesis and packing for the device |
| `make ioreg-check` | Every SDRAM and index-bus register in the IOLOGIC of its pad, in the packed netlist |
| `make area-report` | Resources and packed logic cells per unit of the whole-design netlist |
| `make pnr`, `make pnr-seeds` | Place and route on the committed seed, or on four seeds side by side; `PNR_FLAGS=--timing-allow-fail` keeps the result of a missed clock for reading |
| `make bitstream`, `make placement` | The bitstream and the placement picture of the committed seed |
| `make top-golden` | Golden image testbench, and its output against the field image's on the same seeds |
| `make golden-synth`, `golden-pnr`, `golden-bitstream`, `golden-placement` | The same stages for the golden image, in `build/golden` |
| `make flash` | Configuration flash image of the field and golden bitstreams and its check; `FIELD_BIT=<file>` names a field bitstream other than that of `make bitstream` |
| `make flash-test` | The flash check against an image that passes and nine broken copies |
| `make top-full` | The whole RTL for 0.9 s at the round trips of long-30db, from power-up to cancel mode and past the delay buffer's wrap, bit for bit with the model, with suppression, rates and buffer figures (about two hours on one core) |
| `make top-gate` | The synthesized netlist of short-nominal until every carrier is in cancel mode, against the RTL run |
| `make signoff-checks` | Hold from each seed's SDF, every routed cross-clock path against specification 12.4, and the front-end pairs' on-die termination in each seed's configuration |
| `make clock-check`, `make budget-check` | The clock constraints against specification 12.1, and every derived figure of the interface budgets |
| `make region-report ROUTED=<routed.json>` | Placed cells per unit and device quadrant |
| `make full` | Every full-size run (place and route, long runs, coverage, gate-level smoke) |
| `make release` | Every full-size target from a clean checkout and an empty build folder, with place and route and its sign-off in one chain, top-full-check-test after top-full, run-records-check after the model runs, and a check that the checkout is still clean at the end |
| `make release-order` | The order in which `make release` runs its targets, without running them |

`build/` may be a link to a folder outside the checkout. Every stage is rebuilt
from committed files.

## Status

Release 1.0 is the RTL of commit 9d8132e, which `make release` synthesized,
placed, routed and simulated from a clean checkout (`runs/release-1.0`). Its
figures below come from that run unless another commit or run is named.

Main has since taken the RTL fixes of release 1.0's defects, which must be
in the field image of the Doppler-rate release, and that release's
specification, model and RTL. The fixes are the held delay and the anchor
after a front-end outage, the search bound counted from the age of CAR_DELAY
at every start (specification 9.3 and 10.3 to 10.6, design review DR-11 and
DR-13), the index bus taken on the falling edge of idx_clk with both budget
margins positive (interface specification 3.5), and the skid buffer emptied
by a record-FIFO flush (design review IN-19). It also takes four later
repairs: the capture relocks after a stopped idx_clk and numbers each record
one on while locked (IN-20, IN-21), a re-read of CAR_STATUS returns the
latest complete copy (HC-7), and the front-end pairs are terminated on die
(IN-22). A flush of the record FIFO cuts every write job taken before it, so
a row write that meets an idx_clk stop no longer shifts the later rows
(IN-23, ee78be8). For timing, the tracker's multipliers hold its operands in their
own registers and each product in a fabric register, each prefetch row FIFO
takes a copy of the mem reset, and the residual feed's read decision reaches
no block RAM port. The index capture's slot, window and due flags are
registers and each count's restart is formed from registers and the pins
alone, the replica buffer's write, its ready count and the power meters'
operands are registered, and so is the shared IFFT's frame boundary. The RTL
of main is that of ee78be8, and its flow (d430070) places the DCSC's
MODESEL register in the logic tile below the DCSC. No commit between
release 1.0 and ee78be8 met the release bar, every clock on the committed
seed 1 and on two of the three others (`runs/repairs-closure` sections 6 to
9): 6ae7fcb met every clock on seed 1 and one other, and 3c6816f on the
three others with seed 1 unfinished. ee78be8 meets it: the committed seed 1 met
every clock (clk_proc 91.19 MHz, idx_clk 84.29, clk_mem 105.06) after 95
minutes, seed 2 after 126 minutes and seed 4 after 263, all three passing
signoff-checks, while seed 3 had not finished routing (`runs/row-flush`
section 3). The bitstream of seed 1 packs and its flash image with the
golden bitstream passes make flash. The
Doppler-rate release (specification 7.9 and 18, version 1.1) is not closed,
because its full-length runs and release run have not been made. The
figures of main below name the commit of the run that made them.

| Requirement | Status | Figure and run |
|---|---|---|
| At least 30 dB of echo suppression on every carrier | Met in the model and in the RTL | Model: 36.25, 35.52, 35.41 and 35.54 dB over 2.15 s of steady state, 250 to 280 ms round trips, 20 ppm, 10 ns/s and 5 kHz (run-30db). RTL: 36.53, 35.61, 35.67 and 36.00 dB measured from the design's own output over 0.15 s of steady state (top-full) |
| RTL bit for bit against the model | Met on every case run | Release 1.0: top-tb 768 passed at a9d6e32, top-tb-long 295 passed on 9d8132e, top-full every output of four carriers for 0.9 s. Main at 59809c1 (make ci): top-tb 28 cases on 21 clock seeds, every output, replica tap, window, record take, correlator result, register word, SDRAM row stored valid and f and nu after every boundary, 1,277 passed, 0 failed; top-tb-frontend 188 passed, 0 failed. top-tb-long at 59809c1 ran reset-idx-long-s21, idxclock-near-s20 and idxhold-slot-s24 only, 146 passed, 0 failed; its other cases last ran at 539cb98 (432 passed). At 6ae7fcb (make ci): top-tb 1,277 passed and top-tb-frontend 188 passed, 0 failed; top-tb-long ran the same three cases, 146 passed, 0 failed. At 3c6816f (make ci): top-tb 1,277 passed and top-tb-frontend 188 passed, 0 failed; top-tb-long, all eleven cases, 527 passed, 0 failed. At 5c03429, the RTL of ee78be8 (make ci): top-tb 29 cases, 1,328 passed, and top-tb-frontend 188 passed, 0 failed; top-tb-long, all eleven cases, 527 passed, 0 failed (087ba60) |
| Stated rates at full length | Met in simulation | 0.9 s of the whole RTL at the round trips of long-30db on one clock seed: samples in and out at 20.000420 MS/s per carrier (+21 ppm, the seed's offset), index bytes 14.581 to 14.585 MB/s, SDRAM 29.445 M words/s written and 29.446 M read, 8,205.5 refreshes per 64 ms, every carrier reading wrapped rows from 723 to 752 ms, smallest prefetch lead 22.62 us, FIFO peaks 88 of 512 and 129 of 256, latency 13.978 samples; 60 of 60 checks passed, 8,400 s on one thread (top-full) |
| Constant latency, equal on all carriers, at most 64 samples | Met in simulation | 13.979 samples on every carrier with the testbench clocks at their set offsets, unchanged through relocks, outages, single-domain resets and every top-level run (top-tb, top-full) |
| Index-bus loss to pass-through within one symbol | Met in simulation | 15.92 us after a cut at the worst point of the schedule, against 57.6 us (top-tb) |
| Front-end clock loss: quiet output clocked from the local source | Met in simulation | Holdover within 16 word clocks, the output clock held at most 80 ns at each select move, whether PLL_F's output runs on, stops or ends in a runt (`runs/io-clocks`, `runs/holdover`); outages at the pins with running carriers, zero in holdover (top-tb, top-tb-frontend) |
| Either loss flagged and reacquired without the host | Met in simulation on main; not met by release 1.0 for front-end outages over about 0.5 s or starts long after ranging | Release 1.0: front-end outages of 3,000 and 200,000 samples, the second with a 1,300-sample delay step; two index-bus stalls; index-bus losses of 302 symbols and 302.5 ms whose records were numbered 256 and 5,120 short (top-tb, top-tb-frontend, top-tb-long, `runs/idxloss`). Its position after a front-end outage is off by the local oscillator's offset times the outage, past the search after 0.51 s at 50 ppm, and a start 43 minutes or more after the last CAR_DELAY write at 10 ns/s is outside its search (specification 10.6, design review DR-11 and DR-13). Main: model test dr11_frontend_anchor reacquires every outage of 1 s, 60 s and 45 minutes at the ASIC +-20 ppm and the oscillator +-50 ppm from the front end, the echo 0.18 to 540.03 samples from the anchored P and inside the search, where release 1.0's rule, asserted to miss, is 1,000 to 2.7 million samples off; dr13_stale_delay reacquires starts 10 minutes after ranging at 270 ns/s and 43 minutes after at 10 ns/s; the top-level cases frontend-anchor-s21 (+200 ppm) and frontend-anchor-low-s23 (-300 ppm) hold P at every re-entry within 1.06 samples of the channel against 4 allowed, where the release 1.0 RTL is 38.5 to 39.0 samples off, and stale-delay-s22 starts 17 ms after a CAR_DELAY write 2,200 samples off and reacquires at O = +2,048 (`runs/recovery-tests`); idx resets of 20 and 290 symbols with the bus running on and idx_clk stopped for 20 symbols (`runs/idx-reset`). A stopped idx_clk holds the idx domain in reset, and the capture relocks on the records after the return, also when the clock starts 16 cycles before a record (idxclock-near-s20, `runs/idx-relock`). idx_clk stopped for two slots and for one slot while the ASIC's schedule runs on: relock on the records after the return, every later record valid in its own row and the carriers back in cancel mode (idxhold-s24, idxhold-slot-s24). One record per carrier with a wrong sequence byte and a consistent checksum, and one cut by a gap in idx_valid: only that record invalid, every later one under its own number, the carriers cancelling on (idxseq-s25, `runs/idx-cases`). idx_clk stopped for 103 cycles in the gap after a record while its row is written: that row stored invalid with its first words and zeros, every row written after the stop equal to its record, valid from the ninth record, and the carrier back in cancel mode (idxstop-s26, `runs/row-flush`) |
| Golden image that boots when a field image fails to load | Met in simulation; fallback not shown on a device | Output equal to the field image's through two outages (`runs/golden`); the flash image of the field bitstream of 9d8132e, seed 1, and the golden bitstream is checked by make flash, 22 passed (`runs/release-1.0`). The golden image of 59809c1 was synthesized, placed and routed again, every clock met (clk_proc 190.8 MHz, clk_mem 160.3), and its flash image with the seed-2 field bitstream passes 22 of 22 (`runs/repairs-closure`). At 6ae7fcb the golden image meets every clock on seed 1 (clk_proc 190.84 MHz, clk_mem 160.31) and its bitstream is byte for byte that of 291bbed; no flash image has been made with a field bitstream of 6ae7fcb (`runs/repairs-closure` section 8). At 3c6816f the golden bitstream is again that of 291bbed. With main's flow (d430070), which places MODESEL's register below the DCSC in the golden image too, it meets every clock (clk_proc 186.60 MHz, clk_mem 155.67) and flash-test passes 10 of 10; the flash image of it with the field bitstream of seed 3 of 3c6816f, which meets every clock, passes make flash, 22 of 22, but seed 3 is not the committed seed (`runs/repairs-closure` section 9). At ee78be8 the golden image meets every clock again (clk_proc 186.6 MHz, clk_mem 155.7), and the flash image of it with the field bitstream of the committed seed 1 passes make flash, 22 of 22 (`runs/row-flush`) |
| Every port with its pin and I/O standard, LVDS left and right at 2.5 V | Met | 83 balls against the package database, one supply per bank, and the six front-end receive pairs terminated on die by 100 ohm (DIFFRESISTOR), which pins-check requires of the pin table and signoff-checks of each routed configuration (pins-check, pins-faults 12 of 12, signoff-faults 54 of 54, `doc/handoff.rst` section 2.2) |
| About 52,600 LUTs | Not met | 71,072 logic cells (85.0%), 49,048 flip-flops, 149 EBR and 117 multipliers at 59809c1 (make area-report), 71,126 logic cells with 49,624 flip-flops at 291bbed, 71,196 logic cells with 49,757 flip-flops at 6ae7fcb, 71,114 logic cells with 49,767 flip-flops at 3c6816f and 71,134 logic cells with 49,770 flip-flops at ee78be8 (make ci), 35% above the estimate; release 1.0 was 68,356 at 9d8132e |
| Every clock met, hold included, on the committed seed and on two of the three others | Met by release 1.0, and by main (ee78be8 with the flow of d430070) on the committed seed 1 and on seeds 2 and 4; none of the commits between them met it | 9d8132e, static placer and router1: clk_proc 83.34, 84.45, 89.70 and 85.75 MHz on seeds 1 (committed) to 4, clk_mem 108.15 to 109.28, idx_clk 99.07 to 105.34, clk_rx 148.39 to 169.15, clk_tx 133.14 to 146.82, hold met on every fabric clock, I/O register path and timed crossing (pnr-seeds, signoff-checks, `runs/release-1.0`, `runs/edge-hold`). 59809c1: seed 2 met every clock (clk_proc 86.54, clk_mem 112.40, idx_clk 96.73, clk_rx 152.42, clk_tx 138.77 MHz) and passed signoff-checks, hold 20 and crossings 77; seed 3 met every clock (clk_proc 83.25, clk_mem 117.86, idx_clk 101.80, clk_rx 159.52, clk_tx 125.85 MHz, 272 minutes); the committed seed 1 routed in 196 minutes and missed clk_proc at 74.11 MHz (clk_mem 113.28, idx_clk 84.39, clk_rx 131.56, clk_tx 134.54 MHz met), with hold met but the DCSC MODESEL path 4.193 ns against its 4.0 ns bound (signoff-checks on seeds 1, 2 and 3: hold 56, half-cycle 3 and termination 3 passed, crossings 230 passed and 1 failed, seed 1's); seed 4 had not finished routing, 28,079 arcs overused at 16:22 UTC. So two of the three others meet the bar and the committed seed does not. 291bbed: seed 4 met every clock (clk_proc 82.97, idx_clk 83.22, clk_mem 121.15, clk_rx 128.40, clk_tx 157.06 MHz, 232 minutes); seeds 2 and 3 missed clk_proc (76.58 and 76.45 MHz) and idx_clk (74.44 and 76.70 MHz), on the replica buffer's write enable, a power meter's square and the index capture's lock decision; the committed seed 1 routed in 258 minutes and missed clk_proc at 70.50 MHz (idx_clk 83.21, clk_mem 112.37, clk_rx 165.29, clk_tx 136.56 MHz met) on carrier 1's replica buffer half flags and the position units' frequency enables. Sign-off was not run on 291bbed, which cannot meet the bar with two seeds short. 03050c0: seed 2 met every clock (clk_proc 83.24, idx_clk 80.10 MHz), seed 3 missed clk_proc (79.09) and idx_clk (75.84), seed 4 missed idx_clk (79.23), seed 1 was still routing at 23:59 UTC; 6ae7fcb: the committed seed 1 met every clock (clk_proc 86.36, idx_clk 82.13, clk_mem 119.67, clk_rx 141.12, clk_tx 134.75 MHz, 137 minutes) and seed 4 (clk_proc 86.75, idx_clk 80.89 MHz), both passing signoff-checks (hold 38, crossings 154, half-cycle 2, termination 2); seed 2 missed idx_clk at 67.20 MHz on the capture's lock decision and clk_proc at 79.47 MHz on a tracker multiplier's input, and seed 3 did not finish routing (about 86,000 arcs overused from 02:06 to 05:27 UTC), so 6ae7fcb met the committed seed and one other, short of the bar's two. 3c6816f: seeds 2, 3 and 4 met every clock (clk_proc 84.00, 87.60 and 87.97, idx_clk 90.08, 96.79 and 91.06, clk_mem 120.12, 112.28 and 122.52 MHz) and signoff-checks, seed 4's MODESEL path 3.134 ns against 4.0; the committed seed 1 was still routing at 05:27 UTC (50,297 arcs overused). Main's flow d430070 on 3c6816f: seeds 2, 3 and 4 met every clock (clk_proc 83.05, 90.95 and 84.68, idx_clk 87.19, 94.09 and 91.90, clk_mem 117.97, 113.06 and 113.86, clk_rx 148.52, 129.37 and 152.25, clk_tx 141.74, 138.85 and 123.33 MHz, 204, 124 and 106 minutes) and signoff-checks (clocks 29, hold 56, crossings 231, half-cycle 3 and termination 3 passed), MODESEL 2.032 to 2.206 ns against 4.0; the committed seed 1 was still routing at 05:27 UTC, 66,752 arcs overused (`runs/repairs-closure` sections 6 to 9). ee78be8 (main) with the same flow: the committed seed 1 met every clock (clk_proc 91.19, idx_clk 84.29, clk_mem 105.06, clk_rx 136.6, clk_tx 124.8 MHz, 95 minutes), and so did seed 2 (clk_proc 88.7, idx_clk 108.1, clk_mem 123.5, clk_rx 168.5, clk_tx 127.9 MHz, 126 minutes) and seed 4 (clk_proc 86.09, idx_clk 100.97, clk_mem 116.09, clk_rx 141.02, clk_tx 129.90 MHz, 263 minutes), all three passing signoff-checks (clocks 29, hold 56, crossings 231, half-cycle 3 and termination 3), MODESEL 2.010 to 2.259 ns against 4.0; seed 3 had not finished routing, about 222,000 arcs overused from 01:00 to 04:47 UTC (`runs/row-flush` section 3, known issue 2) |
| Every clock crossing listed, synchronized and bounded in the routed delays | Met on the four seeds | Every one of 558 cross-clock register inputs on each of the four seeds of 9d8132e maps to a row of specification 12.4 within its bound, none of the 531 that nextpnr times missed, and every synchronizer's first flop takes one register of the other clock (signoff-checks, `doc/handoff.rst` section 5, `runs/sync-logic`). The rst_n pad ahead of three reset-request synchronizers is counted since, against its row, on seed 1 only (known issue 16) |
| A timing budget for each external interface, assumed figures marked | Met on main; release 1.0 has one negative margin | Interface specification 2.1, 2.2, 3.5, 4.3 and 5.1 and the hand-off. Release 1.0 fails index-bus hold by 1.032 ns on its assumed figures. Main takes the index bus on the falling edge of idx_clk in the IOLOGIC with no input delay: 2.559 ns of setup and 3.118 ns of hold at an assumed duty cycle of 45 to 55%, neither depending on a tap size, and the half-cycle transfer to the fabric 1.564 ns inside its time on the routed seed 1 of b8637e8 (budget-check, ioreg-check, signoff-checks, `runs/idx-falling-edge`, known issue 9) |
| Testbench line coverage of at least 90% | Met | 97.6% of 4,226 lines (top-coverage) |
| Netlist smoke test | Met | The netlist of 9d8132e runs short-nominal until all four carriers are in cancel mode, every output word (268,739), SDRAM pin hash, register access and irq edge equal to the RTL run, which itself equals the model, 57 passed, 0 failed (top-gate) |
| No unknown control output after reset (four-state run) | Met | top-xcheck 37 passed, 0 failed |
| Bitstream packs | Met for 9d8132e and for the committed seed of ee78be8 (main) | The bitstream of the committed seed 1 of 9d8132e, 1,727,782 bytes (make bitstream, make flash). At 59809c1 seed 2 meets every clock: its bitstream packs, 1,771,406 bytes, and its flash image with the golden bitstream of the same commit passes make flash, 22 of 22, but it is not the committed seed. Seed 3, which also meets every clock, packs to 1,774,091 bytes. The committed seed 1 misses clk_proc, and its configuration packs to 1,778,980 bytes, which is no release image (`runs/repairs-closure`). Seed 4 of 291bbed, which meets every clock, packs to 1,772,057 bytes. Seeds 2, 3 and 4 of 3c6816f with the flow of d430070, which meet every clock, pack to 1,780,020, 1,768,058 and 1,764,351 bytes; seed 1 of ee78be8 (main), the committed seed, which meets every clock, packs to 1,771,675 bytes, and its flash image with the golden bitstream passes make flash, 22 of 22 (`runs/row-flush`) |
| Each reset alone in mid-traffic, and an access in the first cycle after it | Met at the top level | Every domain reset at the top level with its ports watched, the LVDS output by its frame edges in a transmit reset, and a host access in the first mem cycle after it, a record in the first idx cycle after an idx reset and after the FIFO flushes of a mem and a proc reset, and a prefetch request in the first mem cycle after a mem reset; a record stamped after a proc reset but before the resent configuration starts no carrier (specification 10.2), in the RTL and the model alike; the first LVDS frame after a transmit reset leaves the pipeline delay after the framer's first cycle, with zero data (top-tb, `runs/first-cycle`, `runs/idx-reset`, known issue 11) |
| Unit timing out of context, a third above the clock | Met at 6ae7fcb; the carrier alone missed it at 59809c1 and 291bbed | Residual transform 144.7 and 145.2 MHz, tracker 111.2 and 111.6, carrier, correlator, host and memory met (fft-ooc, track-ooc, carrier-ooc, corr-ooc, host-pnr, mem-ooc). With the recovery rules at 4c2e415: carrier 112.9 and 112.5 MHz, correlator 123.7 and 121.9 MHz, host clk_mem 139.2 MHz (`runs/recovery-rtl`). Tracker with its multipliers on the DSP registers at e874b47: 109.3 and 113.0 MHz, and one carrier 107.46 and 106.44 MHz; one carrier at 59809c1 100.00 and 106.80 MHz against 107 on seeds 1 and 2, its worst path a tracker multiplier's product register to the adder after it, at 291bbed 108.77 and 100.07 MHz, its worst path in the replica buffer, and at 6ae7fcb 110.98 and 108.30 MHz, its worst paths in the tracker (carrier-ooc, `runs/repairs-closure` sections 6 to 8); memory unit at 03050c0, whose memory RTL is that of 6ae7fcb, 141.58 MHz on clk_idx on seed 1, at 3c6816f 139.26 MHz, and at ee78be8 142.80 MHz on clk_idx and 138.26 on clk_mem (mem-ooc); memory unit with the capture repairs 136.76, 136.78 and 126.29 MHz on clk_idx; host with three status banks 141.70 MHz on clk_mem (`runs/repairs-closure`, `runs/idx-relock`, `runs/status-banks`) |
| Three planted faults caught, one in the flow settings | Met | P1 to P20 of `tests/planted_faults.tsv`, P1, P6 and P7 in the constraints and P8 to P20 on the Doppler-rate lines of the tracker and rotator: every live fault caught (planted-faults 15 of 15 at f77ee72, 104 s), and P4, P8, P13, P17 and P19 equivalent |
| Doppler-rate release (1.1) | Specified, in the model and in the RTL, bit for bit; not closed on the device and not run at full length | Specification 7.9 and 18, interface 6.2: the rate state nu, CAR_RATE and CAR_RATE_EST, the cycle budget (790 cycles, 61 to spare at w = 128), the supported loop region and the reacquisition and renumbering arithmetic, their tables checked by `make analysis-tables`. Model: model-rate-off gives every vector file of 28 short cases (32 in make ci at 5c03429) equal to the model of release 1.0 with the recovery rules, with CAR_RATE bit 0 clear and REACQ_RATE at 0x00002AF3; run-rate-30db passed 8 of 8 carriers at the largest Doppler rate and the largest delay rate, Ku at 5 degrees and Ka at 3.72 degrees, 35.50 to 36.54 dB, in an earlier 100 s version at k_rate 11 (`runs/model-rate-doppler`, `runs/model-rate-delay`), not repeated at the reset k_rate 12 and 200 s; run-rate-edges reached cancel mode on one of four edge settings (known issue 23); run-rate-noise and run-rate-outage have not run. RTL (make ci at 780cc16): top-tb with f and nu compared with the model after every boundary and rate-s6 at the rate's limits, unit-tb-tracker-rate and unit-tb-position written from the specification, the worst update 780 cycles against 790, planted faults P8 to P20 caught or proven equivalent. Tracker alone 4,645 logic cells against 4,647 at 9d8132e, largest replica path 4,258 against 3,924 (+8.5%) in the whole design, no block RAM or multiplier added; tracker alone 113.33 and 115.35 MHz, carrier alone 104.91, 97.78, 114.12 and 108.24 MHz against 107 (`runs/doppler-rate-rtl`). Pins, clock constraints and flow/signoff/clocks.tsv unchanged against 9d8132e. The whole design meets the release bar at ee78be8 on seeds 1, 2 and 4 (known issue 2), the golden image was rebuilt at ee78be8 (known issue 25), and top-full and the release run were not made |

`make ci` ran on main at 59809c1: 59 of 59 targets passed in 23 minutes beside place and route, with top-tb at 1,277 checks on 28 cases and top-tb-frontend at 188; and at 291bbed, the tracker's product register in the fabric, 59 of 59 in 27 minutes beside place and route, top-tb 1,277 and top-tb-frontend 188; and at 03050c0 and 6ae7fcb, the changes of the index capture, the replica buffer write and the power meters, 59 of 59 in 27 minutes each beside place and route, top-tb 1,277 and top-tb-frontend 188; and at 3c6816f, the capture's restart flags, the buffer's ready count and the shared IFFT's boundary, 59 of 59 in 28 minutes beside place and route, top-tb 1,277 and top-tb-frontend 188; and at 5c03429, the record FIFO flush's cut (RTL of ee78be8) and idxstop-s26, 59 of 59 in 26.5 minutes beside place and route, top-tb 1,328 on 29 cases and top-tb-frontend 188. Between 3c6816f and ee78be8 the commits change the flow's placement of one register, documents and run records, and docs-check and flash-test passed on them; the commits after 5c03429 change documents and run records. top-tb-case-break passed 6 of 6 at 64aa577. The other commits after 59809c1 change documents, the crossing table and run records. top-full, top-gate, top-coverage, top-xcheck and the release run were not made on main; top-tb-long ran three of its cases at 59809c1 and at 6ae7fcb, and all eleven at 3c6816f (`runs/repairs-closure`) and at 087ba60, whose RTL is that of ee78be8 (527 passed, `runs/row-flush`).

## Known issues

Each item below is also a listed miss in `tests/known_misses.txt` where a
check shows it.

1. The design is 35% above the estimate of 52,600 LUTs (71,072 logic cells at
   59809c1, 85.0% of the device), and the transform and the tracker are each
   above their unit estimates (fft-ooc 5,698 logic cells and 10 EBR against
   3,200 and 6 at 0e492a6, track-ooc 4,670 against 2,400 at e874b47, each a
   listed miss). Every unit had an area pass that kept the arithmetic
   bit-exact, and two replica IFFTs are shared between carrier pairs
   (specification section 15). Stage 3 of the replica IFFTs on multipliers
   saves 575 logic cells per engine for 8 more multipliers, but with it the
   committed seed did not finish routing, so it is not used
   (`runs/repairs-closure`).
2. At the release netlist (9d8132e, 68,356 logic cells) every clock was met
   on all four seeds, with 4.2% to 12.1% margin on clk_proc and 7.5% to 9.3%
   on clk_mem (`runs/release-1.0`). No netlist after it met the release bar
   before ee78be8. At 85% of the device's logic cells the static placer ends its global
   placement with 10% of the cells overlapping, strict legalisation adds a
   third to the wirelength, and router1 converges on some seeds in about an
   hour and on others not within two. The worst paths found are long hops
   that legalisation leaves in one cycle: a tracker's registers to a
   multiplier 88 or 89 columns away and back (9d8132e seed 2, b8637e8 seed
   1), a LUT of carrier 1's residual feed 87 columns from the feed (e874b47
   seed 3, 67.52 MHz) and the mem reset net with a prefetch row FIFO's block
   RAM 72 columns from its write side (ec037c0 seed 1, clk_mem 92.1 MHz).
   Each of these three now has an RTL change that takes the hop out of one
   cycle. At 59809c1 seed 2 met every clock and signoff-checks. The
   committed seed 1, run again from the start, routed after 185 minutes of
   routing and missed clk_proc at 74.11 MHz: 133 of its 134 late register
   inputs are in the trackers of carriers 1 and 2, where the adder after a
   multiplier's product register was placed up to 51 columns from the
   multiplier, and its DCSC MODESEL path is 4.193 ns against 4.0. Seed 3 met
   every clock and sign-off after 272 minutes, and seed 4 had not finished
   (`runs/repairs-closure` section 6). 291bbed moves the product register
   into the fabric (section 7). Its seed 4 met every clock; seeds 2 and 3
   missed clk_proc and idx_clk, and the committed seed 1 missed clk_proc at
   70.50 MHz. The late paths were carrier 0's replica buffer write enable,
   carrier 1's power-meter square behind a multiplexer 5.32 ns from the
   phase register that selects it, and on every seed the index capture's
   lock decision (12.02 to 13.43 ns). 03050c0 and 6ae7fcb register the first
   two and shorten the logic of the third (section 8). 6ae7fcb met every
   clock on the committed seed 1 and on seed 4, but its seed 2 missed
   idx_clk at 67.20 MHz on the lock decision (14.88 ns through ten LUTs and
   three hops of 2.2 to 3.0 ns) and seed 3 did not finish routing (about
   86,000 arcs overused from 02:06 to 05:27 UTC). 3c6816f forms each count's
   restart from registers and the pins, with a register for the slot's
   window on the slot's carrier, and registers the buffer's ready count and
   the shared IFFT's boundary; on its six routed seeds, seeds 2, 3 and 4
   under either flow, every clock is met, idx_clk at 87.19 to 96.79 MHz, and
   the worst idx_clk paths are 10.33 to 11.47 ns, five of six from the pin
   registers through the sequence check. Where the committed seed 1 finished
   since 59809c1 it took 137 to 258 minutes; on 3c6816f it was still routing
   after four hours under either flow, its overuse falling slowly (50,297
   arcs without the MODESEL placement and 66,752 with it at 05:27 UTC), so
   the bar was met on the three other seeds of 3c6816f and not on the
   committed one (section 9). On ee78be8, main, the committed seed 1 met
   every clock after 95 minutes, seed 2 after 126 and seed 4 after 263,
   which meets the bar, while seed 3 stayed at about 222,000 arcs overused
   from 01:00 to 04:47 UTC (`runs/row-flush` section 3). Seed 1's paths of 291bbed through the shared IFFT's
   output index to the half flags and the position unit's frequency enables
   are not changed. Router2 stalled on 22cbafc, the HeAP placer left 246,000
   to 264,000 arcs overused on 2219fe6, and no region constraint legalised
   and routed better than the unconstrained static placer
   (`runs/timing-closure`). tools/floorplan.py, the region constraint of
   that record, is kept outside the flow and last ran at 8154890. Whether a
   seed routes within a few hours stays a matter of chance at this fill, so
   the bar is met with one seed unfinished and little margin in time.
3. Hold is analysed from each seed's SDF for every fabric clock, I/O
   register path and timed crossing (signoff-checks). The I/O registers'
   clock-to-output is taken as 0 ns, which nextpnr gives as 0.5 ns, so their
   slack is a lower bound. The edge clocks are checked to load only the
   gearing and the dividers, and the transfer inside the gearing rests on the
   assumed primitive behaviour of item 5 (`runs/edge-hold`). nextpnr's own
   hold report relates no two clocks of this design and takes the wrong sign
   between two clocks (`runs/signoff-checks`). nextpnr gives
   the global networks, ECLKSYNCB, ECLKBRIDGECS and CLKDIVF zero delay, so
   the skew between networks is taken from the routed clock nets alone.
4. A failed field load falling back to the golden image cannot be shown
   here, because it needs a device and its flash. The flash layout follows
   Lattice's dual-boot note and is checked by `make flash-test` and `make
   flash`, but not on hardware. ecpmulti 1.4 aborts on `--golden` with a
   single field image, so the jump record in the last page is written by
   `tools/flash_jump.py`. At the assumed default configuration clock of
   2.4 MHz the field image loads in 5.7 s and the golden image in 6.4 s.
5. The holdover switch relies on the DCSC, ECLKSYNCB and ECLKBRIDGECS
   behaviour of specification 12.2.4, and the stop and ALIGNWD paths on the
   ECLKSYNCB and CLKDIVF behaviour, which no Lattice document reached by
   this project states. They are held in the project's models only. The data
   sheet's PLL input, output and VCO ranges were read only as quoted on a
   secondary page, and the phase-detector and divider ranges are assumed
   (specification 12.1 and 16). Pulses of PLL_F's own reach clk_proc before
   a loss is detected, and a PLL_F edge in the last three clk_hold cycles
   before a forced move can shorten one clk_proc cycle.
6. The CORR_OWNER crossing relies on a routed skew below one mem period,
   checked by signoff-checks on the routed clock nets, which leave out the
   delays of the global networks themselves (item 3).
7. A watchdog restart is taken at the carrier's first boundary after its
   set, or 2,048 samples after the set when no boundary comes (specification
   10.4). The second rule is shown only by watchdog-stuck-s19, where the
   testbench stops a carrier's position by force, and that carrier is
   compared with the model only up to the force (`runs/watchdog-stuck`). A
   copy of the model that takes the restart at set + 2,048 followed the RTL's
   carrier bit for bit from the restart to the end, but the committed model
   cannot. A restart from the records starts up to a sample from the echo,
   because CAR_DELAY_FRAC fits the stamp phase of the first start only. In
   the model, restarts more than about 0.6 samples off mostly took 119,805 to
   177,403 samples to re-enter cancel mode at the loop settings of the case,
   against 24,191 to 55,294 for those within 0.55 (`runs/restart-return`),
   and the release RTL's restart in watchdog-stuck-s19 (0.75 samples off)
   took 137,684. A correlator result handed over but never taken is compared
   with the design's own result only, and CORR_OWNER with the model's once,
   at the end of a run.
8. Outages of 45 minutes (B = 1,050 at release 1.0's REACQ_RATE under the
   recovery rules, 15,090 at the reset value of specification 18.5) are not
   simulated at the top level; the model tests dr6_reacquire and dr11_frontend_anchor and the
   correlator's unit testbench show the bound at release 1.0's value, and
   the model's 45-minute cases (`make run-rate-outage`) have not run. Of twelve faults planted in copies of the
   correlator at de2cb58, the three that its unit testbench did not catch are
   equivalent. Two are proved so by yosys. The third adds receive-RAM writes
   that are always overwritten before the engine reads them, which rests on
   an argument from the code and a lockstep run, not on a proof
   (`make unit-tb-corr-planted`, `runs/corr-tb` section 4).
9. The SDRAM and index-bus pins are registered in their IOLOGIC cells
   (ioreg-check), but nextpnr times an IOLOGIC register with fixed figures
   and never the path to its pad, so their timing rests on the budgets of
   interface specification 3.5 and 4.3 and their assumed figures. The SDRAM
   keeps 1.747 ns of setup and 3.001 ns of hold at the part and 2.877 ns and
   1.121 ns on the read data. Release 1.0 takes the index bus on the rising
   edge through 59 taps of input delay and fails hold by 1.032 ns on an
   assumed 25 ps a tap. Main takes it on the falling edge with no delay, with
   2.559 ns of setup and 3.118 ns of hold, which rest on the ASIC's assumed
   duty cycle of 45 to 55% and the assumed global clock delay of 1.5 to 3.0
   ns. Its netlist has not been placed and routed to the release bar (item
   2). spi_miso changes 23 to 54 ns after spi_sck rises, not within 40 ns,
   and still leaves 34.7 ns of setup at a 10 MHz host (interface 5.1).
10. After an index-bus loss or an idx reset of 256 symbols or more the records
    are numbered short by a multiple of 256, and every running carrier moves
    its symbol number onto them at the first record after the return
    (specification 10.3). The move is exact while the round trip departs
    from the straight line of the tracked rate by less than 126 symbols
    (7.26 ms) over the loss, about 7 hours at the worst phase of a 5-degree
    orbit (specification 18.6, item 19). It is
    run at the top level after losses with the records missing (idxloss-s17,
    idxloss-long-s19) and after an idx reset of 290 symbols with the bus
    running on (reset-idx-long-s21). A stopped idx_clk (idxclock-s20) and a
    carrier enabled during the loss (idxclock-s20, reset-idx-mid-s23,
    reset-idx-long-s21) are run as well, and the carrier starts at the first
    record stamped after the return. Carrier 3 of reset-idx-long-s21 stays in
    converge mode after that start, in the design and the model alike, and the
    cause was not analysed. When idx_clk stops, the host's clock monitor holds
    the idx domain in reset until the clock runs again, so the capture relocks
    from scratch on the eight records after the return, and the first record
    of each carrier passes its sequence check. In idxclock-s20 the bus stays
    down until that relock, and in idxclock-near-s20, where the clock starts 16
    cycles before a record, the reset cuts that record and the capture relocks
    on the eight after it (`runs/idx-relock`). A stop too short for the monitor
    (under about 160 ns, 13 idx_clk cycles) makes no reset, costs the record
    that it cuts and moves the later ones by less than IDX_LATE, inside the
    capture's window. It was not run at the top level, and neither was an
    idx_clk stopped for 256 symbols or more.
11. The reset cases of top-tb (one per domain, and the idx and proc resets
    of reset-idx-mid-s23 and reset-proc-acquire-s22) watch every port while
    its domain is in reset and make a host read, write and read-back in the
    first mem cycle after each reset ends. A record word or stamp counts as
    taken in an idx reset only when the capture registered it in reset,
    because one registered in the cycle before meets the FIFO already in
    reset (reset-idx-mid-s23 cuts a record there). With `+first_transfer` a record starts in the first
    idx cycle after an idx reset (reset-idx-s14) and in the first idx cycle in
    which the record FIFO flushed by a mem reset takes again (reset-mem-s12),
    a record's stamp falls in the first cycle in which the stamp FIFO flushed
    by a proc reset takes again (reset-proc-first-s13), and a prefetch request
    reaches the mem side of its crossing in the first mem cycle after a mem
    reset. The carriers send a request only while the controller serves, so
    that request is driven by the testbench at the crossing, and no
    delay-buffer write can reach the controller in that cycle, because the
    mem reset flushes the record FIFO. In reset-tx-s16 the transmit side is
    watched in its own reset too. A transfer at the LVDS output is a rising
    edge of the frame pair (interface specification, section 2), and an edge
    that the framer decided in reset counts as one taken. The first frame
    after the reset must leave its pipeline delay (10.42 ns) after the
    framer's first cycle, with zero data. It is 22 bits long to the next edge,
    because the framer restarts at phase 0, one word into a frame, and the
    realignment then moves the phase. Specification 12.5 leaves the output
    undefined until that realignment, so the length is logged and not
    checked. A framer copy that runs on through its reset fails both checks
    (top-tb-case-break).
12. The tracker's unit testbench holds the last pilot of each window back, so
    a pilot table whose count completes early or late fails it
    (unit-tb-tracker-pilots). A table that counts 70 pilots by the last one
    through a wrong set of bins cannot be seen at the tracker's ports.
13. io-pnr follows each edge clock from its gearing cells to its ECLKSYNCB on
    edge-clock wires, and a lane moved into the next bank fails it, but no
    routing through the fabric was produced to fail it. The bound of four
    samples lost in the receive gearing at a front-end loss is met with no
    sample to spare in every outage case.
14. top-tb-frontend holdover-s11 failed one of its checks at 8704887, with
    one fetch 332 ns before the front-end loss without a frame edge of its
    own. The frame was the one that the gear reset cuts at the holdover entry,
    and the testbench's pipe check excused a cut fetch only at a realignment
    until 1bbd355, which a bisection named as the commit that cleared it
    (`runs/holdover-fetch`). No case puts a fetch in flight at the entry with
    PLL_F running on.
15. The full-length run covers one clock seed and 0.9 s, with 0.15 s of
    steady state, and no fault, reset or outage during it. It reads the
    correlator-register lines but holds CAR_ACQ to the model only in the
    short runs' replay. Its planted-fault test (`make top-full-check-test`)
    reads the log that top-full writes, so it runs in the release after
    top-full and not in make ci. The release of 9d8132e ran without it, and
    it has not yet run inside a release. The golden image testbench's own
    oscillator still rounds each half period to 1 ps, and the front-end
    offsets of the top-level clock seeds step by 2 ppm, so the 18 seeds cover
    -19 to +15 ppm.
16. The crossing check fails a synchronizer whose first flop takes two
    registers of another clock through logic, unless the row of specification
    12.4 states that one bit changes at a time, which the check takes from the
    text and does not prove. A pad ahead of a first flop counts as a source
    of its own and must be named by a pad line. The rst_n pad meets one
    register of another clock ahead of the idx, rx and tx reset-request
    synchronizers, and its row of specification 12.4 states why a glitch
    there can only shorten an asserted request, which the check again takes
    from the text. On seed 1 of 9d8132e, placed and routed here, the check
    passed 77 of 77 with the row and failed those three synchronizers without
    it (71 passed, 3 failed), and the routed crossing case of signoff-faults
    fails without the pad line and without the stated reason. Seeds 2 to 4
    were not checked again.
17. Each record is logged with the capture's carrier check, which fails
    before the lock, so the model stores the records of a relock invalid as
    the design does. relock-s6 has a carrier start from the record that
    completes a relock, stamped one sample after the return, and the replay
    requires it taken (`runs/relock-record`). idxclock-s20, whose carrier 3 starts just after a return,
    failed three checks without it. reset-proc-acquire-s22 takes correlator
    results after a processing reset, and they equal the model's. The model's
    reset of REACQ_RATE at a processing reset cannot change a result while the
    mem domain resends REACQ_RATE with the carriers' sets, because a re-entry
    needs a carrier started after the reset and a fault after that start, and
    by then both hold the resent value. No case shows the reset to matter.
18. The recovery rules of specification 9.3 and 10.3 to 10.6 are in the
    model and the RTL, with the tests named in design review DR-11 and
    DR-13. The model tests fast-forward all but the last round trip of an
    outage or a wait, and the top level simulates outages of 200,000 samples
    and a start 17 ms after the CAR_DELAY write, with REACQ_RATE raised so
    that the span covers one window. No top-level case restarts a carrier
    from a stale CAR_DELAY through a processing reset or the watchdog. A
    carrier takes the origin of CAR_DELAY where it applies the set
    (specification 10.5), but a scenario of the model alone gives the model
    the age word at the write's stamp, which differs for a running carrier;
    the replay gives it at the applied sample. The correlator takes 2,915
    logic cells out of context against 2,500 (a listed miss), because the
    start's span reads three more words per carrier bit by bit. A start more
    than 162.9 days after the last CAR_DELAY write is not covered, because
    CAR_DELAY_AGE saturates there. A front-end outage that overlaps an
    index-bus loss of 256 symbols or more is re-anchored on the records
    after it, so its renumbering is not needed, but no case runs it.
19. After an index-bus loss of 7.25 to 7.58 hours that ends at the worst
    phase of a 5-degree orbit, with the position-rate noise beyond two
    standard deviations, the record renumbering can be a multiple of 256
    symbols off while the outward search still reaches less than 129
    symbols, so the carrier stays in acquire mode until the host acts
    (specification 18.6). The figures come from the linear loop model of
    `model/analysis`, not from a run of the model.
20. The Doppler-rate estimate nu is updated from the first window after the
    frequency-locked part, while the phase and the gains are still pulled
    in, so every entry into converge mode (the start, each re-entry after a
    fault, each timeout) kicks nu by several to tens of Hz/s, which decays
    with about the time constant of nu. In run-rate-30db at k_rate 11 the
    mean rate error over the last 30 s of 100 s was up to 2.58 Hz/s, against
    0.048 Hz/s rms by specification 18.3, which leaves the kick out
    (`runs/model-rate-doppler` section 3). The reset k_rate of 12 halves the
    kick and doubles its decay time, and has not been run. A fault within a few minutes
    of an entry therefore extrapolates the frequency with that error, up to
    the 5 kHz limit. A scaled 45-minute index-bus loss 2 s after the start
    (Ka, one carrier, not kept) went into the loss with nu at -32 Hz/s; it
    reacquired only because the frequency was already near the limit.
21. The frequency-locked part of release 1.0 can run the frequency to the
    alias at half the symbol rate when the echo starts near the 5 kHz limit.
    Carrier 3 of run-rate-30db (Ka, +4,991 Hz) did so, and reached cancel
    mode only after the converge timeout, at 2.58 s against 0.64 to 0.69 s
    for the others (`runs/model-rate-delay` section 3).
22. Specification 18.2 gives 3.73 degrees as the largest Ka inclination with
    no oscillator offset, where the orbit's Doppler is 5,004 Hz by the
    channel of 18.1. The exact limit is 3.727 degrees, and the model's cases
    use 3.72 degrees (4,991 Hz).
23. Settings at the edges of the supported loop region of specification
    18.4 need not reach cancel mode. In run-rate-edges (10 s, k_rate 9) the
    fast corner, the slow corner and the fast gain LMS stayed in converge
    mode with estimates of 19.9, 13.8 and 23.2 dB, and the reset gains with
    ki_phi 4 held 29.51 dB (`runs/model-rate-edges`, a listed miss).
24. The configuration set of eleven words reaches cfg_update 28 proc
    cycles after its write in host-test (25 at release 1.0 with nine words),
    which interface specification 6.2 now states. The bound of 300 cycles
    when other sets are owed was not measured again. The carrier
    alone misses 107 MHz on two of four seeds, on paths of release 1.0 (the
    residual feed's FIFO read), and its worst seed is 8 MHz below release
    1.0's, which misses one seed too (`runs/doppler-rate-rtl` section 3).
    A CAR_LOOP, CAR_SEQUENCE or CAR_THRESH write in a running carrier took
    effect in the tracker one window earlier than in the model in release
    1.0. The carrier now gives the tracker the fields in force at each
    window's end, and only rate-s6, through CAR_RATE, writes a tracker field
    in a running carrier.
25. The golden image is built from the same sources, so its netlist on main
    differs from release 1.0's. It was synthesized, placed and routed again
    at 59809c1 with every clock met, on seed 1 only, which is its flow, and
    its flash image was checked with a field bitstream of seed 2, not of the
    committed seed (`runs/repairs-closure`). At 6ae7fcb and 3c6816f it packs
    to the same bitstream as at 291bbed. Main's flow places MODESEL's
    register in the golden image too, where it meets every clock on seed 1
    (clk_proc 186.60 MHz), and its flash image with the field bitstream of
    seed 3 of 3c6816f passes make flash. At ee78be8 the golden image meets
    every clock on seed 1 (clk_proc 186.6 MHz, clk_mem 155.7), and its flash
    image with the field bitstream of the committed seed 1 passes make flash,
    22 of 22 (`runs/row-flush`).

## Layout

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the design, one folder per unit |
| `model/` | Bit-exact C++17 model, channel generator, vector writer and model tests, and in `model/analysis` the programs behind the tables of specification section 18 |
| `tb/` | Testbenches and the behavioural models of the ECP5 primitives, the SDRAM, the ASIC index bus, the SPI host and the LVDS ends |
| `tests/cases/` | Scenario files written by the project |
| `flow/` | Pin table, constraints and flow scripts |
| `tools/` | Table generator, CI runner and report tools |
| `doc/` | Specification, interface, design review, hand-off (pins, clocks, resets, floorplan, timing), vector formats |
| `runs/` | Records of the runs that decided something |
