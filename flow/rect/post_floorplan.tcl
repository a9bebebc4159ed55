# The L's steps: notch keep-out, rate mux region, shared ties and the scan swap.
# The rectangle's notch is empty, so the keep-out that they draw holds no area
# and is taken away again.
source $::env(FLOW_DIR)/post_floorplan.tcl

set removed 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] == [$box xMax] || [$box yMin] == [$box yMax]} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] == [$box xMax] || [$box yMin] == [$box yMax]} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
puts "post_floorplan: $removed empty keep-outs of the notch removed"
