<!-- ======================================================================
     README.md : run record of the falling-edge index-bus capture
     ====================================================================== -->

# Index Bus on the Falling Edge: Run Record

The release took every index-bus pin through 59 DELAYG taps into a
rising-edge IREG. On the assumed figures of interface specification 3.5 its
hold margin was -1.032 ns, and the 59 taps counted 1.475 ns only at a tap
size that no Lattice document gave. From b8637e8 each pin is taken on the
falling edge of idx_clk by the IREG of its pad with no delay, and a fabric
register takes the word on the next rising edge. The runs below decided how
the register is written, show that the capture behaves as before, and
measure the half-cycle transfer that nextpnr does not time correctly.

## 1 Packing a falling-edge IREG

Three one-pin designs were synthesized with the flow's yosys commands and
packed with nextpnr-ecp5 0.11.1 on the device, the data pin on ball C11 and
idx_clk on B11 (build folder only, not committed).

| Register as written | yosys 0.69 | nextpnr pack | Result |
|---|---|---|---|
| IFS1P3DX with SCLK on ~clk | TRELLIS_FF, CLKMUX CLK, inverter in a LUT4 | SIOLOGIC, CLKIMUX CLK, clock from the LUT | inverter left in the fabric on the clock |
| TRELLIS_FF instance, CLKMUX INV, syn_useioff | TRELLIS_FF with its M, CE and LSR tied to constants | aborted in "Packing constants" after the IOLOGIC was made | not usable |
| `always_ff @(negedge clk)` on a reg marked syn_useioff | TRELLIS_FF, CLKMUX INV, syn_useioff kept | SIOLOGIC, FF.INREGMODE FF, CLKIMUX INV | used |

nextpnr's ECP5 packer copies CLKMUX INV of a syn_useioff flip-flop into
CLKIMUX, but its ECP5 timing model gives every IOLOGIC register the rising
edge, 0.5 ns of clock-to-output and 0.1 ns of setup, as its source reads.
Routed, the one-pin design reported the path from the INFF to the fabric
register as "posedge -> posedge", 1.23 ns against a full 12.5 ns period. The
transfer is therefore bounded from the SDF by the half-cycle check of
signoff-checks.

## 2 Budget, before and after

The figures are those of interface specification 3.5 (make budget-check).

| Figure, ns | Rising edge, 59 taps | Falling edge, no delay |
|---|---:|---:|
| Data change at the register after the rising edge | -0.774 to 4.224 | -2.249 to 2.749 |
| Capturing edge after the rising edge | 12.500 | 5.625 to 6.875 |
| Setup margin | 7.959 | 2.559 |
| Hold margin | -1.032 | 3.118 |
| Global clock delay up to which hold is met | 1.968 | 6.118 |
| Setup margin at no global clock delay | - | 1.059 |
| Depends on the tap size | yes, 25 ps assumed | no |
| Time for the transfer to the fabric | - | 5.325 |

The new budget assumes a duty cycle of 45 to 55% for the ASIC's idx_clk,
jitter included (specification 16).

## 3 Behaviour in simulation

The capture logic sees each word in the same cycle as before, because the
falling edge takes the word that the rising edge took one edge later, and
the fabric register gives it back on that same rising edge.

```
mem-test-idx (unit bench, seed 3)       565 passed, 0 failed, as before
lockstep of old and new capture         115,314 cycles, seeds 3, 5, 11, no stamp, word,
                                         descriptor, lock or late difference after t = 0
top-tb                                  768 passed, 0 failed (16 min, 2 jobs)
mem-test, unit-tb-sdram, top-xcheck     74,965 + 565 + 22, 26, 37 passed, 0 failed
```

The lockstep bench put the release's capture with its DELAYG and IFS1P3DX
models beside the new one on the unit bench's bus and fault sequence. It
was run from the build folder and is not committed. A copy that fed the
logic from the falling-edge register directly, one cycle early, failed it
and 368 checks of the unit bench. A copy that took the pins on the rising
edge into the fabric register passed both, because the ASIC model changes
the bus at the rising edge with no delay, where either edge takes the same
word. The simulation therefore cannot show the capture edge, which is held
by ioreg-check and budget-check instead.

