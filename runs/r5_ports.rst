.. ============================================================================
.. r5_ports.rst : port-side queue paths at detailed placement
.. ============================================================================

=========================================
R5 and R6 Port-Side Queue Paths
=========================================

1 R5, Leaf Port Register
========================

After R4 the only failing endpoints were the 64 ``leaf_data`` outputs, whose
path ran through the leaf queue's 16-way read mux into the 440 ps output
budget. The leaf port got its own register, loaded from the queue head, and
R5 placed the result. ``leaf_data`` left the failing list, but the worst path
moved to the ray skid buffer:

.. code-block:: text

   Startpoint: u_sched.s2_bank_q
   Endpoint:   u_queues.skid_data_q[0][419]
      78.1   78.1 v u_sched.s2_bank_q/QN
     ...         bank choice and load grant in the scheduler
    676.1        u_queues._3137_/Y (AND3x1), skid shift select
    946.7        wire6315/Y (BUFx24), fanout 76 of 512
   1034.7        skid_data_q[0][419]/D
   -213.6   slack (VIOLATED)

The load decision depends on the bank read at stage 2, so it settles late,
and the two-entry skid buffer shifted its second word into the first on
every load, which fanned the decision out to 512 data flip-flops.

2 R6, Skid Buffer in Turn
=========================

The skid buffer now fills and drains its two entries in turn, so a load moves
only a read pointer and the data flip-flops load only from the ray-in port.
Table 1 gives the three placements.

.. table:: Table 1. Detailed placement, R4 to R6

   ======== ======== ========== ========== ============ ===========================
   Run      WNS ps   TNS ns     Hold ps    Slices       Worst endpoint
   ======== ======== ========== ========== ============ ===========================
   R4       -45.9    -1.57      -12.4      99.8%        ``leaf_data`` port
   R5       -213.6   -63.9      -12.3      99.8%        ``u_queues.skid_data_q``
   R6       +19.3    0          -12.4      99.9%        ``u_sched.resident_q``
   ======== ======== ========== ========== ============ ===========================

R5's TNS is larger than R4's because the skid path has 512 endpoints. Hold
is at the FF corner with ideal clocks, before any hold repair.

R6 meets the 889 ps clock at detailed placement with 19.3 ps to spare. Its
worst endpoints, in ``r6_place_timing.txt``, are the scheduler's resident
count and the fetch unit's miss address, both inside one unit. The picture
is ``r6_place.png`` and the slice report ``r6_slices.txt``.

3 Not Checked
=============

No clock tree was built, so the figures rest on ideal clocks, and the hold
figure is before any repair. The skid change was checked by the twelve bench
runs and by sign-off's mutant draw (30 of 30), not by a gate-level run.
