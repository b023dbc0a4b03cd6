.. ============================================================================
.. r27_r31_eco2.rst
.. Record of runs r27 to r31: the levels with ECO 2
.. ============================================================================

=====================================
r27 to r31: the levels with ECO 2
=====================================

Runs r27 to r31 are the first layouts and sign-offs of the four shipping
levels with ECO 2 (specification, section 15), made in one working build
with ``make finish gds eco`` at eight threads and signed off one at a time
with ``make level-check-signoff`` (``--record``), on a machine whose build
folder started empty. The released levels were rebuilt in the same folder
as the start of the frozen checks; their rebuilt final DEF of the 1.0667
GHz grade has the same MD5 before and after the constraint change of ECO 2
(7c5a4884...).

Locked limits
=============

The limits now read the power and the static drop over the ``workload``
run's full-rate window (from ``full_rate_from_ns`` to ``full_rate_to_ns``,
about 1,840 ns in which all four lanes run), and the low-power level's goal
over the same window. ``signoff --only power,ir`` on the released
databases gave the figures of specification section 15.5:

========================  ==========  =======  =======  ==================================
Level                     Power (mW)  VDD      VSS      Worst point
========================  ==========  =======  =======  ==================================
``delphinium_cdr``        100.57      2.275%   2.246%   macro clock buffer at (99.4, 65.1)
``delphinium_cdr_1200``   112.90      2.511%   2.487%   VSS at lane 3's RAM (281.0, 55.0)
========================  ==========  =======  =======  ==================================

The released 1.2 GHz grade misses 2.4%, and stays so in ``signoff/pending``,
since the released levels keep their databases as the start of the ECO
levels.

RTL and testbench
=================

The repair (``eco/eco2_rtl.patch``) was first written as section 15 planned
it and then reviewed (findings R1 to R6 in ``doc/design_review.rst``). The
review showed the first repair of fault 1, which counted the queued
requests at the block engine, still taking a stray block whose request was
accepted while the stray sat in the input buffer or lane FIFO (one to four
edges), and the first repair of fault 3 relying on a pin path that nothing
bounded. Fault 1 is now decided at the port, and fault 3's core half waits
two cycles on a path bounded to one core period.

A first repair of fault 3 in the AHB half, which delayed the request toggle
by two AHB cycles, failed the locked ``underrun`` run: the lanes started
about 16 core cycles further apart, lane 0 ran dry in the slow fill, and
six of its segments skipped 2 or 3 slots (``skipped 2 slots with prompt
returns``). The same failure showed with ECO 1's sample path and that AHB
half alone, so it came from the timing of the starts. The repair in the core
half adds two core cycles to an access and passes every locked run.

The bench can hold twelve runs, so ECO 2's four runs follow locked runs
(``+test=lock +repair=stray_block``, and ``ahb``, ``bist`` and ``resets``
with the others). ``make eco2-runs-before`` runs each on ECO 1's RTL, where
each failed:

==================  ===============================================================
Run                 First failure on ECO 1's RTL
==================  ===============================================================
stray_block         read of 000c after a stray block while its segment's request
                    waits on the port: expected 00000001, got 00000000
trst_release        IDCODE after a TRST of 20.0 ns released 0.9 ns after a rising
                    edge reads 00000000
ahb_reset_write     AHB reset 2.55 ns into a write of 000000fd to 0158: reads
                    0000008b, expected 00000102 or 000000fd
bist_trst           TRST 0.238 ns after the update: MBIST_STATUS 0001 but lane 0
                    coefficient 0 reads c000005e00000002, not a March background
==================  ===============================================================

The extended ``stray_block`` also failed on the first, wrong repair of fault
1 (``DISCARDS 2 after a stray taken at edge E and its segment's request
accepted at E + 1, 0 blocks ahead, expected 3``). On the repaired RTL the
twelve locked runs passed in the simulator, and sign-off's bench passed 17
of 17 items.

