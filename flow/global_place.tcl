source [file join [file dirname [info script]] views.tcl]
source [file join $flow_dir scan.tcl]

open_stage 2_floorplan
free_scan_enable
set_layers
check_macros
check_supplies

# the cells take a third of the free core, so a target density well above
# that keeps connected cells together
set density 0.60
global_placement -skip_io -density $density

report_step "scan chains"
stitch_scan_chains 16 [file join $build_dir scan_chains.txt]
buffer_ports
check_constraints

# four tracks between pins, so that the 770 north pins spread over half the edge
place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks

# CI may place by wire length alone (GPL_TIMING=0): the timing-driven
# placement repairs the whole design twice and takes most of this stage
if {![info exists ::env(GPL_TIMING)] || $::env(GPL_TIMING)} {
  report_step "timing-driven placement"
  global_placement -timing_driven -density $density
} else {
  report_step "placement"
  global_placement -density $density
}

report_step "legalization"
legalize

estimate_parasitics -placement
report_timing 3_gpl
save_stage 3_gpl
