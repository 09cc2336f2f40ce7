Change 1.1: STATUS.idle
=======================

In release 1.0, STATUS.idle reads 1 when no lane holds a ray. A driver that reads idle
before it changes the memory image behind the L1, or before it stops the block's
clock, takes idle to mean that every ray it has sent has its record. In 1.0 that is
not so: rays can still wait in the ingress, the setup queue, the frame registers, the
leaf queue, the secant unit or the egress while idle reads 1, and their records then
come from the new image or come late. Change 1.1 gives idle the meaning the driver
expects. The change is in the RTL and is laid out with the block. The ECO that first
applied it to release 1.0's routed layout is kept in eco/idle with its patches,
script and sign-off configuration, and runs at commit cc4de2c. Its goals, figures and
runs are in the run records (runs, ECO of change 1.1; runs, Whole sign-off runs of
change 1.1).

The rule
--------

A ray is accepted when a ray beat transfers on the request link while the ingress
expects a ray beat, and it is done when its record transfers on the hit link.
STATUS.idle reads 1 only while every accepted ray is done.

* Idle is 0 from the second clk cycle after a ray's acceptance until that ray's record
  transfers.
* Idle is 1 from the third clk cycle after the transfer of the last outstanding record,
  as long as no new ray is accepted.
* A register read returns idle as sampled in the clk domain during the access, like
  every status bit (interface, Register port).

Special cases
-------------

================================ =====================================================
Case                             Idle
================================ =====================================================
Ray beat held without its        0. The ray is accepted and the block holds part of
triangle beat                    it.
Beat of the wrong type           No change. A ray beat sent while a triangle beat is
                                 expected, and a triangle beat sent while a ray beat
                                 is expected, are dropped with ERROR.protocol.
Record held by hit_ready low     0 until the record transfers.
Flush                            No ray is dropped by a flush, so idle still follows
                                 the rays alone. A flush with no ray in the block
                                 leaves idle at 1. A quiet block reads flush_busy 0
                                 and idle 1.
Reset                            rst_n resets both domains. Every ray in the block
                                 is lost without a record, except that a record
                                 offered on the hit link can still transfer at the
                                 first clk edge after rst_n falls. Idle reads 1 after
                                 the reset, with RAYS_IN and RAYS_OUT at 0.
rclk domain held in reset        No effect on idle. The rclk domain stays in reset
                                 alone only while rclk is stopped as rst_n rises, and
                                 the first read after its release samples idle anew.
Counters wrapping                No effect. Idle compares RAYS_IN with RAYS_OUT
                                 modulo 2^32, and at most about 90 rays fit in the
                                 block.
================================ =====================================================

How it is built
---------------

Status sampling stays as it was: one register, status_idle in the register unit,
loaded every clk cycle. Only its next value changes. It is 1 when all of these hold:

* every lane reports idle (lane_idle, as in 1.0),
* the ingress holds neither a ray beat waiting for its triangle (expect_triangle) nor
  a pair waiting for setup (pair_valid, the register, not the transfer),
* the register unit's entry register of the ray-in event (ray_in_pulse) is low, and
* RAYS_IN equals RAYS_OUT plus the entry register of the ray-out event
  (ray_out_pulse), which is the RAYS_OUT counter's next value.

The change adds no flip-flop. The lane term is implied by the others, since a ray in
a lane has been counted in and not yet out. We keep it because it costs one gate input
and keeps the lanes' idle registers in use.

Both events are registered once at the register unit's entry, because they come from
across the block, and the counters step one cycle after that. With a ray beat taken
in cycle a, its triangle beat in cycle t, its pair taken by setup in cycle p and its
record transferred in cycle r, each cycle of the ray's stay is held by one term of the
next value:

=================================== ==========================================
Cycles                              Term that holds the ray
=================================== ==========================================
a + 1 to t                          expect_triangle
t + 1 to p                          pair_valid
p + 1                               ray_in_pulse
p + 2 to r + 1                      RAYS_IN ahead of RAYS_OUT
r + 2                               ray_out_pulse completes the count
=================================== ==========================================

Idle thus falls in cycle a + 2 and rises in cycle r + 3. Comparing with RAYS_OUT's
next value rather than its register is what gains the cycle on the rise: with the
register alone, idle would rise in r + 4. When a record transfers in the same cycle as
a new ray beat, the new ray is held by expect_triangle from the next cycle on, and
idle stays 0.

RAYS_IN counts pairs taken by setup, so a driver must read idle rather than RAYS_IN
minus RAYS_OUT to know that the block is empty (DMT interface, Register port).

Verification
------------

The testbench keeps its own count of accepted rays and transferred records on the
links, and polls STATUS over the register port throughout every run. A read samples
status_idle in the access cycle, which follows the second clk edge after the rclk edge
that first sees reg_req high, since the request crosses a two-flop synchroniser. We
allow that edge or the next. Each read is checked against the cycles in which its
sample can have been taken: it must read 0 if a ray accepted at least two cycles
before was outstanding across that whole window, and 1 if no ray was outstanding
from three cycles before the window to its end. Directed cases read STATUS while rays
wait in the setup queue with the hit link held, with a ray beat held without its
triangle beat, with single rays sent at every offset against a read, and with a
record's transfer and a new ray's acceptance in the same cycle.

Reads near a reset are judged too. A record that transfers at the first clk edge after
rst_n falls is counted, and every other ray in the block is dropped at that edge. A
read whose data has not been taken when rst_n falls is made again by the block once
both domains leave reset, so the testbench takes its access from the third rclk edge
after the release. A read whose access window holds a cycle in reset fails the
testbench. The register unit's own testbench checks the next value in every cycle of
one ray's stay, with ray_held set and with RAYS_IN ahead of RAYS_OUT.

The change's record run of ``make signoff`` at 3f5e512 ran this testbench's twelve
runs on the ECO's patched copy of the RTL in the sign-off bench, gate-level simulation
and mutants checks, and each passed (runs, Whole sign-off runs of change 1.1). The
record run of the new layout (runs, Whole sign-off run of the layout with the reset
holds), ``make signoff`` at d6a94a1, gave ``SIGNOFF PASS dmt: 29 passed`` with
bench 16 of 16, gate-level simulation 24 of 24 and mutants 28 of 30.

CI runs the register unit's own testbench (``make regs-bench``), and runs both idle
checks on a copy of the RTL with tests/cases/idle/before_change.patch applied, which
takes change 1.1 out of the register unit and the ingress, where they must fail.
There ``make idle-bench-bad`` fails 12 of 12 runs on the idle check, and
``make idle-regs-bench-bad`` fails 1 idle check.
