.. ============================================================================
.. specification.rst : traversal tile datasheet
.. ============================================================================

==================================
Traversal Tile trv_tile Datasheet
==================================

1 Design
========

The traversal tile walks a bounding-volume hierarchy for up to ``NumSlots``
rays at once, without a stack. Rays enter from the west, nodes are fetched
from the ray-tracing unit's L1 on the west side, and leaves leave to the east
for the triangle intersection unit, which answers each leaf with a hit
return. Each ray is an independent thread, as in the MIMD traversal unit of
the reference GPU (Siliconarts, "RayChip: Real-time Ray-tracing Chip for
Embedded Applications", Hot Chips 2014, section "RayCore - MIMD T&I Unit").
A ray whose node is not in the node cache is issued again on a later pass
instead of stalling the pipeline.

The tile issues one pass per cycle into a 15-stage pipeline. A pass reads
the ray's pointer word, fetches its node from a direct-mapped cache of 256
nodes, tests the node's box in six slab lanes, and writes the next pointer
word back. With 32 or more rays resident and the tree in the cache, the
tile visits one node per cycle.

``NumSlots`` is 64 in this implementation (section 5.4). The design accepts
64, 128 and 256.

Section and table numbers marked "interface" refer to the Traversal Tile
trv_tile Interface, and those marked "integration notes" to the Traversal
Tile trv_tile Integration.

1.1 Clocks
----------

The main clock ``clk`` runs at 1.125 GHz (period 889 ps) at the SS corner.
The fabric clock ``hclk`` runs at 400 MHz (period 2.5 ns) and is
asynchronous to ``clk``. Only the control unit uses ``hclk``.

2 Ports
=======

Every port is listed in Table 1. Interfaces marked valid/ready transfer a
word in every cycle in which both valid and ready are high at the rising
edge of ``clk``. A sender never lowers valid or changes data until the
transfer happens.

.. table:: Table 1. Ports

   ====================== ====== ===== ===== =======================================
   Port                   Dir    Bits  Edge  Function
   ====================== ====== ===== ===== =======================================
   ``clk``                in     1     south main clock
   ``rst_n``              in     1     south main reset, active low
   ``hclk``               in     1     south fabric clock
   ``hresetn``            in     1     south fabric reset, active low
   ``ray_in_valid``       in     1     west  ray offered
   ``ray_in_ready``       out    1     west  ray accepted
   ``ray_in_data``        in     256   west  ray word (Table 3)
   ``node_req_valid``     out    1     west  fill request
   ``node_req_ready``     in     1     west  L1 takes the request
   ``node_req_addr``      out    24    west  node address (base + index)
   ``node_rsp_valid``     in     1     west  fill response
   ``node_rsp_ready``     out    1     west  tile takes the response
   ``node_rsp_data``      in     280   west  address [279:256], node [255:0]
   ``leaf_valid``         out    1     east  leaf offered
   ``leaf_ready``         in     1     east  triangle unit takes the leaf
   ``leaf_data``          out    64    east  leaf word (Table 5)
   ``hit_valid``          in     1     east  hit return, no ready
   ``hit_data``           in     48    east  hit word (Table 6)
   ``ray_done_valid``     out    1     east  ray retired
   ``ray_done_ready``     in     1     east  consumer takes the done word
   ``ray_done_data``      out    32    east  tag of the retired ray
   ``ahb_hsel``           in     1     south AHB-Lite select
   ``ahb_haddr``          in     12    south byte address
   ``ahb_htrans``         in     2     south transfer type
   ``ahb_hwrite``         in     1     south write
   ``ahb_hsize``          in     3     south transfer size
   ``ahb_hwdata``         in     32    south write data
   ``ahb_hready``         in     1     south bus ready
   ``ahb_hrdata``         out    32    south read data
   ``ahb_hreadyout``      out    1     south slave ready
   ``ahb_hresp``          out    1     south slave response, 1 is ERROR
   ``scan_en``            in     1     south scan shift enable
   ``scan_in``            in     8     south chain inputs
   ``scan_out``           out    8     south chain outputs
   ====================== ====== ===== ===== =======================================

All ports except the AHB, ``hclk`` and ``hresetn`` belong to ``clk``. The
AHB ports belong to ``hclk``. ``scan_out`` is driven low by the RTL and
connected to the chains when scan is inserted.

3 Data Formats
==============

Floating-point values are IEEE 754 single precision (FP32) unless marked as
the 24-bit format of section 7.1. Bit 0 is the least significant bit.

3.1 Node
--------

A node is 256 bits, laid out as in Table 2. Nodes are stored depth-first,
so the first child of a node is the next node in memory. The skip link of a
node names the node to visit when its box is missed or when it is a leaf. A
skip link of zero is null, because the root (index 0) is never the target of
a skip.

.. table:: Table 2. Node word

   ========== ======= ===========================================
   Bits       Field   Content
   ========== ======= ===========================================
   [31:0]     xlo     box low bound in x, FP32
   [63:32]    xhi     box high bound in x, FP32
   [95:64]    ylo     box low bound in y, FP32
   [127:96]   yhi     box high bound in y, FP32
   [159:128]  zlo     box low bound in z, FP32
   [191:160]  zhi     box high bound in z, FP32
   [215:192]  skip    skip link, node index, 0 is null
   [216]      leaf    1 for a leaf
   [224:217]  count   primitive count
   [248:225]  offset  primitive offset
   [255:249]  --      reserved, ignored
   ========== ======= ===========================================

A node index is 24 bits. The address of node ``i`` is ``base + i`` modulo
2\ :sup:`24`, where ``base`` is the node-table base register.

3.2 Ray word
------------

The ray word of Table 3 enters on ``ray_in_data`` and is stored unchanged in
the ray RAM.

.. table:: Table 3. Ray word

   ========== ======= ===========================================
   Bits       Field   Content
   ========== ======= ===========================================
   [31:0]     ox      origin x, FP32
   [63:32]    oy      origin y, FP32
   [95:64]    oz      origin z, FP32
   [127:96]   dx      inverse direction x, FP32
   [159:128]  dy      inverse direction y, FP32
   [191:160]  dz      inverse direction z, FP32
   [223:192]  tmin    start of the ray interval, FP32
   [255:224]  tag     ray tag
   ========== ======= ===========================================

The low log2(``NumSlots``) bits of the tag name the ray's slot (bits
[229:224] for 64 slots). The sender must not offer a ray for a slot whose
earlier ray has not yet left on ``ray_done``. If it does, the ray waits at
the port until that slot is free.

3.3 Pointer word
----------------

Each slot has a 64-bit pointer word in the pointer register file (Table 4).

.. table:: Table 4. Pointer word

   ========== ======== ==========================================
   Bits       Field    Content
   ========== ======== ==========================================
   [23:0]     node     index of the next node to visit
   [55:24]    tmax     end of the ray interval, FP32
   [56]       hitseen  1 once a hit return with the hit flag came
   [63:57]    --       written as 0
   ========== ======== ==========================================

