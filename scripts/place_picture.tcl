set build_dir [expr {[info exists ::env(NQE_BUILD)] ? $::env(NQE_BUILD) : "build/nqe"}]
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "3_place"}]
read_db [file join $build_dir $stage.odb]

# cells, macros and pins without the grid, which would hide them
set hidden {
  "Nets/Power" "Nets/Ground" "Shape Types/Routing/Segments" "Shape Types/Routing/Vias"
  "Instances/Physical/Welltap" "Instances/Physical/Endcap" "Instances/Physical/Fill cell"
  "Misc/Instances/Names"
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -width 1600 {*}$options [file join $build_dir $stage.png]
