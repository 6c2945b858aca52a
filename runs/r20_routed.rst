.. ============================================================================
.. r20_routed.rst : the sized clock tree routed on release 1.0's outlines
.. ============================================================================

===================================================
r20 and n20 Sized clock tree, release 1.0 outlines
===================================================

.. image:: r20_routed.png

1 Cause and fix
===============

Runs r20 (full outline) and n20 (second revision) route the tree of trial
c6 (runs/c7_clock_sizing.rst), commit 03803cd's flow, on release 1.0's
outlines and placements, to see the sized tree on extracted wires and to
give the final area from which the full outline is derived again. Each
started from c6's tree-stage database with ``make eco`` (``make narrow``
for n20) and the flow's 8 threads, side by side; the clone of commit
03803cd's flow ran in the main checkout's build folder (build/t6).

Both routed with no overflow at global route and no violation after
detailed routing. On the ECO stage's first extraction the latest clock
branch came 0.135 ns (full) and 0.190 ns (second revision) later than in
run v1. The leaves and middle levels met their targets, but 21 branch
roots of r20 and 14 of n20, sized to sg13g2_buf_8 on the Metal5
estimate, read 0.20 to 0.35 ns at their loads, so the stage's clock-slew
rule sized them up to sg13g2_buf_16, after its branch balance had run.
Trial c7 therefore sizes every level on the platform's clock wire.

2 Result
========

The figures are listed in the following table: the flow's report after
routing, and the start of each ECO round on the stage's extraction (func
mode; setup at the slow corner, hold at the fast corner).

=========================  ==========  ==========  ==========  ==========
Figure                     r20         v1 full     n20         v1 narrow
=========================  ==========  ==========  ==========  ==========
routed, WNS (ns)           -0.90       -0.74       -0.74       -0.74
routed, TNS (ns)           -37.6       -30.7       -36.2       -66.1
round 1 setup (ns)         -1.682      -1.453      -1.481      -1.467
round 1 hold (ns)          -0.073      -0.001      -0.061      -0.026
round 1 latest branch      2.906       2.771       2.818       2.628
clock drivers sized up     27          1           23          1
round 2 setup / hold       -0.128 /    -0.235 /    -0.253 /    -0.143 /
                           +0.028      +0.056      +0.031      +0.059
round 3 setup / hold       -0.036 /    -0.066 /    +0.018 /    -0.118 /
                           +0.075      +0.072      +0.047      +0.033
round 4 setup / hold       +0.038 /    +0.047 /    +0.029 /    -0.176 /
                           +0.079      +0.074      +0.051      +0.080
=========================  ==========  ==========  ==========  ==========

Round 4 started clean on both revisions, so neither ran a fifth round.
n20's round 3 stopped in repair_design with RSZ-0074 and resumed in a new
session, as the stage provides. r20's stage ended at setup +0.038 ns and
hold +0.075 ns on its own extraction, with 9 slew, capacitance or fanout
misses in its report, and wrote its GDS (exit 0, 03:53).

On r20's final layout, with the stage's last slow and fast extractions
and the flow's final SPEF as the typical corner (no sign-off run), the
clock check gives::

    clock  mode   corner    regs macros insertion_ns  skew_ns  macro_offset_ns    slew_ns slew_limit  verdict
    clk    func   fast     11754     14        1.289    0.322           -0.064      0.193      0.200  PASS
    clk    func   slow     11754     14        2.967    0.699           -0.139      0.287      0.290  FAIL
    clk    func   typical  11754     14        1.904    0.458           -0.098      0.233      0.250  PASS

The skew at the slow corner is 0.699 ns against 0.6 ns (run v1: 0.507 ns),
from the correlator's sign[22] at 2.268 ns to lane 3's root[24] at
2.967 ns: the lane branches, whose buffers above the leaves were sized on
Metal5, come 0.165 ns later than v1's latest register, and insertion
stands 33 ps under its limit. Every pin meets its corner's transition
limit, the closest a trunk tap at 0.287 ns against 0.29 ns.

Busy power on r20's final layout, by scripts/clock_power.tcl with run
v1's activity and the flow's final SPEF: clock network 19.50 mW
(sg13g2_buf_16 80, sg13g2_buf_8 593, sg13g2_buf_4 2,134, sg13g2_buf_2
369), block 78.66 mW. The same script on run v1's final layout gives
100.38 mW (clock network 40.94 mW, sign-off's figure), so r20 would give
about 79.9 mW at sign-off against the goal of 85 mW.

r20's final area, by scripts/utilization.tcl::

    standard cells                 114402      1752521.7
    antenna diodes                    713         3881.0
    macros                             14      1819903.6
    utilization 41.88% (cells, diodes and macros over the core)

From it scripts/full_outline.py derives the new full outline, 3,531.84 x
2,354.94 um (Design Specification, section 10). A trial placement (o1)
of run v1's synthesis on that core, with commit 14397a3's flow and 4
threads, had a clean check_place in both modes and passed check_floorplan
(east zone 584.3 um, 41.8% at placement); the full outline's feed points
in signoff/power_sources.toml are written from it.

3 Open
======

The skew at the slow corner misses its limit on r20. The latest path,
to lane 3's root[24], on r20's last slow extraction and on run v1's
sign-off slow SPEF, with each level's delay::

    level                                  r20 cell  r20 (ns)  v1 cell  v1 (ns)
    gate g_gate[1]                         slgcp_1   0.350     slgcp_1  0.374
    clkbuf_0 (4 loads)                     buf_8     0.209     buf_16   0.178
    clkbuf_2_1_0 (4 loads, 147 fF)         buf_8     0.236     buf_16   0.182
    clkbuf_4_5__f (4 loads, 157 fF)        buf_8     0.240     buf_16   0.161
    clkbuf_leaf_2 (5 registers)            buf_4     0.246     buf_16   0.188
    register clock pin                               11.018             10.811

The middle levels of the lane branches drive about 150 fF of wire at
sg13g2_buf_8 with a slew of 0.14 to 0.15 ns, inside their target of
0.20 ns, but each takes 0.05 to 0.08 ns more than sg13g2_buf_16, so a
slew target alone does not hold the branch's delay. Trial c7 sizes the
levels above the leaves on the platform's clock wire, which moves the
branch roots but not these middle levels. A tighter target above the
leaves, or a rule on each level's delay, and the ECO stage's balance run
after its slew sizing are the measures to try on the new outline's build. n20 was stopped in its end steps (antenna rounds and fill
after round 4, which started at setup +0.029 ns and hold +0.051 ns) to
leave the cores to r20 and to the integration test; its database at the
start of round 4 is kept. Neither run was signed off, so its power,
electrical and timing figures are the stage's and the project's own.
