.. ============================================================================
.. integration.rst
.. Notes for chip integration and test engineering
.. ============================================================================

=========================
Integration notes
=========================

Delphinium-CDR is handed to the chip as one hard block, ``delphinium_cdr``,
290.52 x 72.63 um in ASAP7. Its signal pins stand on the north, south and
west edges, and its supply is a set of M9 straps that the chip's bumps feed
from above. The ASIC carries four copies, one per input channel. At
1.0667 GHz the block ships as ``delphinium_cdr_eco1``, the released RTL with
the repairs of ECO 1 and ECO 2 (specification, sections 12 and 15) laid out
anew from synthesis in the released outline, with the released pins and
bumps. Sections 1 to 8 describe that level, and their figures come from its
layout, run r35, unless a table or a sentence names another run. The
tables taken from the layout are written by ``make integration-tables``
into ``doc/integration_tables.rst``. The BIST status and TAP stream
tables of sections 8.3 and 8.4 are written by ``make test-notes`` into
``doc/integration_test_tables.rst``, from the netlist of the run that their
captions name.

1. Views
========

``make views ECO=eco1`` writes the hand-off views of the level's final
database ``7_eco``, which sign-off judges, into ``build/flow_eco1/handoff``.
The views of run r35 were written, and read back equal to sign-off's
slack in every mode at SS, TT and FF.

====================================  ===============================================
View                                  Content
====================================  ===============================================
``delphinium_cdr.gds``                layout; the twelve macros are black boxes whose
                                      GDS comes from the memory provider
``delphinium_cdr.lef``                abstract with signal pins on M4 and M5, supply on M9
``delphinium_cdr_slow.lib``           timing models at SS, TT and FF, each written in
``delphinium_cdr_typical.lib``        a session with one corner loaded
``delphinium_cdr_fast.lib``
``delphinium_cdr.v``                  final netlist
``delphinium_cdr_*.spef``             parasitics per corner
``func_slow.sdc`` ...                 the constraints of each of the four modes at each
``bist_fast.sdc``                     corner (``MODE_CORNER.sdc``, twelve files), written
                                      by the timer with the port budgets resolved, each
                                      in a session with one corner loaded; each reads
                                      alone
``scan_chains.txt``                   chain order, domains, polarity and lockups
====================================  ===============================================

The timing models are written from constraints without the port driving
cells, so that an arc does not include the driver of the clock port.

2. Supply and bumps
===================

VDD and VSS are M9 straps across the block's full height, and they are its
supply pins. The straps are listed below, with
positions relative to the block's origin (the south-west corner of the die).
Inside the block the grid of the ECO levels differs from the released grid
in two layers. The M5 strap pairs that feed the cell rails stand every
2.7 um in place of 5.4 um, and M6 straps 0.288 um wide on a 2.7 um pitch
join the macros' M5 straps to M7 (specification, section 15.6). The M9
straps, the bumps and their feed points are those of the released levels.

.. include:: integration_tables.rst
   :start-after: .. supply begin
   :end-before: .. supply end

Sign-off's static IR analysis fed each rail from bumps on a 50 um grid over
the block, VDD and VSS alternating in a checkerboard. Each bump feeds its
rail at four points on each M9 strap of that rail that crosses its 16 um
pad footprint. ``scripts/bump_sources.py`` places the grid about the die's
centre and writes the feed points into ``signoff/delphinium_cdr.power.toml``.
The table below gives the bumps that the analysis assumed and the feed points
of each.

.. include:: integration_tables.rst
   :start-after: .. bumps begin
   :end-before: .. bumps end

The chip's bump grid must put a bump of the right rail on each of these
positions, so the block is placed on the grid as the next table gives. The
grid is symmetric about the block's north-south centre line, so a copy
mirrored east to west (MY) keeps each bump on its rail. A copy flipped
north to south (MX or R180) would put VSS bumps over VDD straps.

.. include:: integration_tables.rst
   :start-after: .. grid begin
   :end-before: .. grid end

3. Workload power and IR drop
=============================

Sign-off read the power of the full-rate four-lane workload, the
testbench's ``workload`` run, in mode func at TT with parasitics that it
extracted. Power and drop are judged over the run's full-rate window, in
which all four lanes run, from 18,519 to 20,362 ns (1,842 ns). Activity from
that window was annotated on all 214,421 pins that power was read at.
Earlier runs read the mean over the whole run, in which each lane runs
only part of the time, so their figures are lower and are not comparable
with these.

The twelve macros are the kit's abstracts, with typical-only Liberty views.
Their power was read from those views' internal and leakage power, and the
limits (``[power] macro_mw``) add the requirement's 1.2 mW for each macro on
top, so both counts stand in the total. The macro figures are estimates. The
split below is taken from sign-off's ``report.json`` of run r35 and its
table of instance power, in which the macros are taken by their cells
(``fakeregfile_128x64``, ``fakeram7_128x64``). The standard cells are split
as the report splits them.

