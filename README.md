# Geranium-JD

Geranium-JD is the uplink joint detector of one TD-SCDMA carrier, built for
IHP SG13G2 at 120 MHz. It takes the chips of one timeslot from two receive
branches, estimates the channels of the own cell and two neighbor cells from
the midamble, builds the combined response of up to 24 codes, and solves the
block-Toeplitz system by a block Cholesky factor. The own-cell soft symbols
leave on the east port toward the channel decoder. The block is one flat
level, `geranium_jd`, with 14 SRAM macros.

![Routed layout, run r16: macros blue, flip-flops orange, logic green, clock cells red](runs/r16_eco.png)

## Status

Nothing is signed off. The block of record is run r16: run r14's routed
database (the full outline, 3,580.32 x 2,385.18 um, flow of commit
5f0a994) taken through two passes of the ECO stage, the first with the
stage of commit bcc8e45 and the second with that of commit 7797dd5
(runs/r16_eco.rst). `make eco` at the head runs one pass of the later
stage, which has not yet been run end to end from a clean build. Figures
come from r16 unless a row says otherwise.

r16's sign-off run (`signoff run ... -D variant=r16eco2`, every check)
left two electrical pins open and no other item; its other FAIL lines were
the pending rows of r14 under which nothing failed any more, now removed.
Its drc and rtl checks had not finished when this status was written
(drc passed on r13's layout in a run of its own, 67 minutes; rtl passed on
r14).

Closed:

- Specification, interface and review tables (doc/), bit-true model with a
  floating-point reference, and eight generated bench cases.
- Full-size RTL at four lanes, bit-exact to the model: lock, design, size
  (92,224 logic cells against a bar of 186,000), bench (12 runs, observing
  the ports only), coverage, mutants (two survivors, listed below).
- On r16 these sign-off checks pass: structure, placement, bench, equiv,
  crossings, coverage, corners, grid, constrained, exceptions, sdc,
  macros, power, gatesim, mutants and ir. Antenna, parasitics,
  slack, clocks, routing and lvs pass in every item but the stale pending
  row of r14 that each still carried in that run.
- Timing: setup +0.0499 ns at the slow corner and hold +0.0689 ns at the
  fast corner, both modes and every corner passing, within 1 ps of the
  ECO stage's last figures (+0.050 and +0.069 ns). r14's hold misses at
  the rx_data ports are gone: the stage now reads the port budgets again
  once the branches are balanced.
- Clock tree (own check on sign-off's parasitics): clk insertion delay
  2.772 ns at slow and 1.230 ns at fast (limit 3.0 ns), skew 0.468 and
  0.243 ns (limit 0.6 ns), the earliest memory 0.166 ns ahead of the
  register mean at slow (limit 0.25 ns); pclk 1.005 ns. Clock slew passes at the typical corner (r14:
  158.92 ps on the SV request branch).
- Routing: no open net, no antenna net. The ECO stage checks each of its
  extractions for nets in pieces and routes such nets again; 18 of the 33
  trunk nets keep the Metal5 rule (Design Specification, section 9.1).
- Idle power: 3.29% of busy power (3.074 mW in the workload's idle window
  against 93.357 mW), limit 15%.
- Utilization 43.04%, 43% in whole percent.
- Scan: the scan-shift simulation flushes every chain of the routed
  netlist, and the four-state reset simulation shows no unknown control
  output after reset. Each own check fails on its bad input.

Open (each is a row of signoff/pending):

- Electrical, two pins: memory 8's A_DOUT[27] at 64.74 fF at the slow
  corner (limit 64; the ECO stage's extraction read it under 64), and a
  fanout of 9 at clkbuf_0_u_response_builder.g_gate[2].u_clock_gate.gclk
  (limit 8), which the stage's own clock-slew split caused. The stage now
  holds memory outputs to 95% of their limit and splits such a clock net.
  A third pass with these changes (on r16's result) mended 5 memory
  outputs and the clock net, and stopped in its last antenna rounds when
  a diode was to join a held clock net; the stage now lets the clock tree
  go for its antenna rounds, and that pass is the next run.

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
- The hand-off views have not been written from r16, and runs/signoff.csv
  still holds r09's figures: r16's sign-off run writes it (--record) when
  it ends, which it had not at this commit.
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
| Core clock, slow corner | 8.333 ns, WNS >= 0 | +0.0499 ns | r16 sign-off |
| Hold, every corner | WNS >= 0 | +0.0689 ns (fast) | r16 sign-off |
| APB clock | 20 ns | no failing pclk path | r16 sign-off |
| Electrical, every corner | no pin over its limit | 1 capacitance pin (64.74 fF against 64), 1 clock fanout pin (9 against 8) | r16 sign-off |
| Clock slew, typical | at most 150 ps | passes | r16 sign-off |
| Scan shift | 25 MHz, chains within 10% | every chain flushed | r16 |
| Clock insertion delay | at most 3.0 ns | 2.772 ns slow, 1.230 ns fast | r16, own check on sign-off's SPEF |
| Clock skew | at most 0.6 ns | 0.468 ns slow, 0.243 ns fast | r16, own check |
| Macro clock advance | at most 0.25 ns | 0.166 ns | r16, own check |
| Idle power | at most 15% of busy | 3.29% (3.074 of 93.357 mW) | r16 |
| Static IR drop | at most 2% per rail | passes | r16 sign-off |
| Antenna, opens, lvs | none | none | r16 sign-off |
| DRC | none | not finished on r16; passes on r13 | r13 sign-off |
| Utilization | 43% in whole percent | 43.04% | r16 |
| Outline | 1.5:1 at 43% | 3,580.32 x 2,385.18 um | r11 area |
| Logic cells | planned 93,000, bar 186,000 | 92,224 | r16 sign-off |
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
| `make narrow FULL=V` | the second revision from the full outline's variant V (run to global route only) |
| `make pin-order FULL=V` | east pin order of both revisions side by side, and its `-bad` twin |

The own checks are `check-clocks`, `utilization`, `idle-power`,
`scan-shift` and `reset-sim`, each with a `-bad` target that shows it
failing on a bad input from tests/cases.

The test command, which CI runs through `.ci/run`, is:

    signoff run signoff/geranium_jd.toml --only lock,design,bench,coverage,mutants
