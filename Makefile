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
#   make check-floorplan-reset-sync-bad
#                             the same check failing on a reset synchroniser
#                             pair parted and a scan mux bypassed, as it must
#   make times                run time and peak memory of each stage
#   make check-vt             Vt mix of the routed netlist, SLVT share at most 35%
#   make check-vt-bad         the same check failing on bad netlists, as it must
#   make lane-stages          worst setup paths at SS into lane stages 3 to 5, routed
#   make lane-stages-bad      the same report failing on a bad case, as it must
#   make hold-breakdown       hold buffers by what they drive; scan links' clock skew
#   make rows                 row check: no read of a row whose admission write waits
#   make frames               frame units against the model, bit for bit
#   make frames-bad           the same bench failing on a bad expected value, as it must
#   make rows-bad             the same check failing on a bad case, as it must
#   make bench-progress-bad   the bench's forward-progress bound failing a run, as it must
#   make bench-limitdrop-bad  the bench's limitdrop case failing without a lowered limit, as it must
#   make losses               loss tables of the rate runs: lane 0's issue turns by outcome
#   make losses-bad           the same table's sum check failing on a bad case, as it must
#   make handoff              hand-off views of the routed block (tools/handoff.mk),
#                             with handoff-check, handoff-review and their bad cases
#   make signoff              flow to GDS, hand-off views, the whole sign-off run and
#                             every own measure
#   make grid-power           power at the goal rate and the grid's drop budget
#   make grid-power-bad       the power script stopping on bad runs, as it must
#   make grid-goal-ir         the routed grid solved at the goal rate's instance powers
#   make grid-goal-ir-bad     the solve stopping on a bad power table, as it must
#   make reset-bench        the register port's crossing across a reset of one or both
#                             domains, from power-up (SIM as for the bench)
#   make reset-bench-bad    the same bench failing on the crossing without its reset
#                             holds, as it must
#   make regs-bench         the register unit's own bench
#   make idle-bench-bad     the top-level bench failing its idle checks on the register
#                             unit and ingress before change 1.1, as it must
#   make idle-regs-bench-bad
#                             the register unit's own bench failing the same way, as it must

LANES       ?= 1
SCAN_CHAINS ?= 60
THREADS     ?= 4

# Every RTL unit; packages first.
RTL_FILES ?= $(sort $(wildcard rtl/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))

include tools/tools.mk
include tools/backend.mk
include tools/equiv.mk
include tools/scan.mk
include tools/handoff.mk

# ---------------------------------------------------------------- checks and CI

# The placed slack at SS: negative slack fails unless signoff/pending lists it.
check-slack: place
	@python3 scripts/check_slack.py placed $(LOGS)/3_2_place.log signoff/pending

# The slack check must fail on a placed log with negative slack.
check-slack-bad:
	@if python3 scripts/check_slack.py placed tests/cases/slack/negative_setup.log /dev/null; then \
	    echo "check-slack-bad: the check passed negative slack"; exit 1; \
	else \
	    echo "check-slack-bad: the check failed on negative slack, as it must"; \
	fi

# The slack check must fail on a placed log whose setup figure has no value.
check-slack-blank-bad:
	@if out=$$(python3 scripts/check_slack.py placed tests/cases/slack/blank_setup.log /dev/null); then \
	    echo "$$out"; echo "check-slack-blank-bad: the check passed a placed log without setup slack"; exit 1; \
	fi; \
	echo "$$out"; \
	echo "$$out" | grep -q "FAIL, setup_worst_slack_ps has no value" || \
	    { echo "check-slack-blank-bad: the check failed without naming setup_worst_slack_ps"; exit 1; }; \
	echo "check-slack-blank-bad: the check failed on the blank setup figure, as it must"

# The routed design's slack, router markers and wiring faults: each fails
# unless signoff/pending lists it.
check-route: final
	@python3 scripts/check_slack.py routed $(LOGS)/6_1_final.log signoff/pending

