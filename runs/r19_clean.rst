.. ============================================================================
.. r19_clean.rst : make signoff from a clean checkout, uninterrupted
.. ============================================================================

==============================================================
r19 The full outline by make signoff from a clean checkout
==============================================================

The layout is r18's (runs/r18_clean.png): r19's final database equals it
byte for byte.

1 What was run
==============

A fresh clone of commit 3d8aeb6 with an empty build folder ran
``make signoff`` once, from 01:06 to its end, with nothing changed in the
clone while it ran: synthesis to the final report (flow variant
``base``), one pass of the ECO stage (``baseeco``), rows, fill, final
report and GDS, ``signoff run signoff/geranium_jd.toml -D variant=baseeco``
(every check, on all cores), then every own check with its bad input. Its
flow, constraints and sign-off configuration equal those of c4192dc (run
r18). Beside it ran the second revision's ECO stage (run n18, 8 threads)
and, for two hours, a second flow at 8 threads; a memory guard stopped the
latter when the sign-off's drc ran, and nothing was killed by the kernel.

2 Flow
======

The flow's files equal r18's, compared with cmp: base/5_route.odb,
baseeco/5_route.odb, baseeco/6_final.odb, 6_final.def and 6_final.v. The
GDS files differ in their bytes (their headers carry the time they were
written). The ECO stage's rounds are r18's::

    round 1 start   setup -1.453, hold -0.001
    round 2 start   setup -0.235, hold +0.056
    round 3 start   setup -0.066, hold +0.072
    round 4 start   setup +0.047, hold +0.074: clean, no repair

3 Sign-off
==========

From the clone's log::

    PASS  drc          3 of 3 items passed, 4796 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS geranium_jd: 29 passed; not applicable: lock, frozen,
          rebuilt, levels, faults

Lock is not applicable in a clone outside the project's folder, since no
copy of the locked files stands beside it; the main checkout's runs of r18
passed it. The figures of report.json::

    setup WNS       +0.04734 ns (func, slow)
    hold WNS        +0.073648 ns
    power           101.66 mW (typical, workload)
    slot_cycles     71,628
    IR drop         VDD 1.06 mV (0.0885%), VSS 0.946 mV (0.0788%)
    drc             0 violations, 862 rules

4 Own checks
============

Run by the clean checkout's ``make signoff`` on its database and sign-off
folder, after the sign-off::

    check_clocks  clk slow: insertion 2.802 ns, skew 0.507 ns, earliest
                  memory 0.169 ns ahead of the register mean; fast: 1.250,
                  0.268, 0.091 ns; pclk slow 1.005 ns, fast 0.440 ns; both
                  modes: PASS
    utilization   43.04%, 43% in whole percent: PASS
    idle/busy     3.29%: 3.075 mW against 93.401 mW: PASS
    scan_shift    9 chains traced and shifted (clk 1,469 to 1,470 flip-
                  flops each, pclk 88): PASS
    reset_sim     no unknown control output after reset: PASS
    each -bad     FAIL on its bad input, as it must; no own check FAILED

``make signoff`` ended with exit status 0 at 06:39, 5 h 33 min after it
began (ECO stage and sign-off slower than r18's beside the second
revision's runs; drc 4,796 s).

5 Verdict
=========

``make signoff`` from a clean checkout of 3d8aeb6 gives SIGNOFF PASS for
geranium_jd and exit status 0, and every own check passes (section 4). The targets table of
the README takes its full-outline figures from this run.
