.. ============================================================================
.. runs.rst : flow runs of geranium_jd
.. ============================================================================

==================
Geranium-JD Runs
==================

1 Table
=======

Every flow run that decided something is listed in the following table.
Timing is func mode at slow_1p08V_125C with placement parasitics and ideal
clocks up to r07 and propagated after that. Area is the standard-cell area
without fill at the stage reached, and
cells count the logic cells of synthesis without ABC buffers and ties.
Runs r01 to r03 used the working tree before commit 970ad12, whose solver
files still differed from that commit.

====  ===========  ==================  ========  ========  =========  ========  ===  ==========  ======
Run   Commit       Stage reached       WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC  Area (mm2)  Cells
====  ===========  ==================  ========  ========  =========  ========  ===  ==========  ======
r01   pre-970ad12  synthesis           .         .         .          .         .    .           98,957
r02   pre-970ad12  detailed placement  -10.07    -12,246   -0.18      .         .    1.68        97,000
r03   pre-970ad12  placement + repair  -6.16     -5,508    .          .         .    .           .
r04   f3c8ad9      placement + repair  -0.804    -4.2      .          .         .    1.73        92,782
r05   3459247      placement + repair  -0.033    -0.1      .          .         .    1.73        93,584
r06   d5fa596      placement + repair  -0.069    -0.2      .          .         .    1.70        92,604
r07   aea81be      placement + repair  -0.110    -0.3      .          .         .    1.70        92,574
r08   43bea30      tree + repair       +0.051    0.0       +0.080     .         .    1.83        92,574
r09   43bea30      routed, sign-off    -1.831    -300.2    -0.100     0         0    1.85        92,574
r10   43bea30      placement + repair  -0.054    -0.2      .          .         .    1.70        92,574
r11   1d89d48      ECO on r09          -0.171    -1.1      -0.069     .         52   1.86        92,574
r12   35d02f4      routed              -0.747    -25.5     -0.080     0         0    .           92,574
r12   35d02f4      ECO, sign-off       -0.551    -44.1     -0.032     .         0    1.87        92,574
r13   d2d94ae      routed              -1.963    -257.0    -0.078     0         0    .           92,487
r13   ffa84d7      ECO, sign-off       -0.051    -0.07     +0.066     .         0    1.90        92,487
r14   5f0a994      routed              -1.531    -211.1    -0.027     0         0    .           92,224
r14   5f0a994      ECO, sign-off       +0.048    0.0       -0.009     .         0    1.85        92,224
r16   bcc8e45      ECO pass 1 on r14   -1.128    -55.2     +0.080     .         0    .           92,224
r16   7797dd5      ECO pass 2, sign-   +0.050    0.0       +0.069     .         0    1.85        92,224
                   off
r16   91b43e6      ECO pass 3, sign-   +0.054    0.0       +0.074     .         0    1.86        92,224
                   off (all pass)
r18   c4192dc      clean build, ECO,   +0.047    0.0       +0.074     0         0    1.86        92,224
                   sign-off (PASS)
r19   3d8aeb6      make signoff from   +0.047    0.0       +0.074     0         0    1.86        92,224
                   a clean checkout
                   (PASS)
n14   279face      narrow, global      -0.181    -4.6      +0.080     0         .    .           92,224
                   route (stopped)
n18   aa9151f      narrow, routed      -0.743    -66.1     -0.028     0         0    .           92,224
n18   5e5bfde      narrow, ECO round   -0.033    -0.0      +0.081     .         .    .           92,224
                   5 start (stage
                   stopped at end)
n19   19f4eca+     narrow, ECO, notch  +0.008    0.0       +0.062     0         0    1.85        92,224
                   filler, sign-off
                   (PASS)
v1    92e2749      release 1.0: make   +0.047    0.0       +0.074     0         0    1.86        92,224
                   from a clean
                   checkout, full
                   outline (PASS)
v1    92e2749      release 1.0,        +0.008    0.0       +0.062     0         0    1.85        92,224
                   second revision
                   (PASS)
