# Top level flow

TOP_FLOW ?= build/topflow
TOP_STAMPS := $(TOP_FLOW)/stamps
TOP_SDC := constraints/$(TOP).sdc
TOP_FLOW_SDC := constraints/$(TOP)_flow.sdc
TOP_NETLIST ?= $(TOP_BUILD)/synth.v

# The partition's hand-off views, written from its routed and extracted database
TOP_VIEWS ?= $(PART)/views
TOP_VIEW_FILES := $(foreach corner,slow typical fast,$(TOP_VIEWS)/wgu_partition_$(corner).lib) \
  $(TOP_VIEWS)/wgu_partition_clock_slow.txt

# Top floorplan settings
# The spine and the west margin put both columns' pins on the M5 tracks (pitch 0.048 um): the
# mirrored west column needs its spine end 0.024 um past a track multiple, the east one on it.
TOP_SPINE ?= 9.96
TOP_WEST_MARGIN ?= 0.024
TOP_CHANNEL ?= 9.99
TOP_CROSSING_ZONE ?= 15
TOP_STREAM_REACH ?= 70
# The mask pins stand on the outer part of the west stream span, this wide
TOP_MASK_REACH ?= 25
TOP_SETTINGS = $(TOP_SPINE)|$(TOP_WEST_MARGIN)|$(TOP_CHANNEL)|$(TOP_CROSSING_ZONE)|$(TOP_STREAM_REACH)|$(TOP_MASK_REACH)
export TOP_SPINE TOP_WEST_MARGIN TOP_CHANNEL TOP_CROSSING_ZONE TOP_STREAM_REACH TOP_MASK_REACH

# Top placement settings
# A channel's cells are spread along it at its density, so a lower density stretches each block.
# At 0.4 a merge stage ran 160 um along its channel, and with nets over 8 pins weakened the
# worst cut along a pin channel fell from about 600 nets to about 320 at 0.6.
# Channel C holds the ring node, the register block and their FIFOs next to the ring pins, where
# packed at 0.6 the repair buffers found no place within the legaliser's reach. The south channel,
# which holds the port logic of both halves of the activation stream and the mask port, is
# packed at 0.45: at 0.6 its 20 um beside the crossing zone were 66% full and the floorplan
# check's worst cut along it carried 482 nets, at 0.45 with the mask pins outboard 349. The pin
# channels are packed at 0.45 as well. Their worst cuts carry about as many nets as at 0.6 (330
# against 294 in channel A), but the cells stand farther apart, and the global route's overflow
# fell from 8,846 to 5,840.
TOP_PLACE_DENSITY ?= 0.45
TOP_ROW_DENSITY ?= 0.45
TOP_CHANNEL_C_DENSITY ?= 0.4
TOP_WIDE_NET ?= 8
TOP_DISPLACEMENT ?= 60 60
TOP_MAX_WIRE ?= 200
TOP_PLACE_SETTINGS = $(TOP_SETTINGS)|$(TOP_PLACE_DENSITY)|$(TOP_ROW_DENSITY)|$(TOP_CHANNEL_C_DENSITY)|$(TOP_WIDE_NET)|$(TOP_DISPLACEMENT)|$(TOP_MAX_WIRE)|$(DONT_USE_CELLS)|$(TIELO_CELL)|$(TIEHI_CELL)
export TOP_PLACE_DENSITY TOP_ROW_DENSITY TOP_CHANNEL_C_DENSITY TOP_WIDE_NET TOP_DISPLACEMENT TOP_MAX_WIRE

TOP_ENV = PARTITION_VIEWS=$(TOP_VIEWS) IN_NETLIST=$(TOP_NETLIST) BUILD_DIR=$(TOP_FLOW)

.PHONY: top-views top-floorplan top-pdn top-scan top-place top-picture top-bumps top-check partition-check test-floorplan-check

# Run one step of the top: script, log name, input, output
# The script runs from a copy: OpenROAD reads its main script as it goes, so an edit made during
# a run would corrupt that run.
define top_step
	mkdir -p $(TOP_FLOW)/logs $(TOP_FLOW)/tmp/scripts
	cp $(1) $(TOP_FLOW)/tmp/scripts/$(2).tcl
	$(TOP_ENV) IN_DB=$(3) OUT_DB=$(4) \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit $(TOP_FLOW)/tmp/scripts/$(2).tcl 2>&1 | tee $(TOP_FLOW)/logs/$(2).log
