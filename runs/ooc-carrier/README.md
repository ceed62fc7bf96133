<!-- ======================================================================= -->
<!-- README.md : out-of-context timing of one carrier                         -->
<!-- ======================================================================= -->

# Carrier Out-of-Context Timing

## 1 Design

One carrier (module `carrier`) contains the replica path, the tracker and the
configuration latch. The replica path holds the position and mode stage, the
replica IFFT with its ping-pong buffer, the 12-tap interpolator, the NCO and
rotator, the subtractor and power meters, and the window feed with its flush
FIFO and residual FFT. Everything runs on `clk_proc` (80 MHz). A unit timed
alone must reach about 107 MHz, a third above its clock, to leave room for
the full design.

The runs use the flow below. `make carrier-ooc` runs it on seeds 1 and 2
side by side.

    yosys -p "read_slang -DSYNTHESIS <fft> <track> <replica> carrier.sv --top carrier;
              synth_ecp5 -nowidelut -top carrier -json carrier.json"
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static
                 --seed <s> --json carrier.json --freq 107 --report report.json

The transform engine and the tracker were taken from the working tree as they
stood at each run, so their share of the figures moves between runs.

## 2 Results

The table below gives the routed Fmax of `clk_proc` for each run and seed,
with the two ends of the worst path.

| Run | Seed | Fmax (MHz) | Worst path                                             |
|-----|------|-----------:|--------------------------------------------------------|
| 1   | 1    | 55.86      | `latch_slot` to `replica.position.next_symbol`         |
| 1   | 2    | 62.13      | `replica.position.bnd_hit` to `replica.position.next_symbol` |
| 2   | 1    | 80.12      | `write_pending` to `replica.position.acq_lag_quot` (CE) |
| 2   | 2    | 76.56      | `write_pending` to `replica.position.pend_symbol` (CE) |
| 3   | 1    | 85.63      | `tracker.build_pending_symbol` to `tracker.b_avg` (CE) |
| 3   | 2    | 83.96      | `tracker.build_pending_symbol` to `tracker.b_avg` (CE) |
| 4   | 1    | 90.95      | `tracker.res_bin_q` to `tracker.desc_pilots`           |
| 4   | 2    | 85.57      | `tracker.upd_symbol` to `replica.position.pend_symbol` (CE) |
| 5   | 1    | 95.07      | `replica.position.hold_symbol` to `replica.position.cand_symbol` (CE) |
| 5   | 2    | 84.56      | `replica.position.hold_symbol` to `replica.position.cand_symbol` (CE) |
| 6   | 1    | 100.47     | `tracker.build_sym` to `tracker.fetch_count`           |
| 6   | 2    | 91.02      | `replica.strobe_delay` to `replica.interp.product_im`  |
| 7   | 1    | 94.71      | `tracker.res_bin_q` to `tracker.desc_pilots`           |
| 7   | 2    | 85.19      | `tracker.res_bin_q` to `tracker.desc_pilots`           |
| 8   | 1    | 95.92      | `tracker.res_bin_q` to `tracker.desc_pilots`           |
| 8   | 2    | 93.52      | `tracker.res_bin_q` to `tracker.desc_pilots`           |
| 9   | 1    | 95.92      | `tracker.res_bin_q` to `tracker.desc_pilots`           |
| 9   | 2    | 93.52      | `tracker.res_bin_q` to `tracker.desc_pilots`           |
| 10  | 1    | 93.69      | `tracker.alu.state` to `tracker.alu.acc`               |
| 10  | 2    | 99.30      | `tracker.alu.state` to `tracker.alu.thr_pass`          |
| 11  | 1    | 103.40     | `tracker.alu.state` to `tracker.alu.acc`               |
| 11  | 2    | 91.69      | `replica.buffer.half_symbol` to `replica.position.converge_count` (CE) |
| 12  | 1    | 94.38      | `tracker.build_sym` to `tracker.fetch_count` (CE)      |
| 12  | 2    | 92.82      | `replica.position.pend_slot` to `replica.position.ahead_step` |
| 13  | 1    | 99.52      | `tracker.alu.state` to `tracker.alu.thr_pass`          |
| 13  | 2    | 94.48      | `tracker.alu.state` to `tracker.alu.thr_pass`          |

Run 8 was made on commit 7ac0ce9, which adds the cancel-entry meter guard; it
used 25,229 logic cells and 20,692 flip-flops. Run 9 repeats it on commit
d995018, where the area pass of the replica path starts, and gives the same
figures. Runs 10 to 13 were made during that pass, on commits b426179,
43bcc3b, c70a84e and d4cbd8e, with the tracker and the transforms of d995018.

