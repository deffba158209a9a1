.. ============================================================================
.. integration.rst : placing and timing the tile in a chip
.. ============================================================================

===================================
Traversal Tile trv_tile Integration
===================================

1 Design
========

The traversal tile is hardened as one flat ASAP7 block. It runs on the main
clock ``clk`` at 1.125 GHz and on the AHB-Lite fabric clock ``hclk`` at
400 MHz, and the two clocks are asynchronous (datasheet section 1.1). Each
ray-tracing unit holds one tile. The ray generator and the unit's L1 sit to
the west, next to the ray-in, node request and node response pins. The
triangle intersection unit sits to the east, where it takes leaves and done
words and returns hits. Clocks, resets, the AHB-Lite port and scan enter on
the south edge.

Section and table numbers marked "datasheet" refer to the Traversal Tile
trv_tile Datasheet, and those marked "interface" to the Traversal Tile
trv_tile Interface. Coordinates are given in um from the lower left corner
of the die.

2 Outline, Pins and Layers
==========================

The die is 197.64 um by 148.23 um (29,296 um2), and the core is inset by
2.16 um on each side (datasheet Table 16). Signal pins are spread evenly
along the west, east and south edges in the order of Table 1, on one layer
per edge as the flow settings give. The north edge has no pins.

Table 1 gives the pins of each interface from the LEF abstract of run R9,
whose pin placement runs R11 and R12 repeat exactly, in which each pin is a rectangle 0.2 um deep at the die edge, 24 nm wide on M4
and M5 and 32 nm wide on M6. Positions are pin centres, y on the west and
east edges and x on the south edge, and they run north to south or west to
east in the order of the edge.

.. table:: Table 1. Signal pins, run R9

   ================ ====== ====== ====== ========== ========== ==========
   Interface        Edge   Layer  Pins   From (um)  To (um)    Pitch (um)
   ================ ====== ====== ====== ========== ========== ==========
   ray in           west   M6     258    144.208    80.464     0.248
   node request     west   M6     26     80.208     74.000     0.248
   node response    west   M6     282    73.744     3.984      0.248
   leaf             east   M4     66     144.252    82.620     0.947
   hit return       east   M4     49     81.708     36.204     0.947
   done             east   M4     34     35.292     3.996      0.947
   AHB-Lite         south  M5     86     88.668     169.644    0.953
   ``hclk``         south  M5     1      170.604    170.604
   ``hresetn``      south  M5     1      171.564    171.564
   ``clk``          south  M5     1      172.476    172.476
   ``rst_n``        south  M5     1      173.436    173.436
   scan             south  M5     17     174.396    189.660    0.953
   ================ ====== ====== ====== ========== ========== ==========

Signals are routed on M2 to M7, and M8 and M9 carry only the supply grid.
The LEF abstract obstructs M1 to M9 over the block, so no top-level wire
may cross it. In runs R11 and R12 the obstruction ends at y = 146.24 um, 1.99 um
short of the north edge, and R9's layout had no shape in that strip.

3 Port Budgets
==============

Every port is timed against the mean arrival of its clock at the block's
registers. The mode SDCs take as reference the register whose clock arrives
nearest that mean across the corners. A budget is the delay outside the
block. An input must be valid at the pin no later than its budget after the
mean arrival and must not change before that arrival. An output is valid at
the pin one period less its budget after the mean arrival and does not
change before that arrival. Each interface has the same budget on its inputs
and its outputs, and the minimum is 0 everywhere.

Table 2 gives the budgets. The functional budgets come from the sign-off
limits, and the scan and shift budgets from the sign-off configuration.

.. table:: Table 2. Port budgets

   ====================== ========================== ====== ======== ====== ====== =========
   Interface              Ports                      Clock  Period   Min    Max    Max share
                                                            (ns)     (ns)   (ns)   of period
   ====================== ========================== ====== ======== ====== ====== =========
   ray in                 ``ray_in_*``               clk    0.889    0      0.355  40%
   node request           ``node_req_*``             clk    0.889    0      0.355  40%
   node response          ``node_rsp_*``             clk    0.889    0      0.400  45%
   leaf                   ``leaf_*``                 clk    0.889    0      0.440  49.5%
   hit return             ``hit_*``                  clk    0.889    0      0.440  49.5%
   done                   ``ray_done_*``             clk    0.889    0      0.330  37.1%
   AHB-Lite               ``ahb_*``                  hclk   2.5      0      1.000  40%
   scan, chains 0 to 6    ``scan_in[6:0]``,          clk    0.889    0      0.400  45%
                          ``scan_out[6:0]``
   scan, chain 7          ``scan_in[7]``,            hclk   2.5      0      1.125  45%
                          ``scan_out[7]``
   shift mode             every port but clocks,     both   10       0      4.0    40%
                          resets and ``scan_en``
   ====================== ========================== ====== ======== ====== ====== =========

