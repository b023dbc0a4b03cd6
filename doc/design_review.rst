.. ============================================================================
.. design_review.rst
.. Review findings against the plan and their cover
.. ============================================================================

=======================
Design review results
=======================

1. Findings
===========

The plan was reviewed against the requirements by working concrete cases
through it. Each row below gives the failing case, its severity, the fix
taken into the specification, and the bench run or flow run that covers it.
Bench runs are named by their ``+test`` argument. The status of each cover
is kept in section 2.

===  ===================================================  ========  ==================================================  ==========================================
No.  Failing case                                         Severity  Fix                                                 Cover
===  ===================================================  ========  ==================================================  ==========================================
1    Coefficient write and BIST with the lane stopped     high      Macros on the ungated clock, gated by their         ``coef``, ``bist``; BIST netlist
     get no clock edge when the macros sit behind the               enables; read data registered in the cycle          simulation through the TAP
     lane's gate                                                    after each read
2    64 back-to-back returns to lane 0 overflow the       high      Two-block holding FIFO per lane, registered         ``bunched``
     input register by the eighth block                             ``smp_ready``, lane-interleaving arbiter
3    Counting settled symbols only caps the throughput    high      ``symbols_per_lane_cycle`` counts every record;     ``workload``; goal
     figure at (S - O) / S                                          ``settled_fraction`` is printed beside it           ``bench_symbols_per_lane_cycle``
4    A core reset during backpressure finds the lane      high      Synchronized reset ORed into every functional       ``resets``, ``backpressure``; gate-level
     gate closed and leaves stale contexts                          gate enable; reset minimum covers one gated edge    runs from random and all-ones states
5    A reset of one side of the toggle bridge replays     high      Each bridge half held in reset while either         ``resets``
     or invents an AHB access                                       reset is asserted; ERROR until both are out
6    Returns owed from before a core reset land as the    high      Integration rule: the controller's queue is         ``discard``
     first data of new segments                                     cleared by ``core_rst_n``; unrequested returns
                                                                    are dropped and counted
7    A synchronous TRST leaves the TAP in its power-up    medium    Asynchronous-clear TAP flops behind scan muxes;     four-state run with TCK stopped and
     state and can start BIST from a random level                   BIST starts on a handshake                          TRST asserted
8    The multiply and sum stages take twice the planned   high      Products kept in carry-save form through P3;        placed timing per stage at SS
     delay at SS                                                    one carry-propagate add in P4
9    One feed point per bump gives 5 to 6% static drop    high      Feed points across each pad footprint; M5 to M9     signoff ``ir``; grid estimate before
     against the 2.4% limit                                         mesh sized from a power estimate                    RTL freeze
10   TDO launched on the falling edge has no time         high      Budget counted against the falling edge, as the     ``func`` timing of ``jtag_tdo`` at both
     against the rising edge                                        chip's TAP link re-times TDO on a falling edge      corners
11   A centred macro band leaves too little room for      medium    Band against the ingress row; coefficient RAM at    placement density map; floorplan check
     the datapath, and the RAM's pins cannot face it                one end facing an open logic column                 in CI
12   Choosing the lane count by instance error alone      medium    Nearness counts the relative error in instances     first synthesis counts, specification
     falls to three lanes at an 11% overrun                         plus that in macros                                 section 8
13   Equal-spacing levels derived from the thresholds     high      Four decision levels per lane; error sign from      ``compressed``; model self-test
     give the wrong error sign for a compressed eye                 the decided symbol's level
14   Returns requested before a stop become the first     high      A stopped lane drains until no request is           ``stoprestart``
     samples of the next run                                        outstanding before it turns idle
15   A core reset alone after a BIST run sees the old     high      Four-phase request; the core starts only on a       ``bist``
     toggle as a new start and overwrites coefficients              request seen low since its reset
16   A core reset of four cycles can replay the last      high      Core reset minimum of 24 core cycles with the       ``resets``
     AHB write before the AHB half clears                           AHB clock running
17   Coefficient writes and lane starts are accepted      high      Both answered with ERROR while BIST runs; BIST      ``coef``
     while BIST owns the macros                                     active shown in STATUS
