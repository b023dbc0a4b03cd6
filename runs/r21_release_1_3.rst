.. ============================================================================
.. r21_release_1_3.rst
.. Record of run r21: release 1.3, five levels
.. ============================================================================

==========================================
r21: release 1.3, five levels
==========================================

Run r21 is one ``make release THREADS=8`` call in a clean clone of commit
3795d40 with an empty build folder, started at 07:10, with sign-offs two at
a time (``SIGNOFF_SLOTS=2``, six cores each). Its
levels, in order: ``delphinium_cdr``, ``delphinium_cdr_1200``,
``delphinium_cdr_eco1``, ``delphinium_cdr_1200_eco1`` and
``delphinium_cdr_compact``.

The compact level's layout
==========================

At 07:27 the kernel's out-of-memory killer ended the compact level's tree
stage (the router's process held 12 GB) while both released grades were in
sign-off, both ECO layouts ran, and a separate sign-off check of the r20
database at four cores (``--only electrical``, run by hand beside the
release) took another share of the 47 GB. ``make release`` therefore
recorded the compact layout as failed and ran no sign-off for it. A 16 GB
swap file was then added to the machine, and the compact level ran the same
three make targets that ``scripts/run_levels.sh`` runs, in the same clone:
``level-layout`` from 07:28, then ``level-check-release`` and
``level-post-release``. Its sign-off took a third slot at 08:36, beside the
two ECO levels' sign-offs, rather than waiting for one of the two.

A second mishap: at 07:50 a ``make integration-tables OUTLINE=compact
THREADS=4`` call in the clone, meant to write the level's integration
tables, took the thread count as a change of the layout settings and began
to rebuild the compact layout from the floorplan. It was stopped in the tree
stage at 07:55, before any sign-off read the folder, and the compact level's
``level-layout`` was run again from an empty folder (07:56 to 08:08). The
integration tables and test notes were then written by calling the scripts
directly on the finished database.

Databases
=========

The four levels of release 1.2 came out byte for byte as in r18:

=========================  ==================  ==================
Final DEF                  r18 sha256          r21 sha256
=========================  ==================  ==================
``flow/7_eco``             a7c4ef5098043303    a7c4ef5098043303
``flow_1200/7_eco``        293ab14858d9fa14    293ab14858d9fa14
``flow_eco1/8_eco1``       cb68e324ea6974f8    cb68e324ea6974f8
``flow_1200_eco1/8_eco1``  77c2f5fb0a082a6b    77c2f5fb0a082a6b
=========================  ==================  ==================

The compact level's ``2_pdn.def``, ``3_place.def`` and ``7_eco.def`` equal
those of r20's database after the ECO fix (``7_eco.def`` sha256
c42f97141efe8a0f...), on which sign-off's electrical check had passed 25 of
25 at 07:24, run by hand.

Sign-off
========

Each level gave SIGNOFF PASS under the release bars, with the record check
holding its figures within 2% of ``runs/signoff.csv`` (21 of 21 each)::

    SIGNOFF PASS delphinium_cdr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS delphinium_cdr_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS delphinium_cdr_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS delphinium_cdr_1200_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS delphinium_cdr_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The compact level::

    figures: ... die_area_um2=16241 core_area_um2=15557 cell_area_um2=7650.2 wire_length_um=3.7043e+05
             power_mw=85.286 period_ns=0.9375 setup_slack_ns=0.045275 hold_slack_ns=0.003636 ...
    drop/VDD 2.0079 % (at most 2.4), 14.1 mV at u_lane[1].u_lane.u_buffer.u_odd.u_macro (84.824, 40.56)
    drop/VSS 2.053 % (at most 2.4), 14.4 mV at u_lane[3].u_lane.u_buffer.u_even.u_macro (220.624, 40.176)
    setup/func/SS 0.045275 ns, u_lane[3].u_lane.u_context.rotation[1] to u_lane[3].u_lane.u_filter.p7_phase[21]
    hold/func/FF 0.003636 ns, u_ingress.lane_fifo[2].head[209] to u_ingress.lane_fifo[3].head[228]

=====================  ==============  ==============  ==============  ==============  ==============
Figure                 delphinium_cdr  _1200           _eco1           _1200_eco1      _compact
=====================  ==============  ==============  ==============  ==============  ==============
Setup at SS (ps)       +57.85          +30.58          +57.90          +30.81          +45.28
Hold (ps)              +5.46           +5.13           +5.44           +5.25           +3.64
Power (mW)             85.42           95.56           85.42           95.56           85.29
Die (um2)              21,100          21,100          21,100          21,100          16,241
=====================  ==============  ==============  ==============  ==============  ==============

After sign-off
==============

The disk filled at about 09:46, during the checks after sign-off: the 16 GB
swap file and the scratch builds of r19 and r20 had taken the free space.
Writes failed from then on, ``make release`` and its log ended without the
summary of exit codes, and the checks after sign-off of three levels were
cut short. About 26 GB of old scratch and release folders outside the
clone were deleted, and the missing steps ran again in the clone from 09:56
(the own checks of the 1.0667 GHz ECO level had passed before the disk
filled, so only its layout reports, views and read-back ran again, from
10:17). All of them passed. At every level the read-back of the twelve mode
and corner constraints came within 0.001 ps of sign-off's slack with no
unconstrained endpoint, and the budget top read 93 ports met, 23
pessimistic (the model's missing case analysis) and 4 with no model check,
as released.

==============================  ===========  ================================================
Level                           Own checks   Layout reports, views and read-back
==============================  ===========  ================================================
``delphinium_cdr``              10 of 10     passed; read-back within 0.001 ps of sign-off's
                                             slack in every mode and corner
``delphinium_cdr_1200``         10 of 10     passed, as above
``delphinium_cdr_eco1``         12 of 12     passed again at 10:27, as above
``delphinium_cdr_1200_eco1``    12 of 12     passed again at 10:28, as above
                                (again)
``delphinium_cdr_compact``      12 of 12     passed again at 10:37, as above
                                (again)
==============================  ===========  ================================================

The compact level's own checks: floorplan (70.49%, rows of 9.67 um or more,
ten bumps in columns 50 um apart), chains (16, 630 to 631 flops), scan rules
8 of 8, SLVT 2.38%, hold buffers 1.88% of cell area, shift with every macro
held, strict capture on seeds 1 to 3 with 0 mismatches in 40,217 bits and
13,932 macro lines per build, four-state control outputs known after every
reset, BIST clean on 12 macros in 3,348 cycles in both builds, and 2.566%
of drop at 1.25 times the workload.
