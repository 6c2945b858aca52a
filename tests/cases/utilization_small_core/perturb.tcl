# ============================================================================
# perturb.tcl : block with a shrunk core and added fill
# ============================================================================

read_db $::env(ODB)
set block [ord::get_db_block]
set core  [$block getCoreArea]

# north quarter of the core and its rows removed
set cut [expr {[$core yMax] - [$core dy] / 4}]
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $cut} {
    odb::dbRow_destroy $row
  }
}
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] $cut]

# fill and decap, which the figure must leave out, counted from none
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill_* $master] || [string match sg13g2_decap_* $master]} {
    odb::dbInst_destroy $inst
  }
}
set library [lindex [[ord::get_db] getLibs] 0]
foreach {master copies} {sg13g2_decap_8 2000 sg13g2_fill_2 2000} {
  for {set index 0} {$index < $copies} {incr index} {
    odb::dbInst_create $block [[ord::get_db] findMaster $master] added_${master}_$index
  }
}

write_db $::env(BAD_ODB)
