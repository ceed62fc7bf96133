.. ==========================================================================
.. handoff.rst : pins, clocks, resets, floorplan and timing of the device
.. ==========================================================================

======================================
Four-Carrier Echo Canceller: Hand-off
======================================

1 Design
========

The canceller is one LFE5U-85F-8BG381, speed grade 8, configured from a
128 Mbit SPI flash that holds a field image and a golden image. The front-end
LVDS input sits on the left side (bank 7) and the demodulator LVDS output on
the right side (bank 2), both at 2.5 V. The SDRAM, the index bus, the host
port, the local oscillator and the reset share the two top banks at 3.3 V.
Three PLLs make the processing, transmit and memory clocks, and the receive
clocks come from the front-end clock pair.

The routed figures in this document are those of the release netlist of
22cbafc on its committed seed 1 (runs/release-1.0), unless a section names
another seed or 66b90fb, the last netlist routed before the I/O registers
(runs/pnr-main, section 3).

2 Pins and banks
================

2.1 Banks
---------

Each bank in use carries one supply. Banks 3 and 6 carry no port, and bank 8
holds only the dedicated configuration pins of the flash.

.. include:: banks_table.rst

2.2 Ports
---------

Every port has its ball, bank, supply and I/O standard below. The table and
the constraint file are both generated from the one pin table, and make
pins-check holds the table against the package database of Project Trellis.
Each LVDS output sits on the A/B pair of its bank, because the ECP5 and
ECP5-5G sysIO Usage Guide (sysIO Buffer Overview) states that the true LVDS
driver is connected only to the A/B pair. The LVCMOS33 outputs are set to
8 mA with a fast slew rate.

.. include:: pins_table.rst

3 Clocks and resets
===================

3.1 PLLs
--------

The PLLs are placed on fixed sites and set as below, with the limits and
their sources given in specification section 12.1. The fourth PLL (lower
left) is free.

=====  ============  ============  ===  ==========  =======  ===========================
PLL    Site          Reference     PFD  Feedback    VCO      Outputs
=====  ============  ============  ===  ==========  =======  ===========================
PLL_F  X125/Y4, UR   clk_rx,       40   CLKOS / 2   480 MHz  CLKOP / 2 = 240 MHz,
                     120 MHz / 3                             CLKOS / 6 = 80 MHz
PLL_H  X124/Y94, LR  osc_25m,      5    CLKOS / 16  480 MHz  CLKOP / 2 = 240 MHz,
                     25 MHz / 5                              CLKOS / 6 = 80 MHz
PLL_L  X1/Y4, UL     osc_25m,      25   CLKOP / 4   600 MHz  CLKOP / 6 = 100 MHz
                     25 MHz / 1
=====  ============  ============  ===  ==========  =======  ===========================

osc_25m enters on the input pin of the upper-left PLL (ball A6). The 80 MHz outputs of PLL_F and PLL_H meet in the DCSC that makes clk_proc,
and the 240 MHz outputs in the ECLKBRIDGECS of the right side.

3.2 Clock networks
------------------

nextpnr promoted the nets below at 66b90fb, seed 1. Six DCCA of 56, one DCSC
of 2, one ECLKBRIDGECS of 2, two ECLKSYNCB of 10 and two CLKDIVF of 4 are
used.

==================  =========  ==================================  ==========================
Net                 MHz        Driver                              Network
==================  =========  ==================================  ==========================
pll_f_proc          80         PLL_F CLKOS                         global 0
clk_hold            80         PLL_H CLKOS                         global 1
clk_tx              120        CLKDIVF, right side                 global 2
clk_rx              120        CLKDIVF, left side                  global 3
idx_clk             80         ball B11 (PCLKT0_0)                 global 4
clk_mem             100        PLL_L CLKOP                         global 5
clk_proc            80         DCSC of pll_f_proc and clk_hold     global 6
clk_rx_edge         240        fe_clk_p through ECLKSYNCB          bank 7 ECLK0, dedicated
clk_tx_edge         240        ECLKBRIDGECS through ECLKSYNCB      bank 2 ECLK0, dedicated
==================  =========  ==================================  ==========================

