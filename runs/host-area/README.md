# Host port area reduction

The host port (gy_host) was synthesized alone with yosys `read_slang -DSYNTHESIS`
and `synth_ecp5 -nowidelut`, then placed and routed out of context with
nextpnr-ecp5 `--85k --package CABGA381 --speed 8 --placer static --freq 133`.
LUT positions count LUT4 + 2 x CCU2C + DPR16X4. The budget of the requirements
is 1,200 LUTs and 2 block RAMs.

Sections 1 and 2 record the first pass, which cut the flip-flops. Sections 3
to 8 record the second pass, which replaced both of its FIFOs and cut the
logic.

## 1 Status copies

Each carrier's status crossed into the mem domain through its own 256-bit
handshake, and the register file chose the word with a 32-to-1 read
multiplexer. The carrier holds its status outputs from one strobe to the next,
so the eight words are now sent one at a time through one gray FIFO and
written into the readback RAM at offsets 0x09 to 0x10, CAR_STATUS last. The
mem side writes a copy only while its words run 0 to 7 on one carrier, so a
copy cut by a mem reset is dropped from the cut on, and the heartbeat and the
cancel test take the CAR_STATUS word.

The read multiplexer was about 820 LUT4, measured by removing it. The word
multiplexer in front of the FIFO is the same size, so the LUT count hardly
moved and the gain is in flip-flops.

## 2 Configuration copies

The carrier registers were held three times over: the register copy in the
mem domain, the hold register of each handshake and the proc value. The
register copy and the handshakes are gone. An owed carrier's nine words are
read from the readback RAM in cycles that the host leaves free, and pass with
the restart flag through a second gray FIFO. In proc, words 0 to 7 go into one
staging set shared by all carriers, and word 8 waits at the FIFO head for a
sample tick, where the whole set is taken into the carrier's value registers
with its update pulse and stamp. A set whose words do not run 0 to 8 on one
carrier is dropped, which covers a flush of the FIFO by a reset on either side.

The first netlist closed clk_mem at 135.1 MHz, with the FIFO fill level
feeding the RAM read address in one cycle. The room test is now registered and
keeps four places free, and clk_mem closed at 158.3 MHz.

```
Info: Max frequency for clock  'clk_mem': 135.08 MHz (PASS at 133.00 MHz)
Info: Max frequency for clock  'clk_mem': 158.30 MHz (PASS at 133.00 MHz)
```

## 3 Status from the held buses

A carrier holds its status outputs for a whole symbol, so the mem domain now
copies the eight words straight from the bus once the carrier's strobe has
crossed as a pulse. The status FIFO and its proc-side sender are gone. The
word is chosen by a one-hot select through an AND-OR tree and registered
before it is written into the readback RAM. A strobe that arrives during its
own copy owes another copy, which replaces the first.

The multiplexer was measured by tying its output to the select. It takes 617
LUT4 as an AND-OR tree against 750 as a binary tree. It takes in 876 status
bits, and a LUT4 can take at most two of them with their selects, so no LUT
multiplexer of this width comes much below 600.

## 4 Watchdog and clock monitor

Each carrier's 15-bit watchdog counter became a mark, the time of the last
restart of the count. The carrier expires when a free-running time comes
round to the mark again, exactly 2^15 cycles later. The time is the monitor
window when the window is at least as long as the watchdog limit, as in the
design, and a counter of its own otherwise, as in the top-level testbench
(2^10 window). The front-end range test keeps two flags that are set as the
edge count passes FE_LOW and FE_HIGH, because the count only steps by one
from zero or one, and this replaces two 18-bit comparators. Because the flags
hold, the count may wrap once it is past FE_HIGH, so it now has
WINDOW_BITS - 1 bits and no saturation. Both modules were compared with the
previous ones over random stimulus (400,000 cycles of watchdog with 18,834
expiries, 1.5 million cycles of monitor with drifting, stopped and doubled
clocks, the last wrapping the count) without a difference.

