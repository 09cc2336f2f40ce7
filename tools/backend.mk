# Clock tree, routing and GDS after placement, included by the top-level
# Makefile; it uses FLOW_DIR, STAMPS, LOGS, REPORTS, RUN_STAGE, ROUTER_SCRIPT,
# PLACED_DB, LAYOUT_COMMON and SETTINGS (tools/tools.mk). The clock plan is
# flow/dmt/clock.tcl.
#
#   make cts               clock trees, SRAM clock pins on the register tree,
#                          setup repair at SS and hold repair at FF
#   make route             global route, repair, detailed route
#   make eco               the routed design's last markers routed again, hold
#                          and setup repaired on extracted wires
#   make final             fillers, final checks; DEF, netlist and SPEF for sign-off
#   make gds               the final layout as GDSII
#   make routed-picture    the routed layout as doc/dmt_routed.png
#   make clock-report      insertion, skew and hold-buffer area of the routed design
#   make clock-report-bad  the same report failing on a bad case, as it must
#   make clock-report-taps the same report with the tree's nets at its first
#                          level of four or more renamed clk_trunk_tap<N>:
#                          passes when the tap groups appear and together
#                          hold every clk sink at each corner
#   make scan-reorder-bad  the clock tree stage with two scan inputs traded
#                          after the reorder; passes only when the reorder's
#                          trace stops the stage
#   make trunk-bad         the clock tree stage with a renamed, unbalanced and
#                          bypassed trunk; passes only when the trunk check
#                          stops the stage on each of its four faults
#
# Stages run in the background of a shared machine one at a time, each with
# the flow's THREADS.

CTS_DB    := $(FLOW_DIR)/4_1_cts.odb
ROUTE_DB  := $(FLOW_DIR)/5_1_route.odb
ECO_DB    := $(FLOW_DIR)/5_2_eco.odb
FINAL_DB  := $(FLOW_DIR)/6_1_final.odb
FINAL_DIR := $(FLOW_DIR)/final
FINAL_DEF := $(FINAL_DIR)/dmt.def
FINAL_GDS := $(FINAL_DIR)/dmt.gds

CLOCK_REPORT   := scripts/clock_report.tcl
CLOCK_BAD_CASE := tests/cases/clock/bad_tree.tcl
CLOCK_TAP_CASE := tests/cases/clock/trunk_taps.tcl

# What every stage after placement reads besides its own file and input:
# the two-corner opener, the clock plan and the shared reports.
BACKEND_COMMON := $(LAYOUT_COMMON) flow/lib/open_corners.tcl flow/dmt/clock.tcl flow/lib/stage_reports.tcl

# $(call backend_stage,NAME,SCRIPT,INPUT,OUTPUT,EXTRA OUTPUTS,EXTRA INPUTS)
define backend_stage
	@$(call backend_stage_line,$(1),$(2),$(3),$(4),$(5),$(6))
endef

# The same command without its leading @, for a recipe line that sets
# variables of its own first.
define backend_stage_line
DMT_IN=$(3) DMT_OUT=$(4) DMT_REPORTS=$(REPORTS)/$(1) DMT_FINAL=$(FINAL_DIR) \
	    $(RUN_STAGE) $(1) $(STAMPS) $(LOGS)/$(1).log \
	    "$(3) flow/lib/$(2).tcl $(6) $(BACKEND_COMMON)" "$(4) $(5)" "$(SETTINGS)" \
	    $(ROUTER_SCRIPT) flow/lib/$(2).tcl
endef

# The designed trunk and the scan reorder run inside the clock tree stage and
# are among its inputs.
cts: place
	$(call backend_stage,4_1_cts,cts,$(PLACED_DB),$(CTS_DB),,flow/lib/trunk.tcl flow/lib/scan_reorder.tcl)

route: cts
	$(call backend_stage,5_1_route,route,$(CTS_DB),$(ROUTE_DB))

# The ECO reads the route stage's own check of markers, which is among its
# inputs.
eco: route
	@DMT_ROUTE_REPORTS=$(REPORTS)/5_1_route \
	    $(call backend_stage_line,5_2_eco,eco,$(ROUTE_DB),$(ECO_DB),,$(REPORTS)/5_1_route/drc_check.rpt)

