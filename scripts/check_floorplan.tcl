# ============================================================================
# check_floorplan.tcl : placed block against floorplan and scan targets
# ============================================================================

read_db $::env(ODB)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set failures 0

proc fail {text} {
  incr ::failures
  puts "FAIL: $text"
}

proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set utilization_target [expr {[info exists ::env(UTILIZATION)] ? $::env(UTILIZATION) : 43.0}]
set utilization_band   3.0
set halo_um            4.0
set keep_out_um        20.0
set keep_out_density   50
set north_pin_limit_um 1404.0
set spine_height_um    770.0
set core_chains        8
set length_spread      0.10

# Column of each memory, from the core's west edge, its tier and the side its
# pins face: toward the partner strip across the pocket, or east for the
# solution vectors. Every column stays at its x in the second revision,
# whose strip comes from the east zone alone (Design Specification, section
# 11); the east zone east of the solution vectors must keep east_zone_um.
#
#   memory  edge  x1 (um)  x2 (um)  tier   pins
set memories {
  0         west     0.0    191.4    north  east
  1         west   370.5    562.0    north  west
  2         west     0.0    191.4    south  east
  3         west   370.5    562.0    south  west
  4         west   622.0    813.5    north  east
  5         west  1032.4   1224.0    north  west
  6         west   622.0    813.5    south  east
  7         west  1032.4   1224.0    south  west
  8         west  1404.0   1595.5    north  east
  9         west  2174.4   2365.8    north  west
  10        west  1404.0   1595.5    south  east
  11        west  2174.4   2365.8    south  west
  12        west  2755.8   2947.3    north  east
  13        west  2755.8   2947.3    south  east
}
set east_zone_um 150.0

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set core_area   [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "utilization %.1f%% (target %.1f%%)" $utilization $utilization_target]
if {abs($utilization - $utilization_target) > $utilization_band} {
  fail [format "utilization %.1f%% is not within %.1f points of %.1f%%" \
    $utilization $utilization_band $utilization_target]
}

# ----------------------------------------------------------------------------
# Macros: positions, orientations, halos and keep-outs
# ----------------------------------------------------------------------------

set placed [dict create]
foreach inst $macros {
  if {[regexp {g_memory\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
    dict set placed $index $inst
  } else {
    fail "macro [$inst getName] is no crossbar memory"
  }
}

set hard   {}
set soft   {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    lappend soft $blockage
  } else {
    lappend hard $blockage
  }
}

proc covers {outer x1 y1 x2 y2} {
  set box [$outer getBBox]
  return [expr {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2}]
}

foreach {index edge x1 x2 tier pins} $memories {
  if {![dict exists $placed $index]} {
    fail "memory $index is missing"
    continue
  }
  set inst [dict get $placed $index]
  set box  [$inst getBBox]
  set name "memory $index"

  # upright, in its column and tier
  if {[$box getDX] > [$box getDY]} {
    fail "$name lies flat"
  }
  if {$edge eq "west"} {
    set left  [expr {([$box xMin] - [$core xMin]) / double($dbu)}]
    set right [expr {([$box xMax] - [$core xMin]) / double($dbu)}]
  } else {
    set left  [expr {([$core xMax] - [$box xMax]) / double($dbu)}]
    set right [expr {([$core xMax] - [$box xMin]) / double($dbu)}]
  }
  if {$left < $x1 - 0.5 || $right > $x2 + 0.5} {
    fail "$name spans [format %.1f $left] to [format %.1f $right] um from the $edge edge, outside $x1 to $x2"
  }
  if {$tier eq "north" && [$box yMax] != [$core yMax]} {
    fail "$name does not hang from the north edge"
  }
  if {$tier eq "south" && [$box yMin] != [$core yMin]} {
    fail "$name does not stand on the south edge"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus]"
  }

  # side of the signal pins
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set access [$iterm getBBox]
    lappend pin_x [expr {([$access xMin] + [$access xMax]) / 2}]
  }
  set mean [expr {[tcl::mathop::+ {*}$pin_x] / double([llength $pin_x])}]
  set side [expr {$mean > ([$box xMin] + [$box xMax]) / 2.0 ? "east" : "west"}]
  if {$side ne $pins} {
    fail "$name faces its pins $side, not $pins"
  }

  # hard halo all round, clipped at the core edge
  set halo [expr {round($halo_um * $dbu)}]
  set hx1 [expr {max([$box xMin] - $halo, [$core xMin])}]
  set hy1 [expr {max([$box yMin] - $halo, [$core yMin])}]
  set hx2 [expr {min([$box xMax] + $halo, [$core xMax])}]
  set hy2 [expr {min([$box yMax] + $halo, [$core yMax])}]
  set covered 0
  foreach blockage $hard {
    if {[covers $blockage $hx1 $hy1 $hx2 $hy2]} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "$name has no $halo_um um halo"
  }

  # partial keep-out along the pin edge
  set keep [expr {round($keep_out_um * $dbu)}]
  if {$pins eq "east"} {
    set kx1 [expr {[$box xMax] + $halo}]
    set kx2 [expr {$kx1 + $keep}]
  } else {
    set kx2 [expr {[$box xMin] - $halo}]
    set kx1 [expr {$kx2 - $keep}]
  }
  set covered 0
  foreach blockage $soft {
    if {[covers $blockage $kx1 [$box yMin] $kx2 [$box yMax]] &&
        [$blockage getMaxDensity] <= $keep_out_density} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "$name has no keep-out of $keep_out_um um at $keep_out_density% along its pins"
  }
}

