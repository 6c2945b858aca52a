# Geranium-JD

Geranium-JD is the uplink joint detector of one TD-SCDMA carrier, built for
IHP SG13G2 at 120 MHz. It takes the chips of one timeslot from two receive
branches, estimates the channels of the own cell and two neighbor cells from
the midamble, builds the combined response of up to 24 codes, and solves the
block-Toeplitz system by a block Cholesky factor. The own-cell soft symbols
leave on the east port toward the channel decoder. The block is one flat
level, `geranium_jd`, with 14 SRAM macros.

![Routed layout, run r12: macros blue, flip-flops orange, logic green, clock cells red](runs/r12_route.png)

## Status

Nothing is signed off. The block of record is run r12: the full outline
(3,580.32 x 2,385.18 um) from synthesis to GDS with the ECO stage, built
from commit 35d02f4 (RTL of commit aea81be, frozen). Its sign-off run
covered every check except coverage and mutants, which ran in CI on the
same RTL, and drc, which had not finished when these figures were written
(it passed on r09). Figures come from r12 unless a row says otherwise;
runs/r12_route.rst records it.

Closed:

- Specification, interface and review table (doc/), bit-true model with a
  floating-point reference, and eight generated bench cases.
- Full-size RTL at four lanes, bit-exact to the model: lock, design, size
  (92,574 logic cells against a bar of 186,000), bench (12 runs), coverage (99.1% of
  lines, 98.5% of branches, in CI since the freeze), mutants (28 of 30 and
  19 of 20, in CI).
- On r12 these checks pass: structure, crossings, placement, equiv,
  gatesim, grid, macros, routing (no open, no router violation), antenna
  (no net left), parasitics, corners, power, constrained, exceptions and
  sdc, ir (static drop within 2% per rail at the chip strap crossings) and
  lvs.
- Scan: eight chains on clk of 1,468 to 1,469 flops and one on pclk of 88,
  stitched by location, none ending on a synchronizer's first stage. The
  scan-shift simulation flushes every chain of the routed netlist.
- Clock tree: a hand-placed sg13g2_buf_16 trunk fixed between the supply
  straps (pin buffer, root, H to 16 taps), the tree builder only below the
  taps and gates, one clock gate on every branch, a balance stage that
  delays early gates, and corrections after the tree (taps drive their
  first level, no clock net over 8 loads, a buffer behind each gate that
  drives a macro). Skew over every register and macro clock pin is
  0.449 ns (slow) and 0.274 ns (fast), and the earliest macro is 0.244 ns
  ahead of the registers' mean (check_clocks on sign-off's parasitics).
- The four-state reset simulation shows no unknown control output after
  reset on the routed netlist.
- Global routing with no overflow, antenna repair, fill without decap,
  detailed routing with no violation, the ECO stage (repair, reroute,
  antenna rounds) and GDS.
- The hand-off views were written from r09 by `make views`; they have not
  been written from r12.

Open (each is a row of signoff/pending):

- Setup: func slow misses by 0.551 ns at 295 endpoints (TNS -44.1 ns),
  worst from the broadcast's chain_pick to a lane's digit register. The ECO
  stage read -0.099 ns on the nominal extraction, but sign-off's slow
  corner takes the capacitance times 1.12, which the stage must use next.
- Hold: one endpoint at fast misses by 0.032 ns (a memory's read-capture
  register into a response-builder scan input).
- Electrical: 66 slew, 21 capacitance and 4 fanout pins at the slow
  corner, on long nets and on buffers that the ECO stage inserted.
- Clock slew: one register clock pin at 196.81 ps at the typical corner
  against 150 ps.
- rtl: scale_mask_3[7:8] of each lane and bit 7 of the estimator's SB
  address are flip-flops without reset that always load 1. Synthesis
  replaces them with a constant, while the check starts them at 0, so
  1,024 lane registers (result and slot) and address bit 7 of the four SB
  macros fail. Registering only the live bits is an RTL
  change with this report as its reason; it is not made yet. The
  correlator accumulators, whose names synthesis flattens, are proved by
  behaviour ([[retimed]]).
