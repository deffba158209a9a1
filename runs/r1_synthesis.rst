.. ============================================================================
.. r1_synthesis.rst : first synthesis and the slot count
.. ============================================================================

=====================================
R1 First Synthesis and the Slot Count
=====================================

1 Run
=====

The first mapped synthesis (``make synth``, Yosys with ``read_slang`` and ABC
at 889 ps on the ASAP7 LVT SS Liberty) ran on the full RTL with
``NumSlots`` at 128, the planned value. Table 1 compares each unit with the
customer's estimate, as the synthesis report ``synth_units.txt`` printed it.

.. table:: Table 1. Cells per unit at 128 slots

   ========== ======= ========= =======
   Unit       Cells   Estimate  Ratio
   ========== ======= ========= =======
   u_sched    5,287   5,000     1.06
   u_fetch    8,282   5,000     1.66
   u_box      26,229  28,000    0.94
   u_adv      2,799   4,000     0.70
   u_queues   12,183  5,000     2.44
   u_ctrl     2,020   3,000     0.67
   total      56,820  50,000    1.14
   ========== ======= ========= =======

The standard-cell area was 7,452 um2.

2 Slot Count
============

The queues and fetch units exceed their estimates because of storage that
the specification requires: 2,720 bits of queue words and about 1,300 bits
of stage registers, valid bits, miss table and response register, each bit a
flip-flop and a hold mux. Only the scheduler scales with the slot count.
Generic synthesis of the whole tile gave 49,648 cells at 64 slots, 53,015
at 128 and 59,899 at 256, so 64 slots come nearest the 50,000-cell estimate
and ``NumSlots`` was set to 64. The bench's workload still keeps 64 rays
resident, twice the 32 that the throughput target needs, and measured 0.99
visits per cycle at 64 slots.

3 Not Checked
=============

The generic counts are Yosys's own cells before mapping, so the choice rests
on their ratio and not on mapped counts at 64 and 256 slots.
