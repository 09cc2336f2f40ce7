# Hand-off views of the dmt hard block for chip integration, included by the
# top-level Makefile; it uses FLOW_DIR, STAMPS, LOGS, RUN_STAGE, ROUTER_SCRIPT,
# SETTINGS, LAYOUT_COMMON (tools/tools.mk) and FINAL_DB, FINAL_GDS
# (tools/backend.mk).
# Every view comes from the routed database that sign-off judges.
#
#   make handoff             into HANDOFF_DIR: GDS, LEF abstract, Liberty at
#                            SS and FF, SPEF at SS and FF, the routed netlist
#                            with and without physical cells, the SDC of each
#                            mode, and the pin order table
#   make handoff-views       copies the LEF, both Liberty files and the pin
#                            order table to views/ and doc/ for a commit;
#                            signoff/dmt.toml compares them with the built
#                            ones ([[rebuilt]])
#   make handoff-check       the views agree: the same ports in the LEF, the
#                            netlist and both Liberty files; each Liberty
#                            port's setup and hold within HANDOFF_TOLERANCE of
#                            the routed block's own timing at its corner
#   make handoff-check-bad   the same check on bad views (a pin left out of
#                            the LEF, the FF model in place of the SS one);
#                            passes only when each fails
#   make handoff-review      the views read as a new integrator reads them:
#                            the LEF in a fresh place-and-route session, both
#                            Liberty files in timing analysis, no design
#                            around them; the LEF placed in a small top and
#                            five of its pins routed; the GDS read alone
#   make handoff-review-bad  the same review on the bad views of
#                            handoff-check-bad; passes only when each fails

# The hand-off beside the flow's folder: build/handoff for build/flow, else
# inside the flow's folder.
HANDOFF_DIR := $(if $(filter build/flow,$(FLOW_DIR)),build/handoff,$(FLOW_DIR)/handoff)

HANDOFF_LEF    := $(HANDOFF_DIR)/dmt.lef
HANDOFF_NET    := $(HANDOFF_DIR)/dmt.v
HANDOFF_PHYS   := $(HANDOFF_DIR)/dmt_physical.v
HANDOFF_GDS    := $(HANDOFF_DIR)/dmt.gds
HANDOFF_PINS   := $(HANDOFF_DIR)/pin_order.rst
MODEL_SDC      := $(HANDOFF_DIR)/model.sdc
HANDOFF_CHECKS := $(HANDOFF_DIR)/check

# Setup and hold of a Liberty port against the routed block's own: 2 ps plus
# 0.2% of the core clock period (3.90 ps). The model writer evaluates the
# same extraction with the same delay calculator; what remains is its table
# interpolation at the output load (at most 1.03 ps on the routed layout of
# 686bc9f, 0.85 ps on that of 79282b1).
HANDOFF_TOLERANCE := 2 0.2

# Committed views and the generated pin order table.
VIEWS_DIR  := views
PIN_ORDER  := doc/pin_order.rst

# $(call handoff_stage,NAME,SCRIPT,OUTPUTS,EXTRA INPUTS,ENVIRONMENT)
define handoff_stage
	@$(5) DMT_IN=$(FINAL_DB) DMT_OUT= DMT_HANDOFF=$(HANDOFF_DIR) DMT_REPORTS=$(HANDOFF_DIR)/reports \
	    $(RUN_STAGE) $(1) $(STAMPS) $(LOGS)/$(1).log \
	    "$(FINAL_DB) flow/lib/$(2).tcl $(4) $(LAYOUT_COMMON) flow/dmt/clock.tcl" "$(3)" "$(SETTINGS)" \
	    $(ROUTER_SCRIPT) flow/lib/$(2).tcl
endef

