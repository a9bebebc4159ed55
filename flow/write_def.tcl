read_db $::env(DB)
write_def $::env(OUT)

# equivalence netlist without physical cells or scan outputs
if {[info exists ::env(VERILOG)]} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
    }
  }
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(VERILOG)
}
