.. ============================================================================
.. interface.rst
.. Delphinium-CDR ports, transfers and registers
.. ============================================================================

==========================
Delphinium-CDR interface
==========================

1. Ports
========

Every data port is registered at the boundary, and no combinational path
runs from an input to an output. The ports are listed below with the edge
that they leave from.

==========================  =====  ======  ==========  ==============================================
Port                        Dir    Width   Clock       Function
==========================  =====  ======  ==========  ==============================================
``core_clk``                in     1       (clock)     core clock, north edge centre
``core_rst_n``              in     1       async       core reset, active low, north edge centre
``smp_valid``               in     1       core_clk    sample block valid
``smp_ready``               out    1       core_clk    sample block ready (registered)
``smp_lane``                in     2       core_clk    lane of the returned block
``smp_segment``             in     3       core_clk    segment of the returned block
``smp_data``                in     256     core_clk    32 samples, sample k in bits 8k+7:8k, oldest first
``smp_req_valid``           out    1       core_clk    block request valid
``smp_req_ready``           in     1       core_clk    block request accepted
``smp_req_lane``            out    2       core_clk    lane of the request
``smp_req_segment``         out    3       core_clk    segment of the request
``sym_valid``               out    1       core_clk    symbol beat valid
``sym_ready``               in     1       core_clk    symbol beat accepted
``sym_data``                out    128     core_clk    one record per lane, lane l in bits 32l+31:32l
``ahb_hclk``                in     1       (clock)     AHB clock
``ahb_hresetn``             in     1       async       AHB reset, active low
``ahb_hsel``                in     1       ahb_hclk    slave select
``ahb_haddr``               in     16      ahb_hclk    byte address
``ahb_htrans``              in     2       ahb_hclk    transfer type
``ahb_hwrite``              in     1       ahb_hclk    write
``ahb_hsize``               in     3       ahb_hclk    transfer size
``ahb_hwdata``              in     32      ahb_hclk    write data
``ahb_hready``              in     1       ahb_hclk    previous transfer done
``ahb_hreadyout``           out    1       ahb_hclk    this slave's ready
``ahb_hrdata``              out    32      ahb_hclk    read data
``ahb_hresp``               out    1       ahb_hclk    0 OKAY, 1 ERROR
``jtag_tck``                in     1       (clock)     test clock
``jtag_tms``                in     1       jtag_tck    test mode select
``jtag_tdi``                in     1       jtag_tck    test data in
``jtag_tdo``                out    1       jtag_tck    test data out, changes on the falling edge
``jtag_trst_n``             in     1       async       test reset, active low
``scan_en``                 in     1       shift       scan enable
``scan_mode``               in     1       static      test mode
``scan_in``                 in     16      shift       chain inputs
``scan_out``                out    16      shift       chain outputs
==========================  =====  ======  ==========  ==============================================

Sample ports (``smp_``) are on the north edge, symbol ports (``sym_``) on the
south edge, and AHB, TAP and scan ports on the west edge.

2. Sample interface
===================

2.1 Requests
------------

The block asks for one 32-sample block at a time on the request channel. A
request stays valid with its lane and segment unchanged until
``smp_req_ready`` is high at a rising edge of ``core_clk``. A segment is
requested only while it has room for the new block and for every block
already requested for it. Each lane offers one request at a time, from the
cycle after one of its segments has room (section 2.8 of the specification),
and offers none in the cycle after the arbiter takes one. Taken requests
wait in a two-entry queue ahead of the port. The arbiter rotates over lanes,
and never issues two requests in a row for one lane while another lane has
one waiting.

2.2 Returns
-----------

A block is taken at a rising edge where ``smp_valid`` and ``smp_ready`` are
both high. The controller returns the blocks of each segment in the order in
which they were requested, tagged with the lane and segment of the request.
Blocks of different segments may come in any order. ``smp_ready`` is
registered and can fall at any cycle, for instance when a run of returns to
one lane fills its holding FIFO, so the controller must watch it every cycle.
No block that was taken is lost.

A request is outstanding from the edge at which ``smp_req_ready`` accepts
it until its block is taken. A block returned to a lane that is not
draining, for a segment with no request outstanding, is taken, dropped, and
counted in ``DISCARDS``. A block returned to a draining lane is taken and
dropped without being counted, whether or not a request of its segment is
outstanding.

The controller's request queue must be cleared by ``core_rst_n`` together
with the block, because no register survives the reset to tell a stale
return from a new one.

