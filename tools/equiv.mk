# Equivalence of the flow's netlists with the RTL, included by the top-level
# Makefile; it uses RTL_FILES, LANES, SCAN_CHAINS (Makefile), RUN_STAGE,
# SYNTHESIS, ROUTER_SCRIPT, PLATFORM, NETLIST and PLACED_DB (tools/tools.mk).
# tools/equiv/README.rst describes the jobs.
#
#   make equiv-synth  the synthesized netlist (build/flow/synth/dmt.v) against the RTL
#   make equiv        the placed netlist (build/flow/3_2_place.odb, scan swapped and
#                     stitched) against the RTL, scan_en held at 0
#   make equiv-bad    the check on the synthesized netlist with one gate swapped;
#                     passes only when eqcheck reports the difference
#
# The targets read the flow's outputs as they stand and fail when one is
# missing: make synth or make place comes first. Each passes only on eqcheck's
# exit 0 (equivalent); equiv-bad only on its exit 1 (not equivalent).

EQUIV_DIR     := build/equiv
EQUIV_STAMPS  := $(EQUIV_DIR)/stamps
EQUIV_LOGS    := $(EQUIV_DIR)/logs
EQUIV_TOOLS   := tools/equiv
EQUIV_CHECK   := $(EQUIV_TOOLS)/run_check.sh

# At most four threads on the shared machine, in every tool of these targets.
EQUIV_THREADS := 4

# The reference: the RTL as gatesyn ref writes it, once whole and once
# without the scan outputs, which the stitched chains drive in the layout.
EQUIV_REF        := $(EQUIV_DIR)/reference/dmt.v
EQUIV_REF_NOSCAN := $(EQUIV_DIR)/reference_noscan/dmt.v

# Synthesis of the flow's script with stages and hints kept.
EQUIV_SYNTH_DIR := $(EQUIV_DIR)/synth
EQUIV_HINTS     := $(EQUIV_SYNTH_DIR)/hints
EQUIV_NETLIST   := $(EQUIV_SYNTH_DIR)/dmt.v

# The placed netlist, whole and without the scan outputs.
EQUIV_PLACED_DIR    := $(EQUIV_DIR)/placed_netlist
EQUIV_PLACED        := $(EQUIV_PLACED_DIR)/dmt.v
EQUIV_PLACED_NOSCAN := $(EQUIV_PLACED_DIR)/dmt_noscan.v

# The bad case: the synthesized netlist with one gate swapped.
EQUIV_BAD_CASE    := tests/cases/equiv/swap_gate.py
EQUIV_BAD_NETLIST := $(EQUIV_DIR)/bad_netlist/dmt.v

# The kit's Liberty of the netlists' cells and macros, SS as in synthesis;
# expanded when used, so that PLATFORM may come later.
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT, \
    $(PLATFORM)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(PLATFORM)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
    $(PLATFORM)/lib/NLDM/fakeram7_64x256.lib \
    $(PLATFORM)/lib/NLDM/fakeram7_64x28.lib \
    $(PLATFORM)/lib/NLDM/fakeregfile_128x64.lib
export DMT_EQUIV_LIBS = $(EQUIV_LIBS)

EQUIV_SETTINGS = LANES=$(LANES) SCAN_CHAINS=$(SCAN_CHAINS) THREADS=$(EQUIV_THREADS)

# ---------------------------------------------------------------- reference

# $(call equiv_reference,NAME,OUTPUT,EXTRA OPTIONS)
define equiv_reference
	@mkdir -p $(dir $(2))
	@$(RUN_STAGE) $(1) $(EQUIV_STAMPS) $(EQUIV_LOGS)/$(1).log \
	    "$(RTL_FILES) $(EQUIV_TOOLS)/reference.sh" "$(2) $(2).boxes" "$(EQUIV_SETTINGS) $(3)" \
	    $(EQUIV_TOOLS)/reference.sh $(2) $(LANES) $(SCAN_CHAINS) $(EQUIV_THREADS) "$(3)" $(RTL_FILES)
