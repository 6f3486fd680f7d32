.. ==================================================================
.. runs.rst
.. Table of the implementation runs of ipred
.. ==================================================================

====
Runs
====

Every run that decided something is listed below, with a record of its own
where it changed the design or the flow. Slack figures are at the slow corner
(SS, 0.63 V, 100 C) with 5% derates and 30 ps setup uncertainty, from the
placement parasitics of the flow's own timer unless the row says otherwise.
A dash marks a figure that the run did not reach.

.. table:: Run table

   ====  ===============================  ==============  ===========  ===========  ==========  ========  =====  =============================
   Run   Source                           Stage reached   WNS (ps)     TNS (ns)     Hold (ps)   Overflow  DRC    Area (um2)
   ====  ===============================  ==============  ===========  ===========  ==========  ========  =====  =============================
   1     112e0e8 and the first            Synthesis       --           --           --          --        --     41,895 cells, 7,490 macros
         prediction datapath (fab69bd)
   2     as run 1                         Detailed        -3,843       -20,892      --          --        --     43,466 cells after scan swap
                                          placement
   3     6965bc5                          Bench and       --           --           --          --        --     --
                                          mutants
   4     2b007c3                          Synthesis       --           --           --          --        --     36,901 cells, 7,490 macros
   5     8e61e8e                          Detailed        -3,278       -6,355       --          --        --     37,117 cells, 48,480 placed
                                          placement
   6     1519bf4, clean clone             Detailed        -2,441       -7,677       --          --        --     38,971 cells, 50,606 placed
                                          placement
   7     8d3ab9a                          Detailed        -2,015       -4,868       --          --        --     37,440 cells, 49,058 placed
                                          placement
   8     a745ae6                          Detailed        -2,313       -4,719       --          --        --     32,232 cells, 43,475 placed
                                          placement
   9     8a328c0                          Detailed        -1,129       -2,386       --          --        --     32,701 cells, 43,889 placed
                                          placement
   10    ab0ae24 (as run 6), stages       Global route,   -2,221       -7,781       +6 tree     418       --     51,658 after the tree
         of 78f7ddc                       not converged   after tree   after tree   -18 route   edges
   11    8a328c0 (as run 9), stages       Global route    -1,073       -2,926       +7 tree     0         --     44,862 after the tree
         of 84d0fff                                       after route  after route  -11 route
   12    84d0fff, clean clone             Detailed        -932         -1,734       --          --        --     32,143 cells, 43,278 placed
                                          placement
   13    5c5c1a4 (RTL of run 12),         Detailed        -1,327       -2,563       --          --        --     31,863 cells, 43,084 placed
         ABC area script                  placement
   14    31eef7d placement, tree          Clock tree      -890         -1,906       +7 tree     --        --     43,833 after the tree
         of 5f49964                                       after tree   after tree
   15    9ee731e, plain stages            Detailed        -789         -1,164       --          --        --     34,786 cells, 46,228 placed
                                          placement
   15    0349868, stages of 8873de3       Detailed        -230         -188         --          --        --     37,073 cells, 48,571 placed
                                          placement
   16    as run 15 (0349868), stages      Global route    -252         -325         +7 tree     0         --     49,206 after the tree
         of 8873de3                                       after route  after route  +3 route
   17    97882e8, CI on a fresh clone     Detailed        -370         -141         --          --        --     37,704 cells, 48,930 placed
                                          placement
   17    97882e8, tree and global route   Global route    -276         -240         +4 tree     0         --     --
         on the run 17 placement                          after route  after route  +3 route
   18    run 17 placement, stages of      Global route    -268         -235         +8 tree     0         --     --
         2c23003 (tree on M6 and M7)                      after route  after route  -1 route
   19    db2f6ca                          Detailed        -386         -138         --          --        --     45,273 cells, 48,874 placed
                                          placement
   19    db2f6ca, stages of 2c23003       Global route    -308         -225         +8 tree     0         --     --
                                                          after route  after route  +2 route
   20    834cd9d                          Detailed        -252         -130         --          --        --     44,960 cells, 48,429 placed
                                          placement
   21    6f9e971                          Detailed        -224         -125         --          --        --     47,063 placed
                                          placement
   22    13620ca                          Detailed        -214         -118         --          --        --     43,960 cells, 46,947 placed
                                          placement
   22    13620ca, stages of 1fca5c3       Global route    -260         -194         +7 tree     0         --     --
                                                          after route  after route  +4 route
   23    e5ff7bf                          Detailed        -254         -122         --          --        --     44,024 cells, 46,896 placed
                                          placement
   23    e5ff7bf, stages of 1fca5c3       Global route    -268         -186         +8 tree     0         --     --
                                                          after route  after route  +4 route
   24    3a8d79d                          Detailed        -226         -103         --          --        --     45,326 cells, 48,405 placed
                                          placement
   24    3a8d79d                          Global route    -266         -172         +9 tree     0         --     --
                                                          after route  after route  +3 route
   25    a494c8b                          Detailed        -197         -88          --          --        --     47,445 cells, 50,201 placed
                                          placement
   25    a494c8b                          Global route    -234         -156         +3 tree     0         --     --
                                                          after route  after route  -9 route
   26    3aed2de                          Detailed        -269         -137         --          --        --     47,403 cells, 50,682 placed
                                          placement
   26    3aed2de                          Global route    -274         -196         +8 tree     0         --     --
                                                          after route  after route  +5 route
   27    d59871f (RTL of 453f09e),        Global route    -177         -127         +8 tree     0         --     --
         repair of every failing                          after route  after route  -9 route
         endpoint
   28    cd347ee                          Detailed        -219         -103         --          --        --     47,323 cells, 50,571 placed
                                          placement
   28    cd347ee and f03837b              Global route    -185         -133         +9 tree     0         --     --
                                                          after route  after route  +5 route
   ====  ===============================  ==============  ===========  ===========  ==========  ========  =====  =============================

The records are ``01_first_synthesis.rst``, ``02_first_placement.rst``,
``03_bench_and_mutants.rst``, ``04_second_synthesis.rst``,
``05_placement_8e61e8e.rst``, ``06_ci_dry_run.rst``,
``07_placement_f086732.rst``, ``08_placement_a745ae6.rst``,
``09_placement_8a328c0.rst``, ``10_clock_tree_ab0ae24.rst``,
``11_global_route_8a328c0.rst``, ``12_ci_dry_run_84d0fff.rst``,
``13_abc_area_5c5c1a4.rst``, ``14_clock_tree_31eef7d.rst``,
``15_placement_0349868.rst``, ``16_global_route_0349868.rst``,
``17_ci_dry_run_97882e8.rst``, ``18_clock_tree_layers.rst``,
``19_placement_db2f6ca.rst``, ``20_placement_834cd9d.rst``,
``21_placement_6f9e971.rst``, ``22_placement_13620ca.rst``,
``23_placement_e5ff7bf.rst``, ``24_placement_3a8d79d.rst``,
``25_placement_a494c8b.rst``, ``26_placement_3aed2de.rst``,
``27_repair_453f09e.rst`` and ``28_placement_cd347ee.rst``. Run 3 is the
first in which every bench run passes (loop 8 cycles, 2.0 samples a cycle on
dependent 4x4 chains) and mutants were drawn (21 of 30 and 16 of 20 caught).
