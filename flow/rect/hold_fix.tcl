read_db $::env(DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set block [ord::get_db_block]

# Endpoints short of the margin, and the setup slack of each, come from
# sessions of one mode and one corner each (HOLD_LISTS at ff, SETUP_LISTS at
# ss). One session over every mode read a scan-in path 4 ps worse than a
# session of scan shift alone.
proc read_lists {pattern} {
  set slacks [dict create]
  foreach file [glob $pattern] {
    set handle [open $file]
    set lines [split [string trim [read $handle]] "\n"]
    close $handle
    if {[lindex $lines end] ne "done"} {
      error "hold fix: $file is incomplete"
    }
    foreach line [lrange $lines 0 end-1] {
      lassign $line pin slack
      if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
        dict set slacks $pin $slack
      }
    }
  }
  return $slacks
}
read_liberty $::env(FAST_LIBS)
set margin $::env(ECO_HOLD_MARGIN)
set delay_cell $::env(HOLD_CELL)
set short [read_lists $::env(HOLD_LISTS)]
set setup_slacks [read_lists $::env(SETUP_LISTS)]

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
set index 0
set dbu [$block getDbUnitsPerMicron]
dict for {pin slack} $short {
  set count [expr {int(ceil(($margin - $slack) / 10.0))}]

  # A pin whose setup slack at ss could not take twice the cells' delay there
  # is left as it is and reported.
  set setup [dict get $setup_slacks $pin]
  if {$setup < 2 * 30.0 * $count} {
    puts [format "hold fix: %s at %.1f ps left, setup slack %.1f ps" $pin $slack $setup]
    continue
  }
  set load [$block findITerm $pin]
  if {$load eq "NULL"} {
    error "hold fix: no pin $pin"
  }
  lassign [[$load getInst] getLocation] x y
  for {set cell 0} {$cell < $count} {incr cell} {
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pin] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name hold_fix_${index} -net_name hold_fix_net_${index}
    incr index
  }
  puts [format "hold fix: %s at %.1f ps, %d x %s" $pin $slack $count $delay_cell]
}
puts "hold fix: [dict size $short] endpoints, $index cells"
detailed_placement
check_placement

# Wires of every net on a new or moved cell are removed, so the router draws them again.
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "hold fix: [dict size $changed] nets routed again"
global_route -end_incremental

# routing and fill
detailed_route -droute_end_iter 20
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(OUT_DB)
