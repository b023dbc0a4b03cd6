.. ============================================================================
.. r02_macro_backs.rst
.. Second route: pin edges on tracks, RAM backs too close
.. ============================================================================

==================================
r02: pin edges on M5 tracks
==================================

With every pin edge on an M5 track the route ended with one marker:

::

    violation type: Metal Spacing
        srcs: inst:u_lane\[1\].u_lane.u_coef.u_ram.u_macro
              inst:u_lane\[2\].u_lane.u_coef.u_ram.u_macro
        bbox = (159.3880, 45.0720) - (159.4520, 66.6720) on Layer M4

Lanes 1 and 2 meet back to back at their coefficient RAMs. Snapping moved
the two RAMs apart by 64 nm, which is less than the M4 spacing between their
obstructions. Before the snap they abutted, which the rules allow.

The snap now moves each pin edge at least 0.1 um away from the macro's back
before it takes the next track, so back-to-back macros part by 0.2 to
0.3 um. The macros' keep-outs cover the gap, so no row sliver is left.

=====================  =========  =========
Figure                 r01        r02
=====================  =========  =========
router markers         823        1
setup WNS, func SS     +87 ps     +87 ps
hold WNS, FF           +5 ps      +5 ps
=====================  =========  =========

The setup and hold figures are those of the router's own timing after the
repair on global routes, with estimated parasitics.
