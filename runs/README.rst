Runs
====

One row for each run that decided something. Slack is the worst at SS 0.63 V 100 C in
functional mode; "ideal" means before the clock tree. Cells are placed cells with taps
and buffers, or synthesized cells where the run stopped at synthesis. Overflow counts
global-route edges over the capacity less the 10% that the router holds back; the
router reports free tracks on all of them.

========================= ============ ========= ========== ============ ===== ========= ===== ========== ========================
Run                       Stage        LANES     WNS (ps)   TNS (ps)     Hold  Overflow  DRC   Cells      Record
========================= ============ ========= ========== ============ ===== ========= ===== ========== ========================
trial synthesis           synthesis    2         --         --           --    --        --    188,750    synthesis_size.rst
first synthesis           synthesis    1, 2, 3   --         --           --    --        --    111,416    synthesis_size.rst
                                                                                               (LANES 1)
placement, 2 lanes        placement    2         -366.2     -65,590      --    --        --    229,295    placement_first.rst
                                                 (ideal)
placement, 1 lane         placement    1         +16.6      0            --    0         --    139,495    placement_first.rst
                                                 (ideal)
scan swap fixed           placement    1         +11.7      0            --    0         --    131,879    placement_first.rst
                                                 (ideal)
clock tree                clock tree   1         +29.0      0            +7.9  --        --    --         route_first.rst
                                                 (SS)                    (FF)
routed                    GDS          1         +12.5      0            +2.9  314 edges 1,302 143,771    route_first.rst
                                                 (SS)                    (FF)
clean route               GDS          1         +12.1      0            +4.4  745 edges 0     150,264    route_drc.rst
                                                 (SS)                    (FF)
whole sign-off, first     sign-off     1         +19.7      0            +2.4  --        --    143,771    signoff_first.rst
layout (partial)                                 (SS)                    (FF)
scan enable tree, scan    GDS          1         +8.9       0            +6.7  526 edges 0     136,620    scan_reorder.rst
reorder (b1d4bd0)                                (SS)                    (FF)
whole sign-off, routed    sign-off     1         +21.0      0            +5.8  --        0     136,620    signoff_routed.rst,
layout (b1d4bd0)                                 (SS)                    (FF)                             signoff.csv
throughput losses         bench        1         --         --           --    --        --    --         throughput_losses.rst
(686bc9f)
throughput attempt 1      synthesis    1         --         --           --    --        --    111,687    throughput_attempt_1.rst
(64b5cb5)
throughput attempts 1     placement    1         +38.8      0            --    0         --    137,497    throughput_attempt_2.rst
and 2 (0700df1)                                  (ideal)
review fix T1 (487a3d0),  placement    1         +40.9      0            --    0         --    146,986    throughput_attempt_2.rst
no inferred clock gates                          (ideal)
clock gates in every      placement    1         +42.6      0            --    0         --    139,517    throughput_attempt_2.rst
build (bb04337)                                  (ideal)
throughput attempt 3,     synthesis    1         --         --           --    --        --    159,343    throughput_attempt_3.rst
reverted (420ebcf)
function checks           sign-off     1         --         --           --    --        --    --         throughput_attempt_2.rst
(487a3d0 to c2646f1)      (--only)
========================= ============ ========= ========== ============ ===== ========= ===== ========== ========================

runs/signoff.csv holds the figures of the whole sign-off run on the routed layout of
b1d4bd0; the sign-off command wrote it (``signoff run signoff/dmt.toml --record``), and
a later run compares its own figures with it.