# no standard cell inside a halo
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    set halo [expr {round($halo_um * $dbu)}]
    if {[$box xMax] > [$mbox xMin] - $halo && [$box xMin] < [$mbox xMax] + $halo &&
        [$box yMax] > [$mbox yMin] - $halo && [$box yMin] < [$mbox yMax] + $halo} {
      incr intruders
    }
  }
}
if {$intruders} {
  fail "$intruders standard cells lie within a macro halo"
}

# the east zone, from the solution vectors' east side to the core's east edge
set sv_east [$core xMin]
foreach index {12 13} {
  if {[dict exists $placed $index]} {
    set sv_east [expr {max($sv_east, [[[dict get $placed $index] getBBox] xMax])}]
  }
}
set east_zone [expr {([$core xMax] - $sv_east) / double($dbu)}]
puts [format "east zone %.1f um" $east_zone]
if {$east_zone < $east_zone_um} {
  fail [format "the east zone is %.1f um wide, under %.1f um" $east_zone $east_zone_um]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set spine_y1 [expr {([$core yMin] + [$core yMax]) / 2.0 - $spine_height_um * $dbu / 2}]
set spine_y2 [expr {([$core yMin] + [$core yMax]) / 2.0 + $spine_height_um * $dbu / 2}]
set north_x  [expr {[$core xMin] + $north_pin_limit_um * $dbu}]

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        if {[[$shape getTechLayer] getName] ne "TopMetal1"} {
          fail "supply pin $name has a shape on [[$shape getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    fail "pin $name has [llength $pins] shapes"
    continue
  }
  set shape [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$shape getTechLayer] getName]
  set x [expr {([$shape xMin] + [$shape xMax]) / 2.0}]
  set y [expr {([$shape yMin] + [$shape yMax]) / 2.0}]

  if {[$shape xMin] == [$die xMin]} {
    set edge west
  } elseif {[$shape xMax] == [$die xMax]} {
    set edge east
  } elseif {[$shape yMax] == [$die yMax]} {
    set edge north
  } else {
    set edge south
  }

  if {[string match rx_* $name]} {
    set wanted west
  } elseif {[string match sym_* $name]} {
    set wanted east
  } else {
    set wanted north
  }
  if {$edge ne $wanted} {
    fail "pin $name is on the $edge edge, not $wanted"
    continue
  }
  if {$edge in {west east} && ($y < $spine_y1 || $y > $spine_y2)} {
    fail "pin $name at y [um $y] is outside the spine"
  }
  if {$edge eq "north" && $x > $north_x} {
    fail "pin $name at x [um $x] is east of the access gap"
  }
  set layer_wanted [expr {$edge eq "north" ? "Metal4" : "Metal3"}]
  if {$layer ne $layer_wanted} {
    fail "pin $name is on $layer, not $layer_wanted"
  }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set top [$tech findLayer TopMetal1]
