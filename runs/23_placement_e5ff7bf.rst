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
