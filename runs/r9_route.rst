.. ============================================================================
.. r9_route.rst : frozen netlist through the tree, routing and sign-off
.. ============================================================================

=====================================================
R9 Frozen Netlist, Clock Tree to Sign-Off
=====================================================

1 Hold Buffers After R8
=======================

R8 met hold after the tree only with 8,243 buffers, some of which could not
be legalized. A first R9 trial on the same placement tapped the SRAM branch
from a tree net below the root and restitched the scan chains (section 2),
and hold repair still inserted
7,313 buffers for 3,195 failing endpoints, of which 65 could not be
legalized. Table 1 groups the 2,123 endpoints with negative hold slack at
FF before repair (repair counts 3,195 against its 10 ps margin).

.. table:: Table 1. Hold failures at FF before repair, first trial

   ======================================== =========
   Endpoint                                 Failing
   ======================================== =========
   ``ray_in_data`` into the skid buffer     500
   Fetch registers from fetch registers     387
   ``node_rsp_data`` into fetch             279
   SRAM data and address pins               205
   Box lanes from fetch                     247
   Scan inputs (SI)                         331
   Other registers                          174
   ======================================== =========

The SRAM pins failed by up to 39 ps. The branch ran over a long wire from
its tap, so the SRAMs arrived 14 ps after to
27 ps before the mean register instead of the 60 ps before that their
50 ps input hold needs. The 65 cells that could not be legalized were hold
buffers of the west input ports, between x = 3 and 10 um and y = 30 and
42 um, where the strip beside the SRAMs was full within the legalizer's
default reach of 500 sites and 100 rows.

2 Changes
=========

Three changes went into the tree and repair stages.

- The SRAM branch starts on the clock port's net beside the tree's root
  buffer and gets one ``BUFx4f_ASAP7_75t_L`` at a time ahead of its root
  until the SRAMs' mean arrival at FF is within 5 ps of 60 ps ahead of the
  mean register. Nine buffers were needed.
- After the tree, each chain is restitched so that it takes the flops of
  one clock leaf in turn and then goes on to the nearest leaf not yet taken.
  Chain membership, lengths and the last flop of each chain stay as
  stitched at placement, so no chain ends on a synchronizer's first stage.
- Legalization after hold repair first places cells with a reach of 60 um
  inside the regions, then runs the usual legalization.

Table 2 gives the restitched chains.

.. table:: Table 2. Scan chains after the tree

   ======= ======= ======= ============== ============== ==============
   Chain   Clock   Flops   Leaf changes   Wire before    Wire after
   ======= ======= ======= ============== ============== ==============
   0       clk     1,661   164            5,310.9 um     4,258.7 um
   1       clk     1,661   191            5,232.5 um     4,600.1 um
   2       clk     1,661   141            5,144.2 um     3,460.2 um
   3       clk     1,661   120            4,828.7 um     3,229.8 um
   4       clk     1,661   126            5,306.7 um     3,303.6 um
   5       clk     1,661   134            5,097.9 um     4,019.4 um
   6       clk     1,658   185            4,140.2 um     5,901.8 um
   7       hclk    74      6              153.6 um       153.4 um
   ======= ======= ======= ============== ============== ==============

The wire is the sum of Manhattan distances between successive flops.

3 Clock Tree and Repair
=======================

R9 is ``make cts`` and ``make route`` with 8 threads on commit 1146b3a,
from R7's placement, which ``make place`` rebuilt exactly (WNS -10.4 ps,
TNS -10.8 ps). Table 3 compares it with R8.

.. table:: Table 3. R8 and R9 after the clock tree

   ============================== ============== ==============
   Item                           R8             R9
   ============================== ============== ==============
   Skew at SS, FF                 79.9, 61.5 ps  67.1, 60.4 ps
   Port registers from the mean   37.9, 29.8 ps  32.0, 25.1 ps
   SRAMs ahead of the mean at FF  not kept       47.1 to 86.7 ps
   Setup at SS after repair       +25.2 ps       +25.6 ps
   SLVT share                     0.2%           0.3%
   Hold at FF after repair        +10.0 ps       +10.0 ps
   Hold buffers                   8,243          3,086
   Cells not legalized            38             0
   Setup, hold after legalizing   not legal      -0.7, +7.8 ps
   Cells, area                    not legal      64,784, 9,410.4 um2
   ============================== ============== ==============

