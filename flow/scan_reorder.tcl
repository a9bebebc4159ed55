set block [ord::get_db_block]

# Chains keep the flops that the stitch gave them. Within a chain, the flops of
# one clock leaf are passed in a row, so that a shift path mostly joins two
# flops of the same leaf, which have no skew and need no hold cell. The next
# flop is the nearest one. A flop of another leaf counts as if it were 20 um
# further away, and 3 um more for each ps by which its clock comes later than
# 5 ps before the current flop's, because such a step needs a hold cell.
set dbu [$block getDbUnitsPerMicron]
set ::scan_leaf_penalty [expr {20.0 * $dbu}]
set ::scan_late_penalty [expr {3.0 * $dbu}]
set ::scan_late_step 5.0
set late_step $::scan_late_step

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc nearest_flop {flops bterm} {
  set box [$bterm getBBox]
  set best ""
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

proc order_by_leaf {flops first last} {
  set inner {}
  foreach inst $flops {
    if {$inst ne $first && $inst ne $last} {
      lappend inner $inst
    }
  }
  set places {}
  foreach inst [concat [list $first] $inner] {
    lassign [$inst getLocation] x y
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "scan reorder: no clock arrival at [$inst getName]/CLK"
    }
    lappend places [list $inst $x $y [[[$inst findITerm CLK] getNet] getName] $arrival]
  }
  set ordered [list [lindex $places 0]]
  set left [lrange $places 1 end]
  while {[llength $left] > 0} {
    lassign [lindex $ordered end] - x y leaf arrival
    set best_index 0
    set best_cost ""
    set index 0
    foreach place $left {
      lassign $place - px py pleaf parrival
      set cost [expr {abs($px - $x) + abs($py - $y)}]
      if {$pleaf ne $leaf} {
        set cost [expr {$cost + $::scan_leaf_penalty}]
        set late [expr {$parrival - $arrival + $::scan_late_step}]
        if {$late > 0} {
          set cost [expr {$cost + $late * $::scan_late_penalty}]
        }
      }
      if {$best_cost eq "" || $cost < $best_cost} {
        set best_cost $cost
        set best_index $index
      }
      incr index
    }
    lappend ordered [lindex $left $best_index]
    set left [lreplace $left $best_index $best_index]
  }
  set result {}
  foreach place $ordered {
    lappend result [lindex $place 0]
  }
  return [concat $result [list $last]]
}

# chains as stitched
set chains {}
set stitched [open $::env(SCAN_CHAINS_FILE)]
foreach line [split [read $stitched] "\n"] {
  if {[regexp {^chain (\d+) (\S+) (\d+)} $line -> index clock count]} {
    lappend chains [list $index $clock {}]
  } elseif {[string trim $line] ne ""} {
    set inst [$block findInst [string trim $line]]
    if {$inst eq "NULL"} {
      error "scan reorder: [string trim $line] is not in the design"
    }
    lset chains end 2 [concat [lindex $chains end 2] [list $inst]]
  }
}
close $stitched

set record [open $::env(SCAN_CHAINS_CTS_FILE) w]
set freed {}
set leaf_changes 0
set late_changes 0
foreach chain $chains {
  lassign $chain index clock flops
  set head [[[lindex $flops 0] findITerm SI] getNet]
  set old_tail [[[lindex $flops end] findITerm QN] getNet]

  # the load that the last flop drives towards scan_out
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tail_net [$scan_out getNet]
  set tail_load $scan_out
  set tail_cell ""
  while {$tail_net ne $old_tail} {
    set driver ""
    foreach iterm [$tail_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [llength [$driver getITerms]] > 4} {
      error "scan reorder: scan_out\[$index\] is not reached from its chain's last flop"
    }
    set tail_load [$driver findITerm A]
    set tail_cell $driver
    set tail_net [$tail_load getNet]
  }

  # The flops nearest the ports start and end the chain, whose ends are
  # timed in the rate modes too.
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set first [nearest_flop $flops $scan_in]
  set last [nearest_flop [lsearch -all -inline -not -exact $flops $first] $scan_out]
  set ordered [order_by_leaf $flops $first $last]
  set previous $head
  foreach inst $ordered {
    set si [$inst findITerm SI]
    set net [$si getNet]
    if {$net ne $previous} {
      lappend freed $net
      $si disconnect
      $si connect $previous
    }
    set previous [[$inst findITerm QN] getNet]
  }
  if {$previous ne $old_tail} {
    set kept_cell [expr {$tail_cell ne "" && [$tail_cell isDoNotTouch]}]
    if {$kept_cell} {
      $tail_cell setDoNotTouch 0
    }
    $tail_load disconnect
    $tail_load connect $previous
    if {$tail_cell ne ""} {
      $tail_cell setLocation {*}[[lindex $ordered end] getLocation]
    }
    if {$kept_cell} {
      $tail_cell setDoNotTouch 1
    }
  }

  set leaf ""
  foreach inst $ordered {
    set this [[[$inst findITerm CLK] getNet] getName]
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    if {$leaf ne "" && $this ne $leaf} {
      incr leaf_changes
      if {$arrival > $previous_arrival - $late_step} {
        incr late_changes
      }
    }
    set leaf $this
    set previous_arrival $arrival
  }
  puts $record "chain $index $clock [llength $ordered]"
  foreach inst $ordered {
    puts $record "  [$inst getName]"
  }
}
close $record

# buffers that fed only shift paths
set removed 0
while {[llength $freed] > 0} {
  set next {}
  foreach net [lsort -unique $freed] {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq ""} {
      continue
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      continue
    }
    lappend next [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
  }
  set freed $next
}
puts "scan reorder: [llength $chains] chains, $leaf_changes changes of clock leaf along them ($late_changes to a later clock), $removed shift buffers removed"
