# PROJECT CHECKS
# Included after flow/flow.mk, whose run-time Liberty the timing checks use.

CHECK_DIR      := $(BUILD)/checks
CHECK_BANK_DIR := $(BUILD)/texel_bank
CHECK_TOP_DIR  := $(BUILD)/texel_cache

.PHONY: checks check-reset check-scan-bank check-scan-top check-size-bank check-size-top \
        check-flat-timing check-flat-timing-b0 check-flat-timing-placed check-channels \
        check-reset-negative check-scan-negative check-size-negative check-flat-timing-negative \
        check-channels-negative check-flat-timing-bank-negative check-flat-timing-join-negative \
        check-flat-timing-annotation-negative check-stale-fill-negative

checks: check-reset check-scan-bank check-scan-top check-size-bank check-size-top check-flat-timing check-channels

# Each level is checked on its most advanced database.
latest_db = $(or $(lastword $(wildcard $(addprefix $(1)/,place.odb cts.odb route.odb eco.odb final.odb))),$(1)/final.odb)
CHECK_BANK_DB ?= $(call latest_db,$(CHECK_BANK_DIR))
CHECK_TOP_DB  ?= $(call latest_db,$(CHECK_TOP_DIR))

# FOUR-STATE RESET
check-reset:
	scripts/reset_check.sh rtl $(CHECK_DIR)/reset

check-reset-negative:
	rm -rf $(CHECK_DIR)/reset_broken
	mkdir -p $(CHECK_DIR)/reset_broken
	cp -r rtl $(CHECK_DIR)/reset_broken/
	patch -s -d $(CHECK_DIR)/reset_broken -p1 < tests/cases/checks_reset_broken.patch
	! scripts/reset_check.sh $(CHECK_DIR)/reset_broken/rtl $(CHECK_DIR)/reset_broken/run
	grep -q "l2req_valid is x" $(CHECK_DIR)/reset_broken/run/run.log

# SCAN SHIFT
check-scan-bank:
	scripts/scan_shift.sh $(CHECK_DIR)/scan_bank texel_bank:$(CHECK_BANK_DB):$(CHECK_BANK_DIR)/scan_chains.txt

check-scan-top:
	scripts/scan_shift.sh $(CHECK_DIR)/scan_top texel_cache:$(CHECK_TOP_DB):$(CHECK_TOP_DIR)/scan_chains.txt \
	    texel_bank:$(CHECK_BANK_DB):$(CHECK_BANK_DIR)/scan_chains.txt

check-scan-negative:
	mkdir -p $(CHECK_DIR)/scan_broken
	SCAN_GOOD_DB=$(CHECK_BANK_DB) SCAN_CHAINS=$(CHECK_BANK_DIR)/scan_chains.txt SCAN_BROKEN_DB=$(CHECK_DIR)/scan_broken/texel_bank.odb \
	    openroad -threads 1 -no_init -exit tests/cases/checks_scan_broken.tcl
	! scripts/scan_shift.sh $(CHECK_DIR)/scan_broken texel_bank:$(CHECK_DIR)/scan_broken/texel_bank.odb:$(CHECK_BANK_DIR)/scan_chains.txt
	grep -q "^SCAN SHIFT FAIL" $(CHECK_DIR)/scan_broken/run.log
	grep -q "leads to nothing" $(CHECK_DIR)/scan_broken/trace.log

# SIZE, VT AND ECO
# For an ECO, give the revision and the database the ECO started from:
#   make check-size-bank CHECK_BANK_DB=... SIZE_REVISION=B0 SIZE_START_DB=build/texel_bank/final.odb
SIZE_REVISION ?= A0
SIZE_START_DB ?=
SIZE_ENV = SIZE_REVISION=$(SIZE_REVISION) SIZE_START_DB=$(SIZE_START_DB)

check-size-bank:
	$(SIZE_ENV) SIZE_DB=$(CHECK_BANK_DB) openroad -threads 1 -no_init -exit scripts/size_check.tcl

check-size-top:
	$(SIZE_ENV) SIZE_DB=$(CHECK_TOP_DB) openroad -threads 1 -no_init -exit scripts/size_check.tcl

check-size-negative:
	mkdir -p $(CHECK_DIR)/size_moved
	SIZE_GOOD_DB=$(CHECK_BANK_DB) SIZE_MOVED_DB=$(CHECK_DIR)/size_moved/texel_bank.odb \
	    openroad -threads 1 -no_init -exit tests/cases/checks_size_moved_cell.tcl
	! SIZE_REVISION=B0 SIZE_START_DB=$(CHECK_BANK_DB) SIZE_DB=$(CHECK_DIR)/size_moved/texel_bank.odb \
	    openroad -threads 1 -no_init -exit scripts/size_check.tcl > $(CHECK_DIR)/size_moved/size_check.log 2>&1
	cat $(CHECK_DIR)/size_moved/size_check.log
	grep -q "^FAIL largest_move" $(CHECK_DIR)/size_moved/size_check.log

