# Checks outside sign-off

CHECKS := build/checks
STA ?= sta
.PHONY: check-scan check-vt check-flat check-insertion check-wells check-withdrawn check-assertions test-assertions test-checks
.PHONY: check-rtl-stitch
.PHONY: check-stamps test-stamps

# Scan shift settings
# SCAN_ORDER is the order report that the stitching of SCAN_DB's level wrote. The top's report
# lists each chain through a partition as one entry, and the partition's own run checks the
# flops inside it.
SCAN_DB ?= $(PART)/place.odb
SCAN_BLOCKS ?=
SCAN_ORDER ?= $(PART)/reports/place/scan_chains.txt
SCAN_TIMEOUT ?= 3600
SCAN_SIMULATOR ?= verilator

check-scan: | $(KIT)
	$(PYTHON) checks/scan/scan_shift.py $(SCAN_DB) $(addprefix --block ,$(SCAN_BLOCKS)) \
	  $(if $(SCAN_ORDER),--order $(SCAN_ORDER)) --timeout $(SCAN_TIMEOUT) --simulator $(SCAN_SIMULATOR) \
	  --out $(CHECKS)/scan/$(notdir $(basename $(SCAN_DB)))

# Threshold voltage share settings
VT_DBS ?= $(PART)/place.odb
SLVT_LIMIT_PCT ?= 25

check-vt:
	mkdir -p $(CHECKS)
	$(OPENROAD) -no_splash -python -exit checks/vt_share.py $(VT_DBS) --limit $(SLVT_LIMIT_PCT) 2>&1 \
	  | grep -v "ORD-0039" | tee $(CHECKS)/vt_share.log

# Flat timing settings
# CORNER in a parasitics path stands for slow or fast. The partition is timed
# alone until the top is routed, with FLAT_BLOCK_INSTANCES left empty.
FLAT_DESIGN ?= $(PARTITION)
FLAT_NETLIST ?= $(PART)/final.v
FLAT_SPEF ?= $(PART)/views/$(PARTITION).spef
FLAT_BLOCK_NETLIST ?= $(PART)/final.v
FLAT_BLOCK_SPEF ?= $(PART)/views/$(PARTITION).spef
FLAT_BLOCK_INSTANCES ?=
FLAT_CORNERS ?= slow fast
FLAT_FUNC_SDC ?= constraints/scan_off.sdc constraints/$(FLAT_DESIGN).sdc
FLAT_SHIFT_SDC ?= constraints/$(FLAT_DESIGN)_shift.sdc
INSERTION_LIMIT_PS ?= 600
SKEW_LIMIT_PS ?= 100

# Name the design at one corner
flat_env = DESIGN=$(FLAT_DESIGN) NETLIST=$(FLAT_NETLIST) BLOCK_NETLIST=$(FLAT_BLOCK_NETLIST) \
  BLOCK_SPEF=$(subst CORNER,$(1),$(FLAT_BLOCK_SPEF)) BLOCK_INSTANCES="$(FLAT_BLOCK_INSTANCES)" CORNER=$(1)
FLAT_STA = $(STA) -no_init -no_splash -exit

# Run every mode and corner, and fail if any failed
check-flat: | $(KIT)
	mkdir -p $(CHECKS)/flat
	status=0; \
	for corner in $(FLAT_CORNERS); do \
	  for mode in func shift; do \
	    sdc="$(FLAT_FUNC_SDC)"; \
	    if [ $$mode = shift ]; then sdc="$(FLAT_SHIFT_SDC)"; fi; \
	    $(call flat_env,$$corner) SPEF=$(subst CORNER,$$corner,$(FLAT_SPEF)) MODE=$$mode SDC_FILES="$$sdc" \
	      REPORT_DIR=$(CHECKS)/flat/$(FLAT_DESIGN) $(FLAT_STA) checks/flat_timing.tcl 2>&1 | grep -v "STA-1212" \
	      | tee $(CHECKS)/flat/$(FLAT_DESIGN)_$${mode}_$$corner.log || status=1; \
	  done; \
	done; \
	exit $$status

check-insertion: | $(KIT)
	mkdir -p $(CHECKS)/insertion
	$(call flat_env,slow) SPEF=$(subst CORNER,slow,$(FLAT_SPEF)) SDC_FILES="$(FLAT_FUNC_SDC)" \
	  REPORT_DIR=$(CHECKS)/insertion/$(FLAT_DESIGN) INSERTION_LIMIT_PS=$(INSERTION_LIMIT_PS) \
	  SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) $(FLAT_STA) checks/clock_insertion.tcl 2>&1 | grep -v "STA-1212" \
	  | tee $(CHECKS)/insertion/$(FLAT_DESIGN).log

