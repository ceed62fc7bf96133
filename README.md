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
`tests/known_misses.txt` with their reason. They still run in CI, and CI fails
if one of them starts to pass or if any other check fails.

The main targets are listed below.

| Target | What it does |
|---|---|
| `make model` | Builds the bit-exact C++ model `build/model/gy_model` |
| `make model-tests` | Model tests written from the specification |
| `make run-30db` | The 30 dB run: four carriers, 250 to 280 ms round trips, 2 s of steady state |
| `make top-tb` | Top-level testbench, bit for bit against the model on short frames |
| `make top-tb-frontend` | Front-end outages through running carriers, restarted through the correlator |
| `make top-tb-long` | Longer top-level runs on more clock seeds, and an index-bus loss of 302.5 ms that simulates for about 40 minutes (in `make full`) |
| `make unit-tb-corr` | Correlator unit testbench against the model's correlation and the rules of specification section 9 |
| `make corr-ooc` | The correlator placed and routed alone on seeds 1 and 2 |
| `make synth pack` | Whole-design synthesis and packing for the device |
| `make ioreg-check` | Every SDRAM and index-bus register in the IOLOGIC of its pad, in the packed netlist, with its clock edge, and each index-bus register with no input delay and one fabric register behind it |
| `make area-report` | Resources and packed logic cells per unit of the whole-design netlist |
| `make pnr`, `make pnr-seeds` | Place and route on the committed seed, or on four seeds side by side; `PNR_FLAGS=--timing-allow-fail` keeps the result of a missed clock for reading |
| `make bitstream`, `make placement` | The bitstream and the placement picture of the committed seed |
| `make top-golden` | Golden image testbench, and its output against the field image's on the same seeds |
| `make golden-synth`, `golden-pnr`, `golden-bitstream`, `golden-placement` | The same stages for the golden image, in `build/golden` |
| `make flash` | Configuration flash image of the field and golden bitstreams and its check; `FIELD_BIT=<file>` names a field bitstream other than that of `make bitstream` |
| `make flash-test` | The flash check against an image that passes and nine broken copies |
| `make top-full` | The whole RTL for 0.9 s at the round trips of long-30db, from power-up to cancel mode and past the delay buffer's wrap, bit for bit with the model, with suppression, rates and buffer figures (about two hours on one core) |
| `make top-gate` | The synthesized netlist of short-nominal until every carrier is in cancel mode, against the RTL run |
| `make signoff-checks` | Hold from each seed's SDF, every routed cross-clock path against specification 12.4, and the index bus's half-cycle transfer against interface 3.5 |
| `make clock-check`, `make budget-check` | The clock constraints against specification 12.1, and every derived figure of the interface budgets |
| `make region-report ROUTED=<routed.json>` | Placed cells per unit and device quadrant |
| `make full` | Every full-size run (place and route, long runs, coverage, gate-level smoke) |
| `make release` | Every full-size target from a clean checkout and an empty build folder, with place and route and its sign-off in one chain |

`build/` may be a link to a folder outside the checkout. Every stage is rebuilt
from committed files.

## Status

This is release 1.0. Its RTL is that of commit 9d8132e, which `make release`
synthesized, placed, routed and simulated from a clean checkout
(`runs/release-1.0`). The commits after it change the model, testbenches,
make files, documents and run records, and b8637e8 takes the index bus on the
falling edge of idx_clk with no input delay (known issue 9). The figures below
come from that release run unless another commit or run is named.