# FLAT TIMING
# Both levels' final netlists and SPEF, the top's SDC for each mode, one corner a session. ASAP7 has
# one RC set, so the slow corner's max RC and the fast corner's min RC are the same extraction.
# FLAT_REVISION=B0 times both levels' B0 databases against the B0 constraints. The bank's B0 SDC
# changes only the hold uncertainty and the transition limit, as the top's does, so the top's B0
# SDC holds both levels' B0 limits.
FLAT_REVISION ?= A0
ifeq ($(FLAT_REVISION),B0)
FLAT_TOP_DIR  := $(TOP_B0_DIR)
FLAT_BANK_DIR := $(B0_DIR)
FLAT_SDC      := constraints/texel_cache.b0
FLAT_ENV      := FLAT_DIR=$(TOP_B0_DIR)/checks/flat
else ifeq ($(FLAT_REVISION),A0)
FLAT_TOP_DIR  := $(CHECK_TOP_DIR)
FLAT_BANK_DIR := $(CHECK_BANK_DIR)
FLAT_SDC      := constraints/texel_cache
FLAT_ENV      :=
else
$(error FLAT_REVISION must be A0 or B0)
endif

FLAT_TOP_NETLIST  ?= $(FLAT_TOP_DIR)/final.v
FLAT_BANK_NETLIST ?= $(FLAT_BANK_DIR)/final.v
FLAT_TOP_SPEF_SS  ?= $(FLAT_TOP_DIR)/final.spef
FLAT_TOP_SPEF_FF  ?= $(FLAT_TOP_DIR)/final.spef
FLAT_BANK_SPEF_SS ?= $(FLAT_BANK_DIR)/final.spef
FLAT_BANK_SPEF_FF ?= $(FLAT_BANK_DIR)/final.spef

flat_liberty = $(foreach vt,LVT SLVT,$(addprefix $(BANK_LIB)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib \
    INVBUF_$(vt)_$(1)_nldm_220122.lib OA_$(vt)_$(1)_nldm_211120.lib SEQ_$(vt)_$(1)_nldm_220123.lib \
    SIMPLE_$(vt)_$(1)_nldm_211120.lib)) $(BANK_LIB)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib \
    $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# $(1) mode, $(2) corner, $(3) netlist and SPEF prefix (FLAT or PLACED)
flat_session = scripts/flat_timing.sh $(1) $(2) $($(3)_TOP_NETLIST) $($(3)_BANK_NETLIST) \
    $($(3)_TOP_SPEF_$(2)) $($(3)_BANK_SPEF_$(2)) $(FLAT_SDC).$(1).sdc $(call flat_liberty,$(2))

# The four sessions run side by side, each in its own log.
check-flat-timing: $(BANK_LIB)/.unpacked
	status=0; \
	$(FLAT_ENV) $(call flat_session,func,SS,FLAT) & func_ss=$$!; \
	$(FLAT_ENV) $(call flat_session,func,FF,FLAT) & func_ff=$$!; \
	$(FLAT_ENV) $(call flat_session,shift,SS,FLAT) & shift_ss=$$!; \
	$(FLAT_ENV) $(call flat_session,shift,FF,FLAT) & shift_ff=$$!; \
	for session in $$func_ss $$func_ff $$shift_ss $$shift_ff; do wait $$session || status=1; done; \
	exit $$status

check-flat-timing-b0:
	$(MAKE) check-flat-timing FLAT_REVISION=B0

# Before routing, the placed databases stand in with estimated parasitics and ideal clocks.
PLACED_DIR          := $(CHECK_DIR)/flat_placed
PLACED_TOP_NETLIST  := $(PLACED_DIR)/texel_cache.v
PLACED_BANK_NETLIST := $(PLACED_DIR)/texel_bank.v
PLACED_TOP_SPEF_SS  := $(PLACED_DIR)/texel_cache.spef
PLACED_TOP_SPEF_FF  := $(PLACED_DIR)/texel_cache.spef
PLACED_BANK_SPEF_SS := $(PLACED_DIR)/texel_bank.spef
PLACED_BANK_SPEF_FF := $(PLACED_DIR)/texel_bank.spef
PLACED_ENV          := FLAT_CLOCKS=ideal FLAT_DIR=$(PLACED_DIR)

