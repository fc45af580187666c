.. ==========================================================================
.. integration.rst : placing the block in the instrument ASIC
.. ==========================================================================

============================
Ariege-PMR integration notes
============================

Ariege-PMR is the NVDIMM-P module responder of the DIMM validation
instrument. The instrument ASIC contains two copies of its top level,
pmr_top, one for each emulated module slot. Each copy is a hard block in
ASAP7 that runs at 1.067 GHz (937 ps). It holds eight byte lanes (pmr_lane,
u_lane0 to u_lane7) in a row along its south edge, nine SRAM macros and the
control core. It meets the chip's PHY on the south edge, the command port
on the west edge and APB3 on the north edge. Ports, registers and cycle
relations are given in the Ariege-PMR interface datasheet, and the design
in the Ariege-PMR specification.

Every figure below names its run. The figures are those of release 1.1.
The lane figures come from run lane-route-09, which is signed off. The top
figures come from run top-route-08, whose sign-off is open on slack alone
(section 9), and from flat timing of top-route-08, which times the top with
every lane copy and its own extraction. Both copies in the chip use the
same views.

Release 1.1 changes the cells of the tx path and leaves the RTL unchanged.
The lane's tx launch registers, its tx clock gate and its tx port buffers,
and the top's tx port buffers, use LVT or SLVT cells. The per-bit deskew of
the top's tx port buffers picks among seven measured buffers (run record
top-deskew-01). Flat timing of the tx window at SS now gives +4.1 ps of
setup and +3.7 ps of hold (+4.1 and +18.1 ps at FF). Through the lane views
the window still misses, by 24.5 ps of setup and 24.8 ps of hold at SS in
functional mode, which is the tool row of section 9.2.


1 Placement
===========

1.1 Outline and orientation
---------------------------

Each copy has the outline below (top-route-08).

=================== ============================================================
Item                Value
=================== ============================================================
outline             824.256 x 190.080 um, 156,674.6 um2
two copies          313,349.2 um2
core rows           1.08 um inside the outline on every side
lanes               eight of 90.342 x 46.440 um, all in R0, lower edge at
                    y = 4.32 um
SRAMs               eight fakeram_256x128 (16.72 x 84.0 um) in two clusters,
                    one fakeram7_256x32 in the middle
=================== ============================================================

A copy may be placed in R0, MX, MY or R180. In these orientations every
layer that carries pins or supply straps keeps its preferred direction
(M4 and M8 horizontal, M5 and M9 vertical), and the ASAP7 cells inside are
symmetric in X and Y. A rotation by 90 degrees is not allowed. A mirrored
copy has the same layout and the same parasitics, so the views hold for it
unchanged.

In R0 the pins lie on the kit's M4 and M5 tracks (pitch 0.048 um, offset
0.012 um) counted from the block's origin. A mirror moves the pins of the
mirrored axis by half a track, so a mirrored copy's origin must sit 0.024
um off the 0.048 um grid along that axis to keep its pins on the chip's
tracks.

1.2 Pins
--------

The pins are counted from the routed top's DEF (top-route-08). The east
edge has none.

====== ===== ==== ==== =========================================================
Side   Layer In   Out  Ports
====== ===== ==== ==== =========================================================
west   M4    21   12   cmd_valid, cmd_op[1:0], cmd_addr[8:0], cmd_id[7:0],
                       pwr_fail, rsp_ready, rsp_id[7:0], rsp_wcredit,
                       rsp_alert, pwr_flush_done
north  M5    94   74   core_clk, core_rst_n, apb_clk, apb_rst_n, the APB3
                       ports, scan_clk, scan_mode, scan_en, scan_in[39:0],
                       scan_out[39:0]
south  M5    368  304  rx_clk[7:0], rx_rst_n[7:0], rx_dq[255:0],
                       rx_dbi_n[31:0], rx_crc[31:0], rx_frame[31:0],
                       tx_clk[7:0], tx_dq[255:0], tx_dbi_n[31:0], tx_valid[7:0]
all          483  390  873 signal pins, and VDD and VSS on M9
====== ===== ==== ==== =========================================================

