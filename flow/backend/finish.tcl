# Fill, final database and extracted timing

source flow/backend/open.tcl

# Fill every row
# The DRC deck wants continuous wells and implants, so no gap is left open.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# Rename the nets that carry a port's name but are not on that port
# Scan stitching takes a scan_out port off its tie net, and where synthesis let other constant
# loads share that net it keeps the port's name. The netlist writer would then join those loads to
# the port.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
    set number 0
    while {[$block findNet "${name}_shared$number"] ne "NULL"} {
      incr number
    }
    $net rename "${name}_shared$number"
    puts "finish: net $name renamed ${name}_shared$number, its port is on [[$bterm getNet] getName]"
  }
}

# Write the database, DEF and netlist before extraction
# extract_parasitics drops the router's patches from the block it works on.
write_db $::env(OUT_DB)
write_def $::env(BUILD_DIR)/final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(BUILD_DIR)/final.v

# Extract with the kit's rules and load the result at each corner
# The kit has one RC set, so every corner reads the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD_DIR)/final.spef
foreach corner $corners {
  read_spef -corner $corner $::env(BUILD_DIR)/final.spef
}

# Report
set report_dir $::env(BUILD_DIR)/reports/finish
file mkdir $report_dir
report_level_clocks $report_dir final
report_paths final
report_stage final