The log shows a dedicated-routing attempt for each edge-clock source (the
bridge output, both PLL outputs of 240 MHz, fe_clk_p and both edge clocks)
and no warning, but it does not state the outcome of each attempt, so it does
not show that every edge clock was routed on dedicated wires. nextpnr reports neither the delay nor the skew
of a global network, so every budget that needs them takes the assumed
figures of specification section 16.

3.3 Resets
----------

Every domain has its own reset generator. It takes the request through two
flip-flops on the domain's clock and holds the reset for 16 cycles after the
synchronized request ends, so a reset is released 18 of its own clock cycles
after its request ends. A reset can only be asserted or released while its
clock runs. The requests and releases are listed below, and what each reset
alone does is given in specification section 12.5.

==========  ==========  ==============================================  ==========================================
Reset       Clock       Requested by                                    Released
==========  ==========  ==============================================  ==========================================
rst_hold    clk_hold    rst_n low, PLL_H unlocked                       18 clk_hold cycles after both end
rst_mem     clk_mem     rst_n low, PLL_L unlocked                       18 clk_mem cycles after both end
rst_rx      clk_rx      rst_n low, front-end clock absent               18 clk_rx cycles after both end
rst_proc    clk_proc    rst_n low or PLL_H unlocked (through a          18 clk_proc cycles after the request,
                        sequence reset on clk_proc), CONTROL bit 0      then through one registered copy per
                                                                        carrier, shared IFFT and the rest
rst_tx      clk_tx      rst_n low, transmit start not yet released by   18 clk_tx cycles after both end
                        the clk_proc sequence
rst_idx     idx_clk     rst_n low, CONTROL bit 1                        18 idx_clk cycles after both end
==========  ==========  ==============================================  ==========================================

The edge-clock dividers are started with their edge clocks stopped. On the
receive side the CLKDIVF reset is released 8 clk_hold cycles after rst_hold
ends and the ECLKSYNCB stop 16 cycles after it. On the transmit side the
clk_proc sequence releases the CLKDIVF reset after 16 cycles, the ECLKSYNCB
stop 8 cycles later and the transmit reset request 16 cycles after that.

4 Floorplan
===========

The flow places without region constraints, because no region set both
legalised and routed better than the unconstrained static placer
(runs/timing-closure, section 2). The placement picture of the release
netlist (22cbafc) on the committed seed 1 is
runs/release-1.0/placement-22cbafc-seed1.png, in which each tile takes the
colour of the unit with most cells in it.

The placed cells per unit and device quadrant are listed below. The
quadrants split the logic tiles at their middle, between columns 62 and 63
and between rows 47 and 48, and the capacity counts 8 logic cells for each
logic tile. The table was made by make region-report
(tools/region_util.py) from the routed design of 22cbafc, seed 1.

====================  ======  ======  ======  ======  ======
Unit                  UL      UR      LL      LR      Device
====================  ======  ======  ======  ======  ======
Carrier 0             3,801   3,436   540     5,067   12,844
Carrier 1             807     2,635   5,594   3,783   12,819
Carrier 2             662     2,068   4,118   6,071   12,919
Carrier 3             4,714   3,726   2,359   2,074   12,873
Replica IFFT, pair 0  2,471   0       1,847   2       4,320
Replica IFFT, pair 1  1,692   36      2,520   77      4,325
Correlator            1,320   982     0       0       2,302
Memory                0       2,367   0       0       2,367
Host                  47      1,168   0       589     1,804
I/O and clocks        838     375     0       0       1,213
Other                 140     290     96      46      572
Logic cells           16,492  17,083  17,074  17,709  68,358
Capacity              20,496  20,832  20,984  21,328  83,640
Use                   80.5%   82.0%   81.4%   83.0%   81.7%
Block RAMs            54      29      44      22      149
Multipliers           42      23      27      25      117
====================  ======  ======  ======  ======  ======

