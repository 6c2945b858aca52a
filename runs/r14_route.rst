.. ============================================================================
.. r14_route.rst : shallow gate branches, direct taps and shared ties
.. ============================================================================

==========================================================
r14 Shallow gate branches, direct taps and shared ties
==========================================================

.. image:: r14_route.png

1 Changes and their causes
==========================

Run r14 starts from commit 5f0a994 and carries these changes, each from a
report of run r13:

* The r13 clock report put the insertion delay at 3.507 ns against 3.0 ns.
  Below the estimator's gate (2,741 registers) the tree builder made five
  buffer levels, below each lane's (1,183) four, at about 0.2 ns a level.
  No gate now clocks more than 300 registers (RTL, README freeze section):
  the estimator has 10 gates, each lane 4, the response builder 4 and the
  sequencer's free branch 2, 130 gates in all.
* In r13 the tree builder put a level of its own between each tap and its
  gates (0.16 ns), a tap with seven gates gave the lane gates a slew of
  0.19 ns and 0.3 ns of gate delay, and the tree builder's wire repair split
  the feed (0.24 ns). Taps now drive at most six gates directly, and repair
  buffers on trunk nets are taken out after the tree.
* r13's ECO aligned every gate branch to the latest, counting a buffer as
  0.1 ns; two buffers took 0.42 ns, and the response builder became the
  latest branch at 3.507 ns. The stage now delays only branches more than
  0.2 ns ahead of the latest of their clock, at 0.18 ns a buffer, and takes
  each gate's clock from its port (r13 took the APB gates for clk gates).
* Tie cells are shared after global placement (at most 8 pins within
  30 um, macro pins keep their own): 11,539 ties took 0.98% of the core in
  r13.
* The reset and scan_en trees have leaves of 8 (Liberty fanout limit); r13's
  leaves of 16 were split again by repair with sg13g2_buf_1.
* The trunk nets carry double width and spacing on Metal5.
* The ECO runs three rounds (r13 ended its second with 39 electrical
  misses).

A trial on r13's placement with the tap and feed changes alone (variant
r13t, no RTL change) gave the latest branch 0.31 ns earlier at global
route (2.54 against 2.85 ns, global-route parasitics, slow corner).

2 Flow
======

Flow variant r14 from synthesis, 8 threads::

    synthesis          92,224 logic cells (sign-off size check), 130 clock gates
    ties               9,635 tie-high loads on 2,316 cells (7,319 removed)
    fanout trees       reset: 2,274 loads, 285 + 36 + 5 buffers; scan_en:
                       11,940 loads, 1,493 leaves of 8
    tree + repair      4 repair buffers taken off the trunk; branch balance
                       latest 2.411 ns (r13 2.644); setup +0.050, hold
                       +0.077 ns (placement estimate), 234 hold buffers
    global route       0 overflow, 23.61% usage, 11.44 m; trunk rule on 33
                       nets
    detailed route     30 min, 0 violations
    ECO                antennas 177 -> 18 -> 4 nets
                       round 1 start: setup -1.531, hold -0.027, TNS -211.1,
                         100 electrical; balance latest 2.581 ns, 6 buffers
                       round 2 start: setup -0.371, hold +0.040, 93 electrical
                       round 3 start: setup +0.026, hold +0.080, 35 electrical
                       antennas after timing: 58 -> 3 -> 2 nets, 1 left
                       end: setup +0.048, hold +0.076, TNS 0, 49 electrical
    ECO stage          104 min with rows, final report and GDS

On the stage's first extraction (before its own balance), the routed
branches reached 2.757 ns at the latest register (a lane gate's branch,
three levels), against 3.434 ns in run r13 on the same extraction.

3 Sign-off
==========

