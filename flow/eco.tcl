source [file join [file dirname [info script]] views.tcl]

# Timing repair on the routed database with its own extracted parasitics.
# Only the nets of new, resized and moved cells get a new global route; the
# detailed route then follows the guides of every net.
set ::clock_tree_built 1
open_stage 5_route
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
extract_and_read 5_route
report_timing 5_route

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

report_step "repair"
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5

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
detailed_route -output_drc [file join $build_dir 5_eco_drc.rpt] -verbose 1
save_stage 5_eco

report_step "extraction after repair"
extract_and_read 5_eco
report_timing 5_eco
