.. ==================================================================
.. 23_placement_e5ff7bf.rst
.. Record of the placement of e5ff7bf
.. ==================================================================

==================================
Run 23: placement of e5ff7bf
==================================

The stages of e5ff7bf placed its RTL at four threads. Against run 22 it
registers the DC tree's DC values and plane slopes in four kept copies, one
for each group of four lanes. The place stage is still the one of run 22,
without the handshake placement of 233df85::

   305379  4.4E+04 cells
   worst slack max -254.48
   tns max -122373.09
   Design area 46896 um^2 55% utilization.

.. table:: Worst placed endpoints of 13620ca (run 22) and e5ff7bf

   ==========  ====================  ====================
   Unit        Run 22                Run 23
   ==========  ====================  ====================
   angle       -214.3, 666 failing   -254.5, 687 failing
   reffilt     -147.9, 442 failing   -171.8, 402 failing
   dcsum       -101.4, 25 failing    -190.0, 70 failing
   lanes       -107.7, 431 failing   -47.4, 37 failing
   top         -157.4 (recon_valid)  -110.7 (recon_valid)
   ==========  ====================  ====================

The copies took the lanes from 431 failing endpoints (summed slack
-18.1 ns) to 37 (-0.4 ns). The DC tree's own worst path, from a left
edge part through the DC total's adders into ``dc_third_sum_q``, lost
89 ps, and the angle generator and span filter lost 24 to 40 ps on
unchanged RTL. The TNS is 4.5 ns worse. Runs 20 to 23 show the same
units moving by up to 40 ps between placements of near netlists, so only
the lanes' change is read as a result of the copies.

The tree and global route ran on this placement with the same stages::

   [INFO RSZ-0032] Inserted 2651 hold buffers.
   worst slack max -225.86      (after the tree)
   worst slack min 7.94
   Total         13059368       4334160           33.19%             0 /  0 /  0
   grt: insertion 374.5 ps, earliest sink 314.0 ps, skew 60.5 ps
   worst slack max -267.59      (after global route)
   tns max -185901.81
   worst slack min 3.53

The insertion is 15 ps above run 22's on a core of the same size, so the
tree's figure also moves with the placement.

The place stage of 233df85 (handshake outputs beside their ports) then ran
on this run's stitched database in a fresh clone of 56d76cb, whose other
stages were this run's own, followed by the CI steps of the flow::

   place: recon_valid with place61417, u_recon.recon_valid_q$_SDFFE_PN0P_, ... beside its pin
   worst slack max -254.48
   tns max -122262.21
   check_flow: pass
   PASS  placement    2 of 2 items passed, 102 s
   PASS  exceptions   3 of 3 items passed, 295 s
   PASS  constrained  19 of 19 items passed, 295 s
   PASS  sdc          23 of 23 items passed, 296 s
   check_floorplan: pass
