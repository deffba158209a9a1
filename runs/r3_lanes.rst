.. ============================================================================
.. r3_lanes.rst : lane pipeline depth at detailed placement
.. ============================================================================

=======================================
R3 and R4 Lane Depth at Placement
=======================================

1 R3, Five-Stage Lanes
======================

The first detailed placement of the full tile at 64 slots met no lane stage.
The worst endpoints per register group after global placement were:

.. code-block:: text

   -449.7 u_box.u_laneN.product_sum_q     stage 7, normalize and carry-save tree
   -295.7 u_box.u_laneN.result            stage 9, round product
   -288.7 u_box.u_laneN.coarse_q          stage 6, add and coarse normalize
   -259.5 u_box.u_laneN.product_exp_q     stage 8, carry-propagate add
   -204.9 u_box.u_laneN.addend_q          stage 5, order and align

The worst path was 1,237 ps: 82 ps of clock to QN, a fine-normalize mux
level with a select of fanout 12 and its buffers (about 560 ps), then twelve
levels of the carry-save tree. Detailed placement ended at WNS -470.7 ps and
TNS -249.4 ns. Summed over the five stages the lanes carried about 1,500 ps
more logic than five cycles hold, so no sizing or Vt swap could close them.

2 Fix
=====

The lanes got the two stages that the plan keeps for timing closure. Align,
add, leading-zero count, normalize, partial products with five carry-save
levels, the last level with the carry-propagate add, and rounding now take
stages 5 to 11, each under 600 ps in an unplaced mapping. The step from issue
to pointer write became 15 cycles, the specification's bound, and the lane
flip-flops grew from about 410 to 637 per lane.

3 R4, Seven-Stage Lanes
=======================

Table 1 compares the two placements.

.. table:: Table 1. Detailed placement before and after

   ======== ======== ========== ============ ==================
   Run      WNS ps   TNS ns     Box cells    Worst endpoint
   ======== ======== ========== ============ ==================
   R3       -470.7   -249.4     26,404       lane stage 7
   R4       -45.9    -1.57      32,161       ``leaf_data`` port
   ======== ======== ========== ============ ==================

No lane path is left among the failing ones. The ten worst endpoints of R4
were all ``leaf_data`` bits, whose 16-way read mux filled the 440 ps output
budget. The slice report of R4 put 4,360 of 4,367 box-tester registers
(99.8%) inside their regions. Hold at the FF corner was -12.4 ps with ideal
clocks, which is not yet a figure to act on.
