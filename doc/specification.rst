.. ============================================================================
.. specification.rst
.. Delphinium-CDR block specification
.. ============================================================================

==============================
Delphinium-CDR specification
==============================

1. Design
=========

The RTL is frozen at the commit that carries run r06's netlist. A later RTL
change needs a reason from a report, a review or a failing test.

Delphinium-CDR re-times a stored PAM4 waveform in the way a reference
receiver would. Sample blocks arrive from the acquisition memory controller
on the north edge and are held per lane in sample buffers. Each lane
interpolates the stored waveform at a recovered phase, slices the result into
PAM4 decisions, and feeds a timing loop that moves the phase. A merge sends
every symbol's decision, interpolated sample and recovered phase to the eye
and jitter engine on the south edge. The ASIC carries four copies of the
block, one per input channel.

The block is one flat level, ``delphinium_cdr``, in ASAP7 at 1.0667 GHz. The
sizing parameter ``LANES`` is planned at 4. Each lane interleaves eight record
segments with one loop context per segment and yields one symbol per cycle.

The port-level behaviour and the register map are given in
``doc/interface.rst``. This document gives the function, pipeline, memories,
clocking, test structure, floorplan and power grid, and derives the main
sizes and margins.

2. Lane function
================

2.1 Segments
------------

A stored record is split by software into eight segments per lane. Segment
``s`` of lane ``l`` is processed by loop context ``s`` of that lane. Each
segment is supplied with its own sample stream by the acquisition memory
controller, and emits exactly ``SPAN`` symbols. Its first ``OVERLAP`` symbols
lie in the part of the record that the previous segment also covers, so they
are marked as not settled. The controller chooses where each segment's
stream starts, so that the settled symbols of consecutive segments join.

2.2 Sample window
-----------------

Each segment owns a circular window of 256 samples in the lane's sample
buffer, held as 32 words of eight samples. Word ``w`` (0 to 31) holds samples
``8w`` to ``8w+7``, sample ``8w+k`` in bits ``8k+7:8k``. Even words are in the
even bank and odd words in the odd bank, at bank address
``{segment[2:0], w[4:1]}``. The window is filled in blocks of 32 samples
(four words). Block ``b`` (0 to 7) of the window holds words ``4b`` to
``4b+3``. The ``k``-th block returned for a segment since its start
(counting from 0) holds samples ``32k`` to ``32k+31`` of the segment's stream
and is written to block ``k mod 8``.

2.3 Phase
---------

Each segment keeps a 24-bit phase. Bits 23:16 are the integer sample index
``i`` in the 256-sample window, bits 15:0 the fraction. The interpolator uses
the eight samples ``i`` to ``i+7`` (indices modulo 256) and coefficient phase
``p = phase[15:9]``. At a segment's start its phase is the lane's
``INIT_PHASE`` register.

2.4 Interpolator
----------------

Coefficient word ``p`` (0 to 127) of the lane's coefficient RAM holds eight
signed 8-bit taps, tap ``k`` in bits ``8k+7:8k``. Taps are in Q1.6 format
(64 is unity gain). With samples ``x[k]`` (signed 8-bit) and taps
``c[p][k]``, the interpolated sample is::

    acc = sum over k = 0..7 of c[p][k] * x[i+k]          (19-bit signed)
    y   = saturate_9((acc + 32) >>> 6)                     (9-bit signed)

``>>>`` is an arithmetic shift right, and ``saturate_9`` clamps to the range
-256 to 255.

2.5 Slicer and timing-error detector
------------------------------------

Each lane has three thresholds ``T0 <= T1 <= T2`` and four decision levels
``L0`` to ``L3``, all signed 9-bit. The decision is::

    d = 0 if y < T0,  1 if y < T1,  2 if y < T2,  else 3

The level error is ``e = y - L[d]`` (10-bit signed), with sign
``es = sgn(e)`` in {-1, 0, +1}. The symbol sign is ``as = -1`` for ``d`` of 0
or 1 and ``+1`` for 2 or 3. The sign-sign Mueller-Muller timing error of
symbol ``n`` of a segment is::

    ted(n) = es(n) * as(n-1) - es(n-1) * as(n)            (-2 to +2)

The previous ``es`` and ``as`` are kept in the segment's context. Both are 0
at the segment's start, so ``ted(0)`` is 0. The decision levels are separate
from the thresholds, because a compressed eye has levels that are not the
midpoints of its thresholds.

2.6 Loop filter and phase update
--------------------------------

The loop has a proportional gain ``KP`` and an integral gain ``KI``, both
16-bit unsigned. The integrator ``f`` is 20-bit signed and saturates. The
nominal step ``STEP`` is 20-bit unsigned, in samples per symbol with 16
fractional bits::

    f(n+1)     = saturate_20(f(n) + ted(n) * KI)
    phase(n+1) = (phase(n) + STEP + f(n+1) + ted(n) * KP) mod 2^24

``f`` and ``ted * KP`` are sign-extended to 24 bits. A negative ``ted``
means that the symbol was sampled late, so it moves the phase back.
Software keeps ``STEP + f + ted * KP`` between 1 and 7 samples per symbol,
both bounds included. Outside that range the window can skip a block, and
the results are not defined.

2.7 Symbol record
-----------------

Every symbol gives one 32-bit record.

=========  =========  ==============================================
Bits       Field      Value
=========  =========  ==============================================
31         valid      1 for a symbol
30         settled    1 once the symbol index ``n >= OVERLAP``
29:27      segment    segment number
26:25      decision   ``d``
24:16      sample     ``y``
15:0       phase      ``phase(n)[23:8]``, the phase the symbol was taken at
=========  =========  ==============================================

2.8 Buffer occupancy and requests
---------------------------------

Each segment keeps a head block ``h`` (0 to 7), a count ``v`` of valid blocks
(0 to 8) and a count ``r`` of blocks requested and not yet written (0 to 8).
All three are 0 at the segment's start.

* The segment may request a block while it is active and ``v + r < 8``.
* A block is written to block ``(h + v) mod 8``. When both of its cycles
  are written, ``v`` rises by one and ``r`` falls by one.
* The window of symbol ``n`` is present when the blocks of samples ``i`` and
  ``i+7`` both lie within the ``v`` blocks from ``h``, counted modulo 8.
  A segment whose window is not present skips its slot: the slot gives no
  record and the context is not changed.
* After each update, when the new sample index lies outside block ``h``,
  ``h`` advances by one and ``v`` falls by one.

A block is therefore never written to a block that the segment can still
read, and a read never meets a write on one bank address.

2.9 Lane states
---------------

A lane is idle, running or draining.

=========  ===================================================================
State      Behaviour
=========  ===================================================================
idle       No requests, no symbols. Coefficients may be written and read, and
           BIST may run.
running    Segments request blocks. Once every unfinished segment holds
           eight blocks, the lane issues its first slot, and from then on
           segments emit symbols. A segment that has emitted ``SPAN``
           symbols is finished and stops requesting.
draining   Entered when software stops the lane, or when every segment has
           finished. The lane makes no new request and emits no symbols.
           The block's two-entry request queue still presents the lane's
           requests that it took earlier, at most two, the one on the port
           included. Their blocks and any other returned blocks are taken
           and dropped. The lane turns idle once the blocks of all its
           requests have returned and the pipeline is empty.
=========  ===================================================================

A start is accepted only in idle, and a lane that finished sets its done
flag. The fill after a start lets 32 segments share one request channel
without losing slots once symbols flow. Slots during the fill are not
skips. A skip is counted only for a slot of a filled, running lane whose
segment's window is not present. A stop that is still draining keeps old returns out of the next run,
because a restarted segment can only see blocks that it requested after its
start.

3. Lane pipeline
================

Each lane visits its eight segments in a fixed rotation, one a cycle, so a
segment returns to the pipeline every eighth cycle. The recursion from the
phase register through the interpolator, slicer and loop filter back to the
phase register therefore has exactly eight cycles.

=====  ===================================================================
Stage  Work
=====  ===================================================================
P0     read the segment's context, check the window, form the bank word
       addresses, byte offset and coefficient phase, drive the macros
P1     bank and coefficient reads, select the eight samples from sixteen
P2     eight 8 x 8 signed partial-product arrays to carry-save form
P3     one compressor tree over the eight products to one carry-save pair
P4     the carry-propagate add, rounding and saturation to 9 bits
P5     slicer, level error and its sign, timing error
P6     integrator and phase update
P7     write the context back, present the record to the merge
=====  ===================================================================

The margin of the recursion sits stage by stage as below. Each figure is the
worst setup slack at SS in mode func over the registers that end the stage in
all four lanes, from ``flow/stage_slack.tcl`` on the ECO database of run r10
with the router's extraction, which reads about 8 ps below sign-off's. P0
ends at the macros' inputs, and P1 at the window and tap registers, so the
macro access counts in P1.

=====  ============  ===========================================================
Stage  Slack (ps)    Worst path
=====  ============  ===========================================================
P0     64.7          segment rotation to an odd bank's read enable
P1     143.5         bank order to the window register, through the macro read
P2     220.5         synchronized core reset to a partial-product register
P3     94.2          partial product to the compressor tree's sum
P4     70.3          tree carry through the final add, rounding and saturation
P5     49.9          lane threshold register through the slicer to the KI term
P6     56.7          segment rotation through the integrator to the P7 register
P7     149.1         synchronized core reset to a context register
=====  ============  ===========================================================

The slicer, the loop filter and the context read that selects their segment
(P5, P6 and P0) hold the least margin. The multiplier stages keep more,
because the compressor tree was split over P2 to P4. The worst paths of the
whole block at SS are the P5 paths from the lane threshold registers, which
software writes only while the lane is idle; they are timed as single-cycle
paths all the same.

The pipeline advances when the merge can take a record (``advance``) and is
held otherwise. The lane's datapath clock gate is enabled by ``advance`` or
by the synchronized reset. The macros are on the ungated clock. A read is
issued only in an advancing cycle, and the registers that take the read data
load in the cycle after each read, stall or not.

4. Memories
===========

Each lane holds three macros: two ``fakeregfile_128x64`` sample banks (even
and odd words) and one ``fakeram7_128x64`` coefficient RAM. They are reached
through the wrappers ``cdr_sram_1r1w`` and ``cdr_sram_1rw``, which hold the
BIST multiplexers. The write mask of the banks is tied to all ones. Their
Liberty is typical only, so their timing and power are estimates and carry
the 10% derate.

The wrapper instances are listed below. Each holds its macro as ``u_macro``.

==========================================  ====================  ============  ===================
Wrapper instance (lane l)                   Macro                 Size (um)     Use
==========================================  ====================  ============  ===================
``u_lane[l].u_lane.u_buffer.u_even``        fakeregfile_128x64    8.36 x 33.6   even sample words
``u_lane[l].u_lane.u_buffer.u_odd``         fakeregfile_128x64    8.36 x 33.6   odd sample words
``u_lane[l].u_lane.u_coef.u_ram``           fakeram7_128x64       16.72 x 21.6  coefficient phases
==========================================  ====================  ============  ===================

A 256-bit block is written to the banks in two cycles: words ``4b`` and
``4b+1`` in the first, ``4b+2`` and ``4b+3`` in the second. Each lane writes
at most one block every two cycles.

The March C- engine ``cdr_mbist`` of each lane tests its three macros in
parallel with solid and checkerboard backgrounds::

    up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)

The run takes about 2,600 ``core_clk`` cycles. After a run every word of a
tested macro holds 0x5555555555555555 at an even address and
0xAAAAAAAAAAAAAAAA at an odd one. BIST overwrites samples and coefficients,
so software reloads the coefficients afterwards.

