.. ============================================================================
.. design_review.rst : faults found in the plan and their cover
.. ============================================================================

===========================
Geranium-JD Design Review
===========================

1 Scope
=======

The plan was reviewed against the requirements before design work, by
working concrete cases through it. A second reading of the plan added four
cases (R11 to R14). Each row below gives the failing case, its severity, the
fix now in the Design Specification or the Interface Specification, and the
test or run that covers it.

2 Findings
==========

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - The Gram step needs five bank reads a cycle. T0[k][l] sums over samples, so the broadcast b_k changes every cycle as well as the four b_l. Four CR banks give four values, so each step takes two cycles (+8,900 cycles).
     - serious
     - The response builder writes a copy of each response into the FG banks, which gives the broadcast operand.
     - bench run workload (24 codes), FIGURE slot_cycles against 78,000
   * - R2
     - The Cholesky column loop took 13 cycles and scaled four elements a cycle, so a 24-element column was written at cycle 17.
     - serious
     - Pivot at cycle 0, reciprocal root in 1-5, broadcast at 6, eight elements a cycle, last write at cycle 12.
     - assertion in solver_sequencer on every column step, in every bench run
   * - R3
     - One code list cannot serve back-to-back slots: TS1 (16 codes) still drains when the host writes TS2's list (8 codes), and TS1 drains 352 symbols instead of 704.
     - serious
     - Per-slot configuration is copied per slot buffer at chip 863, and each slot is solved with its own copy.
     - bench run backtoback (three code lists, sym_ready backpressure)
   * - R4
     - The second estimation pass needs the other cells' windows rebuilt (65,536 sign-adds), and 300,000 lane operations in series would take 85,000 cycles.
     - serious
     - Estimation counted on the configured lags only, and the whole schedule is counted by the model.
     - model schedule count; bench run workload, FIGURE slot_cycles
   * - R5
     - The bridge toggles fall out of step after a one-sided reset, and the core performs a held write a second time.
     - serious
     - Four-phase handshake with holding registers without reset. The core side accepts a request only after it has seen the request low. The APB side ends an access with apb_pslverr on the synchronized core reset.
     - bench runs core_reset and apb_reset, every phase of a read and a write
   * - R6
     - A repeated code or an all-zero slot gives a zero or negative pivot, and every symbol of the slot is wrong without status.
     - serious
     - LOADING is added to the diagonal of T0, and a pivot below 64 is clamped and flagged in STATUS.PIVOT.
     - bench run pivot (repeated code, all-zero slot, STATUS.PIVOT)
   * - R7
     - A core reset while sym_ready is low cuts a slot without a mark, and the decoder frames 1,004 symbols as one slot.
     - minor
     - sym_first on the east port. After a core reset chips are dropped until rx_first.
     - bench run core_reset (reset during output backpressure)
   * - R8
     - A 0.6 ns advance of the macro clocks plus the register spread exceeds the skew limit, and the macro hold at a realistic slew is 1.11 ns.
     - serious
     - Skew counts macro clock pins. The advance is at most 0.25 ns, and about 1,300 delay cells are budgeted for macro input hold.
     - check_clocks over every register and macro clock pin at both corners (runs record r09: earliest macro 0.194 ns ahead); sign-off hold at both corners (r09: 7 and 30 endpoints miss, repaired by the ECO stage)
   * - R9
     - A stock tree gives about 3.5 ns of insertion delay to the farthest sink (3,060 um).
     - serious
     - Hand-placed trunk of sg13g2_buf_16 about every 600 um on Metal5 and TopMetal1, budgeted at 2.3 ns.
     - check_clocks on the routed design (runs record r09: 3.218 ns at the slow corner, over the limit)
   * - R10
     - A 32-lag correlator needs about 7,600 cells, not 3,500.
     - minor
     - Estimator budgeted at 7,000 cells, total about 35,000. The first synthesis gave about 18,000 for the estimator and about three times the plan in all, and the Design Specification's unit table now carries the measured counts.
     - cell count at the first synthesis, runs record r01
   * - R11
     - The second estimation pass subtracts the wanted signal. Rebuilt from all 128 lags of a cell, the other cells' reconstruction returns about the whole received midamble, and a neighbor's single tap of 1 comes out near 0.
     - serious
     - Only taps at or above THRESHOLD are rebuilt, the first 16 of each cell and branch in lag order (Design Specification 4.3).
     - bench run neighbor; the model's check of the windows against the transmitted channel
   * - R12
     - The midamble is never removed from the chips that the matched filter reads next to it. One code with taps at lags 0 and 8 gets eight midamble chips into a symbol energy of 32.
     - serious
     - The midamble is rebuilt from the selected second-pass taps and removed from chips 352 to 366 and 496 to 510 (Design Specification 4.5).
     - bench run midamble; the model's error with and without the removal
   * - R13
     - The clock trunk has unequal taps and mixes gated and ungated branches. The sequencer is clocked at about 1.0 ns and gated slot-writer registers at 2.3 ns, 1.3 ns of skew.
     - serious
     - The trunk is balanced for equal arrival at every tap at both corners, and every ungated branch gets an always-enabled clock gate that matches the gated branches.
     - check_clocks at both corners (runs record r09: skew 0.561 ns slow and 0.281 ns fast)
   * - R14
     - An rx_first in mid-slot was undefined. A writer that counts 864 chips misaligns every later slot by 364 chips.
     - serious
     - rx_first always restarts the buffer at chip 0 and discards the partial slot with STATUS.RESTART (Interface Specification 3.2).
     - bench run framing (rx_first early, late, missing, and with chip 863)