Both resets are asynchronous and have no budget. ``scan_en`` is held at 0
in functional mode and at 1 in shift mode.

The block was closed with a ``BUFx2_ASAP7_75t_L`` driving each input and a
load of 5 fF on each output, in both modes (sign-off limits). The mode SDCs
set a clock uncertainty of 27 ps for setup and 8 ps for hold, and derates of
5% early and late on cell and net delays. Timing is signed off at SS
(0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), the conditions of
the Liberty views. The Liberty views leave the inputs undriven and take the
output load from their tables, so a top that times the block with them uses
its actual drivers and loads. The block's sign-off holds for drivers at
least as strong as ``BUFx2_ASAP7_75t_L`` and loads of at most 5 fF.

4 Clocks
========

``clk`` enters on the south edge next to the clock-root region, where the
nine root clock gates of datasheet section 10.3 are placed, and ``hclk``
serves only the control unit (datasheet section 12). Table 3 gives the
insertion delay of both clocks from their pins to the registers. Mean,
minimum and maximum are taken over the register clock pins, with the SRAMs
and the clock gates left out, and skew is the maximum less the minimum. The
last column is the largest distance from the mean of a register on a port
path. The SS and FF rows come from the flow's clock report on the final
layout, the TT rows from the clocks check of sign-off, which reports the
mean and the port registers only: run R12 for release 1.1 (and 1.0), run
R21 for release 1.2.

.. table:: Table 3. Clock insertion delay (ps)

   ======= ====== ====== ======== ========= ========= ========= ===============
   Release Clock  Corner Mean     Minimum   Maximum   Skew      Port registers'
                         arrival                                worst offset
   ======= ====== ====== ======== ========= ========= ========= ===============
   1.1     clk    SS     437.6    415.5     464.2     48.7      26.6
   1.1     clk    TT     327.4    not given not given not given 23.6
   1.1     clk    FF     267.6    248.9     292.6     43.7      22.6
   1.1     hclk   SS     120.9    114.7     129.6     15.0      8.8
   1.1     hclk   FF     72.0     68.2      75.9      7.8       3.9
   1.2     clk    SS     281.3    261.4     325.0     63.6      43.7
   1.2     clk    TT     210.5    not given not given not given 35.7
   1.2     clk    FF     171.2    149.4     204.0     54.6      32.8
   1.2     hclk   SS     123.0    118.1     128.1     10.0      5.2
   1.2     hclk   TT     91.0     not given not given not given 4.7
   1.2     hclk   FF     73.0     68.5      77.2      8.8       4.5
   ======= ====== ====== ======== ========= ========= ========= ===============

The port budgets count from the mean arrival, so the top must clock the
block's mean register together with the registers of the neighbours. The
top's clock tree must treat ``clk`` and ``hclk`` of the block as sinks with
a fixed insertion delay equal to the mean arrival of Table 3, and reach them
that much earlier than the neighbours' registers. The insertion delay scales
with the corner, so the balance must hold at each corner that the top signs
off. The minimum and maximum clock tree paths of the Liberty views are not
the balance point.

A top that takes release 1.2 in place of 1.1 must move its balance point
for ``clk``: the block's mean arrives 156.3 ps earlier at SS, 116.9 ps
earlier at TT and 96.4 ps earlier at FF, so the top's clock reaches the
block's ``clk`` pin that much later relative to its neighbours' registers
than for 1.1. ``hclk`` moves by 2.1 ps at SS and 1.0 ps at FF, within the
balance of any top. The Liberty views of 1.2 carry the new clock-to-output
and setup arcs and must be taken with it.

The block's timing covers the offset of its port registers from the mean.
The sign-off bar for that offset is 5% of the period, 44.45 ps for ``clk``.
Run R12 (1.1) keeps within 26.6 ps of the mean at every corner, and run R21
(1.2) within 43.7 ps.

The SRAM clock pins are fed by a separate branch, tapped from the ``clk``
port net beside the root buffer. Buffers ahead of the branch set the SRAMs
60 ps ahead of the mean register at FF (flow settings), so that the SRAMs'
50 ps input hold needs no hold buffers, and each SRAM's own tap is delayed
toward that lead. After the clock tree of runs R11 and R12, with estimated wires,
the SRAM pins led by 58.0 to 67.8 ps at FF. In release 1.2 (run R21) they
lead by 40.6 to 46.6 ps after the tree, and no hold cell of the final
layout drives an SRAM pin. The lead after routing is not reported. The lead is internal to the block and asks
nothing of the top.

5 Supplies
==========

The supply pins are ``VDD`` and ``VSS`` on M9. In the LEF abstract of run R12
each rail has nine straps, 1.6 um wide at the pitch of 21.6 um of the flow
settings, which run north to south over the core from y = 2.15 to 146.08 um.
Each ``VSS`` strap lies 1.6 um west of a ``VDD`` strap.

