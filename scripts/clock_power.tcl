# ============================================================================
# clock_power.tcl : busy power by group and clock cell
# ============================================================================

set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach memory {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty $sram_lib/${memory}_typ_1p20V_25C.lib
}
read_db $::env(ODB)

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# A routed block is read with sign-off's typical SPEF, a placed one with the
# placement estimate and clock wires on Metal5, as the tree was built.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(SPEF)] 1]
  read_spef $::env(SPEF)
  sta::set_path_divider /
  set parasitics "SPEF [file tail $::env(SPEF)]"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  set_wire_rc -clock -layer Metal5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set ::clock_tree_built 1
source constraints/func.sdc

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

# The activity is sign-off's, from the workload's busy window on the signed
# netlist. Flip-flops, gates and logic keep their names through the tree
# stage, but clock buffers are new, so every pin on a clock net takes the
# activity of the gate output or port at the head of its branch.
namespace eval ::so {}
source $::env(ACTIVITY)

proc ::branch_head {net} {
  for {set step 0} {$step < 100} {incr step} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      return [list pin "[$inst getName]/[[$driver getMTerm] getName]"]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  error "clock_power: no branch head above [$net getName]"
}

set derived 0
set heads [dict create]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set head [branch_head $net]
  if {$head eq ""} continue
  lassign $head kind name
  set key [string map {\\ {} / .} $name]
  if {![info exists ::so::activity($key)]} {
    error "clock_power: $name at the head of [$net getName] has no activity"
  }
  lassign $::so::activity($key) density duty
  dict incr heads $name
  foreach iterm [$net getITerms] {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    sta::set_power_pin_activity $pin $density $duty
    incr derived
    # a buffer's output carries its input's activity
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      set output [$inst findITerm X]
      if {$output ne "NULL" && [$output getNet] eq "NULL"} {
        sta::set_power_pin_activity [get_pins "[$inst getName]/X"] $density $duty
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# Groups as sign-off counts them: registers, then cells that drive a clock,
# then memories, and the rest as combinational.
set sequential [dict create]
foreach inst [all_registers -cells] {
  dict set sequential [get_full_name $inst] 1
}
set clocked [dict create]
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {[llength [get_property $pin clocks]]} {
    dict set clocked [get_full_name [$pin instance]] 1
  }
}

set totals [dict create sequential 0.0 clock 0.0 macro 0.0 combinational 0.0]
set cells  [dict create]
set left   0
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
  if {[dict exists $sequential $name] && ![regexp {^RM_} $cell]} {
    set group sequential
  } elseif {[dict exists $clocked $name] && ![regexp {^RM_} $cell]} {
    set group clock
  } elseif {[regexp {^RM_} $cell]} {
    set group macro
  } else {
    set group combinational
  }
  dict set totals $group [expr {[dict get $totals $group] + $total}]
  if {$group eq "clock"} {
    if {![dict exists $cells $cell]} {
      dict set cells $cell [list 0 0.0 0.0 0.0]
    }
    lassign [dict get $cells $cell] count cell_internal cell_switching cell_total
    dict set cells $cell [list [incr count] [expr {$cell_internal + $internal}] \
      [expr {$cell_switching + $switching}] [expr {$cell_total + $total}]]
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set channel [open $::env(OUT) w]
puts $channel "clock_power: $::env(ODB), $parasitics, $derived clock pins on [dict size $heads] branch heads"
set sum 0.0
puts $channel [format "%-14s %10s" group mW]
foreach group {clock sequential combinational macro} {
  set value [dict get $totals $group]
  set sum [expr {$sum + $value}]
  puts $channel [format "%-14s %10.3f" $group [expr {$value * 1e3}]]
}
puts $channel [format "%-14s %10.3f" total [expr {$sum * 1e3}]]
puts $channel ""
puts $channel [format "%-16s %6s %12s %12s %10s" "clock cell" count internal_mW switching_mW total_mW]
foreach cell [lsort [dict keys $cells]] {
  lassign [dict get $cells $cell] count internal switching total
  puts $channel [format "%-16s %6d %12.3f %12.3f %10.3f" $cell $count \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$total * 1e3}]]
}
close $channel
puts "clock_power: written $::env(OUT)"