3. Symbol interface
===================

A beat is sent at a rising edge where ``sym_valid`` and ``sym_ready`` are both
high. ``sym_valid`` is high when at least one lane word of the beat holds a
record, and each lane word carries its own valid bit (bit 31 of the word).
A lane word without a record is all zeros. While ``sym_valid`` is high and
``sym_ready`` is low, ``sym_data`` holds its value. While ``sym_valid`` is
low, ``sym_data`` can take any value. Backpressure on ``sym_ready`` stops
every lane together. The record format is given in section 2.7 of the
specification.

The records of one segment come in symbol order. The interleaving of
records of different segments, and of different lanes across beats, depends
on when sample blocks arrive.

4. AHB-Lite slave
=================

The slave takes 32-bit transfers (``ahb_hsize`` of 2, word-aligned) when
``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high. Each transfer is
passed to the core domain, so its data phase is stretched with wait states
(``ahb_hreadyout`` low) until the core answers. IDLE and BUSY transfers get a
zero-wait OKAY. An ERROR takes the usual two cycles, with ``ahb_hreadyout``
low in the first.

The slave answers ERROR, and the access has no effect, in these cases:

* another transfer size, or an address that is not word-aligned;
* an address that no register or coefficient window decodes;
* any access while the AHB half or the core half of the bridge is in reset
  or held in reset by the other side;
* a coefficient access to a lane that is not idle, or while BIST runs;
* a start (a CTRL write with start set and stop clear) of a lane that is
  not idle, or while BIST runs.

An access that the core executed just before ``core_rst_n`` took hold is
answered ERROR too. A coefficient write among these keeps its effect,
because the RAM keeps its words through the reset.

A write to a read-only register is ignored with OKAY. A read of a
write-only field returns 0.

5. Register map
===============

Addresses are byte offsets within the slave. All registers are 32 bits and
reset to 0 unless a value is given. Unused bits read as 0.

5.1 Global registers
--------------------

=======  ============  ======  =========================================================
Offset   Name          Access  Fields
=======  ============  ======  =========================================================
0x0000   ID            RO      0x44434452
0x0004   CONFIG        RO      [3:0] lanes (4), [7:4] segments per lane (8)
0x0008   STATUS        RO      [2l+1:2l] state of lane l (0 idle, 1 running, 2 draining),
                               [8+l] done of lane l, set as the lane enters draining
                               with every segment finished and cleared by a start,
                               [16] BIST active
0x000C   DISCARDS      RW      [15:0] blocks returned with no request outstanding
                               (section 2.2), saturating; any write clears it
=======  ============  ======  =========================================================

5.2 Lane registers
------------------

Lane ``l`` has its registers at 0x0100 + 0x40 x l. Signed fields are two's
complement. A change to a lane register while the lane runs takes effect on
a symbol that is not defined, so software writes them while the lane is
idle.

=======  ============  ======  =========================================================
Offset   Name          Access  Fields
=======  ============  ======  =========================================================
0x00     CTRL          WO      [0] start (1 starts an idle lane), [1] stop
0x04     T0            RW      [8:0] lower threshold, signed
0x08     T1            RW      [8:0] middle threshold, signed
0x0C     T2            RW      [8:0] upper threshold, signed
0x10     L0            RW      [8:0] level of decision 0, signed
0x14     L1            RW      [8:0] level of decision 1, signed
0x18     L2            RW      [8:0] level of decision 2, signed
0x1C     L3            RW      [8:0] level of decision 3, signed
0x20     KP            RW      [15:0] proportional gain
0x24     KI            RW      [15:0] integral gain
0x28     STEP          RW      [19:0] nominal step, 16 fractional bits
0x2C     INIT_PHASE    RW      [23:0] start phase of every segment
0x30     SPAN          RW      [15:0] symbols per segment
0x34     OVERLAP       RW      [15:0] symbols per segment marked not settled
0x38     SKIPS         RO      [15:0] slots skipped by an active segment for want of
                               samples after the start-up fill, saturating;
                               cleared at start
0x3C     SYMBOLS       RO      [23:0] records emitted since the last start
=======  ============  ======  =========================================================

A start clears the lane's done flag, SKIPS and SYMBOLS, sets every
segment's phase to INIT_PHASE and clears its integrator, previous signs,
symbol count and buffer occupancy. A stop of an idle lane has no effect.
A start and a stop written together start nothing and stop a running lane.

