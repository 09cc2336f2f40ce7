DMT interface
=============

The DMT block takes a ray and a displaced base triangle on the request link, walks
the triangle's displacement block, and returns one hit record for every ray on the
hit link. It reads displacement blocks through its own read-only cache, which fills
from the L1 over the L1 link. A register port on its own clock controls flushes and
the step limit and reads status and counters.

Numbers below are little-endian bit positions. FP32 means IEEE 754 binary32.

Ports
-----

============== ===== ====== ======== ==================================================
Port           Width Dir    Clock    Use
============== ===== ====== ======== ==================================================
clk            1     in     --       core clock, 1.05 GHz, southeast corner
rst_n          1     in     async    reset of both clock domains, active low
req_valid      1     in     clk      request beat valid
req_ready      1     out    clk      request beat accepted when both are high
req_data       512   in     clk      request beat
hit_valid      1     out    clk      hit record valid
hit_ready      1     in     clk      hit record taken when both are high
hit_data       128   out    clk      hit record
l1_req_valid   1     out    clk      L1 request valid, one request a cycle
l1_req_data    48    out    clk      L1 request
l1_rsp_valid   1     in     clk      L1 response valid, never back-pressured
l1_rsp_data    512   in     clk      L1 response, one 64-byte line
rclk           1     in     --       register port clock, 250 MHz, asynchronous to clk
reg_req        1     in     rclk     register request, 4-phase
reg_we         1     in     rclk     write when high, read when low
reg_addr       12    in     rclk     byte address
reg_wdata      32    in     rclk     write data
reg_ack        1     out    rclk     register acknowledge, 4-phase
reg_rdata      32    out    rclk     read data, valid while reg_ack is high
scan_en        1     in     --       scan shift enable, low in functional mode
scan_in        60    in     --       scan chain inputs
scan_out       60    out    --       scan chain outputs
============== ===== ====== ======== ==================================================

Request link
------------

A transfer takes place on a rising edge of clk where req_valid and req_ready are both
high. req_valid, once high, stays high with req_data unchanged until the transfer.
req_data[3:0] gives the beat type. A ray takes two beats, the ray beat and then
the triangle beat. The sender may hold req_valid low between them for any time.

Ray beat (type 1):

=========== ====== =====================================================
Bits        Field  Meaning
=========== ====== =====================================================
[3:0]       type   1
[19:4]      id     ray identifier, returned in the hit record
[31:20]     --     zero
[63:32]     t_min  FP32, start of the ray interval
[95:64]     t_max  FP32, end of the ray interval
[127:96]    o_x    FP32 origin
[159:128]   o_y
[191:160]   o_z
[223:192]   d_x    FP32 direction, need not be normalised
[255:224]   d_y
[287:256]   d_z
[511:288]   --     zero
=========== ====== =====================================================

Triangle beat (type 2):

=========== ====== =====================================================
Bits        Field  Meaning
=========== ====== =====================================================
[3:0]       type   2
[63:4]      --     zero
[159:64]    p0     FP32 x, y, z of base vertex 0 (x in the lowest word)
[255:160]   p1     base vertex 1
[351:256]   p2     base vertex 2
[447:352]   n      FP32 displacement of one height step
[481:448]   line   VA[39:6] of the triangle's displacement block
[511:482]   --     zero
=========== ====== =====================================================

The displaced surface is the set of points P(u, v, h) = p0 + u (p1 - p0) + v (p2 - p0)
+ h n, with u, v >= 0, u + v <= 1, and h the height that the displacement block gives
at (u, v).

A beat whose type is not the one expected next (a triangle beat first, a second ray
beat, or a type other than 1 and 2) is accepted, dropped and sets ERROR.protocol. The
beat that was expected is still expected. Reserved bits are ignored.

