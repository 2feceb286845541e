# TOP LEVEL FLOW
# Included after flow/flow.mk, whose run-time Liberty and bank stages it uses.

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
BANK_VIEW_DB ?= $(or $(lastword $(wildcard $(addprefix $(BANK_DIR)/,place.odb cts.odb route.odb final.odb))),$(BANK_DIR)/place.odb)

TOP_ENV := FLOW_DIR=flow BUILD_DIR=$(TOP_DIR) LIB_DIR=$(BANK_LIB) BANK_VIEW_DIR=$(TOP_VIEWS) SDC_FILE=$(TOP_SDC)
TOP_OPENROAD := openroad -threads $(TOP_THREADS) -no_init -exit

.PHONY: top-synth bank-views top-floorplan top-pdn top-gpl top-place top-early

top-synth:     $(TOP_DIR)/synth.v
bank-views:    $(TOP_VIEWS)/written
top-floorplan: $(TOP_DIR)/floorplan.odb
top-pdn:       $(TOP_DIR)/pdn.odb
top-gpl:       $(TOP_DIR)/global_place.odb
top-place:     $(TOP_DIR)/place.odb

top-early: $(TOP_DIR)/place.odb
	signoff run signoff/texel_cache.toml --early $(TOP_DIR)/place.odb

# SYNTHESIS
$(TOP_DIR)/synth.v: $(TOP_RTL) flow/texel_cache/synth.tcl flow/common/platform.tcl $(BANK_LIB)/.unpacked
	mkdir -p $(TOP_LOGS)
	/usr/bin/time -f "synth %e s" env $(TOP_ENV) RTL_FILES="$(TOP_RTL)" yosys -c flow/texel_cache/synth.tcl > $(TOP_LOGS)/synth.log 2>&1 \
	    || { tail -30 $(TOP_LOGS)/synth.log; exit 1; }
	grep -E "cells$$|Chip area" $(TOP_DIR)/synth_stat.txt

# BANK VIEWS
# One session a corner, because write_timing_model gives every view the slow clock-to-output
# when several corners are loaded.
$(TOP_VIEWS)/written: $(BANK_VIEW_DB) flow/texel_cache/abstract.tcl $(BANK_SDC) $(TOP_TCL) $(BANK_LIB)/.unpacked
	mkdir -p $(TOP_VIEWS) $(TOP_LOGS)
	for corner in SS FF TT; do \
	    env $(TOP_ENV) FLOW_CORNERS=$$corner BANK_DB=$(BANK_VIEW_DB) BANK_SDC=$(BANK_SDC) \
	        $(TOP_OPENROAD) flow/texel_cache/abstract.tcl > $(TOP_LOGS)/abstract_$$corner.log 2>&1 \
	        || { tail -30 $(TOP_LOGS)/abstract_$$corner.log; exit 1; }; \
	    tail -1 $(TOP_LOGS)/abstract_$$corner.log; \
	done
	touch $@

# FLOORPLAN AND PLACEMENT
$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/synth.v $(TOP_VIEWS)/written flow/texel_cache/floorplan.tcl $(TOP_TCL)
$(TOP_DIR)/pdn.odb:       $(TOP_DIR)/floorplan.odb flow/texel_cache/pdn.tcl
$(TOP_DIR)/global_place.odb: $(TOP_DIR)/scan.odb flow/texel_cache/global_place.tcl flow/texel_cache/stitch.tcl \
                             flow/common/scan_enable.tcl $(TOP_SDC) $(TOP_VIEWS)/written
$(TOP_DIR)/place.odb:     $(TOP_DIR)/global_place.odb flow/texel_cache/place.tcl

# The flop swap is the bank's, run on the top's database.
$(TOP_DIR)/scan.odb: $(TOP_DIR)/pdn.odb flow/texel_bank/scan.tcl
	/usr/bin/time -f "scan %e s" env $(TOP_ENV) $(TOP_OPENROAD) flow/texel_bank/scan.tcl > $(TOP_LOGS)/scan.log 2>&1 \
	    || { tail -30 $(TOP_LOGS)/scan.log; exit 1; }
	tail -1 $(TOP_LOGS)/scan.log

$(TOP_DIR)/%.odb: $(BANK_LIB)/.unpacked
	/usr/bin/time -f "$* %e s" env $(TOP_ENV) $(TOP_OPENROAD) flow/texel_cache/$*.tcl > $(TOP_LOGS)/$*.log 2>&1 \
	    || { tail -30 $(TOP_LOGS)/$*.log; exit 1; }
	tail -12 $(TOP_LOGS)/$*.log
