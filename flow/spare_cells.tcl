set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# cluster contents
# Each cluster has a tie cell of each kind. NAND and AOI inputs are tied high
# and all others low, so that a gate that an ECO uses only in part can leave
# its other inputs on the tie they already have.
set spare_clusters 54
set spare_kinds {
  inv_a  INVx2_ASAP7_75t_L    low
  inv_b  INVx2_ASAP7_75t_L    low
  buf    BUFx2_ASAP7_75t_L    low
  nor2   NOR2x1_ASAP7_75t_L   low
  flop   DFFHQNx1_ASAP7_75t_L low
  nand2  NAND2x1_ASAP7_75t_L  high
  aoi    {AOI21x1_ASAP7_75t_L AOI22x1_ASAP7_75t_L} high
}
set spare_ties {low {TIELOx1_ASAP7_75t_L L} high {TIEHIx1_ASAP7_75t_L H}}

# keep-outs
# Macros are grown by 6 um, which covers their halo and the 5 to 5.5 um pin
# channels between them. The notch and the rate mux region keep 2 um.
set core [$block getCoreArea]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [expr {round(6.0 * $dbu)}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [expr {round(2.0 * $dbu)}]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [expr {round(2.0 * $dbu)}]]
  }
}

# rows by their lower edge
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# A cluster takes two rows, the low-tied cells in the lower one.
proc cluster_widths {kinds ties db} {
  set widths {low 0 high 0}
  dict for {level tie} $ties {
    dict incr widths $level [[$db findMaster [lindex $tie 0]] getWidth]
  }
  foreach {kind masters level} $kinds {
    set widest 0
    foreach master $masters {
      set widest [expr {max($widest, [[$db findMaster $master] getWidth])}]
    }
    dict incr widths $level $widest
  }
  return $widths
}
set widths [cluster_widths $spare_kinds $spare_ties $db]
set cluster_width [expr {max([dict get $widths low], [dict get $widths high])}]

proc on_row {rows y x width} {
  if {![dict exists $rows $y]} {
    return ""
  }
  foreach segment [dict get $rows $y] {
    lassign $segment x_min x_max
    if {$x >= $x_min && $x + $width <= $x_max} {
      return $segment
    }
  }
  return ""
}

# cluster origins on a square grid over the rows, clear of the keep-outs
proc spare_sites {pitch core keepouts rows row_height site_width width} {
  set sites {}
  set margin [expr {2 * $row_height}]
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y + 2 * $row_height < [$core yMax] - $margin} {set y [expr {$y + $pitch}]} {
    set row_y [expr {[$core yMin] + int(($y - [$core yMin]) / $row_height) * $row_height}]
    for {set column [expr {[$core xMin] + $pitch / 2}]} {$column + $width < [$core xMax] - $margin} {set column [expr {$column + $pitch}]} {
      set x [expr {[$core xMin] + int(($column - [$core xMin]) / $site_width) * $site_width}]
      set clear 1
      foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1 grow
        if {$x < $x1 + $grow && $x + $width > $x0 - $grow && $row_y < $y1 + $grow && $row_y + 2 * $row_height > $y0 - $grow} {
          set clear 0
          break
        }
      }
      if {$clear && [on_row $rows $row_y $x $width] ne "" && [on_row $rows [expr {$row_y + $row_height}] $x $width] ne ""} {
        lappend sites [list $x $row_y]
      }
    }
  }
  return $sites
}

# The pitch is the largest on a 0.1 um step that gives room for 54 clusters
# or more.
set pitch [expr {round(30.0 * $dbu)}]
while {[llength [set sites [spare_sites $pitch $core $keepouts $rows $row_height $site_width $cluster_width]]] < $spare_clusters} {
  set pitch [expr {$pitch - round(0.1 * $dbu)}]
  if {$pitch < round(5.0 * $dbu)} {
    error "spare cells: room for [llength $sites] of $spare_clusters clusters"
  }
}

# clusters
set created [dict create]
set index 0
foreach site $sites {
  lassign $site x y
  set ties [dict create]
  set next [dict create low $x high $x]
  dict for {level tie} $spare_ties {
    lassign $tie master pin
    set row_y [expr {$level eq "low" ? $y : $y + $row_height}]
    set segment [on_row $rows $row_y $x $cluster_width]
    set cell [odb::dbInst_create $block [$db findMaster $master] "spare_${index}_tie$level"]
    # The tie net is not named like its cell, because a netlist reader can
    # refuse a cell that has the name of a net.
    set net [odb::dbNet_create $block "spare_${index}_$level"]
    [$cell findITerm $pin] connect $net
    $cell setOrient [lindex $segment 2]
    $cell setLocation [dict get $next $level] $row_y
    $cell setPlacementStatus PLACED
    $cell setDoNotTouch 1
    dict set ties $level $net
    dict set next $level [expr {[dict get $next $level] + [[$cell getMaster] getWidth]}]
  }
  foreach {kind masters level} $spare_kinds {
    set master [lindex $masters [expr {$index % [llength $masters]}]]
    set row_y [expr {$level eq "low" ? $y : $y + $row_height}]
    set cell [odb::dbInst_create $block [$db findMaster $master] "spare_${index}_$kind"]
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect [dict get $ties $level]
      }
    }
    $cell setOrient [lindex [on_row $rows $row_y $x $cluster_width] 2]
    $cell setLocation [dict get $next $level] $row_y
    $cell setPlacementStatus PLACED
    # A dont_touch flop stops the tree builder, even with its clock tied.
    if {![string match "DFF*" $master]} {
      $cell setDoNotTouch 1
    }
    dict set next $level [expr {[dict get $next $level] + [[$cell getMaster] getWidth]}]
    dict incr created [regsub {_ASAP7.*} $master ""]
  }
  # Repair would split a tie net, which its dont_touch prevents.
  dict for {level net} $ties {
    $net setDoNotTouch 1
  }
  incr index
}
global_connect

set summary {}
dict for {master count} $created {
  lappend summary "$count $master"
}
puts [format "spare cells: %d clusters at a %.1f um pitch, %s" $index [expr {double($pitch) / $dbu}] [join $summary ", "]]
