<!-- ======================================================================
     README.md : run record of the third status bank
     ====================================================================== -->

# CAR_STATUS Read Again During a Copy: Run Record

## 1 Cause and fix

Each carrier's status copy had two banks in the readback RAM of
gy_host_regs. While a block read held the shown bank, every new copy went
into the other one, so a copy that began cleared `status_fresh` and
overwrote the only newer complete copy. A CAR_STATUS read whose address
completed during the 26 cycles of that copy found nothing fresh and returned
the copy that the block already held, although a newer one had been
complete for many symbols. Interface specification 6.4 asks for the latest
complete copy.

Each carrier now has three banks: the one shown, the latest complete copy
and the one being written. The bank to write is picked at `status_begin` as
the one that is neither shown nor latest, and the start of a copy no longer
clears `status_fresh`. CAR_RATE_EST is word 8 of the same copy and follows
the same banks. Banks 1 and 2 take regions 5 and 7 of the 256-word RAM, and
their CAR_RATE_EST words sit in region 6, so the RAM is still one DP16KD.
Region 7 is also where unmapped host addresses decode, and those reads
return zero and those writes are dropped, as before.

The first netlist with three banks missed clk_mem with a 7.92 ns path (126
MHz against 133), from the SPI address through the region decode and the
wider bank select into the RAM address. The memory takes a host address only
from the second pending cycle of a read, so its address and the block open
and close are now decoded from the registered read address. This also takes
the address decode off the bank enables, which was the worst clk_mem path
before the change.

No other register is double-buffered against host reads. The acquisition
words are written in place under the CAR_ACQ_STEPS rule of interface
specification 6.6, and the configuration sets are read from the RAM in free
cycles without a bank.

## 2 Runs

| Command | Result |
|---|---|
| Icarus run of the new testbench with gy_host_regs.sv of 0e492a6 | 682 passed, 1 failed |
| `make host-test` | 683 passed, 0 failed |
| `make host-mutants` | 19 of 19 caught, 24 min |
| `make host-pnr` at 0e492a6 and after | both meet every clock, table below |
| `make lint` | 17 targets, 97 passed, 0 failed |
| `make top-tb TOP_JOBS=3` | 25 cases, 1,143 passed, 0 failed, 20 min |

The top-level simulator was built from the sources of 70f9729 except for
the wording of one comment in gy_host.sv, reflowed after the build began.
host-test (176 s) and host-pnr were run again on 70f9729 itself and gave the
same figures.

The new check in tb/unit/spi_regs keeps carrier 0's block open from its
first CAR_STATUS read while the other three carriers copy every 3.8 us and
only their status words are read. Each of 49 steps commits one copy under
the open block and then reads CAR_STATUS again, with the address swept one
mem cycle per step across the next copy. The expected copy is the latest
one committed up to the cycle in which the address completed. The block
words and CAR_RATE_EST are then read from the copy that the last read
returned.

```
old RTL:
CAR_STATUS read again: address 21 cycles after the copy began, copy 5 read, 6 expected (block held 5)
CAR_STATUS read again: address 22 cycles after the copy began, copy 7 read, 0 expected (block held 7)
FAIL at 9613770.8 ns: CAR_STATUS read again: 26 of 49 reads wrong, 26 during a copy
682 passed, 1 failed

new RTL:
CAR_STATUS read again: 26 of 49 reads while a copy was in progress
683 passed, 0 failed
```

The hold mutant follows its rewritten line, and one new mutant picks the
bank to write without the latest copy.

```
m09 block read across a copy                 caught (9 failed checks)
m18 CAR_STATUS read again during a copy      caught (1 failed checks)
19 passed, 0 failed
```

## 3 Host timing and area

The table below compares `make host-pnr` (yosys `synth_ecp5 -nowidelut`,
nextpnr-ecp5 out of context at 133 MHz, default seed) before and after.
LUT positions count LUT4 + 2 x CCU2C from synthesis, and placed cells count
TRELLIS_COMB.

| Commit  | LUT4  | CCU2C | LUT positions | Placed cells | FF    | DP16KD | clk_mem    |
|---------|------:|------:|--------------:|-------------:|------:|-------:|-----------:|
| 0e492a6 | 2,152 | 119   | 2,390         | 2,456        | 3,025 | 2      | 138.26 MHz |
| 70f9729 | 2,179 | 117   | 2,413         | 2,475        | 3,052 | 2      | 141.70 MHz |

```
Info: Max frequency for clock  'clk_mem': 138.26 MHz (PASS at 133.00 MHz)
Info: Max frequency for clock  'clk_mem': 141.70 MHz (PASS at 133.00 MHz)
```

The worst clk_mem path now runs from the RAM's output through the
configuration stream into the transfer FIFO, 7.06 ns. clk_proc moved from
171.4 to 157.4 MHz against its 107 MHz target with no change to its logic,
which is placement spread on the single seed.

## 4 Not checked

Only the host was placed, on its default seed, and the whole design was not
synthesized or routed with this change. The unit check sweeps one carrier
at one SPI rate (10 MHz), and the top-level testbench has no case for this
collision yet.
