# ============================================================================
# extract.tcl : parasitics of a routed database
# ============================================================================

read_db $::env(ODB)

# via resistance per cut, in ohms, as sign-off's extraction sets it
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(SPEF)

# Sign-off reads one extraction at each corner with its capacitance scaled
# by 1.12 (slow) and 0.88 (fast), so the stage writes the same two copies.
set source [open $::env(SPEF)]
set text   [read $source]
close $source
foreach {corner scale} {slow 1.12 fast 0.88} {
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
    error "extract: no *C_UNIT 1 PF line in $::env(SPEF)"
  }
  set channel [open [file rootname $::env(SPEF)]_$corner.spef w]
  puts -nonewline $channel $scaled
  close $channel
}
