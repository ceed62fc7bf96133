.. ==========================================================================
.. spec.rst : design specification of the echo canceller
.. ==========================================================================

=================================================
Four-Carrier Echo Canceller: Design Specification
=================================================

1 Design
========

The canceller sits between the RF front end and the demodulator of the modem
ASIC, in one LFE5U-85F-8BG381. Each of four carriers arrives on one LVDS pair
as 12-bit I and Q at 20 MS/s and leaves on another pair with the terminal's own
echo removed. The ASIC delivers every transmitted symbol of every carrier as one
index byte per active subcarrier. The indices are kept in an external SDR SDRAM
and read back one round trip later, when the echo of that symbol arrives.

For each carrier the replica of an echo symbol is built in frequency. The
indices are mapped through the constellation table, each subcarrier is weighted
by its adapted complex gain, and a 1,024-point IFFT with cyclic prefix gives the
time-domain symbol. A 12-tap polyphase fractional-delay interpolator and an NCO
rotator place the replica on the received samples, which reproduces the echo's
inter-carrier interference, and the replica is subtracted in time. The residual
is windowed on the echo's symbol timing and transformed, and the pilot errors of
that transform update the gains, common phase, position and frequency used by
the replica two symbols later.

The receive path is deserializer, crossing, subtractor, crossing and
serializer. Everything that builds the replica runs ahead of the echo, so the
added latency does not depend on the adaptation.

2 Numerology and rates
======================

The design is sized from the figures below. Derived values are rounded.

=====================================  =======================================
Quantity                               Value
=====================================  =======================================
Transform size, prefix, symbol         1,024, 128, 1,152 samples
Sample rate, subcarrier spacing        20 MS/s, 19.531 kHz
Symbol period, symbol rate             57.6 us, 17,361.1 per second
Active subcarriers                     840, bins k = -420 to -1 and 1 to 420
Pilots                                 70, bins k = 12p - 414, p = 0 to 69
Index rate                             14.58 MB/s per carrier, 58.33 MB/s total
Processing cycles per symbol           4,608 at 80 MHz (4 per sample)
Word clock cycles per sample           6 at 120 MHz (24 bits, 4 bits a word)
Index bus cycles per symbol            4,608 at 80 MHz
SDRAM cycles per symbol                5,760 at 100 MHz
Delay buffer                           8,192 symbols (471.9 ms) per carrier
=====================================  =======================================

The pilots sit 12 bins apart at k = +-6, +-18, ... , +-414, so the pilot pair
either side of DC is also 12 bins apart and one linear interpolation rule covers
every active subcarrier. Subcarriers 415 to 420 on either edge take the gain of
the outer pilot.

Active subcarrier a (0 to 839) is bin k = a - 420 for a < 420 and k = a - 419
otherwise. This order is used on the index bus and in the SDRAM row.

3 Arithmetic conventions
========================

All arithmetic is two's complement integer. The operations below are used
throughout and are exact definitions for the model and the RTL.

=================  ===========================================================
Notation           Meaning
=================  ===========================================================
rnd(x, s)          (x + 2^(s-1)) >> s for s >= 1 (round half up), x for s = 0
sat_n(x)           x clamped to [-2^(n-1), 2^(n-1) - 1]
x >> s             arithmetic shift right (floor)
cmul(a, b, s, n)   re = sat_n(rnd(a.re b.re - a.im b.im, s)),
                   im = sat_n(rnd(a.re b.im + a.im b.re, s)),
                   the sums formed at full precision before rounding
angle unit         phase words are unsigned fractions of a turn, 2^-24 turn
                   (24-bit) or 2^-32 turn (32-bit)
=================  ===========================================================

A complex product is always rounded once, after both partial products are
added. A product by a constant may be built from shifts and adds in the RTL, as
long as the full product is formed before rounding.

4 Signal formats
================

Every signal that crosses a unit boundary has the format below. Widths are per
component for complex signals. "LSB" is the receive sample LSB unless noted.

=============================  ======  =========================================
Signal                         Bits    Scale and range
=============================  ======  =========================================
Receive sample rx              12      input LSB, +-2047
Output sample                  12      input LSB
Constellation value C          12      corner point 1,024, levels rnd((2n-15) 1024/15)
Gain state (per pilot)         24      1.0 = 2^20, range +-8
Gain G (used)                  18      1.0 = 2^14, sat18(rnd(state, 6))
Replica spectrum Z             18      Z = cmul(C, G, 14, 18), constellation LSB
FFT and IFFT data              18      one scale for every stage
Replica buffer sample r        13      sat13 of the IFFT output, input LSB
Interpolator output y          16      1/4 input LSB
Replica sample                 14      input LSB
Residual                       12      sat12(rx - replica)
Pilot bin R                    18      FFT output
Pilot error E                  18      R rotated by the DR-1 correction
Normalized error S             20      exact, see 7.2
Read position P                64      transmit samples, 24 integer, 40 fraction
Position rate rho              32      2^-40 sample per sample, signed
NCO phase theta                32      2^-32 turn
NCO frequency f                48      2^-48 turn per sample, signed, 32
                                       integer bits (section 7.9)
Doppler rate nu                24      2^-56 turn per sample per symbol
Window offset A                24      2^-16 sample, signed
Index byte                     8       bits 7:4 I level n, bits 3:0 Q level n
=============================  ======  =========================================

The integer part of P and the transmit sample index t count modulo 9,437,184 (8,192
symbols of 1,152 samples), the length of the delay buffer, so symbol j = floor(t /
1,152) is also its SDRAM row. Every comparison of P against a symbol start T_j in
sections 6 to 9 is made on the difference, read as a signed value in that modulus.
The model keeps the integer part unbounded and takes the modulus only for
CAR_POSITION.

The nominal operating level, an assumed front-end figure, puts the echo at a
complex RMS of 512 LSB and the far carrier 10 dB below it. At this level the
gain is near 0.64 and the replica spectrum near 565 LSB RMS, so every word above
keeps at least 6 dB of headroom beyond the peaks of a 12 dB crest factor.

5 Transforms
============

5.1 Structure
-------------

The residual FFT and the replica IFFT are the same radix-2^4 single-path delay
feedback engine, 1,024 points, natural order in and bit-reversed order out. The
engine advances one step for each input sample and holds otherwise, so its
output is a fixed number of steps behind its input. A frame is flushed by
pushing 1,024 further samples, normally zeros or the next frame.

5.2 Exact arithmetic
--------------------

The engine is defined by the in-place decimation-in-frequency computation
below, on an array x[0..1023] of 18-bit complex values. The SDF pipeline
computes exactly these values and delivers element i at output position i,
which holds bin bitrev10(i).

Stage s runs from 1 to 10 with span h = 2^(10-s). For every i with bit (10-s)
clear, the pair (x[i], x[i+h]) is replaced by (u, v):

* u = x[i] + x[i+h], v = x[i] - x[i+h], at 19 bits.
* At stages 2, 4, 6, 8 and 10 both are scaled: u = rnd(u, 1), v = rnd(v, 1).
* Both are saturated to 18 bits.

After the butterflies of a stage, every element is multiplied by the factor
W(s, i) given below, where W_N^e = exp(-j 2 pi e / N) for the forward
transform and exp(+j 2 pi e / N) for the inverse. Bits of i are written i[b].

=====  =========================================================  ==============
Stage  Factor                                                     Multiplier
=====  =========================================================  ==============
1      W_4^(i[8] i[9])                                            trivial
2      W_8^(i[7] (i[9] + 2 i[8]))                                 W8 constant
3      W_16^(i[6] (i[9] + 2 i[8] + 4 i[7]))                       W16 constant
4      W_1024^((i mod 64) (i[9] + 2 i[8] + 4 i[7] + 8 i[6]))      general
5      W_4^(i[4] i[5])                                            trivial
6      W_8^(i[3] (i[5] + 2 i[4]))                                 W8 constant
7      W_16^(i[2] (i[5] + 2 i[4] + 4 i[3]))                       W16 constant
8      W_64^((i mod 4) (i[5] + 2 i[4] + 4 i[3] + 8 i[2]))         general
9      W_4^(i[0] i[1])                                            trivial
10     none
=====  =========================================================  ==============

The factors are applied as follows.

* A power of W_4 (1, -j, -1, +j for the forward transform) is an exact swap
  and negation, followed by sat18.
* A constant factor W_16^e with e in 1 to 7 is split as (-j)^(e >> 2) W_16^(e
  mod 4). The W_16^(e mod 4) part is cmul(x, (c, -s), 13, 18) with (c, s) =
  (7568, 3135) for e mod 4 = 1, (5793, 5793) for 2 and (3135, 7568) for 3,
  which are cos(pi/8), sin(pi/8) and cos(pi/4) rounded to 13 fractional bits.
  The (-j) part is then applied exactly. W_8^e is W_16^(2e).
* A general factor W_1024^e is cmul(x, (cos_e, -sin_e), 16, 18) with (cos_e,
  sin_e) from the twiddle table, cos_e = rnd(cos(2 pi e/1024) 2^16). W_64^e is
  W_1024^(16e).
* For the inverse transform the sine term changes sign in every factor.

The total scaling is 2^-5, so an inverse transform followed by a forward one
returns the spectrum it started from, because 1,024 / 2^10 = 1.

5.3 Use and budget
------------------

The residual FFT takes the 12-bit residual sign-extended to 18 bits. The
replica IFFT takes Z in natural bin order (bin 0 first, bin 1,023 = k = -1
last), with zeros outside the active subcarriers and at DC. The residual
transform of a full-scale tone reaches 65,504, inside the 18-bit range, and at
the nominal level the quantization noise of either transform stays more than 50
dB below the signal, which the model tests measure.

No saturation can act in the residual FFT. A 12-bit sample has a magnitude of
at most 2,048 sqrt(2) = 2,896.3. A butterfly at most doubles the magnitude, and
rnd(x, 1) in the five scaled stages adds at most sqrt(2)/2 = 0.71 to the
halved value. The constant factors multiply by at most 1.0000658, which is
5,793 sqrt(2)/2^13, and the twiddle table by at most 1.0000081. Their rounding
adds at most 0.71, while the W_4 factors are exact. The bound is therefore
92,758 after stage 9, 185,515 for the 19-bit sum of stage 10 before it is
halved and 92,759 at the output, so every 18-bit component stays below 131,071
and a quarter turn never negates -131,072. The engine's SATURATE
parameter removes every saturation when it is 0, which is allowed for the
residual FFT only. The input delay of either engine keeps only the input's
bits.

The same bound, taken after each stage, sets the width that every component
needs, listed below. Without saturation the engine keeps only these bits of
each stage output and of each word in its feedback memories, and the results
are unchanged.

=====  ===========================  ======
Stage  Bound on the magnitude       Bits
=====  ===========================  ======
Input  2,896                        12
1, 2   5,795                        14
3, 4   11,592                       15
5, 6   23,187                       16
7, 8   46,379                       17
9, 10  92,759                       18
=====  ===========================  ======

The unit testbench runs the engine without saturation on 12-bit frames, among
them constant, tone and in-phase full-scale frames. It stops wherever a
removed saturation would have acted or a stage output needs more bits than
the table gives. The largest output component of that run is 83,429.

The replica IFFT needs no saturation in stages 1 to 6. A value of Z is
cmul(C, G_k, 14, 18), where the magnitude of C is at most 1,024 sqrt(2) and
that of G_k at most 2^17 sqrt(2). The magnitude of Z is therefore at most
2^28/2^14 = 16,384 plus 0.71 of rounding, which is taken as 16,385. After
stage s, element i is the sum of the 2^s inputs whose bin numbers agree with i
in their low 10 - s bits, each turned by a factor of unit magnitude, and
divided by 2^floor(s/2). DC and bins 421 to 603 are zero, so no more than the
active inputs listed below enter one element. With the factor gains and
roundings of the residual bound, the magnitude after each stage and its
factor stays within the values below.

=====  =============  ======================  ======
Stage  Active inputs  Bound on the magnitude  Bits
=====  =============  ======================  ======
Input  1              16,385                  16
1      2              32,770                  17
2      4              32,774                  17
3      7              57,359                  17
4      14             57,361                  17
5      27             110,625                 18
6      53             108,585                 18
7      106            217,184                 saturated
=====  =============  ======================  ======

The engine's SPECTRUM parameter, set for the replica IFFT, removes the
saturation of the butterflies and factors of stages 1 to 6 and keeps only the
bits of the table in their outputs and feedback memories. Stage 7 can exceed
the 18-bit range, so stages 7 to 10 keep their saturation. The bound holds for
frames that start at step 0 of the engine's count (section 6.2). The values
that an engine reset leaves ahead of the first frame are not bounded, and they
leave the engine before its first output.

The model checks every replica IFFT against the table and stops if an input
exceeds the magnitude of 16,385 or is not zero at DC and bins 421 to 603, or if
a stage of 1 to 6 needs more bits than the table gives. In simulation the
SPECTRUM engine stops on the same faults. Frames that add every active input of
one element in phase reach at least 0.9997 of the bound at every stage from 1
to 6.

The W8 and W16 factors of a stage can be formed on multipliers instead of
shifts and adds, with the same results. Bit s of the engine's CONSTANT_DSP
parameter selects this for stage s (2, 3, 6 or 7). A W16 stage then takes four
MULT18X18D and a W8 stage two, on top of the eight of the general factors. The
replica IFFT takes stage 7 on multipliers, the residual FFT none.

6 Replica path
==============

6.1 Spectrum
------------

For the symbol being built, each active subcarrier takes C = (L[idx[7:4]],
L[idx[3:0]]), where L is the 16-entry level table, and Z = cmul(C, G_k, 14,
18). G_k is interpolated from the 70 pilot gains G_p as follows.

* step_p = sat18(rnd((G_p+1 - G_p) 5461, 16)), per component, for p = 0 to 68.
* For bin k = k_p + t with t = 0 to 11, G_k = sat18(G_p + t step_p).
* For k < -414, G_k = G_0. For k > 414, G_k = G_69.

In acquire mode every G_k is 2^14 (unit gain). A symbol whose record is invalid,
missing, or stamped less than 3,456 samples (three symbols) before the boundary
at which its replica is built gives a replica of zeros for its whole 1,152
samples.

6.2 Replica stream
------------------

The IFFT output is saturated to 13 bits and written into one half of a
ping-pong buffer of 2 x 1,024 samples. The replica stream r[t] is indexed by the
transmit sample t. Transmit symbol j occupies t = T_j to T_j + 1,151, with T_j =
1,152 j, and r[T_j + u] is buffer sample u + 896 for u < 128 and u - 128
otherwise.

The replica of symbol j is built at the boundary n_b(j-1) of section 6.3, in the
mode in effect after the changes at that boundary. It takes unit gain in acquire
mode and, in converge and cancel mode, the pilot gains after the update of window
j-2. No replica is built in pass-through. A symbol that was not built reads as
zeros. The 70 pilot gains used for each symbol are kept with it, because the
tracker of section 7.3 needs them when that symbol's window is processed.

When the carrier starts from the records (section 10) or the correlator moves P
(section 9), every built symbol is discarded. The symbol in which P then lies and
the next one read as zeros, and the first replica is built at the first boundary
that follows. Note that the interpolator uses up to five samples of symbol j-1
after n_b(j), while the IFFT of symbol j+1 is already writing. The fetch takes
them seven samples ahead into the interpolator's own taps, so the older half is
free once the fetch has left it.

Carriers 0 and 1 share one replica IFFT, and carriers 2 and 3 share another.
Each carrier keeps its own tracker, its own ping-pong buffer and a frame store
of 1,024 Z values. The build request goes to the tracker at once, and the
tracker streams Z into the store whenever it is ready, because its start waits
for its update and cannot be timed to the engine. The tracker starts a build
only when the symbol's indices are held on chip and then writes its 1,024 values
on consecutive cycles, so the engine can read a frame from the cycle after its
first value without overtaking it. The engine of the pair takes
whole frames from the stores, and a data frame must occupy steps 0 to 1,023 of
the engine's step count. A data frame is live until its owner cancels it. The
rules of the pair are listed below.

* A frame is granted only at step 0, to a carrier whose store holds at least
  its first value. If both carriers are ready, the one granted less recently
  wins, and after the processing reset carrier 0 (or 2) wins. A live frame
  advances one step every cycle to its end, reading its store one cycle after
  the address.
* The outputs of a frame leave during the next 1,080 steps after its last
  input. Zero steps are pushed only while a live frame has outputs inside, and
  the engine then stops, inside a frame or at its end.
* An engine stopped inside a frame is reset for one cycle before the next
  grant, which sets its step count to 0 and clears both tags. The engine then
  gives no output for 1,080 steps, so nothing left in it is written after the
  reset. Waiting for the end of that frame
  instead could make a carrier wait for it and then for the other carrier's
  frame, up to 2,047 cycles.
* Each frame has a tag (owner, data, cancelled), written with its last input.
  Output i of frame n leaves 1,080 steps after its input i, in frame n+1 for i
  up to 967 and in frame n+2 after that. The tag is therefore read by the
  parity of the frames counted at the engine output, and two tags are enough.
* Outputs of a live frame are saturated and written into the owner's buffer
  only.
* A restart of a carrier (the discard above, a disable or a fault) cancels its
  frames. A frame not yet granted is withdrawn. A build thrown away by the
  restart still streams to its end, and its store is never marked ready. The
  carrier's next build starts after that stream. A frame in progress continues
  with zeros only while the other carrier's outputs need the steps, and
  outputs of cancelled frames are not written. The other carrier is not
  affected. The first build after a restart never waits for the update of a
  window from before it, even when its symbol follows the last one built, as
  it does after a fault too short to pass a boundary.
* The engine, the grants and the tags are reset by the processing reset, which
  resets both carriers with them.
* A frame's first output overwrites the half of symbol j-2. If the carrier's
  fetch is still in symbol j-2 at that step, the frame is dropped and flagged as
  a late build, so the engine is never held. Section 7.8 shows that this
  cannot happen in normal operation.

Every build must be complete before its first fetch, because the model has no
engine to wait for. The simulation stops with an error when a fetch enters a
symbol whose build is still requested or in flight, when a frame is dropped,
when a data frame starts away from step 0 of the engine's count, when the
engine stops inside a live data frame, and when the engine reads a frame-store
entry not yet written for the current build.

The ping-pong buffer, the frame store and the FIFO that feeds the residual
FFT are block RAMs built without collision logic, so a value read from an
entry in the cycle that writes it is undefined and must never be used. The
fill of the FIFO rules this out, because a read needs at least one entry and a
write at most 255. For the buffer and the frame store the simulation stops
with an error when such a value would be used.

6.3 Position and phase
----------------------

Each carrier keeps a read position P (transmit samples, 24.40 unsigned) and an
NCO phase theta for every receive sample n. Between steps

* P(n+1) = P(n) + 2^40 + rho
* theta(n+1) = theta(n) + (f >> 16) (mod 2^32)

The updates computed from window m (section 7) take effect at the boundary
sample n_b(m+2), the first n at which floor(P(n)) >= T_(m+2), computed without
the step. At that sample P and theta take their steps before the replica is
computed, and rho and f take their new values for the increment that follows.
At every boundary f also takes the Doppler rate of section 7.9.
A position step is saturated to +-2^39 (half a sample), so the integer part of
P advances by 0, 1 or 2 from one sample to the next. The correlator's result of
section 9 is the only step that is not saturated.