| Requirement | Status | Figure and run |
|---|---|---|
| At least 30 dB of echo suppression on every carrier | Met in the model and in the RTL | Model: 36.25, 35.52, 35.41 and 35.54 dB over 2.15 s of steady state, 250 to 280 ms round trips, 20 ppm, 10 ns/s and 5 kHz (run-30db). RTL: 36.53, 35.61, 35.67 and 36.00 dB measured from the design's own output over 0.15 s of steady state (top-full) |
| RTL bit for bit against the model | Met on every case run | top-tb: 19 cases on 18 clock seeds, every output, replica tap, window, record take, correlator result and register word, 768 passed, 0 failed (make ci at a9d6e32); top-tb-long 295 passed on 9d8132e and 295 passed on main with the model of 90a649b (idxloss-long-s19 rerun alone, because an earlier run left running had written into its folder); top-full every output of four carriers for 0.9 s |
| Stated rates at full length | Met in simulation | 0.9 s of the whole RTL at the round trips of long-30db on one clock seed: samples in and out at 20.000420 MS/s per carrier (+21 ppm, the seed's offset), index bytes 14.581 to 14.585 MB/s, SDRAM 29.445 M words/s written and 29.446 M read, 8,205.5 refreshes per 64 ms, every carrier reading wrapped rows from 723 to 752 ms, smallest prefetch lead 22.62 us, FIFO peaks 88 of 512 and 129 of 256, latency 13.978 samples; 60 of 60 checks passed, 8,400 s on one thread (top-full) |
| Constant latency, equal on all carriers, at most 64 samples | Met in simulation | 13.979 samples on every carrier with the testbench clocks at their set offsets, unchanged through relocks, outages, single-domain resets and every top-level run (top-tb, top-full) |
| Index-bus loss to pass-through within one symbol | Met in simulation | 15.92 us after a cut at the worst point of the schedule, against 57.6 us (top-tb) |
| Front-end clock loss: quiet output clocked from the local source | Met in simulation | Holdover within 16 word clocks, the output clock held at most 80 ns at each select move, whether PLL_F's output runs on, stops or ends in a runt (`runs/io-clocks`, `runs/holdover`); outages at the pins with running carriers, zero in holdover (top-tb, top-tb-frontend) |
| Either loss flagged and reacquired without the host | Met in simulation | Front-end outages of 3,000 and 200,000 samples, the second with a 1,300-sample delay step; two index-bus stalls; index-bus losses of 302 symbols and 302.5 ms whose records were numbered 256 and 5,120 short (top-tb, top-tb-frontend, top-tb-long, `runs/idxloss`) |
| Golden image that boots when a field image fails to load | Met in simulation; fallback not shown on a device | Output equal to the field image's through two outages (`runs/golden`); the flash image of the field bitstream of 9d8132e, seed 1, and the golden bitstream is checked by make flash, 22 passed (`runs/release-1.0`) |
| Every port with its pin and I/O standard, LVDS left and right at 2.5 V | Met | 83 balls against the package database, one supply per bank (pins-check, `doc/handoff.rst`) |
| About 52,600 LUTs | Not met | 68,356 logic cells (81.7%), 47,168 flip-flops, 149 EBR and 117 multipliers at 9d8132e, 30% above the estimate |
| Every clock met, hold included, on the committed seed and on two of the three others | Met on all four seeds | 9d8132e, static placer and router1: clk_proc 83.34, 84.45, 89.70 and 85.75 MHz on seeds 1 (committed) to 4, clk_mem 108.15, 107.50, 108.74 and 109.28, idx_clk 99.07 to 105.34, clk_rx 148.39 to 169.15, clk_tx 133.14 to 146.82 (pnr-seeds, `runs/release-1.0`). Hold met on every fabric clock, I/O register path and timed crossing of the four seeds (worst 0.250 ns, from the receive gearing with its clock-to-output taken as 0 ns); the edge clocks load only the gearing and the dividers, whose inner transfer rests on assumed primitive behaviour (signoff-checks, `runs/edge-hold`, known issues 2, 3 and 5) |
| Every clock crossing listed, synchronized and bounded in the routed delays | Met on the four seeds | Every one of 558 cross-clock register inputs on each of the four seeds of 9d8132e maps to a row of specification 12.4 within its bound, none of the 531 that nextpnr times missed, and every synchronizer's first flop takes one register of the other clock (signoff-checks, `doc/handoff.rst` section 5, `runs/sync-logic`) |
| A timing budget for each external interface, assumed figures marked | Met | Interface specification 2.1, 2.2, 3.5, 4.3 and 5.1 and the hand-off. The index bus, taken on the falling edge since b8637e8, keeps 2.559 ns of setup and 3.118 ns of hold on its assumed figures, where the release's rising-edge capture behind 59 taps failed hold by 1.032 ns (known issue 9, `runs/idx-falling-edge`) |
| Testbench line coverage of at least 90% | Met | 97.6% of 4,226 lines (top-coverage) |
| Netlist smoke test | Met | The netlist of 9d8132e runs short-nominal until all four carriers are in cancel mode, every output word (268,739), SDRAM pin hash, register access and irq edge equal to the RTL run, which itself equals the model, 57 passed, 0 failed (top-gate) |
| No unknown control output after reset (four-state run) | Met | top-xcheck 37 passed, 0 failed |
| Bitstream packs | Met | The bitstream of the committed seed 1 of 9d8132e packs, 1,727,782 bytes (make bitstream, make flash) |
| Each reset alone in mid-traffic, and an access in the first cycle after it | Met at the top level, except the transmit side in its own reset | Every domain reset at the top level with its ports watched and a host access in the first mem cycle after it, a record in the first idx cycle after an idx reset and after the FIFO flushes of a mem and a proc reset, and a prefetch request in the first mem cycle after a mem reset; a record stamped after a proc reset but before the resent configuration starts no carrier (specification 10.2), in the RTL and the model alike (top-tb, `runs/first-cycle`, known issue 11) |
| Unit timing out of context, a third above the clock | Met | Residual transform 144.7 and 145.2 MHz, tracker 111.2 and 111.6, carrier, correlator, host and memory met (fft-ooc, track-ooc, carrier-ooc, corr-ooc, host-pnr, mem-ooc) |
| Three planted faults caught, one in the flow settings | Met | P1 to P7 of `tests/planted_faults.tsv`, P1, P6 and P7 in the constraints (planted-faults 6 of 6) |
| Doppler-rate release | Not started | |

The CI targets were run on main by `make ci` at a9d6e32 (52 of 52 targets passed, top-tb 768 and top-tb-frontend 125 checks, 20 minutes with the synthesized netlist cached). The commits after it change documents and run records, and 435cf48 makes the replay and the full-length check take their model events from one helper. make ci did not run after it. Its replay gave byte-identical output on the 29 logs of the last top-level runs, and its full-length check on the release log, and top-lint, top-full-lint and top-replay-log-test passed.

## Known issues

Each item below is also a listed miss in `tests/known_misses.txt` where a
check shows it.

1. The design is 30% above the estimate of 52,600 LUTs, and the transform and
   the tracker are each above their unit estimates (fft-ooc 5,698 logic cells
   against 3,200, track-ooc 4,647 against 2,400, both listed misses). Every
   unit had an area pass that kept the arithmetic bit-exact, and two replica
   IFFTs are shared between carrier pairs (specification section 15). Stage 3
   of the replica IFFTs on multipliers would save 575 logic cells per engine
   for 8 more multipliers, but such a netlist has not been placed and routed.
2. At the release netlist (9d8132e, 68,356 logic cells) every clock was met
   on all four seeds, with 4.2% to 12.1% margin on clk_proc and 7.5% to 9.3%
   on clk_mem. The worst clk_proc paths are long hops inside one carrier, such
   as carrier 2's copy of the sample strobe placed 34 columns from its loads
   (seed 1) and carrier 1's tracker multiplier 88 columns from its registers
   (seed 2). The Doppler-rate release adds about 3,300 cells and has little
   room. On 22cbafc, which differed by the gray FIFO request registers, seed 3
   had missed clk_proc at 73.41 MHz and the seeds took 44 to 173 minutes,
   against 50 to 66 on 9d8132e, with no cause of the difference shown.
   Router2 stalled at 11,000 to 15,000 overused arcs on every seed of 22cbafc,
   and no region constraint legalised and routed better than the
   unconstrained static placer (`runs/timing-closure`, `runs/release-1.0`).
   b8637e8, whose RTL differs from 9d8132e in the index-bus capture alone,
   missed clk_proc at 70.95 MHz on seed 1, on a path from carrier 1's tracker
   registers to a multiplier 89 columns away, and met every other clock. Its
   seeds 2 to 4 were not routed (`runs/idx-falling-edge`).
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
   compared with the model only up to the force (`runs/watchdog-stuck`). The
   restarted carrier took 205,653 samples to re-enter cancel mode against
   70,246 from its first start, and the cause was not analysed. A correlator
   result handed over but never taken is compared with the design's own
   result only, and CORR_OWNER with the model's once, at the end of a run.
8. Outages of 45 minutes (B = 539 at the reset REACQ_RATE) are not simulated
   at the top level; the model test dr6_reacquire and the correlator's unit
   testbench show the bound. Of twelve faults planted in copies of the
   correlator at de2cb58, the three that its unit testbench did not catch are
   equivalent. Two are proved so by yosys. The third adds receive-RAM writes
   that are always overwritten before the engine reads them, which rests on
   an argument from the code and a lockstep run, not on a proof
   (`make unit-tb-corr-planted`, `runs/corr-tb` section 4).
9. The SDRAM and index-bus pins are registered in their IOLOGIC cells, 51 of
   51 (ioreg-check), but nextpnr times an IOLOGIC register with fixed figures
   and never the path to its pad, so their timing rests on the budgets of
   interface specification 3.5 and 4.3 and their assumed figures. The SDRAM
   keeps 1.747 ns of setup and 3.001 ns of hold at the part and 2.877 ns and
   1.121 ns on the read data. The index bus is taken on the falling edge of
   idx_clk with no input delay and keeps 2.559 ns of setup and 3.118 ns of
   hold, at an assumed duty cycle of 45 to 55% for the ASIC's clock and an
   assumed global clock delay of 1.5 to 3.0 ns, neither of which was found in
   a document. nextpnr takes every IOLOGIC register as rising-edge, so it
   times the transfer to the fabric register against a full period and may
   place that register far from its pad. The half-cycle check of
   signoff-checks bounds the transfer against 5.325 ns in the SDF, and on seed
   1 of b8637e8, the only seed routed, the fabric registers of idx_valid and
   idx_sor were placed 3.2 ns of route away, leaving 1.564 ns. Simulation
   cannot show the capture edge, because the testbench's ASIC model changes
   the bus at the rising edge, where either edge takes the same word, so the
   edge is held by ioreg-check and budget-check alone
   (`runs/idx-falling-edge`). spi_miso changes 23 to 54 ns after spi_sck
   rises, not within 40 ns, and still leaves 34.7 ns of setup at a 10 MHz host
   (interface 5.1).
10. After an index-bus loss or an idx reset of 256 symbols or more the records
    are numbered short by a multiple of 256, and every running carrier moves
    its symbol number onto them at the first record after the return
    (specification 10.3). The move is exact while the round trip changes by
    less than 126 symbols (7.26 ms) over the loss, 8.4 days at 10 ns/s. It is
    run at the top level after losses with the records missing, not after an
    idx reset, a stopped idx_clk or a carrier enabled during the loss.
11. The five reset cases of top-tb watch every port while its domain is in
    reset and make a host read, write and read-back in the first mem cycle
    after each reset ends. With `+first_transfer` a record starts in the first
    idx cycle after an idx reset (reset-idx-s14) and in the first idx cycle in
    which the record FIFO flushed by a mem reset takes again (reset-mem-s12),
    a record's stamp falls in the first cycle in which the stamp FIFO flushed
    by a proc reset takes again (reset-proc-first-s13), and a prefetch request
    reaches the mem side of its crossing in the first mem cycle after a mem
    reset. The carriers send a request only while the controller serves, so
    that request is driven by the testbench at the crossing, and no
    delay-buffer write can reach the controller in that cycle, because the
    mem reset flushes the record FIFO. The transmit side is not watched during
    its own reset.
12. The tracker's unit testbench holds the last pilot of each window back, so
    a pilot table whose count completes early or late fails it
    (unit-tb-tracker-pilots). A table that counts 70 pilots by the last one
    through a wrong set of bins cannot be seen at the tracker's ports.
13. io-pnr follows each edge clock from its gearing cells to its ECLKSYNCB on
    edge-clock wires, and a lane moved into the next bank fails it, but no
    routing through the fabric was produced to fail it. The bound of four
    samples lost in the receive gearing at a front-end loss is met with no
    sample to spare in every outage case.
14. top-tb-frontend holdover-s11 failed one of its checks at 8704887 with
    the testbench clocks at their set offsets: one fetch, 332 ns before the
    front-end loss, had no frame edge of its own, while every output and
    replica sample equalled the model. It has passed since c324427 (make ci),
    but neither the cause nor the change that cleared it was traced.
15. The full-length run covers one clock seed and 0.9 s, with 0.15 s of
    steady state, and no fault, reset or outage during it. It reads the
    correlator-register lines but holds CAR_ACQ to the model only in the
    short runs' replay, and its planted-fault test (`make
    top-full-check-test`) reads the log that top-full writes, so it is in
    neither make ci nor the release. The golden image testbench's own
    oscillator still rounds each half period to 1 ps, and the front-end
    offsets of the top-level clock seeds step by 2 ppm, so the 18 seeds cover
    -19 to +15 ppm.
16. The crossing check fails a synchronizer whose first flop takes two
    registers of another clock through logic, unless the row of specification
    12.4 states that one bit changes at a time, which the check takes from the
    text and does not prove. The rst_n pad meets one register of another
    clock ahead of three reset-request synchronizers and is not counted.
17. The replay tells the model that records arriving before the idx relock
    are valid, while the design stores them invalid. No case takes such a
    record, so nothing fails. No case takes a correlator result after a
    processing reset, and no case shows the model's REACQ_RATE reset at a
    processing reset to matter (`runs/first-cycle`).

## Layout

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the design, one folder per unit |
| `model/` | Bit-exact C++17 model, channel generator, vector writer and model tests |
| `tb/` | Testbenches and the behavioural models of the ECP5 primitives, the SDRAM, the ASIC index bus, the SPI host and the LVDS ends |
| `tests/cases/` | Scenario files written by the project |
| `flow/` | Pin table, constraints and flow scripts |
| `tools/` | Table generator, CI runner and report tools |
| `doc/` | Specification, interface, design review, hand-off (pins, clocks, resets, floorplan, timing), vector formats |
| `runs/` | Records of the runs that decided something |
