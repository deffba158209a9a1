.. ============================================================================
.. r15_eco1.rst : run R15, ECO 1 routed in rounds and signed off
.. ============================================================================

==============================================
Run R15: ECO 1 Routed in Rounds, with Sign-off
==============================================

Run R15 repeats the ECO 1 stages of R14 (``r14_eco1.rst``) on the same
release 1.0 database, with the route stage of commit 33a3108, and signs off
both releases. The 1.0 database in the build folder is R14's rebuild, equal
to R13 stage for stage. ``make eco THREADS=12`` ran the edit stage again
(the crossing step of R14 is gone) and the new route stage, then
``make signoff THREADS=12 RECORD=1`` found every 1.0 stage up to date, built
the ECO's views and ran both sign-off configurations with the project
checks of both folders beside them.

1 Edit
======

The edit is R14's: 77 cells added (8 of them flip-flops), 51 removed, none
resized or moved, 148 nets whose pins changed, 51 nets removed, and 62,178
nets whose wires are kept. The chains hold 1,662, 1,665, 1,661, 1,661,
1,661, 1,661, 1,658 and 77 flip-flops. ``flow/eco_check.py`` found the
edited netlist equal to the patched netlist. The stage took 127 s for the
edit, placement and report.

2 Route in Rounds
=================

In R14 the held wires that lay over the new cells' pins, where fillers had
been, were the cause of every failure. The router's pin access does not see
such a wire, so it neither avoids nor reports it, and a margin round the new
pins (``flow/eco_crossing.py``) took 132 held nets, six of whose new wires
then broke spacing among themselves. The route stage now finds the held
nets from DRC instead. ``flow/eco_route_rounds.tcl`` runs
``flow/eco_route.tcl`` in rounds. A held net that the DRC check of the
input, the router's last violations or the DRC check of the spliced result
names together with a listed net or a new cell is released (its wire
destroyed in a copy of the edit's database) and the whole list is routed
again. Listed nets that meet only each other in a new marker are routed
again alone on that round's result, with every other wire held. The last
round is then compared net by net with the edit's database.

Table 1 gives the rounds.

.. table:: Table 1. ECO 1 route rounds, R15, 12 threads

   ===== ======= ====== ======================== ================================== ======
   Round Kind    Nets   Router violations        Result                             Time
   ===== ======= ====== ======================== ================================== ======
   1     route   148    not routed               14 input markers name 11 held nets 102 s
   2     route   159    472, 59, 18, 6 ... 2, 0  3 new markers: 2 held nets         1015 s
                                                 (``base[1]``, ``base[2]``), 1
                                                 between two listed nets
   3     route   161    486, 57, 16, 4, 4, 0     1 new marker between two listed    769 s
                                                 nets
   4     repair  2      1, 0                     passed                             194 s
   ===== ======= ====== ======================== ================================== ======

The marker that round 3 left is a corner spacing on M2 between
``u_ctrl._614_`` and ``u_ctrl.eco_net_606`` at (143.159, 3.978) um, next to
a patch that the router added. The router reported no violation for it, and
the checker found it over every area tried except a 2 um window. The repair
round routed the two nets again in 30 s with the rest held. The stage's
report::

   nets whose pins changed    148
   held nets released          13
   nets routed                161
   time                      2110 s
   listed nets routed and connected              161
   differing nets outside the list                 0
   instances moved, added or removed               0
   new DRC markers between objects                 0
   new DRC markers on one net only                 9

The nine new markers on one net are end-of-line and spacing markers on
``net10`` (M3) and ``u_ctrl.acknowledge_bus`` (M2), the kind that the
checker reports 69 times on 1.0's own wires in the same area. They are left
to sign-off's routing check. Detailed route peaked at 17.1 GB. The 13
released nets are ``u_fetch._4602_``, ``base[0]``, ``base[1]``,
``base[2]``, ``net5247``, ``net5480``, ``net5827``, ``net6355``,
``net6438``, ``u_ctrl._290_``, ``u_ctrl._1452_``, ``u_ctrl._1518_`` and
``u_ctrl._1746_``.

Fillers and views followed as in R14. The flow's own report on the final
database gave WNS +11.1 ps at SS, WHS +3.4 ps at FF and 60,805 cells.
Figure 1 shows the new cells and the 161 routed nets.

.. figure:: r15_eco_area.png
   :width: 600

   Figure 1. ECO 1 area in R15's final database

3 Sign-off
==========

Both configurations ended SIGNOFF PASS, and the project checks passed
13 of 13 on the 1.0 folder and 7 of 7 on the ECO folder. ``RECORD=1``
wrote both sets of figures to ``runs/signoff.csv``. The verdict lines and
figures of both runs are in ``r15_signoff.txt``. The ECO's::

   PASS  frozen       7 of 7 items passed, 205 s
   PASS  crossings    7 of 7 items passed, 194 s
   PASS  slack        36 of 36 items passed, 225 s
   PASS  lvs          7 of 7 items passed, 280 s
   PASS  gatesim      24 of 24 items passed, 480 s
   PASS  routing      6 of 6 items passed, 581 s
   PASS  drc          3 of 3 items passed, 634 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS trv_tile_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` found no change of ports, pins, pin order, outline, placement or
clock tree beyond the listed exceptions, and every exception matched a
change. The goals counted 77 cells added (at most 90), 51 removed (at most
60), 0 moved and 212 nets rerouted (at most 240), which is the 161 routed
nets and the 51 nets of the swept gates. The 1.0 configuration on the same
1.0 database (R14's rebuild) gave R13's figures.

Table 2 gives the figures of both releases from this run.

.. table:: Table 2. Release 1.0 and ECO 1, R15 sign-off figures

   ============================ ============= =============
   Figure                       1.0           1.1 (ECO 1)
   ============================ ============= =============
   setup slack at SS            +12.55 ps     +11.06 ps
   setup slack at FF            +219.4 ps     +220.5 ps
   hold slack at SS             +13.45 ps     +10.56 ps
   hold slack at FF             +3.37 ps      +3.37 ps
   static drop, VDD and VSS     1.62%, 2.38%  1.62%, 2.38%
   power                        78.22 mW      78.23 mW
   cells, synthesized           56,560        56,583
   cell area                    9,162.7 um2   9,166.9 um2
   wire length                  463,073 um    463,785 um
   timed endpoints              49,080        49,112
   cells added, removed, moved  --            77, 51, 0
   nets rerouted (sign-off)     --            212
   ============================ ============= =============

The worst setup path at SS is 1.0's (``u_fetch.miss_address_q[10]`` to
the enable of the clock gate ``u_fetch._10429_``), 1.49 ps shorter of
margin in 1.1. Two ``u_fetch`` nets were routed again (``u_fetch._4602_``
released, ``u_fetch._5428_`` with changed pins), and which wire costs the
1.49 ps was not traced in this run; R17 traced it to the new flip-flops'
clock leaf (``release_1_1.rst`` section 5).

Hold at SS fell by 2.9 ps on the path from the input ``ray_done_ready``
to ``u_queues.done_credits_q[1]``, which the ECO did not touch. The new
flip-flops load existing clock leaves, which can move other sinks' clock
arrival, but the cause was not traced in this run; R17 traced it to the
reference pin of the input delay (``release_1_1.rst`` section 5).

The hand-off views of the ECO folder were read back with
``scripts/check_views.sh build/trv_tile_eco1`` (15 of 15 items passed).

4 Not Checked
=============

- The release run of 1.1 from a clean checkout was not made in this run.
- Gate-level timing simulation of the new paths and a sequential proof of
  the handshake were not made.
