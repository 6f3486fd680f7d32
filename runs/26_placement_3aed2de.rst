.. ==================================================================
.. 26_placement_3aed2de.rst
.. Record of the placement, tree and global route of 3aed2de
.. ==================================================================

===================================================
Run 26: placement, tree and global route of 3aed2de
===================================================

The stages of 3aed2de ran from synthesis to global route at four threads,
with ``make grt`` in a fresh worktree, in 62 minutes. Against run 25 the
RTL holds one change, the repair of issue 18 in the reference assembly:
FETCH lasts two cycles at least, held by one added register
(``plan_late``), so that a block whose only neighbour comes through the
forward path is substituted with selects taken from its own slot modes.
The later commits up to this record change no RTL file. The flow is
unchanged::

   331711 4.74E+04 cells
   worst slack max -269.42      (placed)
   tns max -136882.55
   Design area 50682 um^2 55% utilization.
   [INFO RSZ-0032] Inserted 2773 hold buffers.
   worst slack max -234.63      (after the tree)
   worst slack min 8.37
   Total         14144690       4613183           32.61%             0 /  0 /  0
   grt: insertion 368.2 ps, earliest sink 324.1 ps, skew 44.1 ps
   worst slack max -274.08      (after global route)
   tns max -195905.05
   worst slack min 5.13
   tns min 0.00

Synthesis gave 407 cells fewer than run 25 (332,118 to 331,711), and the
size check counts 299,818 cells without buffers and ties (300,204) with
30,618 registers (30,605). The core is the same, 429.84 x 214.92 um.

The worst failing endpoint of each unit is given in the table below, from
``scripts/slack_by_unit.tcl`` on the placed database with placement
parasitics and on the routed one with global-route parasitics. Units
without a failing endpoint read met.

.. table:: Worst endpoints of a494c8b (run 25) and 3aed2de (run 26)

   ==========  ====================  ====================  =====================  =====================
   Unit        Run 25, placed        Run 26, placed        Run 25, global route   Run 26, global route
   ==========  ====================  ====================  =====================  =====================
   angle       -196.8, 695 failing   -269.4, 744 failing   -234.3, 868 failing    -274.1, 816 failing
   reffilt     -100.0, 405 failing   -129.3, 460 failing   -154.6, 589 failing    -188.7, 730 failing
   lanes       -62.8, 53 failing     -76.7, 51 failing     -126.4, 295 failing    -73.4, 245 failing
   dcsum       -172.7, 99 failing    -185.2, 75 failing    -119.1, 146 failing    -158.1, 117 failing
   seq         met                   met                   -98.1, 45 failing      -3.9, 2 failing
   refasm      -11.4, 2 failing      -10.8, 10 failing     -83.2, 44 failing      -66.5, 88 failing
   recon       -16.4, 4 failing      -66.0, 3 failing      -69.1, 124 failing     -64.7, 168 failing
   window      met                   met                   met                    -39.9, 10 failing
   predict     met                   met                   -14.0, 13 failing      met
   top         met                   met                   met                    met
   ==========  ====================  ====================  =====================  =====================

The placed worst slack is 73 ps worse than run 25's, on RTL whose angle
generator did not change. Its worst path starts at a bit of the picture
register in the sequencer (``u_seq.picture[34]``), whose output passes two
buffers and a NAND2 of 99.7 ps on long wires, 276.8 ps into the path, on
its way to the span select of the angle generator. The placement put that
register far from the unit it feeds. In run 25 the worst placed path, of
-196.8 ps, ended at another register of the angle generator (line3_q[18]).
The picture register holds still during a picture, but no multicycle path
or local copy was tried here. After global route the worst slack is 40 ps
worse than run 25's and the TNS 40 ns worse, with the angle generator and
span filter holding most of it. The sequencer's failure from
``desc_valid`` in run 25 is gone (its worst endpoint misses by 3.9 ps).
The sequencer's RTL is the same in both runs, so that miss came with the
placement.

Hold meets after global route by 5.1 ps, where run 25 missed by 8.7 ps on
four scan shift paths of the span filter. The insertion delay, 368.2 ps,
is 11.3 ps less than run 25's on the same core and still misses the
350 ps limit; the skew is 44.1 ps.

Not run: detailed route, the GDS and the full sign-off.
