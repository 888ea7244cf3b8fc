# Partition power grid

source flow/partition/read_views.tcl
read_db $::env(IN_DB)

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the cell grid with its pins on M6
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Strap the macros' M4 rails with M5
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set macro_masters [lsort -unique $macro_masters]
# Cut the cell grid one rail pair (0.54 um) inside the placement halo. With the full halo the M5
# straps stopped short of the VSS rail on the halo's edge, so that rail fed the row beside the
# macro from the nearest strap outside it, 39 um away beside the gradient buffer.
set grid_halo [expr {$::env(MACRO_HALO) - 0.54}]
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
  -halo [lrepeat 4 $grid_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.2
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Check and report
set report_dir $::env(BUILD_DIR)/reports/pdn
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/$net.rpt
}
puts "pdn: VDD and VSS pass check_power_grid"

write_db $::env(OUT_DB)
