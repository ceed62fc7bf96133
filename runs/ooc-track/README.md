<!-- ======================================================================
     README.md : tracker out-of-context runs and their figures
     ====================================================================== -->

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

## 7 Fourth area pass

This pass starts from the merge 8935363, whose tracker RTL is that of 4a2055d
(5,057 LUT positions, 2,684 flip-flops, 7 block RAMs, 4 multipliers). Each
step below was measured with the `synth_ecp5 -nowidelut` flow of section 3.

With the levels and gains of the build carried in pa_e and pa_g, every phase
of the pass multiplies two complex operands except the one that forms 5461
G_new and |G|^2. That product now has a phase of its own, so a pilot takes six
cycles (the phases run 0, 1, 5, 2, 3, 4) and the multipliers take one operand
pair instead of eight operands. The update moves from 701 to 773 cycles after
the last pilot, and section 7.8 of the specification gives the new slack.

Yosys gives every block RAM whose read and write may meet a bypass that
returns the old data, with registers on the write address, the write data
and the read data. The build tables, the capture, the state and the record
memories carried about 250 such flip-flops. They are now marked
`no_rw_check`, and simulation checks fail when a write meets a read that is
used: a pilot captured into the half being passed, a state write in phase 5 or
2, a gain write at the pilot being read, a table write during a build, and a
record slot fetched while the pass or the build reads it. The capture, state,
gain and build-side record checks were seen to fire on faulty copies (pick at
60 pilots, state write moved to phase 5, gain write at the pilot being read,
drain prefetch moved into the build). The table-write and pass-side record
checks were not made to fire. The gain and step words now sit in two block
RAMs read together, so the build takes a segment straight from them, which
brings the count to 8.

The six sums of the pass (Q_phi and Q_tau in both parts, a_m and b_m) sit in
an eight-word LUT memory with one 48-bit adder, each sum in a phase of its
own, and each is cleared by its first add in frame 2. Multipliers 2 and 3 hold
their products over phase 5, so the imaginary part of Q_tau is added in phase
2, and b_m is added a frame after its term. The serial unit reads the sums
through the same port, with the address registered in the unit. This removed
224 flip-flops.

Three timing paths appeared on the way. The record read ran through the level
table into pa_e (105.1 and 103.2 MHz at f7bad8f). The record word is now read
a bin ahead and the index byte registered, and the zero flag enters the table
address, because yosys otherwise moved the index register behind the table.
The pilot test ran into the capture write port once the bypass registers had
gone (106.9 MHz on seed 2 at 603cf1e), so every bin with b[1:0] = 2 is now
written at its offset (c + 104) mod 256 and the pass reads offset 3p. The
frame compares ran into the sum adder (104.8 MHz on seed 1 at bf918e1), and
then the phase decode ran through the sum memory into the adder of the serial
unit (106.99 MHz on both seeds at f1d2c15). Both are now registered.

```
ERROR: Max frequency for clock 'clk_proc': 106.99 MHz (FAIL at 107.00 MHz)
Info:   clk-to-q  0.40  0.40 Source pass_phase_TRELLIS_FF_Q.Q
```

The gain step sh(S, 9 - m_g) is now taken as (S 2^9) >> m_g, with the last
bit shifted out entering the state add as its carry. The old form added 2^m_g
to S 2^10 in 29 bits, which wrapped for S near 2^18 with m_g of 10 or more.
Over every S and m_g, with random and saturating states, the old form
differed from the model's sh in 63 of 8,388,608 cases and the new one in none.
Both testbenches run m_g of 4 and 9 only, so neither saw the difference.

The steps are compared in the table below. LUT positions are LUT4 + 2 x
CCU2C + DPR16X4, the frequencies come from `make track-ooc` on seeds 1 and 2,
and the cycles are the unit testbench's worst case from the last pilot to the
update. Every commit kept 4 MULT18X18D and passed the unit testbench 14 of 14
and `make track-lint` 3 of 3.

