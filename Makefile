# ============================================================================
# Makefile : flow, checks and sign-off of geranium_jd
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
WORK      ?= build/flow
VARIANT   ?= base
RESULTS    = $(WORK)/results/ihp-sg13g2/geranium_jd/$(VARIANT)
SIGNED     = $(WORK)/results/ihp-sg13g2/geranium_jd/$(VARIANT)eco
ORFS       = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK) FLOW_VARIANT=$(VARIANT)
OPENROAD   = openroad -no_splash -no_init -exit

export FLOW_HOME
export TMPDIR = /tmp

.PHONY: all synth floorplan place cts route final eco eco-resume eco-end signoff views antenna-gds antenna-gds-bad clock-power full-outline full-outline-case full-sources full-sources-check full-sources-check-bad check-clocks check-clocks-bad utilization utilization-bad idle-power idle-power-bad scan-shift scan-shift-bad reset-sim reset-sim-bad check-place check-floorplan check-floorplan-bad early clean-flow spef-opens-bad notches-case

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------

all: views

# With SYNTH_NETLIST_FILES (the second revision) the flow copies the netlist
# with its old date and writes no canonical RTLIL, which every later stage
# then takes as out of date: run n16t ran synthesis to placement again for
# each stage. An empty RTLIL stands in, and the files are dated in the
# order of their rules, once for each new netlist, so that a later make
# finds the stages up to date.
SYNTH_FILES = 1_1_yosys_canonicalize.rtlil 1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc

synth:
	$(ORFS) synth
ifneq ($(SYNTH_NETLIST_FILES),)
	if [ ! -e $(RESULTS)/1_1_yosys_canonicalize.rtlil ] || \
	   [ $(SYNTH_NETLIST_FILES) -nt $(RESULTS)/1_1_yosys_canonicalize.rtlil ]; then \
	  touch $(addprefix $(RESULTS)/,$(SYNTH_FILES)); \
	fi
endif

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place
	$(MAKE) --no-print-directory check-place

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

final: route
	$(ORFS) finish

# Repair left after routing runs on a copy of the routed database, in a
# variant of its own, whose final report and GDS are the signed-off ones.
ORFS_ECO = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK) FLOW_VARIANT=$(VARIANT)eco

# Gaps narrower than the spacing between two shapes of one net on one
# layer are filled after the stage (flow/notches.py). Ahead of that, each
# register far ahead of its clock's latest register gets a buffer of its
# own, and a trunk tap whose loads' slew is near the clock limit is split in
# two (flow/skew.tcl); where neither is found, skew.tcl writes nothing.
# A repair step that stops ends the stage's session with eco_resume.txt,
# which names the round and its parasitics, and the stage resumes at that
# round's start in a new session (flow/eco.tcl); each resume starts at a
# later round than the one before.
eco: final
	mkdir -p $(SIGNED)
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(SIGNED)/
	cp $(RESULTS)/5_route.odb $(SIGNED)/5_route_pre_eco.odb
	cp $(RESULTS)/5_route.sdc $(SIGNED)/5_route.sdc
	rm -f $(SIGNED)/eco_resume.txt; \
	stem=5_4_eco; \
	until $(ORFS_ECO) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=$$stem; do \
	  [ -f $(SIGNED)/eco_resume.txt ] || exit 1; \
	  resume=$$(cat $(SIGNED)/eco_resume.txt); rm $(SIGNED)/eco_resume.txt; \
	  echo "eco: the stage resumes with $$resume"; \
	  export $$resume; stem=5_4_eco_resume_$$ECO_START_ROUND; \
	done
	$(MAKE) --no-print-directory eco-end

# The stage from the kept start of round ROUND of an earlier run of it,
# with that round's parasitics (the healed ones where the round's opens
# were rerouted), then the steps after it: for a session that ended while
# the stage ran.
eco-resume:
	test -n "$(ROUND)" && test -f $(SIGNED)/eco_round_$(ROUND).odb
	rm -f $(SIGNED)/eco_resume.txt; \
	spef=$(SIGNED)/eco_round_$(ROUND); \
	[ -f $${spef}_healed_slow.spef ] && spef=$${spef}_healed; \
	test -f $${spef}_slow.spef && test -f $${spef}_fast.spef || { echo "eco-resume: no parasitics of round $(ROUND)"; exit 1; }; \
	resume="ECO_START_ROUND=$(ROUND) ECO_SPEF_slow=$$(realpath $${spef}_slow.spef) ECO_SPEF_fast=$$(realpath $${spef}_fast.spef)"; \
	while :; do \
	  echo "eco: the stage resumes with $$resume"; \
	  export $$resume; \
	  $(ORFS_ECO) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_resume_$$ECO_START_ROUND && break; \
	  [ -f $(SIGNED)/eco_resume.txt ] || exit 1; \
	  resume=$$(cat $(SIGNED)/eco_resume.txt); rm $(SIGNED)/eco_resume.txt; \
	done
	$(MAKE) --no-print-directory eco-end