5. Clocks, resets and modes
===========================

5.1 Clocks
----------

=============  ================================  ===========  ==============
Clock port     Domain                            Period       Shift period
=============  ================================  ===========  ==============
``core_clk``   lanes, buffers, merge, registers  0.9375 ns    10 ns
``ahb_hclk``   AHB-Lite slave, bridge half       2.5 ns       10 ns
``jtag_tck``   TAP and its data registers        20 ns        10 ns
=============  ================================  ===========  ==============

The three clocks are asynchronous in every mode except scan shift, where the
tester drives all three at 100 MHz and they are timed together.

5.2 Resets
----------

All resets are active-low asynchronous inputs. ``core_rst_n`` and
``ahb_hresetn`` pass through two-flop reset synchronizers and act
synchronously, because ASAP7's scan flops have no asynchronous clear. The
synchronized core reset is ORed into every functional clock-gate enable, so
that it reaches registers behind a closed gate. ``jtag_trst_n`` clears the TAP
controller, instruction register, update registers and ``jtag_tdo``
asynchronously, as IEEE 1149.1 requires, through ``DFFASRHQNx1`` flops behind
scan multiplexers, so ``jtag_tdo`` reads 0 from the assertion on.
In ``scan_mode`` each synchronized reset also follows its pin, so that test
can assert it, and the last synchronizer stage, which is on a chain, is
loaded with 0. The asynchronous clear of the TAP is held inactive.

The minimum lengths below cover the reset synchronizer, the clock-gate latch
and one gated edge, the other domain's view of the reset through its own
synchronizer, and the return of the cleared bridge toggle.

================  ===========================================  ==============================
Reset             Minimum length                               Clocks that must run
================  ===========================================  ==============================
``core_rst_n``    24 ``core_clk`` cycles and 9 ``ahb_hclk``     ``core_clk``, ``ahb_hclk``
``ahb_hresetn``   9 ``ahb_hclk`` cycles and 24 ``core_clk``     ``ahb_hclk``, ``core_clk``
``jtag_trst_n``   one ``jtag_tck`` period (20 ns)              none for the TAP's own clear
================  ===========================================  ==============================

A reset of one domain alone has these effects.

* ``core_rst_n``: every lane turns idle, and contexts, buffer occupancy,
  ingress, merge and every register of the map return to their reset
  values. Macro contents are kept. The BIST engines stop and their status
  clears. Both halves of the AHB bridge are held in reset, so AHB accesses
  get an ERROR response until both halves are out of reset. An access that
  the core executed just before the reset took hold is answered ERROR too,
  and a coefficient write among these keeps its effect. The TAP is not
  affected, and a BIST request already high at the TAP is acknowledged
  without starting BIST.
* ``ahb_hresetn``: the AHB slave and both bridge halves reset. Core
  registers and lanes keep running. An access that the core had already
  executed keeps its effect, and no access is replayed or invented. In the
  levels with ECO 2 an access whose request reaches the core after the pin
  has fallen is dropped (section 15).
* ``jtag_trst_n``: the TAP enters Test-Logic-Reset, the instruction register
  holds IDCODE, and the BIST request falls. A BIST run already started in the
  core goes on to its end.

No port accepts a transfer while the logic behind it is in reset:
``smp_ready``, ``smp_req_valid`` and ``sym_valid`` are low during the core
reset, and AHB transfers are answered with ERROR until both halves are out
of reset.

5.3 Modes
---------

=========  ==================  =============  ===========  =================================
Mode       Clocks              ``scan_mode``  ``scan_en``  Purpose
=========  ==================  =============  ===========  =================================
func       functional periods  0              0            normal operation
shift      all at 10 ns        1              1            scan shift at 100 MHz
capture    functional periods  1              0            launch-on-capture at speed
bist       functional periods  0              0            March BIST on the macros
=========  ==================  =============  ===========  =================================

Setup closes at SS (0.63 V, 100 C) with 5% OCV, and hold at SS and FF. The
clock uncertainty is 28 ps for setup and 10 ps for hold on every clock in
every mode.

6. Control and crossings
========================

The AHB-Lite slave runs on ``ahb_hclk`` and hands each access to the
register block in the core domain through a request and acknowledge bridge.
Every register lives in the core domain. The map is in ``doc/interface.rst``.

=================  =============  ====================================  ====================
From               To             Signals                               Scheme
=================  =============  ====================================  ====================
``ahb_hclk``       ``core_clk``   bridge request toggle                 2-flop synchronizer
``ahb_hclk``       ``core_clk``   held address, write data, write flag  qualified
``core_clk``       ``ahb_hclk``   acknowledge toggle, core reset state  2-flop synchronizer
``ahb_hclk``       ``core_clk``   AHB reset state                       2-flop synchronizer
``ahb_hresetn``    ``core_clk``   AHB reset pin (ECO 2)                 2-flop synchronizer
``core_clk``       ``ahb_hclk``   held read data and error              qualified
``jtag_tck``       ``core_clk``   BIST request level and macro mask     synchronizer, qualified
``core_clk``       ``jtag_tck``   BIST acknowledge, done, fail flags    synchronizer, qualified
=================  =============  ====================================  ====================

Each bridge half is held in reset while either reset is asserted, using the
other domain's reset state carried by a synchronizer, so a reset of one side
alone can neither replay the last held access nor invent one.

The BIST start is a four-phase handshake. The TAP raises the request level
with the macro mask held, the core answers with its acknowledge level, the
TAP then lowers the request, and the core lowers the acknowledge. The core
starts BIST only on a request that it has seen low since its own reset, and
only while every lane is idle and no coefficient access or lane start is
being executed. A request refused because a lane is not idle, or because
such an access or start is under way, is acknowledged and flagged as
rejected. A request not seen low since the reset is acknowledged without
the flag.

7. Test
=======

Every flop is on one of 16 scan chains, balanced within eight flops and
ordered by placement. Plain flops are swapped for ``SDFHx1`` after the
floorplan. The chains are stitched after the first global placement, with a
``DLLx1`` lockup latch wherever a chain passes from one clock domain to
another. No chain ends on the first stage of a synchronizer. ``SDFH`` has
only a QN output, so a chain inverts at each flop.

Clock gates are ``ICGx*`` cells behind ``cdr_clock_gate``, one for each
lane's datapath and one for each BIST engine, with the test enable on
``scan_en``. ``scan_en``, ``scan_mode``, BIST control and coefficient write
data get buffer trees along the strip.

The TAP follows IEEE 1149.1 with a 4-bit instruction register.
Its instructions are in ``doc/interface.rst``.

8. Size
=======

8.1 Lane count
--------------

``LANES`` is set to 4. The first synthesis of the full design gave 45,472
cells and 12 macros at four lanes, against the requirement's estimate of
about 50,000 instances and 12 macros. The lane count is chosen by the sum of
the relative errors in instances and in macros.

=======  ============  =======  ===============  ============  ===========
Lanes    Instances     Macros   Instance error   Macro error   Sum
=======  ============  =======  ===============  ============  ===========
4        45,472        12       9.1%             0%            9.1%
3        about 38,200  9        23.6%            25%           48.6%
=======  ============  =======  ===============  ============  ===========

The three-lane count is the four-lane count less one lane's cells.

8.2 Cells by unit
-----------------

The planned size is corrected to the first synthesis, before scan and timing
repair. Gates are counted with the register that they feed, so a unit's count
includes its share of the shared logic. The per-lane rows are lane 0's, and
the lanes differ by under 2%. Synthesis keeps every register.

============================================================  =======  =======
Unit                                                          Cells    Flops
============================================================  =======  =======
Interpolator (per lane)                                       2,479    436
Segment contexts (per lane)                                   1,455    515
Slicer and loop filter (per lane)                             1,231    148
Sample buffer control (per lane)                              1,065    174
Lane control, BIST engine, coefficient store (per lane)       1,009    204
Four lanes                                                    28,854   5,908
Ingress with the holding FIFOs                                8,342    2,620
Registers                                                     3,925    955
Merge                                                         992      259
AHB slave, bridge, TAP, BIST control, reset synchronizers     1,110    339
Port and shared gates                                         2,249    0
Block                                                         45,472   10,081
============================================================  =======  =======

The holding FIFOs are larger than planned (two 256-bit blocks per lane) and
the interpolator smaller, because its products stay in carry-save form.

9. Floorplan and power
======================

9.1 Outline
-----------

The outline is a strip four times as long as it is wide, between the
acquisition memory controller on the north long edge and the eye engine on
the south long edge. It is sized at 54% starting utilization: standard cells
with the growth of every plain flop to its scan flop, taps and macros, over
the core. The core sits 1.08 um inside the die on every side.

===============================  ===================================
Figure                           Value
===============================  ===================================
Cell area at synthesis           6,461 um2
Growth to scan flops             733 um2 (10,061 flops)
Macro area                       3,692 um2 (12 macros)
Core                             288.36 x 70.47 um, 20,321 um2
Die                              290.52 x 72.63 um, 21,100 um2
Aspect                           4.00
Utilization at the floorplan     54.1%
===============================  ===================================

These figures are those of the frozen RTL's netlist (run r06), and fix the
outline. The die is solved from them once: its height h gives a core of
h - 2.16 um of rows and 4h - 2.16 um of sites, whose area is the
fixed area divided by 0.54, each rounded to the row height (0.27 um) and site width
(0.054 um). ``flow/floorplan.tcl`` holds the die and core as these fixed
figures and prints the utilization that the current netlist gives in them,
and the floorplan check holds it within one point of 54%.

9.2 Placement of units
----------------------

The west end holds a control column of 21.7 um for the AHB-Lite slave,
bridge, registers, TAP, BIST control and reset synchronizers, beside their
pins. The four lanes follow as tiles of 66.7 um, lane 0 nearest the west.
The column is narrower than the plan's 30 um because each tile needs two
gaps of tapped rows beside its macros, and the core is 288 um long at 54%;
the column gives way to the tiles.
In each tile the three macros stand in a band whose top lies 20 rows below
the north core edge, so that the ingress registers and the request arbiter
run in a row above it. The datapath fills the 33 um below the band, and the
merge's output registers run along the south edge.

An even lane runs, from west to east, coefficient RAM, logic column, even
bank, channel and odd bank. An odd lane is its mirror image, so neighbouring
tiles meet back to back at their odd banks or at their RAMs and leave no
sliver of rows. Each pin edge faces logic: the two banks face the channel,
which holds the write logic and the window select, and the RAM faces the
column that holds the coefficient registers and the first multiplier stage.
Macros are placed in R0 or MY only, since their pins are on M4 and must stay
horizontal. Each macro's pin edge is moved onto the nearest M5 track (offset
0.012 um, pitch 0.048 um) away from its back, because the router reaches the
M4 pins cleanly only where a via can drop at the pin edge.

Every macro has a keep-out of 1.08 um, with the rows cut to match, and each
gap between macros leaves rows of at least 14 um so that every row has taps.

9.3 Pins
--------

===================================  ==============================================
Ports                                Edge
===================================  ==============================================
``smp_*``                            north, spread along the whole edge
``core_clk``, ``core_rst_n``         north, at the centre
``sym_*``                            south, each lane's word below its own tile
``ahb_*``, ``jtag_*``, ``scan_*``    west
===================================  ==============================================

9.4 Power grid
--------------

