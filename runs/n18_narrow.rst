.. ============================================================================
.. n18_narrow.rst : the second revision from run r18
.. ============================================================================

===================================
n18 The second revision from r18
===================================

.. image:: n18_narrow.png

1 What was run
==============

The clean checkout of run r18 (commit aa9151f, build folder of its own)
ran ``make narrow FULL=base NARROW=narrow``: the scan-stitched netlist of
r18's global placement (scripts/stitched_netlist.tcl), synthesis replaced
by that netlist, floorplan, placement, clock tree, routing and the final
report at a core width of 3,210.72 um (Design Specification, section 11),
all at the pinned 8 threads. Its ECO stage (flow variant ``narroweco``)
then ran three times from the same routed database, as section 3 sets
out. Nothing of this run has been signed off.

2 Flow
======

Times as the flow's logs give them::

    floorplan                   2 min
    placement                   15 min (global 8, resizing 3, detailed 4)
    clock tree                  7 min
    global route                9 min, no overflow
    detailed route              32 min, 0 violations at the end
    final report                6 min

The flow's own reports, on the placement estimate up to the tree and on
the global routes after it::

    clock tree      setup -0.27 ns, TNS -11.7 ns
    global route    setup -0.81 ns, TNS -161.4 ns, hold +0.036 ns
    final report    setup -0.74 ns, TNS -66.1 ns, hold -0.028 ns

3 ECO stage
===========

3.1 First run (stage of commit aa9151f)
---------------------------------------

The stage's rounds, from its log (slack in ns at the slow corner for
setup, at the fast corner for hold, each on the round's extraction)::

    antennas        162 -> 22 -> 6 nets in the global router's rounds;
                    5 trunk nets in pieces, routed again without the rule
    round 1 start   setup -1.467, hold -0.026, TNS -285.2
    balance         latest branch 2.628 ns, no buffer ahead of a gate
    clock slew      one lane leaf driver split (0.188 ns); two response
                    builder drivers left at 0.181 and 0.171 ns
    mended          57 nets; 2,453 nets routed again
    round 2 start   setup -0.143, hold +0.059, TNS -1.0 (42 endpoints)
    round 3 start   setup -0.118, hold +0.033, TNS -0.6 (26 endpoints)
    round 4 start   setup -0.176, hold +0.080, TNS -1.4 (33 endpoints)
    round 5 start   setup -0.033, hold +0.081
    round 5         repair_design stopped with RSZ-0074: the global route
                    of net16606 (driver wire14849/X) reached 3 of its 4
                    pins; the stage ended there and wrote no database

Each round's setup repair changed little: in round 2 it resized 9 cells,
inserted no buffer, and took the worst slack from -0.143 to -0.134 ns.
The movement from round to round came from the reroutes.

3.2 The paths that stayed
-------------------------

The stage now keeps each round's start database. The rerun of section 3.3
reproduced round 2's start exactly (setup -0.143 ns, hold +0.059 ns), and
its database was timed alone at the slow corner on the round's SPEF
(OpenSTA, constraints/func.sdc):

* u_crossbar.read_buf to u_broadcast.central_word[23], -0.143 ns. Of the
  path's 7.66 ns from clock to data, 4.86 ns are three gates that the kit
  has in one size only, each driving a long wire: o21ai_1 at 121 fF
  (slew 1.815 ns, 1.588 ns), a21oi_1 at 118 fF (1.383 ns, 1.826 ns) and
  a22oi_1 at 76 fF (1.158 ns, 1.445 ns). Ahead of them two sg13g2_buf_1
  fanout buffers from placement repair run at 0.37 ns of slew.
* lane 0's diag_6 to slot[134], -0.134 ns, and to further slot
  registers of lane 0 (eleven of the twelve worst endpoints): 29 cells,
  mostly cell delay, with three
  gates over 0.5 ns of slew (o21ai_1 at 42 fF, a21oi_2 at 83 fF, nand2_2
  at 129 fF). The capture leaf of the same unit gate arrives 0.29 ns
  ahead of the launch leaf, of which reconvergence pessimism gives back
  0.205 ns.

On the 42 endpoints under the setup margin (0.05 ns), the worst paths
pass 26 signal nets whose driver is a logic cell or a small buffer with
an output slew over 0.5 ns.

3.3 Changes to the stage
------------------------

* A repair step that stops (mend, repair_design, repair_timing) is
  logged, and its round goes on with placement and routing.
* Each round's start database is kept (eco_round_N.odb), and
  ECO_START_ROUND = N starts the stage at round N from that database and
  its SPEF.
* Slow-path mender: on the worst path to each endpoint under the setup
  margin, each signal net with a logic driver whose output slew is over
  0.5 ns gets an sg13g2_buf_4 beside the driver that takes every load; a
  buffer or inverter of size 1 or 2 there is sized up to 4.

3.4 Second run and the trial from round 2
-----------------------------------------

The second run of the stage (commit 5e5bfde's stage: the catch and the
kept databases) started again from the same routed database and
reproduced the first run's round starts to the last figure::

    round   setup     hold      TNS
    1       -1.467    -0.026    -285.2
    2       -0.143    +0.059    -1.0
    3       -0.118    +0.033    -0.6
    4       -0.176    +0.080    -1.4
    5       -0.033    +0.081    -0.0

Round 5's repair_design stopped again with RSZ-0074 on the same net; the
round went on (repair_timing found 2 setup endpoints and resized 2
cells), placed and routed its changes. The stage then stopped at its end,
after the last antenna check and ahead of the fill, with the Tcl error
"invoked return outside of a proc"; its cause was not found. The flow's
filler placement alone on round 5's kept database completes, so the
fill itself is not the cause. No end database was written, and the
second revision has no repaired, routed database.

A trial (flow variant n18x) started the stage at round 2 from the second
run's kept database and SPEF (ECO_START_ROUND = 2), with the slow-path
mender ahead of repair. It buffered 20 nets at their driver and sized up
6 drivers on the 42 endpoints; repair_timing then timed 60 setup and 40
hold endpoints as failing, since the new nets had no wires and the old
ones kept their former loads on the round's SPEF, and it inserted 38 hold
buffers (10 in the same round without the mender). The trial was stopped
in its round 3 antenna step by the memory guard of this session (2 GB
available while r19's sign-off ran its drc), before any round of it was
timed on an extraction. The mender now runs after repair, not in the
last round, and only with ECO_SLOW_PATHS = 1; no run has shown that it
helps.

What is left for the second revision: a stage that completes on it (the
end stop after round 5 is not understood), and a round sequence that
ends with setup and hold met. The margins of the rounds' starts (-0.03
to -0.18 ns on 26 to 42 endpoints) are those that the full outline
crossed in its third round (r18: -0.066, then +0.047).

4 Not run
=========

The second revision's sign-off, its own checks, its pin order check and
its views have not run on any database of n18.
