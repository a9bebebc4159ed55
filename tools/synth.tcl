set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# libraries, ss cells first for the time unit
read_liberty {*}$::env(SYNTH_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)

# DFFHQx4 has no scan twin. Scan flops come from the swap after the floorplan,
# and clock gates only from the source.
set_dont_use $::env(SYNTH_DONT_USE)

read_lef $::env(SYNTH_TECH_LEF)
read_lef {*}$::env(SYNTH_CELL_LEFS)

# registers keep their source names, so the rtl check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The count by unit keeps every module, so each cell carries its unit's path.
set count_run [expr {[info exists ::env(SYNTH_COUNT)] && $::env(SYNTH_COUNT)}]
if {$count_run} {
  set_keep_hierarchy -all
}

read_rtl -top bistre_sc {*}$::env(SYNTH_RTL)
# the port budgets come from the sign-off SDC procedures
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

if {$count_run} {
  synthesize
  write_netlist -flat -paths $out/count/bistre_sc.v
  exit
}

synthesize -stages $out/stages
report_results
report_cell_usage -flat
write_netlist $out/bistre_sc.v
write_register_record $out/registers.tsv