Signals route on M1 to M7, and M8 and M9 carry power only. Bumps stand on a
50 um grid over the block, VDD and VSS alternating in a checkerboard, so each
rail's bumps are 100 um apart along a row and 71 um apart diagonally. The
grid is sized from a workload power of about 40 mW, about 1.9 W/mm2 over the
die, with 1.2 mW per macro.

=====  ========  ===========  ========  =========================================
Layer  Width     Pitch        Offset    Use
=====  ========  ===========  ========  =========================================
M1     0.018     row          rails     cell rails
M2     0.018     row          rails     cell rails, joined to M1
M5     0.120     5.4          0.300     straps over logic
M5     0.120     2.16         0.540     straps over each macro's M4 supply bars
M6     0.288     5.4          0.513     straps over logic and macros
M7     0.544     5.4          1.000     one pair on every M9 pair
M8     1.600     5.4          2.000     crossing M9
M9     1.600     5.4          1.000     under the bumps, three of a rail per pad
=====  ========  ===========  ========  =========================================

Widths and pitches are in um. The vias between M6 and M7 use a cut pitch of
0.34 by 0.08 um and those between M8 and M9 a pitch of 0.114 um, because the
default arrays break the cut spacing rules. The sign-off's static analysis
feeds each rail at points across each of its own bumps' 16 um pad
footprints on the M9 straps. The limit is 3% per rail at 1.25 times the
workload's power. Static drop is linear in current, so the drop at the
workload's own power must stay under 2.4%.

10. Verification
================

A bit-accurate Python model of the lane (``model/cdr_model.py``) generates
the stimulus and the expected records of every case in ``tests/cases``. The
top-level testbench ``tb/delphinium_cdr_tb.sv`` is written from this
specification and the interface document. It plays the acquisition memory
controller, the eye engine, an AHB-Lite master and a JTAG master, and checks
every record of every segment against the model. Its runs are selected with
``+test``.

=================  ======================================================================
Run                Content
=================  ======================================================================
``workload``       sustained four-lane full rate; prints ``FIGURE symbols_per_lane_cycle``
                   and ``FIGURE settled_fraction``
``compressed``     two lanes with uneven levels and equal thresholds
``lock``           one lane with a large initial phase and frequency offset
``backpressure``   random ``sym_ready``
``underrun``       slow returns, counted skips, exact records
``bunched``        returns bunched to one lane, ``smp_ready`` falls, no block lost
``discard``        an unrequested return is counted and dropped
``stoprestart``    stop with requests outstanding, old returns, restart
``coef``           coefficient load and read-back, errors while running or in BIST
``ahb``            size, alignment and decode errors, back-to-back accesses
``bist``           BIST through the TAP, rejection while a lane runs, core reset after
``resets``         each reset alone in mid-traffic at its minimum length, all together
=================  ======================================================================

``symbols_per_lane_cycle`` counts every valid record, training and settled
alike, from the cycle in which every lane has emitted its first record to the
cycle in which the first segment ends its span.

11. The 1.2 GHz grade
=====================

11.1 Scope
----------

The grade ``delphinium_cdr_1200`` runs ``core_clk`` at 1.2 GHz (0.8333 ns),
one eighth of the acquisition memory's 9,600 MT/s bin. It is a second
implementation of the frozen RTL in the same die, core, macro placement, pin
order and bump map, so the chip floorplan is unchanged. ``ahb_hclk``,
``jtag_tck``, the 10 ns shift clock, the uncertainties and the port budgets
are those of the released grade. Its limits are the specification's
``delphinium_cdr_1200`` limits, with a macro estimate of 1.35 mW, the
released 1.2 mW scaled with the clock.

The core period stands once for each grade, in ``constraints/grade_1067.sdc``
and ``constraints/grade_1200.sdc``. The mode SDCs read the file that
``SPEED_GRADE`` names and are otherwise shared. ``make GRADE=1200`` builds
the grade in ``build/flow_1200``, and its sign-off configuration and design
description are ``signoff/delphinium_cdr_1200.toml`` and
``design_1200.json`` (written by ``scripts/grade_design.py``).

11.2 Stage budgets
------------------

The recursion keeps its eight stages, so each stage must absorb 104.2 ps
(0.9375 - 0.8333 ns) of the released margin. The table gives, for each
stage, the released slack at SS in mode func (section 3, run r10 with the
router's extraction), the shortfall if only the period changed, and the
means planned to cover it. A negative shortfall is margin left.

=====  ==============  ==============  ===============================================
Stage  Released (ps)   Shortfall (ps)  Plan
=====  ==============  ==============  ===============================================
P0     64.7            39.5            SLVT on the context read and rotation decode
P1     143.5           -39.3           none; the macro read keeps 39 ps
P2     220.5           -116.3          none
P3     94.2            10.0            sizing in repair
P4     70.3            33.9            SLVT on the carry-propagate adder
P5     49.9            54.3            SLVT on the slicer and threshold compare
P6     56.7            47.5            SLVT on the integrator and phase adder
P7     149.1           -44.9           none
=====  ==============  ==============  ===============================================

Every other endpoint loses the same 104.2 ps. The inside share of a port
budget shrinks most: 430.3 ps for a sample input (0.8333 - 0.375 - 0.028 ns)
against 534.5 ps released, 385.3 ps for a symbol output, and a scan port
outside shift keeps half the period, 416.7 ps. The strip's long wires
(ingress to lane 3, the merge to ``sym_*``, the BIST, coefficient and
``scan_en`` trees) and the clock-gate enables are repaired and timed like
any other path in the four modes at SS and FF. The stage table is the
summary that decides, and sign-off's timing of every endpoint is the judge.

The shortfall is largest in P5 and P6, about 6% of the stage delay. The
SLVT cells of the kit are about 20% faster than LVT at SS, so moving the
critical cones of P0 and P4 to P6 to SLVT covers every shortfall with about
10 ps to spare, without any change of pipeline, floorplan or clock tree.
Synthesis maps against the grade's period, so it already picks SLVT where a
cone needs it, and timing repair after the clock tree swaps Vt and sizes on
the routed estimate. The clock tree, its LVT buffers, the macro clock taps
and the flops stay as in the released grade, which keeps the latency and
hold picture that the chip has been given.

P0 and P1 end and start at the macros, whose timing is typical only with a
10% derate, so their figures are estimates. The grade keeps at least 40 ps
on both. The stage figures come from the router's extraction, which reads
more capacitance than sign-off's and put setup about 8 ps low in run r10,
so the offset is on the safe side.

11.3 Vt plan
------------

Flops, clock buffers and port buffers stay LVT. Logic is mapped with LVT
and SLVT together, and no flavor is forced. The SLVT share may rise from
the released 2.5% to about 10% of cells, far below the 25% cap. SLVT
leakage is about ten times LVT's, which adds about 1 mW at TT.
Nothing in the flow caps the share, so the own check holds it to the 25%
of the limits after routing, and each run record gives the share.

11.4 Hold
---------

Faster SLVT data paths shorten the earliest arrivals at FF. The hold margin
and repair are those of the released grade, and the share of hold buffers,
counted with shift, is recorded for every mode. The released share was
2.18% against the 8% cap.

Hold repair works on every mode and corner at once, so its buffers carry no
mode. The layout reports (``make hold-modes``) count a buffer for a mode
where that mode's worst hold path through it, on sign-off's parasitics at
SS or FF, would miss the 5 ps repair margin without the delay of the hold
buffers on that path. The own hold check then holds each mode's share, as
well as the share of all hold buffers together, under the cap.

=================  =====================  =====================
Hold buffers       Released grade (r16)   1.2 GHz grade (r16)
=================  =====================  =====================
func               1.45%                  1.24%
capture            1.45%                  1.24%
bist               1.45%                  1.24%
shift              1.69%                  1.49%
all modes          2.18%                  1.98%
=================  =====================  =====================

Shares are of cell area without macros, fill, tap and decap cells. In r16's
released grade the lists of capture and bist hold exactly func's buffers,
and shift's holds func's and 227 more. The grade needs fewer hold buffers than the
released grade, so faster SLVT data paths did not raise the share.

11.5 Power and drop
-------------------

Internal and switching power scale with the clock, and so does the macro
estimate. The released workload read 85.4 mW and 2.16% of static drop (run
r10), so the grade is estimated at about 96 mW and 2.43% at the workload,
against the bar of 2.4%. The grid of section 9.4 is therefore short by about
2% of its resistance, and is strengthened inside the same bump map and M9
straps, so that the supply bumps and their feed points stay as released.
In sign-off's drop maps of run r11 the worst points lie in the rows
north of the macro band in lane 1 (VDD) and on the macros of lane 3 (VSS),
so the macros' feed through their M5 straps and the M6 and M7 layers above
them dominates. The grid is first judged at the grade's own workload in its
first sign-off, and strengthened only there, in the M7 pitch or the macros'
strap pitch, with the drop recorded before and after.

11.6 Differences from the released grade
----------------------------------------

Each difference of constraints, synthesis, floorplan, grid or flow settings
is listed below with its reason and the run that justified it.

=========================  ===================  ===============================================
Item                       1.2 GHz grade        Reason
=========================  ===================  ===============================================
Core period                833.3 ps             the grade (``constraints/grade_1200.sdc``)
Macro power estimate       1.35 mW per macro    the grade's limits, 1.2 mW scaled with the clock
Netlist simulations        core clock 0.8333    the own checks run at the grade's period
                           ns
=========================  ===================  ===============================================

Synthesis, floorplan, grid, clock tree, Vt set and flow settings are those
of the released grade. Synthesis at 833 ps met its own estimate with 10 ps
to spare and 44,654 cells (44,234 released), and the first layout of the
grade (run r13) met setup and hold in every mode at SS and FF with the
released flow, so no other setting was changed. The grid was not changed
either, because the grade's workload read 2.31% of static drop against 2.4%
(r13). The ECO stage, shared by both grades, routes again the nets that the
router left with violations, which the released layout has none of.

The grade's stage margins after routing, from ``flow/stage_slack.tcl`` on
the ECO database of run r13 with the router's extraction, are below beside
the released ones.

=====  ==============  ==============  ===========================================================
Stage  Released (ps)   Grade (ps)      Worst path of the grade
=====  ==============  ==============  ===========================================================
P0     64.7            44.1            segment rotation to the coefficient RAM's chip enable
P1     143.5           106.2           bank order to the window register, through the macro read
P2     220.5           145.5           tap register to a partial-product register
P3     94.2            57.7            partial product to the compressor tree's sum
P4     70.3            51.0            tree carry through the final add, rounding and saturation
P5     49.9            37.6            interpolated sample through the slicer to the KI term
P6     56.7            31.3            segment rotation through the integrator to the P7 register
P7     149.1           138.0           synchronized core reset to a context register
=====  ==============  ==============  ===========================================================

Each stage lost less than the 104.2 ps of the period, because synthesis
mapped the grade's cones for the shorter clock (SLVT 6.9% of cells at
synthesis against 3.8%) and repair resized them. After routing only 2.7% of
cells are SLVT, against 2.5% released. P6 holds the least margin, and the
threshold registers no longer give P5's worst path.

12. ECO 1: macro enables in scan
================================

12.1 Reason
-----------

In the released levels the twelve macros' read and write enables are live in
``scan_mode``. Every chain load therefore writes random words into the
macros, and a register file can be read and written at one word at one edge,
which leaves its read data undefined. The capture check of run r12 had to
fill the macros again after each load and mask the flops behind a colliding
register file (129 flops in one pattern of seed 2). A tester does neither,
so a capture would read what the shift wrote, and a collision gives an
unknown value to any pattern generator.

