.. ============================================================================
.. r05_full_signoff.rst
.. First whole sign-off run
.. ============================================================================

==================================
r05: first whole sign-off run
==================================

Run r05 carries the start-up fill, the OR-form reset bypass, port buffers,
chains that end on core_clk flops and the macro pin edges on M5 tracks. It
routed with no marker. The whole sign-off ran in 39 minutes with 8 cores.

::

    PASS  slack        84 of 84 items passed
    PASS  lvs, equiv, rtl, grid, placement, macros, routing, drc, ir, sdc,
          bench, coverage, mutants, corners, parasitics, size, structure, goals
    ERROR gatesim      final/build: the bench does not build: syntax error,
                       unexpected release
    FAIL  crossings    synchroniser/...: logic between stage 1 (u_mbist_ctrl.u_ack_sync.stage1)
                       and u_mbist_ctrl.u_ack_sync.stage2 takes u_tap.state[0] ...
                       other/core_rst_n: jtag_trst_n: matches no crossing
    FAIL  electrical   slew/func/SS: 8 pins over; worst u_core_reset.stage[0]$_DFF_P_/SE
                       0.4348 ns (at most 0.32)
                       port_buffers: 1 ports meet logic with no buffer: smp_data[20]
    ERROR record       runs/signoff.csv has no row for delphinium_cdr

==================  =========================================================  ==========================================
Item                Cause                                                      Fix in r06
==================  =========================================================  ==========================================
gatesim             the bench was being edited while the run read it; a        none to the design; the bench as committed
                    variable named ``release`` stood there for a few minutes   builds
crossings           Test-Logic-Reset clears the TCK-side BIST synchronizers     those entries name ``u_tap.state`` under
                                                                               gated_by; TRST left out of the capture entry
slew                the scan-enable tree met its limit on estimated wires,     repair at placement with a 30 ps slew
                    and later repair treats the constant net as settled        margin
port_buffers        repair removed one port buffer on a setup path             port buffers held against repair
==================  =========================================================  ==========================================

Figures of r05, from sign-off's report:

=============================  ==========
Figure                         Value
=============================  ==========
setup slack, SS, every mode    +60 ps
hold slack, FF                 +3.7 ps
clock skew                     21 ps
clock slew at registers, TT    37 ps
static drop at the workload    2.07%
workload power                 85.4 mW
cell area                      7,625 um2
utilization after routing      56.2%
=============================  ==========

The workload power holds 73.4 mW of macro power, because the kit's macro
views carry internal power of their own and the limits add 1.2 mW per macro
on top. The static drop is therefore read at more than the planned power.

The project's own checks on the same netlist: all 16 chains shifted intact
once the chain description counted the TAP's falling-edge flop as taking its
bit in the same cycle (it had failed chain 7 by one cycle); BIST passed on
all 12 macros in 3,348 core_clk cycles; the four-state runs found every
control output known after every reset, also with TCK stopped and TRST low.
