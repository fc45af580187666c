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

Every figure below names its run. The figures are those of release 1.7,
from its runs lane-route-16 for the lane and top-route-16 for the top, which
the views are built from. A few tables also list layouts of earlier
releases, each named by its run. Top figures marked as flat timing come
from the project's own timing of top-route-16, which times the top with
every lane copy and its own extraction. Both copies in the chip use the
same views. Both levels have balanced clock trees. The lane's tree gets
delay buffers ahead of its early leaves, and a balancing stage at the end
of the top's clock tree flow draws the lanes' sinks and the top's own
sinks together (section 3.2).

Each lane's tx group (its 37 tx launch registers and its tx clock gate)
is clocked from a lane pin of its own, core_clk_tx, which the top drives
from its core_clk tree (section 3.4). The tx group and the tx port
buffers of both levels use LVT or SLVT cells. The per-bit deskew of the
top's tx port buffers picks among seven measured buffers (run record
top-deskew-01), and judges each bit by the slacks that the lane views
will read, which lie below those of flat timing. The tx window is met in
flat timing (section 3.3) and also through the lane views, as sign-off
times the top (section 10.2).


1 Placement
===========

1.1 Outline and orientation
---------------------------

Each copy has the outline below (top-route-16).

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

The pins are counted from the routed top's DEF (top-route-16). The east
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
between y = 58.2 and 93.2 um. On the north edge core_clk is at the centre
(x = 412.140 um) with scan_en beside it (413.868 um), and the APB3 ports
with apb_clk and apb_rst_n lie between x = 386.5 and 424.1 um. scan_clk is
at 62.076 um, and core_rst_n and scan_mode are at 62.508 and 712.668 um.
The supply pins are the M9 straps of section 2.1.

Each lane's south pins lie straight under the lane pins that they feed, in
an rx group and a tx group. rx_clk[i] is the westmost pin of its group with
rx_rst_n[i] beside it, and tx_clk[i] is the westmost of its group. The x
spans in R0 are listed below (top-route-16).

==== ============ ================== ================== ==================
Lane Lane origin  rx group, 46 pins  tx group, 38 pins  scan pins (north)
==== ============ ================== ================== ==================
0    12.960 um    20.604 to 40.044   75.468 to 91.884   13.692 to 100.956
1    114.144 um   121.788 to 141.228 176.652 to 193.068 114.780 to 202.044
2    215.280 um   222.924 to 242.364 277.788 to 294.204 215.868 to 303.132
3    316.416 um   324.060 to 343.500 378.924 to 395.340 316.956 to 387.804
4    417.552 um   425.196 to 444.636 480.060 to 496.476 423.228 to 505.740
5    518.688 um   526.332 to 545.772 581.196 to 597.612 519.564 to 606.828
6    619.824 um   627.468 to 646.908 682.332 to 698.748 620.652 to 707.916
7    720.960 um   728.604 to 748.044 783.468 to 799.884 721.740 to 809.004
==== ============ ================== ================== ==================

1.3 Keep-outs and routing layers
--------------------------------

Inside the block the lanes carry a 1.08 um halo and the SRAMs a 2.0 um
halo. The strip of rows between the south edge and the lane row holds the
buffer of every south port under its pin, and every port of the block meets
a buffer inside it, so the chip drives and loads the pins directly. The
specification sets no halo around the block in the chip.

The layers inside the outline are used as below (top-route-16).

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

The supply grids of both levels are listed below, in um (lane-route-16
and top-route-16).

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
lane   1.0%  0.29% (2.02 mV)  0.28% (1.93 mV)  lane-route-16
top    2.0%  1.65% (11.5 mV)  1.41% (9.9 mV)   top-route-16
both   3.0%  1.94%            1.68%            both runs
====== ===== ================ ================ =============

The lane is fed at its nine M6 pin shapes of each net, and the top at the
feed points of section 2.2. The worst point of the lane is a clock buffer
at (17.6, 14.9) um. The worst point of the top is a clock buffer at
(586.7, 91.0) um, between two SRAMs of the east cluster.

The two shares use the whole 3%, so the specification sets none aside for
the chip. As measured, the chip's grid, bumps and package between its
supply and the top's M9 straps may add 1.06% (7.4 mV) on VDD and 1.32%
(9.2 mV) on VSS before a rail reaches 3%. The top's drops and the sums are
estimates, because the SRAM power rests on typical-only views.

2.4 Power at the workload
-------------------------

Power is measured at TT with the activity of the testbench's workload run,
which moves sustained writes and reads at bus rate for 3,687.5 ns at the
top. Each lane copy counts with the power of the lane's own workload run
(3,687.5 ns, lane-route-16). The specification counts each
fakeram_256x128 at 4 mW and the fakeram7_256x32 at 1.5 mW. The sign-off
sum adds these figures to the 3.0 mW that each SRAM's typical Liberty
view gives, which errs on the safe side. The parts are listed below.