endef

equiv-reference:
	$(call equiv_reference,reference,$(EQUIV_REF),)

equiv-reference-noscan:
	$(call equiv_reference,reference_noscan,$(EQUIV_REF_NOSCAN),--remove-port scan_out)

# ---------------------------------------------------------------- synthesis

# The flow's script and environment (tools/tools.mk), with stages and hints;
# the netlist must be the flow's, byte for byte but the version line.
equiv-hints:
	@test -f $(NETLIST) || { echo "equiv: missing $(NETLIST); run make synth"; exit 1; }
	@mkdir -p $(EQUIV_SYNTH_DIR)
	@DMT_OUT=$(EQUIV_SYNTH_DIR) DMT_HINTS=$(EQUIV_HINTS) DMT_THREADS=$(EQUIV_THREADS) \
	    $(RUN_STAGE) synth_hints $(EQUIV_STAMPS) $(EQUIV_LOGS)/synth_hints.log \
	    "$(RTL_FILES) tools/synth.tcl flow/dmt.sdc $(EQUIV_TOOLS)/synth_stages.tcl" \
	    "$(EQUIV_NETLIST) $(EQUIV_HINTS)/hints.lec" "$(EQUIV_SETTINGS)" \
	    $(SYNTHESIS) $(EQUIV_TOOLS)/synth_stages.tcl
	@$(EQUIV_TOOLS)/same_netlist.sh $(NETLIST) $(EQUIV_NETLIST)

equiv-synth: equiv-reference equiv-hints
	@$(EQUIV_CHECK) synth equivalent $(EQUIV_TOOLS)/synth.yaml \
	    $(EQUIV_REF) $(NETLIST) $(EQUIV_HINTS)

# ---------------------------------------------------------------- placement

equiv-placed-netlist:
	@test -f $(PLACED_DB) || { echo "equiv: missing $(PLACED_DB); run make place"; exit 1; }
	@mkdir -p $(EQUIV_PLACED_DIR)
	@DMT_DB=$(PLACED_DB) DMT_NETLIST=$(EQUIV_PLACED) DMT_NETLIST_NOSCAN=$(EQUIV_PLACED_NOSCAN) \
	    $(RUN_STAGE) placed_netlist $(EQUIV_STAMPS) $(EQUIV_LOGS)/placed_netlist.log \
	    "$(PLACED_DB) $(EQUIV_TOOLS)/placed_netlist.tcl" "$(EQUIV_PLACED) $(EQUIV_PLACED_NOSCAN)" \
	    "$(EQUIV_SETTINGS)" $(ROUTER_SCRIPT) $(EQUIV_TOOLS)/placed_netlist.tcl

equiv: equiv-reference-noscan equiv-hints equiv-placed-netlist
	@$(EQUIV_CHECK) placed equivalent $(EQUIV_TOOLS)/placed.yaml \
	    $(EQUIV_REF_NOSCAN) $(EQUIV_PLACED_NOSCAN) $(EQUIV_HINTS)

# ---------------------------------------------------------------- bad case

equiv-bad: equiv-reference equiv-hints
	@mkdir -p $(dir $(EQUIV_BAD_NETLIST))
	@python3 $(EQUIV_BAD_CASE) $(NETLIST) $(EQUIV_BAD_NETLIST)
	@$(EQUIV_CHECK) bad different $(EQUIV_TOOLS)/synth.yaml \
	    $(EQUIV_REF) $(EQUIV_BAD_NETLIST) $(EQUIV_HINTS)

# One tool at a time: each takes the four threads.
.NOTPARALLEL: equiv equiv-synth equiv-bad

.PHONY: equiv equiv-synth equiv-bad equiv-reference equiv-reference-noscan equiv-hints equiv-placed-netlist