# Register check of the top before its scan stitch
# Sign-off's rtl item fails the stitched top on the ring clock's registers, although the stitch
# changes only scan inputs and scan_out drivers and the item holds scan_en at 0 (signoff/pending).
# The same item therefore runs on the database just before the stitch, after a check that the
# stitch changed nothing else.
check-rtl-stitch: | $(KIT)
	mkdir -p $(CHECKS)/rtl_stitch
	$(OPENROAD) -no_splash -python -exit checks/scan/stitch_only.py --before $(TOP_FLOW)/tmp/place_channels.odb \
	  --after $(TOP_FLOW)/tmp/place_stitch.odb 2>&1 | grep -v "swig/python" | tee $(CHECKS)/rtl_stitch/stitch.log
	$(SIGNOFF) run signoff/$(TOP).toml --only rtl -D final_db=$(TOP_FLOW)/tmp/place_channels.odb \
	  --out $(CHECKS)/rtl_stitch/signoff 2>&1 | tee $(CHECKS)/rtl_stitch/signoff.log

# N-well taps of a merged GDS
# Sign-off's wells item at the top does not count the taps inside the hardened partitions, so
# this check stands in for it there.
WELLS_GDS ?= $(TOP_FLOW)/final.gds

check-wells:
	mkdir -p $(CHECKS)
	$(PYTHON) checks/wells/well_taps.py $(WELLS_GDS) 2>&1 | tee $(CHECKS)/wells_$(notdir $(basename $(WELLS_GDS))).log

# Withdrawn macro shapes in the final netlists and GDS of both levels
WITHDRAWN_CELLS ?= fakeram_256x128
WITHDRAWN_FILES ?= $(PART)/final.v $(PART)/final.gds $(TOP_FLOW)/final.v $(TOP_FLOW)/final.gds

check-withdrawn:
	mkdir -p $(CHECKS)
	$(PYTHON) checks/withdrawn/withdrawn_cells.py $(WITHDRAWN_FILES) $(addprefix --cell ,$(WITHDRAWN_CELLS)) 2>&1 \
	  | tee $(CHECKS)/withdrawn.log

# Files that a stage's stamp hashes and that make would not build before it
check-stamps:
	$(PYTHON) checks/stamps/stamp_inputs.py

# Show that the stamp check names a stamp whose hashed file no prerequisite builds
test-stamps:
	mkdir -p $(CHECKS)
	! $(PYTHON) checks/stamps/stamp_inputs.py --makefile tests/cases/stamps/stamp_case.mk >$(CHECKS)/stamps_case.log 2>&1
	grep -q "FAIL build/checks/stamp_case/stamps/bad.stamp hashes build/checks/stamp_case/input.txt" $(CHECKS)/stamps_case.log
	! grep -q "FAIL build/checks/stamp_case/stamps/good.stamp" $(CHECKS)/stamps_case.log
	@echo "test-stamps: the stamp case fails as expected"

# Check that each check fails on its bad input
ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef
TESTS := $(CHECKS)/tests

# Run every bench run with the RTL's assertions compiled in
check-assertions:
	$(PYTHON) checks/assertions/run.py --out build/checks/assertions

# Show that an early hand-off of the scale block fires an assertion
test-assertions:
	rm -rf build/checks/assertions_fault
	mkdir -p build/checks/assertions_fault
	cp -r rtl build/checks/assertions_fault/rtl
	patch -s -p1 -d build/checks/assertions_fault <tests/faults/early_handoff.patch
	! $(PYTHON) checks/assertions/run.py --rtl build/checks/assertions_fault/rtl \
	  --out build/checks/assertions_fault/run >build/checks/assertions_fault/run.log 2>&1
	grep -q "Assertion failed" build/checks/assertions_fault/run/test_workload.log
	@echo "test-assertions: the early hand-off fails as expected"

