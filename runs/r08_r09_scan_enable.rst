.. ============================================================================
.. r08_r09_scan_enable.rst
.. Scan enable timed in the shift mode
.. ============================================================================

=========================================
r08 and r09: scan enable timed in shift
=========================================

Up to r07 the shift mode held ``scan_en`` at 1 by case analysis and the other
modes held it at 0, so the net from the port to every SE pin and clock-gate
test enable had no timing check in any mode. The slew misses of r06 and the
ECO that resized its tree were symptoms of that. From r08 the shift mode
leaves ``scan_en`` free, with the port budget of every shift input (5 ns of
the 10 ns period), so the flow's repair sizes the tree and sign-off times
it. The capture cycle at the shift clock, with all three clocks from one
source, is timed in the same mode, across domains too. ``scan_mode`` stays
constant in every mode, since it is static for a whole test.

r08: the TAP's falling-edge TDO flop
====================================

Run r08 stopped after global routing, as the route stage does when setup
is worse than -50 ps::

    max_delay/setup group jtag_tck
    u_tap.tdo_q$_DFF_NP0_/D (DFFASRHQNx1_ASAP7_75t_SL) 5084.08 5385.24 -301.16 (VIOLATED)
    ERROR: setup -298.749 ps or hold 7.243 ps is past -50 / -10 ps; no detailed route

The same constraints on r07's database gave -1.333 ns at SS in sign-off
(its tree was unbuffered there). ``u_tap.tdo_q`` takes data on the falling
edge of ``jtag_tck``, 5 ns after the rising edge, and its scan multiplexer
selects with ``scan_en``. The port budget lets ``scan_en`` settle as late as
that falling edge, so no tree can meet it. The tester changes ``scan_en``
only in a cycle in which it pulses no clock, so the first fall to see a
change is that of the next cycle. ``shift.sdc`` now states that with a
multicycle of two from ``scan_en`` to the falling edge of ``jtag_tck`` (one
endpoint), and the test notes in ``doc/integration.rst`` give the rule.

r09: the whole sign-off on the new constraints
==============================================

Run r09 was the flow to the ECO with the multicycle, in ``build/flow``. Its
flow scripts and constraints were those of commit 027084c, and its ECO
script that of 484055b, but the working tree also held early versions of the
port-budget refresh and of the macro models' fault plusargs, committed later
in other forms, so r09 is not a build of one commit.
Sign-off (``signoff run`` without ``--record``) passed 28 checks and failed
only ``record``, whose figures had moved with the new constraints::

    PASS  slack        84 of 84 items passed, 1135 s
    PASS  electrical   25 of 25 items passed, 1124 s
    PASS  crossings    18 of 18 items passed, 408 s
    FAIL  record       16 of 20 items passed, 0 s
            fail timed_endpoints: 94416, recorded as 84350 (within 1.69e+03)
    figures: ... setup_slack_ns=0.07455 hold_slack_ns=0.00363 ... multicycles=3

``crossings`` passed without the capture-mode entry of scheme ``other``,
since ``capture.sdc`` now holds the three reset pins at 1.

The ``scan_en`` report (``flow/scan_enable_report.tcl``, shift mode, router
extraction) on r09's ECO database, against the same report on r07's:

==============================  ===========  ===========  ===========  ===========
Figure (ps)                     r07 SS       r09 SS       r07 FF       r09 FF
==============================  ===========  ===========  ===========  ===========
Tree delay to SE pins, latest   1,681.1      818.6        933.9        457.2
Tree delay to SE pins, earliest 20.1         114.0        12.1         67.6
Setup slack at SE pins          3,621.8      4,268.9      4,245.9      4,583.6
Hold slack at SE pins           422.1        250.3        233.9        137.2
==============================  ===========  ===========  ===========  ===========

The r07 column uses the new shift constraints on r07's layout, where the tree
had never been timed. Its hold is larger only because its tree was slower.

With the enable timed, the ECO stage's rule (every scan-control buffer that
drives more than two cells becomes a BUFx4) upsized 234 cells of the
``scan_en`` tree that repair had sized. The ECO now applies the rule to the
``scan_mode`` tree alone, which stays constant, and on r09 it changed no
cell, so it stands as the scripted stage for the last violations.

Not checked in r09: the project's own checks and the layout reports were not
run; r10 runs them.