- Clock insertion delay is 3.333 ns at the slow corner (limit 3.0 ns), at
  the sequencer's solution-vector requests.
- Utilization is 43.22% (limit 43%), after 477 hold buffers of the ECO.
- Idle power is 20.0% of busy power (limit 15%): 17.6 mW in the idle
  window against 87.8 mW. The free-running branches, the always-on gates
  of the 14 macros and the trunk stay active; stopping them is an RTL
  change that is not made yet.
- The trunk carries no double-width rule: global routing did not converge
  with it on the full outline (r12).
- Two mutants and one control mutant survive without a test: the
  estimator's write-data constant bit 57, the sequencer's chain_row without
  reset, and the chain counter compare at 10.
- The channel estimator of the plan, a sign-add correlator, leaves about
  3.8% symbol errors in the 24-code workload with neighbors at -10 dB, for
  fixed and floating point alike (the model's report).
- The second revision is not started.

The design is one level, so flat timing across a hierarchy does not apply.

## RTL freeze

The RTL was frozen at commit aea81be. From there an RTL change needs a
reason from a report, a review or a failing test. Coverage runs in CI from
the freeze. The changes since the freeze, all in commit 3ab1e1b, and their
reasons:

| Change | Reason |
|---|---|
| Root gate stops the core clock when no timeslot is in flight; wake controller; STATUS.CLOCK; awake gate for the always-on units | r12 idle-power report: 20.0% of busy power against 15%; design review R15 to R24 |
| Lane scale_mask_3 bits 7 to 9 and bit 7 of the estimator's SB address become constants | r12 rtl report: un-reset flip-flops that always load 1 fail to pair (1,024 lane registers, A_ADDR[7] of four SB macros) |
| The sequencer's SB and SV request registers get always-enabled gates of their own | r12 clock report: insertion delay 3.333 ns at sv_req[128], on a free branch spanning 2.5 mm |

## ECO

Repair left after routing runs as `make eco` (flow/eco.tcl) on a copy of
the routed database in a variant of its own. Each round times the block on
parasitics extracted with the kit's OpenRCX rules in a process of its own
(flow/extract.tcl), repairs slew, capacitance, setup and hold by adding,
moving and resizing cells with the clock tree held, removes the wires of
every touched net and routes them again. Antenna diodes follow in up to
three rounds, then fill, and the flow's final report and GDS. The stage
fails if a net is left without wires. Runs r11 and r12 record it.

## Targets

The targets of the specification are listed against the measured figures
in the following table. Each figure names the run that produced it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cycles per timeslot, 24 codes | at most 78,000 | 71,628 | bench workload, r12 sign-off |
| Core clock, slow corner | 8.333 ns, WNS >= 0 | -0.551 ns, 295 endpoints | r12 sign-off |
| Hold, every corner | WNS >= 0 | -0.032 ns, 1 endpoint (fast) | r12 sign-off |
| APB clock | 20 ns | no failing pclk path | r12 sign-off |
| Scan shift | 25 MHz, chains within 10% | 1,468-1,469 and 88, flushed | r12 |
| Clock insertion delay | at most 3.0 ns | 3.333 ns slow, 1.532 ns fast | r12 |
| Clock skew | at most 0.6 ns | 0.449 ns slow, 0.274 ns fast | r12 |
| Macro clock advance | at most 0.25 ns | 0.244 ns | r12 |
| Idle power | at most 15% of busy | 20.0% (17.6 of 87.8 mW) | r12 |
| Static IR drop | at most 2% per rail | passes | r12 sign-off |
| Utilization | 43% | 43.22% | r12 |
| Outline | 1.5:1 at 43% | 3,580.32 x 2,385.18 um | r11 area |
| Logic cells | planned 93,000, bar 186,000 | 92,574 | r12 sign-off |
| Second revision | 48% utilization | not started | . |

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

The own checks are `check-clocks`, `utilization`, `idle-power`,
`scan-shift` and `reset-sim`, each with a `-bad` target that shows it
failing on a bad input from tests/cases.

The test command, which CI runs through `.ci/run`, is:

    signoff run signoff/geranium_jd.toml --only lock,design,bench,coverage,mutants
