foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set report [open $::env(REPORT) w]
puts $report "mode $::env(MODE) at ss, placement parasitics, derates and uncertainty from the constraints"

# setup slack by clock
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set worst ""
  foreach path [find_timing_paths -path_delay max -to $clock -group_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    puts $report [format "setup %-10s no paths" $name]
    continue
  }
  set slack [get_property $worst slack]
  set endpoint [get_full_name [get_property $worst endpoint]]
  puts $report [format "setup %-10s wns %8.1f ps at %s" $name $slack $endpoint]
}
puts $report [format "setup all        tns %10.1f ps" [total_negative_slack -max]]
close $report

if {[info exists ::env(DETAIL)]} {
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $::env(DETAIL)
}

# congestion estimate
if {[info exists ::env(CONGESTION)]} {
  source $::env(FLOW_HOME)/platforms/asap7/fastroute.tcl
  global_route -allow_congestion -congestion_report_file $::env(CONGESTION).rpt -verbose
}
