DMT specification
=================

The DMT block finds where a ray meets a displaced micro-triangle patch. A patch is a
base triangle with a 64-byte displacement block that subdivides it three times into
64 flat micro-triangles. The block moves each ray into the triangle's local frame
once, then bisects the patch in integer arithmetic: every step takes one node off the
ray's stack, bounds its four children and keeps those that the ray can reach. The
children at the last level are leaves, which a shared unit intersects in FP32.

The ports, the beat and record formats and the registers are in the interface
document (DMT interface). This document gives the arithmetic, the units and their
timing, the memories, and the physical plan.

Units
-----

============ ====== =====================================================================
Unit         Count  Function
============ ====== =====================================================================
dmt_ingress  1      takes the two request beats, checks their types, holds the pair
dmt_setup    1      queue of ten rays, local frame on frame units of its own, per-ray
                    coefficients in FP32, one ray every 5 cycles; picks the lane
dmt_lane     LANES  64 contexts, 13 issue slots, one bisection step issued per cycle
dmt_xbar     1      lanes-by-banks request crossbar and banks-by-lanes return crossbar
dmt_bank     4      one-cycle read: data and tag macros, tag compare, way select
dmt_miss     1      16-entry miss table, way reservations and waits, L1 requests and
                    responses, fills, flush sequence
dmt_secant   1      intersects a leaf in FP32, one leaf every 2 cycles
dmt_egress   1      sends records on the hit link through a skid buffer
dmt_regs     1      register port on rclk, crossing into clk, registers and counters
============ ====== =====================================================================

Floating point
--------------

Every FP32 operation named here is an IEEE 754 binary32 operation with rounding to
nearest even, applied in the order written. Subnormal operands are read as zero of
the same sign, and a result that IEEE rounding makes subnormal is replaced by zero of
the same sign. A NaN result is 0x7FC00000. fmul, fadd, fsub and fdiv name the four
operations. x * 8 and x * 0.125 are fmul by the constant.

Local frame
-----------

The setup unit computes the frame of a triangle once and keeps it for the following
triangle beats with the same p0, p1, p2 and n (bits [447:64] equal), as Setup queue and
frame units describes.

::

    e1 = p1 - p0                      (three fsub)
    e2 = p2 - p0
    cu = e2 x n                       cross product: (a.y*b.z - a.z*b.y,
    cv = n x e1                                       a.z*b.x - a.x*b.z,
    ch = e1 x e2                                      a.x*b.y - a.y*b.x)
    det = (e1.x*cu.x + e1.y*cu.y) + e1.z*cu.z
    inv = fdiv(1, det)
    ru = cu * inv, rv = cv * inv, rh = ch * inv      (each component)

The triangle is degenerate when det is zero, or when any component of ru, rv or rh is
not finite. Each ray then gets status degenerate and no hit.

For each ray, with w = o - p0 (three fsub) and dot(r, x) = (r.x*x.x + r.y*x.y) +
r.z*x.z:

::

    ou = dot(ru, w)   ov = dot(rv, w)   oh = dot(rh, w)
    du = dot(ru, d)   dv = dot(rv, d)   dh = dot(rh, d)
    os = ou + ov      ds = du + dv

u and v are barycentric coordinates on the base triangle, s = u + v, and h is the
height in height steps. A grid coordinate is eight times u or v: the level-3 grid has
vertices at integer x = 8u, y = 8v.

Setup queue and frame units
---------------------------

The ray schedule takes a ray every 5 cycles, and a frame takes 43 cycles of dependent
FP32 operations. So that no frame stands in the ray schedule, rays wait in a queue of
ten ahead of it, and each new triangle's frame is computed on frame units of their own
while the rays of the triangles before it still enter.

Entry. The ingress offers a pair. In the cycle after the pair appears, the queue has
compared its triangle (bits [447:64]) with the newest triangle that it took. A pair on
the newest triangle takes that triangle's tag. Any other pair needs a free tag and a
free frame engine; it takes the tag, starts its frame and becomes the newest triangle.
A pair waits while the queue holds ten rays, or while no tag or no engine is free. The
entry decisions are registered, so the ingress's ready sees a few gates after
flip-flops. With the two beats, the compare cycle and the entry, the ingress gives a
pair every 3 cycles at most, faster than the schedule takes rays.

Tags. There are three frame registers, tags 0 to 2. A tag is free when no queued ray
holds it and it is not the newest triangle's, so the newest frame stays for the next
pair on the same triangle, as a one-frame cache would. A ray copies its frame (ru, rv,
rh and p0) into the schedule's step registers as it enters, so a frame register is
free as soon as its last ray has entered. The three registers hold the frame whose rays
enter, the next one, and the one being computed.

Frame units. Two engines, each with one multiplier and one adder, share one reciprocal
unit, which takes an operand every cycle. An engine works through the operations of
Local frame in their order on a fixed schedule of 42 cycles, and its frame register is
done 43 cycles after the start. A free-running toggle lets engine 0 start only on even
cycles and engine 1 only on odd ones, and an engine's reciprocal issue falls 21 cycles
after its start, in a cycle of the other engine's parity, so the two never issue it in
the same cycle. Together they take a new frame every 21 cycles.

Head. The oldest queued ray enters at the end of a 5-cycle step once its frame register
is done and the schedule runs. A degenerate frame gives each of its rays status
degenerate, as in Local frame. Finished rays leave the schedule into four waiting rows,
oldest first, from which the lanes take them in rotation and the record port takes the
others. The schedule stops only while every waiting row and the output register hold a
ray, so a burst of free issue slots in a lane finds rays ready.

Reset of the clk domain empties the queue and the waiting rows, frees every tag and
stops both engines; a flush leaves them alone, since a frame depends on the triangle
beat alone.

Sizes. A pair on a new triangle that enters behind q - 1 queued rays finds 5(q - 1)
cycles of entries ahead of it, and its frame is done 43 cycles after its start, which
follows the pair's arrival by the compare cycle. With q = 10 that is 45 cycles against
44, so a full queue hides the frame; with q = 8 the head waits for it. The loss bench
on the workload run measured, for the depths of the queue, the waiting rows and the
lane's leaf queue (make losses; runs, Frame lookahead):

============ ============= ========== =========================== ===================
Queue        Waiting rows  Leaf queue Workload steps a lane-cycle Setup, rays a cycle
============ ============= ========== =========================== ===================
10           1             4          0.8719                      0.1573
10           1             8          0.8906                      0.1594
10           2             4          0.8981                      --
10           4             4          0.9067                      --
10           2             6          0.9086                      --
10           2             8          0.9127                      0.1634
10           4             8          0.9189                      --
8            2             8          0.8980                      0.1605
8            4             6          0.9090                      0.1632
10           4             6          0.9202                      0.1650
============ ============= ========== =========================== ===================

One waiting row is the former skid register. The RTL holds a queue of ten, four waiting rows and a leaf queue of six entries.

Crossing coefficients
---------------------

For each axis q in u, v, s and h the ray crosses the plane q = c at
t = (c - oq) / dq. Grid lines sit at q = k/8 for integer k, heights at h = k:

::

    edge axis q in {u, v, s}:  r = fdiv(1, dq)   A = r * 0.125   B = -(oq * r)
    height axis h:             r = fdiv(1, dh)   A = r           B = -(oh * r)

so that the plane at grid index k is crossed at t = k A + B.

An axis whose dq is zero (+0 or -0) has no coefficients. It is marked in the zero
mask, and its B field holds the side-test position instead:

::

    edge axis:   p = oq * 8,  pos = floor(p) clamped to [-16, 16]
    height axis: p = oh,      pos = floor(p) clamped to [-8192, 8191]
    exact = (p is an integer)

The setup unit classifies each ray in this order, and the first condition that holds
gives its status:

1. bad_ray: the ray-beat conditions of the interface document.
2. degenerate: the triangle's frame is degenerate.
3. bad_ray: du, dv and dh are all zero.
4. range: any of ou, ov, oh, os, du, dv, dh, ds, or any A or B of a non-zero axis, is
   not finite, or E (below) exceeds 127.

Such rays never enter a lane. For an axis in the zero mask, its a field is zero, and
an infinite side-test position clamps to the bound of its sign with exact = 0.

Block floating point
--------------------

A ray's coefficients share one exponent E. For a finite non-zero x let ex(x) be the
unbiased exponent, so 2^ex(x) <= abs(x) < 2^(ex(x)+1); ex(0) is minus infinity. Over
the non-zero axes:

::

    E = max( ex(B_q), ex(A_q) + 3 for edge axes, ex(A_h) + 12 )

so that abs(B), abs(8 A) on edges and abs(4096 A_h) all stay below 2^(E+1). When no
non-zero axis has a non-zero A or B, E is -128. All t values
of the ray are integers in units of 2^(E-24):

==================== ====== ======= ===========================================
Value                Width  Signed  Rule
==================== ====== ======= ===========================================
a_u, a_v, a_s        23     yes     floor(A * 2^(24-E))
a_h                  14     yes     floor(A_h * 2^(24-E))
b_u, b_v, b_s, b_h   26     yes     floor(B * 2^(24-E))
crossings, t values  28     yes     sums below
t_min (fixed)        28     yes     floor(t_min * 2^(24-E)), saturated
t_max, t_best        28     yes     ceil(t * 2^(24-E)), saturated to 2^27 - 1
==================== ====== ======= ===========================================

E is kept as an 8-bit signed number. Since A and B are rounded down, the exact product
for a grid index k lies in a known range. For index k:

::

    base = k * a + b
    lo   = base + min(k, 0)
    hi   = base + max(k, 0) + 1

lo is at most, and hi at least, the crossing k A + B in these units.

Displacement block
------------------

The block is one 64-byte line. It holds 45 fields of 11 bits, one for each vertex of
the level-3 grid, and a 17-bit header.

* Vertex (x, y), with x, y >= 0 and x + y <= 8, owns slot n = 9y - y(y-1)/2 + x,
  bits [11n+10 : 11n].
* The corners (0,0), (8,0) and (0,8), slots 0, 8 and 44, hold unsigned heights.
  Every other slot holds a signed correction.
* Header bits [498:495] hold e2 and bits [502:499] hold e3; bits [511:503] are zero.
  Every correction of a level-2 vertex lies within 2^e2 - 1 in magnitude, and of a
  level-3 vertex within 2^e3 - 1. Values of e above 11 are read as 11.

A vertex first appears at level L when it is the midpoint of an edge of a level L-1
node. Its height is

::

    h(m) = clamp( ((h(a) + h(b)) >> 1) + correction(m), 0, 2047 )

where a and b are the ends of that edge, the sum is 12 bits unsigned, and the
correction is sign-extended. Level-1 vertices have corrections too. A leaf is flat
between its three corner heights.

Subdivision
-----------

A node is an up or down triangle given by its anchor (i, j) and its size n = 8 >> L in
grid units.

========= ========================== ==========================================
Kind      Corners c0, c1, c2         Region (slabs)
========= ========================== ==========================================
up        (i,j), (i+n,j), (i,j+n)    x in [i, i+n], y in [j, j+n], s in [i+j, i+j+n]
down      (i,j), (i-n,j), (i,j-n)    x in [i-n, i], y in [j-n, j], s in [i+j-n, i+j]
========= ========================== ==========================================

Here s = x + y. The root is the up node at (0, 0) with n = 8. With m01, m12 and m20 the
midpoints of the edges c0-c1, c1-c2 and c2-c0, a node's children are:

===== ===================== ==============================
Child Corners               Kind
===== ===================== ==============================
0     c0, m01, m20          same as the parent, anchor c0
1     m01, c1, m12          same, anchor m01
2     m20, m12, c2          same, anchor m20
3     m12, m20, m01         opposite, anchor m12
===== ===================== ==============================

A node's path holds the child numbers from the root, two bits a level, the level-1
child in the highest used bits: path[5:4] at level 1, path[5:2] at level 2, the full
path for a leaf. Unused low bits are zero. The leaf number in a record is the leaf's
path.

Each child's height shell is the minimum and maximum of its three corner heights,
widened by W on each side: W = C2 + C3 for a level-1 child, C3 for a level-2 child and
0 for a leaf, with C2 = 2^e2 - 1 and C3 = 2^e3 - 1. Since every height is clamped to
[0, 2047], the widened bounds are clamped to that range too, and a shell index k is
an 11-bit unsigned number.

A step
------

A step takes a node with its interval start t_near and the ray's current t_best in
fixed point. For the root step, corners come from the block, t_near is t_min and no
stack entry is read.

1. Decode the three midpoint heights.
2. For each edge axis, the node's three grid lines (for an up node i, i+n/2, i+n on
   x; j, j+n/2, j+n on y; i+j, i+j+n/2, i+j+n on s; the mirror for a down node) give
   lo and hi with their indices.
3. For each child, each edge slab [k1, k2] gives near = min(lo(k1), lo(k2)) and
   far = max(hi(k1), hi(k2)). The height slab uses the shell bounds as k on the h
   axis the same way.
4. An axis in the zero mask gives no crossing. Its side test passes when the slab
   [k1, k2] holds the position: pos >= k1, and pos < k2 or (pos = k2 and exact).
   A child that fails a side test is culled.
5. A child's interval is [max(t_near, every near), min(t_best, every far)]. It
   survives when start <= end.
6. Survivors are ordered by start, ties by lower child number.
7. Leaves (children of a level-2 node) go to the leaf queue. Other survivors are
   pushed: the farthest first, so the nearest is on top. Each pushed entry stores
   its start rounded down to the stacked float.

The stacked float of a value t >= 0 below 2^27 has a 5-bit exponent e in bits [22:18]
and an 18-bit mantissa f in bits [17:0]. e = 0 holds t = f exactly. For e > 0 it holds (2^18 + f) << (e - 1).
Encoding rounds down.

The stack holds eight entries and never overflows. A root step pushes at most four
level-1 nodes. The next step pops one of them and pushes at most four level-2 nodes,
so seven entries are in use. Steps on level-2 nodes push nothing, and a later level-1
step starts from at most two waiting siblings. A lane assertion checks the bound on
every commit, so no drop and restart path is built.

When the stack is empty after a commit, the ray ends once its leaves are back.

Each committed step counts one. A step that misses the cache does not commit and is
not counted. A commit whose count is at or above STEP_LIMIT is the ray's last: the ray
takes no more steps, and ends with status step_limit once its outstanding leaves are
back. The comparison is made at every commit with the value in force, so a write that
lowers STEP_LIMIT below a ray's count ends that ray at its next committed step. A
commit that reaches the limit and also empties the stack ends the ray with status
done, since nothing was left unvisited.

Leaf intersection
-----------------

Within a leaf the surface is a plane, so the height difference along the ray is
affine in t, and a secant through any two points of it lands on its root. The secant
unit computes that root in closed form.

For a leaf with corners c0, c1, c2 (heights H0, H1, H2) and c0 = (x0, y0):

::

    up leaf:    gx = H1 - H0   gy = H2 - H0
    down leaf:  gx = H0 - H1   gy = H0 - H2
    g0 = H0 - gx*x0 - gy*y0                  (integers, exact in FP32)

    px = ou * 8   py = ov * 8   qx = du * 8   qy = dv * 8
    F0 = (oh - g0) - (gx*px + gy*py)
    F1 = dh - (gx*qx + gy*qy)
    t  = fdiv(F0, F1), negated

F1 = 0 (a ray parallel to the leaf, coplanar or not) gives no hit. A negative zero t
becomes +0. Then

::

    x = px + t*qx    y = py + t*qy    s = x + y

