# Stage reports

# Write cell, macro and core area with utilisation
proc report_block_area {path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  set vt_counts [dict create LVT 0 RVT 0 SLVT 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
      continue
    }
    incr cells
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> tag]} {
      dict incr vt_counts [dict get {L LVT R RVT SL SLVT} $tag]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set file [open $path w]
  puts $file [format "cells            %d" $cells]
  puts $file [format "cell_area_um2    %.1f" $cell_area]
  puts $file [format "macro_area_um2   %.1f" $macro_area]
  puts $file [format "core_area_um2    %.1f" $core_area]
  puts $file [format "utilisation_pct  %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  dict for {vt count} $vt_counts {
    puts $file [format "%-16s %d (%.1f%%)" $vt $count [expr {$cells ? 100.0 * $count / $cells : 0}]]
  }
  close $file
  puts [exec cat $path]
}

# Append worst and total setup slack to a stage report
proc report_setup_slack {path label} {
  set line [format "%-28s wns_ps %8.1f  tns_ns %9.1f" $label \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::total_negative_slack_cmd max]}]]
  set file [open $path a]
  puts $file $line
  close $file
  puts "place: $line"
}
