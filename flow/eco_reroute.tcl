source [file join [file dirname [info script]] views.tcl]

set ::clock_tree_built 1
set to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "5_eco"}]
open_stage 5_eco_placed
free_scan_enable
set_layers

report_step "wires removed"
set removed 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts "$removed nets unrouted"

report_step "global route"
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file [file join $build_dir 5_eco_congestion.rpt]
estimate_parasitics -global_routing
report_timing ${to}_grt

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
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $rcx_rules
write_spef [file join $build_dir $to.spef]
foreach role {slow fast} {
  read_spef -corner $role [file join $build_dir $to.spef]
}
report_timing $to