test-checks: | $(KIT)
	mkdir -p $(TESTS)
	$(PYTHON) checks/scan/scan_shift.py tests/cases/scan_chain/scan_case.v --simulator $(SCAN_SIMULATOR) \
	  --order tests/cases/scan_chain/scan_chains.txt --out $(TESTS)/scan_good
	for fault in broken swapped; do \
	  mkdir -p $(TESTS)/scan_$$fault; \
	  patch -s -o - tests/cases/scan_chain/scan_case.v <tests/faults/scan_chain_$$fault.patch \
	    >$(TESTS)/scan_$$fault/scan_case.v; \
	  ! $(PYTHON) checks/scan/scan_shift.py $(TESTS)/scan_$$fault/scan_case.v --simulator $(SCAN_SIMULATOR) \
	    --order tests/cases/scan_chain/scan_chains.txt --out $(TESTS)/scan_$$fault || exit 1; \
	done
	$(PYTHON) checks/scan/scan_shift.py tests/cases/scan_chain/scan_top_case.v --block tests/cases/scan_chain/scan_block_case.v \
	  --simulator $(SCAN_SIMULATOR) --order tests/cases/scan_chain/scan_top_chains.txt --out $(TESTS)/scan_top_good
	# Expect a swap between chains of equal length to fail on the order alone
	for fault in flops blocks; do \
	  mkdir -p $(TESTS)/scan_top_$$fault; \
	  patch -s -o - tests/cases/scan_chain/scan_top_case.v <tests/faults/scan_top_$${fault}_swapped.patch \
	    >$(TESTS)/scan_top_$$fault/scan_top_case.v; \
	  ! $(PYTHON) checks/scan/scan_shift.py $(TESTS)/scan_top_$$fault/scan_top_case.v \
	    --block tests/cases/scan_chain/scan_block_case.v --simulator $(SCAN_SIMULATOR) \
	    --order tests/cases/scan_chain/scan_top_chains.txt --out $(TESTS)/scan_top_$$fault \
	    >$(TESTS)/scan_top_$$fault.log 2>&1 || exit 1; \
	  grep -E '^scan_in\[[0-9]+\] ' $(TESTS)/scan_top_$$fault.log; \
	  test $$(grep -c -E ' FAIL order$$' $(TESTS)/scan_top_$$fault.log) -eq 2 || exit 1; \
	  test $$(grep -c -E '^scan_in\[[0-9]+\] .* (PASS|FAIL order)$$' $(TESTS)/scan_top_$$fault.log) -eq 4 || exit 1; \
	done
	head -n -1 tests/cases/scan_chain/scan_top_chains.txt >$(TESTS)/scan_top_truncated.txt
	! $(PYTHON) checks/scan/scan_shift.py tests/cases/scan_chain/scan_top_case.v --block tests/cases/scan_chain/scan_block_case.v \
	  --simulator $(SCAN_SIMULATOR) --order $(TESTS)/scan_top_truncated.txt --out $(TESTS)/scan_top_truncated \
	  >$(TESTS)/scan_top_truncated.log 2>&1
	grep "FAIL $(TESTS)/scan_top_truncated.txt: chain 3 lists 1 entries, its header 2" $(TESTS)/scan_top_truncated.log
	! $(OPENROAD) -no_splash -python -exit checks/vt_share.py --def tests/cases/vt_share/slvt_heavy.def \
	  --lef $(ASAP7_LEF)/asap7_tech_1x_201209.lef --lef $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
	  --lef $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef --lef $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
	  >$(TESTS)/vt_share.log 2>&1
	grep "FAIL vt_case" $(TESTS)/vt_share.log
	! $(call flat_env,slow) SPEF=$(TESTS)/missing.spef MODE=func SDC_FILES="$(FLAT_FUNC_SDC)" \
	  REPORT_DIR=$(TESTS)/flat $(FLAT_STA) checks/flat_timing.tcl >$(TESTS)/flat_missing_spef.log 2>&1
	grep "FAIL no such file $(TESTS)/missing.spef" $(TESTS)/flat_missing_spef.log
	! $(call flat_env,slow) SPEF=$(subst CORNER,slow,$(FLAT_SPEF)) SDC_FILES="$(FLAT_FUNC_SDC)" \
	  REPORT_DIR=$(TESTS)/insertion SKEW_LIMIT_PS=1 $(FLAT_STA) checks/clock_insertion.tcl \
	  >$(TESTS)/insertion_skew.log 2>&1
	grep "FAIL skew" $(TESTS)/insertion_skew.log
	$(PYTHON) tests/cases/well_taps/make_case.py $(TESTS)/wells_good.gds good
	$(PYTHON) checks/wells/well_taps.py $(TESTS)/wells_good.gds
	$(PYTHON) tests/cases/well_taps/make_case.py $(TESTS)/wells_bad.gds bad
	! $(PYTHON) checks/wells/well_taps.py $(TESTS)/wells_bad.gds >$(TESTS)/wells_bad.log 2>&1
	grep "FAIL 1 of 2 n-well regions reach no tap" $(TESTS)/wells_bad.log
	$(PYTHON) tests/cases/withdrawn/make_cases.py --netlists $(TESTS)/withdrawn --gds $(TESTS)/withdrawn
	for case in withdrawn_instance withdrawn_module clean; do \
	  cmp tests/cases/withdrawn/$$case.v $(TESTS)/withdrawn/$$case.v || exit 1; \
	done
	$(PYTHON) checks/withdrawn/withdrawn_cells.py tests/cases/withdrawn/clean.v $(TESTS)/withdrawn/clean.gds
	! $(PYTHON) checks/withdrawn/withdrawn_cells.py tests/cases/withdrawn/withdrawn_instance.v \
	  >$(TESTS)/withdrawn/instance.log 2>&1
	grep "FAIL tests/cases/withdrawn/withdrawn_instance.v: instance u_macro of fakeram_256x128" $(TESTS)/withdrawn/instance.log
	! $(PYTHON) checks/withdrawn/withdrawn_cells.py tests/cases/withdrawn/withdrawn_module.v \
	  >$(TESTS)/withdrawn/module.log 2>&1
	grep "FAIL tests/cases/withdrawn/withdrawn_module.v: module Fakeram_256X128 is defined" $(TESTS)/withdrawn/module.log
	! $(PYTHON) checks/withdrawn/withdrawn_cells.py $(TESTS)/withdrawn/withdrawn.gds >$(TESTS)/withdrawn/gds.log 2>&1
	grep "FAIL $(TESTS)/withdrawn/withdrawn.gds: cell fakeram_256x128 is defined and placed 1 time(s) in withdrawn_case" \
	  $(TESTS)/withdrawn/gds.log
	! $(PYTHON) checks/withdrawn/withdrawn_cells.py $(TESTS)/withdrawn/unreadable.gds $(TESTS)/withdrawn/missing.v \
	  >$(TESTS)/withdrawn/unreadable.log 2>&1
	grep "FAIL $(TESTS)/withdrawn/unreadable.gds: cannot be read" $(TESTS)/withdrawn/unreadable.log
	grep "FAIL $(TESTS)/withdrawn/missing.v: no such file" $(TESTS)/withdrawn/unreadable.log
	# Expect the read-back and the listing to fail on planted copies of the hand-off, which needs make handoff
	$(PYTHON) tests/cases/handoff/plant_views.py $(HANDOFF_DIR) $(TESTS)/handoff
	! $(PYTHON) flow/views/read_back.py --handoff $(TESTS)/handoff --corners typical --links-only \
	  --out $(TESTS)/handoff_check --threads $(THREADS) >$(TESTS)/handoff_check.log 2>&1
	grep "FAIL sta typical pins: u_part0/drain_valid is not a pin of the model" $(TESTS)/handoff_check.log
	grep "FAIL sta typical arcs: drain_data\[5\] has no Reg Clk to Q arc from clk" $(TESTS)/handoff_check.log
	grep "FAIL openroad pins: u_part0/act_in_data\[7\] is not a pin of the abstract" $(TESTS)/handoff_check.log
	$(PYTHON) tests/cases/handoff/plant_views.py $(HANDOFF_DIR) $(TESTS)/handoff_gaps \
	  --drop $(PARTITION)/$(PARTITION)_fast.lib --empty $(TOP)/$(TOP)_shift.sdc
	! $(PYTHON) flow/views/listing.py $(TESTS)/handoff_gaps --level $(PARTITION) --level $(TOP) --corners $(VIEW_CORNERS) \
	  --modes $(HANDOFF_MODES) --rc-rules $(RCX_RULES) >$(TESTS)/handoff_gaps.log 2>&1
	grep "FAIL $(TESTS)/handoff_gaps/$(PARTITION)/$(PARTITION)_fast.lib is missing" $(TESTS)/handoff_gaps.log
	grep "FAIL $(TESTS)/handoff_gaps/$(TOP)/$(TOP)_shift.sdc is empty" $(TESTS)/handoff_gaps.log
	@echo "checks: every bad input failed"
