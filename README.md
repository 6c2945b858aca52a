# Geranium-JD

Geranium-JD is the uplink joint detector of one TD-SCDMA carrier, built for
IHP SG13G2 at 120 MHz. It takes the chips of one timeslot from two receive
branches, estimates the channels of the own cell and two neighbor cells from
the midamble, builds the combined response of up to 24 codes, and solves the
block-Toeplitz system by a block Cholesky factor. The own-cell soft symbols
leave on the east port toward the channel decoder. The block is one flat
level, `geranium_jd`, with 14 SRAM macros.

![Routed layout, run r18: macros blue, flip-flops orange, logic green, clock cells red](runs/r18_clean.png)

## Status

The full outline, `geranium_jd`, is signed off. Run r19
(runs/r19_clean.rst) is `make signoff` from a clean checkout of commit
3d8aeb6 with an empty build folder, run once to its end: it gives SIGNOFF
PASS for geranium_jd (29 checks passed; lock not applicable in a clone
outside the project's folder), and every own check passes. Its routed
and final databases, DEF and netlist equal r18's byte for byte
(runs/r18_clean.rst), on which
`signoff run signoff/geranium_jd.toml -D variant=r18eco` from the main
checkout gave SIGNOFF PASS with lock included, and so did the same run
with `--release` (build/signoff/r18_release, at commit 3d8aeb6). signoff/pending is empty, and runs/signoff.csv holds
r18's figures (`--record`), which r19 repeats. Figures below come from
r19 unless a row says otherwise.

The second revision, `geranium_jd_narrow`, is not signed off: its flow
from r18's netlist and width (run n18, runs/n18_narrow.rst) routed with
no violation, and its ECO stage reached setup -0.033 ns and hold
+0.081 ns at the start of its fifth and last round, then stopped without
writing a repaired database (section "Open"). Release 1.0 is not
declared.

Closed:

- Specification, interface and review tables (doc/), bit-true model with a
  floating-point reference, and eight generated bench cases.
- Full-size RTL at four lanes, bit-exact to the model: lock, design, size
  (92,224 logic cells against a bar of 186,000), bench (12 runs, observing
  the ports only), coverage, mutants (two survivors, listed below).
- Every sign-off check passes on r19 (lock on r18's equal database, from
  the main checkout): lock, design, size, structure,
  bench, equiv, crossings, antenna, coverage, placement, grid, parasitics,
  electrical, slack, corners, macros, exceptions, constrained, clocks,
  sdc, routing, power, gatesim, lvs, ir, mutants, rtl, drc, goals and
  record.
- Timing: setup +0.047 ns at the slow corner and hold +0.074 ns at the
  fast corner, both modes and every corner passing, equal to the ECO
  stage's last figures.
- Clock tree (own check on sign-off's parasitics): clk insertion delay
  2.802 ns at slow and 1.250 ns at fast (limit 3.0 ns), skew 0.507 and
  0.268 ns (limit 0.6 ns), the earliest memory 0.169 ns ahead of the
  register mean at slow (limit 0.25 ns); pclk 1.005 ns. Clock slew passes
  at the typical corner.
- Routing: no open net, no antenna net, drc clean. 24 of the 33 trunk nets
  keep the Metal5 rule (Design Specification, section 9.1).
- Idle power: 3.29% of busy power (3.075 mW in the workload's idle window
  against 93.401 mW), limit 15%.
- Utilization 43.04%, 43% in whole percent.
- Static IR drop 0.09% on VDD and 0.08% on VSS (limit 2%).
- Scan: the scan-shift simulation flushes every chain of the routed
  netlist, and the four-state reset simulation shows no unknown control
  output after reset. Each own check fails on its bad input.
- Hand-off views of r18 (`make views` on its database and sign-off
  parasitics): GDS, LEF (Metal1 to TopMetal1), Liberty at three corners
  each written alone, netlist, SPEF, SDC of both modes, east pin order.
  The pin table of doc/integration.rst is generated from r18's layout.
- Run r16 (three ECO passes on r14's routing) reached the same state
  earlier in this tree's history and passed every item of every check
  (runs/r16_eco.rst); r18 replaces it as the block of record.

Open:

- The second revision. Its width comes from r18's final area: 3,210.72 um,
  a strip of 369.60 um (Design Specification, section 11), committed in
  the Makefile and derived again from the full outline's final layout by
  `make narrow-width`; its feed points come from its own placement. Its
  flow (run n18) placed, built its tree, global-routed with no overflow
  and routed with no router violation (flow's final report: setup
  -0.743 ns, hold -0.028 ns). Its ECO stage ran twice on that database
  and took the same path both times: round starts at setup -1.467,
  -0.143, -0.118, -0.176 and -0.033 ns. The first run stopped in round 5's
  repair_design (RSZ-0074, a global route that reached 3 of a net's 4
  pins); the second, with that step caught, stopped at the stage's end
  with a Tcl error ("invoked return outside of a proc") whose cause is not
  found. The worst paths left after round 1 pass single-size gates
  (o21ai_1, a21oi_1, a22oi_1) that drive long wires at up to 1.8 ns of
  slew, which the stage's repair did not buffer. A mender for them is in
  the stage (ECO_SLOW_PATHS=1, off by default), untried: its one trial
  was stopped for memory before any of its rounds was timed. The second
  revision's sign-off, own checks, pin order check and views have not run.
- Release 1.0 is not declared: it needs both revisions signed off from one
  clean `make signoff`, which now builds both side by side (about six
  hours on this machine by the stage times of r19 and n18). That target,
  its second-revision checks (narrow-width, narrow-sources-check, each
  with its bad case, run once on n18's files) and the two-revision
  `make views` have not run end to end.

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
Fill, the flow's final report and GDS follow. Runs r11 to r18 record it.

## Targets

The targets of the specification are listed against the measured figures
in the following table. Each figure names the run that produced it: the
full outline's come from run r19, `make signoff` from a clean checkout of
commit 3d8aeb6.

| Target | Specification | Full outline, r19 (3d8aeb6) | Second revision | Source |
|---|---|---|---|---|
| Cycles per timeslot, 24 codes | at most 78,000 | 71,628 | same RTL | bench workload (slot_cycles), r19 sign-off |
| Core clock, slow corner | 8.333 ns, WNS >= 0 | +0.047 ns | -0.033 ns at the ECO stage's last round start (n18), not signed off | sign-off slack; n18 ECO log |
| Hold, every corner | WNS >= 0 | +0.074 ns (fast) | +0.081 ns there (n18), not signed off | sign-off slack; n18 ECO log |
| APB clock | 20 ns | no failing pclk path | not run | sign-off slack |
| Electrical, every corner | no pin over its limit | none | not run | sign-off electrical |
| Clock slew, typical | at most 150 ps | passes | not run | sign-off clocks |
| Scan shift | 25 MHz, chains within 10% | every chain flushed | not run | own check scan_shift |
| Clock insertion delay | at most 3.0 ns | 2.802 ns slow, 1.250 ns fast | not run | own check on sign-off's SPEF |
| Clock skew | at most 0.6 ns | 0.507 ns slow, 0.268 ns fast | not run | own check |
| Macro clock advance | at most 0.25 ns | 0.169 ns | not run | own check |
| Idle power | at most 15% of busy | 3.29% (3.075 of 93.401 mW) | not run | own check idle_power |
| Static IR drop | at most 2% per rail | 0.09% VDD, 0.08% VSS | not run | sign-off ir |
| Antenna, opens, lvs, drc | none | none | not run | sign-off |
| Utilization | 43% (full), 48% (second revision) | 43.04% | 48.00% planned (3,210.72 um core) | own check utilization; Design Specification, section 11 |
| Outline (die) | 1.5:1 at 43% | 3,600.48 x 2,407.86 um | 3,230.88 x 2,407.86 um planned | r11 area; section 11 |
| Logic cells | planned 93,000, bar 186,000 | 92,224 | same netlist | sign-off size |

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
| `make signoff` | both revisions side by side to GDS, `signoff run` on each, then every own check and its bad input (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make signoff-full`, `make signoff-narrow` | the same for one revision |
| `make` | all of that and the hand-off views of both revisions in build/views |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make narrow FULL=V` | the second revision from the full outline's variant V, to its ECO stage |
| `make narrow-width`, `make narrow-sources-check` | the second revision's width and feed points against the full outline's final area and its own placement, each with a `-bad` twin |
| `make pin-table` | the pin table of both revisions for doc/integration.rst |
| `make pin-order FULL=V` | east pin order of both revisions side by side, and its `-bad` twin |

The own checks are `check-clocks`, `utilization`, `idle-power`,
`scan-shift` and `reset-sim`, each with a `-bad` target that shows it
failing on a bad input from tests/cases.

The test command, which CI runs through `.ci/run`, is:

    signoff run signoff/geranium_jd.toml --only lock,design,bench,coverage,mutants
