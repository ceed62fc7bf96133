<!-- ======================================================================
     README.md : run record of the 1,024-point transform engine
     ====================================================================== -->

# 1,024-Point Transform Engine: Run Record

## 1 Runs

The engine (fft1024, forward and inverse) was run through the targets below on yosys 0.69,
nextpnr-ecp5 0.11.1, Verilator 5.046 and Icarus 13. The bit-exact comparison used a
development model of the in-place definition of the specification (section 5.2), which is
kept with the build outputs and is not part of the repository.

| Run                                    | Result                                              |
|----------------------------------------|-----------------------------------------------------|
| make fft-lint                          | 6 passed, 0 failed (section 6)                      |
| make fft-ooc, seeds 1 and 2 at 107 MHz | 3 passed, 2 failed (LUT and block RAM estimates, section 6) |
| RTL against model, Verilator           | 123 passed, 0 failed (frames, both directions, three rates) |
| RTL against model, Icarus              | 39 passed, 0 failed (shorter frame set, first version only) |
| make unit-tb-fft                       | 44 passed, 0 failed (section 4)                     |
| make unit-tb-fft-residual              | 12 passed, 0 failed (section 6)                     |

Each comparison pushes random full-range, random 12-bit, small, full-scale tone, constant,
alternating, impulse and selected frames, forward and inverse, with in_valid high on every
cycle, on one cycle in four and with random gaps. The selected frames were searched from
structured candidates so that every W8 and W16 rotation, both general multipliers and the
negated W16^3 output meet exact rounding ties. Saturation occurs at every butterfly stage,
at every quarter turn and at every multiplier of the frame set. Every output carries the
expected out_index, and the first output of each frame appears exactly LATENCY steps
after its first input (1,090 steps in the first version, 1,080 since section 5).

## 2 Place and Route

Both seeds were placed and routed out of context side by side from one netlist. The report
lines below are those of the engine before the area pass of section 6 (commit d995018).

```
seed 1  Info: Max frequency for clock 'clk': 147.78 MHz (PASS at 107.00 MHz)
seed 2  Info: Max frequency for clock 'clk': 150.72 MHz (PASS at 107.00 MHz)
        Info:     Total LUT4s:      5466/83640     6%
        Info:         logic LUTs:   1964/83640     2%
        Info:         carry LUTs:   3286/83640     3%
        Info:           RAM LUTs:    144/10455     1%
```

The utilization is the same on both seeds and is listed below with the figures of the first
placed version.

| Resource      | First placed | d995018 | Estimate per engine |
|---------------|-------------:|--------:|--------------------:|
| TRELLIS_COMB  | 5,731        | 6,072   | 3,200               |
| TRELLIS_FF    | 8,318        | 6,123   |                     |
| DP16KD        | 6            | 6       | 6                   |
| MULT18X18D    | 8            | 8       | 8                   |
| TRELLIS_RAMW  | 27           | 36      |                     |

The worst path on both seeds now runs from the product sum of the stage-3 W16 rotation
through its rounding adder into the rounding register. Seed 1 is the slower of the two and
leaves 2.5 ns of slack at 107 MHz, against 139.8 and 155.8 MHz before the changes of
section 5.

## 3 LUT Count

The engine needs about 5,700 LUTs against the estimate of 3,200, and this is listed as a
missed target. The cause is the exact arithmetic of the specification. Every butterfly
saturates or rounds both outputs, the five rounding stages need a second carry chain for the
rounded difference, and the W16 rotations of stages 3 and 7 are built from shift and add
with exact rounding of the full product, which costs about 830 LUTs each.

Three changes reduced the first working version. The butterflies take copies of their
input that are cleared in one half of the frame, so the sum passes the stored difference
without a multiplexer, and their saturation flags are registered, so the feedback select
fits one LUT per bit. All feedback rings share one set of address counters, and the ring
memories are marked free of read and write collisions, which removes a bypass that synthesis
had added. The W16^1 and W16^3 products come from one adder graph for 60547 and 3135
(fundamentals 15, 961 and 957), and the bypass value and the rounding constant share one
adder. The effect on the whole engine is shown below.

