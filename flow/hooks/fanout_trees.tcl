# ============================================================================
# fanout_trees.tcl : planned buffer trees for reset and scan enable
# ============================================================================

# In run r12 the core reset reached its 12,000 flip-flops through chains of
# sg13g2_buf_1 with slews up to 1.3 ns, and scan_en got its tree only from
# repair after the clock tree. Each net listed in FANOUT_TREE_NETS loses the
# buffers that placement gave it and gets a tree by location instead:
# sg13g2_buf_4 for every 8 loads, sg13g2_buf_8 for every 8 of those, and a
# sg13g2_buf_16 at the driver. Every level keeps to the Liberty fanout limit
# of 8: run r13's leaves of 16 were split again by repair with sg13g2_buf_1.

# Loads of a net, through any buffers on it, and the buffers passed
proc ::fanout_cone {net} {
  set loads   {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      lappend buffers $inst
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lassign [fanout_cone $output] more deeper
        lappend loads {*}$more
        lappend buffers {*}$deeper
      }
    } else {
      lappend loads $iterm
    }
  }
  return [list $loads $buffers]
}

proc ::iterm_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Loads split by location, across the longer side, into full groups of size
proc ::split_loads {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lsort -integer [lmap item $items {lindex $item 1}]]
  set ys [lsort -integer [lmap item $items {lindex $item 2}]]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set items [lsort -integer -index $index $items]
  set groups [expr {([llength $items] + $size - 1) / $size}]
  set half   [expr {($groups / 2) * $size}]
  return [concat [split_loads [lrange $items 0 [expr {$half - 1}]] $size] \
                 [split_loads [lrange $items $half end] $size]]
}

proc ::tree_buffer {name master source members} {
  set block [ord::get_db_block]
  set x 0
  set y 0
  foreach item $members {
    incr x [lindex $item 1]
    incr y [lindex $item 2]
  }
  set count [llength $members]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {$x / $count / 480 * 480}] [expr {$y / $count / 3780 * 3780}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  foreach item $members {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $net
  }
  if {$source ne ""} {
    [$inst findITerm A] connect $source
  }
  [$inst findITerm X] connect $net
  return [list [$inst findITerm A] [expr {$x / $count}] [expr {$y / $count}]]
}

# A net is named directly, or as the net that reaches a load pin
# (INSTANCE/PIN, with a glob) through buffers, since placement renames the
# nets that it buffers.
proc ::tree_net {entry} {
  set block [ord::get_db_block]
  if {![regexp {^(.*)/([A-Za-z_0-9]+)$} $entry -> pattern pin]} {
    return [$block findNet $entry]
  }
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set net [[$inst findITerm $pin] getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} break
      set net [[$driver findITerm A] getNet]
    }
    return $net
  }
  return NULL
}

set block [ord::get_db_block]
foreach entry $::env(FANOUT_TREE_NETS) {
  set net [tree_net $entry]
  if {$net eq "NULL"} {
    error "fanout trees: no net for $entry"
  }
  set name [regsub -all {[^A-Za-z0-9_]} [$net getName] _]
  lassign [fanout_cone $net] loads buffers
  foreach inst $buffers {
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
  }
  foreach iterm $loads {
    $iterm connect $net
  }

  # leaves, then levels until the driver's buffer takes at most 8
  set items [lmap iterm $loads {list $iterm {*}[iterm_centre $iterm]}]
  set level 0
  set size  8
  set master sg13g2_buf_4
  while {[llength $items] > 8} {
    set next  {}
    set group 0
    foreach members [split_loads $items $size] {
      lappend next [tree_buffer ${name}_tree_${level}_$group $master $net $members]
      incr group
    }
    puts "fanout trees: $name level $level, [llength $next] $master for [llength $items] loads"
    set items  $next
    set master sg13g2_buf_8
    incr level
  }

  # the root stands at the driver
  lassign [tree_buffer ${name}_tree_root sg13g2_buf_16 $net $items] root
  set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  if {$driver ne ""} {
    lassign [iterm_centre $driver] x y
  } else {
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 20000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 20000)}]
  }
  [$root getInst] setLocation [expr {$x / 480 * 480}] [expr {$y / 3780 * 3780}]
  puts "fanout trees: $entry ([$net getName]), [llength $loads] loads, [llength $buffers] placement buffers removed"
}
