# Tracker out-of-context implementation

The tracker of one carrier (gy_track) is placed and routed alone with `make
track-ooc`: yosys `synth_ecp5 -nowidelut`, then nextpnr-ecp5 `--85k --package
CABGA381 --speed 8 --out-of-context --placer static --freq 107` on seeds 1 and
2. The target is 107 MHz, a third above the 80 MHz processing clock, and the
resource figures of the requirements' estimate (2,400 LUTs, 8 block RAMs, 4
multipliers per tracker). Both runs below failed the target.

## 1 First run

The first netlist closed at 71.8 MHz (seed 1) and 76.7 MHz (seed 2). The
critical path ran from the registered gain shift m_g through the rounding
shifter of the gain step, the 24-bit state add and its saturation, all in one
cycle of the pilot pass.

```
Info: Max frequency for clock 'clk_proc': 71.75 MHz (FAIL at 107.00 MHz)
ERROR: Max frequency for clock 'clk_proc': 76.72 MHz (FAIL at 107.00 MHz)
Info:   clk-to-q  0.40  0.40 Source w_mg_TRELLIS_FF_Q.Q
```

The gain step is now registered one cycle ahead of the state add, together with
a copy of the state, and the state writes moved one phase later in the
five-cycle pilot frame. The development runs stayed bit-exact after the change.

## 2 Second run

Seed 1 now reaches 88.8 MHz and seed 2 88.2 MHz. The critical path starts at the pending build
symbol and runs through the 32-bit slot tag compares of the idle-state
decision into the clock enables of the pass counters.

```
ERROR: Max frequency for clock 'clk_proc': 88.79 MHz (FAIL at 107.00 MHz)
Info:   clk-to-q  0.40  0.40 Source build_pending_symbol_TRELLIS_FF_Q_2.Q
Info: 	          TRELLIS_FF:    3798/  83640     4%
Info: 	        TRELLIS_COMB:    8067/  83640     9%
Info: 	              DP16KD:       9/    208     4%
Info: 	          MULT18X18D:       4/    156     2%
```

The results of both runs are compared in the table below.

| Run                 | Seed 1 MHz | Seed 2 MHz | TRELLIS_COMB | DP16KD | MULT18X18D |
|---------------------|-----------:|-----------:|-------------:|-------:|-----------:|
| First netlist       | 71.8       | 76.7       | 8,088        | 9      | 4          |
| Gain step registered| 88.8       | 88.2       | 8,067        | 9      | 4          |
| Target              | 107        | 107        | 2,400        | 8      | 4          |

The check of `make track-ooc` reads both reports and gives the result below.

```
build/track/ooc/seed1/report.json    clk_proc   88.8 MHz against 107 MHz  MISSED
build/track/ooc/seed1/report.json    TRELLIS_COMB   8067 against  2400  OVER
build/track/ooc/seed1/report.json    DP16KD            9 against     8  OVER
build/track/ooc/seed1/report.json    MULT18X18D        4 against     4  fits
build/track/ooc/seed2/report.json    clk_proc   88.2 MHz against 107 MHz  MISSED
1 passed, 4 failed
```

## 3 Area and timing pass

Each reduction below was measured with `synth_ecp5 -nowidelut` on the tracker
alone, counting LUT4 + 2 x CCU2C + DPR16X4 as LUT positions, and the unit
testbench (`make unit-tb-tracker`) passed 14 of 14 after every step with the
update 600 to 605 cycles after the last pilot. `make track-lint` passed after
every step.

The NCO now addresses only the sine words of the first quadrant and reads
cos_i as sin_(1024 - i), with cos_0 = 65,536 supplied beside the table. The two
read ports share one 2,048-word table, which takes two block RAMs instead of
four. The mirror was checked against the previous NCO on all 4,096 indices in
Icarus (0 mismatches, and 4 when cos_0 was set to 65,535). A single block RAM
needs a 1,024-word quarter-wave sine table from the table generator, which the
present tables do not contain.

The symbol tags of the record slots, the builds and the cancel decisions hold
bits 5:2 of the symbol beside the slot index. All valid bits are cleared one
cycle after a build request whose symbol does not follow the previous request,
a fetch still open at that point completes into no slot, and the idle state
waits out that cycle. In simulation every short compare is checked against a
full-width shadow, and an assertion fails when a live tag is 32 or more symbols
from the pending build. Both checks were seen to fire, the first with one tag
bit inverted in the build slot write and the second with the age limit set to
two symbols. The descriptor age and the wait for the window two symbols back
use 8-bit differences.

