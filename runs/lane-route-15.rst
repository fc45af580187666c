.. ==========================================================================
.. lane-route-15.rst : lane in the release 1.6 run, SIGNOFF PASS
.. ==========================================================================

==========================================================
lane-route-15: lane SIGNOFF PASS in the release 1.6 run
==========================================================

1 Run
=====

One ``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record
HANDOFF_RUN=top-route-13`` from a clean checkout of commit 364b1ae, with an
empty build folder, built both levels from the repaired RTL and signed off
the lane. The top of that run failed sign-off's crossing check (run record
top-route-13), a second top failed two other checks (top-route-14), and
the released top was built from commit 9190717 (top-route-15). The
changes between the commits leave the lane's scan chains and clock tree
as they were, and the lane built at both later commits is the same file
for file: DEF sha256 036238fc, GDS sha256 711e3b65. This record therefore
serves the release.

2 Change
========

The lane's write queue repairs the fault in which a TRAIN.START or a FIFO
loss during a latency measurement left the lane trained and unlocked
(interface datasheet, section 1.6). The lane's tr_locked is the rx lock
brought back through the restart toggle and two synchronizers, so it
still showed the old lock for several cycles after TRAIN.START, and a
training word 0 that left the FIFO then ended the measurement and set
tr_trained after the restart. Nothing cleared it when the lock fell. The
lane now holds tr_locked low from the cycle after the pulse until the
synchronized lock has fallen, and a measured head fires unpaired on a FIFO
loss, whose late words would give a wrong delay. The test measure_lost
moves the training write across the TRAIN.START access in 12 rounds and
stops every rx clock across the training burst in 11. On the RTL of
release 1.5 it fails 15 times (``TRAIN reads 0000db00, expected 000000``
first); it passes on this RTL in both levels' benches.

Synthesis gives 10,024 cells and 3,943 registers (9,996 and 3,942
before).

3 Result
========

The verdict is ``SIGNOFF PASS pmr_lane: 27 passed``::

  PASS  slack        33 of 33 items passed, 85 s
  PASS  clocks       19 of 19 items passed, 281 s
  PASS  bench        16 of 16 items passed, 1246 s
  PASS  coverage     3 of 3 items passed, 2208 s
  PASS  ir           2 of 2 items passed, 2449 s
  PASS  gatesim      22 of 22 items passed, 2536 s
  PASS  mutants      2 of 2 items passed, 2614 s
  figures: ... cell_area_um2=2409.7 wire_length_um=68922 power_mw=3.694 period_ns=0.937
           setup_slack_ns=0.007991 hold_slack_ns=0.00734 timed_endpoints=20071 ...
  SIGNOFF PASS pmr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup keeps +8.0 ps at SS on the lane's own tx outputs
(u_tx.launch_dq_n[28] to tx_dq[28]), and hold +7.3 ps at FF (+2.9 and
+4.0 ps in lane-route-14). The IR drop is 0.53% on VSS (3.67 mV) and the
power 3.69 mW. Mutants: 29 of 30 caught (96.7%) and 19 of 20 in control
logic (95%). Mutant 13 (tr_slip[0] inverted at its register) and mutant
104 (head_measure without its reset) survive; 13 is new with the changed
always block and was not analysed further in this release. The run took
longer than lane-route-14 (44 against 15 minutes) because a CI trial ran
beside it on the same cores.