| Version                        | TRELLIS_COMB | TRELLIS_FF | Fmax seed 1 |
|--------------------------------|-------------:|-----------:|------------:|
| First bit-exact version        | 6,767        | 6,729      | 147.2 MHz   |
| Current                        | 5,731        | 8,318      | 155.8 MHz   |

Each unit was also synthesized alone, and the figures below count LUT4 plus two per carry
cell.

| Unit                                  | First version | Current |
|---------------------------------------|--------------:|--------:|
| Butterfly, span 512                   | 289           | 159     |
| Butterfly, span 256                   | 357           | 193     |
| Butterfly, span 32 (LUT RAM)          | not measured  | 203     |
| Butterfly, span 2                     | not measured  | 169     |
| Butterfly, span 1                     | 271           | 203     |
| Quarter turn                          | 90            | 55      |
| W8 rotation with quarter turn         | 442           | 352     |
| W16 rotation with quarter turn        | 920           | 831     |
| General multiplier, stage 4           | 209           | 209     |
| General multiplier, stage 8           | 301           | 301     |

The span-1 figure is taken before and after its last change, which saved 68 LUTs alone but
only 3 in the whole engine, because synthesis had already shared that logic across the
stage boundary. nextpnr places about 620 more TRELLIS_COMB cells than the LUT4s of the
netlist. The stage-8 table in logic (46 used entries, 162 LUTs) is the next candidate.

The flip-flop count rose from 6,729 to 8,318, because the LUT savings rely on registered
copies, flags and one more pipeline level in several units. Eight engines then hold 66,544
of the device's 83,640 flip-flops, which the whole design cannot afford. One trial chained
two adders per level in the W8 and W16 rotations (W16 in four levels instead of six, W8 in
three instead of four). It passed the bit-exact comparison and was placed on both seeds,
with the result below. The trial was not kept, because it trades LUTs for flip-flops and
the choice depends on the whole design.

| Version                          | TRELLIS_COMB | TRELLIS_FF | Fmax seed 1 | Fmax seed 2 |
|----------------------------------|-------------:|-----------:|------------:|------------:|
| Current                          | 5,731        | 8,318      | 155.8 MHz   | 139.8 MHz   |
| Rotations with chained adders    | 6,090        | 7,220      | 160.2 MHz   | 152.2 MHz   |

Synthesis maps two chained adders of the W16 rotation to about one more LUT per bit, while
the chained W8 adders cost nothing. The 10-bit index that travelled beside the data through
about fifty register levels is now derived from one counter (section 5).

## 4 Unit Testbench

make unit-tb-fft first failed all 22 value checks, because the bench wrote sign-extended
32-bit values into the 18-bit ports of the Verilated model and the stray bits of the
imaginary input reached the real part of the packed feedback word. The bench now masks every
input to 18 bits and passes all 44 checks. It was run after every step of section 5.

## 5 Flip-Flop Reduction

Eight engines held 66,544 of the device's 83,640 flip-flops, so the flip-flop count was cut
first, in the steps below. Each step was synthesized alone with `synth_ecp5 -nowidelut`
(cells_bb.v read as a library), and LUT positions count LUT4 plus two per CCU2C plus one
per DPR16X4. make fft-lint and make unit-tb-fft passed after every step, and the
development comparison of section 1 (123 frames with the rounding-tie set) passed after the
first and third.

| Step                                          | LUT4  | CCU2C | DPR16X4 | LUT positions | TRELLIS_FF |
|-----------------------------------------------|------:|------:|--------:|--------------:|-----------:|
| Before                                        | 1,623 | 1,664 | 27      | 4,978         | 8,318      |
| Frame positions from one step counter         | 1,615 | 1,680 | 27      | 5,002         | 7,689      |
| Delay rings from three steps on               | 1,615 | 1,680 | 36      | 5,011         | 7,545      |
| Constant rotations, two adders per level      | 1,964 | 1,643 | 36      | 5,286         | 6,123      |

