source [file join [file dirname [info script]] views.tcl]

# Timing repair on the routed database with its own extracted parasitics.
# Only the nets of new, resized and moved cells get a new global route; the
# detailed route then follows the guides of every net. make runs the stage
# twice, the second time on the extraction of the first round's wires.
set ::clock_tree_built 1
set from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "5_route"}]
set to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "5_eco"}]
open_stage $from
free_scan_enable
set_layers

proc extract_and_read {name} {
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef [file join $::build_dir $name.spef]
  foreach corner {slow fast} {
    read_spef -corner $corner [file join $::build_dir $name.spef]
  }
}

report_step "extraction"
define_process_corner -ext_model_index 0 rcx
extract_and_read $from
report_timing $from

# where every cell stands and what every net joins, to find what repair changes
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {concat [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

set before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set joined {}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} {
    dict set joined [$net getName] [net_pins $net]
  }
}

# Placement left output buffers up to 130 um inside the core, and the wire
# between such a buffer and its pin makes the timing model's clock-to-output
# depend on the load in a way that its tables do not hold.
proc pin_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc move_output_buffers {reach} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    set iterms [[$bterm getNet] getITerms]
    if {[$bterm getIoType] ne "OUTPUT" || [llength $iterms] != 1} {
      continue
    }
    set driver [[lindex $iterms 0] getInst]
    set master [$driver getMaster]
    if {![string match BUF* [$master getName]]} {
      continue
    }
    lassign [pin_centre $bterm] x y
    lassign [$driver getLocation] cell_x cell_y
    if {abs($x - $cell_x) + abs($y - $cell_y) <= [dbu $reach]} {
      continue
    }
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $driver setLocation $x $y
    incr moved
  }
  puts "$moved output buffers moved to their pins"
}

# Pins over their slew limit on the extraction are mended here, ahead of
# repair_design, which judges the nets that it creates without wire. In
# route-5 its second round buffered 16 nets, and 18 pins ended over the limit
# after routing. A long wire gets a buffer halfway; a short one a stronger
# driver of the same function and threshold voltage.
proc stronger_cells {master} {
  if {![regexp {^([A-Za-z0-9]+?)x(p?[0-9]+f?)(_ASAP7_75t_[A-Z]+)$} $master -> base drive suffix]} {
    return {}
  }
  set area [get_property [lindex [get_lib_cells */$master] 0] area]
  set cells {}
  foreach cell [get_lib_cells -quiet */${base}x*$suffix] {
    set name [get_name $cell]
    if {[regexp "^${base}x\[p0-9\]+f?$suffix\$" $name] && [get_property $cell area] > $area
        && [lsearch -exact [lmap c $cells {lindex $c 1}] $name] < 0} {
      lappend cells [list [get_property $cell area] $name]
    }
  }
  return [lmap cell [lsort -real -index 0 $cells] {lindex $cell 1}]
}

proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew]
        && ![dict exists $pins $pin]} {
      dict set pins $pin $limit
    }
  }
  return $pins
}

proc find_pin {name} {
  return [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
}

proc instance_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc repair_extracted_slew {reach margin} {
  set split 0
  set sized 0
  set left {}
  set crowded {}
  set crowded_nets {}
  dict for {name limit} [slew_violators] {
    set pin [find_pin $name]
    if {$pin eq ""} {
      lappend left $name
      continue
    }
    if {[get_property $pin slew_max] <= $limit} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      lappend left $name
      continue
    }
    set driver_inst [get_cells -of_objects $driver]
    if {[get_property $pin direction] eq "input"} {
      lassign [instance_centre [sta::sta_to_db_inst $driver_inst]] driver_x driver_y
      lassign [instance_centre [sta::sta_to_db_inst [get_cells -of_objects $pin]]] load_x load_y
      if {abs($driver_x - $load_x) + abs($driver_y - $load_y) > [dbu $reach]} {
        set middle [list [micron [expr {($driver_x + $load_x) / 2}]] [micron [expr {($driver_y + $load_y) / 2}]]]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin -location $middle \
          -buffer_name slew_${::to}_$split -net_name slew_${::to}_net_$split
        incr split
        continue
      }
    }
    set fixed 0
    foreach cell [stronger_cells [get_property $driver_inst ref_name]] {
      replace_cell $driver_inst $cell
      if {[get_property $pin slew_max] <= $limit * (1 - $margin)} {
        set fixed 1
        break
      }
    }
    if {$fixed} {
      incr sized
    } elseif {[get_property $pin direction] eq "input"} {
      dict lappend crowded [get_full_name $net] $name
      dict set crowded_nets [get_full_name $net] $net
    } else {
      lappend left $name
    }
  }

  # A net that stays over the limit with its strongest driver has too much
  # wire for one driver. Route-7's first round left 16 scan enable pins of
  # gate clones at up to 0.52 ns on one such net, whose 68 loads spread over
  # 45 by 30 um. Its loads go into compact groups, each behind a buffer.
  set buffered 0
  dict for {net_name pins} $crowded {
    set points {}
    foreach load [get_pins -of_objects [dict get $crowded_nets $net_name] -filter "direction==input"] {
      lassign [instance_centre [sta::sta_to_db_inst [get_cells -of_objects $load]]] x y
      lappend points [list [micron $x] [micron $y] $load]
    }
    set groups [compact_points $points 12 30.0]
    if {[llength $groups] < 2} {
      lappend left {*}$pins
      continue
    }
    foreach group $groups {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [lmap point $group {lindex $point 2}] \
        -location [centroid $group] -buffer_name slew_${::to}_group_$buffered -net_name slew_${::to}_group_net_$buffered
      incr buffered
    }
  }
  puts "extracted slew: $split long wires split, $sized drivers resized, $buffered group buffers on [dict size $crowded] nets, [llength $left] pins left $left"
}

