# ============================================================================
# config.mk : ORFS settings of geranium_jd
# ============================================================================

export DESIGN_NAME     = geranium_jd
export DESIGN_NICKNAME = geranium_jd
export PLATFORM        = ihp-sg13g2

SRAM_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS     = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
FLOW_DIR  = flow

# ----------------------------------------------------------------------------
# Sources and views
# ----------------------------------------------------------------------------

# Read once: a lazy $(shell) would run at every expansion in the flow.
ifndef RTL_FILES
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE      = constraints/func.sdc

export ADDITIONAL_LEFS      = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

# Both corners are repaired. Synthesis maps against the slow corner.
export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

export NUM_CORES           = 8

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND     = slang
export ABC_AREA               = 1
# ABC maps against 7.0 ns, which leaves 1.3 ns of the period for the wires
# between pockets and the scan multiplexer.
export ABC_CLOCK_PERIOD_IN_PS = 7000
export REMOVE_ABC_BUFFERS     = 1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Core at 43% of the placed cell and macro area, 1.5:1, on the site grid
# (0.48 x 3.78 um); derived in the Design Specification, section 10
export CORE_WIDTH  ?= 3531.84
export CORE_HEIGHT ?= 2354.94
export CORE_X0     = 10.08
export CORE_Y0     = 11.34
sum = $(shell awk 'BEGIN { printf "%.2f", ($(1) + 0) }')
export CORE_AREA  := $(CORE_X0) $(CORE_Y0) $(call sum,$(CORE_X0) + $(CORE_WIDTH)) $(call sum,$(CORE_Y0) + $(CORE_HEIGHT))
export DIE_AREA   := 0 0 $(call sum,2 * $(CORE_X0) + $(CORE_WIDTH)) $(call sum,2 * $(CORE_Y0) + $(CORE_HEIGHT))

export MAKE_TRACKS         = $(FLOW_DIR)/hooks/tracks.tcl
export FASTROUTE_TCL       = $(FLOW_DIR)/hooks/fastroute.tcl
# Up to 100 rounds of rip-up and reroute, where the stock flow stops at 30:
# the second revision's first global route on its 3,164.16 um core (run
# n21) ended its 30 rounds with 34 gcells over capacity on Metal5 above
# memory 3 and stopped (GRT-0116); with 100 it reached none after 38. The
# full outline's reaches none after 15, so its route is unchanged.
export GLOBAL_ROUTE_ARGS   = -congestion_iterations 100 -congestion_report_iter_step 20 -verbose
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/hooks/floorplan.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)/hooks/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/hooks/macros.tcl
export PDN_TCL             = $(FLOW_DIR)/hooks/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/hooks/metal5.tcl

export MACRO_PLACE_HALO   = 4 4
export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = TopMetal1
export IO_PLACER_H        = Metal3
export IO_PLACER_V        = Metal4

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Global placement runs without timing on this kit once the flops are swapped
# for scan flops; timing is repaired from the clock tree on.
export PLACE_DENSITY         = 0.60
export GPL_TIMING_DRIVEN     = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/hooks/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/hooks/detail_place.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The trunk hook places the clk trunk and hands the tree builder only the
# taps and the gated nets. Repair follows the balance of the gate branches,
# against the layout constraints, which leave scan free.
export FLOW_SDC               = constraints/flow.sdc
export PRE_CTS_TCL            = $(FLOW_DIR)/hooks/clock_trunk.tcl
export CLOCK_ROOT_GATE        = u_root_gate.u_cell
export CLOCK_AWAKE_GATE       = u_awake_gate.u_cell
export FANOUT_TREE_NETS       = u_wake_control.quiet*/RESET_B scan_en
export POST_CTS_TCL           = $(FLOW_DIR)/hooks/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_DISTANCE      ?= 500
export SETUP_SLACK_MARGIN     = 0.05
export HOLD_SLACK_MARGIN      = 0.08
# Run r09 routed with 249 slew and 113 capacitance misses at the slow corner
# where the placement estimate had none: repair keeps 15% in hand.
export SLEW_MARGIN            = 15
export CAP_MARGIN             = 15

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Repair is done after the tree, so global routing goes straight on to the
# antenna repair. Fill is placed ahead of detailed routing.
export SKIP_INCREMENTAL_REPAIR      = 1
export PRE_GLOBAL_ROUTE_TCL         = $(FLOW_DIR)/hooks/pre_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export PRE_DETAIL_ROUTE_TCL         = $(FLOW_DIR)/hooks/fill.tcl
export FILL_CELLS                   = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# Three rounds: the second times the first round's buffers on extracted
# wires, and the third repairs what the second's hold buffers break. Run r13
# ended its second round with 39 electrical misses, most on nets that round
# had changed.
export ECO_ROUNDS ?= 3
# Up to two more while a round starts with a miss: run r16's last round
# left -1.128 ns behind a buffer that it had put in itself.
export ECO_MAX_ROUNDS ?= 5
