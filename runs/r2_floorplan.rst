.. ============================================================================
.. r2_floorplan.rst : comparison of two macro arrangements
.. ============================================================================

=====================================
R2 Comparison of Macro Arrangements
=====================================

1 Run
=====

Two macro arrangements were taken through global placement on the same
netlist (128 slots, five-stage lanes), with ``MACRO_PLAN`` selecting the
arrangement in ``flow/place_macros.py``. Both keep the macros in the west
region with their M4 pin edges facing a channel of at least 8 um.

- Arrangement A (``two_column``) has ray RAM 0 with node RAM 0 above it in
  the first column, the tag RAM and pointer register file beside node RAM 0,
  and node RAM 1 with ray RAM 1 above it in the second column.
- Arrangement B (``shared_channel``) stacks both ray RAMs in the first column
  and puts both node RAMs side by side in the second, with the tag RAM and
  register file above them, all facing one shared channel.

2 Result
========

Table 1 gives the figures that the global placement report printed.

.. table:: Table 1. Arrangements at global placement

   ============ ============= ========= ==========
   Arrangement  HPWL um       WNS ps    TNS ns
   ============ ============= ========= ==========
   A            382,823       -356.9    -135.2
   B            415,152       -350.1    -190.3
   ============ ============= ========= ==========

The worst paths of both lay inside the slab lanes, so WNS does not separate
them. Arrangement A has 8% less wire and 30% less negative slack, because
its node RAMs sit at the heights of the lanes that take their bounds, and it
was kept.

3 Not Checked
=============

Neither arrangement was routed, so the congestion at the channel mouths was
judged only from the placement density.
