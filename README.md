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

Release 1.0, commit 92e2749, is the signed-off release. `make
SIGNOFF_FLAGS=--release` from a clean clone of that commit, with an empty
build folder and nothing else running, rebuilds it: run v1
(runs/v1_release.rst) did so once, both revisions from synthesis to GDS,
`signoff run --release` on each, every own check with its bad input, and
the hand-off views of both revisions. It gives SIGNOFF PASS for
geranium_jd (30 checks passed, lock included) and for geranium_jd_narrow
(31 passed, lock and frozen included), with the release bars, and every
own check passes. Its databases, DEF and netlists equal those of runs
r19n and n19d byte for byte, and its sign-off figures equal theirs, so
the figures below that name r19 and n19d are release 1.0's. The full
outline was first signed off by run r19 (runs/r19_clean.rst), with r19n
adding the notch filler's 3 Metal2 patches, and the second revision by run
n19d (runs/n19_narrow.rst). At commit 92e2749 runs/signoff.csv holds
r18's and n19d's figures (`--record`), which run v1 repeats; at HEAD it
holds r21s's and n21's.

HEAD is open: release 1.1 sizes the clock tree to its loads so that busy
power is at most 85 mW on each revision, with every target of release 1.0
unchanged. Both revisions, built with the flow of commits f5cd721 and
051d2dc, gave SIGNOFF PASS with every own check passing (runs r21s and
n21, runs/r21_sized.rst). HEAD's flow adds the memories' antenna diodes
and the trunk tap split for the known issues below, and has not been built
to sign-off; the clean-checkout release run has not been made, so 1.1 is
not declared. At HEAD:

- Done: the buffer sizing rule and the clock transition limits (0.29,
  0.25 and 0.20 ns at the slow, typical and fast corners) in the Design
  Specification, section 9.1, and the expected power in section 9.2
  (about 81 mW); their design review, whose four findings are fixed
  (doc/design_review.rst, section 6); the limits in constraints/clocks.sdc;
  check_clocks at all three corners against them, failing where a pin is
  over or no limit is set; the tree built to the rule (flow/hooks); busy
  power at most 85 mW as a goal of both sign-off configurations, with the
  clock network's share; the feed points of both grids checked against
  their placements.
- Trials c1 to c8 at the tree stage (runs/c7_clock_sizing.rst,
  runs/c8_upper_target.rst) took the clock network from 39.76 to about
  18.5 mW on the placement estimate. Runs r20 and n20
  (runs/r20_routed.rst) showed a skew of 0.699 ns on the sized tree, so
  the levels above the leaves are sized to 0.12 ns at the tree's own
  inputs and the ECO stage sizes clock drivers before it balances the
  branches (commit cfff498).
- Both outlines are derived from run r20's final area
  (runs/r20_utilization.txt): the full outline by scripts/full_outline.py
  (Design Specification, section 10), core 3,531.84 x 2,354.94 um, die
  3,552.00 x 2,377.62 um; the second revision by scripts/narrow_outline.py
  (section 11), core 3,164.16 x 2,354.94 um, die 3,184.32 x 2,377.62 um.
  make narrow-width checks that width against r20's area and that it puts
  the full outline's own final area at 48% in whole percent. Global route
  takes up to 100 rounds (n21 needed 38).
