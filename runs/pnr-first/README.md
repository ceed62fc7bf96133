<!-- ======================================================================
     README.md : run record of the first whole-design place and route
     ====================================================================== -->

# First Whole-Design Place and Route: Run Record

## 1 Runs

The whole design was synthesized with `make synth` (yosys 0.69, `synth_ecp5 -nowidelut`)
and placed and routed by the flow of `make pnr` (nextpnr-ecp5 0.11.1, `--placer static`,
router1, the committed LPF) with `--timing-allow-fail`, so that a miss would still leave
its report. The runs below were made. Two completed, both with every clock met.

| Netlist | Seed | Router | Result |
|---|---|---|---|
| 93ce912 | 1 | router1 | Routed in 96 min (placement 15 min, routing 71 min), every clock met, bitstream packed |
| 93ce912 | 2 | router1 | Stopped after 42 min of routing with 309,000 of 321,000 arcs left |
| 6bc94c9 | 1, 4 | router1 | Stopped after about 25 min of routing, far behind seeds 2 and 3 |
| 6bc94c9 | 3 | router1 | Stopped after 74 min of routing with 90,000 of 291,000 arcs left |
| 6bc94c9 | 2 | router1 | Stopped after 101 min of routing with 81,000 arcs left, at 277 s per 1,000 iterations |
| 6bc94c9 | 1, 2 | router2 | Stopped after 12 iterations with the overuse flat at 25,000 to 36,000 wires |
| 6bc94c9 | 1 | router2, HeAP placer | Stopped after 4 iterations; clk_proc estimate after placement 48.8 MHz |
| 67bbfe7 | 1, 2, 3 | router1 | Stopped by the end of a session while routing |
| 20cdb15 | 2 | router1 | Stopped after 118 min of routing with 97,000 of 292,000 arcs left, at 147 s per 1,000 iterations |
| 20cdb15 | 1 | router1 | Stopped after 263 min of routing with 17,000 of 292,000 arcs left |
| 20cdb15 | 3 | router1 | Stopped after 261 min of routing with 42,000 arcs left, at 392 s per 1,000 iterations |
| 20cdb15 | 1 | router2 | Diagnostic with congestion maps, stopped after 2 iterations (section 7) |
| d5b7f0e | 1 | router1 | Routed in 163 min (placement 40 min, routing 123 min), every clock met, bitstream packed |
| d5b7f0e | 2 | router1 | Stopped after 70 min of routing with 239,000 of 316,000 arcs left |
| d5b7f0e | 3 | router1 | Stopped after 104 min of routing with 141,000 of 316,000 arcs left |
| d5b7f0e | 4 | router1 | Stopped after 106 min of routing with 34,000 arcs left, at 28 s per 1,000 iterations |
| 136 multipliers | 1 | router1 | Stopped after 215 min of routing with 42,000 of 304,000 arcs left |
| 136 multipliers | 2 | router1 | Stopped after 73 min of routing with 198,000 of 304,000 arcs left |

Commit 93ce912 is the design with every unit's area pass, one replica IFFT per carrier
pair and the residual FFTs without saturation. Commit 6bc94c9 adds the W16 rotations on
multipliers and the host crossing fixes, and 67bbfe7 registers the prefetch outputs of
the memory unit. 20cdb15 has the RTL of 67bbfe7. d5b7f0e is 41f1bdd (the faster serial
unit of the tracker) with both W16 rotations of the residual FFTs back in carry chains,
and the netlist named by its 136 multipliers has only the rotation of stage 7 back in
carry chains, on a branch that was not kept (section 7). Main took d5b7f0e at 14c33ff,
whose RTL differs from it only by the power-up value of the interrupt register (fe364a0).
The router2 and HeAP runs were diagnostics outside the make flow. The runs of the last
round ran six at a time beside simulation jobs, so their times are longer than those of a
quiet machine.

## 2 Utilization

nextpnr reported the following for d5b7f0e.

```
Info:     Total LUT4s:     71002/83640    84%
Info:         logic LUTs:  39360/83640    47%
Info:         carry LUTs:  28810/83640    34%
Info:           RAM LUTs:   1888/10455    18%
Info: 	          TRELLIS_FF:   47350/  83640    56%
Info: 	        TRELLIS_COMB:   77061/  83640    92%
Info: 	              DP16KD:     147/    208    70%
Info: 	          MULT18X18D:     120/    156    76%
Info: 	             EHXPLLL:       3/      4    75%
Info: 	                DCSC:       1/      2    50%
Info: 	        ECLKBRIDGECS:       1/      2    50%
Info: 	           ECLKSYNCB:       2/     10    20%
Info: 	             CLKDIVF:       2/      4    50%
Info: 	             IOLOGIC:      11/    224     4%
```

The report for 93ce912 is given below for comparison.

