# ============================================================================
# macro_diodes.tcl : an antenna diode beside every memory pin and its loads
# ============================================================================

# A memory input pin's gate is protected on the GDS only by a driver or
# diode that metal at or below the layer in question joins to it, and the
# memory's own wire inside the macro (its LEF's ANTENNAPARTIALMETALAREA)
# counts with the route's. The router's antenna check does not see the
# gates and metal inside the macros, so a memory input reached from a
# driver above Metal3 can break the kit's cumulative limit unseen. Every
# input pin of a memory, and every cell input that a memory output drives,
# gets sg13g2_antennanp in the nearest row beside it ahead of global
# routing, so that the router joins each one close to its pin and any
# later route of the net keeps it.

# The lower edge of the row that holds y, within the core
proc ::diode_row_y {y} {
  set core   [[ord::get_db_block] getCoreArea]
  set height 3780
  set row    [expr {int(floor(double($y - [$core yMin]) / $height))}]
  set last   [expr {([$core yMax] - [$core yMin]) / $height - 1}]
  return [expr {[$core yMin] + max(0, min($row, $last)) * $height}]
}

# The strip along a memory's pin edge outside its hard halo: the capture
# keep-out of the floorplan (flow/hooks/macros.tcl), a blockage whose rows
# the legalizer and its placement check take as blocked. Returns x1 x2 y1
# y2, or nothing where the edge has none.
proc ::pin_strip {box edge halo} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    set strip [$blockage getBBox]
    if {[$strip yMin] > [$box yMin] || [$strip yMax] < [$box yMax]} continue
    if {$edge eq "east" && [$strip xMin] == [$box xMax] + $halo} {
      return [list [$strip xMin] [$strip xMax] [$box yMin] [$box yMax]]
    }
    if {$edge eq "west" && [$strip xMax] == [$box xMin] - $halo} {
      return [list [$strip xMin] [$strip xMax] [$box yMin] [$box yMax]]
    }
  }
  return {}
}

proc ::pin_edge {box x y} {
  set edges [list \
    [list [expr {abs($x - [$box xMax])}] east] \
    [list [expr {abs($x - [$box xMin])}] west] \
    [list [expr {abs($y - [$box yMax])}] north] \
    [list [expr {abs($y - [$box yMin])}] south]]
  return [lindex [lsort -real -index 0 $edges] 0 1]
}

# Where a diode goes beside a memory pin: across the pin's edge, outside
# the hard halo and the capture strip, in the row of the pin. The
# legalizer then moves it to the nearest free sites.
proc ::pin_side_location {box edge x y halo} {
  set width 1440
  set strip [pin_strip $box $edge $halo]
  switch $edge {
    east  {
      set x [expr {[llength $strip] ? [lindex $strip 1] : [$box xMax] + $halo}]
      return [list $x [diode_row_y $y]]
    }
    west  {
      set x [expr {[llength $strip] ? [lindex $strip 0] : [$box xMin] - $halo}]
      return [list [expr {$x - $width}] [diode_row_y $y]]
    }
    north { return [list [expr {$x - $width / 2}] [diode_row_y [expr {[$box yMax] + $halo + 3780}]]] }
    south { return [list [expr {$x - $width / 2}] [diode_row_y [expr {[$box yMin] - $halo - 3780}]]] }
  }
}

proc ::add_diode {net x y name} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set inst   [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "macro diodes: cannot create $name"
  }
  set site  480
  set x     [expr {max(0, int(ceil(double($x) / $site)) * $site)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

proc ::macro_diodes {} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  if {[[ord::get_db] findMaster sg13g2_antennanp] eq "NULL"} {
    error "macro diodes: no sg13g2_antennanp in the libraries"
  }
  set halo   [expr {int(4.0 * $dbu)}]
  set count  0
  set inputs 0
  set loads  0
  set macros 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    set box    [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set type [[$iterm getMTerm] getIoType]
      if {$type eq "INPUT"} {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          error "macro diodes: [$inst getName]/[[$iterm getMTerm] getName] has no shape"
        }
        set edge [pin_edge $box $x $y]
        lassign [pin_side_location $box $edge $x $y $halo] diode_x diode_y
        add_diode $net $diode_x $diode_y "macro_diode_$count"
        incr count
        incr inputs
      } elseif {$type eq "OUTPUT"} {
        foreach load [$net getITerms] {
          set cell [$load getInst]
          if {$cell eq $inst || [[$cell getMaster] isBlock]} continue
          if {[[$load getMTerm] getIoType] ne "INPUT"} continue
          if {[regexp {^sg13g2_antenna} [[$cell getMaster] getName]]} continue
          set cell_box [$cell getBBox]
          add_diode $net [$cell_box xMax] [$cell_box yMin] "macro_diode_$count"
          incr count
          incr loads
        }
      }
    }
  }
  if {$macros == 0 || $inputs == 0} {
    error "macro diodes: $macros memories, $inputs input pins; nothing to protect"
  }
  puts "macro diodes: $count sg13g2_antennanp on $macros memories, $inputs beside input pins, $loads beside loads of outputs"
  return $count
}

macro_diodes

# The diodes go into free sites near where they were put; the cells already
# placed are legal and keep their sites unless a diode needs one.
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_connect