Every unit carried a 10-bit index beside its data. Each link index is now a register reset
to trail the step counter by the link's delay, and synthesis keeps only the bits that a
unit reads. The values equal the old ones from the first step that reaches the link, and
differ only before out_valid is first raised. The unit testbench confirms this with its
latency and out_index checks after every reset, including the one-cycle reset. The ring
write address is the step counter itself.

The stage-7 feedback delay of six steps moved from a shift register into LUT RAM, because
the shift form now ends at two steps.

The W16 rotations now form their products in three levels instead of six, and the W8
rotations in two instead of four, with two chained adders in a level. The inputs of each
product graph are cleared as a register reset instead of a select. LATENCY fell from 1,090
to 1,080 steps. Synthesis merges two chained adders whose inner sum has one reader into one
multi-input sum, which costs about one LUT more per bit. Writing the chained sum as an
unsigned first operand less a negated term keeps the adders apart in one test module, and
it removed part of the growth (W16 rotation 1,115 to 899 LUT positions against 831 before,
W8 502 to 420 against 352), but
the high product of the W16^2 graph and the side sum of the W16 graph are still merged. The
rotations therefore cost 275 LUT positions more than before for 1,422 fewer flip-flops. An
intermediate version that left the W16^1 and W16^3 inputs uncleared failed the value checks
of the unit testbench (worst error 153,101 LSB on the full-scale tones) and was corrected
before it was committed.

The engine still misses both targets of this work, 4,500 flip-flops and 4,300 LUT
positions. The steps below were planned and not made.

| Step                                                     | Expected change            |
|----------------------------------------------------------|----------------------------|
| One selected-constant graph for W16^2 and W16^1/3, bypass in LUT RAM | about -500 LUT positions |
| Quarter turns folded into the next butterfly input and the rounding register | about -600 FF, -150 LUT positions |
| Twiddle operand and product registers inside MULT18X18D  | about -600 FF, -150 LUT positions |
| No gated copies in the butterflies                       | about -860 FF, +200 LUT positions |

The MULT18X18D registers are not packed by synth_ecp5 for this family, so that step needs
the primitive instantiated with its register options and a simulation model.

## 6 Area Pass

Eight engines held about half of the device's logic and more than half of its flip-flops,
so the pass below cut the flip-flops first and then the logic, with every output bit-exact
and LATENCY, the ports and out_index unchanged. LUT positions count LUT4 plus two per CCU2C
plus one per DPR16X4 from `synth_ecp5 -nowidelut`. The logic cells are TRELLIS_COMB of
nextpnr, which places each DPR16X4 on six of them (four RAM and two write-port LUTs), so
the two counts weigh LUT RAM differently. Each step was placed on seeds 1 and 2 with
`make fft-ooc`, and unit-tb-fft passed 44 of 44 after every step.

The figures of each commit are listed below.

| Commit  | Change                                               | LUT4  | CCU2C | DPR16X4 | LUT positions | Logic cells | FF    | EBR | DSP | Seed 1 MHz | Seed 2 MHz |
|---------|------------------------------------------------------|------:|------:|--------:|--------------:|------------:|------:|----:|----:|-----------:|-----------:|
| d995018 | Before                                               | 1,964 | 1,643 |      36 |         5,286 |       6,072 | 6,123 |   6 |   8 |      147.8 |      150.7 |
| 72e73a7 | Unregistered feedback, one-step quarter turns        | 2,275 | 1,651 |      63 |         5,640 |       6,561 | 3,475 |   6 |   8 |      143.9 |      147.5 |
| cc6005d | One twiddle table for stages 4 and 8                 | 2,149 | 1,651 |      63 |         5,514 |       6,435 | 3,439 |   6 |   8 |      141.6 |      149.1 |
| 5cd592c | Butterfly sum above range on the register set        | 2,009 | 1,651 |      63 |         5,374 |       6,295 | 3,439 |   6 |   8 |      146.2 |      146.8 |
| 8102e81 | Short delays in LUT RAM, open rings                  | 2,016 | 1,650 |     117 |         5,433 |       6,624 | 2,976 |   6 |   8 |      133.0 |      130.6 |
| b894188 | Rings of span 4 to 32 in block RAM                   | 1,974 | 1,648 |      63 |         5,333 |       6,250 | 3,113 |  10 |   8 |      130.5 |      140.2 |
| a9d471a | Registered plain feedback, short delays in registers | 1,811 | 1,652 |       9 |         5,124 |       5,775 | 3,621 |  10 |   8 |      143.3 |      143.4 |