A new ray has no pointer word yet. Its passes use node 0, tmax equal to
+inf and hitseen 0 in place of the word read, until one of them visits the
root (Table 9 rows 3, 4 or 5).

3.4 Leaf, hit and done words
----------------------------

A leaf is sent for every leaf node whose box is hit (Table 5). The triangle
unit answers each leaf with exactly one hit return (Table 6).

.. table:: Table 5. Leaf word

   ========== ======== ==========================================
   Bits       Field    Content
   ========== ======== ==========================================
   [7:0]      slot     slot of the ray, upper bits 0 below 256 slots
   [15:8]     count    primitive count of the leaf
   [39:16]    offset   primitive offset of the leaf
   [63:40]    tmax     ray tmax in the 24-bit format, rounded up
   ========== ======== ==========================================

.. table:: Table 6. Hit word

   ========== ========= =========================================
   Bits       Field     Content
   ========== ========= =========================================
   [7:0]      slot      slot named by the leaf
   [39:8]     t         distance of the nearest hit in the leaf, FP32
   [40]       hit       1 when the leaf holds a hit
   [41]       term      1 to end the ray (any-hit rays)
   [47:42]    --        ignored
   ========== ========= =========================================

``ray_done_data`` carries the tag of the retired ray.

4 Traversal
===========

A ray starts at node 0 with tmax equal to +inf. Each visit tests the box of
the current node against the interval [tmin, tmax] and chooses the next node
as Table 7 gives.

.. table:: Table 7. Next node

   ========= ======== =========================== ========================
   Leaf      Box      Next node                   Event
   ========= ======== =========================== ========================
   0         hit      current + 1                 none
   0         miss     skip                        none
   1         hit      skip                        leaf sent, ray waits
   1         miss     skip                        none
   ========= ======== =========================== ========================

A next node of 0 (a null skip) retires the ray, which then sends its tag on
``ray_done``. A ray that waits for a hit return is issued again when the
return arrives. That pass first sets tmax to min(tmax, t) when the hit flag
is set, and then visits the skip node. If the skip was null, or the return
carries the term flag, the pass retires the ray instead.

A hit return with the hit flag clear leaves tmax unchanged. The minimum is
taken on FP32 values in IEEE order without flushing, with ``t`` ignored when
it is a NaN, and the old tmax kept when the two are equal (-0 equals +0).
The next node ``current + 1`` wraps modulo 2\ :sup:`24`, so a wrap to 0
retires the ray.

5 Pipeline
==========

A pass takes 15 cycles from issue to the pointer write, as Table 8 shows,
which is the specification's bound. An assertion in the RTL holds this
latency. The slab lanes take seven stages, because the subtract, multiply
and their outward rounding carry about 6 ns of logic at the SS corner.

.. table:: Table 8. Pipeline stages

   ======== ========= =====================================================
   Stage    Unit      Work
   ======== ========= =====================================================
   1        sched     pick a slot, drive the pointer read address
   2        fetch     pointer word out (or the new-ray word), drive node,
                      tag and ray RAM addresses, read the valid bit
   3        fetch     node, tag and ray words out of the macros, tag compare,
                      miss-table lookup, node address base + node formed
                      from the registered node index
   4        box       operands to the lane input registers,
                      tmax = min(tmax, t) for a hit reissue, node address
                      into the miss table and the request queue
   5 to 11  box       subtract, round, multiply, round in each lane
   12, 13   box       entry and exit per axis, merge with tmin and tmax
   14       adv       next pointer, credits, leaf or done into its queue
   15       adv       pointer write, slot state update
   ======== ========= =====================================================

A slot can be issued again in the cycle after its pointer write, so the
register file never reads and writes one word in the same cycle.

5.1 Outcome of a pass
---------------------

Stage 14 decides each pass in the order of Table 9. The first row that
applies is taken.

.. table:: Table 9. Pass outcome at stage 14

   ==== ============================================= ================== ===================
   Row  Condition                                     Pointer written    Slot after
   ==== ============================================= ================== ===================
   1    not a new ray, and node is 0 or term is set   0                  retired
   2    tag miss                                      unchanged          ready
   3    leaf hit                                      skip, even if 0    waiting for hit
   4    next node is 0 (Table 7)                      unchanged          retired
   5    otherwise                                     next node          ready
   ==== ============================================= ================== ===================

Rows 1 and 4 need a done credit and row 3 a leaf credit. A pass that needs
a credit and finds none is treated as row 2 (replay), except that row 1
still writes node 0, so the term flag is not lost and the next pass retires
the ray. Every pass writes its
pointer word at stage 15, with tmax after the stage-4 minimum and hitseen
set when a hit return with the hit flag has come. A new ray keeps its
new-ray flag until a pass visits the root, so a replayed first pass is
never taken for a null pointer in row 1.

A pass visits its node when it takes row 3, 4 or 5. The visit counter
counts these passes.

5.2 Slot states
---------------

The scheduler keeps each slot's state in flip-flops (Table 10).

.. table:: Table 10. Slot states

   ============ ===================================================
   State        Meaning
   ============ ===================================================
   empty        no ray, a new ray may be loaded
   ready        may be issued; a flag marks a new ray
   in flight    one pass is in the pipeline
   wait hit     a leaf was sent, waits for its hit return
   retiring     the done word is queued, waits until it leaves
   ============ ===================================================

A slot becomes retiring at stage 14, when its done word is queued, and
empty when the done word is taken on ``ray_done``. The done word can be taken
in the cycle of the pass's stage 15, so the stage-15 update never overwrites
the state of a retiring slot. A new ray for the slot can be loaded in the
cycle after its done word is taken.

5.3 Issue
---------

In each cycle the scheduler issues at most one pass. Candidates are taken in
this order:

1. a fill bubble, when a fill response is waiting (section 6),
2. the slot at the head of the hit queue, when that slot is waiting for a hit,
3. ready slots in round-robin order, starting after the last slot picked
   from the ready set.

The round robin searches in two levels, over groups of 16 slots and then
within the chosen group. Only a pick from the ready set moves the last slot
picked. Hit reissues and fill bubbles leave it unchanged.

A new ray waits to be written when the word at the head of the skid buffer
names an empty slot. While it waits to be written into ray RAM bank ``p``
(even or odd slots), only slots of the other parity are issued, from the
hit queue and from the ready set alike. If none of those is ready, no pass
is issued. The load therefore waits at most one cycle. A ray for an occupied
slot does not hold back the issue of its parity, because that slot's own
passes must go on for it to retire. Fill bubbles are exempt from the parity
rule, because they read no ray bank.

5.4 Ray loads
-------------

The ray-in skid buffer holds two words. ``ray_in_ready`` is high when the
buffer has room, the tile is enabled and the main domain is out of reset.
The word at the head is loaded into its slot when the slot is empty and its
bank is not read in that cycle. The bank of slot ``s`` is ``s`` modulo 2,
and the word is stored at entry ``s / 2`` of that bank. The slot then
becomes ready with the new-ray flag set.

