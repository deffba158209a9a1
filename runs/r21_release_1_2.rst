.. ============================================================================
.. r21_release_1_2.rst : run R21, release 1.2 candidate from synthesis to sign-off
.. ============================================================================

=================================================
Run R21: Release 1.2 from Synthesis to Sign-off
=================================================

Run R21 is ``make synth floorplan place cts route final views
THREADS=12`` from synthesis on commit e7007e5, stopped by the repair
after routing on a pin that it could not name (section 5), and taken on
from that stage by ``make final views THREADS=12`` on commit bbfff00,
whose only flow change is that stage's script (commit bc2d717 before it
added the port-register leaf raise to the same script). Its placement
equals that of runs R19 and R20, since synthesis, floorplan and
placement are unchanged and repeat exactly. The before figures are those
of run R18 (``r18_baseline.rst``), the rebuild of release 1.1, and R19
(``r19_tree.rst``). Tree-stage figures are on estimated wires, global-route
figures on the router's wires, and the others on extracted parasitics.

Run R20 was ``make`` of the same stages on commit 4e60f8e (leaf cells and
port-register trim, the restitch by distance alone). Its tree equals R21's,
and it was stopped during detailed route so that R21, with the restitch by
leaf arrival, could take its place; its figures to global route are in
section 3.

1 Trials
========

Table 1 gives the tree-stage trials of this run on R19's placement, each in
a folder of its own, against R19's chosen tree (T13). T14 to T17 change the
leaf cells; T16 is the tree of R20 and R21, whose make runs repeated it to
0.1 ps.

.. table:: Table 1. Tree-stage trials, estimated wires

   ===== ============================================ ======= ====== ====== ======= =========
   Trial Change                                       Mean SS Skew   Port   Mean FF Skew FF
                                                              SS     SS
   ===== ============================================ ======= ====== ====== ======= =========
   T13   R19's tree, every leaf ``BUFx16f``           273.1   62.6   42.7   165.9   54.8
   T14   373 named leaves ``BUFx4f``                  274.4   73.0   51.5   164.3   53.3
   T15   373 named leaves ``BUFx6f``                  272.1   65.9   44.1   163.6   48.9
   T16   all 697 register leaves ``BUFx6f``, leaves   270.5   55.6   35.3   162.3   43.1
         of port registers over 30 ps late raised
   T17   as T16 with ``BUFx8``                        273.6   62.2   44.3   164.8   54.2
   ===== ============================================ ======= ====== ====== ======= =========

Times are in ps. In T14 and T15 only the buffers that the builder names
``clkbuf_leaf_*`` were changed; the gated subtrees' leaves keep other
names, and T16 takes every buffer that drives registers alone. T16 raised
one leaf of the fill response register. No pin of T16 is over 50 ps of
clock slew at SS. T16's clock buffers take 167.1 um2 against T13's 290.6.

The scan restitch was tried on T16's tree (T18), with each chain going on
to the nearest leaf clocked at most a given margin later at FF. Table 2
gives the scan-input hold misses before repair, and the wire of chains 0 to
6, with R20's restitch by
distance alone.

.. table:: Table 2. Scan restitch trials on T16's tree, hold misses at FF

   =================================== ============= ============= ===============
   Restitch                            Later hops    Misses        Chain wire
   =================================== ============= ============= ===============
   nearest leaf (R20)                  not counted   230, -31.7 ps 28,427 um
   nearest leaf at most 5 ps later     9 forced      163, -28.8 ps 30,505 um
   nearest leaf 5 ps earlier           679 forced    232           not summed
   nearest leaf 10 ps earlier          821 forced    246           not summed
   =================================== ============= ============= ===============

Every remaining scan-input miss in the chosen restitch lies between two
leaves (161 of 161 in the trial), none inside a leaf. With equal arrivals
a hop between leaves keeps about 4 ps of hold slack at FF (34 ps clock to
output against 6 ps of hold, 8 ps of uncertainty and the 5% derates on the
two unshared branches), so a hop to a leaf clocked a few ps later already
misses. Requiring an earlier leaf runs every chain down to its earliest
leaves and then forces a jump back up, which gave more misses.

