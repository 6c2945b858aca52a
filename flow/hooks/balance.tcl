# ============================================================================
# balance.tcl : clock gate branches and their arrival
# ============================================================================

proc ::branch_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      foreach output [$inst getITerms] {
        if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend sinks {*}[branch_sinks [$output getNet]]
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc ::mean_arrival {sinks} {
  set total 0.0
  set count 0
  foreach iterm $sinks {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} continue
    set path [sta::vertex_worst_arrival_path_rf [lindex [sta::Pin_vertices $pin] 0] rise max]
    if {$path eq "NULL"} continue
    set total [expr {$total + [$path arrival]}]
    incr count
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$total / $count * 1e9}]
}

proc ::delay_gate {gate index} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set clock  [$gate findITerm CLK]
  set source [$clock getNet]
  set name   "[$gate getName]_balance_$index"
  regsub -all {[^A-Za-z0-9_]} $name _ name
  set buffer [odb::dbInst_create $block $master $name]
  set box    [$gate getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $clock disconnect
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $net
  $clock connect $net
}

# The port whose clock reaches a gate, traced up through the tree's buffers
# and the root gates. After the tree is built a gate's own clock net is a
# tree net, never the port's: run r13 took every APB gate for a clk gate.
proc ::gate_clock {gate} {
  set net [[$gate findITerm CLK] getNet]
  for {set step 0} {$step < 100 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {$master eq "sg13g2_slgcp_1"} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      break
    }
  }
  error "balance: no clock port above [$gate getName]"
}

# Every unit gate with its clock's name and its branch's sinks. The two
# gates at the root drive the trunk, not a branch.
proc ::branch_gates {} {
  set block    [ord::get_db_block]
  set gates    {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    if {[$inst getName] in [list $::env(CLOCK_ROOT_GATE) $::env(CLOCK_AWAKE_GATE)]} continue
    set gated [[$inst findITerm GCLK] getNet]
    set clock_name [gate_clock $inst]
    if {$gated ne "NULL"} {
      lappend gates $inst $clock_name [branch_sinks $gated]
    }
  }
  return $gates
}

# The ECO stage delays a branch below its gate, between GCLK and the
# branch, so that the trunk net at the gate's CLK keeps its wires. In run
# r14 the buffers ahead of the gates put the taps' nets, which carry the
# Metal5 rule, back to the router, and 8 trunk nets came out of the ECO in
# two pieces.
proc ::delay_branch {gate index} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set gated  [$gate findITerm GCLK]
  set branch [$gated getNet]
  set name   "[$gate getName]_late_$index"
  regsub -all {[^A-Za-z0-9_]} $name _ name
  # unique over passes of the ECO stage on one database
  set base $name
  for {set next 0} {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {incr next} {
    set name ${base}_$next
  }
  set buffer [odb::dbInst_create $block $master $name]
  set box    [$gate getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $gated disconnect
  $gated connect $net
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
}