endef

define top_python_step
	mkdir -p $(TOP_FLOW)/logs $(TOP_FLOW)/tmp
	$(TOP_ENV) IN_DB=$(3) OUT_DB=$(4) \
	  $(OPENROAD) -no_splash -python -exit $(1) 2>&1 | tee $(TOP_FLOW)/logs/$(2).log
endef

# Partition views
# The top reads the routed partition's views; make views builds them. The views step writes the
# timing models and clock arrivals before the abstract.
top-views: $(TOP_VIEWS)/wgu_partition.lef

$(TOP_VIEW_FILES): $(TOP_VIEWS)/wgu_partition.lef ;

# Floorplan, partitions and pins

top-floorplan: $(TOP_FLOW)/floorplan.odb

$(TOP_STAMPS)/top.floorplan.stamp: $(TOP_VIEWS)/wgu_partition.lef $(TOP_VIEW_FILES) $(TOP_NETLIST) FORCE
	@$(STAMP) $@ --settings "$(TOP_SETTINGS)" flow/top/read_views.tcl flow/top/floorplan.tcl \
	  flow/top/place_partitions.py flow/top/pins.tcl $(TOP_NETLIST) $(TOP_SDC) $(TOP_VIEWS)/wgu_partition.lef

$(TOP_FLOW)/floorplan.odb: $(TOP_STAMPS)/top.floorplan.stamp | $(KIT)
	$(call top_step,flow/top/floorplan.tcl,floorplan_die,,$(TOP_FLOW)/tmp/floorplan_die.odb)
	$(call top_python_step,flow/top/place_partitions.py,floorplan_partitions,$(TOP_FLOW)/tmp/floorplan_die.odb,$(TOP_FLOW)/tmp/floorplan_partitions.odb)
	$(call top_step,flow/top/pins.tcl,floorplan_pins,$(TOP_FLOW)/tmp/floorplan_partitions.odb,$@)

# Power grid

top-pdn: $(TOP_FLOW)/pdn.odb

$(TOP_STAMPS)/top.pdn.stamp: $(TOP_FLOW)/floorplan.odb FORCE
	@$(STAMP) $@ --settings "$(TOP_SETTINGS)" flow/top/pdn.tcl $(TOP_FLOW)/floorplan.odb

$(TOP_FLOW)/pdn.odb: $(TOP_STAMPS)/top.pdn.stamp | $(KIT)
	$(call top_step,flow/top/pdn.tcl,pdn,$(TOP_FLOW)/floorplan.odb,$@)

# Scan flops, swapped before placement so that the channels are sized for them

top-scan: $(TOP_FLOW)/scan.odb

$(TOP_STAMPS)/top.scan.stamp: $(TOP_FLOW)/pdn.odb FORCE
	@$(STAMP) $@ flow/partition/scan_swap.py $(TOP_FLOW)/pdn.odb

# The partition's swap serves the top too
$(TOP_FLOW)/scan.odb: $(TOP_STAMPS)/top.scan.stamp | $(KIT)
	mkdir -p $(TOP_FLOW)/reports/scan
	$(call top_python_step,flow/partition/scan_swap.py,scan_swap,$(TOP_FLOW)/pdn.odb,$@)

# Placement of the channel cells, with the chains stitched once the flops are placed
# The pins are placed again once the cells are, so that each stream's pins follow the order of
# the logic that they feed, and the cells are placed again on them. The first placement's order
# put 183 of the activation pins' nets across one cut of the south channel, and the second 33.

top-place: $(TOP_FLOW)/place.odb

$(TOP_STAMPS)/top.place.stamp: $(TOP_FLOW)/scan.odb FORCE
	@$(STAMP) $@ --settings "$(TOP_PLACE_SETTINGS)" flow/top/place_ports.tcl flow/top/place_channels.py flow/top/pins.tcl \
	  flow/top/scan_stitch.py flow/top/channels.tcl flow/top/place.tcl flow/top/repair.tcl $(TOP_FLOW)/scan.odb $(TOP_SDC) $(TOP_FLOW_SDC)

