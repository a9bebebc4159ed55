foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)

# abstract
if {[info exists ::env(LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
  exit
}

# The constraints are read before the parasitics, so the port loads are timed
# with the extracted wires.
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# timing model of one mode at one corner
if {[info exists ::env(LIB)]} {
  write_timing_model -library_name bistre_sc_$::env(MODE)_$::env(CORNER) -cell_name bistre_sc $::env(LIB)
}

# constraints as read, procedures resolved
if {[info exists ::env(OUT_SDC)]} {
  write_sdc $::env(OUT_SDC)
}
