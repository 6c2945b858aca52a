# ============================================================================
# clock_trunk.tcl : hand-placed clk trunk ahead of the tree builder
# ============================================================================

source [file join [file dirname [info script]] fanout_trees.tcl]

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set ::trunk_nets {}

# Centres of the supply straps on one layer, in um, across (x) or along (y)
proc ::strap_centres {layer axis} {
  set block   [ord::get_db_block]
  set dbu     [$block getDbUnitsPerMicron]
  set centres {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} continue
        set across [expr {$axis eq "x" ? [$wire getDX] : [$wire getDY]}]
        set along  [expr {$axis eq "x" ? [$wire getDY] : [$wire getDX]}]
        if {$across < $dbu || $along < 50 * $dbu} continue
        if {$axis eq "x"} {
          lappend centres [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
        } else {
          lappend centres [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $dbu}]
        }
      }
    }
  }
  return [lsort -real -unique $centres]
}

# Middles of the gaps between straps, nearest to a point first
proc ::gap_middles {value centres} {
  set middles {}
  foreach low [lrange $centres 0 end-1] high [lrange $centres 1 end] {
    set middle [expr {($low + $high) / 2.0}]
    lappend middles [list [expr {abs($middle - $value)}] $middle]
  }
  return [lmap entry [lsort -real -index 0 $middles] {lindex $entry 1}]
}

proc ::gap_middle {value centres} {
  return [lindex [gap_middles $value $centres] 0]
}

# A row that holds the whole cell at this place, clear of every blockage
proc ::in_row {x_dbu y_dbu width_dbu} {
  set block [ord::get_db_block]
  set top   [expr {$y_dbu + 3780}]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] < $x_dbu + $width_dbu && $x_dbu < [$box xMax] && [$box yMin] < $top && $y_dbu < [$box yMax]} {
      return ""
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y_dbu && [$box xMin] <= $x_dbu && $x_dbu + $width_dbu <= [$box xMax]} {
      return $row
    }
  }
  return ""
}

# Trunk buffers stand between the supply straps, so that east-west runs
# lie between Metal5 straps and north-south runs between TopMetal1 straps.
# They are fixed, since the legalizer moved some by over 500 um in run r12.
set ::strap_x [strap_centres TopMetal1 x]
set ::strap_y [strap_centres Metal5 y]

# A cell placed and fixed in the strap gap nearest to x y, rows rows off
# the gap's middle row
proc ::place_in_gap {inst x y {rows 0}} {
  set block  [ord::get_db_block]
  set master [$inst getMaster]
  set width  [expr {[$master getWidth] / 1000.0}]
  set height [expr {[$master getHeight] / 1000.0}]
  set core_y [[$block getCoreArea] yMin]
  set y      [expr {[gap_middle $y $::strap_y] - $height / 2.0}]
  set site_y [expr {(round(($y * 1000 - $core_y) / 3780.0) + $rows) * 3780 + $core_y}]

  # the nearest gap whose row holds the cell (keep-outs beside macros have none)
  set row ""
  foreach middle [lrange [gap_middles $x $::strap_x] 0 9] {
    set site_x [expr {round(($middle - $width / 2.0) / 0.48) * 480}]
    set row    [in_row $site_x $site_y [$master getWidth]]
    if {$row ne ""} break
  }
  if {$row eq ""} {
    error "clock trunk: no row for [$inst getName] near $x $y"
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus FIRM
}

proc ::trunk_buffer {name x y input {rows 0}} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set inst   [odb::dbInst_create $block $master $name]
  place_in_gap $inst $x $y $rows

  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  lappend ::trunk_nets $output
  return $output
}

# ----------------------------------------------------------------------------
# Sinks of the root
# ----------------------------------------------------------------------------

