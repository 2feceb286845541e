# TOP LEVEL FLOW
# Included after flow/flow.mk, whose run-time Liberty and bank settings it uses.

TOP_DIR     := $(BUILD)/texel_cache
TOP_LOGS    := $(TOP_DIR)/logs
TOP_VIEWS   := $(TOP_DIR)/views
TOP_THREADS ?= 4
TOP_RTL     := $(sort $(wildcard rtl/*.sv))
TOP_SDC     := constraints/texel_cache.func.sdc
TOP_TCL     := flow/common/platform.tcl flow/common/setup.tcl flow/common/lef.tcl \
               flow/common/parasitics.tcl flow/common/checks.tcl flow/common/strict_sdc.tcl

# The bank's views come from its most advanced database from placement on. Before repair, an input
# such as scan_en shows the whole load of its net (5.7 pF), which stops the top's repair_design.
# The database is never a make prerequisite here, so a top build can't start a bank stage.
BANK_VIEW_DB ?= $(or $(lastword $(wildcard $(addprefix $(BANK_DIR)/,place.odb cts.odb route.odb eco.odb final.odb))),$(BANK_DIR)/place.odb)
BANK_GDS     ?= $(BANK_DIR)/final.gds

# The timing ECO between route and finish. TOP_ECO=vt swaps flavours on the routed wires and leaves
# them as they are. TOP_ECO=routed repairs transition, hold and setup and routes the changed nets again.
TOP_ECO ?= vt
ifeq ($(TOP_ECO),vt)
TOP_ECO_TCL := flow/texel_cache/eco.tcl
else ifeq ($(TOP_ECO),routed)
TOP_ECO_TCL := flow/texel_cache/routed_eco.tcl flow/texel_cache/eco_steps.tcl flow/texel_cache/global_route_layers.tcl \
               flow/texel_cache/bank_edges.tcl
else
$(error TOP_ECO is vt or routed, not $(TOP_ECO))
endif

TOP_ENV := FLOW_DIR=flow BUILD_DIR=$(TOP_DIR) LIB_DIR=$(BANK_LIB) BANK_VIEW_DIR=$(TOP_VIEWS) SDC_FILE=$(TOP_SDC)
TOP_OPENROAD := openroad -threads $(TOP_THREADS) -no_init -exit

.PHONY: top-synth bank-views top-floorplan top-pdn top-gpl top-place top-cts top-global-route top-route top-eco top-final top-early top-signoff \
        bump-sources layout-pictures placed-picture congestion-picture top-unit-cells top-placement-route

top-synth:     $(TOP_DIR)/synth.v
bank-views:    $(TOP_VIEWS)/written
top-floorplan: $(TOP_DIR)/floorplan.odb
top-pdn:       $(TOP_DIR)/pdn.odb
top-gpl:       $(TOP_DIR)/global_place.odb
top-place:     $(TOP_DIR)/place.odb
top-cts:       $(TOP_DIR)/cts.odb
top-global-route: $(TOP_DIR)/global_route.odb
top-route:     $(TOP_DIR)/route.odb
top-eco:       $(TOP_DIR)/eco.odb
top-final:     $(TOP_DIR)/final.gds

top-early: $(TOP_DIR)/place.odb
	signoff run signoff/texel_cache.toml --early $(TOP_DIR)/place.odb

# Sign-off's levels check reads the bank's own run under build/signoff/texel_bank.
top-signoff: $(TOP_DIR)/final.gds
	signoff run signoff/texel_cache.toml -j $(SIGNOFF_JOBS) --record

# A global route of the placed database, with the route stage's layers and reserves and its overflow
# by region, to judge a placement before the tree and the route stage's repair. Nothing downstream
# reads it.
top-placement-route: $(TOP_DIR)/place.odb $(BANK_LIB)/.unpacked
	/usr/bin/time -f "placement route %e s" env $(TOP_ENV) $(TOP_OPENROAD) flow/texel_cache/placement_route.tcl \
	    > $(TOP_LOGS)/placement_route.log 2>&1 || { tail -30 $(TOP_LOGS)/placement_route.log; exit 1; }
	tail -6 $(TOP_LOGS)/placement_route.log

# The bump feed points that sign-off's IR check reads follow the top's grid. The file is committed,
# so this is run again after a change to the outline or the M9 straps.
bump-sources: $(TOP_DIR)/pdn.odb
	PDN_DB=$(TOP_DIR)/pdn.odb SOURCES_TOML=signoff/texel_cache.bumps.toml openroad -no_init -exit scripts/bump_sources.tcl

# CONTENT STAMPS
# As in the bank flow, a stage's .inputs file holds the md5 of its scripts and of the previous stage's
# .inputs, and is rewritten only when that content changes. Files named in the second argument are
# hashed without being prerequisites, so that the bank's own stages are never started from here.
define top_stamp
	@mkdir -p $(TOP_DIR) $(TOP_LOGS)
	@md5sum $(filter-out FORCE,$^) $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(TOP_DIR)/synth.inputs: $(TOP_RTL) flow/texel_cache/synth.tcl flow/common/platform.tcl FORCE
	$(call top_stamp)
$(TOP_DIR)/views.inputs: flow/common/abstract.tcl $(BANK_SDC) $(TOP_TCL) FORCE
	@test -f $(BANK_VIEW_DB) || { echo "no bank database $(BANK_VIEW_DB)"; exit 1; }
	$(call top_stamp,$(BANK_VIEW_DB))
$(TOP_DIR)/floorplan.inputs: $(TOP_DIR)/synth.inputs $(TOP_DIR)/views.inputs flow/texel_cache/floorplan.tcl $(TOP_TCL) FORCE
	$(call top_stamp)
$(TOP_DIR)/pdn.inputs: $(TOP_DIR)/floorplan.inputs flow/texel_cache/pdn.tcl FORCE
	$(call top_stamp)
$(TOP_DIR)/scan.inputs: $(TOP_DIR)/pdn.inputs flow/texel_bank/scan.tcl FORCE
	$(call top_stamp)
$(TOP_DIR)/global_place.inputs: $(TOP_DIR)/scan.inputs flow/texel_cache/global_place.tcl flow/texel_cache/stitch.tcl flow/texel_cache/pins.tcl \
                                flow/common/scan_enable.tcl flow/texel_cache/scan_enable.tcl $(TOP_SDC) FORCE
	$(call top_stamp)
$(TOP_DIR)/place.inputs: $(TOP_DIR)/global_place.inputs flow/texel_cache/place.tcl FORCE
	$(call top_stamp)
$(TOP_DIR)/cts.inputs: $(TOP_DIR)/place.inputs flow/texel_cache/cts.tcl flow/texel_cache/wire_rc.tcl flow/texel_cache/pins.tcl FORCE
	$(call top_stamp)
$(TOP_DIR)/global_route.inputs: $(TOP_DIR)/cts.inputs flow/texel_cache/global_route.tcl flow/texel_cache/global_route_layers.tcl \
                                flow/texel_cache/overflow.tcl FORCE
	$(call top_stamp)
$(TOP_DIR)/route.inputs: $(TOP_DIR)/global_route.inputs flow/texel_cache/route.tcl FORCE
	$(call top_stamp)
$(TOP_DIR)/eco.inputs: $(TOP_DIR)/route.inputs $(TOP_ECO_TCL) FORCE
	$(call top_stamp)
$(TOP_DIR)/final.inputs: $(TOP_DIR)/eco.inputs flow/texel_cache/finish.tcl flow/texel_cache/stream.py FORCE
	$(call top_stamp,$(wildcard $(BANK_GDS)))

# SYNTHESIS
$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.inputs $(BANK_LIB)/.unpacked
	/usr/bin/time -f "synth %e s" env $(TOP_ENV) RTL_FILES="$(TOP_RTL)" yosys -c flow/texel_cache/synth.tcl > $(TOP_LOGS)/synth.log 2>&1 \
	    || { tail -30 $(TOP_LOGS)/synth.log; exit 1; }
	grep -E "cells$$|Chip area" $(TOP_DIR)/synth_stat.txt

# CELLS BY UNIT
# The top's synthesis run again with its units kept as modules, beside the flat count of the flow's own.
UNIT_DIR     := $(TOP_DIR)/unit_cells
UNIT_LIBERTY := $(addprefix $(BANK_LIB)/asap7sc7p5t_,AO_LVT_SS_nldm_211120.lib INVBUF_LVT_SS_nldm_220122.lib \
                OA_LVT_SS_nldm_211120.lib SEQ_LVT_SS_nldm_220123.lib SIMPLE_LVT_SS_nldm_211120.lib)

top-unit-cells: $(TOP_DIR)/synth.v
	mkdir -p $(UNIT_DIR)
	env $(TOP_ENV) BUILD_DIR=$(UNIT_DIR) RTL_FILES="$(TOP_RTL)" yosys -c scripts/unit_cells.tcl > $(UNIT_DIR)/synth.log 2>&1 \
	    || { tail -30 $(UNIT_DIR)/synth.log; exit 1; }
	set -o pipefail; python3 scripts/unit_cells.py $(UNIT_DIR)/unit_stat.json $(TOP_DIR)/synth_stat.txt $(UNIT_LIBERTY) \
	    | tee $(UNIT_DIR)/unit_cells.txt

# BANK VIEWS
$(TOP_VIEWS)/written: $(TOP_DIR)/views.inputs $(BANK_LIB)/.unpacked
	$(call timing_views,texel_bank,$(BANK_VIEW_DB),$(BANK_SDC),$(TOP_VIEWS),$(TOP_LOGS))
	touch $@

# FLOORPLAN TO GDS
$(TOP_DIR)/floorplan.odb:    $(TOP_DIR)/floorplan.inputs $(TOP_DIR)/synth.v $(TOP_VIEWS)/written
$(TOP_DIR)/pdn.odb:          $(TOP_DIR)/pdn.inputs $(TOP_DIR)/floorplan.odb
$(TOP_DIR)/global_place.odb: $(TOP_DIR)/global_place.inputs $(TOP_DIR)/scan.odb
$(TOP_DIR)/place.odb:        $(TOP_DIR)/place.inputs $(TOP_DIR)/global_place.odb
$(TOP_DIR)/cts.odb:          $(TOP_DIR)/cts.inputs $(TOP_DIR)/place.odb
$(TOP_DIR)/global_route.odb: $(TOP_DIR)/global_route.inputs $(TOP_DIR)/cts.odb
$(TOP_DIR)/route.odb:        $(TOP_DIR)/route.inputs $(TOP_DIR)/global_route.odb

# The flop swap is the bank's, run on the top's database.
$(TOP_DIR)/scan.odb: $(TOP_DIR)/scan.inputs $(TOP_DIR)/pdn.odb
	/usr/bin/time -f "scan %e s" env $(TOP_ENV) $(TOP_OPENROAD) flow/texel_bank/scan.tcl > $(TOP_LOGS)/scan.log 2>&1 \
	    || { tail -30 $(TOP_LOGS)/scan.log; exit 1; }
	tail -1 $(TOP_LOGS)/scan.log

$(TOP_DIR)/%.odb: $(BANK_LIB)/.unpacked
	/usr/bin/time -f "$* %e s" env $(TOP_ENV) $(TOP_OPENROAD) flow/texel_cache/$*.tcl > $(TOP_LOGS)/$*.log 2>&1 \
	    || { tail -30 $(TOP_LOGS)/$*.log; exit 1; }
	tail -12 $(TOP_LOGS)/$*.log

# TIMING ECO
$(TOP_DIR)/eco.odb: $(TOP_DIR)/eco.inputs $(TOP_DIR)/route.odb $(BANK_LIB)/.unpacked
	/usr/bin/time -f "eco %e s" env $(TOP_ENV) $(TOP_OPENROAD) $(firstword $(TOP_ECO_TCL)) > $(TOP_LOGS)/eco.log 2>&1 \
	    || { tail -30 $(TOP_LOGS)/eco.log; exit 1; }
	tail -12 $(TOP_LOGS)/eco.log

# Fill, the final database and DEF, then the GDS with the bank and RAM layouts merged in.
$(TOP_DIR)/final.gds: $(TOP_DIR)/final.inputs $(TOP_DIR)/eco.odb
	/usr/bin/time -f "finish %e s" env $(TOP_ENV) $(TOP_OPENROAD) flow/texel_cache/finish.tcl > $(TOP_LOGS)/finish.log 2>&1 \
	    || { tail -30 $(TOP_LOGS)/finish.log; exit 1; }
	tail -6 $(TOP_LOGS)/finish.log
	/usr/bin/time -f "stream %e s" klayout -zz -r flow/texel_cache/stream.py \
	    -rd platform_dir=$(PLATFORM_DIR) -rd def_file=$(TOP_DIR)/final.def -rd bank_gds=$(BANK_GDS) \
	    -rd bank_lef=$(TOP_VIEWS)/texel_bank.lef -rd out=$@ > $(TOP_LOGS)/stream.log 2>&1 \
	    || { tail -30 $(TOP_LOGS)/stream.log; rm -f $@; exit 1; }
	tail -4 $(TOP_LOGS)/stream.log

# LAYOUT PICTURES
# Pictures for the README. PICTURE_DIR, PICTURE_TOP_DB and PICTURE_BANK_DB can point them elsewhere.
PICTURE_DIR     ?= doc/images
PICTURE_TOP_DB  ?= $(TOP_DIR)/final.odb
PICTURE_BANK_DB ?= $(BANK_DIR)/final.odb
PICTURE_RUN     := QT_QPA_PLATFORM=offscreen openroad -threads 1 -no_init -exit flow/common/layout_picture.tcl

layout-pictures: $(TOP_DIR)/final.gds
	mkdir -p $(PICTURE_DIR)
	PICTURE_DB=$(PICTURE_TOP_DB) PICTURE_WIDTH=1800 PICTURE_OUT=$(PICTURE_DIR)/texel_cache_layout.png $(PICTURE_RUN)
	PICTURE_DB=$(PICTURE_BANK_DB) PICTURE_WIDTH=900 PICTURE_OUT=$(PICTURE_DIR)/texel_bank_layout.png $(PICTURE_RUN)

placed-picture: $(TOP_DIR)/cts.odb
	mkdir -p $(PICTURE_DIR)
	PICTURE_DB=$(TOP_DIR)/cts.odb PICTURE_WIDTH=900 PICTURE_OUT=$(PICTURE_DIR)/texel_cache_cts.png $(PICTURE_RUN)

# The global route's congestion on the routed top, from its guides, or from the route stage's
# congestion report on a database without them. Nothing is built for it.
CONGESTION_DB      ?= $(TOP_DIR)/route.odb
CONGESTION_REPORT  ?= $(TOP_DIR)/reports/route_congestion.rpt
CONGESTION_PICTURE ?= $(TOP_DIR)/reports/route_congestion.png

congestion-picture:
	mkdir -p $(dir $(CONGESTION_PICTURE))
	PICTURE_VIEW=congestion PICTURE_DB=$(CONGESTION_DB) PICTURE_REPORT=$(CONGESTION_REPORT) PICTURE_WIDTH=1200 \
	    PICTURE_OUT=$(CONGESTION_PICTURE) $(PICTURE_RUN)
