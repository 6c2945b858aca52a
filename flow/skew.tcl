# ============================================================================
# skew.tcl : early registers held back on the routed database
# ============================================================================

# Run by 'make eco' after eco.tcl, ahead of the notch filler. The ECO
# stage balances the gate branches by their mean arrival, which leaves the
# spread inside a branch as it is: in run r21 four registers of the
# correlator's first branch hung on the branch's upper buffers, beside the
# leaves, and reached 2.299 ns at the slow corner while the latest leaf of
# lane 0 reached 2.927 ns, a skew of 0.628 ns against 0.6 ns (Design
# Specification, section 9.1). On the stage's own extraction, each register
# of a clock that arrives more than WINDOW ahead of that clock's latest
# register gets an sg13g2_buf_2 of its own ahead of its clock pin, placed
# beside it, if its hold slack and the setup slack of its outputs leave room
# for the buffer's delay. The latest register, and so the insertion delay,
# do not move. Where no register is that early, nothing is written.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# The skew limit is 0.6 ns. The window keeps 0.05 ns for the difference
# between this extraction and sign-off's and for the new wires. A buffer
# with one register as its load takes about 0.1 ns at the slow corner and
# 0.05 ns at the fast one, so hold must have 0.08 ns and the outputs' setup
# 0.13 ns.
set window      0.55
set hold_room   0.08
set setup_room  0.13

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# As in eco.tcl: the kit's OpenRCX rules in a process of its own, one copy
# a corner with sign-off's capacitance scale.
set eco_dir [file dirname [file normalize [info script]]]
proc ::extract {tag} {
  set odb  $::env(RESULTS_DIR)/skew_$tag.odb
  set spef $::env(RESULTS_DIR)/skew_$tag.spef
  write_db $odb
  exec env ODB=$odb SPEF=$spef openroad -no_splash -no_init -exit $::eco_dir/extract.tcl \
    > $::env(REPORTS_DIR)/skew_extract_$tag.log 2>@1
  file delete $odb
  foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $spef]_$corner.spef
  }
  return $spef
}
extract before

# ----------------------------------------------------------------------------
# Arrivals and room
# ----------------------------------------------------------------------------

proc ::vertex_of {pin} {
  return [lindex [sta::Pin_vertices $pin] 0]
}

# late arrival of the rising clock at a register's clock pin, in ns
proc ::arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [vertex_of $pin] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e9}]
}

# worst slack over the given pins, in ns
proc ::worst_slack {pins min_max} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_$min_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Timing is brought up to date ahead of the arrivals, which a path query
# alone does not do: a first version read no arrival at all.
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# {clock arrival pin} for every flip-flop's clock pin; memories are left to
# the macro advance check. Prints each clock's spread and returns the
# latest arrival of each clock with the list.
proc ::flop_arrivals {label} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    set time [arrival $pin]
    if {$time eq ""} continue
    foreach clock [get_property $pin clocks] {
      lappend sinks [list [get_name $clock] $time $pin]
    }
  }
  set latest   [dict create]
  set earliest [dict create]
  foreach sink $sinks {
    lassign $sink clock time
    if {![dict exists $latest $clock] || $time > [dict get $latest $clock]} {
      dict set latest $clock $time
    }
    if {![dict exists $earliest $clock] || $time < [dict get $earliest $clock]} {
      dict set earliest $clock $time
    }
  }
  dict for {clock time} $latest {
    puts [format "skew %s: %s latest %.3f ns, earliest %.3f ns, skew %.3f ns at the slow corner" \
            $label $clock $time [dict get $earliest $clock] [expr {$time - [dict get $earliest $clock]}]]
  }
  return [list $latest $sinks]
}
lassign [flop_arrivals before] latest sinks

set chosen {}
set kept   0
foreach sink [lsort -real -index 1 $sinks] {
  lassign $sink clock time pin
  if {$time >= [dict get $latest $clock] - $window} continue
  set inst    [$pin instance]
  set inputs  {}
  set outputs {}
  foreach other [get_pins -of_objects $inst] {
    if {$other eq $pin || [get_property $other direction] eq "internal"} continue
    if {[get_property $other direction] eq "input"} {
      lappend inputs $other
    } else {
      lappend outputs $other
    }
  }
  set hold  [worst_slack $inputs min]
  set setup [worst_slack $outputs max]
  set name  [get_full_name $pin]
  if {$hold < $hold_room || $setup < $setup_room} {
    puts [format "skew: %s at %.3f ns kept: hold %.3f ns, setup after it %.3f ns" $name $time $hold $setup]
    incr kept
    continue
  }
  puts [format "skew: %s at %.3f ns held back: hold %.3f ns, setup after it %.3f ns" $name $time $hold $setup]
  lappend chosen [sta::sta_to_db_inst $inst] [get_name $pin]
}
puts "skew: [expr {[llength $chosen] / 2}] registers held back, $kept kept for their slack"

if {![llength $chosen]} {
  puts "skew: nothing changed, the database is not written"
  exit 0
}

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
proc ::locations {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [$inst getLocation]
  }
  return $states
}

# Every cell on a trunk net (the Metal5 rule) stays where it is, as in the
# ECO stage, so that no trunk net goes back to the router.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      $inst setPlacementStatus FIRM
    }
  }
}

# The fill goes while cells move and comes back once they are routed, as in
# the ECO stage: with the fill in place the first version's detailed
# placement found no site for the buffers (DPL-0036).
remove_fillers
global_route -start_incremental
set before [locations]
set dirty  [dict create]
set master [[ord::get_db] findMaster sg13g2_buf_2]
foreach {inst term} $chosen {
  set clock  [$inst findITerm $term]
  set source [$clock getNet]
  set name   "[$inst getName]_skew"
  regsub -all {[^A-Za-z0-9_]} $name _ name
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $clock disconnect
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $net
  $clock connect $net
  dict set dirty [$source getName] $source
  dict set dirty [$net getName] $net
}
detailed_placement
set after [locations]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
  incr moved
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set dirty [$net getName] $net
    }
  }
}
set trunk 0
foreach net [dict values $dirty] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    incr trunk
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "skew: $moved cells new or moved, [dict size $dirty] nets unrouted, $trunk of them trunk nets"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/skew_drc.rpt -verbose 1

# The router's rewrite can leave nets under the trunk rule in pieces that it
# does not report, as in the ECO stage (flow/eco.tcl): the first version of
# this step left clk_trunk_4_1, 4_9 and 4_10 open, which sign-off read as
# partial parasitics. Each extraction is checked (flow/spef_opens.py), and
# an open net loses its wires and the rule and is routed again, twice at
# most.
for {set pass 0} {1} {incr pass} {
  set spef  [extract after_$pass]
  set list  $::env(REPORTS_DIR)/skew_opens_$pass.txt
  puts [exec python3 $eco_dir/spef_opens.py $spef $list]
  file delete $spef
  set channel [open $list]
  set names [split [string trim [read $channel]] "\n"]
  close $channel
  if {![llength $names]} break
  if {$pass == 2} {
    error "skew: [llength $names] nets still open after two reroutes: [lrange $names 0 4]"
  }
  foreach name $names {
    set net [$block findNet $name]
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      puts "skew: trunk net $name routed again without the trunk rule"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "skew: [llength $names] open nets routed again"
  detailed_route -output_drc $::env(REPORTS_DIR)/skew_drc.rpt -verbose 1
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
flop_arrivals after
check_antennas -report_file $::env(REPORTS_DIR)/skew_antennas.log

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
  error "skew: [llength $unrouted] nets without wires, e.g. [lrange $unrouted 0 4]"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
