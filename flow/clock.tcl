source [file join [file dirname [info script]] views.tcl]
source [file join $flow_dir scan.tcl]

open_stage 3_place
free_scan_enable
set_layers

# Clock wires are estimated with the capacitance per micron that extraction
# gave the routed tree nets of route-1 and the resistance that matched their
# extracted wire delays on the placement estimate's Steiner lengths.
set_wire_rc -clock -resistance 0.028 -capacitance 0.177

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

# The RTL's ICGx1 gates drive branches of up to 256 flops. Each gate becomes
# a set of SLVT four-times clones, one for each group of at most 24 flops
# within 40 um (width plus height), and a clone drives its group with no buffer below it. The gate stage
# thus doubles as the tree's last level, and the enable path loses only the
# gate's own delay to the flops' clock arrival.
set gate_cell [find_master [first_cell {ICGx4_ASAP7_75t_SL}]]
set group_limit 24
set group_span 40.0

# halves along the longer side until each group is small and compact
proc compact_groups {insts limit span} {
  set points [lmap inst $insts {concat [inst_xy $inst] [list $inst]}]
  set xs [lsort -real [lmap point $points {lindex $point 0}]]
  set ys [lsort -real [lmap point $points {lindex $point 1}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $insts] <= $limit && $width + $height <= $span} {
    return [list $insts]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lmap point [lsort -real -index $axis $points] {lindex $point 2}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [compact_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
                 [compact_groups [lrange $sorted $half end] $limit $span]]
}

proc clone_gate {gate limit span master} {
  set block [ord::get_db_block]
  $gate swapMaster $master
  set net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [$iterm getInst]
    }
  }
  set index 0
  foreach group [compact_groups $sinks $limit $span] {
    if {$index == 0} {
      set clone $gate
    } else {
      set clone [odb::dbInst_create $block $master "[$gate getName]_clone_$index"]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set clone_net [odb::dbNet_create $block "[$net getName]_clone_$index"]
      $clone_net setSigType CLOCK
      [$clone findITerm GCLK] connect $clone_net
      foreach inst $group {
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] eq $net} {
            $iterm disconnect
            $iterm connect $clone_net
          }
        }
      }
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $group {
      lassign [inst_xy $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    $clone setLocation [dbu [expr {$sum_x / [llength $group]}]] [dbu [expr {$sum_y / [llength $group]}]]
    $clone setPlacementStatus PLACED
    incr index
  }
  return [expr {$index - 1}]
}

report_step "gate clones"
set clones 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr clones [clone_gate $inst $group_limit $group_span $gate_cell]
  }
}
puts "$clones gate clones, at most $group_limit flops within $group_span um each"
legalize

# Gates that are always enabled share one tie cell over the whole block. A
# tie net is not buffered by repair_design, so each load gets a tie of its own.
report_step "tie cells"
foreach item [list $tie_high $tie_low] {
  lassign $item cell port
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 1.0 $library/$cell/$port
}