The early SRAMs cost the paths into their address pins 60 ps, so setup
repair after the tree reached only -67.6 ps with LVT cells
(``u_ptr_rf`` read address), and +25.6 ps once SLVT cells were allowed, at
0.3% of the cells.

4 Routing
=========

Global routing left no overflow (Table 4). Repair on its parasitics
reached +0.2 ps of setup and +5.0 ps of hold with 220 hold buffers, 15 slew
buffers and 19 Vt swaps, and legalization and the incremental route then
left the figures in the table. Detailed routing took 101 minutes at 8
threads (25.0 GB) and seven iterations (18,584 markers after the first,
then 2,178, 1,371, 18, 4, 4 and 0).

.. table:: Table 4. R9 routing

   ============================== ================= =================
   Item                           Global route      Detailed route
   ============================== ================= =================
   Overflow, markers              0                 0
   Wire                           580,551 um        470,188 um
   Setup at SS, WNS and TNS (ps)  -10.0, -40.5      -27.4, -85.1
   Hold at FF, WNS and TNS (ps)   -9.1, -206.8      -28.5, -4,217.2
   Cells, area                    65,019, 9,431.5   65,019, 9,431.5
   ============================== ================= =================

Timing after detailed routing is from the flow's own extraction, read for
each corner. No repair runs on the routed database in R9, so its misses
reach the final layout.

5 Sign-Off Run
==============

The whole ``signoff run`` on R9 took 25 minutes at 8 jobs. Its verdict
lines and failing items are in ``r9_signoff.txt``, and its figures were
recorded in ``signoff.csv``. It ended SIGNOFF FAIL, because most rows of
the pending list still named R7's missing database and nothing failed under
them any more. Table 5 gives the checks that failed on their own items.

.. table:: Table 5. Failing items of the sign-off run on R9

   ============= ================================================= ====================
   Check         Figure                                            Now
   ============= ================================================= ====================
   structure     ``leaf_data[7:6]`` constant, 15 inputs unread      listed, passes
   crossings     register handshake not listed                     listed, passes
   slack         setup -27.4 ps at SS (8 endpoints), hold -31.4    pending
                 ps at SS, -28.5 ps at FF (593 endpoints)
   clocks        port registers 56.7 ps from the mean at SS,       pending
                 47.9 ps at TT, against 44.45 ps
   ir            3.23% on VDD, 4.14% on VSS at ``u_ptr_rf``        pending
   electrical    ``scan_out[7]`` without a port buffer              pending
   ============= ================================================= ====================

The constant and unread ports are the ones that the datasheet defines so:
the slot field's upper bits with 64 slots, ``HTRANS[0]``, write data above
BASE's 24 bits and the ignored bits of the hit word. The handshake entries
name the request and acknowledge synchronizers, the two reset
synchronizers, and the held registers on each side as qualified data. A run
of structure and crossings alone, with these entries, passed both.

Every other check passed on its own items: gate-level simulation of all
twelve bench runs from four starts on the synthesized and the final
netlists, equivalence with the synthesized netlist and with the RTL,
DRC (0 judged markers, 37,800 markers of 16 rules that stock blocks break
too, on 60 of 300 windows), LVS by tracing (no opens or shorts in 66,542
nets), routing (0 violations), power (79.68 mW at TT on the ``workload``
run), coverage (99.88% of lines, 99.17% of branches) and mutants (30 of
30, 19 of 20 in control logic).

The setup misses end on ``u_ray_ram_1`` write data from the skid read
pointer, which lost the SRAM's 60 ps lead. The hold misses at FF are leaf
queue entries loaded from the advance and merge stages (338), scan inputs
(77) and registers behind input ports (65). The drop peaks at the
``u_ptr_rf`` SRAM at the west edge of the core, where the nearest VSS bump
point is 27 um away. The 54 VDD and 39 VSS bump points of the sign-off
configuration were read against the M9 straps of R9's grid, and each lies
on a strap of its own rail. ``scan_out[7]`` is driven straight from the last flop of the
``hclk`` chain, since the chains are stitched after the ports get their
buffers and that port had none.

6 Project Checks
================

