yosys -import
package require json
source $::env(NQE_SETUP)

set stage_dir $block_dir
file mkdir $stage_dir

# cell and macro views
set mapping_libs {}
foreach flavour $synth_flavours {
    foreach lib $libs(slow) {
        if {[regexp "_${flavour}VT_" $lib]} { lappend mapping_libs $lib }
    }
}
set sram_libs [lrange $libs(slow) end-[expr {[llength $sram_masters] - 1}] end]
set kit_libs [lsearch -all -inline $libs(slow) *_RVT_*]
foreach lib [concat $mapping_libs $sram_libs] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}
# the clock gate wrapper instantiates the RVT ICG
foreach lib [lsearch -all -inline $kit_libs *_SEQ_*] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# sources
set files {}
set includes {}
set defines {}
if {[file exists design.json]} {
    set channel [open design.json]
    set design [json::json2dict [read $channel]]
    close $channel
    set files [dict get $design files]
    if {[dict exists $design inc] && [dict get $design inc] ne "null"} {
        set includes [dict get $design inc]
    }
    if {[dict exists $design defines] && [dict get $design defines] ne "null"} {
        set defines [dict get $design defines]
    }
} else {
    set files [lsort [glob rtl/*.sv]]
}
set slang_args [list --top $top --ignore-assertions -G TRACKER_DEPTH=$tracker_depth --threads $threads]
foreach folder $includes {
    lappend slang_args -I $folder
}
foreach define $defines {
    lappend slang_args -D $define
}
foreach master $sram_masters {
    lappend slang_args --blackboxed-module $master
}
read_slang {*}$slang_args {*}$files
hierarchy -check -top $top

# generic synthesis, flat
synth -top $top -flatten -noabc -run :fine
synth -top $top -flatten -noabc -run fine:check
opt -purge

# flip-flops keep the names of their registers
splitnets
yosys rename -wire t:*DFF*

# flip-flops
set dont_use_args {}
foreach pattern $synth_dont_use {
    lappend dont_use_args -dont_use $pattern
}
set seq_libs [lsearch -all -inline $mapping_libs *_SEQ_LVT_*]
dfflibmap -liberty [lindex $seq_libs 0] {*}$dont_use_args
opt
setundef -zero

# logic, mapped for delay at the slow corner
set constraints $stage_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.9"
close $channel
set liberty_args {}
foreach lib $mapping_libs {
    lappend liberty_args -liberty $lib
}
abc -D $core_period_ps -constr $constraints {*}$liberty_args {*}$dont_use_args \
    -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$min_buffer
check -assert -mapped

# reports
set stat_libs {}
foreach lib [concat $mapping_libs $sram_libs $kit_libs] {
    lappend stat_libs -liberty $lib
}
tee -q -o $stage_dir/synth_stat.txt stat {*}$stat_libs
tee -q -o $stage_dir/synth_stat.json stat -json {*}$stat_libs
tee -q -o $stage_dir/synth_cells.json stat -json {*}$stat_libs t:*_ASAP7_75t_*

# the liberty reader's messages come ahead of the json
proc read_stat {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set modules [dict get [json::json2dict [string range $text [string first "\n\{" $text] end]] modules]
    return [dict get $modules "\\$::top"]
}
set totals [read_stat $stage_dir/synth_stat.json]
set cell_area [dict get [read_stat $stage_dir/synth_cells.json] area]
set counts [dict get $totals num_cells_by_type]
set cells 0
set flops 0
set buffers 0
set by_flavour [dict create L 0 SL 0 R 0 macro 0]
dict for {type count} $counts {
    incr cells $count
    if {[regexp {^(DFF|SDF|ASYNC_DFF)} $type]} { incr flops $count }
    if {[regexp {^(BUF|HB|TIE)} $type]} { incr buffers $count }
    if {[regexp {_ASAP7_75t_(L|SL|R)$} $type -> flavour]} {
        dict incr by_flavour $flavour $count
    } else {
        dict incr by_flavour macro $count
    }
}
set standard [expr {$cells - [dict get $by_flavour macro]}]
set summary [open $stage_dir/synth_summary.txt w]
puts $summary "design $top, TRACKER_DEPTH $tracker_depth"
puts $summary "cells $cells (standard cells $standard, macros [dict get $by_flavour macro])"
puts $summary "cells without buffers and ties [expr {$cells - $buffers}]"
puts $summary "flip-flops $flops"
puts $summary "clock gates [expr {[dict exists $counts ICGx1_ASAP7_75t_R] ? [dict get $counts ICGx1_ASAP7_75t_R] : 0}]"
puts $summary [format "area %.1f um2: standard cells %.1f, macros %.1f" [dict get $totals area] $cell_area \
    [expr {[dict get $totals area] - $cell_area}]]
foreach flavour {L SL R} {
    puts $summary [format "%s cells %d (%.1f%% of standard cells)" \
        [dict get {L LVT SL SLVT R RVT} $flavour] [dict get $by_flavour $flavour] \
        [expr {100.0 * [dict get $by_flavour $flavour] / max($standard, 1)}]]
}
close $summary

write_verilog -noattr -noexpr -nohex -nodec $synth_netlist
