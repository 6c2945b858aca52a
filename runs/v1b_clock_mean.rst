.. ============================================================================
.. v1b_clock_mean.rst : the registers' mean clock arrival of release 1.0
.. ============================================================================

===========================================================
v1b The registers' mean clock arrival of release 1.0
===========================================================

.. image:: v1b_clock_mean.png

The full outline's final database of this run, drawn by
scripts/layout_picture.py: macros blue, flip-flops orange, logic green,
clock cells red.

1 What was run
==============

The Integration Notes, section 3, give each clock's latest arrival and
skew from runs r19 and n19d, the block of release 1.0, and needed the
registers' mean arrival beside them. The clock check of release 1.0
computes that mean (the memory offset is measured from it) but does not
print it, and the outputs of r19 and n19d were not kept.

Run v1b is a clone of commit 92e2749 (release 1.0) in a folder of its own
with an empty build folder, whose scripts/check_clocks.tcl and
scripts/check_clocks.py carried one change, not committed there: each row
prints the registers' mean arrival (column ``reg_mean_ns``), the column
that commit d1de253 added to the project's check. Nothing else in the
clone was changed.

- ``make eco`` and ``make narrow`` (8 threads each, side by side) built both
  revisions from synthesis to their final reports. Their ECO stages, run
  from their start by a second make beside another rebuild, were cut when
  the previous session ended: the full outline's in round 3, after the
  round's start database was kept, the second revision's in round 4.
- The full outline's stage was resumed in a new session at round 3 through
  the eco recipe's own interface (``ECO_START_ROUND=3`` with the round's
  kept SPEF of each corner in ``ECO_SPEF_slow`` and ``ECO_SPEF_fast``,
  ``make eco``), and ran to GDS in 2 hours (section 2).
- The second revision's stage was resumed at round 4 the same way. Its
  round 4 read hold at the fast corner as +0.055 ns where the
  uninterrupted session had read +0.080 ns on the same database, and its
  setup repair stopped with RSZ-0074 (``_065128_``, global route to 1 of 2
  pins), where the uninterrupted session's round 4 had inserted 8 buffers
  and sized up 6 instances. It was stopped
  after 30 minutes, and ``make narrow`` ran the stage again from its start
  (section 3).
- A rerun of the full outline's stage from its start was stopped after 36
  minutes, in the first routing ahead of round 1, to leave the cores to the
  second revision.
- On the full outline's final database, ``signoff run --only parasitics
  -j 4 --out`` (a folder of its own, ``-D variant=baseeco``, signoff 1.6d:
  PASS, 3 of 3 items, 454 s), then ``python3 scripts/check_clocks.py`` on
  the database with the slow and fast SPEF. On the second revision, the
  clock check alone (section 3).

2 Full outline
==============

Round 3, taken in the new session, repeated the first session's round-3
repair figures (8 nets mended, 3 buffers in 18 nets, 3 instances sized
up, 8 hold buffers, 173 nets unrouted) but ended differently. The ECO
stage's rounds (setup at the slow corner, hold at the fast corner, in
ns)::

    round     v1b                 release 1.0 (run v1)
    1 start   -1.453 / -0.001     -1.453 / -0.001
    2 start   -0.235 / +0.056     -0.235 / +0.056
    3 start   -0.066 / +0.072     -0.066 / +0.072
    4 start   +0.044 / +0.075     +0.047 / +0.074   (clean, no repair)
    end       +0.044 / +0.075     +0.047 / +0.074

