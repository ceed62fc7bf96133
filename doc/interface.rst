.. ==========================================================================
.. interface.rst : ports, protocols and registers
.. ==========================================================================

===========================================
Four-Carrier Echo Canceller: Interface
===========================================

1 Pins
======

The canceller uses 83 user pins. Balls and banks are checked against the
Trellis package database by ``make pins-check``. The LVDS pairs are named by
their true (P) leg, and the complementary leg is placed by the tools.

.. include:: pins_table.rst

2 LVDS input and output
=======================

Each carrier travels on one pair at 480 Mb/s, double data rate on a 240 MHz
clock pair. A sample is 24 bits, I[11:0] then Q[11:0], most significant bit
first. The frame pair is high for the 12 bits of I and low for the 12 bits of Q,
so its rising edge marks the first bit of every sample, and all four data pairs
share the clock and frame pairs. The input clock is centre aligned to the data
(an assumed front-end figure), and the output clock is driven as the bit pattern
1, 0, 1, 0, so it changes with the data and the demodulator centres it.

The output carries the same framing. While the front-end clock is lost the
output keeps its clock and frame running from the holdover PLL and carries zero
samples.

The budgets of this specification are taken at the balls. Figures marked
assumed are listed in section 16 of the specification, and figures marked
Trellis come from the Project Trellis timing database for speed grade 8,
which nextpnr uses. The LVDS figures marked data sheet come from the
External Switching Characteristics of the ECP5 and ECP5-5G Family Data Sheet as quoted in the
timing-analysis examples of the ECP5 and ECP5-5G High-Speed I/O Interface
technical note, which give them for a 400 MHz edge clock. They are applied
here at 240 MHz. nextpnr routes the edge clocks on dedicated routing (bank 7
ECLK0 and bank 2 ECLK0 at 66b90fb, seed 1) and reports no delay for the pin to
IDDRX2F and ODDRX2F to pin paths, so no routed figure enters either budget.

2.1 Input timing
----------------

The input is sampled by IDDRX2F on clk_rx_edge, with the clock centred in
the eye. Each of the six pairs is terminated on die by 100 ohm across its
input buffer (DIFFRESISTOR=100), which the budget assumes. One bit lasts 2.083 ns, so an ideal edge lies 1.042 ns from each
transition. The budget is given below.

========================================  ===================  ==========
Item                                      Source               ns
========================================  ===================  ==========
Half bit period                           480 Mb/s             1.042
Data-to-clock skew at the front end,      front end, assumed   0.200
jitter included
Pair-to-pair skew on the board            board, assumed       0.050
Setup at the ball, GDDRX2 centred         data sheet           0.320
Hold at the ball, GDDRX2 centred          data sheet           0.320
Setup margin, 1.042 - 0.200 - 0.050 -     derived              0.472
0.320
Hold margin, the same terms               derived              0.472
========================================  ===================  ==========

Project Trellis's timing database for speed grade 8 gives 0.284 ns of setup
and 0.098 ns of hold at the IDDRX2F data input and 0.437 ns through the LVDS
input buffer, but not the delay of the edge clock tree, so the data sheet's
figures at the ball are used.

2.2 Output timing
-----------------

The output clock leaves through an ODDRX2F on the same edge clock as the data,
so clock and data leave edge aligned and the demodulator centres its own
sampling point. The budget is given below.

========================================  ===================  ==========
Item                                      Source               ns
========================================  ===================  ==========
Half bit period                           480 Mb/s             1.042
Data-to-clock skew at the balls,          data sheet           0.160
GDDRX2 aligned (tDIA, tDIB)
Pair-to-pair skew on the board            board, assumed       0.050
Setup or hold at the demodulator, its     demodulator,         0.250
centring error included                   assumed
Setup margin, 1.042 - 0.160 - 0.050 -     derived              0.582
0.250
Hold margin, the same terms               derived              0.582
========================================  ===================  ==========

The timing database gives 0.973 to 0.977 ns from the edge clock through
ODDRX2F and 0.957 to 0.959 ns through the LVDS driver, the same for clock and
data, which is well inside the data sheet's 0.160 ns.

3 Index bus
===========

3.1 Signals
-----------

The index bus is source synchronous from the ASIC, 3.3 V LVCMOS, with data
launched on the rising edge of idx_clk. The canceller takes each word on the
falling edge that follows and hands it to its logic on the next rising edge
(section 3.5).

=============  =====  =====================================================
Signal         Width  Meaning
=============  =====  =====================================================
idx_clk        1      80 MHz, four cycles per transmit sample of the ASIC
idx_data       8      record byte
idx_valid      1      idx_data holds a record byte
idx_sor        1      first byte of a record, with idx_valid
idx_carrier    2      carrier of the record, held for the whole record
=============  =====  =====================================================

3.2 Record
----------

Each record carries one transmitted symbol of one carrier as 842 consecutive
bytes with idx_valid high throughout.

