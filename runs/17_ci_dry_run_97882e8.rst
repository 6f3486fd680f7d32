.. ==================================================================
.. 17_ci_dry_run_97882e8.rst
.. Record of the integration run of 97882e8
.. ==================================================================

============================================
Run 17: integration run of 97882e8
============================================

``.ci/run`` ran with ``CI=true`` and an empty home folder on a fresh clone
of 8873de3. It synthesized the RTL (58605ea, every unit change of the
session) in about 20 minutes and then stopped in the macro stage::

   [ERROR MPL-0041] Couldn't place u_linebuf.g_bank\[4\].u_bank.u_ram. Found overlap with other macros: u_linebuf.g_bank\[3\].u_bank.u_ram.

The larger outline put the start of the line-buffer band half a database
unit off the grid, and the turned banks then rounded into each other by one
unit. 97882e8 rounds each band's start to a database unit. The same clone
was brought to 97882e8 and ``.ci/run`` ran again; the content stamps kept
the synthesis, whose inputs had not changed, and every later step ran anew
in 44 minutes. A clean run would take about 65 minutes::

   314284 4.52E+04 cells
   worst slack max -370.08
   tns max -140661.80
   utilization   55.87 %   (48930 of 87571 um2)
   core         418.500 x 209.250 um, 2.0000:1
   check_floorplan: pass
   PASS  placement    2 of 2 items passed, 32 s
   PASS  exceptions   3 of 3 items passed, 200 s
   PASS  constrained  19 of 19 items passed, 201 s
   PASS  sdc          23 of 23 items passed, 201 s
   PASS  bench        15 of 15 items passed, 123 s
   PASS  coverage     3 of 3 items passed, 232 s
   OPEN  mutants      1 of 2 items passed, 712 s
   4 passed, 0 failed

The bench kept the loop at 9 cycles and 1.778 samples a cycle. Mutants
caught fell from 24 to 23 of 30 (76.7%) over all modules and stood at 17
of 20 in control logic. The survivors are in the APB bridge (the abandon
flag), the sequencer's residual count, a clock gate's test pin, the
reference assembly (five, in its flag and slot planning) and the DC tree's
left differences; they have not been traced this time.

The worst endpoints by unit, in ps: span filter -370.1 (a row register fed
from the angle generator's ``s1_row_first`` through 34 cells), angle
generator -221.7, DC tree -220.3, reconstruction's ``resid_ready`` -131.1,
lanes -115.8, ``recon_valid`` -63.7. The reference assembly, prediction
output, coarse window, edge stores, sequencer and line buffer have positive
slack; the coarse window went from -433 ps (run 15, 9ee731e) to +44.7 ps
with its shift copies. Against run 15's second placement the worst slack
is 140 ps lower and the TNS 47 ns better; the two netlists differ by the
shift copies and the lane and angle changes, and the span filter's row
path had been -202.6 ps there, so part of the difference is the placement's
own spread.

The clock-tree and global-route stages then ran on the same placement in
the same clone (four threads, 19 minutes for both)::

   [INFO RSZ-0032] Inserted 2805 hold buffers.
   worst slack max -257.59
   worst slack min 4.03
   check_clock_tree: insertion 412.0 ps, skew 56.3 ps, fail
   Total         13380547       4330227           32.36%             0 /  0 /  0
   worst slack max -275.55
   tns max -240433.52
   worst slack min 2.69

The setup repair of the tree stage took the worst slack from -370 to -258 ps,
the global route converged without overflow, and the insertion of 412.0 ps
(latest sink a register-file flip-flop, earliest the turned bank 0 at
355.7 ps) stays 62 ps over the limit.