check-flat-timing-placed: $(BANK_LIB)/.unpacked
	mkdir -p $(PLACED_DIR)
	FLOW_DIR=flow LIB_DIR=$(BANK_LIB) PLACED_DB=$(CHECK_BANK_DB) PLACED_OUT=$(PLACED_DIR)/texel_bank \
	    openroad -threads 1 -no_init -exit scripts/estimate_spef.tcl > $(PLACED_DIR)/texel_bank.log 2>&1
	FLOW_DIR=flow LIB_DIR=$(BANK_LIB) PLACED_DB=$(CHECK_TOP_DB) PLACED_OUT=$(PLACED_DIR)/texel_cache \
	    openroad -threads 1 -no_init -exit scripts/estimate_spef.tcl > $(PLACED_DIR)/texel_cache.log 2>&1
	status=0; \
	$(PLACED_ENV) $(call flat_session,func,SS,PLACED) || status=1; \
	$(PLACED_ENV) $(call flat_session,func,FF,PLACED) || status=1; \
	$(PLACED_ENV) $(call flat_session,shift,SS,PLACED) || status=1; \
	$(PLACED_ENV) $(call flat_session,shift,FF,PLACED) || status=1; \
	exit $$status

check-flat-timing-negative: $(BANK_LIB)/.unpacked
	! FLAT_DIR=$(CHECK_DIR)/flat_missing scripts/flat_timing.sh func SS $(PLACED_TOP_NETLIST) $(PLACED_BANK_NETLIST) \
	    $(PLACED_TOP_SPEF_SS) $(CHECK_DIR)/missing.spef constraints/texel_cache.func.sdc $(call flat_liberty,SS) \
	    > $(CHECK_DIR)/flat_missing.log 2>&1
	cat $(CHECK_DIR)/flat_missing.log
	grep -q "^flat timing: no file" $(CHECK_DIR)/flat_missing.log

# CHANNEL CUTS
# The nets that must cross each cut of the top's channels and strips, against the tracks that the
# global router leaves there. Placement is the first stage with every pin in place.
CHANNEL_DB ?= $(CHECK_TOP_DIR)/place.odb

check-channels:
	mkdir -p $(CHECK_DIR)
	set -o pipefail; FLOW_DIR=flow CHANNEL_DB=$(CHANNEL_DB) openroad -threads 1 -no_init -exit scripts/channel_cuts.tcl \
	    2>&1 | tee $(CHECK_DIR)/channel_cuts.log

# The bank's own database has no bank instances, so no cut can be drawn.
check-channels-negative:
	mkdir -p $(CHECK_DIR)
	! FLOW_DIR=flow CHANNEL_DB=$(CHECK_BANK_DB) openroad -threads 1 -no_init -exit scripts/channel_cuts.tcl \
	    > $(CHECK_DIR)/channel_cuts_bank.log 2>&1
	cat $(CHECK_DIR)/channel_cuts_bank.log
	grep -q "no placed bank instance u_bank0" $(CHECK_DIR)/channel_cuts_bank.log

# The top's func SDC with 50 ps of hold uncertainty on the clock pins of u_bank2 must fail that
# placement's own row.
FLAT_BROKEN_DIR := $(CHECK_DIR)/flat_bank_hold

check-flat-timing-bank-negative: $(BANK_LIB)/.unpacked
	mkdir -p $(FLAT_BROKEN_DIR)
	cat constraints/texel_cache.func.sdc tests/cases/checks_flat_bank_hold.sdc > $(FLAT_BROKEN_DIR)/texel_cache.func.sdc
	! FLAT_DIR=$(FLAT_BROKEN_DIR) scripts/flat_timing.sh func SS $(FLAT_TOP_NETLIST) $(FLAT_BANK_NETLIST) \
	    $(FLAT_TOP_SPEF_SS) $(FLAT_BANK_SPEF_SS) $(FLAT_BROKEN_DIR)/texel_cache.func.sdc $(call flat_liberty,SS) \
	    > $(FLAT_BROKEN_DIR)/check.log 2>&1
	cat $(FLAT_BROKEN_DIR)/check.log
	grep -qE "^u_bank2 +own +-?[0-9.]+ +-[0-9.]+$$" $(FLAT_BROKEN_DIR)/check.log

# A top SPEF without the bank pin u_bank1:pending[12] on its net, and a bank SPEF without the port
# node pending[12], must each stop the join of the two SPEFs.
FLAT_JOIN_DIR := $(CHECK_DIR)/flat_join_broken