The south pins are 0.024 x 0.384 um and fixed under the lanes. The north
pins are 0.024 x 0.084 um, except core_clk and scan_en, which are fixed
pins of 0.024 x 0.384 um. The west pins are 0.084 x 0.024 um and lie
between y = 65.5 and 110.0 um. On the north edge core_clk is at the centre
(x = 412.140 um) with scan_en beside it (413.868 um), the APB3 ports with
apb_clk and apb_rst_n lie between x = 386.1 and 423.2 um, core_rst_n is at
712.668 um, scan_clk at 713.100 um and scan_mode at 62.508 um. The supply
pins are the M9 straps of section 2.1.

Each lane's south pins lie straight under the lane pins that they feed, in
an rx group and a tx group. rx_clk[i] is the westmost pin of its group with
rx_rst_n[i] beside it, and tx_clk[i] is the westmost of its group. The x
spans in R0 are listed below (top-route-08).

==== ============ ================== ================== ==================
Lane Lane origin  rx group, 46 pins  tx group, 38 pins  scan pins (north)
==== ============ ================== ================== ==================
0    12.960 um    20.604 to 40.044   67.692 to 83.676   13.692 to 100.956
1    114.144 um   121.788 to 141.228 168.876 to 184.860 114.780 to 202.044
2    215.280 um   222.924 to 242.364 270.012 to 285.996 215.868 to 303.132
3    316.416 um   324.060 to 343.500 371.148 to 387.132 316.956 to 387.372
4    417.552 um   425.196 to 444.636 472.284 to 488.268 422.364 to 505.740
5    518.688 um   526.332 to 545.772 573.420 to 589.404 519.564 to 606.828
6    619.824 um   627.468 to 646.908 674.556 to 690.540 620.652 to 707.916
7    720.960 um   728.604 to 748.044 775.692 to 791.676 721.740 to 809.004
==== ============ ================== ================== ==================

1.3 Keep-outs and routing layers
--------------------------------

Inside the block the lanes carry a 1.08 um halo and the SRAMs a 2.0 um
halo. The strip of rows between the south edge and the lane row holds the
buffer of every south port under its pin, and every port of the block meets
a buffer inside it, so the chip drives and loads the pins directly. The
specification sets no halo around the block in the chip.

The layers inside the outline are used as below (top-route-08).

========== ==============================================================
Layers     Use inside the outline
========== ==============================================================
M1         cell rails
M2 to M6   signals, follow pins on M2, supply straps on M5 and M6
M7         signals and supply straps
M8, M9     supply mesh only, with the M9 straps as supply pins
========== ==============================================================

The chip routes no signal across a copy. It reaches the pins from outside
the outline and connects its supply to the M9 straps from above.


2 Power
=======

2.1 Grid
--------

The supply grids of both levels are listed below, in um.

===== ========== ========== ===== ===== ======= ===================
Level Layer      Direction  Width Pitch Spacing Joins
===== ========== ========== ===== ===== ======= ===================
lane  M1, M2     horizontal 0.018 0.54          cell rows
lane  M5         vertical   0.12  5.4   0.072   rails to M6
lane  M6         horizontal 0.288 5.4   0.096   lane supply pins
top   M1, M2,    as the                         the top's own rows
      M5, M6     lane
top   M7         vertical   0.544 10.8  0.192   lane M6 pins to M8
top   M8         horizontal 1.6   21.6  1.0     M7 to M9
top   M9         vertical   1.6   21.6  1.0     supply pins
===== ========== ========== ===== ===== ======= ===================

The spacing is the gap between the VDD and VSS straps of a pair. The VDD
straps of M8 and M9 are centred at 7.68 + 21.6k um and the VSS straps at
5.08 + 21.6k um, with 9 straps of each net on M8 and 38 on M9. The M9
straps run from y = 1.071 to 189.009 um.

2.2 Bumps
---------

The specification gives no bump map. The top's IR figure assumes the bump
array below, which is the project's own choice, given to sign-off as the
power sources of the top. Each bump stands on an M9 strap of its net with a
16 um pad and is read as three feed points of 1.6 x 1.6 um on the strap, at
the bump's centre and 5.333 um to either side. Positions are in R0 from the
block's origin and mirror with the copy.

==== ====================== =================== ====================== ===== ======
Net  Straps with a bump     Columns, x (um)     Rows, y (um)           Bumps Points
==== ====================== =================== ====================== ===== ======
VDD  every second, from the 7.68 + 43.2k,       21.6, 64.8, 108.0,     76    228
     first                  k = 0 to 18         151.2
