# ============================================================================
# flow.sdc : layout constraints, functional clocks with scan left free
# ============================================================================

set clk_period  8.333
set pclk_period 20.0

source constraints/clocks.sdc

# scan_en and test_mode carry no case analysis here. The layout flow then
# times and repairs the scan paths and the reset bypass alongside the
# functional paths, and sign-off's modes hold each by case analysis.
source constraints/ports.sdc