ECO 1 blocks every macro access in shift and every macro write in
``scan_mode``. It is a functional change of both released levels,
``delphinium_cdr`` and ``delphinium_cdr_1200``, which ship the same RTL.
With ``scan_mode`` and ``scan_en`` low the block is unchanged.

12.2 Behaviour
--------------

The macros behave as below after the ECO.

======================  ======================================================
Condition               Macro behaviour
======================  ======================================================
``scan_en`` high        no macro is read or written, so the contents and the
                        read data registers hold through any load and unload
``scan_mode`` high,     every macro can be read and none is written, so no
``scan_en`` low         read meets a write and the contents stay those of the
                        test's set-up in every pattern, in any order
``scan_mode`` low,      as released, in func and in bist
``scan_en`` low
======================  ======================================================

A macro that is not enabled keeps its read data output, as the macro models
give. A write that the datapath or BIST issues in a capture is dropped by
the banks, and becomes a read of the same word in the coefficient RAM,
whose chip enable stays live.

12.3 Circuit
------------

The change is made at each macro's enable pins inside the wrappers
``cdr_sram_1r1w`` and ``cdr_sram_1rw``, behind the BIST multiplexers, so that
BIST and the datapath are blocked alike. The wrappers gain the inputs
``scan_en`` and ``scan_mode``, which ``cdr_lane``, ``cdr_sample_buffer`` and
``cdr_coef_store`` pass down from the ports.

=========================  ==================================================================
Macro pin                  Patched function
=========================  ==================================================================
bank ``wen_in``            ``write_enable & ~(scan_mode | scan_en)``
bank ``ren_in``            ``read_enable & ~scan_en``
coefficient RAM ``ce_in``  ``enable & ~scan_en``
coefficient RAM ``we_in``  ``write & ~(scan_mode | scan_en)``
=========================  ==================================================================

Here ``read_enable``, ``write_enable``, ``enable`` and ``write`` are the
outputs of the BIST multiplexers of the released wrappers. Addresses and
write data are unchanged.

Three circuits were weighed. A collision guard that drops a bank read when
the bank is written in ``scan_mode`` keeps the writes live, so each
pattern's result would depend on the words that earlier patterns wrote, and
a pattern run alone or in another order would differ. An address comparator
in that guard would also sit on the read address, which P0 forms late. A
read data hold or bypass multiplexer would sit on P1's read data path and on
the loop. Blocking the writes in ``scan_mode`` needs neither, keeps the read
path fully exercised in capture, and costs the capture coverage of the
write side into the macros, which BIST does not replace. It was chosen.

Each gate adds one AND2 delay to an enable path. The read enables and the
coefficient RAM's chip enable end P0 (section 3: 64.7 ps released, and
44.1 ps in the 1.2 GHz grade, with the router's extraction). Their gates are
strong SLVT cells (AND2x4) placed beside the original driver, so that the
gate drives the long wire to the macro pin (up to 60 um) in place of the
P0 logic. The table below gives the stage margins after the ECO from
``flow/stage_slack.tcl`` with the router's extraction, beside those of the
released databases.

=====  ==============  ==============  ==============  ==============
Stage  1.0667 GHz      After ECO 1     1.2 GHz         After ECO 1
=====  ==============  ==============  ==============  ==============
P0     64.7            78.9            44.1            35.8
P1     143.5           143.5           106.2           106.3
P2     220.5           220.4           145.5           128.7
P3     94.2            93.7            57.7            58.5
P4     70.3            70.3            51.0            51.1
P5     49.9            49.9            37.6            37.6
P6     56.7            56.7            31.3            31.2
P7     149.1           149.6           138.0           139.0
=====  ==============  ==============  ==============  ==============

In the released level the strong gate drives the bank's read enable wire
faster than the P0 logic did, so P0 gains 14 ps. In the grade the worst P0
path ends at lane 0's coefficient RAM, whose enable wire is 59 um long, and
loses 8.3 ps. It keeps 35.8 ps, below the 40 ps that section 11.2 aimed at
for the typical-only macro timing. A first trial with AND2x2 gates kept
29.6 ps there. Sign-off's setup slack, with the 10% macro derate, is the
bar, and the grade's worst path stays in P6. The grade's P2 lost 16.8 ps
on one path in lane 1, where a new enable wire runs beside the sum output
of a full adder (FAx1) and adds 0.5 fF of coupling. P1 and the read data
paths are untouched.

12.4 Implementation
-------------------

The frozen design is not rebuilt. ``rtl/`` stays as released, and the RTL
change is the patch ``eco/eco1_rtl.patch``, which make applies to a copy in
``build/eco1/rtl``. The copy is synthesized with the released script and
constraints, and that netlist is the reference of the layout's equivalence
check. The patched RTL is proved equal to the released RTL with
``scan_mode`` and ``scan_en`` held low.

The layout change is a script on each released level's final database
(``7_eco``), which writes ``8_eco1``. For each lane it adds the cells below.

=====================================  ===========  ===============================================
Cells                                  Count        Use
=====================================  ===========  ===============================================
inverter of ``scan_en``                1            read and chip enable gates of the lane
NOR2 of ``scan_mode`` and ``scan_en``  1            write enable gates of the lane
buffer of ``scan_mode``                1            one link of a chain along the lanes
bank write enable gates (AND2)         2            ``wen_in``
bank read enable gates (AND2x4, SLVT)  2            ``ren_in``
coefficient RAM gates (AND2)           2            ``ce_in`` (AND2x4, SLVT) and ``we_in``
=====================================  ===========  ===============================================

That is 36 cells for the block. The new cells take free sites beside the
drivers of the nets that they cut. Every existing cell keeps its place and
master, only fill cells make way, and only the nets whose pins change are
routed again. The router moves neighbouring wires when it routes in place
(63 untouched nets in a first trial), so the touched nets are routed in a
session of their own, read from the ECO's DEF, in which every other net is
held as special wiring, and their wiring is spliced into the DEF.

``scan_en`` is taken from the nearest net of its buffer tree in each lane,
and ``scan_mode`` from its tree in the control column. Each lane has six cut
enable nets and six gate outputs, the inverter and NOR2 outputs, the tapped
``scan_en`` net and its ``scan_mode`` link, 16 nets in all, so the block has
64 and the tapped ``scan_mode`` net, 65. The edits add no hold cell. The
new paths from ``scan_en`` are timed in shift, and a hold cell would be
added only where one missed the 5 ps repair margin there.

The sign-off configurations ``signoff/delphinium_cdr_eco1.toml`` and
``signoff/delphinium_cdr_1200_eco1.toml`` include the locked limits of the
same names, which equal the released levels' limits. Their ``[frozen]``
table starts at the released ``7_eco`` database and keeps ports, pins, pin
order, outline, clock tree and placement. The targets of the change follow
the plan above. The hold allowance was set from the shift hold slack of the
new paths, measured on the placed ECO before routing: the worst kept
28.8 ps at FF, so no hold cell is added and H is 0.

=================  ==========  =================================================
Figure             Target      Basis
=================  ==========  =================================================
``cells_added``    36          36 logic cells and no hold cell (H = 0)
``cells_moved``    0           no start cell moves
``nets_rerouted``  65          the nets whose pins change
=================  ==========  =================================================

12.5 Constraints
----------------

In func, bist and capture, ``scan_mode`` and ``scan_en`` are held by case
analysis, so the new gates pass the released enables (func, bist) or hold
the writes off (capture) and no path from either port is timed there. The
port budget of the scan ports outside shift therefore binds no new path.
In shift ``scan_en`` is free and timed as an input at the shift clock, so the
new paths from ``scan_en`` to the macro pins get setup and hold checks
there, as its paths to the flops do. No constraint changes.

12.6 Verification
-----------------

The ECO is verified by the tests and runs below. The simulations of the
netlist run on each ECO database, and the checks that must fail on a
released database are run there once.

=====================================================  ==================================================
Test or run                                            Pass condition
=====================================================  ==================================================
proof of the patched RTL against the released RTL      equal with ``scan_mode`` and ``scan_en`` low
locked testbench, coverage and mutants on the          as released
patched RTL (also in CI)
netlist shift with macro contents dumped before the    every macro word and read data register is the
first load and after the last unload                   same; fails on the released database
capture check, seeds 1 to 3, both simulator builds,    no macro filled again, no flop masked for a macro,
against the patched RTL                                macro contents equal the RTL's after each capture;
                                                       fails on the released database at seed 2
sign-off and the own checks on both ECO levels         as released, with the frozen figures within the
                                                       targets of section 12.4
loop stage table and worst paths at SS                 before and after, on both grades, P0 and P1 first
record check on both released levels                   their figures unchanged
hand-off views, read-back and budget top               as released; chain and TAP descriptions
                                                       regenerated where they change
=====================================================  ==================================================

12.7 Interface and integration notes
------------------------------------

The ports and registers are unchanged. ``doc/interface.rst`` gains the
macro behaviour of section 12.2. In ``doc/integration.rst`` the shift
section states that the macros are held while ``scan_en`` is high, and the
capture section states what the macros and the flops behind them do:

* The macro contents at the first capture are those that the test's set-up
  left, because a load no longer writes them and captures never write them.
  After a BIST run every word of a tested macro holds the value given in
  section 4, so a pattern generator that models the macros as read-only
  memories knows every word.
* A flop that takes read data at a capture edge takes the word read at the
  edge before, or the macro's held read data where no read was enabled.
* The held read data at the launch edge of a pattern is the word read last
  in the previous pattern, or in the set-up. A pattern generator that runs
  patterns independently treats it as unknown, so flops that load read data
  at the launch edge (a loaded read-pending state) are unknown in that
  pattern unless the generator keeps the macros' read data across patterns.

The capture check starts from random macro contents, written once before the
first load, and compares every flop with the RTL's next state without
refilling or masking.

13. Compact outline: ``delphinium_cdr_compact``
===============================================

13.1 Scope
----------

The chip's floorplan asks for area back from the 1.0667 GHz block. The
compact level is a new implementation of the shipping function, not an ECO:
the released RTL with ``eco/eco1_rtl.patch`` applied, as release 1.2 ships,
laid out from synthesis to GDS in its own outline. Its clocks, modes,
constraints (port budgets, uncertainty, OCV), Vt set, grid layers and flow
settings are those of ``delphinium_cdr``, except the settings that follow
from the outline (section 13.9). Its limits equal the released level's but
for the outline, whose die is at most 16,400 um2.

The 70% starting utilization and the 16,400 um2 ceiling come from the
release 1.3 change request and the level's locked limits
(``signoff/delphinium_cdr_compact.limits.toml``). They hold for this level
only: the requirements' 54% and section 9.1 still govern the four released
levels, whose databases do not change.

13.2 Outline
------------

The outline keeps the rule of section 9.1 (a 4:1 strip, core 1.08 um inside
the die, rows of 0.27 um and sites of 0.054 um) at 70% starting utilization.
The fixed area is that of the patched netlist, synthesized for the grade.

==================================  ========================================
Figure                              Value
==================================  ========================================
Cell area at synthesis              6,450.2 um2
Growth to scan flops                732.9 um2 (10,061 flops)
Macro area                          3,691.8 um2 (12 macros)
Taps (estimate of the floorplan)    86.4 um2
Fixed area                          10,961.3 um2
Core at exactly 70%                 15,659 um2, die height 63.92 um solved
Core                                252.72 x 61.56 um, 15,557 um2
                                    (228 rows of 4,680 sites)
Die                                 254.88 x 63.72 um, 16,241 um2
Aspect                              4.00
Utilization at the floorplan        70.46%
==================================  ========================================

