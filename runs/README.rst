.. ============================================================================
.. README.rst
.. Layout runs and their results
.. ============================================================================

====
Runs
====

Each row below is one run of the flow on the full four-lane design, with the
figures as the run's own reports or sign-off gave them. Setup and hold are
the worst slack over every mode at SS (setup) and at SS and FF (hold). A
record of each run that decided something stands beside this file.

===  ============  ============  ========  ========  =========  ========  =======  ===============  =======================
Run  Stage         Netlist       WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC      Cell area (um2)  Record
===  ============  ============  ========  ========  =========  ========  =======  ===============  =======================
r01  detail route  45,472 cells  +87       0         +5         0         823      not read         r01_first_route.rst
r02  detail route  45,472 cells  +87       0         +5         0         1        not read         r02_macro_backs.rst
r03  sign-off      45,472 cells  >= 0      0         >= 0       0         0        not read         r03_first_signoff.rst
r04  final db      not kept      -         -         -          -         -        -                none, see below
r05  sign-off      44,234 cells  +60.3     0         +3.7       0         0        7,625            r05_full_signoff.rst
r06  sign-off      44,234 cells  >= 0      0         >= 0       0         0        not read         r06_signoff_and_eco.rst
r07  sign-off      44,234 cells  +72.8     0         +5.8       0         0        7,604            r07_final.rst
r08  global route  44,234 cells  -298.7    -298.7    +7.2       0         not run  not read         r08_r09_scan_enable.rst
r09  sign-off      44,234 cells  +74.6     0         +3.6       0         0        7,616            r08_r09_scan_enable.rst
r10  sign-off      44,234 cells  +57.9     0         +5.5       0         0        7,651            r10_clean_signoff.rst
r11  release       44,234 cells  +57.9     0         +5.5       0         0        7,651            r11_release_1_0.rst
r12  release       44,234 cells  +57.9     0         +5.5       0         0        7,651            r12_release_1_0_1.rst
r13  sign-off      44,654 cells  +30.6     0         +5.1       0         3        7,653            r13_r14_grade_1200.rst
r14  sign-off      44,654 cells  +30.6     0         +5.1       0         0        7,653            r13_r14_grade_1200.rst
r15  sign-off      44,234 cells  +57.9     0         +5.5       0         0        7,651            r15_r16_release_1_1.rst
r15  sign-off      44,654 cells  +30.6     0         +5.1       0         0        7,653            r15_r16_release_1_1.rst
r16  release       44,234 cells  +57.9     0         +5.5       0         0        7,651            r15_r16_release_1_1.rst
r16  release       44,654 cells  +30.6     0         +5.1       0         0        7,653            r15_r16_release_1_1.rst
r17  ECO sign-off  44,116 cells  +58.0     0         +5.4       0         0        7,654            r17_eco1.rst
r17  ECO sign-off  44,605 cells  +30.8     0         +5.3       0         0        7,657            r17_eco1.rst
r18  release       44,234 cells  +57.9     0         +5.5       0         0        7,651            r18_release_1_2.rst
r18  release       44,654 cells  +30.6     0         +5.1       0         0        7,653            r18_release_1_2.rst
r18  release       44,116 cells  +57.9     0         +5.4       0         0        7,655            r18_release_1_2.rst
r18  release       44,605 cells  +30.8     0         +5.3       0         0        7,657            r18_release_1_2.rst
r19  sign-off      44,116 cells  +82.0     0         +5.4       0         0        7,662            r19_r20_compact.rst
r20  sign-off      44,116 cells  +45.3     0         +3.6       0         0        7,650            r19_r20_compact.rst
r21  release       44,234 cells  +57.9     0         +5.5       0         0        7,651            r21_release_1_3.rst
r21  release       44,654 cells  +30.6     0         +5.1       0         0        7,653            r21_release_1_3.rst
r21  release       44,116 cells  +57.9     0         +5.4       0         0        7,655            r21_release_1_3.rst
r21  release       44,605 cells  +30.8     0         +5.3       0         0        7,657            r21_release_1_3.rst
r21  release       44,116 cells  +45.3     0         +3.6       0         0        7,650            r21_release_1_3.rst
r22  sign-off      44,234 cells  +57.9     0         +5.5       0         0        7,651            r22_r23_release_1_3.rst
r22  sign-off      44,654 cells  +30.6     0         +5.1       0         0        7,653            r22_r23_release_1_3.rst
r22  sign-off      44,116 cells  +57.9     0         +5.4       0         0        7,655            r22_r23_release_1_3.rst
r22  sign-off      44,605 cells  +30.8     0         +5.3       0         0        7,657            r22_r23_release_1_3.rst
r22  sign-off      44,116 cells  +45.3     0         +3.6       0         0        7,650            r22_r23_release_1_3.rst
r23  release       44,234 cells  +57.9     0         +5.5       0         0        7,651            r22_r23_release_1_3.rst
r23  release       44,654 cells  +30.6     0         +5.1       0         0        7,653            r22_r23_release_1_3.rst
r23  release       44,116 cells  +57.9     0         +5.4       0         0        7,655            r22_r23_release_1_3.rst
r23  release       44,605 cells  +30.8     0         +5.3       0         0        7,657            r22_r23_release_1_3.rst
r23  release       44,116 cells  +45.3     0         +3.6       0         0        7,650            r22_r23_release_1_3.rst
r24  sign-off      44,384 cells  +72.7     0         +5.1       0         0        7,892            r24_r25_lowpower.rst
r25  sign-off      44,384 cells  +72.7     0         +5.1       0         0        7,892            r24_r25_lowpower.rst
r26  release       44,234 cells  +57.9     0         +5.5       0         0        7,651            r26_release_1_4.rst
r26  release       44,654 cells  +30.6     0         +5.1       0         0        7,653            r26_release_1_4.rst
r26  release       44,116 cells  +57.9     0         +5.4       0         0        7,655            r26_release_1_4.rst
r26  release       44,605 cells  +30.8     0         +5.3       0         0        7,657            r26_release_1_4.rst
r26  release       44,116 cells  +45.3     0         +3.6       0         0        7,650            r26_release_1_4.rst
r26  release       44,384 cells  +72.7     0         +5.1       0         0        7,892            r26_release_1_4.rst
r27  sign-off      44,696 cells  +33.9     0         +3.9       0         0        7,724            r27_r31_eco2.rst
r28  sign-off      44,696 cells  +70.2     0         +3.9       0         0        7,754            r27_r31_eco2.rst
r29  sign-off      44,696 cells  +48.9     0         +3.8       0         0        7,741            r27_r31_eco2.rst
r30  sign-off      44,885 cells  +33.5     0         +4.2       0         0        7,973            r27_r31_eco2.rst
r31  sign-off      45,330 cells  +23.7     0         +4.5       0         0        7,791            r27_r31_eco2.rst
r32  sign-off      44,234 cells  +57.9     0         +5.5       0         0        7,651            r27_r31_eco2.rst
r33  sign-off      44,654 cells  +30.6     0         +5.1       0         0        7,653            r27_r31_eco2.rst
r34  sign-off      45,276 cells  +31.1     0         +5.8       0         0        7,779            r34_r38_eco2_access.rst
r35  sign-off      44,874 cells  +71.6     0         +4.7       0         0        7,779            r34_r38_eco2_access.rst
r36  sign-off      44,874 cells  +11.2     0         +3.9       0         0        7,763            r34_r38_eco2_access.rst
r37  sign-off      45,347 cells  +51.9     0         +3.8       0         0        8,064            r34_r38_eco2_access.rst
r38  sign-off      45,276 cells  +31.1     0         +5.8       0         0        7,779            r34_r38_eco2_access.rst
===  ============  ============  ========  ========  =========  ========  =======  ===============  =======================

