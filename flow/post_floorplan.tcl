source $::env(FLOORPLAN_SETTINGS)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
lassign $::floorplan(notch) notch_x notch_y notch_ux notch_uy
set notch [odb::Rect [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
  [expr {round($notch_ux * $dbu)}] [expr {round($notch_uy * $dbu)}]]

# notch keep-out
# Four rows under the notch's south edge end at its west edge too, because the
# egress pins above them leave no room for the rails' vias.
set pin_band [expr {round(1.08 * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < [$notch yMin] - $pin_band || [$box xMax] <= [$notch xMin]} {
    continue
  }
  set site [$row getSite]
  set sites [expr {([$notch xMin] - [$box xMin]) / [$site getWidth]}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites [$site getWidth]
  }
}
odb::dbBlockage_create $block [$notch xMin] [expr {[$notch yMin] - $pin_band}] [$notch xMax] [$notch yMax]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer [$notch xMin] [$notch yMin] [$notch xMax] [$notch yMax]
  }
}

# rate mux region
lassign $::floorplan(rate_mux) mux_x mux_y
set region [odb::dbRegion_create $block rate_mux]
odb::dbBox_create $region [expr {round(($mux_x - 4.0) * $dbu)}] [expr {round(($mux_y - 4.0) * $dbu)}] \
  [expr {round(($mux_x + 4.0) * $dbu)}] [expr {round(($mux_y + 4.0) * $dbu)}]
set group [odb::dbGroup_create $region rate_mux]
foreach inst [$block getInsts] {
  if {[string match "u_rate_mux.*" [$inst getName]]} {
    $group addInst $inst
  }
}

source $::env(FLOW_DIR)/scan_swap.tcl
