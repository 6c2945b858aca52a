.. ============================================================================
.. r21_sized.rst : release 1.1's outlines built with the sized clock tree
.. ============================================================================

================================================
r21 and n21 Sized clock tree on the new outlines
================================================

.. image:: r21_sized.png

r21s, the full outline's final layout: macros blue, flip-flops orange,
logic green, clock cells red.

.. image:: n21_sized.png

n21, the second revision's final layout.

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

Both ran in one work folder. Their figures in sections 2 and 3 are the
flow's reports and the ECO stage's own extraction (func mode, setup at the
slow corner, hold at the fast corner); section 4 gives their sign-off, and
section 5 run r21s, the skew step (flow/skew.tcl, commit of this record)
on r21's final routed database.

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

3 Flow results
==============

==============================  ================  ================
Figure                          r21               n21
==============================  ================  ================
placement, utilization          42%               46.6%
tree stage, setup / hold (ns)   +0.053 / +0.080   +0.051 / +0.080
tree stage, clock network (mW)  18.68             18.60
tree stage, busy total (mW)     77.97             77.97
tree stage, skew slow (ns)      0.338             0.441
tree stage, insertion slow      2.461             2.503
global route rounds             15                38 (t11)
routed, drc                     0                 0
routed, WNS / TNS (ns)          -1.29 / -49.5     -0.76 / -24.7
ECO round 1, setup / hold       -2.121 / -0.121   -1.486 / -0.085
ECO round 2, setup / hold       -0.233 / +0.006   -0.186 / -0.011
ECO round 3, setup / hold       -0.018 / +0.009   -0.058 / +0.061
ECO round 4, setup / hold       +0.056 / +0.079   -0.055 / +0.080
ECO round 5, setup / hold       .                 +0.063 / +0.080
ECO end, setup / hold           +0.056 / +0.071   +0.063 / +0.080
final, busy total (mW)          79.61             .
final, clock network (mW)       20.11             .
final, utilization              43.06%            47.92%
==============================  ================  ================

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


4 Sign-off of r21 and n21
=========================

Both `signoff run`\ s began at 10:54 with 7 jobs each, side by side, from
the main checkout at commit 66e2662, whose sign-off configuration,
constraints and checks equal fc49010's (the figures below are that run's
report.json, kept outside the repository).

* r21 (signoff/geranium_jd.toml, variant baseeco, ``--record``): SIGNOFF
  PASS, 29 checks passed, drc included (its last deck ended after 5,926
  s); frozen, rebuilt, levels and faults not applicable; record renewed
  runs/signoff.csv.
* n21 (signoff/geranium_jd_narrow.toml, variant narroweco): the kernel
  stopped its run for want of memory at 1,010 s, when both runs had the
  kit's drc decks open (r21's run, 11.7 GB, and n21's, 12.4 GB, with
  about 20 GB of decks). Lock, design, size, structure, bench, placement,
  crossings, antenna, equiv, coverage, grid, parasitics, electrical,
  slack, corners, frozen, macros, exceptions, constrained, clocks and sdc
  had passed. A second run with ``--only`` size, bench, placement,
  parasitics, slack, corners, exceptions, constrained, clocks, power,
  routing and goals, in a folder of its own with ``--record``, passed all
  12 and wrote n21's rows of runs/signoff.csv. routing, gatesim, ir,
  mutants, lvs, rtl and drc had not run on n21 at that point; its whole
  run follows r21s's (section 5). Since then the Makefile runs one
  sign-off at a time (flock), commit fc49010.

Own checks, on the sign-off parasitics of each run (n21's from its
stopped run, whose parasitics check had passed):

======================================  ==============  ==============
Check                                   r21             n21
======================================  ==============  ==============
feed points against the placement       PASS            PASS
width from r20's area; 48% of r21's     .               PASS (3,164.16;
final area in whole percent                             48.064%)
floorplan (placed)                      .               PASS
clock, slow: insertion / skew (ns)      2.927 / 0.628   2.854 / 0.504
clock, typical: insertion / skew        1.885 / 0.419   1.877 / 0.360
clock, fast: insertion / skew           1.283 / 0.302   1.298 / 0.275
earliest memory ahead of the mean       0.158           0.162
clock slew, slow / typical / fast       0.259 / 0.206   0.238 / 0.187
                                        / 0.164         / 0.153
check_clocks verdict                    FAIL (skew)     PASS
utilization                             43.06%          47.92%
idle power, of busy                     3.89%           3.28%
scan shift, 9 chains                    PASS            PASS
reset simulation                        not run         PASS
east pin order against the full         .               PASS
======================================  ==============  ==============

Each bad case that ran to its end failed as it must: feed points,
clocks, utilization and idle power on both, and on n21 also width, scan
shift, reset and pin order. r21's own checks were stopped in the scan
shift's bad case, once its skew had failed, so its reset simulation did
not run.

