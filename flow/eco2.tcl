# DROP_PORTS on the spare cells of layout L23
# Every cell stays in place: spare inputs are taken off their ties and joined
# to the register block's nets. The nets that change are listed for the
# routing session, which draws them on M2 to M5 only.
read_db $::env(DB)
set block [ord::get_db_block]

# nets of the released netlist that the patch reads, with their drivers
# The read data nets are the read mux outputs ahead of the two response
# entries. Bit 0 is true, and bits 1 to 7 are complemented there.
set taps {
  drop_0      _24217_  _45394_                          Y
  drop_1      _28629_  _49806_                          Y
  drop_2      _28630_  _49807_                          Y
  drop_3      _28621_  _49798_                          Y
  drop_4      _28623_  _49800_                          Y
  drop_5      _28622_  _49799_                          Y
  drop_6      _28627_  _49804_                          Y
  drop_7      _28626_  _49803_                          Y
  wdata_n_0   _08891_  {u_regs.access[16]$_DFFE_PP_}    QN
  wdata_n_1   _08892_  {u_regs.access[17]$_DFFE_PP_}    QN
  wdata_n_2   _08893_  {u_regs.access[18]$_DFFE_PP_}    QN
  wdata_n_3   _08894_  {u_regs.access[19]$_DFFE_PP_}    QN
  wdata_n_4   _08895_  {u_regs.access[20]$_DFFE_PP_}    QN
  wdata_n_5   _08896_  {u_regs.access[21]$_DFFE_PP_}    QN
  wdata_n_6   _08897_  {u_regs.access[22]$_DFFE_PP_}    QN
  wdata_n_7   _08898_  {u_regs.access[23]$_DFFE_PP_}    QN
  addr_n_2    _08925_  {u_regs.access[50]$_DFFE_PP_}    QN
  addr_n_3    _08926_  {u_regs.access[51]$_DFFE_PP_}    QN
  addr_n_4    _08927_  {u_regs.access[52]$_DFFE_PP_}    QN
  addr_n_5    _08928_  {u_regs.access[53]$_DFFE_PP_}    QN
  addr_n_6    _08929_  {u_regs.access[54]$_DFFE_PP_}    QN
  addr_n_7    _08930_  {u_regs.access[55]$_DFFE_PP_}    QN
  write_n     _08931_  {u_regs.access[56]$_DFFE_PP_}    QN
  valid_n     _10368_  {u_regs.access_valid$_SDFF_PP0_} QN
  reset_n     _19083_  _40260_                          Y
  read_0      _23377_  _44554_                          Y
  read_n_1    _23415_  _44592_                          Y
  read_n_2    _23425_  _44602_                          Y
  read_n_3    _23434_  _44611_                          Y
  read_n_4    _23443_  _44620_                          Y
  read_n_5    _23452_  _44629_                          Y
  read_n_6    _23461_  _44638_                          Y
  read_n_7    _23470_  _44647_                          Y
}
set net_of [dict create]
foreach {role name driver pin} $taps {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco2: net $name ($role) not found"
  }
  set iterm [[$block findInst $driver] findITerm $pin]
  if {[$iterm getNet] ne $net} {
    error "eco2: $name ($role) is not driven by $driver/$pin"
  }
  dict set net_of $role $net
}

# spare cells taken, by bit: flag flop, its inverter, the write data
# inverter, the clear NAND, the hold AOI, the reset NOR, and the read AOI and
# inverter
# The cells are those that give the least wire, the drop nets weighted six
# times, because they lie on the drop counter's paths.
set bits {
  0 spare_24_flop spare_24_inv_b spare_24_inv_a spare_24_nand2 spare_24_aoi spare_24_nor2 spare_7_aoi  spare_7_inv_b
  1 spare_30_flop spare_30_inv_a spare_30_inv_b spare_30_nand2 spare_30_aoi spare_30_nor2 spare_31_aoi spare_25_inv_b
  2 spare_16_flop spare_16_inv_b spare_16_inv_a spare_16_nand2 spare_16_aoi spare_16_nor2 spare_8_aoi  spare_8_inv_b
  3 spare_25_flop spare_25_inv_a spare_18_inv_b spare_25_nand2 spare_25_aoi spare_25_nor2 spare_19_aoi spare_14_inv_a
  4 spare_23_flop spare_23_inv_a spare_23_inv_b spare_23_nand2 spare_23_aoi spare_23_nor2 spare_18_aoi spare_13_inv_b
  5 spare_17_flop spare_17_inv_b spare_17_inv_a spare_17_nand2 spare_17_aoi spare_17_nor2 spare_13_aoi spare_8_inv_a
  6 spare_11_flop spare_11_inv_a spare_11_inv_b spare_11_nand2 spare_11_aoi spare_11_nor2 spare_9_aoi  spare_9_inv_a
  7 spare_12_flop spare_12_inv_b spare_12_inv_a spare_12_nand2 spare_12_aoi spare_12_nor2 spare_14_aoi spare_14_inv_b
}

