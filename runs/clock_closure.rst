Clock tree of the frame lookahead layout
========================================

Cause
-----

The frame lookahead took the block from 26,502 to 37,177 flip-flops, and its layout
missed both clock targets. On the routed layout of 16b3362 the latest clk pins came up
to 406 ps after the port at SS, against 380. Two causes showed in the clock report's
groups and in the paths to the latest pins:

* The trunk weighed each tap's loads by the clock pins on a clock gate's output and
  counted a further gate below it as one pin. The setup unit's pipeline gate drives the
  inferred gates of its registers, so one tap held 2,554 clock pins more than its
  weight, and its tree grew a level deeper.
* Placement puts a clock gate by its enable logic. A lane stage's gate clocks flops
  along the whole data path (from x = 66 to 300 um for stage 2), so the tree builder
  ran branches from the tap out to the gate and back again.

Fixes
-----

Each fix went into the flow and the whole flow ran again (``make THREADS=4 gds`` in a
clean clone).

============ ====================================================================
Commit       Change
============ ====================================================================
3da98b9      Trunk weights count every clock pin below a gate, through nested
             gates. A clock gate whose sinks spread over 60 um is cut in two
             across its wider side, the far half goes to a copy on the same clock,
             enable and test enable, and each copy stands at its sinks' centroid
             (69 gates, 84 copies).
7fb306e      ECO stage: the tree builder's BUFx24 at the clk port goes, since it
             only drove the trunk's first BUFx24 a micron away (25 ps on every
             pin). Then up to four rounds delay the clk pins that lie more than
             52 ps before the latest at SS, by a BUFx6f at their driver's clock
             input, or at the early pins themselves where the driver also clocks
             late pins.
58e740d      Scan chain tracer: the routed netlist joins a repair inverter's net to
             scan_out[59] by an assign, which the tracer skipped, so chain 59
             reached nothing. An assign now leads to its port.
f94daa8      Each copied gate and each gate that was cut takes the nearest leaf
             net of the scan_en tree. The copies had kept their gate's leaf net,
             which then ran across the die.
============ ====================================================================

The tree builder had balanced the small copied groups on estimated wires, and they came
out about 25 ps early on extracted ones, so the balance is done on the routed database,
where the extraction is the one that the clock report reads.

Results
-------

Clock report (``make clock-report``) on each routed layout, SS and FF, over the 37,148
flop and SRAM clock pins of clk:

=============================== ============ ============ ============ ============
Figure                          3da98b9      7fb306e      f94daa8      Target
=============================== ============ ============ ============ ============
insertion, SS                   316.3 to     308.4 to     315.0 to     at most 380
                                381.4 ps     360.0 ps     366.0 ps
skew, SS                        65.1 ps      51.9 ps      51.0 ps      at most 60
insertion, FF (latest)          271.5 ps     257.1 ps     264.2 ps     at most 380
skew, FF                        49.0 ps      47.8 ps      41.2 ps      at most 60
scan enable slew, SS (worst)    --           529.6 ps     237.6 ps     at most 320
clock balance buffers           --           108          1
hold buffers (area)             9,849        9,897        11,170
                                (2.42%)      (2.43%)      (2.79%)
setup at SS, final stage        +10.9 ps     +9.7 ps      +2.2 ps
hold at FF, final stage         +10.1 ps     +9.7 ps      +10.1 ps
=============================== ============ ============ ============ ============

On 7fb306e the check's bad cases and every other own check passed except the scan
flush, which could not trace chain 59, and the scan enable slew (33 pins over 320 ps at
the copied stage gates' SE). On f94daa8 every own check of ``make signoff`` passes,
with its bad cases (check-floorplan, scan flush, scan enable slew, scan reorder, clock
report, trunk, Vt, lane stages, hand-off check and review).

With the test enables on leaf nets near the gates, the first balance round found the
earliest pin 57 ps before the latest, so one buffer took it to 51 ps. The setup margin
at SS fell from +9.7 to +2.2 ps in the flow's own extraction, and the ECO stage
repaired it from -7.7 ps. Sign-off's timing on this layout is in the whole run's
record.

Not done
--------

The balance measures latency at SS only. At FF the skew is 41.2 ps and not balanced on
its own. The clock report's skew counts flop and SRAM clock pins, and a clock gate's
own clock pin is no sink there.
