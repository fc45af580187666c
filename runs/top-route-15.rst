.. ==========================================================================
.. top-route-15.rst : top in the release 1.6 run, SIGNOFF OPEN
.. ==========================================================================

================================================================
top-route-15: top SIGNOFF OPEN in the release 1.6 run
================================================================

1 Run
=====

The top built from a clean checkout of commit 9190717 with an empty build
folder (``make all THREADS=8``), beside the lane of lane-route-15, which
came out the same file for file, then signed off with ``signoff run
signoff/pmr_top.toml -j 12 --record`` and followed by the targets that
``make signoff`` runs after sign-off (scan shift of both levels, the
project's checks, the four-state simulations, the hand-off with
HANDOFF_RUN=top-route-15 and its flat timing in shift), in 87 minutes. It
is DEF sha256 66a9b98a and GDS sha256 7eb0d92a. The pictures are
``top-route-15-layout.png`` and ``top-route-15.png`` (spares marked),
and the tables of the project's checks are in ``top-route-15.checks.txt``
and ``top-route-15.handoff.txt``.

2 Change
========

This is the first layout of the top with the repaired RTL and ECO 2's
settled flags in rtl/ (release notes 1.6). Against top-route-12 it also
carries the scan chain repair of top-route-13, the select inverters of the
tx clock muxes beside their muxes and the early-leaf delays of the top's
own registers of top-route-14, and route shift tables measured on a
working build of this netlist. The top's early-leaf stage reads::

  leaves of core_clk at SS: sinks 422.2 to 491.2 ps, floor 451.2 ps
  after: sinks 444.8 to 487.8 ps, 15 delay buffers

3 Result
========

The verdict is ``SIGNOFF OPEN pmr_top: 29 passed; open: goals``, the one
open item being the listed bus rate goal::

  PASS  electrical   13 of 13 items passed, 230 s
  PASS  slack        39 of 39 items passed, 239 s
  PASS  crossings    9 of 9 items passed, 256 s
  PASS  clocks       13 of 13 items passed, 1764 s
  PASS  bench        24 of 24 items passed, 2265 s
  PASS  mutants      2 of 2 items passed, 3054 s
  PASS  drc          3 of 3 items passed, 3762 s
  OPEN  goals        6 of 7 items passed, 0 s
          fail bench_max_write_burst_cycles: 5.02 (at most 2) [open: ...]
  PASS  faults       1 of 1 items passed, 897 s
  SIGNOFF OPEN pmr_top (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, record

Setup keeps +3.0 ps at SS and hold +1.4 ps at SS, both on the tx outputs
through the lane views (u_lane4 to tx_dq[159] and tx_dq[139]); port skew
of core_clk is 26.8 ps against 46.85 ps (48.3 ps in top-route-14). IR drop
1.40% (VDD), power 97.1 mW, 31,427 placed cells. Mutants: 29 of 30 (96.7%)
and 17 of 20 in control logic (85%); 34, 94, 97 and 109 survive, the same
kinds of change as release 1.5's survivors (reset terms of the release
arbiter, the WPQ tag enables and the drain pipeline). The bench's runs took
40.7 s together, over the 40 s that the bench asks for.

The project's checks pass but one row: the clock report (core_clk across
the hierarchy 61.3 ps, scan_clk 70.1 ps, the top's own core_clk 50.0 ps at
SS), the lanes' clock conditions, the tx and rx windows, the targets and
the hand-off's flat timing in shift (+1.4 ps on the tx outputs at FF,
-12.9 ps in release 1.5). Flat hold at FF in shift misses by 2.5 ps on two
scan-in port paths, which sign-off passes (listed in ``signoff/pending``).