``signoff run signoff/geranium_jd.toml -D variant=r14eco -j 12``, every
check. From its report::

    PASS  lock, design, size (92,224 cells), structure, placement, bench,
          equiv, crossings, coverage, corners, grid, constrained,
          exceptions, sdc, macros, power, gatesim, mutants, ir, rtl
    FAIL  antenna     _021335_ on Metal5 at wire12466/A, ratio 230.50
                      (at most 200)
    FAIL  parasitics  8 of 115,224 loaded nets have no or partial
                      parasitics: clk_trunk_1_1_net, clk_trunk_4_13_net,
                      clk_trunk_4_8_net, clk_trunk_2_2_net, ...
    FAIL  routing     opens: 8 signal nets open, e.g. clk_trunk_4_8_net
                      (ANTENNA_22/A on Metal1 does not reach ANTENNA_21/A);
                      Min_Area on Metal5: 8, on the same nets
    FAIL  lvs         8 opens, each trunk net in 2 pieces
    FAIL  clocks      slew at typical 158.92 ps (at most 150) at
                      u_solver_core.u_sequencer.sv_req[267]/CLK, 3 pins
    OPEN  slack       setup passes (+0.0476 ns, func slow); hold/fast
                      -0.008627 ns, rx_data[24] to
                      u_slot_writer.g_branch[1].sample[0], 3 endpoints
    OPEN  electrical  slow: 15 slew (wire14067/A 3.427 ns), 14 capacitance
                      (wire24860/X 397 fF, macro A_DOUT[12] 89.7 fF against
                      64), 4 fanout (load_slew15374/X 11); fast and typical:
                      A_BIST_BM[44] of one macro

The mutants check passed with two survivors: the sequencer's
issue_q_valid, which is never reset, and bit 57 of a constant in the
estimator's reconstruction store. drc is reported in section 6.

4 Causes
========

The trunk nets were whole after detailed routing: the stage's first
extraction and the one made for this record from 5_route.odb connect
every trunk net. After the timing rounds the stage releases the clock tree
and repairs antennas three times more. Those rounds put diodes on 8 trunk
nets (ANTENNA_19 to ANTENNA_22 among them), took the nets' wires away and
routed them again under the Metal5 rule, and the router left each in two
pieces with no violation of its own. The stage's check for nets without
wires does not see a net in pieces. The next run keeps the trunk out of
the ECO's antenna rounds and checks every net's connectivity at the end
of the stage.

The hold misses are input paths. Sign-off sets a port's budget from the
earliest register's clock (0.898 ns at fast), while the slot writer's
branch, which samples rx_data, arrives at 1.057 ns: its gate got two
balance buffers. The ECO stage's own constraints do not model the ports
this way, so it saw no miss.

Most electrical misses survive every round: repair_design leaves weak
gates on long nets (sg13g2_o21ai_1 driving a wire buffer, 3.4 ns), the
macros' A_DOUT pins on long wires, and buffers whose loads are antenna
diodes (12 diodes on wire24389). Sign-off counts a diode as a fanout load.
The next fix is a scripted stage on the routed database that buffers each
named net at its driver.

The clock slew miss is on the sequencer's SV request branch (26
registers at the SV strips), whose leaf drives a long wire.

5 Own checks
============

On the routed netlist and sign-off's parasitics::

    scan_shift   every chain flushed: PASS (cut chain: FAIL, as it must)
    reset_sim    no unknown control output after reset: PASS (unreset
                 register: FAIL, as it must)
    utilization  43.04%, 43% in whole percent: PASS
    idle/busy    3.30%: 3.075 mW against 93.248 mW: PASS
    check_clocks FAIL: the SPEF leaves 20 clock pins without parasitics
                 (clk_trunk_1_0/X, clk_trunk_2_0/A, ...), so no insertion
                 delay, skew or macro advance is given

check_clocks and idle_power first stopped on 1,337 unannotated drivers,
over their 1% rule: 1,270 of them are the tree builder's dummy loads and
64 unused macro outputs, which drive nothing. Both now count only drivers
with loads, and check_clocks fails on any clock pin without parasitics,
which r14's open trunk nets show.

6 Results
=========

============================  ===========  ===========  ===========
Figure                        Target       r13          r14
============================  ===========  ===========  ===========
setup WNS, func slow          0 ns         -0.051 ns    +0.048 ns
hold WNS, fast                0 ns         passes       -0.009 ns
electrical pins, slow         0            32           33
latest clock register, ECO    3.0 ns       3.434 ns     2.757 ns
extraction before balance
pclk insertion, slow          3.0 ns       3.584 ns     1.005 ns
utilization                   43%          43.57%       43.04%
idle power over busy          15%          4.62%        3.30%
trunk nets open               0            0            8
============================  ===========  ===========  ===========

The pclk figure of r14 comes from the check_clocks run before the clock
pin rule was added, on the same parasitics. drc had not finished when
this record was written; it passed on r13's layout in a run of its own
(67 minutes). Not run in this record: the views and the second revision.
