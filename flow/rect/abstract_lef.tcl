read_db $::env(DB)
source $::env(FLOORPLAN_SETTINGS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline
# The settings give the rectangle an empty notch at the northeast corner for
# the L's hooks. The abstract takes the die area, which must be that box.
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
set notch [lmap value $::floorplan(notch) {expr {round($value * $dbu)}}]
if {$::floorplan(shape) ne "rect" || [$die xMin] != 0 || [$die yMin] != 0 || $notch ne [list $width $height $width $height]
    || $width != round($::floorplan(width) * $dbu) || $height != round($::floorplan(height) * $dbu)} {
  puts "abstract: die [$die xMin] [$die yMin] $width $height and settings $::floorplan(shape) $::floorplan(width)\
    x $::floorplan(height), notch $::floorplan(notch) do not form the rectangle"
  exit 1
}

# size and pins
# The stock abstract blocks each used layer in full, over the pins as well, so
# its obstructions are replaced below.
set stock $::env(LEF).stock
write_abstract_lef -bloat_occupied_layers $stock

# pin channels
# A signal pin's layer stays open from the pin out to the nearest edge, one
# pitch wider on each side, so that the top can reach it.
set channels [dict create]
set sides [dict create west 0 south 0 east 0 north 0]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height} {
        puts "abstract: pin [$bterm getName] reaches outside the rectangle"
        exit 1
      }
      set gaps [list west $x0 south $y0 east [expr {$width - $x1}] north [expr {$height - $y1}]]
      set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
      dict incr sides $side
      set pitch [[$box getTechLayer] getPitch]
      switch $side {
        west {set channel [list 0 [expr {$y0 - $pitch}] $x1 [expr {$y1 + $pitch}]]}
        east {set channel [list $x0 [expr {$y0 - $pitch}] $width [expr {$y1 + $pitch}]]}
        south {set channel [list [expr {$x0 - $pitch}] 0 [expr {$x1 + $pitch}] $y1]}
        north {set channel [list [expr {$x0 - $pitch}] $y0 [expr {$x1 + $pitch}] $height]}
      }
      dict lappend channels [[$box getTechLayer] getName] [odb::newSetFromRect {*}$channel]
    }
  }
}

# wide metal near the outline
# The obstructions below carry each layer's minimum width as their design-rule
# width, so that a router at the top keeps the minimum spacing to them rather
# than the wide-metal spacing of the kit's spacing tables (0.072 um on M4 to
# M7), which the channels, one pitch wider than a pin on each side, do not
# leave. That holds only if no wider metal stands near the outline: no supply
# shape and no SRAM obstruction or pin wider than its layer's minimum may
# come closer than 0.5 um to an edge.
set guard [expr {round(0.5 * $dbu)}]
set blocked_layers {M1 M2 M3 M4 M5 M6 M7 M8}
proc check_wide {what layer x0 y0 x1 y1} {
  upvar guard guard width width height height dbu dbu blocked_layers blocked_layers
  if {$layer eq "NULL" || [$layer getName] ni $blocked_layers} {
    return
  }
  set narrow [expr {min($x1 - $x0, $y1 - $y0)}]
  set gap [expr {min($x0, $y0, $width - $x1, $height - $y1)}]
  if {$narrow > [$layer getWidth] && $gap < $guard} {
    puts "abstract: $what of width [expr {double($narrow) / $dbu}] um on [$layer getName] stands\
      [expr {double($gap) / $dbu}] um from the outline, so the obstructions can't take the minimum width"
    exit 1
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        check_wide "a [$net getName] shape" [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set transform [$inst getTransform]
  set shapes [lmap box [$master getObstructions] {list $box obstruction}]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend shapes {*}[lmap box [$mpin getGeometry] {list $box "pin [$mterm getName]"}]
    }
  }
  foreach item $shapes {
    lassign $item box kind
    if {[$box isVia]} {
      continue
    }
    set rect [$box getBox]
    $transform apply $rect
    check_wide "[$inst getName]'s $kind" [$box getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  }
}

# obstructions
# As on the L, M1 to M8 are blocked, M8 for the supply mesh, and M9 holds the
# supply pins alone. The SIZE is the outline, so no OVERLAP polygon is needed.
set obstructions "  OBS\n"
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
  set region [odb::newSetFromRect 0 0 $width $height]
  if {[dict exists $channels $layer]} {
    set region [odb::subtractSet $region [odb::orSets [dict get $channels $layer]]]
  }
  set rule [expr {double([[[[ord::get_db] getTech] findLayer $layer] getWidth]) / $dbu}]
  append obstructions [format "    LAYER %s DESIGNRULEWIDTH %.3f ;\n" $layer $rule]
  foreach rect [odb::getRectangles $region] {
    set corners [lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {expr {double($value) / $dbu}}]
    append obstructions [format "      RECT %.3f %.3f %.3f %.3f ;\n" {*}$corners]
  }
}
append obstructions "  END\n"

set input [open $stock]
set text [read $input]
close $input
set start [string first "\n  OBS\n" $text]
set end [string first "\n  END\n" $text $start]
if {$start < 0 || $end < 0} {
  puts "abstract: no obstructions found in $stock"
  exit 1
}
set output [open $::env(LEF) w]
puts -nonewline $output [string range $text 0 $start]$obstructions[string range $text [expr {$end + 7}] end]
close $output
file delete $stock
puts "abstract: [llength [$block getBTerms]] pins, outline [expr {$width / double($dbu)}] x [expr {$height / double($dbu)}],\
  signal shapes by edge: [join [lmap {side count} $sides {string cat $side " " $count}] {, }]"
