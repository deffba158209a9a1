.. ============================================================================
.. r14_eco1.rst : run R14, ECO 1 on the release 1.0 database
.. ============================================================================

==========================================
Run R14: ECO 1 on the Release 1.0 Database
==========================================

Run R14 puts ECO 1, the reset handshake of the register crossing (datasheet
section 10.2, review record rows C6 and E1 to E6), into the routed release
1.0 database by script. The 1.0 database was rebuilt first with ``make final
views THREADS=12`` from an empty build folder, on the flow of release 1.0
(the Makefile of this commit differs from 1.0 only in rules that no 1.0
stage reads). Its stage reports equal R12's and R13's (``5_3_eco``: WNS
+12.5 ps at SS, WHS +3.4 ps at FF, 60,779 cells, 9,162.6 um2). The first
attempt at the repair stage was stopped by the kernel's out-of-memory killer
at 80% of its detailed route, with a 22 GB trial beside it, and the stage
was run again.

1 Tests on Both Releases
========================

The ECO's bench (``eco/bench.patch``) adds three runs. ``resetrace`` puts a
CTRL write at the worst point of datasheet section 10.2 for release 1.0:
``rst_n`` at its 8-cycle minimum, ``rst`` rising 0.3 ns after an ``hclk``
edge, the write's request at the last ``hclk`` edge before the slave sees
the reset, and the following ``hclk`` cycle lengthened by 0, D, 2 D and
3 D. With the ideal synchronizer that sign-off uses, this reproduces the
late captures that the bench's synchronizer model draws at random.
``resetpairs`` pairs resets of both domains with accesses in flight, and
``resetowed`` replays review findings E1 and E5. ``mainreset`` gains two
``resetrace`` rounds, so the design's own twelve runs, which bind at a
release, also fail on 1.0.

Table 1 gives the ECO bench on the 1.0 RTL and on the 1.1 RTL (``rtl/``
with ``eco/trv_ctrl.patch``), built by ``tb/run_bench.sh`` with both
synchronizers.

.. table:: Table 1. ECO bench on release 1.0 and 1.1 RTL

   =========================== ============ ============ ============ ============
   Run                         1.0 ideal    1.0 model    1.1 ideal    1.1 model
   =========================== ============ ============ ============ ============
   eleven runs of 1.0 other    pass         pass         pass         pass
   than ``mainreset``
   ``mainreset``               FAIL         FAIL         pass         pass
   ``resetrace``               FAIL         FAIL         pass         pass
   ``resetpairs``              pass         pass         pass         pass
   ``resetowed``               FAIL         FAIL         pass         pass
   =========================== ============ ============ ============ ============

On 1.0 with the ideal synchronizer, ``mainreset`` and ``resetrace`` stop
at the same line::

   [416.020 ns] error: resetrace: hclk cycle 1.778 ns longer: CTRL reads 00000001 after a write that got ERROR

and ``resetowed`` at its round of a fabric reset as ``rst`` falls, which is
review finding E1's case and fails on 1.0 too::

   [891.981 ns] error: resetowed: hresetn as rst falls, rst_n again 6 cycles later, phase 0.10 ns: BASE reads 00d00311, expected 00000000, the value of the write t...

Over seeds 0 to 49 with the synchronizer model, ``mainreset``,
``resetrace`` and ``resetowed`` fail for all 50 seeds on 1.0 and for none
on 1.1, and ``fabricreset`` and ``resetpairs`` pass on both. The 1.0
bench's own ``mainreset`` (without the ``resetrace`` rounds) fails for 32
of seeds 0 to 199 on 1.0 and for none of them on 1.1. The ECO's extra bench
runs in sign-off, on the ideal synchronizer with lengthened ``hclk``
cycles, failed on 1.0 (``resetrace`` and ``mainreset`` seeds 1 to 4) in a
scratch configuration that differed from the ECO's only in its RTL, and
passed on 1.1 in the ECO's own configuration (section 4).

2 ECO Stages
============

