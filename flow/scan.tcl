proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name in the libraries"
  }
  return $master
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc is_flop {inst} {
  return [regexp {^(DFFHQN|SDFH)x} [[$inst getMaster] getName]]
}

# the clock port behind a register: back through buffers and clock gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[is_repeater $cell]} {
      set net [[input_iterm $cell] getNet]
    } else {
      break
    }
  }
  error "no clock port found behind [$inst getName]"
}

# flops whose D pin is reached from a net through buffers and inverters only
proc flops_fed_by {net} {
  set flops {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
        lappend flops $inst
      } elseif {[is_repeater $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $flops
}

# reset synchronizers: the first stage samples a reset port, the second stage
# samples the first, and neither may be scanned
proc reset_sync_flops {} {
  set block [ord::get_db_block]
  set stages {}
  foreach bterm [$block getBTerms] {
    if {![string match *rst_n [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    foreach first [flops_fed_by [$bterm getNet]] {
      lappend stages $first
      foreach second [flops_fed_by [[$first findITerm QN] getNet]] {
        lappend stages $second
      }
    }
  }
  return [lsort -unique $stages]
}

proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set scan_en [[$block findBTerm scan_en] getNet]
  set keep [reset_sync_flops]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
      continue
    }
    if {$inst in $keep} {
      continue
    }
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [find_master SDFH${drive}_ASAP7_75t_$vt] $name]
    foreach {pin net} $pins {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_en
    incr swapped
  }
  puts "swapped $swapped flops to scan flops, kept [llength $keep] reset synchronizer flops: [lmap inst $keep {$inst getName}]"
  if {[llength $keep] != 4} {
    error "expected two stages in each of two reset synchronizers"
  }
}

proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# boustrophedon order over horizontal strips, sized so that strip changes and
# runs along a strip cost about the same wire
proc serpentine {flops} {
  if {[llength $flops] < 2} {
    return $flops
  }
  set points {}
  foreach inst $flops {
    lappend points [concat [inst_xy $inst] [list $inst]]
  }
  set xs [lsort -real [lmap point $points {lindex $point 0}]]
  set ys [lsort -real [lmap point $points {lindex $point 1}]]
  set area [expr {max(1.0, ([lindex $xs end] - [lindex $xs 0]) * ([lindex $ys end] - [lindex $ys 0]))}]
  set strip [expr {max(0.54, sqrt(3.0 * $area / [llength $points]))}]
  set y0 [lindex $ys 0]
  set keyed {}
  foreach point $points {
    lassign $point x y inst
    set row [expr {int(($y - $y0) / $strip)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed {lindex $item 2}]
}

# split flops into groups of the given sizes by recursive bisection along the
# longer side of their bounding box
proc bisect {flops sizes} {
  if {[llength $sizes] == 1} {
    return [list $flops]
  }
  set half [expr {[llength $sizes] / 2}]
  set low_sizes [lrange $sizes 0 [expr {$half - 1}]]
  set high_sizes [lrange $sizes $half end]
  set low_count [tcl::mathop::+ {*}$low_sizes]
  set points {}
  foreach inst $flops {
    lappend points [concat [inst_xy $inst] [list $inst]]
  }
  set xs [lsort -real [lmap point $points {lindex $point 0}]]
  set ys [lsort -real [lmap point $points {lindex $point 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lmap point [lsort -real -index $axis $points] {lindex $point 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$low_count - 1}]] $low_sizes] \
                 [bisect [lrange $sorted $low_count end] $high_sizes]]
}

# bus bits come as "scan_in[0]", or escaped when synthesis split the ports
proc find_port_bit {name index} {
  set block [ord::get_db_block]
  foreach bit [list "$name\[$index\]" "$name\\\[$index\\\]"] {
    set bterm [$block findBTerm $bit]
    if {$bterm ne "NULL"} {
      return $bterm
    }
  }
  error "no port $name\[$index\]"
}

proc connect_scan_input {inst net} {
  if {[string match DLL* [[$inst getMaster] getName]]} {
    [$inst findITerm D] connect $net
  } else {
    [$inst findITerm SI] connect $net
  }
}

proc scan_output_net {inst} {
  if {[string match DLL* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm Q]
  } else {
    set iterm [$inst findITerm QN]
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# give a scan output port a net of its own, dropping the tie cell that the
# netlist holds it low with
proc free_output_port {bterm} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    $bterm disconnect
    set driver [net_driver $net]
    if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] <= 1} {
      if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$driver getInst]
      }
      odb::dbNet_destroy $net
    }
  }
  set net [odb::dbNet_create $block "[$bterm getName]_chain"]
  $bterm connect $net
  return $net
}

