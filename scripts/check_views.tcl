set out [open $::env(OUT) w]

# abstract as a reader sees it
if {[info exists ::env(LEF)]} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(LEF)
  set master [[ord::get_db] findMaster $::env(DESIGN)]
  if {$master eq "NULL" || $master eq ""} {
    puts "check: no macro $::env(DESIGN) in $::env(LEF)"
    exit 1
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts $out "size [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] [$master getType]"
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        puts $out "pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] [[$box getTechLayer] getName]\
          [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]\
          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
      }
    }
  }
  foreach box [$master getObstructions] {
    puts $out "obs [[$box getTechLayer] getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]\
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
  }
  close $out
  exit
}

# flat timing of one mode at one corner
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# Each clock is named by its port. A generated clock takes the one master
# clock that reaches the inputs of its source cell.
report_worst_slack -max
set clock_ports [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[get_property $clock is_virtual]} {
    continue
  }
  set masters {}
  if {[get_property $clock is_generated]} {
    set cell [get_cells -of_objects [lindex [get_property $clock sources] 0]]
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      foreach master [get_property $pin clocks] {
        if {![get_property $master is_generated]} {
          lappend masters [get_name $master]
        }
      }
    }
    set masters [lsort -unique $masters]
    if {[llength $masters] != 1} {
      puts "check: generated clock $name has masters {$masters}"
      exit 1
    }
    set source [lindex [get_property [get_clocks [lindex $masters 0]] sources] 0]
  } else {
    set source [lindex [get_property $clock sources] 0]
  }
  dict set clock_ports $name [get_full_name $source]
  puts $out "clock $name [get_full_name $source] [get_property $clock period]"
}

proc in_ps {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}

# A set_max_delay ignores the clock latency, which the model's setup arc
# can't do, so such an arc is taken from each end's own clock latency.
proc path_delay_arc {port transition clock min_max} {
  set worst ""
  foreach end [find_timing_paths -${transition}_from $port -to [get_clocks $clock] -path_delay $min_max \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set first [lindex [get_property $end points] 0]
    set delay [expr {([$end data_arrival_time] - [$first arrival]) * 1e12}]
    set clock_pin [get_pins -of_objects [get_cells -of_objects [get_property $end endpoint]] -filter "is_clock"]
    if {[llength $clock_pin] != 1} {
      puts "check: [get_full_name [get_property $end endpoint]] has no single clock pin"
      exit 1
    }
    set margin [expr {[$end margin] * 1e12}]
    if {$min_max eq "max"} {
      set value [expr {$delay + $margin - [get_property $clock_pin arrival_min_rise]}]
    } else {
      set value [expr {[get_property $clock_pin arrival_max_rise] + $margin - $delay}]
    }
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  format %.2f $worst
}

foreach port [get_ports *] {
  puts $out "port [get_full_name $port] [get_property $port direction] [get_property $port slew_max_rise]\
    [get_property $port slew_max_fall] [get_property $port slew_min_rise] [get_property $port slew_min_fall]"
}
set data_ports {}
foreach port [get_ports *] {
  if {[get_full_name $port] ni [dict values $clock_ports]} {
    lappend data_ports $port
  }
}

# Arcs are taken apart from the worst path of each port, clock, check and
# port transition, so that they hold apart from the port delays. Setup and
# hold are checks, which the top does not derate, so the model keeps the
# block's derates in them.
foreach port $data_ports {
  if {[get_property $port direction] ne "input"} {
    continue
  }
  set name [get_full_name $port]
  foreach clock [dict keys $clock_ports] {
    foreach transition {rise fall} {
      foreach end [find_timing_paths -${transition}_from $port -to [get_clocks $clock] -path_delay min_max \
        -group_path_count 1 -endpoint_path_count 1] {
        if {[$end is_unconstrained]} {
          continue
        }
        set first [lindex [get_property $end points] 0]
        set delay [expr {[$end data_arrival_time] - [$first arrival]}]
        set capture [get_name [get_property $end endpoint_clock]]
        set latency [$end target_clk_delay]
        set margin [$end margin]
        if {[$end is_path_delay]} {
          set value [path_delay_arc $port $transition $clock [$end min_max]]
          set kind path_delay
        } elseif {[$end min_max] eq "max"} {
          set value [in_ps [expr {$delay + $margin - $latency}]]
          set kind [$end check_role]
        } else {
          set value [in_ps [expr {$latency + $margin - $delay}]]
          set kind [$end check_role]
        }
        set check [expr {[$end min_max] eq "max" ? "setup" : "hold"}]
        puts $out "arc $name [dict get $clock_ports $capture] $check $transition $value $kind $capture"
      }
    }
  }
}

# Clock to output is a delay, which the top derates as it does any cell's,
# so the model holds it without derates, and flat timing drops them here.
unset_timing_derate
foreach port $data_ports {
  if {[get_property $port direction] ne "output"} {
    continue
  }
  set name [get_full_name $port]
  foreach clock [dict keys $clock_ports] {
    foreach transition {rise fall} {
      foreach end [find_timing_paths -from [get_clocks $clock] -${transition}_to $port -path_delay min_max \
        -group_path_count 1 -endpoint_path_count 1] {
        if {[$end is_unconstrained]} {
          continue
        }
        # The launch edge is the last edge of the launch clock before the
        # first point, because latency and clock-to-output stay below a
        # period here.
        set first [lindex [get_property $end points] 0]
        set launch [get_name [get_property $end startpoint_clock]]
        set period [get_property [get_clocks $launch] period]
        set edge [expr {floor([$first arrival] * 1e12 / $period) * $period}]
        set arrival [expr {[$end data_arrival_time] * 1e12 - $edge}]
        set delay [expr {[$end min_max] eq "max" ? "late" : "early"}]
        set kind [expr {[$end is_path_delay] ? "path_delay" : [$end check_role]}]
        puts $out "arc $name [dict get $clock_ports $launch] $delay $transition [format %.2f $arrival] $kind $launch"
      }
    }
  }
}
close $out
