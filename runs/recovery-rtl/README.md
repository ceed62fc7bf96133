<!-- ======================================================================
     README.md : run record of the recovery rules in the RTL
     ====================================================================== -->

# Recovery Rules in the RTL: Run Record

## 1 Design

The held delay, the anchor after a front-end loss, the search bound of every
entry into acquire mode and the origin of CAR_DELAY (specification 9.3 and
10.3 to 10.5) were added to the release 1.0 RTL. The changes sit in four
places.

* The position stage (`replica_position`) keeps the held delay in the
  quotient and remainder form of CAR_DELAY, modulo 8,192 symbols. It is
  formed at d0 and d1 of the next sample from the position, the elapsed
  count and the base of the latest record. The anchor pending flag is set at
  a front-end loss, and the anchor goes through the start adder, which takes
  the held delay whenever the carrier runs. Its conditions are registered at
  d1, so d3 adds one AND term to the jump and trace flags.
* Each carrier sends a start pulse to the correlator beside its acquire
  entry, and the stamp and age of every set it applies.
* The correlator keeps the slot count of each carrier's last applied set and
  its age, and the slot count of a start. Its serial bound unit forms the
  span as end + ~begin + extra + carry, which covers an outage (carry 1) and
  a start from the origin (the age shifted by 16 as the extra term). The
  511 of the lag window is added in the offset test, so B itself is stored
  as before.
* The host counts CAR_DELAY_AGE per carrier on one prescaler of 327,680 mem
  cycles with one shared incrementer, and sends it as the tenth word of every
  set. The testbench logs ten words in the "cfg" and "applied" lines.

The interface added is listed below.

| Signal or line | From, to | Content |
|---|---|---|
| `cfg_delay_age[127:0]` | gy_host to the carriers | Tenth word of each carrier's set, the age taken at the copy |
| `cfg_applied_age[31:0]` | carrier to gy_top | Age word of the set last applied |
| `cfg_applied`, `cfg_applied_sample` | carrier to gy_corr | Now connected, the set's pulse and lead sample |
| `start_entry` | replica_position, replica_path, carrier to gy_corr | Entry into acquire mode from a start from the records |
| `set_applied[3:0]`, `set_delay_age[3:0][31:0]` | gy_top to gy_corr | The carriers' applied sets |
| `cfg`, `applied` lines | testbench log | Nine control words, then the age word in hex |
| CAR_DELAY_AGE, 0x17 | host register, RO | Age in units of 2^16 nominal sample periods, saturating |

## 2 Bit-exact runs

The model of the recmodel branch (76e9b90 and the specification commits
around it) was merged at 1c37e79. The runs on the last RTL commit, 4c2e415,
are listed below.

| Target | Result | Time |
|---|---|---|
| top-tb | 768 passed, 0 failed | 13.0 min, 3 jobs |
| top-tb-frontend | 125 passed, 0 failed | 2.7 min |
| top-replay-log-test | 5 passed, 0 failed | |
| unit-tb-corr, -edge, -abandon, -break | 30, 1, 5 and 1 passed | |
| host-test | 645 passed, 0 failed | |
| top-xcheck (four-state, Icarus) | 37 passed, 0 failed | 2.3 min |
| lint (every lint target), top-lint, golden-lint | passed | |

Before the merge, top-tb of the new RTL against the release model failed 17
checks, all in outage-long-s11 and reset-rx-s15, whose front-end losses now
anchor the carriers. After the merge those cases and the three front-end
cases pass. The anchor is therefore exercised by the existing cases.

A start with a span from an older origin does not occur in the CI cases,
because every case writes CAR_DELAY with each set, so the age stays at 0 or
1 and B at 511. Two probe runs, not committed, covered it. The prescaler was
cut to 5,000 mem cycles and REACQ_RATE set to 0xFFFFFFFF in copies of
short-restart (a restart without the skip-acquisition bit) and short-nominal.
The correlator's span and bound at every start were printed and checked
against the stamps and ages of the log's applied lines. Every start agreed,
one of them with a span of 65,536 and B = 766, which searched the offsets
0, +1,024 and -1,024 with the results equal to the model's. The same probe
logged the same 44 sets and age words with the per-carrier counters of
57430da and with the shared incrementer of 4c2e415.

## 3 Area and timing

The whole design was synthesized and packed (`make synth pack area-report`)
on 4c2e415 and on the release sources of 1c4054a with the same tools. The
units that changed are listed below in logic cells (TRELLIS_COMB).

| Unit | Release 1.0 | 4c2e415 | Change |
|---|---:|---:|---:|
| Replica paths, four | 15,575 | 15,956 | +381 |
| Host | 1,788 | 2,159 | +371 |
| Correlator | 2,324 | 2,861 | +537 |
| Rest | 2,797 | 2,871 | +74 |
| Whole design | 68,356 | 69,696 | +1,340 (2.0%) |
| Flip-flops (area report) | 47,250 | 48,763 | +1,513 |

EBR (149) and multipliers (117) are unchanged. The correlator's figure in
the whole design moved between 2,784 and 2,861 from one synthesis to the
next with the same correlator source, through packing.

The out-of-context runs are listed below against the release figures.

| Target | Release 1.0 | 4c2e415 | Limit |
|---|---|---|---|
| carrier-ooc | 116.5 and 110.6 MHz | 112.9 and 112.5 MHz, 14,037 logic cells | 107 MHz |
| corr-ooc | 122.9 and 119.4 MHz, 2,448 logic cells (93371c3) | 123.7 and 121.9 MHz, 2,915 logic cells | 107 MHz, 2,500 |
| host-pnr, clk_mem | 142.5 MHz | 139.2 MHz | 133 MHz |

```
build/replica/ooc/seed1/report.json: clk_proc 112.9 MHz against 107.0 MHz, meets
build/replica/ooc/seed2/report.json: clk_proc 112.5 MHz against 107.0 MHz, meets
    worst path 8.89 ns (3.42 logic, 5.47 routing)
      from tracker.subtract_im_TRELLIS_FF_Q
      to   tracker.sum_mem.0.11$DPRAM_COMB3
build/corr/ooc/seed1/report.json  TRELLIS_COMB   2915 against  2500  OVER
```

The carrier's worst path stays in the tracker on both seeds, so the position
stage's d3 decision is not the limit. The carrier sources have not changed
since the run. No whole-design place and route was made, so the clk_proc
margin of the full design with these changes is not known.

## 4 Causes and fixes

The first correlator version computed each carrier's origin with a
subtractor and copied 48-bit spans per carrier, 990 logic cells above the
release. Forming the start's span in the serial unit from the raw slot
counts and the age removed the subtractors, and adding the 511 in the
offset test kept the bound's adder as it was. The rest is the bit selection
of three 48-bit or 32-bit words per carrier for the serial unit, about one
LUT4 for each bit, which was measured by removing the age word (120 LUT4).
corr-ooc now misses its limit of 2,500 and is listed in
`tests/known_misses.txt`.

The first shared age incrementer took its selection from the read port's
arbitration, and host-pnr fell to 115.0 MHz. The count is now read a cycle
ahead into a one-hot enable, and a CAR_DELAY write clears the count a cycle
later, which gave 139.2 MHz.

## 5 Not run

top-tb-long, top-full, top-gate, top-coverage, top-golden, the planted-fault
targets, model-tests, place and route of the whole design and the sign-off
checks were not run on these commits. The host's unit testbench does not
read CAR_DELAY_AGE or the tenth set word, so the age count is checked only
by the probe runs above.
