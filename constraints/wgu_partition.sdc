# wgu_partition functional constraints

# core clock
create_clock -name clk -period 1000 [get_ports clk]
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
# A timing view for the top is written with timing_view set, because
# write_timing_model would otherwise count this driver into every arc.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Every port is registered at the pin. The top owns 650 ps of the cycle
# between its channel registers and these pins, the partition the rest.
set top_share 650

# streams from the top
set stream_inputs [get_ports {act_in_* grad_in_* mask_in_* drain_credit}]
set_input_delay {*}$core -max $top_share $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs

# credits, drain and events to the top
set top_outputs [get_ports {act_credit grad_credit slot_release* drain_valid drain_data* drain_last error_event*}]
set_output_delay {*}$core -max $top_share $top_outputs
set_output_delay {*}$core -min 0 $top_outputs

# reset from the top pipeline
set_input_delay {*}$core -max $top_share [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# scan
# scan_en stays free here so that the flow repairs hold on the shift paths. It takes no
# share of the cycle, because it is held at 0 in function and timed at 10 ns in shift.
set_input_delay {*}$core 0 [get_ports scan_en]
set scan_inputs [get_ports {scan_in*}]
set_input_delay {*}$core -max $top_share $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max $top_share [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
