.. ============================================================================
.. v1c_clock_mean.rst : the registers' mean clock arrival of release 1.0's databases
.. ============================================================================

=====================================================================
v1c The registers' mean clock arrival of release 1.0's databases
=====================================================================

.. image:: v1c_clock_mean.png

The full outline's final database of this run, drawn by
scripts/layout_picture.py: macros blue, flip-flops orange, logic green,
clock cells red.

1 What was run
==============

Run v1b (v1b_clock_mean.rst) gave the registers' mean arrival from
databases that lay within 7 and 11 ps of runs r19 and n19d, since it
resumed ECO rounds in new sessions. Run v1c repeats its ECO stages
without an interruption.

- The clone of run v1b (commit 92e2749, release 1.0, with the clock
  check's ``reg_mean_ns`` column as in commit d1de253, nothing else
  changed), with both revisions built to their final reports before the
  ECO stage by run v1b. The ECO variants' folders were removed.
- ``make eco`` and ``make narrow`` (8 threads each, side by side, alone on
  the machine) ran both ECO stages from their start to GDS in one
  session: the full outline's from 21:54 to 03:20, the second
  revision's from 21:58 to 03:37. No round was resumed but the second
  revision's round 5, by the eco recipe's own loop, as in release 1.0.
- On each final database, ``signoff run --only parasitics -j 4 --out``
  (a folder of its own; ``-D variant=baseeco``, and ``-D full=base -D
  variant=narroweco`` for the second revision; signoff 1.6d), then
  ``python3 scripts/check_clocks.py`` on the database with the slow and
  fast SPEF (``--jobs 2``).

2 ECO stages
============

Setup at the slow corner and hold at the fast corner, in ns, from the
stage's log::

    full outline     round 1 -1.453 / -0.001    round 2 -0.235 / +0.056
                     round 3 -0.066 / +0.072    round 4 +0.047 / +0.074
                     (clean, no repair)         end     +0.047 / +0.074
    second revision  round 1 -1.467 / -0.026    round 2 -0.143 / +0.059
                     round 3 -0.118 / +0.033    round 4 -0.176 / +0.080
                     round 5 -0.033 / +0.081, repair_design stopped with
                     RSZ-0074 and the session ended
                     resumed round 5 -0.033 / +0.055
                     end     +0.008 / +0.062

Every figure equals release 1.0's (run v1's record, section 2). The
notch filler filled 3 gaps on the full outline (Metal2, net15154) and 8
on the second revision (7 on Metal2, 1 on Metal5 on
clk_trunk_4_9_net), as in run v1. The databases were not compared
byte for byte with r19's and n19d's, which were not kept.

3 Clock check
=============

Full outline (sign-off parasitics: PASS, 3 of 3 items, 414 s; func and
shift modes give the same rows)::

    clock corner  regs macros insertion_ns reg_mean_ns skew_ns macro_offset_ns
    clk   fast   11754     14        1.250       1.122   0.268          -0.091
    clk   slow   11754     14        2.802       2.564   0.507          -0.169
    pclk  fast      88      0        0.440       0.425   0.058               -
    pclk  slow      88      0        1.005       0.976   0.114               -
    check_clocks: PASS

Second revision (sign-off parasitics: PASS, 3 of 3 items, 401 s; func and shift
modes give the same rows)::

    clock corner  regs macros insertion_ns reg_mean_ns skew_ns macro_offset_ns
    clk   fast   11754     14        1.215       1.103   0.229          -0.114
    clk   slow   11754     14        2.732       2.528   0.445          -0.237
    pclk  fast      88      0        0.462       0.450   0.033               -
    pclk  slow      88      0        1.068       1.045   0.064               -
    check_clocks: PASS

Run r19's and n19d's figures (run v1's record, section 4) are ``clk``
2.802 ns latest arrival, 0.507 ns skew and the earliest memory 0.169 ns
ahead at slow, 1.250, 0.268 and 0.091 ns at fast (full outline), and
2.732, 0.445 and 0.237 ns, 1.215, 0.229 and 0.114 ns (second revision);
``pclk`` 1.005 and 0.440 ns, and 1.068 and 0.462 ns.
Both revisions' latest arrival, skew and earliest memory offset equal
those figures at both corners, for both clocks.

4 Outcome
=========

The Integration Notes, section 3, take the registers' mean arrival from
this run: full outline ``clk`` 2.564 ns (slow) and 1.122 ns (fast),
``pclk`` 0.976 and 0.425 ns; second revision ``clk`` 2.528 and
1.103 ns, ``pclk`` 1.045 and 0.450 ns. Against run v1b, the ``clk``
means move by 1 ps (full outline, slow), 8 ps (second revision, slow)
and 4 ps (second revision, fast); the ``pclk`` means are the same.

Not done in this run: sign-off's other checks on these databases (run v1
signed off release 1.0's), and a byte comparison with r19's and n19d's
databases, which were not kept.
