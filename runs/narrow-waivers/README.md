<!-- ======================================================================
     README.md : run record of the narrowed known-miss waivers
     ====================================================================== -->

# Narrowed Known-Miss Waivers: Run Record

## 1 Cause

Up to 0e492a6, tools/ci.py counted any failure of a listed target as its
known miss, and the top_run macro of mk/top_tb.mk counted a listed top-level
case as its known miss whenever its tally showed one failed check. A listing
named one shortfall but waived every other. track-ooc was listed for the
tracker's logic cells, yet it is also the only out-of-context check of the
tracker's 107 MHz, EBR and multipliers, and a miss of any of them read as the
same known miss. fft-ooc and corr-ooc behaved alike, and so did a crash or a
further failed check of idxclock-near-s20 and a fourth failing setting of
run-rate-edges.

## 2 Fix

Each line of tests/known_misses.txt now holds the target or target/case,
the waived items and the reason. A target may take several lines, so each
missed limit has its own line with its figure. The items are exact check
names, or for a model run "carrier N converge" and "carrier N holds X dB".
tools/known_misses.py judges an output against its listing, and both ci.py
and top_run call it. A listed target or case is a known miss only when every
failed check is waived, every waived item fails as listed, and the closing
tally matches the FAIL lines. ooc_check.py prints one PASS or FAIL line per
limit, named without seed or figure (for example "clk_proc at 107 MHz").

The run of idxclock-near-s20 on 0e492a6 fails four checks of carrier 3,
where the listing said three. The f and nu check added in e1e431b fails on
the same record, which the design stores invalid and the model valid, so it
is listed with the other three. Judged against a copy of the list with only
the three old names, the run fails:

    FAIL  top-tb-long/idxclock-near-s20: carrier 3 f and nu equal the model's after every boundary fails, which is not waived

## 3 Runs on 0e492a6

The out-of-context targets, the listed case alone and run-rate-edges were
run once to read their real output. Every listing is held exactly.

| Target | Failed checks | Verdict |
|---|---|---|
| track-ooc | TRELLIS_COMB 4,645 against 2,400, clk_proc 113.3 and 115.4 MHz met | known miss |
| fft-ooc | TRELLIS_COMB 5,698 against 3,200, DP16KD 10 against 6, clk 144.7 and 145.2 MHz met | known miss |
| corr-ooc | TRELLIS_COMB 2,915 against 2,500, clk 123.7 and 121.9 MHz met | known miss |
| top-tb-long, idxclock-near-s20 alone | 46 passed, 4 failed, all of carrier 3 | known miss |
| run-rate-edges (480 s, 3 threads) | carriers 0, 2 and 3 in converge mode, carrier 1 29.51 dB in cancel | known miss |

## 4 Planted regressions

Each plant was judged by main's rule and by the new one. The ooc plants set
a make variable under tools/ci.py, and main's rule was run from an archive
of 0e492a6 on the same reports. The top-level plant adds +enable_plant=3
(carrier 3 keeps its own fault level low through the loss) to the listed
case, run through the main and the new top_run. The run-rate-edges plants are
edits of its saved output, judged by `tools/known_misses.py run-rate-edges`.

| Plant | Main's rule | Narrowed waiver |
|---|---|---|
| TRACK_MHZ=120, above the 113.3 and 115.4 MHz met | known miss | FAIL, clk_proc at 120 MHz fails, which is not waived |
| FFT_DSPS=7, one multiplier short | known miss | FAIL, MULT18X18D at most 7 fails, which is not waived |
| CORR_EBRS=1, one EBR short | known miss | FAIL, DP16KD at most 1 fails, which is not waived |
| idxclock-near-s20 with +enable_plant=3, 5 checks fail | known miss, "5 checks fail" | FAIL, carrier enabled during an index-bus loss starts at the first record stamped after the return fails, which is not waived |
| carrier 1 at 29.40 dB | known miss | FAIL, carrier 1 holds 29.40 dB, below the listed 29.51 dB |
| carrier 1 ends FAIL | known miss | FAIL, carrier 1 fails, which is not waived |
| carrier 0 restarted from converge to acquire | known miss | FAIL, carrier 0 does not stay in converge mode |
| carrier 3 lines removed | known miss | FAIL, carrier 3 not reported, tally against 3 carriers |

make known-misses-test judges a held output and planted outputs of every
listing, among them a waived check that passes, a failure without its FAIL
line, a missing closing line, exit 0 and a time-out: 58 passed, 0 failed.
With main's rule put in place of the judge, 49 of the 58 fail.

## 5 make ci

make ci at 55df43f passed 58 of 58 targets, known-misses-test among them,
with top-tb at 1,143 checks and top-tb-frontend at 188. It took 33 min 42 s
with TOP_JOBS=3 while the machine carried a load average of 20 to 32 from
other work, and top-tb alone took 29 min of it. The judge adds 0.4 s.

## 6 Not run

make release and the whole of top-tb-long were not run, and run-rate-edges
was not run through tools/ci.py. Neither out-of-context target rebuilds its
routing when TRACK_MHZ or CORR_MHZ changes, because the reports depend on
the netlist alone, so the clock plant judged the 107 MHz routing against
120 MHz. ooc_check.py judges the cell limits on the first seed's report only.