================================== ======== =============
Part                               Power    Run
================================== ======== =============
top's own cells                    7.3 mW   top-route-16
eight lanes at 3.78 mW             30.3 mW  lane-route-16
nine SRAMs, from their views       27.0 mW  top-route-16
nine SRAMs, counted power          33.5 mW  top-route-16
one copy                           98.1 mW  top-route-16
two copies                         196.2 mW top-route-16
================================== ======== =============

The IR analysis takes the same figures, so each fakeram_256x128 draws
7.0 mW in it and the fakeram7_256x32 4.5 mW. The activity comes from a run
without cell delays, so glitch power is not included. The figures are
estimates.


3 Clocks
========

3.1 Clock inputs
----------------

The clock inputs are listed below, with the pin positions of top-route-16.
Setup uncertainty is 30 ps and hold uncertainty 10 ps on every clock, and
they must cover each clock's jitter at the pin.

========= ========================= ======= ================================ =====
Clock     Pin                       Period  Source                           Mode
========= ========================= ======= ================================ =====
core_clk  north, x = 412.140 um     937 ps  instrument PLL                   func
rx_clk[i] south, lane i's rx group  937 ps  PHY, forwarded with lane i's     func
                                            data, mesochronous and timed as
                                            asynchronous to core_clk
apb_clk   north, x = 401.196 um     10 ns   instrument fabric, asynchronous  func
scan_clk  north, x = 62.076 um      10 ns   tester                           shift
========= ========================= ======= ================================ =====

tx_clk[i] is an output, generated from core_clk, which reaches lane i's tx
clock gate through the lane's core_clk_tx pin (sections 3.3 and 3.4). The
functional constraints hold scan_clk at 0, so the chip must keep it low
outside test. In shift, core_clk, apb_clk and every rx_clk must be held
low.

The constraints drive every input, core_clk included, from a
BUFx4_ASAP7_75t_R and load every output with 5 fF. They set no input
transition of their own. With the routed top's load on the core_clk pin
this gives the transitions below (sign-off timing of top-route-16), which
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
from the pin to each lane's core_clk pin and 265 ps inside the lane. The
tx group is counted on a line of its own, from the core_clk pin to its
clock pins against the whole 595 ps, and from the lane's core_clk_tx pin
to its tx_clk pin against 265 ps. For skew the tx group counts among the
lane's core_clk sinks, and among its scan_clk sinks in shift. The offset
of core_clk_tx is taken between the midpoints of the early and late
arrivals at the two lane pins. It must lie within 15 ps of the plan of
section 3.4 in functional mode, and within 25 ps in shift, where the top
slows the branch of a lane whose scan_clk pin its tree reaches early. The
tx group's mean arrival must lie within 46.9 ps (5% of the period) of the
mean of the lane's other sinks. The figures as delivered are listed
below in ps (clock report, flat timing of top-route-16).

========================================= ========= ================ ================
Figure                                    Limit     SS               FF
========================================= ========= ================ ================
core_clk pin to any sink                  595       509.7            312.9
core_clk pin to each lane's core_clk pin  330       277.0 to 298.3   169.5 to 188.6
lane core_clk pin to its other sinks      265       207.0 to 211.6   120.4 to 122.3
core_clk pin to each lane's tx group      595       500.5 to 521.5   294.7 to 318.3
lane core_clk_tx pin to its tx_clk pin    265       104.1 to 104.8   63.5 to 63.8
core_clk_tx after core_clk, func          plan +-15 146.9 to 150.5   78.8 to 85.3
core_clk_tx after scan_clk, shift         plan +-25 161.4 to 166.7   87.5 to 94.5
tx group mean after the other sinks       +-46.9    -0.5 to +3.2     -5.9 to +0.6
core_clk skew, whole hierarchy            100       62.7             45.0
core_clk skew, the top's own sinks        80        47.7             27.4
core_clk skew inside each lane            80        37.8 to 41.5     22.0 to 23.7
rx_clk skew inside each lane              80        5.1              5.2
apb_clk skew                              80        4.4              3.0
scan_clk skew, the top's own sinks        80        47.7             29.7
scan_clk skew inside each lane            80        45.0 to 52.7     27.6 to 29.3
scan_clk skew, whole hierarchy            80        77.2             37.7
========================================= ========= ================ ================

Both trees end in a balancing step (Ariege-PMR specification, section 7.5).
In the lane, every leaf whose earliest register lies more than 30 ps before
the latest register gets a delay buffer ahead of its leaf buffer, which
holds the lane's own core_clk skew to 33.9 ps when the lane is timed alone
at SS (lane-route-16). At the top, a stage after the functional trees reads
the window of each group of sinks. The top's own registers behind the core
clock mux form one group, and each lane forms another, whose window is its
pin's arrival plus the least and greatest insertion of the lane's view.
Delay buffers go only ahead of the feed of an early group, so that the
eight lane pins are drawn to the latest of them and the top's window is
centred in the lanes' window without moving the latest sink. A second pass
does the same for scan_clk on the scan inputs of the clock muxes and on the
lanes' scan_clk pins, where no functional arrival moves.