``make eco`` runs the ECO as make stages in ``build/trv_tile_eco1``. The
patched copy of the RTL is synthesized with the flow's own script
(``1_synth.v``, 56,589 cells against 1.0's 56,566, both counts with the six
macros). ``flow/eco_netlist.py`` then compares the two synthesized
netlists register by register. Synthesis of the patched copy restructured
logic in ``u_fetch``, ``u_queues`` and ``u_sched`` too, although their RTL
did not change, so every point that differs in structure is compared by
function (random simulation, then ABC ``cec``). Table 2 gives the result.

.. table:: Table 2. Netlist comparison, 1.0 against the patched copy

   ============================================ ======
   Item                                         Count
   ============================================ ======
   registers, 1.0 / patched                     11,698 / 11,706
   next states equal in structure               10,787
   points restructured, proved equal            1,435
   registers new                                8
   registers changed                            14
   registers removed, clocks or outputs changed 0
   ============================================ ======

The new registers are ``crossing_reset``, ``reset_owed``, ``reset_to_bus``,
``reset_confirm`` and the two stages each of ``crossing_reset_sync`` and
``reset_confirm_sync``. The changed ones are ``armed``, the first stage of
``main_reset_to_bus_sync``, and the slave's ``request``, ``ahb_hreadyout``,
``ahb_hresp``, ``bus_state``, ``held_index`` and ``held_write``, which read
the main reset as the OR of two synchronizers. Their fan-in cones are
copied into the 1.0 final database, the old gates that no longer drive
anything are swept, and each new flip-flop becomes a scan flip-flop that
takes the clock leaf and scan enable of the nearest ``u_ctrl`` flip-flop of
its clock and goes into that flip-flop's chain just ahead of it.
``flow/eco_place.tcl`` places the new cells next to their pins and
legalizes them with every other cell locked. Table 3 gives the edit.

.. table:: Table 3. Netlist edit and placement, R14

   ================================== ==========
   Item                               Value
   ================================== ==========
   cells added (8 flip-flops)         77
   cells removed                      51
   cells resized or moved             0
   nets whose pins changed            148
   largest move in legalization       2.01 um
   chains 0 to 7, flip-flops          1,662, 1,665, 1,661, 1,661, 1,661, 1,661, 1,658, 77
   run time (edit, place, report)     124 s, 53 s, 15 s
   ================================== ==========

Before routing, with placement parasitics, the worst new paths had +249.5
ps of setup at SS and +17.8 ps of hold at FF (``ahb_hwrite`` to
``held_write``), and no cell needed a repair. ``flow/eco_check.py``
compared the edited database's netlist with the patched netlist, every
register, clock, output and macro input, and found no difference.

3 Routing
=========

``flow/eco_route.tcl`` routes the 148 listed nets and holds every other
net. It rewrites the wires of the 61,730 other routed nets as FIXED, so
that the router reads them as obstacles and neither rips them up nor
writes them back, runs global route, which routed only the 148 nets
without wires (2,401 um, GRT-0014 ``Routed nets: 148``), and then detailed
route at 12 threads. Router lines::

   iteration   0    1    2    3 ... 21   22   23
   violations  332  44   9    2 ... 2    2    0
   [INFO DRT-0267] cpu time = 05:53:58, elapsed time = 00:35:13, memory = 25335.57 (MB), peak = 28679.75 (MB)
   Total wire length = 463791 um.
   Total number of vias = 625907.

The held wires were then released to their wire type, and a comparison of
every net's wire shapes with the start (own script in the stage) found 148
nets changed, all of them listed, no other net changed and every listed net
connected. The detailed route still visits every routing window of the
block, so the stage took 39 minutes, against 64 to 98 for the repair
stage's full route. The stage then stopped on a syntax error in its own
DRC-and-report step, after the comparison had passed, and make removed its
database. The release step was run again by hand with the same script
version on the router's output (``routed.odb``), the comparison was
repeated with the same result, and the later stages ran from there with
``make -o`` on the route stage. That step of the record is not a clean
make run. The script of that step is the ``release`` command of
``flow/eco_route_wires.py`` at commit 493a419, which later commits replaced
(the ``release`` command of commit 33a3108 does a different thing, and
destroys the wires of held nets that block the route).