handoff: gds
	@mkdir -p $(HANDOFF_DIR)
	$(call handoff_stage,7_1_handoff_views,handoff_views,$(HANDOFF_LEF) $(HANDOFF_NET) $(HANDOFF_PHYS))
	@python3 scripts/model_sdc.py flow/dmt.sdc $(MODEL_SDC)
	$(call handoff_stage,7_2_handoff_ss,handoff_model,$(HANDOFF_DIR)/dmt_ss.lib $(HANDOFF_DIR)/dmt_ss.spef,$(MODEL_SDC),DMT_CORNER=ss DMT_MODEL_SDC=$(MODEL_SDC))
	$(call handoff_stage,7_3_handoff_ff,handoff_model,$(HANDOFF_DIR)/dmt_ff.lib $(HANDOFF_DIR)/dmt_ff.spef,$(MODEL_SDC),DMT_CORNER=ff DMT_MODEL_SDC=$(MODEL_SDC))
	$(call handoff_stage,7_4_handoff_func,handoff_sdc,$(HANDOFF_DIR)/dmt_func.sdc,$(HANDOFF_DIR)/dmt_ss.spef,DMT_MODE=func DMT_SPEF=$(HANDOFF_DIR)/dmt_ss.spef)
	$(call handoff_stage,7_5_handoff_shift,handoff_sdc,$(HANDOFF_DIR)/dmt_shift.sdc,$(HANDOFF_DIR)/dmt_ss.spef,DMT_MODE=shift DMT_SPEF=$(HANDOFF_DIR)/dmt_ss.spef)
	@python3 scripts/view_header.py $(HANDOFF_LEF) $(HANDOFF_DIR)/dmt_ss.lib $(HANDOFF_DIR)/dmt_ff.lib \
	    $(HANDOFF_DIR)/dmt_func.sdc $(HANDOFF_DIR)/dmt_shift.sdc
	@cp $(FINAL_GDS) $(HANDOFF_GDS)
	@python3 scripts/pin_order.py $(HANDOFF_LEF) $(HANDOFF_PINS)
	@ls -l $(HANDOFF_DIR) | awk 'NR > 1 && $$1 !~ /^d/ { printf "handoff: %-20s %12d bytes\n", $$9, $$5 }'

handoff-views:
	@test -f $(HANDOFF_LEF) || { echo "handoff-views: no $(HANDOFF_LEF); make handoff first"; exit 1; }
	@mkdir -p $(VIEWS_DIR)
	@cp $(HANDOFF_LEF) $(HANDOFF_DIR)/dmt_ss.lib $(HANDOFF_DIR)/dmt_ff.lib $(VIEWS_DIR)/
	@cp $(HANDOFF_PINS) $(PIN_ORDER)
	@echo "handoff-views: $(VIEWS_DIR)/dmt.lef, $(VIEWS_DIR)/dmt_ss.lib, $(VIEWS_DIR)/dmt_ff.lib and $(PIN_ORDER) from $(HANDOFF_DIR)"

# ---------------------------------------------------------------- check

# $(call handoff_timing,SS MODEL FOLDER,FF MODEL FOLDER,OUTPUT FOLDER)
# The ports of the four views, then each corner's slack tables on the routed
# block and on the model, then their comparison.
define handoff_timing
	@mkdir -p $(3)
	@python3 scripts/handoff_check.py wrapper $(HANDOFF_NET) $(3)/dmt_top.v
	@for corner in ss ff; do \
	    DMT_SIDE=block DMT_CORNER=$$corner DMT_HANDOFF=$(HANDOFF_DIR) DMT_DB=$(FINAL_DB) \
	        DMT_TABLE=$(3)/block_$$corner.txt $(ROUTER_SCRIPT) scripts/port_slacks.tcl > $(3)/block_$$corner.log 2>&1 \
	        || { tail -5 $(3)/block_$$corner.log; exit 1; }; \
	done
	@DMT_SIDE=model DMT_CORNER=ss DMT_HANDOFF=$(1) DMT_WRAPPER=$(3)/dmt_top.v \
	    DMT_TABLE=$(3)/model_ss.txt sta -no_init -exit scripts/port_slacks.tcl > $(3)/model_ss.log 2>&1 \
	    || { tail -5 $(3)/model_ss.log; exit 1; }
	@DMT_SIDE=model DMT_CORNER=ff DMT_HANDOFF=$(2) DMT_WRAPPER=$(3)/dmt_top.v \
	    DMT_TABLE=$(3)/model_ff.txt sta -no_init -exit scripts/port_slacks.tcl > $(3)/model_ff.log 2>&1 \
	    || { tail -5 $(3)/model_ff.log; exit 1; }
	@grep -q "^port_slacks:" $(3)/model_ss.log && grep -q "^port_slacks:" $(3)/model_ff.log \
	    || { echo "handoff-check: a model session ended without its table"; exit 1; }
endef

