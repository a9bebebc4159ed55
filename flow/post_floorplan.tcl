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

# shared tie cells
# The flow gives every constant pin a tie cell of its own (one each for the
# 512 write-mask pins of the register files). Ties of one kind whose single
# load sits on the same SRAM, or in the same module, are joined eight pins to
# a cell, which keeps each tie net well under the cell's load limit.
set tie_groups [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match "TIE*" $master]} {
    continue
  }
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set load [[lindex $loads 0] getInst]
  if {[[$load getMaster] isBlock]} {
    set owner [$load getName]
  } else {
    set owner [regsub {\.[^.]*$} [$load getName] ""]
  }
  dict lappend tie_groups [list $master $owner] [list [$load getName]/[[[lindex $loads 0] getMTerm] getName] $inst $net]
}
set ties_removed 0
set joined_ties {}
dict for {key members} $tie_groups {
  set members [lsort -dictionary -index 0 $members]
  for {set start 0} {$start < [llength $members]} {incr start 8} {
    set kept [lindex $members $start 2]
    set others [lrange $members [expr {$start + 1}] [expr {$start + 7}]]
    if {[llength $others] == 0} {
      continue
    }
    foreach member $others {
      lassign $member pin inst net
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} {
          $iterm disconnect
          $iterm connect $kept
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr ties_removed
    }
    lappend joined_ties $kept
  }
}
puts "post_floorplan: $ties_removed tie cells joined to others"

source $::env(FLOW_DIR)/scan_swap.tcl

# The placement's repair would give each pin its own tie again, so the joined
# tie nets are kept whole once the flops are swapped.
foreach net $joined_ties {
  $net setDoNotTouch 1
}
