# Luangwa-WGU implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 4
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
KLAYOUT ?= klayout
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME THREADS

PARTITION := wgu_partition
TOP := wgu_top
KIT := build/kit/kit.tcl
STAMPS := build/stamps
STAMP = $(PYTHON) flow/stamp.py
PART := build/$(PARTITION)
TOP_BUILD := build/$(TOP)

# RTL sources as the design descriptions list them
json_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')
RTL_FILES ?= $(call json_files,design.json)
PARTITION_RTL_FILES ?= $(call json_files,designs/$(PARTITION).json)
PARTITION_SDC ?= constraints/$(PARTITION).sdc

.DEFAULT_GOAL := place
.PHONY: kit synth-partition synth-top floorplan pdn scan place test-kit clean-partition FORCE
FORCE:

# Kit

kit: $(KIT)

$(STAMPS)/kit.stamp: FORCE
	@$(STAMP) $@ --settings "$(FLOW_HOME)" flow/kit/setup.py

$(KIT): $(STAMPS)/kit.stamp
	$(PYTHON) flow/kit/setup.py --platform $(FLOW_HOME)/platforms/asap7 --out build/kit

test-kit: $(KIT)
	tests/kit/test_withdrawn.sh

# Synthesis settings

# SLVT is left to setup repair at placement, because ABC put 32% of the cells in SLVT when it was
# offered, and the specification allows 25% at most. RVT comes first for the flops, whose hold
# into the SRAMs is short.
SYNTH_VTS ?= RVT LVT
CLOCK_PERIOD_PS ?= 1000
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*
SYNTH_KEEP_MIN_COST ?= 0
ABC_DRIVER_CELL ?= BUFx2_ASAP7_75t_L
ABC_LOAD_FF ?= 3.898
# ABC's delay target is the period less clock-to-output, setup, uncertainty, derate and wires
ABC_DELAY_PS ?= 750
TIEHI_CELL ?= TIEHIx1_ASAP7_75t_L H
TIELO_CELL ?= TIELOx1_ASAP7_75t_L L
MIN_BUF_CELL ?= BUFx2_ASAP7_75t_L A Y
MACROS := fakeram_256x64 fakeram7_64x256 fakeram7_256x32 fakeram7_128x64
PARTITION_ESTIMATE ?= 27000
TOP_ESTIMATE ?= 12000

SYNTH_SCRIPTS := flow/synth/synth.tcl flow/synth/abc.script flow/synth/cell_report.py
SYNTH_SETTINGS = $(SYNTH_VTS)|$(CLOCK_PERIOD_PS)|$(ABC_DELAY_PS)|$(DONT_USE_CELLS)|$(SYNTH_KEEP_MIN_COST)|$(ABC_DRIVER_CELL)|$(ABC_LOAD_FF)|$(TIEHI_CELL)|$(TIELO_CELL)|$(MIN_BUF_CELL)
export SYNTH_VTS CLOCK_PERIOD_PS ABC_DELAY_PS DONT_USE_CELLS SYNTH_KEEP_MIN_COST ABC_DRIVER_CELL ABC_LOAD_FF TIEHI_CELL TIELO_CELL MIN_BUF_CELL

# Run one level through Yosys: level, output folder, black boxes, estimate, sources
define synthesise
	mkdir -p $(2)/logs $(2)/reports/synth
	DESIGN=$(1) OUT_DIR=$(2) SYNTH_BLACKBOXES="$(3)" RTL_FILES="$(5)" \
	  $(YOSYS) -q -l $(2)/logs/synth.log -c flow/synth/synth.tcl
	$(PYTHON) flow/synth/cell_report.py $(2)/reports/synth/stat.json --estimate $(4) \
	  --macros $(MACROS) --out $(2)/reports/synth/cells.txt
endef

synth-partition: $(PART)/synth.v

$(STAMPS)/$(PARTITION).synth.stamp: $(KIT) FORCE
	@$(STAMP) $@ --settings "$(SYNTH_SETTINGS)" $(KIT) $(SYNTH_SCRIPTS) $(PARTITION_RTL_FILES)

$(PART)/synth.v: $(STAMPS)/$(PARTITION).synth.stamp | $(KIT)
	$(call synthesise,$(PARTITION),$(PART),,$(PARTITION_ESTIMATE),$(PARTITION_RTL_FILES))

synth-top: $(TOP_BUILD)/synth.v

