.. ============================================================================
.. runs.rst : table of flow runs
.. ============================================================================

==========
Flow Runs
==========

1 Table of Runs
===============

Every run of the flow that decided something is listed in Table 1, with its
own record in this folder. Timing is at the SS corner (0.63 V, 100 C) with
5% OCV derates, 27 ps setup uncertainty and scan flip-flops in place, and
hold at the FF corner. Clocks are ideal, because no run has reached clock
tree synthesis yet, so hold figures are not yet meaningful. No run has been
routed, so routing overflow and DRC counts are not measured.

.. table:: Table 1. Runs

   ===== ============================= ========== ======= ========== ======== ========== ===== ============ =============
   Run   Change                        Stage      WNS ps  TNS ns     Hold ps  Overflow   DRC   Cells um2    Record
   ===== ============================= ========== ======= ========== ======== ========== ===== ============ =============
   R1    first synthesis, 128 slots    synthesis  --      --         --       not run    --    7,452        r1_synthesis
   R2    macro arrangements A and B    global     -357,   -135,      --       not run    --    8,186        r2_floorplan
                                       placement  -350    -190
   R3    five-stage lanes, 64 slots    detailed   -470.7  -249.4     -12.8    not run    --    not kept     r3_lanes
                                       placement
   R4    seven-stage lanes             detailed   -45.9   -1.57      -12.4    not run    --    8,850        r3_lanes
                                       placement
   R5    leaf port register            detailed   -213.6  -63.9      -12.3    not run    --    8,884        r5_ports
                                       placement
   R6    skid buffer in turn           detailed   +19.3   0          -12.4    not run    --    8,914        r5_ports
                                       placement
   ===== ============================= ========== ======= ========== ======== ========== ===== ============ =============

The cell area is the synthesized standard-cell area before placement. R2
gives the figures of arrangement A first.

R6 was made by ``make place`` on commit 54df56b, from a clean copy of the
tree. R4 ran on commit 84a48d6 and R5 on b73a7e1, each with the flow
scripts then in the working tree, and R1 to R3 on earlier commits.
