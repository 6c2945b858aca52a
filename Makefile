# ============================================================================
# Makefile : flow, checks and sign-off of geranium_jd
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
WORK      ?= build/flow
VARIANT   ?= base
RESULTS    = $(WORK)/results/ihp-sg13g2/geranium_jd/$(VARIANT)
ORFS       = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK) FLOW_VARIANT=$(VARIANT)
OPENROAD   = openroad -no_splash -no_init -exit

export FLOW_HOME
export TMPDIR = /tmp

.PHONY: synth floorplan place cts route final scan-shift scan-shift-bad reset-sim reset-sim-bad check-place check-floorplan check-floorplan-bad early clean-flow

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------

synth:
	$(ORFS) synth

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

# The check must fail on the placed block with one strip turned and one pin
# moved to the south edge, and name both faults.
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

NETLIST ?= $(RESULTS)/6_final.v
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

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

early:
	signoff run signoff/geranium_jd.toml --early $(PLACED)