===  ===================================================  ========  ==================================================  ==========================================

The plan of the 1.2 GHz grade (specification, section 11) was reviewed
in the same way, from the requirements, the specification and the grade's
limits alone. Its findings are G1 to G7.

===  ===================================================  ========  ==================================================  ==========================================
No.  Failing case                                         Severity  Fix                                                 Cover
===  ===================================================  ========  ==================================================  ==========================================
G1   The budget names the eight stage paths only; port    high      Section 11.2 gives the inside share of each port    grade sign-off ``slack``, every endpoint
     paths lose 104 ps too (430.3 ps left inside for a              budget; every endpoint of the four modes is         in four modes at SS and FF
     sample input), and scan ports outside shift keep               repaired and timed; the stage table only
     half the shorter period                                        summarizes
G2   P5's worst path starts at the threshold registers    medium    None in the RTL; the stage table of each run        stage table of the grade's runs
     in the west column, partly wire that SLVT does not             names the worst start point, and the threshold
     speed up                                                       paths stay single-cycle
G3   P0 and P1 rest on typical-only macro timing; at      medium    P0 and P1 marked as estimates; at least 40 ps       grade sign-off ``slack`` with the 10%
     0.833 ns their margin covers less corner spread                kept on both                                        macro derate; stage table
G4   The drop estimate leaves out SLVT leakage: 97.1 mW   medium    The drop is read at the grade's own workload        grade sign-off ``ir`` and the own
     gives 2.46% against 2.4%, and a 2% grid change                 in sign-off before any grid change, which is        ``ir`` check at 1.25x
     is not enough                                                  made only where that reading misses
G5   Nothing caps the SLVT share                          low       The own check holds it to 25% after routing,        own ``slvt`` check on the grade
                                                                    and each record gives the share
G6   The offset between the router's and sign-off's       low       Its direction is stated: the router reads more      grade sign-off ``slack`` against the
     extraction is not stated                                       capacitance, so the flow's figures are low          flow's figures in the run record
G7   The table of differences lists only the period       low       Section 11.6 lists every difference with its        specification section 11.6
                                                                    reason and run
===  ===================================================  ========  ==================================================  ==========================================

The plan of ECO 1 (specification, section 12) was reviewed once, before the
flow was changed, from the requirements, the specification and the change
request alone. Its findings are E1 to E8. The plan then reviewed had a
collision guard that dropped a bank read meeting a bank write in
``scan_mode`` and left the writes live; E2 changed that.

===  ===================================================  ========  ==================================================  ==========================================
No.  Failing case                                         Severity  Fix                                                 Cover
===  ===================================================  ========  ==================================================  ==========================================
E1   A loaded read-pending state makes the read data      high      None in the circuit, since a read data hold would   integration notes 7.4; listed as a
     flops take the macro's held output at the launch               sit on P1. The held output is a word of known       weakness in the README
     edge, which the previous pattern's last read set,              contents; the notes tell a pattern generator to
     so a generator that runs patterns alone sees X                 keep it across patterns or treat those flops as
                                                                    unknown at the launch edge
E2   With writes live in capture, pattern 2 reads a       high      Every macro write blocked in ``scan_mode``; the     strict capture check, seeds 1 to 3, no
     word that pattern 1 wrote, so a pattern run alone              guard, its NAND2 gates and the address question     refill, no mask, macro contents
     or reordered gives another result                              are gone                                            compared after every capture
E3   One gate on P0 takes the grade below the 40 ps of    medium    AND2 (SLVT) at the driver, so it drives the long    stage table before and after on both
     section 11.2; the guard added a second gate                    wire; the P0 figure after the ECO is recorded,      grades; sign-off ``slack``
                                                                    and sign-off's slack is the bar
E4   The locked bench ties ``scan_en`` and                medium    Shift check with macro contents, strict capture     own ``shift`` and ``capture`` checks on
     ``scan_mode`` low, and the layout's equivalence                check with macro contents compared to the RTL;      the ECO levels, each seen to fail on a
     holds ``scan_en`` low, so a wrong scan term                    mutants that only a high scan input shows are       released database
     passes both                                                    listed where they survive