# each SRAM clock pin gets a buffer of its own at the pin, a sink of the
# register tree like the gates
report_step "macro clock pins"
set index 0
foreach inst [macro_instances] {
  set pin [$inst findITerm clk]
  set buffer [odb::dbInst_create [ord::get_db_block] [find_master [first_cell {BUFx12f_ASAP7_75t_SL}]] sram_clock_buffer_$index]
  set buffered [odb::dbNet_create [ord::get_db_block] sram_clock_$index]
  [$buffer findITerm A] connect [$pin getNet]
  $pin disconnect
  $pin connect $buffered
  [$buffer findITerm Y] connect $buffered
  set box [$pin getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  incr index
}
legalize

# Stage budget at SS, late, with derates, from the extracted stages of the
# routed trees of route-1 and route-2 (ps):
#   port and pin buffer        55
#   trunk to the centre        90   two hops of about 140 um
#   centre buffer and hop      80   about 200 um to the region buffer
#   region buffer              40   to the leaves within 75 um
#   leaf buffer                35
#   gate clone and its flops   45
#   total                     345   (limit 350), skew 50 (limit 80)
# Every region hop has a repeater midway and one at the region node. In
# route-3 a region hop had only the node repeater, and a region nearer than
# 60% of the hop length took a second one to hold its detour: that stage made
# the near regions the latest and left those just beyond the threshold the
# earliest, 113 ps apart at SS on extraction. The trunk and the hops may use
# M4 to M7 (the kit's clock layers): confined to M6 and M7, the hops from the
# centre took the M6 tracks that the SRAM read buses need across the macro
# band, and global routing overflowed there.

# The trunk and the hops keep the wide rule for its spacing, which lowers
# their capacitance. The extraction rules hold one width per layer, so the
# 0.16 um width on M6 and M7 does not lower the extracted resistance.
create_ndr -name clock_trunk -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064} -width {M6 0.16 M7 0.16}
# A trunk hop of 93 um cost about 27 ps of buffer and 9 ps of wire at SS on
# the estimate, so the trunk is cut into as few hops of up to 150 um as
# reach the centre.
set hop_limit 150.0
set trunk_cell [find_master [first_cell {BUFx24_ASAP7_75t_SL}]]
set fanout_cell [find_master [first_cell {BUFx12_ASAP7_75t_SL}]]
set leaf_cell [find_master [first_cell {BUFx16f_ASAP7_75t_SL}]]

# sinks as points {x y iterm}
proc net_sinks {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend points [list [micron $x] [micron $y] $iterm]
    }
  }
  return $points
}

# Tree cells cannot sit on the SRAMs, and the 4 um slots between two of them
# have no rows. A point there moves to the nearest spot clear of every macro.
proc macro_boxes {} {
  if {![info exists ::macro_boxes]} {
    set margin 3.0
    set ::macro_boxes [lmap inst [macro_instances] {
      set box [$inst getBBox]
      list [expr {[micron [$box xMin]] - $margin}] [expr {[micron [$box yMin]] - $margin}] \
           [expr {[micron [$box xMax]] + $margin}] [expr {[micron [$box yMax]] + $margin}]
    }]
  }
  return $::macro_boxes
}

proc is_clear {x y} {
  if {![in_core $x $y]} {
    return 0
  }
  foreach box [macro_boxes] {
    lassign $box lx ly ux uy
    if {$x > $lx && $x < $ux && $y > $ly && $y < $uy} {
      return 0
    }
  }
  return 1
}

proc clear_of_macros {x y} {
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max($x, [micron [$core xMin]] + 2.5), [micron [$core xMax]] - 2.5)}]
  set y [expr {min(max($y, [micron [$core yMin]] + 2.5), [micron [$core yMax]] - 2.5)}]
  set xs [list $x]
  set ys [list $y]
  foreach box [macro_boxes] {
    lassign $box lx ly ux uy
    lappend xs $lx $ux
    lappend ys $ly $uy
  }
  set best [list $x $y]
  set best_distance 1e9
  foreach cx $xs {
    foreach cy $ys {
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance < $best_distance && [is_clear $cx $cy]} {
        set best [list $cx $cy]
        set best_distance $distance
      }
    }
  }
  return $best
}

proc in_core {x y} {
  set core [[ord::get_db_block] getCoreArea]
  return [expr {$x >= [micron [$core xMin]] + 2 && $x <= [micron [$core xMax]] - 2 \
             && $y >= [micron [$core yMin]] + 2 && $y <= [micron [$core yMax]] - 2}]
}

proc add_buffer {master name input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  lassign [clear_of_macros $x $y] x y
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  return $output
}