$(STAMPS)/$(TOP).synth.stamp: $(KIT) FORCE
	@$(STAMP) $@ --settings "$(SYNTH_SETTINGS)" $(KIT) $(SYNTH_SCRIPTS) $(RTL_FILES)

$(TOP_BUILD)/synth.v: $(STAMPS)/$(TOP).synth.stamp | $(KIT)
	$(call synthesise,$(TOP),$(TOP_BUILD),$(PARTITION),$(TOP_ESTIMATE),$(RTL_FILES))

# Partition floorplan settings

# The die must stay within 35,800 um2. The repaired RTL of commit 28b41d3 added 262 flip-flops,
# and at 53% its die came to 35,853 um2, so the core is sized at 53.3%.
CORE_UTILIZATION ?= 53.3
CORE_ASPECT ?= 1.3
# Scan swap, taps, buffering and repair grow the synthesised cell area by about
# a third before routing, so the core is sized for the placed area.
CELL_GROWTH ?= 1.32
MAX_ROUTING_LAYER ?= M6
CORE_MARGIN ?= 1.08
ACT_MACRO ?= fakeram_256x64
GRAD_MACRO ?= fakeram7_64x256
MASK_MACRO ?= fakeram7_256x32
ACC_MACRO ?= fakeram7_128x64
PIN_CHANNEL ?= 6.48
EDGE_MARGIN ?= 10.8
MACRO_HALO ?= 1.08
PIN_LAYERS ?= M5
# The top keeps 15 um beside its spine free of cells, so the pins start 2 um beyond that
PIN_SPINE_KEEPOUT ?= 17
# The top's M5 strap pairs (10.8 um pitch, centred on its spine, whose half width is 4.98 um)
# stand 5.82 um past every 10.8 um from the spine end, and each pin keeps 0.24 um from a centre
PIN_STRAP_PITCH ?= 10.8
PIN_STRAP_CENTRE ?= 5.82
PIN_STRAP_KEEPOUT ?= 0.24
FLOORPLAN_SETTINGS = $(CORE_UTILIZATION)|$(CORE_ASPECT)|$(CELL_GROWTH)|$(MAX_ROUTING_LAYER)|$(CORE_MARGIN)|$(ACT_MACRO)|$(GRAD_MACRO)|$(MASK_MACRO)|$(ACC_MACRO)|$(PIN_CHANNEL)|$(EDGE_MARGIN)|$(MACRO_HALO)|$(PIN_LAYERS)|$(PIN_SPINE_KEEPOUT)|$(PIN_STRAP_PITCH)|$(PIN_STRAP_CENTRE)|$(PIN_STRAP_KEEPOUT)
export CORE_UTILIZATION CORE_ASPECT CELL_GROWTH MAX_ROUTING_LAYER CORE_MARGIN ACT_MACRO GRAD_MACRO MASK_MACRO ACC_MACRO PIN_CHANNEL EDGE_MARGIN MACRO_HALO PIN_LAYERS PIN_SPINE_KEEPOUT PIN_STRAP_PITCH PIN_STRAP_CENTRE PIN_STRAP_KEEPOUT

# Partition placement settings

PLACE_DENSITY ?= 0.60
SCAN_CHAINS ?= 4
PLACE_SETTINGS = $(PLACE_DENSITY)|$(DONT_USE_CELLS)|$(SLEW_MARGIN)
export PLACE_DENSITY SCAN_CHAINS

# Partition stages

# Stages hash the kit's index, so a change to the set-up script alone reruns nothing downstream
PART_COMMON := flow/partition/read_views.tcl flow/partition/report.tcl $(KIT)
PART_ENV = DESIGN=$(PARTITION) BUILD_DIR=$(PART) SDC_FILE=$(PARTITION_SDC)

# Run one step of a stage: stage, script, log name, input, output
# The script runs from a copy: OpenROAD reads its main script as it goes, so an edit made during
# a run would corrupt that run.
define openroad_step
	mkdir -p $(PART)/logs $(PART)/reports/$(1) $(PART)/tmp/scripts
	cp $(2) $(PART)/tmp/scripts/$(3).tcl
	$(PART_ENV) STAGE=$(1) IN_DB=$(4) OUT_DB=$(5) \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit $(PART)/tmp/scripts/$(3).tcl 2>&1 | tee $(PART)/logs/$(3).log
endef

define python_step
	mkdir -p $(PART)/logs $(PART)/reports/$(1) $(PART)/tmp
	$(PART_ENV) STAGE=$(1) IN_DB=$(4) OUT_DB=$(5) \
	  $(OPENROAD) -no_splash -python -exit $(2) 2>&1 | grep -v "swig/python detected a memory leak" | tee $(PART)/logs/$(3).log
