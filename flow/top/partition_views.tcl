# Partition abstract and timing view

source build/kit/kit.tcl
set_thread_count $::env(THREADS)
suppress_message STA 1212

# Read the placed partition
read_db $::env(PARTITION_DB)

# Load exactly one corner, because with several loaded every view takes the
# slow corner's clock-to-output and hides hold at the top.
set corner $::env(VIEW_CORNER)
foreach vt {LVT RVT SLVT} {
  foreach lib $kit_libs($corner,$vt) {
    read_liberty $lib
  }
}
foreach lib $kit_macro_libs {
  read_liberty $lib
}

# Read the constraints without the port driver, which write_timing_model
# would otherwise add to every arc.
set ::timing_view 1
read_sdc constraints/wgu_partition.sdc

# Estimate wires from the placement
source $kit_set_rc
estimate_parasitics -placement

# Write the views
file mkdir $::env(VIEW_DIR)
write_timing_model -library_name wgu_partition_$corner $::env(VIEW_DIR)/wgu_partition_$corner.lib
puts "views: wgu_partition_$corner.lib written"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/wgu_partition.lef
  puts "views: wgu_partition.lef written"
}