```
Info:     Total LUT4s:     71968/83640    86%
Info:         logic LUTs:  39250/83640    46%
Info:         carry LUTs:  29886/83640    35%
Info:           RAM LUTs:   1888/10455    18%
Info: 	          TRELLIS_FF:   47943/  83640    57%
Info: 	        TRELLIS_COMB:   78183/  83640    93%
Info: 	              DP16KD:     147/    208    70%
Info: 	          MULT18X18D:     112/    156    71%
Info: 	             EHXPLLL:       3/      4    75%
Info: 	                DCSC:       1/      2    50%
Info: 	        ECLKBRIDGECS:       1/      2    50%
Info: 	           ECLKSYNCB:       2/     10    20%
Info: 	             CLKDIVF:       2/      4    50%
Info: 	             IOLOGIC:      11/    224     4%
```

The three PLLs, the DCSC and ECLKBRIDGECS of the clock selects, both ECLKSYNCB and CLKDIVF,
and the IDDRX2F and ODDRX2F cells on the LVDS pairs passed through placement as built. The
report gives totals only, so the estimate is compared per unit from the units synthesized
alone (specification section 15) and per instance group from the netlist's cell names.

| Unit | Count | LUT positions each | Estimate each | EBR each | DSP each |
|---|---:|---:|---:|---:|---:|
| Residual FFT | 4 | 4,960 | 3,200 | 10 | 8 |
| Replica IFFT, one per pair | 2 | 5,124 | 3,200 | 10 | 8 |
| Tracker | 4 | 4,469 | 2,400 | 8 | 4 |
| Replica path, subtractor, buffer | 4 | 3,832 | 2,100 | 12 | 12 |
| Index capture, SDRAM | 1 | 2,283 | 3,500 | 5 | 0 |
| Host registers | 1 | 1,573 | 1,200 | 2 | 0 |
| LVDS gearing and clocks | 1 | about 1,400 | 1,800 | 0 | 0 |

## 3 Clocks

Every clock was met on seed 1 of both netlists. The targets are derived by nextpnr from the
three FREQUENCY lines of the LPF through the PLLs and the clock select.

| Clock | Target MHz | 93ce912 MHz | d5b7f0e MHz |
|---|---:|---:|---:|
| clk_proc | 80.0 | 82.05 | 82.95 |
| clk_mem | 100.0 | 125.16 | 110.64 |
| clk_rx | 120.0 | 129.32 | 142.65 |
| clk_tx | 120.0 | 144.13 | 125.83 |
| idx_clk | 80.0 | 110.84 | 121.15 |
| clk_hold | 80.0 | 235.13 | 289.27 |

The 240 MHz edge clocks drive only the IDDRX2F, ODDRX2F and CLKDIVF cells and have no
fabric path to report. nextpnr gives no hold analysis for this device, so hold is not
checked. The estimate after placement was 60.5 MHz for clk_proc and 92.2 MHz for clk_rx at
93ce912, and 63.9 and 102.7 MHz at d5b7f0e, so the placer's estimate says little about the
routed result at this fill.

## 4 Worst paths

The worst clk_proc path of d5b7f0e runs through the mode selection of carrier 0's tracker, 0.44 ns
inside the period. Routing takes 9.59 ns of it, 5 ns in two nets that leave the tracker's rows for
row 61 and come back.

```
Info:   clk-to-q  0.40  0.40 Source g_carrier[0].u_carrier.tracker.desc_low_TRELLIS_FF_Q_8.Q
...
Info:    routing  3.04  9.66 Net g_carrier[0].u_carrier.tracker.pick_fll_LUT4_Z_D[3] (109,15) -> (104,61)
Info:      logic  0.18  9.84 Source g_carrier[0].u_carrier.tracker.pick_fll_LUT4_Z.F
Info:    routing  1.92  11.76 Net g_carrier[0].u_carrier.tracker.pick_fll (104,61) -> (104,25)
...
Info:      setup  0.00  12.06 Source g_carrier[0].u_carrier.tracker.w_gain_en_TRELLIS_FF_Q.DI
Info: 2.47 ns logic, 9.59 ns routing
```

clk_mem is limited by the SDRAM controller's row check (1.65 ns logic, 7.38 ns routing, 9.04 ns
against 10 ns). The largest routed delay between domains was 4.53 ns from clk_proc to clk_mem,
against the 40 ns allowed for the status bus copy of specification 12.4.

At 93ce912 the worst clk_proc path leaves the prefetch row memory of carrier 0 without an output
register and crosses the device to the tracker's slot flags, 0.31 ns inside the period.

```
Info:   clk-to-q  4.26  4.26 Source u_mem.carrier[0].rows.store.0.0.DOB17
Info:    routing  3.83  8.09 Net u_mem.carrier[0].rd_data[17] (62,22) -> (107,56)
...
Info:      setup  0.00  12.19 Source g_carrier[0].u_carrier.tracker.slot_done_TRELLIS_FF_Q_3.CE
Info: 5.16 ns logic, 7.03 ns routing
```

