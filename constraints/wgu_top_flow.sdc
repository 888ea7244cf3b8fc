# wgu_top constraints read by the flow alone, after the functional constraints

# scan_en changes only between shift and capture with the clocks stopped, and sign-off holds it
# at 0 in the functional mode and at 1 in the shift mode, so no sign-off mode times a path from
# it. The flow leaves it free so that the shift paths get hold repair, and without this its
# paths at the functional period (through every partition's scan_en tree and into the ring_clk
# domain) would draw setup repair that sign-off never asks for.
set_false_path -from [get_ports scan_en]

# Registers within four cells of a data input port, other than the partitions and clock gates,
# get 25 ps more hold margin than sign-off's 10 ps. Their hold was repaired on the global routes to
# 5 ps, and on the routed top of the second floorplan sign-off read the same paths 21 ps worse
# (grad_tdata into the gradient skid buffer, -16.4 ps at FF). The port registers' delay chains and
# trees are sized on placement estimates, and their routed clock comes later against the mean from
# which the ports' delays count. A pin's hold uncertainty replaces the clock's, so this only
# tightens the functional constraints. Buffers and hold cells are not counted as cells, because
# the repair steps add them: counted, they took the set from 1,080 registers after placement to
# 124 at the global route's repair.
set port_nets {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk ring_clk scan_en}} {
    lappend port_nets [get_nets [get_full_name $port]]
  }
}
set port_registers [dict create]
set visited [dict create]
for {set level 0} {$level < 4 && [llength $port_nets]} {incr level} {
  set next {}
  while {[llength $port_nets]} {
    set loads [get_pins -quiet -of_objects $port_nets -filter "direction == input"]
    set port_nets {}
    foreach load $loads {
      set cell [get_cells -of_objects $load]
      set name [get_full_name $cell]
      if {[dict exists $visited $name]} continue
      dict set visited $name 1
      set master [get_property $cell ref_name]
      if {[regexp {^(wgu_partition|fakeram|ICG)} $master]} continue
      set clock_pin ""
      set outputs {}
      foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin name] eq "CLK"} {
          set clock_pin $pin
        } elseif {[get_property $pin direction] eq "output"} {
          lappend outputs $pin
        }
      }
      if {$clock_pin ne ""} {
        dict set port_registers $name $clock_pin
      } elseif {[llength $outputs] && [regexp {^(BUF|HB)} $master]} {
        lappend port_nets {*}[get_nets -quiet -of_objects $outputs]
      } elseif {[llength $outputs]} {
        lappend next {*}[get_nets -quiet -of_objects $outputs]
      }
    }
  }
  set port_nets $next
}
set_clock_uncertainty -hold 35 [dict values $port_registers]
puts "flow sdc: hold margin raised at [dict size $port_registers] port registers"
