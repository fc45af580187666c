.. ==========================================================================
.. lane-route-10.rst : lane in the release 1.2 run, SIGNOFF PASS
.. ==========================================================================

=========================================================
lane-route-10: lane SIGNOFF PASS in the release 1.2 run
=========================================================

1 Run
=====

One ``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` from
a clean checkout of commit 5c8cac2, with an empty build folder, rebuilt the
lane from its RTL and ran ``signoff run signoff/pmr_lane.toml --record``.
Against release 1.1 the lane has the tx launch clock pin core_clk_tx: the
37 launch registers and the tx clock gate hang on one BUFx16f SLVT behind
it, the tree builder leaves that net alone, and a stage after routing set
the tx clock gate and the tx_clk port buffer to LVT (table below). The
layout is DEF 7db88038 and GDS 575b099a, equal to the layout of the
working build from which the release figures were first read.

The second start of this release, at commit a89aa10, built the same RTL
without the stage after routing and failed the lane's slack with -4.3 ps of
tx setup at SS (+22.0 ps of hold)::

  FAIL  slack        30 of 33 items passed
    fail output_setup/func/SS: -0.00435 ns (at least 0), u_tx.launch_dq_n[28]$_DFF_P_/QN
         to tx_dq[28]; 36 of 93 endpoints miss, by 0.07888 ns in all
    fail output_setup/func/TT: -0.001695 ns (at least 0), ...; 15 of 93 endpoints miss
    fail output_setup/func/FF: -2.6e-05 ns (at least 0), ...; 1 of 93 endpoints miss

Routing had moved the window's balance by 13 ps towards hold, where the
estimate at the tree allows for 5. The flavour stage (flow/tx_balance.tcl)
judges the routed branch at SS::

  cells: output980 u_tx.u_tx_clock_gate.u_icg
  SL SL          setup   -3.0 hold   20.4
  SL L           setup    4.0 hold   12.3
  L SL           setup    3.6 hold   12.9
  L L            setup   11.0 hold    4.3
  chosen L L: setup 11.0 ps, hold 4.3 ps (from BUFx4_ASAP7_75t_SL ICGx1_ASAP7_75t_SL)

2 Result
========

The verdict is ``SIGNOFF PASS pmr_lane: 27 passed``::

  PASS  slack        33 of 33 items passed
  PASS  clocks       19 of 19 items passed
  PASS  sdc          22 of 22 items passed
  PASS  crossings    9 of 9 items passed
  PASS  mutants      2 of 2 items passed
          note: survivor 9 (all): rtl/pmr_clock_mux.sv:21: u_core_clock_mux.scan_clk stuck at 0
                at pin B1 of u_core_clock_mux.u_select
  SIGNOFF PASS pmr_lane: 27 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, faults, record

Survivor 9 is new. The testbench's scan-mode check follows each tx_clk,
which now comes from the top's tx mux rather than the lane's core_clk mux,
so nothing in the locked testbench observes the lane mux's scan input. It
is listed as a weakness in the release notes.

============================== ================ ================
Figure                         lane-route-09    lane-route-10
============================== ================ ================
setup slack, func SS / FF      +9.3 / +5.5 ps   +9.1 / +4.4 ps
hold slack, func SS / FF       +4.9 / +7.2 ps   +6.6 / +7.1 ps
hold slack, shift SS / FF      +25.2 / +7.7 ps  +24.5 / +7.1 ps
tx window, SS (setup / hold)   +9.3 / +4.9 ps   +9.1 / +6.6 ps
power (workload, TT)           3.73 mW          3.73 mW
IR drop                        0.52%            0.45%
cells synthesized / placed     9,994 / 11,667   9,996 / 11,640
die area                       4195.48 um2      4195.48 um2
coverage, mutants              100%, 96.7%/90%  100%, 93.3%/90%
router violations, DRC         0, 0             0, 0
============================== ================ ================

3 Worst paths
=============

============ ======== =================================== =================
Check        Slack    Startpoint                          Endpoint
============ ======== =================================== =================
setup, SS    +9.1 ps  u_tx.launch_dq_n[28]                tx_dq[28]
hold, SS     +6.6 ps  u_tx.launch_dq_n[8]                 tx_dq[8]
setup, FF    +4.4 ps  u_tx.launch_dq_n[28]                tx_dq[28]
hold, FF     +7.1 ps  u_tx.launch_dq_n[10] (scan step)    u_tx.launch_dq_n[9]
============ ======== =================================== =================