## 4 Packed netlist

```
ioreg-check, this RTL                    51 passed, 0 failed; planted 7 passed, 0 failed
ioreg-check, copy with the old capture   39 passed, 12 failed
  FAIL  idx_carrier[0]   input  CLKIMUX CLK; input delay of 59 taps, none expected; INDD connected,
        so the pad passes the delay line; DI connected, so the pad passes the delay line;
        INFF drives 36 cell inputs, one fabric flip-flop expected
```

The old check passed 51 of 51 on the same copy. Synthesis of this RTL gave
47,262 flip-flops (12 more than the copy) and 68,434 packed logic cells.

## 5 Half-cycle transfer

`make pnr` placed and routed the whole design of b8637e8 on the committed
seed 1 in 11,848 s, and `make signoff-checks` read that seed alone. The
half-cycle check passed with 1.564 ns to spare. Its routes, from the SDF, are
listed below, each after nextpnr's 0.5 ns clock-to-output, with no setup at
the fabric register's M input and no routed skew between the two clock pins.

| Pin | Route to the fabric register, ns (most) |
|---|---:|
| idx_sor | 3.261 |
| idx_valid | 3.150 |
| idx_data[2] | 1.422 |
| idx_data[6] | 1.291 |
| idx_data[4] | 1.150 |
| idx_data[5] | 1.090 |
| idx_data[7] | 1.062 |
| idx_data[0] | 0.921 |
| idx_carrier[0] | 0.883 |
| idx_data[1] | 0.785 |
| idx_carrier[1] | 0.782 |
| idx_data[3] | 0.763 |

```
| 1 | index bus | 12 | 12 | 3.761 | 0.000 | 0.000 | 5.325 | 1.564 | idx_sor$tr_io$IOL ->
    g_memory.u_mem.capture.pins_q_TRELLIS_FF_Q_3.M | ok |
clocks 15 passed, 0 failed; hold 20 passed, 0 failed; crossings 74 passed, 0 failed;
half-cycle 1 passed, 0 failed
```

The fabric registers of idx_valid and idx_sor, which feed the start of a
record and most of the capture's logic, were placed about 3 ns of route from
their pads, because the placer sees a full period on that path. Hold from the
I/O registers of idx was 0.410 ns at idx_data[3], now reaching 12 register
inputs instead of the 402 that the IREGs of 22cbafc reached (run record
edge-hold).

The same seed missed clk_proc at 70.95 MHz against 80 MHz. Its critical path
runs from carrier 1's tracker registers at (98,62) to a multiplier at (9,34)
and back, the long hop of README known issue 2, and no part of it lies in the
index capture. clk_mem met at 111.1 MHz, idx_clk at 107.4, clk_rx at 133.0
and clk_tx at 141.7. The release's seed 1 of 9d8132e had met clk_proc at
83.34 MHz, and the RTL of the two differs in the index capture alone.

The memory unit alone (mem-ooc, seed 1) met clk_idx at 134.75 MHz, clk_proc
at 136.71 MHz and clk_mem at 136.86 MHz against 107, 107 and 133 MHz. There
the falling-edge registers are fabric flip-flops, and nextpnr times them on
the falling edge ("negedge clk_idx" in the detailed net timing). Their routes
to the fabric register were 0.336 to 0.780 ns. The critical path of clk_idx
starts at the fabric register, not at the transfer.

## 6 Not checked

The half-cycle check has run on seed 1 of b8637e8 only, and seeds 2 to 4 were
not routed, so the release bar of every clock met on the committed seed and
two others was not tried on this RTL, and seed 1 misses clk_proc. The duty cycle of idx_clk and the
global clock delay are assumed, and nextpnr's placer sees the transfer as a
full cycle, so it is free to place the fabric register far from its pad.