==========  ===============================================================
Byte        Content
==========  ===============================================================
0           Sequence number, transmit symbol count modulo 256
1 to 840    Index of active subcarrier a = byte - 1 (section 2 of the
            specification), bits 7:4 I level, bits 3:0 Q level
841         XOR of bytes 0 to 840
==========  ===============================================================

A pilot's index must be one of 0x00, 0x0F, 0xF0 and 0xFF.

3.3 Schedule
------------

Every transmit symbol period of 4,608 idx_clk cycles carries one record of each
carrier, in carrier order. The record of carrier c starts 1,152 c cycles after
the record of carrier 0.

A record's window is the span from IDX_LATE cycles before to IDX_LATE cycles
after the time it is due. It is due 4,608 cycles after the record that last
restarted the count of its carrier, and every record restarts that count except
one that opens before its window while the capture is locked. The window opens
early as well as late because the ASIC keeps its own grid, so a record sent up
to IDX_LATE cycles late is followed by one on time, early by as much against
the late one.

The capture locks at the start of the eighth record of a run. A run is a
sequence of records in carrier order, beginning with any carrier, in which
each of the last four opens in its window and passes its sequence check
(section 3.4). A record that breaks a run opens a new run as its first record.
Every record that opens before the lock is stored invalid, and so is the one
that completes it.

While locked, each record start is matched to the next slot of the schedule.
A record fits when idx_carrier is the slot's carrier and it opens within the
window of the slot's carrier. The outcome of each start is given below.

=================================  =============================================
Record start while locked          Outcome
=================================  =============================================
Fits its slot                      Takes the slot, stored under the slot's carrier
Misfit within the slot's window    Takes the slot, stored invalid under the
                                   slot's carrier
Misfit before the slot's window    Stored invalid under the slot's carrier, the
                                   schedule and the numbering unchanged
Misfit after another misfit        Lock lost, the record opens a new run
=================================  =============================================

A single misfit, such as a bit error on idx_carrier or a stray idx_sor, costs
that record alone. A record is late when no record has taken its slot
IDX_LATE cycles after it was due, and the lock is then lost.

3.4 Checks
----------

A record is stored with its valid mark clear when any check below fails. It is
still stored, so the row of its sequence number never holds an older symbol.

* Length is 842 bytes, with idx_valid high on every cycle between.
* The record fits the schedule (section 3.3), which fails while the capture
  is not locked, so every record opened before lock is stored invalid.
* Sequence number equals the low byte of the symbol number that the capture
  expects for the carrier (specification section 11.1). While locked, that is
  one more than the number of the last record of the carrier, whatever its
  checks. The first record of each carrier after an idx reset passes.
* Checksum matches.
* Every pilot index is a corner point.

The index bus is declared lost when a record is late, when two records in a
row do not fit the schedule, or when the idx_clk monitor in the mem domain sees
no edge for 16 mem cycles. All four carriers then switch to pass-through. The
monitor's loss also holds the idx domain in reset until idx_clk runs again, so
the capture relocks from scratch on the records after the return. The longest
gap between due times is 1,152 cycles (14.4 us), and with IDX_LATE at its reset
value of 64 cycles and the crossing into the processing domain the switch
follows the missing byte within 16 us, against one symbol (57.6 us).

3.5 Timing
----------

Every index-bus pin is captured by the input register (an IREG) of its own
IOLOGIC cell on the falling edge of idx_clk, through the cell's clock inversion
(CLKIMUX INV) and with no input delay. The ASIC changes the bus 1 to 4 ns
after idx_clk rises, so the falling edge lies near the middle of the eye. A
fabric register takes the word from the IREG on the next rising edge, so the
capture logic sees each word one cycle after the ASIC launched it. idx_clk
enters on PCLKT0_0 and is promoted to a global network. nextpnr times an
IOLOGIC register with fixed figures and reports neither the global clock
delay nor the path from the pad, so the budget rests on the timing database
and on assumed figures. The ASIC's figures, its clock's duty cycle among them,
and the board's figures are assumed as well.

Both edges of idx_clk travel the same clock path, so the falling edge reaches
the register 5.625 to 6.875 ns after the rising edge at the assumed duty
cycle. The data change at the I/O register, seen from the rising edge at the
same register, lies between 1.000 - 0.200 + 0.921 - (0.970 + 3.000) =
-2.249 ns and 4.000 + 0.200 + 0.970 - (0.921 + 1.500) = 2.749 ns. The word
launched by one rising edge is therefore taken by the falling edge after it,
and the next word arrives no earlier than 12.500 - 2.249 = 10.251 ns after
that rising edge. The budget is given below.

========================================  ===================  ============
Item                                      Source               ns
========================================  ===================  ============
idx_clk period                            80 MHz               12.500
Data change after idx_clk rises at the    ASIC, assumed        1.000 to
ASIC's balls                                                   4.000
idx_clk falling edge after the rising     ASIC, assumed        5.625 to
edge, duty cycle 45 to 55% with jitter                         6.875
Clock-to-data skew on the board           board, assumed       0.200
LVCMOS33 input buffer                     Trellis, speed 8     0.921 to
                                                               0.970
