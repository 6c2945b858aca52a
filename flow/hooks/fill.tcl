# ============================================================================
# fill.tcl : filler cells ahead of detailed routing
# ============================================================================

# Fill placed before detailed routing leaves the rows clean. No decap cells
# are used.
filler_placement $::env(FILL_CELLS)
check_placement
