.. ============================================================================
.. r13_route.rst : core clock stop, planned trees and corner-true ECO
.. ============================================================================

=========================================================
r13 Core clock stop, planned trees and a corner-true ECO
=========================================================

.. image:: r13_route.png

1 Changes and their causes
==========================

Run r13 is the first full run after the RTL batch of commit 3ab1e1b (root
and awake gates, wake controller, live bits only in the lane scale mask and
the SB address, the sequencer's SB and SV requests on gates of their own)
and carries these flow changes, each from a report of run r12:

* The r12 idle-power report split by unit showed the sequencer's free
  branch at 3.2 mW and the trunk and memory gates running in the idle
  window. The trunk hook now places the root gate and the awake gate at the
  root, one and two rows below the root buffer, and hangs the always-on
  gates on a tap of their own.
* The r12 recovery paths reached 2,224 reset pins through chains of
  sg13g2_buf_1 with slews up to 1.3 ns, and scan_en had no tree until after
  the clock tree. Both now get a buffer tree by location before the clock
  tree (flow/hooks/fanout_trees.tcl).
* r12's ECO timed the slow corner on the nominal extraction while sign-off
  scales capacitance by 1.12 (0.88 at fast). The stage now extracts with
  sign-off's via resistances and reads a scaled copy for each corner,
  repairs antennas before timing (22 of r12's 66 slew misses were on diode
  pins), and runs two rounds.
* After routing, r13's branches arrived 0.667 ns apart (check_clocks on the
  stage's own extraction, register file 2.767 ns against a lane at
  3.434 ns). The ECO now balances the gate branches once on the first
  extraction: 264 sg13g2_buf_2 ahead of 79 gates.

2 Flow
======

Flow variant r13 from synthesis, 8 threads::

    synthesis          194,014 cells (r12 194,186), 92,487 logic cells
    fanout trees       reset: 2,274 loads, 412 placement buffers removed,
                       292 tree buffers; scan_en: 11,916 loads, 1,170
    clock trunk        46 gates behind the root gate, 54 always-on gates,
                       33 trunk buffers
    tree + repair      setup +0.050 ns, hold +0.080 ns (placement estimate),
                       213 hold buffers; branch balance latest 2.644 ns
    global route       0 overflow, 11.39 m, 23.53%; 173 diodes, 1,022 jumpers
    detailed route     34 min, 0 violations; 185 antenna nets
    ECO                antennas 185 -> 13 -> 1 nets
                       round 1 start: setup -1.963, hold -0.078, TNS -257.0,
                         156 electrical (slow corner, capacitance x1.12)
                       round 1: 148 buffers, 29 resized, 208 resized for
                         setup, 635 hold buffers, 5,832 nets rerouted
                       round 2 start: setup -0.110, hold -0.030, TNS -0.5, 87
                       antennas after timing: 105, 6, 2 nets
                       end: setup -0.051, hold +0.066, TNS -0.1, 39 electrical
    ECO stage          106 min with rows, final report and GDS

The setup miss at the start of the ECO came from electrical faults of long
routed nets (a sg13g2_nor2b_1 driving 309 fF at a slew of 3.9 ns into an SB
macro's A_WEN), which repair_design took out in the first round.

3 Sign-off
==========

``signoff run signoff/geranium_jd.toml -D variant=r13eco -j 11`` with --only
of every check but coverage and mutants (which CI ran on the same RTL and
bench: PASS, 28 of 30 and 20 of 20) and drc (a run of its own). From its
report::

    PASS  lock, design, size, structure, placement, antenna, bench, crossings,
          equiv, grid, parasitics, corners, macros, constrained, exceptions,
          sdc, gatesim, routing, power (97.3 mW)
    OPEN  slack       setup/func/slow -0.05124 ns, g_memory[13] A_DOUT[28] to
                      its capture register word[28]; 3 of 25,334 endpoints,
                      0.068 ns in all; every hold item passes
    OPEN  electrical  slow: 8 slew (wire13275/A 2.787 ns), 20 capacitance
                      (wire26927/X 352 fF, macro A_DOUT[46] 94.5 fF against
                      64), 4 fanout (load_slew15387/X 11); fast: A_BIST_MEN
                      slew 0.416 ns against 0.38
    FAIL  clocks      only on its stale pending row: the clock slew of r12
                      (196.81 ps at typical) is gone
    FAIL  rtl         only on its stale pending row: every register pairs;
                      3 of 41,418 compare points (reciprocal root) rest on
                      20,000 random cycles
    PASS  ir, lvs, goals (die area 8,669,500 um2 at most: 8.6695e6)

The ECO stage's last slack, -0.051 ns, lies within 1 ps of sign-off's
-0.05124 ns (r12: -0.099 against -0.551). The worst path is the SV1 read
path, whose macro clock the ECO balance delayed by 0.2 ns, so the read data
arrives later against the same capture clock.

4 Own checks
============

On the routed netlist and sign-off's parasitics::

    scan_shift   chains of 1,469/1,468 on clk and 88 on pclk flushed: PASS
    reset_sim    153 pclk samples, 0 faults: PASS
    clk   slow   insertion 3.507  skew 0.449  macro -0.097   FAIL (insertion)
    clk   fast   insertion 1.597  skew 0.262  macro -0.058   PASS
    pclk  slow   insertion 3.584  skew 0.198                 FAIL (insertion)
    utilization  43.57%, rounds to 44%                       FAIL
    idle/busy    4.62%: 4.120 mW against 89.135 mW           PASS

Shift mode gives the same clock figures as func. The pclk insertion comes
from the ECO balance: a gate's clock is taken from the net at its clock pin,
which after the tree is a tree net and never the pclk port's, so the APB
gates were aligned to clk's latest branch (twelve buffers ahead of
u_apb_gate). The balance must trace each gate to its port.

The utilization is made of 11,539 tie cells (83,745 um2, 0.98% of the
core: every flip-flop without reset ties its RESET_B through a cell of its
own), 1,130 hold buffers (21,432 um2), 798 balance buffers (7,240 um2) and
1,464 fanout tree buffers (22,963 um2). Sharing one tie cell among
neighbouring pins would bring the block to about 42.6%.

5 Results
=========

============================  ===========  ===========  ===========
Figure                        Target       r12          r13
============================  ===========  ===========  ===========
setup WNS, func slow          0 ns         -0.551 ns    -0.051 ns
failing setup endpoints       0            295          3
hold WNS                      0 ns         -0.032 ns    passes
ECO last slack against        25 ps        452 ps       1 ps
sign-off's
electrical pins, slow         0            91           32
clock slew, typical           150 ps       196.81 ps    passes
insertion delay, slow         3.0 ns       3.333 ns     3.507 ns
skew, slow                    0.6 ns       0.449 ns     0.449 ns
utilization                   43%          43.22%       43.57%
idle power over busy          15%          20.01%       4.62%
============================  ===========  ===========  ===========

The lanes set the insertion delay: a lane gate clocks 1,183 registers,
four buffer levels below the gate (0.89 ns), and its tap buffer drives
seven gates over 0.46 pF (Design Specification, section 9.1). Not run in
this record: drc (started beside sign-off), the views and the second
revision.
