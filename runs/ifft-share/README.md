<!-- ======================================================================
     README.md : run record of the shared replica IFFT
     ====================================================================== -->

# Shared Replica IFFT: Run Record

## 1 Cause and Design

The whole design synthesized to about 104,000 logic cells against 83,640 in the device, and
each carrier carried two 1,024-point engines, its residual FFT and its replica IFFT.
Carriers 0 and 1 now share one replica IFFT, and carriers 2 and 3 another (specification
sections 6.2 and 7.8). Each carrier keeps its tracker, its ping-pong buffer and a new frame
store of 1,024 Z values (2 EBR), which the tracker fills as soon as it can. The pair
(replica_ifft_share) grants whole frames at step 0 of the engine's count, tags each frame
with its owner, steers outputs by the parity of the frames counted at the engine output,
cancels the frames of a carrier that restarts and drops a frame that would need the hold.

The first version flushed every data frame with two whole zero frames, as the plan did.
The pair testbench then showed a frame that waited 1,277 cycles (limit 1,026) and a build
complete 3,385 cycles after its first value (limit 3,134): both carriers became ready
during one zero frame, and the second waited for the rest of it and then for the first
one's frame. Since 91f4ff9 zero steps, and a cancelled frame, run only while a live frame
has outputs inside, and an engine stopped inside a frame is reset for one cycle before the
next grant. A frame now waits at most for one frame of the other carrier, 1,026 cycles
with the restart.

A fetch that enters a symbol whose build is still requested or in flight, a dropped
frame, a data frame away from step 0 and an engine stopped inside a live data frame are
simulation errors. Verilator stops at the first one, so top-tb fails without its closing
line.

## 2 Figures

One pair was synthesized alone (runs/ifft-share/pair_top.sv, two carriers and their shared
engine) with `read_slang -DSYNTHESIS`, `synth_ecp5 -nowidelut` and `stat`, on yosys 0.69.
Before is the carrier of 8935363 synthesized alone, counted twice. LUT positions count
LUT4, two per CCU2C and one per DPR16X4.

| Build                          | LUT4   | CCU2C  | DPR16X4| LUT positions | FF     | EBR | DSP |
|--------------------------------|-------:|-------:|-------:|--------------:|-------:|----:|----:|
| Two carriers, 8935363          | 23,790 | 10,460 | 206    | 44,916        | 40,676 | 52  | 66  |
| One pair, f966b3f              | 21,896 | 8,817  | 168    | 39,698        | 34,677 | 50  | 58  |
| One pair, cf5c08f              | 22,068 | 8,817  | 168    | 39,870        | 34,678 | 50  | 58  |
| Saved per pair, cf5c08f        |        |        |        | 5,046         | 5,998  | 2   | 8   |

```
=== carrier === (8935363)            === pair_top === (cf5c08f)
     5230   CCU2C                          8817   CCU2C
       26   DP16KD                           50   DP16KD
    11895   LUT4                          22068   LUT4
       33   MULT18X18D                       58   MULT18X18D
      103   TRELLIS_DPR16X4                 168   TRELLIS_DPR16X4
    20338   TRELLIS_FF                    34678   TRELLIS_FF
```

The design therefore saves 10,092 LUT positions, 11,996 flip-flops, 4 EBR and 16
multipliers, because the four frame stores take 8 of the 12 EBR that the two engines free.

The top-level testbench prints the build timing of every carrier at the end of a run. The
lines of w128-s5 at cf5c08f are shown below, in cycles: the longest wait for the engine,
the least margin from a completed build to its first fetch, the least span from the first
Z to the first fetch, and the least span from the fetch leaving a half to the first output
written into it.

