Change 1.1: STATUS.idle
=======================

In release 1.0, STATUS.idle reads 1 when no lane holds a ray. A driver that reads idle
before it changes the memory image behind the L1, or before it stops the block's
clock, takes idle to mean that every ray it has sent has its record. In 1.0 that is
not so: rays can still wait in the ingress, the setup queue, the frame registers, the
leaf queue, the secant unit or the egress while idle reads 1, and their records then
come from the new image or come late. Change 1.1 gives idle the meaning the driver
expects. It is made as an ECO on the routed layout of 1.0, so 1.0's RTL, testbench,
flow scripts, limits and views stay as they are, and the change lives in eco/ as
patches and a script.

The rule
--------

A ray is accepted when its ray beat transfers on the request link, and it is done
when its record transfers on the hit link. STATUS.idle reads 1 only while every
accepted ray is done.

* Idle is 0 from three clk cycles after a ray's acceptance until that ray's record
  transfers.
* Idle is 1 within three clk cycles of the transfer of the last outstanding record.
* A register read returns idle as sampled in the clk domain during the access, like
  every status bit (interface, Register port).

Special cases
-------------

================================ =====================================================
Case                             Idle
================================ =====================================================
Ray beat held without its        0. The ray is accepted and the block holds part of
triangle beat                    it. A ray beat sent while a triangle beat is
                                 expected is dropped with ERROR.protocol and changes
                                 nothing. A triangle beat sent while a ray beat is
                                 expected is no ray.
Record held by hit_ready low     0 until the record transfers.
Flush                            No ray is dropped by a flush, so idle still follows
                                 the rays alone. A flush with no ray in the block
                                 leaves idle at 1. A quiet block reads flush_busy 0
                                 and idle 1.
Reset of the clk domain          Every ray in the block is lost without a record,
                                 and idle reads 1 after the reset, with RAYS_IN and
                                 RAYS_OUT at 0.
Reset of the rclk domain alone   No effect. Rays go on in the clk domain, and the
                                 first read after the reset gives the current value.
Counters wrapping                No effect. Idle compares RAYS_IN with RAYS_OUT
                                 modulo 2^32, and far fewer rays than that fit in the
                                 block.
================================ =====================================================

How it is built
---------------

Status sampling stays as it was: one register, status_idle in the register unit,
loaded every clk cycle. Only its next value changes:

* every lane reports idle (as in 1.0), and
* the ingress holds neither a ray beat waiting for its triangle nor a pair waiting for
  setup, and
* RAYS_IN equals RAYS_OUT.

The change adds no flip-flop, so the clock tree and the scan chains stay as they are.
The lane term is implied by the other two, since a ray in a lane has been counted in
and not yet out. We keep it because it costs one gate input and keeps the lanes'
idle registers in use, so no flip-flop leaves the layout either.

The lags line up as follows, with a ray beat taken in cycle a, its pair taken by setup
in cycle p and its record transferred in cycle r:

=================================== ==========================================
Cycle                               What holds the ray in the next value
=================================== ==========================================
a + 1 to p                          the ingress (expected triangle, then pair)
p + 1 until r + 1                   RAYS_IN ahead of RAYS_OUT
=================================== ==========================================

RAYS_OUT steps in cycle r + 2, because its event is registered at the hit link's
input. Idle thus falls in cycle a + 2 and rises in cycle r + 3. When a record
transfers in the same cycle as a new ray beat, the ingress term covers the new ray
from the next cycle on, before RAYS_OUT catches up, so idle never shows 1 in between.

Verification
------------

The testbench keeps its own count of accepted rays and transferred records on the
links, and polls STATUS over the register port throughout every run. Each read is
checked against the cycles in which its sample can have been taken: it must read 0
if a ray was outstanding for more than three cycles across that whole window, and 1
if no ray was outstanding for the three cycles before it. One directed case reads
STATUS while rays wait in the setup queue and the hit link is held, and one puts a
record's transfer and a new ray's acceptance in the same cycle.