3 Core clock stop
=================

Run r12 measured idle power at 20.0% of busy power against the limit of
15%, so the plan was changed to stop the core clock at a gate at the root of
the tree while no timeslot is in flight (Design Specification, section 9.1,
and Interface Specification, section 7). The changed plan was reviewed
against the requirements alone before the RTL was written. The findings are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R15
     - An APB write while the clock is stopped is lost if the register file passes it to a stopped unit as a pulse, a sticky bit or a clocked read.
     - serious
     - None needed: the register file drives the stopped units only with levels (the configuration and its per-slot copies), and every read comes from always-on registers or the held outputs of stopped ones. The Interface Specification, section 7, states this.
     - bench run idle (configuration written while stopped is used by the next timeslot)
   * - R16
     - The plan did not show that 15% is met: nothing in it estimated what stays on.
     - minor
     - The r12 idle window split by unit: with the root gate closed about 1.5 mW remains, about 2% (Design Specification, section 9.2).
     - idle_power on the closing run
   * - R17
     - A power tool that gives clock pins the SDC's rate would count a stopped tree as running.
     - minor
     - The idle-power script takes every pin's activity from the simulation of the routed netlist and reads no clock from the constraints.
     - idle_power (annotated share printed; it fails on swapped windows)
   * - R18
     - The always-on and gated halves share no clock path below the root, and a gate's delay does not track a buffer's over the corners.
     - serious
     - A second gate at the root, enable tied high, clocks the always-on units, so both halves start with the same cell.
     - check_clocks at both corners and modes; sign-off hold at every corner
   * - R19
     - The root gate's enable comes from a leaf register about 3 ns late and must reach the root within the cycle; a drive-1 gate may not drive the trunk.
     - timing risk
     - The gate is fixed at the root beside the root buffer, which it alone drives. The enable path is timed by the gate cell's setup and hold checks on GATE.
     - sign-off slack at both corners
   * - R20
     - The wake controller's run flag is set asynchronously by the core reset, so it changes at the root gate without timing.
     - minor
     - Kept: like every register of the core it resets asynchronously. The change happens only while the whole core is in reset, and a runt pulse then reaches only registers held in reset.
     - four-state reset simulation of the routed netlist
   * - R21
     - A source that holds rx_valid high while rx_ready is low, or offers filler ahead of rx_first, kept the clock running forever.
     - serious
     - Only a chip accepted with rx_first starts the clock; an open timeslot, a pending write, BUSY, QUEUED and sym_valid keep it running.
     - bench run idle (rx_valid held with CONTROL.ENABLE at 0)
   * - R22
     - The stop count was stated as 16 cycles, while the gated units get 17 edges after the last active cycle.
     - minor
     - The Interface Specification, section 7, states 17 edges and the reset value of STATUS while the clock runs after a reset.
     - bench check of every clk edge against the ports' activity, in every run
   * - R23
     - One offset of rx_first after the stop does not cover the closing edge.
     - minor
     - rx_first is offered at each edge around the stop.
     - bench run idle
   * - R24
     - The wake rule left out what an integrator needs: port latency, the stop latency, APB at any time, clk needed for APB, reset while stopped.
     - minor
     - The Interface Specification, section 7, covers each.
     - .

