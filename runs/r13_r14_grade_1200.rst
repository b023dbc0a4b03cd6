.. ============================================================================
.. r13_r14_grade_1200.rst
.. First layouts and sign-off of the 1.2 GHz grade
.. ============================================================================

====================================
r13 and r14: the 1.2 GHz grade
====================================

Runs r13 and r14 build the grade ``delphinium_cdr_1200`` (specification,
section 11) from the frozen RTL with the released flow, changed only in the
core period. r13 was the first layout, built with ``make GRADE=1200
THREADS=4`` step by step and judged by a whole sign-off. r14 is one ``make
level-signoff GRADE=1200 THREADS=8`` call in a fresh clone of commit
bed267b, with ``build/`` linked to an empty folder, which recorded the
grade's rows of ``runs/signoff.csv``.

r13: first layout
=================

Synthesis at 833 ps gave 44,654 cells (44,234 released) and met its own
estimate with 10 ps to spare, mapping 6.9% of cells to SLVT against 3.8%
released. After the clock tree and repair the flow read +10.7 ps of setup
and +5.0 ps of hold, with 1,131 hold buffers (1.02% of cell area). After
routing and the ECO it read +29.0 ps and +5.6 ps. Sign-off passed every
check but two::

    PASS  slack        84 of 84 items passed
    PASS  ir           2 of 2 items passed
    FAIL  routing      5 of 7 items passed
          fail rules/Lef58EolKeepOut/M2: 3 in routing/violations.txt: _020098_ and
          inst:u_lane[2].u_lane.u_context.segment[2].phase[7]$_SDFFE_PP0P_ at 155.089 11.178 um
    FAIL  record       runs/signoff.csv has no row for delphinium_cdr_1200

The router had left three end-of-line faults on M2 between one net and a
flop's pin ("3 violations are left after 11 rounds"), and the flow went on.
The ECO stage now reads the final stage's router check. Routing the named
net again gave the same three faults, so each named cell is moved by two
sites and legalized with its row neighbours free, and the nets of every
moved cell are routed again. On r13's routed database that left no
violation, and ``signoff run --only routing`` passed 6 of 6. The released
layout's router check is empty, so the stage moves nothing there. Release
1.0.1 (r12) was built before this change. The released grade was then
rebuilt to its ECO database from a clean clone of commit 5a688f3, which
holds the grade selector and this stage (``make eco THREADS=8``): the ECO
read no router violation and moved nothing, and its final DEF and netlist
are byte for byte those of r12. Sign-off was not run again on that
rebuild.

The record check fails until a ``--record`` run writes the grade's rows;
r14 did that.

r14: sign-off of the grade from a clean clone
=============================================

::

    SIGNOFF PASS delphinium_cdr_1200: 28 passed; not applicable: frozen,
             antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=44654 die_area_um2=21100 cell_area_um2=7653.1
             power_mw=95.557 period_ns=0.8333 setup_slack_ns=0.030581
             hold_slack_ns=0.005134 timed_endpoints=94408

The router left the same three faults at eight threads as at four, and the
ECO stage moved the flop and cleared them. Every sign-off figure but the
wire length (424,275 um against 424,270 um) equals r13's.

Slack in ps by mode and corner, from sign-off:

=======  ==========  =========  ==========  =========
Mode     Setup SS    Hold SS    Setup FF    Hold FF
=======  ==========  =========  ==========  =========
func     +30.6       +14.5      +198.0      +5.1
shift    +3,778.6    +14.5      +4,316.2    +5.1
capture  +30.6       +14.5      +198.0      +5.1
bist     +30.6       +14.5      +198.0      +5.1
=======  ==========  =========  ==========  =========

Power at the grade's workload is 95.6 mW, of which 82.3 mW is macro power
(the kit's Liberty power and 1.35 mW per macro) and 1.6 mW leakage. The
static drop is 2.31% at the workload against 2.4%, so the grid was left as
released. The drop before any grid change is therefore also the final one;
no grid variant was built.

Own checks on r14's ECO database:

::

    PASS  floorplan, chains, scan (8 passed), slvt 2.71 %, hold 1.98 %
    PASS  shift          scan_shift_sim: PASS (16 chains, longest 631)
    PASS  capture        PASS capture: seed 1, 4 patterns, 10084 of 10085 flops
                         observable, 288 s; compared fourstate 40217 bits,
                         twostate 40217 bits, 0 mismatches
    PASS  fourstate      PASS fourstate tck-stopped: control outputs known after every reset
    PASS  bist           PASS bist netlist: 12 macros clean in 3261 core_clk cycles
                         (fourstate); 12 macros clean in 3261 core_clk cycles (twostate)
    PASS  ir             PASS ir_drop: 2.890 % at 1.25 x power (limit 3 %)
    own checks: 10 passed, 0 failed

The netlist simulations ran the core clock at 0.8333 ns. The BIST read done
at the sixth status scan, 3,261 core cycles after the start, because a scan
now spans 504 core cycles. The stage table of r14 (``make layout-reports``
in the same call) equals that of r13 in the specification, section 11.6,
but P4 (50.9 ps against 51.0 ps). The picture ``doc/layout_1200.png`` is
r14's routed layout.

Views and read-back of r14
==========================

After the sign-off call, ``make views readback GRADE=1200 THREADS=8`` wrote
the grade's hand-off views from r14's ECO database, at commit 6eaf53f, and
read them back (``make -k`` for the rest after the first miss). No mode had
an unconstrained endpoint, but every mode and corner missed the read-back's
2 ps tolerance against sign-off, by at most 2.97 ps, with the read-back the
more optimistic. Slack in ps, read-back against sign-off:

=======  =======  =========  ==========  ========  ==========
Mode     Corner   Setup      Difference  Hold      Difference
=======  =======  =========  ==========  ========  ==========
func     SS       29.803     -0.778      16.866    +2.403
func     FF       200.959    +2.972      5.042     -0.092
func     TT       145.810    +2.503      9.210     -0.518
shift    SS       3,777.813  -0.778      16.866    +2.403
shift    FF       4,319.138  +2.972      5.042     -0.092
shift    TT       4,139.712  +2.502      9.210     -0.518
=======  =======  =========  ==========  ========  ==========

Capture and bist read as func. The released grade's views stay within
1.33 ps. The likely cause is the one already listed for the released views:
each hand-off SDC names one reference register for the port budgets, where
sign-off picks one per corner, and at the shorter period the choice moves
more. It was not confirmed. The check stays failing and the grade's views
are not released.

``make budget-top`` in the same call met every port budget on the netlist
in all four modes at SS and FF: of 120 rows, 93 met on both views, 23 were
model misses explained by the model's lack of case analysis, and 4 have no
check in the model but meet on the netlist. The tightest are the sample
inputs, with 29.8 ps of setup at SS (80.8 ps released) and 5.0 ps of hold
at FF on the netlist.

Weak points
===========

The grade's setup margin is +30.6 ps at SS against +57.9 ps released, and
P6 holds the least (31.3 ps with the router's extraction). The macro paths
rest on typical-only views with a 10% derate. The hold-buffer share is
counted over all four modes together, so each mode's own share, shift
included, is at most 1.98%. The grade's read-back misses its tolerance by
up to 0.97 ps, and its release bars and a ``make signoff`` call that builds
both levels were not run.