``scripts/project_checks.sh`` ran on R9's folder, and all 13 checks passed
(Table 6).

.. table:: Table 6. Project checks on R9

   ========================== ================ ==============
   Check                      Result           Limit
   ========================== ================ ==============
   Scan shift, placed, final  8 of 8 chains    8 of 8
   Four-state, synth, final   0 of 4,732 X     0
   Idle ratio, placed         8.6%             at most 15%
   Idle ratio, final          12.3%            at most 15%
   SLVT share, placed, final  0.0%, 0.3%       at most 32%
   Slice registers            99.3%            at least 95%
   Outline, start utilization 4:3, 54.11%      4:3, 54 +- 1%
   ========================== ================ ==============

The final idle ratio is at TT with R9's extracted parasitics and its clock
tree: 4.91 mW idle against 40.03 mW loaded in standard cells, with the
SRAMs' 22 mW left out. The clock tree and the extracted wires take the
ratio from the placed netlist's 8.6% to 12.3%.

7 Hold Cells
============

Hold repair after the tree put 6,779 ``BUFx2_ASAP7_75t_L`` cells into R9.
Traced to their loads, 3,387 of them sit behind input ports (the skid
buffer, the fill response, the hit port and the AHB inputs), about 1,500
on scan inputs, 5 at SRAM pins and the rest on register paths. The input
port registers are clocked up to 25 ps after the mean at FF, and the ports'
minimum delay is zero at the mean. A trial moved the tree buffers of late input port
registers one level up, which overloaded the upper nets and raised the skew
at SS to 251.9 ps, so it was dropped.

The platform bars the HB delay cells with the other weak cells. A second
trial repeated R9's repair after the tree with them allowed for hold, and
the flow of commit 9833a16 does so. R10 is ``make`` on that commit up to
global routing (Table 7). Its tree and hold cells repeat the trial's, and
it has not been routed in detail.

.. table:: Table 7. Repair after the tree, R9, the HB trial and R10

   ============================== ================ ================ ================
   Item                           R9               HB trial         R10
   ============================== ================ ================ ================
   Hold cells                     6,779 BUFx2      2,691 HB4xp67,   2,691 HB4xp67,
                                                   2 BUFx2          2 BUFx2
   Cells after the tree repair    64,784           60,698           60,712
   Setup, hold after legalizing   -0.7, +7.8 ps    +0.8, +0.5 ps    +0.8, +0.5 ps
   Global route WNS, TNS at SS    -10.0, -40.5 ps  -8.2, -81.3 ps   -7.0, -42.6 ps
   Global route hold at FF        -9.1, -206.8 ps  -1.4, -2.6 ps    -10.5, -180.0 ps
   Global route wire              580,551 um       not kept         569,718 um
   ============================== ================ ================ ================

8 Repair After Routing
======================

A repair stage on R9's routed database (``flow/route_repair.tcl``) reads
its own extraction for each corner, resizes for setup and buffers for hold,
legalizes the new and resized cells with every other cell locked, and then
routes every net again from its guide. A first trial kept the old wires of
the untouched nets, and the detailed router took every net as new against
them (712,596 markers at 30% of its first iteration), so it was stopped.

The second trial removed every wire. Repair met setup by resizing 4 cells
(+5.5 ps at SS) and hold with 264 buffers (+5.0 ps at FF), and detailed
routing ended with no marker after seven iterations (18,754 markers after
the first, then 2,232 and 1,359), in about 100 minutes. The flow's
extraction then read +0.3 ps of setup and +0.3 ps of hold, with 65,680
cells. A ``signoff run --only slack,clocks,routing,electrical`` on the
result passed setup in both modes at every corner and hold at SS and TT,
and left 2 endpoints at FF missing hold by 0.7 ps (``ray_in_data[224]`` into
the skid buffer). Its clocks and routing checks had not ended at this
record's commit. The stage now runs in ``make`` between detailed routing
and finishing.

9 Not Checked
=============

R9's own final layout has no repair after routing, so its setup and hold
misses stand in the pending list. The repaired trial was judged only for
slack and electrical rules. The HB hold cells and the port buffer that the chain stitching now
puts on every ``scan_out`` port that has none are in this tree's flow, and
no routed run has used them. The sign-off DRC ran on 60 of the die's 300
windows, as it draws them.