VSS  every second, from the 26.68 + 43.2k,      as VDD                 76    228
     second                 k = 0 to 18
==== ====================== =================== ====================== ===== ======

If the chip's bumps stand elsewhere, the top's drop must be analysed again
with the chip's map.

2.3 IR drop
-----------

Static IR drop is shared between the levels, because their drops add. The
shares and the drops are listed below, with ideal supplies at 0.7 V.

====== ===== ================ ================ =============
Level  Share VDD              VSS              Run
====== ===== ================ ================ =============
lane   1.0%  0.52% (3.61 mV)  0.40% (2.82 mV)  lane-route-09
top    2.0%  1.63% (11.4 mV)  1.36% (9.49 mV)  top-route-08
both   3.0%  2.14%            1.76%            both runs
====== ===== ================ ================ =============

The lane is fed at its nine M6 pin shapes of each net, and the top at the
feed points of section 2.2. The worst point of the top is a clock buffer at
(586.7, 99.1) um, between two media macros of half 1.

The two shares use the whole 3%, so the specification sets none aside for
the chip. As measured, the chip's grid, bumps and package between its
supply and the top's M9 straps may add 0.86% on VDD (6.0 mV) and 1.24% on
VSS (8.7 mV) before a rail reaches 3%. The top's drops and the sums are
estimates, because the SRAM power rests on typical-only views.

2.4 Power at the workload
-------------------------

Power is measured at TT with the activity of the testbench's workload run
(3,327.5 ns of sustained writes and reads at bus rate). The specification
counts each fakeram_256x128 at 4 mW and the fakeram7_256x32 at 1.5 mW. The
sign-off sum adds these figures to the 3.0 mW that each SRAM's typical
Liberty view gives, which errs on the safe side. The parts are listed
below.

================================== ======== =============
Part                               Power    Run
================================== ======== =============
top's own cells                    7.5 mW   top-route-08
eight lanes at 3.73 mW             29.8 mW  lane-route-09
nine SRAMs, from their views       27.0 mW  top-route-08
nine SRAMs, counted power          33.5 mW  top-route-08
one copy                           97.9 mW  top-route-08
two copies                         195.7 mW top-route-08
================================== ======== =============

The IR analysis takes the same figures, so each fakeram_256x128 draws
7.0 mW in it and the fakeram7_256x32 4.5 mW. The activity comes from a run
without cell delays, so glitch power is not included. The figures are
estimates.


3 Clocks
========

3.1 Clock inputs
----------------

The clock inputs are listed below. Setup uncertainty is 30 ps and hold
uncertainty 10 ps on every clock, and they must cover each clock's jitter
at the pin.

========= ========================= ======= ================================ =====
Clock     Pin                       Period  Source                           Mode
========= ========================= ======= ================================ =====
core_clk  north, x = 412.140 um     937 ps  instrument PLL                   func
rx_clk[i] south, lane i's rx group  937 ps  PHY, forwarded with lane i's     func
                                            data, mesochronous and timed as
                                            asynchronous to core_clk
apb_clk   north, x = 386.940 um     10 ns   instrument fabric, asynchronous  func
scan_clk  north, x = 713.100 um     10 ns   tester                           shift
========= ========================= ======= ================================ =====

tx_clk[i] is an output, generated from core_clk inside lane i (section
3.3). The functional constraints hold scan_clk at 0, so the chip must keep
it low outside test. In shift, core_clk, apb_clk and every rx_clk must be
held low.

The constraints drive every input, core_clk included, from a
BUFx4_ASAP7_75t_R and load every output with 5 fF. They set no input
transition of their own. With the routed top's load on the core_clk pin
this gives the transitions below (sign-off timing of top-route-08), which
every clock figure of this section assumes.

====== =============== ========== ===================
Corner Load at the pin Transition Driving cell delay
====== =============== ========== ===================
SS     2.48 fF         19.4 ps    5.6 ps
TT     2.66 fF         13.1 ps    3.8 ps
FF     2.93 fF         9.9 ps     3.1 ps
====== =============== ========== ===================

The pin drives a BUFx16f_ASAP7_75t_L at the root of the tree. The chip's
core_clk driver should give an edge at least as fast, because a slower edge
adds to every insertion figure below.