# Every register and macro on clk sits behind a clock gate. At the root, a
# gate stops the core clock when no timeslot is in flight, and a gate whose
# enable is tied high clocks the always-on units (slot writer, register
# file, the bridge's core side, the reset synchronizer and the wake
# controller), so that both halves of the tree start with the same cell.
proc ::gate_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
      utl::warn FLW 910 "clk reaches [$inst getName] without a gate"
    }
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lappend sinks $iterm [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                         [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  return $sinks
}

set root_net [[$block findBTerm clk] getNet]
foreach kind {root awake} variable {CLOCK_ROOT_GATE CLOCK_AWAKE_GATE} {
  set gate($kind) [$block findInst $::env($variable)]
  if {$gate($kind) eq "NULL"} {
    error "clock trunk: no gate $::env($variable)"
  }
  if {[[$gate($kind) findITerm CLK] getNet] ne $root_net} {
    error "clock trunk: [$gate($kind) getName] is not on clk"
  }
  set root_gated($kind) [[$gate($kind) findITerm GCLK] getNet]
  $root_gated($kind) setSigType CLOCK
}
set root_gate $gate(root)
if {[llength [$root_net getITerms]] != 2} {
  error "clock trunk: clk drives [llength [$root_net getITerms]] pins, not the two root gates"
}

set sinks       [gate_sinks $root_gated(root)]
set awake_sinks [gate_sinks $root_gated(awake)]
set x_min 1e9
set x_max -1e9
set y_min 1e9
set y_max -1e9
foreach {iterm x y} $sinks {
  set x_min [expr {min($x_min, $x)}]
  set x_max [expr {max($x_max, $x)}]
  set y_min [expr {min($y_min, $y)}]
  set y_max [expr {max($y_max, $y)}]
}
puts "clock trunk: [expr {[llength $sinks] / 3}] gates behind the root gate,\
  spread [format %.0f [expr {$x_max - $x_min}]] x [format %.0f [expr {$y_max - $y_min}]] um,\
  [expr {[llength $awake_sinks] / 3}] always-on gates"

foreach {iterm x y} [concat $sinks $awake_sinks] {
  $iterm disconnect
}
foreach kind {root awake} {
  [$gate($kind) findITerm CLK] disconnect
}

# ----------------------------------------------------------------------------
# Feed from the pin to the root
# ----------------------------------------------------------------------------

# A buffer next to the pin takes the port's weak driver off the feed, which
# runs south down the access gap and along the spine to the root in the
# middle of the gates' spread.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y   [expr {[$core yMax] / double($dbu) - 10.0}]
set root_x  [expr {($x_min + $x_max) / 2.0}]
set root_y  [expr {($y_min + $y_max) / 2.0}]

set feed [trunk_buffer clk_trunk_feed $pin_x $pin_y $root_net]

# At the root the feed drives both gates, one and two rows below the root
# buffer. The root gate drives the root buffer of the H-tree, the always-on
# gate a tap one row above it.
place_in_gap $gate(root) $root_x $root_y -1
place_in_gap $gate(awake) $root_x $root_y -2
foreach kind {root awake} {
  [$gate($kind) findITerm CLK] connect $feed
}
set net   [trunk_buffer clk_trunk_root $root_x $root_y $root_gated(root)]
set awake [trunk_buffer clk_trunk_awake $root_x $root_y $root_gated(awake) 1]
foreach {iterm x y} $awake_sinks {
  $iterm connect $awake
}

# ----------------------------------------------------------------------------
# H-tree to sixteen taps
# ----------------------------------------------------------------------------

# Three levels split the spread east-west and a fourth north-south, so each
# tap serves one of 8 x 2 equal fields and every tap has the same path.
set width  [expr {$x_max - $x_min}]
set height [expr {$y_max - $y_min}]
set level  [list $net $root_x $root_y]
set splits [list \
  [list [expr {$width / 4.0}]  0] \
  [list [expr {$width / 8.0}]  0] \
  [list [expr {$width / 16.0}] 0] \
  [list 0 [expr {$height / 4.0}]]]

set depth 1
foreach split $splits {
  lassign $split dx dy
  set next {}
  set index 0
  foreach {parent x y} $level {
    foreach side {-1 1} {
      set child_x [expr {$x + $side * $dx}]
      set child_y [expr {$y + $side * $dy}]
      set child [trunk_buffer clk_trunk_${depth}_$index $child_x $child_y $parent]
      lappend next $child $child_x $child_y
      incr index
    }
  }
  set level $next
  incr depth
}

# each gate to its nearest tap with room
# A tap drives its gates directly, so that no tree level stands between tap
# and gate. In run r13 a tap with a tree buffer and seven gates gave the lane
# gates a slew of 0.19 ns and 0.3 ns of gate delay, against 0.21 ns at a
# lightly loaded tap. The gates nearest a tap are served first.
set tap_limit 6
set taps $level
set claims {}
foreach {iterm x y} $sinks {
  set distances {}
  foreach {tap tap_x tap_y} $taps {
    lappend distances [list $tap [expr {abs($x - $tap_x) + abs($y - $tap_y)}]]
  }
  set distances [lsort -real -index 1 $distances]
  lappend claims [list $iterm [lindex $distances 0 1] $distances]
}
if {[llength $claims] > $tap_limit * [llength $taps] / 3} {
  error "clock trunk: [llength $claims] gates for [llength $taps] taps of $tap_limit"
}
set tap_loads [dict create]
foreach {tap x y} $taps {
  dict set tap_loads [$tap getName] 0
}
foreach claim [lsort -real -index 1 $claims] {
  lassign $claim iterm nearest distances
  foreach entry $distances {
    set tap [lindex $entry 0]
    if {[dict get $tap_loads [$tap getName]] < $tap_limit} break
  }
  $iterm connect $tap
  dict incr tap_loads [$tap getName]
}
puts "clock trunk: gates per tap [dict values $tap_loads]"

# ----------------------------------------------------------------------------
# Trunk wires
# ----------------------------------------------------------------------------

# The global router keeps clock nets that drive no register on Metal5 and
# TopMetal1, and the trunk's rule of double width and spacing on Metal5 is
# set with the router's layers.
global_connect

# ----------------------------------------------------------------------------
# Tree builder
# ----------------------------------------------------------------------------

# The tree builder works only below the taps and behind each gate. A gated
# net that is not listed would get no tree.
set tree_names [list [$awake getName]]
lappend tree_names [[[$block findBTerm pclk] getNet] getName]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || $inst in [list $gate(root) $gate(awake)]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} {
    lappend tree_names [$gated getName]
  }
}

# The buffers are sized again after the tree is built (post_cts.tcl). The
# builder's dummy loads are left out: in run c2 they took 3.1 mW of the
# clock network's 20.7 mW on the placement estimate, as load on the nets
# that they balance.
# Clock nets above the leaves route on Metal5 and TopMetal1, so the tree is
# built against Metal5's resistance, not the platform's blend of layers.
# Each memory gate's branch is one tree (-no_insertion_delay): in run r09 the
# builder split it into a macro tree and a register tree and put three
# buffers (0.6 ns at the slow corner) ahead of the one register beside the
# macro, which set the insertion delay of the block.
set_wire_rc -clock -layer Metal5

set ::env(CTS_ARGS) [list \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_8 \
  -sink_clustering_buffer sg13g2_buf_4 \
  -dont_use_dummy_load \
  -apply_ndr none \
  -no_insertion_delay \
  -repair_clock_nets \
  -clk_nets [join $tree_names " "]]
puts "clock trunk: [llength $::trunk_nets] trunk buffers, [llength $tree_names] nets for the tree builder"