The solved height (228.75 rows of core) is rounded down to whole rows, and
the width then to four times the die height, so that utilization does not
fall under 70%. The floorplan check holds it between 70% and 71%. The die is
77.0% of the released die.

13.3 Tiles and macro band
-------------------------

The arrangement of section 9.2 stays: control column at the west end, then
four lane tiles with the macros in a band whose top lies 20 rows below the
north core edge, even lanes coefficient RAM, logic column, even bank,
channel, odd bank, and odd lanes mirrored. What changes is the width of the
gaps and the depth below the band.

==================================  =================  =================
Figure                              Released           Compact
==================================  =================  =================
Control column                      21.66 um           21.66 um
Tile                                66.67 um           57.77 um
Macros across a tile                33.44 um           33.44 um
Each gap (column, channel)          about 16.6 um      about 12.2 um
Rows in a gap, after keep-outs      about 14.2 um      about 9.7 to
and the pin-edge snap                                  10.0 um
Band (banks)                        y 32.5 to 66.1     y 23.6 to 57.2
Depth below the band                about 30.4 um      about 21.5 um
Cell rows below the band, a tile    about 2,030 um2    about 1,240 um2
==================================  =================  =================

Section 9.2 asks for rows of at least 14 um in each gap, so that every row
has taps. That rule cannot hold here. With its keep-outs and the pin-edge
snap, a tile with two 14 um gap rows needs 66.67 um (the tile minimum of
``flow/floorplan.tcl``), and four need 266.7 um, more than the 252.7 um
core even before the control column. The tap step puts the kit's tap cell at
both ends of every row segment, so a short gap row keeps its taps. A trial
floorplan of this outline with a 30 um column gave gap rows of 8.75 to 8.86
um, each with its end taps. The compact level therefore asks for gap rows of
at least 8 um, which the floorplan check holds on every row, and sign-off's
tap rule judges the placed rows in CI's early check and in the whole run.
The column keeps the released width of 21.66 um (set as the outline's column
target), since the logic it holds (registers, AHB-Lite slave, bridge, TAP,
BIST control, about 1,000 um2 of cells with their scan growth) does not
shrink with the outline. At that width the gap rows are about 9.7 to 10.0
um, 1.7 um above the bar.

Cell area is budgeted by region below. Free rows are the core less the
macros with their 1.08 um keep-outs; the demand is the fixed area of
section 13.2 without the macros (7,269.5 um2 with taps).

==========================================  ==========  ===============  =====
Region                                      Free rows   Planned cells    Fill
                                            (um2)       (um2)
==========================================  ==========  ===============  =====
Control column (21.66 x 61.56 um)           1,333       about 1,000      75%
Rows above the band (16 rows over tiles)    997         about 750 of     75%
                                                        the ingress
Band: gaps and rows under the four RAMs     3,446       about 2,300      67%
Below the band                              4,955       about 3,200      65%
Block                                       10,731      7,270            68%
==========================================  ==========  ===============  =====

The ingress registers with their scan growth (about 1,450 um2) do not fit
in the rows above the band, so about 700 um2 of them run down the gaps next
to the banks that they write, beside the channels' write logic and window
select, the coefficient registers and the first multiplier stage. The
datapath of a lane (about 1,100 um2 with scan growth) and the merge fill the
rows below the band and the rest of the gaps. Released, the free rows were
47.1% full before repair; here they are 67.7% full, and about 71% after the
tree, repair and hold cells (r18 grew the cell area by 5.3% from
placement). The global placement density, 0.62 released, is therefore set
per outline (section 13.9): 0.75 for the compact level, about 7 points over
the start. If a gap or the rows above the band read over 85% in the placed
density map, the band moves down by a few rows before the next placement;
each row moves about 62 um2 from below the band to above it.

13.4 Pins
---------

The edges and the order of section 9.3 stay; only the spans shrink.

=====================  =========  ==================  ==================
Edge                   Ports      Released spacing    Compact spacing
=====================  =========  ==================  ==================
north (M5)             272        1.06 um             0.93 um
south (M5), per lane   32         2.02 um             1.75 um
west (M4)              131        0.54 um             0.47 um
=====================  =========  ==================  ==================

Every spacing holds at least nine tracks of its layer (0.048 um pitch), so
no edge needs a second pin layer.

13.5 Bumps and power grid
-------------------------

The grid of section 9.4 is used unchanged: its straps run from the core's
origin with the same widths, pitches and offsets, and each 16 um pad covers
three M9 straps of its rail. Bumps stand on the 50 um grid centred on the
die. The compact die holds five columns and two rows of them, ten bumps
(five a rail), as the released die does: the columns lie at x = 27.44 +
50k um (k = 0 to 4) and the rows at y = 6.86 and 56.86 um from the die's
origin, against 45.26 + 50k and 11.31 and 61.31 um released. The area
ratio alone would suggest about 23% fewer bumps; the count is the same
because the bump grid is coarser than the change.

The die is too short for two rows of 16 um pads on a 50 um pitch: both pad
rows overhang the die by 1.14 um, north and south, and the core by 2.22 um.
The feed points are therefore clipped to the M9 straps, which end at the
core edge: each pad feeds its rail over about 16 x 13.8 um.
``scripts/bump_sources.py`` writes them from the grid of the level's own
floorplan (``make power-sources OUTLINE=compact``), and the floorplan check
holds the file to the grid's M8 and M9 straps and the 50 um pitch. The
integration notes of the level give the bump coordinates and the overhang
for the chip's bump map.

The workload's power (85.4 mW, run r18) is drawn through the same ten bumps,
so each carries the same current as released, while the cells come closer
to their nearest bump of each rail: 63 um at worst and 27.7 um on average,
against 76 um and 30.4 um released (distances over the die, computed from
the bump grid). The power density rises from 4.0 to 5.3 W/mm2 of die. In
sign-off's drop maps the released worst points lay north of the band in
lane 1 (VDD) and on the macros of lane 3 (VSS) (section 11.5), so the
macros' feed through their M5 straps and the M6 and M7 layers dominates,
and that feed does not change here while the bumps move relative to the
macros. The estimate at the workload is therefore 2.0 to 2.3%, against
2.4% allowed (3% at 1.25 times the workload), with a thin margin. It is
checked early: the flow's estimate at placement (``make ir``) is first
calibrated against sign-off's 2.16% on r18's released database, and
sign-off's own analysis runs on the first compact layout that passes
global routing.

If the drop exceeds the bar, the grid is changed as one attempt (section
13.8), judged at global route together with congestion. Options that leave
the signal layers over the band alone come first: wider M8 and M9 straps,
then more M6 and M7 vias at the macros' feeds. A tighter M7 pitch or tighter
M5 straps over the macros take signal tracks that section 13.6 calls
critical, and are used only with a before-and-after table of M5 and M7
usage over the band and channels.

13.6 Routing demand
-------------------

At r18's global route the released level used 28.5% of the routing
resources on M2 to M7 (M4 43.3%, M6 46.3%), with 523,697 um of wire. Its
tightest routing tile, at (193.8, 50.2) um over lane 2's even bank, read
107% of what detailed routing can fill, and 2.5% of the die lay above 100%;
it routed clean. The same nets in 77% of the area are about 12% shorter
each (the square root of the area ratio), so the demand per unit area grows
by about 14%: about 33% overall, 49% on M4 and 53% on M6.

Per tile, the demand follows the macro pins. Both banks' pins (about 200
each on M4) face the channel, which is 12.2 um wide against 16.6 um, so the
channel's M5 tracks fall from about 346 to 252 while its pin count stays: a
factor of about 1.37 in the channels against 1.14 elsewhere. Scaled, r18's
tightest tile comes to about 122% over a bank and up to about 147% in a
channel. The bar for detailed routing is no overflow at global route; the
share of the die above 100% and the ten tightest tiles are read in the
congestion map of each run, channels and band corners first, and recorded
against r18's.

13.7 Stages expected to tighten
-------------------------------

The released margins after ECO 1 (run r18, with the router's extraction,
section 12.3) are P0 78.9 ps; section 3 gives P5 49.9 ps, the least of the
eight stages, and P6 56.7 ps. Expected to tighten:

* P5, a lane threshold register or the interpolated sample through the
  slicer to the KI term: it already holds the block's worst path, and the
  slicer and the loop filter sit in the datapath below the band, which is 9
  um shallower and denser.
* P6, integrator and phase update: the loop filter sits further from the
  context registers in the denser rows.
* P0, segment rotation to the odd bank's read enable: the channel is
  narrower, which shortens the enable's wire, but the rotation registers and
  the enable gates of ECO 1 sit in denser rows.
* The channels: the bank order to window register path (P1) takes its
  inputs from both banks through the channel's select logic.
* Hold at FF in the channels, where hold cells on the macro inputs compete
  with the select logic for rows.

The plan is to meet setup and hold at SS and FF in every mode with the
released flow and settings, but for those of section 13.9. Each idea is
judged at placement and global route (congestion map, placed slack at SS
with OCV, drop estimate), and the router runs in detail only with no
overflow and timing nearly met.

13.8 Attempts and the fall-back
-------------------------------

