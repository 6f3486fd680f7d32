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

The sign-off command's crossings and structure checks were tried on this
placed database, with a copy of the configuration whose ``odb`` named it
(not committed). Without entries, structure listed five unread APB inputs
and crossings 97 unlisted crossings. With the ``[[crossing]]`` and
``[[allow]]`` entries now in ``signoff/ipred.toml``::

   PASS  structure    7 of 7 items passed, 66 s
   FAIL  crossings    5 of 6 items passed, 203 s
           fail reset/presetn: rst_n to u_core_reset.stage1: stage 1 of 2 (u_core_reset.stage1) must
           feed one flip-flop of its own clock and nothing else, and feeds
           u_core_reset.g_copy[0].stage2, u_core_reset.g_copy[1].stage2, u_core_reset.g_copy[2].stage2 and 6 more

The nine second-stage copies of the core reset synchronizer became nine
flip-flops in db2f6ca (synthesis had kept one before), and the scheme
allows one. Building the copies as a third stage would add a cycle to the
reset release, which the interface specification gives as two ``clk``
cycles, so the change is left open (``signoff/pending``,
``core_reset_crossing``).
