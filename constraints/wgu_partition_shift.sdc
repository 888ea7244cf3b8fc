# wgu_partition scan shift constraints

# Hold every scan flop on its scan input and keep the SRAMs disabled while
# the chains shift.
set_case_analysis 1 [get_ports scan_en]

# shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM views are typical only, so they take twice the derate of the cells
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeram7_256x32 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# scan chains
set_input_delay {*}$core -max 3000 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 3000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# functional ports, held to their functional budgets
set top_share 650
set functional_inputs [get_ports {rst_n act_in_* grad_in_* mask_in_* drain_credit}]
set_input_delay {*}$core -max $top_share $functional_inputs
set_input_delay {*}$core -min 0 $functional_inputs
set functional_outputs [get_ports {act_credit grad_credit slot_release* drain_valid drain_data* drain_last error_event*}]
set_output_delay {*}$core -max $top_share $functional_outputs
set_output_delay {*}$core -min 0 $functional_outputs
