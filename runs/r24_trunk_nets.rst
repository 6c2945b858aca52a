.. ============================================================================
.. r24_trunk_nets.rst : both revisions rebuilt, and the skew step on trunk nets without the rule
.. ============================================================================

================================================================================
r24 and n24 Both revisions rebuilt; the skew step on trunk nets without the rule
================================================================================

.. image:: r24_trunk_nets.png

r24, the full outline's database at the start of the ECO stage's round
2, drawn by scripts/layout_picture.py: macros blue, flip-flops orange,
logic green, clock cells red.

1 What was run
==============

The build folder of runs r23 and n23 was not at hand in the session of
this record, so both revisions were built again from synthesis with an
empty build folder: ``make -j2 eco narrow`` from a checkout of commit
a1646f1 at 02:10, 8 threads each (run r24, the full outline, and run
n24, the second revision from r24's stitched netlist). The skew step
(flow/skew.tcl) was changed after the build had started, in commits
58ff1cc and ee3f369 (section 3); no stage ahead of the skew step reads
that file, and the build had not reached the step when this record was
written.

Beside the build, the changed skew step ran twice on r24's routed
database ahead of the ECO stage (``results/.../base/5_route.odb``), in
scratch flow variants with 4 threads (section 3).

2 Rebuild
=========

Every figure below that run r23's record gives (runs/r23_diodes.rst)
equals r23's and n23's; that record gives the global route's antenna
repair as nets, not diodes, so that row was not compared:

===========================================  ===============  ===============
Figure                                       r24              n24
===========================================  ===============  ===============
diodes placed (memory inputs, loads)         4,168            4,168
                                             (3,464, 704)     (3,464, 704)
global route's antenna repair, diodes        168, then 2      98
detailed route violations                    0                0
check_antennas after detailed route          115 nets         129 nets
                                             (130 pins)       (148 pins)
ECO round 1 start: setup / hold (ns)         -1.996 / -0.118  -1.512 / -0.056
ECO round 1 start: setup TNS (ns)            -301.2           -170.1
ECO round 1 start: electrical violators      216              191
===========================================  ===============  ===============

The ECO stages started at 04:23 (r24) and 04:49 (n24); round 1's start
database was written at 06:01 and 06:30, after the antenna rounds ahead
of it.

Round 2 of r24 started at 07:00 at -0.200 / -0.011 ns (setup TNS -1.4
ns, 7 electrical violators), as r23's did. n24 was in round 1 when this
record was written.

3 Skew step on trunk nets
=========================

The ECO stage routes a trunk net that its extraction finds in pieces
again without the Metal5 rule (flow/eco.tcl, proc heal), and its clock
slew repair skips every net that a trunk cell (``clk_trunk_*``) drives.
The skew step's tap split read only the nets under the rule. A tap net
that lost the rule was so measured by neither step, and a load on it could
stay over the slow-corner clock slew limit of 0.29 ns. In release 1.0, 24
of the 33 trunk nets kept the rule. Commit 58ff1cc makes the step count
as trunk nets every clock net that a trunk cell drives, with or without
the rule, and gives a split net the rule of the net that it is split
from.

The step routes the nets that it changes again after the ECO stage's
last antenna round, and no later step repaired antennas. Commit ee3f369
adds up to three rounds of repair_antennas (margin 20%) after the step's
routing, each followed by the rerouting of the nets whose cells were
added or moved, as in the ECO stage's antenna rounds.

Two runs of the changed step on r24's routed database ahead of the ECO
stage:

- The committed step: worst trunk slew 0.257 ns at the slow corner on its
  extraction, at u_solver_core_u_crossbar_g_memory__2___u_memory_gate_u_cell_balance_0/A
  on clk_trunk_4_2_net, 33 trunk nets, all under the rule; no register
  held back, no tap over 0.27 ns, so nothing was written.
- A probe copy of the step, kept outside the repository, with the tap
  limit at 0.25 ns and the rule taken off clk_trunk_4_2_net after the
  database was read: the step counted 33 trunk nets, 32 of them under the
  rule, and split clk_trunk_4_2_net (0.257 ns, the net without the rule)
  and clk_trunk_4_5_net (0.253 ns). 9 cells were new or moved and 20 nets
  were routed again, 4 of them trunk nets.
  The three antenna rounds then routed 116, 13 and 2 nets again. The
  step's extraction found clk_trunk_root_net and clk_trunk_1_1_net open,
  and the step routed them again without the rule. The probe was still in
  that routing when this record was written, so its later extraction,
  slews and antenna check were not read.

The probe shows the changed code paths running on a full-size database;
it does not show the final layout's slews, which were not measured.

4 Open
======

- Neither revision's ECO stage ended in the session of this record; the
  skew step, the notch filler, the final GDS, the sign-off runs and the
  own checks (check-clocks, antenna-gds among them) were not run on r24
  or n24.
- The step's opens check routes open nets again after its antenna
  rounds, and those nets get no diodes of their own; check_antennas
  then only reports them (``skew_antennas.log``). The probe's two such
  nets were trunk nets.
- ``make eco-resume ROUND=N`` and ``make narrow-resume ROUND=N
  FULL=base`` go on from the last kept round start
  (``eco_round_N.odb``), where the build folder is at hand.