# Clock tree balance on the extraction
# The clock stage balances the tree on the placement estimate, which in
# route-7 put the regions within 19 ps of each other at SS, and routing then
# spread them over 41 ps: the 45 centre buffers, though within 5 um of each
# other, saw their input 184 to 202 ps after the edge, and some hops came out
# slower than others. The SRAM pin buffers, a stage short of the flops, were
# the earliest sinks. Each buffer whose sinks start more than the window
# ahead of the latest sink steps down a size, a round at a time, so that the
# tree only slows where it is early and its latest sink keeps its time.
proc stage_sinks {} {
  hold_scan_enable
  set times {}
  dict for {clock pins} [::clock_arrival::latencies] {
    if {$clock ne "core_clk"} {
      continue
    }
    dict for {pin corners} $pins {
      dict set times $pin [expr {[dict get $corners slow] * 1e12}]
    }
  }
  free_scan_enable
  return $times
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# the leaf above a gate clone, or the pin buffer of an SRAM
proc balance_buffer {pin} {
  set inst [driver_inst [[sta::sta_to_db_pin $pin] getNet]]
  if {$inst ne "NULL" && [string match ICG* [[$inst getMaster] getName]]} {
    set inst [driver_inst [[$inst findITerm CLK] getNet]]
  }
  return $inst
}

proc balance_clock_tree {window rounds} {
  set sizes [lmap name {BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f} {string cat $name _ASAP7_75t_SL}]
  set buffers {}
  for {set round 0} {$round < $rounds} {incr round} {
    set times [stage_sinks]
    set last [tcl::mathfunc::max {*}[dict values $times]]
    set first [tcl::mathfunc::min {*}[dict values $times]]
    set earliest {}
    dict for {pin time} $times {
      if {![dict exists $buffers $pin]} {
        dict set buffers $pin [balance_buffer $pin]
      }
      set buffer [dict get $buffers $pin]
      if {$buffer ne "NULL" && (![dict exists $earliest $buffer] || [dict get $earliest $buffer] > $time)} {
        dict set earliest $buffer $time
      }
    }
    set stepped 0
    dict for {buffer time} $earliest {
      set index [lsearch -exact $sizes [[$buffer getMaster] getName]]
      if {$time < $last - $window && $index > 0} {
        $buffer swapMaster [find_master [lindex $sizes [expr {$index - 1}]]]
        incr stepped
      }
    }
    puts [format "clock balance round %d: core_clk sinks %.1f to %.1f ps at SS, %d buffers stepped down" \
      $round $first $last $stepped]
    if {$stepped == 0} {
      break
    }
  }
}

report_step "repair"
remove_fillers
global_route -start_incremental
balance_clock_tree 65.0 8
move_output_buffers 20
repair_extracted_slew 40 0.1
# Route-7's second round met setup and hold on the first round's extraction,
# and the reroute of its 311 nets then left 2 setup endpoints at -10.6 ps,
# 6 hold endpoints at -3.6 ps and 8 pins over the slew limit. The repairs
# keep margins of about that size.
repair_design -slew_margin 10
repair_timing -setup -setup_margin 15 -repair_tns 100
repair_timing -hold -hold_margin 12

# Only new and resized cells may move in legalization, so that few
# neighbours lose their wires.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
legalize
foreach inst $held {
  $inst setPlacementStatus PLACED
}

set touched {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && (![dict exists $joined [$net getName]] || [dict get $joined [$net getName]] ne [net_pins $net])} {
    dict set touched [$net getName] $net
  }
}
puts "[dict size $touched] nets to reroute"

# An incremental global route of 38,240 nets did not end within 1 h 45 min.
# Above the limit the repaired placement is routed again from scratch in a
# session of its own (flow/eco_reroute.tcl).
set incremental_limit 4000
if {[dict size $touched] > $incremental_limit} {
  puts "more than $incremental_limit nets changed: the repaired placement is routed again in full"
  write_db [file join $build_dir 5_eco_placed.odb]
  exit 0
}

foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# A detailed route over the unchanged nets' wires did not converge (run eco-4:
# 5,355,452 violations after the first pass, against 67,548 in a full route).
# Every signal wire is therefore removed, and the router works from the kept
# global-route guides, which hold the unchanged nets to the paths that they
# had when the repair was judged on their extraction.
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "$unrouted nets unrouted, their guides kept"

report_step "filler"
set fillers {}
foreach flavour {L SL R} {
  lappend fillers FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose

report_step "detailed route"
detailed_route -output_drc [file join $build_dir ${to}_drc.rpt] -verbose 1
save_stage $to

report_step "extraction after repair"
extract_and_read $to
report_timing $to