c1    4be4f2b-     tree stage trial    +0.051    0.0       +0.078     .         .    1.76        92,224
c2    4be4f2b-     tree stage trial    +0.051    0.0       +0.076     .         .    .           92,224
c3    4be4f2b-     tree stage trial    +0.049    0.0       +0.077     .         .    1.74        92,224
c4    4be4f2b      tree stage trial    +0.050    0.0       +0.080     .         .    1.74        92,224
c5    ec75edd      tree stage trial    +0.050    0.0       +0.080     .         .    .           92,224
c6    03803cd      tree stage trial    +0.050    0.0       +0.080     .         .    .           92,224
c7    5339e03      tree stage trial    +0.051    0.0       +0.077     .         .    .           92,224
r20   03803cd      sized tree, ECO     +0.038    0.0       +0.075     0         0    1.75        92,224
                   on 1.0's outline
n20   03803cd      narrow, ECO round   +0.029    0.0       +0.051     0         0    .           92,224
                   4 start (stopped)
c7o   051d2dc-     tree stage trial    +0.053    0.0       +0.080     .         .    .           92,224
c8    051d2dc      tree stage trial    +0.053    0.0       +0.080     .         .    .           92,224
r21   cfff498      new full outline,   -1.29     -49.5     .          0         0    .           92,224
                   routed
r21   cfff498      ECO end, sign-off   +0.056    0.0       +0.071     0         0    1.76        92,224
                   PASS, own skew
                   check FAIL (0.628)
n21   051d2dc      new second          -0.76     -24.7     .          0         0    .           92,224
                   revision, routed
n21   051d2dc      ECO end, sign-off   +0.063    0.0       +0.080     0         0    1.75        92,224
                   PASS, own checks
                   PASS
r21s  f5cd721      skew step on r21,   +0.051    0.0       +0.069     .         0    1.76        92,224
                   sign-off PASS, own
                   checks PASS
r22   9ed90a3      full outline,       -1.29     -49.5     .          0         0    .           92,224
                   routed; rtl check
n22   9ed90a3      second revision,    -0.76     -24.7     .          0         0    .           92,224
                   routed; rtl check
v1b   92e2749+     rebuild of 1.0,     +0.044    0.0       +0.075     .         .    .           92,224
                   ECO end (round 3
                   resumed); clock
                   check
v1b   92e2749+     rebuild of 1.0,     -0.118    -0.6      +0.033     .         .    .           92,224
                   narrow, ECO round
                   3 start; clock
                   check
v1c   92e2749+     rebuild of 1.0,     +0.047    0.0       +0.074     .         .    .           92,224
                   ECO end; clock
                   check
v1c   92e2749+     rebuild of 1.0,     +0.008    0.0       +0.062     .         .    .           92,224
                   narrow, ECO end;
                   clock check
r23   03d683a      memory diodes,      -1.28     -73.0     .          0         0    .           92,224
                   routed
r23   914d4f8      ECO round 3 start   -0.018    0.0       +0.078     .         .    .           92,224
                   (stage not ended)
n23   03d683a      memory diodes,      -0.76     -22.3     .          0         0    .           92,224
                   narrow, routed
n23   914d4f8      narrow, ECO round   -0.014    0.0       +0.072     .         .    .           92,224
                   3 start (stage not
                   ended)
r24   a1646f1      rebuild, routed     -1.28     -73.0     .          0         0    .           92,224
r24   a1646f1      ECO round 1 start   -1.996    -301.2    -0.118     .         .    .           92,224
                   (stage not ended)
n24   a1646f1      rebuild, narrow,    -0.76     -22.3     .          0         0    .           92,224
                   routed
n24   a1646f1      narrow, ECO round   -1.512    -170.1    -0.056     .         .    .           92,224
                   1 start (stage not
                   ended)
====  ===========  ==================  ========  ========  =========  ========  ===  ==========  ======

Run n14 (flow variant n14t) is a trial of the second revision from run
r14's stitched netlist, with the core 3,210.72 um wide (48% of r14's
final cell area); its WNS and hold come from the tree stage on the
placement estimate, its overflow from global route, after which it was
stopped to leave the cores to the full outline's ECO runs.