$(TOP_FLOW)/place.odb: $(TOP_STAMPS)/top.place.stamp | $(KIT)
	$(call top_step,flow/top/place_ports.tcl,place_ports,$(TOP_FLOW)/scan.odb,$(TOP_FLOW)/tmp/place_ports.odb)
	$(call top_python_step,flow/top/place_channels.py,place_channels_first,$(TOP_FLOW)/tmp/place_ports.odb,$(TOP_FLOW)/tmp/place_channels_first.odb)
	$(call top_step,flow/top/pins.tcl,place_pins,$(TOP_FLOW)/tmp/place_channels_first.odb,$(TOP_FLOW)/tmp/place_pins.odb)
	$(call top_python_step,flow/top/place_channels.py,place_channels,$(TOP_FLOW)/tmp/place_pins.odb,$(TOP_FLOW)/tmp/place_channels.odb)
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

# Check that a bad top floorplan fails the check and a good one passes it
# The committed bad case must match its generator's output, and the good case is written fresh.
test-floorplan-check: | $(KIT)
	mkdir -p $(TOP_FLOW)/logs $(TOP_FLOW)/tmp/floorplan_bad $(TOP_FLOW)/tmp/floorplan_good
	$(PYTHON) tests/cases/floorplan_bad/make_case.py bad $(TOP_FLOW)/tmp/floorplan_bad
	cmp tests/cases/floorplan_bad/wgu_top.def $(TOP_FLOW)/tmp/floorplan_bad/wgu_top.def
	cmp tests/cases/floorplan_bad/wgu_partition.lef $(TOP_FLOW)/tmp/floorplan_bad/wgu_partition.lef
	$(PYTHON) tests/cases/floorplan_bad/make_case.py good $(TOP_FLOW)/tmp/floorplan_good
	$(OPENROAD) -no_splash -python -exit flow/check_floorplan.py --level top \
	  --def $(TOP_FLOW)/tmp/floorplan_good/wgu_top.def --lef build/kit/lef/asap7_tech_1x_201209.lef \
	  --lef build/kit/lef/asap7sc7p5t_28_R_1x_220121a.lef --lef $(TOP_FLOW)/tmp/floorplan_good/wgu_partition.lef \
	  > $(TOP_FLOW)/logs/check_good.log 2>&1 || { grep "^FAIL" $(TOP_FLOW)/logs/check_good.log; exit 1; }
	@echo "test-floorplan-check: the good floorplan passes"
	! $(OPENROAD) -no_splash -python -exit flow/check_floorplan.py --level top \
	  --def tests/cases/floorplan_bad/wgu_top.def --lef build/kit/lef/asap7_tech_1x_201209.lef \
	  --lef build/kit/lef/asap7sc7p5t_28_R_1x_220121a.lef --lef tests/cases/floorplan_bad/wgu_partition.lef \
	  > $(TOP_FLOW)/logs/check_bad.log 2>&1
	for name in channels/spine macros/orientation pins/on_tracks zones/cells pins/side tracks/crossing_c \
	  tracks/pin_channel_a_west; do \
	  grep -q "^FAIL  $$name " $(TOP_FLOW)/logs/check_bad.log || { echo "test-floorplan-check: $$name did not fail"; exit 1; }; \
	  echo "test-floorplan-check: $$name fails as expected"; \
	done
	grep "^FAIL  pins/side " $(TOP_FLOW)/logs/check_bad.log | grep -q "mask_tvalid" && \
	  grep "^FAIL  pins/side " $(TOP_FLOW)/logs/check_bad.log | grep -q "act_tdata\[0\]" || \
	  { echo "test-floorplan-check: pins/side did not name mask_tvalid and act_tdata[0]"; exit 1; }
	@echo "test-floorplan-check: the bad floorplan fails as expected"

# Top back end: clock trees, routing, finishing and views

