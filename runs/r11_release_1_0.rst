.. ============================================================================
.. r11_release_1_0.rst
.. Release 1.0 from a clean clone
.. ============================================================================

==========================
r11: release 1.0
==========================

Run r11 is a single ``make release THREADS=8`` in a fresh clone of commit
73ef2c4, with ``build/`` linked to an empty folder. The one call rebuilt the
layout to GDS and the ECO, ran ``signoff run ... --release`` (every check,
with the record check against the ``runs/signoff.csv`` of r10), the
project's own checks, the layout reports, the hand-off views of the ECO
database and their read-back, and ended with exit 0 in 71 minutes. Its flow
inputs equal those of r10, and every sign-off figure came out the same.

Sign-off under the release bars
===============================

::

    PASS  slack        84 of 84 items passed
    PASS  record       21 of 21 items passed, 0 s
    figures: ... die_area_um2=21100 cell_area_um2=7651.3 power_mw=85.415
             setup_slack_ns=0.057854 hold_slack_ns=0.005457 timed_endpoints=94416
    SIGNOFF PASS delphinium_cdr: 29 passed; not applicable: frozen, antenna,
             rebuilt, levels, faults

Own checks
==========

::

    PASS  floorplan, chains, scan (8 passed), slvt 2.53 %, hold 2.18 %
    PASS  shift          scan_shift_sim: PASS (16 chains, longest 631)
    PASS  fourstate      PASS fourstate tck-stopped: control outputs known after every reset
    PASS  bist           PASS bist netlist: 12 macros clean in 3348 core_clk cycles (fourstate);
                         12 macros clean in 3348 core_clk cycles (twostate)
    PASS  ir             PASS ir_drop: 2.698 % at 1.25 x power (limit 3 %)
    own checks: 9 passed, 0 failed

The layout reports (``scan_en`` arrival, stage slack, the path reports) gave
the figures of the r10 record line for line.

Read-back of the hand-off views
===============================

``make readback`` read the hand-off netlist, the kit's Liberty of each
corner with the macros', the hand-off SPEF and each mode's hand-off SDC in a
fresh timer session, one mode and corner a session. Every mode had no
unconstrained endpoint; two reset-synchronizer endpoints per functional mode
are bounded by a path delay only, as the constraints intend. Slack in ps,
read-back against sign-off:

=======  =======  ==============  ==========  =========  ==========
Mode     Corner   Setup           Difference  Hold       Difference
=======  =======  ==============  ==========  =========  ==========
func     SS       57.854          0.000       9.148      -0.054
func     FF       284.326         +0.110      5.185      -0.272
func     TT       217.747         -1.212      7.072      -0.828
shift    SS       3,418.089       -1.328      9.148      -0.054
shift    FF       4,124.532       -0.111      5.185      -0.272
shift    TT       3,890.164       -1.213      7.072      -0.828
=======  =======  ==============  ==========  =========  ==========

Capture and bist read the same figures as func. The remaining difference
comes from the hand-off SDC naming one reference register per mode, where
sign-off picks one per corner; the tolerance is 2 ps.

The trial top (``flow/trial_top.tcl``) placed the block from its abstract
and timed it from its Liberty at SS, TT and FF: 533 signal pins, 272 on M5
at the north edge, 130 on M5 at the south edge and 131 on M4 at the west
edge, each with an arc or a check in the model but ``ahb_htrans[0]``, which
the block does not read.

Not checked
===========

The trial top places one R0 copy and does not time the top against the
port budgets. The hand-off SDCs name reference registers inside the block,
so they serve the block's netlist, not its timing model. The timing models
are written without case analysis, so that one model serves every mode, and
are pessimistic for func on ``core_rst_n`` and ``scan_en``.
