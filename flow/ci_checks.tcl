foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL $text"
}

# unmatched names and unconstrained endpoints
if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
  sta::redirect_string_begin
  set status [catch {read_sdc $sdc} message]
  set log [sta::redirect_string_end]
  if {$status} {
    fail "$sdc: read_sdc stopped: $message"
  } else {
    foreach line [split $log "\n"] {
      if {[regexp {not found|does nothing|matches nothing} $line]} {
        fail "$sdc: $line"
      }
    }
    sta::redirect_string_begin
    check_setup -unconstrained_endpoints
    set log [sta::redirect_string_end]
    if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $log -> count]} {
      fail "$sdc: $count unconstrained endpoints"
      sta::redirect_string_begin
      check_setup -verbose -unconstrained_endpoints
      foreach line [lrange [split [sta::redirect_string_end] "\n"] 0 20] {
        puts "  $line"
      }
    }
  }
  puts "checked $sdc"
}

# macro legality
source $::env(FLOORPLAN_SETTINGS)
lassign $::floorplan(notch) notch_x notch_y
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "$name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name leaves the core"
  }
  if {[$box xMax] > round($notch_x * $dbu) && [$box yMax] > round($notch_y * $dbu)} {
    fail "$name reaches into the notch"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
puts "checked [llength $macros] macros"

# supply connections
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open
      if {$open <= 10} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] has no $type net"
      }
    }
  }
}
if {$open > 10} {
  fail "[expr {$open - 10}] more supply pins unconnected"
}
# the grid is judged on the floorplan, because globally placed cells are off their rows
if {[info exists ::env(GRID)]} {
  # M8 and M9 have no resistance in the platform, which stops the grid check, so they get the extraction values
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      fail "$net grid: $message"
    }
  }
}

if {[llength $failures] > 0} {
  puts "ci checks: [llength $failures] failures"
  exit 1
}
puts "ci checks: passed"
