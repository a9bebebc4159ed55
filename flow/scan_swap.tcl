set block [ord::get_db_block]
set db [ord::get_db]

# A synchronizer is found by its first stage, a register named meta.
proc synchronizer_paths {block} {
  set paths {}
  foreach inst [$block getInsts] {
    if {[regexp {^(.*)\.meta(\\?\[\d+\\?\])?\$} [$inst getName] -> path]} {
      dict set paths $path 1
    }
  }
  return [dict keys $paths]
}

proc scan_excluded {name synchronizers} {
  if {[string match "u_rate_mux.*" $name] || [string match "u_reset_ctrl.*" $name]} {
    return 1
  }
  foreach path $synchronizers {
    if {[string first "$path." $name] == 0} {
      return 1
    }
  }
  return 0
}

# swap to SDFH
set scan_enable [[$block findBTerm scan_en] getNet]
set synchronizers [synchronizer_paths $block]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavor]} {
    continue
  }
  if {[scan_excluded [$inst getName] $synchronizers]} {
    incr kept
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_${flavor}]
  if {$twin eq "NULL"} {
    error "scan swap: no SDFH twin for [$inst getName] ($master)"
  }

  # The twin has two more pins, which swapMaster refuses, so the instance is
  # rebuilt under its own name.
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops swapped, $kept left off the chains, [llength $synchronizers] synchronizers"