At a boundary the work is done in the order below, before the replica of that
sample is computed.

1. Loop steps and new rates scheduled for this boundary (section 7.5).
2. Register writes received since the last boundary.
3. Mode change (section 8), including the correlator's result.
4. Build of the replica of the next symbol (section 6.2).

On the sample at which the carrier starts, P is loaded and does not advance.

6.4 Interpolator
----------------

With t0 = floor(P(n)) and phase q = bits 39:33 of P(n),

  y = sat16(rnd(sum over j = 0 to 11 of h[q][j] r[t0 - 5 + j], 14))

per component. The table h has 128 phases of 12 taps, 1.0 = 2^16, each phase
fitted by least squares to a delay of (q + 0.5)/128 sample over +-0.42 of the
sample rate. Its worst in-band error is -38.7 dB at phase 0.5, which sets the
largest single term of the error budget (section 7.7). The table comes from
tools/gen_tables.py.

The taps of no phase sum to more than 134,333 in magnitude (2.05), so every
product, group of three products and partial sum of 13-bit samples stays
below 2^30 with the rounding term, and the RTL forms them on 31 bits. The
table derivation fails on any table that breaks this bound.

6.5 Rotator and subtractor
--------------------------

The NCO table index is i = rnd(theta, 20) mod 4,096 and (cos_i, sin_i) come
from the 4,096-entry table, 1.0 = 2^16. The replica sample is cmul(y, (cos_i,
sin_i), 18, 14). The residual is sat12(rx - replica) in converge and cancel
mode and rx in pass-through and acquire mode. The output is the residual in
cancel mode and rx otherwise, and zero while the front-end clock is lost.

The input and residual power meters add x.re^2 + x.im^2 of rx and of the
residual over blocks of 1,152 samples, counted from the processing reset and not
tied to the symbol boundaries, and keep an average a = a + rnd(sum - a, 6) at
the end of every block. The sums need 34 bits. During a front-end outage both
meters add zeros.

7 Tracker
=========

7.1 Window
----------

The FFT window of echo symbol m starts at n_w, the first receive sample with
floor(P(n)) >= T_m + w, and is exactly 1,024 receive samples long. The window
offset at its centre is

  A = (P(n_w + 512) - (T_m + 640) 2^40) >> 24   (2^-16 sample, signed)

and theta_c = theta(n_w + 512) >> 8 (2^-24 turn). With a perfect replica, bin
k of the window is Z_k exp(+j 2 pi k A / 2^26) rotated by theta_c. These are
the stamps that the tracker of DR-1 needs and that the replica path hands to it
with each window.

Windows are taken for consecutive symbols while the carrier is in acquire,
converge or cancel mode, one window after the other. A fault, a disable and a
restart of the replica stream drop the window in progress. In pass-through the
next window follows the symbol that is playing, so the first window after a
return from pass-through is that of the symbol that starts at the boundary of
the return, and no window missed during a fault is taken after it, however
long the fault. A window is usable for the tracker only under the conditions
of section 7.5.

7.2 Pilot errors
----------------

For pilot p at bin k_p, with the pilot's index giving sI = +1 if idx[7] is set
and -1 otherwise, and sQ likewise from idx[3],

* phi_p = (-((k_p A) >> 2) - theta_c) mod 2^24
* E_p = cmul(R_p, (cos_i, sin_i), 16, 18) with i = rnd(phi_p, 12) mod 4,096
* S_p = (E.re sI + E.im sQ, E.im sI - E.re sQ), 20 bits, exact

Because the pilots are corner points of power 2 x 1,024^2, the gain error at
pilot p is 8 S_p in the 2^14 scale. A record whose pilot index is not a corner
point is invalid (section 10).

Each component of S lies in [-2^18, 2^18]. The upper end needs the 20th bit,
and it is reached only when both components of E are -2^17 and the signs
make both terms positive (sI = sQ = -1 for S.re). The pilot bins of the
residual FFT stay within 92,758 (section 5.3), which keeps S inside 19 bits,
but the tracker's own 18-bit port can deliver the corner, and the tracker
holds S at 20 bits so that its unit testbench can drive it.

7.3 Discriminators
------------------

With G_p the 18-bit gain of pilot p with which the replica of symbol m was
built (section 6.2),

* V_p = sat18(G_p + 8 S_p), the observed echo gain
* U_p = cmul(V_p, conj(G_p), 14, 18)
* Q_phi = sum of U_p over all pilots (26-bit components)
* Q_tau = sum over p = 4 to 69 of V_p conj(V_(p-4)), at full precision (43-bit)

eps_phi = angle(Q_phi) and eps_tau = angle(Q_tau) are taken by the CORDIC of
7.4 as signed 24-bit turn fractions. eps_phi is the phase of the echo against
the replica, and eps_tau is the echo's phase slope over 48 bins in the replica
frame, so the position error is eps_tau 1,024 / 48 turns in samples. It is
unambiguous for position errors below 10.6 samples, against about one sample
left by the correlator.

Q_tau is formed from the observed gains V and not from U. Taken from U, a delay
error hides in a slope of the gains, which the gain LMS absorbs faster than the
position loop moves. The gains then carry a phase slope between pilots that
linear interpolation cannot follow, and at 20 ppm the position settled 12
samples off with 15.8 dB of suppression. Taken from V, the position settles on
the echo's own delay and the gains keep only the channel's shape. The pilots are
paired four spacings apart because the product of the noise of neighbouring
pilots dominates the slope noise of adjacent pairs, and the wider pairing cut the
position jitter from 0.010 to 0.0035 samples rms.

7.4 CORDIC
----------

angle(x, y) for a complex integer: let b be the bit length of max(abs(x),
abs(y)) and s = max(0, b - 20). Then x = x >> s, y = y >> s. If x < 0, x = -x, y = -y
and z = 2^23, else z = 0. For i = 0 to 15: if y >= 0 then (x, y, z) = (x + (y
>> i), y - (x >> i), z + a_i) else (x - (y >> i), y + (x >> i), z - a_i),
with a_i = rnd(atan(2^-i) 2^24 / 2 pi). The result is z mod 2^24, read as a
signed value. angle(0, 0) = 0.

7.5 Updates
-----------

The gains, loops and estimate are updated once per valid window. A window is
valid when the record of its symbol is valid, its replica was built in converge
or cancel mode, the carrier stayed in one of those modes for the whole window
and every sample of the window was received. Valid windows are counted from the
entry to converge, and the first n_fll of them are the frequency-locked part.
Shifts k are register fields (interface specification).

* Gains, converge and cancel only: state_p = sat24(state_p + sh(S_p, 9 - m_g)),
  where sh(x, s) = x << s for s >= 0 and rnd(x, -s) otherwise.
* Phase step: dtheta = rnd(eps_phi << 8, kp_phi) (2^-32 turn).
* Frequency: df = rnd(eps_phi 14564, 16 + ki_phi). In the frequency-locked part
  of converge mode, df = rnd(eps_f 14564, 16 + k_fll) with eps_f =
  signed((angle(Q_phi) - previous angle(Q_phi)) mod 2^24), and dtheta, the
  gains, the estimate and the Doppler rate are held. eps_f is zero when the
  previous window was not valid.
* Doppler rate: dnu of section 7.9, when CAR_RATE enables it.
* Position step: dP = sat(rnd(eps_tau 5592405, kp_tau + 2), +-2^39).
* Position rate: drho = sat(rnd(eps_tau 4855, ki_tau + 2), +-2^31).

The position loop also runs in the frequency-locked part. Its discriminator does
not depend on the common phase, and at 20 ppm a position held for 64 symbols
drifts by 1.5 samples, which is enough to cancel the coherent pilot sum that the
frequency loop needs. rho and the integer part of f saturate to 32 bits.

The rate step is saturated to 32 bits before it is added to rho, so the
largest positive step is 2^31 - 1. It can leave 32 bits only for ki_tau of 2 or
less, with abs(eps_tau) above 1,769,296 (about 0.105 turn) at ki_tau = 0. The
step enters rho with a saturating add, so a step saturated on its own can give
a different rho than the unsaturated one (rho = -2^31 and an unsaturated step
of 2^32 give 2^31 - 1, and the saturated step gives -1).

14564 = 2^24/1,152, 5592405 = 2^26/12 and 4855 = 2^26/(12 x 1,152), rounded.
They turn a per-symbol phase into a per-sample frequency and a pilot slope into
samples, and the extra shift of 2 takes out the four pilot spacings of Q_tau.

7.6 Echo-suppression estimate
-----------------------------

Per valid window outside the frequency-locked part:

* a_m = sum over p = 1 to 69 of Re(S_p conj(S_(p-1)))
* b_m = sum over p of ((G.re^2 + G.im^2) >> 6), with G the gains of 7.3