========================================================  ==========  =======
Part                                                      Power (mW)  Share
========================================================  ==========  =======
Standard cells: clock tree and clock gates                5.30
Standard cells: sequential                                15.27
Standard cells: combinational                             6.10
Standard cells, total                                     26.67       26.5%
Macros: Liberty internal power, 8 register files          45.89
Macros: Liberty internal power, 4 coefficient RAMs        11.47
Macros: Liberty leakage and pin switching                 2.36
Macros: 1.2 mW each from the limits                       14.40
Macros, total                                             74.13       73.5%
Block                                                     100.80      100%
========================================================  ==========  =======

The macros' internal power is that of their clock pins, which toggle in
every cycle. Each register file reads 5.74 mW of it and each coefficient RAM
2.87 mW. The grid was sized for a workload of about 40 mW with 1.2 mW per
macro (specification, section 9.4), so the drop below was read at about 2.5
times the planned current.

The limit is 3% per rail at 1.25 times the workload's power, which is 2.4%
at the workload since static drop is linear in current. The analysis fed
each rail at its 56 points with ideal supplies, and gave the drops below in
run r35.

=====  ======================  ======================  ======================================
Rail   Drop at the workload    At 1.25 x, scaled       Worst point (um)
=====  ======================  ======================  ======================================
VDD    2.07% (14.5 mV)         2.59%                   lane 0 odd bank (85.12, 49.49)
VSS    2.16% (15.1 mV)         2.70%                   lane 3 coefficient RAM (280.96, 54.96)
=====  ======================  ======================  ======================================

The drop of the chip's bumps and grid adds to the block's, so the chip's
share of the supply budget must leave room for these figures.

The 1.2 GHz level, ``delphinium_cdr_1200_eco1``, was laid out anew in the
same outline with the same pins and bumps (run r34). Its grid adds M6 pairs
every 2.7 um over the core, and its M6 straps over the macros stand every
1.35 um in place of 2.7 um (specification, section 15.6). Over its
full-rate window (17,810 to 19,448 ns, with ``core_clk`` at 0.8333 ns)
sign-off read 113.45 mW and 2.04% of drop on VDD and 2.24% on VSS, at the
same worst points as above. At 1.25 times that power these are 2.55% and
2.81%, within the limit. Section 9.4 gives the level's verdict.

4. Pins
=======

Every signal pin is a single shape whose outer end lies on the die edge, on
M5 at the north and south edges and on M4 at the west edge. The east edge
has no pins. Pin centres lie on the M5 tracks (x = 0.012 + 0.048 k um) or the
M4 tracks (y = 0.012 + 0.048 k um). The table gives each port's pins by
edge, with positions measured along the edge from the block's origin (x on
the north and south edges, y on the west edge). A range runs from the lowest
bit to the highest.

.. include:: integration_tables.rst
   :start-after: .. pins begin
   :end-before: .. pins end

5. Clocks and port budgets
==========================

5.1 Clock latency
-----------------

Each clock port drives a tree of its own. The top balances its clocks against
the latency below, which ``flow/clock_latency.tcl`` measured on the final
database in mode func, one corner in each timer session, with parasitics
extracted by the router. A pin's latency is the arrival of the port's rising
edge, midway between its early and late arrival, which the 5% derate spreads
apart. Registers are the edge-triggered flops of each clock. The macros'
clock pins are listed apart, since the tree taps them early to give hold at
their inputs.

.. include:: integration_tables.rst
   :start-after: .. latency begin
   :end-before: .. latency end

In run r35 sign-off's mean register arrival, with the parasitics that it
extracted, read up to 1.6 ps earlier than the table's mean for
``core_clk`` (the same at FF), 0.6 to 1.1 ps later for ``ahb_hclk`` and
1.0 to 1.8 ps later for ``jtag_tck``, at each of the three corners.

5.2 Modes
---------

The block is signed off in four modes. Values that a mode fixes by case
analysis are constants for the tester and the chip.

=========  ====================  ==================================  =============  =============  ====================
Mode       Constraints           Clocks                              ``scan_mode``  ``scan_en``    Resets
=========  ====================  ==================================  =============  =============  ====================
func       ``func_*.sdc``        functional periods, asynchronous    0              0              asynchronous inputs
bist       ``bist_*.sdc``        functional periods, asynchronous    0              0              asynchronous inputs
capture    ``capture_*.sdc``     functional periods, asynchronous    1              0              held at 1
shift      ``shift_*.sdc``       all three at 10 ns, in phase        1              timed input    timed inputs
=========  ====================  ==================================  =============  =============  ====================

The functional periods are 0.9375 ns for ``core_clk``, 2.5 ns for
``ahb_hclk`` and 20 ns for ``jtag_tck``.

5.3 Port budgets
----------------

Each budget below is the maximum input or output delay of the port. It
counts from the clock's edge at the block's registers, because each mode
file takes the register nearest the mean latency as the reference pin
(``set_input_delay -reference_pin``). At the port, the budget therefore
starts one mean register latency (section 5.1) after the clock port's edge.
Every minimum delay is 0. The register nearest the mean differs between
corners, so each hand-off constraint file is written for one corner and
names the register that sign-off takes at that corner; its header gives
the register's offset from the mean.

