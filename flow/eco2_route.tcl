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
  global pin_vias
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
      if {[[$via getBottomLayer] getName] eq "M1"} {
        dict lappend pin_vias [$net getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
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
set off_net [dict create]
set pin_vias [dict create]
set spare_pins [dict create]
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || $name in $full} {
    continue
  }
  incr shapes [hold_wire $net]
  if {[dict exists $branches $name]} {
    lassign [dict get $branches $name] new_inst new_pin old_inst old_pin
    set others {}
    foreach iterm [$net getITerms] {
      set pin [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      if {$pin ne [list $new_inst $new_pin] && $pin ne [list $old_inst $old_pin]} {
        dict set off_net [join $pin /] $name
        lappend others [list [distance [$block findInst $new_inst] [$iterm getInst]] $iterm]
        $iterm disconnect
      } elseif {$pin eq [list $old_inst $old_pin]} {
        set joined $iterm
      }
    }
    dict set spare_pins $name [concat [list $joined] [lmap entry [lsort -integer -index 0 $others] {lindex $entry 1}]]
    if {[llength [$net getITerms]] != 2} {
      error "branch of $name: [llength [$net getITerms]] pins, not 2"
    }
  } else {
    $net setSpecial
    incr held
  }
}
puts "eco2 route: $held nets held, $shapes shapes, [llength $full] nets routed whole, [dict size $branches] branches"

# faults that are the layout's: between two nets, or between a net and a pin
# that is on no net in the layout either
# A branch net's wires touch its other pins, which are off the net in this
# session only, so those faults are left out.
proc real_faults {report} {
  global off_net
  set faulty {}
  set file [open $report]
  set text [read $file]
  close $file
  foreach {all sources} [regexp -all -inline {type: [^\n]*\n\s*srcs:([^\n]*)} $text] {
    set nets {}
    set pins {}
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[string match net:* $source]} {
        lappend nets [string range $source 4 end]
      } elseif {[string match iterm:* $source]} {
        lappend pins [string range $source 6 end]
      }
    }
    set nets [lsort -unique $nets]
    if {[llength $nets] == 1 && ![string match "*type: Open*" $all]} {
      set net [lindex $nets 0]
      set own 1
      foreach pin $pins {
        if {![dict exists $off_net $pin] || [dict get $off_net $pin] ne $net} {
          set own 0
        }
      }
      if {$own} {
        continue
      }
    }
    lappend faulty {*}$nets
  }
  return [lsort -unique $faulty]
}

# A branch's via on a pin must keep clear of the net's old vias on M1, which
# the router takes as its own net's and the drawn rules do not: cuts side by
# side 18 nm apart (V1.S.1), and 30 nm corner to corner (V1.S.2 to V1.S.4
# ask 23 to 30 nm).
proc crowded_vias {name} {
  global block pin_vias
  set cut [[[ord::get_db_tech] findLayer V1] getWidth]
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL" || ![dict exists $pin_vias $name]} {
    return 0
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {![$shape isVia] || [[[$shape getTechVia] getBottomLayer] getName] ne "M1"} {
      continue
    }
    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    foreach old [dict get $pin_vias $name] {
      lassign $old x1 y1 x2 y2
      set dx [expr {abs(($x1 + $x2) / 2 - $x) - $cut}]
      set dy [expr {abs(($y1 + $y2) / 2 - $y) - $cut}]
      if {($dx < 0 && $dy < 18) || ($dy < 0 && $dx < 18) || ($dx >= 0 && $dy >= 0 && hypot($dx, $dy) < 30)} {
        puts "eco2 route: $name has a pin via at ($x $y), $dx and $dy nm from the cut of its old via at ([expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}])"
        return 1
      }
    }
  }
  return 0
}

set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER)
global_route -verbose
set route_options [list -bottom_routing_layer $::env(MIN_LAYER) -top_routing_layer $::env(MAX_LAYER) \
  -droute_end_iter $::env(END_ITER) -verbose 1 -skip_antennas]
detailed_route {*}$route_options -output_drc $::env(DRC_REPORT)

# The router stops once its count stops falling, which the faults above keep
# high. Nets of the patch in a fault of the layout lose their wires and are
# routed again, up to REPAIR_PASSES times: a branch from its next nearest old
# pin, a whole net with another seed.
set routed_nets [concat $full [dict keys $branches]]
for {set pass 1} {$pass <= $::env(REPAIR_PASSES)} {incr pass} {
  set again {}
  foreach name [real_faults $::env(DRC_REPORT)] {
    if {$name in $routed_nets} {
      lappend again $name
    }
  }
  foreach name [dict keys $branches] {
    if {$name ni $again && [crowded_vias $name]} {
      lappend again $name
    }
  }
  puts "eco2 route: pass $pass, [llength $again] nets in faults of the layout or with crowded pin vias: $again"
  if {$again eq ""} {
    break
  }
  foreach name $again {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    if {[dict exists $spare_pins $name] && [llength [dict get $spare_pins $name]] > 1} {
      set pins [dict get $spare_pins $name]
      set old [lindex $pins 0]
      dict set off_net [join [list [[$old getInst] getName] [[$old getMTerm] getName]] /] $name
      $old disconnect
      [lindex $pins 1] connect $net
      dict set spare_pins $name [lrange $pins 1 end]
      puts "eco2 route: $name branches from [[[lindex $pins 1] getInst] getName] now"
    }
  }
  # A pin that the router can't reach is given up for the next one.
  while {[catch {detailed_route {*}$route_options -or_seed $pass -output_drc $::env(DRC_REPORT)} message]} {
    if {![regexp {No access point for (\S+)/(\S+) } $message all inst pin]} {
      error $message
    }
    set moved 0
    dict for {name pins} $spare_pins {
      set current [lindex $pins 0]
      if {[[$current getInst] getName] eq $inst && [[$current getMTerm] getName] eq $pin && [llength $pins] > 1} {
        $current disconnect
        [lindex $pins 1] connect [$block findNet $name]
        dict set spare_pins $name [lrange $pins 1 end]
        puts "eco2 route: $name branches from [[[lindex $pins 1] getInst] getName] now, $inst/$pin has no access"
        set moved 1
      }
    }
    if {!$moved} {
      error $message
    }
  }
}
foreach name [dict keys $branches] {
  if {$::env(REPAIR_PASSES) > 0 && [crowded_vias $name]} {
    error "eco2 route: $name still has crowded pin vias after $::env(REPAIR_PASSES) passes"
  }
}
write_def $::env(OUT_DEF)
