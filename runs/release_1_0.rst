.. ============================================================================
.. release_1_0.rst : release run R13 of trv_tile
.. ============================================================================

==========================
Release 1.0: Run R13
==========================

Run R13 is the release run of commit 08a2ba7: ``make signoff THREADS=12
RELEASE=1`` in a clean clone with an empty build folder, placed beside the
lock folder so that the lock is compared. One invocation built every stage
from synthesis to the hand-off views and ran the full ``signoff run
--release`` with the project checks beside it, in 215 minutes and at most
28.0 GB. The release bars compare the run's figures with the record of
that commit, which holds R11's figures.

1 Verdict
=========

The run ended SIGNOFF PASS with 29 checks passed, among them the lock and
the record (21 of 21 figures within 2% of the record), and five not
applicable (``frozen``, ``antenna``, ``rebuilt``, ``levels``, ``faults``).
The project checks passed 13 of 13. The verdict lines, figures and checks
are in ``r13_release.txt``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 456 s
   PASS  slack        36 of 36 items passed, 459 s
   PASS  clocks       16 of 16 items passed, 1313 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS trv_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   project checks: 13 of 13 passed

2 Figures
=========

The stage reports compared (placement, tree repair, global and detailed
route, repair after routing, Vt swaps, final timing, clock and slice
reports) equal R12's except for run times, and sign-off printed the same
figures. Table 1 sets the release figures against R12's and against
the README's targets table, which is taken from R12.

.. table:: Table 1. Release figures, R12 and R13

   ============================== ================== ================== ===========
   Figure                         R12                R13                README
   ============================== ================== ================== ===========
   Setup at SS                    +12.55 ps          +12.55 ps          equal
   Hold at FF                     +3.37 ps           +3.37 ps           equal
   Cell area                      9,162.7 um2        9,162.7 um2        equal
   Wire                           463,073 um         463,073 um         --
   Power, workload at TT          78.22 mW           78.22 mW           --
   Throughput                     0.9878 visits/     0.9878 visits/     equal
                                  cycle              cycle
   Timed endpoints                49,080             49,080             --
   Project checks                 13 of 13           13 of 13           equal
   ============================== ================== ================== ===========

The worst setup and hold paths are those of ``r12_signoff.txt``.

3 Hand-off Views
================

``make handoff`` built the GDS, the LEF, the final netlist, the Liberty
views and SPEF at SS, TT and FF, the SDC of both modes and the slice report
into ``build/trv_tile/handoff``. ``make check-views`` read them back on the
same folder and passed 15 of 15 (``r13_release.txt``). The LEF read into
OpenROAD with the die of 197.64 x 148.23 um, 822 of 822 pin bits, both
supplies and 9 obstruction layers. The netlist linked with 60,787 cells and
none unlinked. The Liberty view at each corner, read into OpenSTA against
the flat netlist with its SPEF, gave the same setup and hold slack at the
inputs within 0.01 ps, and output timing up to 5.1 ps earlier, where the
view leaves out the 5 fF port load.

4 Not Checked
=============

The release run does not repeat ``make check-views`` inside ``make
signoff``, so the readback above ran as its own command on the folder.
``.ci/run`` was not part of the release run. It passed separately, in a
fresh clone of commit c7d26db with an empty ``HOME``, in 998 s at
``THREADS=3`` beside this run. Power and drop rest on the SRAMs'
typical-only views and are estimates.