E5   A limit of 150 routed nets lets the router move      medium    ``nets_rerouted`` at most 65, the nets whose pins   sign-off ``frozen`` and ``goals``
     65 nets whose pins did not change                              change; the touched nets are routed alone with
                                                                    every other net held
E6   The scan ports are both held by case analysis and    low       Section 12.5 states that both are held in func,     sign-off ``slack`` and ``constrained``
     given a half-period budget outside shift                       bist and capture, so no new path from them is
                                                                    timed there
E7   The plan left out CI, the record check, the stage    medium    Section 12.6 lists them                             ``runs/`` record of the ECO runs
     table, views and read-back, and the run records
E8   The allowance of 24 hold cells has no basis          low       Set from the shift hold slack of the placed ECO:    sign-off ``slack`` in shift at FF;
                                                                    the worst new path kept 28.8 ps, so no hold cell    ``cells_added`` of 36
===  ===================================================  ========  ==================================================  ==========================================

The plan of the compact outline (specification, section 13) was reviewed
once, before the flow changed, by a reviewer who had no part in it and read
only the requirements, the specification and the change request. Its
findings are C1 to C13; none was high. The reviewer recomputed the outline
solve and rounding, the utilization, tile, gap and band figures, the pin
spacings, the bump grid and nearest-bump distances, the power density and
the routing-demand scaling, and found them right. Section 13 was revised
for every finding before the first compact layout.

===  ===================================================  ========  ==================================================  ==========================================
No.  Failing case                                         Severity  Fix                                                 Cover
===  ===================================================  ========  ==================================================  ==========================================
C1   The free rows are 67.6% full before repair against   medium    Region budget in section 13.3; the placement        placed density map and the placer's
     47.1% released, but the plan kept the released                 density set per outline in flow/outlines.tcl, 0.75  utilization in the first run record
     placement density of 0.62, below the start                     for the compact level
C2   The ingress registers (about 1,450 um2 with scan     medium    Budget by region in section 13.3, with the ingress  cell area by region after placement, read
     growth) do not fit in the 997 um2 of rows above the            spill into the gaps; the band moves down if a gap   with the channel congestion map
     band, and the gaps had no budget                               reads over 85%
C3   The gap rows were quoted at 9.7 um beside a trial    low       Section 13.3 derives the rows at the released       floorplan check: the shortest row on every
     of 8.8 um, and the 14 um argument gave a figure                21.66 um column (9.7 to 10.0 um) and states the     attempt, failing under 8 um
     without its keep-outs                                          trial's 30 um column and the tile minimum of 66.67
                                                                    um
C4   The new gap-row tap rule was judged only at the      medium    CI places each level and runs sign-off's early      CI early checks of the 1.2 GHz grade, both
     whole sign-off, since CI's early check ran on a                check on the placed DEF, taps judged                ECO levels and the compact level
     netlist with no taps
C5   P5, the stage with the least margin (49.9 ps), was   medium    Section 13.7 lists P5 first and states P0's risk    stage table at placement and after
     left out of the stages expected to tighten, and the            as the denser rows; citations corrected             routing, P5, P6 and P0 first
     P0 reason was reversed
C6   The 63.72 um die is too short for two rows of 16 um  medium    Section 13.5 states the overhang; feed points are   floorplan check of the power sources
     pads on a 50 um pitch; both overhang the die by                clipped to the M9 straps by the generator; the      against the grid; the level's integration
     1.14 um                                                        level's integration tables give the bump            tables
                                                                    coordinates
C7   The drop estimate assumed a split of the released    medium    The flow's estimate is calibrated on r18's placed   make ir on r18 beside sign-off; sign-off
     drop that the released drop maps do not support,               database against sign-off's 2.16%; sign-off's own   ir on the compact runs
     and the placement trigger was not calibrated                   analysis runs on the first compact layout that
                                                                    routes
C8   The planned drop fix (tighter M5 or M7 straps)       medium    Grid changes are one attempt, judged at global      before-and-after table of M5 and M7 usage,
     takes the signal tracks that the plan calls                    route with congestion; M8 and M9 widths and feed    overflow and drop for any grid change
     critical                                                       vias come first