The timing path of the second run was removed by registering the build
eligibility, the converge entry, the mode of the previous symbol and the window
readiness one cycle ahead of the idle decision. A request, a sequence break, a
fetch start or a loop update in that cycle holds the idle state for one more
cycle, so a stale answer is never used. The steps are compared in the table
below.

| Step                                         | LUT4  | CCU2C | DPR16X4 | LUT pos. | FF    | DP16KD | Seed 1 MHz |
|----------------------------------------------|------:|------:|--------:|---------:|------:|-------:|-----------:|
| Second run                                   | 5,121 | 1,252 | 0       | 7,625    | 3,798 | 9      | 88.8       |
| NCO on the mirrored sine                     | 5,071 | 1,257 | 0       | 7,585    | 3,799 | 7      |            |
| Saturators and rounders sized                | 4,935 | 1,237 | 0       | 7,409    | 3,799 | 7      | 86.4       |
| Four-bit tags, cleared on a sequence break   | 4,121 | 1,190 | 0       | 6,501    | 3,441 | 7      |            |
| No zero leg in the operand selects           | 4,069 | 1,190 | 0       | 6,449    | 3,441 | 7      |            |
| V delay in LUT memory, update fields in place| 4,059 | 1,190 | 9       | 6,448    | 3,160 | 7      | 87.6       |
| Build eligibility registered                 | 4,097 | 1,190 | 9       | 6,486    | 3,195 | 7      | 101.7      |
| Readiness, entry and mode registered         | 4,081 | 1,190 | 9       | 6,470    | 3,200 | 7      | 106.3      |

The intermediate frequencies are single seed 1 runs of the same nextpnr
command. The 106.3 MHz run was taken before the sequence break was added to the
registered eligibility, which changed the netlist by nine LUT4. The final `make track-ooc` gave the result below. Seed 2 meets 107
MHz and seed 1 misses it by 4.7 MHz.

```
build/track/ooc/seed1/report.json    clk_proc  102.3 MHz against 107 MHz  MISSED
build/track/ooc/seed1/report.json    TRELLIS_COMB   6961 against  2400  OVER
build/track/ooc/seed1/report.json    DP16KD            7 against     8  fits
build/track/ooc/seed1/report.json    MULT18X18D        4 against     4  fits
build/track/ooc/seed2/report.json    clk_proc  107.1 MHz against 107 MHz  met
3 passed, 2 failed
```

The seed 1 critical path now runs from the window descriptors through the
descriptor age compare and the window pick into the offset product kA of the
idle state.

```
ERROR: Max frequency for clock 'clk_proc': 102.34 MHz (FAIL at 107.00 MHz)
Info:   clk-to-q  0.40  0.40 Source desc_symbol_TRELLIS_FF_Q_33.Q
Info: 	          TRELLIS_FF:    3200/  83640     3%
Info: 	        TRELLIS_COMB:    6961/  83640     8%
```

## 4 Second area pass

The CORDIC and the serial scaler never ran at the same time, so both were
replaced by one serial unit (gy_track_alu) with one 52-bit adder, one 24-bit
shifter and a 24-bit adder for the angle. The unit takes its operands in turn
through the adder, so the two 44-bit magnitudes, the 52-bit operand select of
the scaler and the separate adders of the two averages are gone. Products by the
loop constants are formed least significant bit first in 23 add-and-shift
steps, and the estimate averages and the previous angle are kept inside the
unit. The normalization shift of the angle is decided on the shifted values
with a sticky bit per component, because a value that has reached -2^20 still
needs a shift when only zeros were shifted out.

The first netlist of the unit had the angle register written from two
processes. Verilator and Icarus accepted it, and nextpnr stopped on a net with
two drivers. The register is now written from one process, and `make
track-lint` runs `proc; check -assert` in yosys, which reported 24 problems on
the faulty version. The 5,432 positions of the first step were measured on that
netlist and are replaced below by the 5,443 of the corrected one.

The seed 1 path of the previous record was removed by registering the window
offset at the pick. The offset products kA and 12 A are then formed in a setup
cycle that precedes the pass. With the new unit in place, seed 1 reached 92.5
MHz, limited by the job decode and the constant bit in front of the 52-bit
adder. Both selects are now registered a cycle ahead, which gave 100.9 MHz with
the normalization test (a 32-bit sign compare on the accumulator) driving the
shift enables of 96 flip-flops. That test is now registered in a cycle of its
own ahead of each shift.

