# Tool calls of the implementation flow, included by the top-level Makefile.
# Each stage runs through tools/run_stage.sh, which redoes it only when the
# content of its inputs changes, and records its run time and peak memory.

FLOW_DIR   := build/flow
STAMPS     := $(FLOW_DIR)/stamps
LOGS       := $(FLOW_DIR)/logs
REPORTS    := $(FLOW_DIR)/reports
PLATFORM   := $(FLOW_HOME)/platforms/asap7
RUN_STAGE  := tools/run_stage.sh

NETLIST    := $(FLOW_DIR)/synth/dmt.v
COUNT      := $(FLOW_DIR)/synth/count.txt
PLACED_DB  := $(FLOW_DIR)/3_2_place.odb
PLACED_DEF := $(FLOW_DIR)/3_2_place.def
PICTURE    := doc/dmt_placement.png

# Tool commands: synthesis on a Tcl script, and the router on a project
# script. The Makefile, the ECO and the measures call them by these names.
SYNTHESIS     := gatesyn
ROUTER_SCRIPT := laypnr -exit

# The synthesis log's closing notes: cells, area and the clock's estimate
# (FLOW-040), and the check of synthesis' own steps (PROOF-001).
SYNTH_NOTES := FLOW-040|PROOF-001

# Its warning on an SDC command that names nothing and is dropped.
SYNTH_DROPPED := SDC-002

# Commands that CI must find on the machine (make tools-required).
TOOLS_REQUIRED := make verilator signoff gatesyn laypnr poppy eqcheck sta openroad

# Settings that every tool reads from the environment.
export DMT_RTL_FILES   := $(RTL_FILES)
export DMT_LANES       := $(LANES)
export DMT_THREADS     := $(THREADS)
export DMT_SCAN_CHAINS := $(SCAN_CHAINS)
export DMT_SDC         := flow/dmt.sdc
export DMT_BLOCK       := flow/dmt
export DMT_PLATFORM    := $(PLATFORM)

SETTINGS := LANES=$(LANES) THREADS=$(THREADS) SCAN_CHAINS=$(SCAN_CHAINS)

# What every layout stage reads besides its own file and its input.
LAYOUT_COMMON := flow/lib/open.tcl flow/dmt/setup.tcl flow/dmt/floorplan.tcl flow/dmt.sdc

ifneq ($(filter-out 4 8,$(THREADS)),)
$(error THREADS is 4 or 8, so that runs repeat exactly)
endif

# ---------------------------------------------------------------- synthesis

synth:
	@mkdir -p $(FLOW_DIR)/synth
	@DMT_OUT=$(FLOW_DIR)/synth $(RUN_STAGE) 1_synth $(STAMPS) $(LOGS)/1_synth.log \
	    "$(RTL_FILES) tools/synth.tcl flow/dmt.sdc" "$(NETLIST)" "$(SETTINGS)" \
	    $(SYNTHESIS) tools/synth.tcl
	@grep -E "$(SYNTH_NOTES)" $(LOGS)/1_synth.log || true

count: synth
	@python3 tools/count_cells.py $(NETLIST) $(PLATFORM)/lib/NLDM $(COUNT) $(SCAN_CHAINS)
	@cat $(COUNT)

# ---------------------------------------------------------------- layout

# $(call layout_stage,NAME,SCRIPT,INPUT,OUTPUT)
define layout_stage
	@DMT_IN=$(3) DMT_OUT=$(4) DMT_REPORTS=$(REPORTS)/$(1) \
	    $(RUN_STAGE) $(1) $(STAMPS) $(LOGS)/$(1).log \
	    "$(3) flow/lib/$(2).tcl $(LAYOUT_COMMON)" "$(4)" "$(SETTINGS)" \
	    $(ROUTER_SCRIPT) flow/lib/$(2).tcl
endef

floorplan: synth
	$(call layout_stage,2_1_floorplan,floorplan,$(NETLIST),$(FLOW_DIR)/2_1_floorplan.odb)
	$(call layout_stage,2_2_macros,macros,$(FLOW_DIR)/2_1_floorplan.odb,$(FLOW_DIR)/2_2_macros.odb)
	$(call layout_stage,2_3_regions,regions,$(FLOW_DIR)/2_2_macros.odb,$(FLOW_DIR)/2_3_regions.odb)
	$(call layout_stage,2_4_pins,pins,$(FLOW_DIR)/2_3_regions.odb,$(FLOW_DIR)/2_4_pins.odb)
	$(call layout_stage,2_5_taps,taps,$(FLOW_DIR)/2_4_pins.odb,$(FLOW_DIR)/2_5_taps.odb)
	$(call layout_stage,2_6_pdn,pdn,$(FLOW_DIR)/2_5_taps.odb,$(FLOW_DIR)/2_6_pdn.odb)
	$(call layout_stage,2_7_scan_swap,scan_swap,$(FLOW_DIR)/2_6_pdn.odb,$(FLOW_DIR)/2_7_scan_swap.odb)

place: floorplan
	$(call layout_stage,3_1_scan_stitch,scan_stitch,$(FLOW_DIR)/2_7_scan_swap.odb,$(FLOW_DIR)/3_1_scan_stitch.odb)
	$(call layout_stage,3_2_place,place,$(FLOW_DIR)/3_1_scan_stitch.odb,$(PLACED_DB))
	@tools/place_excerpt.sh $(REPORTS)/3_2_place $(LOGS)/3_2_place.log > runs/dmt_place_timing.txt
	@cat runs/dmt_place_timing.txt

