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
on the 30 dB target or on the fault requirements. PL-1 to PL-3 were found in
the same review and carry their own prefix, because DR-10 to DR-18 are the
numbers of the review of the Doppler-rate release (section 6).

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
     - PLL_H runs from the local oscillator at all times, and selects after
       the PLLs move the processing and transmit clocks (specification 12.2).
     - Met. io-test stops and restarts the front-end clock
       eleven times: holdover within 16 word clocks, output clock and zero
       data throughout the outage and the return, the output clock held at
       most 80 ns at a select move (72.35 ns measured). io-pnr places and
       routes the DCSC and ECLKBRIDGECS. top-golden runs two outages at the
       pins of gy_top. Through running carriers (outage-s9, reacquire-s11
       and holdover-s11 in top-tb-frontend, outage-long-s11 in top-tb) every
       carrier re-enters acquire and restarts through the correlator without
       a host write, bit-exact with the model at the pins and in every
       replica sample, with the latency unchanged. top-tb outage-long-s11 holds
       both moves to specification 12.2.2 through running carriers: one
       frame cut and one in flight 1.246 samples late at the entry,
       compared with the model, and only slots without a received sample
       skipped at the return (run record holdover-moves).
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
       replica sample of all four carriers matches (132 checks).
   * - DR-6
     - High
     - After a long outage the delay has moved outside the 1,024-lag window
       around the last delay, and the carrier waits for the host.
     - The start is extrapolated by the last position rate and the search
       steps outward, bounded by outage time and REACQ_RATE.
     - Model test dr6_reacquire passes (1,200 samples of drift in a 0.3 s
       outage, a 1,300-sample step found by the outward search). In the RTL,
       top-level case reacquire-s11 steps the delay by 1,300 samples in a
       200,000-sample outage, and the carrier finds it on its third search
       step with every replica sample and every output at the pins
       bit-exact (top-tb-frontend). Met.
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
     - Met. Model test dr9_w_steps passes (worst fill 140 of 256). The
       top-tb case wsteps-s4 steps w from 128 to 16 through pass-through on
       carriers 0 and 2 with the overflow assertion on, bit for bit with the
       model, and the RTL flush FIFO peaks at 129 of 256 entries, as at a
       fixed w of 16 or 128.
   * - PL-1
     - High
     - A cubic interpolator at half a sample has a gain of 0.41 at the outer
       subcarriers, and the gains cannot follow a delay that sweeps a sample
       every 43 symbols.
     - 12-tap polyphase interpolator (section 2 below).
     - Met. Model test interp_band_edge: cubic -4.9 dB at 0.41 of the sample
       rate, 12-tap table -40.7 dB over the active subcarriers. run-30db:
       35.4 to 36.3 dB on all four carriers.
   * - PL-2
     - High
     - A replica phase error swinging by 0.2 rad over 43 symbols gives about
       16 dB of suppression, yet the coherent pilot average reads 47 dB and
       cancel mode is entered.
     - Neighbouring-pilot product estimate (section 2 below).
     - Met. Model test estimate_swinging_error: estimate 16.1 dB against a
       true 15.9 dB, cancel never entered. The tracker RTL computes the same
       estimate bit for bit (unit-tb-tracker).
   * - PL-3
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

