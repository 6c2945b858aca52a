.. ============================================================================
.. v1_release.rst : release 1.0, both revisions by one make from a clean checkout
.. ============================================================================

==================================================================
v1 Release 1.0: both revisions by one make from a clean checkout
==================================================================

.. image:: v1_release.png

.. image:: v1_release_narrow.png

The pictures are drawn by scripts/layout_picture.py from this run's final
databases, the full outline's first (equal in its bytes to the picture
of run r18), the second revision's below it. Section 2 shows that the
databases equal those of runs r19n and n19d after the notch filler.

1 What was run
==============

A fresh clone of commit 92e2749 beside the main checkout (so that the
lock check applies), with an empty build folder, ran
``make SIGNOFF_FLAGS=--release`` once, from 13:03 to its end, with
nothing changed in the clone while it ran and nothing else running on
the machine: both revisions side by side from synthesis to GDS (flow
variants ``base`` and ``baseeco`` for the full outline, ``narrow`` and
``narroweco`` for the second revision), ``signoff run --release`` on
each (8 cores each), every own check of each revision with its bad
input, then the hand-off views of both revisions (target ``views``).

2 Flow
======

Stage times by the flow's logs::

    full outline      synthesis to final report  13:03 to 14:07
                      ECO stage                  14:07 to 16:22 (one session)
                      notch filler to GDS        16:22 to 16:29
    second revision   synthesis to final report  13:20 to 14:22
                      ECO stage                  14:22 to 16:43 (round 5
                                                 resumed in a new session
                                                 at 16:04)
                      notch filler to GDS        16:43 to 16:49

The ECO stage's rounds (start of each round and the stage's end, setup
at the slow corner and hold at the fast corner, in ns)::

    full outline     round 1 -1.453 / -0.001    round 2 -0.235 / +0.056
                     round 3 -0.066 / +0.072    round 4 +0.047 / +0.074
                     (clean, no repair)         end     +0.047 / +0.074
    second revision  round 1 -1.467 / -0.026    round 2 -0.143 / +0.059
                     round 3 -0.118 / +0.033    round 4 -0.176 / +0.080
                     round 5 -0.033 / +0.081, repair_design stopped with
                     RSZ-0074 (net16606) and the session ended
                     resumed round 5 -0.033 / +0.055
                     end     +0.008 / +0.062

The notch filler filled 3 gaps on the full outline (Metal2, net15154)
and 8 on the second revision (7 on Metal2, 1 on Metal5 on
clk_trunk_4_9_net), as on runs r19n and n19d.

Compared with cmp: the full outline's 5_route.odb, 6_final.odb,
6_final.def and 6_final.v equal those of run r19n (r19 with the notch
filler, record of run n19, section 7); the second revision's equal
those of run n19d after the notch filler (record of run n19, section 5),
byte for byte.

3 Sign-off
==========

From the clone's log::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rtl          7 of 7 items passed, 2497 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS geranium_jd: 30 passed; not applicable: frozen,
          rebuilt, levels, faults
    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 528 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS geranium_jd_narrow: 31 passed; not applicable: rebuilt,
          levels, faults

Both report.json files say verdict PASS, release true, and nothing not
run. Their figures equal those of runs r19n and n19d in every field
except the RTL simulation's time (18.5 s and 14.8 s here)::

                     geranium_jd        geranium_jd_narrow
    setup WNS        +0.04734 ns        +0.008404 ns       (func, slow)
    hold WNS         +0.073648 ns       +0.062386 ns       (shift, fast)
    power            101.66 mW          101.49 mW          (typical)
    slot_cycles      71,628             71,628
    IR drop          1.062 mV (0.089%)  0.835 mV (0.070%)  (worst rail)
    utilisation      43.04%             47.97%
    die              3,600.48 x 2,407.86 um   3,230.88 x 2,407.86 um
    drc              0 violations       0 violations

4 Own checks
============

Run by ``make`` after each sign-off, on that revision's database and
sign-off folder::

    geranium_jd
      check_clocks   clk slow: insertion 2.802 ns, skew 0.507 ns, earliest
                     memory 0.169 ns ahead of the register mean; fast:
                     1.250, 0.268, 0.091 ns; pclk slow 1.005 ns, fast
                     0.440 ns; both modes: PASS
      utilization    43.04%, 43% in whole percent: PASS
      idle/busy      3.29% (3.075 mW in the idle window): PASS
      scan_shift     9 chains traced and shifted (clk 1,469 to 1,470
                     flip-flops each, pclk 88): PASS
      reset_sim      153 pclk samples, 0 faults: PASS
    geranium_jd_narrow
      narrow-width   PASS, core width 3,210.72 um as given
      narrow-sources-check  PASS
      check_clocks   clk slow: insertion 2.732 ns, skew 0.445 ns, earliest
                     memory 0.237 ns ahead of the register mean; fast:
                     1.215, 0.229, 0.114 ns; pclk slow 1.068 ns, fast
                     0.462 ns; both modes: PASS
      utilization    47.97%, 48% in whole percent: PASS
      idle/busy      3.21%: PASS
      scan_shift     9 chains traced and shifted, as above: PASS
      reset_sim      153 pclk samples, 0 faults: PASS
      check_floorplan  east zone 263.2 um: pass
      pin_order      36 east pins in order at unchanged y, x -369.60 um;
                     51 west and 105 north pins kept: PASS
    each -bad        FAIL on its bad input, as it must

5 Views
=======

``make views`` wrote both sets into build/views (geranium_jd and
geranium_jd_narrow: GDS, LEF, Liberty at slow, typical and fast corners,
netlist, SPEF of three corners, SDC of both modes, east pins) and
east_pin_order.csv, whose check printed ``pin_order: PASS``. Compared
with cmp against the views written earlier by ``make views-one`` from
runs r19 and n19d: the LEF, the three Liberty files, the netlist, both
SDC files and the east pin lists of each revision, and
east_pin_order.csv, are equal byte for byte. The GDS and SPEF files were
not compared. The slow and fast Liberty files differ in their values, as
each was written with only its own corner loaded.

6 Verdict
=========

``make SIGNOFF_FLAGS=--release`` from a clean clone of commit 92e2749
ended with exit status 0 at 18:00, 4 h 57 min after it began. Both
revisions give SIGNOFF PASS with the release bars and lock included,
every own check passes and each bad case fails as it must, and the
hand-off views of both revisions are written. Commit 92e2749 is
release 1.0.
