# Partition back end: clock tree, routing, finishing and views

PLACED_DB ?= $(PART)/place.odb
VIEWS := $(PART)/views

.PHONY: cts route eco mend finish views

# Clock tree settings
# The tree is built of SLVT buffers and gates. On the placed partition of the second floorplan an
# LVT tree took 318 to 323 ps to its latest flop against the 300 ps share of the insertion budget,
# with seven buffer stages after the port; SLVT took 279.5 ps, for about 600 cells. Clusters of 40
# in place of 20 saved no level and made the leaves slower. The SRAMs hang two levels above their
# nearest leaf, which brought them from 300.6 to 263.5 ps at most, ahead of the flops.
CTS_ROOT_BUFFER ?= BUFx16f_ASAP7_75t_SL
CTS_BUFFERS ?= BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
CTS_CLUSTER_SIZE ?= 20
CTS_CLUSTER_DIAMETER ?= 35
CTS_EXTRA_ARGS ?=
CTS_GATE_CELL ?= ICGx4_ASAP7_75t_SL
CTS_SRAM_BUFFER ?= BUFx16f_ASAP7_75t_SL
CTS_SRAM_FEED_LEVELS ?= 2
# CTS_BALANCE = 1 puts chains of delay buffers at the roots of the tree's early subtrees
# (flow/backend/cts_balance.tcl), each buffer counted at CTS_BALANCE_BUFFER_PS, in up to
# CTS_BALANCE_ROUNDS rounds. On the placed partition of the second floorplan the tree's arrivals
# spread over 77.7 ps at SS (219.8 to 297.5 ps), and five rounds with 621 BUFx2 brought them to
# 21.1 ps (277.5 to 298.6 ps) without moving the latest sink by more than 1.1 ps.
CTS_BALANCE ?= 1
CTS_BALANCE_BUFFER ?= BUFx2_ASAP7_75t_SL
CTS_BALANCE_BUFFER_PS ?= 20
CTS_BALANCE_ROUNDS ?= 6
CTS_SETTINGS = $(CTS_ROOT_BUFFER)|$(CTS_BUFFERS)|$(CTS_CLUSTER_SIZE)|$(CTS_CLUSTER_DIAMETER)|$(CTS_EXTRA_ARGS)|$(CTS_GATE_CELL)|$(CTS_SRAM_BUFFER)|$(CTS_SRAM_FEED_LEVELS)|$(DONT_USE_CELLS)$(if $(filter 1,$(CTS_BALANCE)),|balance|$(CTS_BALANCE_BUFFER)|$(CTS_BALANCE_BUFFER_PS)|$(CTS_BALANCE_ROUNDS))
export CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_EXTRA_ARGS CTS_GATE_CELL CTS_SRAM_BUFFER CTS_SRAM_FEED_LEVELS
export CTS_BALANCE_BUFFER CTS_BALANCE_BUFFER_PS CTS_BALANCE_ROUNDS

# Timing repair settings, slow and fast corners together
REPAIR_CORNERS ?= slow fast
SETUP_MARGIN ?= 10
HOLD_MARGIN ?= 15
SLEW_MARGIN ?= 10
HOLD_CELLS ?= HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
HOLD_BUFFER_PERCENT ?= 10
REPAIR_SETTINGS = $(REPAIR_CORNERS)|$(SETUP_MARGIN)|$(HOLD_MARGIN)|$(SLEW_MARGIN)|$(HOLD_CELLS)|$(HOLD_BUFFER_PERCENT)
export SETUP_MARGIN HOLD_MARGIN SLEW_MARGIN HOLD_CELLS HOLD_BUFFER_PERCENT

BACKEND_COMMON := flow/partition/read_views.tcl flow/partition/report.tcl flow/backend/report.tcl flow/backend/open.tcl $(KIT)

# Run one step of a stage: stage, script, log name, input, output, corners
# The script runs from a copy: OpenROAD reads its main script as it goes, so an edit made during
# a run would corrupt that run.
define backend_step
	mkdir -p $(PART)/logs $(PART)/reports/$(1) $(PART)/tmp/scripts
	cp $(2) $(PART)/tmp/scripts/$(3).tcl
	$(PART_ENV) STAGE=$(1) IN_DB=$(4) OUT_DB=$(5) CORNERS="$(6)" \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit $(PART)/tmp/scripts/$(3).tcl 2>&1 | tee $(PART)/logs/$(3).log
