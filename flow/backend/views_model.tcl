# Partition timing model, one corner a session

source flow/partition/read_views.tcl
read_db $::env(IN_DB)

# Read the SDC without the port driving cell
# write_timing_model would count the driver into every arc, and with more than one corner
# loaded the fast model would take the slow clock-to-output.
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

# Write the model
set corner $::env(CORNERS)
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $::env(OUT_LIB)
puts "views: wrote $::env(OUT_LIB)"
