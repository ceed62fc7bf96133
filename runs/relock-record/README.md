<!-- ======================================================================
     README.md : run record of the record that completes a relock
     ====================================================================== -->

# Record That Completes an Index-Bus Relock: Run Record

## 1 Runs

The runs below were made with Verilator 5.046 and g++ on the working tree that became
7068091, whose RTL is that of the release, 9d8132e.

| Command | Result |
|---|---|
| relock-s6 and relock-s20 with the replay of 1c4054a | 3 failed each, carrier 3's output, replica and windows |
| Replay of 1c4054a on the relock-s6 log | 17 passed, 3 failed |
| relock-s6 with the replay of 7068091 (`make top-tb TOP_CASES=...`) | 37 passed, 0 failed |
| Replay of 7068091 with `--expect-relock 1` on the watchdog-stuck-s19 log | 22 passed, 1 failed, the new check |
| `make top-tb` on bb01660 | 20 cases, 805 passed, 0 failed, about 17 min with three jobs |
| `make top-tb-frontend` on bb01660 | 125 passed, 0 failed |
| `make top-replay-log-test`, `make top-full-lint` | 4 and 5 passed, 0 failed |

## 2 Cause

The capture stores every record that opens before it has locked again with its schedule
check failed (interface specification, index bus, checks), and the record that completes
the lock opens in the cycle that sets the lock, so it is stored invalid too. Its stamp
and the return cross into the processing domain through separate synchronizers and land
within a sample of each other, so it can be stamped at the return or one sample after
it. The carriers take it as a record after the return (specification 10.3): a carrier
that is not running starts from it, and its symbol gets no replica. The testbench logs
each record with its carrier-field check only, and the model drops only the records
stamped while the bus is lost, so the replay gave the model that record as valid and the
model built a replica for it. The cause is in the replay, not in the RTL.

The replay now clears the schedule check of every record stamped from a return to 64
samples after it, before the model reads the records. The next record opens 1,152 idx
cycles (288 samples) later, so no record after the lock falls in that span.

## 3 The case

In relock-s6 (short-relock, 100,000 samples) the index bus stalls at stimulus line
2,000 for 1,500 samples and every carrier is enabled during the stall. The record of
carrier 3, symbol 260, completed the relock and was stamped at 12,643, one sample after
the return at 12,642. Carrier 3 started from it at 12,643 and asked for the replicas of symbol 255 onward, 260
among them.

```
relock: carrier 3 symbol 260 stamped 12643, at or after the return of 12642, stored invalid
PASS  record that completes a relock taken and its replica asked for  2 records at or after 2 returns, carrier 3 symbol 260 stamped 12643 (return 12642), window use 0;
```

With `+expect_relock` the replay requires such a record, passing every other check, to
be taken by its carrier and its replica asked for, shown by the carrier's windows of the
two symbols before it. The check failed as it must on the log of watchdog-stuck-s19,
whose only record at a return is the power-up one of carrier 3, symbol 254, a pre-roll
record that also fails its checksum.

The table below compares the two replays on the same relock-s6 log.

| Check | Replay of 1c4054a | Replay of 7068091 |
|---|---|---|
| Carrier 3 output | 14,592 of 103,482 differ from 95,830 | Equal |
| Carrier 3 replica | 88,127 of 91,951 differ from 19,792 | Equal |
| Carrier 3 windows | Symbol 260 usable in the model, not in the design | Equal |
| Record of the relock taken and built | Not checked | Passed |
| Replay total | 17 passed, 3 failed | 21 passed, 0 failed |

## 4 Not checked

The stamp of the lock record against the return depends on the clock phases. On seed 6
it falls one sample after the return and on seed 20 at the return itself (both 12,643),
and the replay of 1c4054a failed both alike. Only seed 6 is in top-tb. The full-length
check reads records through the same parser but was not changed, because its run has no
loss after the stimulus starts.
