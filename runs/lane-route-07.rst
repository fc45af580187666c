.. ==========================================================================
.. lane-route-07.rst : lane in the release run, SIGNOFF PASS
.. ==========================================================================

=====================================================
lane-route-07: lane SIGNOFF PASS in the release run
=====================================================

1 Run
=====

One ``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` from
a clean checkout of commit 54b123f, with an empty build folder, rebuilt the
lane from its RTL and ran ``signoff run signoff/pmr_lane.toml --record``.
The top of the same run is top-route-06. Nothing in the lane's RTL, flow
or constraints changed since lane-route-05, and the rebuild gave the same
layout: DEF 0548b316, GDS 49c36a36, both equal to lane-route-05's. The
locked limits now also hold the frozen outline as a goal on die_area_um2
(at most 4195.5 um2), which the lane meets at 4195.48 um2.

2 Result
========

The verdict is ``SIGNOFF PASS pmr_lane: 27 passed``, one more than
lane-route-05 because the goals check now has an item. The report's lines
for slack, DRC and the verdict are quoted below.

::

  PASS  slack        33 of 33 items passed
  PASS  drc          3 of 3 items passed
          note: the deck ran on 36 of the die's 50 windows; --seed draws others
          note: 15228 markers lie in 10 rules that stock blocks break too
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS pmr_lane: 27 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, faults, record

The figures against lane-route-05 are listed below.

============================== ================ ================
Figure                         lane-route-05    lane-route-07
============================== ================ ================
setup slack, func SS / FF      +4.1 / +4.3 ps   +4.1 / +4.3 ps
hold slack, func SS / FF       +3.1 / +7.2 ps   +3.1 / +7.2 ps
hold slack, shift SS / FF      +33.8 / +7.0 ps  +33.8 / +7.0 ps
power (workload, TT)           3.71 mW          3.71 mW
IR drop                        0.49%            0.49%
cells synthesized / placed     9,994 / 11,677   9,994 / 11,677
die area                       4195.48 um2      4195.48 um2
coverage, mutants              100%, 96.7%/90%  100%, 96.7%/90%
router violations, DRC         0, 0             0, 0
============================== ================ ================

The lane's own checks now time it under the clock conditions that the top
gives the lane (core_clk at a 30 ps transition, each tx pin at 1.5 fF).
They give 261.4 ps from core_clk to tx_clk at SS, inside the 265 ps share,
and a tx window of +3.7 ps setup and +3.6 ps hold at SS. The first
``make signoff`` of this session (lane-route-06, top-route-05) loaded only
tx_clk so, and the lane's tx setup then read -2.6 ps alone.

3 Worst paths
=============

The worst setup and hold paths at SS and FF are the tx window's, at the
lane's tx pins, except hold at FF, which is a scan path. Lines from the
sign-off reports follow.

Setup at SS, +4.1 ps (tx_dq[31], same path at FF with +4.3 ps)::

    38   26.2765    0.0346    0.0336    0.1752 ^ tx_clock_leaf/Y (BUFx12f_ASAP7_75t_L)
                    0.0355    0.0031    0.1783 ^ u_tx.launch_dq_n[31]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)
     2    1.7430    0.0205    0.0600    0.2384 v u_tx.launch_dq_n[31]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
     1    5.1904    0.0212    0.0311    0.2694 v output970/Y (BUFx3_ASAP7_75t_L)
                                        0.2701   data arrival time
     1    2.2402    0.0189    0.0269    0.1717 ^ tx_clock_delay_0/Y (BUFx2_ASAP7_75t_L)
     1    5.1982    0.0293    0.0395    0.2332 ^ output941/Y (BUFx4_ASAP7_75t_R)
                             -0.0300    0.2037   clock uncertainty
                              0.0304    0.2341   clock reconvergence pessimism
                              0.0400    0.2741   output external delay
                                        0.0041   slack (MET)

Hold at SS, +3.1 ps (tx_dq[10])::

                    0.0283    0.0009    0.1456 ^ u_tx.launch_dq_n[10]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)
     2    1.0747    0.0168    0.0509    0.1966 ^ u_tx.launch_dq_n[10]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
     1    5.1411    0.0256    0.0259    0.2225 ^ output947/Y (BUFx3_ASAP7_75t_L)
                                        0.2230   data arrival time
     1    5.1982    0.0293    0.0445    0.2798 ^ output941/Y (BUFx4_ASAP7_75t_R)
                              0.0100    0.2904   clock uncertainty
                             -0.0304    0.2599   clock reconvergence pessimism
                             -0.0400    0.2199   output external delay
                                        0.0031   slack (MET)

Hold at FF, +7.2 ps: ``u_wpq.dr_data[6]$_DFF_P_/QN`` to
``u_wpq.g_entry[10].line[58]$_DFF_P_/SI``, a scan chain step between two
flops on one leaf, held to its minimum by repair.

Both tx paths are limited by the 5% derates on the unshared branches from
tx_clock_leaf, the data branch through the launch flop and its output
buffer (about 95 ps late at SS) and the clock branch through the delay
buffer and the tx_clk port buffer (about 89 ps). The specification
datasheet derives that budget in its section on the forwarded tx clock.

4 Open
======

Nothing is open at the lane. The tx window keeps +4.1 ps of setup and
+3.1 ps of hold at SS, which is the lane's thinnest margin.
