# ============================================================================
# pre_route.tcl : ahead of global routing
# ============================================================================

# The clock trunk's wire rule, then a diode beside every memory pin.
source [file join [file dirname [info script]] trunk_rule.tcl]
source [file join [file dirname [info script]] macro_diodes.tcl]