5.3 Coefficient windows
-----------------------

Lane ``l``'s coefficient RAM is at 0x1000 + 0x400 x l. Word ``p`` sits at
offset 8p. Each lane has one holding register, which ``core_rst_n`` clears.
A write to offset 8p stores the low half in it, and a write to offset
8p + 4 writes the 64-bit word ``{high, held low}`` to the RAM. A read of
either half reads word ``p`` from the RAM. The window answers only while its
lane is idle and no BIST runs.

6. Requests that meet
=====================

The table below gives the outcome wherever two requests can meet on one
address or resource.

======================================================  =================================================
Case                                                    Outcome
======================================================  =================================================
Bank read and block write on one bank address           Cannot occur: a block is written only to a block
                                                        outside every window (specification 2.8)
Coefficient write or read to a lane that is not idle    ERROR, no effect
Coefficient access while BIST runs                      ERROR, no effect
Lane start while BIST runs                              ERROR, no effect
BIST request while a lane is not idle                   acknowledged, not started, rejected flag set
BIST request during a coefficient access or lane start  acknowledged, not started, rejected flag set
BIST request during a core reset                        acknowledged after the reset, not started,
                                                        rejected flag not set
AHB access during either reset                          ERROR until both bridge halves are out of reset
Return to a lane not draining, no request outstanding   taken, dropped, counted in DISCARDS
Return to a draining lane, request outstanding or not   taken, dropped, not counted
Start and stop written together                         stop wins
Two lanes' requests waiting                             served in rotation
======================================================  =================================================

7. Test access port
===================

The TAP follows IEEE 1149.1. ``jtag_tdo`` changes on the falling edge of
``jtag_tck`` and is driven only in Shift-IR and Shift-DR; elsewhere it is 0.
The instruction register is 4 bits and captures 0b0101. After
Test-Logic-Reset it holds IDCODE. ``jtag_tms`` must be high while
``jtag_trst_n`` rises, the condition under which IEEE 1149.1 makes the
release deterministic. The levels with ECO 2 (specification section 15)
then follow TMS from the first rising edge of ``jtag_tck``. The released
levels stay in Test-Logic-Reset for two edges.

============  ======  =====  ===========================================================
Instruction   Code    Bits   Data register
============  ======  =====  ===========================================================
IDCODE        0001    32     0x1DC0D001
MBIST_CTRL    0010    13     [0] start, [12:1] macro mask
MBIST_STATUS  0011    16     [0] done, [1] busy, [2] rejected, [3] 0, [15:4] fail flags
BYPASS        1111    1      bypass; every other code selects it too
============  ======  =====  ===========================================================

Macro ``3l + m`` of the mask and fail flags is lane ``l``'s even bank
(``m`` = 0), odd bank (1) or coefficient RAM (2). An Update-DR of MBIST_CTRL
with start set raises the BIST request with the mask held. An Update-DR with
start clear, or while the request or its acknowledge is still high, changes
neither the request nor the held mask. The request falls by itself once the
core acknowledges it. Capture-DR of MBIST_CTRL loads the request level and
the held mask. Capture-DR of MBIST_STATUS loads the status as last passed
from the core.

A request made while BIST runs stays high until the run ends. The core then
acknowledges it and handles it as a new request, with its own mask. An
accepted request with an empty mask starts no engine and sets done at once
(status 0x0001). A refused request (section 6) sets rejected and keeps done
and the fail flags. A run that starts clears all three.

8. Macros in scan
=================

The ECO 1 levels (``delphinium_cdr_eco1`` and ``delphinium_cdr_1200_eco1``)
block the macros in scan as the table below gives. The released levels
leave every macro enable live in ``scan_mode``.

=====================  ============================================================
Inputs                 Macros
=====================  ============================================================
``scan_en`` = 1        no macro is read or written; contents and read data hold
``scan_mode`` = 1,     every macro can be read, none is written; a coefficient
``scan_en`` = 0        write becomes a read of the same word and is answered
                       OKAY on the AHB, a bank write is dropped
``scan_mode`` = 0,     as in function and BIST
``scan_en`` = 0
=====================  ============================================================

A macro that is not enabled at an edge keeps its read data. The registers
behind a macro load its read data in the cycle after each read that the
loaded state issues, whether or not the macro was enabled, so in a capture
they can take the held word of an earlier read.
