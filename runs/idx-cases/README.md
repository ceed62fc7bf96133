<!-- ======================================================================
     README.md : run record of the idx_clk hold and sequence-byte cases
     ====================================================================== -->

# Index-Bus Hold and Sequence-Byte Cases: Run Record

## 1 Runs

The runs below were made with Verilator 5.046 and g++ on the testbench of 29e41a3 and its
successor, whose RTL and model are those of main at 0e492a6. The machine was shared with
other simulations and place-and-route runs, so the wall times are longer than the CPU
times.

| Command | Result |
|---|---|
| `make top-tb` (27 cases, three jobs) | 25 existing cases 1,143 passed, 0 failed; idxhold-s24 and idxseq-s25 known misses with 10 and 4 checks failing; 23.5 min |
| idxhold-s24 alone (`tb/top/run_case.sh`) | 33 passed, 10 failed, 109 s CPU, 1 min 55 s |
| idxhold-slot-s24 alone (top-tb-long) | 33 passed, 10 failed, 100 s CPU, 1 min 41 s |
| idxseq-s25 alone | 42 passed, 4 failed, 78 to 106 s CPU |
| Hold of 4,608 cycles on short-idxhold, seed 24 | 44 passed, 1 failed, the relock time |
| Gap record alone (`+valid_gap=3:85`) on short-idxseq, seed 25 | 46 passed, 0 failed |
| `make top-lint` | 9 passed, 0 failed |
| model-vectors and model-rate-off of short-idxhold and short-idxseq | 2 and 8 expected modes passed, 11 files equal to the reference each |
| `make mem-test-idx`, `make unit-tb-sdram` (index source changed) | 565 and 26 passed, 0 failed |

The `make top-tb` run was ended by a SIGTERM from outside after 19 minutes, while its
cases went on to the end, so its tally was taken from the 27 case outputs by the rule of
`mk/top_tb.mk`.

## 2 idx_clk held for whole slots

In idxhold-s24 (short-idxhold, carrier 3 alone, 180,000 samples) idx_clk is held low 882
cycles after a record of carrier 1 starts, for 2,304 cycles. The ASIC's schedule runs on,
so the records of carriers 2 and 3 due in the hold are not sent, and the next record is
carrier 0's, 270 cycles after the clock starts, with its own sequence number.

The capture counts its slots on idx_clk, which did not run, so it keeps its lock and
expects carrier 2 where carrier 0's record arrives. The mem domain's clock monitor
declares the loss, and the bus counts as up again 0.09 us after the clock starts, before
any record. Every later record is stored in the bank of the carrier whose slot the
capture expects, with its carrier check failed, and no record is late, so the capture
never relocks. Carrier 3 restarts from records stored under the wrong carrier and does
not return to cancel mode in the 120,000 samples from the return to the end of the
stimulus.

```
FAIL  index bus lost at each idx_clk hold and up again at a relock on the records after it, within 2.5 periods of the clock start  hold 0 of 2304 cycles: lost 0.24 us after the stop, up again 0.09 us after the clock start, first record 3.38 us after it
FAIL  every record from the relock after each idx_clk hold stored valid in its own carrier's row with its own number  hold 0: 430 records before the first stored valid in its own row (at most 10), 0 valid after it, 0 not, first wrong carrier 3 symbol 308: its row holds number 308, flags 0x32 and indices that several sent records carry, and bank 1 row 308 holds them as number 308, flags 0x3a
FAIL  every carrier running at each idx_clk hold back in cancel mode without the host  hold 0 carrier 3 never
```

Carrier 3's bank holds carrier 1's zero indices with flags 0x32, and carrier 3's own
record is in bank 1 with flags 0x3A. The six other failures follow from it. The records
stored in another carrier's bank match no sent record of that carrier, so the log marks
them unparsed and the replay finds them neither taken nor in the model, and carrier 3
takes more windows, a correlator step and a restart that the model does not. With a hold
of 1,152 cycles (idxhold-slot-s24) the same ten checks fail, and carrier 3's records go
to bank 2.

## 3 Sequence byte with a consistent checksum