======================================  ===========  ==============  ==============  =======
Ports                                   Clock        func and bist   capture         shift
======================================  ===========  ==============  ==============  =======
``smp_*``                               core_clk     375 ps          375 ps          5 ns
``sym_*``                               core_clk     420 ps          420 ps          5 ns
AHB data and handshake ports            ahb_hclk     1,250 ps        1,250 ps        5 ns
``jtag_tms``, ``jtag_tdi``              jtag_tck     10 ns           10 ns           5 ns
``jtag_tdo``                            jtag_tck     10 ns           10 ns           5 ns
                                        falling
``scan_in*``, ``scan_out*``             core_clk     468.75 ps       468.75 ps       5 ns
``scan_en``                             core_clk     constant 0      constant 0      5 ns
``scan_mode``                           core_clk     constant 0      constant 1      constant 1
``core_rst_n``                          core_clk     937.5 ps        constant 1      5 ns
``ahb_hresetn``                         ahb_hclk     2.5 ns          constant 1      5 ns
``jtag_trst_n``                         jtag_tck     20 ns           constant 1      5 ns
======================================  ===========  ==============  ==============  =======

The resets enter through synchronizers, so in func and bist they have no
input delay. A maximum delay of one period of their clock bounds the
wire from the pin, with no hold check. In the levels with ECO 2
``ahb_hresetn`` also enters ``core_clk`` through the bridge's own
synchronizer, and its wire to that synchronizer is bounded to one core
period (937.5 ps) as well (specification, section 15.4). ``jtag_tdo`` is
timed against the falling edge of ``jtag_tck`` (section 6.3).

Sign-off of run r35 timed the ports with these budgets in every mode at SS,
TT and FF and found no violation. The least hold, 4.7 ps at FF in func, is
on an AHB address input (``ahb_haddr[10]``).

``make budget-top`` times a top around the block's Liberty models at SS and
FF with these budgets, and reads the same ports back on the hand-off
netlist and parasitics. On the views of run r35 every interface met its
budget on the netlist in every mode at both corners, but for two rows in
which case analysis blocks every path from the port, and 25 of the 120
rows were pessimistic on the model only. The tightest were the sample
inputs, with 71.6 ps of setup at SS and 6.8 ps of hold at FF (31.1 ps and
13.0 ps in the 1.2 GHz ECO level, run r34). The bound of ``ahb_hresetn``
to the bridge's own synchronizer (above) names a register inside the
block, so the top leaves it out, and only the netlist read-back and
sign-off time it. The models
are written without case analysis, so they show ``core_rst_n`` (func and
bist at SS), ``scan_en`` and ``scan_mode`` as misses that the netlist does
not have. With ideal clocks at the block's pins the models also read input
setup up to 148 ps better than the netlist at SS. A top should therefore
judge the block's ports from the netlist and SPEF, or from the models with
that margin (runs/r12_release_1_0_1.rst, runs/r15_r16_release_1_1.rst).

6. Rules for the surrounding logic
==================================

6.1 Resets
----------

All resets are active low and asynchronous at their pins. ``core_rst_n`` and
``ahb_hresetn`` act synchronously after their synchronizers, and
``jtag_trst_n`` clears the TAP at once. Each reset must stay low for the
length below with the listed clocks running. A shorter core or AHB reset can
leave one half of the AHB bridge out of reset before the other has cleared.

================  ===========================================  ==============================
Reset             Minimum length                               Clocks that must run
================  ===========================================  ==============================
``core_rst_n``    24 ``core_clk`` cycles and 9 ``ahb_hclk``     ``core_clk``, ``ahb_hclk``
``ahb_hresetn``   9 ``ahb_hclk`` cycles and 24 ``core_clk``     ``ahb_hclk``, ``core_clk``
``jtag_trst_n``   one ``jtag_tck`` period (20 ns)              none for the TAP's own clear
================  ===========================================  ==============================

The chip must hold ``jtag_tms`` high while ``jtag_trst_n`` rises, the
condition under which IEEE 1149.1 makes the release deterministic, because
the levels with ECO 2 release the TAP's clear without a synchronizer.

The acquisition memory controller must clear its request queue whenever
``core_rst_n`` is asserted. No register of the block survives the reset to
tell a stale return from a new one.

6.2 Layers and keep-outs
------------------------

The block's routing and its abstract leave the chip the following.

==========================  ==========================================================
Item                        Rule
==========================  ==========================================================
Signal routing              M2 to M7 inside the block (clock nets M4 to M7); M1 holds
                            only the cells' pins
Supply                      M8 and M9 only; the M9 straps are the supply pins
Abstract                    obstructs M1 to M9 over the whole outline, as
                            ``make views`` wrote it from run r35, so the chip
                            routes nothing across the block
Signal pin access           from outside the outline, on M5 at the north and south
                            edges and on M4 at the west edge
Core                        1.08 um inside the die on every side
Macro keep-outs             1.08 um around each of the twelve macros, with the cell
                            rows cut to match
Macro orientation           R0 or MY, so that the macros' M4 pins stay horizontal
==========================  ==========================================================

6.3 Other rules
---------------