Global clock delay, input buffer of       assumed              1.500 to
idx_clk to the I/O register                                    3.000
IREG setup, hold                          Trellis, speed 8     0.317, 0.258
Setup margin, 5.625 - 2.749 - 0.317       derived              2.559
Hold margin, 10.251 - 6.875 - 0.258       derived              3.118
========================================  ===================  ============

Neither margin depends on an input delay. The global clock delay moves the
data window against the clock, and setup is met at any global clock delay,
with 1.059 ns left at none, while hold is met up to 6.118 ns, twice the slow
end of the assumed range.

The transfer from the IREG to the fabric register is a half-cycle path inside
idx_clk. nextpnr takes every IOLOGIC register as clocked on the rising edge,
so its report times this path against a full period. The path is bounded
instead by the half-cycle check of ``make signoff-checks``: on each routed
seed, the clock-to-output of the IREG taken from the SDF, the route to the
fabric register, that register's setup and the routed skew between the two
clock pins must together fit in the time given below. ``make ioreg-check``
confirms in the packed netlist that each IREG drives exactly one fabric
register of idx_clk on its rising edge with no logic between, so the path is
a route alone. The time is derived below.

========================================  ===================  ============
Item                                      Source               ns
========================================  ===================  ============
Latest falling edge after the rising      ASIC, assumed        6.875
edge
Skew between registers on one global      assumed              0.300
network
Time for clock-to-output, route and       derived              5.325
setup, 12.500 - 6.875 - 0.300
========================================  ===================  ============

The SDF gives the IREG's clock-to-output as nextpnr's fixed 0.500 ns, against
0.364 ns in the Trellis database, and the fabric register's setup as zero.
The next word leaves the IREG at the following falling edge, at least
5.625 ns after the rising edge that takes the word, so the transfer's hold
is not at risk. The hold check of the sign-off times it as if it were
launched on the rising edge, which understates its hold slack by that half
period.

4 SDRAM
=======

The delay buffer is one 256 Mbit x16 SDR SDRAM (4 banks of 8,192 rows of 512
columns) at 100 MHz, CAS latency 3, full-page burst with burst terminate. The
timing figures below are assumed for a typical part and are held in
parameters of the controller.

==========  ===========  ===========================================
Parameter   Cycles       Figure
==========  ===========  ===========================================
tRCD        2            20 ns
tRP         2            20 ns
tRAS        5            45 ns
tRC         7            66 ns
tRFC        7            66 ns
tWR         2            2 clocks
tMRD        2            2 clocks
Refresh     8,192 in     64 ms, one each 780 cycles on average
Power-up    20,016       200 us plus 160 ns margin, CKE high, NOP
==========  ===========  ===========================================

4.1 Row layout
--------------

Carrier c owns bank c, and symbol j of that carrier is held in row j mod
8,192. The row is written and read as one burst of 424 words.

==========  ===============================================================
Column      Content
==========  ===============================================================
0 to 419    Indices, word i = {index of subcarrier 2i+1, index of 2i}
420         Symbol number j, bits 15:0
421         Symbol number j, bits 31:16
422         Flags: bit 0 valid, bit 1 length, bit 2 carrier, bit 3
            sequence, bit 4 checksum, bit 5 pilots (1 = check passed)
423         XOR of columns 0 to 422
==========  ===============================================================

A prefetched row is used only when its symbol number equals the one requested,
its valid flag is set and its column 423 matches.

4.2 Arbitration and resets
--------------------------

Records that find the record FIFO full, as before STATUS bit 5 is set, are
dropped without a row. IDX_RECORDS counts them, and IDX_ERRORS does not.

A captured row goes ahead of every prefetch read, and the reads take turns in
carrier order from the carrier after the one served last. A bank that is
bursting is passed over, so a write and a read of one bank never overlap. A
burst is never cut by a refresh. Once two refreshes are owed no new burst
starts, and the refresh follows within two bursts. A captured row waits at most
about 1,323 cycles (three bursts and two refreshes), against the 18.3 us after
which the record FIFO of 1,024 words could overflow.

Every prefetch request that the processing side accepts is answered by exactly
one pf_done. pf_ok clear means that the row failed a check of section 4.1, or
that it was not served, because the mem domain was reset or the request waited
4,095 processing cycles. No request is accepted while the processing side is in
reset.

The 200 us power-up wait and the mode register write happen once after
configuration. A reset of the mem domain alone ends a running burst with a
burst terminate, waits out tWR, tRAS and tRFC, precharges every bank and keeps
refreshing from the refresh credit for as long as the reset lasts, so the stored
rows survive as long as clk_mem runs.

4.3 Timing
----------

