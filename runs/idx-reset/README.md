<!-- ======================================================================
     README.md : run record of the idx resets and the stopped idx_clk
     ====================================================================== -->

# Index-Domain Resets, a Stopped idx_clk and the Transmit Reset: Run Record

## 1 Cause and fix

An idx reset in mid-traffic was run at the top level only with the carriers
restarted by the host, and its reset fell between two records. Held for 20
symbols with the carriers left to return on their own, it broke every carrier
after the return. The testbench's new row check showed why: every row written
after the reset held the indices of the record before it, shifted by two words,
under a correct header.

```
row of carrier 0 symbol 330: words 3441 5f9a, record of carrier 3 symbol 309 (the one the reset cut)
row check: 639 rows checked, 402 differ
```

The record FIFO's flush emptied the FIFO on both sides, but the mem domain's
two-word skid buffer between the FIFO and the write burst kept the first two
words of the record that the reset cut, and every later row started with the
two words left over from the row before. The read side of gy_cdc_fifo now
shows its flush (rd_flushing), and the skid buffer is emptied with it
(faaba4e, design review IN-19). A mem reset already emptied it.

Two testbench faults were found on the way. The replay handed the model the
records of a relock as valid, while the capture fails their carrier check
until it has locked, so a carrier that started just after a return got a
replica in the model and none in the design. Each record is now logged with
the capture's check. The plant of wrong correlator results from a given line
was named +acq_plant_from, which `$test$plusargs("acq_plant")` also matched, so
it forced every result from the start. It is now +late_acq_plant.

## 2 Runs

The runs below were made with Verilator 5.046 and g++, two or three jobs at a
time beside other work. The RTL is that of faaba4e unless stated.

| Run | Result |
|---|---|
| 20-symbol idx reset, seed 21, RTL of 9d8132e | 402 of 639 rows shifted, every carrier off the model from its first replica sample after the return |
| reset-idx-long-s21, RTL of 9d8132e | 24 passed, 19 failed (replica, windows, correlator results and CAR_ACQ of every carrier) |
| idxclock-s20 before the relock records were logged invalid | 42 passed, 3 failed (carrier 3 output, replica and windows) |
| `make top-tb` | 22 cases, 929 passed, 0 failed, 20 min 24 s with two jobs |
| reset-idx-mid-s23, idxclock-s20, reset-proc-acquire-s22, reset-tx-s16 (in top-tb) | 47, 46, 48 and 49 passed, 0 failed |
| reset-idx-long-s21 and idxclock-near-s20 (top-tb-long, alone) | 47 passed, 0 failed, and the known miss with 3 checks failing, 4 min 53 s |
| `make top-tb-frontend` | 128 passed, 0 failed (125 before, the new row check in each case) |
| `make top-tb-case-break` | 5 passed, 0 failed, 6 min 28 s |
| `make top-replay-log-test`, `make unit-tb-sdram` | 4 and 26 passed, 0 failed |
| `make mem-test` | 74,965, 565 and 22 passed, 0 failed |
| `make signoff-faults` | 43 passed, 0 failed (39 before) |
| `make model-vectors` | 211 passed, 0 failed |
| `make top-lint`, `make golden-lint`, `make mem-lint`, `make docs-check` | 9, 4, clean and 8 passed |

The plants of top-tb-case-break and the checks that they failed are listed
below.

| Plant | Case | Failing checks |
|---|---|---|
| Framer copy that runs through its reset | reset-tx-s16 | 23 frame edges taken in the reset, first frame 56.25 ns after the end with data |
| Skid buffer kept through a flush | reset-idx-mid-s23 | 565 of 790 valid rows differ, and 19 bit-exact checks |
| Index-clock monitor held at good | idxclock-s20 | pass-through 1,149 us after the stop, against 57.6 us |
| Carrier 3's fault level held low in the loss | idxclock-s20 | its start before the return, and its output, replica and windows |
| M(i*) forced from line 46,000 | reset-proc-acquire-s22 | the four results after the proc reset, carrier 0's result before it equal |

## 3 Stopped idx_clk

When idx_clk stops, the capture keeps its lock, its late counters and each
carrier's sequence reference, because none of them moves without the clock.
The mem domain's monitor declares the loss within 16 mem cycles, and the
carriers were in pass-through 0.94 us after the stop in idxclock-s20. Once the
clock runs again the bus counts as up, although the capture has not
relocked. In idxclock-s20 the return came at sample 92,276, the first late
counter expired 92 samples later, and the capture relocked at 94,435. With the
clock started 16 cycles before a record (idxclock-near-s20) the capture took
that record without a relock, and its sequence check failed, while
specification 10.2 passes the first record after a return. The design stored
it invalid and the model valid, and carrier 3, enabled during the stop, failed
its output, replica and window checks. The case stays in top-tb-long as a
listed miss. A fix would take the mem domain's clock-loss level into the idx
domain to drop the lock, and the clock monitor belongs to the host unit, which
was not changed here.

## 4 Transmit reset and the rst_n pad

reset-tx-s16 now watches the LVDS output while the transmit side is in reset.
No frame edge decided in the reset left the pins, and the first frame after it
left 10.42 ns after the framer's first cycle, its pipeline delay, with zero
data.

```
tx: first frame edge 10.42 ns after the end, the framer's first cycle plus 10.41 ns of pipeline expected, 22 bits to the next edge, 0 data bits set
```

The crossing check counts a pad ahead of a synchronizer's first flop as a
source of its own since e7f3139. Seed 1 of the release netlist, placed and
routed here from 9d8132e (clk_proc 83.3 MHz and every clock met, as in the
release run), gave the results below.

| Table | Result |
|---|---|
| With the rst_n row of 12.4 and its three pad lines | 77 passed, 0 failed |
| Without them | 71 passed, 3 failed: the idx, rx and tx reset requests, pad rst_n$tr_io named by no pad line |
| Hold check, clock check | 20 and 15 passed, 0 failed |

## 5 Not run

The changed RTL of faaba4e was synthesized (36,349 LUT4, 12 fewer than
9d8132e, and 47,250 flip-flops as before). Its place and route on seed 1 was
stopped after its router had run for almost two hours beside other work, at
iteration 749,000 with 22,355 arcs still overused, because it would not have
ended within the session, so its timing is not known. The router of the same
seed on 9d8132e had finished in 46 minutes. top-gate, top-xcheck,
top-coverage and the other seeds were not run on it.
top-tb-long ran only its two new cases. An idx_clk stopped for 256 symbols or
more and a REACQ_RATE change across a processing reset that alters a result
were not run.