Every quadrant is filled to between 80.5% and 83.0%. No carrier keeps more
than half of its cells in one quadrant, so the worst clk_proc paths of the
release run are long hops inside one carrier rather than the nets between
units of 66b90fb. On seeds 1 and 4 the worst runs from a register of carrier
2's tracker to the multiplier that it feeds, placed 67 and 71 columns away,
and back (11.72 ns on seed 1, 8.26 ns of it routing). On seed 3, which
missed, it runs from the residual feed's write pointer of carrier 3 through a
LUT placed 58 columns away and back (13.62 ns, 11.20 ns of it routing). The
memory unit sits in the upper right, next to the SDRAM pins of the top
banks.

5 Clock-domain crossings
========================

Every path between two clocks of the release netlist (22cbafc) is listed
below against its row of specification 12.4, with its routed figure in ns on
each of the four seeds, as ``make signoff-checks`` printed it with the checks
of 4e3c11b (tools/crossing_check.py). The routed figure is the longest path
delay plus the skew between the two clock nets where the clocks are related.
Where they are unrelated the path delay stands alone. A bound of "standard"
or "-" asks only that the path end on a synchronizer's first flop. nextpnr
timed 528 register inputs from another clock on each seed, and the check saw
558 with none missed. Every row met its bound on every seed. The clock cells
CLKDIVF, ECLKBRIDGECS, ECLKSYNCB and TRELLIS_ECLKBUF carry no delay in the
SDF, so the skews leave them out. Seed 3 missed clk_proc setup, and its
crossings are given for completeness.

