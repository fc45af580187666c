.. ==========================================================================
.. top-route-01.rst : first whole sign-off run of the routed top
.. ==========================================================================

============================================
top-route-01: first whole run of the top
============================================

1 Run
=====

The top was taken through its clock tree, routing and GDS for the first
time, on the routed lane's views, and run whole by ``signoff run
signoff/pmr_top.toml`` at commit dd52368 (about 58 minutes on four cores,
most of it in the DRC deck's 332 windows and the mutants). The lane's
signed-off run lane-route-04 stood for the levels check.

2 Result
========

The verdict was ``SIGNOFF FAIL pmr_top: 28 passed; failed: slack,
constrained, record``. Every layout and deck check passed: routing with no
router violation, DRC with no violation outside the rules that stock blocks
break, LVS traced to every pin, the grid, and IR drop at 1.39% against the
top's 2.0% share, fed from the bump array on M9. The failing lines follow.

::

  FAIL  slack        26 of 39 items passed
    fail setup/func/SS: -0.009566 ns, scan_en to u_lane7/scan_en
    fail output_setup/func/SS: -0.030419 ns, u_lane1/tx_dq[31] to tx_dq[63];
         296 of 382 endpoints miss
    fail output_hold/func/SS: -0.030909 ns, u_lane3/tx_dq[10] to tx_dq[106]
    fail hold/func/FF: -0.014828 ns, u_media.bank_wdata[0][74]$_DFF_P_/QN to
         u_media.u_bank0_half0.u_macro/wd_in[74]
    fail output_hold/shift/SS: -0.33997 ns, u_lane7/tx_dq[7] to tx_dq[231]
    fail hold/shift/SS: -0.016796 ns, scan_in[8] to u_lane2/scan_in[0]
  FAIL  constrained  17 of 19 items passed
    fail input_delay/func: 1 inputs have no set_input_delay: scan_clk
    fail clock/func: 8 register clock pins have no clock: u_lane0/scan_clk, ...
  FAIL  record       (runs/signoff.csv had no row for pmr_top)

3 Diagnosis and fix
===================

Each miss was traced and fixed for the next run, except the tx window.

================================= =========================================
Miss                              Cause and fix
================================= =========================================
shift hold at ports, -340 ps      scan_clk reached the lanes through a chain
                                  of repair buffers (lane 0 670 ps after
                                  lane 7). It now gets a tree balanced
                                  against the top's trees behind the clock
                                  muxes, held through the later repairs.
hold into a memory, FF, -14.8 ps  a routed repair stage now repairs hold in
                                  shift and then timing in functional mode
                                  on the extraction.
scan_en into lane 7, SS, -9.6 ps  a path into the rx_clk flops, taken only
                                  in test, where every flop runs on
                                  scan_clk: a false path with its reason.
scan_clk without a clock, func    the lane views serve both modes, so their
                                  scan_clk pins are clock pins. The top's
                                  functional mode holds scan_clk low.
tx window, -30 ps both ways       not fixed: a Liberty view cannot credit
                                  the clock path that tx data and tx_clk
                                  share inside the lane (section 4).
================================= =========================================

4 Open
======

The tx window misses by about 30 ps on both sides at once through the lane
views, which is pessimism: flat timing of the same layout, where the shared
clock path inside the lane is credited, gives -0.6 ps setup and -1.0 ps
hold at SS and passes at FF.
