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
include tools/equiv.mk