3.2 Insertion and skew
----------------------

The core_clk insertion limit of 595 ps is shared between the levels, 330 ps
from the pin to each lane's clock pin and 265 ps inside the lane. The
figures as delivered are listed below in ps (clock report, flat timing of
top-route-08).

==================================== ===== ================ ================
Figure                               Limit SS               FF
==================================== ===== ================ ================
core_clk pin to any sink             595   443.7            270.6
core_clk pin to each lane's pin      330   256.2 to 266.5   157.1 to 165.8
lane pin to its sinks                265   173.8 to 177.2   104.2 to 105.3
lane pin to its tx_clk pin           265   247.3 to 249.6   145.1 to 146.2
core_clk skew, whole hierarchy       100   55.0             32.0
core_clk skew, the top's own sinks   80    53.6             32.0
core_clk skew inside each lane       80    31.2 to 32.6     18.9
rx_clk skew inside each lane         80    5.2              5.4
apb_clk skew                         80    10.5             6.2
scan_clk skew, whole hierarchy       80    77.8             42.8
==================================== ===== ================ ================

The command, response, APB and scan budgets of section 4, and every port
budget in shift, count from the mean clock arrival at the port registers. Those arrivals are listed below
in ps from the edge at the clock pin, with the largest distance of a port
register from the mean (sign-off of top-route-08).

================ ===== ===== ===== ======================== =====
Clock            SS    TT    FF    Distance, SS / TT / FF   Limit
================ ===== ===== ===== ======================== =====
core_clk         399.5 301.1 246.2 34.7 / 25.4 / 20.7       46.85
apb_clk          100.6 75.5  61.8  5.0 / 3.2 / 2.2          500
scan_clk (shift) 568.9 425.8 344.3 24.1 / 17.4 / 14.4       500
================ ===== ===== ===== ======================== =====

The chip's registers on these interfaces should therefore be clocked in
balance with these arrivals.

3.3 Forwarded clocks at the lane pins
-------------------------------------

Each lane's rx clock enters at its own south pin and each tx clock leaves
from one. The figures at the pins are listed below in ps (flat timing of
top-route-08).

====================================== ===== ================ ================
Figure                                 Limit SS               FF
====================================== ===== ================ ================
rx_clk[i] pin to lane i's rx_clk pin         28.2 to 28.3     15.9
lane rx_clk pin to its sinks           350   132.9 to 133.0   82.3 to 82.5
core_clk pin to tx_clk[i] pin, late          527.5 to 539.5   316.5 to 324.6
core_clk pin to tx_clk[i] pin, early         452.2 to 464.3   275.2 to 281.5
tx_clk spread over the eight pins      100   12.1             8.2
tx data to tx_clk at the pins          +-40  -15.3 to -5.7    -5.9 to -0.6
====================================== ===== ================ ================

A negative skew means that the data change before the clock edge. The PHY
captures tx data on the falling edge of tx_clk. tx_clk is held low from the
first core_clk edge of a core reset until three edges after its release,
and it follows scan_clk in shift.

The specification limits the tx clock spread across the eight lanes to
100 ps, to match the PHY's byte-lane clock paths. The block delivers 12.1 ps
at SS and 8.2 ps at FF, which leaves 87.9 ps of that spread for the chip's
routes from the eight tx_clk pins to the PHY. Within a lane, the tx window
is specified at the block's pins. With the LVT and SLVT cells of the tx
path and the per-bit deskew of release 1.1, the block meets it with +4.1 ps
of setup and +3.7 ps of hold at SS, and +4.1 and +18.1 ps at FF (section
8). Little of the window is left, so the chip's routes of a lane's 32 data
bits, 4 DBI bits and tx_valid must match that lane's tx_clk route. The rx
window is also specified at the pins, against each lane's own rx_clk, so
the same holds on the way in for a lane's 44 rx data pins and its rx_clk.


4 Port budgets
==============

The budgets below are the specification's, as the constraints of each mode
and the top's sign-off limits apply them. An input delay is the time that
the chip side takes from the reference clock edge to the pin, and an output
delay the time that it needs from the pin to its capturing edge. The
functional mode is listed first.