## 5 Stamps, SPI slave and write decode

Only one carrier takes a configuration set in any cycle, so the four cfg_stamp
words come from one register, valid with each cfg_update. The top-level and
unit testbenches read a stamp only with its update. The SPI slave shifts
command, address and write data through one register, loads the read data
into it, and keeps one address for both directions. The address is complete
32 SPI bits before the data, so the register file decodes it a cycle early,
and the write data is chosen on write_valid rather than on the decoded
address.

## 6 Event counters in the readback RAM

IDX_RECORDS, IDX_ERRORS and PREFETCH_MISS are kept in the readback RAM. Each
event is owed in a 3-bit count and added by a read-modify-write that takes
the read port in a cycle the host read leaves free and the write port ahead
of the status copies. A host read of a counter waits until every event owed
to it has been added, so the read includes every event up to the cycle its
address completes. The three 32-bit adders and their read multiplexer inputs
became one incrementer. The first netlist closed clk_mem at 136.7 MHz,
through the RAM output and the carry chain, and the word is now registered
before the increment.

A separate testbench drove the register file with events every few cycles,
status writes and stream reads, and read the counters 482 times. Every read
lay between the count at its address and the count at its data, and 14 reads
under that load held events of the following cycles. More than seven owed
events stop the simulation, which was seen with events in half the cycles.

## 7 Configuration through a block RAM

The configuration FIFO was replaced by a second block RAM with its write port
in mem and its read port in proc. An owed carrier's nine words are copied
from the readback RAM into the carrier's slot, and a four-phase request then
crosses with the carrier and restart flag held. The proc side reads the slot,
stages words 0 to 7, reads word 8 again until a sample tick, takes the set
and acknowledges. No slot is written until the acknowledge has fallen, and
the request and acknowledge are not reset, so a mem reset cannot write a slot
that proc is reading. In a proc reset the acknowledge follows the request,
and the reload after the reset sends every carrier again.

A carrier write now reaches cfg_update 23 to 25 proc cycles after
write_valid over the testbench run (15 to 51 with the FIFO). A simulation
check stops the run if the mem side writes the slot that proc is reading. It
stopped host-test on a copy whose stream ignored the handshake.

## 8 Memory unit

Each prefetch request held its 32-bit symbol three times before the
controller took it: the pf_req hold register, the source register of the
handshake and its destination register. The symbol stays in the hold
register from pf_req until the request is answered, so the controller now
takes it from there in the cycle of request_valid, and the pulse timing of
the crossing is unchanged. A symbol replaced after a lost request can only
reach a controller that has been reset, and the row it fetches is dropped
because no request is out.

## 9 Results

The figures of every step are listed below. The second pass was measured with
the same flow at the commits given. The configuration stream row was
synthesized again at d995018, which gives 3 LUT4 fewer than the first pass
recorded.

| Step                     | Commit  | LUT4  | CCU2C | DPR16X4 | LUT positions | FF    | DP16KD | clk_mem MHz | clk_proc MHz |
|--------------------------|---------|------:|------:|--------:|--------------:|------:|-------:|------------:|-------------:|
| First pass, before       |         | 1,537 | 170   | 0       | 1,877         | 6,718 | 1      | 149.6       | 238.2        |
| Status through FIFO      |         | 1,513 | 174   | 10      | 1,871         | 5,014 | 1      | 149.8       | 185.7        |
| Configuration stream     | d995018 | 1,547 | 183   | 20      | 1,933         | 2,536 | 1      | 158.3       | 166.7        |
| Status from held buses   | 1bb9cca | 1,456 | 177   | 10      | 1,820         | 2,533 | 1      | 159.9       | 155.9        |
| Watchdog marks, flags    | 5597caf | 1,499 | 128   | 10      | 1,765         | 2,535 | 1      | 159.3       | 188.4        |
| One stamp, one SPI shift | 4d81e81 | 1,468 | 128   | 10      | 1,734         | 2,376 | 1      | 159.0       | 184.8        |
| Counters in the RAM      | 0b363da | 1,466 | 98    | 10      | 1,672         | 2,325 | 1      |             |              |
| Configuration slots      | da19adf | 1,427 | 89    | 0       | 1,605         | 2,242 | 2      | 136.7       | 178.7        |
| Counter word registered  | 931371f | 1,412 | 89    | 0       | 1,590         | 2,242 | 2      | 137.0       | 178.2        |
| Write decode registered  | 8dcb1e3 | 1,407 | 89    | 0       | 1,585         | 2,245 | 2      | 154.1       | 180.3        |
| Edge count narrowed      | a1c5a23 | 1,397 | 88    | 0       | 1,573         | 2,243 | 2      | 157.1       | 164.0        |
| Target                   |         |       |       |         | 1,200         |       | 2      | 133         | 107          |

