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
# the placed design, the floorplan, slack, route and clock checks with their bad
# cases, the equivalence of the placed netlist with the RTL and the scan flush.
ci:
	signoff run signoff/dmt.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check-floorplan check-floorplan-bad check-slack check-slack-bad
	$(MAKE) gds
	$(MAKE) check-route check-route-bad clock-report clock-report-bad
	$(MAKE) equiv equiv-bad
	$(MAKE) scan-flush scan-flush-bad

.PHONY: check-slack check-slack-bad check-route check-route-bad ci
