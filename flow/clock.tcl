source [file join [file dirname [info script]] views.tcl]
source [file join $flow_dir scan.tcl]

open_stage 3_place
free_scan_enable
set_layers

# the platform's clock wire estimate is M1-like; the tree runs on M5 and up
set_wire_rc -clock -layer M5

proc first_cell {names} {
  foreach name $names {
    if {[get_lib_cells -quiet */$name] ne ""} {
      return $name
    }
  }
  error "none of $names in the libraries"
}

# gate stages on each register's clock path, which must be exactly one
proc gate_depths {} {
  set depths {}
  foreach inst [[ord::get_db_block] getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || ![regexp {^(SDFH|DFF|DLL)} [[$inst getMaster] getName]]} {
      continue
    }
    set gates 0
    set net [$clock_pin getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      set driver [net_driver $net]
      if {$driver eq "NULL"} {
        break
      }
      set cell [$driver getInst]
      if {[string match ICG* [[$cell getMaster] getName]]} {
        incr gates
        set net [[$cell findITerm CLK] getNet]
      } else {
        set net [[input_iterm $cell] getNet]
      }
    }
    dict incr depths "[clock_port $inst] $gates"
  }
  return $depths
}

report_step "clock gate stages"
dict for {key count} [gate_depths] {
  lassign $key clock gates
  puts "$clock: $count registers behind $gates gate stages"
}

# SRAM clock pins leave the net while the tree is built, so that they do not
# get a macro tree of their own
set macro_clocks {}
foreach inst [macro_instances] {
  set pin [$inst findITerm clk]
  lappend macro_clocks [list $pin [$pin getNet]]
  $pin disconnect
}

# The RTL's ICGx1 gates drive their 256-flop branches with 140 ps slews; the
# four-times cell has the same pins and function.
set strong_gate [find_master [first_cell {ICGx4_ASAP7_75t_L ICGx4_ASAP7_75t_R}]]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster $strong_gate
  }
}

# A gate whose registers spread across the die sets the insertion of every
# branch, because the tree pads all others to match it. Such a gate is cloned,
# one copy for each group of its registers within about 40 um.
proc split_gate {gate span} {
  set block [ord::get_db_block]
  set net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [$iterm getInst]
    }
  }
  set xs [lsort -real [lmap inst $sinks {lindex [inst_xy $inst] 0}]]
  set ys [lsort -real [lmap inst $sinks {lindex [inst_xy $inst] 1}]]
  set extent [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  set count [expr {min([llength $sinks] / 16, int(ceil($extent / $span)))}]
  if {$count < 2} {
    return 0
  }
  set sizes {}
  for {set i 0} {$i < $count} {incr i} {
    lappend sizes [expr {[llength $sinks] / $count + ($i < [llength $sinks] % $count)}]
  }
  set index 0
  foreach group [lrange [bisect $sinks $sizes] 1 end] {
    incr index
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$index"]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set clone_net [odb::dbNet_create $block "[$net getName]_clone_$index"]
    [$clone findITerm GCLK] connect $clone_net
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $group {
      set clock_pin [$inst findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $clone_net
      lassign [inst_xy $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    $clone setLocation [dbu [expr {$sum_x / [llength $group]}]] [dbu [expr {$sum_y / [llength $group]}]]
    $clone setPlacementStatus PLACED
  }
  set sum_x 0.0
  set sum_y 0.0
  set kept [lindex [bisect $sinks $sizes] 0]
  foreach inst $kept {
    lassign [inst_xy $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  $gate setLocation [dbu [expr {$sum_x / [llength $kept]}]] [dbu [expr {$sum_y / [llength $kept]}]]
  return $index
}

report_step "gate cloning"
set clones 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr clones [split_gate $inst 40.0]
  }
}
puts "$clones gate clones"
legalize

# trunk from each clock port at the southwest corner to the centroid of the
# clock's gates, a buffer about every 100 um along an L: north, then east
proc build_trunk {bterm buffer_cell} {
  set block [ord::get_db_block]
  set port_net [$bterm getNet]
  set sinks [$port_net getITerms]
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + [$box xMin]}]
    set sum_y [expr {$sum_y + [$box yMin]}]
  }
  set target_x [expr {round($sum_x / [llength $sinks])}]
  set target_y [expr {round($sum_y / [llength $sinks])}]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set start_x [$pin xMin]
  set start_y [expr {[$pin yMax] + [dbu 2.5]}]
  set rise [expr {abs($target_y - $start_y)}]
  set length [expr {$rise + abs($target_x - $start_x)}]
  set count [expr {max(1, round([micron $length] / 100.0))}]

  set net $port_net
  for {set k 0} {$k <= $count} {incr k} {
    set distance [expr {$length * $k / $count}]
    if {$distance <= $rise} {
      set x $start_x
      set y [expr {$start_y + ($target_y > $start_y ? 1 : -1) * $distance}]
    } else {
      set x [expr {$start_x + ($target_x > $start_x ? 1 : -1) * ($distance - $rise)}]
      set y $target_y
    }
    set buffer [odb::dbInst_create $block $buffer_cell "[$bterm getName]_trunk_$k"]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "[$bterm getName]_trunk_$k"]
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  puts "[$bterm getName]: [expr {$count + 1}] trunk buffers over [format %.0f [micron $length]] um to [micron $target_x] [micron $target_y]"
}

