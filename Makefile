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
#   make eco-idle             change 1.1 (STATUS.idle) as an ECO on the routed layout, in build/idle
#   make idle-picture         the ECO's new cells, rerouted nets and swept gates on the
#                             routed layout, doc/idle_eco.png
#   make idle-picture-bad     the same picture stopping on 1.0's DEF as the ECO's, as it must
#   make idle-regs-bench      the register unit's own bench of change 1.1 (SIM as for idle-bench)
#   make idle-regs-bench-bad  the same bench failing on release 1.0's register unit, as it must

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

# Everything that CI runs on a landing, in two halves side by side. The
# function half: the sign-off command's function checks of the release and of
# change 1.1's patched copy, the patched bench's bad case on the release's RTL,
# the register unit's own bench of the change with its bad case,
# the bench's bad cases, the loss tables of the rate runs, the row and frame
# checks, and the power script's bad cases. The layout half: the flow at full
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
	$(MAKE) -j 1 idle-copy
	signoff run signoff/dmt_idle.toml --only lock,design,bench -j $(THREADS) --out build/signoff/ci_idle
	$(MAKE) -j 1 idle-bench-bad bench-progress-bad bench-limitdrop-bad
	$(MAKE) -j 1 idle-regs-bench idle-regs-bench-bad
	$(MAKE) -j 1 losses losses-bad
	$(MAKE) -j 1 rows rows-bad
	$(MAKE) -j 1 frames frames-bad
	$(MAKE) -j 1 grid-power-bad

ci-layout:
	$(MAKE) -j 1 place
	$(MAKE) -j 1 early
	$(MAKE) -j 1 check-floorplan check-floorplan-bad check-floorplan-chain-bad check-floorplan-utilization-bad check-floorplan-reset-sync-bad check-slack check-slack-bad
	$(MAKE) -j 1 gds
	$(MAKE) -j 1 check-route check-route-bad clock-report clock-report-bad clock-report-taps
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

.PHONY: check-slack check-slack-bad check-route check-route-bad ci ci-function ci-layout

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

# The layout that make signoff judges: change 1.1's ECO on the release's
# database; SIGNOFF_CHANGE= (empty) judges the release's layout itself.
SIGNOFF_CHANGE ?= idle

signoff:
	scripts/make_signoff.sh $(FLOW_DIR) $(THREADS) $(SIGNOFF_RECORD) $(RELEASE) $(SIGNOFF_JOBS) $(SIGNOFF_CHANGE)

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

# ---------------------------------------------------------------- change 1.1: STATUS.idle

