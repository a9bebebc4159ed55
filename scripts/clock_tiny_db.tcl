set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(OUT)
file mkdir $out

# netlist: the rate mux cells, two register groups and one two-clock SRAM
set core_flops 48
set xs_flops 16
set netlist [open $out/clock_tiny.v w]
puts $netlist "module clock_tiny (clk_a, clk_b, clk_xs, clk_scan, a_on, b_on, scan_on, xs_on, scan_en, d, q);"
puts $netlist "  input clk_a, clk_b, clk_xs, clk_scan, a_on, b_on, scan_on, xs_on, scan_en, d;"
puts $netlist "  output q;"
puts $netlist "  wire gclk_a, gclk_b, gclk_scan, gclk_b_scan, clk_core, gclk_xs, gclk_xs_scan, clk_xs_tree;"
puts $netlist "  wire \[$core_flops:0\] core_q;"
puts $netlist "  wire \[$xs_flops:0\] xs_q;"
puts $netlist "  ICGx1_ASAP7_75t_L \\u_rate_mux.u_gate_a  (.CLK(clk_a), .ENA(a_on), .SE(1'b0), .GCLK(gclk_a));"
puts $netlist "  ICGx1_ASAP7_75t_L \\u_rate_mux.u_gate_b  (.CLK(clk_b), .ENA(b_on), .SE(1'b0), .GCLK(gclk_b));"
puts $netlist "  ICGx1_ASAP7_75t_L \\u_rate_mux.u_gate_scan  (.CLK(clk_scan), .ENA(scan_on), .SE(scan_en), .GCLK(gclk_scan));"
puts $netlist "  OR2x2_ASAP7_75t_L \\u_rate_mux.u_or_b_scan  (.A(gclk_b), .B(gclk_scan), .Y(gclk_b_scan));"
puts $netlist "  OR2x6_ASAP7_75t_L \\u_rate_mux.u_or  (.A(gclk_b_scan), .B(gclk_a), .Y(clk_core));"
puts $netlist "  ICGx1_ASAP7_75t_L \\u_rate_mux.u_gate_xs  (.CLK(clk_xs), .ENA(xs_on), .SE(1'b0), .GCLK(gclk_xs));"
puts $netlist "  ICGx1_ASAP7_75t_L \\u_rate_mux.u_gate_xs_scan  (.CLK(clk_scan), .ENA(scan_on), .SE(scan_en), .GCLK(gclk_xs_scan));"
puts $netlist "  OR2x2_ASAP7_75t_L \\u_rate_mux.u_or_xs  (.A(gclk_xs), .B(gclk_xs_scan), .Y(clk_xs_tree));"
puts $netlist "  assign core_q\[0\] = d;"
for {set i 0} {$i < $core_flops} {incr i} {
  puts $netlist "  DFFHQNx1_ASAP7_75t_R core_reg_$i (.CLK(clk_core), .D(core_q\[$i\]), .QN(core_q\[[expr {$i + 1}]\]));"
}
puts $netlist "  assign xs_q\[0\] = core_q\[$core_flops\];"
for {set i 0} {$i < $xs_flops} {incr i} {
  puts $netlist "  DFFHQNx1_ASAP7_75t_R xs_reg_$i (.CLK(clk_xs_tree), .D(xs_q\[$i\]), .QN(xs_q\[[expr {$i + 1}]\]));"
}
puts $netlist "  fakeregfile_64x64 u_fifo_ram (.wclk(clk_core), .rclk(clk_xs_tree), .wen_in(d), .ren_in(d));"
puts $netlist "  assign q = xs_q\[$xs_flops\];"
puts $netlist "endmodule"
close $netlist

# constraints for the tree build, in ps
set sdc [open $out/clock_tiny_cts.sdc w]
puts $sdc "create_clock -name clk_a -period 1000 \[get_ports clk_a\]"
puts $sdc "create_clock -name clk_xs -period 888.9 \[get_ports clk_xs\]"
close $sdc

# mode constraints for the report: rate A, rate B and a bad one that keeps clocks ideal
foreach {mode port period} {rate_a clk_a 1000 rate_b clk_b 1333.3} {
  set sdc [open $out/$mode.sdc w]
  puts $sdc "create_clock -name $port -period $period \[get_ports $port\]"
  puts $sdc "create_clock -name clk_xs -period 888.9 \[get_ports clk_xs\]"
  puts $sdc "create_generated_clock -name clk_core -source \[get_ports $port\] -master_clock $port -divide_by 1 -combinational \[get_pins u_rate_mux.u_or/Y\]"
  puts $sdc "if {\[info exists ::clock_tree_built\] && \$::clock_tree_built} { set_propagated_clock \[all_clocks\] }"
  close $sdc
}

# libraries and design
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{RVT,LVT}_SS_nldm_*.lib*] {
  if {![string match *FAKE* $lib]} { read_liberty $lib }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_verilog $out/clock_tiny.v
link_design clock_tiny
read_sdc $out/clock_tiny_cts.sdc

# floorplan and placement
initialize_floorplan -die_area {0 0 60 60} -core_area {3 3 57 57} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
place_macro -macro_name u_fifo_ram -location {40 16} -orientation R0
source $platform/setRC.tcl
global_placement -density 0.4 -skip_io
detailed_placement
write_def $out/clock_tiny_placed.def

# tree below both mux outputs
clock_tree_synthesis -root_buf BUFx4_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R} \
  -clk_nets {clk_core clk_xs_tree}
detailed_placement
write_def $out/clock_tiny_cts.def

# a copy with eight buffers in front of one flop, which the skew limit must catch
set block [ord::get_db_block]
set flop [$block findInst core_reg_0]
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
set location [$flop getLocation]
$clock_pin disconnect
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
for {set i 0} {$i < 8} {incr i} {
  set buffer [odb::dbInst_create $block $buffer_master skew_buffer_$i]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block skew_net_$i]
  [$buffer findITerm Y] connect $net
  $buffer setLocation [lindex $location 0] [lindex $location 1]
  $buffer setPlacementStatus PLACED
}
$clock_pin connect $net
detailed_placement
write_def $out/clock_tiny_skewed.def