Every SDRAM output leaves a register in its own IOLOGIC cell on clk_mem. CKE
and the command leave OFS1P3BX registers, which power up set, so the part sees
command inhibit until the controller drives it. Bank, address, DQM and the
write data leave OFS1P3DX registers (OREG). Each data pin also has its own
enable register (OFS1P3BX on T, a TSREG) and an input register (IFS1P3DX, an
IREG). sdram_clk leaves an ODDRX1F with D0 = 0 and D1 = 1, so the part's clock
rises half a clk_mem period after the edge that launches its inputs, and each
command is sampled in the middle of its cycle. All of these cells sit on one
global network, so the global clock delay cancels and only the skew between
I/O registers remains. nextpnr times an IOLOGIC register with fixed figures
and leaves the path between the register and its pad untimed, so the budgets
below rest on the database and the assumed figures. The part's figures are
assumed for a 256 Mbit x16 part at CAS latency 3, and every board figure is
an assumed flight time of 0.6 ns per line with at most 0.1 ns between lines.

The inputs of the part are budgeted below. The part's clock rises between
7.458 ns and 9.236 ns after the launching clk_mem edge, and the command,
address and write data reach it between 4.211 ns after that edge and
13.037 ns after it, when the next word arrives.

========================================  ===================  ============
Item                                      Source               ns
========================================  ===================  ============
clk_mem period                            100 MHz              10.000
clk_mem falling edge, 45 to 55% duty      PLL_L, assumed       4.500 to
cycle                                                          5.500
clk_mem jitter at each edge               PLL_L, assumed       0.200
ODDRX1F clock to output                   Trellis, speed 8     0.739 to
                                                               0.743
OREG clock to output                      Trellis, speed 8     1.018
LVCMOS33 output buffer, 8 mA fast         Trellis, speed 8     1.819 to
                                                               2.193
Skew between I/O registers on one         assumed              0.300
global network
Flight time, mismatch between lines       board, assumed       0.600, 0.100
Setup of the part (tIS)                   part, assumed        1.500
Hold of the part (tIH)                    part, assumed        0.800
Setup margin, 7.458 - 4.211 - 1.500       derived              1.747
Hold margin, 13.037 - 9.236 - 0.800       derived              3.001
========================================  ===================  ============

The read data is budgeted below. The data of a READ launched on clk_mem edge
k is captured by the IREG on edge k + 4 (CAS latency plus one). A word driven
after one clock edge of the part is valid at the I/O register from 16.306 ns
to 21.879 ns after the clk_mem edge that produced that clock edge, so it is
taken on the second clk_mem edge after it.

========================================  ===================  ============
Item                                      Source               ns
========================================  ===================  ============
Clock of the part after clk_mem           derived above        7.458 to
                                                               9.236
Access time from clock (tAC, CL 3)        part, assumed        5.400
Output hold from the next clock (tOH)     part, assumed        3.000
Flight time, mismatch between lines       board, assumed       0.600, 0.100
LVCMOS33 input buffer                     Trellis, speed 8     0.921 to
                                                               0.970
IREG setup, hold                          Trellis, speed 8     0.317, 0.258
Skew and jitter of the capturing edge     assumed              0.500
Setup margin, 20.000 - 0.500 - 16.306 -   derived              2.877
0.317
Hold margin, 21.879 - 20.000 - 0.500 -    derived              1.121
0.258
========================================  ===================  ============

The read round trip R runs from a clk_mem edge at the ODDRX1F through its
output, the clock flight, the data flight and the input buffer to the input
register, and leaves out the part's own delays and the clock's duty cycle. Its
range on the figures above and the range that capture on edge k + 4 accepts
are given below, and the two read margins are the distances between them.

========================================  ===================  ============
Item                                      Source               ns
========================================  ===================  ============
R, least, 0.739 + 1.819 + 0.600 + 0.600   derived              4.579
- 0.100 + 0.921
R, most, 0.743 + 2.193 + 0.600 + 0.600    derived              5.206
+ 0.100 + 0.970
Least R accepted, 5.000 + 0.700 - 3.000   derived              3.458
+ 0.500 + 0.258
Most R accepted, 15.000 - 0.700 - 5.400   derived              8.083
- 0.500 - 0.317
========================================  ===================  ============

The SDRAM model of the testbenches delays the clock and the commands alike
and returns the data at once, so its delay is R. It has an ideal clock, a tAC
of 5.4 ns and a tOH of 2.7 ns, and the register models have no setup or hold,
so capture on edge k + 4 holds in simulation from T/2 - tOH = 2.3 ns to
1.5 T - tAC = 9.6 ns. The unit testbench runs at R = 5.0 ns, and ``make
unit-tb-sdram-window`` bounds R at 2.3 to 9.5 ns by running it at 2.4 and
9.5 ns, where it must pass, and at 2.2 and 9.7 ns, where it must fail. The
model's tOH is 0.3 ns shorter than the figure of the budget, and with it the
read hold margin is 0.821 ns.