# Change 1.1 lives in eco/idle as patches to release 1.0's RTL and bench, which stay as they
# are. idle-copy copies what the bench needs into build/idle and applies the patches there;
# design.json, the file lists and the bench script of the copy name its files from the
# repository root, where the bench also finds tb/vectors. idle-bench runs the twelve bench
# runs on the copy (SIM=verilator or fourstate). idle-bench-bad runs the patched bench on
# release 1.0's RTL and passes only when runs fail and every failure is the idle check's.
# The register unit's own bench (tests/io/regs_tb.sv, run by hand for the release) is
# patched by eco/idle/regs_tb.patch; idle-regs-bench runs it on the copy's register unit
# and idle-regs-bench-bad on release 1.0's, where it must fail on its idle checks alone.
IDLE_DIR     := build/idle
IDLE_PATCHES := $(wildcard eco/idle/rtl.patch) eco/idle/bench.patch eco/idle/regs_tb.patch
IDLE_SOURCES := $(wildcard rtl/*.sv models/*.sv tb/*.sv tb/*.f tb/vectors/*) tests/run_bench.sh design.json \
                tests/io/regs_tb.sv tests/io/regs.f
SIM          ?= verilator

idle-copy: $(IDLE_DIR)/copied

# an empty patch file is no change; one that does not apply stops the copy
# The ECO's results share build/idle, so only the copy's own folders are renewed.
$(IDLE_DIR)/copied: $(IDLE_SOURCES) $(IDLE_PATCHES)
	rm -rf $(addprefix $(IDLE_DIR)/,rtl models tb tests design.json copied)
	mkdir -p $(IDLE_DIR)/tests/io
	cp -r rtl models tb design.json $(IDLE_DIR)/
	cp tests/io/regs_tb.sv $(IDLE_DIR)/tests/io/
	for patch in $(IDLE_PATCHES); do \
	    [ ! -s $$patch ] || patch -p1 --no-backup-if-mismatch -d $(IDLE_DIR) < $$patch || exit 1; \
	done
	sed -i 's#"\(rtl\|models\|tb\)/#"$(IDLE_DIR)/\1/#' $(IDLE_DIR)/design.json
	sed 's#^tb/#$(IDLE_DIR)/tb/#' tb/dmt_tb.f > $(IDLE_DIR)/tb/dmt_tb_release.f
	sed -i 's#^\(rtl\|models\|tb\)/#$(IDLE_DIR)/\1/#' $(IDLE_DIR)/tb/dmt_tb.f
	sed -e 's#/\.\."$$#/../../.."#' -e 's#tb/dmt_tb\.f#$(IDLE_DIR)/tb/dmt_tb.f#' \
	    -e 's#build/bench/#$(IDLE_DIR)/bench/#' tests/run_bench.sh > $(IDLE_DIR)/tests/run_bench.sh
	sed -e 's#/\.\."$$#/../../.."#' -e 's#tb/dmt_tb\.f#$(IDLE_DIR)/tb/dmt_tb_release.f#' \
	    -e 's#build/bench/#$(IDLE_DIR)/bench-release/#' tests/run_bench.sh > $(IDLE_DIR)/tests/run_bench_release.sh
	sed 's#^\(rtl\|tests\)/#$(IDLE_DIR)/\1/#' tests/io/regs.f > $(IDLE_DIR)/tests/io/regs.f
	sed 's#^tests/#$(IDLE_DIR)/tests/#' tests/io/regs.f > $(IDLE_DIR)/tests/io/regs_release.f
	chmod +x $(IDLE_DIR)/tests/*.sh
	touch $@

idle-bench: idle-copy
	$(IDLE_DIR)/tests/run_bench.sh $(SIM)

idle-bench-bad: idle-copy
	@$(IDLE_DIR)/tests/run_bench_release.sh $(SIM) > $(IDLE_DIR)/bench-bad.log 2>&1; \
	cat $(IDLE_DIR)/bench-bad.log; \
	if ! grep -q '^[0-9]* passed, [1-9][0-9]* failed$$' $(IDLE_DIR)/bench-bad.log; then \
	    echo "idle-bench-bad: no run failed on release 1.0's RTL"; exit 1; \
	fi; \
	if grep '^FAIL' $(IDLE_DIR)/bench-bad.log | grep -v 'BENCH FAIL idle'; then \
	    echo "idle-bench-bad: the runs above failed on another check"; exit 1; \
	fi; \
	echo "idle-bench-bad: the idle check failed $$(grep -c '^FAIL' $(IDLE_DIR)/bench-bad.log) runs on release 1.0's RTL, as it must"

idle-regs-bench: idle-copy
	tools/run_unit_bench.sh $(SIM) $(IDLE_DIR)/tests/io/regs.f tb $(IDLE_DIR)/regs/$(SIM)

# Every FAIL line but the bench's count of errors must be an idle check's.
idle-regs-bench-bad: idle-copy
	@if tools/run_unit_bench.sh $(SIM) $(IDLE_DIR)/tests/io/regs_release.f tb $(IDLE_DIR)/regs-release/$(SIM) \
	        > $(IDLE_DIR)/regs-bad.log 2>&1; then \
	    cat $(IDLE_DIR)/regs-bad.log; echo "idle-regs-bench-bad: the bench passed release 1.0's register unit"; exit 1; \
	fi; \
	cat $(IDLE_DIR)/regs-bad.log; \
	if ! grep -q '^  FAIL idle' $(IDLE_DIR)/regs-bad.log; then \
	    echo "idle-regs-bench-bad: the bench failed, but on no idle check"; exit 1; \
	fi; \
	if grep '^  FAIL' $(IDLE_DIR)/regs-bad.log | grep -v -e '^  FAIL idle' -e '^  FAIL [0-9]* errors$$'; then \
	    echo "idle-regs-bench-bad: the lines above are failures of other checks"; exit 1; \
	fi; \
	echo "idle-regs-bench-bad: $$(grep -c '^  FAIL idle' $(IDLE_DIR)/regs-bad.log) idle checks failed on release 1.0's register unit, as they must"

.PHONY: idle-copy idle-bench idle-bench-bad idle-regs-bench idle-regs-bench-bad

# The change as an ECO on 1.0's routed database (eco/idle/eco.tcl): synthesis of
# the patched copy, the new cone of u_regs.status_idle copied in, placed, repaired
# and routed with every other wire held, then the final files, the clock report
# before and after, and the change's figures (build/idle/reports/figures.txt).
IDLE_FINAL := $(IDLE_DIR)/final
IDLE_INPUTS := tools/synth.tcl $(FINAL_DB) $(FINAL_DEF) $(FINAL_DIR)/dmt.spef \
    eco/idle/eco.tcl eco/idle/cone.tcl eco/idle/cone.patch eco/idle/cone.sdc eco/idle/route.tcl \
    flow/lib/gds.tcl scripts/clock_report.tcl $(BACKEND_COMMON)
IDLE_OUTPUTS := $(IDLE_DIR)/synth/dmt.v $(IDLE_DIR)/reports/figures.txt \
    $(addprefix $(IDLE_FINAL)/dmt.,odb def v spef gds)

# The patched RTL, packages first, as RTL_FILES orders the release's; the cone's
# synthesis reads a copy of it with eco/idle/cone.patch.
eco-idle: gds idle-copy
	@rm -rf $(IDLE_DIR)/cone && mkdir -p $(IDLE_DIR)/cone && cp -r $(IDLE_DIR)/rtl $(IDLE_DIR)/cone/ && \
	patch -s -p1 --no-backup-if-mismatch -d $(IDLE_DIR)/cone < eco/idle/cone.patch && \
	cat flow/dmt.sdc eco/idle/cone.sdc > $(IDLE_DIR)/cone/cone.sdc
	@rtl="$$(ls $(IDLE_DIR)/rtl/*_pkg.sv | LC_ALL=C sort) $$(ls $(IDLE_DIR)/rtl/*.sv | grep -v '_pkg\.sv$$' | LC_ALL=C sort)"; \
	DMT_IN=$(FINAL_DB) DMT_OUT=$(IDLE_FINAL)/dmt.odb DMT_REPORTS=$(IDLE_DIR)/reports \
	    DMT_IDLE=$(IDLE_DIR) DMT_IDLE_RTL_FILES="$$rtl" DMT_CONE_RTL_FILES="$$(echo $$rtl | sed 's#$(IDLE_DIR)/rtl/#$(IDLE_DIR)/cone/rtl/#g')" \
	    DMT_CONE_SDC=$(IDLE_DIR)/cone/cone.sdc \
	    DMT_START_DEF=$(FINAL_DEF) DMT_START_SPEF=$(FINAL_DIR)/dmt.spef \
	    DMT_SYNTHESIS="$(SYNTHESIS)" DMT_ROUTER="$(ROUTER_SCRIPT)" DMT_SYNTH_NOTES="$(SYNTH_NOTES)" DMT_SYNTH_DROPPED="$(SYNTH_DROPPED)" \
	    $(RUN_STAGE) idle_eco $(IDLE_DIR)/stamps $(IDLE_DIR)/logs/idle_eco.log \
	    "$$rtl $(IDLE_INPUTS)" "$(IDLE_OUTPUTS)" "$(SETTINGS)" \
	    $(ROUTER_SCRIPT) eco/idle/eco.tcl
	@cat $(IDLE_DIR)/reports/figures.txt

.PHONY: eco-idle

# The ECO as a picture (eco/idle/picture.py, KLayout): the routed block dimmed, the
# new cells, the rerouted nets, the swept gates at their 1.0 place and the leaf
# registers named. Each input can be pointed at another build's file.
IDLE_PICTURE           := doc/idle_eco.png
IDLE_PICTURE_ECO_DEF   ?= $(IDLE_FINAL)/dmt.def
IDLE_PICTURE_START_DEF ?= $(FINAL_DEF)
IDLE_PICTURE_FIGURES   ?= $(IDLE_DIR)/reports/figures.txt
IDLE_PICTURE_LOG       ?= $(IDLE_DIR)/logs/idle_eco.log
IDLE_PICTURE_PYTHON    := $(or $(PYTHON_EXE),python3)

idle-picture:
	@for file in $(IDLE_PICTURE_ECO_DEF) $(IDLE_PICTURE_START_DEF) $(IDLE_PICTURE_FIGURES) $(IDLE_PICTURE_LOG); do \
	    test -f $$file || { echo "idle-picture: no $$file; make eco-idle first"; exit 1; }; \
	done
	@lefs="$$(echo 'source $(DMT_BLOCK)/setup.tcl; puts [concat $$cell_lefs $$macro_lefs]' | tclsh)"; \
	test -n "$$lefs" || { echo "idle-picture: no LEF files from $(DMT_BLOCK)/setup.tcl"; exit 1; }; \
	$(IDLE_PICTURE_PYTHON) eco/idle/picture.py $(IDLE_PICTURE_ECO_DEF) $(IDLE_PICTURE_START_DEF) \
	    $(IDLE_PICTURE_FIGURES) $(IDLE_PICTURE_LOG) $(IDLE_PICTURE) $$lefs

# The picture must stop on 1.0's DEF given as the ECO's, which has no new cell.
idle-picture-bad:
	@mkdir -p $(IDLE_DIR)
	@if $(MAKE) --no-print-directory idle-picture IDLE_PICTURE_ECO_DEF=$(IDLE_PICTURE_START_DEF) \
	        IDLE_PICTURE=$(IDLE_DIR)/idle_eco_bad.png > $(IDLE_DIR)/idle_picture_bad.log 2>&1; then \
	    echo "idle-picture-bad: the picture was drawn with 1.0's DEF as the ECO's"; exit 1; \
	fi
	@grep -q "^idle-picture: no new cell" $(IDLE_DIR)/idle_picture_bad.log \
	    || { cat $(IDLE_DIR)/idle_picture_bad.log; echo "idle-picture-bad: the picture stopped for another reason"; exit 1; }
	@echo "$$(grep '^idle-picture: no new cell' $(IDLE_DIR)/idle_picture_bad.log)"
	@echo "idle-picture-bad: the picture stopped on 1.0's DEF as the ECO's, as it must"

.PHONY: idle-picture idle-picture-bad

include tools/idle_measures.mk