# Trunk and delay buffers of the top's clock, and a bound on each row's delay chain
TOP_TRUNK_BUFFER ?= BUFx24_ASAP7_75t_SL
TOP_DELAY_BUFFER ?= BUFx4f_ASAP7_75t_L
TOP_MAX_DELAY_BUFFERS ?= 40
# The trunk is routed on M6 and M7, so the top estimates clock wires on M7
TOP_CLOCK_RC_LAYER ?= M7
TOP_SIGNAL_LAYERS ?= M2-M7
TOP_CLOCK_LAYERS ?= M4-M7
# Resistance-aware global routing puts the clock trunk on M6 and M7, the lowest-resistance layers
# The routing steps give the global router M8 at no capacity, so that it counts M7 over the
# partitions (flow/top/route.tcl). CUGR keeps M7 blocked there whatever the range, so the top
# routes with FastRoute. On the second floorplan the reset to the credit counters missed setup
# by 445 ps on the global routes without repair, and repair_design and setup repair there brought
# the worst slack to +10.6 ps, so the top repairs at global route.
TOP_GRT_EXTRA_ARGS ?= -resistance_aware -critical_nets_percentage 10
TOP_GRT_ITERATIONS ?= 8
TOP_GRT_REPAIR ?= 1
TOP_GRT_CEILING ?= M8
TOP_GRT_ADJUSTMENTS ?= $(GRT_ADJUSTMENTS) $(TOP_GRT_CEILING) 1.0
# The detailed router stops after sixteen iterations at the top, whose global route still
# overflows in places, so that a run that does not converge ends in bounded time. Ten iterations
# on the second floorplan left 755 violations and were still converging (985, 954, 755 in the last
# three).
TOP_DROUTE_END_ITER ?= 16
# The hold repair at global route takes about one iteration for each endpoint inside the hold
# margin, at about 1.4 s each on the top: 1,538 to 1,893 endpoints at the 15 ps of the partition's
# margin, and neither its pass nor its iteration cap ended it sooner. The top's routing steps
# therefore repair hold to 5 ps, which covers the global routes' real misses (-20.8 ps), and
# leave the rest of the margin to the routed database's ECO.
TOP_GRT_HOLD_MARGIN ?= 5
# The spine beside the partition rows keeps 5% of M2 to M6 for its trunk buffers, so that vertical
# runs between channels take M7 over the partitions (flow/top/route.tcl)
TOP_GRT_SPINE_LAYERS ?= M2 M3 M4 M5 M6
TOP_GRT_SPINE_ADJUSTMENT ?= 0.95
# The detailed route starts from a database with the global routes as guides. With TOP_GUIDES = 1
# those guides are mended first (flow/top/guides.py): nets that the global route jogs over a
# partition on M1 to M6, and nets across a partition row (pins more than TOP_GUIDE_ROW_SPAN um apart
# in y) whose guides run over TOP_GUIDE_DETOUR times their half perimeter, are guided over their
# pins' bounding box widened by TOP_GUIDE_MARGIN um. On the third routed top of the second
# floorplan that took 159 jogging nets and 510 detours. With those nets guided on every layer over
# the whole box, the detailed router's first pass left 901,529 violations (27,388 without) and its
# later passes stalled near 6,000, so the mending is off by default (runs/top_route.rst).
TOP_GUIDES ?= 0
TOP_GUIDE_MARGIN ?= 5
TOP_GUIDE_ROW_SPAN ?= 150
TOP_GUIDE_DETOUR ?= 1.2
TOP_BACKEND_ENV = $(TOP_ENV) GRT_EXTRA_ARGS="$(TOP_GRT_EXTRA_ARGS)" GRT_ITERATIONS=$(TOP_GRT_ITERATIONS) \
  GRT_REPAIR=$(TOP_GRT_REPAIR) DROUTE_END_ITER=$(TOP_DROUTE_END_ITER) FLOW_SDC=$(TOP_FLOW_SDC) DESIGN=$(TOP) SDC_FILE=$(TOP_SDC) VIEWS_TCL=flow/top/read_views.tcl \
  LEGALISE_TCL=flow/top/legalise.tcl SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) \
  REPORT_CLOCKS="clk ring_clk" TRUNK_BUFFER=$(TOP_TRUNK_BUFFER) DELAY_BUFFER=$(TOP_DELAY_BUFFER) \
  MAX_DELAY_BUFFERS=$(TOP_MAX_DELAY_BUFFERS) CLOCK_RC_LAYER=$(TOP_CLOCK_RC_LAYER)
TOP_BACKEND_COMMON := flow/top/read_views.tcl flow/top/legalise.tcl flow/top/channels.tcl flow/backend/open.tcl \
  flow/backend/report.tcl flow/partition/report.tcl $(TOP_VIEWS)/wgu_partition.lef $(TOP_VIEW_FILES) \
  $(TOP_SDC) $(TOP_FLOW_SDC) $(KIT)
