set build_dir [expr {[info exists ::env(NQE_BUILD)] ? $::env(NQE_BUILD) : "build/nqe"}]
source [expr {[info exists ::env(NQE_SETUP)] ? $::env(NQE_SETUP) : "flow/setup.tcl"}]
set checks [expr {[info exists ::env(CHECKS)] ? $::env(CHECKS) : "outline macros keepouts pins scan layers"}]

if {[info exists ::env(CHECK_DEF)]} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
} else {
  read_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/3_place.odb"}]
}
set block [ord::get_db_block]
set failures 0

proc result {name ok detail} {
  puts [format "%-4s %-9s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set core [box_um [$block getCoreArea]]
set die [box_um [$block getDieArea]]
lassign $core core_lx core_ly core_ux core_uy
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# outline: 1.5:1, on the site grid, 46% from the synthesized cells
if {"outline" in $checks} {
  set aspect [expr {$core_width / $core_height}]
  result outline [expr {abs($aspect - 1.5) < 0.01}] [format "core %.3f x %.3f um, aspect %.3f" $core_width $core_height $aspect]

  set sites_x [expr {$core_width / 0.054}]
  set rows_y [expr {$core_height / 0.27}]
  result outline [expr {abs($sites_x - round($sites_x)) < 1e-3 && abs($rows_y - round($rows_y)) < 1e-3}] \
    [format "core spans %.3f sites and %.3f rows" $sites_x $rows_y]

  set netlist [expr {[info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) : "$build_dir/synth.v"}]
  set synth_area 0.0
  set file [open $netlist]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*([A-Za-z]\w*)\s+\S+\s*\($} $line -> cell]} {
      set master [[ord::get_db] findMaster $cell]
      if {$master ne "NULL"} {
        set synth_area [expr {$synth_area + [um [$master getWidth]] * [um [$master getHeight]]}]
      }
    }
  }
  close $file
  set start [expr {100.0 * $synth_area / ($core_width * $core_height)}]
  result outline [expr {abs($start - 46.0) <= 0.5}] [format "starting utilization %.1f%% (synthesized cells and macros %.0f um2)" $start $synth_area]

  set placed_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  puts [format "     placed utilization %.1f%% with taps, scan and repair" [expr {100.0 * $placed_area / ($core_width * $core_height)}]]
}

# macros: order, orientation, pin sides, band height, channels
proc pin_center {inst pattern} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  return [list [um [expr {round($x / $count)}]] [um [expr {round($y / $count)}]]]
}

