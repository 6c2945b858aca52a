.. ============================================================================
.. r16_eco.rst : ECO stage that checks its own routing
.. ============================================================================

==============================================
r16 ECO stage that checks its own routing
==============================================

.. image:: r16_eco.png

1 Changes and their causes
==========================

Run r16 starts from run r14's routed database (5_route.odb of flow variant
r14, commit 5f0a994), which the stage's opens check reads whole, and
changes only the ECO stage (flow/eco.tcl). Each change answers a report of
run r14:

* r14's sign-off found 8 trunk nets in two pieces after the ECO, with no
  router violation. Every extraction of the stage is now checked for nets
  whose resistors fall apart (flow/spef_opens.py; on r14's sign-off SPEF
  it names the same 8 nets, and CI runs it on a bad case), and an open net
  is routed again without the trunk rule. Every cell on a trunk net is
  held in place, and the branch delay buffers go below the gates instead
  of on the taps' nets.
* r14's three rounds began each with the same slew, capacitance and
  fanout misses. A trial on r14's final database with sign-off's SPEF
  showed repair_design leaving every one of them (it buffered 60 other
  nets). The stage now mends each named net at its driver: a buffer at a
  memory output pin, a buffer beside a weak gate, a copy of a buffer that
  takes the far half of its loads, a tie of its own beside a memory pin.
* Hold missed at 3 rx_data ports because the stage kept the port budgets
  of its start. They are read again once the branches are balanced on the
  first extraction.
* Clock slew missed at the SV request branch (158.92 ps typical). A clock
  net whose registers see more than 170 ps at the slow corner has its
  driver sized up, or split beside itself at sg13g2_buf_16.
* One net stayed over its antenna ratio; such a net now gets a buffer
  halfway to its failing pin.

2 Flow
======

Two passes of the stage, each a flow variant of its own, 8 and 6 threads.
The first (r16eco) ran the stage of commit bcc8e45, whose three rounds
mend from the report taken after repair; the second (r16eco2) ran the
stage of commit 7797dd5 on the first pass's result, with one planned round
and up to three::

    pass 1, from r14 5_route.odb
      cells held              120 cells on 33 trunk nets
      antennas                177 -> 18 -> 4 nets, 264 + 42 + 7 diodes
      opens                   8 trunk nets in pieces after the antenna
                              rounds (root, feed, 1_0, 1_1, 2_1, 2_2, 4_8,
                              4_13), none touched by a change; routed again
      round 1 start           setup -1.453, hold -0.001, TNS -200.3,
                              100 electrical
      balance                 latest 2.771 ns, 5 buffers below gates
      clock slew              2 sg13g2_buf_16 split (0.207 and 0.181 ns)
      mended                  31 nets; 137 repair buffers, 276 hold buffers
      round 2 start           setup -0.153, hold +0.053, 74 electrical;
                              clk_trunk_4_4_net open, routed again
      round 3 start           setup +0.037, hold +0.074, 12 electrical
      end                     setup -1.128, hold +0.080, TNS -55.2
    pass 2, from pass 1's 5_route.odb
      round 1 start           setup -1.128, 5 electrical (clock nets)
      repair                  2 buffers, 6 cells sized up, 1 hold buffer
      opens                   6 trunk nets in pieces, routed again
      round 2 start           setup +0.050, hold +0.069: clean, no round 3
      end                     setup +0.050, hold +0.069, 0 antenna nets,
                              0 open nets
    time                      pass 1 145 min beside other runs, pass 2
                              40 min with rows, final report and GDS

The first pass's third round put a sg13g2_buf_1 on a 286 fF fanout net
(fanout24793, 1.44 ns), and no round was left to see it: the path from
u_solver_core.u_sequencer.a_source[2] to a lane's factor_x[22] missed by
1.128 ns. The stage now goes on past its planned rounds while a round
starts with a miss (up to ECO_MAX_ROUNDS = 5) and takes no sg13g2_buf_1,
which the second pass ran.

In each pass the detailed router left trunk nets under the Metal5 rule in
pieces, with no violation of its own, among them nets that no change had
touched: the routed database before the stage extracts whole, and the
stage found 8 open trunk nets after the first antenna rounds (none of the
8 nets those rounds had unrouted), 1 after round 1 and 6 after pass 2's
round. Routed again without the rule they stayed whole. 18 of the 33 trunk nets keep the rule;
the 15 others (root, feed, 1_0, 1_1, 2_1, 2_2 and 9 tap nets) run at
default width.

3 Sign-off
==========

``signoff run signoff/geranium_jd.toml -D variant=r16eco2 -j 12 --record``,
every check, with the pending rows of r14. From its report::

    PASS  lock, design, structure, size (92,224 cells), placement, bench,
          crossings, equiv, coverage, grid, corners, macros, exceptions,
          constrained, sdc, gatesim, mutants, power
    FAIL  antenna, parasitics, slack, clocks, routing: every item passes;
          each fails only on its pending row from r14, under which
          nothing fails now
    OPEN  electrical  slow: capacitance at memory 8's A_DOUT[27],
                      64.74 fF (at most 64); all corners: fanout 9 at
                      clkbuf_0_u_response_builder.g_gate[2]...gclk/X
                      (at most 8)

drc and rtl had not finished when this record was written. Setup and
hold at every corner of both modes::

    func  slow  setup +0.0499 ns  hold +0.2054 ns
    func  typ   setup +2.0502 ns  hold +0.1372 ns
    func  fast  setup +3.0678 ns  hold +0.0689 ns
    shift       every corner passes, hold +0.0689 ns at fast

The stage's last figures were +0.050 and +0.069 ns.

4 Causes of what is left
========================