The hit is accepted by the secant unit when t, x, y and s are finite, t >= t_min, and
the point is inside the leaf. Each grid line belongs to one side:

* up leaf at (i, j): x >= i, y >= j, s <= i + j + 1
* down leaf at (i, j): x < i, y < j, s > i + j - 1

so that every point of the closed base triangle off the grid vertices lies in exactly
one leaf. A grid vertex lies in two or three up leaves, and the tie rule below keeps the
lower leaf number. The result's u and v are x * 0.125 and y * 0.125.

The lane takes an accepted hit when the ray has no hit yet and t <= t_best, or when
t < t_best, or when t = t_best and its leaf number is lower.

A leaf's result reaches t_best some 30 cycles after the step that sent the leaf, so the
block culls with an older t_best than a sequential walk does. A ray can therefore take
more steps in the block than in the reference model's sequential walk, never fewer, and
STEPS counts the block's own steps. The record does not depend on it. t_best starts at t_max.
The culling bound in fixed point is ceil(t_best * 2^(24-E)).

The bracket that the step computed for a leaf is used only to cull it. A hit outside
the leaf's own region is never accepted, even where rounding of the coefficients
lets the leaf survive.

Known limits of the arithmetic
------------------------------

* Culling is conservative with respect to A and B as setup rounded them, not with
  respect to exact arithmetic. A hit within a few FP32 rounding steps of a leaf's
  edge can be lost where the ray crosses that edge.
* Two neighbouring leaves compute their t separately, so a ray through their shared
  edge can fall outside both by rounding.
* Where several hits lie within one fixed-point step of each other, the culling
  bound can remove a leaf in one order of results and not in another. Tests keep
  hits apart by more than that.

Contexts and issue slots
------------------------

A lane holds 64 contexts, one ray each, and a ring of 13 issue slots. Slot k issues in
the cycles where a free-running counter modulo 13, common to all lanes, equals k. A
context that holds a slot issues one step in each turn of the ring, so a ray that hits
the cache steps exactly every 13 cycles, and 13 such rays give one step every cycle.

=========== =============================================================================
State       Meaning
=========== =============================================================================
free        no ray
ready       waiting for a slot
resident    holds a slot and issues in it
sleeping    waiting for a fill: miss entry and generation recorded
draining    stack empty: waits, outside any slot, for its leaves to return
ending      all leaves back: its record waits for the egress
=========== =============================================================================

* Admission. setup hands a ray to a lane that has a free context. The lane writes the
  ray state rows A and B and the record row C (id only) and issues the root step in
  a free slot, with the written state passed on to stage 2. It picks the slot so that
  the other lanes' rays resident in the same slot use another bank or the same line.
  Where no slot passes that rule, the ray waits as ready.
* A ready context takes the first free slot that passes the same rule. Ready contexts
  go before new rays.
* A step commits only in stage 13. A bank conflict, a retry from the miss table, a
  fill that takes the bank, a flush hold or a full leaf queue squashes it. A squashed
  step is issued again in the same slot in the next turn.
* A step that misses makes the context leave its slot. At commit the context sleeps
  if its miss entry and generation are still pending, and is ready otherwise. A fill
  wakes every context sleeping on that entry and generation. A step that the miss
  table bounces (Cache and misses) names no pending generation, so its context leaves
  the slot and is ready.
* A commit that leaves the stack empty frees the slot. The
  context drains until its outstanding leaves are back, then ends.
* A commit that reaches the step limit also frees the slot and drains.
* An ending context hands its record to the egress and becomes free.

Only what a step needs every cycle is in flip-flops: t_best (FP32), the best leaf,
the hit flag, the stack pointer, the root-step flag, the step count, the state, the
miss entry and generation, and the outstanding leaf count.

Pipeline of a lane
------------------

============ ==================================================================
Stage        Work
============ ==================================================================
1            slot's context; stack and state read addresses to the macros
2            stack and state read data; line address, t_near and t_best in fixed
             point; request register
3            crossbar forward to the bank-side register
4            arbitration and line combining; set and enables at the bank macros
5            bank read: macro access, tag compare, way select, bank output register
6            crossbar return and miss-table answer into the lane register
7            height decode, shell bounds, one edge crossing an axis
8            all crossings k a + b, lo and hi
9            child interval starts and culling
10           comparisons of the starts; row B read for a level-2 step
11           order survivors; row B data for leaves
12           t_near encoded; stack entries formed; leaves to the leaf queue
13           up to four pushes (entry d in stack macro d mod 4), pointer, commit
============ ==================================================================

A macro samples its address at a clock edge and gives data in the next cycle, so
stages 1 to 2 and 4 to 5 are each one macro read. A concurrent assertion in the lane
checks every interval between two issues of one resident context.

Row B is read twice in a step's life: in stage 1 for a root step (t_min and t_max) and
in stage 10 for a level-2 step, whose leaves carry the local ray to the secant unit.
A root step whose stage-1 read meets a stage-10 read in the same cycle is squashed and
issues again in its slot. An admission writes rows A and B in its own cycle; a level-2
step whose stage-10 read meets that write loses the read and is squashed, unless it
sends no leaf, since then it needs no row B data.

Row C has one port. It serves, in order: the write of a result that takes the best hit
(id, t, u, v and leaf), an admission's id write, and the read of an ending context's
record. A result keeps the port's address in the cycle after it arrives, whether or not
it takes the hit; an admission's id write that meets it waits one cycle in a hold
register, since results never come in consecutive cycles, and no admission issues while
that register holds an id. The record read waits for a cycle with neither a result nor
an id write; a read record is held on the record port until the egress takes it.

A root step writes t_best = t_max in stage 2. A result that takes the one t_best write
in the same cycle squashes the root step, which issues again in its slot.

The leaf queue holds three entries a lane, one a step: the ray's fields once and up to
four leaves (path and corner heights). Leaves leave one a cycle. A level-2 step that
finds no free entry is squashed and issued again.

Memories
--------

================== ================== =========== ==============================================
Use                Macro              Count       Organisation
================== ================== =========== ==============================================
ray state A        fakeram7_64x256    LANES       coefficients, line, id; one row a context
ray state B        fakeram7_64x256    LANES       local ray and t range; one row a context
record C           fakeram7_64x256    LANES       id and best hit; one row a context
stack              fakeregfile_128x64 4 x LANES   entry d of context c: macro d mod 4, row
                                                  2c + (d >> 2)
bank data          fakeram7_64x256    16          bank b, way w: macros 2w and 2w+1 hold the
                                                  low and high halves of the line
bank tags          fakeram7_64x28     8           one a way: tag [25:0], parity of the tag
                                                  halves [27:26]
================== ================== =========== ==============================================

At LANES = 2 there are 38 macros. Cache address map: byte VA[5:0], bank VA[7:6], set
VA[13:8], tag VA[39:14]. Valid bits (2 x 64 a bank) and LRU bits (64 a bank) are
flip-flops.

Row A (bits): b_h [25:0], b_s [51:26], b_v [77:52], b_u [103:78], a_h [117:104], a_s
[140:118], a_v [163:141], a_u [186:164], zero mask {h, s, v, u} [190:187], E
[198:191], id [214:199], line [248:215], zero above. For an axis in the zero mask,
its b field holds {exact, pos} with pos sign-extended in the low bits and exact in
the field's top bit.

Row B: ou, ov, oh, du, dv, dh, t_min, t_max, 32 bits each from bit 0.

Row C: id [15:0], t [47:16], u [79:48], v [111:80], leaf [117:112].

Stack entry: t_near [22:0] (stacked float), c2 height [33:23], c1 height [44:34], c0
height [55:45], path [61:56], level [63:62].

Cache and misses
----------------

* The cache is read only, virtually indexed and virtually tagged, 32 KB in four banks
  of two ways, 64 sets and 64-byte lines.
