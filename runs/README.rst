Runs
====

One row for each run that decided something. Slack is the worst at SS 0.63 V 100 C in
functional mode; "ideal" means before the clock tree. Cells are placed cells with taps
and buffers, or synthesized cells where the run stopped at synthesis. Area is the
standard-cell area in um2, without the macros (31,391.7 um2 at LANES = 1); "--" where
the run's record does not give it. Overflow is the router's own count of global-route
edges whose usage passes their full capacity. Cut edges count the edges whose usage
passes the capacity less the 10% that the router holds back for detailed routing; the
router reports free tracks on every one of them.

========================= ============ ======= ========== ========== ====== ======== ====== ===== ========== ========== ========================
Run                       Stage        LANES   WNS (ps)   TNS (ps)   Hold   Overflow Cut    DRC   Cells      Area (um2) Record
                                                                     (ps)            edges
========================= ============ ======= ========== ========== ====== ======== ====== ===== ========== ========== ========================
trial synthesis           synthesis    2       --         --         --     --       --     --    188,750    --         synthesis_size.rst
first synthesis           synthesis    1, 2, 3 --         --         --     --       --     --    111,416    15,769     synthesis_size.rst
                                                                                                  (LANES 1)  (LANES 1)
placement, 2 lanes        placement    2       -366.2     -65,590    --     --       --     --    229,295    --         placement_first.rst
                                               (ideal)
placement, 1 lane         placement    1       +16.6      0          --     0        --     --    139,495    --         placement_first.rst
                                               (ideal)
scan swap fixed           placement    1       +11.7      0          --     0        --     --    131,879    --         placement_first.rst
                                               (ideal)
clock tree                clock tree   1       +29.0      0          +7.9   --       --     --    --         --         route_first.rst
                                               (SS)                  (FF)
routed                    GDS          1       +12.5      0          +2.9   0        314    1,302 143,771    21,349     route_first.rst
                                               (SS)                  (FF)
clean route               GDS          1       +12.1      0          +4.4   0        745    0     150,264    --         route_drc.rst
                                               (SS)                  (FF)
