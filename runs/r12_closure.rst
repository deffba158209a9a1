.. ============================================================================
.. r12_closure.rst : run R12, sign-off of the frozen netlist
.. ============================================================================

=========================================
Run R12: Sign-off of the Frozen Netlist
=========================================

Run R12 is ``make signoff THREADS=12`` in a clean clone of commit dc0edb4
with an empty ``build`` folder. Every stage from synthesis to the hand-off
views ran in that invocation, whose sign-off step then stopped at once,
because the command refuses ``--record`` together with ``--release``. The
Makefile now keeps them apart (commit 08a2ba7, no flow input changed), and
``make signoff THREADS=12 RECORD=1`` on that commit in the same folder found
every stage up to date and ran the full ``signoff run`` with the project
checks beside it. It ended SIGNOFF PASS with 13 of 13 project checks.

R12 repeats R11 exactly up to detailed routing: the placed, tree and
routed stage reports are equal, and routing gave the same -34.8 ps of setup
and -8.3 ps of hold. The change lies in the repair after routing (section
1). This record also gives the two trials made beside the run (sections 2
and 3).

1 Slew on Routed Wires
======================

R11 failed sign-off on one pin, ``u_fetch._6209_/B``, at 321.8 ps of slew
at SS against the 320 ps limit. Its driver ``place5040`` is a ``BUFx3`` that
placement repair added. The two pins are 105 um apart, but the router took
the net 233 um round the SRAM column, with 42.8 fF of wire, and the routed
extraction gave 342.2 ps before any repair. Placement and global route had
met the limit with their 10% margin on shorter estimates. The Vt-swap stage
brought the pin to 321.8 ps, and no swap of the same footprint goes further.

The repair after routing now lists every standard-cell pin within 5% of its
slew limit on the extracted database and replaces the driver of its net by
the smallest equivalent cell of the same Vt with at least 1.5 times its
area, before the setup and hold repair. The block is then routed again as
before, so the new footprint costs nothing extra. Running the resizer's own
design repair there was tried first on R11's routed database: it reads no
extracted parasitics (EST-0027, wire load models), added 3 buffers on 5
other nets and left the pin at 342.2 ps. The Vt-swap stage works to the
same 5% margin. Table 1 gives the three pins found on the routed database,
which R12 repeats exactly.

.. table:: Table 1. Pins within 5% of the slew limit after routing, SS

   ==================== ========== ====================== ====================
   Pin                  Slew       Driver                 Replaced by
   ==================== ========== ====================== ====================
   ``u_fetch._6209_/B`` 342.2 ps   ``place5040`` BUFx3    BUFx6f
   ``u_fetch._6032_/B`` 308.3 ps   ``place5044`` BUFx3    BUFx6f
   ``u_fetch._6220_/B`` 306.2 ps   ``u_fetch._6219_``     AND2x4
                                   AND2x2
   ==================== ========== ====================== ====================

On the same parasitics with the new drivers, no standard-cell pin was left
within the margin.

2 Input Port Hold Class
=======================

Before the hold repair of the tree stage, 843 of R11's 1,482 hold misses
at FF are on input port paths. With a minimum input delay of 0 ps at the
mean arrival, a register clocked at or after the mean needs 30 to 55 ps of
path at FF, and the skid buffer and node response registers have almost
none. A trial clocked those registers earlier, within the 44.45 ps window,
on R11's placed database (3 threads, stages up to ``4_cts``). A step after
the late branches of the tree stage found the 866 registers whose D pin is
at most three cells from an input port, lifted each group of them by one
buffer level where it arrived less than 12 ps before the mean at FF, and
then added step buffers where a register came out more than 36 ps early at
SS or FF. Table 2 gives the figures before the hold repair, on estimated
wires.

.. table:: Table 2. Input port registers clocked early, trial on R11's placement

   =============================================== ============== ==============
   Figure                                          R11            Trial
   =============================================== ============== ==============
   Input port misses at FF, count, worst           843, -55.6 ps  826, -53.0 ps
   Input port hold TNS at FF                       -28.6 ns       -20.1 ns
   Register and scan input misses                  382, 257       406, 280
   HB cells after the repair                       1,974          1,846
   WNS at SS after the repair                      -7.6 ps        -7.1 ps
   Input port registers from the mean, SS          -12.9 to +22.0 -27.6 to +26.6
                                                   ps             ps
   ``clk`` skew at SS, FF                          46.3, 45.3 ps  57.1, 46.5 ps
   ``hclk`` port registers from the mean, SS       9.3 ps         23.7 ps
   =============================================== ============== ==============

