# Host port area reduction

The host port (gy_host) was synthesized alone with yosys `read_slang -DSYNTHESIS`
and `synth_ecp5 -nowidelut`, then placed and routed out of context with
nextpnr-ecp5 `--85k --package CABGA381 --speed 8 --placer static --freq 133`.
LUT positions count LUT4 + 2 x CCU2C + DPR16X4. The budget of the requirements
is 1,200 LUTs and 2 block RAMs.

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
bits, and each LUT4 can take at most two of them with their selects, so no
LUT multiplexer of this width comes much below 600.

## 4 Watchdog and clock monitor

Each carrier's 15-bit watchdog counter became a mark, the time of the last
restart of the count. The carrier expires when the free-running monitor
window comes round to the mark again, which is exactly 2^15 cycles later. The
front-end range test keeps two flags that are set as the edge count passes
FE_LOW and FE_HIGH, because the count only steps by one from zero or one. This
replaces two 18-bit comparators. Both modules were compared with the previous
ones over random stimulus (400,000 cycles of watchdog with 18,834 expiries and
1.5 million cycles of monitor with drifting and stopped clocks) without a
difference.

## 5 Stamps and SPI slave

Only one carrier takes a configuration set in any cycle, so the four cfg_stamp
words now come from one register, which is valid with each cfg_update. The
top-level testbench and the unit testbench read a stamp only with its update.
The SPI slave shifts command, address and write data through one register,
loads the read data into it, and keeps one address for both directions. This
removed 159 flip-flops and 31 LUT positions.

## 6 Memory unit

Each prefetch request crossed with two copies of its 32-bit symbol, a hold
register in proc and the destination register of the handshake. The symbol
stays in the hold register for as long as the request is raised, so the
controller now takes it from there in the cycle of request_valid. The pulse
timing of the crossing is unchanged. This removed 128 flip-flops.

## 7 Results

The figures of every step are listed below. The second pass was measured with
the same flow at the commits given, and the first row was synthesized again
from commit d995018, which gives 3 LUT4 fewer than the first pass recorded.

| Step                     | Commit  | LUT4  | CCU2C | DPR16X4 | LUT positions | FF    | DP16KD | clk_mem MHz | clk_proc MHz |
|--------------------------|---------|------:|------:|--------:|--------------:|------:|-------:|------------:|-------------:|
| First pass, before       |         | 1,537 | 170   | 0       | 1,877         | 6,718 | 1      | 149.6       | 238.2        |
| Status through FIFO      |         | 1,513 | 174   | 10      | 1,871         | 5,014 | 1      | 149.8       | 185.7        |
| Configuration stream     | d995018 | 1,547 | 183   | 20      | 1,933         | 2,536 | 1      | 158.3       | 166.7        |
| Status from held buses   | 1bb9cca | 1,456 | 177   | 10      | 1,820         | 2,533 | 1      | 159.9       | 155.9        |
| Watchdog marks, flags    | 5597caf | 1,499 | 128   | 10      | 1,765         | 2,535 | 1      | 159.3       | 188.4        |
| One stamp, one SPI shift | 4d81e81 | 1,468 | 128   | 10      | 1,734         | 2,376 | 1      | 159.0       | 184.8        |
| Target                   |         |       |       |         | 1,200         |       | 2      | 133         | 107          |

The timing of the watchdog row was placed at 39c2532, which differs from
5597caf only in the reset of the marks. The last netlist closes clk_idx at
507.6 MHz and clk_rx at 768.6 MHz.

```
Info: Max frequency for clock  'clk_mem': 158.98 MHz (PASS at 133.00 MHz)
Info: Max frequency for clock 'clk_proc': 184.84 MHz (PASS at 133.00 MHz)
```

The memory unit was synthesized alone with the same flow before and after
e20862b.

| Memory unit | LUT positions | FF    | DP16KD |
|-------------|--------------:|------:|-------:|
| d995018     | 2,281         | 1,995 | 5      |
| e20862b     | 2,270         | 1,867 | 5      |

The host misses its budget by 534 LUT positions. The status multiplexer
alone takes 617, so the rest of the host would have to fit in about 580
positions. That rest is the register file (about 580 on its own, of which the
three 32-bit event counters and the outage timer are about 150), the
configuration stream with its FIFO (about 150), the SPI slave (110), the
clock monitor (100), the watchdog (80) and the crossings.

## 8 What did not help

Filling the readback RAM after a reset from a reset image held in its upper
half, with ID and VERSION read from it, cost 24 LUT positions more than the
reset-value function, because the RAM output then feeds the write data and
the read address needs a third source. It was not kept.

## 9 Transfer timing

A carrier write reaches cfg_update 16 proc cycles after write_valid on a
single write, and 15 to 51 over the testbench run, as in the first pass.
A status copy now starts 3 mem cycles after its strobe and takes 16 cycles.

## 10 Checks

`make host-lint` passes and `make host-test` passes 355 checks after every
step. `make mem-test` passes (74,966 crossing, 565 index capture and 22 SDRAM
model checks) and `make unit-tb-sdram` passes 26 of 26 after e20862b.