check-flat-timing-join-negative: $(BANK_LIB)/.unpacked
	rm -rf $(FLAT_JOIN_DIR)
	mkdir -p $(FLAT_JOIN_DIR)
	sed '/^\*I u_bank1:pending\[12\] /d' $(FLAT_TOP_SPEF_SS) > $(FLAT_JOIN_DIR)/texel_cache.spef
	! FLAT_DIR=$(FLAT_JOIN_DIR)/top scripts/flat_timing.sh func SS $(FLAT_TOP_NETLIST) $(FLAT_BANK_NETLIST) \
	    $(FLAT_JOIN_DIR)/texel_cache.spef $(FLAT_BANK_SPEF_SS) constraints/texel_cache.func.sdc $(call flat_liberty,SS) \
	    > $(FLAT_JOIN_DIR)/top.log 2>&1
	cat $(FLAT_JOIN_DIR)/top.log
	grep -q "lacks the bank pin u_bank1:pending\[12\]" $(FLAT_JOIN_DIR)/top.log
	sed '/^\*P pending\[12\] /d' $(FLAT_BANK_SPEF_SS) > $(FLAT_JOIN_DIR)/texel_bank.spef
	! FLAT_DIR=$(FLAT_JOIN_DIR)/bank scripts/flat_timing.sh func SS $(FLAT_TOP_NETLIST) $(FLAT_BANK_NETLIST) \
	    $(FLAT_TOP_SPEF_SS) $(FLAT_JOIN_DIR)/texel_bank.spef constraints/texel_cache.func.sdc $(call flat_liberty,SS) \
	    > $(FLAT_JOIN_DIR)/bank.log 2>&1
	cat $(FLAT_JOIN_DIR)/bank.log
	grep -q "no net has the port node pending\[12\]" $(FLAT_JOIN_DIR)/bank.log

# The top's SPEF without its first net leaves that net's driver with loads but no parasitics.
FLAT_ANNOTATION_DIR := $(CHECK_DIR)/flat_annotation

check-flat-timing-annotation-negative: $(BANK_LIB)/.unpacked
	rm -rf $(FLAT_ANNOTATION_DIR)
	mkdir -p $(FLAT_ANNOTATION_DIR)
	awk '/^\*D_NET / && !done { skip = 1 } skip && /^\*END/ { skip = 0; done = 1; next } !skip' \
	    $(FLAT_TOP_SPEF_SS) > $(FLAT_ANNOTATION_DIR)/texel_cache.spef
	! FLAT_DIR=$(FLAT_ANNOTATION_DIR) scripts/flat_timing.sh func SS $(FLAT_TOP_NETLIST) $(FLAT_BANK_NETLIST) \
	    $(FLAT_ANNOTATION_DIR)/texel_cache.spef $(FLAT_BANK_SPEF_SS) constraints/texel_cache.func.sdc \
	    $(call flat_liberty,SS) > $(FLAT_ANNOTATION_DIR)/check.log 2>&1
	cat $(FLAT_ANNOTATION_DIR)/check.log
	grep -q "^flat timing: unannotated driver .* has loads on net" $(FLAT_ANNOTATION_DIR)/check.log

# STALE L2 ANSWER
# With +stale_fills the bench's L2 model answers requests from before a core reset, which the L2 port must
# discard. The core_reset run passes without it and must fail at the fill port check with it.
# The bench exits 0 whatever its verdict, so its last line is judged.
STALE_DIR    := $(CHECK_DIR)/stale_fill
BENCH_JOBS   ?= 2
BENCH_SOURCES = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')

check-stale-fill-negative:
	rm -rf $(STALE_DIR)
	mkdir -p $(STALE_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    --x-initial unique --x-assign unique -j $(BENCH_JOBS) --build-jobs $(BENCH_JOBS) \
	    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir $(STALE_DIR)/obj --top-module texel_cache_tb -o bench \
	    scripts/clock_gate_model.v $(BENCH_SOURCES) > $(STALE_DIR)/build.log 2>&1
	$(STALE_DIR)/obj/bench +verilator+seed+1 +test=core_reset +period_ns=0.943 > $(STALE_DIR)/clean.log 2>&1
	test "$$(grep -v '^- ' $(STALE_DIR)/clean.log | tail -1)" = "BENCH PASS"
	$(STALE_DIR)/obj/bench +verilator+seed+1 +test=core_reset +stale_fills +period_ns=0.943 > $(STALE_DIR)/stale.log 2>&1
	grep -m 3 "which no request since the last core reset awaits" $(STALE_DIR)/stale.log
	test "$$(grep -v '^- ' $(STALE_DIR)/stale.log | tail -1)" = "BENCH FAIL"