Two points of the plan were changed while building it. The tracker streams into
a frame store of its carrier as soon as it can, because its start waits for its
update and cannot be timed to a grant. An engine stopped inside a frame is reset
for one cycle before the next grant, and zero steps are pushed only while a live
frame has outputs inside, because the pair testbench found a frame that waited
1,277 cycles behind the rest of a zero frame and the other carrier's frame.
The revised design was reviewed again from the specification text alone, and
those findings are SI-9 to SI-16. Where the text was silent the finding was
checked against the RTL, and each answer has its own case in
replica-share-tb.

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
     - Met. With the wait of 1,026 cycles and the 3 cycles of the last
       write and buffer status, the limit is 851 cycles, corrected by
       SI-13. The update is bounded at 755 cycles as built, 96 to spare at
       w = 128, and at 790 with the rate step of the Doppler-rate release,
       61 to spare (specification 7.8).
   * - SI-6
     - Medium
     - A restarted carrier's first rebuild can wait for its own stale frame
       and then the other carrier's frame, about 2,080 cycles against 1,184
       of slack.
     - A stale frame that has not started streaming is withdrawn, or the
       first symbol after a restart is defined as not played in the model.
     - Met by withdrawal in the design. The first build after a restart
       needs at most 4,464 of 4,572 cycles. The top-tb cases restart each
       carrier alone through the correlator while the other carrier of its
       pair runs, bit-exact.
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
     - Done. As built the wait is at most 1,026 cycles from ready to the
       grant, 1,027 from the first Z to the grant and 1,028 to the first
       input (SI-15).
   * - SI-9
     - High
     - After the one-cycle engine reset, the first 1,080 output steps still
       read the two old tags, one of them the live tag of a lone frame that
       just finished, so leftover outputs overwrite that carrier's newest
       half.
     - The reset clears the data bit of both tags, or a frame stops being
       live once its last output has left.
     - Not a fault as built. The engine restart clears both tags and both
       parities, and the engine's own reset holds its outputs for the next
       1,080 steps. Stated in specification 6.2. replica-share-tb checks
       every engine write against its carrier's own frame and a lone build
       after the engine restarted behind it. A copy that keeps the tags over
       the restart failed at the first restart.
   * - SI-10
     - Medium
     - A build thrown away by a restart reaches the store after the restart,
       is granted as live on its first value and delays the first real
       build to 5,183 cycles against 4,572.
     - A thrown-away build never marks the store ready.
     - Not a fault as built. The restart marks the build stale, which keeps
       its store from being ready, and the next build waits for the stale
       stream to end. replica-share-tb restarts a carrier while its build
       waits in the tracker and checks that no withdrawn build is granted. A
       copy without the stale term granted 9 of them.
   * - SI-11
     - Medium
     - A discard by the correlator moving P or by a disable, in converge or
       cancel mode, can find the discarded build waiting for its update, and
       the first build after it completes at 5,462 cycles against 4,572.
     - Every discard releases the tracker's wait for its update.
     - Not a fault. P moves only out of acquire mode, after at least 16,384
       samples in it, where no build waits. A disable takes effect at a
       boundary, a symbol after the last request, whose stream began at most
       1,438 cycles after it. Argument in specification 7.8.
       replica-share-tb times the first build after a restart from its
       request (2,411 of 4,572 cycles). A tracker model that holds the
       discarded build 5,000 cycles failed it at 5,135. The top-tb case
       restart-s5 disables and enables carrier 1 while carrier 0 of its pair
       stays in cancel mode, and restart-near-s5 does so with the enable 2
       samples after a record stamp, both bit for bit with the model, and the cases
       that start from the records restart one carrier of a pair through the
       correlator while the other runs. A fault
       too short to pass a boundary did leave a build waiting for the update
       of a discarded window (top-level rx reset, "build of symbol 316 not
       complete when first read"), and the tracker now starts a new build
       sequence after every fault.
   * - SI-12
     - Medium
     - Nothing says the tracker writes the 1,024 values on consecutive
       cycles. After a one-cycle gap the engine reads the previous symbol's
       Z, and no simulation stop catches it.
     - State the rule and stop on a read of an entry not yet written.
     - Not a fault as built. The tracker starts a build only with the
       symbol's indices on chip and runs it 1,024 cycles without a stall.
       Stated in specification 6.2, and the replica buffer now stops the
       simulation on such a read. A tracker model with one gap stopped at
       entry 500.
   * - SI-13
     - Low
     - The 7.8 table leaves out the 3 cycles of the last write and buffer
       status, so at the update limit of 854 the build completes at 9,183
       against 9,180.
     - Spare 662 - 4w, update limit 851, testbench margin 164.
     - Fixed in specification 7.8: spare 150 at w = 128, update limit 851
       cycles, spacing 3,188 at that limit, and 164 cycles measured in top-tb
       against the completion deadline.
   * - SI-14
     - Low
     - The hold margin of 1,128 cycles contradicts the note in 6.2 that the
       interpolator reads symbol j-2 up to five samples after the request
       for j, which gives 1,080.
     - Make them agree.
     - Not a fault as built. The interpolator reads the fetched samples from
       its own taps, so the half is free once the fetch leaves it, and the
       drop check compares with the fetch. The note in 6.2 is reworded.
   * - SI-15
     - Low
     - Gain 10,370 in the table of 15 against 10,092 in its text. SI-8 says
       1,026 from the first Z, against 1,027 to the grant in 7.8. Section 15
       gives no total after the change.
     - Correct the figures and add the total.
     - Fixed. The table gives 10,092, SI-8 states each span, and section 15
       gives 86,676 LUT positions with the correlator's estimate against
       83,640.
   * - SI-16
     - Low
     - After the processing reset neither carrier has been granted, so the
       first tie is not decided by the stated rule.
     - Carrier 0 (or 2) wins the first tie, stated in the interface.
     - Not a fault as built. The grant history resets to the pair's second
       carrier, so carrier 0 (or 2) wins. Stated in specification 6.2 and
       the interface collision table. replica-share-tb checks the first
       tie after the reset. A copy with the other reset value failed it.

4 Change review: host crossings of configuration and status
===========================================================

Two host crossings were replaced to save area (specification section 12.4).
Configuration sets now cross from mem to proc through a dual-clock block RAM
slot with a four-phase request and acknowledge (C1 below), and status words
are copied from proc to mem straight from the carriers' held outputs after a
toggle strobe (C2). The change was reviewed against the requirements and a
one-page description of the two crossings, and findings 12 and 13 concern
crossings that did not change. Each finding was then judged against the
specification, the interface specification, the RTL and the testbenches. The
results are listed below. A test named as caught was also run on a copy of
the design with the fault put back, and failed there.

.. list-table::
   :header-rows: 1
   :widths: 6 8 28 32 26

   * - Id
     - Severity
     - Failing case
     - Disposition
     - Test and status
   * - HC-1
     - High
     - C1: a second host write to the same carrier while its handshake is
       open is dropped or torn, because the slot is locked until a symbol
       boundary.
     - Not a fault. The processing side takes the set at the next sample
       slot, not at a boundary, and the carrier applies it later from its
       own copy. A write during an open handshake keeps the carrier owed, and
       the next transfer carries the latest value of every word (interface
       specification 6.5). Writes to several words take effect in write
       order, as stated there.
     - host-test, writes during an open handshake: with the slots stopped,
       three writes land while the request is up, and exactly two sets
       follow, the held one and the last values. Caught on a copy that
       drops a write made while the request is up. Met.
   * - HC-2
     - High
     - C1: a mem reset alone with a request open, then a write in the first
       access after it. The late acknowledge of the old set is taken for the
       new one, or a short request is half seen.
     - Not a fault. The request and acknowledge are never reset, and no
       slot is copied or request raised until both are low, so the old set
       is taken first and every carrier is resent after it (specification
       12.5).
     - host-test, mem reset with a transfer open: carrier updates 1, 1, 2
       and 1, with the first write after the reset delivered. Caught on a
       copy whose request is cleared by the mem reset, and by the slot
       check on a copy that ignores the request. Met.
   * - HC-3
     - High
     - C1: a proc reset alone returns the carriers to defaults while the
       readback shows the written values, and nothing reloads them.
     - Not a fault. The proc domain sends a reload request as its reset
       ends, and the mem domain resends every carrier, including writes made
       during the reset. No set is taken while proc is in reset
       (specification 12.5).
     - host-test, writes during a long proc reset and one whose write is in
       the first cycle after it: every carrier reloaded within 109 proc
       cycles, limit 300. Caught on a copy without the reload. Met.
   * - HC-4
     - Medium
     - C1: a carrier without symbol timing never acknowledges, so the
       handshake deadlocks.
     - Not a fault. The set is taken at a sample slot, which runs whether or
       not the carrier is running. Before the first sample after a proc
       reset the set waits for the first slot, and no carrier can act
       before it. Bounds are in specification 12.4.
     - host-test: sets reach proc 23 to 25 cycles after the write with no
       carrier running, and a set held 20 us without slots is taken at the
       first slot. Met.
   * - HC-5
     - Low
     - C1: "23 to 25 proc cycles" and "applied at the next symbol boundary"
       read as contradicting each other.
     - Fault in the documents. Both bounds are now stated: the set arrives
       within 25 processing cycles, or 300 when other sets are owed, and
       the carrier applies it at its next boundary (interface specification
       6.2).
     - docs-check. Done.
   * - HC-6
     - Medium
     - C2: strobes of several carriers in one mem cycle lose copies.
     - Not a fault. Each carrier has an owed bit and the carriers are copied
       in turn, lowest first, each within 2 us (interface specification 6.4).
     - host-test, four status strobes in one cycle: all 32 words read back.
       Caught on a copy without the owed bits. Met.
   * - HC-7
     - High
     - C2: a host read of one carrier's status words over several transfers
       straddles a copy and mixes two symbols.
     - Fault, fixed. Each carrier has three status banks, and a copy goes
       into the one that is neither shown nor holds the latest complete
       copy, and is shown when complete. A read of CAR_STATUS holds the
       shown copy until CAR_PRES of the carrier is read (interface
       specification 6.4).
     - host-test, block read across a copy, and CAR_STATUS read again
       while a copy is in progress, and top-tb status-reread-s24, which
       failed 100 of 117 words before the third bank. Each fails on the RTL before its fix
       and passes. Met.
   * - HC-8
     - High
     - C2: a proc reset during a copy gives a torn record, and the last
       record before the reset stays shown.
     - Fault, fixed. The proc reset level crosses into mem. Its start drops
       the copy in progress and owes a copy of every carrier, taken from
       the bus while it holds its reset values, and a copy is shown only
       after eight quiet cycles (specification 12.4). The reset makes no
       strobe, because the toggles are not reset.
     - host-test, proc reset in the middle of a copy: every carrier reads
       the reset state during the reset. Fails on the previous RTL (three
       carriers) and passes. Met.
   * - HC-9
     - High
     - C2: a mem reset during a copy serves a torn record, and the release
       starts a copy at an arbitrary point.
     - Not a fault. The shown bank is refilled with zeros after a mem reset,
       and the strobe crossing follows the toggle during the reset, so no
       copy starts without a new strobe.
     - host-test, mem reset in the middle of a copy: zero until the next
       copy, then complete. Caught on a copy whose status copy survives the
       mem reset. Met.
   * - HC-10
     - Low
     - C2: the first word may be copied before the 876-bit bus has settled
       through its routed delay.
     - Not a fault in the logic. The first word is copied at least four mem
       cycles after the strobe toggles, one proc cycle after the bus
       changed, so a routed delay below 40 ns is enough (specification
       12.4).
     - host-test measures 51.2 ns at least from the toggle, limit 40 ns,
       caught on a copy started from the first synchronizer flop. The routed
       delay is open until the whole design is placed and routed.
   * - HC-11
     - Medium
     - The glitch-free select cannot leave PLL_F if its output stops with
       the front-end clock. With PLL_F stopped high, clk_proc stays high for
       the whole outage (2,961 ns in io-test with MODESEL tied low), and the
       transmit bridge cannot leave a stopped input either.
     - The DCSC is forced into mux mode on PLL_H after 12 clk_hold cycles in
       holdover without a PLL_F edge, MODESEL launched on the falling edge of
       clk_hold. Every bridge move is made inside an ECLKSYNCB stop and an
       ODDRX2F reset. Nothing relies on PLL_F's output after a loss, and the
       primitive behaviour relied on is listed in specification 12.2.4.
     - io-test runs PLL_F stopped high and low, cut to a 0.4 ns runt, and at
       1.5, 0.3 and 0.005 times its frequency: clk_proc on PLL_H within
       308 ns and the output clock within 227 ns of the last front-end edge,
       no short phase after the select leaves PLL_F. io-faults catches the
       old select, a force that never comes, MODESEL on the rising edge and
       both bridge steps left out. top-golden stops PLL_F in one outage on
       three seeds and checks clk_proc on PLL_H within 308 ns (203.5 ns at
       most), caught on a copy with MODESEL tied low. top-tb-frontend
       holdover-s11 stops PLL_F through running carriers, which restart
       bit-exact with the model. The select paths
       are routed in io-pnr within their limits (run record holdover). Met,
       with the bridge and DCSC behaviour of 12.2.4 still to be confirmed
       against Lattice's guides.
   * - HC-12
     - High
     - The idx to proc bus-up level holds its last value when the index
       clock stops, so pass-through never comes, and the IDX_LATE handshake
       hangs.
     - Not a fault. The idx clock monitor in the mem domain declares the loss
       after 16 mem cycles without an edge, and the loss reaches proc as a
       stamped level that sends every carrier to pass-through. IDX_LATE stays
       owed and is delivered, with its latest value, once the clock returns.
     - host-test: the loss reaches proc within 600 ns, and two writes made
       while the clock is stopped deliver the second on its return. Caught
       on a copy that does not keep IDX_LATE owed. Met.
   * - HC-13
     - High
     - The gray FIFOs keep stale entries or show a wrong full or empty when
       one side is reset alone.
     - Not a fault. A reset of either side flushes both through a handshake
       that holds both pointers until each side has cleared its own. A
       prefetch request dropped by a proc reset is answered or cut as the
       interface specification 4.2 states.
     - mem-test: 60 single-side resets in mid-traffic with pointer-step and
       level assertions, and a new check that no word written before a
       reset is read after the flush, caught on a copy that does not flush
       on a read-side reset. unit-tb-sdram covers the prefetch resets. Met.

5 Faults found at integration
=============================

The faults below were found while the correlator, the watchdog restart and
the fault and reset cases were brought into the top level, and while the
release was integrated and its routed delays were checked. Each was shown by a
failing case before its fix, and the same case passes after it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 28 26 32

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run, and status
   * - IN-1
     - High
     - A carrier enabled within six samples of a new record loaded P from
       the previous record, because gy_top stamped records five or six
       samples before the carriers could take them (28,881 replica samples
       differed in restart-near-s5).
     - Records are stamped at the lead sample at which the carriers take
       them (specification 10.1).
     - top-tb restart-near-s5 and the replay's check that every record is
       taken at its stamp, which failed on 360 of 360 records of nominal-s1
       before. Met.
   * - IN-2
     - High
     - An idx reset restarted the capture's symbol numbers, and the tracker's
       tag check stopped the run.
     - The capture keeps its numbers through an idx reset, and a mid-burst
       flush stores its row invalid (specification 11.1).
     - top-tb reset-idx-s14 and reset-idx-mid-s23, and top-tb-long
       reset-idx-long-s21, whose records after the reset are numbered 256
       short. Met.
   * - IN-3
     - High
     - After a front-end loss too short to pass a boundary the tracker waited
       for the update of a discarded window ("build of symbol 316 not
       complete when first read").
     - The tracker starts a new build sequence after every fault.
     - top-tb reset-rx-s15 and outage-long-s11. Met.
   * - IN-4
     - High
     - The descriptor of a window that ended three samples before a fault
       arrived after the flush, and its loop step was applied in
       pass-through, rotating carrier 3's replica by 2.4 degrees after a
       60,000-sample outage.
     - Descriptors are unusable for seven strobes after a flush, and loop
       steps of windows that ended before a fault are discarded
       (specification 10.3).
     - top-tb outage-long-s11, bit for bit with the model. Met.
   * - IN-5
     - High
     - A correlator step abandoned in mid-segment, by its carrier leaving
       acquire, left its partial counts, which the next step added to its
       first segment (T 187,361 against 183,883 in stall-s8, and a wrong
       peak at 256 M = T in the unit testbench).
     - The engine clears its counts at every start.
     - top-tb stall-s8 with the replay's comparison of every correlator
       result, and unit-tb-corr-abandon (5 of 5, failing 5 of 5 before).
       Met.
   * - IN-6
     - Medium
     - With the result pulsed seven samples ahead of D the carriers held it
       from D + 1, so a boundary exactly at D would have missed it (D 33,804
       against 33,803 on all four carriers of acquire-s10).
     - The result is pulsed eight samples ahead of D.
     - top-tb-long acquire-s10 and unit-tb-corr-edge. Met.
   * - IN-7
     - Medium
     - The watchdog's restart request reached no carrier, so a carrier that
       stopped making progress stayed stopped.
     - At its next boundary the carrier is disabled for that boundary alone
       and starts again from the records (specification 10.4), and restarts
       are counted in CAR_RESTARTS.
     - top-tb watchdog-s11: carrier 0 is restarted and counted while the
       others stay bit for bit with the model; the check fails without the
       restart line of the log. Met.
   * - IN-8
     - Low
     - The model dropped the delay buffer at a processing reset, which the
       RTL keeps in the mem domain.
     - The model keeps it and takes records stored during the reset without
       a stamp.
     - top-tb reset-proc-s13. Met.
   * - IN-9
     - Low
     - S of specification 7.2 reaches +2^18 for E = (-2^17, -2^17) with
       negative pilot signs, one past its 19 bits, and the tracker stepped
       the gain by -2^18.
     - S is 20 bits in the specification and the RTL.
     - unit-tb-tracker-corner 4 of 4. Met.
   * - IN-10
     - Low
     - The tracker saturated the position-rate step to 32 bits where the
       model saturated only the rate.
     - Specification 7.5 saturates the step, and the model does the same.
     - unit-tb-tracker rate-step case, which failed 11 of 18 updates with
       the model's old line. Met.
   * - IN-11
     - High
     - An index-bus loss of 302 symbols left the records after it numbered
       256 short. The carrier that restarted from its extrapolated position
       found no record for its symbols and stayed in pass-through, 4,000
       symbols after the return and without a host write.
     - At the first record after the return every running carrier moves its
       symbol number by the multiple of 256 nearest to the change of its
       record lag, and a carrier that was not running starts only from a
       record after the return (specification 10.3).
     - model-tests index_loss_rebase, losses of 302 and 8,400 symbols (6 of
       6, and 0 of 6 with the move switched off), top-tb idxloss-s17 and
       top-tb-long idxloss-long-s19 (302.5 ms), 34 of 34 each, and
       top-tb-long reset-idx-long-s21, an idx reset of 290 symbols. A carrier
       enabled during a loss starts at the first record after the return in
       top-tb idxclock-s20 (idx_clk stopped) and reset-idx-mid-s23, which
       fail with the carrier's fault level held low (top-tb-case-break). Met.
   * - IN-12
     - Medium
     - After a watchdog restart in converge mode the tracker built the first
       symbol with the gains it had tracked before the restart, where the
       model loads CAR_GAIN_INIT (specification section 8). The tracker saw no
       restart and started a new stream only when the symbol numbers broke,
       and the start from the records put P three samples behind its tracked
       place, so the first symbol built followed the last one (19,754 of
       92,334 replica samples differed in watchdog-s11 with the testbench
       clocks at their set offsets).
     - The tracker's enable falls with the restart as with a disable, and a
       disable clears its build sequence as a fault does (specification
       10.4).
     - top-tb watchdog-s11 and top-tb-long watchdog-s12, a testbench check
       that the first build after every converge entry loads the initial
       gains, and top-tb-entry-break, where a tracker copy without the
       clearing fails both checks. Met.
   * - IN-13
     - Medium
     - The routed crossing check of 66b90fb found u_io.rx_overflow, a clk_rx
       register, taken by a clk_proc flop through the status OR without a
       synchronizer, and 33 other groups of cross-clock paths with no row in
       specification 12.4.
     - rx_overflow crosses through a toggle and a two-flop synchronizer of
       its own, and specification 12.4 lists every crossing with its type
       and derived bound (12.4.1).
     - io-test with a stalled reader (28 samples dropped, 28 pulses) and the
       planted fault overflow-unflagged; signoff-checks on the release seeds,
       every cross-clock path matched to a row within its bound. Met.
   * - IN-14
     - Medium
     - The sample FIFO's read pointer was gray-coded in logic from a counter
       that jumped to the write pointer in reset and off PLL_F, so the clk_rx
       synchronizer could see a glitch or several bits changing at once.
     - The gray code leaves flops, and the pointer steps after the write
       pointer one entry a cycle instead of jumping.
     - io-test and the planted fault read-pointer-jumps (8 of 1,774 changes
       multi-bit in the faulty copy). Met.
   * - IN-15
     - Medium
     - With the SDRAM pins in their I/O registers, the controller's command
       and data logic lay between two pin groups about 50 columns apart, and
       clk_mem missed at 87.23 MHz on seed 4 (11.46 ns from the burst start to
       the register of sdram_we_n, 9.89 ns of it routing).
     - A fabric stage ahead of every SDRAM output register, with one enable
       copy per data pin, and the read data taken one cycle later
       (specification 11.4).
     - unit-tb-sdram 26 of 26, mem-test, top-tb 720 of 720, and clk_mem in
       the release run (`runs/release-1.0`).
   * - IN-16
     - Medium
     - A watchdog restart waited for the carrier's next boundary, so a carrier
       whose boundaries had stopped was never restarted and only a processing
       reset cleared it.
     - The restart is taken 2,048 samples after its set when no boundary
       comes first (specification 10.4).
     - top-tb watchdog-stuck-s19, which fails 3 checks on the old RTL. Met,
       with the model compared only up to the force (README known issue 7).
   * - IN-17
     - Low
     - The gray FIFO sent each flush request to the other side as a LUT
       decode of its two-bit flush state, so 14 synchronizer first flops took
       two registers of another clock. The one step that moves both bits
       decodes to 0 on its way in the encoding that synthesis kept, but
       nothing held synthesis to that encoding.
     - Each request leaves its side from a register loaded with the next
       flush state (specification 12.4).
     - signoff-checks, whose crossing check fails the 8 rows of these
       synchronizers on every seed of 22cbafc (`runs/sync-logic`), and an
       assertion in gy_cdc_fifo that holds the request register to its
       state (mem-test-cdc). Met in the run record of the release.
   * - IN-18
     - Low
     - After a processing reset the model kept every carrier enabled and
       started it from a record stamped before the mem domain had resent its
       configuration, while the RTL waits for the resent set, so the two
       started a carrier 23 samples apart.
     - The specification states that the processing reset sets every
       register copy of the processing domain to its reset value and that a
       carrier counts as enabled only from its resent set (10.1, 10.2, 12.5),
       and the model follows it.
     - top-tb reset-proc-first-s13, which failed its replica check with the
       old model, and the model test proc_reset_start, which fails all three
       checks under the old rule. top-tb reset-proc-acquire-s22 takes
       correlator results after the reset. Met.
   * - IN-19
     - High
     - An idx reset that cut a record left its first two words in the mem
       domain's skid buffer, because the flush of the record FIFO cleared
       only the FIFO. Every row written after the reset was shifted by two
       words, with its header right and all 420 index words wrong (402 of
       639 rows of short-reset-idx-mid on seed 21, the first being carrier 0
       symbol 330, which held words 0 and 1 of carrier 3 symbol 309). Every carrier
       built wrong replicas after the reset, and the replay failed 19 checks
       of reset-idx-long-s21.
     - A flush of the record FIFO empties the skid buffer as well
       (specification 12.5).
     - top-tb reset-idx-mid-s23 and top-tb-long reset-idx-long-s21, with the
       testbench's check that every row stored valid holds its record, and
       top-tb-case-break, where a copy without the emptying fails that check.
       Met in simulation. The changed RTL was not placed and routed.
   * - IN-20
     - High
     - idx_clk stopped for whole slots of the schedule while the ASIC's
       schedule ran on left the capture locked to a schedule shifted by those
       slots, because its lock and due counts froze with the clock and a
       failed carrier check left the lock alone. Every later record was
       stored invalid in another carrier's bank and no relock followed.
     - An idx_clk loss seen by the host's monitor holds the idx domain in
       reset until the clock runs, and two records in a row that do not fit
       the locked schedule drop the lock (interface specification 3.3).
     - top-tb idxhold-s24 and top-tb-long idxhold-slot-s24, which failed 10
       checks each before the repair, mem-test-idx and host-test. Met in
       simulation.
   * - IN-21
     - High
     - One record with a wrong sequence byte and a consistent checksum
       became its carrier's sequence reference, so every later record was
       numbered 256 above its symbol and a cancelling carrier found none of
       its rows.
     - While locked, each record that takes its slot is numbered one more
       than the previous record of its carrier, and the forward count from
       the sequence byte applies only before the lock (interface
       specification 3.4, specification 11.1).
     - top-tb idxseq-s25, which failed 4 checks before the repair, the model
       test record_sequence and mem-test-idx. Met in simulation.
   * - IN-22
     - High
     - The six front-end LVDS pairs carried no termination, neither on die
       nor asked of the board.
     - DIFFRESISTOR=100 on every front-end pair from the pin table, and the
       hand-off tells the board to place no resistor at these receivers.
     - pins-check and pins-faults (an unterminated pair and a terminated
       output fail), and the termination check of signoff-checks on each
       routed configuration, which signoff-faults fails with one pair left
       open. Met.
   * - IN-23
     - High
     - An idx_clk stop of 20 to 200 cycles in the gap after a record, while
       that record's row was being written, flushed the record FIFO under
       the running write burst. The burst went short but went on taking
       words up to its count, so it took the first 14 words of the next
       record, and every later row of every carrier was shifted by 14
       words, stored valid from the relock on. A write job taken before
       the flush but not yet begun could take the next record's words as
       its own in the same way.
     - A flush of the record FIFO cuts every write job taken before it: the
       running burst takes no further word and writes zeros, a job not yet
       begun takes none, and both rows are stored invalid (specification
       12.5).
     - top-tb idxstop-s26, which compares every row written after the stop
       with its record as its burst ends and failed 24 checks before the
       repair, gy_mem's simulation check that no word is taken in or just
       after a flush, and top-tb-case-break, where a copy whose short burst
       takes the next record's words fails both row checks. Met in
       simulation.

6 Change review: Doppler-rate release
=====================================

The change that lets the tracker and rotator follow the Doppler rate of an
inclined orbit was reviewed against the requirements, the plan of the change
and the specification of release 1.0, with small loop models. The review
confirmed the channel figures, the delay buffer against the daily swing, the
position loop's lag, the word widths of rho and the correlator's offsets at
270 ns/s, and that the cap of a tenth leaves no room for a multiplier or block
RAM. Its findings are listed below with the specification text that answers
each one. A test is open unless its status says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 6 8 28 30 28

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run, and status
   * - DR-10
     - High
     - A rate integrator at a shift of 12, 14 or 16 on the reset loop gains
       carries 810, 180 or 45 Hz/s rms, so a frequency extrapolated with it
       over a 45-minute outage errs by 2.2 MHz, 490 kHz or 120 kHz rms,
       against 1.35 kHz for release 1.0's held frequency.
     - A slow rate state nu with a time constant of 2^(k_rate + 8) symbols,
       60.4 s and 0.027 Hz/s rms at the reset value, added to f at every
       boundary within +-5 kHz (specification 7.9 and 18.3).
     - Open. run-rate-noise and run-rate-outage (model) are written and have
       not run. In run-rate-30db nu had not settled after 100 s (mean error
       up to 2.58 Hz/s), because every converge entry kicks it (README known
       issue 20).
   * - DR-11
     - High
     - During a 45-minute front-end outage the slots run on a local
       oscillator 50 ppm from the front end, so release 1.0's P, advanced by
       1 + rho per slot, is 2.7 million samples off at the relock (1,000 after
       one second) against a search of +-1,535. The testbench's outages of
       200,000 samples at its clock offsets leave a few samples of this.
     - Each carrier holds its delay against the records, which keep arriving
       in holdover, and after a front-end loss reloads P from that delay and
       its last record before it re-enters acquire mode, whose bound is B =
       511 plus the outage times REACQ_RATE (specification 9.3, 10.3, 10.6).
     - Covered. Model test dr11_frontend_anchor runs outages of 1 s, 60 s and
       45 minutes at the ASIC +-20 ppm and the oscillator +-50 ppm from the
       front end: the echo lies 0.18 to 540.03 samples from the anchored P,
       inside the search, and every carrier returns to cancel mode, while
       release 1.0's rule, asserted to miss, leaves it 1,000 to 2.7 million
       samples off. The top-level cases frontend-anchor-s21 (top-tb-frontend,
       +200 ppm) and frontend-anchor-low-s23 (top-tb-long, -300 ppm) hold P
       at every re-entry within 1.06 samples of the channel against 4
       allowed (specification 17.2.2), where the release 1.0 RTL is 38.5 to
       39.0 samples off.
   * - DR-12
     - High
     - rho carries about 14 ns/s rms at the reset kp_tau and ki_tau, more
       than the REACQ_RATE of 10 ns/s, and with 1,421 samples of curvature
       about 44% of 45-minute index-bus losses are missed at B = 539.
     - REACQ_RATE resets to 0x000487A4 (270 ns/s), which gives B = 15,090
       and 31 offsets after 45 minutes against a largest change of 14,457
       samples (specification 18.5, rho noise 13.7 ns/s by the loop model).
     - Open. Model: reacquisition over many 45-minute losses at the point of
       largest curvature.
   * - DR-13
     - High
     - The host ranges once. A processing reset or a watchdog restart 10
       minutes later starts from CAR_DELAY with B = 0, which at 270 ns/s is
       3,240 samples stale against a search of +-512, so the carrier stays in
       acquire mode. At 10 ns/s the same happens after 43 minutes.
     - The mem domain counts the age of CAR_DELAY and sends it with every
       configuration set (CAR_DELAY_AGE), and every start from the records
       searches B = 511 plus the time since the write of CAR_DELAY times
       REACQ_RATE (specification 9.3, 10.5, 10.6, interface specification
       6.2).
     - Covered. Model test dr13_stale_delay enables a carrier 10 minutes
       after ranging at 270 ns/s (B 3,750, found at lag -3,240) and 43
       minutes after at -10 ns/s (B 1,026, lag 516), and with the age word 0
       the first start keeps B = 511 and stays in acquire mode. The top-level
       case stale-delay-s22 (top-tb) starts 17 ms after a CAR_DELAY write
       2,200 samples off and reacquires at O = +2,048, where the release 1.0
       RTL never leaves acquire mode.
   * - DR-14
     - Medium
     - Ka at 5 degrees gives 6.7 kHz of Doppler, and with 2 kHz of
       oscillator offset 8.7 kHz passes the alias limit of 8.68 kHz.
     - The offset stays within +-5 kHz, with the inclination limits of
       specification 18.2 (Ku at 5 degrees leaves +-1,514 Hz, Ka only below
       3.73 degrees).
     - The table is checked by make analysis-tables. run-rate-30db (model)
       held 35.50 to 36.54 dB on all eight carriers at the largest Doppler
       rate and at the largest delay rate, Ku at 5 degrees with 1.5 kHz of
       oscillators and Ka at 3.72 degrees, the echo within 15 Hz of 5 kHz.
       Met.
   * - DR-15
     - Medium
     - The plan cited an update budget of 280 cycles, while the released
       bound is 755 of 851 cycles, 96 spare at w = 128.
     - The rate step takes at most 35 cycles, and the bound becomes 790 with
       61 to spare (specification 7.8).
     - unit-tb-tracker-budget at w = 128 with the rate step: at most 780
       cycles from the last pilot with ki_phi + k_rate at 28 and every other
       field at its widest, against 790, and 745 with the rate off or held,
       against 755. Met in the tracker's unit testbench.
   * - DR-16
     - Medium
     - Release 1.0's register range holds unstable loops (kp_phi = 0,
       kp_phi 3 with ki_phi 3 or less, m_g = 0), and a rate gain stable in
       converge mode can be unstable in cancel mode through the gain LMS.
     - The supported region of specification 18.4, decided exactly on the
       characteristic polynomial with the gain LMS and the delay of two
       windows, which gives the three settings pole radii of 1.003, 1.038
       and 1.063. k_rate must be at least 9.
     - make analysis-tables recomputes the region. run-rate-edges (model,
       10 s) reached cancel mode on one of four edge settings, at 29.51 dB,
       and none diverged. Listed as a miss (README known issues).
   * - DR-17
     - Low
     - The renumbering after a loss of 256 symbols or more is exact only
       while the round trip changes by under 126 symbols, and the daily
       swing is 127.7 symbols peak to peak.
     - The renumbering follows the departure from the straight line of rho
       (specification 10.3). It is exact up to about 7 hours and the search
       finds a wrong multiple beyond about 8 hours. Losses of 7.25 to 7.58
       hours with rho noise beyond two standard deviations are a stated
       limit (18.6).
     - Specification arithmetic, checked by make analysis-tables. The limit
       is a known issue.
   * - DR-18
     - Low
     - A per-sample rate accumulator in the NCO needs 24 more fraction bits
       and a 56-bit add per sample for a change of 0.006 LSB per symbol.
     - The rate is added once per boundary to 16 fraction bits of f
       (specification 7.9).
     - Open. Rotator area against its cap.
