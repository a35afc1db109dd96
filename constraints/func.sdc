# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name cfg_clk -period 2000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]
# the resets reach the logic only through their synchronizers in functional mode
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM macros have a typical view only
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# board
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]

# pcie streams
set inputs [get_ports -filter "direction == input" pcie_*]
set outputs [get_ports -filter "direction == output" pcie_*]
set_input_delay {*}$core -min 0 $inputs
set_input_delay {*}$core -max 400 $inputs
set_output_delay {*}$core -min 0 $outputs
set_output_delay {*}$core -max 400 $outputs

# descriptor and completion streams to the i/o processor
set inputs [get_ports -filter "direction == input" {desc_* cqe_*}]
set outputs [get_ports -filter "direction == output" {desc_* cqe_*}]
set_input_delay {*}$core -min 0 $inputs
set_input_delay {*}$core -max 550 $inputs
set_output_delay {*}$core -min 0 $outputs
set_output_delay {*}$core -max 550 $outputs

# axi4-lite
set inputs [get_ports -filter "direction == input" axil_*]
set outputs [get_ports -filter "direction == output" axil_*]
set_input_delay {*}$cfg -min 0 $inputs
set_input_delay {*}$cfg -max 900 $inputs
set_output_delay {*}$cfg -min 0 $outputs
set_output_delay {*}$cfg -max 900 $outputs

# resets, each into the synchronizer of its own domain
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set_input_delay {*}$core -max 400 [get_ports core_rst_n]
set_input_delay {*}$cfg -min 0 [get_ports cfg_rst_n]
set_input_delay {*}$cfg -max 400 [get_ports cfg_rst_n]

# scan chains
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_input_delay {*}$core -max 400 [get_ports scan_in*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
set_output_delay {*}$core -max 400 [get_ports scan_out*]