if {"macros" in $checks} {
  set order {}
  foreach inst $macros {
    lappend order [list [um [[$inst getBBox] xMin]] $inst]
  }
  set order [lmap item [lsort -real -index 0 $order] {lindex $item 1}]
  set names [lmap inst $order {regsub {.*u_sram_(\w+?)[./].*} [$inst getName] {\1}}]
  result macros [expr {$names eq {cq0 cq1 sq0 sq1 sq2 sq3 prp0 prp1}}] "west to east: $names"

  foreach {west east} $order {
    foreach inst [list $west $east] side {west east} {
      set kind [regsub {\d+$} [regsub {.*u_sram_(\w+?)[./].*} [$inst getName] {\1}] {}]
      set want [dict get {cq {MY R0} sq {R180 MX} prp {R180 MX}} $kind]
      set want [lindex $want [expr {$side eq "east"}]]
      lassign [box_um [$inst getBBox]] lx ly ux uy
      set pins_x [lindex [pin_center $inst clk] 0]
      set faces [expr {$pins_x > ($lx + $ux) / 2 ? "east" : "west"}]
      set read_y [lindex [pin_center $inst rd_out*] 1]
      set write_y [lindex [pin_center $inst wd_in*] 1]
      set reads [expr {$read_y > $write_y ? "north" : "south"}]
      set ok [expr {[$inst getOrient] eq $want && $faces ne $side && \
        $reads eq [expr {$kind eq "cq" ? "south" : "north"}] && \
        [$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
      result macros $ok "[$inst getName] [$inst getOrient] (planned $want), pins face $faces, read data $reads, [$inst getPlacementStatus]"
      set band_offset [expr {$ly - $core_ly}]
      result macros [expr {abs($band_offset - 52.0) <= 1.0}] [format "[$inst getName] stands %.2f um above the core's south edge" $band_offset]
    }
    set channel [expr {[um [[$east getBBox] xMin]] - [um [[$west getBBox] xMax]]}]
    result macros [expr {$channel >= 15.5 && $channel <= 24.0}] [format "channel %.2f um between [$west getName] and [$east getName]" $channel]
  }
}

# keep-outs: a halo round each macro, and no cells in the band outside the channels
if {"keepouts" in $checks} {
  set boxes [lmap inst $macros {box_um [$inst getBBox]}]
  set band_low [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set band_high [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  set openings {}
  set sorted [lsort -real -index 0 $boxes]
  foreach {west east} $sorted {
    lappend openings [list [lindex $west 2] [lindex $east 0]]
  }
  lappend openings [list $core_lx [lindex $sorted 0 0]] [list [lindex $sorted end 2] $core_ux]
  set openings [lmap span $openings {
    expr {[lindex $span 1] - [lindex $span 0] >= 10.0 ? $span : [continue]}
  }]

  set near 0
  set stray 0
  set worst 1e9
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    lassign [box_um [$inst getBBox]] lx ly ux uy
    foreach box $boxes {
      lassign $box mlx mly mux muy
      set dx [expr {max($mlx - $ux, $lx - $mux, 0.0)}]
      set dy [expr {max($mly - $uy, $ly - $muy, 0.0)}]
      set clearance [expr {max($dx, $dy)}]
      set worst [expr {min($worst, $clearance)}]
      if {$clearance < 1.0} {
        incr near
      }
    }
    if {$uy > $band_low && $ly < $band_high} {
      set inside 0
      foreach span $openings {
        if {$lx >= [lindex $span 0] && $ux <= [lindex $span 1]} {
          set inside 1
        }
      }
      if {!$inside} {
        incr stray
      }
    }
  }
  result keepouts [expr {$near == 0}] [format "%d cells within 1 um of a macro, closest %.2f um" $near $worst]
  result keepouts [expr {$stray == 0}] "$stray cells in the macro band outside the channels"
}

# pins by interface and edge
if {"pins" in $checks} {
  set sides {
    pcie_cq_* north pcie_cc_* north pcie_rq_* north desc_* south cqe_* south
    axil_* east scan_* west test_mode west
    core_clk southwest cfg_clk southwest core_rst_n southwest cfg_rst_n southwest
  }
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set want ""
    foreach {pattern side} $sides {
      if {[string match $pattern $name]} {
        set want $side
        break
      }
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
      lappend wrong "$name unplaced"
      continue
    }
    lassign [box_um [[lindex $pins 0] getBBox]] lx ly ux uy
    lassign $die die_lx die_ly die_ux die_uy
    set edge [expr {$uy >= $die_uy - 0.001 ? "north" : $ly <= $die_ly + 0.001 ? "south" : \
                    $ux >= $die_ux - 0.001 ? "east" : $lx <= $die_lx + 0.001 ? "west" : "inside"}]
    if {$edge eq "south" && $lx <= $core_lx + 25.0} {
      set edge southwest
    }
    if {$want eq "" || ($edge ne $want && !($want eq "south" && $edge eq "southwest"))} {
      lappend wrong "$name on $edge, wants [expr {$want eq "" ? "no port" : $want}]"
    }
    incr count
  }
  result pins [expr {[llength $wrong] == 0}] "[expr {$count - [llength $wrong]}] of $count pins on their edge[expr {[llength $wrong] ? ": [join [lrange $wrong 0 9] {; }]" : ""}]"
}

# scan chains, traced from each scan_in port
proc cell_kind {inst} {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    return scan
  } elseif {[string match DLL* $name]} {
    return latch
  } elseif {[regexp {^(BUF|INV|HB|CKINV)} $name]} {
    return repeater
  }
  return other
}

proc next_in_chain {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      switch [cell_kind $inst] {
        scan {
          if {$pin eq "SI"} {
            lappend found [list scan $inst]
          }
        }
        latch {
          if {$pin eq "D"} {
            lappend found [list latch $inst]
          }
        }
        repeater {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend nets [$out getNet]
            }
          }
        }
      }
    }
  }
  return $found
}

proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net NULL
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    }
  }
  return unknown
}

proc port_bit {name index} {
  foreach bit [list "$name\[$index\]" "$name\\\[$index\\\]"] {
    set bterm [[ord::get_db_block] findBTerm $bit]
    if {$bterm ne "NULL"} {
      return $bterm
    }
  }
  return NULL
}