* ``jtag_tdo`` changes on the falling edge of ``jtag_tck``. The chip's TAP
  link re-times it on a falling edge, so the 10 ns output budget counts
  from one falling edge to the next. Counted against the rising edge the
  budget would be zero.
* Software keeps the loop's step between 1 and 7 samples per symbol, both
  bounds included, and writes lane registers only while the lane is idle.
  It reloads the coefficients after BIST.
* Every AHB access that reaches the core takes one ``core_clk`` cycle more
  than in the released levels (specification, section 15.3, fault 3). The
  core half of the bridge acts two cycles later, because it waits on its
  own synchronizer of ``ahb_hresetn``, and the register block takes one of
  them back by seeing the access in the cycle in which it starts. This
  lengthens the wait states of the data phase.

7. Scan test
============

7.1 Chains
----------

Every flop of the block is on one of 16 scan chains, from ``scan_in[i]`` to
``scan_out[i]``. Plain flops are ``SDFH`` scan flops. The TAP's
asynchronous-clear flops keep their cell and have a scan multiplexer in
front. The flops are ordered by placement: the strip is walked in a
serpentine along its length, and each chain takes the next stretch from the
west. Within a chain the flops of each clock domain run together, and each
chain ends on a ``core_clk`` flop. A synchronizer's first stage never ends a
chain or a domain run.

A ``DLLx1`` lockup latch (``scan_lockup_<chain>_<position>``) stands wherever
a chain passes from one clock to another. It is clocked by the launching
flop's clock and is transparent while that clock is low, so it holds the bit
for half a period after the launching edge. None is needed from a
falling-edge flop to a rising-edge one, or from a rising-edge flop to a
falling-edge flop of its own clock.

In run r35 the chains hold 639 or 640 flops, 10,227 in all: 10,038 on
``core_clk``, 109 on ``ahb_hclk``, 79 on the rising and 1 on the falling edge
of ``jtag_tck``. Chains 0 to 3 start with ``ahb_hclk`` flops and chains 4
and 5 with ``jtag_tck`` flops, and each of these six has one lockup latch.
Chain 6 starts with the other ``jtag_tck`` flops. The falling-edge flop is
``u_tap.tdo_q`` in chain 6, and the chain passes from it to ``core_clk``
without a lockup latch.

``SDFH`` has only a QN output. Each flop takes its scan input and drives the
next flop's scan input from QN, so the chain inverts at every flop. The
lockup latches and the ``scan_out`` buffers do not invert.

7.2 Chain file
--------------

``scripts/scan_chains.py`` traces the chains in the final DEF and writes
``scan_chains.txt`` among the views. After a few comment lines and the line
``chains 16``, the file holds a summary with one line per chain, then one
section per chain. The summary gives the chain, its length in flops, its
lockup latches, the polarity of ``scan_out`` and the domains in chain order.
Each section starts with a line such as::

    chain 6 in scan_in[6] out scan_out[6] length 639 cycles 638 polarity -

and lists the chain from ``scan_in`` to ``scan_out``, one element a line,
with the fields below.

==============  ================================================================
Field           Meaning
==============  ================================================================
``position``    flop index from ``scan_in``, 0 first; ``lockup`` for a lockup
                latch, which takes no position
``polarity``    ``+`` if the element holds the bit as applied at ``scan_in``,
                ``-`` if it holds the complement (a flop's value is Q, the
                complement of its QN output)
``domain``      clock port behind the element's clock pin; ``/fall`` marks a
                falling-edge flop; a lockup latch shows its launching domain
``first``       ``yes`` for a synchronizer first stage
``instance``    instance name in the final netlist
``length``      flops in the chain
``cycles``      shift cycles from ``scan_in`` to ``scan_out``
chain polarity  ``+`` if ``scan_out`` gives the bit as applied, ``-`` if it gives
                the complement
==============  ================================================================

A bit applied at ``scan_in`` for rising edge k of the shift clock appears
at ``scan_out`` after rising edge k + cycles - 1. The flop at position p
holds it inverted when p is odd, so a chain of odd length returns it
inverted at ``scan_out``. In run r35 chains 3 to 15 (639 flops) invert and
chains 0 to 2 (640 flops) do not. Chain 6 needs one cycle less than its
length, because its falling-edge flop takes the bit half a period after the
``jtag_tck`` flop before it. The pattern generator should take polarity and
cycles from the file rather than from these rules.

7.3 Shift
---------

A test holds ``scan_mode`` high from the first shift to the last capture.
During shift:

* ``scan_en`` is high. The flops take their scan inputs and the clock
  gates are open.
* ``core_clk``, ``ahb_hclk`` and ``jtag_tck`` all run at 100 MHz from one
  tester source. ``shift.sdc`` creates the three clocks in phase at their
  ports, so the chip must bring them to the ports with their edges together.
  The lockup latches cover the difference of latency inside the block.
