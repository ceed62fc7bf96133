<!-- ======================================================================
     README.md : run record of the CAR_STATUS re-read inside its block
     ====================================================================== -->

# CAR_STATUS Re-read Inside Its Block During a Status Copy: Run Record

## 1 Runs

The runs below were made with Verilator 5.046 and g++ 12.4 on the testbench of a01fda4
and the case of 5537c32. The RTL is that of 0e492a6 throughout. The machine carried other
work at a load average of 17 to 22 on 15 cores, so the times are long.

| Command | Result |
|---|---|
| `make top-lint` | 9 passed, 0 failed |
| `make top-tb`, three jobs | 25 cases 1,143 passed, 0 failed; status-reread-s24 42 passed, 1 failed (183 s), its listed miss; 24 min wall |
| status-reread-s24 on a copy of gy_host_regs.sv that ignores the block hold | 41 passed, 2 failed |

The make process of `make top-tb` was stopped from outside after 7 min, and its cases ran
on to the end under xargs. The summary line above was taken from their output files
with the target's own rules.

## 2 Cause

Each carrier's status words have two banks in the readback memory. One is shown, and
the other takes the next copy, which is shown once it is committed and no block read
holds the carrier. A read of CAR_STATUS shows a waiting complete copy at once. While a
block is held, a complete copy therefore waits in the hidden bank, and the next copy of
that carrier begins by clearing its fresh flag and writing over the same bank. A re-read
of CAR_STATUS whose address completes during that copy finds no fresh copy, so it keeps
the bank that the block's first read showed, and the words read after it follow. The
copy committed one symbol earlier is lost. Interface 6.4 and 6.5 require the latest
complete copy.

The RTL is not changed on this branch. The case is listed in tests/known_misses.txt
until the register file keeps the latest complete copy through the next one.

## 3 The case

status-reread-s24 runs short-status, which is short-skip over 270,000 samples. Once the
set-up has been written and every carrier has made four copies, the host reads
CAR_STATUS and CAR_POSITION of carrier 0, then reads only the status blocks of carriers
1 to 3 for 587 us, and reads CAR_STATUS of carrier 0 again. The re-read's address is
aimed from the copies' measured period (57,598.267 ns on seed 24) and the measured SPI
latency, 20 ns later with each re-read from 20 ns before a copy begins to 320 ns after
it. The other eight words of the block follow, CAR_PRES last. Every aim was met to the
clk_mem cycle except one (110 ns for 120), and every block was open 586.947 to
587.048 us.

The lines below are from the run on 0e492a6.

```
2706829937: carrier 0 CAR_STATUS re-read 20 ns from the begin of a copy (aimed at 20), during the copy, block open 587.021 us, CAR_POSITION 320256, expected 331776, value from the copy committed 633.340 us before the address, 8 of 9 words wrong
11001043997: carrier 0 CAR_STATUS re-read 260 ns from the begin of a copy (aimed at 260), during the copy, block open 586.962 us, CAR_POSITION 486144, expected 497664, value from the copy committed 633.531 us before the address, 6 of 9 words wrong
11692247557: carrier 0 CAR_STATUS re-read 280 ns from the begin of a copy (aimed at 280), outside a copy, block open 587.015 us, CAR_POSITION 512640, expected 512640, value from the copy committed 0.020 us before the address, 0 of 9 words wrong
2673579937: carrier 0 word 0x0c read 0004e300, expected 00051000 of the copy committed 77.307 us before the address, value from the copy committed 653.289 us before the address, in a block opened during a copy
FAIL  CAR_STATUS re-read inside its block during a copy returns the latest complete copy, as do the block's words  13 re-reads during a copy of carrier 0, 20 to 260 ns after its begin, copies 260 to 280 ns long, 100 of 117 words wrong
PASS  every other status read returns the latest complete copy, or its block's copy  1707 words, 6 re-reads outside a copy, 0 wrong, 0 unpaired, 0 left
```

Every wrong value is that of the copy committed 633 us before the re-read and 46 us
before the block's first read, which is the copy that the first read returned. Its
CAR_POSITION lies 11,520 samples, ten symbols, behind the expected one. The 17 words of
those blocks that read right are the 13 CAR_STATUS words, whose mode did not change, and
four words equal in both copies. The failure is the defect's and not the testbench's,
for three reasons. The re-reads at -20, 0, 280, 300 and 320 ns, against a block held as
long, read right. The 1,707 other status words, including blocks of carriers 1 to 3
that span a commit, read right. The words read wrong are exactly those of a copy that
the design committed, the one held since the block opened.

## 4 Results

The table below gives the re-reads of carrier 0 on the RTL of 0e492a6 and on a copy of
gy_host_regs.sv in which a committed copy is shown even while a block holds the carrier.
The copy checks that the second check can fail.

| Re-reads and reads | RTL of 0e492a6 | Copy without the block hold |
|---|---|---|
| 13 re-reads 20 to 260 ns after a copy began | All 13 wrong, 100 of 117 words | All 13 wrong, 97 of 117 words |
| 6 re-reads at -20, 0 and 280 to 320 ns | Right | Right |
| Other status words (1,707) | Right | 777 wrong |
| Other checks of the case | 41 passed | 41 passed |

## 5 Not checked

A read whose address completes in the commit cycle itself was not reached. The
re-reads came 260 ns after a begin, inside a copy, and 280 ns after one, past its
commit, and copies took 260 to 280 ns. The testbench counts a copy committed in the
read's own address cycle as not yet complete, as the design does outside a block, but
the interface does not state that cycle. Only carrier 0 is re-read, on one clock seed,
in 20 ns steps, and no mem or proc reset falls in the case. The case has not been seen
to pass, because the RTL that keeps the copy is not on this branch. The testbench takes
its times from signals inside gy_host_regs (status_begin, status_commit, status_write,
status_carrier, status_index, status_data, read_valid, read_address and rst), so an RTL
change that renames or moves them must carry the probe with it. top-tb took 24 min at
three jobs on the loaded machine, where the new case added 183 s to 4,183 s of case
time, and its time on a quiet machine, against CI's twenty minutes, was not measured.
