# ============================================================================
# eco.tcl : antenna and timing repair on the routed database
# ============================================================================

# Run by 'make eco' in the flow's environment, in a variant of its own that
# starts from a copy of the routed database (5_route_pre_eco.odb). Antennas
# are repaired first, then timing in ECO_ROUNDS rounds (the configuration
# sets 3), each on parasitics extracted from the database of the round and
# scaled per corner as sign-off scales them; sign-off's SPEF of each corner
# (ECO_SPEF_slow, ECO_SPEF_fast), where given, serves the first round
# instead. The result is written as 5_route of that variant, from which the
# flow's final report and GDS follow.

set ::eco_dir [file dirname [file normalize [info script]]]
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
set ::route_args [list -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1]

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

# The clock tree is held: in run r11 this repair buffered the trunk's NDR
# nets and left 17 clock nets open after the reroute.
proc ::hold_clock_tree {{state 1}} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    $net setDoNotTouch $state
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        $inst setDoNotTouch $state
      }
    }
  }
}

# Parasitics of the routed database, extracted with the kit's OpenRCX rules
# in a process of its own: extraction reorders the wires, after which the
# detailed router of this session stops on them (DRT-1010). Each corner
# reads its own copy, with the capacitance scaled as sign-off scales it.
proc ::extract_both {round} {
  set odb  $::env(RESULTS_DIR)/eco_round_$round.odb
  set spef $::env(RESULTS_DIR)/eco_round_$round.spef
  write_db $odb
  exec env ODB=$odb SPEF=$spef openroad -no_splash -no_init -exit $::eco_dir/extract.tcl \
    > $::env(REPORTS_DIR)/eco_extract_$round.log 2>@1
  file delete $odb
  foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $spef]_$corner.spef
  }
}

proc ::report_round {label} {
  puts "eco $label:"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $::env(REPORTS_DIR)/eco_electrical_$label.rpt
  set count 0
  catch {set count [exec grep -c {VIOLATED} $::env(REPORTS_DIR)/eco_electrical_$label.rpt]}
  puts "electrical violators: $count"
}

# Each round of diodes is routed again, since rerouted nets can break the
# rule once more.
proc ::antenna_rounds {} {
  for {set round 0} {$round < 3} {incr round} {
    set before [instance_states]
    if {![repair_antennas -ratio_margin 20]} break
    unroute_changed $before
    detailed_route {*}$::route_args
  }
}

# The tree's branches were balanced on the placement estimate. In run r13
# the lanes' branches then arrived 0.67 ns after the register file's on the
# routed block's extraction, over the skew limit of 0.6 ns. On the first
# extraction, each unit gate whose branch arrives more than 0.2 ns ahead of
# the latest branch of its clock gets sg13g2_buf_2 ahead of it, one for each
# 0.18 ns beyond that, which leaves the branches within about 0.2 ns of each
# other and keeps the latest branch, and so the insertion delay. Run r13
# counted a buffer as 0.1 ns and aligned every branch to the latest: two
# buffers took 0.42 ns, so an early branch became the latest (3.507 ns), and
# a memory clock moved 0.2 ns later than its read path allowed.
source [file join $::eco_dir hooks balance.tcl]
proc ::balance_branches {} {
  set gates   [branch_gates]
  set latest  [dict create]
  set arrival {}
  foreach {gate clock_name sinks} $gates {
    set mean [mean_arrival $sinks]
    if {$mean eq ""} continue
    lappend arrival $gate $clock_name $mean
    if {![dict exists $latest $clock_name] || $mean > [dict get $latest $clock_name]} {
      dict set latest $clock_name $mean
    }
  }
  set added 0
  foreach {gate clock_name mean} $arrival {
    set count [expr {int(([dict get $latest $clock_name] - $mean - 0.2) / 0.18)}]
    for {set index 0} {$index < $count} {incr index} {
      delay_gate $gate eco_$index
      incr added
    }
  }
  puts "eco balance: latest [format %.3f [dict get $latest clk]] ns on clk, $added buffers ahead of gates"
}

# ----------------------------------------------------------------------------
# Antennas, then timing
# ----------------------------------------------------------------------------

# Diodes load their nets. In run r12 they came after timing repair and left
# 22 of the 66 slew misses on diode pins, so they now come first.
antenna_rounds

# A later round sees the first round's new buffers on extracted wires, where
# the first could only estimate them.
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 1}]
hold_clock_tree
for {set round 1} {$round <= $rounds} {incr round} {
  if {$round > 1 || $spef_given != 2} {
    extract_both $round
  }
  report_round "round_${round}_start"
  set before [instance_states]
  global_route -start_incremental
  if {$round == 1} {
    hold_clock_tree 0
    balance_branches
    hold_clock_tree
  }
  repair_design_helper
  repair_timing_helper -setup
  repair_timing_helper -hold
  detailed_placement
  unroute_changed $before
  global_route -end_incremental
  detailed_route {*}$::route_args
}
hold_clock_tree 0

antenna_rounds
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# A net with two or more pins and no wire is an open that the router left.
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "eco: [llength $unrouted] nets without wires, e.g. [lrange $unrouted 0 4]"
}

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_both end
report_round "end"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