The fanout miss is the stage's own: splitting
clkbuf_3_7_0_u_response_builder.g_gate[2] for clock slew fed the copy from
the same net, which then had 9 loads. The stage now splits a clock driver
only where its input net has room, and splits a clock net over 8 loads
(committed after this run, not yet run).

The capacitance miss is 0.74 fF over, at a memory output with a 277 um net;
the stage's extraction put it under 64 fF, so no round named it. The
stage now holds memory outputs to 95% of their 64 fF (5 pins over that
on sign-off's SPEF of r16).

A third pass of the stage with these changes (commit 8d9c9ba, then
c89f1a9) first stopped on a buffer name the first pass had taken; run
again, it split the clock net, mended the 5 memory outputs and one more
in its second round, began its third round at setup -0.032 ns, and
stopped in the last antenna rounds when a diode was to join a held clock
net (ODB-0373), with no database written. The stage now lets the clock
tree go for its antenna rounds (commit 91b43e6).

5 Own checks
============

On the routed netlist and sign-off's parasitics::

    check_clocks  clk func/shift slow: insertion 2.772 ns, skew 0.468 ns,
                  earliest memory 0.166 ns ahead of the register mean;
                  fast: 1.230 ns, 0.243 ns, 0.092 ns; pclk slow 1.005 ns:
                  PASS
    scan_shift    every chain flushed: PASS (cut chain: FAIL, as it must)
    reset_sim     no unknown control output after reset: PASS (unreset
                  register: FAIL, as it must)
    utilization   43.04%, 43% in whole percent: PASS (small core: FAIL)
    idle/busy     3.29%: 3.074 mW against 93.357 mW: PASS

check_clocks ran on sign-off's slow and fast SPEF, which now give every
clock pin its parasitics (r14's open trunk nets stopped it). Each bad
case failed on r16 as it must: the tree with four delay cells ahead of a
memory's clock pin (check_clocks), the swapped windows (idle power, 3037%).

6 Third pass and sign-off
=========================

A third pass (flow variant r16eco3, stage of commit 91b43e6, 6 threads,
ECO_ROUNDS=1 and ECO_MAX_ROUNDS=3) ran on the second pass's routed
database::

    pass 3, from pass 2's 5_route.odb
      cells held              61 cells on 18 trunk nets
      round 1 start           setup +0.050, hold +0.069
      clock slew              clkbuf_0_...g_gate[2].u_clock_gate.gclk
                              (9 loads) split, 5 loads to eco_drive_42
      memory outputs          5 nets over 60.8 fF at slow buffered at the
                              pin (memories 5, 8 twice, 10, 11)
      opens                   clk_trunk_4_2_net, routed again
      round 2 start           setup +0.064, hold +0.075; memory 9's
                              raw[55] buffered
      round 3 start           setup -0.032, hold +0.075 (the last round
                              ECO_MAX_ROUNDS allowed)
      end                     setup +0.054, hold +0.074, 0 open nets,
                              17 trunk nets under the rule
    time                      64 min with rows, final report and GDS

``signoff run signoff/geranium_jd.toml -D variant=r16eco3 -j 6 --record``,
every check, with the pending row for the two electrical pins of pass 2::

    PASS  lock, design, size, structure, bench, equiv, crossings, antenna,
          coverage, placement, grid, parasitics, slack, corners, macros,
          exceptions, constrained, clocks, sdc, routing, power, gatesim,
          lvs, ir, mutants, rtl, drc, goals
    FAIL  electrical  19 of 20 items: nothing fails under the pending row
                      geranium_jd:electrical: remove the row
    figures: setup_slack_ns=0.054156 hold_slack_ns=0.074194
             power_mw=101.64 cell_area_um2=1.8559e+06
    SIGNOFF FAIL geranium_jd (not signed off): 28 passed; failed:
          electrical

Every item of every check passed; the verdict fails only on the pending
row, which is removed with this record. runs/signoff.csv holds this run's
figures. Own checks on pass 3, on sign-off's parasitics::

    check_clocks  clk slow: insertion 2.772 ns, skew 0.468 ns, earliest
                  memory 0.169 ns ahead; fast: 1.230, 0.243, 0.091 ns;
                  pclk slow 1.005 ns: PASS
    utilization   43.04%: PASS
    idle/busy     3.31%: 3.087 mW against 93.374 mW: PASS
    scan_shift, reset_sim: PASS
    each -bad case: FAIL, as it must

IR drop at the workload's power (101.6 mW): VDD 1.05 mV (0.09%), VSS
0.95 mV (0.08%).

7 Results
=========

============================  ===========  ===========  ===========  ===========
Figure                        Target       r14          r16 pass 2   r16 pass 3
============================  ===========  ===========  ===========  ===========
setup WNS, func slow          0 ns         +0.048 ns    +0.050 ns    +0.054 ns
hold WNS, fast                0 ns         -0.009 ns    +0.069 ns    +0.074 ns
electrical pins               0            33           2            0
clock slew, typical           150 ps       158.92 ps    passes       passes
antenna nets                  0            1            0            0
trunk nets open               0            8            0            0
drc                           none         not run      not run      none
utilization                   43%          43.04%       43.04%       43.04%
idle power over busy          15%          3.30%        3.29%        3.31%
clk insertion, slow           3.0 ns       open nets    2.772 ns     2.772 ns
clk skew, slow                0.6 ns       open nets    0.468 ns     0.468 ns
============================  ===========  ===========  ===========  ===========

r14's insertion delay and skew were not measured on sign-off's
parasitics, since 8 trunk nets were open. Pass 3 is a database reached by
three passes of two versions of the stage on r14's routing; `make eco`
at the head runs one pass from a clean build, which is recorded apart.
