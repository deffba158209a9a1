.. ============================================================================
.. r18_baseline.rst : run R18, release 1.1 rebuilt as the 1.2 baseline
.. ============================================================================

==========================================
Run R18: Release 1.1 Rebuilt as a Baseline
==========================================

Run R18 rebuilt release 1.1 from its release commit ed4ca21 in a clean
clone with an empty build folder, by ``make synth floorplan place cts route
final views THREADS=8`` and then ``make eco eco-views THREADS=8``, without
sign-off. Its figures are the before column of every release 1.2 record.
The measurements are the project's own: ``scripts/implementation_report.tcl``
on each final database with the extracted parasitics of each corner,
``scripts/hold_paths.tcl`` with ``write_hold_classes`` on the database after
the tree and before its hold repair, and the idle power check, whose STA log
holds the power by group of the loaded window at TT.

1 The Run
=========

Every stage finished. The 1.0 database took 2 h 30 min at 8 threads, with
detailed routing at 3,616 s and the repair after routing, which routes the
block again, at 3,545 s. The ECO route took 2,385 s in four rounds: the
first left 3 new DRC markers between objects, the second 1, and the third
and fourth none, as the round rule intends. R18's databases were not
compared byte for byte with R17's, whose folder is gone, and were built at
8 threads instead of 12. The clock arrivals of the 1.0 database equal
sign-off's on R12 to 0.1 ps, and the cell area of the 1.1 database is
R17's 9,166.9 um2 to 0.1 um2.

2 Figures
=========

Table 1 gives power by group in the loaded window of the workload at TT,
from the idle power check on each final netlist with its TT parasitics.
The clock group holds the tree's buffers and gates with the switching of
their nets, which includes the flip-flops' clock pin capacitance. The
flip-flops' internal clock power stays in the sequential group, since the
tool does not split a cell's internal power by pin. Sign-off's ``power``
check gives 78.23 mW for 1.1 (R17) on its own workload run, which is the
figure that the 1.2 goal uses.

.. table:: Table 1. Power by group, loaded window, TT, project's check

   ================ ============ ============
   Group            1.0          1.1
   ================ ============ ============
   Sequential       16.8 mW      16.8 mW
   Combinational    13.0 mW      13.0 mW
   Clock            8.87 mW      8.88 mW
   Macros           22.0 mW      22.0 mW
   Total            60.7 mW      60.7 mW
   Idle to loaded   11.8%        11.9%
   ================ ============ ============

Table 2 gives the standard cells of each final database by kind. Clock
cells are those that drive a net of a clock's tree. Hold cells are the HB
delay cells and the buffers that hold repair names ``hold``. Repair
buffers are the other buffers and inverters that synthesis did not make,
and port buffers those on the ports.

.. table:: Table 2. Standard cells by kind

   ================ ================= =================
   Kind             1.0               1.1
   ================ ================= =================
   Clock buffers    973, 300.1 um2    973, 300.1 um2
   Clock gates      80, 22.2 um2      80, 22.2 um2
   Registers        11,698, 4,264.2   11,706, 4,267.1
   Hold cells       2,843, 267.7      2,843, 267.7
   Repair buffers   2,568, 248.3      2,579, 248.7
   Port buffers     786, 57.8         786, 57.8
   Logic            41,831, 4,002.4   41,838, 4,003.2
   Total            60,779, 9,162.6   60,805, 9,166.8
   ================ ================= =================

Each hold cell takes the class of the worst hold path through it: 940 on
input-port paths, 1,103 on register paths and 800 on scan inputs, in both
databases. Three hold cells sit on paths within 20 ps of their setup limit
at SS, the worst at +11.1 ps in 1.1. Before its hold repair, the tree stage
had 1,482 hold misses at FF: 841 on input ports (worst -55.6 ps), 382 on
registers (-29.2 ps) and 259 on scan inputs (-46.7 ps), within two of
R11's counts.

Table 3 gives the register clock arrivals on the final databases with
extracted parasitics.

.. table:: Table 3. Clock arrivals, final databases

   ======== ========= ============ ========= ============ ================
   Clock    Corner    Mean         Skew      Port offset  Sinks
   ======== ========= ============ ========= ============ ================
   clk      SS        437.6 ps     48.7 ps   26.6 ps      11,624 / 11,629
   clk      FF        267.6 ps     43.7 ps   22.6 ps
   hclk     SS        120.9 ps     15.0 ps   8.8 ps       74 / 77
            (1.1)     121.3 ps     14.2 ps   8.3 ps
   ======== ========= ============ ========= ============ ================

The sink counts are those of 1.0 and 1.1. The ``clk`` figures of both
databases agree to 0.1 ps.

3 Not Run
=========

Sign-off was not run on R18, so its power figure was not renewed, and the
databases of 1.1 and R17 were not compared.
