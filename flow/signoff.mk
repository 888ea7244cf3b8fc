# Sign-off of both levels and the checks that sign-off does not make

SIGNOFF_RECORD ?= --record
SIGNOFF_RUN_JOBS ?= 8
UNIT_CHECKS := $(CHECKS)/unit
PARTITION_COPIES := u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7

.PHONY: signoff signoff-partition signoff-top unit-checks

# Build both levels to GDS and views, sign each off, then run the project's own checks
# The partition is signed off before the top is built, and the top only once it has built. Every
# other step runs even when an earlier one failed, and the target fails if any did. The builds run
# at SIGNOFF_THREADS, the count at which the recorded databases were built, because the placer
# and routers repeat a result exactly only at a fixed thread count.
SIGNOFF_THREADS ?= 12

signoff:
	$(MAKE) views THREADS=$(SIGNOFF_THREADS)
	status=0; \
	$(MAKE) signoff-partition || status=1; \
	if $(MAKE) top-finish top-handoff THREADS=$(SIGNOFF_THREADS); then \
	  $(MAKE) signoff-top || status=1; \
	else \
	  echo "signoff: the top did not build, so $(TOP) is not signed off"; status=1; \
	fi; \
	$(MAKE) unit-checks THREADS=$(SIGNOFF_THREADS) || status=1; \
	exit $$status

# The partition's run stays in signoff's default folder, where the top's levels check reads it
signoff-partition:
	$(SIGNOFF) run signoff/$(PARTITION).toml -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_RECORD)

signoff-top:
	$(SIGNOFF) run signoff/$(TOP).toml -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_RECORD)

# Flat timing, clock insertion, scan, four-state reset, n-well taps, withdrawn macro shapes,
# threshold voltages and floorplan targets on the routed levels
UNIT_FLAT = FLAT_DESIGN=$(TOP) FLAT_NETLIST=$(TOP_FLOW)/final.v FLAT_SPEF=$(TOP_FLOW)/final.spef \
  FLAT_BLOCK_NETLIST=$(PART)/final.v FLAT_BLOCK_SPEF=$(PART)/final.spef FLAT_BLOCK_INSTANCES="$(PARTITION_COPIES)"

unit-checks: | $(KIT)
	mkdir -p $(UNIT_CHECKS)
	status=0; \
	$(MAKE) check-flat $(UNIT_FLAT) || status=1; \
	$(MAKE) check-insertion $(UNIT_FLAT) || status=1; \
	$(MAKE) check-scan SCAN_DB=$(PART)/final.odb || status=1; \
	$(MAKE) check-scan SCAN_DB=$(TOP_FLOW)/final.odb SCAN_BLOCKS=$(PART)/final.odb \
	  SCAN_ORDER=$(TOP_FLOW)/reports/place/scan_chains.txt || status=1; \
	$(PYTHON) checks/xcheck/run.py --partition-netlist $(PART)/final.v --top-netlist $(TOP_FLOW)/final.v \
	  --build $(UNIT_CHECKS)/xcheck || status=1; \
	$(MAKE) check-wells WELLS_GDS=$(TOP_FLOW)/final.gds || status=1; \
	$(MAKE) check-withdrawn || status=1; \
	$(MAKE) check-vt VT_DBS="$(PART)/final.odb $(TOP_FLOW)/final.odb" || status=1; \
	$(MAKE) check-rtl-stitch || status=1; \
	$(OPENROAD) -no_splash -python -exit flow/check_floorplan.py --level partition --db $(PART)/final.odb || status=1; \
	$(OPENROAD) -no_splash -python -exit flow/check_floorplan.py --level top --db $(TOP_FLOW)/final.odb || status=1; \
	exit $$status
