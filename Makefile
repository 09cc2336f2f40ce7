# Aneto-DMT implementation: synthesis through placement.
# tools/README.rst names the tool of each step; tools/tools.mk holds the calls.
#
#   make synth                synthesis at SS, netlist in build/flow/synth/dmt.v
#   make count                cells by unit, flip-flops and Vt mix of the netlist
#   make floorplan            outline, macros, pins, taps, power grid, scan swap
#   make place                scan stitch, placement, repair; placed DEF
#   make picture              the placed layout, doc/dmt_placement.png
#   make early                sign-off's early checks on the placed DEF
#   make check-floorplan      the placed design against the floorplan and scan targets
#   make check-floorplan-bad  the same check failing on a bad case, as it must
#   make times                run time and peak memory of each stage
#   make check-vt             Vt mix of the routed netlist, SLVT share at most 35%
#   make check-vt-bad         the same check failing on bad netlists, as it must
#   make lane-stages          worst setup paths at SS into lane stages 3 to 5, routed
#   make lane-stages-bad      the same report failing on a bad case, as it must
#   make hold-breakdown       hold buffers by what they drive; scan links' clock skew
#   make rows                 row check: no read of a row whose admission write waits
#   make rows-bad             the same check failing on a bad case, as it must

LANES       ?= 1
SCAN_CHAINS ?= 44
THREADS     ?= 4

# Every RTL unit; packages first.
RTL_FILES ?= $(sort $(wildcard rtl/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))

include tools/tools.mk
include tools/backend.mk
include tools/equiv.mk
include tools/scan.mk

# ---------------------------------------------------------------- checks and CI

# The placed slack at SS: negative slack fails unless signoff/pending lists it.
check-slack: place
	@python3 scripts/check_slack.py $(LOGS)/3_2_place.log signoff/pending

# The slack check must fail on a placed log with negative slack.
check-slack-bad:
	@if python3 scripts/check_slack.py tests/cases/slack/negative_setup.log /dev/null; then \
	    echo "check-slack-bad: the check passed negative slack"; exit 1; \
	else \
	    echo "check-slack-bad: the check failed on negative slack, as it must"; \
	fi

# The routed design's slack, router markers and wiring faults: each fails
# unless signoff/pending lists it.
check-route: final
	@python3 scripts/check_slack.py $(LOGS)/6_1_final.log signoff/pending

# The same check must fail on a routed log with markers, faults and negative hold.
check-route-bad:
	@if python3 scripts/check_slack.py tests/cases/slack/bad_route.log /dev/null; then \
	    echo "check-route-bad: the check passed a bad route"; exit 1; \
	else \
	    echo "check-route-bad: the check failed on the bad route, as it must"; \
	fi

# Everything that CI runs on a landing: the sign-off command's function checks,
# the flow at full size through routing and GDS, the early sign-off checks on
# the placed design, the floorplan, slack, route, clock, scan enable, scan
# reorder, Vt and lane stage checks with their bad cases, the hold-buffer
# breakdown, the equivalence of the placed netlist with the RTL and the scan
# flush of the routed netlist.
ci:
	signoff run signoff/dmt.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
	$(MAKE) losses losses-bad
	$(MAKE) rows rows-bad
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check-floorplan check-floorplan-bad check-floorplan-chain-bad check-floorplan-utilization-bad check-slack check-slack-bad
	$(MAKE) gds
	$(MAKE) check-route check-route-bad clock-report clock-report-bad
	$(MAKE) scan-enable-slew scan-enable-slew-bad scan-reorder-bad hold-breakdown
	$(MAKE) check-vt check-vt-bad lane-stages lane-stages-bad
	$(MAKE) equiv equiv-bad
	$(MAKE) scan-flush scan-flush-bad

.PHONY: check-slack check-slack-bad check-route check-route-bad ci

# ---------------------------------------------------------------- loss tables of the rate runs

# The loss bench (tb/dmt_loss_tb.sv) prints, for the workload, steady and sametri runs, each
# issue turn of lane 0 by its outcome; the bad case leaves one outcome class uncounted and
# passes only when the table's sum check stops the run.
losses:
	tests/run_losses.sh

losses-bad:
	tests/run_losses.sh --bad

.PHONY: losses losses-bad

# ---------------------------------------------------------------- row check of the admissions

