# ============================================================================
# write_views.tcl : hand-off views of the routed block
# ============================================================================

# One session for each corner, since with several corners loaded the fast
# view takes the slow clock-to-output. VIEW is "liberty" (with CORNER, LIBS
# and SPEF), "sdc" (with MODE and LIBS, each mode in a session of its own)
# or "layout" (LEF, netlist and the east pin order).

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
# Constraints
# ----------------------------------------------------------------------------

# Each mode's constraints as the timer holds them, with every value resolved
# and no file sourced, so that the chip can read them alone.
if {$::env(VIEW) eq "sdc"} {
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  set mode $::env(MODE)
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  write_sdc -no_timestamp -digits 4 $::env(OUT)/geranium_jd_$mode.sdc
  set channel [open $::env(OUT)/geranium_jd_$mode.sdc]
  set text    [read $channel]
  close $channel
  if {[regexp {source |/opt/|::env|FLOW_HOME|PDK_ROOT} $text]} {
    puts "write_views: FAIL (geranium_jd_$mode.sdc refers to a file or the environment)"
    exit 1
  }
  if {![regexp {create_clock} $text]} {
    puts "write_views: FAIL (geranium_jd_$mode.sdc holds no clock)"
    exit 1
  }
  puts "write_views: geranium_jd_$mode.sdc"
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
