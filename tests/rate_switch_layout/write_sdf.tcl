foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
read_spef $::env(SPEF)

# port drive and load
read_sdc $::env(ENVIRONMENT_SDC)

# The delays are written at the corner without the on-chip variation derate,
# because the simulation is to show the pulses that the cells themselves give.
unset_timing_derate

write_sdf -digits 4 -no_timestamp $::env(OUT)
