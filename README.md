# Geranium-JD

Geranium-JD is the uplink joint detector of one TD-SCDMA carrier, built for
IHP SG13G2 at 120 MHz. It takes the chips of one timeslot from two receive
branches, estimates the channels of the own cell and two neighbor cells from
the midamble, builds the combined response of up to 24 codes, and solves the
block-Toeplitz system by a block Cholesky factor. The own-cell soft symbols
leave on the east port toward the channel decoder. The block is one flat
level, `geranium_jd`, with 14 SRAM macros.

![Routed layout, run r16 (pass 2): macros blue, flip-flops orange, logic green, clock cells red](runs/r16_eco.png)

## Status

Nothing is signed off yet. The block of record is run r16, pass 3: run
r14's routed database (the full outline, 3,580.32 x 2,385.18 um core,
flow of commit 5f0a994) taken through three passes of the ECO stage, with
the stage of commits bcc8e45, 7797dd5 and 91b43e6 (runs/r16_eco.rst).
`make eco` at the head runs one pass of the last stage; a clean build with
it is not yet recorded. Figures come from r16 pass 3 unless a row says
otherwise.

r16 pass 3's sign-off run (`signoff run ... -D variant=r16eco3 --record`,
every check) passed every item of every check, drc and rtl included. Its
verdict was SIGNOFF FAIL only because the pending row for pass 2's two
electrical pins still stood with nothing under it; the row is removed, and
signoff/pending is empty. runs/signoff.csv holds that run's figures.

Closed:

- Specification, interface and review tables (doc/), bit-true model with a
  floating-point reference, and eight generated bench cases.
- Full-size RTL at four lanes, bit-exact to the model: lock, design, size
  (92,224 logic cells against a bar of 186,000), bench (12 runs, observing
  the ports only), coverage, mutants (two survivors, listed below).
- On r16 pass 3 every sign-off check passes: lock, design, size,
  structure, bench, equiv, crossings, antenna, coverage, placement, grid,
  parasitics, electrical (every item), slack, corners, macros, exceptions,
  constrained, clocks, sdc, routing, power, gatesim, lvs, ir, mutants,
  rtl, drc and goals.
- Timing: setup +0.054 ns at the slow corner and hold +0.074 ns at the
  fast corner, both modes and every corner passing, equal to the ECO
  stage's last figures.
