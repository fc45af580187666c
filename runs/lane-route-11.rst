.. ==========================================================================
.. lane-route-11.rst : lane in the release 1.3 run, SIGNOFF PASS
.. ==========================================================================

=========================================================
lane-route-11: lane SIGNOFF PASS in the release 1.3 run
=========================================================

1 Run
=====

One ``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record
HANDOFF_RUN=top-eco1-02`` from a clean checkout of commit 2efce8b, with an
empty build folder, rebuilt the lane from its RTL and ran ``signoff run
signoff/pmr_lane.toml --record``. The lane's RTL, scripts and constraints
are those of release 1.2, and the layout is the same: DEF 7db88038 and GDS
575b099a, as in lane-route-10. The testbench gained one check (section 2).

2 Result
========

The verdict is ``SIGNOFF PASS pmr_lane: 27 passed``::

  PASS  slack        33 of 33 items passed
  PASS  mutants      2 of 2 items passed
          note: survivor 25 (all): rtl/pmr_lane_fifo.sv:93: the value after
          'end else if (!primed) begin' stuck at 1, in the logic of u_fifo.primed
          note: survivor 94 (control): rtl/pmr_lane_fifo.sv:102: bit 0 of a constant
          inverted in 'end else if (fill == 4'd0 || fill > HIGH_FILL) begin'
          note: survivor 104 (control): rtl/pmr_lane_wpq.sv:185: u_rrb.rst_n stuck at 1
          in 'if (!rst_n) begin', in the logic of u_wpq.head_measure
  PASS  drc          3 of 3 items passed
          note: the deck ran on 36 of the die's 50 windows; --seed draws others
  SIGNOFF PASS pmr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The apb_table run now checks, in scan mode with core_clk held still, that
each lane's tx clock follows scan_clk only once the lane's core side has
been clocked out of reset, which it can only be through the lane's core
clock mux. Mutant 9 of lane-route-10 (that mux's scan input stuck at 0) is
caught by it (``caught, test=apb_table``), and a hand-planted copy of the
mutant fails the run on capture pulses 3 to 5.

========================== ================ ================
Figure                     lane-route-10    lane-route-11
========================== ================ ================
setup, worst (FF)          +4.4 ps          +4.4 ps
hold, worst (SS)           +6.6 ps          +6.6 ps
mutants, all / control     93.3% / 90%      96.7% / 90%
survivors                  9, 25, 94, 104   25, 94, 104
coverage, lines / branches 100% / 100%      100% / 100%
power                      3.73 mW          3.73 mW
IR drop, VDD / VSS         0.41% / 0.45%    0.41% / 0.45%
placed cells               11,640           11,640
========================== ================ ================

3 Worst paths
=============

============ ======== =================================== ================================
Check        Slack    Startpoint                          Endpoint
============ ======== =================================== ================================
setup, SS    +9.1 ps  u_tx.launch_dq_n[28] (QN)           tx_dq[28]
hold, SS     +6.6 ps  u_tx.launch_dq_n[8] (QN)            tx_dq[8]
setup, FF    +4.4 ps  u_tx.launch_dq_n[28] (QN)           tx_dq[28]
hold, FF     +7.1 ps  u_tx.launch_dq_n[10] (QN)           u_tx.launch_dq_n[9] (SI)
============ ======== =================================== ================================
