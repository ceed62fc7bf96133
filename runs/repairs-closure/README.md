<!-- ======================================================================
     README.md : run record of place and route with the four repairs
     ====================================================================== -->

# Place and Route with the Four Repairs: Run Record

The repairs of the index capture after a stopped idx_clk, the symbol
numbering while locked, the third status bank and the on-die termination of
the front-end pairs change the RTL or the constraints, so the whole design
was placed and routed again with all four in. Main at 0e492a6 had not
finished routing on any seed (`runs/pnr-main-trial`), so the netlist was
also changed for timing, and each change below was made from a routed path
or a placement figure. Every run used the release flow (nextpnr 0.11.1,
static placer, router1, `make pnr-seeds`) with `--timing-allow-fail`, which
changes only the exit status. The machine ran up to twelve place-and-route
processes beside simulations, so the times are longer than on a quiet
machine.

## 1 Netlists

| Commit | Change against the one above | LUT4 | CCU2C | FF | DP16KD | MULT18X18D |
|---|---|---:|---:|---:|---:|---:|
| 0e492a6 | | 38,032 | 14,682 | 49,712 | 149 | 117 |
| e874b47 | Tracker multipliers on the MULT18X18D's own operand and product registers; replica IFFT stage 3 on multipliers (CONSTANT_DSP 088) | 37,492 | 14,293 | 48,300 | 149 | 125 |
| 2219fe6 | The capture, numbering and status-bank repairs | 37,730 | 14,366 | 48,496 | 149 | 125 |
| ec037c0 | Replica IFFT stage 3 back in carry chains (CONSTANT_DSP 080) | 38,321 | 14,728 | 49,044 | 149 | 117 |
| 59809c1 | Mem reset copies for the prefetch row FIFOs; residual feed read taken off the block RAM ports | 38,363 | 14,744 | 49,048 | 149 | 117 |

nextpnr packs 0e492a6 to 70,701 TRELLIS_COMB of 83,640 (84.5%). The static
placer then reports a pre-spacer utilisation of 84.53% against its target of
70%, ends its global placement with 10% of the logic cells still
overlapping, and strict legalisation adds 273,000 to 371,000 to the
half-perimeter wirelength on every seed of every netlist below.

## 2 Seeds

| Commit | Seed | Result | Minutes | clk_proc MHz | clk_mem MHz |
|---|---:|---|---:|---:|---:|
| e874b47 | 1 | Stopped, 34,779 arcs overused | | | |
| e874b47 | 2 | Stopped, 21,056 arcs overused | | | |
| e874b47 | 3 | Routed | 98 | 67.52 | 118.37 |
| e874b47 | 4 | Stopped, 48,604 arcs overused | | | |
| 2219fe6 | 1 | Stopped, 146,904 arcs overused after 55 minutes of routing | | | |
| 2219fe6 | 2 | Stopped, 28,246 arcs overused | | | |
| 2219fe6 | 3 | Stopped, 59,711 arcs overused | | | |
| 2219fe6 | 4 | Stopped, 15,130 arcs overused | | | |
| ec037c0 | 1 | Routed | 67 | 88.88 | 92.1 |
| ec037c0 | 2 | Stopped, 83,413 arcs overused | | | |
| ec037c0 | 3 | Stopped, 41,217 arcs overused | | | |
| ec037c0 | 4 | Stopped, 23,466 arcs overused | | | |
| 59809c1 | 1 | Routed on the second run (section 6), clk_proc missed | 196 | 74.11 | 113.28 |
| 59809c1 | 2 | Routed, every clock met | 50 | 86.54 | 112.40 |
| 59809c1 | 3 | Routed on the second run (section 6), every clock met | 272 | 83.25 | 117.86 |
| 59809c1 | 4 | Not finished, 28,079 arcs overused at 16:22 UTC on the second run (section 6) | | | |