endef

# Clock tree and post-tree repair

cts: $(PART)/cts.odb

CTS_SCRIPTS := flow/backend/cts_tree.tcl $(if $(filter 1,$(CTS_BALANCE)),flow/backend/cts_balance.tcl) flow/backend/cts_repair.tcl

$(STAMPS)/$(PARTITION).cts.stamp: $(PLACED_DB) FORCE
	@$(STAMP) $@ --settings "$(CTS_SETTINGS)|$(REPAIR_SETTINGS)" $(BACKEND_COMMON) $(CTS_SCRIPTS) $(PLACED_DB) $(PARTITION_SDC)

$(PART)/cts.odb: $(STAMPS)/$(PARTITION).cts.stamp | $(KIT)
	$(call backend_step,cts,flow/backend/cts_tree.tcl,cts_tree,$(PLACED_DB),$(PART)/tmp/cts_tree.odb,slow)
	$(if $(filter 1,$(CTS_BALANCE)),$(call backend_step,cts,flow/backend/cts_balance.tcl,cts_balance,$(PART)/tmp/cts_tree.odb,$(PART)/tmp/cts_balanced.odb,slow),\
	  cp $(PART)/tmp/cts_tree.odb $(PART)/tmp/cts_balanced.odb)
	$(call backend_step,cts,flow/backend/cts_repair.tcl,cts_repair,$(PART)/tmp/cts_balanced.odb,$@,$(REPAIR_CORNERS))

# Routing settings
GRT_ADJUSTMENTS ?= M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2
GRT_REPAIR ?= 1
GRT_EXTRA_ARGS ?=
GRT_ITERATIONS ?= 50
GRT_HOLD_ITERATIONS ?= 800
DROUTE_END_ITER ?= 64
ROUTE_SETTINGS = $(GRT_ADJUSTMENTS)|$(GRT_EXTRA_ARGS)|$(GRT_ITERATIONS)|$(GRT_REPAIR)|$(GRT_HOLD_ITERATIONS)|$(DROUTE_END_ITER)|$(REPAIR_SETTINGS)
export GRT_ADJUSTMENTS GRT_EXTRA_ARGS GRT_ITERATIONS GRT_REPAIR GRT_HOLD_ITERATIONS DROUTE_END_ITER

# Global and detailed routing

route: $(PART)/route.odb

ROUTE_SCRIPTS := flow/backend/route_global.tcl flow/backend/route_detail.tcl flow/backend/detail_route.tcl flow/backend/picture.py
PICTURE_DIR ?= runs/pictures

$(STAMPS)/$(PARTITION).route.stamp: $(PART)/cts.odb FORCE
	@$(STAMP) $@ --settings "$(ROUTE_SETTINGS)" $(BACKEND_COMMON) $(ROUTE_SCRIPTS) $(PART)/cts.odb $(PARTITION_SDC)

$(PART)/route.odb: $(STAMPS)/$(PARTITION).route.stamp | $(KIT)
	$(call backend_step,route,flow/backend/route_global.tcl,route_global,$(PART)/cts.odb,$(PART)/tmp/route_global.odb,$(REPAIR_CORNERS))
	$(call backend_step,route,flow/backend/route_detail.tcl,route_detail,$(PART)/tmp/route_global.odb,$@,$(REPAIR_CORNERS))

# Timing ECO on the routed database
# ECO = 1 puts the threshold-voltage ECO between the partition's routing and finishing.
ECO ?= 1
ECO_SETUP_MARGIN ?= 10
ECO_HOLD_MARGIN ?= 10
ECO_CLOCK_SLEW_PS ?= 62
# ECO_BUFFERS = 1 follows the swaps with hold and slew buffers, legalised and routed incrementally
ECO_BUFFERS ?= 1
ECO_SPLIT_LOADS ?= 12
ECO_SPLIT_BUFFER ?= BUFx12f_ASAP7_75t_SL
ECO_ROUTE_RETRIES ?= 6
ECO_SPEF := $(PART)/tmp/eco_before.spef
export ECO_SETUP_MARGIN ECO_SPEF ECO_SPLIT_LOADS ECO_SPLIT_BUFFER ECO_HOLD_MARGIN ECO_CLOCK_SLEW_PS ECO_ROUTE_RETRIES
ECO_DB = $(if $(filter 1,$(ECO)),$(PART)/eco.odb,$(PART)/route.odb)

