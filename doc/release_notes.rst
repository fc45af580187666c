.. ==========================================================================
.. release_notes.rst : Ariege-PMR release 1.0
.. ==========================================================================

===============================
Ariege-PMR release 1.0
===============================

1 Contents
==========

Release 1.0 is the NVDIMM-P module responder as frozen at RTL commit
add3fb1, built in ASAP7 at 1.067 GHz to routed and merged GDS at both
levels: the byte lane (pmr_lane), hardened once and placed eight times, and
the top (pmr_top) with its nine SRAM macros. The release holds the items
below.

=============================== =============================================
Item                            Where
=============================== =============================================
RTL, one module per file        ``rtl/``
reference model, testbench      ``model/``, ``tb/``
constraints by level and mode   ``constraints/``
synthesis, layout, ECO scripts  ``tools/``, ``flow/``
sign-off configurations         ``signoff/``
project's own checks            ``scripts/sim/``, ``scripts/timing/``
hand-off views                  ``make handoff``, into ``build/handoff/``
specification datasheet         ``doc/spec.rst``
interface datasheet             ``doc/interface.rst``
integration notes               ``doc/integration.rst``
design review                   ``doc/design_review.rst``
run records                     ``runs/``
=============================== =============================================

Nothing built is committed. ``make signoff`` rebuilds both levels from a
clean checkout, runs the sign-off command on each, the project's own checks
and the hand-off build.

2 Sign-off result
=================

Release 1.0 is the design of commit 54b123f. The release run is one
``make signoff`` from a clean checkout of that commit, recorded as runs
lane-route-07 and top-route-06, which ended with exit status 0 in 39
minutes. Its layouts are the same as those of lane-route-05 and
top-route-04, with equal DEF and GDS checksums. The results of each level
are listed below.

======== ============================ =====================================
Level    Verdict                      Figures
======== ============================ =====================================
pmr_lane SIGNOFF PASS (lane-route-07) setup +4.1 ps, hold +3.1 ps at SS,
                                      3.71 mW, IR drop 0.49%
pmr_top  SIGNOFF OPEN (top-route-06), flat timing: setup +0.1 ps, hold
         open on slack only           +0.1 ps at SS; IR drop 1.80%,
                                      98.0 mW with lanes and memories
======== ============================ =====================================

The project's own checks passed in the same run: the scan shift
simulation through the 40 chains of the top and the 4 of the lane alone,
the four-state simulation of both levels, flat timing at SS and FF in both
modes, the per-lane report, the clock report, the lane clock conditions,
the target check and the comparison of flat timing without CRPR with the
views. The top is therefore not signed off. The lane is.

3 Open items
============

The pending list of sign-off holds one row.

=============== ===========================================================
Row             Figure and cause
=============== ===========================================================
pmr_top:slack   tool row. Timed through the lane's Liberty views, the tx
                window misses by 28.5 ps (setup) and 28.6 ps (hold) at SS
                in all eight lanes. A view cannot credit the clock path
                that tx data and tx_clk share inside the lane. Flat timing
                without common-path pessimism removal, given back the
                spread at the lane pins that the view run credits, lands
                within 1.3 ps of the views (run top-crpr-01). Flat timing
                of the same layout meets the window and stands in.
=============== ===========================================================

4 Weaknesses
============

The design review lists the weaknesses found after the plan was fixed.
Their state in this release is given below.

==== ======== ================================================================
No.  Severity State in 1.0
==== ======== ================================================================
W1   moderate Open. A write burst displaced on one lane by exactly the
              distance to another write's due cycle pairs with that write
              with a good CRC, so the write takes the wrong bytes on that
              lane without an alert. The CRC covers the data, not the entry.
W2   serious  Fixed in the lane. The launch registers hold the complement
              of their outputs, and the lane's sign-off meets its tx window
              at every corner (+4.1 ps setup, +3.1 ps hold at SS).
W3   serious  Fixed in flat timing by the per-bit deskew at the top's port
              buffers, with +0.1 ps of setup and hold at SS. Open through
              the views, as the tool row above.
W4   minor    Accepted. scan_out is unknown in functional mode in the layout
              and is defined only while scan_mode is high.
W5   minor    Fixed. The lane alone meets its 265 ps share to tx_clk
              (261.4 ps) and its tx window (+3.7 and +3.6 ps) under the
              clock conditions that the top gives it.
==== ======== ================================================================

5 Thin margins
==============

The smallest margins of the release are listed below. They are the
figures to watch in any later change.

=========================================== ====================== ==================
Figure                                      Margin                 Run
=========================================== ====================== ==================
tx window at SS, flat, every lane           +0.1 ps setup and hold top-route-06
tx window at FF, flat                       +3.6 ps setup          top-route-06
lane tx window at SS, sign-off              +4.1 ps setup,         lane-route-07
                                            +3.1 ps hold
lane tx_clk insertion under its conditions  3.6 ps under 265 ps    lane-route-07,
                                                                   checks
top IR drop against its 2.0% share          0.20 points            top-route-06
core_clk skew across the hierarchy          20.9 ps under 100 ps   top-route-06,
                                                                   checks
=========================================== ====================== ==================

The tx window has no margin to spare. The derates on the unshared clock
and data branches take it, as the specification datasheet derives in its
section on the forwarded tx clock.

Other items that a user of this release should know:

* The figures that rest on the SRAMs' typical-only views (memory paths,
  their power and their share of the IR drop) are estimates.
* The top's DRC run of the sign-off command covers a fifth of the die's
  windows (332 of 1,660).
* The bump map behind the top's IR figure is the project's own choice, an
  M9 array at a 43.2 um pitch, since the specification gives none.
* In shift mode, the delivered top SDC takes the mean scan_clk arrival at
  the top's own registers as the reference of its port budgets. Timed flat
  against that reference, the tx outputs of lane 4 show -6.1 ps of hold at
  FF in shift mode. The project's flat timing, which takes its reference
  among all registers, reads +4.7 ps. The integration notes give both
  readings. The choice of reference is open.

6 Changes after the release
===========================

The design is frozen at this release. A later change goes by ECO, as the
requirements' verification paragraph describes: the RTL and scripts of 1.0
stay as they are so that make rebuilds its database, the ECO is a script
on that database with any RTL or test change as a patch in ``eco/``, and it
has its own sign-off configuration with the same limits and a frozen table.
