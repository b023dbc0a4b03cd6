.. ============================================================================
.. r07_final.rst
.. Clean rebuild, scan-control ECO and the passing sign-off
.. ============================================================================

=====================================
r07: clean rebuild, ECO and sign-off
=====================================

``make signoff`` rebuilt the whole flow from an empty build folder. The ECO
stage ``eco/scan_control_slew.tcl`` then resized 47 cells of the scan-enable
and scan-mode trees to ``BUFx4`` and rerouted 56 nets on the routed
database, with no router marker. Sign-off ran on the ECO's database in 29
minutes on 10 cores and recorded its figures in ``runs/signoff.csv``:

::

    PASS  electrical   25 of 25 items passed
    PASS  slack        84 of 84 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  crossings    17 of 17 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 48 of the die's 240 windows
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS delphinium_cdr: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The project's own checks on the same database all passed:

::

    PASS  floorplan      check_floorplan: passed
    PASS  scan           8 passed, 0 failed
    PASS  slvt           4.51 % of standard cells are SLVT (limit 25 %)
    PASS  hold           2.24 % of cell area (limit under 8 %)
    PASS  shift          scan_shift_sim: PASS (16 chains, longest 631)
    PASS  fourstate      control outputs known after every reset
    PASS  bist           12 macros clean in 3348 core_clk cycles
    PASS  ir             2.682 % at 1.25 x power (limit 3 %)

Before and after the ECO, from sign-off's runs r06 and r07:

=============================  ==========  ==========
Figure                         r06         r07
=============================  ==========  ==========
slew pins over 320 ps          11          0
worst setup slack, SS          passed      +72.8 ps
worst hold slack, FF           passed      +5.8 ps
static drop at the workload    passed      2.15%
clock skew                     not read    29 ps
=============================  ==========  ==========

The three steps were run as the Makefile's targets, but not in one call of
``make signoff``: the ECO joined that target while the rebuild was running.

A single ``make signoff`` call
==============================

At the end of the session one ``make signoff`` call was started in a fresh
clone at commit aa5f058, with an empty build folder. It rebuilt the flow,
ran the ECO stage and started the sign-off run. When the session landed,
that run had printed 22 passed checks and no failure (lock not applicable,
as the clone had no locked copy beside it) and was still in its last timing
audits (sdc, clocks, constrained, exceptions); the own checks had not
started. Its verdict is therefore not known, and r07's stands as the
result.
