<!-- ======================================================================
     README.md : run record of the capture's relock and locked numbering
     ====================================================================== -->

# Index Capture Relock and Locked Numbering: Run Record

## 1 Cause and fix

Two faults of the index capture let one disturbance of the bus spoil every
later record. When idx_clk stopped for a whole number of slots while the
ASIC's schedule ran on, the due counts froze with the clock, and while locked
every record was taken as the carrier that the schedule expected next. The
lock fell only on a late record and a failed carrier check left it alone, so
after the return each record was stored in the bank of the carrier two slots
on, with its carrier check failed, for good. The mem domain's clock loss
never reached the capture. Secondly, the symbol number followed the sequence
byte forward from the last record with a good checksum. A sequence byte
damaged in two bits of one lane keeps the XOR checksum good, so one such
record moved the numbers of every later record of its carrier by 256, and a
cancelling carrier found none of its rows.

The fix has three parts. The host's hold_idx_reset is now a register of
CONTROL bit 1 or the host monitor's idx_clk loss, so a stopped clock resets
the idx domain when it returns and the capture relocks from scratch. The
host monitor's dividers are never reset, so the loss clears whatever the
reset does. gy_mem's own monitor, whose output reached nothing and whose
toggle was reset by rst_idx, is removed. While locked, each start is matched
to the next slot, a record that does not fit is stored invalid under the
slot's carrier, and two misfits in a row drop the lock. A record that takes
its slot is numbered one more than the last of its carrier, whatever the
checks, and the lock also needs the last four records of its run to pass the
sequence check.

The window of a slot deviates from the decided rule. As decided it ran from
one period to one period plus IDX_LATE after the slot's last record, and
top-tb's jitter cases failed. The testbench's ASIC, like the interface, sends
a record up to IDX_LATE late and the next one on its own grid, so that one
opened early by as much, missed its window and dropped the lock on the record
after it.

```
nominal-s1: PASS  records moved within the late threshold  202
nominal-s1: PASS  every row stored valid holds its record  17 rows, 0 differ
nominal-s1: FAIL  carriers reach cancel mode and are compared there  0 of 4, 0 carrier-samples in cancel
36 passed, 6 failed
restart-near-s5: 36 passed, 7 failed
```

The window now opens IDX_LATE cycles before the due time as well, for the
lock run as for the locked slots (12afb91). A record 100 cycles early, a
stray start and a schedule moved by whole slots stay outside it.

## 2 Runs

Verilator 5.046, Icarus, yosys and nextpnr-ecp5 as installed, three jobs at a
time beside other work on the machine. "Before" is 0e492a6 (the capture and host
of main), or the window of 650bfb3 where named.

| Run | Before | After (70b44f9 and the documents) |
|---|---|---|
| `make mem-test-idx` on the new bench | 1,119 passed, 473 failed, among them 16 of the new summary checks; window of 650bfb3: 1,584 passed, 8 failed (4 summary, 4 record) | 1,592 passed, 0 failed |
| `make host-test` on the new bench | 677 passed, 8 failed (every hold and idx reset check) | 685 passed, 0 failed, stop of 178.8 ns seen as a loss |
| `make top-tb` (TOP_JOBS=3) | 1,143 at 780cc16; window of 650bfb3, run stopped after 10 cases: nominal-s1 6 and restart-near-s5 7 checks fail, 8 cases pass | 25 cases, 1,143 passed, 0 failed, 23 min 53 s |
| `make top-tb-frontend` | 188 at 780cc16 | 4 cases, 188 passed, 0 failed, 7 min 4 s |
| idxclock-near-s20 alone (run_case.sh, as top-tb-long) | listed miss, 3 checks fail | 50 passed, 0 failed, 2 min 39 s |
| `make model-tests` | not run on 0e492a6 | 15 programs, 129 passed, 0 failed, record_sequence 5 of 5 (all 5 fail with --break) |
| `make model-vectors` | 238 at 0e492a6 | 238 passed, 0 failed, vector files of all 29 short cases byte-identical to 0e492a6's model |
| `make model-rate-off` | 28 at 0e492a6 | 28 passed, 0 failed |
| `make mem-ooc`, seeds 1, 2, 3 | clk_idx 133.46, 130.87, 137.61; clk_mem 137.97, 147.36, 140.06; clk_proc 135.39, 142.92, 136.93 MHz | clk_idx 136.76, 136.78, 126.29; clk_mem 138.45, 138.66, 133.19; clk_proc 133.90, 142.88, 140.98 MHz |
| `make lint` (16 targets, docs-check among them) | | every target passed, 0 failed |
| clock-break-s20 alone (the top-tb-case-break plant, monitor held at good and its loss low) | pass-through 1,149 us after the stop in the idx-reset record | 49 passed, 1 failed: pass-through 1,149.37 us after the stop, against 57.6 us |
| planted fault P2 (`tools/plant.py run --only P2`), its line kept | | caught by mem-test (1,365 passed, 155 failed) |

In idxclock-s20 the index-bus loss is stamped at sample 69,305 and the return
at 94,435, once the capture has relocked. The bus no longer counts as up
between the clock's return and the relock, as it did for 92 samples in the
idx-reset record.
In idxclock-near-s20 the clock starts 16 cycles before a record, the reset cuts
that record, and the return comes with the eighth record after it at sample
94,723.

The memory unit grew from 1,513 to 1,773 LUT4, 1,791 to 1,949 flip-flops and
275 to 332 CCU2C, and lost 16 of its 41 DPR16X4. The numbers are a packed
array of registers, because yosys merged the two reads of the memory that held
them into one port whose address came after the misfit decision (clk_idx
128.37 MHz on seed 1 with that path). With the window limits unregistered,
seed 1 missed clk_mem at 131.53 MHz on the prefetch-room path, which the change
does not touch. The worst clk_idx path of seed 1 now runs from the checksum
through the number update at the record's close, 7.3 ns.

## 3 Not checked, and weaknesses

The top-level cases for the two faults are written separately and were not
run here. A stray start or an early record would be logged by the top-level
testbench against a sent record of the slot's carrier, which it would not
find. The model is given the capture's carrier check with each record but not
whether a misfit took its slot, so after an early misfit it expects the next
number, where the capture keeps it. Its sequence flag can then differ on the
next record of that carrier if that one misfits too, which is stored invalid
either way. A damaged sequence byte with a good checksum in a relock run
breaks the run, and can leave its carrier's numbers off by 256, which the
carriers take up at the return. top-tb-long (other than idxclock-near-s20),
top-tb-case-break and whole-design place and route were not run.
