# ============================================================================
# check_clocks.tcl : clock insertion, skew and slew, one mode and corner
# ============================================================================

set insertion_limit_ns  3.0
set skew_limit_ns       0.6
set macro_early_ns      0.25

set mode   $::env(MODE)
set corner $::env(CORNER)

set failures 0

proc fail {text} {
  incr ::failures
  puts "FAIL: $text"
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

#   corner  cells                 memories
set corners {
  slow      slow_1p08V_125C       slow_1p08V_125C
  typical   typ_1p20V_25C         typ_1p20V_25C
  fast      fast_1p32V_m40C       fast_1p32V_m55C
}
foreach {name cells memories} $corners {
  if {$name eq $corner} {
    set cell_corner  $cells
    set macro_corner $memories
  }
}
if {![info exists cell_corner]} {
  error "CORNER must be slow, typical or fast"
}

set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
foreach memory {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty $sram_lib/${memory}_$macro_corner.lib
}
read_db $::env(ODB)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Unannotated drivers that drive a load. A driver with no load (the tree
# builder's dummy loads, unused macro outputs) has no wire to extract.
proc unannotated {{list_loaded 1}} {
  set report [file join /tmp unannotated_[pid].txt]
  report_parasitic_annotation -report_unannotated > $report
  set channel [open $report]
  set lines [split [read $channel] "\n"]
  close $channel
  file delete $report
  if {![regexp {Found (\d+) unannotated drivers} [lindex $lines 0] -> count]} {
    error "report_parasitic_annotation gave no count"
  }
  if {!$list_loaded} {
    return [list $count {}]
  }
  set loaded {}
  foreach line [lrange $lines 1 end] {
    set name [string trim $line]
    if {$name eq ""} continue
    if {[string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
      if {![llength $pin]} {
        error "report_parasitic_annotation lists $name, which is neither pin nor port"
      }
      lappend loaded $name
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0 && \
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} continue
    lappend loaded $name
  }
  return [list $count $loaded]
}

# A flat layout keeps slashes in its names, so an extractor may write its
# SPEF with another divider. The reader takes the file's own.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(SPEF)] 1]
  sta::set_path_divider $divider
  lassign [unannotated 0] drivers
  read_spef $::env(SPEF)
  sta::set_path_divider /
  lassign [unannotated] all missing
  if {[llength $missing] > 0.01 * $drivers} {
    error "the SPEF leaves [llength $missing] of $drivers drivers with loads without parasitics"
  }

  set parasitics "SPEF [file tail $::env(SPEF)], [llength $missing] loaded drivers unannotated"
} else {
  # clock wires on Metal5, as the tree was built
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  set_wire_rc -clock -layer Metal5
  estimate_parasitics -placement
  set parasitics "placement estimate"
  set missing {}
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Clock-path slew limits are collected as the SDC sets them.
set slew_limits {}
rename ::set_max_transition ::mode_max_transition
proc ::set_max_transition {args} {
  if {"-clock_path" in $args} {
    set value  [lindex [lsearch -inline -all -not -glob $args -*] 0]
    set clocks [lindex $args end]
    foreach clock [get_clocks $clocks] {
      set name [get_name $clock]
      if {![dict exists $::slew_limits $name] || $value < [dict get $::slew_limits $name]} {
        dict set ::slew_limits $name $value
      }
    }
  }
  ::mode_max_transition {*}$args
}

set ::clock_tree_built 1
set ::env(CLOCK_CORNER) $corner
source constraints/$mode.sdc
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  source $::env(EXTRA_SDC)
}

sta::worst_slack_cmd max

# Every pin on a clock path must be annotated, or the insertion delay is
# not measured.
set clock_missing {}
foreach name $missing {
  set pin [get_pins -quiet $name]
  if {[llength $pin] && [llength [get_property $pin clocks]]} {
    lappend clock_missing $name
  }
}
if {[llength $clock_missing]} {
  error "the SPEF leaves [llength $clock_missing] clock pins without parasitics: [lrange $clock_missing 0 5]"
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# The edge on which a register or memory takes its data
proc active_edge {vertex} {
  set edges [$vertex out_edge_iterator]
  set active ""
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $active
}

# {clock {ns propagated}} of the late arrival of one edge at a pin
proc late_arrivals {pin edge} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths  [$vertex path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark kind]} continue
    set source [expr {$mark eq "^" ? "rise" : "fall"}]
    set time   [expr {([$path arrival] - [[sta::find_clock $clock] time $source]) * 1e9}]
    if {![dict exists $found $clock] || $time > [lindex [dict get $found $clock] 0]} {
      dict set found $clock [list $time [expr {$kind eq "prop"}]]
    }
  }
  $paths finish
  return $found
}

# Sinks of each clock: flip-flops and memory clock pins. The clock gates'
# CLK pins are left out, because each gate sits above its own flip-flops on
# the tree and its latch is timed by the gating check.
set sinks     {}
set unclocked {}
set ideal     {}
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set edge   [active_edge $vertex]
  if {$edge eq ""} {
    set edge rise
  }
  set instance [$pin instance]
  set master   [[sta::sta_to_db_inst $instance] getMaster]
  set kind     [expr {[$master isBlock] ? "macro" : "register"}]
  set arrivals [late_arrivals $pin $edge]
  if {![dict size $arrivals]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  dict for {clock entry} $arrivals {
    lassign $entry time propagated
    if {!$propagated} {
      lappend ideal [get_full_name $pin]
    }
    dict lappend sinks $clock [list $kind $time [get_full_name $pin]]
  }
}