| Commit  | Step                                          |  LUT4 | CCU2C | DPR16X4 | LUT pos. |    FF | DP16KD | Seed 1 MHz | Seed 2 MHz | Cycles |
|---------|-----------------------------------------------|------:|------:|--------:|---------:|------:|-------:|-----------:|-----------:|-------:|
| 8935363 | Start                                         | 3,384 |   822 |      29 |    5,057 | 2,684 |      7 |      110.7 |      115.6 |    701 |
| 1da53c9 | Build operands in pa_e and pa_g               | 3,379 |   822 |      29 |    5,052 | 2,630 |      7 |            |            |    701 |
| 917b8ce | Six-cycle frame, two complex operands         | 3,286 |   804 |      29 |    4,923 | 2,559 |      7 |            |            |    773 |
| f7bad8f | Gain and step read together, no bypass        | 3,195 |   804 |      29 |    4,832 | 2,402 |      8 |      105.1 |      103.2 |    773 |
| 6d85466 | Capture and state without bypass              | 3,166 |   804 |      29 |    4,803 | 2,262 |      8 |            |            |    773 |
| bb6a7ac | Record word read a bin ahead                  | 3,201 |   806 |      29 |    4,842 | 2,287 |      8 |      111.7 |      105.7 |    773 |
| 603cf1e | Zero flag in the level address                | 3,171 |   806 |      29 |    4,812 | 2,269 |      8 |      107.7 |      106.9 |    773 |
| cb314ee | One adder each for angle and y                | 3,204 |   772 |      29 |    4,777 | 2,269 |      8 |            |            |    773 |
| ec4e2fe | Capture at the offset                         | 3,210 |   774 |      29 |    4,787 | 2,269 |      8 |      112.0 |      112.4 |    773 |
| bffcc79 | Records without bypass                        | 3,158 |   774 |      29 |    4,735 | 2,224 |      8 |      113.1 |      116.7 |    773 |
| bf918e1 | Pilot sums in LUT memory, one adder           | 3,261 |   686 |      41 |    4,674 | 2,000 |      8 |      104.8 |      107.7 |    773 |
| f1d2c15 | Frame conditions of the sums registered       | 3,279 |   686 |      41 |    4,692 | 2,004 |      8 |      107.0 |      107.0 |    773 |
| 60a23c3 | One rounder by 14 for U and Z                 | 3,276 |   661 |      41 |    4,639 | 2,005 |      8 |            |            |    773 |
| 55cf370 | Sum address registered in the serial unit     | 3,277 |   661 |      41 |    4,640 | 2,008 |      8 |      114.4 |      112.2 |    773 |
| 5f9ec9e | Zero steps from the step registers            | 3,259 |   661 |      41 |    4,622 | 2,008 |      8 |            |            |    773 |
| 4d234b4 | Symbol after the build kept                   | 3,254 |   645 |      41 |    4,585 | 2,010 |      8 |            |            |    773 |
| 45aa56b | Gain step as a shift and a carry              | 3,235 |   632 |      41 |    4,540 | 2,011 |      8 |      114.2 |      111.9 |    773 |
| 4a7cc3b | Estimate averages in a block of their own     | 3,203 |   632 |      41 |    4,508 | 2,011 |      8 |      114.0 |      113.5 |    773 |
| 56cd7d7 | NCO fold as a swap and one negation           | 3,177 |   632 |      41 |    4,482 | 2,011 |      8 |            |            |    773 |
| 79a4baa | k_0 A without the outer negation              | 3,164 |   632 |      41 |    4,469 | 2,011 |      8 |      116.8 |      114.6 |    773 |
| Target  |                                               |       |       |         |    3,200 | 2,200 |      8 |        107 |        107 |  1,000 |

The frequencies of f1d2c15 are 106.99 MHz on both seeds, which the check
reports as missed. The final `make track-ooc`, at 79a4baa, gave the result
below. TRELLIS_COMB fell from 5,562 to 4,986.

