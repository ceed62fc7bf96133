.. ==========================================================================
.. vectors.rst : model vector files for the testbenches
.. ==========================================================================

===============================================
Four-Carrier Echo Canceller: Model Vector Files
===============================================

1 Vector sets
=============

The bit-exact model writes one vector set per scenario. A scenario is a case
file in tests/cases, and ``make model-vectors`` writes the set of every
``short-*`` case into build/model/vectors/<case>/. One case is written by hand
with

  gy_model vectors --case tests/cases/<case>.cfg --out <directory>

Every file is text with one item per line. Sample streams are in hexadecimal
two's complement of the stated width, one sample index per line, starting at
sample 0, the first sample after the processing reset. Tracker internals are in
signed decimal. The files of a set are listed below.

=================  ===========================================================
File               Content
=================  ===========================================================
rx.hex             Receive samples of the four carriers (section 2)
expected.hex       Mode, output and replica of the four carriers (section 2)
records.txt        Index records as the capture delivered them (section 3)
events.txt         Stamped events, register writes included (section 3)
boundaries.txt     Symbol boundaries n_b of every carrier (section 3)
windows.txt        Tracker internals of every residual window (section 4)
fft_in.hex         Frames for the forward transform testbench (section 5)
fft_out.hex        Their transforms
ifft_in.hex        Frames for the inverse transform testbench
ifft_out.hex       Their transforms
case.txt           Case name, length and the final state of each carrier
=================  ===========================================================

2 Sample streams
================

Line n of rx.hex holds receive sample n of carriers 0 to 3 as eight fields, I
then Q for each carrier, each 12 bits (three digits). During a front-end outage
the line holds zeros, and the outage is given by its events.

Line n of expected.hex holds five fields per carrier, carrier 0 first, in the
order below.

=====  ======  ===============================================================
Field  Digits  Content
=====  ======  ===============================================================
1      1       Mode (0 pass-through, 1 acquire, 2 converge, 3 cancel)
2, 3   3, 3    Output sample I, Q (12 bits)
4, 5   4, 4    Replica sample I, Q (14 bits), zero in pass-through
=====  ======  ===============================================================

The mode is the one in effect for that sample, after the changes at its boundary
or event.

3 Records and events
====================

Each line of records.txt is one record: carrier, symbol number j and stamp n_j
in decimal, then the 842 record bytes as one string of 1,684 hexadecimal digits,
byte 0 first. Records lost to an index-bus stall are absent, and a corrupted
record is listed with the corrupted byte.

Each line of events.txt is one event: the stamp in decimal and the event name,
followed for a write by the register address (four digits) and value (eight
digits). The names are listed below.

===================  ========================================================
Name                 Event
===================  ========================================================
write                Register write
index_loss           Index bus declared lost
index_return         Index bus locked again
frontend_loss        Front-end clock lost, first slot without a sample
frontend_relock      Front-end clock back, first slot with a sample
proc_reset           Processing domain reset
===================  ========================================================

Events with equal stamps are listed in the order in which the model applies
them. Each line of boundaries.txt holds a carrier, a symbol number j and the
boundary sample n_b(j), in decimal.

4 Tracker internals
===================

windows.txt holds one block per residual window, in the order in which the
windows end. A block starts with the line

  window <carrier> <symbol m> <first sample n_w> <valid> <mode>

and, for a valid window only, continues with the lines below.

=========================================  ====================================
Line                                       Content
=========================================  ====================================
stamp A theta_c part                       Window stamps of 7.1, part is fll,
                                           converge or track
pilot p R.re R.im idx phi E.re E.im        One line for each of the 70 pilots
S.re S.im G.re G.im V.re V.im U.re U.im    (7.2 and 7.3), G the gain that
                                           built the replica
q Qphi.re Qphi.im Qtau.re Qtau.im          Sums of 7.3
eps eps_phi eps_tau eps_f                  Angles, 2^-24 turn
update dtheta df dP drho j                 Steps of 7.5, applied at n_b(j)
rate dnu                                   Rate step of 7.9, 2^-56 turn per
                                           sample per symbol, only when one is
                                           computed
