source $::env(FLOORPLAN_SETTINGS)

set width $::floorplan(width)
set height $::floorplan(height)
lassign $::floorplan(notch) notch_x notch_y

proc on_track {value offset pitch} {
  return [format %.3f [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]]
}

proc pin_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# die ports, die0 at the north
set west_top [expr {$height - 2.0}]
set band [expr {($height - 4.0) / 8.0}]
for {set port 0} {$port < 8} {incr port} {
  set names [list die${port}_valid]
  for {set bit 127} {$bit >= 0} {incr bit -1} {
    lappend names "die${port}_data\[$bit\]"
  }
  lappend names die${port}_ready

  set step [expr {$band / [llength $names]}]
  set y [expr {$west_top - $port * $band - $step / 2.0}]
  set index 0
  foreach name $names {
    if {$index % 2 == 0} {
      place_pin -pin_name $name -layer M4 -location [list 0 [on_track $y 0.012 0.048]] -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer M6 -location [list 0 [on_track $y 0.016 0.064]] -force_to_die_boundary
    }
    set y [expr {$y - $step}]
    incr index
  }
}
place_pin -pin_name die_reset -layer M4 -location [list 0 [on_track [expr {$height - 1.0}] 0.012 0.048]] -force_to_die_boundary

# clocks below the rate mux
lassign $::floorplan(rate_mux) mux_x mux_y
set x [expr {$mux_x - 1.0}]
foreach name {clk_a clk_b clk_scan} {
  place_pin -pin_name $name -layer M5 -location [list [on_track $x 0.012 0.048] 0] -force_to_die_boundary
  set x [expr {$x + 1.0}]
}

# resets, clock controller and scan
set south [concat rst_core_n rst_xs_n ccu_rate_req ccu_rate_ack ccu_fabric_rate scan_mode scan_en \
  [pin_names scan_in*] [pin_names scan_out*]]
set south_west 36.0
set south_east [expr {$mux_x - 2.5}]
set step [expr {($south_east - $south_west) / [llength $south]}]
set x [expr {$south_west + $step / 2.0}]
foreach name $south {
  place_pin -pin_name $name -layer M5 -location [list [on_track $x 0.012 0.048] 0] -force_to_die_boundary
  set x [expr {$x + $step}]
}

# egress on the notch's south edge
# The notch is inside the die, so these pins are drawn just inside the L, with
# their ends 0.1 um clear of the notch's routing blockage for the end-of-line rule.
set egress [concat egr_valid egr_reset [pin_names egr_data*]]
set egress_west [expr {$notch_x + 2.0}]
set egress_east [expr {$width - 2.0}]
set step [expr {($egress_east - $egress_west) / [llength $egress]}]
set x [expr {$egress_west + $step / 2.0}]
set y [expr {$notch_y - 0.2}]
foreach name $egress {
  place_pin -pin_name $name -layer M5 -location [list [on_track $x 0.012 0.048] $y] -pin_size {0.024 0.2}
  set x [expr {$x + $step}]
}

# credit and clk_xs at the inner corner
set x [expr {$notch_x - 0.2}]
set y [expr {$notch_y + 1.0}]
foreach name {clk_xs egr_credit} {
  place_pin -pin_name $name -layer M4 -location [list $x [on_track $y 0.012 0.048]] -pin_size {0.2 0.024}
  set y [expr {$y + 1.5}]
}
