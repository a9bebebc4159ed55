foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

set report [open $::env(REPORT) w]
puts $report "mode $::env(MODE), corner $::env(CORNER)"

proc pin_slew {pin} {
  return [get_property [get_pins $pin] slew_max_rise]
}

proc pin_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# tree levels below each root, through buffers
foreach root {u_rate_mux.u_or/Y u_rate_mux.u_or_xs/Y} {
  set block [ord::get_db_block]
  lassign [split $root /] inst_name pin_name
  set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
  puts $report [format "root %s  arrival %.1f ps  slew %.1f ps" $root [pin_arrival $root] [pin_slew $root]]
  puts $report [format "%-5s %-7s %-40s %-17s %-17s %s" level buffers cells "input slew ps" "arrival ps" "sinks"]
  set nets [list $net]
  set level 0
  while {[llength $nets] > 0} {
    set next {}
    set masters [dict create]
    set slews {}
    set arrivals {}
    set sinks 0
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        set output ""
        if {[string match "BUF*" $master]} {
          set output [$inst findITerm Y]
        } elseif {[string match "ICG*" $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          set output [$inst findITerm GCLK]
        }
        if {$output ne ""} {
          dict incr masters $master
          lappend slews [pin_slew $pin]
          lappend arrivals [pin_arrival $pin]
          lappend next [$output getNet]
        } else {
          incr sinks
        }
      }
    }
    incr level
    if {[llength $slews] > 0} {
      set cells {}
      dict for {master count} $masters {
        lappend cells "[regsub {_ASAP7_75t_} $master _]:$count"
      }
      puts $report [format "%-5d %-7d %-40s %6.1f to %6.1f  %6.1f to %6.1f  %d" $level [llength $slews] [join $cells " "] \
        [tcl::mathfunc::min {*}$slews] [tcl::mathfunc::max {*}$slews] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $sinks]
    } elseif {$sinks > 0} {
      puts $report [format "%-5d %-7d %-40s %-17s %-17s %d" $level 0 "" "" "" $sinks]
    }
    set nets $next
  }
}

# slew and arrival at the sinks
set sinks [all_registers -edge_triggered -clock_pins]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
      if {[get_property $pin is_clock]} {
        lappend sinks $pin
      }
    }
  }
}
set worst_slew 0.0
set worst_pin ""
foreach pin $sinks {
  set slew [get_property $pin slew_max_rise]
  if {[string is double -strict $slew] && $slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts $report [format "largest clock pin slew %.1f ps at %s" $worst_slew $worst_pin]
close $report