Run n16t (core 3,210.24 um, from r16 pass 2's area) routed and began its
ECO stage (round 1 from setup -1.465 ns) before it was stopped for
memory; it also showed each stage of the narrow flow running synthesis to
placement again, now mended in the Makefile. Run n18 (flow variant
narrow, core 3,210.72 um from r18's area) is the second revision's flow
from r18's netlist: its first row is the flow's final report before the
ECO stage, its second the start of the stage's fifth and last round, the
best state the stage reached; the stage stopped in that round (first
run) and at its end (second run), so no repaired database exists
(n18_narrow.rst).

Run n19 (n19_narrow.rst) completed that stage on n18's routed database
with the files of the commit that lands its record, 19f4eca with the
changes listed there (19f4eca+ in the table): n19d took round 5 in a
session of its own and, after the notch filler, passed sign-off; n19e
ran the stage as the eco recipe runs it and reached n19d's databases
byte for byte; r19n put the notch filler on r19's result.

Run v1 (v1_release.rst) is release 1.0: ``make SIGNOFF_FLAGS=--release``
from a clean clone of commit 92e2749, both revisions to GDS, sign-off
with the release bars and lock included, every own check, and the
hand-off views. Its databases equal r19n's and n19d's byte for byte.

Runs c1 to c7 (c7_clock_sizing.rst) are trials of the clock buffer
sizing at the tree stage alone, on run v1's placed database, each from the
working tree ahead of commit 4be4f2b (4be4f2b- in the table) or from the
commit named; their timing is the placement estimate after repair.

Runs r20 and n20 (r20_routed.rst) route trial c6's tree on release 1.0's
outlines; their timing is the ECO stage's own extraction, not sign-off's.

Runs c7o and c8 (c8_upper_target.rst) are tree-stage trials on trial
placement o1 of the new full outline: c7o with trial c7's sizing target
above the leaves in a copy of commit 051d2dc's hook (051d2dc- in the
table), c8 with commit 051d2dc's flow. Run r21's tree stage, on its own
placement, gave c8's figures exactly.

Runs r21 and n21 (r21_sized.rst) build both revisions on the outlines of
release 1.1; their first rows are the flow's final report after routing,
before the ECO stage, their second rows sign-off's figures. Run r21s is
the skew step (flow/skew.tcl) on r21's final routed database, with the
rest of the eco recipe after it; its row is sign-off's (r21_sized.rst,
section 6).

Runs r22 and n22 (r22_rtl.rst) rebuild r21s's and n21's flow to check the
rtl proof without the correlator accumulators' entry; their rows are the
flow's final report after routing, equal to r21's and n21's. Their ECO
stages then ran to the final netlists, on which the rtl check passes too.

Run v1b (v1b_clock_mean.rst) rebuilds release 1.0 in a clone of commit
92e2749 whose clock check also prints the registers' mean arrival
(92e2749+ in the table), to give that mean beside the figures of runs r19
and n19d. Its rows are the ECO stage's own extraction: the full outline's
stage end, after round 3 was resumed in a new session, and the second
revision's round 3 start, whose database gives its figures; that stage
was in its closing routing when the run was stopped.

Run v1c (v1c_clock_mean.rst) runs both ECO stages of run v1b's clone
again in one session, with no round resumed but the second revision's
round 5, as release 1.0 did. Its rows are the ECO stage's own figures at
the stage's end, equal to release 1.0's; its final databases give r19's
and n19d's clock figures.

2 Records
=========

* r01_trial_synthesis.rst
* r02_trial_placement.rst
* r03_placement_repair.rst
* r04_placement.rst
* r05_placement.rst
* r06_placement.rst
* r07_placement.rst
* r08_clock_tree.rst
* r09_route.rst
* r10_outline_placement.rst
* r11_eco.rst
* r12_route.rst
* r13_route.rst
* r14_route.rst
* r16_eco.rst
* r18_clean.rst
* r19_clean.rst
* n18_narrow.rst
* n19_narrow.rst
* v1_release.rst
* c7_clock_sizing.rst
* r20_routed.rst
* c8_upper_target.rst
* r21_sized.rst
* r22_rtl.rst
* v1b_clock_mean.rst
* v1c_clock_mean.rst
* r23_diodes.rst
* r24_trunk_nets.rst

Runs r23 and n23 (r23_diodes.rst) are both revisions built from
synthesis with the memories' antenna diodes (commit 03d683a's flow); the
routed rows are the flow's final report ahead of the ECO stage, and the
ECO rows the stage's own figures at its third round's start, the last
state reached in the session of the record.

Runs r24 and n24 (r24_trunk_nets.rst) are both revisions built again
from synthesis with commit a1646f1's flow; their routed and ECO rows are
read as r23's and n23's are, and the ECO rows give the last round start
that the record names.
