# BANK FLOW
BUILD   ?= build
THREADS ?= 6
SIGNOFF_JOBS ?= 8

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BANK_DIR     := $(BUILD)/texel_bank
BANK_LIB     := $(BANK_DIR)/lib
BANK_LOGS    := $(BANK_DIR)/logs
BANK_RTL     := $(sort $(wildcard rtl/texel_bank*.sv)) rtl/texel_data_ram.sv rtl/texel_clock_gate.sv
BANK_SDC     := constraints/texel_bank.func.sdc
COMMON_TCL   := flow/common/platform.tcl flow/common/setup.tcl flow/common/lef.tcl \
                flow/common/parasitics.tcl flow/common/checks.tcl flow/common/strict_sdc.tcl \
                flow/common/scan_enable.tcl flow/texel_bank/scan_enable.tcl flow/texel_bank/setup.tcl flow/texel_bank/timing.tcl

BANK_ENV := FLOW_DIR=flow BUILD_DIR=$(BANK_DIR) LIB_DIR=$(BANK_LIB) SDC_FILE=$(BANK_SDC)
OPENROAD := openroad -threads $(THREADS) -no_init -exit

.PHONY: bank-synth bank-floorplan bank-pdn bank-scan bank-gpl bank-place bank-cts bank-route bank-eco bank-final bank-ci bank-check \
        bank-early bank-signoff FORCE

bank-synth:     $(BANK_DIR)/synth.v
bank-floorplan: $(BANK_DIR)/floorplan.odb
bank-pdn:       $(BANK_DIR)/pdn.odb
bank-scan:      $(BANK_DIR)/scan.odb
bank-gpl:       $(BANK_DIR)/global_place.odb
bank-place:     $(BANK_DIR)/place.odb
bank-cts:       $(BANK_DIR)/cts.odb
bank-route:     $(BANK_DIR)/route.odb
bank-eco:       $(BANK_DIR)/eco.odb
bank-final:     $(BANK_DIR)/final.gds

bank-check: $(BANK_DIR)/place.odb
	$(BANK_ENV) CHECK_DB=$(BANK_DIR)/place.odb $(OPENROAD) scripts/check_floorplan.tcl > $(BANK_LOGS)/check_place.log 2>&1 \
	    || { tail -40 $(BANK_LOGS)/check_place.log; exit 1; }
	tail -3 $(BANK_LOGS)/check_place.log

# CI stops after detailed placement and holds that database to the floorplan and scan rules. Global
# placement alone is not legal: it left three cells inside a RAM's halo that legalisation moves out.
bank-ci: bank-check
	signoff run signoff/texel_bank.toml --early $(BANK_DIR)/place.odb

bank-early: $(BANK_DIR)/place.odb
	signoff run signoff/texel_bank.toml --early $(BANK_DIR)/place.odb

# A whole sign-off run records its figures in runs/signoff.csv, which is committed with its results.
bank-signoff: $(BANK_DIR)/final.gds
	signoff run signoff/texel_bank.toml -j $(SIGNOFF_JOBS) --record

# RUN-TIME LIBERTY
$(BANK_LIB)/.unpacked:
	mkdir -p $(BANK_LIB) $(BANK_LOGS)
	for lib in $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_{SS,FF,TT}_nldm_2*.lib.gz; do \
	    gunzip -c $$lib > $(BANK_LIB)/$$(basename $$lib .gz); \
	done
	cp $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_{SS,FF,TT}_nldm_220123.lib $(BANK_LIB)/
	touch $@

# CONTENT STAMPS
# A stage's .inputs file holds the md5 of its scripts and of the previous stage's .inputs. It is
# rewritten only when that content changes, so a stage reruns on a changed input, never on a touched one.
define write_if_changed
	@mkdir -p $(BANK_DIR) $(BANK_LOGS)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BANK_DIR)/synth.inputs: $(BANK_RTL) flow/texel_bank/synth.tcl flow/common/platform.tcl FORCE
	$(write_if_changed)
$(BANK_DIR)/floorplan.inputs: $(BANK_DIR)/synth.inputs flow/texel_bank/floorplan.tcl $(COMMON_TCL) FORCE
	$(write_if_changed)
$(BANK_DIR)/pdn.inputs: $(BANK_DIR)/floorplan.inputs flow/texel_bank/pdn.tcl FORCE
	$(write_if_changed)
$(BANK_DIR)/scan.inputs: $(BANK_DIR)/pdn.inputs flow/texel_bank/scan.tcl FORCE
	$(write_if_changed)
$(BANK_DIR)/global_place.inputs: $(BANK_DIR)/scan.inputs flow/texel_bank/global_place.tcl flow/texel_bank/stitch.tcl $(BANK_SDC) FORCE
	$(write_if_changed)
$(BANK_DIR)/place.inputs: $(BANK_DIR)/global_place.inputs flow/texel_bank/place.tcl FORCE
	$(write_if_changed)