final: eco
	$(call backend_stage,6_1_final,final,$(ECO_DB),$(FINAL_DB),$(FINAL_DEF))

# Single corner: the stream needs the layout alone.
gds: final
	@DMT_IN=$(FINAL_DB) DMT_OUT=$(FINAL_GDS) DMT_GDS=$(FINAL_GDS) DMT_REPORTS=$(REPORTS)/6_2_gds \
	    $(RUN_STAGE) 6_2_gds $(STAMPS) $(LOGS)/6_2_gds.log \
	    "$(FINAL_DB) flow/lib/gds.tcl $(LAYOUT_COMMON)" "$(FINAL_GDS)" "$(SETTINGS)" \
	    $(ROUTER_SCRIPT) flow/lib/gds.tcl

# The routed layout as a PNG for the README: macros, cells by unit and the
# clock trunk, no signal wires. OpenROAD lists the shapes, KLayout draws them.
ROUTED_PICTURE := doc/dmt_routed.png
ROUTED_SHAPES  := $(FLOW_DIR)/picture/dmt_routed_shapes.txt
routed-picture: final
	@DMT_DEF=$(FINAL_DEF) DMT_SHAPES=$(ROUTED_SHAPES) DMT_IMAGE=$(ROUTED_PICTURE) \
	    $(RUN_STAGE) 6_3_picture $(STAMPS) $(LOGS)/6_3_picture.log \
	    "$(FINAL_DEF) flow/lib/picture_routed.tcl flow/lib/picture_routed.py flow/dmt/setup.tcl" "$(ROUTED_PICTURE)" "$(SETTINGS)" \
	    openroad -no_init -exit flow/lib/picture_routed.tcl

# ---------------------------------------------------------------- checks

clock-report: final
	@DMT_DB=$(FINAL_DB) DMT_REPORTS=$(REPORTS)/clock_report DMT_CASE= \
	    $(ROUTER_SCRIPT) $(CLOCK_REPORT)

# The report must fail on the faults of the bad case; this target passes
# only when it does.
clock-report-bad: final
	@if DMT_DB=$(FINAL_DB) DMT_REPORTS=$(REPORTS)/clock_report_bad DMT_CASE=$(CLOCK_BAD_CASE) \
	    $(ROUTER_SCRIPT) $(CLOCK_REPORT); then \
	    echo "clock-report-bad: the report passed a bad clock tree"; exit 1; \
	else \
	    echo "clock-report-bad: the report failed on the bad case, as it must"; \
	fi

# The tap groups on a tree whose nets are named as a trunk's taps: each
# corner's tap lines must add up to the clk total, with no sink left under
# no tap.
clock-report-taps: final
	@DMT_DB=$(FINAL_DB) DMT_REPORTS=$(REPORTS)/clock_report_taps DMT_CASE=$(CLOCK_TAP_CASE) \
	    $(ROUTER_SCRIPT) $(CLOCK_REPORT) > $(REPORTS)/clock_report_taps.log 2>&1 \
	    || { grep -E "^(PASS|FAIL|case)" $(REPORTS)/clock_report_taps.log; echo "clock-report-taps: the report failed"; exit 1; }
	@grep -E "^(case|(ss|ff) +clk +(total|tap|untapped))" $(REPORTS)/clock_report_taps.log
	@awk '$$2 == "clk" && $$3 == "total" { total[$$1] = $$4 } \
	      $$2 == "clk" && $$3 == "tap" { taps[$$1] += $$4; count[$$1]++ } \
	      END { bad = 0; n = 0; \
	            for (c in total) { n++; if (count[c] < 2 || taps[c] != total[c]) { bad = 1; \
	                printf "clock-report-taps: %s: %d tap groups hold %d of %d sinks\n", c, count[c], taps[c], total[c] } } \
	            if (n < 2) { print "clock-report-taps: no totals at both corners"; bad = 1 } \
	            exit bad }' $(REPORTS)/clock_report_taps.log
	@echo "clock-report-taps: the tap groups hold every clk sink at both corners"

