# Partition back end: clock tree, routing, finishing and views

PLACED_DB ?= $(PART)/place.odb
VIEWS := $(PART)/views

.PHONY: cts route finish views

# Clock tree settings
CTS_ROOT_BUFFER ?= BUFx16f_ASAP7_75t_L
CTS_BUFFERS ?= BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
CTS_CLUSTER_SIZE ?= 30
CTS_CLUSTER_DIAMETER ?= 50
CTS_EXTRA_ARGS ?=
CTS_SETTINGS = $(CTS_ROOT_BUFFER)|$(CTS_BUFFERS)|$(CTS_CLUSTER_SIZE)|$(CTS_CLUSTER_DIAMETER)|$(CTS_EXTRA_ARGS)|$(DONT_USE_CELLS)
export CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_EXTRA_ARGS

# Timing repair settings, slow and fast corners together
REPAIR_CORNERS ?= slow fast
SETUP_MARGIN ?= 0
HOLD_MARGIN ?= 10
HOLD_CELLS ?= HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
HOLD_BUFFER_PERCENT ?= 10
REPAIR_SETTINGS = $(REPAIR_CORNERS)|$(SETUP_MARGIN)|$(HOLD_MARGIN)|$(HOLD_CELLS)|$(HOLD_BUFFER_PERCENT)
export SETUP_MARGIN HOLD_MARGIN HOLD_CELLS HOLD_BUFFER_PERCENT

BACKEND_COMMON := flow/partition/read_views.tcl flow/partition/report.tcl flow/backend/report.tcl $(KIT)

# Run one step of a stage: stage, script, log name, input, output, corners
define backend_step
	mkdir -p $(PART)/logs $(PART)/reports/$(1) $(PART)/tmp
	$(PART_ENV) STAGE=$(1) IN_DB=$(4) OUT_DB=$(5) CORNERS="$(6)" \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit $(2) 2>&1 | tee $(PART)/logs/$(3).log
endef

# Clock tree and post-tree repair

cts: $(PART)/cts.odb

CTS_SCRIPTS := flow/backend/cts_tree.tcl flow/backend/cts_repair.tcl

$(STAMPS)/$(PARTITION).cts.stamp: $(PLACED_DB) FORCE
	@$(STAMP) $@ --settings "$(CTS_SETTINGS)|$(REPAIR_SETTINGS)" $(BACKEND_COMMON) $(CTS_SCRIPTS) $(PLACED_DB) $(PARTITION_SDC)

$(PART)/cts.odb: $(STAMPS)/$(PARTITION).cts.stamp | $(KIT)
	$(call backend_step,cts,flow/backend/cts_tree.tcl,cts_tree,$(PLACED_DB),$(PART)/tmp/cts_tree.odb,slow)
	$(call backend_step,cts,flow/backend/cts_repair.tcl,cts_repair,$(PART)/tmp/cts_tree.odb,$@,$(REPAIR_CORNERS))

# Routing settings
GRT_ADJUSTMENTS ?= M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2
GRT_REPAIR ?= 1
GRT_HOLD_ITERATIONS ?= 800
DROUTE_END_ITER ?= 64
ROUTE_SETTINGS = $(GRT_ADJUSTMENTS)|$(GRT_REPAIR)|$(GRT_HOLD_ITERATIONS)|$(DROUTE_END_ITER)|$(REPAIR_SETTINGS)
export GRT_ADJUSTMENTS GRT_REPAIR GRT_HOLD_ITERATIONS DROUTE_END_ITER

# Global and detailed routing

route: $(PART)/route.odb

ROUTE_SCRIPTS := flow/backend/route_global.tcl flow/backend/route_detail.tcl flow/backend/picture.py
PICTURE_DIR ?= runs/pictures

$(STAMPS)/$(PARTITION).route.stamp: $(PART)/cts.odb FORCE
	@$(STAMP) $@ --settings "$(ROUTE_SETTINGS)" $(BACKEND_COMMON) $(ROUTE_SCRIPTS) $(PART)/cts.odb $(PARTITION_SDC)

$(PART)/route.odb: $(STAMPS)/$(PARTITION).route.stamp | $(KIT)
	$(call backend_step,route,flow/backend/route_global.tcl,route_global,$(PART)/cts.odb,$(PART)/tmp/route_global.odb,$(REPAIR_CORNERS))
	$(call backend_step,route,flow/backend/route_detail.tcl,route_detail,$(PART)/tmp/route_global.odb,$@,$(REPAIR_CORNERS))

# Fill, final database and GDS
FILL_CELLS ?= FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL
RCX_RULES ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
export FILL_CELLS RCX_RULES

finish: $(PART)/final.gds

FINISH_SCRIPTS := flow/backend/finish.tcl flow/backend/gds.py

$(STAMPS)/$(PARTITION).finish.stamp: $(PART)/route.odb FORCE
	@$(STAMP) $@ --settings "$(FILL_CELLS)|$(REPAIR_CORNERS)" $(BACKEND_COMMON) $(FINISH_SCRIPTS) $(RCX_RULES) $(PART)/route.odb $(PARTITION_SDC)

$(PART)/final.odb: $(STAMPS)/$(PARTITION).finish.stamp | $(KIT)
	$(call backend_step,finish,flow/backend/finish.tcl,finish,$(PART)/route.odb,$@,$(REPAIR_CORNERS))

$(PART)/final.gds: $(PART)/final.odb
	$(KLAYOUT) -zz -r flow/backend/gds.py -rd design=$(PARTITION) -rd design_def=$(PART)/final.def -rd design_gds=$@ \
	  2>&1 | tee $(PART)/logs/finish_gds.log
	mkdir -p $(PICTURE_DIR)
	$(KLAYOUT) -zz -r flow/backend/picture.py -rd design_def=$(PART)/final.def -rd width=1100 -rd height=860 \
	  -rd picture=$(PICTURE_DIR)/$(PARTITION)_route.png 2>&1 | tee $(PART)/logs/finish_picture.log

# Hand-off views: abstract, one timing model a corner, netlist, parasitics and constraints

VIEW_CORNERS ?= slow typical fast

views: $(VIEWS)/$(PARTITION).lef

$(STAMPS)/$(PARTITION).views.stamp: $(PART)/final.odb FORCE
	@$(STAMP) $@ --settings "$(VIEW_CORNERS)" $(BACKEND_COMMON) flow/backend/views_model.tcl flow/backend/views_abstract.tcl \
	  $(PART)/final.odb $(PART)/final.spef $(PARTITION_SDC)

$(VIEWS)/$(PARTITION).lef: $(STAMPS)/$(PARTITION).views.stamp | $(KIT)
	mkdir -p $(VIEWS) $(PART)/logs
	for corner in $(VIEW_CORNERS); do \
	  $(PART_ENV) STAGE=views IN_DB=$(PART)/final.odb CORNERS=$$corner SPEF_FILE=$(PART)/final.spef \
	    OUT_LIB=$(VIEWS)/$(PARTITION)_$$corner.lib \
	    $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/backend/views_model.tcl \
	    2>&1 | tee $(PART)/logs/views_$$corner.log; \
	done
	for corner in slow fast; do cp $(PART)/final.spef $(VIEWS)/$(PARTITION)_$$corner.spef; done
	$(PART_ENV) STAGE=views IN_DB=$(PART)/final.odb CORNERS=slow VIEW_DIR=$(VIEWS) \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/backend/views_abstract.tcl \
	  2>&1 | tee $(PART)/logs/views_abstract.log
