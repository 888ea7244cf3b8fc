# wgu_top constraints read by the flow alone, after the functional constraints

# scan_en changes only between shift and capture with the clocks stopped, and sign-off holds it
# at 0 in the functional mode and at 1 in the shift mode, so no sign-off mode times a path from
# it. The flow leaves it free so that the shift paths get hold repair, and without this its
# paths at the functional period (through every partition's scan_en tree and into the ring_clk
# domain) would draw setup repair that sign-off never asks for.
set_false_path -from [get_ports scan_en]

# Paths from the data input ports get 25 ps more hold margin than sign-off's 10 ps. Their hold was
# repaired on the global routes to 5 ps, and on the routed top of the second floorplan sign-off
# read the same paths 21 ps worse (grad_tdata into the gradient skid buffer, -16.4 ps at FF). The
# port registers' delay chains and trees are sized on placement estimates, and their routed clock
# comes later against the mean from which the ports' delays count.
# The margin comes off the ports' minimum input delay, so that only the paths from the ports
# tighten. As a hold uncertainty on the port registers' clock pins it also held their scan-in
# paths to 35 ps, and the repair put about 1,400 hold buffers on those paths in the most crowded
# stretches of the south channel and of channel C west.
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]
set ring_ports [get_ports {ring_in_valid ring_in_data* ring_rst_n scan_in[34]}]
set ring_names [lmap port $ring_ports {get_full_name $port}]
set core_ports {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni {clk ring_clk scan_en} && $name ni $ring_names} {
    lappend core_ports $port
  }
}
set_input_delay {*}$core -min -25 $core_ports
set_input_delay {*}$ring -min -25 $ring_ports
puts "flow sdc: hold margin raised at [expr {[llength $core_ports] + [llength $ring_ports]}] input ports"