* Inputs, ``scan_in`` and ``scan_en`` among them, change after a rising edge
  of the shift clock and settle within 5 ns. ``scan_en`` changes only in a
  tester cycle in which no clock pulses, because the TAP's falling-edge TDO
  flop takes data inside that window. ``shift.sdc`` checks that flop
  against the fall of the next cycle. ``scan_out`` is valid from 5 ns
  after a rising edge to the next one, and is strobed in that half period.
  The shift simulation of the netlist strobes it at the falling edge.
* ``core_rst_n``, ``ahb_hresetn`` and ``jtag_trst_n`` are held high. In
  ``scan_mode`` the TAP's asynchronous clear is inactive whatever
  ``jtag_trst_n`` does, and a low core or AHB reset pin asserts that domain's
  reset directly, without its synchronizer.
* The TAP controller, instruction register and update registers are on the
  chains and shift like any other flop. ``jtag_tms`` and ``jtag_tdi`` are
  held constant (the shift simulation holds ``jtag_tms`` high and
  ``jtag_tdi`` low), and ``jtag_tdo``, which follows ``u_tap.tdo_q``, is not
  compared.

A load takes as many shift cycles as the longest chain needs, 640 in run
r35. The macros are not on the chains. In the ECO 1 levels, which ship from
release 1.2, no macro is read or written while ``scan_en`` is high, so a load
and an unload leave every macro word and read data register as it was. In
the released levels of releases 1.0 to 1.1 the enables are live in
``scan_mode``, so shifting can write the macros.

7.4 Capture
-----------

Capture is launch-on-capture. After the last shift edge ``scan_en`` falls
in a cycle with no clock pulse, timed as an input at the shift clock, and the
flops take their functional data. The clock gates then follow their functional enables.

* ``capture.sdc`` times each clock alone at its functional period. As in
  mode func, paths between clocks are only bounded in delay, with no hold
  check. An at-speed capture therefore pulses one clock twice at its
  functional period, first to launch and then to capture, while the other
  two clocks stay still, and flops that capture from another clock's
  domain are masked.
* A capture at the shift clock, with all three clocks pulsing together at
  100 MHz and ``scan_en`` low, is timed in mode shift, across domains too.
* The tester holds ``core_rst_n``, ``ahb_hresetn`` and ``jtag_trst_n`` at
  their inactive level, high, from the end of shift to the end of capture.
  ``capture.sdc`` sets all three to 1 by case analysis, so no reset edge is
  timed against the capture clocks.
* In the ECO 1 levels every macro can be read in capture and none is
  written (``doc/interface.rst``, section 8). The contents at the first
  capture are those that the test's set-up left, and they stay so in every
  pattern. After a BIST run (section 8) every word of a tested macro holds
  0x5555555555555555 at an even address and 0xAAAAAAAAAAAAAAAA at an odd
  one.
* A flop behind a macro takes, at a capture edge, the word that the macro
  read at the edge before, or the macro's held read data where no read was
  enabled. At the launch edge of a pattern the held read data is the word
  read last in the previous pattern, or in the set-up. A pattern generator
  that runs patterns alone treats those flops as unknown at the launch edge
  (a loaded read-pending state), or keeps the macros' read data from one
  pattern to the next.
* With the pins high, a domain's reset in capture comes only from its
  synchronizer stages (``u_core_reset.stage``, ``u_ahb_reset.stage``), which
  are on the chains. A pattern that loads both stages with 0 keeps the
  reset off through capture, and a 1 in either stage asserts the reset once
  it reaches the last stage. The TAP's asynchronous clear stays inactive.

7.5 Capture check
-----------------

The own check ``capture`` (``scripts/capture_sim``) applies this protocol
to the final netlist. It loads every chain through the scan ports with a
seeded pattern, captures once at the shift clock and once at speed on each
of the three clocks, and unloads. Each unloaded bit is compared with the
RTL's next state from the same loaded values, which are deposited into the
RTL registers by the names of the chain file, with the macros' contents
copied across at capture. The bench fails any run in which ``scan_en``
changes in a tester cycle that holds a clock edge. The results below are
those of run r35, seed 1.

=====================================  ============================================
Item                                   Result
=====================================  ============================================
Flops compared at the shift clock      10,226 of 10,227
Masked at speed, ``core_clk``          1,013 flops that capture from another domain
Masked at speed, ``ahb_hclk``          38
Masked at speed, ``jtag_tck``          18
Mismatches                             0, in the four-state and two-state builds
=====================================  ============================================

``u_tap.mask_q[9]``, the flop before ``u_tap.tdo_q`` in chain 6, cannot
be observed. It takes a new value at the first unload edge, half a period
before the falling-edge flop samples it, so its captured value is always
lost. The masked flops were found by tracing the netlist from each flop's D
pin and from the enables of its clock gates back to flops of another clock.
Of the 1,013 on ``core_clk``, 950 are flops of the register block, which
take the AHB half's held access through their decode in the cycle in which
an access starts (specification, section 15.4). Before that change 63
were masked (run r28).

In the released levels shifting can make a register file read and write
one word at one edge, because their macro enables are live in
``scan_mode``. The macro model reports the collision, and the check masks
the flops that the macro feeds in that pattern (129 flops in one pattern of
seed 2, run r12).