if {"scan" in $checks} {
  set lengths {}
  set in_chains {}
  set latches {}
  set problems {}
  for {set index 0} {[port_bit scan_in $index] ne "NULL"} {incr index} {
    set net [[port_bit scan_in $index] getNet]
    set length 0
    set order {}
    while {1} {
      set next [next_in_chain $net]
      if {[llength $next] != 1} {
        lappend problems "chain $index breaks after $length flops ([llength $next] successors)"
        break
      }
      lassign [lindex $next 0] kind item
      if {$kind eq "port"} {
        if {$item ne [[port_bit scan_out $index] getName]} {
          lappend problems "chain $index ends on $item"
        }
        break
      }
      if {$item in $in_chains} {
        lappend problems "chain $index loops at [$item getName]"
        break
      }
      lappend in_chains $item
      lappend order $item
      if {$kind eq "latch"} {
        lappend latches [list $index $length $item]
        set net [[$item findITerm Q] getNet]
      } else {
        incr length
        set net [[$item findITerm QN] getNet]
      }
    }
    lappend lengths $length
    set chain($index) $order
  }

  set count [llength $lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  result scan [expr {$count == 16}] "$count chains"
  result scan [expr {$longest <= 1.1 * $shortest && [llength $problems] == 0}] \
    "lengths $shortest to $longest[expr {[llength $problems] ? ", [join $problems {; }]" : ""}]"

  set scan_total 0
  set se_loose 0
  set scan_en [[$block findBTerm scan_en] getNet]
  foreach inst [$block getInsts] {
    if {[cell_kind $inst] ne "scan"} {
      continue
    }
    incr scan_total
    set start [[$inst findITerm SE] getNet]
    if {![info exists se_reached($start)]} {
      set net $start
      while {$net ne "NULL" && $net ne $scan_en} {
        set driver NULL
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            break
          }
        }
        if {$driver eq "NULL" || [cell_kind $driver] ne "repeater"} {
          set net NULL
          break
        }
        foreach iterm [$driver getITerms] {
          if {[$iterm isInputSignal]} {
            set net [$iterm getNet]
          }
        }
      }
      set se_reached($start) [expr {$net ne "NULL"}]
    }
    if {!$se_reached($start)} {
      incr se_loose
    }
  }
  set stitched [expr {[llength $in_chains] - [llength $latches]}]
  result scan [expr {$stitched == $scan_total && $se_loose == 0}] \
    "$stitched of $scan_total scan flops in chains, $se_loose scan enables not from scan_en"

  set ok [expr {[llength $latches] == 1}]
  set detail "[llength $latches] lockup latches"
  if {$ok} {
    lassign [lindex $latches 0] index position latch
    set before [lrange $chain($index) 0 [expr {$position - 1}]]
    set after [lrange $chain($index) [expr {$position + 1}] end]
    set before_clocks [lsort -unique [lmap inst $before {clock_source $inst}]]
    set after_clocks [lsort -unique [lmap inst $after {clock_source $inst}]]
    set latch_clock [clock_source $latch]
    set ok [expr {$before_clocks eq "cfg_clk" && $after_clocks eq "core_clk" && $latch_clock eq "cfg_clk" \
                  && [string match DLLx1* [[$latch getMaster] getName]]}]
    set detail "chain $index: $position flops on $before_clocks, [[$latch getMaster] getName] on $latch_clock, [llength $after] flops on $after_clocks"
  }
  result scan $ok $detail

  # reset synchronizer stages: flops whose D comes from a reset port, and the
  # flops that sample those, through buffers and inverters only
  set sync {}
  foreach bterm [$block getBTerms] {
    if {![string match *rst_n [$bterm getName]]} {
      continue
    }
    set nets [list [$bterm getNet]]
    set stage 0
    while {[llength $nets] > 0 && $stage < 2} {
      set next_nets {}
      while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set pin [[$iterm getMTerm] getName]
          if {![$iterm isInputSignal]} {
            continue
          }
          if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]] && $pin eq "D"} {
            lappend sync $inst
            lappend next_nets [[$inst findITerm QN] getNet]
          } elseif {[cell_kind $inst] eq "repeater"} {
            foreach out [$inst getITerms] {
              if {[$out isOutputSignal]} {
                lappend nets [$out getNet]
              }
            }
          }
        }
      }
      set nets $next_nets
      incr stage
    }
  }
  set scanned [lmap inst $sync {expr {[cell_kind $inst] eq "scan" || $inst in $in_chains ? [$inst getName] : [continue]}}]
  result scan [expr {[llength $sync] == 4 && [llength $scanned] == 0}] \
    "[llength $sync] reset synchronizer flops, scanned: [expr {[llength $scanned] ? $scanned : "none"}]"
}

# routing layers: M1 to M7 in the technology, the flow's settings and the layout
if {"layers" in $checks} {
  set tech [[ord::get_db] getTech]
  set routing {}
  foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] > 0} {
      lappend routing [$layer getName]
    }
  }
  result layers [expr {$routing eq {M1 M2 M3 M4 M5 M6 M7}}] "technology routing layers $routing"
  result layers [expr {$max_routing_layer eq "M7"}] "flow routes signals up to $max_routing_layer"

  set used {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          dict set used [[$box getTechLayer] getName] 1
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set used [[$box getTechLayer] getName] 1
      }
    }
  }
  set used [lsort [dict keys $used]]
  result layers [expr {[llength [lmap layer $used {expr {$layer in $routing ? [continue] : $layer}}]] == 0 && "M7" in $used}] \
    "supply wires and pins on $used"
}

puts [expr {$failures ? "check_floorplan: $failures failed" : "check_floorplan: all passed"}]
exit [expr {$failures > 0}]