The new unit was checked alone in a Verilator harness against the arithmetic of
sections 7.4 to 7.6 of the specification, with the saturations of the previous
RTL. It ran 20,000 cases with random and corner inputs (zero vectors, -2^k and
full-scale components, every shift field at 0 and 15, thresholds 0 and 63) and
found no difference, before and after the timing changes. The harness failed
when one expected position step was offset by one. It lives in the build area
only and is not a make target. The worst case takes 461 cycles from start to
done, so with the 365-cycle pass the update stays inside the 1,000 cycles of
the budget.

Each step was measured with the same `synth_ecp5 -nowidelut` flow as section 3,
and the unit testbench passed 14 of 14 after every step. The results are
compared in the table below.

| Step                                         | LUT4  | CCU2C | DPR16X4 | LUT pos. | FF    | Seed 1 MHz | Worst update cycles |
|----------------------------------------------|------:|------:|--------:|---------:|------:|-----------:|--------------------:|
| Previous record                              | 4,081 | 1,190 | 9       | 6,470    | 3,200 | 102.3      | 605                 |
| One serial unit for angles, gains, estimate  | 3,628 | 903   | 9       | 5,443    | 3,005 |            | 689                 |
| kA once per window, one driver for the angle | 3,637 | 903   | 9       | 5,452    | 3,030 | 92.5       | 690                 |
| Job selects registered ahead of the adder    | 3,625 | 903   | 9       | 5,440    | 3,033 | 100.9      | 690                 |
| Normalization test registered ahead of shift | 3,617 | 903   | 9       | 5,432    | 3,036 | 102.1      | 705                 |

The final `make track-ooc` gave the result below. TRELLIS_COMB fell from 6,961
to 5,865. Neither seed meets 107 MHz.

```
build/track/ooc/seed1/report.json    clk_proc  102.1 MHz against 107 MHz  MISSED
build/track/ooc/seed1/report.json    TRELLIS_COMB   5865 against  2400  OVER
build/track/ooc/seed1/report.json    DP16KD            7 against     8  fits
build/track/ooc/seed1/report.json    MULT18X18D        4 against     4  fits
build/track/ooc/seed2/report.json    clk_proc  106.7 MHz against 107 MHz  MISSED
2 passed, 3 failed
```

On seed 1 the path now starts at the state register of the serial unit and
runs through the operand select into the 52-bit adder. The operand select is
decoded from the state in the same cycle, and registering it from the next
state would remove that decode. On seed 2 the path is the pilot test of the
capture (the division by three of the bin quarter) into the pilot counters of
the descriptors. This logic was not changed in this pass.

## 5 Open items

The LUT figure is 5,432 positions (5,865 TRELLIS_COMB after packing) against
2,400, and both seeds miss 107 MHz by 4.9 and 0.3 MHz. The largest remaining
block is the operand select of the four shared multipliers (five pass phases and the build
feed each input). Staging the multiplier operands a phase earlier, sharing one
barrel shifter between the two gain steps and serializing the parallel adders
of the pass were not attempted in this pass. The RTL saturates the rate step
to 32 bits and the model does not. The unit testbench never reaches that case,
and the behaviour of the previous RTL was kept. Hold was not examined separately, and the top-level
testbench was not run after these changes.

## 6 Third area pass and timing closure

The starting netlist (d995018) was measured again with the installed yosys and
gave 3,638 LUT4, 906 CCU2C and 9 DPR16X4, so 5,459 LUT positions and 3,039
flip-flops, where section 4 gives 5,432 and 3,036. Synthesis with the serial
unit cut out gave 4,229 positions, so the unit holds about 1,200 of them, and
fixing the gain shift at one value removed 295, the two barrel shifters of the
gain steps.

The gain update now runs as one lane for both components. The real part takes
its step in phase 2 and the imaginary part in phase 3, so one shifter, one
24-bit saturating adder and one gain rounder serve both. The state of pilot
p + 1 is read from block RAM in the two cycles before its add, and the gain of
p + 1 once, into one register that holds it for V, U and |G|^2. The pilot bin
goes to the multipliers straight from the capture RAM. The new gain is written
in phase 1 and the step in phase 4, so the pass ends one frame earlier.