In idxseq-s25 (short-idxseq, four carriers, 125,000 samples) three carriers in cancel
mode each get one record whose sequence byte is wrong and whose checksum agrees with it.
The record of carrier 1 for symbol 338 reads 77 for 82, that of carrier 2 for symbol 339
has bit 7 flipped, and that of carrier 3 for symbol 340 reads 3 more, followed by symbol
341 with idx_valid low for one cycle at byte 300. The gap record is logged with the 300
bytes before the gap, which is the record as the capture closes it, so the model fails
its length and checksum as the design does.

The capture numbers each record from the last one with a good checksum. The planted
record is stored invalid, but its sequence byte becomes the reference, so the next
record fails its sequence check and every later one is numbered 256 above its symbol.
After carrier 3's pair the record of symbol 342 fails its sequence check although its
byte follows the previous record's. The carriers then find no row of their own symbols
and stay in converge mode to the end of the stimulus.

```
FAIL  every later record of a carrier with a planted record stored valid under its own number  0 valid, 78 not, first wrong carrier 1 symbol 339: its row holds number 3666099277, flags 0x78bb and no sent record's indices, and bank 1 row 595 holds them as number 595, flags 0x36
FAIL  record after a record cut by an idx_valid gap passes its sequence check  carrier 3 symbol 342: its row holds number 612664909, flags 0xc2bb and no sent record's indices, and bank 3 row 598 holds them as number 598, flags 0x36
FAIL  every carrier in cancel mode at the first planted record back in cancel mode within six symbols of each exit and at the end  carrier 0 0 exits, longest 0 samples, in cancel mode at the end; carrier 1 1 exits, longest 23102 samples, out from sample 108986 to the end; carrier 2 1 exits, longest 21661 samples, out from sample 110427 to the end; carrier 3 1 exits, longest 20132 samples, out from sample 111956 to the end
FAIL  PREFETCH_MISS rises by at most one for each planted record  10 before the first planted record, 82 at the end, 4 records planted
```

The model takes the design's record numbers from the log, so its output, replica and
windows stay equal to the design's and those checks pass. The check that every planted
record is in no valid row passes as well.

## 4 Checks against inputs the design handles

A symbol without a replica takes a cancelling carrier back to converge mode
(specification 8), so the new check allows a carrier six symbols out of cancel mode at
each exit. The table below gives the new checks on the two cases and on two inputs that
the design at 0e492a6 handles. The hold of a whole period keeps the capture's slots, and
a gap record alone leaves the sequence reference where it was.

| Check | idxhold-s24 | Hold of 4,608 cycles | idxseq-s25 | Gap record alone |
|---|---|---|---|---|
| Bus up at a relock, within 2.5 periods | Failed, 0.09 us after the start | Failed, 0.09 us after the start | | |
| Every record from the relock valid in its own row | Failed, 430 records, none valid | Passed, 4 before, 419 valid | | |
| Running carrier back in cancel mode | Failed, never | Passed, 59,417 samples after the return | | |
| Planted records in no valid row | | | Passed | Passed |
| Later records valid under their own numbers | | | Failed, 0 of 78 | Passed, 24 of 24 |
| Record after the gap passes its sequence check | | | Failed, flags 0x36 at number 598 | Passed, flags 0x3F at 342 |
| Back in cancel mode within six symbols | | | Failed, carriers 1 to 3 stay out | Passed, carrier 3 out 3,455 samples |
| PREFETCH_MISS at most one per planted record | | | Failed, 10 to 82 | Passed, 10 to 11 |

The hold of a whole period fails only the relock time, because the capture never loses
its lock and the bus counts as up as soon as the clock runs.

## 5 Not checked

No mended design was run, so none of the new checks has been seen to pass on the cases
themselves. Their bounds come from the specification and from the inputs of section 4:
the lock takes eight records (interface specification 3.3), and ten are allowed. The
return to cancel mode after the hold of a whole period took 59,417 samples (90,520 in an
earlier run with the hold at line 67,000), and the case leaves about 118,000 after a
relock. The six-symbol bound against three symbols
measured for one missing replica, and one prefetch miss per planted record, assume that
a mended capture stores a planted record where no replica that is still to be built
reads it. The cases run on one clock seed each, and top-tb-case-break has no plant for
them.
