.. ==================================================================
.. 13_abc_area_5c5c1a4.rst
.. Record of the ABC area script trial on the run 12 RTL
.. ==================================================================

=============================================
Run 13: ABC area script on the run 12 RTL
=============================================

The block was first placed again on a new machine from 31eef7d, whose RTL
is that of run 12. It gave the same figures to the last digit (269,805
cells, -931.65 ps, TNS -1,733,838 ps, 43,278 um2), so the flow repeats
exactly at four threads.

The closing notes of the sign-off tool report that on ASAP7 blocks of
20,000 cells and more the ABC area script, which maps for delay, met a
tighter clock than the default script. The same RTL was synthesized and
placed with ``ABC_AREA=1`` (5c5c1a4, whose RTL is again that of run 12)::

   284045 3.94E+04 cells
   worst slack max -1327.22
   tns max -2562853.25
   Design area 43084 um^2 56% utilization.

.. table:: Default and area ABC scripts on the same RTL

   ============================  ================  ================
   Figure                        Default script    ``ABC_AREA=1``
   ============================  ================  ================
   Synthesized cells             269,805           284,045
   Flip-flops                    21,652            22,808
   SLVT share of cells           15.1%             11.2%
   Placed area, um2              43,278            43,084
   Worst setup slack             -932 ps           -1,327 ps
   Total negative slack          -1,734 ns         -2,563 ns
   ============================  ================  ================

The area script lost 395 ps of worst slack and half as much again of TNS,
with fewer SLVT cells on the long paths, so the flow keeps the default
script. The trial changed no committed file.
