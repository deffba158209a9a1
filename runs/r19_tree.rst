.. ============================================================================
.. r19_tree.rst : run R19, clock tree of release 1.2 to detailed route
.. ============================================================================

==========================================
Run R19: Clock Tree of Release 1.2, Routed
==========================================

Run R19 built release 1.2's clock tree on the placement of the folded
design (``make place`` on the commit that folds ECO 1), first as trials of
the tree stage alone on that placement, each in a folder of its own, and
then as ``make build/trv_tile/5_1_grt.odb THREADS=8`` with the chosen
tree, and then ``make final views THREADS=12`` on it, whose detailed route
finished in 2,643 s. Its before figures are those of run R18 (``r18_baseline.rst``), the
rebuild of release 1.1. All tree-stage figures are on estimated wires, and
the global-route figures on the router's wires with the platform's layer
RC. Neither is sign-off's.

1 Cause
=======

In release 1.1 the tree builder took the nine root gates, held at the
clock pin, as sinks of one tree together with 1,161 ungated registers and
71 fine gates spread over the whole block. It put that tree's root buffer
at the middle of the block, 65 um north of the pin, so that each root
gate's branch ran there and back, and its latency balance padded the
ungated registers with eleven ``BUFx16f`` delay buffers in series (about
230 ps) to meet the fine gates' subtrees. The path of a lane register
on R18's tree stage read, at SS::

   clk (in)                                  67.2 ps
   clkbuf_0_clk, clkbuf_1_0_0_clk           70.9 ps   (middle of the block)
   delaybuf_29 to delaybuf_31                70.9 ps
   clkbuf_leaf_14_clk, root step buffer      54.3 ps
   u_cg_lane0.u_icg, trunk repeater          81.9 ps
   lane tree, three levels                  111.0 ps   457.6 ps at the CLK pin

2 Trials
========

Table 1 gives the trials of the tree stage that decided the design, on the
same placement. The first two kept the builder's balance, with a free
root buffer beside the root gates that takes every other sink off the
clock pin. The builder then padded the root gates with eight delay buffers
instead. With the balance off (T3), the branches came out at their own
depths, and the fine-gated registers, below five levels of the free tree
and their own gate and subtree, arrived 70 ps after the ungated ones.
Feeding late fine gates from higher levels (T4 to T6) loaded the upper
nets until one drove 52 loads, and the spread grew. Giving the fine gates a
root buffer of their own (T9) brought every branch within 240 to 300 ps
except the three fine gates of wide banks. A third root buffer for those
three, a root buffer for the ungated ``hclk`` registers, and steps ahead
of the root cells against the fine-gated mean (T12) gave the chosen tree.
T13 adds a repeater halfway along the SRAM trunk and ``BUFx16f`` taps.

.. table:: Table 1. Tree-stage trials, estimated wires

   ===== ========================================= ======= ====== ====== ======= ============
   Trial Change                                    Mean SS Skew   Port   Mean FF SRAM lead
                                                           SS     SS             FF
   ===== ========================================= ======= ====== ====== ======= ============
   R18   release 1.1's tree                        422.7   46.3   22.1   256.4   58 to 68
   T1    free root, builder's balance              377.9   64.4   38.8   232.3   48 to 69
   T2    as T1, delay buffer derate 0              377.9   64.4   38.8   232.3   same as T1
   T3    builder's balance off                     317.5   133.6  68.0   196.0   12 to 47
   T4    late fine gates fed higher, 4 rounds      338.6   175.3  79.4   221.8   58 to 67
   T6    as T4 against the mean, leaves stepped    308.7   153.0  71.2   195.5   61 to 70
   T9    fine root buffer                          276.5   125.0  88.9   169.0   34 to 43
   T12   bank and hclk roots, root cell steps      273.1   62.6   42.7   165.9   31 to 40
   T13   SRAM trunk repeater, BUFx16f taps         273.1   62.6   42.7   165.9   44 to 50
   ===== ========================================= ======= ====== ====== ======= ============

Times are in ps. T5, T7, T8, T10 and T11 did not finish or were stopped:
T5 and T8 because their fine-gate moves or leaf steps added hundreds of
buffers with no gain in sight, T10 because its script was edited while
OpenROAD was still reading it, and T11 because a second
``clock_tree_synthesis`` in one session stops with CTS-0065 (a
characterization table out of range), which ended the plan to build
``hclk`` with the builder's balance and ``clk`` without. In T9's first
attempt the builder left the fine root's input unconnected when the fine
and free roots stood at one location; the fine root now stands 2 um away,
and the stage stops if a root cell's input is left unconnected.

Trial T13 is the flow of this commit (``flow/clock_tree.tcl``), and the
make run repeated its figures exactly.

3 The Run to Global Route
=========================

Table 2 sets the tree and its repair against R18's same stages.

