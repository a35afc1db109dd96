# one shift clock drives both clock ports
create_clock -name shift_clk -period 10000 [get_ports {core_clk cfg_clk}]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan flops take their scan inputs in shift mode
set_case_analysis 1 [get_ports scan_en]
# the reset ports bypass their synchronizers in shift mode
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM macros have a typical view only
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# tester
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set shift [at_mean_arrival shift_clk]

# every data port
set inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {scan_en test_mode}} {
        lappend inputs $port
    }
}
set_input_delay {*}$shift -min 0 $inputs
set_input_delay {*}$shift -max 3000 $inputs
set_output_delay {*}$shift -min 0 [all_outputs]
set_output_delay {*}$shift -max 3000 [all_outputs]
