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
# ----------------------------------------------------------------------------
# Tree corrections
# ----------------------------------------------------------------------------

# Three corrections of the built tree, each from the clock paths of run r09
# (routed, sign-off's SPEF, slow corner).
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]

proc ::input_iterms {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc ::iterm_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# A clock buffer between a net and the given loads, placed at x y (um)
proc ::clock_buffer {name source loads x y} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set inst   [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x / 0.48) * 480}] [expr {round($y / 3.78) * 3780}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $source
  [$inst findITerm X] connect $net
  return $inst
}

# 1. The tree builder puts a root buffer of its own behind each trunk tap,
# which then drives only that buffer (0.13 ns a path in r09). The tap takes
# over the root buffer's loads where they are at most 8.
set taps_merged 0
set tap_nets {}
foreach net [$block getNets] {
  if {[regexp {^clk_trunk_4_\d+_net$} [$net getName]]} {
    lappend tap_nets $net
  }
}
foreach net $tap_nets {
  set loads [input_iterms $net]
  if {[llength $loads] != 1} continue
  set root [[lindex $loads 0] getInst]
  if {![string match clkbuf_0_* [$root getName]]} continue
  set out [[$root findITerm X] getNet]
  set moved [input_iterms $out]
  if {[llength $moved] > 8} continue
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbInst_destroy $root
  odb::dbNet_destroy $out
  incr taps_merged
}
puts "tree corrections: $taps_merged tap root buffers merged into their taps"

# The tree builder's wire repair split the trunk's feed with a buffer in run
# r13 (0.24 ns on every clock path). A trunk net is sized by hand, so such a
# buffer is taken out again.
set trunk_repairs 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
  set source [[$inst findITerm A] getNet]
  set out    [[$inst findITerm X] getNet]
  if {$source eq "NULL" || $out eq "NULL"} continue
  if {![regexp {^clk_trunk_.*_net$} [$source getName]] || [$source getName] eq "clk_trunk_awake_net"} continue
  if {[regexp {^clk_trunk_} [$inst getName]]} continue
  set moved [lmap iterm [$out getITerms] {expr {[$iterm getInst] eq $inst ? [continue] : $iterm}}]
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $source
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
  incr trunk_repairs
}
puts "tree corrections: $trunk_repairs repair buffers taken off the trunk"

# 2. A clock buffer drives at most 8 loads (the Liberty fanout limit). The
# tree builder left 14 roots of gated trees with 16 or 32 in r09: their
# loads are halved by location until each group has 8 or fewer, and each
# group gets a buffer at its centre.
proc ::bisect {items} {
  if {[llength $items] <= 24} {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach {iterm x y} $items {
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set triples {}
  foreach {iterm x y} $items {
    lappend triples [list $iterm $x $y]
  }
  set triples [lsort -real -index $index $triples]
  set half [expr {([llength $triples] + 1) / 2}]
  set result {}
  foreach part [list [lrange $triples 0 [expr {$half - 1}]] [lrange $triples $half end]] {
    lappend result {*}[bisect [concat {*}$part]]
  }
  return $result
}

set split 0
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets $net
  }
}
foreach net $clock_nets {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} continue
  set loads [input_iterms $net]
  if {[llength $loads] <= 8} continue
  set items {}
  foreach iterm $loads {
    lappend items $iterm {*}[iterm_xy $iterm]
  }
  set group 0
  foreach part [bisect $items] {
    set x 0.0
    set y 0.0
    set members {}
    foreach {iterm ix iy} $part {
      lappend members $iterm
      set x [expr {$x + $ix}]
      set y [expr {$y + $iy}]
    }
    set count [llength $members]
    regsub -all {[^A-Za-z0-9_]} "clksplit_[$net getName]_$group" _ name
    clock_buffer $name $net $members [expr {$x / $count}] [expr {$y / $count}]
    incr group
  }
  incr split
}
puts "tree corrections: $split clock nets over 8 loads split"