C9   The routing demand per tile was not given, and       medium    Section 13.6 places r18's tightest tile, scales it  congestion map and the ten tightest tiles
     r18's 107% tile scaled to about 122%, or 147% in a             by region, and sets no overflow at global route as  of each global route against r18's
     channel                                                        the bar
C10  Nothing checked that the released levels stay        medium    Section 13.10 holds the released floorplan and      released floorplans rebuilt with the new
     unchanged after the scripts are reworked                       final DEFs to r18's, byte for byte                  scripts; the final DEFs of the release run
C11  The compact floorplan check left out the routing     low       The check also holds the outline's die, the M8 and  floorplan check on the compact DEFs, seen
     and supply layers, the bump pitch and keep-outs,               M9 straps and the feed points on a 50 um bump       to fail on a moved bump and on the
     and the SLVT share                                             pitch; SLVT, chains and hold buffers are own        released outline
                                                                    checks
C12  The departure from the requirements' 54% was not     low       Section 13.1 names the release 1.3 change and the   floorplan check with each outline's bars
     tied to the change that authorises it                          locked compact limits, and keeps 54% for the
                                                                    released levels
C13  Small figure and citation errors (63.93, the column  low       Corrected in section 13                             none beyond reading the revised section
     width, 1.74 um, P0's section)
===  ===================================================  ========  ==================================================  ==========================================

The plan of the low-power level (specification, section 14) was reviewed
once, before the RTL changed, by a reviewer who had no part in it and read
only the requirements, the specification and the change request. Its
findings are L1 to L14. The reviewer recomputed the power per clock pin,
the breakdown's sums, the gated pins' power, the write gates' saving and
the logic estimates, and found them right over sign-off's run. Section 14
was revised for every finding before the RTL change was made. The plan
then reviewed also gated the input skid entries; L4 took them out.

===  ===================================================  ========  ==================================================  ==========================================
No.  Failing case                                         Severity  Fix                                                 Cover
===  ===================================================  ========  ==================================================  ==========================================
L1   Sign-off's run keeps the lanes running 10.8% of      high      Section 14.2 names sign-off's window; 14.3 gives    sign-off ``power`` and the power by group
     the time; in a lane that runs without pause the                each estimate over the run and over the running     of the level's run beside the compact
     write gates alone give about 73 mW                             window; all macro gates and the logic gates are     level's
                                                                    built
L2   The fall-back rule was judged at placement, with     high      Judged after the clock tree with propagated         gate enable paths at SS in func, bist and
     ideal clocks; the write gates had no figure, P0's              clocks; r23's P0 figure cited; capture added;       capture after the tree and after routing
     base was miscited and capture was left out                     threshold from the extraction offset; a write
                                                                    gate takes a stronger drive
L3   The FIFOs' valid flags behind an entry's load        high      Section 14.6 gives each group's enable; only the    proof of the level's RTL against ECO 1's
     enable would stall a pop; register map enables                 entries are gated, the valid flags stay free;       with the scan inputs free; ``bunched``,
     were vague; the text contradicted itself                       the lane registers change only on a bus write       ``stoprestart``, ``discard``, ``resets``
L4   The skid entries are the sample input port's         medium    Skid entries not gated; the FIFO head entries'      sign-off ``slack`` and port checks; P5 and
     registers (input budget, port latency); the FIFO               write data and P5's threshold start behind gates    the write data paths in the stage table
     entries and thresholds gain gated clocks                       that the tree balances
L5   The proof's conditions were not stated; capture      medium    The proof leaves ``scan_en`` and ``scan_mode``      proof; strict capture check on seeds 1 to
     is not compared with ECO 1's RTL; an added edge                free; strict capture compares the level with its    3; power by pin
     changes no macro contents                                      RTL; extra edges are seen in the power by pin
L6   "Every stage" of the fractional-drive bar was        medium    Stages named; synthesis bars them already; hold     count of ``*xp*`` cells in the final
     ambiguous and its reason and cost not given                    buffers kept                                        database; floorplan check; tree power
L7   Electrical repair with the scan controls free        medium    It runs after setup repair and before hold repair;  sign-off ``electrical``; shift hold at FF
     could add cells that no later hold step sees                   the modes are read again before hold repair
L8   The segment contexts' saving was understated         medium    0.4 mW over the run and 3.6 mW in a running lane    none; listed in section 14.6
     (0.385 mW, 3.6 mW in a running lane)                           stated; left out for P6's margin and named as the
                                                                    next candidate
L9   Sign-off's power might charge gated clock pins at    medium    The breakdown reads each macro clock pin's          power by group of the level's run
     the clock's rate                                               activity and holds it to the enable's duty
L10  The gate's delay had no source; an ICGx1 may be too  low       ICGx8DC for the macro gates (ICGx1 takes about      clock slew at SS; arrival at the macro
     weak for the 25 fF pin                                         130 ps at SS)                                       pins after the tree