The eight lane core_clk pins are reached within 21.3 ps of each other at
SS, so the core_clk skew across the hierarchy is set by the lanes' own
spread. It reads 62.7 ps for core_clk and 77.2 ps for scan_clk at SS,
which meet their limits with 37.3 and 2.8 ps to spare. The top's own
core_clk skew of 47.7 ps is the tree builder's spread inside the group of
the top's registers, which the stage moves as one group.

The latest pin of each tx group is its tx clock gate, which tx_clock_leaf
clocks through a delay buffer (section 3.4). Clock gates are not counted as
sinks, so the first row covers the launch registers but not the gate. The
highest shift offset is that of lane 2, 166.7 ps at SS (section 3.4). The
clock report covers SS and FF only, so the offsets at TT are not measured.

The command, response, APB and scan budgets of section 4, and every port
budget in shift, count from the mean clock arrival at the port registers.
Those arrivals are listed below in ps from the edge at the clock pin, with
the largest distance of a port register from the mean (sign-off of
top-route-16).

================ ======== ======== ======== ============================ =====
Clock            SS       TT       FF       Distance, SS / TT / FF       Limit
================ ======== ======== ======== ============================ =====
core_clk         449.8    342.3    282.4    21.9 / 16.6 / 13.7           46.85
apb_clk          108.5    78.3     61.7     1.8 / 1.5 / 1.3              500
scan_clk (shift) 544.5    419.0    348.3    17.0 / 12.8 / 10.5           500
================ ======== ======== ======== ============================ =====

The distance grows with the top's own core_clk skew (section 3.2) and
stays within the 46.85 ps limit.

The chip's registers on these interfaces should therefore be clocked in
balance with these arrivals.

3.3 Forwarded clocks at the lane pins
-------------------------------------

Each lane's rx clock enters at its own south pin and each tx clock leaves
from one. The figures at the pins are listed below in ps (flat timing of
top-route-16).

====================================== ===== ================ ================
Figure                                 Limit SS               FF
====================================== ===== ================ ================
rx_clk[i] pin to lane i's rx_clk pin         28.2 to 28.3     15.9 to 16.0
lane rx_clk pin to its sinks           350   134.6 to 134.7   83.6 to 83.8
core_clk pin to tx_clk[i] pin, late          563.9 to 584.9   331.4 to 355.1
core_clk pin to tx_clk[i] pin, early         490.9 to 509.0   290.6 to 310.9
tx_clk spread over the eight pins      100   21.0             23.6
tx data to tx_clk at the pins          +-40  -14.4 to -6.3    -9.8 to -3.9
====================================== ===== ================ ================

A negative skew means that the data change before the clock edge. The PHY
captures tx data on the falling edge of tx_clk. tx_clk is held low from the
first core_clk edge of a core reset until three edges after its release,
and it follows scan_clk in shift.

The specification limits the tx clock spread across the eight lanes to 100
ps, to match the PHY's byte-lane clock paths. The block's own spread
follows the top's insertion to the lane pins (section 3.2) and leaves at
least 76.4 ps of it for the chip's routes from the eight tx_clk pins to
the PHY. Within a lane, the tx window is specified at the block's pins.
Flat timing meets it with +5.9 ps of setup and +5.6 ps of hold at SS, and
+7.5 and +14.5 ps at FF, at the worst bits of all eight lanes
(top-route-16). Little of the window is left, so the chip's routes of a
lane's 32 data bits, 4 DBI bits and tx_valid must match that lane's tx_clk
route. The rx window is also specified at the pins, against each lane's own
rx_clk, so the same holds on the way in for a lane's 44 rx data pins and
its rx_clk.

3.4 Tx launch clock pin of the lane
-----------------------------------

The tx group of each lane contains its 37 tx launch registers (tx_dq,
tx_dbi_n and tx_valid) and the tx clock gate that gives tx_clk. It takes
its clock from a lane pin of its own, core_clk_tx, which clocks nothing
else in the lane. The pin is on the lane's south edge in the middle of the
tx pin group, between tx_dq[14] and tx_dq[13], on M5 at x = 70.716 um from
the lane's origin (lane-route-16). Inside the lane it drives one
BUFx16f_ASAP7_75t_SL (tx_clock_leaf), which clocks the launch registers
directly and the tx clock gate through one delay buffer
(tx_clock_delay_0). The leaf buffer is needed because the port
driver of the lane's constraints (BUFx4_ASAP7_75t_R) cannot give the
group's load of about 32 fF at SS an edge within sign-off's slew limit.
The lane has no clock mux on the pin.