Runs 1 and 7 report, for seed 1:

    run 1: ERROR: Max frequency for clock 'clk_proc': 55.86 MHz (FAIL at 107.00 MHz)
           Info: 6.02 ns logic, 11.88 ns routing
    run 7: ERROR: Max frequency for clock 'clk_proc': 94.71 MHz (FAIL at 107.00 MHz)
           Info: 3.01 ns logic, 7.55 ns routing

The replica path was also timed without the two transform engines, which were
replaced by a register stand-in, to find its own worst paths. The results are
listed below.

| Sources            | Seed | Fmax (MHz) | Worst path                                   |
|--------------------|------|-----------:|----------------------------------------------|
| Run 3 sources      | 1    | 101.05     | `window.centre_symbols` to `window.centre_offset` |
| Run 3 sources      | 2    | 102.17     | `position.symbol` to `interp.refill`         |
| Run 4 sources      | 1    | 115.02     | `strobe_delay` to `interp.product_re`        |
| Run 4 sources      | 2    | 111.42     | `position.running` to `position.pend_symbol` |
| Run 6 sources      | 1    | 118.04     | `latch_slot` to `interp.product_re`          |
| Run 6 sources      | 2    | 118.11     | `latch_slot` to `interp.product_re`          |
| Commit 43bcc3b     | 1    | 117.14     | `position.symbol` to `window.count` (CE)     |
| Commit 43bcc3b     | 2    | 126.50     | `buffer.half_ok` to `position.converge_count` (CE) |
| Commit d4cbd8e     | 1    | 127.88     | `strobe_delay` to `rotator.replica_im`       |
| Commit d4cbd8e     | 2    | 123.21     | `position.symbol` to `window.active`         |

## 3 Utilization

The utilization of one carrier in runs 1, 7, 9 and 13 is given below against
the requirements' estimate for the same units (two transforms, one tracker,
the rotator and interpolator, and the subtractor and meters).

| Resource      | Run 1  | Run 7  | Run 9  | Run 13 | Device | Estimate per carrier |
|---------------|-------:|-------:|-------:|-------:|-------:|---------------------:|
| TRELLIS_COMB  | 26,262 | 25,204 | 25,229 | 22,907 | 83,640 | 10,900 LUTs          |
| TRELLIS_FF    | 24,681 | 20,688 | 20,692 | 18,876 | 83,640 | -                    |
| DP16KD        | 28     | 26     | 26     | 29     | 208    | 24                   |
| MULT18X18D    | 32     | 33     | 33     | 33     | 156    | 28                   |
| TRELLIS_RAMW  | 55     | 82     | 82     | 125    | 10,455 | -                    |

The replica path alone, synthesized with the register stand-in for the
engines, takes the amounts below, each unit synthesized on its own and the
whole path with its glue. The estimate for these units is 2,100 LUTs, 4 to 6
block RAMs and 8 multipliers. Every CCU2C counts as two TRELLIS_COMB, so the
whole path is 6,657 TRELLIS_COMB after packing.

| Unit               | LUT4 | CCU2C | FF    | DP16KD | MULT18X18D |
|--------------------|-----:|------:|------:|-------:|-----------:|
| Position and mode  | 1474 | 495   | 1781  | 0      | 0          |
| Buffer and fetch   | 528  | 103   | 340   | 3      | 0          |
| Interpolator       | 880  | 138   | 839   | 2      | 6          |
| Rotator            | 405  | 81    | 194   | 1      | 2          |
| Window             | 194  | 93    | 289   | 0      | 0          |
| Output and meters  | 526  | 126   | 368   | 0      | 2          |
| Flush FIFO feed    | 148  | 50    | 222   | 1      | 0          |
| Whole replica path | 4073 | 1088  | 4481  | 7      | 11         |

The area pass brought the replica path without the buffer and the IFFT from
5,814 to 3,145 LUT positions and from 4,195 to 2,459 flip-flops, against a
goal of 3,300 and 2,500. The figures below come from one flow for every
commit: `synth_ecp5 -nowidelut -noflatten` of `replica_path` with the
register stand-in for the engines, each unit counted in its place in the
path. LUT positions are LUT4 plus two for each CCU2C plus one for each
TRELLIS_DPR16X4. The buffer (740 to 753 positions, 293 FF, 3 DP16KD) is left
out of the totals, because its IFFT is being moved out of it. Synthesized
flat, the path less the buffer alone and the stand-ins comes to 3,120
positions and 2,390 FF at d4cbd8e.

