# Partition repair and detailed placement

source flow/partition/read_views.tcl
read_db $::env(IN_DB)
read_sdc $::env(SDC_FILE)
source $kit_set_rc
set_routing_layers -signal M2-M6 -clock M4-M6
foreach pattern $::env(DONT_USE_CELLS) {
  set_dont_use [get_lib_cells */$pattern]
}

# Drop the blockages of the SRAM channels
# The global placer has kept the channels clear, and the end caps and taps inside them would
# fail the row check of every later legalisation.
set block [ord::get_db_block]
set blockages [$block getBlockages]
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
puts "place: [llength $blockages] channel blockages removed after global placement"
estimate_parasitics -placement

# Buffer the ports and repair slew, capacitance and fanout
# Gain-based buffering builds trees for the high-fanout nets (scan_en, resets, selects).
buffer_ports
repair_design -buffer_gain 4.0 -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)

# Repair setup in LVT and RVT first
# The margin covers the clock skew and detours that placement does not see yet.
source flow/partition/report.tcl
set repair_report $::env(BUILD_DIR)/reports/place/repair.txt
file delete $repair_report
report_setup_slack $repair_report "after repair_design"
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt_cells
repair_timing -setup -setup_margin 20
report_setup_slack $repair_report "after repair in LVT and RVT"

# Let the paths that still fail take SLVT
# Held back until now to keep SLVT well under the specification's 25% of cells.
unset_dont_use $slvt_cells
foreach pattern $::env(DONT_USE_CELLS) {
  set_dont_use [get_lib_cells */$pattern]
}
repair_timing -setup -setup_margin 20
report_setup_slack $repair_report "after repair with SLVT"
global_connect

# Legalise
detailed_placement

# Repair the paths that legalisation lengthened, and legalise again
estimate_parasitics -placement
report_setup_slack $repair_report "after legalisation"
repair_timing -setup -setup_margin 20
report_setup_slack $repair_report "after second repair"
detailed_placement
optimize_mirroring
check_placement -verbose

# Tie the supply pins of the cells that the last repair added
global_connect

# Report timing at the slow corner
set report_dir $::env(BUILD_DIR)/reports/place
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $report_dir/setup.txt
report_checks -path_delay min -group_path_count 5 > $report_dir/hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/drv.txt
set summary [open $report_dir/timing.txt w]
puts $summary [format "wns_ps  %.1f" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $summary [format "tns_ps  %.1f" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts $summary [format "hold_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd min]}]]
close $summary
puts [exec cat $report_dir/timing.txt]
report_block_area $report_dir/area.txt

write_db $::env(OUT_DB)
write_def $::env(BUILD_DIR)/place.def
