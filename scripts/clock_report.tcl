set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set design $::env(CLOCK_DESIGN)

# design and libraries
if {[string match *.odb $design]} {
  read_db $design
} else {
  foreach lef $::env(CLOCK_LEFS) {
    read_lef $lef
  }
  read_def $design
}
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}

# constraints with the tree propagated
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which would leave every
# register behind a clock gate without an arrival in scan shift. The case analysis on such
# ports is taken off for this report only; the tree and its delays do not depend on it.
foreach port $::env(CLOCK_RELEASE) {
  unset_case_analysis [get_ports $port]
}

# parasitics
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics spef
} else {
  source $::env(CLOCK_RC)
  estimate_parasitics -placement
  set parasitics placement
}

# sinks: flop clock pins and every clock pin of a block
set sinks [all_registers -edge_triggered -clock_pins]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
    if {[get_property $pin is_clock]} {
      lappend sinks $pin
    }
  }
}

proc tree_root {clock} {
  return [get_full_name [get_property $clock sources]]
}

# Buffers and inverters between a net and its clock port, zero where no tree was built.
# Kept per net, because every sink of a leaf net shares the answer.
set ::tree_depths [dict create]
proc tree_depth {net} {
  set name [get_full_name $net]
  if {[dict exists $::tree_depths $name]} {
    return [dict get $::tree_depths $name]
  }
  set depth 0
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] == 1 && [llength [get_ports -quiet -of_objects $net]] == 0} {
    set cell [get_cells -of_objects $driver]
    set master [get_lib_cells -of_objects $cell]
    if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
      set depth 1
    }
    foreach input [get_pins -of_objects $cell -filter "direction==input"] {
      if {[llength [get_property $input clocks]] > 0} {
        set depth [expr {$depth + [tree_depth [get_nets -of_objects $input]]}]
        break
      }
    }
  }
  dict set ::tree_depths $name $depth
  return $depth
}

# Spare flops have their clock pin on a tie cell, so no clock reaches them.
# They are set aside by name and tie; any other sink without a clock fails.
proc spare_flop {pin} {
  if {![regexp {^spare_\d+_flop/} [get_full_name $pin]]} {
    return 0
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  return [expr {[llength $driver] == 1 && [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]}]
}

set unclocked 0
set shared 0
set spares 0
set rows [dict create]
foreach pin [lsort -unique $sinks] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    if {[spare_flop $pin]} {
      incr spares
    } else {
      incr unclocked
    }
    continue
  }
  if {[llength $clocks] > 1} {
    incr shared
    puts "clock_report_shared $mode $corner [get_full_name $pin] [get_full_name $clocks]"
    continue
  }
  set name [get_full_name $clocks]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
    incr unclocked
    continue
  }
  set direct [expr {[tree_depth [get_nets -of_objects $pin]] == 0}]
  dict lappend rows $name [list $early $late $direct]
}

foreach name [lsort [dict keys $rows]] {
  set clock [get_clocks $name]
  set port [tree_root $clock]
  if {[get_property $clock is_generated]} {
    # the master reaches the generated clock's source cell on one of its inputs
    set masters {}
    set cell [get_cells -of_objects [get_pins $port]]
    foreach input [get_pins -of_objects $cell -filter "direction==input"] {
      foreach master [get_property $input clocks] {
        lappend masters [get_full_name [get_property $master sources]]
      }
    }
    set port [join [lsort -unique $masters] ,]
  }
  set count 0
  set direct 0
  set early_min 1e9
  set late_min 1e9
  set late_max -1e9
  foreach row [dict get $rows $name] {
    lassign $row early late untreed
    incr count
    incr direct $untreed
    set early_min [expr {min($early_min, $early)}]
    set late_min [expr {min($late_min, $late)}]
    set late_max [expr {max($late_max, $late)}]
  }
  puts [format "clock_report %s %s %s %s %d %d %.1f %.1f %.1f" $mode $corner $name $port $count $direct \
    $early_min $late_min $late_max]
}
puts "clock_report_end $mode $corner $parasitics [llength $sinks] $unclocked $shared $spares"
