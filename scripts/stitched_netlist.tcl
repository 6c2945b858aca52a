# ============================================================================
# stitched_netlist.tcl : netlist with its scan chains, after global placement
# ============================================================================

read_db $::env(ODB)
write_verilog $::env(OUT)
