# Scan chain flush test of the routed netlist, included by the top-level
# Makefile; it uses SCAN_CHAINS (Makefile), RUN_STAGE, ROUTER_SCRIPT, PLATFORM
# (tools/tools.mk) and FINAL_DB (tools/backend.mk). tests/scan/scan_flush_tb.sv states the case
# and the check.
#
#   make scan-flush      every chain of the routed netlist (build/flow/6_1_final.odb:
#                        the chains as the clock tree stage reordered them, with
#                        hold buffers) shifted with scan_en at 1 and checked at
#                        its scan_out;
#                        passes only when the bench passes
#   make scan-flush-bad  the same bench on a copy of that netlist with two chain
#                        links swapped; passes only when the bench fails on both
#                        chains
#
#   make scan-enable-slew      the scan_en tree's worst slew at SS on the routed
#                              design with its extracted wires, against the
#                              320 ps limit (tools/scan/enable_slew.tcl)
#   make scan-enable-slew-bad  the same report on the placed design with one
#                              leaf buffer overloaded; passes only when the
#                              report fails
#
# The flush targets read the routed database as it stands and fail when it is
# missing: make final comes first.

# The chains are final only after the clock tree stage's reorder.
SCAN_DB := $(FINAL_DB)

SCAN_DIR         := build/scan
SCAN_STAMPS      := $(SCAN_DIR)/stamps
SCAN_LOGS        := $(SCAN_DIR)/logs
SCAN_NETLIST     := $(SCAN_DIR)/netlist/dmt.v
SCAN_CHAIN_DIR   := $(SCAN_DIR)/chains
SCAN_CELL_DIR    := $(SCAN_DIR)/cells
SCAN_BAD_NETLIST := $(SCAN_DIR)/bad_netlist/dmt.v
SCAN_RUN         := tools/scan/run_flush.sh

# At most four threads on the shared machine.
SCAN_THREADS := 4

# The bad case: chain 5 at its flop 100 and chain 11 at its flop 400 trade
# their scan inputs. Both are clk chains of about 600 flops; the different
# positions change both lengths.
SCAN_BAD_CASE   := 5 100 11 400
SCAN_BAD_CHAINS := 5 11

# The kit's cell models exist for RVT only. The netlist uses LVT, RVT and
# SLVT, whose copies take the same models under their own names; copies are
# made at run time and never committed.
SCAN_KIT_MODELS := $(PLATFORM)/verilog/stdcell
SCAN_KIT_FILES  := asap7sc7p5t_AO_RVT_TT_201020 asap7sc7p5t_INVBUF_RVT_TT_201020 \
                   asap7sc7p5t_OA_RVT_TT_201020 asap7sc7p5t_SEQ_RVT_TT_220101 \
                   asap7sc7p5t_SIMPLE_RVT_TT_201020
SCAN_VT         := L R SL

SCAN_SETTINGS = SCAN_CHAINS=$(SCAN_CHAINS)

# ---------------------------------------------------------------- inputs

# The routed netlist without taps, fill and decaps, as the equivalence
# check writes it.
scan-netlist:
	@test -f $(SCAN_DB) || { echo "scan-flush: missing $(SCAN_DB); run make final"; exit 1; }
	@mkdir -p $(dir $(SCAN_NETLIST))
	@DMT_DB=$(SCAN_DB) DMT_NETLIST=$(SCAN_NETLIST) DMT_NETLIST_NOSCAN=$(SCAN_DIR)/netlist/dmt_noscan.v \
	    $(RUN_STAGE) scan_netlist $(SCAN_STAMPS) $(SCAN_LOGS)/scan_netlist.log \
	    "$(SCAN_DB) tools/equiv/placed_netlist.tcl" "$(SCAN_NETLIST)" "$(SCAN_SETTINGS)" \
	    $(ROUTER_SCRIPT) tools/equiv/placed_netlist.tcl