The stage ended 3 ps below release 1.0's setup slack, so its final
database is not r19's. The notch filler filled the same 3 gaps on Metal2
(net15154) as in runs v1 and r19n. The clock figures differ from r19's by
up to 7 ps on ``clk`` and equal them on ``pclk``. From the clock check
(func and shift modes give the same rows)::

    clock corner  regs macros insertion_ns reg_mean_ns skew_ns macro_offset_ns
    clk   fast   11754     14        1.248       1.122   0.261          -0.090
    clk   slow   11754     14        2.805       2.565   0.504          -0.165
    pclk  fast      88      0        0.440       0.425   0.058               -
    pclk  slow      88      0        1.005       0.976   0.114               -
    check_clocks: PASS

    run r19 (run v1's record, section 4):
    clk   slow  insertion 2.802, skew 0.507, earliest memory 0.169 ahead
    clk   fast  insertion 1.250, skew 0.268, earliest memory 0.091 ahead
    pclk        slow 1.005, fast 0.440

3 Second revision
=================

The stage, run again from its start (``make narrow``, 8 threads, beside the
full outline's stage and checks for its first 2 h 23 min, then alone),
repeated release 1.0's round starts::

    round     v1b                 release 1.0 (run v1)
    1 start   -1.467 / -0.026     -1.467 / -0.026
    2 start   -0.143 / +0.059     -0.143 / +0.059
    3 start   -0.118 / +0.033     -0.118 / +0.033

Its antenna rounds ahead of round 1 took 1 h 31 min, round 1 35 minutes
and round 2 77 minutes. Rounds 4 and 5 then started at -0.176 / +0.080
and -0.033 / +0.081 as in release 1.0, round 5's repair_design stopped
with RSZ-0074 on net16606 as in release 1.0, and the stage resumed round
5 in a new session (start -0.033 / +0.055). It was still in the stage's
closing routing at this session's landing time, so no final database was
made. The clock check ran on the kept databases of the round 2 and round
3 starts
(``eco_round_N.odb``) with the SPEF of each corner that the stage wrote
for that round (the stage's own extraction, capacitance scaled by 1.12
and 0.88 as sign-off scales it). Both gave the same rows::

    clock corner  regs macros insertion_ns reg_mean_ns skew_ns macro_offset_ns
    clk   fast   11754     14        1.226       1.099   0.238          -0.107
    clk   slow   11754     14        2.739       2.520   0.450          -0.224
    pclk  fast      88      0        0.462       0.450   0.033               -
    pclk  slow      88      0        1.068       1.045   0.064               -
    check_clocks: PASS

    run n19d (run v1's record, section 4):
    clk   slow  insertion 2.732, skew 0.445, earliest memory 0.237 ahead
    clk   fast  insertion 1.215, skew 0.229, earliest memory 0.114 ahead
    pclk        slow 1.068, fast 0.462

The round 4 and round 5 start databases gave the same rows but for the
``clk`` mean at the slow corner (2.521 ns). On the round 4 start database,
sign-off's own extraction (``signoff run --only parasitics`` through a
scratch variant folder whose ``6_final.odb`` names that database, PASS, 3
of 3 items, 492 s) gave the same rows as the stage's extraction.

The ``clk`` rows lie within 11 ps of n19d's final figures (latest
arrival 7 and 11 ps later, skew 5 and 9 ps more, earliest memory 13 and
7 ps nearer the mean). Rounds 2 to 4 moved no figure by more than
1 ps, and the two extractions agree, so the difference comes from
round 5 or the stage's end, which did not finish here. The record of run
n19 (section 2) says that the stage's end routed three ``clk`` trunk nets
again without the trunk rule; whether that step makes the difference was
not examined. The ``pclk`` rows equal n19d's latest arrival and skew.

4 Outcome
=========

The Integration Notes, section 3, give the registers' mean arrival
beside the latest arrival and skew of runs r19 and n19d, from this run:
full outline ``clk`` 2.565 ns (slow) and 1.122 ns (fast), ``pclk`` 0.976
and 0.425 ns; second revision ``clk`` 2.520 and 1.099 ns, ``pclk`` 1.045
and 0.450 ns. The ``pclk`` means come from databases whose ``pclk``
latest arrival and skew equal those of r19 and n19d; the ``clk`` means
from databases whose ``clk`` figures lie within 7 ps (full outline) and
11 ps (second revision) of them. The means of r19's and n19d's own
databases are not measured: they need an uninterrupted rebuild of release
1.0 through both ECO stages (in run v1, 4 h 57 min for the whole release
run alone on the machine).

Misses of this run:

- An ECO round resumed in a new session does not repeat the same round
  taken in an uninterrupted session: the full outline's resumed round 3
  ended 3 ps lower in setup slack, and the second revision's resumed
  round 4 read a different hold slack at its start and stopped in setup
  repair. Release 1.0's second revision repeats n19d because both resumed
  its round 5, where the stage stops; a rebuild reproduces release 1.0
  only if no other round is resumed.
- The second revision's resume from round 4 was stopped for a rerun from
  the start that could not end in the session. The full outline's
  resumed stage took 2 hours to its final database; the second revision's
  had two rounds left.
