.. ============================================================================
.. design_review.rst : findings of the plan review and their cover
.. ============================================================================

=====================
Design Review Record
=====================

1 Plan Review
=============

The plan was reviewed before design work by reviewers who saw only the
requirements and the plan. Each finding came with a concrete failing case.
The fix is now part of the specification, and every finding is covered by a
named testbench run (``signoff run ... --only bench`` runs each ``+test=``
entry of ``design.json``), a protocol model (``make model``) or a flow
check. Table 1 lists the findings.

.. table:: Table 1. Plan review findings

   ==== ========= ============================================ =============================================== ==========================================
   ID   Severity  Failing case                                 Fix                                             Covered by
   ==== ========= ============================================ =============================================== ==========================================
   R1   serious   A hit return with term reissues onto a       Every pass writes its pointer word, with tmax   runs ``test=hits``, ``test=stalls``,
                  node that misses the cache and is lost, and  after the hit minimum; a new ray keeps its      ``test=thrash``; model ``slots.m``
                  a new ray whose first pass misses reads an   new-ray flag until it visits the root; row 1
                  unwritten pointer word.                      writes node 0 so term is never lost
                                                               (specification Table 9).
   R2   serious   A fill requested before a base change and    Miss entries carry current and sent flags;      runs ``test=rebase``,
                  invalidate, or before a main-domain reset,   every advance clears the current flags; an      ``test=mainreset``; model ``fill.m``
                  is installed as valid with old data.         answer matches only entries sent before it
                                                               was taken (specification section 6).
   R3   serious   With the root gates closed at power-up, the  The root gates' enable is (busy or reset),      gate-level runs of signoff ``gatesim``
                  synchronous reset never reaches the gated    from one flip-flop beside the gates that        from random and all-ones starts
                  flip-flops.                                  resets to 1 (specification 10.1, 10.3).
   R4   serious   A ray offered right after idle is dropped,   Queues, slot states and control run on the      run ``test=idle``
                  and the last done word repeats, when the     ungated clock; the first pass after idle
                  queue clocks are gated.                      waits for the gates to open.
   R5   serious   A reset of one domain alone replays or       Four-phase handshake; each end resets with      runs ``test=mainreset``,
                  invents a register write, and the slave      either domain; the main side waits to see the   ``test=fabricreset``; unit bench of the
                  answers OKAY while the main domain is in     request low after its reset; ERROR while the    control unit
                  reset.                                       main domain is in reset (specification 10.2).
   R6   serious   Leaf credits taken at issue deadlock the     Leaf and done credits are taken at stage 14;    runs ``test=stalls``, ``test=workload``;
                  tile under a leaf_ready stall and cap the    a pass without a credit is replayed; a          model ``slots.m``
                  rate at 0.80 visits per cycle.               reissue from the hit queue needs none
                                                               (specification section 8).
   R7   serious   A leaf names a slot that no other unit can   The low tag bits name the slot; a ray for an    run ``test=reuse``; model ``slots.m``
                  map to its ray.                              occupied slot waits at the port.
   R8   serious   The macros do not fit in the west third of   West macro region in two columns with pin       floorplan comparison at global
                  the core.                                    channels.                                       placement; ``make check-floorplan``
   ==== ========= ============================================ =============================================== ==========================================

R3, R4 and R6 were each raised twice, with the same fixes.

2 Protocol Model Findings
=========================

The two Murphi models found seven further faults in the specification as
first written. Each is kept in its model behind a switch, and ``make -C
protocol findings`` shows that the counterexample returns when the fix is
switched off. Table 2 lists them with the bench test that now covers each.