============ ======================= ========= ======================= ============
Interface    Ports                   Clock     Budget                  Reference
============ ======================= ========= ======================= ============
command      cmd_*                   core_clk  input 450 ps max,       mean arrival
                                               0 ps min
response     rsp_*, pwr_flush_done   core_clk  output 420 ps max,      mean arrival
                                               0 ps min
APB3         apb_p*                  apb_clk   5 ns in and out,        mean arrival
                                               0 ps min
lane rx      rx_dq, rx_dbi_n,        rx_clk[i] input 420 ps max,       rx_clk[i] at
             rx_crc, rx_frame of               70 ps min               the pin
             lane i
lane tx      tx_dq, tx_dbi_n,        tx_clk[i] change within 40 ps of  tx_clk[i] at
             tx_valid of lane i                the rising edge         the pin
scan         scan_en, scan_in,       core_clk  94 ps max, 0 ps min     mean arrival
             scan_out
power fail   pwr_fail                none      937 ps to its           none
                                               synchronizer, no hold
resets       core_rst_n, apb_rst_n,  none      937 ps to their         none
             rx_rst_n                          synchronizers, no hold
============ ======================= ========= ======================= ============

The tx window is written as an output delay of -40 ps max and +40 ps min,
checked for setup and hold on the launching edge, because data and tx_clk
leave on the same core_clk edge. scan_en is bounded by 10 ns into each
lane's rx_clk flops, since it changes only in shift. Every input is driven
from a BUFx4_ASAP7_75t_R and every output is loaded with 5 fF.

In shift the tester holds the functional ports, and the budgets are as
below.

================================= ========= ===================================
Ports                             Clock     Budget or value
================================= ========= ===================================
scan_in, scan_out                 scan_clk  4 ns in and out (40%), 0 ps min,
                                            against the mean arrival
every other data port, tx         scan_clk  4 ns in and out (40%), 0 ps min,
outputs included                            against the mean arrival, held
                                            by the tester
pwr_fail                          none      10 ns to its synchronizer
scan_mode, scan_en                          held at 1
core_clk, apb_clk, rx_clk                   held at 0
core_rst_n, apb_rst_n, rx_rst_n             held at 1
================================= ========= ===================================

The mean arrival in shift is that of scan_clk over the top's own
registers (section 7). The worst slack at each interface is listed below,
setup at SS and hold at FF (sign-off of top-route-08, through the lane
views, unless the row says flat).

=============================== ============ ==================================
Interface                       Setup at SS  Hold at FF
=============================== ============ ==================================
command                         +147.5 ps    +21.5 ps
response and pwr_flush_done     +238.3 ps    +75.3 ps
APB3                            +4,536.9 ps  +44.6 ps
lane rx                         +371.2 ps    +30.7 ps
lane tx, flat                   +4.1 ps      +18.1 ps, and +3.7 ps at SS
lane tx, through the lane views -24.5 ps     +2.5 ps, and -24.8 ps at SS
scan in func                    +110.5 ps    +21.2 ps
pwr_fail bound                  +585.0 ps
reset bounds                    +533.2 ps
scan in shift                   +5,213.5 ps  +11.0 ps
lane tx in shift                +5,854.5 ps  +22.4 ps
lane tx in shift, flat                       +1.0 ps
=============================== ============ ==================================


5 Resets
========

Each clock domain has its own active-low reset, asserted asynchronously and
released through a reset synchronizer in every partition. Every flop that a
reset clears has a synchronous reset, so the clocks of the domains that a
reset clears must run while it is asserted. The minimum lengths of the
Ariege-PMR specification, section 6, are listed below.

=========== ================================== =================================
Reset       Minimum length                     Clears
=========== ================================== =================================
core_rst_n  48 core cycles (45.0 ns) and       control core, every lane's core
            4 apb_clk cycles                   side and its training, a pending
                                               APB access (ended with pslverr)
apb_rst_n   4 apb_clk cycles (40 ns)           APB slave and the APB side of the
                                               handshake
rx_rst_n[i] 16 core cycles (15.0 ns)           lane i's rx side, FIFO and
                                               training
=========== ================================== =================================

The resets may be asserted and released in any order, alone or together.
A path that spans two domains is released only when both are out of reset,
and no port accepts a transfer while the logic behind it is in reset. The
testbench applies every reset at its minimum length, alone and together.
The media keep their contents through a core reset.

