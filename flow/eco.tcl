read_db $::env(DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set block [ord::get_db_block]

# clk_a's root buffer
# Its RVT twin falls about 1 ps less behind its rise at SS than the tree's
# SLVT root, which evens clk_core's phases at the rate mux output. Every Vt of
# a cell has the same footprint and pins, so no wire changes, and the round's
# repair sees the new delays. clk_scan's way to the core tree keeps its SLVT
# roots.
set root [$block findInst clkbuf_0_clk_a]
set from [[$root getMaster] getName]
$root swapMaster [[ord::get_db] findMaster [regsub {_(L|SL)$} $from _R]]
puts "eco: clkbuf_0_clk_a $from -> [[$root getMaster] getName]"

# libraries and parasitics
read_liberty $::env(SLOW_LIBS)
read_liberty $::env(FAST_LIBS)
read_spef -name routed $::env(SPEF)
set_dont_use $::env(DONT_USE_CELLS)

# every mode at ss and ff
# The flow repairs the flow's constraints only. The round here times each
# sign-off mode, so that misses of scan shift (port hold on clk_scan) and of
# rate B are seen too.
set ::clock_tree_built 1
foreach mode $::env(MODES) {
  set_mode $mode
  read_sdc -mode $mode $::env(SDC_DIR)/$mode.sdc
}
foreach mode $::env(MODES) {
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIBS) -spef routed
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIBS) -spef routed
}
report_worst_slack -max
report_worst_slack -min

# cells as they stand
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# hold repair
# Setup is reported and not repaired here. Hold repair takes the wires off the
# nets that it changes, and the extracted parasitics then no longer time them.
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement
check_placement

# Wires of every net on a new, resized or moved cell are removed, so the router
# draws them again.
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
puts "eco: [dict size $changed] nets routed again"
global_route -end_incremental

# routing and fill
detailed_route -droute_end_iter 20
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(OUT_DB)
