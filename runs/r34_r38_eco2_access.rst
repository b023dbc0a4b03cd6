.. ============================================================================
.. r34_r38_eco2_access.rst
.. Record of runs r34 to r38: ECO 2 with the start-cycle access
.. ============================================================================

=============================================
r34 to r38: ECO 2 with the start-cycle access
=============================================

Runs r34 to r38 are the four shipping levels laid out again after the second
attempt at fault 3's access time (specification, sections 15.3 and 15.8),
made in one working build with ``make finish gds eco equiv`` at eight
threads (two layouts side by side) and signed off one at a time with
``make level-check-signoff`` (``--record``). The released levels' databases
of r32 and r33 stayed in the same build folder as the start of the frozen
checks.

Change
======

In ECO 2's first version each AHB access took two core cycles more than
released, and the locked ``underrun`` run failed at 0.8333 ns (r31). The
bridge's core half now gives the register block the start event as its
request, and the held write flag, address and data of the AHB half in that
cycle, and its own copies while the access stays open. The request copy is
gone. An access thus takes one core cycle more than released. Sign-off's
lock, design and bench checks on the 1.2 GHz ECO level's RTL passed the
``underrun`` run at 0.8333 ns before layout (17 of 18 bench items, the 18th
being the pending row of that run, which had nothing left to cover), and
the 1.0667 GHz level's bench passed 17 of 17.

The 1.2 GHz ECO level also takes the core M6 pairs every 2.7 um and macro M6
straps every 1.35 um (specification, section 15.6). In the flow's estimate
on r31's placed database with sign-off's instance power:

======================================  ========  ========
Grid                                    VDD       VSS
======================================  ========  ========
r31's (macro M6 every 2.7 um)           2.18%     2.32%
core M6 pairs every 2.7 um as well      2.09%     2.20%
and macro M6 every 1.35 um              1.72%     1.94%
======================================  ========  ========

Its first global routes overflowed on 42,558 tracks (23,903 at the 1.0667
GHz ECO level) and converged with none left. Detailed routing ended with no
violation, and the flow read +21.9 ps of setup and +5.8 ps of hold after
the final stage.

r34: the 1.2 GHz ECO level
==========================

Every check passed, the locked ``underrun`` run, coverage, mutants and the
netlist runs among them. The run failed on the pending row of the drop,
which no longer had a miss to cover::

    PASS  crossings    19 of 19 items passed, 859 s
    PASS  bench        17 of 17 items passed, 1069 s
    FAIL  ir           2 of 3 items passed, 1591 s
            fail pending/drop/VSS: nothing fails under the pending row delphinium_cdr_1200_eco1:ir:drop/VSS: remove the row
    PASS  gatesim      24 of 24 items passed, 1669 s
    PASS  mutants      2 of 2 items passed, 1824 s
    SIGNOFF FAIL delphinium_cdr_1200_eco1 (not signed off): 28 passed; failed: ir; not applicable: antenna, rebuilt, levels, faults, record

The drop read 2.0394% on VDD at lane 0's odd bank and 2.2441% on VSS at lane
3's coefficient RAM, at 113.45 mW. The rows of the drop, the bench run,
coverage, mutants, gatesim and the own drop check left ``signoff/pending``.
The own checks passed, the drop at 1.25 times the power at 2.805%.

The layout reports first stopped on the worst func path, from the bridge's
held address into a lane register under the bound of one core period, since
such a bound ignores clock latency and the report looked for a launching
edge among the propagated arrivals. The report now takes the clock's ideal
edge for it (``flow/path_report.tcl``)::

    35.60     15    782.3    0.0    0.0    0.0  100.0  logic  setup    u_bridge.held_addr[8]$_DFFE_PP_/QN -> u_csr.lane_regs[0].init_phase[23]$_SDFFE_PP0P_/D

r35 to r37: the 1.0667 GHz levels
=================================