The HeAP placer was tried on 2219fe6 for all four seeds. Its wirelength after
refinement was 871,000 to 985,000 against 617,000 to 671,000 for the static
placer, and its router still had 246,185 to 263,957 arcs overused when it was
stopped, so the flow keeps the static placer.

Seeds marked stopped were ended when the next netlist was ready, and their
last router line is given. Runs of one netlist were not repeated on another
placer or router.

## 3 Paths behind each change

Before e874b47 the worst clk_proc paths of two routed netlists ran from a
tracker's registers to a multiplier 88 or 89 columns away and back in one
cycle (`runs/release-1.0`, `runs/idx-falling-edge`). The tracker's operands
and products now sit in the multiplier's own registers, so each cycle holds
at most one route between the tracker and its multipliers. One carrier alone
then met 107.46 and 106.44 MHz on seeds 1 and 2, against 104.91 and 97.78
before (`make carrier-ooc`).

On seed 3 of e874b47, 24 of 115,802 clk_proc register inputs arrived later
than the period less 0.45 ns (`tools/endpoint_report.py`). Eleven of them were
carrier 1's residual feed, where the read decision passed through a LUT placed
at column 27 on its way from and back to the feed at column 114, into the
block RAM's output reset and the read pointer's enables.

```
Info:    routing  5.10  8.93 Net g_carrier[1].u_carrier.replica.feed.read
Info:    routing  4.68  13.79 Net g_carrier[1].u_carrier.replica.feed.read (27,47) -> (114,23)
Info:      setup  0.45  14.81 Source g_carrier[1].u_carrier.replica.feed.fifo.0.0.RSTB
```

The feed now reads its block RAM in every cycle and zeroes the word after
it unless a read was made, which gives the same words to the transform.

The two routed seeds differ in their multiplier count, and 2219fe6 with 125
multipliers left its committed seed with 146,904 arcs overused after 55
minutes, where ec037c0 with 117 routed in 67 minutes in all. The run record
of the first place and route found the overuse highest along the three rows
of multipliers (`runs/pnr-first`), so the replica IFFTs keep stage 3 in
carry chains.

Seed 1 of ec037c0 met clk_proc at 88.88 MHz, with no register input late,
but missed clk_mem at 92.1 MHz on four inputs. The path ran from the mem reset
generator over the reset net to the write side of carrier 0's prefetch row
FIFO, and from there to the FIFO's block RAM, which lies with the carrier.

```
Info:   clk-to-q  0.40  0.40 Source u_clocks.reset_mem.held
Info:    routing  4.47  4.87 Net hold_proc_reset
Info:    routing  3.64  10.66 Net g_memory.u_mem.carrier[0].rows.wr_take (109,14) -> (37,22)
```

Each row FIFO's write side now takes a copy of the generator's last register
with the same next state, so the reset arrives in the same cycle from a
register that can lie near the FIFO.

## 4 Seed 2 of 59809c1

Seed 2 of the final netlist met every clock: clk_proc 86.54 MHz, clk_mem
112.40, idx_clk 96.73, clk_rx 152.42, clk_tx 138.77 and clk_hold 180.77
(`make pnr-seeds`, `tools/pnr_report.py`). No clk_proc register input arrives
later than the period less 0.45 ns. signoff-checks passed on it, with the
crossing table's idx reset row moved to the host's registered hold:

```
clocks 15 passed, 0 failed; hold 20 passed, 0 failed; crossings 77 passed, 0 failed;
half-cycle 1 passed, 0 failed; termination 1 passed, 0 failed
```

Its configuration packs to a bitstream of 1,771,406 bytes, and `make flash
FIELD_BIT=<seed 2 bitstream>` with the golden bitstream of the same commit
(every clock met, clk_proc 190.8 MHz, clk_mem 160.3) passed 22 of 22. The
placement picture is `placement-59809c1-seed2.png`.

## 5 Not met

