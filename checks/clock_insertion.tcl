# Clock insertion and skew of the unit

set status [catch {
  source checks/flat_read.tcl
  set clock_name [setting CLOCK clk]
  set insertion_limit [setting INSERTION_LIMIT_PS 600]
  set skew_limit [setting SKEW_LIMIT_PS 100]
  set report_dir [setting REPORT_DIR]
  file mkdir $report_dir
  puts "clock: measuring $clock_name"

  # Read the constraints once the tree is built
  set ::clock_tree_built 1
  foreach sdc [setting SDC_FILES] {
    puts "clock: sourcing $sdc"
    source [need_file $sdc]
  }
  set clock [get_clocks $clock_name]
  if {![get_property $clock is_propagated]} {
    error "$clock_name is not propagated"
  }

  # Collect the clock pins of flops and SRAMs
  set sinks {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[lsearch -exact [get_property $pin clocks] $clock] >= 0} {
      lappend sinks $pin flop
    }
  }
  set flops [expr {[llength $sinks] / 2}]
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"]] {
    if {[lsearch -exact [get_property $pin clocks] $clock] >= 0} {
      lappend sinks $pin sram
    }
  }
  set srams [expr {[llength $sinks] / 2 - $flops}]
  puts "clock: $flops flops and $srams SRAMs on $clock_name"
  if {$flops == 0} {
    error "no flop is clocked by $clock_name"
  }

  # Take the late and early arrival of the rising edge at each sink
  set latest -1e30
  set earliest 1e30
  set file [open $report_dir/insertion.txt w]
  puts $file [format "%-8s %-5s %9s %9s  %s" kind clock late early pin]
  foreach {pin kind} $sinks {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    puts $file [format "%-8s %-5s %9.1f %9.1f  %s" $kind $clock_name $late $early [get_full_name $pin]]
    if {$late > $latest} {
      set latest $late
      set latest_pin [get_full_name $pin]
    }
    if {$early < $earliest} {
      set earliest $early
      set earliest_pin [get_full_name $pin]
    }
  }
  close $file
  report_clock_latency -clock $clock > $report_dir/clock_latency.rpt

  # Judge against the limits
  # Skew is the latest late arrival less the earliest early one, as in report_clock_latency.
  set skew [expr {$latest - $earliest}]
  set failures 0
  foreach {what value limit where} [list insertion $latest $insertion_limit $latest_pin \
                                          skew $skew $skew_limit "$latest_pin to $earliest_pin"] {
    set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr failures
    }
    puts [format "clock: %s %-9s %7.1f ps, limit %g ps (%s)" $verdict $what $value $limit $where]
  }
  if {$failures} {
    error "clock insertion of $design is over its limits"
  }
  puts "clock: PASS $design"
} message]

if {$status} {
  puts "clock: FAIL $message"
  exit 1
}
exit 0