Setup and hold of r01 and r02 are the router's own figures after the repair
on global routes, with estimated parasitics. Those of r03 are sign-off's,
with extracted parasitics, where all 84 slack items passed. DRC is the
router's marker count. From r05 on, WNS and hold are sign-off's on the
extracted layout, cell area is sign-off's (no fill, tap or decap), and r07
is the ECO's database; r07 gave SIGNOFF PASS.

There is no record of r04. It was a layout run to the final database that
was replaced by r05, with changed flow inputs, before any sign-off read it,
and its figures were not kept. r08 stopped after global routing, so its
figures are the router's, with estimated parasitics. r09 passed every check
but ``record``, whose figures had moved with the new shift constraints.
r10 is one ``make signoff`` call from a clean clone of a5a3c69, and gave
SIGNOFF PASS with the project's own checks passing. r11 is release 1.0,
one ``make release`` call from a clean clone of 73ef2c4, with the same
figures under the release bars and the hand-off views read back. r12 is
release 1.0.1, one ``make release`` call from a clean clone of c191404,
with the capture check among the own checks; its final DEF is that of r11.
r13 and r14 are the 1.2 GHz grade (0.8333 ns): r13 failed sign-off's
routing check on three faults that the router left, which the ECO stage
now clears, and r14, one ``make level-signoff GRADE=1200`` call from a
clean clone of bed267b, gave SIGNOFF PASS at the grade's level.
r15 is one ``make signoff`` call from a clean clone of 45abfab that built
and signed off both levels, the released grade (44,234 cells) and the
1.2 GHz grade (44,654 cells), with the same final DEFs as r12 and r14. r16
is release 1.1, one ``make release`` call from a clean clone of 43e70e2,
with the same DEFs again, under the release bars at both levels.
r17 is ECO 1 on both released levels (``delphinium_cdr_eco1`` and
``delphinium_cdr_1200_eco1``, in that order), from r16's final databases,
with the steps run by hand; its netlist column counts the patched RTL's
synthesis, and the ECO's layout adds 36 cells to the released one.
r18 is release 1.2, one ``make release`` call from a clean clone of d27ee7a
that built and released the four levels in the order of the rows: the
released grade, the 1.2 GHz grade and their ECO 1 levels, with the same
final DEFs as r16 and r17.
r19 and r20 are the first layouts of the compact outline
(``delphinium_cdr_compact``, 254.88 x 63.72 um), each signed off once in a
working build: r19 failed sign-off's drop check (2.58% on VDD), which the
M5 pairs every 2.7 um cured, and r20 failed its slew check on one chain
behind ``scan_mode``, which the compact level's ECO round now strengthens.