The static drop is computed with flip-chip bumps placed directly on the M9
straps (sign-off configuration). The bumps are 16 um pads in rows 21.6 um
apart, one rail to a row, with the rails alternating from a ``VDD`` row at
y = 10.0 um. Within a row the bumps are 43.2 um apart, two strap pitches,
and the rows of one rail are staggered by 21.6 um. Each pad sits on a strap
of its own rail and feeds it at three points 6 um apart. The block's height
holds seven rows, four for ``VDD`` and three for ``VSS``, and the rows hold
five and four bumps in turn, so ``VDD`` has 18 bumps and ``VSS`` 13. A
package must land each bump over the block on a strap of the same rail, and
the drop figure holds only for this pattern or a denser one.

Table 4 gives the supply pins, the bump model and the drop.

.. table:: Table 4. Supplies

   ================================ ========================== ==========================
   Item                             ``VDD``                    ``VSS``
   ================================ ========================== ==========================
   M9 straps, centres               9, x = 10.36 to 183.16 um  9, x = 7.16 to 179.96 um
   Strap width, pitch               1.6 um, 21.6 um            1.6 um, 21.6 um
   Bump rows, centres               y = 10.0, 53.2, 96.4,      y = 31.6, 74.8, 118.0 um
                                    139.6 um
   Bumps in each row                5, 4, 5, 4                 4, 5, 4
   Bumps, feed points               18, 54                     13, 39
   Static drop at TT, run R12       1.62% (11.4 mV)            2.38% (16.6 mV)
   Drop limit                       3%                         3%
   ================================ ========================== ==========================

In run R12 the drop was computed on the bench workload at a block power of
78.22 mW. Both peaks lie at ``u_ptr_rf`` at the west edge of the core, where
the grid has SRAM straps at the core pitch and one more M7 pair under the
M9 pair nearest the edge (datasheet section 11).

The drop analysis takes the SRAM powers of Table 5 from the sign-off
limits. They are the customer's estimates.

.. table:: Table 5. SRAM power

   ==================== ======================================= ========= ==========
   Macro                Instances                               Each (mW) Total (mW)
   ==================== ======================================= ========= ==========
   fakeram_256x128      ``u_node_ram_0``, ``u_node_ram_1``      4.0       8.0
   fakeram7_64x256      ``u_ray_ram_0``, ``u_ray_ram_1``        3.0       6.0
   fakeregfile_128x64   ``u_ptr_rf``                            1.5       1.5
   fakeram7_256x32      ``u_tag_ram``                           1.5       1.5
   all                  6                                                 17.0
   ==================== ======================================= ========= ==========

6 Scan
======

Scan is full. All flip-flops are scan flip-flops, and the clock gates take
``scan_en`` as test enable (datasheet sections 10.3 and 10.4). Chain n runs
from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 6 shift on ``clk`` and
chain 7 on ``hclk``. In shift mode ``scan_en`` is high and both clocks run
at 100 MHz (shift SDC), with the port budgets of Table 2. A pattern load
takes as many shift cycles as the longest chain. In functional mode the
chain ends carry functional data with the budgets of Table 2.

Table 6 gives the chains. ECO 1 of release 1.1 put its eight new
flip-flops into chains 0, 1 and 7, each next to a control-unit flip-flop of
its clock (run R14).

.. table:: Table 6. Scan chains, runs R9 to R12 (1.0) and R14 (1.1)

   ====== ====== ============= ============= ================ ================
   Chain  Clock  Flip-flops    Flip-flops    Input            Output
                 1.0           1.1
   ====== ====== ============= ============= ================ ================
   0      clk    1,661         1,662         ``scan_in[0]``   ``scan_out[0]``
   1      clk    1,661         1,665         ``scan_in[1]``   ``scan_out[1]``
   2      clk    1,661         1,661         ``scan_in[2]``   ``scan_out[2]``
   3      clk    1,661         1,661         ``scan_in[3]``   ``scan_out[3]``
   4      clk    1,661         1,661         ``scan_in[4]``   ``scan_out[4]``
   5      clk    1,661         1,661         ``scan_in[5]``   ``scan_out[5]``
   6      clk    1,658         1,658         ``scan_in[6]``   ``scan_out[6]``
   7      hclk   74            77            ``scan_in[7]``   ``scan_out[7]``
   ====== ====== ============= ============= ================ ================

Neither mode times a change of ``scan_en``, since both hold it constant, so
it should change only while the clocks run at the shift rate or are
stopped. Every ``scan_out`` port has a buffer of its own, which the chain
stitching adds where the port had none.

7 Modes and Views
=================

Table 7 gives the two modes and their SDC.

