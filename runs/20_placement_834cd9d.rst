.. ==================================================================
.. 20_placement_834cd9d.rst
.. Record of the placement of 834cd9d
.. ==================================================================

==================================
Run 20: placement of 834cd9d
==================================

The stages of 834cd9d placed its RTL at four threads in 55 minutes,
synthesis included. It holds the strong-smoothing ramp of the span filter
from prepared slope multiples and a registered row decode, the side steps
of the angle generator picked from registers, 31 carry-save rows in each
lane instead of 35, and the DC tree's plane differences picked after their
adders::

   314073  4.5E+04 cells
   worst slack max -251.83
   tns max -130372.40
   Design area 48429 um^2 56% utilization.

.. table:: Worst placed endpoints of 834cd9d by unit

   ==========  ===========  ==========  ============
   Unit        Worst slack  Endpoints   Summed slack
   ==========  ===========  ==========  ============
   angle       -251.8       690         -89,006
   reffilt     -166.7       571         -31,009
   dcsum       -149.6       29          -2,035
   predict     -139.0       9           -796
   top         -118.8       1           -119
   refasm      -109.4       32          -2,350
   recon       -54.6        69          -3,036
   lanes       -42.7        150         -2,021
   ==========  ===========  ==========  ============

The span filter's row path (-386 ps in run 19) is gone, and the angle
generator now holds the worst path and most of the failing endpoints: a
merged flip-flop with fanout 6 through a 36-cell decode into
``row_l_q``. The prediction top's ``beat_constant_q`` (-139 ps) took the
rounding adder of the lanes' change. The reference assembly's
``above_static_ok`` went from +10.8 ps to -109.4 ps on an unchanged unit,
which is the placement's spread. No tree was built on this placement.