``NumSlots`` is 64, the slot count whose size came nearest the estimate of
50,000 cells. The first mapped synthesis at 128 slots gave 56,820 cells, and
generic synthesis gave 49,648 cells at 64 slots, 53,015 at 128 and 59,899 at
256 (run R1). Each ray RAM bank then uses 32 of its 64 words, and the pointer
register file 64 of its 128 words.

The estimate is not met at 64 slots. Table 11 gives the planned and the
synthesized cells of each unit in run R9, which is the synthesis of the flow
of commit 1146b3a on the RTL of commit eaf9b76 (the frozen netlist). The
design has 56,566 cells with the six macros, 13% over the estimate, and
56,560 standard cells, the count that sign-off reports. The top level holds
the six macros, the nine root gates of section 10.3, their enable flip-flop
with its OR and inverter, and two tie cells. Release 1.1 adds 77 cells and
removes 51 in ``u_ctrl`` (section 10.2).

.. table:: Table 11. Cells per unit, run R9 synthesis

   ============ ========= ============ ======= ====================================
   Unit         Planned   Synthesized  Ratio   Main cause of the difference
   ============ ========= ============ ======= ====================================
   ``u_sched``  5,000     2,876        0.58    slot state, planned for 128 slots
   ``u_fetch``  5,000     7,717        1.54    cache storage, fill hold
   ``u_box``    28,000    32,260       1.15    seven-stage slab lanes
   ``u_adv``    4,000     3,407        0.85    --
   ``u_queues`` 5,000     8,374        1.67    queue words in flip-flops
   ``u_ctrl``   3,000     1,912        0.64    --
   top          --        20           --      macros, root gates
   total        50,000    56,566       1.13
   ============ ========= ============ ======= ====================================

The queues hold every word of section 8 and of the skid buffer in
flip-flops: 16 leaf words of 62 bits, 16 hit words of 40 bits, 16 done words
of 32 bits, two ray words of 256 bits and the leaf and hit port registers,
2,760 bits in all and 2,818 flip-flops with the pointers and counts. Most of
the remaining cells select these words. The hit queue shifts, so each of its
bits has a load and shift select (1,965 cells). The leaf queue is read
through a 16-way mux into the leaf port register (1,598 cells), the done
queue through one to ``ray_done_data`` (600 cells), and the skid buffer
through a two-way select into the ray RAM write data (552 cells). Here and
below, such counts are the logic cells of the R9 netlist that feed only the
named registers or ports.

The fetch unit has 2,074 flip-flops: the 256 cache valid bits, the 280-bit
response register, the stage-4 node and ray words (505 bits), the request
queue (8 words of 27 bits) and the miss table. The valid bits need a line
decode and a 256-way read select besides their flip-flops (963 cells). The
stage-4 ray word is selected from the two ray RAM banks by the slot's parity
(566 cells). The fill hold of section 6.3 adds 64 flip-flops, a holder slot
and two flags per entry. A further 359 cells either depend on these
flip-flops or feed only them, most of them compares of each holder with the
slots at stages 3 and 15 and of each held line with the other entries.

The slab lanes have seven stages instead of five, so that every stage meets
the 889 ps clock (runs R3 and R4). Each lane has about 637 flip-flops and
4,960 cells, and the merge 545 flip-flops and 2,497 cells. The scheduler is
under its plan because its slot state scales with ``NumSlots``, which was
planned at 128 (5,287 cells in run R1).

6 Node Cache and Fills
======================

The node cache is direct mapped with 256 lines. Line ``i`` modulo 256 holds
node ``i``. Node bits [127:0] are stored in node RAM 0, bits [255:128] in
node RAM 1, and index bits [23:8] in the low 16 bits of the tag RAM, whose
bits [31:16] are written as 0. Valid bits are flip-flops. A pass hits when
the line's valid bit is set and all 32 tag bits equal index bits [23:8]
extended with zeros.

6.1 Miss table
--------------

The miss table has 8 entries. Each holds the node address, the node index,
a current flag and a sent flag. On a tag miss at stage 3, a fill request is
sent if no valid entry holds that address (current or not) and an entry is
free. The lowest free entry is then written as current and the address is
queued for ``node_req``. The sent flag is set when the request leaves on
``node_req``. With the table full, the pass replays and no request is
sent. Every tag miss can request a fill, including a pass that takes Table 9
row 1 and retires its ray. A node is requested at most once while its line
holds it, so a node that has been filled is not requested again until an
invalidate, a base write or a reset.

Invalidate and an accepted write to the base register, even of an
unchanged value, clear every current flag and every cache valid bit in one
cycle. A reset clears every valid bit and every
entry. A cleared current flag stands for an older generation of the cache.
Flags are used in place of a generation count, because a count wraps after
a few advances and a late response could then match again.

6.2 Fill responses
------------------

A request is offered on ``node_req`` from stage 5 of the pass that missed at
the earliest. A response is held in the response register until its bubble
has written it or it is dropped. ``node_rsp_ready`` is high when that
register is empty and the main domain is out of reset. When a response is
taken into the register, the tile records which valid entries, holds
excepted, have been sent at that moment. In the next cycle the held
response is compared only with those recorded entries:

- If it matches a current entry, the scheduler leaves one issue slot empty
  and the node and tag RAMs are written in that bubble at stage 2. The
  line's valid bit is set and the entry is freed, or kept as a hold
  (section 6.3). If invalidate or a base
  write comes between the compare and the write, the write is dropped and
  the entry freed.
- If it matches an entry that is not current, the response is dropped and
  the entry is freed.
- If it matches no recorded entry, the response is dropped and no entry
  changes.

A response that is dropped frees the register at the end of the compare
cycle. A response that fills is written at the third ``clk`` edge after it
was taken, which also frees the register, so the fill rate is at most one
fill every 4 cycles. Interface Table 2 gives the resulting response rate.

Because an address has at most one entry, a response can match at most one.
The L1 may answer requests in any order. A response to a request made before
a reset of the main domain matches no recorded entry and is dropped, even
when a new entry for the same address exists but its request has not yet
left. The L1 must answer requests for one address in the order it took
them.

No pass reads the node RAMs or valid bits in the cycle of a fill write,
because the bubble holds stage 2. A pass issued before the bubble uses the
old line and valid bit, and passes issued after the bubble see the new line.

6.3 Fill hold
-------------

Rays whose nodes share a line could otherwise evict each other's fills for
ever. With 64 rays issued in turn and fills 20 cycles long, every fill for
line ``i`` can be replaced before the ray that asked for it comes back, and
no ray advances. A filled line is therefore held for the slot that asked
for it until that slot has read it.

Each miss-table entry also records the slot of the pass that made it, as
its holder. When the entry's fill is written, the entry is not freed but
stays as a hold on its line. A held response whose entry is current is
dropped, and the entry freed, when another entry holds the line of that
entry's node. The rays that wanted it then miss again and request it again.
The check is made at the compare, so a later release does not revive the
response. A hold is released, and its entry freed, at the first of these
events:

- a pass of the holding slot reaches stage 3, since that pass reads the
  new line,
- the pointer write at stage 15 of a pass that retired the holding slot's
  ray,
- invalidate or an accepted base write,
- a reset of the main domain.

At that same stage-15 write, every entry that the retired slot waits on
loses its holder. Such an entry is freed when its fill is written, with no
hold. Because a slot's pass after its miss always reaches stage 3, a hold
lasts at most one round of the issue order while ENABLE is 1, and every
hold lets its ray's next pass read its node. While ENABLE is 0 no pass is
issued, so holds stay until the tile is enabled again or a clear comes. A
held entry is never recorded for a response, so a repeated answer from the
L1 for its address is dropped and leaves the hold in place.

7 Box Test
==========

Each of the six slab lanes computes ``(bound - origin) x invdir`` for one
bound. Lanes 0 to 5 take xlo, xhi, ylo, yhi, zlo and zhi with the origin and
inverse direction of that axis.

7.1 The 24-bit format
---------------------

The lanes work in a 24-bit format with a sign bit [23], the FP32 exponent
[22:15] with bias 127, and a 15-bit fraction [14:0]. Exponent 255 with a
zero fraction is infinity. The lanes never produce a NaN. There are no
subnormals. A value with exponent 0 is a zero.

7.2 Rounding
------------

Every result is the exact value of the operation on its inputs, rounded to
the 24-bit format in a fixed direction. A lane is an entry lane when its
bound is a low bound and the sign bit of ``invdir`` is 0, or a high bound
and the sign bit is 1. The other lanes are exit lanes.

.. table:: Table 12. Rounding directions

   ============ ===================== ======================
   Lane         Difference rounds     Product rounds
   ============ ===================== ======================
   low bound    toward -inf           entry: toward -inf,
                                      exit: toward +inf
   high bound   toward +inf           entry: toward -inf,
                                      exit: toward +inf
   ============ ===================== ======================

This keeps every product outward: an entry distance is never above the
exact one, and an exit distance never below it.

7.3 Inputs, zeros and overflow
------------------------------

- An FP32 input with exponent 0 is taken as a zero of its sign.
- An exact difference of zero is +0. A zero product has the sign of the
  exclusive OR of the operand signs.
- A rounded result whose exponent would be below 1 is flushed to a zero of
  its sign.
- A result too large for the format follows IEEE 754 directed rounding: toward
  +inf a positive overflow gives +inf and a negative one the largest
  negative finite value (0xFF7FFF), and toward -inf a positive overflow gives
  the largest finite value (0x7F7FFF) and a negative one -inf.

Rounding is done with an unbounded exponent first, and the flush and
overflow rules are applied to the rounded value. A value just below the
smallest normal that rounds up to it is therefore kept (0x008000), not
flushed. Below 2\ :sup:`-126` the flush can move an exit distance inward to
zero, which is the one place where the result is not outward.

An infinite difference times a finite nonzero ``invdir`` is an infinity with
the exclusive OR of the signs. The difference of infinities of opposite
signs is the infinity of the bound's sign.

7.4 Special cases
-----------------

A zero or infinite difference in Table 13 means the difference after it is
rounded to the 24-bit format, so a difference flushed to zero or overflowed
to infinity counts. A NaN ``invdir`` still selects entry or exit by its sign
bit. The cases of Table 13 give the lane's outward infinity, which is -inf
for an entry lane and +inf for an exit lane.

.. table:: Table 13. Cases that give the outward infinity

   ================================================= ==========================
   Case                                              Example
   ================================================= ==========================
   bound, origin or invdir is a NaN                  invdir = 0x7FC00000
   bound and origin are infinities of one sign       inf - inf
   zero difference times an infinite invdir          ray in the slab's plane
   infinite difference times a zero invdir           zero times inf
   ================================================= ==========================

7.5 Merge
---------

``tmin`` is converted to the 24-bit format rounding toward -inf, and
``tmax`` rounding toward +inf, with the rules of 7.3. A NaN ``tmin`` becomes
-inf and a NaN ``tmax`` +inf. For each axis the entry lane gives the entry
distance and the exit lane the exit distance. Then

- entry = max(tmin, entry x, entry y, entry z),
- exit = min(tmax, exit x, exit y, exit z),

and the box is hit when entry is not greater than exit. The comparisons
treat -0 and +0 as equal, and an entry and exit that are both +inf (or both
-inf) give a hit.

The leaf word's tmax is the pass's tmax converted in the same way as the
merge's tmax.

8 Credits
=========

The leaf, hit and done queues hold 16 words each, and ``leaf_data`` is
driven from a port register behind the leaf queue. A pass that sends a leaf
takes a leaf credit at stage 14. The credit returns when the hit return for
that leaf leaves the hit queue, which is when its reissue is picked. A pass
that retires a ray takes a done credit at stage 14, which returns when the
done word is taken on ``ray_done``. Both counts start at 16.

The hit queue therefore never holds more than 16 words, and a hit return is
never lost. A reissue from the hit queue needs no credit, so a stall on
``leaf_ready`` or ``ray_done_ready`` never stops the hit queue from draining.

A hit return is registered at the port and checked in the next cycle. It
is enqueued only when it names a slot that is waiting for a hit and has no
return queued yet. Otherwise it is dropped and counted in DROPPED. This
happens only when the triangle unit sends a return that no leaf asked for,
or after a reset of the main domain. Returns that arrive while the main
domain is in reset are lost and not counted.

A hit return carries no mark of the leaf's age, so a return for a leaf sent
before a reset of the main domain would be taken for the new ray in that
slot, and up to 32 returns could meet a queue of 16. The triangle unit must
therefore be reset by the same ``rst_n``, and must not send a return after
the reset for a leaf that it took before it.

9 Control Registers
===================

The control unit is an AHB-Lite slave on ``hclk``. It accepts 32-bit
accesses (``ahb_hsize`` = 2) to the word addresses of Table 14. Registers
other than ID live in the ``clk`` domain, and each access to them waits for
a handshake (section 10.2) with 3 to 6 wait states. A read of ID and every
IDLE or BUSY transfer get OKAY with no wait state. These accesses get a
two-cycle ERROR response and have no effect:

- an ``ahb_hsize`` other than 2,
- an unmapped or misaligned address,
- a read of CMD,
- a write to a read-only register, ID included,
- any access, ID included, while the main domain is in reset as seen in
  ``hclk``,
- a BASE write while ENABLE is 1 or BUSY is 1.