A stage after routing gives the delay buffer, the tx clock gate and the
tx_clk port buffer the flavours that leave the larger of the tx window's
two smaller slacks at SS, without touching the routing. In lane-route-16
it chose LVT for the delay buffer and SLVT for the clock gate and the port
buffer (BUFx4_ASAP7_75t_L, ICGx1_ASAP7_75t_SL and BUFx5_ASAP7_75t_SL). The
launch registers and the tx data port buffers are SLVT cells.

The top drives each lane's core_clk_tx from a branch of its core_clk tree.
The branch leaves the leaf buffer that drives the lane's core_clk pin,
passes the lane's tx clock mux (u_tx_clock_mux0 to u_tx_clock_mux7), runs
through five buffers down the channel east of the lane and reaches the pin
from the last of them in the south strip. In shift the mux gives the
branch scan_clk through a buffer of its own (tx_branch_shift_0 to
tx_branch_shift_7), which stands beside the leaf that drives the lane's
scan_clk pin. Its size is the one that brings the lane's shift offset
nearest the plan. In top-route-16 it is a BUFx12f_ASAP7_75t_L in lanes 0
and 7, a BUFx6f_ASAP7_75t_L in lane 3 and a BUFx3_ASAP7_75t_L in the
others. A lane whose core_clk_tx pin would then lie more than 25 ps ahead
of the median of the eight lanes in shift is given a slower buffer, so
that its tx outputs keep their hold against the die's one shift reference
(section 7). No lane needed it in top-route-16. Lane 5's pin is the
earliest in shift at FF, about 7 ps ahead of the median (lane 7's at SS,
about 5 ps ahead). The pin lies inside the block, so the chip never
drives it. The conditions below are those under which the lane views hold,
and a top timed through the views must meet them.

The lane's constraints plan the arrival of core_clk_tx after the lane's
core_clk pin (after its scan_clk pin in shift) at each corner, as listed
below. The offsets that the top delivers are given in section 3.2 with
their tolerance.

====== ========================== ==========================
Corner Func, after core_clk       Shift, after scan_clk
====== ========================== ==========================
SS     149 ps                     161 ps
TT     111 ps                     118 ps
FF     91 ps                      95 ps
====== ========================== ==========================

The pin's load and transition are listed below, with the lane's other
clock and tx pin conditions. The pin capacitance is that of the lane's
Liberty view of the corner (lane-route-16). The other figures come from
the lane conditions table of top-route-16, in which the load on the
core_clk_tx net counts the lane's pin and the top's wire from its last
branch buffer, and a tx output pin's load is that of the top's port
buffer and wire.

=============================== ======== ================ ================
Figure                          Limit    SS               FF
=============================== ======== ================ ================
pin capacitance, lane view               2.53 fF          3.02 fF
load on the net at the pin               2.79 to 2.88 fF  3.29 to 3.38 fF
transition at the pin           35 ps    8.9 to 11.3 ps   5.3 to 6.4 ps
transition at the core_clk pin  35 ps    29.1 to 33.5 ps  22.1 to 24.7 ps
load on a tx output pin, most   2.0 fF   1.19 fF          1.31 fF
=============================== ======== ================ ================

By edge and state the SS view's capacitance ranges from 1.91 to 2.53 fF,
and the TT view gives 2.72 fF. The 35 ps limit is the same on both clock
pins. The project's timing of the lane alone drives both clock pins with
a 35 ps transition and loads every tx output pin with 2.0 fF, and passes
in both modes at SS and FF, with at least +8.5 ps of setup and +7.1 ps of
hold (lane-route-16).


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
setup at SS and hold at FF (sign-off of top-route-16, through the lane
views, unless the row says flat).

=============================== ============ ==================================
Interface                       Setup at SS  Hold at FF
=============================== ============ ==================================
command                         +145.4 ps    +15.8 ps
response and pwr_flush_done     +170.6 ps    +97.8 ps
APB3                            +4434.5 ps   +47.5 ps
lane rx                         +382.3 ps    +29.7 ps
lane tx, flat                   +5.9 ps      +14.5 ps, and +5.6 ps at SS
lane tx, through the lane views +1.7 ps      +12.1 ps, and +1.2 ps at SS
scan in func                    +88.1 ps     +15.7 ps
pwr_fail bound                  +598.1 ps
reset bounds                    +297.7 ps
scan in shift                   +5622.8 ps   +7.0 ps
lane tx in shift                +5832.4 ps   +41.2 ps
lane tx in shift, flat                       +7.1 ps or more (every
                                             endpoint of the mode)
lane tx in shift, delivered SDC              +3.2 ps, and +39.0 ps at SS
                                             (flat, section 7)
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
                                               APB access (ended as in section
                                               1.9 of the interface datasheet)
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
  from the fourth core edge after core_rst_n rises. The first command may
  be sampled in the pin cycle after the first pulse.
