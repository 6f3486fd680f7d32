.. ==================================================================
.. 28_placement_cd347ee.rst
.. Record of the placement, tree and global route of cd347ee
.. ==================================================================

=====================================================
Run 28: placement, tree and global route of cd347ee
=====================================================

The stages of cd347ee ran from synthesis to global route at four threads
with ``make grt`` in a fresh worktree: synthesis and placement in about
42 minutes, the tree stage in 23 and the global-route stage in 30. The
RTL holds one change against run 27: the angle generator decodes from a
local copy of the picture settings, one cycle behind the sequencer's
register, with a simulation assertion that the two agree whenever a
block is offered (all 12 bench runs pass; the assertion fires at 120 ns
of the h264 run when the copy loads only in reset). The flow is run 27's
with the second hold round of the global-route stage (f03837b)::

   331058 4.73E+04 cells
   worst slack max -219.19      (placed)
   tns max -103420.48
   Design area 50571 um^2 55% utilization.
   [INFO RSZ-0032] Inserted 2657 hold buffers.
   worst slack max -161.56      (after the tree)
   tns max -103724.37
   worst slack min 8.62
   global route: 1,976 failing endpoints at -196.0 ps, -175.7 ps after
   its setup repair, 4 hold endpoints repaired after the reroute
   grt: insertion 371.5 ps, earliest sink 322.8 ps, skew 48.7 ps
   worst slack max -185.41      (after global route)
   tns max -133169.12
   worst slack min 5.17
   tns min 0.00

Synthesis gave 653 cells fewer than run 26 (331,711 to 331,058); the size
check counts 299,162 cells without buffers and ties (299,818) with 30,608
registers. The core is the same, 429.84 x 214.92 um. No overflow before
or after the repair's reroutes.

Against run 26's placement the worst slack gained 50 ps, and the sequencer's
picture register no longer starts the worst paths. The placed worst
endpoints are now in the DC sum tree (-219.2 ps, from
``top_part_q[0][92]`` to ``dc_third_sum_q[16]``) and the lane tap paths
of the angle generator (-206.1 ps into ``s2_offset1``).

.. table:: Worst endpoints of run 28, from ``scripts/slack_by_unit.tcl``

   ==========  ====================  =====================
   Unit        Placed                Global route
   ==========  ====================  =====================
   angle       -206.1, 690 failing   -185.4, 765 failing
   dcsum       -219.2, 101 failing   -151.3, 109 failing
   reffilt     -157.2, 380 failing   -147.8, 603 failing
   lanes       -31.3, 39 failing     -68.4, 298 failing
   refasm      -4.8, 4 failing       -53.4, 50 failing
   recon       -9.9, 14 failing      -58.2, 129 failing
   seq         met                   -44.0, 7 failing
   window      met                   -22.3, 1 failing
   predict     met                   -3.6, 1 failing
   ==========  ====================  =====================

After global route the worst path runs from a flip-flop that synthesis
left unnamed (``_605998_``, through a BUFx6f of fanout 14) into the lead
beat registers of the angle generator (``line1_q``, ``row_l_q``,
``value_l_q``), as in run 27. The global-route stage's setup repair
gained 20 ps and the reroute of the moved cells' nets gave 10 ps back;
the worst slack after global route is 8 ps worse than run 27's although
the placement and the tree were better by 50 and 23 ps. Hold met after
the second round (+5.2 ps), and the insertion delay, 371.5 ps, still
misses the 350 ps limit.

Against run 26 on the same machine, the worst slack after global route
moved from -274.1 ps to -185.4 ps and the TNS from -192.6 ns to
-133.2 ns. The remaining paths are logic depth, about 30 cells a cycle
in the angle generator, the span filter and the DC sum tree, and no
repair setting read here closes them.

Not run: detailed route, the GDS and the full sign-off.