proc stitch_scan_chains {count report} {
  set block [ord::get_db_block]
  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend scan_flops $inst
    }
  }

  set cfg_flops {}
  set core_flops {}
  foreach inst $scan_flops {
    set port [clock_port $inst]
    if {$port eq "cfg_clk"} {
      lappend cfg_flops $inst
    } elseif {$port eq "core_clk"} {
      lappend core_flops $inst
    } else {
      error "[$inst getName] is clocked from $port"
    }
  }

  set total [llength $scan_flops]
  set sizes {}
  for {set i 0} {$i < $count} {incr i} {
    lappend sizes [expr {$total / $count + ($i < $total % $count)}]
  }
  set lead_size [expr {[lindex $sizes 0] - [llength $cfg_flops]}]
  if {$lead_size < 1} {
    error "[llength $cfg_flops] cfg_clk flops do not fit into one chain of [lindex $sizes 0]"
  }

  # the mixed chain: cfg_clk flops, the lockup latch, then the core_clk flops
  # nearest to them
  set cfg_order [serpentine $cfg_flops]
  lassign [inst_xy [lindex $cfg_order end]] cfg_x cfg_y
  set by_distance {}
  foreach inst $core_flops {
    lassign [inst_xy $inst] x y
    lappend by_distance [list [expr {abs($x - $cfg_x) + abs($y - $cfg_y)}] $inst]
  }
  set by_distance [lmap item [lsort -real -index 0 $by_distance] {lindex $item 1}]
  set lead [lrange $by_distance 0 [expr {$lead_size - 1}]]
  set rest [lrange $by_distance $lead_size end]

  set lockup [odb::dbInst_create $block [find_master DLLx1_ASAP7_75t_R] scan_lockup]
  set last_cfg [lindex $cfg_order end]
  [$lockup findITerm CLK] connect [[$last_cfg findITerm CLK] getNet]
  set box [$last_cfg getBBox]
  $lockup setLocation [$box xMin] [$box yMin]
  $lockup setPlacementStatus PLACED

  set chains [list [concat $cfg_order [list $lockup] [serpentine $lead]]]
  foreach group [bisect $rest [lrange $sizes 1 end]] {
    lappend chains [serpentine $group]
  }

  # ports follow the chains' heights along the west edge
  set keyed {}
  foreach chain $chains {
    set sum 0.0
    foreach inst $chain {
      set sum [expr {$sum + [lindex [inst_xy $inst] 1]}]
    }
    lappend keyed [list [expr {$sum / [llength $chain]}] $chain]
  }
  set chains [lmap item [lsort -real -index 0 $keyed] {lindex $item 1}]

  set file [open $report w]
  set index 0
  foreach chain $chains {
    set net [[find_port_bit scan_in $index] getNet]
    foreach inst $chain {
      connect_scan_input $inst $net
      set net [scan_output_net $inst]
    }
    set out_net [free_output_port [find_port_bit scan_out $index]]
    set buffer [odb::dbInst_create $block [find_master BUFx2_ASAP7_75t_R] "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    set flops [lsearch -all -inline -not -exact $chain $lockup]
    puts $file "chain $index scan_in\[$index\] scan_out\[$index\] flops [llength $flops]"
    foreach inst $chain {
      puts $file "  [$inst getName] [clock_port $inst]"
    }
    puts "chain $index: [llength $flops] flops[expr {$lockup in $chain ? ", [llength $cfg_flops] on cfg_clk ahead of the lockup latch" : ""}]"
    incr index
  }
  close $file

  # repair would otherwise resize the latch to DLLx2
  $lockup setDoNotTouch 1
}
