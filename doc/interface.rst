.. ============================================================================
.. interface.rst : ports, registers and ordering rules of the tile
.. ============================================================================

==================================
Traversal Tile trv_tile Interface
==================================

1 Design
========

The tile exchanges words with three neighbours of the ray-tracing unit, all
on the main clock ``clk``. The ray generator sends rays, the unit's L1
answers node requests, and the triangle intersection unit takes leaves,
answers each one with a hit return and takes the done word of every retired
ray. Software reaches the control registers through an AHB-Lite slave on the
fabric clock ``hclk``. The main domain is everything on ``clk`` and is reset
by ``rst_n``. The fabric domain is the slave on ``hclk`` and is reset by
``hresetn``.

Each ray is an independent thread, as in the MIMD traversal unit of the
reference GPU (Siliconarts, "RayChip: Real-time Ray-tracing Chip for
Embedded Applications", Hot Chips 2014, section "RayCore - MIMD T&I Unit").
Words keep their order within a ray, and the order between rays is free
(section 5).

Section and table numbers marked "datasheet" refer to the Traversal Tile
trv_tile Datasheet. Values are given for ``NumSlots`` equal to 64.

Release 1.2 keeps the ports, budgets, registers and ordering rules of
release 1.1 unchanged. Only the clock tree behind the budgets differs: the
mean register arrival that every budget counts from is earlier, so the top
balances the tile's clocks to a new point (integration notes, section 4).

2 Ports
=======

2.1 Port list and budgets
-------------------------

Every port is listed in Table 1 with its clock and budget. A budget is the
largest external delay of the port, measured from the mean arrival of its
clock at the tile's flip-flops. An input is valid at most its budget after
that arrival, and an output must be valid one period less its budget after
it. The smallest external delay is 0 on every port. Every input is driven
by a ``BUFx2_ASAP7_75t_L`` cell and every output is loaded with 5 fF.

.. table:: Table 1. Ports and budgets

   ====================== ==== ===== ======= ============ =================
   Port                   Dir  Bits  Clock   Budget (ps)  Interface
   ====================== ==== ===== ======= ============ =================
   ``clk``                in   1     clk     none         main clock
   ``rst_n``              in   1     async   none         main reset
   ``hclk``               in   1     hclk    none         fabric clock
   ``hresetn``            in   1     async   none         fabric reset
   ``ray_in_valid``       in   1     clk     355          ray in
   ``ray_in_ready``       out  1     clk     355          ray in
   ``ray_in_data``        in   256   clk     355          ray in
   ``node_req_valid``     out  1     clk     355          node request
   ``node_req_ready``     in   1     clk     355          node request
   ``node_req_addr``      out  24    clk     355          node request
   ``node_rsp_valid``     in   1     clk     400          node response
   ``node_rsp_ready``     out  1     clk     400          node response
   ``node_rsp_data``      in   280   clk     400          node response
   ``leaf_valid``         out  1     clk     440          leaf
   ``leaf_ready``         in   1     clk     440          leaf
   ``leaf_data``          out  64    clk     440          leaf
   ``hit_valid``          in   1     clk     440          hit return
   ``hit_data``           in   48    clk     440          hit return
   ``ray_done_valid``     out  1     clk     330          done
   ``ray_done_ready``     in   1     clk     330          done
   ``ray_done_data``      out  32    clk     330          done
   ``ahb_hsel``           in   1     hclk    1000         AHB-Lite
   ``ahb_haddr``          in   12    hclk    1000         AHB-Lite
   ``ahb_htrans``         in   2     hclk    1000         AHB-Lite
   ``ahb_hwrite``         in   1     hclk    1000         AHB-Lite
   ``ahb_hsize``          in   3     hclk    1000         AHB-Lite
   ``ahb_hwdata``         in   32    hclk    1000         AHB-Lite
   ``ahb_hready``         in   1     hclk    1000         AHB-Lite
   ``ahb_hrdata``         out  32    hclk    1000         AHB-Lite
   ``ahb_hreadyout``      out  1     hclk    1000         AHB-Lite
   ``ahb_hresp``          out  1     hclk    1000         AHB-Lite
   ``scan_en``            in   1     static  none         scan
   ``scan_in[6:0]``       in   7     clk     400          scan
   ``scan_in[7]``         in   1     hclk    1125         scan
   ``scan_out[6:0]``      out  7     clk     400          scan
   ``scan_out[7]``        out  1     hclk    1125         scan
   ====================== ==== ===== ======= ============ =================

Both resets are asynchronous, enter through two-flop synchronizers and have
no budget. ``scan_en`` is held at 0 in functional mode. The scan
budgets of Table 1 apply in functional mode. In shift mode both clocks run
at 10 ns and every port has a budget of 4 ns on each side. ``scan_out`` is driven
low until the chains are inserted.

2.2 Transfers
-------------

Each interface of Table 2 moves one word in every ``clk`` cycle in which its
valid and ready are both high at the rising edge. A sender holds valid high
and its data unchanged until the transfer. The tile keeps this rule on its
own outputs, except that a main-domain reset clears its queues and lowers
every valid without a transfer, in the cycles given in datasheet Table 15.
A ready may fall without a transfer. Every output is driven from
flip-flops, and no path runs from an input port to an output port.

.. table:: Table 2. Interfaces

   ============== ====================== =================================================
   Interface      Word                   Rule
   ============== ====================== =================================================
   ray in         datasheet Table 3,     ``ray_in_ready`` is high when the two-word skid
                  section 3.2            buffer has room, ENABLE is 1 and the main domain
                                         is out of reset. Tag bits [229:224] name the
                                         slot.
   node request   ``base + index``       At most one request per address is outstanding,
                  modulo 2\ :sup:`24`,   except requests made before a main-domain reset.
                  datasheet section 3.1  Requests leave in the order the misses were found.
   node response  address [279:256],     ``node_rsp_ready`` is high when the response
                  node [255:0] as in     register is empty and the main domain is out of
                  datasheet Table 2      reset, so it takes at most one response every 2
                                         cycles, and the next one at the earliest 4 cycles
                                         after one that fills. Every request gets exactly
                                         one response carrying its address, offered no
                                         earlier than the cycle after the request
                                         transfer.
   leaf           datasheet Table 5,     Leaves wait in a queue of 16. Slot bits [7:6]
                  section 3.4            are 0.
   hit return     datasheet Table 6,     No ready. A word is taken in every cycle in which
                  section 3.4            ``hit_valid`` is high. Every leaf gets exactly one
                                         return, in the cycle of the leaf transfer or later.
   done           32-bit ray tag,        One word per ray, after the ray's last hit return
                  datasheet section 3.4  was taken. ``ray_done_ready`` may stay low for any
                                         time.
   ============== ====================== =================================================

3 Registers
===========

3.1 Register map
----------------

The registers are listed in Table 3. Their fields are given in datasheet
Table 14 (section 9). Every access is one 32-bit word. Bits that hold no
field read 0 and ignore writes. Reads have no side effects.

.. table:: Table 3. Register map

   ============== ========== ====== ============ ==============================================
   Offset         Name       Access Reset        Side effect of a write
   ============== ========== ====== ============ ==============================================
   0x000          CTRL       RW     0x00000000   ENABLE takes the written bit [0].
   0x004          CMD        WO     none         INVALIDATE clears every cache valid bit and
                                                 miss-table current flag in one cycle.
                                                 CLEAR_COUNTERS clears all nine counters.
                                                 A bit written as 0 does nothing.
   0x008          BASE       RW     0x00000000   Taken only while ENABLE and BUSY are 0, and
                                                 then also acts as INVALIDATE. Otherwise
                                                 ERROR with no effect.
   0x00C          STATUS     RO     0x00000000   none
   0x010 to 0x030 counters   RO     0x00000000   none
   0x03C          ID         RO     0x54520040   none
   ============== ========== ====== ============ ==============================================

Every register except ID is held in the main domain. A write is applied,
and a read samples its register, at the ``clk`` edge at which the main
domain takes the access. That edge falls inside the data phase. STATUS
shows the state of one ``clk`` cycle earlier. A counter event reaches its
counter one cycle late, and CLEAR_COUNTERS clears the counters one cycle
after the write is taken. The clear wins over an increment at the same
edge.

3.2 Bus behaviour
-----------------

The slave follows AHB-Lite. It samples an address phase when ``ahb_hsel``
and ``ahb_hready`` are high, treats SEQ like NONSEQ and has no burst
state. Table 4 gives the response to each kind of access.

.. table:: Table 4. Responses

   ======================================== ============= ==========
   Access                                   Wait states   Response
   ======================================== ============= ==========
   IDLE or BUSY transfer                    0             OKAY
   read of ID                               0             OKAY
   other read                               3 to 6        OKAY
   write                                    4 to 6        OKAY
   ERROR case found in the address phase    0             ERROR
   BASE write refused by the main domain    4 to 6        ERROR
   access waiting when a main reset begins  any           ERROR
   ======================================== ============= ==========

Every access other than a read of ID crosses to the main domain by the
handshake of datasheet section 10.2. A write needs one wait state more than
a read, because its data is captured in the first cycle of the data phase.
An access that follows another one closely also waits for the previous
acknowledge to fall, which sets the upper bound. ERROR follows the wait
states and takes two cycles. In the first ``ahb_hreadyout`` is low and
``ahb_hresp`` high, and in the second both are high. An access that gets
ERROR has no effect. ``ahb_hrdata`` has no reset and is defined only in the
last cycle of an OKAY read.

These accesses get ERROR:

- ``ahb_hsize`` other than 2,
- an address above 0x03C, in the gap from 0x034 to 0x038, or with bits
  [1:0] not 0,
- a read of CMD,
- a write to STATUS, a counter or ID,
- any access, ID included, while the main domain is in reset as seen
  through the synchronizer in ``hclk``, which lasts until the reset
  handshake ends,
- a BASE write while ENABLE is 1 or BUSY is 1.

3.3 Bus resets
--------------

The slave leaves reset at the second ``hclk`` edge after ``hresetn`` rises.
The master is on the same reset through its own synchronizer and must not
start a transfer before then. When ``hresetn`` falls during the data phase
of a write, ``ahb_hwdata`` must stay valid until the slave is in reset,
because the slave may still capture it.

4 Concurrent Requests
=====================

Table 5 gives the outcome wherever two requests can meet on one address or
resource of the datapath. Stage numbers are those of datasheet Table 8.

.. table:: Table 5. Requests that meet in the datapath

   ==== ============================== ===================================================
   Row  Case                           Outcome
   ==== ============================== ===================================================
   1    pointer read and pointer       Never in one cycle. A slot is not issued while its
        write of one slot              pass is in flight and can be issued again from the
                                       cycle after its stage-15 write. Every read
                                       therefore returns the last word written.
   2    fill write and pass read of    Never in one cycle, because the write takes the
        one node line                  stage 2 of its bubble. A pass one cycle ahead of
                                       the bubble reads the old line and valid bit. If it
                                       misses it replays without a second request, since
                                       the miss entry is still valid. Every pass issued
                                       after the bubble sees the new line.
   3    ray load and stage-2 read of   The read goes first. In that cycle no pass of the
        one ray RAM bank               bank's parity is issued, from the hit queue or the
                                       ready set, so the load is written in the next
                                       cycle. Fill bubbles are not held. A loaded slot can
                                       be issued from the cycle after its load.
   4    hit return and the stage-15    The return is checked one cycle after it arrives.
        write that makes its slot      The leaf leaves at the earliest in the cycle of
        wait for it                    that write, so a return that answers a leaf always
                                       finds its slot waiting, even when it comes in the
                                       cycle of the leaf transfer. The reissue reads the
                                       pointer word that the leaf's pass wrote.
   5    hit return for a slot that is  Dropped and counted in DROPPED. This includes a
        not waiting                    second return for a slot whose return is already
                                       queued or whose reissue has been picked, and a
                                       slot number of 64 or more.
   6    two rays for one slot          The second waits at the head of the skid buffer
                                       until the done word of the first is taken, and can
                                       be loaded from the next cycle. Rays behind it wait
                                       too, and ``ray_in_ready`` falls once the buffer
                                       holds two words.
   7    done word taken in the cycle   The slot is empty after that cycle. The stage-15
        of its pass's stage-15 write   write leaves it neither ready nor waiting, and a
                                       new ray for it can be loaded from the next cycle.
   8    node request and its response  Not allowed. The response is offered from the
        in one cycle                   cycle after the request transfer, because a held
                                       response is compared only with entries whose
                                       request had left before it was taken.
   ==== ============================== ===================================================

Table 6 gives the outcome where software, a reset or the bus meets traffic
in the tile.

.. table:: Table 6. Requests that meet in control and reset

   ==== ============================== ===================================================
   Row  Case                           Outcome
   ==== ============================== ===================================================
   9    BASE write or INVALIDATE with  Every current flag and cache valid bit is cleared
        fills outstanding              in one cycle. Queued requests still leave, and
                                       each late response is taken, dropped and frees its
                                       entry. A miss on an address that still has such an
                                       entry sends no request until the entry is freed.
                                       BUSY does not cover fills, and a BASE write is
                                       taken with fills outstanding.
   10   BASE write or INVALIDATE       The write is dropped and the entry freed, also
        between a fill's compare and   when the clear falls in the cycle of the write.
        its write                      FILLS does not count it. A line written in an
                                       earlier cycle is cleared with the rest.
   11   response to a request made     ``node_rsp_ready`` is low during the reset. The
        before a main-domain reset     response is taken afterwards and dropped, even when
                                       a new entry for the same address waits to send its
                                       request. The L1 must deliver it before it takes a
                                       new request for that address.
   12   AHB access during a handshake  ``ahb_hreadyout`` is low for the whole data phase,
                                       and the next address phase waits on
                                       ``ahb_hready``. The next access then waits for the
                                       previous acknowledge to fall. Accesses are applied
                                       one at a time in bus order.
   13   AHB access while the main      ERROR with no effect, ID included, from at most
        domain is in reset             6.8 ns after ``rst`` rises until the reset
                                       handshake ends (datasheet section 10.2). An access
                                       that waits on a handshake when the reset is seen
                                       ends with ERROR. An access applied just before the
                                       reset is seen, whether it ends with OKAY or ERROR,
                                       is undone by the reset.
   14   ``rst_n`` alone, transfer or   The main domain leaves reset at the second ``clk``
        access in the first cycle      edge after ``rst_n`` rises. In its first cycle
        after it                       ``ray_in_ready`` is low until ENABLE is written,
                                       ``node_rsp_ready`` is high and a response is taken
                                       and dropped, the tile's valids are low, and a hit
                                       return is taken, dropped and counted. Accesses get
                                       ERROR until the reset handshake ends, at most
                                       15.9 ns after ``rst`` falls with ``rst_n`` at its
                                       minimum, or 26.9 ns after a reset that came before
                                       the previous handshake ended, then are applied.
   15   ``hresetn`` alone, access in   The first access is applied with the usual wait
        the first cycle after it       states. The main side takes requests again one
                                       cycle after it sees the reset end, and every
                                       request that it sees then is a new one. The
                                       ``clk`` ports are not
                                       affected at any time. A write that was waiting
                                       when ``hresetn`` fell is applied once or not at
                                       all.
   16   ENABLE cleared with passes in  Passes in the pipeline finish and may still send
        flight                         leaves and done words. Hit returns are taken and
                                       queued. No pass or reissue is issued and
                                       ``ray_in_ready`` is low, while fill bubbles run and
                                       rays already in the skid buffer are loaded into
                                       free slots. Rays stay resident and go on when
                                       ENABLE is set again.
   17   INVALIDATE while ENABLE is 1   Passes past stage 2 may still use old lines, and
                                       later passes miss and refill. Leaves and done
                                       words are unchanged while the node memory is
                                       unchanged. MISSES, FILLS and timing change.
   18   CLEAR_COUNTERS and a counter   The event is lost when it falls in the ``clk``
        event                          cycle in which the write is taken. CYCLES also
                                       misses the cycle after it.
   ==== ============================== ===================================================

5 Order Guarantees
==================

The order that the tile keeps on its output streams, and the order it
accepts on its input streams, are given in Table 7.

.. table:: Table 7. Order guarantees

   ============================= =======================================================
   Stream                        Order
   ============================= =======================================================
   leaves and done of one ray    Traversal order, done word last. A ray sends its next
                                 leaf only after the hit return for the previous one.
   leaves and done across rays   Free, also for rays that entered in order.
   node responses                Any order between addresses. Responses for one address
                                 come in the order of its requests.
   hit returns                   Any order between slots.
   ============================= =======================================================