.. table:: Table 14. Register map

   ======= ========= ==== ==========================================================
   Offset  Name      Type Content
   ======= ========= ==== ==========================================================
   0x000   CTRL      RW   [0] ENABLE
   0x004   CMD       WO   [0] INVALIDATE, [1] CLEAR_COUNTERS, write 1 to act
   0x008   BASE      RW   [23:0] node-table base
   0x00C   STATUS    RO   [0] BUSY (a slot occupied), [24:16] rays resident
   0x010   CYCLES    RO   ``clk`` cycles with ENABLE set
   0x014   VISITS    RO   node visits, at stage 14
   0x018   PASSES    RO   passes issued, hit reissues included, bubbles not
   0x01C   MISSES    RO   tag misses at stage 3
   0x020   FILLS     RO   lines written into the cache
   0x024   LEAVES    RO   leaves sent, at stage 14
   0x028   RETIRED   RO   rays retired, at stage 14
   0x02C   HITS      RO   accepted hit returns with the hit flag
   0x030   DROPPED   RO   hit returns dropped at the enqueue check
   0x03C   ID        RO   0x5452 in [31:16], ``NumSlots`` in [8:0]
   ======= ========= ==== ==========================================================

Counters are 32 bits, wrap, and are cleared by CLEAR_COUNTERS and by a reset
of the main domain. Counter events reach the counters one cycle late, and
so do the clears of CLEAR_COUNTERS and of a reset. A clear wins over an
increment at the same edge. Register bits without a field read 0.

While ENABLE is 0, no pass or hit reissue is issued and ``ray_in_ready`` is
low. Fill bubbles still run, so fills drain, and rays already in the skid
buffer may still be loaded into free slots. Passes already in the pipeline
finish, and rays stay resident. A write to BASE is taken only while ENABLE
and BUSY are 0. Fills may still be outstanding then, and the current flags
of section 6.1 drop their responses. INVALIDATE is taken at any time, but
passes already past stage 2 may still use old lines, so software invalidates
with the tile disabled and idle.

10 Clocks, Resets and Scan
==========================

10.1 Resets
-----------

Both resets may be asserted asynchronously. Each is synchronized by two
flip-flops in its own domain, and the synchronized main reset is called
``rst``. Every control flip-flop has a synchronous reset, while data
registers and the synchronizers have none. The flip-flops of the reset
handshake (section 10.2) have none either, since a reset of any one of them
would break the handshake. They reach a correct state from any start, but in
a four-state simulation from unknown values ``crossing_reset`` and
``reset_confirm`` stay unknown until the first access. ``rst_n`` must stay
low for at least 8 ``clk`` cycles and ``hresetn`` for at least 4 ``hclk``
cycles. Table 15 gives what a reset of one domain alone does. Section 10.2
gives the ERROR window when the two resets overlap.

.. table:: Table 15. Reset of one domain

   ================================ =================================== =====================================
   Item                             ``rst_n`` low, ``hresetn`` high      ``hresetn`` low, ``rst_n`` high
   ================================ =================================== =====================================
   slots, queues, credits, cache    emptied, valid bits cleared         unchanged, traversal continues
   CTRL, BASE, counters             reset to 0                          unchanged
   ray and node response readies    low from the first cycle with       unchanged
                                    ``rst`` high
   hit returns                      dropped                             unchanged
   ``leaf_valid``, done valid       low from the first cycle with       unchanged
                                    ``rst`` high
   ``node_req_valid``               low from the second cycle with      unchanged
                                    ``rst`` high. A request taken at
                                    the end of the first is answered
                                    and dropped as interface Table 6,
                                    row 11 gives.
   AHB slave                        ERROR on every access until the     reset, ``ahb_hreadyout`` high
                                    reset handshake ends
   access waiting on a handshake    ends with ERROR                     abandoned
   ================================ =================================== =====================================

A register write is applied whole or not at all. A write that is waiting
when ``hresetn`` is asserted may still be applied once. A write is never
applied twice, and no write is applied that the bus did not make. The
slave sees a reset of the main domain at most 6.8 ns after ``rst`` rises,
within about five ``hclk`` cycles of ``rst_n`` falling. An access that ends
with OKAY or with ERROR in that time may have been applied just before the
reset, which then clears its effect.

The slave leaves reset two ``hclk`` edges after ``hresetn`` rises. The bus
master is on the same reset through its own synchronizer and must not start
a transfer before then. When ``hresetn`` is asserted during the data phase
of a write, ``ahb_hwdata`` must stay valid until the slave has seen the
reset.

10.2 Crossing
-------------

Register accesses cross from ``hclk`` to ``clk`` by a four-phase handshake.
The ``hclk`` side holds the address, write flag and data stable, then raises
the request. The ``clk`` side acts once on a rising request that it sees
through a two-flop synchronizer, places read data and a status bit in held
registers and raises the acknowledge. The request falls when the
acknowledge is seen, and the acknowledge falls when the falling request is
seen.

Each end also resets when the other domain is in reset, as seen through its
own synchronizer. Every crossing path has a maximum delay D of 889 ps in the
SDC, which includes the first stage's setup time. A change launched at
time t is taken by a synchronizer's first stage at the first edge after
t + D at the latest, or at an earlier edge that it meets. The output
follows one edge later, so it changes between one period and two periods
plus D after t. Values pass in the order in which they were launched, and a
pulse shorter than a period can be lost.

Reset handshake. A request that the slave raised before it saw a main reset
must never be taken after that reset. The ``clk`` side therefore holds the
crossing in reset after ``rst`` until the slave has confirmed the reset with
its request low. Table 15a lists the flip-flops that do this.

.. table:: Table 15a. Reset handshake

   ======================= ====== ============================================================
   Flip-flop               Clock  Next state
   ======================= ====== ============================================================
   ``reset_to_bus``        clk    ``rst`` or ``crossing_reset``, which the slave sees through
                                  ``main_reset_to_bus_sync`` as the start of a main reset
   ``crossing_reset``      clk    rises where ``rst`` or ``reset_owed`` is high and
                                  ``reset_confirm`` is seen low, falls where ``rst`` is low
                                  and ``reset_confirm`` is seen high
   ``reset_owed``          clk    set while ``rst`` is high, cleared where ``rst`` is low and
                                  ``crossing_reset`` is high
   ``armed``               clk    none of ``rst``, ``crossing_reset``, ``reset_owed`` and the
                                  fabric reset as seen on ``clk``; a request is taken only
                                  while it is high
   ``reset_confirm``       hclk   ``crossing_reset`` seen through ``crossing_reset_sync`` and
                                  the request low, at every edge
   ======================= ====== ============================================================

While the slave sees ``reset_to_bus`` or ``crossing_reset`` high, it
answers every access with ERROR, raises no request, and ends an access that
waits on the handshake with ERROR and a falling request. ``crossing_reset``
is a four-phase request of its own, which rises only while the confirmation
is seen low and falls only while it is seen high. The confirmation refers to
it alone, because ``reset_to_bus`` falls with a short ``rst`` before an owed
``crossing_reset`` has risen. ``reset_confirm`` reaches ``clk`` through
``reset_confirm_sync``. A main reset that comes while the confirmation of
the previous one is still seen on ``clk`` waits in ``reset_owed``, because
the slave may not yet have seen the previous reset end. The fabric reset
does not clear ``reset_confirm``, so that its low cannot stand for the slave
having seen a main reset end. The request is held low by the fabric reset
anyway.