endef

floorplan: $(PART)/floorplan.odb
pdn: $(PART)/pdn.odb
scan: $(PART)/scan.odb
place: $(PART)/place.odb

FLOORPLAN_SCRIPTS := flow/partition/floorplan.tcl flow/partition/place_macros.py flow/partition/place_pins.py flow/partition/tapcell.tcl

$(STAMPS)/$(PARTITION).floorplan.stamp: $(PART)/synth.v FORCE
	@$(STAMP) $@ --settings "$(FLOORPLAN_SETTINGS)" $(PART_COMMON) $(FLOORPLAN_SCRIPTS) $(PART)/synth.v $(PARTITION_SDC)

$(PART)/floorplan.odb: $(STAMPS)/$(PARTITION).floorplan.stamp | $(KIT)
	$(call openroad_step,floorplan,flow/partition/floorplan.tcl,floorplan_core,$(PART)/synth.v,$(PART)/tmp/floorplan_core.odb)
	$(call python_step,floorplan,flow/partition/place_macros.py,floorplan_macros,$(PART)/tmp/floorplan_core.odb,$(PART)/tmp/floorplan_macros.odb)
	$(call python_step,floorplan,flow/partition/place_pins.py,floorplan_pins,$(PART)/tmp/floorplan_macros.odb,$(PART)/tmp/floorplan_pins.odb)
	$(call openroad_step,floorplan,flow/partition/tapcell.tcl,floorplan_taps,$(PART)/tmp/floorplan_pins.odb,$@)

# Every cell rail must reach a strap within one strap pitch
RAIL_STRAP_REACH ?= 5.4
export RAIL_STRAP_REACH

$(STAMPS)/$(PARTITION).pdn.stamp: $(PART)/floorplan.odb FORCE
	@$(STAMP) $@ --settings "$(RAIL_STRAP_REACH)" $(PART_COMMON) flow/partition/pdn.tcl flow/partition/check_rails.py $(PART)/floorplan.odb

$(PART)/pdn.odb: $(STAMPS)/$(PARTITION).pdn.stamp | $(KIT)
	$(call openroad_step,pdn,flow/partition/pdn.tcl,pdn,$(PART)/floorplan.odb,$@)
	$(call python_step,pdn,flow/partition/check_rails.py,pdn_rails,$@,)

$(STAMPS)/$(PARTITION).scan.stamp: $(PART)/pdn.odb FORCE
	@$(STAMP) $@ $(PART_COMMON) flow/partition/scan_swap.py $(PART)/pdn.odb

$(PART)/scan.odb: $(STAMPS)/$(PARTITION).scan.stamp | $(KIT)
	$(call python_step,scan,flow/partition/scan_swap.py,scan,$(PART)/pdn.odb,$@)

PLACE_SCRIPTS := flow/partition/place_global.tcl flow/partition/scan_stitch.py flow/partition/place_detail.tcl flow/partition/picture.py

$(STAMPS)/$(PARTITION).place.stamp: $(PART)/scan.odb FORCE
	@$(STAMP) $@ --settings "$(PLACE_SETTINGS)|$(SCAN_CHAINS)" $(PART_COMMON) $(PLACE_SCRIPTS) $(PART)/scan.odb $(PARTITION_SDC)

$(PART)/place.odb: $(STAMPS)/$(PARTITION).place.stamp | $(KIT)
	$(call openroad_step,place,flow/partition/place_global.tcl,place_global,$(PART)/scan.odb,$(PART)/tmp/place_global.odb)
	$(call python_step,place,flow/partition/scan_stitch.py,place_stitch,$(PART)/tmp/place_global.odb,$(PART)/tmp/place_stitch.odb)
	$(call openroad_step,place,flow/partition/place_detail.tcl,place_detail,$(PART)/tmp/place_stitch.odb,$@)
	$(KLAYOUT) -zz -r flow/partition/picture.py -rd design_def=$(PART)/place.def -rd picture=$(PART)/reports/place/layout.png \
	  2>&1 | tee $(PART)/logs/place_picture.log

clean-partition:
	rm -rf $(PART) $(STAMPS)/$(PARTITION).*

# Top level, written alongside
-include flow/top.mk

# Back end of the partition, own checks and continuous integration
-include flow/backend.mk
include flow/checks.mk
include flow/ci.mk
include flow/signoff.mk
include flow/views.mk
