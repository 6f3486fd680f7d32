.. ==================================================================
.. 21_placement_6f9e971.rst
.. Record of the placement of 6f9e971
.. ==================================================================

==================================
Run 21: placement of 6f9e971
==================================

The stages of 6f9e971 placed its RTL at four threads in 52 minutes,
synthesis included. Against run 20 it holds the span filter's ramp origin
folded into each side's offset, its rounding carried in empty low bits,
its unrounded sums taken from the kernel adders and its second and third
sample copies built only where they are read, and the angle generator's
corner rules, take and lead sums reworked::

   305148  4.4E+04 cells
   worst slack max -223.61
   tns max -125349.01
   Design area 47063 um^2 55% utilization.

.. table:: Worst placed endpoints of 6f9e971 by unit

   ==========  ===========  ==========  ============
   Unit        Worst slack  Endpoints   Summed slack
   ==========  ===========  ==========  ============
   angle       -223.6       688         -83,566
   lanes       -144.4       561         -30,865
   reffilt     -121.9       272         -9,390
   dcsum       -97.4        24          -1,428
   top         -75.2        1           -75
   refasm      -13.3        2           -25
   ==========  ===========  ==========  ============

The angle generator keeps most of the failing endpoints: a merged
flip-flop with fanout 9 and 19 through a decode of about 36 cells into
``row_l_q``. The lanes' worst path starts at the DC tree's ``plane_c_q``,
whose bits drive nine partial-product rows in each of the 16 lanes, and
takes 154 ps on one inverter of that fanout. e5ff7bf registers the DC
values and plane slopes once for each group of four lanes. The span
filter's worst path moved to its H.264 span. No tree was built on this
placement.
