.. ============================================================================
.. r18_release_1_2.rst
.. Release 1.2: four levels from one make release
.. ============================================================================

==========================================
r18: release 1.2, four levels in one call
==========================================

Run r18 is one ``make release THREADS=8`` call in a fresh clone of commit
d27ee7a, with ``build/`` linked to an empty folder. It built the two
released levels side by side, each ECO 1 level from its grade's final
database, and ran the sign-off command under the release bars on
``delphinium_cdr``, ``delphinium_cdr_1200``, ``delphinium_cdr_eco1`` and
``delphinium_cdr_1200_eco1``, one at a time, with each level's own checks,
layout reports, hand-off views and read-back beside the next sign-off. The
call started at 00:43 UTC and its last step, the read-back of
``delphinium_cdr_1200_eco1``, ended at 04:16 with exit 0.

Layouts
=======

The released levels' final DEFs are byte for byte those of r16 (and so of
r12 and r14). The ECO levels' final DEFs are byte for byte those of r17's
final layouts. Both ECO proofs ended ``EQUIVALENT (exit 0)``.

::

    00:55:14 release level 1067: layout exit 0
    00:56:09 release level 1200: layout exit 0
    00:59:52 release level 1067-eco1: layout exit 0
    01:01:09 release level 1200-eco1: layout exit 0

Sign-off
========

::

    SIGNOFF PASS delphinium_cdr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS delphinium_cdr_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  frozen       6 of 6 items passed, 313 s      (delphinium_cdr_eco1)
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS delphinium_cdr_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS delphinium_cdr_1200_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check of ``delphinium_cdr_eco1`` compares its final layout, with
the AND2x4 gates, with the figures that r17 recorded on its first layout,
with AND2x2 gates; every figure lies within the 2% that the check allows.

====================  ==============  ==============  ==============  ==============
Figure (r18)          1.0667 GHz      ECO 1           1.2 GHz         ECO 1
====================  ==============  ==============  ==============  ==============
Setup at SS (ps)      +57.85          +57.90          +30.58          +30.81
Hold at FF (ps)       +5.46           +5.44           +5.13           +5.25
Hold at SS (ps)       +9.20           +9.27           +14.46          +14.38
Power (mW)            85.42           85.42           95.56           95.56
Static drop           2.158%          2.158%          2.312%          2.312%
Cell area (um2)       7,651.3         7,655.0         7,653.1         7,656.7
====================  ==============  ==============  ==============  ==============

Own checks, reports and views
=============================

Each level's own checks, layout reports, hand-off views and read-back ran
beside the next level's sign-off.

=====================  ==============  ==============  ==============  ==============
Result (r18)           1.0667 GHz      ECO 1           1.2 GHz         ECO 1
=====================  ==============  ==============  ==============  ==============
Own checks             10 of 10        12 of 12        10 of 10        12 of 12
SLVT share             2.53%           2.56%           2.71%           2.73%
Hold buffers, all      2.18%           2.18%           1.98%           1.98%
Hold buffers, func     1.45%           1.45%           1.24%           1.24%
Hold buffers, shift    1.69%           1.69%           1.49%           1.49%
Drop at 1.25 x         2.698%          2.698%          2.890%          2.890%
BIST cycles            3,348           3,348           3,261           3,261
Read-back error        0.001 ps        0.000 ps        0.001 ps        0.000 ps
=====================  ==============  ==============  ==============  ==============

The ECO levels' capture check ran strict on seeds 1 to 3 in both builds,
with 0 mismatches in 10,084 flops and 1,548 macro lines after every load
and capture::

    PASS  shift     scan_shift_sim: PASS (16 chains, longest 631, macros held)
    PASS  capture1  PASS capture: seed 1, 4 patterns, 10084 of 10085 flops observable, 374 s, strict macros; ...
    PASS  capture2  PASS capture: seed 2, ... 0 mismatches
    PASS  capture3  PASS capture: seed 3, ... 0 mismatches
    own checks: 12 passed, 0 failed

The ECO's hold share is the released one, since it adds no hold cell; the
1.2 GHz ECO level's per-mode lists hold five buffers fewer than the
grade's (1,535 against 1,540 for func), because the paths through them
changed with the new gates, while the share stays at 1.24%. In the budget
top of ``delphinium_cdr_eco1`` 93 budgets were met on the netlist, 23 are
pessimistic only in the model, which has no case analysis, and 4 have no
model check, as in the released level.

Not run or not shown
====================

The BIST and TAP tables of ``doc/integration_test_tables.rst`` were not
generated again from the ECO netlists; the chain file of each ECO level
equals its grade's but for its title line, and the own BIST check passed
on both ECO netlists. No ``make signoff`` call covered the four levels in
this session; r18's release bars include every check of ``make signoff``.