The part releases the bus at most 5.4 ns (tHZ, assumed) after the clock edge
that follows the last read word, 25.236 ns after the reference clk_mem edge,
and a TSREG enable reaches the part's balls at least 0.763 + 2.113 + 0.600 -
0.500 ns after its own edge (Trellis, speed 8, TSREG and the output enable of
LVCMOS33). The enable must therefore rise no earlier than the clk_mem edge
after the one that takes the last read word, which leaves 7.740 ns, while the
same edge would drive against the part for 2.260 ns.

5 SPI register port
===================

The host port is an SPI slave, mode 0 (data sampled on the rising edge of
spi_sck, changed on the falling edge), most significant bit first, spi_sck up
to 10 MHz. A transfer starts when spi_cs_n falls and ends when it rises.

===========  ======================================================
Transfer     Bits after spi_cs_n falls
===========  ======================================================
Write        0x02, address[15:0], data[31:0]
Read         0x03, address[15:0], 8 turnaround bits, data[31:0]
===========  ======================================================

spi_miso is driven exactly while spi_cs_n is low, and low during the command,
address and turnaround bits. It changes between 23 and 54 ns after a rising
edge of spi_sck (section 5.1), because the port samples spi_sck through
synchronizers, and is stable at the next rising edge. A transfer with any other command byte, or cut short,
is ignored, and clocks after the last bit of a transfer are ignored. A write
takes effect when its last bit is sampled. An address outside the tables below
reads zero and ignores writes.

5.1 Timing
----------

spi_sck, spi_cs_n and spi_mosi are taken by one two-flop synchronizer on
clk_mem. Two clk_mem edges after the first stage sees spi_sck high, the port
takes the bit that the first stage took from spi_mosi on that same edge and
loads spi_miso. The budget below assumes that the host changes spi_mosi and
spi_cs_n on the falling edge of spi_sck within 5 ns of it and samples
spi_miso on the rising edge with 10 ns of setup and 5 ns of hold. Routed
figures are those of 66b90fb, seed 1, where the report gives 4.65 ns from the
spi_sck ball to its synchronizer and at most 5.13 ns from any clk_mem
flip-flop to a ball (irq_n), which bounds the spi_miso route.

========================================  ===================  ============
Item                                      Source               ns
========================================  ===================  ============
spi_sck period at 10 MHz                  interface            100.000
spi_mosi stable around the rising edge    host, assumed        45.000
at the balls
Pin-to-synchronizer skew between          routed, 66b90fb      4.702
spi_sck and spi_mosi, 4.653 of routing
and 0.049 of buffer spread
spi_mosi taken after spi_sck rises,       derived              -4.702 to
sampling and one late metastable                               24.702
resolution included
spi_mosi margin before and after          derived              40.298,
                                                               20.298
spi_miso change after spi_sck rises,      derived              23.135 to
0.921 + 20 + 0.395 + 1.819 at least,                           53.339
0.970 + 4.653 + 20 + 20 + 0.395 + 5.128
+ 2.193 at most
Board, spi_sck out and spi_miso back      board, assumed       2.000
Setup margin at the host, 100 - 53.339    derived              34.661
- 2.000 - 10.000
Hold margin at the host, 23.135 - 5.000   derived              18.135
========================================  ===================  ============

6 Registers
===========

6.1 Global registers
--------------------

Registers are 32 bits wide and live in the mem domain. Fields not listed read
zero. The global registers are listed below.

=======  ==============  ======  ===========  ==============================
Address  Name            Access  Reset        Content
=======  ==============  ======  ===========  ==============================
0x0000   ID              RO      0x47594131   Design identifier
0x0001   VERSION         RO      build        Image version, bit 31 set in
                                              the golden image
0x0002   CONTROL         RW      0x00000000   bit 0 hold proc in reset,
                                              bit 1 hold idx in reset
0x0003   STATUS          RO      -            bit 0 front-end clock present,
                                              bit 1 PLL_F lock, bit 2 PLL_H
                                              lock, bit 3 holdover active,
                                              bit 4 index bus up, bit 5
                                              SDRAM ready
0x0004   FAULT           RW1C    0x00000000   bit 0 index-bus loss, bit 1
                                              front-end clock loss, bit 2
                                              invalid record, bit 3
                                              prefetch miss, bit 4 sample
                                              FIFO error, bit 5 watchdog
0x0005   IRQ_MASK        RW      0x00000000   bits 5:0, irq_n is low while
                                              any FAULT bit with its mask
                                              bit is set
0x0006   SCRATCH         RW      0x00000000
0x0008   IDX_LATE        RW      0x00000040   Late threshold, idx_clk
                                              cycles, bits 15:0
0x0009   IDX_RECORDS     RO      0            Records captured, wrapping
0x000A   IDX_ERRORS      RO      0            Records stored invalid, wrapping
0x000B   PREFETCH_MISS   RO      0            Rows unusable when fetched
0x000C   REACQ_RATE      RW      0x000487A4   Largest position rate for the
                                              outward search, 2^-40 sample
                                              per sample (270 ns/s)