.. table:: Table 2. Protocol model findings

   ==== ============================================ =============================================== ==========================================
   ID   Failing case                                 Fix                                             Covered by
   ==== ============================================ =============================================== ==========================================
   F1   A 2-bit generation wraps after four          A current flag per miss entry, cleared by       run ``test=rebase`` (4 and 16 advances)
        advances, and a late answer is installed.    every advance.
   F2   An advance between an answer's compare and   The fill write checks the entry again and is    run ``test=rebase`` (sweep of the
        its fill write installs old data.            dropped after an advance.                       answer around the advance)
   F3   An answer taken after a main-domain reset    Sent flags; an answer matches only entries      run ``test=mainreset``
        completes a new entry whose request has not  recorded as sent when it was taken.
        left.
   S1   A replayed first pass clears the new-ray     The new-ray flag stays set until a pass         run ``test=hits`` (root fill held while
        flag, and the ray then retires unvisited.    visits the root.                                new rays replay)
   S2   A term return without a done credit is       Row 1 writes node 0 also when replayed.         run ``test=stalls`` (term rays with every
        replayed and the ray goes on.                                                                done credit held)
   S3   A done word taken in its pass's last stage   The done word taken wins over the stage-15      every run that reuses slots with
        leaves the slot retiring for ever.           state write.                                    ``ray_done_ready`` high; model only for
                                                                                                     the exact cycle
   S4   A hit reissue of the waiting parity makes a  The parity rule covers the hit-queue head.      model ``slots.m`` only; the wait is not
        load wait two cycles.                                                                        visible at the ports
   ==== ============================================ =============================================== ==========================================

3 Second Review
===============

A second review of the plan against the requirements brought six more
cases, each worked by hand. Every case now has a bench test, which was run
on the design as it stood before any change. Table 3 gives the outcome. Two
cases needed a change: one in the RTL and one in the rules for the
neighbours.

.. table:: Table 3. Second review cases

   ==== ========= ============================================ =============================================== ==========================================
   ID   Severity  Failing case                                 Outcome                                         Covered by
   ==== ========= ============================================ =============================================== ==========================================
   V1   serious   Rays whose next nodes share a cache line     Fixed. A filled line is held for the slot that  run ``test=thrash`` (64 rays, 64 nodes on
                  evict each other's fills before they come    asked for it until that slot's next pass has    one line, 20-cycle fills); it failed
                  back, and the tile livelocks.                read it (specification 6.3).                    before the fix with 1 of 64 rays retired
   V2   serious   A terminate or null-link retirement on a     Already handled. Row 1 of Table 9 writes node   run ``test=stalls`` (done queue full,
                  hit reissue without a done credit is lost,   0 when replayed, and the new-ray flag keeps     8 terminate and 8 null-link rays)
                  or restarts the tree from node 0.            pointer 0 from reading as the root.
   V3   serious   Invalidate or a base write while the fetch   Already handled. Valid bits and the miss        run ``test=idle`` (new tree after 60 idle
                  clock is stopped is lost.                    table run on the ungated clock (10.3).          cycles, by invalidate and by base write)
   V4   serious   After ``rst_n`` alone, hit returns for old   Fixed in the rules. The triangle unit is reset  run ``test=mainreset`` (16 leaves held at
                  leaves are taken by new rays and can         by the same ``rst_n`` and drops its leaves      the reset, with a bench assertion)
                  overflow the hit queue.                      (section 8, integration notes).
   V5   serious   A generation count cannot tell an old fill   Already handled. Entries hold the address,      run ``test=rebase`` and a check in every
                  answer from a new one, or leaves entries     stay until answered and are never requested     run that no address is requested twice
                  that are never freed.                        twice (6.1).                                    while its answer is outstanding
   V6   moderate  A ``rst_n`` pulse shorter than an ``hclk``   Already handled. The handshake is four-phase    runs ``test=mainreset`` and
                  period is missed by the fabric side, which   and waits to see the request low after a        ``test=fabricreset`` (minimum-width pulses
                  then repeats a register write.               reset, and 10.1 gives minimum widths.           swept across a register write)
   ==== ========= ============================================ =============================================== ==========================================

V6 assumes that the resets keep the minimum widths of section 10.1. A
shorter ``rst_n`` pulse is outside the specification and is not tested.

4 Datasheet Against the Netlist
===============================

The datasheet was compared with the synthesized netlist of run R9, the
floorplan reports of R9 and its own numbering. Table 4 gives the four
differences found and where each is now addressed. None of them changes the
RTL or the flow.

