# ============================================================================
# eco.tcl : antenna and timing repair on the routed database
# ============================================================================

# Run by 'make eco' in the flow's environment, in a variant of its own that
# starts from a copy of the routed database (5_route_pre_eco.odb). Antennas
# are repaired first, then timing in ECO_ROUNDS rounds (the configuration
# sets 3), each on parasitics extracted from the database of the round and
# scaled per corner as sign-off scales them; sign-off's SPEF of each corner
# (ECO_SPEF_slow, ECO_SPEF_fast), where given, serves the first round
# instead. The result is written as 5_route of that variant, from which the
# flow's final report and GDS follow. With ECO_START_ROUND = N, the stage
# starts at round N from that round's kept database (eco_round_N.odb) and
# the SPEF given, with the antenna rounds ahead of the timing rounds
# already done; make resumes the stage so when a repair step stops.

set ::eco_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
set resumed [expr {[info exists ::env(ECO_START_ROUND)] && $::env(ECO_START_ROUND) ne ""}]
set start [expr {$resumed ? $::env(ECO_START_ROUND) : 1}]
if {$resumed} {
  load_design eco_round_${start}.odb 5_route.sdc
} else {
  load_design 5_route_pre_eco.odb 5_route.sdc
}

# The port budgets are read again in round 1, once the branches are
# balanced on extracted parasitics: sign-off takes each budget from the
# register nearest the mean clock arrival of the layout it times. In run
# r14 the stage kept the budgets of its start, sign-off's reference
# register sat 0.16 ns ahead of the slot writer's branch, and three rx_data
# paths missed hold by 8.6 ps at the fast corner.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set spef_given 0
foreach corner {slow fast} {
  if {[info exists ::env(ECO_SPEF_$corner)] && $::env(ECO_SPEF_$corner) ne ""} {
    read_spef -corner $corner $::env(ECO_SPEF_$corner)
    incr spef_given
  }
}

check_antennas
remove_fillers

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# Every net with a pin on a new, moved or resized instance loses its wires,
# so that the router takes it up afresh. Repair may therefore only add,
# move and resize cells: buffer removal, pin swaps and gate cloning would
# change a net without touching any of its cells.
set ::env(SKIP_BUFFER_REMOVAL) 1
set ::env(SKIP_PIN_SWAP)       1
set ::env(SKIP_GATE_CLONING)   1
set block [ord::get_db_block]
set ::route_args [list -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1]

proc ::instance_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return $states
}

# Nets that lose loads to a new cell fed from elsewhere: no cell of theirs
# changes, so the mender names them.
set ::extra_dirty {}
proc ::unroute_changed {before} {
  set after [instance_states]
  set dirty [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set dirty [$net getName] $net
      }
    }
  }
  foreach net $::extra_dirty {
    dict set dirty [$net getName] $net
  }
  set ::extra_dirty {}
  set trunk 0
  foreach net [dict values $dirty] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      puts "eco: trunk net [$net getName] unrouted"
      incr trunk
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $dirty] nets unrouted, $trunk of them trunk nets"
}

# The clock tree is held: in run r11 this repair buffered the trunk's NDR
# nets and left 17 clock nets open after the reroute.
set ::clock_held 0
proc ::hold_clock_tree {{state 1}} {
  set ::clock_held $state
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    $net setDoNotTouch $state
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        $inst setDoNotTouch $state
      }
    }
  }
}

# Every cell with a pin on a trunk net (the nets with the Metal5 rule) stays
# where it is for the whole stage, so that no trunk net goes
# back to the router: detailed placement would otherwise shift a unit gate
# beside a new buffer, and its tap's net would lose its wires.
proc ::fix_trunk_cells {} {
  set nets  0
  set cells [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    incr nets
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      dict set cells [$inst getName] $inst
    }
  }
  foreach inst [dict values $cells] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      $inst setPlacementStatus FIRM
    }
  }
  puts "eco: [dict size $cells] cells on $nets trunk nets held in place"
}

