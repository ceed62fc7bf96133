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
9d8132e on its committed seed 1 (runs/release-1.0), unless a section names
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
driver is connected only to the A/B pair. The six front-end receive pairs
are terminated on die by the 100 ohm differential resistor of their bank 7
input buffers (DIFFRESISTOR=100 in the constraints, carried into the
bitstream), so the board places no resistor at these receivers. The
LVCMOS33 outputs are set to 8 mA with a fast slew rate.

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
rst_idx     idx_clk     rst_n low, CONTROL bit 1, idx_clk loss          18 idx_clk cycles after all end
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
(runs/timing-closure, section 2). One cell is placed by the flow itself:
flow/constraints/place.py, a pre-place script of every place and route of
gy_top, holds the DCSC's MODESEL register (modesel_q) in the first flip-flop
of the logic tile one row below the DCSC, for its 4.0 ns bound
(specification 12.2.3), and stops nextpnr if either cell is missing. The placement picture of the release
netlist (9d8132e) on the committed seed 1 is
runs/release-1.0/placement-9d8132e-seed1.png, in which each tile takes the
colour of the unit with most cells in it.

The placed cells per unit and device quadrant are listed below. The
quadrants split the logic tiles at their middle, between columns 62 and 63
and between rows 47 and 48, and the capacity counts 8 logic cells for each
logic tile. The table was made by make region-report
(tools/region_util.py) from the routed design of 9d8132e, seed 1.

====================  ======  ======  ======  ======  ======
Unit                  UL      UR      LL      LR      Device
====================  ======  ======  ======  ======  ======
Carrier 0             4,764   4,047   4,076   0       12,887
Carrier 1             1,748   3,535   2,898   4,653   12,834
Carrier 2             81      2,657   1,793   8,386   12,917
Carrier 3             2,501   3,273   2,723   4,399   12,896
Replica IFFT, pair 0  2,229   0       2,093   0       4,322
Replica IFFT, pair 1  1,964   0       2,207   155     4,326
Correlator            753     431     1,096   0       2,280
Memory                379     1,955   0       0       2,334
Host                  1,031   753     0       0       1,784
I/O and clocks        1,057   149     0       0       1,206
Other                 160     206     132     72      570
Logic cells           16,667  17,006  17,018  17,665  68,356
Capacity              20,496  20,832  20,984  21,328  83,640
Use                   81.3%   81.6%   81.1%   82.8%   81.7%
Block RAMs            53      28      37      31      149
Multipliers           49      16      27      25      117
====================  ======  ======  ======  ======  ======

Every quadrant is filled to between 81.1% and 82.8%. Carrier 2 keeps 65% of
its cells in the lower right, and the other carriers spread over three or
four quadrants. The worst clk_proc paths of the release run are long hops
inside one carrier rather than the nets between units of 66b90fb. On seed 1
the worst runs from carrier 2's copy of the sample strobe, 34 columns from
its loads, through its replica buffer (12.00 ns, 9.88 ns of it routing). On
seed 2 it runs from carrier 1's tracker to the multiplier that it feeds, 88
columns away, and back (11.84 ns). The memory unit sits in the upper right,
next to the SDRAM pins of the top banks.

5 Clock-domain crossings
========================

Every path between two clocks of the release netlist (9d8132e) is listed
below against its row of specification 12.4, with its routed figure in ns on
each of the four seeds, as ``make signoff-checks`` printed it in the release
run (tools/crossing_check.py). The routed figure is the longest path
delay plus the skew between the two clock nets where the clocks are related.
Where they are unrelated the path delay stands alone. A bound of "standard"
or "-" asks only that the path end on a synchronizer's first flop. nextpnr
timed 531 register inputs from another clock on each seed, and the check saw
558 with none missed. Every row met its bound on every seed, and every
synchronizer's first flop takes one register of the other clock. The idx, rx
and tx reset requests also take the rst_n pad through the same LUT. The check
counts that pad since the release, against the rst_n row of 12.4, and passed
it on seed 1 of the same netlist (77 lines), while seeds 2 to 4 were not
checked again. The clock
cells CLKDIVF, ECLKBRIDGECS, ECLKSYNCB and TRELLIS_ECLKBUF carry no delay in
the SDF, so the skews leave them out.