# points at equal steps along a polyline
proc path_points {corners count} {
  set lengths {}
  set total 0.0
  foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
    set length [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    lappend lengths $length
    set total [expr {$total + $length}]
  }
  set points {}
  for {set k 1} {$k <= $count} {incr k} {
    set target [expr {$total * $k / ($count + 1)}]
    foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] length $lengths {
      if {$target <= $length || $b eq [lindex $corners end]} {
        set f [expr {$length > 0 ? min(1.0, $target / $length) : 0.0}]
        lassign $a ax ay
        lassign $b bx by
        # horizontal first, then vertical
        set run [expr {abs($bx - $ax)}]
        set walked [expr {$f * $length}]
        if {$walked <= $run} {
          lappend points [list [expr {$ax + ($bx > $ax ? 1 : -1) * $walked}] $ay]
        } else {
          lappend points [list $bx [expr {$ay + ($by > $ay ? 1 : -1) * ($walked - $run)}]]
        }
        break
      }
      set target [expr {$target - $length}]
    }
  }
  return $points
}

# The midway repeater is the clear point whose paths to the centre and to the
# region node add up to the hop length in two nearly equal parts, so that
# every region sees the same wire and the same stages, however near to the
# centre it lies. Where the macros cover the equal split, the cost weighs an
# um of excess length like an uneven split whose square is 200 um2: on the
# placement estimate both cost the hop about 0.6 ps. Where the centre lies in
# the macro band, a midway repeater stays out of the band except in the
# centre's own channel. In the channels between other macros it drew its hop
# across the macros, where global routing either detoured it around the SRAM
# read buses or left it on M6 alone, 20 to 50 ps off the other hops. A centre
# south of the band, as cfg_clk's is, keeps every clear point: held out of
# the band, its midway repeaters moved away and its tree slew rose from 98 to
# 152 ps.
proc midway_point {from to length} {
  lassign $from fx fy
  lassign $to tx ty
  set step 2.0
  set half [expr {$length / 2.0}]
  set band_low 1e9
  set band_high -1e9
  foreach box [macro_boxes] {
    set band_low [expr {min($band_low, [lindex $box 1])}]
    set band_high [expr {max($band_high, [lindex $box 3])}]
  }
  set centre_in_band [expr {$fy > $band_low && $fy < $band_high}]
  set best {}
  set best_cost 1e9
  for {set x [expr {min($fx, $tx) - $half}]} {$x <= max($fx, $tx) + $half} {set x [expr {$x + $step}]} {
    for {set y [expr {min($fy, $ty) - $half}]} {$y <= max($fy, $ty) + $half} {set y [expr {$y + $step}]} {
      set a [expr {abs($x - $fx) + abs($y - $fy)}]
      set b [expr {abs($x - $tx) + abs($y - $ty)}]
      set cost [expr {abs($a + $b - $length) + ($a - $b) ** 2 / 200.0}]
      set in_band [expr {$centre_in_band && $y > $band_low && $y < $band_high && abs($x - $fx) > 10.0}]
      if {$cost < $best_cost && !$in_band && [is_clear $x $y]} {
        set best [list $x $y]
        set best_cost $cost
      }
    }
  }
  return $best
}