The watchdog row was placed at 39c2532, which differs only in the reset of
the marks, and the counters row was not placed. The last netlist closes
clk_idx at 496.0 MHz and clk_rx at 768.6 MHz.

```
Info: Max frequency for clock 'clk_proc': 164.04 MHz (PASS at 133.00 MHz)
Info: Max frequency for clock  'clk_mem': 157.11 MHz (PASS at 133.00 MHz)
```

The memory unit was synthesized alone with the same flow at each step. The
2,488 LUT positions of the resource table of the specification were not
reproduced at d995018.

| Memory unit             | Commit  | LUT positions | FF    | DP16KD |
|-------------------------|---------|--------------:|------:|-------:|
| Before                  | d995018 | 2,281         | 1,995 | 5      |
| No destination copy     | e20862b | 2,270         | 1,867 | 5      |
| Hold register only      | bac08e8 | 2,283         | 1,739 | 5      |

The host misses its budget by 373 LUT positions. The status multiplexer alone
takes 617, so everything else would have to fit in about 580. Synthesized
with its hierarchy kept, the rest is the register file with the readback RAM
and counter engine (532), the clock monitor (88), the watchdog (80), the SPI
slave (79), the two apply blocks (72) and the transfer, set assembly and
crossings (about 160). The flat netlist is about 100 positions smaller than
that sum. Note that gy_top
leaves cfg_stamp, global_stamp, global_update, reacq_rate, outage,
idx_clock_update and idx_clock_stamp unconnected, so the global crossing and
the stamps are removed in the whole-design synthesis and count only out of
context.

## 10 What did not help

Filling the readback RAM after a reset from a reset image held in its upper
half, with ID and VERSION read from it, cost 24 LUT positions more than the
reset-value function, because the RAM output then feeds the write data and
the read address needs a third source.

Sending REACQ_RATE and OUTAGE through the configuration slots, with OUTAGE
written into the readback RAM, removed 198 flip-flops but added 32 LUT
positions and left clk_mem at 140.9 MHz. The global crossing it replaces is
dead logic in the whole design, so the change would only have added logic
there.

Reading the prefetch symbols in the SDRAM controller from the proc hold
registers removed 128 flip-flops of the memory unit but added 51 LUT
positions, because the two copies it removed had been placed in LUT RAM.

None of the three was kept.

## 11 Checks

`make host-lint` passes and `make host-test` passes 355 checks after every
step. `make host-mutants` catches all 9 mutants at 8dcb1e3 and a1c5a23. `make mem-lint`
and `make mem-test` pass (74,966 crossing, 565 index capture and 22 SDRAM
model checks) and `make unit-tb-sdram` passes 26 of 26 at bac08e8. `make
top-tb` passes 92 of 92 on its four cases at 8dcb1e3, bac08e8, a1c5a23 and
c948d57, the last with the slot check. The first top-level run of the shared watchdog
time stopped on its own width check, because the testbench runs a 2^10
monitor window, which led to the watchdog's own counter for that case.

`make top-xcheck` passes 37 of 37 at a1c5a23. The longer top-level runs, the
gate-level smoke test and a place and route of the whole design were not run.