r27: first layout of the 1.0667 GHz ECO level
=============================================

Synthesis gave 44,696 cells (ECO 1's level: 44,116). The layout took the
released floorplan with M6 straps over the macros. The frozen check kept
the released ports, pins, pin order and outline. The first sign-off probe
(``--only slack,electrical,crossings,...``) found 12 pins over the slew
limit, at up to 555 ps at SS, behind fractional-drive inverters in the
``scan_mode`` cone that repair never sees, and one crossing unlisted in
shift (the AHB reset pin into the bridge's new synchronizer). The ECO
levels now take the compact level's drive repair, which strengthened 10
such cells, and the crossing is listed for shift.

The full sign-off then failed on the drop alone::

    FAIL  ir           1 of 2 items passed, 1173 s
            fail drop/VDD: 2.4456 % (at most 2.4), 17.1 mV at macro_clock_buf4421 (99.36, 63.99)
    SIGNOFF FAIL delphinium_cdr_eco1 (not signed off): 28 passed; failed: ir

The worst point is a macro clock buffer at the west end of a short row just
north of lane 1's odd bank, 2.2 um along the M1 and M2 rails from the next
M5 pair, the spot that also held the released level's worst point. The
flow's estimate on the placed database with sign-off's instance power read
2.52% there; with the M5 pairs every 2.7 um it read 1.97%, the worst point
moving onto a macro.

r28: the ECO level with the M5 pairs every 2.7 um
=================================================

Same netlist, with the core M5 pairs every 2.7 um and the M6 straps over
the macros. Global route ended with no edge short of tracks (98 edges over
the adjusted capacity by 100 tracks, all with free tracks), 28.5% of the
resources in use, the tightest tile at 109%. Detailed routing left no
violation. Sign-off::

    PASS  ir           2 of 2 items passed, 1471 s
    SIGNOFF PASS delphinium_cdr_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

r29: the compact level
======================

The compact level kept its own grid and flow, with the shipping RTL. Its
layout read 2.214% on VSS at 100.88 mW and passed sign-off (28 passed).
Its own checks passed all but the floorplan rule: the starting utilization
of the same die reads 71.13% with ECO 2's cells, over the outline's bar of
70.0 to 71.0% (70.49% with ECO 1's netlist). The outline stays as fixed,
the bar of the compact and low-power outlines became 71.5% (specification
section 15.6), and the rule alone, run again on the same database, passed.

r30: the low-power level
========================

The low-power patch applied after ECO 2's with two hunks offset by a line.
The netlist was proved against the shipping RTL with the low-power
wrappers (``make lowpower-proof``, with ``make equiv``). Sign-off passed
every check but the power goal, which stays listed in ``signoff/pending``::

    fail power_mw: 75.507 (at most 70) [open: ...]
    SIGNOFF OPEN delphinium_cdr_lowpower (not signed off): 27 passed; open: goals

Over the full-rate window the bank read clocks draw 21.94 mW and the RAM
clocks 11.47 mW, against 22.94 and 11.47 mW ungated (compact level, r29):
with all four lanes running the RAMs are read each cycle and the banks in
most cycles. The write clocks fall from 22.94 to 2.85 mW and the logic
from 26.80 to 22.57 mW. The drop read 1.77% on VSS. Its own checks passed
but the floorplan rule, at 71.24% starting utilization, which passed when
run again with the new bar.

The 1.2 GHz ECO level's own checks (after r31, on its database with the
delay cell buffered) passed but the drop at 1.25 times the power, 3.026%
against 3%, the sign-off miss seen by the project's script.

r31: the 1.2 GHz ECO level
==========================

Synthesis at the grade's period gave 45,330 cells. The layout took the
grid of r28. Sign-off failed::

    FAIL  bench        16 of 17 items passed, 990 s
            fail run/test=underrun: ... [24074.260 ns] lane 0 segment 0 skipped 2 slots with prompt returns
    FAIL  ir           1 of 2 items passed, 1163 s
            fail drop/VSS: 2.4209 % (at most 2.4), 16.9 mV at u_lane[3].u_lane.u_coef.u_ram.u_macro (280.964, 54.96)
    FAIL  electrical   17 of 25 items passed, 568 s
            fail slew/func/SS: 10 pins over; worst rebuffer4894/A 0.5433 ns (at most 0.32), ...
    SIGNOFF FAIL delphinium_cdr_1200_eco1 (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim, ir, electrical

Coverage, mutants and gatesim failed on the same ``underrun`` run. In the
simulator at 0.8333 ns that run passes with ECO 1's RTL, with ECO 2's
sample and TAP repairs alone, and with the core half acting one cycle after
the toggle, and fails with the two cycles of the repair; at 1.0667 GHz it
passes with both. ECO 2's AHB repair therefore needs another attempt
(specification, section 15.8).

The slew came from ``rebuffer1``, an HB1xp67 that repair had placed as a
buffer on a 108 um net in the ``scan_mode`` cone, which the drive repair
skipped as a delay cell. The ECO round now buffers such cells on nets over
40 um; the ECO stage rerun on r28's and r29's databases gave the same final
DEFs byte for byte (MD5 b38594da... and 01479c0e...), and on r31's it
buffered ``rebuffer1`` alone.
A probe of sign-off's electrical check on that database after r31
(``signoff --only electrical``) passed::

    PASS  electrical   25 of 25 items passed, 888 s

The drop lies at the east end, far from the nearest VSS bumps. The flow's
estimate on r31's placed database with its instance power read 2.32% on
VSS with r31's grid (sign-off 2.42%), 2.29% with M5 straps every 1.08 um
over the macros, 2.30% with M6 straps every 1.35 um over them, and 2.26%
with M6 every 2.7 um over the whole core. The miss stays listed with its
figure.

r32 and r33: the released levels again
======================================

The released levels were rebuilt in the same build folder and signed off
once more under the limits that read the full-rate window. ``delphinium_cdr``
(r32) gave SIGNOFF PASS with 28 checks passed: setup +57.9 ps, hold +5.5 ps
at FF, 100.57 mW and 2.275% of drop on VDD, the figures of the power and
drop probe. ``delphinium_cdr_1200`` (r33) gave SIGNOFF OPEN with 27
checks passed and the drop open on the pending list (2.511% on VDD, 2.487%
on VSS at 112.90 mW); setup +30.6 ps and hold +5.1 ps at FF, as in r18.
Both final DEFs kept their MD5 through the rebuild.

Figures
=======

==================  =========  =========  ============  =============  ==============
Figure              r27        r28        r29           r30            r31
==================  =========  =========  ============  =============  ==============
Level               ``_eco1``  ``_eco1``  ``_compact``  ``_lowpower``  ``_1200_eco1``
Netlist cells       44,696     44,696     44,696        44,885         45,330
Cell area (um2)     7,723.9    7,754.4    7,740.7       7,973.2        7,790.5
Setup at SS (ps)    +33.9      +70.2      +48.9         +33.5          +23.7
Hold at SS (ps)     +15.3      +18.2      +20.7         +16.4          +13.2
Hold at FF (ps)     +3.9       +3.9       +3.8          +4.2           +4.5
Power, window (mW)  100.74     100.85     100.88        75.51          113.41
Drop, worst rail    2.446%     2.181%     2.214%        1.774%         2.421%
Wire length (um)    396,039    397,708    389,024       398,792        425,378
Verdict             FAIL (ir)  PASS       PASS          OPEN (power)   FAIL
==================  =========  =========  ============  =============  ==============

ECO 1's level of r18 read +57.9 ps of setup and +5.44 ps of hold at FF on
the released layout. Over the full-rate window the macros draw 74.1 mW of
the power, the limits' 14.4 mW included.