On the ECO 1 levels the check runs strict (``--strict-macros``): the macros
are filled with random words once, before the first load, and never again,
no flop is masked for a macro, a collision or an unknown macro access fails,
and after every load and capture all 1,548 macro words and read data
registers must equal the RTL's, which starts from the same fill. The RTL
is that of the level, with ECO 2. In run r35 seeds 1 to 3 passed in both
builds with 0 mismatches. The same strict run on a released database
failed at seed 2 (run r17).

8. TAP and memory BIST
======================

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which
captures 0101 and holds IDCODE after Test-Logic-Reset. Its instructions are
listed below.

============  ======  =====  ===========================================================
Instruction   Code    Bits   Data register
============  ======  =====  ===========================================================
IDCODE        0001    32     0x1DC0D001
MBIST_CTRL    0010    13     [0] start, [12:1] macro mask
MBIST_STATUS  0011    16     [0] done, [1] busy, [2] rejected, [3] 0, [15:4] fail flags
BYPASS        1111    1      bypass; every other code selects it too
============  ======  =====  ===========================================================

The IDCODE value holds these fields.

=======  =====================  ==========
Bits     Field                  Value
=======  =====================  ==========
31:28    version                0x1
27:12    part number            0xDC0D
11:1     manufacturer identity  0x000
0        fixed                  1
=======  =====================  ==========

8.1 BIST sequence
-----------------

Each lane holds a March C- engine for its three macros, so the twelve macros
are tested in parallel. A run applies the six March C- elements to every word
of each macro twice, with a solid background and then with a checkerboard. The run is started
and read through the TAP alone, and the steps below are those of the netlist
testbench ``tests/bist_netlist_tb.v``.

=====  ======================================================================
Step   Action
=====  ======================================================================
1      Hold TMS high for five TCK cycles (Test-Logic-Reset), then low for one
       (Run-Test/Idle). IDCODE is then selected and can be read at once.
2      Load MBIST_CTRL (0010) into the instruction register.
3      Shift 13 bits of 0x1FFF into MBIST_CTRL, which is start (bit 0) and the
       mask of all twelve macros (bits 12:1). Update-DR raises the request.
4      Load MBIST_STATUS (0011).
5      Shift 16 bits of MBIST_STATUS until bit 0 (done) is set and bit 1
       (busy) is clear. Each scan takes 21 TCK cycles from Run-Test/Idle back
       to Run-Test/Idle.
6      A pass reads 0x0001. Any other word fails, and bit 4 + 3l + m names
       lane l's even bank (m = 0), odd bank (1) or coefficient RAM (2).
=====  ======================================================================

8.2 Cycle count
---------------

The run was simulated on the final netlist of run r35 (``7_eco.v``), with
``core_clk`` at 0.938 ns, TCK at 20 ns and ``ahb_hclk`` at 2.5 ns. The status
scans read the words below, counted in ``core_clk`` cycles from the end of the
MBIST_CTRL scan to the end of each status scan. The four-state build and the
two-state build from a random start read the same words at the same cycles,
both in ``make test-notes`` and in the own check of run r35.

====  ===============  ======  =====================
Scan  core_clk cycle   Status  Meaning
====  ===============  ======  =====================
1     661              0x0002  busy
2     1,109            0x0002  busy
3     1,557            0x0002  busy
4     2,005            0x0002  busy
5     2,453            0x0002  busy
6     2,900            0x0002  busy
7     3,348            0x0001  done, no macro failed
====  ===============  ======  =====================

Done is first read 3,348 ``core_clk`` cycles after the start, against a limit
of 50,000. The status is captured in Capture-DR, so the engines finished
between the captures of the sixth and the seventh scan, and the figure is
exact only to one scan (448 ``core_clk`` cycles at these clocks).
The first scan is later than the others because it follows the load of
MBIST_STATUS. The status before the start reads 0x0000.

8.3 Status after a planted fault
--------------------------------

The macro models can hold one bit of every word of a named macro at a fixed
value, so that a failing run can be seen. The plusargs below are read by each
model instance, and have no effect when absent.

=========================  ==========================================================
Plusarg                    Meaning
=========================  ==========================================================
``+stuck_macro=NAME``      instance whose hierarchical name ends in NAME, for example
                           ``u_lane[1].u_lane.u_coef.u_ram.u_macro``
``+stuck_bit=N``           bit held, 0 to 63 (default 0)
``+stuck_value=V``         value held, 0 or 1 (default 0)
=========================  ==========================================================

The netlist check passes them on through ``SIM_NETLIST_ARGS``, for example
``SIM_NETLIST_ARGS="+stuck_macro=u_lane[1].u_lane.u_coef.u_ram.u_macro
+stuck_bit=17 +stuck_value=1" scripts/bist_netlist_sim.sh netlist NETLIST``.

``make test-notes RUN=NAME`` runs the BIST of the final netlist through the
TAP in the four-state and the two-state build, once without a fault and once
with each planted fault, and writes the tables of this section and of
section 8.4. The even and odd sample banks are register files
(``fakeregfile_128x64``) and the coefficient RAMs are single-port RAMs
(``fakeram7_128x64``), so faults are planted in both kinds. The table below
gives the last status word read in each build, the cycles counted as in
section 8.2, and whether the run passed the check.

