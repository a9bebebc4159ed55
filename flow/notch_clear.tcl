# cells left in the notch
# Global placement sees the notch's placement blockage only as density, so a
# small cell pulled hard by a pin on the notch's edge can come to rest inside
# it. The egress credit input's buffer lay 0.6 um inside the west edge, beside
# its pin there. Each movable cell whose centre lies inside the blockage (the
# notch and the pin band under its south edge) is moved to the nearer of the
# blockage's west and south edges, just outside it, so that the placement
# that legalization starts from keeps the notch clear. The rectangle's notch
# holds no area, and nothing is moved there.
source $::env(FLOORPLAN_SETTINGS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::floorplan(notch) notch_x notch_y notch_ux notch_uy
set x0 [expr {round($notch_x * $dbu)}]
set x1 [expr {round($notch_ux * $dbu)}]
set y1 [expr {round($notch_uy * $dbu)}]
# the pin band of post_floorplan.tcl
set y0 [expr {round($notch_y * $dbu) - round(1.08 * $dbu)}]

set moved 0
if {$x1 > $x0 && $y1 > round($notch_y * $dbu)} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$cx <= $x0 || $cx >= $x1 || $cy <= $y0 || $cy >= $y1} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$cx - $x0 <= $cy - $y0} {
      set x [expr {$x0 - [$box dx]}]
    } else {
      set y [expr {$y0 - [$box dy]}]
    }
    puts [format "notch: %s moved from (%.3f, %.3f) to (%.3f, %.3f) um" [$inst getName] \
      [expr {double([lindex [$inst getLocation] 0]) / $dbu}] [expr {double([lindex [$inst getLocation] 1]) / $dbu}] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    $inst setLocation $x $y
    incr moved
  }
}
puts "notch: $moved cells moved out of the notch"
