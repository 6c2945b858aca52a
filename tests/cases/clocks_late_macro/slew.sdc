# ============================================================================
# slew.sdc : clock-path slew limit below every clock pin
# ============================================================================

set_max_transition 0.010 -clock_path [all_clocks]
