.. ============================================================================
.. release_1_2.rst : release runs R22 and R23 of trv_tile 1.2
.. ============================================================================

==============================
Release 1.2: Runs R22 and R23
==============================

Run R23 is the release run of commit af3d3ca: ``make signoff THREADS=12``
in a clean clone with an empty build folder, placed beside the lock folder
so that the lock is compared. It runs without ``RELEASE=1``, since the
cell area goal and three targets of the implementation report stay open
in ``signoff/pending`` after three attempts each (Release 1.2 plan,
section 4). One invocation built release 1.2 from synthesis to the hand-off
views and signed it off with the project checks beside it, in 2 h 50 min
wall (170 min 18 s) and at most 40.7 GB (GNU time, the ECO route of the
repair).

1 Verdict
=========

The run ended with this verdict, and the project checks passed 14 of 14.
The verdict lines, notes, figures and project checks are in
``r23_release.txt``::

   SIGNOFF OPEN trv_tile (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The one failing item is the goal ``cell_area_um2``, 8,965 um2 against at
most 8,890, which is the row ``trv_tile:goals:cell_area_um2`` of
``signoff/pending``. Every locked limit passed: setup and hold in both
modes at every corner, the port registers within the window at every
corner, slew, capacitance and fanout, the SLVT share, the idle power, the
slices, the static drop and the throughput. The power goal passed
(75.582 mW against at most 75.9), and both power and area lie below
1.1's (78.23 mW and 9,166.9 um2, run R17). The ``lock`` check compared 58
locked files, none missing or changed, and found every pending row on the
locked list. The ``record`` check held 21 of 21 figures within 2% of
``signoff.csv``.

Open and not judged by sign-off are the three rows of ``signoff/pending``
under ``implementation_report``, whose figures are those of R21 and of
this run (section 2): skew at SS 63.6 ps against 50, the SRAM lead at FF
40.6 to 46.6 ps against 60 (no hold cell drives an SRAM pin), and 163
scan-input hold misses before repair against at most 129.

2 Figures
=========

R23's final database (``6_final.odb``) is byte for byte that of run R21
(compared with ``cmp``), and so are its synthesized netlist and its
placement, tree, tree repair, global route, detailed route and repair
databases. Every sign-off figure equals R21's in every digit that
``report.json`` holds. Table 1 gives the main ones against release 1.1.

.. table:: Table 1. Release 1.1 (R17) against release 1.2 (R23)

   ================================== ================ ================
   Figure                             1.1, R17         1.2, R23
   ================================== ================ ================
   Verdict                            PASS, release    OPEN, goals
                                      bars             (cell area)
   Power, workload window             78.23 mW         75.58 mW, goal
                                                       75.9 met
   Cell area                          9,166.9 um2      8,965.0 um2, goal
                                                       8,890 missed
   Clock group power                  --               6.44 mW
   Cells synthesized, placed          56,583, 60,807   56,583, 60,193
   Setup WNS at SS, TT, FF (func)     +11.06 ps at SS  +8.6, +138.2,
                                                       +197.4 ps
   Hold WHS at SS, TT, FF (func)      +3.4 ps at FF    +20.8, +13.0,
                                                       +6.2 ps
   ``clk`` mean at SS, TT, FF         437.6, 327.4,    281.3, 210.5,
                                      267.6 ps         171.2 ps
   Skew at SS                         48.7 ps          63.6 ps
   Port registers from the mean, SS   26.6 ps          43.7 ps (window
                                                       44.45)
   Clock-pin slew, worst              --               57.6 ps (60)
   Worst data slew, SS                304.1 ps         277.9 ps (320)
   Static drop VDD, VSS               1.62%, 2.38%     1.62%, 2.38%
   Wire length                        463,073 um       459,506 um
   Idle to loaded, final (check)      11.9%            10.6%
   SLVT share, final (check)          0.9%             0.4%
   Project checks                     13 of 13, 7 of 7 14 of 14
   ================================== ================ ================

The 1.1 figures are R17's sign-off (``release_1_1.rst``,
``r17_release.txt``) and, for the clock arrivals, the datasheet's Table 23.
The power groups, cells by kind and hold classes of 1.2 are those of
R21's record (``r21_release_1_2.rst`` section 5), which hold for R23 since
the final database is the same.

