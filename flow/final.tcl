source [file join [file dirname [info script]] views.tcl]

set ::clock_tree_built 1
open_stage 5_eco

# Verilog names may not begin with a digit, and write_verilog does not escape
# them: route-5's ECO named its slew buffers after the stage (5_eco_1_slew_0).
set renamed 0
foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
  if {[string is digit [string index [$object getName] 0]]} {
    $object rename eco_[$object getName]
    incr renamed
  }
}
puts "$renamed names given a letter first"

# global_connect skips cells marked do-not-touch, the lockup latch among them
report_step "final database"
set lockup [[ord::get_db_block] findInst scan_lockup]
$lockup setDoNotTouch 0
global_connect
$lockup setDoNotTouch 1

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $final_odb
write_def [file join $build_dir final.def]
write_verilog [file join $build_dir final.v]
write_verilog -include_pwr_gnd [file join $build_dir final_pg.v]

# the kit has one set of extraction rules, read at both corners
report_step "extraction"
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $rcx_rules
write_spef [file join $build_dir final.spef]
foreach role {slow fast} {
  read_spef -corner $role [file join $build_dir final.spef]
}

report_step "clock tree, extracted (limits 350 ps insertion, 80 ps skew)"
hold_scan_enable
report_clock_latency -scenes slow -digits 1
report_clock_latency -scenes fast -digits 1
free_scan_enable

report_timing final
report_design_area
