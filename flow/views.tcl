set flow_dir [file dirname [file normalize [info script]]]
source [expr {[info exists ::env(NQE_SETUP)] ? $::env(NQE_SETUP) : "flow/setup.tcl"}]
set build_dir $block_dir
set_thread_count $threads
suppress_message STA 1212

proc read_libraries {} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib $::libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_physical {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
}

proc load_constraints {} {
  read_sdc $::func_sdc
  source $::rc_tcl
  source [file join $::flow_dir wire_rc.tcl]
  set_dont_use $::dont_use
}

proc open_stage {name} {
  read_libraries
  read_db [file join $::build_dir $name.odb]
  load_constraints
}

proc save_stage {name} {
  global_connect
  write_db [file join $::build_dir $name.odb]
  write_verilog [file join $::build_dir $name.v]
}

proc micron {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {um} {
  return [ord::microns_to_dbu $um]
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name in the libraries"
  }
  return $master
}

# point sets {x y object} in um
proc centroid {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

proc extent {points} {
  set xs [lsort -real [lmap point $points {lindex $point 0}]]
  set ys [lsort -real [lmap point $points {lindex $point 1}]]
  return [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
}

# halves by count along the longer side, until there are count parts
proc split_points {points count} {
  if {$count <= 1 || [llength $points] < 2} {
    return [list $points]
  }
  lassign [extent $points] lx ly ux uy
  set axis [expr {$ux - $lx >= $uy - $ly ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_points [lrange $sorted 0 [expr {$half - 1}]] [expr {$count / 2}]] \
                 [split_points [lrange $sorted $half end] [expr {$count / 2}]]]
}

# halves until each part holds at most limit points within span (width plus height)
proc compact_points {points limit span} {
  lassign [extent $points] lx ly ux uy
  if {[llength $points] <= $limit && $ux - $lx + $uy - $ly <= $span} {
    return [list $points]
  }
  set parts [split_points $points 2]
  return [concat [compact_points [lindex $parts 0] $limit $span] [compact_points [lindex $parts 1] $limit $span]]
}

proc macro_instances {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

proc report_step {title} {
  puts "\n== $title ([clock format [clock seconds] -format %T])"
}

proc set_layers {} {
  source $::route_layers_tcl
}

# The SDC holds scan_en low. Repair runs with it free, or it leaves the
# 25,000-pin scan enable net unbuffered and the shift paths unrepaired.
# test_mode stays low: with it free, the reset bypass makes port-to-port
# paths that no repair can meet and that starve the real ones.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
}

proc hold_scan_enable {} {
  set_case_analysis 0 [get_ports scan_en]
}

# func mode, worst paths first
proc report_timing {stage} {
  hold_scan_enable
  set report [file join $::build_dir $stage.timing.rpt]
  puts "\n== $stage, func mode, slow corner"
  report_tns -digits 1
  report_wns -digits 1
  report_checks -path_delay max -scenes slow -group_path_count 30 -sort_by_slack -format summary -digits 1 > $report
  report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -fields {fanout capacitance slew} -digits 1 >> $report
  report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -format summary -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -format summary -digits 1
  free_scan_enable
}

# stop on what the constraints leave untimed or the floorplan leaves loose
proc check_constraints {} {
  hold_scan_enable
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set text [string trim [sta::redirect_string_end]]
  free_scan_enable
  if {$text ne ""} {
    puts $text
    error "check_setup found unconstrained or unclocked logic"
  }
}

proc check_supplies {} {
  set loose 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr loose
      }
    }
  }
  if {$loose > 0} {
    error "$loose supply pins are not connected"
  }
}

proc check_macros {} {
  set core [[ord::get_db_block] getCoreArea]
  set boxes {}
  foreach inst [macro_instances] {
    set box [$inst getBBox]
    if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "[$inst getName] is unplaced or outside the core"
    }
    foreach other $boxes {
      lassign $other name lx ly ux uy
      if {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly} {
        error "[$inst getName] overlaps $name"
      }
    }
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Global placement leaves a few cells in the narrow slots between the backs of
# two macros, 40 um from the nearest row, beyond the default search distance.
proc legalize {} {
  detailed_placement -max_displacement 60
  check_placement -verbose
}
