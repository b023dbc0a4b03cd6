.. ============================================================================
.. r26_release_1_4.rst
.. Record of run r26: make release over six levels (release 1.4)
.. ============================================================================

===========================================
r26: ``make release``, six levels (1.4)
===========================================

Run r26 is one ``make release`` call with the defaults (one layout slot, one
sign-off slot at six cores, eight layout threads) in a clean clone of commit
bac7109 with an empty build folder (a link to a folder of its own under
``/var/cache``). The call was given the six levels in the order
``delphinium_cdr``, ``delphinium_cdr_1200``, ``delphinium_cdr_eco1``,
``delphinium_cdr_1200_eco1``, ``delphinium_cdr_compact`` and
``delphinium_cdr_lowpower`` (the Makefile's ``LEVELS``). Nothing else ran
on the machine during the call but the reads of its logs and files for
this record.

The machine had no swap: the swap file added by hand before r22 was
switched off and deleted before the call started (``/proc/swaps`` then
listed no swap space), so the call ran on the machine as it is set up.

Databases
=========

All six final DEFs and netlists equal those of the last build of each
level, byte for byte: the five released levels' those of r21 and r23 (MD5
of each file compared with r21's), and the low-power level's those of r25
(sha256 of the DEF d588cd7d..., of the netlist ab28b9a8...).

=========================  ==================  ==================
Final DEF and netlist      MD5 of the DEF      Against r21 / r25
=========================  ==================  ==================
``flow/7_eco``             7c5a488425bbeddb    equal, equal
``flow_1200/7_eco``        7deeaa67d9cf695b    equal, equal
``flow_eco1/8_eco1``       8e52781066c9b490    equal, equal
``flow_1200_eco1/8_eco1``  028114680e586f13    equal, equal
``flow_compact/7_eco``     68adb1037ebb14c6    equal, equal
``flow_lowpower/7_eco``    see above           equal, equal
=========================  ==================  ==================

Times
=====

Times (UTC) of each step, from the log that ``scripts/run_levels.sh``
printed. The call started at 22:02:32.

==============================  ==================  ==================  ==================
Level                           Layout              Sign-off            Checks after it
==============================  ==================  ==================  ==================
``delphinium_cdr``              22:02 to 22:13      22:13 to 22:57      22:57 to 23:36
``delphinium_cdr_1200``         22:25 to 22:35      00:48 to 01:43      01:43 to 02:29
``delphinium_cdr_eco1``         22:52 to 22:56      22:57 to 23:48      23:48 to 00:45
``delphinium_cdr_1200_eco1``    22:36 to 22:39      01:44 to 02:44      02:44 to 03:29
``delphinium_cdr_compact``      22:13 to 22:25      02:44 to 03:25      03:25 to 03:58
``delphinium_cdr_lowpower``     22:39 to 22:52      23:48 to 00:47      00:47 to 01:38
==============================  ==================  ==================  ==================

The six layouts ran one at a time at eight threads and were done by 22:56,
while the first sign-off ran beside them. The sign-offs then ran one at a
time at six cores, each beside the previous level's checks after sign-off
(own checks, layout reports, hand-off views and read-back). A sign-off
took 41 to 60 minutes, against 45 to 54 in r23; the sign-off slot goes to
whichever waiting level asks first (each asks every 10 s), so the order is
not the order of the levels given, and the compact level, whose layout was
second to end, was signed off last. ``scripts/run_levels.sh`` says the
sign-offs run "in the order given as layouts finish", which this run does
not bear out; the order changes no result.

Memory
======

``scripts/memory_peak.sh`` sampled the machine every 5 s through the whole
call (``build/runs/release/memory.tsv``) and printed at the end::

    memory: 4237 samples; peak in use on the machine 26.1 GiB (swap 0.0) at 22:17:43; peak resident in the run 25.7 GiB at 22:17:43

The peak came at 22:17, with the first sign-off and the compact level's
layout running side by side. The swap in use was 0 in every sample, as
the machine had no swap space.

Sign-off
========

Every level gave SIGNOFF PASS under the release bars, with the record check
holding each level's figures within 2% of ``runs/signoff.csv`` as committed
at bac7109 (21 of 21 at each level)::

    SIGNOFF PASS delphinium_cdr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS delphinium_cdr_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS delphinium_cdr_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS delphinium_cdr_1200_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS delphinium_cdr_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS delphinium_cdr_lowpower: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off's figures (141 at the released, compact and low-power levels, 146
at the ECO levels, in each ``report.json``) equal r23's at the five
released levels and r25's at the low-power level, but for one figure: the
seconds that the RTL simulation took. The main ones:

