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

# chain cells and scan_out ports reached from a net through repeaters
proc chain_successors {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
        lappend found [list cell $inst]
      } elseif {[is_repeater $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

proc scan_input_iterm {inst} {
  return [$inst findITerm [expr {[string match DLL* [[$inst getMaster] getName]] ? "D" : "SI"}]]
}

# The repeaters in front of a scan_out port that serve it alone. Their first
# input is where the chain's last cell connects.
proc chain_tail {bterm} {
  set net [$bterm getNet]
  set tail NULL
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      break
    }
    set tail [input_iterm [$driver getInst]]
    set net [$tail getNet]
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] > 0} {
      break
    }
  }
  if {$tail eq "NULL"} {
    error "no buffer in front of [$bterm getName]"
  }
  return $tail
}

# gate clone, leaf buffer and region node above a register, from the nets
proc clock_branch {inst} {
  set cell [[net_driver [[$inst findITerm CLK] getNet]] getInst]
  set clone [$cell getName]
  if {[string match ICG* [[$cell getMaster] getName]]} {
    set cell [[net_driver [[$cell findITerm CLK] getNet]] getInst]
  }
  set leaf [$cell getName]
  set region [[[net_driver [[$cell findITerm A] getNet]] getInst] getName]
  return [list $region $leaf $clone]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc nearest_first {items point last} {
  set ordered {}
  set final {}
  set rest {}
  foreach item $items {
    if {[lindex $item 2] eq $last} {
      set final [list $item]
    } else {
      lappend rest $item
    }
  }
  while {[llength $rest] > 0} {
    set best 0
    set best_distance 1e9
    set index 0
    foreach item $rest {
      set length [distance $point $item]
      if {$length < $best_distance} {
        set best $index
        set best_distance $length
      }
      incr index
    }
    set point [lindex $rest $best]
    set rest [lreplace $rest $best $best]
    lappend ordered $point
  }
  return [concat $ordered $final]
}

proc mean_arrival {items} {
  set sum 0.0
  foreach item $items {
    set sum [expr {$sum + [lindex $item 4]}]
  }
  return [expr {$sum / [llength $items]}]
}

# Items are {x y inst branch arrival}. The chain takes one region after the
# other, from the latest clock arrival to the earliest, so that on a shift
# path between regions the launch clock arrives after the capture clock, which
# keeps hold. Within a region the leaves, and within a leaf the clones, are
# taken nearest first, with every picosecond that the next group is clocked
# later counted as 2 um of wire. The group that holds the item named last is
# kept for the end.
proc order_by_branch {items level point last} {
  if {$level == 3} {
    return [nearest_first $items $point $last]
  }
  set groups [dict create]
  set final_key ""
  foreach item $items {
    set key [lindex $item 3 $level]
    dict lappend groups $key $item
    if {[lindex $item 2] eq $last} {
      set final_key $key
    }
  }
  set current [expr {[llength $point] > 4 ? [lindex $point 4] : 1e9}]
  set ordered {}
  while {[dict size $groups] > 0} {
    set best ""
    set best_cost 1e18
    dict for {key members} $groups {
      if {$key eq $final_key && [dict size $groups] > 1} {
        continue
      }
      set arrival [mean_arrival $members]
      if {$level == 0} {
        set cost [expr {-$arrival}]
      } else {
        set cost [expr {2.0 * max(0.0, $arrival - $current)}]
        set near 1e9
        foreach item $members {
          set near [expr {min($near, [distance $point $item])}]
        }
        set cost [expr {$cost + $near}]
      }
      if {$cost < $best_cost} {
        set best $key
        set best_cost $cost
      }
    }
    set part [order_by_branch [dict get $groups $best] [expr {$level + 1}] $point $last]
    dict unset groups $best
    lappend ordered {*}$part
    set point [lindex $part end]
    set current [lindex $point 4]
  }
  return $ordered
}

# 2-opt within each run of one clone, between the fixed cells on either side
proc shorten_runs {items last} {
  set limit [expr {[llength $items] - ($last eq "" ? 1 : 2)}]
  set start 0
  while {$start <= $limit} {
    set clone [lindex $items $start 3 2]
    set end $start
    while {$end < $limit && [lindex $items [expr {$end + 1}] 3 2] eq $clone} {
      incr end
    }
    set first [expr {max(1, $start)}]
    set improved 1
    while {$improved} {
      set improved 0
      for {set i $first} {$i < $end} {incr i} {
        for {set j [expr {$i + 1}]} {$j <= $end} {incr j} {
          set before [lindex $items [expr {$i - 1}]]
          set after [lindex $items [expr {$j + 1}]]
          set old [distance $before [lindex $items $i]]
          set new [distance $before [lindex $items $j]]
          if {$after ne ""} {
            set old [expr {$old + [distance [lindex $items $j] $after]}]
            set new [expr {$new + [distance [lindex $items $i] $after]}]
          }
          if {$new < $old - 0.01} {
            set items [lreplace $items $i $j {*}[lreverse [lrange $items $i $j]]]
            set improved 1
          }
        }
      }
    }
    set start [expr {$end + 1}]
  }
  return $items
}

# how often a chain changes region, leaf and clone, and its wire
proc chain_cost {items} {
  set changes {0 0 0}
  set wire 0.0
  foreach a [lrange $items 0 end-1] b [lrange $items 1 end] {
    for {set level 0} {$level < 3} {incr level} {
      if {[lindex $a 3 $level] ne [lindex $b 3 $level]} {
        lset changes $level [expr {[lindex $changes $level] + 1}]
        break
      }
    }
    set wire [expr {$wire + [distance $a $b]}]
  }
  return [concat $changes $wire]
}

# Once the tree is built, each chain is stitched again so that neighbours
# share a gate clone where they can, else a leaf, else a region. The cells
# of a chain, its ports, the lockup latch and the clock on either side of it
# stay as global placement left them, and the flop ahead of the latch stays
# there because the latch hangs on its clock.
proc order_scan_chains {report} {
  report_step "scan chain order"
  set block [ord::get_db_block]

  # clock arrival of each register at the fast corner (ps)
  hold_scan_enable
  set arrivals [dict create]
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      dict set arrivals [$inst getName] [expr {[dict get $corners fast] * 1e12}]
    }
  }
  free_scan_enable

  # Chains as they stand, from each scan_in port. Each cell keeps the net
  # that its old successor took its scan input from, which may lie behind a
  # buffer that placement put in, so that the new link loads the flop's
  # output no more than the old one did.
  set chains {}
  set taps [dict create]
  for {set index 0} {[catch {find_port_bit scan_in $index} bterm] == 0} {incr index} {
    set net [$bterm getNet]
    set cells {}
    while {1} {
      set next [chain_successors $net]
      if {[llength $next] != 1} {
        error "chain $index has [llength $next] successors after [llength $cells] cells"
      }
      lassign [lindex $next 0] kind item
      if {$kind eq "port"} {
        break
      }
      if {[llength $cells] > 0} {
        dict set taps [lindex $cells end] [[scan_input_iterm $item] getNet]
      }
      lappend cells $item
      set net [scan_output_net $item]
    }
    if {[$item getName] ne [[find_port_bit scan_out $index] getName]} {
      error "chain $index ends on [$item getName]"
    }
    set tail [chain_tail $item]
    dict set taps [lindex $cells end] [$tail getNet]
    lappend chains [list $cells [[scan_input_iterm [lindex $cells 0]] getNet] $tail]
  }

  set totals {0 0 0 0 0 0 0 0}
  set file [open $report w]
  set index 0
  foreach chain $chains {
    lassign $chain cells head tail

    # the lockup latch splits the chain into its two clocks
    set latch ""
    foreach inst $cells {
      if {[string match DLL* [[$inst getMaster] getName]]} {
        set latch $inst
      }
    }
    set position [lsearch -exact $cells $latch]
    if {$latch eq ""} {
      set parts [list $cells]
      set lasts [list ""]
    } else {
      set parts [list [lrange $cells 0 [expr {$position - 1}]] [lrange $cells [expr {$position + 1}] end]]
      set lasts [list [lindex $cells [expr {$position - 1}]] ""]
    }

    set driver [net_driver $head]
    set point [expr {$driver eq "NULL" ? [inst_xy [lindex $cells 0]] : [inst_xy [$driver getInst]]}]
    set order {}
    set before {}
    set after {}
    foreach part $parts last $lasts {
      set items [lmap inst $part {concat [inst_xy $inst] [list $inst [clock_branch $inst] [dict get $arrivals [$inst getName]]]}]
      set ordered [shorten_runs [order_by_branch $items 0 $point $last] $last]
      if {[llength $ordered] != [llength $items] || [lsort [lmap item $ordered {lindex $item 2}]] ne [lsort $part]} {
        error "chain $index lost cells in ordering"
      }
      lappend before {*}$items
      lappend after {*}$ordered
      lappend order {*}[lmap item $ordered {lindex $item 2}]
      if {$latch ne "" && $last ne ""} {
        lappend order $latch
        set point [inst_xy $latch]
      }
    }

    # stitch in the new order
    set net $head
    foreach inst $order {
      set input [scan_input_iterm $inst]
      if {[$input getNet] ne $net} {
        $input disconnect
        $input connect $net
      }
      set net [dict get $taps $inst]
    }
    if {[$tail getNet] ne $net} {
      $tail disconnect
      $tail connect $net
    }

    set old [chain_cost $before]
    set new [chain_cost $after]
    puts [format "chain %d: %d cells, changes of region %d to %d, leaf %d to %d, clone %d to %d, wire %.0f to %.0f um" \
      $index [llength $order] [lindex $old 0] [lindex $new 0] [lindex $old 1] [lindex $new 1] \
      [lindex $old 2] [lindex $new 2] [lindex $old 3] [lindex $new 3]]
    for {set k 0} {$k < 4} {incr k} {
      lset totals $k [expr {[lindex $totals $k] + [lindex $old $k]}]
      lset totals [expr {$k + 4}] [expr {[lindex $totals [expr {$k + 4}]] + [lindex $new $k]}]
    }

    set flops [lsearch -all -inline -not -exact $order $latch]
    puts $file "chain $index scan_in\[$index\] scan_out\[$index\] flops [llength $flops]"
    foreach inst $order {
      puts $file "  [$inst getName] [clock_port $inst]"
    }
    incr index
  }
  close $file
  puts [format "all chains: changes of region %d to %d, leaf %d to %d, clone %d to %d, wire %.0f to %.0f um" \
    {*}[lmap k {0 4 1 5 2 6 3 7} {lindex $totals $k}]]

  estimate_parasitics -placement
}
