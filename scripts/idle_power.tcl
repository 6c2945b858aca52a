# ============================================================================
# idle_power.tcl : standard-cell power of one activity window
# ============================================================================

set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach memory {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty $sram_lib/${memory}_typ_1p20V_25C.lib
}
read_db $::env(ODB)

# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

# Each net with its driver first, and every cell of one input or none with
# the function of its output, for pairing pins with the simulated nets
if {$::env(TASK) eq "nets"} {
  set block   [ord::get_db_block]
  set channel [open $::env(NETS) w]
  foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
    set cell [sta::find_liberty_cell $master]
    if {$cell eq "NULL"} continue
    set inputs  {}
    set outputs {}
    foreach port [lmap pin [get_lib_pins -of_objects $cell] { set pin }] {
      if {[$port is_pwr_gnd]} continue
      switch [get_property $port direction] {
        input   { lappend inputs  [get_name $port] }
        output  { lappend outputs [get_name $port] }
      }
    }
    if {[llength $outputs] == 1 && [llength $inputs] <= 1} {
      set function [[$cell find_liberty_port [lindex $outputs 0]] function]
      puts $channel "CELL $master [lindex $outputs 0] [expr {[llength $inputs] ? [lindex $inputs 0] : "-"}] $function"
    }
  }
  foreach inst [$block getInsts] {
    puts $channel "INST [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName]"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set driver -
    set loads  {}
    foreach iterm [$net getITerms] {
      set name [string map {\\ {}} "[[$iterm getInst] getName].[[$iterm getMTerm] getName]"]
      if {[$iterm isOutputSignal]} {
        set driver $name
      } else {
        lappend loads $name
      }
    }
    foreach bterm [$net getBTerms] {
      set name [string map {\\ {}} [$bterm getName]]
      if {[$bterm getIoType] eq "INPUT"} {
        set driver $name
      } else {
        lappend loads $name
      }
    }
    puts $channel "NET $driver [join $loads " "]"
  }
  close $channel
  puts "NETS written"
  exit 0
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Unannotated drivers that drive a load. A driver with no load (the tree
# builder's dummy loads, unused macro outputs) has no wire to extract.
proc unannotated {{list_loaded 1}} {
  set report [file join /tmp unannotated_[pid].txt]
  report_parasitic_annotation -report_unannotated > $report
  set channel [open $report]
  set lines [split [read $channel] "\n"]
  close $channel
  file delete $report
  if {![regexp {Found (\d+) unannotated drivers} [lindex $lines 0] -> count]} {
    error "report_parasitic_annotation gave no count"
  }
  if {!$list_loaded} {
    return [list $count {}]
  }
  set loaded {}
  foreach line [lrange $lines 1 end] {
    set name [string trim $line]
    if {$name eq ""} continue
    if {[string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
      if {![llength $pin]} {
        error "report_parasitic_annotation lists $name, which is neither pin nor port"
      }
      lappend loaded $name
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0 && \
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} continue
    lappend loaded $name
  }
  return [list $count $loaded]
}

# A flat layout keeps slashes in its names, so an extractor may write its
# SPEF with another divider. The reader takes the file's own.
if {$::env(SPEF) ne ""} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(SPEF)] 1]
  sta::set_path_divider $divider
  lassign [unannotated 0] drivers
  read_spef $::env(SPEF)
  sta::set_path_divider /
  lassign [unannotated] all missing
  if {[llength $missing] > 0.01 * $drivers} {
    error "the SPEF leaves [llength $missing] of $drivers drivers with loads without parasitics"
  }
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Only the ports' drivers and loads are taken from the constraints. Without
# clocks every pin's activity is the simulation's, so a stopped or gated
# clock is not run at the SDC's rate.
set channel [open constraints/ports.sdc]
set lines   [split [read $channel] \n]
close $channel
set taken 0
foreach line $lines {
  if {[regexp {^set_(load|driving_cell|drive|input_transition)\s} $line]} {
    eval $line
    incr taken
  }
}
if {!$taken} {
  error "constraints/ports.sdc sets no port driver or load"
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

set channel [open $::env(ACTIVITY)]
while {[gets $channel line] >= 0} {
  lassign [split $line " "] name density duty
  set activity($name) [list $density $duty]
}
close $channel

foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists activity($name)]} {
    sta::set_power_pin_activity $pin {*}$activity($name)
  }
}
foreach port [get_ports *] {
  set name [string map {\\ {} / .} [get_full_name $port]]
  if {[info exists activity($name)]} {
    sta::set_power_input_port_activity $port {*}$activity($name)
  }
}

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

set sums      {0.0 0.0 0.0 0.0}
set pins      0
set annotated 0
foreach inst [sta::network_leaf_instances] {
  if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
  if {[$inst liberty_cell] eq "NULL"} {
    error "[get_full_name $inst] has no Liberty cell"
  }
  set sums [lmap sum $sums part [sta::instance_power $inst [sta::cmd_scene]] { expr {$sum + $part} }]
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] eq "user"} {
      incr annotated
    } elseif {$pins - $annotated <= 20} {
      puts "no activity: [get_full_name $pin]"
    }
  }
}

puts "POWER $::env(WINDOW) [join $sums " "] $annotated $pins"
