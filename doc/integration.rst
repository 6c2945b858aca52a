.. ============================================================================
.. integration.rst : notes for chip integration of geranium_jd
.. ============================================================================

=================================
Geranium-JD Integration Notes
=================================

1 Block
=======

Geranium-JD is delivered as one hard block in two revisions with the same
ports, logic and scan chains:

- ``geranium_jd``, the full outline, 3,600.48 x 2,407.86 um (die), core at
  43% utilization;
- ``geranium_jd_narrow``, the second revision, with a strip taken off the
  east edge so that the core is at 48% (Design Specification, section 11).

The ports are those of the Geranium-JD Interface Specification, section 2.
The chip carries three instances, one per carrier, and each instance is
independent: the instances share no signal and no clock gate.

Each figure below names the run it comes from. A figure that rests on an
abstract, a typical-only model or the placement estimate says so. The full
outline's figures come from run r19 and the second revision's from run
n19d, each signed off; the release run v1 (release 1.0, commit 92e2749)
built both revisions again to the same databases and gave the same
figures.
The power figures are the typical corner's, on the bench's workload.

2 Outline and pins
==================

The slot port sits on the west edge and the symbol port on the east edge,
both within the middle band of the edge. The north edge carries the APB
port, the clocks, the resets and the scan ports; the south edge carries no
pin. Signal pins are on Metal3 (west, east) and Metal4 (north).

The second revision keeps every west and north pin at the same coordinates,
layer and shape, and the east pins in the same order and at the same y on
the new east edge, so the channel decoder's interleaver can take the freed
strip on the east side. The project's own check (``make pin-order``)
compares the two revisions' final layouts and writes their east pins side
by side (name, edge, order, position).

The pin table of each revision is generated from its final layout by
``make pin-table`` (scripts/pin_table.py):

.. include:: pin_table.rst

3 Clocks and resets
===================

``clk`` (120 MHz) and ``pclk`` (50 MHz) enter on the north edge and are
asynchronous to each other. The following table gives for each clock its
latest arrival over every register and memory clock pin, which is the
insertion delay of the Design Specification, section 9.1, the registers'
mean arrival over the register clock pins alone, and the skew, each
measured from the clock pin on sign-off's parasitics (own check
scripts/check_clocks.py, each corner in a session of its own). The latest
arrival and the skew are those of runs r19 and n19d, the block of release
1.0. The registers' mean arrival is that of run v1c, a rebuild of release
1.0 whose final databases give the same latest arrival, skew and memory
offsets on sign-off's parasitics.

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Latest arrival, full outline
     - Registers' mean arrival, full outline
     - Skew, full outline
     - Latest arrival, second revision
     - Registers' mean arrival, second revision
     - Skew, second revision
   * - ``clk``, slow (1.08 V, 125 C)
     - 2.802 ns
     - 2.564 ns
     - 0.507 ns
     - 2.732 ns
     - 2.528 ns
     - 0.445 ns
   * - ``clk``, fast (1.32 V, -40 C)
     - 1.250 ns
     - 1.122 ns
     - 0.268 ns
     - 1.215 ns
     - 1.103 ns
     - 0.229 ns
   * - ``pclk``, slow
     - 1.005 ns
     - 0.976 ns
     - 0.114 ns
     - 1.068 ns
     - 1.045 ns
     - 0.064 ns
   * - ``pclk``, fast
     - 0.440 ns
     - 0.425 ns
     - 0.058 ns
     - 0.462 ns
     - 0.450 ns
     - 0.033 ns

Sign-off counts the block's port budgets from the registers' mean arrival
of each clock, so the chip balances its tree to the registers' mean
arrival, not to the latest arrival. The block's limits are 3.0 ns
insertion and 0.6 ns skew at each corner, and no memory is clocked more
than 0.25 ns ahead of the registers' mean arrival (run r19: the earliest
memory 0.169 ns ahead at slow, 0.091 ns at fast; run n19d: 0.237 and
0.114 ns). Scan mode has the same tree and the same figures.

``rst_n`` and ``presetn`` may be asserted asynchronously, for at least
80 ns (4 cycles of ``pclk``) each, and are released through two-stage
synchronizers (Interface Specification, section 6). The core leaves reset
at the second rising edge of ``clk`` after ``rst_n`` rises. The chip's APB
master must not start a transfer before the APB side leaves reset, at the
second rising edge of ``pclk`` after ``presetn`` rises (Interface
Specification, section 6.2). Both resets must be held low at power-up until
both clocks run.

4 Idle behaviour and wake
=========================

The block stops its own core clock 17 edges after the last active cycle,
at a gate at the root of its tree (Interface Specification, section 7).
Nothing outside the block acts on the stop or the wake:

- ``rx_ready`` follows its rule whether the clock runs or not, and the
  first chip of a timeslot (``rx_first``) is accepted in the cycle it is
  offered; its write reaches the memories at the first edge of the
  restarted clock.
- An APB access is served at any time with the latency of the Interface
  Specification, section 5.1, since the bridge's core side and the register
  file stay on ``clk``. ``clk`` itself must therefore keep running while
  the block may be accessed.
- A core reset while the clock is stopped resets every register; an APB
  reset acts on the APB side only and leaves the core clock stopped.
- ``rx_valid`` must be driven to a level at all times, reset included.

When the clock restarts, the clock power of the stopped units returns
within one cycle. On the three instances of a chip this step is at most
the difference between busy and idle power of each instance (section 5),
and the chip's supply must allow for it, since the block's IR budget
covers static drop only.

5 Power
=======

The grid has Metal1 rails, Metal5 straps east-west and TopMetal1 straps
north-south. The block's supply pins (VDD, VSS) are its TopMetal1 straps;
the block draws nothing on TopMetal2. The chip grid must cross them with
TopMetal2 straps running east-west, each rail's 150 um apart and VSS 75 um
north of VDD; the feed points are the crossings, listed for sign-off in
signoff/power_sources.toml (full outline: 736 VDD and 705 VSS points) and,
for the second revision, signoff/power_sources_narrow.toml, generated from
its own grid (``make narrow-sources``; 672 VDD and 645 VSS points).

The static IR-drop budget of the block is 2% of the supply on each rail,
measured from those feed points with ideal supplies there, so the chip grid
above the block must stay within the chip's own share of the drop.

.. list-table::
   :header-rows: 1

   * - Figure (typical corner, workload of the bench)
     - Full outline (run r19)
     - Second revision (run n19d)
   * - Busy power (three timeslots, every lane working)
     - 93.4 mW
     - 93.3 mW
   * - Idle power (clock stopped), share of busy
     - 3.08 mW, 3.29%
     - 2.99 mW, 3.21%
   * - Static IR drop, worst, VDD and VSS (sign-off ir, at the sign-off's
       power: 101.7 mW full, 101.5 mW second revision)
     - 1.06 mV (0.09%) and 0.95 mV (0.08%)
     - 0.73 mV (0.06%) and 0.84 mV (0.07%)
   * - Feed points, VDD and VSS
     - 736 and 705
     - 672 and 645

6 Test
======

Scan uses ``test_mode`` and ``scan_en``, both held at 0 in operation. In
scan shift (25 MHz on both clocks) eight chains run on ``clk``
(``scan_in[7:0]`` to ``scan_out[7:0]``) and one on ``pclk``
(``scan_in[8]`` to ``scan_out[8]``), stitched by location to lengths
within 10% (Design Specification, section 9.3). ``test_mode`` bypasses both
reset synchronizers, so the tester drives every flip-flop's reset through
``rst_n`` and ``presetn``. With ``scan_en`` high the root clock gate and
every unit gate are open. The second revision keeps the chains, their
order and their stitching.

7 Views
=======

``make`` (target ``views``, after ``make signoff``) writes the hand-off
views of each revision from its signed-off database and sign-off's
parasitics, into build/views/geranium_jd and build/views/geranium_jd_narrow,
as listed in the following table; both sets carry the cell name
``geranium_jd``. build/views/east_pin_order.csv lists the east pins of both
revisions side by side (name, edge, order, position), from the project's
pin order check.

=====================  =====================================================
File                   Contents
=====================  =====================================================
geranium_jd.gds        layout, with the SRAM cells merged
geranium_jd.lef        abstract with pins and obstructions, Metal1 to
                       TopMetal1, nothing on TopMetal2
geranium_jd_slow.lib   timing model, slow corner, written with only that
                       corner loaded, without the SDC's driving cell
geranium_jd_typ.lib    timing model, typical corner
geranium_jd_fast.lib   timing model, fast corner
geranium_jd.v          netlist
\*.spef                parasitics of each corner from sign-off's extraction
geranium_jd_func.sdc   functional constraints as the timer holds them,
                       every value resolved, no file sourced
geranium_jd_shift.sdc  scan shift constraints, written in the same way
east_pins.txt          east pins of this revision from south to north
=====================  =====================================================

The views of release 1.0 were written by ``make views`` in run v1, after
its sign-off of both revisions, from that run's databases (equal to those
of runs r19n and n19d) and sign-off parasitics. Liberty views are
timing models of the routed block on sign-off's parasitics of their
corner; the insertion delays above are the own check's figures on the same
parasitics, not estimates.