handoff-check:
	@test -f $(HANDOFF_DIR)/dmt_ff.lib || { echo "handoff-check: no views in $(HANDOFF_DIR); make handoff first"; exit 1; }
	$(call handoff_timing,$(HANDOFF_DIR),$(HANDOFF_DIR),$(HANDOFF_CHECKS))
	@python3 scripts/handoff_check.py ports $(HANDOFF_LEF) $(HANDOFF_NET) \
	    $(HANDOFF_DIR)/dmt_ss.lib $(HANDOFF_DIR)/dmt_ff.lib
	@python3 scripts/handoff_check.py timing $(HANDOFF_TOLERANCE) \
	    $(HANDOFF_CHECKS)/block_ss.txt $(HANDOFF_CHECKS)/model_ss.txt \
	    $(HANDOFF_CHECKS)/block_ff.txt $(HANDOFF_CHECKS)/model_ff.txt

# Bad views, made from the built ones by tests/cases/handoff/bad_views.py:
# the LEF without the pin hit_data[7], and the FF model standing in for the
# SS one. Each must fail its verdict.
HANDOFF_BAD := $(HANDOFF_DIR)/bad

handoff-check-bad:
	@test -f $(HANDOFF_DIR)/dmt_ff.lib || { echo "handoff-check-bad: no views in $(HANDOFF_DIR); make handoff first"; exit 1; }
	@python3 tests/cases/handoff/bad_views.py $(HANDOFF_DIR) $(HANDOFF_BAD)
	@if python3 scripts/handoff_check.py ports $(HANDOFF_BAD)/dmt.lef $(HANDOFF_NET) \
	    $(HANDOFF_DIR)/dmt_ss.lib $(HANDOFF_DIR)/dmt_ff.lib > $(HANDOFF_BAD)/ports.log; then \
	    cat $(HANDOFF_BAD)/ports.log; echo "handoff-check-bad: the check passed a LEF without hit_data[7]"; exit 1; \
	fi
	@grep "^FAIL ports_lef" $(HANDOFF_BAD)/ports.log \
	    || { cat $(HANDOFF_BAD)/ports.log; echo "handoff-check-bad: the LEF case failed for another reason"; exit 1; }
	$(call handoff_timing,$(HANDOFF_BAD)/swapped,$(HANDOFF_DIR),$(HANDOFF_BAD)/check)
	@if python3 scripts/handoff_check.py timing $(HANDOFF_TOLERANCE) \
	    $(HANDOFF_BAD)/check/block_ss.txt $(HANDOFF_BAD)/check/model_ss.txt > $(HANDOFF_BAD)/timing.log; then \
	    cat $(HANDOFF_BAD)/timing.log; echo "handoff-check-bad: the check passed the FF model as the SS one"; exit 1; \
	fi
	@grep "^FAIL setup_ss" $(HANDOFF_BAD)/timing.log \
	    || { cat $(HANDOFF_BAD)/timing.log; echo "handoff-check-bad: the model case failed for another reason"; exit 1; }
	@echo "handoff-check-bad: the check failed on both bad views, as it must"

# ---------------------------------------------------------------- review

HANDOFF_REVIEW := $(HANDOFF_DIR)/review

# A Python with the layout viewer's module, for reading the GDS.
REVIEW_PYTHON := $(or $(PYTHON_EXE),python3)