L11  The ECO round was ambiguous                          low       Section 14.7 names the released edits only          the level's ECO log
L12  The tap approach departed from the change request    low       Section 14.4 gives the reason and the corner        arrival at the macro pins; hold at FF
     without a reason
L13  Citations and figures missing or wrong               low       Corrected in section 14                             none beyond reading the section
L14  The plan was silent on the release's other items     low       Section 14.10                                       the release run's record and CI's time
===  ===================================================  ========  ==================================================  ==========================================

The plan of ECO 2 (specification, section 15) was reviewed in the same
way, before the layouts, by a reviewer who had no part in it and read the
requirements, the documents and both RTL copies. The reviewer ran directed
benches of its own against the patched RTL. Its findings are R1 to R6. The
first repair of fault 1 decided at the block engine whether a return
answers a request; R1 and R2 showed that a request waiting at the port can
be accepted while the stray block is still in the input buffer or the lane
FIFO, and the repair was redone to decide at the port. The first repair of
fault 3 acted one core cycle after the request toggle, on an unbounded pin
path; R3 led to the bound and the second cycle. The later change that gives
the register block the access in its start cycle (section 15.3, after run
r31) was reviewed the same way after its layouts, with a directed bench of the bridge, the
AHB slave and the register block under random accesses and about 420 core
and AHB resets a seed over 8 seeds, at both core periods. Its findings are
R7 and R8, and the cases it worked without a failure included the held
access's stability from the toggle to a period past the start, a hold or a
reset in the start cycle, an acknowledge while a start waits, and the
one-period bound with no hold check. That bench ran in an open simulator
outside the repository and is not kept, so the locked runs and ECO 2's
four runs stay the covers that CI and sign-off repeat.

===  ===================================================  ========  ==================================================  ==========================================
No.  Failing case                                         Severity  Fix                                                 Cover
===  ===================================================  ========  ==================================================  ==========================================
R1   A stray block taken at the port one to four edges    high      The answer is decided at the port and carried       ``stray_block`` with the acceptance swept
     before its segment's waiting request is accepted               with the block (section 15.3)                       over the edges after the stray
     is still written as that request's answer
R2   The same in a draining lane lets the lane turn       high      As R1: ``r`` falls only on a block that answers a   ``stray_block``, draining case
     idle with a block still owed, which then lands in              request
     the next run
R3   The pin's path to the bridge's synchronizer was      medium    The path is bounded to one core period, and the     sign-off ``slack`` (maximum delay), the
     bound only by one AHB period, so a late pin could              core half waits two cycles after the toggle         ``ahb_reset_write`` sweep
     arrive after the toggle and start the access
R4   The documents called TMS high at the TRST release    low       Stated as the block's requirement on the chip, the  reading of the documents
     a rule of IEEE 1149.1                                          condition under which the standard makes the
                                                                    release deterministic
R5   The SDC comment still described a synchronized       low       Comment and section 15.3 corrected                  reading of the constraints
     TRST release, and section 15.4 claimed a recovery
     check that the constraints do not make
R6   The hold's start was understated                     low       4 AHB plus 4 core cycles given (13.3 ns at 1.2      ``resets``
                                                                    GHz), within the 22.5 ns minimum
