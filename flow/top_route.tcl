# Route a top level to the hand-off LEF of the block.
# The top holds the block alone, placed MARGIN um inside a die of its own,
# and one top port for each signal pin of the block. The router must reach
# every pin from outside through the channels that the abstract leaves open,
# with no violations and no open net. Supply pins are left to the top's grid.
#
# Inputs (environment): TECH_LEF, SITE_LEF (for the rows), BLOCK_LEF,
# BLOCK (the macro's name), MARGIN (um, a multiple of every layer's pitch so
# that the block's pins stay on the top's tracks), TRACKS (the kit's track
# settings), REPORT, WORK.

foreach var {TECH_LEF SITE_LEF BLOCK_LEF BLOCK MARGIN TRACKS REPORT WORK} {
  if {![info exists ::env($var)]} {
    puts "top_route: $var is not set"
    exit 1
  }
}

read_lef $::env(TECH_LEF)
read_lef $::env(SITE_LEF)
read_lef $::env(BLOCK_LEF)

set db [ord::get_db]
set master [$db findMaster $::env(BLOCK)]
if {$master eq "NULL"} {
  puts "top_route: no macro $::env(BLOCK) in $::env(BLOCK_LEF)"
  exit 1
}

set chip [odb::dbChip_create $db]
set block [odb::dbBlock_create $chip top]
set inst [odb::dbInst_create $block $master u_block]

# one net and one top port per signal pin
set signals 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set net [odb::dbNet_create $block $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType [$mterm getIoType]
  [$inst findITerm $name] connect $net
  incr signals
}
if {$signals == 0} {
  puts "top_route: the macro has no signal pins"
  exit 1
}

# die and block placement
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round($::env(MARGIN) * $dbu)}]
set width [expr {[$master getWidth] + 2 * $margin}]
set height [expr {[$master getHeight] + 2 * $margin}]
set um [expr {1.0 / $dbu}]
initialize_floorplan -die_area [list 0 0 [expr {$width * $um}] [expr {$height * $um}]] \
  -core_area [list 0 0 [expr {$width * $um}] [expr {$height * $um}]] -site asap7sc7p5t
source $::env(TRACKS)
$inst setOrigin $margin $margin
$inst setOrient R0
$inst setPlacementStatus FIRM

# top ports on the die edge nearest the block's pins
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks

set_routing_layers -signal M2-M7
global_route -allow_congestion -verbose
detailed_route -output_drc $::env(WORK)/drc.rpt -droute_end_iter 20 -verbose 0

# result: violations in the router's report, nets left open
set violations 0
if {[file exists $::env(WORK)/drc.rpt]} {
  set input [open $::env(WORK)/drc.rpt]
  foreach line [split [read $input] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $input
} else {
  puts "top_route: the router wrote no violation report"
  exit 1
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
write_def $::env(WORK)/top.def
set routed [design_is_routed -verbose]

set output [open $::env(REPORT) w]
puts $output "block $::env(BLOCK), [format %.3f [expr {[$master getWidth] * $um}]] x [format %.3f [expr {[$master getHeight] * $um}]] um,\
  placed $::env(MARGIN) um inside a die of [format %.3f [expr {$width * $um}]] x [format %.3f [expr {$height * $um}]] um"
puts $output "signal pins $signals, nets without wires $unrouted, all nets routed [expr {$routed ? "yes" : "no"}],\
  violations after detailed routing $violations"
set verdict [expr {$unrouted == 0 && $routed && $violations == 0 ? "PASS" : "FAIL"}]
puts $output "$verdict top route"
close $output
puts "top_route: $verdict ($signals signal pins, $unrouted without wires, $violations violations)"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