.. include:: integration_test_tables.rst
   :start-after: .. faults begin
   :end-before: .. faults end

8.4 TAP streams
---------------

The tables below were printed by the netlist testbench with ``+tap_trace``
during the runs of section 8.3, and are taken from the four-state build. The
two-state build printed the same streams, unless a second table is given for
it. A step is one TCK cycle. The state is that of the TAP controller during
the cycle, TMS and TDI are driven after the falling edge, and TDO is read at
the rising edge. Registers shift least significant bit first. Between the
groups of steps the TAP waits in Run-Test/Idle with TMS low while TCK runs on.

The first table reads IDCODE straight after Test-Logic-Reset.

.. include:: integration_test_tables.rst
   :start-after: .. idcode begin
   :end-before: .. idcode end

The next table loads MBIST_CTRL and starts the run. In the bit columns the
first character is the first TCK cycle. Shift-IR shifts in 0010 and shifts out
the captured 0101. Shift-DR shifts in 0x1FFF and shifts out the control word
captured before the write, which is 0.

.. include:: integration_test_tables.rst
   :start-after: .. control begin
   :end-before: .. control end

The table below loads MBIST_STATUS and shows the last status scan of the
passing run.

.. include:: integration_test_tables.rst
   :start-after: .. status begin
   :end-before: .. status end

With a fault planted in a coefficient RAM, the last scan reads that macro's
fail flag as well.

.. include:: integration_test_tables.rst
   :start-after: .. fault scan begin
   :end-before: .. fault scan end

8.5 Simulating the netlist
--------------------------

The kit's flip-flop and latch models change their outputs at the clock edge
itself, and the clock tree has no delay in a netlist simulation. Whether a
flip-flop or a macro model on the same clock then sees the old or the new
value depends on the order in which the simulator evaluates the cells.
Verilator 5.046 takes the new value through its sequential UDPs: two kit
flip-flops in series on one clock pass a bit through both in one edge. On the
r07 netlist the mask flip-flops of lane 0's engine sampled their input after
the busy flip-flop on the same clock had changed it, so the engine ran with an
empty mask. No lane wrote its coefficient RAM, yet the status read 0x0001, and
the testbench failed only on the coefficient words that had not been
overwritten.

The cell wrappers that ``scripts/asap7_vt_wrappers.py`` writes for the LVT
and SLVT cells therefore delay the outputs of flip-flops and latches by 10 ps.
Clock gates are not delayed. With these wrappers the r07 netlist passes in the
simulator's four-state and two-state builds and in Verilator 5.046, each with
status 0x0001 after 3,348 cycles, and each reads 0x0201 with the planted fault
of the lane 1 coefficient RAM. The TAP streams of 8.4 are the same in the
four-state and two-state builds. Any other simulator needs the same wrappers,
a clock-to-Q delay of its own or SDF timing. Verilator also needs
``--timing``, and with these delays the r07 netlist took 11 minutes to build
(C++ at -O0) and 16 minutes to run.

9. The compact outline
======================

``delphinium_cdr_compact`` ships the function of the ECO levels (the
released RTL with ``eco/eco1_rtl.patch`` and ``eco/eco2_rtl.patch``) laid
out anew in a die of 254.88 x 63.72 um, 77% of the released die
(specification, section 13). Its figures come from its layout with ECO 2,
run r36. For the chip it differs from ``delphinium_cdr_eco1`` in its
outline, pin positions, bumps and straps, grid, clock latency, chain order
and timing views. Its ports, registers, modes, port budgets, TAP
instructions and BIST are those of the ECO levels, and sections 5 to 8 hold
for it with its own tables. Its chains hold 635 to 643 flops, and a load
takes 642 shift cycles, since chain 8 holds 643 with ``u_tap.tdo_q``. Its
hand-off views are written into ``build/flow_compact/handoff`` by ``make
views OUTLINE=compact``, with the chain file of its own layout. The tables
below are written by ``make integration-tables OUTLINE=compact`` into
``doc/integration_tables_compact.rst``.

9.1 Supply and bumps
--------------------

The grid is the released one but for the M5 pairs that feed the rails,
which stand every 2.7 um in place of 5.4 um, since the rows beside the
banks drew the most drop (specification, section 13.5). It has the M5
pairs of section 2 but not the M6 straps over the macros. The M9 straps are
listed below.

.. include:: integration_tables_compact.rst
   :start-after: .. supply begin
   :end-before: .. supply end

The die is too short for two rows of 16 um pads on the 50 um grid: the
bumps of the north row and of the south row each overhang the die edge by
1.14 um, and their feed points lie on the M9 straps inside the die. The
bumps that sign-off's analysis assumed, and the block's place on the chip's
bump grid, are below. As in section 2, a copy mirrored east to west keeps
each bump on its rail.

.. include:: integration_tables_compact.rst
   :start-after: .. bumps begin
   :end-before: .. bumps end

.. include:: integration_tables_compact.rst
   :start-after: .. grid begin
   :end-before: .. grid end

