.. ==========================================================================
.. top-route-16.rst : top in the release 1.7 run, SIGNOFF OPEN
.. ==========================================================================

================================================================
top-route-16: top SIGNOFF OPEN in the release 1.7 run
================================================================

1 Run
=====

The top was built from a clean checkout of commit 9b41dc3 with an empty
build folder (``make all THREADS=8``), beside the lane of lane-route-16,
which came out the same file for file, then signed off with ``signoff
run signoff/pmr_top.toml -j 12 --record`` and followed by the targets that
``make signoff`` runs after sign-off (scan shift of both levels, the
project's checks, the four-state simulations, the hand-off with
HANDOFF_RUN=top-route-16 and its flat timing in shift), in 74 minutes. It
is DEF sha256 daa80001 and GDS sha256 c494ebe2, the same files as a build
of the same commit in the working checkout. The pictures are
``top-route-16-layout.png`` and ``top-route-16.png`` (spares marked), and
the tables of the project's checks are in ``top-route-16.checks.txt`` and
``top-route-16.handoff.txt``.

2 Change
========

The top holds eight copies of the lane of lane-route-16, whose latency
measurement now takes only a word 0 that follows the host's idle. Two flow
changes come with it.

The route shift tables were measured with ``make clock-route-shift`` on a
build of the new netlist with the tables of release 1.6. That build's
scan_clk skew across the hierarchy read 86.9 ps at SS against 80 ps. With
the new tables the routed late windows keep within 13 ps of the plan.

In the build of commit ba80b8d the routed repair at the top undid every
round of both modes. Its worst hold endpoint was a tx output, tx_dq[168]
at -2.272 ps in the shift round, whose port net and buffer are dont_touch.
The round's worst hold did not move, so the round was thrown away with the
359 hold buffers it had placed on other paths. This left the scan-in and
command port paths at FF in shift without repair, which the project's flat
timing showed (-6.0 ps on scan_in[34] to
u_tracker.g_entry[30].timer_q[3]). The same flow gave the -2.5 ps of
top-route-15 on two scan-in paths, whose repair logs were not kept, so
that this cause there is likely but not shown. The repair now leaves the
tx ports out of its hold targets, which the deskew stage sets. The shift
round keeps its 356 buffers, and its worst hold ends at +10.3 ps in the
repair's own view. The repair's messages before and after are in
``tools/logs/top_routed_repair.txt``.

3 Result
========

The verdict is ``SIGNOFF OPEN pmr_top: 29 passed; open: goals``, the one
open item being the listed bus rate goal::

  PASS  slack        39 of 39 items passed, 144 s
  PASS  clocks       13 of 13 items passed, 850 s
  PASS  bench        24 of 24 items passed, 1795 s
  PASS  ir           2 of 2 items passed, 2467 s
  PASS  mutants      2 of 2 items passed, 3214 s
  PASS  drc          3 of 3 items passed, 3239 s
  OPEN  goals        6 of 7 items passed, 0 s
          fail bench_max_write_burst_cycles: 5.02 (at most 2) [open: ...]
  PASS  faults       1 of 1 items passed, 822 s
  SIGNOFF OPEN pmr_top (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, record

Setup keeps +1.7 ps at SS (u_lane5/tx_dq[10] to tx_dq[170]) and hold
+1.2 ps at SS (u_lane1/tx_dq[9] to tx_dq[41]), both on the tx outputs
through the lane views. Port skew of core_clk is 21.9 ps against
46.85 ps. IR drop 1.65% (VDD), power 98.1 mW, 31,801 placed cells.
Mutants: 29 of 30 (96.7%) and 17 of 20 in control logic (85%), with the
survivors 34, 94, 97 and 109 of release 1.6. The bench's runs took 31.9 s
of simulation together.

Every project check passes. Flat timing keeps setup +5.9 ps and hold
+5.6 ps at SS, and hold +7.1 ps at FF in shift. The clock report gives
core_clk skew across the hierarchy 62.7 ps and scan_clk 77.2 ps at SS,
against 100 and 80 ps. The tx windows of every lane hold with skew -14.4
to -6.3 ps at SS, and the hand-off's flat timing in shift keeps +3.2 ps of
hold on the tx outputs at FF.

=================================== ============== ==============
Figure                              top-route-15   top-route-16
=================================== ============== ==============
sign-off setup, SS                  +3.0 ps        +1.7 ps
sign-off hold, SS                   +1.4 ps        +1.2 ps
flat hold, FF, shift                -2.5 ps        +7.1 ps
scan_clk skew, hierarchy, SS        70.1 ps        77.2 ps
core_clk skew, hierarchy, SS        61.3 ps        62.7 ps
hand-off flat tx hold, FF, shift    +1.4 ps        +3.2 ps
IR drop                             1.40%          1.65%
=================================== ============== ==============

The bench of this run is that of commit 9b41dc3, which holds no test of
the repaired measurement yet; the test measure_idle and the lane tests
landed after it, and their benches ran in the CI trial of the release
(README). The layout does not depend on the testbench.
