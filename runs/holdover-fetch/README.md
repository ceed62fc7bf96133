<!-- ======================================================================
     README.md : run record of the holdover-s11 fetch without a frame edge
     ====================================================================== -->

# Fetch Without a Frame Edge at the Holdover Entry of holdover-s11: Run Record

## 1 Runs

Every run below is holdover-s11 alone (`make top-tb-frontend TOP_FRONTEND_CASES=...`,
clock seed 11, PLL_F stopped high), made with Verilator 5.046 in a detached worktree of
each commit with its own build folder, one job at a time beside other work. The
bisection ran `git bisect run` between 8704887 (failing) and cbebb3c (passing) and
skipped every commit that does not hold 1023c27, the testbench clocks at their set
offsets, because the miss was seen only with them.

| Commit | Branch | "every output tied to its sample index" | Checks | Time |
|---|---|---|---|---|
| 8704887 | wdbug, where the miss was listed | FAIL, 1 off of 248,357 | 38 passed, 1 failed | 2 min 4 s |
| a7b9561 | tbchecks, parent of 1bbd355 | FAIL, 1 off of 248,357 | 37 passed, 1 failed | 107 s |
| 1bbd355 | tbchecks | PASS, 0 off, 1 at a holdover entry | 38 passed | 84 s |
| f9c253d | tbchecks | PASS, 0 off, 1 at a holdover entry | 38 passed | 89 s |
| 583e857 | tbchecks | PASS, 0 off, 1 at a holdover entry | 38 passed | 130 s |
| cbebb3c | main, merge of wdbug | PASS, 0 off, 1 at a holdover entry | 44 passed | 130 s |
| c324427 | main, where the miss was removed | PASS, 0 off, 1 at a holdover entry | 44 passed | 163 s |

Ten commits of main were skipped. `git bisect` named 1bbd355 as the first passing
commit, and its parent a7b9561 fails when run on its own.

```
fetch of index 59634 at 2987531.57 ns has no frame edge of its own      (8704887, a7b9561)
PASS  every output tied to its sample index  248357 outputs, fetch to frame edge 10.42 ns
      less the receive shift, 0 off, 0 frames cut at a realignment and 1 at a holdover entry  (1bbd355)
```

## 2 Cause

The miss is in the testbench's pipe check, not in the RTL, the behavioural models or the
schedule of the case. a7b9561 and 1bbd355 differ only in the top testbench
(`tb_top.sv` and `probes.svh`), and the RTL, the models and the case file are the same.
At the move into holdover the six ODDRX2F are held in reset (specification 12.2.2), which
cuts the frame on the wire, or two when PLL_F stops. The fetch of I/O index 59634 was
that frame's, so it never got a frame edge. The replay already allowed the cut sample
("1 cut at a holdover entry (at most 2 each)"), but the pipe check of a7b9561 excused a
fetch without an edge only at a realignment. 1bbd355 counts a fetch before the entry
whose frame the gear reset cut as an entry cut, and the same fetch has been counted so
since.

The check passed before 1023c27 because the front-end clock then ran 320 ppm slow, which
placed the loss elsewhere against the frame. The clocks at their set offsets moved it so
that a fetch was in flight at the gear reset. The miss was listed on wdbug, which had the
set-offset clocks from 02cec64 but not 1bbd355. Main has held both since the merge
cbebb3c, and the make ci that led to c324427 ran the case there, so it passed without a
traced change.

## 3 Not checked

The bisection used the one clock seed of the case. No case was written that puts a fetch
in flight at the entry with PLL_F running on.
