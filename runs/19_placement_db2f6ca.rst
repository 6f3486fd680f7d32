.. ==================================================================
.. 19_placement_db2f6ca.rst
.. Record of the placement, tree and global route of db2f6ca
.. ==================================================================

===================================================
Run 19: placement, tree and global route of db2f6ca
===================================================

The project's stages placed db2f6ca (the nine reset copies each a register
of their own, the residual ready registered from the queue count) at four
threads in 59 minutes, synthesis included. The tree and global route then
ran with the stages of 2c23003 (run 18) in 18 minutes::

   315087 4.53E+04 cells
   worst slack max -386.17
   tns max -138004.86
   Design area 48874 um^2 56% utilization.

   [INFO RSZ-0032] Inserted 2663 hold buffers.
   worst slack max -268.89      (after the tree)
   Total         13428135       4341431           32.33%             0 /  0 /  0
   worst slack max -307.58      (after global route)
   tns max -225262.77
   worst slack min 2.23

The worst placed endpoints by unit, with the count of failing endpoints
and their summed slack, in ps:

.. table:: Worst placed endpoints of db2f6ca by unit

   ==========  ===========  ==========  ============
   Unit        Worst slack  Endpoints   Summed slack
   ==========  ===========  ==========  ============
   reffilt     -386.2       534         -31,263
   angle       -247.8       678         -95,554
   dcsum       -160.9       48          -3,275
   top         -103.9       1           -104
   lanes       -75.1        311         -7,809
   ==========  ===========  ==========  ============

Every other unit had positive slack. The port ``recon_valid`` went from
-63.7 ps (run 17) to -103.9 ps: its register sits inside the
reconstruction unit, with three internal loads, and reaches the east port
through 250 ps of buffered wire, so the separate reset copies did not help
it. After global route the insertion delay read 369.6 ps on the global
route's parasitics (``grt/latency.rpt``) and 391.2 ps in the project's
clock check, which estimates the clock wires on M5. No detailed route was
started.