Sign-off fed each rail at its 60 points and read 2.14% of drop on VDD and
2.21% on VSS at 100.60 mW, the power of the full-rate window (run r36).
Scaled to 1.25 times that power, the drops are 2.68% and 2.77%.

9.2 Pins
--------

The pins keep the edges, layers, order and shape of section 4 in the
shorter spans.

.. include:: integration_tables_compact.rst
   :start-after: .. pins begin
   :end-before: .. pins end

9.3 Clock latency
-----------------

Measured as in section 5.1, on the compact level's final database.

.. include:: integration_tables_compact.rst
   :start-after: .. latency begin
   :end-before: .. latency end

9.4 BIST status and TAP streams of the shipping netlists
--------------------------------------------------------

``make test-notes`` was run on the final netlists of runs r34, r35 and
r36. The tables of ``delphinium_cdr_eco1`` (run r35) are those of sections
8.3 and 8.4. They equal those of the released netlist of run r12 in every
row, and only the run named in the captions differs (compared line by
line). Those of ``delphinium_cdr_compact`` (run r36) are in
``doc/integration_test_tables_compact.rst`` and equal those of sections 8.3
and 8.4 in every row in the same way.

The tables of ``delphinium_cdr_1200_eco1`` (run r34) are in
``doc/integration_test_tables_1200_eco1.rst``. With ``core_clk`` at
0.8333 ns, done with no macro failed is read after 3,261 ``core_clk``
cycles, in the sixth status scan in place of the seventh. The cycle count
and the number and steps of the last scan are all that differ from the
tables of sections 8.3 and 8.4, and the tables equal those of the level's
ECO 1 netlist of run r18 in every row. The own check of run r34 read the same
cycles in both builds.

Every check of that level's sign-off passed in run r34, the testbench's
locked ``underrun`` run at 1.2 GHz among them, with +31.1 ps of setup at SS
and +5.8 ps of hold at FF. The run still read FAIL, because the row of
``signoff/pending`` for the earlier drop on VSS had no miss left to cover.
That row was removed, and run r38, the same layout signed off again, gave
SIGNOFF PASS with the same figures (``runs/r34_r38_eco2_access.rst``).

10. The low-power level
=======================

``delphinium_cdr_lowpower`` ships the function of the ECO levels in the
compact outline of section 9, with clock gates inside the memory wrappers
that stop each macro clock pin between accesses and gates on the lane
holding FIFO entries and the register map (specification, section 14). Its
figures come from its layout with ECO 2, run r37. Its
ports, registers, modes, port budgets, TAP instructions and BIST are those
of the ECO levels, and its outline, pins, bumps and straps are those of
section 9. It differs for the chip in its clock latency, chain order and
timing views, and in its power: 75.60 mW over the full-rate window of
section 3, against 100.60 mW for the compact level (run r36). Its hand-off
views are written into ``build/flow_lowpower/handoff`` by ``make views
OUTLINE=lowpower``, and its tables of bumps, pins and latency by ``make
integration-tables OUTLINE=lowpower`` into
``doc/integration_tables_lowpower.rst``.

The level's goal is 70 mW over the same window. Its sign-off passed every
check but that goal, which stands in ``signoff/pending``, so the verdict is
SIGNOFF OPEN. With all four lanes running, the read and RAM gates pass
almost every edge. In the instance power, split as in section 3, the banks'
read clock pins draw 21.94 mW and the RAMs' clock pins 11.47 mW, against
22.94 and 11.47 mW in the compact level, while the write gates bring the
banks' write clock pins from 22.94 to 2.85 mW. The chip's power budget
should allow the full-rate figure for every copy that can run at full
rate. Sign-off read 1.41% of drop on VDD and 1.79% on VSS at that power.

10.1 Clock latency
------------------

Measured as in section 5.1, on the low-power level's final database. The
macro pins' latency runs through their clock gates.

.. include:: integration_tables_lowpower.rst
   :start-after: .. latency begin
   :end-before: .. latency end

10.2 Scan
---------

The chains of section 7 hold for the level with the chain file of its own
layout (``scan_chains.txt`` of its hand-off views). In run r37 the chains
hold 639 or 640 flops, so a load takes 640 shift cycles, and the
falling-edge flop ``u_tap.tdo_q`` is in chain 5. The macro gates' test
enables are tied low, so no macro sees a clock edge in shift, and in
capture the macros see only the edges of their reads; the macros' contents
stay those of the test's set-up, as section 7 states for the ECO 1 levels.
The gates on the FIFO entries and the register map take ``scan_en`` as
their test enable, as the lanes' gates do, so every chain shifts through
them.

10.3 BIST status and TAP streams
--------------------------------

``make test-notes OUTLINE=lowpower`` was run on the final netlist of run
r37. Its tables in ``doc/integration_test_tables_lowpower.rst`` equal those
of sections 8.3 and 8.4 in every row, and only the run named in the
captions differs. The own check of run r37 read the status words of
section 8.2 at the same cycles in both builds, with done and no macro
failed after 3,348 ``core_clk`` cycles, as in the other levels at
1.0667 GHz.
