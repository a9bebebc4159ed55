read_db $::env(DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# timing of the start, rate A at ss
read_liberty $::env(SLOW_LIBS)
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/rate_a.sdc
read_spef $::env(SPEF)
report_worst_slack -max
report_worst_slack -min

proc master {name} {
  set found [$::db findMaster $name]
  if {$found eq "NULL"} {
    error "eco: no cell $name"
  }
  return $found
}

proc add_cell {cell name location pins} {
  set inst [odb::dbInst_create $::block [master $cell] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  lappend ::added $inst
  return $inst
}

proc add_net {name like} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType [$like getSigType]
  if {[$like getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule [$like getNonDefaultRule]
  }
  return $net
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

# held cells
# Every cell of the start keeps its place. Only the cells made here are
# legalized, and fill is placed again after routing.
remove_fillers
global_route -start_incremental
set added {}
set removed {}

# full adders
# The adder's carry to sum arc starts at an output pin, which the timing
# model writer leaves out of the hand-off views. An inverting majority gate
# gives the carry, two exclusive-or gates the sum, and the input that arrives
# last takes the second exclusive-or alone. The inverting majority gate is one
# of the weak cells that synthesis and repair may not use, but it is the
# adder's own carry stage, and a majority gate with an inverter after it lost
# 10 ps on the worst path.
set adders {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![regexp {^FAx1_ASAP7_75t_(L|R|SL)$} $cell -> vt]} {
    continue
  }
  set name [$inst getName]
  set inputs {}
  foreach pin {A B CI} {
    set arrival [get_property [get_pins $name/$pin] arrival_max_rise]
    set arrival [expr {max($arrival, [get_property [get_pins $name/$pin] arrival_max_fall])}]
    lappend inputs [list [pin_net $inst $pin] $arrival]
  }
  lappend adders [list $inst $vt [lsort -real -index 1 $inputs]]
}

foreach adder $adders {
  lassign $adder inst vt inputs
  set name [$inst getName]
  set location [$inst getLocation]
  lassign [lmap input $inputs {lindex $input 0}] early middle late
  set carry [pin_net $inst CON]
  set sum [pin_net $inst SN]
  puts "eco: $name last input [$late getName] at [format %.1f [lindex $inputs end 1]] ps"
  lappend removed $name
  odb::dbInst_destroy $inst

  if {$carry ne "NULL"} {
    add_cell MAJIxp5_ASAP7_75t_$vt ${name}_carry $location [list A $early B $middle C $late Y $carry]
  }
  if {$sum ne "NULL"} {
    set half [add_net ${name}_partial_sum $sum]
    add_cell XOR2x1_ASAP7_75t_$vt ${name}_half_sum $location [list A $early B $middle Y $half]
    add_cell XNOR2x1_ASAP7_75t_$vt ${name}_sum $location [list A $half B $late Y $sum]
  }
}
puts "eco: [llength $removed] full adders replaced"

# rate mux output
# The three-input OR gives way to two-input ORs with clk_a's gate alone on
# the last one, as the patched wrapper has it. The cells stay untouchable, as
# every cell of the wrapper is.
set or [$block findInst u_rate_mux.u_or]
set gclk_a [pin_net $or A]
set gclk_b [pin_net $or B]
set gclk_scan [pin_net $or C]
set clk_core [pin_net $or Y]
set location [$or getLocation]
lappend removed [$or getName]
$or setDoNotTouch 0
odb::dbInst_destroy $or

set gclk_b_scan [add_net u_rate_mux.gclk_b_scan $gclk_b]
set or_b_scan [add_cell OR2x2_ASAP7_75t_SL u_rate_mux.u_or_b_scan $location [list A $gclk_b B $gclk_scan Y $gclk_b_scan]]
set or [add_cell OR2x6_ASAP7_75t_SL u_rate_mux.u_or $location [list A $gclk_b_scan B $gclk_a Y $clk_core]]
$or_b_scan setDoNotTouch 1
$or setDoNotTouch 1

# legalize the new cells alone
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

foreach inst $added {
  lassign [$inst getLocation] x y
  puts "eco: [$inst getName] [[$inst getMaster] getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}
puts "eco: [llength $added] cells added, [llength $removed] removed"
set list [open $::env(CHANGES) w]
foreach name $removed {
  puts $list "removed $name"
}
foreach inst $added {
  puts $list "added [$inst getName] [[$inst getMaster] getName]"
}
close $list

# wires of every net on a new cell are drawn again
set changed [dict create]
foreach inst $added {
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
puts "eco: [dict size $changed] nets routed again"
global_route -end_incremental

# routing and fill
detailed_route -droute_end_iter 20
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(OUT_DB)
