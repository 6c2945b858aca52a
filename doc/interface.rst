.. ============================================================================
.. interface.rst : ports, registers, framing and resets of Geranium-JD
.. ============================================================================

=======================================
Geranium-JD Interface Specification
=======================================

1 Overview
==========

Geranium-JD receives the chips of one TD-SCDMA timeslot from two receive
branches on the west slot port, detects the symbols of up to 16 own-cell and
8 interfering codes, and sends the own-cell soft symbols on the east symbol
port. Configuration and status are reached over APB3 on the north edge. This
document gives everything that is visible at the ports and registers. The
arithmetic that produces the soft symbols is defined in the Geranium-JD
Design Specification, section 4.

The core runs on ``clk`` (120 MHz). The APB interface runs on ``pclk``
(50 MHz), which is asynchronous to ``clk``.

2 Ports
=======

The ports are listed by interface in the following table. Every port except
the clocks and the asynchronous resets is sampled or launched on the rising
edge of the clock given.

==============  ===  =====  =====  ===============================================
Port            Dir  Width  Clock  Function
==============  ===  =====  =====  ===============================================
clk             in   1      .      core clock
rst_n           in   1      .      core reset, active low, asynchronous assertion
pclk            in   1      .      APB clock
presetn         in   1      .      APB reset, active low, asynchronous assertion
rx_valid        in   1      clk    chip transfer valid
rx_ready        out  1      clk    chip transfer ready
rx_first        in   1      clk    marks chip 0 of a timeslot
rx_data         in   48     clk    {b1_q, b1_i, b0_q, b0_i}, 12 bits each
sym_valid       out  1      clk    soft symbol valid
sym_ready       in   1      clk    soft symbol ready
sym_data        out  32     clk    {q[15:0], i[15:0]}
sym_first       out  1      clk    first soft symbol of a timeslot
sym_last        out  1      clk    last soft symbol of a timeslot
apb_psel        in   1      pclk   APB select
apb_penable     in   1      pclk   APB enable
apb_pwrite      in   1      pclk   APB direction, 1 for write
apb_paddr       in   12     pclk   byte address, bits 1:0 ignored
apb_pwdata      in   32     pclk   write data
apb_prdata      out  32     pclk   read data
apb_pready      out  1      pclk   APB ready
apb_pslverr     out  1      pclk   APB error
test_mode       in   1      .      0 in operation, 1 for scan
scan_en         in   1      .      scan shift enable
scan_in         in   9      .      chains 0 to 7 on clk, chain 8 on pclk
scan_out        out  9      .      chains 0 to 7 on clk, chain 8 on pclk
==============  ===  =====  =====  ===============================================

In operation ``test_mode`` and ``scan_en`` are held at 0 and ``scan_in`` is
ignored. Samples are 12-bit two's complement on ``rx_data`` and 16-bit two's
complement on ``sym_data``.

3 Slot port
===========

3.1 Handshake
-------------

A chip is transferred in each cycle of ``clk`` in which ``rx_valid`` and
``rx_ready`` are both high. ``rx_data`` carries chip n of both branches, and
``rx_first`` is high with chip 0 of a timeslot. Chips are numbered 0 to 863
in the order of transfer. ``rx_valid`` may be high or low in any cycle, and
``rx_ready`` may fall in any cycle.

``rx_ready`` is low while the core is in reset, while CONTROL.ENABLE is 0,
and while both slot buffers hold complete timeslots whose last soft symbol
has not been transferred.
It does not depend on ``rx_valid`` in the same cycle.

3.2 Timeslot framing
--------------------

The burst layout assumed by the block is given in the following table. The
receive front end removes the j^n rotation of the standard, so the midamble
and the spread chips arrive as real codes times the channel.

===========  ==========  ==================================
Chips        Length      Contents
===========  ==========  ==================================
0-351        352         data field 1 (22 symbols of 16 chips)
352-495      144         midamble (16-chip prefix, 128 periodic)
496-847      352         data field 2
848-863      16          guard period
===========  ==========  ==================================

The slot writer fills one slot buffer at a time. The rules are:

#. A chip with ``rx_first`` high is always written as chip 0 of the buffer
   being filled, and chips already written there are discarded. Where this
   discards an open timeslot, that timeslot is not processed, its
   configuration is not copied, and STATUS.RESTART is set.
#. After chip 863 the buffer is complete. The working configuration is copied
   into that buffer's configuration copy in the same cycle, and the buffer is
   queued for processing. The writer then takes the other buffer.
#. Chips that arrive while no timeslot is open are accepted and dropped until
   a chip with ``rx_first`` high arrives. A timeslot is open from a chip with
   ``rx_first`` high up to its chip 863.
#. After a core reset no timeslot is open.

A buffer is free again two cycles after the last soft symbol of its
timeslot has been transferred, so a chip can enter it from the third rising
edge of ``clk`` after that transfer. With both buffers occupied
``rx_ready`` is low.

4 Symbol port
=============