```
build/track/ooc/seed1/report.json  clk_proc  116.8 MHz against 107 MHz  met
build/track/ooc/seed1/report.json  TRELLIS_COMB   4986 against  2400  OVER
build/track/ooc/seed1/report.json  DP16KD            8 against     8  fits
build/track/ooc/seed1/report.json  MULT18X18D        4 against     4  fits
build/track/ooc/seed2/report.json  clk_proc  114.6 MHz against 107 MHz  met
4 passed, 1 failed
```

The serial units of cb314ee and 4a7cc3b were each run cycle for cycle against
the previous unit in a Verilator harness in the build area (20,000 runs with
random and corner inputs, no difference), and the harness failed with the
carry of the y adder removed and with the clear of b_avg removed. The NCO of
56cd7d7 equals the previous one on all 4,096 indices, and the same harness
found 2,047 differences with one negation control swapped. The top-level
testbench (`make top-tb`) passed 92 of 92 at 917b8ce, bffcc79, 5f9ec9e,
45aa56b, 5b6a089, 4a7cc3b and 79a4baa, `make unit-tb-tracker-break` passed
(all 14 checks fail on the perturbed bench), and the planted fault P3 is still
caught.

Six changes did not help and were not kept. One rounder by 16 for E and the
gain step cost 31 positions more, because the select sits on the full step
subtraction. The estimate averages in the sum memory saved 33 flip-flops and
cost 13 positions, because the write from the serial unit adds a 48-bit leg to
the adder input. An add-or-subtract adder for the direct and conjugate sums
was estimated at no gain, since yosys keeps the inverting XOR outside the
CCU2C (a 38-bit test gave 19 CCU2C and 36 LUT4 against 38 CCU2C and 36 LUT4
for two adders and a select). Decoding the clear, load and shift of the
serial unit's accumulator apart cost 37 positions, writing the init values
through pa_ns and pa_gn saved none, and one sum for the NCO index with both
negations and the rounding constant cost 21.

The unit remains at 4,469 LUT positions against 3,200. The flip-flop target
is met (2,011 against 2,200). The largest blocks left are the serial unit
(1,010 positions synthesized alone, most of them in its operand select,
normalization and shifter), the multiplier operand selects (five sources for
each of two complex operands), the term select of the sum adder (six
sources), the saturations to 18 bits (E, U and Z, the step, V and the build
gains) and the 32-bit symbol adders of the sequencer. Hold was not examined.

While V was being narrowed, a copy with the gain zero-extended in V passed the
unit testbench 14 of 14. The top-level testbench failed it at once (82,236 of
92,605 replica samples of carrier 1 wrong), which suggests that the unit
testbench never reaches a negative real part of the gain.

## 8 Update time of the serial unit

The tracker's update must complete within 851 cycles of the last pilot
(specification 7.8). The unit testbench measured 773 cycles at the reset
values and 795 with full-scale pilot errors, but the serial unit shifted its
accumulator one bit a cycle for every rounding and threshold shift, and its
angle normalization took two cycles a bit. With every field at its worst and
the longest normalization, the unit ran 458 cycles, which put the update at
898 cycles after the last pilot.

Two changes bring it under the limit. At 41619df the rounding and threshold
shifts take four bits a cycle while four or more remain ahead of the last
bit, then single bits, so the rounding carry still enters a one-bit step. At
3071f6d the normalization shifts every cycle and registers the test of the
next shift with each shift, made at bit 21 on the value before it, so the
test still sits in a register ahead of the shift enables. Specification 7.8
derives the bound of 755 cycles state by state.

Each new unit was run cycle for cycle against the unit of 955d5dd in a
Verilator harness in the build area. It ran 50,000 updates with random and
corner pilot sums (zero vectors, negative powers of two that reach the sticky
test, full-scale Q_tau and Q_phi) and fields at random, at 0, 14 and 15, and
thresholds at 0 and 63. No result, strobe, average or threshold decision
differed. The worst case came at the field values of the bound, 316 cycles
from start to done, which is the 315 states of the bound and the registered
done. The harness failed on four broken copies: the rounding carry found only
at a count of one, the sticky bit left out of the next-shift test, the zero
flag taken while a shift was still needed, and the threshold count one too
high. It is not a make target.