3 Run R22
=========

R22 is the release run before this one, in two attempts. The first, in a
clean clone of commit 422689f, had repeated R21 up to detailed route when
its session ended, which stopped it. The second, ``make signoff
THREADS=12`` in a clean clone of commit 59e93be (which adds the three
``implementation_report`` rows to ``signoff/pending``), ended in the
repair after routing, after 98 minutes:

- Its tree repair database (``4_cts.odb``) differed from R21's in two
  cells' orientation (``u_box.u_merge._3559_`` and
  ``u_box.u_merge.interval_q[5][29]``, N against FN and S against FS, read
  from both databases' DEF), with every report of the stage equal. The
  first attempt's ``4_cts.odb`` also differed from R21's while its global
  route equalled it; R23's equals R21's. The tree repair's placement is
  therefore not always repeatable at 12 threads, and no cause was found.
- From there its global route (one hold slack 0.1 ps apart) and detailed
  route (459,104 um against 459,160, 0 violations) differed from R21's.
- Its ECO route of the repair failed: round 1 released one held net
  (``net4931``, against an SRAM pin), and round 2 stopped in the router
  with DRT-1231, ``Pin u_fetch.s4_ray[21]$_DFF_P_/SE does not have access
  point``, on the held scan enable net ``net6640``, which the repair had
  not changed.

Commit af3d3ca makes the ECO route name the net of such a pin for release
(``flow/eco_route.tcl``), so that the next round removes its wires and
routes it with the listed nets. A round run by hand on R22's repair
database with ``net4931`` and ``net6640`` released (356 nets, 8 threads,
2,341 s) routed without the DRT-1231 stop and with 0 router violations;
its DRC check then found one new marker between two held-and-released
nets (``net4929`` against ``net4931``, corner spacing on M4 at an SRAM
pin) and named ``net4929`` for the next round, which was not run, since
R23's detailed route had started and both would not fit in memory. The
release path of the DRT-1231 fix was read back on R22's round 2 log
(pin name to ``net6640``) and has not run inside a make run, since R23's
route repeated R21's and met no DRT-1231.

4 Run Times
===========

.. table:: Table 2. Stage times of R23, 12 threads

   ============================ ========= ==========
   Stage                        Time      Peak
   ============================ ========= ==========
   Synthesis                    38 s      0.3 GB
   Floorplan                    60 s      1.5 GB
   Global placement             609 s     1.5 GB
   Tree                         496 s     2.2 GB
   Tree repair                  329 s     1.7 GB
   Global route                 281 s     2.3 GB
   Detailed route               3,493 s   26.7 GB
   Repair after routing         49 s      2.6 GB
   ECO route of the repair      3,791 s   40.7 GB
   Repair finish, last ECO,     174 s     2.9 GB
   final database
   Views, sign-off, project     about 15  --
   checks                       min
   ============================ ========= ==========

Global placement and detailed route ran beside other work: global
placement beside CI (3 threads) and the hand-run round of section 3, and
detailed route was held for 8.7 minutes while that round ended, so its
time counts the hold. The ECO route took two rounds, as in R21: 400 nets
failed in round 1 (1,895 s) and named 4 held nets, and 404 passed in
round 2 (1,873 s).

5 Not Checked
=============

- R23's hand-off views were built by the run (``make signoff`` builds
  ``views``) but ``make check-views`` was not run on them.
- The repeatability of the tree repair's placement (section 3) was not
  traced to its cause.
- The DRT-1231 release of section 3 has not run to a passing round.
