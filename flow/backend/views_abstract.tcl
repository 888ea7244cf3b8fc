# Partition abstract, netlist and constraints

source flow/partition/read_views.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Write the abstract with every used layer blocked
# The top routes over the partition on M7 alone, so M1 to M6 are closed above the pins.
set view_dir $::env(VIEW_DIR)
write_abstract_lef -bloat_occupied_layers $view_dir/$::env(DESIGN).lef

# Write the netlist without fill and taps
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $view_dir/$::env(DESIGN).v

# Write the constraints as timed, with propagated clocks
write_sdc -no_timestamp $view_dir/$::env(DESIGN).sdc
puts "views: wrote the abstract, netlist and constraints in $view_dir"