The butterflies no longer keep registered copies of their input. A halving butterfly writes
its feedback value into the ring without a register, and a plain one registers it. A plain
butterfly loads a sum or difference above the range as a constant ahead of its select,
which synthesis places on the register set, so the select takes one LUT per bit. The
quarter turns take one step. Stages 4 and 8 read one twiddle table through the two ports of
its block RAMs, which removes the stage-8 table from the logic. The feedback rings of 3
steps or more are block RAM with a read and an output register, and the shorter ones are
registers. The 16 steps saved in the pipeline go into an input delay of 17 steps in LUT
RAM, so LATENCY stays 1,080.

Commit 8102e81 moved the twiddle data, the W8 and W16 bypass and the short rings into LUT
RAM, which met 3,000 flip-flops and cost 59 LUT positions by the count above. nextpnr
placed 329 more logic cells, because each DPR16X4 takes six, so the last two commits moved
the rings into block RAM and the short delays back into registers.

The engine now needs 10 DP16KD against the requirements' estimate of 6, and make fft-ooc
reports the block RAM line over, beside the LUT line. The final report lines are shown
below.

```
seed 1  Info: Max frequency for clock 'clk': 143.27 MHz (PASS at 107.00 MHz)
seed 2  Info: Max frequency for clock 'clk': 143.35 MHz (PASS at 107.00 MHz)
        Info:     Total LUT4s:      5169/83640     6%
        Info:         logic LUTs:   1811/83640     2%
        Info:         carry LUTs:   3304/83640     3%
        Info:           RAM LUTs:     36/10455     0%
        Info:          RAMW LUTs:     18/20910     0%
        Info:      Total DFFs:      3621/83640     4%
```

The residual FFT may be built with SATURATE at 0, which removes every saturation. The
bound of specification section 5.3 shows that none can act on a 12-bit input.
unit-tb-fft-residual runs that engine on 12-bit frames, among them constant, tone and
in-phase full-scale frames, and stops where a removed saturation would have acted. It
passed 12 of 12, and its largest output component was 83,429 against the bound of 92,734.
An overdriven 18-bit frame stopped the run at the stage-1 butterfly
(unit-tb-fft-residual-break). The residual engine is listed below.

| Commit  | LUT4  | CCU2C | DPR16X4 | LUT positions | Logic cells | FF    | EBR | Seed 1 MHz | Seed 2 MHz |
|---------|------:|------:|--------:|--------------:|------------:|------:|----:|-----------:|-----------:|
| 09670d5 | 2,089 | 1,449 |      63 |         5,050 |       5,939 | 3,391 |   6 |      166.2 |      168.0 |
| 8102e81 | 2,096 | 1,448 |     117 |         5,109 |       6,268 | 2,928 |   6 |      131.1 |      140.8 |
| b894188 | 2,054 | 1,446 |      63 |         5,009 |       5,894 | 3,065 |  10 |      148.5 |      136.6 |
| a9d471a | 2,051 | 1,450 |       9 |         4,960 |       5,579 | 3,573 |  10 |      169.0 |      156.9 |

The trials below were measured and not kept.