R7   The hold's start of R6 left out the wires that the   low       5 AHB plus 5 core cycles given (16.7 ns at 1.2      reading of the constraints, ``resets``
     constraints allow from the pin and from                        GHz), still within the 22.5 ns minimum
     ``ahb_alive`` to their synchronizers
R8   The core half's copies of the access have no         low       None needed: they keep no function, and the         the review's bench with the copies held
     effect, since the register block reads the access              select keeps the held access out of the decode      at 0 (no error in 2,500 accesses); the
     only in its start cycle                                        outside the start cycle                             bench is not kept in the repository
===  ===================================================  ========  ==================================================  ==========================================

2. Status of the covers
=======================

The status below names the run that last showed each cover. Bench runs are
those of sign-off's bench check on run r05 and of the project's own runs of
the committed bench; layout runs are described in ``runs/``.

===  ==========================================================================
No.  Status
===  ==========================================================================
1    passed: ``coef`` and ``bist``; BIST through the TAP on the r05 and r06
     netlists, 3,348 core_clk cycles
2    passed: ``bunched``, with ``smp_ready`` low for 82 cycles and no block lost
3    passed: ``workload`` gives 1.0000 symbols per lane per cycle and
     sign-off's goal passed on r05
4    passed: ``resets``, ``backpressure``; four-state runs after every reset on
     the r05 and r06 netlists
5    passed: ``resets``, with a core and an AHB reset in each core cycle of a
     bridge transfer
6    passed: ``discard``
7    passed: four-state run with TCK stopped and TRST low on the r05 and r06
     netlists
8    passed: every stage met at placement (r01, worst +35 ps in P4), and
     sign-off's setup slack was +60 ps at SS in every mode on r05
9    passed: sign-off's static drop 2.07% on r05 against 2.4%
10   passed: sign-off's func timing at SS and FF on r05
11   passed: the floorplan check in CI and on r06
12   done: the counts and the choice of four lanes are in the specification,
     section 8.1
13   passed: ``compressed``; the model's self-test gives opposite error signs
     for a sample of 88 on the two eyes
14   passed: ``stoprestart``, a lane stopped during its fill with 64 requests
     outstanding
15   passed: ``bist``, a core reset after a BIST run starts no BIST
16   passed: ``resets``
17   passed: ``coef``
G1   passed: r14 sign-off slack, 84 of 84 items in the four modes at SS, TT
     and FF, with every port budget met
G2   done: in r13 and r14 P5's worst path starts at the P4 sample register,
     with 37.6 ps (specification, section 11.6)
G3   passed: r14 keeps 44.1 ps in P0 and 106.2 ps in P1, with the 10% macro
     derate; both are estimates on typical-only views
G4   passed: r14 sign-off ir, 2.31% at the grade's 95.6 mW, and the own ``ir``
     check, 2.89% at 1.25 x; no grid change was needed
G5   passed: own ``slvt`` check on r14, 2.71%
G6   passed: in r13 the flow read +29.0 ps of setup after the ECO and
     sign-off +30.6 ps
G7   done: specification, section 11.6
E1   open: listed as a weakness; the integration notes (section 7.4) give
     the rule for a pattern generator
E2   passed: r17 strict capture, seeds 1 to 3, 0 mismatches in flops and
     macro words on the released grade's ECO level; fails on a released
     database at seed 2
E3   done: r17 stage tables, P0 78.9 ps and 35.8 ps after the ECO; sign-off
     setup +58.0 ps and +30.8 ps
E4   passed: r17 shift check with the macros held, strict capture, and the
     proof with ``scan_mode`` free failing on the twelve write enables
E5   passed: r17 sign-off ``frozen`` and ``goals`` at both ECO levels, 65
     nets rerouted
E6   passed: r17 sign-off ``slack`` and ``constrained`` at both ECO levels
E7   done: specification, section 12.6; runs r17 and r18
E8   passed: no hold cell added; r17 sign-off hold +5.4 ps and +5.3 ps at
     FF in every mode