$(BANK_DIR)/cts.inputs: $(BANK_DIR)/place.inputs flow/texel_bank/cts.tcl flow/texel_bank/stitch.tcl FORCE
	$(write_if_changed)
$(BANK_DIR)/route.inputs: $(BANK_DIR)/cts.inputs flow/texel_bank/route.tcl FORCE
	$(write_if_changed)
$(BANK_DIR)/eco.inputs: $(BANK_DIR)/route.inputs flow/texel_bank/eco_extract.tcl flow/texel_bank/eco.tcl FORCE
	$(write_if_changed)
$(BANK_DIR)/final.inputs: $(BANK_DIR)/eco.inputs flow/texel_bank/finish.tcl flow/texel_bank/check_gds.py FORCE
	$(write_if_changed)

# STAGES
$(BANK_DIR)/synth.v: $(BANK_DIR)/synth.inputs $(BANK_LIB)/.unpacked
	$(BANK_ENV) RTL_FILES="$(BANK_RTL)" yosys -c flow/texel_bank/synth.tcl > $(BANK_LOGS)/synth.log 2>&1 \
	    || { tail -30 $(BANK_LOGS)/synth.log; exit 1; }
	grep -A1 "Chip area" $(BANK_DIR)/synth_stat.txt

$(BANK_DIR)/floorplan.odb:    $(BANK_DIR)/synth.v
$(BANK_DIR)/pdn.odb:          $(BANK_DIR)/floorplan.odb
$(BANK_DIR)/scan.odb:         $(BANK_DIR)/pdn.odb
$(BANK_DIR)/global_place.odb: $(BANK_DIR)/scan.odb
$(BANK_DIR)/place.odb:        $(BANK_DIR)/global_place.odb
$(BANK_DIR)/cts.odb:          $(BANK_DIR)/place.odb
$(BANK_DIR)/route.odb:        $(BANK_DIR)/cts.odb

$(BANK_DIR)/%.odb: $(BANK_DIR)/%.inputs $(BANK_LIB)/.unpacked
	$(BANK_ENV) /usr/bin/time -f "$* %e s" $(OPENROAD) flow/texel_bank/$*.tcl > $(BANK_LOGS)/$*.log 2>&1 \
	    || { tail -30 $(BANK_LOGS)/$*.log; exit 1; }

# The ECO reads the routed bank's parasitics from a session of its own, because extraction drops
# the detailed router's patches from the database in memory.
$(BANK_DIR)/eco.odb: $(BANK_DIR)/eco.inputs $(BANK_DIR)/route.odb $(BANK_LIB)/.unpacked
	$(BANK_ENV) /usr/bin/time -f "eco extraction %e s" $(OPENROAD) flow/texel_bank/eco_extract.tcl > $(BANK_LOGS)/eco_extract.log 2>&1 \
	    || { tail -30 $(BANK_LOGS)/eco_extract.log; exit 1; }
	$(BANK_ENV) /usr/bin/time -f "eco %e s" $(OPENROAD) flow/texel_bank/eco.tcl > $(BANK_LOGS)/eco.log 2>&1 \
	    || { tail -30 $(BANK_LOGS)/eco.log; exit 1; }

# FILL, HAND-OFF FILES AND GDS
# The platform's .lyt names its LEF relative to the DEF, so a run-time copy names every LEF by its
# full path. Without it the GDS loses its vias with only a warning. The platform has no layout for
# fakeram7_64x256, which stays an empty cell, as the platform's own flow allows.
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
STREAM_GDS  := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BANK_DIR)/final.gds: $(BANK_DIR)/final.inputs $(BANK_DIR)/eco.odb $(BANK_LIB)/.unpacked
	rm -f $@
	$(BANK_ENV) /usr/bin/time -f "finish %e s" $(OPENROAD) flow/texel_bank/finish.tcl > $(BANK_LOGS)/finish.log 2>&1 \
	    || { tail -30 $(BANK_LOGS)/finish.log; exit 1; }
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(STREAM_LEFS),<lef-files>$(lef)</lef-files>)|' \
	    $(PLATFORM_DIR)/KLayout/asap7.lyt > $(BANK_DIR)/asap7.lyt
	GDS_ALLOW_EMPTY='fakeram7_64x256' /usr/bin/time -f "stream %e s" klayout -zz -rd design_name=texel_bank \
	    -rd in_def=$(BANK_DIR)/final.def -rd in_files="$(STREAM_GDS)" -rd seal_file= -rd layer_map= \
	    -rd tech_file=$(BANK_DIR)/asap7.lyt -rd out_file=$(BANK_DIR)/final.stream.gds \
	    -r $(FLOW_HOME)/util/def2stream.py > $(BANK_LOGS)/stream.log 2>&1 \
	    || { tail -30 $(BANK_LOGS)/stream.log; exit 1; }
	klayout -zz -rd gds=$(BANK_DIR)/final.stream.gds -rd top=texel_bank -rd allowed_empty=fakeram7_64x256 \
	    -r flow/texel_bank/check_gds.py
	mv $(BANK_DIR)/final.stream.gds $@
