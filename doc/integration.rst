.. ============================================================================
.. integration.rst
.. Notes for chip integration and test engineering
.. ============================================================================

=========================
Integration notes
=========================

1. Views
========

``make views`` writes the hand-off views of the final layout into
``build/flow/handoff``.

====================================  ===============================================
View                                  Content
====================================  ===============================================
``delphinium_cdr.gds``                layout; the twelve macros are black boxes whose
                                      GDS comes from the memory provider
``delphinium_cdr.lef``                abstract with signal pins on M4 and M5, supply on M9
``delphinium_cdr_slow.lib``          timing models at SS, TT and FF, each written in
``delphinium_cdr_typical.lib``        a session with one corner loaded
``delphinium_cdr_fast.lib``
``delphinium_cdr.v``                  final netlist
``delphinium_cdr_*.spef``             parasitics per corner
``func.sdc`` ... ``bist.sdc``         the four mode constraints with the common files
                                      that they source
``scan_chains.txt``                   chain order, domains, polarity and lockups
====================================  ===============================================

The timing models are written from constraints without the port driving
cells, so that an arc does not include the driver of the clock port.

2. Rules for the surrounding logic
==================================

The rules below are part of the interface. Each follows from a case that
the block cannot handle alone.

* The acquisition memory controller clears its request queue when
  ``core_rst_n`` is asserted. No register of the block survives the reset
  to tell a stale return from a new one.
* ``core_rst_n`` is held low for at least 24 ``core_clk`` cycles with
  ``ahb_hclk`` running, and ``ahb_hresetn`` for at least 9 ``ahb_hclk``
  cycles with ``core_clk`` running. Shorter resets can leave one bridge half
  out of reset before the other has cleared.
* ``jtag_tdo`` changes on the falling edge of ``jtag_tck``. The chip's TAP
  link re-times it on a falling edge, so the 10 ns output budget counts from
  one falling edge to the next. Counted against the rising edge the budget
  would be zero.
* Software keeps the loop's step between 1 and 7 samples per symbol and
  writes lane registers only while the lane is idle. It reloads the
  coefficients after BIST.

3. Test
=======

The block has 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``, shifted
with ``scan_mode`` and ``scan_en`` high at 100 MHz, with all three clocks
driven by the tester. Every scan flop is an ``SDFH`` whose QN output feeds
the next, so the data inverts at each flop; ``scan_chains.txt`` gives the
polarity of every position and of each chain's output. A ``DLLx1`` lockup
latch stands wherever a chain passes from one clock domain to another, and
every chain ends on a ``core_clk`` flop. In ``scan_mode`` each reset pin
asserts its domain's reset directly, and the last stage of each reset
synchronizer is shifted to 0.

BIST is started and read through the TAP. The sequence below runs March C-
on all twelve macros and takes 3,348 ``core_clk`` cycles in the netlist
simulation of run r05, against a limit of 50,000.

=====  =====================================================================
Step   Action
=====  =====================================================================
1      Load the instruction MBIST_CTRL (0010).
2      Shift 13 bits: bit 0 set (start), bits 12:1 the macro mask (0xFFF).
3      Load MBIST_STATUS (0011) and shift 16 bits until bit 0 (done) is set
       and bit 1 (busy) is clear.
4      Bits 15:4 give the fail flag of each macro, lane l's even bank, odd
       bank and coefficient RAM at bits 4 + 3l, 5 + 3l and 6 + 3l.
=====  =====================================================================

A request made while a lane runs is acknowledged and refused, and sets bit 2
(rejected).
