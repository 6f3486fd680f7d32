.. ==================================================================
.. 18_clock_tree_layers.rst
.. Record of the clock tree on M6 and M7
.. ==================================================================

=====================================
Run 18: clock tree on the tree layers
=====================================

The clock-tree and global-route stages of 2c23003 ran on the placement of
run 17 (97882e8), copied from that run's build. Two changes were judged
there. The rules stage now writes the tree layers, M6 and M7, which lie
inside the M5 to M7 range of rule (a) and have the lowest resistance of
it, and the global route keeps every clock net above the leaf level on
them. The tree stage estimates those nets on the same layers, spaces the
trunk repeaters at most 160 um apart, puts at most 8 leaf buffers under a
mid buffer, adds tap buffers in parallel where a tap drives more than four
mid buffers, and puts the balance buffers ahead of the tap buffers. Behind
a heavy tap, a balance buffer had taken 30 ps and overshot its target.

Buffered BUFx12f lines measured 0.42 ps a micron on M5, 0.34 on M6 and
0.32 on M7, at any repeater spacing from 120 to 180 um. The guides of the
global route put every trunk, H-tree, tap, mid and macro-leaf net on M6 or
M7.

.. table:: Run 17's tree against run 18's, slow corner

   ==============================================  ============  ============
   Figure                                          Run 17        Run 18
   ==============================================  ============  ============
   Insertion at the tree stage, M5 estimate        412.0 ps      390.5 ps
   Insertion at the tree stage, tree layers        375.5 ps      344.8 ps
   Skew at the tree stage, M5 estimate             56.3 ps       49.3 ps
   Setup after the tree, WNS and TNS               -257.6 ps,    -252.8 ps,
                                                   -185.3 ns     -179.1 ns
   Hold after the tree                             +4.0 ps       +7.9 ps
   Hold buffers                                    2,805         2,632
   Insertion after global route                    406.6 ps      368.8 ps
   Skew after global route                         57.0 ps       52.7 ps
   Setup after global route, WNS and TNS           -275.6 ps,    -267.6 ps,
                                                   -240.4 ns     -234.5 ns
   Hold after global route                         +2.7 ps       -0.8 ps
   Overflow                                        0             0
   ==============================================  ============  ============

The insertion after global route stays 18.8 ps over the limit. It lies
24 ps above the tree stage's estimate, because the leaf nets route on M2
to M4 and the densest span-filter taps, which the tree stage balances
late, become the latest sinks there. Hold after global route fell to
-0.8 ps at one scan shift endpoint in the span filter.

Tried and not kept: BUFx12f tap and mid buffers with a 14 ps balance
threshold (368.1 ps, hold -3.2 ps), a hold margin of 15 ps (5,092 hold
buffers, setup -303 ps after global route, hold still -1.4 ps), hold
repair in the global-route stage (hold -1.2 ps), inverters as mid and leaf
buffers (about 7 ps slower), and leaf and mid groups of smaller span
(2 ps slower). Wider tree wires were not run, since the next width that
the kit allows does not fit between the reserved tracks.

The stages were run by hand on the copied databases, not through make. No
detailed route was started.