# address and write decode, and the reset
set decode {
  spare_7_nor2   {A addr_n_6  B addr_n_4}   Y addr_64
  spare_8_nand2  {A addr_n_7  B addr_n_5}   Y addr_75_n
  spare_13_nand2 {A addr_n_3  B addr_n_2}   Y addr_32_n
  spare_8_nor2   {A addr_75_n B addr_32_n}  Y addr_low
  spare_7_nand2  {A addr_64   B addr_low}   Y select_n
  spare_7_inv_a  {A select_n}               Y select
  spare_18_nor2  {A valid_n   B write_n}    Y write
  spare_18_nand2 {A select    B write}      Y clear_n
  spare_18_inv_a {A clear_n}                Y clear
  spare_13_inv_a {A reset_n}                Y reset
}

set tie_nets [dict create]
set new_nets [dict create]
set branches [dict create]
proc net_for {role} {
  global net_of block new_nets
  if {![dict exists $net_of $role]} {
    set net [odb::dbNet_create $block drop_ports_$role]
    dict set net_of $role $net
    dict set new_nets [$net getName] 1
  }
  return [dict get $net_of $role]
}
proc join_pin {inst_name pin role} {
  global block tie_nets new_nets branches
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco2: no cell $inst_name"
  }
  # an AOI22 serves as an AOI21, its B2 left on the tie
  if {$pin eq "B" && [[$inst getMaster] getName] eq "AOI22x1_ASAP7_75t_L"} {
    set pin B1
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  # spares and their ties are dont_touch against repair
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    if {![string match spare_* [$old getName]]} {
      error "eco2: $inst_name/$pin is on [$old getName], not on a spare tie"
    }
    dict set tie_nets [$old getName] 1
    $old setDoNotTouch 0
    $iterm disconnect
  }
  set net [net_for $role]
  if {![dict exists $new_nets [$net getName]]} {
    dict lappend branches [$net getName] [list $inst_name $pin]
  }
  $iterm connect $net
}

foreach {inst pins out role} $decode {
  foreach {pin input} $pins {
    join_pin $inst $pin $input
  }
  join_pin $inst $out $role
}

# each bit: the flag flop and its next state
#   next = !reset & (drop | q & !(clear & wdata))
foreach {bit flop q_inverter data_inverter clear_gate hold_gate reset_gate read_gate read_inverter} $bits {
  join_pin $data_inverter A wdata_n_$bit
  join_pin $data_inverter Y wdata_$bit
  join_pin $clear_gate A clear
  join_pin $clear_gate B wdata_$bit
  join_pin $clear_gate Y keep_n_$bit
  join_pin $flop QN q_n_$bit
  join_pin $q_inverter A q_n_$bit
  join_pin $q_inverter Y q_$bit
  join_pin $hold_gate A1 q_$bit
  join_pin $hold_gate A2 keep_n_$bit
  join_pin $hold_gate B drop_$bit
  join_pin $hold_gate Y hold_n_$bit
  join_pin $reset_gate A hold_n_$bit
  join_pin $reset_gate B reset
  join_pin $reset_gate Y next_$bit
  join_pin $flop D next_$bit
}