==================  ==========================================  ========  =====  =======  =======  =======  =======  =====================================
Clocks              Signal                                      Kind      Paths  Seed 1   Seed 2   Seed 3   Seed 4   Bound
==================  ==========================================  ========  =====  =======  =======  =======  =======  =====================================
rx -> tx            receive mark                                delay     1      0.921    1.144    1.176    1.089    4.17
rx -> tx            mark index and shift                        delay     34     1.328    1.339    1.416    1.342    50.00
rx -> proc          sample strobe alignment toggle              delay     1      1.657    1.454    1.489    1.460    4.17
tx -> proc          transmit phase toggle                       delay     1      1.367    1.178    1.308    1.308    4.17
rx -> proc          sample FIFO, 8 entries                      sync      4      1.483    1.487    1.487    1.516    standard
proc -> rx          sample FIFO, 8 entries                      sync      4      0.690    0.679    0.582    0.935    standard
rx -> proc          sample FIFO overflow                        sync      1      1.483    1.460    1.331    1.321    -
proc -> rx          processing reset, receive side              sync      1      1.543    0.836    0.951    1.538    -
proc -> tx          transmit enable                             sync      1      0.759    0.957    0.514    0.814    -
tx -> proc          transmit reset, processing side             sync      1      1.354    1.311    1.557    1.403    -
proc -> tx edge     edge-clock stop                             delay     1      7.650    6.409    5.839    7.646    12.50
proc -> tx edge     divider reset, word alignment               delay     2      5.498    5.926    4.649    6.333    12.50
hold -> proc        select handshake                            sync      1      0.937    0.971    0.941    0.943    -
hold -> PLL_F       select copy for the release                 protocol  1      1.353    1.591    1.194    0.914    two more flops back to hold
PLL_F -> hold       release copy, rising-edge toggle            sync      2      1.417    2.297    1.203    1.197    -
hold -> proc clock  DCSC select                                 delay     2      3.117    3.322    3.414    4.022    12.50
hold -> proc clock  DCSC MODESEL                                delay     1      3.420    2.699    1.438    1.636    4.00
hold -> tx edge     bridge select, edge-clock stop, gear reset  delay     8      6.273    5.358    5.749    6.712    12.50
hold -> rx edge     receive divider reset and stop              delay     3      3.791    3.910    5.442    3.653    12.50
rx -> hold          beacon (clk_rx / 4)                         sync      1      0.922    0.941    0.917    0.922    -
hold -> mem         holdover status                             sync      1      10.345   11.840   10.904   10.781   -
mem -> hold         frequency confirmation, PLL_F lock          sync      1      -6.642   -6.932   -6.863   -5.570   -
idx -> mem          records (1,024 x 16)                        sync      13     1.164    1.122    1.127    1.425    -
mem -> idx          records (1,024 x 16)                        sync      13     1.358    1.211    1.178    1.431    -
idx -> mem          record descriptors (4 x 49)                 sync      5      1.373    1.149    1.177    1.378    -
mem -> idx          record descriptors (4 x 49)                 sync      5      1.125    1.177    1.436    1.400    -
idx -> mem          record stored, record invalid               sync      2      0.974    1.138    0.922    1.283    -
mem -> idx          record stored, record invalid               sync      2      0.941    1.257    1.372    1.115    -
idx -> mem          reload after an idx reset                   sync      1      0.967    0.775    1.156    0.918    -
mem -> idx          reload after an idx reset                   sync      1      1.115    0.970    1.382    0.913    -
mem -> idx          invalid record count                        sync      1      0.775    0.908    1.079    0.913    -
idx -> mem          invalid record count                        sync      1      0.943    0.956    0.775    0.914    -
idx -> mem          clock monitor dividers                      sync      1      0.853    0.764    0.974    1.122    -
rx -> mem           clock monitor dividers                      sync      1      0.914    0.775    0.918    1.866    -
idx -> proc         record stamps (8 x 34)                      sync      6      1.018    0.973    1.578    1.105    -
proc -> idx         record stamps (8 x 34)                      sync      6      0.957    1.123    0.943    1.935    -
idx -> proc         bus up                                      sync      1      1.327    0.927    1.380    0.943    -
idx -> mem          bus up                                      sync      1      1.196    0.974    1.008    1.008    -
mem -> proc         index clock lost                            sync      1      1.156    1.116    1.395    1.216    16 mem cycles without an edge
mem -> proc         configuration words per carrier             protocol  3      1.575    1.611    1.391    1.657    slot held until the acknowledge falls
mem -> proc         configuration words per carrier             sync      1      1.336    1.164    1.035    1.115    slot held until the acknowledge falls
proc -> mem         configuration words per carrier             sync      1      1.161    1.148    1.346    1.539    slot held until the acknowledge falls
mem -> proc         REACQ_RATE and OUTAGE, 64 bits              protocol  32     1.469    1.427    1.622    1.313    -
mem -> proc         REACQ_RATE and OUTAGE, 64 bits              sync      1      1.237    1.116    1.412    1.257    -
proc -> mem         REACQ_RATE and OUTAGE, 64 bits              sync      1      1.107    1.158    1.831    0.967    -
proc -> mem         status strobe per carrier                   sync      4      1.320    1.501    1.432    1.401    -
mem -> proc         status strobe per carrier                   sync      4      1.325    1.424    1.320    1.152    -
proc -> mem         status words per carrier                    delay     876    4.776    4.692    4.236    4.427    40.00
proc -> mem         proc reset                                  sync      1      1.834    1.900    2.240    1.646    drops a status copy
proc -> mem         reload after a proc reset                   sync      1      1.316    1.254    0.967    0.908    -
mem -> proc         reload after a proc reset                   sync      1      1.056    0.922    1.214    0.970    -
proc -> mem         sample FIFO error                           sync      1      1.230    1.182    1.631    1.388    -
mem -> proc         sample FIFO error                           sync      1      1.214    1.168    1.181    1.117    -
proc -> mem         carrier restart pulses                      sync      4      1.161    1.333    1.122    1.017    -
mem -> proc         carrier restart pulses                      sync      4      1.222    1.245    1.656    1.122    -
proc -> mem         correlator step result, 72 bits             protocol  72     1.963    1.423    1.406    1.853    -
proc -> mem         correlator step result, 72 bits             sync      1      1.258    0.922    0.929    1.270    -
mem -> proc         correlator step result, 72 bits             sync      1      1.012    0.785    1.127    0.967    -
proc -> mem         correlator owner, 3 bits                    skew      3      0.623    0.218    0.343    0.388    10.00
mem -> idx          IDX_LATE                                    protocol  16     1.235    1.206    1.318    1.187    -
mem -> idx          IDX_LATE                                    sync      1      1.202    1.113    1.157    1.146    -
idx -> mem          IDX_LATE                                    sync      1      1.122    0.937    1.247    0.958    -
proc -> mem         prefetch requests                           sync      4      1.600    1.307    1.338    1.320    -
proc -> mem         prefetch requests                           protocol  128    2.040    1.663    2.051    1.608    -
mem -> proc         prefetch requests                           sync      4      1.626    1.165    1.351    1.101    -
proc -> mem         prefetch flush after a proc reset           sync      1      1.830    1.666    2.145    1.150    -
mem -> proc         prefetch flush after a proc reset           sync      1      1.555    1.654    1.210    1.127    -
mem -> proc         prefetch data (512 x 18) per carrier        sync      48     2.149    1.682    1.581    1.426    -
proc -> mem         prefetch data (512 x 18) per carrier        sync      48     2.578    1.847    1.967    1.616    -
mem -> proc         controller serving                          sync      1      1.427    1.130    1.111    0.967    -
mem -> proc         reset requests                              sync      1      1.766    1.356    1.225    1.237    -
mem -> idx          reset requests                              sync      1      1.221    1.252    1.453    1.252    -
hold -> rx          reset request, front end absent             sync      1      1.057    1.057    1.321    1.253    -
proc -> tx          reset request, transmit held                sync      1      0.668    0.843    0.825    0.855    -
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
Index bus                   interface 3.5                     2.559         3.118
SDRAM, inputs of the part   interface 4.3                     1.747         3.001
SDRAM, read data            interface 4.3                     2.877         1.121
SPI, spi_miso at the host   interface 5.1                     34.661        18.135
Configuration flash         section 7                         193.333       see section 7
==========================  ================================  ============  ============