# The same check must fail on a routed log with markers, faults and negative hold.
check-route-bad:
	@if python3 scripts/check_slack.py routed tests/cases/slack/bad_route.log /dev/null; then \
	    echo "check-route-bad: the check passed a bad route"; exit 1; \
	else \
	    echo "check-route-bad: the check failed on the bad route, as it must"; \
	fi

# The same check must fail on a routed log whose slack figures have no value,
# as the flow prints them when the timer's report gives no slack.
check-route-blank-bad:
	@if out=$$(python3 scripts/check_slack.py routed tests/cases/slack/blank_route_slack.log /dev/null); then \
	    echo "$$out"; echo "check-route-blank-bad: the check passed a routed log without slack"; exit 1; \
	fi; \
	echo "$$out"; \
	for figure in setup_worst_slack_ss_ps hold_worst_slack_ss_ps hold_worst_slack_ff_ps; do \
	    echo "$$out" | grep -q "FAIL, $$figure has no value" || \
	        { echo "check-route-blank-bad: the check failed without naming $$figure"; exit 1; }; \
	done; \
	echo "check-route-blank-bad: the check failed on the three blank slack figures, as it must"

# Everything that CI runs on a landing, in two halves side by side. The
# function half: the sign-off command's function checks, the bench's bad
# cases, the register unit's own bench, the idle checks' bad cases on the RTL
# before change 1.1, the reset bench of the register port with its bad case,
# the loss tables of the rate runs, the row and frame checks, and the power
# script's bad cases. The layout half: the flow at full
# size through routing and GDS, the early sign-off checks on the placed design,
# the floorplan, slack, route, clock, scan enable, scan reorder, clock trunk, Vt
# and lane stage checks with their bad cases, the hold-buffer breakdown, the
# equivalence of the placed netlist with the RTL, the scan flush of the routed
# netlist, the hand-off views with their check and review and the bad cases of
# both, and the grid solve's bad case, which reads the routed database. Each
# half's sub-makes run one job at a time.
ci:
	$(MAKE) -j 2 --no-print-directory ci-function ci-layout

ci-function:
	signoff run signoff/dmt.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci_function
	$(MAKE) -j 1 idle-bench-bad bench-progress-bad bench-limitdrop-bad
	$(MAKE) -j 1 regs-bench idle-regs-bench-bad
	$(MAKE) -j 1 reset-bench reset-bench-bad
	$(MAKE) -j 1 reset-bench reset-bench-bad SIM=fourstate
	$(MAKE) -j 1 losses losses-bad
	$(MAKE) -j 1 rows rows-bad
	$(MAKE) -j 1 frames frames-bad
	$(MAKE) -j 1 grid-power-bad

ci-layout:
	$(MAKE) -j 1 place
	$(MAKE) -j 1 early
	$(MAKE) -j 1 check-floorplan check-floorplan-bad check-floorplan-chain-bad check-floorplan-utilization-bad check-floorplan-reset-sync-bad check-slack check-slack-bad check-slack-blank-bad
	$(MAKE) -j 1 gds
	$(MAKE) -j 1 check-route check-route-bad check-route-blank-bad clock-report clock-report-bad clock-report-taps
	$(MAKE) -j 1 scan-enable-slew scan-enable-slew-bad scan-reorder-bad trunk-bad hold-breakdown
	$(MAKE) -j 1 check-vt check-vt-bad lane-stages lane-stages-bad
	$(MAKE) -j 1 equiv equiv-bad
	$(MAKE) -j 1 scan-flush scan-flush-bad
	$(MAKE) -j 1 handoff handoff-check handoff-check-bad handoff-review handoff-review-bad
	$(MAKE) -j 1 grid-goal-ir-bad

