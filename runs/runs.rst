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
hold at the FF corner. Clocks are ideal up to detailed placement, so hold
figures there are before any repair. R9 is the first routed run, and its
figures are sign-off's, with extracted parasitics.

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
   R7    fine gates, fill hold; frozen detailed   -10.4   -0.011     -14.0    not run    --    8,500        r7_final
         netlist                       placement
   R7    same                          clock tree +1.1    0          -60.1    not run    --    not kept     r7_final
                                       repair,
                                       failed
   R8    buffers ahead of root gates   clock tree +25.2   0          +10.0    not run    --    not kept     r7_final
                                       repair,
                                       failed
   R9    SRAM branch from the clock    detailed   -27.4   -0.085     -28.5    0          0     9,432        r9_route
         pin, chains by clock leaf     route,
                                       sign-off
   R10   HB hold cells, scan_out       global     -7.0    -0.043     -10.5    0          --    9,203        r9_route
         buffers                       route
   R11   tree on fitted clock wires,   global     -9.0    -0.048     -4.6     0          --    9,152        r11_closure
         fine gates and SRAM taps      route
         balanced; grid at the SRAMs
   R11   same                          detailed   -34.8   -0.428     -8.3     0          0     9,152        r11_closure
                                       route
   R11   repair routed again, Vt swaps final,      +12.1   0          +3.5     0          0     9,163        r11_closure
                                       sign-off
   R12   drivers near the slew limit   final,     +12.55  0          +3.4     0          0     9,163        r12_closure
         replaced after routing        sign-off
   R13   release run of 08a2ba7        final,     +12.55  0          +3.4     0          0     9,163        release_1_0
                                       sign-off
   R14   ECO 1 on the 1.0 database     ECO final, +11.61  0          +3.4     0          16    9,167        r14_eco1
                                       sign-off
   R15   ECO 1 routed in rounds        ECO final, +11.06  0          +3.4     0          0     9,167        r15_eco1
                                       sign-off
   R16   release run of cdbabb5        ECO final, +11.06  0          +3.4     0          0     9,167        release_1_1
                                       sign-off
   R17   release run of ed4ca21        ECO final, +11.06  0          +3.4     0          0     9,167        release_1_1
                                       sign-off
   R18   1.1 rebuilt as 1.2 baseline   ECO final, --      --         --       0          --    9,167        r18_baseline
                                       not signed
   R19   1.2 clock tree from the pin   detailed   -7.4    -0.010     -4.3     0          0     9,039        r19_tree
                                       route
   R20   BUFx6f leaves, port trim      global     -15.4   --         --       0          --    8,907        r21_release_1_2
                                       route
   R21   1.2, restitch by arrival,     final,     +8.6    0          +6.2     0          0     8,965        r21_release_1_2
         repair by ECO route           sign-off
   R22   release run of 59e93be        detailed   --      --         --       0          --    --           release_1_2
                                       route
   R23   release run of af3d3ca        final,     +8.6    0          +6.2     0          0     8,965        release_1_2
                                       sign-off
   ===== ============================= ========== ======= ========== ======== ========== ===== ============ =============

The cell area is the synthesized standard-cell area before placement, and
for R9 and R10 the one of their last stage. R2 gives the figures of arrangement A first. The
clock-tree rows of R7 and R8 are after setup and hold repair, whose
legalization then failed, so no database of them was kept.

R6 was made by ``make place`` on commit 54df56b, from a clean copy of the
tree. R4 ran on commit 84a48d6 and R5 on b73a7e1, each with the flow
scripts then in the working tree, and R1 to R3 on earlier commits.
R7 was made by ``make place`` with 8 threads on the RTL of commit eaf9b76
and the flow scripts of the commit that adds its record, then by the clock
tree stages of the scripts before the root gate buffers. R8 ran the tree
and repair stages of that commit directly on R7's placed database. R9 is
``make`` with 8 threads on commit 1146b3a from a clean build folder, whose
placement repeated R7's exactly. R11 is ``make signoff`` with 12 threads
on commit fe0e16c in a clean clone, with the stages up to the clock tree
taken from a first attempt on commit df4fc45 whose chain restitch failed,
and its last stages from commit 7b1fe5e on the folder of fe0e16c. R12 is
``make signoff`` with 12 threads in a clean clone of commit dc0edb4 from an
empty build folder, with its sign-off step run by a second ``make signoff``
on commit 08a2ba7 in the same folder, after a Makefile fix that changed no
flow input. R12's stages up to detailed route repeat R11's exactly. R13
is ``make signoff`` with 12 threads and ``RELEASE=1`` in a clean clone of
commit 08a2ba7 from an empty build folder, and repeats R12 stage for stage.
R14 rebuilt the 1.0 database with ``make final views THREADS=12`` from an
empty build folder (stage for stage equal to R13), then ran ECO 1 by
``make eco`` stages on it, with the route stage finished by hand after its
report step failed (``r14_eco1.rst`` section 3). R15 ran ``make eco
THREADS=12`` on commit 33a3108 on R14's 1.0 database, then ``make signoff
THREADS=12 RECORD=1``, which found every 1.0 stage up to date and signed
off both releases. R16 is ``make
signoff`` with 12 threads and ``RELEASE=1`` in a clean clone of commit
cdbabb5 from an empty build folder. R17 is ``make signoff`` with 12 threads
and ``RELEASE=1`` in a clean clone of commit ed4ca21 from an empty build
folder. R18 is ``make synth floorplan place cts route final views`` and
``make eco eco-views`` with 8 threads in a clean clone of ed4ca21 from an
empty build folder, without sign-off. R19 ran trials of the tree stage on
the placement of the folded design, then ``make
build/trv_tile/5_1_grt.odb`` with 8 threads and ``make final views`` with
12 threads on the commit that adds its record. R19's figures are those of
its detailed route before the repair after routing, on the route's
extracted parasitics, and its cell area is that after the tree repair. R20
is ``make`` from synthesis to detailed route with 12 threads on commit
4e60f8e, stopped during detailed route; its cell area is that after the
tree repair. R21 is ``make synth floorplan place cts route final views``
with 12 threads on commit e7007e5 on R20's placement, taken on from the
repair after routing on commit bbfff00 and from the last ECO on commit
c196e1b, then ``make signoff RECORD=1 THREADS=12`` on commit feb6332; its
figures are sign-off's. R22 is ``make signoff`` with 12 threads in a clean clone of
commit 59e93be from an empty build folder, which stopped in the ECO route
of the repair after routing (an earlier attempt on commit 422689f was ended
with its session during detailed route); its figures are those of its
detailed route. R23 is ``make signoff`` with 12 threads in a clean clone of
commit af3d3ca from an empty build folder, beside the lock folder; its
final database is byte for byte R21's, and its figures are sign-off's.
