.. ============================================================================
.. r24_r25_lowpower.rst
.. Record of runs r24 and r25: the low-power level's first layout
.. ============================================================================

===================================================
r24 and r25: first layout of the low-power level
===================================================

Runs r24 and r25 are the first layout and sign-offs of
``delphinium_cdr_lowpower`` (specification, section 14), made in a working
build with ``make ... OUTLINE=lowpower`` stage by stage at eight threads,
and signed off by ``make level-check-signoff OUTLINE=lowpower``
(``--record``). r24 failed sign-off's slew check on one pin; r25 is the
same layout after an ECO round that repairs it.

Plan and review
===============

Section 14 was written from the compact level's power of run r23, split by
``scripts/power_breakdown.py``, and reviewed once before the RTL change by
a reviewer with only the requirements, the specification and the change
request. Its fourteen findings (L1 to L14) are in ``doc/design_review.rst``
with their covers. Three were high: the estimates over sign-off's run hid
that a running lane reads in most cycles (L1), the fall-back rule was to be
judged with ideal clocks (L2), and the gated input skid's valid flags would
have stalled a pop (L3). The section was revised for each, and the skid
entries were left ungated.

Trials before the layout
========================

A first clock tree with the macro gates alone (ICGx1, as the RTL writes
them) showed the gates too weak for the macro pin: the macros' clocks
arrived 44 to 64 ps after the registers' mean instead of ahead of it, and
the worst gate enable (lane 2's RAM) missed setup by 107 ps at SS after
the tree. The kit's ICGx1 takes about 131 ps into 23 fF at SS, ICGx8DC
about 32 ps. With ICGx8DC placed beside each pin the leads came back to 23
to 36 ps (r23: 14 to 37 ps) and no gate enable was among the worst paths.
That tree was stopped before global routing, since the RTL then gained the
logic's gates.

r24: the plan
=============

The netlist has 44 clock gates: the lanes' 8, the macros' 20 and the
logic's 16 (the lane FIFO head and tail entries and the register map's
lane registers and holding words). The floorplan check passed at 70.66%
(compact 70.49%). Each macro gate was placed beside its pin and
legalized, and after the tree the macro pins led the registers' mean by
12.6 to 32.4 ps at SS in func.

Global route: no overflow, 37.9% of the resources in use (M4 54.7%, M6
58.3%) against r23's 36.1% (52.9% and 56.7%), with the tightest tile at
(106.0, 42.2) um at 109% and 3.5% of the die above 100% (r23: 110% and
3.2%). Detailed routing left 0 violations. The ECO round changed nothing:
no router violation and no scan_mode tree cell to swap. The final database
holds no fractional-drive cell but the hold buffers (HB1 to HB4) and fill
(r23: 13,954 such cells besides fill). The electrical repair with the scan
controls free added 2 buffers on 2 nets and resized one cell in the tree
stage, and found nothing to repair in the route stage.

Stage margins with the router's extraction (``flow/stage_slack.tcl`` at SS
in func), beside r23's compact level:

=====  ==============  ==============
Stage  r23 (ps)        r24 (ps)
=====  ==============  ==============
P0     71.3            108.2
P1     129.5           132.6
P2     190.3           213.9
P3     159.9           174.3
P4     74.7            102.7
P5     57.3            90.5
P6     35.6            64.2
P7     229.8           165.7
=====  ==============  ==============

