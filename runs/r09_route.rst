.. ============================================================================
.. r09_route.rst : first routed block and the whole sign-off run
.. ============================================================================

==============================================
r09 First routed block and whole sign-off run
==============================================

.. image:: r09_route.png

1 Run
=====

Flow variant d500 of commit 43bea30, from the clock tree of r08: global
routing with antenna repair, fill (no decap) ahead of detailed routing,
detailed routing, final report and GDS. Global routing took 7 min and
detailed routing 34.5 min on 8 threads (7.5 GB). The trial outline
(3,510.72 x 2,339.82 um) is used.

From the global router::

    Metal2   41.75%  Metal3  36.89%  Metal4  23.52%  Metal5  16.54%  TopMetal1 2.31%
    Total    24.21%  overflow 0 / 0 / 0
    Total wirelength: 11194200 um
    Found 1065 antenna violations. ... Found 0 antenna violations.

Detailed routing ended with no violation, and check_antennas then found 168
nets, since repair after detailed routing is left to the ECO stage.

2 Sign-off
==========

``signoff run signoff/geranium_jd.toml -D variant=d500 -j 10 --record``
ran every check. Passed: lock, design, size, bench, structure, coverage,
crossings, placement, equiv, grid, parasitics, corners, macros, exceptions,
constrained, clocks, sdc, gatesim, routing, power, mutants, ir, lvs.
Failed::

    FAIL  antenna      168 nets break an antenna rule
    FAIL  electrical   slow: 249 slew pins (worst 4.949 ns, at most 2.507),
                       113 capacitance pins, 14 fanout pins
                       (clkbuf_0_u_solver_core.u_rsqrt.gclk/X 32, at most 8)
    FAIL  slack        setup/func/slow -1.8312 ns, 828 of 25321 endpoints, 300.2 ns
                       hold/func/slow -0.10029 ns, 7 endpoints
                       hold/func/fast -0.049585 ns, 30 endpoints
    FAIL  rtl          1118 of 12851 registers' next states differ from the RTL,
                       4 of 3464 macro inputs (A_ADDR[7] of the SB macros)

The worst setup path runs from the sequencer's segment register through 13
gates to sv_req[130]; its last gate, an sg13g2_a22oi_1, drives 283 fF to
the flop at the SV macro and takes 2.74 ns with a 3.6 ns slew. Placement
estimates had shown the same paths at +0.051 ns after repair.

3 Own checks
============

On the routed netlist and sign-off's parasitics::

    scan_shift   chains 1469/1468 x 8 on clk and 88 on pclk traced and flushed: PASS
    reset_sim    153 pclk samples, 0 faults: PASS
    clk   func slow  insertion 3.218  skew 0.561  macro -0.194  FAIL (insertion)
    clk   func fast  insertion 1.466  skew 0.281  macro -0.128  PASS
    pclk  func slow  insertion 2.035  skew 0.197                PASS
    idle/busy 19.80% (limit 15%): 17.396 mW against 87.871 mW   FAIL
    utilization 44.64% (limit 43.00%)                          FAIL

Shift mode gives the same clock figures as func.

4 Open
======

Setup, hold, slew, capacitance and antennas go to the ECO stage (r11). The
clock fanout misses need a tree root with at most 8 sinks. The insertion
delay is set by the memory branches, where the gate drives the macro clock
pin directly and five balance buffers stand ahead of it. Idle power needs
the macro gates and the free-running branches to stop when no slot is in
flight, which is an RTL change. The rtl check's differences were not
analysed in this pass.