* A bank read compares both ways' tags during the macro access and selects the way
  after it, all in stage 5. A tag hit needs the way's valid bit.
* Stage 4 serves, at each bank, the line of the lane that the rotating priority
  picks, and every other lane asking for the same line. The other lanes at that bank
  are squashed.
* A fill takes its bank for one cycle ahead of lane reads. It writes the way that its
  entry reserved and makes it the most recently used. A read hit makes its way the
  most recently used.
* On a miss the miss table is searched in stage 6. A pending entry for the line
  gives its number and generation, and the context waits on it. An entry that filled
  in the last two cycles still matches, and a miss that finds it is retried instead.
  With no entry, a free entry under the take pointer and a way to reserve, a new entry
  is taken, the context waits on it and its request is sent. One new entry can be
  taken per cycle; a miss that loses that pick is retried.
* The reserved way is the bank's victim of the set (an invalid way, way 0 where both
  are, else the least recently used), or the other way where a held entry keeps the
  victim. The request carries it as the way hint. A miss with no free entry, or in a
  set whose two ways held entries both keep, is bounced: the context leaves its slot
  and is ready, and its next issue looks the line up again.
* An entry is held, and keeps its way, from its request until its fill has landed and
  every context that waited on it has ended its wait. The miss table records each wait
  from a register of the stage-6 answer and ends it from a register of the commit, one
  cycle late each, and the entry's held flag follows the waits a cycle later; the entry
  stays pending or recent until then. A wait ends at the context's next
  commit (the lane names the committing context in stage 13), which is a hit on the
  kept way, also where it is the ray's last step by the stack or the step limit; at a
  flush clear; or when a later miss answer of the context replaces it. Every exit of a
  context passes one of these (Forward progress). Entries are taken in request order,
  so entry number and sequence number are one counter; a held entry under the take
  pointer stops new entries, also those of other sets, until its waiters have
  committed (head-of-line blocking, counted in the bound). Each entry has a 2-bit
  generation, counted up when it is taken.
* A response fills the line of the oldest pending entry into its way, wakes its
  sleepers and returns the L1 link's credit.
* Why every step commits. A context that waits on an entry sees the fill within the
  L1 latency and 15 cycles more, since the L1 answers in request order. The fill writes
  the reserved way, which no other reservation takes and no other fill writes while
  the entry is held, so the line stays in its set until the context has committed a
  hit. Woken, the context is ready; ready contexts take free slots in rotating order
  ahead of new rays, and a resident leaves its slot after at most min(STEP_LIMIT, 21)
  steps, a miss or a bounce, so the context issues within a bounded wait, and that
  read hits.
  A miss that is bounced holds no slot and no entry, so a full table never holds the
  slots that the waiting contexts need. Three lines of one set can still evict each
  other, but each fill gives every context waiting on it one committed step
  (Forward progress).

Flush
-----

A write of CONTROL.flush starts the sequence:

1. Bank lookups are held: every lane read is squashed and lanes issue nothing new.
2. Outstanding fills land.
3. Every valid bit clears, and every wait on a miss entry ends (the waits one cycle
   later, from a register of the clear), so every entry is free.
4. Every context that is ready, resident, sleeping or draining restarts once its
   outstanding leaves are back (a context whose record is already formed sends it): the
   stack is cleared, the step count is zeroed, t_best returns to t_max,
   the hit is cleared, and the next step is a root step from t_min.

STATUS.flush_busy is high from the write until the last restart is marked.

Forward progress
----------------

Every ray's record comes within a bound B of its acceptance at the request link, its
wait for a context left out. The bound follows from the pipeline (13 stages from issue
to commit), the ring of 13 slots, the 64 contexts of a lane, the steps of a ray and the
longest L1 latency L of the run. A ray takes at most S = min(STEP_LIMIT, 21) steps: a
root step, at most four level-1 steps and at most sixteen level-2 steps (A step).

=============== ============================== ==========================================
Term            Cycles                         Reason
=============== ============================== ==========================================
residency H     2 x 13 x S                     a resident leaves its slot after at most S
                                               steps, each squashed at most once
slot wait W     ceil(64 / 13) x H + 13         a ready context is taken after at most 63
                                               others in rotating order, and each of the
                                               13 slots frees within H
one step T      4 x (W + 13) + 2 x (L + 18)    an issue that is bounced; the held entry
                                               that stops it (the entry under the take
                                               pointer, or one that keeps a way of the
                                               set): its fill within L + 18 and its
                                               waiters' hits within W + 13; an issue that
                                               misses; its fill behind at most 15 earlier
                                               requests and the wake (L + 18); an issue
                                               that hits the kept way
ray B           400 + S x T + 500              setup and admission before the first
                                               step; leaves, secant and egress after the
                                               last
=============== ============================== ==========================================

Entries are taken in request order and an entry stays held until its waiters have
committed, so a held entry under the take pointer stops every later miss of the block
(head-of-line blocking): the step term counts that entry's fill and its waiters' hits
once. Freeing the entry at its fill and keeping only the way would not shorten the
bound: a miss in a set whose two ways are kept waits for the same fill and the same
hits.

Wait for a context. A ray accepted while the pool is full waits in setup until a
context frees; that wait is set by the older rays' own bounds, not by the ray. The
bound B therefore counts a ray's age only in cycles where fewer than 64 x LANES rays
accepted before it are still in the block. Setup admits rays in acceptance order, so
before that point every context may be taken by an older ray, and from it on one is
free for the ray or for an older ray ahead of it in setup.

Waits and every exit of a context. The wait of a context on a miss entry ends at the
context's next commit, at a flush clear, or when a later miss answer of the context
replaces it. Every exit of a context passes one of these: a resident leaves its slot
for the draining state only by a commit (stack empty or step limit); a sleeping or
ready context returns to a slot, whose next step hits the kept way and commits; only
a draining context ends, and only an ending one goes free; a flush clear marks every
ready, resident, sleeping and draining context for a restart and ends every wait, one
cycle later. The step limit is compared at each commit (A step), so a
lowered STEP_LIMIT ends a waiting ray at the commit that also ends its wait.

The bench checks B for every ray in every run: a ray's age counts the cycles from its
acceptance in which hit_ready is high, the L1 model is not held (the bench's own holds
stop the block) and fewer than 64 x LANES older rays are in the block; a flush starts
the age of every ray in the block again; a ray past B fails the run with its id (make
bench-progress-bad shows the check failing at a bound of 250 cycles). The run's S
follows the highest STEP_LIMIT in force while its rays are in the block.

============================== ====== ===== ===========
Run                            S      L     B (cycles)
============================== ====== ===== ===========
steplimit                      3      40    6,240
starve                         16     100   139,460
reset value, L = 100           21     100   237,360
limitdrop (reset value first)  21     300   245,760
============================== ====== ===== ===========

Limits of the argument:

* The bound allows one bounce in each step. A bounced context retakes a slot in
  rotating order, but a later miss of another context can take the credit or the way
  that frees first, so more bounces in one step are not excluded by the argument.
* The squash allowance (one squashed turn in each step: fills taking the bank, a full
  leaf queue, a lost pick) and the setup, admission and egress terms are engineering
  margins, not derived; the runs stay far inside them. Admission waits for a free slot
  with no ready context, which the argument does not bound.
* The bound holds at LANES = 1, the block's setting. At LANES = 2 or more, the slot
  fill rule (Contexts and issue slots) has no tie-break that favours a waiting ray: a
  fill that fails the rule gives its slot back, and the ready pointer moves past the
  context, which waits for a later turn of the ring. Lanes fill in turns of the ring by
  lane number, so a ready context whose line shares a bank with another lane's
  residents in every slot can wait without bound, and its held entry then stops every
  later miss. The bound is not claimed for LANES above 1.

Runs and figures: run record "Forward progress on one cache set".

Reset, test and clock gating
----------------------------

