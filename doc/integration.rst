.. ============================================================================
.. integration.rst : notes for chip integration of geranium_jd
.. ============================================================================

=================================
Geranium-JD Integration Notes
=================================

1 Block
=======

Geranium-JD is delivered as one hard block, ``geranium_jd``, with its ports
as in the Geranium-JD Interface Specification, section 2. The chip carries
three instances, one per carrier, and each instance is independent: the
instances share no signal and no clock gate.

2 Clocks and resets
===================

``clk`` (120 MHz) and ``pclk`` (50 MHz) enter on the north edge and are
asynchronous to each other. The block's tree is built for an insertion delay
of at most 3.0 ns and a skew of at most 0.6 ns, matching the neighboring
blocks. ``rst_n`` and ``presetn`` may be
asserted asynchronously and for at least 80 ns each. The block releases
them through its own synchronizers.

The block stops its own core clock when no timeslot is in flight, at a gate
at the root of its tree (Interface Specification, section 7). Nothing outside
the block acts on the stop: ``rx_ready`` and the APB latency are unchanged,
and the first chip of a timeslot is accepted in the cycle it is offered.
``clk`` itself must keep running while the block may be accessed over APB,
since the bridge's core side and the register file run on it. When the
clock restarts, the clock power of the stopped units returns within one
cycle. On the three instances of a chip this step is at most the
difference between busy and idle power of each instance (about 80 mW per
instance in run r12), and the chip's supply must allow for it, since the
block's IR budget covers static drop only. ``rx_valid`` must be driven to
a level at all times, reset included.

3 Pins and edges
================

The slot port sits on the west edge and the symbol port on the east edge,
both within the middle band of the edge. Every north pin lies west of
x = 1,404 um from the core's west edge, and the south edge carries no pin.
The second revision keeps the west and north pins at the same coordinates
and the east pins in the same order, so the channel decoder's interleaver
can take the freed strip on the east side.

4 Power
=======

The block's supply pins are its TopMetal1 straps, running north-south. The
chip grid must cross them with TopMetal2 straps, which the block assumes to
be 150 um apart. The block draws nothing on TopMetal2. The static IR-drop
budget of the block is 2% of the supply on each rail, measured from the
crossings of the chip straps with the block straps, so the chip grid above
the block must stay within the chip's own share of the drop.

5 Test
======

Scan uses ``test_mode`` and ``scan_en``, both held at 0 in operation. In scan
shift (25 MHz on both clocks) eight chains run on ``clk`` (``scan_in[7:0]``
to ``scan_out[7:0]``) and one on ``pclk`` (``scan_in[8]`` to
``scan_out[8]``). ``test_mode`` bypasses both reset synchronizers, so the
tester drives every flip-flop's reset through ``rst_n`` and ``presetn``.

6 Views
=======

The hand-off views are written by ``make views`` into build/views from the
signed-off database, as listed in the following table.

=====================  =====================================================
File                   Contents
=====================  =====================================================
geranium_jd.gds        layout, with the SRAM cells merged
geranium_jd.lef        abstract with pins and obstructions
geranium_jd_slow.lib   timing model, slow corner, written with only that
                       corner loaded, without the SDC's driving cell
geranium_jd_typ.lib    timing model, typical corner
geranium_jd_fast.lib   timing model, fast corner
geranium_jd.v          netlist
*.spef                 parasitics of each corner from sign-off's extraction
geranium_jd_func.sdc   functional constraints as the timer holds them,
                       every value resolved, no file sourced
geranium_jd_shift.sdc  scan shift constraints, written in the same way
east_pins.txt          east pins from south to north, for the second revision
=====================  =====================================================

The views of runs record r09 were written by these commands from a block
that does not pass sign-off, and serve integration trials only.
