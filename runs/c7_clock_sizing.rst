.. ============================================================================
.. c7_clock_sizing.rst : clock buffer sizing trials at the tree stage
.. ============================================================================

=========================================
c1 to c7 Clock buffer sizing, tree stage
=========================================

.. image:: c7_clock_sizing.png

1 Cause and fix
===============

Release 1.0 spent 40.94 mW of its 101.66 mW in the clock network (run v1,
typical corner, the workload's busy window), 38.28 mW of it in 3,013
sg13g2_buf_16, because the tree builder was given sg13g2_buf_8 and
sg13g2_buf_16 and chose the larger almost everywhere. A leaf of run v1
drives 6.3 loads and 36.6 fF on average.

Seven trials ran the clock tree stage alone on run v1's placed database
(3_place.odb of both revisions, unchanged), each with the flow's 8
threads, and were judged on the placement estimate with clock wires on
Metal5: power by scripts/clock_power.tcl with sign-off's activity of
run v1, and the clock check of the commit that lands this record. Runs c1
to c3 used the working tree ahead of commit 4be4f2b with the changes
named below, c4 is commit 4be4f2b's flow, c5 commit ec75edd's, c6
commit 03803cd's and c7 commit 5339e03's.

* c1: the builder as in 1.0, then a sizing step that starts every buffer
  below the taps at sg13g2_buf_4 and sizes it up while a pin on its net
  is over 0.15 ns (registers, memories) or 0.20 ns (tree inputs) at the
  slow corner, and moves each branch's first buffer beside its gate.
* c2: c1, with the builder given sg13g2_buf_4, sg13g2_buf_8 and
  sg13g2_buf_16, sg13g2_buf_8 at the branch roots and sg13g2_buf_4 at the
  leaves.
* c3: c2 without the builder's dummy loads.
* c4: c3, with the buffers above the leaves starting at sg13g2_buf_8.
* c5: c4, with the leaves sized on the platform's clock wire and the
  slow corner's capacitance scale (Design Review, finding S1), the levels
  above on Metal5.
* c6: c5, with a leaf still over its target at sg13g2_buf_16 split by
  location. Runs r20 and n20 route this tree.
* c7: c6, with the levels above the leaves sized on the platform's clock
  wire as well, since on r20's first extraction 21 branch roots sized on
  Metal5 read 0.20 to 0.35 ns at the slow corner.

In c1 to c3 every level above the leaves took 0.07 ns more than in v1
(0.224 against 0.152 ns a stage for the middle levels), and the branch
balance put the latest branch at 2.92 to 2.95 ns against 2.41 ns. In c4
the middle levels took 0.179 ns, the gates 0.177 ns against 0.218 ns
(their first buffer's input is 8.6 fF, not 17.0), and the latest branch
came at 2.47 ns. The dummy loads cost 3.1 mW (c2 against c3) as load on
the nets they balance, and the skew without them was no worse. Sizing the
leaves on the leaf wire (c5) raised 57 leaves once and 13 twice, and left
every figure of c4 within 0.004 mW and 1 ps, since the leaves are
clusters within 60 um. c6 split the one full-outline leaf that stayed
over its target at sg13g2_buf_16 (two on the second revision). c7 sized
42 more buffers above the leaves up (55 sg13g2_buf_16 in all against 22),
for 0.24 mW.

2 Result
========

The figures are listed in the following table, full outline, from
4_1_cts.odb after repair. Sign-off power is estimated as run v1's
101.66 mW plus the change on this estimate.

=====================  =======  =======  =======  =======  =======  =======  =======  =======
Figure                 v1 tree  c1       c2       c3       c4       c5       c6       c7
=====================  =======  =======  =======  =======  =======  =======  =======  =======
clock network (mW)     39.76    21.81    20.69    17.60    18.07    18.07    18.08    18.32
sequential (mW)        33.17    32.93    32.93    32.95    32.96    32.96    32.96    32.96
combinational (mW)     19.14    19.16    19.14    19.16    19.13    19.13    19.12    19.12
memories (mW)          6.98     6.98     6.98     6.98     6.98     6.98     6.98     6.98
total (mW)             99.05    80.88    79.74    76.68    77.14    77.14    77.14    77.37
sign-off estimate      101.66   83.49    82.35    79.29    79.75    79.75    79.75    79.98
insertion, slow (ns)   2.568    3.020    3.047    3.034    2.594    2.594    2.594    2.583
skew, slow (ns)        0.386    0.477    0.460    0.450    0.447    0.447    0.447    0.442
memory advance (ns)    0.040    0.035    0.059    0.049    0.002    0.002    0.002    0.046
worst slew, slow (ns)  0.394    0.274    0.274    0.274    0.273    0.273    0.250    0.249
setup after repair     +0.050   +0.051   +0.051   +0.049   +0.050   +0.050   +0.050   +0.051
=====================  =======  =======  =======  =======  =======  =======  =======  =======

Clock cells by size on the full outline (placement estimate)::

    v1 tree   buf_16 3,008 (37.16 mW)  buf_8 178  buf_2 323  inverters 890 (dummy loads)
    c4        buf_16 54 (1.56 mW)      buf_8 617 (5.51 mW)  buf_4 2,135 (9.49 mW)
              buf_2 357 (1.10 mW)      no dummy loads
    c7        buf_16 88 (2.23 mW)      buf_8 583 (4.99 mW)  buf_4 2,136 (9.50 mW)
              buf_2 378 (1.17 mW)      no dummy loads

The second revision's tree stage on run v1's narrow placement gave a clock
network of 18.16 mW with the flow of c4 and 18.13 mW with that of c6,
against 40.03 mW for release 1.0's tree (total 76.97 against 99.09 mW,
sign-off estimate 79.37 mW against 101.49 mW). With c6's flow its
insertion is 2.513 ns, its skew 0.422 ns and its memory advance 0.013 ns
at the slow corner.

3 Open
======

In c1 to c5 the worst slew was at sv_req[267] of the sequencer's
solution-vector request branch, a leaf of seven registers spread along a
macro's pin edge (227 fF): 0.273 ns at the slow corner and 0.250 ns at
the fast corner on the estimate, over the fast limit of 0.20 ns. c6 split
it. Two pins stay over the fast limit on the estimate: the input of a
response builder leaf (clkbuf_leaf_36 of g_gate[2], 0.250 ns slow and
0.233 ns fast, on a middle-level net at sg13g2_buf_16 whose slew its wire
sets), and on the second revision the awake gate's clock pin on the trunk
feed (0.220 ns slow and 0.201 ns fast), where the estimate has neither the
trunk's wider wire nor its layers. The ECO stage holds tree inputs to
0.20 ns at the slow corner on extracted wires, and whether the routed
tree meets every corner's limit is measured on the routed runs r20 and
n20. The design review of the sizing rule was given the plan after c1 to
c4 and before any routing run.