The SDRAM and index-bus budgets are written for the pins as the RTL builds
them, each in its own IOLOGIC register. The index bus is taken on the falling
edge of idx_clk with no input delay and handed to a fabric register on the
next rising edge, and the SDRAM read data on the fourth clk_mem edge after its
READ. nextpnr times the index bus's half-cycle transfer against a full
period, so the half-cycle check of make signoff-checks bounds it on each
routed seed (interface 3.5). On seed 1 of b8637e8, the only seed of that RTL
routed, the longest transfer, from idx_sor, took 3.761 ns of its 5.325 ns
(runs/idx-falling-edge). make budget-check reads the pin register edge
and the absence of an input delay from the index capture's RTL, and tAC and
tOH from the SDRAM model of the testbenches, so a change to either fails the
check until the budget follows it. It also runs the check on copies with one
figure changed, each of which must fail.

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

nextpnr's own hold report relates no two clocks of this design, so hold is
analysed from each seed's SDF (specification 17.2.1). nextpnr reports neither
the delay nor the skew of a global network, so the skews of section 5 hold
only the routes into the global buffers. It times an I/O register with fixed
figures and never the path to its pad, so the SDRAM and index-bus budgets of
section 6 rest on the database and on assumed figures. It takes every IOLOGIC
register as clocked on the rising edge, so the index bus's transfer from its
falling-edge registers to the fabric is bounded by the half-cycle check
instead of nextpnr's report. The transfer inside the LVDS gearing is not a
routed path.
The clock primitive behaviour of specification section 12.2.4 and the assumed
device figures of section 16 were not found in any Lattice document that was
reached.
