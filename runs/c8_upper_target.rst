.. ============================================================================
.. c8_upper_target.rst : sizing target above the clock leaves, tree stage
.. ============================================================================

=============================================
c8 Sizing target above the leaves, tree stage
=============================================

1 Cause and fix
===============

Run r20 routed trial c6's tree and met every clock limit but skew: 0.699 ns
at the slow corner against 0.6 ns (runs/r20_routed.rst, section 3). Its
latest path, to lane 3's root[24], passed two middle levels at
sg13g2_buf_8 that each drove about 150 fF with 0.14 to 0.15 ns of slew,
inside the sizing target of 0.20 ns, and took 0.236 to 0.240 ns a level,
against 0.161 to 0.182 ns at sg13g2_buf_16 in run v1. A slew target of
0.20 ns does not hold such a level's delay.

Commit cfff498 sizes the levels above the leaves to 0.12 ns at the tree's
own inputs (buffers and gates), with the leaves' target of 0.15 ns at
registers and memories unchanged, and has the ECO stage size clock
drivers before it balances the branches (Design Specification,
section 9.1).

Two trials ran the clock tree stage alone on trial placement o1 (the new
full outline, 3,531.84 x 2,354.94 um; run v1's synthesis, commit
14397a3's flow), each with 4 threads, and were judged on the placement
estimate as trials c1 to c7 were: power by scripts/clock_power.tcl with
release 1.0's sign-off activity, and the clock check of commit cfff498.

* c7o: commit 051d2dc's flow with the target above the leaves set back
  to 0.20 ns in a copy of the hook (trial c7's rule).
* c8: commit 051d2dc's flow, 0.12 ns above the leaves.

2 Result
========

=====================  =======  =======
Figure                 c7o      c8
=====================  =======  =======
clock network (mW)     18.41    18.68
sequential (mW)        32.90    32.91
combinational (mW)     19.41    19.41
memories (mW)          6.98     6.98
total (mW)             77.70    77.97
insertion, slow (ns)   2.496    2.461
skew, slow (ns)        0.388    0.338
skew, fast (ns)        0.209    0.191
memory advance (ns)    0.044    0.041
worst slew, slow (ns)  0.221    0.221
worst slew, fast (ns)  0.202    0.202
=====================  =======  =======

Clock cells by size (placement estimate)::

    c7o   buf_16 89 (2.24 mW)   buf_8 612 (5.01 mW)  buf_4 2,161 (9.48 mW)  buf_2 404 (1.25 mW)
    c8    buf_16 156 (3.26 mW)  buf_8 545 (4.28 mW)  buf_4 2,161 (9.49 mW)  buf_2 399 (1.24 mW)

The tighter target raises 67 buffers above the leaves to sg13g2_buf_16
for 0.27 mW and takes 0.05 ns off the slow corner's skew and 0.035 ns
off its insertion on the estimate. Run r21 builds c8's rule on its own
placement.

3 Open
======

Both trials read 0.202 ns at the fast corner on four registers of memory
11's capture branch (limit 0.20 ns), which the clock check fails on the
estimate. Their leaf is a level-4 buffer of the builder's tree that
drives the four registers directly from about 600 um away at
sg13g2_buf_16. The estimate takes every corner's wire as Metal5's, so a
wire-bound pin reads nearly the same slew at every corner; whether the
routed tree meets the fast limit is measured on run r21's extraction,
where the ECO stage holds register clock pins to 0.17 ns at the slow
corner. On r20's routed tree every pin met the fast limit (0.193 ns).