# Parasitics of the routed database, extracted with the kit's OpenRCX rules
# in a process of its own: extraction reorders the wires, after which the
# detailed router of this session stops on them (DRT-1010). Each corner
# reads its own copy, with the capacitance scaled as sign-off scales it.
proc ::extract_both {round} {
  set odb  $::env(RESULTS_DIR)/eco_round_$round.odb
  set spef $::env(RESULTS_DIR)/eco_round_$round.spef
  write_db $odb
  exec env ODB=$odb SPEF=$spef openroad -no_splash -no_init -exit $::eco_dir/extract.tcl \
    > $::env(REPORTS_DIR)/eco_extract_$round.log 2>@1
  file delete $odb
  set opens [open_nets $spef $round]
  if {[llength $opens]} {
    heal $opens
    return [extract_both ${round}_healed]
  }
  foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $spef]_$corner.spef
  }
  set ::round_spef [file rootname $spef]
  file delete $spef
}

# Nets whose extracted resistors fall into pieces (flow/spef_opens.py). The
# router reports no open: run r14's ECO ended with 8 trunk nets in two
# pieces and no router violation.
proc ::open_nets {spef round} {
  set list $::env(REPORTS_DIR)/eco_opens_$round.txt
  puts [exec python3 $::eco_dir/spef_opens.py $spef $list]
  set channel [open $list]
  set names [split [string trim [read $channel]] "\n"]
  close $channel
  return $names
}

# An open net loses its wires and is routed again without the trunk rule.
# In run r16 the stage's first antenna rounds left the same 8 trunk nets in
# pieces as r14's ECO had, among them the root and feed nets, which no
# change had touched: the routed database ahead of the stage extracts whole,
# so the router's rewrite of nets under the rule breaks them. A net open a
# second time after its reroute stops the stage.
set ::healed [dict create]
proc ::heal {names} {
  set block [ord::get_db_block]
  foreach name $names {
    dict incr ::healed $name
    if {[dict get $::healed $name] > 2} {
      error "eco: $name still open after two reroutes"
    }
  }
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: open net $name not in the block"
    }
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      puts "eco: trunk net $name routed again without the trunk rule"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [llength $names] open nets routed again"
  detailed_route {*}$::route_args
}

proc ::report_round {label} {
  puts "eco $label:"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $::env(REPORTS_DIR)/eco_electrical_$label.rpt
  set count 0
  catch {set count [exec grep -c {VIOLATED} $::env(REPORTS_DIR)/eco_electrical_$label.rpt]}
  puts "electrical violators: $count"
}

# Each round of diodes is routed again, since rerouted nets can break the
# rule once more.
# The clock tree is let go for the diodes, which may fall on clock nets:
# run r16's third pass stopped when a diode was to join a held clock net.
# The trunk's cells stay in place.
proc ::antenna_rounds {} {
  set held $::clock_held
  hold_clock_tree 0
  for {set round 0} {$round < 3} {incr round} {
    set before [instance_states]
    if {![repair_antennas -ratio_margin 20]} break
    unroute_changed $before
    detailed_route {*}$::route_args
  }
  # the diodes just placed on trunk nets are held too: in run r16's first
  # timing round a tap's net (clk_trunk_4_10_net) went back to the router,
  # where only its diodes were free to move
  fix_trunk_cells
  hold_clock_tree $held
}

# The tree's branches were balanced on the placement estimate. In run r13
# the lanes' branches then arrived 0.67 ns after the register file's on the
# routed block's extraction, over the skew limit of 0.6 ns. On the first
# extraction, each unit gate whose branch arrives more than 0.2 ns ahead of
# the latest branch of its clock gets sg13g2_buf_2 ahead of it, one for each
# 0.18 ns beyond that, which leaves the branches within about 0.2 ns of each
# other and keeps the latest branch, and so the insertion delay. Run r13
# counted a buffer as 0.1 ns and aligned every branch to the latest: two
# buffers took 0.42 ns, so an early branch became the latest (3.507 ns), and
# a memory clock moved 0.2 ns later than its read path allowed.
source [file join $::eco_dir hooks balance.tcl]
proc ::balance_branches {} {
  set gates   [branch_gates]
  set latest  [dict create]
  set arrival {}
  foreach {gate clock_name sinks} $gates {
    set mean [mean_arrival $sinks]
    if {$mean eq ""} continue
    lappend arrival $gate $clock_name $mean
    if {![dict exists $latest $clock_name] || $mean > [dict get $latest $clock_name]} {
      dict set latest $clock_name $mean
    }
  }
  set added 0
  foreach {gate clock_name mean} $arrival {
    set count [expr {int(([dict get $latest $clock_name] - $mean - 0.2) / 0.18)}]
    for {set index 0} {$index < $count} {incr index} {
      delay_branch $gate $index
      incr added
    }
  }
  puts "eco balance: latest [format %.3f [dict get $latest clk]] ns on clk, $added buffers ahead of gates"
}

