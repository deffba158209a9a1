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
