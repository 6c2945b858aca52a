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

3 Sign-off
==========

The clean checkout's own sign-off step (``signoff run ... -D
variant=baseeco``, every check, in the clone) passed every check it
finished: design, size, structure, bench, antenna, placement, crossings,
equiv, grid, coverage, parasitics, electrical, slack, corners, macros,
clocks, constrained, exceptions, sdc, mutants, gatesim, power, routing,
ir, lvs and rtl (lock was not applicable there, since the clone has no
copy of the locked files beside it). The kernel's out-of-memory killer
then stopped it during drc, at 11 GB, while three other runs held most
of the machine's memory, so that step gave no verdict.

The same database (linked into this tree as flow variant r18eco) was
then judged twice from the main checkout:

* ``signoff run signoff/geranium_jd.toml -D variant=r18eco --only
  lock,bench,size,placement,routing,power,slack,exceptions,constrained,goals
  --record``, which wrote runs/signoff.csv::

    figures: bench_slot_cycles=71628 synth_cells=1.9345e+05
             die_area_um2=8.6695e+06 core_area_um2=8.5397e+06
             cell_area_um2=1.8557e+06 wire_length_um=9.3274e+06
             power_mw=101.66 period_ns=8.333 setup_slack_ns=0.04734
             hold_slack_ns=0.073648 timed_endpoints=55356
             exceptions=11 excepted_endpoints=4900

* ``signoff run signoff/geranium_jd.toml -D variant=r18eco -j 8``, every
  check, with signoff/pending empty (section 6).

4 Own checks
============

Run by the clean checkout's ``make signoff`` on its database and sign-off
folder::

    check_clocks  clk slow: insertion 2.802 ns, skew 0.507 ns, earliest
                  memory 0.169 ns ahead of the register mean; fast: 1.250,
                  0.268, 0.091 ns; pclk slow 1.005 ns, fast 0.440 ns: PASS
    utilization   43.04%, 43% in whole percent: PASS
    idle/busy     3.29%: 3.075 mW against 93.401 mW: PASS
    scan_shift    every chain flushed: PASS
    reset_sim     no unknown control output after reset: PASS
    each -bad     FAIL on its bad input, as it must

5 Results
=========

============================  ===========  ===========  ===========
Figure                        Target       r16 pass 3   r18
============================  ===========  ===========  ===========
setup WNS, func slow          0 ns         +0.054 ns    +0.047 ns
hold WNS, fast                0 ns         +0.074 ns    +0.074 ns
electrical pins               0            0            0
antenna nets, open nets       0            0            0
trunk nets under the rule     33           17           24
utilization                   43%          43.04%       43.04%
idle power over busy          15%          3.31%        3.29%
clk insertion, slow           3.0 ns       2.772 ns     2.802 ns
clk skew, slow                0.6 ns       0.468 ns     0.507 ns
ECO passes                    .            3            1
============================  ===========  ===========  ===========

r18 is the block of record: one pass of the stage at the head from a
clean build reaches what three passes of its earlier versions reached on
r14's routing, with 7 more trunk nets under the rule, 30 ps more
insertion delay and 39 ps more skew.

6 Verdict
=========

``signoff run signoff/geranium_jd.toml -D variant=r18eco -j 8`` (build
folder build/signoff/r18, commit acd97f9, 76 minutes beside the second
revision's routing), last lines::

    PASS  drc          3 of 3 items passed
    PASS  goals        2 of 2 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS geranium_jd: 30 passed; not applicable: frozen, rebuilt,
          levels, faults
