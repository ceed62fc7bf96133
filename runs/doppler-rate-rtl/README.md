<!-- ======================================================================
     README.md : Doppler-rate RTL against release 1.0
     ====================================================================== -->

# Doppler-rate RTL against release 1.0

The Doppler rate of specification 7.9 is in the RTL of branch doprtl. The
tracker's serial unit forms the rate step dnu as a job of its own after the
frequency step, from the same constant product with 14564, and skips it when
rate_on is clear or rate_hold is set. The position stage keeps nu and the 16
fraction bits of f, takes the rate step and the frequency step at d3 of a
boundary and adds rnd(nu, 8) to f at d1 of the next sample, with the clamp to
F_MAX. The host carries CAR_RATE as the eleventh word of every configuration
set and CAR_RATE_EST as the ninth status word, and REACQ_RATE resets to
0x000487A4. The runs below measure the same flows and boundaries at the
release RTL (9d8132e), at recrtl (1c37e79, the recovery rules alone) and at
doprtl, whose commit each table names.

## 1 Tracker out of context

`make track-ooc` places and routes gy_track alone on seeds 1 and 2 at 107 MHz.
The tracker sources are the same at c598e4f and at every later commit of
doprtl, so the run at c598e4f stands for them. The rate step added no
multiplier or block RAM, and the packed cells stayed within two of release
1.0.

| Commit  | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D | Seed 1 MHz | Seed 2 MHz |
|---------|-------------:|-----------:|-------:|-----------:|-----------:|-----------:|
| 9d8132e |        4,647 |      2,021 |      8 |          4 |     111.16 |     111.64 |
| c598e4f |        4,645 |      2,046 |      8 |          4 |     113.33 |     115.35 |

```
build/track/ooc/seed1/report.json  clk_proc  113.3 MHz against 107 MHz  met
build/track/ooc/seed1/report.json  TRELLIS_COMB   4645 against  2400  OVER
build/track/ooc/seed2/report.json  clk_proc  115.4 MHz against 107 MHz  met
```

