.. ============================================================================
.. design_review.rst : findings of the plan review and their cover
.. ============================================================================

=====================
Design Review Record
=====================

1 Findings
==========

The plan was reviewed before design work by reviewers who saw only the
requirements and the plan. Each finding below came with a concrete failing
case. The fix is now part of the specification, and every finding is covered
by a named testbench run (``signoff run ... --only bench`` runs each
``+test=`` entry of ``design.json``) or a protocol model (``make model``).

Table 1 lists the findings.

.. table:: Table 1. Review findings

   ==== ========= ============================================ =============================================== ==========================================
   ID   Severity  Failing case                                 Fix                                             Covered by
   ==== ========= ============================================ =============================================== ==========================================
   R1   serious   A hit return with term reissues onto a       Every pass writes its pointer word at stage     runs ``test=hits``, ``test=thrash``;
                  node that misses the cache and is lost, and  13, with tmax after the hit minimum; a new      model ``slots.m``
                  a new ray whose first pass misses reads an   ray's replayed pass writes node 0 and +inf;
                  unwritten pointer word.                      term and a null pointer retire whatever the
                                                               tag gives (specification Table 9).
   R2   serious   A fill requested before a base change and    Miss-table entries carry a generation;          runs ``test=rebase``,
                  invalidate, or before a main-domain reset,   invalidate, a base write and a reset advance    ``test=mainreset``; model ``fill.m``
                  is installed as valid with old data.         it; a response that matches no current entry
                                                               is dropped; one entry per address
                                                               (specification section 6).
   R3   serious   With the root gates closed at power-up, the  Each root gate's enable is (busy or reset),     gate-level runs of signoff ``gatesim``
                  synchronous reset never reaches the gated    from a flip-flop beside the gate; reset lasts   from random and all-ones starts;
                  flip-flops.                                  at least 8 cycles (specification 10.1, 10.3).   four-state run ``make xprop``
   R4   serious   A ray offered right after idle is dropped,   Queues, slot states and control run on the      run ``test=idle``
                  and the last done word repeats, when the     ungated clock; the first pass after idle
                  queue clocks are gated.                      waits for the gates to open.
   R5   serious   A reset of one domain alone replays or       Four-phase handshake; each end resets with      runs ``test=mainreset``,
                  invents a register write, and the slave      either domain; the main side waits to see the   ``test=fabricreset``; unit bench of the
                  answers OKAY while the main domain is in     request low after its reset; ERROR while the    control unit
                  reset.                                       main domain is in reset (specification 10.2).
   R6   serious   Leaf credits taken at issue deadlock the     Leaf and done credits are taken at stage 12;    runs ``test=stalls``, ``test=workload``;
                  tile under a leaf_ready stall and cap the    a pass without a credit is replayed; a          model ``slots.m``
                  rate at 0.80 visits per cycle.               reissue from the hit queue needs none
                                                               (specification section 8).
   R7   serious   A leaf names a slot that no other unit can   The low tag bits name the slot; a ray for an    run ``test=reuse``; model ``slots.m``
                  map to its ray.                              occupied slot waits at the port.
   R8   serious   The macros do not fit in the west third of   West macro region of 75 to 80 um in two         floorplan comparison at global
                  the core.                                    columns with pin channels.                      placement; ``make check-floorplan``
   ==== ========= ============================================ =============================================== ==========================================

R3, R4 and R6 were each raised twice, with the same fixes.
