# Partition clock tree

source flow/partition/read_views.tcl
source flow/backend/report.tcl
read_db $::env(IN_DB)
read_sdc $::env(SDC_FILE)
source $kit_set_rc
set_routing_layers -signal M2-M6 -clock M4-M6
foreach pattern $::env(DONT_USE_CELLS) {
  set_dont_use [get_lib_cells */$pattern]
}

# Estimate clock wires as M5, where the router puts the trunks
# The platform's clock figure (51 ohm/um) would make the builder add buffers the routed tree does not need.
set_wire_rc -clock -layer M5

# Detach the SRAM clock pins
# The builder would put the SRAMs on a macro tree of their own, clocked well ahead of the
# registers, so they are hung on the register tree once it stands.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set sram_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_pins $iterm
    $iterm disconnect
  }
}
puts "cts: [llength $sram_pins] SRAM clock pins detached"

# Build the tree from the clk pin
set cts_args [list -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) -sink_clustering_enable -repair_clock_nets]
if {$::env(CTS_CLUSTER_SIZE) ne ""} {
  lappend cts_args -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
}
clock_tree_synthesis {*}$cts_args {*}$::env(CTS_EXTRA_ARGS)

# Find the leaf buffers that reach registers from clk through buffers alone
proc ungated_leaf_buffers {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set drives_register 0
    foreach load [[$output getNet] getITerms] {
      set master [[$load getInst] getMaster]
      if {[$load getIoType] eq "INPUT" && [[$load getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
        set drives_register 1
      }
    }
    if {$drives_register} {
      lappend leaves $inst
    }
    lappend leaves {*}[ungated_leaf_buffers [$output getNet]]
  }
  return $leaves
}
set leaf_buffers [lsort -unique [ungated_leaf_buffers $clock_net]]
puts "cts: [llength $leaf_buffers] ungated leaf buffers"

# Give each SRAM a leaf buffer of its own beside its clock pin
# The new buffer shares its input net with the nearest register leaf buffer, so the SRAM
# sees the same number of stages as the registers around it.
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach iterm $sram_pins {
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  set nearest_distance inf
  foreach buffer $leaf_buffers {
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $buffer
      set nearest_distance $distance
    }
  }
  set branch [[$nearest findITerm A] getNet]
  set sram [$iterm getInst]
  set name clkbuf_sram_$index
  incr index
  set buffer [odb::dbInst_create $block [$nearest getMaster] $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts [format "cts: %s clocked by %s from %s, %.1f um from the nearest leaf" [$sram getName] $name [$branch getName] \
    [expr {$nearest_distance / double($dbu)}]]
}
global_connect

# Legalise the tree buffers
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report insertion and skew by sink class
set report_dir $::env(BUILD_DIR)/reports/cts
file mkdir $report_dir
report_clock_arrivals $report_dir/tree_clock.txt clk
report_clock_skew > $report_dir/tree_skew.txt
report_stage tree

write_db $::env(OUT_DB)
