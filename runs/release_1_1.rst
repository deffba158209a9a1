.. ============================================================================
.. release_1_1.rst : release runs R16 and R17 of trv_tile 1.0 and 1.1
.. ============================================================================

==============================
Release 1.1: Runs R16 and R17
==============================

Run R17 is the release run of commit ed4ca21: ``make signoff THREADS=12
RELEASE=1`` in a clean clone with an empty build folder, placed beside the
lock folder so that the lock is compared. One invocation built release 1.0
from synthesis to the hand-off views, ran ECO 1 on its final database, and
signed off both configurations under the release bars with the project
checks of both folders beside them, in 2 h 51 min wall and at most 28.0 GB
(GNU time). Commit ed4ca21 differs from R16's commit cdbabb5 only in the
ECO bench (commit a123cc4, section 2) and in the review record.

1 Verdict
=========

The run ended with these verdicts, and the project checks passed on both
folders (13 of 13 and 7 of 7). The verdict lines, notes, figures and
project checks are in ``r17_release.txt``::

   SIGNOFF PASS trv_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS trv_tile_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure of both configurations equals R16's and R15's (setup +12.55
and +11.06 ps at SS, hold +3.367 ps at FF, 56,560 and 56,583 synthesized
cells, 78.218 and 78.23 mW). The ECO's ``frozen`` check found 0 changes
in ports, pins, pin order, outline, placement and clock tree beyond its
listed exceptions, with 77 cells added, 51 removed, 0 resized, 0 moved
and 212 nets rerouted, each within its goal.

2 Mutants at the Release Bars
=============================

At a release, sign-off scores mutants on a configuration's own bench
alone. R16 scored the ECO's own bench at 28 of 30 (section 6): the
survivors made the slave blind to ``reset_to_bus`` (``u_ctrl`` view of
the bus held at 0 in ``main_reset_bus``, and the hold stage of the
synchronizer toward the bus held at 0), which only the extra bench
``resetpairs`` caught. Commit a123cc4 gave the ECO bench's ``mainreset``
run 30 rounds of owed reset pairs. In R17 the ECO's own bench caught 30 of
30 and 20 of 20 control mutants, and the 1.0 bench 30 of 30 and 20 of 20.
Coverage of the ECO RTL is 99.88% of lines and 99.17% of branches.

3 Repeatability
===============

R17 is the first release run on this machine, so its databases were not
compared byte for byte with R16's, whose build folder is gone. Its
sign-off figures equal R16's in every digit printed.

4 Run Times
===========

The longest stages were the repair after routing with its full route
(2,446 s), detailed route (2,402 s) and the ECO route (1,808 s), then the
clock tree (430 s) and global route (327 s).

5 Timing Changes of ECO 1, Traced
=================================

R15 left two changes of slack untraced. Both were read on R17's sign-off
files (final database, SS parasitics and effective SDC of each folder)
with ``report_checks -format full_clock_expanded`` in OpenROAD:

- Setup at SS, -1.49 ps on 1.0's worst path (``u_fetch.miss_address_q[10]``
  to the enable of ``u_fetch._10429_``, +12.55 ps to +11.06 ps). The ECO's two
  new flip-flops take their clock from ``clkbuf_leaf_50_clk_regs``, the
  launch leaf. Its fanout rose from 18 to 20 and its load from 17.57 to
  20.17 fF, so the leaf buffer is 0.7 ps slower and the clock slew at the
  launch pin rises from 25.6 to 27.8 ps. Launch arrival moves from 471.1 to
  471.7 ps, clock-to-output grows 0.7 ps with the slew, and data arrival
  moves from 1,138.6 to 1,140.1 ps. The capture clock is unchanged.
- Hold at SS, -2.9 ps on ``ray_done_ready`` to
  ``u_queues.done_credits_q[1]`` (13.4 ps to 10.6 ps). Data path and
  capture clock are unchanged. The input delay is referenced to a clock
  pin that sign-off chooses for the port; it moved from
  ``u_fetch.miss_address_q[23]`` (on the loaded leaf, 406.6 ps at hold
  timing) to ``u_box.u_lane1.sum_generate_q[10]`` (403.7 ps), so the
  launch is 2.9 ps earlier.

6 Run R16
=========

Run R16 was the release run of commit cdbabb5: ``make signoff THREADS=12
RELEASE=1`` in a clean clone with an empty build folder. One invocation
built release 1.0, ran ECO 1 and signed off both configurations under
the release bars, in 210 minutes and at most 28.3 GB. Its log printed the
two surviving mutants of section 2 as notes, which ``r16_release.txt``
leaves out.

6.1 Verdict
-----------

The run ended with these verdicts, and the project checks passed on both
folders. The verdict lines, figures and project checks are in
``r16_release.txt``::

   SIGNOFF PASS trv_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS trv_tile_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults


6.2 Repeatability
-----------------

The 1.0 database of R16 is byte for byte the one of R14's rebuild
(``6_final.odb`` compared with ``cmp``), and every 1.0 stage's input stamp
equals R14's. Detailed route repeated R14's violation counts and wire
lengths iteration for iteration. The ECO's edit database is identical to
R15's too. The ECO route took the same four rounds and gave the same
database as R15 (``eco_route.odb`` and ``6_final.odb`` identical).

6.3 Run Times
-------------

Detailed route of 1.0 took 48 minutes, the repair after routing with its
full route 48, and the ECO route 37 (2,225 s).

7 Not Checked
=============

- Gate-level timing simulation of the new paths and a sequential proof of
  the handshake were not made.
- R17's GDS and databases were not compared with R16's (section 3).