* The first APB access after apb_rst_n may start at the first apb_clk edge
  after its release. An access whose access phase starts after core_rst_n
  rises is answered normally. One that starts during core reset, or that a
  core reset meets, ends as the Ariege-PMR interface datasheet, section
  1.9, gives.
* After a core reset or lane i's rx reset the lane is untrained and no
  longer held. Its slip search restarts by itself, and software repeats
  the latency step (Ariege-PMR interface datasheet, section 1.6).
* After power-fail, pwr_flush_done stays high and the block takes no
  command until core reset.

In shift, scan_mode holds every reset inactive.

The host and its software must keep the training rules of the Ariege-PMR
interface datasheet, section 1.6. Apart from the training write, the host
must send no XWRITE until TRAIN.TRAINED reads all ones. TRAIN.HELD
([23:16], bit 16+i for lane i) shows each lane that the top holds after a
missing or extra burst. A held lane reads TRAINED = 0, and every XWRITE
is dropped with ALERT.LANE while any lane is held. Software releases a
held lane only with TRAIN.START or with the lane's rx reset, followed in
either case by both training steps. The latency step alone leaves it
held. An XWRITE ignored for lack of credit whose burst the host
still sends holds every lane, and a frame bit error in word 0 holds its
lane.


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
netlists (lane-route-16 and top-route-16), and are listed below.

========== ========= ================== ============== =====================
Chains     Partition Flops a chain      Inverted       Scan pins, north edge
========== ========= ================== ============== =====================
4i to 4i+3 lane i    985, 986, 986, 986 4i             above lane i
32 to 39   top       717 in 32, 34      32, 34 and 37  x = 288.9 to 505.3 um
                     and 37, 718 in the
                     others
========== ========= ================== ============== =====================

An inverted chain gives the complement of its scan_in data at scan_out.
The lane chains' pins lie above their lane (section 1.2). Unused spare
flops are outside the chains, 10 in each lane and 42 in the top.
Lockup latches join segments of different clocks. The longest chain takes
986 shift cycles, and the simulation shifts 1,286 cycles through all 40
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
the commit, whether the tree was clean, and the run that it names.
``make signoff`` builds the views after the sign-off of both levels. The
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

The lane's Liberty views are written with core_clk_tx as a clock of its
own and without its offset. The arcs of tx_dq, tx_dbi_n, tx_valid and
tx_clk start at core_clk_tx and those of the north data ports at
core_clk, so a top timed through the views must deliver the offset of
section 3.4 with its own tree, as pmr_top does. The lane's delivered
constraints give core_clk_tx the planned offset of the corner as a source
latency instead, and add 5% of it to the setup and hold uncertainty of the
paths from core_clk into the tx group, which covers the top's derates on
its branch. In shift they do the same for scan_clk, with the clock on the
pin named scan_clk_tx. They take the corner from SIGNOFF_CORNER (a Tcl or
environment variable) or from CORNER, and use SS when neither is set or
when a session times several corners.

The chip places pmr_top from its LEF and GDS and times it from its Liberty
views, except for the tx window. The top's own view cannot credit the
core_clk tree that tx data and tx_clk share up to each lane's
tx_clock_leaf, so the window must be timed with the top's netlist and
extraction. With the lane's views in place of the lane netlist, as the
top's sign-off reads them, the window is met with the margins of section
10.2. Flat timing, with both levels' netlists and extractions read as the
project's flat timing does, also credits the shared tx_clock_leaf and
leaves the margins of section 3.3. A flat session at SS runs as below.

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
SLVT cells. One extraction of the lane serves all eight copies. The flat
constraints source the file ``pmr_top.func.sdc`` beside them, which is the
delivered one, and add the lanes' own crossings between rx_clk and
core_clk. ::clock_tree_built must be set before the constraints are read,
or they add the 110 ps tx clock latency that only serves placement.
Common-path pessimism removal must stay on, since the window rests on the
credit of the shared clock path. Read this way in functional mode, the
hand-off's flat constraints gave exactly the figures of the project's own
flat timing of top-route-09 at SS and FF, every tx bit's slacks included.
That comparison was not repeated on a later layout.

In shift the tx outputs count, like every port, from the mean arrival of
scan_clk at the registers, with 40% of the period for the tester on each
side and 0 ps of hold. The reference is the mean over the top's own
registers. Sign-off takes it, and the delivered shift constraints carry it,
resolved as a reference pin in the hand-off SDC
(u_tracker.state[20][0]$_DFFE_PP_/CLK in the hand-off of top-route-16). A
budget against each lane's forwarded tx_clk was tried and dropped, because
the sign-off command accepts a port budget from a pin's edge only in the
locked limits, and these give the tx window in functional mode alone.

