.. ============================================================================
.. r22_rtl.rst : the rtl check without the correlator accumulators' entry
.. ============================================================================

=================================================================
r22 and n22 The rtl check without the accumulators' retimed entry
=================================================================

.. image:: r22_rtl.png

r22's routed database before the ECO stage, whose netlist the second rtl
check read: macros blue, flip-flops orange, logic green, clock cells red.

1 Runs
======

Run r22 is the full outline from synthesis, and run n22 the second
revision from r22's stitched netlist, both with the flow of commit 9ed90a3
(whose flow files equal those of commit 83d165a, the flow of runs r21s and
n21) and 8 threads, side by side in one work folder. A rebuild of release
1.0 (commit 92e2749) ran beside them in a clone of its own.

The sign-off configurations of commit 648c625 have no ``[[retimed]]``
entry. The entry that they dropped took
``u_midamble_estimator.u_correlator.acc_re*`` and ``acc_im*`` out of the
rtl proof, 2 x 32 x 23 = 1,472 flip-flops, on the reason that synthesis
mapped the accumulator arrays to memories and gave their flip-flops the
names of a flattened word. The arrays are packed since commit 5f0a994,
and synthesis keeps them as flip-flops with the vector's bit names (for
example ``u_midamble_estimator.u_correlator.acc_re[100]`` in the netlist).

Each check below is ``signoff run --only rtl -j 4`` with an ``--out`` of
its own. The placed netlist was checked through a scratch copy of the full
outline's configuration whose ``odb`` names r22's global placement
database (``3_3_place_gp.odb``, after scan stitching); the routed netlists
through the committed configurations with ``-D variant=base`` and
``-D variant=narrow``, the databases before the ECO stage.

2 Results
=========

From each run's report.json (``signoff run --only rtl``, signoff 1.6d):

===========================  =========  ================  ==========  ===========  ======
Netlist                      Verdict    Registers' next   Undecided   Random runs  Time
                                        states proved                 differences  (s)
===========================  =========  ================  ==========  ===========  ======
r22 placed (3_3_place_gp)    PASS       12,845 of 12,848  3           0 of 64      2,766
r22 routed, before ECO       PASS       12,845 of 12,848  3           0 of 64      3,238
n22 routed, before ECO       PASS       12,845 of 12,848  3           0 of 64      3,187
r22 final (baseeco)          PASS       12,845 of 12,848  3           0 of 64      2,242
n22 final (narroweco)        PASS       12,845 of 12,848  3           0 of 64      2,189
===========================  =========  ================  ==========  ===========  ======

Each passing run also gives 12,518 of 12,518 registers' clocks and edges
and resets and sets, and 3,464 of 3,464 macro inputs, proved equal to the
RTL, and 3 of 41,418 compare points on the random runs. Its points.txt has
the 3 undecided registers and 9 registers only in the RTL, which synthesis
removed or merged (``u_solver_core.u_sequencer.z_lead[0]`` and the lanes'
``mode_1[0]`` and ``mode_2[0]``).

In every check the ports and the 70 outputs compared pass; the scan
outputs are not compared and the check runs with ``scan_en`` and
``test_mode`` at 0, as the configurations' ``[[inserted]]`` entry gives.
points.txt lists no accumulator flip-flop. The three undecided registers
are the reciprocal square root's (``u_solver_core.u_rsqrt.high[24]``,
``low[23]`` and ``root[15]``), as in run r13's check
(runs/r13_route.rst), and rest on the random runs.

3 Final netlists
================

The final netlists are those of variants ``baseeco`` and ``narroweco``:
the ECO stage, the skew step, the notch filler and the flow's finish of
the same rebuild, with ``make -j2 eco narrow`` and 8 threads. The ECO
stage ran side by side with a rebuild of release 1.0 in a clone of its
own. Each round's start read the same worst setup and hold slack as
r21's and n21's (round 1: -2.121 / -0.121 ns and -1.486 / -0.085 ns;
the last round: +0.056 / +0.079 ns after 4 rounds and +0.063 /
+0.080 ns after 5). The two rtl checks on the final netlists ran side
by side, ``-j 4`` each, with ``-D variant=baseeco`` and with
``-D full=base -D variant=narroweco``.

Both pass with the same figures as the checks before the ECO stage:
points.txt has the same 3 undecided registers and no accumulator
flip-flop, and report.json gives 0 differences from the RTL in the
64 random runs of 20,000 cycles.

The rtl check without the entry therefore passes on the placed netlist,
on both routed netlists and on both final netlists. No ``[[retimed]]``
entry is needed, and signoff/pending gains no row.