whole sign-off, first     sign-off     1       +19.7      0          +2.4   --       --     --    143,771    21,349     signoff_first.rst
layout (partial)                               (SS)                  (FF)
scan enable tree, scan    GDS          1       +8.9       0          +6.7   0        526    0     136,620    21,107     scan_reorder.rst
reorder (b1d4bd0)                              (SS)                  (FF)
whole sign-off, routed    sign-off     1       +21.0      0          +5.8   --       --     0     136,620    21,107     signoff_routed.rst,
layout (b1d4bd0)                               (SS)                  (FF)                                               signoff.csv
designed clock trunk      GDS          1       +9.2       0          +0.4   --       622    0     135,548    --         clock_trunk.rst
(3f85a3f)                                      (SS)                  (FF)
slack, clocks and         sign-off     1       +19.8      0          +1.7   --       --     --    135,548    --         clock_trunk.rst
electrical (3f85a3f)                           (SS)                  (FF)
power grid, M7 at 5.4 um  GDS          1       +10.7      0          +0.4   --       982    0     132,702    --         power_grid.rst
(25a3ad9)                                      (SS)                  (FF)
power grid, bank channels GDS          1       -4.3       -11.8      +5.8   --       696    0     134,794    --         power_grid.rst
at 2.7 um (8954345)                            (SS)                  (FF)
throughput attempt 1      synthesis    1       --         --         --     --       --     --    111,687    --         throughput_attempt_1.rst
(64b5cb5)
throughput attempts 1     placement    1       +38.8      0          --     0        --     --    137,497    --         throughput_attempt_2.rst
and 2 (0700df1)                                (ideal)
review fix T1 (487a3d0),  placement    1       +40.9      0          --     0        --     --    146,986    --         throughput_attempt_2.rst
no inferred clock gates                        (ideal)
clock gates in every      placement    1       +42.6      0          --     0        --     --    139,517    --         throughput_attempt_2.rst
build (bb04337)                                (ideal)
throughput attempt 3,     synthesis    1       --         --         --     --       --     --    159,343    --         throughput_attempt_3.rst
reverted (420ebcf)
throughput function       sign-off     1       --         --         --     --       --     --    --         --         throughput_attempt_2.rst
checks (487a3d0 to        (--only)
c2646f1)
integration, grid of      GDS          1       -3.2       --         +6.0   --       954    496   137,811    21,213.6   closure_integrated.rst
25a3ad9 (07d8fb8, A)                           (SS)                  (FF)
integration, grid before  GDS          1       +7.2       0          +6.0   --       --     0     133,239    --         closure_integrated.rst
(07d8fb8, B)                                   (SS)                  (FF)
integration, grid of      GDS          1       +13.7      0          +6.7   --       662    0     136,283    21,130.1   closure_integrated.rst
309be49 (1601927, G, H)                        (SS)                  (FF)
ECO, ports' hold margin   GDS          1       +13.7      0          +10.1  --       662    0     136,797    21,160.0   closure_integrated.rst
(bedd3c1, I)                                   (SS)                  (FF)
whole sign-off of the     sign-off     1       +20.6      0          +9.2   0        662    0     137,238    21,179.3   signoff_final.rst,
signed-off layout                              (SS)                  (FF)                                               signoff.csv
(79282b1, make signoff)
frame lookahead,          placement    1       +14.3      0          --     0        --     --    169,037    27,070.2   frame_lookahead.rst
placement (16b3362)                            (ideal)
frame lookahead, routed   GDS          1       +9.0       --         +10.0  --       --     0     173,843    --         frame_lookahead.rst
(16b3362)                                      (SS)                  (FF)
clock gates at their      GDS          1       +10.9      0          +10.1  --       --     0     174,668    28,235.5   clock_closure.rst
sinks (3da98b9)                                (SS)                  (FF)
clock balance in the ECO  GDS          1       +9.7       0          +9.7   --       --     0     174,823    28,253.6   clock_closure.rst
(7fb306e)                                      (SS)                  (FF)
test enables at the       GDS          1       +2.2       0          +10.1  --       --     0     176,028    28,310.6   clock_closure.rst
copies (f94daa8)                               (SS)                  (FF)
sign-off slack, clocks,   sign-off     1       -6.1       -6.1       +8.3   --       --     --    176,028    28,310.6   clock_closure.rst
electrical (f94daa8)      (--only)             (SS)                  (FF)
ports' setup margin in    GDS          1       +2.2       0          +10.1  --       --     0     176,028    28,310.6   clock_closure.rst
the ECO (de2e75e)                              (SS)                  (FF)
sign-off checks, --only   sign-off     1       +11.2      0          +8.3   --       --     --    176,028    28,310.6   signoff_frames.rst
(39dd81c)                 (--only)             (SS)                  (FF)
whole sign-off, clocks    sign-off     1       +11.2      0          +8.3   --       --     0     176,028    28,310.6   signoff_whole.rst
fails (7a52248)                                (SS)                  (FF)
whole sign-off, signed    sign-off     1       +11.2      0          +8.3   --       --     0     176,028    28,310.6   signoff_whole.rst,
off (98df420, make                             (SS)                  (FF)                                               signoff.csv
signoff)
release 1.0 (1f62f9e,     sign-off     1       +11.2      0          +8.3   --       --     0     176,028    28,310.6   release_1.0.rst
make signoff RELEASE=1)                        (SS)                  (FF)
change 1.1 ECO on 1.0's   GDS          1       +2.8       --         +10.1  --       --     0     176,227    28,329.1   eco_idle.rst
layout (d862d5a)                               (SS)                  (FF)
change 1.1 ECO, second    GDS          1       +3.1       --         +10.1  --       --     0     176,215    28,327.8   eco_idle.rst
form, run 23 (344bc14)                         (SS)                  (FF)
change 1.1 record run A   sign-off     1       --         --         --     --       --     --    176,215    28,327.8   signoff_idle.rst
(f128a3f): grid fails
change 1.1 record run B   sign-off     1       +11.8      0          +8.3   --       --     0     176,215    28,327.8   signoff_idle.rst,
(3f5e512, make signoff)                        (SS)                  (FF)                                               signoff.csv
reset holds, layout L1    GDS          1       +0.7       --         +10.0  --       --     0     173,019    28,113.0   signoff_reset.rst
(384017f): 7 rings                             (SS)                  (FF)
rings routed again, L2    GDS          1       +0.8       --         +10.0  --       --     0     173,019    28,113.0   signoff_reset.rst
(a7f1e65): SE slew 374 ps                      (SS)                  (FF)
far SE pins to nearest    GDS          1       +10.5      --         +10.1  --       --     0     172,836    28,125.3   signoff_reset.rst
leaf, L3: SE 1.8 ns                            (SS)                  (FF)
new SE leaves before the  GDS          1       +1.9       --         +10.1  --       --     0     178,858    28,759.4   signoff_reset.rst
tree, L4: 380.4 ps                             (SS)                  (FF)
far SE buffers at the     GDS          1       +1.1       --         +10.0  --       --     0     173,466    28,178.2   signoff_reset.rst
pins, L5: skew 65.8 ps                         (SS)                  (FF)
far SE buffers midway,    GDS          1       +0.8       --         +10.0  --       --     0     173,777    28,219.4   signoff_reset.rst
L6 (d6a94a1)                                   (SS)                  (FF)
record run of L6          sign-off     1       +8.7       0          +7.9   --       --     0     174,237    28,239.5   signoff_reset.rst,
(d6a94a1, make signoff)                        (SS)                  (FF)                                               signoff.csv
release 1.1 (d52989d,     sign-off     1       +8.7       0          +7.9   --       --     0     174,237    28,239.5   release_1.1.rst
make signoff RELEASE=1)                        (SS)                  (FF)
========================= ============ ======= ========== ========== ====== ======== ====== ===== ========== ========== ========================