After release the following hold.

* The block grants its 26 write credits, one rsp_wcredit pulse a cycle,
  from about 5 edges after core_rst_n rises. The first command may be
  sampled in the pin cycle after the first pulse.
* The first APB access after apb_rst_n may start at the first apb_clk edge
  after its release. An access that starts 6 apb_clk cycles or more after
  the core's reset level has reached the APB side, at most about 2 core
  and 3 apb_clk cycles after core_rst_n rises, is answered normally.
  Earlier ones may end with pslverr.
* After a core reset or lane i's rx reset the lane is untrained. Its slip
  search restarts by itself, and software repeats the latency step
  (Ariege-PMR interface datasheet, section 1.6).
* After power-fail, pwr_flush_done stays high and the block takes no
  command until core reset.

In shift, scan_mode holds every reset inactive.


6 Scan and test
===============

The two modes are set as below.

===== ========= ======= ======================================================
Mode  scan_mode scan_en Clocks
===== ========= ======= ======================================================
func  0         0       core_clk, rx_clk, apb_clk, with scan_clk held low
shift 1         1       scan_clk replaces every clock through the clock muxes,
                        with the functional clocks held low
===== ========= ======= ======================================================

The block has 40 chains, none of which leaves its partition. Their lengths
come from the scan shift simulation through every chain of the routed
netlists (top-route-08), and are listed below.

========== ========= ================== ============== =====================
Chains     Partition Flops a chain      Inverted       Scan pins, north edge
========== ========= ================== ============== =====================
4i to 4i+3 lane i    984, 985, 984, 985 4i+1 and 4i+3  above lane i
32 to 39   top       713 in 32, 714 in  32             x = 288.9 to 505.3 um
                     the others
========== ========= ================== ============== =====================

An inverted chain gives the complement of its scan_in data at scan_out.
The lane chains' pins lie above their lane (section 1.2).
Lockup latches join segments of different clocks. The longest chain takes
985 shift cycles, and the simulation shifts 1,285 cycles through all 40
chains and passes. scan_out is defined only while scan_mode is high. Only
shift is constrained and verified, so a capture cycle (scan_mode high,
scan_en low) is neither timed nor simulated. The two copies give the chip
80 chains.


7 Views
=======

``make handoff HANDOFF_RUN=name`` builds the views of both levels from
their final databases into ``build/handoff/pmr_lane/`` and
``build/handoff/pmr_top/``. It ends by checking every file against
``build/handoff/manifest.tsv``, which holds each file's checksum and size,
the commit, whether the tree was clean, and the run that it names. The
files are listed below, with NAME for pmr_lane or pmr_top.

=================================== ==========================================
File                                Contents
=================================== ==========================================
NAME.gds                            merged layout. The top's holds the lane's,
                                    and the SRAMs as empty cells, since the
                                    kit gives them no layout
NAME.lef                            abstract
NAME_ss.lib, NAME_tt.lib,           timing model in functional mode, one
NAME_ff.lib                         corner a session, from the constraints
                                    without the driving cell. The top's is
                                    written with the lane's models for its
                                    copies
NAME.v, NAME.pg.v                   final netlist without and with supply
                                    pins. The top's keeps pmr_lane as a module
NAME_ss.spef, NAME_tt.spef,         extraction of each corner
NAME_ff.spef
NAME.func.sdc, NAME.shift.sdc       constraints of each mode
pmr_top_flat.func.sdc,              the top's flat constraints for the tx
pmr_top_flat.shift.sdc              window (below)
NAME.odb                            routed database
=================================== ==========================================

The manifest gives every file's checksum and size, which are not repeated
here. The Liberty corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
(0.77 V, 0 C). ASAP7 has one set of RC rules, so the three SPEF files of a
level hold the same extraction, the one that the project's own flat timing
reads. The top's abstract obstructs M1 to M9 over its whole outline and
leaves open only the pins of section 1.2 and the M9 supply straps.

The delivered constraints need nothing outside the hand-off. Where the
project's constraints count a budget from the mean clock arrival at the
port registers, the delivered ones count it from the clock pin of the
one register nearest that mean at SS and FF.

