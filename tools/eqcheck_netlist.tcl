read_db $::env(BUILD_DIR)/$::env(EQCHECK_STAGE)/$::env(DESIGN_TOP).odb

# The scan outputs exist only in the layout, so the proof leaves them out on both sides.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match "$::env(SCAN_OUT_PORT)*" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(EQCHECK_DIR)/in/net.v