C1   done: placement density 0.75 for the compact outline; r19 placed at
     72.8% with no region over the plan's 85% (``runs/r19_r20_compact.rst``)
C2   passed: r19 cell area by region after placement, band 77%, rows above
     the band 67%, below 69%, control column 63%
C3   passed: the floorplan check on r19 to r21, shortest row 9.67 um against
     the 8 um bar
C4   passed: CI at 2cd8224 ran sign-off's early check on the placed DEF of
     the compact level, the 1.2 GHz grade and both ECO levels (15 of 15)
C5   done: r19 and r20 stage tables, P5 57.3 ps and P6 35.6 ps in r20
C6   done: the feed points lie on the M9 straps inside the die, held to the
     grid by the floorplan check; the level's integration tables give the
     bumps and the overhang (``doc/integration.rst``, section 9)
C7   passed: the estimate with the macros' own power and r19's instance power
     read 2.56% against sign-off's 2.58%; sign-off ran on the first compact
     layout (r19, failed at 2.58%) and on r20 (2.05%)
C8   done: M8 and M9 could not widen past the kit's 2.0 um; the M5 change was
     judged at global route with the M5 and M7 usage before and after (r20)
C9   passed: no overflow at global route in r19 and r20; tightest tiles 107%
     and 110% against r18's 107%
C10  passed: the released floorplan and grid rebuilt with the new scripts
     equal r18's; r21's four released final DEFs equal r18's byte for byte
C11  passed: the floorplan check holds die, supply straps and bump pitch, and
     failed on a moved bump and on the released outline against the compact
     bars; SLVT, chains and hold buffers are own checks
C12  done: specification, section 13.1
C13  done: specification, section 13
L1   passed: r25 sign-off power 26.61 mW against the 70 mW goal; power by
     group of r25 beside r23's (README); the running-window estimates are in
     section 14.3
L2   passed: gate enables after the tree and after routing (r24 and r25
     ``gate-timing``): at least 102.6 ps of setup at SS in func, capture and
     bist, and 103.2 ps of hold at FF; the ICGx1 trial that missed by 107 ps
     is in the r24 record
L3   passed: ``lowpower-proof`` (the level's netlist against ECO 1's RTL with
     the low-power wrappers, scan inputs free, gates read as enables) on r24;
     every bench run on the level's RTL, in r25's sign-off and in ``make
     macro-access``
L4   passed: skid entries not gated; r25 sign-off slack and port budgets in
     every mode; stage table of r25 (P5 90.5 ps)
L5   passed: ``lowpower-proof`` with the scan inputs free; r25 strict capture
     on seeds 1 to 3; power by pin of r25 equal to the enables' duty
L6   passed: the final database of r24 and r25 holds no fractional-drive
     cell but hold buffers (13,954 such cells in r23)
L7   passed: r25 sign-off ``electrical`` 25 of 25; shift hold at FF +5.09 ps
L8   done: section 14.6
L9   passed: r25 power by pin: bank reads 0.196, writes 0.038 and RAMs 0.218
     edges/ns, the rates of their enables
L10  passed: ICGx8DC; r25 sign-off clock slew (``clocks`` 44 of 44)
L11  passed: r24's ECO round changed nothing; r25's swapped one hold buffer
L12  passed: leads after the tree 12.6 to 32.4 ps; macro inputs' hold at FF at
     least 11.4 ps (r24 ``gate-timing``)
L13  done: section 14
L14  done: section 14.10; release 1.4's call is run r26
R1   passed: ``stray_block`` with the acceptance swept from E+1 to E+6 behind
     0 to 3 blocks passes on ECO 2's RTL in both simulators and fails on the
     first repair; r28 and r29 sign-off ``bench`` 17 of 17
R2   passed: ``stray_block``'s draining case, as R1
R3   passed: r28 and r29 sign-off ``slack`` with the pin's bound to the
     bridge's synchronizer; ``ahb_reset_write`` in the bench
R4   done: interface 7, integration notes 6.1, section 15.3
R5   done: ``constraints/at_speed.sdc`` and section 15.3
R6   done: section 15.3; ``resets`` passes on ECO 2's RTL
===  ==========================================================================
