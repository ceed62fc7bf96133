.. ==========================================================================
.. design_review.rst : review findings and the checks that cover them
.. ==========================================================================

=============================================
Four-Carrier Echo Canceller: Design Review
=============================================

1 Findings
==========

The plan was reviewed before design work by working concrete cases through it.
Each finding below has a failing case, a fix in the design, and the test or run
that shows the fix. A check marked open does not exist yet or has not passed.

The findings and their status are listed below. Severity follows the effect
on the 30 dB target or on the fault requirements.

.. list-table::
   :header-rows: 1
   :widths: 6 8 28 26 32

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run, and status
   * - DR-1
     - High
     - w = 64 shifts the FFT window by 64 samples, 270 degrees between pilots
       12 bins apart, so LMS updates diverge on half the pilots and gain
       interpolation aliases.
     - Each pilot error is rotated by the window offset A and the NCO phase at
       the window centre before any loop (specification 7.1, 7.2).
     - Met. Model test dr1_window_offset passes: 34.5 to 35.8 dB at w = 16,
       64 and 128 and fraction near 0 and 1. top-tb cases w16-s3 and
       w128-s5 are bit-exact on every output and replica sample.
   * - DR-2
     - High
     - The input-to-residual power ratio is capped near the echo-to-far ratio
       (10.41 dB at perfect cancellation), so no threshold on it gates cancel
       mode.
     - Cancel mode is gated on the pilot-based estimate of specification 7.6.
     - Met. Model test dr2_gating passes: entry at the threshold, and cancel
       held with the far carrier 3 dB up (34.8 dB) and the echo 5 dB down
       (31.4 dB). The RTL gates cancel on the same estimate, bit-exact in
       top-tb.
   * - DR-3
     - High
     - With the front-end clock stopped, PLL_F loses its only reference and a
       reference select would relock for milliseconds before the output is
       clocked again.
     - PLL_H runs from the local oscillator at all times, and glitch-free
       selects after the PLLs move the processing and transmit clocks.
     - Met at the I/O path. io-test stops and restarts the front-end clock
       five times: holdover within 16 word clocks, output clock and zero data
       throughout the outage and the return, no output half period over 5.7
       ns. io-pnr places and routes the DCSC and ECLKBRIDGECS. Not yet run
       through the carriers at the top level.
   * - DR-4
     - Medium
     - A transmit start through a synchronizer moves the latency by a word
       clock after a relock or a single-domain reset.
     - Fixed PLL phase, ordered CLKDIVF reset release, and a sample count
       carried with the data through a timed handoff.
     - Met. io-test measures 13.98 samples on every carrier after four
       relocks and rx, proc and tx resets, and top-tb measures 13.983
       samples, unchanged through every run.
   * - DR-5
     - Medium
     - Asynchronous events take effect one sample earlier or later from run to
       run, so a bit-exact comparison under drifting clocks fails
       intermittently.
     - Every asynchronous event is stamped with the receive sample at which it
       takes effect, and the stamps drive the model.
     - Met for the CI cases. top-tb replays the design's stamps through the
       model on four clock seeds with an index-bus cut, and every output and
       replica sample of all four carriers matches (92 checks).
   * - DR-6
     - High
     - After a long outage the delay has moved outside the 1,024-lag window
       around the last delay, and the carrier waits for the host.
     - The start is extrapolated by the last position rate and the search
       steps outward, bounded by outage time and REACQ_RATE.
     - Model test dr6_reacquire passes (1,200 samples of drift in a 0.3 s
       outage, a 1,300-sample step found by the outward search). Open in the
       RTL, where the correlator is not built.
   * - DR-7
     - Medium
     - One replica buffer is overwritten by the IFFT of m+2 while it is still
       read for m+1.
     - Ping-pong replica buffer.
     - Met. top-tb compares about 52,000 non-zero replica samples per
       carrier exactly on seeds 1, 3 and 5; the buffer takes 3 EBRs per
       carrier (runs/synth-first).
   * - DR-8
     - Medium
     - With all four records due together, a loss just after they complete is
       declared 1.125 symbols later.
     - Fixed schedule with records 1,152 cycles apart and lateness against
       each record's first byte.
     - Met. top-tb cuts the bus just after the first byte of a record, and
       all four carriers are in pass-through at the pins 15.92 us later,
       against 57.6 us.
   * - DR-9
     - Low
     - A w change from 128 to 16 leaves 251 samples waiting after the flush,
       against a FIFO sized for 140.
     - 256-entry flush FIFO, w changes only in pass-through.
     - Model test dr9_w_steps passes (worst fill 140 of 256). The RTL
       overflow assertion is on in top-tb, but no RTL run steps w yet. Open.
   * - DR-10
     - High
     - A cubic interpolator at half a sample has a gain of 0.41 at the outer
       subcarriers, and the gains cannot follow a delay that sweeps a sample
       every 43 symbols.
     - 12-tap polyphase interpolator (section 2 below).
     - Met. Model test interp_band_edge: cubic -4.9 dB at 0.41 of the sample
       rate, 12-tap table -40.7 dB over the active subcarriers. run-30db:
       35.4 to 36.3 dB on all four carriers.
   * - DR-11
     - High
     - A replica phase error swinging by 0.2 rad over 43 symbols gives about
       16 dB of suppression, yet the coherent pilot average reads 47 dB and
       cancel mode is entered.
     - Neighbouring-pilot product estimate (section 2 below).
     - Met. Model test estimate_swinging_error: estimate 16.1 dB against a
       true 15.9 dB, cancel never entered. The tracker RTL computes the same
       estimate bit for bit (unit-tb-tracker).
   * - DR-12
     - High
     - With a wrong sign in the window correction, each pilot gain fits its
       own pilot while the bins between are wrong, the estimate passes and
       cancel mode is entered at -15 dB.
     - Cancel entry also needs the residual meter below half the input meter
       (specification 7.6).
     - Met. The model tests run with the guard, and the RTL guard is
       bit-exact with it in top-tb.