.. table:: Table 4. Datasheet differences

   ==== ========= ============================================ =============================================== ==========================================
   ID   Severity  Finding                                      Fix                                             Addressed in
   ==== ========= ============================================ =============================================== ==========================================
   D1   minor     The datasheet went from section 10 to        Floorplan, clock structure and verification     datasheet sections 11 to 13
                  section 12, with no section 11.              are now sections 11 to 13. No other document
                                                               cited the old numbers.
   D2   moderate  Section 10.3 gave each root gate an enable   The datasheet names the one flip-flop and the   datasheet sections 10.3 and 12, R3
                  flip-flop of its own, but synthesis keeps    inverter that drive all nine gates. The nine    above; R9 gate-level runs of signoff
                  one, ``cg_enable_q[0]``, for all nine.       RTL bits have the same input and reset value,   ``gatesim`` on the merged flip-flop
                                                               so synthesis reduces them to one.
   D3   moderate  Section 5.4 gave 64 slots as meeting the     The estimate is kept and the measured count     datasheet section 5.4, Table 11
                  50,000-cell estimate, while R9 synthesis     of each unit given beside it, with the cause
                  has 56,566 cells.                            of each overrun: queue words and fetch storage
                                                               in flip-flops, the fill hold, seven-stage
                                                               lanes.
   D4   moderate  The floorplan section gave the R6 outline    Section 11 gives the frozen outline of R7 and   datasheet section 11, Tables 16 to 19
                  (200.9 um by 150.7 um, 53.8%).               R9 (197.64 um by 148.23 um, 54.11%) with R9's
                                                               macros, regions and pins.
   ==== ========= ============================================ =============================================== ==========================================

5 Closure Runs
==============

Table 5 lists what the closure runs R9 to R12 and the bench found that a
review of the plan or of the flow could have found earlier, with the test
or run that now covers each.

.. table:: Table 5. Findings of the closure runs

   ==== ========= ============================================ =============================================== ==========================================
   ID   Severity  Finding                                      Fix                                             Covered by
   ==== ========= ============================================ =============================================== ==========================================
   C1   serious   The flow estimated clock wires at M5's       Clock wires are estimated at 19.8 ohm/um and    run R11 record, Table 1; signoff
                  values. Root gates drive 80 to 150 um into   0.098 fF/um, the fit to R9's extracted          ``clocks`` on R11
                  their region, and after routing R9's skew    arrivals (4.4 ps standard deviation).
                  rose from 67.1 to 107.5 ps at SS and port
                  registers reached 56.7 ps from the mean.
   C2   moderate  Fine gates hang on the free tree at a        Fine gates are moved by a step toward the       run R11 record, Table 2
                  register's depth, so their registers arrive  mean, early ones delayed and late ones fed
                  late, or early after delay buffers.          from one level higher.
   C3   moderate  One branch fed all six SRAMs, whose taps     The last SRAM sets the branch delay and each    run R11 record; signoff ``slack``
                  differed by up to 30 ps, so ``u_ray_ram_1``  earlier one is delayed at its own tap (58 to
                  took its clock 87 ps early and its write     68 ps lead at FF).
                  data path missed setup by 27.4 ps.
   C4   moderate  The narrow SRAMs kept one M5 strap per rail  SRAM straps at the core pitch, an M7 pair       signoff ``ir`` on R11
                  after the pin-edge cut, and the drop at      under the west M9 pair, M8 at half the M9
                  ``u_ptr_rf`` reached 4.14% on VSS.           pitch.
   C5   moderate  The router cannot route only the nets that   Repair after routing routes the block again     run R11 record, Table 3
                  a repair changed; kept wires block the new   from its guides, and runs only on a miss.
                  cells' pins.
   C6   serious   A CTRL write whose address phase comes just  Release 1.0: not fixed, since the RTL was       ``tb/run_bench.sh mainreset`` fails for 32
                  after ``rst_n`` falls can be applied two     frozen. Release 1.1: ECO 1, the reset           of seeds 0 to 199 on 1.0 (listed miss of
                  ``clk`` cycles after an 8-cycle reset ends,  handshake of datasheet section 10.2 (Table 6).  1.0); runs ``test=resetrace`` and
                  though answered with ERROR. The request      The stale request arrives at most 8.56 ns       ``test=mainreset`` (ECO bench) fail on 1.0
                  rises during the reset but reaches ``clk``   after ``rst`` rises in 1.0, and with ideal      and pass on 1.1; ECO extra bench runs;
                  only after it, when the request synchronizer synchronizers it is taken once ``hclk`` is      run R14 record
                  and one reset synchronizer capture late.     slower than 3.15 ns a period. Its acknowledge
                                                               also completes the next access.
   C7   minor     A wire buffer that placement repair put on   The restitch walks through buffers.             run R11, ``4_2_chains`` stage
                  a shift net ended the chain walk early, and
                  the first attempt of R11 stopped.
   C8   moderate  A net that the router takes round the SRAM   The repair after routing replaces the driver of run R12 record, Table 1; signoff
                  column can end over the slew limit that      every standard-cell pin within 5% of its slew   ``electrical`` on R12
                  placement met with its margin (R11: 321.8 ps limit by a stronger equivalent cell, and the Vt
                  against 320 ps behind a BUFx3).              swaps work to the same margin.
   ==== ========= ============================================ =============================================== ==========================================