4 Second revision
=================

The narrowing plan (Design Specification, sections 9 to 11, with the
floorplan hooks as they stand after run r13) was reviewed against the
requirements alone before the first narrow run. The findings are listed in
the following table. The cover column names the run or check that is to
show each fix. Run n19d's sign-off and own checks (record of run n19,
section 5) ran the covers of N1 to N8, each passing: the narrow floorplan
check passed on its placement (the SV strips at their full-outline x, the
east zone 263.2 um wide against its floor of 150 um; the check measured
the SV strips from the east edge until this run showed it), the
sign-off's grid check passed, the held width and the
utilization of 47.97% passed, check_clocks measured 2.732 ns of insertion
delay at slow, equiv passed against the full outline's synthesis
netlist, the static IR run passed on feed points generated from its own
placement, the pin order check passed with keep-east-y, and the die area
goal passed. N9's cover, the release run, has not run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - N1
     - The SV strips move west with the east edge and leave a slot 34.26 um wide and 784.5 um deep against FG1 and FG3, where no VSS strap crosses, so a cell or trunk buffer placed there has no VSS supply. The strip also comes out beside the crossbar, while the east zone (1.51 mm2) holds only the symbol output.
     - serious
     - Keep the SV strips at their full-outline x and take the strip from the east zone, which becomes 276.66 um wide at a core width of 3,224.16 um. Guard the east zone's width instead of the strips' distance.
     - narrow floorplan check and check_power_grid with the standard cells placed
   * - N2
     - The narrow width is taken again from every full-outline run. One site column is 549.5 um2 of cell area at 48%, so a few hold buffers move the die, the east pins and the straps.
     - serious
     - Take the width once from the signed-off full outline and hold it in the narrow configuration and its goal. The width script then only checks that the held width still gives 48%.
     - narrow floorplan check against the held width
   * - N3
     - The utilization check is one-sided: a narrow database left at full width (43%) passes a limit of 48%.
     - minor
     - Check the narrow layout's own figure in whole percent against 48 from both sides.
     - utilization on the narrow routed database
   * - N4
     - The shorter die saves about 0.06 to 0.12 ns of trunk and feed, and the lane subtree does not move, so the narrow outline cannot meet 3.0 ns of insertion delay on its own.
     - serious
     - Close the insertion delay on the full outline first (gate branches of at most 300 registers, taps driving their gates directly) and build the narrow outline from that netlist.
     - check_clocks on the narrow routed database, both corners
   * - N5
     - The narrow netlist is written from the full outline's global-placement database, while its width comes from the database after the ECO stage, so a change between the two is lost, and the reference of its equivalence proof is not stated.
     - serious
     - Take the netlist and the width from one full-outline run. The netlist after scan stitching is the start, and equivalence is proved against the full outline's synthesis netlist.
     - narrow sign-off equiv
   * - N6
     - The trial's VSS feed points (655) do not come to whole straps (43 x 15 + 10), so one strap is cut short, and the feed points were written from a trial floorplan.
     - minor
     - Write the feed points from the narrow placed database in the same build, and find the short strap before the IR run.
     - narrow static IR run
   * - N7
     - The pin order check holds the east pins' y only with its keep-east-y option.
     - minor
     - The narrow sign-off target runs the check with that option.
     - pin order check between the two final layouts
   * - N8
     - The narrow core (1.35:1) is outside the full outline's aspect ratio, and its outline is not stated as its own goal.
     - minor
     - The narrow configuration carries its own die area goal, with the reason that the strip comes off the east edge at unchanged height.
     - narrow sign-off goals
   * - N9
     - Views and sign-off of the second revision, its idle power on its own layout and the build order are not planned.
     - minor
     - make signoff builds both revisions side by side, the narrow outline from the full outline's stitched netlist, and signs off each, the narrow one once the full outline's final layout is there to compare with; make writes the views of each.
     - release run

