.. ============================================================================
.. r23_diodes.rst : both revisions rebuilt with the memories' antenna diodes
.. ============================================================================

====================================================================
r23 and n23 Both revisions rebuilt with the memories' antenna diodes
====================================================================

.. image:: r23_diodes.png

n23, the second revision's routed database ahead of the ECO stage, drawn
by scripts/layout_picture.py: macros blue, flip-flops orange, logic
green. The diodes beside the memories' pin edges show as green columns.

1 What was run
==============

Commit 03d683a places an antenna diode (sg13g2_antennanp) beside every
memory input pin and every cell input that a memory output drives, ahead
of global routing (flow/hooks/macro_diodes.tcl; Design Specification,
section 10). Run r23 is the full outline and run n23 the second
revision, each built from synthesis with that flow, 8 threads each, side
by side: r23 through ``make cts`` and ``make eco``, n23 through ``make
narrow`` from r23's stitched netlist. The session of these builds ended
while both ECO stages ran, after each stage's first round had started.

In the session of this record, with commit 914d4f8's flow (the ECO
stage's script unchanged since commit 8d70899; the skew step of commit
4ee947f runs after it), the two ECO stages ran again from their start on
the same routed databases, at 14:29 (r23) and 14:34 (n23), 8 threads
each. Besides them, ``python3 scripts/antenna_gds.py`` ran once, with 3
threads, on n23's GDS ahead of the ECO stage
(``results/.../narrow/6_final.gds``), from 14:32 to 15:26.

Neither ECO stage had ended when this record was written: the skew step,
the notch filler, the final GDS, the sign-off runs and the own checks
were not run on either revision, and no figure below is a sign-off
figure.

2 Diodes and routing
====================

Figures from the flow's logs of the global and detailed route steps.

==========================================  =============  =============
Figure                                      r23            n23
==========================================  =============  =============
diodes placed (memory inputs, loads)        4,168          4,168
                                            (3,464, 704)   (3,464, 704)
largest move of detailed placement          80.7 um        46.6 um
after the diodes
global route's antenna repair, nets         1, then 0      5, then 0
detailed route violations                   0              0
check_antennas after detailed route         115 nets       129 nets
                                            (130 pins)     (148 pins)
==========================================  =============  =============

The nets that check_antennas lists after detailed routing go to the ECO
stage's antenna rounds (flow/eco.tcl), which run ahead of its timing
rounds.

3 Cumulative antenna ratios ahead of the ECO stage
==================================================

scripts/antenna_gds.py on n23's GDS ahead of the ECO stage: 1,169 report
items, 306 gates over the kit's limit of 200, of which 249 over 220
(FAIL) and 57 from 200 to 220 (notes). Each gate's position was looked
up in n23's database: none of the 306 lies inside a memory, so no gate
of a memory input is over the limit on this layout. Those over 220, by
cell (a cell input gives one or two gates):

=================  =====
Cell               Gates
=================  =====
sg13g2_buf_2       98
sg13g2_sdfrbpq_1   36
sg13g2_nand2_1     32
sg13g2_o21ai_1     28
sg13g2_slgcp_1     16
others (13 kinds)  39
=================  =====

The largest ratio, 857 on Metal4, is at the input buffer of scan_in[6],
whose net has no driver cell in the block. Each of the 120 cells with a
gate over 220 has a pin in check_antennas' report after detailed routing
(the 129 nets of section 2), whose nets the ECO stage's antenna rounds
take up. This layout is not the one signed off, and the check on each
final GDS (``make antenna-gds``) was not run.

A probe then wrote a GDS from each revision's round 3 start database
(section 4) with the flow's def2stream.py and klayout.lyt, without the
flow's empty-cell allowance, and ran the script on both: 0 report items
each. The same conversion of n23's database ahead of the ECO stage also
gave 0 report items, where the flow's own GDS of that database gives
1,169, so the conversion loses what the check measures and the probe
says nothing about the antenna ratios after the ECO stage's antenna
rounds. The cause was not looked into.

4 ECO stage
===========

The stage's own figures at each round's start (setup at the slow corner,
hold at the fast corner, func mode, the stage's extraction), as far as
the stage had run when this record was written.

==========================  ==================  ==================
Round start                 r23                 n23
==========================  ==================  ==================
1: setup / hold (ns)        -1.996 / -0.118     -1.512 / -0.056
1: setup TNS (ns)           -301.2              -170.1
1: electrical violators     216                 191
2: setup / hold (ns)        -0.200 / -0.011     -0.256 / -0.005
3: setup / hold (ns)        -0.018 / +0.078     -0.014 / +0.072
3: electrical violators     19                  11
==========================  ==================  ==================

Each round's electrical report lists trunk taps over the fanout limit of
8 (``clk_trunk_4_3`` with 17 loads on r23), which the stage leaves to the
tree stage as clock nets. In rounds 1 and 2 the stage's electrical
mending buffered memory output nets over the capacitance that it allows
at a memory output (60.8 fF): 9 and 3 on r23, 15 and 3 on n23, each net
with two loads.

Both stages were stopped in round 3, to leave the cores to the probe
of section 3 and to a CI run. The round databases (``eco_round_N.odb``,
N up to 3) and their parasitics were in the build folder when this
record was written; ``make eco-resume ROUND=N`` and ``make narrow-resume
ROUND=N FULL=base`` go on from them.

5 Open
======

- The skew step's tap split on the full outline, and the clock slew of
  the full outline at the slow corner on sign-off's parasitics, were not
  run or measured.
- The strict antenna check on either final GDS was not run.
- No sign-off run was made on these builds.