P0 ends at lane 2's odd bank read enable, as in r23, and gains because the
macros' clocks lead less. P5 now starts at the register map's lane
registers, which are gated. ``make gate-timing`` on the final database gave
the clock gates' enables at least 102.6 ps of setup at SS in func, capture
and bist (lane 2's even bank read gate) and 103.2 ps of hold at FF, and
every macro's inputs at least 108.2 ps of setup at SS and 11.4 ps of hold
at FF.

Sign-off of r24 failed one check::

    FAIL  electrical   21 of 25 items passed, 930 s
            fail slew/func/SS: 1 pins over; worst hold8082/Y 0.3291 ns (at most 0.32)
    SIGNOFF FAIL delphinium_cdr_lowpower (not signed off): 27 passed; failed: electrical

``hold8082`` is an HB1xp67 hold buffer that drives 75 um of wire to lane
0's even bank write data pin. Hold repair comes last in the tree and route
stages, after electrical repair, so its buffers are not repaired for slew.
Every other check passed; the power read 26.61 mW.

r25: the ECO round repairs slew
===============================

``eco/lowpower_slew.tcl`` runs the released edits and then electrical
repair on the extracted wires. It swapped ``hold8082`` to its SLVT twin
and touched 2 nets; the flow's setup and hold after the round were
unchanged (+64.2 and +5.3 ps). ``signoff run --only electrical,slack``
passed (25 of 25, 84 of 84) before the whole sign-off.

The whole sign-off of r25 (42 minutes at ``-j 6``) gave::

    PASS  power        5 of 5 items passed, 926 s
    PASS  ir           2 of 2 items passed, 1148 s
    PASS  electrical   25 of 25 items passed, 1148 s
    PASS  slack        84 of 84 items passed, 1156 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS delphinium_cdr_lowpower: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote the level's figures into ``runs/signoff.csv``.

=========================  ====================  ====================
Figure                     Compact, r23          Low-power, r25
=========================  ====================  ====================
Workload power             85.29 mW              26.61 mW
Macro power                73.37 mW              19.71 mW
Logic power                11.92 mW              6.90 mW
Clock power                3.19 mW               1.96 mW
Static drop                2.05%                 0.66%
Setup at SS                +45.28 ps             +72.72 ps
Hold at FF                 +3.64 ps              +5.09 ps
Cell area                  7,650.2 um2           7,892.3 um2
Wire length                370,429 um            388,700 um
Synthesized cells          44,116                44,384
=========================  ====================  ====================

The macros' clock pins draw 3.69 mW in place of 57.35 mW, each at the rate
of its port's enable (bank reads 0.196, writes 0.038 and RAMs 0.218 edges
per ns, against 2.132 ungated), so sign-off's activity follows the gates.
The logic is 42% below the compact level's: the ingress falls from 3.65 to
0.88 mW and the register map from 1.32 to 0.23 mW, and the clock tree draws
1.88 mW against 3.17. The power by group is in the README.

Cell area grows by 242 um2 (3.2%), mostly in hold buffers (3.13% of the
cell area against 1.88%). The lane FIFO entries now take their clock
through a gate, later than the ungated skid entries that feed them, and
about two thirds of the added hold buffers load those entries or the
banks' write data behind them (a count of the units that the hold
buffers' outputs load, 3,984 hold buffers against r23's 2,261). The SLVT share rises from 2.38% to 4.85%; its cause was
not traced, but repair now works without the fractional drives.

Own checks and layout reports
=============================

``make level-post-signoff OUTLINE=lowpower`` at 1bd537f on r25's final
database: own checks 12 of 12::

    PASS  slvt           PASS slvt: 4.85 % of standard cells are SLVT (limit 25 %)
    PASS  hold           PASS hold_buffers: 3.13 % of cell area (limit under 8 %)
    PASS  shift          scan_shift_sim: PASS (16 chains, longest 631, macros held)
    PASS  capture1       PASS capture: seed 1, 4 patterns, 10084 of 10085 flops observable, 298 s, strict macros; [...] 0 mismatches
    PASS  bist           PASS bist netlist: 12 macros clean in 3348 core_clk cycles (fourstate); 12 macros clean in 3348 core_clk cycles (twostate)
    PASS  ir             PASS ir_drop: 0.823 % at 1.25 x power (limit 3 %)
    own checks: 12 passed, 0 failed

