<!-- ======================================================================
     README.md : tracker update time at every shift setting
     ====================================================================== -->

# Tracker update time at every shift setting

The update of specification 7.5 must complete within 851 cycles of the last
pilot out of the residual FFT, so that the loop closes two symbols ahead at
every w up to 128 (specification 7.8). The tracker unit testbench had measured
it only at a few register settings. `make unit-tb-tracker-budget` now runs the
same testbench with `--budget` over 36 settings of CAR_LOOP and CAR_THRESH and
seven data cases, and checks every update against 851 cycles and against the
model bit for bit. The tracker misses the limit, and the target is listed in
tests/known_misses.txt.

## 1 Settings and data

The settings are the reset values, each field alone at 0 and at its widest,
every field at its widest (with m_conv or m_track at 0 in two variants), every
field at 0, three fixed mixes and eight drawn at random. Each runs the cases
below with n_fll 2, so the frequency-locked part, converge, the gear change,
track and cancel are all seen.

| Case | Gain | Pilot errors | Sums |
|---|---|---|---|
| full-scale | (32767, 32767) | S at one of the four full-scale diagonals on every pilot | Q_tau of 42 bits, no cancel |
| full-scale alternating | (32767, 32767) | opposite diagonals on neighbouring pilots | Q_tau of 42 bits in cancel |
| zero sums | 0 | none | Q_phi and Q_tau zero |
| nudge | 0 | S of +-(64, 64), undone a window later | zero sums in cancel |
| narrow sums | (125, 0) | none | Q_phi (70, 0), Q_tau within 20 bits |
| echo | (6518, 8214) | echo through the channel, one record invalid | mid-range |
| threshold ramp | (32767, 32767) | S of (c, c), c doubling from 1 to 2,048 | a_m from 2^-24 to 2^-2 of b_m |

The reach check confirms that every setting had windows with 42-bit, zero and
at most 20-bit sums in each mode, and a gear change.

## 2 Result

The check lines are shown below. The run simulates 7.5 million cycles in
7.5 s, after a build of about 13 s.

```
ok   budget updates: 2844 of 2844 exact (wrong: dtheta 0, df 0, dP 0, drho 0, symbol 0)
ok   budget estimate and mode: 0 estimate copies wrong, 0 mode fields wrong
FAIL budget update time: 2675 of 2844 updates within 851 cycles of the last pilot, worst 889 cycles at CAR_LOOP 0xFFFFFFFF CAR_THRESH 0x20003F3F (all widest), full-scale, window 2 in converge
ok   budget reach: 36 settings, each with frequency-locked, converge, track and cancel windows at 42-bit, zero and at most 20-bit pilot sums, and the gear change; 229 entries to cancel
```

The table below gives the worst update time with one field at its widest and
the others at their reset values (CAR_LOOP 0xA942F873, CAR_THRESH
0x2000080A).

| Field at its widest | Reset value | Worst, cycles | Added |
|---|---|---|---|
| none | | 799 | 0 |
| kp_phi 15 | 3 | 811 | +12 |
| ki_phi 15 | 7 | 807 | +8 |
| kp_tau 15 | 8 | 806 | +7 |
| ki_tau 15 | 15 | 799 | 0 |
| k_fll 15 | 2 | 799 | 0 (735 against 722 in the frequency-locked part) |
| m_conv 0 or 15 | 4 | 799 | 0 |
| m_track 0 or 15 | 9 | 799 | 0 |
| k_est 15 | 10 | 809 | +10 |
| t_enter 63 | 10 | 852 | +53 |
| t_exit 63 | 8 | 852 | +53 |
| every field | | 889 | +90 |

Each shift costs about one cycle per step of its field and k_est two, and the
costs add up. The threshold job shifts by t_exit in cancel and by t_enter
otherwise, so only one of the two counts in a window, and it is the longest
job at 63. The widest pilot sums add about 150 cycles over zero sums (648 at
the reset values, 738 with every field at its widest), which is the CORDIC
prescale. Every field at 0 gives 736. A reset setting with t_enter or t_exit
at 63 alone already misses the limit by one cycle.

## 3 Faults found on the way

The model compared a_avg << t with b_avg as a 64-bit product, which wraps
for t above 15. At t_enter 63 with a positive a_avg the model entered cancel
on even values of a_avg, and 171 mode fields of the first run disagreed with
the tracker. The comparison is now made in 128 bits, and the tracker agrees
with it. The short cases of tests/cases use t_enter 5 and t_exit 3 and are not
affected.

The testbench dropped a decision to enter cancel when the symbol two ahead had
no replica. The carrier model drops only a cancel that is already in force at
that boundary, and the tracker follows it. The expectation now does the same,
which removed the remaining two mode mismatches (echo case, t_enter 17 and 49).

## 4 Not checked

The update time was not measured with w or the window offset varied, nor with
the register set changed while a window was in progress. `make unit-tb-tracker-break` fails
35 of 35 checks, the five of this target among them. unit-tb-tracker (26
checks) and model-tests pass after the model change, and top-tb was not rerun.

## 5 After the serial-shift change

The serial unit now shifts four bits a cycle in its rounding and threshold
shifts and one bit a cycle in the angle normalization (runs/ooc-track section
8), and specification 7.8 bounds the update at 755 cycles from its state
machine. On commit 312ceb0 the same target passes, and it is no longer a known
miss.

```
ok   budget update time: 2844 of 2844 updates within 851 cycles of the last pilot, worst 745 cycles at CAR_LOOP 0xFFFFFFFF CAR_THRESH 0x20003F3F (all widest), full-scale, window 2 in converge
5 passed, 0 failed
```

| Setting and data | Before, cycles | After, cycles |
|---|---:|---:|
| Every field at its widest, full-scale | 889 | 745 |
| Bound from the state machine | 898 | 755 |
