# Own measures of change 1.1 on the ECO's layout, included by the top-level
# Makefile after the change's section; it uses IDLE_DIR and the release's
# measure targets.
#
#   make idle-layout          build/idle/flow: the ECO's layout laid out as a
#                             flow folder, so that the release's measures read it
#   make idle-measure MEASURE="clock-report clock-report-bad"
#                             release targets run on that folder
#   make idle-handoff         hand-off views of the ECO's layout
#   make idle-handoff-views   copies them to views/idle for a commit
#
# The flow folder holds links only: the ECO's database, DEF, netlist, SPEF,
# GDS and log as the final stage's, and the release's placed database for
# the bad cases that start from placement. Its stages are never run: the
# measures are called with every stage target marked as made (make -o).

IDLE_FLOW       := $(IDLE_DIR)/flow
IDLE_ECO_FINAL  := $(IDLE_DIR)/final
IDLE_ECO_LOG    := $(IDLE_DIR)/logs/idle_eco.log
IDLE_VIEWS      := views/idle
IDLE_STAGES     := synth floorplan place cts route eco final gds
IDLE_MEASURE     = $(MAKE) --no-print-directory FLOW_DIR=$(IDLE_FLOW) SCAN_DIR=$(IDLE_DIR)/scan \
                   MEASURES=$(IDLE_DIR)/measures $(addprefix -o ,$(IDLE_STAGES))

idle-layout:
	@for file in dmt.odb dmt.def dmt.v dmt.spef dmt.gds; do \
	    test -f $(IDLE_ECO_FINAL)/$$file || { echo "idle-layout: no $(IDLE_ECO_FINAL)/$$file; make eco-idle first"; exit 1; }; \
	done
	@test -f $(IDLE_ECO_LOG) || { echo "idle-layout: no $(IDLE_ECO_LOG)"; exit 1; }
	@mkdir -p $(IDLE_FLOW)/final $(IDLE_FLOW)/logs $(IDLE_FLOW)/reports $(IDLE_FLOW)/stamps
	@ln -sfn $(CURDIR)/$(IDLE_ECO_FINAL)/dmt.odb $(IDLE_FLOW)/6_1_final.odb
	@for file in dmt.def dmt.v dmt.spef dmt.gds; do \
	    ln -sfn $(CURDIR)/$(IDLE_ECO_FINAL)/$$file $(IDLE_FLOW)/final/$$file; \
	done
	@ln -sfn $(CURDIR)/$(IDLE_ECO_LOG) $(IDLE_FLOW)/logs/6_1_final.log
	@ln -sfn $(CURDIR)/$(PLACED_DB) $(IDLE_FLOW)/3_2_place.odb
	@ln -sfn $(CURDIR)/$(PLACED_DEF) $(IDLE_FLOW)/3_2_place.def
	@echo "idle-layout: $(IDLE_FLOW) reads the ECO's layout"

idle-measure: idle-layout
	@test -n "$(MEASURE)" || { echo "idle-measure: name the targets in MEASURE"; exit 1; }
	@$(IDLE_MEASURE) $(MEASURE)

idle-handoff: idle-layout
	@$(IDLE_MEASURE) handoff

idle-handoff-views: idle-layout
	@mkdir -p $(IDLE_VIEWS)
	@$(IDLE_MEASURE) VIEWS_DIR=$(IDLE_VIEWS) PIN_ORDER=$(IDLE_VIEWS)/pin_order.rst handoff-views

.PHONY: idle-layout idle-measure idle-handoff idle-handoff-views