TOP_ROUTE_ENV = GRT_CEILING_LAYER=$(TOP_GRT_CEILING) GRT_ADJUSTMENTS="$(TOP_GRT_ADJUSTMENTS)" HOLD_MARGIN=$(TOP_GRT_HOLD_MARGIN) \
  GRT_SPINE_LAYERS="$(TOP_GRT_SPINE_LAYERS)" GRT_SPINE_ADJUSTMENT=$(TOP_GRT_SPINE_ADJUSTMENT)
TOP_BACKEND_SETTINGS = $(TOP_SIGNAL_LAYERS)|$(TOP_CLOCK_LAYERS)|$(TOP_DISPLACEMENT)|$(TOP_TRUNK_BUFFER)|$(TOP_DELAY_BUFFER)|$(TOP_MAX_DELAY_BUFFERS)|$(TOP_CLOCK_RC_LAYER)
TOP_ROUTE_SETTINGS = $(TOP_GUIDES)|$(TOP_GUIDE_MARGIN)|$(TOP_GUIDE_ROW_SPAN)|$(TOP_GUIDE_DETOUR)|$(TOP_GRT_EXTRA_ARGS)|$(TOP_GRT_ITERATIONS)|$(TOP_GRT_REPAIR)|$(TOP_DROUTE_END_ITER)|$(TOP_GRT_HOLD_MARGIN)|$(TOP_GRT_CEILING)|$(TOP_GRT_ADJUSTMENTS)|$(TOP_GRT_SPINE_LAYERS)|$(TOP_GRT_SPINE_ADJUSTMENT)

.PHONY: top-cts top-route top-eco top-finish top-handoff

# Run one back-end step of the top: stage, script, log name, input, output, corners
# The script runs from a copy: OpenROAD reads its main script as it goes, so an edit made during
# a run would corrupt that run.
define top_backend_step
	mkdir -p $(TOP_FLOW)/logs $(TOP_FLOW)/reports/$(1) $(TOP_FLOW)/tmp/scripts
	cp $(2) $(TOP_FLOW)/tmp/scripts/$(3).tcl
	$(TOP_BACKEND_ENV) STAGE=$(1) IN_DB=$(4) OUT_DB=$(5) CORNERS="$(6)" \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit $(TOP_FLOW)/tmp/scripts/$(3).tcl 2>&1 | tee $(TOP_FLOW)/logs/$(3).log
endef

# Run one routing step of the top through flow/top/route.tcl: log name, back-end script, input,
# output, whether to keep the input's guides, and optionally the stage (route by default) and
# further settings
define top_route_step
	mkdir -p $(TOP_FLOW)/logs $(TOP_FLOW)/reports/$(or $(6),route) $(TOP_FLOW)/tmp/scripts
	cp $(2) $(TOP_FLOW)/tmp/scripts/$(1)_stock.tcl
	cp flow/top/route.tcl $(TOP_FLOW)/tmp/scripts/$(1).tcl
	$(TOP_BACKEND_ENV) $(TOP_ROUTE_ENV) $(7) ROUTE_SCRIPT=$(TOP_FLOW)/tmp/scripts/$(1)_stock.tcl REUSE_GUIDES=$(5) \
	  STAGE=$(or $(6),route) IN_DB=$(3) OUT_DB=$(4) \
	  CORNERS="$(REPAIR_CORNERS)" $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit $(TOP_FLOW)/tmp/scripts/$(1).tcl \
	  2>&1 | tee $(TOP_FLOW)/logs/$(1).log
endef

# Clock trees and post-tree repair

top-cts: $(TOP_FLOW)/cts.odb

$(TOP_STAMPS)/top.cts.stamp: $(TOP_FLOW)/place.odb FORCE
	@$(STAMP) $@ --settings "$(TOP_BACKEND_SETTINGS)|$(CTS_SETTINGS)|$(REPAIR_SETTINGS)" $(TOP_BACKEND_COMMON) \
	  flow/top/cts.tcl flow/backend/cts_repair.tcl $(TOP_FLOW)/place.odb

