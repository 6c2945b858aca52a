.. ============================================================================
.. n19_narrow.rst : the second revision's ECO stage completed and signed off
.. ============================================================================

=====================================================
n19 The second revision's ECO stage, closed
=====================================================

.. image:: n19_narrow.png

1 What was run
==============

All runs below start from run n18's routed database of the second
revision (flow variant ``narrow`` in the clean checkout of run r18, core
3,210.72 um) and run the ECO stage at the pinned 8 threads, each in a
flow variant of its own:

* n19d: the stage started at round 5 from n18's kept round-5 database and
  SPEF (ECO_START_ROUND = 5), with markers and Tcl's error trace around
  the stage's end, to find the stop of n18's second run.
* n19m: the whole stage with the slow-path mender (ECO_SLOW_PATHS = 1),
  stopped in its round 2 (section 3).
* n19e: the whole stage as the eco recipe of this commit runs it (a
  stopped repair step ends the session and the stage resumes at the
  round's start), to show that make reaches n19d's result.
* r19n: the notch filler on run r19's ECO result (the full outline), then
  rows, the final report and GDS, and the full outline's sign-off.

Sign-off ran from a clone of commit 19f4eca with the flow's results
linked in (lock not applicable there), with the commit's Makefile and
the notch filler's files copied in.

2 n19d: round 5 in a session of its own
=======================================

Round 5 started where n18's rounds left it: setup -0.033 ns, hold
+0.055 ns (n18's in-session figure was +0.081 ns, on the same database
and SPEF). repair_design now ran to its end (24 nets, no RSZ-0074),
repair_timing resized 2 cells and put in 12 hold buffers. After the
round, the stage's end extraction found three trunk nets in pieces
(clk_trunk_4_0_net, clk_trunk_4_3_net, clk_trunk_4_9_net), routed them
again without the trunk rule, and ended::

    eco end         setup +0.008, hold +0.062, TNS 0.0
    electrical      6 violators, all held clock trunk nets

The stage's end, which stopped n18's second run with "invoked return
outside of a proc", ran through: filler placement, supplies, placement
check, extraction and the database. The stop therefore follows the
RSZ-0074 caught in the same session; its cause inside the tool was not
found.

Sign-off of n19d (``signoff run signoff/geranium_jd_narrow.toml -D
full=base -D variant=n19d -j 4``)::

    SIGNOFF FAIL geranium_jd_narrow (not signed off): 27 passed;
    failed: routing, drc, record
    routing   Metal5 spacing, clk_trunk_4_9_net at 2165.235 1471.995 um
    drc       M5.b (Metal5 space or notch 0.21 um), 2 markers at the
              same place
    record    runs/signoff.csv has no row for geranium_jd_narrow
    slack     setup +0.0084 ns (func, slow), hold +0.0624 ns (fast)

The fault is a notch: the reroute of clk_trunk_4_9_net left its TopVia1
pad (Metal5 2,164.87 to 2,165.49 x 1,471.37 to 1,471.99 um) 0.01 um
below the Metal5 wire that leaves the via's stub eastward (from
y 1,472.00). The detailed router reported no violation after that
reroute.

3 n19m: the slow-path mender
============================

With ECO_SLOW_PATHS = 1 the stage took round 1 as n18 did up to repair;
the mender then found 75 endpoints under the setup margin and buffered 4
nets at their driver. Round 2 started at setup -0.131 ns, hold +0.057 ns
(n18: -0.143, +0.059). In round 2 repair_timing's own estimate reached
+0.051 ns, and the mender after it found no endpoint under the margin:
after repair the timer still times the repaired nets without their new
wires, so the mender sees repair's estimate, not the next round's
extraction. The run was stopped in round 2 to free the machine for n19e.
The mender stays off.

4 The changes
=============

* flow/eco.tcl: a repair step that stops ends the session with
  eco_resume.txt (the round and its SPEF); in a session resumed at that
  round, or with no extraction of its own yet, the round goes on as
  before. ECO_START_ROUND now loads eco_round_N.odb directly.
* Makefile, eco: the stage runs again with eco_resume.txt's settings
  while the session asks for it (each resume at a later round), then the
  notch filler, rows, the final report and GDS.
* flow/notches.py: each gap narrower than the layer's spacing between
  two shapes of one net on one layer, that the net's other shapes leave
  partly open, gets a patch of the net's metal (a RECT, as the router
  writes its own patches). Its case (tests/cases/notch_gap, the shapes
  around n19d's fault) runs in CI: it must list the one gap, and none
  with the pad reaching the wire.
* Makefile, utilization-bad: the expected failure names the limit of the
  revision checked; with 43% fixed in the case, the second revision's
  bad case failed on n19d ("above 48%" was not found).
* scripts/check_floorplan.tcl: the SV strips are measured from the west
  edge (2,755.8 to 2,947.3 um, Design Specification, section 10), and the
  east zone must keep 150 um (section 11). It measured them from the east
  edge, so the narrow floorplan check failed on n18's placement, whose
  strips stay at their full-outline x as planned; it now passes there
  (east zone 263.2 um) and on r19's placement (632.8 um). Its bad case
  also moves SV0 east to leave 100 um and must name that fault.
  signoff-narrow now runs the narrow floorplan check.

On n19d's database the filler found 8 gaps: the Metal5 notch above and 7
on Metal2 that sign-off's drc had passed (shallower notches, 0.05 um
deep). On r19's database it found 3 on Metal2, on one net.

