# the spliced layout as the fill stage's database
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
write_db $::env(OUT_DB)

# the router's own check of the whole layout, which finds nothing on L23
detailed_route -check_only -output_drc $::env(DRC_REPORT)
if {[file size $::env(DRC_REPORT)] > 0} {
  error "eco2: routing faults in the spliced layout, listed in $::env(DRC_REPORT)"
}
