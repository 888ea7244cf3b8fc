# Yosys synthesis

yosys -import
source build/kit/kit.tcl

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports/synth
file mkdir $report_dir

# Read cells and macros as black boxes
set libs {}
foreach vt $::env(SYNTH_VTS) {
  lappend libs {*}$kit_libs(slow,$vt)
}
foreach lib [concat $libs $kit_macro_libs] {
  read_liberty -lib -ignore_miss_func $lib
}

# Read the RTL
set slang_args [list --top $design -D SYNTHESIS --keep-hierarchy --ignore-assertions]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# Map arrays to flops one element at a time
# Widened or merged memory ports rename the flops, which then no longer pair with the RTL's
# registers in sign-off's comparison with the RTL.
yosys proc
memory -nowiden -nordff

# Keep the main units
# Booth maps the PE multipliers to a radix-4 array with a carry-save tree.
synth -top $design -booth -run :fine
keep_hierarchy -min_cost $::env(SYNTH_KEEP_MIN_COST)
synth -top $design -flatten -run coarse:fine -noabc
synth -top $design -run fine:check -noabc
opt -purge

# Name flops after their outputs
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}
opt_clean

# Map flops
set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}
set seq_libs {}
foreach lib $libs {
  if {[string match *_SEQ_* $lib]} {
    lappend seq_libs -liberty $lib
  }
}
dfflibmap {*}[lrange $seq_libs 0 1] {*}$dont_use -dont_use SDF* -dont_use ICG* -dont_use *ASYNC* -dont_use DFFASR*
opt

# Map logic for the clock
setundef -zero
set constraints $out_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $file "set_load $::env(ABC_LOAD_FF)"
close $file
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}

# Fill in the delay target, because abc replaces {D} only in its built-in scripts
set delay_target [expr {$::env(ABC_DELAY_PS) ne "" ? "-D $::env(ABC_DELAY_PS)" : ""}]
set file [open flow/synth/abc.script]
set script [string map [list "{D}" $delay_target] [read $file]]
close $file
set abc_script $out_dir/abc.script
set file [open $abc_script w]
puts -nonewline $file $script
close $file
abc -script $abc_script -constr $constraints {*}$lib_args {*}$dont_use
splitnets
opt_clean -purge

# Tie constants and isolate feedthroughs
hilomap -singleton -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)
insbuf -buf {*}$::env(MIN_BUF_CELL)

# Check and report
check -assert -mapped
tee -o $report_dir/check.txt check
foreach lib $kit_macro_libs {
  lappend lib_args -liberty $lib
}
tee -o $report_dir/stat.txt stat -top $design {*}$lib_args
tee -q -o $report_dir/stat.json stat -json -top $design {*}$lib_args
write_verilog -noexpr -noattr -nohex -nodec $out_dir/synth.v