# The bench's forward-progress bound must fail a run whose rays outlast it: the starve run
# with the bound replaced by 250 cycles, below its contested rays' 224 to 329 cycles.
bench-progress-bad:
	@tests/run_bench.sh verilator "+test=starve +progress_bound=250" > build/bench-progress-bad.log 2>&1; \
	if ! grep -q "FAIL test=starve,progress_bound=250 .*BENCH FAIL forward progress: ray [0-9]* has no record" build/bench-progress-bad.log; then \
	    cat build/bench-progress-bad.log; echo "bench-progress-bad: the bound passed rays past it"; exit 1; \
	fi; \
	echo "bench-progress-bad: the bound failed the run, as it must: $$(grep -o 'ray [0-9]* has no record [0-9]* cycles' build/bench-progress-bad.log)"

# The limitdrop case must fail when STEP_LIMIT is not lowered while contexts wait: written
# back at its reset value, no record has status step_limit.
bench-limitdrop-bad:
	@tests/run_bench.sh verilator "+test=steplimit +seed=3 +then=limitdrop +limit_drop=4096" > build/bench-limitdrop-bad.log 2>&1; \
	if ! grep -q "FAIL test=steplimit,seed=3,then=limitdrop,limit_drop=4096 .*BENCH FAIL limitdrop: no record with status step_limit" build/bench-limitdrop-bad.log; then \
	    cat build/bench-limitdrop-bad.log; echo "bench-limitdrop-bad: the case passed without a lowered limit"; exit 1; \
	fi; \
	echo "bench-limitdrop-bad: the case failed, as it must: $$(grep -o 'BENCH FAIL limitdrop.*' build/bench-limitdrop-bad.log)"

.PHONY: bench-progress-bad bench-limitdrop-bad

.PHONY: check-slack check-slack-bad check-slack-blank-bad check-route check-route-bad check-route-blank-bad ci ci-function ci-layout

# ---------------------------------------------------------------- register unit and reset

# The register unit's own bench (tests/io/regs_tb.sv).
regs-bench:
	tools/run_unit_bench.sh $(SIM) tests/io/regs.f tb build/regs/$(SIM)

# The idle checks of both benches must fail on the register unit and ingress as
# they were before change 1.1. build/before_idle holds a copy of the RTL with
# tests/cases/idle/before_change.patch applied, which takes change 1.1 out of the
# register unit and the ingress, and file lists and a bench script that read it;
# the benches themselves are the repository's.
BEFORE_IDLE := build/before_idle
SIM         ?= verilator