| Trial                                                        | Effect                                   |
|--------------------------------------------------------------|------------------------------------------|
| Factor 1 as 2^16 v through the W16^2 products, no bypass      | -320 FF, +138 LUT positions              |
| Twiddle sums kept from bit 15 only                            | no change, synthesis trims them already  |
| Quarter turn as an increment of the selected operand          | +39 LUT positions in the engine          |
| Quarter turn with its saturated value on the register set     | no change                                |
| Pair bits of the factor output links as delayed bits          | -24 LUT positions, +23 FF                |
| LUT RAM read without a register in the halving butterflies    | 123.6 and 114.5 MHz                      |
| Block RAM rings without the output register                   | 110.4 and 108.9 MHz (4.26 ns clock-to-output) |

The checks below were run on the commits named.

| Check                           | Result                                   | Commits                            |
|---------------------------------|------------------------------------------|------------------------------------|
| make unit-tb-fft                | 44 passed, 0 failed                      | every commit of the table          |
| make unit-tb-fft-long           | 48 passed, 0 failed                      | 09670d5, b894188, a9d471a          |
| make unit-tb-fft-break          | 44 of 44 checks fail                     | 09670d5, b894188, a9d471a          |
| make unit-tb-fft-residual       | 12 passed, 0 failed                      | 09670d5 and later                  |
| make unit-tb-fft-residual-break | overdriven frame caught                  | 09670d5, b894188, a9d471a          |
| make fft-lint                   | 6 passed, 0 failed                       | 09670d5 and later                  |
| make top-tb                     | 92 passed, 0 failed                      | 09670d5, 8102e81, b894188, a9d471a |
| Planted fault P5 (plant.py run) | caught by unit-tb-fft                    | 8102e81, a9d471a                   |

The pass misses its targets of 3,600 LUT positions and 3,000 flip-flops per engine, and the
estimate of 3,200 LUTs. The carry chains alone take 3,304 LUT positions, because every
butterfly, rotation and rounding keeps its exact arithmetic in adders, and the W16
rotations remain the largest units at about 840 positions each. Against the engine before
the pass, the logic cells fell by 297 and the flip-flops by 2,502. `make synth pack` of the
whole design at 0315d11, with every engine still saturating, packed to the figures below.

```
Info:               DP16KD:     142/    208    68%
Info:           MULT18X18D:     128/    156    82%
Info:           TRELLIS_FF:   66095/  83640    79%
Info:         TRELLIS_COMB:  102350/  83640   122%
```

The 3,000 flip-flops can be met with LUT RAM as in 8102e81, at the cost of about 850 logic
cells.

## 7 Constant Rotations on Multipliers

The W16 rotations of stages 3 and 7 cost about 830 LUT positions each and the W8 rotations
of stages 2 and 6 about 350, all in shift-and-add carry chains. Sharing the replica IFFT
between two carriers freed multipliers, so the engine can now build these rotations on
MULT18X18D instead (fft_multiply). Bit s of the CONSTANT_DSP parameter selects stage s,
and the default of 0 keeps the shift-and-add form. The results are the same, since an
18 x 18 multiplier forms the full product of specification section 5.2 exactly.

A W16 stage registers its input and the constant pair chosen by the exponent, forms the
four products x_re c, x_im s, x_re s and x_im c, adds them in the next step and rounds in
the one after, ahead of the quarter turn as before. Factor 1 is the pair (65536, 0), which
the rounding returns to the input exactly, so the bypass of the shift-and-add form is gone.
A W8 stage takes two multipliers, both by 46341. Its diagonal sum x_re + x_im has 19 bits,
so the multiplier takes it halved and the dropped bit adds 46341 back in the rounding
adder, together with the rounding constant (79,109 or 32,768). Factor 1 passes as x times
32,768, doubled. Both forms keep the step counts of the shift-and-add stages (5 and 4), so
LATENCY stays 1,080 and the input delay is unchanged. The multipliers take their operands
from fabric registers and use none of their own.

The first version (dc4f880) selected the constants from the exponent register ahead of the
multiplier. Seed 1 met only 115.5 MHz, with the path from the exponent register through
two LUTs and 1.9 ns of routing into the multiplier input. The constants are now registered
beside the data (e3f2239), which costs 12 flip-flops per engine, and the worst path left
the multipliers.

