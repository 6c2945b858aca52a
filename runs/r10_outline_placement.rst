.. ============================================================================
.. r10_outline_placement.rst : placement on the derived full outline
.. ============================================================================

=======================================
r10 Placement on the derived outline
=======================================

.. image:: r10_outline_placement.png

1 Changes from r07
==================

The core is the outline derived at RTL freeze from the standard-cell area of
r08 (Design Specification, section 10): 3,567.84 x 2,377.62 um instead of
3,510.72 x 2,339.82 um. The RTL is that of r07. The strips keep their
distances from the west, east, north and south edges, so the spine grows by
37.8 um and the east zone by 57.1 um. make place ran on 4 threads
(commit 43bea30, work folder of its own).

2 Result
========

The placed figures are given in the following table, func mode at the slow
corner with placement parasitics and ideal clocks.

============================  ===========  ===========  ===========
Figure                        Target       r07          r10
============================  ===========  ===========  ===========
core (um)                     .            3,510.72     3,567.84
                                           x 2,339.82   x 2,377.62
utilization, placed           .            42.8%        41.5%
WNS after repair              -0.42 ns     -0.110 ns    -0.054 ns
TNS after repair              .            -0.3 ns      -0.2 ns
============================  ===========  ===========  ===========

From check_floorplan and the early sign-off run on this database::

    utilization 41.5% (target 43.0%)
    scan chains: 1469 1468 1469 1468 1469 1468 1469 1468 88
    check_floorplan: pass
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          21 of 21 items passed

The tree and its repair added 0.13 mm2 to r07's placed area, which brings
the derived outline to 43%.

3 Not checked
=============

The clock tree, routing and sign-off were not run on this outline. The
routed run r09 is on the trial outline.
