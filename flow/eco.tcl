# ============================================================================
# eco.tcl : timing repair on the routed database
# ============================================================================

# Run through 'make eco' in the flow's environment. The routed database is
# timed on sign-off's parasitics, one SPEF per corner, and what repair
# changes is routed again incrementally. The result is written as 6_1_fill of
# the ECO variant, from which the flow's final report and GDS follow.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set ::clock_tree_built 1
source $::env(FLOW_SDC)

foreach corner {slow fast} {
  set spef $::env(ECO_SPEF_$corner)
  if {![file exists $spef]} {
    error "eco: no parasitics for $corner at $spef"
  }
  read_spef -corner $corner $spef
}

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
global_route -end_incremental

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Nets whose pins moved keep no wires of their own, so the router takes them
# up afresh.
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 0
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