* rst_n is asserted asynchronously and released by a two-flop synchroniser in each
  domain. Every other flip-flop has a synchronous reset or none. The register port's
  request level, its done level and reg_ack each pass an AND gate with the inverse of
  their domain's synchronised reset, so they read low from the fall of rst_n without a
  clock edge, and a domain held in reset by its stopped clock sends nothing to the
  other.
* Each clock gate is a kit ICG cell behind a wrapper. Its enable is the group's
  enable OR the domain's synchronised reset, so gated registers take their reset,
  and its test enable is scan_en.
* An SRAM's chip enable is low when the macro is not read or written.
* Scan: chains stay within one clock domain, at most 640 flip-flops a chain, 60 chains
  (59 for the 37,113 flip-flops of clk, one for the 64 of rclk).
  The layout flow swaps each flip-flop for the kit's scan flop after the floorplan and
  stitches the chains by location after a first global placement. The scan flop stores
  the complement of SI while scan_en is high, so each link of a chain inverts. Every
  flip-flop is on a chain.
* Reset synchronisers in scan: their four flip-flops set asynchronously, and the kit has
  no scan flop with an asynchronous set. Each keeps its cell and takes a scan mux in
  front of D: an AO22 (D with not scan_en, the scan input with scan_en) and an inverter,
  in the flop's Vt, put in after the first global placement at the flop's place. With
  scan_en high the flop stores the complement of the scan input, as a scan flop does. Each second stage follows its first stage on its chain, so the first
  stage's output reaches the second stage's mux alone, and no chain ends on a first
  stage. In shift mode rst_n is held inactive.
* Scan reorder: once the clock tree is built, each chain's flip-flops are put in a new
  order, grouped by the clock net that drives them and in falling clock latency, so
  that a link's capturing flop is clocked no later than its launching one. Shift
  paths then need few hold buffers. Each chain keeps its flip-flops and its ports, and
  each reset synchroniser's stages stay adjacent.
* scan_en reaches every SE pin and scan mux select through a buffer tree bounded by
  place: leaves of at most 20 pins within 16 um, then 12 and 4 loads a buffer within 32
  and 64 um, then a spine from the port. The tree is built after the first global
  placement, so in the ECO stage every SE pin that the final placement has put more
  than 32 um from its leaf buffer takes a buffer of its own by 16 um bin, midway
  between the leaf and the pins. The tree is kept from repair as built. Its worst slew
  at SS is 302.2 ps, at a spine buffer's input, against the 320 ps limit (make
  scan-enable-slew on the layout of d6a94a1).

Clocks and constraints
----------------------

========= ========= ========================= =============================================
Clock     Period    Uncertainty, hold / setup Source
========= ========= ========================= =============================================
clk       0.952 ns  8 ps / 30 ps              port clk, southeast corner
rclk      4.0 ns    8 ps / 30 ps              port rclk, south edge; asynchronous to clk
both      10.0 ns   8 ps / 30 ps              shift mode (scan_en = 1)
========= ========= ========================= =============================================

Timing is signed off at SS 0.63 V 100 C for setup and at FF for hold, with 5% on-chip
variation on cells and nets and 10% on the macros, which have only a typical view.

Port delays count from the mean clock arrival at the registers, not from the clk pin.
A neighbour block is clocked from the same spine, so its launch and capture share the
tree's insertion delay, and the budget is what remains of the period after it.

============ ========= ============== ==============================================
Ports        Edge      Delay in / out Reference
============ ========= ============== ==============================================
req_*, hit_* west      380 ps         clk, mean arrival
l1_*         north     475 ps         clk, mean arrival
reg_*        south     1.6 ns         rclk, mean arrival
============ ========= ============== ==============================================

Every port is driven by BUFx2_ASAP7_75t_R and loaded with 10 fF. The crossings between
clk and rclk (the request and done levels and the resets that hold them low, each
through dmt_sync2, and the held address, data and read data that they qualify) and
rst_n carry a maximum delay of one clk period without clock latency and no hold check.
No other exception is used.

Floorplan
---------

The outline is a 1.5:1 rectangle sized so that cells and macros fill 63% of the core at
the first placement. It is fixed at RTL freeze: at LANES = 1 the die is 355.968 um by
239.760 um, and the core 351.648 um by 235.440 um (82,792 um2), which cells and macros
fill to 62.7% at the first placement. The macros are placed by script from
the data flow, and found by their master and instance names:

* North band: the four banks, west to east. In each bank the four data macros stand
  in two rows, their columns mirrored so that the pin edges (left edge, M4) face one
  channel. That channel holds the two tag macros, the tag compare, the way select and
  the output register. The miss table and the fill bus run along the north edge under
  the L1 pins.
* West, under banks 0 and 1: one row of seven macros a lane (three state, four stack)
  in mirrored pairs about pin channels, lane 0 north of lane 1, a few microns off the
  west edge to leave room for the request and hit pins. Lane logic sits east of its
  row; ingress and setup by the request pins, secant and egress by the hit pins.
* Centre: the crossbar between the lanes and the banks' channels.
* South: the register port, the synchronisers and the scan ports.

Pins: req_* and hit_* on the west edge, l1_* on the north edge, reg_*, rclk, rst_n and
scan_* on the south edge, clk at the east end of the south edge. Signals route on M1
to M7; M8 and M9 belong to the chip's grid.

Clock tree
----------

clk enters at the southeast corner, the corner farthest from the lanes and the banks.
The plan is a designed trunk on M6 and M7 with a non-default rule to the sink centroid,
four to eight taps of equal clock-pin count, and the tree builder below them. The SRAM
clock pins hang on the register tree, so that macros and flip-flops share one skew
budget. Targets: insertion at most 380 ps and skew at most 60 ps over every flop and
SRAM clock pin at every corner, hold buffers under 7% of cell area.

Trunk as built
~~~~~~~~~~~~~~

============================ ===========================================================
Part                         As built (release layout; the signed-off layout of 79282b1
                             in brackets where it differs)
============================ ===========================================================
Root                         none: the clk pin drives the trunk's first buffer over
                             3.2 um (the tree builder's BUFx24 at the port, which the
                             ECO stage takes out; 25 ps)
Trunk                        BUFx24 clock_trunk_0 at (334.5, 2.2) um drives net
                             clk_trunk_0, unbuffered, 202.8 um on M6 and M7 to the sink
                             centroid (176.2 um)
Centre                       BUFx24 clock_trunk_1 at the centroid, (192.4, 60.8) um
                             ((232.1, 75.6) um), drives net clk_trunk_1 on M6 and M7 to
                             the taps
Rule                         clock_trunk on both trunk nets: the layers' own width,
                             double spacing (M6 and M7 tables of widths hold one and
                             five times the width, not two)
Taps                         four BUFx24 clock_tap_0 to 3 on nets clk_trunk_tapN, each
                             at the centroid of its quarter of the sinks; each level
                             halves the loads across the axis of the larger spread,
                             a heavy load (over a twentieth of the weight: a clock gate
                             with thousands of flops behind it) on its side of the
                             weighted median and the light loads filling each side to
                             half
Clock pins per tap           9,300, 9,301, 9,376 and 9,171: 2.2% spread about the mean
                             (6,099, 6,099, 5,860 and 5,924). A load's weight counts
                             every clock pin below it, through nested gates; counted
                             one a gate, a tap of 16b3362 held 2,554 pins over its
                             weight
Clock gates                  a gate whose flops spread over 60 um is cut across its
                             wider side into copies on the same clock, enable and test
                             enable, each at its flops' centroid and on the nearest
                             leaf of the scan_en tree (69 gates, 84 copies)
Below the taps               the tree builder from the port, trunk cells and nets kept
                             (dont_touch); it balances gated and free branches in one
                             tree at a 25 ps skew limit, SLVT BUFx6f to BUFx24
Balance                      the ECO stage measures every clk pin at SS on extracted
                             wires and delays those over 52 ps before the latest by a
                             BUFx6f at their driver's clock input (one on the release
                             layout)
