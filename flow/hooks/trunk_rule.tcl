# ============================================================================
# trunk_rule.tcl : clock trunk width and spacing
# ============================================================================

# Double width and spacing on Metal5 only. On TopMetal1 the rule takes
# 3.28 um a wire against a track pitch of 2.28 um: run r13's trial of it on
# every layer left 541 gcells over capacity, and with Metal5 alone it routed
# with no overflow.
create_ndr -name clock_trunk -width {Metal5 0.40} -spacing {Metal5 0.42}

set count 0
foreach net [[ord::get_db_block] getNets] {
  if {[regexp {^clk_trunk_.*_net$} [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr count
  }
}
if {$count == 0} {
  error "trunk rule: no trunk nets"
}
puts "trunk rule: clock_trunk on $count nets"