.. table:: Table 2. Release 1.1 (R18) against 1.2 (R19), tree repair and global route

   ================================== ================ ================
   Figure                             1.1, R18         1.2, R19
   ================================== ================ ================
   Hold misses before repair, FF      1,482            1,171
   - input port                       841, -55.6 ps    846, -56.3 ps
   - register                         382, -29.2 ps    69, -13.0 ps
   - scan input                       259, -46.7 ps    256, -33.0 ps
   After tree repair: WNS SS, hold FF -7.6, +1.4 ps    +25.5, +1.8 ps
   Cells, cell area after tree repair 59,868, 9,081.6  59,651, 9,038.9
   Clock buffers, clock gates         973, 80          983, 80
   Hold cells after tree repair       1,974            1,726
   - input port, register, scan input 873, 450, 651    870, 252, 604
   Hold cells within 20 ps of setup   5, worst -4.5 ps 0, worst +36.3 ps
   Global route: WNS, TNS SS          -9.0 ps, -47.7   -16.9 ps, -30.7
   Global route: hold FF              -4.6 ps          -2.1 ps
   Global route: mean, skew SS        523.4, 96.5 ps   331.6, 81.1 ps
   Global route: port offset SS, FF   40.1, 29.8 ps    52.2, 40.6 ps
   Global route overflow              --               0
   ================================== ================ ================

The register class fell from 382 to 69, past the halving that the plan
asks for, while the scan-input class stayed at 256, against 125 derived in
datasheet section 12.3. The scan-input misses are chain neighbours whose
clocks differ across branches, and the chains are stitched after the tree
by leaf, which the derivation took as unchanged. That class is not halved.

The global route's clock arrivals ran about 20% over the extracted ones in
R18, where 523.4 ps at that stage became 437.6 ps after extraction. Scaled
the same way, R19's 331.6 ps mean gave an estimate of about 277 ps and a
port offset at SS of about 35 ps. The routed tree of section 4 came to
284.0 ps and 48.5 ps, so the estimate held for the mean and not for the
port offset. The skew target of 50 ps at SS is not met on estimated wires
(62.6 ps), where the fill response register's wide subtree reaches
315.8 ps, and the SRAMs lead the mean by 44 to 50 ps at FF against 60 ps.

4 Detailed Route
================

The detailed route ended with 0 violations. Its stage report times the
routed block with the route's extracted parasitics, before the repair
after routing, and Table 3 sets it against R18's same stage.

.. table:: Table 3. Detailed route, before the repair after routing

   ================================== ================ ================
   Figure                             1.1, R18         1.2, R19
   ================================== ================ ================
   WNS, TNS at SS                     -34.8, -428.0 ps -7.4, -10.2 ps
   WHS, THS at FF                     -8.3, -22.0 ps   -4.3, -11.4 ps
   Cells, cell area                   60,675, 9,151.9  60,000, 9,070.8
   ``clk`` mean at SS, FF             437.8, 267.7 ps  284.0, 175.0 ps
   ``clk`` skew at SS                 47.2 ps          68.3 ps
   Port offset at SS, FF              25.2, 22.1 ps    48.5, 35.4 ps
   ``hclk`` mean, skew at SS          120.9, 14.9 ps   124.8, 10.5 ps
   ================================== ================ ================

``r19_route.png`` is the routed layout by unit, without wires or fillers.
The mean at SS is within the 300 ps target on extracted wires. The port
offset at SS is 48.5 ps, over the 44.45 ps window that sign-off's
``clocks`` check holds, so this tree cannot be signed off as it stands. The
latest port registers are the fill response register's, under the wide
bank subtree whose leaves reach 332.6 ps, 48.6 ps after the mean. The
next change is to bring that subtree's late leaves in, for example by
splitting the fill response gate's bank between two gates on the bank
root or by stepping the rest of the tree against its latest leaves.

The repair after routing then found 2 endpoints with setup misses and
171 with hold misses at FF, and inserted 49 hold buffers, against R18's 35,
118 and 75. Its full route of the block again was stopped at 50% of its
first iteration, so that the session's work could land, and no figure
after the repair exists.

5 Not Run or Open
=================

- The repair after routing was stopped during its route, so there is no
  final database, extraction, power figure or sign-off of release 1.2.
- The port offset at SS (48.5 ps on the routed tree) is over the window.
- The area after the tree repair is 0.5% below 1.1's at that stage, not
  the 3% of the goal. One trial of
  ``repair_timing -recover_power 100 -setup_margin 25`` on R19's database
  after the tree repair took the cell area from 9,038.9 to 9,012.2 um2
  (0.3%) and the setup slack at SS from +25.5 to +13.1 ps, with no cell
  removed and hold unchanged. It is not in the flow.
- The repair after routing still routes the whole block again.
- The scan-input hold class, the 50 ps skew and the 60 ps SRAM lead are
  not met.
- The record has no picture of the tree, since the flow has no script
  that draws one.
