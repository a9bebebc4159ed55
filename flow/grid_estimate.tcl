read_db $::env(DB)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_sdc $::env(SDC)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# diagnosis only: the grid rebuilt from another grid script (PDN_SCRIPT),
# with the signal wires removed so that the new straps and vias are not
# blocked by them
if {[info exists ::env(PDN_SCRIPT)]} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  pdngen -ripup
  source $::env(PDN_SCRIPT)
  pdngen
  if {[info exists ::env(GRID_DEF)]} {
    write_def $::env(GRID_DEF)
  }
}

# layer resistance per square
# The platform gives wire resistance per um (setRC.tcl), so it is scaled by
# each layer's minimum width. M8 and M9 have none there and take M7's
# resistance per square.
set wire_kohm_per_um {M1 7.04175E-02 M2 4.62311E-02 M3 3.63251E-02 M4 2.03083E-02
  M5 1.93005E-02 M6 1.18619E-02 M7 1.25311E-02}
set via_kohm {V1 1.72E-02 V2 1.72E-02 V3 1.72E-02 V4 1.18E-02 V5 1.18E-02 V6 8.20E-03 V7 8.20E-03 V8 6.30E-03}
dict for {name kohm} $wire_kohm_per_um {
  set layer [$tech findLayer $name]
  set width_um [expr {double([$layer getWidth]) / $dbu}]
  $layer setResistance [expr {$kohm * 1000.0 * $width_um}]
}
foreach name {M8 M9} {
  [$tech findLayer $name] setResistance [[$tech findLayer M7] getResistance]
}
dict for {name kohm} $via_kohm {
  [$tech findLayer $name] setResistance [expr {$kohm * 1000.0}]
}

# diagnosis only: layer resistances scaled by RESISTANCE_SCALE (layer factor ...)
if {[info exists ::env(RESISTANCE_SCALE)]} {
  foreach {name factor} $::env(RESISTANCE_SCALE) {
    set layer [$tech findLayer $name]
    $layer setResistance [expr {[$layer getResistance] * $factor}]
  }
}

# Instance power is either sign-off's per-instance power (POWER_TSV, the
# instances table of its power check, with SRAM_EXTRA_MW added to each SRAM
# of that master, as sign-off adds the locked figures), or the SRAMs alone
# at the specification's power.
set sram_mw {fakeram_256x64 3.0 fakeregfile_128x64 2.0 fakeregfile_64x64 1.5}
set srams 0
if {[info exists ::env(POWER_TSV)]} {
  set extra_mw [expr {[info exists ::env(SRAM_EXTRA_MW)] ? $::env(SRAM_EXTRA_MW) : {}}]
  set odb_names [dict create]
  foreach inst [$block getInsts] {
    dict set odb_names [string map {\\ {}} [$inst getName]] [$inst getName]
  }
  set table [open $::env(POWER_TSV)]
  gets $table
  set total 0.0
  while {[gets $table line] >= 0} {
    lassign [split $line \t] name master - - - watts
    if {![dict exists $odb_names $name]} {
      error "grid_estimate: $name of $::env(POWER_TSV) is not in the layout"
    }
    if {[dict exists $sram_mw $master]} {
      incr srams
      if {[dict exists $extra_mw $master]} {
        set watts [expr {$watts + [dict get $extra_mw $master] / 1000.0}]
      }
    }
    if {$watts > 0} {
      set_pdnsim_inst_power -inst [dict get $odb_names $name] -power $watts
    }
    set total [expr {$total + $watts}]
  }
  close $table
  set power_note [format "instance power of %s, %.1f mW" [file tail $::env(POWER_TSV)] [expr {$total * 1000}]]
} else {
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $sram_mw $master]} {
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $sram_mw $master] / 1000.0}]
      incr srams
    }
  }
  set power_note "SRAMs at the specification's power"
}
if {$srams != 12} {
  error "grid_estimate: $srams SRAMs found, not 12"
}

# feed points of the sign-off configuration
set config [open $::env(CONFIG)]
set text [read $config]
close $config
set report [open $::env(REPORT) w]
puts $report "static drop estimate of [file tail $::env(DB)], $power_note"
if {[info exists ::env(RESISTANCE_SCALE)]} {
  puts $report "layer resistances scaled: $::env(RESISTANCE_SCALE)"
}
foreach net {VDD VSS} {
  if {![regexp -line "^sources\\.$net = (.*)\$" $text -> list]} {
    error "grid_estimate: no sources.$net in $::env(CONFIG)"
  }
  set points [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $list]
  if {[llength $points] == 0} {
    error "grid_estimate: no M9 points in sources.$net"
  }
  set vsrc [open $::env(WORK)/$net.vsrc w]
  set volts [expr {$net eq "VDD" ? 0.7 : 0.0}]
  foreach {all x y} $points {
    puts $vsrc "$x, $y, 1.92, $volts"
  }
  close $vsrc
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc $::env(WORK)/$net.vsrc -voltage_file $::env(WORK)/$net.voltage.csv
  set worst 0.0
  set csv [open $::env(WORK)/$net.voltage.csv]
  gets $csv
  while {[gets $csv line] >= 0} {
    set voltage [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? 0.7 - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst $drop
      set where [lrange [split $line ,] 0 0]
    }
  }
  close $csv
  puts $report [format "%s: %d feed points, worst drop %.1f mV (%.2f%% of 0.7 V) at %s" \
    $net [expr {[llength $points] / 3}] [expr {$worst * 1000}] [expr {$worst / 0.7 * 100}] $where]
}
close $report
