source [file join [file dirname [info script]] views.tcl]
source [file join $flow_dir scan.tcl]

open_stage 3_place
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

# SRAM clock pins leave the net for the tree build and join the nearest leaf
# of the tree built on the same net afterwards, so that they are clocked with
# the registers around them and not on a macro tree of their own
set macro_clocks {}
foreach inst [macro_instances] {
  set pin [$inst findITerm clk]
  lappend macro_clocks [list $pin [$pin getNet]]
  $pin disconnect
}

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
        lappend nets [[$cell findITerm Y] getNet]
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

report_step "macro clock pins"
foreach item $macro_clocks {
  lassign $item pin net
  set pin_x [[$pin getBBox] xMin]
  set pin_y [[$pin getBBox] yMin]
  set best $net
  set best_distance 1e12
  foreach leaf [leaf_nets $net] {
    set driver [net_driver $leaf]
    if {$driver eq "NULL"} {
      continue
    }
    set box [[$driver getInst] getBBox]
    set distance [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $pin connect $best
  puts "[[$pin getInst] getName] clk on [$best getName], [format %.1f [micron [expr {round($best_distance)}]]] um from its driver"
}

legalize

# port delays count from the mean register arrival once the tree exists
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_step "clock tree at the slow corner (limits 350 ps insertion, 80 ps skew)"
report_clock_latency -corner slow -digits 1
report_clock_skew -setup -corner slow -digits 1
report_clock_skew -hold -corner fast -digits 1

report_timing 4_cts
save_stage 4_cts