.. table:: Table 7. Modes

   ====== ====================== ======== ======== =========== ===================
   Mode   SDC                    ``clk``  ``hclk`` ``scan_en`` Port budgets
   ====== ====================== ======== ======== =========== ===================
   func   ``trv_tile_func.sdc``  889 ps   2.5 ns   0           Table 2
   shift  ``trv_tile_shift.sdc`` 10 ns    10 ns    1           Table 2
   ====== ====================== ======== ======== =========== ===================

Both SDCs find the reference register of the port delays through the SDC
helper of the sign-off tool, so a session that reads them needs that helper.

The block is handed over as the views of Table 8.

.. table:: Table 8. Hand-off views

   ============ ========================== ==============================================
   View         Files                      Content
   ============ ========================== ==============================================
   layout       ``trv_tile.gds``           full layout
   abstract     ``trv_tile.lef``           outline, pins, supply pins, obstruction
   netlist      ``trv_tile.v``             final Verilog netlist with clock tree and
                                           scan, without tap and filler cells
   timing       ``trv_tile_ss.lib``,       Liberty timing model at each corner
                ``trv_tile_tt.lib``,
                ``trv_tile_ff.lib``
   parasitics   ``trv_tile_ss.spef``,      extracted parasitics at each corner
                ``trv_tile_tt.spef``,
                ``trv_tile_ff.spef``
   constraints  ``trv_tile_func.sdc``,     one SDC a mode
                ``trv_tile_shift.sdc``
   slices       ``trv_tile_slices.txt``    share of the lane and merge registers inside
                                           their regions
   ============ ========================== ==============================================

Release 1.1 is handed over as the same files, written from the ECO's
database. Its ports, pin shapes, pin order and outline equal those of 1.0,
so a top floorplanned with 1.0 takes the 1.1 views in place of the 1.0
ones. In run R15 the LEF abstract of 1.1 was identical to that of 1.0,
while the Liberty views differ in area, arcs and pin capacitances, so the
timing, parasitic and netlist views must all be taken from 1.1.

Release 1.2 is handed over as the same files, written from run R21's final
database. Its ports, pin shapes, pin order and outline equal those of 1.1
(the project check ``lef_pins_final``); its LEF differs from 1.1's only in
the obstructions of the implant layers, which end 0.108 um lower. Its
timing, parasitic and netlist views differ from 1.1's and must all be
taken from 1.2, with the new clock balance point of section 4.

Each Liberty view is written in a session that loads its corner alone,
because a view written with several corners loaded takes the slow corner's
clock-to-output. It is written from the functional constraints with the
inputs undriven, since a view counts the driver into each arc and the top
adds its driver.

8 Resets
========

Both resets may be asserted at any time and are released through two-flop
synchronizers in their domain (datasheet section 10.1). The control
flip-flops reset synchronously, so each clock must run while its reset is
low. Either domain can be reset alone, with the effects of datasheet
Table 15. Table 9 gives the rules that the neighbours must keep.

.. table:: Table 9. Reset rules for the neighbours

   ======================= ===========================================================
   Neighbour               Rule
   ======================= ===========================================================
   reset source            ``rst_n`` stays low for at least 8 ``clk`` cycles and
                           ``hresetn`` for at least 4 ``hclk`` cycles.
   clocks                  ``hclk`` may stop only while the bus is idle and
                           ``rst_n`` is high. It runs from ``rst_n`` falling
                           until the register crossing's reset handshake has
                           ended, and until then accesses end with ERROR
                           (datasheet section 10.2). The traversal does not
                           wait for the handshake.
   AHB-Lite master         The master is reset by ``hresetn`` through its own
                           synchronizer and starts no transfer before the slave
                           leaves reset, two ``hclk`` edges after ``hresetn``
                           rises. When ``hresetn`` is asserted in the data phase
                           of a write, ``ahb_hwdata`` stays valid until the slave
                           has seen the reset.
   triangle unit           The unit is reset by the tile's ``rst_n`` and drops
                           every leaf that it holds, so that no return for a leaf
                           sent before a main-domain reset arrives after it.
   L1                      A response to a request made before a main-domain reset
                           follows interface Table 6, row 11.
   ======================= ===========================================================

9 Estimates
===========

The SRAM macros have a typical view only, which all corners read. Their cell
delays carry a derate of 10% early and late in the mode SDCs, in place of
the 5% of the standard cells. At SS and FF the following figures are
therefore estimates:

- setup and hold slack of paths that start or end at an SRAM pin,
- the SRAM clock lead of 60 ps, which is sized for the SRAMs' typical 50 ps
  input hold (section 4).

The port timing and the clock figures of Table 3 are not among them. The
clock figures leave the SRAMs out, and in the final netlist of run R9 no
path from an input port reaches an SRAM pin and no path from an SRAM pin
reaches an output port. The SRAM powers of Table 5, and with them the drop
of Table 4, are estimates for a separate reason given in section 5.