6 ECO 1 Review
==============

The reset handshake of ECO 1 (datasheet section 10.2) changes the register
crossing's protocol, so it was reviewed before its RTL was written. Each of
two reviews saw only the datasheet's clock, reset and crossing sections and
the proposed change, worked concrete cases edge by edge with both capture
outcomes at every synchronizer, and searched with an event model of both
clocks. The first review found E1 to E4 in the proposal, and the second
found E5 and E6 in the change as revised for them. Table 6 lists the
findings.

.. table:: Table 6. Findings of the ECO 1 review

   ==== ========= ============================================ =============================================== ==========================================
   ID   Severity  Failing case                                 Fix                                             Covered by
   ==== ========= ============================================ =============================================== ==========================================
   E1   serious   A fabric reset of minimum width that ends    ``reset_confirm`` has no reset and follows the  run ``test=resetowed`` (fails on the
                  as a main reset ends cleared the             slave's view at every edge. The fabric reset    first revision, with one ``clk`` cycle
                  confirmation, whose low the ``clk`` side     holds the request low anyway.                   lengthened), ECO extra bench
                  took for the slave having seen the reset
                  end. A second main reset then ended on a
                  stale confirmation, a read answered with
                  ERROR was taken, and each later access
                  completed on the previous acknowledge.
   E2   moderate  With a second main reset right after a       The slave also sees ``rst`` through             run ``test=resetpairs``, which requires
                  handshake, the slave saw the reset 15.6 ns   ``reset_to_bus``, so it sees every main reset   ERROR from 6.8 ns after ``rst`` rises and
                  after ``rst`` rose (6.8 ns stated) and       within 6.8 ns, and the datasheet gives the      none after the stated bounds (two resets
                  answered ERROR 21.9 ns after ``rst`` fell    bound for resets back to back.                  1, 4 and 12 cycles apart), and in the
                  (15.0 ns stated).                                                                            ECO's own bench run ``test=mainreset``
                                                                                                               (two resets 4 to 6 cycles apart, the
                                                                                                               second one owed)
   E3   minor     The synchronizer rule as first worded        Datasheet section 10.2 states it with D         bench synchronizer model (889 ps)
                  allowed capture one period later than the    including the first stage's setup time.
                  stated times assume.
   E4   minor     A write taken at the edge where ``rst``      Datasheet section 10.1 says that an access      run ``test=mainreset`` (an ERROR write
                  rises is applied and then cleared by the     ending with OKAY or ERROR just before the       leaves CTRL at its reset value)
                  reset, and can end with ERROR because        reset is seen may have been applied and is
                  ``hclk`` misses its one-cycle acknowledge    undone by the reset.
                  (also in 1.0).
   E5   serious   With ``reset_to_bus`` as the only view, a    The confirmation refers to ``crossing_reset``   run ``test=resetowed`` (fails on the
                  short second reset whose ``crossing_reset``  alone, through ``crossing_reset_sync``, and     second revision, 14 of seeds 0 to 49
                  waited in ``reset_owed`` let the view fall   ``crossing_reset`` is a four-phase request of   with the bench's synchronizer model),
                  and rise again. The ``clk`` side ended the   its own. ``reset_to_bus`` only starts the       ECO extra bench
                  handshake on the confirmation of ``rst``, a  slave's ERROR answers early.
                  write answered with ERROR was applied, and
                  reads returned other accesses' data.
   E6   minor     In a four-state simulation from unknown      None in the RTL, since no reset of one          listed in the README; four-state check
                  values, the handshake loop (``crossing_      handshake flip-flop keeps the handshake         on the ECO netlists (control outputs are
                  reset``, its synchronizers and ``reset_      correct. Hardware leaves any start state        known with the bus idle)
                  confirm``) keeps X until the first access,   (100,000 random starts in the review model).
                  which the slave then takes on an X decode.   Datasheet section 10.1 says so.
   ==== ========= ============================================ =============================================== ==========================================

7 Release 1.2 Plan Review
=========================

The plan for release 1.2 (power and area recovery with a designed clock
tree, at the frequency, outline and pins of 1.1, on the 1.1 function with
its testbench locked) was reviewed once against the requirements, the
locked limits and the released project. Table 7 lists the findings, each
with its failing case and the fix now in the plan.

.. table:: Table 7. Findings of the release 1.2 plan review

   ==== ========= ============================================ =============================================== ==========================================
   ID   Severity  Failing case                                 Fix                                             Covered by
   ==== ========= ============================================ =============================================== ==========================================
   P1   serious   With ECO 1's patches applied to ``rtl/`` and The fold removed both patches, ECO 1's targets  CI run of the fold's commit, with the
                  ``tb/``, ``make ci`` still copied the tree   and its configuration, and moved its eleven     ``lock`` check passing
                  and applied every patch in ``eco/`` again,   reset crossing runs and its crossing entries
                  so ``patch`` stopped CI before any check.    into ``signoff/trv_tile.toml``.
                  The main configuration also lacked the
                  crossing entries of the reset handshake.
   P2   serious   The gate models of ``tb/gate/`` cover the L  Power is recovered by downsizing and by fewer   project checks on R21's final netlist
                  and SL cells only. A power recovery that     repair buffers, in LVT and SLVT. Leakage is a
                  swapped cells to RVT would fail the scan     small part of power at TT, where power is       (14 of 14, SLVT 0.4%)
                  shift, four-state and idle power checks, and judged.
                  the locked testbench cannot change.
   P3   serious   A goal still pending after three attempts    ``make signoff RECORD=1`` renews the record     R21's record run (SIGNOFF OPEN, goals
                  fails ``--release``, and a 3% cut moves      before the release run. A goal that stays       only) and the release record of 1.2
                  power past the record check's 2% of          missed is released by ``make signoff`` without
                  ``runs/signoff.csv``.                        the release bars, ending SIGNOFF OPEN with only
                                                               that row open, and the README says so.
   P4   serious   Clocking the input-port registers early was  No early clocking. The hold target is set by    hold misses and cells by class in each 1.2
                  taken as untried. Run R12's trial did it:    class: the input-port class stays, the register run records (R19 Table 2, R21 Table 3)
                  826 of 843 misses stayed, the worst at -53.0 and scan-input classes must at least halve, and
                  ps, hold cells fell 6.5% and skew at SS rose the datasheet derives before the run what the
                  to 57.1 ps. With the minimum input delay at  new latency leaves of each.
                  0 ps, the port window cannot give those
                  registers 30 to 55 ps.
   P5   serious   A ``[frozen]`` start from 1.1 does not exist 1.1's LEF is committed with its generator and   project check ``lef_pins_final`` on R21
                  in a clean checkout that builds only 1.2,    compared with 1.2's, by ``[[rebuilt]]`` where   (824 of 824 pins, fails on a moved pin);
                  and 1.0 or 1.1 rebuilt beside the lock fails the whole LEF can be equal, or else by a        ``rebuilt`` failed on R21's implant
                  the ``lock`` check, since the locked bench   project check of outline, pins and pin order.   obstructions; README section 5
                  is now the folded 1.1 bench.                 The README rebuilds old releases in a clone
                                                               with no lock folder beside it.
   ==== ========= ============================================ =============================================== ==========================================