# each bit: the read mux, for word address 0x14
#   bit 0 (true):               read = read | select & q
#   bits 1 to 7 (complemented): read_n = read_n & !(select & q)
# The loads of the read net, the two response entries' muxes, move to the
# patch's output.
foreach {bit flop q_inverter data_inverter clear_gate hold_gate reset_gate read_gate read_inverter} $bits {
  if {$bit == 0} {
    set old [dict get $net_of read_0]
    set out_role read_or_0
  } else {
    set old [dict get $net_of read_n_$bit]
    set out_role read_or_n_$bit
  }
  set moved 0
  foreach iterm [$old getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect [net_for $out_role]
      incr moved
    }
  }
  if {$moved != 2} {
    error "eco2: $moved loads moved from [$old getName], not 2"
  }
  dict set new_nets [$old getName] 1
  if {$bit == 0} {
    join_pin $read_gate A1 select
    join_pin $read_gate A2 q_$bit
    join_pin $read_gate B read_0
    join_pin $read_gate Y read_or_n_0
    join_pin $read_inverter A read_or_n_0
    join_pin $read_inverter Y read_or_0
  } else {
    join_pin $read_inverter A read_n_$bit
    join_pin $read_inverter Y read_$bit
    join_pin $read_gate A1 select
    join_pin $read_gate A2 q_$bit
    join_pin $read_gate B read_$bit
    join_pin $read_gate Y read_or_n_$bit
  }
}

# clocks
# Each flag flop takes the nearest sink of an ungated clk_core leaf, the tree
# that clocks the drop counter, one flop a leaf. Before the tree is built,
# the flops join the drop counter's clock net.
set counter_leaf [[[$block findInst {u_regs.drop_count[0]$_SDFF_PP0_}] findITerm CLK] getNet]
set leaves {}
if {[regexp {^clknet_leaf_.*(__[0-9]+_)$} [$counter_leaf getName] all root_suffix]} {
  foreach net [$block getNets] {
    if {[string match "clknet_leaf_*$root_suffix" [$net getName]]} {
      lappend leaves $net
    }
  }
}
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
foreach {bit flop_name q_inverter data_inverter clear_gate hold_gate reset_gate read_gate read_inverter} $bits {
  set flop [$block findInst $flop_name]
  if {$leaves eq ""} {
    dict set net_of clock_$bit $counter_leaf
    join_pin $flop_name CLK clock_$bit
    continue
  }
  set best ""
  foreach leaf $leaves {
    if {[dict exists $branches [$leaf getName]]} {
      continue
    }
    foreach iterm [$leaf getITerms] {
      if {[$iterm isInputSignal]} {
        set gap [distance $flop [$iterm getInst]]
        if {$best eq "" || $gap < [lindex $best 0]} {
          set best [list $gap $leaf]
        }
      }
    }
  }
  dict set net_of clock_$bit [lindex $best 1]
  join_pin $flop_name CLK clock_$bit
  puts [format "eco2: bit %d flop %s on %s, %.1f um from its nearest sink" $bit $flop_name \
    [[lindex $best 1] getName] [expr {[lindex $best 0] / 1000.0}]]
}

# route list and the wires taken off
set list [open $::env(ROUTE_LIST) w]
set routed 0
foreach name [lsort [concat [dict keys $new_nets] [dict keys $tie_nets]]] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    puts $list [list $name full]
    incr routed
  }
}
dict for {name pins} $branches {
  if {[llength $pins] != 1} {
    puts "eco2: $name gains [llength $pins] pins, which the routing session does not take"
    set unroutable 1
    continue
  }
  set pin [lindex $pins 0]
  set net [$block findNet $name]
  set new_inst [$block findInst [lindex $pin 0]]
  set best ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $new_inst} {
      continue
    }
    set gap [distance $new_inst $inst]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap [$inst getName] [[$iterm getMTerm] getName]]
    }
  }
  puts $list [list $name branch {*}$pin {*}[lrange $best 1 2]]
}
close $list
puts "eco2: [dict size $new_nets] new or rewired nets, [dict size $tie_nets] tie nets, $routed routed whole, [dict size $branches] branches"

# A placed database is patched for the equivalence job alone. Its netlist
# names each flag flop after its register, because the equivalence checker
# pairs registers by name.
if {[info exists ::env(NETLIST)]} {
  foreach {bit flop q_inverter data_inverter clear_gate hold_gate reset_gate read_gate read_inverter} $bits {
    [$block findInst $flop] rename "u_regs.drop_ports\[$bit\]\$_SDFF_PP0_"
  }
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
}
if {[info exists unroutable] && [info exists ::env(OUT_DEF)]} {
  error "eco2: a net gains more than one pin"
}
if {[info exists ::env(OUT_DEF)]} {
  write_def $::env(OUT_DEF)
}