handoff-review:
	@test -f $(HANDOFF_DIR)/dmt_ff.lib || { echo "handoff-review: no views in $(HANDOFF_DIR); make handoff first"; exit 1; }
	@mkdir -p $(HANDOFF_REVIEW)
	@DMT_LEF=$(HANDOFF_LEF) DMT_PINS=$(HANDOFF_PINS) DMT_PLATFORM=$(PLATFORM) \
	    $(ROUTER_SCRIPT) scripts/review_lef.tcl > $(HANDOFF_REVIEW)/lef.log 2>&1 \
	    || { grep -E "^(PASS|FAIL|SEEN)" $(HANDOFF_REVIEW)/lef.log; tail -3 $(HANDOFF_REVIEW)/lef.log; exit 1; }
	@grep -E "^(PASS|FAIL|SEEN|[0-9]+ passed)" $(HANDOFF_REVIEW)/lef.log
	@DMT_LEF=$(HANDOFF_LEF) DMT_TOP=tests/cases/handoff/trial_top.v DMT_PLATFORM=$(PLATFORM) DMT_REPORTS=$(HANDOFF_REVIEW) \
	    $(ROUTER_SCRIPT) scripts/review_route.tcl > $(HANDOFF_REVIEW)/route.log 2>&1 \
	    || { grep -E "^(PASS|FAIL|SEEN)" $(HANDOFF_REVIEW)/route.log; tail -3 $(HANDOFF_REVIEW)/route.log; exit 1; }
	@grep -E "^(PASS|FAIL|SEEN|[0-9]+ passed)" $(HANDOFF_REVIEW)/route.log
	@DMT_LIBS="$(HANDOFF_DIR)/dmt_ss.lib $(HANDOFF_DIR)/dmt_ff.lib" \
	    sta -no_init -exit scripts/review_lib.tcl > $(HANDOFF_REVIEW)/lib.log 2>&1 \
	    || { grep -E "^(PASS|FAIL|SEEN)" $(HANDOFF_REVIEW)/lib.log; tail -3 $(HANDOFF_REVIEW)/lib.log; exit 1; }
	@grep -E "^(PASS|FAIL|SEEN|[0-9]+ passed)" $(HANDOFF_REVIEW)/lib.log
	@$(REVIEW_PYTHON) scripts/review_gds.py $(HANDOFF_GDS) $(HANDOFF_LEF)

# The review must fail on the bad views of the check's bad case: the LEF
# without hit_data[7] against the pin order table, and the FF model read as
# the SS one; and on a bad GDS (tests/cases/handoff/bad_gds.py) its extent,
# SRAM placeholder and M8/M9 checks.
handoff-review-bad:
	@test -f $(HANDOFF_DIR)/dmt_ff.lib || { echo "handoff-review-bad: no views in $(HANDOFF_DIR); make handoff first"; exit 1; }
	@python3 tests/cases/handoff/bad_views.py $(HANDOFF_DIR) $(HANDOFF_BAD)
	@if DMT_LEF=$(HANDOFF_BAD)/dmt.lef DMT_PINS=$(HANDOFF_PINS) DMT_PLATFORM=$(PLATFORM) \
	    $(ROUTER_SCRIPT) scripts/review_lef.tcl > $(HANDOFF_BAD)/review_lef.log 2>&1; then \
	    echo "handoff-review-bad: the review passed a LEF without hit_data[7]"; exit 1; \
	fi
	@grep "^FAIL pin_order_table" $(HANDOFF_BAD)/review_lef.log \
	    || { tail -5 $(HANDOFF_BAD)/review_lef.log; echo "handoff-review-bad: the LEF case failed for another reason"; exit 1; }
	@if DMT_LIBS="$(HANDOFF_BAD)/swapped/dmt_ss.lib $(HANDOFF_DIR)/dmt_ff.lib" \
	    sta -no_init -exit scripts/review_lib.tcl > $(HANDOFF_BAD)/review_lib.log 2>&1; then \
	    echo "handoff-review-bad: the review passed the FF model as the SS one"; exit 1; \
	fi
	@grep "^FAIL" $(HANDOFF_BAD)/review_lib.log \
	    || { tail -5 $(HANDOFF_BAD)/review_lib.log; echo "handoff-review-bad: the model case failed for another reason"; exit 1; }
	@$(REVIEW_PYTHON) tests/cases/handoff/bad_gds.py $(HANDOFF_BAD)/dmt.gds
	@if $(REVIEW_PYTHON) scripts/review_gds.py $(HANDOFF_BAD)/dmt.gds $(HANDOFF_LEF) > $(HANDOFF_BAD)/review_gds.log 2>&1; then \
	    cat $(HANDOFF_BAD)/review_gds.log; echo "handoff-review-bad: the review passed a bad GDS"; exit 1; \
	fi
	@grep -c "^FAIL" $(HANDOFF_BAD)/review_gds.log | grep -qx 3 \
	    || { cat $(HANDOFF_BAD)/review_gds.log; echo "handoff-review-bad: the GDS case did not fail its three checks"; exit 1; }
	@grep "^FAIL" $(HANDOFF_BAD)/review_gds.log
	@echo "handoff-review-bad: the review failed on the three bad views, as it must"

.NOTPARALLEL: handoff handoff-check handoff-check-bad handoff-review handoff-review-bad

.PHONY: handoff handoff-views handoff-check handoff-check-bad handoff-review handoff-review-bad
