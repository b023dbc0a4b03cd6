.. ============================================================================
.. r17_eco1.rst
.. ECO 1 on both released levels
.. ============================================================================

=====================================
r17: ECO 1 on both released levels
=====================================

Run r17 is the first layout and sign-off of ECO 1 (specification, section
12), which blocks every macro access while ``scan_en`` is high and every
macro write while ``scan_mode`` is high. It started from the final
databases of release 1.1 (run r16, ``7_eco`` of both levels, copied from
r16's build folder), and its steps were run by hand with the make targets
of commits 8f3cddc and earlier working copies, as listed below. It is not
one clean ``make signoff`` call; r18 is.

Layout change
=============

``make eco-layout ECO=eco1`` adds 36 cells to each level and routes the 65
nets whose pins change. In a first trial the router, run in place on the
whole database, also moved 63 nets whose pins had not changed (92 changed
nets against 29 touched ones, ``nets_rerouted`` 125 in sign-off's frozen
check). The touched nets are now routed in a session of their own, read
from the ECO's DEF, in which every other net is held as special wiring
(54,771 nets as 1,109,823 shapes), and their wiring is spliced into the
DEF. The router then left 0 violations after its repair passes, and the
routing of every untouched net is the released one:

::

    eco: 36 cells added by the edits
    eco: 373 fill cells removed in the windows of 36 new cells
    eco: 65 nets touched, 29 wires removed
    eco: 54771 nets held as 1109823 special shapes, 65 nets to route
    splice_nets.py: 65 of 54990 nets taken from build/flow_eco1/8_eco1_routed_nets.def
    router markers after the ECO: 0

Each of the three sessions takes under three minutes at eight threads. The
new paths from ``scan_en`` kept 28.8 ps of hold in shift at FF on the placed
database with estimated wires (26.3 ps after routing, with the router's
extraction), so no hold cell was added.

The first layout used AND2x2 gates on the read enables and chip enables.
In the 1.2 GHz grade lane 0's coefficient RAM enable, whose wire is 59 um
long, then kept 29.6 ps of P0 (44.1 ps released). With AND2x4 gates it
keeps 35.8 ps; the released level's P0 rose from 64.7 to 78.9 ps, since the
strong gate drives the bank's read enable wire faster than the P0 logic did.

===================================  ==============  ==============  ==============  ==============
Stage margin (router's extraction)   1.0667 GHz      After ECO 1     1.2 GHz         After ECO 1
===================================  ==============  ==============  ==============  ==============
P0                                   64.7            78.9            44.1            35.8
P1                                   143.5           143.5           106.2           106.3
P2                                   220.5           220.4           145.5           128.7
P6                                   56.7            56.7            31.3            31.2
===================================  ==============  ==============  ==============  ==============

The grade's P2 lost 16.8 ps on one path in lane 1, where a new enable wire
runs beside the sum output of a full adder (FAx1): its load rose from 3.9 to
4.4 fF and the adder's delay from 129.6 to 141.7 ps.

Proofs
======

``make eco-proof ECO=eco1`` proves the patched RTL's netlist equal to the
patched RTL, and to the released RTL with ``scan_en`` and ``scan_mode`` at 0,
at each grade. Each proof ended ``EQUIVALENT (exit 0)`` with the twelve
macros compared at their pins. Run with ``scan_mode`` free (``ECO_PROOF_
CONSTANTS='scan_en=0'``) the second proof fails on the twelve write
enables, as it should::

    Found difference for PO: u_lane[2].u_lane.u_coef.u_ram.u_macro.we_in (index 0)
    diagnosis: points that differ ... (12): u_lane[0].u_lane.u_buffer.u_even.u_macro.wen_in, ...
    Verdict: NOT-EQUIVALENT (exit 1)

A first version of ``eco-proof`` passed the released RTL to a second make
call, which then rebuilt the ECO level's synthesis from the released RTL
and proved the released netlist; the rule now reads the released RTL only
for the reference.

Sign-off
========

``delphinium_cdr_eco1`` was signed off on its first layout, with the
AND2x2 gates, by ``make level-check-signoff ECO=eco1`` (``--record``)::

    PASS  frozen       6 of 6 items passed
    PASS  goals        6 of 6 items passed
    figures: ... cells_added=36 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=65
    SIGNOFF PASS delphinium_cdr_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures are those of the released level: setup +57.96 ps at SS, hold
+5.44 ps at FF (released +5.5 ps), 85.42 mW and 2.16% of static drop. The
mutant check passed with 100% of the drawn mutants caught, since the draw
took none of the new scan terms; the locked testbench, with ``scan_en`` and
``scan_mode`` at 0, could not catch one that only a high scan input shows.
The figures of ``runs/signoff.csv`` for this level came from this run; the
level's final database, with AND2x4 gates, differs from it in twelve gate
sizes, and r18's record check held it within 2% of these figures. Run r19
recorded the level again on its final database (r18's), and the file now
holds those figures.

``delphinium_cdr_1200_eco1`` was signed off on its final layout, with the
AND2x4 gates, in the same way. Its first sign-off call was stopped after 17
minutes, because a make call with another thread setting had rebuilt the
ECO database under it (to the same files, as a later comparison of the
released grade's ECO DEF at four and eight threads showed), and it was run
again from the start::

    PASS  frozen       6 of 6 items passed
    PASS  slack        84 of 84 items passed
    figures: ... power_mw=95.56 period_ns=0.8333 setup_slack_ns=0.030806 hold_slack_ns=0.005253
    SIGNOFF PASS delphinium_cdr_1200_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=====================  ==============  ==============  ==============  ==============
Figure                 1.0667 GHz      After ECO 1     1.2 GHz         After ECO 1
=====================  ==============  ==============  ==============  ==============
Setup at SS (ps)       +57.9           +58.0           +30.6           +30.8
Hold at FF (ps)        +5.5            +5.4            +5.1            +5.3
Power (mW)             85.4            85.42           95.6            95.56
Static drop            2.16%           2.16%           2.31%           2.31%
Cells added            none            36              none            36
Nets rerouted          none            65              none            65
=====================  ==============  ==============  ==============  ==============

Own checks
==========

The own checks of the ECO levels hold the macros in shift and run the strict
capture check on seeds 1 to 3 against the patched RTL. On the released
grade's final ECO database they passed 12 of 12,
with the macros held through a load and unload and the strict capture check
on seeds 1 to 3::

    PASS  shift     scan_shift_sim: PASS (16 chains, longest 631, macros held)
    PASS  capture1  PASS capture: seed 1, 4 patterns, 10084 of 10085 flops observable, 271 s,
                    strict macros; compared fourstate 40217 bits and 13932 macro lines,
                    twostate 40217 bits and 13932 macro lines, 0 mismatches
    PASS  capture2  ... seed 2 ... 0 mismatches
    PASS  capture3  ... seed 3 ... 0 mismatches
    PASS  slvt      PASS slvt: 2.56 % of standard cells are SLVT (limit 25 %)
    PASS  hold      PASS hold_buffers: 2.18 % of cell area (limit under 8 %)
    PASS  bist      PASS bist netlist: 12 macros clean in 3348 core_clk cycles (fourstate); ...
    PASS  ir        PASS ir_drop: 2.698 % at 1.25 x power (limit 3 %)
    own checks: 12 passed, 0 failed

Both checks were seen to fail on the released database. The shift check
found 1,280 of 1,548 macro lines changed by a load and unload (1,291 on the
1.2 GHz grade). The strict capture check at seed 2 failed with unknown
macro accesses, a read and write of one word (``read and write of address
117 at one edge``) and 529 macro mismatches in the first pattern::

    fourstate: capture_tb: 1 macro reads met a write of the same word
    fourstate: pattern 0 shift-clock  shift-dr  compared 10084 ... mismatches 101
    FAIL capture: seed 2, 4 patterns, 10084 of 10085 flops observable, 343 s, strict macros

The strict capture check also passed seeds 1 to 3 on an earlier layout of
the 1.2 GHz ECO level, run by hand. The own checks of that level on its
final database are in r18.

Not run in r17
==============

The hand-off views, the read-back and the layout reports (hold buffers of
each mode, worst paths on sign-off's parasitics) of the ECO levels; only the
abstract and netlist view of the released grade's ECO level was written, as
a trial. They are part of r18.