```
0cc seed 1  Info: Max frequency for clock 'clk': 152.84 MHz (PASS at 107.00 MHz)
088 seed 1  Info: Max frequency for clock 'clk': 150.33 MHz (PASS at 107.00 MHz)
088 seed 1  Info:   clk-to-q  0.40  0.40 Source stage[1].quarter.factor.out_re_TRELLIS_FF_Q_4.Q
088         Info:          MULT18X18D:      16/    156    10%
088         Info:          TRELLIS_FF:    2931/  83640     3%
088         Info:        TRELLIS_COMB:    4559/  83640     5%
```

Each setting was synthesized and placed on seeds 1 and 2 with `make fft-ooc
FFT_CONSTANT_DSP=...`, and the figures per engine are listed below. LUT positions and logic
cells are counted as in section 6. The settings 008 and 080 were synthesized only.

| Setting (stages)       | Commit  | LUT4  | CCU2C | LUT positions | Logic cells | FF    | EBR | DSP | Seed 1 MHz | Seed 2 MHz |
|------------------------|---------|------:|------:|--------------:|------------:|------:|----:|----:|-----------:|-----------:|
| 000 (none)             | 440bcdb | 1,811 | 1,652 |         5,124 |       5,775 | 3,621 |  10 |   8 |      145.6 |      140.9 |
| 008 (3)                | 440bcdb | 1,658 | 1,382 |         4,431 |             | 3,276 |  10 |  12 |            |            |
| 080 (7)                | 440bcdb | 1,658 | 1,382 |         4,431 |             | 3,276 |  10 |  12 |            |            |
| 088 (3, 7)             | dc4f880 | 1,839 | 1,112 |         4,072 |       4,563 | 2,919 |  10 |  16 |      115.5 |      146.3 |
| 088 (3, 7)             | 440bcdb | 1,835 | 1,112 |         4,068 |       4,559 | 2,931 |  10 |  16 |      150.3 |      147.8 |
| 0cc (2, 3, 6, 7)       | 440bcdb | 1,735 |   980 |         3,704 |       4,147 | 2,765 |  10 |  20 |      152.8 |      154.2 |

Every setting keeps the 9 DPR16X4 of the input delay. At dc4f880 the parameter was
indexed from 1, so the setting 088 was then written 044. The default netlists at 440bcdb
have the counts of a9d471a, and their clock differs only by placement. The residual engine
(SATURATE at 0) was placed the same way and is listed below.

| Setting (stages)       | Commit  | LUT4  | CCU2C | LUT positions | Logic cells | FF    | EBR | DSP | Seed 1 MHz | Seed 2 MHz |
|------------------------|---------|------:|------:|--------------:|------------:|------:|----:|----:|-----------:|-----------:|
| 000 (none)             | 440bcdb | 2,051 | 1,450 |         4,960 |       5,579 | 3,573 |  10 |   8 |      147.6 |      149.9 |
| 088 (3, 7)             | 440bcdb | 1,233 | 1,058 |         3,358 |       3,849 | 2,887 |  10 |  16 |      161.2 |      162.3 |
| 0cc (2, 3, 6, 7)       | 440bcdb | 1,137 |   930 |         3,006 |       3,449 | 2,721 |  10 |  20 |      159.6 |      156.8 |

In the saturating engine the two W16 stages save 1,056 LUT positions, 1,216 logic cells
and 690 flip-flops for 8 multipliers, about 150 logic cells per multiplier. The two W8
stages save 364 positions, 412 logic cells and 166 flip-flops for 4 more, about 100 per
multiplier, so the W16 stages should be moved first. The residual engine gains more
(1,602 positions and 1,730 logic cells for the W16 stages), and most of the difference is
in LUT4s, of which its default form has 240 more than the saturating one. Single stages
do not add up exactly. With the hierarchy kept, every W16 stage falls from 844 to 153 LUT positions
(fft_constant against fft_multiply, 609 against 264 flip-flops), and the engine from 6,346
to 5,655 and 4,964, so each stage saves 691. Flattened, the first stage saves 693 and the
second only 363, because the flat default engine gains about 1,220 positions across unit
boundaries and the engine with both stages on multipliers only 896. With the residual FFTs
built without saturation, the W16 setting brings the residual engine to 3,849 logic cells
and the shared IFFT to 4,559.