The chip places pmr_top from its LEF and GDS and times it from its Liberty
views, except for the tx window. A Liberty view cannot credit the clock
path that tx data and tx_clk share inside the lane, so the window must be
timed flat, with both levels' netlists and extractions read as the
project's flat timing does. A session at SS runs as below.

::

   # ASAP7 RVT, LVT and SLVT cells of the corner, and the two SRAM views
   foreach lib $liberty_files {
     read_liberty $lib
   }

   read_verilog pmr_lane.v
   read_verilog pmr_top.v
   link_design pmr_top

   read_spef pmr_top_ss.spef
   foreach lane {0 1 2 3 4 5 6 7} {
     read_spef -path u_lane$lane pmr_lane_ss.spef
   }

   set ::clock_tree_built 1
   read_sdc pmr_top_flat.func.sdc
   set_propagated_clock [all_clocks]

   report_checks -to [get_ports {tx_dq* tx_dbi_n* tx_valid*}] -path_delay min_max

The SLVT libraries must be read, because the tx path of both levels uses
SLVT cells since release 1.1. One extraction of the lane serves all eight
copies. The flat constraints source the file ``pmr_top.func.sdc`` beside
them, which is the delivered one, and add the lanes' own crossings between
rx_clk and core_clk. ::clock_tree_built must be set before the constraints
are read, or they add the 110 ps tx clock latency that only serves
placement. Common-path pessimism removal must stay on, since the window
rests on the credit of the shared clock path. Read this way in functional
mode, the hand-off's flat constraints give exactly the figures of the
project's own flat timing of top-route-08 at SS and FF, every tx bit's
slacks included.

In shift the tx outputs count, like every port, from the mean arrival of
scan_clk at the registers, with 40% of the period for the tester on each
side and 0 ps of hold. The reference is the mean over the top's own
registers. Sign-off takes it, and the delivered shift constraints carry it,
resolved as a reference pin in the hand-off SDC
(u_wpq_tags.g_entry[9].entry_reported[0]$_DFF_P_/CLK). A budget against
each lane's forwarded tx_clk was tried and dropped, because the sign-off
command accepts a port budget from a pin's edge only in the locked limits,
and these give the tx window in functional mode alone.

Against this reference the tx outputs meet the budget through the lane
views, with +22.4 ps of hold at FF, and every endpoint of the mode holds by
at least +9.4 ps (top-route-08). They also meet it in the project's flat
timing, whose mean covers the registers of the lanes too, with +1.0 ps at
FF. Flat timing with the delivered, resolved shift constraints misses it.
The lanes' tx launch registers see scan_clk about 60 ps before the top's
reference register (303.7 against 363.7 ps at FF), and 148 tx outputs miss
hold at FF by up to 9.0 ps (run record top-shift-01). This is open
(section 9.5).


8 Lane windows
==============

Every lane's rx capture slack, tx data-to-clock skew and tx setup and hold
margin are listed below in ps at SS and FF, from flat timing of
top-route-08. The tx margins include the clock uncertainty and the 5%
derates. ``make lane-report`` writes this table, and a lane that misses
fails it. The release run's output is ``runs/top-route-08.lanes.txt``.

==== ====== ======== ======= ============== ======== =======
Lane Corner rx setup rx hold tx skew        tx setup tx hold
==== ====== ======== ======= ============== ======== =======
0    SS     +372.3   +68.6   -15.0 to -5.7  +4.1     +3.8
1    SS     +383.3   +58.5   -15.2 to -5.7  +4.1     +3.8
2    SS     +400.5   +46.5   -15.2 to -5.7  +4.1     +3.8
3    SS     +386.4   +48.9   -15.2 to -5.7  +4.1     +3.7
4    SS     +400.5   +46.5   -15.2 to -5.7  +4.2     +3.8
5    SS     +393.5   +46.4   -15.2 to -5.7  +4.1     +3.8
6    SS     +400.4   +46.5   -15.3 to -5.8  +4.2     +3.8
7    SS     +400.4   +46.5   -15.3 to -5.7  +4.1     +3.8
0    FF     +455.6   +43.8   -5.5 to -0.9   +4.5     +18.3
1    FF     +459.7   +37.0   -5.9 to -0.6   +4.1     +18.1
2    FF     +467.8   +32.3   -5.9 to -0.9   +4.5     +18.1
3    FF     +461.9   +33.1   -5.9 to -0.9   +4.5     +18.1
4    FF     +467.8   +32.3   -5.9 to -0.8   +4.5     +18.1
5    FF     +464.0   +32.2   -5.9 to -0.9   +4.5     +18.1
6    FF     +467.8   +32.3   -5.9 to -0.9   +4.5     +18.1
7    FF     +467.8   +32.3   -5.9 to -0.8   +4.5     +18.1
==== ====== ======== ======= ============== ======== =======