Against this reference the tx outputs meet the budget through the lane
views, with +41.2 ps of hold at FF, and every endpoint of the mode holds by
at least +6.9 ps (top-route-16). They also meet it in the project's flat
timing, whose mean covers the registers of the lanes too, in which every
endpoint of the mode holds by at least +7.1 ps at FF (top-route-16).

``make handoff-flat-shift`` times the delivered views flat in shift, and
``make signoff`` runs it on the delivered views after the hand-off. It
reads the netlists and extractions of the top and its eight lanes from the
hand-off folder as the functional session above does, with
``pmr_top_flat.shift.sdc`` as the constraints, in one session at SS and one
at FF. The delivered shift constraints must not need the sign-off command's
own SDC procedures, and their reference pin must name exactly one pin of
the flat design. Paths between registers carry the same constraints as in
the project's own flat timing, so their worst slack must agree with the
project's worst within 0.1 ps, unless that worst lies on a port. Port paths
are not compared, because their budgets count from the delivered reference
pin here and from the mean over every sink, the lanes' included, in the
project's flat timing. The target fails on a missed slack, a failed session
or a report that it cannot read, and writes its table to
``build/handoff_work/flat_shift.txt``.

The figures below come from the release run, which built the hand-off
from top-route-16 and timed it with this target, and from the hand-offs of
release 1.4 (top-route-11 and top-eco2-02). The delivered reference pin is
reached at 499.7 to 580.0 ps at SS and 319.1 to 368.0 ps at FF in
top-route-16, against 471.4 to 549.0 ps and 296.9 to 343.1 ps in release
1.4. The slacks are listed below in ps.

============ ====== ======= ===== ==================================== ========= =============
Run          Corner Setup   Hold  Hold endpoint                        Port hold Port
============ ====== ======= ===== ==================================== ========= =============
top-route-11 SS     +4600.6 +25.0 u_lane3/u_tx.launch_dq_n[8]$_DFF_P_   +46.7     tx_dq[156]
top-route-11 FF     +4765.2 +7.1  u_lane1/u_tx.launch_dq_n[8]$_DFF_P_   +14.3     tx_dq[139]
top-eco2-02  SS     +4600.4 +25.0 u_lane3/u_tx.launch_dq_n[8]$_DFF_P_   +46.0     tx_dq[156]
top-eco2-02  FF     +4765.0 +7.1  u_lane1/u_tx.launch_dq_n[8]$_DFF_P_   +13.8     tx_dq[139]
top-route-16 SS     +4636.8 +25.0 u_lane5/u_tx.launch_dq_n[7]$_DFF_P_   +30.1     apb_pwdata[4]
top-route-16 FF     +4768.4 +7.1  u_lane0/u_tx.launch_dq_n[7]$_DFF_P_   +3.2      tx_dq[169]
============ ====== ======= ===== ==================================== ========= =============

In top-route-16 every path between registers passes and agrees with the
project's flat timing within 0.1 ps. The worst setup path at both corners
runs from the lockup latch scan_lockup_7_0 to u_csr.hold_addr[10] in half
a shift period, and the worst hold path at both corners is a shift step of
a lane's tx launch chain, from launch_dq_n[8] to launch_dq_n[7]. The tx
outputs keep their hold against the delivered reference, by 39.0 ps at SS
(tx_dq[226] of lane 7) and by 3.2 ps at FF (tx_dq[169] of lane 5, whose
core_clk_tx pin is the earliest in shift at FF, section 3.4), so the
target passes all 19 of its rows.

The tx output hold at FF in shift is the thinnest row of this table. A
later reference or an earlier tx launch in a future layout would make it
miss, and a chip that times the block flat in shift with the delivered
constraints should watch it.


8 Lane windows
==============

Every lane's rx capture slack, tx data-to-clock skew and tx setup and hold
margin are listed below in ps at SS and FF, from flat timing of
top-route-16. The tx margins include the clock uncertainty and the 5%
derates. ``make lane-report`` writes this table, and a lane that misses
fails it.

==== ====== ======== ======= ============== ======== =======
Lane Corner rx setup rx hold tx skew        tx setup tx hold
==== ====== ======== ======= ============== ======== =======
0    SS     +383.4   +56.7   -14.4 to -6.4  +6.0     +5.6
1    SS     +383.4   +56.7   -14.4 to -6.3  +5.9     +5.6
2    SS     +385.4   +40.6   -14.4 to -6.3  +5.9     +5.6
3    SS     +385.5   +40.6   -14.4 to -6.4  +6.0     +5.6
4    SS     +385.5   +40.6   -13.9 to -6.3  +5.9     +5.8
5    SS     +385.6   +40.5   -14.4 to -6.3  +5.9     +5.6
6    SS     +385.5   +46.3   -13.9 to -6.3  +5.9     +5.9
7    SS     +383.4   +55.2   -13.9 to -6.3  +5.9     +5.8
0    FF     +459.6   +38.1   -9.8 to -4.0   +7.6     +14.5
1    FF     +459.5   +38.1   -9.8 to -4.0   +7.6     +14.5
2    FF     +459.5   +31.3   -9.8 to -4.0   +7.6     +14.5
3    FF     +459.5   +31.4   -9.8 to -4.0   +7.6     +14.5
4    FF     +459.5   +31.4   -9.1 to -4.0   +7.6     +15.0
5    FF     +459.6   +31.3   -9.8 to -4.0   +7.6     +14.5
6    FF     +459.5   +33.7   -9.1 to -3.9   +7.5     +15.0
7    FF     +459.5   +37.8   -9.1 to -4.0   +7.6     +15.0
==== ====== ======== ======= ============== ======== =======