The release bar needs every clock met on the committed seed 1 and on two of
seeds 2 to 4 (the requirements ask for at least one of the three). Seed 1 of
59809c1 routed on its second run (section 6) and misses clk_proc at 74.11
MHz against 80.01, so the bar is not met and no bitstream of the committed
seed is a release image. The seed-2 bitstream and flash image above show
that the netlist packs and that its flash layout checks. Nothing was tried
that would change the router's convergence itself, and the whole design stays
at 85.0% of the device's logic cells.

## 6 Seeds 1, 3 and 4 of 59809c1 run again

The runs of section 2 ended with the session that started them, so seeds 1,
3 and 4 were started again at 11:45 UTC the next day with the same netlist,
command and constraints (`make pnr-seed-1`, `pnr-seed-3`, `pnr-seed-4`,
three processes on a machine otherwise nearly idle). nextpnr is
deterministic for a given seed: the router's lines at iterations 523,000,
619,000 and 624,000 equal those of the first runs.

Seed 1 held between 22,800 and 23,000 overused arcs from iteration 1,040,000
to 1,052,000, then fell to none at iteration 1,173,562, after 185 minutes of
routing and 196 in all. Every clock but clk_proc met: clk_mem 113.28 MHz,
idx_clk 84.39, clk_rx 131.56, clk_tx 134.54, clk_hold 190.84. clk_proc
reached 74.11 MHz against 80.01; 134 of 117,266 clk_proc register inputs
arrive later than the period less 0.45 ns (`tools/endpoint_report.py`), all
but one in the trackers of carriers 1 and 2:

| Unit | Late inputs |
|---|---:|
| g_carrier[1].u_carrier.tracker.sum_mem | 29 |
| g_carrier[2].u_carrier.tracker.sum_mem | 25 |
| g_carrier[2].u_carrier.tracker.pa_u_im | 17 |
| g_carrier[2].u_carrier.tracker.z_im | 17 |
| g_carrier[2].u_carrier.tracker.pa_e_im | 17 |
| g_carrier[1].u_carrier.tracker.z_im | 16 |
| g_carrier[1].u_carrier.tracker.pa_e_im | 11 |
| g_carrier[1].u_carrier.tracker.pa_u_im | 1 |
| g_pair[1].u_share.tag_stale[0] | 1 |

The worst path, 13.49 ns, starts at the output register of carrier 2's
tracker multiplier mul_3 at (36,58), takes 4.20 ns of routing to a carry
chain at (87,59), 51 columns away, and ends on a write-data input of sum_mem.
The multipliers' own registers took the operand and product hops of section
3 out of one cycle, but the adder after the product register still sits on
the far side of the device from its multiplier. The placement picture is
`placement-59809c1-seed1.png`.

Carrier alone at 59809c1 (`make carrier-ooc`, 107 MHz): 100.00 MHz on seed
1 and 106.80 on seed 2, both short of the unit's third above the clock. The
worst path of seed 1 is the same kind: tracker mul_3's product register at
(36,58) to the product_re_guard carry chain at (56,59), 1.67 ns of routing,
ending on sum_mem.

signoff-checks on seeds 1 and 2 together (`SIGNOFF_SEEDS` naming the two
routed folders, since seeds 3 and 4 had not finished):

```
clocks 22 passed, 0 failed; hold 38 passed, 0 failed; crossings 153 passed, 1 failed;
half-cycle 2 passed, 0 failed; termination 2 passed, 0 failed
```

Hold is met on every clock of seed 1 (worst 0.359 ns). The failed row is
seed 1's DCSC MODESEL path from the clk_hold falling-edge register to the
clock selector, 4.193 ns against its bound of 4.0 ns (specification 12.2.3, row of 12.4);
seed 2 meets it. Seed 1 is therefore short of sign-off on two counts, clk_proc
and the MODESEL bound.

Seed 1's configuration packs to a bitstream of 1,778,980 bytes
(`ecppack --compress`); with clk_proc missed it is no release image, and no
flash image was made of it.

