.. ==================================================================
.. 25_placement_a494c8b.rst
.. Record of the placement, tree and global route of a494c8b
.. ==================================================================

===================================================
Run 25: placement, tree and global route of a494c8b
===================================================

The stages of a494c8b ran from synthesis to global route at four threads,
with ``make grt`` in a fresh worktree, in 1 hour 32 minutes. Against run
24 the RTL holds the residual intake of issue 13 fault 3: the sequencer's
block queue of 16 decoded blocks with a third head for the residual
shapes, the residual store as one ring of 64 places in the transpose
macros with 16 tile records, a queue of 16 residual shapes, and a fifth
place in the queue of ready residual beats. The flow is unchanged::

   332118 4.74E+04 cells
   worst slack max -196.79      (placed)
   tns max -88486.65
   Design area 50201 um^2 54% utilization.
   [INFO RSZ-0032] Inserted 2809 hold buffers.
   worst slack max -188.90      (after the tree)
   worst slack min 3.49
   Total         14145564       4519624           31.95%             0 /  0 /  0
   grt: insertion 379.5 ps, earliest sink 325.4 ps, skew 54.1 ps
   worst slack max -234.33      (after global route)
   tns max -155853.30
   worst slack min -8.67
   tns min -20.49

The flow sizes the core from the synthesized area, so the core grew to
429.84 x 214.92 um (die 434.16 x 217.08 um). Run 24's core was 419.58 x
209.79 um; the README's outline row gave 413.1 x 206.55 um for it, which
is the core of run 22.

Synthesis grew by 16,244 cells (315,874 to 332,118), and the size check
counts 300,204 cells without buffers and ties (286,151 in run 24) with
30,605 registers (27,735). The 12 added entries of the block queue hold
2,064 of the 2,870 added registers, and their three head selects most of
the added logic.

The worst failing endpoint of each unit is given in the table below, from
the placed database with placement parasitics and from the routed one with
global-route parasitics (``scripts/slack_by_unit.tcl``). Until this run
the script was kept outside the repository and read the constraints
without the built tree, so at global route its port budgets were taken
from an ideal clock: output ports read about 350 ps worse than the flow's
and input ports better. The ``scan_out`` failures of run 24's record (up
to 197 ps after global route) were that error; with the tree's budgets
``scan_out[14]`` meets by 167 ps in run 25. The global-route columns below
are taken with the committed script, on run 25 and again on run 24's
database; on run 25 its worst slack and TNS equal the flow's. The
registers of ``u_predict`` itself, its output queue, show as predict.

.. table:: Worst endpoints of 3a8d79d (run 24) and a494c8b (run 25)

   ==========  ====================  ====================  =====================  =====================
   Unit        Run 24, placed        Run 25, placed        Run 24, global route   Run 25, global route
   ==========  ====================  ====================  =====================  =====================
   angle       -225.7, 615 failing   -196.8, 695 failing   -265.9, 763 failing    -234.3, 868 failing
   reffilt     -153.3, 417 failing   -100.0, 405 failing   -214.1, 604 failing    -154.6, 589 failing
   lanes       -4.9, 3 failing       -62.8, 53 failing     -49.9, 188 failing     -126.4, 295 failing
   dcsum       -217.3, 114 failing   -172.7, 99 failing    -181.6, 173 failing    -119.1, 146 failing
   seq         met                   met                   met                    -98.1, 45 failing
   refasm      -17.2, 33 failing     -11.4, 2 failing      -71.3, 316 failing     -83.2, 44 failing
   recon       -54.5 (cmd_ready)     -16.4, 4 failing      -63.1, 66 failing      -69.1, 124 failing
   predict     met                   met                   -1.9, 3 failing        -14.0, 13 failing
   top         met                   met                   met                    met
   ==========  ====================  ====================  =====================  =====================

The placed worst slack is 29 ps better than run 24's on RTL whose worst
units did not change. As between near netlists before, the angle
generator, span filter and DC tree moved by 29 to 53 ps and the lanes by
58 ps the other way, which is not read as a result of the change. After
global route the worst slack is 32 ps better than run 24's and the TNS
16 ns better. The sequencer, which met timing in run 24, fails after
global route from ``desc_valid``: its input budget of 450 ps after the
mean clock arrival leaves the load of the descriptor port register 98 ps
short, on a register clocked 46 ps before that mean. The port register's
RTL is unchanged, and the larger block queue beside it in the intake
region is the likely cause, which was not checked. The reconstruction's
worst path runs from a read pointer of the ready queue, now of five
places, to a capture register.

After global route four hold paths miss by up to 8.7 ps (20.5 ps in all),
all of them scan shift paths from one span register of the reference
filter to the next one's scan input. Run 24 met hold after global route by
3.0 ps. No repair was run on them.

The insertion delay, 379.5 ps, is 5.6 ps more than run 24's on the larger
core and still misses the 350 ps limit; the skew is 54.1 ps.

Not run: detailed route, the GDS and the full sign-off.
