add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The M1 and M2 rails are only 18 nm wide, so the M5 straps that tap them
# stand at half the platform's pitch.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.956 -pitch 5.0 -offset 5.528
# widest and closest that the rules allow (2 um maximum width, 1 um wide-metal spacing)
add_pdn_stripe -grid core -layer M8 -width 1.92 -spacing 1.08 -pitch 6.0 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.92 -spacing 1.08 -pitch 6.0 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 and M8 both run east to west, so they meet only through the M7 straps.
# The default cut arrays break the spacing rules of V6, V7 and V8, so their
# pitch is widened.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid, supply bars up to the M8 mesh
# The core's M5 straps met each SRAM's bars at only one or two places a rail,
# too few for its 10 mA. The M5 straps start 0.5 um inside the macro to stay
# clear of the signal pins on either edge, however the macro is mirrored.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.312 -spacing 0.408 -pitch 1.44 -offset 0.5
add_pdn_stripe -grid sram -layer M6 -width 0.416 -spacing 0.544 -pitch 1.92 -offset 0.3
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.5 -pitch 2.088 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid sram -layers {M7 M8} -cut_pitch 0.114
