.. ==========================================================================
.. release_notes.rst : field image release notes
.. ==========================================================================

=================================================
Four-Carrier Echo Canceller: Release Notes
=================================================

1 Release 1.0
=============

Release 1.0 is the first field image of the canceller. Its RTL is that of
commit 9d8132e, which was synthesized, placed and routed on four seeds by
``make release`` from a clean checkout (run record ``runs/release-1.0``). The
commits after it change the model, testbenches, make files, documents and run
records only, and none of them changes a netlist.

The image cancels the terminal's own echo on four carriers, acquires each
carrier through the shared correlator from the index records, keeps its
latency at 13.979 samples on every carrier, drops to pass-through within one
symbol of an index-bus loss, holds the output quiet on the local oscillator
through a front-end clock loss, and reacquires after either fault without a
host write. The golden image is built from the same sources.

2 Changes from the previous landing
===================================

The changes below were made for this release. Each is described in the
specification section named.

==========================================  ===================================
Change                                      Section
==========================================  ===================================
A running carrier moves its symbol number   Specification 10.3, 11.1
onto the records after an index-bus loss
of any length
A watchdog restart reaches a carrier whose  Specification 10.4
boundaries have stopped, 2,048 samples
after its set
The tracker takes a watchdog restart as a   Specification 10.4
disable, so the first build after it loads
the initial gains
Registered copies of the sample strobe,     Specification 12.5
the fault level and the correlator owner
at their loads
SDRAM and index-bus pins in their IOLOGIC   Specification 11.4, interface 3.5
registers, a fabric stage ahead of the      and 4.3
SDRAM output registers, the index bus
behind 59 taps of input delay
The receive overflow crosses into clk_proc  Specification 12.4
through its own synchronizer, and the
sample FIFO's read pointer steps one gray
bit at a time from flops
The gray FIFOs send their flush requests    Specification 12.4
from registers, not from a decode of two
state bits
After a processing reset a carrier counts   Specification 10.1, 10.2, 12.5
as enabled only from its resent set (the
model, whose old rule differed from the
RTL)
==========================================  ===================================

3 Verification added
====================

The checks below were added for this release. Each was seen to fail once on a
bad input, and each is listed in specification 17.2.

==========================  ====================================================
Target                      What it shows
==========================  ====================================================
top-full                    The whole RTL for 0.9 s at the round trips of
                            long-30db, bit for bit with the model, with the
                            suppression, rates and buffer wrap of 17.2
signoff-checks              Hold of every clock, I/O register path and timed
                            crossing from the routed SDF, the loads of the edge
                            clocks, every cross-clock path against its row of
                            specification 12.4, and one register of the other
                            clock ahead of every synchronizer
clock-check                 The clock constraints against specification 12.1
budget-check                The derived figures of every interface budget
ioreg-check, copy-check     The I/O registers and the registered copies in the
                            netlist
top-gate                    The synthesized netlist into cancel mode on all four
                            carriers
top-tb clock meters         Every testbench clock at its set offset over the run
top-tb first-cycle checks   A record and a prefetch request in the first cycle
                            after each reset that they cross
top-replay-log-test         One parser of the top-level log for the replay and
                            the full-length check, and bad lines failing it
proc_reset_start            The carrier start after a processing reset, in the
                            model tests
==========================  ====================================================

4 Known issues
==============

The known issues of this release are listed in the README with their causes
and the runs that show them. The most important are listed below.

* The design takes about 68,400 logic cells against the requirements' estimate
  of 52,600 LUTs.
* Every clock was met on all four seeds, with 4.2% to 12.1% margin on
  clk_proc and 7.5% to 9.3% on clk_mem, so the Doppler-rate release has
  little timing room on this netlist (``runs/release-1.0``).
* The transfer inside the LVDS gearing between each edge clock and its
  divided clock is not a routed path and rests on assumed primitive behaviour
  (``runs/edge-hold``).
* The index-bus budget fails hold by 1.032 ns on its assumed figures
  (interface specification 3.5).
* The primitive behaviour of specification 12.2.4 and several PLL limits are
  not confirmed against Lattice's documents, and the fallback to the golden
  image is not shown on a device.
* A front-end outage longer than about half a second leaves the position
  outside the search, because the sample slots of the outage run on the
  local oscillator, and a start from the records more than about 43 minutes
  after the last CAR_DELAY write searches around a stale delay (design review
  DR-11 and DR-13). Either carrier stays in acquire mode until the host
  writes CAR_DELAY again. Both are fixed on main for release 1.1.

5 Release 1.1, not yet closed
=============================

Release 1.1 is the field image that follows the Doppler rate of inclined
orbits. Its specification, model and RTL are on main, and the whole design has
not yet been closed on four seeds or run at full length, so the release is not
made. The changes from release 1.0 are listed below.

==========================================  ===================================
Change                                      Specification
==========================================  ===================================
Held delay, and the anchor on the latest    10.3, 10.6
record after a front-end outage
Search bound B = 511 plus the span at       9.3, 10.5
every entry, the span of a start counted
from the origin of CAR_DELAY
Index bus taken on the falling edge of      Interface 3.5
idx_clk with no input delay
Skid buffer emptied by a record-FIFO        12.5
flush after an idx reset
Tracker fields taken at each window's end   7.5
Doppler-rate state nu, 48-bit NCO           7.9, 18
frequency, rate added at every boundary
and clamped to +-5 kHz
==========================================  ===================================

The register changes are listed below. A host of release 1.0 works unchanged
on the reset values, and with CAR_RATE bit 0 clear and REACQ_RATE written to
0x00002AF3 the processing is release 1.0's bit for bit apart from the
recovery rules (``make model-rate-off``).

==============  =======  ===========  ==========================================
Register        Address  Reset        Change
==============  =======  ===========  ==========================================
REACQ_RATE      0x000C   0x000487A4   Reset at 270 ns/s, was 0x00002AF3
CAR_DELAY_AGE   +0x17    0            New, read-only, age of CAR_DELAY in units
                                      of 2^16 sample periods
CAR_RATE        +0x18    0x000000C1   New, rate_on, rate_hold, k_rate and
                                      rate_init
CAR_RATE_EST    +0x19    0            New, read-only, the rate state nu
==============  =======  ===========  ==========================================

The carrier registers are offsets in the block at base 0x0100 (c + 1) of
carrier c, and the configuration set now carries eleven words. The known
issues of release 1.1 are those of the README (items 18 to 25 among them), and
its closure, full-length runs and release run are open.