Seed 3 routed at iteration 1,127,128, after 272 minutes in all, and met
every clock: clk_proc 83.25 MHz, clk_mem 117.86, idx_clk 101.80, clk_rx
159.52, clk_tx 125.85, clk_hold 189.68. signoff-checks on seeds 1, 2 and 3
together:

```
clocks 29 passed, 0 failed; hold 56 passed, 0 failed; crossings 230 passed, 1 failed;
half-cycle 3 passed, 0 failed; termination 3 passed, 0 failed
```

The one failed row is seed 1's MODESEL path above; seed 3's is 2.554 ns, and
its worst hold slack 0.300 ns (clk_rx). Its configuration packs to a
bitstream of 1,774,091 bytes; no flash image was made of it.
Seed 4 had 28,079 arcs overused at 16:22 UTC, at iteration 1,050,000 after
264 minutes of routing; its run ends with the session.

So at 59809c1 two of seeds 2 to 4 meet every clock and sign-off, and the
committed seed 1 misses clk_proc and the MODESEL bound.

## 7 Tracker product register in the fabric

From the paths of section 6, the product register of each tracker
multiplier was taken out of the MULT18X18D into the fabric at the same
latency (`rtl/track/gy_track_mult.sv`, GY_ECP5_DSP branch). The operands stay
in the slice's input registers, so each cycle carries one route between the
multiplier and the tracker: the operands into the slice, or the unregistered
product out to a register that the placer can put beside its adder.
track-mult-test passes on both branches, and a copy whose product register
ignores its load enable fails (4,976 of 20,000 products differ).

Carrier alone (`make carrier-ooc`, 107 MHz, static placer):

| RTL | Seed 1 MHz | Seed 2 MHz | Worst path |
|---|---:|---:|---|
| 59809c1 | 100.00 | 106.80 | Seed 1: tracker mul_3's product register to the adder after it, ending on sum_mem |
| Product register in the fabric | 108.77 | 100.07 | Both seeds: the replica buffer's fetch_symbol to fetch_symbol_ok and the store's write enable |

The tracker's product hop is no longer the worst path of either seed; seed 2
is worse on a path of the replica buffer that the change does not touch.

The whole design synthesizes to 38,377 LUT4, 14,762 CCU2C, 49,624 flip-flops
(576 more, the 16 products of 36 bits), 149 DP16KD and 117 MULT18X18D, and
packs to 71,126 logic cells (85.0%). `make ci` passed 59 of 59 targets on it,
top-tb 1,277 checks and top-tb-frontend 188. Its four seeds were started at 15:59 UTC
and were still routing when this record was written, so the whole design with
this change has no routed result. After placement nextpnr's estimates of
clk_proc were 50.53, 58.66, 57.25 and 56.62 MHz on seeds 1 to 4, against
56.03, 60.44, 59.50 and 52.22 for 59809c1, whose routed seeds reached 74.11,
86.54 and 83.25 MHz; the estimate before routing does not rank the seeds.

## 8 The four seeds of 291bbed, and three changes from their paths

The four seeds of 291bbed were started together at 18:40 UTC the next day
(`make pnr-seeds`, same flow, without `--timing-allow-fail`), beside the
runs below.

| Seed | Result | Minutes | clk_proc | idx_clk | clk_mem | clk_rx | clk_tx | clk_hold |
|---|---|---:|---:|---:|---:|---:|---:|---:|
| 1 (committed) | routed, **clk_proc missed** | 258 | 70.50 | 83.21 | 112.37 | 165.29 | 136.56 | 209.47 |
| 2 | routed, **clk_proc and idx_clk missed** | 116 | 76.58 | 74.44 | 121.11 | 141.70 | 123.70 | 190.48 |
| 3 | routed, **clk_proc and idx_clk missed** | 183 | 76.45 | 76.70 | 124.58 | 142.47 | 138.87 | 136.84 |
| 4 | routed, every clock met | 232 | 82.97 | 83.22 | 121.15 | 128.40 | 157.06 | 227.63 |