- Run r21, the full outline (commit cfff498's flow): SIGNOFF PASS with 29
  checks, and busy power 80.50 mW with the clock network at 20.10 mW
  (24.97%), but its own clock check failed: skew 0.628 ns at the slow
  corner against 0.6 ns. The ECO stage balances branch means, and single
  flip-flops hung on a branch's upper buffers arrived 0.2 ns early.
- The skew step (flow/skew.tcl, commit f5cd721) runs after the ECO stage:
  each flip-flop more than 0.55 ns ahead of its clock's latest gets a
  buffer of its own. Run r21s, the step on r21's routed database, held
  back 14 flip-flops. Its `signoff run` (commit f5cd721) gives SIGNOFF
  PASS with 29 checks, drc included: busy power 80.52 mW with the clock
  network at 20.12 mW (24.99%), setup +0.051 ns, hold +0.069 ns. Every
  own check passes: skew 0.566 ns, insertion 2.939 ns, memory advance
  0.159 ns, utilization 43.06%, idle 3.89%, scan, reset, feed points.
- Run n21, the second revision (commit 051d2dc's flow, which equals
  f5cd721's for it: the skew step changes nothing on n21): busy power
  79.86 mW with the clock network at 19.88 mW (24.89%); every own check
  passes (skew 0.504 ns, insertion 2.854 ns, memory advance 0.162 ns,
  utilization 47.92%, idle 3.28%, scan, reset, pin order, width), and
  its `signoff run` gives SIGNOFF PASS with 30 checks, drc and frozen
  included: setup +0.063 ns, hold +0.080 ns.
- Sign-off runs one at a time (commit fc49010): run n21's first sign-off,
  beside r21's, was stopped by the kernel for want of memory.
- Open: the release run, `make SIGNOFF_FLAGS=--release` from a clean
  clone. On r21's and n21's timings it takes about 8 hours: the two
  flows side by side to the end of r21's ECO stage 4 h 45 min, the skew
  step 30 min, then two sign-offs of 60 to 100 min each, one after the
  other, the own checks and the views. One was started from a clean
  clone of commit 83d165a at 16:23 on 27 December, with an empty build
  folder; its clone and build folder were lost while both ECO stages
  were running, so it ended with no verdict. Both sign-off
  configurations have changed since (the rtl item below), so the release
  run is to be made from a later commit.
- The rtl check covers the channel estimator's correlator accumulators
  (`u_midamble_estimator.u_correlator.acc_re*` and `acc_im*`, 1,472
  flip-flops) with the rest of the netlist: neither sign-off
  configuration has a `[[retimed]]` entry (commit 648c625). Release 1.0
  and runs r21s and n21 were signed off with an entry that left those
  flip-flops, and what they feed, to the check's random runs. Without it,
  `signoff run --only rtl` passes on run r22's placed netlist and on both
  revisions' routed netlists before the ECO stage (runs r22 and n22,
  runs/r22_rtl.rst): 12,845 of 12,848 registers' next states proved, the
  accumulators among them, and the other 3 (the reciprocal square
  root's) on the random runs. It passes on both revisions' final
  netlists too, after the ECO stage and the skew step, with the same
  figures (runs r22 and n22, variants `baseeco` and `narroweco`).
- The Integration Notes, section 3, give the registers' mean arrival of
  each clock, corner and revision beside the latest arrival and skew of
  runs r19 and n19d, from run v1c (runs/v1c_clock_mean.rst): a rebuild of
  release 1.0 whose ECO stages repeated release 1.0's rounds and whose
  final databases, on sign-off's parasitics, give r19's and n19d's latest
  arrival, skew and memory offsets for both clocks at both corners.

- Since runs r21s and n21 the flow places an antenna diode beside every
  memory input pin and every cell input that a memory output drives
  (commit 03d683a), and the skew step splits a trunk tap whose loads see
  over 0.27 ns at the slow corner (commit 4ee947f), for the known issues
  below. The skew step counts as trunk nets every clock net that a trunk
  cell drives, with or without the Metal5 rule, so that a tap net routed
  again without the rule is measured and split too (commit 58ff1cc), and
  places diodes where its own routing breaks the antenna rule (commit
  ee3f369). Runs r23 and n23 (runs/r23_diodes.rst) built both revisions
  into the ECO stage's third round; runs r24 and n24
  (runs/r24_trunk_nets.rst) built them again from synthesis into the ECO
  stage, with the same figures, and neither stage ended in its session.
  HEAD's flow has no final layout, sign-off run or own check yet. The
  last layout that finished is the clean-checkout build of commit 8d70899
  measured below; release 1.0 (commit 92e2749) stands signed off.

Known issues, by the names under which they were measured on a
clean-checkout build of commit 8d70899 (not by `signoff run`, which passed
there); each is open at HEAD until a build of HEAD's flow is measured:

- geranium_jd:electrical:slew/func/slow_1p08V_125C and
  geranium_jd:electrical:slew/shift/slow_1p08V_125C: 1 pin over the SDC's
  clock-path limit, u_solver_core_u_crossbar_g_memory__0___u_memory_gate_u_cell_balance_0/A
  at 0.2903 ns against 0.29 ns, on a trunk tap's net. The skew step's tap
  split is meant for it; no build has reached the step yet, and the step
  has run only on r24's routed database ahead of the ECO stage.
- geranium_jd_narrow antenna on the final GDS, with the memories' own
  gates and metal, a diffusion counting only from the metal that joins
  it: memory 12's A_BIST_ADDR[6] (250) and A_BIST_ADDR[1] (229) on
  Metal3, against 200. On n23's layout ahead of the ECO stage, `make
  antenna-gds`'s script finds no gate inside a memory over 200, but 249
  standard-cell gates over 220 on nets that the ECO stage repairs; the
  final GDS of either revision has not been checked.
- `make signoff` exited 2 there; the output quoted from that run does not
  show which check failed. Each revision's target now ends with a line
  that names every failed check.

signoff/pending is empty. Figures below name their runs.

Closed in release 1.0:

- Specification, interface and review tables (doc/), bit-true model with a
  floating-point reference, and eight generated bench cases.
- Full-size RTL at four lanes, bit-exact to the model: lock, design, size
  (92,224 logic cells against a bar of 186,000), bench (12 runs, observing
  the ports only), coverage, mutants (two survivors, listed below).
- Every sign-off check passes on r19 and again in the release run v1
  (lock included there): lock, design, size, structure,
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
- Run r16 (three ECO passes on r14's routing) reached the same state
  earlier in this tree's history and passed every item of every check
  (runs/r16_eco.rst); r18 replaces it as the block of record.
- The second revision on run n19d (runs/n19_narrow.rst): every sign-off
  check passes (SIGNOFF PASS, 29 passed), setup +0.008 ns at the slow
  corner and hold +0.062 ns at the fast corner, both modes and every
  corner; drc and routing clean after the notch filler. Own checks:
  clk insertion delay 2.732 ns slow and 1.215 ns fast, skew 0.445 and
  0.229 ns, the earliest memory 0.237 ns ahead of the register mean at
  slow; pclk 1.068 ns; utilization 47.97%, 48% in whole percent; idle
  power 3.21% of busy (2.994 of 93.276 mW); static IR drop 0.06% on VDD
  and 0.07% on VSS; every scan chain flushed; no unknown control output
  after reset; the east pins in the full outline's order and y on the
  new edge, west and north pins unchanged; the width derived again from
  the full outline's final layout and the feed points from its own
  placement. Each bad case fails as it must.
- Hand-off views of both revisions, written by `make views` in run v1
  from the release databases and sign-off parasitics: GDS, LEF (Metal1 to
  TopMetal1), Liberty at three corners each written alone, netlist,
  SPEF, SDC of both modes, and the east pin order of both side by side.
  The pin table of doc/integration.rst is generated from both final
  layouts.
- Release 1.0 (run v1, commit 92e2749): one clean
  `make SIGNOFF_FLAGS=--release` of both revisions, 13:03 to 18:00
  (4 h 57 min), SIGNOFF PASS for each with lock included.

Open:

- In release 1.0 the second revision's setup margin is thin (+0.008 ns
  at the slow corner), and its earliest memory clock is 0.237 ns ahead of
  the register mean against 0.25 ns; n21 has +0.063 ns and 0.162 ns.
- Release 1.1 (see Status): the release run.
- The skew step's margin on r21s is 34 ps (0.566 ns against 0.6 ns); the
  ECO stage's balance still reads branch means only.
- The slow-path mender of the ECO stage (ECO_SLOW_PATHS=1, off) did not
  help in its trial (run n19m): after repair it sees repair's own
  estimate, so in round 2 it found no endpoint to mend.
- The Tcl stop at the end of a session in which repair_design had stopped
  (RSZ-0074) is not understood; the stage avoids it by resuming the round
  in a new session. Run n18's log shows the stop (`invoked "return"
  outside of a proc`, at line 752 of the stage's script as it ran) after
  both antenna checks had printed and before the fill: in the search for
  unrouted nets or at the fill step. The script has no top-level return
  there, so the stop comes from a command run after the caught error; it
  was not reproduced.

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
Each round's start database and SPEF are kept. A repair step that stops
ends the session, and make resumes the stage at that round's start in a
new session (the second revision's round 5, runs n18 and n19). After the
stage, each flip-flop more than 0.55 ns ahead of its clock's latest gets
a buffer of its own where its slack allows (flow/skew.tcl, run r21s;
Design Specification, section 9.1), and a trunk tap with a load over
0.27 ns at the slow corner gets a second sg13g2_buf_16 beside it for its
far half of loads. Then each gap narrower than the
layer's spacing between two shapes of
one net gets a patch of the net's metal (flow/notches.py; run n19d's
sign-off failed on one such notch on Metal5). Fill, the flow's final
report and GDS follow. Runs r11 to r19 and n18 to n19 record it.

## Targets

The targets of the specification are listed against the measured figures
in the following table. Release 1.0's columns are run v1, `make
SIGNOFF_FLAGS=--release` from a clean clone of commit 92e2749, which
rebuilds release 1.0 with the same command (runs/v1_release.rst); its
figures equal those of runs r19 and n19d. Release 1.1's columns are the
runs at HEAD, which are not a release run yet: r21s, the full outline
(runs r21 and r21s, flows of commits cfff498 and f5cd721), and n21, the
second revision (flow of commit 051d2dc, equal to f5cd721's for it),
each with its own `signoff run` and own checks (runs/r21_sized.rst).

| Target | Specification | 1.0 full, v1 | 1.0 second, v1 | 1.1 full, r21s | 1.1 second, n21 | Source |
|---|---|---|---|---|---|---|
| Cycles per timeslot, 24 codes | at most 78,000 | 71,628 | 71,628 | 71,628 | 71,628 | bench workload (slot_cycles), each sign-off |
| Core clock, slow corner | 8.333 ns, WNS >= 0 | +0.047 ns | +0.008 ns | +0.0510 ns | +0.063 ns | sign-off slack |
| Hold, every corner | WNS >= 0 | +0.074 ns (fast) | +0.062 ns (fast) | +0.0690 ns (fast) | +0.080 ns (fast) | sign-off slack |
| APB clock | 20 ns | no failing pclk path | no failing pclk path | no failing pclk path | no failing pclk path | sign-off slack |
| Electrical, every corner | no pin over its limit | none | none | none | none | sign-off electrical |
| Clock slew at registers, typical | at most 150 ps | 146 ps | 146 ps | 101.9 ps | 110 ps | sign-off clocks |
| Clock slew on the clock network | 0.29 / 0.25 / 0.20 ns (slow / typical / fast, release 1.1) | 0.263 / 0.205 / 0.167 ns | 0.411 / 0.250 / 0.174 ns (over) | 0.266 / 0.203 / 0.168 ns | 0.238 / 0.187 / 0.153 ns | own check on sign-off's SPEF |
| Scan shift | 25 MHz, chains within 10% | every chain flushed | every chain flushed | every chain flushed | every chain flushed | own check scan_shift |
| Clock insertion delay | at most 3.0 ns | 2.802 ns slow, 1.250 ns fast | 2.732 ns slow, 1.215 ns fast | 2.939 ns slow, 1.289 ns fast | 2.854 ns slow, 1.298 ns fast | own check on sign-off's SPEF |
| Clock skew | at most 0.6 ns | 0.507 ns slow, 0.268 ns fast | 0.445 ns slow, 0.229 ns fast | 0.566 ns slow, 0.276 ns fast | 0.504 ns slow, 0.275 ns fast | own check |
| Macro clock advance | at most 0.25 ns | 0.169 ns | 0.237 ns | 0.159 ns | 0.162 ns | own check |
| Busy power, typical corner | at most 85 mW (release 1.1) | 101.66 mW | 101.49 mW | 80.52 mW | 79.86 mW | sign-off power |
| Clock network power | reported | 40.94 mW (40.3% of busy) | 41.16 mW (40.6%) | 20.12 mW (24.99%) | 19.88 mW (24.89%) | sign-off power |
| Idle power | at most 15% of busy | 3.29% | 3.21% | 3.89% | 3.28% | own check idle_power |
| Static IR drop | at most 2% per rail | 0.09% VDD, 0.08% VSS | 0.06% VDD, 0.07% VSS | 0.074% VDD, 0.079% VSS | 0.053% VDD, 0.057% VSS | sign-off ir |
| Antenna, opens, lvs, drc | none | none | none | none | none | sign-off |
| Utilization | 43% (full), 48% (second revision) | 43.04% | 47.97% | 43.06% | 47.92% | own check utilization |
| Outline (die) | 1.5:1 at 43%; second revision: strip off the east edge at 48% | 3,600.48 x 2,407.86 um | 3,230.88 x 2,407.86 um | 3,552.00 x 2,377.62 um | 3,184.32 x 2,377.62 um | sign-off goals; Design Specification, sections 10 and 11 |
| Logic cells | planned 93,000, bar 186,000 | 92,224 | 92,224 (same netlist) | 92,224 | 92,224 (same netlist) | sign-off size |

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
| `make eco` | repair on the routed database (resumed at a round whose repair stops), skew step, notch filler, final report and GDS |
| `make eco-resume ROUND=N`, `make narrow-resume ROUND=N FULL=V` | the ECO stage again from the kept start of its round N (eco_round_N.odb and that round's parasitics) of an earlier run, then the skew step, notch filler, final report and GDS |
| `make notches-case` | the notch filler on its case, and on the case closed |
| `make signoff` | both revisions side by side to GDS, `signoff run` on each, then every own check and its bad input (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make signoff-full`, `make signoff-narrow` | the same for one revision |
| `make` | all of that and the hand-off views of both revisions in build/views |
| `make check-floorplan`, `make check-floorplan-narrow` | holds each revision's placed design to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make clock-power POWER_ODB=D ACTIVITY=A` | busy power by group and clock cell of database D with a sign-off run's activity A, on the placement estimate or `POWER_SPEF` |
| `make narrow FULL=V` | the second revision from the full outline's variant V, to its ECO stage |
| `make narrow-width`, `make narrow-sources-check` | the second revision's width against run r20's area (`make narrow-width-derive` alone, in CI) and at 48% of the full outline's final area, and its feed points against its own placement, each with a `-bad` twin |
| `make full-sources-check`, `make full-sources` | the full outline's feed points against its placement (with a `-bad` twin), or written into the sign-off configuration |
| `make full-outline`, `make full-outline-case` | the full outline's core at 43% and 1.5:1 from the signed layout's area, or from run v1's area in tests/cases |
| `make pin-table` | the pin table of both revisions for doc/integration.rst |
| `make pin-order FULL=V` | east pin order of both revisions side by side, and its `-bad` twin |
| `make antenna-gds`, `make antenna-gds-bad` | cumulative antenna ratios on the final GDS, a diode counting only from the metal that joins it, and the check on its case (over half an hour on a revision) |

The own checks are `check-clocks`, `utilization`, `idle-power`,
`scan-shift`, `reset-sim` and `antenna-gds`, each with a `-bad` target
that shows it failing on a bad input from tests/cases.

The test command, which CI runs through `.ci/run`, is:

    signoff run signoff/geranium_jd.toml --only lock,design,bench,coverage,mutants