============================ ===========================================================

The clock tree stage checks the trunk as wired and stops on any miss: the port drives
the trunk alone, four to eight nets named clk_trunk_tapN, every load of the port on a
tap, the taps' clock pins within 10% of their mean, and no trunk net bearing a cell's
name (``make trunk-bad`` shows the check failing on a broken trunk). Trunk and tap nets
are named apart from their cells: a SPEF node NAME:N of a net that shares its name
with a cell is read by sign-off's timer as a pin of that cell, and the net's wire is
lost to timing (runs, Clock trunk).

The tree builder could also be run on the tap nets and the gated nets below them
alone; it then balances none of those trees against the others, and the skew at SS
after the tree was 361.3 ps against 27.3 ps (placed design of 686bc9f, estimated).

Figures
~~~~~~~

Layout of 98df420: clock figures from ``make clock-report`` over 37,148 flop and SRAM
clock pins, slack from sign-off's slack check, both in the run of ``make signoff``
that passed (runs, Whole sign-off runs of the frame lookahead layout). The
signed-off layout of 79282b1 (26,473 pins) is in brackets.

====================== ==================== ==================== ==========================
Figure                 SS                   FF                   Margin to target
====================== ==================== ==================== ==========================
Insertion              366.1 ps (361.4)     264.3 ps (260.5)     13.9 ps at SS against
                                                                 380 ps
Skew                   51.1 ps (48.2)       41.3 ps (50.4)       8.9 ps at SS against
                                                                 60 ps
Hold buffers           2.79% (2.09%)        --                   4.21 points against 7% of
                                                                 cell area (11,169 buffers)
Worst setup slack      +11.2 ps (+20.6)     --                   11.2 ps against 0
Worst hold slack       --                   +8.3 ps (+9.2)       8.3 ps against 0
====================== ==================== ==================== ==========================

The clock tree of the frame lookahead first missed both targets: the routed layout of
16b3362 reached 406 ps at SS, with one tap 2,554 clock pins over its weight and stage
gates whose branches ran out from the tap to the gate and back. Nested weights and
copied gates took it to 381.4 ps and 65.1 ps. The earliest pins were small copied
groups, about 25 ps earlier on extracted wires than on the builder's estimate, so the
last balance is done on the routed database (runs, Clock tree of the frame lookahead
layout).

Power grid
----------

M1 and M2 rails on the cells' supply pins, straps on M5 (vertical), M6 (horizontal) and
M7 (vertical). The block's supply pins are its M7 straps, where the chip's grid on M8
and M9 lands. Static IR drop stays within 3% per rail (21 mV of the typical corner's
0.7 V) at the goal rate of 0.90 steps a lane-cycle, with the macros at the specification's
powers: 3.5 mW (64x256), 2.0 mW (128x64) and 0.8 mW (64x28) each.

========== ========== =============== ================================================
Layer      Width (um) Pitch, one rail Where
========== ========== =============== ================================================
M1, M2     0.018      every row       on the cells' rails, joined along their length
M5         0.120      5.4 um          rows of the core
M5         0.120      2.7 um          rows of the four bank channels (16.43 um by
                                      94.32 um each)
M5         0.120      5.4 um          over the 64x256 data macros (six a rail)
M5         0.120      1.08 um         over the 64x28 tags (14 a rail) and the 128x64
                                      register files (7 a rail)
M6         0.288      5.4 um          whole core
M7         0.544      5.4 um          whole core; 65 supply pins a rail
========== ========== =============== ================================================

Every M5 strap joins the rails it crosses through a V2-V3-V4 stack and each M6 strap
through V5; M6-M7 crossings hold arrays of V6 cuts 0.078 um apart.

Power at the goal rate
~~~~~~~~~~~~~~~~~~~~~~

The workload run's power, from sign-off's power check (TT, functional mode, clk at
0.952 ns), is split by unit and scaled to the goal rate (make grid-power): each unit's
dynamic power, its gated clock branches and the macros' access energy by 0.90 over the
run's own rate (its figure bench_steps_per_lane_cycle); the ungated clock tree, the
macros' clock energy, the specification's macro powers and all leakage stay. Scaling
every unit also scales the clock pins of ungated registers, so the figure errs high
where the run is slower than the goal. On the layout of commit 8954345, whose workload
made 0.339 steps a lane-cycle (a factor of 2.655):

============================ =========== ==========
Part                         Now (mW)    Goal (mW)
============================ =========== ==========
Macros, Liberty              103.12      103.43
Macros, specification        80.90       80.90
Setup unit                   18.75       49.70
Miss table                   11.93       31.64
Lane                         10.02       26.42
Secant unit                  9.59        25.41
Ungated clock tree           5.13        5.13
Banks                        1.89        4.99
Ports, ties, fill, taps      1.77        4.69
Ingress, crossbar, registers 1.94        5.15
and egress
Total                        245.05      337.44
============================ =========== ==========

At 0.7 V the goal rate draws 482 mA a rail. The cells draw 153.1 mW over 51,400 um2 of
rows: 4.26 uA/um2 on average, 15.31 uA/um2 at the densest 10.8 um square. At the goal
rate a 64x256 data macro draws 9.66 mA, a tag 5.37 mA and a register file 11.15 mA.

Drop per segment
~~~~~~~~~~~~~~~~

Hand formulas (scripts/grid_budget.py) give each segment's drop on one rail at the goal
rate: a strap of resistance r a micron that collects i a micron between feeds L apart
drops i L^2 r / 8. Resistances are the kit's: M1 1.268, M2 0.832, M5 0.463, M6 0.380 ohm
a square; V2 and V3 17.2, V4 and V5 11.8, V6 8.2 ohm a cut. In mV, at the mean and at
the densest square:

=============== ============== ============== ==============
Segment         M7 at 10.8 um  Core rows      Bank channels
=============== ============== ============== ==============
M1 and M2 rails 0.23 / 0.84    0.23 / 0.84    0.06 / 0.21
M2-M5 stack     0.25 / 0.90    0.25 / 0.90    0.13 / 0.45
M5 straps       0.32 / 1.16    0.32 / 1.16    0.16 / 0.58
M5-M6 vias      0.73 / 2.63    0.73 / 2.63    0.37 / 1.32
M6 straps       0.44 / 1.59    0.11 / 0.40    0.11 / 0.40
M6-M7 arrays    0.07 / 0.26    0.04 / 0.13    0.04 / 0.13
Total           2.06 / 7.39    1.69 / 6.07    0.86 / 3.09
=============== ============== ============== ==============

From a macro's pins to M7 at its goal current, in mV: a tag 47.61 with three M5 straps
a rail and 8.48 with 14; a register file 22.80 with one and 5.86 with seven.

The formulas describe a regular grid. The bank channels are not one: their rows stop
at the data macros' and tags' keep-outs, and at a 5.4 um M5 pitch a row's end lay up to
5.2 um from its first strap. The routed grid, solved at each instance's power at the
goal rate (make grid-goal-ir), dropped 38.4 mV (5.49%) there with M5 at 5.4 um in the
channels, against at most 11 mV elsewhere; hence the channels' 2.7 um pitch. M5 at
2.7 um over the whole core gave 14.6 mV but left 526 router violations in the
crossbar's rows, which the channels alone do not.

Drop per rail
~~~~~~~~~~~~~

Sign-off's ir check solves the routed grid at a bench run's power, fed over the M7
supply pins. The grid solve of make grid-goal-ir takes the same grid at each
instance's power from a table, now and at the goal rate; it reads within 6% of sign-off
on the layout of 8954345 and 16% above it on that of 25a3ad9.