A soft symbol is transferred in each cycle in which ``sym_valid`` and
``sym_ready`` are both high. Once ``sym_valid`` is high, it and
``sym_data``, ``sym_first`` and ``sym_last`` hold until the transfer.

A timeslot with K_own own-cell codes gives 2 x 22 x K_own soft symbols in the
following order: field 1 before field 2, within a field symbol 0 to 21, and
within a symbol the own-cell codes in the order of the per-slot code list
(OWN_CODE0 first). ``sym_first`` is high on the first of them and
``sym_last`` on the last. With K_own equal to 1 there are 44 symbols.

Timeslots leave in the order in which they were completed at the slot port.
No timeslot is processed twice, and a timeslot cut by a core reset never
produces symbols. A timeslot that was queued but not started when the core
was reset is discarded.

5 APB interface
===============

5.1 Transfers
-------------

The interface is APB3 with wait states. An access is performed in the core
clock domain, so it takes several pclk cycles from the setup phase to
``apb_pready`` high, and the number is not fixed. ``apb_pslverr`` is valid with ``apb_pready``. An
access to an address outside the register map reads 0, writes nothing and
ends without error. A write to a read-only register ends without error and
has no effect.

An access that starts while the core is in reset ends with ``apb_pslverr``
high and no effect. A core reset that asserts during an access also ends it
with ``apb_pslverr`` and no effect, unless it asserts within the last 4 pclk
cycles of the access. Such an access may already have been performed in the
core, and then ends without error. The reset returns the register to its
reset value in either case, and read data that ends without error is
correct. While ``presetn`` is low, ``apb_pready`` and ``apb_pslverr``
are low.

5.2 Register map
----------------

The registers are listed in the following table. Addresses are byte
addresses. Every field not listed reads 0 and ignores writes. The Reset
column gives the value after a core reset. Registers marked per-slot are
copied into a slot buffer's configuration copy when that buffer's chip 863
is written (section 3.2), and the timeslot is processed with its copy.
MIDc and SCRAMc are not copied. A timeslot uses the values that they hold
while it is processed (section 5.3).

==============  ==========  ====  ==========  =============================================
Address         Name        Type  Reset       Fields
==============  ==========  ====  ==========  =============================================
0x000           ID          RO    0x474A4401  identification
0x004           CONTROL     RW    0x0         [0] ENABLE: slot port accepts chips
0x008           STATUS      mix   0x10        [0] PIVOT W1C, [1] RESTART W1C, [2] BUSY RO,
                                              [3] QUEUED RO, [4] CLOCK RO, [15:8] SLOTS RO
0x00C           SCALE       RW    0x0         per-slot, [2:0] RESP_SHIFT, [12:8] GRAM_SHIFT,
                                              [20:16] MF_SHIFT
0x010           LOADING     RW    0x0         per-slot, [15:0] diagonal loading
0x014           THRESHOLD   RW    0x0         per-slot, [16:0] tap selection threshold
0x018           CODES       RW    0x1         per-slot, [4:0] K_OWN (1-16), [11:8] K_INT (0-8)
0x040 + 4n      OWN_CODEn   RW    0x0         per-slot, n = 0-15: [3:0] OVSF, [6:4] WINDOW
0x080 + 4n      INT_CODEn   RW    0x0         per-slot, n = 0-7: [3:0] OVSF, [6:4] WINDOW,
                                              [8] CELL (0 neighbor 1, 1 neighbor 2)
0x100 + 16c     MIDc_0-3    RW    0x0         cell c = 0-2, 128 midamble bits, word 0 bits
                                              0-31 first
0x130 + 4c      SCRAMc      RW    0x0         cell c = 0-2, [15:0] scrambling code
==============  ==========  ====  ==========  =============================================

Cell 0 is the own cell, cells 1 and 2 are the neighbors. Midamble bit i
(word i/32, bit i mod 32) gives m_c[i] = +1 for 0 and -1 for 1. Scrambling
bit q gives v_c[q] = +1 for 0 and -1 for 1. The OVSF code of index n is
c_n[q] = (-1)^popcount(n AND q), q = 0 to 15.

A K_OWN value of 0 is taken as 1 and a value above 16 as 16. A K_INT value
above 8 is taken as 8. The field values are stored as written and read back
as written.

STATUS.PIVOT is set when a Cholesky pivot of a timeslot was clamped to the
floor (Design Specification section 4.9). STATUS.RESTART is set by rule 1 of
section 3.2. Both are cleared by writing 1. STATUS.BUSY is high while a
timeslot is in processing or output, STATUS.QUEUED while a completed timeslot
waits to start, and STATUS.SLOTS counts timeslots whose last soft symbol has
been transferred, modulo 256. STATUS.CLOCK is 1 while the core clock runs
and 0 while it is stopped (section 7). A STATUS read returns the bits of
one ``clk`` cycle between its setup phase and ``apb_pready``. BUSY, QUEUED,
RESTART and SLOTS follow the events that define them within two cycles of
``clk``.