# Clock slew is held to 150 ps at the typical corner at every register and
# memory clock pin (Design Specification, section 9); the tree's own buffer
# and gate inputs are not counted. The stage times the
# slow corner: on run r14's routed block the typical slew at a clock pin
# was 0.66 to 0.84 of the slow one (19 pins over 100 ps), so a driver whose
# loads see more than 170 ps at the slow corner (at most 143 ps typical) is
# sized up one step, or split in two where it is a buffer at its largest
# size. r14 had 3 pins at 158.9 ps typical, on the sequencer's
# solution-vector request branch. A buffer or gate input below the taps is
# held to 0.20 ns at the slow corner, the sizing target of the tree
# (Design Specification, section 9.1), which keeps it within the fast
# corner's transition limit. Trunk nets are left as they are.
proc ::next_size {master} {
  if {![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $master -> family size] || $size >= 16} {
    return ""
  }
  set bigger [[ord::get_db] findMaster ${family}_[expr {$size * 2}]]
  return [expr {$bigger eq "NULL" ? "" : $bigger}]
}

proc ::clock_slew {} {
  set sized 0
  set kept  {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} continue
    set driver ""
    set worst  0.0
    set over   0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
        continue
      }
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_antenna} $master]} continue
      set limit [expr {[regexp {^sg13g2_(buf|inv|slgcp)} $master] ? 0.200e-9 : 0.170e-9}]
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "NULL" || $pin eq ""} continue
      set slew [get_property $pin slew_max]
      if {$slew eq ""} continue
      if {$slew * 1e-9 > $worst} {
        set worst [expr {$slew * 1e-9}]
      }
      if {$slew * 1e-9 > $limit} {
        set over 1
      }
    }
    # a clock net over the fanout limit of 8 is split as well
    set crowded [expr {[llength [real_loads $net]] > 8}]
    if {$driver eq "" || (!$over && !$crowded)} continue
    if {[regexp {^clk_trunk_} [$driver getName]]} continue
    set master [[$driver getMaster] getName]
    set bigger [next_size $master]
    set worst_ns [format %.3f [expr {$worst * 1e9}]]
    if {$bigger ne "" && !$crowded} {
      puts "eco clock slew: [$driver getName] $master to [$bigger getName], $worst_ns ns at the slow corner"
      $driver swapMaster $bigger
      incr sized
      continue
    }
    # a buffer at its largest size gets a copy beside it, fed from the same
    # net, which drives the far half of the loads on a clock net of its own
    # the copy is one more load on the driver's own input net, which must
    # stay within the fanout limit of 8: run r16's split of
    # clkbuf_3_7_0_u_response_builder.g_gate[2] left its parent with 9
    set loads [net_loads $net]
    if {![regexp {^sg13g2_buf_} $master] || [llength $loads] < 2 ||
        [[set input [[$driver findITerm A] getNet]] getNonDefaultRule] ne "NULL" ||
        [llength [real_loads $input]] >= 8} {
      lappend kept "[$driver getName] ($master, $worst_ns ns)"
      continue
    }
    lassign [iterm_center [$driver findITerm X]] x y
    lassign [split_loads $loads [list $x $y]] near far
    set copy [buffer_loads $master $input $far $x $y]
    [[$copy findITerm X] getNet] setSigType CLOCK
    lappend ::extra_dirty $net
    puts "eco clock slew: [$driver getName] $master split, [llength $far] of [llength $loads] loads to [$copy getName], $worst_ns ns at the slow corner"
    incr sized
  }
  puts "eco clock slew: $sized drivers sized up or split; left: [llength $kept] [lrange $kept 0 4]"
}

# ----------------------------------------------------------------------------
# Electrical misses the repair leaves
# ----------------------------------------------------------------------------

