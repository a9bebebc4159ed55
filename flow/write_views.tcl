foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)

# netlists
# The physical netlist carries the supply connections, without which fill,
# tap and decap cells would stand unconnected.
if {[info exists ::env(NETLIST)]} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]] || [string match TAPCELL* [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(NETLIST)
  write_verilog -include_pwr_gnd $::env(PHYSICAL_NETLIST)
  exit
}

# parasitics
# The cut resistances come with the database, set by the flow, and the
# extraction reads them from there.
if {[info exists ::env(OUT_SPEF)]} {
  if {[[[ord::get_db_tech] findLayer V1] getResistance] <= 0.0} {
    puts "views: the database has no cut resistance on V1"
    exit 1
  }
  define_process_corner -ext_model_index 0 $::env(RULES)
  extract_parasitics -ext_model_file $::env(RULES)
  write_spef $::env(OUT_SPEF)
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