The throughput attempts' rows are records of measured attempts on their own commits;
the signed-off RTL holds none of them (specification, Throughput).

Bench runs that decided something:

========================= ============================================================ ========================
Run                       Result                                                       Record
========================= ============================================================ ========================
starve, before and after  no ray starves on either design; after a0daa84 the way hints forward_progress.rst
(686bc9f, a0daa84)        of one set's outstanding requests differ, and every ray of
                          every run is within the forward-progress bound
throughput losses         workload: 64.3% of lane 0's turns find no ray from the setup throughput_losses.rst
(686bc9f; signed-off RTL) unit (0.0617 rays a cycle, 5.65 of 64 contexts hold a ray);
                          steady: the lane's own squashes take 12.3% (row B 5.7%, leaf
                          queue 5.3%, t_best write 1.3%); the same counts on the
                          signed-off RTL
bound review, limitdrop,  every ray of every run within the corrected bound (139,460    forward_progress.rst
synthesis (3d9ae80)       cycles in starve); STEP_LIMIT lowered while contexts wait:
                          296 L1 requests after the write, all records within the
                          bound; synthesis 113,056 cells, estimate 72 ps short
========================= ============================================================ ========================

runs/signoff.csv holds, under dmt, the figures of the whole sign-off run of ``make
signoff`` at d6a94a1, which the sign-off command wrote (``signoff run signoff/dmt.toml
--record``); a release run compares its own figures with them, and release 1.1's run
at d52989d found all 28 equal. Release 1.0's rows, from the run of 98df420, stay in its
commit, where its release run found all 28 equal. The
rows under dmt_idle are those of change 1.1's ECO record run at 3f5e512.
