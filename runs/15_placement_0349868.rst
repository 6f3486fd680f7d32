.. ==================================================================
.. 15_placement_0349868.rst
.. Record of the placements after the unit timing work
.. ==================================================================

=================================================
Run 15: placements after the unit timing work
=================================================

The RTL of every prediction and memory unit was reworked against the worst
paths of run 13, each unit judged by the trial synthesis and quick placement
of ``scripts/unit_timing.sh``. Three causes recurred: flat synthesis merged
the register copies that the RTL had made to split a fanout (the 16 lanes'
mode and shift registers had become one flip-flop each), repair left
high-fanout nets as chains of 14 to 35 buffers across the core, and the
mapper built ripple adders on paths whose wires later took their slack.
Copies now carry the keep attribute, which a synthesis hook
(``flow/synth_keep.tcl``) turns into kept flip-flops, and the adders on
such paths are prefix adders with kept levels.

The first placement took the RTL of 9ee731e through the plain stages. Its
worst path had moved from the span filter's kind register to the filter's
row registers::

   286939 4.23E+04 cells
   worst slack max -788.98
   tns max -1164232.88

The second took the RTL of 0349868 through the stages of 8873de3:
timing-driven global placement, the line-buffer banks turned upside down
and placement blockages over the macro channels. A first try of the same
netlist without the blockages stopped in detailed placement::

   [INFO DPL-0035]  u_linebuf.bank_write\[2\]$_SDFF_PN0_
   [INFO DPL-0035]  u_linebuf.bank_enable\[2\]$_SDFF_PN0_
   [ERROR DPL-0036] Detailed placement failed.

Timing-driven placement had raised its target density to 0.69 and left two
flip-flops 40 um deep in a bank channel, which holds no rows and lies
further from one than the legalizer's 100 rows. With the blockages::

   306715  44562.5 cells
   [INFO GPL-0107] Timing-driven: repair_design delta area: 3717.843 um^2 (+9.01%)
   worst slack max -229.86
   tns max -187877.17
   place util 56.19 taps 214 area 48571 core 86445

.. table:: Placements of runs 13 and 15 at the slow corner

   ==========================  ==============  ==============  ==============
   Figure                      Run 13          9ee731e         0349868,
                               (31eef7d)       plain           timing-driven
   ==========================  ==============  ==============  ==============
   Synthesized cells           269,805         286,939         306,715
   Flip-flops                  21,652          24,933          26,455
   Worst setup slack           -932 ps         -789 ps         -230 ps
   Total negative slack        -1,734 ns       -1,164 ns       -188 ns
   Placed utilization          56.5%           56%             56.2%
   ==========================  ==============  ==============  ==============

The worst endpoints by unit on the timing-driven placement, in ps: DC tree
-229.9, angle generator -213.0, span filter -202.6, prediction output
-170.5, lanes -134.3, reconstruction -96.7, ``recon_valid`` -70.4,
reference assembly -13.2, coarse window +1.1, sequencer +108.1, line
buffer +134.0, edge stores +165.6. This netlist has the core reset copies
(``recon_valid`` was -354 ps on 9ee731e) but not the shift copies of
58605ea nor the lane and angle changes of 2c55c80 and 7bb2cb2.
The area grew by about 14% in cells, most of it in kept copies and prefix
adders, which moves the size bar further away.