0x000D   OUTAGE          RO      0            Last front-end outage, in
                                              units of 2^10 mem cycles
0x000E   CORR_OWNER      RO      0            bits 1:0 carrier that holds
                                              or last held the correlator,
                                              bit 2 held
=======  ==============  ======  ===========  ==============================

FAULT bits 0 and 1 are set when the loss is seen and stay set, whatever is
written, until the loss has ended and every enabled carrier has reported cancel
mode in a later status copy. They are set only by the loss of a bus or clock
that was up, so before the first lock of the index bus and the first
confirmation of the front-end clock they stay clear, and STATUS bits 4 and 0
show the state. Bit 1 is set at the first of the holdover entry
(specification section 12.2) and the monitor's front-end loss (section 6.3).
Bit 4 is set by a receive overflow of the sample FIFO or by the processing
side finding it empty, as at every front-end loss. STATUS bit 0 is the front-end clock as confirmed by
the frequency monitor (section 6.3). OUTAGE counts from the loss until the
holdover ends and the clock is confirmed, and saturates.

6.2 Carrier registers
---------------------

Carrier c (0 to 3) has the block below at base 0x0100 (c + 1). A write to a
control field sends the carrier's control words to the processing domain as
one set of eleven words: the nine at offsets 0x00 to 0x08, CAR_DELAY_AGE as it
stands when the set is copied for transfer, and CAR_RATE. Once the sample
slots run, the set arrives there within 28 processing cycles of the write when no other set is owed, and within
300 cycles in any case. The carrier applies it at its next symbol boundary (n_b
of the specification), or at the set's stamp while it is not running. Before
the first sample after a processing reset the set waits in the processing
domain for the first slot. Status fields are copied out once per symbol, as
described in section 6.4.

======  ==============  ======  ===========  ====================================
Offset  Name            Access  Reset        Content
======  ==============  ======  ===========  ====================================
0x00    CAR_CONTROL     RW      0x00004000   bit 0 enable, bit 1 skip
                                             acquisition, bits 15:8 w (16 to
                                             128, taken in pass-through only)
0x01    CAR_DELAY       RW      0x00000000   Nominal round-trip delay, integer
                                             samples, bits 23:0
0x02    CAR_DELAY_FRAC  RW      0x00000000   Fraction of the starting position,
                                             bits 15:0, 2^-16 sample
0x03    CAR_RHO_INIT    RW      0x00000000   Initial position rate, signed
0x04    CAR_FREQ_INIT   RW      0x00000000   Initial NCO frequency, integer
                                             part, signed
0x05    CAR_GAIN_INIT   RW      0x00002000   Initial gain, bits 15:0 real and
                                             31:16 imaginary, 1.0 = 2^14
0x06    CAR_LOOP        RW      0xA942F873   kp_phi 3:0, ki_phi 7:4, kp_tau
                                             11:8, ki_tau 15:12, k_fll 19:16,
                                             m_conv 23:20, m_track 27:24,
                                             k_est 31:28
0x07    CAR_SEQUENCE    RW      0x02000040   n_fll 11:0, n_gear 27:16
0x08    CAR_THRESH      RW      0x2000080A   t_enter 5:0, t_exit 13:8,
                                             n_timeout 31:16 (in 4 symbols)
0x09    CAR_STATUS      RO      0            mode 1:0 (0 pass-through, 1
                                             acquire, 2 converge, 3 cancel),
                                             bit 2 row of the symbol last
                                             built invalid or failing its
                                             header check (specification
                                             11.3),
                                             bit 3 recovering (section 6.6)
0x0A    CAR_SUPP_B      RO      0            b_avg bits 47:16
0x0B    CAR_SUPP_A      RO      0            a_avg bits 47:16, signed
0x0C    CAR_POSITION    RO      0            Integer part of P
0x0D    CAR_FREQ        RO      0            NCO frequency, integer part
0x0E    CAR_RHO         RO      0            Position rate
0x0F    CAR_PIN         RO      0            Input power average
0x10    CAR_PRES        RO      0            Residual power average
0x11    CAR_ACQ_PEAK    RO      0            M(i*) bits 12:0, bit 31 detected
0x12    CAR_ACQ_TOTAL   RO      0            T, bits 22:0
0x13    CAR_ACQ_LAG     RO      0            Lag l of the peak, signed
0x14    CAR_ACQ_OFFSET  RO      0            Window offset O of the step,
                                             signed samples
0x15    CAR_ACQ_STEPS   RO      0            Correlator steps finished,
                                             wrapping
0x16    CAR_RESTARTS    RO      0            Watchdog and fault restarts,
                                             wrapping
0x17    CAR_DELAY_AGE   RO      0            Time since the last write of
                                             CAR_DELAY or the mem reset, in
                                             units of 327,680 mem cycles,
                                             saturating at 0xFFFFFFFF