The first attempt is this plan. If 70% does not close, up to three
different attempts follow, each with its cause read from paths, the
congestion map and the layout picture: the grid (section 13.5), the macro
band (band depth or the RAM's place in the tile), and the tile order or pin
spreading. If none closes, the best outline stays in the pending list with
its figure and cause, and the views and release go on from the best
database.

13.9 Flow
---------

The compact level reuses the stage scripts. What differs (die, core, control
column target, gap rule, global placement density, the core grid's M5
pitch and the floorplan check's utilization and gap bars) is set per outline
in ``flow/outlines.tcl`` and chosen by ``OUTLINE=compact``, and the level's
ECO round adds ``eco/compact_drive_slew.tcl`` (section 13.11); tile and macro positions, pin spans, and the
grid and bump positions are computed from the outline by query in the
existing scripts. The released outline's row gives the released figures, so
the released levels' layouts are unchanged. The level's netlist is
synthesized from the patched RTL in ``build/eco1/rtl``. Its database, build
folder and sign-off configuration are its own (``build/flow_compact``,
``signoff/delphinium_cdr_compact.toml``), with its own power sources
(``signoff/delphinium_cdr_compact.power.toml``).

13.10 Verification
------------------

=====================================================  ==================================================
Test or run                                            Pass condition
=====================================================  ==================================================
floorplan check                                        utilization 70% to 71%, aspect 4.00, the outline's
                                                       die, pins on their edges and layers, macros R0 or
                                                       MY with keep-outs, signal and clock layers in M1
                                                       to M7, gap rows of 8 um or more, supply straps on
                                                       M8 and M9, sign-off's feed points on M9 in bump
                                                       columns 50 um apart
sign-off's early check in CI on the level's placed     SIGNOFF PARTIAL, taps judged (also for the 1.2 GHz
DEF                                                    grade and, on the patched netlist placed in the
                                                       released outline, the ECO levels)
released levels after the script change                floorplan DEFs and final DEFs byte for byte
                                                       those of r18
``make ir`` calibration                                the flow's estimate on r18's placed database
                                                       beside sign-off's 2.16%
sign-off of ``delphinium_cdr_compact``                 SIGNOFF PASS with its locked limits
own checks of the ECO levels on the compact database   floorplan, chains, scan, SLVT share, hold buffers,
                                                       shift with the macros held, strict capture on seeds
                                                       1 to 3, four-state, BIST, drop
loop stage table and worst paths at SS                 at placement and after routing, P5, P6 and P0 first
congestion map at global route                         no overflow; ten tightest tiles against r18's
hand-off views, read-back and budget top               as released
BIST and TAP tables of the integration notes           generated from the shipping netlists, or recorded
                                                       equal to the released ones by comparison
=====================================================  ==================================================

13.11 Attempts made
-------------------

=======  =================================================  ==================================================
Run      Change                                             Result at sign-off
=======  =================================================  ==================================================
r19      the plan as written                                drop 2.58% on VDD at a clock buffer beside lane 0's
                                                            even bank, over the 2.4% bar; all else passed,
                                                            setup +82.0 ps, hold +5.4 ps
r20      the grid: core M5 pairs every 2.7 um in place of   drop 2.01% (VDD) and 2.05% (VSS); setup +45.3 ps,
         5.4 um (compact outline only)                      hold +3.6 ps; slew over the limit on ten pins of
                                                            one chain behind ``scan_mode``
r21      the ECO round strengthens the fractional-drive     release run (``runs/r21_release_1_3.rst``)
         cells that only the scan controls drive
=======  =================================================  ==================================================

The grid change departs from the order of section 13.5, which put wider M8
and M9 straps first: the kit caps M8 and M9 straps at 2.0 um, and straps
wider than 1.0 um need 1.0 um of spacing, which leaves at most about 12%
more conductance in the 5.4 um pitch. Halving each layer's resistance in
the flow's estimate, calibrated on r19 (2.56% against sign-off's 2.58%),
showed the rails as the largest share at the worst VDD point, and the rails
are fed by the M5 pairs. The cost in M5 tracks was read at global route:
M5's resources fell by 7% and its usage stayed at 18.8%; M7 rose from 14.3%
to 15.4%. The placement moved with the grid, and P6's margin fell from 73.4
to 35.6 ps with the router's extraction.

The slew miss of r20 comes from repair_timing's rebuffers on a net that
every mode holds constant, which the flow's repair does not see; section
13.9's ECO round for the compact level gives those cells their x2 twins.

14. Low-power derivative: ``delphinium_cdr_lowpower``
=====================================================

14.1 Scope
----------

The low-power level is the shipping function laid out in the compact
outline with clock gates that stop the macros' clocks between accesses and
the clocks of the logic's largest register groups between loads. Its
outline, per-outline settings, pins, macro band, grid and bumps, clocks,
modes and constraints are those of ``delphinium_cdr_compact`` (section 13).
Its limits are the compact level's plus a goal of at most 70.0 mW on the
workload's power (``signoff/delphinium_cdr_lowpower.limits.toml``). The
five released levels, the RTL in ``rtl/`` and ``eco/eco1_rtl.patch`` do not
change: the level's RTL is the released RTL with ECO 1's patch and then
``eco/lowpower_rtl.patch`` applied, in ``build/lowpower/rtl``.

14.2 Where the power goes
-------------------------

Sign-off's power is the mean over the whole ``workload`` run of the
testbench (21,332 core cycles, 20.0 us) on the final netlist, at the
typical corner. The compact level reads 85.29 mW (run r23). The table
splits it by group, from sign-off's power of each instance and the
activity of each pin (``scripts/power_breakdown.py``).

=============================================  ===========  ========
Group                                          Power (mW)   Share
=============================================  ===========  ========
Bank read clocks ``rclk`` (8 pins)             22.94        26.9%
Bank write clocks ``wclk`` (8 pins)            22.94        26.9%
Coefficient RAM clocks ``clk`` (4 pins)        11.47        13.5%
Macros, other pins (leakage 1.55 mW)           1.62         1.9%
Macro estimate of the limits (12 x 1.2 mW)     14.40        16.9%
Clock tree and clock gates                     3.19         3.7%
Flip-flops and latches                         7.98         9.3%
Combinational logic                            0.75         0.9%
Block                                          85.29        100%
=============================================  ===========  ========

The macro views charge 1.345 pJ on every edge of a clock pin, enabled or
not, so each clock pin draws 2.87 mW at 1.0667 GHz. The run keeps every
lane running for only part of its length: each lane's datapath gate is
open 10.8% of the time (about 2,300 cycles), and ``symbols_per_lane_cycle``
is counted over that window. The enables read as below over the whole
run; within the running window a lane reads in most cycles.

=========================  ===============  ============================
Pin                        Duty             Gated clock power (mW)
=========================  ===============  ============================
bank ``ren_in``            8.4% to 9.6%     about 0.26 a pin
bank ``wen_in``            1.7% to 1.8%     about 0.05 a pin
RAM ``ce_in``              10.2%            about 0.29 a pin
=========================  ===============  ============================

The logic (all but the macros) draws 11.92 mW. Its ten largest units are
below, lanes summed, with the part that the registers' clock pins draw
(cell energy per clock edge times the clock's rate) and each unit's share
of the clock tree divided over the clock pins it feeds, which is not in
the unit's total.

===================================  ==========  ==========  ==========  =================
Unit                                 Power (mW)  Clock pins  Tree share  Registers gated
===================================  ==========  ==========  ==========  =================
ingress (``u_ingress``)              3.65        3.53        1.24        0 of 2,620
registers (``u_csr``)                1.32        1.28        0.47        0 of 955
sample buffer control                1.10        0.94        0.59        0 of 696
interpolator                         0.61        0.26        0.12        1,744 of 1,744
coefficient store                    0.39        0.36        0.20        0 of 264
segment contexts                     0.38        0.30        0.14        2,060 of 2,061
merge                                0.37        0.35        0.14        0 of 259
lane control                         0.29        0.29        0.11        0 of 212
bridge                               0.18        0.16        0.06        0 of 149
slicer and loop filter               0.24        0.08        0.04        592 of 592
===================================  ==========  ==========  ==========  =================

The clock tree itself draws 3.17 mW, mostly in switching its wires. The
logic's leakage is 0.08 mW. The logic's power is therefore the clock pins
of registers that sit on the free-running clock and load rarely: the
ingress holding registers and the register map.

14.3 Macro clock gates
----------------------

Every macro clock pin is driven by a clock gate of its own inside its
wrapper, enabled by that port's enable, the output of the BIST multiplexer
after ECO 1's scan block. The enables still reach the macros.

==============================  =============  ====================================================  ===========
Wrapper gate                    Drives         Enable                                                Test enable
==============================  =============  ====================================================  ===========
``cdr_sram_1r1w.u_write_gate``  bank ``wclk``  ``selected_write_enable & ~(scan_mode | scan_en)``    tied low
``cdr_sram_1r1w.u_read_gate``   bank ``rclk``  ``selected_read_enable & ~scan_en``                   tied low
``cdr_sram_1rw.u_clock_gate``   RAM ``clk``    ``selected_enable & ~scan_en``                        tied low
==============================  =============  ====================================================  ===========

The gates are ``cdr_clock_gate``, whose latch keeps the gated clock free of
glitches. The layout gives them the kit's strongest drive (ICGx8DC), since
an ICGx1 takes about 130 ps at SS to drive the macro pin's 25 fF. BIST's
writes and reads pass through the same multiplexer, so the gates pass them.
A macro whose clock is stopped keeps its read data, as section 12.2 states
for a macro that is not enabled.

The estimates below are over sign-off's whole run and over the window in
which all four lanes run, taken from section 14.2 with the running window
scaled from the datapath gates' 10.8%. The new gates' own clock pins add
about 0.2 mW.

=============================================  ==============  ===============
Change                                         Whole run (mW)  Running (mW)
=============================================  ==============  ===============
compact level                                  85.3            about 110
write gates only                               62.7            about 73
write, read and RAM gates                      31.6            about 69
all macro gates and the logic gates of 14.6    about 27        about 65
=============================================  ==============  ===============

The write gates alone meet the goal on sign-off's run, but not in a lane
that runs without pause. The read and RAM gates save another 31 mW over
the run, because the lanes read in about 9% of its cycles, and in an idle
or stalled lane they stop all three macros' clocks; in a running lane they
save about 4 mW. They need no clock-tree change beyond that of the write
gates (section 14.4). All three are therefore gated.

14.4 Gate timing
----------------

The macros' clock pins are not on the register tree. The tree builder would
put them on a tree of their own, clocked well ahead of the registers, so
the clock tree step takes them off before the tree and then hangs each
macro on a buffer of its own (its tap), fed from the tree net whose arrival
lies nearest to about 50 ps ahead of the registers' mean
(``MACRO_TAP_LEAD``), chosen at SS in func. With the gates, each macro's
tap feeds its gates' clock inputs, and the tap is chosen from the arrival
at the macro pin through the gate, so the macro pins keep the lead they
had. The change request's register tree through the gates would clock the
macros with the registers and take the lead away from the read path (P1).

The gates' timing is judged after the clock tree, with propagated clocks,
and again after routing, at SS with 5% OCV and 28 ps of uncertainty in
func, bist and capture, and hold at FF.

* Enable setup. Each enable is the macro's own enable pin plus a short wire
  to the gate beside the pin. The gate's clock input arrives ahead of the
  macro pin by the gate's delay (about 35 ps at SS), and its latch's setup
  is about 45 to 55 ps against the macro's 50 ps on its enable. The read
  and RAM gates' enables end P0, whose compact margin is 71.3 ps at SS
  (run r23, ``flow/stage_slack.tcl`` with the router's extraction), so
  they are expected to keep about 40 to 60 ps. The write enables start in
  the ingress holding registers and carry more margin.
* Latency and skew. The address and data registers that feed a macro are
  on the register tree, some behind the new gates of section 14.6, so the
  skew between them and the macro pin is the lead plus the tree's skew.
* Hold at the macro pins, at FF, keeps the lead, since the tap is chosen
  from the arrival through the gate. Hold at the gates' enable pins is
  checked against the gates' early clock.

If after the clock tree an enable path of a read or RAM gate keeps less
than 20 ps at SS (the router's extraction reads about 8 ps below
sign-off's, and the macros' 10% derate is in both), those gates are
dropped and only the write gates kept; that is one attempt of section
14.9. A write gate that misses takes a stronger drive or a lead closer to
the registers' mean.

14.5 Test
---------

The macro gates' test enables are tied low, so each gate passes exactly
the edges at which its port is enabled, in every mode.

=========  ==================================================================
Mode       Macro clocks
=========  ==================================================================
shift      every enable is low (ECO 1), so no edge reaches a macro and the
           macros and their read data hold through every load and unload
capture    the read and chip enables pass the edges of ECO 1's reads; no
           write edge passes, since ``scan_mode`` holds every write enable
           low
bist       the gates pass the edges of BIST's reads and writes
func       the gates pass the edges of the datapath's reads and writes
=========  ==================================================================

A test enable on ``scan_en`` would instead pass every shift edge to the
macros with their enables low, which changes nothing in them but draws
their clock power in shift. With the test enable tied low the gates'
latches are not on a chain, and their enables are observed at the macros'
enable pins, which capture does not observe either (section 12.3).

The gates of section 14.6 follow the lanes' gates (section 7): their test
enable is ``scan_en``, so every chain shifts through them.

14.6 Logic recovery
-------------------

The holding FIFO entries and the register map load rarely but are clocked
every cycle. Each of their register groups gets a clock gate of its own,
enabled by the group's load condition ORed with the synchronized reset, as
the lanes' gates are (section 5.2), with the test enable on ``scan_en``.
The registers keep their load conditions as well, so a gated register
loads exactly as before, and the valid flags stay on the free-running
clock.

==========================================  =========  =======  ==============  =============================================
Register group                              Registers  Gates    Estimate (mW)   Enable besides the reset
==========================================  =========  =======  ==============  =============================================
lane holding FIFO head entries              4 x 259    4        1.4             pop with the tail valid, or push into an
                                                                                empty or popping head
lane holding FIFO tail entries              4 x 259    4        1.4             push into a full head that does not move
register map, lane registers                4 x 171    4        0.9             a write to the lane's registers
register map, coefficient holding words     4 x 32     4        0.2             a write to the lane's low coefficient word
==========================================  =========  =======  ==============  =============================================

The lane registers and holding words are written only by the bus, and the
FIFO entries only by push and pop, so each enable covers every change of
its registers. The estimates take each group's clock-pin power from
section 14.2 and add the part of the tree below each gate that stops with
it. They come to about 3.9 mW, 33% of the logic's 11.9 mW, against an own
target of at least 10%.

The rest of the logic stays as it is:

* The input skid entries (2 x 261 registers, about 0.7 mW) take
  ``smp_data`` and load on ``smp_valid``, whose input budget leaves little
  time for a gate's setup, and a gate would change the latency of the
  input port registers.
* The segment contexts already sit behind the lanes' datapath gates. Gated
  per segment they would save about 0.4 mW over sign-off's run and about
  3.6 mW in a running lane, but each gate's enable is the P7 write-back's
  segment match, next to P6, the stage with the least margin (35.6 ps in
  run r20). They are the next candidate if the running window's power
  becomes a target.
* The sample buffer control's registers load in most running cycles.
* Drive and threshold changes on cells with slack would not pay: the
  logic's leakage is 0.08 mW, SLVT cells are 2.4% of the cells, and
  combinational logic draws 0.75 mW.

The new gates put clock-gating checks on the FIFOs' push and pop, which
come from the lanes' ``blk_ready`` a few gates deep, and on the register
map's decoded write. The FIFO head entries feed the banks' write data, and
the lane registers feed P5 (the thresholds), so those paths now start
behind a gate whose subtree the tree balances with the rest.

14.7 Flow
---------

The level's flow is the compact level's with these changes, chosen by
``OUTLINE=lowpower`` in ``flow/outlines.tcl``:

* Each macro clock gate takes the ICGx8DC master and is placed by query
  beside its macro's clock pin, just outside the keep-out, before
  legalization.
* The clock tree step keeps a gated macro pin on its gate and hangs the
  gate's clock input on the macro's tap (section 14.4). The gates of
  section 14.6 stay on the register tree, which builds their gated clocks.
* Fractional-drive cells (``*xp*``) are barred in placement, in the clock
  tree and in every repair (electrical, setup and hold, in the tree, route
  and ECO stages), not in placement alone; repair in the compact level
  placed 7,674 ``INVxp33`` and left the slew miss of run r20. Hold repair
  keeps the kit's delay cells (``HB*``), which exist in fractional drive
  only. Synthesis bars them already.
* After setup repair and before hold repair in the clock tree and routing
  stages, electrical repair runs once more with ``scan_en`` and
  ``scan_mode`` free in every mode, so that slew and load on nets that every
  mode holds constant are repaired where they arise. Only electrical repair
  runs with the controls free; the modes are then read again, and hold
  repair and every later step time them as before.
* The ECO round runs the released levels' edits
  (``eco/scan_control_slew.tcl``), not ``eco/compact_drive_slew.tcl``, and
  then electrical repair on the extracted wires
  (``eco/lowpower_slew.tcl``), because hold repair, which comes last in
  the stages, leaves its own buffers unrepaired (run r24).

14.8 Verification
-----------------

=====================================================  ==================================================
Test or run                                            Pass condition
=====================================================  ==================================================
locked testbench, coverage and mutants on the          as released, in every run
level's RTL (also lock, design and bench in CI)
proof of the level's netlist against its RTL           equal
proof of the level's RTL against ECO 1's, with         equal for every register and port; the macros'
``scan_en`` and ``scan_mode`` free and the gates       clock pins, which the tool cannot equate, by the
read as enables                                        comparison below
macro access comparison over every bench run           each macro's accesses (enables, address and data
against ECO 1's RTL (``make macro-access``)            at every edge that reaches it with an enable high)
                                                       equal; no gated edge with its enable low; fails on
                                                       a mutant that drops a write edge
sign-off of ``delphinium_cdr_lowpower``                SIGNOFF PASS, ``power_mw`` at most 70.0
own checks of the ECO levels on the level's database   floorplan, chains, scan, SLVT share, hold buffers
                                                       by mode, shift with the macros held, strict
                                                       capture on seeds 1 to 3 against the level's RTL,
                                                       four-state, BIST through the TAP, drop at 1.25 x
power by group beside the compact level's              from the level's sign-off (section 14.2 method),
                                                       with each macro clock pin's activity equal to its
                                                       enable's duty
gate timing after the clock tree and after routing     enable setup at SS in func, bist and capture,
                                                       arrival at the macro pins, hold at the macro pins
                                                       at FF
fractional-drive cells in the final database           none but hold buffers
released levels                                        final DEFs byte for byte those of r23
hand-off views, read-back and budget top               as released
=====================================================  ==================================================

Capture through the gates is covered by the strict capture check, which
compares every flop and macro word with the level's RTL, and that RTL is
compared with ECO 1's by the proof. An extra edge that reaches a macro
with its enable low changes nothing in it and is seen only in the power
by pin.

14.9 Attempts
-------------

The first attempt is this plan. The power goal needs the write gates
alone on sign-off's run; the read gates and the logic's gates are dropped
only on the timing rule of section 14.4. If the goal is missed after
three different, well-founded attempts, the best figure stays in the
pending list with its cause.

14.10 Build and release
-----------------------

A sixth level needs a sixth sign-off in ``make signoff`` and ``make
release``. Two sign-offs beside the layouts ran out of the build machine's
48 GiB over five levels (run r21), so one sign-off runs at a time by
default (``SIGNOFF_SLOTS``), and the outline levels' layouts run one after
the other. ``scripts/memory_peak.sh`` samples the machine's memory every
5 s through each call and prints its peak, which the run record gives. CI
gains the level's early check, its function checks and its floorplan and
scan rules, and its time is recorded on an otherwise idle machine.

14.11 Attempts made
-------------------

=======  =================================================  ==================================================
Run      Change                                             Result at sign-off
=======  =================================================  ==================================================
r24      the plan as written, with ICGx8DC macro gates      slew 329 ps at SS on one hold buffer that drives a
                                                            bank's write data pin, over the 320 ps limit; all
                                                            else passed, 26.61 mW, setup +72.7 ps, hold
                                                            +5.1 ps
r25      the ECO round repairs slew on the routed wires     SIGNOFF PASS, 26.61 mW (``runs/r24_r25_lowpower.rst``)
         (``eco/lowpower_slew.tcl``)
r26      none: release 1.4's ``make release`` call          SIGNOFF PASS under the release bars, r25's DEF
                                                            byte for byte (``runs/r26_release_1_4.rst``)
=======  =================================================  ==================================================

A trial tree before r24, with the RTL's ICGx1 on the macro pins, clocked
the macros 44 to 64 ps after the registers' mean and missed a gate
enable's setup by 107 ps at SS; it set the gates' drive.

15. ECO 2: repairs of the shipping function
===========================================

15.1 Scope
----------

ECO 2 repairs four faults of the shipping function, the RTL of ECO 1. Each
one breaks a rule of ``doc/interface.rst`` or of section 5.2 at a port.
The repair is the patch ``eco/eco2_rtl.patch``, applied after ECO 1's, and
the low-power patch of section 14 follows both. Every level that ships
carries it: ``delphinium_cdr_eco1``, ``delphinium_cdr_1200_eco1``,
``delphinium_cdr_compact`` and ``delphinium_cdr_lowpower``. The released
levels ``delphinium_cdr`` and ``delphinium_cdr_1200`` stay as released and
do not carry it.

The ECO levels are laid out anew from synthesis in their grade's released
outline, with the released floorplan, pins, grid and flow. Their frozen
checks keep the released database's ports, pins, pin order and outline.
ECO 1's round on the routed database (``eco/eco1_macro_enables.tcl`` and the
flow's ECO scripts) is no longer run.

15.2 Faults and repairs
-----------------------

The table gives each fault, the rule that it breaks, and the repair.

=====  =======================================  =======================================  ==========================================
Fault  Seen at the ports                        Cause                                    Repair
=====  =======================================  =======================================  ==========================================
1      a block returned for a segment whose     the buffer counts a request in ``r``     the ingress counts, per lane and segment,
       request is still waiting ahead of the    from the arbiter's grant, and writes     the requests that the port accepted and
       port is written as that request's        any return while ``r`` is not 0          no block has answered, decides at the
       answer, and is not counted in                                                     port whether a block answers one, and
       ``DISCARDS`` (interface 2.2)                                                      carries that bit with the block
2      the TAP stays in Test-Logic-Reset for    the clear of the TAP is released         ``jtag_trst_n`` clears the controller,
       the first two rising TCK edges after     through a two-flop synchronizer on       the instruction register, the request,
       ``jtag_trst_n`` rises (interface 7)      TCK                                      the mask flag and TDO directly
3      a write whose data phase meets the       the AHB half sees the pin through its    the core half watches the pin through a
       fall of ``ahb_hresetn`` writes the       two-flop synchronizer and hands the      two-flop synchronizer of its own and
       data driven after the master's reset     access to the core two edges later       starts an access two core cycles after
       (section 5.2)                                                                     its request arrives, only while that
                                                                                         synchronizer shows the pin high
4      ``jtag_trst_n`` falling just after the   the TAP clears the held mask together    the mask changes only at the Update-DR
       Update-DR of MBIST_CTRL starts BIST on   with the request, while the core takes   that raises a request, and a flag that
       an empty mask and reports done with no   the mask up to three core cycles after   clears with the request hides it from
       failure (section 5.2, interface 7)       the request rose                         Capture-DR
=====  =======================================  =======================================  ==========================================

15.3 Circuit
------------

Fault 1. The room rule of section 2.8 still counts in ``r`` every request
from its grant, queued or accepted, so a segment never owes more than eight
blocks. Whether a returned block answers a request is decided at the edge
at which the port takes it, because a request that waits at that edge can
be accepted before the block has passed the input buffer and the lane FIFO
(up to four edges). The ingress keeps a count from 0 to 8 for each lane and
segment, raised at the edge at which the port accepts a request of theirs
and lowered when the port takes a block that answers one. A block answers a
request when its lane's and segment's count is not 0 at the edge that takes
it, so a block taken at the edge that accepts its request does not answer
it. The answer bit travels with the block through the input buffer and the
lane FIFO, and the block engine writes a block, and lowers ``r``, only when
the bit is set. A block without it is dropped, and counted in ``DISCARDS``
unless the lane is draining. A lane therefore turns idle only when every
block of its accepted requests has been taken.

Fault 2. The block requires ``jtag_tms`` high while ``jtag_trst_n`` rises,
the condition under which IEEE 1149.1 makes the release deterministic. In
Test-Logic-Reset with TMS at 1 the controller stays in Test-Logic-Reset, the
instruction register loads IDCODE, the request and the mask flag load 0 and
TDO loads 0, which are the values that the clear gives them. A TCK edge
near the release therefore changes no flop, and the release needs no
synchronizer. ``jtag_trst_n`` has no input delay, so its release is related
to no TCK edge by the constraints, and the condition on TMS stands in for
the removal and recovery checks. The integration notes give it as a rule for
the chip.

Fault 3. The AHB half takes the write data and toggles the request at the
edge that ends the data phase's first cycle. A pin that falls before that
edge reaches the core half's synchronizer within one core period, which the
constraints hold (section 15.4), while the toggle reaches its synchronizer
after that edge. The pin's synchronizer therefore samples the fall at most
one core edge after the toggle's synchronizer samples the toggle, and a
first stage that resolves late loses one more edge. The core half acts on a
toggle two cycles after its synchronizer shows it, and only while the pin's
synchronizer shows the pin high. An access dropped this way is neither
executed nor answered. The hold of the core half begins at most 5
``ahb_hclk`` plus 5 ``core_clk`` cycles after the pin falls (16.7 ns at the
1.2 GHz grade), the wires that the constraints allow from the pin to the AHB
half's synchronizer and from ``ahb_alive`` to the core half's included,
within the 22.5 ns minimum of section 5.2, and while held
the acknowledge follows the delayed request, so the dropped toggle is taken
as acknowledged. The hold lasts five core cycles past both resets, so that
the synchronizer and the delay after it have refilled. The register block
sees the request, address and data in the cycle in which the access starts,
from the held registers of the AHB half, and from the core half's copies
while the access stays open, although it reads them only in the start
cycle. The released bridge handed them over a cycle
later from those copies, so every AHB access takes one core cycle more than
released.

Fault 4. The core takes the mask in its idle state while its synchronized
request is high, which can be up to three core cycles after the request
falls. A test reset lowers the request at once. The mask therefore changes
only at the Update-DR that raises a request, when the request was low and
its acknowledge had fallen, so the core had seen both low, and no reset
clears it. A flag beside the mask clears with the request, asynchronously
on ``jtag_trst_n`` and in Test-Logic-Reset, and gates the mask's Capture-DR
value, which reads 0 after a reset as before. The qualifier of the mask's
crossing (the mask is held while the synchronized request can be high) then
holds under a test reset too.

15.4 Crossings and constraints
------------------------------

The crossing table of section 6 gains the AHB reset pin into ``core_clk``
through the bridge's synchronizer, and the test reset becomes a direct
asynchronous clear of the TAP, whose reason is that of fault 2. The
constraints bound the pin's path to the bridge's synchronizer to one core
period, where the bridge has it. ``ahb_hresetn`` keeps its bound of one AHB
period to the AHB half's synchronizer and ``jtag_trst_n`` its bound of one
TCK period. The held access now reaches the register block's flops through
its decode in the start cycle. It stays a qualified crossing, since the
start event that selects it follows from the request's synchronizer, and
the bound of one core period from ``ahb_hclk`` to ``core_clk`` times it.

15.5 Static drop at the full-rate workload
------------------------------------------

The limits read the workload's power and the static drop over the window
of sign-off's ``workload`` run in which all four lanes run at full rate,
against 2.4% (3% at 1.25 times that power). The macro clock pins toggle at
every cycle in the levels without clock gates, so the window adds mostly
logic power. The released levels' databases read as below on this machine
(``signoff --only power,ir`` on the rebuilt final DEFs).

========================  ==========  ===========  ===========
Level                     Power (mW)  VDD drop     VSS drop
========================  ==========  ===========  ===========
``delphinium_cdr``        100.57      2.275%       2.246%
``delphinium_cdr_1200``   112.90      2.511%       2.487%
========================  ==========  ===========  ===========

The worst points lie on the macros and in the rows just north of the band,
so the macros' feed from M5 to M7 sets the drop, as in section 11.5. In the
flow's estimate on the 1.2 GHz grade's placed database with sign-off's
instance power, M5 pairs on 2.7 um over the logic changed the drop by under
1%, M5 straps on 1.08 um over the macros lowered it by 13 to 16%, and M6
straps on 2.7 um over the macros by 14 to 20%, against 27 to 32% for M6 on
2.7 um over the whole core, which takes a quarter of M6's tracks.

15.6 Grid of the ECO levels
---------------------------

The ECO levels are laid out anew, so their grid changes with them. Their
macro grid adds M6 straps, 0.288 um wide on a 2.7 um pitch, joined to the
macros' M5 straps below and to the core grid's M7 above, and their core
grid takes the M5 pairs every 2.7 um of the compact outline (section 13.5).
The bumps and their feed points stay as released.

The first layout of the 1.0667 GHz ECO level (run r27) had the M6 straps
alone and read 2.446% on VDD at its full-rate power of 100.74 mW. The worst
point was a macro clock buffer at the west end of a row just north of lane
1's odd bank, 2.2 um along the M1 and M2 rails from the nearest M5 pair, the
same spot as the released level's worst point. In the flow's estimate on
that layout's placed database, with sign-off's instance power, the M5 pairs
every 2.7 um moved the worst VDD point onto a macro and lowered the drop
from 2.52% to 1.97%, and VSS from 2.17% to 2.12%. Without the M6 straps VSS
read 2.64%.

The 1.2 GHz grade's ECO level draws 113 mW at full rate, and its first
layout with that grid (run r31) read 2.421% on VSS at lane 3's
coefficient RAM at the east end of the block, the corner farthest from a
VSS bump. Its core grid therefore also takes the M6 pairs every 2.7 um, and
its macro grid M6 straps every 1.35 um. In the flow's estimate on r31's
placed database with sign-off's instance power, VSS read 2.32% with r31's
grid, 2.20% with the core M6 pairs alone and 1.94% with both, against
2.29% and 2.30% for denser M5 or M6 straps over the macros alone. The M6
pairs take about a quarter of M6's tracks. The first global routes of that
layout overflowed on 42,558 tracks, against 23,903 at the 1.0667 GHz ECO
level, and converged with none left, and detailed routing ended with no
violation. Sign-off read 2.244% on VSS and 2.039% on VDD (run r34).

ECO 2 adds 758 cells at synthesis (44,116 to 44,874), about 140 of them
flops, most of those the ingress's answer counters, to a die that stays as
fixed. The
compact and low-power levels' starting utilization rises from 70.49% and
70.66% (ECO 1's netlist, which fixed the outline) to 71.26% and 71.48%, and
the floorplan rule of these two outlines allows up to 71.5%. The released
outline's ECO levels read 54.66% and 54.81%, within its bar of 53 to 55%.
The first version of ECO 2, without the start-cycle handover of section
15.3, added 580 cells and read 71.13% and 71.24%.

15.7 Verification
-----------------

The testbench is locked, so ECO 2's runs are a patch, ``eco/eco2_tb.patch``,
applied to a copy (``build/eco2/tb``) that the levels with a patched RTL
run. Each run fails on ECO 1's RTL and passes on ECO 2's.

===================  ====================================================================
Run                  Case
===================  ====================================================================
``stray_block``      a block returned for a segment whose request waits on the port, and
                     one whose request waits in the queue behind another lane's
``trst_release``     IDCODE read at once after ``jtag_trst_n`` rises, at several phases
``ahb_reset_write``  ``ahb_hresetn`` falling in each part of a write's address and data
                     phases, for a lane register, CTRL and a coefficient word
``bist_trst``        ``jtag_trst_n`` swept over the cycles after the MBIST_CTRL update
===================  ====================================================================

The twelve locked runs pass on the patched RTL as they did on ECO 1's. The
levels are signed off again at their limits, and the frozen checks of the
ECO levels hold their ports, pins and outline to the released databases.

15.8 Attempts made
------------------

=======  =================================================  ==================================================
Run      Change                                             Result at sign-off
=======  =================================================  ==================================================
r27      the plan, ECO level at 1.0667 GHz, M6 straps over  drop 2.446% on VDD at a macro clock buffer at a
         the macros                                         row end beside lane 1's odd bank; all else passed
r28      core M5 pairs every 2.7 um as well                 SIGNOFF PASS, drop 2.181% (VSS), setup +70.2 ps,
                                                            hold +3.9 ps
r29      compact level, its own grid                        SIGNOFF PASS, drop 2.214% (VSS), setup +48.9 ps,
                                                            hold +3.8 ps
r30      low-power level, its own grid                      SIGNOFF OPEN: 75.51 mW against the 70 mW goal;
                                                            all else passed
r31      ECO level at 1.2 GHz, the grid of r28              FAIL: the locked ``underrun`` run at 0.8333 ns
                                                            (and coverage, mutants and gatesim with it),
                                                            drop 2.421% on VSS at lane 3's RAM, slew on 10
                                                            pins behind a delay cell in the ``scan_mode``
                                                            cone
r34      the register block fed in the start cycle; at      every check passed (drop 2.244% on VSS, setup
         1.2 GHz, core M6 pairs every 2.7 um and macro M6   +31.1 ps, hold +5.8 ps); FAIL only on the
         straps every 1.35 um                               pending row of the drop, which no longer failed
r35      the same RTL at the 1.0667 GHz ECO level           SIGNOFF PASS, drop 2.162% (VSS), setup +71.6 ps,
                                                            hold +4.7 ps
r36      the same RTL at the compact level                  SIGNOFF PASS, drop 2.213% (VSS), setup +11.2 ps,
                                                            hold +3.9 ps
r37      the same RTL at the low-power level                SIGNOFF OPEN: 75.60 mW against the 70 mW goal;
                                                            all else passed
r38      r34's layout, the pending row taken out            SIGNOFF PASS, drop 2.244% (VSS), setup +31.1 ps,
                                                            hold +5.8 ps
=======  =================================================  ==================================================

The slew of r31 came from a delay cell (HB1xp67) that repair had placed as
a buffer on a 108 um net in the ``scan_mode`` cone. The ECO round now gives
such cells on nets over 40 um a BUFx4; in r28's and r29's layouts no such
net exceeds 18 um, and their final DEFs stay the same byte for byte. No
sign-off has run on the 1.2 GHz ECO level since; a probe of sign-off's
electrical check on its new final database passed 25 of 25.

The ``underrun`` run holds six segments of lane 0 to no skipped slot while
lane 0 starts first and the returns are slow until every lane has its first
record. With the first version of ECO 2 each AHB access took two core
cycles more than released, so the four lane starts lay further apart, and
at 0.8333 ns lane 0 ran dry for two slots at the change to prompt returns
(r31). In the simulator at 0.8333 ns the run passed with ECO 1's RTL, with
ECO 2's sample and TAP repairs alone, and with the core half acting one
cycle after the toggle instead of two, which would need the pin to reach
its synchronizer before the toggle reaches its own. The repair therefore
keeps the two cycles of fault 3's bound and takes one cycle out of the
access elsewhere: the register block sees the access in the cycle in which
it starts (section 15.3). With it the run passes at 0.8333 ns in sign-off's
bench, as do coverage, mutants and the netlist runs (r34), and the
crossings check accepts the held access as qualified at all four levels.
Under the bound of one core period from ``ahb_hclk`` to ``core_clk``, the
worst path from the held address into the register block read +35.6 ps at
SS on r34's layout with sign-off's parasitics. The change costs at-speed
test: the register block's 950 flops now capture through the held access,
so the capture check masks them in its at-speed pulses on ``core_clk``
(1,013 masked there in r35, against 63 in r28). Every flop is still
compared at the shift clock.

The drop of r31 lay at the east end of the block, far from the nearest VSS
bumps. The grid of the 1.2 GHz ECO level in section 15.6 lowered it to
2.244% on VSS (r34), with the bumps as released.

The compact level's setup margin fell from +48.9 ps (r29) to +11.2 ps
(r36). Its worst paths run from the sample port's segment inputs, under
their port budget, to the ingress's answer counts of fault 1. The flow and
its repair margins are those of r29, and the netlist differs from r29's by
the bridge change alone. The paths were not compared cell by cell between
the two layouts.