eco: $(PART)/eco.odb

$(STAMPS)/$(PARTITION).eco.stamp: $(PART)/route.odb FORCE
	@$(STAMP) $@ --settings "$(ROUTE_SETTINGS)|$(RCX_RULES)|$(ECO_SETUP_MARGIN)|$(ECO_HOLD_MARGIN)|$(ECO_CLOCK_SLEW_PS)|$(ECO_BUFFERS)|$(ECO_SPLIT_LOADS)|$(ECO_SPLIT_BUFFER)|$(ECO_ROUTE_RETRIES)" $(BACKEND_COMMON) flow/backend/eco.tcl flow/backend/eco_apply.py flow/backend/eco_buffers.tcl flow/backend/detail_route.tcl $(PART)/route.odb $(PARTITION_SDC)

$(PART)/eco.odb: $(STAMPS)/$(PARTITION).eco.stamp | $(KIT)
	$(call backend_step,eco,flow/backend/eco.tcl,eco,$(PART)/route.odb,$(PART)/tmp/eco_swaps.txt,$(REPAIR_CORNERS))
	$(call python_step,eco,flow/backend/eco_apply.py,eco_apply,$(PART)/route.odb,$(PART)/tmp/eco_swapped.odb)
	$(if $(filter 1,$(ECO_BUFFERS)),$(call backend_step,eco,flow/backend/eco_buffers.tcl,eco_buffers,$(PART)/tmp/eco_swapped.odb,$@,$(REPAIR_CORNERS)),cp $(PART)/tmp/eco_swapped.odb $@)

# Router marker mend
# The nets of the markers that the last detailed route left are unrouted and routed again inside
# their guides, for at most MEND_ROUNDS rounds. The partition of commit 88c7d20 ended its route and
# its ECO with one M2 spacing marker beside an activation SRAM's data pin, which 60 more router
# iterations had not cleared.
MEND_ROUNDS ?= 3
MARKER_REPORT = $(PART)/reports/$(if $(filter 1,$(ECO)),$(if $(filter 1,$(ECO_BUFFERS)),eco,route),route)/drc.rpt
export MEND_ROUNDS MARKER_REPORT
ROUTED_DB = $(PART)/mended.odb

mend: $(PART)/mended.odb

# The last detailed route writes its marker report beside its database
$(MARKER_REPORT): $(ECO_DB) ;

$(STAMPS)/$(PARTITION).mend.stamp: $(ECO_DB) $(MARKER_REPORT) FORCE
	@$(STAMP) $@ --settings "$(MEND_ROUNDS)|$(DROUTE_END_ITER)" $(BACKEND_COMMON) flow/backend/route_mend.tcl \
	  flow/backend/detail_route.tcl $(ECO_DB) $(MARKER_REPORT) $(PARTITION_SDC)

$(PART)/mended.odb: $(STAMPS)/$(PARTITION).mend.stamp | $(KIT)
	$(call backend_step,mend,flow/backend/route_mend.tcl,mend,$(ECO_DB),$@,$(REPAIR_CORNERS))

# Fill, final database and GDS
FILL_CELLS ?= FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL
RCX_RULES ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
export FILL_CELLS RCX_RULES

finish: $(PART)/final.gds

FINISH_SCRIPTS := flow/backend/finish.tcl flow/backend/gds.py

$(STAMPS)/$(PARTITION).finish.stamp: $(ROUTED_DB) FORCE
	@$(STAMP) $@ --settings "$(FILL_CELLS)|$(REPAIR_CORNERS)" $(BACKEND_COMMON) $(FINISH_SCRIPTS) $(RCX_RULES) $(ROUTED_DB) $(PARTITION_SDC)

