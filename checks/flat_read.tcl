# Flat design of the unit

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  error "$name is not set"
}

proc need_file {path} {
  if {![file isfile $path]} {
    error "no such file $path"
  }
  return $path
}

set design [setting DESIGN]
set corner [setting CORNER]
puts "flat: reading $design at the $corner corner"

# Read Liberty of the corner
source build/kit/kit.tcl
suppress_msg 1212
if {![info exists kit_libs($corner,RVT)]} {
  error "unknown corner $corner"
}
foreach vt {LVT RVT SLVT} {
  foreach lib $kit_libs($corner,$vt) {
    read_liberty [need_file $lib]
  }
}
# The macros ship one typical view, read at every corner
foreach lib $kit_macro_libs {
  read_liberty [need_file $lib]
}

# Read and link the netlists
set instances [setting BLOCK_INSTANCES none]
if {$instances ne "none"} {
  set block_netlist [need_file [setting BLOCK_NETLIST]]
  set block_spef [need_file [setting BLOCK_SPEF]]
  read_verilog $block_netlist
}
read_verilog [need_file [setting NETLIST]]
link_design $design

# Read parasitics, each block copy under its own path
puts "flat: reading parasitics"
read_spef [need_file [setting SPEF]]
if {$instances ne "none"} {
  foreach instance $instances {
    if {[get_cells -quiet $instance] eq ""} {
      error "no instance $instance in $design"
    }
    read_spef -path $instance $block_spef
  }
}

# Count drivers left without parasitics that have loads
sta::with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "cannot read the parasitic annotation report"
}
set missing {}
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found*" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    lappend missing $name
    continue
  }
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend missing $name
  }
}
puts "flat: $unannotated drivers without parasitics, [llength $missing] of them with loads"
if {[llength $missing]} {
  error "loaded drivers without parasitics, for example [lrange $missing 0 4]"
}