Late clk_proc register inputs (`tools/endpoint_report.py`, period less
0.45 ns) and the worst idx_clk path of each routed seed:

| Seed | clk_proc inputs later than the period less 0.45 ns | Worst clk_proc path | Worst idx_clk path |
|---|---:|---|---|
| 1 | 56: carrier 1's position unit 26, carrier 1's replica buffer 16, carrier 3's position unit 7, others 7 | 14.19 ns, pair 0's shared IFFT output index to carrier 1's replica buffer half flag half_ok[0] (CE and LSR), through the drop decision, with 3.98 and 3.62 ns hops | 12.02 ns, capture last_carrier to streak |
| 2 | 1: carrier 0's replica buffer store write enable | 13.06 ns, see below | 13.43 ns, capture last_carrier to streak |
| 3 | 13: carrier 1's output_stage 12, rotator 1 | 13.08 ns, see below | 13.04 ns, capture last_carrier to streak |
| 4 | 1: carrier 1's position unit, within the period | 12.05 ns, carrier 1's applied fields through next_built_ok, count_clear, limit_edge and rate_due to the frequency register's enable, eleven LUTs | 12.02 ns, capture last_carrier to streak |

- Seed 2: the one clk_proc input is carrier 0's replica buffer store write
  enable (13.06 ns): active_symbol to the 32-bit hold_distance subtraction
  and compare, the drop decision, out_write, then 3.47 ns of routing to the
  block RAM. Carrier alone at 291bbed had the same path as its worst on
  seed 2 (section 7). idx_clk: 13.43 ns from the capture's last_carrier
  through nine LUTs and the due-count compare to streak.
- Seed 3: 12 of the 13 clk_proc inputs are carrier 1's
  output_stage.square_in (13.08 ns): the phase ring's strobe_delay register,
  5.32 ns of routing to the operand multiplexer of the power meter's square,
  the MULT18X18D unregistered and 2.76 ns to square_in. idx_clk: the same
  capture path as seed 2, 13.04 ns.

The tracker's product hop of 59809c1's seed 1 is not among the late inputs
of any seed. The index capture's lock decision is the worst idx_clk path on
every seed. With the committed seed and two others short, 291bbed cannot
meet the bar, and signoff-checks, the flash image and the placement of the
committed seed were not run on it. Seed 4's configuration packs to a
bitstream of 1,772,057 bytes. The placement picture
`placement-291bbed-seed3.png` is of seed 3.

Seed 1 finished after the changes below had been made and their runs
started. Its worst path, pair 0's shared IFFT output index through
carrier 1's drop decision to the half flags, and seed 4's position-unit
path are not changed by them. Three changes followed, each from a path of
seeds 2 and 3:

| Commit | Change | Check |
|---|---|---|
| 03050c0 | gy_idx_capture: the slot, its window flag and each carrier's due flag (since[c] == due_limit) are registers set from the values their sources take at the same edge; the sequence checks compare data_q with each expected byte instead of testing a difference for zero. replica_buffer: the store write (enable, address, data) is registered | Simulation assertions hold each new register equal to what it stands for on every cycle; planted copies (due flag a count late, slot off for carrier 2's records, window flag of the slot after) each stop mem-test-idx on them. A new assertion stops a fetch of a buffer sample whose write is pending; a planted copy writing at the read address stops nominal-s1 on it. mem-ooc seed 1 clk_idx 141.58 MHz (139.35 before); carrier-ooc 109.46 and 101.79 MHz |
| 6ae7fcb | replica_output: each power-meter square multiplies a registered operand, and its enables are local copies of phase[1] and phase[2] | Simulation assertions hold the copies equal to the phases and the operands equal to the holds; a planted copy whose real operand takes the imaginary input stops nominal-s1 on it. carrier-ooc 110.98 and 108.30 MHz, both a third above 80 MHz, the worst path of each seed now in the tracker |