The window descriptors moved into LUT memory, with the low eight symbol bits
and the usable flag kept in flip-flops for the pick. The estimate term is
negated as a complement with the carry entering the a_m sum, and the sequence
break compares the request with the pending symbol plus one instead of a stored
copy.

Both seeds then failed in the serial unit, from the state register through the
select decode into the 52-bit adder.

```
ERROR: Max frequency for clock 'clk_proc': 98.18 MHz (FAIL at 107.00 MHz)
Info:   clk-to-q  0.40  0.40 Source alu.state_TRELLIS_FF_Q_15.Q
```

The unit now has a combinational next state, and the adder select, inversion
and carry are registered from it. The carry of the last rounding shift is found
one count early. The shift amount is registered from the job, because it is
first read two cycles after the job changes. The next path ran from the pilot
test of the capture (the division by three of the bin quarter) into the pilot
counters, and the count now follows the capture by one cycle.

```
build/track/ooc/seed1/report.json  clk_proc  110.7 MHz against 107 MHz  met
build/track/ooc/seed1/report.json  TRELLIS_COMB   5562 against  2400  OVER
build/track/ooc/seed1/report.json  DP16KD            7 against     8  fits
build/track/ooc/seed1/report.json  MULT18X18D        4 against     4  fits
build/track/ooc/seed2/report.json  clk_proc  115.6 MHz against 107 MHz  met
4 passed, 1 failed
```

Each step is compared in the table below. LUT positions are LUT4 + 2 x CCU2C +
DPR16X4 from `synth_ecp5 -nowidelut`, the frequencies come from nextpnr on seeds
1 and 2 (`make track-ooc`, except 843caaf, run with the same command by hand),
and the cycles are the unit testbench's worst case from the last pilot to the
update. Every commit kept 7 DP16KD and 4 MULT18X18D and passed the unit
testbench 14 of 14. `make track-lint` passed 3 of 3 on every commit but
256aae0, where Icarus rejected a part-select of an indexed packed array. The
next commit (d3f5ded) selects the bits explicitly and changes no figure.

| Commit  | Step                                           |  LUT4 | CCU2C | DPR16X4 | LUT pos. |    FF | Seed 1 MHz | Seed 2 MHz | Cycles |
|---------|------------------------------------------------|------:|------:|--------:|---------:|------:|-----------:|-----------:|-------:|
| d995018 | Start, measured again                          | 3,638 |   906 |       9 |    5,459 | 3,039 |      102.1 |      106.7 |    705 |
| 4f2ba72 | One gain-update lane, state and gain read late | 3,459 |   861 |       9 |    5,190 | 2,843 |       98.2 |      103.8 |    700 |
| 256aae0 | Descriptors in LUT memory                      | 3,358 |   864 |      29 |    5,115 | 2,696 |            |            |    700 |
| 843caaf | Serial unit selects registered                 | 3,461 |   861 |      29 |    5,212 | 2,715 |      108.0 |      111.2 |    700 |
| cf1e7b7 | Estimate term and sequence break               | 3,361 |   825 |      29 |    5,040 | 2,682 |      101.6 |      105.8 |    700 |
| 4a2055d | Pilot count a cycle after capture              | 3,384 |   822 |      29 |    5,057 | 2,684 |      110.7 |      115.6 |    701 |
| Target  |                                                |       |       |         |    3,200 | 2,200 |        107 |        107 |  1,000 |

The frequencies of d995018 are those of section 4. Registering the selects of
the serial unit met the timing but cost 97 positions, because the decode of the
next state is now built beside the state register.

The top-level testbench (`make top-tb`) passed 92 of 92 at 843caaf and again at
4a2055d, and the planted fault P3 in the pass is still caught by the unit
testbench. The multipliers' own input
and output registers would take 288 flip-flops out of the fabric, but the
gate-level model of MULT18X18D accepts only the combinational mode, so they
were not used. A shared form of the multiplier operands (a0 and a3 the real
part of one operand, a1 and a2 its imaginary part) was worked out on paper. It
is broken by the phase that forms 5461 G and |G|^2 together, and was estimated
at about 100 positions, so it was not built.

The unit remains at 5,057 LUT positions against 3,200 and 2,684 flip-flops
against 2,200. The largest blocks left are the serial unit (about 1,200
positions, most of them in the 52-bit operand select and the CORDIC step), the
multiplier operand selects of the pass, the four 38-bit product sums, the
rounders and saturators of E, U, Z and the steps, and the 32-bit symbol
registers of the sequencer. Hold was not examined.
