.. ==========================================================================
.. lane-route-16.rst : lane in the release 1.7 run, SIGNOFF PASS
.. ==========================================================================

==========================================================
lane-route-16: lane SIGNOFF PASS in the release 1.7 run
==========================================================

1 Run
=====

The lane was built from a clean checkout of commit a2de9f8 with an empty
build folder (``make gds-lane abstract-lane THREADS=8``) and signed off
with ``signoff run signoff/pmr_lane.toml -j 6 --record``, in 53 minutes
beside other work. The build is the same file for file as a build of the
same RTL in the working checkout: DEF sha256 5ed4a6d9, GDS sha256
493fca0e. Later commits of the release change the top's flow, documents
and tests, and leave the lane's inputs as they were.

2 Change
========

The lane's write queue repairs the latency measurement of a slow lane
(interface datasheet, section 1.6). The measurement took the first word 0
once its count from -WL was no longer negative. The last pattern bursts,
sent about 10 cycles before the training write's pin cycle, still leave
the FIFO of a lane whose delay is WL + 10 or more after that point, so
such a lane was trained on a pattern burst with LANE_DELAY 0, and every
later write on it was held. The measurement now takes only a word 0 that
follows at least 8 words without a word 0, which is the idle that the
host sends before the training write. The change is a 4-bit saturating
count of such words and one more term in the arrival.

Synthesis gives 10,028 cells and 3,947 registers (10,024 and 3,943
before).

3 Result
========

The verdict is ``SIGNOFF PASS pmr_lane: 27 passed``::

  PASS  slack        33 of 33 items passed, 155 s
  PASS  rtl          6 of 6 items passed, 1853 s
  PASS  bench        16 of 16 items passed, 2680 s
  PASS  clocks       19 of 19 items passed, 2776 s
  PASS  ir           2 of 2 items passed, 2845 s
  PASS  gatesim      22 of 22 items passed, 3029 s
  PASS  mutants      2 of 2 items passed, 3096 s
  figures: ... cell_area_um2=2422.5 wire_length_um=69613 power_mw=3.7831 period_ns=0.937
           setup_slack_ns=0.006895 hold_slack_ns=0.007085 timed_endpoints=20091 ...
  SIGNOFF PASS pmr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup keeps +6.9 ps at SS on the lane's own tx outputs
(u_tx.launch_dq_n[30] to tx_dq[30]), and hold +7.1 ps at FF on the tx
launch chain (u_tx.launch_dq_n[8] to u_tx.launch_dq_n[7]/SI). The IR drop
is 0.29% on VDD (2.02 mV) and the power 3.78 mW. Mutants: 29 of 30 caught
(96.7%) and 19 of 20 in control logic (95%). Mutant 13 (tr_slip[0]
inverted at its register) and mutant 104 (head_measure without its reset)
survive, as in lane-route-15.

========================== ============== ==============
Figure                     lane-route-15  lane-route-16
========================== ============== ==============
setup, SS                  +8.0 ps        +6.9 ps
hold, FF                   +7.3 ps        +7.1 ps
cell area                  2409.7 um2     2422.5 um2
power                      3.69 mW        3.78 mW
IR drop                    0.53%          0.29%
========================== ============== ==============

The bench of this run is that of commit a2de9f8, which holds no test of
the repaired measurement yet; the top's sign-off run carries the tests
that the later commits add (run record top-route-16).