5 n19d with the notch filler
============================

The filler ran on n19d's database, then rows, the final report and GDS
again; sign-off with ``--record`` (folder of its own)::

    SIGNOFF PASS geranium_jd_narrow: 29 passed; not applicable: lock,
    rebuilt, levels, faults, record
    slack      setup +0.0084 ns (func, slow), hold +0.0624 ns (fast);
               typical +2.125 / +0.132 ns
    routing    6 of 6 items; drc 3 of 3 items
    ir         VSS 0.835 mV (0.070%), VDD 0.733 mV (0.061%), at
               645 and 672 feed points
    power      101.49 mW (typical, busy window)
    record     18 figures written to runs/signoff.csv

The figures of report.json: die 3,230.88 x 2,407.86 um, core 3,210.72 x
2,385.18 um, utilisation 47.97%, 115,973 placed cells, wire 9.08 m,
845,701 vias, clock slew 146 ps, slot_cycles 71,628.

Every own check of the second revision, as the signoff-narrow target runs
them (FULL=base, its own folders), on this sign-off's folder::

    narrow-width          PASS, core width 3,210.72 um as given
    narrow-sources-check  PASS, feed points equal a fresh generation
    check_clocks          clk slow: insertion 2.732 ns, skew 0.445 ns,
                          earliest memory 0.237 ns ahead of the register
                          mean; fast: 1.215, 0.229, 0.114 ns; pclk slow
                          1.068 ns (skew 0.064), fast 0.462 ns (0.033);
                          both modes: PASS
    utilization           47.97%, 48% in whole percent: PASS
    idle/busy             3.21%: 2.994 mW against 93.276 mW: PASS
    scan_shift            9 chains flushed (8 on clk of 1,469 flops,
                          pclk 88): PASS
    reset_sim             PASS
    pin_order             east pins in order at unchanged y, x -369.60 um;
                          west and north pins unchanged: PASS
    each -bad             FAIL on its bad input, as it must

The views of the second revision (``make views-one``) were written from
this database and this sign-off's parasitics, beside the full outline's
from run r19.

6 n19e: the stage as make runs it
=================================

n19e ran the eco recipe's commands of this commit on n18's routed
database (a script with the recipe's lines, since make would have
checked the narrow flow's earlier stages). Its rounds repeated n18's to
the last figure; round 5's repair_design stopped with RSZ-0074 on the
same net, the session ended with eco_resume.txt, and the stage resumed
(log 5_4_eco_resume_5)::

    eco: the stage resumes with ECO_START_ROUND=5
         ECO_SPEF_slow=.../n19e/eco_round_5_slow.spef
         ECO_SPEF_fast=.../n19e/eco_round_5_fast.spef
    round 5 start   setup -0.033, hold +0.055
    eco end         setup +0.008, hold +0.062

After the stage, the notch filler (the same 8 gaps), rows, the final
report and GDS. Compared with cmp against n19d's files: 5_route.odb
before the filler, 6_final.odb, 6_final.def and 6_final.v are equal
byte for byte; 6_final.spef differs (not compared further). The stage took
2 h 15 min (08:24 to 10:39 by its logs), of which the resumed round 5
and the stage's end 34 min.

The recipe itself (its shell loop, not the flow) ran once with
``make -o final eco`` and a stand-in for the flow's make: a first
session that exits with eco_resume.txt was followed by a second one with
ECO_START_ROUND = 5 and the SPEF named there, then the notch filler (on
n19d's database), rows and the final report, and make ended with status
0; with a stand-in that exits 1 and writes no eco_resume.txt, make
stopped with an error after the first session.

7 r19n: the full outline with the notch filler
==============================================

The filler ran on a copy of run r19's ECO result (clean checkout of
3d8aeb6, variant r19n) and found 3 overlapping gaps on Metal2, all on
net15154 at 1,847.4 to 1,847.6 x 1,003.1 to 1,003.2 um, which r19's
sign-off had passed. Rows, the final report and GDS followed, then the
full outline's sign-off (``-D variant=r19n``, folder of its own)::

    SIGNOFF PASS geranium_jd: 29 passed; not applicable: lock, frozen,
    rebuilt, levels, faults
    record     20 of 20 items within 2% of runs/signoff.csv

setup +0.04734 ns, hold +0.07365 ns, wire 9.327 m, 101.66 mW, IR 0.0885%
and cell area equal r19's to the last digit. The full outline's own
checks were not run again on r19n.
