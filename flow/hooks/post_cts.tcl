# ============================================================================
# post_cts.tcl : gate branch balance and timing repair after the tree
# ============================================================================

# The tree as built is kept, so that balance and repair can be rerun alone.
write_db $::env(RESULTS_DIR)/4_0_tree.odb

# Port budgets follow the tree, so the constraints are read again once it is
# built. The flow's own SDC leaves scan_en and test_mode free, so that the
# shift paths get hold repair too.
# The placement constraints held scan off by case analysis, which sourcing
# another SDC does not lift.
set ::clock_tree_built 1
unset_case_analysis [get_ports {scan_en test_mode}]
source $::env(FLOW_SDC)
set_wire_rc -clock -layer Metal5
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Placement ran with scan held off by case analysis, which left these inputs
# without a port buffer, and scan_en without a buffer tree.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach port {scan_en test_mode} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x   [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y   [expr {[$box yMin] / double($dbu) - 20.0}]
  insert_buffer -buffer_cell sg13g2_buf_4 -net $port -location [list $x $y] \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}
repair_design_helper
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------------

# The tree builder balances each gate's branch on its own. A branch whose
# sinks arrive early gets buffers ahead of its gate, at the gate, until its
# mean arrival is within 0.1 ns of the latest branch of its clock.
proc ::branch_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      foreach output [$inst getITerms] {
        if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend sinks {*}[branch_sinks [$output getNet]]
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc ::mean_arrival {sinks} {
  set total 0.0
  set count 0
  foreach iterm $sinks {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} continue
    set path [sta::vertex_worst_arrival_path_rf [lindex [sta::Pin_vertices $pin] 0] rise max]
    if {$path eq "NULL"} continue
    set total [expr {$total + [$path arrival]}]
    incr count
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$total / $count * 1e9}]
}

proc ::delay_gate {gate index} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set clock  [$gate findITerm CLK]
  set source [$clock getNet]
  set name   "[$gate getName]_balance_$index"
  regsub -all {[^A-Za-z0-9_]} $name _ name
  set buffer [odb::dbInst_create $block $master $name]
  set box    [$gate getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $clock disconnect
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $net
  $clock connect $net
}

set block [ord::get_db_block]
set pclk_net [[$block findBTerm pclk] getNet]
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    set gated [[$inst findITerm GCLK] getNet]
    set clock_name [expr {[[$inst findITerm CLK] getNet] eq $pclk_net ? "pclk" : "clk"}]
    if {$gated ne "NULL"} {
      lappend gates $inst $clock_name [branch_sinks $gated]
    }
  }
}

set last_short [dict create]
for {set round 0} {$round < 10} {incr round} {
  report_worst_slack -max -digits 3
  set arrivals {}
  set latest [dict create]
  foreach {gate clock_name sinks} $gates {
    set mean [mean_arrival $sinks]
    if {$mean eq ""} continue
    lappend arrivals $gate $clock_name $mean
    if {![dict exists $latest $clock_name] || $mean > [dict get $latest $clock_name]} {
      dict set latest $clock_name $mean
    }
  }

  # A gate whose branch did not move in the last round is left alone.
  set added 0
  foreach {gate clock_name mean} $arrivals {
    set short [expr {[dict get $latest $clock_name] - $mean}]
    set name  [$gate getName]
    if {[dict exists $last_short $name] && [dict get $last_short $name] - $short < 0.02} continue
    dict set last_short $name $short
    if {$short > 0.1} {
      delay_gate $gate $round
      incr added
    }
  }
  puts "branch balance, round $round: latest [dict get $latest clk] ns on clk, $added gates delayed"
  if {$added == 0} break
  estimate_parasitics -placement
}

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 1
report_worst_slack -min -digits 3
