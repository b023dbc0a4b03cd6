.. ============================================================================
.. r03_first_signoff.rst
.. First routed layout through sign-off's logic, timing and layout checks
.. ============================================================================

=========================================
r03: first sign-off of a routed layout
=========================================

The third route closed with no router marker. Sign-off ran its logic,
timing, layout and deck groups on it (``--only logic,timing,layout,decks``);
the function group was left out because the bench was not ready. The run
was stopped after 35 minutes, while the power check was still building the
bench on the final netlist (the bench then took over half an hour to
compile), so power, IR drop, routing, clocks and DRC gave no verdict.

::

    PASS  size         note: the design has 45357 of the 100000 cells planned
    FAIL  structure    fail unread_input: ahb_htrans[0]
    PASS  lvs, grid, equiv, placement, parasitics, corners, macros, rtl
    PASS  slack        84 of 84 items passed
    FAIL  crossings    unlisted/func: 183 crossings with no [[crossing]] entry:
                       ahb_hresetn (asynchronous) to u_bridge.u_core_alive_sync.stage2 ...
                       u_bridge.held_wdata to scan_out ...
    FAIL  electrical   slew/func/SS: 80 pins over; worst rebuffer3/A 0.4615 ns (at most 0.32)
                       port_buffers: 145 ports meet logic with no buffer or pad between

Each failure was read to its cause.

=================================  ===================================================  ======================================
Failure                            Cause                                                Fix
=================================  ===================================================  ======================================
``ahb_htrans[0]`` unread           AHB-Lite needs only HTRANS[1] to tell a transfer     listed under [[allow]] with the reason
ahb_hresetn to every AHB register  the reset bypass multiplexer was built as an OA222   bypass written as an OR of the pin
                                   with a consensus term on the raw pin                 under scan_mode
held data to ``scan_out``          chains ended on AHB or TAP flops, and ``scan_out``   every chain ends on a core_clk flop;
                                   is timed on core_clk outside shift                   the chain check holds it
crossings without entries          no [[crossing]] table yet                            entries for every scheme, with reasons
scan_en slew 461 ps                the mode constraints hold scan_en constant, and      case analysis lifted on scan_en and
                                   repair leaves constant nets alone                    scan_mode before placement repair
ports without buffers              no port buffering step                               ``buffer_ports`` before repair
=================================  ===================================================  ======================================

Two faults were found in the project's own checks on the final layout. The
chain check stopped at the TAP's scan multiplexers, because repair had
swapped the like pins of their AND pairs; the multiplexers are now held
against repair once placement is done. The flow's own timing of the
extracted layout read -40.8 ps of hold, where sign-off's read none
negative; the flow's figure came from a session with all modes and corners
loaded, and sign-off's, one mode and corner at a time, is the one judged.
