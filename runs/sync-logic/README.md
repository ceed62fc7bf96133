<!-- ======================================================================
     README.md : run record of the logic ahead of synchronizers
     ====================================================================== -->

# Logic Ahead of Synchronizers: Run Record

`make signoff-checks` was run on the four routed seeds of the release netlist
of 22cbafc (synthesis folder synth-1e6e5633ff8ae8df), with the checks of
8d5f336. Before that commit the crossing check only noted a path into a
synchronizer that did not enter its first flop on M, and every row passed.
With it, 8 rows fail on every seed and the target exits 1. The clock and hold
checks are unchanged.

## 1 Cause

The check now follows the inputs of every first flop of a sync row back
through the SDF's cells to registers and counts the registers of other
clocks that reach it. Two or more fail the row unless its row of
specification 12.4 states that one bit changes at a time.

Every failure is the flush request of the gray FIFO. In gy_cdc_fifo,
wr_request and rd_request are `flush == ASK`, a decode of the two-bit flush
state, and the other side's request synchronizer takes the decode directly.
Each of the 14 decodes is one LUT4 with INIT 0x00F0 on every seed, which on
seed 1 gives flush[1] and not flush[0]. RUN, DRAIN and ASK are 00, 01 and 10,
so the step from DRAIN to ASK changes both registers in one cycle.

The four reset-request rows pass through a LUT with one register of another
clock each. The request of the processing reset also takes rst_sequence of
its own clock. Those of the idx, rx and tx resets also take the rst_n pad,
which is not a register of any clock and is not counted.

## 2 Results

The rows with logic ahead of a first flop are given below. They were the
same on all four seeds.

| Clocks | Signal | Paths through logic | First flops | Registers per cone | Cells | Result |
|---|---|---:|---:|---:|---|---|
| idx -> mem | records (1,024 x 16) | 2 of 14 | 1 | 2 | record_fifo.wr_request_LUT4_Z | FAIL |
| mem -> idx | records (1,024 x 16) | 2 of 14 | 1 | 2 | record_fifo.rd_request_LUT4_Z | FAIL |
| idx -> mem | record descriptors (4 x 49) | 2 of 6 | 1 | 2 | descriptor_fifo.wr_request_LUT4_Z | FAIL |
| mem -> idx | record descriptors (4 x 49) | 2 of 6 | 1 | 2 | descriptor_fifo.rd_request_LUT4_Z | FAIL |
| idx -> proc | record stamps (8 x 34) | 2 of 7 | 1 | 2 | u_record_stamps.wr_request_LUT4_Z | FAIL |
| proc -> idx | record stamps (8 x 34) | 2 of 7 | 1 | 2 | u_record_stamps.rd_request_LUT4_Z | FAIL |
| mem -> proc | prefetch data (512 x 18) per carrier | 8 of 52 | 4 | 2 | carrier[0..3].rows.wr_request_LUT4_Z | FAIL |
| proc -> mem | prefetch data (512 x 18) per carrier | 8 of 52 | 4 | 2 | carrier[0..3].rows.rd_request_LUT4_Z | FAIL |
| mem -> proc | reset requests | 1 of 1 | 1 | 1 | u_clocks.reset_proc.request_LUT4_Z | ok |
| mem -> idx | reset requests | 1 of 1 | 1 | 1 | u_clocks.reset_idx.request_LUT4_Z, pad rst_n | ok |
| hold -> rx | reset request, front end absent | 1 of 1 | 1 | 1 | u_clocks.reset_rx.request_LUT4_Z, pad rst_n | ok |
| proc -> tx | reset request, transmit held | 1 of 1 | 1 | 1 | u_clocks.reset_tx.request_LUT4_Z, pad rst_n | ok |

The summary lines of the two runs follow.

```
before  clock-check 36 passed, 0 failed; hold 74 passed, 0 failed; crossings 296 passed, 0 failed
after   clock-check 36 passed, 0 failed; hold 74 passed, 0 failed; crossings 264 passed, 32 failed; make: Error 1
```

Apart from the result column, the crossing table is the same as before. On
every seed the paths through logic per row are as many as the paths that the
old note counted as not entering on M. On seed 1 all 493 cross-clock paths
into an M pin come straight from their register. No first flop takes
registers of another clock on two of its pins without a cell between. The
target took 3 minutes 14 seconds for the four seeds.

## 3 Fix

Each side of gy_cdc_fifo now sends its request from a register loaded with
the next flush state (708a6df), and an assertion holds the register to its
state in simulation. The release netlist of 9d8132e was placed and routed on
the four seeds by `make release` (`runs/release-1.0`), and signoff-checks
passed there on every seed: hold 74 passed, crossings 296 passed, 0 failed.
The records, descriptor, record-stamp and prefetch rows now have no path
through logic. The four reset-request rows keep one path each through a LUT
with one source register, so the listed miss is removed.

## 4 Not checked

The step from DRAIN to ASK passes through 00 or 11, and both decode to 0, so
the request should rise once without a pulse. This rests on the encoding that
synthesis kept and is not proved by the check. The rst_n pad meets a
register of another clock in three reset requests and is not counted. The new
rule's fault cases run on the routed crossing case of signoff-faults (39
passed, 0 failed), where a gray parity passes with its stated reason and
fails without it.
