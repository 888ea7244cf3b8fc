# Kit and partition views

source build/kit/kit.tcl
set_thread_count $::env(THREADS)

# Read LEF
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
read_lef $::env(PARTITION_VIEWS)/wgu_partition.lef

# Read Liberty, one set for each corner
# The kit's SIMPLE libraries carry timing groups on output pins (STA-1212), harmless.
suppress_message STA 1212
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set corner_args [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {LVT RVT SLVT} {
    foreach lib $kit_libs($corner,$vt) {
      read_liberty {*}$corner_args $lib
    }
  }
  read_liberty {*}$corner_args $::env(PARTITION_VIEWS)/wgu_partition_$corner.lib
}
