.. ============================================================================
.. r06_signoff_and_eco.rst
.. Second whole sign-off, and the scan-control ECO
.. ============================================================================

=========================================
r06: second sign-off and the first ECO
=========================================

Run r06 carries the wider lane gaps, the held port buffers, the slew margin
at placement and the crossing entries with ``gated_by``. It routed with no
marker. Sign-off passed crossings, slack (84 of 84), power, IR drop, DRC,
LVS, routing, equivalence, rtl and the function checks, and failed two:

::

    FAIL  electrical   slew/func/SS: 11 pins over; worst rebuffer81/A 0.356 ns (at most 0.32)
    FAIL  gatesim      final/test=workload: fails from seed3: [1.407 ns] lane 0 word
                       7f2f9279 has no record but is not zero

The 11 pins are the inputs of ten buffers and one delay cell that a single
``HB1xp67`` delay cell drives on the scan-enable tree. Repair placed it while
the net was free at placement; every mode then holds the net constant, so
no later repair looks at it. The ECO stage ``eco/scan_control_slew.tcl``
makes every buffer or delay cell of the scan_en and scan_mode trees that
drives more than two cells a ``BUFx4``, on the routed database. On r06 it
resized 47 cells and rerouted 56 nets, with no router marker.

The gate-level failure is the bench's: started from a random state, the
netlist showed ``sym_valid`` high before the reset had acted, and the bench
judged that beat. The bench now judges outputs only after a core reset has
acted, as the gate-level rules ask.

The run was stopped before its last timing audits (clocks, constrained,
exceptions) had printed, once the fix for both failures was in hand.

=============================  ==========  ==========
Figure                         r05         r06
=============================  ==========  ==========
router markers                 0           0
slack items passed            84 of 84    84 of 84
slew pins over 320 ps          8           11
ports without a buffer         1           0
crossings                      2 fail      pass
=============================  ==========  ==========