2 Tree Stage and its Repair
===========================

.. table:: Table 3. Tree stage and its repair, R18 (1.1), R19 and R21 (1.2)

   ================================== ================ ================ ================
   Figure                             1.1, R18         R19              R21
   ================================== ================ ================ ================
   Mean at SS, skew, port offset      422.7, 46.3,     273.1, 62.6,     270.5, 55.6,
                                      22.1 ps          42.7 ps          35.3 ps
   Mean at FF, skew, port offset      256.4 ps         165.9, 54.8,     162.3, 43.1,
                                                       36.7 ps          27.1 ps
   SRAM lead at FF                    58 to 68 ps      44 to 50 ps      40.6 to 46.6 ps
   Hold misses before repair, FF      1,482            1,171            1,039
   - input port                       841, -55.6 ps    846, -56.3 ps    835, -51.2 ps
   - register                         382, -29.2 ps    69, -13.0 ps     41, -7.2 ps
   - scan input                       259, -46.7 ps    256, -33.0 ps    163, -28.8 ps
   After repair: WNS SS, hold FF      -7.6, +1.4 ps    +25.5, +1.8 ps   +28.4, +1.6 ps
   Cells, cell area                   59,868, 9,081.6  59,651, 9,038.9  59,526, 8,904.8
   Clock buffers                      973, 300.1 um2   983, 290.6 um2   969, 167.1 um2
   Hold cells                         1,974            1,726            1,603, 163.6 um2
   - input port, register, scan input 873, 450, 651    870, 252, 604    862, 197, 544
   Hold cells within 20 ps of setup   5                0                0, worst +35.6 ps
   ================================== ================ ================ ================

R20, with the same tree and the restitch by distance alone, had 835, 40
and 230 misses before repair, 1,641 hold cells (862, 200, 579) and
8,906.5 um2 after the repair. The register class is a ninth of 1.1's and
the scan-input class falls by 37%, short of the halving that the plan
asks (at most 129).

3 Routes
========

.. table:: Table 4. Global and detailed route

   ================================== ================ ================ ================
   Figure                             1.1, R18         R19              R21
   ================================== ================ ================ ================
   Global route: WNS SS, hold FF      -9.0, -4.6 ps    -16.9, -2.1 ps   -4.0, +1.6 ps
   Global route: mean, skew, port SS  523.4, 96.5,     331.6, 81.1,     329.4, 80.2,
                                      40.1 ps          52.2 ps          48.4 ps
   Global route: cell area            --               --               8,944.9 um2
   Detailed route: time, violations   --               2,643 s, 0       2,750 s, 0
   Detailed route: wire length        --               --               459,160 um
   Routed: WNS, TNS SS                -34.8, -428.0 ps -7.4, -10.2 ps   +10.6, 0 ps
   Routed: WHS, THS FF                -8.3, -22.0 ps   -4.3, -11.4 ps   -6.7, -19.7 ps
   Routed: mean, skew SS              437.8, 47.2 ps   284.0, 68.3 ps   281.4, 69.3 ps
   Routed: port offset SS, FF         25.2, 22.1 ps    48.5, 35.4 ps    49.2, 32.8 ps
   Routed: mean FF                    267.7 ps         175.0 ps         171.2 ps
   ================================== ================ ================ ================

R20's global route gave -15.4 ps at SS and a mean of 327.9 ps with
43.8 ps of port offset. On R21's routed wires the latest port register is
again under the fill response register's bank subtree, 49.2 ps after the
mean, where the tree-stage estimate put it within 35.3 ps.

4 Repair after Routing
======================

The repair reads the routed stage's extraction. On R21 it fed three leaf
buffers of the fill response register a level higher (their latest port
registers 49.2, 40.1 and 40.9 ps after the mean at SS), gave six drivers a
stronger cell (among them the port buffer of ``node_req_addr[20]``, whose
pin read 361.5 ps of slew against 320), and found 285 endpoints within the
8 ps hold margin at FF, which took 96 hold buffers. The 198 changed cells
and the two nets that had lost their wires otherwise (a pin swap) gave 400
nets, and only those were routed again, by the ECO route of release 1.1
(``flow/eco_route_rounds.tcl``), with every other wire held.

