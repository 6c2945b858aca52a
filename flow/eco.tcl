# ============================================================================
# eco.tcl : antenna and timing repair on the routed database
# ============================================================================

# Run by 'make eco' in the flow's environment, in a variant of its own that
# starts from a copy of the routed database (5_route_pre_eco.odb). With
# sign-off's SPEF of each corner given (ECO_SPEF_slow, ECO_SPEF_fast) timing
# is repaired too. The result is written as 5_route of that variant, from
# which the flow's final report and GDS follow.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_pre_eco.odb 5_route.sdc

set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set spef_given 0
foreach corner {slow fast} {
  if {[info exists ::env(ECO_SPEF_$corner)] && $::env(ECO_SPEF_$corner) ne ""} {
    read_spef -corner $corner $::env(ECO_SPEF_$corner)
    incr spef_given
  }
}

check_antennas
remove_fillers

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# Every net with a pin on a new, moved or resized instance loses its wires,
# so that the router takes it up afresh. Repair may therefore only add,
# move and resize cells: buffer removal, pin swaps and gate cloning would
# change a net without touching any of its cells.
set ::env(SKIP_BUFFER_REMOVAL) 1
set ::env(SKIP_PIN_SWAP)       1
set ::env(SKIP_GATE_CLONING)   1
set block [ord::get_db_block]
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1]

proc ::instance_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return $states
}

proc ::unroute_changed {before} {
  set after [instance_states]
  set dirty [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set dirty [$net getName] $net
      }
    }
  }
  foreach net [dict values $dirty] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $dirty] nets unrouted"
}

if {$spef_given == 2} {
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 1

  set before [instance_states]
  global_route -start_incremental
  repair_design_helper
  repair_timing_helper -setup
  repair_timing_helper -hold
  detailed_placement
  unroute_changed $before
  global_route -end_incremental
  detailed_route {*}$route_args
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Each round of diodes is routed again, since rerouted nets can break the
# rule once more.
for {set round 0} {$round < 3} {incr round} {
  set before [instance_states]
  if {![repair_antennas]} break
  unroute_changed $before
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