2 Changes to the plan
=====================

Two findings of a second reading of the plan, and one found by the model,
changed the architecture.

The cubic Farrow interpolator of the plan was replaced by a 12-tap polyphase
interpolator with 128 phases (specification section 6.4). The outer
subcarriers lie at 0.41 of the sample rate, where a four-tap Lagrange filter
at half a sample has a gain near 0.41. The adapted gains cannot follow that
error, because at 20 ppm the fractional delay sweeps a whole sample every 43
symbols. Moving the bulk delay into the frequency domain as a phase ramp was
considered and not taken, because a cyclic shift of each symbol misplaces the
echo of the symbol boundary. The model test interp_band_edge measures 28.5 dB
for it at half a sample, with 99% of the error within 16 samples of a
boundary. The
12-tap filter keeps the delay in time, where the boundary is handled, at a cost
of about one multiplier per carrier beyond the estimate.

The echo-suppression estimate of the plan averaged pilot errors coherently,
which an echo error of changing sign averages away. It was replaced by the
product of neighbouring pilot errors within each symbol (specification section
7.6), which keeps the power of any error that is smooth across the band.

The model found the third. A loop whose window correction has the wrong sign
still fits every pilot, because each pilot gain adapts on its own, so the
estimate alone passed while the bins between the pilots were wrong. Cancel
entry now also needs the residual power below half the input power. In normal
operation the residual is about 10 dB below the input, and still 6 dB below
with the far carrier 3 dB up or the echo 5 dB down, so the guard does not act
there.

3 Proposed change: one replica IFFT per pair of carriers
========================================================

Sharing one replica IFFT between carriers 0 and 1 and between carriers 2 and 3
was proposed to fit the device (specification section 15). Each carrier keeps
its tracker, its ping-pong buffer and its residual FFT, and a pair arbiter
grants the engine's aligned 1,024-step frames. The plan was reviewed alone,
against the requirements, before any design work. The findings are listed
below with the status of the change as built (specification sections 6.2 and
7.8).