With the worst slacks added to the budget, the lanes would still capture
rx data that arrive from about 38 ps to 792 ps after the rx clock edge at
the pins, against the budget's 70 to 420 ps.


9 What is not signed off
========================

9.1 Status
----------

The lane is signed off. Its whole run ends in SIGNOFF PASS with 27 checks
passed (lane-route-09). The top is not signed off. Its whole run passes 29
checks and is open on slack (top-route-08).

9.2 The top's slack row
-----------------------

The top's slack row is a tool row of the project's list of open items. The
sign-off command times the top through the lane's Liberty views, which
cannot credit the clock path that tx data and tx_clk share inside the
lane, so the tx window misses on both sides at once in all eight lanes.
Every other slack item passes. The misses are listed below (top-route-08).

====== ============== ============== ==================================
Corner Output setup   Output hold    Endpoints
====== ============== ============== ==================================
SS     -24.5 ps       -24.8 ps       296 of 382 miss setup, 296 of 381
                                     hold
TT     -15.4 ps       -7.5 ps
FF     -11.4 ps       +2.5 ps
====== ============== ============== ==================================

Flat timing of the same layout credits the shared path and stands in. It
meets the window with +4.1 ps of setup and +3.7 ps of hold at SS and +4.1
and +18.1 ps at FF (section 8), and it meets every other path of both modes
at both corners with the project's flat constraints. Flat timing was not
run at TT.

9.3 Typical-only SRAM views
---------------------------

Both SRAMs have only a typical timing view, which is used at every corner
with a 10% derate. The figures below rest on these views and are
estimates:

* setup and hold of every path to and from the nine SRAMs at SS and FF,
  in sign-off and in flat timing
* the power of section 2.4, 97.9 mW a copy
* the IR drops of section 2.3, 1.63% at the top and 2.14% in all

9.4 What sign-off samples or leaves out
---------------------------------------

The sign-off command checks some items on a sample or with a reduced scope,
as below. The notes are quoted from its reports.

======================= =============================================== ===============
Check                   Scope                                           Run
======================= =============================================== ===============
DRC of the top          "the deck ran on 332 of the die's 1660          top-route-08
                        windows; --seed draws others", a fifth of the
                        die
DRC of the lane         "the deck ran on 36 of the die's 50 windows"    lane-route-09
DRC markers             164,303 markers at the top in 15 rules that     top-route-08,
                        stock blocks break too, and 15,047 in 10 rules  lane-route-09
                        in the lane, are not judged
DRC and LVS of the      black boxes taken as their LEF pins             top-route-08
SRAMs
LVS                     no device is extracted in ASAP7. Metal and      both runs
                        vias are traced to the cells' pins, and the
                        top traces the lanes to their pins only
antenna                 not checked, because the kit has no antenna     both runs
                        rules
IR drop                 static only, with ideal supplies at the         both runs
                        feed points
equivalence             compared with scan_en at 0 only                 both runs
power                   activity without cell delays, so no glitch      both runs
                        power
======================= =============================================== ===============

9.5 Other open items
--------------------

* The bump map of section 2.2 is the project's own, since the
  specification gives none.
* The tx outputs in shift count from the mean arrival of scan_clk over the
  top's own registers (section 7). They meet their hold budget through the
  lane views and in the project's flat timing, but flat timing with the
  delivered, resolved shift constraints misses it at 148 tx outputs by up
  to 9.0 ps at FF (run record top-shift-01).
* A burst displaced on one lane by exactly the distance to another write's
  due cycle is paired with that write without an alert (Ariege-PMR design
  review, W1). The host must not send such a burst.
* The following figures were not found and are not given here: flat
  timing at TT, a dynamic or package IR figure, the delays of the PHY's
  own byte-lane clock paths, and a halo that the chip requires around the
  block.