proc build_tree {bterm regions region_span leaf_limit leaf_span {shortest_hop 0.0}} {
  set name [$bterm getName]
  set port_net [$bterm getNet]
  set sinks [net_sinks $port_net]
  foreach point $sinks {
    [lindex $point 2] disconnect
  }

  # regions of equal sink count, halved again while they spread too far
  set parts {}
  foreach part [split_points $sinks $regions] {
    lappend parts {*}[compact_points $part [llength $part] $region_span]
  }
  set nodes [lmap part $parts {clear_of_macros {*}[centroid $part]}]

  # The centre is a clear point on a 10 um grid. Every region is reached over
  # the hop length of the farthest one, so the hop counts twice as much as the
  # trunk, which the pin's own path must cover anyway.
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set start [clear_of_macros [micron [expr {[$pin xMax] + [dbu 1.0]}]] [micron [$pin yMax]]]
  lassign [extent $sinks] lx ly ux uy
  set centre {}
  set best 1e9
  for {set x [expr {ceil($lx / 10.0) * 10.0}]} {$x <= $ux} {set x [expr {$x + 10.0}]} {
    for {set y [expr {ceil($ly / 10.0) * 10.0}]} {$y <= $uy} {set y [expr {$y + 10.0}]} {
      if {![is_clear $x $y]} {
        continue
      }
      set farthest 0.0
      foreach node $nodes {
        set farthest [expr {max($farthest, abs([lindex $node 0] - $x) + abs([lindex $node 1] - $y))}]
      }
      set length [expr {abs($x - [lindex $start 0]) + abs($y - [lindex $start 1]) + 2.0 * $farthest}]
      if {$length < $best} {
        set best $length
        set centre [list $x $y]
      }
    }
  }

  # trunk from the pin to a buffer at the centre, east first, then north
  set corner [list [lindex $centre 0] [lindex $start 1]]
  set trunk_length [expr {abs([lindex $centre 0] - [lindex $start 0]) + abs([lindex $centre 1] - [lindex $start 1])}]
  set hops [expr {max(1, int(ceil($trunk_length / $::hop_limit)))}]
  set net [add_buffer $::trunk_cell ${name}_trunk_0 $port_net {*}$start]
  set k 1
  foreach point [concat [path_points [list $start $corner $centre] [expr {$hops - 1}]] [list $centre]] {
    assign_ndr -ndr clock_trunk -net [$net getName]
    set net [add_buffer $::trunk_cell ${name}_trunk_$k $net {*}$point]
    incr k
  }
  set trunk_end $net

  # every region reached over the same hop length
  set longest 0.0
  foreach node $nodes {
    set longest [expr {max($longest, abs([lindex $node 0] - [lindex $centre 0]) + abs([lindex $node 1] - [lindex $centre 1]))}]
  }
  set hop_length [expr {max($longest, $shortest_hop)}]

  set leaves 0
  set region 0
  foreach part $parts node $nodes {
    set net [add_buffer $::fanout_cell ${name}_centre_$region $trunk_end {*}$centre]
    assign_ndr -ndr clock_trunk -net [$net getName]
    set hop_net [add_buffer $::trunk_cell ${name}_region_${region}_repeater_0 $net {*}[midway_point $centre $node $hop_length]]
    assign_ndr -ndr clock_trunk -net [$hop_net getName]
    set net [add_buffer $::trunk_cell ${name}_region_${region}_repeater_1 $hop_net {*}$node]
    # An SRAM takes its inputs 50 ps after its clock edge at every corner, and
    # holds no flop of its own. The pin buffers of a region's SRAMs hang on a
    # repeater of their own beside the region node, on the second half of the
    # hop, so that the SRAMs see the clock a stage ahead of the flops that
    # drive them, and the pads below do not delay them. At the SRAM pin, the
    # branch lengthened the hop and made the region late.
    set gated {}
    set macro_net ""
    foreach point $part {
      set inst [[lindex $point 2] getInst]
      if {[string match sram_clock_buffer_* [$inst getName]]} {
        if {$macro_net eq ""} {
          set macro_net [add_buffer $::trunk_cell ${name}_region_${region}_macro_repeater $hop_net {*}$node]
        }
        [lindex $point 2] connect $macro_net
      } else {
        lappend gated $point
      }
    }
    set leaf 0
    set groups [expr {[llength $gated] > 0 ? [compact_points $gated $leaf_limit $leaf_span] : {}}]
    foreach group $groups {
      set leaf_net [add_buffer $::leaf_cell ${name}_leaf_${region}_$leaf $net {*}[centroid $group]]
      foreach point $group {
        [lindex $point 2] connect $leaf_net
      }
      incr leaf
    }
    incr leaves $leaf
    puts [format "%s region %d: %d sinks, node at %.0f %.0f, %d leaves" $name $region [llength $part] {*}$node $leaf]
    incr region
  }
  puts [format "%s: %d sinks, trunk %.0f um in %d hops to %.0f %.0f, %d regions over %.0f um each, %d leaves" \
    $name [llength $sinks] $trunk_length $hops {*}$centre [llength $parts] $hop_length $leaves]
  return $hop_length
}