# One layout run at a time on the shared machine.
.NOTPARALLEL: cts route eco final gds clock-report clock-report-bad clock-report-taps

.PHONY: cts route eco final gds routed-picture clock-report clock-report-bad clock-report-taps

# ---------------------------------------------------------------- scan reorder bad case

REORDER_BAD_DIR  := build/reorder_bad
REORDER_BAD_CASE := tests/cases/reorder/bad_chain.tcl

# The clock tree stage on the placed design, in a folder of its own, with a
# case that breaks chain 0 after the rewiring. The stage must stop on the
# trace's message; stopping for any other reason fails this target.
scan-reorder-bad: place
	@mkdir -p $(REORDER_BAD_DIR)
	@if DMT_REORDER_CASE=$(REORDER_BAD_CASE) DMT_IN=$(PLACED_DB) DMT_OUT=$(REORDER_BAD_DIR)/4_1_cts.odb \
	    DMT_REPORTS=$(REORDER_BAD_DIR)/reports DMT_FINAL=$(REORDER_BAD_DIR)/final \
	    $(ROUTER_SCRIPT) flow/lib/cts.tcl > $(REORDER_BAD_DIR)/cts.log 2>&1; then \
	    echo "scan-reorder-bad: the stage passed a broken chain"; exit 1; \
	elif grep -q "scan_reorder: chain 0 traces" $(REORDER_BAD_DIR)/cts.log; then \
	    grep "scan_reorder: chain 0 traces" $(REORDER_BAD_DIR)/cts.log | head -1; \
	    echo "scan-reorder-bad: the trace stopped the stage on the broken chain, as it must"; \
	else \
	    echo "scan-reorder-bad: the stage stopped for another reason"; tail -5 $(REORDER_BAD_DIR)/cts.log; exit 1; \
	fi

.PHONY: scan-reorder-bad

# ---------------------------------------------------------------- trunk bad case

TRUNK_BAD_DIR  := build/trunk_bad
TRUNK_BAD_CASE := tests/cases/trunk/bad_taps.tcl

# The clock tree stage on the placed design, in a folder of its own, with a
# case that breaks the trunk once its taps are wired (flow/lib/trunk.tcl).
# The stage must stop on the trunk check, naming each fault of the case;
# stopping for any other reason, or missing a fault, fails this target.
TRUNK_BAD_FAULTS := "bears a cell's name" "tap nets clk_trunk_tapN" "clock pins spread" "the clk port drives"

trunk-bad: place
	@mkdir -p $(TRUNK_BAD_DIR)
	@if DMT_TRUNK_CASE=$(TRUNK_BAD_CASE) DMT_IN=$(PLACED_DB) DMT_OUT=$(TRUNK_BAD_DIR)/4_1_cts.odb \
	    DMT_REPORTS=$(TRUNK_BAD_DIR)/reports DMT_FINAL=$(TRUNK_BAD_DIR)/final \
	    $(ROUTER_SCRIPT) flow/lib/cts.tcl > $(TRUNK_BAD_DIR)/cts.log 2>&1; then \
	    echo "trunk-bad: the stage passed a broken trunk"; exit 1; \
	fi; \
	if ! grep -q "faults in the trunk as wired" $(TRUNK_BAD_DIR)/cts.log; then \
	    echo "trunk-bad: the stage stopped for another reason"; tail -5 $(TRUNK_BAD_DIR)/cts.log; exit 1; \
	fi; \
	grep -E "^(case|clock trunk):" $(TRUNK_BAD_DIR)/cts.log; \
	for fault in $(TRUNK_BAD_FAULTS); do \
	    if ! grep -q "^clock trunk: .*$$fault" $(TRUNK_BAD_DIR)/cts.log; then \
	        echo "trunk-bad: the check missed the fault: $$fault"; exit 1; \
	    fi; \
	done; \
	echo "trunk-bad: the trunk check stopped the stage on all four faults, as it must"

.NOTPARALLEL: trunk-bad

.PHONY: trunk-bad
