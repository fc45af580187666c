.. ==========================================================================
.. lane-route-12.rst : lane with spares in the release 1.4 run, SIGNOFF PASS
.. ==========================================================================

=====================================================================
lane-route-12: lane with spare cells SIGNOFF PASS in the release 1.4 run
=====================================================================

1 Run
=====

One ``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record
HANDOFF_RUN=top-eco2-01`` from a clean checkout of commit 8ed1f36, with an
empty build folder, rebuilt the lane from its RTL and ran ``signoff run
signoff/pmr_lane.toml --record``. The RTL is that of release 1.3 and the
flow now inserts 5 spare groups after scan stitching (specification,
section 7.7). The layout is DEF 9bff09eb and GDS 2073d535, equal to those
of the working build in which the spare stage was developed. The picture
with the spare cells marked is ``lane-route-12.png``.

2 Result
========

The verdict is ``SIGNOFF PASS pmr_lane: 27 passed``::

  PASS  lock         2 of 2 items passed
  PASS  equiv        5 of 5 items passed
  PASS  slack        33 of 33 items passed
  PASS  mutants      2 of 2 items passed
          note: survivor 25 (all): rtl/pmr_lane_fifo.sv:93: the value after
          'end else if (!primed) begin' stuck at 1, in the logic of u_fifo.primed
          note: survivor 104 (control): rtl/pmr_lane_wpq.sv:185: u_rrb.rst_n stuck at 1
          in 'if (!rst_n) begin', in the logic of u_wpq.head_measure
  PASS  drc          3 of 3 items passed
          note: the deck ran on 36 of the die's 50 windows; --seed draws others
  PASS  gatesim      22 of 22 items passed
  SIGNOFF PASS pmr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The spares cost the lane nothing at sign-off. The tx outputs keep +10.9 ps
of setup and +5.9 ps of hold at SS, against +9.1 and +6.6 ps before. The
tx balance stage, which the spare groups keep 3 um clear of, reads +11.7
ps of setup and +4.9 ps of hold at SS on the routed branch (release 1.3:
+11.0 and +4.3 ps).

========================== ================ ================
Figure                     lane-route-11    lane-route-12
========================== ================ ================
setup, worst               +4.4 ps (FF)     +5.3 ps (FF)
hold, worst                +6.6 ps (SS)     +5.9 ps (SS)
tx output setup / hold, SS +9.1 / +6.6 ps   +10.9 / +5.9 ps
mutants, all / control     96.7% / 90%      96.7% / 95%
survivors                  25, 94, 104      25, 104
coverage, lines / branches 100% / 100%      100% / 100%
power                      3.73 mW          3.65 mW
IR drop, VDD / VSS         0.41% / 0.45%    0.40% / 0.38%
placed cells               11,640           11,790 (11,680 without spares)
spare cells                none             110 in 5 groups
bench runs                 10               11 (hold_fifo_loss, fifo_loss)
========================== ================ ================

Mutant 94 (the FIFO's empty-or-overfull test) is now caught by the
run of hold_fifo_loss and fifo_loss, which fills a lane's FIFO past its level with extra rx
clock pulses. The record figure power_mw moved from 3.7324 to 3.6481 mW,
outside the record's tolerance, so the run was recorded anew.

3 Worst paths
=============

============ ========= =================================== ================================
Check        Slack     Startpoint                          Endpoint
============ ========= =================================== ================================
setup, SS    +40.2 ps  scan_en                             u_rrb...data[27] (SE)
tx setup, SS +10.9 ps  u_tx.launch_dq_n[28] (QN)           tx_dq[28]
tx hold, SS  +5.9 ps   u_tx.launch_dq_n[11] (QN)           tx_dq[11]
setup, FF    +5.3 ps   u_tx.launch_dq_n[30] (QN)           tx_dq[30]
hold, FF     +7.0 ps   fw_valid                            u_wpq.copy_valid (D)
============ ========= =================================== ================================