```
tb_top.dut.g_carrier[0].u_carrier.replica.buffer: 49 builds, wait 2, margin 1196, budget 3306, hold 1133
tb_top.dut.g_carrier[1].u_carrier.replica.buffer: 48 builds, wait 436, margin 1020, budget 3307, hold 1313
tb_top.dut.g_carrier[2].u_carrier.replica.buffer: 49 builds, wait 208, margin 1197, budget 3307, hold 1133
tb_top.dut.g_carrier[3].u_carrier.replica.buffer: 49 builds, wait 760, margin 649, budget 3310, hold 1677
```

A build needs at most 3,134 cycles from its first Z (the pair testbench reaches exactly
that), so the least budget of 3,306 leaves 172 cycles at w = 128. The specification's table
gives 153 from the tracker's worst update of 701 cycles.

Out of context at 107 MHz (nextpnr-ecp5 0.11.1, static placer), the shared engine with two
frame stores and buffers meets timing, and one whole pair misses it in the tracker, as one
carrier did before (section 4).

```
share_top seed 1  Info: Max frequency for clock 'clk': 131.58 MHz (PASS at 107.00 MHz)
share_top seed 2  Info: Max frequency for clock 'clk': 128.01 MHz (PASS at 107.00 MHz)
pair_top  seed 1  ERROR: Max frequency for clock 'clk_proc': 89.06 MHz (FAIL at 107.00 MHz)
                  critical path tracker.desc_low to tracker.w_gain_en
```

## 3 Runs

The runs below were made on this branch. Each added check was seen to fail once on a bad
copy of the design.

| Run                                       | Commit       | Result                                       |
|-------------------------------------------|--------------|----------------------------------------------|
| make top-tb (before the change)           | 8935363      | 92 passed, 0 failed                          |
| make top-tb                               | f966b3f      | 92 passed, 0 failed                          |
| make top-tb, grant held 2,000 cycles      | f966b3f copy | 6 passed, 6 failed, late build stops the run |
| make top-tb, hold rule inverted           | f966b3f copy | failed, frame dropped stops the run          |
| make top-tb, no zero frames after data    | f966b3f copy | failed, engine stopped with outputs inside   |
| make top-xcheck                           | 39297e3      | 37 passed, 0 failed                          |
| make replica-share-tb on the first engine | 39297e3      | 5 passed, 3 failed (wait 1,277 cycles)       |
| make replica-share-tb                     | 91f4ff9      | 8 passed, 0 failed                           |
| replica-share-tb, engine never reset      | cf5c08f copy | failed, data frame started at step 58        |
| make top-xcheck                           | 91f4ff9      | 37 passed, 0 failed                          |
| make top-tb                               | cf5c08f      | 92 passed, 0 failed                          |
| make replica-share-tb                     | cf5c08f      | 8 passed, 0 failed                           |
| make replica-lint, carrier-lint           | cf5c08f      | 4 passed, 0 failed each                      |
| make top-lint, docs-check                 | cf5c08f      | 7 and 5 passed, 0 failed                     |
| make top-xcheck                           | cf5c08f      | 37 passed, 0 failed                          |

The pair testbench (tb/unit/share) drives two frame stores and the shared engine from a
tracker model with random start delays, with carrier 1 running 53 cycles a symbol slow so
that the relative timing sweeps. It compares 171,008 samples of 167 builds with an
unshared engine, checks that every build is complete within 3,134 cycles of its first
value, forces both carriers ready at one grant, restarts one carrier inside its own granted
frame seven times, and applies the processing reset in mid-traffic with a request in the
first cycle after it.

## 4 Not Run

No top-level case restarts one carrier while the other runs, because the RTL has no
correlator and the index-bus cut restarts all four. The longest wait in top-tb is 760
cycles, so the bound of 1,026 is shown only by the pair testbench. The first build after a
restart is bounded by arithmetic (4,464 of 4,572 cycles), on the premise that a discarded
build never waits for an update. top-tb-long, top-gate, the whole-design synthesis and
place and route, and carrier-ooc were not run on this branch. The pair was placed on one
seed only, and its 89.06 MHz path lies in the tracker of this branch, not in the shared
engine. The two changes to the plan in section 1 have not been reviewed.