With the worst slacks added to the budget, the lanes would still capture
rx data that arrive from about 39 ps to 803 ps after the rx clock edge at
the pins, against the budget's 70 to 420 ps.


9 Changes in the metal layers
=============================

The layout of each level carries spare cells (Ariege-PMR specification,
section 7.7), so that a small change can be made after masks in the metal
and via layers alone. Such a change starts from the frozen layout, called
the base, whose RTL and scripts stay as they are. The steps are listed
below. Their worked example is the stage of ECO 2, which added the per-lane
settled flags to the routed top of release 1.5 (top-route-12) and gave
top-eco2-03. The RTL holds the flags, so that stage stands outside the
build and CI, and it runs at commit 1d46f43.

==== =================================================================
Step Action
==== =================================================================
1    Write the change as a patch of rtl/ in eco/, with a patch of the
     testbench and reference model whose new tests fail on the base.
     make applies both to a copy (``make eco2-source``), so rtl/, tb/
     and model/ keep the base.
2    List the changed registers, and the base registers whose cones may
     serve as taps, in eco/eco2.registers.
3    Synthesize the patched copy twice: as usual, for equivalence, and
     onto the spare groups' masters alone, as the source of the new
     cones.
4    Copy the changed registers' cones from the second netlist
     (``scripts/eco/cones.py``). A net whose function the base already
     has, in the old cone or in a tap register's cone, is taken from the
     base. Old cells that the new cones no longer read stay in place.
5    Map each new cell onto the nearest free spare of its master, flops
     first, then the gates level by level back from the registers. A
     cell whose master has no free spare left is built from NAND2, NOR2
     and inverters. A new flop joins the nearest ungated core_clk leaf
     behind the core clock mux and is stitched at the end of a chain on
     that root. Spare loads on base nets go behind spare BUFx4 cells,
     inputs move up buffered nets where setup gains and hold at FF keeps
     its margin, the spare gates on the worst new path change places with
     other spares of their master while the worst slack rises, and hold
     is mended with spare BUFx2 cells in both modes.
6    Route only the touched nets, between M2 and M5, and check that no
     cell of the base moved, changed or went.
7    Sign off with a configuration whose frozen table keeps ports, pins,
     pin order, outline, base layers and clock tree against the base's
     DEF, and allows no added, removed, moved or resized cell
     (signoff/pmr_top_eco2.toml).
==== =================================================================

ECO 2 took 91 of the top's 540 spare gates and flops (572 spare cells with
the tie cells), 85 for its cones and 6 fanout buffers for the spare loads
of base nets. Six of its eight flops come from the control core and two
from the spread group s2. Its sign-off counts 186 nets rerouted and no
cell added, removed, moved or resized. Its worst new path, from lane 1's
tr_trained to held_q[6], keeps +64.3 ps of setup at SS in sign-off, after
one exchange of spares by timing between two spare BUFx4 cells. The spares
left after it are listed below, as ``make eco2-spares-left`` counts them
(top-eco2-03). At least 70% of every master of the control core is still
free, so a second change of ECO 2's size can be mapped there without
building a function from NAND2, NOR2 and inverters.

================== ================ ==============
Master             Control core     Whole top
================== ================ ==============
SDFHx1             24               34
NAND2x1            26               41
NOR2x1             30               48
INVx1              56               71
AND2x2             46               51
OR2x2              37               42
AO21x1             35               40
OA21x2             14               18
XOR2x1             10               16
AO22x1             30               36
BUFx2              20               32
BUFx4              14               20
================== ================ ==============

Such a change is not confined to the lower masks. Step 6 guides the
touched nets within M2 to M5, but the detailed router takes some of them
onto M6 and M7, and ``make eco2-layers`` counts 85 nets changed on M6 and
50 on M7 in top-eco2-03. A route beside the held wiring of every other
net, with the touched nets capped at M5, changed 20 and 7 nets on the
same base and passed sign-off's slack, frozen and electrical items with
+37.4 ps on the new paths (run top-eco2-held-01).

10 What is not signed off
=========================