r21 misses the skew limit at the slow corner: 0.628 ns, from
u_midamble_estimator.u_correlator.head_a_im[20] (2.299 ns) to
u_solver_core.g_lane[0].u_lane.round_local[11] (2.927 ns). A probe of
every flip-flop's arrival on sign-off's slow SPEF (a copy of
check_clocks.tcl that lists them, outside the repository) showed:

* 11,754 flip-flops; 4 arrive before 2.32 ns, 45 before 2.40 ns; 32
  after 2.90 ns and 147 after 2.88 ns.
* The four earliest are single flip-flops of the correlator's first gate
  branch, each hung on one of the branch's upper sg13g2_buf_8 (the
  clkbuf_3_*__f level) beside the leaves it drives, so they miss one
  buffer level (about 0.2 ns). The next early ones (2.359 to 2.376 ns)
  hang the same way in lanes 1 and 3 and in the register file.
* The latest leaves are lane 0's first gate branch (296 flip-flops, mean
  2.866 ns): its tap (clk_trunk_4_9) drives 11 loads at 0.229 ns, the
  gate's balance buffer (sg13g2_buf_2) takes 0.20 ns at that slew, and
  the gate, after the ECO stage split its branch root in two, drives two
  sg13g2_buf_16 at 0.231 ns.
* The ECO stage's balance compares branch means, all within 0.2 ns; it
  does not see the spread inside a branch (0.40 ns in lane 0's first
  branch).

5 Run r21s: the skew step on r21
================================

Commit f5cd721 adds flow/skew.tcl to the eco recipe, after the ECO stage
and ahead of the notch filler (Design Specification, section 9.1). Run
r21s ran it on r21's final routed database (5_route.odb after r21's notch
filler and row check), then the notch filler, the row check, fill, final
report and GDS as the recipe does, with 8 threads. Because r21's database
already held its notch patches, the second notch pass found the same 20
gaps and patched them again (two identical shapes on one net); a build
from a clean checkout runs the filler once, after the skew step.

From the step's log (its own extraction, slow corner):

