#!/usr/bin/env bash
# Withdrawn macro shape test

set -u
cd "$(dirname "$0")/../.."
work=build/tests/kit
mkdir -p "$work"
netlist=tests/cases/withdrawn_macro.v

if [ ! -f build/kit/kit.tcl ]; then
  echo "FAIL: no kit copy in build/kit (run make kit)"
  exit 1
fi

# Link a netlist against the kit copy, return the tool's status
link() {
  cat > "$work/link.tcl" <<TCL
set ::env(THREADS) 1
source flow/partition/read_views.tcl
read_verilog $1
link_design withdrawn_macro
puts "linked [llength [get_cells *]] instances"
TCL
  openroad -no_init -no_splash -exit "$work/link.tcl" > "$2" 2>&1
}

# Expect the withdrawn shape to fail
echo "test: linking $netlist (fakeram_256x128) against build/kit"
if link "$netlist" "$work/withdrawn.log"; then
  echo "FAIL: a netlist with fakeram_256x128 linked"
  exit 1
fi
if ! grep -q "fakeram_256x128" "$work/withdrawn.log"; then
  echo "FAIL: the link failed for another reason, see $work/withdrawn.log"
  exit 1
fi
grep -m1 -E "ERROR|Error" "$work/withdrawn.log" || true

# Expect the released shape to link
sed 's/fakeram_256x128/fakeram_256x64/' "$netlist" > "$work/released_macro.v"
echo "test: linking the same netlist with fakeram_256x64"
if ! link "$work/released_macro.v" "$work/released.log"; then
  echo "FAIL: the netlist with fakeram_256x64 did not link, see $work/released.log"
  exit 1
fi
grep -m1 "linked" "$work/released.log"
echo "PASS: the kit copy refuses fakeram_256x128"