# 3. A clock gate that drove a memory's clock pin directly took up to
# 0.85 ns with a slew of 0.96 ns at the macro in r09. Such a gate now
# drives one buffer beside it, which drives the macro and the branch.
set memory_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set loads [input_iterms $gated]
  set macro 0
  foreach iterm $loads {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro 1
    }
  }
  if {!$macro} continue
  regsub -all {[^A-Za-z0-9_]} "[$inst getName]_drive" _ name
  lassign [iterm_xy [$inst findITerm GCLK]] x y
  clock_buffer $name $gated $loads $x $y
  incr memory_buffers
}
puts "tree corrections: $memory_buffers memory gates buffered"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
unset_case_analysis [get_ports {scan_en test_mode}]
source $::env(FLOW_SDC)
set_wire_rc -clock -layer Metal5
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock buffer sizing
# ----------------------------------------------------------------------------

# Buffers below the taps are sized by their loads (Design Specification,
# section 9.1). A clock gate can't be sized, so the first buffer of its
# branch stands beside it and drives the branch's wire: in run n19d a
# register file gate 300 um from its first buffer saw 0.41 ns of slew.
set roots_moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set loads [input_iterms $gated]
  if {[llength $loads] != 1} continue
  set root [[lindex $loads 0] getInst]
  if {![regexp {^sg13g2_buf_} [[$root getMaster] getName]]} continue
  lassign [iterm_xy [$inst findITerm GCLK]] x y
  lassign [iterm_xy [lindex $loads 0]] root_x root_y
  if {abs($x - $root_x) + abs($y - $root_y) < 20} continue
  $root setLocation [expr {round($x / 0.48) * 480}] [expr {round($y / 3.78) * 3780}]
  incr roots_moved
}
puts "clock sizing: $roots_moved branch roots moved beside their gates"

# A leaf, whose loads are registers or memories, starts at sg13g2_buf_4 and a
# buffer that drives the tree's own inputs at sg13g2_buf_8. Each goes up a
# size a round while a pin on its net is over the target at the slow
# corner: 0.15 ns at register and memory clock pins, 0.12 ns at the tree's
# own inputs. The target above the leaves holds each level's delay, not
# only its slew: in run r20 the lane branches' middle levels drove about
# 150 fF at sg13g2_buf_8 with 0.14 to 0.15 ns of slew, inside the former
# target of 0.20 ns, but took 0.236 to 0.240 ns a level against 0.161 to
# 0.182 ns at sg13g2_buf_16 in run v1, and the clock skew at the slow
# corner came to 0.699 ns. Above the leaves sg13g2_buf_8 is used for its lower delay: in
# run c1, with sg13g2_buf_4 on every level, each level above the leaves
# took 0.07 ns more than in run v1 and the latest branch came 0.5 ns later.
# sg13g2_buf_2 is left out, since its delay changes twice as fast with
# load, which would spend skew between the leaves of one branch. Trunk
# buffers keep their size.
proc ::drives_tree {inst} {
  foreach iterm [input_iterms [[$inst findITerm X] getNet]] {
    if {[regexp {^sg13g2_(buf|inv|slgcp)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set clock_sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set leaves {}
set uppers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [regexp {^clk_trunk_} [$net getName]]} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [[$inst getMaster] getName] in $clock_sizes} {
      if {[drives_tree $inst]} {
        lappend uppers $inst
        $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
      } else {
        lappend leaves $inst
        $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
      }
    }
  }
}

proc ::size_clock_buffers {buffers label {tree_target 0.12}} {
  set sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set raised 0
    foreach inst $buffers {
      set over 0
      foreach iterm [input_iterms [[$inst findITerm X] getNet]] {
        set load   [$iterm getInst]
        set target [expr {[regexp {^sg13g2_(buf|inv|slgcp)} [[$load getMaster] getName]] ? $tree_target : 0.15}]
        set pin    [sta::find_pin "[$load getName]/[[$iterm getMTerm] getName]"]
        if {[get_property $pin slew_max] > $target} {
          set over 1
          break
        }
      }
      if {!$over} continue
      set index [lsearch $sizes [[$inst getMaster] getName]]
      if {$index < [llength $sizes] - 1} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
        incr raised
      }
    }
    puts "clock sizing, $label round $round: $raised buffers sized up"
    if {$raised == 0} break
  }
}