req_ready is low while the clk domain is in reset and while the setup unit's ray queue
cannot take the pair that the block holds: the queue is full, or the pair starts a new
triangle and no frame register or frame engine is free (DMT specification, Setup queue
and frame units). A ray with a NaN or infinite origin or direction component, a NaN t_min or
t_max, t_min < 0, t_min > t_max, or a zero direction gets a record with status
bad_ray. These checks read a subnormal value as zero of its sign. A triangle whose
frame cannot be inverted gets status degenerate for each of its rays. A ray that is
both bad and on a degenerate triangle gets bad_ray. t_max may be +infinity.

Hit link
--------

Every accepted ray gets exactly one record. Records leave in the order in which rays
end, which is not the order in which they came. A transfer takes place where
hit_valid and hit_ready are both high. hit_valid, once high, stays high with hit_data
unchanged until the transfer.

=========== ======= ===========================================================
Bits        Field   Meaning
=========== ======= ===========================================================
[15:0]      id      the ray's identifier
[16]        hit     1 when a surface point was found
[19:17]     status  0 done, 1 step_limit, 2 bad_ray, 3 degenerate, 4 range
[25:20]     leaf    micro-triangle of the hit (path, see the specification)
[31:26]     --      zero
[63:32]     t       FP32 ray parameter of the hit
[95:64]     u       FP32 barycentric u of the hit on the base triangle
[127:96]    v       FP32 barycentric v
=========== ======= ===========================================================

Without a hit, leaf, t, u and v are zero. A record with status step_limit carries the
nearest hit found before the limit, if any. Status range marks a ray whose
local-frame values overflow FP32; it carries no hit.

The hit is the nearest accepted leaf hit, ordered by t and then by the lower leaf
number. Which rays share a triangle, lane or cache line does not change any record.

L1 link
-------

The block sends a request for each cache line that it misses, at most 16 outstanding.
Each response returns one credit. Responses come in request order, one line each,
and may come in consecutive cycles. A request is outstanding from the clk edge that
sends it, so a response at that edge is taken as its own.

=========== ========= ==========================================================
Bits        Field     Meaning
=========== ========= ==========================================================
[33:0]      line      VA[39:6]
[37:34]     sequence  request number modulo 16, starting at 0 after reset
[38]        way       victim way hint: the way that the fill of this request writes
[44:39]     context   context of the first requester
[45]        parity0   even parity over bits [14:0]
[46]        parity1   even parity over bits [29:15]
[47]        parity2   even parity over bits [44:30]
=========== ========= ==========================================================

The way hint is an invalid way (way 0, where both are), else the set's least recently
used way, unless an earlier request of the set still holds that way: a request holds
its way until its fill has landed and every context that waited on it has used the
line once. Two outstanding requests of one set never name the same way, and while two
requests hold both ways of a set no request for a third line of that set is sent.

The response data is the line's 64 bytes, byte 0 in bits [7:0]. A response that
arrives while nothing is outstanding is dropped and sets ERROR.l1_unexpected. A
response that arrives while the clk domain is in reset is dropped. The credits and
the sequence number restart after each reset, so a response to a request from before
the reset is unexpected.

The L1 side resets with the clk domain: when the clk domain enters reset, the L1
forgets every request that the block has sent, including one sent at the first clk
edge after rst_n falls, and sends no response to any of them after the clk domain
leaves reset. A response carries no sequence number, so the block cannot tell a late
response to a request from before the reset from the response to its first request
after it; such a response would fill the new request's line with the old line's data.
The bench's L1 model forgets its outstanding requests when rst_n falls (bench reset
run).

Register port
-------------

A 4-phase handshake on rclk. The requester sets reg_we, reg_addr and reg_wdata and
raises reg_req, and holds all four until reg_ack rises. reg_rdata is valid while
reg_ack is high. The requester then lowers reg_req, and reg_ack falls after it. A new
request starts only after reg_ack has fallen. The register file is in the clk domain,
so an access takes about four rclk cycles and three clk cycles each way.