The worst update time of the tracker unit testbench's budget sweep is 778
cycles after the last pilot (all fields at their widest, k_rate 11 from the
model's CAR_RATE), against 851. The sweep does not set k_rate to its worst
value, so the bound of 790 cycles of specification 7.8 is not measured.

## 2 Whole-design groups

`make area-report` packs the whole-design netlist and counts each instance
group. The logic cells (TRELLIS_COMB with the feed cells) of the groups that
the release may grow by a tenth are listed below, with the host and the whole
design beside them. HEAD is the merge 3949b77, whose tracker and replica path
sources are those of 05bba25.

| Group                        | 9d8132e | 1c37e79 (recrtl) | 3949b77 | Added to 9d8132e |
|------------------------------|--------:|-----------------:|--------:|-----------------:|
| Tracker, largest of four     |   4,602 |            4,593 |   4,617 |        15 (0.3%) |
| Replica path, largest of four|   3,924 |            4,136 |   4,258 |       334 (8.5%) |
| Replica path, mean of four   |   3,894 |            4,050 |   4,204 |       310 (8.0%) |
| Host                         |   1,788 |            2,246 |   2,307 |              519 |
| Whole design                 |  68,356 |           70,389 |  70,798 |   2,442 (84.6% of the device) |

The four instances of one group synthesize differently, by up to 177 cells at
recrtl, so the cap is read on the largest instance, as in specification 15.
Each replica path instance grows by 287 to 356 cells against its own release
1.0 count (at most 9.1%), of which the recovery rules account for 156 in the
mean at recrtl. No block RAM or multiplier was added to either group.

At c598e4f, before the rate arithmetic of the position stage was made
smaller, the largest replica path took 4,453 cells, 13.5% above release 1.0.
replica_position alone, with the flow's carry map, took the cells below.

| Commit  | Step                                            | LUT4 | CCU2C | DPR16X4 |
|---------|-------------------------------------------------|-----:|------:|--------:|
| 9d8132e | Release 1.0                                     |  787 |   368 |      39 |
| 1c37e79 | Recovery rules                                  |  869 |   388 |      39 |
| c598e4f | Rate added                                      | 1008 |   466 |      45 |
| 81d4b49 | Rounding folded into the carry, one limit adder |  981 |   445 |      43 |
| bf4c497 | One adder for the step and the rate's carry     |  970 |   429 |      42 |
| 05bba25 | Start and timeout load nu at d0                 |  964 |   429 |      42 |

## 3 Carrier out of context

`make carrier-ooc` places and routes one carrier (tracker, replica path and
residual FFT) on seeds 1 and 2 at 107 MHz. At 05bba25 both seeds missed, so
seeds 3 and 4 were run for both commits with the same command.

| Commit  | TRELLIS_COMB | Seed 1 MHz | Seed 2 MHz | Seed 3 MHz | Seed 4 MHz |
|---------|-------------:|-----------:|-----------:|-----------:|-----------:|
| 9d8132e |       13,844 |     116.46 |     110.64 |     105.89 |     108.78 |
| c598e4f |       14,385 |     112.54 |     115.29 |            |            |
| bf4c497 |       14,235 |     115.37 |      87.64 |            |            |
| 05bba25 |       14,291 |     104.91 |      97.78 |     114.12 |     108.24 |

At bf4c497 seed 2 ended on a path from the applied n_timeout through the
timeout test into the enables that rho shares with the rate's registers.

```
ERROR: Max frequency for clock 'clk_proc': 87.64 MHz (FAIL at 107.00 MHz)
Info:   clk-to-q  0.40  0.40 Source applied_TRELLIS_FF_Q_205.Q
Info: 2.02 ns logic, 9.40 ns routing
```

From 05bba25 a start or a timeout loads nu and the fraction of f at d0 of the
next sample, so the timeout test reaches only one more register. The worst
paths of the four seeds at 05bba25 then lie in release 1.0 logic: the
residual feed's fill test into its FIFO read (seeds 1 and 2) and the replica
buffer's symbol test (seeds 3 and 4). Release 1.0 itself misses on seed 3, in
the interpolator's ring write into the replica buffer. The carrier's timing
at 107 MHz depends on the seed at both commits, and the worst seed of
05bba25 is 8 MHz below that of release 1.0. The whole design was not placed
and routed.

## 4 Configuration transfer

host-test measures the cycles from a carrier write to cfg_update. The set of
eleven words takes 28 proc cycles, against 24 at 9d8132e (nine words) and at
recrtl (ten words), and against the 25 of interface specification 6.2. The
reload after a processing reset takes 125 proc cycles, within its 300.

## 5 Top level

The testbench logs f and nu after every traced boundary (nco lines), and the
replay holds them to the model's. The case rate-s6 (tests/cases/short-rate)
drives nu to both ends, f into its limit and CAR_RATE writes through a running
carrier. A copy of the RTL whose rate step followed rate_on after the
boundary's writes passed every output check of rate-s6 and failed the new
check on carrier 2 (18 of 88 boundaries). A copy that loaded nu from rate_init
shifted by 7 failed the outputs and replicas of all four carriers.

The new check found that the tracker computed a window's steps with the
fields in force after the boundary that follows the window, while the model
takes those in force at its end. A CAR_RATE write turned carrier 2's rate on
one window early (28 of 88 boundaries differed). The carrier now gives the
tracker a copy of CAR_LOOP, the schedule, the thresholds and the rate fields
taken at each boundary before its writes. The same difference applied to a
CAR_LOOP, CAR_SEQUENCE or CAR_THRESH write in a running carrier in release
1.0, where no case makes one.

`make top-tb` at 3949b77, with the model of dopmodel 7dfbe75, ran 20 cases on
3 jobs in 13 minutes 36 seconds.

```
rate-s6: PASS  carrier 0 f and nu equal the model's after every boundary  87 boundaries, 0 differ
known misses run and still failing: 0
884 passed, 0 failed
```

At 9264318, before the nco lines and rate-s6, it gave 768 passed, 0 failed.
top-tb-frontend at 3949b77 gave 134 passed, 0 failed, and
top-replay-log-test 5 passed, its cut register set now being one of ten
words. After the merges of recrtl 4c2e415 (host age counters) and dopmodel
527f7ff, at 82d01d8, top-tb gave 884 passed and top-tb-frontend 134, both
with 0 failed, top-replay-log-test 5 passed and host-test 673 passed. The
area and timing runs above were not repeated after those merges, which
change the host and the correlator but not the tracker or the replica
path. At bc7c956, after the model took CAR_RATE's reset value of
0x000000C1, top-tb gave 884 passed, 0 failed again, and the tracker unit
testbench's budget sweep gave a worst update of 779 cycles at k_rate 12 (30,
4 and 5 checks passed in the three tracker runs).

## 6 Not run

top-tb-long, top-full, top-gate, the gate-level and four-state runs, the
whole-design place and route and the release run were not run on this RTL.
The tracker's worst update with the rate step at its worst fields, and unit
checks of the rotator's rate arithmetic, are not in this branch.