The planted copies were built and run by hand (sed on a copy of the tree);
none is in planted-faults or another make target. A first plant of the
window flag, wrong only in the cycle after a record restarts a slot, ran
through mem-test-idx without a stop: a slot's window never opens one cycle
after a record starts, so that case is not exercised and the plant had no
effect to catch.

replica-share-tb copied a finished half of the buffer at the edge that marks
it. With the write registered, the last sample lands on that edge, so the
copy is now taken one edge later, the first at which the fetch can read the
half; 96 of 177,152 samples differed before that change of the testbench.

`make ci` at 03050c0 and at 6ae7fcb: 59 of 59 in 27 minutes each, top-tb
1,277 and top-tb-frontend 188. top-tb-long at 6ae7fcb ran the three cases
that it ran at 59809c1 (reset-idx-long-s21, idxclock-near-s20 and
idxhold-slot-s24): 146 passed, 0 failed, with the capture's assertions in. 6ae7fcb synthesizes to 38,479 LUT4, 14,748
CCU2C, 49,757 flip-flops, 149 DP16KD and 117 MULT18X18D, and packs to
71,196 logic cells (85.1%).

The golden image built by make ci at 6ae7fcb meets every clock on seed 1
(clk_proc 190.84 MHz, clk_mem 160.31), and its bitstream is byte for byte
that of 291bbed, since GOLDEN leaves out the units that changed.

### Runs of 03050c0 and 6ae7fcb

The four seeds of 03050c0 were started at 21:43 UTC and those of 6ae7fcb at
22:17, beside the runs above (up to ten place-and-route processes). At 23:59
UTC:

| Commit | Seed | Result | Minutes | clk_proc | idx_clk | clk_mem | clk_rx | clk_tx | clk_hold |
|---|---:|---|---:|---:|---:|---:|---:|---:|---:|
| 03050c0 | 1 (committed) | routing, 31,366 arcs overused | | | | | | | |
| 03050c0 | 2 | routed, every clock met | 125 | 83.24 | 80.10 | 106.89 | 151.98 | 156.81 | 156.49 |
| 03050c0 | 3 | routed, **clk_proc and idx_clk missed** | 132 | 79.09 | 75.84 | 117.98 | 139.39 | 153.00 | 135.35 |
| 03050c0 | 4 | routed, **idx_clk missed** | 129 | 83.19 | 79.23 | 119.15 | 152.09 | 125.58 | 136.72 |
| 6ae7fcb | 1 to 4 | routing, 16,415, 8,558, 87,619 and 6,360 arcs overused | | | | | | | |

On the three routed seeds of 03050c0 clk_proc is 2.6 to 6.7 MHz above the
same seeds of 291bbed, and no replica buffer write enable is among its worst
paths. Seed 3's worst clk_proc path (12.64 ns) runs from carrier 3's replica
buffer (z_count, granted) to pair 1's shared IFFT (restart, tag_stale); seed
2 and 4's, within the period, from carrier 3's strobe_carrier through the
position unit's flush to tag_stale.

The index capture is still the worst idx_clk path on every seed: from the
new slot register through open_slot, the due flags and the lock, 12.48,
13.19 and 12.62 ns, of which three or four hops of 2.3 to 2.9 ns are
routing. The change shortened the logic (mem-ooc 141.58 MHz alone) but not
the distances between the capture's cells in the full device, so the lock
decision needs to leave one cycle, or the capture to be held together, in
the next change. None of these seeds went through signoff-checks.

## 9 The seeds of 6ae7fcb, the changes of 3c6816f and d430070, and their seeds

The four seeds of 6ae7fcb were started at 00:54 UTC the next day (`make
pnr-seeds`, same flow, without `--timing-allow-fail`), those of 3c6816f at
01:12 and those of 3c6816f under the flow of d430070 at 01:39, up to twelve
place-and-route processes beside make ci and top-level runs. Two changes
were made from the paths of section 8 before these runs ended:

