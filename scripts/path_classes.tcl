# Failing setup endpoints of one mode and corner, grouped by path class, with
# the clock terms of each class's worst path.
# Environment: LIBS, DB, SDC, MODE, REPORT, and SPEF for a routed database
# (without it, placement parasitics are estimated and clocks are ideal unless
# the tree is built). DETAIL names a file for the worst paths in full.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "routed parasitics"
  set ::clock_tree_built 1
} elseif {[info exists ::env(GLOBAL_ROUTE)]} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -global_routing
  set parasitics "global route parasitics"
  set ::clock_tree_built 1
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement parasitics"
  if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built 1
  }
}
read_sdc $::env(SDC)

# the class of a path, from its start and end points
proc macro_of {pin} {
  set inst [get_cells -quiet -of_objects [get_pins -quiet $pin]]
  if {$inst eq ""} {
    return ""
  }
  set master [get_property $inst ref_name]
  return $master
}

proc path_class {start end} {
  set start_master [macro_of $start]
  set end_master [macro_of $end]
  if {[regexp {/SI$} $end] || $::env(MODE) eq "scan_shift"} {
    return "scan shift"
  }
  if {[regexp {^(die|ccu_)} $start] || [regexp {^(die|ccu_)} $end]} {
    return "die port and handshake"
  }
  if {[regexp {^(egr_|scan_)} $start] || [regexp {^(egr_|scan_)} $end]} {
    return "egress and scan ports"
  }
  if {[string match fake* $start_master]} {
    return "SRAM read"
  }
  if {[string match fake* $end_master]} {
    return "SRAM write"
  }
  if {[string match ICG* $end_master]} {
    return "clock-gate enable"
  }
  if {[regexp {count|counter|cnt|dropped|ptr} $end]} {
    return "counter"
  }
  if {[regexp {^u_xbar} $end] || ([regexp {^g_port} $start] && [regexp {^(g_bank|u_dirty)} $end])} {
    return "crossbar"
  }
  if {[regexp {grant|arb|credit|prio|winner|candidate|mask|slot|ready|reserved|queue_head|in_beats|skid|u_arbiter} $end]} {
    return "arbiter and credit loop"
  }
  regexp {^([^./]+)} $end unit
  return "other ($unit)"
}

set slack_limit [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0}]
set paths [find_timing_paths -path_delay max -slack_max $slack_limit -group_path_count 200000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set count [dict create]
set worst [dict create]
set worst_path [dict create]
foreach path $paths {
  set slack [expr {[get_property $path slack]}]
  set end [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  set class [path_class $start $end]
  dict incr count $class
  if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
    dict set worst $class $slack
    dict set worst_path $class [list $start $end]
  }
}

set report [open $::env(REPORT) w]
puts $report "mode $::env(MODE) at $::env(CORNER), $parasitics, derates and uncertainty from [file tail $::env(SDC)]"
puts $report [format "endpoints below %s ps: %d, worst %.1f ps, total negative %.1f ps" $slack_limit [llength $paths] \
  [worst_slack -max] [total_negative_slack -max]]
if {[info exists ::env(DETAIL)]} {
  set detail [open $::env(DETAIL) w]
  close $detail
}
proc pin_or_port {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    return $pin
  }
  return [get_ports $name]
}

# launch and capture clock arrival, pessimism removed, uncertainty and setup
# time, read off the expanded report
proc clock_terms {text start end} {
  set half arrival
  set edge(arrival) 0.0
  set edge(required) 0.0
  set at(arrival) ""
  set at(required) ""
  set terms {}
  foreach line [split $text "\n"] {
    if {[regexp {data arrival time} $line]} {
      set half required
      continue
    }
    if {[regexp {(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock (\S+) \((rise|fall) edge\)} $line -> delay time clock dir]} {
      set edge($half) $time
      set clk($half) $clock
      continue
    }
    if {[regexp {(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+) \(} $line -> delay time pin]} {
      # the register's clock pin, the last point of the clock path
      if {[regexp {/(CLK|CK|clk)$} $pin] && $at($half) eq ""} {
        set at($half) [expr {$time - $edge($half)}]
      }
    }
    foreach label {{clock reconvergence pessimism} {clock uncertainty} {library setup time} {input external delay} {output external delay}} {
      if {[regexp "^\\s*(-?\[0-9.\]+)\\s+(-?\[0-9.\]+)\\s+\[v^\]?\\s*$label" $line -> delay time]} {
        lappend terms "$label $delay"
      }
    }
  }
  if {[regexp {clock network delay \(ideal\)} $text]} {
    return "ideal clocks, [join $terms {, }]"
  }
  set launch [expr {$at(arrival) eq "" ? "port" : [format %.1f $at(arrival)]}]
  set capture [expr {$at(required) eq "" ? "port" : [format %.1f $at(required)]}]
  return "launch [expr {[info exists clk(arrival)] ? $clk(arrival) : {?}}] latency $launch, capture [expr {[info exists clk(required)] ? $clk(required) : {?}}] latency $capture, [join $terms {, }]"
}

foreach class [lsort [dict keys $count]] {
  lassign [dict get $worst_path $class] start end
  set from [pin_or_port $start]
  set to [pin_or_port $end]
  with_output_to_variable text {
    report_checks -from $from -to $to -path_delay max -format full_clock_expanded -digits 1 -fields {slew cap fanout}
  }
  puts $report [format "class %-26s endpoints %5d  worst %7.1f ps  %s -> %s" $class [dict get $count $class] \
    [dict get $worst $class] $start $end]
  puts $report "  [clock_terms $text $start $end]"
  if {[info exists ::env(DETAIL)]} {
    set detail [open $::env(DETAIL) a]
    puts $detail "### $class"
    puts $detail $text
    close $detail
  }
}
puts $report done
close $report
