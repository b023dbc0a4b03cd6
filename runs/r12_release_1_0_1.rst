.. ============================================================================
.. r12_release_1_0_1.rst
.. Release 1.0.1 from a clean clone
.. ============================================================================

============================
r12: release 1.0.1
============================

Run r12 is a single ``make release THREADS=8`` in a fresh clone of commit
c191404, with ``build/`` linked to an empty folder. The one call rebuilt the
layout to GDS and the ECO, ran ``signoff run ... --release`` with the record
check against the ``runs/signoff.csv`` of r10, the project's own checks with
the new capture check, the layout reports, and the hand-off views with
their read-back, and ended with exit 0. The release changed no RTL,
budget or layout script. Its final DEF is byte for byte that of r11, and
every sign-off figure is unchanged.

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
    PASS  capture        PASS capture: seed 1, 4 patterns, 10084 of 10085 flops
                         observable, 365 s; compared fourstate 40217 bits,
                         twostate 40217 bits, 0 mismatches
    PASS  fourstate      PASS fourstate tck-stopped: control outputs known after every reset
    PASS  bist           PASS bist netlist: 12 macros clean in 3348 core_clk cycles
                         (fourstate); 12 macros clean in 3348 core_clk cycles (twostate)
    PASS  ir             PASS ir_drop: 2.698 % at 1.25 x power (limit 3 %)
    own checks: 10 passed, 0 failed

Capture check
=============

The capture check (integration notes, section 7.5) is the testbench
assertion behind the multicycle from ``scan_en`` to the falling edge of
``jtag_tck`` in ``shift.sdc``. With seed 1 it loads the chains, captures
once at the shift clock with the TAP in Shift-DR, so that ``u_tap.tdo_q``
takes data, and once at speed on each clock, and compares every unloaded
bit with the RTL's next state.

=======  ==========  ==========  ==========  ==========  ==========  ==========
Seed     Build       Shift       core_clk    ahb_hclk    jtag_tck    Mismatches
=======  ==========  ==========  ==========  ==========  ==========  ==========
1        both        10,084      10,021      10,046      10,066      0
2        both        10,084      9,892       10,046      10,066      0
3        two-state   10,084      10,021      10,046      10,066      0
=======  ==========  ==========  ==========  ==========  ==========  ==========

Each column gives the flops compared in one pattern. Seed 1 is the own
check of r12. Seeds 2 and 3 ran on the r11 netlist, which is the same
file, while the check was written; seed 2 masks 129 more flops at speed on
``core_clk`` because its load made an even bank read and write one word at
one edge. A repeated run of seed 1 gave identical patterns, unloads and
reference output.

The check was seen to fail twice on the r11 netlist, in the two-state
build. With ``--plant-scan-en`` the bench moves the ``scan_en`` fall into a
cycle with clock pulses::

    capture_tb: TESTER RULE BROKEN: scan_en changed to 0 at 6341.000 ns and
    jtag_tck has an edge at 6340.000 ns, both in tester cycle 634
    FAIL capture: seed 1, 4 patterns, 10084 of 10085 flops observable, 68 s

With ``--flip-unload`` one unloaded bit is inverted::

    twostate: MISMATCH pattern 0 chain 0 position 630
    u_lane[0].u_lane.u_context.segment[5].integrator[14]$_SDFFE_PP0P_:
    scan_out 0, expected 1
    FAIL capture: seed 1, 4 patterns, 10084 of 10085 flops observable, 72 s

``--flip-expected`` failed the same way in an earlier version of the
script. None of the failing options was run in the four-state build.

Read-back of the hand-off views
===============================

``make readback`` gave the figures of r11 for every mode and corner: no
unconstrained endpoint, and slack within 1.33 ps of sign-off's. The worst
rows, in ps, read-back against sign-off:

=======  =======  =========  ==========  ========  ==========
Mode     Corner   Setup      Difference  Hold      Difference
=======  =======  =========  ==========  ========  ==========
func     SS       57.854     0.000       9.148     -0.054
func     FF       284.326    +0.110      5.185     -0.272
shift    SS       3,418.089  -1.328      9.148     -0.054
=======  =======  =========  ==========  ========  ==========

Trial top against the port budgets
==================================