| Commit | Change | Check |
|---|---|---|
| 3c6816f | gy_idx_capture: restarted[c], the restart of carrier c's count, replaces the three copies of `start && restart && carrier_now == c`. It is formed from the pins, the lock, the last misfit and a new register slot_open[c] (open_slot && slot == c), so that fits is one selection by the carrier pins, and the lock's timeout, the due and window flags and the counts no longer wait on the carrier choice. replica_buffer: z_any, a register equal to z_count != 0, makes the ready flag one LUT. replica_ifft_share: the frame boundary (position == 0) is a register | Simulation assertions hold slot_open, restarted, z_any and boundary equal to what they stand for on every cycle. Copies planted by hand each stop their testbench on its assertion: restarted without its misfit term and slot_open without its restart term (mem-test-idx), z_any set from the old count and the boundary a step early (replica-share-tb). make ci 59 of 59 in 28 minutes (top-tb 1,277, top-tb-frontend 188); top-tb-long's three index cases 146 passed, 0 failed; top-tb-long, all eleven cases (the index-bus loss of 302.5 ms in idxloss-long-s19 among them), 527 passed, 0 failed. 38,395 LUT4 and 49,767 flip-flops, 71,114 logic cells (85.0%). mem-ooc seed 1 clk_idx 139.26 MHz (141.58 at 03050c0) |
| d430070 | Flow: flow/constraints/place.py, a second pre-place script of every place and route of gy_top and part of its key, holds modesel_q in the first flip-flop of the logic tile below the DCSC | The script stops nextpnr (exit 125) on a golden netlist whose register was renamed. The golden image with it meets every clock on seed 1 (clk_proc 186.60 MHz, clk_mem 155.67), with the register at X66/Y21/SLICEA.FF0 under the DCSC at X66/Y22/DCS0, and flash-test passes 10 of 10. The RTL and the netlist are those of 3c6816f |

At 05:27 UTC (minutes from the start of each run; clocks in MHz):

| RTL | Flow | Seed | Result | Minutes | clk_proc | idx_clk | clk_mem | clk_rx | clk_tx | clk_hold |
|---|---|---:|---|---:|---:|---:|---:|---:|---:|---:|
| 6ae7fcb | 6ae7fcb | 1 (committed) | routed, every clock met | 137 | 86.36 | 82.13 | 119.67 | 141.12 | 134.75 | 163.83 |
| 6ae7fcb | 6ae7fcb | 2 | routed, **clk_proc and idx_clk missed** | 113 | 79.47 | 67.20 | 116.54 | 160.15 | 150.35 | 180.51 |
| 6ae7fcb | 6ae7fcb | 3 | routing, 84,207 arcs overused, about 86,000 since 02:06 | | | | | | | |
| 6ae7fcb | 6ae7fcb | 4 | routed, every clock met | 116 | 86.75 | 80.89 | 114.76 | 143.82 | 140.06 | 136.39 |
| 3c6816f | 3c6816f | 1 (committed) | routing, 50,297 arcs overused | | | | | | | |
| 3c6816f | 3c6816f | 2 | routed, every clock met | 139 | 84.00 | 90.08 | 120.12 | 139.45 | 137.72 | 186.08 |
| 3c6816f | 3c6816f | 3 | routed, every clock met | 63 | 87.60 | 96.79 | 112.28 | 125.39 | 146.48 | 135.17 |
| 3c6816f | 3c6816f | 4 | routed, every clock met (at 05:48) | 285 | 87.97 | 91.06 | 122.52 | 143.88 | 137.23 | 154.99 |
| 3c6816f | d430070 | 1 (committed) | routing, 66,752 arcs overused | | | | | | | |
| 3c6816f | d430070 | 2 | routed, every clock met | 204 | 83.05 | 87.19 | 117.97 | 148.52 | 141.74 | 183.82 |
| 3c6816f | d430070 | 3 | routed, every clock met | 124 | 90.95 | 94.09 | 113.06 | 129.37 | 138.85 | 191.72 |
| 3c6816f | d430070 | 4 | routed, every clock met | 106 | 84.68 | 91.90 | 113.86 | 152.25 | 123.33 | 192.53 |

