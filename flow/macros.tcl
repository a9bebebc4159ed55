source $::env(FLOORPLAN_SETTINGS)

proc instances_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# macros into their slots in name order
foreach kind {record fifo dirty} {
  set master $::floorplan(${kind}_master)
  set slots $::floorplan(${kind}_slots)
  set names [instances_of $master]
  if {[llength $names] != [llength $slots]} {
    error "macros: [llength $names] instances of $master for [llength $slots] slots"
  }
  foreach name $names slot $slots {
    lassign $slot x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  }
}

# pin access of the record banks
# Their supply bars start 0.024 um east of the signal pins on the same M4 tracks.
# A via to M5 at a pin needs M4 beyond the pin's end and shorts to the bar, so
# M5 is blocked over the pin column and the pins are reached on M4 from the west.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m5 [[ord::get_db_tech] findLayer M5]
foreach name [instances_of fakeregfile_128x64] {
  set box [[$block findInst $name] getBBox]
  odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] [expr {[$box xMin] + round(0.1 * $dbu)}] [$box yMax]
}
