.. ============================================================================
.. r07_placement.rst : placement with one gate on every clock branch
.. ============================================================================

===================================================
r07 Placement with one gate on every clock branch
===================================================

.. image:: r07_placement.png

1 Changes from r06
==================

The RTL of commit aea81be puts the free-running registers of each unit
behind a clock gate with its enable tied high, and gives each SRAM and its
read flag a gate of its own, so that every register and macro on clk passes
exactly one gate (Design Specification, section 9.1). The design now has 100
clock gates, 97 of them on clk. The flow is unchanged up to placement. make
place took about 10 min on 8 threads.

2 Result
========

The placed figures are given in the following table, func mode at the slow
corner with placement parasitics and ideal clocks.

============================  ===========  ===========  ===========
Figure                        Target       r06          r07
============================  ===========  ===========  ===========
logic cells (synthesis)       93,000 max   92,604       92,574
flip-flops                    .            11,836       11,836
clock gates                   .            73           100
utilization                   43%          42.8%        42.8%
WNS after repair              -0.42 ns     -0.069 ns    -0.110 ns
TNS after repair              .            -0.2 ns      -0.3 ns
============================  ===========  ===========  ===========

From the size check and the placement log::

    cells  92574 cells (at most 93000), buffers and ties aside; 62000 planned
    worst slack max -0.110
    tns max -0.3
    check_place func: clean
    check_place shift: clean

The bench passes on this RTL with slot_cycles unchanged at 71,628.

3 Not checked
=============

Hold, the fast corner and shift-mode slack were not read before the clock
tree.