The steps are compared in the table below. LUT positions are LUT4 + 2 x CCU2C
+ DPR16X4 from `synth_ecp5 -nowidelut`, and the frequencies come from `make
track-ooc` on seeds 1 and 2. The bound is that of specification 7.8 for each
unit, and the last two columns are the unit testbench's worst update at the
reset values and with full-scale pilot errors. Every commit kept 8 DP16KD and
4 MULT18X18D.

| Commit  | Step                                  |  LUT4 | CCU2C | DPR16X4 | LUT pos. |    FF | Seed 1 MHz | Seed 2 MHz | Bound | Reset values | Full scale |
|---------|---------------------------------------|------:|------:|--------:|---------:|------:|-----------:|-----------:|------:|-------------:|-----------:|
| 955d5dd | Start, measured again                 | 3,164 |   632 |      41 |    4,469 | 2,011 |      116.8 |      114.6 |   898 |          773 |        795 |
| 41619df | Shifts of four bits                   | 3,241 |   632 |      41 |    4,546 | 2,011 |      111.7 |      117.1 |   784 |          722 |        743 |
| 3071f6d | Normalization one bit a cycle         | 3,246 |   631 |      41 |    4,549 | 2,011 |      116.8 |      116.2 |   755 |          709 |        719 |
| Target  |                                       |       |       |         |    3,200 | 2,200 |        107 |        107 |   851 |          851 |        851 |

The final `make track-ooc`, at 3071f6d, gave the result below. The
TRELLIS_COMB count is over its limit as before.

```
/var/cache/trkalu-build/track/ooc/seed1/report.json  clk_proc  116.8 MHz against 107 MHz  met
/var/cache/trkalu-build/track/ooc/seed1/report.json  TRELLIS_COMB   5066 against  2400  OVER
/var/cache/trkalu-build/track/ooc/seed1/report.json  DP16KD            8 against     8  fits
/var/cache/trkalu-build/track/ooc/seed1/report.json  MULT18X18D        4 against     4  fits
/var/cache/trkalu-build/track/ooc/seed2/report.json  clk_proc  116.2 MHz against 107 MHz  met
4 passed, 1 failed
```

The critical path on both seeds runs from the product registers of the pass
into the Z registers, as it did before, and not through the serial unit.

```
Info:   clk-to-q  0.40  0.40 Source mul_p1_TRELLIS_FF_Q_16.Q
Info:                          Sink z_re_TRELLIS_FF_Q_3.M
```

The 80 positions are mostly the third leg of the accumulator's input select
on 52 bits. The wide shift takes the sum rather than the accumulator, because
that cost 37 positions less. A registered flag for the wide step saved
nothing. A normalization of four bits a step, with a second wide leg on y,
was 48 positions larger than the one-bit loop and 11 cycles faster, and was
not kept. The unit synthesized alone grew from 1,010 to 1,109 positions.

`make track-lint` passed 3 of 3 and `make unit-tb-tracker` 26 of 26 on both
commits, `make unit-tb-tracker-corner` still fails only its build check (4,200
of 8,192 Z values wrong, first symbol 3 bin 1: (-17, -3) against (17, 3)), and
`make unit-tb-tracker-break` fails 30 of 30 checks. The top-level testbench
(`make top-tb`) passed 92 of 92 at 3071f6d. Its least distance from the first
Z to the first fetch grew from 3,234 to 3,278 cycles, and the least hold
margin stayed at 1,133. The first top-tb attempt failed in all four cases
before simulation, because the run script is handed `$(CURDIR)/$(BUILD)`
paths and BUILD was given as an absolute path. It passed with the same build
folder given relative to the checkout.

Hold was not examined, and the whole design was not placed and routed again.