The unit testbench now builds both engines with CONSTANT_DSP at 0cc (unit-tb-fft-dsp,
unit-tb-fft-dsp-long and, with the forward engine unsaturated, unit-tb-fft-dsp-residual)
and gives them the frames of unit-tb-fft. The bench had no frame that put a rotation on an
exact rounding tie, so a copy that rounded half down in the W16 sum passed all 44 checks.
With --ties, it draws sparse frames of round values and runs the definition of section
5.2 up to stage 7 beside the model until every W8 and W16 constant pair and component has
met a tie in both directions (11 forward and 10 inverse frames), then checks those frames
against the model. unit-tb-fft-dsp runs with it, and unit-tb-fft-ties gives the same
frames to the default engine. The broken copies below were run once.

| Copy of the multiplier form                        | unit-tb-fft-dsp           | unit-tb-fft-dsp-residual |
|----------------------------------------------------|---------------------------|--------------------------|
| W16^1 sine 25,081 instead of 25,080                | 24 of 49 checks fail      | 6 of 12 checks fail      |
| W8 constant 46,340 instead of 46,341               | 24 of 49 checks fail      | not run                  |
| W16 sum rounded half down                          | 2 of 49 fail (ties only)  | not run                  |
| W8 rounding constant 32,767 (79,108 when odd)       | 4 of 49 fail (2 on ties)  | not run                  |
| W8 odd addend 79,108 instead of 79,109             | 0 fail, equivalent        | not run                  |

The last copy cannot fail, because the doubled product is even and 79,108 and 79,109 then
give the same quotient. The checks below were run at 440bcdb.

| Check                            | Result                                          |
|----------------------------------|-------------------------------------------------|
| make fft-lint                    | 11 passed, 0 failed (0 and 0cc, both directions and saturations) |
| make unit-tb-fft                 | 44 passed, 0 failed                             |
| make unit-tb-fft-long            | 48 passed, 0 failed                             |
| make unit-tb-fft-break           | 44 of 44 checks fail                            |
| make unit-tb-fft-ties            | 49 passed, 0 failed                             |
| make unit-tb-fft-residual        | 12 passed, 0 failed                             |
| make unit-tb-fft-residual-break  | overdriven frame caught                         |
| make unit-tb-fft-dsp             | 49 passed, 0 failed                             |
| make unit-tb-fft-dsp-long        | 53 passed, 0 failed                             |
| make unit-tb-fft-dsp-residual    | 12 passed, 0 failed, largest output 83,429      |
| make fft-ooc, 000                | clock met on both seeds, LUT and block RAM estimates over |
| make fft-ooc, 088 and 0cc        | clock met on both seeds, LUT, block RAM and multiplier estimates over |
| make fft-ooc, residual 000       | clock met on both seeds, LUT and block RAM estimates over |
| make fft-ooc, residual 088, 0cc  | clock met on both seeds, LUT, block RAM and multiplier estimates over |

The requirements' estimate of 8 multipliers per engine stays the fft-ooc limit, so every
multiplier setting reports the MULT18X18D line over. make top-tb was not run, because the
default is unchanged and no instance sets the parameter yet.

## 8 Not Run

The engine was not simulated at gate level, and no four-state run of its outputs after
reset was made apart from the Icarus comparison of the first version. The changes of
sections 5 and 6 were not run in Icarus beyond the lint compile. Hold timing is not
reported by the out-of-context run. The engine was not placed inside the full design, where
eight copies share the device, and the carrier still builds its residual FFT with
saturation.
