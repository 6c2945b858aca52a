# ============================================================================
# utilization.tcl : cell and macro area over the core
# ============================================================================

if {![info exists ::env(LIMIT)] || ![string is double -strict $::env(LIMIT)]} {
  puts "utilization: FAIL (LIMIT, in percent, is not given)"
  exit 1
}
set limit $::env(LIMIT)

read_db $::env(ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

# Decap cells are counted as fill: they only take up space that placement
# left over.
foreach kind {cell fill tap macro antenna other} {
  set area($kind)  0.0
  set count($kind) 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set type   [$master getType]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name] || $type eq "CORE_SPACER"} {
    set kind fill
  } elseif {$type eq "CORE_WELLTAP"} {
    set kind tap
  } elseif {$type eq "CORE_ANTENNACELL"} {
    set kind antenna
  } elseif {[string match CORE* $type]} {
    set kind cell
  } else {
    set kind other
  }
  set area($kind) [expr {$area($kind) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr count($kind)
}
if {$count(other)} {
  puts "FAIL: $count(other) instances are neither core cells nor macros"
}
if {!$count(cell)} {
  puts "FAIL: the database holds no standard cell"
}

set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set logic     [expr {$area(cell) + $area(antenna)}]
set used      [expr {$logic + $area(macro)}]
set percent   [expr {100.0 * $used / $core_area}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts [format "%-26s %10s %14s" part instances area_um2]
foreach {label kind} {
  "standard cells"           cell
  "antenna diodes"           antenna
  "macros"                   macro
  "taps"                     tap
  "fill and decap"           fill
} {
  puts [format "%-26s %10d %14.1f" $label $count($kind) $area($kind)]
}
puts [format "%-26s %10s %14.1f" "core" "" $core_area]
puts ""
puts [format "utilization %.2f%% (cells, diodes and macros over the core; target %g%% in whole percent)" $percent $limit]
puts [format "with taps %.2f%%, standard cells over the core less macros %.2f%%" \
  [expr {100.0 * ($used + $area(tap)) / $core_area}] [expr {100.0 * $logic / ($core_area - $area(macro))}]]

if {$count(other) || !$count(cell)} {
  puts "utilization: FAIL"
  exit 1
}
# The target is given in whole percent, so the figure is held to it
# rounded to a whole percent.
if {round($percent) > $limit} {
  puts [format "FAIL: utilization %.2f%% rounds to %d%%, above %g%%" $percent [expr {round($percent)}] $limit]
  puts "utilization: FAIL"
  exit 1
}
puts "utilization: PASS"
