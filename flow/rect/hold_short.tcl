read_db $::env(DB)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# hold at ff: every endpoint short of the margin
# setup at ss: the slack of each pin that the hold list names
set report [open $::env(REPORT) w]
if {$::env(CHECK) eq "hold"} {
  foreach path [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) -group_path_count 1000 -endpoint_path_count 1] {
    puts $report [format "%s %.2f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
} else {
  set pins [dict create]
  foreach file [glob -nocomplain $::env(HOLD_LISTS)] {
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
      if {[llength $line] == 2} {
        dict set pins [lindex $line 0] 1
      }
    }
    close $handle
  }
  foreach pin [dict keys $pins] {
    set path [lindex [find_timing_paths -path_delay max -to [get_pins $pin]] 0]
    set slack [expr {$path eq "" ? 1e6 : [get_property $path slack]}]
    puts $report [format "%s %.2f" $pin $slack]
  }
}
puts $report done
close $report