5 Budgets found consistent
==========================

The trial core and the narrowing to 48%, the pin counts on each edge, the
memory capacities, the macro read path and the static IR drop were
recomputed and found consistent. The idle power estimate of the plan (about
6%) was not: run r12 measured 20.0% (section 3).

For the second revision, the width (3,224.16 um from run r12's area, at
47.9997%), the spine height, the west, north and east pin spans, the
clock feed (shorter, never longer, since the root stays east of the clk
pin), the drop on the Metal1 rails fed from one end (about 0.25 mV against
21.6 mV) and the supply of the SV strips were recomputed and found
consistent.

6 Clock buffer sizing
=====================

The buffer sizing rule, the clock transition limits and the power estimate
(Design Specification, sections 9.1 and 9.2) were reviewed against the
requirements alone, after the tree-stage trials c1 to c4 and before any
routing run. The review worked through a leaf of 8 flip-flops 60 um apart,
a gate driving its branch, the memory branches and macro advance, hold at
the fast corner and the second revision, with figures from the kit's
Liberty tables. Its findings are listed in the following table, with the
fix now in the Design Specification and the run or check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - Leaves were sized on Metal5's wire, but leaf nets route on Metal2 and Metal3. A leaf of 8 flip-flops at a 60 um pitch read 0.11 ns on that estimate and stayed sg13g2_buf_4, and routes at 0.17 to 0.20 ns at the slow corner. At a 90 um pitch the routed leaf reaches 0.173 ns at the typical corner, over sign-off's 150 ps. The ECO stage would size such a leaf up after the balance, moving its registers by about 0.1 ns.
     - serious
     - Leaves are sized on the platform's clock wire with the slow corner's capacitance scale (1.12), the levels above on Metal5.
     - check_clocks at every corner on sign-off's parasitics; sign-off clocks (150 ps at typical)
   * - S2
     - A trunk pin at 0.299 ns passes a slow limit of 0.30 ns and, at a typical-to-slow ratio of 0.84, is 0.251 ns at the typical corner, over its limit of 0.25 ns.
     - minor
     - The slow limit is 0.29 ns, which gives 0.244 ns typical and 0.186 ns fast at the measured ratios.
     - check_clocks at the slow, typical and fast corners
   * - S3
     - sg13g2_buf_8 was said to switch at least 0.03 ns sooner than sg13g2_buf_4 at any load. At 1 fF the rising gap is 0.026 ns at the slow corner and 0.012 ns at the fast corner, and a falling edge shows none.
     - minor
     - The text gives the gap at the loads of the upper levels (0.047 ns at 30 fF, slow corner).
     - none needed (text)
   * - S4
     - With its first buffer beside it, a gate drives 9.9 fF and takes 0.226 ns at the slow corner with a clock slew of 0.19 ns, over the budget's 0.20 ns for the unit gate.
     - minor
     - The unit gate is budgeted at 0.23 ns (total 2.93 ns against 3.0 ns).
     - check_clocks insertion delay on sign-off's parasitics

The review recomputed and found consistent the cell table of section 9.1,
the gate's slew with its first buffer beside it and the need for that
rule (a first buffer 300 um away gives 0.41 ns, as run n19d showed), the
memory clock and its hold (at a clock slew of about 0.056 ns the A_DIN
hold is 1.065 ns, under the 1.11 ns of section 8), the macro advance of
the second revision (about 0.242 ns against 0.25 ns), its insertion
(about 2.87 ns) and skew (about 0.535 ns), hold within a branch at the
fast corner (0.065 ns needed against 0.166 ns allowed; between branches
hold repair closes it as in release 1.0), the per-corner limits for buffer
and gate inputs, and the power table of section 9.2 (a block of 80.6 to
81.7 mW, 82.7 mW with 1 mW of balance buffers).
