First synthesis: cells by unit and the choice of LANES
======================================================

Run
---

Synthesis of the whole block at SS 0.63 V 100 C with the flow's synthesis script, at
LANES = 1, 2 and 3, 4 threads each, on the RTL of commit b666a50. The counts by unit
come from tools/count_cells.py (runs/synth_count_lanes1.txt, ..._lanes2.txt,
..._lanes3.txt, generated).

Before this run, the first trial synthesis at LANES = 2 (setup unit not yet written,
a stand-in of about 14,000 cells in its place) gave 188,750 cells and 49,482
flip-flops. The lanes (39,400 cells of control and 18,700 of step datapath each), the
secant unit (37,000) and the setup unit (54,600 when written) were then cut down:

=================== ============ ============ ========================================
Unit                Before       After        Change
=================== ============ ============ ========================================
lane control        39,400       27,000       contexts with only the needed read ports;
                                              leaf queue by step; row B read again for
                                              leaves instead of carried
step datapath       17,700       13,100       crossings by slab, culling earlier, fields
                                              stored inverted through registers
secant unit         37,000       15,800       one leaf every 2 cycles on 3 multipliers,
                                              4 adders; folded divider
setup unit          54,600       32,800       one ray every 5 cycles on 5 multipliers,
                                              4 adders, 1 divider
=================== ============ ============ ========================================

Result
------

====== ======== =========== ======= ============ ================================
LANES  Cells    Flip-flops  Macros  Area (um2)   Worst unit
====== ======== =========== ======= ============ ================================
1      111,416  26,019      31      47,161       u_lane 41,081
2      143,011  38,259      38      58,810       u_lane 78,984 (two copies)
3      185,491  50,144      45      71,276       u_lane (three copies)
====== ======== =========== ======= ============ ================================

LANES = 1 comes nearest to the estimate of 82,000 cells and is set as the block's
default. It is 36% over the estimate. Vt mix at LANES = 1: LVT 33.4%, RVT 54.6%, SLVT
12.0% of cells.

Open
----

* The count is 36% over the estimate. The largest parts are the lane's 64 contexts
  (about 12,000 cells with their read ports), the setup unit's FP32 units and the
  secant unit's FP32 adders.
* The final netlist after the tree, repair and hold buffers is expected at 10 to 20%
  more cells, which is beyond the 113,000 cells that a flat sign-off run has fitted on
  this machine. A sign-off run may need fewer threads, and further area work.