The other clocks are limited by short control paths with long routes: clk_mem from the
SDRAM controller's carrier tracking to its row check (2.02 ns logic, 5.97 ns routing),
idx_clk in the capture's symbol counter, clk_rx and clk_tx in the word-phase logic of the
LVDS gearing. The largest routed delays between domains were 4.49 ns from clk_proc to
clk_mem, which bounds the status bus copy of specification 12.4 (40 ns allowed), and
8.05 ns from the asynchronous inputs into clk_hold.

## 5 Placement

The picture, of d5b7f0e seed 1, shows one tile per point, coloured by the unit with most cells in it: carriers
0 to 3 in blue, cyan, green and olive, the two shared IFFTs in purple and pink, the memory
unit in orange, the host in red and the I/O and clocks in grey. Tiles with block RAM or
multipliers are darker. The memory unit sits under the SDRAM pins at the top, and each
carrier forms one or two regions.

![placement, d5b7f0e seed 1](placement-d5b7f0e-seed1.png)

## 6 Cause and fix, and what is open

The design first needed 104,843 logic cells against 83,640 (runs/synth-first). The area
passes, the shared replica IFFT and the residual FFTs without saturation brought it to
78,183 (93%). The static placer legalized it after about 780 iterations with 12% of the
logic cells still overlapping, and router1 completed on seed 1 only.

Moving the W16 rotations onto multipliers (6bc94c9) brought the logic to 69,616 cells (83%)
but the multipliers to 152 of 156. On that netlist router1 slowed to minutes per thousand
iterations on every seed, and no run on it, router1 or router2, finished before it was
stopped. The cause was not shown by those runs. The nearly full multiplier rows were one
candidate, because every multiplier input and output must be routed into them. Routing the netlist of 93ce912 with the
W16 rotations back in carry chains is the known working point. The estimate after
placement was 55 to 60 MHz for clk_proc on every seed of both netlists, against 82 MHz
routed.

The worst clk_proc path of 93ce912 is taken off by 67bbfe7, which registers the prefetch
outputs. The runs of that commit were stopped by the end of a session. The same netlist
(20cdb15) was routed again on three seeds, for up to 263 minutes, without completing. The
congestion maps of section 7 put the overuse on the multiplier rows, and the netlist of
d5b7f0e, with 120 multipliers, routed on seed 1 in 123 minutes with every clock met.
It has 92% of the logic cells, 46% above the estimate of the requirements without the
correlator, against 83% and 32% for the netlist with 152 multipliers. The first seeds of
d5b7f0e routed about twice as fast as those of 20cdb15 (107,000 arcs left after 32 minutes
against 150,000 to 172,000), but its seed 2 stalled as seed 2 did on every netlist, and its seed 4, which
followed seed 1 closely, still had 34,000 arcs left when it was stopped after 106
minutes. The difference is therefore shown on one seed only.

## 7 Congestion

A diagnostic run of router2 with `--router2-heatmap` on the netlist of 20cdb15
(the RTL of 67bbfe7), seed 1, gave the overuse of its first iteration by tile
and by net. Overuse is spread over the whole device, but it is highest on the
three rows of multipliers and the rows next to them. The table gives the
overuse summed over each row against the mean over all rows.

| Row | Content | Overuse against the mean |
|---:|---|---:|
| 10 | Multipliers | 1.72 |
| 34, 35 | Multipliers and the row below | 1.65, 1.71 |
| 57, 58, 59 | Multipliers and the rows beside them | 1.76, 2.42, 1.72 |
| 22, 46, 70, 82 | Block RAM | 1.04, 1.23, 0.55, 0.69 |

The nets with most overuse were the proc-domain reset (3,714 overused wires,
11,411 loads, 8,714 of them flip-flop resets), the step enables of the
residual FFTs (792 to 1,098 each, about 2,900 loads) and of the shared IFFTs
(568 and 650, about 3,300 loads), and the sample strobe (733, 1,747 loads).
Together they are about a tenth of the 128,894 overused wires of the first
iteration, so no single net explains the slow routing.

The netlist uses 152 of the 156 multipliers, and the three multiplier rows
must take every multiplier's inputs and outputs. Two netlists with fewer
multipliers were therefore made on branches of 41f1bdd, with the W16 rotation
of stage 7 (136 multipliers) or of both stages (120 multipliers) of the
residual FFTs back in carry chains.

## 8 Not run

Hold timing and the routed clock skew between global networks were not checked, because
nextpnr reports neither for this device. The release rule of a second passing seed is not
met. Seeds 3 and 4 of d5b7f0e were stopped before they finished, so that this record
could be written. The design is
46% above the estimate of the requirements without the correlator.
