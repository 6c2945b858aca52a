.. ============================================================================
.. r11_eco.rst : first ECO stage on the routed block of r09
.. ============================================================================

=====================================
r11 ECO stage on the routed block
=====================================

.. image:: r11_eco.png

1 Run
=====

flow/eco.tcl (commit 1d89d48) ran on a copy of r09's routed database in
flow variant d500eco, on sign-off's SPEF of r09 at the slow and fast
corners, then the flow's final report and GDS. It took 57 min on 8 threads.
The timing read at its start equals sign-off's::

    worst slack max -1.831    worst slack min -0.100    tns max -300.2

Repair only added, moved and resized cells::

    repair_design   76 slew, 17 fanout, 117 capacitance violations; 127 buffers, 23 resized
    repair_timing   setup: 449 resized, estimate -0.034 ns; hold: 361 buffers
    eco: 4065 nets unrouted, routed again with no violation
    antenna rounds  363, 34 and 8 diodes; 1 net left

2 Sign-off
==========

A run with --only of the layout and timing checks (drc, lvs, gatesim, rtl,
power and ir were not run on this database, for lack of time)::

    PASS  structure, placement, equiv, grid, macros, corners, constrained,
          clocks, exceptions, sdc
    FAIL  antenna     1 net (net12878 on Metal4, ratio 496.94)
    FAIL  parasitics  17 of 122420 nets with no or partial parasitics,
                      clk_trunk_4_2_net, clk_trunk_3_1_net, clk_trunk_root_net
    FAIL  routing     opens: 17 signal nets, e.g. clk_trunk_root/A does not
                      reach wire23217/X; Min_Area: 38 on Metal2, 11 on Metal3,
                      3 on Metal4, all on clk trunk nets
    FAIL  electrical  slow: 103 slew, 76 capacitance and 14 fanout pins
    FAIL  slack       setup/func/slow -0.1711 ns, 26 endpoints, 1.054 ns
                      hold -0.043 ns (slow, 4), -0.069 ns (fast, 16)

3 Result and open
=================

The stage takes setup from -1.831 to -0.171 ns and the failing endpoints
from 828 to 26, and hold from 37 endpoints to 20, but it leaves 17 clock
nets open, most of them trunk nets with the double-width rule, with
Min_Area markers on the same nets. The trunk buffers did not move and the
nets keep their rule (read from both databases), so the cause lies in how
the stage's rerouting treats these nets; it was not found in this pass.
Until it is, r09 stays the block of record. The slew and capacitance
misses sit on new fanout buffers and a diode on a long net.