``make budget-top`` ran on r12's hand-off views after the release call, from
commit 4d86591, which adds only that target and its script; the views were
not rebuilt. At SS and FF, in a session of its own for each corner and view,
a top around the block's Liberty model sets its input and output delays at
each mode's hand-off budgets, and the hand-off netlist with its SPEF and
SDC gives the true figure beside each interface. Every interface met its
budget on the netlist in all four modes at both corners. Figures of mode
func in ps (model, then netlist):

============  ===========  ================  ================  ===============  ===============
Interface     Budget       Setup at SS       Hold at SS        Setup at FF      Hold at FF
============  ===========  ================  ================  ===============  ===============
smp inputs    375 ps       177.5 / 80.8      55.4 / 9.1        345.6 / 290.9    35.6 / 5.2
smp outputs   375 ps       398.6 / 370.7     185.2 / 109.0     473.2 / 452.9    94.1 / 50.3
sym inputs    420 ps       237.8 / 141.0     82.2 / 36.0       351.6 / 296.9    48.9 / 18.5
sym outputs   420 ps       282.3 / 250.9     153.1 / 78.5      389.1 / 366.9    80.3 / 37.2
AHB inputs    1,250 ps     933.4 / 929.3     39.3 / 21.8       1,064.4 / 1,061  13.7 / 5.5
AHB outputs   1,250 ps     1,085.5 / 1,070   85.0 / 85.4       1,152.4 / 1,145  41.9 / 40.8
TAP inputs    10 ns        9,686.6 / 9,671   106.2 / 88.1      9,817.1 / 9,807  60.1 / 51.0
TDO           10 ns fall   9,755.2 / 9,738   208.7 / 195.8     9,850.6 / 9,842  110.9 / 102.5
scan inputs   468.75 ps    314.9 / 166.4     73.8 / 27.5       366.5 / 294.6    45.3 / 14.9
scan outputs  468.75 ps    180.7 / 146.9     180.2 / 104.1     308.1 / 284.3    96.5 / 52.7
============  ===========  ================  ================  ===============  ===============

The model misses where it is pessimistic, because it is written without
case analysis. ``core_rst_n`` in func and bist at SS reads -379.1 ps on the
model and +796.6 ps on the netlist; the netlist without case analysis reads
-580.3 ps through the reset's scan bypass, which ``scan_mode`` = 0 cuts.
``scan_en`` and ``scan_mode`` read -633.0 and -1,277.6 ps at SS in func,
capture and bist, where both are constants. In shift, where ``scan_en`` is
timed, it reads +3,898.3 ps on the model and +3,801.8 ps on the netlist. One
hold figure at FF in shift, ``scan_in`` at -0.9 ps, is the model's ideal
clocks counting each domain from its own registers; the netlist reads +14.9
ps with and without case analysis.

The model is also optimistic where it meets: input setup reads up to 148 ps
better than the netlist at SS, because with ideal clocks at its pins the
top counts from the model's clock-tree path rather than from the registers'
mean latency that the budgets use. The netlist figure therefore decides,
and a budget missed on the netlist fails the target. It was seen to fail on
a scratch copy of the views with ``smp_valid``'s budget raised to 600 ps in
func (model -47.5 ps, netlist -144.2 ps) and ``sym_ready``'s delays removed
from bist.

Integration notes from the released netlist
===========================================

``make test-notes RUN=r12`` ran on r12's final netlist after the release
call and wrote ``doc/integration_test_tables.rst`` (sections 8.3 and 8.4 of
the integration notes). Both simulator builds read the same status after
3,348 core cycles in every row, and each planted fault flagged its own
macro:

==========================================  ==================  =====  ======
Planted fault                               Macro kind          Macro  Status
==========================================  ==================  =====  ======
none                                        none                none   0x0001
lane 0 even bank, bit 5 stuck at 1          fakeregfile_128x64  0      0x0011
lane 2 odd bank, bit 63 stuck at 0          fakeregfile_128x64  7      0x0801
lane 1 coefficient RAM, bit 17 stuck at 1   fakeram7_128x64     5      0x0201
lane 3 coefficient RAM, bit 40 stuck at 0   fakeram7_128x64     11     0x8001
==========================================  ==================  =====  ======

The generator was seen to fail, writing nothing, on a missing netlist, a
time-out, an unparsable status line, a no-fault run that did not pass and a
fault planted where none was asked.

Not checked
===========

The capture check runs four patterns a seed and is no pattern generator, so
it measures no fault coverage. ``u_tap.dr_shift[17]`` cannot be observed by a
capture. The budget top times one R0 copy with ideal clocks at the block's
pins.
