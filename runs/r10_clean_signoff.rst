.. ============================================================================
.. r10_clean_signoff.rst
.. One make signoff call from a clean clone
.. ============================================================================

================================
r10: one clean make signoff call
================================

Run r10 is a single ``make signoff THREADS=8`` in a fresh clone of commit
a5a3c69, with ``build/`` linked to an empty folder. The one call rebuilt
synthesis, the layout to GDS and the ECO, wrote the bump feed points and
found them equal to the committed file, ran ``signoff run ... --record``,
the project's own checks and the layout reports, and ended with exit 0 in
about 50 minutes. It carries the locked die-area goal, the frozen outline,
``scan_en`` timed in the shift mode, the capture constraints with the resets
held, the port budgets read again on the wires, and the router timing each
gate input alone.

Sign-off
========

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        84 of 84 items passed, 761 s
    PASS  crossings    18 of 18 items passed, 783 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... die_area_um2=21100 core_area_um2=20321 cell_area_um2=7651.3
             power_mw=85.415 setup_slack_ns=0.057854 hold_slack_ns=0.005457
             timed_endpoints=94416 exceptions=24 multicycles=3
    SIGNOFF PASS delphinium_cdr: 28 passed; not applicable: frozen, antenna,
             rebuilt, levels, faults, record

``record`` is not applicable in a run that records; the figures went to
``runs/signoff.csv``, committed in 579a659.

Own checks
==========

::

    PASS  floorplan      check_floorplan: passed
    PASS  chains         scan_chains: 16 chains written to build/flow/reports/scan_chains.txt
    PASS  scan           8 passed, 0 failed
    PASS  slvt           PASS slvt: 2.53 % of standard cells are SLVT (limit 25 %)
    PASS  hold           PASS hold_buffers: 2.18 % of cell area (limit under 8 %)
    PASS  shift          scan_shift_sim: PASS (16 chains, longest 631)
    PASS  fourstate      PASS fourstate tck-stopped: control outputs known after every reset
    PASS  bist           PASS bist netlist: 12 macros clean in 3348 core_clk cycles (fourstate);
                         12 macros clean in 3348 core_clk cycles (twostate)
    PASS  ir             PASS ir_drop: 2.698 % at 1.25 x power (limit 3 %)
    own checks: 9 passed, 0 failed

Scan enable
===========

``flow/scan_enable_report.tcl`` in the shift mode, one corner a session,
with the router's extraction. Times are in ps, and the tree delays count
from the port's own arrival. The ECO stage changed no cell.

======  ======  ========  ========  ========  ========  ===========  ==========
Corner  Pins    Earliest  Latest    Tree min  Tree max  Setup slack  Hold slack
======  ======  ========  ========  ========  ========  ===========  ==========
SS      10,061  309.7     6,294.6   94.1      1,043.7   4,056.8      323.3
SS      8 ICG   441.3     6,278.8   225.7     1,027.9   3,789.9      267.3
FF      10,061  181.5     5,774.3   55.6      629.2     4,438.6      192.0
FF      8 ICG   259.2     5,758.9   133.4     613.7     4,278.9      152.7
======  ======  ========  ========  ========  ========  ===========  ==========

Worst paths
===========

