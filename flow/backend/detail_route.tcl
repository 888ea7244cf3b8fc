# Detailed route

# Route with the thread count fixed by make, so that runs repeat, and count the router's markers
proc route_in_detail {report_dir} {
  detailed_route \
    -output_drc $report_dir/drc.rpt \
    -droute_end_iter $::env(DROUTE_END_ITER) \
    -verbose 1
  set markers 0
  if {[file exists $report_dir/drc.rpt]} {
    set drc [open $report_dir/drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $drc]]
    close $drc
  }
  return $markers
}