.. table:: Table 5. ECO route of the repair

   ================================== ============================================
   Round                              Result
   ================================== ============================================
   1, 400 nets                        router 0 violations; the DRC check of the
                                      result found 8 new markers between a listed
                                      and a held net; 4 held nets released,
                                      1,900 s
   2, 404 nets                        0 violations, no new marker between two
                                      objects, 7 new markers on one net only
                                      (end-of-line and same-net spacing, as in
                                      ECO 1), 1,690 s
   Whole stage                        3,612 s, peak 40.7 GB (``/usr/bin/time``)
   ================================== ============================================

The comparison with the input found only the 404 listed nets changed, all
routed and connected, and no instance moved except by the repair. The ECO
route took longer than a full route of the block (R17: 2,446 s), since each
of its rounds runs the router over the whole die for nets spread across it;
what it gains is that the other 61,310 nets keep their wires and their
extracted timing.

The last ECO (``flow/route_eco.tcl``) found no setup miss and no slew pin.
R21's first sign-off (below) found one register clock pin at 60.135 ps of
slew at TT against 60, behind a ``BUFx6f`` leaf; the stage now gives its
SLVT twin (same footprint, wires kept) to each leaf that drives a register
clock pin over 67.5 ps at SS, two leaves here, and the final stages were
rebuilt on that.

5 Final Database and Sign-off
=============================

``make signoff RECORD=1 THREADS=12`` on commit feb6332, whose flow inputs
equal those of the last ECO's commit c196e1b, judged the final database:
``SIGNOFF OPEN trv_tile (not signed off): 27 passed; open: goals``, with
the one open item the ``cell_area_um2`` goal, which stands in
``signoff/pending``. Its figures are now in ``signoff.csv``. Its project
checks passed 12 of 14; the two idle power checks stopped in OpenSTA's VCD
reader on the power top's real variables (``Error: stoll``), and passed
(8.7% placed, 10.6% final) once the check dropped those variables from its
dumps (commit 422689f). The first sign-off of R21, before the leaf swap and
the pending update, failed the ``rebuilt`` check (section 6), the clock
slew above and the goals check's stale power row, and its project checks
stopped on an unbound variable, since their script was edited while it ran.

.. table:: Table 6. Release 1.1 (R17, R18) against 1.2 (R21), final database

   ================================== ================ ================
   Figure                             1.1              1.2, R21
   ================================== ================ ================
   Sign-off power, workload window    78.22 mW         75.58 mW (-3.4%)
   Sign-off cell area                 9,162.7 um2      8,965.0 um2 (-2.2%)
   Power, loaded window, TT (check):
   - sequential                       16.8 mW          16.8 mW
   - combinational                    13.0 mW          12.9 mW
   - clock                            8.88 mW          6.44 mW
   - macros                           22.0 mW          22.0 mW
   - standard cells, idle to loaded   11.9%            10.6% (36.2 mW)
   Cells by kind (count, um2):
   - clock buffers                    973, 300.1       969, 167.1
   - clock gates                      80, 22.2         80, 22.2
   - registers                        11,706, 4,267.1  11,706, 4,266.9
   - hold cells                       2,843, 267.7     2,243, 215.9
   - repair buffers                   2,579, 248.7     2,545, 233.3
   - port buffers                     786, 57.8        787, 57.7
   - logic                            41,838, 4,003.2  41,861, 4,001.9
   - total                            60,805, 9,166.8  60,191, 8,964.9
   Hold cells: input port, register,  940, 1,103, 800  1,425, 244, 574
   scan input
   Hold cells within 20 ps of setup   3                0, worst +38.4 ps
   ``clk`` mean, skew, port offset:
   - SS                               437.6, 48.7,     281.3, 63.6,
                                      26.6 ps          43.7 ps
   - TT (sign-off, mean and port)     327.4, 23.6 ps   210.5, 35.7 ps
   - FF                               267.6, 43.7,     171.2, 54.6,
                                      22.6 ps          32.8 ps
   ``hclk`` mean at SS, TT, FF        120.9, --, 72.0  123.0, 91.0, 73.0 ps
   Clock-pin slew at TT, worst        not recorded     57.6 ps (limit 60)
   Setup WNS SS, TT, FF (func)        +12.6, --, -- ps +8.6, +138.2,
                                                       +197.4 ps
   Hold WHS SS, TT, FF (func)         --, --, +3.4 ps  +20.8, +13.0,
                                                       +6.2 ps
   Wire length (sign-off)             463,073 um       459,506 um
   ================================== ================ ================