The ECO was also tried two other ways on trial changes of the same size
(an incremental global route with ``detailed_route`` on the whole
database, and a scratch session from the DEF with held nets made special),
and neither had finished a clean comparison when this record was written.

``flow/eco_fillers.py`` and ``flow/eco_finish.tcl`` put back 377,242 of the
start database's fillers by name and place, dropped the 306 that new cells
cover, and filled the remaining gaps. The flow's own report on the final
ECO database, with its own extraction, gave WNS +11.6 ps at SS (1.0: +12.5
ps), WHS +3.4 ps at FF (1.0: +3.4 ps) and 60,805 cells (1.0: 60,779).
Figure 1 shows the changed area: the new cells highlighted and the 148
routed nets in yellow, along the south edge where the AHB pins are.

.. figure:: r14_eco_area.png
   :width: 600

   Figure 1. ECO 1 area in R14's final database

3a Second Route
---------------

The edit stage was run again with ``flow/eco_crossing.py``, which listed 82
held nets near new pins, and the route stage with the script version of
that time, which routes the listed nets in a scratch block and splices
their wiring back. The router started at 770 violations and reached 0 in
its fifth iteration, and the stage took 15.6 minutes::

   iteration   0    1    2    3    4    5
   violations  770  40   22   4    4    0

The splice wrote 224 of the 230 listed nets, and no net outside the list
changed, but the six listed nets whose names hold brackets
(``base[0]`` to ``base[3]``, ``u_fetch.miss_address_q[5]`` and one
``u_ctrl`` bus bit) came back without wires, and the stage then stopped on
a Tcl error in its report step. No database of this run was kept or signed
off.

3b Third and Fourth Route
-------------------------

The route script then gained a DRC check of its input over the listed
nets' area, which stopped the third run before routing: the held net
``u_fetch._4602_`` broke corner spacing on M2 with the new
``crossing_reset`` flip-flop. ``flow/eco_crossing.py`` now takes held
wires within two M2 pitches (108 nm) of a new pin, 132 nets on this edit.
In the fourth run the router routed 280 nets, from 909 violations to 0 in
six iterations, in 16.6 minutes at 12 threads::

   iteration   0    1    2    3    4    5
   violations  909  53   14   8    8    0

All 280 nets were spliced back and connected, and no other net changed,
but the stage's DRC of the routed area found six new markers between two
objects (corner and metal spacing on M2 and M3, most of them between
rerouted nets near the south edge, such as ``u_ctrl._1610_`` against
``u_ctrl.eco_net_crossing_reset_bus``), and the stage failed. This is where the work
stopped. No database of the third or fourth run was signed off, and the
count of rerouted nets (280) is near the configuration's goal of 300.

Outside make, the same route script ran on R14's edit with a narrower
list: the 148 nets whose pins changed and the 12 held nets that the
script's own input check named as shorting or crowding the new cells
(``base[2]`` among them). The router went from 467 violations to 0 in six
iterations, 160 nets were routed and connected, no other net changed, and
the stage's DRC found no new marker between two objects (30 minutes at 4
threads, 14.3 GB). That database was not signed off either. It shows that
the list should be the nets that the input check names, not every held
wire near a new pin.

4 Sign-off
==========

``signoff run signoff/trv_tile_eco1.toml --out build/signoff/eco1 -j 10``
ran on R14's ECO folder, with the project checks of the ECO folder beside
it (``scripts/project_checks.sh build/trv_tile_eco1`` with the seven checks
of synthesis and the final layout). The verdict lines::

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 42 s
   PASS  structure    7 of 7 items passed, 59 s
   PASS  design       14 of 14 items passed, 123 s
   PASS  placement    4 of 4 items passed, 139 s
   PASS  coverage     3 of 3 items passed, 148 s
   PASS  equiv        6 of 6 items passed, 149 s
   PASS  bench        16 of 16 items passed, 161 s
   PASS  frozen       7 of 7 items passed, 196 s
   FAIL  crossings    6 of 7 items passed, 203 s
   PASS  parasitics   3 of 3 items passed, 265 s
   PASS  electrical   13 of 13 items passed, 267 s
   PASS  corners      11 of 11 items passed, 268 s
   PASS  slack        36 of 36 items passed, 269 s
   PASS  grid         7 of 7 items passed, 288 s
   FAIL  lvs          6 of 7 items passed, 305 s
   PASS  gatesim      24 of 24 items passed, 538 s
   PASS  power        4 of 4 items passed, 587 s
   PASS  macros       19 of 19 items passed, 622 s
   PASS  drc          3 of 3 items passed, 710 s
   PASS  mutants      2 of 2 items passed, 725 s
   PASS  rtl          6 of 6 items passed, 740 s
   PASS  ir           2 of 2 items passed, 834 s
   PASS  exceptions   3 of 3 items passed, 863 s
   PASS  clocks       16 of 16 items passed, 863 s
   PASS  constrained  19 of 19 items passed, 863 s
   PASS  sdc          21 of 21 items passed, 863 s
   FAIL  routing      4 of 7 items passed, 1226 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   FAIL  goals        6 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL trv_tile_eco1 (not signed off): 25 passed; failed: crossings, routing, lvs, goals, record; not applicable: antenna, rebuilt, levels, faults

