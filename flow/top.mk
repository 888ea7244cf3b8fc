# Top level flow

TOP_FLOW := build/topflow
TOP_VIEWS := $(TOP_FLOW)/partition
TOP_SDC := constraints/$(TOP).sdc
TOP_NETLIST ?= $(TOP_BUILD)/synth.v
PARTITION_DB ?= $(firstword $(wildcard $(PART)/place.odb $(PART)/floorplan.odb) $(TOP_FLOW)/stub/place.odb)

# Top floorplan settings
TOP_SPINE ?= 9.72
TOP_CHANNEL ?= 9.72
TOP_CORRIDOR ?= 16.2
TOP_STREAM_REACH ?= 56
TOP_SETTINGS = $(TOP_SPINE)|$(TOP_CHANNEL)|$(TOP_CORRIDOR)|$(TOP_STREAM_REACH)
export TOP_SPINE TOP_CHANNEL TOP_CORRIDOR TOP_STREAM_REACH

# Top placement settings
# The spine is filled more thinly than the row channels, because its M3 and
# M5 tracks also carry the broadcast and the drain bus past the rows.
TOP_PLACE_DENSITY ?= 0.5
TOP_SPINE_DENSITY ?= 0.35
TOP_DISPLACEMENT ?= 60 60
TOP_MAX_WIRE ?= 200
TOP_PLACE_SETTINGS = $(TOP_SETTINGS)|$(TOP_PLACE_DENSITY)|$(TOP_SPINE_DENSITY)|$(TOP_DISPLACEMENT)|$(TOP_MAX_WIRE)|$(DONT_USE_CELLS)|$(TIELO_CELL)|$(TIEHI_CELL)
export TOP_PLACE_DENSITY TOP_SPINE_DENSITY TOP_DISPLACEMENT TOP_MAX_WIRE

TOP_ENV = PARTITION_VIEWS=$(TOP_VIEWS) IN_NETLIST=$(TOP_NETLIST) BUILD_DIR=$(TOP_FLOW)

.PHONY: top-views top-floorplan top-pdn top-scan top-place top-picture top-bumps top-check partition-check test-floorplan-check

# Run one step of the top: script, log name, input, output
define top_step
	mkdir -p $(TOP_FLOW)/logs $(TOP_FLOW)/tmp
	$(TOP_ENV) IN_DB=$(3) OUT_DB=$(4) \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit $(1) 2>&1 | tee $(TOP_FLOW)/logs/$(2).log
endef

define top_python_step
	mkdir -p $(TOP_FLOW)/logs $(TOP_FLOW)/tmp
	$(TOP_ENV) IN_DB=$(3) OUT_DB=$(4) \
	  $(OPENROAD) -no_splash -python -exit $(1) 2>&1 | tee $(TOP_FLOW)/logs/$(2).log
endef

# Partition views, one session a corner

top-views: $(TOP_VIEWS)/wgu_partition.lef

$(STAMPS)/top.views.stamp: FORCE
	@mkdir -p $(STAMPS)
	@$(STAMP) $@ --settings "$(PARTITION_DB)" flow/top/partition_views.tcl $(PARTITION_SDC) $(PARTITION_DB)

$(TOP_VIEWS)/wgu_partition.lef: $(STAMPS)/top.views.stamp | $(KIT)
	mkdir -p $(TOP_FLOW)/logs
	for corner in slow typical fast; do \
	  PARTITION_DB=$(PARTITION_DB) VIEW_CORNER=$$corner VIEW_DIR=$(TOP_VIEWS) \
	    $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/top/partition_views.tcl \
	    2>&1 | tee $(TOP_FLOW)/logs/views_$$corner.log; \
	done

# Floorplan, partitions and pins

top-floorplan: $(TOP_FLOW)/floorplan.odb

$(STAMPS)/top.floorplan.stamp: $(TOP_VIEWS)/wgu_partition.lef FORCE
	@$(STAMP) $@ --settings "$(TOP_SETTINGS)" flow/top/read_views.tcl flow/top/floorplan.tcl \
	  flow/top/place_partitions.py flow/top/pins.tcl $(TOP_NETLIST) $(TOP_SDC) $(TOP_VIEWS)/wgu_partition.lef

$(TOP_FLOW)/floorplan.odb: $(STAMPS)/top.floorplan.stamp | $(KIT)
	$(call top_step,flow/top/floorplan.tcl,floorplan_die,,$(TOP_FLOW)/tmp/floorplan_die.odb)
	$(call top_python_step,flow/top/place_partitions.py,floorplan_partitions,$(TOP_FLOW)/tmp/floorplan_die.odb,$(TOP_FLOW)/tmp/floorplan_partitions.odb)
	$(call top_step,flow/top/pins.tcl,floorplan_pins,$(TOP_FLOW)/tmp/floorplan_partitions.odb,$@)

