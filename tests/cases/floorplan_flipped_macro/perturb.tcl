# ============================================================================
# perturb.tcl : placed block with a turned strip, an SV strip moved east
#               and a south pin
# ============================================================================

read_db $::env(ODB)
set block [ord::get_db_block]

# CR0 turned to face its pins away from its pocket
foreach inst [$block getInsts] {
  if {[regexp {g_memory\\?\[4\\?\]} [$inst getName]]} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient R270
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus FIRM
  }
}

# SV0 moved east, so that 100 um of east zone are left
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[regexp {g_memory\\?\[12\\?\]} [$inst getName]]} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$core xMax] - [$box getDX] - round(100 * [$block getDbUnitsPerMicron])}] [$box yMin]
    $inst setPlacementStatus FIRM
  }
}

# sym_valid moved to the south edge
set die [$block getDieArea]
place_pin -pin_name sym_valid -layer Metal4 -pin_size {0.2 1.0} -force_to_die_boundary \
  -location [list [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]] 0]

write_db $::env(BAD_ODB)