The path reports (``flow/path_report.tcl``, one mode and corner a session,
with sign-off's SPEF) list the ten worst setup paths at SS and the ten worst
hold paths at FF of each mode. The ``layout-reports`` target of a5a3c69 left
them out, because its prerequisite list was expanded before the path reports
were added to it, so they were run on r10's database by hand with the same
settings, and the target was mended in 579a659.

========  =====  ==========  ======  ================================================  =========
Mode      Check  Worst (ps)  Stages  Ten worst                                         Dominant
========  =====  ==========  ======  ================================================  =========
func      setup  57.83       22      ``u_csr.lane_regs[1].t0`` to the lane 1 slicer's  logic
                                     KP and KI terms (57.8 to 62.1)
capture   setup  57.83       22      the same ten                                      logic
bist      setup  57.83       22      the same ten                                      logic
shift     setup  3,420.93    22      ``core_rst_n`` to lane 3 context counters         port budget
                                                                                       (77%)
all four  hold   5.48        1 or 2  scan hops QN to SI (skew 22 to 31% of the data    logic, skew
                                     path), ``ahb_hwdata[29]`` to the bridge's held
                                     data, a synchronizer's scan input
========  =====  ==========  ======  ================================================  =========

No macro access and no clock-tree skew dominates a top-ten path; the worst
setup paths run from a static lane threshold register through the slicer.
The specification (section 3) gives the margin stage by stage for the loop
from phase register to phase register.

Flow against sign-off
=====================

The flow's own report after the ECO (all modes and both corners in one
session, router extraction) and the path reports (one mode and corner,
sign-off's SPEF), against sign-off:

=============  ===============  ===============  ==============
Figure (ps)    Flow, own wires  Path report      Sign-off
=============  ===============  ===============  ==============
Setup SS       49.9             57.83            57.85
Hold SS        9.85             not reported     9.20
Hold FF        4.68             5.48             5.46
=============  ===============  ===============  ==============

The flow's setup reads 8 ps low because the router's extraction gives about
18% more capacitance per net than sign-off's. Its hold is within 1 ps. Before
the two fixes (port budgets read again on the wires, each gate input timed
alone), and before the wires reached the timer through a SPEF, the flow's
hold on r07's database read -19.8 ps against sign-off's +7.2 ps.

Not done
========

The hand-off views and their read-back were not part of this run; the
release run builds them. During the hand-run path reports a first attempt
through make restarted the flow in the r10 build folder (its thread setting
differed), and was stopped after the floorplan; the ECO database and
sign-off's results it used were untouched.

Report excerpts
===============

Ten worst setup paths at SS in func (capture and bist list the same ten),
then in shift, and the ten worst hold paths at FF (the same ten in every
mode), as the path reports printed them::

    slack_ps stages data_ps macro% skew% port% logic% most check startpoint -> endpoint
    57.83 22 804.8 0.0 -4.0 0.0 100.0 logic setup u_csr.lane_regs[1].t0[1]$_SDFFE_PP0P_/QN -> u_lane[1].u_lane.u_slicer.slice_ki_term[13]$_SDFF_PP0_/D
    59.56 22 791.9 0.0 -3.9 0.0 100.0 logic setup u_csr.lane_regs[1].t0[1]$_SDFFE_PP0P_/QN -> u_lane[1].u_lane.u_slicer.slice_kp_term[10]$_SDFF_PP0_/D
    60.03 22 803.6 0.0 -3.8 0.0 100.0 logic setup u_csr.lane_regs[1].t0[1]$_SDFFE_PP0P_/QN -> u_lane[1].u_lane.u_slicer.slice_kp_term[3]$_SDFF_PP0_/D
    60.08 22 790.9 0.0 -4.0 0.0 100.0 logic setup u_csr.lane_regs[1].t0[1]$_SDFFE_PP0P_/QN -> u_lane[1].u_lane.u_slicer.slice_ki_term[11]$_SDFF_PP0_/D
    60.82 22 802.9 0.0 -3.8 0.0 100.0 logic setup u_csr.lane_regs[1].t0[1]$_SDFFE_PP0P_/QN -> u_lane[1].u_lane.u_slicer.slice_kp_term[11]$_SDFF_PP0_/D
    60.89 22 801.7 0.0 -4.0 0.0 100.0 logic setup u_csr.lane_regs[1].t0[1]$_SDFFE_PP0P_/QN -> u_lane[1].u_lane.u_slicer.slice_kp_term[8]$_SDFF_PP0_/D
    61.09 22 802.7 0.0 -3.8 0.0 100.0 logic setup u_csr.lane_regs[1].t0[1]$_SDFFE_PP0P_/QN -> u_lane[1].u_lane.u_slicer.slice_kp_term[9]$_SDFF_PP0_/D
    61.57 22 801.0 0.0 -4.0 0.0 100.0 logic setup u_csr.lane_regs[1].t0[1]$_SDFFE_PP0P_/QN -> u_lane[1].u_lane.u_slicer.slice_kp_term[0]$_SDFF_PP0_/D
    62.00 22 789.1 0.0 -4.0 0.0 100.0 logic setup u_csr.lane_regs[1].t0[1]$_SDFFE_PP0P_/QN -> u_lane[1].u_lane.u_slicer.slice_kp_term[6]$_SDFF_PP0_/D
    62.07 22 801.5 0.0 -3.9 0.0 100.0 logic setup u_csr.lane_regs[1].t0[1]$_SDFFE_PP0P_/QN -> u_lane[1].u_lane.u_slicer.slice_ki_term[6]$_SDFF_PP0_/D

    slack_ps stages data_ps macro% skew% port% logic% most check startpoint -> endpoint
    3420.93 22 6493.8 0.0 -0.5 77.0 23.0 port setup core_rst_n -> u_lane[3].u_lane.u_context.segment[5].count[11]$_SDFFE_PP0P_/D
    3421.10 22 6493.7 0.0 -0.5 77.0 23.0 port setup core_rst_n -> u_lane[3].u_lane.u_context.segment[5].count[4]$_SDFFE_PP0P_/D
    3421.28 22 6493.6 0.0 -0.5 77.0 23.0 port setup core_rst_n -> u_lane[3].u_lane.u_context.segment[5].count[0]$_SDFFE_PP0P_/D
    3421.47 22 6493.0 0.0 -0.5 77.0 23.0 port setup core_rst_n -> u_lane[3].u_lane.u_context.segment[5].count[1]$_SDFFE_PP0P_/D
    3421.61 22 6492.7 0.0 -0.5 77.0 23.0 port setup core_rst_n -> u_lane[3].u_lane.u_context.segment[5].count[2]$_SDFFE_PP0P_/D
    3421.73 22 6493.0 0.0 -0.5 77.0 23.0 port setup core_rst_n -> u_lane[3].u_lane.u_context.segment[5].count[6]$_SDFFE_PP0P_/D
    3422.14 22 6492.6 0.0 -0.5 77.0 23.0 port setup core_rst_n -> u_lane[3].u_lane.u_context.segment[5].count[5]$_SDFFE_PP0P_/D
    3422.26 22 6491.8 0.0 -0.5 77.0 23.0 port setup core_rst_n -> u_lane[3].u_lane.u_context.segment[5].count[10]$_SDFFE_PP0P_/D
    3422.31 22 6492.6 0.0 -0.5 77.0 23.0 port setup core_rst_n -> u_lane[3].u_lane.u_context.segment[5].count[3]$_SDFFE_PP0P_/D
    3422.56 22 6492.0 0.0 -0.5 77.0 23.0 port setup core_rst_n -> u_lane[3].u_lane.u_context.segment[5].count[8]$_SDFFE_PP0P_/D

    slack_ps stages data_ps macro% skew% port% logic% most check startpoint -> endpoint
    5.48 1 31.9 0.0 28.9 0.0 100.0 logic hold u_csr.coef_low[0][6]$_SDFFE_PP0P_/QN -> u_csr.coef_low[3][14]$_SDFFE_PP0P_/SI
    5.54 2 26.8 0.0 24.8 0.0 100.0 logic hold ahb_hwdata[29] -> u_bridge.held_wdata[29]$_DFFE_PP_/D
    5.62 1 24.4 0.0 3.3 0.0 100.0 logic hold u_core_reset.stage[1]$_DFF_P_/QN -> u_mbist_ctrl.u_taken_sync.stage1$_SDFF_PP0_/SI
    5.79 1 30.2 0.0 21.8 0.0 100.0 logic hold u_lane[0].u_lane.u_buffer.window_hold[29]$_SDFFE_PP0P_/QN -> u_lane[0].u_lane.u_buffer.window_hold[20]$_SDFFE_PP0P_/SI
    5.88 1 30.3 0.0 21.6 0.0 100.0 logic hold u_lane[0].u_lane.u_buffer.window_hold[28]$_SDFFE_PP0P_/QN -> u_lane[0].u_lane.u_buffer.window_hold[11]$_SDFFE_PP0P_/SI
    5.89 1 33.2 0.0 31.5 0.0 100.0 logic hold u_lane[2].u_lane.u_context.segment[7].integrator[3]$_SDFFE_PP0P_/QN -> u_csr.lane_regs[3].init_phase[16]$_SDFFE_PP0P_/SI
    5.94 1 30.8 0.0 24.7 0.0 100.0 logic hold u_lane[3].u_lane.u_buffer.window_hold[50]$_SDFFE_PP0P_/QN -> u_lane[3].u_lane.u_coef.taps_hold[19]$_SDFFE_PP0P_/SI
    6.08 1 33.2 0.0 30.9 0.0 100.0 logic hold u_lane[2].u_lane.u_interp.sample_valid$_SDFF_PP0_/QN -> u_lane[3].u_lane.u_control.sts_symbols[12]$_SDFF_PP0_/SI
    6.12 1 30.5 0.0 21.6 0.0 100.0 logic hold u_lane[0].u_lane.u_buffer.window_hold[30]$_SDFFE_PP0P_/QN -> u_lane[0].u_lane.u_buffer.window_hold[22]$_SDFFE_PP0P_/SI
    6.19 1 32.8 0.0 29.6 0.0 100.0 logic hold u_lane[0].u_lane.u_context.segment[3].count[5]$_SDFFE_PP0P_/QN -> u_merge.tail[6]$_SDFFE_PP0P_/SI