# Run r14's three rounds left the same slew, capacitance and fanout misses
# at the start of every round (eco_electrical_round_*_start.rpt), and run
# r16 began its second round with 74 misses where repair, on its estimate,
# saw 7 (fanout buffers at 3.7 ns after the first round's reroute): o21ai_1
# cells driving 290 um to a wire buffer (3.4 ns against 2.5), buffers
# driving 11 memory mask pins (fanout limit 8) or 397 fF (limit 300), and
# memory data outputs over their 64 fF. Each net named in the stage's own
# report at the start of a round, on the extraction, is mended at its
# driver ahead of the repair:
#  - a memory output gets a buffer at its pin, which takes every load;
#  - a buffer under sg13g2_buf_4 is sized up to it; one over its fanout or
#    capacitance, or at sg13g2_buf_4 or more, gets a copy beside it, fed
#    from the same net, which takes the half of the loads on the far side
#    of the loads' median along the net's longer axis; with one load it is
#    sized up a step;
#  - any other driver gets one buffer beside it that takes every load, or
#    two that share them where the driver is over its capacitance limit.
# Antenna diodes stay with the load they sit beside.

# Report lines are 'pin limit value slack (VIOLATED)' under the headers
# 'max slew', 'max fanout' and 'max capacitance'.
proc ::electrical_nets {report} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [string map {\\ {}} [$inst getName]] $inst
  }
  set channel [open $report]
  set kind ""
  set nets [dict create]
  while {[gets $channel line] >= 0} {
    if {[regexp {^max (slew|fanout|capacitance)$} $line -> found]} {
      set kind $found
      continue
    }
    if {![string match {*(VIOLATED)} $line]} continue
    if {$kind eq "" || ![regexp {^(\S+)\s} $line -> pin]} {
      error "eco electrical: unparsed line '$line' in $report"
    }
    if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name term]} {
      puts "eco electrical: port $pin left as it is"
      continue
    }
    if {![dict exists $names $inst_name]} {
      error "eco electrical: no instance $inst_name in the block"
    }
    set iterm [[dict get $names $inst_name] findITerm $term]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco electrical: no net at $pin"
    }
    set net [$iterm getNet]
    dict lappend nets [$net getName] $kind
  }
  close $channel
  return $nets
}

proc ::iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A buffer of the given master at x y (database units) between source and
# the given loads; returns it.
set ::electrical_count 0
proc ::buffer_loads {master source loads x y} {
  set block [ord::get_db_block]
  # names stay unique over passes of the stage on one database
  set name  "eco_drive_[incr ::electrical_count]"
  while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
    set name "eco_drive_[incr ::electrical_count]"
  }
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {$x / 480 * 480}] [expr {$y / 3780 * 3780}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    switch [[$iterm getMTerm] getIoType] {
      INPUT  { if {$source ne "NULL"} { $iterm connect $source } }
      OUTPUT { $iterm connect $net }
    }
  }
  return $inst
}

# The loads split in two at their median along the longer axis; the half
# farther from the driver comes second.
proc ::split_loads {loads driver_xy} {
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [iterm_center $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set keyed {}
  foreach iterm $loads {
    lappend keyed [list [lindex [iterm_center $iterm] $axis] [$iterm getInst] [$iterm getMTerm] $iterm]
  }
  set sorted {}
  foreach item [lsort -real -index 0 $keyed] {
    lappend sorted [lindex $item 3]
  }
  set half  [expr {[llength $sorted] / 2}]
  set low   [lrange $sorted 0 [expr {$half - 1}]]
  set high  [lrange $sorted $half end]
  set cut   [lindex [iterm_center [lindex $high 0]] $axis]
  if {[lindex $driver_xy $axis] >= $cut} {
    return [list $high $low]
  }
  return [list $low $high]
}

# The input pins of a net but antenna diodes, which sign-off does not
# count as fanout
proc ::real_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && ![regexp {^sg13g2_antenna} [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The input pins of a net, but for those of held cells, which can't be
# moved to another net.
proc ::net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && ![[$iterm getInst] isDoNotTouch]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Memory outputs are held to 95% of their 64 fF at the slow corner: run
# r16's stage put memory 8's A_DOUT[27] under 64 fF on its extraction, and
# sign-off read 64.74 fF.
proc ::memory_outputs {nets} {
  set scene [sta::find_scene slow]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[[$pin net] capacitance $scene max] > 60.8e-15} {
        dict lappend nets [[$iterm getNet] getName] capacitance
      }
    }
  }
  return $nets
}