* before: clk latest 2.927 ns, earliest 2.299 ns, skew 0.628 ns (the
  figures of sign-off's SPEF exactly); setup +0.056 ns.
* 14 flip-flops from 2.299 to 2.376 ns held back, each with an
  sg13g2_buf_2: hold slack 0.153 to 0.475 ns, setup slack after them
  3.1 ns or more; none kept for its slack.
* detailed placement moved 29 cells besides the 14 buffers; 97 nets were
  routed again, no trunk net among them, with no violation; the router
  then left clk_trunk_4_1, 4_9 and 4_10 in pieces (a first version of
  the step, without the open-net check, gave sign-off partial parasitics
  on those three and a setup miss of 0.111 ns, and was stopped); they
  were routed again without the trunk rule, and the next extraction had
  no open net.
* after: clk latest 2.939 ns, earliest 2.373 ns, skew 0.566 ns; setup
  +0.051 ns. pclk 0.117 ns.
* notch filler 20 gaps (those of r21), row check 0 cells, antennas 0.

On the second revision the step read clk latest 2.854 ns, earliest 2.350
ns, skew 0.504 ns, held back no flip-flop and wrote nothing (n21's final
database, log 5_4_skew of variant narroweco).

6 Before and after
==================

Release 1.0 is run v1 (commit 92e2749; its figures equal r19n's and
n19d's). Release 1.1 at HEAD is r21s for the full outline and n21 for the
second revision; r21 is the full outline before the skew step.

Sign-off runs: r21s's `signoff run` with 8 jobs at commit f5cd721
(SIGNOFF PASS, 29 checks passed, drc included; frozen, rebuilt, levels,
faults and record not applicable; record renewed the full outline's rows
of runs/signoff.csv); n21's with 8 jobs from the main checkout after
fc49010, alone on the machine but for r21s's end steps and own checks:
SIGNOFF PASS, 30 checks passed (rebuilt, levels, faults and record not
applicable; record renewed runs/signoff.csv with the figures that the
``--only`` run had written). Power is sign-off's (typical corner, the
workload's busy window, each run's own activity); the clock network by
cell is scripts/clock_power.tcl on the final database with that run's
typical SPEF and activity, whose clock group equals sign-off's to 1 uW on
each run; clock figures are check_clocks on sign-off's SPEF; timing is
sign-off's worst over modes and corners.

=================================  ==========  ==========  ==========  ==========  ==========
Figure                             v1 full     r21         r21s        v1 second   n21       
=================================  ==========  ==========  ==========  ==========  ==========
busy power (mW)                    101.66      80.50       80.52       101.49      79.86
clock network (mW)                 40.94       20.10       20.12       41.16       19.88
clock share of busy power          40.3%       24.97%      24.99%      40.6%       24.89%
sequential (mW)                    33.25       32.98       32.98       33.30       33.09
combinational (mW)                 20.36       20.30       20.30       19.90       19.77
macros (mW)                        7.11        7.12        7.12        7.13        7.13
clock cells sg13g2_buf_16          3,009       160         160         3,079       115
  (mW)                             38.26       4.11        4.11        38.47       3.65
clock cells sg13g2_buf_8           178         545         545         208         587
  (mW)                             0.75        4.80        4.81        0.83        5.31
clock cells sg13g2_buf_4           0           2,161       2,161       0           2,265
  (mW)                             .           9.40        9.40        .           9.51
clock cells sg13g2_buf_2           328         399         413         312         305
  (mW)                             1.07        1.34        1.36        1.00        0.98
dummy loads (sg13g2_inv_*)         890         0           0           950         0
  (mW)                             0.38        .           .           0.38        .
clock gates sg13g2_slgcp_1 (mW)    0.47        0.45        0.45        0.48        0.43
standard-cell area (um2)           1,855,748   1,761,527   1,761,654   1,853,736   1,750,637
utilization                        43.04%      43.06%      43.06%      47.97%      47.92%
die (um)                           3,600.48 x  3,552.00 x  3,552.00 x  3,230.88 x  3,184.32 x
                                   2,407.86    2,377.62    2,377.62    2,407.86    2,377.62
insertion slow / typ / fast (ns)   2.802 /     2.927 /     2.939 /     2.732 /     2.854 /
                                   1.820 /     1.885 /     1.888 /     1.775 /     1.877 /
                                   1.250       1.283       1.289       1.215       1.298
skew slow / typ / fast (ns)        0.507 /     0.628 /     0.566 /     0.445 /     0.504 /
                                   0.355 /     0.419 /     0.371 /     0.311 /     0.360 /
                                   0.268       0.302       0.276       0.229       0.275
earliest memory ahead (ns)         0.169       0.158       0.159       0.237       0.162
clock slew slow / typ / fast (ns)  0.263 /     0.259 /     0.266 /     0.411 /     0.238 /
  (limits 0.29 / 0.25 / 0.20)      0.205 /     0.206 /     0.203 /     0.250 /     0.187 /
                                   0.167       0.164       0.168       0.174       0.153
register clock slew, typical       146.2       101.9       101.9       146.5       110.0
  (ps, sign-off clocks, max 150)
setup WNS, slow (ns)               +0.0473     +0.0557     +0.0510     +0.0084     +0.0633
hold WNS, fast (ns)                +0.0736     +0.0714     +0.0690     +0.0624     +0.0801
static IR, VDD / VSS               0.09% /     0.075% /    0.074% /    0.06% /     0.053% /
                                   0.08%       0.079%      0.079%      0.07%       0.057%
=================================  ==========  ==========  ==========  ==========  ==========

Release 1.0's clock slew limits per corner came with release 1.1: run v1's
second revision is over them at the slow and typical corners (0.411 ns at
clkbuf_0_u_register_file.g_own[14].own_clk/A), and its full outline within
them. Release 1.0's clock network carried 890 and 950 dummy loads
(sg13g2_inv_*) from the tree builder; the tree of release 1.1 has none.

7 Sign-off of r21s and n21
==========================

* r21s: `signoff run signoff/geranium_jd.toml -D variant=baseeco -j 8
  --record` at commit f5cd721, 14:59 to 16:11, beside n21's end: SIGNOFF
  PASS, 29 checks passed, drc included (its last deck ended after 4,256
  s); record renewed the full outline's rows of runs/signoff.csv.
* n21: the same for signoff/geranium_jd_narrow.toml (``-D full=base -D
  variant=narroweco``), 13:39 to 14:58, beside r21s's skew step and end
  steps: SIGNOFF PASS, 30 checks passed, drc and frozen included; its
  record equalled the rows the ``--only`` run had written.

Own checks of r21s, each with its bad case failing as it must: feed
points PASS; check_clocks PASS at every corner and mode (slow 2.939 /
0.566 / memory 0.159 ns, slew 0.266 ns; typical 1.888 / 0.371, slew 0.203;
fast 1.289 / 0.276, slew 0.168; pclk 0.914 / 0.117 ns slow);
utilization 43.06%; idle power 3.89% of busy (2.811 of 72.240 mW on the
check's own windows); scan shift of all 9 chains; reset simulation with
no fault. n21's own checks are in section 4 and stand, since the skew
step leaves n21 as it was.

The release run, `make SIGNOFF_FLAGS=--release` from a clean clone, was
started at commit fc49010 at 12:35 and stopped a minute later, in
synthesis, once r21's skew miss was found. It was started again from a
clean clone of commit 83d165a at 16:23, with an empty build folder, and
had not ended when this record was written; the clean-checkout CI run of
that commit ran beside its first 20 minutes.