report_step "clock trunks"
set trunk_buffer [find_master [first_cell {BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_R}]]
foreach clock [get_clocks *] {
  build_trunk [[ord::get_db_block] findBTerm [get_full_name [lindex [get_property $clock sources] 0]]] $trunk_buffer
}
legalize

set clock_buffers [list [first_cell {BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R}] \
                        [first_cell {BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_R}] \
                        [first_cell {BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_R}]]
# the tree builder reconnects every register clock pin, the lockup latch's too
set lockup [[ord::get_db_block] findInst scan_lockup]
$lockup setDoNotTouch 0
clock_tree_synthesis -root_buf [lindex $clock_buffers end] -buf_list $clock_buffers \
  -sink_clustering_enable

proc leaf_nets {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set drives_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set cell [$iterm getInst]
      set master [[$cell getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        # the tree's dummy loads have no output net
        set out [[$cell findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      } elseif {[regexp {^(SDFH|DFF|ICG)} $master]} {
        set drives_register 1
      }
    }
    if {$drives_register} {
      lappend leaves $net
    }
  }
  return $leaves
}

# each SRAM clock pin gets a buffer of its own, driven from the leaf net whose
# nearest sink is closest, which stands in for the gate stage of the registers
$lockup setDoNotTouch 1

report_step "macro clock pins"
set index 0
foreach item $macro_clocks {
  lassign $item pin net
  set box [$pin getBBox]
  set pin_x [$box xMin]
  set pin_y [$box yMin]
  set best $net
  set best_distance 1e12
  foreach leaf [leaf_nets $net] {
    foreach sink [$leaf getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      set sink_box [[$sink getInst] getBBox]
      set distance [expr {abs([$sink_box xMin] - $pin_x) + abs([$sink_box yMin] - $pin_y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  set buffer [odb::dbInst_create [ord::get_db_block] [find_master [lindex $clock_buffers 0]] sram_clock_buffer_$index]
  set buffered [odb::dbNet_create [ord::get_db_block] sram_clock_$index]
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $buffered
  $pin connect $buffered
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts "[[$pin getInst] getName] clk through [$buffer getName] from [$best getName], [format %.1f [micron [expr {round($best_distance)}]]] um from its nearest sink"
  incr index
}

legalize

# port delays count from the mean register arrival once the tree exists
set ::clock_tree_built 1
read_sdc $func_sdc
free_scan_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_step "clock tree at the slow corner (limits 350 ps insertion, 80 ps skew)"
hold_scan_enable
report_clock_latency -scenes slow -digits 1
report_clock_skew -setup -scenes slow -digits 1
report_clock_skew -hold -scenes fast -digits 1
free_scan_enable

report_timing 4_cts
save_stage 4_cts