10.1 Status
-----------

The lane is signed off, and the top passes every sign-off check with the
tx launch clock pin but the listed bus rate goal. The verdicts of the
sign-off runs are listed below.

========= ============= ============ ======== =================================
Level     Run           Verdict      Passed   Not applicable
========= ============= ============ ======== =================================
lane      lane-route-16 SIGNOFF PASS 27       frozen, macros, antenna, rebuilt,
                                              levels, faults, record
top       top-route-16  SIGNOFF OPEN 29       frozen, antenna, rebuilt, record
========= ============= ============ ======== =================================

The lane windows, lane conditions, clock report, timing of the lane alone
and the project's flat timing pass every row at SS and FF, the timing in
both modes (top-route-16 and lane-route-16). The flat hold at FF in shift
keeps +7.1 ps. The two hierarchy skews of the clock report meet their
limits as below.

=================================== ===== ============
Row of the clock report, SS         Limit top-route-16
=================================== ===== ============
core_clk skew, whole hierarchy      100   62.7 ps
scan_clk skew, whole hierarchy      80    77.2 ps
=================================== ===== ============

The sign-off clock check, which judges the skew at the top's own port
registers, passes.

The last step of the release run, the flat shift timing of the delivered
views, finds the tx outputs 3.2 ps inside their hold at FF against the
delivered shift reference (section 7).

10.2 The top's slack through the lane views
-------------------------------------------

The sign-off command times the top through the lane's Liberty views. Each
lane's tx group is clocked from its own pin, so the clock path that tx
data and tx_clk share ahead of that pin is credited, and the tx window is
met at every corner. The worst tx outputs are listed below (top-route-16).

====== ============ ============ ==============================================
Corner Output setup Output hold  Endpoints
====== ============ ============ ==============================================
SS     +1.7 ps      +1.2 ps      tx_dq[170] (setup), tx_dq[41] (hold)
TT     +4.5 ps      +8.2 ps      tx_dq[137] (setup), tx_dq[41] (hold)
FF     +5.1 ps      +12.1 ps     tx_dq[30] (setup), tx_dq[41] (hold)
====== ============ ============ ==============================================

The views still cannot credit the lane's tx_clock_leaf, which data and
tx_clk share inside the lane, so setup and hold read about 4.5 ps below
flat timing at SS and 2.5 ps at FF (tx budget of top-route-16, section
3.3). The deskew of the top's tx port buffers takes this difference off
the flat slacks before it picks a bit's buffer. Every other slack item of
both modes passes, the closest being the hold in shift from rx_dq[22] to
lane 0's rx_dq[22] pin, +6.9 ps at FF. Flat timing was not run at TT.

10.3 Typical-only SRAM views
----------------------------

Both SRAMs have only a typical timing view, which is used at every corner
with a 10% derate. The figures below rest on these views and are
estimates:

* setup and hold of every path to and from the nine SRAMs at SS and FF,
  in sign-off and in flat timing
* the power of section 2.4, 98.1 mW a copy
* the IR drops of section 2.3, 1.65% at the top and 1.94% in all

10.4 What sign-off samples or leaves out
----------------------------------------

The sign-off command checks some items on a sample or with a reduced scope,
as below. The notes are quoted from its reports.

======================= =============================================== ===============
Check                   Scope                                           Run
======================= =============================================== ===============
DRC of the top          "the deck ran on 332 of the die's 1660 windows" top-route-16
DRC of the lane         "the deck ran on 36 of the die's 50 windows"    lane-route-16
DRC markers             167,548 markers at the top in 15 rules          top-route-16,
                        that stock blocks break too, and 14,435 in 13   lane-route-16
                        rules in the lane, are not judged
DRC and LVS of the      black boxes taken as their LEF pins             top-route-16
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

10.5 Other open items
---------------------

* A stream of XWRITEs keeps one burst every two cycles only while WL +
  LANE_DELAY is at most 31, and moves 5.02 cycles a burst at WL 47 and
  LANE_DELAY 63 (Ariege-PMR specification, section 9.3). This is the one
  open item of the top's sign-off.
* The bump map of section 2.2 is the project's own, since the
  specification gives none.
* A burst moved earlier on one lane, into the due cycle of a write whose
  own burst is absent, is paired with that write without an alert, and
  cannot be told from wrong data sent for that write (Ariege-PMR design
  review, W1). Once every lane is trained and a lane's own settling
  window has ended (Ariege-PMR interface datasheet, section 1.6), every
  other displaced burst holds that lane before it can land in another
  write. The host must not send a displaced burst.
* The following figures were not found and are not given here: flat
  timing at TT, the core_clk_tx offsets at TT, flat timing in functional
  mode with the delivered constraints (section 7), a dynamic or package
  IR figure, the delays of the PHY's own byte-lane clock paths, and a
  halo that the chip requires around the block.
