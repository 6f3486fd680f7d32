.. ==================================================================
.. 16_global_route_0349868.rst
.. Record of the tree and global route of the run 15 placement
.. ==================================================================

===============================================
Run 16: tree and global route of run 15
===============================================

The clock-tree and global-route stages of 8873de3 ran on the second
placement of run 15 (RTL of 0349868, timing-driven placement, turned banks,
channel blockages), at four threads, 15 and 10 minutes. The tree's balance
rounds and its repair::

   cts: balance round 3, target 388.8 ps, earliest tap 382.3 ps, 0 buffers added
   [INFO RSZ-0032] Inserted 2737 hold buffers.
   worst slack max -297.85
   tns max -261774.17
   worst slack min 7.00

and the clock-tree check on the tree's database::

   sinks        26373 flip-flops, 16 macro clock pins
   earliest       354.4 ps  u_linebuf.g_bank[0].u_bank.u_ram/clk
   latest         410.0 ps  u_edge.corner_store[111][5]$_DFFE_PP_/CLK
   FAIL insertion delay 410.0 ps exceeds 350 ps
   check_clock_tree: insertion 410.0 ps, skew 55.5 ps, fail

The global route converged without overflow::

   Total         13203903       4301330           32.58%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:05:11
   worst slack max -252.16
   tns max -325383.25
   worst slack min 2.92

.. table:: Runs 11 and 16 at the tree and global route

   ==============================  ==================  ==================
   Figure                          Run 11 (8a328c0)    Run 16 (0349868)
   ==============================  ==================  ==================
   Core, um                        394.2 x 197.1       415.8 x 207.9
   Insertion, slow corner          424.5 ps            410.0 ps
   Skew                            50.2 ps             55.5 ps
   Worst setup after the tree      --                  -298 ps
   Hold after the tree             +7 ps               +7.0 ps
   Hold buffers                    --                  2,737
   Overflow                        0                   0
   Worst setup after global route  -1,073 ps           -252 ps
   TNS after global route          -2,926 ns           -325 ns
   Hold after global route         -11 ps              +2.9 ps
   ==============================  ==================  ==================

The turned banks now clock first (354.4 ps), and the latest sink is an
edge-store flip-flop at the far end of its tap. The insertion is 20 ps over
run 14's on a core 6% longer on each side, in line with the 0.44 to
0.6 ps a micron of run 14; the limit stays missed by 60 ps. Slack after the
global route is 46 ps better than after the tree. No detailed route was
started.
