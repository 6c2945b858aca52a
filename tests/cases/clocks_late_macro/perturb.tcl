# ============================================================================
# perturb.tcl : clock tree with a delay chain ahead of one memory
# ============================================================================

read_db $::env(ODB)
set block [ord::get_db_block]
set db    [ord::get_db]

# four delay cells between CR0's clock net and its clock pin
set memory [$block findInst {u_solver_core.u_crossbar.g_memory\[4\].g_narrow.u_sram.u_macro}]
if {$memory eq "NULL"} {
  error "no memory 4 in $::env(ODB)"
}
set pin  [$memory findITerm A_CLK]
set net  [$pin getNet]
set box  [$memory getBBox]
set x    [expr {[$box xMin] - 20000}]
set y    [$box yMin]

$pin disconnect
for {set index 0} {$index < 4} {incr index} {
  set cell [odb::dbInst_create $block [$db findMaster sg13g2_dlygate4sd3_1] late_clock_$index]
  $cell setLocation $x [expr {$y + $index * 3780}]
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block late_clock_net_$index]
  [$cell findITerm X] connect $net
}
$pin connect $net

write_db $::env(BAD_ODB)
