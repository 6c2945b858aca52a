# ============================================================================
# clocks.sdc : clocks, uncertainty, derates and the clock crossing
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Clock transition
# ----------------------------------------------------------------------------

# Limits on every pin of the clock network, by corner (Design
# Specification, section 9.1). Sign-off names its corner in SIGNOFF_ROLE and
# the clock check in CLOCK_CORNER. The flow loads both corners at once and
# takes the slow limit.
set clock_transition [dict create slow 0.29 typical 0.25 fast 0.20]
set clock_corner     slow
foreach name {SIGNOFF_ROLE CLOCK_CORNER} {
  if {[info exists ::env($name)]} {
    set clock_corner $::env($name)
  }
}
set_max_transition [dict get $clock_transition $clock_corner] -clock_path [all_clocks]

# ----------------------------------------------------------------------------
# Crossing between clk and pclk
# ----------------------------------------------------------------------------

# clk and pclk are asynchronous and meet only in the APB bridge. Its request
# and acknowledge pass two-flop synchronizers, and the address, write data and
# read data wait in holding registers that stay still until the far side has
# seen the qualifier, at least one clk period later. Every crossing path is
# therefore bounded by one clk period, without the clock latencies.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# A crossing has no hold relation between asynchronous edges.
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
