.. ==================================================================
.. 22_placement_13620ca.rst
.. Record of the placement, tree and global route of 13620ca
.. ==================================================================

===================================================
Run 22: placement, tree and global route of 13620ca
===================================================

The stages placed 13620ca at four threads in 55 minutes, synthesis
included, and built the tree and global route with the stages of 1fca5c3
(the tree on M6 and M7 of run 18) in 11 more. Against run 21 it adds the
reconstruction's valid registered twice, a copy for the east port and one
for the local flags::

   304859  4.4E+04 cells
   worst slack max -214.35
   tns max -117874.32
   Design area 46947 um^2 55% utilization.
   core                      413.100 x 206.550 um

.. table:: Worst placed endpoints of 13620ca by unit

   ==========  ===========  ==========  ============
   Unit        Worst slack  Endpoints   Summed slack
   ==========  ===========  ==========  ============
   angle       -214.3       666         -78,809
   top         -157.4       1           -157
   reffilt     -147.9       442         -19,188
   lanes       -107.7       431         -18,064
   dcsum       -101.4       25          -1,655
   ==========  ===========  ==========  ============

The port copy of the valid did not help: global placement left it, and the
gate that forces ``recon_valid`` low from reset, in the middle of the die
between their inputs, so the path crossed about 250 um of buffered wire to
the east port. 233df85 moves each handshake output's gate, and the cells
that reach it over nets of at most two loads (its register, buffers and
the reset copy), beside the port before repair. Run by hand on this run's
stitched database, that place stage gave::

   PORT desc_ready         194.6    (192.5 before)
   PORT resid_ready        183.1    (51.7 before)
   PORT recon_valid        180.7    (-157.4 before)
   worst slack max -214.35

The tree and the global route then ran on this run's own placement, not on
the one of 233df85::

   cts: 1134 leaf buffers under 145 mid buffers, 21 tap buffers added
   [INFO RSZ-0032] Inserted 2802 hold buffers.
   worst slack max -218.23      (after the tree)
   worst slack min 6.70
   Total         13030608       4247483           32.60%             0 /  0 /  0
   grt: insertion 359.3 ps, earliest sink 316.9 ps, skew 42.4 ps
   worst slack max -260.42      (after global route)
   tns max -194037.41
   worst slack min 3.58

The insertion after global route is 9.3 ps over the limit on this core,
which is 1.3% narrower than run 17's. The SLVT share after global route is
6.25% of 310,292 cells. The size check on this netlist counts 275,780
cells, buffers and ties aside, against 147,000. No detailed route was
started.