=====================  ==============  ==============  ==============  ==============  ==============  ==============
Figure                 delphinium_cdr  _1200           _eco1           _1200_eco1      _compact        _lowpower
=====================  ==============  ==============  ==============  ==============  ==============  ==============
Setup at SS (ps)       +57.85          +30.58          +57.90          +30.81          +45.28          +72.72
Hold (ps)              +5.46           +5.13           +5.44           +5.25           +3.64           +5.09
Power (mW)             85.42           95.56           85.42           95.56           85.29           26.61
Die (um2)              21,100          21,100          21,100          21,100          16,241          16,241
=====================  ==============  ==============  ==============  ==============  ==============  ==============

After sign-off
==============

==============================  ===========  ================================================  ======================
Level                           Own checks   Views and read-back                               Budget top (rows)
==============================  ===========  ================================================  ======================
``delphinium_cdr``              10 of 10     12 of 12 mode and corner read-backs within        93 met, 23 pessimistic,
                                             0.001 ps of sign-off's slack                      4 no model check
``delphinium_cdr_1200``         10 of 10     as above                                          as above
``delphinium_cdr_eco1``         12 of 12     as above                                          as above
``delphinium_cdr_1200_eco1``    12 of 12     as above                                          as above   
``delphinium_cdr_compact``      12 of 12     as above                                          93 met, 23 pessimistic,
                                                                                               4 no model check
``delphinium_cdr_lowpower``     12 of 12     as above                                          95 met, 21 pessimistic,
                                                                                               4 no model check
==============================  ===========  ================================================  ======================

No read-back endpoint was left unconstrained at any level. The budget
top's rows are those of r23 (and of r25's views at the low-power level):
"pessimistic" rows are met on the netlist or hold the pin constant, and
the rows with no model check are the resets in shift, met on the netlist.
The layout reports (stage slack, worst paths of each mode and corner on
sign-off's parasitics, hold buffers per mode, and at the low-power level
the clock gates' timing) ended with exit 0 at every level.

The low-power level's own checks gave r25's figures again: floorplan
check passed, 16 chains written, scan rules 8 of 8, SLVT 4.85%, hold
buffers 3.13% of cell area, shift with the macros held (16 chains, longest
631), strict capture on seeds 1 to 3 with 0 mismatches in 40,217 bits and
13,932 macro lines per build, control outputs known after every reset,
BIST clean on 12 macros in 3,348 cycles in both builds, and 0.823% of drop
at 1.25 times the workload. Its hold buffers per mode and its clock gates'
timing report are those of r25's build, line for line (worst gate enable
+103.16 ps at SS in every mode).

Exit code
=========

The call ended at 03:58:48, 5 h 56 min after it started, with every step
at exit code 0; make printed no error. ``scripts/run_levels.sh``, which
sets the call's exit code from these, printed last::

      level 1067         layout         0
      level 1067         check-release  0
      level 1067         post-release   0
      level 1200         layout         0
      level 1200         check-release  0
      level 1200         post-release   0
      level 1067-eco1    layout         0
      level 1067-eco1    check-release  0
      level 1067-eco1    post-release   0
      level 1200-eco1    layout         0
      level 1200-eco1    check-release  0
      level 1200-eco1    post-release   0
      level 1067-compact layout         0
      level 1067-compact check-release  0
      level 1067-compact post-release   0
      level 1067-lowpower layout         0
      level 1067-lowpower check-release  0
      level 1067-lowpower post-release   0

The call was started in the background, and its own exit status was not
captured apart from that table and make's silence. A first version of
this record was committed at 03:36, while the compact level's checks after
sign-off were still running.

The compact level's own checks gave r23's figures again: floorplan check
passed, scan rules 8 of 8, SLVT 2.38%, hold buffers 1.88%, shift with the
macros held, strict capture on seeds 1 to 3 with 0 mismatches, BIST in
3,348 cycles in both builds, and 2.566% of drop at 1.25 times the workload.

Layout pictures
===============

No picture was drawn from this call. The pictures of the shipping, the
compact and the low-power levels (``doc/layout_eco1.png`` from r17's DEF,
``doc/layout_compact.png`` from r21's and ``doc/layout_lowpower.png`` from
r25's) show DEFs that this call built again byte for byte; the ECO level's
DEF of r17 is that of r18 and r21 (their records).
