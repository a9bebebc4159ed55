foreach lib $::env(LIBS) {
  read_liberty $lib
}
if {[info exists ::env(DB)]} {
  read_db $::env(DB)
} elseif {[info exists ::env(DEF)]} {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(DEF)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

switch $::env(CORNER) {
  ss {set checks {setup hold}}
  ff {set checks {hold}}
  default {
    puts "unknown corner $::env(CORNER)"
    exit 1
  }
}

set adders [get_cells * -filter "ref_name =~ FAx1_ASAP7_75t_*"]
if {[llength $adders] == 0} {
  puts "no full adder cells in the design"
  exit 1
}
set adder_pins [get_pins -of_objects $adders]

set report [open $::env(REPORT) w]
puts $report "mode $::env(MODE) corner $::env(CORNER)"
puts $report "adders [llength $adders] pins [llength $adder_pins]"

proc uses_carry_sum_arc {end} {
  set names {}
  foreach point [get_property $end points] {
    lappend names [get_full_name [$point pin]]
  }
  foreach previous [lrange $names 0 end-1] next [lrange $names 1 end] {
    if {[regexp {^(.*)/CON$} $previous -> cell] && $next eq "$cell/SN"} {
      return yes
    }
  }
  return no
}

proc worst_path {min_max args} {
  lindex [find_timing_paths -path_delay $min_max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args] 0
}

proc path_line {check scope arcs end} {
  if {$end eq ""} {
    return [format "%-5s %-7s %-3s none" $check $scope $arcs]
  }
  format "%-5s %-7s %-3s slack %9.2f con_sn %-3s from %s to %s" $check $scope $arcs [expr {[$end slack] * 1e12}] \
    [uses_carry_sum_arc $end] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

proc report_worst {report checks adders adder_pins arcs} {
  foreach check $checks {
    set min_max [expr {$check eq "setup" ? "max" : "min"}]
    puts $report [path_line $check design $arcs [worst_path $min_max]]
    puts $report [path_line $check adder $arcs [worst_path $min_max -through $adder_pins]]

    # A path from the CON of a cell to its own SN can only take the arc
    # between them, because CON depends on every input of the cell. Path ends
    # are freed by the next search, so each is kept as its line.
    set worst_slack ""
    set worst_line [path_line $check con_sn $arcs ""]
    foreach adder $adders {
      set name [get_full_name $adder]
      set end [worst_path $min_max -through [get_pins $name/CON] -through [get_pins $name/SN]]
      if {$end ne "" && ($worst_slack eq "" || [$end slack] < $worst_slack)} {
        set worst_slack [$end slack]
        set worst_line [path_line $check con_sn $arcs $end]
      }
    }
    puts $report $worst_line
  }
}

# library arcs
report_worst $report $checks $adders $adder_pins on

# carry to sum arcs off
set_disable_timing -from CON -to SN $adders
report_worst $report $checks $adders $adder_pins off

puts $report "done"
close $report