==================  ==========================================  ========  =====  =======  =======  =======  =======  =====================================
Clocks              Signal                                      Kind      Paths  Seed 1   Seed 2   Seed 3   Seed 4   Bound
==================  ==========================================  ========  =====  =======  =======  =======  =======  =====================================
rx -> tx            receive mark                                delay     1      1.082    1.503    1.109    1.144    4.17
rx -> tx            mark index and shift                        delay     34     1.327    1.319    1.342    1.328    50.00
rx -> proc          sample strobe alignment toggle              delay     1      1.321    1.709    1.321    1.483    4.17
tx -> proc          transmit phase toggle                       delay     1      1.341    1.308    1.371    1.322    4.17
rx -> proc          sample FIFO, 8 entries                      sync      4      1.483    1.503    1.487    1.520    standard
proc -> rx          sample FIFO, 8 entries                      sync      4      0.694    0.702    0.693    0.505    standard
rx -> proc          sample FIFO overflow                        sync      1      1.460    1.502    1.468    1.483    -
proc -> rx          processing reset, receive side              sync      1      1.451    1.485    1.475    1.232    -
proc -> tx          transmit enable                             sync      1      0.557    0.570    0.840    0.957    -
tx -> proc          transmit reset, processing side             sync      1      1.175    1.313    1.367    1.540    -
proc -> tx edge     edge-clock stop                             delay     1      7.190    5.970    4.233    6.894    12.50
proc -> tx edge     divider reset, word alignment               delay     2      5.819    5.516    4.738    5.966    12.50
hold -> proc        select handshake                            sync      1      1.015    0.941    1.142    0.974    -
hold -> PLL_F       select copy for the release                 protocol  1      0.967    1.255    1.426    0.918    two more flops back to hold
PLL_F -> hold       release copy, rising-edge toggle            sync      2      0.970    1.388    1.145    0.941    -
hold -> proc clock  DCSC select                                 delay     2      3.622    3.931    3.147    4.148    12.50
hold -> proc clock  DCSC MODESEL                                delay     1      2.257    1.963    1.954    2.823    4.00
hold -> tx edge     bridge select, edge-clock stop, gear reset  delay     8      5.945    5.302    4.896    6.140    12.50
hold -> rx edge     receive divider reset and stop              delay     3      5.095    3.524    5.217    4.732    12.50
rx -> hold          beacon (clk_rx / 4)                         sync      1      0.957    0.771    1.136    0.775    -
hold -> mem         holdover status                             sync      1      11.138   10.952   11.026   10.273   -
mem -> hold         frequency confirmation, PLL_F lock          sync      1      -7.897   -4.516   -6.321   -5.946   -
idx -> mem          records (1,024 x 16)                        sync      14     1.417    1.560    1.457    1.568    -
mem -> idx          records (1,024 x 16)                        sync      14     1.639    1.550    1.358    1.641    -
idx -> mem          record descriptors (4 x 49)                 sync      6      1.373    1.436    1.444    1.444    -
mem -> idx          record descriptors (4 x 49)                 sync      6      1.532    1.914    1.372    1.408    -
idx -> mem          record stored, record invalid               sync      2      1.110    0.970    1.111    1.161    -
mem -> idx          record stored, record invalid               sync      2      1.054    1.352    1.109    1.111    -
idx -> mem          reload after an idx reset                   sync      1      1.116    1.127    0.771    1.599    -
mem -> idx          reload after an idx reset                   sync      1      0.939    1.142    0.915    1.364    -
mem -> idx          invalid record count                        sync      1      0.918    1.165    1.225    1.158    -
idx -> mem          invalid record count                        sync      1      0.913    0.915    1.223    0.913    -
idx -> mem          clock monitor dividers                      sync      1      0.941    1.116    0.764    0.977    -
rx -> mem           clock monitor dividers                      sync      1      1.104    0.764    0.911    0.937    -
idx -> proc         record stamps (8 x 34)                      sync      7      1.242    1.446    1.364    1.426    -
proc -> idx         record stamps (8 x 34)                      sync      7      1.377    1.646    1.231    1.428    -
idx -> proc         bus up                                      sync      1      0.764    0.990    1.422    1.402    -
idx -> mem          bus up                                      sync      1      0.963    0.914    0.994    1.377    -
mem -> proc         index clock lost                            sync      1      0.973    1.427    1.167    1.112    16 mem cycles without an edge
mem -> proc         configuration words per carrier             protocol  3      1.379    1.603    1.150    1.573    slot held until the acknowledge falls
mem -> proc         configuration words per carrier             sync      1      0.908    0.998    0.941    0.927    slot held until the acknowledge falls
proc -> mem         configuration words per carrier             sync      1      1.117    1.164    0.970    0.937    slot held until the acknowledge falls
mem -> proc         REACQ_RATE and OUTAGE, 64 bits              protocol  32     1.388    1.220    1.325    1.177    -
mem -> proc         REACQ_RATE and OUTAGE, 64 bits              sync      1      0.974    1.186    0.930    0.963    -
proc -> mem         REACQ_RATE and OUTAGE, 64 bits              sync      1      1.160    1.211    0.936    0.939    -
proc -> mem         status strobe per carrier                   sync      4      1.169    0.936    1.321    1.196    -
mem -> proc         status strobe per carrier                   sync      4      1.108    1.178    1.018    1.584    -
proc -> mem         status words per carrier                    delay     876    4.881    4.818    4.557    4.769    40.00
proc -> mem         proc reset                                  sync      1      2.108    1.863    1.552    1.366    drops a status copy
proc -> mem         reload after a proc reset                   sync      1      1.122    1.110    1.183    0.927    -
mem -> proc         reload after a proc reset                   sync      1      0.956    0.939    0.908    0.913    -
proc -> mem         sample FIFO error                           sync      1      1.116    1.176    1.718    0.967    -
mem -> proc         sample FIFO error                           sync      1      1.121    1.109    0.915    1.147    -
proc -> mem         carrier restart pulses                      sync      4      1.261    1.371    1.214    1.649    -
mem -> proc         carrier restart pulses                      sync      4      1.359    1.194    1.241    1.432    -
proc -> mem         correlator step result, 72 bits             protocol  72     1.631    1.420    1.750    1.606    -
proc -> mem         correlator step result, 72 bits             sync      1      0.771    1.122    1.119    1.108    -
mem -> proc         correlator step result, 72 bits             sync      1      0.939    0.941    0.920    1.331    -
proc -> mem         correlator owner, 3 bits                    skew      3      0.300    0.377    0.464    0.571    10.00
mem -> idx          IDX_LATE                                    protocol  16     1.214    1.322    1.196    1.647    -
mem -> idx          IDX_LATE                                    sync      1      1.018    1.202    0.984    1.228    -
idx -> mem          IDX_LATE                                    sync      1      0.915    1.164    0.853    1.235    -
proc -> mem         prefetch requests                           sync      4      0.931    1.351    1.318    1.142    -
proc -> mem         prefetch requests                           protocol  128    1.824    1.968    1.895    2.036    -
mem -> proc         prefetch requests                           sync      4      1.001    1.523    1.130    1.547    -
proc -> mem         prefetch flush after a proc reset           sync      1      1.299    2.002    1.765    1.828    -
mem -> proc         prefetch flush after a proc reset           sync      1      1.494    1.494    1.191    1.641    -
mem -> proc         prefetch data (512 x 18) per carrier        sync      52     1.555    1.895    1.482    2.055    -
proc -> mem         prefetch data (512 x 18) per carrier        sync      52     1.702    2.241    1.828    2.098    -
mem -> proc         controller serving                          sync      1      1.221    1.353    0.908    1.176    -
mem -> proc         reset requests                              sync      1      1.057    1.434    1.366    1.635    -
mem -> idx          reset requests                              sync      1      1.425    1.237    1.247    1.504    -
hold -> rx          reset request, front end absent             sync      1      1.243    1.078    1.078    1.057    -
proc -> tx          reset request, transmit held                sync      1      1.003    0.678    0.843    0.849    -
==================  ==========================================  ========  =====  =======  =======  =======  =======  =====================================

