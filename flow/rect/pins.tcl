# The L's pin plan serves the die ports and the rate clocks. The rectangle's
# settings give it an empty notch at the northeast corner, so the egress pins
# that it puts on the notch's edges land on that corner and are placed again
# on the east edge below, as are the south edge's other pins.
source $::env(FLOW_DIR)/pins.tcl

# egress, clk_xs and rst_xs_n on the east edge, beside the FIFO's read side
# clk_xs and its reset stand in the middle of the band, with the credit beside
# them, and the data bits run from the north in descending order.
lassign $::floorplan(egress_band) band_south band_north
set data [pin_names egr_data*]
set half [expr {[llength $data] / 2}]
set east [concat egr_valid egr_reset [lreverse [lrange $data $half end]] clk_xs rst_xs_n egr_credit \
  [lreverse [lrange $data 0 [expr {$half - 1}]]]]
set step [expr {($band_north - $band_south) / [llength $east]}]
set y [expr {$band_north - $step / 2.0}]
set index 0
foreach name $east {
  if {$index % 2 == 0} {
    place_pin -pin_name $name -layer M4 -location [list $width [on_track $y 0.012 0.048]] -force_to_die_boundary
  } else {
    place_pin -pin_name $name -layer M6 -location [list $width [on_track $y 0.016 0.064]] -force_to_die_boundary
  }
  set y [expr {$y - $step}]
  incr index
}

# resets, clock controller and scan east of the rate clocks
# The L's span for these pins, from 36 um to the rate mux, is only 3.4 um wide
# in the rectangle, so they take a span as long as the L's (33 um) east of
# the clock pins instead, in the same order.
set south [lsearch -all -inline -not -exact $south rst_xs_n]
set south_west [expr {$mux_x + 2.5}]
set south_east [expr {$south_west + 33.0}]
set step [expr {($south_east - $south_west) / [llength $south]}]
set x [expr {$south_west + $step / 2.0}]
foreach name $south {
  place_pin -pin_name $name -layer M5 -location [list [on_track $x 0.012 0.048] 0] -force_to_die_boundary
  set x [expr {$x + $step}]
}