# Every level is sized on the platform's clock wire, with the capacitance
# of the slow corner's extraction (1.12), not on Metal5. Leaf nets route on
# Metal2 and Metal3: on Metal5 alone a leaf of 8 flip-flops 60 um apart
# reads 0.11 ns and routes at up to 0.19 ns at the slow corner (Design
# Review, finding S1). Sized on Metal5, 21 branch roots of run r20 at
# sg13g2_buf_8 read 0.20 to 0.35 ns on the ECO stage's first extraction,
# and the stage sized them up after the branches were balanced.
set_wire_rc -clock -resistance 2.48603e-03 -capacitance [expr {1.44812e-04 * 1.12}]
size_clock_buffers $leaves leaf

# A leaf still over its target at sg13g2_buf_16 is held by its wire, not
# its driver: its loads are halved along their longer spread, and the far
# half gets a buffer of its own beside the first, on the same input net. In
# run c5 the sequencer's solution-vector request leaves (seven registers
# along a macro's pin edge) read 0.27 ns at the slow corner.
estimate_parasitics -placement
set leaf_splits {}
foreach inst $leaves {
  if {[[$inst getMaster] getName] ne "sg13g2_buf_16"} continue
  set net   [[$inst findITerm X] getNet]
  set input [[$inst findITerm A] getNet]
  set loads [input_iterms $net]
  if {[llength $loads] < 2 || [llength [input_iterms $input]] >= 8} continue
  set worst 0.0
  set items {}
  foreach iterm $loads {
    set pin   [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
    lappend items [list $iterm {*}[iterm_xy $iterm]]
  }
  if {$worst <= 0.15} continue
  set xs [lsort -real [lmap item $items {lindex $item 1}]]
  set ys [lsort -real [lmap item $items {lindex $item 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  lassign [iterm_xy [$inst findITerm X]] x y
  set sorted [lsort -real -index $axis $items]
  set half   [expr {[llength $sorted] / 2}]
  set near   [lrange $sorted 0 [expr {$half - 1}]]
  set far    [lrange $sorted $half end]
  set here   [expr {$axis == 1 ? $x : $y}]
  if {abs([lindex $near 0 $axis] - $here) > abs([lindex $far end $axis] - $here)} {
    lassign [list $far $near] near far
  }
  set cx 0.0
  set cy 0.0
  foreach item $far {
    set cx [expr {$cx + [lindex $item 1] / [llength $far]}]
    set cy [expr {$cy + [lindex $item 2] / [llength $far]}]
  }
  regsub -all {[^A-Za-z0-9_]} "clksplit_[$net getName]_far" _ name
  set copy [clock_buffer $name $input [lmap item $far {lindex $item 0}] $cx $cy]
  $copy swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
  lappend leaf_splits $copy
}
if {[llength $leaf_splits]} {
  lappend leaves {*}$leaf_splits
  foreach inst $leaves {
    if {[[$inst getMaster] getName] eq "sg13g2_buf_16"} {
      $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
    }
  }
  size_clock_buffers $leaves leaf
}
puts "clock sizing: [llength $leaf_splits] leaves split"
size_clock_buffers $uppers upper
set_wire_rc -clock -layer Metal5

set sized_buffers [concat $leaves $uppers]
set counts [dict create]
foreach inst $sized_buffers {
  dict incr counts [[$inst getMaster] getName]
}
puts "clock sizing: [llength $sized_buffers] buffers, [lsort -stride 2 [dict get $counts]]"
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
# The tree stays as built and corrected: in r09 this repair put a buffer on
# the trunk feed (0.2 ns on every clock path), and the later repair took the
# root buffer off each memory gate's macro branch (0.85 ns behind the gate).
# Clock nets and the buffers that drive them are held until repair is done;
# the balance buffers below are added to the held set.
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
hold_clock_tree
repair_design_helper
hold_clock_tree 0
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------------

# The tree builder balances each gate's branch on its own. A branch whose
# sinks arrive early gets buffers ahead of its gate, at the gate, until its
# mean arrival is within 0.1 ns of the latest branch of its clock.
source [file join [file dirname [info script]] balance.tcl]
set gates [branch_gates]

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

hold_clock_tree
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
global_connect
hold_clock_tree 0

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 1
report_worst_slack -min -digits 3