$(TOP_FLOW)/cts.odb: $(TOP_STAMPS)/top.cts.stamp | $(KIT)
	$(call top_backend_step,cts,flow/top/cts.tcl,cts_tree,$(TOP_FLOW)/place.odb,$(TOP_FLOW)/tmp/cts_tree.odb,slow)
	$(call top_backend_step,cts,flow/backend/cts_repair.tcl,cts_repair,$(TOP_FLOW)/tmp/cts_tree.odb,$@,$(REPAIR_CORNERS))

# Global and detailed routing

top-route: $(TOP_FLOW)/route.odb

$(TOP_STAMPS)/top.route.stamp: $(TOP_FLOW)/cts.odb FORCE
	@$(STAMP) $@ --settings "$(TOP_BACKEND_SETTINGS)|$(ROUTE_SETTINGS)|$(TOP_ROUTE_SETTINGS)" $(TOP_BACKEND_COMMON) \
	  flow/top/route.tcl flow/top/guides.py flow/backend/route_global.tcl flow/backend/route_detail.tcl flow/backend/detail_route.tcl $(TOP_FLOW)/cts.odb

$(TOP_FLOW)/route.odb: $(TOP_STAMPS)/top.route.stamp | $(KIT)
	$(call top_route_step,route_global,flow/backend/route_global.tcl,$(TOP_FLOW)/cts.odb,$(TOP_FLOW)/tmp/route_global.odb,0)
	$(call top_route_step,route_guides,flow/backend/route_detail.tcl,$(TOP_FLOW)/tmp/route_global.odb,$@,1,,GUIDES_DB=$(TOP_FLOW)/tmp/route_guides.odb)
	$(if $(filter 1,$(TOP_GUIDES)),$(TOP_ENV) IN_DB=$(TOP_FLOW)/tmp/route_guides.odb OUT_DB=$(TOP_FLOW)/tmp/route_mended.odb \
	  GUIDE_MARGIN=$(TOP_GUIDE_MARGIN) GUIDE_ROW_SPAN=$(TOP_GUIDE_ROW_SPAN) GUIDE_DETOUR=$(TOP_GUIDE_DETOUR) \
	  GUIDE_LIST=$(TOP_FLOW)/reports/route/guided_nets.txt \
	  $(OPENROAD) -no_splash -python -exit flow/top/guides.py 2>&1 | tee $(TOP_FLOW)/logs/route_mend.log,\
	  cp $(TOP_FLOW)/tmp/route_guides.odb $(TOP_FLOW)/tmp/route_mended.odb)
	$(call top_route_step,route_detail,flow/backend/route_detail.tcl,$(TOP_FLOW)/tmp/route_mended.odb,$@,1,detail,GRT_REPAIR=0)

# Timing ECO on the routed database
# TOP_ECO = 1 puts the partition's ECO between the top's routing and finishing: threshold-voltage
# swaps chosen on the extracted wires, then, with TOP_ECO_BUFFERS = 1, slew splits, repair_design
# and hold repair with every other cell locked, and an incremental route of the touched nets. The
# buffer step runs inside flow/top/route.tcl, so that its global route sees the top's layer
# ceiling and spine capacity and its detailed route stays on the top's signal layers. On the
# routed top of the second floorplan the swaps (493 cells) took the finishing step's setup from
# -160.0 to +7.3 ps; hold went from -33.3 to -31.0 ps.
TOP_ECO ?= 1
# TOP_ECO_BUFFERS = 1 adds the buffer step. On the second floorplan's top its incremental global
# route had not ended after 78 minutes. On the repaired RTL's top it ended, but the detailed route of
# the 1,064 touched nets stood at 7,593 violations after five iterations, so the top's ECO makes the
# threshold-voltage swaps alone.
TOP_ECO_BUFFERS ?= 0
TOP_ECO_DB = $(if $(filter 1,$(TOP_ECO)),$(TOP_FLOW)/eco.odb,$(TOP_FLOW)/route.odb)
TOP_ECO_ENV = ECO_SPEF=$(TOP_FLOW)/tmp/eco_before.spef
TOP_ROUTED_DB = $(TOP_ECO_DB)

top-eco: $(TOP_FLOW)/eco.odb