eco-end:
	$(ORFS_ECO) run RUN_SCRIPT=flow/skew.tcl RUN_LOG_NAME_STEM=5_4_skew
	ODB=$(SIGNED)/5_route.odb REPORT=$(SIGNED)/notches.txt openroad -python -no_splash -exit flow/notches.py
	$(ORFS_ECO) run RUN_SCRIPT=flow/rows.tcl RUN_LOG_NAME_STEM=5_5_rows
	$(ORFS_ECO) do-finish do-gds

clean-flow:
	rm -rf $(WORK)/*/ihp-sg13g2/geranium_jd/$(VARIANT)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Each mode is read in a session of its own.
check-place:
	for mode in func shift; do \
	  MODE=$$mode ODB=$(RESULTS)/3_place.odb $(OPENROAD) flow/check_place.tcl || exit 1; \
	done

PLACED   = $(RESULTS)/3_place.odb
BAD_CASE = tests/cases/floorplan_flipped_macro
BAD      = $(WORK)/bad

check-floorplan:
	ODB=$(PLACED) $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on the placed block with one strip turned, an SV strip
# moved east into the east zone and one pin moved to the south edge, and
# name the three faults.
check-floorplan-bad:
	mkdir -p $(BAD)
	ODB=$(PLACED) BAD_ODB=$(BAD)/3_place.odb $(OPENROAD) $(BAD_CASE)/perturb.tcl > $(BAD)/perturb.log
	if ODB=$(BAD)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl > $(BAD)/check.log; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; \
	fi
	grep FAIL $(BAD)/check.log
	while read -r line; do grep -qxF "$$line" $(BAD)/check.log || { echo "missing: $$line"; exit 1; }; done < $(BAD_CASE)/expected.txt

# ----------------------------------------------------------------------------
# Simulation of the gate netlist
# ----------------------------------------------------------------------------

NETLIST ?= $(SIGNED)/6_final.v
SIM      = $(WORK)/sim

scan-shift:
	python3 scripts/scan_shift.py $(NETLIST) $(SIM)/scan_shift

reset-sim:
	python3 scripts/reset_sim.py $(NETLIST) $(SIM)/reset_sim

# Each check must fail on its broken netlist (exit 1, not 2 for a check that
# could not run) and name the fault.
scan-shift-bad:
	mkdir -p $(SIM)/scan_shift_bad
	python3 tests/cases/scan_shift_broken/edit.py $(NETLIST) $(SIM)/scan_shift_bad/netlist.v
	python3 scripts/scan_shift.py $(SIM)/scan_shift_bad/netlist.v $(SIM)/scan_shift_bad > $(SIM)/scan_shift_bad/check.log; \
	status=$$?; grep -E '^(FAIL|ERROR)' $(SIM)/scan_shift_bad/check.log; \
	if [ $$status -ne 1 ]; then echo "scan_shift exited with $$status on a cut chain"; exit 1; fi
	while read -r line; do grep -qF "$$line" $(SIM)/scan_shift_bad/check.log || { echo "missing: $$line"; exit 1; }; done < tests/cases/scan_shift_broken/expected.txt

reset-sim-bad:
	mkdir -p $(SIM)/reset_sim_bad
	python3 tests/cases/reset_sim_unreset/edit.py $(NETLIST) $(SIM)/reset_sim_bad/netlist.v
	python3 scripts/reset_sim.py $(SIM)/reset_sim_bad/netlist.v $(SIM)/reset_sim_bad > $(SIM)/reset_sim_bad/check.log; \
	status=$$?; grep -E '^(FAIL|ERROR)' $(SIM)/reset_sim_bad/check.log; \
	if [ $$status -ne 1 ]; then echo "reset_sim exited with $$status on an unreset register"; exit 1; fi
	while read -r line; do grep -qF "$$line" $(SIM)/reset_sim_bad/check.log || { echo "missing: $$line"; exit 1; }; done < tests/cases/reset_sim_unreset/expected.txt

# Cumulative antenna ratios on the final GDS, the metal and gates inside the
# memories included, where a driver or diode protects a gate only from the
# metal that joins it (scripts/antenna_gds.py, the kit's deck changed at run
# time). It takes over half an hour on either revision.
ANTENNA_CASE = tests/cases/antenna_strict

antenna-gds:
	mkdir -p $(STACHECKS)
	python3 scripts/antenna_gds.py $(SIGNED)/6_final.gds geranium_jd $(STACHECKS)/antenna_gds

# The check must fail (exit 1) on its case and name the two gates whose
# plate has no diffusion on Metal2, the one joined only through Metal3
# among them, and neither the small plate nor the one with its diode.
antenna-gds-bad:
	mkdir -p $(STACHECKS)/bad
	python3 $(ANTENNA_CASE)/make_case.py $(STACHECKS)/bad/antenna_case.gds
	python3 scripts/antenna_gds.py $(STACHECKS)/bad/antenna_case.gds antenna_case $(STACHECKS)/bad/antenna_gds \
	  > $(STACHECKS)/bad/antenna_gds.txt; \
	status=$$?; cat $(STACHECKS)/bad/antenna_gds.txt; \
	if [ $$status -ne 1 ]; then echo "antenna_gds exited with $$status on its case"; exit 1; fi
	grep -E '^(FAIL|note):' $(STACHECKS)/bad/antenna_gds.txt > $(STACHECKS)/bad/antenna_gds_lines.txt || true
	diff $(ANTENNA_CASE)/expected.txt $(STACHECKS)/bad/antenna_gds_lines.txt

# The ECO stage's opens check must list the one net in two pieces of its
# case, and fail (exit 1) on the same file cut short.
SPEF_CASE = tests/cases/spef_open

spef-opens-bad:
	mkdir -p $(STACHECKS)/bad
	python3 flow/spef_opens.py $(SPEF_CASE)/open.spef $(STACHECKS)/bad/opens.txt
	diff $(SPEF_CASE)/expected.txt $(STACHECKS)/bad/opens.txt
	head -n 50 $(SPEF_CASE)/open.spef > $(STACHECKS)/bad/cut.spef
	if python3 flow/spef_opens.py $(STACHECKS)/bad/cut.spef $(STACHECKS)/bad/cut.txt; then \
	  echo "spef_opens passed a file cut inside a net"; exit 1; \
	fi

# The notch filler must find the one gap of its case, sign-off's M5.b fault
# of run n19d, and none once the pad reaches the wire.
NOTCH_CASE = tests/cases/notch_gap

notches-case:
	mkdir -p $(STACHECKS)/bad
	python3 flow/notches.py --shapes $(NOTCH_CASE)/shapes.txt --spacing 0.21 > $(STACHECKS)/bad/notches.txt
	diff $(NOTCH_CASE)/expected.txt $(STACHECKS)/bad/notches.txt
	sed 's/2165.490 1471.990$$/2165.490 1472.000/' $(NOTCH_CASE)/shapes.txt > $(STACHECKS)/bad/notches_closed.txt
	python3 flow/notches.py --shapes $(STACHECKS)/bad/notches_closed.txt --spacing 0.21 > $(STACHECKS)/bad/notches_closed.out
	if [ -s $(STACHECKS)/bad/notches_closed.out ]; then echo "notches found a gap in the closed case"; exit 1; fi

# The full outline's core at 43% and 1.5:1 on the site grid, from a final
# layout's area (Design Specification, section 10). Its case is run v1's
# final area; with the macros' line cut it must fail.
OUTLINE_CASE = tests/cases/full_outline

full-outline:
	mkdir -p $(STACHECKS)
	ODB=$(SIGNED)/6_final.odb LIMIT=100 $(OPENROAD) scripts/utilization.tcl > $(STACHECKS)/utilization_outline.txt
	python3 scripts/full_outline.py $(STACHECKS)/utilization_outline.txt -v

full-outline-case:
	mkdir -p $(STACHECKS)/bad
	python3 scripts/full_outline.py $(OUTLINE_CASE)/utilization.txt > $(STACHECKS)/bad/outline.txt
	diff $(OUTLINE_CASE)/expected.txt $(STACHECKS)/bad/outline.txt
	grep -v '^macros' $(OUTLINE_CASE)/utilization.txt > $(STACHECKS)/bad/utilization_cut.txt
	if python3 scripts/full_outline.py $(STACHECKS)/bad/utilization_cut.txt 2> $(STACHECKS)/bad/outline_cut.txt; then \
	  echo "full_outline passed a report without macros"; exit 1; \
	fi
	grep -x "FAIL: .*: 0 lines for macros, not one" $(STACHECKS)/bad/outline_cut.txt

# IR feed points of the full outline's grid, from its placement: written
# into the sign-off configuration by full-sources, and compared with the
# committed file at sign-off by full-sources-check.
FULL_SOURCES = signoff/power_sources.toml

full-sources: $(PLACED)
	ODB=$< OUT=$(FULL_SOURCES) $(OPENROAD) scripts/power_sources.tcl

full-sources-check:
	mkdir -p $(STACHECKS)
	ODB=$(PLACED) OUT=$(STACHECKS)/power_sources.toml $(OPENROAD) scripts/power_sources.tcl
	diff $(FULL_SOURCES) $(STACHECKS)/power_sources.toml > $(STACHECKS)/power_sources.diff || \
	  { echo "FAIL: $(FULL_SOURCES) differs from the feed points of this placement (make full-sources)"; exit 1; }
	echo "full-sources-check: PASS"

# The comparison must fail with one feed point moved.
full-sources-check-bad:
	sed '0,/"TopMetal1", 61.48,/s//"TopMetal1", 62.48,/' $(STACHECKS)/power_sources.toml > $(STACHECKS)/power_sources_bad.toml
	if diff $(FULL_SOURCES) $(STACHECKS)/power_sources_bad.toml > $(STACHECKS)/power_sources_bad.diff; then \
	  echo "the feed point comparison passed a moved point"; exit 1; \
	fi
	grep -c '^>' $(STACHECKS)/power_sources_bad.diff | grep -qx 1

# ----------------------------------------------------------------------------
# Clocks, utilization and idle power
# ----------------------------------------------------------------------------

STACHECKS   = build/stachecks
SIGNOFF_OUT = build/signoff/geranium_jd
CLOCK_ODB  ?= $(SIGNED)/6_final.odb
CLOCK_SPEF ?= $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef $(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef \
              $(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef
UTIL_ODB   ?= $(SIGNED)/6_final.odb
UTIL_LIMIT ?= 43

# The routed block is timed on sign-off's parasitics; with CLOCK_SPEF empty,
# a placed or clock-tree database is timed on the placement estimate.
check-clocks:
	python3 scripts/check_clocks.py $(CLOCK_ODB) $(if $(CLOCK_SPEF),--spef $(CLOCK_SPEF)) --jobs 3 --out $(STACHECKS)/clocks

# The check must fail on the tree with four delay cells ahead of one memory's
# clock pin and a clock-path slew limit of 10 ps.
CLOCK_CASE = tests/cases/clocks_late_macro

check-clocks-bad:
	mkdir -p $(STACHECKS)/bad
	ODB=$(CLOCK_ODB) BAD_ODB=$(STACHECKS)/bad/clocks.odb $(OPENROAD) $(CLOCK_CASE)/perturb.tcl > $(STACHECKS)/bad/clocks_perturb.log
	if python3 scripts/check_clocks.py $(STACHECKS)/bad/clocks.odb --extra-sdc $(CLOCK_CASE)/slew.sdc \
	     --jobs 3 --out $(STACHECKS)/bad/clocks > $(STACHECKS)/bad/clocks.txt; then \
	  echo "check_clocks passed a bad clock tree"; exit 1; \
	fi
	grep FAIL $(STACHECKS)/bad/clocks.txt | grep -v "ahead of the register mean"
	while read -r line; do grep -qE "$$line" $(STACHECKS)/bad/clocks.txt || { echo "missing: $$line"; exit 1; }; done < $(CLOCK_CASE)/expected.txt

utilization:
	ODB=$(UTIL_ODB) LIMIT=$(UTIL_LIMIT) $(OPENROAD) scripts/utilization.tcl

# The check must fail on the placed block with the north quarter of its core
# removed, and leave 4,000 added fill and decap cells out of the figure. The
# expected failure names the limit of the revision checked (UTIL_LIMIT).
UTIL_CASE = tests/cases/utilization_small_core

utilization-bad:
	mkdir -p $(STACHECKS)/bad
	ODB=$(UTIL_ODB) BAD_ODB=$(STACHECKS)/bad/utilization.odb $(OPENROAD) $(UTIL_CASE)/perturb.tcl > $(STACHECKS)/bad/utilization_perturb.log
	if ODB=$(STACHECKS)/bad/utilization.odb LIMIT=$(UTIL_LIMIT) $(OPENROAD) scripts/utilization.tcl > $(STACHECKS)/bad/utilization.txt; then \
	  echo "utilization passed a bad floorplan"; exit 1; \
	fi
	grep FAIL $(STACHECKS)/bad/utilization.txt
	sed 's/@LIMIT@/$(UTIL_LIMIT)/' $(UTIL_CASE)/expected.txt > $(STACHECKS)/bad/utilization_expected.txt
	while read -r line; do grep -qE "$$line" $(STACHECKS)/bad/utilization.txt || { echo "missing: $$line"; exit 1; }; done < $(STACHECKS)/bad/utilization_expected.txt

# Needs a whole sign-off run's folder: its workload program and activity, its
# layout and its typical SPEF.
idle-power:
	python3 scripts/idle_power.py --signoff $(SIGNOFF_OUT) --out $(STACHECKS)/idle_power

# The check must fail with the windows swapped, the solver running in the
# idle window.
IDLE_CASE = tests/cases/idle_power_swapped

idle-power-bad:
	mkdir -p $(STACHECKS)/bad
	if python3 scripts/idle_power.py --signoff $(SIGNOFF_OUT) --windows $(IDLE_CASE)/windows.txt \
	     --out $(STACHECKS)/bad/idle_power > $(STACHECKS)/bad/idle_power.txt; then \
	  echo "idle_power passed swapped windows"; exit 1; \
	fi
	grep FAIL $(STACHECKS)/bad/idle_power.txt
	while read -r line; do grep -qE "$$line" $(STACHECKS)/bad/idle_power.txt || { echo "missing: $$line"; exit 1; }; done < $(IDLE_CASE)/expected.txt

# Busy power by group and clock cell on a tree-stage or routed database,
# with the activity of a sign-off run of the same netlist; only clock
# buffers may differ from that run's netlist. With POWER_SPEF empty the
# database is read on the placement estimate.
POWER_ODB  ?= $(RESULTS)/4_cts.odb
POWER_SPEF ?=
ACTIVITY   ?= $(SIGNOFF_OUT)/activity/activity.tcl

clock-power:
	mkdir -p $(STACHECKS)
	ODB=$(POWER_ODB) SPEF=$(POWER_SPEF) ACTIVITY=$(ACTIVITY) OUT=$(STACHECKS)/clock_power.txt \
	  $(OPENROAD) scripts/clock_power.tcl
	cat $(STACHECKS)/clock_power.txt

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

early:
	signoff run signoff/geranium_jd.toml --early $(PLACED)

# Both revisions, side by side: the second revision's flow starts from the
# full outline's stitched netlist once that is placed, and its sign-off waits
# for the full outline's final layout, which it is compared with. Each flow
# keeps its own 8 threads (flow/config.mk), and each sign-off run is held to
# SIGNOFF_JOBS cores. SIGNOFF_FLAGS=--release applies the release bars.
# Only one sign-off run goes at a time (flock on SIGNOFF_LOCK): run n21's
# first sign-off, beside run r21's at 7 jobs each while both ran the kit's
# drc decks, was stopped by the kernel for want of memory (48 GB). The own
# checks of one revision still run beside the other revision's sign-off.
SIGNOFF_JOBS  ?= 8
SIGNOFF_FLAGS ?=
SIGNOFF_LOCK   = build/signoff.lock

signoff:
	$(MAKE) --no-print-directory -j2 signoff-full signoff-narrow || \
	  { echo "make signoff: failed; the lines 'signoff-full FAILED' and 'signoff-narrow FAILED' above name what"; exit 1; }

# The sign-off of one revision, then the project's own checks of what it
# does not measure. Every check runs, and the target fails if any of them
# failed, with a last line that names each failed check.
OWN_CHECKS = check-clocks check-clocks-bad utilization utilization-bad idle-power idle-power-bad \
             scan-shift scan-shift-bad reset-sim reset-sim-bad antenna-gds antenna-gds-bad

.PHONY: signoff-full signoff-narrow

signoff-full: eco
	failed=; \
	for check in full-sources-check full-sources-check-bad; do \
	  $(MAKE) --no-print-directory $$check || { echo "own check $$check: FAILED"; failed="$$failed $$check"; }; \
	done; \
	mkdir -p build; \
	flock $(SIGNOFF_LOCK) signoff run signoff/geranium_jd.toml -D variant=$(VARIANT)eco -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || \
	  failed="$$failed signoff-run"; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "own check $$check: FAILED"; failed="$$failed $$check"; }; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-full FAILED:$$failed"; exit 1; fi; \
	echo "signoff-full: sign-off and every own check passed"

# ----------------------------------------------------------------------------
# Second revision
# ----------------------------------------------------------------------------

# The second revision is built from the full outline's netlist as it stands
# after scan stitching, with the core narrowed to 48% utilization of the full
# outline's final cell area. Synthesis is replaced by that netlist, and both
# scan hooks are switched off, so the chains keep their order and stitching.
# The floorplan gives each tied pin its own tie again, so the ties are shared
# once more after global placement.
FULL           ?= $(VARIANT)
NARROW         ?= narrow
FULL_RESULTS    = $(WORK)/results/ihp-sg13g2/geranium_jd/$(FULL)
FULL_SIGNED     = $(FULL_RESULTS)eco
NARROW_RESULTS  = $(WORK)/results/ihp-sg13g2/geranium_jd/$(NARROW)
NARROW_SIGNED   = $(NARROW_RESULTS)eco
NARROW_WORK     = $(WORK)/narrow
NARROW_TARGET   = 48
NARROW_SOURCES  = signoff/power_sources_narrow.toml
NARROW_SIGNOFF  = build/signoff/geranium_jd_narrow

# Core width of the second revision (Design Specification, section 11): the
# full outline's core height kept, at 48% of run r20's final area, the area
# from which the full outline is derived too (section 10), so that both
# revisions are built side by side. narrow-width derives it again from
# that area and fails when the two differ, and fails unless the width puts
# the full outline's own final area at 48% in whole percent.
NARROW_CORE_WIDTH = 3164.16
NARROW_AREA       = runs/r20_utilization.txt
NARROW_AREA_CORE  = 2385.18

# The full outline's core, whose height the second revision keeps
FULL_CORE_HEIGHT := $(shell awk '$$1 == "export" && $$2 == "CORE_HEIGHT" { print $$4 }' flow/config.mk)
FULL_CORE_WIDTH  := $(shell awk '$$1 == "export" && $$2 == "CORE_WIDTH" { print $$4 }' flow/config.mk)
NARROW_DERIVE     = python3 scripts/narrow_outline.py $(NARROW_AREA) --source-height $(NARROW_AREA_CORE) \
                    --height $(FULL_CORE_HEIGHT) --full-width $(FULL_CORE_WIDTH) --target $(NARROW_TARGET)

.PHONY: narrow narrow-resume narrow-place narrow-width narrow-width-derive narrow-width-bad narrow-sources narrow-sources-check \
        narrow-sources-check-bad check-floorplan-narrow pin-order pin-order-bad pin-table

# The chains are stitched in the global placement hook, so the netlist is
# taken from that step's database, ahead of any repair buffer. An unchanged
# netlist keeps its file and date, so that the second revision's stages stay
# up to date.
$(FULL_RESULTS)/3_3_place_gp.odb: place ;

$(NARROW_WORK)/stitched.v: $(FULL_RESULTS)/3_3_place_gp.odb
	mkdir -p $(NARROW_WORK)
	ODB=$< OUT=$@.new $(OPENROAD) scripts/stitched_netlist.tcl
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Settings on the command line reach every stage of the flow, and an empty
# hook variable skips its hook. FULL is passed on, since the checks below
# run with VARIANT set to the second revision.
NARROW_FLOW = FULL=$(FULL) VARIANT=$(NARROW) CORE_WIDTH=$(NARROW_CORE_WIDTH) \
              SYNTH_NETLIST_FILES=$(abspath $(NARROW_WORK)/stitched.v) \
              POST_FLOORPLAN_TCL= POST_GLOBAL_PLACE_TCL=flow/hooks/ties.tcl

narrow-place: $(NARROW_WORK)/stitched.v
	$(MAKE) --no-print-directory place $(NARROW_FLOW)

narrow: $(NARROW_WORK)/stitched.v
	$(MAKE) --no-print-directory eco $(NARROW_FLOW)

narrow-resume:
	$(MAKE) --no-print-directory eco-resume ROUND=$(ROUND) $(NARROW_FLOW)

# The width from r20's area alone, which needs no build (run in CI)
narrow-width-derive:
	mkdir -p $(NARROW_WORK)
	$(NARROW_DERIVE) --expect $(NARROW_CORE_WIDTH) -v > $(NARROW_WORK)/core_width.txt

narrow-width: narrow-width-derive
	ODB=$(FULL_SIGNED)/6_final.odb LIMIT=100 $(OPENROAD) scripts/utilization.tcl > $(NARROW_WORK)/utilization_full.txt
	python3 scripts/narrow_outline.py $(NARROW_WORK)/utilization_full.txt --target $(NARROW_TARGET) \
	  --height $(FULL_CORE_HEIGHT) --holds $(NARROW_CORE_WIDTH) > $(NARROW_WORK)/core_percent.txt

# The derivation must fail when the flow's width is one site narrower, and
# the whole-percent check on a core 3% wider.
narrow-width-bad:
	mkdir -p $(NARROW_WORK)
	if $(NARROW_DERIVE) --expect $$(awk 'BEGIN { printf "%.2f", $(NARROW_CORE_WIDTH) - 0.48 }') > /dev/null 2> $(NARROW_WORK)/width_bad.txt; then \
	  echo "narrow_outline passed a width one site off"; exit 1; \
	fi
	grep -E "^FAIL: the flow's core width [0-9.]+ um is not the $(NARROW_CORE_WIDTH) um derived" $(NARROW_WORK)/width_bad.txt
	if python3 scripts/narrow_outline.py $(NARROW_AREA) --source-height $(NARROW_AREA_CORE) --height $(FULL_CORE_HEIGHT) \
	     --target $(NARROW_TARGET) --holds $$(awk 'BEGIN { printf "%.2f", $(NARROW_CORE_WIDTH) * 1.03 }') > /dev/null 2> $(NARROW_WORK)/percent_bad.txt; then \
	  echo "narrow_outline held a core 3% wider at $(NARROW_TARGET)%"; exit 1; \
	fi
	grep -E "^FAIL: a core of [0-9.]+ x [0-9.]+ um puts [0-9.]+ um2 at 46\.[0-9]+%, not $(NARROW_TARGET)% in whole percent" $(NARROW_WORK)/percent_bad.txt

# IR feed points of the second revision's grid, from its placement: written
# into the sign-off configuration by narrow-sources, and compared with the
# committed file at sign-off by narrow-sources-check.
narrow-sources: $(NARROW_RESULTS)/3_place.odb
	ODB=$< OUT=$(NARROW_SOURCES) $(OPENROAD) scripts/power_sources.tcl

narrow-sources-check:
	mkdir -p $(NARROW_WORK)
	ODB=$(NARROW_RESULTS)/3_place.odb OUT=$(NARROW_WORK)/power_sources_narrow.toml $(OPENROAD) scripts/power_sources.tcl
	diff $(NARROW_SOURCES) $(NARROW_WORK)/power_sources_narrow.toml > $(NARROW_WORK)/power_sources.diff || \
	  { echo "FAIL: $(NARROW_SOURCES) differs from the feed points of this placement (make narrow-sources)"; exit 1; }
	echo "narrow-sources-check: PASS"

# The comparison must fail with one feed point moved.
narrow-sources-check-bad:
	sed '0,/"TopMetal1", 61.48,/s//"TopMetal1", 62.48,/' $(NARROW_WORK)/power_sources_narrow.toml > $(NARROW_WORK)/power_sources_bad.toml
	if diff $(NARROW_SOURCES) $(NARROW_WORK)/power_sources_bad.toml > $(NARROW_WORK)/power_sources_bad.diff; then \
	  echo "the feed point comparison passed a moved point"; exit 1; \
	fi
	grep -c '^>' $(NARROW_WORK)/power_sources_bad.diff | grep -qx 1

check-floorplan-narrow:
	UTILIZATION=$(NARROW_TARGET) ODB=$(NARROW_RESULTS)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# East pins keep their order and y on the new edge, west and north pins
# their exact shapes.
PIN_CASE = tests/cases/pin_order_swapped

pin-order:
	mkdir -p $(STACHECKS)
	python3 scripts/pin_order.py $(FULL_SIGNED)/6_final.def $(NARROW_SIGNED)/6_final.def \
	  --labels full narrow --keep-east-y --csv $(STACHECKS)/pin_order.csv

# The check must fail on the narrow layout with two east pins swapped and a
# north pin moved to Metal3, and name both faults.
pin-order-bad:
	mkdir -p $(STACHECKS)/bad
	python3 $(PIN_CASE)/swap.py $(NARROW_SIGNED)/6_final.def $(STACHECKS)/bad/pin_order.def
	if python3 scripts/pin_order.py $(FULL_SIGNED)/6_final.def $(STACHECKS)/bad/pin_order.def \
	     --labels full bad --keep-east-y > $(STACHECKS)/bad/pin_order.txt; then \
	  echo "pin_order passed swapped pins"; exit 1; \
	fi
	grep FAIL $(STACHECKS)/bad/pin_order.txt
	while read -r line; do grep -qE "$$line" $(STACHECKS)/bad/pin_order.txt || { echo "missing: $$line"; exit 1; }; done < $(PIN_CASE)/expected.txt

# Outline and pin table of both revisions for the integration notes,
# generated from each revision's final layout.
PIN_TABLE_LAYOUTS ?= geranium_jd=$(FULL_SIGNED)/6_final.def geranium_jd_narrow=$(NARROW_SIGNED)/6_final.def

pin-table:
	python3 scripts/pin_table.py --out doc/pin_table.rst $(PIN_TABLE_LAYOUTS)

# The second revision's sign-off, then every own check on its results, each
# in folders of its own so that the full outline's stay: the width against
# the full outline's final area, the feed points against its placement, and
# the pin order against the full outline's layout.
NARROW_CHECKS = FULL=$(FULL) VARIANT=$(NARROW) UTIL_LIMIT=$(NARROW_TARGET) SIGNOFF_OUT=$(NARROW_SIGNOFF) \
                STACHECKS=build/stachecks_narrow SIM=$(WORK)/sim_narrow

signoff-narrow: narrow eco
	failed=; \
	for check in narrow-width narrow-width-bad narrow-sources-check narrow-sources-check-bad check-floorplan-narrow; do \
	  $(MAKE) --no-print-directory $$check || { echo "own check $$check: FAILED"; failed="$$failed $$check"; }; \
	done; \
	mkdir -p build; \
	flock $(SIGNOFF_LOCK) signoff run signoff/geranium_jd_narrow.toml -D full=$(FULL) -D variant=$(NARROW)eco \
	  -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed="$$failed signoff-run"; \
	for check in $(OWN_CHECKS) pin-order pin-order-bad; do \
	  $(MAKE) --no-print-directory $$check $(NARROW_CHECKS) || { echo "own check $$check: FAILED"; failed="$$failed $$check"; }; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-narrow FAILED:$$failed"; exit 1; fi; \
	echo "signoff-narrow: sign-off and every own check passed"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Each revision's views from its signed-off database and sign-off
# parasitics, in a folder of its own, and the east pin order of both side
# by side. views-one writes one revision's set and takes SIGNED,
# SIGNOFF_OUT and VIEWS from the command line.
VIEWS_ROOT = build/views

views: signoff
	$(MAKE) --no-print-directory views-one VIEWS=$(VIEWS_ROOT)/geranium_jd SIGNED=$(FULL_SIGNED)
	$(MAKE) --no-print-directory views-one VIEWS=$(VIEWS_ROOT)/geranium_jd_narrow SIGNED=$(NARROW_SIGNED) \
	  SIGNOFF_OUT=$(NARROW_SIGNOFF)
	python3 scripts/pin_order.py $(FULL_SIGNED)/6_final.def $(NARROW_SIGNED)/6_final.def \
	  --labels geranium_jd geranium_jd_narrow --keep-east-y --csv $(VIEWS_ROOT)/east_pin_order.csv

# Each Liberty view is written in a session with one corner loaded, on
# sign-off's parasitics of that corner.
VIEWS     = $(VIEWS_ROOT)/geranium_jd
LIB_DIR   = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIB  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
CORNER_slow = slow_1p08V_125C
CORNER_typ  = typ_1p20V_25C
CORNER_fast = fast_1p32V_m40C
SRAM_slow   = slow_1p08V_125C
SRAM_typ    = typ_1p20V_25C
SRAM_fast   = fast_1p32V_m55C

.PHONY: views-one

views-one:
	mkdir -p $(VIEWS)
	cp $(SIGNED)/6_final.gds $(VIEWS)/geranium_jd.gds
	for mode in func shift; do \
	  ODB=$(SIGNED)/6_final.odb OUT=$(VIEWS) VIEW=sdc MODE=$$mode \
	  LIBS="$(LIB_DIR)/sg13g2_stdcell_$(CORNER_typ).lib $(foreach m,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist,$(SRAM_LIB)/$(m)_$(SRAM_typ).lib)" \
	  $(OPENROAD) scripts/write_views.tcl || exit 1; \
	done
	cp $(SIGNOFF_OUT)/parasitics/*.spef $(VIEWS)/
	ODB=$(SIGNED)/6_final.odb OUT=$(VIEWS) VIEW=layout $(OPENROAD) scripts/write_views.tcl
	for corner in slow typ fast; do \
	  case $$corner in \
	    slow) lib=$(CORNER_slow); sram=$(SRAM_slow) ;; \
	    typ)  lib=$(CORNER_typ);  sram=$(SRAM_typ) ;; \
	    fast) lib=$(CORNER_fast); sram=$(SRAM_fast) ;; \
	  esac; \
	  ODB=$(SIGNED)/6_final.odb OUT=$(VIEWS) VIEW=liberty CORNER=$$corner SDC=constraints/func.sdc \
	  SPEF=$(SIGNOFF_OUT)/parasitics/$$lib.spef \
	  LIBS="$(LIB_DIR)/sg13g2_stdcell_$$lib.lib $(foreach m,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist,$(SRAM_LIB)/$(m)_$$sram.lib)" \
	  $(OPENROAD) scripts/write_views.tcl || exit 1; \
	done