picture: place
	@DMT_DEF=$(PLACED_DEF) DMT_IMAGE=$(PICTURE) QT_QPA_PLATFORM=offscreen \
	    $(RUN_STAGE) 4_picture $(STAMPS) $(LOGS)/4_picture.log \
	    "$(PLACED_DEF) flow/lib/picture.tcl flow/dmt/setup.tcl" "$(PICTURE)" "$(SETTINGS)" \
	    openroad -no_init -exit flow/lib/picture.tcl

# Times of every stage run so far: seconds and peak memory.
times:
	@cat $(STAMPS)/*.figures 2>/dev/null | awk '{ printf "%-18s %6d s %7.2f GB\n", $$1, $$2, $$3 }'

tools-required:
	@echo $(TOOLS_REQUIRED)

# ---------------------------------------------------------------- checks

# The integration's sign-off configuration, or a copy under build/ until it lands.
SIGNOFF_TOML := $(if $(wildcard signoff/dmt.toml),signoff/dmt.toml,$(FLOW_DIR)/signoff/dmt.toml)

early: place
	signoff run $(SIGNOFF_TOML) --early $(PLACED_DEF)

check-floorplan: place
	@DMT_DB=$(PLACED_DB) DMT_CASE= $(ROUTER_SCRIPT) scripts/check_floorplan.tcl

# The check must fail on the faults of the bad case; this target passes only
# when it does.
check-floorplan-bad: place
	@if DMT_DB=$(PLACED_DB) DMT_CASE=tests/cases/floorplan/bad_floorplan.tcl \
	    $(ROUTER_SCRIPT) scripts/check_floorplan.tcl; then \
	    echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; \
	else \
	    echo "check-floorplan-bad: the check failed on the bad case, as it must"; \
	fi

# The check must fail outline_utilization when the outline's cell area is off
# the placed cells' (tests/cases/floorplan/bad_utilization.tcl); this target
# passes only when that verdict fails.
check-floorplan-utilization-bad: place
	@DMT_DB=$(PLACED_DB) DMT_CASE=tests/cases/floorplan/bad_utilization.tcl \
	    $(ROUTER_SCRIPT) scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan_utilization_bad.log 2>&1 || true
	@grep -E "^(bad_utilization case|[A-Z]+ outline_|check_floorplan)" $(FLOW_DIR)/check_floorplan_utilization_bad.log
	@if grep -q "^FAIL outline_utilization" $(FLOW_DIR)/check_floorplan_utilization_bad.log; then \
	    echo "check-floorplan-utilization-bad: the check failed outline_utilization, as it must"; \
	else \
	    echo "check-floorplan-utilization-bad: the check passed a wrong utilization"; exit 1; \
	fi

# The check must fail scan_chain_length when two chains are joined in the
# netlist (tests/cases/floorplan/long_chain.tcl); this target passes only when
# that verdict fails.
check-floorplan-chain-bad: place
	@DMT_DB=$(PLACED_DB) DMT_CASE=tests/cases/floorplan/long_chain.tcl \
	    $(ROUTER_SCRIPT) scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan_chain_bad.log 2>&1 || true
	@grep -E "^(case|long_chain case|PASS|FAIL|check_floorplan)" $(FLOW_DIR)/check_floorplan_chain_bad.log
	@if grep -q "^FAIL scan_chain_length" $(FLOW_DIR)/check_floorplan_chain_bad.log; then \
	    echo "check-floorplan-chain-bad: the check failed scan_chain_length on the joined chains, as it must"; \
	else \
	    echo "check-floorplan-chain-bad: the check did not fail scan_chain_length on the joined chains"; exit 1; \
	fi

# The check must fail scan_sync_pairs and scan_chain_cover when a reset
# synchroniser's stages are parted on their chain and another synchroniser's
# flop bypasses its scan mux (tests/cases/scan/reset_sync_bad.tcl); this
# target passes only when both verdicts fail.
check-floorplan-reset-sync-bad: place
	@DMT_DB=$(PLACED_DB) DMT_CASE=tests/cases/scan/reset_sync_bad.tcl \
	    $(ROUTER_SCRIPT) scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan_reset_sync_bad.log 2>&1 || true
	@grep -E "^(case|reset_sync_bad case|PASS|FAIL|check_floorplan)" $(FLOW_DIR)/check_floorplan_reset_sync_bad.log
	@if grep -q "^FAIL scan_sync_pairs" $(FLOW_DIR)/check_floorplan_reset_sync_bad.log \
	    && grep -q "^FAIL scan_chain_cover" $(FLOW_DIR)/check_floorplan_reset_sync_bad.log; then \
	    echo "check-floorplan-reset-sync-bad: the check failed scan_sync_pairs and scan_chain_cover, as it must"; \
	else \
	    echo "check-floorplan-reset-sync-bad: the check did not fail scan_sync_pairs and scan_chain_cover"; exit 1; \
	fi

.PHONY: synth count floorplan place picture times tools-required early check-floorplan check-floorplan-bad check-floorplan-chain-bad check-floorplan-utilization-bad check-floorplan-reset-sync-bad