$(TOP_STAMPS)/top.eco.stamp: $(TOP_FLOW)/route.odb FORCE
	@$(STAMP) $@ --settings "$(TOP_BACKEND_SETTINGS)|$(ROUTE_SETTINGS)|$(TOP_ROUTE_SETTINGS)|$(RCX_RULES)|$(ECO_SETUP_MARGIN)|$(ECO_HOLD_MARGIN)|$(ECO_CLOCK_SLEW_PS)|$(ECO_SPLIT_LOADS)|$(ECO_SPLIT_BUFFER)|$(ECO_ROUTE_RETRIES)|$(TOP_ECO_BUFFERS)" \
	  $(TOP_BACKEND_COMMON) flow/backend/eco.tcl flow/backend/eco_apply.py flow/backend/eco_buffers.tcl flow/backend/detail_route.tcl \
	  flow/top/route.tcl $(TOP_FLOW)/route.odb

$(TOP_FLOW)/eco.odb: $(TOP_STAMPS)/top.eco.stamp | $(KIT)
	$(call top_backend_step,eco,flow/backend/eco.tcl,eco,$(TOP_FLOW)/route.odb,$(TOP_FLOW)/tmp/eco_swaps.txt,$(REPAIR_CORNERS))
	$(call top_python_step,flow/backend/eco_apply.py,eco_apply,$(TOP_FLOW)/route.odb,$(TOP_FLOW)/tmp/eco_swapped.odb)
	$(if $(filter 1,$(TOP_ECO_BUFFERS)),$(call top_route_step,eco_buffers,flow/backend/eco_buffers.tcl,$(TOP_FLOW)/tmp/eco_swapped.odb,$@,0,eco,$(TOP_ECO_ENV)),cp $(TOP_FLOW)/tmp/eco_swapped.odb $@)

# Fill, final database and GDS with the partition's layout merged in

top-finish: $(TOP_FLOW)/final.gds

$(TOP_STAMPS)/top.finish.stamp: $(TOP_ROUTED_DB) $(PART)/final.gds FORCE
	@$(STAMP) $@ --settings "$(TOP_BACKEND_SETTINGS)|$(FILL_CELLS)|$(REPAIR_CORNERS)" $(TOP_BACKEND_COMMON) \
	  flow/backend/finish.tcl flow/top/gds.py flow/backend/picture.py $(RCX_RULES) $(TOP_ROUTED_DB) $(PART)/final.gds

$(TOP_FLOW)/final.odb: $(TOP_STAMPS)/top.finish.stamp | $(KIT)
	$(call top_backend_step,finish,flow/backend/finish.tcl,finish,$(TOP_ROUTED_DB),$@,$(REPAIR_CORNERS))

$(TOP_FLOW)/final.spef: $(TOP_FLOW)/final.odb ;

$(TOP_FLOW)/final.gds: $(TOP_FLOW)/final.odb
	$(KLAYOUT) -zz -r flow/top/gds.py -rd design=$(TOP) -rd design_def=$(TOP_FLOW)/final.def -rd design_gds=$@ \
	  -rd block_lefs=$(TOP_VIEWS)/wgu_partition.lef -rd block_gds=$(PART)/final.gds 2>&1 | tee $(TOP_FLOW)/logs/finish_gds.log
	mkdir -p $(PICTURE_DIR)
	$(KLAYOUT) -zz -r flow/backend/picture.py -rd design_def=$(TOP_FLOW)/final.def -rd width=700 -rd height=1100 \
	  -rd block_lefs=$(TOP_VIEWS)/wgu_partition.lef -rd picture=$(PICTURE_DIR)/$(TOP)_route.png 2>&1 | tee $(TOP_FLOW)/logs/finish_picture.log

# Hand-off views of the top

TOP_HANDOFF := $(TOP_FLOW)/views

top-handoff: $(TOP_HANDOFF)/$(TOP).lef

$(TOP_STAMPS)/top.handoff.stamp: $(TOP_FLOW)/final.gds $(TOP_FLOW)/final.spef FORCE
	@$(STAMP) $@ --settings "$(VIEW_CORNERS)" $(TOP_BACKEND_COMMON) $(VIEW_SCRIPTS) \
	  $(TOP_FLOW)/final.odb $(TOP_FLOW)/final.spef $(TOP_FLOW)/final.gds

$(TOP_HANDOFF)/$(TOP).lef: $(TOP_STAMPS)/top.handoff.stamp | $(KIT)
	$(call write_views,$(TOP_BACKEND_ENV),$(TOP_FLOW),$(TOP_HANDOFF),$(TOP))
