source [file join [file dirname [info script]] views.tcl]
source [file join $flow_dir scan.tcl]

open_stage 3_place
free_test_ports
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

# A strong buffer at each clock port drives the trunk. Without it the port's
# board driver charges the 200 um root wire to the first tree buffer, which
# cost 300 ps of insertion in the first trial.
set root_buffer [first_cell {BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_R}]
foreach clock [get_clocks *] {
  set bterm [[ord::get_db_block] findBTerm [get_full_name [lindex [get_property $clock sources] 0]]]
  set port_net [$bterm getNet]
  set root_net [odb::dbNet_create [ord::get_db_block] "[$bterm getName]_root"]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
  }
  set buffer [odb::dbInst_create [ord::get_db_block] [find_master $root_buffer] "[$bterm getName]_root_buffer"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $root_net
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$pin xMin] [expr {[$pin yMax] + [dbu 2.5]}]
  $buffer setPlacementStatus PLACED
}
legalize

set clock_buffers [list [first_cell {BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R}] \
                        [first_cell {BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_R}] \
                        [first_cell {BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_R}]]
clock_tree_synthesis -root_buf [lindex $clock_buffers end] -buf_list $clock_buffers \
  -sink_clustering_enable -balance_levels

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
free_test_ports
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_step "clock tree at the slow corner (limits 350 ps insertion, 80 ps skew)"
hold_test_ports
report_clock_latency -scenes slow -digits 1
report_clock_skew -setup -scenes slow -digits 1
report_clock_skew -hold -scenes fast -digits 1
free_test_ports

report_timing 4_cts
save_stage 4_cts