No stale request is taken, for these reasons. A low ``reset_confirm`` is
launched only where the slave sees ``crossing_reset`` low, or sees its own
request high, which it raised with ``crossing_reset`` seen low. After the
confirmation that ended one handshake, the next high confirmation therefore
follows the slave's view of the next rise of ``crossing_reset``, and every
request raised before it is already low. When ``crossing_reset`` falls at ``clk`` edge c, the
confirmation seen there was launched at an ``hclk`` edge h no later than
c - Tc. ``armed`` rises one cycle later, so the first take is at c + 2 Tc,
on a request sample whose first stage was clocked at c or later. That
sample shows the request as launched at c - D = c - Tc or later, which is
after h. The argument uses only the order in which each synchronizer passes
values and D being no longer than Tc, so it holds for either capture outcome
at every stage and for any phase and ratio of the two clocks.

After a fabric reset the ``clk`` side takes requests again one cycle after
the reset is seen to end. The slave lowered its request at the first
``hclk`` edge of its reset, at least two ``hclk`` periods before the reset
ended (``hresetn`` low for at least 4 cycles), so every request seen after
that is a new one.

With Tc = 0.889 ns, Th = 2.5 ns and D = 0.889 ns, the handshake takes at
most:

- 4 Tc + 4 Th + 2 D = 15.3 ns from ``rst`` rising to ``crossing_reset``
  falling, for a reset that comes alone,
- Tc + 2 Th + D = 6.8 ns more until the slave sees the end of the reset.
  With ``rst_n`` at its minimum of 8 cycles, the slave answers ERROR until
  at most 15.9 ns (6.4 ``hclk`` periods) after ``rst`` falls. For a reset
  long enough that the confirmation arrives before ``rst`` falls (``rst_n``
  low for about 17 cycles or more), it is at most 2 Tc + 2 Th + D = 7.7 ns,
- 9 Th + 5 D = 26.9 ns (10.8 ``hclk`` periods) after ``rst`` falls, for a
  reset that comes before the slave has seen the previous handshake end.
  ``crossing_reset`` then waits in ``reset_owed`` until the slave has seen
  the previous end, and the whole handshake runs after that. An access
  accepted in the gap can still end with ERROR.
- 9 Th + 5 D = 26.9 ns after ``rst`` falls, as after an owed reset, when
  ``hresetn`` is low at any time during a main reset. An
  access made after the slave has left its own reset ends with ERROR only
  within that time. The handshake runs through the fabric reset, because
  ``reset_confirm`` has no reset and the request is held low.

The handshake assumes that ``clk`` runs and that ``hclk`` stops only as the
clock rule of integration notes Table 9 allows. It also assumes the maximum
delay D on every crossing path, ``hresetn`` low for at least 4 ``hclk``
cycles, and a slave that raises a request only with the acknowledge seen
low. Release 1.0 had no reset handshake, and its slave saw ``rst`` directly.
There a write raised in the last ``hclk`` cycle before the slave saw the
reset could reach ``clk`` up to 8.56 ns after ``rst`` rose and be taken
after an 8-cycle reset, although it ended with ERROR.

10.3 Clock gating
-----------------

Root clock gates feed each slab lane, the merge, the fetch pipeline and the
advance pipeline. The fetch gate drives the stage 2 to 4 registers only,
and the advance gate the stage 5 to 15 sideband registers. Cache valid
bits, the miss table, the response register and the request queue run on
the ungated clock, so that invalidate acts while the tile is idle. The
queues, slot states and control unit also run on the ungated clock.

Below the root, synthesis gives every bank of at least 8 flip-flops that
share a load enable a fine clock gate of the same cell, whose test enable
is moved to ``scan_en`` with the scan flip-flops. The queue entries and
the fill response register are gated this way, and they hold most of the
flip-flops on the ungated clock.

The nine gates share one enable flip-flop, ``cg_enable_q[0]``, which takes
(busy or reset) and sits beside them. Busy is set while a slot is occupied,
a miss-table entry is valid (holds included) or a fill response is held. The
flip-flop has a QN output only, so one inverter drives the enable pins of all
nine gates. It resets to 1, so the gated flip-flops see the reset.

The RTL writes nine enable bits, one per gate, but all nine have the same
clock, the same input and the same reset value. Synthesis reduces a register
whose bits are equal in this way to one bit, and neither the RTL nor the
synthesis script marks the bits to be kept, so the netlist has one
flip-flop. One flip-flop is enough for the function, since every gate needs
the same enable in the same cycle.

Busy also enters a two-flop shift register, and no pass or bubble is issued
until both of its flip-flops are set. When the tile leaves idle, the first
pass is therefore issued two cycles after busy rises, once the enable
flip-flop has opened the gates. The gates are ``ICGx*_ASAP7_75t_L`` cells
with their test enable on ``scan_en``.

10.4 Scan
---------

Scan is full. Every flip-flop is replaced by a scan flip-flop and stitched
into seven chains on ``clk`` and one on ``hclk``. Shift runs both clocks at
10 ns with ``scan_en`` high.

11 Floorplan
============

The core holds the standard-cell area and the macro area at 54% utilization
in a 4:3 outline. The frozen netlist has 8,499.8 um2 of standard cells once
the scan flip-flops are swapped in (7,647.0 um2 as synthesized) and
6,553.2 um2 of macros, so the core needs 27,876 um2. The die is 4k by 3k,
with k a multiple of 0.27 um so that both sides stay on the row and site
grid, and the core is the die less 2.16 um on every side. Solving for the
core area and rounding k to that grid gives k = 49.41 um and the outline of
Table 16. The outline was fixed at RTL freeze from the area of run R7, and
R9 repeats it.

.. table:: Table 16. Outline, runs R7 and R9

   ============================== ===========================
   Item                           Value
   ============================== ===========================
   Die                            197.64 um by 148.23 um
   Die area                       29,296 um2
   Core                           193.32 um by 143.91 um
   Core area                      27,820.7 um2
   Starting utilization           54.11%
   ============================== ===========================

Data flows from west to east. The macros stand in a west region 74.5 um wide
in two columns, with their M4 pin edges facing an 8 um channel or the core,
as Table 17 gives for run R9. Coordinates are taken from the lower left
corner of the core. Node RAM 0 and node RAM 1 sit at the heights of the
lanes that take their bounds, which gave 8% less wire than one shared
channel at global placement (run R2).

