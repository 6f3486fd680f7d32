.. ==================================================================
.. 14_clock_tree_31eef7d.rst
.. Record of the flow-built leaf trees on the run 13 placement
.. ==================================================================

==============================================
Run 14: flow-built leaf trees
==============================================

Run 11 left the clock insertion at 424.5 ps against the limit of 350 ps.
Traced on the latest flip-flop, the taps were reached at about 290 ps and
the tree builder then spent about 130 ps below them: a balance buffer, a
root buffer, two levels and the leaf buffer. The clock-tree stage of
5f49964 builds the leaf trees itself in two levels (at most 32 flip-flops
a BUFx12f leaf buffer, at most 16 leaf buffers a BUFx16f mid buffer on the
tap), repeats the trunk and H-tree with BUFx12f every 120 um at most and
gives the macro clock gates the strongest ICG. It ran on the placement of
31eef7d (run 13) in 714 s at three threads.

.. table:: Clock tree before and after, slow corner, M5 clock wires

   ====================================  ================  ================
   Figure                                Tree builder      Flow-built leaves
   ====================================  ================  ================
   Insertion, tree before repair         419.1 ps          391.7 ps
   Insertion after repair                --                389.8 ps
   Skew after repair                     --                31.4 ps
   Worst setup slack after repair        --                -889.7 ps
   Hold after repair                     --                +7.0 ps
   Hold buffers                          --                2,484
   Area after the stage                  --                43,833 um2, 57%
   SLVT share of cells                   --                10.5% of 271,121
   ====================================  ================  ================

The latest flip-flop is reached in 31 ps at the first buffer, 147 ps at the
end of the trunk, 284 ps at its tap and 389.8 ps at its pin. Other trees
were tried on the same placement and dropped: the tree builder with BUFx12f
settings (407.6 ps), leaf groups of 24 under groups of 8 (413.1 ps, the tap
buffer overloaded) and BUFx8 leaves of 20 (403.7 ps). A model of the trunk
and H-tree alone reaches the taps at 274 to 299 ps with any buffer on M5
wires, so the limit cannot be met below the taps on this outline. Open:
routing trunk and H-tree on M6 and M7 (about 251 ps to the taps by the same
model) and a smaller outline.

The line-buffer clock pins reach 81.5 to 81.9 ps of slew at the typical
corner, over the 60 ps limit, because they lie at the far end of their
channels from the gates. Mirrored banks (R0 to MX, MY to R180) keep the
data pins facing their channels and bring those clock pins to 338 to 346 ps
with 29 ps of slew at SS, in a tree-only trial; the flip is not yet in the
flow. Hold at the 840 macro inputs driven from a register through buffers
only was -10.6 ps at worst before repair (152 pins below zero at the fast
corner) and +10.1 ps after the stage's hold repair.

A repair_timing pass at the place stage did not finish one pass in 11
minutes and was stopped. Timing-driven global placement on the same
netlist gave -410.0 ps and a TNS of -440.3 ns at placement, against
-931.7 ps and -1,733.8 ns, with the placed utilization at 57.65%.