| Unit               | Positions d995018 | FF d995018 | Positions d4cbd8e | FF d4cbd8e | DP16KD     | MULT18X18D |
|--------------------|------------------:|-----------:|------------------:|-----------:|-----------:|-----------:|
| Position and mode  | 2,502             | 1,781      | 1,344             | 714        | 0          | 0          |
| Interpolator       | 1,189             | 917        | 485               | 541        | 2 to 5     | 6          |
| Output and meters  | 778               | 368        | 392               | 332        | 0          | 2          |
| Rotator            | 567               | 194        | 328               | 194        | 1          | 2          |
| Window             | 382               | 289        | 225               | 209        | 0          | 0          |
| Flush FIFO feed    | 242               | 199        | 223               | 192        | 1          | 0          |
| Correlator lag     | 19                | 50         | 19                | 50         | 0          | 1          |
| Path glue          | 135               | 397        | 129               | 227        | 0          | 0          |
| Total              | 5,814             | 4,195      | 3,145             | 2,459      | 4 to 7     | 11         |

The position stage now holds 43 TRELLIS_DPR16X4 (the loop-update fields and
the usable-window symbols), counted in its positions above. The totals after
each commit of the pass are listed below.

| Commit  | Positions | FF    | DP16KD | TRELLIS_DPR16X4 |
|---------|----------:|------:|-------:|----------------:|
| d995018 | 5,814     | 4,195 | 4      | 0               |
| 75b01c3 | 5,326     | 3,869 | 7      | 0               |
| 7a6ede3 | 4,592     | 3,474 | 7      | 0               |
| ac571dd | 3,702     | 2,724 | 7      | 39              |
| b426179 | 3,388     | 2,486 | 7      | 43              |
| 43bcc3b | 3,302     | 2,482 | 7      | 43              |
| 5084836 | 3,285     | 2,475 | 7      | 43              |
| c70a84e | 3,252     | 2,474 | 7      | 43              |
| 423758c | 3,150     | 2,474 | 7      | 43              |
| d4cbd8e | 3,145     | 2,459 | 7      | 43              |

Some commit messages give a figure a few positions off, taken before a last
edit of the same commit. The table above was measured on the commits
themselves.

## 4 Causes and fixes

Run 1 failed in the boundary step of the position stage. The step selected
the loop update, the register write and the mode change in one cycle and then
chained four 32-bit and 42-bit adders behind them (advance, loop step,
correlator move, next symbol). The step was split so that cycle d2 forms
every candidate (the stepped position, the moved position, the next symbol
numbers, the start position, the saturated rates) and d3 only selects among
them. The window's centre offset, which sat on a similar chain, is now worked
out in the cycles after the centre sample.

Run 2 still ended in the position stage, this time through the register
latch. The effective register set was a multiplexer driven by `bnd_hit` in
d3, and the correlator and update-queue registers were enabled from the full
d3 decision. The boundary test now runs at d1 from a symbol distance taken at
d0, the carrier latches the effective set at d2 into registers, the
correlator and record state follow the registered entries at d0, and the
loop-update queue is a single entry (the update of window m + 1 cannot leave
the tracker before n_b(m + 2)). After run 3 the worst carrier path lies in
the tracker.

The two paths left in the replica path after run 3 were the window's centre
offset, which compared a 32-bit symbol difference and saturated in one cycle,
and the interpolator's advance, which subtracted two 32-bit symbol numbers.
The centre offset is now formed over three cycles, and the advance compares
the symbol with the previous one and with a precomputed successor. The next
pair of runs of the replica path alone (104.5 and 106.1 MHz) ended in the NCO
table, where the block RAM output went through the quadrant's negation in
one cycle; both table words are now registered first.

Run 4 seed 2 ended on the loop-update interface, from the tracker's output
register through the usable-window lookup and the lateness test to the
enable of the pending entry. Updates now pass a registered intake (hold,
check, candidate) before the entry, and a flush also forgets the usable
windows before it, so a late update of a window from before a restart is
dropped as its step would have been.

Run 5 ended in that intake, where the usable-window lookup still drove the
enable of the whole candidate register (7.9 and 9.1 ns of routing). The
lookup and the lateness test are now registered flags, the candidate loads
from them, and the entry loads only outside d3, so no wide enable depends on
the tracker's outputs or on the d3 decision.

Run 6 seed 2 ended in the interpolator, where the sample phase selected the
three tap pairs through a four-way multiplexer in front of the multipliers
(4.0 ns logic, 7.0 ns routing). The operands are now selected into registers
a cycle ahead of the products, the coefficient reads and the sum move with
them, and the rotator runs a cycle later, which the 20-cycle budget before
rx(k) arrives still holds.

