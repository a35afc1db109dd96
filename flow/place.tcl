source [file join [file dirname [info script]] views.tcl]

open_stage 3_gpl
free_scan_enable
set_layers

estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
legalize

estimate_parasitics -placement
report_timing 3_place
report_design_area
save_stage 3_place