6 Interface timing
==================

Each external interface has its budget at the balls in the interface
specification, and the configuration flash has its budget in section 7. The
least margin of each is listed below. make budget-check recomputes every
derived figure of these budgets from the figures that enter it
(tools/io_budget.py) and fails where a document does not show the result, so
a changed figure is entered there and in the budget together.

==========================  ================================  ============  ============
Interface                   Section                           Setup, ns     Hold, ns
==========================  ================================  ============  ============
Front-end LVDS input        interface 2.1                     0.472         0.472
Demodulator LVDS output     interface 2.2                     0.582         0.582
Index bus                   interface 3.5                     7.959         -1.032
SDRAM, inputs of the part   interface 4.3                     1.747         3.001
SDRAM, read data            interface 4.3                     2.877         1.121
SPI, spi_miso at the host   interface 5.1                     34.661        18.135
Configuration flash         section 7                         193.333       see section 7
==========================  ================================  ============  ============

The SDRAM and index-bus budgets are written for the pins as the RTL builds
them, each in its own IOLOGIC register. The index bus is taken on the rising
edge of idx_clk behind 59 taps of input delay, and the SDRAM read data on the
fourth clk_mem edge after its READ. The index bus fails hold at the slow end
of the assumed global clock delay, which is a known issue of the release.
make budget-check reads the tap count from the RTL and tAC and tOH from the
SDRAM model of the testbenches, so a change to either fails the check until
the budget follows it. It also runs the check on copies with one figure
changed, each of which must fail.

7 Configuration flash
=====================

The device loads its image from the flash through its master SPI port at
power-up and does not access the flash afterwards. The bitstream sets no
configuration clock frequency, so the device's default is used. The flash
changes its output on the falling edge of the clock and the device takes it
on the rising edge. The budget is given below, with the figures of
specification section 16.

========================================  ===================  ============
Item                                      Source               ns
========================================  ===================  ============
Half period of the 2.4 MHz clock          device, assumed      208.333
Flash output valid after the falling      flash, assumed       8.000
edge
Board, clock out and data back            board, assumed       2.000
Setup at the device                       device, assumed      5.000
Setup margin, 208.333 - 8 - 2 - 5         derived              193.333
========================================  ===================  ============

The flash holds its output until its next falling edge, a half period after
the device takes it, so hold is not at risk at this clock. At 2.4 MHz the
field bitstream of 66b90fb (1,717,572 bytes) loads in 5.73 s and the golden
image with its pad (1,930,295 bytes) in 6.43 s, so a failed field load is
followed by up to about 12 s without an image. The requirements set no
loading time. A faster clock needs the flash's and the data sheet's figures
before the budget above is redone.

8 Not covered
=============

nextpnr gives no hold analysis for the device and reports neither the delay
nor the skew of a global network, so no routed figure in this document is a
hold bound. The SDRAM and index-bus budgets are written for I/O registers
that the netlist of 66b90fb does not have, and their routed figures are
confirmed in the final run. The clock primitive behaviour of specification
section 12.2.4 and the assumed device figures of section 16 were not found in
any Lattice document that was reached.