# The second revision's rounds left setup misses of up to 0.18 ns (run n18,
# round 2) whose worst paths pass gates that the kit has in one or two
# sizes only, driving long wires at the slow corner: on the path to
# u_broadcast.central_word[23] an o21ai_1, an a21oi_1 and an a22oi_1 drive
# 76 to 121 fF at 1.2 to 1.8 ns of slew (4.9 of the path's 7.7 ns), and on
# lane 0's paths an o21ai_1 and a nand2_2 drive 42 and 129 fF at 0.66 and
# 0.63 ns. repair_timing sized a few cells and inserted no buffer. On the
# worst path to each endpoint under the setup margin, each signal net whose
# driver is a logic cell (no register, tie, clock gate or memory, nothing
# held) with an output slew over 0.5 ns gets an sg13g2_buf_4 beside the
# driver that takes every load; a buffer or inverter of size 1 or 2 there
# is sized up to 4 instead. It runs only with ECO_SLOW_PATHS = 1: no run has
# yet completed with it (the trial of run n18 was stopped for memory in
# its round 3), and the full outline's stage, which closes without it
# (run r18), stays as it is.
proc ::mend_slow_paths {} {
  set block  [ord::get_db_block]
  set margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0}]
  set nets   [dict create]
  set ends   [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $margin]
  foreach path_end $ends {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] <= 0.5} continue
      set iterm [lindex [sta::sta_to_db_pin $pin] 0]
      if {$iterm eq "NULL" || $iterm eq ""} continue
      set net  [$iterm getNet]
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND} || [$net isDoNotTouch] || [$inst isDoNotTouch]} continue
      if {[[$inst getMaster] isBlock] || [regexp {^sg13g2_((buf|inv)_(4|8|16)|tie|s?dfr|dl|slgcp|lgcp|antenna)} $master]} continue
      dict set nets [$net getName] [list $net $iterm]
    }
  }
  set buffered 0
  set sized    0
  dict for {name item} $nets {
    lassign $item net driver
    set inst [$driver getInst]
    if {[regexp {^sg13g2_(buf|inv)_[12]$} [[$inst getMaster] getName] -> family]} {
      # a small buffer or inverter on the path is sized up instead
      $inst swapMaster [[ord::get_db] findMaster sg13g2_${family}_4]
      incr sized
      continue
    }
    set loads [net_loads $net]
    if {[llength $loads] == 0} continue
    lassign [iterm_center $driver] x y
    buffer_loads sg13g2_buf_4 $net $loads $x $y
    lappend ::extra_dirty $net
    incr buffered
  }
  puts "eco slow paths: [llength $ends] endpoints under [format %.3f $margin] ns, $buffered nets buffered at their driver, $sized drivers sized up"
}

