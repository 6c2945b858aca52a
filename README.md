# Geranium-JD

Geranium-JD is the uplink joint detector of one TD-SCDMA carrier, built for
IHP SG13G2 at 120 MHz. It takes the chips of one timeslot from two receive
branches, estimates the channels of the own cell and two neighbor cells from
the midamble, builds the combined response of up to 24 codes, and solves the
block-Toeplitz system by a block Cholesky factor. The own-cell soft symbols
leave on the east port toward the channel decoder. The block is one flat
level, `geranium_jd`, with 14 SRAM macros.

![Routed layout, run r13: macros blue, flip-flops orange, logic green, clock cells red](runs/r13_route.png)

## Status

Nothing is signed off. The block of record is run r13: the full outline
(3,580.32 x 2,385.18 um) from synthesis to GDS with the ECO stage, built
from commit ffa84d7 (RTL of commit 3ab1e1b, bench of commit 9e9754c). Its
sign-off run covered every check except coverage and mutants, which CI ran
on the same RTL and bench, and drc, which runs on its own and had
not finished when these figures were written (it passed on r09). Figures come from r13 unless a row says otherwise;
runs/r13_route.rst records it.

Closed:

- Specification, interface and review tables (doc/), bit-true model with a
  floating-point reference, and eight generated bench cases.
- Full-size RTL at four lanes, bit-exact to the model: lock, design, size
  (92,487 logic cells against a bar of 186,000), bench (12 runs, observing
  the ports only), coverage, mutants (28 of 30 and 20 of 20, in CI).
- Idle power: 4.62% of busy power (4.12 mW in the workload's idle window
  against 89.1 mW), limit 15%. The core clock stops at a root gate when no
  timeslot is in flight (Interface Specification, section 7); the changed
  plan was reviewed before the RTL (design review R15 to R24), and the
  bench's idle run covers the wake rule.
- On r13 these checks pass: structure, crossings, placement, equiv,
  gatesim, grid, macros, routing, antenna, parasitics, corners, power,
  constrained, exceptions, sdc, ir, lvs, goals, clocks (clock slew at
  typical now passes) and rtl (every register pairs after the RTL fix; 3 of
  41,418 compare points, in the reciprocal root, rest on 20,000 random
  cycles, not a proof). Clocks and rtl failed only on their stale pending
  rows, since removed.
- Hold passes at every corner and mode. The ECO stage times each corner on
  extractions scaled as sign-off scales them, and its last slack
  (-0.051 ns) lies within 1 ps of sign-off's (-0.05124 ns).
- Skew over every register and macro clock pin is 0.449 ns (slow) and
  0.262 ns (fast), and the earliest macro is 0.097 ns ahead of the
  registers' mean (check_clocks on sign-off's parasitics), after the ECO
  balanced the gate branches on the routed block.
- Scan: eight chains on clk of 1,468 to 1,469 flops and one on pclk of 88;
  the scan-shift simulation flushes every chain of the routed netlist. The
  four-state reset simulation shows no unknown control output after reset.
- Global routing with no overflow, detailed routing with no violation, the
  ECO stage and GDS.

Open (each is a row of signoff/pending):

- Setup: func slow misses by 0.051 ns at 3 endpoints (0.068 ns in all),
  the SV1 read path to its capture register, after the ECO balance delayed
  the macro clock by 0.2 ns.
- Electrical: 8 slew, 20 capacitance and 4 fanout pins at the slow corner
  (macro A_DOUT pins on long wires, gates driving wire buffers, and
  repair's own load_slew buffers with 11 loads), and one macro BIST pin's
  slew at fast.
- Clock insertion delay: 3.507 ns for clk at the slow corner (limit
  3.0 ns, r12: 3.333 ns). The lanes set it: each lane gate clocks 1,183
  registers four buffer levels deep, and the root gate added 0.26 ns. The
  next attempt splits each lane over three gates (Design Specification,
  section 9.1). pclk reads 3.584 ns because the ECO balance took the APB
  gates for clk gates; it must trace each gate to its port.
- Utilization is 43.57%, 44% in whole percent (target 43%). 11,539 tie
  cells, one for each flip-flop without reset, take 0.98% of the core;
  sharing them would give about 42.6%.
- The trunk still carries no double-width rule. The rule of r12 on every
  layer failed again on r13's tree (usage 303 against 20 on TopMetal1);
  on Metal5 alone it routed with no overflow, and it goes into the next
  run (Design Specification, section 9.1).
- Two mutants survive that no test at the ports can see: the sequencer's
  chain_row without reset (loaded before every use) and bit 57 of the
  estimator's reconstruction store (a zero-extension bit that nothing
  reads, outside every layout of the Design Specification, section 5.2).