$(BEFORE_IDLE)/copied: $(wildcard rtl/*.sv) tests/cases/idle/before_change.patch tb/dmt_tb.f tests/io/regs.f tests/run_bench.sh
	rm -rf $(BEFORE_IDLE)
	mkdir -p $(BEFORE_IDLE)/tests
	cp -r rtl $(BEFORE_IDLE)/
	patch -s -p1 --no-backup-if-mismatch -d $(BEFORE_IDLE) < tests/cases/idle/before_change.patch
	sed 's#^rtl/#$(BEFORE_IDLE)/rtl/#' tb/dmt_tb.f > $(BEFORE_IDLE)/dmt_tb.f
	sed 's#^rtl/#$(BEFORE_IDLE)/rtl/#' tests/io/regs.f > $(BEFORE_IDLE)/regs.f
	sed -e 's#/\.\."$$#/../../.."#' -e 's#tb/dmt_tb\.f#$(BEFORE_IDLE)/dmt_tb.f#' \
	    -e 's#build/bench/#$(BEFORE_IDLE)/bench/#' tests/run_bench.sh > $(BEFORE_IDLE)/tests/run_bench.sh
	chmod +x $(BEFORE_IDLE)/tests/run_bench.sh
	touch $@

idle-bench-bad: $(BEFORE_IDLE)/copied
	@$(BEFORE_IDLE)/tests/run_bench.sh $(SIM) > $(BEFORE_IDLE)/bench-bad.log 2>&1; \
	cat $(BEFORE_IDLE)/bench-bad.log; \
	if ! grep -q '^[0-9]* passed, [1-9][0-9]* failed$$' $(BEFORE_IDLE)/bench-bad.log; then \
	    echo "idle-bench-bad: no run failed on the RTL before change 1.1"; exit 1; \
	fi; \
	if grep '^FAIL' $(BEFORE_IDLE)/bench-bad.log | grep -v 'BENCH FAIL idle'; then \
	    echo "idle-bench-bad: the runs above failed on another check"; exit 1; \
	fi; \
	echo "idle-bench-bad: the idle check failed $$(grep -c '^FAIL' $(BEFORE_IDLE)/bench-bad.log) runs on the RTL before change 1.1, as it must"

# Every FAIL line but the bench's count of errors must be an idle check's.
idle-regs-bench-bad: $(BEFORE_IDLE)/copied
	@if tools/run_unit_bench.sh $(SIM) $(BEFORE_IDLE)/regs.f tb $(BEFORE_IDLE)/regs/$(SIM) \
	        > $(BEFORE_IDLE)/regs-bad.log 2>&1; then \
	    cat $(BEFORE_IDLE)/regs-bad.log; echo "idle-regs-bench-bad: the bench passed the register unit before change 1.1"; exit 1; \
	fi; \
	cat $(BEFORE_IDLE)/regs-bad.log; \
	if ! grep -q '^  FAIL idle' $(BEFORE_IDLE)/regs-bad.log; then \
	    echo "idle-regs-bench-bad: the bench failed, but on no idle check"; exit 1; \
	fi; \
	if grep '^  FAIL' $(BEFORE_IDLE)/regs-bad.log | grep -v -e '^  FAIL idle' -e '^  FAIL [0-9]* errors$$'; then \
	    echo "idle-regs-bench-bad: the lines above are failures of other checks"; exit 1; \
	fi; \
	echo "idle-regs-bench-bad: $$(grep -c '^  FAIL idle' $(BEFORE_IDLE)/regs-bad.log) idle checks failed on the register unit before change 1.1, as they must"

.PHONY: regs-bench idle-bench-bad idle-regs-bench-bad

# The reset bench (tb/dmt_reset_tb.sv, tests/run_reset.sh): each case of a reset with one
# clock stopped or a short pulse of rst_n, over eight power-up states, in SIM (verilator or
# fourstate). reset-bench-bad runs it on a copy of the RTL with the reset holds of the
# register port's crossing taken out (tests/cases/reset/unmasked.patch) and passes only when
# every case fails in some state and every failure is one of the case's own checks.
RESET_DIR := build/reset

reset-bench:
	RESET_BUILD=$(RESET_DIR) tests/run_reset.sh $(SIM)

reset-bench-bad:
	@rm -rf $(RESET_DIR)/unmasked && mkdir -p $(RESET_DIR)/unmasked && cp -r rtl $(RESET_DIR)/unmasked/ && \
	patch -s -p1 --no-backup-if-mismatch -d $(RESET_DIR)/unmasked < tests/cases/reset/unmasked.patch && \
	grep -v '^tb/' tb/dmt_reset_tb.f | sed 's#^rtl/#$(RESET_DIR)/unmasked/rtl/#' > $(RESET_DIR)/unmasked/unmasked.f
	@RESET_BUILD=$(RESET_DIR) tests/run_reset.sh $(SIM) $(RESET_DIR)/unmasked/unmasked.f > $(RESET_DIR)/bad-$(SIM).log 2>&1; \
	cat $(RESET_DIR)/bad-$(SIM).log; \
	if ! grep -q '^[0-9]* passed, [1-9][0-9]* failed$$' $(RESET_DIR)/bad-$(SIM).log; then \
	    echo "reset-bench-bad: no run failed without the holds"; exit 1; \
	fi; \
	if grep '^case .*: [0-9]* runs, 0 failed$$' $(RESET_DIR)/bad-$(SIM).log; then \
	    echo "reset-bench-bad: the cases above passed in every state without the holds"; exit 1; \
	fi; \
	if grep '^FAIL' $(RESET_DIR)/bad-$(SIM).log | grep -v -E '^FAIL ([A-Za-z0-9]+) lanes=[0-9]+ seed=[0-9]+ +[0-9.]+ s  BENCH FAIL \1: '; then \
	    echo "reset-bench-bad: the runs above failed on another check"; exit 1; \
	fi; \
	echo "reset-bench-bad: $$(grep -c '^FAIL' $(RESET_DIR)/bad-$(SIM).log) runs failed on the case checks without the holds, every case at least once, as they must"

.PHONY: reset-bench reset-bench-bad

# ---------------------------------------------------------------- loss tables of the rate runs

# The loss bench (tb/dmt_loss_tb.sv) prints, for the workload, steady and sametri runs, each
# issue turn of lane 0 by its outcome; the bad case leaves one outcome class uncounted and
# passes only when the table's sum check stops the run.
losses:
	tests/run_losses.sh

losses-bad:
	tests/run_losses.sh --bad

.PHONY: losses losses-bad

# ---------------------------------------------------------------- sign-off

# The block's sign-off from a clean checkout: the flow to GDS in FLOW_DIR,
# the hand-off views that the run compares with the committed ones,
# the whole sign-off run with --record (runs/signoff.csv), then the project's
# own measures with their bad cases. It fails unless every step passes and
# the verdict is SIGNOFF PASS. The record (commit, threads, peak memory of
# each step) is build/signoff/make_signoff.txt.
# RELEASE=1 gives the sign-off step --release in place of --record: the release
# bars, nothing open, figures held to the committed record.
# SIGNOFF_JOBS is the sign-off run's -j (THREADS unless given); the flow keeps
# THREADS, which is part of every stage's key.
SIGNOFF_RECORD ?= build/signoff/make_signoff.txt
RELEASE        ?= 0
SIGNOFF_JOBS   ?= $(THREADS)

signoff:
	scripts/make_signoff.sh $(FLOW_DIR) $(THREADS) $(SIGNOFF_RECORD) $(RELEASE) $(SIGNOFF_JOBS)

.PHONY: signoff

# ---------------------------------------------------------------- frame units

# The frame units' bench (tests/setup/tb_frames.sv) compares every frame register with the
# model's frame; the bad case flips one expected bit and passes only when the bench fails.
frames:
	tests/setup/run_frames.sh verilator

frames-bad:
	@if tests/setup/run_frames.sh verilator +bad > build/frames-bad.log 2>&1; then \
	    echo "frames-bad: the bench passed a wrong expected value"; exit 1; \
	else \
	    echo "frames-bad: $$(tail -n 1 build/frames-bad.log), as it must"; \
	fi

.PHONY: frames frames-bad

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

# ---------------------------------------------------------------- power grid

# Power and rail current at the goal rate from a sign-off run's instance
# powers (GRID_RUN, a run with the power and ir checks on the routed design of
# FLOW_DIR), then the drop of each grid segment by hand formulas
# (specification, Power grid).
GRID_RUN      ?= build/signoff/grid
GRID_BAD_CASE := tests/cases/grid/bad_run
grid-power:
	@mkdir -p $(MEASURES)
	@python3 scripts/grid_power.py $(GRID_RUN) $(FINAL_NETLIST) signoff/dmt.limits.toml > $(MEASURES)/grid_power.txt
	@cat $(MEASURES)/grid_power.txt
	@figure() { awk -v key=$$1 '$$1 == "FIGURE" && $$2 == key { print $$3 }' $(MEASURES)/grid_power.txt; }; \
	    python3 scripts/grid_budget.py $$(figure cell_current_goal_mean_ua_um2) $$(figure cell_current_goal_peak_ua_um2) \
	        $$(figure fakeram7_64x28_goal_ma) $$(figure fakeregfile_128x64_goal_ma)

# Static drop at the goal rate: the grid of the routed layout solved at each
# instance's power now (which must come near sign-off's ir figure on GRID_RUN)
# and at the goal rate (scripts/grid_goal_ir.tcl; an estimate, not a sign-off).
GRID_IR_DIR := $(MEASURES)/grid_ir
grid-goal-ir:
	@mkdir -p $(GRID_IR_DIR)
	@python3 scripts/grid_power.py $(GRID_RUN) $(FINAL_NETLIST) signoff/dmt.limits.toml \
	    --inst-power $(GRID_IR_DIR) > $(GRID_IR_DIR)/grid_power.txt
	@for case in now goal; do \
	    DMT_IN=$(FINAL_DB) DMT_OUT=/dev/null DMT_REPORTS=$(GRID_IR_DIR) DMT_THREADS=$(THREADS) \
	        DMT_POWER=$(GRID_IR_DIR)/$$case.tsv DMT_TAG=$$case \
	        $(ROUTER_SCRIPT) scripts/grid_goal_ir.tcl > $(GRID_IR_DIR)/$$case.log 2>&1 \
	        || { echo "grid-goal-ir: the $$case solve failed"; tail -5 $(GRID_IR_DIR)/$$case.log; exit 1; }; \
	    grep -E "^(FIGURE|grid_goal_ir: (VDD|VSS|[0-9]))" $(GRID_IR_DIR)/$$case.log; \
	done

# The solve must stop on a power table that names an instance the layout
# lacks (tests/cases/grid/bad_power/unknown_name.tsv).
grid-goal-ir-bad:
	@mkdir -p $(GRID_IR_DIR)
	@if DMT_IN=$(FINAL_DB) DMT_OUT=/dev/null DMT_REPORTS=$(GRID_IR_DIR) DMT_THREADS=$(THREADS) \
	        DMT_POWER=tests/cases/grid/bad_power/unknown_name.tsv DMT_TAG=bad \
	        $(ROUTER_SCRIPT) scripts/grid_goal_ir.tcl > $(GRID_IR_DIR)/bad.log 2>&1; then \
	    echo "grid-goal-ir-bad: the solve ran on an unknown instance"; exit 1; \
	fi
	@grep -q "is not in the layout" $(GRID_IR_DIR)/bad.log \
	    || { echo "grid-goal-ir-bad: the solve stopped for another reason"; tail -5 $(GRID_IR_DIR)/bad.log; exit 1; }
	@echo "grid-goal-ir-bad: $$(grep 'is not in the layout' $(GRID_IR_DIR)/bad.log)"
	@echo "grid-goal-ir-bad: the solve stopped on the unknown instance, as it must"

# The power script must stop on a run whose instance table has a short line,
# on one whose total differs from the table's sum, and on one without the
# workload's rate, each with its own message (a stop for another reason is no
# pass).
grid-power-bad:
	@mkdir -p $(MEASURES)
	@for case in "short_line:fields, not 6" "wrong_total:instances plus locked macros give" \
	        "no_rate:has no figure bench_steps_per_lane_cycle"; do \
	    name=$${case%%:*}; message=$${case#*:}; \
	    if python3 scripts/grid_power.py $(GRID_BAD_CASE)/$$name $(GRID_BAD_CASE)/dmt.v \
	            signoff/dmt.limits.toml > $(MEASURES)/grid_power_bad.txt 2>&1; then \
	        echo "grid-power-bad: the script passed the bad case $$name"; exit 1; \
	    fi; \
	    if ! grep -q "$$message" $(MEASURES)/grid_power_bad.txt; then \
	        echo "grid-power-bad: the script stopped on $$name for another reason:"; \
	        cat $(MEASURES)/grid_power_bad.txt; exit 1; \
	    fi; \
	    echo "grid-power-bad: $$name: $$(cat $(MEASURES)/grid_power_bad.txt)"; \
	done; \
	echo "grid-power-bad: the script stopped on all three bad cases, as it must"

.PHONY: check-vt check-vt-bad lane-stages lane-stages-bad hold-breakdown grid-power grid-power-bad \
        grid-goal-ir grid-goal-ir-bad

