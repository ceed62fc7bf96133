<!-- ======================================================================
     README.md : run record of the record FIFO flush under a row write
     ====================================================================== -->

# Record FIFO Flush Under a Row Write: Run Record

## 1 Cause and fix

Since the host's idx_clk monitor holds the idx domain in reset (IN-20), a
stop of idx_clk of a few hundred cycles is a short idx reset, and the first
one that can meet a running row write while new record words arrive. A stop
in the gap after a record flushes the record FIFO and the skid buffer while
that record's row is being written. The write burst then went short, filled
its columns with zeros and set burst_short, but `take_record` and
`record_pop` stayed high up to `burst_words`. Once the capture wrote the
words of the next record, the same burst took them into its last columns.
The descriptors stayed in step, so every later row of every carrier began
14 words late, and from the relock on those rows were stored valid with
correct headers. gy_mem's simulation check that a write burst never runs out
of words exempted every burst after a flush, so nothing reported it.

The record FIFO has two consumers that can hold words of a flushed record:
the running write burst and a write job already taken from the descriptor
FIFO but not begun, which includes a job that the three-register choice
takes in the flush from an eligibility a few cycles old. In ee78be8
gy_sdram_ctrl takes the FIFO's flush and cuts both, for the flush and four
cycles after it. A cut burst sets burst_short, takes no further word and
writes zeros, and a cut job has its word count and valid flag cleared, so
its row is written invalid with no words. `take_record` is gated with
burst_short. gy_mem's check now allows an empty skid buffer under a taking
burst only in the cycle after the flush is seen, and stops the run on any
word taken in the flush or in the cut after it. The prefetch row FIFOs were
read for the same hazard: a read stream that meets their flush is already
dropped to its end (`drop` and `broken` in gy_sdram_ctrl), so they are not
changed.

## 2 Simulation

idxstop-s26 (top-tb) stops idx_clk for 103 cycles from 40 cycles after the
end of a record of carrier 1 while carrier 1 is cancelling, and copies every
row from the SDRAM model as its write burst ends. Runs of the one case, on
the simulator of each commit:

| RTL | Passed | Failed | Cut row | Rows written after the stop that differ from their record |
|---|---:|---:|---|---:|
| b62c731 | 27 | 24 | carrier 1 symbol 329: 174 words, then 14 non-zero | 383 of 394 |
| ee78be8 | 51 | 0 | its first words, then zeros, stored invalid | 0 |
| ee78be8 with the plant of top-tb-case-break | 26 | 24 | both row checks fail | |

On b62c731 the first wrong row was carrier 2 symbol 329, whose columns 0 to
405 held its words 14 to 419 and columns 406 to 419 the first 14 words of
carrier 3's record, and carrier 1 did not return to cancel mode. Stops of
20, 50, 150 and 200 cycles (the last 4 cycles after the record's end) failed
the same 24 checks on b62c731 and passed on ee78be8. The shift was 14 words
at every stop length, set by when the next record arrives, while the words
kept in the cut row grew with the stop (70 to 250). Fully ungating
`take_record` in a copy stops the run at gy_mem's check before any row check
prints, so the plant of top-tb-case-break lets the short burst take a word
only once one is in the skid buffer, which is the behaviour of b62c731.

`make ci` at 5c03429, whose RTL is that of ee78be8, passed 59 of 59
targets in 26.5 minutes beside four place-and-route runs: top-tb 1,328
passed, 0 failed, on 29 cases (idxstop-s26 51 of them), and
top-tb-frontend 188 passed, 0 failed. The packed netlist is 71,134 logic
cells (85.0%), with 38,437 LUT4 and 49,770 flip-flops, against 71,114 and
49,767 at 3c6816f. `make top-tb-long` at 087ba60, all eleven cases, passed
527, 0 failed, in 69 minutes beside place and route. mem-ooc at ee78be8
gives clk_idx 142.80 MHz, clk_proc 138.66 and clk_mem 138.26 against 107.01,
107.01 and 133.01 (seed 1).

`make top-tb-case-break` passed 6 of 6 at 64aa577, its new copy
rows-break-s26 failing both row checks (24 failing lines). The second of
gy_mem's checks, that no word is taken in the flush or in the cut after it,
was run once by hand on the top-tb-case-break copy that keeps its skid words
through the flush, with idxstop-s26: the run stopped at that check
(gy_mem.sv line 420 of the copy) with 17 checks passed and 5 failed.

## 3 Place and route

The netlist of ee78be8 (synth-6102c9106842fe5f) was placed and routed with
main's flow (static placer, router1, MODESEL's register pinned below the
DCSC, no allow-fail, key pnr-ca98629edb3e) by `make pnr-seeds`, from an empty
build folder, all four seeds started at about 00:20 UTC side by side with make ci
and the simulations above.

| Seed | Result | Minutes | clk_proc | idx_clk | clk_mem | clk_rx | clk_tx |
|---|---|---:|---:|---:|---:|---:|---:|
| 1 (committed) | met | 95 | 91.19 | 84.29 | 105.06 | 136.6 | 124.8 |
| 2 | met | 126 | 88.7 | 108.1 | 123.5 | 168.5 | 127.9 |
| 3 | not finished, about 222,000 arcs overused from 01:00 to 04:47 UTC | | | | | | |
| 4 | met | 263 | 86.09 | 100.97 | 116.09 | 141.02 | 129.90 |

Clocks in MHz, from `tools/pnr_report.py` on each seed's report. The worst
paths of seed 1 lie inside their periods: idx_clk from the capture's pin
registers to open_slot (11.86 ns, the sequence check noted in
`runs/repairs-closure` section 9), clk_proc from pair 0's IFFT index to
carrier 0's replica buffer half flag (10.97 ns) and clk_mem from the host's
status carrier to a status index enable (9.52 ns).

Seed 4's router stayed between 16,000 and 18,000 arcs overused from 03:56
to 04:27 UTC before it converged. Its worst clk_proc path runs from carrier
3's output-stage square step to the replica rotator's carry chain (3.20 ns
logic, 8.42 ns routing).

The release bar is met: `make pnr-seeds SEEDS="1 2 4"`, which reuses the
three routed seeds, reports every clock met on the committed seed 1 and on
two other seeds. Seed 3 was left out because it had not finished, and the
four-seed `make pnr-seeds` was still waiting for it when the results were
committed. `make signoff-checks` on seeds 1, 2 and 4 passed every check:
clocks 29, hold 56, crossings 231, half-cycle 3 and termination 3, 0
failed. The DCSC MODESEL path is 2.010, 2.259 and 2.066 ns against its
4.0 ns bound. `make bitstream` packs seed 1 to 1,771,675 bytes, `make
flash` with it and the golden bitstream (321,804 bytes, clk_proc 186.6 MHz
and clk_mem 155.7 on seed 1 of the golden image) passes 22 of 22, and `make
placement` draws `placement-ee78be8-seed1.png`.