- Clock tree (own check on sign-off's parasitics): clk insertion delay
  2.772 ns at slow and 1.230 ns at fast (limit 3.0 ns), skew 0.468 and
  0.243 ns (limit 0.6 ns), the earliest memory 0.169 ns ahead of the
  register mean at slow (limit 0.25 ns); pclk 1.005 ns. Clock slew passes
  at the typical corner.
- Routing: no open net, no antenna net, drc clean. The ECO stage checks
  each of its extractions for nets in pieces and routes such nets again;
  17 of the 33 trunk nets keep the Metal5 rule (Design Specification,
  section 9.1).
- Idle power: 3.31% of busy power (3.087 mW in the workload's idle window
  against 93.374 mW), limit 15%.
- Utilization 43.04%, 43% in whole percent.
- Static IR drop 0.09% on VDD and 0.08% on VSS (limit 2%).
- Scan: the scan-shift simulation flushes every chain of the routed
  netlist, and the four-state reset simulation shows no unknown control
  output after reset. Each own check fails on its bad input.
- Hand-off views of r16 pass 3 (`make views` with its database and
  sign-off folder): GDS, LEF, Liberty at three corners each written
  alone, netlist, SPEF, SDC of both modes, east pin order. The pin table
  of doc/integration.rst is generated from its final layout.

Open:

- Issue 9's bar is `make signoff` from a clean checkout; r16 pass 3 was
  reached by three passes on a routed database, not by one clean build.

Not done, and not a row of signoff/pending:

- Two mutants survive that no test at the ports can see: the sequencer's
  issue_q_valid, which is never reset, and bit 57 of the estimator's
  reconstruction store (a zero-extension bit that nothing reads, outside
  every layout of the Design Specification, section 5.2). A probe that
  hashed every output port and every memory write over the 12 bench runs
  and a 13-slot sweep of 1 to 24 codes found both mutants equal to the
  design at the ports; it is not part of the bench.
- The channel estimator of the plan, a sign-add correlator, leaves about
  3.8% symbol errors in the 24-code workload with neighbors at -10 dB, for
  fixed and floating point alike (the model's report).
- The second revision is not signed off. A trial from r14's netlist
  (strip 369.60 um, core 3,210.72 um wide) placed, built its clock tree
  (latest branch 2.37 ns on the placement estimate) and global-routed with
  no overflow (26.21% usage) before it was stopped; its width is frozen
  only from a signed-off full outline.
- A further change is ready on branch unit-stop and not landed: the core
  clock stops at the unit gates instead of a root gate, which takes one
  clock gate off every clock path. Its RTL passes the bench, and its
  routed branches reached 2.648 ns on the same extraction (r14: 2.757 ns);
  it costs about 1.3 mW of idle power for the running trunk.

The design is one level, so flat timing across a hierarchy does not apply.

## RTL freeze

The RTL was frozen at commit aea81be. From there an RTL change needs a
reason from a report, a review or a failing test. Coverage runs in CI from
the freeze. The changes since the freeze (commit 3ab1e1b, and commit 5f0a994
for the gate branches) and their reasons:

| Change | Reason |
|---|---|
| Root gate stops the core clock when no timeslot is in flight; wake controller; STATUS.CLOCK; awake gate for the always-on units | r12 idle-power report: 20.0% of busy power against 15%; design review R15 to R24 |
| Lane scale_mask_3 bits 7 to 9 and bit 7 of the estimator's SB address become constants | r12 rtl report: un-reset flip-flops that always load 1 fail to pair (1,024 lane registers, A_ADDR[7] of four SB macros) |
| The sequencer's SB and SV request registers get always-enabled gates of their own | r12 clock report: insertion delay 3.333 ns at sv_req[128], on a free branch spanning 2.5 mm |
| No clock gate clocks more than 300 registers: the estimator gets 10 gates in parallel, each lane 4, the response builder 4 and the sequencer's free branch 2, all on their former enables | r13 clock report: insertion delay 3.507 ns; the estimator's gate (2,741 registers) had five buffer levels below it and each lane's (1,183) four |

## ECO

Repair left after routing runs as `make eco` (flow/eco.tcl) on a copy of
the routed database in a variant of its own. Every cell on a trunk net
(the nets with the Metal5 rule) is held in place for the whole stage.
Antenna diodes come first. Each round then times the block on parasitics
extracted with the kit's OpenRCX rules and sign-off's via resistances in
a process of its own (flow/extract.tcl), with the capacitance scaled per
corner as sign-off scales it (1.12 slow, 0.88 fast). Each extraction is
checked for nets in pieces (flow/spef_opens.py, with its bad case in CI),
and an open net is routed again without the trunk rule; the stage stops if
a net opens a second time. The first round delays, on that extraction,
each clock gate branch more than 0.2 ns ahead of the latest of its clock
by buffers below its gate, sizes up or splits clock drivers over 170 ps at
the slow corner, and reads the port budgets again from the balanced tree.
Each round mends at their drivers the slew, capacitance and fanout misses
of its start report, repairs slew, capacitance, setup and hold by adding,
moving and resizing cells with the clock tree held (sg13g2_buf_1 not
used), removes the wires of every touched net and routes them again.
Three rounds are planned, with the diodes of the reroutes placed ahead of
the third; up to two more follow while a round starts with a miss. A net
still over an antenna ratio gets a buffer halfway to its failing pin.
Fill, the flow's final report and GDS follow. Runs r11 to r16 record it.

## Targets

The targets of the specification are listed against the measured figures
in the following table. Each figure names the run that produced it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cycles per timeslot, 24 codes | at most 78,000 | 71,628 | bench workload, r14 sign-off |
| Core clock, slow corner | 8.333 ns, WNS >= 0 | +0.054 ns | r16 pass 3 sign-off |
| Hold, every corner | WNS >= 0 | +0.074 ns (fast) | r16 pass 3 sign-off |
| APB clock | 20 ns | no failing pclk path | r16 pass 3 sign-off |
| Electrical, every corner | no pin over its limit | none | r16 pass 3 sign-off |
| Clock slew, typical | at most 150 ps | passes | r16 pass 3 sign-off |
| Scan shift | 25 MHz, chains within 10% | every chain flushed | r16 pass 3 |
| Clock insertion delay | at most 3.0 ns | 2.772 ns slow, 1.230 ns fast | r16 pass 3, own check on sign-off's SPEF |
| Clock skew | at most 0.6 ns | 0.468 ns slow, 0.243 ns fast | r16 pass 3, own check |
| Macro clock advance | at most 0.25 ns | 0.169 ns | r16 pass 3, own check |
| Idle power | at most 15% of busy | 3.31% (3.087 of 93.374 mW) | r16 pass 3 |
| Static IR drop | at most 2% per rail | 0.09% VDD, 0.08% VSS | r16 pass 3 sign-off |
| Antenna, opens, lvs | none | none | r16 pass 3 sign-off |
| DRC | none | none | r16 pass 3 sign-off |
| Utilization | 43% in whole percent | 43.04% | r16 pass 3 |
| Outline | 1.5:1 at 43% | 3,580.32 x 2,385.18 um | r11 area |
| Logic cells | planned 93,000, bar 186,000 | 92,224 | r16 pass 3 sign-off |
| Second revision | 48% utilization | trial to global route, not signed off | n14t trial |

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | design, bit-exact arithmetic, memories, budgets, clocks, floorplan |
| doc/interface.rst | ports, registers, framing, resets |
| doc/design_review.rst | faults found in the plan and the tests that cover them |
| doc/integration.rst | clocks, pins, power, test and views for the chip |
| runs/runs.rst | table of flow runs and a record of each run that decided something |

## Tools

The project needs the tools of the machine on which it is built: Yosys with
`read_slang`, Verilator 5, Icarus Verilog, OpenROAD and
OpenROAD-flow-scripts (at `$FLOW_HOME`), KLayout, Python 3 with NumPy, the
IHP SG13G2 kit at `$PDK_ROOT`, and the `signoff` command, which is the
project's sign-off.

## Use

| Command | Result |
|---|---|
| `python3 model/gen_cases.py` | regenerates tests/cases from the model |
| `make place` | synthesis, scan, floorplan, power grid and placement |
| `make final` | clock tree, routing, fill, final report and GDS |
| `make eco` | repair on the routed database, final report and GDS |
| `make signoff` | the whole sign-off, then every own check and its bad input |
| `make` | all of that and the hand-off views in build/views |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make narrow FULL=V` | the second revision from the full outline's variant V |
| `make pin-table` | the pin table of both revisions for doc/integration.rst |
| `make pin-order FULL=V` | east pin order of both revisions side by side, and its `-bad` twin |

The own checks are `check-clocks`, `utilization`, `idle-power`,
`scan-shift` and `reset-sim`, each with a `-bad` target that shows it
failing on a bad input from tests/cases.

The test command, which CI runs through `.ci/run`, is:

    signoff run signoff/geranium_jd.toml --only lock,design,bench,coverage,mutants