Seeds 2 and 3 of the capture check and the four-state check passed in the
same way. The hold buffers of each mode are 2.30% (func and bist), 2.27%
(shift) and 2.05% (capture) of the cell area. The scan enable report counts
the 20 macro gates, whose test enable is tied low, apart; the first layout
reports failed on them until the report did so (1bd537f).

Mishaps
=======

Two make calls given ``THREADS=4`` for a report (``gate-timing`` at 17:12
and a stage table at 18:07) rewrote the stage stamps, since the thread
count is one of the layout's settings, and the layout was built again
twice while sign-offs ran: with eight threads by the call that drew the
picture, during r24's sign-off, and with four threads during r25's.
Sign-off exports the database into its own folder when it starts (r24 at
17:11, r25 at 18:06), so each judged the layout it started on, and the
hashes in its report name them. The own checks first ran on the
four-thread rebuild; ``make level-post-signoff`` then built the layout
again with eight threads, which gave r24's final DEF (sha256 93f162d7...)
and r25's (d588cd7d...) byte for byte, and the own checks and reports above
ran again on that database. The stage table and the gate report read the
same on the four-thread rebuild as on r25's database.

Memory
======

``scripts/memory_peak.sh`` sampled the machine every 5 s through r25's
sign-off. Until 18:22 the four-thread layout ran beside it: at most
25.2 GiB in use (no swap). After it, the sign-off alone peaked at 19.9 GiB.
The router's own figure for a layout stage is 13.1 GiB (detailed routing).
Make signoff and make release now run one layout and one sign-off at a time
(``LAYOUT_SLOTS`` and ``SIGNOFF_SLOTS``, both 1).

CI
==

``.ci/run`` in a clean clone of 240f94c with an empty HOME, on a machine
with no other load (19:53 to 20:13), passed 22 of 22 steps in 1,206 s::

    PASS  lowpower-function    79 s
    PASS  macro-access        28 s
    PASS  macro-mutant        26 s
    PASS  signoff-early      457 s
    PASS  early-1067-lowpower  1046 s
    PASS  lowpower-floorplan     5 s
    PASS  lowpower-scan        4 s
    ci: 22 passed, 0 failed

A first call at 1bd537f was stopped after its first steps, since the
model's case replay failed on the new ``tests/cases/macro_access`` folder
(fixed in 240f94c).

Released levels after the flow change
=====================================

In a clean clone of 331eddc with its own build folder, ``make finish gds
eco OUTLINE=compact``, ``make finish gds eco`` and ``make eco-rtl synth
eco-layout ECO=eco1`` rebuilt three released levels with the new scripts.
Their final DEFs and netlists equal r21's and r23's byte for byte (md5
68adb103... for the compact level, 7c5a4884... for ``delphinium_cdr`` and
8e527810... for ``delphinium_cdr_eco1``). The 1.2 GHz grade and its ECO
level were not rebuilt.

Hand-off views and read-back
============================

After the fix of cf3007a, ``make -j 3 views readback OUTLINE=lowpower``
(21:01 to 21:33) built the layout again, to r25's final DEF byte for byte
(d588cd7d...), since ``flow/corners.tcl`` is an input of every stage, and
wrote and read back the level's views. Every mode and corner read back
within 0.001 ps of r25's sign-off slack with no unconstrained endpoint::

    mode     corner   setup_ps  signoff_setup_ps  setup_difference_ps  hold_ps  signoff_hold_ps  hold_difference_ps
    func     slow     72.723    72.723            -0.000               9.507    9.507            +0.000
    func     fast     256.375   256.375           +0.000               5.087    5.087            +0.000
    shift    fast     4350.531  4350.531          -0.000               5.087    5.087            +0.000

The budget top gave 95 interfaces met, 21 pessimistic on the model and 4
with no model check (the resets in shift), against the compact level's 93,
23 and 4. The first views call had failed on the func constraints (no
network linked before the fractional-drive bar).

Not run
=======

The release call over the six levels, and with it the release bars, the
measured peak memory of such a call and the byte-for-byte check of all
five released levels' final DEFs, has not been run.