estimate a_m b_m a_avg b_avg               Estimate of 7.6 after the update
gain p state.re state.im                   Gain states after the update, 70
                                           lines
=========================================  ====================================

5 Transform frames
==================

The frame files hold frames of 1,024 lines, each line one 18-bit complex value
(I then Q, five digits). The input frames are in natural order, and the output
frames are in natural bin order (bin k at line k mod 1,024), so the bit-reversed
output of the engine has to be reordered before the comparison. The forward set
holds an impulse at the corner of the range, a full-scale tone in bin 37 and two
frames of random 18-bit values. The inverse set holds the impulse and the two
random frames.

6 Case files
============

A case file holds one key = value per line, and ``#`` starts a comment. A later
key replaces an earlier one. A key prefixed cN. (carrier N) replaces the
unprefixed key for that carrier only. An unknown key is an error. The keys are
listed below.

===================  =========================================================
Key                  Meaning
===================  =========================================================
name                 Case name
seed                 Generator seed
samples              Length in receive samples
carriers             Carriers driven and enabled, for example 0 1 2 3
w                    Window placement written to CAR_CONTROL
skip_acquisition     1 sets the skip-acquisition bit
enable_at            Stamp of the enabling CAR_CONTROL write
round_trip_samples   Round trip at sample 0 (round_trip_ms gives it in ms)
delay_error          Samples added to the exact CAR_DELAY
clock_ppm            ASIC transmit clock against the front-end clock
delay_rate           Round-trip delay rate, seconds per second
doppler, phase       Echo frequency offset (Hz) and phase (rad)
echo_rms             Echo complex RMS, LSB (512)
far_db, noise_db     Far carrier and white noise against the echo
far, noise           0 removes the far carrier or the noise
far_clock_ppm        Far carrier clock offset
far_doppler          Far carrier frequency offset, Hz
far_offset           Far carrier symbol timing, samples
lo_ppm               Local oscillator against the front-end clock, which sets
                     the length of the slots in an outage
path                 Multipath tap: delay (samples) re im, repeated
loop, sequence       CAR_LOOP and CAR_SEQUENCE values
thresh, gain_init    CAR_THRESH and CAR_GAIN_INIT values
rho_init, freq_init  Register value, or true for the generator's exact value
reacq_rate           REACQ_RATE value
event                stamp name [address value], repeated
stall                start length, index bus stalled (repeated)
corrupt              carrier symbol, record checksum corrupted (repeated)
outage               start length, front-end clock lost (repeated)
jump                 sample samples, step of the echo delay (repeated)
level                sample echo|far dB [ramp], level against the set level,
                     reached linearly in dB over ramp samples (repeated)
phase_impairment     1 adds the replica phase impairment (section 7)
required_db          Long runs: least suppression over the steady state (30)
steady_s             Long runs: least steady state, s (2)
===================  =========================================================

The delay registers are written at sample 0 with the exact values for the
sample at which the carrier will start, corrected by delay_error. An index-bus
stall of length L from sample s loses every record stamped from s to s + L +
2,304, gives index_loss at s + 20 (the late threshold and the crossing) and
index_return at s + L + 2,304 (two schedule periods to relock).

An outage counts slots. Its slots run on the local oscillator, so each covers
1 / (1 + lo_ppm 1e-6) front-end sample periods, while the echo, the far
carrier and the record arrivals keep front-end time and the records are
stamped in the slots. With lo_ppm = 0 the slots of an outage are front-end
sample periods, as in release 1.0's cases.

7 Test hooks
============

The model offers hooks that the design does not have. A replica phase
impairment adds 0.2 sin(2 pi j / 43) rad to the rotator phase of section 6.5
for every sample of symbol j, to show that the echo-suppression estimate of 7.6
falls with the real suppression. The front-end anchor of specification section
10.3 can be turned off, which gives release 1.0's position after a front-end
outage, and the record rebase of 10.3 likewise. A trace of every window (the
content of windows.txt) and of every boundary is available through the
Canceller class, and every unit of sections 5 to 9 is a separate function of
the model's interface.