No acknowledge rises while either clock domain is in reset. A request held across the
end of reset is served after it, even where it had been served before the reset.
Status bits and counters follow their events by up to three clk cycles.

======= =============== ==== =====================================================
Offset  Register        Acc  Content
======= =============== ==== =====================================================
0x000   ID              RO   0x444D5400 + LANES
0x004   CONTROL         WO   bit 0: write 1 to start a flush; reads return 0
0x008   STATUS          RO   bit 0 flush_busy; bit 1 idle, 1 only while every
                             accepted ray has its record
0x00C   STEP_LIMIT      RW   bits [12:0], steps a ray may take; reset 4096; compared
                             at each commit as count >= STEP_LIMIT, so a write
                             takes effect at each ray's next committed step
0x010   ERROR           W1C  bit 0 protocol, bit 1 l1_unexpected, bit 2 unmapped;
                             an event in the cycle of a clearing write leaves the
                             bit set
0x014   RAYS_IN         RO   pairs taken by setup, 32-bit, wraps; a pair held in
                             the ingress is not yet counted
0x018   RAYS_OUT        RO   records sent
0x01C   STEPS           RO   bisection steps committed, all lanes
0x020   L1_REQUESTS     RO   requests sent on the L1 link
======= =============== ==== =====================================================

A read or write of any other offset returns zero, changes nothing and sets
ERROR.unmapped. Counters reset to zero and are not writable. A write to a read-only
register is ignored and does not set an error.

A write to CONTROL.flush while a flush is running is ignored. During a flush the
request link keeps accepting rays, which wait for the flush to end. A ray accepted
after the flush write gets a record from the memory image that the L1 gives after the
write. The image behind the L1 changes at the rclk edge that first sees the flush
write's reg_req high: requests sent before it get the old image, later ones the new.
A ray in flight at the write restarts and gets a record from that image too, unless
its record was already formed and waiting for the hit link, in which case that record,
from the old image, is sent as it is.

Reset
-----

rst_n is asserted asynchronously and released through a two-flop synchroniser in
each clock domain. The domains therefore leave reset at different times, and a
domain can be held in reset alone by stopping its clock while rst_n rises.

===================== ============================================================
Domain in reset       Effect
===================== ============================================================
clk                   every context is freed and its ray lost without a record;
                      a ray beat held without its triangle beat and the rays in
                      the setup queue are dropped, and a ray beat is expected
                      next; req_ready is low; hit_valid and l1_req_valid fall at
                      the first clk edge after rst_n falls, where a record offered
                      can still transfer and a request sent is one that the L1
                      forgets; L1 responses are dropped; the cache is emptied;
                      STEP_LIMIT, ERROR and the counters take their reset values;
                      no register access is acknowledged
rclk                  reg_ack is low from the fall of rst_n; no register access
                      is acknowledged or started
===================== ============================================================

The register port's levels that cross between the domains, the request level into clk
and the done level back into rclk, are held low by the sending domain's reset from the
fall of rst_n, with or without its clock. A domain therefore never acts on the other's
state from before the reset, and a request that was acknowledged before the reset is
not served again unless the requester still holds it when both domains have left reset.

The first cycle after a domain leaves reset may carry a transfer: a request beat is
accepted in it if req_ready is high, and a register request raised in it is served.

Order and shared resources
--------------------------

* Rays on one triangle, one cache line or one lane do not change each other's
  records. Only the order of records depends on them.
* Requests from several contexts for one line are merged into one L1 request.
* Lines of one set that several rays need in turn may be requested more than once,
  but every ray ends: each fill gives every context that waited on it one step
  (DMT specification, Forward progress).
* A flush and a miss for the same line: the flush waits for every outstanding fill,
  then clears the cache, so the line is fetched again by the restarted rays.
* Every record comes from one memory image, old or new, never a mix.
* A register write and read of the same register in consecutive accesses see the
  write.