Two points of the plan were changed while building it, and they have not been
reviewed. The tracker streams into a frame store of its carrier as soon as it
can, because its start waits for its update and cannot be timed to a grant.
An engine stopped inside a frame is reset for one cycle before the next grant,
and zero steps are pushed only while a live frame has outputs inside, because
the pair testbench found a frame that waited 1,277 cycles behind the rest of a
zero frame and the other carrier's frame.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Status
   * - SI-1
     - High
     - A carrier restarts while streaming its granted frame. Nothing pushes
       the rest of the frame, the engine stops mid-frame and the other
       carrier's outputs and later grants stop with it.
     - On a restart the arbiter completes the owner's frame with zeros, one
       per cycle, marked stale. A carrier reset never stops a granted frame.
     - Met. A cancelled frame continues with zeros only while the other
       carrier's outputs need the steps. replica-share-tb restarts one
       carrier inside its granted frame seven times, and every build of
       both carriers stays bit-exact and complete within 3,134 cycles.
   * - SI-2
     - High
     - The hold rule stalls the engine on a stale frame after a restart
       while the carrier's fetch sits in the target half, without limit.
     - A stale frame never holds. In steady state the hold cannot act (at
       least 1,192 cycles of margin), so a late hold drops the frame and
       flags it instead of stalling the engine.
     - Met. A frame that would need the hold is dropped and stops the
       simulation. The hold has at least 1,128 cycles of margin (1,133 in
       top-tb). A copy with the rule inverted failed top-tb at the first
       frame.
   * - SI-3
     - Medium
     - Outputs in frame n belong to frame n-2 (positions 0 to 55) and frame
       n-1 (56 to 1,023). One tag per frame steers 56 outputs per frame to
       the wrong buffer.
     - A two-deep tag queue, selected by engine steps minus 1,080, divided
       by 1,024.
     - Met. replica-share-tb compares 171,008 samples of 167 builds with
       an unshared engine, and top-tb is bit-exact (92 checks).
   * - SI-4
     - Medium
     - A reset of one carrier resets the shared engine and destroys the
       other carrier's frame.
     - The engine, arbiter and tags take a pair-level reset, and a carrier
       reset acts as a restart. Each reset is tested alone in mid-traffic.
     - Met. No carrier has a reset of its own, so a disable, fault or
       restart cancels its frames. replica-share-tb applies the processing
       reset in mid-traffic with a request in the first cycle after it.
   * - SI-5
     - Medium
     - With the tracker update at its 1,000-cycle limit and w = 128, the
       waiting carrier's build completes 139 cycles after its first fetch.
     - The update limit becomes 853 cycles after the last pilot (705 as
       built).
     - Met. With the wait of 1,026 cycles the limit is 854 cycles (701
       as built, 153 to spare at w = 128).
   * - SI-6
     - Medium
     - A restarted carrier's first rebuild can wait for its own stale frame
       and then the other carrier's frame, about 2,080 cycles against 1,184
       of slack.
     - A stale frame that has not started streaming is withdrawn, or the
       first symbol after a restart is defined as not played in the model.
     - Met by withdrawal in the design. The first build after a restart
       needs at most 4,464 of 4,572 cycles. No top-level case restarts one
       carrier alone, because the RTL has no correlator.
   * - SI-7
     - Low
     - The plan counted four engines saved. Each pair saves one, so two are
       saved, less the arbiter, tags and multiplexers.
     - Gain restated in specification section 15.
     - Done. One pair saves 5,046 LUT positions, 5,998 flip-flops, 2 EBR
       and 8 multipliers by synthesis.
   * - SI-8
     - Low
     - The grant at a frame boundary followed by the ten-cycle request adds
       eleven idle cycles, so the worst wait is 1,036 cycles, not 1,025,
       and the slack at w = 128 is 148 cycles.
     - Figures corrected. The deadline is still met.
     - Done. As built the wait is at most 1,026 cycles from the first Z
       in the frame store.
