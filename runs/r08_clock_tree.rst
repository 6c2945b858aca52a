.. ============================================================================
.. r08_clock_tree.rst : hand-placed trunk, branch balance and repair
.. ============================================================================

==============================================
r08 Hand-placed trunk, branch balance, repair
==============================================

.. image:: r08_clock_tree.png

1 Cause and fix
===============

The first tree on r07 (tree builder below the taps, a buffer every 100 um,
platform clock wire resistance of 2.5 ohm/um) put the trunk taps at 1.66 ns
and the sinks of the widest branches at 4.0 ns: a 1.4 mm feed with three
buffers took 0.69 ns on the estimate alone, and branches that spread over
the die (the sequencer's free gate, the crossbar's owner flags) strung
dozens of buffers. The trunk feed was cut to a pin buffer and the root, the
tree builder's buffer distance raised to 500 um with sg13g2_buf_8 and
sg13g2_buf_16, and the tree built against Metal5's resistance, on which
the router puts every clock net above the leaves. A branch balance then
delays each early gate with sg13g2_buf_2 stages.

The placement constraints held scan_en at 0 by case analysis, which a second
SDC does not lift, so scan_en's 11,909 loads had no buffer tree. The
post-CTS hook now lifts it first; repair_design then inserted 2,197 buffers.

2 Result
========

Flow variant d500 of commit 43bea30 (the clock-tree stage of r07 with
CTS_BUF_DISTANCE 500), func mode, placement parasitics, after repair:

============================  ===========  ===========
Figure                        Target       r08
============================  ===========  ===========
setup WNS, slow               0 ns         +0.051 ns
hold WNS, both corners        0 ns         +0.080 ns
hold buffers                  .            265
standard-cell area            .            1.829 mm2
utilization                   43%          44.4%
============================  ===========  ===========

From check_clocks on 4_cts.odb (placement estimate with the platform's
clock wire resistance; registers and macros, gate latch pins aside)::

    clock  mode   corner   regs macros insertion_ns  skew_ns  macro_offset_ns    slew_ns
    clk    func   fast    11748     14        2.056    0.651           -0.273      0.608
    clk    func   slow    11748     14        3.541    0.682           -0.263      0.817
    pclk   func   fast       88      0        0.926    0.141                -      0.149
    pclk   func   slow       88      0        2.056    0.228                -      0.193

The latest branch is the sequencer's free gate (sv_req flops, 3.54 ns) and
the earliest the reciprocal square root's (2.86 ns).

3 Open
======

clk misses the insertion limit (3.0 ns) and the skew limit (0.6 ns) by
0.5 ns and 0.08 ns on this estimate, and one macro is 0.26 ns early against
0.25. The routed figures decide. Two of the 16 taps carry no gate, since the
H covers the gates' bounding box rather than their density, and the root
nets of the gated trees hold up to 16 sinks (above the Liberty fanout limit
of 8) at a buffer distance of 500 um.
