<!-- ======================================================================
     README.md : run record of the I/O register and edge-clock checks
     ====================================================================== -->

# I/O Registers and Edge Clocks in the Hold Check: Run Record

`make signoff-checks` was run on the four routed seeds of the release netlist
of 22cbafc (synthesis folder synth-1e6e5633ff8ae8df), once with the checks of
3ead7cf and once with those of 0a0dc05. Before the change it failed only with
"no register input of clock rx edge / tx edge was analysed" on every seed.
After it, every check passed on every seed and the target exited 0.

## 1 Cause and fix

The edge clocks clock only the ECLK pins of the IDDRX2F and ODDRX2F gearing
and the CLKDIVF dividers. nextpnr's SDF has no timing check on ECLK, so the
hold check found no register input of either clock and failed. Each edge
clock is now marked in the clock table with the interface budget row that
times the pin side of its gearing. The check traces the network from the
ECLKSYNCB output through the edge-clock buffer, fails on any load that is not
an ECLK pin of an I/O cell or a CLKDIVF input, and fails when the budget row
is missing, differs from its document or is negative.

The I/O registers were already launch points, because nextpnr 0.11.1 writes
an IOPATH from CLK to RXDATA0 to RXDATA3, INFF and INDD of the input cells.
It gives each of them 0.5 ns, its own fixed figure for any I/O register
output. The check now takes 0 ns as the least clock-to-output (specification
16), and INDD, the pad's data past the register, launches nothing. The ODDRX2F
and output-register cells have no IOPATH because their outputs reach only the
pad. With the zero figure the worst rx hold moved from the fabric to the
receive gearing on seeds 1 and 3. The idx clock lost the 12 DI inputs of the
index-bus registers, which were reached only through INDD.

## 2 Results

The worst hold slack per clock is given below in ns, before and after the
change. The rx paths that set the new figures start at fe_data_p[2] (seed 1,
ending on u_io.rx.data_now[2]) and fe_frame_p (seed 3, ending on
u_io.rx.frame_now).

| Clock | Inputs | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---|---|---|---|
| proc | 112,160 | 0.359 | 0.317 | 0.317 | 0.317 |
| mem | 4,012 | 0.359 | 0.359 | 0.359 | 0.359 |
| idx | 1,534, then 1,522 | 0.359 | 0.359 | 0.359 | 0.359 |
| rx | 1,192 | 0.359, then 0.309 | 0.359 | 0.359, then 0.315 | 0.359 |
| tx | 685 | 0.363 | 0.427 | 0.361 | 0.409 |
| hold | 142 | 0.361 | 0.361 | 0.359 | 0.402 |
| PLL_F (fabric) | 1 | 0.469 | 0.469 | 0.469 | 0.469 |

The paths from the I/O registers alone are given below, as worst slack in ns
and the number of register inputs that they reach.

| Clock | I/O register outputs | Inputs reached | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|---:|---:|
| rx (receive gearing) | 20 | 20 | 0.309 | 0.745 | 0.315 | 0.637 |
| mem (SDRAM data) | 16 | 36 | 0.821 | 0.816 | 0.550 | 0.782 |
| idx (index bus) | 12 | 402 | 1.238 | 1.021 | 0.712 | 1.489 |

Each edge clock had the same loads on every seed, as listed below.

| Edge clock | Gearing ECLK pins | CLKDIVF | Other loads | Budget row | Margin ns |
|---|---:|---:|---:|---|---:|
| rx edge | 5 | 1 | 0 | interface 2.1, input margin | 0.472 |
| tx edge | 6 | 1 | 0 | interface 2.2, output margin | 0.582 |

The check's summary lines were as follows.

```
before  clock-check 36 passed, 0 failed; hold 64 passed, 8 failed; crossings 296 passed, 0 failed; make: Error 1
after   clock-check 36 passed, 0 failed; hold 74 passed, 0 failed; crossings 296 passed, 0 failed; make exit 0
```

The crossing tables of the two runs are identical. No cross-clock path starts
at an I/O register, and nextpnr's 528 cross-clock register inputs per seed
were all among the 558 found. The nine timed crossings held on every seed,
the least being the receive mark at 0.584 ns on seed 1. The whole target took
about three minutes for the four seeds.

## 3 Not checked

The transfer inside the gearing between each edge clock and its word clock
is timed by the device, not by a routed path, and rests on the CLKDIVF and
ECLKSYNCB behaviour of specification 12.2.4, which is assumed. The 0 ns
clock-to-output is a lower bound and not a device figure, and the longest
paths from the I/O registers keep nextpnr's 0.5 ns. signoff-checks does not
check setup, so seed 3's clk_proc at 73.41 MHz is not among its failures.
The fault cases of the new rules run on an SDF written by hand in nextpnr's
form (signoff-faults, 35 passed, 0 failed), not on a routed gearing case.
