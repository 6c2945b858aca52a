# ============================================================================
# skew.tcl : early registers held back and loaded taps split on the routed database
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
# do not move. A trunk tap whose loads see more than the clock slew limit
# allows is split (section Trunk slew below). The nets that the step routes
# again get diodes where the antenna rule needs them. Where no register is
# that early and no tap is over, nothing is written.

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


# ----------------------------------------------------------------------------
# Trunk slew
# ----------------------------------------------------------------------------

# The SDC holds every clock-network pin to 0.29 ns at the slow corner
# (constraints/clocks.sdc; Design Specification, section 9.1). The ECO
# stage sizes and splits the clock drivers below the taps, but leaves the
# trunk nets (the Metal5 rule) to the tree stage, whose taps are
# sg13g2_buf_16, the largest buffer: a tap's loads, spread over its field,
# see the slew of its whole wire. A trunk net with a load over 0.27 ns on
# this extraction, 0.02 ns kept for the difference to sign-off's, gets a
# second sg13g2_buf_16 beside its driver, fed from the driver's input net,
# which drives the half of the loads farther from the driver on a trunk
# net of its own. The copy stands at the same level of the trunk, so the
# loads keep their number of cells to the root. Only the sixteen taps
# (clk_trunk_4_*) are split: the nets above them run to two loads at one
# place, where a second driver would run a second wire of the same length.
# Another trunk net over the limit is reported and left as it is.
# A trunk net is a clock net under the rule or driven by a trunk cell
# (clk_trunk_*): a trunk net that the ECO stage or this step found open is
# routed again without the rule (flow/eco.tcl, proc heal), and the ECO
# stage's clock slew repair leaves every net of a trunk cell to this step,
# so such a net is measured and split here like the others. The copy's net
# takes the rule of the net it is split from.
set trunk_limit 0.27

proc ::trunk_slews {} {
  set slews {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {[$net getNonDefaultRule] eq "NULL" &&
        ($driver eq "" || ![regexp {^clk_trunk_} [$driver getName]])} continue
    set worst  0.0
    set at     ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "NULL" || $pin eq ""} {
        error "skew: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      set slew [get_property $pin slew_max]
      if {$slew eq ""} {
        error "skew: no slew at [get_full_name $pin]"
      }
      if {$slew > $worst} {
        set worst $slew
        set at    [get_full_name $pin]
      }
    }
    lappend slews [list $net $driver $worst $at]
  }
  return [lsort -real -decreasing -index 2 $slews]
}

proc ::report_trunk_slews {label} {
  set slews [trunk_slews]
  if {![llength $slews]} {
    error "skew: no trunk net in the block"
  }
  lassign [lindex $slews 0] net driver worst at
  set ruled 0
  foreach entry $slews {
    if {[[lindex $entry 0] getNonDefaultRule] ne "NULL"} {
      incr ruled
    }
  }
  puts [format "skew %s: worst trunk slew %.3f ns at %s (%s), %d trunk nets, %d of them under the rule" \
          $label $worst $at [$net getName] [llength $slews] $ruled]
  return $slews
}

proc ::load_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The loads split at their median along the longer axis of their spread;
# the half farther from the driver is returned.
proc ::far_loads {loads driver_xy} {
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [load_center $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set keyed {}
  foreach iterm $loads {
    lappend keyed [list [lindex [load_center $iterm] $axis] $iterm]
  }
  set sorted [lmap item [lsort -real -index 0 $keyed] {lindex $item 1}]
  set half   [expr {[llength $sorted] / 2}]
  set low    [lrange $sorted 0 [expr {$half - 1}]]
  set high   [lrange $sorted $half end]
  set cut    [lindex [load_center [lindex $high 0]] $axis]
  return [expr {[lindex $driver_xy $axis] >= $cut ? $low : $high}]
}

set trunk_splits {}
foreach entry [report_trunk_slews before] {
  lassign $entry net driver worst at
  if {$worst <= $trunk_limit} break
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || ![regexp {^clk_trunk_4_\d+$} [$driver getName]] || [llength $loads] < 2} {
    puts [format "skew: trunk net %s kept at %.3f ns: driver %s, %d loads" [$net getName] $worst \
            [expr {$driver eq "" ? "none" : [[$driver getMaster] getName]}] [llength $loads]]
    continue
  }
  puts [format "skew: trunk net %s split, %.3f ns at %s" [$net getName] $worst $at]
  lappend trunk_splits $driver [far_loads $loads [load_center [$driver findITerm X]]]
}
puts "skew: [expr {[llength $trunk_splits] / 2}] trunk nets over $trunk_limit ns split"

if {![llength $chosen] && ![llength $trunk_splits]} {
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
set copies {}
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
set buf16 [[ord::get_db] findMaster sg13g2_buf_16]
foreach {driver far} $trunk_splits {
  set input  [[$driver findITerm A] getNet]
  set source [[$driver findITerm X] getNet]
  set name   "[$driver getName]_split"
  set copy   [odb::dbInst_create $block $buf16 $name]
  $copy setLocation {*}[$driver getLocation]
  $copy setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  if {[$source getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule [$source getNonDefaultRule]
  }
  [$copy findITerm A] connect $input
  [$copy findITerm X] connect $net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $net
  }
  dict set dirty [$input getName] $input
  dict set dirty [$source getName] $source
  dict set dirty [$net getName] $net
  lappend copies $copy
}
detailed_placement
foreach copy $copies {
  $copy setPlacementStatus FIRM
}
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

# The step's new routes can break the antenna rule on nets that the ECO
# stage left clean, and no later step repairs antennas: diodes on the
# nets that check_antennas names, as in the ECO stage's antenna rounds
# (flow/eco.tcl, proc antenna_rounds), three rounds at most.
proc ::instance_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return $states
}
for {set round 0} {$round < 3} {incr round} {
  set before [instance_states]
  if {![repair_antennas -ratio_margin 20]} break
  set after [instance_states]
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "skew: antenna round $round, [dict size $touched] nets routed again"
  detailed_route -output_drc $::env(REPORTS_DIR)/skew_drc.rpt -verbose 1
}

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
set slews [report_trunk_slews after]
if {[lindex $slews 0 2] > 0.29} {
  puts [format "skew: trunk slew still over 0.29 ns: %.3f ns at %s" [lindex $slews 0 2] [lindex $slews 0 3]]
}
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