proc ::mend_electrical {report} {
  set block [ord::get_db_block]
  set nets  [memory_outputs [electrical_nets $report]]
  set mended 0
  set left   {}
  dict for {name kinds} $nets {
    set net [$block findNet $name]
    if {[$net getSigType] in {CLOCK POWER GROUND} || [$net isDoNotTouch]} {
      lappend left "$name (clock or held)"
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set loads [net_loads $net]
    if {$driver eq "" || [llength $loads] == 0} {
      lappend left "$name (no cell driver)"
      continue
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    lassign [iterm_center $driver] x y
    if {[[$inst getMaster] isBlock]} {
      buffer_loads sg13g2_buf_4 $net $loads $x $y
    } elseif {[regexp {^sg13g2_buf_(\d+)$} $master -> size]} {
      # a buffer under sg13g2_buf_4 is sized up to it; one over its fanout
      # or capacitance gets a copy that takes the far half of the loads
      set split [expr {[llength $loads] > 1 &&
                       ("fanout" in $kinds || "capacitance" in $kinds || $size >= 4)}]
      if {$size < 4} {
        $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
        set master sg13g2_buf_4
      } elseif {!$split} {
        set bigger [next_size $master]
        if {$bigger eq ""} {
          lappend left "$name ($master, one load)"
          continue
        }
        $inst swapMaster $bigger
        set master [$bigger getName]
      }
      if {$split} {
        set input [[$inst findITerm A] getNet]
        lassign [split_loads $loads [list $x $y]] near far
        buffer_loads $master $input $far $x $y
        lappend ::extra_dirty $net
      }
    } elseif {[regexp {^sg13g2_tie} $master]} {
      # a tie with one load moves beside it; otherwise a tie of its own
      # beside the far half of the loads
      if {[llength $loads] == 1} {
        lassign [iterm_center [lindex $loads 0]] fx fy
        $inst setLocation [expr {$fx / 480 * 480}] [expr {$fy / 3780 * 3780}]
      } else {
        lassign [split_loads $loads [list $x $y]] near far
        lassign [iterm_center [lindex $far 0]] fx fy
        buffer_loads $master NULL $far $fx $fy
      }
      lappend ::extra_dirty $net
    } elseif {"capacitance" in $kinds && [llength $loads] > 1} {
      lassign [split_loads $loads [list $x $y]] near far
      buffer_loads sg13g2_buf_4 $net $near $x $y
      buffer_loads sg13g2_buf_4 $net $far $x $y
    } else {
      buffer_loads sg13g2_buf_4 $net $loads $x $y
    }
    puts "eco electrical: $name ([join [lsort -unique $kinds] {, }]) at [$inst getName] $master, [llength $loads] loads"
    incr mended
  }
  puts "eco electrical: $mended nets mended, [llength $left] left: [lrange $left 0 4]"
  return $mended
}

# A net that still breaks an antenna rule after the diode rounds gets a
# buffer halfway between its driver and each failing pin, which takes that
# pin, so that each gate sees about half the wire. Run r14 ended with one
# such net (_021335_, 230.5 on Metal5 against 200, at a wire buffer's input
# 290 um from its driver).
proc ::antenna_pins {report} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [string map {\\ {}} [$inst getName]] $inst
  }
  set channel [open $report]
  set pins {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s+Pin:\s+(\S+)/(\S+) } $line -> inst_name term]} {
      if {![dict exists $names $inst_name]} {
        error "eco antennas: no instance $inst_name in the block"
      }
      lappend pins [[dict get $names $inst_name] findITerm $term]
    }
  }
  close $channel
  return $pins
}

proc ::mend_antennas {report} {
  set mended 0
  foreach iterm [antenna_pins $report] {
    set net [$iterm getNet]
    if {[$net getSigType] in {CLOCK POWER GROUND}} {
      puts "eco antennas: [$net getName] left as it is (clock)"
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      puts "eco antennas: [$net getName] left as it is (no cell driver)"
      continue
    }
    lassign [iterm_center $driver] dx dy
    lassign [iterm_center $iterm] px py
    buffer_loads sg13g2_buf_4 $net [list $iterm] [expr {($dx + $px) / 2}] [expr {($dy + $py) / 2}]
    puts "eco antennas: [$net getName] split halfway to [[$iterm getInst] getName]"
    incr mended
  }
  return $mended
}

# ----------------------------------------------------------------------------
# Antennas, then timing
# ----------------------------------------------------------------------------

fix_trunk_cells

# Diodes load their nets. In run r12 they came after timing repair and left
# 22 of the 66 slew misses on diode pins, so they now come first.
if {$start == 1} {
  antenna_rounds
}

# A later round sees the first round's new buffers on extracted wires, where
# the first could only estimate them. The diodes of the rounds' reroutes
# are placed ahead of the last planned round, so that it times and mends
# them: in run r14 they came after the last round and added 14 electrical
# misses (49 at the end against 35 at the last round's start). Rounds go
# on past the planned ones, up to ECO_MAX_ROUNDS, while the round's start
# misses setup or hold or names a net to mend: run r16's third and last
# round put a sg13g2_buf_1 on a 286 fF fanout net (1.44 ns), and the stage
# ended at -1.128 ns with no round left to see it. Repair takes no
# sg13g2_buf_1 for the same reason.
set_dont_use sg13g2_buf_1
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 1}]
set limit  [expr {[info exists ::env(ECO_MAX_ROUNDS)] ? $::env(ECO_MAX_ROUNDS) : $rounds}]