======================= ========================= ========== ============ ============
Layout (commit)         Run                       Power (mW) VDD          VSS
======================= ========================= ========== ============ ============
M7 at 10.8 um (b1d4bd0) sign-off, workload        244.8      2.95%        2.77%
M7 at 5.4 um, tags and  sign-off, workload        244.67     1.88%        1.72%
register files denser   sign-off, sametri         249.73     1.86%        1.73%
(25a3ad9)               grid solve, now           244.67     2.19%        2.15%
                        grid solve, goal rate     336.21     5.49%        5.43%
Bank channels at 2.7 um sign-off, workload        245.05     1.00%        0.97%
(8954345)               sign-off, sametri         250.15     1.00%        0.97%
                        grid solve, now           245.05     1.06%        0.97%
                        grid solve, goal rate     337.44     2.81%        2.50%
Signed-off layout       sign-off, workload        245.88     1.21%        1.00%
(79282b1: the same      grid solve, now           245.88     1.43%        1.11%
grid with the scan      grid solve, goal rate     338.29     3.11%        2.30%
muxes, the trunk and
the forward-progress
RTL)
Release 1.0 (1f62f9e,   sign-off, workload        280.61     1.52%        1.33%
layout of 98df420)      grid solve, now           280.61     1.89%        1.65%
                        grid solve, goal rate     278.73     1.85%        1.62%
======================= ========================= ========== ============ ============

The sametri run (0.834 steps a lane-cycle on one triangle) is the busiest bench run,
but its cells draw only 5 mW more than the workload's: on a single triangle the setup
unit computes its frame once. It stands in for the goal rate only as a check of the
lane's share.

On the signed-off layout (whole run of 79282b1; grid solve with the power script of
864e185, which counts the designed trunk as ungated clock tree) the solve reads 18%
above sign-off at today's power and gives 3.11% on VDD at the goal rate, worst in a
bank channel at (214.0, 146.6) um: over the limit by 0.11 points, so the drop at the
goal rate is open on VDD. VSS holds with 0.70 points. At today's workload sign-off
leaves 1.79 points on VDD and 2.00 on VSS.

