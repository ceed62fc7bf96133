<!-- ======================================================================
     README.md : run record of the first place and route of main
     ====================================================================== -->

# Place and Route of Main After Release 1.0: Run Record

The netlist of main at 5acb9b7 carries the recovery rules, the falling-edge
index capture, the emptied skid buffer and the Doppler rate. `make pnr-seeds`
placed it on the four seeds of the release flow from 16:04 UTC, beside the
make ci and top-tb-long runs of the same commit. This record was written at
17:30 UTC, when no seed had finished routing, and the runs stopped with the
session. No seed of this netlist is therefore reported as met or missed.

## 1 Synthesis

The whole design took 38,032 LUT4, 478 TRELLIS_DPR16X4, 49,712 TRELLIS_FF,
149 DP16KD and 117 MULT18X18D (synth, make ci), against 47,168 flip-flops,
149 EBR and 117 multipliers at 9d8132e. No block RAM or multiplier was added.

## 2 Placement and routing

The placer's estimate of clk_proc after placement is compared below with
release 1.0's on the same seeds. Release 1.0 then routed to 83.34 to 89.70
MHz.

| Seed | 9d8132e, placer estimate | 5acb9b7, placer estimate | 5acb9b7 router at 17:30, overused arcs |
|---|---:|---:|---:|
| 1 | 63.98 MHz | 55.64 MHz | 68,506 |
| 2 | 60.68 MHz | 51.72 MHz | 50,276 |
| 3 | 61.12 MHz | 60.50 MHz | 26,435 |
| 4 | 60.19 MHz | 59.12 MHz | 29,411 |

```
Info:     805000 |   260471     532012 |  452   548 |     26435|       5.24    4310.79|   (seed 3)
Info: Max frequency for clock                      'clk_proc': 60.50 MHz (FAIL at 80.01 MHz)
```

Release 1.0's seeds finished in 50 to 66 minutes. After 86 minutes of which
about 70 were routing, the overused arcs of this netlist were still falling
by a few thousand every 50,000 iterations. b8637e8 alone (the index capture
changed) took 197 minutes on seed 1 and missed clk_proc at 70.95 MHz on the
tracker's long hop (`runs/idx-falling-edge`), and faaba4e was stopped after
two hours (`runs/idx-reset`).

## 3 What follows

The field image of release 1.1 must be closed on these seeds. The lower
placer estimates on seeds 1 and 2 and the slower routing were not analysed,
and the worst paths of a routed seed of this netlist have not been read.