0x18    CAR_RATE        RW      0x000000C1   bit 0 rate_on, bit 1 rate_hold,
                                             k_rate 7:4, rate_init 31:16
                                             (signed, 2^-48 turn per sample
                                             per symbol)
0x19    CAR_RATE_EST    RO      0            Doppler rate nu, signed 24
                                             bits extended to 32, 2^-56 turn
                                             per sample per symbol
======  ==============  ======  ===========  ====================================

CAR_PIN and CAR_PRES hold bits 33:2 of the power averages of the
specification (section 6.5).

CAR_DELAY_AGE counts in units of 2^16 nominal sample periods (3.2768 ms) and
restarts from 0 at every host write of CAR_DELAY, whatever the value, so a
write of the same delay counts as ranging again. The mem reset clears it. The
processing domain turns the age of each set into the origin of CAR_DELAY,
from which a start from the records bounds its search (specification sections
9.3 and 10.5).

Every value of the CAR_LOOP, CAR_THRESH and CAR_RATE fields is allowed. The
shifts that they set change the tracker's update time, and at their worst
values the update stays within the bound of specification section 7.8. The
loops are specified to converge only inside the supported region of
specification section 18.4, which holds the reset values, and settings outside
it are unsupported.

CAR_RATE controls the Doppler rate of specification section 7.9. It is a
control word, so a write to it sends the carrier's set, which carries it
after the other control words and CAR_DELAY_AGE. rate_init is loaded at a
start and at a timeout back to acquire mode (1 Hz/s is 810.6 units), and
rate_on, rate_hold and k_rate take effect at the next boundary like the other
fields. CAR_RATE_EST is a status word of section 6.4 (1 Hz/s is 207,526
units). A host of release 1.0, which neither writes CAR_RATE nor reads the
new words, works unchanged. The reset value of CAR_RATE turns the rate on
with a time constant of 60.4 s, and that of REACQ_RATE gives the search
bound of the largest delay rate. A host that writes REACQ_RATE keeps its own
value, so one that writes 0x00002AF3 keeps the search of release 1.0, which is
too short for an inclined orbit (specification section 18.5). Release 1.0's arithmetic is obtained with CAR_RATE bit 0 clear from the
carrier's start and REACQ_RATE at 0x00002AF3 (specification section 7.9).

6.3 Monitors and watchdog
-------------------------

The monitors run in the mem domain with the figures below.

==========================  ===============================================
Monitor                     Setting
==========================  ===============================================
Front-end window            2^17 mem cycles (1.31 ms)
Edges accepted per window   39,282 to 39,361 of clk_rx (+-1,000 ppm)
Front-end confirmed after   two consecutive good windows
Front-end loss              32 mem cycles without an edge
idx_clk loss                16 mem cycles without an edge
Watchdog limit              2^15 mem cycles (5.7 symbols) without a symbol
                            of a carrier
==========================  ===============================================

A front-end clock that keeps toggling outside the monitor's band clears
STATUS bit 0 and sets FAULT bit 1 but does not enter holdover, and the output
is then not specified until the clock is confirmed again.

The watchdog is active while the front-end clock is confirmed, no holdover is
in force and CONTROL bit 0 is clear. On expiry it sets FAULT bit 5 and sends
the carrier's configuration set with a restart, which a running carrier takes
at its next boundary, or 2,048 samples after the set arrives if no boundary
comes by then (specification section 10.4). It never writes a
register. An enabled carrier that is not running makes no status copies, so
the watchdog expires for it every 2^15 mem cycles and sets FAULT bit 5, but
no restart is counted.

6.4 Status copies
-----------------

Each carrier's nine status words, CAR_STATUS to CAR_PRES and CAR_RATE_EST,
are copied into the mem domain together, within 2 us of the carrier's symbol,
and a copy is shown only when all nine words are in, so no read ever mixes two
copies. A read of CAR_STATUS returns
the latest complete copy and opens a block read of that carrier. Until CAR_PRES
of the same carrier is read, every status word of the carrier reads from the
copy that CAR_STATUS returned, and a new read of CAR_STATUS opens a new block.
Outside a block read, every status word reads from the latest complete copy.
A copy that completes in the clk_mem cycle in which a read's address
completes counts as complete for that read.

A copy whose words may have changed while they were taken is dropped and made
again. The resets have the outcomes below.

=============================  ==============================================
Reset                          Status words
=============================  ==============================================
mem                            Read zero until the carrier's next copy
proc                           Read the reset state (zero) from 2 us after
                               the reset begins, until the carrier's next
                               copy after it ends
=============================  ==============================================

6.5 Collisions
--------------

Requests that can meet on one register or resource have the outcomes below.

==============================================  ============================
Case                                            Outcome
==============================================  ============================
Host write of 1 to a FAULT bit in the cycle     The bit stays set
the hardware sets it
Host write while a configuration transfer to    The transfer carries the
the processing domain is in flight              set as it was copied, and
                                                one more follows with the
                                                latest value of every word,
                                                so no write is lost and
                                                every transfer is a
                                                consistent set