$(PART)/final.odb: $(STAMPS)/$(PARTITION).finish.stamp | $(KIT)
	$(call backend_step,finish,flow/backend/finish.tcl,finish,$(ROUTED_DB),$@,$(REPAIR_CORNERS))

# The finishing step writes the parasitics beside the database
$(PART)/final.spef: $(PART)/final.odb ;

$(PART)/final.gds: $(PART)/final.odb
	$(KLAYOUT) -zz -r flow/backend/gds.py -rd design=$(PARTITION) -rd design_def=$(PART)/final.def -rd design_gds=$@ \
	  2>&1 | tee $(PART)/logs/finish_gds.log
	mkdir -p $(PICTURE_DIR)
	$(KLAYOUT) -zz -r flow/backend/picture.py -rd design_def=$(PART)/final.def -rd width=1100 -rd height=860 \
	  -rd picture=$(PICTURE_DIR)/$(PARTITION)_route.png 2>&1 | tee $(PART)/logs/finish_picture.log

# Hand-off views: GDS, abstract, one timing model a corner, netlist, parasitics and constraints

VIEW_CORNERS ?= slow typical fast
VIEW_SCRIPTS := flow/backend/views_model.tcl flow/backend/views_abstract.tcl

# Write a level's views: environment, build folder, view folder, design
# Each timing model is written in a session of its own, since with several corners loaded the
# fast model takes the slow clock-to-output.
define write_views
	mkdir -p $(3) $(2)/logs
	for corner in $(VIEW_CORNERS); do \
	  $(1) STAGE=views IN_DB=$(2)/final.odb CORNERS=$$corner SPEF_FILE=$(2)/final.spef OUT_LIB=$(3)/$(4)_$$corner.lib \
	    $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/backend/views_model.tcl \
	    2>&1 | tee $(2)/logs/views_$$corner.log; \
	done
	cp $(2)/final.spef $(3)/$(4).spef
	cp $(2)/final.gds $(3)/$(4).gds
	$(1) STAGE=views IN_DB=$(2)/final.odb CORNERS=slow VIEW_DIR=$(3) \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/backend/views_abstract.tcl \
	  2>&1 | tee $(2)/logs/views_abstract.log
endef

views: $(VIEWS)/$(PARTITION).lef

$(STAMPS)/$(PARTITION).views.stamp: $(PART)/final.gds $(PART)/final.spef FORCE
	@$(STAMP) $@ --settings "$(VIEW_CORNERS)" $(BACKEND_COMMON) $(VIEW_SCRIPTS) \
	  $(PART)/final.odb $(PART)/final.spef $(PART)/final.gds $(PARTITION_SDC)

$(VIEWS)/$(PARTITION).lef: $(STAMPS)/$(PARTITION).views.stamp | $(KIT)
	$(call write_views,$(PART_ENV),$(PART),$(VIEWS),$(PARTITION))

# Early views from the placed clock tree, so that the top can be placed before the partition is
# routed. Their parasitics and clock arrivals are placement estimates, so the top is judged again
# on the routed views.
EARLY_VIEWS := $(PART)/early_views

.PHONY: views-early
views-early: $(EARLY_VIEWS)/$(PARTITION).lef

$(EARLY_VIEWS)/$(PARTITION).lef: $(PART)/cts.odb $(VIEW_SCRIPTS) | $(KIT)
	mkdir -p $(EARLY_VIEWS) $(PART)/logs
	for corner in $(VIEW_CORNERS); do \
	  $(PART_ENV) STAGE=views IN_DB=$< CORNERS=$$corner SPEF_FILE= OUT_LIB=$(EARLY_VIEWS)/$(PARTITION)_$$corner.lib \
	    $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/backend/views_model.tcl \
	    2>&1 | tee $(PART)/logs/early_views_$$corner.log; \
	done
	$(PART_ENV) STAGE=views IN_DB=$< CORNERS=slow VIEW_DIR=$(EARLY_VIEWS) \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/backend/views_abstract.tcl \
	  2>&1 | tee $(PART)/logs/early_views_abstract.log
