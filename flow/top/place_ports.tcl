# Top port buffers and tie cells

source flow/top/read_views.tcl
read_db $::env(IN_DB)
read_sdc constraints/wgu_top.sdc
set_dont_use $::env(DONT_USE_CELLS)

# Buffer the ports
buffer_ports -inputs -outputs

# Give every tie load its own tie cell
# Synthesis left one tie cell for each constant, whose loads lie anywhere
# from the south channel to row 3.
foreach tie [list $::env(TIELO_CELL) $::env(TIEHI_CELL)] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 1 $library/$cell/$port
}

write_db $::env(OUT_DB)
