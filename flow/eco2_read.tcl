# the spliced layout as the fill stage's database
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
write_db $::env(OUT_DB)
