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
