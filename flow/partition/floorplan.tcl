# Partition floorplan

source flow/partition/read_views.tcl
read_verilog $::env(IN_DB)
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)

# Sum cell and macro area of the netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core at the target utilisation and aspect
set core_area [expr {($cell_area * $::env(CELL_GROWTH) + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
set core_height [expr {sqrt($core_area / $::env(CORE_ASPECT))}]
set core_width [expr {$core_area / $core_height}]

# Widen the core if the activation macro row does not fit
set act_master [[ord::get_db] findMaster $::env(ACT_MACRO)]
set act_count [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] $::env(ACT_MACRO)]]
set act_width [expr {double([$act_master getWidth]) / $dbu}]
set row_need [expr {$::env(EDGE_MARGIN) + $act_count * $act_width \
  + ($act_count / 2) * ($::env(PIN_CHANNEL) + 0.864) + $::env(MACRO_HALO)}]
if {$core_width < $row_need} {
  puts "floorplan: core widened from [format %.1f $core_width] to [format %.1f $row_need] um for $act_count activation macros"
  set core_width $row_need
  set core_height [expr {$core_area / $core_width}]
}

# Snap to the site, row and track grid
set grid_x 0.432
set grid_y 2.16
set core_width [expr {ceil($core_width / $grid_x) * $grid_x}]
set core_height [expr {ceil($core_height / $grid_y) * $grid_y}]
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

# Make die, rows and tracks
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site asap7sc7p5t
source $kit_make_tracks

# Report the sizes
set report [open $::env(BUILD_DIR)/reports/floorplan/size.txt w]
puts $report [format "cell_area_um2    %.1f" $cell_area]
puts $report [format "macro_area_um2   %.1f" $macro_area]
puts $report [format "utilisation_pct  %.1f" $::env(CORE_UTILIZATION)]
puts $report [format "core_um          %.3f x %.3f" $core_width $core_height]
puts $report [format "die_um           %.3f x %.3f" $die_width $die_height]
puts $report [format "aspect           %.2f" [expr {$die_width / $die_height}]]
close $report
puts "floorplan: die [format %.2f $die_width] x [format %.2f $die_height] um, cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2"

write_db $::env(OUT_DB)
