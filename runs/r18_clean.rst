.. ============================================================================
.. r18_clean.rst : the full outline from a clean checkout
.. ============================================================================

==========================================
r18 The full outline from a clean checkout
==========================================

.. image:: r18_clean.png

1 What was run
==============

A fresh clone of commit c4192dc with an empty build folder ran
``make signoff``: synthesis, floorplan, placement, clock tree, routing and
the final report (flow variant ``base``), then one pass of the ECO stage
(``baseeco``), rows, fill, final report and GDS, then ``signoff run
signoff/geranium_jd.toml -D variant=baseeco`` and every own check with its
bad input, all at the pinned 8 threads beside other runs. The clone was
moved to commit ba71ed0 while the ECO stage ran, and to aa9151f once the
sign-off had begun (the own checks ran with it). Those commits change no
file of the flow, the constraints or the sign-off configuration, only
signoff/pending (now empty), the Makefile's synthesis step for the second
revision, documents and run records.

The stages to routing gave files byte for byte equal to run r14's
(1_2_yosys.v, 2_floorplan.odb, 3_3_place_gp.odb, 3_place.odb, 4_cts.odb,
5_1_grt.odb, 5_route.odb, compared with cmp), so r18's ECO stage started
from the same routed database as r16's first pass, with the stage of the
head instead of three passes of earlier versions of it.

2 Flow
======

Times as the flow's logs give them::

    synthesis to final report   65 min (placement 12, tree 6, global
                                route 8, detailed route 27)
    ECO stage                   127 min
    rows, fill, report, GDS     8 min
    sign-off (every check)      see section 3

The ECO stage, from its log::

    cells held              120 cells on 33 trunk nets
    antennas                1,058 -> 100 -> 20 -> 4 -> 1 violations
                            in the global router's rounds; 254 + 21
                            diodes
    opens                   8 trunk nets in pieces after the antenna
                            rounds (root, feed, 1_0, 1_1, 2_1, 2_2, 4_8,
                            4_13), routed again without the trunk rule
    round 1 start           setup -1.453, hold -0.001, TNS -200.3
    balance                 latest 2.771 ns, 5 buffers below gates
    clock slew              SV request branch split (0.207 ns); one
                            driver left at 0.181 ns
    mended                  80 nets (slew, capacitance, fanout, memory
                            outputs); 4 trunk tap nets left, whose
                            fanout the stage's report counts with
                            diodes and sign-off does not
    round 2 start           setup -0.235, hold +0.056, TNS -2.2; one
                            open net routed again
    round 3 start           setup -0.066, hold +0.072, 8 nets mended
    round 4 start           setup +0.047, hold +0.074: clean, no repair
    end                     setup +0.047, hold +0.074, TNS 0, 24 of
                            the 33 trunk nets under the rule

The fourth round is one of the two that ECO_MAX_ROUNDS allows past the
three planned; it found nothing to repair.
