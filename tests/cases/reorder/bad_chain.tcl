# Bad case of the scan reorder's trace (flow/lib/scan_reorder.tcl): after the
# rewiring, flops 10 and 20 of chain 0 trade their scan inputs, so that the
# chain as wired skips ten flops and loops. The trace must stop the clock
# tree stage; the stage passing on this case is a fault of the trace.
#
# Sourced by the reorder where DMT_REORDER_CASE names this file, with the
# clock tree stage run in a folder of its own that holds the placed database
# and its stamps:
#   DMT_REORDER_CASE=tests/cases/reorder/bad_chain.tcl make FLOW_DIR=build/reorder_bad cts
# On the placed design of the first reorder the stage stops with "chain 0
# traces 595 flops, not the 605 as ordered".

set bad_chain [lindex $new_chains 0]
set first_si  [[lindex $bad_chain 10] findITerm SI]
set second_si [[lindex $bad_chain 20] findITerm SI]
set first_net  [$first_si getNet]
set second_net [$second_si getNet]
$first_si disconnect
$second_si disconnect
$first_si connect $second_net
$second_si connect $first_net
puts "bad case: chain 0 flops 10 and 20 trade their scan inputs"
