.. ==================================================================
.. 27_repair_453f09e.rst
.. Record of the setup repair of every failing endpoint on 453f09e
.. ==================================================================

==========================================================
Run 27: setup repair of every failing endpoint on 453f09e
==========================================================

Run 27 repeats run 26 on the RTL of 453f09e (the RTL of 3aed2de) with the
repair of the tree and global-route stages changed (d59871f). Up to the
tree the tree stage's setup repair covered the worst path alone, with
twenty passes and no last pass over every endpoint, and the global-route
stage repaired nothing. In run 27 the tree stage repairs every failing
endpoint at the slow corner, and the global-route stage repairs setup on
every failing endpoint again on global-route parasitics, then hold,
legalizes the moved cells with the rule padding and routes their nets
again. Both ran at four threads from run 26's placement, rebuilt here
first.

Rebuilt here from synthesis to global route with the flow of 453f09e, at
four threads on this machine, run 26 gave the same synthesis, placement
and tree figures (placed -269.42 ps, -234.63 ps and +8.37 ps hold after
the tree), but after global route a TNS of -192.6 ns instead of -195.9 ns,
hold -0.98 ps instead of +5.13 ps and an insertion delay of 368.9 ps
instead of 368.2 ps, with the same worst slack (-274.08 ps). Global route
does not repeat exactly from one machine to another.

Stage figures at the slow corner::

   Stage                        WNS (ps)   TNS (ns)   Hold (ps)
   tree, run 26 flow            -234.6     -147.8     +8.4
   tree, run 27 flow            -184.6     -110.4     +8.4
   global route, run 26 flow    -274.1     -192.6     -1.0    (rebuilt here)
   global route, run 27 flow    -177.3     -127.0     -9.4

The tree stage's setup repair took about 25 minutes (204 buffers added,
3,374 cells resized of which 2,984 to SLVT, 288 pin swaps, 8 clones); the
stage took 27 minutes and the global-route stage 42 minutes. After global
route the stage's repair found 2,093 failing endpoints at -214.5 ps and
left -177.3 ps (305 buffers, 3,144 cells resized of which 2,635 to SLVT).
SLVT cells are 6.99% of 335,874 after global route
(``scripts/check_vt_mix.tcl``), against 32% allowed. No overflow before
or after the repair's reroute.

Hold met before the reroute (the repair found no violation) and missed by
9.4 ps after it (TNS -16.7 ps), its worst paths inside the span filter, and the insertion
delay grew from 368.9 ps to 384.4 ps (skew 54.4 ps). The clock path of
the latest sink (``u_predict.u_reffilt.span_q[138]``) is the same buffers
in both runs; its mid and leaf stages take 11.8 ps more and its last wire
3.1 ps more, with more load on those nets: the leaf clock nets of the
flip-flops that legalization moved were routed again, longer. The
global-route stage of the flow that follows (f03837b) therefore repairs
hold in a second round on the rerouted nets.

The worst failing endpoint of each unit after global route, from
``scripts/slack_by_unit.tcl``, against run 26:

.. table:: Worst endpoints after global route, run 26 and run 27

   ==========  =====================  =====================
   Unit        Run 26                 Run 27
   ==========  =====================  =====================
   angle       -274.1, 816 failing    -177.3, 733 failing
   reffilt     -188.7, 730 failing    -152.9, 610 failing
   dcsum       -158.1, 117 failing    -135.6, 121 failing
   lanes       -73.4, 245 failing     -76.2, 251 failing
   refasm      -66.5, 88 failing      -73.0, 97 failing
   recon       -64.7, 168 failing     -63.5, 153 failing
   window      -39.9, 10 failing      -22.3, 2 failing
   seq         -3.9, 2 failing        -16.5, 3 failing
   ==========  =====================  =====================

The worst path after global route now runs from a flip-flop that
synthesis left unnamed (``_607306_``) through 36 cells to
``u_predict.u_angle.row_l_q[19]``. The lane tap paths of the angle
generator, from ``lane_x`` through the row pick, a 21-bit sum, the
whole-part tests and the offset select into ``s2_offset1``, hold about 30
cells, and a full repair on the placed database (a trial, 23 minutes at
four threads, not a flow stage) left -151.1 ps there with the worst path
from the sequencer's picture register (``u_seq.picture[32]``) to
``u_predict.u_angle.corner_l_step_q[19]``. Run 28 takes up that path.

Not run: detailed route, the GDS and the full sign-off.