::

    SIGNOFF PASS delphinium_cdr_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS delphinium_cdr_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN delphinium_cdr_lowpower (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks of r35 and r36 passed, the floorplan rule at 54.66% and
71.26% of starting utilization. The low-power level starts at 71.48%,
under the bar of 71.5%. The compact level's setup margin is +11.2 ps, on
paths from ``smp_segment`` under its port budget to the ingress's answer
counts. The low-power level's power over the full-rate window, 75.60 mW,
stays open against its goal of 70 mW.

The capture check of r35 masked 1,013 flops in its at-speed pulses on
``core_clk``, against 63 in r28. 950 of them are the register block's,
which now capture through the AHB half's held access
(``checks/capture/seed1/masked.txt``). Every flop was still compared at the
shift clock, with no mismatch over seeds 1 to 3.

The change was reviewed after these layouts, with a directed bench of the
bridge, the AHB slave and the register block under random accesses and
resets, at both core periods (findings R7 and R8 in
``doc/design_review.rst``, neither a fault of the circuit). That bench ran
outside the repository and is not kept.

r38: the 1.2 GHz ECO level again
================================

The same layout, with the pending rows of the level taken out, signed off
again and passed, with the same figures as r34::

    PASS  bench        17 of 17 items passed, 892 s
    PASS  ir           2 of 2 items passed, 1252 s
    PASS  coverage     3 of 3 items passed, 1276 s
    PASS  gatesim      24 of 24 items passed, 1439 s
    PASS  mutants      2 of 2 items passed, 1584 s
    SIGNOFF PASS delphinium_cdr_1200_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Figures
=======

==================  ==============  =========  ============  =============  ==============
Figure              r34             r35        r36           r37            r38
==================  ==============  =========  ============  =============  ==============
Level               ``_1200_eco1``  ``_eco1``  ``_compact``  ``_lowpower``  ``_1200_eco1``
Netlist cells       45,276          44,874     44,874        45,347         45,276
Cell area (um2)     7,779.1         7,778.8    7,762.8       8,064.2        7,779.1
Setup at SS (ps)    +31.1           +71.6      +11.2         +51.9          +31.1
Hold at SS (ps)     +20.2           +17.5      +9.3          +3.8           +20.2
Hold at FF (ps)     +5.8            +4.7       +3.9          +4.4           +5.8
Power, window (mW)  113.45          100.80     100.60        75.60          113.45
Drop, worst rail    2.244%          2.162%     2.213%        1.791%         2.244%
Wire length (um)    424,749         412,697    372,640       410,128        424,749
Verdict             FAIL (row)      PASS       PASS          OPEN (power)   PASS
==================  ==============  =========  ============  =============  ==============

After sign-off
==============

The own checks (``make level-post-signoff``) passed at every level. The
hand-off views and their read-back were then made in the same build with
``make views readback``. The trial top first stopped on the AHB reset
pin's bound to the bridge's own synchronizer, a hand-off constraint that
names a register inside the block; it now leaves that line out and logs
it (``flow/budget_top.tcl``). No read-back endpoint was left unconstrained,
and no budget-top row read a miss on the netlist.

==============================  ===========  ================================  ======================
Level                           Own checks   Read-back against sign-off        Budget top (rows)
==============================  ===========  ================================  ======================
``delphinium_cdr_1200_eco1``    12 of 12     12 of 12 within 0.001 ps          93 met, 23 pessimistic,
                                                                               4 no model check
``delphinium_cdr_eco1``         12 of 12     12 of 12 within 0.001 ps          91 met, 25 pessimistic,
                                                                               4 no model check
``delphinium_cdr_compact``      12 of 12     12 of 12 within 0.001 ps          94 met, 22 pessimistic,
                                                                               4 no model check
``delphinium_cdr_lowpower``     12 of 12     12 of 12 within 0.001 ps          93 met, 23 pessimistic,
                                                                               4 no model check
==============================  ===========  ================================  ======================

Not run on these layouts: one ``make signoff`` or ``make release`` call
over the six levels.
