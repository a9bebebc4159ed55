read_db $::env(DB)
source $::env(FLOORPLAN_SETTINGS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# outline
# The die area is the bounding box, and the notch is the floorplan's.
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
lassign $::floorplan(notch) notch_x notch_y
set notch_x [expr {round($notch_x * $dbu)}]
set notch_y [expr {round($notch_y * $dbu)}]
if {[$die xMin] != 0 || [$die yMin] != 0 || $notch_x >= $width || $notch_y >= $height} {
  puts "abstract: die [$die xMin] [$die yMin] $width $height and notch $notch_x $notch_y do not form the L"
  exit 1
}
set outline [odb::orSet [odb::newSetFromRect 0 0 $width $notch_y] [odb::newSetFromRect 0 $notch_y $notch_x $height]]

# pins
# Each pin keeps a channel free on its own layer out to the nearest edge of
# the L, one pitch wider on each side, because the egress and clk_xs pins
# stand 0.1 um inside the notch's edges and would be shut in by the blockage.
set edges [list \
  west 0 0 0 $height  south 0 0 $width 0  east $width 0 $width $notch_y \
  notch_south $notch_x $notch_y $width $notch_y  notch_west $notch_x $notch_y $notch_x $height \
  north 0 $height $notch_x $height]
set channels [dict create]
set pin_text ""
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set name [$bterm getName]
  set type [$bterm getSigType]
  append pin_text "  PIN $name\n    DIRECTION [$bterm getIoType] ;\n    USE $type ;\n"
  set shapes 0
  foreach bpin [$bterm getBPins] {
    append pin_text "    PORT\n"
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      append pin_text "      LAYER $layer ;\n        RECT [um $x0] [um $y0] [um $x1] [um $y1] ;\n"
      incr shapes
      if {$type in {POWER GROUND}} {
        continue
      }
      set best ""
      foreach {edge ex0 ey0 ex1 ey1} $edges {
        if {$ex0 == $ex1} {
          set gap [expr {min(abs($x0 - $ex0), abs($x1 - $ex0))}]
          set inside [expr {$y0 >= $ey0 && $y1 <= $ey1}]
        } else {
          set gap [expr {min(abs($y0 - $ey0), abs($y1 - $ey0))}]
          set inside [expr {$x0 >= $ex0 && $x1 <= $ex1}]
        }
        if {$inside && ($best eq "" || $gap < $best_gap)} {
          set best $edge
          set best_gap $gap
          set best_line [list $ex0 $ey0 $ex1 $ey1]
        }
      }
      if {$best eq ""} {
        puts "abstract: pin $name lies on no edge of the L"
        exit 1
      }
      set pitch [[$box getTechLayer] getPitch]
      lassign $best_line ex0 ey0 ex1 ey1
      if {$ex0 == $ex1} {
        set channel [odb::newSetFromRect [expr {min($x0, $ex0)}] [expr {$y0 - $pitch}] [expr {max($x1, $ex0)}] [expr {$y1 + $pitch}]]
      } else {
        set channel [odb::newSetFromRect [expr {$x0 - $pitch}] [expr {min($y0, $ey0)}] [expr {$x1 + $pitch}] [expr {max($y1, $ey0)}]]
      }
      dict lappend channels $layer $channel
    }
    append pin_text "    END\n"
  }
  if {!$shapes} {
    puts "abstract: pin $name has no shape"
    exit 1
  }
  append pin_text "  END $name\n"
}

# obstructions
# M1 to M8 are blocked over the L and left open over the notch. M8 carries
# the supply mesh, so the top can't route across it. M9 holds the supply pins
# alone.
set obs_text "  OBS\n"
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
  set region $outline
  if {[dict exists $channels $layer]} {
    set region [odb::subtractSet $outline [odb::orSets [dict get $channels $layer]]]
  }
  append obs_text "    LAYER $layer ;\n"
  foreach rect [odb::getRectangles $region] {
    append obs_text "      RECT [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]] ;\n"
  }
}

# The ASAP7 technology LEF defines no OVERLAP layer, so readers drop this
# polygon with a warning. It stands last, because the open reader also drops
# every shape that follows an unknown layer in the same OBS.
append obs_text "    LAYER OVERLAP ;\n      POLYGON 0.000 0.000 [um $width] 0.000 [um $width] [um $notch_y]\
 [um $notch_x] [um $notch_y] [um $notch_x] [um $height] 0.000 [um $height] ;\n"
append obs_text "  END\n"

set design [$block getName]
set file [open $::env(LEF) w]
puts $file "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $file "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
puts $file "MACRO $design\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN $design 0 0 ;\n  SIZE [um $width] BY [um $height] ;"
puts -nonewline $file $pin_text
puts -nonewline $file $obs_text
puts $file "END $design\n\nEND LIBRARY"
close $file
puts "abstract: [llength [$block getBTerms]] pins, outline [um $width] x [um $height] less the notch from [um $notch_x] [um $notch_y]"
