# Partition detailed routing

source flow/partition/read_views.tcl
source flow/backend/report.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $kit_set_rc
set_routing_layers -signal M2-M6 -clock M4-M6

# Route globally again after the repair
# The repaired placement leaves a few dozen M5 overflows in hot spots over the macros, which the
# detailed router clears, so congestion is allowed here.
set report_dir $::env(BUILD_DIR)/reports/route
if {$::env(GRT_REPAIR)} {
  foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 50 -congestion_report_file $report_dir/congestion_final.rpt \
    -allow_congestion -verbose
}
estimate_parasitics -global_routing
report_clock_arrivals $report_dir/global_clock.txt clk
report_paths global
report_stage global

# Route with the thread count fixed by make, so that runs repeat
detailed_route \
  -output_drc $report_dir/drc.rpt \
  -droute_end_iter $::env(DROUTE_END_ITER) \
  -verbose 1

# Count the router's markers
set markers 0
if {[file exists $report_dir/drc.rpt]} {
  set drc [open $report_dir/drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $drc]]
  close $drc
}
puts "route: $markers router markers left"

# Report the router's result
# Extracted timing waits for the finishing stage, where the database is complete.
report_stage detail [list router_markers $markers]

write_db $::env(OUT_DB)
