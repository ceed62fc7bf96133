<!-- ======================================================================
     README.md : run record of the return to cancel mode after a restart
     ====================================================================== -->

# Return to Cancel Mode after a Watchdog Restart: Run Record

## 1 Runs

The runs below were made with Verilator 5.046 and g++ on 1c4054a, whose RTL is that of
the release, 9d8132e. The model runs used a small program outside the repository that
links the model's objects, drives `ScenarioRunner` over a case file and prints the
window trace of one carrier, and a copy of the replay with one change named in
section 3.

| Command | Result |
|---|---|
| watchdog-stuck-s19 alone (`make top-tb TOP_CASES=...`) | 40 passed, 0 failed, 3 min 33 s with the simulator build |
| Replay of that log, model's carrier 0 restarted at set + 2,048 | Carrier 0 in cancel mode again at 227,429, as the RTL |
| Model alone, short-watchdog-stuck with a restart event at 88,000 | Cancel 48,592 samples after the first start, 147,452 after the restart |
| The same, with the restart's set carrying the CAR_DELAY and CAR_DELAY_FRAC exact for its start | 46,078 samples after the restart |
| Model alone, 41 restarts at 60,000 to 300,000 every 6,000 samples | Section 4 |

## 2 Figures of the case

The known issue gave 205,653 samples from the restart to cancel mode in the RTL and
128,999 in the model, against 70,246 from the first start. Those were taken on 40769cd,
before the tracker took a restart as a disable (8a14317), so the RTL's restarted
carrier then kept its last build sequence. On the release RTL the figures are these.

| Start | Sample | In cancel mode | Samples | Symbols |
|---|---|---|---|---|
| First start, RTL and model | 9,730 | 79,976 | 70,246 | 61 |
| Restart in the model, at its boundary | 88,041 | 203,238 | 115,197 | 100 |
| Restart in the RTL, at set + 2,048 | 89,745 | 227,429 | 137,684 | 120 |

## 3 The design follows the specification

The model always takes a restart at a boundary, so the replay cannot follow the stopped
carrier past the force. A copy of the replay was linked with a copy of the model in
which carrier 0 takes a restart only at set + 2,048, as a carrier without boundaries
does, and with the comparison left on after the force. The model then stopped carrier 0
at 89,744, started it from the records at 89,745 and put it in cancel mode at 227,429,
the RTL's sample. The RTL's output and replica differ from it in 7,649 samples, all of
them between the force (82,095) and the stop.

```
model: sample 89744 carrier 0 pass
model: sample 89745 carrier 0 converge
model: sample 227429 carrier 0 cancel
FAIL  carrier 0 output bit-exact with the model  7649 of 333615 differ, first at sample 82095 carrier 0: ...
```

The restart is therefore taken, and the carrier started, as specification 10.2 and 10.4
state. The slower return is the model's behaviour as well.

## 4 Cause

A start from the records sets P(n) = T_j + n - n_j - D plus CAR_DELAY_FRAC, and the case
writes CAR_DELAY and CAR_DELAY_FRAC once, exact for the first start. The stamp n_j is a
whole sample, and the true arrival of record j moves against the sample grid by the
clock offset of the case (20 ppm), one sample every 50,000 samples. A later start from
the records is therefore off by between 0 and 1 sample. The RTL's restart at 89,745 was
0.75 samples off and its first start at 9,730 0.15 samples off, from the case's
nominal delays at those samples.

The sweep of restarts in the model shows the return time splitting on that error,
taken from the channel's echo position in the symbol before the first window.

| Position error at the start | Restarts | Samples to cancel mode |
|---|---|---|
| 0.55 samples or less | 25 | 24,191 to 55,294 |
| 0.60 samples or more | 15 | 119,805 to 177,403 |
| 0.69 samples (restart at 186,000) | 1 | 36,863 |

At the loop registers of the case (CAR_LOOP 0x3522D662, kp_tau 6 and ki_tau 13) a
window moves P by 1/256 of its error, and the rate integrator carries rho from
21,979,237 to 25,368,522 before the error is gone. While P moves, the gains (m_g 5, a
step of 1/32 a window) trail the moving phase slope of the pilots, which the estimate
sees as smooth error. Its averages stay at 11 to 13 dB against the entry threshold of
15.05 dB (t_enter 5) until the position settles. The trace of the model's restart at
89,008 (0.73 samples off) shows it:

```
win n 97005  sym 77  converge conv  eps_tau 0.589 avg -3.37 dB rho 22235123 freq 1049894 pos_err -0.697
win n 124653 sym 101 converge track eps_tau 0.402 avg 11.09 dB rho 23779471 freq 1080655 pos_err -0.462
win n 170731 sym 141 converge track eps_tau 0.199 avg 11.91 dB rho 25073187 freq 1073210 pos_err -0.174
win n 226026 sym 189 converge track eps_tau -0.060 avg 14.18 dB rho 25298520 freq 1073686 pos_err 0.013
```

eps_tau is given in samples, and pos_err against the channel's echo position. With the
restart's set carrying the delay exact for its own start, the same restart returned in
46,078 samples.

The other suspects were ruled out. The case sets the skip-acquisition bit, so the
restart takes no correlator step and no grant. Both starts load the same gains (0.5),
rho (21,979,237) and f (1,073,742), clear the averages and count n_fll 4 and n_gear 8
windows, and m_conv equals m_track, so the gear does not act. The converge timeout of
4 x 64 boundaries was not reached. The four frequency-locked windows at k_fll 2 move f
from its exact value at either start (to 1,058,174 at the first and 1,123,996 at the
restart), and the phase loop's integrator takes about 40 windows to bring it back, which
slows both starts alike.

## 5 The rule

The restart from the registers is the right choice for a carrier whose position, rate
or gains may be corrupt. It is exact only while CAR_DELAY_FRAC matches the stamp phase
of the start, which the host cannot know, so any start from the records can be up to a
sample off, and at these loop settings one beyond about 0.55 samples mostly takes two
to three times longer to reach cancel mode. A position gear in converge mode, like the gain
gear of m_conv, or a start that keeps the fraction of the stamp, would shorten it. Both
change the replica position unit, which other work is changing, and the tracker's loop
budget, so neither was made.

## 6 Not checked

The sweep was made in the model on one case and its loop registers, not at the reset
values of CAR_LOOP (kp_tau 8, ki_tau 15), where the pull-in is slower. The comparison of
section 3 used copies of the model and replay that are not committed, because the model
change that would let the replay follow a stopped carrier belongs to the carrier model.
