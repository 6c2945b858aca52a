# Geranium-JD

Geranium-JD is the uplink joint detector of one TD-SCDMA carrier, built for
IHP SG13G2 at 120 MHz. It takes the chips of one timeslot from two receive
branches, estimates the channels of the own cell and two neighbor cells from
the midamble, builds the combined response of up to 24 codes, and solves the
block-Toeplitz system by a block Cholesky factor. The own-cell soft symbols
leave on the east port toward the channel decoder. The block is one flat
level, `geranium_jd`, with 14 SRAM macros.

![Routed layout, run r14: macros blue, flip-flops orange, logic green, clock cells red](runs/r14_route.png)

## Status

Nothing is signed off. The block of record is run r14: the full outline
(3,580.32 x 2,385.18 um) from synthesis to GDS with the ECO stage, built
from commit 5f0a994 (gate branches of at most 300 registers, taps driving
their gates, shared ties, the Metal5 trunk rule, three ECO rounds). Its
sign-off run covered every check; drc takes over an hour and is reported
in runs/r14_route.rst as far as it had run. Figures come from r14 unless a
row says otherwise; runs/r14_route.rst records it.

Closed:

- Specification, interface and review tables (doc/), bit-true model with a
  floating-point reference, and eight generated bench cases.
- Full-size RTL at four lanes, bit-exact to the model: lock, design, size
  (92,224 logic cells against a bar of 186,000), bench (12 runs, observing
  the ports only), coverage, mutants (two survivors, listed below).
- On r14 these sign-off checks pass: structure, placement, bench, equiv,
  crossings, coverage, corners, grid, constrained, exceptions, sdc,
  macros, power, gatesim, mutants, ir and rtl (every register pairs; 3 of
  41,418 compare points, in the reciprocal root, rest on 20,000 random
  cycles, not a proof).
- Setup passes in both modes at every corner (it missed by 0.051 ns in
  r13): +0.0476 ns at the slow corner, within 1 ps of the ECO stage's
  last slack (+0.048 ns).
- Utilization is 43.04%, 43% in whole percent (r13: 43.57%): ties are
  shared by location, 2,316 tie-high cells for 9,635 pins.
- Clock tree: no gate clocks more than 300 registers, so no branch is more
  than three levels below its gate, and taps drive their gates directly.
  On the ECO stage's first extraction the latest register was at 2.757 ns
  (r13: 3.434 ns on the same extraction). pclk reads 1.0 ns at the slow
  corner now that the balance traces each gate to its port (r13: 3.584 ns).
- Idle power: 3.30% of busy power (3.08 mW in the workload's idle window
  against 93.2 mW), limit 15%. The core clock stops at a root gate when
  no timeslot is in flight (Interface Specification, section 7).
- Scan: the scan-shift simulation flushes every chain of the routed
  netlist, and the four-state reset simulation shows no unknown control
  output after reset (both on r14).
- drc passed on r13's layout (its own sign-off run, 67 minutes).
- Global routing with no overflow and the Metal5 trunk rule, detailed
  routing with no violation, the ECO stage and GDS.

Open (each is a row of signoff/pending):

- Trunk opens: the ECO's last antenna rounds put diodes on 8 trunk nets and
  routed them again under the Metal5 rule, which left each in two pieces
  (lvs, routing and parasitics fail on them; the routed database before the
  ECO had them whole). The next run keeps diodes off the trunk nets.
- Hold: -0.0086 ns at the fast corner at 3 endpoints from rx_data, whose
  port budget follows the earliest register while the slot writer's
  branch arrives 0.16 ns later.
- Electrical: 15 slew, 14 capacitance and 4 fanout pins at the slow corner
  (long nets behind weak gates, macro A_DOUT pins on long wires, repair's
  load_slew buffers whose loads include antenna diodes), and one macro BIST
  pin's slew at fast and typical.
- Antenna: one net at a ratio of 230.5 on Metal5 (limit 200).
- Clock slew: 158.92 ps at the typical corner at 3 pins of the sequencer's
  SV request branch (limit 150 ps).
- Clock insertion delay is not measured on sign-off's parasitics while 8
  trunk nets are open; check_clocks fails rather than time a clock net
  with partial parasitics.
- Two mutants survive that no test at the ports can see: the sequencer's
  issue_q_valid, which is never reset, and bit 57 of the estimator's
  reconstruction store (a zero-extension bit that nothing reads, outside
  every layout of the Design Specification, section 5.2).
- The channel estimator of the plan, a sign-add correlator, leaves about
  3.8% symbol errors in the 24-code workload with neighbors at -10 dB, for
  fixed and floating point alike (the model's report).
- The hand-off views have not been written from r14, and runs/signoff.csv
  still holds r09's figures; `signoff run --record` follows the closing
  run.
- The second revision is not built. Its scripts are in place, and its plan
  was reviewed (design review N1 to N9): the strip now comes from the east
  zone alone.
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
the routed database in a variant of its own. Antenna diodes come first.
Each of three rounds then times the block on parasitics extracted with the
kit's OpenRCX rules and sign-off's via resistances in a process of its own
(flow/extract.tcl), with the capacitance scaled per corner as sign-off
scales it (1.12 slow, 0.88 fast). The first round delays, on that
extraction, each clock gate branch more than 0.2 ns ahead of the latest of
its clock. Each round repairs slew, capacitance, setup
and hold by adding, moving and resizing cells with the clock tree held,
removes the wires of every touched net and routes them again. Antenna
rounds, fill, the flow's final report and GDS follow. The stage fails if a
net is left without wires, but not if a net is left in pieces (run r14,
section Status). Runs r11 to r14 record it; on r13 its last slack lay
within 1 ps of sign-off's.

## Targets

The targets of the specification are listed against the measured figures
in the following table. Each figure names the run that produced it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cycles per timeslot, 24 codes | at most 78,000 | 71,628 | bench workload, r14 sign-off |
| Core clock, slow corner | 8.333 ns, WNS >= 0 | +0.048 ns | r14 sign-off |
| Hold, every corner | WNS >= 0 | -0.0086 ns at fast, 3 endpoints from rx_data | r14 sign-off |
| APB clock | 20 ns | no failing pclk path | r14 sign-off |
| Electrical, every corner | no pin over its limit | 15 slew, 14 capacitance, 4 fanout (slow) | r14 sign-off |
| Clock slew, typical | at most 150 ps | 158.92 ps at 3 pins | r14 sign-off |
| Scan shift | 25 MHz, chains within 10% | every chain flushed | r14 |
| Clock insertion delay | at most 3.0 ns | not measured (8 trunk nets open); 2.757 ns on the ECO's first extraction | r14 |
| Clock skew | at most 0.6 ns | not measured (8 trunk nets open) | r14 |
| Macro clock advance | at most 0.25 ns | not measured (8 trunk nets open) | r14 |
| Idle power | at most 15% of busy | 3.30% (3.08 of 93.2 mW) | r14 |
| Static IR drop | at most 2% per rail | passes | r14 sign-off |
| Utilization | 43% in whole percent | 43.04% | r14 |
| Outline | 1.5:1 at 43% | 3,580.32 x 2,385.18 um | r11 area |
| Logic cells | planned 93,000, bar 186,000 | 92,224 | r14 sign-off |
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
