.. ============================================================================
.. r01_first_route.rst
.. First detailed route: markers at two mirrored banks
.. ============================================================================

================================
r01: first detailed route
================================

The first full route of the four-lane netlist (45,472 cells at synthesis)
reached detailed routing with setup and hold met on the global routes, and
ended with 823 router markers. The router reported that they did not fall
after five rounds.

::

    Viol/Layer          M4     V4     M5     V5     M6
    Corner Spacing     101      0      1      0      1
    Cut Spacing          0      7      0      6      0
    eolKeepOut          94      0     26      0      8
    EOL                199      0     10      0      2
    Metal Spacing      337      0      4      0      1
    Short                0      0      3      0     22
      35 at ( 68.56 50.73 ) - ( 68.82 51.62 ): pins or wires hemmed in by
      obstructions or supply wires

Of the 823 markers, 816 stood at the pin edges of two mirrored (MY) sample
banks, lane 0's even bank (edge at x = 68.658 um) and lane 1's odd bank
(x = 101.726 um). The other two mirrored banks, at x = 200.796 and
233.864 um, had 9 and 0. The markers were read-data wires on M4 that ended
inside the pin, too close to the macro's M4 obstruction and its supply bars.

The routed wires showed the cause. At lane 2's even bank the via from M5
drops exactly at the pin edge, which lies on an M5 track
(200.796 = 0.012 + 4183 x 0.048). At lane 0 the edge lies between tracks, so
the router dropped the via 0.19 um outside and ran each wire along M4 into
the pin beside the supply bars. A trial on the same database moved lane 0's
and lane 1's banks by -6 and -2 nm, putting both pin edges on M5 tracks, and
the route ended with 3 markers, none at a pin edge. Shifts of +2 and +4 nm,
which left the edges off the tracks, kept 500 and 416 markers.

The floorplan now moves every macro's pin edge onto the nearest M5 track away
from the macro's back.

=====================  =========  ========
Figure                 r01        trial
=====================  =========  ========
router markers         823        3
markers at pin edges   816        0
=====================  =========  ========

The trial is not a layout of the flow: it moved the macros on the clock-tree
database without redoing the grid or the placement.
