set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [string match "BUF*" [[$inst getMaster] getName]]
}

# Buffers of a tree that drive flop clock pins (plain and scan flops),
# reached from the root net through buffers only, so gated branches are
# never chosen.
proc leaf_buffers {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {DFF|^SDF} [[$inst getMaster] getName]]} {
          lappend leaves [[driver_of $net] getInst]
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $leaves]
}

# SRAM clock pins onto the register tree
# Each pin gets a buffer of its own beside the nearest leaf buffer of its tree,
# fed from the same net, so it sees the flops' insertion delay without loading
# their leaf.
set hung 0
foreach entry $::sram_clock_pins {
  lassign $entry inst iterm root_name
  set root [$block findNet $root_name]
  set leaves [leaf_buffers $root]
  if {[llength $leaves] == 0} {
    error "post_cts: no leaf buffer under $root_name for [$inst getName]"
  }
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }

  set macro_box [$inst getBBox]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMin] - round(3.0 * $dbu)}]
  } else {
    set x [expr {[$macro_box xMax] + round(1.0 * $dbu)}]
  }
  set name "sram_clock_[$inst getId]_[[$iterm getMTerm] getName]"
  set buffer [odb::dbInst_create $block [$nearest getMaster] "${name}_buffer"]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  incr hung
}
global_connect
puts "post_cts: $hung SRAM clock pins hung on the register tree"

# insertion of both trees
# The tree builder balances every sink of clk_scan, which in scan shift drives
# both trees, so it delays clk_scan on its way to the clk_xs scan gate by what
# the core tree is deeper. That builds the clk_xs tree to the core tree's
# insertion in scan shift, and no delay is added below the clk_xs OR cell,
# where it would also set the clk_xs tree apart from the rate mux's own clk_xs
# flops in the rate modes.
proc tree_insertion {root_pin} {
  set root [get_property [get_pins $root_pin] arrival_max_rise]
  set total 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival <= $root} {
      continue
    }
    set clocks {}
    foreach clock [get_property $pin clocks] {
      lappend clocks [get_name $clock]
    }
    if {[string match "*_xs*" $root_pin] != ("clk_xs" in $clocks)} {
      continue
    }
    set total [expr {$total + $arrival - $root}]
    incr count
  }
  return [expr {$total / $count}]
}

estimate_parasitics -placement
puts [format "post_cts: mean insertion below the OR cells, clk_core %.1f ps, clk_xs %.1f ps" \
  [tree_insertion u_rate_mux.u_or/Y] [tree_insertion u_rate_mux.u_or_xs/Y]]
puts [format "post_cts: clk_scan at the core scan gate %.1f ps, at the clk_xs scan gate %.1f ps" \
  [get_property [get_pins u_rate_mux.u_gate_scan/CLK] arrival_max_rise] \
  [get_property [get_pins u_rate_mux.u_gate_xs_scan/CLK] arrival_max_rise]]

# die data inputs
# Each data input's buffer is the library's slowest delay cell, which covers
# the port's hold check at FF and leaves the setup budget at SS with room. The
# check costs 25 ps of derate on both clock paths, because the input delay
# counts from a register's clock pin and no pessimism is removed there.
set swapped 0
foreach bterm [$block getBTerms] {
  if {![regexp {^die\d_data\[} [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      $inst swapMaster [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
      $inst setDoNotTouch 1
      incr swapped
    }
  }
}
puts "post_cts: $swapped die data input buffers made delay cells"

# shift order by clock leaf
source $::env(FLOW_DIR)/scan_reorder.tcl

# timing with the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_CONSTRAINTS)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