# The row check bench (tb/dmt_rows_tb.sv) runs the twelve bench runs and fails where a step or a
# macro read meets a row whose admission write has not reached its macro; the bad case loses
# row B's writes and passes only when the check stops the run.
rows:
	tests/run_rows.sh verilator

rows-bad:
	tests/run_rows.sh --bad verilator

.PHONY: rows rows-bad

# ---------------------------------------------------------------- measures of the routed design

# They read the routed design that FLOW_DIR holds (make gds first) and run
# no stage themselves; a missing design fails them. Their scratch files go
# to MEASURES.
MEASURES        := build/measures
FINAL_NETLIST   := $(FINAL_DIR)/dmt.v
VT_BAD_NETLIST  := $(MEASURES)/vt_over.v
VT_EMPTY        := tests/cases/measures/vt_no_cells.v
LANE_STAGES     := scripts/lane_stages.tcl
LANE_BAD_CASE   := tests/cases/measures/lane_stages_bad.tcl
HOLD_BREAKDOWN  := scripts/hold_breakdown.tcl

# Vt mix of the routed netlist by count and area; fails over 35% SLVT.
check-vt:
	@python3 scripts/check_vt.py $(FINAL_NETLIST) $(PLATFORM)/lib/NLDM

# The check must fail on three bad inputs: the routed netlist with cells
# renamed to SLVT up to 36%, a netlist without cells, and no netlist.
check-vt-bad:
	@mkdir -p $(MEASURES)
	@python3 scripts/vt_bad_netlist.py $(FINAL_NETLIST) $(PLATFORM)/lib/NLDM $(VT_BAD_NETLIST)
	@for bad in $(VT_BAD_NETLIST) $(VT_EMPTY) $(MEASURES)/no_such_netlist.v; do \
	    if python3 scripts/check_vt.py $$bad $(PLATFORM)/lib/NLDM; then \
	        echo "check-vt-bad: the check passed $$bad"; exit 1; \
	    fi; \
	done; \
	echo "check-vt-bad: the check failed on all three bad netlists, as it must"

# Worst setup path at SS into each group of lane stages 3 to 5.
lane-stages:
	@test -f $(FINAL_DB) || { echo "lane-stages: no routed database $(FINAL_DB)"; exit 1; }
	@DMT_DB=$(FINAL_DB) DMT_REPORTS=$(MEASURES)/lane_stages DMT_CASE= \
	    $(ROUTER_SCRIPT) $(LANE_STAGES)

# The report must fail on the bad case: every group's slack negative and one
# group without pins, so all ten groups fail.
lane-stages-bad:
	@test -f $(FINAL_DB) || { echo "lane-stages-bad: no routed database $(FINAL_DB)"; exit 1; }
	@mkdir -p $(MEASURES)
	@if DMT_DB=$(FINAL_DB) DMT_REPORTS=$(MEASURES)/lane_stages_bad DMT_CASE=$(LANE_BAD_CASE) \
	    $(ROUTER_SCRIPT) $(LANE_STAGES) > $(MEASURES)/lane_stages_bad.log; then \
	    grep -E "^(PASS|FAIL|case)" $(MEASURES)/lane_stages_bad.log; \
	    echo "lane-stages-bad: the report passed a bad case"; exit 1; \
	fi; \
	grep -E "^(PASS|FAIL|case)" $(MEASURES)/lane_stages_bad.log; \
	if [ "$$(grep -c '^FAIL' $(MEASURES)/lane_stages_bad.log)" -ne 10 ]; then \
	    echo "lane-stages-bad: not every group of the bad case failed"; exit 1; \
	fi; \
	echo "lane-stages-bad: the report failed all ten groups of the bad case, as it must"

# Hold buffers by what they finally drive, and the clock skew of the scan
# links they sit on; fails only where it finds no hold buffer.
hold-breakdown:
	@test -f $(FINAL_DB) || { echo "hold-breakdown: no routed database $(FINAL_DB)"; exit 1; }
	@DMT_DB=$(FINAL_DB) DMT_REPORTS=$(MEASURES)/hold_breakdown \
	    $(ROUTER_SCRIPT) $(HOLD_BREAKDOWN)

.NOTPARALLEL: lane-stages lane-stages-bad hold-breakdown

.PHONY: check-vt check-vt-bad lane-stages lane-stages-bad hold-breakdown