scan-cells:
	@mkdir -p $(SCAN_CELL_DIR)
	@for file in $(SCAN_KIT_FILES); do \
	    for vt in $(SCAN_VT); do \
	        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(SCAN_KIT_MODELS)/$$file.v > $(SCAN_CELL_DIR)/$${file}_$$vt.v; \
	    done; \
	done

# Each chain's length and polarity, traced from scan_in to scan_out; the
# bench's expectations.
scan-chains: scan-netlist
	@mkdir -p $(SCAN_LOGS)
	@python3 tests/scan/chain_lengths.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_CHAIN_DIR) > $(SCAN_LOGS)/chains.log \
	    || { grep FAULT $(SCAN_LOGS)/chains.log; echo "scan-flush: the chains do not trace"; exit 1; }
	@tail -n 2 $(SCAN_LOGS)/chains.log
	@echo "scan chains: $(SCAN_CHAIN_DIR)/chains.txt"

# ---------------------------------------------------------------- flush

scan-flush: scan-chains scan-cells
	@$(SCAN_RUN) pass $(SCAN_NETLIST) $(SCAN_CHAIN_DIR) $(SCAN_CELL_DIR) $(SCAN_DIR)/flush $(SCAN_THREADS)

# The bad netlist takes the good one's expectations.
scan-flush-bad: scan-chains scan-cells
	@mkdir -p $(dir $(SCAN_BAD_NETLIST))
	@cd tests/scan && python3 break_chain.py $(CURDIR)/$(SCAN_NETLIST) $(CURDIR)/$(SCAN_BAD_NETLIST) $(SCAN_BAD_CASE)
	@$(SCAN_RUN) fail $(SCAN_BAD_NETLIST) $(SCAN_CHAIN_DIR) $(SCAN_CELL_DIR) $(SCAN_DIR)/flush_bad $(SCAN_THREADS) $(SCAN_BAD_CHAINS)

# ---------------------------------------------------------------- scan enable slew

SCAN_SLEW_REPORT   := tools/scan/enable_slew.tcl
SCAN_SLEW_BAD_CASE := tests/cases/scan/overloaded_leaf.tcl

scan-enable-slew: final
	@test -f $(FINAL_DIR)/dmt.spef || { echo "scan-enable-slew: missing $(FINAL_DIR)/dmt.spef"; exit 1; }
	@DMT_DB=$(FINAL_DB) DMT_SPEF=$(FINAL_DIR)/dmt.spef DMT_CASE= \
	    $(ROUTER_SCRIPT) $(SCAN_SLEW_REPORT) > $(FLOW_DIR)/scan_enable_slew.log 2>&1; status=$$?; \
	    sed -n '/^wires:/,$$p' $(FLOW_DIR)/scan_enable_slew.log; exit $$status

scan-enable-slew-bad: place
	@if DMT_DB=$(PLACED_DB) DMT_SPEF= DMT_CASE=$(SCAN_SLEW_BAD_CASE) \
	    $(ROUTER_SCRIPT) $(SCAN_SLEW_REPORT) > $(FLOW_DIR)/scan_enable_slew_bad.log 2>&1; then \
	    sed -n '/^wires:/,$$p' $(FLOW_DIR)/scan_enable_slew_bad.log; \
	    echo "scan-enable-slew-bad: the report passed an overloaded leaf"; exit 1; \
	fi
	@grep -E "^(overloaded_leaf case|FAIL|PASS)" $(FLOW_DIR)/scan_enable_slew_bad.log
	@grep -q "^FAIL scan_enable_slew .*over 320 ps: [1-9]" $(FLOW_DIR)/scan_enable_slew_bad.log || \
	    { echo "scan-enable-slew-bad: the report failed, but not on slew"; exit 1; }
	@echo "scan-enable-slew-bad: the report failed on the overloaded leaf, as it must"

# One simulation at a time: each takes the four threads.
.NOTPARALLEL: scan-flush scan-flush-bad scan-enable-slew scan-enable-slew-bad

.PHONY: scan-flush scan-flush-bad scan-netlist scan-cells scan-chains scan-enable-slew scan-enable-slew-bad
