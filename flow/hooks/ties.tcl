# ============================================================================
# ties.tcl : shared tie cells after global placement
# ============================================================================

# The floorplan gives every tied pin a tie cell of its own. Every flip-flop
# of the kit has a reset pin, so each one without a reset took a tie: in run
# r13 11,539 ties held 0.98% of the core. Once the loads are placed, the
# loads of each kind are grouped by location, at most 8 to a tie (the
# Liberty fanout limit) and within a window of 30 um, and each group keeps
# the tie nearest its centre. Macro pins keep their own ties, since their
# slew limit is 0.38 ns at the fast corner.

set tie_window_um 30.0
set tie_fanout    8

proc ::tie_loads {master port} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set ties  {}
  set loads {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set net [[$inst findITerm $port] getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]]} continue
    if {$net ne "NULL" && [lsearch -exact [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] isBlock}] 1] >= 0} continue
    lappend ties $inst
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      set box [[$iterm getInst] getBBox]
      lappend loads [list $iterm \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  return [list $ties $loads]
}

# Loads in bands of one window's height, each band in x order, cut into
# groups where a group is full or would grow wider than the window
proc ::tie_groups {loads window fanout} {
  set banded {}
  foreach load $loads {
    lassign $load iterm x y
    lappend banded [list [expr {int(floor($y / $window))}] $x $iterm $y]
  }
  set banded [lsort -real -index 1 $banded]
  set banded [lsort -integer -index 0 $banded]
  set groups {}
  set group  {}
  set band   ""
  set start  0.0
  foreach entry $banded {
    lassign $entry index x iterm y
    if {[llength $group] && ($index ne $band || [llength $group] >= $fanout || $x - $start > $window)} {
      lappend groups $group
      set group {}
    }
    if {![llength $group]} {
      set band  $index
      set start $x
    }
    lappend group [list $iterm $x $y]
  }
  if {[llength $group]} {
    lappend groups $group
  }
  return $groups
}

proc ::share_ties {master port window fanout} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  lassign [tie_loads $master $port] ties loads
  if {![llength $ties]} {
    error "ties: no $master in the design"
  }

  # Free the ties' output nets, then give each group the tie nearest its
  # centre, moved to that centre
  set spare {}
  foreach inst $ties {
    set output [$inst findITerm $port]
    set net    [$output getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        $iterm disconnect
      }
      odb::dbNet_destroy $net
    }
    set box [$inst getBBox]
    lappend spare [list $inst [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }

  set groups [tie_groups $loads $window $fanout]
  if {[llength $groups] > [llength $spare]} {
    error "ties: [llength $groups] groups for [llength $spare] $master cells"
  }
  set spare  [lsort -real -index 1 $spare]
  set used   [dict create]
  set index  0
  foreach group $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach load $group {
      lassign $load iterm x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {$sum_x / [llength $group]}]
    set centre_y [expr {$sum_y / [llength $group]}]

    # nearest unused tie in x order, searched from the closest x outward
    set best      ""
    set best_cost 1e12
    set low  0
    set high [expr {[llength $spare] - 1}]
    while {$low < $high} {
      set middle [expr {($low + $high) / 2}]
      if {[lindex $spare $middle 1] < $centre_x} {
        set low [expr {$middle + 1}]
      } else {
        set high $middle
      }
    }
    foreach step {-1 1} {
      for {set probe [expr {$step < 0 ? $low - 1 : $low}]} {$probe >= 0 && $probe < [llength $spare]} {incr probe $step} {
        lassign [lindex $spare $probe] inst x y
        if {abs($x - $centre_x) > $best_cost} break
        if {[dict exists $used $probe]} continue
        set cost [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$cost < $best_cost} {
          set best      $probe
          set best_cost $cost
        }
      }
    }
    dict set used $best 1
    set inst [lindex $spare $best 0]

    set net [odb::dbNet_create $block "tie_[string range $master 7 end]_$index"]
    [$inst findITerm $port] connect $net
    foreach load $group {
      [lindex $load 0] connect $net
    }
    $inst setLocation [expr {round($centre_x * $dbu)}] [expr {round($centre_y * $dbu)}]
    $inst setPlacementStatus PLACED
    incr index
  }

  set removed 0
  for {set probe 0} {$probe < [llength $spare]} {incr probe} {
    if {[dict exists $used $probe]} continue
    odb::dbInst_destroy [lindex $spare $probe 0]
    incr removed
  }
  puts "ties: $master, [llength $loads] loads on [llength $groups] cells, $removed removed"
}

share_ties sg13g2_tiehi L_HI $tie_window_um $tie_fanout
share_ties sg13g2_tielo L_LO $tie_window_um $tie_fanout
