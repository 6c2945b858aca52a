.. ============================================================================
.. r21_sized.rst : release 1.1's outlines built with the sized clock tree
.. ============================================================================

================================================
r21 and n21 Sized clock tree on the new outlines
================================================

.. image:: r21_sized.png

r21 routed, before its ECO stage: macros blue, flip-flops orange, logic
green, clock cells red.

1 Runs
======

Run r21 is the full outline on its new core (3,531.84 x 2,354.94 um,
Design Specification, section 10) from synthesis, with the flow of commit
cfff498 and 8 threads: the clock levels above the leaves sized to 0.12 ns
at the tree's own inputs (trial c8, runs/c8_upper_target.rst) and the
ECO stage sizing clock drivers before it balances the branches. Run n21 is
the second revision on its new core (3,164.16 x 2,354.94 um, section 11)
from r21's stitched netlist, begun at commit 051d2dc with 8 threads
beside r21.

Both ran in one work folder; neither is signed off. Their figures below
are the flow's reports and the ECO stage's own extraction (func mode,
setup at the slow corner, hold at the fast corner).

2 Global route of the second revision
=====================================

n21's global route stopped with GRT-0116 after the stock 30 rounds of
rip-up and reroute: 34 gcells over capacity by one track, all on Metal5
above memory 3 (x 417 to 518 um, y 21 to 381 um), where the macro leaves
only Metal5 and TopMetal1 and the macro grid's Metal5 straps leave 1 to 8
tracks a gcell; the layer table summed 41 on Metal5 and 485 on
TopMetal1. The failed database and its congestion report were read; the
standard-cell density around the macro at placement, in 50 um bins, was within a few
points of r21's. Two trials ran the global route alone on n21's tree
database with 4 threads:

* t10: the Metal5 and TopMetal1 adjustments at 0 in the global route's
  pre-hook; stopped unread once t11 had converged (a first try set them
  in the floorplan's FASTROUTE_TCL, which the database had already
  taken, and gave the same figures as n21).
* t11: the stock adjustments and up to 100 rounds. It reached no
  overflow after 38 rounds: Metal2 47.92%, Metal3 40.64%, Metal4 27.84%,
  Metal5 16.72%, TopMetal1 5.52%.

r21's own global route had reached no overflow after 15 rounds, so
commit cc80cb9 sets up to 100 rounds for both revisions and r21's route
is unchanged by it. n21 went on from t11's database.

3 Result so far
===============

==============================  ==============  ==============
Figure                          r21             n21
==============================  ==============  ==============
placement, utilization          42%             46.6%
tree stage, setup / hold (ns)   +0.053 / +0.080 +0.051 / +0.080
tree stage, clock network (mW)  18.68           18.60
tree stage, busy total (mW)     77.97           77.97
tree stage, skew slow (ns)      0.338           0.441
tree stage, insertion slow      2.461           2.503
global route rounds             15              38 (t11)
routed, drc                     0               0
routed, WNS / TNS (ns)          -1.29 / -49.5   -0.76 / -24.7
ECO round 1, setup / hold       -2.121 / -0.121 -1.486 / -0.085
ECO round 2, setup / hold       -0.233 / +0.006 -0.186 / -0.011
ECO round 3, setup / hold       -0.018 / +0.009 -0.058 / +0.061
ECO round 4, setup / hold       +0.056 / +0.079 -0.055 / +0.080
ECO round 5, setup / hold       .               +0.063 / +0.080
ECO end, setup / hold           +0.056 / +0.071 +0.063 / +0.080
final, busy total (mW)          79.61           .
final, clock network (mW)       20.11           .
final, utilization              43.06%          .
==============================  ==============  ==============

r21's round 4 started clean, so its stage ran no fifth round and ended
at setup +0.056 ns and hold +0.071 ns on its own extraction (exit 0,
09:27), with 8 fanout misses in its report: five trunk taps and the
awake tap's first level (9 to 21 loads with their antenna diodes) and two
wire buffers (9 and 20). The final figures are r21's final layout: power
by scripts/clock_power.tcl with the flow's final SPEF and release 1.0's
sign-off activity (r20's final layout gave 78.66 mW on the same
estimate, about 79.9 mW at sign-off), utilization by
scripts/utilization.tcl. The clock network's cells on that estimate::

    buf_16 160 (4.11 mW)  buf_8 545 (4.80 mW)  buf_4 2,161 (9.40 mW)
    buf_2 399 (1.34 mW)   sg13g2_slgcp_1 130 (0.45 mW)

The tree-stage figures are the placement estimate: power by
scripts/clock_power.tcl with release 1.0's sign-off activity of each
revision, clock figures by the clock check. r21's tree stage equals
trial c8's exactly, since both placed the same synthesis on the same
core with the same flow.

In r21's first ECO round the clock-slew step split four lane branch
roots at sg13g2_buf_16 (0.203 to 0.241 ns at the slow corner at their
loads), and the branch balance then found every branch within 0.2 ns of
the latest (2.798 ns) and added no buffer; r20's first round had read
2.906 ns.

4 Sign-off so far
=================

r21's `signoff run` (signoff/geranium_jd.toml, variant baseeco, 8 jobs)
began at 09:28. By 10:20 it had passed lock, design, size, structure,
bench, antenna, crossings, equiv, coverage, placement, grid, parasitics,
electrical, slack, corners, constrained, clocks, exceptions, sdc,
macros, power, routing, gatesim, ir, mutants and lvs, and rtl by 10:26;
drc was still running at 10:33, and goals and record come after it. The
sum of its power by instance (power/instances.tsv) is 80.50 mW. n21's
stage started its fifth round at setup +0.063 ns and hold +0.080 ns,
found it clean and ended there at the same figures. The own checks of
both revisions and n21's sign-off had not run.