5.3 Accesses that meet
----------------------

The outcomes where requests meet on one register or resource are listed in
the following table.

=========================================================  ==========================================
Case                                                       Outcome
=========================================================  ==========================================
write to a per-slot register in the cycle of chip 863      the copy takes the value before the write
STATUS W1C in the cycle in which hardware sets the bit     the bit stays set
MIDc or SCRAMc written while STATUS.BUSY is 1              the timeslot in processing takes old or new
                                                           values in an unspecified mix; avoid
APB access while the core enters reset                     ends with apb_pslverr, no effect (5.1)
rx_first in the cycle of chip 863 of an open timeslot      that chip is chip 0 of a new timeslot; the
                                                           open one is discarded (rule 1)
=========================================================  ==========================================

6 Resets
========

6.1 Core reset
--------------

``rst_n`` asserts asynchronously and is released through a two-stage
synchronizer on ``clk``. The core leaves reset at the second rising edge of
``clk`` after ``rst_n`` rises, and an APB access whose setup phase is sampled
before that edge has started while the core is in reset. The minimum assertion is 4 cycles of ``pclk``
(80 ns), which lets the APB side see the core reset through its own
two-stage synchronizer before the core can leave reset.

During a core reset ``rx_ready`` and ``sym_valid`` are low, every APB access
ends with ``apb_pslverr``, and all registers return to their reset values.
The timeslot being received, queued or processed is lost. The APB side
keeps working and answers every access with an error until the core is out
of reset. An APB access whose setup phase is sampled after the edge at
which the core leaves reset completes normally. Chips are accepted again
once CONTROL.ENABLE is set (rule 3 of section 3.2 then drops them until
``rx_first``).

6.2 APB reset
-------------

``presetn`` asserts asynchronously and is released through a two-stage
synchronizer on ``pclk``. The minimum assertion is 4 cycles of ``pclk``
(80 ns). The APB side leaves reset at the second rising edge of ``pclk``
after ``presetn`` rises. A master must not start a transfer before then, so
the first setup phase is sampled at the third rising edge at the earliest,
or at the fourth where ``presetn`` rises within the setup time of the first
synchronizer stage. An APB reset alone leaves the core running: registers,
timeslots and the slot and symbol ports are unaffected. An access in flight
when ``presetn`` asserts is abandoned. A write abandoned in this way has
been performed once or not at all before the next access starts, and never
twice. ``apb_pready`` is low while ``presetn`` is low and until the APB
side leaves reset.

6.3 Both resets
---------------

Asserted together for at least the minimum length, from any state, both
resets leave the block as after power-up with every register at its reset
value. Scan is not part of this behaviour: in ``test_mode`` both reset
synchronizers are bypassed.

7 Idle and wake
===============

The core clock stops when no timeslot is in flight, so that an idle block
draws little more than leakage. The slot writer, the register file, the core
side of the APB bridge, the core reset synchronizer and the wake controller
stay on ``clk``. Every other unit, the 14 memories included, is clocked
behind a gate at the root of the clock tree.

A cycle of ``clk`` is active when a chip is accepted with ``rx_first`` high,
a timeslot is open in the slot writer or one of its writes is pending,
STATUS.BUSY or STATUS.QUEUED is 1, or ``sym_valid`` is high. The core clock
passes 17 rising edges after the last active cycle and then stops, so that
STATUS.CLOCK reads 0 from the 17th edge. An active cycle restarts it: the
rising edge that ends that cycle is followed by a running core clock.
``rx_valid`` alone starts nothing, so a source that holds it high while
``rx_ready`` is low, or offers chips ahead of ``rx_first``, leaves the clock
stopped. A timeslot left open (CONTROL.ENABLE cleared in mid-timeslot)
keeps the clock running until it completes or a new ``rx_first`` replaces
it.

The stop is not visible at the slot port. ``rx_ready`` follows section 3.1
whether the core clock runs or not, so with CONTROL.ENABLE at 1 it is high
while the clock is stopped. A chip offered then is accepted in the same cycle,
as when the clock runs, and its write reaches the memories at the first edge
of the restarted clock. ``rx_first`` therefore needs no wake-up time, and the
timeslot is processed as if the clock had never stopped. ``sym_valid`` is low
while the clock is stopped, and ``sym_ready`` may be at either level.

An APB access is served at any time with the latency of section 5.1, since
the bridge and the register file stay on ``clk``, which must therefore run
whenever the block may be accessed. The register file drives the stopped
units only with levels (the configuration and its per-slot copies), so a
write while the clock is stopped takes effect as when it runs. A read returns
the values held at the stop.

A core reset while the clock is stopped resets every register, clocked or
not. The wake controller leaves reset with the clock running, so STATUS
reads 0x10 after a reset until the clock first stops, 17 edges after the
core leaves reset unless a timeslot arrives. An APB reset while the clock is
stopped acts on the APB side only (section 6.2) and leaves the core clock
stopped. With ``scan_en`` high the gate is open, so scan shift clocks every
register.
