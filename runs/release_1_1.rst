.. ============================================================================
.. release_1_1.rst : release run R16 of trv_tile 1.0 and 1.1
.. ============================================================================

===============================
Release 1.1: Run R16
===============================

Run R16 is the release run of commit cdbabb5: ``make signoff THREADS=12
RELEASE=1`` in a clean clone with an empty build folder, placed beside the
lock folder so that the lock is compared. One invocation built release 1.0
from synthesis to the hand-off views, ran ECO 1 on its final database, and
signed off both configurations under the release bars with the project
checks of both folders beside them, in 210 minutes and at most 28.3 GB. The
release bars compare the figures with the record of that commit, which
holds R15's figures.

1 Verdict
=========

The run ended with these verdicts, and the project checks passed on both
folders. The verdict lines, figures and project checks are in
``r16_release.txt``::

   SIGNOFF PASS trv_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS trv_tile_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults


2 Repeatability
===============

The 1.0 database of R16 is byte for byte the one of R14's rebuild
(``6_final.odb`` compared with ``cmp``), and every 1.0 stage's input stamp
equals R14's. Detailed route repeated R14's violation counts and wire
lengths iteration for iteration. The ECO's edit database is identical to
R15's too. The ECO route took the same four rounds and gave the same
database as R15 (``eco_route.odb`` and ``6_final.odb`` identical).

3 Run Times
===========

Detailed route of 1.0 took 48 minutes, the repair after routing with its
full route 48, and the ECO route 37 (2,225 s).

4 Not Checked
=============

- Gate-level timing simulation of the new paths and a sequential proof of
  the handshake were not made.
