
# ---------------------------------------------------------------- ECO cone

# For the synthesis of the ECO's cone alone. At the clock's 952 ps synthesis
# built status_idle's cone 22 gates deep from ray_out_pulse, 166 um away, and
# the placed path missed by 413 ps; at 350 ps it is 14 gates deep for 9 cells
# more.
set_max_delay 350 -to [get_cells u_regs/status_idle*]