Release 1.0's workload runs at 0.9202 steps a lane-cycle, above the goal, so the
goal rate scales its power down by 0.978 to 278.73 mW (make grid-power grid-goal-ir
on the release run's folder, runs, Goal-rate grid estimate of release 1.0). The grid
solve then gives 1.85% on VDD and 1.62% on VSS, worst at (213.9, 146.6) um, and
reads 24% above sign-off at the run's own power: the drop at the goal rate is closed
with 1.15 points to spare on VDD. On release 1.1's layout the grid step of its release
run scales the power to 280.39 mW and gives 2.28% on VDD and 1.58% on VSS, 0.72 points
to spare on VDD (runs, Release 1.1).

Margin against 3% on the layout of 8954345: at the goal rate 0.19 points (1.4 mV) on
VDD and 0.50 points (3.5 mV) on VSS, by the grid solve at the scaled power, which errs
high; at today's workload 2.00 and 2.03 points by sign-off.

Verification
------------

The reference model (model/) implements this document bit for bit and writes the
bench's vectors. The bench drives the block from its ports only and checks every
record by ray id against the model. Its runs:

============ ==========================================================================
Run          Case and check
============ ==========================================================================
workload     reference workload; prints FIGURE steps_per_lane_cycle and FIGURE cycles
single       one ray; the lane assertion checks 13 cycles between its steps
steady       200 rays on one line, repeated after flushes until STEPS passes 2^16
misses       cold misses past 16 outstanding, random L1 latencies, back-to-back fills;
             the hit link held until every context holds a ray
flush        flush in mid-traffic on long walks with the blocks rewritten; records from
             one image
steplimit    STEP_LIMIT = 3 with leaves in flight; status step_limit or the full record;
             then the limitdrop case
special      bad rays, degenerate triangles (a non-finite p0 in each component), range,
             zero slopes, flat and off-leaf hits, a ray along a tilted patch's edge
             v = 0, a ray in a flat patch's plane whose walk sends four leaves from one
             step (twice); hit link held 200 cycles; exact STEPS
             for rays without a hit; the bad rays again until RAYS_IN passes 2^16 + 4,
             then RAYS_IN and RAYS_OUT exact
protocol     wrong beat types, unexpected L1 response, unmapped register
reset        reset with misses outstanding; a transfer in the first cycle after it
registers    every register, the 4-phase protocol; then, in the same simulation
             (+then=frames), the frames run below
sametri      300 rays on one triangle; prints the same-triangle rate
evict        three lines in every set in LRU order, way hints and replacements checked;
             streams on one line across every miss entry; lines A B A C of one set
             from one context, C taking B's way once B's waiter has committed; then,
             in the same simulation (+then=starve), the starve case
starve       three lines 16 KB apart in one set, two rays each, among groups of 56 rays
             that miss and wake together; L1 latency 100, STEP_LIMIT = 16; the
             forward-progress bound (139,460 cycles); outstanding requests of one set
             name different ways
limitdrop    after steplimit in the same simulation (+then=limitdrop): cold misses at L1
             latency 300; STEP_LIMIT lowered from 4096 to 2 while contexts wait on miss
             entries; more than 16 L1 requests after the write, at least one record
             with status step_limit, every record within the bound (make
             bench-limitdrop-bad: the case fails when the limit is not lowered)
frames       after registers: the setup queue and frame units on 278 runs of rays, runs
             of 2 and 1 ray on new triangles back to back, alternating and older
             triangles, degenerate frames among good ones (one kind found by the
             rows' finite test alone), dets whose reciprocal rounds up, a new
             triangle and a hold of 4,000 cycles with the queue full, a reset and a
             flush with frames in flight, and a flush held by L1 fills with 48 rays
             asleep, after which two rays from the waiting rows are admitted in
             consecutive cycles into contexts 48 and 49. Records of rays that end in
             setup come in acceptance order
============ ==========================================================================

The L1 model refuses a request for a line that is outstanding or certainly cached,
and a request whose way hint an outstanding request of its set already names.
Concurrent assertions in the lane check the 13-cycle loop and the stack bound in
every run, one in the miss table checks that the entry of every wait is held in each
cycle of the wait, and the scoreboard checks the forward-progress bound for every ray.

The loss bench wraps this bench with probes of lane 0, since the bench itself reaches
nothing inside the block: ``make losses`` prints each issue turn of the workload, steady
and sametri runs' rate windows by its outcome, and ``make losses-bad`` leaves one outcome
class uncounted and passes only when the table's sum check stops the run (runs,
Throughput losses at RTL freeze).

Size and the choice of LANES
----------------------------

LANES is set at the first synthesis of the whole block to come nearest 82,000 cells.
The synthesis of every unit at SS (runs/synthesis_size.rst) gives:

====== ======== =========== ======= ============
LANES  Cells    Flip-flops  Macros  Area (um2)
====== ======== =========== ======= ============
1      111,416  26,019      31      47,161
2      143,011  38,259      38      58,810
3      185,491  50,144      45      71,276
====== ======== =========== ======= ============

LANES = 1 comes nearest, 36% over the estimate, and is the block's setting. A lane
with its step datapath takes 41,081 cells, the setup unit 32,845 and the secant unit
15,793. Only what a step needs every cycle is in flip-flops, but the 64 contexts' state
with its read ports and the FP32 units of setup and secant are larger than the
estimate assumed.

The sizing rates follow the reference workload (model, "Reference workload"): S = 4.94
steps and 1.93 leaves a ray. At LANES = 1 the lane needs at most 0.20 rays a cycle and
0.39 leaves a cycle, so the setup unit takes one ray every 5 cycles and the secant unit
one leaf every 2 cycles. At LANES = 2 or 3 these two units limit the rate.

Throughput
----------

The goal is 0.90 committed steps a lane-cycle on the reference workload (model,
"Reference workload"; the bench's workload run). The RTL reaches 0.9202 with the frame
lookahead of Setup queue and frame units, the lane's fixes of attempts 1 and 2, a leaf
queue of six and four waiting rows after the setup schedule. Figures come from the bench
(``tests/run_bench.sh verilator``), the loss bench (``make losses``) and synthesis
(``make count``) at the commits named; runs, Throughput losses at RTL freeze, Throughput
attempts 1 to 3 and Frame lookahead hold each record.

================================ ========= ========= ========= ========= =============
State (commit)                   workload  setup     steady    sametri   synthesized
                                           rays a                        cells
                                           cycle
================================ ========= ========= ========= ========= =============
RTL freeze (686bc9f)             0.3389    0.0617    0.8342    0.8112    109,825
forward progress (3d9ae80)       0.3389    0.0617    0.8342    0.8112    113,056
attempt 1 (64b5cb5)              0.4254    0.0775    0.8662    0.8919    111,687
attempt 2 and review fix T1      0.4262    0.0775    0.9006    0.9242    114,798
(487a3d0; synthesis bb04337)
attempt 3, reverted (420ebcf)    0.7753    0.1405    0.9008    0.9256    159,343
attempts 1 and 2 with forward    0.4262    0.0775    0.9006    0.9242    115,873
progress (d9e1612)
frame lookahead (16b3362)        0.9202    0.1650    0.9252    0.9480    143,334
================================ ========= ========= ========= ========= =============

The rows up to attempt 3 stand on the RTL freeze without the forward-progress change,
except the second; the rate runs warm the cache before their windows, so that change
takes no turn in them.

Rates at 0.90
~~~~~~~~~~~~~

======================== ================== ==================================================
Rate at 0.90             Value              From
======================== ================== ==================================================
rays a cycle             0.164 to 0.182     0.90 over 5.50 steps a ray (block, loss run:
                                            6,969 steps for 1,268 rays) or 4.94 (model's
                                            sequential walk); 0.182 is the design rate
triangle changes a cycle 0.036              5.04 rays a triangle (255 changes in the 1,285
                                            rays of the window), one change every 27.7
                                            cycles; a run of 2 rays lasts 11.0 cycles
leaves a cycle           0.451              0.501 leaves a step (3,494 leaves for 6,969
                                            steps, loss run)
steps that send leaves   0.278 a cycle      31% of steps; 1, 2 or 3 leaves in 58%, 22%
                                            and 20% of them (mean 1.62). Four leaves
                                            survive where the ray's path stays within a
                                            node's shell across a midpoint, as in a flat
                                            patch's plane (special run)
contexts that hold a ray about 20           0.182 rays a cycle times about 110 cycles in
                                            the lane (5.5 steps 13 cycles apart, then about
                                            35 cycles of leaves)
======================== ================== ==================================================

Setup
~~~~~

A run of n rays on one triangle costs the former setup unit F + 5n cycles: F exposed
cycles of frame computation, then one ray every 5 cycles. At the freeze F = 55 and the
unit gave 0.0617 rays a cycle; attempt 1 passed the frame through the ray schedule as
six operand sets, F = 40, 0.0775. 0.182 rays a cycle with a change every 5.04 rays
allows 27.7 cycles a run, so F <= 2.5: the frame must be computed off the ray schedule,
ahead of its rays. The RTL does so (Setup queue and frame units):

* Frame units of their own. A frame is 30 fmul, 17 fadd or fsub and 1 fdiv, a chain of
  31 cycles from fsub to fmul, fsub, fmul, two fadd, the reciprocal and fmul. Two
  engines of one multiplier and one adder each, sharing one reciprocal, take 43 cycles
  a frame and one frame every 21 cycles together, under the 25.2 cycles of ray entries
  of a mean run.
* A queue of ten rays. A pair on a new triangle behind a full queue finds 45 cycles of
  entries ahead of it, against its frame's 43 cycles and the compare cycle. A row holds
  the ray's id, origin, direction, t range and line (306 bits) and its tag, in
  flip-flops: two 64 x 256 macros would take a place in the floorplan that the frozen
  outline does not have (design review, T9).
* Three frame registers: the one whose rays enter, the next, and the one being
  computed. With two, a frame starts only when the run before the current one has
  left, which caps the unit at 0.163 rays a cycle (design review, T5).
* A frame cache of more entries is not a remedy: the workload's 305 runs use 24
  triangles, and a cache of 24 frames would meet the figure on this workload and not
  on a stream of new triangles, which is the rate that the goal sets.

On the workload's window the schedule's head waits for its frame at 55 of 1,277 step
ends, and stands still for 1,086 of 7,471 cycles with every waiting row full (loss
bench), so the unit gives 0.1650 rays a cycle, 82% of its one ray every 5 cycles.

Admission
~~~~~~~~~

A ray enters a context only when it issues its root step in a free slot (Contexts and
issue slots), so the pool holds the 13 residents and the rays that drain or wait for
the egress: 18.26 of 64 contexts on the mean in the workload's window. Free slots come
in bursts, as rays end together, and with one waiting row 7.2% of the lane's turns
found no ray while the schedule stood still for 20% of the window; four waiting rows
take that to 3.08%. Admission into free contexts without a slot is not built: it would
write rows A and B outside the issue's reads, which takes a second port or banked rows.

Leaf path and secant
~~~~~~~~~~~~~~~~~~~~

* Row B (Pipeline of a lane): the stage-10 read always has the port and an admission's
  write is held one cycle, so no step is squashed on row B.
* t_best: a root step's write that meets a result waits one cycle in a pending register,
  so no step is squashed on it.
* Leaf queue: six entries. The secant unit takes one leaf every 2 cycles and the
  workload's window sends 0.468 leaves a cycle, 94% of that. With four entries a full
  queue squashed 4.8% of the turns and with six 2.9%; eight gave no better figure.

Losses
~~~~~~

The loss bench on the workload's window (7,471 turns, make losses):

=============================================== ======= =======
Outcome                                         Turns   Share
=============================================== ======= =======
committed step                                  6,872   91.98%
empty slot, no ready context, no ray from setup 230     3.08%
squash, leaf queue full                         217     2.90%
empty slot, admission held by the record port   152     2.03%
every other outcome                             0       0
=============================================== ======= =======

The bench's own figure over the same window is 0.9202 steps a lane-cycle.

Budget
~~~~~~

======================================================= ============ =====================
Change                                                  Cells        Source
======================================================= ============ =====================
cache forward progress                                  3,231        synthesis, 686bc9f
                                                                     to 3d9ae80
attempts 1 and 2 with review fix T1                     2,817        synthesis, 3d9ae80
                                                                     to d9e1612
frame lookahead: queue of ten, frame units and          27,461       synthesis, d9e1612
registers, four waiting rows, leaf queue of six                      to 16b3362
======================================================= ============ =====================

The frame units alone synthesize to 19,217 cells (3,559 flip-flops). The block takes
143,334 synthesized cells and 37,177 flip-flops at LANES = 1. The whole sign-off run of
113,025 cells took at most about 20 GB with 4 threads (runs, Whole sign-off run of the
signed-off layout), so this size is expected to take about 26 GB with 4 threads.

RTL freeze
----------

The RTL (rtl/, models/) was frozen at commit 399c253, LANES = 1, and the outline with
it. The full pass through layout and sign-off called for no RTL change: its fixes (scan
enable tree, scan reorder, routing) are all in the flow. A later RTL change needs a
reason from a report, a review or a failing test, and keeps the outline:

* a0daa84, 7be3343 and 3d9ae80: the cache path for design review R3 (Cache and misses,
  Forward progress), and the miss table's waits and owed flags for the synthesis (run
  record "Forward progress on one cache set", Waits and size);
* d9e1612 and 16b3362: the throughput goal (Throughput), which took the block from
  113,056 to 143,334 synthesized cells and the scan chains from 44 to 60
  (SCAN_CHAINS = 60).

The outline stays 355.968 x 239.760 um. Placed, the cells and macros now fill 70.6% of
its core, against the 63% that sized it (runs, Frame lookahead).