if {[$block getMaxRoutingLayer] != [$top getRoutingLevel]} {
  fail "signal routing ends on level [$block getMaxRoutingLayer], not TopMetal1"
}
set forbidden [$tech findLayer TopMetal2]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $forbidden} {
        fail "net [$net getName] has a shape on TopMetal2"
        break
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc is_scan_flop {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

# the flop or port that a net feeds on the shift path
proc shift_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {[is_scan_flop $inst] && $pin eq "SCD"} {
      lappend loads [list flop $inst]
    } elseif {[string match *buf* [[$inst getMaster] getName]] && $pin eq "A"} {
      set out [[$inst findITerm X] getNet]
      foreach bterm [$out getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend loads [list port [$bterm getName]]
        }
      }
      if {[llength [$out getBTerms]] == 0} {
        lappend loads {*}[shift_loads $out]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend loads [list port [$bterm getName]]
    }
  }
  return $loads
}

source scripts/scan_stitch.tcl

set enable [[$block findBTerm scan_en] getNet]
set all_flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    lappend all_flops $inst
    if {[[$inst findITerm SCE] getNet] ne $enable} {
      fail "scan flop [$inst getName] does not shift on scan_en"
    }
  }
}
set plain 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain} {
  fail "$plain flip-flops are not scan flip-flops"
}

set visited [dict create]
set lengths {}
for {set chain 0} {$chain <= $core_chains} {incr chain} {
  set net    [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set end    ""
  set last   ""
  while {$net ne "NULL"} {
    set loads [shift_loads $net]
    if {[llength $loads] != 1} {
      fail "chain $chain forks or breaks after $length flops"
      break
    }
    lassign [lindex $loads 0] kind target
    if {$kind eq "port"} {
      set end $target
      break
    }
    if {[dict exists $visited $target]} {
      fail "chain $chain meets [$target getName] a second time"
      break
    }
    dict set visited $target $chain
    set root [scan_stitch::clock_root [$target findITerm CLK]]
    if {$root ne [expr {$chain < $core_chains ? "clk" : "pclk"}]} {
      fail "chain $chain holds [$target getName], clocked from '$root'"
    }
    set last $target
    incr length
    set net [[$target findITerm Q] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    fail "chain $chain ends at '$end'"
  }
  lappend lengths $length

  # The last flop's output may not feed only the D pin of one other flop,
  # as the first stage of a synchronizer does.
  if {$last ne ""} {
    set functional {}
    foreach iterm [[[$last findITerm Q] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || ($pin eq "A" && [string match scan_out_buffer* [[$iterm getInst] getName]])} continue
      lappend functional $pin
    }
    if {$functional eq "D"} {
      fail "chain $chain ends on [$last getName], a synchronizer's first stage"
    }
  }
}

puts "scan chains: [join $lengths { }]"
set core_lengths [lrange $lengths 0 [expr {$core_chains - 1}]]
set longest  [tcl::mathfunc::max {*}$core_lengths]
set shortest [tcl::mathfunc::min {*}$core_lengths]
if {$shortest == 0 || $longest > (1.0 + $length_spread) * $shortest} {
  fail "clk chains range from $shortest to $longest flops"
}
if {[dict size $visited] != [llength $all_flops]} {
  fail "[expr {[llength $all_flops] - [dict size $visited]}] scan flops are in no chain"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
