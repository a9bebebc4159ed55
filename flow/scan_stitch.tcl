set block [ord::get_db_block]
set core_chains 15
set row_band 6.0

# clock tree of a register
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {$name eq "u_rate_mux.u_or"} {
      return core
    }
    if {$name eq "u_rate_mux.u_or_xs"} {
      return xs
    }
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set iterm $next
  }
  return ""
}

# serpentine order over bands of rows
proc serpentine {insts band} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / ($band * $dbu))}]
    set key [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

set domains [dict create core {} xs {}]
set unknown {}
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    lappend unknown [$inst getName]
    continue
  }
  dict lappend domains $root $inst
}
if {[llength $unknown] > 0} {
  error "scan stitch: no clk_core or clk_xs root for [llength $unknown] scan flops, such as [lindex $unknown 0]"
}

# chains
set core_flops [serpentine [dict get $domains core] $row_band]
set per_chain [expr {int(ceil([llength $core_flops] / double($core_chains)))}]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend chains [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
}
lappend chains [serpentine [dict get $domains xs] $row_band]

# The scan outputs are tied low in the source. Whatever drove a port only
# there, a buffer and its tie cell, goes with its last load.
proc sweep_dead {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  set inputs {}
  if {$driver ne ""} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    sweep_dead $input
  }
}

proc release_port {bterm} {
  set net [$bterm getNet]
  $bterm disconnect
  sweep_dead $net
}

set record [open $::env(SCAN_CHAINS_FILE) w]
set index 0
foreach flops $chains {
  if {[llength $flops] == 0} {
    error "scan stitch: chain $index is empty"
  }
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set previous [$scan_in getNet]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
      [$inst findITerm QN] connect $previous
    }
  }
  # each scan output gets a buffer of its own beside the last flop
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  release_port $scan_out
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] "scan_out_buffer_$index"]
  set port_net [odb::dbNet_create $block "scan_out\[$index\]"]
  if {$port_net eq "NULL"} {
    error "scan stitch: a net named scan_out\[$index\] is left from the source"
  }
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  $scan_out connect $port_net
  $buffer setLocation {*}[[lindex $flops end] getLocation]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  puts $record "chain $index [expr {$index < $core_chains ? "clk_core" : "clk_xs"}] [llength $flops]"
  foreach inst $flops {
    puts $record "  [$inst getName]"
  }
  incr index
}
close $record
global_connect
puts "scan stitch: [llength $core_flops] flops on $core_chains clk_core chains, [llength [lindex $chains end]] on clk_xs"
