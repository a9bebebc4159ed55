# rate mux cells
# The OR cells drive the roots of both trees and are kept from later sizing.
# clk_core's ORs stay the SLVT cells of the source, whose rise and fall are the
# closest to equal. clk_xs's OR is taken at its largest LVT size.
set block [ord::get_db_block]
[$block findInst u_rate_mux.u_or_xs] swapMaster [[ord::get_db] findMaster OR2x6_ASAP7_75t_L]
# clk_core's OR falls about 3 ps slower than it rises at SS, and faster edges
# at its input widen that gap. The clk_a gate is taken in RVT, whose output
# rises later and more slowly than it falls, which gives back about 1 ps.
[$block findInst u_rate_mux.u_gate_a] swapMaster [[ord::get_db] findMaster ICGx1_ASAP7_75t_R]
set_dont_touch [get_cells {u_rate_mux.u_gate_* u_rate_mux.u_or u_rate_mux.u_or_b_scan u_rate_mux.u_or_xs}]

# The platform's clock wire values are those of M2 and M3. The trunks run on M5
# and above, so the tree is sized for M5.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# The tree builder would balance the SRAM clock pins apart from the flops. They
# are taken off the clock nets here, and post_cts.tcl hangs each one on the
# register tree next to it.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    lappend ::sram_clock_pins [list $inst $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "pre_cts: [llength $::sram_clock_pins] SRAM clock pins taken off the clock nets"
