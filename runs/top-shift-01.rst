.. ==========================================================================
.. top-shift-01.rst : shift hold of the tx outputs, delivered constraints
.. ==========================================================================

=====================================================================
top-shift-01: the tx outputs in shift against the delivered reference
=====================================================================

1 Run
=====

The routed top of release 1.1 (first release run, top-route-07, whose
layout top-route-08 rebuilt) was timed flat at FF in shift mode by the
project's measurement script, with the hand-off's resolved shift
constraints (``pmr_top.shift.sdc`` of ``make handoff``) in place of the
project's flat constraints:

.. code-block:: sh

   LEVEL=top CORNER=ff MODE=shift SDC_FILE=build/handoff/pmr_top/pmr_top.shift.sdc \
   LIB_FILES="<the FF Liberty of make>" LANE_NETLIST=build/lane/final.v \
   LANE_SPEF=build/lane/final.spef TOP_NETLIST=build/top/final.v \
   TOP_SPEF=build/top/final.spef OUT=build/shift_ref \
     <layout tool> scripts/timing/measure.tcl

The resolved constraints take scan_clk's reference at one register of the
top, u_wpq_tags.g_entry[9].entry_reported[0], the register at the mean
arrival that the hand-off session found among the top's own registers.

2 Result
========

Hold at FF misses at 148 tx outputs, by up to 9.0 ps (TNS -572.6 ps).
Every other endpoint meets it. The worst path::

                 303.7  303.7   clock network delay (propagated)
        19.6      0.0   303.7 ^ u_lane6/u_tx.launch_dq_n[10]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
         9.7     23.2   326.9 v u_lane6/u_tx.launch_dq_n[10]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
         5.1      9.4   336.4 v u_lane6/output947/Y (BUFx3_ASAP7_75t_SL)
        11.2     12.8   349.2 v output4261/Y (BUFx3_ASAP7_75t_L)
                        349.6   data arrival time
                 363.7  363.7   clock network delay (propagated)
                  10.0  373.7   clock uncertainty
                 -15.0  358.6   clock reconvergence pessimism
                        358.6 ^ u_wpq_tags.g_entry[9].entry_reported[0]$_DFF_P_/CLK
                        -9.0   slack (VIOLATED)

======================================= ============== ==============
Timing of the tx outputs, shift, FF     1.0            1.1
======================================= ============== ==============
through the lane views (sign-off)       +25.0 ps       +22.4 ps
project's flat timing (mean of all      +4.7 ps        +1.0 ps
registers)
flat, delivered resolved constraints    -6.1 ps        -9.0 ps
======================================= ============== ==============

3 Diagnosis
===========

The lanes' launch registers see scan_clk 60 ps before the top's reference
register, and the SLVT launch cells of release 1.1 bring the tx data 3 to 4
ps earlier than in 1.0. The budget's 0 ps of hold then leaves nothing for
the lanes' earlier clock. The choice of reference (the mean over the top's
own registers, which sign-off takes) stands, and the miss against the
delivered constraints in flat timing is open.
