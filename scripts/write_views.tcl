# ============================================================================
# write_views.tcl : hand-off views of the routed block
# ============================================================================

# One session for each corner, since with several corners loaded the fast
# view takes the slow clock-to-output. VIEW is "liberty" (with CORNER, LIBS
# and SPEF) or "layout" (LEF, netlist, SDC and the east pin order).

foreach name {ODB OUT VIEW} {
  if {![info exists ::env($name)]} {
    puts "write_views: FAIL ($name is not given)"
    exit 1
  }
}
file mkdir $::env(OUT)
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

# The model is written without the SDC's driving cell, which the timing
# model would otherwise count into every input arc.
if {$::env(VIEW) eq "liberty"} {
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  read_sdc $::env(SDC)
  set_drive 0 [all_inputs]
  if {![file exists $::env(SPEF)]} {
    puts "write_views: FAIL (no parasitics at $::env(SPEF))"
    exit 1
  }
  read_spef $::env(SPEF)
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name geranium_jd_$::env(CORNER) \
    $::env(OUT)/geranium_jd_$::env(CORNER).lib
  puts "write_views: geranium_jd_$::env(CORNER).lib"
  exit 0
}

# ----------------------------------------------------------------------------
# Layout views
# ----------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $::env(OUT)/geranium_jd.lef
write_verilog $::env(OUT)/geranium_jd.v

# east pin order
# South to north, as the second revision's neighbour expects them.
set east [expr {[[$block getDieArea] xMax]}]
set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box xMax] == $east} {
      lappend pins [list [$bterm getName] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
}
set order [open $::env(OUT)/east_pins.txt w]
puts $order "# East pins of geranium_jd, south to north: name and y in um"
foreach pin [lsort -real -index 1 $pins] {
  puts $order [format "%-24s %10.3f" {*}$pin]
}
close $order
puts "write_views: [llength $pins] east pins"
if {[llength $pins] == 0} {
  puts "write_views: FAIL (no pin on the east edge)"
  exit 1
}