- The channel estimator of the plan, a sign-add correlator, leaves about
  3.8% symbol errors in the 24-code workload with neighbors at -10 dB, for
  fixed and floating point alike (the model's report).
- The hand-off views have not been written from r13; `make views` now
  writes a standalone SDC for each mode.
- runs/signoff.csv still holds r09's figures; `signoff run --record`
  follows the closing run.
- The second revision is not built. Its scripts are in place and tried on
  floorplans: the east pin order check (with its swapped-pin case), the
  narrow core width from the full outline's utilization report, and the
  narrow flow and check targets.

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
the routed database in a variant of its own. Antenna diodes come first.
Each of two rounds then times the block on parasitics extracted with the
kit's OpenRCX rules and sign-off's via resistances in a process of its own
(flow/extract.tcl), with the capacitance scaled per corner as sign-off
scales it (1.12 slow, 0.88 fast). The first round balances the clock gate
branches on that extraction. Each round repairs slew, capacitance, setup
and hold by adding, moving and resizing cells with the clock tree held,
removes the wires of every touched net and routes them again. Antenna
rounds, fill, the flow's final report and GDS follow. The stage fails if a
net is left without wires. Runs r11 to r13 record it; on r13 its last
slack lay within 1 ps of sign-off's.

## Targets

The targets of the specification are listed against the measured figures
in the following table. Each figure names the run that produced it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cycles per timeslot, 24 codes | at most 78,000 | 71,628 | bench workload, r13 sign-off |
| Core clock, slow corner | 8.333 ns, WNS >= 0 | -0.051 ns, 3 endpoints | r13 sign-off |
| Hold, every corner | WNS >= 0 | passes | r13 sign-off |
| APB clock | 20 ns | no failing pclk path | r13 sign-off |
| Electrical, every corner | no pin over its limit | 8 slew, 20 capacitance, 4 fanout (slow) | r13 sign-off |
| Clock slew, typical | at most 150 ps | passes | r13 sign-off |
| Scan shift | 25 MHz, chains within 10% | 1,468-1,469 and 88, flushed | r13 |
| Clock insertion delay | at most 3.0 ns | clk 3.507 ns slow, 1.597 ns fast; pclk 3.584 ns slow | r13 |
| Clock skew | at most 0.6 ns | 0.449 ns slow, 0.262 ns fast | r13 |
| Macro clock advance | at most 0.25 ns | 0.097 ns | r13 |
| Idle power | at most 15% of busy | 4.62% (4.12 of 89.1 mW) | r13 |
| Static IR drop | at most 2% per rail | passes | r13 sign-off |
| Utilization | 43% in whole percent | 43.57% | r13 |
| Outline | 1.5:1 at 43% | 3,580.32 x 2,385.18 um | r11 area |
| Logic cells | planned 93,000, bar 186,000 | 92,487 | r13 sign-off |
| Second revision | 48% utilization | scripts only | . |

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
| `make narrow FULL=V` | the second revision from the full outline's variant V (not yet run) |
| `make pin-order FULL=V` | east pin order of both revisions side by side, and its `-bad` twin |

The own checks are `check-clocks`, `utilization`, `idle-power`,
`scan-shift` and `reset-sim`, each with a `-bad` target that shows it
failing on a bad input from tests/cases.

The test command, which CI runs through `.ci/run`, is:

    signoff run signoff/geranium_jd.toml --only lock,design,bench,coverage,mutants