proc ::round_clean {report} {
  if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0 || [sta::time_sta_ui [sta::worst_slack_cmd min]] < 0} {
    return 0
  }
  set block [ord::get_db_block]
  foreach name [dict keys [memory_outputs [electrical_nets $report]]] {
    set net [$block findNet $name]
    if {[$net getSigType] ni {CLOCK POWER GROUND} && ![$net isDoNotTouch]} {
      return 0
    }
  }
  return 1
}

hold_clock_tree
for {set round $start} {$round <= $limit} {incr round} {
  if {$round == $rounds && $round > 1} {
    antenna_rounds
  }
  if {$round > $start || $spef_given != 2} {
    extract_both $round
  }
  report_round "round_${round}_start"
  set report $::env(REPORTS_DIR)/eco_electrical_round_${round}_start.rpt
  # Each round's start is kept, so that a stage that stops can be read and
  # restarted from its last round.
  write_db $::env(RESULTS_DIR)/eco_round_${round}.odb
  if {$round > $rounds && [round_clean $report]} {
    puts "eco: round $round starts clean, no further round"
    break
  }
  set before [instance_states]
  global_route -start_incremental
  if {$round == 1} {
    # Drivers are sized before the branches are balanced, so that the
    # balance reads the arrivals of the sized tree: in run r20 the stage
    # sized 27 drivers up after its balance had run.
    hold_clock_tree 0
    clock_slew
    balance_branches
    hold_clock_tree
    source $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
  }
  # A repair step that stops ends the session, and make resumes the stage
  # at this round's start in a new one (eco_resume.txt names the round and
  # its parasitics). The second revision's first ECO run (run n18) stopped
  # in round 5's repair_design with RSZ-0074 (the global route of one
  # buffered net reached 3 of its 4 pins), at setup -0.033 ns and with
  # nothing written. Its second run caught the error and went on through
  # round 5, and then stopped at the stage's end, ahead of the fill, with
  # "invoked return outside of a proc", whose cause is not found. Round 5
  # taken again in a new session from its kept database (run n19d) had no
  # such stop and ended at +0.008 ns. In a session resumed at this round,
  # or with no extraction of its own yet, a stopped step leaves the round's
  # other steps to go on.
  # The slow-path mender comes after repair, which would otherwise time
  # its new nets without wires and the old ones with their former loads
  # (run n18's trial from round 2 repaired 40 hold misses that this
  # made), and not in the last round, whose changes no round reads again.
  set steps [list [list mend_electrical $report] repair_design_helper \
                  [list repair_timing_helper -setup] [list repair_timing_helper -hold]]
  if {$round < $limit && [info exists ::env(ECO_SLOW_PATHS)] && $::env(ECO_SLOW_PATHS) eq "1"} {
    lappend steps mend_slow_paths
  }
  foreach step $steps {
    if {[catch {{*}$step} message]} {
      if {($round != $start || !$resumed) && [info exists ::round_spef]} {
        set channel [open $::env(RESULTS_DIR)/eco_resume.txt w]
        puts $channel "ECO_START_ROUND=$round ECO_SPEF_slow=${::round_spef}_slow.spef ECO_SPEF_fast=${::round_spef}_fast.spef"
        close $channel
        puts "eco: round $round: [lindex $step 0] stopped ($message); the stage ends, to resume at round $round"
        exit 3
      }
      puts "eco: round $round: [lindex $step 0] stopped ($message); the round goes on"
    }
  }
  detailed_placement
  unroute_changed $before
  global_route -end_incremental
  detailed_route {*}$::route_args
}

# The global router's incremental mode is opened only where a net is
# mended. Run r16 opened and closed it here with nothing mended, and its
# session then crashed in GlobalRouter::endIncremental after writing its
# database and constraints; the rounds, which change nets each time, never
# did.
antenna_rounds
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_rounds.log
if {[llength [antenna_pins $::env(REPORTS_DIR)/eco_antennas_rounds.log]]} {
  set before [instance_states]
  global_route -start_incremental
  mend_antennas $::env(REPORTS_DIR)/eco_antennas_rounds.log
  detailed_placement
  unroute_changed $before
  global_route -end_incremental
  detailed_route {*}$::route_args
  antenna_rounds
}
hold_clock_tree 0
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# A net with two or more pins and no wire is an open that the router left.
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "eco: [llength $unrouted] nets without wires, e.g. [lrange $unrouted 0 4]"
}

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_both end
report_round "end"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