.. table:: Table 17. Macro placement, run R9 (core coordinates, um)

   ================================ =================== ====== ====== ====== ======= =======
   Instance                         Macro               Orient x0     y0     x1      y1
   ================================ =================== ====== ====== ====== ======= =======
   ``u_node_ram_0.u_macro``         fakeram_256x128     MY     16.52  46.99  33.24   130.99
   ``u_node_ram_1.u_macro``         fakeram_256x128     MY     41.26  0.00   57.98   84.00
   ``u_ray_ram_0.g_single.u_macro`` fakeram7_64x256     MY     0.00   0.00   33.25   46.80
   ``u_ray_ram_1.g_single.u_macro`` fakeram7_64x256     MY     41.26  84.24  74.51   131.04
   ``u_tag_ram.u_macro``            fakeram7_256x32     MY     0.00   46.99  8.36    88.99
   ``u_ptr_rf.g_single.u_macro``    fakeregfile_128x64  MY     0.00   89.14  8.36    122.74
   ================================ =================== ====== ====== ====== ======= =======

The six slab lanes are placement regions 80.79 um wide and 16.47 um tall
from x = 82.51 um, 8 um east of the macro region, stacked from north to
south in the order x low, x high, y low, y high, z low, z high, so that each
axis pair meets the merge column at one height. The stack is centred on the
part of the core above a 20 um strip along the south edge. A lane holds
about 665 um2 of cells in 1,330.6 um2, about 50% local utilization, which
leaves room for repair buffers. The merge column stands east of the lanes
from x = 163.30 um and leaves an 18 um strip along the east edge. Every cell
of a lane or of the merge is assigned to its region. The clock-root region
is centred on the ``clk`` pin at the south edge and holds the nine root gates
with their enable flip-flop and its inverter. The scheduler, control unit,
queues and advance unit have no region, and the south and east strips are
left for them next to their pins. Table 18 gives the regions of run R9.

.. table:: Table 18. Placement regions, run R9 (core coordinates, um)

   ============ ======== ======== ======== ======== ======== ========= =======
   Region       x0       y0       x1       y1       Cells    Cell um2  Util
   ============ ======== ======== ======== ======== ======== ========= =======
   lane0        82.51    115.02   163.30   131.49   4,977    666.5     50.1%
   lane1        82.51    98.55    163.30   115.02   4,943    663.4     49.9%
   lane2        82.51    82.08    163.30   98.55    4,977    666.5     50.1%
   lane3        82.51    65.61    163.30   82.08    4,943    663.4     49.9%
   lane4        82.51    49.14    163.30   65.61    4,977    666.5     50.1%
   lane5        82.51    32.67    163.30   49.14    4,946    664.9     50.0%
   merge        163.30   32.67    175.34   131.49   2,497    366.4     30.8%
   clock_root   164.92   0.00     175.72   5.40     11       2.9       5.0%
   ============ ======== ======== ======== ======== ======== ========= =======

The region report of the flow lists 27 cells, 6.2 um2 and 10.6% for the
clock root, because it counts the shared enable flip-flop and its inverter
once for each of the nine gates. The table gives the cells that the region
contains.

Pins are placed by script on their edges in the order of Table 19, spread
evenly over each edge. The west and east pins leave 4 um free at each
corner, and the south pins run from 12 um east of the macro region to 8 um
from the east corner. The west pins are on M6, because the macros block M1
to M4 along the west edge.

.. table:: Table 19. Pins, run R9

   ======= ====== ====== ================================================ ==========
   Edge    Layer  Pins   Ports, north to south or west to east            Pitch um
   ======= ====== ====== ================================================ ==========
   west    M6     566    ray in, node request, node response              0.248
   east    M4     149    leaf, hit, done                                  0.947
   south   M5     107    AHB, ``hclk``, ``hresetn``, ``clk``, ``rst_n``,  0.953
                         scan
   ======= ====== ====== ================================================ ==========

Signals route on M2 to M7, and M8 and M9 carry only the grid. Table 20
gives the grid. The M5 straps run over the macros too, where they pick up
the macros' M4 supply pins, and the strap along each SRAM's pin edge is cut
away with its vias so that the pins keep their access. One more M7 pair
lies under the M9 pair nearest the west edge, over the SRAM column. The
block's supply pins are the M9 straps.

.. table:: Table 20. Power grid

   ======= ======================= ========== ========== ==================
   Layer   Use                     Width um   Pitch um   Direction
   ======= ======================= ========== ========== ==================
   M1, M2  rails                   0.018      0.54       horizontal
   M5      straps, core and SRAMs  0.12       2.7        vertical
   M6      straps                  0.288      5.4        horizontal
   M7      straps                  0.544      21.6       vertical
   M8      straps                  1.6        10.8       horizontal
   M9      straps, supply pins     1.6        21.6       vertical
   ======= ======================= ========== ========== ==================

The static drop is judged against a package model that is an assumption of
this datasheet, not a fit to the layout. Flip-chip bumps of 16 um sit in
rows 21.6 um apart, one rail to a row, and each rail's bumps are 43.2 um
apart in a row, staggered from row to row, on M9 straps of their own rail.
Seven rows fit the die's height, starting and ending with VDD, so VDD has
four rows and 18 bumps and VSS three rows and 13 bumps. The model is not
moved toward any hot spot.

12 Clock Structure
==================

``clk`` enters on the south edge next to the clock-root region. One buffer
beside the pin drives twelve root cells in that region, so that every
branch of the tree starts at the pin. The root cells are the nine root
clock gates of section 10.3, a free root buffer for the ungated registers,
a fine root buffer for the fine gates, and a bank root buffer for the three
fine gates of wide banks (the two skid entries and the fill response
register, 256 to 280 registers each). Each root gate drives one lane band,
the merge column, the fetch pipeline or the advance pipeline through a
trunk and a tree of its own. The six SRAMs take their clock from a branch
of their own that leaves the clock pin beside the top buffer. ``hclk``
serves only the control unit's 77 clock pins next to the AHB pins, and its
ungated registers hang on a buffer beside its one fine gate.

Release 1.1 had the same root gates with one tree builder run over all
other sinks. The builder put that tree's root at the middle of the block,
so each root gate's branch ran there and back, and it padded the ungated
registers with eleven delay buffers in series to meet the fine gates'
subtrees. Release 1.2 builds the branches from the pin as above.

12.1 Targets
------------

The port budgets of section 2 count from the mean clock arrival of the
registers, so every register on a port path must lie within 5% of the
period of that mean, 44.45 ps, at every corner. The 5% derates cost a hold
path between two branches about a tenth of the latency below the point its
two clocks share, so the mean register arrival is held low. Table 21 gives
the targets of release 1.2 beside the release 1.1 figures. The SRAMs take
their clock 60 ps before the mean at FF, so that their 50 ps input hold
needs no buffers.

.. table:: Table 21. Clock targets

   =============================== ============== ===============
   Figure                          Release 1.1    Target of 1.2
   =============================== ============== ===============
   Mean register arrival at SS     437.6 ps       at most 300 ps
   Tree skew at SS                 48.7 ps        at most 50 ps
   Port registers from the mean    26.6 ps        at most 44.45 ps
   SRAM lead at FF                 58 to 68 ps    60 ps
   =============================== ============== ===============

The 1.1 figures are sign-off's on run R12, which release 1.1 keeps, and a
rebuild of its release commit measured the same (run R18).

