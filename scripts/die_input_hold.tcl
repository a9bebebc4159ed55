foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# worst hold path from each die input, and the hold cells on it
set slacks {}
set cells_on_paths 0
set missing {}
foreach port [get_ports {die*_valid die*_data[*]}] {
  set path [lindex [find_timing_paths -from $port -path_delay min -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq ""} {
    lappend missing [get_full_name $port]
    continue
  }
  foreach point [get_property $path points] {
    if {[regexp {^hold\d+/Y$} [get_full_name [$point pin]]]} {
      incr cells_on_paths
    }
  }
  lappend slacks [expr {[$path slack] * 1e12}]
}
if {[llength $missing] > 0} {
  puts "FAIL no hold path from [llength $missing] die inputs, such as [lindex $missing 0]"
  exit 1
}
if {[llength $slacks] == 0} {
  puts "FAIL no die input found"
  exit 1
}

# distribution in 5 ps bins
set sorted [lsort -real $slacks]
set count [llength $sorted]
set bins [dict create]
foreach slack $sorted {
  dict incr bins [expr {int(floor($slack / 5.0)) * 5}]
}
set below 0
foreach slack $sorted {
  if {$slack < 0} {
    incr below
  }
}
set report [open $::env(REPORT) w]
puts $report [format "%s %s: %d die inputs, hold slack min %.1f ps, median %.1f ps, max %.1f ps, %d below 0, %d hold cells on the worst paths" \
  $::env(MODE) $::env(CORNER) $count [lindex $sorted 0] [lindex $sorted [expr {$count / 2}]] [lindex $sorted end] \
  $below $cells_on_paths]
foreach low [lsort -integer [dict keys $bins]] {
  puts $report [format "  %4d to %4d ps: %d" $low [expr {$low + 5}] [dict get $bins $low]]
}
puts $report done
close $report