The trial saved 6.5% of the HB cells and left the worst miss where it was.
The skid buffer (512 registers) and the node response (280) sit behind fine
clock gates whose wire stage takes 32 ps at FF, so lifting a gate by one
level gained 1 to 6 ps, and lifting each leaf loaded the net above until
its other leaves came later. Their leaves already spread from -6 to +16 ps
at FF, so the earliest reach the window long before the latest reach the
mean, and a cell stage costs about 1.5 times more at SS than at FF, which
caps the gain at FF near 15 to 20 ps against the 50 ps that the worst
registers need. The step is not kept. Within the window the clock cannot
give those registers their hold, so the class stays with the HB cells. A
minimum input delay agreed with the top would remove it, since a
neighbour's register clocked at the same mean adds at least its own
clock-to-output delay, which the port budgets leave at 0 ps.

3 Repair After Routing
======================

The repair after routing still routes the whole block again once it
changes a cell (R11 record, section 2). One more trial followed the
incremental sequence in a fresh session on a small routed block of 435
cells: ``global_route -start_incremental``, five new buffers, a detailed
placement of the new cells only, the wires of their nets removed,
``global_route -end_incremental`` and ``detailed_route``. The router put
every net through track assignment again (1,482 vertical wires, against
1,464 in the block's first route) and ended clean after four passes in
31 s. It therefore routes every net from its guide here too, which at full
size met the kept wires with 715,196 markers in the R9 trial. The stage is
unchanged, and R12's repair took the time given in section 4.

4 The Run
=========

Table 3 follows the database through the stages after detailed routing,
with the flow's own timing (SS setup, FF hold) and, at the end, sign-off's.

.. table:: Table 3. R12 after detailed routing

   ============================== ============ ============ ========== ============
   Stage                          Setup ps     Hold ps      Cells      Time, min
   ============================== ============ ============ ========== ============
   Detailed route                 -34.8        -8.3         60,675     66.6
   Repair, block routed again     -3.0         +3.4         60,779     63.8
   Vt swaps, wires kept           +12.5        +3.4         60,779     1.2
   Sign-off, final layout         +12.55 (SS)  +3.4 (FF)    60,781     19.6 (make)
   ============================== ============ ============ ========== ============

The repair replaced the three drivers of Table 1, swapped 9 cells to SLVT,
exchanged the pins of 2 cells and added 75 hold cells, 116 cells changed in
all. Routing
the block again took five passes (1,170 markers after the first, then 30,
1, 1 and 0) for 463,072 um of wire. The Vt-swap stage swapped 22 cells to
SLVT and found one pin within the 5% slew margin, a scan enable pin at
304.1 ps, which is 15.9 ps under the limit. The stages from synthesis to
the views took 180 minutes at 12 threads, 130 of them in the two detailed
routes.

Table 4 gives the main sign-off figures (``r12_signoff.txt``) against
R11's. ``r12_final.png`` is the final layout by unit.

.. table:: Table 4. Sign-off figures, R11 and R12

   ============================== ================== ==================
   Figure                         R11                R12
   ============================== ================== ==================
   Verdict                        FAIL, electrical   PASS
   Setup at SS, hold at FF        +12.1, +3.5 ps     +12.55, +3.4 ps
   Hold at SS, TT                 +9.9, +9.5 ps      +13.4, +7.5 ps
   Worst slew, standard cells     321.8 ps           304.1 ps
   Mean clock arrival at SS       437.6 ps           437.6 ps
   Tree skew at SS                48.7 ps            48.7 ps
   Port registers from the mean,  26.6, 23.5,        26.6, 23.6,
   SS, TT, FF                     22.6 ps            22.6 ps
   Drop, VDD and VSS              1.62%, 2.38%       1.62%, 2.38%
   Power, workload at TT          78.22 mW           78.22 mW
   Cells, cell area               60,781, 9,162.6    60,781, 9,162.7
                                  um2                um2
   Wire                           463,064 um         463,073 um
   DRC, LVS                       pass               pass
   ============================== ================== ==================

The project checks passed 13 of 13 beside the sign-off run, with the same
figures as R11 (scan shift of all 8 chains on the placed and final
netlists, no X on the synthesized and final netlists, idle ratio 8.6%
placed and 11.8% final, SLVT 0.0% and 0.9%, slices 99.6%, outline 4:3 at
54.11%). ``signoff/pending`` is empty. ``make check-views`` on R12's views
passed 15 of 15: the LEF and the netlist read back, and the Liberty view
at each corner matches the flat timing within 0.01 ps at the inputs and
5.1 ps at the outputs, where the view leaves out the 5 fF load.

5 Not Checked
=============

The sign-off step ran in a second ``make signoff`` on a later commit than
the flow stages, with no flow input changed between them. The lock check
was not applicable in the clean clone, which has no lock folder beside it.
The input port step of section 2 was judged on estimated wires only and
was not routed. The router trial of section 3 ran on a small block, not on
the tile.