Host write arriving in the symbol where the     Taken at the next boundary
previous write takes effect                     after it becomes visible, in
                                                write order
Watchdog expiry and host write of CAR_CONTROL   The register takes the host
in one cycle                                    value, and one transfer
                                                carries it with the restart,
                                                which the carrier applies
                                                first
Restart of a carrier that is not running        No effect, not counted
Host write of CAR_DELAY in the cycle in which   CAR_DELAY_AGE restarts from
its CAR_DELAY_AGE counts up                     0
Correlator result during a host read of the     Each word is from one step,
same carrier's result words                     but the words may come from
                                                two steps (section 6.6)
Carrier heartbeat in the expiry cycle           No expiry
Counter read in the cycle of an increment       The read includes every event
                                                up to the cycle the address
                                                completes
Status copy of a carrier during a block read    Shown once CAR_PRES is read
of its status words                             or CAR_STATUS is read again
Status strobes of several carriers together     Copied in turn, lowest
                                                carrier first
Status strobe of a carrier during its own copy  The copy is made again from
                                                the new words
==============================================  ============================

The SDRAM, index-bus and shared replica IFFT cases below complete the list of
requests that can meet.

==============================================  ============================
Case                                            Outcome
==============================================  ============================
Prefetch read of the row that is being written  The write goes first if its
                                                record is complete, and the
                                                read returns the new row;
                                                otherwise the read returns
                                                the old row with pf_ok clear
Refresh due during a burst                      The burst completes first
Every request of a symbol period due together   The write first, then the
                                                reads in turn
Two carriers wanting the correlator             Served in carrier order from
                                                the carrier after the last
                                                owner (specification 9)
Both carriers of a pair ready for the shared    The carrier granted less
replica IFFT at one step 0                      recently; carrier 0 (or 2)
                                                after the processing reset
                                                (specification 6.2)
Restart of a carrier in the cycle its frame     The frame is not granted and
could be granted                                the other carrier can take
                                                the step
==============================================  ============================

6.6 Acquisition results and restarts
------------------------------------

The correlator reports every finished search step on a shared result bus,
which carries the carrier, the detection, M(i*), T, the lag l and the window
offset O of specification section 9. The result crosses into the mem domain
as one word and is written into the owning carrier's CAR_ACQ_PEAK,
CAR_ACQ_TOTAL, CAR_ACQ_LAG and CAR_ACQ_OFFSET in that order, and
CAR_ACQ_STEPS counts the step in the cycle of the last word. A host that
reads the same CAR_ACQ_STEPS before and after the four words therefore has
the words of one step. The words of a new step are written within 1 us of
its result, and results are at least one capture of 3,072 samples apart,
because the correlator serves one carrier at a time.

CAR_RESTARTS counts the watchdog restarts that a running carrier took and
its entries into acquire mode after a fault. CORR_OWNER shows the
carrier that holds the correlator, or held it last, and is live. Bit 3 of
CAR_STATUS is live as well, and is not part of the status copy. It is set
for an enabled carrier from an index-bus or front-end loss, or from a
restart of the carrier, until the carrier reports cancel mode in a status
copy made after the loss has ended or after the restart, and it is cleared
when the carrier is disabled. The counters follow the collision rule of section 6.5.

The resets have the outcomes below.

=============================  ==============================================
Reset                          Acquisition registers
=============================  ==============================================
mem                            Result words and both counters read zero, and
                               a result in flight is lost
proc                           Result words and counts are kept, a result not
                               yet crossed is lost, and CORR_OWNER follows the
                               correlator's reset state
=============================  ==============================================

7 Golden image
==============

The golden image (specification section 13) keeps every pin, the LVDS framing
and the SPI protocol. Its output carries the input with the latency of the
field image, and zero samples during a front-end outage. The index bus is not
sampled, and the SDRAM pins are held idle with the clock and CKE low, the
command pins high, DQM high and the data bus released.

The registers of the units that the golden image leaves out keep their reset
values and ignore writes, and the status of those units reads as below.

==============================  ================================================
Register                        In the golden image
==============================  ================================================
VERSION                         Bit 31 set
Carrier blocks 0x0100 to        Every register at its reset value, writes
0x0419                          ignored, no status copy
IDX_LATE, REACQ_RATE            Reset value, writes ignored
IDX_RECORDS, IDX_ERRORS,        Zero
PREFETCH_MISS, CORR_OWNER
STATUS                          Bits 4 (index bus up) and 5 (SDRAM ready) zero
FAULT                           Bits 0, 2, 3 and 5 never set. Bit 1 is set on a
                                front-end loss and can be cleared once the clock
                                is back, because no carrier is enabled
==============================  ================================================

ID, CONTROL, SCRATCH, IRQ_MASK, OUTAGE and the other FAULT and STATUS bits
behave as in the field image.