and a_avg = a_avg + rnd(a_m - a_avg, k_est), b_avg likewise, both 48-bit.
The estimate is b_avg / a_avg. The noise of the far carrier and the front end is
independent between pilots 12 bins apart, so their products average to zero,
while any echo error that is smooth across the band (phase, position,
frequency or a slowly swinging gain) adds its power, whatever its sign from
symbol to symbol. The estimate passes the entry threshold when (a_avg <<
t_enter) < b_avg and fails the exit threshold when (a_avg << t_exit) >= b_avg.
An error that is independent from pilot to pilot (the gains' own LMS noise) is
not seen, and section 7.7 bounds it instead.

The power meters of 6.5 add a coarse guard. Entry also needs 2 PRES < PIN, and
cancel is left when 2 PRES >= PIN, with PIN and PRES the input and residual
averages as of the window's end. A loop that has gone wrong can still fit every
pilot, because each pilot gain adapts on its own. With a wrong sign in the
window correction of 7.2 the gains matched the pilots while the bins between
them were wrong, the estimate passed, and the model entered cancel mode at -15
dB until the guard was added. In normal operation PRES is about 10 dB below PIN,
and still 6 dB below when the far carrier rises 3 dB or the echo fades 5 dB, so
the guard does not act.

7.7 Error budget
----------------

The residual echo is the sum of independent terms. The figures are for the
nominal level with the far carrier 10 dB below the echo, at the reset values of
the loop registers, and the last column gives the figure measured in the long
model run (20 ppm, 10 ns/s, 5 kHz).

========================================  ==========  ===============  ===========================
Term                                      Target      Measured         Basis
========================================  ==========  ===============  ===========================
Interpolator, worst phase                 -38.7 dB    not measured     section 6.4
Gain LMS noise, m_g = 9                   -44 dB      not measured     (2^-m_g / 2)(far/echo)/2.65
Phase jitter                              -41 dB      0.009 rad        kp_phi 3, ki_phi 7
Position jitter                           -45 dB      0.0035 sample    kp_tau 8, ki_tau 15
Quantization, both transforms and path    -50 dB      not measured     section 5.3
Total                                     -35.3 dB    35.4 to 36.3 dB  against 30 dB required
========================================  ==========  ===============  ===========================

A position error tau costs (2 pi 0.237 tau)^2 of the echo power, 0.237 being the
RMS frequency of the active band in cycles per sample.

7.8 Cycle budget
----------------

The budget below counts processing cycles from the first sample of symbol m's
prefix, as built. Every pilot bin leaves the residual FFT at an output position
between 258 and 509, so the tracker starts its pass about 570 cycles after the
window's last sample, before the flush is complete. The update time is the
bound of 790 cycles derived below, and the tracker writes the first Z of m+2
into the frame store 17 cycles after it. The frame is ready a cycle
later. It then waits at most 1,026 cycles for the shared engine, which is the
other carrier's frame (1,024) when both became ready together, after the two
cycles that restart an engine stopped inside a frame. The first input follows
a cycle after the grant. The replica IFFT then needs 2,103 steps from its first
input to its last output (LATENCY of 1,080 plus 1,023), and the last write and
the buffer status take 3 cycles more. The replica of m+2 is first fetched seven
samples before it plays, and the table has it complete in the buffer 8 cycles
before that.

==========================================  ==========  ==========  ==========
Step                                        w = 16      w = 64      w = 128
==========================================  ==========  ==========  ==========
Last residual sample of window m            4,160       4,352       4,608
Last pilot out of the FFT                   4,730       4,922       5,178
Updates of 7.5 and 7.9 complete             5,520       5,712       5,968
First Z of m+2 in the frame store           5,537       5,729       5,985
Replica IFFT start after the longest wait   6,565       6,757       7,013
Replica IFFT of m+2, latest start           7,074       7,074       7,074
Replica IFFT of m+2 complete in buffer      9,180       9,180       9,180
Spare after the longest wait                509         317         61
==========================================  ==========  ==========  ==========

The spare is 573 - 4w cycles, so the loop closes two symbols ahead for every w
from 16 to 128 with at least 61 cycles to spare. The update must therefore
stay within 851 cycles of the last pilot.

The update time depends on the loop registers and the pilot sums, and it is
bounded state by state from the tracker's sequencer and serial unit. The pass
and the steps around it take a fixed number of cycles. In the serial unit every
rounding shift rnd(x, s) and the floor shift of the threshold move four bits a
cycle while four or more remain ahead of the last bit, and one bit a cycle
after that. A shift by s therefore takes f(s) = floor((s - 1) / 4) + ((s - 1)
mod 4) + 1 cycles, and none for s = 0. Because f is not monotonic (f(16) = 7,
f(17) = 5), the worst value of a field is not always its widest. The
normalization of an angle shifts one bit a cycle, at most 23 bits for the
43-bit Q_tau and 6 for the 26-bit Q_phi of 7.3, and a vector with a negative
real part takes the three cycles of the negation. The bound is listed below,
each step at its worst field and data.

==========================================  ==================  ======
Step                                        Worst case          Cycles
==========================================  ==================  ======
Pilot count, readiness and setup                                5
Pass, 72 frames of 6 cycles                                     432
Start of the serial unit                                        1
Angle of Q_tau, 56 + s                      s = 23              79
Position step, 25 + f(kp_tau + 2)           kp_tau = 14         32
Rate step, 25 + f(ki_tau + 2)               ki_tau = 14         32
Angle of Q_phi, 56 + s                      s = 6               62
Phase step, 25 + f(kp_phi)                  kp_phi = 12 or 15   31
Frequency step, 25 + f(16 + k)              k = 12 or 15        35
Rate step, 25 + f(ki_phi + k_rate)          ki_phi + k_rate     35
                                            = 28
Averages, 2 (5 + f(k_est))                  k_est = 12 or 15    22
Threshold, 4 + f(t)                         t = 60 or 63        22
Done and update                                                 2
Total                                                           790
==========================================  ==================  ======

The frequency step takes k = ki_phi, or k_fll in the frequency-locked part.
That part leaves out the phase step, the rate step, the averages and the
threshold, and is bounded at 681 cycles. The rate step forms the product of the
frequency step again and is left out when the rate term is off or held
(section 7.9), which gives the bound of 755 cycles of release 1.0. At the reset
values of CAR_LOOP, CAR_THRESH and CAR_RATE the bound is 760 cycles, or 728
without the rate step, where the tracker unit testbench of release 1.0
measures at most 709.

From its first Z a build needs at most 3,134 cycles to be complete in the
buffer (1 + 1,026 + 1 + 2,103 + 3), which the pair testbench measures. The
top-level testbench reports at least 3,278 cycles from the first Z to the first
fetch, which leaves 136 against the completion 8 cycles before the
fetch.

The wait is bounded by one frame because a frame can only queue behind the
other carrier. A carrier's next frame is ready no sooner than 3,231 cycles
after its last one (a symbol less the 1,377 cycles by which its start after the
boundary can move, from 18 cycles at unit gain to 1,395 after an update). Its
last frame and the zero steps behind it ended at most 1,026 + 2,104 = 3,130
cycles after that frame was ready, so the two frames of one carrier never meet
in the engine. With the update at its limit of 851 cycles the spacing is still
3,188. A cancelled frame holds the engine only while the other carrier's
outputs need the steps.

The first replica after a restart (section 6.2) is requested at the boundary
n_b(s+1) and fetched 4,580 cycles later, and it has no update to wait for. Its
worst case is a carrier that enters converge while its tracker has just begun
to stream the discarded build, because the carrier's store is free only after
that stream and the tracker loads the initial gains before it builds. A
discarded build is never still waiting for an update at the restart. The
correlator moves P only out of acquire mode, at least 16,384 samples after its
capture, so every symbol built in the two before it has unit gain and the build
has nothing to wait for. A fault releases the wait. A disable takes effect at a
boundary and nothing is built in pass-through, while the last build was
requested a symbol earlier and its stream began at most 1,438 cycles after that
request. The worst case is listed below, in cycles from the request.

================================================  ======
Step                                              Cycles
================================================  ======
Discarded stream and drain in the tracker         1,032
Initial gains at the converge entry               280
Request to the first Z                            18
Frame store and the longest wait for the engine   1,028
Replica IFFT, first input to last output          2,103
Write and buffer status                           3
Total, against 4,572 to complete in the buffer    4,464
================================================  ======

The hold of section 6.2 cannot act in normal operation. The fetch leaves symbol
j-2 seven samples (28 cycles) before the request for j, and the first output
leaves at least 18 + 2 + 1,080 cycles after the request, so the hold has at
least 1,128 cycles of margin. The top-level testbench reports at least 1,133.
The drop check compares the frame with the fetch, because the samples of j-2
that the interpolator uses after the request are already in its taps.
Only a restart moves the fetch back, and a restart cancels the frame.

7.9 Doppler rate
----------------

Each carrier keeps a Doppler-rate state nu that the frequency takes at every
symbol boundary, so that f follows the echo's Doppler rate when no window is
valid, for example through an outage. nu is updated from the same phase error
as the frequency loop, with a time constant of tens of seconds, which keeps
its noise low enough to predict the frequency across a 45-minute outage
(section 18.3). The fields rate_on, rate_hold, k_rate and rate_init of
CAR_RATE (interface specification, section 6.2) control it.

The formats are listed below. f keeps its 32 bits of section 4 as the integer
part of a 48-bit word. The NCO advances theta by the integer part only, so
theta(n+1) = theta(n) + (f >> 16) (mod 2^32), and CAR_FREQ_INIT and CAR_FREQ
are the integer part.

==============================  ======  ======================================
Value                           Bits    Scale and range
==============================  ======  ======================================
Doppler rate nu                 24      2^-56 turn per sample per symbol,
                                        signed, 4.82e-6 Hz/s, +-40.4 Hz/s
NCO frequency f                 48      2^-48 turn per sample, signed, 32
                                        integer bits and 16 fraction bits
Added rate r                    17      2^-48 turn per sample, within +-2^15
Frequency limit F_MAX           48      1,073,742 x 2^16 (5,000.0 Hz)
==============================  ======  ======================================

Per valid window outside the frequency-locked part, with rate_on set and
rate_hold clear, the tracker computes a rate step with the other steps of
section 7.5 and with the register fields that they use:

* dnu = sat24(rnd(eps_phi 14564, ki_phi + k_rate))

The step is scheduled with the window's other steps for n_b(m+2) and
discarded with them. It uses the product of the frequency step, so the loop
gain of nu is that of the frequency loop divided by 2^(k_rate + 8), and the
time constant of nu is close to 2^(k_rate + 8) symbols.

At every boundary of a running carrier, nu and f change in the order below,
within step 1 of section 6.3. Steps 1 and 2 are taken only when the window's
steps are scheduled for that boundary. Step 3 is taken in every mode, whether
or not a step was scheduled, so a running carrier in pass-through with a
fault pending keeps adding the rate through the whole fault.

1. nu = sat24(nu + dnu).
2. f = sat32((f >> 16) + df) 2^16 + (f mod 2^16), the frequency step of
   section 7.5 on the integer part.
3. r = rnd(nu, 8), then f = min(f + r, max(f, F_MAX)) for r >= 0 and
   f = max(f + r, min(f, -F_MAX)) for r < 0, formed at full precision.

The rate therefore never moves f beyond +-5 kHz and never pulls back a
frequency that the loop has placed beyond it. With rate_on clear, steps 1 and
3 are not taken, and a rate step already scheduled is dropped. Steps 1 and 3
follow rate_on as it stood before the register writes of the same boundary,
which come after the loop steps (section 6.3). With rate_hold set, step 3 is
taken and no rate step is computed, which lets the host program a rate from
the orbit's prediction.

The state at every mode change is listed below. A register write of CAR_RATE
takes effect at the next boundary like every other write (section 8), and
rate_init acts only at the events of the table that load it.

===========================  ========================  ======================
Event                        nu                        Fraction of f
===========================  ========================  ======================
Processing reset             0                         0
Start from the records       rate_init 2^8             0
Timeout to acquire mode      rate_init 2^8             0
Frequency-locked part        Kept, not updated         Kept
Converge and cancel mode     Updated per valid window  Kept
Return from cancel           Kept                      Kept
Fault and re-entry           Kept                      Kept
Anchor, rebase, move         Kept                      Kept
Disable                      Kept to the next start    Kept to the next start
===========================  ========================  ======================

The start from the records includes the start after a watchdog restart
(section 10.4). The fault row covers an index-bus loss and a front-end loss
of section 10.3 for their whole length, and the re-entry into acquire mode
that ends them, and the anchor is that of a front-end outage. A mem reset returns CAR_RATE to its reset value and
disables every carrier, which then starts as in the table. An idx reset and a
receive or transmit reset are faults of section 10.3 for the carriers.

The rate term is off when rate_on is clear from the carrier's start. The
fraction of f then stays zero, f >> 16 follows the 32-bit arithmetic of
release 1.0 exactly, and the tracker takes no rate step, so its update time
is that of release 1.0. Apart from the recovery rules of sections 9.3 and
10.3, the canceller then matches release 1.0 bit for bit when the host also
writes REACQ_RATE to 0x00002AF3, its release 1.0 reset value. Clearing
rate_on while a carrier runs keeps nu and the fraction of f, which the NCO does
not use.

8 Carrier modes
===============

Each carrier runs in one of four modes. Mode changes decided from window m take
effect at n_b(m+2). The fault entries of section 10 take effect at the sample of
their stamp.

=============  ==============================================================
Mode           Behaviour
=============  ==============================================================
Pass-through   Output is rx. No replica. Entered at reset, when the carrier is
               disabled, and on a fault.
Acquire        Subtracts zero. Unit-gain replica at the trial position feeds
               the correlator (section 9).
Converge       Residual computed and tracked, output is rx. Starts with n_fll
               frequency-locked windows, then gains and all loops with m_g =
               m_conv for n_gear windows, then m_g = m_track.
Cancel         Output is the residual. Same loops as the end of converge.
=============  ==============================================================

The transitions are listed below.

==================  =================  ========================================
From                To                 Condition
==================  =================  ========================================
Pass-through        Acquire            Enabled, a record stamped and no fault
                                       (section 10.2), or restart after a
                                       fault (section 10.3)
Pass-through        Converge           A start from the records (sections
                                       10.2 and 10.4) with the
                                       skip-acquisition bit. A restart after
                                       a fault always enters acquire mode
Acquire             Converge           Correlator peak detected (section 9.3)
Converge            Cancel             Estimate passes t_enter in a valid
                                       window after the frequency-locked part
Converge            Acquire            4 n_timeout boundaries in converge
                                       without entry (n_timeout = 0 never)
Cancel              Converge           Estimate fails t_exit, or the symbol
                                       that starts at this boundary has no
                                       replica
Any                 Pass-through       Disabled, index-bus loss, front-end loss,
                                       watchdog restart (section 10.4)
==================  =================  ========================================

On entry to converge from pass-through or acquire the gain states take
CAR_GAIN_INIT (each component shifted left by 6 into the 2^20 scale), theta = 0,
and the averages of 7.6 and the window count are cleared. rho, f and the
Doppler rate nu keep their values. These are the initial registers when the
carrier started from the records and the tracked values after a fault restart.
A timeout back to acquire reloads rho, f and nu from their registers (section
7.9). The loop steps already scheduled are kept and taken at their boundaries
after the reload. A return from cancel to converge keeps
every state. The window parameter w is taken only in pass-through.

A register write takes effect at the carrier's next boundary, or at its stamp
while the carrier is not running (disabled and no position kept). A carrier
disabled at a boundary drops to pass-through and stops its position.

9 Acquisition correlator
========================

9.1 Capture
-----------

The correlator is shared by the four carriers and serves one at a time. A carrier
asks for it on entering acquire mode and again after every search step without a
peak, and its request lapses when it leaves acquire mode. When the correlator is
free it is granted, at the start of a sample, to the first asking carrier in
acquire mode in the order c + 1, c + 2, ... after the carrier c served last
(carrier 0 first after reset).

The owner releases the correlator at the end of the sample at which it leaves
acquire mode or takes a result without a peak, so the next grant is made at the
start of the following sample and never to a carrier in the sample at which it
entered acquire mode or asked again. A carrier that leaves acquire mode while it
owns the correlator abandons its capture or its result.

The capture starts at the first boundary n_c after the grant at which the
playing symbol's replica was built from a valid record. The search step gives a
window offset O (section 9.3). The two captures below are taken, both at or
after n_c.

* Reference: the complex sign of the replica sample of section 6.5 (before
  subtraction) for n_r <= n < n_r + 2,048, with n_r = n_c + max(0, O + 511).
* Receive: the complex sign of rx for n_x <= n < n_x + 3,072, with n_x = n_r -
  O - 511.

The complex sign of x is (sgn x.re, sgn x.im), with sgn v = -1 for v < 0 and +1
otherwise.

9.2 Correlation
---------------

For lag index i = 0 to 1,023 (lag l = i - 512) and segment s = 0 to 3,

  c_s(i) = sum over u = 512 s to 512 s + 511 of x[u + 1,023 - i] conj(ref[u])

where x and ref are the captures as complex values with components of +-1, so
each component of c_s lies in -1,024 to 1,024. The magnitude over the segments
is

  M(i) = sum over s of (max(abs(c.re), abs(c.im)) + (min(abs(c.re),
  abs(c.im)) >> 1))

The peak i* is the largest M(i), the lowest i on a tie, and T is the sum of the
1,024 values of M. The peak is detected when 256 M(i*) >= T, four times the
mean. A lag l means that the echo at sample n carries the transmit sample
P(n) + O + l.

Every product of two complex signs is a pair of XNOR counts, so no multiplier is
used. A 512-sample segment turns by 0.128 turn at 5 kHz, which costs 0.24 dB of
correlation, and the four segments are combined in magnitude, so no frequency
search is needed.

9.3 Result and outward search
-----------------------------

The result is due at sample D = e + 16,384, where e = max(n_r + 2,048, n_x +
3,072) is the sample after the last captured one, and it takes effect at the
carrier's first boundary n_b >= D. This leaves the correlator 65,536 processing
cycles per step. When the peak was detected, P moves at that boundary by O + l
whole samples, the replica stream restarts (section 6.2) and the carrier enters
converge. Otherwise the search takes its next step and the carrier asks for the
correlator again. A carrier that is disabled at that boundary, or that meets a
fault stamped at it, takes the pass-through of section 8 first, and the result
is discarded.

The offsets O are 0, +1,024, -1,024, +2,048, -2,048 and so on while abs(O) -
512 <= B and abs(O) <= 4,095 x 1,024, and the sequence then starts again from 0.
The limit keeps O + l inside +-2^22 and P well inside the delay buffer. Every
entry into acquire mode takes the bound

  B = 511 + ((span x REACQ_RATE) >> 40) samples, saturated at 2^23 - 1

The 511 is the reach of the lag window itself, which covers the error that the
position had before the span began (the ranging error at a start, the tracking
error before a fault), so B = 511 searches O = 0 alone. The span counts samples
modulo 2^48 and depends on the entry as listed below.

===========================================  ===================================
Entry into acquire mode                      Span
===========================================  ===================================
Re-entry after a fault (section 10.3)        From the fault's first stamp to the
                                             stamp of its end
Start from the records (section 10.2), at    From the origin of CAR_DELAY
an enable, a processing reset, a watchdog    (section 10.5) to the start sample
restart or an index-bus return               n
Return after a timeout (section 8)           0
===========================================  ===================================

REACQ_RATE is the value in force at the sample of the entry. Up to B =
4,193,791, where the cap on abs(O) takes over, the offsets and the lag window
reach at least B on either side, because the last offset lies within 1,024 of
B + 512 and the window adds 511 beyond it. The reset value of REACQ_RATE is
the largest delay rate of section 16 (270 ns/s). At release 1.0's 10 ns/s a
45-minute outage gives B = 1,050 and the offsets 0, +1,024 and -1,024, which
cover +-1,535 samples around the starting position. The search after a
45-minute outage and after a start long after the last CAR_DELAY write at the
reset value is derived in section 18.5. Section 10.6 compares the bound with
the error that it must cover.

9.4 Implementation
------------------

The correlator (rtl/corr/gy_corr.sv) follows the carriers' lead stage. Its view
of a carrier's mode, boundaries and entries for sample n arrives five samples
before the carrier's subtractor hands it the replica and rx of the same sample,
so n_c, n_r and n_x are known before the first sign is taken. The signs are
written eight to a word into two block RAMs, 2,048 reference and 3,072 receive
signs.

Each pass takes eight lags over all 2,048 reference samples, eight samples a
cycle, and counts the matches P and Q of the two components, so that c.re = 2 P
- 1,024 and c.im = 2 Q - 1,024. At the end of a segment the eight pairs are
copied and turned into magnitudes one lag a cycle, exactly as 2 max + min of
abs(P - 512) and abs(Q - 512). The table below derives the cycle budget.

==========================================  ===========
Item                                        Cycles
==========================================  ===========
128 passes of 256 cycles and one to fill    32,896
Pipeline and the last magnitudes            about 15
Total, against 65,536 before D              about 32,910
==========================================  ===========

The result is handed to the owning carrier RESULT_LEAD = 8 samples before D, the
delay from the correlator's registered output through the carrier's own
registers to its boundary decision. The correlator checks in simulation that a
detected result moves the carrier at its first boundary n_b >= D and not
before, and the top-level testbench compares every result that a carrier takes
(n_b, n_c, D, O, i*, M(i*), T and the detection) with the model's. The bound B is formed bit-serially in 49
cycles by rtl/corr/gy_corr_bound.sv when a carrier re-enters acquire mode or
starts from the records, long before its first step ends, and a timeout takes
B = 511 at once. The correlator keeps each carrier's origin of CAR_DELAY on 48
bits. It takes the origin from the stamp and age of every set that the carrier
applies, and copies it with the start sample at the entry, so a set applied
while the bound is formed does not change that bound. The correlator takes its
copy of REACQ_RATE only while no bound is being formed and no start or re-entry
is signalled, and the testbench stamps a write of REACQ_RATE at the sample at
which that copy changes.

The design takes the origin where the carrier applies the set (section
10.5), and the top-level replay gives the model the applied sets at the same
samples, so the two agree bit for bit.

10 Records, events and faults
=============================

10.1 Stamps
-----------

The processing results depend only on the receive samples, the index records and
the events below. Each is stamped with the receive sample index n at which it
takes effect in the processing domain, sample 0 being the first after the
processing reset. The testbench takes the stamps from the design and the model
applies them at exactly those samples, so the two agree whatever the phase
between the clocks. The events are listed below.

=====================  ========================  ==============================
Event                  Stamp                     Effect
=====================  ========================  ==============================
Record j of carrier c  n_j, taken by the         Stored with its checks (10.2)
                       carriers (11.1)
Register write         Reached the processing    Applied at the next boundary
                       domain                    (section 8), the origin of
                                                 CAR_DELAY at the stamp (10.5)
Index-bus loss         Loss decided              Fault entry (10.3)
Index-bus return       Capture locked again      Restart (10.3)
Front-end loss         First slot without a      Fault entry, output zero,
                       receive sample            anchor pending (10.3)
Front-end relock       First slot with a         Anchor, then restart (10.3)
                       receive sample
Processing reset       First sample of reset     Processing state and every
                                                 register copy of the domain
                                                 to reset (12.5)
Watchdog restart       Boundary that takes the   Restart from the records
                       set carrying it, or the   (10.4)
                       sample 2,048 after the
                       set
=====================  ========================  ==============================

During a front-end outage the sample slots continue on the holdover clock, four
processing cycles each, so n keeps counting, P and theta keep advancing, and the
records that arrive are stamped in these slots.
Events with the same stamp are applied in the order listed, before the records
of that sample.

A processing reset returns every carrier's copy of its registers to the reset
values, so every carrier is disabled. The host registers in the mem domain keep
their values and are resent after the reset as stamped register writes (12.5).

10.2 Records and the starting position
--------------------------------------

A record is valid when every check of the interface specification (index bus,
checks) passes. The sequence check is made against the number that the capture
expects (section 11.1). The first record of each carrier after an idx reset
passes it, and so does the record that completes a relock, because the lock
requires it. No record is captured while the index bus is lost, and the records
of the relock are stored invalid. They are stamped before the return, except the
record that completes the lock, which opens in the cycle that sets it and can
be stamped at the return or just after it. A carrier takes that record as one
after the return, and its symbol gets no replica. The delay buffer holds
the last 8,192 symbols of each carrier. An invalid record is stored, but its
symbol never gets a replica. The delay buffer and the sequence check belong to
the mem and idx domains and survive a processing reset. A record that arrives
while the processing domain is in reset is stored without a stamp. Its symbol
gets a replica, but no carrier starts from it.

An enabled carrier that is not running starts at the first sample n at which no
fault is present and a record has been stamped, since the processing reset or
since the last index-bus return. After a processing reset the carrier counts as
enabled only from the stamp of its resent set (10.1), so a record stamped
between the reset and that stamp does not start it, and the carrier starts at
the stamp instead. P is loaded from the last record stamped at or before n,
record j, as

  P(n) = (T_j + n - n_j - D) 2^40 + CAR_DELAY_FRAC 2^24

with D = CAR_DELAY. theta = 0, rho = CAR_RHO_INIT, the integer part of f =
CAR_FREQ_INIT with a zero fraction, and the Doppler rate takes rate_init 2^8
(section 7.9). The carrier enters acquire mode, or converge mode with the
skip-acquisition bit.
The search bound of that entry counts from the origin of CAR_DELAY (section
10.5) to n, so a start long after ranging still searches as far as the delay
can have moved since (section 9.3).

10.3 Faults
-----------

Both faults put every carrier into pass-through at their stamp. The replica
stream, the scheduled loop steps, the window in progress and any correlator step
are discarded. The steps of windows that ended before the stamp are discarded
too, although the tracker may deliver them after it. P, theta, rho, f, the
Doppler rate, the gains and the averages are kept. P and theta keep advancing,
and f keeps taking the Doppler rate at every boundary (section 7.9). The output is rx after an index-bus loss and zero during a
front-end loss.

Once no fault remains, a carrier that was running enters acquire mode at a
boundary. After a front-end relock this is its next boundary after the anchor
below. After an index-bus return it is the first boundary n_b(j) at which
record j was stamped after the return, so that the echo comes from symbols
stored after the return. A record stamped at the sample of the return counts as
after it (section 10.1). P is then the anchored position if the fault included a
front-end loss and the extrapolated position otherwise. rho and f keep their
tracked values, and the span of the search bound (section 9.3) runs from the
first fault's stamp to the last return or relock. A carrier that was not running
starts from the first record stamped after the return (10.2).

During a front-end outage the slots run on the local oscillator, which may be 50
ppm from the front end (section 16), so a position advanced by 1 + rho per slot
is off by the oscillator's offset times the outage, 2.7 million samples after 45
minutes. The records keep arriving and are stamped in the same slots, so the
transmit side stays anchored. Every carrier therefore holds its delay against
the records, in the form of CAR_DELAY, and after a front-end loss it starts again
from that delay and its last record, as a start from the records does.

The held delay has a whole part H_w, 0 to 9,437,183, and a fraction H_f of 16
bits (2^-16 sample). At the end of every sample n at which all of the conditions
below hold, with j the last record stamped at or before n and P(n) the position
at the end of that sample (after its advance, loop step, correlator move, start
or rebase), the carrier sets

  H_w = (T_j + n - n_j - floor(P(n))) mod 9,437,184,   H_f = floor(frac(P(n)) 2^16)

* The carrier is running.
* No front-end loss is present, which excludes the sample of the loss stamp.
* No anchor is pending.
* The index bus is up.
* No first record after an index-bus return is awaited and no rebase is
  pending at the end of sample n.

A start at n from the registers therefore gives H_w = CAR_DELAY mod 9,437,184
and H_f = CAR_DELAY_FRAC at once. The processing reset clears both.

Every carrier that is running at the stamp of a front-end loss has an anchor
pending. The anchor pending is cleared by the anchor, by a start, by a stop of
the carrier (a disable or a watchdog restart) and by the processing reset. The
anchor is made at a boundary n of a running carrier that is in pass-through
waiting to re-enter acquire mode after a fault, when an anchor is pending, no
fault is present, no rebase is pending, and a record has been stamped since the
last index-bus loss, as for a start. The carrier does not re-enter acquire mode
at that boundary. It loads

  P(n) = (T_j + n - n_j - H_w) 2^40 + H_f 2^24

from its last record j, which is the start of section 10.2 with CAR_DELAY = H_w
and CAR_DELAY_FRAC = H_f. theta = 0, and rho, f, the gains and the averages are
kept. The replica stream restarts as at a start (section 6.2), the record lag is
set as at a start, and the anchor pending is cleared. The boundary builds no
replica and is not a re-entry, in the same way as the boundary of a correlator
move. The carrier stays in pass-through, still waiting, and re-enters acquire
mode at a later boundary by the rule above, and that re-entry counts the
restart. A fault without a front-end loss sets no anchor, so after an index-bus
loss alone the carrier keeps the extrapolated position and the rebase below.

The extrapolated position is held in the record numbers from before the loss,
while the records after a loss of 256 symbols or more are numbered short by a
multiple of 256 (section 11.1). Every running carrier therefore moves its
symbol number onto the numbers of the records after the return. It keeps a
record lag modulo 2^16. Every record stamped while the carrier runs and the
index bus is up sets the lag to the record's number less s, the symbol in
which P lay at the end of the sample before the stamp. A start from the
records sets it to the number of the record it starts from less the new
symbol, and a correlator move lowers it by the change of the symbol in that
sample, after any record of the same sample. The first record stamped at or
after the return, record r, sets no lag. Instead, with

  Y = r - s - lag,  C = Y - sx8(Y mod 256)

where sx8 reads its 8-bit argument as signed, every carrier that is running
adds C, the multiple of 256 nearest to Y (ties upward), to its symbol number
in the next sample, together with that sample's own advance. The offset within
the symbol, the fraction of P, theta, rho and f are kept, so P moves by exactly
C x 1,152 samples, which renumbers the carrier's place in time without moving
it. No carrier re-enters
acquire mode in the sample of record r or the next. After a loss shorter than
256 symbols C is zero.

The record numbers and P both follow the transmit clock, and the
extrapolated P also follows the round trip along the straight line of the
tracked rate rho. The lag therefore moves only by the round trip's departure
from that line, and C is exact while the departure stays below 126 symbols
(7.26 ms) over the loss, one symbol being taken by the stamping. The length
of the loss does not enter otherwise, so a loss longer than the 8,192 symbols
of the delay buffer and an idx reset of any length are handled alike. A
larger departure gives C a wrong multiple of 256 symbols, which leaves the
carrier at most 129 symbols (148,608 samples) from the echo, where it is found
only if the outward search of section 9.3 reaches that far. Section 18.6
gives both limits for the daily swing of an inclined orbit.

A count of the samples that elapse over the loss, divided by the symbol
period, would instead drift with the clock offset between the ASIC and the
front end (20 ppm, 0.35 symbols a second) and stay exact for only about six
minutes. It would also need a time base that runs through a processing reset
and an idx reset, which the numbers taken from the records do not.

10.4 Watchdog restart
---------------------

The host watchdog restarts a carrier whose status copies have stopped for
its limit (interface specification, monitors and watchdog). The restart
travels with the carrier's next configuration set. Let s be the stamp of
that set, the sample at which it reached the carrier (section 10.1). A
running carrier takes the restart at its first boundary n_b >= s, or at
sample s + 2,048 if no boundary comes before then. At that sample the
carrier behaves as if it had been disabled for that sample alone. It drops
to pass-through and stops its position, and the replica stream, the
scheduled loop steps, the window in progress and any correlator step are
discarded. The set that carried the restart is taken at the same sample.
From the next sample the carrier is an enabled carrier that is not running,
so it starts from the records as in 10.2, with the initial registers, in
acquire mode or, with the skip-acquisition bit, in converge mode. The
restarted carrier enters converge mode as in section 8, with the initial
gains, even when its first symbol built after the start follows the last one
built before it. A fault present at that time holds the start until it ends. A carrier that is not
running when the set arrives is left as it is, and no restart is counted.

The restart starts from the records rather than from the extrapolated or
anchored position of 10.3, because a carrier that stopped making progress may
hold a wrong position, rate or gain, while its registers give a known start.
Its search bound counts from the origin of CAR_DELAY (section 10.5), so a
restart long after ranging searches as far as the delay can have moved since.
The start is exact only while CAR_DELAY_FRAC matches the phase at which the
record arrived within its stamped sample. That phase moves by a whole sample
every 50,000 samples at a clock offset of 20 ppm, so a restart may begin up to
a sample from the echo and leave the position loop to pull it in. Each
restart, and each entry into acquire mode after a fault (10.3), adds one to
the carrier's restart count, which the host reads as CAR_RESTARTS.

The boundaries of a running carrier are at most 1,155 samples apart. P
advances by at least 1 - 2^-9 per sample at the lowest rho, and from one
boundary the next symbol start is at most 1,152.5 samples of P away, because
a loop step is saturated to half a sample. The correlator's move and a start
leave P inside a symbol, which is closer still. A restart is therefore taken
at s + 2,048 only by a carrier whose boundaries have stopped altogether,
for example through a corrupted position, and the model, whose boundaries
never stop, always takes it at a boundary. The other carriers are not
touched by the restart.

10.5 Age and origin of CAR_DELAY
--------------------------------

The mem domain counts the age of each carrier's CAR_DELAY, the time since the
last host write to CAR_DELAY (of any value) or since the mem reset, in units of
2^16 nominal sample periods. One unit is 327,680 mem cycles (3.2768 ms), and
the count saturates at 2^32 - 1. The host reads it as CAR_DELAY_AGE (interface
specification, section 6.2). It travels as the tenth word of every
configuration set and is taken when the set is copied for transfer. A set
that carries the age A and is applied at sample s (its stamp while the carrier
is not running, and its next boundary while it runs, as every word of the set)
gives the carrier the origin

  o = (s - 2^16 A) mod 2^48

The start that follows a watchdog restart, whose set is applied at a boundary
up to 1,155 samples after its stamp, therefore spans up to 1,155 samples less
than the time since the write, which lowers B by at most one sample up to a
REACQ_RATE of 270 ns/s. The processing reset clears the
origin to 0 with the other register copies, and the resent set restores it.
The origin therefore marks the sample at which CAR_DELAY was written, to within
one unit, and a start at n counts its span from it (section 9.3).

10.6 Recovery arithmetic
------------------------

The figures below take the worst offsets of section 16: the ASIC 20 ppm and the
local oscillator 50 ppm from the front end (both assumed), the delay rate of 10
ns/s of a station-kept satellite, and REACQ_RATE at 0x00002AF3, release 1.0's
reset value, which is 0.99999 of 10 ns/s. Section 18.5 gives the figures of an
inclined orbit at the present reset value.

After a front-end outage of length T the anchored position differs from the
echo by the terms below. The correlator then finds the echo if that error is
within B, which the search reaches (section 9.3).

* The delay's own change over the outage, 10 ns/s times T, which the held
  delay does not follow (0.2 sample per second of outage).
* The stamps of the two records used, one before the loss and one after the
  relock. Each lies up to one slot after its record's arrival at a fixed
  latency, with one slot more of crossing uncertainty, so the two add at most
  2 samples.
* The drift within a symbol. n - n_j counts slots while the transmit side
  advances at its own rate, which moves T_j + n - n_j by at most 1,152 x 20
  ppm = 0.023 sample before the loss and 1,152 x 70 ppm = 0.081 sample at the
  anchor, whose record may have been stamped in holdover.
* The tracking error of the position before the loss, which the 511 of the
  bound covers as it does at a start.

The span of the bound is the outage in slots, T x 20 MHz x (1 +- 50 ppm), so
(span x REACQ_RATE) >> 40 follows the delay's change to about one sample. The
table below gives the error without the tracking error, the bound at the
oscillator's slow end and the reach of the offsets.

=========  ============  ===========  =======  ========  ===========
Outage     Delay change  Error bound  B        Offsets   Reach
=========  ============  ===========  =======  ========  ===========
1 s        0.2           2.3          511      1         +-511
1 min      12.0          14.1         522      3         +-1,535
10 min     120.0         122.1        630      3         +-1,535
45 min     540.0         542.1        1,050    3         +-1,535
=========  ============  ===========  =======  ========  ===========

B exceeds the error bound by at least 507 samples at every length, which is
left for the tracking error. Release 1.0 advanced P by 1 + rho per slot over
the outage instead, which is off by the oscillator's offset times the outage
against a bound without the 511. With the oscillator 50 ppm fast, its error,
bound and reach are listed below, so it missed the echo after any outage
longer than 0.51 s.

=========  ============  =======  ===========
Outage     Error         B        Reach
=========  ============  =======  ===========
1 s        1,000         0        +-511
1 min      60,000        12       +-511
10 min     600,000       120      +-511
45 min     2,700,000     540      +-1,535
=========  ============  =======  ===========

A start from the records at an age a of CAR_DELAY meets the delay's change
since ranging, 10 ns/s times a, beside the ranging error. Its span is a in
slots less what the origin loses: up to one unit of the age (65,536 samples),
the local oscillator's 50 ppm of a, on which the mem domain counts, and the
latency of the set. The bound therefore falls short of the delay's change by
at most the amounts below, which the 511 covers together with the ranging
error.

============  ============  ===========  ========  ============
Age           Delay change  B            Offsets   Shortfall
============  ============  ===========  ========  ============
10 min        120           630          3         1
1 hour        720           1,230        3         1
1 day         17,280        17,789       35        2
30 days       518,400       518,879      1,015     32
162.9 days    2,814,912     2,815,252    5,499     171
============  ============  ===========  ========  ============

Release 1.0 searched O = 0 alone at every start, which missed the echo once
the delay had moved about 500 samples, 43 minutes after ranging at 10 ns/s.
The age saturates at 162.9 days (2^48 samples). A set taken after that gives
an origin 2^16 samples after its own stamp, so the span no longer grows, and a
start that late is not covered. The host must write CAR_DELAY again within
that time, with the same value if it has not ranged again.

11 Index capture and delay buffer
=================================

11.1 Capture
------------

The index capture runs on the ASIC's own idx_clk. It frames each record, makes
the checks of the interface specification (section 3.4), extends the 8-bit
sequence number to a 32-bit symbol number j per carrier, and passes the record
to the mem domain through a FIFO as one SDRAM row of 424 words. The first byte
of every record also sends a pulse into the processing domain, where it is
stamped with the receive sample index n_j. These stamps tie transmit symbols to
the receive time base (section 6.3) and are the record events of section 10.1.

The carriers take the record at the first sample slot after the pulse leaves
the crossing, and their lead stages work five samples ahead of the receive
sample of that slot. n_j is therefore the slot's receive sample index plus
five, whether the pulse arrives in the strobe cycle of a slot or between two
strobes. A carrier that starts at n then knows exactly the records stamped at
or before n, which is the rule of section 10.2. Stamping with the index of the
slot in which the pulse arrived would leave the record unknown to the carriers
for five or six samples after its stamp, and a carrier starting then would load
P from the previous record.

While the capture is locked (interface specification, section 3.3), a record
that takes its slot is numbered one more than the last record of its carrier,
and its sequence check passes only when its sequence byte equals the low byte
of that number. The next number is one more whatever the record's checks, so a
damaged sequence byte, which the XOR checksum misses when two bits of one lane
flip, costs only its own record. A record that opens before its slot's window
is stored under the number that the slot's record will take, and the number
does not move, so the record that takes the slot writes over its row.

Before the lock the symbol number follows the sequence byte forward from the
number expected next, so a gap of up to 255 symbols is numbered correctly. That
number is one above the last record of the carrier with a good checksum, moved
on by one for each record with a failed checksum since, and the sequence check
passes only when the record's number is the one expected. The lock needs the
last four records of its run to pass, so a damaged byte in the run cannot leave
a number that the locked numbering would then keep. At most it breaks the run,
and a damaged byte with a good checksum can leave its carrier's numbers off by
a multiple of 256, which the carriers take up at the return as after a long
loss.

The numbers are kept through a reset of the idx domain, so that a loss shorter
than 256 symbols leaves them exact. The first record of each carrier after
that reset passes the sequence check and sets the number expected next, as
the first record after power-up does. An index-bus loss or an idx reset of 256 symbols
(14.7 ms) or more leaves the numbers after it short by a multiple of 256. The
rows, their headers and the stamps all carry these numbers, so the records
after the return are consistent among themselves, and every running carrier
moves its own numbers onto them at the first record after the return (section
10.3).

11.2 SDRAM budget
-----------------

Carrier c owns bank c and symbol j lives in row j mod 8,192, so 8,192 symbols
(471.9 ms) are held against the 300 ms required. Every access is one row
burst. The budget per symbol period of 5,760 cycles at 100 MHz is shown below
for the assumed part of the interface specification.

=========================================  ==================
Item                                       Cycles at 100 MHz
=========================================  ==================
Data: 8 rows of 424 words (4 in, 4 out)    3,392
Activate, CAS latency, recovery: 8 x 11    88
Refresh: 7.4 x (tRP + tRFC) = 7.4 x 9      67
Total against 5,760                        3,547 (61.6%)
=========================================  ==================

About 38% of the cycles remain free. Because requests from the four carriers
arrive once per symbol period each, every request is served within one symbol
period even when all eight fall due together, so one record buffer ahead is
enough for the prefetch.

11.3 Prefetch
-------------

Each tracker keeps two record buffers. It asks for symbol j+1 as soon as the
build of symbol j has read its buffer, and the row must arrive before the build
of j+1 starts, one symbol period later. The mem domain checks the row header
(symbol number, valid flag, column 423) and passes 420 words and a status bit
through an asynchronous FIFO. A row that fails its header check is a prefetch
miss, and the replica of that symbol is zero.

11.4 Pins
---------

The SDRAM and index-bus pins are registered in their IOLOGIC cells, so their
timing at the pins does not depend on placement. Each SDRAM output has an
output register, each data pin an output, a tristate and an input register,
and the output enable is registered once per pin. The controller gives the
next value of every output, and keeps fabric copies of the command, bank,
address and output enable for the values it holds between loads. Every
output then passes a fabric stage before its I/O register, with one enable
copy per data pin, because the command and data pins lie about 50 columns
apart and the route from the controller to both groups did not fit in one
clk_mem cycle (87.23 MHz on seed 4). sdram_clk leaves an ODDRX1F inverted, so
the part samples each command in the middle of its cycle. The read data of a
READ launched by the I/O register on edge k is captured on edge k + 4, which
the controller counts as five cycles from its own command (READ_LATENCY 5). The index-bus pins
reach their input registers with no input delay and are taken on the falling
edge of idx_clk, through the IOLOGIC's clock inversion, and a fabric register
takes each word on the next rising edge. The registers are placed by
nextpnr's packer, which accepts a register only when it connects to nothing
but its pad, and ``make ioreg-check`` confirms every one of them in the
packed netlist, with its clock edge. The budgets are given in sections 3.5
and 4.3 of the interface specification.

12 Clocks, crossings and resets
===============================

12.1 Clocks
-----------

The clocks are listed below. The processing clock is locked to the front-end
clock, so exactly four cycles are available per sample. PLL_F takes its
feedback from the 80 MHz output, so after every lock clk_proc has an edge in
common with clk_rx and the transmit clocks have a fixed phase to both.

==============  =========  ==========================================  ===========
Clock           MHz        Source                                      Placement
==============  =========  ==========================================  ===========
clk_rx_edge     240        fe_clk_p through ECLKSYNCB                  bank 7 ECLK0
clk_rx          120        CLKDIVF by 2                                left side
clk_proc        80         PLL_F CLKOS or PLL_H, through a DCSC        DCS0
clk_tx_edge     240        PLL_F or PLL_H through ECLKBRIDGECS and     bank 2 ECLK0
                           ECLKSYNCB
clk_tx          120        CLKDIVF by 2                                right side
clk_mem         100        PLL_L from osc_25m                          PLL UL
clk_idx         80         idx_clk pin (PCLKT0_0)                      global
==============  =========  ==========================================  ===========

The PLL settings are given below. Each PLL takes its feedback from the
output named in the CLKFB_DIV column.

=====  ====  ============  ========  ==========  ===  ===  ==================
PLL    Site  Reference     CLKI_DIV  CLKFB_DIV   PFD  VCO  Outputs (divider)
=====  ====  ============  ========  ==========  ===  ===  ==================
PLL_F  UR    clk_rx 120    3         2 (CLKOS)   40   480  CLKOP 240 (2),
                                                           CLKOS 80 (6)
PLL_H  LR    osc_25m       5         16 (CLKOS)  5    480  CLKOP 240 (2),
                                                           CLKOS 80 (6)
PLL_L  UL    osc_25m       1         4 (CLKOP)   25   600  CLKOP 100 (6)
=====  ====  ============  ========  ==========  ===  ===  ==================

The limits that these settings are held to are listed below with their
source. The ECP5 and ECP5-5G Family Data Sheet, section sysCLOCK PLL Timing,
was read only as quoted on a secondary page, and no Lattice document that
was reached states the phase-detector range or the divider ranges, so those
rows are assumed (section 16). Lattice's simulation model of EHXPLLL for
ECP5, seen in a copy held by a public repository, keeps each divider in a
seven-bit field that holds the divider less one, which fits 1 to 128, but a
model is no statement of the limit. The project's simulation model of the
PLL enforces the phase-detector and VCO ranges.

============================  ================  =========================  ======================
Limit                         Range             Source                     Settings above
============================  ================  =========================  ======================
Input clock                   8 to 400 MHz      data sheet, quoted         25 and 120 MHz
Output clock                  3.125 to 400 MHz  data sheet, quoted         80 to 240 MHz
VCO                           400 to 800 MHz    data sheet, quoted         480 and 600 MHz
Phase detector                3.125 to 400 MHz  assumed                    5 to 40 MHz
CLKI_DIV, CLKFB_DIV, output   1 to 128          assumed                    1 to 16
dividers
============================  ================  =========================  ======================

Both inputs of the transmit edge-clock bridge reach it on dedicated routing
only when PLL_F and PLL_H sit in the right-hand corners, so their sites are
fixed. 100 MHz and 240/80 MHz share no VCO frequency in range, which is why
three PLLs are used.

12.2 Holdover
-------------

A missing-edge detector on clk_rx, clocked from PLL_H (clk_hold), moves clk_proc
and the transmit edge clock to PLL_H within 16 word clocks of the last edge. The
processing domain keeps its sample slots (section 10.1), and the transmit side
sends zero samples with its clock and frame running from PLL_H. When the
mem-domain frequency monitor confirms the clock and PLL_F has relocked, both
selects move back, the receive side realigns on the frame lane and the transmit
side restarts from the timed handoff of 12.3.

No document available to the project states what PLL_F's outputs do once its
reference stops. The switch is therefore built so that it never waits for an
edge of PLL_F, and it is tested with PLL_F stopped high, stopped low, cut short
in a high phase, and running on at 1.5, 0.3 and 0.005 times its frequency.

12.2.1 Processing clock
~~~~~~~~~~~~~~~~~~~~~~~

The DCSC runs in DCSMODE POS. At a loss its select moves to PLL_H. While PLL_F
still toggles, the DCSC lets go of it on a falling edge and takes PLL_H without
a short pulse. If no rising edge of PLL_F is seen for 12 clk_hold cycles
(150 ns) in holdover, MODESEL is raised and the DCSC passes PLL_H as a plain
multiplexer. MODESEL is launched on the falling edge of clk_hold so that it
arrives while CLK1 is low. With PLL_F stopped low the output then stays low
until PLL_H rises. With PLL_F stopped high the high phase ends when MODESEL
arrives, so the low phase that follows is shortened by the MODESEL path delay.
clk_proc runs from PLL_H within 14 clk_hold cycles (175 ns) of the later of
the loss detection and the last edge of PLL_F, so within 308 ns of the last
front-end edge when PLL_F stops first.

MODESEL is raised at power-up as well. It falls only after PLL_F has run locked
for 12 clk_hold cycles with its release seen, by when the DCSC passes PLL_H in
both modes, and the return to PLL_F waits for it. The release is seen through a
copy of the select taken on PLL_F's falling edges one clk_hold cycle after the
DCSC's own select moves.

Pulses that PLL_F produces itself (a runt, or a frequency above 80 MHz) reach
clk_proc before the loss can be detected, and no select can remove them. A
PLL_F edge in the last three clk_hold cycles before a forced move, after twelve
without one, is not yet seen through the synchronizer and can shorten one
clk_proc cycle.

12.2.2 Transmit edge clock
~~~~~~~~~~~~~~~~~~~~~~~~~~

ECLKBRIDGECS is treated as a plain multiplexer that may leave a short pulse
when its select moves. Every move is therefore made with the edge clock stopped
in ECLKSYNCB and the six ODDRX2F held in reset, in the clk_hold steps below.
With PLL_F stopped low the stop cannot take effect before the move, because
ECLKSYNCB takes STOP on a falling edge of its input. A short pulse may then
reach the edge clock, and the reset keeps it off the pins.

====  ===============================================================
Step  Action, one clk_hold cycle apart
====  ===============================================================
0     ECLKSYNCB STOP and ODDRX2F RST raised
2     ECLKBRIDGECS SEL moved
4     ODDRX2F RST released
5     ECLKSYNCB STOP released
====  ===============================================================

The output clock holds for about 70 ns at every move. With PLL_F stopped, it
runs from PLL_H again within 7.5 clk_hold cycles of the loss detection, so
within 227 ns of the last front-end edge.

At the move into holdover the sample on the wire is cut by the reset, or two
when PLL_F stops under one of them. The samples still in the transmit pipeline
keep their values and leave after the restart. ECLKSYNCB takes STOP and its
release each on a falling edge of its input, so the edge clock stands for at
most five clk_hold cycles and one 240 MHz period (66.7 ns), and these samples
leave up to 1.33 samples late, or up to 227 ns late when PLL_F has stopped.
Every later slot leaves as zero, including samples that arrived before the
loss but had not reached the framer. At most the last four samples sent before
the loss never reach the processing domain, because they are still in the
receive gearing and in the crossing from clk_rx, which the processing side
keeps at four samples (START_LEVEL) and empties once clk_proc has left PLL_F.

At the move back the transmit side sends zero until it has realigned, because
it is not synchronized in holdover. The frame on the wire is cut by the reset,
and the realignment of section 12.3 that follows cuts the frame being sent
when it moves the framer's phase, and skips the slots between the framer's
count and the marked sample. Received samples are taken again only once the
transmit side runs from PLL_F, and the first of them already leaves at the
latency of section 12.3, so every slot skipped there is one without a received
sample.

12.2.3 Timed paths
~~~~~~~~~~~~~~~~~~

The select paths below are launched from clk_hold flops and end on clock
primitive pins. nextpnr does not time them, so io-pnr reads their routed
delays and holds them to the limits below.

=============================  ============  ========  =============================================
Path                           Launch        Limit     Reason
=============================  ============  ========  =============================================
modesel_q to DCSC MODESEL      clk_hold      4.0 ns    Within the 6.25 ns low phase of CLK1, with
                               falling                 2.25 ns left for the skew between the
                                                       clk_hold network and CLK1, which is not
                                                       reported
bridge_select to               clk_hold      12.5 ns   A short pulse at the move must end, on the
ECLKBRIDGECS SEL                                       next PLL_H falling edge, before the reset
                                                       is released two cycles later
bridge_stop to ECLKSYNCB STOP  clk_hold      12.5 ns   Steps are one cycle apart
gear_reset_q to ODDRX2F RST    clk_hold      12.5 ns   Steps are one cycle apart
=============================  ============  ========  =============================================

12.2.4 Primitive behaviour relied on
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The switch relies on the behaviour below. Lattice describes these primitives
in the ECP5 and ECP5-5G sysCLOCK PLL/DLL Design and Usage Guide and the ECP5
and ECP5-5G High-Speed I/O Interface technical note. Neither text was reached
for any of the rows, so every row is an assumption, held in the project's own
models, until it is confirmed there.

============  ===================================================  ===========================
Primitive     Behaviour                                            Used by
============  ===================================================  ===========================
DCSC          With MODESEL low and both inputs toggling, a         Every move with PLL_F
              select move gives no pulse shorter than a half       running
              period of either input (DCSMODE POS)
DCSC          With MODESEL high, the output follows SEL1 as a      Forced move
              multiplexer, without an edge of either input
ECLKBRIDGECS  SEL moves ECSOUT to the other input without an       Every transmit move
              edge of either input
ECLKSYNCB     STOP is taken on a falling edge of ECLKI and then    Every transmit move,
              holds ECLKO low                                      receive start-up
ODDRX2F       RST holds Q low whatever ECLK does                   Transmit move with PLL_F
                                                                   stopped low
CLKDIVF       RST holds CDIVX low, and after its release the       Start-up of both sides
              first CDIVX edge follows an ECLKI edge
CLKDIVF       A pulse on ALIGNWD swallows one ECLKI cycle in the   Transmit realignment
              divider without a short CDIVX pulse
EHXPLLL       Nothing once the reference stops                     None
============  ===================================================  ===========================

The searches for these primitives reached only the following. Lattice's
OpenLDI/FPD-Link/LVDS Receiver Interface IP User Guide (sections CLKDIV and
ECLKSYNC) lists the ports of CLKDIV (RST, CLKI, ALIGNWD, CDIVX) and of
ECLKSYNC (ECLKI, STOP, ECLKO) and states that the DDR registers accept an edge
clock only from ECLKSYNC, but describes neither STOP nor ALIGNWD. The High-Speed
I/O Interface technical note describes ALIGNWD only for the 7:1 gearing
(section BW_ALIGN), where each pulse rotates the word by two bits. The Project
Trellis documentation (Global Routing, Mid Muxes) states that the DCC
provides a glitch-free clock disable, which the switch does not use.
Lattice's simulation library for the MachXO2 family, seen in a copy held by a
public repository, models ECLKBRIDGECS as a plain multiplexer of CLK0 and CLK1
on SEL with nothing against a short pulse. That is the treatment of section
12.2.2, but a simulation model is no statement about the silicon, and the
model of the ECP5 library was not reached.

If the bridge instead waited for an edge of the clock it leaves, a stopped
PLL_F would hold the transmit edge clock stopped, and no design that uses this
bridge could avoid it.

12.3 Latency handoff
--------------------

The transmit side never starts from a FIFO fill level seen through
synchronizers. The receive side marks one sample with a pulse in clk_rx, and
the transmit side takes the mark on a clk_tx edge that has a fixed relation to
it, because both clocks come from the PLL_F VCO. The sample index and word
shift carried with the mark are quasi-static when they are read. The transmit
store is addressed by sample index and each entry is written at least two
samples before it is read, so the output of sample n always leaves the same
number of words after its input arrived.

12.4 Crossings
--------------

Every crossing between clock domains is listed below with its type and bound.
A timed single-flop crossing is used only between clocks of one VCO.

==================  ===============================  ============================  ====================
From, to            Signal                           Type                          Bound
==================  ===============================  ============================  ====================
rx, tx              receive mark                     timed single flop             4.17 ns
rx, tx              mark index and shift             quasi-static                  stable 50 ns
rx, proc            sample strobe alignment toggle   timed single flop             4.17 ns (12.4.1)
tx, proc            transmit phase toggle            timed single flop             4.17 ns (12.4.1)
rx, proc            sample FIFO, 8 entries           gray pointers, each from a    standard
                                                     flop, 2-flop
rx, proc            sample FIFO overflow             toggle, 2-flop, edge to a
                                                     pulse
proc, rx            processing reset, receive side   2-flop level
proc, tx            transmit store, 16 entries       written 2 samples ahead       simulation assertion
proc, tx            transmit enable                  2-flop, quasi-static
tx, proc            transmit reset, processing side  2-flop level
proc, tx edge       edge-clock stop                  timed, start-up step          12.5 ns (12.4.1)
proc, tx edge       divider reset, word alignment    timed, start-up and slip      12.5 ns (12.4.1)
                                                     steps
proc, hold; hold,   select handshake                 2-flop handshake
proc
hold, PLL_F         select copy for the release      one flop on PLL_F's falling   two more flops back
                                                     edge                          to hold
PLL_F, hold         release copy, rising-edge        2-flop
                    toggle
hold, proc clock    DCSC select                      timed, ahead of MODESEL       12.5 ns (12.4.1)
hold, proc clock    DCSC MODESEL                     timed, falling edge           4.0 ns (12.2.3)
hold, tx edge       bridge select, edge-clock stop,  timed, one step apart         12.5 ns (12.2.3)
                    gear reset
hold, rx edge       receive divider reset and stop   timed, start-up steps         12.5 ns (12.4.1)
rx, hold            beacon (clk_rx / 4)              2-flop
hold, mem           holdover status                  2-flop level
mem, hold           frequency confirmation, PLL_F    2-flop
                    lock
idx, mem            records (1,024 x 16)             gray FIFO
idx, mem            record descriptors (4 x 49)      gray FIFO
idx, mem            record stored, record invalid    toggle pulse, 2-flop
idx, mem            reload after an idx reset        toggle pulse, 2-flop
mem, idx            invalid record count             toggle pulse, 2-flop
idx, mem; rx, mem   clock monitor dividers           2-flop level, each level 25
                                                     ns or longer
idx, proc           record stamps (8 x 34)           gray FIFO
idx, proc; idx,     bus up                           2-flop level
mem
mem, proc           index clock lost                 2-flop level, stamped         16 mem cycles
                                                                                   without an edge
mem, proc           configuration words per carrier  dual-clock block RAM slot,    slot held until the
                                                     request and acknowledge       acknowledge falls
mem, proc           REACQ_RATE and OUTAGE, 64 bits   request and acknowledge
proc, mem           status strobe per carrier        toggle pulse, 2-flop
proc, mem           status words per carrier         quasi-static, copied after    stable one symbol,
                                                     the strobe into a hidden      routed delay below
                                                     bank                          40 ns
proc, mem           proc reset                       2-flop level                  drops a status copy
proc, mem           reload after a proc reset        toggle pulse, 2-flop
proc, mem           sample FIFO error                toggle pulse, 2-flop
proc, mem           carrier restart pulses           toggle pulse, 2-flop
proc, mem           correlator step result, 72 bits  request and acknowledge
proc, mem           correlator owner, 3 bits         2-flop, taken when two        routed skew below 10
                                                     successive samples agree      ns
mem, idx            IDX_LATE                         request and acknowledge
proc, mem           prefetch requests                request and acknowledge
proc, mem           prefetch flush after a proc      2-flop request and
                    reset                            acknowledge levels
mem, proc           prefetch data (512 x 18) per     gray FIFO
                    carrier
mem, proc           controller serving               2-flop level
mem, each domain    reset requests                   2-flop, reset generator
hold, rx            reset request, front end absent  2-flop, reset generator
proc, tx            reset request, transmit held     2-flop, reset generator
pad, each domain    rst_n into the reset requests    asynchronous level that
                                                     asserts a request alone, a
                                                     glitch only shortens an
                                                     asserted request
==================  ===============================  ============================  ====================

The status words are copied from the carriers' held outputs without a
synchronizer. The first word is copied at least four mem cycles after the
strobe toggles, and the toggle follows the bus change by one proc cycle, so
the routed delay from a carrier's status register to the copy register must
stay below 40 ns. The copy
is taken into the bank that is not shown and is shown only after eight
further mem cycles without a strobe of that carrier or the start of a proc
reset. Either one means the bus may have changed under the copy, which is
then made again. The index bus is judged lost in the mem domain when its clock
stops, because the bus-up level in the processing domain holds its last value
without a clock.

The rst_n pad meets one register of another clock in a LUT ahead of the
first flop of the idx, rx and tx reset generators (the host's hold, the
front-end presence and the start-up hold). The request is the OR of the two,
and neither input pulses, so the LUT output can glitch only low, for a moment
between two high levels, when one input rises as the other falls. The
generator releases its domain only after 16 cycles of a low request, so such
a glitch neither ends a reset nor starts one. The crossing check counts a pad
ahead of a first flop as a source of its own and accepts this pair only
through the pad row above.

A configuration set is copied into the carrier's slot only while no request
is open, and its request stays up until the acknowledge comes back, across a
reset of either side. The processing domain takes the set at a sample slot,
so the handshake does not wait for a symbol boundary. Once the slots run, a
set of eleven words is taken within 28 processing cycles of its write when no
other set is owed (25 at release 1.0 with nine words), and within 300 cycles in
any case.

The sample FIFO's read pointer is stepped and gray-coded on clk_proc flops. In
reset, and while clk_proc is off PLL_F, the read side drops what is held by
stepping after the write pointer at every cycle, so the pointer taken into
clk_rx never changes by more than one bit. A sample dropped at a full FIFO
flips a clk_rx toggle, which clk_proc turns into one rx_overflow pulse for the
sample FIFO error.

A reset on either side of a gray FIFO empties it on both sides through a flush
handshake, and the side in reset clears its pointer only after the other side
acknowledges. Each side's request and acknowledge leave from registers of
their own, so every synchronizer of the handshake takes exactly one register
of the other clock.

12.4.1 Timed crossings
~~~~~~~~~~~~~~~~~~~~~~

The bounds of the timed rows above follow from the clocks and from the steps
that launch them.

The word clock toggles are read in clk_proc only by the slip sequence, which
runs once clk_proc is on PLL_F. clk_proc and both word clocks then come from
the 480 MHz VCO of PLL_F. The word clocks have their edges on the 240 MHz grid,
because ALIGNWD moves clk_tx by whole edge-clock periods, and clk_proc has an
edge on every third point of that grid. A clk_proc edge therefore comes
together with a word clock edge or 4.17, 8.33 or 12.5 ns after it, so a toggle
must arrive within 12.5 - 8.33 = 4.17 ns with the clock skew included, and hold
at the common edge.

The transmit edge clock is started once after each sequence reset, in steps of
the transmit divider sequence on clk_proc. The divider reset is released while
the edge clock is stopped, the stop is released eight cycles (100 ns) later,
and the transmit reset request sixteen cycles after that. clk_proc and the
edge clock both run from PLL_H at that point. ECLKSYNCB takes STOP on a falling
edge of its input (12.2.4). The stop that clk_hold releases at every bridge
move and the receive stop released against the front-end clock reach the same
pin with no phase relation to the clock they stop, so the design relies on this
behaviour in every case. The edge on which clk_tx starts sets only its phase
during start-up, and the slip sequence measures and corrects that phase before
the transmit side is enabled on PLL_F. The path must keep the order of the
steps, which are whole clk_proc cycles apart, so its bound is one clk_proc
period (12.5 ns), as for the clk_hold steps of 12.2.3.

This bound replaces one 240 MHz period (4.17 ns), which fixed no starting edge.
A falling edge of the edge clock comes 2.08, 6.25 and 10.42 ns after every
clk_proc edge, so a stop arriving within 4.17 ns can be taken on the first or
the second of them. The SDF gives ECLKSYNCB, ECLKBRIDGECS and the global
networks no delay, so the routed figures cannot tell which one it is. The
routed delays of 66b90fb, 5.31 to 7.51 ns on the four seeds, lie within the
new bound.

The divider reset is raised again only by the sequence reset. ALIGNWD is held
for four clk_proc cycles (50 ns), the divider takes its rise on an edge-clock
edge, and the phase is sampled again twelve cycles (150 ns) after the rise,
with a new slip while it is still wrong. Which edge-clock cycle is swallowed
does not matter, for the same reason as above. One clk_proc period keeps each
step inside the cycle that launches it.

The DCSC select pins move with use_holdover and only while MODESEL is low.
MODESEL is raised at least 13 clk_hold cycles after the select moves to PLL_H,
and the select moves back to PLL_F only after MODESEL has been low for 63
cycles. The DCSC takes the select on the falling edges of its inputs
(12.2.1). One clk_hold period (12.5 ns) on SEL0 and SEL1 keeps the select
ahead of MODESEL with 12 cycles to spare.

After the clk_hold reset a counter releases the receive divider reset at count
8 and the receive stop at count 16, 100 ns later. The two are decoded from
counter bits 4 and 3 and from bit 4 alone, which change once each on the way
up, so neither output can glitch. ECLKSYNCB takes the stop on a falling edge
of the front-end clock. One clk_hold period keeps the two releases in order.

12.5 Resets
-----------

Each clock domain has its own synchronous reset, held until its clock is
stable and released by its own reset generator. rst_n resets every domain. The
host can hold the processing and index domains in reset through CONTROL. The
mem domain also holds the index domain in reset while its idx_clk monitor
reports a loss (interface specification, section 6.3), through the same
registered request as CONTROL bit 1. The idx reset generator runs on idx_clk,
so that reset begins when the clock returns. The request falls two mem cycles
after the monitor sees an edge, and the reset ends 18 idx_clk cycles later
(hand-off, section 3.3). The monitor's dividers are never reset, so the loss
always clears once the clock runs. A reset of one domain alone has
the effects below, and no port accepts a transfer while the logic behind it is
in reset.

The processing reset reaches each carrier, each shared replica IFFT and the
rest of the domain through a registered copy of its own, so that no reset net
spans the device. Every copy is taken from the reset generator in the same
cycle, and all of them are released together. A carrier loads its
configuration during the reset through its shadow set and its delay divider,
so the processing reset must be held for at least five cycles. The reset
generator holds it for 16, and an assertion of the carrier reports a shorter
reset in simulation.

The write side of each carrier's prefetch row FIFO takes the mem reset from a
copy of the reset generator's last register. The copy has the same next state,
so it switches in the same cycle as the mem reset itself, and it is placed near
the FIFO's block RAM, which lies with its carrier.

The sample strobe and the index-bus fault level reach every carrier and the
correlator through registered copies in the same way. The I/O unit forms the
strobe one cycle early, and each copy registers it with its own reset copy,
so every copy is high in the strobe's own cycle. The fault level is
registered at each load from the synchronized bus state and the host's
index-clock loss, which delays an index-bus loss by one processing cycle.

======  ====================================================================
Domain  Effect of its reset alone
======  ====================================================================
mem     An SPI transfer in progress is abandoned and spi_miso released. Every
        register returns to its reset value and is resent to the processing
        and index domains, so the carriers end disabled. A configuration set
        already offered to the processing domain is taken there first. The
        SDRAM controller ends a running burst, precharges every bank and
        keeps refreshing through the reset (interface 4.2), so rows already
        written survive, and records that arrive meanwhile are dropped. The processing domain
        sees the index bus as lost while the mem domain is in reset, so every
        carrier drops to pass-through at once (section 10.3).
proc    Every carrier returns to pass-through with its state cleared and its
        registers at their reset values, so it is disabled. Transfers in
        flight are dropped, and on release the mem domain resends every
        carrier's configuration and REACQ_RATE, stamped, with any register
        written during the reset. A carrier is enabled again from the stamp
        of its resent set (10.2). The status words read the reset state. A
        prefetch stream in flight is cut to its end, and a request dropped
        by the reset gets no answer. The outputs of the last samples still
        in the carriers, at most three, leave as zero, and while the
        domain is in reset the output carries zero samples, until the
        samples received after the release leave at the unchanged latency. The sample count
        starts again from 0, the delay buffer is kept, and a record stored
        during the reset has no stamp (section 10.2), so the carriers start
        again from the first record stamped after the reset.
idx     The capture loses lock and the record in progress, and relocks after
        eight records, after an idx_clk stop as after a CONTROL hold.
        IDX_LATE is reloaded from its register. The loss of
        lock is an index-bus loss for every carrier (section 10.3), but an
        idx reset held through CONTROL bit 1 does not set FAULT bit 0. The
        symbol numbers run on through the reset (section 11.1). A row whose
        write burst is still taking words when the record FIFO is flushed
        is stored invalid, with zeros after the words it took, and so is a
        row whose write was taken but not begun, with no words. Neither
        takes a word that arrives after the flush, which drops the words of
        the cut record already in the mem domain, so every later row starts
        on its own first word.
rx, tx  The receive side realigns on the frame lane and the transmit side
        restarts from the timed handoff, with the same latency as before.
        The slots without a receive sample during a receive reset are a
        front-end loss for the carriers (section 10.3). The frame that is
        leaving when either reset begins is cut, the output is undefined
        until the transmit side realigns, and the first five samples after
        the realignment leave as zero.
======  ====================================================================

13 Golden image
===============

13.1 Contents
-------------

The golden image is gy_top built with GOLDEN set. It keeps the pins and their
I/O standards, the clocks and their selects, the LVDS sample path with its
crossings, and the host port with its monitors, so the demodulator sees the
same receive path whichever image runs. The units listed below are left out.

=======================================  =====================================
Unit                                     In the golden image
=======================================  =====================================
Carriers and their trackers              Not built
Replica IFFTs shared by pairs            Not built
Acquisition correlator                   Not built
Index capture, SDRAM controller,         Not built, index bus not sampled,
prefetch crossings                       SDRAM pins idle (13.3)
Host registers of the removed units      Reset values, writes ignored
                                         (interface specification section 7)
=======================================  =====================================

VERSION bit 31 is set in the golden image, so the host can tell which image
runs, and the USERCODE of its bitstream repeats that VERSION.

13.2 Output
-----------

Every carrier leaves as it arrived, delayed by the receive-path latency of
section 14. The pass-through keeps the two sample registers of the subtractor
stage and the front-end loss tag of a carrier in pass-through mode, which
acts LEAD = 5 samples after the slot that carries it. The output is therefore
zero from the first slot without a receive sample until five received samples
after the relock, as in the field image, and the golden and field images put
out the same words at the same instants through an outage.

13.3 Pins
---------

The index bus is not sampled, because it carries no flow control back to the
ASIC and its records only feed the delay buffer. Its pins stay inputs with
their I/O standard. The SDRAM pins are held at the levels below, so that the
part never drives the data bus and never takes a command.

==================================  ============
Pin                                 Level
==================================  ============
sdram_clk, sdram_cke                Low
sdram_cs_n, sdram_ras_n,            High
sdram_cas_n, sdram_we_n
sdram_ba, sdram_a                   Low
sdram_dqm                           High
sdram_dq                            Released
==================================  ============

13.4 Configuration flash
------------------------

The configuration flash is a 128 Mbit SPI part (section 16). The field image
is loaded from address 0 at power-up. When that load fails, the configuration
logic reads the jump record in the last page and loads the golden image. This
is the dual boot of Lattice's technical note "LatticeECP3, LatticeECP2/M, ECP5
and ECP5-5G Dual Boot and Multiple Boot Feature" as the golden option of
Trellis's ecpmulti lays it out. The layout is given below.

======================  ==============================================
Address                 Content
======================  ==============================================
0x000000 to 0xBFFFFF    Field image
0xC00000 to 0xFFFEFF    Golden image
0xFFFF00 to 0xFFFFFF    Jump record to 0xC00000
======================  ==============================================

Each image is written uncompressed after a 256-byte erased pad. The golden
image with its pad takes 1,930,295 bytes (runs/golden). The field image adds
2,318 bytes for each block RAM that its configuration loads, which comes to
about 2.27 MB if all 147 EBR are loaded, against 12 MiB reserved. The golden
image and the jump record share the upper quarter of the flash, which the
block protection of a common SPI flash can lock as one, so a field update that
erases the lower three quarters never touches the fallback.

14 Latency
==========

The receive-path latency is the sum below. It is equal on all carriers,
because the four carriers travel together as one word through the same FIFOs,
and it does not change after a relock or a single-domain reset (section 12).

======================================  =======
Stage                                   Samples
======================================  =======
Deserializer and sample alignment       2
Receive crossing at nominal fill        4
Alignment and subtraction               2
Transmit crossing at nominal fill       4
Framer and serializer                   2
Total, against 64 required              14
======================================  =======

15 Resources
============

The requirements estimate the design at 52,600 LUTs, 138 block RAMs and 112
multipliers. The units as built are listed below per instance, in LUT positions
(LUT4 plus two for each carry cell plus the distributed RAMs), from synthesis of
each unit alone as recorded in runs/ (fft-area, ifft-saturation, ooc-fft,
ooc-track, track-area, ooc-carrier, ifft-share, host-area, host-regmap,
io-clocks). The multiplier and block RAM counts are
those of the whole-design netlist at commit 14c33ff.

===============================  =====  =============  =====  ===  ===  ========
Unit                             Count  LUT positions  FF     EBR  DSP  Estimate
===============================  =====  =============  =====  ===  ===  ========
Residual FFT                     4      4,253          3,154  10   8    3,200
Replica IFFT, one per pair       2      4,038          3,146  10   12   3,200
Tracker                          4      4,378          2,021  8    4    2,400
Replica path and subtractor      4      3,145          2,459  7    12   2,100
Replica buffer and frame store   4      687            353    5    0
Index capture, SDRAM             1      2,283          1,739  5    0    3,500
LVDS gearing and clocks          1      about 1,400    1,144  0    0    1,800
Host registers                   1      1,939          2,517  2    0    1,200
Correlator                       1      2,382          1,682  2    0    2,500
===============================  =====  =============  =====  ===  ===  ========

The whole design with the correlator synthesizes to 35,957 LUT4, 14,206 carry
cells, 462 distributed RAMs, 46,747 flip-flops, 149 EBR and 117 multipliers at
commit 66b90fb, which nextpnr packs into 67,568 logic cells, 80.8% of the
device and below the limit of 71,100 (85%). This is 28% above the estimate of
52,600 LUTs. The transforms keep exact rounding at every stage and most of
their cells are carry chains, so each engine stays above the estimate. The
tracker and the replica path carry the wide symbol and position arithmetic of
sections 6 and 7. The residual FFTs need no saturation, because the bound of
section 5.3 keeps every stage inside 18 bits, and the replica IFFTs need none
in stages 1 to 6.

Each group of the whole-design netlist took the logic cells below before the
area steps of the replica IFFT, the tracker and the replica path (11a7674,
without the correlator) and after them with the correlator (66b90fb), by make
area-report. A group holds every cell of its instances, so the replica path
group contains the residual feed and its flush FIFO but not the residual FFT.

============================  ========  ========  ========  ========  ======  ======
Group, each                   Cells     Cells     FF        FF        DSP     DSP
                              11a7674   66b90fb   11a7674   66b90fb   before  after
============================  ========  ========  ========  ========  ======  ======
Residual FFT, 4               4,488     4,458     3,154     3,154     8       8
Replica IFFT, 2               4,607     4,261     3,238     3,147     12      12
Tracker, 4                    5,000     4,611     1,983     1,989     4       4
Replica path, 4               4,330     3,694     3,466     3,298     12      12
Host                          1,498     1,806     1,914     2,315     0       0
I/O                           986       986       830       830       0       0
Correlator                    none      2,409     none      1,648     0       0
Memory, clocks and the rest   2,893     2,794     2,021     1,918     0       0
Whole design                  69,551    67,568    45,747    46,747    120     117
============================  ========  ========  ========  ========  ======  ======

The figure of each group of four is the largest of its instances. Three of
the replica paths have 11 multipliers at 66b90fb and one has 12, because
synthesis maps one product of carrier 3 to a multiplier.

The design was brought into the device by the steps below, each keeping the
arithmetic of sections 5 to 7, so the RTL still matches the model bit for bit.
The figures are those of whole-design packing at each commit (runs/pnr-first,
runs/fft-area for f8b4e62, runs/area-report for 7edbbb0 and e9fa384,
runs/ifft-saturation for 11a7674 and cb1b40e, and runs/track-area for b7800a6,
which is the tracker steps alone on 11a7674).

=======  ==========================================  ===========  ======  ===  ===
Commit   Step                                        Logic cells  FF      EBR  DSP
=======  ==========================================  ===========  ======  ===  ===
d995018  Before the steps                            104,843      85,871  110  128
93ce912  Area passes on every unit, one replica      78,183       47,943  147  112
         IFFT per pair, no saturation in the
         residual FFTs
6bc94c9  W16 rotations on multipliers, both stages   69,616       44,530  147  152
         of the residual FFTs and stage 3 of the
         replica IFFTs, and the host crossing fixes
14c33ff  Residual FFT W16 rotations in carry chains  76,971       47,350  147  120
f8b4e62  W8 and W16 constants at 13 bits, residual   73,782       45,598  147  120
         FFT words cut to the stage bound, link
         positions and ring addresses in registers
7edbbb0  Carry chains that start with their own      72,556       47,351  147  120
         carry-in, unread carry ports unconnected
e9fa384  Registered copies of the processing reset   72,603       47,499  147  120
11a7674  Transform steps of f8b4e62 with the carry   69,551       45,747  147  120
         map and the reset copies
cb1b40e  Replica IFFT without saturation in stages   68,921       45,547  147  120
         1 to 6, input delays at the input width
b7800a6  Tracker product sums, pilot sums, pilot     68,818       45,787  147  120
         test and step saturator shared or cut
         (on 11a7674, without cb1b40e)
e7d2d21  Replica path: block RAMs without collision  65,932       44,535  147  116
         logic, one negation per rotator factor,
         31-bit interpolator sums, configuration
         loaded through the shadow set (on 11a7674)
66b90fb  The steps of cb1b40e, b7800a6 and e7d2d21   67,568       46,747  149  117
         together, with the correlator, the
         watchdog restart and the host registers
=======  ==========================================  ===========  ======  ===  ===

The replica path of one carrier took the logic cells below at 11a7674 and
e7d2d21. The units were synthesized alone through the flow of the whole design
(carry map and trim) and packed out of context, and the four replica path
groups of the whole-design netlist are given as their mean. The carrier was
placed and routed alone by make carrier-ooc, on the stock yosys map
(runs/replica-area).

==============================  =======  =======  =======  =======
Unit                            Cells    Cells    FF       FF
                                11a7674  e7d2d21  11a7674  e7d2d21
==============================  =======  =======  =======  =======
Position and mode               1,603    1,545    714      714
Replica buffer and frame store  734      542      353      203
Interpolator                    491      401      541      563
Rotator                         337      254      194      194
Subtractor and meters           398      398      332      332
Window                          241      241      209      209
Flush FIFO and residual FFT     4,694    4,664    3,346    3,288
Replica path group of the       4,234    3,559    3,458    3,158
whole design, mean of four
Carrier out of context          14,792   13,830   8,909    8,543
==============================  =======  =======  =======  =======

The carrier met 107 MHz on both seeds after the pass (111.9 and 107.2 MHz
against 104.7 and 116.3 MHz before, seeds 1 and 2), with every worst path in
the tracker. The configuration latch of the carrier dropped its effective
copy of the applied set and the host divider, which saved one multiplier per
carrier.

nextpnr adds a whole carry cell ahead of every chain whose carry-in is
connected, even to a constant, and behind every chain whose last carry-out is
connected, even to a net that nothing reads. The stock yosys map connects both
on every chain, which cost 6,036 logic cells for 1,507 chains at 14c33ff. The
flow therefore maps each adder so that the first half of its first carry cell
makes the chain's carry-in, and unconnects every carry-out that is not read
(runs/area-report). This changes no arithmetic. Logic cells from the packer
are the figure to compare, because the LUT positions of the table above count
the carry cells but not the feed cells that nextpnr adds.

The netlists with 152 multipliers did not finish routing in any run,
and their congestion was highest on the three rows of multipliers, which had to
take the inputs and outputs of nearly every multiplier. With the residual FFTs'
rotations back in carry chains the design routed with every clock met
(runs/pnr-first). Routability is bought with 7,355 logic cells.

One replica IFFT per pair of carriers is built (section 6.2) and saves two
engines in all. One pair alone, two carriers with their shared engine,
synthesized to 39,870 LUT positions, 34,678 flip-flops, 50 EBR and 58
multipliers, against 44,916, 40,676, 52 and 66 for two carriers with their own
engines, before the later passes on the engines. The frame stores take 8 of the
12 EBR that the engines free. A frame waits at most 1,026 cycles from ready to
its grant, which sets the update limit at 851 cycles after the last pilot and
leaves 61 cycles at w = 128 with the tracker's update at its bound of 790
(section 7.8). Sharing the residual FFT as well, or a tracker between two
carriers, does not fit the budget of section 7.8.

39 multipliers remain free. Stage 7 of the replica IFFTs takes its W16
rotation on multipliers, because its words are 18 bits and saturate, while
those of stage 3 are 17 bits without saturation. Putting stage 3 on
multipliers as well saves 575 logic cells per replica IFFT for four
multipliers each (runs/ifft-saturation), but with 125 multipliers the
committed seed of the whole design did not finish routing, where the same
design with 117 did (runs/repairs-closure).

The tracker's four multipliers hold its operands in their own input
registers (MULT18X18D) and each product in a register of the fabric, which
the synthesis selects with the GY_ECP5_DSP define. Each cycle then carries one
route between a multiplier and the tracker's logic, and the product register
can lie beside the adder that reads it. Simulation takes the equivalent RTL
branch, and track-mult-test runs both branches against one reference.

The correlator of section 9 was measured alone at commit 93371c3 and in the
whole design at 4a0ec50, which has the same RTL, as listed below
(runs/ooc-corr). Out of context it was placed and routed with nextpnr
--out-of-context at 107 MHz, a third above clk_proc.

==========================================  ============================
Figure                                      Value
==========================================  ============================
Synthesis alone (LUT4, carry cells, FF)     1,570, 404, 1,682
Logic cells placed alone                    2,448, against 2,500
Block RAMs, multipliers                     2, 0
Fmax alone, seed 1 and seed 2               123.3 MHz, 121.4 MHz
Logic cells in the whole design             2,367 (make area-report)
Whole design, logic cells                   72,199 (86.3%), 69,551 without
Whole design, FF, EBR, multipliers          47,853, 149, 121
==========================================  ============================

The whole design grew by 2,648 logic cells against main at 11a7674. The
correlator takes 2,367 of them, the four replica paths 207, the four trackers
107 and the host 37, and the rest of the processing domain shrank by 62. The
replica paths now keep the boundary and tap outputs that the correlator reads,
and synthesis placed one more product of replica path 3 on a multiplier. The
trackers' and the host's logic did not change, so their cells are synthesis
variation.

16 Assumed figures
==================

The figures below are not given by the requirements. They come from the
board, the SDRAM part, the satellite or the ASIC, and are held in parameters
or registers so that a better figure changes no structure.

==========================================  ================================
Figure                                      Assumed value
==========================================  ================================
Local oscillator                            25 MHz, +-50 ppm
Local oscillator against the front end      up to +-50 ppm
Clock offset, ASIC transmit to front end    up to +-20 ppm
Frequency offset of the echo                up to +-5 kHz, Doppler and
                                            oscillators together
Satellite delay rate                        up to 270 ns/s (section 18.1)
Orbit inclination                           up to 5 degrees, within the
                                            limits of section 18.2
Up plus down carrier frequency              26 GHz (Ku), 50 GHz (Ka)
Line-of-sight share of north-south motion   at most 0.15
Delay rate of the rest of the orbit         up to 1.9 ns/s (eccentricity,
                                            east-west drift)
Clock offset over an index-bus loss         constant
Round trip                                  250 to 280 ms
Echo level at the input                     512 LSB complex RMS
Far carrier and noise                       10 dB and 25 dB below the echo
Front-end LVDS timing                       clock centred in the data eye
Demodulator LVDS timing                     receiver centres an edge-aligned
                                            clock
SDRAM                                       interface specification section 4
SDRAM and index-bus pin timing              interface specification sections
                                            3.5 and 4.3
SPI clock                                   up to 10 MHz
Configuration flash                         128 Mbit SPI, upper quarter
                                            lockable by block protection
==========================================  ================================

The device figures below were not found in any Lattice document that was
reached. They hold until the document is read.

==========================================  ================================
Figure                                      Assumed value
==========================================  ================================
PLL phase-detector range                    3.125 to 400 MHz (section 12.1)
PLL input, feedback and output dividers     1 to 128 (section 12.1)
Clock primitive behaviour                   section 12.2.4
Global clock delay, idx_clk input buffer    1.5 to 3.0 ns
to an I/O register
Skew between registers on one global        0.3 ns
network, I/O registers included
Clock-to-output of an I/O register, least   0 ns (section 17.2.1)
PLL_L output duty cycle, jitter at each     45 to 55%, 0.2 ns
edge
Configuration clock with no frequency set   2.4 MHz
in the bitstream
==========================================  ================================

The timing figures below enter the interface budgets (interface
specification sections 2 to 5) and the configuration budget of the hand-off
document. A better figure changes a margin, not the design.

==========================================  ================================
Figure                                      Assumed value
==========================================  ================================
Front end, data-to-clock skew with jitter   0.2 ns
Demodulator, setup or hold with its         0.25 ns
centring error
LVDS pair-to-pair skew on the board         0.05 ns
ASIC index bus, data change after idx_clk   1.0 to 4.0 ns
rises
ASIC idx_clk duty cycle, jitter included    45 to 55%
Index bus clock-to-data skew on the board   0.2 ns
SDRAM part at CL 3: tAC, tOH, tIS, tIH,     5.4, 3.0, 1.5, 0.8, 5.4 ns
tHZ
SDRAM flight time per line, between lines   0.6 ns, 0.1 ns
SPI host: spi_mosi change after the         5 ns, 10 ns, 5 ns
falling edge, spi_miso setup and hold
SPI lines on the board, each way            1 ns
Configuration flash: output valid after     8 ns, 1 ns
the falling clock, board each way
Configuration port setup at the device      5 ns
==========================================  ================================

17 Verification
===============

17.1 Reference model
--------------------

The C++17 model in model/ contains the arithmetic of sections 5 to 10 unit for
unit, the four carriers with their modes and faults, the correlator and a
channel generator. The RTL must match it bit for bit on short frames, and its
long runs give the suppression figures. The model's own tests were written from
this specification and compare every arithmetic unit with a double-precision
reference and with the text of sections 5 to 7.

17.2 Checks
-----------

The checks below run in CI (make ci) unless marked as full-size runs (make
full). Each was seen to fail once on a bad input.

=========================  =====================================================
Target                     What it shows
=========================  =====================================================
tables-check               The committed tables equal the generator's output
docs-check                 Every document parses without a warning
analysis-tables            The tables of section 18 equal their programs' output,
                           and the programs confirm the k_rate bound of 18.4, the
                           region between w = 16 and 128 and the reset value of
                           REACQ_RATE
pins-check, pins-faults    The pin table against the package database and the
                           on-die termination of every LVDS input, and twelve
                           bad tables rejected
Lint targets               Verilator -Wall, Icarus and yosys accept every unit
model-vectors              The short cases reach their expected modes
model-tests                Units against double precision, tracker convergence,
                           DR-1, DR-2, DR-6, DR-9, the interpolator band edge,
                           the swinging-error estimate, the watchdog restart
                           of section 10.4, index-bus losses of 302 and
                           8,400 symbols whose records are numbered short
                           (section 10.3), a carrier start after a
                           processing reset whose first record comes before
                           the resent set (section 10.2), front-end outages of
                           1 s to 45 minutes at the corners of section 16
                           with release 1.0's rule shown to miss, and starts
                           10 and 43 minutes after ranging with and without
                           the age of CAR_DELAY (sections 10.3 and 10.5), and
                           the sequence check of section 11.1 on the records
                           of the capture's own test
unit-tb-fft                Both transforms against the model, every output, at
                           every input rate, with resets
unit-tb-fft-spectrum       The replica IFFT as built against the model on
                           spectra at the bound of every stage from 1 to 7
unit-tb-tracker            Every Z value, update, estimate and mode against the
                           model, and the update cycle budget, also from negative
                           initial gains, at every m_g in both gears, with
                           full-scale pilot errors that saturate the gain state
                           and with rate steps beyond 32 bits at ki_tau 0 to 2.
                           The bins arrive in the transform's order with 900
                           idle cycles before and after the last pilot, so a
                           pilot count that completes early or late fails
unit-tb-tracker-pilots     (full) Three copies with a wrong pilot table, whose
                           count completes early, late or never, each failed
                           by unit-tb-tracker
unit-tb-tracker-corner     The gain step at S = +2^18, the one value of S
                           that needs its 20th bit
unit-tb-tracker-budget     The update time against 851 cycles from the last
                           pilot at 42 settings of CAR_LOOP, CAR_THRESH and
                           CAR_RATE, every shift at 0 and at its widest among
                           them and ki_phi + k_rate at 28, with the widest,
                           narrow and zero pilot sums in every mode, bit for
                           bit against the model, and against the bounds of
                           7.8 with the rate step (790) and without it (755)
unit-tb-tracker-rate       The rate step dnu of 7.9 against its formula for
                           every pair of ki_phi and k_rate, at both ends of
                           the CORDIC's values of eps_phi, next to zero, at an
                           exact half of the rounding and at random, and no
                           step in the frequency-locked part or with the rate
                           off or held
unit-tb-position           The rotator's nu, f and NCO phase at every sample
                           against the boundary steps of 7.9: the order of
                           the steps, rnd(nu, 8) at its halves, the clamp to
                           F_MAX on both signs and beyond it, the integer part
                           at 32 bits, CAR_RATE written at a boundary, and the
                           state at a start, watchdog restart, timeout, move,
                           fault, anchor, disable and processing reset
unit-tb-position-break     (full) Eight wrong rules of 7.9 in the bench's
                           reference, and unit-tb-position-faults six RTL
                           copies with one wrong rule, each failed
unit-tb-corr               Every result pulse, engine result and grant of the
                           correlator against the model's correlation and the
                           rules of section 9: both ends of the lag range, ties,
                           no peak, 5 kHz, four carriers at once, owners that
                           leave, faults, resets, B of 0 to 1,600 and 256 M
                           at T and T - 1
unit-tb-corr-edge          A boundary exactly at D of section 9.3
unit-tb-corr-abandon       An owner that leaves while the engine works on its
                           capture, and the next owner's result
unit-tb-sdram              Rows, prefetch checks, refresh, bandwidth, collisions
                           and single-domain resets against the SDRAM model
mem-test                   Crossing library, index capture, SDRAM model checks.
                           The capture keeps its lock through one misfit (a
                           wrong idx_carrier, a stray idx_sor), a record 60
                           cycles late and a 13-cycle stop of idx_clk, loses
                           it on two misfits in a row, on a record 100 cycles
                           early and on a schedule shifted by two slots,
                           relocks by the lock rule of the interface
                           specification (section 3.3), and numbers a wrong
                           sequence byte with a good checksum as its slot's
                           record
host-test                  SPI protocol, every register, crossings, monitors,
                           watchdog, each reset alone in mid-traffic, the
                           correlator results, owner and recovering flag,
                           every counter read in the cycle of its increment,
                           and the idx reset that an idx_clk stop holds, ended
                           after the return for stops of 0.2 to 2 us, a second
                           stop inside the reset and a stop through a mem reset
io-test, io-faults         Pin-to-pin latency through relocks and resets, a
                           continuous output clock, the holdover switch with
                           PLL_F stopped high and low, cut short and retuned,
                           and twelve planted faults caught
io-pnr                     (full) Clock network and LVDS cells placed and
                           routed, every clock met, the select paths of
                           12.2.3 within their limits, and each edge clock
                           from its ECLKSYNCB through one bank edge clock to
                           its gearing cells on edge-clock wires only
planted-faults             Faults drawn into a committed table, one in the
                           constraints, each caught by its check in a copy
clock-check                The clock constraints against 12.1, the device and
                           options of the place-and-route command, and the
                           crossing table's lines against the rows of 12.4
signoff-faults             The hold, crossing, half-cycle and termination checks
                           of 17.2.1 on five small routed cases, a gearing case
                           written as an SDF and bad inputs, 54 cases
top-tb                     Every output sample, replica tap and window of four
                           carriers against the model replayed with the
                           design's stamps, every record taken at its stamp,
                           latency, every sent sample in the processing domain
                           but the four of 12.2.2 at a loss, each clock's mean
                           frequency against its set value to 1 ps over the
                           run, index-bus stalls and cut, w stepped from 128 to
                           16 through pass-through with the flush FIFO
                           assertion on, a watchdog restart of one carrier in
                           cancel mode with its count, the initial gains in the
                           first build after every converge entry, a watchdog
                           restart of a carrier whose position the testbench
                           stops, taken 2,048 samples after its set, a carrier
                           restarted beside its running pair and one enabled
                           within five samples of a record stamp, a
                           60,000-sample front-end outage, each domain reset
                           alone in mid-traffic with every port watched during
                           the reset, the LVDS output by its frame edges during
                           a transmit reset, and a host access in the first mem
                           cycle after it, the first LVDS frame in the first
                           word clock after a transmit reset, a record in the
                           first idx cycle after an
                           idx reset, stored once and invalid, a record in the
                           first idx cycle that the FIFO flushed by a mem or
                           proc reset takes, a prefetch request in the first
                           mem cycle after a mem reset, served once, an index-
                           bus loss of 302 symbols after which every carrier
                           returns to cancel mode, idx_clk stopped for 20
                           symbols, an idx reset of 20 symbols that cuts a
                           record, a carrier enabled during each of these
                           losses and started at the first record after the
                           return, carriers enabled during an index-bus loss,
                           one of them started from the record that completes
                           the relock, every row stored valid against its
                           record, carriers acquired through the correlator
                           from the records and again after a proc reset,
                           every correlator result that a carrier takes, the
                           CAR_ACQ words and CORR_OWNER against the model, a
                           start 17 ms after a CAR_DELAY write 2,200 samples
                           off that reacquires through the age of CAR_DELAY,
                           and the Doppler rate at both ends of nu and at the
                           frequency limit, on 18 clock seeds
top-replay-log-test        An unknown key, an unknown correlator word and a
                           non-hex record byte, each planted in a short run's
                           log and each failing the replay's log check
top-tb-frontend            Front-end outages through running carriers, which
                           restart through the correlator, one with the outward
                           search, one with PLL_F stopped, and one with the
                           oscillator 200 ppm from the front end in which P at
                           every re-entry lies within 4 samples of the
                           channel's (17.2.2)
top-golden                 Golden image at the pins through two outages on three
                           clock seeds, PLL_F stopped in the second: every
                           sample at the field latency, zero output in
                           holdover, clk_proc and the output clock on PLL_H in
                           time, registers, idle SDRAM pins, and the same
                           output words and instants as the field image
flash-test                 The flash check passes a golden and stand-in field
                           image and rejects nine broken copies
synth, pack                The whole design synthesizes, packs and fits
ioreg-check                Every SDRAM and index-bus register in the IOLOGIC of
                           its pad in the packed netlist, with its clock and
                           clock edge, each index-bus pin with no input delay
                           and one rising-edge fabric register behind it, and
                           seven planted faults caught
copy-check                 Every registered copy of the sample strobe, the fault
                           level, the correlator owner and the mem reset keeps
                           a flip-flop of its own in the netlist, and an
                           aliased copy fails
track-mult-test            The tracker multiplier in both branches, the
                           MULT18X18D one on the netlist model of the
                           primitive, against a two-stage reference, and a
                           copy whose product register ignores its load
                           enable fails
known-misses-test          Each listed miss waives only the checks its line
                           names, on correct and planted outputs
budget-check               Every derived figure of the interface budgets
                           recomputed from its inputs, and eight changed copies
                           rejected
region-util-test           The per-region cell count on made-up placements, with
                           unplaced and off-grid cells rejected
unit-tb-tracker-pilots     Three pilot tables that complete the count early or
                           late, each failed by the tracker's unit testbench
run-records-test           The comparison of run-records-check on copies of the
                           committed records, passing them at another commit and
                           failing a changed or missing figure
run-30db                   (full) Suppression of four carriers over 2 s of steady
                           state
run-records-check          (full) The records of run-30db, run-levels and
                           run-window, written in the build folder, against the
                           committed records, figure for figure
model-tests-long           (full) Longer variants of the model tests
pnr-seeds                  (full) Place and route on four seeds
signoff-checks             (full) Hold of every clock and timed crossing, the
                           loads of each edge clock, every cross-clock path
                           against its row of 12.4 and the index bus's
                           half-cycle transfer against its time, in the routed
                           delays of each seed, and the front-end termination
                           in each seed's configuration (17.2.1)
top-tb-long                (full) Longer top-level runs and more seeds, an
                           index-bus loss of 302.5 ms (5,252 symbols), an idx
                           reset of 290 symbols, idx_clk started 16 cycles
                           before a record, and the front-end anchor case at
                           -300 ppm
top-tb-clock-fault         (full) Every clock 0.01 ppm off the value its meter
                           is given, failed by each of the three meters
top-tb-entry-break         (full) A tracker copy that misses the watchdog
                           restart, failed by top-tb watchdog-s11
top-tb-first-break         (full) The records and the request of the first
                           cycle after a reset moved one cycle early, failed
                           by the nine first-cycle checks of reset-idx-s14,
                           reset-mem-s12 and reset-proc-first-s13
top-tb-case-break          (full) A framer copy that runs through its reset, a
                           mem copy that keeps its skid words through a flush,
                           a missed idx_clk stop, a carrier blind to a loss and
                           wrong correlator results after a proc reset, each
                           failed by the checks of its case
corr-ooc                   (full) The correlator placed and routed alone at
                           107 MHz on two seeds, within its resource estimate
mem-ooc                    (full) The memory unit placed and routed alone, its
                           I/O registers as fabric flip-flops, on the seed
                           MEM_OOC_SEED
unit-tb-sdram-window       (full) The SDRAM unit testbench at read round trips
                           of 2.4 and 9.5 ns, which must pass, and 2.2 and
                           9.7 ns, which must fail
unit-tb-corr-planted       (full) The three correlator faults of the run record
                           corr-tb, each shown equivalent by proof or lockstep,
                           and two control faults caught
top-full                   (full) The whole design for 0.9 s at the round trips
                           of long-30db from power-up to cancel mode and past
                           the delay buffer's wrap, every output against the
                           model, with suppression, rates, refreshes, prefetch
                           lead, FIFO peaks and latency each against its figure
top-full-check-test        (full) The full-length check on a log with planted
                           faults, each failing the check it aims at
top-gate                   (full) The synthesized netlist of short-nominal until
                           every carrier is in cancel mode, every trace against
                           the RTL run, which itself is held to the model
top-xcheck                 (full) Four-state run in Icarus, no unknown control
                           output after reset
top-coverage               (full) Line coverage of the RTL by the CI cases, at
                           least 90%
release                    (full) Every full-size target from a clean checkout,
                           with three chains: place and route and its
                           sign-off, top-full and then top-full-check-test,
                           the three model runs and then run-records-check
release-tree-check         (full) No file of the checkout changed or added,
                           last in the release
=========================  =====================================================

17.2.1 Routed hold and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Place and route writes an SDF of every seed and adds the timing of every
register input to its report. The hold and crossing checks read these files in
a process of their own.

nextpnr 0.11.1 checks hold only within a clock and between two clocks that it
traces to one driver through logic, and it prints a hold section only when it
finds a violation. Its delay between two such clocks enters with the wrong
sign. With the capture clock delayed by seven LUTs it reports no violation
where the routed delays give a slack of -3.06 ns, and with the launch clock
delayed it reports one where they give +2.48 ns (the cases of signoff-faults,
run at 5e69d96).
A hold section in its log therefore fails the check, and its absence counts for
nothing.

Hold is analysed in the SDF. The clock arrival at a register is summed along
its clock net back to the clock's source pin, and a PLL output starts from its
reference input less its feedback route. Hops that the launch and capture
clocks share are counted once. Every register input is checked against the
shortest path from a register of its own clock, and every timed crossing of
12.4 at the common edge of its clocks. A clock with no register input in the
SDF fails the check, unless it is an edge clock.

The outputs of the I/O registers launch paths on the clock of their CLK pin.
These are RXDATA0 to RXDATA3 of the receive gearing and INFF of the SDRAM data
and index-bus input registers. nextpnr gives each of them the same 0.5 ns,
which is its own figure and not the device's, so the hold check takes 0 ns
(section 16). The slack from an I/O register is therefore a lower bound, and
the longest path keeps nextpnr's figure. INDD carries the pad's data past the
register, so it launches no path, and the interface budgets time it.

The index-bus input registers take their pins on the falling edge of idx_clk,
through the IOLOGIC's clock inversion, but nextpnr times every IOLOGIC register
on the rising edge, so its report times their transfer to the fabric against
a full period. Each such transfer is listed in the half-cycle table of the
design (flow/signoff) with its clock, its launch cells and their count, and the
row of the interface budget that gives its time. The check follows every path
from each launch cell's register output to a register input of its clock and
takes the latest, with the clock-to-output and setup of the SDF and the routed
skew between the two clock pins, which must fit in that time. A launch cell
that reaches no register of its clock, a count that differs, and a budget row
that is missing or leaves no time fail the check. The hold check times these
paths as if launched on the rising edge, which understates their slack by half
a period.

The edge clocks clock no fabric register, and the SDF has no timing check on
the ECLK pins of the gearing. Each edge clock is instead traced from its
ECLKSYNCB output through the edge-clock buffer, and every load must be an ECLK
pin of an I/O cell or the CLKI pin of a CLKDIVF. The pin side of the gearing
is timed by the input margin of interface specification section 2.1 and the
output margin of section 2.2, which the budget check must give and which must
not be negative. The transfer inside the gearing between the edge clock and
its word clock is timed by the device and not by any routed path. It rests on
the CLKDIVF and ECLKSYNCB behaviour of 12.2.4, which is assumed.

Every path from a register of one clock to a register or a clock primitive's
control pin of another is found in the SDF and must match exactly one line of
the design's crossing table (flow/signoff), each line naming its row of 12.4.
A bound in nanoseconds or as a clock period applies to the path delay, or to
the spread of arrivals over the row's paths where the row bounds a skew. For
clocks of one source the difference of their arrivals is added to the path.
Between sources it has no meaning and is left out. A row without a routed
bound needs only that the path ends on the first flop of a synchronizer, a
register whose output feeds registers of its own clock and nothing else. The
inputs of that flop are traced back through any logic, and at most one
register of another clock may reach them, because two that change together
can leave a pulse that the flop takes. More may reach them only where the row
states that one bit changes at a time. Every register input that nextpnr
times from another clock must be among the paths found.

nextpnr gives the global clock networks, ECLKSYNCB, ECLKBRIDGECS and CLKDIVF no
delay, so the skew between clock networks contains only the routes into the
global buffers and PLLs.

The routed configuration of each seed must set the 100 ohm differential
resistor (DIFFRESISTOR) on every LVDS input that the pin table terminates and
on no other pair. The resistor of the pair at PIC row r sits in the PIC tile
of row r + 1 for both its legs.

17.2.2 Position after a front-end relock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The front-end anchor cases of the top-level testbench run the oscillator a
fixed offset from the front end and the index bus exactly at the case's 20
ppm, so that the records and the echo in the stimulus agree, and an outage
lasts its lines in front-end periods. The testbench probes P at every entry
and compares it with the channel's position at the stimulus line of the same
sample. At a start, T_j + n - n_j - P must equal CAR_DELAY less CAR_DELAY_FRAC
exactly, which confirms the sample and record of the probe. At the re-entry
after the relock the difference may reach the sum of the terms below, for an
outage of 200,000 samples with the oscillator 200 ppm from the front end.

=============================================  ==========
Term                                           Samples
=============================================  ==========
Stamps of the two records (section 10.6)       2.0
Drift within a symbol, 1,152 x (20 + 200) ppm  0.25
Tracking error of P before the loss            0.5
Wander of the front end and the index bus      0.2
Delay change, 10 ns/s over 10 ms               0.002
Sum                                            2.95
=============================================  ==========

The tolerance is 4 samples. The wander term is the largest phase that a sine
of the testbench's amplitude and period can add over any interval, 5 ppm over
2.3 ms and 3.9 ms. Release 1.0's rule is off by the oscillator's offset times
the outage, 40 samples at 200 ppm and 60 at -300 ppm.

17.3 Not yet covered
--------------------

The watchdog restart is shown at the top level for a carrier whose status
strobe is held, and for a carrier whose position the testbench stops by force.
The model cannot follow the second carrier, so it is compared with the model
only up to the force and is then checked for the sample of its restart, its
start at the next sample and its return to cancel mode. The correlator's unit testbench and its top-level cases cover
acquisition from the records, after index-bus stalls and after front-end
outages, with the outward search beyond one window. Outages of 45 minutes are
not simulated at the top level. Their bound was shown at the release 1.0 value
of REACQ_RATE (B = 1,050 under the recovery rules) by the model test
dr6_reacquire and the correlator's unit testbench, and no test yet shows the
bound at the reset value of section 18.5. At the top level a host
access is made in the first mem cycle after each reset ends, but no index-bus
record or SDRAM request is placed in that cycle, and those are tested at unit
level (host, memory, I/O). A correlator result that a carrier never takes is
compared with the design's own result in the CAR_ACQ words, not with the model.
The move of the symbol numbers after an index-bus return (section 10.3) is run
at the top level after losses with the records missing and after an idx reset
of 290 symbols, not after an idx_clk stopped for 256 symbols or more or a
return that follows a correlator move by less than one symbol. A stop of
idx_clk too short for the monitor, which makes no idx reset, and a stray
idx_sor or a misfit on the bus are tested in the capture's unit testbench
only. A pilot table of the tracker that counts 70 pilots by the last one
through a wrong set of bins is not seen by the unit testbench, because the
window is then picked on the same cycle. The bound of four samples lost at a
front-end loss is met with no sample to spare in every outage case. The fallback of a device to the golden image after
a failed field load needs a board and is not shown, and the flash image with
the routed field bitstream waits for that bitstream.
The held delay, the anchor and the origin of CAR_DELAY (sections 10.3 and
10.5) are checked by the model tests dr11_frontend_anchor and dr13_stale_delay
and by the top-level cases frontend-anchor and stale-delay. The model tests
fast-forward all but the last round trip of an outage or a wait, and they use
the short round trip of the error budget. The top level simulates outages of
200,000 samples and a start 17 ms after the write of CAR_DELAY, with the bound
raised by the largest REACQ_RATE, and no top-level case restarts a carrier
from a stale CAR_DELAY through a processing reset or the watchdog.

18 Inclined orbits
==================

18.1 Channel
------------

An inclined geosynchronous satellite moves north and south once per sidereal
day (omega = 7.2921e-5 rad/s) with an amplitude of r sin i, where r =
42,164 km is the orbit's radius and i its inclination. A terminal sees at most
R_E/r = 0.151 of that motion along its line of sight, at the edge of coverage,
and the specification assumes 0.15. The one-way range therefore swings as
d(t) = 0.15 r sin i sin(omega t), which at 5 degrees is +-551 km at up to
40.2 m/s and 2.93 mm/s^2. The echo travels the path twice, so the round trip
swings by 2d/c, and the uplink and downlink each add their Doppler, which gives
an offset of -f_s (dd/dt)/c with f_s the sum of the uplink and downlink
carrier frequencies (26 GHz at Ku and 50 GHz at Ka, assumed figures). The
east-west libration and the eccentricity are left out and assumed to add no
more than 1.9 ns/s of delay rate (section 16).

The figures below follow from these equations at each inclination. They are
generated by model/analysis/orbit_channel.py.

==================================  ======  ======  ======  ======  ======
Inclination                         1 deg   2 deg   3 deg   4 deg   5 deg
==================================  ======  ======  ======  ======  ======
Speed along the line of sight, m/s  8.0     16.1    24.1    32.2    40.2
Delay rate, ns/s                    53.7    107.4   161.0   214.6   268.2
Delay acceleration, ns/s^2          0.0039  0.0078  0.0117  0.0157  0.0196
Round trip, peak to peak, symbols   25.6    51.1    76.7    102.2   127.7
Ku Doppler, Hz                      698     1,396   2,093   2,790   3,486
Ku Doppler rate, Hz/s               0.051   0.102   0.153   0.203   0.254
Ka Doppler, Hz                      1,342   2,684   4,026   5,366   6,704
Ka Doppler rate, Hz/s               0.098   0.196   0.294   0.391   0.489
==================================  ======  ======  ======  ======  ======

Over a 45-minute outage at 5 degrees and the worst phase of the orbit, the
round trip changes by up to 14,457 samples and departs from the straight line
of its rate at the outage's start by up to 1,424 samples. The echo's frequency
changes by up to 1,318 Hz at Ka (685 Hz at Ku) and departs from the straight
line of its rate by up to 130 Hz (68 Hz). The Doppler rate itself changes by at
most f_s 0.15 r sin i omega^3 / c, 3.6e-5 Hz/s^2 at Ka. The 8,192 symbols
(471.9 ms) of the delay buffer hold the swing of +-3.68 ms around every round
trip of section 16.

18.2 Limits
-----------

The echo's offset, Doppler and oscillators together, must stay within +-5 kHz,
because the correlator's segments (section 9.2) and the frequency-locked part
(section 7.5) are sized for it, and the alias limit of the frequency-locked
part is 8.68 kHz. The inclination is also limited to 5 degrees, where the
delay rate reaches 268.2 ns/s and, with the 1.9 ns/s of the rest of the
orbit, the specification's 270 ns/s. The largest inclination for each offset
of the oscillators (the terminal's and the satellite's, as seen on the echo)
is listed below, generated by model/analysis/orbit_channel.py. Ku at 5 degrees
leaves +-1,514 Hz for the oscillators, while Ka fits only below 3.73 degrees,
even with no oscillator offset.

=================  ===========  ===========
Oscillator offset  Ku, largest  Ka, largest
                   inclination  inclination
=================  ===========  ===========
+-0 Hz             5.00 deg     3.73 deg
+-500 Hz           5.00 deg     3.35 deg
+-1,000 Hz         5.00 deg     2.98 deg
+-1,500 Hz         5.00 deg     2.61 deg
+-2,000 Hz         4.30 deg     2.24 deg
+-3,000 Hz         2.87 deg     1.49 deg
=================  ===========  ===========

18.3 Rate estimate
------------------

Per window, the common phase of the echo against the replica follows the
linear model below, with phases in turns, the frequency F = 1,152 f in turns
per symbol and nu scaled likewise. theta_k is the NCO phase at the centre of
window k, gamma_k the common phase of the gains that built symbol k, and
phi_k the echo's phase.

* nu_k = nu_(k-1) + Kr e_(k-2)
* F_k = F_(k-1) + Ki e_(k-2) + nu_k
* theta_k = theta_(k-1) + (1 - a) F_(k-1) + a F_k + Kp e_(k-2)
* gamma_k = gamma_(k-1) + mu e_(k-2)
* e_k = phi_k - theta_k - gamma_k + n_k

Here Kp = 2^-kp_phi, Ki = 2^-ki_phi, Kr = Ki 2^-(k_rate + 8), mu = 2^-m_g,
a = (w + 512)/1,152 is the place of the window centre in its symbol, and n is
the noise of the discriminator. The steps of window k act at the boundary of
symbol k + 2 (section 6.3), which gives the delay of two windows.

The phase error of 0.009 rad that the long model run measured at the reset
values (section 7.7) sets the discriminator noise at 0.0261 rad per window
through this model. The pilots' signal-to-noise ratio alone would give 0.0167
rad. The rounding of dnu and of df, to 2^-56 and 2^-32 turn per sample, is
added as white noise of a twelfth of each LSB squared. The steady noise of nu
and the error of the frequency that f and nu predict over a 45-minute outage
are listed below against k_rate, at the reset values of the other fields, in
cancel mode and at w = 64. The table is generated by
model/analysis/rate_loop.py.

======  ==========  ==========  ===========  ===============  ============
k_rate  2^(k+8)     Time        Rate noise   Frequency after  Phase error
        symbols     constant    rms          45 min, rms      rms
======  ==========  ==========  ===========  ===============  ============
6       16,384      0.9 s       1.376 Hz/s   3,715 Hz         0.0090 rad
7       32,768      1.9 s       0.691 Hz/s   1,866 Hz         0.0090 rad
8       65,536      3.8 s       0.348 Hz/s   942 Hz           0.0090 rad
9       131,072     7.5 s       0.177 Hz/s   479 Hz           0.0090 rad
10      262,144     15.1 s      0.091 Hz/s   248 Hz           0.0090 rad
11      524,288     30.2 s      0.048 Hz/s   132 Hz           0.0090 rad
12      1,048,576   60.4 s      0.027 Hz/s   73 Hz            0.0090 rad
13      2,097,152   120.8 s     0.016 Hz/s   43 Hz            0.0090 rad
14      4,194,304   241.6 s     0.010 Hz/s   28 Hz            0.0090 rad
15      8,388,608   483.2 s     0.007 Hz/s   20 Hz            0.0090 rad
======  ==========  ==========  ===========  ===============  ============

Without nu, a Doppler rate R leaves the loop a steady phase lag of R T^2/Ki,
with T the symbol period, which is 2.1e-7 turn at 0.5 Hz/s and the reset
ki_phi. Tracking therefore needs no rate term, and nu serves the prediction.
The reset value k_rate = 12 gives a time constant of 60.4 s and 0.027 Hz/s
rms, of which the discriminator's noise gives 0.021 Hz/s and the rounding of
df 0.016 Hz/s. Over a 45-minute outage the predicted frequency then errs by
73 Hz rms through noise. The departure of the Doppler from its straight line
adds up to 130 Hz at Ka and 5 degrees (97 Hz at Ka's limit of 3.73 degrees,
68 Hz at Ku), and the lag of nu behind a changing rate, 3.6e-5 Hz/s^2 over
60.4 s, adds 6 Hz. Release 1.0's held frequency errs by up to 1,318 Hz. After
a start with rate_init at zero, nu comes within a tenth of a steady rate after
about 140 s. k_rate = 11 would halve that time at 0.048 Hz/s, too close to
the 0.05 Hz/s (135 Hz over 45 minutes) that the estimate is sized for. The
rate term leaves the phase error at 0.009 rad.

The integer window arithmetic of sections 7.5 and 7.9, run on 256 noise
realizations for 16 time constants (model/analysis/rate_loop.py --simulate),
gives 1.375, 0.348, 0.049 and 0.027 Hz/s rms at k_rate 6, 8, 11 and 12,
against 1.376, 0.348, 0.048 and 0.027 Hz/s from the model.

nu is rounded 8 bits below the bits that f takes, because a state rounded at
the added LSB (1.23e-3 Hz/s) would wander by 0.26 Hz/s rms through its own
rounding at the reset k_rate. At 2^-56 turn per sample per symbol the rounding
adds 1e-3 Hz/s.

18.4 Stable region of the loop gains
------------------------------------

The model of section 18.3 has the characteristic polynomial

  p(z) = z (z - 1)^3 + (a z + 1 - a)(Ki (z - 1) + Kr z) + (Kp + mu)(z - 1)^2

Kp and mu enter only as their sum, because the gain LMS moves the common
phase like a second proportional path with the same delay. Without the rate
term p(z) has a factor z - 1, which belongs to the unused state nu, and the
loop is decided by

  q(z) = z (z - 1)^2 + (a z + 1 - a) Ki + (Kp + mu)(z - 1)

The position loop has the form of q with Kp = 2^-kp_tau, Ki = 2^-ki_tau and
no gain path, because Q_tau is formed from the observed gains (section 7.3). The frequency-locked part gives z^3 - z^2 + Kf (a z + 1 - a)
with Kf = 2^-k_fll, because nu, the gains and the phase steps are held there.

model/analysis/rate_loop.py decides every setting by an exact Schur-Cohn test
in rational arithmetic. A larger w places the window centre later and makes
the loops more stable, so the region is set at w = 16, and the program
confirms that every setting stable at w = 16 and 128 is stable at every w
between. The smallest stable ki_phi for each kp_phi and m_g is listed below,
and a dash marks a pair with no stable ki_phi. The table is symmetric,
because only the sum of the two gains enters.

======  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
kp_phi  0   1   2   3   4   5   6   7   8   9   10  11  12  13  14  15
======  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
0       -   -   -   -   -   -   -   -   -   -   -   -   -   -   -   -
1       -   -   3   3   3   3   3   3   3   3   3   3   3   3   3   3
2       -   3   3   3   3   3   3   3   3   3   3   3   3   3   3   3
3       -   3   3   3   4   4   4   4   4   4   4   4   4   4   4   4
4       -   3   3   4   4   5   5   5   5   5   5   5   5   5   5   5
5       -   3   3   4   5   5   6   6   6   6   6   6   6   6   6   6
6       -   3   3   4   5   6   6   7   7   7   7   7   7   7   7   7
7       -   3   3   4   5   6   7   7   8   8   8   8   8   8   8   8
8       -   3   3   4   5   6   7   8   8   9   9   9   9   9   9   9
9       -   3   3   4   5   6   7   8   9   9   10  10  10  10  10  10
10      -   3   3   4   5   6   7   8   9   10  10  11  11  11  11  11
11      -   3   3   4   5   6   7   8   9   10  11  11  12  12  12  12
12      -   3   3   4   5   6   7   8   9   10  11  12  12  13  13  13
13      -   3   3   4   5   6   7   8   9   10  11  12  13  13  14  14
14      -   3   3   4   5   6   7   8   9   10  11  12  13  14  14  15
15      -   3   3   4   5   6   7   8   9   10  11  12  13  14  15  15
======  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==

The rate term keeps every setting of the table stable for k_rate of 9 or
more. Below 9 some slow settings become unstable, and kp_phi = m_g = 15 needs
exactly 9. Among the settings that the table excludes are those of release
1.0 whose loops diverge: kp_phi = 0 (pole radius 1.003 at the other reset
values), kp_phi 3 with ki_phi 3 or less (1.038 at ki_phi 3) and m_g = 0
(1.063). The reset values give a pole radius of 0.932 in cancel mode and
0.944 in converge mode at m_conv.

The position loop and the frequency-locked part give the table below, which
lists the smallest stable ki_tau for each kp_tau and the stable values of
k_fll. It is generated by model/analysis/rate_loop.py.

=============  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
kp_tau, k_fll  0   1   2   3   4   5   6   7   8   9   10  11  12  13  14  15
=============  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
ki_tau, least  -   3   3   4   5   6   7   8   9   10  11  12  13  14  15  -
k_fll stable   no  ok  ok  ok  ok  ok  ok  ok  ok  ok  ok  ok  ok  ok  ok  ok
=============  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==

A setting is supported when ki_phi is at least the first table's entry for
kp_phi with m_conv and with m_track, ki_tau at least the entry of the second
table for kp_tau, k_fll at least 1 and k_rate at least 9. Every other setting
is unsupported. It is accepted and keeps the update within the budget of
section 7.8, but its loops are not claimed to converge. The tables are from a
linear model, so they leave out saturation, rounding and the wrap of the
angle, and hold for small errors.

18.5 Reacquisition after long outages
-------------------------------------

The position loop follows the delay acceleration of 0.0196 ns/s^2 with a
steady lag of 4e-8 sample at the reset ki_tau, so it needs no rate term of its
own, and only its reacquisition changes. REACQ_RATE resets to the largest
delay rate of the specification, rnd(2^40 x 270e-9) = 296,868 = 0x000487A4. Under the recovery rules of sections 9.3 and
10.3 the search after a fault takes B = 511 + ((span x REACQ_RATE) >> 40). A
front-end outage restarts from the delay held at the loss, so the search must
cover the whole change of the round trip. An index-bus loss restarts from the
extrapolated position, so the search must cover the departure from the
straight line and the noise of rho, 13.7 ns/s rms at the reset kp_tau and
ki_tau, which the position jitter of 0.0035 samples (section 7.7) gives
through the same model.

The search for each outage is listed below in samples, at 5 degrees and the
worst phase of the orbit. The reach is the largest offset plus the 512
samples of the lag window, the index-bus error includes three times the rho noise, and the two
search times run the whole sequence once, for one carrier alone and for one
of four carriers whose steps each wait for a step of each other carrier. The
table is generated by model/analysis/reacq_search.py.

=======  ======  =======  ========  =========  =========  =======  =======
Outage   B       Offsets  Reach     Front-end  Index-bus  Search,  Search,
                                    change     error      alone    shared
=======  ======  =======  ========  =========  =========  =======  =======
1 min    834     3        +-1,536   322        50         3 ms     13 ms
10 min   3,750   9        +-4,608   3,218      565        11 ms    45 ms
45 min   15,090  31       +-15,872  14,457     3,648      45 ms    215 ms
120 min  39,390  77       +-39,424  38,173     15,991     158 ms   853 ms
=======  ======  =======  ========  =========  =========  =======  =======

A 45-minute outage is a span of 5.4e10 samples, (5.4e10 x 296,868) >> 40 =
14,579, B = 15,090 and 31 offsets (0, +-1,024 to +-15,360), which reach
+-15,872 samples against the largest change of 14,457. The bound covers any
motion whose delay rate stays within REACQ_RATE, and the 511 samples of the
lag window add 9.5 ns/s over 45 minutes, so a total delay rate of up to
279 ns/s is still found.

A start from the records takes the age of CAR_DELAY as its span. Ten minutes
after the last write B is 3,750 (9 offsets) against a change of up to 3,240
samples at 270 ns/s. From about 7.6 hours of age the bound exceeds the whole
swing of the round trip at 5 degrees (147,095 samples peak to peak). The
search steps outward, so the time to find the echo depends on its offset and
not on B.

18.6 Record renumbering over the daily swing
--------------------------------------------

After an index-bus loss of 256 symbols or more, the renumbering C of section
10.3 is exact while the round trip departs from the straight line of rho by
less than 126 symbols over the loss. At the worst phase of the orbit, a loss
of x/omega seconds gives a departure of (2 d_max/c) sqrt((1 - cos x)^2 + (x -
sin x)^2), with d_max = 0.15 r sin i, to which the noise of rho adds. The
table below lists it in symbols at 5 degrees with three times the rho noise,
whether the renumbering is then always exact, the largest offset left to the
search and the search's reach. It is generated by
model/analysis/reacq_search.py.

=====  =========  ==========  ============  ===========  ======  ======
Loss   Curvature  Rho noise,  Renumbering   Largest      Search  Always
                  3 sigma     always exact  offset left  reach   found
=====  =========  ==========  ============  ===========  ======  ======
1 h    2.2        2.6         yes           4.8          17.3    yes
2 h    8.7        5.1         yes           13.9         34.2    yes
4 h    34.1       10.3        yes           44.4         68.0    yes
6 h    73.9       15.4        yes           89.3         101.8   yes
7 h    98.1       18.0        yes           116.1        118.7   yes
7.5 h  111.0      19.3        no            129.0        127.6   no
8 h    124.4      20.6        no            129.0        135.6   yes
10 h   181.0      25.7        no            129.0        169.3   yes
12 h   238.7      30.9        no            129.0        203.1   yes
24 h   401.1      61.8        no            129.0        405.8   yes
=====  =========  ==========  ============  ===========  ======  ======

Up to about 7 hours the numbers are exact and the search covers the
departure. From about 8 hours the numbers can be a multiple of 256 symbols
off, which leaves the carrier within 129 symbols of the echo, and the bound has
grown past 148,608 samples, so the search finds it. Losses from 7.25 to 7.58
hours that end at the worst phase of the orbit, with the rho noise beyond two
standard deviations, can give wrong numbers while the reach is still below
129 symbols. The carrier then stays in acquire mode until the host writes
CAR_DELAY or restarts it. This is a limit of the specification. The clock
offset between the ASIC and the front end is assumed constant over the loss.
A change of 0.1 ppm in its mean over the loss adds 6.25 symbols per hour to
the departure.

18.7 Resources and verification
-------------------------------

Each carrier gains the state below, with the 24 bits of a scheduled dnu
kept beside each of its scheduled loop steps. The product of dnu is formed by
the tracker's serial unit from the constant 14564, as that of df is, so no
multiplier and no block RAM is added.

====================================  ====
State                                 Bits
====================================  ====
Doppler rate nu                       24
Fraction of f                         16
CAR_RATE copy in the carrier          22
Status copy of nu                     24
====================================  ====

The cap is a tenth of release 1.0's figures from the same flow, about 465
logic cells for the tracker (4,647 out of context) and 369 for the replica
path (its group of 3,694 cells in section 15). No figure of this release has
been measured. The configuration set gains CAR_RATE and the status copy gains
nu, one word each, so the transfer times of the configuration set (interface
specification, section 6.2) and the copy timing of section 12.4 must be
confirmed again for the longer sets.

The checks below must cover the release. None of them has run.

* Model: the noise of nu in steady state and the frequency error at the end
  of a 45-minute outage at the largest Doppler rate, against release 1.0's.
* Model: 30 dB at the points of the largest Doppler rate and of the largest
  delay rate, at the largest offset (Ku, 5 degrees, 1.5 kHz of oscillators).
* Model: runs at the edges of the supported region in converge and cancel
  mode.
* Model: with the rate term off and REACQ_RATE at 0x00002AF3, the output of
  release 1.0's model bit for bit, apart from the recovery rules.
* Model and top level: reacquisition after 45-minute outages of both kinds at
  the point of largest curvature, without a host write.
* Tracker unit testbench: the update within 790 cycles at w = 128 with the
  rate step at its worst field values.