12.2 Construction
-----------------

Clock wires are estimated at 19.8 ohm/um and 0.098 fF/um, the fit to the
extracted arrivals of run R9. The root cells are placed beside the root
gates before the tree is built. The tree builder then builds one tree for
each root cell's net, and its own latency balance is left off, since it
pads every branch to the slowest one that it estimates. The top buffer
drives the root cells directly, without the builder's second level. The
builder drives every leaf with its largest buffer (``BUFx16f``), about 14
registers on a few um of wire; each buffer that drives registers alone is
then made a ``BUFx6f`` (697 of them), which keeps the clock-pin slew under
50 ps at SS and takes 124 um2 and most of the leaves' clock power off.

The fine-gated registers sit below a gate and its two-level subtree, and
arrive last. They set the target. A fine gate whose registers arrive more
than half a 20 ps step before the fine-gated mean gets a buffer ahead of
its clock pin. Each other root cell whose registers arrive early on average
gets buffers ahead of it until its mean is within half a step of the
target. A tree buffer whose leaves arrive more than 20 ps after the mean is
fed from one level higher, and so is each leaf buffer with a port register
more than 30 ps after the mean at SS, which leaves about 14 ps for
extraction after routing to move it (up to 6 ps in run R19). The SRAM branch runs a 200 um trunk with a
repeater halfway to a buffer at the middle of the SRAM clock pins, which
drives one buffer beside each SRAM's clock pin, and is delayed where it
reaches the SRAMs before the target. Nets that drive only tree cells carry
twice the usual spacing.

The scan chains are stitched again after the tree, each taking the
registers of one leaf in turn. From a leaf, a chain goes on to the nearest
leaf whose mean arrival at FF is at most 5 ps later, and to the nearest of
all only when none is left, so that few shift paths launch from an early
leaf into a late one.

12.3 Latency and Hold
---------------------

A hold check between two registers takes the launch clock 5% early and the
capture clock 5% late, less the pessimism removed on the path they share.
When every clock latency scales by a ratio, so do the derates and the
removal, while data delays stay. Table 22 applies this to the 1,482 hold
misses before repair of release 1.1's tree (run R18, same as R11), with a
clock-to-output delay of 33 ps at FF taken off each register's launch
arrival, for the ratio of the tree trial's mean at FF to 1.1's (165.9 ps
against 256.4 ps on estimated wires, 0.647). The figures come from
``scripts/hold_scaling.py`` on the misses that ``scripts/hold_paths.tcl``
writes. They are estimates, since the new tree's skews between branches
are not those of 1.1 scaled.

.. table:: Table 22. Hold misses at FF before repair, by class

   ============== ============== ============================= ==============
   Class          Release 1.1    Derived for 1.2, ratio 0.647  Target of 1.2
   ============== ============== ============================= ==============
   Input port     841, -55.6 ps  785, -36.6 ps                 stays
   Register       382, -29.2 ps  28, -10.3 ps                  at most 191
   Scan input     259, -46.7 ps  125, -23.5 ps                 at most 129
   ============== ============== ============================= ==============

The input-port class stays, since the minimum input delay is 0 ps at the
mean and the skid buffer and fill response registers have almost no path
(run R12's trial). The register class comes mostly from paths between the
fine-gated queue entries and the root gates' pipelines, whose difference
in latency shrinks with the latency. The scan-input class comes from chain
neighbours in different branches, with little shared path.

12.4 Measured Tree
------------------

Table 23 gives the register clock arrivals of release 1.1 as sign-off
measures them on the final layout of run R12, and those of release 1.2 on
the final layout of run R21: SS and FF from the flow's clock report with
the final extraction, TT from sign-off's ``clocks`` check, which reports
the mean and the port registers.

.. table:: Table 23. Clock arrivals of ``clk``

   ======== ============================== ==============================
   Corner   1.1, R12, sign-off             1.2, R21, final layout
   ======== ============================== ==============================
   SS       437.6 ps mean, 48.7 ps skew,   281.3 ps mean, 63.6 ps skew,
            port registers 26.6 ps         port registers 43.7 ps
   TT       327.4 ps mean, port registers  210.5 ps mean, port registers
            23.6 ps                        35.7 ps
   FF       267.6 ps mean, port registers  171.2 ps mean, 54.6 ps skew,
            22.6 ps                        port registers 32.8 ps
   ======== ============================== ==============================

Release 1.2 meets the mean and port-register targets of Table 21 at every
corner, the port registers at SS by 0.7 ps, and misses the skew target at
SS (63.6 ps against 50). The latest registers sit under the fill response
register's bank subtree. After the tree stage the SRAMs lead the mean by
40.6 to 46.6 ps at FF, short of the 60 ps target, and no hold cell of the
final layout drives an SRAM pin. The worst register clock-pin slew is
57.6 ps at TT against sign-off's 60 ps. ``hclk`` arrives at 123.0 ps at SS,
91.0 ps at TT and 73.0 ps at FF, with its port registers within 5.2 ps of
the mean.

Table 24 gives the hold misses before repair by class against Table 22.

.. table:: Table 24. Hold misses at FF before repair, measured

   ============== ============== ============== ==============
   Class          Release 1.1    Release 1.2    Target of 1.2
   ============== ============== ============== ==============
   Input port     841, -55.6 ps  835, -51.2 ps  stays
   Register       382, -29.2 ps  41, -7.2 ps    at most 191
   Scan input     259, -46.7 ps  163, -28.8 ps  at most 129
   ============== ============== ============== ==============

The register class fell further than derived. The scan-input class did
not halve: every remaining miss is a shift path between two leaves, where
a hop to a leaf clocked only a few ps later already misses, since two
unshared branches carry the derates (run R21's record, section 1).

13 Verification
===============

A Python model defines the box arithmetic of section 7 bit for bit and the
traversal of section 4, and gives the testbench its expected results. The
testbench checks every leaf and done word against the model. The order of
leaves and done words between different rays is free, and only the order
within one ray is checked.

The sustained workload keeps at least 32 rays resident (64 in practice) on a
tree of at most 256 nodes, so that the tree fits the cache after a warm-up.
Its triangle-unit model answers each leaf 20 cycles after the leaf transfer,
in order, and holds ``leaf_ready`` and ``ray_done_ready`` high. The workload
reads VISITS and CYCLES over the AHB at the start and end of its loaded
window and prints the ratio as ``FIGURE visits_per_cycle``, which must be at
least 0.9. It then lets every ray retire and leaves the tile idle with all
slots empty.

A second testbench builds the tile at 256 slots, where the pointer register
file and each ray RAM bank pair two macros and select one by the top slot
bit. It replays the model's cases with random stalls on every interface and
expects the tag modulo 256 in each leaf's slot field. Besides the order of
leaf and done words within each ray, it checks the ID register, the end
values of the counters and that every ray retires exactly once. The tile's
own testbench and sign-off both build the tile at 64 slots, where each of
these memories is a single macro, so only the second testbench reaches the
paired macros.
