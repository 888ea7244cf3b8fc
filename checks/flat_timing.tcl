# Flat timing of the unit

set status [catch {
  source checks/flat_read.tcl
  set mode [setting MODE]
  set report_dir [setting REPORT_DIR]
  file mkdir $report_dir
  puts "flat: timing the $mode mode"

  # Read the constraints once the tree is built
  set ::clock_tree_built 1
  foreach sdc [setting SDC_FILES] {
    puts "flat: sourcing $sdc"
    source [need_file $sdc]
  }

  # Report setup and hold
  set failures 0
  set prefix $report_dir/${mode}_$corner
  foreach {check side} {setup max hold min} {
    set slack [worst_slack -$side]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      error "no $check path is timed in $mode at $corner"
    }
    set violations [sta::endpoint_violation_count $side]
    set tns [total_negative_slack -$side]
    report_checks -path_delay $side -group_path_count 20 -fields {slew cap fanout} -digits 1 > ${prefix}_$check.rpt
    set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr failures
    }
    puts [format "flat: %s %-5s %-5s %-5s worst %8.1f ps  total %10.1f ps  %6d endpoints failing" \
      $verdict $mode $corner $check $slack $tns $violations]
  }
  if {$failures} {
    error "flat timing of $design failed in $mode at $corner"
  }
  puts "flat: PASS $design $mode $corner"
} message]

if {$status} {
  puts "flat: FAIL $message"
  exit 1
}
exit 0