# Power grid

top-pdn: $(TOP_FLOW)/pdn.odb

$(STAMPS)/top.pdn.stamp: $(TOP_FLOW)/floorplan.odb FORCE
	@$(STAMP) $@ --settings "$(TOP_SETTINGS)" flow/top/pdn.tcl $(TOP_FLOW)/floorplan.odb

$(TOP_FLOW)/pdn.odb: $(STAMPS)/top.pdn.stamp | $(KIT)
	$(call top_step,flow/top/pdn.tcl,pdn,$(TOP_FLOW)/floorplan.odb,$@)

# Scan flops, swapped before placement so that the channels are sized for them

top-scan: $(TOP_FLOW)/scan.odb

$(STAMPS)/top.scan.stamp: $(TOP_FLOW)/pdn.odb FORCE
	@$(STAMP) $@ flow/partition/scan_swap.py $(TOP_FLOW)/pdn.odb

# The partition's swap serves the top too
$(TOP_FLOW)/scan.odb: $(STAMPS)/top.scan.stamp | $(KIT)
	mkdir -p $(TOP_FLOW)/reports/scan
	$(call top_python_step,flow/partition/scan_swap.py,scan_swap,$(TOP_FLOW)/pdn.odb,$@)

# Placement of the channel cells, with the chains stitched once the flops are placed

top-place: $(TOP_FLOW)/place.odb

$(STAMPS)/top.place.stamp: $(TOP_FLOW)/scan.odb FORCE
	@$(STAMP) $@ --settings "$(TOP_PLACE_SETTINGS)" flow/top/place_ports.tcl flow/top/place_channels.py \
	  flow/top/scan_stitch.py flow/top/channels.tcl flow/top/place.tcl flow/top/repair.tcl $(TOP_FLOW)/scan.odb $(TOP_SDC)

$(TOP_FLOW)/place.odb: $(STAMPS)/top.place.stamp | $(KIT)
	$(call top_step,flow/top/place_ports.tcl,place_ports,$(TOP_FLOW)/scan.odb,$(TOP_FLOW)/tmp/place_ports.odb)
	$(call top_python_step,flow/top/place_channels.py,place_channels,$(TOP_FLOW)/tmp/place_ports.odb,$(TOP_FLOW)/tmp/place_channels.odb)
	$(call top_python_step,flow/top/scan_stitch.py,place_stitch,$(TOP_FLOW)/tmp/place_channels.odb,$(TOP_FLOW)/tmp/place_stitch.odb)
	$(call top_step,flow/top/place.tcl,place_design,$(TOP_FLOW)/tmp/place_stitch.odb,$(TOP_FLOW)/tmp/place_design.odb)
	$(call top_step,flow/top/repair.tcl,place_timing,$(TOP_FLOW)/tmp/place_design.odb,$@)

# Picture of the placed top for the run record
top-picture: $(TOP_FLOW)/place.odb
	IN_DB=$< OUT_PNG=runs/pictures/$(TOP)_place.png $(OPENROAD) -no_splash -python -exit flow/top/picture.py

# Bump feed points for the sign-off configuration's [power] table
top-bumps: $(TOP_FLOW)/pdn.odb
	mkdir -p $(TOP_FLOW)/reports
	IN_DB=$< OUT_TOML=$(TOP_FLOW)/reports/bump_sources.toml $(OPENROAD) -no_splash -python -exit flow/top/bump_sources.py

# Floorplan and scan targets

top-check: $(TOP_FLOW)/place.odb
	$(OPENROAD) -no_splash -python -exit flow/check_floorplan.py --level top --db $(TOP_FLOW)/place.odb

partition-check: $(PART)/place.odb
	$(OPENROAD) -no_splash -python -exit flow/check_floorplan.py --level partition --db $(PART)/place.odb

# Check that a bad top floorplan fails the check
test-floorplan-check: | $(KIT)
	mkdir -p $(TOP_FLOW)/logs
	! $(OPENROAD) -no_splash -python -exit flow/check_floorplan.py --level top \
	  --def tests/cases/floorplan_bad/wgu_top.def --lef build/kit/lef/asap7_tech_1x_201209.lef \
	  --lef tests/cases/floorplan_bad/wgu_partition.lef > $(TOP_FLOW)/logs/check_bad.log 2>&1
	grep -q "^FAIL  channels/spine" $(TOP_FLOW)/logs/check_bad.log
	grep -q "^FAIL  macros/orientation" $(TOP_FLOW)/logs/check_bad.log
	grep -q "^FAIL  pins/side" $(TOP_FLOW)/logs/check_bad.log
	@echo "test-floorplan-check: the bad floorplan fails as expected"