The area pass of the replica path kept every replica and output sample of
the top-level testbench bit-exact at each commit. Most of the cells went to
the position stage, whose d3 step was one structure carried through every
branch, so that synthesis built about 1,800 two-way multiplexers for it. The
step is now a set of decision flags with one short chain per register,
which alone took 520 LUT4 out. The three stages of the loop-update intake
keep their fields in a four-slot LUT RAM and pass only the slot, the start
from the records and the correlator move share one adder, the next symbol
is kept as its distance from the playing symbol, and symbol numbers are
compared on 16-bit differences wherever the two values stay within a few
symbols of each other. The interpolator's 12-tap window moved from
registers into a ring copied in three block RAMs, one per product lane. The
meters hold 63 times the average plus 32 in the block sum, so that the new
average is the sum shifted down by six bits.

Runs 11 and 12 each ended on seed 2 in the position stage. In run 11 the
buffer's built-symbol test drove the enables of the converge count, and in
run 12 the LUT-RAM read of the entry went through the 42-bit step adder and
the whole-sample move before a register. The count is now cleared at the d0
after an entry into converge mode, the build flag no longer waits for that
test, and d2 registers only the two step bits, from which d3 forms the move.

Besides the top-level testbench, the whole replica path of the last five
commits was run beside that of d995018 on random stimulus (records, register
writes, faults, correlator results, builds and loop updates), with every
output compared in every cycle. On d4cbd8e nine seeds of 6 or 8 million
cycles gave no difference, as did 15 seeds on the four commits before it,
and a fault planted in the correlator move was found at once. This
comparison is not part of the repository, because it builds the old units
from the history. The four-state run of the whole design (top-xcheck) passes
37 of 37 at d4cbd8e.

## 5 Open items

The carrier misses 107 MHz on both seeds of run 13 (99.52 and 94.48 MHz).
Both worst paths lie inside the tracker's serial unit, from
`tracker.alu.state` to `tracker.alu.thr_pass`, with 6.9 and 6.8 ns of
routing. The report names only the worst path, so the endpoints with
negative slack were not attributed to units. The replica path alone meets
107 MHz on both seeds at d4cbd8e (127.88 and 123.21 MHz), but inside the
carrier its paths carry more routing, and seed 2 of runs 11 and 12 ended in
it before the last two fixes.

The correlator move is not exercised by the top-level testbench, because the
RTL carriers start with the skip-acquisition bit while the correlator is not
built. It was checked only by the random-stimulus comparison of section 4.

Symbol numbers are compared on 16-bit differences, which holds while the
two values lie within 32,767 symbols (1.9 s) of each other. The stamp age and
the distance of a stamp from the index-bus return are taken on 16 bits, so
the stamp-range error no longer sees a stamp 65,536 or more samples old on
arrival.

The replica path's `bnd_sample` and `record_sample` now follow the lead
sample and carry the stamp only while `bnd_valid` and `record_taken` are
asserted (both are left open at the top level). `win_symbol`, `win_offset`,
`win_phase` and `win_usable` read the window's own registers, which change up
to four samples before `win_valid`, and the tracker samples them only at
`win_valid`.

The interpolator adds three DP16KD per carrier, twelve in all, and the
position stage adds 43 TRELLIS_DPR16X4 per carrier. One carrier still takes
27% of the device's logic cells, so four carriers do not fit before the
transforms and the tracker shrink too.

Hold was not checked out of context. The transform and tracker sources were
taken from the working tree as they stood at each run.

## 6 After the shared IFFT and the later passes

`make carrier-ooc` was run again on commit 17dc929, where the carrier no longer holds its
replica IFFT (one engine per pair sits outside it), the residual FFT runs without
saturation with both W16 rotations on multipliers, and the tracker has had its second
pass. Both seeds now meet 107 MHz.

```
build/replica/ooc/seed1/report.json: clk_proc 114.4 MHz against 107.0 MHz, meets
build/replica/ooc/seed2/report.json: clk_proc 114.8 MHz against 107.0 MHz, meets
    TRELLIS_COMB         13745 of   83640
    TRELLIS_FF            8642 of   83640
    worst path 8.71 ns (3.70 logic, 5.01 routing)
      from replica.buffer.fetch_symbol_TRELLIS_FF_Q_1
      to   replica.buffer.half_ok[1]_TRELLIS_FF_Q
```

| Commit | Seed 1 | Seed 2 | Logic cells | Worst path |
|---|---:|---:|---:|---|
| d995018 | 95.92 MHz | 93.52 MHz | 25,229 | tracker pilot capture |
| d4cbd8e | 99.52 MHz | 94.48 MHz | 22,907 | tracker serial unit |
| 17dc929 | 114.4 MHz | 114.8 MHz | 13,745 | replica buffer symbol test |