set gates 0
foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp*"] {
  incr gates
}

# ----------------------------------------------------------------------------
# Slew on the clock network
# ----------------------------------------------------------------------------

set worst_slew {}
set slew_over  {}
set network [get_pins -hierarchical *]
foreach port [get_ports *] {
  lappend network [sta::get_port_pin_error port $port]
}
foreach pin $network {
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} continue
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  foreach clock $clocks {
    set name [get_name $clock]
    if {![dict exists $worst_slew $name] || $slew > [lindex [dict get $worst_slew $name] 0]} {
      dict set worst_slew $name [list $slew [get_full_name $pin]]
    }
    if {[dict exists $slew_limits $name] && $slew > [dict get $slew_limits $name]} {
      dict incr slew_over $name
    }
  }
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

puts "check_clocks $mode $corner: $parasitics, [llength [all_registers -clock_pins]] clock pins, $gates clock gates left out"

# Each row gives the insertion delay, the latest arrival over every register
# and memory clock pin of the clock, and the registers' mean arrival, from
# which the port budgets count (constraints/ports.sdc).
set rows {}

foreach clock [lsort [dict keys $sinks]] {
  set before $failures
  set registers {}
  set all       {}
  set macros    {}
  foreach sink [dict get $sinks $clock] {
    lassign $sink kind time name
    lappend all $time
    if {$kind eq "macro"} {
      lappend macros [list $time $name]
    } else {
      lappend registers $time
    }
  }
  set insertion [tcl::mathfunc::max {*}$all]
  set earliest  [tcl::mathfunc::min {*}$all]
  set skew      [expr {$insertion - $earliest}]
  set mean      [expr {[llength $registers] ? [tcl::mathop::+ {*}$registers] / [llength $registers] : 0.0}]

  set last  [lindex [lsort -real -index 1 -decreasing [dict get $sinks $clock]] 0]
  set first [lindex [lsort -real -index 1 [dict get $sinks $clock]] 0]
  if {$insertion > $insertion_limit_ns} {
    fail [format "%s %s %s: insertion %.3f ns at %s is above %.1f ns" \
      $clock $mode $corner $insertion [lindex $last 2] $insertion_limit_ns]
  }
  if {$skew > $skew_limit_ns} {
    fail [format "%s %s %s: skew %.3f ns, from %s (%.3f ns) to %s (%.3f ns), is above %.2f ns" \
      $clock $mode $corner $skew [lindex $first 2] [lindex $first 1] [lindex $last 2] [lindex $last 1] $skew_limit_ns]
  }

  set offset_text "-"
  if {[llength $macros] && [llength $registers]} {
    set early  [lindex [lsort -real -index 0 $macros] 0]
    set offset [expr {[lindex $early 0] - $mean}]
    set offset_text [format %.3f $offset]
    foreach macro $macros {
      lassign $macro time name
      puts [format "  %s %s %s: macro %s at %.3f ns, %+.3f ns from the register mean %.3f ns" \
        $clock $mode $corner $name $time [expr {$time - $mean}] $mean]
      if {$time - $mean < -$macro_early_ns} {
        fail [format "%s %s %s: macro %s is %.3f ns ahead of the register mean, more than %.2f ns" \
          $clock $mode $corner $name [expr {$mean - $time}] $macro_early_ns]
      }
    }
  }

  set slew_text  "-"
  set limit_text "none"
  if {[dict exists $worst_slew $clock]} {
    lassign [dict get $worst_slew $clock] slew at
    set slew_text [format %.3f $slew]
    puts [format "  %s %s %s: worst slew %.3f ns at %s" $clock $mode $corner $slew $at]
  }
  if {![dict exists $slew_limits $clock]} {
    fail "$clock $mode $corner: the constraints set no clock-path slew limit"
  } else {
    set limit_text [format %.3f [dict get $slew_limits $clock]]
    if {[dict exists $slew_over $clock]} {
      fail [format "%s %s %s: %d clock-network pins are above the slew limit %s ns, the worst %.3f ns at %s" \
        $clock $mode $corner [dict get $slew_over $clock] $limit_text $slew $at]
    }
  }

  set verdict [expr {$failures == $before ? "PASS" : "FAIL"}]
  set mean_text "-"
  if {[llength $registers]} {
    set mean_text [format %.3f $mean]
  }
  lappend rows [format "%-6s %-6s %-7s %6d %6d %12.3f %12s %8.3f %16s %10s %10s  %s" \
    $clock $mode $corner [llength $registers] [llength $macros] $insertion $mean_text $skew $offset_text $slew_text \
    $limit_text $verdict]
}

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

foreach clock {clk pclk} {
  if {![dict exists $sinks $clock]} {
    fail "$clock $mode $corner: the clock reaches no register"
  }
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] clock pins take no clock, among them [lrange $unclocked 0 4]"
}
if {[llength $ideal]} {
  fail "[llength $ideal] clock pins see an ideal clock, among them [lrange $ideal 0 4]"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts ""
puts [format "%-6s %-6s %-7s %6s %6s %12s %12s %8s %16s %10s %10s  %s" \
  clock mode corner regs macros insertion_ns reg_mean_ns skew_ns macro_offset_ns slew_ns slew_limit verdict]
puts [join $rows \n]
puts ""

if {$failures} {
  puts "check_clocks $mode $corner: FAIL ($failures)"
  exit 1
}
puts "check_clocks $mode $corner: PASS"
