# routing of the patch's nets, in a session read from DEF
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# nets to route: NET full, or NET branch INSTANCE PIN INSTANCE PIN
set full {}
set branches [dict create]
set list [open $::env(ROUTE_LIST)]
while {[gets $list line] >= 0} {
  if {[llength $line] == 2 && [lindex $line 1] eq "full"} {
    lappend full [lindex $line 0]
  } elseif {[llength $line] == 6 && [lindex $line 1] eq "branch"} {
    dict set branches [lindex $line 0] [lrange $line 2 end]
  } else {
    error "route list: unread line '$line'"
  }
}
close $list

# Wires become special wires of their own net: held nets are then fixed for
# the router, and a branch net's own wires don't block its branch.
proc hold_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  set count 0
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  return $count
}

set held 0
set shapes 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || $name in $full} {
    continue
  }
  incr shapes [hold_wire $net]
  if {[dict exists $branches $name]} {
    lassign [dict get $branches $name] new_inst new_pin old_inst old_pin
    foreach iterm [$net getITerms] {
      set pin [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      if {$pin ne [list $new_inst $new_pin] && $pin ne [list $old_inst $old_pin]} {
        $iterm disconnect
      }
    }
    if {[llength [$net getITerms]] != 2} {
      error "branch of $name: [llength [$net getITerms]] pins, not 2"
    }
  } else {
    $net setSpecial
    incr held
  }
}
puts "eco2 route: $held nets held, $shapes shapes, [llength $full] nets routed whole, [dict size $branches] branches"

set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER)
global_route -verbose
detailed_route -bottom_routing_layer $::env(MIN_LAYER) -top_routing_layer $::env(MAX_LAYER) \
  -output_drc $::env(DRC_REPORT) -droute_end_iter $::env(END_ITER) -verbose 1
write_def $::env(OUT_DEF)