The committed seed's overuse fell slowly in its last hour: 3c6816f from
64,295 at 04:20 to 50,297 at 05:27 UTC, and under d430070 from 85,745 to
66,752, by about 1,000 in the last 25 minutes of each. Where seed 1 finished
on the netlists since 59809c1 it took 137 to 258 minutes, and the other seeds
50 to 272.

Worst paths (report.json; `tools/endpoint_report.py`, period less 0.45 ns):

- 6ae7fcb seed 2: idx_clk 14.88 ns from the capture's slot register to
  locked through ten LUTs, with hops of 2.20, 3.03 and 2.92 ns, and streak,
  late and misfit_last behind it (7 late inputs); clk_proc one late input,
  carrier 2's tracker multiplier input mul_1 A13 (12.54 ns).
- 3c6816f seeds 2, 3 and 4, and seeds 2, 3 and 4 under d430070: no
  clk_proc or idx_clk input later than the period less 0.45 ns. The worst
  idx_clk paths are 10.33 to 11.47 ns, five of the six from the pin registers
  through the sequence check to streak or open_slot (nine LUTs) and one
  from slot_open to open_slot. The worst clk_proc paths are 11.00 to 12.04
  ns: carrier 2's or 3's strobe_carrier to pair 1's tag_stale (seed 3 under
  either flow), a power-meter step register to the rotator (seed 2), a
  stage-8 factor of a transform (seed 4 under d430070) and carrier 0's
  applied fields to its position unit's frequency register (seed 2 under
  d430070, eight LUTs).
- signoff-checks passed on every routed seed that met every clock, 0 failed:
  6ae7fcb seeds 1 and 4, and 3c6816f seeds 2 and 3, clocks 22, hold 38,
  crossings 154, half-cycle 2 and termination 2 for each pair; 3c6816f seed
  4, clocks 15, hold 20, crossings 77, half-cycle 1, termination 1; seeds 2,
  3 and 4 under d430070, clocks 29, hold 56, crossings 231, half-cycle 3 and
  termination 3. MODESEL to the DCSC: 2.465 and 2.594 ns (6ae7fcb), 2.336,
  2.533 and 3.134 ns (3c6816f seeds 2, 3 and 4), 2.032, 2.206 and 2.175 ns
  with the register placed (d430070), against 4.0.
- Seeds 2, 3 and 4 under d430070 pack to bitstreams of 1,780,020, 1,768,058
  and 1,764,351 bytes (ecppack --compress, as make bitstream).
  `placement-d430070-seed3.png` is the placement of seed 3 under d430070.
  `make flash FIELD_BIT=` that seed's bitstream, with the golden bitstream
  of d430070, passes 22 of 22.

So no netlist has met the bar of `make pnr-seeds`, the committed seed and
two of the other three. Seed 4 of 3c6816f, routed after 285 minutes, packs
to 1,771,766 bytes; with it all three other seeds of 3c6816f meet every
clock under either flow. 6ae7fcb met every clock and signoff-checks on the
committed seed and on one other, seed 4, but missed on seed 2 and did not
finish seed 3. Main moves to 3c6816f with the
flow of d430070, on which all three other seeds meet every clock and
signoff-checks and the committed seed had not finished routing when these
runs ended with the session. No bitstream or flash image of a committed
seed after release 1.0 exists.

The worst paths left on the routed seeds are inside the period: the
capture's sequence check from the pin registers (10.33 to 11.47 ns), pair
1's tag_stale from a carrier's strobe copy, and the position unit's
frequency enable (12.04 ns on seed 2 under d430070). The last two are the
paths of seed 1 of 291bbed that section 8 left alone.