The 1.1 power groups and cells are R18's rebuild of 1.1 (``r18_baseline.rst``),
the sign-off figures R17's. The 1.2 cells by kind come from
``scripts/implementation_report.tcl`` on the final database with its
extraction. The hold cells of 1.2 count those of the tree repair (1,603),
of the hold repair at global route and of the repair after routing (96). The
input-port class takes 1,425 of them against 940 in 1.1, since with the
lower latency the tree repair's cells on register paths are fewer and the
class of a cell is that of its worst path.

``r21_paths.txt`` holds the worst ``clk`` setup and hold paths at SS and
FF on the final database. Sign-off's worst setup path at SS is
``u_fetch.rsp_data_q[277]`` to ``u_fetch.fill_index_q[19]`` (+8.6 ps), and
its worst hold path at FF ``ahb_haddr[3]`` to ``u_ctrl.held_index[1]``
(+6.2 ps). The port offset at SS is 43.7 ps against the 44.45 ps window
(``u_fetch.rsp_data_q[273]``, under the fill response register's bank
subtree), a margin of 0.7 ps.

``r21_final.png`` is the final layout by unit, and ``r21_tree.png`` the
clock tree of the final database (``flow/tree_picture.tcl``): trunk nets
in green, leaf nets in yellow, the SRAM branch in the third colour and the
tree's cells in magenta.

6 Pin Compatibility
===================

The hand-off LEF of R21 differs from 1.1's (``views/trv_tile_1_1.lef``)
only in the obstructions of the implant layers, which end at the top of
the highest cell: 146.129 um against 146.237 um. Sign-off's ``rebuilt``
check compares the whole file and failed, so the comparison is the project
check ``lef_pins_final`` (``scripts/check_lef_pins.py``): outline, class,
site, and every pin in order with its direction, use and shapes. It passed
824 of 824 pins on R21, and failed on a copy with the first pin moved by
one M6 track (``make_faults.py pin_moved``, ``lef_pins_fault``).

7 Run Times
===========

.. table:: Table 7. Stage times of R21, 12 threads

   ============================ ========= ==========
   Stage                        Time      Peak
   ============================ ========= ==========
   Synthesis (R20)              40 s      0.3 GB
   Floorplan (R20)              64 s      1.5 GB
   Global placement (R20)       658 s     1.5 GB
   Tree                         444 s     2.2 GB
   Tree repair                  304 s     1.7 GB
   Global route                 245 s     2.3 GB
   Detailed route               2,750 s   26.7 GB
   Repair after routing         51 s      2.6 GB
   ECO route of the repair      3,612 s   40.7 GB
   Repair finish, extraction    60 s      2.1 GB
   Last ECO, finish, views      5 min     2.9 GB
   Sign-off, project checks     12 min    --
   ============================ ========= ==========

8 Not Run or Open
=================

- The cell area goal is missed: 8,965 um2 against 8,890 (2.2% below 1.1,
  not 3%). It stands in ``signoff/pending`` with its three attempts and
  what limits it.
- The tree targets of the project's own clock report are missed at SS:
  skew 63.6 ps against 50, and the SRAMs lead by 40.6 to 46.6 ps at FF on
  the tree stage against 60. No hold cell of the final database drives an
  SRAM pin. The port offset at SS passes by 0.7 ps.
- The scan-input class fell from 259 to 163 misses before repair, not to
  the 129 that the plan asks.
- The ECO route of the repair took 3,612 s, longer than a full route.
- The clean-checkout release runs are R22 and R23
  (``release_1_2.rst``); R23's final database is byte for byte R21's.
