# ============================================================================
# macros.tcl : SRAM strips, halos and capture keep-outs
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Strips
# ----------------------------------------------------------------------------

# Each macro stands upright (pins on a long side) in a column counted from the
# core's west edge. A narrower outline takes its strip from the east zone
# alone, so that every column and strap west of it stays. North strips hang
# from the north edge, south strips stand on the south edge. R90 turns the
# pin edge east, R270 west, so the two strips of a pair face each other
# across their pocket. The solution vector strips face east, toward the
# symbol output. Memories are numbered as in the bank crossbar (SB0 to SB3,
# CR0 to CR3, FG0 to FG3, SV0 and SV1).
#
#   memory  name  tier   edge  x (um)    orientation
set strips {
  0         SB0   north  west     0.00   R90
  1         SB1   north  west   370.56   R270
  2         SB2   south  west     0.00   R90
  3         SB3   south  west   370.56   R270
  4         CR0   north  west   622.08   R90
  5         CR1   north  west  1032.48   R270
  6         CR2   south  west   622.08   R90
  7         CR3   south  west  1032.48   R270
  8         FG0   north  west  1404.00   R90
  9         FG1   north  west  2174.40   R270
  10        FG2   south  west  1404.00   R90
  11        FG3   south  west  2174.40   R270
  12        SV0   north  west  2756.16   R90
  13        SV1   south  west  2756.16   R90
}

# macros by their index in the crossbar's g_memory loop
set by_index [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[regexp {g_memory\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
    dict lappend by_index $index $inst
  }
}

set placed {}
foreach {index name tier edge x orientation} $strips {
  if {![dict exists $by_index $index] || [llength [dict get $by_index $index]] != 1} {
    utl::error FLW 901 "no single macro for $name (g_memory\[$index\])"
  }
  set inst [dict get $by_index $index]
  set master [$inst getMaster]
  set height [expr {max([$master getWidth], [$master getHeight])}]

  if {$edge eq "west"} {
    set x_dbu [expr {[$core xMin] + round($x * $dbu)}]
  } else {
    set x_dbu [expr {[$core xMax] - round($x * $dbu)}]
  }
  if {$tier eq "north"} {
    set y_dbu [expr {[$core yMax] - $height}]
  } else {
    set y_dbu [$core yMin]
  }

  $inst setOrient $orientation
  $inst setLocation $x_dbu $y_dbu
  $inst setPlacementStatus FIRM
  lappend placed $inst $orientation
}

# ----------------------------------------------------------------------------
# Halos and capture keep-outs
# ----------------------------------------------------------------------------

# A hard halo keeps cells off each macro edge. Along the pin edge a partial
# blockage holds the placer to half density, so that the read capture
# registers and the macro's input hold buffers find room next to the pins.
set halo    [expr {round(4.0 * $dbu)}]
set capture [expr {round(24.0 * $dbu)}]

# The east zone holds the symbol output and the east pins. Moving the SV
# strips west with a narrower edge would leave a slot of 34 um against FG1
# and FG3 that no VSS strap crosses, so the strips stay, and an outline that
# leaves the east zone under 150 um stops the floorplan.
set east_zone_um 150.0
foreach {inst orientation} $placed {
  set zone [expr {([$core xMax] - [[$inst getBBox] xMax] - $halo) / double($dbu)}]
  if {$zone < $east_zone_um} {
    utl::error FLW 903 "[$inst getName] leaves an east zone of [format %.2f $zone] um, less than $east_zone_um um"
  }
}

# Strips of one tier stand at least two halos apart.
foreach {inst orientation} $placed {
  foreach {other other_orientation} $placed {
    if {$inst eq $other} continue
    set a [$inst getBBox]
    set b [$other getBBox]
    if {[$a yMax] <= [$b yMin] || [$b yMax] <= [$a yMin]} continue
    if {[$a xMin] < [$b xMin] && [$a xMax] + 2 * $halo > [$b xMin]} {
      utl::error FLW 902 "[$inst getName] and [$other getName] stand\
        [format %.2f [expr {([$b xMin] - [$a xMax]) / double($dbu)}]] um apart, less than two halos"
    }
  }
}

foreach {inst orientation} $placed {
  set box [$inst getBBox]
  set x1  [expr {[$box xMin] - $halo}]
  set y1  [expr {[$box yMin] - $halo}]
  set x2  [expr {[$box xMax] + $halo}]
  set y2  [expr {[$box yMax] + $halo}]

  odb::dbBlockage_create $block \
    [expr {max($x1, [$core xMin])}] [expr {max($y1, [$core yMin])}] \
    [expr {min($x2, [$core xMax])}] [expr {min($y2, [$core yMax])}]

  if {$orientation eq "R90"} {
    set keep_x1 $x2
    set keep_x2 [expr {$x2 + $capture}]
  } else {
    set keep_x1 [expr {$x1 - $capture}]
    set keep_x2 $x1
  }
  set keep [odb::dbBlockage_create $block $keep_x1 [$box yMin] $keep_x2 [$box yMax]]
  $keep setMaxDensity 50
}