report_step "clock trees"
set hop_length [build_tree [[ord::get_db_block] findBTerm core_clk] 16 75.0 16 40.0]

# cfg_clk's few gates lie near its centre. Its hops are drawn out to
# core_clk's length, because the two clocks are timed against each other.
build_tree [[ord::get_db_block] findBTerm cfg_clk] 2 90.0 16 40.0 $hop_length
legalize

# port delays count from the mean register arrival once the tree exists
set ::clock_tree_built 1
read_sdc $func_sdc
free_scan_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The tree's own stages trim its balance. Where the flops below a leaf see the
# clock early, the leaf buffer steps down a size.
proc stage_above {iterm pattern} {
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match $pattern [$inst getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc stage_latest {pattern} {
  hold_scan_enable
  set latest {}
  set gates {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      if {![dict exists $corners slow]} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      set key [[[net_driver [$iterm getNet]] getInst] getName]
      if {![dict exists $gates $key]} {
        dict set gates $key [stage_above $iterm $pattern]
      }
      set stage [dict get $gates $key]
      set time [expr {[dict get $corners slow] * 1e12}]
      if {$stage ne "" && (![dict exists $latest $stage] || [dict get $latest $stage] < $time)} {
        dict set latest $stage $time
      }
    }
  }
  free_scan_enable
  return $latest
}

proc balance_stage {pattern sizes window} {
  set block [ord::get_db_block]
  set latest [stage_latest $pattern]
  set times [lsort -real [dict values $latest]]
  set last [lindex $times end]
  set down 0
  dict for {name time} $latest {
    set inst [$block findInst $name]
    set index [lsearch -exact $sizes [[$inst getMaster] getName]]
    if {$time < $last - $window && $index > 0} {
      $inst swapMaster [find_master [lindex $sizes [expr {$index - 1}]]]
      incr down
    }
  }
  puts [format "%s: %d stages end between %.1f and %.1f ps, %d stepped down" \
    $pattern [llength $times] [lindex $times 0] $last $down]
  return $down
}

# Only the leaves are resized, and only downwards, so that the trunk and the
# hops keep their loads and the latest leaf keeps its time.
report_step "tree balance"
set stage_sizes [lmap name {BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f} {first_cell ${name}_ASAP7_75t_SL}]
for {set round 0} {$round < 3} {incr round} {
  set changed 0
  foreach clock {core_clk cfg_clk} {
    incr changed [balance_stage ${clock}_leaf_* $stage_sizes 20.0]
  }
  estimate_parasitics -placement
  if {$changed == 0} {
    break
  }
}

# A region of a few sinks ends up to 57 ps ahead of the large ones, since its
# node repeater drives one or two leaves instead of sixteen, and a leaf that
# drives one gate clone is barely slowed by a smaller size. Such a region gets
# pad buffers ahead of its node repeater, about 18 ps each at SS, up to 10 ps
# short of the latest region.
proc pad_region {node count cell} {
  set block [ord::get_db_block]
  set input [$node findITerm A]
  set net [$input getNet]
  set region [regsub {_repeater_1$} [$node getName] {}]
  for {set k 0} {$k < $count} {incr k} {
    set buffer [odb::dbInst_create $block $cell "${region}_pad_$k"]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "${region}_pad_${k}_net"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation [[$node getBBox] xMin] [[$node getBBox] yMin]
    $buffer setPlacementStatus PLACED
  }
  $input disconnect
  $input connect $net
}

report_step "region balance"
set pad_cell [find_master [first_cell {BUFx4_ASAP7_75t_SL}]]
foreach clock {core_clk cfg_clk} {
  set latest [stage_latest ${clock}_region_*_repeater_1]
  set last [tcl::mathfunc::max {*}[dict values $latest]]
  set pads 0
  dict for {name time} $latest {
    set count [expr {int(($last - $time - 10.0) / 18.0)}]
    if {$count > 0} {
      pad_region [[ord::get_db_block] findInst $name] $count $pad_cell
      incr pads $count
      puts [format "%s: %.1f ps against %.1f, %d pads" $name $time $last $count]
    }
  }
  puts "$clock: $pads pad buffers on the region nodes"
}
legalize
estimate_parasitics -placement
foreach clock {core_clk cfg_clk} {
  set times [lsort -real [dict values [stage_latest ${clock}_region_*_repeater_1]]]
  puts [format "%s: region nodes end between %.1f and %.1f ps" $clock [lindex $times 0] [lindex $times end]]
}

report_step "clock tree at the slow corner (limits 350 ps insertion, 80 ps skew)"
hold_scan_enable
report_clock_latency -scenes slow -digits 1
report_clock_skew -setup -scenes slow -digits 1
report_clock_skew -hold -scenes fast -digits 1
report_check_types -max_slew -max_capacitance -violators
free_scan_enable

# What remains between the two clocks' mean arrivals is padded ahead of the
# earlier clock's pin buffer.
proc mean_arrivals {} {
  hold_scan_enable
  set means [list [mean_clock_arrival core_clk slow] [mean_clock_arrival cfg_clk slow]]
  free_scan_enable
  return $means
}

# pads go between the port and the pin buffer, where they drive no long wire
proc pad_clock {port count cell} {
  set block [ord::get_db_block]
  set first [$block findInst ${port}_trunk_0]
  set input [$first findITerm A]
  set net [$input getNet]
  for {set k 0} {$k < $count} {incr k} {
    set buffer [odb::dbInst_create $block $cell "${port}_pad_$k"]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "${port}_pad_${k}_net"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation [[$first getBBox] xMin] [[$first getBBox] yMin]
    $buffer setPlacementStatus PLACED
  }
  $input disconnect
  $input connect $net
}

report_step "clock balance"
set pad_cell [find_master [first_cell {BUFx4_ASAP7_75t_SL}]]
lassign [mean_arrivals] core_mean cfg_mean
puts [format "mean arrival at the slow corner: core_clk %.1f ps, cfg_clk %.1f ps" $core_mean $cfg_mean]
if {abs($core_mean - $cfg_mean) > 12.0} {
  set port [expr {$core_mean > $cfg_mean ? "cfg_clk" : "core_clk"}]
  set count [expr {round(abs($core_mean - $cfg_mean) / 18.0)}]
  pad_clock $port $count $pad_cell
  legalize
  estimate_parasitics -placement
  lassign [mean_arrivals] core_mean cfg_mean
  puts [format "$count pad buffers on $port: core_clk %.1f ps, cfg_clk %.1f ps" $core_mean $cfg_mean]
}
hold_scan_enable
report_clock_latency -scenes slow -digits 1
free_scan_enable
report_timing 4_cts_tree

order_scan_chains [file join $build_dir scan_chains.txt]

# the clones' enable and scan enable pins load nets that placement buffered
# for the original gates only
report_step "design repair"
repair_design
legalize
estimate_parasitics -placement

# repair from propagated clocks
report_step "setup repair"
repair_timing -setup -repair_tns 100
legalize
estimate_parasitics -placement

# the SRAMs' inputs want about 50 ps of hold at every corner
report_step "hold repair"
repair_timing -hold -hold_margin 5
legalize
estimate_parasitics -placement

# Setup and hold repair leave a few enable nets over their slew limit. The
# routed scan enable nets of the clones came out up to 16% slower than their
# estimate in route-2, so slew is repaired here with a 20% margin.
report_step "design repair after timing repair"
repair_design -slew_margin 20
legalize
estimate_parasitics -placement

report_timing 4_cts
save_stage 4_cts