r21 is release 1.3, one ``make release`` call from a clean clone of 3795d40
over the five levels in the order of its rows, with the same final DEFs as
r18 for the first four. The compact level's layout in that call was killed
for memory; the level ran its three make targets in the same clone after it
(record of r21).

r22 is one ``make signoff SIGNOFF_SLOTS=1`` call and r23 one ``make release
SIGNOFF_SLOTS=1`` call, each from its own clean clone of 4afd80c, run side
by side over the five levels in the order of their rows. Every final DEF of
both equals r21's; r22 recorded the compact level's figures on its final
database (record of r22 and r23).

r24 and r25 are the first layout of the low-power level
(``delphinium_cdr_lowpower``, the compact outline with clock gates on the
macro clock pins and on the logic's rarely loaded registers), signed off
twice in a working build: r24 failed sign-off's slew check on one hold
buffer, and r25 is the same layout after the ECO round that repairs it,
with SIGNOFF PASS at 26.61 mW.

r26 is release 1.4, one ``make release`` call with the defaults (one
layout and one sign-off at a time) from a clean clone of bac7109 over the
six levels in the order of its rows, on the machine with no swap space.
Every final DEF equals r21's (the five released levels) or r25's (the
low-power level), byte for byte.

r27 to r31 are the first layouts of the four shipping levels with ECO 2,
each signed off once in one working build: r27 and r28 the 1.0667 GHz ECO
level (r27 failed the drop at a row-end clock buffer, cured by the M5
pairs every 2.7 um in r28, SIGNOFF PASS), r29 the compact level (SIGNOFF
PASS), r30 the low-power level (SIGNOFF OPEN on its power goal) and r31 the
1.2 GHz ECO level (SIGNOFF FAIL on a locked bench run at its period and on
the drop). r32 is the released level ``delphinium_cdr`` rebuilt and signed
off again under the limits that read the full-rate window (SIGNOFF PASS),
and r33 the released 1.2 GHz grade (SIGNOFF OPEN on its drop).

r34 to r38 are the four shipping levels laid out again after the register
block took the AHB access in its start cycle, each signed off in one
working build: r34 the 1.2 GHz ECO level with its denser M6 grid (every
check passed; FAIL only on a pending row with nothing left to cover), r35
the 1.0667 GHz ECO level (SIGNOFF PASS), r36 the compact level (SIGNOFF
PASS), r37 the low-power level (SIGNOFF OPEN on its power goal) and r38 the
layout of r34 signed off again without that row (SIGNOFF PASS). Setup and
hold are sign-off's, the cell area its placed cells'.