Figures: setup slack +11.6 ps at SS (1.0: +12.55 ps), hold +3.37 ps at FF
(1.0: +3.37 ps), power 78.23 mW (1.0: 78.22 mW), 56,583 synthesized
cells, 9,166.9 um2 of cells, 463,790 um of wire, cells added 77, removed
51, resized 0, moved 0, nets rerouted 199. The ``frozen`` check passed on
ports, pins, pin order, outline, placement and the clock tree with the
eight new flip-flops and the 51 removed gates listed as exceptions, and
``equiv`` proved the final netlist against the patched netlist. The
project checks passed 7 of 7 (scan shift 8 of 8 chains, four-state 0 of
4,732 unknown on both netlists, idle power 11.9%, SLVT 0.9%, slices 99.6%,
outline 4:3).

Table 4 gives the ECO's figures before and after.

.. table:: Table 4. Release 1.0 and ECO 1, R14 sign-off figures

   ============================ ============= =============
   Figure                       1.0 (R13)     ECO 1 (R14)
   ============================ ============= =============
   setup slack at SS            +12.55 ps     +11.61 ps
   hold slack at FF             +3.37 ps      +3.37 ps
   power                        78.22 mW      78.23 mW
   cells, synthesized           56,560        56,583
   cell area                    9,162.7 um2   9,166.9 um2
   wire length                  463,073 um    463,790 um
   ============================ ============= =============

The run is not signed off. Its failures:

- ``routing`` and ``lvs``: 16 shorts and one corner-spacing marker on M2,
  all at the new cells (``crossing_reset``, ``crossing_reset_sync``,
  ``reset_confirm``), between a held net's M2 wire and a new cell's pin or
  a new net's pin access. The held wires ran over fillers whose place the
  new cells took. The router took the held wires and the cells' pins as
  fixed, so neither its own count nor the stage's comparison saw the
  overlaps. The fix is ``flow/eco_crossing.py`` in the edit stage: every
  held net with an M1 or M2 shape within one M2 pitch of a new cell's pin
  loses its wire and is routed with the changed nets (82 nets on R14's
  edit). The run with it (section 3a) did not finish the stage.
- ``crossings``: the new path from ``reset_to_bus`` into
  ``main_reset_to_bus_sync`` had no ``[[crossing]]`` entry. It is now
  listed with the other reset crossings.
- ``goals``: sign-off counted 199 nets rerouted against the goal of 160,
  which was set from the 148 nets whose pins changed. With the held nets
  near new pins rerouted too, the count is about 230, and the goal follows
  it.
- ``record``: ``runs/signoff.csv`` has no figures of the ECO yet, which a
  ``RECORD=1`` run writes.

5 Not Checked
=============

- The 1.0 configuration was not signed off again on the rebuilt 1.0
  database. Its stage reports equal R13's, whose sign-off passed.
- Gate-level timing simulation of the new paths and a sequential proof of
  the handshake were not made. The crossing was checked by the two reviews'
  event models and the benches of section 1.
- The ECO's views were built, but ``make check-views`` was not run on
  them.
- The route stage's own DRC-and-report step did not complete (section 3).
